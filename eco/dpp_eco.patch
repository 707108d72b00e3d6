# ---------------------------------------------------------------------------
# dpp_eco.patch  Hard-target level: RTL, bench and run list
# ---------------------------------------------------------------------------

diff -ruN -x __pycache__ -x '*.pyc' a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -92,7 +92,8 @@
       "+test=bins",
       "+test=marks",
       "+test=revolutions",
-      "+test=classify"
+      "+test=classify",
+      "+test=hard_target"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp.sv b/rtl/dpp.sv
--- a/rtl/dpp.sv
+++ b/rtl/dpp.sv
@@ -83,6 +83,7 @@
     logic [15:0] cfg_threshold;
     logic [15:0] cfg_cloud_level;
     logic [7:0]  cfg_min_width;
+    logic [7:0]  cfg_ht_level;
     logic [5:0]  cfg_norm_shift;
     logic [15:0] cfg_vel_scale;
     logic [15:0] cfg_gain_h;
@@ -140,6 +141,7 @@
         .cfg_threshold      (cfg_threshold),
         .cfg_cloud_level    (cfg_cloud_level),
         .cfg_min_width      (cfg_min_width),
+        .cfg_ht_level       (cfg_ht_level),
         .cfg_norm_shift     (cfg_norm_shift),
         .cfg_vel_scale      (cfg_vel_scale),
         .cfg_gain_h         (cfg_gain_h),
@@ -510,6 +512,7 @@
     logic [15:0] norm_threshold;
     logic [15:0] norm_cloud_level;
     logic [7:0]  norm_min_width;
+    logic [7:0]  norm_ht_level;
     logic        bg_ram_en;
     logic        bg_ram_we;
     logic [7:0]  bg_ram_addr;
@@ -535,6 +538,7 @@
         .cfg_threshold    (cfg_threshold),
         .cfg_cloud_level  (cfg_cloud_level),
         .cfg_min_width    (cfg_min_width),
+        .cfg_ht_level     (cfg_ht_level),
         .cfg_norm_shift   (cfg_norm_shift),
         .cfg_bg_shift     (cfg_bg_shift),
         .cfg_bg_alpha     (cfg_bg_alpha),
@@ -549,6 +553,7 @@
         .norm_threshold   (norm_threshold),
         .norm_cloud_level (norm_cloud_level),
         .norm_min_width   (norm_min_width),
+        .norm_ht_level    (norm_ht_level),
         .bg_ram_en        (bg_ram_en),
         .bg_ram_we        (bg_ram_we),
         .bg_ram_addr      (bg_ram_addr),
@@ -615,6 +620,7 @@
         .cfg_threshold   (norm_threshold),
         .cfg_cloud_level (norm_cloud_level),
         .cfg_min_width   (norm_min_width),
+        .cfg_ht_level    (norm_ht_level),
         .cls_done        (cls_done),
         .cls_found       (cls_found),
         .cls_sum         (cls_sum),
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_classify.sv b/rtl/dpp_classify.sv
--- a/rtl/dpp_classify.sv
+++ b/rtl/dpp_classify.sv
@@ -18,6 +18,7 @@
     input  logic [15:0] cfg_threshold,
     input  logic [15:0] cfg_cloud_level,
     input  logic [7:0]  cfg_min_width,
+    input  logic [7:0]  cfg_ht_level,
 
     output logic        cls_done,
     output logic        cls_found,
@@ -195,11 +196,13 @@
     // Limits follow the spectrum in the loop, so the last candidate of one
     // spectrum is still judged by its own limits while the next one starts.
     logic [7:0]  min_width;
+    logic [7:0]  ht_level;
     logic [15:0] cloud_level;
 
     always_ff @(posedge clk) begin
         if (valid_b && first_b) begin
             min_width   <= cfg_min_width;
+            ht_level    <= cfg_ht_level;
             cloud_level <= cfg_cloud_level;
         end
     end
@@ -208,8 +211,7 @@
     // Accept term
     // ----------------------------------------------------------------------
 
