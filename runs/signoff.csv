name,figure,value
slc,bench_object_cycles,128
slc,bench_object_cycles_after_hold,128
slc,bench_record_cycles,2
slc,bench_record_cycles_crossing,4.7
slc,bench_record_cycles_natural,2
slc,bench_record_cycles_one_bank,2
slc,cell_area_um2,12772.8
slc,core_area_um2,77433.1
slc,die_area_um2,79905.9
slc,excepted_endpoints,410
slc,exceptions,20
slc,hold_slack_ns,0.00117
slc,max_delays_ns,1
slc,period_ns,1
slc,power_mw,131.001
slc,setup_slack_ns,0.014046
slc,synth_cells,75512
slc,timed_endpoints,61236
slc,wire_length_um,779372
