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
	@cd $(SCAN_SIM_DIR) && $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) \
		--top dpp_scan_tb $(SIM_MODELS) $(abspath $(FINAL)/$(TOP).v) $(abspath tests/scan/dpp_scan_tb.sv) \
		$(SCAN_SIM_DEFINES) $(SCAN_LENGTHS) $(SCAN_CLOCKS) $(SCAN_CHECK_ARGS) > sim.log 2>&1 \
		|| { tail -20 sim.log; exit 1; }
	@grep "^scan: " $(SCAN_SIM_DIR)/sim.log
endef

# The same shift on the delays of each corner's SDF. A run that hangs is
# stopped after half an hour and fails.
define scan_sim_sdf_command
	@status=0; \
	$(foreach corner,$(SCAN_SDF_CORNERS), \
		echo "scan-sim-sdf: $(corner), $(words $(SCAN_LENGTHS)) chains"; \
		rm -f $(addprefix $(FLOW_BUILD)/scan_sim_$(corner)/,sim.log exit_code violations.tsv); \
		(cd $(FLOW_BUILD)/scan_sim_$(corner) && timeout 1800 $(SIM) sim --threads $(THREADS) \
			--build-threads $(THREADS) --top dpp_scan_tb -sdf_mtm $(SCAN_SDF_DELAYS_$(corner)) \
			-sdf dpp_scan_tb.dut=$(TOP).sdf -sdf_port_wires +neg_tchk -tchk_xgen -tchk_report violations.tsv \
			$(SIM_MODELS) $(abspath $(FINAL)/$(TOP).v tests/scan/dpp_scan_tb.sv) $(SCAN_SIM_DEFINES) $(SCAN_SDF_ARGS) \
			> sim.log 2>&1); \
		echo $$? > $(FLOW_BUILD)/scan_sim_$(corner)/exit_code; \
		grep "^scan: " $(FLOW_BUILD)/scan_sim_$(corner)/sim.log; \
		$(PYTHON) tools/check_sdf_run.py --folder $(FLOW_BUILD)/scan_sim_$(corner) \
			--sdf $(FLOW_BUILD)/scan_sim_$(corner)/$(TOP).sdf --name "scan-sim-sdf $(corner)" || status=1;) \
	exit $$status
endef

# ---------------------------------------------------------------------------
# Four-state simulation after reset
# ---------------------------------------------------------------------------

XPROP_BENCH = tests/xprop/dpp_xprop_tb.sv

# Runs the bench in folder $(1) on the design files $(2) and keeps the log
# and the exit code. Registers and memory words start unknown, and the cell
# models run without their specify blocks, as in the scan shift run.
define xprop_sim
	@rm -rf $(1) && mkdir -p $(1)
	@cd $(1) && { $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top dpp_xprop_tb \
		$(SIM_MODELS) $(abspath $(2) $(XPROP_BENCH)) > sim.log 2>&1; echo $$? > exit_code; }
endef

# Run $(3) passes on exit code 0 with the bench's PASS line
define xprop_command
	@echo "xprop: $(3)"
	$(call xprop_sim,$(1),$(2))
	@grep -E "^xprop: ([0-9]* records|unknown cycles)" $(1)/sim.log || true
	@if [ "$$(cat $(1)/exit_code)" = 0 ] && grep -q "^xprop: PASS" $(1)/sim.log; then \
		echo "xprop $(3): PASS"; else tail -20 $(1)/sim.log; echo "xprop $(3): FAIL"; exit 1; fi
endef

# A design with a fault passes only if the bench fails on the unknown
# res_valid
define xprop_fault_command
	@echo "xprop: fault $(3)"
	$(call xprop_sim,$(1),$(2))
	@grep -m 4 "xprop: .*unknown" $(1)/sim.log || true
	@if [ "$$(cat $(1)/exit_code)" != 0 ] && grep -q "^xprop: FAIL" $(1)/sim.log \
		&& grep -q "xprop: .*res_valid unknown after reset" $(1)/sim.log; then \
		echo "xprop fault $(3): detected, PASS"; else tail -20 $(1)/sim.log; echo "xprop fault $(3): missed, FAIL"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Size of each unit synthesized alone
