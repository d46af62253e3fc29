# GLOBAL ROUTING LAYERS
# M1 is left to pin access, and M2 carries the cell pins' short hops between
# the rails, so the lower layers keep more of their tracks free than the
# platform's flat 0.25.
#
# The global router gives its highest layer the obstructions of the layer
# under it wherever a macro obstructs that layer. At the top the blocks
# obstruct M6, so M7, the only layer left over them, had no capacity there,
# and the fill bus and the lanes' neighbours detoured round the engine
# (3,418 overflows, most of them on M6). Where a macro obstructs the layer
# under the level's top layer, the router is given one layer more, with no
# capacity, so the level's top layer keeps its tracks over the macros. The
# detailed router stays within the level's own layers.
proc global_routing_layers {} {
  global top_routing_layer
  set tech [[ord::get_db] getTech]
  set top [$tech findLayer $top_routing_layer]
  set under [$tech findRoutingLayer [expr {[$top getRoutingLevel] - 1}]]
  set guard ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $under} {
        set guard [[$tech findRoutingLayer [expr {[$top getRoutingLevel] + 1}]] getName]
      }
    }
  }

  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$top_routing_layer 0.2
  if {$guard eq ""} {
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  } else {
    set_routing_layers -signal M2-$guard -clock M4-$top_routing_layer
    set_global_routing_layer_adjustment $guard 1.0
    puts "route: $guard added to global routing with no capacity, over the macros' [$under getName]"
  }
}

# The detailed router, repair and extraction use the level's own layers.
proc level_routing_layers {} {
  global top_routing_layer
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
}

# Signal nets that a detailed router's report names, by name.
proc marked_nets {report} {
  set nets {}
  if {[file exists $report]} {
    foreach {match name} [regexp -all -inline -line {net:(\S+)} [exec cat $report]] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "route: $name from $report is not in the database"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  return $nets
}
