# Every bank port is registered inside, so the bank keeps 400 ps of the
# period, the top wire 200 ps and the register on the other side 400 ps. The
# pins are all on the south edge and the four copies share one orientation,
# so these budgets hold in every placement.
set core [at_mean_arrival clk]

# RESET AND TEST
set_input_delay {*}$core -max 600 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# REQUESTS FROM STEERING
set_input_delay {*}$core -max 600 [get_ports {req_valid req_payload[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_payload[*]}]
set_output_delay {*}$core -max 600 [get_ports {req_credit ready}]
set_output_delay {*}$core -min 0 [get_ports {req_credit ready}]

# RESPONSES TO EGRESS
set_output_delay {*}$core -max 600 [get_ports {resp_valid resp_payload[*]}]
set_output_delay {*}$core -min 0 [get_ports {resp_valid resp_payload[*]}]
set_input_delay {*}$core -max 600 [get_ports resp_credit]
set_input_delay {*}$core -min 0 [get_ports resp_credit]

# ENGINE MESSAGES AND COMPLETIONS
set_output_delay {*}$core -max 600 [get_ports {msg_valid msg_payload[*] cmp_credit}]
set_output_delay {*}$core -min 0 [get_ports {msg_valid msg_payload[*] cmp_credit}]
set_input_delay {*}$core -max 600 [get_ports {snoop_credit cmp_valid cmp_payload[*]}]
set_input_delay {*}$core -min 0 [get_ports {snoop_credit cmp_valid cmp_payload[*]}]
