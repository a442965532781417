source constraints/slc_func.sdc

# One commit bit loses its setup budget and keeps only its hold budget, which must stop the flow.
unset_output_delay -max -clock clk [get_ports {commit_data[7]}]
