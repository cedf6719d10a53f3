source [file join [file dirname [info script]] setup.tcl]

set ::corners {slow fast}
set ::clock_tree_built 1
load_stage routed
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# pins of every signal net, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# one repair round on routed parasitics
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
set before_pins [net_pins]
global_route -start_incremental
repair_timing -setup -skip_pin_swap
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -skip_pin_swap
set_dont_use $delay_cells

# Placed cells are locked while the new ones are legalized, so only repair cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router keeps the wires of a net whose pins moved or changed, so they are removed first.
set touched 0
foreach {name terms} [net_pins] {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::report "nets rerouted: $touched"
global_route -end_incremental

detailed_route -output_drc [file join $::reports eco_drc.rpt]
connect_supplies
save_stage eco
