First full pass
===============

Both levels were rebuilt from a clean build folder at commit 618b886 and
later, taken through the clock tree, routing and GDS, and run whole through
sign-off (runs 17 to 24). The ECO stage did not finish, so the databases that
sign-off read are the routed ones with fill, without timing repair after
routing. Runs were on 15 cores, with ``udp_copy`` at eight threads and the top
at six.

Partition clock tree (run 17)
-----------------------------

``make cts-udp_copy`` reproduced run 16 exactly: 3,551 hold cells, setup
-0.4 ps and hold -0.9 ps at SS, insertion 307 to 424 ps at SS, on placement
parasitics.

Top clock tree (run 18)
-----------------------

The partition's views were written from its post-tree database, so its
Liberty carries its clock insertion:

.. code-block:: text

   timing_type : min_clock_tree_path;  values("266.70157");
   timing_type : max_clock_tree_path;  values("388.51419");

``udp_copy`` is clocked through the copy-engine clock gate in the top, so the
stage now keeps the partition behind its gate and hangs the gate's clock pin
instead of the partition's. The register-file macros have two clock pins
(``wclk``, ``rclk``), which the first attempt missed, so they had been left to
the tree builder's macro tree. With both taken off, the top's flops have a mean
arrival of 344.6 ps, and the partition's registers (328 ps behind its pin)
needed their pin at 17 ps. Even fed from the ``clk`` port itself, the gate
(ICGx1, RVT) and 86 um of wire bring the pin to 159 ps:

.. code-block:: text

   copy clock from clk, arrives at 159.4 ps, 142.4 ps from its target of 17.0 ps (flop mean 344.6 ps)
   root delay of 5 buffers: flop mean 476.9 ps, partition pin 154.2 ps, its registers 4.8 ps late
   [INFO RSZ-0032] Inserted 847 hold buffers.

The fix is a chain of BUFx12 at the root of the top's register tree, grown one
buffer at a time until the top's flops meet the partition's. Hold cells fell
from 5,409 with the repair stopped (run 15) to 847.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 18
   * - partition registers against the top's mean
     - 123 ps late at the pin, no latency in the view
     - 4.8 ps late
   * - hold cells
     - 5,409, stopped (RSZ-0060)
     - 847
   * - setup worst, SS
     - -80 ps
     - +9.8 ps
   * - hold worst
     - -411 ps
     - -0.9 ps SS, -3.5 ps FF

Routing (runs 19 and 20)
------------------------

At the adjustment of 0.3 with 30 extra iterations, the global route of
``udp_copy`` ended with 23 overflow on M4 and M6, and the stage stopped with
GRT-0116. At the platform's 0.25 with 50 iterations it was clean. The top kept
90 overflow (M3 17, M4 26, M5 15, M6 24, M7 8) and went on to detailed routing
with ``-allow_congestion``. Both detailed routes converged:

.. list-table::
   :header-rows: 1

   * - pass
     - ``udp_copy`` violations
     - top violations
   * - 0
     - 23,173
     - 13,126
   * - 1
     - 5,278
     - 3,092
   * - 2
     - 4,189
     - 2,545
   * - 3
     - 196
     - 134
   * - 4
     - 3
     - 16
   * - 5 and 6
     - 1
     - 1
   * - 7
     - 0
     - 0

The route stage took 62 minutes for ``udp_copy`` and 69 for the top. The
technology LEF has no antenna rules, and ``check_antennas`` finds nothing.

Timing read in the routing session was wrong: ``fill_ready`` showed
-1,240.8 ps there and +372.0 ps in a fresh session, because the port budgets'
reference pins had lost their clock arrival. The stage no longer reports
timing.

Extraction in the flow
----------------------

The ECO stage's first runs saw no setup miss where sign-off read -167.5 ps. Two
faults in the flow's extraction were the cause, found on the net into
``wd_in[142]`` of the high descriptor macro:

.. code-block:: text

   Found 47156 unannotated drivers.
    Wire capacitance: 0.00          (flow, two corners loaded)
    Wire capacitance: 54.61         (after the fix)
   u_desc_table.u_bank_high.u_macro/wd_in[142] (fakeram7_64x256) 1504.8 1672.8 -168.0 (VIOLATED)

