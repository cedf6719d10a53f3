kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 1.176

# scan shift runs on the core clock pin at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func", "tc_off", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "tc_off", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "tck"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "iss_*"
modes = ["func", "tc_off", "capture", "mbist"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "opnd_*"
modes = ["func", "tc_off", "capture", "mbist"]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "req*"
modes = ["func", "tc_off", "capture", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
modes = ["func", "tc_off", "capture", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tap_*"
modes = ["func", "tc_off", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# 3% per rail at 1.25 times peak power is 2.4% at the measured power, shared as 2.1% here and 0.3% in udp_copy
[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"

# no power is added to the register files: their kit model already draws about 4.7 mW each on the workload, above the 2.0 mW that the drop is to be taken at

[[goal]]
figure = "bench_copy_gbps"
min = 214.0

[[goal]]
figure = "bench_first_request_cycles"
max = 14

# outline at RTL freeze: 237.06 x 119.61 um, the 2:1 rectangle at 54% starting utilization over both levels and the ten macros
[[goal]]
figure = "die_area_um2"
max = 28355.0
