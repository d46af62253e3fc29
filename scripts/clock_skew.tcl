set corner $::env(SKEW_CORNER)
set top $::env(SKEW_TOP)
set report $::env(SKEW_REPORT)
set limit $::env(SKEW_LIMIT_PS)
set core_clock clk
set ring_clock ring_clk
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set figures [open $report.txt w]

proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
}

proc fail {message} {
  puts "clock_skew: $::corner: $message"
  exit 1
}

# Runs a script with the tool's messages caught, prints them and returns
# those that are warnings or errors.
proc quietly {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    append text "\nError: $result"
  }
  return [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
}

proc first_lines {lines} {
  set shown [lrange $lines 0 9]
  if {[llength $lines] > 10} {
    lappend shown "and [expr {[llength $lines] - 10}] more"
  }
  return [join $shown "\n  "]
}

# LIBRARIES
# The first library read sets the time unit, so the standard cells (ps) come
# before the SRAMs (ns).
set code [dict get {slow SS fast FF} $corner]
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}VT_${code}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# Taps and fillers have no timing view, so they are the only cells that may
# stay unlinked.
set messages [quietly {
  foreach netlist $::env(SKEW_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
}]
set unlinked {}
set other {}
foreach line $messages {
  if {[regexp {module (\S+) not found} $line -> cell]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      lappend unlinked [string trim $line]
    }
  } else {
    lappend other $line
  }
}
figure unlinked_instances [llength $unlinked]
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] instances have no netlist or timing view:\n  [first_lines $unlinked]"
}
if {[llength $other] > 0} {
  fail "the netlists do not read cleanly:\n  [first_lines $other]"
}

set partitions {}
foreach module $::env(SKEW_PARTITIONS) {
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if {[llength $instances] == 0} {
    fail "$top has no instance of $module"
  }
  foreach instance $instances {
    if {![get_property $instance is_hierarchical]} {
      fail "[get_full_name $instance] is linked to a view of $module, not to its netlist"
    }
    lappend partitions [get_full_name $instance] $module
  }
}
figure partition_copies [expr {[llength $partitions] / 2}]
figure leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]

# PARASITICS
# The top's SPEF ends at the partitions' pins, and each partition copy's
# SPEF is read under its instance.
set spefs $::env(SKEW_SPEFS)
if {[llength $spefs] > 0} {
  set messages [quietly {
    read_spef [dict get $spefs $top]
    foreach {instance module} $partitions {
      read_spef -path $instance [dict get $spefs $module]
    }
  }]
  if {[llength $messages] > 0} {
    fail "the SPEF files do not match the netlists:\n  [first_lines $messages]"
  }
  figure parasitics extracted
} else {
  puts "clock_skew: $corner: no parasitics read, wires count as ideal"
  figure parasitics none
}

# CONSTRAINTS
set ::clock_tree_built 1
set messages [quietly {
  read_sdc $::env(SKEW_SDC)
}]
if {[llength $messages] > 0} {
  fail "$::env(SKEW_SDC) does not read cleanly:\n  [first_lines $messages]"
}
set_propagated_clock [all_clocks]
foreach name [list $core_clock $ring_clock] {
  if {[llength [get_clocks -quiet $name]] != 1} {
    fail "$::env(SKEW_SDC) defines no clock $name"
  }
}

# ANNOTATION
# A driver without parasitics counts only when it has loads, since CTS leaves
# dummy loads and the netlists keep unused ports.
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

if {[llength $spefs] > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
          fail "$name from the annotation report is neither a pin nor a port"
        }
        set pin [sta::get_port_pin $port]
      }
      if {[load_count $pin] > 0} {
        lappend unannotated $name
      }
    } elseif {![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] && [string trim $line] ne ""} {
      fail "unexpected line in the annotation report: $line"
    }
  }
  figure unannotated_nets [llength $unannotated]
  if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded nets lack parasitics, by driver:\n  [first_lines $unannotated]"
  }
}

# CLOCK ARRIVALS
# The arrival at a register is midway between its early and late arrival of
# the active edge, less the edge's time at the source. Pin arrivals crash the
# tool unless the search has run, hence the slack query first.
sta::worst_slack_cmd max
set time_scale [sta::unit_scale time]
set top_instance [sta::top_instance]
set partition_names [dict keys $partitions]

proc active_edge {pin} {
  set active ""
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q" && ![sta::is_clock [$edge to_pin]]} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return $active
}

proc level_of {instance} {
  set child $instance
  while {[set parent [$child parent]] ne $::top_instance} {
    set child $parent
  }
  set name [get_full_name $child]
  if {$name in $::partition_names} {
    return $name
  }
  return top
}

