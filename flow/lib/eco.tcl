source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

set ::corners {slow fast}
set ::clock_tree_built 1
load_stage routed
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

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

proc worst {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# repair on routed parasitics
extract_routed
set before_pins [net_pins]
set cells_before [llength [$block getInsts]]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set file [open [file join $::reports eco_summary.rpt] w]
foreach corner {slow fast} {
  puts $file "routed $corner setup [worst max $corner], hold [worst min $corner]"
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -skip_pin_swap
set_dont_use $delay_cells

set added [insert_hold_cells eco 1 1]
puts $file "delay cells inserted by endpoint: $added"

# Cells that the repair left alone are locked while the others are legalized. The resizer marks its new cells
# PLACED too, so locking every placed cell legalized nothing and left 5 overlaps and 1,037 cells off the sites.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name]
      && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
set added_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts $file "cells added $added_cells, nets with changed pins $touched"
utl::report "cells added $added_cells, nets with changed pins $touched"

global_route -end_incremental -allow_congestion
puts $file "eco placement saved for routing"
close $file
connect_supplies
save_stage eco_placed
