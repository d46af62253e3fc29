# FLOORPLAN
# Four banks in one row across the north, the channel under them, and the
# bottom row with the engine in the middle. The height is that stack. The
# width is 1.2 times the height, and what the bank row leaves over is split
# between the west and east regions.
set bank_master [[ord::get_db] findMaster dir_bank]
set engine_master [[ord::get_db] findMaster inv_engine]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set engine_width [expr {[$engine_master getWidth] / 1000.0}]
set engine_height [expr {[$engine_master getHeight] / 1000.0}]

# Block origins lie on a grid of 1.728 um in x and 2.16 um in y, which every
# site, row and routing track of M1 to M5 divides, so the blocks' pins stay
# on the top's tracks.
set grid_x 1.728
set grid_y 2.16

set bank_gap $grid_x
set channel 10.8
set north_strip 5.4
set core_margin_x 1.08
set core_margin_y 1.08
set macro_row_halo 1.08
set aspect 1.2

# Each bank's origin must stay on that grid too, so the pitch of the bank
# row is rounded up to it. With a pitch of bank width plus gap (51.03 um),
# banks 1 to 3 stood off the M5 tracks and their clk pins had no access
# point (DRT-0073).
set bank_pitch [expr {ceil(($bank_width + $bank_gap) / $grid_x) * $grid_x}]
set bank_row_width [expr {3 * $bank_pitch + $bank_width}]

# M7 STRAPS
# The fill bus crosses the engine, the channel, the banks and the north
# strip on M7, and each of those areas has its own grid. The straps stand at
# one phase in all of them: the pitch divides the bank pitch, and every
# offset counts from bank 0's west edge. A track that the straps leave free
# is then free from the south edge to the north edge, and the track plan of
# the fill bus uses only such tracks.
set m7_strap_width 0.544
set m7_strap_spacing 0.64
set m7_strap_offset 2.0 ;# first strap's centre from bank 0's west edge
set m7_strap_pitch [format %.3f [expr {$bank_pitch / round($bank_pitch / 10.8)}]]

# A signal track keeps its half width, the 0.072 um spacing to wide metal
# and half a track more from either strap of a pair.
set m7_strap_keep 0.12

proc m7_strap_origin {} {
  set bank [[ord::get_db_block] findInst u_bank0]
  if {$bank eq "NULL"} {
    error "floorplan: u_bank0 not found"
  }
  return [expr {[[$bank getBBox] xMin] + round($::m7_strap_offset * 1000)}]
}

# The power grid also puts a strap pair in each gap between two banks, at
# its own place, so no track over a gap counts as free.
proc m7_track_free {x origin} {
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_keep
  if {![info exists ::bank_gap_spans]} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "dir_bank"} {
        lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      }
    }
    set edges [lsort -integer -index 0 $edges]
    set ::bank_gap_spans {}
    for {set index 1} {$index < [llength $edges]} {incr index} {
      lappend ::bank_gap_spans [list [lindex $edges [expr {$index - 1}] 1] [lindex $edges $index 0]]
    }
  }
  set keep [expr {round($m7_strap_keep * 1000)}]
  foreach span $::bank_gap_spans {
    if {$x > [lindex $span 0] - $keep && $x < [lindex $span 1] + $keep} {
      return 0
    }
  }
  set pitch [expr {round($m7_strap_pitch * 1000)}]
  set low [expr {round(1000 * (-$m7_strap_width / 2 - $m7_strap_keep))}]
  set high [expr {round(1000 * ($m7_strap_spacing + 1.5 * $m7_strap_width + $m7_strap_keep))}]
  set phase [expr {($x - $origin) % $pitch}]
  return [expr {$phase > $high && $phase < $pitch + $low}]
}
set core_height [expr {$engine_height + $channel + $bank_height + $north_strip + 2.16}]
set die_height_estimate [expr {$core_height + 2 * $core_margin_y}]
set side_width [expr {($aspect * $die_height_estimate - 2 * $core_margin_x - $bank_row_width) / 2}]
set core_width [expr {$bank_row_width + 2 * $side_width}]

# ROUTING
set top_routing_layer M7
# Repeaters that repair puts on the fill bus and the scan enable tree over
# the blocks move to the channel and the north strip, up to 190 um away.
set max_displacement {110 190}
set placement_density 0.55
set hold_repair_estimate placement

