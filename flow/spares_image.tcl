set level_dir $::env(LEVEL_DIR)
read_db $level_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE GROUPS
# Each group's cells are highlighted and its number written beside it. At
# the top the cells are too small to be drawn, and the fences show where the
# top's logic stands.
set spare_cells {}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    lappend spare_cells [$inst getName]
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![dict size $groups]} {
  error "spares image: no spare cell in $level_dir/4_place.odb"
}

# PICTURE
# The display controls exist only while the viewer runs, so the drawing is
# the script that gui::show runs, and false closes the viewer after it.
set picture $level_dir/4_place_spares.png
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/Placement" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false

  foreach name $spare_cells {
    gui::highlight_inst $name 0
  }
  dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    gui::add_label [expr {$x1 / double($dbu) + 1}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
      "spare $group" "left center" yellow
  }

  save_image -width 1000 $picture
} false

# Palette cut to 64 colors
exec convert $picture -colors 64 -strip $picture
