Closure, sixth round
====================

This round took ``udp_copy``'s port-register skew at its cause in the tree
stage, built ``udp_copy`` again from the tree, and worked on the top's
global-route stage, which had stopped run 62, so that the top could be built
on the partition with the facing descriptor macros. The top was not built in
this round. Runs were on 15 cores, with routing at 12 threads and the other
stages at 8 (trials at 6 or 8).

Late branches in ``udp_copy``
-----------------------------

Sign-off counts as port registers of ``udp_copy`` the 3,678 registers that
any port reaches, ``tc_reset`` included, and holds each within 58.8 ps of
their mean. The tree of run 60 left the latest 71.2 ps after the mean at SS
on placement parasitics, and sign-off read 68.5 ps on 27 registers (run 61).
The tree stage already hangs a branch whose registers arrive more than 40 ps
after the mean from a net higher up the same tree, but only in a level with a
partition. It now does so in ``udp_copy`` too. In run 63 one branch of 52
registers moved from 40.0 to 12.3 ps after the mean, and the latest register
(``g_walker[3].u_walker.need_step``, the same one that sign-off named) came
in from 71.2 to 33.4 ps after the mean of 324.9 ps. The tree stage's hold
repair gave 2,842 delay cells (2,840 in run 60).

Port reference on the route
---------------------------

The port budgets count from the register nearest the mean arrival, which the
SDC picks when it is read. The global-route stage read it with the database,
before any parasitics, so it now reads the SDC again once the first route's
parasitics are in. In ``udp_copy`` (run 63) the first route then showed 21
endpoints short of hold and the stage passed after one window:

.. code-block:: text

   global route     overflow 0, setup SS -29.9 ps (u_desc_table.g_slot[0].u_slot_gate.u_icg/ENA), hold FF -14.6 ps (u_start_address.command_coord[134]$_DFF_P_/D), endpoints missing setup 84, hold 21
   repair_timing    overflow -, setup SS 1.1 ps (g_walker[3].u_walker.u_fixed_gate.u_icg/ENA), hold FF 3.3 ps (u_start_address.command_coord[152]$_DFF_P_/D), endpoints missing setup 0, hold 0
   final route      overflow 0, setup SS 1.1 ps (g_walker[3].u_walker.u_fixed_gate.u_icg/ENA), hold FF 3.3 ps (u_start_address.command_coord[152]$_DFF_P_/D), endpoints missing setup 0, hold 0
   detailed routing may start

The top's global route on run 62's tree (runs 65 to 68)
-------------------------------------------------------

