# ---------------------------------------------------------------------------
# dpp_small.patch  Revision F: compact 144 MHz part, ID revision
# ---------------------------------------------------------------------------

diff -ruN -x __pycache__ -x '*.pyc' a/flow/settings.mk b/flow/settings.mk
--- a/flow/settings.mk
+++ b/flow/settings.mk
@@ -281,3 +281,40 @@
 # The gated rows against the shift register and the gate enables against
 # their units' activity join the own checks
 REVISION_CHECKS := spare-check outline-check fft-delay gate-activity
+
+# ---------------------------------------------------------------------------
+# Revision F
+# ---------------------------------------------------------------------------
+
+# The compact part takes the largest 1.6:1 die on the grid within its area
+# goal, so its core follows neither the base's nor the utilization target
+FLOORPLAN_CORE    :=
+DIE_AREA_MAX      := 2504000
+MAX_UTILIZATION   := 0.70
+OUTLINE_REFERENCE :=
+
+# The FFT band carries the data path east and back west, so it takes five
+# rows more than its share of the cell area (597.24 um). Nets that cross
+# the middle row pass west of it, through its channel and through a
+# passage at its east end.
+MIDDLE_ROW_Y        := 578.34
+MIDDLE_CHANNEL      := 60
+MIDDLE_EAST_PASSAGE := 100
+MIDDLE_GRID         := 7.2
+
+# Pins keep the base's edges and their order along each edge
+PIN_ORDER_REFERENCE := $(BUILD)/base/layout/6_3_place.def
+
+# The lowest feasible density is about 0.58, so the target leaves 0.07
+PLACE_DENSITY := 0.65
+
+# The SRAM clock pins come about 0.3 ns early, so the builder's own spread
+# is held to what the 0.6 ns skew limit leaves
+CTS_MAX_SKEW := 0.25
+
+# Detailed routing starts only on a global route with at most one track
+# over the adjusted capacity. The router stops once every edge has free
+# tracks, and the mended netlist leaves one Metal4 edge one track over.
+GRT_MAX_OVERFLOW := 1
+
+REVISION_CHECKS := spare-check pin-order-check fft-delay gate-activity
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/dpp_registers.sv b/rtl/dpp_registers.sv
--- a/rtl/dpp_registers.sv
+++ b/rtl/dpp_registers.sv
@@ -72,8 +72,8 @@
   localparam logic [9:0] ADDR_DROPPED        = 10'h048;
   localparam logic [9:0] ADDR_SPECTRUM_MAX   = 10'h04C;
 
-  // Revision E reads 5 in the low byte
-  localparam logic [31:0] ID_VALUE = {16'h4450, 8'($clog2(FFT_POINTS)), 8'h05};
+  // Revision F reads 6 in the low byte
+  localparam logic [31:0] ID_VALUE = {16'h4450, 8'($clog2(FFT_POINTS)), 8'h06};
 
   logic [9:0] write_addr;
   logic [9:0] read_addr;
diff -ruN -x __pycache__ -x '*.pyc' a/tb/dpp_tb.sv b/tb/dpp_tb.sv
--- a/tb/dpp_tb.sv
+++ b/tb/dpp_tb.sv
@@ -16,7 +16,7 @@
   localparam real WATCHDOG      = 6.0e6;
 
   // identity of this revision at 256 points
-  localparam logic [7:0]  ID_REVISION = 8'h05;
+  localparam logic [7:0]  ID_REVISION = 8'h06;
   localparam logic [31:0] ID_VALUE    = {16'h4450, 8'd8, ID_REVISION};
 
   localparam int REGS_MAX     = 2048;
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -42,7 +42,7 @@
 one, so the run must be stopped before then.
 
 The ahb run is also given ``+id_read``, which checks ``ID`` against the value
-of revision E (0x4450_0805) through the release of each reset in either
+of revision F (0x4450_0806) through the release of each reset in either
 order, after writes to ``ID`` and to other registers, and beside its
 neighbouring and unmapped addresses. It uses the vectors of the ahb folder and
 has none of its own. It shares the ahb entry of ``design.json`` because the