# SCAN
set scan_chains {clk rest ring_clk 1}

proc bank_row_span {} {
  global bank_row_width
  set core [[ord::get_db_block] getCoreArea]
  set center [expr {([$core xMin] + [$core xMax]) / 2000.0}]
  set west [expr {ceil(($center - $bank_row_width / 2) / $::grid_x) * $::grid_x}]
  return [list $west [expr {$west + $bank_row_width}]]
}

# The four banks share R0, which puts every bank pin on the channel. The
# engine sits centred under them with its pins facing up.
proc place_level_macros {} {
  global bank_width bank_height bank_pitch engine_width engine_height channel grid_x grid_y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [bank_row_span] west east
  set engine_y [expr {ceil([$core yMin] / 1000.0 / $grid_y) * $grid_y}]
  set bank_y [expr {ceil(($engine_y + $engine_height + $channel) / $grid_y) * $grid_y}]
  set engine_x [expr {round((($west + $east) / 2 - $engine_width / 2) / $grid_x) * $grid_x}]
  set banks 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dir_bank"} {
      regexp {u_bank(\d+)} [$inst getName] -> index
      set x [expr {$west + $index * $bank_pitch}]
      place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation R0 -exact
      incr banks
    } elseif {$master eq "inv_engine"} {
      place_macro -macro_name [$inst getName] -location [list $engine_x $engine_y] -orientation R0 -exact
    }
  }
  if {$banks != 4} {
    error "floorplan: $banks banks found"
  }
  puts [format "floorplan: bank row %.3f to %.3f um, banks at y %.3f, engine at %.3f %.3f, channel %.3f um" \
    $west $east $bank_y $engine_x $engine_y [expr {$bank_y - $engine_y - $engine_height}]]
}

# NoC ports on the west edge, the acknowledgment lanes level with the engine
# that takes them. Ring, clock, reset and scan on the east edge, the clock
# level with the channel that carries its trunk. The fill bus runs straight
# up on M7 across the bank row, bit 0 at the west.
proc place_level_ports {} {
  global engine_height bank_height
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set south [expr {[$core yMin] / double($dbu)}]
  set north [expr {[$core yMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      inv_engine {set engine_top [expr {[[$inst getBBox] yMax] / double($dbu)}]}
      dir_bank {set bank_bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]}
    }
  }
  lassign [bank_row_span] west east

  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend lanes ack_valid\[$lane\]
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend lanes ack_data\[[expr {16 * $lane + $bit}]\]
    }
  }
  place_edge_pins $lanes west M4 $south $engine_top
  place_edge_pins [ports_matching {
    snoop_valid snoop_data* snoop_ready
    resp_valid resp_data* resp_ready
    req_valid req_data* req_ready
  }] west M4 $engine_top [expr {$engine_top + 0.5 * ($north - $engine_top)}]

  place_edge_pins [ports_matching {ring_clk ring_rst_n ring_in* ring_out*}] east M4 $south $engine_top
  place_edge_pins [ports_matching {rst_n clk}] east M4 $engine_top $bank_bottom
  place_edge_pins [ports_matching {scan_en scan_in* scan_out*}] east M4 $bank_bottom [expr {$bank_bottom + 20.0}]

  place_edge_pins [ports_matching fill_in*] south M7 $west $east
  place_edge_pins [ports_matching fill_out*] north M7 $west $east

  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "floorplan: port [$bterm getName] has no place in the pin plan"
    }
  }
  buffer_level_ports
}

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

# Fences by instance name: ingress, egress and snoop fence in the west
# region, control node, ring and reset pipeline in the east region, fill
# station 1 in the lower part of the channel and station 2 in the north
# strip. The upper part of the channel stays free for the repeaters of the
# bank and engine buses.
proc place_level_regions {} {
  global bank_gap
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  lassign $core_box x0 y0 x1 y1
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      inv_engine {set engine_top [expr {[[$inst getBBox] yMax] / double($dbu)}]}
      dir_bank {
        set bank_bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
        set bank_top [expr {[[$inst getBBox] yMax] / double($dbu)}]
      }
    }
  }
  lassign [bank_row_span] west east
  fence west [list $x0 $y0 [expr {$west - $bank_gap}] $y1] {^(u_ingress|u_egress|u_fence)/}
  fence east [list [expr {$east + $bank_gap}] $y0 $x1 $y1] {^(u_control|u_ring|u_reset)/}
  set station_west [expr {$west - $bank_gap}]
  set station_east [expr {$east + $bank_gap}]
  fence channel [list $station_west [expr {$engine_top + 1.08}] $station_east [expr {$engine_top + 5.4}]] {^u_fill_s1/}
  fence north [list $station_west [expr {$bank_top + 1.08}] $station_east $y1] {^u_fill_s2/}

  # The taps go in first, as the floorplan stage places them afterwards
  # again, and the stations' flops stand between them. Placed after the
  # stations, the taps found no room in the stations' rows, where 75 cells
  # stood up to 85 um from a tap.
  global macro_row_halo primary_tag
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
    -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

  set outputs [place_station u_fill_s1 fill_in [expr {$engine_top + 1.08}] $station_west $station_east]
  place_station u_fill_s2 fill_out [expr {$bank_top + 1.08}] $station_west $station_east $outputs
}

