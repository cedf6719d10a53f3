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

The design is **not signed off**. One `make signoff` from a clean checkout
of commit 7db0b30 built both levels to GDS and ran their sign-offs and the
own checks (record "Sign-off from a clean checkout" under `runs/`, runs 103
to 106). `udp_copy`'s sign-off (run 105) gives SIGNOFF PASS, with setup
+3.5 ps, hold +9.5 ps and a drop of 0.10%. The top's sign-off (run 106)
meets setup (+7.7 ps) and hold (+3.2 ps) in every mode and corner and
passes every check but the drop at the register files, 2.52% against the
top's 2.1% share, which the locked limits reach by adding the
specification's 2.0 mW per register file to the model's own 4.7 mW. Every
own check passes but the figures check, on the starting utilization (54.37%
against 54%) and the summed drop. Three cores reaching into the die's
margin brought the starting utilization to 53.6% and 53.8% but overflowed
at global route (record "Closure, tenth round"), so the frozen floorplan
stands. Both builds match the tenth round's runs 96 and 98 report for
report. Every miss stands in `signoff/pending` with its figure and cause.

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
| clock, `udp_copy` | 1.176 ns at SS, every mode and corner | meets in every mode and corner: setup +3.5 ps (func SS), hold +9.5 ps (FF) | 103, 105 |
| clock, `flores_udp` | 1.176 ns at SS, every mode and corner | meets in every mode and corner: setup +7.7 ps (SS), hold +3.2 ps (FF); flat timing of both levels: setup +9.2 ps, hold +1.5 ps, boundary step 3.1, 0.1 and -1.4 ps at SS, TT and FF | 104, 106 |
| clock quality | port-register skew 58.8 ps, clock-pin slew 60 ps at TT | both levels pass; skew 40.5 ps (`udp_copy`) and 39.9 ps (top), clock-pin slew 45.6 and 46.0 ps | 105, 106 |
| copy bandwidth | at least 214 GB/s | 217.6 GB/s | bench `test=workload`, runs 105, 106 |
| first request | at most 14 cycles | 11 cycles | bench `test=first_request`, runs 105, 106 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | runs 105, 106, CI |
| mutants | the command's bars | `udp_copy` 28 of 30 with one set aside (control 19 of 20), top 29 of 30 (control 18 of 20); the survivors are argued in the specification's Verification section | 105, 106 |
| SLVT share | at most 35% of instances | 4.7% (`udp_copy`), 3.0% (top), 4.1% over both | 103, 104 |
| outline | 2:1 at 54% starting utilization | 237.06 x 119.61 um die (28,355 um2, the locked goal); 54.37% at placement (miss), 59.0% at the end; 53.6% and 53.8% with larger cores that overflowed at global route | 97, 100, 101, 104, 106 |
| IR drop | 3% per rail at 1.25 x peak (0.3% `udp_copy`, 2.1% top at peak) | `udp_copy` 0.10%; top 2.52% VDD, 2.38% VSS with each register file judged at 6.7 mW, where the specification takes 2.0 mW; summed over both levels VDD 2.52% and VSS 2.48% against 2.4% at the measured power (estimates) | 105, 106 |
| power | | 15.0 mW `udp_copy`, 77.8 mW top with the partition, peak workload (estimates) | 105, 106 |
| cells | about 50,000 placed | 41,085 synthesized and 48,001 cells in the final netlist with 7,331 um2 (`udp_copy`); top 26,492 cells and 3,597 um2; 74,493 over both levels | 103, 104 |
| routing | no overflow, no DRC | 0 global overflow and 0 router violations at both levels | 103, 104 |
| DRC, LVS | no class of error beyond a stock block's | both pass at both levels | 105, 106 |
| test and power intent | scan through every chain, MBIST, isolation, reset, on the final netlists | scan flush and four-state reset pass on both final netlists; MBIST with planted faults in a register-file and a descriptor macro passes; four-state isolation with every always-on flop loaded by scan passes; the bench (`gatesim`) passes on both final netlists; the UPF check passes on the top's final database | 103 to 106 |
| sign-off | SIGNOFF PASS at both levels | `udp_copy` PASS; top OPEN on ir alone, its limit row | 105, 106 |

The figures of runs 103 to 106 come from one `make signoff` of commit
7db0b30 from a clean checkout, whose flow, constraints and RTL are those of
the release and of commit 52b86ab (runs 96 to 102). Figures that rest on the `fakeram7_64x256` and `fakeregfile_128x64` models,
which have a typical timing view only and planning power figures, are
estimates, and so are the power and drop figures. Open items stand in
`signoff/pending`.

## Release

Release 1.0 is commit 7db0b30, built from the databases of runs 96 and 98,
and it is **not signed off**. One `make signoff` of that commit from a clean
checkout (runs 103 to 106) built the same databases and gave the same
verdicts. `udp_copy` signs
off. The top is open on the drop at the register files, a limit row whose
locked power table judges each register file at 6.7 mW where the
specification takes 2.0 mW, and the own checks of starting utilization
(three larger cores tried, runs 97, 100 and 101) and the summed drop stay
failed. A release run (`signoff run --release`) would list those rows of
`signoff/pending`. The hand-off views (`make handoff`) were built from the
finished databases of runs 96 and 98 and the parasitics of runs 99 and 102,
and `make check-timing-model` passes on them. The margins note
(`doc/margins.rst`, written by `scripts/margins_note.py`) gives the figures
of runs 96 to 102, and the integration notes give what the chip must hold.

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
drop and flat timing. The bad cases in `tests/cases/` run under `make
ci` (the floorplan check), `make check-test-cases`,
`check-isolation-cases` and `check-upf-cases`, each
expecting its check to fail for its own cause. Utilization and flat timing
have no bad case there, and their failures were seen on the design's own
databases (records "Closure, third round" and "Closure, tenth round").
