// Sample input register and framer.
// The stream is registered at the south pins, and every beat accepted in RUN is tagged with its block and
// position before it enters the spine. Beat 0 after a restart is only the overlap beat of block 0, and
// every later beat is new data at positions 1 to 4, where position 4 is also the overlap beat of the next
// block. Outside RUN the numbering is held at beat 0, so an unfinished block is never completed. Each beat
// also carries the northernmost row whose tiles take it, so that the spine passes it no further.
module mlsd_sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  input  logic        accept,
  output logic        bc_valid,
  output logic [95:0] bc_data,
  output logic [4:0]  bc_new_block,
  output logic [2:0]  bc_new_pos,
  output logic        bc_ovl,
  output logic [4:0]  bc_ovl_block,
  output logic [2:0]  bc_last_row,
  output logic        block_done
);

  logic        in_valid;
  logic [95:0] in_data;
  logic        beat;
  logic        first_beat;
  logic [1:0]  position;
  logic [4:0]  block;

  // pin register
  always_ff @(posedge clk) begin
    in_valid <= smp_valid;
    in_data <= smp_data;
  end

  assign beat = in_valid && accept;

  // beat numbering
  always_ff @(posedge clk) begin
    if (!rst_n || !accept) begin
      first_beat <= 1'b1;
      position <= 2'd0;
      block <= 5'd0;
    end else if (beat) begin
      first_beat <= 1'b0;
      if (!first_beat) begin
        position <= position + 2'd1;
        if (position == 2'd3) begin
          block <= block + 5'd1;
        end
      end
    end
  end

  // tags
  assign bc_valid = beat;
  assign bc_data = in_data;
  assign bc_new_block = block;
  assign bc_new_pos = first_beat ? 3'd0 : {1'b0, position} + 3'd1;
  assign bc_ovl = first_beat || position == 2'd3;
  assign bc_ovl_block = block + {4'd0, !first_beat};

  // tile c sits in row c / 2
  logic [2:0] new_row;
  logic [2:0] ovl_row;

  assign new_row = bc_new_block[3:1];
  assign ovl_row = bc_ovl_block[3:1];
  assign bc_last_row = bc_ovl && ovl_row > new_row ? ovl_row : new_row;

  assign block_done = beat && !first_beat && position == 2'd3;

endmodule
