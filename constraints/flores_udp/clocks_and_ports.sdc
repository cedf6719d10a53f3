# clocks
create_clock -name clk -period $clk_period [get_ports clk]
if {$tap_clock eq "tck"} {
    create_clock -name tck -period 20000 [get_ports tck]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros have only a typical view, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk tck}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {rst_n trst_n tap_* test_mode scan_en scan_in* iss_* req* fill_*}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# rst_n synchronizer
set_input_delay {*}$core_arrival 0 [get_ports rst_n]

# rst_n is asynchronous and meets only the first flop of its two-flop synchronizer.
# The bound keeps the pin-to-flop wire inside one core cycle, and hold has no meaning there.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n synchronizer
if {$tap_clock eq "tck"} {
    set tap_arrival [at_mean_arrival tck]
} else {
    set tap_arrival $core_arrival
}
set_input_delay {*}$tap_arrival 0 [get_ports trst_n]

# trst_n is asynchronous and meets only the reset pins of its synchronizer's two flops on the TAP clock.
# It is held to one core cycle like rst_n, and removal has no meaning there.
set_max_delay 1176 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# scan ports
# The chain ends are timed in every mode, which costs nothing outside shift and keeps
# capture and the flow consistent with it.
set scan_share [expr {0.4 * $clk_period}]
set_input_delay {*}$core_arrival -max $scan_share [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max $scan_share [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
