# ---------------------------------------------------------------------------
# eco.mk  Functional change as an ECO on the routed base database
# ---------------------------------------------------------------------------

BASE_FINAL := $(BUILD)/base/final
BASE_STAMP := $(BUILD)/base/layout/stamps/fill
ECO_DIR    := $(FLOW_BUILD)/eco
ECO_DELTA  := $(ECO_DIR)/dpp_eco_delta.v
ECO_EDITS  := $(ECO_DIR)/edits.tcl
SCAN_LOG   := $(LOGS)/eco_chains.log

# The floorplan checks read the base's stages, and a leaf may take sinks up
# to the kit's fanout limit after the change
CHECK_LAYOUT     := $(BUILD)/base/layout

# The routed picture marks the new cells and the spares put to use
IMAGE_MARKED     := $(LAYOUT)/eco.cells
FINAL_CHECK_ARGS := --leaf-limit $(MAX_FANOUT)

# The logic the change adds, synthesized alone
$(STAMPS)/eco_delta: FORCE
	$(call stamp,eco_delta,eco/dpp_eco_delta.sv tools/eco_delta.tcl,\
		$(ECO_DELTA_PERIOD) $(SLOW_LIBS) $(SYNTH_DONT_USE))

$(ECO_DELTA): $(STAMPS)/eco_delta
	$(eco_delta_command)

# New flops, their leaves and chains, spares and the delta's connections
$(STAMPS)/eco_plan: $(ECO_DELTA) FORCE
	$(call stamp,eco_plan,$(BASE_FINAL)/$(TOP).v $(BASE_FINAL)/$(TOP).def $(ECO_DELTA) flow/eco_plan.py,\
		$(ECO_SPARE_RADIUS))

$(ECO_EDITS): $(STAMPS)/eco_plan
	@mkdir -p $(LOGS)
	@echo "layout: eco plan"
	@$(PYTHON) flow/eco_plan.py --netlist $(BASE_FINAL)/$(TOP).v --def $(BASE_FINAL)/$(TOP).def \
		--delta $(ECO_DELTA) --spare-radius $(ECO_SPARE_RADIUS) --out $@ \
		--report $(LOGS)/eco_plan.log --chains $(SCAN_LOG)

# Edits, legal places for the new cells, routing of the touched nets, fill
$(STAMPS)/eco: $(ECO_EDITS) FORCE
	$(call stamp,eco,$(ECO_EDITS) $(BASE_FINAL)/$(TOP).def $(SDC) $(LAYOUT_SDC) flow/eco.tcl flow/eco_edits.tcl flow/read.tcl,\
		$(GRT_LAYER_ADJUST) $(ANTENNA_CELL) $(ANTENNA_MARGIN) $(DRT_END_ITERATION) $(DRT_TIME_LIMIT) \
		$(RCX_RULES) $(FILL_CELLS) $(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(FINAL)/$(TOP).def: $(STAMPS)/eco
	$(call stage,eco,$(BASE_FINAL)/$(TOP).odb,eco.tcl)

$(FINAL)/$(TOP).def: export FINAL     := $(FINAL)
$(FINAL)/$(TOP).def: export ECO_EDITS := $(ECO_EDITS)
$(FINAL)/$(TOP).def: export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN)

# Own checks of the change against the routed base
FROZEN_START := $(BASE_FINAL)
