name,figure,value
slc,bench_object_cycles,128
slc,bench_object_cycles_after_hold,128
slc,bench_record_cycles,2
slc,bench_record_cycles_crossing,4.8
slc,cell_area_um2,12346.4
slc,core_area_um2,77433.1
slc,die_area_um2,79905.9
slc,excepted_endpoints,422
slc,exceptions,20
slc,hold_slack_ns,0.001511
slc,max_delays_ns,1
slc,period_ns,1
slc,power_mw,130.642
slc,setup_slack_ns,0.018751
slc,synth_cells,73095
slc,timed_endpoints,59504
slc,wire_length_um,743001
