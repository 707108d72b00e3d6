# ---------------------------------------------------------------------------
# dpp_layout.sdc  Constraints of the layout stages
# ---------------------------------------------------------------------------

# Functional constraints, with the scan enable left free so that placement,
# the tree and routing also repair the shift paths. Sign-off holds the
# enable by case analysis in each mode.
source constraints/dpp_func.sdc
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The shift budgets of the scan ports, against the functional clocks
set sample_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$sample -max 2.8 $sample_scan_in
set_input_delay  {*}$sample -min 0.0 $sample_scan_in
set_output_delay {*}$sample -max 4.5 $sample_scan_out
set_output_delay {*}$sample -min 0.0 $sample_scan_out

set_input_delay  {*}$fabric -max 2.8 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 4.5 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]
