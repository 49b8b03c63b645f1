// AHB-Lite slave of the configuration and status registers.
// Each transfer is decoded at the end of its address phase, where its write strobe, its response and its
// read data are registered, so reads and OKAY writes take no wait state. Reads and the table-forming check
// use the register values as they will be after a write still in its data phase, so every transfer sees
// the effect of the ones before it. A fault gets the two-cycle ERROR response and has no effect.
// Reads of 8 and 16 bits return the whole register, so the master finds its bytes in their usual lanes.
module mlsd_ahb_slave (
  input  logic            hclk,
  input  logic            hresetn,

  // bus
  input  logic            hsel,
  input  logic [11:0]     haddr,
  input  logic [1:0]      htrans,
  input  logic            hwrite,
  input  logic [2:0]      hsize,
  input  logic            hready,
  output logic            hreadyout,
  output logic [31:0]     hrdata,
  output logic            hresp,

  // write strobes, valid in the data phase
  output logic            ctrl_write,
  output logic [7:0]      level_write,
  output logic            tap_write,
  output logic            scale_write,

  // register values after any write in its data phase
  input  logic            enable_next,
  input  logic            busy_next,
  input  logic            running,
  input  logic [7:0][7:0] levels_next,
  input  logic [7:0]      tap_next,
  input  logic [2:0]      metric_shift_next,
  input  logic [2:0]      rel_shift_next
);

  localparam logic [31:0] ID_VALUE = 32'h4D4C_0200;

  logic        transfer;
  logic [9:0]  word;
  logic        size_ok;
  logic        select_ctrl;
  logic        select_status;
  logic        select_id;
  logic [7:0]  select_level;
  logic        select_tap;
  logic        select_scale;
  logic        table_forming;
  logic        mapped;
  logic        fault;
  logic        error;
  logic        write_ok;
  logic        read_ok;
  logic [31:0] read_value;

  // address decode, with no transfer taken while in reset
  assign transfer = hresetn && hsel && htrans[1] && hready;
  assign word = haddr[11:2];
  assign select_ctrl = word == 10'h000;
  assign select_status = word == 10'h001;
  assign select_id = word == 10'h002;
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      select_level[i] = word == 10'h004 + 10'(i);
    end
  end
  assign select_tap = word == 10'h00C;
  assign select_scale = word == 10'h00D;
  assign table_forming = (|select_level) || select_tap || select_scale;
  assign mapped = select_ctrl || select_status || select_id || table_forming;

  // size and alignment
  always_comb begin
    case (hsize)
      3'b000: size_ok = !hwrite;
      3'b001: size_ok = !hwrite && !haddr[0];
      3'b010: size_ok = haddr[1:0] == 2'b00;
      default: size_ok = 1'b0;
    endcase
  end

  // error rules
  always_comb begin
    fault = !mapped || !size_ok;
    if (hwrite && (select_status || select_id)) begin
      fault = 1'b1;
    end
    if (hwrite && table_forming && (enable_next || busy_next)) begin
      fault = 1'b1;
    end
  end

  assign error = transfer && fault;
  assign write_ok = transfer && hwrite && !fault;
  assign read_ok = transfer && !hwrite && !fault;

  // read data
  always_comb begin
    read_value = 32'd0;
    if (select_ctrl) begin
      read_value[0] = enable_next;
    end
    if (select_status) begin
      read_value[1:0] = {running, busy_next};
    end
    if (select_id) begin
      read_value = ID_VALUE;
    end
    for (int i = 0; i < 8; i++) begin
      if (select_level[i]) begin
        read_value[7:0] = levels_next[i];
      end
    end
    if (select_tap) begin
      read_value[7:0] = tap_next;
    end
    if (select_scale) begin
      read_value[10:8] = rel_shift_next;
      read_value[2:0] = metric_shift_next;
    end
  end

  // address-phase registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_write <= 1'b0;
      level_write <= 8'd0;
      tap_write <= 1'b0;
      scale_write <= 1'b0;
    end else begin
      ctrl_write <= write_ok && select_ctrl;
      level_write <= write_ok ? select_level : 8'd0;
      tap_write <= write_ok && select_tap;
      scale_write <= write_ok && select_scale;
    end
    hrdata <= read_ok ? read_value : 32'd0;
  end

  // response: OKAY, or ERROR with HREADYOUT low in its first cycle
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end else begin
      hreadyout <= !error;
      hresp <= error;
    end
  end

endmodule
