source flow/setup.tcl
source flow/$level.tcl

# Each pass runs in a session of its own, the first on the ECO round's
# database and every later one on the pass before. Extraction drops the
# router's patches from the database in memory, so each pass writes its
# database before it extracts.
set pass $::env(CLOSING_PASS)
set input [expr {$pass == 1 ? "6_eco" : "6_closing"}]
read_db $level_dir/$input.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set reports $level_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/global_route.tcl
global_routing_layers
run_level_hook prepare_level_global_route
global_route -allow_congestion
estimate_placement_parasitics
foreach corner $::corners {
  read_spef -corner $corner $level_dir/$input.spef
}

# Resistance per micron of each routing layer's narrowest wire, in kohm.
set layer_resistance {M1 0.0704 M2 0.0462 M3 0.0363 M4 0.0203 M5 0.0193 M6 0.0119 M7 0.0125}
set via_resistance 0.015

# The routed wire of a net as segments: layer, x0 y0 x1 y1 in dbu. A via is
# a segment of no length between two layers.
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lappend segments [list $layer {*}$last $x $y]
      }
      set last [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set next [[$decoder getLayer] getName]
      if {$last ne ""} {
        lappend segments [list via {*}$last {*}$last]
      }
      set layer $next
    }
  }
  return $segments
}

# Nodes at every segment end, and each segment cut where another one ends on
# it, joined by edges weighted by resistance. Layers join wherever two
# segments share a point, as they do through a via.
proc wire_graph {segments} {
  global layer_resistance via_resistance
  set points {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict set points "$x0 $y0" 1
    dict set points "$x1 $y1" 1
  }
  set edges {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {$layer eq "via"} {
      continue
    }
    set on [list [list $x0 $y0]]
    dict for {point unused} $points {
      lassign $point x y
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend on [list $x $y]
      }
    }
    lappend on [list $x1 $y1]
    # A long run gets a node every 2 um, so that a repeater can split it.
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {$length / 2000}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      lappend on [list [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]]
    }
    set on [lsort -integer -unique -index [expr {$x0 == $x1 ? 1 : 0}] $on]
    set per_dbu [expr {[dict get $layer_resistance $layer] / 1000.0}]
    for {set index 1} {$index < [llength $on]} {incr index} {
      set a [lindex $on [expr {$index - 1}]]
      set b [lindex $on $index]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges [join $a] [list [join $b] [expr {$length * $per_dbu + $via_resistance}]]
      dict lappend edges [join $b] [list [join $a] [expr {$length * $per_dbu + $via_resistance}]]
    }
  }
  return $edges
}

proc nearest_node {edges x y} {
  set best ""
  set best_distance 0
  dict for {node unused} $edges {
    lassign $node nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Resistance from the source node to every node, and each node's parent.
proc shortest_paths {edges source} {
  set distance [dict create $source 0.0]
  set parent [dict create $source ""]
  set open [list $source]
  while {$open ne {}} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    foreach edge [dict get $edges $best] {
      lassign $edge next weight
      set through [expr {[dict get $distance $best] + $weight}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set parent $next $best
      }
    }
  }
  return [list $distance $parent]
}

# A cell can stand at a point inside a row, half a micron from its ends. The
# rows stop at the blocks' halos, so none lies in the gaps between banks.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [list [$box yMin] [$box yMax]] [list [expr {[$box xMin] + $dbu / 2}] [expr {[$box xMax] - $dbu / 2}]]
}
proc placeable {x y} {
  global row_spans
  dict for {level spans} $row_spans {
    lassign $level bottom top
    if {$y < $bottom || $y >= $top} {
      continue
    }
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}

# CROSSING CENSUS
# Every net with pins both south and north of the bank row, with the length
# of its vertical runs inside the row's height by layer, split into runs
# over a bank and runs beside or between the banks, and the worst slew at
# its loads. The track plan puts every such net on M7.
proc report_crossings {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [bank_row_limits] south north
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dir_bank"} {
      lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set nets 0
  set by_layer {}
  set beside {}
  set worst {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      incr below [expr {$y < $south}]
      incr above [expr {$y > $north}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr below [expr {[$box yMax] < $south}]
      incr above [expr {[$box yMin] > $north}]
    }
    if {!$below || !$above} {
      continue
    }
    incr nets
    foreach segment [wire_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      if {$layer eq "via" || $x0 != $x1} {
        continue
      }
      set low [expr {max(min($y0, $y1), $south)}]
      set high [expr {min(max($y0, $y1), $north)}]
      if {$high <= $low} {
        continue
      }
      set over 0
      foreach bank $banks {
        if {$x0 > [lindex $bank 0] && $x0 < [lindex $bank 1]} {
          set over 1
        }
      }
      set where [expr {$over ? "over" : "beside"}]
      set key $layer,$where
      if {![info exists length($key)]} {
        set length($key) 0.0
        set members($key) {}
      }
      set length($key) [expr {$length($key) + ($high - $low) / double($dbu)}]
      if {[$net getName] ni $members($key)} {
        lappend members($key) [$net getName]
      }
      dict set by_layer $layer 1
    }
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    lappend worst [list [$net getName] $slew]
  }
  set report [open $file w]
  puts $report "crossing nets $nets"
  puts $report [format "%-6s %12s %8s %12s %8s" layer over_um nets beside_um nets]
  foreach layer [lsort [dict keys $by_layer]] {
    set values {}
    foreach where {over beside} {
      if {[info exists length($layer,$where)]} {
        lappend values $length($layer,$where) [llength $members($layer,$where)]
      } else {
        lappend values 0.0 0
      }
    }
    puts $report [format "%-6s %12.1f %8d %12.1f %8d" $layer {*}$values]
  }
  set worst [lsort -real -decreasing -index 1 $worst]
  puts $report [format "worst crossing slew at SS %.1f ps" [lindex $worst 0 1]]
  foreach entry [lrange $worst 0 9] {
    puts $report [format "  %s %.1f ps" {*}$entry]
  }
  foreach key [lsort [array names members]] {
    if {![string match M7,* $key]} {
      puts $report "$key: $members($key)"
    }
  }
  close $report
  puts [exec cat $file]
}

# SLOW NETS
# The ECO round leaves alone a net whose loads all lie far from its driver.
# A slow small driver takes a strong size, and every other slow net gets a
# repeater where its routed path to the slowest pin is halfway in
# resistance, or at the nearest point of the path that lies in a row. A
# repeater's own route can come out slow, and so can a net that the router
# moved, so make runs the pass three times, each on the extracted result of
# the one before.
set inserted 0
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set slow_pins {}
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin]} {
    lappend slow_pins $pin
  }
}
if {[sta::max_slew_violation_count] > 0 && $slow_pins eq {}} {
  error "closing: [sta::max_slew_violation_count] slew violations, none read from the report"
}
puts "closing: pass $pass, [llength $slow_pins] pins over their slew limit"

