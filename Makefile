# ---------------------------------------------------------------------------
# Makefile  Porirua-DPP build, test and sign-off targets
# ---------------------------------------------------------------------------

SHELL    := /bin/bash
VARIANT  ?= base
BUILD    ?= build
PYTHON   ?= python3
THREADS  ?= 4
SIGNOFF  ?= signoff
CONFIG   := signoff/dpp.toml

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all cases bench mutants coverage eco-src eco-bench metal-src metal-bench d160-src d160-bench d160-place
.PHONY: lp-src lp-bench lp-place fft-delay fft-delay-fault fft-delay-proof gate-activity gate-activity-fault
.PHONY: sram-hold
.PHONY: small-src small-bench small-place mem-src mem-bench mem-place sq-src sq-bench sq-place
.PHONY: early ci signoff record layouts-base-eco-metal layouts-d160-lp layouts-small layouts-mem layouts-sq
.PHONY: drc-full density clean help
.PHONY: power-test spare-plan-test build-lock-test build-lock-hold

all: place

help:
	@echo "cases     regenerate the bench vectors from the reference model"
	@echo "bench     run the testbench through the sign-off command"
	@echo "sram-hold every testbench run with the single-port SRAM hold checker bound in"
	@echo "fft-delay revision E's gated-row FFT delays against the shift register, and a faulty copy"
	@echo "fft-delay-proof  the same rows proven equal to the shift register, and the faulty copy"
	@echo "gate-activity  revision E's clock gate enables against their units' activity, and two faulty copies"
	@echo "power-test  the power breakdown script on a small input and on broken ones"
	@echo "spare-plan-test  the spare plan against sample order and sort ties"
	@echo "build-lock-test  a second make in one build folder stops, and a faulty lock"
	@echo "macro-decks, macro-decks-fault  the kit's DRC and LVS decks on SRAM macros alone, and a faulty copy"
	@echo "eco-src   patched copy of the sources for the functional change"
	@echo "eco-bench run the testbench on the patched copy"
	@echo "metal-src, metal-bench   the same for revision C"
	@echo "d160-src, d160-bench     the same for revision D, with its coverage and mutants"
	@echo "d160-place               revision D through placement with its checks"
	@echo "lp-src, lp-bench, lp-place   the same for revision E, the low-power part"
	@echo "small-src, small-bench, small-place   the same for revision F, the compact part"
	@echo "mem-src, mem-bench, mem-place   the same for revision G, on smaller delay macros"
	@echo "sq-src, sq-bench, sq-place      the same for revision H, the square part"
	@echo "synth floorplan macros pins pdn scan place   flow stages"
	@echo "check     hold the placed design to the floorplan and scan targets"
	@echo "early     early sign-off on the placed design"
	@echo "ci        what continuous integration runs"
	@echo "signoff   the eight revisions to GDS and views, their whole sign-off and own checks"
	@echo "drc-full  the whole DRC deck, extra rules included, on each revision's GDS"
	@echo "density   the kit's density rules on each revision's GDS"
	@echo "stream-lp, stream-small, stream-mem, stream-sq   power over the workload's streaming window"
	@echo "record    renew the recorded sign-off figures of the eight revisions"

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py tests/cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# Every run of the testbench, at the first clock's period as the sign-off
# command gives it, with the single-port SRAM hold checker bound in
SRAM_HOLD_DIR    := $(BUILD)/sram_hold
SRAM_HOLD_RUNS   := $(shell $(PYTHON) -c "import json; print(len(json.load(open('design.json'))['bench']['plusargs']))")
SRAM_HOLD_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

sram-hold:
	@status=0; for index in $$(seq 0 $$(($(SRAM_HOLD_RUNS) - 1))); do \
		args=$$($(PYTHON) -c "import json; print(json.load(open('design.json'))['bench']['plusargs'][$$index])"); \
		$(call sram_hold_command,$(SRAM_HOLD_DIR)/run$$index,$(RTL_FILES),$$args +period_ns=$(SRAM_HOLD_PERIOD)) || status=1; \
	done; exit $$status

# One plan whatever the samples' order and the sort's order among ties
spare-plan-test:
	$(PYTHON) tests/spare_plan/check_spare_plan.py

