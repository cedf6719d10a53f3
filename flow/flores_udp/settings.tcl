set ::macros {fakeregfile_128x64}
set ::blocks {udp_copy}
set ::supply VDD
set ::ground VSS

# the partition brings its own switched rail
set ::extra_connections {{VDD_TC .* {^VDD_TC$} power}}

# scan ports and chains 0 to 9 of the chip
set ::scan_chains 10
set ::scan_max_length 400

# floorplan
set ::utilization_target 0.54
# The outline was frozen with the RTL at a core of 234.9 x 117.45 um (die 237.06 x 119.61 um), 54% of the
# cells then synthesized. Later RTL changes do not move it.
set ::core_size {234.900 117.450}
set ::aspect 2.0
set ::macro_halo 2.0
set ::macro_channel 18.0
set ::north_registers 4.2
set ::west_strip 5.4
set ::east_strip 18.0
set ::south_channel 7.5

# power grid
# Over a register file M6 is the only layer that runs east and west, and the core grid's M6 straps took a third
# of it where the buses of two banks cross each wall. One pair every 8.64 um still joins each macro's M5 straps
# to every M7 strap above it.
set ::macro_m6_pitch 8.64

# placement
set ::place_density 0.60

# clock tree
# The fill gate stands in the west strip, more than 100 um from any net of the tree above the leaves (run 74).
# Its registers are aimed 15 ps ahead of the mean at FF. Run 71 put them 3.5 ps ahead, and each fill input took
# one delay cell. Run 72 put them 10 ps behind, and 491 delay cells filled the strip. Aimed 8 ps ahead, they
# came out 1.3 ps behind once the tree stage had ended, and 364 (run 76).
set ::fed_clock_gates {fill_input.gate_beat.u_icg}
set ::feed_lead 15.0

# routing
set ::pin_layers_horizontal {M4 M6}
set ::pin_layers_vertical {M5 M7}
set ::switched_band 26.0

# global route
# Chosen on the first route's parasitics, the port reference left 438 endpoints within the hold margin against
# 351, and the repair's cells were legalized up to 46.8 um away (run 67). The top keeps the reference chosen on
# the database as read, with which the sign-off of run 53 (run 57) found no hold miss at the fill registers.
set ::grt_port_reference_on_route 0

# The west strip is full with the fill registers and their hold cells. After the hold repair's window the
# legalizer shifted its cells, and neither the incremental route nor a whole route with 50 iterations cleared its
# overflow again, where the first route had needed 13 (run 66, 295 overflow). The repair windows therefore move
# only new and resized cells.
set ::grt_lock_placement 1