-    // Formed from registered values only. The functional change replaces
-    // this instance alone.
+    // Formed from registered values only
     logic accept;
 
     dpp_classify_accept u_accept (
@@ -218,6 +220,7 @@
         .cand_sum    (cand_sum),
         .best_sum    (cls_sum),
         .min_width   (min_width),
+        .ht_level    (ht_level),
         .cloud_level (cloud_level),
         .accept      (accept)
     );
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_classify_accept.sv b/rtl/dpp_classify_accept.sv
--- a/rtl/dpp_classify_accept.sv
+++ b/rtl/dpp_classify_accept.sv
@@ -8,12 +8,13 @@
     input  logic [23:0] cand_sum,
     input  logic [23:0] best_sum,
     input  logic [7:0]  min_width,
+    input  logic [7:0]  ht_level,
     input  logic [15:0] cloud_level,
     output logic        accept
 );
 
-    // Base rule: narrow runs are hard targets, runs above the level are clouds
-    assign accept = (cand_width >= 9'(min_width))
+    // A narrow run is a hard target only when its peak reaches the level
+    assign accept = ((cand_width >= 9'(min_width)) || (cand_peak[15:8] < ht_level))
                   && (cand_peak <= cloud_level)
                   && (cand_sum > best_sum);
 
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_fabric.sv b/rtl/dpp_fabric.sv
--- a/rtl/dpp_fabric.sv
+++ b/rtl/dpp_fabric.sv
@@ -38,6 +38,7 @@
   output logic [15:0] cfg_threshold,
   output logic [15:0] cfg_cloud_level,
   output logic [7:0]  cfg_min_width,
+  output logic [7:0]  cfg_ht_level,
   output logic [5:0]  cfg_norm_shift,
   output logic [15:0] cfg_vel_scale,
   output logic [15:0] cfg_gain_h,
@@ -68,7 +69,7 @@
   input  logic [63:0] rec_data
 );
 
-  localparam int CFG_BITS   = 120;
+  localparam int CFG_BITS   = 128;
   localparam int COUNT_BITS = 5;
 
   // ===========================================================================
@@ -144,6 +145,7 @@
   logic [15:0]           threshold;
   logic [15:0]           cloud_level;
   logic [7:0]            min_width;
+  logic [7:0]            ht_level;
   logic [5:0]            norm_shift;
   logic [15:0]           vel_scale;
   logic [15:0]           gain_h;
@@ -214,6 +216,7 @@
     .threshold           (threshold),
     .cloud_level         (cloud_level),
     .min_width           (min_width),
+    .ht_level            (ht_level),
     .norm_shift          (norm_shift),
     .vel_scale           (vel_scale),
     .gain_h              (gain_h),
@@ -241,7 +244,6 @@
   // Configuration
   // ===========================================================================
 
-  // HT_LEVEL is reserved in the base revision and has no field in this word.
   dpp_config_transfer #(
     .WIDTH (CFG_BITS)
   ) u_config_transfer (
@@ -249,12 +251,12 @@
     .fabric_link_rst_n (fabric_link_rst_n),
     .scan_en           (scan_en),
     .cfg_write         (cfg_write),
-    .cfg_word_in       ({los_max_frames, bg_alpha, bg_shift, gain_v, gain_h, vel_scale,
+    .cfg_word_in       ({ht_level, los_max_frames, bg_alpha, bg_shift, gain_v, gain_h, vel_scale,
                          norm_shift, min_width, cloud_level, threshold, bg_mode, run}),
     .cfg_pending       (cfg_pending),
     .clk_sample        (clk_sample),
     .sample_link_rst_n (sample_link_rst_n),
-    .cfg_word_out      ({cfg_los_max_frames, cfg_bg_alpha, cfg_bg_shift, cfg_gain_v, cfg_gain_h, cfg_vel_scale,
+    .cfg_word_out      ({cfg_ht_level, cfg_los_max_frames, cfg_bg_alpha, cfg_bg_shift, cfg_gain_v, cfg_gain_h, cfg_vel_scale,
                          cfg_norm_shift, cfg_min_width, cfg_cloud_level, cfg_threshold, cfg_bg_mode, cfg_run})
   );
 
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_normalize.sv b/rtl/dpp_normalize.sv
--- a/rtl/dpp_normalize.sv
+++ b/rtl/dpp_normalize.sv
@@ -16,6 +16,7 @@
   input  logic [15:0] cfg_threshold,
   input  logic [15:0] cfg_cloud_level,
   input  logic [7:0]  cfg_min_width,
+  input  logic [7:0]  cfg_ht_level,
   input  logic [5:0]  cfg_norm_shift,
   input  logic [5:0]  cfg_bg_shift,
   input  logic [3:0]  cfg_bg_alpha,
@@ -34,6 +35,7 @@
   output logic [15:0] norm_threshold,
   output logic [15:0] norm_cloud_level,
   output logic [7:0]  norm_min_width,
+  output logic [7:0]  norm_ht_level,
 
   // Background memory
   output logic        bg_ram_en,
@@ -106,6 +108,7 @@
   logic [15:0] pending_threshold;
   logic [15:0] pending_cloud_level;
   logic [7:0]  pending_min_width;
+  logic [7:0]  pending_ht_level;
   logic [5:0]  pending_shift;
 
   always_ff @(posedge clk) begin
@@ -113,6 +116,7 @@
       pending_threshold   <= cfg_threshold;
       pending_cloud_level <= cfg_cloud_level;
       pending_min_width   <= cfg_min_width;
+      pending_ht_level    <= cfg_ht_level;
       pending_shift       <= cfg_norm_shift;
     end
   end
@@ -148,6 +152,7 @@
       norm_threshold   <= pending_threshold;
       norm_cloud_level <= pending_cloud_level;
       norm_min_width   <= pending_min_width;
+      norm_ht_level    <= pending_ht_level;
       norm_desc        <= acc_desc;
     end
   end
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_registers.sv b/rtl/dpp_registers.sv
--- a/rtl/dpp_registers.sv
+++ b/rtl/dpp_registers.sv
@@ -23,6 +23,7 @@
   output logic [15:0]           threshold,
   output logic [15:0]           cloud_level,
   output logic [7:0]            min_width,
+  output logic [7:0]            ht_level,
   output logic [5:0]            norm_shift,
   output logic [15:0]           vel_scale,
   output logic [15:0]           gain_h,
@@ -204,8 +205,6 @@
     end
   end
 
-  // HT_LEVEL (CLASSIFY bits 15:8) is reserved in the base revision. It reads
-  // as zero and has no register until the hard-target rule is added.
   dpp_clock_gate u_classify_gate (
     .clk         (clk_fabric),
     .enable      (write_classify),
@@ -216,8 +215,10 @@
   always_ff @(posedge classify_clk or negedge rst_fabric_n) begin
     if (!rst_fabric_n) begin
       min_width <= '0;
+      ht_level  <= '0;
     end else begin
       min_width <= reg_wdata[7:0];
+      ht_level  <= reg_wdata[15:8];
     end
   end
 
@@ -369,7 +370,7 @@
       ADDR_IRQ_ENABLE:     reg_rdata = {28'd0, write_irq_enable ? reg_wdata[3:0] : irq_enable};
       ADDR_THRESHOLD:      reg_rdata = {16'd0, write_threshold ? reg_wdata[15:0] : threshold};
       ADDR_CLOUD_LEVEL:    reg_rdata = {16'd0, write_cloud_level ? reg_wdata[15:0] : cloud_level};
-      ADDR_CLASSIFY:       reg_rdata = {16'd0, 8'd0, write_classify ? reg_wdata[7:0] : min_width};
+      ADDR_CLASSIFY:       reg_rdata = {16'd0, write_classify ? reg_wdata[15:0] : {ht_level, min_width}};
       ADDR_NORM_SHIFT:     reg_rdata = {26'd0, write_norm_shift ? reg_wdata[5:0] : norm_shift};
       ADDR_VEL_SCALE:      reg_rdata = {16'd0, write_vel_scale ? reg_wdata[15:0] : vel_scale};
       ADDR_GAIN:           reg_rdata = write_gain ? reg_wdata : {gain_v, gain_h};
diff -ruN -x __pycache__ -x '*.pyc' a/tb/dpp_tb.sv b/tb/dpp_tb.sv
--- a/tb/dpp_tb.sv
+++ b/tb/dpp_tb.sv
@@ -20,6 +20,7 @@
   localparam int RECORDS_MAX  = 2048;
   localparam int TABLE_MAX    = 256;
   localparam int OPS_MAX      = 8;
+  localparam int TIMED_MAX    = 16;
   localparam int BUS_TIMEOUT  = 400;
   localparam int FIFO_ENTRIES = 16;
   localparam int COUNTS       = 4;
@@ -171,6 +172,7 @@
   // =========================================================================
 
   string test_name;
+  string case_name;
   string summary = "";
   int    failures = 0;
 
@@ -193,11 +195,13 @@
   logic [31:0] expect_cycles [0:RECORDS_MAX];
   logic [47:0] expect_bg     [0:TABLE_MAX];
   logic [31:0] expect_counts [0:COUNTS];
+  logic [107:0] timed_words  [0:TIMED_MAX];
 
   int          regs_count;
   int          stim_count;
   int          expect_count;
   int          bg_count;
+  int          timed_count;
   int          start_write;
   logic [31:0] start_value;
   logic [31:0] ctrl_value;
@@ -216,7 +220,7 @@
 
   task automatic load_case();
     string folder;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"tests/cases/", case_name, "/"};
 
     regs_words[0]    = '1;
     stim_words[0]    = '1;
@@ -245,6 +249,14 @@
       bg_count = vector_count(64'(expect_bg[0]), TABLE_MAX, "expect_bg.hex");
     end
 
+    // writes at given stream cycles: cycle, deadline, address, data
+    timed_count = 0;
+    if (case_name == "hard_target_update") begin
+      timed_words[0] = '1;
+      $readmemh({folder, "timed_writes.hex"}, timed_words);
+      timed_count = vector_count(64'(timed_words[0]), TIMED_MAX, "timed_writes.hex");
+    end
+
     // the first CTRL write with run set starts the stream
     start_write = 0;
     ctrl_value  = '0;
@@ -802,7 +814,7 @@
       32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
   localparam logic [31:0] REGISTER_MASK [REGISTERS] = '{
       32'h0000_0002, 32'h0, 32'h0, 32'h0000_000F, 32'h0000_FFFF, 32'h0000_FFFF,
-      32'h0000_00FF, 32'h0000_003F, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_0F3F, 32'h0000_3FFF,
+      32'h0000_FFFF, 32'h0000_003F, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_0F3F, 32'h0000_3FFF,
       32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
 
   localparam int RESERVED = 6;
@@ -1222,25 +1234,42 @@
   real case_origin;
   int  case_base;
 
-  task automatic run_case();
+  // Each write starts at its stream cycle, and its word must have reached
+  // the sample side by the deadline that the expected records assume.
+  task automatic play_timed_writes();
+    for (int index = 1; index <= timed_count; index++) begin
+      int cycle    = int'(timed_words[index][107:76]);
+      int deadline = int'(timed_words[index][75:44]);
+      if ($realtime > stream_time(case_origin, cycle)) fail($sformatf("write due at stream cycle %0d started late", cycle));
+      wait_stream_cycle(cycle, 0.0);
+      reg_write(timed_words[index][43:32], timed_words[index][31:0]);
+      wait_status(CFG_PENDING, 32'h0, 40, "timed write");
+      if ($realtime > stream_time(case_origin, deadline))
+        fail($sformatf("write started at stream cycle %0d still pending after cycle %0d", cycle, deadline));
+    end
+  endtask
+
+  task automatic run_case(input bit setup = 1, input bit start = 1);
     logic [31:0] data;
     logic        error;
     int          tail = 200;
     int          limit;
 
     // setup and start, with a table access right behind it in the ahb run
-    wait_table_ready("before the case");
+    if (start) wait_table_ready("before the case");
     clear_counters();
-    write_setup(1);
-    ctrl_value = start_value;
-    op_count = 3;
-    op_set(0, OP_WRITE, ADDR_CTRL, start_value);
-    op_set(1, OP_WRITE, ADDR_WINDOW + 12'h00C, 32'h0000_BEEF);
-    op_set(2, OP_READ, ADDR_WINDOW + 12'h00C, '0);
-    if (test_name != "ahb") op_count = 1;
-    bus_transfer(0);
-    if (!op_done[0] || op_error[0]) fail("start refused");
-    if (op_count == 3 && (!op_error[1] || !op_error[2])) fail("table access right after the start accepted");
+    if (setup) write_setup(1);
+    if (start) begin
+      ctrl_value = start_value;
+      op_count = 3;
+      op_set(0, OP_WRITE, ADDR_CTRL, start_value);
+      op_set(1, OP_WRITE, ADDR_WINDOW + 12'h00C, 32'h0000_BEEF);
+      op_set(2, OP_READ, ADDR_WINDOW + 12'h00C, '0);
+      if (test_name != "ahb") op_count = 1;
+      bus_transfer(0);
+      if (!op_done[0] || op_error[0]) fail("start refused");
+      if (op_count == 3 && (!op_error[1] || !op_error[2])) fail("table access right after the start accepted");
+    end
     wait_status(LINK_UP | CFG_PENDING, LINK_UP, 200, "start");
 
     // CTRL writes after the start land in the first LOS
@@ -1252,6 +1281,7 @@
       reg_write(regs_words[index][43:32], regs_words[index][31:0]);
       if (regs_words[index][43:32] == ADDR_CTRL) ctrl_value = regs_words[index][31:0];
     end
+    play_timed_writes();
 
     // ahb: first record held
     if (test_name == "ahb") begin
@@ -1299,7 +1329,7 @@
     check_quiet(100, "after the stop");
   endtask
 
-  task automatic check_records();
+  task automatic check_records(input bit summary = 1);
     int received = received_data.size() - case_base;
     int matched  = 0;
     int in_time  = 0;
@@ -1314,7 +1344,7 @@
       end
       in_time += int'(arrival_in_window(case_base + index, index, case_origin));
     end
-    note($sformatf("records %0d/%0d match, %0d in time", matched, expect_count, in_time));
+    if (summary) note($sformatf("records %0d/%0d match, %0d in time", matched, expect_count, in_time));
   endtask
 
   // kept records: a run from the first, one gap, then the rest
@@ -1902,6 +1932,81 @@
   endtask
 
   // =========================================================================
+  // Hard-target level
+  // =========================================================================
+
+  localparam int LEVEL_SWEEP_STEPS = 18;
+
+  // CLASSIFY is written over a level of 0 in the shadows, and one domain is
+  // reset at a later point of its transfer in each step. Before a sample
+  // reset the run is started with the stream held, so that the case runs
+  // with no write after it, on the word that the link reset sends again. A
+  // fabric reset returns the field to 0 and stops the run, and the registers
+  // are written again before the case.
+  task automatic level_reset_sweep(input bit sample_reset, input int steps);
+    logic [31:0] classify = '0;
+    logic [31:0] expected;
+    string       domain = sample_reset ? "sample" : "fabric";
+    int          passed = 0;
+    int          earlier;
+
+    for (int index = 1; index < start_write; index++)
+      if (regs_words[index][43:32] == ADDR_CLASSIFY) classify = regs_words[index][31:0];
+    expected = sample_reset ? {16'h0, classify[15:0]} : 32'h0;
+
+    for (int step = 0; step < steps && failures == 0; step++) begin
+      wait_table_ready("before a level reset");
+      reg_write(ADDR_CLASSIFY, classify & 32'hFFFF_00FF);
+      if (sample_reset) begin
+        ctrl_value = start_value;
+        reg_write(ADDR_CTRL, start_value);
+      end
+      wait_status(CFG_PENDING, 32'h0, 100, "level cleared");
+      reg_write(ADDR_CLASSIFY, classify);
+      #(step * 0.7 * period_sample + 0.13);
+      reset_pulse(sample_reset, !sample_reset);
+
+      // read in the first cycle after the reset
+      if (sample_reset) begin
+        @(posedge clk_fabric);
+        #(DRIVE_DELAY);
+      end
+      op_count = 1;
+      op_set(0, OP_READ, ADDR_CLASSIFY, '0);
+      bus_transfer(1);
+      if (!op_done[0] || op_error[0] || op_rdata[0] !== expected)
+        fail($sformatf("CLASSIFY reads 0x%08h after a %s reset in step %0d, expected 0x%08h", op_rdata[0], domain, step, expected));
+
+      earlier = failures;
+      if (!sample_reset) write_setup(0);
+      run_case(0, !sample_reset);
+      check_records(0);
+      passed += int'(failures == earlier);
+    end
+    note($sformatf("%s reset during the level transfer, %0d/%0d steps", domain, passed, steps));
+  endtask
+
+  // The level at 0 and at 255 and written while running, each from its own
+  // case, then the resets during its transfer
+  task automatic hard_target_cases();
+    string names [3] = '{"hard_target_zero", "hard_target_full", "hard_target_update"};
+    foreach (names[index]) begin
+      if (failures != 0) return;
+      case_name = names[index];
+      load_case();
+      note(case_name);
+      run_case();
+      check_records();
+      check_counters();
+    end
+    if (failures != 0) return;
+    case_name = "hard_target_reset";
+    load_case();
+    level_reset_sweep(1, LEVEL_SWEEP_STEPS);
+    level_reset_sweep(0, LEVEL_SWEEP_STEPS);
+  endtask
+
+  // =========================================================================
   // Main
   // =========================================================================
 
@@ -1922,8 +2027,10 @@
     case (test_name)
       "workload", "background", "ahb", "stall", "bins", "marks", "revolutions", "classify": ;
       "reset_sample", "reset_fabric", "reset_both": ;
+      "hard_target": ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    case_name = (test_name == "hard_target") ? "hard_target_rule" : test_name;
     load_case();
     ready_mode = (test_name == "workload") ? READY_HIGH :
                  (test_name == "stall" || test_name == "ahb") ? READY_LOW : READY_RANDOM;
@@ -1966,6 +2073,7 @@
     if (failures == 0 && test_name == "revolutions") stop_during_solve();
     if (failures == 0) begin
       if (test_name == "stall") ready_mode = READY_LOW;
+      if (test_name == "hard_target") note(case_name);
       run_case();
       if (test_name == "stall") check_stalled_records();
       else check_records();
@@ -1977,6 +2085,7 @@
       if (test_name == "ahb") check_mark_interrupt();
       if (test_name == "ahb") mark_burst_while_paused();
     end
+    if (failures == 0 && test_name == "hard_target") hard_target_cases();
 
     fabric_cycles(5);
     failures += protocol_errors;
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -4,7 +4,10 @@
 Every file in these folders is generated by ``model/gen_cases.py`` from the
 reference model and must not be edited by hand. They are rewritten with::
 
-    python3 model/gen_cases.py tests/cases
+    python3 model/gen_cases.py --eco tests/cases
+
+The expected records follow the accept term of the functional change, with
+``HT_LEVEL`` as written in each case.
 
 Each folder holds the vectors of one testbench run, in the hex formats that the
 specification gives for the testbench. The expected cycles follow the latency
@@ -37,3 +40,28 @@
 testbench runs after the stimulus is not predicted. In the marks case, whose
 frame limit is 3, that LOS makes a record 768 cycles after the last expected
 one, so the run must be stopped before then.
+
+The hard_target run plays five cases in turn. ``hard_target_rule`` holds the
+level at 0x40, ``hard_target_zero`` at 0 and ``hard_target_full`` at 255, with
+narrow runs whose peak byte lies below, at and above the level.
+``hard_target_update`` changes ``CLASSIFY`` while running, and
+``hard_target_reset`` is played after each step of the resets during the
+transfer of the field.
+
+A case with writes made while running holds them in ``timed_writes.hex``. Each
+word gives the fields below, and the testbench fails when ``cfg_pending`` is
+still set at the deadline, because the expected records assume that the word
+has arrived by then.
+
++---------+----------------------------------------------------------------+
+| bits    | content                                                        |
++=========+================================================================+
+| 107:76  | stream cycle at which the write starts                         |
++---------+----------------------------------------------------------------+
+| 75:44   | deadline, the stream cycle by which the word has reached the   |
+|         | sample side                                                    |
++---------+----------------------------------------------------------------+
+| 43:32   | register address                                               |
++---------+----------------------------------------------------------------+
+| 31:0    | data                                                           |
++---------+----------------------------------------------------------------+
