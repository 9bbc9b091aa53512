name,figure,value
fte_stream,bench_offset_cycles,1.002
fte_stream,bench_one_slot_cycles,382
fte_stream,bench_report_cycles,5295
fte_stream,bench_search_cycles,766
fte_stream,cell_area_um2,10072.4
fte_stream,core_area_um2,27013.1
fte_stream,die_area_um2,28464.6
fte_stream,excepted_endpoints,0
fte_stream,exceptions,4
fte_stream,hold_slack_ns,0.001393
fte_stream,period_ns,0.8889
fte_stream,power_mw,44.1016
fte_stream,setup_slack_ns,0.028339
fte_stream,synth_cells,57524
fte_stream,timed_endpoints,44586
fte_stream,wire_length_um,362165
fte_top,bench_offset_cycles,1.008
fte_top,bench_one_slot_cycles,385
fte_top,bench_report_cycles,5301
fte_top,bench_search_cycles,772
fte_top,cell_area_um2,5679.67
fte_top,core_area_um2,269448
fte_top,die_area_um2,274005
fte_top,excepted_endpoints,940
fte_top,exceptions,20
fte_top,hold_slack_ns,0.000409
fte_top,max_delays_ns,2.8889
fte_top,period_ns,2
fte_top,power_mw,372.76
fte_top,setup_slack_ns,0
fte_top,synth_cells,33899
fte_top,timed_endpoints,27245
fte_top,wire_length_um,377999
