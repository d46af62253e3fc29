set level_dir $::env(LEVEL_DIR)
read_db $level_dir/6_final.odb
set block [ord::get_db_block]

# MACRO OUTLINES
# The top holds its partitions as abstracts, so the SRAMs are taken from
# each partition's own final database and moved by each placement of it.
# Each outline is added as a region to this session's copy of the top, which
# is never written. The viewer draws regions in a color of their own.
foreach partition $::env(BLOCKS) {
  # Macros of the partition
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db build/$partition/6_final.odb
  set macros {}
  foreach macro [[[$partition_db getChip] getBlock] getInsts] {
    if {[[$macro getMaster] isBlock]} {
      lappend macros $macro
    }
  }

  # One outline a placement
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set transform [$inst getTransform]
    foreach macro $macros {
      set box [$macro getBBox]
      set lower [odb::new_Point [$box xMin] [$box yMin]]
      set upper [odb::new_Point [$box xMax] [$box yMax]]
      $transform apply $lower
      $transform apply $upper
      set region [odb::dbRegion_create $block [$inst getName]/[$macro getName]]
      odb::dbBox_create $region \
        [expr {min([$lower x], [$upper x])}] [expr {min([$lower y], [$upper y])}] \
        [expr {max([$lower x], [$upper x])}] [expr {max([$lower y], [$upper y])}]
    }
  }
}

# STATIONS
set stations {u_fill_s1 {1 yellow} u_fill_s2 {2 cyan}} ;# highlight group, label color
set station_cells {}
set label_x 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_fill_s[12])/} [$inst getName] -> station]} {
    lappend station_cells [$inst getName] [lindex [dict get $stations $station] 0]
    if {[string match $station/data_out* [$inst getName]]} {
      dict lappend station_rows $station [[$inst getBBox] yMin]
      set label_x [expr {max($label_x, [[$inst getBBox] xMax])}]
    }
  }
}

# PICTURE
# The display controls exist only while the viewer runs, so the drawing is
# the script that gui::show runs, and false closes the viewer after it.
set picture $level_dir/6_final_signal.png
set dbu [$block getDbUnitsPerMicron]
gui::show {
  # Supply mesh hidden
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {V7 M8 V8 M9 V9} {
    gui::set_display_controls "Layers/$layer" visible false
  }

  # Fill, taps and block internals hidden
  gui::set_display_controls "Instances/Physical/*" visible false
  # The blocks' halos count as placement blockages and would hatch every block.
  gui::set_display_controls "Blockages/Placement" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false

  # SRAM outlines
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Regions" color "#ffa50080"

  # The routing is muted so that the highlighted stations stand out.
  foreach {layer color} {M1 #745050 M2 #507458 M3 #626c98 M4 #747c8c M5 #848050 M6 #745c84} {
    gui::set_display_controls "Layers/$layer" color $color
    gui::set_display_controls "Layers/V[string index $layer 1]" color $color
  }
  gui::set_display_controls "Layers/M7" color "#a04078"

  # Stations and their labels
  foreach {name group} $station_cells {
    gui::highlight_inst $name $group
  }
  dict for {station style} $stations {
    set rows [lsort -integer [dict get $station_rows $station]]
    set label_y [lindex $rows [expr {[llength $rows] / 2}]]
    gui::add_label [expr {$label_x / double($dbu) + 2}] [expr {$label_y / double($dbu)}] \
      $station "left center" [lindex $style 1]
  }

  save_image -width 1000 $picture
} false

# Palette cut to 64 colors
exec convert $picture -colors 64 -strip $picture
