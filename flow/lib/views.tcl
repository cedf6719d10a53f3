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
set corner [lindex $::corners 0]
write_timing_model -library_name ${::level}_$corner [file join $views ${::level}_$corner.lib]
