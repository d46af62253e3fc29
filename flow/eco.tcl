source flow/setup.tcl
source flow/$level.tcl

read_db $level_dir/6_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set reports $level_dir/reports
set block [ord::get_db_block]

# TIMING ON THE ROUTED DATABASE
# The database keeps no global routes, and the resizer's cell swaps report
# every touched net to the global router, which crashed without them. So the
# nets are routed globally first. Repair then models new and changed nets on
# placement estimates, since on global routes it stopped on a net that the
# congested route left partly open (RSZ-0074). Every routed net reads its
# extracted parasitics.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_routing_layer 0.2
global_route -allow_congestion
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $level_dir/6_route.spef
}
set setup [sta::worst_slack_scene [sta::find_scene slow] max]
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
report_timing_figures 6_eco_before
report_clock_figures 6_eco_before

# Nothing to mend: the routed database goes on as it is.
if {$setup >= 0 && $hold >= 0} {
  puts "eco: setup and hold met after routing, nothing changed"
  write_db $level_dir/6_eco.odb
  exit
}

# REPAIR
# Resizing and buffering on the extracted parasitics. Cells that repair
# leaves alone stay where they are, so only new and resized cells move, and
# only their nets are routed again.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
set before [cell_state]

# Cells on a port's net stay as they are. The router could not reach a
# resized lane input buffer again from its port, which stands off the tracks
# that the route stage moved onto the macro pins (DRT-0206).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_utilization 85

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The wires of every net on a new, resized or moved cell go, so the router
# draws them again.
set after [cell_state]
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again"

# GLOBAL ROUTE
# Guides for every net again, with the route stage's settings. The detailed router
# keeps the wires that stand and routes the nets that have none. The routed
# wires fill some tiles beyond the global router's capacity, which the
# detailed router, working on real tracks, can still resolve.
global_route -allow_congestion -congestion_report_file $reports/6_eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $reports/6_eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/6_eco_drc.rpt]]
}
puts "eco: detailed_route markers $markers"
write_db $level_dir/6_eco.odb

# REPORTS
read_extracted_parasitics $level_dir/6_eco.spef
report_timing_figures 6_eco
report_clock_figures 6_eco
report_area_figures 6_eco
