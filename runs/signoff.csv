name,figure,value
slc,bench_object_cycles,128
slc,bench_object_cycles_after_hold,128
slc,bench_record_cycles,2
slc,bench_record_cycles_crossing,4.8
slc,cell_area_um2,12102.4
slc,core_area_um2,76930.9
slc,die_area_um2,79395.3
slc,excepted_endpoints,422
slc,exceptions,20
slc,hold_slack_ns,-0.009132
slc,max_delays_ns,1
slc,period_ns,1
slc,power_mw,127.395
slc,setup_slack_ns,-0.100668
slc,synth_cells,70844
slc,timed_endpoints,58348
slc,wire_length_um,721476
