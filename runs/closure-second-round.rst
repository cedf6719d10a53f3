Closure, second round
=====================

This round rebuilt ``udp_copy`` from synthesis with a stage flop set in every
BIST collar, and took the global-route stage from its first form to one that
hands detailed routing a repaired database. Runs were on 15 cores, with
routing at 12 threads and the other stages at 8 (trial runs at 4).

BIST stage of every collar
--------------------------

The first round registered the BIST bus in every collar, but synthesis merged
the stage flops of collars with the same inputs. In the top one set of 12
flops drove all eight register-file banks again, and in ``udp_copy`` only
``bist_select_q`` was kept per bank:

.. code-block:: text

   7 \regfile.bank.copy_a.bist_addr_q$_DFF_P_        (one set for eight banks)
   1 \u_desc_table.u_bank_low.bist_select_q$_SDFF_PP0_  (the rest shared with u_bank_high)

``opt_merge`` shares cells with equal inputs, and a ``keep`` on the signal
keeps the wire only. Synthesis now sets ``keep`` on the flops that drive the
collars' ``bist_*_q`` signals before the first optimization. The top has 84
more flops (3,324) and every bank its own set; ``udp_copy`` has its two sets.

.. list-table::
   :header-rows: 1

   * - synthesis
     - flops before
     - flops after
     - cells after
   * - ``flores_udp``
     - 3,240
     - 3,324
     - 24,189
   * - ``udp_copy``
     - 7,403
     - 7,414
     - 41,087

Global-route stage
------------------

Run 31 took the top's database of run 28 (post-tree, on run 25's partition
views) through the stage as it was at the start of the round. The first route
gave the same result as run 28:

.. code-block:: text

   global route     overflow 42, setup SS -920.3 ps (regfile.bank[0].copy_a.u_macro/raddr_in[3]), hold FF -400.8 ps (tap.trst_sync_n$_DFF_P_/SI), endpoints missing setup 118, hold 573

The overflow lies over bank 2's copy A (x 145 to 156 um, y 80 to 117 um),
all of it horizontal. Over a register-file macro only M6 runs east and west,
and the M6 straps of the top's grid (0.288 um at a 2.16 um pitch, needed for
the drop at the macros) take about a third of its tracks. The eastern wall
carries the read and write data of banks 2 and 3 and the traffic between the
pipe and the east strip. The run was stopped after 45 minutes in the first
legalization after ``repair_design``.

Run 32 rebuilt ``udp_copy`` from synthesis. Its global-route stage stopped in
legalization after ``repair_timing`` with signal 11:

.. code-block:: text

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   6# dpl::Opendp::updateDbInstLocations()

The repair ran between two incremental routing windows, so the router did not
know the nets that it added, and the legalization's callback reached one of
them. Every repair now runs inside the window. Run so (run 33), the stage
gave:

.. code-block:: text

   global route     overflow 0, setup SS -46.0 ps (u_desc_table.u_bank_high.u_macro/wd_in[151]), hold FF -95.4 ps (u_desc_table.u_bank_low.u_macro/wd_in[164]), endpoints missing setup 129, hold 818
   repair_design    overflow -, setup SS -24.1 ps (walk_data[245]$_SDFF_PP0_/D), hold FF -61.2 ps (u_start_address.stage1_carry[208]$_DFF_P_/SI), endpoints missing setup 128, hold 602
   repair_timing    overflow -, setup SS -50.1 ps (u_desc_table.u_bank_high.u_macro/wd_in[10]), hold FF -40.2 ps (u_start_address.stage1_carry[193]$_DFF_P_/SI), endpoints missing setup 130, hold 1
   delay cells inserted by endpoint: 1
   second round     overflow -, setup SS 0.1 ps (u_desc_table.u_bank_high.u_macro/wd_in[28]), hold FF 1.6 ps (u_start_address.stage1_base[7]$_DFF_P_/D), endpoints missing setup 0, hold 0
   cells added 1464
   final route      overflow 0, setup SS -90.4 ps (u_desc_table.u_bank_high.u_macro/wd_in[34]), hold FF -70.9 ps (u_desc_table.u_bank_low.u_macro/wd_in[133]), endpoints missing setup 33, hold 400
   detailed routing must not start

The second round met both setup and hold on the incrementally rerouted nets.
The whole global route at the end of the stage, there to give an overflow
figure, routed every net afresh and undid the repair. The stage now hands the
routes of its last incremental pass to detailed routing and takes the overflow
from that pass (an incremental pass that warns of congestion counts as an
overflow). Run 34 gave the same figures up to the second round, with the
verdict that detailed routing may start (overflow 0, setup 0.1 ps, hold
1.6 ps, 1,464 cells added).

