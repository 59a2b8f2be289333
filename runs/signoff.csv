name,figure,value
munia_pfe,bench_line_start_latency,2
munia_pfe,bench_px_per_cycle,2
munia_pfe,bench_px_per_cycle_rot0,2
munia_pfe,cell_area_um2,13277.9
munia_pfe,core_area_um2,68027.1
munia_pfe,die_area_um2,70308.6
munia_pfe,excepted_endpoints,2784
munia_pfe,exceptions,15
munia_pfe,hold_slack_ns,0.003414
munia_pfe,max_delays_ns,13.977
munia_pfe,period_ns,0.909
munia_pfe,power_mw,142.521
munia_pfe,setup_slack_ns,0.003918
munia_pfe,synth_cells,87443
munia_pfe,timed_endpoints,106187
munia_pfe,wire_length_um,810659
