# Every engine port but the lanes is registered inside, so the engine keeps
# 400 ps of the period, the top wire 200 ps and the register on the other side
# 400 ps.
set core [at_mean_arrival clk]

# RESET AND TEST
set_input_delay {*}$core -max 600 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# BANK MESSAGES AND COMPLETIONS
set_input_delay {*}$core -max 600 [get_ports {msg_valid[*] msg_payload[*] cmp_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {msg_valid[*] msg_payload[*] cmp_credit[*]}]
set_output_delay {*}$core -max 600 [get_ports {snoop_credit[*] cmp_valid[*] cmp_payload[*]}]
set_output_delay {*}$core -min 0 [get_ports {snoop_credit[*] cmp_valid[*] cmp_payload[*]}]

# ACKNOWLEDGMENT LANES
# The lanes run from the slice's west pins to the engine's lane registers
# through one gate level of id predecode, so the engine sees the port's 550 ps
# plus about 150 ps of top wire.
set_input_delay {*}$core -max 700 [get_ports {ack_valid[*] ack_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ack_valid[*] ack_data[*]}]

# GRANTS AND SNOOPS
set_output_delay {*}$core -max 600 [get_ports {resp_valid resp_payload[*] snoop_valid snoop_payload[*]}]
set_output_delay {*}$core -min 0 [get_ports {resp_valid resp_payload[*] snoop_valid snoop_payload[*]}]
set_input_delay {*}$core -max 600 [get_ports {resp_credit snoop_sent}]
set_input_delay {*}$core -min 0 [get_ports {resp_credit snoop_sent}]

# CONTROL
set_output_delay {*}$core -max 600 [get_ports {error_excess error_idle}]
set_output_delay {*}$core -min 0 [get_ports {error_excess error_idle}]
set_input_delay {*}$core -max 600 [get_ports {error_clear[*]}]
set_input_delay {*}$core -min 0 [get_ports {error_clear[*]}]
