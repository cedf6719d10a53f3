# FLORES-UDP

FLORES-UDP is the uniform datapath and tensor-copy address engine of one
streaming multiprocessor, in ASAP7 at 850 MHz (1.176 ns) at the SS corner
(0.63 V, 100 C). It takes one decoded uniform operation per cycle from the warp
scheduler, executes it on a 64-bit uniform pipe with full bypass over a
register file of eight `fakeregfile_128x64` macros, returns uniform operands to
the vector operand collectors, and turns bulk copies into 128-byte requests on
two request ports. The copy engine (`udp_copy`, with the descriptor table in
two `fakeram7_64x256`, the start-address unit and four walkers) is a hardened
partition on the switched rail VDD_TC, isolated by clamps in the always-on top
level `flores_udp`.

![placed layout of flores_udp: register-file macros along the north edge, the udp_copy region below them, clamps in red on the east, VDD straps hatched red and VDD_TC straps hatched blue over the region](doc/flores_udp_layout.png)

Release 1.3 is built by the flow from RTL that carries descriptor bit 441
(`swizzle_off`, added in release 1.2 as an ECO) and two mends of the
always-on top level: `trst_n` resets the TAP at once, also with `tck`
stopped, and the `fill_ready` clamp closes while the synchronized `rst_n` acts
(record "Release 1.3: TAP reset and the fill port under rst_n"). Both levels
were built again by make (runs 124 and 125), and `make signoff` ran every step
on them (runs 127 and 128). `udp_copy` gives SIGNOFF PASS. The top's sign-off
in that run failed only on its crossing list, which named the TAP's new
registers by their RTL names. With the list corrected, both levels were
signed off again from this checkout with a record (runs 129 and 130):
SIGNOFF PASS at both levels, setup +5.6 ps and +13.7 ps, hold +7.4 ps and
+5.5 ps. Every own check of `make signoff` passes, `signoff/pending`
holds no row, and the release bars (`make release`, runs 131 and 132) pass
at both levels.

The release 1.2 ECO (patches in `eco/swizzle_off`, scripts in `flow/eco.mk`
and `flow/eco/`, configurations `signoff/udp_copy_eco.toml` and
`signoff/flores_udp_eco.toml`) is no longer part of the build or CI. It runs
at commit f4a96fe, where `make signoff` applies it to release 1.1's
databases.

**RTL freeze** was declared at commit 618b886. During closure, RTL changes go
into `rtl/` directly, each with its reason (a report, a review or a failing
test) in its commit and run record, and the model, bench, coverage and mutants
pass after each. Patches under `eco/` are kept for a change asked as an ECO on
a frozen design.

## Targets and results