Run 62 had stopped at the top's global-route stage with an incremental route
that ended in congestion. Four trials took the stage again on run 62's tree
(on run 60's views, 6 threads), each changing one cause found in the one
before. The first route is the same in all of them: no overflow after 13 of
its extra iterations, 292,167 um, setup -58.7 ps at SS and 132 endpoints short
of hold at FF (206 with the reference read again on the route). Of those
hold misses 105 are arbiter queue registers fed from ``copy/walk_data``, and
the worst (-20.7 ps) is a scan path from the TAP into
``bypass.select_early``. A probe on that route, outside any window, showed
the resizer repairing all but four of them (-15.0 ps at
``regfile.bank[2].copy_a.bist_addr_q[3]``).

.. list-table::
   :header-rows: 1

   * - run
     - port reference
     - legalization in the windows
     - hold endpoints within 5 ps
     - after the hold repair's window
   * - 65
     - read again on the route
     - every cell
     - 438
     - 6,877 um moved (up to 47.4 um), incremental route congested, whole route still over at iteration 36, stopped
   * - 66
     - as read with the database
     - every cell
     - 351
     - 2,275 um moved (up to 38.3 um), incremental route congested, whole route 295 overflow in 13 min, stopped
   * - 67
     - read again on the route
     - new and resized cells
     - 438
     - 422 cells, 5,267 um (up to 46.8 um), incremental route with 11,956 congested cells, stopped
   * - 68
     - as read with the database
     - new and resized cells
     - 351
     - 335 cells, 1,792 um (up to 37.5 um), incremental route with 138 congested cells, whole route 301 overflow in 12 min, stopped

Every congested cell of these routes lies in the west strip at the top end of
the fill pins, on the nets of the fill ports, the fill registers and their
delay cells, with the horizontal capacity at the partition's edge taken to
zero by its abstract:

.. code-block:: text

   Horizontal 7.4100 30.2100 capacity:0 usage:1 overflow:1 net:fill_data[33]
   M2  278796  111894  40.13%  2 / 0 / 42
   M3  306416  125520  40.96%  0 / 4 / 134
   Total  1427062  436481  30.59%  6 / 9 / 301

The whole route after the repair laid 307,296 um where the first had laid
292,167 um, for 335 new and resized cells, because the hold repair's cells
found no site near their pins: the west strip holds 1,428 cells west of the
partition, among them the 265 fill registers and 265 delay cells, and the
east strip holds the arbiter. Keeping the other cells in place (runs 67 and
68) took the incremental route from thousands of congested cells to 138 but
did not clear them. The top keeps both settings of run 68 (the reference as
read, and only new and resized cells legalized), and neither closes the stage
by itself.

The late arbiter registers
--------------------------

The worst arbiter hold miss shows the cause. On the first route at FF the
leaf ``clkbuf_leaf_180_clk_regs`` adds 101.5 ps, and its registers see the
clock at 282.3 ps against a mean of 190 ps:

.. code-block:: text

    17.5  179.8 ^ wire2255/Y (BUFx16f_ASAP7_75t_SL)
   101.5  281.3 ^ clkbuf_leaf_180_clk_regs/Y (BUFx8_ASAP7_75t_L)
     0.9  282.3 ^ arbiter.g_walker[0].u_queue.tail_data[103]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   -19.1   slack (VIOLATED)

``wire2255`` stands at (165.1, 78.0) um, on the first row north of the
partition, and drives the 17 leaf buffers of the east strip's queues, whose
centre lies 113 um away. Thirteen of the top's clock buffers have a load more
than 60 um away, nine of them on that row. The tree builder places a buffer on its tree's
topology, which falls on the partition, and the legalizer puts it on the
nearest row. The placement estimate counts the wire to the loads straight and
shows nothing late, so the tree stage's late-branch step does not see it.

The tree stage now moves a clock buffer with two or more loads to their
centre where that lies more than 40 um away and the loads lie closer together
than that, once after the builder and again after the clock nets' repair, so
that the length is carried by one wire with one load. Three trials took the
tree and global-route stages again on run 62's placement (runs 69 to 71). In
runs 69 and 70 every such buffer moved, whatever the spread of its loads, and
``clkbuf_4_11__f_clk_regs``, whose 18 loads lie on both sides of the die,
took the fill registers' clock through two repair buffers to 312.0 ps at FF
against 199.5 ps at the port reference (run 70's tree, placement
parasitics). Run 70 left out the second move. Run 71 keeps a buffer whose
loads spread further than it stands from them, and moved four of the tree's
buffers and then ``wire2255`` (84.5 um, to 17 loads that span 38.8 um):

.. list-table::
   :header-rows: 1

   * - first global route
     - run 62's tree
     - run 69
     - run 70
     - run 71
   * - setup SS
     - -58.7 ps
     - -55.1 ps
     - -37.5 ps
     - -63.5 ps
   * - hold FF
     - -20.7 ps
     - -96.6 ps (``beat_valid``)
     - -41.7 ps (``beat_valid``)
     - -21.8 ps
   * - endpoints short of hold
     - 132
     - 303
     - 32
     - 47

In run 71 the hold repair's window held 82 endpoints within its margin and
legalized 92 um in all (11.3 um at most), the incremental route that followed
ended without congestion, and the second round put a delay cell at each of
the 20 endpoints left. The stage's verdict passed for the first time on the
turned partition:

.. code-block:: text

   global route     overflow 0, setup SS -63.5 ps (arbiter.g_walker[0].u_queue.head_data[104]$_SDFFE_PP0P_/D), hold FF -21.8 ps (bypass.select_e1[2]$_DFF_P_/SI), endpoints missing setup 125, hold 47
   repair_timing    overflow -, setup SS 1.6 ps (bypass.w_data[62]$_DFF_P_/D), hold FF -23.5 ps (tap.control[2]$_SDFFE_PP0P_/SI), endpoints missing setup 0, hold 20
   delay cells inserted by endpoint: 20
   final route      overflow 0, setup SS 1.6 ps (bypass.w_data[62]$_DFF_P_/D), hold FF 0.0 ps (tap.dr_shift[1]$_DFFE_PP_/D), endpoints missing setup 0, hold 0
   detailed routing may start

The moved buffers change ``udp_copy``'s tree too. A tree-stage trial on run
63's placement moved four of its buffers and left the latest register 40.6 ps
after the mean at placement (33.4 ps without the move). ``udp_copy``'s
databases stay those of run 63, from commit c79d50d, and make is told not to
remake its tree, global-route and eco databases (``-o``) until it is built
again.

The top on run 63's views (run 72, stopped)
-------------------------------------------

Make then took the top from synthesis on the views of run 63, with commit
34ef05d, and ``-o`` on ``udp_copy``'s tree, global-route and eco databases.
The placement came out different from run 62's on the new views, and the tree
stage moved four buffers after the builder and four after the clock nets'
repair (among them ``clkbuf_root_0`` by 50.0 um and ``wire2241`` by 84.3 um),
hung a branch of 510 registers (41.2 to -1.0 ps) and left the partition's
registers 1.3 ps ahead of the top's. Its hold repair then gave 946 delay
cells where run 71's tree gave 686, and 491 of them stand west of the
partition (265 in run 71), beside 265 fill inputs. The fill registers' clock gate
now takes its clock through a repair buffer (``max_length2242``) where run
71's took it from ``clkbuf_leaf_2_clk``. The first global route did not clear
its overflow, almost all of it on the fill nets and their delay cells:

.. code-block:: text

   M3              306416        150444           49.10%             0 /  6 / 8042
   Total          1427056        487478           34.16%             5 / 15 / 11055
   [INFO GRT-0018] Total wirelength: 345148 um

The run was stopped in the global-route stage. With 265 delay cells the west
strip routed (run 71), with 491 it did not, so the fill registers' clock must
not come out later at FF than the port reference by more than one delay cell
covers. A trial of the tree stage on run 72's placement without the second
move (run 73) gave 996 delay cells, 494 of them west of the partition, and
the same repair buffer ahead of the fill registers' clock gate, so the second
move is not the cause. In run 71's tree the gate hung straight from
``clkbuf_leaf_2_clk``, which stands at (103.9, 78.0) um, about 100 um from the
strip, and on run 72's placement that net was long enough for the clock nets'
repair to buffer it. A tree-stage trial on run 72's placement (run 74) hung
the gate from the nearest net of the ungated tree that kept its registers
within 30 ps of the mean. Every net within 150 um of the gate is a leaf,
which took the fill registers to 490 to 516 ps against a mean of 321.2 ps, and
the first that served (``delaynet_3_clk``, 161.5 um away, 337.1 ps) is
further than the gate's own feed. The tree has no net near the west strip
above its leaves. Repeaters every 40 um on the clock nets' long wires (run
75, 54 buffers in 25 nets) brought the delay cells west of the partition only
from 494 to 452, with 1,113 in all. The next step is a feed of the gate's
own, a buffer chain from the root along the strip, aimed at the port
reference rather than the mean.

