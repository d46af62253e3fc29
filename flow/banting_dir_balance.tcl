# LONG CLOCK WIRE ESTIMATE
# The root's, the trunk's and the north strip chain's wires run alone
# through the channel and the east region, and extract at 20 ohm/um but
# only 0.08 fF/um, half the placement estimate's capacitance. On the
# estimate the chain read about 30 ps slow and the trunk about 20 ps slow
# against the register trees, so after routing station 2 and the banks came
# early against the registers that they talk to. So the balance reads the
# placement estimate with each of these nets replaced by a star of ladders
# of the extracted figures, one from the driver to each load. The estimate
# goes through SPEF because a corner takes its parasitics from one source.
set spine_wire_resistance 0.0203
set spine_wire_capacitance 0.08
set spine_wire_steps 8
set spine_pattern {^clkbuf_(root|north_\d+|block_(trunk|split|west|east|engine)|balance_(blocks|top)_\d+)$}

# The star of one net, with the pins named as the estimate names them.
proc spine_wire_ladder {name driver loads} {
  global spine_wire_resistance spine_wire_capacitance spine_wire_steps
  set total 0.0
  set caps {}
  set resistors {}
  set conn [list "*I $driver O"]
  set node 0
  set resistor 0
  foreach {load length} $loads {
    lappend conn "*I $load I"
    set from $driver
    for {set step 0} {$step < $spine_wire_steps} {incr step} {
      incr node
      set segment [expr {$length / $spine_wire_steps}]
      set total [expr {$total + $segment * $spine_wire_capacitance}]
      lappend caps "$node $name:$node [expr {$segment * $spine_wire_capacitance}]"
      lappend resistors "[incr resistor] $from $name:$node [expr {max($segment * $spine_wire_resistance, 1e-6)}]"
      set from $name:$node
    }
    lappend resistors "[incr resistor] $from $load 1e-6"
  }
  return [join [list "*D_NET $name $total" *CONN {*}$conn *CAP {*}$caps *RES {*}$resistors *END] \n]
}

# Placement estimate with the spine wires read as extracted, where they exist.
proc estimate_clock_balance {} {
  global spine_pattern
  set block [ord::get_db_block]
  set spines {}
  foreach inst [$block getInsts] {
    if {![regexp $spine_pattern [$inst getName]]} {
      continue
    }
    set driver [$inst findITerm Y]
    lassign [$driver getAvgXY] found x y
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {$iterm ne $driver} {
        lassign [$iterm getAvgXY] found load_x load_y
        lappend loads $iterm [expr {(abs($load_x - $x) + abs($load_y - $y)) / 1000.0}]
      }
    }
    dict set spines [[$driver getNet] getName] $loads
  }
  if {$spines eq {}} {
    estimate_parasitics -placement
    return
  }
  set base $::env(LEVEL_DIR)/clock_balance
  estimate_parasitics -placement -spef_file $base.spef
  foreach corner $::corners {
    set file [open ${base}_$corner.spef]
    set text [read $file]
    close $file
    dict for {name loads} $spines {
      set start [string first "\n*D_NET $name " $text]
      if {$start < 0} {
        error "cts: $name is missing from the placement estimate"
      }
      set end [expr {[string first "\n*END\n" $text $start] + 5}]
      set estimate [string range $text $start $end]
      if {![regexp -line {^\*I (\S+) O} $estimate -> driver]} {
        error "cts: the estimate of $name has no driver"
      }
      set estimated {}
      foreach {match load} [regexp -all -inline -line {^\*I (\S+) I} $estimate] {
        dict set estimated [string map {\\ {}} $load] $load
      }
      set named {}
      foreach {iterm length} $loads {
        set pin [string map {\\ {}} [[$iterm getInst] getName]:[[$iterm getMTerm] getName]]
        if {![dict exists $estimated $pin]} {
          error "cts: the estimate of $name has no load $pin"
        }
        lappend named [dict get $estimated $pin] $length
      }
      set text [string replace $text $start $end "\n[spine_wire_ladder $name $driver $named]\n"]
    }
    set file [open ${base}_$corner.spef w]
    puts -nonewline $file $text
    close $file
    read_spef -corner $corner ${base}_$corner.spef
  }
  puts "cts: [dict size $spines] spine wires estimated as extracted"
}