In the top, the incremental window makes the resizer reroute each net that it
asks about, and with congestion each reroute goes through the router's maze
stage (a stack taken 30 minutes into run 36, a trial of the windowed stage on
run 28's database, ended in
``Resizer::resizeToTargetSlew``, ``EstimateParasitics::ensureWireParasitic``,
``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::mazeRouteMSMD``). Where
the first route overflows, the stage therefore repairs on that route's
parasitics, legalizes, and routes the whole placement again.

Repair outside the windows was no cure by itself (run 37, a trial on the
same database): each delay cell that hold repair inserted made the router
run again (``RepairHold::makeHoldDelay``, ``EstimateParasitics::updateParasitics``,
``GlobalRouter::updateDirtyRoutes``), and hold repair had not ended after 40
minutes. With overflow, hold repair now reads placement parasitics.

A trial of the top placed at a target density of 0.50 instead of 0.60, routed
before the clock tree (run 35), gave 2,241 overflow against run 28's 42 after
the tree. The two are not comparable (no clock tree, no repair), so nothing was
concluded from it, and the density stays at 0.60.

Top level on the new partition (run 38)
---------------------------------------

Run 38 rebuilt the top from synthesis on views written from run 34's
global-route database (``VIEW_STAGE=grt``, global-route parasitics), so that
the top could start while the partition was routed. The floorplan holds
54.2% (the cells grew with the collar flops), the clock tree needed 923 hold
cells and put the partition's registers 12.6 ps ahead of the top's. The
global-route stage gave:

.. code-block:: text

   global route     overflow 39, setup SS -1079.3 ps (alu.b[43]$_DFF_P_/D), hold FF -30.2 ps (arbiter.g_walker[2].u_queue.tail_data[76]$_DFFE_PP_/D), endpoints missing setup 135, hold 210
   cells added 142
   final route      overflow unknown, setup SS -650.0 ps (alu.b[60]$_DFF_P_/D), hold FF -33.4 ps (arbiter.g_walker[2].u_queue.tail_data[76]$_DFFE_PP_/D), endpoints missing setup 104, hold 288
   detailed routing must not start

The overflow of the whole route after repair is unknown because that route
ran without ``-verbose`` and printed no table, only GRT-0115. The worst path is
a bank select of the issue stage through a chain of repair buffers that
circles the die:

.. code-block:: text

   place2154  (167.2, 99.1)   wire3245  (221.4, 77.8)   wire3244  (220.0, 20.0)
   wire3243   (137.5, 78.0)   wire3242  (2.6, 1.4)      wire3241  (1.2, 57.5)
   place2152  (59.5, 88.6)    795 ps on the wire from wire3242 to wire3241

``issue.r_bank_b[0]`` sits in bank 2's channel and drives the read-data
selection in both groups of banks, so its net must cross the walls of
macros. With the walls full, the global route took it round the partition
through the east and west strips, and ``repair_design`` buffered the detour
as routed. The legalization after the repair also moved cells up to 77.1 um.
Detailed routing was started against the verdict, as the top's settings allow,
and stopped, since it could only reproduce the detour.

Two trials of the first route on run 38's post-tree database looked for a
router setting that keeps such nets straight (runs 39 and 40). The
``-use_cugr`` router finished in about five minutes with 20,910 wire overflow
(worst setup -773.9 ps, at ``regfile.bank[3].copy_a.bist_fail``), so it does
not help here. ``-critical_nets_percentage 10`` gave exactly the default
result (overflow 39, setup -1,079.3 ps), so it changed nothing without timing
data in the router.

What the top needs next is more horizontal capacity across the walls or fewer
nets that must cross them: the bank-select and read-data nets of the two
groups, and the traffic between the pipe and the east strip. That is a change
of the floorplan or of where the read-data selection sits, to be judged at
global route before any detailed route.

ECO routing
-----------

The eco stage now ends after its repair and legalization and saves the
placement (``eco_placed``). A session of its own routes it incrementally,
keeping every untouched wire, and on DRT-1231 removes the named pin's net
wires and tries again, up to four times. If that session fails, make routes
the whole ECO placement again on the kept guides, without a fresh global
route, whose moved nets undid the repair of run 29. A probe on run 25's
database showed that the guides survive in the database and that an
incremental route gives a new net its guides.

``udp_copy`` from synthesis to sign-off (runs 34 and 41)
---------------------------------------------------------

Detailed routing of run 34 took 50 minutes at 12 threads (26,805 violations
after the first pass, 0 after the last). On the routed database the eco stage
read setup -47.0 ps at SS (``u_bank_low`` write data) and hold +0.7 ps at FF,
added 174 cells and changed the pins of 459 nets. Its incremental route, the
first from a saved ECO placement, went wrong at once:

