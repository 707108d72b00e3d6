name,figure,value
dpp-base,bench_fft_points,256
dpp-base,bench_lost_frames,0
dpp-base,bench_spectrum_cycles,256
dpp-base,cell_area_um2,987055
dpp-base,core_area_um2,2.96284e+06
dpp-base,die_area_um2,3.12973e+06
dpp-base,excepted_endpoints,1796
dpp-base,exceptions,13
dpp-base,hold_slack_ns,0.123456
dpp-base,max_delays_ns,6.944
dpp-base,period_ns,6.944
dpp-base,power_mw,73.4532
dpp-base,setup_slack_ns,0.696636
dpp-base,spectrum_interval_excess,0
dpp-base,synth_cells,52571
dpp-base,timed_endpoints,31757
dpp-base,wire_length_um,2.65097e+06
dpp-eco,bench_fft_points,256
dpp-eco,bench_lost_frames,0
dpp-eco,bench_spectrum_cycles,256
dpp-eco,cell_area_um2,991063
dpp-eco,core_area_um2,2.96284e+06
dpp-eco,die_area_um2,3.12973e+06
dpp-eco,eco_cells,212
dpp-eco,excepted_endpoints,1828
dpp-eco,exceptions,13
dpp-eco,hold_slack_ns,0.124276
dpp-eco,max_delays_ns,6.944
dpp-eco,period_ns,6.944
dpp-eco,power_mw,73.5882
dpp-eco,setup_slack_ns,0.340855
dpp-eco,spectrum_interval_excess,0
dpp-eco,synth_cells,52531
dpp-eco,timed_endpoints,31965
dpp-eco,wire_length_um,2.70719e+06
dpp-metal,bench_fft_points,256
dpp-metal,bench_lost_frames,0
dpp-metal,bench_spectrum_cycles,256
dpp-metal,cell_area_um2,991063
dpp-metal,core_area_um2,2.96284e+06
dpp-metal,die_area_um2,3.12973e+06
dpp-metal,excepted_endpoints,1712
dpp-metal,exceptions,13
dpp-metal,hold_slack_ns,0.124276
dpp-metal,max_delays_ns,6.944
dpp-metal,period_ns,6.944
dpp-metal,power_mw,73.5885
dpp-metal,setup_slack_ns,0.340613
dpp-metal,spectrum_interval_excess,0
dpp-metal,synth_cells,52523
dpp-metal,timed_endpoints,31906
dpp-metal,wire_length_um,2.70791e+06
dpp160,bench_fft_points,256
dpp160,bench_lost_frames,0
dpp160,bench_spectrum_cycles,256
dpp160,cell_area_um2,1.01125e+06
dpp160,core_area_um2,2.96284e+06
dpp160,die_area_um2,3.12973e+06
dpp160,excepted_endpoints,920
dpp160,exceptions,9
dpp160,hold_slack_ns,0.116819
dpp160,max_delays_ns,6.25
dpp160,period_ns,6.25
dpp160,power_mw,82.3818
dpp160,setup_slack_ns,0.242431
dpp160,spectrum_interval_excess,0
dpp160,synth_cells,52727
dpp160,timed_endpoints,39522
dpp160,wire_length_um,2.6336e+06
dpplp,bench_fft_points,256
dpplp,bench_lost_frames,0
dpplp,bench_spectrum_cycles,256
dpplp,cell_area_um2,1.02743e+06
dpplp,core_area_um2,2.96284e+06
dpplp,die_area_um2,3.12973e+06
dpplp,excepted_endpoints,922
dpplp,exceptions,9
dpplp,hold_slack_ns,0.126244
dpplp,max_delays_ns,6.944
dpplp,period_ns,6.944
dpplp,power_mw,47.209
dpplp,setup_slack_ns,0.466101
dpplp,spectrum_interval_excess,0
dpplp,synth_cells,53389
dpplp,timed_endpoints,39868
dpplp,wire_length_um,2.81566e+06
dppmem,bench_fft_points,256
dppmem,bench_lost_frames,0
dppmem,bench_spectrum_cycles,256
dppmem,cell_area_um2,1.02004e+06
dppmem,core_area_um2,2.19698e+06
dppmem,die_area_um2,2.34101e+06
dppmem,excepted_endpoints,922
dppmem,exceptions,9
dppmem,hold_slack_ns,0.126181
dppmem,max_delays_ns,6.944
dppmem,period_ns,6.944
dppmem,power_mw,46.1885
dppmem,setup_slack_ns,0.534524
dppmem,spectrum_interval_excess,0
dppmem,synth_cells,53255
dppmem,timed_endpoints,39804
dppmem,wire_length_um,2.78027e+06
dppsmall,bench_fft_points,256
dppsmall,bench_lost_frames,0
dppsmall,bench_spectrum_cycles,256
dppsmall,cell_area_um2,1.02689e+06
dppsmall,core_area_um2,2.34101e+06
dppsmall,die_area_um2,2.48961e+06
dppsmall,excepted_endpoints,922
dppsmall,exceptions,9
dppsmall,hold_slack_ns,0.128207
dppsmall,max_delays_ns,6.944
dppsmall,period_ns,6.944
dppsmall,power_mw,47.0816
dppsmall,setup_slack_ns,0.645175
dppsmall,spectrum_interval_excess,0
dppsmall,synth_cells,53391
dppsmall,timed_endpoints,39868
dppsmall,wire_length_um,2.72279e+06
dppsq,bench_fft_points,256
dppsq,bench_lost_frames,0
dppsq,bench_spectrum_cycles,256
dppsq,cell_area_um2,1.01818e+06
dppsq,core_area_um2,2.26533e+06
dppsq,die_area_um2,2.3785e+06
dppsq,excepted_endpoints,922
dppsq,exceptions,9
dppsq,hold_slack_ns,0.128977
dppsq,max_delays_ns,6.944
dppsq,period_ns,6.944
dppsq,power_mw,45.8482
dppsq,setup_slack_ns,0.778391
dppsq,spectrum_interval_excess,0
dppsq,synth_cells,53387
dppsq,timed_endpoints,39804
dppsq,wire_length_um,2.67849e+06
