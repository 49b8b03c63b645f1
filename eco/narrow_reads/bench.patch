--- a/tb/mlsd_tb_pkg.sv
+++ b/tb/mlsd_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam logic [11:0] ADDR_LEVEL0 = 12'h010;
   localparam logic [11:0] ADDR_TAP = 12'h030;
   localparam logic [11:0] ADDR_SCALE = 12'h034;
-  localparam logic [31:0] ID_VALUE = 32'h4D4C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D4C_0101;
 
   // Reset values
   localparam logic [7:0] LEVEL_RESET [8] = '{8'h90, 8'hB0, 8'hD0, 8'hF0, 8'h10, 8'h30, 8'h50, 8'h70};
@@ -71,6 +71,19 @@
     return addr == ADDR_CTRL || addr == ADDR_STATUS || addr == ADDR_ID || is_table_forming(addr);
   endfunction
 
+  // A read of 8 bits may address any byte and one of 16 bits either halfword; everything else is a word at a
+  // word address
+  function automatic bit size_legal(bit write, logic [2:0] size, logic [11:0] addr);
+    if (size == HSIZE_WORD) return addr[1:0] == 2'b00;
+    if (write) return 1'b0;
+    if (size == HSIZE_HALF) return addr[0] == 1'b0;
+    return size == HSIZE_BYTE;
+  endfunction
+
+  function automatic logic [11:0] word_address(logic [11:0] addr);
+    return {addr[11:2], 2'b00};
+  endfunction
+
   function automatic string reset_name(reset_kind_t kind);
     case (kind)
       RESET_CORE: return "rst_n";
--- a/tb/mlsd_top_tb.sv
+++ b/tb/mlsd_top_tb.sv
@@ -316,7 +316,7 @@
 
   function automatic resp_expect_t predict_response(ahb_op_t op);
     if (!op.select || !op.trans[1]) return RESP_OKAY;
-    if (op.size != HSIZE_WORD || !is_mapped(op.addr)) return RESP_ERROR;
+    if (!size_legal(op.write, op.size, op.addr) || !is_mapped(word_address(op.addr))) return RESP_ERROR;
     if (op.write && (op.addr == ADDR_STATUS || op.addr == ADDR_ID)) return RESP_ERROR;
     if (op.write && is_table_forming(op.addr)) begin
       if (shadow_enable) return RESP_ERROR;
@@ -401,7 +401,7 @@
     ahb_htrans = next_random(bus_random_state) % 3 == 0 ? HTRANS_NONSEQ : HTRANS_IDLE;
     ahb_haddr = 12'(next_random(bus_random_state) % 64);
     ahb_hwrite = next_random(bus_random_state) % 2 == 1;
-    ahb_hsize = HSIZE_WORD;
+    ahb_hsize = ahb_haddr[5:3];
     ahb_hburst = 3'b000;
     ahb_hprot = 4'b0011;
   endfunction
@@ -432,7 +432,7 @@
       fail($sformatf("%s of %h (size %0d) gives OKAY, expected ERROR", op.write ? "write" : "read", op.addr, op.size));
     if (op.select && op.trans[1] && !response) begin
       if (op.write) apply_write(op);
-      else check_read(op.addr, data, now_ps() - HCLK_PERIOD_PS / 2);
+      else check_read(word_address(op.addr), data, now_ps() - HCLK_PERIOD_PS / 2);
     end
   endfunction
 
@@ -1353,10 +1353,10 @@
       op_write(unmapped[i], 32'hFFFF_FFFF, RESP_ERROR);
     end
     foreach (sizes[i]) begin
-      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTRL, sizes[i], 0, RESP_ERROR, 0);
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTRL, sizes[i], 0, RESP_PREDICT, 0);
       op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTRL, sizes[i], 1, RESP_ERROR, 0);
       op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_LEVEL0 + 12'h8, sizes[i], 32'h5A, RESP_ERROR, 0);
