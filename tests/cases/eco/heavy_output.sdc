# Appended to a copy of the flow constraints: an output load that no drive of
# the port buffer's family can switch within the slew limit.
set_load 400 [get_ports {res_tdata[0]}]
