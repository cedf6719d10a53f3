suppress_msg 1212
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

read_verilog $::env(COPY_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design flores_udp

# parasitics, each file with its own divider
proc read_parasitics {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}

if {$::env(TOP_SPEF) ne ""} {
  read_parasitics $::env(TOP_SPEF)
  read_parasitics $::env(COPY_SPEF) -path $::env(COPY_INSTANCE)
  report_parasitic_annotation
}

# mode constraints, as sign-off applies them
set ::clock_tree_built 1
cd $::env(ROOT)
foreach sdc $::env(SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(REPORT)

set means [dict create]
# insertion delay at each level's registers, late, and the step between the two means
set late [dict create top {} copy {}]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set level top
  if {[string match "$::env(COPY_INSTANCE)/*" [get_full_name $pin]]} {
    set level copy
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    dict lappend late $level $arrival
  }
}
foreach level {top copy} {
  set values [lsort -real [dict get $late $level]]
  if {[llength $values] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $level $mean
    puts [format "CLOCK %s registers %d min %.1f mean %.1f max %.1f" $level [llength $values] [lindex $values 0] $mean [lindex $values end]]
  }
}
if {[dict exists $means top] && [dict exists $means copy]} {
  puts [format "CLOCK boundary %.1f" [expr {[dict get $means copy] - [dict get $means top]}]]
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "RESULT setup [sta::format_time $setup 2] hold [sta::format_time $hold 2] unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