power-test:
	$(PYTHON) tests/power_breakdown/test_power_breakdown.py

# A second make in one build folder stops, then a copy of the lock that
# never sees the first, which the same test must catch
BUILD_LOCK_FAULT_DIR := $(BUILD)/build_lock_fault
HOLD                 ?= 6

build-lock-test:
	$(PYTHON) tests/build_lock/check_build_lock.py
	@rm -rf $(BUILD_LOCK_FAULT_DIR) && mkdir -p $(BUILD_LOCK_FAULT_DIR)
	@sed 's/and holder\["pid"\] not in chain:/and False:/' scripts/build_lock.py > $(BUILD_LOCK_FAULT_DIR)/build_lock.py
	@cmp -s scripts/build_lock.py $(BUILD_LOCK_FAULT_DIR)/build_lock.py \
		&& { echo "build-lock fault: the holder test was not found"; exit 1; } || true
	@if $(PYTHON) tests/build_lock/check_build_lock.py --lock-script $(BUILD_LOCK_FAULT_DIR)/build_lock.py \
			> $(BUILD_LOCK_FAULT_DIR)/test.log 2>&1; then \
		echo "build-lock fault: a lock that never sees the first make passed"; exit 1; fi
	@grep -m1 "FAIL second make in the same folder" $(BUILD_LOCK_FAULT_DIR)/test.log \
		|| { echo "build-lock fault: the test failed for another reason"; cat $(BUILD_LOCK_FAULT_DIR)/test.log; exit 1; }

build-lock-hold:
	@$(MAKE) --no-print-directory help > /dev/null && echo "nested make ran"
	@sleep $(HOLD)

# Revision E's delay rows, run in its patched copy, which holds them
FFT_DELAY_DIR       := $(BUILD)/fft_delay
FFT_DELAY_FAULT_DIR := $(BUILD)/fft_delay_fault

fft-delay:
	$(call fft_delay_command,$(FFT_DELAY_DIR),rtl/dpp_fft_delay_flop.sv)
	$(MAKE) --no-print-directory fft-delay-fault

# A copy of delay module $(1) in folder $(2) whose read select trails the
# write pointer by one row
define fft_delay_fault_copy
	@rm -rf $(2) && mkdir -p $(2)/rtl
	@sed 's/{32{pointer\[r\]}}/{32{pointer[(r + 1) % DELAY]}}/' $(1) > $(2)/rtl/dpp_fft_delay_flop.sv
	@diff -u $(1) $(2)/rtl/dpp_fft_delay_flop.sv > $(2)/fault.diff; \
		grep -q "^+.*pointer\[(r + 1) % DELAY\]" $(2)/fault.diff \
		|| { echo "fft-delay fault: the read select was not found"; exit 1; }
endef

fft-delay-fault:
	$(call fft_delay_fault_copy,rtl/dpp_fft_delay_flop.sv,$(FFT_DELAY_FAULT_DIR))
	$(call fft_delay_fault_command,$(FFT_DELAY_FAULT_DIR)/sim,$(FFT_DELAY_FAULT_DIR)/rtl/dpp_fft_delay_flop.sv,read select one row late)

# The same rows proven equal to the shift register for each length, and the
# same faulty copy, which each fault run must catch at the ports. The kit's
# clock gate model is translated for the prover at every run.
FFT_DELAY_PROOF_DIR   := $(BUILD)/fft_delay_proof
FFT_DELAY_PROOF_TESTS  = $(LP_SRC)/tests/fft_delay_proof
FFT_DELAY_PROOF_TASKS := proof_16 proof_8 proof_4 proof_2 fault_16 fault_8 fault_4 fault_2
KIT_VERILOG           := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fft-delay-proof: lp-src
	@rm -rf $(FFT_DELAY_PROOF_DIR) && mkdir -p $(FFT_DELAY_PROOF_DIR)
	$(PYTHON) $(FFT_DELAY_PROOF_TESTS)/translate_cell.py --cell sg13g2_slgcp_1 \
		--cells $(KIT_VERILOG)/sg13g2_stdcell.v --primitives $(KIT_VERILOG)/sg13g2_udp.v \
		--output $(FFT_DELAY_PROOF_DIR)/sg13g2_slgcp_1.v
	$(call fft_delay_fault_copy,$(LP_SRC)/rtl/dpp_fft_delay_flop.sv,$(FFT_DELAY_PROOF_DIR)/fault)
	FFT_DELAY_PROOF_SRC=$(abspath $(LP_SRC)) FFT_DELAY_PROOF_BUILD=$(abspath $(FFT_DELAY_PROOF_DIR)) \
		$(PYTHON) $(FFT_DELAY_PROOF_TESTS)/run_proofs.py --sby $(FFT_DELAY_PROOF_TESTS)/dpp_fft_delay_proof.sby \
		--workdir $(FFT_DELAY_PROOF_DIR) $(FFT_DELAY_PROOF_TASKS)

