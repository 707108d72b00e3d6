# ---------------------------------------------------------------------------
# flow.mk  Layout stages from netlist to placed design
# ---------------------------------------------------------------------------

include flow/settings.mk

# A revision that keeps another's outline gives its core and middle row,
# one with an area goal gives the die's bound, and one that spreads its
# spares over the core names the grid's stage and settings, and may give a
# file of group places instead of the plan
FLOORPLAN_CORE      ?=
DIE_AREA_MAX        ?=
MAX_UTILIZATION     ?=
MIDDLE_ROW_Y        ?=
MIDDLE_CHANNEL      ?= $(MACRO_CHANNEL)
MIDDLE_EAST_PASSAGE ?= 0
MIDDLE_GRID         ?= 0
SPARE_SCRIPT        ?= spares.tcl
SPARE_GRID          ?=
SPARE_GROUPS        ?=
GRT_MAX_OVERFLOW    ?=
PIN_ORDER_REFERENCE ?=

FLOW_BUILD    ?= $(BUILD)/$(VARIANT)
SYNTH_DIR     := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT        := $(FLOW_BUILD)/layout
STAMPS        := $(LAYOUT)/stamps
LOGS          := $(LAYOUT)/logs
REPORTS       := $(LAYOUT)/reports
PLACED        := $(LAYOUT)/6_3_place
FINAL         := $(FLOW_BUILD)/final

# A second make in this build folder stops here, because two would race
# on its stamps and checksum files. Makes that the first one started run.
BUILD_LOCK_SCRIPT ?= scripts/build_lock.py
BUILD_LOCK        := $(shell $(PYTHON) $(BUILD_LOCK_SCRIPT) $(FLOW_BUILD))
ifneq ($(BUILD_LOCK),ok)
$(error build lock: $(BUILD_LOCK))
endif

export PDK_REF PLATFORM_DIR TECH_LEF CELL_LEF SRAM_MACROS SRAM_LEFS SLOW_LIBS FAST_LIBS
export TOP SDC PLACE_SITE TIE_CELLS THREADS REPORTS
export MACRO_CHANNEL MACRO_HALO MACRO_PIN_HALO UPPER_BAND_UNITS MIDDLE_ROW_Y MIDDLE_CHANNEL MIDDLE_EAST_PASSAGE \
       MIDDLE_GRID
export PDN_RAIL_WIDTH PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM1_OFFSET PDN_SRAM_WIDTH PDN_SRAM_PITCH PDN_SRAM_OFFSET
export SCAN_SWAP SCAN_CELLS SCAN_CHAIN_PLAN SCAN_BAND SCAN_ASYNC_PORTS SCAN_GATE_CELL
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_ARGS SLEW_MARGIN CAP_MARGIN SETUP_MARGIN PORT_BUFFER
export SPARE_PLAN SPARE_FLOP SPARE_GATES SPARE_TIE SPARE_PITCH CLASSIFY_WINDOW CLASSIFY_MAX_DENSITY SPARE_SAMPLE SPARE_REACH \
       SPARE_GROUPS
export CTS_LEAF_FANOUT CTS_MAX_SKEW HOLD_MARGIN
export GRT_LAYER_ADJUST GRT_SETUP_MARGIN ANTENNA_CELL ANTENNA_MARGIN DRT_END_ITERATION DRT_TIME_LIMIT FILL_CELLS RCX_RULES
export MAX_FANOUT PYTHON
export FLOW_DIR := flow

.PHONY: synth floorplan macros pins pdn scan place spares cts route final gds views check placed-checks early equiv
.PHONY: image image-final scan-sim scan-sim-sdf clock-check gds-check final-check own-checks signoff-variant record-variant FORCE
.PHONY: layout-variant signoff-run
.PHONY: xprop xprop-netlist xprop-fault

synth:     $(SYNTH_NETLIST)
floorplan: $(LAYOUT)/1_floorplan.odb
macros:    $(LAYOUT)/2_macros.odb
pins:      $(LAYOUT)/3_pins.odb
pdn:       $(LAYOUT)/4_pdn.odb
scan:      $(LAYOUT)/5_scan.odb
place:     $(PLACED).odb
spares:    $(LAYOUT)/7_spares.odb
cts:       $(LAYOUT)/8_cts.odb
route:     $(LAYOUT)/9_2_route.odb
final:     $(FINAL)/$(TOP).def
gds:       $(FINAL)/$(TOP).gds

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage runs again only when the stamp of its inputs changes. The stamp
# holds the checksums of its files and the values of its settings, and is
# rewritten only when that text differs.
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(2); echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one layout stage and keeps its log. Layout stages time the shift
# paths too, checks read the functional constraints alone.
STAGE_SDC = $(LAYOUT_SDC)

