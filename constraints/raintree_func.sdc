# raintree functional mode

# test logic off in normal operation
set_case_analysis 0 [get_ports test_mode]
# no shifting in normal operation
set_case_analysis 0 [get_ports scan_en]

source constraints/raintree.sdc