# SLOW PATHS
# The top aims at 30 ps of setup at SS, and the ECO round repairs to its
# 10 ps margin. So a buffer or inverter on a path under setup_target that
# drives a long wire, one that takes more than slow_wire to its next pin,
# takes a strong size too. In run C2 that was the bank's scan output to its
# port on the east edge, through a BUFx3 and a BUFx5, at +10.6 ps.
set setup_target 35.0
set slow_wire 15.0
set setup_pins {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_target] {
  set points [get_property $path_end points]
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set point [lindex $points $index]
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} {
      continue
    }
    set wire [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] - [get_property $point arrival]}]
    set cell [get_property [$pin instance] ref_name]
    if {$wire > $slow_wire && [regexp {^(INV|BUF)x(\d+)} $cell match kind size]
        && $size < ($kind eq "INV" ? 8 : 12) && ![[sta::sta_to_db_inst [$pin instance]] isDoNotTouch]} {
      lappend setup_pins [get_full_name $pin]
    }
  }
}
set setup_pins [lsort -unique $setup_pins]
puts "closing: pass $pass, [llength $setup_pins] drivers of long wires on paths under $setup_target ps"

# ROUTER MARKERS
# Any net that the ECO round's router report names loses its wires in the
# first pass and is routed again, with its routing rule as it is.
set marked_nets {}
if {$pass == 1} {
  set marked_nets [marked_nets $reports/6_eco_drc.rpt]
}
puts "closing: pass $pass, [dict size $marked_nets] nets with router markers"
report_crossings $reports/6_closing_${pass}_crossings_before.txt
if {$slow_pins eq {} && $setup_pins eq {} && $marked_nets eq {}} {
  write_db $level_dir/6_closing.odb
  read_extracted_parasitics $level_dir/6_closing.spef
  exit
}

set touched {}
dict for {name net} $marked_nets {
  dict set touched $name $net
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Swaps a buffer or inverter on a net to the strong size of its kind and Vt,
# and returns 0 if it has that size or more already.
proc strengthen_driver {inst net note} {
  global resized touched
  set master [[$inst getMaster] getName]
  regexp {^(INV|BUF)x\w+_ASAP7_75t_(\w+)$} $master match kind vt
  set strong [[ord::get_db] findMaster [expr {$kind eq "INV" ? "INVx8" : "BUFx12f"}]_ASAP7_75t_$vt]
  regexp {x(\d+)} $master match size
  regexp {x(\d+)} [$strong getName] match strong_size
  if {$size >= $strong_size} {
    return 0
  }
  $inst swapMaster $strong
  dict set resized [$inst getName] 1
  dict set touched [$net getName] $net
  puts "closing: [$inst getName] from $master to [$strong getName]$note"
  return 1
}

# WEAK DRIVERS
# A buffer or inverter whose own output is slow takes a strong size of its
# kind and Vt. Its loads stay on its net.
set resized {}
set slow_nets {}
foreach name $slow_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "closing: port $name left as it is"
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[get_property $pin direction] eq "input"} {
    dict lappend slow_nets $net [sta::sta_to_db_pin $pin]
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)x\w+_ASAP7_75t_(\w+)$} $master] || [$inst isDoNotTouch]} {
    puts "closing: the output $name of a $master left to the repeaters"
    dict lappend slow_nets $net {}
    continue
  }
  if {![strengthen_driver $inst $net ""]} {
    dict lappend slow_nets $net {}
  }
}