# FILL STATIONS
# Over the engine and the banks only M7, which is vertical, is free to the
# top, so each fill bit runs straight up on M7 tracks that the straps leave
# free and no other bit uses. Station 1's flop for bit i stands over the pin
# of bit i, with its D and QN pins on such tracks, and fill_in[i] moves onto
# the D pin's track. Station 2's flop stands with its D pin on the track of
# station 1's QN pin, and fill_out[i] moves onto the free track nearest its
# own QN pin. A quarter of the bits stand in each of four rows, every other
# row from the fence's bottom, so that a flop has room to step off a strap;
# a flop that finds no room there takes one of the rows between.
# The procedure returns the track of each flop's QN pin in dbu.
proc place_station {station port bottom west east {anchors {}}} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y >= round($bottom * $dbu)} {
      lappend rows [list $y $row]
    }
  }
  set levels [lsort -integer -unique [lmap entry $rows {lindex $entry 0}]]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp "^$station/data_out\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} {
      lappend flops [list $bit $inst]
    }
  }
  if {[llength $flops] != 272} {
    error "floorplan: [llength $flops] flops of $station found, 272 expected"
  }

  # Cells that stand in the station's rows already (the taps), by row.
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[lsearch -exact $levels [$box yMin]] >= 0} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set m7 [[[ord::get_db] getTech] findLayer M7]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set strap_origin [m7_strap_origin]
  if {[dict size $anchors] == 0} {
    set ::fill_tracks {}
  }

  set outputs {}
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry bit inst
    set master [$inst getMaster]
    set width [$master getWidth]
    set data_box [[$master findMTerm D] getBBox]
    set data_offset [expr {([$data_box xMin] + [$data_box xMax]) / 2}]
    set output_box [[$master findMTerm QN] getBBox]
    set output_offset [expr {([$output_box xMin] + [$output_box xMax]) / 2}]
    if {[dict size $anchors] > 0} {
      set wanted [expr {[dict get $anchors $bit] - $data_offset}]
    } else {
      set box [[$block findBTerm "$port\[$bit\]"] getBBox]
      set wanted [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    }

    set found 0
    foreach row_step {0 1 2 3 4 5 6 7} {
      set level [lindex $levels [expr {2 * (($bit + $row_step) % 4) + $row_step / 4}]]
      foreach candidate $rows {
        lassign $candidate y row
        if {$y != $level} {
          continue
        }
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set low [expr {max([$row_box xMin], round($west * $dbu))}]
        set high [expr {min([$row_box xMax], round($east * $dbu)) - $width}]
        set nearest [expr {[$row_box xMin] + round(($wanted - [$row_box xMin]) / double($site)) * $site}]
        for {set offset 0} {$offset <= 120} {incr offset} {
          set x [expr {$nearest + ($offset % 2 ? 1 : -1) * (($offset + 1) / 2) * $site}]
          if {$x < $low || $x > $high} {
            continue
          }
          set clear 1
          if {[dict exists $taken $level]} {
            foreach span [dict get $taken $level] {
              lassign $span span_low span_high
              if {$x < $span_high && $x + $width > $span_low} {
                set clear 0
                break
              }
            }
          }
          if {!$clear} {
            continue
          }
          set data_track [expr {$origin + round(($x + $data_offset - $origin) / double($step)) * $step}]
          set output_track [expr {$origin + round(($x + $output_offset - $origin) / double($step)) * $step}]
          if {[dict size $anchors] > 0} {
            if {$data_track != [dict get $anchors $bit]} {
              continue
            }
          } elseif {$data_track == $output_track
                    || [dict exists $::fill_tracks $data_track] || [dict exists $::fill_tracks $output_track]
                    || ![m7_track_free $data_track $strap_origin] || ![m7_track_free $output_track $strap_origin]} {
            continue
          }
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          dict lappend taken $level [list $x [expr {$x + $width}]]
          set found 1
          break
        }
        if {$found} {
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      error "floorplan: no room for $station bit $bit at [expr {$wanted / double($dbu)}] um"
    }

    # Station 2's output takes the nearest free track.
    if {[dict size $anchors] > 0} {
      set center [expr {$x + $output_offset}]
      set nearest [expr {$origin + round(($center - $origin) / double($step)) * $step}]
      set output_track $nearest
      for {set offset 1} {[dict exists $::fill_tracks $output_track] || ![m7_track_free $output_track $strap_origin]} {incr offset} {
        set output_track [expr {$nearest + ($offset % 2 ? 1 : -1) * (($offset + 1) / 2) * $step}]
      }
      set pin_track $output_track
    } else {
      dict set ::fill_tracks $data_track $bit
      set pin_track $data_track
    }
    dict set ::fill_tracks $output_track $bit
    dict set outputs $bit $output_track

    set bterm [$block findBTerm "$port\[$bit\]"]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    set pin_low [$box yMin]
    set pin_high [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $m7 [expr {$pin_track - $half}] $pin_low [expr {$pin_track + $half}] $pin_high
  }
  puts "floorplan: $station placed bit by bit on the fill bus's tracks"
  return $outputs
}

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6 in the top's own areas, M7 straps
# that cross the blocks' M6 supply pins, and the M8 and M9 mesh under the
# bumps. The cut pitches keep the stacked vias within the deck's spacing.
# M8 and M9 carry no signal, and at 0.4 ohm a square they are no thicker
# than M7, so their straps stand 10 um apart. At 25 um the engine's ground
# current ran up to 40 um along the few M9 straps to the nearest VSS pads,
# and the drop there exceeded the top's 2%.
proc build_level_grid {} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
  set origin [expr {[m7_strap_origin] / 1000.0}]
  set core_offset [strap_offset $origin $core_x]
  add_pdn_stripe -grid core -layer M7 -width $::m7_strap_width -spacing $::m7_strap_spacing \
    -pitch $::m7_strap_pitch -offset $core_offset
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # The blocks' pins face the channel on M5, and an abstract leaves them
  # reachable only from outside the block. A core M5 strap that ran up to a
  # pin left it no access point (DRT-0073 on three banks' clk), so the core
  # grid stops short of the blocks' south and north edges. It reaches one
  # row past the rows' halo, because a grid edge on the first row's VSS rail
  # leaves that rail without stacked vias over the engine's width.
  set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / 1000.0}]
  set grid_halo_y [expr {$::macro_row_halo - $row_height}]
  set engine_x [expr {[[[[ord::get_db_block] findInst u_engine] getBBox] xMin] / 1000.0}]
  foreach {name cell offset} [list banks dir_bank $::m7_strap_offset engine inv_engine [strap_offset $origin $engine_x]] {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cell \
      -orient {R0} -halo [list 0.5 $grid_halo_y 0.5 $grid_halo_y]
    add_pdn_stripe -grid $name -layer M7 -width $::m7_strap_width -spacing $::m7_strap_spacing \
      -pitch $::m7_strap_pitch -offset $offset
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $name -layers {M7 M8}
  }
  puts [format "pdn: M7 straps every %.3f um, offsets core %.3f, banks %.3f, engine %.3f um" \
    $::m7_strap_pitch $core_offset $::m7_strap_offset [strap_offset $origin $engine_x]]
}

