source flow/setup.tcl
source flow/$level.tcl

read_db $level_dir/3_pdn.odb
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# GLOBAL PLACEMENT
global_placement -density $placement_density -timing_driven -routability_driven

# SCAN CHAINS
source flow/scan.tcl

# CHECKS
# An endpoint without a constraint stops the flow here, with scan stitched.
# The endpoints behind an asynchronous input are bounded by set_max_delay
# alone, which check_setup does not count, so each endpoint it lists is
# accepted only if a path delay constrains it.
estimate_placement_parasitics
tee -quiet -variable messages [list check_setup -verbose -unconstrained_endpoints -no_clock]
puts $messages
set unconstrained {}
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins]] == 0} {
    lappend unconstrained $name
  }
}
if {[regexp {Warning: There (are|is) \d+ (unclocked|register)} $messages]} {
  lappend unconstrained "unclocked registers"
}
if {[llength $unconstrained] > 0} {
  error "global: endpoints without constraint or clock: [join $unconstrained {, }]"
}

report_timing_figures 4_1_global
report_area_figures 4_1_global
write_db $level_dir/4_1_global.odb
