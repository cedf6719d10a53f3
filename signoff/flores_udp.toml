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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_sync.sync_first"]
reason = "core reset, asserted at once and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["tap.u_trst_sync.sync_first", "tap.tap_reset_n"]
reason = "TAP reset, asserted at once and released through two flops on the TAP clock"

[[crossing]]
scheme = "synchroniser"
from = ["bist_run"]
to = ["mbist.u_run_sync.sync_first"]
reason = "BIST run bit from the TAP into clk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done"]
to = ["tap.u_done_sync.sync_first"]
reason = "BIST done bit from clk into the TAP"

[[crossing]]
scheme = "qualified"
from = ["tap.settings"]
reason = "macro mask, algorithm and copy-test bits are held while the run bit is set and are taken only at a run start, which the synchronized run bit gives"

[[crossing]]
scheme = "other"
from = ["bist_fail"]
to = ["tap.dr_shift"]
reason = "fail bits hold from the end of a run to the next run start, and BIST_STATUS is read only after the synchronized done bit is seen"

[[crossing]]
scheme = "static"
from = ["copy.walk_data[107]", "copy.walk_data[108]", "copy.walk_data[109]", "copy.walk_data[220]", "copy.walk_data[221]", "copy.walk_data[331]", "copy.walk_data[333]", "copy.walk_data[445]"]
reason = "walker-number bits of each walker's request, tied to 0 inside udp_copy"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["tap_tms", "tap_tdi"]
reason = "the tester holds the TAP pins in scan capture, where the TAP's registers run on clk"
