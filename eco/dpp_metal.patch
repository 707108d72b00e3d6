# ---------------------------------------------------------------------------
# dpp_metal.patch  Revision C: ID revision, scan-safe SRAM, bench
# ---------------------------------------------------------------------------

diff -ruN -x __pycache__ -x '*.pyc' a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -84,7 +84,7 @@
     "plusargs": [
       "+test=workload",
       "+test=background",
-      "+test=ahb",
+      "+test=ahb +id_read",
       "+test=stall",
       "+test=reset_sample",
       "+test=reset_fabric",
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp.sv b/rtl/dpp.sv
--- a/rtl/dpp.sv
+++ b/rtl/dpp.sv
@@ -514,6 +514,7 @@
     logic [7:0]  norm_min_width;
     logic [7:0]  norm_ht_level;
     logic        bg_ram_en;
+    logic        bg_ram_enable;
     logic        bg_ram_we;
     logic [7:0]  bg_ram_addr;
     logic [47:0] bg_ram_wdata;
@@ -580,9 +581,13 @@
         .tbl_rdata        (bg_tbl_rdata)
     );
 
+    // The background SRAM is disabled in scan shift. Its write data come from
+    // clk_fabric registers, which would shift inside its hold window.
+    assign bg_ram_enable = bg_ram_en && !scan_en;
+
     dpp_sram_1p_256x48 u_bg_ram (
         .clk   (clk_sample),
-        .en    (bg_ram_en),
+        .en    (bg_ram_enable),
         .we    (bg_ram_we),
         .addr  (bg_ram_addr),
         .wdata (bg_ram_wdata),
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_registers.sv b/rtl/dpp_registers.sv
--- a/rtl/dpp_registers.sv
+++ b/rtl/dpp_registers.sv
@@ -72,7 +72,8 @@
   localparam logic [9:0] ADDR_DROPPED        = 10'h048;
   localparam logic [9:0] ADDR_SPECTRUM_MAX   = 10'h04C;
 
-  localparam logic [31:0] ID_VALUE = {16'h4450, 8'($clog2(FFT_POINTS)), 8'h01};
+  // Revision C reads 3 in the low byte
+  localparam logic [31:0] ID_VALUE = {16'h4450, 8'($clog2(FFT_POINTS)), 8'h03};
 
   logic [9:0] write_addr;
   logic [9:0] read_addr;
diff -ruN -x __pycache__ -x '*.pyc' a/tb/dpp_tb.sv b/tb/dpp_tb.sv
--- a/tb/dpp_tb.sv
+++ b/tb/dpp_tb.sv
@@ -15,6 +15,10 @@
   localparam real DRIVE_DELAY   = 1.0;
   localparam real WATCHDOG      = 6.0e6;
 
+  // identity of this revision at 256 points
+  localparam logic [7:0]  ID_REVISION = 8'h03;
+  localparam logic [31:0] ID_VALUE    = {16'h4450, 8'd8, ID_REVISION};
+
   localparam int REGS_MAX     = 2048;
   localparam int STIM_MAX     = 262144;
   localparam int RECORDS_MAX  = 2048;
@@ -701,12 +705,209 @@
     int log2_points;
     reg_read(ADDR_ID, id_value);
     log2_points = int'(id_value[15:8]);
-    if (id_value[31:16] !== 16'h4450 || id_value[7:0] !== 8'h01 || log2_points < 7 || log2_points > 8)
-      fail($sformatf("ID reads 0x%08h", id_value));
+    if (id_value[31:16] !== 16'h4450 || id_value[7:0] !== ID_REVISION || log2_points < 7 || log2_points > 8)
+      fail($sformatf("ID reads 0x%08h, expected 0x4450 in 31:16, 7 or 8 in 15:8 and revision 0x%02h in 7:0", id_value, ID_REVISION));
     else fft_points = 1 << log2_points;
   endtask
 
   // =========================================================================
+  // Identity checks (id_read)
+  // =========================================================================
+
+  bit          identity_run = 0;
+  int          identity_reads = 0;
+  logic [31:0] read_expect [OPS_MAX];
+
+  // Addresses that differ from ID only above bit 6, and the last word below
+  // the tables
+  localparam int UNMAPPED = 8;
+  localparam logic [11:0] UNMAPPED_ADDRESS [UNMAPPED] = '{
+      12'h080, 12'h100, 12'h180, 12'h200, 12'h280, 12'h300, 12'h380, 12'h3FC};
+
+  // data is the write data, or the expected read data
+  task automatic identity_op(input int index, input op_kind_t kind, input logic [11:0] address, input logic [31:0] data,
+                             input logic [2:0] size = 3'd2);
+    op_set(index, kind, address, (kind == OP_WRITE) ? data : '0, size);
+    read_expect[index] = data;
+  endtask
+
+  task automatic identity_sequence(input bit immediate, input string what);
+    bus_transfer(immediate);
+    for (int index = 0; index < op_count; index++) begin
+      if (!op_done[index]) begin
+        fail($sformatf("%s: transfer %0d to 0x%03h not completed", what, index, op_addr[index]));
+      end else if (op_size[index] != 3'd2) begin
+        if (!op_error[index]) fail($sformatf("%s: transfer %0d to 0x%03h of size %0d answered OKAY", what, index, op_addr[index], op_size[index]));
+      end else if (op_error[index]) begin
+        fail($sformatf("%s: transfer %0d to 0x%03h refused", what, index, op_addr[index]));
+      end else if (op_kind[index] == OP_READ) begin
+        identity_reads += int'(op_addr[index] == ADDR_ID);
+        if (op_rdata[index] !== read_expect[index])
+          fail($sformatf("%s: read %0d of 0x%03h returns 0x%08h, expected 0x%08h",
+                         what, index, op_addr[index], op_rdata[index], read_expect[index]));
+      end
+    end
+  endtask
+
+  // ID twice, then VEL_SCALE, from the cycle in which the call is made
+  task automatic identity_first_reads(input string what);
+    op_count = 3;
+    identity_op(0, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(1, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(2, OP_READ, ADDR_VEL_SCALE, 32'h0);
+    identity_sequence(1, what);
+  endtask
+
+  // The agent presents nothing while rst_fabric_n is low, so the bus is
+  // driven here, with an ID read and a VEL_SCALE write in turn. Called and
+  // left one drive delay after a rising edge.
+  task automatic bus_in_fabric_reset(input int cycles);
+    for (int cycle = 0; cycle < cycles; cycle++) begin
+      ahb_hsel   = 1'b1;
+      ahb_htrans = 2'b10;
+      ahb_hwrite = cycle[0];
+      ahb_haddr  = cycle[0] ? ADDR_VEL_SCALE : ADDR_ID;
+      ahb_hwdata = 32'h0000_5A5A;
+      @(negedge clk_fabric);
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
+        fail($sformatf("bus answered in rst_fabric_n: HREADYOUT %b, HRESP %b, HRDATA 0x%08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
+      @(posedge clk_fabric);
+      #(DRIVE_DELAY);
+    end
+    ahb_hsel   = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+    ahb_hwdata = '0;
+  endtask
+
+  task automatic identity_checks();
+    logic [31:0] data;
+    real         start;
+
+    // fields
+    reg_read(ADDR_ID, data);
+    identity_reads++;
+    if (data[31:16] !== ID_VALUE[31:16]) fail($sformatf("ID bits 31:16 read 0x%04h, expected 0x%04h", data[31:16], ID_VALUE[31:16]));
+    if (data[15:8] !== ID_VALUE[15:8]) fail($sformatf("ID bits 15:8 read 0x%02h, expected 0x%02h", data[15:8], ID_VALUE[15:8]));
+    if (data[7:0] !== ID_VALUE[7:0]) fail($sformatf("ID revision reads 0x%02h, expected 0x%02h", data[7:0], ID_VALUE[7:0]));
+
+    // fabric released first
+    @(posedge clk_fabric);
+    #(DRIVE_DELAY);
+    rst_sample_n = 1'b0;
+    rst_fabric_n = 1'b0;
+    bus_in_fabric_reset(3);
+    rst_fabric_n = 1'b1;
+    identity_first_reads("release of rst_fabric_n with rst_sample_n low");
+    reg_read(ADDR_STATUS, data);
+    if ((data & LINK_UP) != 0) fail($sformatf("STATUS 0x%02h shows link_up with rst_sample_n low", data));
+    reg_expect(ADDR_ID, ID_VALUE, "ID with rst_sample_n low");
+    identity_reads++;
+    #(0.37 * period_sample);
+    rst_sample_n = 1'b1;
+    @(posedge clk_fabric);
+    #(DRIVE_DELAY);
+    identity_first_reads("release of rst_sample_n");
+    wait_table_ready("after the release of rst_sample_n");
+
+    // sample released first
+    @(posedge clk_fabric);
+    #(DRIVE_DELAY);
+    rst_sample_n = 1'b0;
+    rst_fabric_n = 1'b0;
+    bus_in_fabric_reset(3);
+    rst_sample_n = 1'b1;
+    bus_in_fabric_reset(8);
+    rst_fabric_n = 1'b1;
+    identity_first_reads("release of rst_fabric_n after rst_sample_n");
+    wait_table_ready("after the release of rst_fabric_n");
+
+    // sample reset alone, ID read while it is low
+    @(posedge clk_fabric);
+    #(DRIVE_DELAY);
+    start = $realtime;
+    rst_sample_n = 1'b0;
+    reg_expect(ADDR_ID, ID_VALUE, "ID in a sample reset alone");
+    identity_reads++;
+    if ($realtime < start + RESET_LENGTH) #(start + RESET_LENGTH - $realtime);
+    rst_sample_n = 1'b1;
+    @(posedge clk_fabric);
+    #(DRIVE_DELAY);
+    identity_first_reads("a sample reset alone");
+    wait_table_ready("after a sample reset alone");
+
+    // fabric reset alone
+    @(posedge clk_fabric);
+    #(DRIVE_DELAY);
+    reset_pulse(0, 1);
+    identity_first_reads("a fabric reset alone");
+    wait_table_ready("after a fabric reset alone");
+
+    // writes ignored
+    reg_write(ADDR_ID, 32'hFFFF_FFFF);
+    reg_expect(ADDR_ID, ID_VALUE, "ID after writing all ones");
+    reg_write(ADDR_ID, 32'h0000_0000);
+    reg_expect(ADDR_ID, ID_VALUE, "ID after writing all zeros");
+    identity_reads += 2;
+    op_count = 4;
+    identity_op(0, OP_WRITE, ADDR_ID, 32'hFFFF_FFFF);
+    identity_op(1, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(2, OP_WRITE, ADDR_ID, 32'h0000_0000);
+    identity_op(3, OP_READ, ADDR_ID, ID_VALUE);
+    identity_sequence(0, "ID written and read back to back");
+
+    // neighbours and aliases
+    reg_expect(ADDR_CTRL, 32'h0, "CTRL beside ID");
+    foreach (UNMAPPED_ADDRESS[index]) reg_expect(UNMAPPED_ADDRESS[index], 32'h0, "unmapped address");
+    reg_expect(12'h003, ID_VALUE, "ID with HADDR[1:0] set");
+    identity_reads++;
+    op_count = 8;
+    identity_op(0, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(1, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(2, OP_READ, ADDR_CTRL, 32'h0);
+    identity_op(3, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(4, OP_READ, 12'h200, 32'h0);
+    identity_op(5, OP_IDLE, ADDR_ID, 32'h0);
+    identity_op(6, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(7, OP_READ, ADDR_ID, ID_VALUE);
+    identity_sequence(0, "ID read back to back");
+
+    // Table words whose address bits 9:2 are zero, as in ID, are cleared
+    // first, so any part of ID that leaks into them shows.
+    table_write(ADDR_WINDOW, 32'h0);
+    table_write(ADDR_BACKGROUND + 12'h004, 32'h0);
+    table_write(ADDR_BACKGROUND, 32'h0);
+    table_write(ADDR_BACKGROUND + 12'h404, 32'h0);
+    table_write(ADDR_BACKGROUND + 12'h400, 32'h0);
+    op_count = 8;
+    identity_op(0, OP_READ, ADDR_ID, 32'h0, 3'd0);
+    identity_op(1, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(2, OP_READ, ADDR_WINDOW, 32'h0);
+    identity_op(3, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(4, OP_READ, ADDR_BACKGROUND, 32'h0);
+    identity_op(5, OP_READ, ADDR_BACKGROUND + 12'h004, 32'h0);
+    identity_op(6, OP_READ, ADDR_BACKGROUND + 12'h400, 32'h0);
+    identity_op(7, OP_READ, ADDR_ID, ID_VALUE);
+    identity_sequence(0, "ID beside an ERROR and table reads");
+
+    // reads right after writes elsewhere
+    op_count = 8;
+    identity_op(0, OP_WRITE, ADDR_THRESHOLD, 32'hFFFF_FFFF);
+    identity_op(1, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(2, OP_WRITE, ADDR_CTRL, 32'h0000_0002);
+    identity_op(3, OP_READ, ADDR_ID, ID_VALUE);
+    identity_op(4, OP_READ, ADDR_THRESHOLD, 32'h0000_FFFF);
+    identity_op(5, OP_READ, ADDR_CTRL, 32'h0000_0002);
+    identity_op(6, OP_WRITE, ADDR_THRESHOLD, 32'h0000_0000);
+    identity_op(7, OP_WRITE, ADDR_CTRL, 32'h0000_0000);
+    identity_sequence(0, "ID read after other writes");
+    reg_expect(ADDR_ID, ID_VALUE, "ID after the configuration writes");
+    identity_reads++;
+    wait_table_ready("after the ID checks");
+    note($sformatf("ID against 0x%08h in %0d reads", ID_VALUE, identity_reads));
+  endtask
+
+  // =========================================================================
   // Expectations from the stimulus
   // =========================================================================
 
@@ -2021,6 +2222,7 @@
     bit reset_run;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    identity_run  = $test$plusargs("id_read");
     sample_domain = (test_name == "reset_sample") || (test_name == "reset_both");
     fabric_domain = (test_name == "reset_fabric") || (test_name == "reset_both");
     reset_run     = sample_domain || fabric_domain;
@@ -2054,6 +2256,7 @@
       fail($sformatf("STATUS 0x%02h just after reset", op_rdata[2]));
     check_table_gate("power-up");
     read_identity();
+    if (identity_run) identity_checks();
 
     // ahb: registers after a fabric reset
     if (failures == 0 && test_name == "ahb") begin
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -41,6 +41,13 @@
 frame limit is 3, that LOS makes a record 768 cycles after the last expected
 one, so the run must be stopped before then.
 
+The ahb run is also given ``+id_read``, which checks ``ID`` against the value
+of revision C (0x4450_0803) through the release of each reset in either
+order, after writes to ``ID`` and to other registers, and beside its
+neighbouring and unmapped addresses. It uses the vectors of the ahb folder and
+has none of its own. It shares the ahb entry of ``design.json`` because the
+sign-off bench takes at most twelve runs.
+
 The hard_target run plays five cases in turn. ``hard_target_rule`` holds the
 level at 0x40, ``hard_target_zero`` at 0 and ``hard_target_full`` at 255, with
 narrow runs whose peak byte lies below, at and above the level.
