// Salakot-MLSD top: sixteen tiles beside an eight-stage spine, with the sample framer, the table
// generator and the core control at the south end and the AHB-Lite configuration on hclk.
// A block's last beat at smp_data reaches row r after r + 2 registers, the tile adds TILE_LATENCY,
// and its output needs 8 - r chain stages and the output register to reach soft_data. The total
// LATENCY is therefore the same for every row, so blocks leave in the order they arrived.
module mlsd_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,

  // samples
  input  logic         smp_valid,
  input  logic [95:0]  smp_data,

  // soft bits
  output logic         soft_valid,
  output logic [143:0] soft_data,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int ROWS = 8;
  localparam int TILES = 2 * ROWS;

  // input register, r + 1 spine stages and 8 - r chain stages for row r, output register
  localparam int LATENCY = 1 + (ROWS + 1) + 1 + mlsd_pkg::TILE_LATENCY;

  // Loaded one cycle after smp_data, so the count ends in the first cycle after the fourth output beat.
  localparam int DRAIN_CYCLES = LATENCY + 2;

  // core reset
  logic rst_sync_n;
  logic core_rst_n;

  // core control and crossings
  logic enable;
  logic ack;
  logic accept;
  logic block_done;
  logic gen_start;
  logic gen_last;
  logic generating;
  logic running_core;
  logic settled;

  // fabric side
  logic            ctrl_write;
  logic [7:0]      level_write;
  logic            tap_write;
  logic            scale_write;
  logic            enable_fabric;
  logic            enable_next;
  logic            req;
  logic            busy_next;
  logic            running;
  logic [7:0][7:0] levels;
  logic [7:0]      tap;
  logic [2:0]      metric_shift;
  logic [2:0]      rel_shift;
  logic [7:0][7:0] levels_next;
  logic [7:0]      tap_next;
  logic [2:0]      metric_shift_next;
  logic [2:0]      rel_shift_next;

  // Spine stages: index 0 is the south source, index r + 1 the stage beside row r.
  logic         spine_rst_n [ROWS + 1];
  logic         spine_bc_valid [ROWS + 1];
  logic [95:0]  spine_bc_data [ROWS + 1];
  logic [4:0]   spine_bc_new_block [ROWS + 1];
  logic [2:0]   spine_bc_new_pos [ROWS + 1];
  logic         spine_bc_ovl [ROWS + 1];
  logic [4:0]   spine_bc_ovl_block [ROWS + 1];
  logic [2:0]   spine_bc_last_row [ROWS + 1];
  logic         spine_tbl_we [ROWS + 1];
  logic [6:0]   spine_tbl_addr [ROWS + 1];
  logic [8:0]   spine_tbl_data [ROWS + 1];
  logic         chain_valid [ROWS + 1];
  logic [143:0] chain_data [ROWS + 1];

  // tiles
  logic         tile_out_valid [TILES];
  logic [143:0] tile_out_data [TILES];
  logic [3:0]   tile_scan_out [TILES];

  // Reset synchronizer, bypassed in test mode so that scan capture controls the reset.
  mlsd_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : rst_sync_n;

  // south end
  mlsd_sample_input u_sample_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .accept       (accept),
    .bc_valid     (spine_bc_valid[0]),
    .bc_data      (spine_bc_data[0]),
    .bc_new_block (spine_bc_new_block[0]),
    .bc_new_pos   (spine_bc_new_pos[0]),
    .bc_ovl       (spine_bc_ovl[0]),
    .bc_ovl_block (spine_bc_ovl_block[0]),
    .bc_last_row  (spine_bc_last_row[0]),
    .block_done   (block_done)
  );

  mlsd_core_control #(
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_core_control (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .enable     (enable),
    .block_done (block_done),
    .gen_last   (gen_last),
    .accept     (accept),
    .gen_start  (gen_start),
    .generating (generating),
    .running    (running_core),
    .settled    (settled)
  );

  mlsd_table_gen u_table_gen (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .capture         (gen_start),
    .generating      (generating),
    .levels_in       (levels),
    .tap_in          (tap),
    .metric_shift_in (metric_shift),
    .rel_shift_in    (rel_shift),
    .gen_last        (gen_last),
    .tbl_we          (spine_tbl_we[0]),
    .tbl_addr        (spine_tbl_addr[0]),
    .tbl_data        (spine_tbl_data[0])
  );

  mlsd_enable_core u_enable_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable_fabric (enable_fabric),
    .req_fabric    (req),
    .settled       (settled),
    .enable        (enable),
    .ack           (ack)
  );

  // fabric side
  mlsd_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (ahb_hresetn),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hready            (ahb_hready),
    .hreadyout         (ahb_hreadyout),
    .hrdata            (ahb_hrdata),
    .hresp             (ahb_hresp),
    .ctrl_write        (ctrl_write),
    .level_write       (level_write),
    .tap_write         (tap_write),
    .scale_write       (scale_write),
    .enable_next       (enable_next),
    .busy_next         (busy_next),
    .running           (running),
    .levels_next       (levels_next),
    .tap_next          (tap_next),
    .metric_shift_next (metric_shift_next),
    .rel_shift_next    (rel_shift_next)
  );

  mlsd_config_regs u_config_regs (
    .hclk              (hclk),
    .hresetn           (ahb_hresetn),
    .level_write       (level_write),
    .tap_write         (tap_write),
    .scale_write       (scale_write),
    .write_data        (ahb_hwdata),
    .levels            (levels),
    .tap               (tap),
    .metric_shift      (metric_shift),
    .rel_shift         (rel_shift),
    .levels_next       (levels_next),
    .tap_next          (tap_next),
    .metric_shift_next (metric_shift_next),
    .rel_shift_next    (rel_shift_next)
  );

  mlsd_enable_fabric u_enable_fabric (
    .hclk         (hclk),
    .hresetn      (ahb_hresetn),
    .ctrl_write   (ctrl_write),
    .write_enable (ahb_hwdata[0]),
    .running_core (running_core),
    .ack_core     (ack),
    .enable       (enable_fabric),
    .enable_next  (enable_next),
    .req          (req),
    .busy_next    (busy_next),
    .running      (running)
  );

  // spine and tiles, row 0 at the south end
  assign spine_rst_n[0] = core_rst_n;
  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = 144'd0;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    mlsd_spine_row #(
      .ROW (r)
    ) u_spine (
      .clk                (clk),
      .rst_below_n        (spine_rst_n[r]),
      .bc_valid_below     (spine_bc_valid[r]),
      .bc_data_below      (spine_bc_data[r]),
      .bc_new_block_below (spine_bc_new_block[r]),
      .bc_new_pos_below   (spine_bc_new_pos[r]),
      .bc_ovl_below       (spine_bc_ovl[r]),
      .bc_ovl_block_below (spine_bc_ovl_block[r]),
      .bc_last_row_below  (spine_bc_last_row[r]),
      .tbl_we_below       (spine_tbl_we[r]),
      .tbl_addr_below     (spine_tbl_addr[r]),
      .tbl_data_below     (spine_tbl_data[r]),
      .rst_n              (spine_rst_n[r + 1]),
      .bc_valid           (spine_bc_valid[r + 1]),
      .bc_data            (spine_bc_data[r + 1]),
      .bc_new_block       (spine_bc_new_block[r + 1]),
      .bc_new_pos         (spine_bc_new_pos[r + 1]),
      .bc_ovl             (spine_bc_ovl[r + 1]),
      .bc_ovl_block       (spine_bc_ovl_block[r + 1]),
      .bc_last_row        (spine_bc_last_row[r + 1]),
      .tbl_we             (spine_tbl_we[r + 1]),
      .tbl_addr           (spine_tbl_addr[r + 1]),
      .tbl_data           (spine_tbl_data[r + 1]),
      .west_valid         (tile_out_valid[2 * r]),
      .west_data          (tile_out_data[2 * r]),
      .east_valid         (tile_out_valid[2 * r + 1]),
      .east_data          (tile_out_data[2 * r + 1]),
      .chain_valid_below  (chain_valid[r]),
      .chain_data_below   (chain_data[r]),
      .chain_valid        (chain_valid[r + 1]),
      .chain_data         (chain_data[r + 1])
    );

    // tile c sits in row c / 2, west for even c
    for (genvar side = 0; side < 2; side++) begin : g_tile
      localparam int C = 2 * r + side;

      mlsd_tile u_tile (
        .clk          (clk),
        .rst_n        (spine_rst_n[r + 1]),
        .bc_valid     (spine_bc_valid[r + 1]),
        .bc_data      (spine_bc_data[r + 1]),
        .bc_new_block (spine_bc_new_block[r + 1]),
        .bc_new_pos   (spine_bc_new_pos[r + 1]),
        .bc_ovl       (spine_bc_ovl[r + 1]),
        .bc_ovl_block (spine_bc_ovl_block[r + 1]),
        .tbl_we       (spine_tbl_we[r + 1]),
        .tbl_addr     (spine_tbl_addr[r + 1]),
        .tbl_data     (spine_tbl_data[r + 1]),
        .out_valid    (tile_out_valid[C]),
        .out_data     (tile_out_data[C]),
        .tile_id      (4'(C)),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      ({tile_scan_out[C][2:0], scan_in[C]}),
        .scan_out     (tile_scan_out[C])
      );
    end
  end

  // north end
  mlsd_output_register u_output_register (
    .clk         (clk),
    .rst_n       (spine_rst_n[ROWS]),
    .chain_valid (chain_valid[ROWS]),
    .chain_data  (chain_data[ROWS]),
    .soft_valid  (soft_valid),
    .soft_data   (soft_data)
  );

  // chains are stitched by the flow
  assign scan_out = 17'd0;

endmodule
