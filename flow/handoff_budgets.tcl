lassign $argv pins_file budgets_file database
set sdc_files [lrange $argv 3 end]

# PORTS
set lines [split [string trimright [exec cat $pins_file] \n] \n]
if {[lindex $lines 1] ne [join {port direction bus bit edge order layer x_um y_um} \t]} {
  error "budgets: $pins_file has another header"
}
set ports {}
foreach line [lrange $lines 2 end] {
  lassign [split $line \t] port direction
  dict set ports $port $direction
}

# SDC READER
# The SDC that write_sdc gave is read in an interpreter of its own, where
# each command that it may hold records what it says about ports. Any other
# command stops the table.
proc options {arguments valued flags} {
  set found {}
  set positional {}
  while {$arguments ne {}} {
    set arguments [lassign $arguments word]
    if {$word in $valued} {
      set arguments [lassign $arguments value]
      dict set found $word $value
    } elseif {$word in $flags} {
      dict set found $word 1
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "option $word not understood"
    } else {
      lappend positional $word
    }
  }
  return [list $found $positional]
}

proc objects {kind list} {
  set names {}
  foreach object $list {
    if {![regexp "^$kind:(.*)$" $object -> name]} {
      error "$object is not a $kind"
    }
    lappend names $name
  }
  return $names
}

proc record {port key value} {
  global mode found
  dict set found $mode $port $key $value
}

proc create_clock {args} {
  global periods mode
  lassign [options $args {-name -period -waveform} {-add}] given sources
  set name [dict get $given -name]
  dict set periods $mode $name [dict get $given -period]
  foreach port [objects port [join $sources]] {
    record $port clock $name
  }
}

proc set_clock_uncertainty {args} {
  global uncertainty mode
  lassign [options $args {} {-setup -hold}] given positional
  lassign $positional value clocks
  if {[dict exists $given -setup]} {
    foreach clock $clocks {
      regexp {^clock:(.*)$} $clock -> clock
      dict set uncertainty $mode $clock $value
    }
  }
}

proc port_delay {direction arguments} {
  lassign [options $arguments {-clock -reference_pin} {-min -max -add_delay -rise -fall -clock_fall}] given positional
  lassign $positional value targets
  set clock [lindex [objects clock [dict get $given -clock]] 0]
  foreach port [objects port $targets] {
    foreach side {-min -max} {
      if {[dict exists $given $side]} {
        record $port $direction,$clock,$side $value
      }
    }
  }
}

proc set_input_delay {args} {
  port_delay input_delay $args
}

proc set_output_delay {args} {
  port_delay output_delay $args
}

proc set_load {args} {
  lassign [options $args {} {-pin_load -wire_load}] given positional
  lassign $positional value targets
  foreach port [objects port $targets] {
    record $port load $value
  }
}

proc set_driving_cell {args} {
  lassign [options $args {-lib_cell -pin -input_transition_rise -input_transition_fall} {-rise -fall}] given positional
  foreach port [objects port [lindex $positional 0]] {
    record $port driver [dict get $given -lib_cell]
  }
}

proc set_case_analysis {args} {
  lassign $args value targets
  foreach port [objects port $targets] {
    record $port constant $value
  }
}

# A bound from a port is its own budget, such as a reset into its
# synchronizer. Bounds between clocks concern no port.
proc set_max_delay {args} {
  lassign [options $args {-from -to -through} {-ignore_clock_latency -rise -fall}] given positional
  foreach side {-from -to} {
    if {[dict exists $given $side]} {
      foreach object [join [dict get $given $side]] {
        if {[regexp {^port:(.*)$} $object -> port]} {
          record $port max_delay [lindex $positional 0]
        }
      }
    }
  }
}

# Only hold checks may be cut at a port, since a port without its setup
# check has no budget to hand off.
proc set_false_path {args} {
  lassign [options $args {-from -to -through} {-hold -setup -rise -fall}] given positional
  if {[dict exists $given -hold] && ![dict exists $given -setup]} {
    return
  }
  foreach side {-from -to -through} {
    if {[dict exists $given $side] && [lsearch -glob [join [dict get $given $side]] port:*] >= 0} {
      error "a false path at a port"
    }
  }
}

