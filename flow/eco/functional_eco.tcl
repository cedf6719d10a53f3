source [file join [file dirname [info script]] .. lib setup.tcl]

# The ECO reads the released database and writes into a build folder of its own.
set ::build [file normalize $::env(ECO_BUILD)]
set ::reports [file join $::build reports]
file mkdir $::reports
set ::corners {slow fast}
set ::clock_tree_built 1
read_kit
read_db [file normalize $::env(START_ODB)]
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file normalize $::env(CONES)]
set summary [open [file join $::reports eco_summary.rpt] w]

# release placement, to report what moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# nets whose pins change, routed again at the end
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 60 "the database has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 61 "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# new registers as scan flops, each with its inverted output net
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set added {}
set new_registers [dict create]
foreach register $eco_registers {
  lassign $register kind name master d clock_gate
  if {$kind ne "new"} {
    continue
  }
  set inst [odb::dbInst_create $block $scan_flop $name]
  set net [odb::dbNet_create $block "${name}_n"]
  [$inst findITerm QN] connect $net
  dict set new_registers $name $inst
  lappend added $inst
}

# nets of the copied cones
set port_buffers [dict create]
proc cone_net {kind name pin} {
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    new {
      return [[[dict get $::new_registers $name] findITerm QN] getNet]
    }
    pin {
      set net [pin_net [find_inst $name] $pin]
      touch $net
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 62 "the database has no port $name"
      }
      # a port net is kept as the flow left it, so the cone takes the output of its input buffer
      set net [$bterm getNet]
      if {[$net isDoNotTouch]} {
        set buffered ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered [[[$iterm getInst] findITerm Y] getNet]
          }
        }
        if {$buffered eq ""} {
          utl::error FLW 67 "port $name has no input buffer"
        }
        set net $buffered
      }
      # The new loads get a buffer of their own, so the release's paths from the port keep their load. Taken
      # straight from the port's buffer, they slowed tc_reset to a slot clock gate by 11.7 ps.
      if {![dict exists $::port_buffers $name]} {
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
          "eco_swizzle_off_port_[dict size $::port_buffers]"]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $::block "[$buffer getName]_net"]
        [$buffer findITerm Y] connect $output
        lappend ::added $buffer
        touch $net
        dict set ::port_buffers $name $output
      }
      return [dict get $::port_buffers $name]
    }
  }
  utl::error FLW 63 "unknown cone reference $kind"
}

set index 0
foreach gate $eco_gates {
  lassign $gate synth_name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_swizzle_off_$index"]
  incr index
  foreach term $pins {
    lassign $term pin kind name net_pin
    [$inst findITerm $pin] connect [cone_net $kind $name $net_pin]
  }
  lappend added $inst
}

# data inputs of the new and changed registers
set old_nets {}
set changed {}
foreach register $eco_registers {
  lassign $register kind name master d clock_gate
  set net [cone_net {*}$d]
  if {$kind eq "new"} {
    [[dict get $new_registers $name] findITerm D] connect $net
  } else {
    set inst [find_inst $name]
    set iterm [$inst findITerm D]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend changed $inst
  }
  touch $net
}

# old cone cells left without loads
set removed {}
set keep_masters {DFF* SDF* ICG* fake* TAPCELL* TIE*}
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[$net isSpecial] || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  set keep 0
  foreach pattern $keep_masters {
    if {[string match $pattern $master]} {
      set keep 1
    }
  }
  if {$keep} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# target places: the mean of each new cell's placed neighbours
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set fanout [llength [$net getITerms]]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && $fanout < 40} {
        lappend places $other_inst
      }
    }
  }
  return $places
}
set target [dict create]
foreach inst $added {
  dict set target [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $target $other_name]} {
        set place [dict get $target $other_name]
        if {$place eq ""} {
          continue
        }
      } else {
        set place [$other getLocation]
      }
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
      incr count
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  set place [dict get $target [$inst getName]]
  if {$place eq ""} {
    utl::error FLW 64 "no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# clocks of the new registers: the leaf net of the nearest register behind the same clock gate
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend sinks $inst
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend sinks {*}[gate_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
foreach register $eco_registers {
  lassign $register kind name master d clock_gate
  if {$kind ne "new"} {
    continue
  }
  set inst [dict get $new_registers $name]
  set gate [find_inst $clock_gate]
  set best ""
  foreach sink [gate_sinks [[$gate findITerm GCLK] getNet]] {
    if {[dict exists $new_registers [$sink getName]]} {
      continue
    }
    set gap [distance [$sink getLocation] [$inst getLocation]]
    if {$best eq "" || $gap < $best_gap} {
      set best $sink
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 65 "no register behind $clock_gate"
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  puts $summary [format "clock %s from %s, beside %s (%.1f um)" $name [$clock_net getName] [$best getName] \
    [expr {double($best_gap) / $dbu}]]
}

# scan: each new register follows the nearest chain cell with room in its chain
set chains [dict create]
set file [open [file normalize $::env(START_CHAINS)]]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name output
  dict lappend chains $chain [list $name $output]
}
close $file
foreach register $eco_registers {
  lassign $register kind name master d clock_gate
  if {$kind ne "new"} {
    continue
  }
  set inst [dict get $new_registers $name]
  set best ""
  dict for {chain members} $chains {
    if {[llength $members] >= $::scan_max_length} {
      continue
    }
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set member [find_inst [lindex $members $position 0]]
      set gap [distance [$member getLocation] [$inst getLocation]]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $chain $position]
        set best_gap $gap
      }
    }
  }
  lassign $best chain position
  set members [dict get $chains $chain]
  set before [find_inst [lindex $members $position 0]]
  set after [find_inst [lindex $members [expr {$position + 1}] 0]]
  set scan_net [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  set enable [[$before findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $scan_net
  touch $enable
  dict set chains $chain [linsert $members [expr {$position + 1}] [list $name QN]]
  puts $summary [format "scan %s in chain %d after %s (%.1f um)" $name $chain [$before getName] \
    [expr {double($best_gap) / $dbu}]]
}
set file [open [file join $::build scan_chains.txt] w]
puts $file $header
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $file [join [list $chain $position {*}$member] \t]
    incr position
  }
}
close $file
connect_supplies

# legal sites for the new cells alone
proc legalize_added {} {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::added $inst] < 0} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] in {PLACED UNPLACED}} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}
legalize_added

