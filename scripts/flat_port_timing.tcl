source [file join [file dirname [info script]] .. flow lib flat_design.tcl]

# Port timing of the flat netlists on the terms of a timing model: no derate and no uncertainty, every port
# delay zero from the clock's edge at its pin, and the SDC's drivers, loads and exceptions. Without
# clock_tree_built the port delays take no reference pin, so they can be replaced here.
proc ::set_clock_uncertainty {args} {}
read_sdc [file join $::root constraints flores_udp views.sdc]
rename ::set_clock_uncertainty {}
namespace eval :: {namespace import ::sta::set_clock_uncertainty}
set_propagated_clock [all_clocks]
read_flat_parasitics
unset_timing_derate

# TAP pins on tck, every other port on clk
set clock_ports {clk tck}
set tap_ports {tap_tms tap_tdi tap_tdo trst_n}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set clock [expr {$name in $tap_ports ? "tck" : "clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}
sta::worst_slack_cmd max

# line buffered, so that a crash leaves every line written before it
fconfigure stdout -buffering line

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# setup and hold from each input: the worst paths to each endpoint, as data arrival less clock latency plus the
# check's own margin, the largest for each capture clock edge. The arrival is the path's own, without the
# launch edge that a multicycle moves. A search frees the paths of the one before, so each is read at once.
proc merge_margins {worstName check paths} {
  upvar $worstName worst
  foreach path $paths {
    set edge [$path target_clk_edge]
    set key "[get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]"
    set arrival [[$path path] arrival]
    if {$check eq "setup"} {
      set value [expr {$arrival - [$path target_clk_delay] + [$path margin]}]
    } else {
      set value [expr {[$path target_clk_delay] - $arrival + [$path margin]}]
    }
    if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
      dict set worst $key $value
    }
  }
  return [llength $paths]
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach {side check} {max setup min hold} {
    set worst {}
    set count [merge_margins worst $check \
      [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 4]]
    # past the count, the worst path to each clock edge is taken as well, so that no edge is left out
    if {$count >= 1000} {
      foreach clock $clock_ports {
        foreach edge {rise_to fall_to} {
          merge_margins worst $check [find_timing_paths -from $port -$edge [get_clocks $clock] -path_delay $side]
        }
      }
    }
    dict for {key value} $worst {
      puts "FLAT $check $name $key [ps $value]"
    }
  }
}

# clock to output: the latest arrival at each output from each launching clock edge
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set latest {}
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      set key "$clock $edge"
      if {![dict exists $latest $key] || $value > [dict get $latest $key]} {
        dict set latest $key $value
      }
    }
    $paths finish
  }
  dict for {key value} $latest {
    puts "FLAT clock_to_output $name $key [ps $value]"
  }
}

# paths from an input straight to an output
set inputs [get_ports -filter "direction == input" *]
set data_inputs {}
foreach port $inputs {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set through [find_timing_paths -from $data_inputs -to [all_outputs] -unconstrained -group_path_count 1000]
puts "FLAT through [llength $through]"

# clock arrival at the registers
foreach clock $clock_ports {
  puts "FLAT latency $clock begin"
  report_clock_latency -clock $clock -digits 3
  puts "FLAT latency $clock end"
}
puts "FLAT end"
