source flow/setup.tcl
source flow/$level.tcl

read_db $level_dir/4_1_global.odb
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
estimate_placement_parasitics

# ELECTRICAL REPAIR
repair_design

# TIMING REPAIR
# Setup at SS with the SDC's uncertainty. Hold waits for the clock tree.
repair_timing -setup -repair_tns 100 -max_utilization 80

# FENCES
# Repair buffers join no group, so one that repair left inside a fence would
# have to leave it at legalization. It joins that fence's group instead.
set block [ord::get_db_block]
set fences {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      break
    }
  }
}

# SPARE CELLS
# Placed after repair, fixed, so that detailed placement moves the logic
# round them and no later stage touches them.
source flow/spares.tcl
place_spare_cells

# DETAILED PLACEMENT
# The displacement limit is in um, x then y.
legalize_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
estimate_placement_parasitics

# REPORTS
report_timing_figures 4_place
report_area_figures 4_place
report_design_area
write_db $level_dir/4_place.odb

# PICTURE
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {max([$die dx], [$die dy]) / 1000.0 / 500}]
save_image -resolution $microns_per_pixel $level_dir/4_place.png
