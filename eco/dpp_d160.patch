# ---------------------------------------------------------------------------
# dpp_d160.patch  Revision D: 160 MHz, ID revision, scan-safe SRAMs
# ---------------------------------------------------------------------------

diff -ruN -x __pycache__ -x '*.pyc' a/constraints/dpp_func.sdc b/constraints/dpp_func.sdc
--- a/constraints/dpp_func.sdc
+++ b/constraints/dpp_func.sdc
@@ -6,7 +6,7 @@
 # Clocks
 # ---------------------------------------------------------------------------
 
-create_clock -name clk_sample -period  6.944 [get_ports clk_sample]
+create_clock -name clk_sample -period  6.250 [get_ports clk_sample]
 create_clock -name clk_fabric -period 10.000 [get_ports clk_fabric]
 
 set_clock_uncertainty -setup 0.21 [get_clocks clk_sample]
@@ -76,7 +76,7 @@
 
 # rst_sample_n is asynchronous and only reaches the reset synchronizer.
 # Its delay is bounded by one sample period.
-set_max_delay 6.944 -ignore_clock_latency -from [get_ports rst_sample_n]
+set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_sample_n]
 # Its release has no clock edge to hold against
 set_false_path -hold -from [get_ports rst_sample_n]
 
@@ -87,11 +87,15 @@
 # Every crossing goes through a synchronizer, a Gray pointer or data held
 # until acknowledged. A Gray pointer changes at most once a sample period,
 # so its bits are held within that period in both directions.
-set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
+set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
 # The same bound toward the sample side, the shorter destination period
-set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
+set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
 
-# Hold between asynchronous clocks has no fixed edge to check against
-set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
-# Likewise toward the sample side
-set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
+# The layout stages keep hold between the clocks, so that repair meets it
+# for the shift mode, where the tester runs both clocks in phase
+if {![info exists shift_hold]} {
+    # Hold between asynchronous clocks has no fixed edge to check against
+    set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
+    # Likewise toward the sample side
+    set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
+}
diff -ruN -x __pycache__ -x '*.pyc' a/constraints/dpp_layout.sdc b/constraints/dpp_layout.sdc
--- a/constraints/dpp_layout.sdc
+++ b/constraints/dpp_layout.sdc
@@ -3,8 +3,9 @@
 # ---------------------------------------------------------------------------
 
 # Functional constraints, with the scan enable left free so that placement,
-# the tree and routing also repair the shift paths. Sign-off holds the
-# enable by case analysis in each mode.
+# the tree and routing also repair the shift paths, and with hold timed
+# between the clocks as they run in shift.
+set shift_hold 1
 source constraints/dpp_func.sdc
 unset_case_analysis [get_ports scan_en]
 
@@ -25,3 +26,8 @@
 set_input_delay  {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
 set_output_delay {*}$fabric -max 4.5 [get_ports {scan_out[7]}]
 set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]
+
+# scan_en is timed in shift. Only its earliest change is given here, so
+# that hold repair reaches its tree, and sign-off times the shift budget.
+set_input_delay {*}$sample -min 0.0 [get_ports scan_en]
+set_input_delay {*}$fabric -min 0.0 [get_ports scan_en] -add_delay
diff -ruN -x __pycache__ -x '*.pyc' a/constraints/dpp_shift.sdc b/constraints/dpp_shift.sdc
--- a/constraints/dpp_shift.sdc
+++ b/constraints/dpp_shift.sdc
@@ -12,9 +12,10 @@
 set_clock_uncertainty -setup 0.30 [get_clocks {clk_sample clk_fabric}]
 set_clock_uncertainty -hold  0.05 [get_clocks {clk_sample clk_fabric}]
 
-# Every flop shifts, every clock gate is open and the reset synchronizers
-# are bypassed
-set_case_analysis 1 [get_ports {scan_en test_mode}]
+# The reset synchronizers are bypassed. scan_en comes from the tester and is
+# timed below, and both clocks shift in phase, so paths between them are
+# timed as within one clock.
+set_case_analysis 1 [get_ports test_mode]
 
 # The tester holds both resets inactive for the whole shift
 set_case_analysis 1 [get_ports {rst_sample_n rst_fabric_n}]