# hold on the new scan links
# A new flop behind a clock gate sits in a chain beside ungated flops, and the first ECO run found its links
# short of hold by up to 38.7 ps at FF. Each link gets delay cells until it has 35 ps on placement parasitics,
# which leaves room for extracted wires.
estimate_parasitics -placement
set links {}
foreach register $eco_registers {
  lassign $register kind name
  if {$kind eq "new"} {
    set inst [dict get $new_registers $name]
    foreach iterm [concat [list [$inst findITerm SI]] [[[$inst findITerm QN] getNet] getITerms]] {
      if {[[$iterm getMTerm] getName] eq "SI" && [lsearch -exact $links $iterm] < 0} {
        lappend links $iterm
      }
    }
  }
}
set delay_cell [get_lib_cells HB4xp67_ASAP7_75t_L]
unset_dont_use $delay_cell
set hold_cells 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach iterm $links {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack < 35.0} {
      lappend short [list $iterm $slack]
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach entry $short {
    lassign $entry iterm slack
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [[$iterm getInst] getLocation] x y
    set name eco_swizzle_off_hold_$hold_cells
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    # the resizer makes the name unique, so the cell is found as the pin's new driver
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set cell [$driver getInst]
      }
    }
    lappend added $cell
    puts $summary [format "hold cell %s before %s/%s (%.1f ps)" [$cell getName] [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slack]
    incr hold_cells
  }
  estimate_parasitics -placement
}
set_dont_use $delay_cell
legalize_added
foreach iterm $links {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts $summary [format "scan link %s/%s hold %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [get_property $pin slack_min]]
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# route the touched nets again, keeping every other wire
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file [file join $::reports eco_congestion.rpt]
# A pin beside a new cell can lose its access through the kept wire of an untouched net (DRT-1231). That net's
# wires are removed and the route is tried again, as in the release's eco stage.
set route_log [file join $::reports eco_route.log]
set route [list detailed_route -output_drc [file join $::reports eco_route_drc.rpt] -droute_end_iter 40 -verbose 1]
for {set attempt 0} {1} {incr attempt} {
  if {![catch {tee -file $route_log -quiet $route} error]} {
    break
  }
  set file [open $route_log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {Pin (\S+) does not have access point} "$text\n$error"]
  if {[llength $pins] == 0 || $attempt >= 3} {
    error $error
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts $summary "routed again for a pin without access: [$net getName] ($pin)"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr rerouted
    }
  }
}
check_antennas

# fill as in the release
set fillers {}
foreach tag $::vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# what the ECO changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]
      && ![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
    incr moved
    puts $summary "moved $name"
  }
}
puts $summary "cells added [llength $added]"
foreach inst $added {
  puts $summary [format "  added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}
puts $summary "cells removed [llength $removed]"
foreach cell $removed {
  puts $summary "  removed [join $cell { }]"
}
puts $summary "registers rewired [llength $changed]"
puts $summary "nets routed again $rerouted"
puts $summary "cells moved $moved"
close $summary

# database, netlist and layout
save_stage final
write_def [file join $::build final.def]
write_verilog [file join $::build final.v]
set ::level udp_copy
source [file join [file dirname [info script]] gds.tcl]
