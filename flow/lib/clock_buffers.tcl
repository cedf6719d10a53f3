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
