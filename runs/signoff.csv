name,figure,value
bpe,bench_crc_bytes_per_lane_cycle,1
bpe,cell_area_um2,11426.4
bpe,core_area_um2,40121.4
bpe,die_area_um2,41920.4
bpe,excepted_endpoints,0
bpe,exceptions,2
bpe,hold_slack_ns,0.006911
bpe,period_ns,0.8889
bpe,power_mw,34.0705
bpe,setup_slack_ns,0.033058
bpe,synth_cells,67950
bpe,timed_endpoints,44486
bpe,wire_length_um,883070
