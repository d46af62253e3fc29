# SPARE CELLS
# The mix follows the top's netlist, flops first. AO22 stands in for a
# two-input mux, which the library lacks.
set spare_group {
  SDFHx1 2 INVx2 1 AO21x1 1 NAND2x1 1 NOR2x1 1 AOI21x1 1 XOR2x1 1 AO22x1 1 BUFx2 1
}
set spare_radius 45.0

# The west and east regions, the north strip and the channel from the
# engine's halo to the bank row's.
proc spare_level_areas {} {
  global macro_row_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_row_halo * 1000)}]
  set areas {}
  foreach name {west east north} {
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channel [lindex [[$block findRegion channel] getBoundaries] 0]
  lassign [bank_row_limits] south north
  set engine [[$block findInst u_engine] getBBox]
  lappend areas [list [$channel xMin] [expr {[$engine yMax] + $halo}] [$channel xMax] [expr {$south - $halo}]]
  return $areas
}

# The fill stations' rows stay whole.
proc spare_level_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach station {u_fill_s1 u_fill_s2} {
    set box {}
    foreach inst [$block getInsts] {
      if {[string match $station/* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        set cell [$inst getBBox]
        if {$box eq {}} {
          set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
            [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
        }
      }
    }
    lappend boxes $box
  }
  return $boxes
}
