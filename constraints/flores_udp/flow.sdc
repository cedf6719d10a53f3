set clk_period 1176
set tap_clock tck

# scan_en is left free, so the paths along the chains are timed at the core period and get hold repair.
source [file join [file dirname [info script]] clocks_and_ports.sdc]
source [file join [file dirname [info script]] core_ports.sdc]
source [file join [file dirname [info script]] test_access.sdc]

# test controls
set_input_delay {*}$core_arrival -max $scan_share [get_ports {test_mode scan_en}]
set_input_delay {*}$core_arrival -min 0 [get_ports {test_mode scan_en}]

# test_mode is static and every sign-off mode holds it by case analysis, so its data paths are cut here.
# It stays free as the select of the test clock mux, so the TAP flops are still timed on both clocks.
set_false_path -from [get_ports test_mode]

# The chain heads take data only in shift, and scan_en changes only between shift and capture with the clock
# at the shift rate. The 10 ns shift period is more than eight core cycles, so eight are allowed for setup.
# Hold stays on the launch edge, so these paths still get hold repair. The chain ends keep the single cycle
# that the functional, capture and MBIST modes time them at, so that the flow repairs them too.
set_multicycle_path -setup 8 -from [get_ports {scan_in* scan_en}]
set_multicycle_path -hold 7 -from [get_ports {scan_in* scan_en}]

# Scan reaches the TAP flops only with test_mode set, which clocks them from clk. Toward tck the clock
# crossing bound would time these paths at one core cycle, so they are cut there.
set_false_path -from [get_ports {scan_in* scan_en}] -to [get_clocks tck]

# The TAP pins are read and driven on tck only, and the tester holds them steady while
# test_mode puts the TAP on clk.
set_false_path -from [get_ports {tap_tms tap_tdi}] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_ports tap_tdo]

# The top's repair reads the partition through its fast view, which left the walkers' request buses meeting
# hold into the arbiter queues where flat timing found them 6.7 ps short at FF (run 88), a view at least 9.8 ps
# later than flat timing. The registers that capture from the partition get 12 ps more hold uncertainty in
# the flow. A pin's uncertainty replaces its clock's, so setup is given again. Sign-off's modes keep 8 ps.
set copy_outputs [get_pins -of_objects [get_cells copy] -filter "direction == output"]
set copy_capture_clocks {}
set copy_paths [find_timing_paths -through $copy_outputs -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $copy_paths {
  set endpoint [get_property $path endpoint]
  if {[string first / [get_full_name $endpoint]] < 0} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
    if {[get_property $pin is_register_clock]} {
      lappend copy_capture_clocks $pin
    }
  }
}
set_clock_uncertainty -setup 35 $copy_capture_clocks
set_clock_uncertainty -hold 20 $copy_capture_clocks
