name,figure,value
stripe_engine,bench_cycles,79463
stripe_engine,bench_pixels_per_clock,3.31
stripe_engine,bench_window_end_ns,386109
stripe_engine,bench_window_start_ns,43100.3
stripe_engine,cell_area_um2,656401
stripe_engine,core_area_um2,1.80332e+06
stripe_engine,die_area_um2,1.82652e+06
stripe_engine,excepted_endpoints,0
stripe_engine,exceptions,4
stripe_engine,hold_slack_ns,0.066451
stripe_engine,period_ns,8.695
stripe_engine,power_mw,44.6762
stripe_engine,setup_slack_ns,0.755984
stripe_engine,synth_cells,29649
stripe_engine,timed_endpoints,25982
stripe_engine,wire_length_um,2.11563e+06
