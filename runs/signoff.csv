name,figure,value
chk_engine,bench_bytes_per_kcycle,44927
chk_engine,bench_cycles,36873
chk_engine,bench_positions,16
chk_engine,cell_area_um2,5964.02
chk_engine,core_area_um2,26034
chk_engine,die_area_um2,26747.9
chk_engine,die_aspect,1.44444
chk_engine,excepted_endpoints,0
chk_engine,exceptions,2
chk_engine,hold_slack_ns,0.00454
chk_engine,period_ns,0.7092
chk_engine,power_mw,84.3371
chk_engine,setup_slack_ns,0.010893
chk_engine,synth_cells,36934
chk_engine,timed_endpoints,28378
chk_engine,wire_length_um,444245
