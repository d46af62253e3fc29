# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models ship a typical view only, so they carry 10% instead of 5%.
# They sit inside the partitions and are present only in a flat session.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# REQUEST PORT
set_input_delay {*}$core -max 450 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max 400 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# RESPONSE PORT
set_output_delay {*}$core -max 450 [get_ports {resp_valid resp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {resp_valid resp_data[*]}]
set_input_delay {*}$core -max 400 [get_ports resp_ready]
set_input_delay {*}$core -min 0 [get_ports resp_ready]

# SNOOP PORT
set_output_delay {*}$core -max 500 [get_ports {snoop_valid snoop_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {snoop_valid snoop_data[*]}]
set_input_delay {*}$core -max 400 [get_ports snoop_ready]
set_input_delay {*}$core -min 0 [get_ports snoop_ready]

# ACKNOWLEDGMENT LANES
set_input_delay {*}$core -max 550 [get_ports {ack_valid[*] ack_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ack_valid[*] ack_data[*]}]

# FILL BUS
set_input_delay {*}$core -max 400 [get_ports {fill_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {fill_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {fill_out[*]}]

# CONTROL RING
set_input_delay {*}$ring -max 1600 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# TEST
# The last chain is the ring node's, on ring_clk. The others are on clk.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 2000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max 2000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]

# RESETS
# Both reset pins are asynchronous to their clocks and enter two-flop
# synchronizers, so only the wire to the first stage is bounded, at 1000 ps.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on an asynchronous reset pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CONTROL NODE HANDSHAKES
# The only paths between clk and ring_clk are the request and acknowledge of
# the two handshakes, which enter synchronizers, and their hold registers,
# stable for at least two cycles of the capturing clock before it samples
# them. Each is bounded at 1000 ps, one core clock period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
