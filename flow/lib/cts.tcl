source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_buffers.tcl]

set ::corners {slow fast}
load_stage placed
set block [ord::get_db_block]

# clock pins of registers and macros
# The register-file macros have two, wclk and rclk.
proc clock_pins {inst} {
  set iterms {}
  foreach name {CLK clk wclk rclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# mean late insertion delay of the partition's registers, written beside its slow view
proc block_latency {block} {
  set name [file rootname [block_lib $block slow]].latency
  if {![file exists $name]} {
    utl::error FLW 42 "no insertion delay for $block in $name"
  }
  set file [open $name]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} {
    utl::error FLW 44 "unreadable insertion delay in $name: $value"
  }
  return $value
}

# Macro clock pins are taken off the net while the tree is built, because the builder would give them a
# separate tree clocked well ahead of the flops. A partition behind a clock gate of its own keeps its gate,
# so the gate's clock pin is taken off instead.
set macro_clocks {}
set hung {}

# From the placement estimate to the routed database the top's registers came 17 ps later and the
# partition's pin 7 ps later (run 80 at SS), so the partition's registers are aimed 11 ps behind the top's.
set route_lead 11.0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterms [clock_pins $inst]
  if {[llength $iterms] == 0} {
    continue
  }
  set iterm [lindex $iterms 0]
  set latency 0.0
  set moved $iterms
  if {[lsearch -exact $::blocks [[$inst getMaster] getName]] >= 0} {
    set latency [expr {[block_latency [[$inst getMaster] getName]] - $route_lead}]
    set net [$iterm getNet]
    foreach candidate [$net getITerms] {
      set gate [$candidate getInst]
      if {[$candidate isOutputSignal] && [string match ICG* [[$gate getMaster] getName]] && [llength [$net getITerms]] == 2} {
        set moved [list [$gate findITerm CLK]]
      }
    }
  }
  lappend hung [list $moved $iterms $latency]
  foreach pin $moved {
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# The port budgets follow the propagated clock once the SDC is read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::sdc
estimate_parasitics -placement

# mean late arrival at the flops
proc flop_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set port_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]] getNet]

# The builder places each buffer on its tree's topology, and where that falls on a partition or a macro the buffer
# ends at the nearest row. In run 62 nine of the top's buffers stood on the row north of the partition with loads
# more than 60 um away, one of them (wire2255) driving the 17 leaves of the east strip, and at FF on global-route
# parasitics the registers of one of those leaves arrived 92 ps after the mean, where 105 arbiter queue registers
# were short of hold. Such buffers are moved to their loads before the late branches are judged, and again after
# the clock nets' repair, which adds buffers of its own. A buffer whose loads are spread further than it stands
# from them stays, because moved to their centre it left the fill registers 96.6 ps short of hold at the first
# route (run 69).
move_clock_buffers_to_loads 40
estimate_parasitics -placement

# Around a partition the tree's wires detour while the builder counts them straight, so whole branches come
# out late. Those more than 40 ps after the mean are hung higher up the tree. In udp_copy nearly every register
# is a port register through tc_reset, and the builder left their latest 71 ps after the mean (run 60), where
# sign-off allows 58.8 ps.
hang_late_branches $port_net 40
set mean_arrival [flop_mean]

set taps [ungated_clock_nets]
if {[llength $hung] > 0 && [llength $taps] == 0} {
  utl::error FLW 40 "no net of the ungated clock to hang the macros on"
}

