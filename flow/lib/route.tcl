source [file join [file dirname [info script]] setup.tcl]

set ::corners {slow fast}
set ::clock_tree_built 1
load_stage cts

# global route
# The platform's adjustment of 0.25 with 50 extra iterations. At 0.3 and 30 iterations 23 overflow were left on
# M4 and M6, and the stage stopped there. A few left now go on to the detailed router, whose violations are the
# measure, and the congestion report keeps them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [file join $::reports congestion.rpt] -congestion_iterations 50 \
  -allow_congestion -verbose

# Timing is repaired in the eco stage, on extracted parasitics. Repair on global-route parasitics reroutes
# the grid after every inserted cell, and its hold pass had not ended after 17 minutes.

# detailed route
detailed_route -output_drc [file join $::reports route_drc.rpt] \
  -droute_end_iter 40 -verbose 1

# The kit's technology LEF has no antenna rules and no diode cell, so this only records that nothing is found.
check_antennas

save_stage routed

# Timing after detailed routing is read in a session of its own, in the eco stage and in sign-off. Read in
# this session, the port budgets' reference pins had lost their clock arrival and showed misses of over 1 ns.