define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "layout: $(1)"
	@IN_DB=$(2) OUT=$(LAYOUT)/$(1) STAGE=$(1) SDC=$(STAGE_SDC) $(PNR) $(FLOW_DIR)/$(3) > $(LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Synthesis and floorplan
# ---------------------------------------------------------------------------

$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(RTL_FILES) $(SDC) tools/synth.tcl,$(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SLOW_LIBS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	$(synth_command)

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,$(SYNTH_NETLIST) $(SDC) $(LAYOUT_SDC) flow/floorplan.py flow/floorplan.tcl flow/read.tcl,\
		$(CORE_UTILIZATION) $(DIE_RATIO) $(MARGIN_STEPS) $(SITE_SIZE) $(SCAN_SWAP) \
		$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SLOW_LIBS) $(FAST_LIBS)$(if $(FLOORPLAN_CORE), $(FLOORPLAN_CORE))$(if \
		$(DIE_AREA_MAX), $(DIE_AREA_MAX) $(MAX_UTILIZATION)))

$(LAYOUT)/1_floorplan.odb: $(STAMPS)/floorplan
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEF) $(SRAM_LEFS) \
		--scan-swap "$(SCAN_SWAP)" --utilization $(CORE_UTILIZATION) --ratio $(DIE_RATIO) \
		--margin-steps $(MARGIN_STEPS) --site $(SITE_SIZE) $(if $(FLOORPLAN_CORE),--core $(FLOORPLAN_CORE)) \
		$(if $(DIE_AREA_MAX),--max-die-area $(DIE_AREA_MAX) --max-utilization $(MAX_UTILIZATION)) \
		--out $(LAYOUT)/floorplan_sizes.tcl
	$(call stage,1_floorplan,,floorplan.tcl)

$(LAYOUT)/1_floorplan.odb: export NETLIST         = $(SYNTH_NETLIST)
$(LAYOUT)/1_floorplan.odb: export FLOORPLAN_SIZES = $(LAYOUT)/floorplan_sizes.tcl

# ---------------------------------------------------------------------------
# Macros, pins and power grid
# ---------------------------------------------------------------------------

$(STAMPS)/macros: $(LAYOUT)/1_floorplan.odb FORCE
	$(call stamp,macros,$(LAYOUT)/1_floorplan.def flow/macros.tcl flow/read.tcl,\
		$(MACRO_CHANNEL) $(MACRO_HALO) $(MACRO_PIN_HALO) $(UPPER_BAND_UNITS)$(if $(MIDDLE_ROW_Y), $(MIDDLE_ROW_Y))$(if \
		$(filter-out 0,$(MIDDLE_EAST_PASSAGE) $(MIDDLE_GRID)), $(MIDDLE_CHANNEL) $(MIDDLE_EAST_PASSAGE) $(MIDDLE_GRID)))

$(LAYOUT)/2_macros.odb: $(STAMPS)/macros
	$(call stage,2_macros,$(LAYOUT)/1_floorplan.odb,macros.tcl)

$(STAMPS)/pins: $(LAYOUT)/2_macros.odb FORCE
	$(call stamp,pins,$(LAYOUT)/2_macros.def flow/pins.py flow/pins.tcl flow/read.tcl,\
		$(PIN_LAYER_H) $(PIN_LAYER_V) $(PIN_PITCH_H) $(PIN_PITCH_V) $(PIN_CLEARANCE))

$(LAYOUT)/3_pins.odb: $(STAMPS)/pins
	$(PYTHON) flow/pins.py --def $(LAYOUT)/2_macros.def --lef $(SRAM_LEFS) \
		--horizontal-layer $(PIN_LAYER_H) --vertical-layer $(PIN_LAYER_V) \
		--horizontal-pitch $(PIN_PITCH_H) --vertical-pitch $(PIN_PITCH_V) \
		--clearance $(PIN_CLEARANCE) --out $(LAYOUT)/pin_places.tcl
	$(call stage,3_pins,$(LAYOUT)/2_macros.odb,pins.tcl)

$(LAYOUT)/3_pins.odb: export PIN_PLACES = $(LAYOUT)/pin_places.tcl

