// Self-checking top-level testbench of mlsd_top

`timescale 1ps / 1ps

module mlsd_top_tb;

  import mlsd_tb_pkg::*;

  // Figures of the specification, in rising edges of the named clock
  localparam int LATENCY = 159;
  localparam int CORE_RESET_MIN = 4;
  localparam int FABRIC_RESET_MIN = 3;
  localparam int CORE_RESET_CUT = 11;
  localparam int RESET_SYNC_STAGES = 2;
  localparam int ENABLE_ENTRY = 78;
  localparam int RESTART_ENTRY = 79;
  localparam int RUNNING_EDGES = 3;
  localparam int BUSY_EDGES = 8;
  localparam int BUSY_EDGES_AFTER_CORE_RESET = 10;

  // Bench sizes
  localparam int HCLK_PERIOD_PS = 2500;
  localparam int MAX_CASES = 20;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_ERRORS = 20;
  localparam int SHORT_STREAM = 9;
  localparam int POLL_LIMIT = 200;
  localparam int SETTLE_CYCLES = 20;
  localparam int WATCH_READS_AFTER = 24;

  // Ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic ahb_hresetn;
  logic smp_valid;
  logic [95:0] smp_data;
  logic soft_valid;
  logic [143:0] soft_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  mlsd_top dut (
    .clk,
    .rst_n,
    .hclk,
    .ahb_hresetn,
    .smp_valid,
    .smp_data,
    .soft_valid,
    .soft_data,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hburst,
    .ahb_hprot,
    .ahb_hwdata,
    .ahb_hready,
    .ahb_hreadyout,
    .ahb_hrdata,
    .ahb_hresp,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // The bench is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Run options
  string test_name;
  string sweep_name;
  int unsigned seed;
  bit verbose;

  function automatic int unsigned read_seed();
    int unsigned value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return value;
  endfunction

  function automatic longint read_period_ps();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.903;
    return longint'(period * 1000.0);
  endfunction

  // Random numbers
  int unsigned test_random_state;
  int unsigned stream_random_state;
  int unsigned bus_random_state;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random(test_random_state) % (high - low + 1));
  endfunction

  function automatic logic [95:0] junk_beat();
    return {next_random(stream_random_state), next_random(stream_random_state), next_random(stream_random_state)};
  endfunction

  // Errors and trace
  int error_count;
  longint cycle;
  longint hcycle;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %0.3f ns, clk cycle %0d: %s", real'($time) / 1000.0, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void trace(string message);
    if (verbose) $display("%0.3f ns, clk cycle %0d: %s", real'($time) / 1000.0, cycle, message);
  endfunction

  // Clocks
  longint clk_period_ps;
  longint clk_low_ps;
  longint hclk_phase_ps;

  initial begin
    clk_period_ps = read_period_ps();
    clk_low_ps = clk_period_ps - clk_period_ps / 2;
    clk = 1'b0;
    forever begin
      #(clk_low_ps);
      clk = 1'b1;
      #(clk_period_ps / 2);
      clk = 1'b0;
    end
  end

  // The seed moves hclk against clk
  initial begin
    hclk_phase_ps = (read_seed() * 7919) % HCLK_PERIOD_PS;
    hclk = 1'b0;
    #(hclk_phase_ps);
    forever begin
      #(HCLK_PERIOD_PS / 2);
      hclk = 1'b1;
      #(HCLK_PERIOD_PS / 2);
      hclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Assertions wait for the first core reset
  // Gate-level runs start every register at random, and the RTL around a netlist checks state that no reset has
  // reached yet. Every assertion is therefore off from time zero and armed for good once the first core reset has
  // put the tiles of row 7 in reset, edge 4 + 7 after rst_n is first sampled low, one more for a late synchronizer.
  localparam int CORE_RESET_REACH = 12;
  int reset_reach_edges;
  bit assertions_on;

  initial begin
    $assertoff;
    reset_reach_edges = -1;
    assertions_on = 1'b0;
  end

  always @(posedge clk) begin : reset_reach
    if (reset_reach_edges < 0) begin
      if (!rst_n) reset_reach_edges = 0;
    end else if (reset_reach_edges < CORE_RESET_REACH) begin
      reset_reach_edges++;
    end
  end

  always @(negedge clk) begin : assertion_arm
    if (!assertions_on && reset_reach_edges == CORE_RESET_REACH) begin
      $asserton;
      assertions_on = 1'b1;
      trace("assertions on");
    end
  end

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // Rising clk edges up to a time, and the time of an edge
  function automatic longint clk_edges_at(longint time_ps);
    if (time_ps < clk_low_ps) return 0;
    return (time_ps - clk_low_ps) / clk_period_ps + 1;
  endfunction

  function automatic longint clk_edge_time(longint edge_number);
    return clk_low_ps + (edge_number - 1) * clk_period_ps;
  endfunction

  // Time of the n-th rising hclk edge after a time
  function automatic longint hclk_edge_after(longint time_ps, int n);
    longint first_edge;
    longint edges;
    first_edge = hclk_phase_ps + HCLK_PERIOD_PS / 2;
    edges = time_ps < first_edge ? 0 : (time_ps - first_edge) / HCLK_PERIOD_PS + 1;
    return first_edge + (edges + n - 1) * HCLK_PERIOD_PS;
  endfunction

  // Cases from the reference model
  string case_name [MAX_CASES];
  int case_count;
  int case_beats [MAX_CASES];
  int case_out_beats [MAX_CASES];
  logic [7:0] case_config [MAX_CASES][11];
  logic [95:0] case_samples [MAX_CASES][MAX_BEATS];
  logic [143:0] case_soft [MAX_CASES][MAX_BEATS];

  logic [99:0] load_samples [MAX_BEATS];
  logic [147:0] load_soft [MAX_BEATS];
  logic [11:0] load_config [16];

  // A marker bit above each line tells how many lines $readmemh filled
  function automatic int load_case(string name);
    int id;
    int lines;
    for (int i = 0; i < case_count; i++) begin
      if (case_name[i] == name) return i;
    end
    id = case_count;
    case_count++;
    case_name[id] = name;

    for (int i = 0; i < MAX_BEATS; i++) begin
      load_samples[i] = {1'b1, 99'b0};
      load_soft[i] = {1'b1, 147'b0};
    end
    for (int i = 0; i < 16; i++) load_config[i] = {1'b1, 11'b0};
    $readmemh({"tests/cases/", name, ".cfg.hex"}, load_config);
    $readmemh({"tests/cases/", name, ".smp.hex"}, load_samples);
    $readmemh({"tests/cases/", name, ".soft.hex"}, load_soft);

    lines = 0;
    while (lines < 16 && !load_config[lines][11]) lines++;
    if (lines != 11) fail($sformatf("%s.cfg.hex has %0d lines, not 11", name, lines));
    for (int i = 0; i < 11; i++) case_config[id][i] = load_config[i][7:0];

    lines = 0;
    while (lines < MAX_BEATS && !load_samples[lines][99]) begin
      case_samples[id][lines] = load_samples[lines][95:0];
      lines++;
    end
    case_beats[id] = lines;

    lines = 0;
    while (lines < MAX_BEATS && !load_soft[lines][147]) begin
      case_soft[id][lines] = load_soft[lines][143:0];
      lines++;
    end
    case_out_beats[id] = lines;

    if (case_beats[id] < 5 || case_beats[id] >= MAX_BEATS)
      fail($sformatf("%s.smp.hex has %0d beats", name, case_beats[id]));
    if (case_out_beats[id] != 4 * ((case_beats[id] - 1) / 4))
      fail($sformatf("%s.soft.hex has %0d beats for %0d input beats", name, case_out_beats[id], case_beats[id]));
    $display("case %s: %0d input beats, %0d output beats", name, case_beats[id], case_out_beats[id]);
    return id;
  endfunction

  // Register model
  bit shadow_enable;
  logic [7:0] shadow_level [8];
  logic [7:0] shadow_tap;
  logic [2:0] shadow_metric_shift;
  logic [2:0] shadow_rel_shift;
  bit busy_known_clear;
  bit status_busy;
  bit status_running;
  longint running_due_ps;
  bit running_due_value;
  longint busy_due_ps;
  bit busy_read_clear;
  bit core_reset_since_change;
  bit busy_watch;
  bit busy_watch_fired;
  int busy_watch_index;
  longint busy_watch_phase_ps;
  string busy_watch_what;

  function automatic void clear_status_dues();
    running_due_ps = -1;
    busy_due_ps = -1;
  endfunction

  function automatic void shadow_reset();
    shadow_enable = 1'b0;
    for (int i = 0; i < 8; i++) shadow_level[i] = LEVEL_RESET[i];
    shadow_tap = TAP_RESET;
    shadow_metric_shift = METRIC_SHIFT_RESET;
    shadow_rel_shift = REL_SHIFT_RESET;
    busy_known_clear = 1'b0;
    busy_read_clear = 1'b0;
    clear_status_dues();
  endfunction

  function automatic resp_expect_t predict_response(ahb_op_t op);
    if (!op.select || !op.trans[1]) return RESP_OKAY;
    if (!size_legal(op.write, op.size, op.addr) || !is_mapped(word_address(op.addr))) return RESP_ERROR;
    if (op.write && (op.addr == ADDR_STATUS || op.addr == ADDR_ID)) return RESP_ERROR;
    if (op.write && is_table_forming(op.addr)) begin
      if (shadow_enable) return RESP_ERROR;
      if (!busy_known_clear) return RESP_ANY;
    end
    return RESP_OKAY;
  endfunction

  function automatic logic [31:0] predict_read(logic [11:0] addr);
    if (addr == ADDR_CTRL) return {31'b0, shadow_enable};
    if (addr == ADDR_ID) return ID_VALUE;
    if (is_level(addr)) return {24'b0, shadow_level[(addr - ADDR_LEVEL0) >> 2]};
    if (addr == ADDR_TAP) return {24'b0, shadow_tap};
    return {21'b0, shadow_rel_shift, 5'b0, shadow_metric_shift};
  endfunction

  function automatic void apply_write(ahb_op_t op);
    if (op.addr == ADDR_CTRL) begin
      if (op.wdata[0] != shadow_enable) begin
        busy_known_clear = 1'b0;
        busy_read_clear = 1'b0;
        core_reset_since_change = 1'b0;
        clear_status_dues();
      end
      shadow_enable = op.wdata[0];
    end else if (is_level(op.addr)) begin
      shadow_level[(op.addr - ADDR_LEVEL0) >> 2] = op.wdata[7:0];
    end else if (op.addr == ADDR_TAP) begin
      shadow_tap = op.wdata[7:0];
    end else if (op.addr == ADDR_SCALE) begin
      shadow_metric_shift = op.wdata[2:0];
      shadow_rel_shift = op.wdata[10:8];
    end
  endfunction

  // STATUS is checked against the deadlines that a test has set from its own events. A read returns the value held
  // at the edge that starts its data phase, so a change at hclk edge n shows in a read sampled at edge n + 1.
  function automatic void check_read(logic [11:0] addr, logic [31:0] data, longint phase_ps);
    if (addr == ADDR_STATUS) begin
      if (data[31:2] != 0) fail($sformatf("STATUS reads %h, unused bits set", data));
      status_busy = data[0];
      status_running = data[1];

      // Once BUSY has read 0 it stays 0 until ENABLE changes or the fabric is reset, and it reads 0 only with the
      // core settled at ENABLE. A core reset after the settle may take RUNNING down with ENABLE set.
      if (data[0] && busy_read_clear)
        fail("BUSY reads 1 again with no change of ENABLE and no fabric reset since it read 0");
      if (!data[0] && data[1] != shadow_enable && !(shadow_enable && core_reset_since_change))
        fail($sformatf("BUSY reads 0 with ENABLE %b and RUNNING %b", shadow_enable, data[1]));
      if (!data[0]) busy_read_clear = 1'b1;
      if (!data[0]) busy_known_clear = 1'b1;
      if (running_due_ps >= 0 && phase_ps >= running_due_ps && data[1] != running_due_value)
        fail($sformatf("RUNNING reads %b %0.1f ns after it was due", data[1],
                       real'(phase_ps - running_due_ps) / 1000.0));
      if (busy_due_ps >= 0 && phase_ps >= busy_due_ps && data[0])
        fail($sformatf("BUSY reads 1 %0.1f ns after it was due to clear", real'(phase_ps - busy_due_ps) / 1000.0));
    end else if (data != predict_read(addr)) begin
      fail($sformatf("read of %h gives %h, expected %h", addr, data, predict_read(addr)));
    end
  endfunction

  function automatic bit config_matches(int id);
    if (shadow_tap != case_config[id][8]) return 1'b0;
    if (shadow_metric_shift != case_config[id][9][2:0]) return 1'b0;
    if (shadow_rel_shift != case_config[id][10][2:0]) return 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (shadow_level[i] != case_config[id][i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // AHB-Lite master
  ahb_op_t bus_ops [$];
  ahb_result_t bus_results [$];
  int bus_reset_length [$];
  longint bus_done_edge [$];
  bit bus_busy;
  int bus_next;
  int bus_address_index;
  int bus_data_index;
  bit bus_data_phase;
  bit bus_error_first;
  bit ahb_check_on;
  int fabric_reset_left;
  int fabric_reset_request;
  bit fabric_reset_abort;
  longint fabric_reset_edge;
  event fabric_reset_asserted;

  function automatic void drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = next_random(bus_random_state) % 3 == 0 ? HTRANS_NONSEQ : HTRANS_IDLE;
    ahb_haddr = 12'(next_random(bus_random_state) % 64);
    ahb_hwrite = next_random(bus_random_state) % 2 == 1;
    ahb_hsize = ahb_haddr[5:3];
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endfunction

  function automatic void drive_op(ahb_op_t op);
    ahb_hsel = op.select;
    ahb_htrans = op.trans;
    ahb_haddr = op.addr;
    ahb_hwrite = op.write;
    ahb_hsize = op.size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endfunction

  // Called half a cycle before the hclk edge that ends the data phase
  function automatic void complete_op(int index, logic response, logic [31:0] data);
    ahb_op_t op;
    resp_expect_t expected;
    op = bus_ops[index];
    expected = op.expect_resp == RESP_PREDICT ? predict_response(op) : op.expect_resp;
    bus_results[index].done = 1'b1;
    bus_results[index].error = response;
    bus_results[index].rdata = data;
    bus_done_edge[index] = clk_edges_at(now_ps() + HCLK_PERIOD_PS / 2);
    if (expected == RESP_OKAY && response)
      fail($sformatf("%s of %h (size %0d) gives ERROR, expected OKAY", op.write ? "write" : "read", op.addr, op.size));
    if (expected == RESP_ERROR && !response)
      fail($sformatf("%s of %h (size %0d) gives OKAY, expected ERROR", op.write ? "write" : "read", op.addr, op.size));
    if (op.select && op.trans[1] && !response) begin
      if (op.write) apply_write(op);
      else check_read(word_address(op.addr), data, now_ps() - HCLK_PERIOD_PS / 2);
    end

    // The first STATUS read with BUSY clear turns the next transfer not yet driven into a LEVEL 0 write
    if (busy_watch && !busy_watch_fired && !op.write && word_address(op.addr) == ADDR_STATUS && !response && !data[0]
        && bus_next < bus_ops.size() && bus_reset_length[bus_next] == 0) begin
      busy_watch_fired = 1'b1;
      busy_watch_index = bus_next;
      busy_watch_phase_ps = now_ps() - HCLK_PERIOD_PS / 2;
      bus_ops[bus_next].write = 1'b1;
      bus_ops[bus_next].addr = ADDR_LEVEL0;
      bus_ops[bus_next].size = HSIZE_WORD;
      bus_ops[bus_next].wdata = {24'b0, shadow_level[0] ^ 8'h5A};
      bus_ops[bus_next].expect_resp = shadow_enable ? RESP_ERROR : RESP_OKAY;
      trace($sformatf("%s: BUSY read 0, LEVEL 0 write at transfer %0d", busy_watch_what, bus_next));
      while (bus_ops.size() > bus_next + 1 + WATCH_READS_AFTER) begin
        void'(bus_ops.pop_back());
        void'(bus_results.pop_back());
        void'(bus_reset_length.pop_back());
        void'(bus_done_edge.pop_back());
      end
    end
  endfunction

  // Response shape: OKAY with no wait state, or two-cycle ERROR, and read data only in an OKAY read
  function automatic void check_response(logic ready, logic response, logic [31:0] data);
    bit okay_read;
    okay_read = bus_data_phase && bus_data_index >= 0 && !bus_ops[bus_data_index].write && ready && !response;
    if (!okay_read && data != 0) fail($sformatf("HRDATA is %h outside the data phase of an OKAY read", data));
    if (!bus_data_phase) begin
      if (!ready || response) fail($sformatf("HREADYOUT %b HRESP %b outside a data phase", ready, response));
      bus_error_first = 1'b0;
    end else if (bus_error_first) begin
      if (!ready || !response) fail($sformatf("second ERROR cycle has HREADYOUT %b HRESP %b", ready, response));
      bus_error_first = 1'b0;
    end else if (!ready) begin
      if (!response) fail("wait state on an OKAY transfer");
      bus_error_first = 1'b1;
    end else if (response) begin
      fail("ERROR response without its first cycle");
    end
  endfunction

  // Address and write data change on the falling edge of hclk, and the slave's outputs are read there too
  always @(negedge hclk) begin : ahb_master
    logic ready;
    logic response;
    logic [31:0] read_data;
    ready = ahb_hreadyout;
    response = ahb_hresp;
    read_data = ahb_hrdata;
    hcycle++;

    if (ahb_check_on) check_response(ready, response, read_data);

    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) ahb_hresetn = 1'b1;
      bus_data_phase = 1'b0;
      bus_error_first = 1'b0;
      drive_idle();
      ahb_htrans = HTRANS_IDLE;
    end

    if (fabric_reset_left == 0) begin
      if (fabric_reset_request == 0 && bus_busy && bus_address_index < 0 && bus_data_index < 0
          && bus_next < bus_ops.size() && bus_reset_length[bus_next] > 0) begin
        fabric_reset_request = bus_reset_length[bus_next];
        bus_results[bus_next].done = 1'b1;
        bus_next++;
      end

      if (fabric_reset_request > 0) begin
        // A transfer whose data phase ends at the first reset edge is lost
        if (bus_data_index >= 0 && ready) complete_op(bus_data_index, response, read_data);
        if (fabric_reset_abort) bus_next = bus_ops.size();
        fabric_reset_abort = 1'b0;
        for (int i = 0; i < bus_next; i++) begin
          if (!bus_results[i].done) bus_results[i].aborted = 1'b1;
        end
        bus_address_index = -1;
        bus_data_index = -1;
        if (bus_next >= bus_ops.size()) bus_busy = 1'b0;
        fabric_reset_left = fabric_reset_request;
        fabric_reset_request = 0;
        fabric_reset_edge = clk_edges_at(now_ps() + HCLK_PERIOD_PS / 2);
        ahb_hresetn = 1'b0;
        shadow_reset();
        bus_data_phase = 1'b0;
        bus_error_first = 1'b0;
        drive_idle();
        ahb_htrans = HTRANS_IDLE;
        ->fabric_reset_asserted;
      end else begin
        if (bus_busy && bus_address_index < 0 && bus_next < bus_ops.size() && bus_reset_length[bus_next] == 0) begin
          bus_address_index = bus_next;
          bus_next++;
        end

        if (bus_address_index >= 0) drive_op(bus_ops[bus_address_index]);
        else drive_idle();
        if (bus_data_index >= 0) ahb_hwdata = bus_ops[bus_data_index].wdata;
        else ahb_hwdata = next_random(bus_random_state);

        if (ready) begin
          if (bus_data_index >= 0) complete_op(bus_data_index, response, read_data);
          bus_data_index = bus_address_index;
          bus_data_phase = bus_address_index >= 0 && bus_ops[bus_address_index].select
                           && bus_ops[bus_address_index].trans[1];
          bus_address_index = -1;
          if (bus_busy && bus_data_index < 0 && bus_next >= bus_ops.size()) bus_busy = 1'b0;
        end
      end
    end
  end

  // Bus sequences
  function automatic void op_clear();
    bus_ops.delete();
    bus_results.delete();
    bus_reset_length.delete();
    bus_done_edge.delete();
    bus_next = 0;
  endfunction

  function automatic void op_add(bit select, logic [1:0] trans, bit write, logic [11:0] addr, logic [2:0] size,
                                 logic [31:0] data, resp_expect_t expected, int reset_length);
    ahb_op_t op;
    ahb_result_t result;
    op.select = select;
    op.trans = trans;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = data;
    op.expect_resp = expected;
    result = '{default: 0};
    bus_ops.push_back(op);
    bus_results.push_back(result);
    bus_reset_length.push_back(reset_length);
    bus_done_edge.push_back(0);
  endfunction

  function automatic void op_write(logic [11:0] addr, logic [31:0] data, resp_expect_t expected = RESP_PREDICT);
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, addr, HSIZE_WORD, data, expected, 0);
  endfunction

  function automatic void op_read(logic [11:0] addr, resp_expect_t expected = RESP_PREDICT);
    op_add(1'b1, HTRANS_NONSEQ, 1'b0, addr, HSIZE_WORD, next_random(bus_random_state), expected, 0);
  endfunction

  function automatic void op_idle(int cycles);
    for (int i = 0; i < cycles; i++) op_add(1'b0, HTRANS_IDLE, 1'b0, ADDR_CTRL, HSIZE_WORD, 0, RESP_OKAY, 0);
  endfunction

  function automatic void op_reset(int cycles);
    op_add(1'b0, HTRANS_IDLE, 1'b0, ADDR_CTRL, HSIZE_WORD, 0, RESP_ANY, cycles);
  endfunction

  function automatic void op_config(int id, resp_expect_t expected);
    for (int i = 0; i < 8; i++) op_write(ADDR_LEVEL0 + 12'(4 * i), {24'b0, case_config[id][i]}, expected);
    op_write(ADDR_TAP, {24'b0, case_config[id][8]}, expected);
    op_write(ADDR_SCALE, {21'b0, case_config[id][10][2:0], 5'b0, case_config[id][9][2:0]}, expected);
  endfunction

  task automatic ahb_go();
    if (bus_ops.size() == 0) return;
    bus_busy = 1'b1;
    wait (!bus_busy);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, resp_expect_t expected = RESP_PREDICT);
    op_clear();
    op_write(addr, data, expected);
    ahb_go();
  endtask

  // Polls STATUS with back-to-back reads until BUSY and RUNNING read as wanted
  task automatic wait_status(bit check_running, bit want_running, string what);
    int polls;
    polls = 0;
    forever begin
      op_clear();
      for (int i = 0; i < 4; i++) op_read(ADDR_STATUS, RESP_OKAY);
      ahb_go();
      for (int i = 0; i < 4; i++) begin
        if (!bus_results[i].rdata[0] && (!check_running || bus_results[i].rdata[1] == want_running)) return;
      end
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS stays BUSY %b RUNNING %b", what, status_busy, status_running));
        return;
      end
    end
  endtask

  task automatic wait_busy_clear(string what);
    wait_status(1'b0, 1'b0, what);
  endtask

  // Sample stream
  typedef enum int {
    STREAM_IDLE,
    STREAM_CASE,
    STREAM_JUNK
  } stream_mode_t;

  stream_mode_t stream_mode;
  int stream_case;
  int stream_next;
  int stream_end;
  int stream_valid_percent;
  bit stream_bursty;
  int stream_gap_left;
  longint stream_start_cycle;
  longint stream_quiet_cycle;
  longint beat_cycle [MAX_BEATS];

  // Output scoreboard
  bit out_check_on;
  bit sb_open;
  int sb_case;
  int sb_index;
  int sb_limit;
  bit sb_cut_ok;
  longint sb_close_cycle;
  longint sb_stop_edge;
  longint first_out_cycle;
  longint last_out_cycle;
  longint out_beats;

  // A beat driven in cycle c is sampled at clk edge c + 1, and so is an output beat seen in cycle c
  function automatic longint due_cycle(int index);
    return beat_cycle[4 * (index / 4) + 4] + LATENCY + index % 4;
  endfunction

  function automatic void check_outputs();
    int last_beat;
    if (!out_check_on) return;
    if (sb_open && sb_close_cycle >= 0 && cycle >= sb_close_cycle) sb_open = 1'b0;

    if (soft_valid) begin
      if (out_beats == 0) first_out_cycle = cycle;
      last_out_cycle = cycle;
      out_beats++;
      if (verbose) $display("out cycle %0d index %0d data %h", cycle, sb_index, soft_data);
      if (!sb_open) begin
        fail($sformatf("unexpected output beat %h", soft_data));
      end else if (sb_index >= sb_limit) begin
        fail($sformatf("%s: output beat %0d beyond the %0d expected", case_name[sb_case], sb_index, sb_limit));
      end else begin
        last_beat = 4 * (sb_index / 4) + 4;
        if (last_beat >= stream_next)
          fail($sformatf("%s: output beat %0d before its block was complete", case_name[sb_case], sb_index));
        else if (cycle != due_cycle(sb_index))
          fail($sformatf("%s: output beat %0d at cycle %0d, due at %0d (L = %0d after beat %0d)", case_name[sb_case],
                         sb_index, cycle, due_cycle(sb_index), LATENCY, last_beat));
        if (soft_data != case_soft[sb_case][sb_index])
          fail($sformatf("%s: output beat %0d (block %0d) is %h, expected %h", case_name[sb_case], sb_index,
                         sb_index / 4, soft_data, case_soft[sb_case][sb_index]));
      end
      sb_index++;
    end else begin
      if (soft_data != '0) fail($sformatf("soft_data is %h while soft_valid is low", soft_data));
      if (sb_open && sb_index < sb_limit) begin
        last_beat = 4 * (sb_index / 4) + 4;
        if (last_beat < stream_next && cycle == due_cycle(sb_index)) begin
          if (sb_cut_ok) sb_open = 1'b0;
          else if (beat_cycle[last_beat] + 1 < sb_stop_edge)
            fail($sformatf("%s: output beat %0d missing at cycle %0d", case_name[sb_case], sb_index, cycle));
        end
      end
    end
  endfunction

  function automatic void drive_samples();
    bit valid;
    valid = 1'b0;
    if (stream_mode == STREAM_CASE && cycle >= stream_start_cycle && stream_next < stream_end) begin
      if (stream_gap_left > 0) begin
        stream_gap_left--;
      end else if (stream_valid_percent >= 100) begin
        valid = 1'b1;
      end else if (stream_bursty && next_random(stream_random_state) % 100 < 2) begin
        stream_gap_left = 16 + next_random(stream_random_state) % 200;
      end else begin
        valid = next_random(stream_random_state) % 100 < stream_valid_percent;
      end
    end
    if (valid) begin
      smp_valid = 1'b1;
      smp_data = case_samples[stream_case][stream_next];
      beat_cycle[stream_next] = cycle;
      if (verbose) $display("in cycle %0d beat %0d", cycle, stream_next);
      stream_next++;
    end else begin
      smp_valid = stream_mode == STREAM_JUNK || (stream_mode == STREAM_CASE && cycle < stream_quiet_cycle);
      if (verbose && smp_valid) $display("in cycle %0d junk", cycle);
      smp_data = junk_beat();
    end
  endfunction

  always @(negedge clk) begin : sample_port
    if (cycle != clk_edges_at(now_ps())) fail("the bench's count of clk edges is off");
    check_outputs();
    drive_samples();
  end

  // Blocks whose last beat was sampled before clk edge limit
  function automatic int blocks_complete_before(longint limit);
    int blocks;
    blocks = 0;
    while (4 * blocks + 4 < stream_next && beat_cycle[4 * blocks + 4] + 1 < limit) blocks++;
    return blocks;
  endfunction

  // Junk beats up to quiet_cycle, nothing until start_cycle, then the case's beats
  task automatic start_stream_at(int id, int beats, int valid_percent, bit bursty, longint quiet_cycle,
                                 longint start_cycle);
    if (sb_open) fail("a stream starts while the last one is still open");
    if (beats > case_beats[id]) beats = case_beats[id];
    sb_case = id;
    sb_index = 0;
    sb_limit = 4 * ((beats - 1) / 4);
    sb_cut_ok = 1'b0;
    sb_close_cycle = -1;
    sb_stop_edge = 64'h7fff_ffff_ffff_ffff;
    sb_open = 1'b1;
    stream_case = id;
    stream_next = 0;
    stream_end = beats;
    stream_valid_percent = valid_percent;
    stream_bursty = bursty;
    stream_gap_left = 0;
    stream_quiet_cycle = quiet_cycle;
    stream_start_cycle = start_cycle;
    stream_mode = STREAM_CASE;
  endtask

  task automatic start_stream(int id, int beats, int valid_percent, bit bursty);
    start_stream_at(id, beats, valid_percent, bursty, 0, 0);
  endtask

  task automatic wait_beats(int beats);
    wait (stream_next >= beats);
  endtask

  task automatic wait_outputs(int beats);
    wait (sb_index >= beats);
  endtask

  // Waits for every block of the stream and closes it
  task automatic finish_stream(string what);
    longint limit;
    wait (stream_next >= stream_end);
    limit = beat_cycle[stream_end - 1] + LATENCY + 8;
    while (sb_index < sb_limit && cycle < limit && sb_open) @(negedge clk);
    repeat (8) @(negedge clk);
    if (sb_open && sb_index != sb_limit)
      fail($sformatf("%s: %0d of %0d output beats arrived", what, sb_index, sb_limit));
    sb_open = 1'b0;
    stream_mode = STREAM_IDLE;
  endtask

  // A fall of enable at hclk edge H: beats sampled at the first clk edge after H still count, and from the third
  // on they are dropped, so blocks complete before edge h + 2 are delivered and none completed later
  function automatic void note_stop(longint edges_at_h);
    if (edges_at_h + 2 < sb_stop_edge) sb_stop_edge = edges_at_h + 2;
  endfunction

  function automatic void close_after_stop(string what);
    int low;
    int high;
    if (!sb_open) return;
    low = 4 * blocks_complete_before(sb_stop_edge);
    high = 4 * blocks_complete_before(sb_stop_edge + 1);
    if (sb_index % 4 != 0) fail($sformatf("%s: delivery ends inside a block, after beat %0d", what, sb_index));
    if (sb_index < low) fail($sformatf("%s: %0d output beats delivered, %0d were complete", what, sb_index, low));
    if (sb_index > high) fail($sformatf("%s: %0d output beats delivered, only %0d expected", what, sb_index, high));
    sb_open = 1'b0;
  endfunction

  // After a fall of enable the core settles in IDLE at the edge after the last output beat of the last complete
  // block is sampled, and no earlier than the edge after it has left RUN
  function automatic void set_fall_dues(longint edges_at_h);
    longint idle_edge;
    int blocks;
    idle_edge = edges_at_h + 4;
    blocks = blocks_complete_before(edges_at_h + 3);
    if (blocks > 0 && due_cycle(4 * blocks - 1) + 2 > idle_edge) idle_edge = due_cycle(4 * blocks - 1) + 2;
    running_due_value = 1'b0;
    running_due_ps = hclk_edge_after(clk_edge_time(edges_at_h + 3), RUNNING_EDGES + 1);
    busy_due_ps = hclk_edge_after(clk_edge_time(idle_edge), BUSY_EDGES + 1);
  endfunction

  // Resets
  longint core_reset_cycle;
  longint core_release_cycle;

  task automatic core_reset(int cycles, bit at_once);
    if (!at_once) begin
      @(posedge clk);
      #(clk_period_ps * random_range(10, 80) / 100);
    end
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    core_reset_since_change = 1'b1;
    clear_status_dues();
    if (sb_open) begin
      sb_cut_ok = 1'b1;
      sb_close_cycle = cycle + CORE_RESET_CUT;
    end
    repeat (cycles) @(posedge clk);
    #(clk_period_ps * random_range(10, 80) / 100);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    trace($sformatf("rst_n low in clk cycles %0d to %0d", core_reset_cycle, core_release_cycle));
  endtask

  // Asserts the fabric reset at the next falling edge of hclk, cutting short any bus sequence
  task automatic fabric_reset(int cycles);
    fabric_reset_abort = 1'b1;
    fabric_reset_request = cycles;
    @(fabric_reset_asserted);
    note_stop(fabric_reset_edge);
    wait (ahb_hresetn);
  endtask

  task automatic apply_reset(reset_kind_t kind);
    case (kind)
      RESET_CORE: core_reset(CORE_RESET_MIN, 1'b0);
      RESET_FABRIC: fabric_reset(FABRIC_RESET_MIN);
      default: begin
        fork
          fabric_reset(FABRIC_RESET_MIN);
          begin
            @(fabric_reset_asserted);
            core_reset(CORE_RESET_MIN, 1'b1);
          end
        join
      end
    endcase
  endtask

  // Both resets from time zero, then STATUS and CTRL in the first cycle after the fabric reset
  task automatic power_up(int core_cycles, int fabric_cycles);
    fabric_reset_left = fabric_cycles;
    op_clear();
    op_read(ADDR_STATUS, RESP_OKAY);
    op_read(ADDR_CTRL);
    bus_busy = 1'b1;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(clk_period_ps * random_range(10, 80) / 100);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        @(negedge hclk);
        ahb_check_on = 1'b1;
        wait (!bus_busy);
      end
    join
    if (bus_results[0].rdata != 32'h1) fail($sformatf("STATUS reads %h after reset, expected 1", bus_results[0].rdata));
    wait (cycle >= CORE_RESET_CUT + 1);
    @(negedge clk);
    out_check_on = 1'b1;
    wait_busy_clear("power-up");
    if (status_running) fail("RUNNING set after power-up with ENABLE clear");
  endtask

  // Configuration, enable and disable
  task automatic program_case(int id, bit read_back);
    if (shadow_enable || !busy_known_clear) fail("configuration written while enabled or busy");
    op_clear();
    op_config(id, RESP_OKAY);
    if (read_back) begin
      for (int i = 0; i < 8; i++) op_read(ADDR_LEVEL0 + 12'(4 * i));
      op_read(ADDR_TAP);
      op_read(ADDR_SCALE);
    end
    ahb_go();
  endtask

  // Writes ENABLE and reads STATUS right after it, which must show BUSY
  task automatic write_enable(bit value, string what);
    op_clear();
    op_write(ADDR_CTRL, {31'b0, value}, RESP_OKAY);
    op_read(ADDR_STATUS, RESP_OKAY);
    ahb_go();
    if (!bus_results[1].rdata[0]) fail($sformatf("%s: STATUS right after the CTRL write shows BUSY clear", what));
  endtask

  task automatic enable_core(output int handshake);
    longint start;
    start = hcycle;
    write_enable(1'b1, "enable");
    wait_status(1'b1, 1'b1, "enable");
    handshake = int'(hcycle - start);
  endtask

  task automatic disable_core(string what);
    longint edges_at_h;
    write_enable(1'b0, what);
    edges_at_h = bus_done_edge[0];
    note_stop(edges_at_h);
    set_fall_dues(edges_at_h);
    wait_status(1'b1, 1'b0, what);
    close_after_stop(what);
  endtask

  // From IDLE: junk up to the entry edge, nothing at it, the stream from the next edge, and the STATUS deadlines
  task automatic enable_at_entry(int id, int beats, int valid_percent, bit bursty);
    longint edges_at_h;
    longint run_ps;
    write_enable(1'b1, "enable");
    edges_at_h = bus_done_edge[0];
    start_stream_at(id, beats, valid_percent, bursty, edges_at_h + ENABLE_ENTRY - 1, edges_at_h + ENABLE_ENTRY);
    run_ps = clk_edge_time(edges_at_h + ENABLE_ENTRY);
    running_due_value = 1'b1;
    running_due_ps = hclk_edge_after(run_ps, RUNNING_EDGES + 1);
    busy_due_ps = hclk_edge_after(run_ps, BUSY_EDGES + 1);
    wait_status(1'b1, 1'b1, "enable");
  endtask

  task automatic check_registers();
    op_clear();
    op_read(ADDR_CTRL);
    op_read(ADDR_ID);
    for (int i = 0; i < 8; i++) op_read(ADDR_LEVEL0 + 12'(4 * i));
    op_read(ADDR_TAP);
    op_read(ADDR_SCALE);
    ahb_go();
  endtask

  // A whole case from a disabled core, which it leaves disabled
  task automatic run_case(int id, int valid_percent, bit bursty, bit at_entry);
    int handshake;
    program_case(id, 1'b1);
    if (at_entry) begin
      enable_at_entry(id, case_beats[id], valid_percent, bursty);
    end else begin
      enable_core(handshake);
      start_stream(id, case_beats[id], valid_percent, bursty);
    end
    finish_stream(case_name[id]);
    disable_core(case_name[id]);
  endtask

  // Brings the design back from any reset to RUN with numbering at 0, then decodes a short stream
  task automatic recover(int id, reset_kind_t kind, bit check_stream);
    trace($sformatf("%s applied", reset_name(kind)));
    wait (rst_n && ahb_hresetn);
    stream_mode = STREAM_IDLE;
    wait (!bus_busy);
    repeat (SETTLE_CYCLES) @(negedge clk);
    wait_busy_clear($sformatf("recovery from %s", reset_name(kind)));
    close_after_stop($sformatf("recovery from %s", reset_name(kind)));
    if (shadow_enable) begin
      wait_status(1'b1, 1'b1, "restart after rst_n");
    end else begin
      if (!config_matches(id)) program_case(id, 1'b0);
      write_enable(1'b1, "enable after a reset");
      wait_status(1'b1, 1'b1, $sformatf("enable after %s", reset_name(kind)));
    end
    if (check_stream) begin
      trace("short stream");
      start_stream(id, SHORT_STREAM, 100, 1'b0);
      finish_stream($sformatf("short stream after %s", reset_name(kind)));
    end
  endtask

  // Tests

  task automatic test_workload();
    int id;
    int handshake;
    real rate;
    power_up(20, 8);
    check_registers();
    id = load_case("workload");
    program_case(id, 1'b1);
    enable_core(handshake);
    start_stream(id, case_beats[id], 100, 1'b0);
    finish_stream("workload");

    // Symbols delivered per clk cycle from the first to the last output beat of the run, gaps included
    rate = 12.0 * real'(out_beats) / real'(last_out_cycle - first_out_cycle + 1);
    $display("FIGURE symbols_per_cycle %0.3f", rate);

    // Steady state for power: samples still entering while soft bits leave
    $display("FIGURE steady_from_ns %0.3f", real'(clk_edge_time(first_out_cycle)) / 1000.0);
    $display("FIGURE steady_to_ns %0.3f", real'(clk_edge_time(beat_cycle[stream_end - 1] + 1)) / 1000.0);
    $display("workload: %0d output beats in clk cycles %0d to %0d", out_beats, first_out_cycle, last_out_cycle);
    if (out_beats != case_out_beats[id]) fail("workload: output beat count");
    disable_core("workload");
  endtask

  task automatic test_gaps();
    int id;
    power_up(20, 8);
    id = load_case("workload");
    program_case(id, 1'b0);
    enable_at_entry(id, case_beats[id], random_range(35, 85), 1'b1);
    $display("gaps: %0d%% valid, with long gaps", stream_valid_percent);
    finish_stream("gaps");
    disable_core("gaps");
  endtask

  task automatic test_reset_core();
    int id;
    int id_b;
    int handshake;
    int cut_block;
    int cut_offset;
    int reset_length;
    longint cut_cycle;
    longint release_cycle;
    power_up(20, 8);
    id = load_case("workload");
    id_b = load_case("reconfig_b");
    program_case(id, 1'b0);
    enable_core(handshake);

    // Core reset in mid-traffic, with samples going on. The reset falls shortly before the first output beat of a
    // block in an even tile is due, so that the block before it, one row further south, is leaving when the
    // rows go into reset one after another.
    start_stream(id, case_beats[id], 100, 1'b0);
    cut_block = 2 * random_range(2, 14);
    cut_offset = random_range(9, 16);
    if ($value$plusargs("cut_block=%d", cut_block)) $display("reset_core: cut before block %0d", cut_block);
    if ($value$plusargs("cut_offset=%d", cut_offset)) $display("reset_core: cut %0d cycles before it", cut_offset);
    wait_beats(4 * cut_block + 5);
    cut_cycle = due_cycle(4 * cut_block) - cut_offset - 1;
    wait (cycle >= cut_cycle);
    reset_length = seed % 2 == 1 ? CORE_RESET_MIN : CORE_RESET_MIN + random_range(20, 40);
    core_reset(reset_length, 1'b0);
    release_cycle = cycle;
    stream_mode = STREAM_JUNK;

    // Accesses in the first cycle after the reset, and junk until the restart
    op_clear();
    op_read(ADDR_STATUS, RESP_OKAY);
    op_write(ADDR_CTRL, 1, RESP_OKAY);
    op_read(ADDR_CTRL);
    op_read(ADDR_LEVEL0);
    op_write(ADDR_LEVEL0 + 12'h4, 0, RESP_ERROR);
    ahb_go();
    if (reset_length > 12 && bus_results[0].rdata[1]) fail("RUNNING still set after a core reset");
    wait (cycle >= core_reset_cycle + CORE_RESET_CUT);
    $display("reset_core: rst_n low in clk cycles %0d to %0d, %0d output beats before the cut", core_reset_cycle,
             release_cycle, sb_index);
    @(negedge clk);
    if (sb_open) fail("output beats continue after the core reset");
    sb_open = 1'b0;
    start_stream_at(id, case_beats[id], 100, 1'b0, release_cycle + RESTART_ENTRY, release_cycle + RESTART_ENTRY);
    finish_stream("workload after rst_n");

    // Enable cleared during a core reset: BUSY holds until the core is out of reset and settled
    fork
      core_reset(120, 1'b0);
      begin
        repeat (20) @(negedge clk);
        write_enable(1'b0, "disable during rst_n");
        while (!rst_n) begin
          op_clear();
          op_read(ADDR_STATUS, RESP_OKAY);
          ahb_go();
          if (!rst_n && !status_busy) fail("BUSY clear while the core is in reset");
        end
      end
    join
    wait_busy_clear("disable during rst_n");

    // Configuration written during a core reset is used at the next generation
    fork
      core_reset(150, 1'b0);
      begin
        repeat (10) @(negedge clk);
        program_case(id_b, 1'b1);
        if (rst_n) fail("configuration not written during the core reset");
      end
    join
    repeat (10) @(negedge clk);
    enable_at_entry(id_b, case_beats[id_b], 100, 1'b0);
    finish_stream("reconfig_b programmed during rst_n");
    disable_core("reconfig_b programmed during rst_n");

    // In test mode rst_n bypasses the synchronizer, so the restart comes two edges earlier
    test_mode = 1'b1;
    enable_core(handshake);
    core_reset(CORE_RESET_MIN, 1'b0);
    release_cycle = cycle;
    start_stream_at(id_b, SHORT_STREAM, 100, 1'b0, release_cycle + RESTART_ENTRY - RESET_SYNC_STAGES,
                    release_cycle + RESTART_ENTRY - RESET_SYNC_STAGES);
    finish_stream("reconfig_b after rst_n in test mode");
    disable_core("reconfig_b after rst_n in test mode");
    test_mode = 1'b0;
  endtask

  task automatic test_reset_fabric();
    int id;
    int id_a;
    int id_b;
    int handshake;
    int enable_time;
    bit running_seen;
    power_up(20, 8);
    id = load_case("workload");
    id_a = load_case("reconfig_a");
    id_b = load_case("reconfig_b");
    program_case(id, 1'b0);
    enable_core(enable_time);

    // Fabric reset in mid-traffic: the core drains and stops
    start_stream(id, case_beats[id], 100, 1'b0);
    wait_outputs(4 * random_range(2, 12) + random_range(0, 3));
    op_clear();
    op_reset(FABRIC_RESET_MIN + random_range(0, 2));
    op_read(ADDR_STATUS, RESP_OKAY);
    op_read(ADDR_CTRL);
    op_write(ADDR_LEVEL0, 32'h55, RESP_ERROR);
    op_read(ADDR_LEVEL0);
    ahb_go();
    note_stop(fabric_reset_edge);
    set_fall_dues(fabric_reset_edge);
    if (bus_results[1].rdata != 32'h1)
      fail($sformatf("STATUS reads %h right after the fabric reset", bus_results[1].rdata));
    wait_busy_clear("fabric reset in mid-traffic");
    close_after_stop("fabric reset in mid-traffic");
    if (status_running) fail("RUNNING set after the fabric reset drained the core");
    check_registers();
    wait (stream_next >= stream_end);
    stream_mode = STREAM_IDLE;

    // Write and read-back in the first cycle after the fabric reset
    program_case(id, 1'b0);
    enable_core(handshake);
    start_stream(id, case_beats[id], 100, 1'b0);
    wait_outputs(4 * random_range(2, 12) + random_range(0, 3));
    op_clear();
    op_reset(FABRIC_RESET_MIN);
    op_write(ADDR_CTRL, 1, RESP_OKAY);
    op_read(ADDR_CTRL);
    op_read(ADDR_STATUS, RESP_OKAY);
    ahb_go();
    note_stop(fabric_reset_edge);
    stream_mode = STREAM_IDLE;
    if (!bus_results[3].rdata[0]) fail("BUSY clear after the fabric reset and a write of ENABLE");
    wait_status(1'b1, 1'b1, "enable written right after the fabric reset");
    close_after_stop("fabric reset followed by enable");
    disable_core("after the fabric reset");
    program_case(id_a, 1'b0);
    enable_core(handshake);
    start_stream(id_a, SHORT_STREAM * 2, 100, 1'b0);
    finish_stream("reconfig_a after the fabric reset");
    disable_core("reconfig_a after the fabric reset");

    // Fabric reset during table generation
    for (int step = 0; step < 2; step++) begin
      program_case(id_a, 1'b0);
      op_clear();
      op_write(ADDR_CTRL, 1, RESP_OKAY);
      op_idle(step == 0 ? 8 : 20);
      op_reset(FABRIC_RESET_MIN);
      op_read(ADDR_STATUS, RESP_OKAY);
      op_write(ADDR_LEVEL0, 32'h33, RESP_ERROR);
      op_read(ADDR_LEVEL0);
      ahb_go();
      if (!bus_results[bus_results.size() - 3].rdata[0]) fail("BUSY clear right after a fabric reset in GEN");
      running_seen = 1'b0;
      do begin
        op_clear();
        op_read(ADDR_STATUS, RESP_OKAY);
        ahb_go();
        running_seen |= status_running;
      end while (status_busy && !running_seen);
      if (running_seen) fail("RUNNING set after a fabric reset cut the table generation");
      wait_busy_clear("fabric reset in GEN");
    end
    run_case(id_b, 100, 1'b0, 1'b1);
  endtask

  // Starts the queued bus sequence and applies a reset offset cycles of its own clock after the sequence ends
  task automatic reset_after_sequence(reset_kind_t kind, int offset);
    if (kind == RESET_CORE) begin
      ahb_go();
      repeat (offset) @(posedge clk);
      core_reset(CORE_RESET_MIN, 1'b0);
    end else begin
      op_idle(offset);
      op_reset(FABRIC_RESET_MIN);
      fork
        ahb_go();
        begin
          @(fabric_reset_asserted);
          note_stop(fabric_reset_edge);
          if (kind == RESET_BOTH) core_reset(CORE_RESET_MIN, 1'b1);
        end
      join
      wait (ahb_hresetn);
    end
  endtask

  task automatic random_activity(int id, int activity);
    int handshake;
    trace($sformatf("activity %0d", activity));
    case (activity)
      0: begin
      end
      1: begin
        forever begin
          op_clear();
          for (int i = 0; i < 8; i++) op_write(ADDR_LEVEL0 + 12'(4 * i), {24'b0, case_config[id][i]}, RESP_ANY);
          op_read(ADDR_STATUS, RESP_ANY);
          ahb_go();
        end
      end
      2: begin
        reg_write(ADDR_CTRL, {31'b0, !shadow_enable}, RESP_OKAY);
      end
      default: begin
        if (shadow_enable) reg_write(ADDR_CTRL, 0, RESP_OKAY);
        wait_busy_clear("activity");
        if (!config_matches(id)) program_case(id, 1'b0);
        enable_core(handshake);
        start_stream(id, case_beats[id], activity == 3 ? 100 : 70, 1'b0);
        if (activity == 4) begin
          repeat (random_range(20, 120)) @(negedge clk);
          reg_write(ADDR_CTRL, 0, RESP_OKAY);
          note_stop(bus_done_edge[0]);
        end
      end
    endcase
  endtask

  // Offsets at which a sweep applies a reset: the first cycles after the CTRL write, where enable and the request
  // cross into clk, the RUN entry, where the acknowledgement starts back, and the end of the handshake, where it
  // crosses into hclk and BUSY clears. The generation or drain between them is sampled sparsely.
  function automatic bit in_sweep(reset_kind_t kind, int offset, int span, bit rising);
    case (kind)
      RESET_CORE: begin
        if (offset <= 5) return 1'b1;
        if (rising && offset >= ENABLE_ENTRY - 4 && offset <= ENABLE_ENTRY + 4) return 1'b1;
        if (offset >= span - 22) return offset % 2 == int'(seed) % 2;
        return !rising && offset % 24 == 0;
      end
      RESET_FABRIC: begin
        if (offset <= 2 || offset >= span - 10) return 1'b1;
        return !rising && offset % 10 == 0;
      end
      default: begin
        if (offset <= 1) return 1'b1;
        return offset >= span - 10 && offset % 2 == int'(seed) % 2;
      end
    endcase
  endfunction

  task automatic test_reset_min();
    int id;
    int rise;
    int fall;
    int span;
    int handshake;
    int sweep_count;
    longint start;
    reset_kind_t kind;
    power_up(CORE_RESET_MIN, FABRIC_RESET_MIN);
    id = load_case("workload");
    program_case(id, 1'b0);
    enable_core(rise);
    start_stream(id, SHORT_STREAM, 100, 1'b0);
    wait (stream_next >= stream_end);
    start = hcycle;
    disable_core("first disable");
    fall = int'(hcycle - start);
    $display("reset_min: enable handshake %0d hclk cycles, disable handshake %0d", rise, fall);

    // Sweep over the handshake, offsets in cycles of the reset's own clock after the CTRL write
    for (int k = 0; k < 3; k++) begin
      kind = reset_kind_t'(k);
      span = sweep_name == "rise" ? rise : fall;
      if (kind == RESET_CORE) span = (span * 25 + 8) / 9;
      for (int offset = 0; offset <= span + 2; offset++) begin
        if (!in_sweep(kind, offset, span, sweep_name == "rise")) continue;
        if (sweep_name == "rise") begin
          if (shadow_enable) disable_core("sweep");
          if (!config_matches(id)) program_case(id, 1'b0);
          op_clear();
          op_write(ADDR_CTRL, 1, RESP_OKAY);
          reset_after_sequence(kind, offset);
          recover(id, kind, 1'b1);
        end else begin
          if (!shadow_enable) begin
            if (!config_matches(id)) program_case(id, 1'b0);
            enable_core(handshake);
          end
          start_stream(id, SHORT_STREAM, 100, 1'b0);
          wait (stream_next >= stream_end);
          op_clear();
          op_write(ADDR_CTRL, 0, RESP_OKAY);
          reset_after_sequence(kind, offset);
          note_stop(bus_done_edge[0]);
          recover(id, kind, 1'b0);
        end
        sweep_count++;
      end
    end
    if (sweep_name == "fall") begin
      start_stream(id, SHORT_STREAM, 100, 1'b0);
      finish_stream("short stream after the disable sweep");
    end
    $display("reset_min: %0d resets over the %s handshake", sweep_count, sweep_name);

    // Resets at random times from random states
    for (int i = 0; i < 4; i++) begin
      kind = reset_kind_t'(random_range(0, 2));
      fork
        random_activity(id, random_range(0, 4));
      join_none
      repeat (random_range(0, 400)) @(negedge clk);
      disable fork;
      apply_reset(kind);
      recover(id, kind, 1'b1);
    end
  endtask

  // Responses of the register map from reset, all predicted by the register model
  task automatic check_register_map();
    logic [11:0] unmapped [9];
    logic [2:0] sizes [3];
    unmapped = '{12'h00C, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    sizes = '{HSIZE_BYTE, HSIZE_HALF, HSIZE_DOUBLE};
    check_registers();
    op_clear();
    op_read(ADDR_STATUS, RESP_OKAY);
    foreach (unmapped[i]) begin
      op_read(unmapped[i], RESP_ERROR);
      op_write(unmapped[i], 32'hFFFF_FFFF, RESP_ERROR);
    end
    foreach (sizes[i]) begin
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTRL, sizes[i], 0, RESP_PREDICT, 0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTRL, sizes[i], 1, RESP_ERROR, 0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_LEVEL0 + 12'h8, sizes[i], 32'h5A, RESP_ERROR, 0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, sizes[i], 0, RESP_PREDICT, 0);
    end
    op_write(ADDR_STATUS, 32'hFFFF_FFFF, RESP_ERROR);
    op_write(ADDR_ID, 32'h0, RESP_ERROR);
    op_read(ADDR_ID, RESP_OKAY);
    op_read(ADDR_CTRL + 12'h2, RESP_ERROR);
    op_write(ADDR_LEVEL0 + 12'h1, 32'h7, RESP_ERROR);

    // IDLE, BUSY and unselected transfers have no effect
    op_add(1'b1, HTRANS_IDLE, 1'b1, ADDR_CTRL, HSIZE_WORD, 1, RESP_OKAY, 0);
    op_add(1'b1, HTRANS_BUSY, 1'b1, ADDR_CTRL, HSIZE_WORD, 1, RESP_OKAY, 0);
    op_add(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_CTRL, HSIZE_WORD, 1, RESP_OKAY, 0);
    op_add(1'b1, HTRANS_IDLE, 1'b1, ADDR_TAP, HSIZE_WORD, 32'h11, RESP_OKAY, 0);
    op_add(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_LEVEL0, HSIZE_WORD, 32'h22, RESP_OKAY, 0);
    op_add(1'b1, HTRANS_IDLE, 1'b0, 12'h040, HSIZE_BYTE, 0, RESP_OKAY, 0);
    op_read(ADDR_CTRL);
    op_read(ADDR_TAP);
    op_read(ADDR_LEVEL0);

    // Unused bits read as zero
    op_write(ADDR_LEVEL0, 32'hFFFF_FF80, RESP_OKAY);
    op_read(ADDR_LEVEL0);
    op_write(ADDR_SCALE, 32'hFFFF_FFFF, RESP_OKAY);
    op_read(ADDR_SCALE);
    op_write(ADDR_TAP, 32'h1234_5678, RESP_OKAY);
    op_read(ADDR_TAP);
    op_write(ADDR_CTRL, 32'hFFFF_FFFE, RESP_OKAY);
    op_read(ADDR_CTRL);

    // ERROR between transfers back to back
    op_write(12'h040, 32'h1, RESP_ERROR);
    op_write(ADDR_LEVEL0 + 12'h4, 32'h11, RESP_OKAY);
    op_read(ADDR_LEVEL0 + 12'h4);
    op_read(12'h044, RESP_ERROR);
    op_read(ADDR_ID);
    op_write(ADDR_ID, 32'h1, RESP_ERROR);
    op_write(ADDR_STATUS, 32'h1, RESP_ERROR);
    op_read(ADDR_SCALE);
    ahb_go();
    if (status_busy || status_running) fail("STATUS not clear while idle");
  endtask

  task automatic test_reconfig();
    int id_a;
    int id_b;
    int handshake;
    logic [11:0] targets [3];
    targets = '{ADDR_LEVEL0 + 12'hC, ADDR_TAP, ADDR_SCALE};
    power_up(20, 8);
    check_register_map();
    id_a = load_case("reconfig_a");
    id_b = load_case("reconfig_b");
    program_case(id_a, 1'b1);
    enable_core(handshake);
    op_clear();
    op_write(ADDR_TAP, 32'h7F, RESP_ERROR);
    op_read(ADDR_TAP);
    ahb_go();

    // Disable, rewrite and re-enable back to back: the rewrite is refused
    start_stream(id_a, case_beats[id_a], 100, 1'b0);
    wait_beats(4 * random_range(4, 8) + random_range(0, 3));
    op_clear();
    op_write(ADDR_CTRL, 0, RESP_OKAY);
    op_config(id_b, RESP_ERROR);
    op_write(ADDR_CTRL, 1, RESP_OKAY);
    ahb_go();
    note_stop(bus_done_edge[0]);
    stream_mode = STREAM_IDLE;
    wait_status(1'b1, 1'b1, "re-enable");
    close_after_stop("disable and re-enable");
    check_registers();

    // Disable, wait for BUSY to clear, then reconfigure and re-enable back to back
    start_stream(id_a, case_beats[id_a], 100, 1'b0);
    wait_beats(4 * random_range(3, 8) + random_range(0, 3));
    reg_write(ADDR_CTRL, 0, RESP_OKAY);
    note_stop(bus_done_edge[0]);
    wait_busy_clear("disable for reconfiguration");
    close_after_stop("disable for reconfiguration");
    if (status_running) fail("RUNNING set after the core drained");
    op_clear();
    op_config(id_b, RESP_OKAY);
    op_write(ADDR_CTRL, 1, RESP_OKAY);
    ahb_go();
    stream_mode = STREAM_IDLE;
    wait_status(1'b1, 1'b1, "enable with the new configuration");
    start_stream(id_b, case_beats[id_b], 100, 1'b0);
    finish_stream("reconfig_b");
    disable_core("reconfig_b");

    // Set, clear and a table write on consecutive cycles: the write is refused
    foreach (targets[i]) begin
      op_clear();
      op_write(ADDR_CTRL, 1, RESP_OKAY);
      op_write(ADDR_CTRL, 0, RESP_OKAY);
      op_write(targets[i], 32'h0000_0505, RESP_ERROR);
      op_read(targets[i]);
      ahb_go();
      wait_busy_clear("set and clear");
    end

    // Clear and a table write while running
    enable_core(handshake);
    op_clear();
    op_write(ADDR_CTRL, 0, RESP_OKAY);
    op_write(ADDR_LEVEL0 + 12'h1C, 32'h01, RESP_ERROR);
    op_write(ADDR_LEVEL0, 32'h01, RESP_ERROR);
    op_read(ADDR_LEVEL0 + 12'h1C);
    ahb_go();
    wait_busy_clear("clear while running");

    // The table is still the one of reconfig_b
    enable_core(handshake);
    start_stream(id_b, SHORT_STREAM * 2, 100, 1'b0);
    finish_stream("reconfig_b after refused writes");
    disable_core("reconfig_b after refused writes");
  endtask

  // The tiles_* cases run 36 blocks or more, so every tile and slot decodes each kind of stimulus
  task automatic test_directed();
    string names [18];
    names = '{"directed_r1", "directed_r6", "directed_r11", "review_merge", "review_lookahead", "directed_commit",
              "tiles_merge_1", "tiles_merge_2", "tiles_merge_3", "tiles_tap_1", "tiles_tap_2", "tiles_tap_3",
              "tiles_lsb", "tiles_bits", "tiles_pairs", "tiles_far_low", "tiles_far_high", "directed_clamp"};
    power_up(20, 8);
    foreach (names[i]) run_case(load_case(names[i]), 100, 1'b0, i % 2 == 1);
  endtask

  task automatic test_idle_disable();
    string names [3];
    int stops [3];
    int id;
    int handshake;
    names = '{"workload", "reconfig_a", "reconfig_b"};
    stops = '{4 * 32 + 2, 1, 4 * 5 + 3};
    power_up(20, 8);

    // The stream ends inside a block and enable falls with no further sample
    foreach (names[i]) begin
      id = load_case(names[i]);
      program_case(id, 1'b0);
      enable_core(handshake);
      start_stream(id, stops[i] + 1, 100, 1'b0);
      wait (stream_next >= stream_end);
      repeat (random_range(0, 40)) @(negedge clk);
      disable_core($sformatf("%s stopped after beat %0d", names[i], stops[i]));
      if (sb_index != sb_limit) fail($sformatf("%s: %0d of %0d output beats", names[i], sb_index, sb_limit));
      stream_mode = STREAM_IDLE;
      repeat (200) @(negedge clk);
    end

    // Restart with another configuration
    run_case(load_case("directed_r11"), 100, 1'b0, 1'b1);
  endtask

  // STATUS.BUSY around changes of ENABLE that meet an open handshake and around resets

  // Queues STATUS reads on every hclk cycle and arms the LEVEL 0 write on the first read with BUSY clear
  task automatic watch_status(int reads, string what);
    for (int i = 0; i < reads; i++) op_read(ADDR_STATUS, RESP_OKAY);
    busy_watch_fired = 1'b0;
    busy_watch_what = what;
    busy_watch = 1'b1;
  endtask

  // The write must have been issued, and a read-back shows whether it took effect
  task automatic watch_end();
    string what;
    busy_watch = 1'b0;
    what = busy_watch_what;
    if (!busy_watch_fired) begin
      fail($sformatf("%s: BUSY never read 0 in %0d reads", what, bus_ops.size()));
      return;
    end
    op_clear();
    op_read(ADDR_LEVEL0);
    op_read(ADDR_CTRL);
    ahb_go();
  endtask

  // Core reset low at exactly four clk edges, from edge number first on. With after_settle clear the reset
  // comes before the core can have settled, so BUSY must not clear before RUNNING shows ENABLE.
  task automatic core_reset_at(longint first, bit after_settle);
    wait (now_ps() >= clk_edge_time(first - 1) + clk_period_ps * 3 / 10);
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    core_reset_since_change = after_settle;
    clear_status_dues();
    wait (now_ps() >= clk_edge_time(first + CORE_RESET_MIN - 1) + clk_period_ps * 3 / 10);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    trace($sformatf("rst_n low at clk edges %0d to %0d", first, first + CORE_RESET_MIN - 1));
  endtask

  task automatic back_to_idle(string what);
    if (shadow_enable) begin
      op_clear();
      op_write(ADDR_CTRL, 0, RESP_OKAY);
      watch_status(160, {what, ", disable"});
      ahb_go();
      watch_end();
    end
    wait_status(1'b1, 1'b0, what);
    repeat (random_range(0, 7)) @(negedge hclk);
  endtask

  // +sweep=A (B to E) runs one part alone
  function automatic bit in_part(string part);
    if (!(sweep_name inside {"A", "B", "C", "D", "E"})) return 1'b1;
    return sweep_name == part;
  endfunction

  // Runs from any state with no stream and no reset under way
  task automatic test_busy();
    int rounds;
    int pairs;
    int spacing;
    int edge_offset;
    longint h_edge;
    longint release_ps;
    int edges_after;
    back_to_idle("before the STATUS.BUSY cases");

    // A: ENABLE set and cleared on consecutive transfers right after a fabric reset, the core idle
    for (int k = 0; k < 4 && in_part("A"); k++) begin
      op_clear();
      op_reset(FABRIC_RESET_MIN + k % 2);
      op_idle(k / 2);
      op_read(ADDR_STATUS, RESP_OKAY);
      op_write(ADDR_CTRL, 1, RESP_OKAY);
      op_write(ADDR_CTRL, 0, RESP_OKAY);
      watch_status(120, $sformatf("fabric reset of %0d, %0d idle, then 1-0", FABRIC_RESET_MIN + k % 2, k / 2));
      ahb_go();
      if (!bus_results[1 + k / 2].rdata[0]) fail("STATUS right after the fabric reset shows BUSY clear");
      watch_end();
      back_to_idle("case A");
      rounds++;
    end

    // B: ENABLE cleared about when the core reaches RUN
    for (spacing = 27; spacing <= 30 && in_part("B"); spacing++) begin
      for (int k = 0; k < 2; k++) begin
        op_clear();
        op_write(ADDR_CTRL, 1, RESP_OKAY);
        for (int i = 1; i < spacing; i++) op_read(ADDR_STATUS, RESP_OKAY);
        op_write(ADDR_CTRL, 0, RESP_OKAY);
        watch_status(120, $sformatf("1, then 0 %0d cycles later", spacing));
        ahb_go();
        watch_end();
        back_to_idle("case B");
        rounds++;
      end
    end

    // C: ENABLE cleared and set again on consecutive transfers while the core generates
    for (int round = 0; round < 24 && in_part("C"); round++) begin
      spacing = round < 12 ? 14 + round / 2 : 27 + (round - 12) / 3;
      pairs = spacing < 20 ? 2 : 1;
      op_clear();
      op_write(ADDR_CTRL, 1, RESP_OKAY);
      for (int i = 1; i < spacing; i++) op_read(ADDR_STATUS, RESP_OKAY);
      for (int pair = 0; pair < pairs; pair++) begin
        op_write(ADDR_CTRL, 0, RESP_OKAY);
        op_write(ADDR_CTRL, 1, RESP_OKAY);
      end
      watch_status(160, $sformatf("1, then %0d 0-1 pairs %0d cycles later", pairs, spacing));
      ahb_go();
      watch_end();
      back_to_idle("case C");
      rounds++;
    end

    // D: a core reset of minimum length just after the core has settled at IDLE
    for (edge_offset = 4; edge_offset <= 12 && in_part("D"); edge_offset++) begin
      write_enable(1'b1, "enable before a disable and core reset");
      wait_status(1'b1, 1'b1, "enable before a disable and core reset");
      op_clear();
      op_write(ADDR_CTRL, 0, RESP_OKAY);
      watch_status(120, $sformatf("0, core reset from clk edge %0d after H", edge_offset));
      fork
        ahb_go();
        begin
          wait (bus_results[0].done);
          h_edge = bus_done_edge[0];
          core_reset_at(h_edge + edge_offset, 1'b1);
        end
      join
      watch_end();
      back_to_idle("case D, disable");
      rounds++;
    end

    // D: a fabric reset with the core idle, then a core reset of minimum length
    for (edge_offset = 1; edge_offset <= 9 && in_part("D"); edge_offset++) begin
      op_clear();
      op_reset(FABRIC_RESET_MIN);
      watch_status(120, $sformatf("fabric reset, core reset from clk edge %0d after its end", edge_offset));
      fork
        ahb_go();
        begin
          @(fabric_reset_asserted);
          wait (ahb_hresetn);
          release_ps = hclk_edge_after(now_ps(), 1);
          core_reset_at(clk_edges_at(release_ps) + edge_offset, 1'b1);
        end
      join
      watch_end();
      back_to_idle("case D, fabric reset");
      rounds++;
    end

    // D: a core reset of minimum length while the core generates for a rise of ENABLE
    for (edge_offset = 10; edge_offset <= 40 && in_part("D"); edge_offset += 6) begin
      op_clear();
      op_write(ADDR_CTRL, 1, RESP_OKAY);
      watch_status(160, $sformatf("1, core reset from clk edge %0d after H", edge_offset));
      fork
        ahb_go();
        begin
          wait (bus_results[0].done);
          h_edge = bus_done_edge[0];
          core_reset_at(h_edge + edge_offset, 1'b0);
        end
      join
      watch_end();
      back_to_idle("case D, enable");
      rounds++;
    end

    // E: ENABLE cleared during a core reset, the core in RUN before it; BUSY clears by a figure counted from
    // edge R, the first clk edge at which rst_n is sampled high again
    for (edge_offset = 0; edge_offset <= 12 && in_part("E"); edge_offset++) begin
      write_enable(1'b1, "enable before a core reset");
      wait_status(1'b1, 1'b1, "enable before a core reset");
      @(negedge clk);
      rst_n = 1'b0;
      core_reset_cycle = cycle;
      core_reset_since_change = 1'b1;
      clear_status_dues();
      op_clear();
      op_idle(edge_offset % 4);
      op_write(ADDR_CTRL, 0, RESP_OKAY);
      watch_status(60, $sformatf("0 during a core reset, released %0d clk edges after the write", edge_offset));
      fork
        ahb_go();
        begin
          wait (bus_results[edge_offset % 4].done);
          repeat (edge_offset + 1) @(posedge clk);
          #(clk_period_ps * random_range(10, 80) / 100);
          rst_n = 1'b1;
          release_ps = clk_edge_time(clk_edges_at(now_ps()) + 1);
        end
      join
      if (busy_watch_fired) begin
        edges_after = int'((busy_watch_phase_ps - release_ps + HCLK_PERIOD_PS - 1) / HCLK_PERIOD_PS);
        $display("busy: ENABLE cleared in a core reset, BUSY reads 0 at the %0d-th hclk edge after edge R", edges_after);
        if (edges_after > BUSY_EDGES_AFTER_CORE_RESET)
          fail($sformatf("BUSY reads 0 only at the %0d-th hclk edge after edge R", edges_after));
      end
      watch_end();
      back_to_idle("case E, core reset");
      rounds++;
    end

    // E: a fabric reset with the core idle; BUSY clears by the 8th hclk edge after the first with ahb_hresetn high
    for (int k = 0; k < 6 && in_part("E"); k++) begin
      op_clear();
      op_reset(FABRIC_RESET_MIN + k % 3);
      watch_status(30, "fabric reset with the core idle");
      fork
        ahb_go();
        begin
          @(fabric_reset_asserted);
          wait (ahb_hresetn);
          release_ps = hclk_edge_after(now_ps(), 1);
        end
      join
      if (busy_watch_fired) begin
        edges_after = int'((busy_watch_phase_ps - release_ps) / HCLK_PERIOD_PS);
        $display("busy: fabric reset with the core idle, BUSY reads 0 at the %0d-th hclk edge after the first high", edges_after);
        if (edges_after > BUSY_EDGES)
          fail($sformatf("BUSY reads 0 only at the %0d-th hclk edge after the fabric reset", edges_after));
      end
      watch_end();
      repeat (random_range(0, 7)) @(negedge hclk);
      rounds++;
    end

    check_registers();
    $display("busy: %0d rounds with STATUS read on every hclk cycle", rounds);
  endtask

  // Reads of 8 and 16 bits at every byte and halfword of every register, the sizes and alignments that stay
  // faults, and narrow writes. Each fault is followed at once by a transfer that must be unharmed.
  task automatic test_narrow();
    logic [11:0] registers [13];
    logic [11:0] unmapped [4];
    logic [2:0] wide [5];
    logic [11:0] base;
    bit write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] data;
    int id;
    int handshake;
    registers = '{ADDR_CTRL, ADDR_STATUS, ADDR_ID, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
                  12'h02C, ADDR_TAP, ADDR_SCALE};
    unmapped = '{12'h00C, 12'h038, 12'h100, 12'hFFC};
    wide = '{HSIZE_DOUBLE, 3'b100, 3'b101, 3'b110, 3'b111};
    power_up(20, 8);

    // values with every register different, so that a wrong register or lane shows
    op_clear();
    for (int i = 0; i < 8; i++) op_write(ADDR_LEVEL0 + 12'(4 * i), 32'h0000_00A1 + 32'(9 * i), RESP_OKAY);
    op_write(ADDR_TAP, 32'h0000_005C, RESP_OKAY);
    op_write(ADDR_SCALE, 32'h0000_0605, RESP_OKAY);
    ahb_go();

    foreach (registers[r]) begin
      base = registers[r];
      op_clear();

      // every legal narrow read
      for (int offset = 0; offset < 4; offset++) begin
        op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
      end
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, base, HSIZE_HALF, 0, RESP_OKAY, 0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'h2, HSIZE_HALF, 0, RESP_OKAY, 0);

      // misaligned halfwords and words, and reads wider than a word
      for (int offset = 1; offset < 4; offset += 2) begin
        op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), HSIZE_HALF, 0, RESP_ERROR, 0);
        op_read(base, RESP_OKAY);
      end
      for (int offset = 1; offset < 4; offset++) begin
        op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), HSIZE_WORD, 0, RESP_ERROR, 0);
        op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_ID + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
      end
      foreach (wide[i]) begin
        for (int offset = 0; offset < 4; offset++) begin
          op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), wide[i], 0, RESP_ERROR, 0);
          op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
        end
      end

      // narrow and wide writes fail and change nothing
      for (int offset = 0; offset < 4; offset++) begin
        op_add(1'b1, HTRANS_NONSEQ, 1'b1, base + 12'(offset), HSIZE_BYTE, 32'hFFFF_FFFF, RESP_ERROR, 0);
        op_read(base, RESP_OKAY);
      end
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, base, HSIZE_HALF, 32'hFFFF_FFFF, RESP_ERROR, 0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, base + 12'h2, HSIZE_HALF, 32'hFFFF_FFFF, RESP_ERROR, 0);
      foreach (wide[i]) op_add(1'b1, HTRANS_NONSEQ, 1'b1, base, wide[i], 32'hFFFF_FFFF, RESP_ERROR, 0);
      op_read(base, RESP_OKAY);
      ahb_go();
    end

    // unmapped words fail at every size
    op_clear();
    foreach (unmapped[u]) begin
      for (int offset = 0; offset < 4; offset++) begin
        op_add(1'b1, HTRANS_NONSEQ, 1'b0, unmapped[u] + 12'(offset), HSIZE_BYTE, 0, RESP_ERROR, 0);
        op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTRL + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
      end
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, unmapped[u], HSIZE_HALF, 0, RESP_ERROR, 0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, unmapped[u] + 12'h2, HSIZE_HALF, 0, RESP_ERROR, 0);
      op_read(unmapped[u], RESP_ERROR);
    end
    op_read(ADDR_ID, RESP_OKAY);
    ahb_go();

    // random transfers of every size, alignment and direction, checked against the register model; CTRL
    // writes keep ENABLE clear
    op_clear();
    for (int i = 0; i < 600; i++) begin
      write = next_random(test_random_state) % 4 == 0;
      size = next_random(test_random_state) % 3 == 0 ? 3'(next_random(test_random_state) % 8)
                                                     : 3'(next_random(test_random_state) % 3);
      addr = 12'(next_random(test_random_state) % 64);
      data = next_random(test_random_state);
      if (addr[11:2] == 0) data[0] = 1'b0;
      op_add(1'b1, HTRANS_NONSEQ, write, addr, size, data, RESP_PREDICT, 0);
    end
    ahb_go();

    // narrow reads while decoding, beside table-forming writes that fail
    id = load_case("directed_r1");
    program_case(id, 1'b1);
    enable_core(handshake);
    start_stream(id, case_beats[id], 100, 1'b0);
    op_clear();
    for (int offset = 0; offset < 4; offset++) begin
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTRL + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_TAP + 12'(offset), HSIZE_BYTE, 32'h0000_007F, RESP_ERROR, 0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_LEVEL0 + 12'(offset & 2), HSIZE_HALF, 0, RESP_OKAY, 0);
    end
    op_write(ADDR_TAP, 32'h0000_007F, RESP_ERROR);
    op_read(ADDR_TAP, RESP_OKAY);
    ahb_go();
    finish_stream(case_name[id]);
    disable_core(case_name[id]);
  endtask

  // Watchdog, about twice the longest run's simulated time
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (name == "reset_min") #(40us);
    else if (name == "ahb") #(40us);
    else #(15us);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin : main
    error_count = 0;
    cycle = 0;
    hcycle = 0;
    case_count = 0;
    bus_busy = 1'b0;
    bus_next = 0;
    bus_data_phase = 1'b0;
    bus_error_first = 1'b0;
    ahb_check_on = 1'b0;
    fabric_reset_left = 0;
    fabric_reset_request = 0;
    fabric_reset_abort = 1'b0;
    fabric_reset_edge = 0;
    out_check_on = 1'b0;
    sb_open = 1'b0;
    sb_index = 0;
    sb_limit = 0;
    sb_cut_ok = 1'b0;
    sb_close_cycle = -1;
    sb_stop_edge = 64'h7fff_ffff_ffff_ffff;
    first_out_cycle = 0;
    last_out_cycle = 0;
    out_beats = 0;
    stream_case = 0;
    stream_next = 0;
    stream_end = 0;
    stream_valid_percent = 100;
    stream_bursty = 1'b0;
    stream_gap_left = 0;
    stream_start_cycle = 0;
    stream_quiet_cycle = 0;
    status_busy = 1'b0;
    status_running = 1'b0;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    test_mode = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    bus_address_index = -1;
    bus_data_index = -1;
    stream_mode = STREAM_IDLE;
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = read_seed();
    if (!$value$plusargs("sweep=%s", sweep_name)) sweep_name = "rise";
    verbose = $test$plusargs("verbose");
    test_random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    stream_random_state = 32'hC2B2_AE35 ^ (seed * 32'h27D4_EB2F);
    bus_random_state = 32'h1656_67B1 ^ (seed * 32'h9E37_79B1);
    if (test_random_state == 0) test_random_state = 1;
    if (stream_random_state == 0) stream_random_state = 1;
    if (bus_random_state == 0) bus_random_state = 1;
    $display("test %s, seed %0d, clk period %0d ps, hclk phase %0d ps", test_name, seed, read_period_ps(),
             (seed * 7919) % HCLK_PERIOD_PS);

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_min": test_reset_min();
      "reconfig": test_reconfig();
      "directed": test_directed();
      "idle_disable": test_idle_disable();
      "ahb": begin
        test_narrow();
        test_busy();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    if (!assertions_on) fail("the RTL assertions were never armed, because rst_n was never sampled low");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
