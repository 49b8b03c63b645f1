// Probe of the STATUS.BUSY figures: edges from the core's settle, from edge R and from a fabric reset's end
// to the first hclk edge at which a STATUS read would return BUSY = 0
module mlsd_busy_probe;

  wire fabric_enable = mlsd_top_tb.dut.u_enable_fabric.enable;
  wire busy_next = mlsd_top_tb.dut.u_enable_fabric.busy_next;
  wire core_running = mlsd_top_tb.dut.u_core_control.running;
  wire core_idle = mlsd_top_tb.dut.u_core_control.idle;
  wire handshake_open = mlsd_top_tb.dut.u_enable_fabric.req || mlsd_top_tb.dut.u_enable_fabric.ack;

  // episode state, opened by a change of ENABLE or a reset
  bit open;
  bit open_at_change;
  bit settled_seen;
  bit core_reset_seen;
  bit fabric_reset_seen;
  real settle_time;
  real release_time;
  real fabric_release_time;
  bit rst_low;
  bit last_hresetn;
  int episode;
  bit core_idle_at_reset;
  int match_edges;
  bit acked;
  bit acked_before_reset;

  // core side, at every clk edge
  always @(posedge mlsd_top_tb.clk) begin
    // the control has acted on the fabric's enable once its synchronized copy has matched for two edges
    if (mlsd_top_tb.dut.core_rst_n && mlsd_top_tb.dut.u_enable_core.enable_current
        && mlsd_top_tb.dut.enable == fabric_enable) match_edges++;
    else match_edges = 0;
    if (open && mlsd_top_tb.dut.u_enable_core.ack) acked = 1'b1;
    if (!mlsd_top_tb.rst_n) begin
      rst_low = 1'b1;
    end else if (rst_low) begin
      rst_low = 1'b0;
      if (open) begin
        acked_before_reset = acked;
        core_reset_seen = 1'b1;
        release_time = $realtime;
        settled_seen = 1'b0;
      end
    end
    if (open && !settled_seen && !rst_low && match_edges >= 2
        && ((fabric_enable && core_running) || (!fabric_enable && core_idle))) begin
      settled_seen = 1'b1;
      settle_time = $realtime;
    end
  end

  // fabric side, at every hclk edge: the value that a read sampled at this edge returns
  always @(posedge mlsd_top_tb.hclk) begin
    if (!mlsd_top_tb.ahb_hresetn) begin
      open = 1'b1;
      acked = 1'b0;
      acked_before_reset = 1'b0;
      core_idle_at_reset = last_hresetn ? core_idle : core_idle_at_reset;
      fabric_reset_seen = 1'b1;
      core_reset_seen = 1'b0;
      settled_seen = 1'b0;
      open_at_change = 1'b0;
      last_hresetn = 1'b0;
    end else begin
      if (!last_hresetn) fabric_release_time = $realtime;
      last_hresetn = 1'b1;
      if (open && !busy_next && settled_seen) begin
        $display("PROBE episode %0d open_at_change %0b core_reset %0b fabric_reset %0b enable %0b edges_from_settle %0d edges_from_r %0d edges_from_fabric_release %0d idle_at_fabric_reset %0b",
                 episode, open_at_change, core_reset_seen, fabric_reset_seen, fabric_enable,
                 edges_since(settle_time), core_reset_seen ? edges_since(release_time) : -1,
                 fabric_reset_seen ? edges_since(fabric_release_time) : -1, core_idle_at_reset);
        open = 1'b0;
        episode++;
      end else if (open && !busy_next) begin
        $display("PROBE episode %0d BUSY clear before the core settled, core reset %0b, acknowledged before it %0b",
                 episode, core_reset_seen, acked_before_reset);
        open = 1'b0;
      end
    end
  end

  // a change of ENABLE opens an episode at the edge that ends the write's data phase
  always @(posedge mlsd_top_tb.hclk) begin
    if (mlsd_top_tb.ahb_hresetn && mlsd_top_tb.dut.u_enable_fabric.change) begin
      open_at_change = handshake_open || open;
      open = 1'b1;
      acked = 1'b0;
      acked_before_reset = 1'b0;
      settled_seen = 1'b0;
      core_reset_seen = 1'b0;
      fabric_reset_seen = 1'b0;
    end
  end

  // hclk edges after a time, up to and including now
  function automatic int edges_since(real t);
    return $rtoi(($realtime - t) / 2500.0 + 0.999);
  endfunction

endmodule

bind mlsd_top_tb mlsd_busy_probe probe ();
