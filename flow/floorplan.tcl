source flow/setup.tcl
source flow/$level.tcl

read_verilog $level_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# PORT HELPERS
# Spreads ports evenly over one stretch of an edge, in list order, on the
# routing tracks of the layer. Positions run west to east or south to north.
proc place_edge_pins {names edge layer_name from to} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(0.2, 3.0 * [$layer getArea] / $width)}]
  set die [[ord::get_db_block] getDieArea]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$edge in {south north}} {
    set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
    set offset [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
  } else {
    set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
    set offset [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
  }
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $pitch} {
    error "floorplan: [llength $names] pins do not fit between $from and $to on $layer_name"
  }
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      south {set location [list $track [expr {$length / 2}]]}
      north {set location [list $track [expr {[$die yMax] / double($dbu) - $length / 2}]]}
      west {set location [list [expr {$length / 2}] $track]}
      east {set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $track]}
    }
    if {$edge in {south north}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# Fences the cells whose names match a regular expression into a box in um.
# Cells outside the fence may not enter it.
proc fence {name box pattern} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: fence $name holds no cell"
  }
  puts [format "floorplan: fence %s, %d cells in %.2f %.2f %.2f %.2f" $name $members {*}$box]
}

# Snaps a coordinate in um to a grid in um.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# SIZE
# Utilization is the synthesized cell area with scan plus the macro area over
# the core area. The level sets the core height, so the width follows.
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
if {![info exists core_width]} {
  set core_width [expr {($std_area + $macro_area) / $utilization / $core_height}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: std %.1f um2 macro %.1f um2 core %.3f x %.3f um" \
  $std_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SCAN ENABLE
# Synthesis tied SE low. It now joins the scan_en port, so shift timing and
# hold are seen from here on.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $scan_enable
  }
}
remove_unloaded_ties

# LEVEL PLAN
place_level_macros
place_level_ports
place_level_regions

# CHECKS
# A macro must lie inside the core, on the manufacturing grid, and clear of
# every other macro.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "floorplan: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros [$inst getName] and [$other getName] overlap"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "PLACED"} {
    error "floorplan: port [$bterm getName] is not placed"
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

report_area_figures 2_floorplan
write_db $level_dir/2_floorplan.odb