-      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, sizes[i], 0, RESP_ERROR, 0);
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, sizes[i], 0, RESP_PREDICT, 0);
     end
     op_write(ADDR_STATUS, 32'hFFFF_FFFF, RESP_ERROR);
     op_write(ADDR_ID, 32'h0, RESP_ERROR);
@@ -1512,6 +1512,118 @@
     run_case(load_case("directed_r11"), 100, 1'b0, 1'b1);
   endtask
 
+  // Reads of 8 and 16 bits at every byte and halfword of every register, the sizes and alignments that stay
+  // faults, and narrow writes. Each fault is followed at once by a transfer that must be unharmed.
+  task automatic test_narrow();
+    logic [11:0] registers [13];
+    logic [11:0] unmapped [4];
+    logic [2:0] wide [5];
+    logic [11:0] base;
+    bit write;
+    logic [2:0] size;
+    logic [11:0] addr;
+    logic [31:0] data;
+    int id;
+    int handshake;
+    registers = '{ADDR_CTRL, ADDR_STATUS, ADDR_ID, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
+                  12'h02C, ADDR_TAP, ADDR_SCALE};
+    unmapped = '{12'h00C, 12'h038, 12'h100, 12'hFFC};
+    wide = '{HSIZE_DOUBLE, 3'b100, 3'b101, 3'b110, 3'b111};
+    power_up(20, 8);
+
+    // values with every register different, so that a wrong register or lane shows
+    op_clear();
+    for (int i = 0; i < 8; i++) op_write(ADDR_LEVEL0 + 12'(4 * i), 32'h0000_00A1 + 32'(9 * i), RESP_OKAY);
+    op_write(ADDR_TAP, 32'h0000_005C, RESP_OKAY);
+    op_write(ADDR_SCALE, 32'h0000_0605, RESP_OKAY);
+    ahb_go();
+
+    foreach (registers[r]) begin
+      base = registers[r];
+      op_clear();
+
+      // every legal narrow read
+      for (int offset = 0; offset < 4; offset++) begin
+        op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
+      end
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, base, HSIZE_HALF, 0, RESP_OKAY, 0);
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'h2, HSIZE_HALF, 0, RESP_OKAY, 0);
+
+      // misaligned halfwords and words, and reads wider than a word
+      for (int offset = 1; offset < 4; offset += 2) begin
+        op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), HSIZE_HALF, 0, RESP_ERROR, 0);
+        op_read(base, RESP_OKAY);
+      end
+      for (int offset = 1; offset < 4; offset++) begin
+        op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), HSIZE_WORD, 0, RESP_ERROR, 0);
+        op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_ID + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
+      end
+      foreach (wide[i]) begin
+        for (int offset = 0; offset < 4; offset++) begin
+          op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), wide[i], 0, RESP_ERROR, 0);
+          op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
+        end
+      end
+
+      // narrow and wide writes fail and change nothing
+      for (int offset = 0; offset < 4; offset++) begin
+        op_add(1'b1, HTRANS_NONSEQ, 1'b1, base + 12'(offset), HSIZE_BYTE, 32'hFFFF_FFFF, RESP_ERROR, 0);
+        op_read(base, RESP_OKAY);
+      end
+      op_add(1'b1, HTRANS_NONSEQ, 1'b1, base, HSIZE_HALF, 32'hFFFF_FFFF, RESP_ERROR, 0);
+      op_add(1'b1, HTRANS_NONSEQ, 1'b1, base + 12'h2, HSIZE_HALF, 32'hFFFF_FFFF, RESP_ERROR, 0);
+      foreach (wide[i]) op_add(1'b1, HTRANS_NONSEQ, 1'b1, base, wide[i], 32'hFFFF_FFFF, RESP_ERROR, 0);
+      op_read(base, RESP_OKAY);
+      ahb_go();
+    end
+
+    // unmapped words fail at every size
+    op_clear();
+    foreach (unmapped[u]) begin
+      for (int offset = 0; offset < 4; offset++) begin
+        op_add(1'b1, HTRANS_NONSEQ, 1'b0, unmapped[u] + 12'(offset), HSIZE_BYTE, 0, RESP_ERROR, 0);
+        op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTRL + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
+      end
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, unmapped[u], HSIZE_HALF, 0, RESP_ERROR, 0);
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, unmapped[u] + 12'h2, HSIZE_HALF, 0, RESP_ERROR, 0);
+      op_read(unmapped[u], RESP_ERROR);
+    end
+    op_read(ADDR_ID, RESP_OKAY);
+    ahb_go();
+
+    // random transfers of every size, alignment and direction, checked against the register model; CTRL
+    // writes keep ENABLE clear
+    op_clear();
+    for (int i = 0; i < 600; i++) begin
+      write = next_random(test_random_state) % 4 == 0;
+      size = next_random(test_random_state) % 3 == 0 ? 3'(next_random(test_random_state) % 8)
+                                                     : 3'(next_random(test_random_state) % 3);
+      addr = 12'(next_random(test_random_state) % 64);
+      data = next_random(test_random_state);
+      if (addr[11:2] == 0) data[0] = 1'b0;
+      op_add(1'b1, HTRANS_NONSEQ, write, addr, size, data, RESP_PREDICT, 0);
+    end
+    ahb_go();
+
+    // narrow reads while decoding, beside table-forming writes that fail
+    id = load_case("directed_r1");
+    program_case(id, 1'b1);
+    enable_core(handshake);
+    start_stream(id, case_beats[id], 100, 1'b0);
+    op_clear();
+    for (int offset = 0; offset < 4; offset++) begin
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTRL + 12'(offset), HSIZE_BYTE, 0, RESP_OKAY, 0);
+      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_TAP + 12'(offset), HSIZE_BYTE, 32'h0000_007F, RESP_ERROR, 0);
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_LEVEL0 + 12'(offset & 2), HSIZE_HALF, 0, RESP_OKAY, 0);
+    end
+    op_write(ADDR_TAP, 32'h0000_007F, RESP_ERROR);
+    op_read(ADDR_TAP, RESP_OKAY);
+    ahb_go();
+    finish_stream(case_name[id]);
+    disable_core(case_name[id]);
+  endtask
+
   // Watchdog, about twice the longest run's simulated time
   initial begin
     string name;
@@ -1598,6 +1710,7 @@
       "reconfig": test_reconfig();
       "directed": test_directed();
       "idle_disable": test_idle_disable();
+      "narrow": test_narrow();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