# ---------------------------------------------------------------------------

SIZE_UNITS := dpp_frame_control dpp_window dpp_fft dpp_bitrev dpp_power dpp_accum \
              dpp_normalize dpp_classify dpp_windfit dpp_fabric

.PHONY: unit-sizes
unit-sizes:
	@mkdir -p $(BUILD)/unit_sizes
	@for unit in $(SIZE_UNITS); do \
		UNIT=$$unit RTL_FILES="$(RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
			$(SYNTH) tools/unit_synth.tcl > $(BUILD)/unit_sizes/$$unit.log 2>&1 \
			|| { tail -5 $(BUILD)/unit_sizes/$$unit.log; exit 1; }; \
		printf "%-20s %s\n" $$unit "$$(grep -o 'FLOW-040\] [0-9]* cells' $(BUILD)/unit_sizes/$$unit.log | cut -d' ' -f2)"; \
	done

# ---------------------------------------------------------------------------
# Logic added by the functional change
# ---------------------------------------------------------------------------

define eco_delta_command
	@mkdir -p $(ECO_DIR)
	@echo "synth: eco delta"
	@DELTA_RTL=eco/dpp_eco_delta.sv DELTA_PERIOD=$(ECO_DELTA_PERIOD) DELTA_NETLIST=$(ECO_DELTA) \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH) tools/eco_delta.tcl > $(ECO_DIR)/delta.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/delta.log; exit 1; }
	@grep -E "FLOW-040" $(ECO_DIR)/delta.log
endef

# ---------------------------------------------------------------------------
# Gated-row FFT delays against the shift register
# ---------------------------------------------------------------------------

FFT_DELAY_BENCH = tests/fft_delay/dpp_fft_delay_shift.sv tests/fft_delay/dpp_fft_delay_tb.sv
FFT_DELAY_SEED ?= 1

# Runs the bench in folder $(1) on the delay module $(2) and keeps the log
# and the exit code
define fft_delay_sim
	@rm -rf $(1) && mkdir -p $(1)
	@cd $(1) && { $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed $(FFT_DELAY_SEED) \
		--top dpp_fft_delay_tb $(SIM_MODELS) $(abspath rtl/dpp_clock_gate.sv $(2) $(FFT_DELAY_BENCH)) > sim.log 2>&1; \
		echo $$? > exit_code; }
endef

# Passes on exit code 0 with the bench's PASS line
define fft_delay_command
	@echo "fft-delay: seed $(FFT_DELAY_SEED)"
	$(call fft_delay_sim,$(1),$(2))
	@grep -E "^fft_delay: ([0-9]+ cycles|DELAY)" $(1)/sim.log || true
	@if [ "$$(cat $(1)/exit_code)" = 0 ] && grep -q "^fft_delay: PASS" $(1)/sim.log; then \
		echo "fft-delay: PASS"; else tail -20 $(1)/sim.log; echo "fft-delay: FAIL"; exit 1; fi
endef

# A faulty module passes only if the bench fails on a mismatch
define fft_delay_fault_command
	@echo "fft-delay: fault $(3)"
	$(call fft_delay_sim,$(1),$(2))
	@grep -m 4 "fft_delay: .* gives" $(1)/sim.log || true
	@if [ "$$(cat $(1)/exit_code)" != 0 ] && grep -q "fft_delay: FAIL" $(1)/sim.log \
		&& grep -q "fft_delay: .*DELAY 16 gives" $(1)/sim.log; then \
		echo "fft-delay fault $(3): detected, PASS"; else tail -20 $(1)/sim.log; echo "fft-delay fault $(3): missed, FAIL"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Clock gate enables against their units' activity
# ---------------------------------------------------------------------------

GATE_ACTIVITY_BENCH = tb/dpp_tb_protocol.sv tb/dpp_tb.sv tests/gate_activity/dpp_gate_activity.sv

