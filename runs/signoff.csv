name,figure,value
dtmb_fec,bench_cycles_per_codeword,33942
dtmb_fec,cell_area_um2,11308.6
dtmb_fec,core_area_um2,51457.8
dtmb_fec,die_area_um2,53437.9
dtmb_fec,excepted_endpoints,2426
dtmb_fec,exceptions,10
dtmb_fec,hold_slack_ns,0.004114
dtmb_fec,max_delays_ns,0.909
dtmb_fec,period_ns,0.909
dtmb_fec,power_mw,112.842
dtmb_fec,setup_slack_ns,0.103006
dtmb_fec,synth_cells,61037
dtmb_fec,timed_endpoints,76030
dtmb_fec,wire_length_um,866983
dtmb_fec_1g25,bench_cycles_per_codeword,33941
dtmb_fec_1g25,cell_area_um2,11571.4
dtmb_fec_1g25,core_area_um2,51457.8
dtmb_fec_1g25,die_area_um2,53437.9
dtmb_fec_1g25,excepted_endpoints,2424
dtmb_fec_1g25,exceptions,10
dtmb_fec_1g25,hold_slack_ns,0.017262
dtmb_fec_1g25,max_delays_ns,0.8
dtmb_fec_1g25,period_ns,0.8
dtmb_fec_1g25,power_mw,129.345
dtmb_fec_1g25,setup_slack_ns,0.044896
dtmb_fec_1g25,synth_cells,61040
dtmb_fec_1g25,timed_endpoints,76029
dtmb_fec_1g25,wire_length_um,871500
dtmb_fec_compact,bench_cycles_per_codeword,33942
dtmb_fec_compact,cell_area_um2,11538.6
dtmb_fec_compact,core_area_um2,41185.1
dtmb_fec_compact,die_area_um2,42961.8
dtmb_fec_compact,excepted_endpoints,2424
dtmb_fec_compact,exceptions,10
dtmb_fec_compact,hold_slack_ns,0.018594
dtmb_fec_compact,max_delays_ns,0.909
dtmb_fec_compact,period_ns,0.909
dtmb_fec_compact,power_mw,114.235
dtmb_fec_compact,setup_slack_ns,0.094485
dtmb_fec_compact,synth_cells,61102
dtmb_fec_compact,timed_endpoints,76029
dtmb_fec_compact,wire_length_um,866502
dtmb_fec_eco,bench_cycles_per_codeword,33942
dtmb_fec_eco,cell_area_um2,12308.8
dtmb_fec_eco,core_area_um2,51457.8
dtmb_fec_eco,die_area_um2,53437.9
dtmb_fec_eco,excepted_endpoints,2426
dtmb_fec_eco,exceptions,10
dtmb_fec_eco,hold_slack_ns,0.018584
dtmb_fec_eco,max_delays_ns,0.909
dtmb_fec_eco,period_ns,0.909
dtmb_fec_eco,power_mw,114.572
dtmb_fec_eco,setup_slack_ns,0.039671
dtmb_fec_eco,synth_cells,61037
dtmb_fec_eco,timed_endpoints,76030
dtmb_fec_eco,wire_length_um,882931
dtmb_fec_eco2,bench_cycles_per_codeword,33942
dtmb_fec_eco2,cell_area_um2,12334.2
dtmb_fec_eco2,core_area_um2,51457.8
dtmb_fec_eco2,die_area_um2,53437.9
dtmb_fec_eco2,excepted_endpoints,2502
dtmb_fec_eco2,exceptions,10
dtmb_fec_eco2,hold_slack_ns,0.015953
dtmb_fec_eco2,max_delays_ns,0.909
dtmb_fec_eco2,period_ns,0.909
dtmb_fec_eco2,power_mw,114.519
dtmb_fec_eco2,setup_slack_ns,0.039768
dtmb_fec_eco2,synth_cells,61062
dtmb_fec_eco2,timed_endpoints,76176
dtmb_fec_eco2,wire_length_um,888065
dtmb_fec_spares,bench_cycles_per_codeword,33942
dtmb_fec_spares,cell_area_um2,12536.2
dtmb_fec_spares,core_area_um2,51457.8
dtmb_fec_spares,die_area_um2,53437.9
dtmb_fec_spares,excepted_endpoints,2502
dtmb_fec_spares,exceptions,10
dtmb_fec_spares,hold_slack_ns,0.015953
dtmb_fec_spares,max_delays_ns,0.909
dtmb_fec_spares,period_ns,0.909
dtmb_fec_spares,power_mw,114.523
dtmb_fec_spares,setup_slack_ns,0.039518
dtmb_fec_spares,synth_cells,61062
dtmb_fec_spares,timed_endpoints,76176
dtmb_fec_spares,wire_length_um,889382
