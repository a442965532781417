name,figure,value
slc,bench_object_cycles,128
slc,bench_object_cycles_after_hold,128
slc,bench_record_cycles,2
slc,bench_record_cycles_crossing,4.8
slc,bench_record_cycles_natural,2
slc,cell_area_um2,12535.2
slc,core_area_um2,77433.1
slc,die_area_um2,79905.9
slc,excepted_endpoints,410
slc,exceptions,20
slc,hold_slack_ns,0.003174
slc,max_delays_ns,1
slc,period_ns,1
slc,power_mw,130.885
slc,setup_slack_ns,0.013028
slc,synth_cells,73383
slc,timed_endpoints,60016
slc,wire_length_um,760507
