source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "timing_eco"}]
read_kit
read_db [file join $::build $stage.odb]

# fill
# Each threshold flavour has its own implant, so every flavour's fillers are offered.
set fillers {}
foreach tag $::vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# final database
set def [file join $::build final.def]
save_stage final
write_def $def
write_verilog [file join $::build final.v]

# GDS
# The technology file lists its LEFs relative to the DEF's folder, so it is written next to the DEF.
# Streamed from elsewhere the DEF would lose its vias with only a warning.
set lyt [file join $::build klayout.lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::platform/KLayout/asap7.lyt --output $lyt --reference-dir $::build \
  --lef-files $::tech_lef {*}$::cell_lefs {*}$::macro_lefs

# Each level names its via cells after itself. pdngen names a via array by its base via and size only, so the
# top and the partition each had a different VIA56_3_2_66_58, and the merge drew both boxes into every copy
# (290 markers of M6.AUX.3 in the top). The prefix keeps VIA_, which the merge script selects by.
set file [open $lyt]
set text [read $file]
close $file
if {![regsub {</lefdef>} $text "<via-cellname-prefix>VIA_${::level}_</via-cellname-prefix>\n  </lefdef>" text]} {
  utl::error FLW 30 "no lefdef section in $lyt"
}
set file [open $lyt w]
puts -nonewline $file $text
close $file

# The kit ships no layout for its fake memories, so they stay empty cells.
set gds_files {}
foreach tag $::vt_tags {
  lappend gds_files $::platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach block $::blocks {
  lappend gds_files [file join $::root build $block final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$::level -rd in_def=$def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=[file join $::build final.gds] -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
