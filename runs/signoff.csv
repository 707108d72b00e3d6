name,figure,value
dpp-base,bench_fft_points,256
dpp-base,bench_lost_frames,0
dpp-base,bench_spectrum_cycles,256
dpp-base,cell_area_um2,988995
dpp-base,core_area_um2,2.96284e+06
dpp-base,die_area_um2,3.12973e+06
dpp-base,excepted_endpoints,1794
dpp-base,exceptions,13
dpp-base,hold_slack_ns,0.112268
dpp-base,max_delays_ns,6.944
dpp-base,period_ns,6.944
dpp-base,power_mw,73.7768
dpp-base,setup_slack_ns,0.714011
dpp-base,spectrum_interval_excess,0
dpp-base,synth_cells,52404
dpp-base,timed_endpoints,31791
dpp-base,wire_length_um,2.64508e+06
dpp-eco,bench_fft_points,256
dpp-eco,bench_lost_frames,0
dpp-eco,bench_spectrum_cycles,256
dpp-eco,cell_area_um2,992909
dpp-eco,core_area_um2,2.96284e+06
dpp-eco,die_area_um2,3.12973e+06
dpp-eco,eco_cells,195
dpp-eco,excepted_endpoints,1826
dpp-eco,exceptions,13
dpp-eco,hold_slack_ns,0.107787
dpp-eco,max_delays_ns,6.944
dpp-eco,period_ns,6.944
dpp-eco,power_mw,73.9135
dpp-eco,setup_slack_ns,0.560338
dpp-eco,spectrum_interval_excess,0
dpp-eco,synth_cells,52459
dpp-eco,timed_endpoints,31999
dpp-eco,wire_length_um,2.69929e+06
dpp-metal,bench_fft_points,256
dpp-metal,bench_lost_frames,0
dpp-metal,bench_spectrum_cycles,256
dpp-metal,cell_area_um2,992909
dpp-metal,core_area_um2,2.96284e+06
dpp-metal,die_area_um2,3.12973e+06
dpp-metal,excepted_endpoints,1710
dpp-metal,exceptions,13
dpp-metal,hold_slack_ns,0.107794
dpp-metal,max_delays_ns,6.944
dpp-metal,period_ns,6.944
dpp-metal,power_mw,73.9138
dpp-metal,setup_slack_ns,0.560377
dpp-metal,spectrum_interval_excess,0
dpp-metal,synth_cells,52543
dpp-metal,timed_endpoints,31940
dpp-metal,wire_length_um,2.69936e+06
dpp160,bench_fft_points,256
dpp160,bench_lost_frames,0
dpp160,bench_spectrum_cycles,256
dpp160,cell_area_um2,1.01049e+06
dpp160,core_area_um2,2.96284e+06
dpp160,die_area_um2,3.12973e+06
dpp160,excepted_endpoints,918
dpp160,exceptions,9
dpp160,hold_slack_ns,0.116968
dpp160,max_delays_ns,6.25
dpp160,period_ns,6.25
dpp160,power_mw,81.6737
dpp160,setup_slack_ns,0.2099
dpp160,spectrum_interval_excess,0
dpp160,synth_cells,52499
dpp160,timed_endpoints,39554
dpp160,wire_length_um,2.65665e+06
dpplp,bench_fft_points,256
dpplp,bench_lost_frames,0
dpplp,bench_spectrum_cycles,256
dpplp,cell_area_um2,1.02807e+06
dpplp,core_area_um2,2.96284e+06
dpplp,die_area_um2,3.12973e+06
dpplp,excepted_endpoints,920
dpplp,exceptions,9
dpplp,hold_slack_ns,0.127834
dpplp,max_delays_ns,6.944
dpplp,period_ns,6.944
dpplp,power_mw,47.0301
dpplp,setup_slack_ns,0.408843
dpplp,spectrum_interval_excess,0
dpplp,synth_cells,53476
dpplp,timed_endpoints,39900
dpplp,wire_length_um,2.85769e+06
dppmem,bench_fft_points,256
dppmem,bench_lost_frames,0
dppmem,bench_spectrum_cycles,256
dppmem,cell_area_um2,1.01908e+06
dppmem,core_area_um2,2.19698e+06
dppmem,die_area_um2,2.34101e+06
dppmem,excepted_endpoints,920
dppmem,exceptions,9
dppmem,hold_slack_ns,0.122856
dppmem,max_delays_ns,6.944
dppmem,period_ns,6.944
dppmem,power_mw,45.7739
dppmem,setup_slack_ns,0.624663
dppmem,spectrum_interval_excess,0
dppmem,synth_cells,53445
dppmem,timed_endpoints,39836
dppmem,wire_length_um,2.7157e+06
dppsmall,bench_fft_points,256
dppsmall,bench_lost_frames,0
dppsmall,bench_spectrum_cycles,256
dppsmall,cell_area_um2,1.02252e+06
dppsmall,core_area_um2,2.34101e+06
dppsmall,die_area_um2,2.48961e+06
dppsmall,excepted_endpoints,920
dppsmall,exceptions,9
dppsmall,hold_slack_ns,0.120634
dppsmall,max_delays_ns,6.944
dppsmall,period_ns,6.944
dppsmall,power_mw,46.8842
dppsmall,setup_slack_ns,0.74259
dppsmall,spectrum_interval_excess,0
dppsmall,synth_cells,53406
dppsmall,timed_endpoints,39900
dppsmall,wire_length_um,2.7143e+06
dppsq,bench_fft_points,256
dppsq,bench_lost_frames,0
dppsq,bench_spectrum_cycles,256
dppsq,cell_area_um2,1.02331e+06
dppsq,core_area_um2,2.26533e+06
dppsq,die_area_um2,2.3785e+06
dppsq,excepted_endpoints,920
dppsq,exceptions,9
dppsq,hold_slack_ns,0.118661
dppsq,max_delays_ns,6.944
dppsq,period_ns,6.944
dppsq,power_mw,46.0718
dppsq,setup_slack_ns,0.802922
dppsq,spectrum_interval_excess,0
dppsq,synth_cells,53375
dppsq,timed_endpoints,39836
dppsq,wire_length_um,2.72853e+06
