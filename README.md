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

The design is **not signed off**. In the second closure round (record
"Closure, second round" under `runs/`) `udp_copy` was rebuilt from synthesis,
with a BIST stage in every macro collar, through the repairing global-route
stage, detailed routing and the eco stage, and signed off whole (run 41): it
fails slack (setup -98.9 ps on the fill port's data into the high descriptor
macro, hold -12.5 ps), electrical (85 slew pins) and clocks (one register and
one clock pin). The top was rebuilt on the closure RTL to its global route
(run 38) and not routed: the walls of register-file macros in its north band
leave 39 overflow and detour a bank select round the partition (-650 ps), so
its sign-off figures are still those of runs 22 and 23. Every miss stands in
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
| clock, `udp_copy` | 1.176 ns at SS, every mode and corner | setup -98.9 ps (func SS, `fill_data` through four hold delay cells into the high descriptor macro's write data, 36 endpoints), hold -12.5 ps (func FF, 2 endpoints) | 34, 41 |
| clock, `flores_udp` | 1.176 ns at SS, every mode and corner | closure RTL at global route: setup -650.0 ps, hold -33.4 ps (run 38, not routed); routed before the closure RTL: setup -1,136.6 ps, hold -137.5 ps, flat timing the same (runs 22, 23) | 38, 23 |
| clock quality | port-register skew 58.8 ps, clock-pin slew 60 ps at TT | `udp_copy` 66.2 ps on one register and 149 ps on one pin (fail; run 30 passed with 55.0 and 48.1 ps); top 62.4 ps and 250 ps (runs 22, 23) | 41 |
| copy bandwidth | at least 214 GB/s | 217.6 GB/s | bench `test=workload`, run 41 |
| first request | at most 14 cycles | 11 cycles | bench `test=first_request`, run 41 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | run 41, CI |
| mutants | the command's bars | `udp_copy` 27 of 30 (control 19 of 20), top 29 of 30 (control 18 of 20) | runs 41 and 30 |
| SLVT share | at most 35% of instances | 4.8% (`udp_copy`), 3.2% (top) | runs 34, 38 |
| outline | 2:1 at 54% starting utilization | 237.06 x 119.61 um die (28,355 um2, the locked goal); 54.5% at placement, 54.2% at the floorplan (miss) | runs 32, 38 |
| IR drop | 3% per rail at 1.25 x peak (0.3% `udp_copy`, 2.1% top at peak) | `udp_copy` 0.09% VDD_TC, 0.10% VSS; top 1.91% VSS, 1.79% VDD (runs 22, 23) (estimates) | 41, 23 |
| power | | 15.1 mW `udp_copy`, 77.8 mW top with it (runs 22, 23), peak workload (estimates) | 41, 23 |
| cells | about 50,000 placed | 41,085 synthesized and 7,299 um2 of cells (`udp_copy`, run 41); top 25,245 after its global-route repair (run 38) | 41, 38 |
| routing | no overflow, no DRC | `udp_copy` 0 global overflow, 0 router violations (run 34); top 39 global overflow (run 38) | 34, 38 |
| DRC, LVS | no class of error beyond a stock block's | `udp_copy` passes both; top stops at the partition's abstract (runs 22, 23), and its M6.AUX.3 markers are traced to the GDS merge and fixed in the finishing stage, not yet seen in a sign-off run | 41 |
| test and power intent | scan through every chain, MBIST, isolation, reset, on the final netlists | `udp_copy` final netlist: scan flush and four-state reset pass; with the top's global-route netlist: MBIST with planted faults in a register-file and a descriptor macro, and four-state isolation with every always-on flop loaded by scan, pass; UPF check passes on the top's global-route database; no final top netlist yet | 34, 38 |
| sign-off | SIGNOFF PASS at both levels | `udp_copy` FAIL: clocks, with slack and electrical open (run 41); top FAIL (runs 22, 23) | 41, 23 |

The `udp_copy` figures come from the flow at commit 9de955a (runs 34 and
41), the top's from commit 9ec16f1 (run 38) and from the first full pass at
commit 618b886 and later (runs 22 and 23).
Figures that rest on the `fakeram7_64x256` and `fakeregfile_128x64` models,
which have a typical timing view only and planning power figures, are
estimates, and so are the power and drop figures. Open items stand in
`signoff/pending`.

## Release

Release 1.0 is not made. Neither level signs off, and a release run
(`signoff run --release`) would list every row of `signoff/pending`: at
`udp_copy` slack, electrical and clocks, at the top every layout, timing and
deck check, and the own checks of flat timing and utilization. The hand-off
views (`make handoff`) build from the finished databases, but the top's
finished database is still that of run 22, before the closure RTL.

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
builds the partition to the end first. For a trial of the top while the
partition is still routed, `VIEW_STAGE=grt` writes those views from the
partition's global-route database instead (run 38 did so); make rebuilds the
top once the finished views are newer.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the flow of `udp_copy` through global placement with its checks,
`signoff run --early` at both levels, and the floorplan check. `make signoff`
takes hours and runs outside CI. `make power-sources` writes the bump feed
points in `signoff/flores_udp.sources.toml` from the bump map.

Where the sign-off command cannot judge an item, the project's own script
under `scripts/` stands in: scan flush, four-state reset and isolation
simulations, MBIST on the final netlist, SLVT share, utilization, the summed
drop and flat timing. Each has a bad case in `tests/cases/` that it fails on.
