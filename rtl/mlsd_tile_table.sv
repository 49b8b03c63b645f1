// Table registers: branch-metric table and scales written over the table bus
module mlsd_tile_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tbl_we,
  input  logic [6:0]   tbl_addr,
  input  logic [8:0]   tbl_data,
  output logic [575:0] table_entry,
  output logic [2:0]   metric_shift,
  output logic [2:0]   rel_shift
);

  // port registers
  logic       we_q;
  logic [6:0] addr_q;
  logic [8:0] data_q;

  // Reset from the port itself, so that a transfer in the first cycle after reset is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q <= 1'b0;
    end else begin
      we_q <= tbl_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= tbl_addr;
    data_q <= tbl_data;
  end

  // Table clock, open only in the cycles of a write. The 65 gates below it then load no
  // clock on the free-running tree outside a table generation.
  logic clk_table;

  mlsd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (we_q),
    .test_enable (scan_en),
    .gated_clk   (clk_table)
  );

  // entries 0..63, one gate each
  for (genvar address = 0; address < 64; address++) begin : g_entry
    logic clk_entry;

    mlsd_clock_gate u_entry_gate (
      .clk         (clk_table),
      .enable      (we_q && addr_q == 7'(address)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [8:0] entry;

    always_ff @(posedge clk_entry) begin
      entry <= data_q;
    end

    assign table_entry[9*address +: 9] = entry;
  end

  // scales at address 64
  logic clk_scale;

  mlsd_clock_gate u_scale_gate (
    .clk         (clk_table),
    .enable      (we_q && addr_q == 7'd64),
    .test_enable (scan_en),
    .gated_clk   (clk_scale)
  );

  always_ff @(posedge clk_scale) begin
    metric_shift <= data_q[2:0];
    rel_shift <= data_q[5:3];
  end

endmodule
