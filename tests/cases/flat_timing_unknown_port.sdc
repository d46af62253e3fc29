source constraints/banting_dir/func.sdc

# The request port as it was named before the port list was frozen, so the
# constraint matches nothing and the flat run must stop.
set_input_delay -clock clk -max 450 [get_ports req_vld]