# Offset from an area's west edge that puts a strap at the common phase.
proc strap_offset {origin west} {
  set offset [expr {fmod($origin - $west, $::m7_strap_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::m7_strap_pitch}]
  }
  return [format %.3f $offset]
}

# CLOCK TREE
# The top's registers get the builder's tree, the north strip a tree of its
# own (below) and the blocks a planned trunk. One BUFx16f beside the clk
# port drives all three, so the port's model driver sees a single small load
# (three loads and 140 um of wire took 45 ps and 131 ps of slew at SS). The
# trunk is one BUFx16f there, whose wire runs west along the channel to a
# BUFx16f over the middle of the bank row. That split drives three BUFx12
# branches of equal depth: one over the engine's pin, and one halfway
# between the pins of two banks on each side, so the four banks see equal
# branches. Without its own branch the engine's registers came 31 ps before
# the banks' at SS after routing. The old trunk, a BUFx12 every 50 um,
# reached the pins at 265 to 286 ps at SS.
#
# A block's registers are clocked at the arrival on its pin plus its own
# tree's insertion delay, which the block's final clock report gives. The
# top's clock groups are balanced to one target first (CLOCK GROUPS below).
# The side that comes out earlier, the top's registers on paths to and from
# the blocks or the blocks' registers, is then delayed by buffers at its root
# until the two means at SS lie within 10 ps.
set balance_limit 24

