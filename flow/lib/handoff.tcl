source [file join [file dirname [info script]] setup.tcl]

# partition views as handed in, not from build/
set block_views [file normalize $::env(BLOCK_VIEWS)]
set ::macro_lefs {}
foreach macro $::macros {
  lappend ::macro_lefs $::platform/lef/$macro.lef
}
foreach block $::blocks {
  lappend ::macro_lefs [file join $block_views $block.lef]
}
proc block_lib {block corner} {
  return [file join $::block_views ${block}_$corner.lib]
}

read_kit
read_db [file normalize $::env(ODB)]
write_abstract_lef -bloat_occupied_layers [file normalize $::env(LEF)]
