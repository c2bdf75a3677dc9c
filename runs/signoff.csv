name,figure,value
portolan_tmo,bench_cycles,79463
portolan_tmo,bench_pixels_per_clock,3.31
portolan_tmo,bench_window_end_ns,386109
portolan_tmo,bench_window_start_ns,43100.3
portolan_tmo,cell_area_um2,1.23328e+06
portolan_tmo,core_area_um2,1.12731e+07
portolan_tmo,die_area_um2,1.13423e+07
portolan_tmo,die_aspect_ratio,4.50008
portolan_tmo,excepted_endpoints,1130
portolan_tmo,exceptions,40
portolan_tmo,hold_slack_ns,0.135229
portolan_tmo,max_delays_ns,7.518
portolan_tmo,period_ns,8.695
portolan_tmo,power_mw,255.384
portolan_tmo,setup_slack_ns,0.267913
portolan_tmo,synth_cells,50605
portolan_tmo,timed_endpoints,45103
portolan_tmo,wire_length_um,5.78075e+06
stripe_engine,bench_cycles,78614
stripe_engine,bench_pixels_per_clock,0.833
stripe_engine,bench_window_end_ns,377498
stripe_engine,bench_window_start_ns,36849.3
stripe_engine,cell_area_um2,666269
stripe_engine,core_area_um2,1.80332e+06
stripe_engine,die_area_um2,1.82652e+06
stripe_engine,excepted_endpoints,0
stripe_engine,exceptions,4
stripe_engine,hold_slack_ns,0.088577
stripe_engine,period_ns,8.695
stripe_engine,power_mw,44.9195
stripe_engine,setup_slack_ns,0.956478
stripe_engine,synth_cells,29649
stripe_engine,timed_endpoints,25982
stripe_engine,wire_length_um,2.04667e+06
