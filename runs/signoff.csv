name,figure,value
gfpt_demap,bench_payload_bits_per_lane_cycle,128
gfpt_demap,bench_sb_port_latency_cycles,470
gfpt_demap,cell_area_um2,24407.3
gfpt_demap,core_area_um2,52719.3
gfpt_demap,die_area_um2,54738.8
gfpt_demap,excepted_endpoints,1429
gfpt_demap,exceptions,16
gfpt_demap,hold_slack_ns,0.003393
gfpt_demap,max_delays_ns,0.709
gfpt_demap,period_ns,0.709
gfpt_demap,power_mw,270.996
gfpt_demap,setup_slack_ns,0.004949
gfpt_demap,standard_cell_power_mw,56.5618
gfpt_demap,synth_cells,134961
gfpt_demap,timed_endpoints,122216
gfpt_demap,wire_length_um,1.36413e+06
