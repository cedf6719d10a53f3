source [file join [file dirname [info script]] setup.tcl]

read_kit
read_db [file join $::build eco.odb]
set block [ord::get_db_block]

set file [open [file join $::build timing_eco_swaps.txt]]
set count 0
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    utl::error FLW 60 "cannot swap $name to $master"
  }
  $inst swapMaster $cell
  incr count
}
close $file
utl::report "threshold swaps applied: $count"

check_placement -verbose
report_vt_share timing_eco
save_stage timing_eco
