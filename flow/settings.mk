# ---------------------------------------------------------------------------
# settings.mk  Flow settings by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kit and corners
# ---------------------------------------------------------------------------

# Cell views are the layout platform's, as sign-off reads them. An SRAM
# takes the platform's view where it has one, else the kit's.
PDK_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_MACROS  := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

sram_view     = $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(PDK_REF)/sg13g2_sram/$(1)))
SRAM_LEFS    := $(foreach macro,$(SRAM_MACROS),$(call sram_view,lef/$(macro).lef))
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(SRAM_MACROS),$(call sram_view,lib/$(macro)_slow_1p08V_125C.lib))
FAST_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(foreach macro,$(SRAM_MACROS),$(call sram_view,lib/$(macro)_fast_1p32V_m55C.lib))

TOP          := dpp
SDC          := constraints/dpp_func.sdc
LAYOUT_SDC   := constraints/dpp_layout.sdc
PLACE_SITE   := CoreSite
TIE_CELLS    := sg13g2_tiehi sg13g2_tielo

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Scan flops come after the floorplan and clock gates only from the RTL
SYNTH_EFFORT   := medium
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dl* sg13g2_antennanp

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

CORE_UTILIZATION := 0.52
UTILIZATION_TOL  := 0.01
DIE_RATIO        := 1.6
MARGIN_STEPS     := 1
SITE_SIZE        := 0.48 3.78

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

MACRO_CHANNEL    := 40
MACRO_HALO       := 10
MACRO_PIN_HALO   := 2
UPPER_BAND_UNITS := u_frame u_window u_fft u_bitrev

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

PIN_LAYER_H    := Metal3
PIN_LAYER_V    := Metal2
PIN_PITCH_H    := 1.68
PIN_PITCH_V    := 1.92
PIN_CLEARANCE  := 10

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

PDN_RAIL_WIDTH  := 0.44
PDN_TM1_WIDTH   := 2.2
PDN_TM1_PITCH   := 75.6
PDN_TM1_OFFSET  := 18.9
PDN_SRAM_WIDTH  := 1.8
PDN_SRAM_PITCH  := 10.8
PDN_SRAM_OFFSET := 2.7

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Plain flop and its scan twin
SCAN_SWAP := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 \
             sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
SCAN_CELLS := sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1

# Clock, first chain and number of chains. The shift constraints put
# scan_in[7] and scan_out[7] on clk_fabric and the rest on clk_sample.
SCAN_CHAIN_PLAN  := clk_sample 0 7 clk_fabric 7 1
SCAN_BAND        := 7.56
SCAN_ASYNC_PORTS := rst_sample_n
SCAN_GATE_CELL   := sg13g2_and2_1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The kit's fanout limit, which binds clock and scan_en nets too
MAX_FANOUT        := 8

MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5
PLACE_DENSITY     := 0.60
GPL_ARGS          := -timing_driven
SLEW_MARGIN       := 10
CAP_MARGIN        := 10
SETUP_MARGIN      := 0.05
PORT_BUFFER       := sg13g2_buf_2

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Unit, flops and sets of gates. The classifier's accept term and the
# register file take the later functional change.
SPARE_PLAN  := u_classify 12 3 u_fabric.u_registers 8 2
SPARE_FLOP  := sg13g2_sdfrbpq_1
SPARE_GATES := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_and2_1 \
               sg13g2_or2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
SPARE_TIE   := sg13g2_tielo
SPARE_PITCH := 12

# Square around the classifier's median register and the blockage figure
# that brings its density below the core's average
CLASSIFY_WINDOW      := 240
CLASSIFY_MAX_DENSITY := 60

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Two sinks below the fanout limit are kept free on every leaf for the
# flops of a later functional change.
CTS_LEAF_FANOUT := 6

# Spread of the tree's arrivals that the builder may spend. The rest of
# the 0.6 ns budget is kept for routing and the SRAMs' early clocks.
CTS_MAX_SKEW := 0.35

# ---------------------------------------------------------------------------
# Post-tree repair
# ---------------------------------------------------------------------------

# The SRAMs' input hold needs this much in hand at the fast corner
HOLD_MARGIN := 0.1

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Share of each layer's capacity that global routing leaves unused
GRT_LAYER_ADJUST := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
GRT_SETUP_MARGIN := 0.0

ANTENNA_CELL   := sg13g2_antennanp
ANTENNA_MARGIN := 10

# Extraction rules of the hold repair after detailed routing
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

DRT_END_ITERATION := 64
DRT_TIME_LIMIT    := 7200

FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ---------------------------------------------------------------------------
# Functional change
# ---------------------------------------------------------------------------

# Delay budget of the added logic from pin to pin, and how far a spare gate
# may lie from the place its logic would take
ECO_DELTA_PERIOD := 1.5
ECO_SPARE_RADIUS := 60

# Hold margin of the repair after the change, which pads only the new
# paths and keeps base paths as they are
ECO_HOLD_MARGIN  := 0.1

# ---------------------------------------------------------------------------
# Revision C
# ---------------------------------------------------------------------------

# A spare flop on the scan data net named here moves to another link of a
# chain of its clock that keeps the chains balanced, whose two flops lie
# within this distance of the spare together. The change's links on the
# mended base cost no setup, so none moves. A patch takes existing nets
# within the reach of the pin that it serves.
METAL_RELINK      :=
METAL_LINK_RADIUS := 1000
METAL_REACH       := 300

# Each patch is proven equal to the new RTL's function before it is taken
METAL_SOLVER      := z3 -smt2

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

GDS_FILES     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                 $(foreach macro,$(SRAM_MACROS),$(call sram_view,gds/$(macro).gds))
GDS_LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# Layers that belong to the chip and stay empty in the block
CHIP_LAYERS   := TopMetal2

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Corners of the hand-off views with their libraries. Every corner takes
# the kit's nominal extraction rules, which have one model only. The slow
# and fast corners scale every capacitance by 1.12 and 0.88, the spread of
# the kit's maximum and minimum rule sets about their middle and the corner
# model of sign-off, so that the views time alike.
VIEW_CORNERS   := slow typ fast
VIEW_RULES     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_LIBS_slow := $(SLOW_LIBS)
VIEW_LIBS_fast := $(FAST_LIBS)
VIEW_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach macro,$(SRAM_MACROS),$(call sram_view,lib/$(macro)_typ_1p20V_25C.lib))
VIEW_CAP_slow  := 1.12
VIEW_CAP_typ   := 1.0
VIEW_CAP_fast  := 0.88

# ---------------------------------------------------------------------------
# Checks of the final layout
# ---------------------------------------------------------------------------

# Insertion delay and skew in each domain, over every register and SRAM
# clock pin
CLOCK_NAMES   := clk_sample clk_fabric
MAX_INSERTION := 2.7
MAX_SKEW      := 0.6

# Cell and SRAM models for the scan shift simulation of the final netlist
SIM_MODELS := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach macro,$(SRAM_MACROS),$(PDK_REF)/sg13g2_sram/verilog/$(macro).v)