proc block_clock_latency {block corner} {
  set file build/$block/reports/6_final_clock.txt
  if {![file exists $file]} {
    error "cts: $file is missing, the top needs the routed block"
  }
  foreach line [split [exec cat $file] \n] {
    if {[regexp "^clk $corner registers \\d+ latency_ps min \\S+ mean (\\S+)" $line -> mean]} {
      return [expr {$mean * 1e-12}]
    }
  }
  error "cts: $file has no mean latency of clk at $corner"
}

proc clock_buffer {name master x y from} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $net
}

# The top's registers on paths to and from the blocks' pins, by instance.
# The top's tree spreads its leaves over about 40 ps, and these registers
# come about 30 ps after the mean of all the top's registers, so the blocks
# are balanced against them alone.
proc edge_registers {} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        set ends [dict merge $ends [registers_behind $net [$iterm isInputSignal] 8]]
      }
    }
  }
  if {$ends eq {}} {
    error "cts: no register of the top's own is on a path to or from a block"
  }
  puts "cts: [dict size $ends] top registers on paths to and from the blocks"
  return $ends
}

# Registers that drive the net through combinational cells, or that it
# drives, up to a depth in cells.
proc registers_behind {net upstream depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || $upstream != [$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      dict set found [$inst getName] 1
    } elseif {$depth > 0} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND CLOCK} && $upstream == [$other isInputSignal]} {
          set found [dict merge $found [registers_behind $next $upstream [expr {$depth - 1}]]]
        }
      }
    }
  }
  return $found
}

