# ---------------------------------------------------------------------------
# flow.mk  Layout stages from netlist to placed design
# ---------------------------------------------------------------------------

include flow/settings.mk

FLOW_BUILD    ?= $(BUILD)/$(VARIANT)
SYNTH_DIR     := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT        := $(FLOW_BUILD)/layout
STAMPS        := $(LAYOUT)/stamps
LOGS          := $(LAYOUT)/logs
REPORTS       := $(LAYOUT)/reports
PLACED        := $(LAYOUT)/6_3_place

export PDK_REF PLATFORM_DIR TECH_LEF CELL_LEF SRAM_MACROS SRAM_LEFS SLOW_LIBS FAST_LIBS
export TOP SDC PLACE_SITE TIE_CELLS THREADS REPORTS
export MACRO_CHANNEL MACRO_HALO MACRO_PIN_HALO UPPER_BAND_UNITS
export PDN_RAIL_WIDTH PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM1_OFFSET PDN_SRAM_WIDTH PDN_SRAM_PITCH PDN_SRAM_OFFSET
export SCAN_SWAP SCAN_CELLS SCAN_CHAIN_PLAN SCAN_BAND SCAN_ASYNC_PORTS SCAN_GATE_CELL
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_ARGS SLEW_MARGIN CAP_MARGIN SETUP_MARGIN
export FLOW_DIR := flow

.PHONY: synth floorplan macros pins pdn scan place check placed-checks early equiv image FORCE

synth:     $(SYNTH_NETLIST)
floorplan: $(LAYOUT)/1_floorplan.odb
macros:    $(LAYOUT)/2_macros.odb
pins:      $(LAYOUT)/3_pins.odb
pdn:       $(LAYOUT)/4_pdn.odb
scan:      $(LAYOUT)/5_scan.odb
place:     $(PLACED).odb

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

# Runs one layout stage and keeps its log
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "layout: $(1)"
	@IN_DB=$(2) OUT=$(LAYOUT)/$(1) STAGE=$(1) $(PNR) $(FLOW_DIR)/$(3) > $(LOGS)/$(1).log 2>&1 \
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
	$(call stamp,floorplan,$(SYNTH_NETLIST) $(SDC) flow/floorplan.py flow/floorplan.tcl flow/read.tcl,\
		$(CORE_UTILIZATION) $(DIE_RATIO) $(MARGIN_STEPS) $(SITE_SIZE) $(SCAN_SWAP) \
		$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SLOW_LIBS) $(FAST_LIBS))

$(LAYOUT)/1_floorplan.odb: $(STAMPS)/floorplan
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEF) $(SRAM_LEFS) \
		--scan-swap "$(SCAN_SWAP)" --utilization $(CORE_UTILIZATION) --ratio $(DIE_RATIO) \
		--margin-steps $(MARGIN_STEPS) --site $(SITE_SIZE) --out $(LAYOUT)/floorplan_sizes.tcl
	$(call stage,1_floorplan,,floorplan.tcl)

$(LAYOUT)/1_floorplan.odb: export NETLIST         = $(SYNTH_NETLIST)
$(LAYOUT)/1_floorplan.odb: export FLOORPLAN_SIZES = $(LAYOUT)/floorplan_sizes.tcl

# ---------------------------------------------------------------------------
# Macros, pins and power grid
# ---------------------------------------------------------------------------

$(STAMPS)/macros: $(LAYOUT)/1_floorplan.odb FORCE
	$(call stamp,macros,$(LAYOUT)/1_floorplan.def flow/macros.tcl flow/read.tcl,\
		$(MACRO_CHANNEL) $(MACRO_HALO) $(MACRO_PIN_HALO) $(UPPER_BAND_UNITS))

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
	$(call stamp,global_place,$(LAYOUT)/5_scan.def $(SDC) flow/global_place.tcl flow/report.tcl flow/read.tcl,\
		$(PLACE_DENSITY) $(GPL_ARGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(LAYOUT)/6_1_global.odb: $(STAMPS)/global_place
	$(call stage,6_1_global,$(LAYOUT)/5_scan.odb,global_place.tcl)

$(STAMPS)/stitch: $(LAYOUT)/6_1_global.odb FORCE
	$(call stamp,stitch,$(LAYOUT)/6_1_global.def flow/stitch.tcl flow/read.tcl,\
		$(SCAN_CHAIN_PLAN) $(SCAN_BAND) $(SCAN_ASYNC_PORTS) $(SCAN_GATE_CELL) $(TIE_CELLS))

$(LAYOUT)/6_2_stitch.odb: $(STAMPS)/stitch
	$(call stage,6_2_stitch,$(LAYOUT)/6_1_global.odb,stitch.tcl)

$(STAMPS)/detail_place: $(LAYOUT)/6_2_stitch.odb FORCE
	$(call stamp,detail_place,$(LAYOUT)/6_2_stitch.def $(SDC) flow/detail_place.tcl flow/report.tcl flow/read.tcl,\
		$(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_MARGIN))

$(PLACED).odb: $(STAMPS)/detail_place
	$(call stage,6_3_place,$(LAYOUT)/6_2_stitch.odb,detail_place.tcl)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check: $(PLACED).odb
	$(PYTHON) scripts/check_floorplan.py --layout $(LAYOUT) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
		--settings flow/settings.mk

# Unconstrained endpoints, SDC objects that match nothing, illegal macros
# and unconnected supply pins fail the build.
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
