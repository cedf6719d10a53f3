source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

set ::corners {slow fast}
set ::clock_tree_built 1
load_stage cts
set block [ord::get_db_block]

# global routing overflow, read from the router's own congestion table
# An incremental route prints no table. It warns (GRT-0115) when it ends with congestion, and then the figure is
# unknown, which stops detailed routing as an overflow would.
proc route_overflow {log} {
  set file [open $log]
  set text [read $file]
  close $file
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  if {[llength $totals] > 0} {
    return [lindex $totals end]
  }
  if {[string first GRT-0115 $text] >= 0} {
    return unknown
  }
  return 0
}

# A search frees the paths of the one before it, so each path is read before the next search.
proc slack_figures {} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
  set setup [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  set path [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0]
  set hold [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  return [list {*}$setup [sta::endpoint_violation_count max] {*}$hold [sta::endpoint_violation_count min]]
}

proc report_figures {file label overflow} {
  lassign [slack_figures] setup setup_pin setup_count hold hold_pin hold_count
  set line [format "%-16s overflow %s, setup SS %.1f ps (%s), hold FF %.1f ps (%s), endpoints missing setup %d, hold %d" \
    $label $overflow $setup $setup_pin $hold $hold_pin $setup_count $hold_count]
  puts $file $line
  utl::report $line
  return [list $setup $hold]
}

# Every repair runs inside an incremental routing window, so the router follows each new and moved cell. A
# repair between two windows left nets that the router did not know, and legalization then stopped in its
# callback (signal 11 in GlobalRouter::addDirtyNet).
# The top's west strip is full from its south end to the top of the fill pins and empty above. With the default
# reach of 27 um, 47 cells at its south end found no site (DPL-0036), so legalization may move cells 80 um.
# On the top the incremental route ended with congestion after every window in run 62, where the first route had
# needed 13 of its extra iterations to clear the west strip, and the parasitics of the second window's route put
# a fill register at -1961.9 ps. An incremental route that ends with congestion is therefore replaced by a whole
# route with the first route's iterations.
# A level that sets ::grt_lock_placement keeps every cell that the window left as it was where it stands, so
# that only new and resized cells are legalized and only their nets are routed again.
proc start_window {} {
  global_route -start_incremental
  set ::window_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set ::window_cells [$inst getName] [[$inst getMaster] getName]
    }
  }
}

proc legalize_and_reroute {} {
  set locked {}
  if {[info exists ::grt_lock_placement] && $::grt_lock_placement} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::window_cells $name] &&
          [dict get $::window_cells $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement -max_displacement {30 80}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set ::route_log [file join $::reports grt_incremental.log]
  tee -file $::route_log {global_route -end_incremental -allow_congestion}
  if {[route_overflow $::route_log] ne "0"} {
    set ::route_log [file join $::reports grt_whole.log]
    tee -file $::route_log {global_route -congestion_iterations 50 -allow_congestion -verbose}
  }
  estimate_parasitics -global_routing
}

set summary [open [file join $::reports grt_summary.rpt] w]

# global route
# The platform's adjustment of 0.25 with 50 extra iterations. At 0.3 and 30 iterations 23 overflow were left on
# M4 and M6 of the top.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set log [file join $::reports grt_first.log]
set report [file join $::reports congestion.rpt]
file delete $report
tee -file $log [list global_route -congestion_report_file $report -congestion_iterations 50 -allow_congestion -verbose]
estimate_parasitics -global_routing
set first_overflow [route_overflow $log]

# The port budgets are referred to the register nearest the mean arrival, chosen when the SDC is read, so it is
# read again on the route's parasitics, unless the level keeps the choice made on the database as read.
if {![info exists ::grt_port_reference_on_route] || $::grt_port_reference_on_route} {
  read_sdc $::sdc
  estimate_parasitics -global_routing
}
report_figures $summary "global route" $first_overflow

set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set before [llength [$block getInsts]]
if {$first_overflow == 0} {
  # electrical repair
  start_window
  repair_design
  legalize_and_reroute
  report_figures $summary "repair_design" -

  # setup, then hold with the kit's delay cells, as at the clock tree
  start_window
  repair_timing -setup -skip_pin_swap -repair_tns 100
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5 -skip_pin_swap
  set_dont_use $delay_cells
  legalize_and_reroute
  lassign [report_figures $summary "repair_timing" -] setup hold

  # second round on the rerouted nets: setup again, and a delay cell at each endpoint still short of hold
  # In udp_copy's first run the resizer left 12 setup endpoints at up to -46.9 ps and 2 hold endpoints on
  # scan inputs, for which it inserted no cell (RSZ-0064).
  if {$setup < -24.0 || $hold < 0.0} {
    start_window
    repair_timing -setup -skip_pin_swap -repair_tns 100
    puts $summary "delay cells inserted by endpoint: [insert_hold_cells grt 1 1]"
    legalize_and_reroute
    lassign [report_figures $summary "second round" -] setup hold
  }

  # The routes of the last incremental pass go to detailed routing. A whole global route here moved every net
  # and undid the repair (udp_copy: setup 0.1 ps and hold 1.6 ps after the second round, -90.4 ps and -70.9 ps
  # after it).
  set overflow [route_overflow $::route_log]
} else {
  # With congestion, the router reroutes every net that the resizer changes through its maze stage, and
  # repair_design of the top ran for over 40 minutes in a window. So the repair reads the first route's
  # parasitics, and the placement is routed again as a whole. Hold repair, which changes hundreds of nets one
  # at a time, still made the router run on each and took over 40 minutes, so it reads placement parasitics.
  repair_design
  repair_timing -setup -skip_pin_swap -repair_tns 100
  estimate_parasitics -placement
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5 -skip_pin_swap
  set_dont_use $delay_cells
  puts $summary "delay cells inserted by endpoint: [insert_hold_cells grt 1 1]"
  detailed_placement -max_displacement {30 80}
  set log [file join $::reports grt_final.log]
  set report [file join $::reports congestion_final.rpt]
  file delete $report
  tee -file $log [list global_route -congestion_report_file $report -congestion_iterations 50 -allow_congestion -verbose]
  estimate_parasitics -global_routing
  set overflow [route_overflow $log]
}
puts $summary "cells added [expr {[llength [$block getInsts]] - $before}]"
check_placement -verbose
connect_supplies
lassign [report_figures $summary "final route" $overflow] setup hold

# gate for detailed routing
# Detailed routing starts only with no overflow, setup within 2% of the period at SS and no hold miss at FF.
set ready [expr {$overflow == 0 && $setup >= -24.0 && $hold >= 0.0}]
puts $summary "detailed routing [expr {$ready ? {may start} : {must not start}}]"
close $summary

report_stage grt
report_vt_share grt
write_guides [file join $::build grt.guide]
save_stage grt
