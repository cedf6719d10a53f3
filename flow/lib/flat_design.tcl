source [file join [file dirname [info script]] setup.tcl]

# kit cells of the session's corner, the top's register files and the partition's descriptor macros
suppress_msg 1212
set ::corner [lindex $::corners 0]
foreach lib [cell_libs $::corner] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $::platform/lib/NLDM/$macro.lib
}

# both final netlists, the partition as its own netlist
read_verilog [file normalize $::env(COPY_NETLIST)]
read_verilog [file normalize $::env(TOP_NETLIST)]
link_design flores_udp
set ::partition [get_full_name [get_cells -filter "ref_name == udp_copy" *]]

# sign-off parasitics, each file with its own divider
proc read_flat_parasitics {} {
  foreach {spef options} [list $::env(TOP_SPEF) {} $::env(COPY_SPEF) [list -path $::partition]] {
    set spef [file normalize $spef]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef {*}$options $spef
    sta::set_path_divider /
  }
  report_parasitic_annotation
}
