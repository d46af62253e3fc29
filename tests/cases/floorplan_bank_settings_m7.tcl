set utilization 0.52
set macro_row_halo 1.08
set top_routing_layer M7
set scan_chains {clk 2}
