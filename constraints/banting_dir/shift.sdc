# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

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

# CORE PORTS
# The tester drives and samples every port at 30% of the shift period. The
# last chain is the ring node's, on ring_clk.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_inputs [get_ports {req_valid req_data[*] resp_ready snoop_ready ack_valid[*] ack_data[*] fill_in[*] scan_en}]
set core_outputs [get_ports {req_ready resp_valid resp_data[*] snoop_valid snoop_data[*] fill_out[*]}]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports [list {ring_in[*]} "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list {ring_out[*]} "scan_out\[$ring_chain\]"]]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# Both reset pins are asynchronous to their clocks and enter two-flop
# synchronizers, so only the wire to the first stage is bounded, at 1000 ps.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on an asynchronous reset pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CONTROL NODE HANDSHAKES
# The chains stay inside one clock domain, so the only paths between clk and
# ring_clk are still the handshakes' requests, acknowledges and hold
# registers. Each is bounded at 1000 ps, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation between the two clock inputs.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
