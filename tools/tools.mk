# ---------------------------------------------------------------------------
# tools.mk  Tool command lines of the flow
# ---------------------------------------------------------------------------

PNR        = laypnr -threads $(THREADS) -exit
SYNTH      = gatesyn
EQUIV      = eqcheck
EQUIV_WALL = 3600

# Placer repair that also reaches ports under case analysis
REPAIR_DESIGN_HOOK = tools/hooks/repair_case_ports.tcl
export REPAIR_DESIGN_HOOK

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

define synth_command
	@mkdir -p $(SYNTH_DIR)/reports
	@rm -rf $(SYNTH_DIR)/stages
	@echo "synth: $(TOP)"
	@RTL_FILES="$(RTL_FILES)" NETLIST=$(SYNTH_NETLIST) STAGES=$(SYNTH_DIR)/stages \
		SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(SYNTH_DIR)/synth.log
endef

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------------------

# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real folder with its inputs one level below. Scan outputs
# exist only in the netlist and are taken off both sides.
define equiv_command
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/drop_ports.py $(PLACED).v --ports scan_out > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_sample, clk_fabric]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml
endef

# ---------------------------------------------------------------------------
# Scan shift simulation of the final netlist
# ---------------------------------------------------------------------------

SIM = poppy

# The kit's cell models run without their specify blocks, whose delays and
# limits are all zero.
define scan_sim_command
	@mkdir -p $(SCAN_SIM_DIR)
	@echo "scan-sim: $(words $(SCAN_LENGTHS)) chains"
	@cd $(SCAN_SIM_DIR) && $(SIM) sim -nospecify --top dpp_scan_tb $(SIM_MODELS) \
		$(abspath $(FINAL)/$(TOP).v) $(abspath tests/scan/dpp_scan_tb.sv) $(SCAN_LENGTHS) > sim.log 2>&1 \
		|| { tail -20 sim.log; exit 1; }
	@grep "^scan: chain" $(SCAN_SIM_DIR)/sim.log
endef