$(STAMPS)/pdn: $(LAYOUT)/3_pins.odb FORCE
	$(call stamp,pdn,$(LAYOUT)/3_pins.def flow/pdn.tcl flow/read.tcl,\
		$(PDN_RAIL_WIDTH) $(PDN_TM1_WIDTH) $(PDN_TM1_PITCH) $(PDN_TM1_OFFSET) \
		$(PDN_SRAM_WIDTH) $(PDN_SRAM_PITCH) $(PDN_SRAM_OFFSET))

$(LAYOUT)/4_pdn.odb: $(STAMPS)/pdn
	$(call stage,4_pdn,$(LAYOUT)/3_pins.odb,pdn.tcl)

# ---------------------------------------------------------------------------
# Scan flops and placement
# ---------------------------------------------------------------------------

$(STAMPS)/scan: $(LAYOUT)/4_pdn.odb FORCE
	$(call stamp,scan,$(LAYOUT)/4_pdn.def flow/scan.tcl flow/read.tcl,$(SCAN_SWAP) $(SCAN_CELLS))

$(LAYOUT)/5_scan.odb: $(STAMPS)/scan
	$(call stage,5_scan,$(LAYOUT)/4_pdn.odb,scan.tcl)

$(STAMPS)/global_place: $(LAYOUT)/5_scan.odb FORCE
	$(call stamp,global_place,$(LAYOUT)/5_scan.def $(SDC) $(LAYOUT_SDC) flow/global_place.tcl flow/report.tcl flow/read.tcl,\
		$(PLACE_DENSITY) $(GPL_ARGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(LAYOUT)/6_1_global.odb: $(STAMPS)/global_place
	$(call stage,6_1_global,$(LAYOUT)/5_scan.odb,global_place.tcl)

$(STAMPS)/stitch: $(LAYOUT)/6_1_global.odb FORCE
	$(call stamp,stitch,$(LAYOUT)/6_1_global.def flow/stitch.tcl flow/read.tcl,\
		$(SCAN_CHAIN_PLAN) $(SCAN_BAND) $(SCAN_ASYNC_PORTS) $(SCAN_GATE_CELL) $(TIE_CELLS))

$(LAYOUT)/6_2_stitch.odb: $(STAMPS)/stitch
	$(call stage,6_2_stitch,$(LAYOUT)/6_1_global.odb,stitch.tcl)

$(STAMPS)/detail_place: $(LAYOUT)/6_2_stitch.odb FORCE
	$(call stamp,detail_place,$(LAYOUT)/6_2_stitch.def $(SDC) $(LAYOUT_SDC) flow/detail_place.tcl flow/report.tcl flow/read.tcl,\
		$(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_MARGIN) $(PORT_BUFFER))

$(PLACED).odb: $(STAMPS)/detail_place
	$(call stage,6_3_place,$(LAYOUT)/6_2_stitch.odb,detail_place.tcl)

# ---------------------------------------------------------------------------
# Spare cells and clock trees
# ---------------------------------------------------------------------------

$(STAMPS)/spares: $(PLACED).odb FORCE
	$(call stamp,spares,$(PLACED).def $(SDC) $(LAYOUT_SDC) flow/$(SPARE_SCRIPT)$(if $(SPARE_GRID), flow/spare_plan.py)$(if $(SPARE_GROUPS), $(SPARE_GROUPS)) flow/report.tcl flow/read.tcl,\
		$(SPARE_PLAN) $(SPARE_FLOP) $(SPARE_GATES) $(SPARE_TIE) $(SPARE_PITCH) \
		$(CLASSIFY_WINDOW) $(CLASSIFY_MAX_DENSITY) $(PLACE_DENSITY) $(GPL_ARGS)$(if $(SPARE_GRID), $(SPARE_GRID)))

$(LAYOUT)/7_spares.odb: $(STAMPS)/spares
	$(call stage,7_spares,$(PLACED).odb,$(SPARE_SCRIPT))

$(STAMPS)/cts: $(LAYOUT)/7_spares.odb FORCE
	$(call stamp,cts,$(LAYOUT)/7_spares.def $(SDC) $(LAYOUT_SDC) flow/cts.tcl flow/report.tcl flow/read.tcl,\
		$(CTS_LEAF_FANOUT) $(CTS_MAX_SKEW) $(SPARE_FLOP) $(SLEW_MARGIN) $(CAP_MARGIN) \
		$(SETUP_MARGIN) $(HOLD_MARGIN))

$(LAYOUT)/8_cts.odb: $(STAMPS)/cts
	$(call stage,8_cts,$(LAYOUT)/7_spares.odb,cts.tcl)

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

$(STAMPS)/global_route: $(LAYOUT)/8_cts.odb FORCE
	$(call stamp,global_route,$(LAYOUT)/8_cts.def $(SDC) $(LAYOUT_SDC) flow/global_route.tcl flow/report.tcl flow/read.tcl,\
		$(GRT_LAYER_ADJUST) $(GRT_SETUP_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(HOLD_MARGIN) \
		$(ANTENNA_CELL) $(ANTENNA_MARGIN))

# The router writes its congestion report only where it finds congestion
$(LAYOUT)/9_1_global_route.odb: $(STAMPS)/global_route
	@rm -f $(REPORTS)/9_1_global_route.congestion.rpt
	$(call stage,9_1_global_route,$(LAYOUT)/8_cts.odb,global_route.tcl)

$(STAMPS)/detail_route: $(LAYOUT)/9_1_global_route.odb FORCE
	$(call stamp,detail_route,$(LAYOUT)/9_1_global_route.def $(LAYOUT)/9_1_global_route.guide \
		$(SDC) $(LAYOUT_SDC) flow/detail_route.tcl flow/read.tcl,\
		$(DRT_END_ITERATION) $(DRT_TIME_LIMIT) $(HOLD_MARGIN) $(RCX_RULES))

# A revision may hold detailed routing until the global route is free of
# overflow
$(LAYOUT)/9_2_route.odb: $(STAMPS)/detail_route
	$(if $(GRT_MAX_OVERFLOW),$(global_route_gate))
	$(call stage,9_2_route,$(LAYOUT)/9_1_global_route.odb,detail_route.tcl)

# The changed revision takes its final database from the ECO instead, and
# revision C from a metal-only change of the changed revision
ifeq ($(VARIANT),eco)
include flow/eco.mk
else ifeq ($(VARIANT),metal)
include flow/metal.mk
else
SCAN_LOG     := $(LOGS)/6_2_stitch.log
CHECK_LAYOUT := $(LAYOUT)

$(STAMPS)/fill: $(LAYOUT)/9_2_route.odb FORCE
	$(call stamp,fill,$(LAYOUT)/9_2_route.def flow/fill.tcl flow/read.tcl,$(FILL_CELLS))

$(FINAL)/$(TOP).def: $(STAMPS)/fill
	$(call stage,9_3_fill,$(LAYOUT)/9_2_route.odb,fill.tcl)

$(FINAL)/$(TOP).def: export FINAL := $(FINAL)
endif

# Sign-off's frozen table holds TopMetal1 alone, because signal routes share
# Metal5 with the grid. The supply wiring of every layer is compared here.
ifdef FROZEN_START
ECO_CHECKS := grid-frozen $(CHANGE_CHECKS)

.PHONY: grid-frozen
grid-frozen: $(FINAL)/$(TOP).def
	$(PYTHON) scripts/check_grid_frozen.py --start $(FROZEN_START)/$(TOP).def --final $(FINAL)/$(TOP).def
endif

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

$(STAMPS)/gds: $(FINAL)/$(TOP).def FORCE
	$(call stamp,gds,$(FINAL)/$(TOP).def flow/gds.py,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(GDS_FILES) $(GDS_LAYER_MAP))

$(FINAL)/$(TOP).gds: $(STAMPS)/gds
	@echo "layout: gds"
	@$(PYTHON) flow/gds.py --def $(FINAL)/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
		--gds $(GDS_FILES) --map $(GDS_LAYER_MAP) --top $(TOP) --out $@ > $(LOGS)/gds.log 2>&1 \
		|| { tail -20 $(LOGS)/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each corner's parasitics and timing model come from a session of its own,
# on constraints without the slow driving cell.
VIEWS      := $(FLOW_BUILD)/views
VIEW_SDC   := $(VIEWS)/$(TOP)_views.sdc
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEWS)/$(TOP).lef \
              $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/$(TOP).v

views: $(VIEW_FILES)

$(VIEW_SDC): $(SDC)
	@mkdir -p $(VIEWS)
	sed '/set_driving_cell/d' $(SDC) > $@

$(VIEWS)/$(TOP)_%.lib: $(FINAL)/$(TOP).def $(VIEW_SDC) flow/views.tcl flow/scale_spef.py flow/reset_arcs.py \
		flow/settings.mk
	@echo "views: $*"
	@VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_RULES=$(VIEW_RULES) VIEW_CAP_SCALE=$(VIEW_CAP_$*) \
		VIEW_SDC=$(VIEW_SDC) VIEWS=$(VIEWS) FINAL=$(FINAL) PYTHON=$(PYTHON) \
		$(PNR) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
		|| { tail -20 $(LOGS)/views_$*.log; exit 1; }
	@grep "^views:\|^reset-arcs:" $(LOGS)/views_$*.log

$(VIEWS)/$(TOP)_shift.sdc: $(FINAL)/$(TOP).def flow/views.tcl constraints/dpp_shift.sdc
	@echo "views: shift constraints"
	@mkdir -p $(VIEWS)
	@VIEW_CORNER=shift VIEW_LIBS="$(VIEW_LIBS_typ)" VIEW_SDC=constraints/dpp_shift.sdc VIEWS=$(VIEWS) FINAL=$(FINAL) \
		$(PNR) flow/views.tcl > $(LOGS)/views_shift.log 2>&1 \
		|| { tail -20 $(LOGS)/views_shift.log; exit 1; }

$(VIEWS)/$(TOP).v: $(FINAL)/$(TOP).def
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(TOP).v $@

$(VIEWS)/$(TOP).lef: $(FINAL)/$(TOP).def flow/views.tcl
	@echo "views: abstract and constraints"
	@mkdir -p $(VIEWS)
	@VIEW_CORNER=abstract VIEW_LIBS="$(VIEW_LIBS_typ)" VIEW_SDC=$(SDC) VIEWS=$(VIEWS) FINAL=$(FINAL) \
		$(PNR) flow/views.tcl > $(LOGS)/views_abstract.log 2>&1 \
		|| { tail -20 $(LOGS)/views_abstract.log; exit 1; }

include flow/views_check.mk

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check: $(PLACED).odb
	$(PYTHON) scripts/check_floorplan.py --layout $(LAYOUT) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
		--settings flow/settings.mk
	$(if $(OUTLINE_REFERENCE),$(PYTHON) scripts/check_outline.py --reference $(OUTLINE_REFERENCE) --def $(PLACED).def)
	$(if $(PIN_ORDER_REFERENCE),$(PYTHON) scripts/check_outline.py --pin-order --reference $(PIN_ORDER_REFERENCE) \
		--def $(PLACED).def)

route-gate: $(LAYOUT)/9_1_global_route.odb
	$(global_route_gate)

# The floorplan and pin-order checks on broken copies of the placed layout
floorplan-faults: $(PLACED).odb
	$(PYTHON) tests/floorplan/check_faults.py --layout $(LAYOUT) --reference $(PIN_ORDER_REFERENCE) \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --settings flow/settings.mk

# Unconstrained endpoints, SDC objects that match nothing, illegal macros
# and unconnected supply pins fail the build.
placed-checks: STAGE_SDC = $(SDC)
placed-checks: $(PLACED).odb
	$(call stage,placed_checks,$(PLACED).odb,placed_checks.tcl)
	@if grep -HE "Warning: .*(not found|matches no|no objects)" $(LOGS)/*.log; then \
		echo "placed checks: a constraint matches nothing"; exit 1; fi

equiv: EQUIV_DIR = $(realpath $(FLOW_BUILD))/equiv
equiv: $(PLACED).odb
	$(equiv_command)

early: $(PLACED).odb
	$(SIGNOFF) run $(CONFIG) --early $(PLACED).def

# Sixteen colours keep the picture small enough for the README
image: $(PLACED).odb
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" DEF=$(PLACED).def \
		IMAGE=$(LAYOUT)/placed.png openroad -no_init -exit scripts/layout_image.tcl > $(LOGS)/image.log 2>&1
	convert $(LAYOUT)/placed.png -colors 16 PNG8:$(LAYOUT)/placed.png

image-final: $(FINAL)/$(TOP).def
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" DEF=$(FINAL)/$(TOP).def \
		MARKED=$(IMAGE_MARKED) IMAGE=$(FINAL)/routed.png openroad -no_init -exit scripts/routed_image.tcl > $(LOGS)/image_final.log 2>&1
	if [ -s $(FINAL)/routed.png.marks ]; then \
		convert $(FINAL)/routed.png -fill none -stroke white -strokewidth 2 \
			-draw "$$(awk '{ printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 4, $$2 }' $(FINAL)/routed.png.marks)" \
			$(FINAL)/routed.png; fi
	convert $(FINAL)/routed.png -colors 16 PNG8:$(FINAL)/routed.png

# ---------------------------------------------------------------------------
# Checks of the final layout
# ---------------------------------------------------------------------------

# Floorplan, chains and the built tree's leaves
final-check: $(FINAL)/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --layout $(CHECK_LAYOUT) --placed $(FINAL)/$(TOP).def \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --settings flow/settings.mk --built-tree $(FINAL_CHECK_ARGS)

# Insertion delay and skew of both clocks at every corner, one corner a
# session, on the views' parasitics
clock-check: $(VIEW_FILES)
	@status=0; \
	$(foreach corner,$(VIEW_CORNERS), \
		LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" DEF=$(FINAL)/$(TOP).def SDC=$(SDC) \
		LIBS="$(VIEW_LIBS_$(corner))" SPEF=$(VIEWS)/$(TOP)_$(corner).spef CORNER=$(corner) \
		CLOCKS="$(CLOCK_NAMES)" MAX_LATENCY=$(MAX_INSERTION) MAX_SKEW=$(MAX_SKEW) \
		openroad -no_init -exit scripts/check_clock_tree.tcl > $(LOGS)/clock_check_$(corner).log 2>&1; \
		grep -E "^(PASS|FAIL|      )" $(LOGS)/clock_check_$(corner).log; \
		grep -q "^PASS  clock tree" $(LOGS)/clock_check_$(corner).log || status=1;) \
	exit $$status

# TopMetal2 belongs to the chip
gds-check: $(FINAL)/$(TOP).gds
	$(PYTHON) scripts/check_gds_layers.py --gds $< --map $(GDS_LAYER_MAP) --layers $(CHIP_LAYERS)

# Chain lengths and clocks as the stitch stage built them
SCAN_SIM_DIR := $(FLOW_BUILD)/scan_sim
SCAN_LENGTHS  = $(shell sed -n 's/^stitch: chain \([0-9]*\) on [a-z_]*, \([0-9]*\) flops$$/+length\1=\2/p' \
                  $(SCAN_LOG))
SCAN_CLOCKS   = $(shell sed -n 's/^stitch: chain \([0-9]*\) on \([a-z_]*\), [0-9]* flops$$/+clock\1=\2/p' \
                  $(SCAN_LOG))

scan-sim: $(FINAL)/$(TOP).def
	$(scan_sim_command)

# ---------------------------------------------------------------------------
# Scan shift with the delays of the final layout
# ---------------------------------------------------------------------------

# Late delays at the slow corner and early ones at the fast corner
SCAN_SDF_CORNERS     := slow fast
SCAN_SDF_DELAYS_slow := max
SCAN_SDF_DELAYS_fast := min

# The shift constraints leave hold between the two clocks unchecked. In
# phase, fabric-side table data reaches the write port of u_bg_ram inside
# its hold window, so clk_fabric lags by half the 40 ns shift period.
# Revision C disables that SRAM in shift and runs both clocks in phase.
SCAN_FABRIC_PHASE ?= 20
SCAN_SIM_DEFINES  ?=
SCAN_SDF_ARGS = $(SCAN_LENGTHS) $(SCAN_CLOCKS) +fabric_phase=$(SCAN_FABRIC_PHASE) $(SCAN_CHECK_ARGS) \
                $(SCAN_SDF_CHECK_ARGS)

# Each corner's delays come from a session of its own on the view's
# parasitics. A warning before they are read in full, such as a net that
# the layout lacks, means that the SPEF does not belong to this layout.
$(FLOW_BUILD)/scan_sim_%/$(TOP).sdf: $(VIEWS)/$(TOP)_%.lib flow/sdf.tcl constraints/dpp_shift.sdc
	@mkdir -p $(@D)
	@echo "sdf: $*"
	@SDF_LIBS="$(VIEW_LIBS_$*)" SDF_SDC=constraints/dpp_shift.sdc SDF_SPEF=$(VIEWS)/$(TOP)_$*.spef \
		SDF_FILE=$@ FINAL=$(FINAL) $(PNR) flow/sdf.tcl > $(@D)/sdf.log 2>&1 \
		|| { tail -20 $(@D)/sdf.log; rm -f $@; exit 1; }
	@if sed -n '1,/^sdf: parasitics read/p' $(@D)/sdf.log | grep -m 5 WARNING; then \
		rm -f $@; echo "sdf: $*: warnings, see $(@D)/sdf.log"; exit 1; fi

scan-sim-sdf: $(foreach corner,$(SCAN_SDF_CORNERS),$(FLOW_BUILD)/scan_sim_$(corner)/$(TOP).sdf)
	$(scan_sim_sdf_command)

# ---------------------------------------------------------------------------
# Four-state simulation after reset
# ---------------------------------------------------------------------------

XPROP_DIR         := $(FLOW_BUILD)/xprop
XPROP_NETLIST_DIR := $(FLOW_BUILD)/xprop_netlist
XPROP_FAULT_DIR   := $(FLOW_BUILD)/xprop_fault

xprop:
	$(call xprop_command,$(XPROP_DIR),$(RTL_FILES),rtl)

xprop-netlist: $(FINAL)/$(TOP).def
	$(call xprop_command,$(XPROP_NETLIST_DIR),$(FINAL)/$(TOP).v,netlist)

# A copy of the RTL whose res_valid register has lost its reset
xprop-fault:
	@rm -rf $(XPROP_FAULT_DIR) && mkdir -p $(XPROP_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(XPROP_FAULT_DIR)/rtl/
	@sed -i '/always_ff @(posedge clk_fabric or negedge rst_fabric_n)/,/end else if (load) begin/{s/ or negedge rst_fabric_n//;/if (!rst_fabric_n)/d;/res_valid <= 1.b0;/d;s/end else if (load)/if (load)/}' \
		$(XPROP_FAULT_DIR)/rtl/dpp_result_fifo.sv
	@diff -u rtl/dpp_result_fifo.sv $(XPROP_FAULT_DIR)/rtl/dpp_result_fifo.sv > $(XPROP_FAULT_DIR)/fault.diff; \
		grep -q "^+  always_ff @(posedge clk_fabric) begin" $(XPROP_FAULT_DIR)/fault.diff \
		|| { echo "xprop fault: the reset of res_valid was not found"; exit 1; }
	$(call xprop_fault_command,$(XPROP_FAULT_DIR)/sim,$(addprefix $(XPROP_FAULT_DIR)/,$(RTL_FILES)),res_valid)

# A revision built on every layer keeps another's outline or at least its
# pin edges and order, and spreads its spares over the core
.PHONY: outline-check pin-order-check spare-check route-gate floorplan-faults
outline-check: $(FINAL)/$(TOP).def
	$(PYTHON) scripts/check_outline.py --reference $(OUTLINE_REFERENCE) --def $<

pin-order-check: $(FINAL)/$(TOP).def
	$(PYTHON) scripts/check_outline.py --pin-order --reference $(PIN_ORDER_REFERENCE) --def $<

spare-check: $(FINAL)/$(TOP).def
	$(PYTHON) scripts/check_spares.py --def $< --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
		--flop $(SPARE_FLOP) --gates $(SPARE_GATES) --radius $(SPARE_RADIUS) --max-share $(SPARE_SHARE)

own-checks:
	@status=0; \
	for target in final-check clock-check gds-check views-check scan-sim scan-sim-sdf xprop xprop-netlist $(ECO_CHECKS) \
			$(REVISION_CHECKS); do \
		$(MAKE) --no-print-directory $$target || { echo "own check $$target: FAIL"; status=1; }; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# One revision to GDS and views, its whole sign-off under the release bars
# and the own checks
layout-variant: $(SYNTH_NETLIST) $(FINAL)/$(TOP).gds views

signoff-run: layout-variant
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --release --out $(BUILD)/signoff/$(VARIANT)

signoff-variant: layout-variant
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The checks whose figures runs/signoff.csv records, run apart because a
# release run only compares with the record
RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals

record-variant: $(SYNTH_NETLIST) $(FINAL)/$(TOP).gds views
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --record --only $(RECORD_CHECKS) \
		--out $(BUILD)/signoff/record-$(VARIANT)

# ---------------------------------------------------------------------------
# Detailed routing passes by region
# ---------------------------------------------------------------------------

# Detailed routing again from the global route, in a folder of its own, with
# each pass's markers placed in the floorplan. The router writes no report of
# its first pass, so pass 0 is counted from the logs and placed by a check of
# the routes that the pass left.
ROUTE_PASSES     := $(FLOW_BUILD)/route_passes
ROUTE_PASSES_DB  := $(LAYOUT)/9_1_global_route.odb
ROUTE_PASSES_LOG := $(LOGS)/9_2_route.log

.PHONY: route-passes route-passes-fault

# The stage's layout, log and report folders all point at its own folder,
# so that no file of the layout folder changes
route-passes: LAYOUT  := $(ROUTE_PASSES)
route-passes: LOGS    := $(ROUTE_PASSES)
route-passes: REPORTS := $(ROUTE_PASSES)
route-passes:
	@test -f $(ROUTE_PASSES_DB) || { echo "route-passes: $(ROUTE_PASSES_DB) is missing"; exit 1; }
	@rm -rf $(ROUTE_PASSES)
	$(call stage,route_passes,$(ROUTE_PASSES_DB),route_passes.tcl)
	$(call stage,route_passes_check,$(ROUTE_PASSES)/route_passes_snapshots/drt_iter0.odb,route_passes_check.tcl)
	@rm -rf $(ROUTE_PASSES)/route_passes_snapshots
	$(PYTHON) scripts/route_passes.py --reports $(ROUTE_PASSES)/route_passes.drc.rpt --first-pass 1 \
		--recheck $(ROUTE_PASSES)/route_passes_check.rpt \
		--log $(ROUTE_PASSES)/route_passes.log $(if $(wildcard $(ROUTE_PASSES_LOG)),--log $(ROUTE_PASSES_LOG)) \
		--def $(basename $(ROUTE_PASSES_DB)).def --lef $(SRAM_LEFS) --out $(ROUTE_PASSES)/passes.txt

route-passes-fault:
	$(PYTHON) tests/route_passes/check_route_passes.py

# ---------------------------------------------------------------------------
# Hop slack
# ---------------------------------------------------------------------------

# Slack and length of the data path's hops between units and FFT stages, on
# the global route, on another stage's database or on a final layout with
# its slow parasitics
HOP_DB   ?= $(LAYOUT)/9_1_global_route.odb
HOP_SPEF ?=
HOPS   ?= window_to_fft    u_window.*           u_fft.stage_* \
          fft_in_to_s1     u_fft.stage_*        u_fft.g_stage[1].* \
          s1_to_s2         u_fft.g_stage[1].*   u_fft.g_stage[2].* \
          s2_to_s3         u_fft.g_stage[2].*   u_fft.g_stage[3].* \
          s3_to_s4         u_fft.g_stage[3].*   u_fft.g_stage[4].* \
          s4_to_s5         u_fft.g_stage[4].*   u_fft.g_stage[5].* \
          fft_to_bitrev    u_fft.*              u_bitrev.* \
          bitrev_to_power  u_bitrev.*           u_power.* \
          power_to_accum   u_power.*            u_accum.* \
          accum_to_norm    u_accum.*            u_normalize.* \
          norm_to_classify u_normalize.*        u_classify.* \
          classify_loop    u_classify.*         u_classify.* \
          classify_to_fit  u_classify.*         u_windfit.* \
          fit_to_fifo      u_windfit.*          u_fabric.u_result_fifo.*

.PHONY: hop-slack
hop-slack:
	@mkdir -p $(LOGS)
	@IN_DB=$(HOP_DB) HOP_SPEF=$(HOP_SPEF) STAGE=hop_slack SDC=$(SDC) HOPS='$(HOPS)' $(PNR) $(FLOW_DIR)/hop_slack.tcl \
		> $(LOGS)/hop_slack.log 2>&1 || { tail -20 $(LOGS)/hop_slack.log; exit 1; }
	@sed -n '/^hop  /,$$p' $(LOGS)/hop_slack.log | grep -v '^\['

# A vectorless power figure of the placed design, to compare floorplans
.PHONY: power-estimate
power-estimate: $(PLACED).odb
	@mkdir -p $(LOGS) $(REPORTS)
	@IN_DB=$(PLACED).odb STAGE=power_estimate SDC=$(SDC) $(PNR) $(FLOW_DIR)/power_estimate.tcl \
		> $(LOGS)/power_estimate.log 2>&1 || { tail -20 $(LOGS)/power_estimate.log; exit 1; }
	@grep "^power estimate:" $(LOGS)/power_estimate.log

# Standard-cell density in each region of a floorplan that names them
.PHONY: region-density
region-density: $(PLACED).odb
	$(PYTHON) scripts/region_density.py --def $(or $(DENSITY_DEF),$(PLACED).def) \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --regions $(SQ_REGIONS)
