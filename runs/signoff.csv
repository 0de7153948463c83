name,figure,value
carport_seq,bench_cycles,91778
carport_seq,bench_edges_per_fire,3840
carport_seq,bench_fire_end_ns,1.14696e+06
carport_seq,bench_fire_start_ns,1.09548e+06
carport_seq,cell_area_um2,744532
carport_seq,core_area_um2,6.58697e+06
carport_seq,die_area_um2,6.69912e+06
carport_seq,excepted_endpoints,53934
carport_seq,exceptions,7
carport_seq,hold_slack_ns,0.039334
carport_seq,logic_power_mw,27.5147
carport_seq,max_delays_ns,118.5
carport_seq,period_ns,12.5
carport_seq,power_mw,111.009
carport_seq,setup_slack_ns,0.199643
carport_seq,synth_cells,59679
carport_seq,timed_endpoints,67662
carport_seq,wire_length_um,4.28053e+06
carport_seq_eco,bench_cycles,91778
carport_seq_eco,bench_edges_per_fire,3840
carport_seq_eco,bench_fire_end_ns,1.14696e+06
carport_seq_eco,bench_fire_start_ns,1.09548e+06
carport_seq_eco,cell_area_um2,749762
carport_seq_eco,core_area_um2,6.58697e+06
carport_seq_eco,die_area_um2,6.69912e+06
carport_seq_eco,excepted_endpoints,53950
carport_seq_eco,exceptions,7
carport_seq_eco,hold_slack_ns,0.041371
carport_seq_eco,logic_power_mw,28.0541
carport_seq_eco,max_delays_ns,118.5
carport_seq_eco,period_ns,12.5
carport_seq_eco,power_mw,111.548
carport_seq_eco,setup_slack_ns,0.054108
carport_seq_eco,synth_cells,59679
carport_seq_eco,timed_endpoints,67670
carport_seq_eco,wire_length_um,4.28347e+06