# Mean latency at SS of the top's registers on paths to and from the
# blocks, and of the blocks' registers, in seconds.
proc clock_means {pins edge} {
  estimate_clock_balance
  lassign [::clock_arrival::measure clk] name registers means
  set sum 0.0
  set count 0
  dict for {pin corners} $registers {
    if {[dict exists $edge [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  set top [expr {$sum / $count}]
  set sum 0.0
  foreach iterm $pins {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set sum [expr {$sum + $arrival + [block_clock_latency [[$inst getMaster] getName] slow]}]
  }
  return [list $top [expr {$sum / [llength $pins]}]]
}

proc place_level_block_clocks {pins} {
  global balance_limit primary_tag max_displacement
  set block [ord::get_db_block]
  set dbu 1000.0
  set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_tag]
  set branch [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary_tag]
  set delay [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]

  # Pins by block, and the channel under the bank row.
  set bank_pins {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[regexp {u_bank(\d+)} [$inst getName] -> index]} {
      lappend bank_pins [list $index [expr {$x / $dbu}] $iterm]
      set bank_bottom [expr {[[$inst getBBox] yMin] / $dbu}]
    } else {
      set engine_pin $iterm
    }
  }
  if {[llength $bank_pins] != 4 || ![info exists engine_pin]} {
    error "cts: expected four bank clock pins and one engine clock pin, found [llength $pins] pins"
  }
  set bank_pins [lsort -integer -index 0 $bank_pins]
  set y [expr {$bank_bottom - 2.7}]
  set middle [expr {([lindex $bank_pins 0 1] + [lindex $bank_pins 3 1]) / 2}]

  # ROOT
  set port_net [[$block findBTerm clk] getNet]
  set roots [$port_net getITerms]
  set port_x [expr {[[[$block findBTerm clk] getBBox] xMin] / $dbu}]
  set root_net [clock_buffer clkbuf_root $strong [expr {$port_x - 6.0}] $y $port_net]
  set root [$block findInst clkbuf_root]
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $root_net
  }

  # TRUNK
  set trunk_net [clock_buffer clkbuf_block_trunk $strong [expr {$port_x - 9.0}] $y $root_net]
  set split_net [clock_buffer clkbuf_block_split $strong $middle $y $trunk_net]
  foreach {side indices} {west {0 1} east {2 3}} {
    set first [lindex $bank_pins [lindex $indices 0]]
    set second [lindex $bank_pins [lindex $indices 1]]
    set x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    set net [clock_buffer clkbuf_block_$side $branch $x $y $split_net]
    [lindex $first 2] connect $net
    [lindex $second 2] connect $net
  }
  lassign [$engine_pin getAvgXY] found x engine_y
  set net [clock_buffer clkbuf_block_engine $branch [expr {$x / $dbu}] [expr {$engine_y / $dbu + 2.7}] $split_net]
  $engine_pin connect $net
  set trunk_start [$block findInst clkbuf_block_trunk]

  # The tree builder puts the upper levels of the tree over the banks, and
  # legalization moves them into the channel, so the groups are balanced on
  # the legal placement.
  detailed_placement -max_displacement $max_displacement
  isolate_long_clock_wires
  detailed_placement -max_displacement $max_displacement
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  balance_clock_groups
  detailed_placement -max_displacement $max_displacement

  # BALANCE
  # Buffers go in at the root of whichever side is early: a BUFx16f between
  # the root buffer and everything but the trunk, or a BUFx4 at the trunk's
  # start.
  set added 0
  set edge [edge_registers]
  while 1 {
    lassign [clock_means $pins $edge] top blocks
    puts [format "cts: mean clock latency at SS, top registers at the blocks %.1f ps, block registers %.1f ps" \
      [expr {$top * 1e12}] [expr {$blocks * 1e12}]]
    set gap [expr {($blocks - $top) * 1e12}]
    if {abs($gap) < 10.0} {
      break
    }
    if {$added >= $balance_limit} {
      error "cts: $added balance buffers leave the means [format %.1f $gap] ps apart"
    }
    set trunk_input [$trunk_start findITerm A]
    if {$gap > 0} {
      set loads [lsearch -all -inline -not -exact [$root_net getITerms] $trunk_input]
      set loads [lsearch -all -inline -not -exact $loads [$root findITerm Y]]
      set name clkbuf_balance_top_$added
      set master $strong
    } else {
      set loads [list $trunk_input]
      set name clkbuf_balance_blocks_$added
      set master $delay
    }
    set box [$root getBBox]
    set net [clock_buffer $name $master [expr {[$box xMin] / $dbu - 1.0}] [expr {[$box yMin] / $dbu}] $root_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    if {$gap < 0} {
      set trunk_start [$block findInst $name]
    }
    incr added
  }
  puts "cts: $added balance buffers"
  order_level_scan_chains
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

proc order_level_scan_chains {} {
  global level_dir
  set block [ord::get_db_block]
  estimate_parasitics -placement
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

# NORTH STRIP, STATION 1 AND EAST REGION CLOCKS
# Built as one tree, the clock zigzagged across the bank row: the builder put
# upper levels over the banks, legalization moved some of them to the north
# strip, and their children in the channel then sat behind two wires of
# 175 um of M7, which put station 1's leaves over 600 ps after the port at
# SS. So the north strip's registers get a tree of their own, fed from
# the clk port through a chain of BUFx16f that climbs the east region, where
# the top owns every layer, and enters the strip at its east end.
#
# Station 1 gets a tree of its own as well, from a BUFx16f at the middle of
# its rows, so that the whole station can be clocked ahead of the top's
# other registers by delay buffers at that one input (STATION 1 below). On
# the register tree its east leaves came 25 ps after its west ones. So do
# the east region's registers (the control node's and the reset pipeline's),
# which the register tree, rooted mid-die, reached 50 ps after the rest,
# although they stand beside the clk port.
#
# The three inputs stay off the port during the build, and a clock of its
# own at each tree's root has the builder make the tree. On the port, the builder
# counted the north chain's whole tree as the insertion delay of one sink and
# delayed the register tree by twelve BUFx12 to meet it. So the register
# tree is built with insertion delays counted, and each clock gate is hung
# early by the delay of its own gated branch. Built with none counted, the
# gates' registers came 80 to 100 ps after the rest at SS, and 892 delay
# buffers brought the rest to them.
rename clock_tree_synthesis stock_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  global bank_gap primary_tag
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_tag]
  set port_net [[$block findBTerm clk] getNet]
  lassign [bank_row_limits] south north
  lassign [bank_row_span] west east
  set north_sinks {}
  set station_sinks {}
  set east_sinks {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    switch [clock_area $iterm] {
      north { lappend north_sinks $iterm }
      station { lappend station_sinks $iterm }
      east { lappend east_sinks $iterm }
    }
  }
  if {$north_sinks eq {} || $station_sinks eq {} || $east_sinks eq {}} {
    error "cts: [llength $north_sinks] north strip, [llength $station_sinks] station 1 and\
      [llength $east_sinks] east region clock pins, all expected"
  }

  # NORTH CHAIN
  set column [expr {$east + $bank_gap + 2.0}]
  set channel_y [expr {$south / 1000.0 - 2.7}]
  set middle_y [expr {($south + $north) / 2000.0}]
  set strip_y [expr {$north / 1000.0 + 2.16}]
  set net [clock_buffer clkbuf_north_0 $strong $column $channel_y $port_net]
  set net [clock_buffer clkbuf_north_1 $strong $column $middle_y $net]
  set net [clock_buffer clkbuf_north_2 $strong [expr {$east - 3.0}] $strip_y $net]
  foreach iterm $north_sinks {
    $iterm disconnect
    $iterm connect $net
  }
  puts "cts: [llength $north_sinks] north strip clock pins on a tree of their own"

  # STATION AND EAST ROOTS
  foreach {area sinks} [list station $station_sinks east $east_sinks] {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x / 1000.0}]
      set sum_y [expr {$sum_y + $y / 1000.0}]
    }
    set count [llength $sinks]
    set net [clock_buffer clkbuf_$area $strong [expr {$sum_x / $count}] [expr {$sum_y / $count}] $port_net]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    puts "cts: $count $area clock pins on a tree of their own"
  }

  # BUILD
  set period [get_property [get_clocks clk] period]
  set inputs {}
  foreach {root name} {clkbuf_north_2 north_strip clkbuf_station station_one clkbuf_east east_region} {
    create_clock -name $name -period $period [get_pins $root/Y]
  }
  foreach root {clkbuf_north_0 clkbuf_station clkbuf_east} {
    set input [[$block findInst $root] findITerm A]
    $input disconnect
    lappend inputs $input
  }
  stock_clock_tree_synthesis {*}$args
  delete_clock [get_clocks {north_strip station_one east_region}]
  foreach input $inputs {
    $input connect $port_net
  }
}

