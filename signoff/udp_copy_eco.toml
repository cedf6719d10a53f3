include = "signoff/udp_copy.limits.toml"
design = "designs/udp_copy_eco.json"
patience = 3

[files]
synth = "build/eco/build/udp_copy/synth.v"
odb = "build/eco/build/udp_copy/final.odb"
gds = "build/eco/build/udp_copy/final.gds"

# The ECO starts from release 1.1's routed database and may change only its new cells, the cells of the
# old cones that lost their loads, and the wiring of the nets that touch them.
[frozen]
start = "build/udp_copy/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*swizzle_off$_DFF_P_", "_64620_", "_64621_", "_64622_", "_64623_", "_64624_", "_64625_", "_67014_", "_67015_", "_67016_", "_67017_", "_67018_", "_67019_", "_68198_", "_68199_", "_68200_", "_68201_", "_68202_", "_68203_", "_69795_", "_69796_", "_69797_", "_69798_", "_69799_", "_69800_"]
reason = "the cones of descriptor bit 441 replace the old xor gates of the twelve changed walker output bits, which are removed (24 cells), and the twelve new registers hang on the leaf nets of their clock gates"

# The cones of the patched synthesis hold 12 registers and 92 gates once its buffers are left out. The layout adds
# a buffer for the new loads of each of the 5 input ports in the cones, and up to three delay cells on each of
# the 24 new scan links, which the first ECO run found short of hold.
[[goal]]
figure = "cells_added"
max = 181

# Their nets: 92 gate outputs, 12 register outputs, 52 existing nets that gain a load, and for each new register
# its clock leaf, scan enable and scan input net (36), with up to 28 inputs of the removed gates.
[[goal]]
figure = "nets_rerouted"
max = 220

# no cell of the release moves
[[goal]]
figure = "cells_moved"
max = 0

# the bench figures of release 1.1
[[goal]]
figure = "bench_copy_gbps"
min = 217.6
max = 217.6

[[goal]]
figure = "bench_first_request_cycles"
min = 11
max = 11

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/udp_copy/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udp_copy/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/udp_copy/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/udp_copy/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the flow after synthesis"

# port budgets of the partition: 40% of the period each side, and the lookup
# reaches the macro address in its own cycle
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "lookup_*"
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# inputs and outputs that the layout leaves unconnected
[[allow]]
what = "unread_input"
names = ["cmd_operands[0]", "cmd_operands[1]", "cmd_operands[2]", "cmd_operands[3]", "cmd_operands[18]", "cmd_operands[19]", "cmd_operands[20]", "cmd_operands[21]", "cmd_operands[22]", "cmd_operands[23]", "cmd_operands[24]", "cmd_operands[25]", "cmd_operands[26]", "cmd_operands[27]", "cmd_operands[28]", "cmd_operands[29]", "cmd_operands[30]", "cmd_operands[31]"]
reason = "shared-memory address word of a bulk copy: the box is 16-byte aligned and shared memory ends at 256 KB, so only bits 17:4 are read"

[[allow]]
what = "unread_input"
names = ["cmd_operands[32]", "cmd_operands[33]", "cmd_operands[34]", "cmd_operands[50]", "cmd_operands[51]", "cmd_operands[52]", "cmd_operands[53]", "cmd_operands[54]", "cmd_operands[55]", "cmd_operands[56]", "cmd_operands[57]", "cmd_operands[58]", "cmd_operands[59]", "cmd_operands[60]", "cmd_operands[61]", "cmd_operands[62]", "cmd_operands[63]"]
reason = "barrier address word of a bulk copy: the barrier is 8-byte aligned in 256 KB of shared memory, so only bits 17:3 (operand bits 49:35) are read"

[[allow]]
what = "unread_input"
names = ["cmd_operands[226]", "cmd_operands[227]", "cmd_operands[228]", "cmd_operands[229]", "cmd_operands[230]", "cmd_operands[231]", "cmd_operands[232]", "cmd_operands[233]", "cmd_operands[234]", "cmd_operands[235]", "cmd_operands[236]", "cmd_operands[237]", "cmd_operands[238]", "cmd_operands[239]", "cmd_operands[240]", "cmd_operands[241]", "cmd_operands[242]", "cmd_operands[243]", "cmd_operands[244]", "cmd_operands[245]", "cmd_operands[246]", "cmd_operands[247]", "cmd_operands[248]", "cmd_operands[249]", "cmd_operands[250]", "cmd_operands[251]", "cmd_operands[252]", "cmd_operands[253]", "cmd_operands[254]", "cmd_operands[255]"]
reason = "flags word of a bulk copy: only the operation (bits 1:0) is defined"

[[allow]]
what = "constant_output"
names = ["walk_data[107]", "walk_data[108]", "walk_data[109]", "walk_data[220]", "walk_data[221]", "walk_data[331]", "walk_data[333]", "walk_data[445]"]
reason = "walker-number bits of each walker's request, a constant of the walker"
