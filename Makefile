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

.PHONY: all cases bench mutants coverage eco-src eco-bench early ci signoff record clean help

all: place

help:
	@echo "cases     regenerate the bench vectors from the reference model"
	@echo "bench     run the testbench through the sign-off command"
	@echo "eco-src   patched copy of the sources for the functional change"
	@echo "eco-bench run the testbench on the patched copy"
	@echo "synth floorplan macros pins pdn scan place   flow stages"
	@echo "check     hold the placed design to the floorplan and scan targets"
	@echo "early     early sign-off on the placed design"
	@echo "ci        what continuous integration runs"
	@echo "signoff   both revisions to GDS and views, their whole sign-off and own checks"
	@echo "record    renew the recorded sign-off figures of both revisions"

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

# The link build -> .. inside the copy sends its build paths to this build
# folder.
$(ECO_STAMP): $(ECO_SUM)
	@mkdir -p $(ECO_SRC)
	rsync -a --delete --exclude /build --exclude /.git --exclude __pycache__ ./ $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	ln -sfn .. $(ECO_SRC)/build
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --eco tests/cases
	@touch $@

eco-src: $(ECO_STAMP)

eco-bench: eco-src
	cd $(ECO_SRC) && $(SIGNOFF) run $(CONFIG) -D variant=eco --only design,bench --out $(abspath $(BUILD))/signoff/eco-bench

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The bench, its mutants and coverage, the bench of the functional change,
# then the flow through placement with its checks, equivalence of the placed
# netlist and the early sign-off.
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) eco-bench
	$(MAKE) xprop
	$(MAKE) place check placed-checks
	$(MAKE) equiv
	$(MAKE) early

# ---------------------------------------------------------------------------
# Sign-off of both revisions
# ---------------------------------------------------------------------------

# The base first, then the functional change as an ECO on the routed base,
# from the patched copy
signoff:
	@status=0; \
	$(MAKE) signoff-variant VARIANT=base || status=1; \
	$(MAKE) eco-src && $(MAKE) -C $(ECO_SRC) signoff-variant VARIANT=eco || status=1; \
	exit $$status

# Renews runs/signoff.csv for both revisions, the changed one's rows coming
# back from the copy
record:
	$(MAKE) record-variant VARIANT=base
	$(MAKE) eco-src
	$(MAKE) -C $(ECO_SRC) record-variant VARIANT=eco
	cp $(ECO_SRC)/runs/signoff.csv runs/signoff.csv

clean:
	rm -rf $(BUILD)/$(VARIANT)
