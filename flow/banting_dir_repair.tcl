# PORT BUFFERS
# Every port that switches meets a buffer first. The lanes, the blocks'
# scan ports and the resets ran straight to the engine's pins, the blocks'
# pins and synchronizer flops, and two valid outputs came from gates that
# also feed logic. A port whose net holds a single buffer or inverter and
# the port is left as it is, and so are the clock ports, which the trees
# start from, and the scan outputs that tie cells hold until the chains are
# stitched.
proc buffer_level_ports {} {
  global primary_tag
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clock_ports [$bterm getName]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || [llength [$net getBTerms]] > 1} {
      continue
    }
    if {[llength $iterms] == 1} {
      set cell [[[lindex $iterms 0] getInst] getMaster]
      if {![$cell isBlock] && [regexp {^(BUF|INV|TIE)} [$cell getName]]} {
        continue
      }
    }
    # The port keeps its own net, whose name the netlist gives the port, and
    # the cells move to the inner net. Moved the other way, an output's
    # driver kept the port's name, so the netlist drove each such output
    # twice, through a loop over its buffer.
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm $iterms {
      set mterm [$iterm getMTerm]
      set inst [$iterm getInst]
      $iterm disconnect
      [$inst findITerm [$mterm getName]] connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    incr added
  }
  puts "floorplan: $added port buffers"
}

# SCAN ORDER BY CLOCK ARRIVAL
# Stitched by location before the tree, a chain steps between registers on
# different leaves (gated branches, delayed leaf groups) and across the bank
# row, and where the next register is clocked later its shift path needs
# hold buffers. Once the tree is built, each chain of clk is stitched again
# area by area (west region, channel, north strip, east region, in the order
# in which the chain first reached them), and inside an area leaf by leaf in
# falling order of mean clock arrival at FF, so that a step between leaves
# goes to a register clocked no later than the one before it. A chain's
# first and last flops keep their ports, and the order by location stays
# inside a leaf.
#
# Area of the top that a flop stands in.
proc scan_area {inst bounds} {
  lassign $bounds west east north
  lassign [$inst getLocation] x y
  if {$x < round($west * 1000)} {
    return west
  } elseif {$x >= round($east * 1000)} {
    return east
  } elseif {$y >= $north} {
    return north
  }
  return channel
}

