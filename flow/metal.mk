# ---------------------------------------------------------------------------
# metal.mk  Revision C as a metal-only change of the changed revision
# ---------------------------------------------------------------------------

START_FINAL  := $(BUILD)/eco/final
METAL_DIR    := $(FLOW_BUILD)/metal
METAL_EDITS  := $(METAL_DIR)/edits.tcl
METAL_SLACK  := $(METAL_DIR)/slack.txt
SCAN_LOG     := $(LOGS)/metal_chains.log
SCAN_ORDER   := $(LOGS)/metal_chain_order.txt

# The floorplan checks read the base's stages, and a leaf may take sinks up
# to the kit's fanout limit
CHECK_LAYOUT     := $(BUILD)/base/layout
FINAL_CHECK_ARGS := --leaf-limit $(MAX_FANOUT)
IMAGE_MARKED     := $(LAYOUT)/metal.cells

# u_bg_ram is disabled in shift, so the timed shift runs both clocks in
# phase. Both shifts check that its enable stays low, and the timed one
# also toggles scan_en around captures of clk_sample alone.
SCAN_FABRIC_PHASE   := 0
SCAN_CHECK_ARGS     := +bg_ram_off
SCAN_SDF_CHECK_ARGS := +enable_edges=8

# Setup slack of the start's register outputs, for the moved scan link
$(STAMPS)/metal_slack: FORCE
	$(call stamp,metal_slack,$(START_FINAL)/$(TOP).def $(SDC) flow/metal_slack.tcl flow/read.tcl,$(RCX_RULES))

$(METAL_SLACK): $(STAMPS)/metal_slack
	@mkdir -p $(@D) $(LOGS)
	@echo "layout: metal slack"
	@IN_DB=$(START_FINAL)/$(TOP).odb SDC=$(SDC) SLACK_FILE=$@ $(PNR) $(FLOW_DIR)/metal_slack.tcl \
		> $(LOGS)/metal_slack.log 2>&1 || { tail -20 $(LOGS)/metal_slack.log; exit 1; }

# Spare cells and links from a comparison of the routed netlist with the
# new RTL's synthesis
$(STAMPS)/metal_plan: $(METAL_SLACK) $(SYNTH_NETLIST) FORCE
	$(call stamp,metal_plan,$(START_FINAL)/$(TOP).v $(START_FINAL)/$(TOP).def $(SYNTH_NETLIST) $(METAL_SLACK) \
		flow/metal_plan.py flow/eco_plan.py,$(METAL_RELINK) $(METAL_LINK_RADIUS) $(METAL_REACH) $(METAL_SOLVER) $(SLOW_LIBS))

$(METAL_EDITS): $(STAMPS)/metal_plan
	@mkdir -p $(LOGS)
	@echo "layout: metal plan"
	@$(PYTHON) flow/metal_plan.py --netlist $(START_FINAL)/$(TOP).v --def $(START_FINAL)/$(TOP).def \
		--reference $(SYNTH_NETLIST) --liberty $(SLOW_LIBS) --slack $(METAL_SLACK) \
		--relink '$(METAL_RELINK)' --radius $(METAL_LINK_RADIUS) --reach $(METAL_REACH) \
		--solver "$(METAL_SOLVER)" --proofs $(METAL_DIR)/proofs \
		--chains $(SCAN_LOG) --order $(SCAN_ORDER) --out $@ --report $(LOGS)/metal_plan.log

# Rewiring, routing of the touched nets, antenna check and timing
$(STAMPS)/metal: $(METAL_EDITS) FORCE
	$(call stamp,metal,$(METAL_EDITS) $(START_FINAL)/$(TOP).def $(SDC) $(LAYOUT_SDC) flow/metal.tcl flow/eco_edits.tcl flow/read.tcl,\
		$(GRT_LAYER_ADJUST) $(DRT_END_ITERATION) $(DRT_TIME_LIMIT) $(RCX_RULES) $(FILL_CELLS))

$(FINAL)/$(TOP).def: $(STAMPS)/metal
	$(call stage,metal,$(START_FINAL)/$(TOP).odb,metal.tcl)

$(FINAL)/$(TOP).def: export FINAL       := $(FINAL)
$(FINAL)/$(TOP).def: export METAL_EDITS := $(METAL_EDITS)

FROZEN_START := $(START_FINAL)

# The moved link changes the order of two chains, which the shift
# simulation cannot see, so the final netlist's chains are traced
CHANGE_CHECKS := chain-order

.PHONY: chain-order
chain-order: $(FINAL)/$(TOP).def
	$(PYTHON) scripts/check_chain_order.py --netlist $(FINAL)/$(TOP).v --order $(SCAN_ORDER)
