# FLOORPLAN
# The four macros stand in one column on the east edge, so the core height is
# the column and the width follows from the utilization.
set utilization 0.52
set macro_height 42.0
set macro_gap 0.576
set core_height [expr {4 * $macro_height + 3 * $macro_gap}]
set core_margin_x 1.08
set core_margin_y 1.08
set macro_row_halo 1.08
set pin_layer M5

# ROUTING
set top_routing_layer M6
set max_displacement {27 27}
set placement_density 0.62

# SCAN
set scan_chains {clk rest}

# SPARE CELLS
# The mix follows the bank's netlist, flops first. AO22 stands in for a
# two-input mux, which the library lacks.
set spare_group {
  SDFHx1 3 INVx2 3 AO21x1 2 AND2x2 2 AO22x1 2 XNOR2x1 1 XOR2x1 1 AO221x1 1
  OAI22x1 1 NAND2x1 1 NOR2x1 1 AOI21x1 1 OR4x1 1 BUFx2 1
}
set spare_radius 20.0

# Macro m holds ways 2m and 2m+1 and sits m macros above the core's south
# edge. R0 puts the pins on the west side, towards the logic. Abutted macros
# leave rd_out[0], 48 nm above a macro's edge, within M4's wide-metal spacing
# of the obstruction below, so the column keeps a gap of 12 M4 tracks.
proc place_level_macros {} {
  global macro_gap
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {g_array\\?\[(\d+)} [$inst getName] -> index
      lappend macros [list $index $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $macros] {
    lassign $entry index inst
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {[$core xMax] / double($dbu) - $width}]
    set y [expr {[$core yMin] / double($dbu) + $index * ($height + $macro_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  }
}

# Every pin is on the south edge, under the logic and west of the macro
# column. Requests and responses face the top's west region, engine traffic
# the engine under the middle of the bank row.
proc place_level_ports {} {
  global pin_layer
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [expr {[$core xMin] / double($dbu)}]
  set east $west
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set east [expr {[[$inst getBBox] xMin] / double($dbu) - 1.0}]
    }
  }
  set names [ports_matching {
    req_valid req_payload* req_credit
    resp_valid resp_payload* resp_credit
    clk rst_n scan_en scan_in* scan_out* ready
    msg_valid msg_payload* snoop_credit
    cmp_valid cmp_payload* cmp_credit
  }]
  if {[llength $names] != [llength [$block getBTerms]]} {
    error "floorplan: the pin plan leaves ports out"
  }
  place_edge_pins $names south $pin_layer $west $east
}

proc place_level_regions {} {
}

# POWER GRID
# M1 and M2 rails, M5 straps over the logic and over the macro column, where
# they land on the macros' M4 rails, and M6 straps that are the supply pins.
proc build_level_grid {} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0} -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
