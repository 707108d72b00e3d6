# Porirua-DPP square part for a second chip, sign-off limits from the
# specification: every bar is the part on small delay macros', and the die
# fits the second chip's square slot of 1,545 x 1,545 um

kind = "block"
kit  = "ihp-sg13g2"

# Estimated at about 32,000 cells, 52,400 after trial synthesis; this
# ceiling is twice the estimate
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.944

# Clocks, functional mode
[[timing.clock]]
name           = "clk_sample"
modes          = ["func"]
period_ns      = 6.944
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

# Clocks, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]

# ADC receiver
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 2.8]
driver   = "sg13g2_buf_2"
load_ff  = 20

# Scanner mark
[[timing.port]]
name     = "mark_*"
modes    = ["func"]
input_ns = [0.0, 3.5]
driver   = "sg13g2_buf_2"
load_ff  = 20

# AHB-Lite slave
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Result stream
[[timing.port]]
name     = "res_ready"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Interrupt
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Throughput on the workload run
[[goal]]
figure = "bench_lost_frames"
max    = 0

[[goal]]
figure = "spectrum_interval_excess"
value  = "bench_spectrum_cycles - bench_fft_points"
max    = 0

# Outline in the second chip's square slot, at most 1,545 um on a side;
# the square itself is the floorplan check's
[[goal]]
figure = "die_width_um"
max    = 1545

[[goal]]
figure = "die_height_um"
max    = 1545

# Every other port, both modes
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 20

# Power on the workload run at the typical corner: at most 85% of the
# 73.91 mW of the released 144 MHz part (revision C), on the same workload
[[goal]]
figure = "power_mw"
max    = 62.8