# Each macro gets a buffer of its own beside its clock pin, fed from the ungated net that brings the pin
# closest to the flops' mean arrival. The ungated flops lie far from the low macro, and a pin hung on the
# nearest flop leaf arrived 76 ps after the mean. A partition's pin is aimed its own insertion delay ahead
# of the mean, so that its registers and the top's meet at the boundary.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $hung {
  lassign $entry moved iterms latency
  set iterm [lindex $iterms 0]
  set macro [$iterm getInst]
  set target [expr {$mean_arrival - $latency}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set input [lindex $moved 0]
  if {$moved eq $iterms} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $iterms {
      $pin connect $net
    }
    set box [$macro getBBox]
    set halo [expr {round(($::macro_halo + 0.5) * $dbu)}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    set y [expr {min($pin_y, [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }

  # Trying a net costs a parasitic estimate, so only the eight nearest drivers that arrive 20 to 150 ps
  # ahead of the target are tried, or the eight closest in time where none does.
  set candidates {}
  set timed {}
  foreach tap $taps {
    foreach candidate [$tap getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    lappend timed [list $tap [expr {abs($arrival - ($target - 20))}]]
    if {$arrival < $target - 150 || $arrival > $target - 20} {
      continue
    }
    lappend candidates [list $tap $distance $arrival]
  }
  # A partition's gate adds its own delay and a longer wire, so its earliest candidates are tried too.
  if {[llength $candidates] == 0} {
    set candidates [lrange [lsort -real -index 1 $timed] 0 7]
  } elseif {$moved eq $iterms} {
    set candidates [lrange [lsort -real -index 1 $candidates] 0 7]
  } else {
    set candidates [concat [lrange [lsort -real -index 1 $candidates] 0 3] [lrange [lsort -real -index 2 $candidates] 0 7]]
  }
  if {$moved ne $iterms} {
    set candidates [linsert $candidates 0 [list $port_net 0 0]]
  }

  set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
  set best ""
  set best_error 1e18
  foreach tap [lmap candidate $candidates {lindex $candidate 0}] {
    $input connect $tap
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $tap
    }
    $input disconnect
  }
  $input connect $best
  estimate_parasitics -placement
  utl::report [format "%s clock from %s, arrives at %.1f ps, %.1f ps from its target of %.1f ps (flop mean %.1f ps)" \
    [$macro getName] [$best getName] [get_property $pin arrival_max_rise] $best_error $target $mean_arrival]
  lappend macro_clocks $iterm
  incr index
}
# A partition's registers can sit further behind its pin than the top's tree reaches even from the clock
# port. The top's whole tree is then pushed back by a chain of buffers at its root, one at a time, until
# the partition's registers are as close to the top's as a buffer allows. Stopping within 10 ps of them left
# the step at 17.8 ps in flat timing at SS (run 47), against 15 ps, and stopping only once they were ahead
# left them 23.1 ps ahead (run 52).
foreach entry $hung {
  lassign $entry moved iterms latency
  if {$moved eq $iterms} {
    continue
  }
  set pin [get_pins [[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]]
  set late [expr {[get_property $pin arrival_max_rise] + $latency - $mean_arrival}]
  set root_loads {}
  foreach load [$port_net getITerms] {
    if {$load ne [lindex $moved 0]} {
      lappend root_loads $load
    }
  }
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set core [$block getCoreArea]
  set index 0
  set head NULL
  while {$late > 0 && $index < 16} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_root_$index]
    set net [odb::dbNet_create $block clknet_root_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$head eq "NULL"} {
      foreach load $root_loads {
        $load disconnect
        $load connect $net
      }
    } else {
      [$head findITerm A] disconnect
      [$head findITerm A] connect $net
    }
    [$buffer findITerm A] connect $port_net
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    $buffer setLocation $x [expr {[$core yMax] - ($index + 1) * $height}]
    $buffer setPlacementStatus PLACED
    set previous $head
    set head $buffer
    incr index
    estimate_parasitics -placement
    set mean_arrival [flop_mean]
    set before $late
    set late [expr {[get_property $pin arrival_max_rise] + $latency - $mean_arrival}]

    # a buffer that leaves the partition further ahead than it was behind is taken out again
    if {$late < 0 && -$late > $before} {
      if {$previous eq "NULL"} {
        foreach load $root_loads {
          $load disconnect
          $load connect $port_net
        }
      } else {
        [$previous findITerm A] disconnect
        [$previous findITerm A] connect $port_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set head $previous
      incr index -1
      estimate_parasitics -placement
      set mean_arrival [flop_mean]
      set late [expr {[get_property $pin arrival_max_rise] + $latency - $mean_arrival}]
      break
    }
  }
  utl::report [format "root delay of %d buffers: flop mean %.1f ps, partition pin %.1f ps, its registers %.1f ps from their aim" \
    $index $mean_arrival [get_property $pin arrival_max_rise] $late]
}

connect_supplies
estimate_parasitics -placement
repair_clock_nets
move_clock_buffers_to_loads 40

# clock gates beyond the tree's reach
if {[info exists ::fed_clock_gates]} {
  foreach gate $::fed_clock_gates {
    feed_clock_gate $gate $port_net $::feed_lead 40
  }
  connect_supplies
}

# The port budgets are referred to the register nearest the mean arrival, which is chosen when the SDC is read.
# Read before the macros were hung and the root delay added, the choice made the top's fill inputs look early
# at FF and took two delay cells on each of them, which the west strip could not hold.
if {[llength $::blocks] > 0} {
  read_sdc $::sdc
}
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap

# hold repair with the kit's delay cells
# The platform bars every *xp* cell, the HB delay cells too. HB4xp67 gives 34 ps at the fast corner against
# 11 to 17 ps for BUFx2, for 1.4 times the area, and most endpoints here need a single one.
# The 5 ps margin covers the block's hold being a few ps worse in the flat top than alone.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -skip_pin_swap
set hold_cells [expr {[llength [$block getInsts]] - $before}]
set_dont_use $delay_cells

# The top's west strip fills with fill flops and their hold cells, and with the default reach 83 of them found
# no site (DPL-0036). A wider reach only changes cells that the default would not have placed.
detailed_placement -max_displacement {30 80}
check_placement -verbose
connect_supplies

# reports
estimate_parasitics -placement
report_clock_skew
set file [open [file join $::reports cts_summary.rpt] w]
puts $file "hold cells $hold_cells"
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $file [format "%s %s worst %.1f ps at %s" $corner $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# insertion delay at the register and macro clock pins, late at SS and early at FF
set arrivals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [[$inst getMaster] isBlock]} {
    set iterm [lindex [clock_pins $inst] 0]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
foreach column {0 1} label {"SS late" "FF early"} {
  set values [lsort -real [lmap entry $arrivals {lindex $entry $column}]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts $file [format "%s insertion delay min %.1f mean %.1f max %.1f ps" $label [lindex $values 0] \
    [expr {$sum / [llength $values]}] [lindex $values end]]
}
foreach iterm $macro_clocks {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts $file [format "%s SS late %.1f FF early %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $file
utl::report "hold cells $hold_cells"

report_stage cts
report_vt_share cts
save_stage cts