With two corners loaded, ``extract_parasitics`` annotated no net at all, and
the technology LEF has no via resistance. The flow now sets the platform's cut
resistances, writes the extracted SPEF and reads it back for each corner; its
worst slacks then equal sign-off's (setup -168.0 ps, hold -51.6 ps).

ECO stage
---------

With correct parasitics the stage inserted 110 buffers on 173 slew
violations, repaired 311 setup endpoints, and sized cells for hold. The
resizer inserted no hold cell (RSZ-0064, -73.1 ps cut to -24.5 ps by sizing), so
the stage adds one HB delay cell in front of each endpoint still short. The
incremental detailed route then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_desc_table.entry_valid\[63\]$_SDFFE_PP0P_/SE does not have access point

The pin belongs to an untouched cell beside a new one. A second try removed
the wires of every cell within a micron of a changed one as well. That took in
the scan-enable and clock nets, whose guides the incremental global route does
not rebuild, and the first detailed-routing pass ended with 326,220 violations,
so the run was stopped. A third try kept one free site on each side of every
new or resized cell while they were legalized, and stopped with DRT-1231 on the
same ``SE`` pin, so the blocked access does not come from an abutting new cell.
The stage now captures the router's messages, and on DRT-1231 removes the
wires of the nets whose pins it names and routes again, up to three times, as
an ECO on a routed block needed elsewhere. Its one run stopped at a wrong call
of the capture before routing. The call was mended and tried on a stand-in
command that raises the same message, not yet on the design.

Whole sign-off runs (runs 21 and 22)
------------------------------------

The pictures of the routed levels (``doc/flores_udp_routed.png``,
``doc/udp_copy_routed.png``, M2 to M7) are drawn by ``make pictures`` from the
GDS that these runs read.

``udp_copy`` (run 21) passes lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions. The top
(run 22) passes lock, design, bench, coverage, mutants, size, equiv, rtl,
structure, crossings, placement, grid, routing, antenna, corners, parasitics,
sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - ``udp_copy`` (run 21)
     - ``flores_udp`` (run 22)
   * - die
     - 209.952 x 74.79 um
     - 237.06 x 119.61 um, 28,355 um2
   * - placed cells
     - 46,072
     - 24,829
   * - utilization
     - 68.1%
     - 77.7% (partition as a macro)
   * - wire, vias
     - 371,019 um, 569,673
     - 269,909 um, 339,896
   * - router violations
     - 0
     - 0
   * - setup worst
     - -167.5 ps (func SS)
     - -1,136.6 ps (func SS)
   * - hold worst
     - -51.6 ps (func FF)
     - -137.5 ps (func FF)
   * - clock latency, skew
     - 357 ps, 121 ps
     - 462 ps, 135 ps
   * - port-register skew
     - 73.1 ps (limit 58.8)
     - 64.1 ps (limit 58.8)
   * - power
     - 15.0 mW (11.7 mW macros), estimate
     - not measured
   * - static drop
     - 0.17% on VDD_TC (limit 0.3%), estimate
     - not measured

What failed, with its figure, stands in ``signoff/pending``. The top's misses
have three causes. No ECO ran on it. The partition's views were rewritten from
its finished database after the top's clock tree, so the abstract in the top's
database differs from the LEF in 13 implant-layer obstructions, and drc and lvs
stop at ``udp_copy is not drawn as in its library``. The final netlist fails
every gate-level run (operand data of another cycle, ``fill_ready`` held low)
while the synthesized netlist passes and equiv proves them equal, so power and
drop were not measured. The testbench writes the ``iss_*`` inputs from class
tasks, and Verilator 5.046 does not order the logic that reads them after such
writes. In the final netlist the gate ``reset_sync.q & iss_valid`` feeds a scan
flop whose next state reads D three times, so it stays a separate net and is
updated only after the flops, and ``issue.i_valid`` takes ``iss_valid`` a cycle
late; the first packet lost is the one that starts the copy-engine clock. With
every scan flop's next state rewritten as ``scan_en ? SI : D`` in a copy of the
flattened netlist, all twelve runs pass. The testbench now drives every input from
a module process, as it already did for the TAP pins, and all 96 gate-level
runs (12 tests, three random starts and all ones, on both netlists) pass on the
run 22 netlist with unchanged RTL figures. The top's drc
also shows 18 markers of M6.AUX.3 (M6 may not bend) at about (145.3, 78.4) um,
not yet traced.