# Once the tree is built, every placement estimate reads the clock's long
# wires as extracted, so that hold repair sees the clock that the balance
# saw. On the plain estimate station 1 read 20 ps after the registers' mean
# at FF, where the balance had it 22 ps before, and repair put 356 hold
# buffers on the fill bus.
proc estimate_level_parasitics {} {
  if {[[ord::get_db_block] findInst clkbuf_root] ne "NULL"} {
    estimate_clock_balance
  } else {
    estimate_parasitics -placement
  }
}

# CLOCK GROUPS
# A group is a clock gate with the registers behind it, or the registers on
# one driver that no gate feeds. Balanced to the latest group, as the tree
# once was, the gated groups set the target for all, and every other leaf
# took delay buffers (892 of them). The builder now hangs each gate early by
# its own branch (NORTH STRIP, STATION 1 AND EAST REGION CLOCKS in
# banting_dir_clock.tcl). The target is the arrival at SS that 90% of the
# registers on ungated leaves of the register tree and the north strip
# reach, and each group is brought to it:
# - A group more than a window early gets delay buffers in front of its
#   driver, in front of its gate, or between the driver and the group's
#   registers alone where the driver also clocks other clock cells.
# - A group more than a window late is reported.
# Station 1 and the east region are moved as wholes instead (EAST REGION AND
# STATION 1 below). A BUFx4
# that drives one clock pin adds about 25 ps at SS on the estimate; counted
# at 20 ps, groups that took five or more came up to 35 ps late.
set leaf_window 10.0
set leaf_step 25.0
set leaf_step_limit 8
set station_lead 30.0

# Register clock pins reached from a net through buffers and inverters.
proc clock_sinks_behind {net registers} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $registers $iterm]} {
      lappend found $iterm
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[clock_sinks_behind [$output getNet] $registers]
    }
  }
  return $found
}