# Revision E's clock gates against their units' activity on four testbench
# runs, the workload's open cycles against the model's schedule, then two
# faulty copies
GATE_ACTIVITY_DIR       := $(BUILD)/gate_activity
GATE_ACTIVITY_FAULT_DIR := $(BUILD)/gate_activity_fault
GATE_ACTIVITY_RUNS      := workload background revolutions reset_both

gate-activity: $(addprefix gate-activity-run-,$(GATE_ACTIVITY_RUNS))
	$(PYTHON) tests/gate_activity/check_counts.py --case tests/cases/workload \
		--log $(GATE_ACTIVITY_DIR)/workload/sim.log
	$(MAKE) --no-print-directory gate-activity-fault

gate-activity-run-%:
	$(call gate_activity_command,$(GATE_ACTIVITY_DIR)/$*,$(RTL_FILES),$*)

# The solver gate stuck open, which changes no output, and the classifier's
# pipeline gate stuck closed. Then the two enables that mutants of the
# testbench's draw keep open without a change at the outputs: the event
# count gate with its overflow term inverted, and the background SRAM
# enabled in every refresh state, which the background run reaches.
gate-activity-fault:
	@rm -rf $(GATE_ACTIVITY_FAULT_DIR)
	@for fault in open closed count bg_ram; do mkdir -p $(GATE_ACTIVITY_FAULT_DIR)/$$fault/rtl; \
		cp $(RTL_FILES) $(GATE_ACTIVITY_FAULT_DIR)/$$fault/rtl/; done
	@sed -i "s/send || ev_overflow/send || !ev_overflow/" $(GATE_ACTIVITY_FAULT_DIR)/count/rtl/dpp_event_transfer.sv
	@sed -i "s/| (refresh_state == REFRESH_FETCH);/| 1'b1;/" $(GATE_ACTIVITY_FAULT_DIR)/bg_ram/rtl/dpp_normalize.sv
	@cmp -s rtl/dpp_event_transfer.sv $(GATE_ACTIVITY_FAULT_DIR)/count/rtl/dpp_event_transfer.sv \
		&& { echo "gate-activity fault: the count gate enable was not found"; exit 1; } || true
	@cmp -s rtl/dpp_normalize.sv $(GATE_ACTIVITY_FAULT_DIR)/bg_ram/rtl/dpp_normalize.sv \
		&& { echo "gate-activity fault: the background SRAM enable was not found"; exit 1; } || true
	@sed -i "s/assign solver_enable   = .*;/assign solver_enable   = 1'b1;/" \
		$(GATE_ACTIVITY_FAULT_DIR)/open/rtl/dpp_windfit_solver.sv
	@sed -i "s/assign pipeline_enable = norm_valid .*;/assign pipeline_enable = 1'b0;/" \
		$(GATE_ACTIVITY_FAULT_DIR)/closed/rtl/dpp_classify.sv
	@diff -u rtl/dpp_windfit_solver.sv $(GATE_ACTIVITY_FAULT_DIR)/open/rtl/dpp_windfit_solver.sv \
		> $(GATE_ACTIVITY_FAULT_DIR)/open/fault.diff; \
		grep -q "^+ *assign solver_enable   = 1'b1;" $(GATE_ACTIVITY_FAULT_DIR)/open/fault.diff \
		|| { echo "gate-activity fault: the solver gate enable was not found"; exit 1; }
	@diff -u rtl/dpp_classify.sv $(GATE_ACTIVITY_FAULT_DIR)/closed/rtl/dpp_classify.sv \
		> $(GATE_ACTIVITY_FAULT_DIR)/closed/fault.diff; \
		grep -q "^+ *assign pipeline_enable = 1'b0;" $(GATE_ACTIVITY_FAULT_DIR)/closed/fault.diff \
		|| { echo "gate-activity fault: the classifier gate enable was not found"; exit 1; }
	$(call gate_activity_open_fault_command,$(GATE_ACTIVITY_FAULT_DIR)/open/sim,$(addprefix $(GATE_ACTIVITY_FAULT_DIR)/open/,$(RTL_FILES)),u_windfit.u_solver.u_solver_gate,solver gate stuck open,workload)
	$(call gate_activity_open_fault_command,$(GATE_ACTIVITY_FAULT_DIR)/count/sim,$(addprefix $(GATE_ACTIVITY_FAULT_DIR)/count/,$(RTL_FILES)),u_fabric.u_event_transfer.u_count_gate,count gate open on no overflow,workload)
	$(call gate_activity_open_fault_command,$(GATE_ACTIVITY_FAULT_DIR)/bg_ram/sim,$(addprefix $(GATE_ACTIVITY_FAULT_DIR)/bg_ram/,$(RTL_FILES)),u_bg_ram,background SRAM on in every refresh state,background)
	$(call gate_activity_closed_fault_command,$(GATE_ACTIVITY_FAULT_DIR)/closed/sim,$(addprefix $(GATE_ACTIVITY_FAULT_DIR)/closed/,$(RTL_FILES)),pipeline_gate_covers_stages,classifier gate stuck closed)

