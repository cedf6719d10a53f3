# Hold cells ahead of a fork
# The resizer puts a hold cell at the start of the path that needs it, so a net that feeds a short path and a long
# one delays both. The cells that the fill data needed for the low descriptor macro and the fill buffer stood on
# the port's net and took 300 to 400 ps at SS from the wires to the high macro, 131 ps short (run 54). For each
# endpoint short of setup at SS, the gates between the last hold cell on its path and the fork where the path
# leaves the shared logic are copied, and the copy is fed from the net ahead of as many of those hold cells as
# the endpoint's hold slack at FF can spare. Copies that spare none are removed again.
proc is_hold_cell {inst} {
  return [expr {[string match HB* [[$inst getMaster] getName]] || [regexp {^hold|_hold_} [$inst getName]]}]
}

proc pin_iterm {block name} {
  set split [string last / $name]
  if {$split < 0} {
    return NULL
  }
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc bypass_hold_cells {prefix hold_margin {max_copies 4}} {
  set block [ord::get_db_block]

  # paths are read out as pin names first, because every edit frees them
  set routes {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend routes $pins
  }

  set serial 0
  set copied 0
  set bypassed 0
  set skipped 0
  foreach pins $routes {
    # gates on the path as input and output pairs, then the endpoint
    set gates {}
    set end [pin_iterm $block [lindex $pins end]]
    if {$end eq "NULL"} {
      continue
    }
    foreach name [lrange $pins 0 end-1] {
      set iterm [pin_iterm $block $name]
      if {$iterm ne "NULL" && [$iterm isInputSignal]} {
        set input $iterm
      } elseif {$iterm ne "NULL" && [$iterm isOutputSignal] && [info exists input] && [$input getInst] eq [$iterm getInst]} {
        lappend gates [list [$iterm getInst] $input $iterm]
        unset input
      }
    }
    set count [llength $gates]
    if {$count == 0} {
      continue
    }

    # the fork: the last gate whose output feeds more than the next pin of the path
    set fork -1
    for {set position [expr {$count - 1}]} {$position >= 0} {incr position -1} {
      set net [[lindex $gates $position 2] getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
        set fork $position
        break
      }
    }
    if {$fork < 0} {
      continue
    }

    # the last run of hold cells at or before the fork
    set last -1
    for {set position $fork} {$position >= 0} {incr position -1} {
      if {[is_hold_cell [lindex $gates $position 0]]} {
        set last $position
        break
      }
    }
    if {$last < 0} {
      continue
    }
    set first $last
    while {$first > 0 && [is_hold_cell [lindex $gates [expr {$first - 1}] 0]]} {
      incr first -1
    }
    set source [[lindex $gates $first 1] getNet]

    # gates to copy, each combinational with one output
    set copies [lrange $gates [expr {$last + 1}] $fork]
    if {[llength $copies] > $max_copies} {
      continue
    }
    set usable 1
    foreach gate $copies {
      set master [[lindex $gate 0] getMaster]
      if {[llength [signal_outputs [lindex $gate 0]]] != 1 || [regexp {^(SDF|DFF|DHL|DLL|ICG|HB)} [$master getName]]} {
        set usable 0
      }
    }
    set fork_net [[lindex $gates $fork 2] getNet]
    set new_insts {}
    set new_nets {}
    set leaving [expr {$fork + 1 < $count ? [lindex $gates [expr {$fork + 1}] 1] : $end}]
    if {!$usable || [$leaving getNet] ne $fork_net} {
      continue
    }

    # copies fed from the net ahead of the hold cells
    set feed NULL
    foreach gate $copies {
      lassign $gate inst input output
      incr serial
      set copy [odb::dbInst_create $block [$inst getMaster] ${prefix}_fork_$serial]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set name [[$iterm getMTerm] getName]
        if {$name eq [[$input getMTerm] getName]} {
          if {$feed eq "NULL"} {
            set feed_pin [$copy findITerm $name]
          } else {
            [$copy findITerm $name] connect $feed
          }
        } else {
          [$copy findITerm $name] connect [$iterm getNet]
        }
      }
      set feed [odb::dbNet_create $block ${prefix}_fork_net_$serial]
      lappend new_nets $feed
      lappend new_insts $copy
      [$copy findITerm [[$output getMTerm] getName]] connect $feed
      lassign [$inst getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    $leaving disconnect
    if {$feed eq "NULL"} {
      set feed_pin $leaving
    } else {
      $leaving connect $feed
    }

    # as many hold cells skipped as the endpoint's hold slack at FF allows
    set end_pin [get_pins [lindex $pins end]]
    set kept 0
    for {set skip $first} {$skip <= $last} {incr skip} {
      catch {$feed_pin disconnect}
      $feed_pin connect [[lindex $gates $skip 1] getNet]
      if {[get_property $end_pin slack_min] >= $hold_margin} {
        set kept 1
        break
      }
    }
    if {$kept} {
      incr bypassed
      incr skipped [expr {$last - $skip + 1}]
      incr copied [llength $new_insts]
      continue
    }
    $feed_pin disconnect
    if {$feed_pin ne $leaving} {
      $leaving disconnect
    }
    $leaving connect $fork_net
    foreach copy $new_insts {
      odb::dbInst_destroy $copy
    }
    foreach net $new_nets {
      odb::dbNet_destroy $net
    }
  }
  utl::report "paths taken round their hold cells: $bypassed, hold cells skipped: $skipped, gates copied: $copied"
  return [list $bypassed $skipped $copied]
}

# Scan inputs below a wider hold margin
# The top keeps a 5 ps hold margin for want of room, and the whole reroute took one scan path from a TAP flop,
# clocked through the test clock mux, from +5.0 to -5.4 ps at FF (run 57). A scan input has setup slack to
# spare, so each one under the wider margin gets a delay cell in front of it.
proc pad_scan_inputs {margin_ps prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_cells [get_lib_cells {HB2xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  set short_pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin_ps] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string match */SI $name]} {
      lappend short_pins $name
    }
  }
  set added 0
  foreach name $short_pins {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 100.0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_scan_hold_$added -net_name ${prefix}_scan_hold_net_$added
    incr added
  }
  set_dont_use $delay_cells
  utl::report "scan inputs under $margin_ps ps of hold slack given a delay cell: $added"
  return $added
}

# delay cells added since old_masters was taken, moved to the centre of their loads when farther than limit_um
proc move_delay_cells_to_loads {old_masters limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_masters [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set outputs [signal_outputs $inst]
    if {[llength $outputs] != 1} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    lassign [$inst getLocation] from_x from_y
    if {(abs($x - $from_x) + abs($y - $from_y)) <= $limit_um * $dbu} {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
  utl::report "delay cells moved to their loads: $moved"
  return $moved
}
