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

.PHONY: all cases bench mutants coverage early ci signoff clean help

all: place

help:
	@echo "cases     regenerate the bench vectors from the reference model"
	@echo "bench     run the testbench through the sign-off command"
	@echo "synth floorplan macros pins pdn scan place   flow stages"
	@echo "check     hold the placed design to the floorplan and scan targets"
	@echo "early     early sign-off on the placed design"
	@echo "ci        what continuous integration runs"
	@echo "signoff   full rebuild to GDS and the whole sign-off"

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

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The bench, its mutants and coverage, then the flow through placement with
# its checks, equivalence of the placed netlist and the early sign-off.
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) xprop
	$(MAKE) place check placed-checks
	$(MAKE) equiv
	$(MAKE) early

clean:
	rm -rf $(BUILD)/$(VARIANT)