# SRAM macros of the kit checked alone by its DRC and LVS decks, and a copy
# with a narrow Metal1 line that the check must catch
.PHONY: macro-decks macro-decks-fault
MACRO_DECKS_DIR   := $(BUILD)/macro_decks
MACRO_DECKS_FAULT := $(BUILD)/macro_decks_fault
MACRO_DECKS_NEW   := RM_IHPSG13_2P_64x32_c2 RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_DECKS_REF   := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
                     RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
MACRO_DECKS_PY    ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
MACRO_SRAM_GDS    := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/gds

# The kit's decks on each new delay macro alone and on the single-port and
# two-port macros that the block already uses, two DRC parts at once for a
# new macro and one for the others
macro-decks:
	@mkdir -p $(MACRO_DECKS_DIR)
	@status=0; pids=""; \
	for macro in $(MACRO_DECKS_NEW) $(MACRO_DECKS_REF); do \
		threads=2; case " $(MACRO_DECKS_REF) " in *" $$macro "*) threads=1;; esac; \
		$(MACRO_DECKS_PY) scripts/macro_decks.py --macro $$macro --out $(MACRO_DECKS_DIR)/$$macro \
			--threads $$threads > $(MACRO_DECKS_DIR)/$$macro.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for macro in $(MACRO_DECKS_NEW) $(MACRO_DECKS_REF); do \
		echo "== $$macro"; cat $(MACRO_DECKS_DIR)/$$macro/summary.txt 2>/dev/null \
			|| { echo "FAIL  no summary for $$macro"; status=1; }; \
	done; \
	exit $$status