Figures from the runs named, which are numbered as in the run table under
`runs/`. Sign-off figures are at SS, TT and FF with 5% OCV, 35 ps setup and
8 ps hold uncertainty, on extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| clock, `udp_copy` | 1.176 ns at SS, every mode and corner | meets in every mode and corner: setup +5.6 ps (func SS), hold +7.4 ps (FF) | 124, 129 |
| clock, `flores_udp` | 1.176 ns at SS, every mode and corner | meets in every mode and corner: setup +13.7 ps (SS), hold +5.5 ps (FF); flat timing of both levels: setup +5.6 ps, hold +5.5 ps, boundary step 15.7, 8.5 and 3.8 ps at SS, TT and FF | 125, 130 |
| clock quality | port-register skew 58.8 ps, clock-pin slew 60 ps at TT | both levels pass; skew 37.4 ps (`udp_copy`) and 56.2 ps (top, capture mode), clock-pin slew 35.6 and 48.6 ps | 129, 130 |
| copy bandwidth | at least 214 GB/s | 217.6 GB/s | bench `test=workload`, runs 129, 130 |
| first request | at most 14 cycles | 11 cycles | bench `test=first_request`, runs 129, 130 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | runs 129, 130, CI |
| mutants | the command's bars | `udp_copy` 29 of 30 with two set aside (control 19 of 20), top 29 of 30 (control 18 of 20); the survivors are argued in the specification's Verification section | 129, 130 |
| SLVT share | at most 35% of instances | 4.9% (`udp_copy`), 3.3% (top), 4.4% over both | 124, 125 |
| outline | 2:1 at 54% starting utilization | 237.06 x 119.61 um die (28,355 um2, the locked goal); 54.46% at placement, met as 54% to the two figures given (at least 53.5%, below 54.5%); 59.3% at the end | 124, 125 |
| IR drop | 3% per rail at 1.25 x peak (0.3% `udp_copy`, 2.1% top at peak) | `udp_copy` 0.10%; top 1.82% VDD, 1.73% VSS, 0.29% VDD_TC against 2.1%, with the register files at their model's own power, above the 2.0 mW that the specification takes; summed over both levels VDD 1.82%, VDD_TC 0.38% and VSS 1.83% against 2.4% at the measured power (estimates) | 129, 130 |
| power | | 15.0 mW `udp_copy`, 61.8 mW top with the partition, peak workload (estimates) | 129, 130 |
| cells | about 50,000 placed | 41,253 synthesized and 48,776 cells in the final netlist with 7,419 um2 (`udp_copy`); top 26,203 cells and 3,572 um2; 74,979 over both levels | 124, 125 |
| routing | no overflow, no DRC | 0 global overflow and 0 router violations at both levels | 124, 125 |
| DRC, LVS | no class of error beyond a stock block's | both pass at both levels | 129, 130 |
| test and power intent | scan through every chain, MBIST, isolation, reset, on the final netlists | scan flush and four-state reset pass on both final netlists, with the 23 TAP flops that `trst_n` resets off the chains; MBIST with planted faults in a register-file and a descriptor macro passes; four-state isolation with every other always-on flop loaded by scan passes; the bench (`gatesim`) passes on both final netlists; the UPF check passes on the top's final database; the hand-off timing model agrees with flat timing on all 3,468 arcs | 127, 128 |
| sign-off | SIGNOFF PASS at both levels | `udp_copy` PASS, top PASS; `--release` PASS at both levels | 129 to 132 |

The figures come from runs 124 to 130 (record "Release 1.3"). Figures that
rest on the `fakeram7_64x256` and `fakeregfile_128x64` models, which have a
typical timing view only and planning power figures, are estimates, and so
are the power and drop figures. Open items stand in `signoff/pending`.

## Release

Release 1.3 is the commit that carries the record "Release 1.3", on the
databases of runs 124 and 125. Its figures beside those of the earlier
releases:

| figure | release 1.1 (runs 108 to 111) | release 1.2 (runs 114 to 119) | release 1.3 (runs 124 to 132) |
|---|---|---|---|
| made by | the flow | ECO on release 1.1's `udp_copy` | the flow |
| `udp_copy` setup, hold | +3.5 ps, +9.5 ps | +3.9 ps, +9.7 ps | +5.6 ps, +7.4 ps |
| top setup, hold | +7.7 ps, +3.2 ps | +7.7 ps, +3.2 ps | +13.7 ps, +5.5 ps |
| flat setup, hold | +9.2 ps, +1.5 ps | +8.8 ps, +0.5 ps | +5.6 ps, +5.5 ps |
| drop `udp_copy`; top VDD; summed VDD_TC, VSS | 0.10%; 1.82%; 0.38%, 1.80% | 0.10%; 1.82%; 0.38%, 1.81% | 0.10%; 1.82%; 0.38%, 1.83% (estimates) |
| sign-off | PASS, PASS; release bars pass | OPEN on the nets-rerouted goal, OPEN on levels | PASS, PASS; release bars pass |
| bench | 217.6 GB/s, first request 11 cycles | the same | the same |

