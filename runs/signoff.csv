name,figure,value
slc,bench_object_cycles,128
slc,bench_object_cycles_after_hold,128
slc,bench_record_cycles,2
slc,bench_record_cycles_crossing,4.8
slc,cell_area_um2,12116.1
slc,core_area_um2,76979.9
slc,die_area_um2,79445.2
slc,excepted_endpoints,422
slc,exceptions,20
slc,hold_slack_ns,-0.002485
slc,max_delays_ns,1
slc,period_ns,1
slc,power_mw,130.092
slc,setup_slack_ns,-0.032814
slc,synth_cells,71124
slc,timed_endpoints,58768
slc,wire_length_um,729802