# The fault copy must fail on exactly the added line, not on some other marker.
macro-decks-fault:
	@rm -rf $(MACRO_DECKS_FAULT) && mkdir -p $(MACRO_DECKS_FAULT)
	@$(MACRO_DECKS_PY) tests/macro_decks/add_fault.py --gds $(MACRO_SRAM_GDS)/RM_IHPSG13_2P_64x32_c2.gds \
		--top RM_IHPSG13_2P_64x32_c2 --out $(MACRO_DECKS_FAULT)/RM_IHPSG13_2P_64x32_c2.gds \
		> $(MACRO_DECKS_FAULT)/fault.txt
	@if $(MACRO_DECKS_PY) scripts/macro_decks.py --macro RM_IHPSG13_2P_64x32_c2 --threads 1 \
			--gds $(MACRO_DECKS_FAULT)/RM_IHPSG13_2P_64x32_c2.gds --out $(MACRO_DECKS_FAULT)/run \
			> $(MACRO_DECKS_FAULT)/run.log 2>&1; then \
		echo "macro-decks fault: the check passed a layout with a narrow Metal1 line"; exit 1; fi
	@place=$$(sed -n 's/^fault M1.a at \(([^)]*)\).*/\1/p' $(MACRO_DECKS_FAULT)/fault.txt); \
	grep -F "$$place" $(MACRO_DECKS_FAULT)/run/drc_markers.txt | grep -q "^M1.a " \
		&& echo "macro-decks fault: M1.a marker at $$place found, check exited non-zero, PASS" \
		|| { echo "macro-decks fault: no M1.a marker at $$place"; cat $(MACRO_DECKS_FAULT)/run/summary.txt; exit 1; }

# ---------------------------------------------------------------------------
# Functional change
# ---------------------------------------------------------------------------

ECO_PATCH := eco/dpp_eco.patch
ECO_SRC   := $(BUILD)/eco-src
ECO_SUM   := $(BUILD)/eco-src.md5
ECO_STAMP := $(BUILD)/eco-src.done

# Checksums of the working tree, the patch among them, rewritten only when
# they change, so that the copy is made again only then
$(ECO_SUM): FORCE
	@mkdir -p $(@D)
	@find . -path ./build -prune -o -path ./.git -prune -o -name __pycache__ -prune -o -type f -print0 \
		| sort -z | xargs -0 md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A patched copy: the working tree, the patches in order, and a link
# build -> .. that sends its build paths to this build folder
# The copy compares content, because a patched file can keep the size and
# the second of its source and would then be skipped.
define patched_copy
	@mkdir -p $(1)
	rsync -a --checksum --delete --exclude /build --exclude /.git --exclude __pycache__ ./ $(1)/
	cd $(1) && for patch in $(2); do patch -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -sfn .. $(1)/build
	cd $(1) && $(PYTHON) model/gen_cases.py --eco tests/cases
	@touch $@
endef

$(ECO_STAMP): $(ECO_SUM)
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCH))

eco-src: $(ECO_STAMP)

eco-bench: eco-src
	cd $(ECO_SRC) && $(SIGNOFF) run $(CONFIG) -D variant=eco --only design,bench --out $(abspath $(BUILD))/signoff/eco-bench

# Revision C: the changed revision's patch, then its own
METAL_PATCH := eco/dpp_metal.patch
METAL_SRC   := $(BUILD)/metal-src
METAL_STAMP := $(BUILD)/metal-src.done

$(METAL_STAMP): $(ECO_SUM)
	$(call patched_copy,$(METAL_SRC),$(ECO_PATCH) $(METAL_PATCH))

metal-src: $(METAL_STAMP)

metal-bench: metal-src
	cd $(METAL_SRC) && $(SIGNOFF) run $(CONFIG) -D variant=metal --only design,bench --out $(abspath $(BUILD))/signoff/metal-bench

# Revision D: revision C's function at 160 MHz, built again on every layer
D160_PATCH  := eco/dpp_d160.patch
D160_SRC    := $(BUILD)/d160-src
D160_STAMP  := $(BUILD)/d160-src.done
D160_CONFIG := signoff/dpp160.toml

$(D160_STAMP): $(ECO_SUM)
	$(call patched_copy,$(D160_SRC),$(ECO_PATCH) $(METAL_PATCH) $(D160_PATCH))

d160-src: $(D160_STAMP)

d160-bench: d160-src
	cd $(D160_SRC) && $(SIGNOFF) run $(D160_CONFIG) --only design,bench,coverage,mutants \
		--out $(abspath $(BUILD))/signoff/d160-bench

# Its flow through placement with the floorplan, outline and placed-design
# checks, and the early sign-off
d160-place: d160-src
	$(MAKE) -C $(D160_SRC) place check placed-checks early VARIANT=d160 CONFIG=$(D160_CONFIG)