# The next flop of a chain on a QN net, looking through buffers.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* $master]} {
      set next [scan_successor [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

# Chains of clk stitched again by area and leaf, after the clock tree.
proc order_level_scan_chains {} {
  global level_dir
  set block [ord::get_db_block]
  estimate_placement_parasitics
  lassign [::clock_arrival::measure clk] name registers means
  set arrival {}
  dict for {pin corners} $registers {
    dict set arrival [[sta::sta_to_db_pin $pin] getInst] [dict get $corners fast]
  }

  lassign [bank_row_span] west east
  lassign [bank_row_limits] south north
  set bounds [list $west $east $north]

  set report [open $level_dir/reports/scan_chains.txt]
  set lines [split [string trim [read $report]] \n]
  close $report
  foreach line $lines {
    # Instance names carry backslashes, so the line is split, not read as a list.
    lassign [split $line " "] input output clock length first_name last_name
    if {$clock ne "clk"} {
      continue
    }
    set first [$block findInst $first_name]
    set last [$block findInst $last_name]
    if {$first eq "NULL" || $last eq "NULL"} {
      error "cts: chain $input ends $first_name and $last_name not found"
    }
    set chain [list $first]
    set inst $first
    while {$inst ne $last} {
      set inst [scan_successor [[$inst findITerm QN] getNet]]
      if {$inst eq "" || [llength $chain] > $length} {
        error "cts: chain $input broken after [llength $chain] flops"
      }
      lappend chain $inst
    }
    if {[llength $chain] != $length} {
      error "cts: chain $input holds [llength $chain] flops, $length stitched"
    }

    # Areas in the chain's order, leaves inside each by falling arrival.
    set areas {}
    set leaves {}
    foreach inst [lrange $chain 1 end-1] {
      set area [scan_area $inst $bounds]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend areas $area $leaf
      dict lappend leaves [list $area $leaf] $inst
    }
    set order [list $first]
    set steps 0
    dict for {area names} $areas {
      set ranked {}
      foreach leaf [lsort -unique $names] {
        set members [dict get $leaves [list $area $leaf]]
        set sum 0.0
        foreach inst $members {
          set sum [expr {$sum + [dict get $arrival $inst]}]
        }
        lappend ranked [list $leaf [expr {$sum / [llength $members]}]]
      }
      foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lappend order {*}[dict get $leaves [list $area [lindex $entry 0]]]
        incr steps
      }
    }
    lappend order $last

    # Each SI pin moves to the QN net of the flop before it.
    set previous [[$first findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    puts "cts: chain $input stitched again over [dict size $areas] areas and $steps leaves"
  }
  remove_unloaded_ties
}

# FENCES AND NEW CELLS
# The placer keeps every cell outside a fence unless it is a member, and
# the fences cover the north strip and both side regions. Clock and repair
# buffers that the tools put there, beside the registers that they serve,
# would otherwise be legalized into the channel, up to 180 um away. So each
# new cell joins the fence that it stands in before every legalization.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "placement: $joined new cells joined the fence they stand in"
}

# Repair puts a port's buffers beside the port, and the fill_in ports lie
# under the engine. Legalized from there, the buffers of bits near the
# engine's ends went sideways into the bottom row, up to 37 um from their
# bits, and their wires ran along the 2 um under the engine. So a new cell
# that stands over a block, or in a strip too narrow for rows between a
# block and the core's edge, first moves straight across the block's other
# edge, where it keeps its x, into the first row past the halo. There it
# joins the fence that it stands in.
proc lift_off_blocks {} {
  global macro_row_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set room 2160
  set clearance [expr {round($macro_row_halo * 1000) + 135}]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set up [expr {[$core yMax] - [$box yMax] >= $room}]
      set down [expr {[$box yMin] - [$core yMin] >= $room}]
      set bottom [expr {$down ? [$box yMin] : [$die yMin]}]
      set top [expr {$up ? [$box yMax] : [$die yMax]}]
      lappend outlines [list [$box xMin] $bottom [$box xMax] $top [$box yMin] [$box yMax] $up $down]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach outline $outlines {
      lassign $outline x0 y0 x1 y1 south north up down
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      if {$up && (!$down || $north - $y <= $y - $south)} {
        set target [expr {$north + $clearance}]
      } elseif {$down} {
        set target [expr {$south - $clearance - [$box getDY]}]
      } else {
        break
      }
      lassign [$inst getLocation] location_x location_y
      $inst setLocation $location_x $target
      incr moved
      break
    }
  }
  puts "placement: $moved new cells moved off the blocks"
}

# Hook before every legalization
proc prepare_level_legalization {} {
  lift_off_blocks
  join_fences
}

# CLOCK WIRE ESTIMATE
# Reading the constraints sources the platform's wire figures, whose clock
# estimate (51 ohm/um) is four times M7's. The north station's clock runs
# 175 um on M7 over the banks, so with that estimate repair after the tree
# saw 160 ps of false hold misses there and ran out of buffers. The clock
# estimate stays M5's, as the tree was built with.
#
# The stations' flops stand packed and held, so repair may not grow a flop.
# Resized in place, an SDFHx2 overlapped its neighbour, and room for the
# largest scan flop left no room for station 1's eastern bits.
proc read_level_constraints {} {
  set_wire_rc -clock -layer M5
  set_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
}

# NETS ACROSS THE BANK ROW
# A net from the channel to the north strip runs about 175 um on M7 over a
# bank, where no repeater can stand. Hold repair put BUFx2 delay cells at
# the channel end of such nets, which then drove the whole wire (746 ps of
# slew at the north station). So every signal net across the row is driven
# by a BUFx16f beside its driver, right after each hold repair. A clock net
# keeps the driver that the tree gave it, so its arrival holds.
proc buffer_level_crossings {} {
  global primary_tag
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_tag]
  lassign [bank_row_limits] south north
  set crossing {}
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
    if {$below && $above} {
      lappend crossing $net
    }
  }

  set inserted 0
  foreach net $crossing {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || [[$driver getInst] getMaster] eq $strong} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    while {[$block findInst crossing_[incr ::crossing_buffers]] ne "NULL"} {}
    set index $::crossing_buffers
    set inst [odb::dbInst_create $block $strong crossing_$index]
    set far_net [odb::dbNet_create $block crossing_net_$index]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {($driver_y < $south) != ($y < $south)} {
        $iterm disconnect
        $iterm connect $far_net
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $far_net
    $inst setLocation $driver_x $driver_y
    $inst setPlacementStatus PLACED
    incr inserted
  }
  puts "route: [llength $crossing] nets cross the bank row, $inserted given a BUFx16f"
}
set crossing_buffers 0

# Hook after every hold repair
proc finish_level_hold_repair {} {
  buffer_level_crossings
}
