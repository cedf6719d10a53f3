source [file join [file dirname [info script]] flat_design.tcl]

# The constraints are read before the parasitics, in the order of the flow's sessions. With set_load after
# read_spef, the output arcs came out up to 41 ps slow.
set ::clock_tree_built 1
read_sdc [file join $::root constraints flores_udp views.sdc]
set_propagated_clock [all_clocks]
read_flat_parasitics

# write_timing_model builds each output's delay table from its driver's alone, which leaves out the port
# wire's resistance: scan_out[0] came out 22.8 ps early at the SDC's load. The arrival at each output with
# that load, in the model's terms without derate, is written out to correct the tables. It is taken before
# the model, since the SDC's output load was found missing after write_timing_model.
unset_timing_derate
sta::worst_slack_cmd max
set out [open [file normalize $::env(ARRIVALS)] w]
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    set latest {}
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set value [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {![dict exists $latest "$clock $edge"] || $value > [dict get $latest "$clock $edge"]} {
        dict set latest "$clock $edge" $value
      }
    }
    $paths finish
    dict for {key value} $latest {
      puts $out "[get_full_name $port] $key $rf [format %.3f $value]"
    }
  }
}
close $out

write_timing_model -library_name flores_udp_$::corner [file normalize $::env(RAW_LIB)]