foreach name $setup_pins {
  set pin [get_pins $name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[dict exists $resized [$inst getName]] || ![regexp {^(INV|BUF)x\w+_ASAP7_75t_(\w+)$} $master]} {
    continue
  }
  strengthen_driver $inst $net ", on a slow path"
}

# REPEATERS
set repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_tag]
dict for {net slow} $slow_nets {
  if {[dict exists $touched [$net getName]]} {
    continue
  }
  set slow [lsearch -all -inline -not -exact $slow {}]
  if {$slow eq {}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend slow $iterm
      }
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set driver [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    puts "closing: [$net getName] has no driver that may change, left as it is"
    continue
  }
  set edges [wire_graph [wire_segments $net]]
  if {[dict size $edges] == 0} {
    puts "closing: [$net getName] has no routed wire, left as it is"
    continue
  }
  set source [nearest_node $edges {*}$driver]
  lassign [shortest_paths $edges $source] distance parent

  # The path to the slowest of its pins, and the point on it halfway in
  # resistance, or the nearest point where a cell can stand.
  set far ""
  foreach iterm $slow {
    lassign [$iterm getAvgXY] found x y
    set node [nearest_node $edges $x $y]
    if {$far eq "" || [dict get $distance $node] > [dict get $distance $far]} {
      set far $node
    }
  }
  set path {}
  for {set node $far} {$node ne ""} {set node [dict get $parent $node]} {
    set path [linsert $path 0 $node]
  }
  set total [dict get $distance $far]
  set split ""
  foreach node $path {
    if {![placeable {*}$node]} {
      continue
    }
    set miss [expr {abs([dict get $distance $node] - $total / 2)}]
    if {$split eq "" || $miss < $best_miss} {
      set split $node
      set best_miss $miss
    }
  }
  if {$split eq "" || [dict get $distance $split] < 0.1 * $total || [dict get $distance $split] > 0.9 * $total} {
    puts [format "closing: %s, %.1f kohm to its far pin, has no place for a repeater on its path" [$net getName] $total]
    continue
  }

  # Loads whose path from the driver passes the split point move behind
  # the repeater.
  set behind {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    for {set node [nearest_node $edges $x $y]} {$node ne ""} {set node [dict get $parent $node]} {
      if {$node eq $split} {
        lappend behind $iterm
        break
      }
    }
  }
  if {$behind eq {}} {
    continue
  }
  while {[$block findInst closing_[incr inserted]] ne "NULL"} {}
  set inst [odb::dbInst_create $block $repeater closing_$inserted]
  set far_net [odb::dbNet_create $block closing_net_$inserted]
  $far_net setSigType [$net getSigType]
  foreach iterm $behind {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $far_net
  lassign $split x y
  $inst setLocation [expr {$x - [$repeater getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched [$far_net getName] $far_net
  puts [format "closing: %s, %.1f kohm to its far pin, repeater at %.1f %.1f um, %.1f kohm before it, %d loads behind it" \
    [$net getName] $total [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $distance $split] [llength $behind]]
}
puts "closing: pass $pass, $inserted repeaters in all"

# PLACEMENT
# Only the repeaters move, into the rows and the fence that they stand in.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
legalize_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# ROUTING
# The split nets lose their wires, and every net on a cell that legalization
# moved too. The detailed router keeps the wires that stand.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closing: [dict size $touched] nets routed again"
global_routing_layers
run_level_hook prepare_level_global_route
global_route -allow_congestion -congestion_report_file $reports/6_closing_congestion.rpt
level_routing_layers
detailed_route -output_drc $reports/6_closing_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $reports/6_closing_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/6_closing_drc.rpt]]
}
puts "closing: detailed_route markers $markers"
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
puts "closing: $ruled clock nets carry the builder's rule"
write_db $level_dir/6_closing.odb
read_extracted_parasitics $level_dir/6_closing.spef

# REPORTS
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
puts "closing: pass $pass, [sta::max_slew_violation_count] pins over their slew limit after it"
report_crossings $reports/6_closing_${pass}_crossings_after.txt
puts $slew_report
report_timing_figures 6_closing_$pass
report_clock_figures 6_closing_$pass
report_area_figures 6_closing_$pass
