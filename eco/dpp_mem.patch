# ---------------------------------------------------------------------------
# dpp_mem.patch  Revision G: short-array FFT delays on 64-word macros
# ---------------------------------------------------------------------------

diff -ruN -x __pycache__ -x '*.pyc' a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -34,6 +34,7 @@
     "rtl/dpp_sram_1p_256x48.sv",
     "rtl/dpp_sram_2p_256x16.sv",
     "rtl/dpp_sram_2p_256x32.sv",
+    "rtl/dpp_sram_2p_64x32.sv",
     "rtl/dpp_status_transfer.sv",
     "rtl/dpp_sync.sv",
     "rtl/dpp_table_transfer.sv",
@@ -102,7 +103,8 @@
     "RM_IHPSG13_1P_256x16_c2_bm_bist",
     "RM_IHPSG13_1P_256x48_c2_bm_bist",
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
-    "RM_IHPSG13_2P_256x16_c2_bm_bist"
+    "RM_IHPSG13_2P_256x16_c2_bm_bist",
+    "RM_IHPSG13_2P_64x32_c2"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
diff -ruN -x __pycache__ -x '*.pyc' a/flow/macros.tcl b/flow/macros.tcl
--- a/flow/macros.tcl
+++ b/flow/macros.tcl
@@ -24,15 +24,10 @@
 # ---------------------------------------------------------------------------
 
 # Each wrapper holds one kit macro, u_macro, of this master
-set expected {
-    u_win_ram  RM_IHPSG13_1P_256x16_c2_bm_bist
-    u_fft_d128 RM_IHPSG13_2P_256x32_c2_bm_bist
-    u_fft_d64  RM_IHPSG13_2P_256x32_c2_bm_bist
-    u_fft_d32  RM_IHPSG13_2P_256x32_c2_bm_bist
-    u_brev_ram RM_IHPSG13_2P_256x32_c2_bm_bist
-    u_acc_lo   RM_IHPSG13_2P_256x32_c2_bm_bist
-    u_acc_hi   RM_IHPSG13_2P_256x16_c2_bm_bist
-    u_bg_ram   RM_IHPSG13_1P_256x48_c2_bm_bist
+set expected {}
+foreach pair $::env(SRAM_MASTERS) {
+    lassign [split $pair :] wrapper master
+    dict set expected $wrapper $master
 }
 
 set blocks {}
@@ -133,16 +128,17 @@
 set middle {u_brev_ram u_fft_d32}
 set south  {u_acc_lo u_acc_hi u_bg_ram}
 
-set north_bottom [expr {$core_ury - max([height_of u_fft_d128], [height_of u_win_ram])}]
-set south_top    [expr {$core_lly + max([height_of u_acc_lo], [height_of u_bg_ram])}]
-set free         [expr {$north_bottom - $south_top - [height_of u_fft_d32]}]
+set north_bottom  [expr {$core_ury - max([height_of u_fft_d128], [height_of u_win_ram])}]
+set south_top     [expr {$core_lly + max([height_of u_acc_lo], [height_of u_bg_ram])}]
+set middle_height [expr {max([height_of u_brev_ram], [height_of u_fft_d32])}]
+set free          [expr {$north_bottom - $south_top - $middle_height}]
 set middle_y     [snap_down [expr {round($south_top + (1.0 - $upper_share) * $free)}] $core_lly $row_height]
 
 # A revision that keeps another's rows gives the middle row's place
 if {$::env(MIDDLE_ROW_Y) ne ""} {
     set middle_y [expr {round($::env(MIDDLE_ROW_Y) * $dbu)}]
 }
-set middle_top   [expr {$middle_y + [height_of u_fft_d32]}]
+set middle_top   [expr {$middle_y + $middle_height}]
 if {$middle_y - $south_top < $channel || $north_bottom - $middle_top < $channel} {
     error "macros: a band between the rows is narrower than [expr {$channel / $dbu}] um"
 }
@@ -194,7 +190,11 @@
     if {$middle_grid > 0} {
         set x [expr {($x / $middle_grid) * $middle_grid}]
     }
-    place_sram $name MX $x $middle_y
+    set y $middle_y
+    if {$::env(MIDDLE_ALIGN) eq "top"} {
+        set y [snap_down [expr {$middle_top - [height_of $name]}] $core_lly $row_height]
+    }
+    place_sram $name MX $x $y
     set x [expr {$x - $middle_channel}]
 }
 
