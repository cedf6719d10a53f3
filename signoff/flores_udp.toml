include = ["signoff/flores_udp.limits.toml", "signoff/flores_udp.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flores_udp/synth.v"
odb = "build/flores_udp/final.odb"
gds = "build/flores_udp/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "udp_copy"
lef = "build/udp_copy/views/udp_copy.lef"
gds = "build/udp_copy/final.gds"
lib = { slow = "build/udp_copy/views/udp_copy_slow.lib", fast = "build/udp_copy/views/udp_copy_fast.lib", typical = "build/udp_copy/views/udp_copy_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/flores_udp/func.sdc"]

[[mode]]
name = "tc_off"
sdc = ["constraints/flores_udp/tc_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flores_udp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/flores_udp/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/flores_udp/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the flow after synthesis"

# scan and reset pins, which the locked limits leave out
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
