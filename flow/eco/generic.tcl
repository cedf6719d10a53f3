yosys -import

# generic gates with register names, for comparing two versions of the RTL cone by cone
foreach macro {fakeram7_64x256} {
  read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  read_liberty -lib $lib
}
read_slang --top udp_copy {*}$::env(RTL_FILES)
hierarchy -check -top udp_copy
yosys proc
flatten
opt_clean
splitnets
yosys rename -wire {t:$*dff*}
opt_clean
techmap
opt_clean
write_verilog -noattr -noexpr $::env(OUT)