The top's structure check passes. ``udp_copy``'s lists 8 constant walker-number
outputs and 65 operand bits that the copy engine never reads (alignment bits,
address bits above 256 KB, and the undefined flag bits). These now have
``[[allow]]`` entries with their reasons, not yet rerun.

Second top run (run 23)
-----------------------

With the testbench fix, the top was run whole again with ``--record`` on the
same database (``runs/signoff.csv`` holds the figures that the command wrote).
Gatesim (24 of 24), power, ir, placement, structure, grid and every timing
constraint check now pass as well:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1132 s
   note: each udp_copy counts with the 15.01 mW of its own run
   note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 128 points of power.sources; VDD_TC at the 48 points of power.sources
   SIGNOFF FAIL flores_udp (not signed off): 20 passed; failed: power, ir, record; open: macros, drc, lvs, slack, clocks, electrical, levels

The three failures are pending rows with nothing left under them, since
removed. Power is 77.8 mW at the top, of which 68.8 mW are the macros'
planning figures, and the static drop is 1.91% on VSS and 1.79% on VDD against
2.1% (estimates). Added to the partition's, the drop is 2.08% on VSS, 1.79% on
VDD and 0.39% on VDD_TC against 2.4% at the measured power, which is 3% at 1.25
times peak.

Second partition run (run 24)
-----------------------------

``udp_copy`` was run whole again with ``--record`` on the same database, after
the ``[[allow]]`` entries for its constant and unread pins. Structure now
passes, and the run ends with every check passed but slack, clocks and
electrical, with the figures of run 21:

.. code-block:: text

   note: constant outputs that are listed: 8
   note: unread inputs that are listed: 65
   SIGNOFF FAIL udp_copy (not signed off): 23 passed; failed: structure, record; open: slack, clocks, electrical

Structure and record failed only on their pending rows, since removed.

Own checks on the final netlists
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - pass: 20 chains and 7,391 cells in ``udp_copy``, 30 chains and 10,612 cells in the top, 744 shifts
   * - reset, four-state
     - pass at both levels (127 core and 8 ``tck`` cycles after reset at the top)
   * - MBIST
     - pass, with a planted fault caught in the high descriptor macro
   * - isolation, four-state
     - pass after the bench fix below (674 cycles, 3,221 always-on flops compared); fails as it should with a walker's valid clamp held open
   * - utilization
     - fail: 57.6% of the top's core after the trees and routing (54.1% at placement)
   * - SLVT share
     - pass: 4.4% of 70,901 instances
   * - summed drop
     - pass: VSS 2.08%, VDD 1.79%, VDD_TC 0.39% against 2.4% (run 23 with run 21)
   * - UPF on the database
     - fail: 252 clamps no longer take the partition's output on their data pin; the placed database passes, the post-tree one fails
   * - flat timing
     - fail in every mode and corner: setup -1,136.6 ps and hold -52.2 ps at SS (shift meets setup, +575.9 ps); the partition's registers 89.6 ps behind the top's at SS, 43.8 ps at TT, 18.8 ps at FF

The isolation check first failed in every cycle from 85.8 ns with "a control
output is unknown", while every output was 0 in both runs. Icarus 13 reads
stale bits above the width of a concatenation passed to ``$isunknown``, so the
bench now tests each control output alone. A clock-to-output delay on every
flop model changed nothing, so the clock tree is not the cause.

Timing repair in the top's clock-tree stage put buffers between the
partition's output pins and their clamps, so always-on cells take the
unpowered outputs before the clamps do. The four-state isolation simulation
still passes, since the clamps hold their outputs, but the UPF check on the
database fails. Those nets must be held dont_touch from placement on.

In flat timing the partition's registers arrive 89.6 ps after the top's at SS,
where the clock-tree stage estimated 4.8 ps. The copy-engine clock gate (ICGx1,
RVT) drives 30 um of routed wire to the partition's pin, and the partition's
views were written from its finished database after the top's tree was built.

Not done in this pass: the ECO on either level, and the top rebuilt on the
partition's final views.
