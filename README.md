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

![routed layout of flores_udp, M2 to M7](doc/flores_udp_routed.png)

The design is **not signed off**. In the first closure round (record "Closure,
first round" under `runs/`) `udp_copy` was rebuilt on the closure RTL and flow
and run whole through sign-off (runs 25 and 30): it fails only slack and
electrical. The top was not rebuilt to the end on the closure RTL (runs 26 and
28 stopped at global route), so its figures are still those of runs 22 and 23.
Every miss stands in `signoff/pending` with its figure and cause.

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
| clock, `udp_copy` | 1.176 ns at SS, every mode and corner | setup -63.9 ps (func SS, `fill_data` into the high descriptor macro's write data, 197 endpoints), hold -28.2 ps (func FF, scan inputs, 25 endpoints); routed without ECO | 25, 30 |
| clock, `flores_udp` | 1.176 ns at SS, every mode and corner | setup -1,136.6 ps (func SS), hold -137.5 ps (func FF), routed without ECO, before the closure RTL; flat timing the same, with the partition's registers 89.6 ps behind the top's at SS | 22, 23 |
| clock quality | port-register skew 58.8 ps, clock-pin slew 60 ps at TT | `udp_copy` 55.0 ps and 48.1 ps (pass); top 62.4 ps and 250 ps (runs 22, 23) | 30 |
| copy bandwidth | at least 214 GB/s | 217.6 GB/s | bench `test=workload`, run 30 |
| first request | at most 14 cycles | 11 cycles | bench `test=first_request`, run 30 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | run 30, CI |
| mutants | the command's bars | `udp_copy` 27 of 30 (control 19 of 20), top 29 of 30 (control 18 of 20) | bench runs of the closure round |
| SLVT share | at most 35% of instances | 4.9% (`udp_copy`), 3.3% (top) | runs 25, 18 |
| outline | 2:1 at 54% starting utilization | 237.06 x 119.61 um die (28,355 um2, the locked goal); 54.4% at placement (runs 25 and 28), 54.04% at the floorplan | runs 25, 28 |
| IR drop | 3% per rail at 1.25 x peak (0.3% `udp_copy`, 2.1% top at peak) | `udp_copy` 0.10% (VDD_TC and VSS); top 1.91% VSS, 1.79% VDD (runs 22, 23) (estimates) | 30, 23 |
| power | | 15.1 mW `udp_copy`, 77.8 mW top with it (runs 22, 23), peak workload (estimates) | 30, 23 |
| cells | about 50,000 placed | 46,687 (`udp_copy`, run 25) and 24,829 (top, run 22) after the clock trees and routing | 25, 22 |
| routing | no overflow, no DRC | `udp_copy` 0 global overflow, 0 router violations; top 42 global overflow on the closure RTL (run 28) | 25, 28 |
| DRC, LVS | no class of error beyond a stock block's | `udp_copy` passes both; top stops at the partition's abstract (runs 22, 23) | 30 |
| test and power intent | scan through every chain, MBIST, isolation, reset, on the final netlists | four-state isolation with every always-on flop loaded by scan passes; MBIST with planted faults in a register-file and a descriptor macro passes; scan flush passes; the UPF check passes on the top's post-tree database of run 28 | closure round |
| sign-off | SIGNOFF PASS at both levels | `udp_copy` FAIL: slack and electrical open (run 30); top FAIL (runs 22, 23) | 30, 23 |

The `udp_copy` figures come from commit 58c2d2b (runs 25 and 30), the top's
from the first full pass at commit 618b886 and later (runs 22 and 23).
Figures that rest on the `fakeram7_64x256` and `fakeregfile_128x64` models,
which have a typical timing view only and planning power figures, are
estimates, and so are the power and drop figures. Open items stand in
`signoff/pending`.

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
reason to route against that verdict (the top does, for its overflow over
bank 2's copy A, and the miss stays in `signoff/pending`). The eco stage
repairs on the routed parasitics and routes its changes incrementally, and
where the router cannot finish that way it routes the whole ECO placement
again on the kept guides. The top's floorplan, placement and clock tree read
the partition's LEF and Liberty written from its finished database, so make
builds the partition to the end first.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the flow of `udp_copy` through global placement with its checks,
`signoff run --early` at both levels, and the floorplan check. `make signoff`
takes hours and runs outside CI. `make power-sources` writes the bump feed
points in `signoff/flores_udp.sources.toml` from the bump map.

Where the sign-off command cannot judge an item, the project's own script
under `scripts/` stands in: scan flush, four-state reset and isolation
simulations, MBIST on the final netlist, SLVT share, utilization, the summed
drop and flat timing. Each has a bad case in `tests/cases/` that it fails on.