diff -ruN -x __pycache__ -x '*.pyc' a/flow/settings.mk b/flow/settings.mk
--- a/flow/settings.mk
+++ b/flow/settings.mk
@@ -13,7 +13,8 @@
 TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
 CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
 SRAM_MACROS  := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
-                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
+                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
+                RM_IHPSG13_2P_64x32_c2
 
 sram_view     = $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(PDK_REF)/sg13g2_sram/$(1)))
 SRAM_LEFS    := $(foreach macro,$(SRAM_MACROS),$(call sram_view,lef/$(macro).lef))
@@ -240,6 +241,7 @@
               $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
+              $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_ideal.v \
               $(foreach macro,$(SRAM_MACROS),$(PDK_REF)/sg13g2_sram/verilog/$(macro).v)
 
 # ---------------------------------------------------------------------------
@@ -318,3 +320,34 @@
 GRT_MAX_OVERFLOW := 1
 
 REVISION_CHECKS := spare-check pin-order-check fft-delay gate-activity
+
+# ---------------------------------------------------------------------------
+# Revision G
+# ---------------------------------------------------------------------------
+
+DIE_AREA_MAX := 2345000
+
+# The 64- and 32-word FFT delays sit on lower macros. The north row keeps
+# its tops flush with the core, so the pocket under u_fft_d64 opens into the
+# FFT band. The middle row keeps its bottoms level, so the pocket over
+# u_fft_d32 opens into the same band at its east end, where the delays'
+# rows and their Metal3 demand lie.
+SRAM_MASTERS := u_win_ram:RM_IHPSG13_1P_256x16_c2_bm_bist u_fft_d128:RM_IHPSG13_2P_256x32_c2_bm_bist \
+                u_fft_d64:RM_IHPSG13_2P_64x32_c2 u_fft_d32:RM_IHPSG13_2P_64x32_c2 \
+                u_brev_ram:RM_IHPSG13_2P_256x32_c2_bm_bist u_acc_lo:RM_IHPSG13_2P_256x32_c2_bm_bist \
+                u_acc_hi:RM_IHPSG13_2P_256x16_c2_bm_bist u_bg_ram:RM_IHPSG13_1P_256x48_c2_bm_bist
+MIDDLE_ALIGN := bottom
+export SRAM_MASTERS MIDDLE_ALIGN
+
+# The scan bench clears the 64-word model of those two delays
+SCAN_SIM_DEFINES := +define+SCAN_SMALL_DELAY_MACROS
+
+# The lower band keeps revision F's area (437.6 um of the narrower core),
+# and the FFT band gets the rest with the three pockets
+MIDDLE_ROW_Y := 593.46
+
+# Nets between the bands cross the middle row in its channel, which needs
+# 100 um once the FFT band's pockets draw more of them east, and in a
+# passage a gcell wider than revision F's
+MIDDLE_CHANNEL      := 100
+MIDDLE_EAST_PASSAGE := 107.2
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp.sv b/rtl/dpp.sv
--- a/rtl/dpp.sv
+++ b/rtl/dpp.sv
@@ -371,16 +371,16 @@
     logic [7:0]  d128_wr_addr;
     logic [31:0] d128_wr_data;
     logic        d64_rd_en;
-    logic [7:0]  d64_rd_addr;
+    logic [5:0]  d64_rd_addr;
     logic [31:0] d64_rd_data;
     logic        d64_wr_en;
-    logic [7:0]  d64_wr_addr;
+    logic [5:0]  d64_wr_addr;
     logic [31:0] d64_wr_data;
     logic        d32_rd_en;
-    logic [7:0]  d32_rd_addr;
+    logic [5:0]  d32_rd_addr;
     logic [31:0] d32_rd_data;
     logic        d32_wr_en;
-    logic [7:0]  d32_wr_addr;
+    logic [5:0]  d32_wr_addr;
     logic [31:0] d32_wr_data;
 
     dpp_fft #(
@@ -428,7 +428,7 @@
         .wr_data (d128_wr_data)
     );
 
