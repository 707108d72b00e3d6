# ---------------------------------------------------------------------------
# dpp_shift.sdc  Scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_sample -period 40.000 [get_ports clk_sample]
create_clock -name clk_fabric -period 40.000 [get_ports clk_fabric]

set_clock_uncertainty -setup 0.30 [get_clocks {clk_sample clk_fabric}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_sample clk_fabric}]

# Every flop shifts, every clock gate is open and the reset synchronizers
# are bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester holds both resets inactive for the whole shift
set_case_analysis 1 [get_ports {rst_sample_n rst_fabric_n}]

# ---------------------------------------------------------------------------
# Variation, drivers and loads
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk_sample]
set fabric [at_mean_arrival clk_fabric]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chains 0 to 6 hold sample flops and chain 7 the fabric flops. Scan data
# gets a quarter of the shift period outside the block.
set sample_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$sample -max 10.0 $sample_scan_in
set_input_delay  {*}$sample -min  0.0 $sample_scan_in
set_output_delay {*}$sample -max 10.0 $sample_scan_out
set_output_delay {*}$sample -min  0.0 $sample_scan_out

set_input_delay  {*}$fabric -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min  0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min  0.0 [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Functional ports, at the functional budgets
# ---------------------------------------------------------------------------

set adc_inputs  [get_ports {adc_i[*] adc_q[*] adc_valid}]
set mark_inputs [get_ports {mark_valid mark_revolution mark_azimuth[*]}]

set_input_delay {*}$sample -max 2.8 $adc_inputs
set_input_delay {*}$sample -min 0.0 $adc_inputs
set_input_delay {*}$sample -max 3.5 $mark_inputs
set_input_delay {*}$sample -min 0.0 $mark_inputs

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set res_outputs [get_ports {res_valid res_data[*]}]

set_input_delay  {*}$fabric -max 5.5 $ahb_inputs
set_input_delay  {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

set_input_delay  {*}$fabric -max 4.0 [get_ports res_ready]
set_input_delay  {*}$fabric -min 0.0 [get_ports res_ready]
set_output_delay {*}$fabric -max 4.5 $res_outputs
set_output_delay {*}$fabric -min 0.0 $res_outputs

set_output_delay {*}$fabric -max 4.5 [get_ports irq]
set_output_delay {*}$fabric -min 0.0 [get_ports irq]

# ---------------------------------------------------------------------------
# Crossings between clk_sample and clk_fabric
# ---------------------------------------------------------------------------

# The clocks stay asynchronous in shift. No chain crosses, but functional
# data pins still see the other clock, so crossings keep the functional bound.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# The same bound toward the sample side
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]

# Hold between asynchronous clocks has no fixed edge to check against
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# Likewise toward the sample side
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