# Runs the testbench's run $(3) in folder $(1) on the design files $(2), with
# the checker bound into dpp, and keeps the log and the exit code. The
# testbench reads its vectors from tests/cases, so the folder gets a link.
define gate_activity_sim
	@rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath tests) $(1)/tests
	@cd $(1) && { $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top dpp_tb \
		$(SIM_MODELS) $(abspath $(2) $(GATE_ACTIVITY_BENCH)) +test=$(3) > sim.log 2>&1; \
		echo $$? > exit_code; }
endef

# Passes on exit code 0 with the testbench's and the checker's PASS lines
define gate_activity_command
	@echo "gate-activity: $(3)"
	$(call gate_activity_sim,$(1),$(2),$(3))
	@if [ "$$(cat $(1)/exit_code)" = 0 ] && grep -q "^BENCH PASS" $(1)/sim.log \
		&& grep -q "^gate_activity: PASS" $(1)/sim.log; then \
		grep "^gate_activity: PASS" $(1)/sim.log; echo "gate-activity $(3): PASS"; \
	else grep -m 10 "gate_activity: .*\(expected\|differs\|FAIL\)" $(1)/sim.log; tail -5 $(1)/sim.log; \
		echo "gate-activity $(3): FAIL"; exit 1; fi
endef

# A gate or an SRAM enable stuck open passes only if the testbench run $(5)
# passes and the checker fails on that gate or SRAM $(3)
define gate_activity_open_fault_command
	@echo "gate-activity: fault $(4)"
	$(call gate_activity_sim,$(1),$(2),$(5))
	@grep -m 3 "gate_activity: .*$(3) enable" $(1)/sim.log || true
	@if [ "$$(cat $(1)/exit_code)" != 0 ] && grep -q "^BENCH PASS" $(1)/sim.log \
		&& grep -q "gate_activity: FAIL" $(1)/sim.log \
		&& grep -q "gate_activity: .*$(3) enable 1, expected" $(1)/sim.log; then \
		echo "gate-activity fault $(4): detected, PASS"; \
	else tail -20 $(1)/sim.log; echo "gate-activity fault $(4): missed, FAIL"; exit 1; fi
endef

# A gate stuck closed passes only if the run fails on the testbench and on
# the design's assertion $(3)
define gate_activity_closed_fault_command
	@echo "gate-activity: fault $(4)"
	$(call gate_activity_sim,$(1),$(2),workload)
	@grep -m 2 -A 1 "concurrent assertion failed" $(1)/sim.log || true
	@if [ "$$(cat $(1)/exit_code)" != 0 ] && grep -q "^BENCH FAIL" $(1)/sim.log \
		&& grep -q "Scope: .*\.$(3)$$" $(1)/sim.log; then \
		echo "gate-activity fault $(4): detected, PASS"; \
	else tail -20 $(1)/sim.log; echo "gate-activity fault $(4): missed, FAIL"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Single-port SRAM input hold after the clock edge
# ---------------------------------------------------------------------------

SRAM_HOLD_BENCH = tb/dpp_tb_protocol.sv tb/dpp_tb.sv tests/sram_hold/dpp_sram_hold.sv

# Runs the testbench with plusargs $(3) in folder $(1) on the design files
# $(2), with the hold checker bound into both single-port SRAM wrappers. The
# run passes on exit code 0 with the testbench's PASS line. One shell
# command, so that a loop can run it for every run of the testbench.
define sram_hold_command
( rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath tests) $(1)/tests && cd $(1) \
	&& { $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top dpp_tb \
	$(SIM_MODELS) $(abspath $(2) $(SRAM_HOLD_BENCH)) $(3) > sim.log 2>&1; echo $$? > exit_code; } \
	&& grep -m 20 "inside its" sim.log; \
	if [ "$$(cat exit_code)" = 0 ] && grep -q "^BENCH PASS" sim.log; then echo "sram-hold $(3): PASS"; \
	else grep -m 10 "error: " sim.log; echo "sram-hold $(3): FAIL"; exit 1; fi )
endef

# ---------------------------------------------------------------------------
# Global route overflow
# ---------------------------------------------------------------------------

define global_route_gate
	$(PYTHON) tools/check_global_route.py --log $(LOGS)/9_1_global_route.log --max-overflow $(GRT_MAX_OVERFLOW)
endef
