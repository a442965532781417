source constraints/slc_func.sdc

# Misspelled port, which must stop the flow.
set_input_delay {*}$core_clock -max 400 [get_ports m_axi_rdat]