# LONG CLOCK WIRES
# The north station's leaf buffers hang on nets in the channel together with
# channel loads, and reach the north strip through the gaps between the banks.
# Such a net can run a third longer than the placement estimate, and its
# north leaf then comes about 200 ps after its driver at FF, so that the
# north station is clocked late and holds hundreds of hold misses. Every
# clock load farther than long_clock_wire from its driver gets
# a strong driver of its own beside that driver, so the long wire is a net
# of two pins, driven hard and estimated about as it is routed. The root,
# the trunk and the north chain are long by plan and keep their drivers.
set long_clock_wire 100.0

proc isolate_long_clock_wires {} {
  global long_clock_wire primary_tag
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_tag]
  set limit [expr {round($long_clock_wire * 1000)}]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] < 3 || [regexp $::spine_pattern [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $limit} {
        lappend far [list $driver $iterm]
      }
    }
  }
  set index 0
  foreach entry $far {
    lassign $entry driver iterm
    set box [[$driver getInst] getBBox]
    $iterm disconnect
    set net [clock_buffer clkbuf_long_$index $strong [expr {[$box xMin] / 1000.0}] \
      [expr {[$box yMin] / 1000.0}] [$driver getNet]]
    $iterm connect $net
    incr index
  }
  puts "cts: $index long clock wires given drivers of their own"
}

