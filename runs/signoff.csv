name,figure,value
biebrza_dms,bench_cleanup_passes,1
biebrza_dms,bench_cycles,11222
biebrza_dms,bench_latency_cycles,2681
biebrza_dms,bench_line_cycles,528
biebrza_dms,cell_area_um2,16984.1
biebrza_dms,core_area_um2,56687
biebrza_dms,core_aspect,1.5
biebrza_dms,die_area_um2,58805.2
biebrza_dms,excepted_endpoints,0
biebrza_dms,exceptions,2
biebrza_dms,hold_slack_ns,0.003133
biebrza_dms,latency_margin_cycles,15
biebrza_dms,period_ns,1
biebrza_dms,power_mw,121.335
biebrza_dms,setup_slack_ns,0.021515
biebrza_dms,synth_cells,92165
biebrza_dms,timed_endpoints,82867
biebrza_dms,wire_length_um,689154
