yosys -import
source [file join [file dirname [info script]] setup.tcl]

# every kit macro of the chip, since a black-boxed block is still elaborated
foreach lib [cell_libs slow] {
  read_liberty -lib $lib
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty -lib $::platform/lib/NLDM/$macro.lib
}

# kit cells and macros come in as black boxes from their Liberty
set options [list --top $::level]
foreach block $::blocks {
  lappend options --blackboxed-module $block
}
read_slang {*}$options {*}$::env(RTL_FILES)
hierarchy -check -top $::level

# one BIST stage per macro collar
# The stage flops of all collars share their inputs, and opt_merge would keep one set for the whole block.
# Each set must sit beside its own macros, so the flops are kept.
yosys proc
set stage_flops {w:*bank*.bist_*_q %ci1 t:$*dff* %i}
setattr -set keep 1 {*}$stage_flops
select -assert-min 1 {*}$stage_flops

synth -top $::level -flatten -run :fine
opt -purge

# Carry chains get a parallel-prefix tree, because ABC keeps the default ripple structure of wide adds.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -purge

# flops are named after their outputs, and the mapping below keeps cell names
splitnets
yosys rename -wire {t:$_*DFF*}

# flops only where a scan twin exists, and the kit's set-reset flop for an asynchronous reset
set seq_lib $::platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use SDF* -dont_use ICG*
opt -purge

# delay-driven mapping, LVT first and SLVT allowed
set constraints [file join $::build abc.constr]
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_L"
puts $out "set_load 3.898"
close $out
set abc_options {}
foreach lib [concat [cell_libs slow]] {
  if {[string match *_RVT_* $lib]} {
    continue
  }
  lappend abc_options -liberty $lib
}
foreach pattern $::dont_use {
  lappend abc_options -dont_use $pattern
}
abc {*}$abc_options -constr $constraints -D 1176

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::tie_high -locell {*}$::tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

write_verilog -noattr -noexpr -nohex -nodec [file join $::build synth.v]

# A black-boxed block keeps its parameter values on the instance, which the OpenSTA reader rejects.
set netlist [file join $::build synth.v]
set in [open $netlist]
set text [read $in]
close $in
foreach block $::blocks {
  set pattern [format {(\n\s*%s) #\(.*?\n\s*\)( \S+ \()} $block]
  regsub -all $pattern $text {\1\2} text
}
set out [open $netlist w]
puts -nonewline $out $text
close $out
tee -q -o [file join $::reports synth_stat.rpt] stat -liberty [lindex [cell_libs slow] 3]

# cell count by kind and Vt
array set count {total 0 flops 0 L 0 SL 0 R 0 macros 0 clock_gates 0}
foreach {line type} [regexp -all -inline -line {^\s*([A-Za-z_]\S*)\s+\S+\s*\($} $text] {
  if {$type eq "module"} {
    continue
  }
  incr count(total)
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $type -> vt]} {
    incr count($vt)
  } else {
    incr count(macros)
  }
  if {[string match DFF* $type]} {
    incr count(flops)
  }
  if {[string match ICG* $type]} {
    incr count(clock_gates)
  }
}
set out [open [file join $::reports synth_cells.rpt] w]
foreach key {total flops clock_gates macros L SL R} {
  puts $out [format "%-12s %8d" $key $count($key)]
}
set cells [expr {$count(total) - $count(macros)}]
if {$cells > 0} {
  puts $out [format "%-12s %7.1f%%" slvt_share [expr {100.0 * $count(SL) / $cells}]]
}
close $out
