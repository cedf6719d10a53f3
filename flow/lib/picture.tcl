source [file join [file dirname [info script]] setup.tcl]

read_db [file join $::build placed.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

set out [open [file join $::build layout.tsv] w]
puts $out "die\t[join [um [$block getDieArea]] \t]"
puts $out "core\t[join [um [$block getCoreArea]] \t]"

# cells by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getName] in $::blocks} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    continue
  } elseif {[string match *clamp* [$inst getName]]} {
    set kind clamp
  } elseif {[string match SDF* $name] || [string match ICG* $name]} {
    set kind flop
  } elseif {[string match *_SL $name]} {
    set kind slvt
  } else {
    set kind logic
  }
  puts $out "$kind\t[join [um [$inst getBBox]] \t]"
}

foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin\t[join [um $box] \t]"
    }
  }
}

# power straps on the top two layers, by rail
foreach net [$block getNets] {
  set rail [$net getName]
  if {$rail ni {VDD VDD_TC VSS}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $out "strap_$rail\t[join [um $box] \t]"
      }
    }
  }
}
close $out
