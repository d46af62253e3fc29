# SPARE CELLS
# Each group stands fixed in a few adjacent rows, its inputs on a tie-low
# cell of its own and its outputs open, so that a later change needs new
# wires and vias only. A spare flop's clock pin is tied low too, which keeps
# it off the clock tree and out of the scan chains. The level's script sets
# spare_group (cells of one group, by master without its Vt suffix, with a
# count each) and spare_radius (um). Groups stand on a grid over each of the
# level's logic areas, so that every point of an area lies within
# spare_radius of a group's centre.

# Widest row of one group, in um.
set spare_row_width 5.0

# Logic areas as {x0 y0 x1 y1} in database units. By default the core,
# without the macro columns at its east or west edge and their halos. A
# level can name its own with spare_level_areas.
proc spare_areas {} {
  if {[llength [info procs spare_level_areas]]} {
    return [spare_level_areas]
  }
  global macro_row_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [$core xMin]
  set east [$core xMax]
  set middle [expr {($west + $east) / 2}]
  set halo [expr {round($macro_row_halo * 1000)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] > $middle} {
      set east [expr {min($east, [$box xMin] - $halo)}]
    } elseif {[$box xMax] < $middle} {
      set west [expr {max($west, [$box xMax] + $halo)}]
    }
  }
  return [list [list $west [$core yMin] $east [$core yMax]]]
}

# Group centres: for each area the grid of fewest points whose cells have a
# half diagonal within the radius.
proc spare_centres {radius} {
  set centres {}
  foreach area [spare_areas] {
    lassign $area x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set columns 1} {$columns <= 64} {incr columns} {
      set half_x [expr {$width / (2.0 * $columns)}]
      if {$half_x >= $radius} {
        continue
      }
      set rows [expr {max(1, int(ceil($height / (2.0 * sqrt($radius ** 2 - $half_x ** 2)))))}]
      if {$best eq {} || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
        set best [list $columns $rows]
      }
    }
    lassign $best columns rows
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
          [expr {round($y0 + ($row + 0.5) * $height / $rows)}]]
      }
    }
  }
  return $centres
}

# Occupied spans of each row height, from fixed cells, blockages and the
# level's keep-outs (spare_level_keepouts, boxes in database units).
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength [info procs spare_level_keepouts]]} {
    lappend boxes {*}[spare_level_keepouts]
  }
  return $boxes
}

proc place_spare_cells {} {
  global spare_group spare_radius spare_row_width primary_tag level_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters {}
  foreach {name count} $spare_group {
    set master [$db findMaster ${name}_ASAP7_75t_$primary_tag]
    if {$master eq "NULL"} {
      error "spares: no master ${name}_ASAP7_75t_$primary_tag"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list $name $index $master]
    }
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$primary_tag]
  lappend masters [list TIELOx1 0 $tie_master]

  # ROWS OF ONE GROUP
  set row_width [expr {round($spare_row_width * 1000)}]
  set lines {}
  set line {}
  set line_width 0
  foreach entry $masters {
    set width [[lindex $entry 2] getWidth]
    if {$line ne {} && $line_width + $width > $row_width} {
      lappend lines [list $line_width $line]
      set line {}
      set line_width 0
    }
    lappend line $entry
    incr line_width $width
  }
  lappend lines [list $line_width $line]

  # ROW SEGMENTS
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth] [lindex [$row getOrigin] 0] [$box yMax]]
  }
  set heights [lsort -integer [dict keys $segments]]
  set occupied [dict create]
  foreach height $heights {
    dict set occupied $height {}
  }
  foreach box [spare_obstacles] {
    lassign $box x0 y0 x1 y1
    foreach height $heights {
      set top [lindex [dict get $segments $height] 0 5]
      if {$height < $y1 && $top > $y0} {
        dict lappend occupied $height [list $x0 $x1]
      }
    }
  }

  # PLACEMENT
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
    }
  }
  set radius [expr {round($spare_radius * 1000)}]
  set report [open $level_dir/reports/spare_cells.txt w]
  puts $report [format "%-9s %9s %9s %s" group x_um y_um cells]
  set group_index 0
  foreach centre [spare_centres $radius] {
    lassign $centre centre_x centre_y
    set prefix [format spare_%02d $group_index]
    set order [lsort -integer -command [list apply {{y a b} {
      expr {abs($a - $y) - abs($b - $y)}
    }} $centre_y] $heights]
    set found {}
    foreach height $order {
      set first [lsearch -exact $heights $height]
      set rows [lrange $heights $first [expr {$first + [llength $lines] - 1}]]
      if {[llength $rows] < [llength $lines]} {
        continue
      }
      set adjacent 1
      foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
        if {[lindex [dict get $segments $lower] 0 5] != $upper} {
          set adjacent 0
        }
      }
      if {!$adjacent} {
        continue
      }
      set site [lindex [dict get $segments $height] 0 3]
      for {set step 0} {$step < 400 && $found eq {}} {incr step} {
        set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site * 4}]
        set placement {}
        foreach row $rows entry $lines {
          lassign $entry line_width
          set x [expr {$centre_x + $shift - $line_width / 2}]
          set segment ""
          foreach candidate [dict get $segments $row] {
            lassign $candidate row_x0 row_x1 orient row_site origin
            set x [expr {$origin + (($x - $origin) / $row_site) * $row_site}]
            if {$x >= $row_x0 && $x + $line_width <= $row_x1} {
              set segment $candidate
              break
            }
          }
          if {$segment eq ""} {
            break
          }
          set free 1
          foreach span [dict get $occupied $row] {
            if {$x < [lindex $span 1] && $x + $line_width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {!$free} {
            break
          }
          lappend placement [list $row $x [lindex $segment 2]]
        }
        if {[llength $placement] == [llength $lines]} {
          set found $placement
        }
      }
      if {$found ne {}} {
        break
      }
    }
    if {$found eq {}} {
      error "spares: no room for $prefix near [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] um"
    }

    set tie [odb::dbInst_create $block $tie_master ${prefix}_TIELOx1_0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set names {}
    foreach spot $found entry $lines {
      lassign $spot row x orient
      foreach cell [lindex $entry 1] {
        lassign $cell name index master
        if {$name eq "TIELOx1"} {
          set inst $tie
        } else {
          set inst [odb::dbInst_create $block $master ${prefix}_${name}_$index]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
        $inst setOrient $orient
        $inst setLocation $x $row
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        foreach region $regions {
          lassign $region x0 y0 x1 y1 group
          if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            $group addInst $inst
            break
          }
        }
        dict lappend occupied $row [list [$box xMin] [$box xMax]]
        lappend names $inst
        incr x [$master getWidth]
      }
    }
    puts $report [format "%-9s %9.2f %9.2f %d" $prefix [expr {$centre_x / 1000.0}] \
      [expr {$centre_y / 1000.0}] [llength $names]]
    incr group_index
  }
  close $report

  # The supplies are joined before the cells are held, because
  # global_connect skips do-not-touch cells (ODB-0383).
  global_connect
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $group_index groups, $count cells"
}
