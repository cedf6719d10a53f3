# Extraction of a routed database with the platform's via resistances, which the technology LEF leaves out.
# Sign-off extracts with these values, and without them the flow missed slow nets that sign-off saw.
# With two corners loaded, extract_parasitics annotated no net at all, so its result is written out and read
# back for each corner.
proc extract_routed {} {
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  set tech [ord::get_db_tech]
  foreach {match layer kilohms} [regexp -all -inline -- {-via (\S+) -resistance (\S+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef [file join $::build extracted.spef]
  write_spef $spef
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  report_parasitic_annotation
}
