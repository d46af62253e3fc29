set session $::env(FIGURES_SESSION)
set report $::env(FIGURES_REPORT)
set signoff $::env(FIGURES_SIGNOFF)
set blocks $::env(FIGURES_BLOCKS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set figures [open $report.txt w]
set table ""

proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
}

proc show {text} {
  puts $::table $text
  flush $::table
}

proc begin_table {part} {
  if {$::table ne ""} {
    close $::table
  }
  set ::table [open $::report.$part.table w]
}

proc fail {part message} {
  puts "top_figures: $part: $message"
  exit 1
}

# The first library read sets the time unit, so the standard cells (ps) come
# before any view in ns.
proc read_libraries {code} {
  foreach vt $::env(VT_LIST) {
    set tag [string map {VT ""} $vt]
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty $::lib_dir/asap7sc7p5t_${group}_${tag}VT_${code}_nldm_${date}.lib.gz
    }
    read_liberty $::lib_dir/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
  }
}

# A database that keeps the tree builder's escaped slashes in its names
# matches the SPEF with the / divider only, and one with plain slashes needs
# the SPEF's own divider.
proc read_parasitics {part spef} {
  set divider /
  set escaped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string first "\\/" [$net getName]] >= 0} {
      set escaped 1
      break
    }
  }
  if {!$escaped} {
    set file [open $spef]
    while {[gets $file line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $file
  }
  sta::set_path_divider $divider
  tee -quiet -variable messages [list read_spef $spef]
  sta::set_path_divider /
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
  if {[llength $problems] > 0} {
    fail $part "$spef does not match the database, [llength $problems] messages, first: [lindex $problems 0]"
  }
}

proc milliwatts {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

proc is_register {cell} {
  return [regexp {^(ASYNC_)?(DFF|SDF)} $cell]
}

proc is_buffer {master} {
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

if {$session eq "power"} {
  # LIBRARIES
  read_libraries TT
  foreach lib [lsort [glob -nocomplain $signoff/power/macro*.lib]] {
    read_liberty $lib
  }

  # DESIGN AND ACTIVITY
  # The port file is written in ns and pF, and the activity file keeps its
  # figures in the ::so namespace.
  read_db $signoff/layout/final.odb
  read_parasitics power $signoff/parasitics/TT.spef
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $signoff/power/ports.sdc
  namespace eval ::so {}
  source $signoff/activity/activity.tcl
  set scene [sta::cmd_scene]

  # CLOCK NET DRIVERS
  set clock_drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && ![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        dict set clock_drivers [string map {\\ {}} [[$iterm getInst] getName]] 1
      }
    }
  }

  # REGISTER CLOCK PINS
  # With every pin of a register but its clock at zero activity, the
  # register's internal power left is what its clock pin draws. Each pin keeps
  # its simulated duty, because the clock pin's power depends on the state.
  set registers {}
  foreach pattern {DFF* SDF* ASYNC_DFF*} {
    lappend registers {*}[get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"]
  }
  if {[llength $registers] == 0} {
    fail power "the design has no register"
  }
  set before [dict create]
  foreach inst $registers {
    dict set before [string map {\\ {}} [get_full_name $inst]] [sta::instance_power $inst $scene]
  }

  # Every duty is read before any activity is set, since reading one after a
  # change propagates the activity through the whole design again.
  set duties {}
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if {![$pin is_pwr_gnd] && ![get_property $pin is_register_clock]} {
        lappend duties $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
  }

  set clock_part [dict create]
  foreach inst $registers {
    dict set clock_part [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst $scene] 0]
  }
  puts "registers [llength $registers], other pins set to zero activity [expr {[llength $duties] / 2}]"

  # POWER TABLE
  proc add {class parts} {
    dict incr ::cells $class
    dict set ::sums $class [lmap sum [dict get $::sums $class] value $parts {expr {$sum + $value}}]
  }

  set classes {clock_buffers clock_balance clock_gates register_clock_pins registers logic buffers fillers_taps}
  set sums [dict create]
  set cells [dict create]
  foreach class [concat $classes top] {
    dict set sums $class {0.0 0.0 0.0}
    dict set cells $class 0
  }
  set block_rows 0
  set register_rows 0
  set table_register_power 0.0
  set session_register_power 0.0
  set file [open $signoff/power/instances.tsv]
  gets $file header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail power "instances.tsv starts with '$header', not its usual header"
  }
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail power "instances.tsv line $number has [llength $fields] fields: $line"
    }
    foreach value [lrange $fields 2 5] {
      if {![string is double -strict $value]} {
        fail power "instances.tsv line $number holds '$value' where a power is expected"
      }
    }
    lassign $fields name cell internal switching leakage total
    if {$cell in $blocks} {
      incr block_rows
      continue
    }
    set parts [list $internal $switching $leakage]
    add top $parts
    set leaf [lindex [split $name /] end]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
      set class fillers_taps
    } elseif {[string match ICG* $cell]} {
      set class clock_gates
    } elseif {[is_register $cell]} {
      if {![dict exists $clock_part $name]} {
        fail power "register $name of instances.tsv is not in the design"
      }
      incr register_rows
      set table_register_power [expr {$table_register_power + $total}]
      set session_register_power [expr {$session_register_power + [lindex [dict get $before $name] 3]}]
      set clock [dict get $clock_part $name]
      add register_clock_pins [list $clock 0.0 0.0]
      set parts [list [expr {$internal - $clock}] $switching $leakage]
      set class registers
    } elseif {[regexp {^(clkbuf_leaf_delay_|clkbuf_balance_)} $leaf]} {
      set class clock_balance
    } elseif {[regexp {clkbuf|clknet|clkload} $name] || [dict exists $clock_drivers $name]} {
      set class clock_buffers
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set class buffers
    } else {
      set class logic
    }
    add $class $parts
  }
  close $file
  puts "instances.tsv: [expr {$number - 1}] rows, $block_rows of partitions left out"

  set block_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
      incr block_count
    }
  }
  if {$block_rows != $block_count} {
    fail power "instances.tsv holds $block_rows partition rows, and the design $block_count partitions"
  }
  if {$register_rows != [llength $registers]} {
    fail power "instances.tsv holds $register_rows registers, and the design [llength $registers]"
  }
  if {abs($table_register_power - $session_register_power) > 1e-6 * $table_register_power} {
    fail power "the session gives the registers [milliwatts $session_register_power] mW and instances.tsv\
      [milliwatts $table_register_power] mW, so it does not reproduce the sign-off's power"
  }

  # CLASSES
  foreach {group members} {
    clock_cells {clock_buffers clock_balance clock_gates}
    clock_network {clock_buffers clock_balance clock_gates register_clock_pins}
  } {
    dict set cells $group 0
    dict set sums $group {0.0 0.0 0.0}
    foreach class $members {
      dict incr cells $group [dict get $cells $class]
      dict set sums $group [lmap sum [dict get $sums $group] value [dict get $sums $class] {expr {$sum + $value}}]
    }
  }
  set total {0.0 0.0 0.0}
  foreach class {clock_network registers logic buffers fillers_taps} {
    set total [lmap sum $total value [dict get $sums $class] {expr {$sum + $value}}]
  }
  foreach part $total whole [dict get $sums top] {
    if {abs($part - $whole) > 1e-9 * [tcl::mathop::+ {*}[dict get $sums top]] + 1e-15} {
      fail power "the classes sum to [milliwatts $part] mW and the rows to [milliwatts $whole] mW"
    }
  }

  proc power_row {class label} {
    lassign [dict get $::sums $class] internal switching leakage
    set sum [expr {$internal + $switching + $leakage}]
    show [format "%-34s %7s %9s %9s %9s %9s" $label [dict get $::cells $class] [milliwatts $internal] \
      [milliwatts $switching] [milliwatts $leakage] [milliwatts $sum]]
    figure power_${class}_mw [milliwatts $sum]
    figure power_${class}_internal_mw [milliwatts $internal]
    figure power_${class}_switching_mw [milliwatts $switching]
    figure power_${class}_leakage_mw [milliwatts $leakage]
    figure power_${class}_cells [dict get $::cells $class]
  }

  set labels {
    top "top, every row but the partitions"
    clock_network "clock network"
    clock_buffers "  clock tree buffers"
    clock_balance "  clock balance buffers"
    clock_gates "  clock gates"
    register_clock_pins "  register clock pins"
    registers "registers, less clock pins"
    logic "logic"
    buffers "buffers"
    fillers_taps "fillers and taps"
  }
  begin_table power
  show "TOP POWER AT TT (mW), partitions left out"
  show [format "%-34s %7s %9s %9s %9s %9s" class cells internal switching leakage total]
  dict for {class label} $labels {
    power_row $class $label
  }
  figure power_classes_sum_mw [milliwatts [tcl::mathop::+ {*}$total]]
  show [format "%-34s %7s %9s %9s %9s %9s" "sum of the classes" "" [milliwatts [lindex $total 0]] \
    [milliwatts [lindex $total 1]] [milliwatts [lindex $total 2]] [milliwatts [tcl::mathop::+ {*}$total]]]
  power_row clock_cells "clock buffers and gates alone"
  show "Register clock pins: the internal power left in each register once every other pin has zero activity."
  show "Clock tree buffers: names with clkbuf, clknet or clkload, and buffers and inverters driving clock nets."
  show ""
}

