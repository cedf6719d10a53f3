set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_insts $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_inputs
      }
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# five hold buffers for each macro input
set buffer [[ord::get_db] findMaster $::hold_buffer]
set hold_area [expr {5.0 * $macro_inputs * [$buffer getWidth] * [$buffer getHeight] / $dbu / $dbu}]
set cell_area [expr {$cell_area + $hold_area}]

set row_height 0.27
set site_width 0.054
lassign $::core_size core_width core_height
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::report [format "hold allowance %d buffers, %.1f um2" [expr {5 * $macro_inputs}] $hold_area]
utl::report [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::platform/openRoad/make_tracks.tcl

# descriptor macros at the west end, flush with the north edge of the core
# The two face each other across a channel that holds the fill buffer and the read data's first stage, so
# neither the fill data nor the read data crosses a macro on its way in. The read data leave the channel
# below the high macro or over it on M6.
set ordered {}
foreach pattern {*low* *high*} {
  foreach inst $macro_insts {
    if {[string match $pattern [$inst getName]]} {
      lappend ordered $inst
    }
  }
}
if {[llength $ordered] != 2} {
  utl::error FLW 20 "expected the low and high descriptor macros, found [llength $ordered]"
}
set macro_insts $ordered
set macro_height [expr {double([[[lindex $macro_insts 0] getMaster] getHeight]) / $dbu}]
set macro_width [expr {double([[[lindex $macro_insts 0] getMaster] getWidth]) / $dbu}]
set top [expr {$margin + $core_height - $macro_height}]
set top [expr {$row_height * floor($top / $row_height)}]
set x [expr {$margin + $::macro_halo}]
foreach inst $macro_insts orientation {MY R0} {
  set x [expr {$site_width * round($x / $site_width)}]
  place_macro -macro_name [$inst getName] -location [list $x $top] -orientation $orientation
  set box [$inst getBBox]
  set halo [expr {round($::macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set x [expr {$x + $macro_width + 2 * $::macro_halo + $::macro_channel}]
}

# pins by side
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Test pins take the south end of the east edge, facing the TAP and MBIST controller in the top's east strip.
# With no pin on the south edge the partition can sit on the top's core edge.
set test_end 12.0
# Fill pins stay below the macros, where every horizontal layer is free. Beside the low macro only M6
# crosses it, and the fill data overflowed there.
set fill_top [expr {$top - $::macro_halo}]
set_io_pin_constraint -pin_names [port_names {fill_*}] -region left:0-$fill_top
set_io_pin_constraint -pin_names [port_names {walk_* reject}] -region right:$test_end-$die_height
set_io_pin_constraint -pin_names [port_names {bist_* scan_*}] -region right:0-$test_end
set_io_pin_constraint -pin_names [port_names {clk}] -region top:[expr {0.45 * $die_width}]-[expr {0.55 * $die_width}]
# The copy's operands come from the top's uniform pipe, which lies over the middle of the partition, and
# feed the start-address unit below it. Spread over the whole edge, they drew the pipe's operand registers
# into the register-file channels.
set operands_west [expr {0.32 * $die_width}]
set_io_pin_constraint -pin_names [port_names {cmd_*}] -region top:$operands_west-[expr {0.67 * $die_width}]
set_io_pin_constraint -pin_names [port_names {lookup_* tc_reset collar_reset}] -region top:0-$operands_west
place_pins -hor_layers $::pin_layers_horizontal -ver_layers $::pin_layers_vertical
