proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_enable_net {} {
  set block [ord::get_db_block]
  return [[$block findBTerm scan_en] getNet]
}

# Flops are rebuilt under the same name, because swapMaster refuses a master with other pins.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net]
  set swapped 0
  set kept 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *DFF* [$master getName]]} {
      continue
    }
    # The kit has no scan flop with an asynchronous reset, so such flops stay off the chains.
    if {[string match DFFASRHQN* [$master getName]]} {
      incr kept
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      lappend plain "[$inst getName] ([$master getName])"
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $plain] > 0} {
    utl::error FLW 2 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
  }
  utl::report "scan: $swapped flops swapped to SDFH, $kept with an asynchronous reset kept"
}

# synthesis names a flop after its cell type, whose first polarity letter is the clock edge
proc is_falling_edge {name} {
  return [regexp {\$_[A-Z]*DFF[A-Z]*_N} $name]
}

proc is_sync_first {name} {
  return [string match *sync_first* $name]
}

# drop a tie or buffer that drove only a scan output, and the nets behind it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    set name [[$driver getMaster] getName]
    if {![string match TIE* $name] && ![string match BUF* $name]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# chains by location, in vertical stripes walked up and down in turn
proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  set chains $::scan_chains
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $::scan_max_length} {
    utl::error FLW 3 "scan: $count flops need chains of $length, above $::scan_max_length"
  }

  set flops [lsort -integer -index 1 $flops]
  set order_file [open [file join $::build scan_chains.txt] w]
  puts $order_file "chain\tposition\tinstance\toutput"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {$chain % 2 == 0} {
      set stripe [lsort -integer -index 2 $stripe]
    } else {
      set stripe [lsort -integer -decreasing -index 2 $stripe]
    }
    set members {}
    foreach item $stripe {
      lappend members [lindex $item 0]
    }

    # A falling-edge flop takes its neighbour's bit half a cycle later and adds no shift cycle. It keeps its place
    # by location, but not the chain's end, where only half a cycle would be left for scan_out (run 47).
    set falling 0
    foreach inst $members {
      if {[is_falling_edge [$inst getName]]} {
        incr falling
      }
    }
    if {$falling > 1} {
      utl::error FLW 5 "scan: chain $chain holds $falling falling-edge flops"
    }
    if {[llength $members] > 1 && [is_falling_edge [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }

    # a synchronizer's first stage must not drive scan_out
    set last [expr {[llength $members] - 1}]
    if {$last > 0 && [is_sync_first [[lindex $members end] getName]]} {
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $members $index] getName]
        if {![is_sync_first $name] && ![is_falling_edge $name]} {
          set other [lindex $members $index]
          lset members $index [lindex $members end]
          lset members end $other
          break
        }
      }
    }
    if {[llength $members] == 0} {
      utl::error FLW 4 "scan: chain $chain is empty"
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
        [$inst findITerm QN] connect $previous
      }
      puts $order_file "$chain\t$position\t[$inst getName]\tQN"
      incr position
    }

    # scan_out is tied low in the netlist, so it is freed and driven from a buffer at the chain end
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      remove_unloaded $tied
    }
    set output [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $output
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  close $order_file
  utl::report "scan: $count flops in $chains chains of at most $length, chain order in scan_chains.txt"
}