if {$session in {slow fast}} {
  set corner $session
  set code [dict get {slow SS fast FF} $corner]

  # LIBRARIES
  read_libraries $code
  foreach block $blocks {
    read_liberty $::env(FIGURES_VIEWS)/$block/views_final/${block}_$corner.lib
  }

  read_db $::env(FIGURES_DB)
  set db_block [ord::get_db_block]
}

if {$session eq "slow"} {
  # CELLS BY PURPOSE
  # Non-buffer loads behind a net and the buffers that follow it.
  proc loads_after {net {depth 0}} {
    set loads {}
    if {$depth > 60} {
      return $loads
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend loads {*}[loads_after [$output getNet] [expr {$depth + 1}]]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
    return $loads
  }

  # The driver ahead of a buffer and the buffers before it: {port NAME} or
  # {pin ITERM}.
  proc source_ahead {inst} {
    for {set depth 0} {$depth < 60} {incr depth} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        return {}
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq {}} {
        return {}
      }
      set inst [$driver getInst]
      if {![is_buffer [$inst getMaster]]} {
        return [list pin $driver]
      }
    }
    return {}
  }

  # The port at the root of a register's clock, through buffers, inverters
  # and clock gates.
  proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 100 && $iterm ne "NULL"} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set iterm [$driver findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$driver findITerm A]
      }
    }
    return ""
  }

  set bank_west 1e30
  set bank_east -1e30
  set bank_top -1e30
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq "dir_bank"} {
      set box [$inst getBBox]
      set bank_west [expr {min($bank_west, [$box xMin])}]
      set bank_east [expr {max($bank_east, [$box xMax])}]
      set bank_top [expr {max($bank_top, [$box yMax])}]
    }
  }
  if {$bank_top < 0} {
    fail cells "the database holds no dir_bank"
  }

  proc area_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x < $::bank_west} {
      return west
    } elseif {$x >= $::bank_east} {
      return east
    } elseif {$y > $::bank_top} {
      return north
    }
    return channel
  }

  set classes {taps hold_shift hold_functional clock_tree clock_balance port_buffers crossing_buffers
    repair_buffers scan_enable closing_repeaters logic_registers}
  set causes {scan_in same_leaf same_area between_areas ring other}
  foreach class [concat $classes hold_fill_in] {
    dict set counts $class 0
  }
  foreach cause $causes {
    dict set shift_causes $cause 0
  }
  set area_pairs [dict create]
  set others {}
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match FILLER* $master_name] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set leaf [lindex [split $name /] end]
    if {[string match TAPCELL* $master_name] || [regexp {^(ENDCAP|CORE_WELLTAP)} [$master getType]]} {
      set class taps
    } elseif {[string match hold* $leaf]} {
      set loads {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [loads_after [$iterm getNet]]
        }
      }
      set scan_input ""
      foreach load $loads {
        if {[[$load getMTerm] getName] eq "SI"} {
          set scan_input $load
          break
        }
      }
      set source [source_ahead $inst]
      if {$scan_input eq ""} {
        set class hold_functional
        set station 0
        foreach load $loads {
          if {[string match u_fill_s1/* [[$load getInst] getName]]} {
            set station 1
          }
        }
        if {$station && [lindex $source 0] eq "port" && [string match fill_in* [lindex $source 1]]} {
          dict incr counts hold_fill_in
        }
      } else {
        # Cause of a shift-path hold buffer, by the chain step it sits on
        set class hold_shift
        set next [$scan_input getInst]
        set previous ""
        if {[lindex $source 0] eq "pin" && [is_register [[[[lindex $source 1] getInst] getMaster] getName]]} {
          set previous [[lindex $source 1] getInst]
        }
        # The ring chain's own scan_in port counts with the other ports.
        if {[lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]} {
          set cause scan_in
        } elseif {[clock_root $next] eq "ring_clk" || ($previous ne "" && [clock_root $previous] eq "ring_clk")} {
          set cause ring
        } elseif {$previous eq ""} {
          set cause other
          if {[lindex $source 0] eq "pin"} {
            set from [[[lindex $source 1] getInst] getName]/[[[lindex $source 1] getMTerm] getName]
          } else {
            set from [lindex $source 1]
          }
          dict incr others "$from -> [$next getName]/SI"
        } elseif {[[$previous findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
          set cause same_leaf
        } elseif {[area_of $previous] eq [area_of $next]} {
          set cause same_area
        } else {
          set cause between_areas
          dict incr area_pairs "[area_of $previous] to [area_of $next]"
        }
        dict incr shift_causes $cause
      }
    } elseif {[regexp {^clkbuf_leaf_delay|^clkbuf_balance} $leaf]} {
      set class clock_balance
    } elseif {[regexp {^(clkbuf|clkload|clknet|spare_clk)} $leaf] || [string match *CKINV* $master_name]
        || [regexp {clkbuf} $name]} {
      set class clock_tree
    } elseif {[regexp {^port_buffer_|^input|^output|^scan_output_} $leaf]} {
      set class port_buffers
    } elseif {[regexp {^crossing_} $leaf]} {
      set class crossing_buffers
    } elseif {[regexp {^closing_} $leaf]} {
      set class closing_repeaters
    } elseif {[regexp {^scan_enable_} $leaf]} {
      set class scan_enable
    } elseif {[regexp {^(place|wire|rebuffer|split|rebuf|max_cap|max_length|eco_far|gain|sizing|clone)} $leaf]} {
      set class repair_buffers
    } else {
      set class logic_registers
    }
    dict incr counts $class
  }

  set labels {
    taps "taps and end caps"
    hold_shift "hold buffers, shift paths"
    hold_functional "hold buffers, functional paths"
    hold_fill_in "  of them on fill_in"
    clock_tree "clock tree"
    clock_balance "clock balance"
    port_buffers "port buffers"
    crossing_buffers "crossing buffers"
    repair_buffers "repair buffers"
    scan_enable "scan enable tree"
    closing_repeaters "closing repeaters"
    logic_registers "logic and registers"
  }
  set total 0
  foreach class $classes {
    incr total [dict get $counts $class]
  }
  begin_table cells
  show "TOP CELLS BY PURPOSE, fillers and partitions left out"
  dict for {class label} $labels {
    show [format "%-34s %7d" $label [dict get $counts $class]]
    figure cells_$class [dict get $counts $class]
  }
  show [format "%-34s %7d" total $total]
  show [format "%-34s %7d" "total besides taps and end caps" [expr {$total - [dict get $counts taps]}]]
  figure cells_total $total
  figure cells_total_without_taps [expr {$total - [dict get $counts taps]}]
  show ""

  set cause_labels {
    scan_in "scan_in port to the first register"
    same_leaf "registers on one leaf clock net"
    same_area "leaf nets of one area"
    between_areas "registers in two areas"
    ring "ring chain, on ring_clk"
    other "from another driver"
  }
  show "SHIFT-PATH HOLD BUFFERS BY CHAIN STEP"
  set sum 0
  dict for {cause label} $cause_labels {
    show [format "%-34s %7d" $label [dict get $shift_causes $cause]]
    figure cells_hold_shift_$cause [dict get $shift_causes $cause]
    incr sum [dict get $shift_causes $cause]
  }
  foreach pair [lsort [dict keys $area_pairs]] {
    show [format "  %-32s %7d" $pair [dict get $area_pairs $pair]]
  }
  dict for {step count} $others {
    show "  other: $step ($count)"
  }
  show [format "Areas: west below x %.3f um, east from x %.3f um, north above y %.3f um, channel elsewhere." \
    [expr {$bank_west / 1000.0}] [expr {$bank_east / 1000.0}] [expr {$bank_top / 1000.0}]]
  show ""
  if {$sum != [dict get $counts hold_shift]} {
    fail cells "the chain steps hold $sum shift-path hold buffers, not [dict get $counts hold_shift]"
  }
}

if {$session in {slow fast}} {
  # CONSTRAINTS AND PARASITICS
  # As the flow's final stage reads them, parasitics last.
  set ::clock_tree_built 1
  tee -quiet -variable messages [list read_sdc $::env(FIGURES_SDC)]
  if {[regexp -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages problem]} {
    fail arrival_$corner "$::env(FIGURES_SDC) does not read cleanly: $problem"
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_parasitics arrival_$corner $::env(FIGURES_SPEF)
  report_worst_slack -max -digits 1

  # CLOCK ARRIVAL
  set time_scale [sta::unit_scale time]
  set edges [dict create]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach pin [all_registers -${edge}_clock [get_name $clock] -clock_pins -edge_triggered] {
        dict set edges [get_full_name $pin] [list $clock $edge $pin]
      }
    }
  }

  # The arrival of the pin's active edge, less the edge's time at the source,
  # averaged over the sides given (min is early, max late).
  proc clock_arrival {pin sides} {
    lassign [dict get $::edges [get_full_name $pin]] clock edge
    set sum 0.0
    foreach side $sides {
      set time [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $time]} {
        fail arrival_$::corner "[get_full_name $pin] has no clock arrival ($time)"
      }
      set sum [expr {$sum + $time}]
    }
    return [expr {$sum / [llength $sides] - [$clock time $edge] / $::time_scale}]
  }

  begin_table arrival_$corner
  show "CLOCK ARRIVAL AT $code (ps), functional mode, midway between early and late"
  show [format "%-28s %7s %8s %8s %8s" "" registers min mean max]
  foreach block $blocks {
    set instances [get_cells -quiet -filter "ref_name == $block" *]
    if {[llength $instances] == 0} {
      fail arrival_$corner "the top holds no $block"
    }
    foreach inst $instances {
      set pin [get_pins -quiet [get_full_name $inst]/clk]
      if {$pin eq "" || ![dict exists $edges [get_full_name $pin]]} {
        fail arrival_$corner "[get_full_name $inst]/clk is reached by no clock"
      }
      set time [format %.1f [clock_arrival $pin {min max}]]
      show [format "%-28s %7s %8s %8s %8s" [get_full_name $pin] "" "" $time ""]
      figure clk_arrival_${corner}_[get_full_name $inst]_ps $time
    }
  }

  set groups {top_registers {} station1 {} station2 {}}
  dict for {name entry} $edges {
    lassign $entry clock edge pin
    if {[get_name $clock] ne "clk" || [get_property [$pin instance] ref_name] in $blocks} {
      continue
    }
    set time [clock_arrival $pin {min max}]
    dict lappend groups top_registers $time
    if {[string match u_fill_s1/* $name]} {
      dict lappend groups station1 $time
    } elseif {[string match u_fill_s2/* $name]} {
      dict lappend groups station2 $time
    }
  }
  set labels {top_registers "top registers on clk" station1 "fill station 1 (u_fill_s1)" station2 "fill station 2 (u_fill_s2)"}
  dict for {group times} $groups {
    if {[llength $times] == 0} {
      fail arrival_$corner "no register in group $group"
    }
    set low [format %.1f [tcl::mathfunc::min {*}$times]]
    set mean [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    set high [format %.1f [tcl::mathfunc::max {*}$times]]
    show [format "%-28s %7d %8s %8s %8s" [dict get $labels $group] [llength $times] $low $mean $high]
    figure clk_arrival_${corner}_${group}_count [llength $times]
    figure clk_arrival_${corner}_${group}_min_ps $low
    figure clk_arrival_${corner}_${group}_mean_ps $mean
    figure clk_arrival_${corner}_${group}_max_ps $high
  }
  show ""
}

if {$session eq "slow"} {
  # SETUP PATHS
  # Pin arrivals are read ahead of the path search, because the tool crashes
  # on a path end once a pin's arrival has been asked for after the search.
  set launch_arrival [dict create]
  dict for {name entry} $edges {
    dict set launch_arrival $name [format %.1f [clock_arrival [lindex $entry 2] max]]
  }

  proc list_paths {key title path_ends} {
    set rows {}
    foreach path_end $path_ends {
      set start [get_property $path_end startpoint]
      set launch -
      if {![get_property $start is_port]} {
        foreach pin [get_pins -of_objects [$start instance]] {
          if {[dict exists $::launch_arrival [get_full_name $pin]]} {
            set launch [dict get $::launch_arrival [get_full_name $pin]]
          }
        }
      }
      set capture -
      if {[$path_end is_check] || [$path_end is_output_delay]} {
        set capture [format %.1f [expr {[$path_end target_clk_delay] / $::time_scale}]]
      }
      lappend rows [list [expr {[$path_end slack] / $::time_scale}] $launch $capture \
        [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
    }
    show $title
    show [format "%-4s %8s %8s %8s  %s" "" slack launch capture "startpoint -> endpoint"]
    set rank 0
    foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
      lassign $row slack launch capture start end
      incr rank
      set slack [format %.1f $slack]
      show [format "%-4s %8s %8s %8s  %s -> %s" $rank $slack $launch $capture $start $end]
      figure ${key}_${rank}_slack_ps $slack
      figure ${key}_${rank}_startpoint $start
      figure ${key}_${rank}_endpoint $end
      figure ${key}_${rank}_launch_ps $launch
      figure ${key}_${rank}_capture_ps $capture
    }
    if {$rank == 0} {
      fail paths "no path for $key"
    }
    show ""
  }

  begin_table paths
  list_paths setup_slow "WORST SETUP PATHS AT SS, functional mode (ps)" \
    [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack]

  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    fail paths "the top holds no clock gate"
  }
  set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
  list_paths setup_slow_gate "WORST SETUP PATHS TO A CLOCK GATE ENABLE AT SS, functional mode (ps)" \
    [find_timing_paths -to $enables -path_delay max -group_path_count 10 -sort_by_slack]
  show "Launch: late clock arrival at the launching register or partition. Capture: the capture clock's delay,"
  show "early, before the reconvergence credit; for an output port that of the SDC's reference register."
}

figure complete 1
close $figures
if {$table ne ""} {
  close $table
}
exit 0
