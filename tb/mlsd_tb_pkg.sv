// Register map, AHB-Lite encodings and bus records of the top-level testbench

`timescale 1ps / 1ps

package mlsd_tb_pkg;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ID = 12'h008;
  localparam logic [11:0] ADDR_LEVEL0 = 12'h010;
  localparam logic [11:0] ADDR_TAP = 12'h030;
  localparam logic [11:0] ADDR_SCALE = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_0200;

  // Reset values
  localparam logic [7:0] LEVEL_RESET [8] = '{8'h90, 8'hB0, 8'hD0, 8'hF0, 8'h10, 8'h30, 8'h50, 8'h70};
  localparam logic [7:0] TAP_RESET = 8'h00;
  localparam logic [2:0] METRIC_SHIFT_RESET = 3'd4;
  localparam logic [2:0] REL_SHIFT_RESET = 3'd3;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_HALF = 3'b001;
  localparam logic [2:0] HSIZE_WORD = 3'b010;
  localparam logic [2:0] HSIZE_DOUBLE = 3'b011;

  typedef enum int {
    RESP_OKAY,
    RESP_ERROR,
    RESP_PREDICT,
    RESP_ANY
  } resp_expect_t;

  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    resp_expect_t expect_resp;
  } ahb_op_t;

  typedef struct {
    bit done;
    bit aborted;
    bit error;
    logic [31:0] rdata;
  } ahb_result_t;

  typedef enum int {
    RESET_CORE,
    RESET_FABRIC,
    RESET_BOTH
  } reset_kind_t;

  function automatic bit is_level(logic [11:0] addr);
    return addr >= ADDR_LEVEL0 && addr < ADDR_TAP && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_table_forming(logic [11:0] addr);
    return is_level(addr) || addr == ADDR_TAP || addr == ADDR_SCALE;
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    return addr == ADDR_CTRL || addr == ADDR_STATUS || addr == ADDR_ID || is_table_forming(addr);
  endfunction

  // A read of 8 bits may address any byte and one of 16 bits either halfword; everything else is a word at a
  // word address
  function automatic bit size_legal(bit write, logic [2:0] size, logic [11:0] addr);
    if (size == HSIZE_WORD) return addr[1:0] == 2'b00;
    if (write) return 1'b0;
    if (size == HSIZE_HALF) return addr[0] == 1'b0;
    return size == HSIZE_BYTE;
  endfunction

  function automatic logic [11:0] word_address(logic [11:0] addr);
    return {addr[11:2], 2'b00};
  endfunction

  function automatic string reset_name(reset_kind_t kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_FABRIC: return "ahb_hresetn";
      default: return "both resets";
    endcase
  endfunction

endpackage