-    dpp_sram_2p_256x32 u_fft_d64 (
+    dpp_sram_2p_64x32 u_fft_d64 (
         .clk     (clk_sample),
         .rd_en   (d64_rd_en),
         .rd_addr (d64_rd_addr),
@@ -438,7 +438,7 @@
         .wr_data (d64_wr_data)
     );
 
-    dpp_sram_2p_256x32 u_fft_d32 (
+    dpp_sram_2p_64x32 u_fft_d32 (
         .clk     (clk_sample),
         .rd_en   (d32_rd_en),
         .rd_addr (d32_rd_addr),
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_fft.sv b/rtl/dpp_fft.sv
--- a/rtl/dpp_fft.sv
+++ b/rtl/dpp_fft.sv
@@ -28,17 +28,17 @@
     output logic [31:0]        d128_wr_data,
 
     output logic               d64_rd_en,
-    output logic [7:0]         d64_rd_addr,
+    output logic [5:0]         d64_rd_addr,
     input  logic [31:0]        d64_rd_data,
     output logic               d64_wr_en,
-    output logic [7:0]         d64_wr_addr,
+    output logic [5:0]         d64_wr_addr,
     output logic [31:0]        d64_wr_data,
 
     output logic               d32_rd_en,
-    output logic [7:0]         d32_rd_addr,
+    output logic [5:0]         d32_rd_addr,
     input  logic [31:0]        d32_rd_data,
     output logic               d32_wr_en,
-    output logic [7:0]         d32_wr_addr,
+    output logic [5:0]         d32_wr_addr,
     output logic [31:0]        d32_wr_data
 );
 
@@ -147,7 +147,8 @@
             );
         end else if (SPAN == 64) begin : g_d64
             dpp_fft_delay_ram #(
-                .DELAY (SPAN)
+                .DELAY     (SPAN),
+                .ADDR_BITS (6)
             ) u_delay (
                 .clk     (clk),
                 .rst_n   (rst_n),
@@ -165,7 +166,8 @@
             );
         end else if (SPAN == 32) begin : g_d32
             dpp_fft_delay_ram #(
-                .DELAY (SPAN)
+                .DELAY     (SPAN),
+                .ADDR_BITS (6)
             ) u_delay (
                 .clk     (clk),
                 .rst_n   (rst_n),
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_fft_delay_ram.sv b/rtl/dpp_fft_delay_ram.sv
--- a/rtl/dpp_fft_delay_ram.sv
+++ b/rtl/dpp_fft_delay_ram.sv
@@ -3,28 +3,29 @@
 // ---------------------------------------------------------------------------
 
 module dpp_fft_delay_ram #(
-    parameter int DELAY = 128
+    parameter int DELAY     = 128,
+    parameter int ADDR_BITS = 8
 ) (
-    input  logic               clk,
-    input  logic               rst_n,
-    input  logic               run,
-    input  logic signed [15:0] in_re,
-    input  logic signed [15:0] in_im,
-    output logic signed [15:0] out_re,
-    output logic signed [15:0] out_im,
-    output logic               rd_en,
-    output logic [7:0]         rd_addr,
-    input  logic [31:0]        rd_data,
-    output logic               wr_en,
-    output logic [7:0]         wr_addr,
-    output logic [31:0]        wr_data
+    input  logic                 clk,
+    input  logic                 rst_n,
+    input  logic                 run,
+    input  logic signed [15:0]   in_re,
+    input  logic signed [15:0]   in_im,
+    output logic signed [15:0]   out_re,
+    output logic signed [15:0]   out_im,
+    output logic                 rd_en,
+    output logic [ADDR_BITS-1:0] rd_addr,
+    input  logic [31:0]          rd_data,
+    output logic                 wr_en,
+    output logic [ADDR_BITS-1:0] wr_addr,
+    output logic [31:0]          wr_data
 );
 
     // A word spends DELAY - 3 cycles in the array: one in the write register,
     // one for the read access and one in the capture register make up the
     // rest. The read pointer trails the write pointer by that distance, so
     // the two ports never meet on one address.
-    localparam logic [7:0] READ_START = 8'(256 - (DELAY - 3));
+    localparam logic [ADDR_BITS-1:0] READ_START = ADDR_BITS'(2 ** ADDR_BITS - (DELAY - 3));
 
     logic [31:0] read_word;
 
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_registers.sv b/rtl/dpp_registers.sv
--- a/rtl/dpp_registers.sv
+++ b/rtl/dpp_registers.sv
@@ -72,8 +72,8 @@
   localparam logic [9:0] ADDR_DROPPED        = 10'h048;
   localparam logic [9:0] ADDR_SPECTRUM_MAX   = 10'h04C;
 
