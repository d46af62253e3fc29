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
source flow/global_route.tcl
global_routing_layers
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

# Cells on the net of a port that stands off its layer's tracks stay as
# they are. The router could not reach a resized lane input buffer again
# from its port, which the route stage had left off the tracks that it moved
# onto the macro pins (DRT-0206). A port on its tracks keeps its cells free,
# since hold repair at the top must buffer the fill_in ports' nets.
proc on_track {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {($center - $origin) % $step == 0}]
}
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [on_track $bterm]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "eco: [llength $held] cells on the nets of ports off their tracks held"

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
# A cell that moved can leave a neighbour's pin without an access point, and
# the router then stops (DRT-1231). The wires of that cell's nets go too, and
# the route runs again.
level_routing_layers
set attempts 0
while {[catch {tee -variable route_messages [list detailed_route -output_drc $reports/6_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1]} route_error]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_messages]
  if {$pins eq {} || [incr attempts] > 4} {
    error $route_error
  }
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: wires of [$inst getName] routed again for $pin"
  }
  global_route -allow_congestion -congestion_report_file $reports/6_eco_congestion.rpt
}
set markers 0
if {[file exists $reports/6_eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/6_eco_drc.rpt]]
}
puts "eco: detailed_route markers $markers"

# The marks go before the database is written, because global_connect skips
# do-not-touch cells (ODB-0383), which left 364 engine cells off the
# supplies.
foreach inst $held {
  $inst setDoNotTouch 0
}
write_db $level_dir/6_eco.odb

# REPORTS
read_extracted_parasitics $level_dir/6_eco.spef
report_timing_figures 6_eco
report_clock_figures 6_eco
report_area_figures 6_eco
