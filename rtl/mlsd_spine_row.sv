// Spine stage beside one row of two tiles.
// Going north, the broadcast, the table bus and the tile reset each pass one register, whose outputs
// feed this row's tiles and the next stage. A beat is passed on only while a tile in this row or further
// north takes it, and otherwise the stage keeps its last beat with bc_valid low, so that the rows beyond
// the beat's tiles do not toggle. Coming back north, the output chain registers the OR of both tiles'
// outputs and the stage below, which is exact because at most one of them is valid at a time.
module mlsd_spine_row #(
  parameter int ROW = 0
) (
  input  logic         clk,

  // from the stage below
  input  logic         rst_below_n,
  input  logic         bc_valid_below,
  input  logic [95:0]  bc_data_below,
  input  logic [4:0]   bc_new_block_below,
  input  logic [2:0]   bc_new_pos_below,
  input  logic         bc_ovl_below,
  input  logic [4:0]   bc_ovl_block_below,
  input  logic [2:0]   bc_last_row_below,
  input  logic         tbl_we_below,
  input  logic [6:0]   tbl_addr_below,
  input  logic [8:0]   tbl_data_below,

  // to this row's tiles and the stage above
  output logic         rst_n,
  output logic         bc_valid,
  output logic [95:0]  bc_data,
  output logic [4:0]   bc_new_block,
  output logic [2:0]   bc_new_pos,
  output logic         bc_ovl,
  output logic [4:0]   bc_ovl_block,
  output logic [2:0]   bc_last_row,
  output logic         tbl_we,
  output logic [6:0]   tbl_addr,
  output logic [8:0]   tbl_data,

  // output chain
  input  logic         west_valid,
  input  logic [143:0] west_data,
  input  logic         east_valid,
  input  logic [143:0] east_data,
  input  logic         chain_valid_below,
  input  logic [143:0] chain_data_below,
  output logic         chain_valid,
  output logic [143:0] chain_data
);

  // northward stage
  logic load;

  assign load = bc_valid_below && bc_last_row_below >= 3'(ROW);

  always_ff @(posedge clk) begin
    rst_n <= rst_below_n;
    bc_valid <= load;
    tbl_we <= tbl_we_below;
    tbl_addr <= tbl_addr_below;
    tbl_data <= tbl_data_below;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bc_data <= bc_data_below;
      bc_new_block <= bc_new_block_below;
      bc_new_pos <= bc_new_pos_below;
      bc_ovl <= bc_ovl_below;
      bc_ovl_block <= bc_ovl_block_below;
      bc_last_row <= bc_last_row_below;
    end
  end

  // output chain stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= west_valid || east_valid || chain_valid_below;
    end
    chain_data <= west_data | east_data | chain_data_below;
  end

  // single driver
  // The check starts once reset has reached this row. A 16-bit token rather than
  // a flag keeps registers that power up at random or all ones from arming it.
  localparam logic [15:0] ARMED = 16'hA5C3;
  logic [15:0] armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= ARMED;
    end
    if (rst_n && armed == ARMED) begin
      assert (!(west_valid && east_valid) && !(west_valid && chain_valid_below) && !(east_valid && chain_valid_below));
    end
  end

endmodule
