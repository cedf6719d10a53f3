Closure, eighth round
=====================

This round closed the top's last two paths by an ECO on the routed
database, and traced the clock step between the partition's registers and
the top's to the figure that the top's tree aims at. Runs were on 15 cores,
with routing at 12 threads and the other stages at 8.

The timing ECO stage (runs 85 to 87)
------------------------------------

Run 83 left one setup path of the add bypass loop at -1.9 ps and one hold
path from ``fill_valid`` at -3.2 ps, where the eco stage had read +2.6 ps
and +5.1 ps before its whole reroute. The flow's own timing on run 80's
eco database, extracted as sign-off extracts, agrees with sign-off: setup
-1.91 ps at ``alu.b[0]`` and hold -2.86 ps at ``beat_valid`` (sign-off
-3.2 ps, with the capture mode at -3.1 ps).

A new stage after the eco stage takes such misses by threshold swaps alone.
Every ASAP7 cell has the same footprint and pins in each flavour, so the
routed wires and their parasitics stay and nothing is routed again. For
setup the slowest cell of the worst path goes to SLVT, for hold the slowest
cell goes one flavour slower (SLVT to LVT, LVT to RVT), and a swap that
costs the other check more than its 3 ps margin is undone. RVT is taken
for these hold swaps only, since the hold path's one SLVT cell to LVT left
-0.7 ps. The resizer's own threshold move (``repair_timing -sequence
vt_swap``) stopped with a segmentation fault in the global router's
callback on the routed database, so the stage swaps cells itself.

.. code-block:: text

   routed slow setup -1.9 ps at alu.b[0]$_DFF_P_/D, hold 26.1 ps at bypass.w_data[23]$_DFF_P_/SI
   routed fast setup 238.2 ps at issue.i_valid$_SDFF_PN0_/D, hold -2.9 ps at beat_valid$_SDFF_PN0_/D
   setup swap _30020_ AND4x2_ASAP7_75t_L -> AND4x2_ASAP7_75t_SL (63.2 ps on the path to alu.b[0]$_DFF_P_/D)
   setup swap _39993_ NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL (86.5 ps on the path to fill_ready)
   hold swap hold2945 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_R (36.1 ps on the path to beat_valid$_SDFF_PN0_/D)
   threshold swaps: 3
   swapped slow setup 3.6 ps at alu.b[60]$_DFF_P_/D, hold 26.1 ps at bypass.w_data[23]$_DFF_P_/SI
   swapped fast setup 238.2 ps at issue.i_valid$_SDFF_PN0_/D, hold 4.3 ps at beat_valid$_SDFF_PN0_/SI

``udp_copy`` reads +3.8 ps and +9.7 ps at the same stage and takes no swap;
its database comes out of the stage unchanged (same checksum).

The first version saved the database from the session that had extracted
it. Its sign-off (run 85, stopped after 20 minutes) passed slack in every
mode and corner but failed routing with 4,043 markers, most of them
Corner_Spacing on M2 to M5. The DEF written from that database differs
from the eco database's in 810,000 lines of wiring, so the extraction
rewrites the wires that it reads. The stage now writes only the list of
swaps, and a second session applies them to the eco database as read.

Run 86 is the top built again by make from its floorplan on the same views,
after a date-only change of ``udp_copy``'s views had made them look newer.
It repeated run 80 figure for figure (global route +0.3 ps and +5.1 ps with
261 cells, eco stage +2.6 ps and +5.1 ps with 466 cells) and the timing ECO
stage made the same three swaps.

Run 87 signed off run 86 with a record. Setup (+3.6 ps at SS) and hold
(+4.3 ps at FF) meet in every mode and corner, and 26 checks pass, with
port-register skew 42.8 ps, clock-pin slew 50.0 ps, mutants 29 of 30
(control 18 of 20), 3,522.8 um2 of cells and 62.8 mW. Three checks failed.
Slack failed only on its pending row, which no longer had a miss to stand
for and was removed. Levels failed because the finish stage of ``udp_copy``
had written its GDS again from the unchanged database, so the GDS was newer
than the top's. Levels alone passed (run 91). The drop stays on its limit
row. Run 89 signed off ``udp_copy``'s run 79 again with a record: SIGNOFF
PASS, 27 checks.

