source [file join [file dirname [info script]] .. lib setup.tcl]

# The top's database is the release's, unchanged. Its GDS is written again around the ECO's partition.
set ::build [file normalize $::env(ECO_BUILD)]
set ::reports [file join $::build reports]
file mkdir $::reports
set ::macro_lefs [lreplace $::macro_lefs end end]
foreach block $::blocks {
  lappend ::macro_lefs [file join $::build .. $block views $block.lef]
}
read_kit
read_db [file normalize $::env(START_ODB)]
write_def [file join $::build final.def]
source [file join [file dirname [info script]] gds.tcl]
