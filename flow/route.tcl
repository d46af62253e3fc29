source flow/setup.tcl
source flow/$level.tcl

read_db $level_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set reports $level_dir/reports

# MACRO PIN TRACKS
# The macro pins are 24 nm squares on M4. Where a macro's origin leaves them
# off the M4 tracks, the router reaches them only with jogs. In the bank,
# half a pitch off, that broke M4's spacing and rectangle rules by the
# thousand; in the engine, 6 nm off at a 96 nm pin pitch, it found no path
# to some pins. The M4 tracks move onto the pins. The engine's lane ports on
# M4 then stand 6 nm off the tracks, which the router takes at their pitch
# of over 200 nm.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] origin count step
set offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set box [$iterm getBBox]
          dict incr offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $step}]
        }
      }
    }
  }
}
if {[dict size $offsets] == 1 && [dict keys $offsets] != $origin % $step} {
  set x_pattern [$grid getGridPatternX 0]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  $grid addGridPatternX {*}$x_pattern
  $grid addGridPatternY [dict keys $offsets] [expr {$count - 1}] $step
  puts "route: M4 tracks moved from $origin to [dict keys $offsets] dbu onto the macro pins"
} else {
  puts "route: M4 tracks kept, macro pin offsets [dict keys $offsets]"
}

# GLOBAL ROUTE
pin_access
source flow/global_route.tcl
global_routing_layers
run_level_hook prepare_level_global_route
tee -variable global_messages [list global_route -congestion_iterations 50 \
  -congestion_report_file $reports/6_route_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_timing_figures 6_1_global_route
report_clock_figures 6_1_global_route

# REPAIR AT GLOBAL ROUTE
# Wire delays from the routes replace the placement estimates, so slew, setup
# and hold are repaired again, and the moved cells are routed again.
#
# On global routes the resizer legalizes the cells that it adds itself, at
# the placer's default reach, and keeps every cell out of a fence that it is
# no member of. So the fences and their groups go, since every cell stands
# in its place by now, and the level's own legalization follows each repair
# that adds cells far from any row (a wire buffer over a block).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
repair_design
legalize_placement -max_displacement $max_displacement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
legalize_placement -max_displacement $max_displacement

# Hold repair on global routes legalizes the whole level after each buffer,
# which at the top took 20 minutes for its first ten buffers of 271 misses.
# A level that sets hold_repair_estimate to placement repairs hold on
# placement estimates, inside the incremental global route.
if {[info exists hold_repair_estimate] && $hold_repair_estimate eq "placement"} {
  global_route -start_incremental
  estimate_placement_parasitics
  repair_timing -hold -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 40
  run_level_hook finish_level_hold_repair
} else {
  repair_timing -hold -hold_margin $hold_margin -max_utilization 80 -max_buffer_percent 40
  run_level_hook finish_level_hold_repair
  global_route -start_incremental
}
legalize_placement -max_displacement $max_displacement
check_placement -verbose
tee -variable incremental_messages [list global_route -end_incremental -verbose \
  -congestion_report_file $reports/6_route_congestion_repair.rpt]
estimate_parasitics -global_routing
report_timing_figures 6_2_global_repair
report_clock_figures 6_2_global_repair

# Overflow of the first pass and after repair.
set report [open $reports/6_route_overflow.txt w]
foreach {pass messages} [list global $global_messages repair $incremental_messages] {
  foreach line [split $messages \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> overflow_h overflow_v overflow]} {
      puts $report "$pass overflow $overflow horizontal $overflow_h vertical $overflow_v"
    }
  }
}
close $report

level_routing_layers

# ANTENNAS
# The technology LEF states no antenna rules and the kit has no diode, so the
# check can only pass here. It stays to stop the flow if either changes.
if {[check_antennas -report_file $reports/6_route_antennas.txt]} {
  error "route: antenna violations after global route"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $reports/6_route_antennas.txt]} {
  error "route: antenna violations after detailed route"
}

set markers 0
if {[file exists $reports/6_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/6_route_drc.rpt]]
}
set report [open $reports/6_route_overflow.txt a]
puts $report "detailed_route markers $markers"
close $report
puts [exec cat $reports/6_route_overflow.txt]
write_db $level_dir/6_route.odb

# REPORTS
# The database is written before extraction, which drops the router's
# patches.
read_extracted_parasitics $level_dir/6_route.spef
report_timing_figures 6_route
report_clock_figures 6_route
report_area_figures 6_route
