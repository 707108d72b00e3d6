# ---------------------------------------------------------------------------
# views_check.mk  Hand-off views read back at a stand-in top
# ---------------------------------------------------------------------------

VIEWS_CHECK       := $(FLOW_BUILD)/views_check
VIEWS_CHECK_FAULT := $(FLOW_BUILD)/views_check_fault
VIEWS_PORTS       := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).ports.rpt)

# Pins keep the base's edges and order unless a revision gives its own
VIEWS_REFERENCE ?= $(BUILD)/base/final/$(TOP).def

# The stand-in die leaves this margin round the block, on the grid of the
# sites and the tracks
VIEWS_MARGIN := 100.8

# Largest difference between a figure through the model and the block's
# own (integration notes, section 8)
VIEWS_TOLERANCE := 0.020

# Pin and arc of the two broken copies
VIEWS_FAULT_PIN := adc_valid
VIEWS_FAULT_ARC := mark_valid

.PHONY: views-check views-check-faults

# Each corner's session writes its port figures beside its model
$(VIEWS_PORTS): $(VIEWS)/$(TOP)_%.ports.rpt: $(VIEWS)/$(TOP)_%.lib ;

# Runs the read-back in folder $(1) on abstract $(2) and the models in
# folder $(3), one corner a session, and keeps the verdict in check.log
define views_check_run
	@rm -rf $(1) && mkdir -p $(1)
	@for corner in $(VIEW_CORNERS); do \
		$(PYTHON) flow/views_top.py --netlist $(VIEWS)/$(TOP).v --sdc $(VIEWS)/$(TOP)_func.sdc \
			--ports $(VIEWS)/$(TOP)_$$corner.ports.rpt --module $(TOP) \
			--out-netlist $(1)/$(TOP)_top.v --out-sdc $(1)/$(TOP)_top_$$corner.sdc > $(1)/top_$$corner.log 2>&1 \
			|| { cat $(1)/top_$$corner.log; exit 1; }; \
		CHECK_LEF=$(2) CHECK_LIB=$(3)/$(TOP)_$$corner.lib CHECK_NETLIST=$(1)/$(TOP)_top.v CHECK_TOP=$(TOP)_top \
			CHECK_INSTANCE=u_$(TOP) CHECK_MARGIN=$(VIEWS_MARGIN) CHECK_SDC=$(1)/$(TOP)_top_$$corner.sdc \
			CHECK_REPORT=$(1)/top_$$corner.rpt $(PNR) flow/views_check.tcl >> $(1)/top_$$corner.log 2>&1 \
			|| { tail -20 $(1)/top_$$corner.log; exit 1; }; \
	done
	@cd scripts && $(PYTHON) check_views.py --netlist $(abspath $(VIEWS)/$(TOP).v) \
		--top $(foreach corner,$(VIEW_CORNERS),$(abspath $(1)/top_$(corner).rpt)) \
		--block $(abspath $(VIEWS_PORTS)) --def $(abspath $(FINAL)/$(TOP).def) \
		--reference $(abspath $(VIEWS_REFERENCE)) --gds $(abspath $(FINAL)/$(TOP).gds) --map $(GDS_LAYER_MAP) \
		--margin $(VIEWS_MARGIN) --tolerance $(VIEWS_TOLERANCE) > $(abspath $(1))/check.log 2>&1; \
		echo $$? > $(abspath $(1))/exit_code
endef

views-check: $(VIEW_FILES) $(VIEWS_PORTS) $(FINAL)/$(TOP).gds
	@echo "views-check: $(VARIANT)"
	$(call views_check_run,$(VIEWS_CHECK),$(VIEWS)/$(TOP).lef,$(VIEWS))
	@cat $(VIEWS_CHECK)/check.log
	@status=0; \
	if [ "$$(cat $(VIEWS_CHECK)/exit_code)" = 0 ] && ! grep -q "^FAIL" $(VIEWS_CHECK)/check.log; then \
		echo "views-check: PASS"; else echo "views-check: FAIL"; status=1; fi; \
	$(MAKE) --no-print-directory views-check-faults || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Broken copies
# ---------------------------------------------------------------------------

