# Buffers at the ports
# Every port that switches meets a buffer of its own, so that the wire outside sees one known load or driver.
# A port already joined to a single buffer, inverter or delay cell keeps it. Repair had removed or never placed one at
# 29 ports (run 47). The nets between port and buffer are dont_touch, so that nothing is put ahead of it.
proc buffer_ports_once {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set first [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && [regexp {^(BUF|HB|INV)} [$first getName]]} {
      $net setDoNotTouch 1
      continue
    }
    if {[string match TIE* [$first getName]]} {
      continue
    }

    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    # the port keeps its own net, whose name the netlist gives the port
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    $net setDoNotTouch 1

    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
  }
  utl::report "port buffers added: [llength $added]"
  return [llength $added]
}
