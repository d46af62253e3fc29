# CLOCK DOMAINS
# Each flop's clock is traced back through clock gates to the port that
# feeds it. Placement has inserted no clock buffer yet.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set net [[$inst findITerm CLK] getNet]
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}

# SCAN PORTS
# The level's own chains take the scan ports that no hardened block uses, in
# bit order. A domain planned with the count rest takes the ports that the
# other domains leave.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers.
proc loads_beyond_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      lappend loads {*}[loads_beyond_buffers [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Driver of a net, looking through buffers.
proc driver_behind_buffers {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

set scan_in {}
foreach name [ports_matching scan_in*] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [loads_beyond_buffers $net] eq {}} {
    lappend scan_in [$block findBTerm $name]
  }
}
set scan_out {}
foreach name [ports_matching scan_out*] {
  set driver [driver_behind_buffers [[$block findBTerm $name] getNet]]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    lappend scan_out [$block findBTerm $name]
  }
}
set fixed 0
dict for {clock count} $scan_chains {
  if {$count ne "rest"} {
    incr fixed $count
  }
}
dict for {clock count} $scan_chains {
  if {$count eq "rest"} {
    dict set scan_chains $clock [expr {[llength $scan_in] - $fixed}]
  }
}

# ORDER BY LOCATION
# A domain's flops are cut into vertical stripes, one per chain, and each
# chain runs up and down columns about 5 um wide inside its stripe.
set column_width [expr {5.0 * $dbu}]
set chains {}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_chains]]} {
  error "scan: flops on [dict keys $domains], chains planned for [dict keys $scan_chains]"
}
dict for {clock count} $scan_chains {
  set flops [dict get $domains $clock]
  set by_x [lsort -integer -index 1 [lmap inst $flops {
    list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
  }]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set x_start [lindex $stripe 0 1]
    set keyed {}
    foreach entry $stripe {
      lassign $entry inst x y
      set column [expr {int(($x - $x_start) / $column_width)}]
      set rank [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $inst $column $rank]
    }
    set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    set ordered [lmap entry $keyed {lindex $entry 0}]

    # A chain never ends on a synchronizer's first stage, where shift data
    # would be captured from another clock. Such a flop moves to the start.
    set moves 0
    while {[string match *first_stage* [[lindex $ordered end] getName]]} {
      if {[incr moves] > [llength $ordered]} {
        error "scan: chain $chain of $clock holds synchronizers only"
      }
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }
    lappend chains [list $clock $ordered]
  }
}

# STITCH
# Chains take the free ports in the level's order of domains. SDFH has QN
# alone, so every chain inverts at each flop.
if {[llength $scan_in] != [llength $chains] || [llength $scan_out] != [llength $chains]} {
  error "scan: [llength $chains] chains for [llength $scan_in] scan inputs and [llength $scan_out] outputs"
}
set output_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_tag]
set report [open $level_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains input $scan_in output $scan_out {
  lassign $chain clock flops
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input getName]]
    $input connect $previous
  }
  foreach inst $flops {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # A last flop that also drives logic reaches its port through a buffer
  # beside it, so the port net holds only that buffer and the port.
  $output disconnect
  if {[llength [$previous getITerms]] > 1 || [llength [$previous getBTerms]] > 0} {
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block $output_buffer scan_output_$index]
    set net [odb::dbNet_create $block scan_output_net_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $output connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    $output connect $previous
  }
  puts $report "[$input getName] [$output getName] $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  incr index
}
close $report
remove_unloaded_ties

# SCAN ENABLE TREE
# The enable reaches every flop and clock gate, and in the flow SDC it is
# timed at speed. The placer's own buffering strings it into a chain, so
# that is removed and a two-level tree is built over bins of the placed
# loads.
proc buffer_loads {net bin cell prefix} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" [list $pin $x $y]
  }
  set index 0
  dict for {key members} $bins {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / [llength $members]}]
      set y [expr {$y + [lindex $member 2] / [llength $members]}]
    }
    set name ${prefix}_$index
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [lmap member $members {lindex $member 0}] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr index
  }
  return $index
}

set enable_net [[$block findBTerm scan_en] getNet]
set buffers {}
set nets [list $enable_net]
while {$nets ne {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {$buffers ne {}} {
  remove_buffers {*}$buffers
}
set loads [llength [$enable_net getITerms]]
set leaves [buffer_loads $enable_net 6.0 BUFx4f_ASAP7_75t_$primary_tag scan_enable_leaf]
set branches [buffer_loads $enable_net 24.0 BUFx12f_ASAP7_75t_$primary_tag scan_enable_branch]
puts "scan: enable tree of $branches branches and $leaves leaves over $loads loads"
