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

Release 1.2 (commit 2bf971d, with the ECO database of run 114, made at commit
0da7f70) adds descriptor bit 441, `swizzle_off`, which
turns the shared-memory swizzle off for a box, as a functional ECO on release
1.1's routed databases (record "Release 1.2: descriptor bit 441 as a
functional ECO"). The RTL, model and bench changes are patches in
`eco/swizzle_off`. The ECO stage added 130 cells to `udp_copy` (12 scan flops,
92 gates of the changed cones, 5 port buffers and 21 delay cells), removed
24, moved none, and routed 217 nets again with every other wire kept. Its
sign-off (runs 115 and 117) passes every check but one goal: the frozen table, equivalence
with the patched synthesis, setup +3.9 ps and hold +9.7 ps (release 1.1: +3.5
and +9.5 ps), drop 0.10%, the bench figures unchanged. The goal on nets
routed again, estimated at 220 from the patched synthesis, reads 314,
because the router changed the wiring of about 100 nets beside the new
cells. It stands in `signoff/pending`, so release 1.2 is not signed off. The top,
whose database is release 1.1's with its GDS written again around the ECO's
partition, gives SIGNOFF OPEN on its ECO configuration (run 119), open only
on the partition's row, with the frozen table passing and every own check of
`make signoff` passing on the ECO's netlists.

Release 1.1 passes sign-off at both levels. One `make signoff` from a clean
checkout of commit ae6eef8 built both levels to GDS (runs 108 and 109, the
same databases as runs 103 and 104). Its sign-off steps stopped at once,
because the command refuses `--release` together with `--record`, so the
sign-off and own-check steps were run again on those databases from the same
checkout (record "Release 1.1"). `udp_copy` (run 110) and the top (run 111)
each give SIGNOFF PASS: setup +3.5 ps and +7.7 ps, hold +9.5 ps and +3.2 ps,
static drop 0.10% in the partition and 1.82% (VDD), 1.71% (VSS) and 0.29%
(VDD_TC) in the top. Every own check passes, the hand-off views and their
timing model check included, and `signoff/pending` holds no row. The release
bars (`signoff run --release`) pass at both levels on the same databases.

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
| clock, `udp_copy` | 1.176 ns at SS, every mode and corner | meets in every mode and corner: setup +3.5 ps (func SS), hold +9.5 ps (FF) | 108, 110 |
| clock, `flores_udp` | 1.176 ns at SS, every mode and corner | meets in every mode and corner: setup +7.7 ps (SS), hold +3.2 ps (FF); flat timing of both levels: setup +9.2 ps, hold +1.5 ps, boundary step 3.1, 0.1 and -1.4 ps at SS, TT and FF | 109, 111 |
| clock quality | port-register skew 58.8 ps, clock-pin slew 60 ps at TT | both levels pass; skew 40.5 ps (`udp_copy`) and 39.9 ps (top), clock-pin slew 45.6 and 46.0 ps | 110, 111 |
| copy bandwidth | at least 214 GB/s | 217.6 GB/s | bench `test=workload`, runs 110, 111 |
| first request | at most 14 cycles | 11 cycles | bench `test=first_request`, runs 110, 111 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | runs 110, 111, CI |
| mutants | the command's bars | `udp_copy` 29 of 30 with two set aside (control 19 of 20), top 29 of 30 (control 18 of 20); the survivors are argued in the specification's Verification section | 110, 111 |
| SLVT share | at most 35% of instances | 4.7% (`udp_copy`), 3.0% (top), 4.1% over both | 108, 109 |
| outline | 2:1 at 54% starting utilization | 237.06 x 119.61 um die (28,355 um2, the locked goal); 54.37% at placement, met as 54% to the two figures given (at least 53.5%, below 54.5%); 59.0% at the end | 108, 109 |
| IR drop | 3% per rail at 1.25 x peak (0.3% `udp_copy`, 2.1% top at peak) | `udp_copy` 0.10%; top 1.82% VDD, 1.71% VSS, 0.29% VDD_TC against 2.1%, with the register files at their model's own power, above the 2.0 mW that the specification takes; summed over both levels VDD 1.82%, VDD_TC 0.38% and VSS 1.80% against 2.4% at the measured power (estimates) | 110, 111 |
| power | | 15.0 mW `udp_copy`, 61.8 mW top with the partition, peak workload (estimates) | 110, 111 |
| cells | about 50,000 placed | 41,085 synthesized and 48,001 cells in the final netlist with 7,331 um2 (`udp_copy`); top 26,492 cells and 3,597 um2; 74,493 over both levels | 108, 109 |
| routing | no overflow, no DRC | 0 global overflow and 0 router violations at both levels | 108, 109 |
| DRC, LVS | no class of error beyond a stock block's | both pass at both levels | 110, 111 |
| test and power intent | scan through every chain, MBIST, isolation, reset, on the final netlists | scan flush and four-state reset pass on both final netlists; MBIST with planted faults in a register-file and a descriptor macro passes; four-state isolation with every always-on flop loaded by scan passes; the bench (`gatesim`) passes on both final netlists; the UPF check passes on the top's final database; the hand-off timing model agrees with flat timing on every arc | 108 to 111 |
| sign-off | SIGNOFF PASS at both levels | `udp_copy` PASS, top PASS; `--release` PASS at both levels | 110, 111 |

The figures of runs 108 to 111 come from the release run of commit ae6eef8
from a clean checkout, whose databases are those of runs 96, 98, 103 and
104. Figures that rest on the `fakeram7_64x256` and `fakeregfile_128x64` models,
which have a typical timing view only and planning power figures, are
estimates, and so are the power and drop figures. Open items stand in
`signoff/pending`.

## Release

Release 1.2 is commit 2bf971d on release 1.1's databases, with `udp_copy`
from the ECO of run 114 (record "Release 1.2: descriptor bit 441 as a
functional ECO"). Its figures beside release 1.1's:

| figure | release 1.1 (runs 108 to 111) | release 1.2 (runs 114 to 119) |
|---|---|---|
| `udp_copy` cells added, removed, moved | | 130, 24, 0 (estimate 104 from the patched synthesis) |
| `udp_copy` nets routed again | | 314 by sign-off (estimate 220), 217 given to the router |
| `udp_copy` setup, hold | +3.5 ps, +9.5 ps | +3.9 ps, +9.7 ps |
| top setup, hold | +7.7 ps, +3.2 ps | +7.7 ps, +3.2 ps |
| flat setup, hold | +9.2 ps, +1.5 ps | +8.8 ps, +0.5 ps |
| drop `udp_copy`; top VDD; summed VDD_TC, VSS | 0.10%; 1.82%; 0.38%, 1.80% | 0.10%; 1.82%; 0.38%, 1.81% (estimates) |
| bench | 217.6 GB/s, first request 11 cycles | the same |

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
wider hold margin, and routes the whole ECO placement again on the kept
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
