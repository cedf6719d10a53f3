# A register whose clock pin sees a slow edge at the end of a long leaf wire gets a buffer of its own beside it.
# Sign-off holds clock pins to 60 ps at TT, which the flow's repair does not know, and the slow corner's edge
# is the longer one, so the limit is applied there.
proc buffer_slow_clock_pins {limit_ps prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_property $pin slew_max] > $limit_ps} {
      lappend slow [list $pin $inst $net]
    }
  }
  set index 0
  foreach entry $slow {
    lassign $entry pin inst net
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name $net] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_clkbuf_$index -net_name ${prefix}_clknet_$index
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
    incr index
  }
  utl::report "clock pins given a buffer of their own: $index"
  return $index
}

# Registers below a clock net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {insts} {
  set sum 0.0
  set count 0
  foreach inst $insts {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

# A branch whose registers all arrive late, as the east strip's queues behind the partition did (72 ps after
# the mean at placement, run 47's tree), is hung from a net higher up the same tree, which skips the buffers
# between. The net that brings the branch's mean arrival closest to the mean of all registers is kept.
proc hang_late_branches {port_net limit_ps} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean [mean_arrival [clock_sinks $port_net]]

  # the highest buffers whose whole branch is late
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$input getBTerms]] > 0} {
      continue
    }
    set branch_mean [mean_arrival [clock_sinks $output]]
    if {$branch_mean eq "" || $branch_mean - $mean <= $limit_ps} {
      continue
    }
    set parent_mean [mean_arrival [clock_sinks $input]]
    if {$parent_mean ne "" && $parent_mean - $mean > $limit_ps} {
      continue
    }
    lappend branches [list $inst [llength [clock_sinks $output]]]
  }

  # largest first, each judged again after the ones before it moved
  set hung 0
  foreach entry [lsort -integer -decreasing -index 1 $branches] {
    set inst [lindex $entry 0]
    set pin [$inst findITerm A]
    set original [$pin getNet]
    set sinks [clock_sinks [[$inst findITerm Y] getNet]]
    estimate_parasitics -placement
    set before [mean_arrival $sinks]
    if {$before - $mean <= $limit_ps} {
      continue
    }

    # up to three nets above the present one
    set candidates {}
    set net $original
    for {set level 0} {$level < 3} {incr level} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      lappend candidates $net
    }

    set best $original
    set best_error [expr {abs($before - $mean)}]
    foreach net $candidates {
      $pin disconnect
      $pin connect $net
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $sinks] - $mean)}]
      if {$error < $best_error - 5.0} {
        set best $net
        set best_error $error
      }
    }
    $pin disconnect
    $pin connect $best
    estimate_parasitics -placement
    set after [mean_arrival $sinks]
    if {$best ne $original} {
      incr hung
    }
    utl::report [format "late branch %s (%d registers): %.1f ps after the mean of %.1f ps, now %.1f ps, from %s" \
      [$inst getName] [llength $sinks] [expr {$before - $mean}] $mean [expr {$after - $mean}] [$best getName]]
  }
  return $hung
}

# A clock buffer with two or more loads whose centre lies more than limit_um away, and which lie closer together
# than that, is moved to their centre, so that the length is carried by its input as one wire with one load.
proc move_clock_buffers_to_loads {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set loads [llength $xs]
    if {$loads < 2} {
      continue
    }
    set center_x [expr {round([tcl::mathop::+ {*}$xs] / double($loads))}]
    set center_y [expr {round([tcl::mathop::+ {*}$ys] / double($loads))}]
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($center_x - $x) + abs($center_y - $y)) / $dbu}]
    if {$distance <= $limit_um || $spread >= $distance} {
      continue
    }
    $inst setLocation $center_x $center_y
    utl::report [format "clock buffer %s moved %.1f um to the centre of its %d loads, which span %.1f um" \
      [$inst getName] $distance $loads $spread]
    incr moved
  }
  return $moved
}

