source [file join [file dirname [info script]] setup.tcl]

set ::corners {slow fast}
set ::clock_tree_built 1
load_stage grt

# The global-route stage judges whether the design is ready. ROUTE_ANYWAY=1 overrides it for a trial, and
# the run record must say so. A level whose settings give ::route_despite_verdict, with the reason, is routed
# against a failed verdict too, and the reason goes into the log and the pending list.
set file [open [file join $::reports grt_summary.rpt]]
set summary [read $file]
close $file
if {![regexp {detailed routing (may start|must not start)} $summary -> verdict]} {
  utl::error FLW 21 "the global-route summary gives no verdict"
}
if {$verdict ne "may start"} {
  if {[info exists ::env(ROUTE_ANYWAY)] && $::env(ROUTE_ANYWAY) eq "1"} {
    utl::warn FLW 22 "detailed routing started against the global-route verdict"
  } elseif {[info exists ::route_despite_verdict]} {
    utl::warn FLW 26 "detailed routing started against the global-route verdict: $::route_despite_verdict"
  } else {
    utl::error FLW 23 "detailed routing must not start: see grt_summary.rpt"
  }
}
if {![grt::have_routes]} {
  utl::error FLW 24 "the global-route database holds no routes"
}

# detailed route
detailed_route -output_drc [file join $::reports route_drc.rpt] \
  -droute_end_iter 40 -verbose 1

# The kit's technology LEF has no antenna rules and no diode cell, so this only records that nothing is found.
check_antennas

save_stage routed

# Timing after detailed routing is read in a session of its own, in the eco stage and in sign-off. Read in
# this session, the port budgets' reference pins had lost their clock arrival and showed misses of over 1 ns.
