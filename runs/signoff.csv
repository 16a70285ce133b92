name,figure,value
qam_bank,bench_cycles,10529
qam_bank,bench_pairs_per_kcycle,1000
qam_bank,cell_area_um2,552635
qam_bank,core_area_um2,1.53926e+07
qam_bank,die_area_um2,1.55311e+07
qam_bank,excepted_endpoints,222
qam_bank,exceptions,9
qam_bank,hold_slack_ns,0.061303
qam_bank,max_delays_ns,9.708
qam_bank,period_ns,9.708
qam_bank,power_mw,189.243
qam_bank,setup_slack_ns,0.375405
qam_bank,synth_cells,22754
qam_bank,timed_endpoints,20761
qam_bank,wire_length_um,2.76704e+06
qam_quad,bench_cycles,10529
qam_quad,bench_pairs_per_kcycle,1000
qam_quad,cell_area_um2,453326
qam_quad,core_area_um2,2.90667e+06
qam_quad,die_area_um2,2.98121e+06
qam_quad,excepted_endpoints,0
qam_quad,exceptions,4
qam_quad,hold_slack_ns,0.01755
qam_quad,period_ns,9.708
qam_quad,power_mw,39.5967
qam_quad,setup_slack_ns,0.380766
qam_quad,synth_cells,24413
qam_quad,timed_endpoints,18270
qam_quad,wire_length_um,1.60329e+06
