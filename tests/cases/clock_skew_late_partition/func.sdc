# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk 450 [get_ports req_valid]
set_output_delay -clock clk 400 [get_ports req_credit]
set_input_delay -clock ring_clk 1600 [get_ports ring_in]
set_output_delay -clock ring_clk 1600 [get_ports ring_out]
