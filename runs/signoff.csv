name,figure,value
bpe,bench_crc_bytes_per_lane_cycle,1
bpe,bench_rs_codeword_cycles,4970
bpe,bench_rs_codeword_host_reads,269
bpe,bench_rs_codeword_host_writes,228
bpe,bench_rs_codeword_status_polls,203
bpe,bench_rs_codewords,5
bpe,bench_rs_first_codeword_cycles,17120
bpe,bench_rs_first_codeword_host_reads,269
bpe,bench_rs_first_codeword_host_writes,1443
bpe,bench_rs_mean_codeword_cycles,7400
bpe,bench_rs_mean_codeword_host_reads,269
bpe,bench_rs_mean_codeword_host_writes,471
bpe,bench_window_from_ns,18189.4
bpe,bench_window_to_ns,31332.4
bpe,cell_area_um2,12555.3
bpe,core_area_um2,40121.4
bpe,die_area_um2,41920.4
bpe,excepted_endpoints,0
bpe,exceptions,2
bpe,hold_slack_ns,0.011603
bpe,period_ns,0.8889
bpe,power_mw,43.4932
bpe,setup_slack_ns,0.05808
bpe,synth_cells,67548
bpe,timed_endpoints,44596
bpe,wire_length_um,968734
bpe_eco1,bench_crc_bytes_per_lane_cycle,1
bpe_eco1,bench_rs_codeword_cycles,4970
bpe_eco1,bench_rs_codeword_host_reads,269
bpe_eco1,bench_rs_codeword_host_writes,228
bpe_eco1,bench_rs_codeword_status_polls,203
bpe_eco1,bench_rs_codewords,5
bpe_eco1,bench_rs_first_codeword_cycles,17120
bpe_eco1,bench_rs_first_codeword_host_reads,269
bpe_eco1,bench_rs_first_codeword_host_writes,1443
bpe_eco1,bench_rs_mean_codeword_cycles,7400
bpe_eco1,bench_rs_mean_codeword_host_reads,269
bpe_eco1,bench_rs_mean_codeword_host_writes,471
bpe_eco1,bench_window_from_ns,18189.4
bpe_eco1,bench_window_to_ns,31332.4
bpe_eco1,cell_area_um2,11778.8
bpe_eco1,core_area_um2,40121.4
bpe_eco1,die_area_um2,41920.4
bpe_eco1,excepted_endpoints,0
bpe_eco1,exceptions,2
bpe_eco1,hold_slack_ns,0.008475
bpe_eco1,period_ns,0.8889
bpe_eco1,power_mw,43.3558
bpe_eco1,setup_slack_ns,0.012971
bpe_eco1,synth_cells,67910
bpe_eco1,timed_endpoints,44510
bpe_eco1,wire_length_um,927179
bpe_g12,bench_crc_bytes_per_lane_cycle,1
bpe_g12,bench_rs_codeword_cycles,4970
bpe_g12,bench_rs_codeword_host_reads,269
bpe_g12,bench_rs_codeword_host_writes,228
bpe_g12,bench_rs_codeword_status_polls,203
bpe_g12,bench_rs_codewords,5
bpe_g12,bench_rs_first_codeword_cycles,17120
bpe_g12,bench_rs_first_codeword_host_reads,269
bpe_g12,bench_rs_first_codeword_host_writes,1443
bpe_g12,bench_rs_mean_codeword_cycles,7400
bpe_g12,bench_rs_mean_codeword_host_reads,269
bpe_g12,bench_rs_mean_codeword_host_writes,471
bpe_g12,bench_window_from_ns,17043.6
bpe_g12,bench_window_to_ns,29358.7
bpe_g12,cell_area_um2,12555.3
bpe_g12,core_area_um2,40121.4
bpe_g12,die_area_um2,41920.4
bpe_g12,excepted_endpoints,0
bpe_g12,exceptions,2
bpe_g12,hold_slack_ns,0.011603
bpe_g12,period_ns,0.8333
bpe_g12,power_mw,46.457
bpe_g12,setup_slack_ns,0.00248
bpe_g12,synth_cells,67548
bpe_g12,timed_endpoints,44596
bpe_g12,wire_length_um,968734
bpe_l4,bench_crc_bytes_per_lane_cycle,1
bpe_l4,bench_rs_codeword_cycles,4970
bpe_l4,bench_rs_codeword_host_reads,269
bpe_l4,bench_rs_codeword_host_writes,228
bpe_l4,bench_rs_codeword_status_polls,203
bpe_l4,bench_rs_codewords,5
bpe_l4,bench_rs_first_codeword_cycles,19910
bpe_l4,bench_rs_first_codeword_host_reads,269
bpe_l4,bench_rs_first_codeword_host_writes,1722
bpe_l4,bench_rs_mean_codeword_cycles,7958
bpe_l4,bench_rs_mean_codeword_host_reads,269
bpe_l4,bench_rs_mean_codeword_host_writes,526.8
bpe_l4,bench_window_from_ns,23212.2
bpe_l4,bench_window_to_ns,35181.7
bpe_l4,cell_area_um2,12633.4
bpe_l4,core_area_um2,43543.1
bpe_l4,die_area_um2,45416.8
bpe_l4,excepted_endpoints,0
bpe_l4,exceptions,2
bpe_l4,hold_slack_ns,0.008543
bpe_l4,period_ns,0.8889
bpe_l4,power_mw,50.1442
bpe_l4,setup_slack_ns,0.001505
bpe_l4,synth_cells,69257
bpe_l4,timed_endpoints,45442
bpe_l4,wire_length_um,1.00052e+06