-  // Revision F reads 6 in the low byte
-  localparam logic [31:0] ID_VALUE = {16'h4450, 8'($clog2(FFT_POINTS)), 8'h06};
+  // Revision G reads 7 in the low byte
+  localparam logic [31:0] ID_VALUE = {16'h4450, 8'($clog2(FFT_POINTS)), 8'h07};
 
   logic [9:0] write_addr;
   logic [9:0] read_addr;
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_sram_2p_64x32.sv b/rtl/dpp_sram_2p_64x32.sv
--- a/rtl/dpp_sram_2p_64x32.sv
+++ b/rtl/dpp_sram_2p_64x32.sv
@@ -0,0 +1,36 @@
+// ---------------------------------------------------------------------------
+// dpp_sram_2p_64x32.sv  Two-port 64x32 SRAM wrapper
+// ---------------------------------------------------------------------------
+
+module dpp_sram_2p_64x32 (
+    input  logic        clk,
+    input  logic        rd_en,
+    input  logic [5:0]  rd_addr,
+    output logic [31:0] rd_data,
+    input  logic        wr_en,
+    input  logic [5:0]  wr_addr,
+    input  logic [31:0] wr_data
+);
+
+    // Port A reads, port B writes. DLY is tied high as the macro's datasheet
+    // asks.
+    RM_IHPSG13_2P_64x32_c2 u_macro (
+        .A_CLK  (clk),
+        .A_MEN  (rd_en),
+        .A_WEN  (1'b0),
+        .A_REN  (rd_en),
+        .A_ADDR (rd_addr),
+        .A_DIN  ('0),
+        .A_DLY  (1'b1),
+        .A_DOUT (rd_data),
+        .B_CLK  (clk),
+        .B_MEN  (wr_en),
+        .B_WEN  (wr_en),
+        .B_REN  (1'b0),
+        .B_ADDR (wr_addr),
+        .B_DIN  (wr_data),
+        .B_DLY  (1'b1),
+        .B_DOUT ()
+    );
+
+endmodule
diff -ruN -x __pycache__ -x '*.pyc' a/scripts/band_density.py b/scripts/band_density.py
--- a/scripts/band_density.py
+++ b/scripts/band_density.py
@@ -65,6 +65,28 @@
     print(f"{'core':<18} {core[1] / dbu:8.2f} {core[3] / dbu:8.2f} {total_free:11.0f} {total_cells:11.0f} "
           f"{100 * total_cells / total_free:7.1f}%")
 
+    # Where the macros of a row differ in height, the FFT band also takes
+    # the pockets beside the lower ones: every row above the middle row,
+    # and the rows over a middle macro lower than the row
+    def in_band(low_x, high_x, y):
+        if y >= middle_top:
+            return True
+        return any(boxes[name][3] <= y and boxes[name][0] <= low_x and high_x <= boxes[name][2]
+                   for name in MIDDLE if boxes[name][3] < middle_top)
+
+    pocketed = any(boxes[name][1] > north_bottom for name in NORTH) or \
+        any(boxes[name][3] < middle_top for name in MIDDLE)
+    if pocketed:
+        free = sum((row[2] - row[0]) * site_height for row in rows
+                   if row[1] >= middle_bottom and in_band(row[0], row[2], row[1])) / dbu ** 2
+        area = 0
+        for x, y, cell_area in cells:
+            if y >= middle_bottom and in_band(x, x, y):
+                area += cell_area
+        area /= dbu ** 2
+        print(f"{'FFT band, pockets':<18} {middle_bottom / dbu:8.2f} {core[3] / dbu:8.2f} {free:11.0f} "
+              f"{area:11.0f} {100 * area / free:7.1f}%")
+
 
 if __name__ == "__main__":
     main()
diff -ruN -x __pycache__ -x '*.pyc' a/scripts/check_floorplan.py b/scripts/check_floorplan.py
--- a/scripts/check_floorplan.py
+++ b/scripts/check_floorplan.py
@@ -231,11 +231,23 @@
             ok = ok and all(0 <= boxes[east][0] - boxes[west][2] - gap < snap
                             for west, east in zip(found, found[1:]))
             ok = ok and all(not grid or boxes[name][0] % grid == 0 for name in found)
+
+            # Macros of unequal height line up on the side that the plan names
+            if settings.get("MIDDLE_ALIGN") == "top":
+                ok = ok and all(0 <= max(boxes[n][3] for n in found) - boxes[name][3] < row_height for name in found)
+            else:
+                ok = ok and len({boxes[name][1] for name in found}) == 1
         else:
             ok = ok and boxes[found[0]][0] == core[0] and all(boxes[name][1] == core[1] for name in found)
         check.item(f"row/{row}", ok, ", ".join(f"{name} {names[name][2]}" for name in found if name in names))
     check.item("macro_count", len(boxes) == 8, f"{len(boxes)} SRAM macros")
 
+    masters = dict(pair.split(":") for pair in settings.get("SRAM_MASTERS", "").split())
+    if masters:
+        wrong = sorted(wrapper for wrapper in set(masters) | set(names)
+                       if wrapper not in names or masters.get(wrapper) != names[wrapper][1])
+        check.item("masters", not wrong, f"{len(names)} wrappers on their planned masters, wrong {wrong}")
+
     gaps = []
     for first in boxes:
         for second in boxes:
diff -ruN -x __pycache__ -x '*.pyc' a/tb/dpp_tb.sv b/tb/dpp_tb.sv
--- a/tb/dpp_tb.sv
+++ b/tb/dpp_tb.sv
@@ -16,7 +16,7 @@
   localparam real WATCHDOG      = 6.0e6;
 
   // identity of this revision at 256 points
-  localparam logic [7:0]  ID_REVISION = 8'h06;
+  localparam logic [7:0]  ID_REVISION = 8'h07;
   localparam logic [31:0] ID_VALUE    = {16'h4450, 8'd8, ID_REVISION};
 
   localparam int REGS_MAX     = 2048;
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -42,7 +42,7 @@
 one, so the run must be stopped before then.
 
 The ahb run is also given ``+id_read``, which checks ``ID`` against the value
-of revision F (0x4450_0806) through the release of each reset in either
+of revision G (0x4450_0807) through the release of each reset in either
 order, after writes to ``ID`` and to other registers, and beside its
 neighbouring and unmapped addresses. It uses the vectors of the ahb folder and
 has none of its own. It shares the ahb entry of ``design.json`` because the
diff -ruN -x __pycache__ -x '*.pyc' a/tests/floorplan/check_faults.py b/tests/floorplan/check_faults.py
--- a/tests/floorplan/check_faults.py
+++ b/tests/floorplan/check_faults.py
@@ -40,6 +40,14 @@
     return head + "\nPINS " + place.sub(exchange, pins) + "END PINS" + tail
 
 
+def read_masters(settings):
+    text = settings.replace("\\\n", " ")
+    found = re.findall(r"^SRAM_MASTERS\s*:?=\s*(.*)$", text, re.M)
+    if not found:
+        sys.exit("check faults: no SRAM_MASTERS in the settings")
+    return found[-1].split("#")[0].strip()
+
+
 def expect(name, code, output, item):
     caught = code != 0 and re.search(rf"^FAIL\s+{re.escape(item)}\b", output, re.M)
     print(f"{'PASS' if caught else 'FAIL'}  {name}: {'caught by' if caught else 'missed by'} {item}")
@@ -86,11 +94,25 @@
         results.append(expect("plan without the east passage", code, output, "row/middle"))
 
         # A goal that the die exceeds
+        goal = float(re.findall(r"^DIE_AREA_MAX\s*:?=\s*(\d+)", settings, re.M)[-1])
         smaller = folder / "smaller.mk"
-        smaller.write_text(settings + "\nDIE_AREA_MAX := 2400000\n")
+        smaller.write_text(settings + f"\nDIE_AREA_MAX := {goal - 60000:.0f}\n")
         code, output = run(floorplan + ["--settings", str(smaller)])
         results.append(expect("die area above the goal", code, output, "utilization"))
 
+        # The middle row lined up on its tops, against bottoms as built
+        flipped = folder / "flipped.mk"
+        flipped.write_text(settings + "\nMIDDLE_ALIGN := top\n")
+        code, output = run(floorplan + ["--settings", str(flipped)])
+        results.append(expect("plan with the middle row's tops level", code, output, "row/middle"))
+
+        # The single-port delay macro on the two-port one's place
+        swapped_masters = folder / "masters.mk"
+        swapped_masters.write_text(settings + "\nSRAM_MASTERS := " + re.sub(
+            r"u_fft_d128:\S+", "u_fft_d128:RM_IHPSG13_2P_64x32_c2", read_masters(settings)) + "\n")
+        code, output = run(floorplan + ["--settings", str(swapped_masters)])
+        results.append(expect("plan with another master for u_fft_d128", code, output, "masters"))
+
     sys.exit(0 if all(results) else 1)
 
 
