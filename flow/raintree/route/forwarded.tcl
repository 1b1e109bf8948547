# Forwarded outputs out of hold repair

# With both corners loaded, the forwarded clocks take the slow corner's
# latency through their pads against the fast corner's data (a hold miss of
# 3.6 ns on rg_data, against 2.1 ns of margin with the fast corner alone).
# Repair would pad the data with delay for a miss that is not there, so the
# flow leaves these outputs' hold to sign-off, which times each corner alone.
set_false_path -hold -to [get_ports {res_data[*] res_valid rg_data[*] rg_strobe}]
