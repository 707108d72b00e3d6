# ---------------------------------------------------------------------------
# target.mk  Kit decks on lone SRAM macros, with a fault run
# ---------------------------------------------------------------------------

MACRO_DECKS_DIR   := $(BUILD)/macro_decks
MACRO_DECKS_FAULT := $(BUILD)/macro_decks_fault
MACRO_DECKS_NEW   := RM_IHPSG13_2P_64x32_c2 RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_DECKS_REF   := RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_DECKS_PY    ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
MACRO_SRAM_GDS    := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/gds

.PHONY: macro-decks macro-decks-fault

# Two DRC parts at once for each new macro and one for the reference, with
# one for the fault run, keep both targets side by side within six threads.
macro-decks:
	@mkdir -p $(MACRO_DECKS_DIR)
	@status=0; pids=""; \
	for macro in $(MACRO_DECKS_NEW) $(MACRO_DECKS_REF); do \
		threads=2; [ $$macro = $(MACRO_DECKS_REF) ] && threads=1; \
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
