# Extraction of a routed database with the platform's via resistances, which the technology LEF leaves out.
# Sign-off extracts with these values, and without them the flow missed slow nets that sign-off saw.
proc extract_routed {} {
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  set tech [ord::get_db_tech]
  foreach {match layer kilohms} [regexp -all -inline -- {-via (\S+) -resistance (\S+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}
