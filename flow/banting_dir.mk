banting_dir_MACROS =
banting_dir_BLOCKS = dir_bank inv_engine
banting_dir_THREADS = 8
banting_dir_TCL = flow/banting_dir_supply.tcl flow/banting_dir_clock.tcl flow/banting_dir_balance.tcl \
  flow/banting_dir_repair.tcl flow/banting_dir_spares.tcl
