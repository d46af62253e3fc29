set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set primary_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set_thread_count $::env(THREADS)

# PHYSICAL LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Blocks' views, routed unless BLOCK_VIEWS names the placed ones.
set block_views views_final
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}
foreach block $::env(BLOCKS) {
  read_lef build/$block/$block_views/$block.lef
}

# TIMING LIBRARIES
# Both corners stay loaded, so repair sees setup at SS and hold at FF. A
# timing view is written with its own corner alone.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $::env(VT_LIST) {
    set tag [string map {VT ""} $vt]
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}VT_${code}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty -corner $corner build/$block/$block_views/${block}_$corner.lib
  }
}

# CONSTRAINTS
# Cells that the mapping left out stay out of repair too. Flops are never
# added by repair, so the scan flops need no entry. Every STA message while
# the SDC is read fails the stage, because it means a
# name that matches nothing or a command that was dropped.
proc read_constraints {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]

  tee -quiet -variable messages [list read_sdc $::env(SDC_FILE)]
  puts $messages
  if {[regexp {(WARNING|ERROR) STA-\d+} $messages]} {
    error "constraints: $::env(SDC_FILE) does not read cleanly"
  }

  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # The SRAM views are typical only.
  foreach macro $::env(MACROS) {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  run_level_hook read_level_constraints
}

# LEVEL HOOKS
# A stage calls a hook procedure only where the level's script defines it.
proc run_level_hook {name args} {
  if {[llength [info procs $name]]} {
    $name {*}$args
  }
}

# Placement parasitics, from the level's own estimate where it has one.
proc estimate_placement_parasitics {} {
  if {[llength [info procs estimate_level_parasitics]]} {
    estimate_level_parasitics
  } else {
    estimate_parasitics -placement
  }
}

# Legalization, after the level has moved its new cells.
proc legalize_placement {args} {
  run_level_hook prepare_level_legalization
  detailed_placement {*}$args
}

# PORTS
# Ports whose names match the patterns, each bus in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    if {$matched eq {}} {
      error "floorplan: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# REPORTS
# Ten worst endpoints at SS, once over every path and once over functional
# paths only, since the scan enable has the whole cycle in shift mode.
proc worst_paths {file args} {
  set report [open $file w]
  puts $report [format "%-9s %-6s %-50s %s" slack_ps levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack \
      -scenes slow {*}$args] {
    set levels [expr {[get_property [get_property $path_end startpoint] is_port] ? 0 : -1}]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr levels
      }
    }
    puts $report [format "%-9.1f %-6d %-50s %s" [get_property $path_end slack] $levels \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  close $report
}

proc report_timing_figures {stage} {
  set reports $::env(LEVEL_DIR)/reports
  set wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
  set report [open $reports/${stage}_timing.txt w]
  puts $report "stage $stage corner slow"
  puts $report [format "wns_ps %.1f" [expr {min($wns, 0.0)}]]
  puts $report [format "worst_slack_ps %.1f" $wns]
  puts $report [format "tns_ps %.1f" $tns]
  close $report

  set inputs [lsearch -all -inline -not [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
  set functional [concat [all_registers] [get_ports $inputs]]
  worst_paths $reports/${stage}_worst.txt
  worst_paths $reports/${stage}_worst_functional.txt -from $functional
  report_checks -scenes slow -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 -from $functional > $reports/${stage}_paths.txt
  report_checks -scenes slow -unconstrained -path_delay max -format end \
    > $reports/${stage}_unconstrained.txt
  puts [exec cat $reports/${stage}_timing.txt $reports/${stage}_worst_functional.txt]
}

proc report_area_figures {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set die [$block getDieArea]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set std_area [expr {$std_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set file $::env(LEVEL_DIR)/reports/${stage}_area.txt
  set report [open $file w]
  puts $report [format "die_um %.3f x %.3f" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
  puts $report [format "core_um %.3f x %.3f" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
  puts $report "std_cells $cells"
  puts $report [format "std_area_um2 %.1f" $std_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "utilization_pct %.1f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  puts $report [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
  close $report
  puts [exec cat $file]
}

# MARGINS
# Hold is repaired with a margin, because the SRAM inputs need about 50 ps of
# hold and a block's hold reads a few ps worse in flat timing than alone.
set setup_margin 10
set hold_margin 15

# Hold at FF, and each clock's insertion delay and its spread over the
# registers at both corners, once the tree is built. The spread is the skew
# between any two registers, related or not.
proc report_clock_figures {stage} {
  set reports $::env(LEVEL_DIR)/reports
  set scene [sta::find_scene fast]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
  set report [open $reports/${stage}_clock.txt w]
  puts $report [format "hold_wns_ps %.1f" [expr {min($hold, 0.0)}]]
  puts $report [format "hold_worst_slack_ps %.1f" $hold]
  puts $report [format "hold_tns_ps %.1f" $hold_tns]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    dict for {corner mean} $means {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%s %s registers %d latency_ps min %.1f mean %.1f max %.1f spread_ps %.1f" \
        $name $corner [llength $times] [expr {$low * 1e12}] [expr {$mean * 1e12}] \
        [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
    }
  }
  close $report
  report_clock_skew -setup -scenes slow -digits 1 > $reports/${stage}_skew.txt
  report_clock_skew -hold -scenes fast -digits 1 >> $reports/${stage}_skew.txt
  report_checks -scenes fast -path_delay min -group_path_count 10 -digits 1 -format end \
    > $reports/${stage}_hold.txt
  puts [exec cat $reports/${stage}_clock.txt $reports/${stage}_skew.txt]
}

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same
# SPEF. Each corner reads it on its own, since a single read leaves the fast
# corner's hold a few ps off.
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Tie cells, and buffers behind them, whose last load went to a scan
# connection.
proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]
            && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          set removed 1
          break
        }
      }
    }
  }
}