# South and north edges of the bank row, in database units.
proc bank_row_limits {} {
  set south ""
  set north ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dir_bank"} {
      set box [$inst getBBox]
      set south [expr {$south eq "" ? [$box yMin] : min($south, [$box yMin])}]
      set north [expr {$north eq "" ? [$box yMax] : max($north, [$box yMax])}]
    }
  }
  return [list $south $north]
}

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
    stock_estimate_parasitics -placement
    return
  }
  set base $::env(LEVEL_DIR)/clock_balance
  stock_estimate_parasitics -placement -spef_file $base.spef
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
rename estimate_parasitics stock_estimate_parasitics
proc estimate_parasitics {args} {
  if {$args eq "-placement" && [[ord::get_db_block] findInst clkbuf_root] ne "NULL"} {
    estimate_clock_balance
  } else {
    stock_estimate_parasitics {*}$args
  }
}

# CLOCK GROUPS
# A group is a clock gate with the registers behind it, or the registers on
# one driver that no gate feeds. Balanced to the latest group, as the tree
# once was, the gated groups set the target for all, and every other leaf
# took delay buffers (892 of them). The builder now hangs each gate early by
# its own branch (NORTH STRIP, STATION 1 AND EAST REGION CLOCKS). The target
# is the arrival at SS that 90% of the registers on ungated leaves of the
# register tree and the north strip reach, and each group is brought to it:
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
    detailed_placement -max_displacement $max_displacement
    estimate_clock_balance
  }
}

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
    detailed_placement -max_displacement $max_displacement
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

rename detailed_placement stock_detailed_placement
proc detailed_placement {args} {
  lift_off_blocks
  join_fences
  stock_detailed_placement {*}$args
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
rename read_constraints read_level_constraints
proc read_constraints {} {
  read_level_constraints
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

rename repair_timing stock_repair_timing
proc repair_timing {args} {
  stock_repair_timing {*}$args
  if {"-hold" in $args} {
    buffer_level_crossings
  }
}

# BANK ROW GAPS
# The gaps between the banks, and between the bank row and the side
# regions, are a bank gap wide and free on every layer, while over the banks
# the top has only M7. The global router took those gaps for about 180 of
# the 300 nets that cross the bank row and packed them on adjacent M3 and M5
# tracks, where they extracted at 4 to 6 kohm with 30 to 40 fF of coupling
# and over 500 ps of slew, against 2.4 kohm and 18 fF on M7. So the vertical
# layers under the top layer keep no capacity in the gaps, and the crossings
# run up on M7. The horizontal layers stay open, because with every layer
# closed global routing overflowed on M6. The closed part stops 2.16 um
# short of the row's edges, so that the routing cells beside the bank pins
# keep their tracks, and reaches a macro halo over each bank's edge, so that
# a routing cell that straddles the edge keeps no capacity either. Beside the
# row the closed strip is side_strip wide, because crossings at the row's
# ends otherwise climbed just past a closure a bank gap wide.
#
# M7 keeps its whole capacity. A routing cell is 0.57 um wide, about nine
# M7 tracks, and with the stock 20% reduction and the straps' share the
# global router sent about half the fill crossings round the row's ends on
# M3 and M5, although their own tracks were free.
set side_strip [expr {3 * $grid_x}]
proc close_bank_row_gaps {} {
  global bank_gap side_strip top_routing_layer grid_y
  set_global_routing_layer_adjustment $top_routing_layer 0.0
  set tech [[ord::get_db] getTech]
  lassign [bank_row_limits] south north
  set south [expr {$south / 1000.0 + $grid_y}]
  set north [expr {$north / 1000.0 - $grid_y}]
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dir_bank"} {
      set box [$inst getBBox]
      lappend edges [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  set over $::macro_row_halo
  set gaps [list [list [expr {[lindex $edges 0 0] - $side_strip}] [expr {[lindex $edges 0 0] + $over}]]]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    lappend gaps [list [expr {[lindex $edges [expr {$index - 1}] 1] - $over}] [expr {[lindex $edges $index 0] + $over}]]
  }
  lappend gaps [list [expr {[lindex $edges end 1] - $over}] [expr {[lindex $edges end 1] + $side_strip}]]
  set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
  set closed {}
  for {set level 2} {$level < $top_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] ne "VERTICAL"} {
      continue
    }
    lappend closed [$layer getName]
    foreach gap $gaps {
      lassign $gap west east
      set_global_routing_region_adjustment [list $west $south $east $north] \
        -layer [$layer getName] -adjustment 1.0
    }
  }
  puts "route: [llength $gaps] gaps of the bank row closed on $closed"
}

rename global_route stock_global_route
proc global_route {args} {
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    close_bank_row_gaps
  }
  stock_global_route {*}$args
}

source flow/banting_dir_spares.tcl