proc ignored {args} {
}

proc read_sdc_file {file} {
  set reader [interp create -safe]
  foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_load
      set_driving_cell set_case_analysis set_max_delay set_false_path} {
    interp alias $reader $command {} $command
  }
  foreach command {current_design set_propagated_clock set_timing_derate get_lib_cells} {
    interp alias $reader $command {} ignored
  }
  interp alias $reader get_ports {} tag port
  interp alias $reader get_clocks {} tag clock
  interp alias $reader get_pins {} tag pin
  interp eval $reader {
    proc unknown {args} {
      error "command not understood: [lindex $args 0]"
    }
  }
  set command ""
  set number 0
  foreach line [split [exec cat $file] \n] {
    incr number
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      if {[catch {interp eval $reader $command} message]} {
        error "budgets: $file line $number: $message: [string trim $command]"
      }
      set command ""
    }
  }
  if {$command ne ""} {
    error "budgets: $file ends inside a command"
  }
  interp delete $reader
}

proc tag {kind names} {
  return [lmap name $names {string cat $kind: $name}]
}

# TABLE
proc number {value} {
  if {$value eq "-"} {
    return -
  }
  set value [expr {double($value)}]
  if {$value == round($value)} {
    return [expr {int(round($value))}]
  }
  return [format %.1f $value]
}

proc setup_uncertainty {clock} {
  global uncertainty mode
  if {![dict exists $uncertainty $mode $clock]} {
    return -
  }
  return [number [dict get $uncertainty $mode $clock]]
}

set found {}
set periods {}
set uncertainty {}
set rows {}
foreach entry $sdc_files {
  regexp {^([^=]+)=(.*)$} $entry -> mode file
  read_sdc_file $file
  foreach port [lsort -dictionary [dict keys $ports]] {
    set direction [dict get $ports $port]
    if {![dict exists $found $mode $port]} {
      error "budgets: $port has no constraint in $file"
    }
    set facts [dict get $found $mode $port]
    set driver [expr {[dict exists $facts driver] ? [dict get $facts driver] : "-"}]
    set load [expr {[dict exists $facts load] ? [number [dict get $facts load]] : "-"}]
    set base [list $port $direction $mode]
    set written 0
    if {[dict exists $facts clock]} {
      set clock [dict get $facts clock]
      lappend rows [list {*}$base $clock clock [number [dict get $periods $mode $clock]] \
        [setup_uncertainty $clock] - - - $driver $load]
      incr written
    }
    if {[dict exists $facts constant]} {
      lappend rows [list {*}$base - constant_[dict get $facts constant] - - - - - $driver $load]
      incr written
    }
    if {[dict exists $facts max_delay]} {
      set bound [number [dict get $facts max_delay]]
      lappend rows [list {*}$base - max_delay - - $bound - $bound $driver $load]
      incr written
    }
    foreach key [lsort [dict keys $facts *,-max]] {
      lassign [split $key ,] kind clock
      if {![dict exists $facts $kind,$clock,-min]} {
        error "budgets: $port has a maximum $kind on $clock but no minimum in $file"
      }
      set period [dict get $periods $mode $clock]
      set maximum [dict get $facts $key]
      lappend rows [list {*}$base $clock $kind [number $period] [setup_uncertainty $clock] \
        [number $maximum] [number [dict get $facts $kind,$clock,-min]] [number [expr {$period - $maximum}]] \
        $driver $load]
      incr written
    }
    if {!$written} {
      error "budgets: $port has only a driver or load in $file"
    }
  }
}

set table [open $budgets_file w]
puts $table "# Generated by scripts/handoff from $database"
puts $table [join {port direction mode clock constraint period_ps uncertainty_ps max_ps min_ps slice_ps driver load_ff} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