@@ -49,6 +50,14 @@
 set_output_delay {*}$sample -max 10.0 $sample_scan_out
 set_output_delay {*}$sample -min  0.0 $sample_scan_out
 
+# scan_en has the scan data's budget against both clocks. Its tree reaches
+# every scan flop, every clock gate's test enable and the enables of the two
+# SRAMs written from clk_fabric.
+set_input_delay {*}$sample -max 10.0 [get_ports scan_en]
+set_input_delay {*}$sample -min  0.0 [get_ports scan_en]
+set_input_delay {*}$fabric -max 10.0 [get_ports scan_en] -add_delay
+set_input_delay {*}$fabric -min  0.0 [get_ports scan_en] -add_delay
+
 set_input_delay  {*}$fabric -max 10.0 [get_ports {scan_in[7]}]
 set_input_delay  {*}$fabric -min  0.0 [get_ports {scan_in[7]}]
 set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[7]}]
@@ -82,18 +91,3 @@
 
 set_output_delay {*}$fabric -max 4.5 [get_ports irq]
 set_output_delay {*}$fabric -min 0.0 [get_ports irq]
-
-# ---------------------------------------------------------------------------
-# Crossings between clk_sample and clk_fabric
-# ---------------------------------------------------------------------------
-
-# The clocks stay asynchronous in shift. No chain crosses, but functional
-# data pins still see the other clock, so crossings keep the functional bound.
-set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
-# The same bound toward the sample side
-set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
-
-# Hold between asynchronous clocks has no fixed edge to check against
-set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
-# Likewise toward the sample side
-set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
diff -ruN -x __pycache__ -x '*.pyc' a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -49,8 +49,8 @@
   "clocks": [
     {
       "port": "clk_sample",
-      "period_ns": 6.944,
-      "target_ns": 6.944
+      "period_ns": 6.25,
+      "target_ns": 6.25
     },
     {
       "port": "clk_fabric",
@@ -84,11 +84,11 @@
     "plusargs": [
       "+test=workload",
       "+test=background",
-      "+test=ahb +id_read",
+      "+test=ahb +id_read +period_ns=6.2496",
       "+test=stall",
       "+test=reset_sample",
       "+test=reset_fabric",
-      "+test=reset_both",
+      "+test=reset_both +period_ns=6.2496",
       "+test=bins",
       "+test=marks",
       "+test=revolutions",
diff -ruN -x __pycache__ -x '*.pyc' a/flow/settings.mk b/flow/settings.mk
--- a/flow/settings.mk
+++ b/flow/settings.mk
@@ -241,3 +241,32 @@
               $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach macro,$(SRAM_MACROS),$(PDK_REF)/sg13g2_sram/verilog/$(macro).v)
+
+# ---------------------------------------------------------------------------
+# Revision D
+# ---------------------------------------------------------------------------
+
+# The 160 MHz part keeps the base's core, macro rows and pins, so that the
+# chip takes either part in the same place
+FLOORPLAN_CORE    := 2177.28 1360.80
+MIDDLE_ROW_Y      := 684.18
+OUTLINE_REFERENCE := $(BUILD)/base/layout/6_3_place.def
+
+# Spare groups cover the whole standard-cell area. Groups start on a
+# checkerboard whose Manhattan reach leaves room, within the 200 um that the
+# specification allows, for a group's own spread and its legal places.
+SPARE_SCRIPT := spare_grid.tcl
+SPARE_SAMPLE := 10
+SPARE_REACH  := 170
+SPARE_PITCH  := 6
+SPARE_GRID   := $(SPARE_SAMPLE) $(SPARE_REACH)
+SPARE_GROUPS := flow/spare_groups_d160.txt
+SPARE_RADIUS := 200
+SPARE_SHARE  := 0.02
+
+# Both SRAMs written from clk_fabric are disabled in shift, so the timed
+# shift runs both clocks in phase and checks both enables
+SCAN_FABRIC_PHASE   := 0
+SCAN_CHECK_ARGS     := +bg_ram_off +win_ram_off
+SCAN_SDF_CHECK_ARGS := +enable_edges=8
+REVISION_CHECKS     := spare-check outline-check
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp.sv b/rtl/dpp.sv
--- a/rtl/dpp.sv
+++ b/rtl/dpp.sv
@@ -216,6 +216,7 @@
     logic [15:0] win_re;
     logic [15:0] win_im;
     logic        win_ram_en;
+    logic        win_ram_enable;
     logic        win_ram_we;
     logic [7:0]  win_ram_addr;
     logic [15:0] win_ram_wdata;
@@ -256,9 +257,13 @@
         .tbl_rdata     (win_tbl_rdata)
     );
 
+    // The window SRAM is disabled in scan shift, as the background SRAM. Its
+    // write data come from clk_fabric registers.
+    assign win_ram_enable = win_ram_en && !scan_en;
+
     dpp_sram_1p_256x16 u_win_ram (
         .clk   (clk_sample),
-        .en    (win_ram_en),
+        .en    (win_ram_enable),
         .we    (win_ram_we),
         .addr  (win_ram_addr),
         .wdata (win_ram_wdata),
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_registers.sv b/rtl/dpp_registers.sv
--- a/rtl/dpp_registers.sv
+++ b/rtl/dpp_registers.sv
@@ -72,8 +72,8 @@
   localparam logic [9:0] ADDR_DROPPED        = 10'h048;
   localparam logic [9:0] ADDR_SPECTRUM_MAX   = 10'h04C;
 
-  // Revision C reads 3 in the low byte
-  localparam logic [31:0] ID_VALUE = {16'h4450, 8'($clog2(FFT_POINTS)), 8'h03};
+  // Revision D reads 4 in the low byte
+  localparam logic [31:0] ID_VALUE = {16'h4450, 8'($clog2(FFT_POINTS)), 8'h04};
 
   logic [9:0] write_addr;
   logic [9:0] read_addr;
diff -ruN -x __pycache__ -x '*.pyc' a/tb/dpp_tb.sv b/tb/dpp_tb.sv
--- a/tb/dpp_tb.sv
+++ b/tb/dpp_tb.sv
@@ -16,7 +16,7 @@
   localparam real WATCHDOG      = 6.0e6;
 
   // identity of this revision at 256 points
-  localparam logic [7:0]  ID_REVISION = 8'h03;
+  localparam logic [7:0]  ID_REVISION = 8'h04;
   localparam logic [31:0] ID_VALUE    = {16'h4450, 8'd8, ID_REVISION};
 
   localparam int REGS_MAX     = 2048;
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -42,7 +42,7 @@
 one, so the run must be stopped before then.
 
 The ahb run is also given ``+id_read``, which checks ``ID`` against the value
-of revision C (0x4450_0803) through the release of each reset in either
+of revision D (0x4450_0804) through the release of each reset in either
 order, after writes to ``ID`` and to other registers, and beside its
 neighbouring and unmapped addresses. It uses the vectors of the ahb folder and
 has none of its own. It shares the ahb entry of ``design.json`` because the
diff -ruN -x __pycache__ -x '*.pyc' a/tests/xprop/dpp_xprop_tb.sv b/tests/xprop/dpp_xprop_tb.sv
--- a/tests/xprop/dpp_xprop_tb.sv
+++ b/tests/xprop/dpp_xprop_tb.sv
@@ -9,7 +9,7 @@
   // Settings
   // =========================================================================
 
-  localparam real SAMPLE_PERIOD = 6.944;
+  localparam real SAMPLE_PERIOD = 6.25;
   localparam real FABRIC_PERIOD = 10.0;
   localparam real FABRIC_PHASE  = 2.71;
   localparam real RESET_LENGTH  = 30.0;
