# ---------------------------------------------------------------------------
# dpp_func.sdc  Functional mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_sample -period  6.944 [get_ports clk_sample]
create_clock -name clk_fabric -period 10.000 [get_ports clk_fabric]

set_clock_uncertainty -setup 0.21 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_sample clk_fabric}]

# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
# ADC receiver and scanner mark, clk_sample
# ---------------------------------------------------------------------------

set adc_inputs  [get_ports {adc_i[*] adc_q[*] adc_valid}]
set mark_inputs [get_ports {mark_valid mark_revolution mark_azimuth[*]}]

set_input_delay {*}$sample -max 2.8 $adc_inputs
set_input_delay {*}$sample -min 0.0 $adc_inputs
set_input_delay {*}$sample -max 3.5 $mark_inputs
set_input_delay {*}$sample -min 0.0 $mark_inputs

# ---------------------------------------------------------------------------
# AHB-Lite slave, result stream and interrupt, clk_fabric
# ---------------------------------------------------------------------------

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
# Resets
# ---------------------------------------------------------------------------

# The bus reset is released on a clk_fabric edge by the system, with the AHB
# inputs' budget, so recovery and removal are timed against clk_fabric.
set_input_delay {*}$fabric -max 5.5 [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_fabric_n]

# rst_sample_n is asynchronous and only reaches the reset synchronizer.
# Its delay is bounded by one sample period.
set_max_delay 6.944 -ignore_clock_latency -from [get_ports rst_sample_n]
# Its release has no clock edge to hold against
set_false_path -hold -from [get_ports rst_sample_n]

# ---------------------------------------------------------------------------
# Crossings between clk_sample and clk_fabric
# ---------------------------------------------------------------------------

# Every crossing goes through a synchronizer, a Gray pointer or data held
# until acknowledged. A Gray pointer changes at most once a sample period,
# so its bits are held within that period in both directions.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# The same bound toward the sample side, the shorter destination period
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]

# Hold between asynchronous clocks has no fixed edge to check against
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# Likewise toward the sample side
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