Run 63 and its sign-off (run 64)
--------------------------------

Make took ``udp_copy`` from the tree stage to its views: detailed route from
18,604 to 0 violations in 35 minutes, the eco stage (2,954 cells, 28 port
buffers, no path round hold cells needed; routed setup -11.3 ps at SS and
+4.4 ps after the repair) and the whole reroute clean in 32 minutes. Run 64
signed it off with a record:

.. code-block:: text

   FAIL  clocks       20 of 21 items passed
         fail pending/*: nothing fails under the pending row udp_copy:clocks: remove the row
   OPEN  slack        61 of 72 items passed
         fail setup/func/SS: -0.038413 ns (at least 0), fill_index[1] to u_desc_table.written_low[49]$_SDFFE_PP0P_/D; 125 of 15377 endpoints miss, by 1.603 ns in all
         fail hold/func/FF: -0.003056 ns (at least 0), extent[3]$_DFF_P_/QN to u_desc_table.g_slot[1].data_q[68]$_DFF_P_/SI; 1 of 15377 endpoints miss, by 0.003056 ns in all
   SIGNOFF FAIL udp_copy (not signed off): 25 passed; failed: clocks; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - run 61
     - run 64
   * - port-register skew, worst corner
     - 68.5 ps (SS, 27 registers over)
     - 34.8 ps
   * - clock-pin slew, TT
     - 43.4 ps
     - 47.0 ps
   * - setup, func SS
     - -20.3 ps, 13 endpoints, TNS -71.8 ps
     - -38.4 ps, 125 endpoints, TNS -1.60 ns
   * - hold
     - +12.3 ps
     - -3.1 ps FF, -0.3 ps TT, one scan path
   * - routed wire
     - 312,972 um
     - 311,777 um
   * - cell area, placed cells
     - 7,335 um2, 48,113
     - 7,338 um2, 48,124
   * - power, drop (estimates)
     - 15.0 mW, 0.10%
     - 15.0 mW, 0.10%

The clocks pass at every corner, and the pending row is removed. Setup lost
what the skew gained. The failing endpoints are the descriptor table's valid
and half-written bits, on the branch that the tree stage hung higher. Routed,
that branch brings the clock to ``written_low[49]`` at 285.1 ps, 24 ps before
the mean of 309.5 ps, where the placement estimate had put the branch's mean
12.2 ps after the mean. The path from ``fill_index`` counts from a reference register at
331.9 ps and still carries a 104.5 ps delay cell ahead of the index compare:

.. code-block:: text

   0.4704    0.8023 v input external delay
   0.0295    0.8338 v port_buffer_fill_index_1_/Y (BUFx2_ASAP7_75t_L)
   0.0356    0.8694 v _39764_/Y (BUFx2_ASAP7_75t_SL)
   0.1045    0.9739 v hold7119/Y (HB4xp67_ASAP7_75t_L)
   ...
   0.0264    1.4405 ^ _63114_/Y (OA211x2_ASAP7_75t_SL)
  -0.0384   slack (VIOLATED)

The late-branch step judges a branch on placement parasitics, which count the
clock's wires straight, and routed this branch came out some 36 ps earlier
than that estimate. DRC, LVS, equivalence, structure, electrical, crossings,
the bench on the final netlist, coverage and mutants pass. The own four-state
reset passes on run 63's netlist.

What was not run
----------------

The top was not built on the turned partition, so its figures stay those of
run 57 on run 50's partition, and flat timing, the isolation check, the
hand-off views and the timing-model comparison were not run again. The
moved clock buffers have not been through a detailed route at either level.
``udp_copy``'s own scan flush, four-state reset and MBIST (with run 53's top)
pass on run 63's netlist. The SLVT share (4.2% over both levels) and the
summed drop (VDD 2.53%, VSS 2.48%) were read again with run 64 in place of
run 61. The margins note was not written again.
