# GDS of the ECO's database, merged as the release merges it
# The technology file lists its LEFs relative to the DEF's folder, so it is written next to the DEF.
set def [file join $::build final.def]
set lyt [file join $::build klayout.lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::platform/KLayout/asap7.lyt --output $lyt --reference-dir $::build \
  --lef-files $::tech_lef {*}$::cell_lefs {*}$::macro_lefs

# via cells keep the level's own prefix, as in the release
set file [open $lyt]
set text [read $file]
close $file
if {![regsub {</lefdef>} $text "<via-cellname-prefix>VIA_${::level}_</via-cellname-prefix>\n  </lefdef>" text]} {
  utl::error FLW 66 "no lefdef section in $lyt"
}
set file [open $lyt w]
puts -nonewline $file $text
close $file

set gds_files {}
foreach tag $::vt_tags {
  lappend gds_files $::platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach block $::blocks {
  lappend gds_files [file join $::build .. $block final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$::level -rd in_def=$def -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=[file join $::build final.gds] -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
