source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extract.tcl]

# the views' SDC has no driving cell on clk, which write_timing_model would fold into every arc
set ::sdc [file join $::root constraints $::level views.sdc]
set stage placed
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
load_stage $stage
set corner [lindex $::corners 0]

# The copy-engine clock gate in the top drives the partition's clock pin with these slews (flat timing of
# run 80). With an ideal edge the first buffer behind the pin reads 22 ps where flat timing gives 37 ps at SS.
set clock_slew [dict get {slow 55.0 typical 38.0 fast 28.0} $corner]
set_input_transition $clock_slew [get_ports clk]
if {$stage in {routed eco final}} {
  extract_routed
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set views [file join $::build views]
file mkdir $views
if {![info exists ::env(VIEW_LEF)] || $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::level.lef]
}
write_timing_model -library_name ${::level}_$corner [file join $views ${::level}_$corner.lib]

# mean late clock arrival at the registers, which the top's tree aims at behind the partition's pin
# The view's clock tree paths are an early shortest and an underated longest path, whose middle fell 21.5 ps
# short of this mean at SS (run 79).
set sum 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 43 "no register clock pin for the mean insertion delay"
}
set file [open [file join $views ${::level}_$corner.latency] w]
puts $file [format %.1f [expr {$sum / $count}]]
close $file
