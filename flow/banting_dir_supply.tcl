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
