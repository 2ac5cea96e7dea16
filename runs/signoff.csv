name,figure,value
saltpan_vrc,bench_lanes,4
saltpan_vrc,bench_slice_cycles,1024
saltpan_vrc,cell_area_um2,12468.7
saltpan_vrc,core_area_um2,41710.5
saltpan_vrc,die_area_um2,47057.2
saltpan_vrc,excepted_endpoints,6010
saltpan_vrc,exceptions,13
saltpan_vrc,hold_slack_ns,0.008536
saltpan_vrc,max_delays_ns,0.667
saltpan_vrc,period_ns,0.667
saltpan_vrc,power_mw,87.64
saltpan_vrc,setup_slack_ns,0.050032
saltpan_vrc,slice_throughput_ratio,1
saltpan_vrc,synth_cells,61074
saltpan_vrc,timed_endpoints,80491
saltpan_vrc,wire_length_um,538285
saltpan_vrc_1g6,bench_lanes,4
saltpan_vrc_1g6,bench_slice_cycles,1024
saltpan_vrc_1g6,cell_area_um2,12468.7
saltpan_vrc_1g6,core_area_um2,41710.5
saltpan_vrc_1g6,die_area_um2,47057.2
saltpan_vrc_1g6,excepted_endpoints,6010
saltpan_vrc_1g6,exceptions,13
saltpan_vrc_1g6,hold_slack_ns,0.008536
saltpan_vrc_1g6,max_delays_ns,0.625
saltpan_vrc_1g6,period_ns,0.625
saltpan_vrc_1g6,power_mw,90.5635
saltpan_vrc_1g6,setup_slack_ns,0.008032
saltpan_vrc_1g6,slice_throughput_ratio,1
saltpan_vrc_1g6,synth_cells,61074
saltpan_vrc_1g6,timed_endpoints,80491
saltpan_vrc_1g6,wire_length_um,538285
saltpan_vrc_eco,bench_lanes,4
saltpan_vrc_eco,bench_slice_cycles,1024
saltpan_vrc_eco,cell_area_um2,12576.9
saltpan_vrc_eco,core_area_um2,41710.5
saltpan_vrc_eco,die_area_um2,47057.2
saltpan_vrc_eco,excepted_endpoints,6118
saltpan_vrc_eco,exceptions,13
saltpan_vrc_eco,hold_slack_ns,0.005818
saltpan_vrc_eco,max_delays_ns,0.667
saltpan_vrc_eco,period_ns,0.667
saltpan_vrc_eco,power_mw,101.469
saltpan_vrc_eco,setup_slack_ns,0.01803
saltpan_vrc_eco,slice_throughput_ratio,1
saltpan_vrc_eco,synth_cells,69861
saltpan_vrc_eco,timed_endpoints,80000
saltpan_vrc_eco,wire_length_um,557843
