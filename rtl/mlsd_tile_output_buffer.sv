// Output buffers: delivered soft symbols of both slots and the output register
//
// Each committed symbol is written to its own entry through that entry's clock gate, so the entries need no
// input select, and the symbols of the last step's flush load the entries behind them at once. A block's four
// beats are read out by the one-hot beat select, and out_data is zero whenever no beat is selected.
module mlsd_tile_output_buffer
  import mlsd_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               update_valid,
  input  logic                               update_slot,
  input  logic                               update_first,
  input  logic                               update_deliver,
  input  logic                               update_last,
  input  logic [SOFT_BITS-1:0]               commit_symbol,
  input  logic [FLUSH_SYMBOLS*SOFT_BITS-1:0] flush_symbol,
  input  logic [7:0]                         emit_hot,
  output logic                               out_valid,
  output logic [143:0]                       out_data
);

  localparam int BEAT_BITS = BEAT_SAMPLES * SOFT_BITS;
  localparam int INDEX_BITS = 6;

  // next commit entry of each slot
  logic [INDEX_BITS-1:0] commit_index [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (update_valid && update_slot == s[0]) begin
        if (update_first) begin
          commit_index[s] <= '0;
        end else if (update_deliver) begin
          commit_index[s] <= commit_index[s] + INDEX_BITS'(1);
        end
      end
    end
  end

  // The committed symbol is registered before it fans out to the entries of both slots, so the register
  // exchange logic does not carry that load. The write lands one cycle after the update.
  logic                  write_valid;
  logic                  write_slot;
  logic [INDEX_BITS-1:0] write_index;
  logic [SOFT_BITS-1:0]  write_symbol;
  logic [COMMIT_SYMBOLS-1:0] write_hot [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid && update_deliver;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= update_slot;
    write_index <= commit_index[update_slot];
    write_symbol <= commit_symbol;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < COMMIT_SYMBOLS; i++) begin
        write_hot[s][i] = write_valid && write_slot == s[0] && write_index == INDEX_BITS'(i);
      end
    end
  end

  // delivered symbols of each slot, output position order
  logic [DELIVERED_SYMBOLS*SOFT_BITS-1:0] delivered [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    // Commit clock of the slot, open only in the cycles that write one of its entries. The entry gates below
    // it then load no clock on the free-running tree while the slot commits nothing.
    logic clk_commit;

    mlsd_clock_gate u_commit_gate (
      .clk         (clk),
      .enable      (write_valid && write_slot == s[0]),
      .test_enable (scan_en),
      .gated_clk   (clk_commit)
    );

    for (genvar i = 0; i < COMMIT_SYMBOLS; i++) begin : g_commit
      logic                 clk_entry;
      logic [SOFT_BITS-1:0] entry;

      mlsd_clock_gate u_entry_gate (
        .clk         (clk_commit),
        .enable      (write_hot[s][i]),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        entry <= write_symbol;
      end

      assign delivered[s][SOFT_BITS*i +: SOFT_BITS] = entry;
    end

    logic                               clk_flush;
    logic [FLUSH_SYMBOLS*SOFT_BITS-1:0] flushed;

    mlsd_clock_gate u_flush_gate (
      .clk         (clk),
      .enable      (update_valid && update_last && update_slot == s[0]),
      .test_enable (scan_en),
      .gated_clk   (clk_flush)
    );

    always_ff @(posedge clk_flush) begin
      flushed <= flush_symbol;
    end

    assign delivered[s][DELIVERED_SYMBOLS*SOFT_BITS-1 : COMMIT_SYMBOLS*SOFT_BITS] = flushed;
  end

  // output register
  logic [BEAT_BITS-1:0] beat_next;
  logic                 clk_out;

  always_comb begin
    beat_next = '0;
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < OUTPUT_BEATS; m++) begin
        beat_next = beat_next | (delivered[s][BEAT_BITS*m +: BEAT_BITS] & {BEAT_BITS{emit_hot[4*s+m]}});
      end
    end
  end

  // The beat select is reset, and out_valid and out_data both follow it a cycle later, so the pair agrees in
  // every cycle, reset included. The gate stays open through reset to clear out_data.
  always_ff @(posedge clk) begin
    out_valid <= |emit_hot;
  end

  mlsd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (|emit_hot || out_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_data <= beat_next;
  end

endmodule
