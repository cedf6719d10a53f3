source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extract.tcl]

set ::corners {slow fast}
set ::clock_tree_built 1
read_kit
read_db [file join $::build eco.odb]
set old_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
extract_routed
read_constraints

# The last misses are closed by threshold swaps alone. An ASAP7 cell has the same footprint and pins in every
# threshold flavour, so the routed wires and the extracted parasitics stay as they are and no route follows.
# The whole reroute of the eco stage moved the top's wires enough that paths met there by 2.6 ps of setup and
# 5.1 ps of hold came out at -1.9 and -3.2 ps (run 83).
set setup_margin 3.0
set hold_margin 3.0
set max_swaps 200

# slack, endpoint and data cells of the worst path
# A path object is freed by the next search, so everything is read from it at once.
proc worst_path {delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] [path_cells $path_end]]
}

proc flavour {master tag} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base]} {
    return ""
  }
  set name ${base}_ASAP7_75t_$tag
  if {$name eq $master || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# combinational cells of a path's data part with their arc delays, the largest first
proc path_cells {path_end} {
  set cells {}
  set previous ""
  set launch 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && !$launch} {
      lappend cells [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
    }
    set launch [expr {![get_property $pin is_port] && [get_property $pin is_register_clock]}]
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

proc slack_through {inst delay corner} {
  set pins [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $pins -path_delay $delay -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

# cells that the flow keeps as they are, the isolation clamps among them
proc fixed {inst} {
  return [[sta::sta_to_db_inst [get_cells $inst]] isDoNotTouch]
}

proc swap {inst master} {
  set old [get_property [get_cells $inst] ref_name]
  replace_cell [get_cells $inst] [lindex [get_lib_cells */$master] 0]
  return $old
}

set file [open [file join $::reports timing_eco.rpt] w]
proc note {file text} {
  puts $file $text
  utl::report $text
}
proc note_worst {file stage} {
  foreach corner {slow fast} {
    lassign [worst_path max $corner] setup_slack setup_end
    lassign [worst_path min $corner] hold_slack hold_end
    note $file [format "%s %s setup %.1f ps at %s, hold %.1f ps at %s" $stage $corner \
      $setup_slack $setup_end $hold_slack $hold_end]
  }
}
note_worst $file routed

# setup: the slowest cell of the worst path goes to SLVT, unless that costs hold through it
set refused {}
set swaps 0
while {$swaps < $max_swaps} {
  lassign [worst_path max slow] slack endpoint cells
  if {$slack >= $setup_margin} {
    break
  }
  set done 0
  foreach cell $cells {
    lassign $cell inst delay
    set old [get_property [get_cells $inst] ref_name]
    set faster [flavour $old SL]
    if {$faster eq "" || [string match *_SL $old] || [lsearch -exact $refused $inst] >= 0 || [fixed $inst]} {
      continue
    }
    swap $inst $faster
    if {[slack_through $inst min fast] < $hold_margin} {
      swap $inst $old
      lappend refused $inst
      continue
    }
    note $file [format "setup swap %s %s -> %s (%.1f ps on the path to %s)" $inst $old $faster $delay $endpoint]
    incr swaps
    set done 1
    break
  }
  if {!$done} {
    note $file "setup: no cell left to swap on the path to $endpoint"
    break
  }
}

# hold: the slowest cell of the worst path goes one flavour slower, unless that costs setup through it
# RVT is taken here although repair never picks it. Its cells have the footprints of the others, and on the
# top's fill_valid path the one SLVT cell to LVT left -0.7 ps.
set slower_flavour {SL L L R}
while {$swaps < $max_swaps} {
  lassign [worst_path min fast] slack endpoint cells
  if {$slack >= $hold_margin} {
    break
  }
  set done 0
  foreach cell $cells {
    lassign $cell inst delay
    set old [get_property [get_cells $inst] ref_name]
    if {![regexp {_ASAP7_75t_(SL|L)$} $old -> tag] || [lsearch -exact $refused $inst] >= 0 || [fixed $inst]} {
      continue
    }
    set slower [flavour $old [dict get $slower_flavour $tag]]
    if {$slower eq ""} {
      continue
    }
    swap $inst $slower
    if {[slack_through $inst max slow] < $setup_margin} {
      swap $inst $old
      lappend refused $inst
      continue
    }
    note $file [format "hold swap %s %s -> %s (%.1f ps on the path to %s)" $inst $old $slower $delay $endpoint]
    incr swaps
    set done 1
    break
  }
  if {!$done} {
    note $file "hold: no cell left to swap on the path to $endpoint"
    break
  }
}

note $file "threshold swaps: $swaps"
note_worst $file swapped
close $file

# The extraction rewrites the routed wires in memory, and a database saved from this session failed sign-off's
# routing check with 3,600 spacing markers where the routed one had none. Only the swaps are written here.
set file [open [file join $::build timing_eco_swaps.txt] w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] ne $master} {
    puts $file "$name $master"
  }
}
close $file