# A copy of the abstract whose pin $(VIEWS_FAULT_PIN) moves to the north
# edge, and a copy of the slow model without the setup arc of
# $(VIEWS_FAULT_ARC). Each must fail for its own reason.
views-check-faults: $(VIEW_FILES) $(VIEWS_PORTS) $(FINAL)/$(TOP).gds
	@rm -rf $(VIEWS_CHECK_FAULT) && mkdir -p $(VIEWS_CHECK_FAULT)/models
	@awk -v pin=$(VIEWS_FAULT_PIN) '/^ *SIZE / { height = $$4 } \
		$$0 == "  PIN " pin { inside = 1 } \
		inside && /^ *RECT / { $$0 = sprintf("        RECT  1000 %.2f 1000.2 %.2f ;", height - 0.72, height) } \
		$$0 == "  END " pin { inside = 0 } { print }' $(VIEWS)/$(TOP).lef > $(VIEWS_CHECK_FAULT)/$(TOP).lef
	@cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEWS_CHECK_FAULT)/models/
	@awk -v pin='pin("$(VIEWS_FAULT_ARC)")' 'index($$0, pin) { inside = 1 } \
		inside && /^      timing\(\) \{/ { group = $$0 "\n"; held = 1; next } \
		held { group = group $$0 "\n"; if ($$0 ~ /^      \}$$/) { held = 0; \
			if (group !~ /timing_type : setup_rising/) printf "%s", group } next } \
		inside && /^    \}$$/ { inside = 0 } { print }' $(VIEWS)/$(TOP)_slow.lib > $(VIEWS_CHECK_FAULT)/models/$(TOP)_slow.lib
	@diff $(VIEWS)/$(TOP).lef $(VIEWS_CHECK_FAULT)/$(TOP).lef > $(VIEWS_CHECK_FAULT)/lef.diff; \
		[ "$$(grep -c '^>' $(VIEWS_CHECK_FAULT)/lef.diff)" = 1 ] \
		|| { echo "views-check fault: pin $(VIEWS_FAULT_PIN) not found once in the abstract"; exit 1; }
	@diff $(VIEWS)/$(TOP)_slow.lib $(VIEWS_CHECK_FAULT)/models/$(TOP)_slow.lib > $(VIEWS_CHECK_FAULT)/lib.diff; \
		grep -q "^< *timing_type : setup_rising" $(VIEWS_CHECK_FAULT)/lib.diff \
		&& [ "$$(grep -c '^< *timing() {' $(VIEWS_CHECK_FAULT)/lib.diff)" = 1 ] \
		|| { echo "views-check fault: one setup arc of $(VIEWS_FAULT_ARC) not found"; exit 1; }
	@echo "views-check: fault pin $(VIEWS_FAULT_PIN) on the north edge"
	$(call views_check_run,$(VIEWS_CHECK_FAULT)/edge,$(VIEWS_CHECK_FAULT)/$(TOP).lef,$(VIEWS))
	@grep -E "^FAIL|$(VIEWS_FAULT_PIN)" $(VIEWS_CHECK_FAULT)/edge/check.log || true
	@if [ "$$(cat $(VIEWS_CHECK_FAULT)/edge/exit_code)" = 1 ] \
		&& grep -q "^FAIL  lef/pin_edges .*$(VIEWS_FAULT_PIN) on the north edge, reference [a-z]*" \
			$(VIEWS_CHECK_FAULT)/edge/check.log; then \
		echo "views-check fault pin on the north edge: detected, PASS"; \
	else tail -20 $(VIEWS_CHECK_FAULT)/edge/check.log; echo "views-check fault pin on the north edge: missed, FAIL"; \
		exit 1; fi
	@echo "views-check: fault setup arc of $(VIEWS_FAULT_ARC) removed"
	$(call views_check_run,$(VIEWS_CHECK_FAULT)/arc,$(VIEWS)/$(TOP).lef,$(VIEWS_CHECK_FAULT)/models)
	@grep -E "^FAIL|$(VIEWS_FAULT_ARC)" $(VIEWS_CHECK_FAULT)/arc/check.log || true
	@if [ "$$(cat $(VIEWS_CHECK_FAULT)/arc/exit_code)" = 1 ] \
		&& grep -q "^FAIL  timing/slow " $(VIEWS_CHECK_FAULT)/arc/check.log \
		&& grep -q "^ *slow *$(VIEWS_FAULT_ARC) setup slack: block [-0-9.]*, top none$$" \
			$(VIEWS_CHECK_FAULT)/arc/check.log; then \
		echo "views-check fault arc removed: detected, PASS"; \
	else tail -20 $(VIEWS_CHECK_FAULT)/arc/check.log; echo "views-check fault arc removed: missed, FAIL"; \
		exit 1; fi