# The tree that a clock pin belongs on: station 1, the north strip, the east
# region beside the clk port, or the register tree.
proc clock_area {iterm} {
  if {![info exists ::clock_area_limits]} {
    lassign [bank_row_limits] south north
    lassign [bank_row_span] west east
    set ::clock_area_limits [list $north [expr {round($east * 1000)}]]
  }
  lassign $::clock_area_limits north east
  lassign [$iterm getAvgXY] found x y
  if {[string match u_fill_s1/* [[$iterm getInst] getName]]} {
    return station
  } elseif {$y > $north} {
    return north
  } elseif {$x > $east} {
    return east
  }
  return main
}

# Clock gates with both clock pins connected.
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"
        && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

# Groups as {kind name sinks mean pins}: the clock gates of clk, and the
# register clock pins on each driver that no gate feeds. The sinks are the
# pins that delay buffers would drive. The builder's dummy loads
# (clkload) don't keep a leaf from being delayed as a whole.
proc clock_groups {} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] name measured means
  set registers {}
  dict for {pin corners} $measured {
    dict set registers [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]
  }

  set groups {}
  set gated {}
  foreach inst [clock_gates] {
    set pins [clock_sinks_behind [[$inst findITerm GCLK] getNet] $registers]
    if {$pins eq {}} {
      continue
    }
    set sum 0.0
    foreach iterm $pins {
      set sum [expr {$sum + [dict get $registers $iterm]}]
      dict set gated $iterm 1
    }
    lappend groups [list gate [$inst getName] [list [$inst findITerm CLK]] [expr {$sum / [llength $pins]}] $pins]
  }

  set by_driver {}
  dict for {iterm time} $registers {
    if {[dict exists $gated $iterm]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict lappend by_driver [[$other getInst] getName] $iterm
      }
    }
  }
  dict for {driver pins} $by_driver {
    set inst [$block findInst $driver]
    set sinks $pins
    set alone 1
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isOutputSignal] && ![dict exists $registers $load] && ![string match clkload* [[$load getInst] getName]]} {
        set alone 0
      }
    }
    if {$alone} {
      set sinks [list [$inst findITerm A]]
    }
    set sum 0.0
    foreach iterm $pins {
      set sum [expr {$sum + [dict get $registers $iterm]}]
    }
    lappend groups [list leaf $driver $sinks [expr {$sum / [llength $pins]}] $pins]
  }
  return $groups
}

# Moves the sinks behind a chain of delay buffers beside the first sink.
proc delay_sinks {sinks steps {master BUFx4}} {
  global primary_tag
  set delay [[ord::get_db] findMaster ${master}_ASAP7_75t_$primary_tag]
  set first [lindex $sinks 0]
  lassign [[$first getInst] getLocation] x y
  set x [expr {$x / 1000.0 - 1.0}]
  set y [expr {$y / 1000.0}]
  set net [$first getNet]
  set old $net
  set added 0
  for {set step 0} {$step < $steps} {incr step} {
    set net [clock_buffer clkbuf_leaf_delay_[incr ::clock_delays] $delay $x $y $net]
    incr added
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }

  # A buffer left driving nothing goes, with its net.
  if {[llength [$old getITerms]] == 1 && [[lindex [$old getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr added -1
  }
  return $added
}
set clock_delays 0

# Moves a tree of its own (clkbuf_AREA) to lead before the mean of the
# register tree and the north strip at SS, in steps of a buffer at its
# input, to the nearest step or to the last one short of it (floor).
proc shift_tree {area lead master step {rounding round}} {
  global max_displacement
  for {set round 0} {$round < 2} {incr round} {
    lassign [::clock_arrival::measure clk] name measured means
    set sums {own {0.0 0} other {0.0 0}}
    dict for {pin corners} $measured {
      set side [clock_area [sta::sta_to_db_pin $pin]]
      if {$side eq $area} {
        set side own
      } elseif {$side in {main north}} {
        set side other
      } else {
        continue
      }
      lassign [dict get $sums $side] sum count
      dict set sums $side [list [expr {$sum + [dict get $corners slow] * 1e12}] [incr count]]
    }
    lassign [dict get $sums own] sum count
    set own [expr {$sum / $count}]
    lassign [dict get $sums other] sum count
    set other [expr {$sum / $count}]
    set steps [expr {int(($other - $lead - $own) / $step + ($rounding eq "round" ? 0.5 : 0.0))}]
    puts [format "cts: %s at %.1f ps at SS, the other registers at %.1f ps, %d delay buffers" \
      $area $own $other [expr {max(0, $steps)}]]
    if {$steps <= 0} {
      break
    }
    delay_sinks [list [[[ord::get_db_block] findInst clkbuf_$area] findITerm A]] $steps $master
    legalize_placement -max_displacement $max_displacement
    estimate_clock_balance
  }
}

# Every clock group brought to one target, then the east region and station 1.
proc balance_clock_groups {} {
  global leaf_window leaf_step leaf_step_limit station_lead max_displacement
  estimate_clock_balance
  set groups [clock_groups]

  # TARGET
  set times {}
  foreach group $groups {
    lassign $group kind name sinks mean pins
    if {$kind eq "leaf" && [clock_area [lindex $pins 0]] in {main north}} {
      foreach iterm $pins {
        lappend times $mean
      }
    }
  }
  set times [lsort -real $times]
  set target [lindex $times [expr {int(0.9 * ([llength $times] - 1))}]]
  puts [format "cts: clock group target %.1f ps at SS, from %d registers on ungated leaves (%.1f to %.1f ps)" \
    $target [llength $times] [lindex $times 0] [lindex $times end]]

  # DELAYS
  # Two rounds on the legal placement, since a buffer's own load shifts its
  # neighbours.
  for {set round 0} {$round < 2} {incr round} {
    legalize_placement -max_displacement $max_displacement
    estimate_clock_balance
    set inserted 0
    set late {}
    set counts {gate 0 leaf 0}
    foreach group [clock_groups] {
      lassign $group kind name sinks mean pins
      if {[clock_area [lindex $pins 0]] ni {main north}} {
        continue
      }
      if {$mean > $target + $leaf_window} {
        lappend late [list $kind $name [expr {$mean - $target}]]
      }
      set steps [expr {min($leaf_step_limit, int(($target - $mean) / $leaf_step + 0.5))}]
      if {$mean >= $target - $leaf_window || $steps <= 0} {
        continue
      }
      incr inserted [delay_sinks $sinks $steps]
      dict incr counts $kind $steps
    }
    puts [format "cts: clock group round %d, %d delay buffers (gates %d, leaves %d), %d groups over %.0f ps late" \
      $round $inserted [dict get $counts gate] [dict get $counts leaf] [llength $late] $leaf_window]
    foreach entry [lrange [lsort -real -decreasing -index 2 $late] 0 9] {
      puts [format "cts:   late %s %s by %.1f ps" {*}$entry]
    }
  }

  # EAST REGION AND STATION 1
  # BUFx4 delay buffers at each tree's root bring the east region to the
  # mean of the other registers and put station 1's mean at least
  # station_lead before it at SS. A chain of BUFx16f gained the station 2 ps
  # less lead at FF for the same lead at SS.
  shift_tree east 0.0 BUFx4 $leaf_step
  shift_tree station $station_lead BUFx4 $leaf_step floor
}
