set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set report $::env(FLAT_REPORT)
set path_count $::env(FLAT_PATHS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set figures [open $report.txt w]

proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
}

proc fail {message} {
  puts "flat_timing: $::mode $::corner: $message"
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
# As the flow reads them. The first library read sets the time unit, so the
# standard cells (ps) come before the SRAMs (ns).
set code [dict get {slow SS fast FF} $corner]
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}VT_${code}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
}
# The SRAM views are typical only.
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# Taps and fillers have no timing view, so they are the only cells that may
# stay unlinked.
set messages [quietly {
  foreach netlist $::env(FLAT_NETLISTS) {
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

# Each partition is found by its module, and must be linked to its own
# netlist rather than stand as a view.
set partitions {}
foreach {module spef} $::env(FLAT_SPEFS) {
  if {$module eq $top} {
    continue
  }
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if {[llength $instances] == 0} {
    fail "$top has no instance of $module"
  }
  foreach instance $instances {
    if {![get_property $instance is_hierarchical]} {
      fail "[get_full_name $instance] is linked to a view of $module, not to its netlist"
    }
    set cells [llength [get_cells -quiet [get_full_name $instance]/*]]
    puts "flat_timing: [get_full_name $instance] is $module with $cells instances"
    lappend partitions [get_full_name $instance] $spef
  }
}
figure leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]

# PARASITICS
# The top's SPEF ends at the partitions' pins, and each partition copy's
# SPEF is read under its instance, where the tool joins the two at the pins.
set messages [quietly {
  foreach {module spef} $::env(FLAT_SPEFS) {
    if {$module eq $top} {
      read_spef $spef
    }
  }
  foreach {instance spef} $partitions {
    read_spef -path $instance $spef
  }
}]
if {[llength $messages] > 0} {
  fail "the SPEF files do not match the netlists:\n  [first_lines $messages]"
}

# CONSTRAINTS
# The port budgets in the SDC count from the registers' mean clock arrival,
# which is measured on propagated clocks once the tree is taken as built.
set ::clock_tree_built 1
set messages [quietly {
  read_sdc $::env(FLAT_SDC)
}]
if {[llength $messages] > 0} {
  fail "$::env(FLAT_SDC) does not read cleanly:\n  [first_lines $messages]"
}
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "flat_timing: $clock port delays count from $pin"
}

# The specification's 5% OCV, with 10% on the typical-only SRAM views, as the
# flow sets it after the SDC.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro $::env(MACROS) {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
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

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend drivers $name
  } elseif {![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] && [string trim $line] ne ""} {
    fail "unexpected line in the annotation report: $line"
  }
}
set unannotated {}
foreach name $drivers {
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
}
figure unannotated_nets [llength $unannotated]
if {[llength $unannotated] > 0} {
  puts "flat_timing: [llength $unannotated] loaded nets lack parasitics, by driver:\n  [first_lines $unannotated]"
}
if {[llength $unannotated] > $::env(FLAT_MAX_UNANNOTATED)} {
  fail "[llength $unannotated] loaded nets lack parasitics, at most $::env(FLAT_MAX_UNANNOTATED) allowed"
}

# SLACK
# Setup and hold at the slow corner, hold again at the fast one.
set paths [open $report.worst w]
file delete $report.paths
foreach check [dict get {slow {setup hold} fast hold} $corner] {
  set side [dict get {setup max hold min} $check]
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  if {$worst > 1e6} {
    fail "no constrained $check path"
  }
  figure ${check}_worst_slack_ps [format %.1f $worst]
  figure ${check}_wns_ps [format %.1f [expr {min($worst, 0.0)}]]
  figure ${check}_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $side]

  set index 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[incr index] > $path_count} {
      break
    }
    puts $paths [format "%s %.1f %s %s" $check [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report.paths
}
close $paths

figure complete 1
close $figures
exit 0