.. code-block:: text

   Completing 70% with 1361690 violations.
   Completing 80% with 1868458 violations.

It was stopped there, and the stage's fallback routed the whole ECO placement
again on the kept guides (21,517 violations after the first pass, 0 after the
last, 64 minutes). Why the incremental route read the routed database so
differently from the probe on run 21's copy, which routed clean from 10,733
violations, was not found.

Run 41 signs off the finished ECO database with ``--record``:

.. code-block:: text

   fail setup/func/SS: -0.098946 ns (at least 0), fill_data[5] to u_desc_table.u_bank_high.u_macro/wd_in[5]; 36 of 15377 endpoints miss, by 1.37 ns in all
   fail hold/func/FF: -0.012464 ns (at least 0), base[29]$_DFF_P_/QN to u_start_address.stage1_base[29]$_DFF_P_/D; 2 of 15377 endpoints miss, by 0.0195 ns in all
   fail slew/func/SS: 85 pins over; worst _70041_/B 0.6104 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.066231 ns (at most 0.0588), u_start_address.stage1_stride[35]$_DFF_P_/CLK at 0.4027, mean 0.3364; 1 of 3675 port registers over
   fail slew/func/TT: 149.37 ps (at most 60), u_desc_table.u_bank_high.bist_addr_q[4]$_DFF_P_/CLK; 1 of 7414 pins over
   SIGNOFF FAIL udp_copy (not signed off): 24 passed; failed: clocks; open: slack, electrical

The worst setup path is the fill port's data through four HB4 delay cells
(375 ps, inserted for hold at the fast corner) and a BUFx3 driving 45.7 fF
into the high macro's write data:

.. code-block:: text

     1    1.7340    0.0414    0.0885    0.9259 v hold7007/Y (HB4xp67_ASAP7_75t_L)
     1    0.9228    0.0305    0.0874    1.0133 v hold3186/Y (HB4xp67_ASAP7_75t_L)
     1    1.8421    0.0431    0.0930    1.1062 v hold7008/Y (HB4xp67_ASAP7_75t_L)
     3    2.8673    0.0554    0.1057    1.2120 v hold3115/Y (HB4xp67_ASAP7_75t_L)
     1   45.6585    0.1018    0.0328    1.3734 v wire8130/Y (BUFx3_ASAP7_75t_SL)
                    0.3711    0.1653    1.5388 v u_desc_table.u_bank_high.u_macro/wd_in[5] (fakeram7_64x256)

The fill data arrive 470 ps after the mean register clock and may change at
that clock at the fast corner, and the macro needs 50 ps of hold, so each bit
carries delay cells that its setup path cannot afford. This is the class for
the next round: the hold that the fill port's data need at the macro against
the setup they need, with the clock of the high macro and the bypass
placement as the levers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 30
     - run 41
   * - setup, func SS
     - -63.9 ps, 197 endpoints
     - -98.9 ps, 36 endpoints, TNS -1.37 ns
   * - hold, func FF
     - -28.2 ps, 25 endpoints
     - -12.5 ps, 2 endpoints
   * - slew over 320 ps, SS
     - 178 pins
     - 85 pins
   * - port-register skew, SS
     - 55.0 ps (passes)
     - 66.2 ps on one register (fails)
   * - clock-pin slew, TT
     - 48.1 ps (passes)
     - 149 ps on one pin (fails)
   * - drop, VDD_TC and VSS
     - 0.10%, 0.10%
     - 0.09%, 0.10% (estimates)
   * - power
     - 15.1 mW
     - 15.1 mW (estimate)
   * - wire
     - 381,058 um
     - 384,200 um
   * - cell area
     - 7,214 um2
     - 7,299 um2

DRC, LVS, equivalence, the bench on the netlist, coverage, mutants (27 of 30
caught, survivors 1, 4 and 11, and 97 among the control mutants), IR and
the rest pass. The own checks were run on
this round's netlists: scan flush of ``udp_copy`` (20 chains, 7,414 cells,
longest 371) and its four-state reset pass on the final netlist of run 34;
MBIST of all ten macros with the planted faults passes on that netlist with
the top's netlist written from run 38's global-route database; four-state
isolation (1,001 traffic cycles) passes on that top netlist; and the UPF check
passes on run 38's global-route database. None of these is the final top
netlist, which does not exist yet.

Make bookkeeping
----------------

The last two changes to the global-route stage (hold repair on placement
parasitics where the first route overflows, and the congestion table of the
whole route on that branch, whose figure run 38 lacked) came after run 34's
global route, on a branch that ``udp_copy`` does not take. The stamp of that stage was
renewed and the later stages' results touched in order, so that make keeps
run 34's database. A clean build runs the stage as committed.