The clock step at the boundary (runs 88 and 90)
-----------------------------------------------

Flat timing of runs 79 and 80 put the partition's registers 29.8 ps after
the top's at SS. The top's own registers are not the cause. Without the
73 TAP registers (147 ps, on ``tck``) and the falling-edge TDO flop, the
top's mean moves from 383.4 to 385.7 ps. The partition's registers are late
because the top's tree aims at the wrong insertion delay behind the
partition's pin:

.. list-table::
   :header-rows: 1

   * - figure at SS, ps
     - min
     - mean
     - max
   * - ``udp_copy_slow.lib`` clock tree paths (aim: their middle, 295.2)
     - 252.8
     -
     - 337.7
   * - ``udp_copy`` alone, ideal clock edge, late arrival
     - 278.9
     - 316.7
     - 354.6
   * - flat, behind the pin (pin at about 80)
     - 295
     - 333
     - 373

The view's shortest path is an early figure (278.9 x 0.95 / 1.05) and its
longest an underated one (354.6 / 1.05), so their middle falls 21.5 ps short
of the late mean that the top's ``flop_mean`` is compared with. The rest
comes from the clock edge. The views are written with an ideal edge on
``clk``, while the copy-engine clock gate (ICGx4) gives the pin 55.4 ps at
SS (37.5 ps TT, 28.3 ps FF), and the partition's first delay buffer takes
37.2 ps in flat timing where the next five take 22 ps each.

The views stage now puts that edge on ``clk`` and writes the mean late
insertion delay of the partition's registers beside each view
(``udp_copy_slow.latency``: 330.7 ps, against the 295.2 ps aimed at so far),
and the top's tree stage aims at it. Between the placement estimate and the
routed database the top's registers came 17 ps later and the partition's pin
7 ps later (run 80 at SS), so the partition is aimed 11 ps behind the top's
registers at the tree stage.

With that figure and no lead the tree stage took three root buffers and left
the partition 11.2 ps ahead at the estimate, about 22 ps ahead once routed
(run 88a, stopped at global routing). With the 11 ps lead it takes two:

.. code-block:: text

   root delay of 2 buffers: flop mean 394.4 ps, partition pin 76.1 ps, its registers 1.4 ps from their aim

Run 88 built the top from its floorplan on these views. Global route
passed (overflow 0, setup +0.3 ps, hold +2.6 ps, 297 cells), the eco stage
read +3.2 ps and +5.0 ps (449 cells), and the timing ECO stage made four
swaps, for +3.2 ps and +3.1 ps. Its sign-off (run 90) met setup and hold in
every mode and corner; slack failed only on the pending row that run 87 had
emptied. Flat timing of the two routed netlists in ``func`` brought the step
within the 15 ps:

.. list-table::
   :header-rows: 1

   * - flat timing, ``func``
     - runs 79 and 80
     - runs 79 and 88
   * - partition's registers behind the top's, SS
     - 29.8 ps
     - 1.1 ps
   * - same, TT
     - 16.7 ps
     - -1.6 ps
   * - same, FF
     - 9.7 ps
     - -2.9 ps
   * - setup, SS
     - -1.9 ps
     - +3.2 ps
   * - hold, FF
     - +1.0 ps
     - -6.7 ps

The new hold miss is on the request bus from a walker to the arbiter:

.. code-block:: text

   startpoint copy/walk_data[314] (clock arrival 209.3 ps at FF)
   endpoint   arbiter.g_walker[2].u_queue.head_data[90] (clock arrival 279.0 ps)
   slack      -6.7 ps

The top's hold repair reads this path through the partition's fast view and
left it meeting, so the view puts the walker's launch at least 9.8 ps later
than flat timing does. With the partition 12.6 ps earlier at FF than in run
80, that difference is no longer covered.

What was not done
-----------------

The build machine was replaced after run 91, and the databases and logs of
runs 85 to 91 were lost with it. The figures above were read from those logs
before. Only the slack check of run 90 was read, and flat timing of run 88 was
run in ``func`` only. The changes of runs 88 and 90 are built again from a
clean checkout in the next round.
