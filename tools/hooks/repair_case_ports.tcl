# ---------------------------------------------------------------------------
# repair_case_ports.tcl  Design repair including case-analysis ports
# ---------------------------------------------------------------------------

# scan_en and test_mode are constant in functional mode, so only this
# option of the placer's repair gives them a buffer tree with the fanout
# limit kept.
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