# Revision E: revision D's function at 144 MHz with less power
LP_PATCH  := eco/dpp_lp.patch
LP_SRC    := $(BUILD)/lp-src
LP_STAMP  := $(BUILD)/lp-src.done
LP_CONFIG := signoff/dpplp.toml

$(LP_STAMP): $(ECO_SUM)
	$(call patched_copy,$(LP_SRC),$(ECO_PATCH) $(METAL_PATCH) $(D160_PATCH) $(LP_PATCH))

lp-src: $(LP_STAMP)

lp-bench: lp-src
	cd $(LP_SRC) && $(SIGNOFF) run $(LP_CONFIG) --only design,bench,coverage,mutants \
		--out $(abspath $(BUILD))/signoff/lp-bench

lp-place: lp-src
	$(MAKE) -C $(LP_SRC) place check placed-checks early VARIANT=lp CONFIG=$(LP_CONFIG)

# Revision F: revision E's function in a smaller outline
SMALL_PATCH  := eco/dpp_small.patch
SMALL_SRC    := $(BUILD)/small-src
SMALL_STAMP  := $(BUILD)/small-src.done
SMALL_CONFIG := signoff/dppsmall.toml

$(SMALL_STAMP): $(ECO_SUM)
	$(call patched_copy,$(SMALL_SRC),$(ECO_PATCH) $(METAL_PATCH) $(D160_PATCH) $(LP_PATCH) $(SMALL_PATCH))

small-src: $(SMALL_STAMP)

# Revision E's RTL with another ID, so its coverage and mutants are E's
small-bench: small-src
	cd $(SMALL_SRC) && $(SIGNOFF) run $(SMALL_CONFIG) --only design,bench \
		--out $(abspath $(BUILD))/signoff/small-bench

small-place: small-src
	$(MAKE) -C $(SMALL_SRC) place check floorplan-faults placed-checks early VARIANT=small CONFIG=$(SMALL_CONFIG)

# Revision G: revision F's function with its three long FFT delays on the
# kit's 64-word macros, in a smaller outline
MEM_PATCH  := eco/dpp_mem.patch
MEM_SRC    := $(BUILD)/mem-src
MEM_STAMP  := $(BUILD)/mem-src.done
MEM_CONFIG := signoff/dppmem.toml

$(MEM_STAMP): $(ECO_SUM)
	$(call patched_copy,$(MEM_SRC),$(ECO_PATCH) $(METAL_PATCH) $(D160_PATCH) $(LP_PATCH) $(SMALL_PATCH) $(MEM_PATCH))

mem-src: $(MEM_STAMP)

mem-bench: mem-src
	cd $(MEM_SRC) && $(SIGNOFF) run $(MEM_CONFIG) --only design,bench,coverage,mutants \
		--out $(abspath $(BUILD))/signoff/mem-bench

mem-place: mem-src
	$(MAKE) -C $(MEM_SRC) place check floorplan-faults placed-checks equiv early VARIANT=mem CONFIG=$(MEM_CONFIG)

# Revision H: revision G's function in a square die for a second chip, with
# its pins on the south and east edges
SQ_PATCH  := eco/dpp_sq.patch
SQ_SRC    := $(BUILD)/sq-src
SQ_STAMP  := $(BUILD)/sq-src.done
SQ_CONFIG := signoff/dppsq.toml

$(SQ_STAMP): $(ECO_SUM)
	$(call patched_copy,$(SQ_SRC),$(ECO_PATCH) $(METAL_PATCH) $(D160_PATCH) $(LP_PATCH) $(SMALL_PATCH) $(MEM_PATCH) \
		$(SQ_PATCH))

sq-src: $(SQ_STAMP)

sq-bench: sq-src
	cd $(SQ_SRC) && $(SIGNOFF) run $(SQ_CONFIG) --only design,bench,coverage,mutants \
		--out $(abspath $(BUILD))/signoff/sq-bench

