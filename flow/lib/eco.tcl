source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] clock_buffers.tcl]
source [file join [file dirname [info script]] eco_repairs.tcl]

set ::corners {slow fast}
set ::clock_tree_built 1

# The port budgets' reference register is chosen when the SDC is read, so the SDC follows the routed parasitics.
# Read on ideal wires, it chose a register 46 ps from the mean arrival at FF in the top (run 47), and the repair
# then saw every input 62 ps later at FF than sign-off did.
read_kit
read_db [file join $::build routed.odb]
extract_routed
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Nets that the repair changes or adds are estimated from placement, while the others keep their extracted
# parasitics. Without a source, a changed net kept its old extracted wire and a new one had none. A scan path of
# udp_copy whose far loads the design repair had buffered still read its 18 fF wire and met hold by 34.7 ps, and
# once routed again it missed by 3.1 ps (run 64).
est::set_parasitics_src placement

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

# A net whose far end still sees a slow edge after repair_design gets a buffer halfway to its loads. The
# repair's own wire buffers stood beside their drivers, 14 um along wires of 100 um, and the whole reroute
# left 85 pins of udp_copy over the 320 ps limit, the worst at 663 ps (run 50).
proc buffer_long_wires {limit_ps prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition $limit_ps [current_design]
  set report [with_output_to_variable text {report_check_types -max_slew -violators}]
  set nets {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  set index 0
  foreach name $nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign $driver driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $name -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_long_$index -net_name ${prefix}_long_net_$index
    incr index
  }
  utl::report "long wires given a buffer halfway: $index"
  return $index
}

# repair on routed parasitics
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

# The whole reroute moves clock wires too, and a hold path of udp_copy that met by 0.7 ps on the routed
# database missed by 12.5 ps after it (run 41), so the margin here is wider than at the earlier stages.
# The top's strips have no room for that: 15 ps took 1,053 delay cells there and 172 found no site (run 53).
set hold_margin [expr {[llength $::blocks] > 0 ? 5 : 15}]
lassign [bypass_hold_cells eco $hold_margin] bypassed skipped copied
puts $file "paths taken round hold cells: $bypassed, hold cells skipped $skipped, gates copied $copied"

buffer_slow_clock_pins 55 eco

# The whole reroute after this stage lengthened nets that the repair had just met: 85 slew misses in udp_copy
# (run 41) and 8 in the top (run 47), the worst 610 ps against 320. The margins leave room for that. At 20%
# one net of the top still came out 2 ps over (run 57).
repair_design -slew_margin 30 -cap_margin 20
buffer_long_wires 256 eco

# Buffers at the ports follow the design repair, so that only the ports it left bare get one, and come ahead of
# the timing repair, which has to see them. At placement, 739 of them took the top's west strip and the global
# route overflowed by 41,174 (run 51). Added after the timing repair, the 28 of udp_copy put 29.5 ps on the path
# from fill_index[1] and a slower edge into its delay cell, and the path missed by 38.4 ps (run 64).
source [file join [file dirname [info script]] port_buffers.tcl]
puts $file "port buffers added: [buffer_ports_once BUFx2_ASAP7_75t_L]"

repair_timing -setup -skip_pin_swap
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
set_dont_use $delay_cells

# The hold repair's cells load nets that they share with setup paths. In udp_copy they took the port buffer of
# walk_ready[0] from 2.1 to 8.2 fF and the clock gate enable behind it from +7.7 to -19.5 ps (run 78), so setup
# is repaired once more, which there cost no hold.
repair_timing -setup -skip_pin_swap

set added [insert_hold_cells eco 1 1]
puts $file "delay cells inserted by endpoint: $added"
# The top's scan inputs get a wider margin than its other endpoints. Under 15 ps there were 646 of them on the
# routed database of run 53, under 12 ps 245.
if {[llength $::blocks] > 0} {
  puts $file "scan inputs given a delay cell: [pad_scan_inputs 12.0 eco]"
}

# The hold repair places its buffers beside their drivers, after the design repair above. In udp_copy one of
# them drove a 54 um wire to its flop, 25.0 fF against the 23.04 fF of its Liberty on sign-off's parasitics
# (run 120). A second design repair undid the hold margins, to -24.1 ps at FF (run 123), so each new delay cell
# more than 20 um from its loads is moved beside them instead, where the wire it drives is short and its driver
# takes back the wire that it drove before.
puts $file "delay cells moved to their loads: [move_delay_cells_to_loads $old_masters 20.0]"

foreach corner {slow fast} {
  puts $file "repaired $corner setup [worst max $corner], hold [worst min $corner]"
}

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
