name,figure,value
mlsd_tile,bench_steady_from_ns,377.906
mlsd_tile,bench_steady_to_ns,484.46
mlsd_tile,bench_symbols_per_cycle,12
mlsd_tile,cell_area_um2,4941.73
mlsd_tile,core_area_um2,7964.66
mlsd_tile,die_area_um2,8365.67
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,3
mlsd_tile,hold_slack_ns,0.0082
mlsd_tile,period_ns,0.903
mlsd_tile,power_mw,8.92298
mlsd_tile,setup_slack_ns,0.006644
mlsd_tile,synth_cells,26515
mlsd_tile,timed_endpoints,25637
mlsd_tile,wire_length_um,224667
mlsd_top,bench_steady_from_ns,377.906
mlsd_top,bench_steady_to_ns,484.46
mlsd_top,bench_symbols_per_cycle,12
mlsd_top,cell_area_um2,1844.53
mlsd_top,core_area_um2,161791
mlsd_top,die_area_um2,163750
mlsd_top,excepted_endpoints,384
mlsd_top,exceptions,16
mlsd_top,hold_slack_ns,0.017816
mlsd_top,max_delays_ns,10.903
mlsd_top,period_ns,0.903
mlsd_top,power_mw,151.539
mlsd_top,setup_slack_ns,0.094619
mlsd_top,sustained_gbd,13.289
mlsd_top,synth_cells,9445
mlsd_top,timed_endpoints,15547
mlsd_top,wire_length_um,322920
mlsd_top_narrow_reads,bench_steady_from_ns,377.906
mlsd_top_narrow_reads,bench_steady_to_ns,484.46
mlsd_top_narrow_reads,bench_symbols_per_cycle,12
mlsd_top_narrow_reads,cell_area_um2,1844.53
mlsd_top_narrow_reads,core_area_um2,161791
mlsd_top_narrow_reads,die_area_um2,163750
mlsd_top_narrow_reads,excepted_endpoints,390
mlsd_top_narrow_reads,exceptions,16
mlsd_top_narrow_reads,hold_slack_ns,0.016398
mlsd_top_narrow_reads,max_delays_ns,10.903
mlsd_top_narrow_reads,period_ns,0.903
mlsd_top_narrow_reads,power_mw,152.838
mlsd_top_narrow_reads,setup_slack_ns,0.089888
mlsd_top_narrow_reads,sustained_gbd,13.289
mlsd_top_narrow_reads,synth_cells,9510
mlsd_top_narrow_reads,timed_endpoints,15547
mlsd_top_narrow_reads,wire_length_um,316335
