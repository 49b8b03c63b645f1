// Fabric side of the enable crossing: CTRL.ENABLE, the settle handshake and STATUS.
// Every write that changes enable, and the fabric reset, leave a handshake pending. A four-phase
// handshake is started only when the last one has returned to idle on both sides, and the core holds its
// acknowledge until the request falls. BUSY stays set until a handshake started after the last change has ended.
module mlsd_enable_fabric (
  input  logic hclk,
  input  logic hresetn,
  input  logic ctrl_write,
  input  logic write_enable,
  input  logic running_core,
  input  logic ack_core,
  output logic enable,
  output logic enable_next,
  output logic req,
  output logic busy_next,
  output logic running
);

  logic change;
  logic pending;
  logic ack;
  logic start;

  mlsd_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_core),
    .q     (ack)
  );

  mlsd_sync u_running_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (running_core),
    .q     (running)
  );

  assign change = ctrl_write && write_enable != enable;
  assign start = pending && !req && !ack;

  // Reset leaves a handshake pending, so BUSY holds until the core has drained and stopped.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b0;
      pending <= 1'b1;
      req <= 1'b0;
    end else begin
      if (ctrl_write) begin
        enable <= write_enable;
      end
      pending <= change || (pending && !start);
      if (start) begin
        req <= 1'b1;
      end else if (ack) begin
        req <= 1'b0;
      end
    end
  end

  // values as seen by a transfer whose address phase overlaps a CTRL write's data phase
  assign enable_next = ctrl_write ? write_enable : enable;
  assign busy_next = pending || req || ack || change;

endmodule
