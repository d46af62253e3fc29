source flow/setup.tcl
source flow/$level.tcl

read_db $level_dir/2_floorplan.odb
read_constraints

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
build_level_grid
pdngen

# CHECKS
# Every supply pin must be on its net, and each net must reach every
# instance through the grid.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  tee -quiet -variable messages [list check_power_grid -net $net]
  puts $messages
  if {[regexp {(WARNING|ERROR) PSM-\d+} $messages]} {
    error "pdn: $net is not connected throughout"
  }
}

write_db $level_dir/3_pdn.odb
