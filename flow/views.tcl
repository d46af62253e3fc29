source flow/setup.tcl
source flow/$level.tcl

read_db $level_dir/4_place.odb
file mkdir $level_dir/views

# CONSTRAINTS
# The input driver is left out of the view, because write_timing_model
# would count the clock port's driver into every arc.
# The SDC's folder is copied whole, since the SDC may source its neighbours.
set sdc_dir $level_dir/views/sdc_$::env(VIEW_CORNER)
file delete -force $sdc_dir
file copy [file dirname $::env(SDC_FILE)] $sdc_dir
set view_sdc $sdc_dir/[file tail $::env(SDC_FILE)]
set source [open $::env(SDC_FILE)]
set target [open $view_sdc w]
set command ""
foreach line [split [read $source] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {![regexp {^\s*set_driving_cell\M} $command]} {
      puts -nonewline $target $command
    }
    set command ""
  }
}
close $source
close $target
set ::env(SDC_FILE) $view_sdc
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
estimate_placement_parasitics

# TIMING VIEW
write_timing_model -library_name ${level}_$::env(VIEW_CORNER) -cell_name $level \
  $level_dir/views/${level}_$::env(VIEW_CORNER).lib

# ABSTRACT
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
}