# A clock gate far from every net of the tree, as the top's fill gate in its west strip is, gets a feed of its
# own: a chain of buffers at most spacing_um apart from the ungated net that brings its registers closest to
# lead_ps before the mean at FF. Left to the builder, its registers came after the mean at FF and before it at
# SS, since the long leaf wire weighs more at FF, and every fill input took two delay cells (run 72).
proc mean_early_arrival {insts} {
  set sum 0.0
  set count 0
  foreach inst $insts {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

proc remove_unloaded_clock_buffers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    utl::report "clock buffer [$driver getName] left without loads, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# where a clock net starts: its driver, or its port
proc clock_net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_clock_feed {tap pin count prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  lassign [clock_net_source $tap] from_x from_y
  lassign [[$pin getInst] getLocation] to_x to_y

  # along the driver's row first, then along the gate's column
  set across [expr {abs($to_x - $from_x)}]
  set length [expr {$across + abs($to_y - $from_y)}]
  set net $tap
  set cells {}
  for {set index 1} {$index <= $count} {incr index} {
    set step [expr {$length * $index / ($count + 1)}]
    if {$step <= $across} {
      set x [expr {$from_x + ($to_x > $from_x ? $step : -$step)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($step - $across)}]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    set net $output
  }
  $pin connect $net
  return $cells
}

proc remove_clock_feed {pin cells} {
  $pin disconnect
  foreach buffer [lreverse $cells] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# clock nets driven by a buffer with no gate or mux above it, and no macro on them
proc ungated_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {$driver eq "NULL" || $macro || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set ungated 1
    set above [[$driver findITerm A] getNet]
    while {$above ne "NULL" && [llength [$above getBTerms]] == 0} {
      set source NULL
      foreach iterm [$above getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "NULL" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
        set ungated 0
        break
      }
      set above [[$source findITerm A] getNet]
    }
    if {$ungated && $above ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc feed_clock_gate {gate_name port_net lead_ps spacing_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 43 "clock gate $gate_name is missing"
  }
  set pin [$gate findITerm CLK]
  set registers [clock_sinks [[$gate findITerm GCLK] getNet]]
  estimate_parasitics -placement
  set everything [clock_sinks $port_net]
  set target [expr {[mean_early_arrival $everything] - $lead_ps}]
  set late_mean [mean_arrival $everything]
  set before [mean_early_arrival $registers]
  set below [expr {$before - [get_property [get_pins $gate_name/CLK] arrival_min_rise]}]

  set old [$pin getNet]
  $pin disconnect
  remove_unloaded_clock_buffers $old

  # The eight nets that a chain would bring closest to the target, at about 0.43 ps/um at FF (75 ps over 174 um
  # in run 76), are tried, the clock port's own net among them. Each buffer more or less in a chain moves the
  # registers some 10 ps at FF, so one either side of the count that keeps every wire within spacing_um is tried
  # too.
  set candidates {}
  lassign [$gate getLocation] gate_x gate_y
  foreach tap [concat [list $port_net] [ungated_clock_nets]] {
    set arrival 0.0
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [get_property [get_pins [[$iterm getInst] getName]/Y] arrival_min_rise]
      }
    }
    lassign [clock_net_source $tap] x y
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    set error [expr {abs($arrival + 0.43 * $distance + $below - $target)}]
    lappend candidates [list $tap $distance $error]
  }
  set candidates [lrange [lsort -real -index 2 $candidates] 0 7]

  set best ""
  set best_error 1e18
  foreach candidate $candidates {
    lassign $candidate tap distance
    set fewest [expr {max(0, int(ceil($distance / $spacing_um)) - 1)}]
    for {set count [expr {max(0, $fewest - 1)}]} {$count <= $fewest + 1} {incr count} {
      set cells [build_clock_feed $tap $pin $count clkbuf_feed_try]
      estimate_parasitics -placement
      set error [expr {abs([mean_early_arrival $registers] - $target)}]
      if {$error < $best_error} {
        set best [list $tap $count]
        set best_error $error
      }
      remove_clock_feed $pin $cells
    }
  }
  lassign $best best count
  set cells [build_clock_feed $best $pin $count clkbuf_feed]
  estimate_parasitics -placement
  utl::report [format "%s fed from %s through %d buffers: registers at FF %.1f ps, were %.1f, target %.1f; at SS %.1f ps against the mean of %.1f" \
    $gate_name [$best getName] [llength $cells] [mean_early_arrival $registers] $before $target \
    [mean_arrival $registers] $late_mean]
  return $cells
}