set arrival [dict create]
set clock_of [dict create]
set level [dict create]
set register_clock [dict create]
set unclocked {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }

  # Spare flops have their clock pin tied low until a change uses them.
  if {[string match spare_* [get_name [$pin instance]]]} {
    incr spares
    continue
  }
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [lindex $clocks 0]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  dict set arrival $name [expr {($early + $late) / 2 - [$clock time $edge] / $time_scale}]
  dict set clock_of $name [get_name $clock]
  dict set level $name [level_of [$pin instance]]
  dict set register_clock [get_full_name [$pin instance]] $name
}
figure registers [dict size $arrival]
figure spare_registers $spares
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] registers are reached by no clock or by several:\n  [first_lines $unclocked]"
}

# INSERTION DELAY
proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set groups [dict create]
dict for {name time} $arrival {
  dict lappend groups "[dict get $clock_of $name] [dict get $level $name]" $time
}
set wanted [list "$ring_clock top" "$core_clock top"]
foreach instance $partition_names {
  lappend wanted "$core_clock $instance"
}
foreach group $wanted {
  lassign $group clock where
  if {![dict exists $groups $group]} {
    fail "no register of $where is clocked by $clock"
  }
  set values [dict get $groups $group]
  lassign [spread $values] low mean high
  figure ${clock}_${where}_registers [llength $values]
  figure ${clock}_${where}_min_ps [format %.1f $low]
  figure ${clock}_${where}_mean_ps [format %.1f $mean]
  figure ${clock}_${where}_max_ps [format %.1f $high]
}
dict for {group values} $groups {
  if {$group ni $wanted} {
    lassign $group clock where
    puts "clock_skew: $corner: [llength $values] registers of $where are clocked by $clock"
    figure ${clock}_${where}_registers [llength $values]
  }
}

# CROSSINGS
# Every launching register in the fan-in of a partition pin and every
# capturing register in its fan-out form a path through the pin. The fan-out
# of a hierarchical pin holds only the loads beyond it.
set pairs [dict create]
set every_pair [dict create]
set other_clock 0
set crossing_pins 0
foreach {instance module} $partitions {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set direction [dict get {input in output out} [get_property $pin direction]]
    set launches {}
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      set name [get_full_name $start]
      if {[dict exists $arrival $name]} {
        lappend launches $name
      }
    }
    if {[llength $launches] == 0} {
      continue
    }
    set captures {}
    foreach end [get_fanout -from $pin -flat -endpoints_only] {
      if {[sta::is_clock $end]} {
        continue
      }
      set register [get_full_name [$end instance]]
      if {[dict exists $register_clock $register]} {
        lappend captures [dict get $register_clock $register]
      }
    }
    if {[llength $captures] == 0} {
      continue
    }
    incr crossing_pins
    foreach launch $launches {
      foreach capture [lsort -unique $captures] {
        if {[dict get $clock_of $launch] ne [dict get $clock_of $capture]} {
          incr other_clock
          continue
        }
        set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
        dict set pairs "$instance $direction" [list $launch $capture] $skew
        dict set every_pair [list $launch $capture] $skew
      }
    }
  }
}
figure crossing_pins $crossing_pins
figure other_clock_pairs $other_clock
if {[dict size $every_pair] == 0} {
  fail "no register pair crosses a partition edge"
}

# SKEW
set listing {}
set missing {}
foreach {instance module} $partitions {
  foreach direction {in out} {
    set key "$instance $direction"
    if {![dict exists $pairs $key]} {
      lappend missing "$instance $direction"
      continue
    }
    set high -1e30
    set low 1e30
    set over 0
    dict for {pair skew} [dict get $pairs $key] {
      if {$skew > $high} {
        set high $skew
        set high_pair $pair
      }
      if {$skew < $low} {
        set low $skew
        set low_pair $pair
      }
      if {abs($skew) > $limit} {
        incr over
      }
      lappend listing [list [expr {abs($skew)}] [format "%.1f %s %s %s" $skew $instance $direction [join $pair " "]]]
    }
    set prefix ${instance}_$direction
    figure ${prefix}_pairs [dict size [dict get $pairs $key]]
    figure ${prefix}_pairs_over_limit $over
    figure ${prefix}_skew_max_ps [format %.1f $high]
    figure ${prefix}_skew_max_launch [lindex $high_pair 0]
    figure ${prefix}_skew_max_capture [lindex $high_pair 1]
    figure ${prefix}_skew_min_ps [format %.1f $low]
    figure ${prefix}_skew_min_launch [lindex $low_pair 0]
    figure ${prefix}_skew_min_capture [lindex $low_pair 1]
  }
}
set file [open $report.pairs w]
foreach entry [lsort -real -decreasing -index 0 $listing] {
  puts $file [lindex $entry 1]
}
close $file
if {[llength $missing] > 0} {
  fail "no register pair crosses at [join $missing {, }]"
}

set skews [dict values $every_pair]
set over 0
foreach skew $skews {
  if {abs($skew) > $limit} {
    incr over
  }
}
figure pairs [llength $skews]
figure pairs_over_limit $over
figure skew_max_ps [format %.1f [tcl::mathfunc::max {*}$skews]]
figure skew_min_ps [format %.1f [tcl::mathfunc::min {*}$skews]]

figure complete 1
close $figures
exit 0
