name,figure,value
chk_engine,bench_bytes_per_kcycle,44927
chk_engine,bench_cycles,36873
chk_engine,bench_positions,16
chk_engine,cell_area_um2,6011.41
chk_engine,core_area_um2,26034
chk_engine,die_area_um2,26747.9
chk_engine,die_aspect,1.44444
chk_engine,excepted_endpoints,0
chk_engine,exceptions,2
chk_engine,hold_slack_ns,0.010218
chk_engine,period_ns,0.7092
chk_engine,power_mw,84.6637
chk_engine,setup_slack_ns,0.010575
chk_engine,synth_cells,36934
chk_engine,timed_endpoints,28378
chk_engine,wire_length_um,447835
kepel_chk,bench_bytes_per_kcycle,44927
kepel_chk,bench_cycles,36873
kepel_chk,bench_positions,16
kepel_chk,bytes_per_kcycle_per_position,2807.94
kepel_chk,cell_area_um2,21665
kepel_chk,core_area_um2,241193
kepel_chk,die_area_um2,243377
kepel_chk,die_aspect,1.59227
kepel_chk,excepted_endpoints,2032
kepel_chk,exceptions,18
kepel_chk,hold_slack_ns,0.001269
kepel_chk,max_delays_ns,0.709
kepel_chk,period_ns,10
kepel_chk,power_mw,645.015
kepel_chk,setup_slack_ns,0.016651
kepel_chk,synth_cells,90701
kepel_chk,timed_endpoints,114876
kepel_chk,wire_length_um,1.80959e+06
kepel_chk-eco,bench_bytes_per_kcycle,44927
kepel_chk-eco,bench_cycles,37140
kepel_chk-eco,bench_positions,16
kepel_chk-eco,bytes_per_kcycle_per_position,2807.94
kepel_chk-eco,cell_area_um2,21803.6
kepel_chk-eco,core_area_um2,241193
kepel_chk-eco,die_area_um2,243377
kepel_chk-eco,die_aspect,1.59227
kepel_chk-eco,excepted_endpoints,2096
kepel_chk-eco,exceptions,18
kepel_chk-eco,hold_slack_ns,0.008361
kepel_chk-eco,max_delays_ns,0.709
kepel_chk-eco,period_ns,10
kepel_chk-eco,power_mw,646.235
kepel_chk-eco,setup_slack_ns,0.013021
kepel_chk-eco,synth_cells,91436
kepel_chk-eco,timed_endpoints,115444
kepel_chk-eco,wire_length_um,1.82146e+06