Release 1.2 is commit 2bf971d on release 1.1's databases, with `udp_copy`
from the ECO of run 114 (record "Release 1.2: descriptor bit 441 as a
functional ECO"). The goal on nets routed again by the ECO, estimated at 220,
read 314, so it was not signed off.

Release 1.1 is commit ae6eef8, on the databases of runs 108 and 109, which
are those of release 1.0. It takes the corrected power table of the locked
limits, writes the hand-off timing model from both levels' final netlists,
judges the starting utilization as the two-figure 54% of the specification,
and builds and checks the hand-off views inside `make signoff` (records "Drop
on the corrected power table and the flat timing model" and "Release 1.1").
Its sign-off runs give SIGNOFF PASS at both levels (runs 110 and 111), and
every own check passes, the hand-off views and their timing model check
included. The release bars, a target of their own (`make release`) from commit
dafa965, pass at both levels.

Release 1.0 (commit 7db0b30, runs 103 to 106) was open on the top's drop,
judged with each register file at 6.7 mW, on the starting utilization and on
the summed drop.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface manual, integration notes, design review, layout pictures |
| `rtl/` | SystemVerilog, one module per file (`common/`, `top/`, `copy/`) |
| `macros/` | behavioural models of the two macros and the fault package the testbench uses |
| `model/` | reference model and the generator of `tb/vectors/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`lib/`) and the block settings of each level |
| `scripts/`, `tests/` | the project's own netlist checks and their bad cases |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `runs/` | run table and run records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3.11 and GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command, which the project needs and does not contain.

## Use

    make final-udp_copy views-udp_copy   # partition to GDS and its views
    make final-flores_udp                # top to GDS, on the partition's final views
    make ci                              # the test command: what CI runs
    make signoff                         # both levels from a clean build, sign-off with --record and the own checks
    make release                         # the release bars, after make signoff has recorded its figures
    make handoff                         # hand-off views from the finished databases and the last sign-off run
    make check-timing-model              # the top's timing model against timing reported on the flat final netlists

Each level goes through synthesis, floorplan, power grid, placement, clock
tree, global routing with repair (`grt`), detailed routing, the eco stage, the
timing ECO stage and finishing. Detailed routing starts only when the global-route stage reports no
overflow, setup within 24 ps at SS and no hold miss at FF
(`build/LEVEL/reports/grt_summary.rpt`), or where a level's settings give the
reason to route against that verdict. No level gives one now: the top's,
kept from run 38 though runs 46 and 53 did not need it, let run 62 route on a
global route that had failed for another cause. The eco stage takes a path that misses setup round the hold cells that stand
ahead of a fork in its logic, repairs on the routed parasitics, with margins
for the whole reroute that follows, buffers the nets still slow halfway to
their loads and the ports that meet logic, gives the top's scan inputs a
wider hold margin, moves the delay cells of its hold repair beside their
loads, and routes the whole ECO placement again on the kept
guides; nothing is routed when every net kept its wires. The timing ECO stage
then takes the last setup and hold misses on the routed database by swapping
cells of the worst paths to another threshold flavour of the same footprint,
so no route follows. The
top's floorplan, placement and clock tree read the partition's LEF and
Liberty written from its finished database, so make builds the partition to
the end first. `VIEW_STAGE=grt` writes those views from the partition's
global-route database for a trial of the top, but the north band then looks
fuller than it is (run 42), so no top figure rests on them.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the flow of `udp_copy` through global placement with its checks,
`signoff run --early` at both levels, and the floorplan check. `make signoff`
takes hours and runs outside CI. `make power-sources` writes the bump feed
points in `signoff/flores_udp.sources.toml` from the bump map.

Where the sign-off command cannot judge an item, the project's own script
under `scripts/` stands in: scan flush, four-state reset and isolation
simulations, MBIST on the final netlist, SLVT share, utilization, the summed
drop, flat timing and the hand-off timing model. The bad cases in
`tests/cases/` run under `make ci` (the floorplan check), `make
check-test-cases`, `check-isolation-cases`, `check-upf-cases` and
`check-timing-model-cases`, each expecting its check to fail for its own
cause. Flat timing has no bad case there, and its failure was seen on the
design's own databases (record "Closure, tenth round").
