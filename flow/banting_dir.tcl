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

# Centre of the first strap over bank 0, in dbu.
proc m7_strap_origin {} {
  set bank [[ord::get_db_block] findInst u_bank0]
  if {$bank eq "NULL"} {
    error "floorplan: u_bank0 not found"
  }
  return [expr {[[$bank getBBox] xMin] + round($::m7_strap_offset * 1000)}]
}

# Whether the M7 track at x, in dbu, is clear of the straps from edge to edge.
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

# CORE SIZE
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

# West and east edges of the bank row, in um.
proc bank_row_span {} {
  global bank_row_width
  set core [[ord::get_db_block] getCoreArea]
  set center [expr {([$core xMin] + [$core xMax]) / 2000.0}]
  set west [expr {ceil(($center - $bank_row_width / 2) / $::grid_x) * $::grid_x}]
  return [list $west [expr {$west + $bank_row_width}]]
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

# Takes the capacity of the vertical layers under the top layer out of the gaps.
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

# Hook before every global route that is not incremental
proc prepare_level_global_route {} {
  close_bank_row_gaps
}

# SUPPLY, CLOCKS, REPAIR AND SPARES
source flow/banting_dir_supply.tcl
source flow/banting_dir_clock.tcl
source flow/banting_dir_balance.tcl
source flow/banting_dir_repair.tcl
source flow/banting_dir_spares.tcl