sq-place: sq-src
	$(MAKE) -C $(SQ_SRC) place check floorplan-faults placed-checks equiv early VARIANT=sq CONFIG=$(SQ_CONFIG)

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The power breakdown's test, the bench, its mutants and coverage, its runs
# with the SRAM hold checker, the benches of the later revisions, then the
# flow through placement with its checks, equivalence of the placed netlist
# and the early sign-off.
ci:
	$(MAKE) power-test
	$(MAKE) spare-plan-test
	$(MAKE) build-lock-test
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) sram-hold
	$(MAKE) eco-bench
	$(MAKE) metal-bench
	$(MAKE) xprop
	$(MAKE) place check placed-checks
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) d160-bench
	$(MAKE) lp-bench
	$(MAKE) -C $(LP_SRC) fft-delay
	$(MAKE) fft-delay-proof
	$(MAKE) -C $(LP_SRC) gate-activity
	$(MAKE) -C $(LP_SRC) sram-hold
	$(MAKE) mem-bench
	$(MAKE) mem-place
	$(MAKE) sq-bench
	$(MAKE) -C $(SQ_SRC) sram-hold
	$(MAKE) sq-place

# ---------------------------------------------------------------------------
# Sign-off of the eight revisions
# ---------------------------------------------------------------------------

# Layouts first, in four chains side by side: the functional change is an
# ECO on the routed base and revision C a metal-only change of it, while
# revisions D to H are built anew. The patched copies are made before,
# because they share one checksum file. Sign-off runs then come one at a
# time, each revision's own checks beside the next one's sign-off, in the
# folder of its sources.
signoff:
	@status=0; \
	$(MAKE) eco-src metal-src d160-src lp-src small-src mem-src sq-src || status=1; \
	$(MAKE) -j 4 layouts-base-eco-metal layouts-d160-lp layouts-small-sq layouts-mem || status=1; \
	checks=""; mkdir -p $(BUILD)/signoff; \
	for revision in $(REVISIONS); do \
		$(MAKE) signoff-run-$$revision || status=1; \
		if [ -n "$$checks" ]; then wait $$checks; fi; \
		$(MAKE) own-checks-$$revision > $(BUILD)/signoff/own-checks-$$revision.log 2>&1 & checks=$$!; \
	done; \
	wait $$checks; \
	for revision in $(REVISIONS); do \
		grep "^own check" $(BUILD)/signoff/own-checks-$$revision.log; \
		grep -q "^own checks of $$revision: PASS" $(BUILD)/signoff/own-checks-$$revision.log || status=1; \
	done; \
	exit $$status

layouts-base-eco-metal:
	$(MAKE) layout-variant VARIANT=base
	$(MAKE) -C $(ECO_SRC) layout-variant VARIANT=eco
	$(MAKE) -C $(METAL_SRC) layout-variant VARIANT=metal

layouts-d160-lp:
	$(MAKE) -C $(D160_SRC) layout-variant VARIANT=d160 CONFIG=$(D160_CONFIG)
	$(MAKE) -C $(LP_SRC) layout-variant VARIANT=lp CONFIG=$(LP_CONFIG)

layouts-small-sq:
	$(MAKE) -C $(SMALL_SRC) layout-variant VARIANT=small CONFIG=$(SMALL_CONFIG)
	$(MAKE) -C $(SQ_SRC) layout-variant VARIANT=sq CONFIG=$(SQ_CONFIG)

layouts-mem:
	$(MAKE) -C $(MEM_SRC) layout-variant VARIANT=mem CONFIG=$(MEM_CONFIG)

signoff-run-%:
	$(MAKE) -C $(call revision_dir,$*) signoff-run VARIANT=$* CONFIG=$(call revision_config,$*)

own-checks-%:
	@if $(MAKE) -C $(call revision_dir,$*) own-checks VARIANT=$* CONFIG=$(call revision_config,$*); then \
		echo "own checks of $*: PASS"; else echo "own checks of $*: FAIL"; exit 1; fi

