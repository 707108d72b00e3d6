name,figure,value
dpp-base,bench_fft_points,256
dpp-base,bench_lost_frames,0
dpp-base,bench_spectrum_cycles,256
dpp-base,cell_area_um2,979255
dpp-base,core_area_um2,2.96284e+06
dpp-base,die_area_um2,3.12973e+06
dpp-base,excepted_endpoints,1794
dpp-base,exceptions,13
dpp-base,hold_slack_ns,0.047701
dpp-base,max_delays_ns,6.944
dpp-base,period_ns,6.944
dpp-base,power_mw,74.385
dpp-base,setup_slack_ns,0.795794
dpp-base,spectrum_interval_excess,0
dpp-base,synth_cells,52404
dpp-base,timed_endpoints,31791
dpp-base,wire_length_um,2.66481e+06
