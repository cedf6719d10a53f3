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

The design is **not signed off**. In the sixth closure round (record
"Closure, sixth round" under `runs/`) the tree stage of `udp_copy` hung its
late branch higher, as the top's already did, and `udp_copy` was built again
from its tree (run 63, signed off as run 64): every clock check now passes,
with the port-register skew at 34.8 ps where run 61 had 68.5 ps, and every
other check passes but slack. Setup misses by 38.4 ps on 125 endpoints behind
the fill index, because the hung branch came out 24 ps early once routed, and
one scan path misses hold by 3.1 ps. The top's figures are still those of
run 57, built on the views of `udp_copy`'s run 50, before the descriptor
macros were turned to face each other. There every setup path in every mode
meets, every clock check passes and every port meets a buffer, and
equivalence, layout, LVS, crossings and the bench on the final netlist pass.
The top misses hold by 5.4 ps on one scan path in shift and capture, 10 pins
exceed the slew limit by up to 2.1 ps, and the drop at the register files
stays at 2.52% against the top's 2.1% share, which the locked limits reach by
adding the specification's 2.0 mW per register file to the model's own
4.7 mW. The top is not yet built on the turned partition. Its global-route
stage passed on run 62's placement once the tree stage moved the clock
buffers that stood north of the partition to their loads (run 71), but the
rebuild on run 63's views put 491 delay cells into the west strip, and its
first global route overflowed there (run 72). Every miss stands in
`signoff/pending` with its figure and cause.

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
| clock, `udp_copy` | 1.176 ns at SS, every mode and corner | setup -38.4 ps (func SS, `fill_index` through a hold delay cell and the index compare into the descriptor valid and half-written bits, 125 endpoints); meets at TT and FF; hold -3.1 ps FF on one scan path | 63, 64 |
| clock, `flores_udp` | 1.176 ns at SS, every mode and corner | setup meets in every mode and corner; hold -5.4 ps (shift and capture FF, one scan path from a TAP flop); flat timing in the run record | 53, 57 |
| clock quality | port-register skew 58.8 ps, clock-pin slew 60 ps at TT | both levels pass; `udp_copy` 34.8 ps skew and 47.0 ps clock-pin slew | 64, 57 |
| copy bandwidth | at least 214 GB/s | 217.6 GB/s | bench `test=workload`, runs 64, 57 |
| first request | at most 14 cycles | 11 cycles | bench `test=first_request`, runs 64, 57 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | runs 64, 57, CI |
| mutants | the command's bars | `udp_copy` 28 of 30 with one set aside (control 19 of 20), top 29 of 30 (control 18 of 20); the survivors are argued in the specification's Verification section | 64, 57 |
| SLVT share | at most 35% of instances | 4.7% (`udp_copy`), 3.3% (top), 4.2% over both | 64, 57 |
| outline | 2:1 at 54% starting utilization | 237.06 x 119.61 um die (28,355 um2, the locked goal); 54.5% at placement (miss), 59.5% at the end | 53, 57 |
| IR drop | 3% per rail at 1.25 x peak (0.3% `udp_copy`, 2.1% top at peak) | `udp_copy` 0.10%; top 2.52% VDD, 2.38% VSS with each register file judged at 6.7 mW, where the specification takes 2.0 mW (estimates) | 64, 57 |
| power | | 15.0 mW `udp_copy` (run 64), 78.0 mW top with the partition of run 50 (run 57), peak workload (estimates) | 64, 57 |
| cells | about 50,000 placed | 41,085 synthesized and 48,124 placed cells with 7,338 um2 (`udp_copy`, run 64); top 25,220 kit cells and 3,478 um2 (run 57); 73,344 over both levels | 64, 57 |
| routing | no overflow, no DRC | 0 global overflow and 0 router violations at both levels | 63, 53 |
| DRC, LVS | no class of error beyond a stock block's | both pass at both levels | 64, 57 |
| test and power intent | scan through every chain, MBIST, isolation, reset, on the final netlists | scan flush and four-state reset pass on `udp_copy`'s run 63 netlist and the top's run 53 netlist; MBIST with planted faults in a register-file and a descriptor macro passes on the top of run 53 with the partition of run 63; four-state isolation with every always-on flop loaded by scan passed on runs 53 and 50 and was not repeated on the turned partition, since no top is built on it; the bench (`gatesim`) passes on both final netlists; the UPF check passes on the top's final database | 63, 64, 53, 57 |
| sign-off | SIGNOFF PASS at both levels | `udp_copy` FAIL: clocks, only for a pending row that no longer fails (since removed), with slack open (run 64); top FAIL: crossings (an entry that matched nothing, since removed; crossings alone then pass, run 58) and one pending row that no longer fails, with slack, electrical, ir and levels open (run 57) | 64, 57 |

The `udp_copy` figures come from run 63 (commit c79d50d), and the top's from
commit 43921df (runs 53 and 57), on the views of `udp_copy`'s run 50. The
tree stage changed after run 63, so a make from this checkout builds
`udp_copy` again from its tree and then the top.
Figures that rest on the `fakeram7_64x256` and `fakeregfile_128x64` models,
which have a typical timing view only and planning power figures, are
estimates, and so are the power and drop figures. Open items stand in
`signoff/pending`.

## Release

Release 1.0 is not made. Neither level signs off, and a release run
(`signoff run --release`) would list every row of `signoff/pending`: at
`udp_copy` slack, at the top slack, electrical, the drop and levels, and the
own checks of flat timing and utilization. The margins note
(`doc/margins.rst`, written by `scripts/margins_note.py`) gives the figures
of runs 57 and 61, with flat timing from runs 57 and 54, and was not written
again for run 64. The hand-off views (`make handoff`) were
last built from the finished databases of runs 47 and 41 and have not been
built again for this round.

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
    make handoff                         # hand-off views from the finished databases and the last sign-off run
    make check-timing-model              # the top's timing model against flat timing of the final netlists

Each level goes through synthesis, floorplan, power grid, placement, clock
tree, global routing with repair (`grt`), detailed routing, the eco stage and
finishing. Detailed routing starts only when the global-route stage reports no
overflow, setup within 24 ps at SS and no hold miss at FF
(`build/LEVEL/reports/grt_summary.rpt`), or where a level's settings give the
reason to route against that verdict. No level gives one now: the top's,
kept from run 38 though runs 46 and 53 did not need it, let run 62 route on a
global route that had failed for another cause. The eco stage takes a path that misses setup round the hold cells that stand
ahead of a fork in its logic, repairs on the routed parasitics, with margins
for the whole reroute that follows, buffers the nets still slow halfway to
their loads and the ports that meet logic, gives the top's scan inputs a
wider hold margin, and routes the whole ECO placement again on the kept
guides; nothing is routed when every net kept its wires. The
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
drop and flat timing. Each has a bad case in `tests/cases/` that it fails on.
