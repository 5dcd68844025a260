name,figure,value
dtmb_fec,bench_cycles_per_codeword,33942
dtmb_fec,cell_area_um2,11308.6
dtmb_fec,core_area_um2,51457.8
dtmb_fec,die_area_um2,53437.9
dtmb_fec,excepted_endpoints,2426
dtmb_fec,exceptions,9
dtmb_fec,hold_slack_ns,0.004114
dtmb_fec,max_delays_ns,0.909
dtmb_fec,period_ns,0.909
dtmb_fec,power_mw,112.842
dtmb_fec,setup_slack_ns,0.103006
dtmb_fec,synth_cells,61037
dtmb_fec,timed_endpoints,93923
dtmb_fec,wire_length_um,866983
dtmb_fec_1g25,bench_cycles_per_codeword,33941
dtmb_fec_1g25,cell_area_um2,11684.6
dtmb_fec_1g25,core_area_um2,51457.8
dtmb_fec_1g25,die_area_um2,53437.9
dtmb_fec_1g25,excepted_endpoints,2424
dtmb_fec_1g25,exceptions,9
dtmb_fec_1g25,hold_slack_ns,0.012252
dtmb_fec_1g25,max_delays_ns,0.8
dtmb_fec_1g25,period_ns,0.8
dtmb_fec_1g25,power_mw,130.443
dtmb_fec_1g25,setup_slack_ns,0.029605
dtmb_fec_1g25,synth_cells,60890
dtmb_fec_1g25,timed_endpoints,93922
dtmb_fec_1g25,wire_length_um,865887
dtmb_fec_compact,bench_cycles_per_codeword,33942
dtmb_fec_compact,cell_area_um2,11704
dtmb_fec_compact,core_area_um2,41185.1
dtmb_fec_compact,die_area_um2,42961.8
dtmb_fec_compact,excepted_endpoints,2424
dtmb_fec_compact,exceptions,9
dtmb_fec_compact,hold_slack_ns,0.015082
dtmb_fec_compact,max_delays_ns,0.909
dtmb_fec_compact,period_ns,0.909
dtmb_fec_compact,power_mw,115.072
dtmb_fec_compact,setup_slack_ns,0.093702
dtmb_fec_compact,synth_cells,61049
dtmb_fec_compact,timed_endpoints,93922
dtmb_fec_compact,wire_length_um,891105
dtmb_fec_eco,bench_cycles_per_codeword,33942
dtmb_fec_eco,cell_area_um2,12308.8
dtmb_fec_eco,core_area_um2,51457.8
dtmb_fec_eco,die_area_um2,53437.9
dtmb_fec_eco,excepted_endpoints,2426
dtmb_fec_eco,exceptions,9
dtmb_fec_eco,hold_slack_ns,0.018584
dtmb_fec_eco,max_delays_ns,0.909
dtmb_fec_eco,period_ns,0.909
dtmb_fec_eco,power_mw,114.572
dtmb_fec_eco,setup_slack_ns,0.039671
dtmb_fec_eco,synth_cells,61037
dtmb_fec_eco,timed_endpoints,93923
dtmb_fec_eco,wire_length_um,882931
dtmb_fec_eco2,bench_cycles_per_codeword,33942
dtmb_fec_eco2,cell_area_um2,12346.8
dtmb_fec_eco2,core_area_um2,51457.8
dtmb_fec_eco2,die_area_um2,53437.9
dtmb_fec_eco2,excepted_endpoints,2502
dtmb_fec_eco2,exceptions,9
dtmb_fec_eco2,hold_slack_ns,0.015596
dtmb_fec_eco2,max_delays_ns,0.909
dtmb_fec_eco2,period_ns,0.909
dtmb_fec_eco2,power_mw,114.532
dtmb_fec_eco2,setup_slack_ns,0.039538
dtmb_fec_eco2,synth_cells,61351
dtmb_fec_eco2,timed_endpoints,94105
dtmb_fec_eco2,wire_length_um,891492
dtmb_fec_spares,bench_cycles_per_codeword,33942
dtmb_fec_spares,cell_area_um2,12548.8
dtmb_fec_spares,core_area_um2,51457.8
dtmb_fec_spares,die_area_um2,53437.9
dtmb_fec_spares,excepted_endpoints,2502
dtmb_fec_spares,exceptions,9
dtmb_fec_spares,hold_slack_ns,0.015596
dtmb_fec_spares,max_delays_ns,0.909
dtmb_fec_spares,period_ns,0.909
dtmb_fec_spares,power_mw,114.536
dtmb_fec_spares,setup_slack_ns,0.03938
dtmb_fec_spares,synth_cells,61351
dtmb_fec_spares,timed_endpoints,94105
dtmb_fec_spares,wire_length_um,892777