# Renews runs/signoff.csv for the eight revisions, the later ones' rows
# coming back from their copies
record:
	$(MAKE) record-variant VARIANT=base
	$(MAKE) eco-src
	$(MAKE) -C $(ECO_SRC) record-variant VARIANT=eco
	cp $(ECO_SRC)/runs/signoff.csv runs/signoff.csv
	$(MAKE) metal-src
	$(MAKE) -C $(METAL_SRC) record-variant VARIANT=metal
	cp $(METAL_SRC)/runs/signoff.csv runs/signoff.csv
	$(MAKE) d160-src
	$(MAKE) -C $(D160_SRC) record-variant VARIANT=d160 CONFIG=$(D160_CONFIG)
	cp $(D160_SRC)/runs/signoff.csv runs/signoff.csv
	$(MAKE) lp-src
	$(MAKE) -C $(LP_SRC) record-variant VARIANT=lp CONFIG=$(LP_CONFIG)
	cp $(LP_SRC)/runs/signoff.csv runs/signoff.csv
	$(MAKE) small-src
	$(MAKE) -C $(SMALL_SRC) record-variant VARIANT=small CONFIG=$(SMALL_CONFIG)
	cp $(SMALL_SRC)/runs/signoff.csv runs/signoff.csv
	$(MAKE) mem-src
	$(MAKE) -C $(MEM_SRC) record-variant VARIANT=mem CONFIG=$(MEM_CONFIG)
	cp $(MEM_SRC)/runs/signoff.csv runs/signoff.csv
	$(MAKE) sq-src
	$(MAKE) -C $(SQ_SRC) record-variant VARIANT=sq CONFIG=$(SQ_CONFIG)
	cp $(SQ_SRC)/runs/signoff.csv runs/signoff.csv

# The folder that holds a revision's sources
revision_dir = $(if $(filter base,$(1)),.,$(BUILD)/$(1)-src)

# The kit's whole DRC deck, extra rules included, on each final GDS. A
# release of over 10,000 cells leaves the extra rules out, so every release
# runs this too. Four runs side by side take about an hour each.
REVISIONS := base eco metal d160 lp small mem sq

revision_config = $(if $(filter d160,$(1)),$(D160_CONFIG),$(if $(filter lp,$(1)),$(LP_CONFIG),$(if $(filter small,$(1)),$(SMALL_CONFIG),$(if $(filter mem,$(1)),$(MEM_CONFIG),$(if $(filter sq,$(1)),$(SQ_CONFIG),$(CONFIG))))))

drc-full:
	$(MAKE) -j 4 $(addprefix drc-full-,$(REVISIONS))

drc-full-%: FORCE
	cd $(call revision_dir,$*) && $(SIGNOFF) run $(call revision_config,$*) -D variant=$* --only drc \
		--out $(abspath $(BUILD))/signoff/drc-full-$*

# The kit's density rules, from a configuration of their own. The block
# ships without metal fill, so the chip's fill must meet the markers of
# minimum density (integration notes).
density:
	$(MAKE) -j 4 $(addprefix density-,$(REVISIONS))

density-%: FORCE
	cd $(call revision_dir,$*) && $(SIGNOFF) run signoff/density.toml -D variant=$* \
		-D grade=$(basename $(notdir $(call revision_config,$*))) --only drc \
		--out $(abspath $(BUILD))/signoff/density-$*

drc-full-eco density-eco: eco-src
drc-full-metal density-metal: metal-src
drc-full-d160 density-d160: d160-src
drc-full-lp density-lp: lp-src
drc-full-small density-small: small-src
drc-full-mem density-mem: mem-src
drc-full-sq density-sq: sq-src

# Power over the streaming window of the workload alone, for the
# low-power revisions
stream-%: FORCE
	cd $(call revision_dir,$*) && $(SIGNOFF) run signoff/stream.toml -D variant=$* \
		-D limits=$(basename $(notdir $(call revision_config,$*))) --only power \
		--out $(abspath $(BUILD))/signoff/stream-$*

stream-mem: mem-src FORCE
	cd $(MEM_SRC) && $(SIGNOFF) run signoff/stream-mem.toml --only power --out $(abspath $(BUILD))/signoff/stream-mem

stream-sq: sq-src FORCE
	cd $(SQ_SRC) && $(SIGNOFF) run signoff/stream-mem.toml -D variant=sq -D limits=dppsq --only power \
		--out $(abspath $(BUILD))/signoff/stream-sq

stream-lp: lp-src
stream-small: small-src

clean:
	rm -rf $(BUILD)/$(VARIANT)
