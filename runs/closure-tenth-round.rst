Closure, tenth round
====================

The build machine was replaced again, so both levels were built from a
clean checkout by make. The new machine has 15 cores at 2.0 GHz, and every
stage took longer than in the ninth round (detailed routing of ``udp_copy``
1,860 s against 702 s). Thread counts stayed at 12 for routing and 8 for the
other stages. The round then tried three times to bring the starting
utilization under 54% inside the frozen die.

Both levels from a clean checkout (runs 96, 98, 99, 102)
---------------------------------------------------------

Run 96 repeated runs 79 and 92 figure for figure: global route overflow 0
at +0.5 and +5.0 ps with 173 cells, 2,869 cells in the eco stage, +3.8 and
+9.7 ps after the whole reroute, and no threshold swap. Its sign-off (run
99, with a record) gives SIGNOFF PASS with 27 checks and the same figures
as run 94. The mutants that survive are 4, 11 and 97, as before.

The top (run 98, from commit 52b86ab) took the same tree as run 93, with
two root buffers and the partition's registers 1.4 ps from their aim. From
global route on it differs by a few cells, and neither run shows why:

.. list-table::
   :header-rows: 1

   * - top, flow figures
     - run 93
     - run 98
   * - global route (overflow, setup SS, hold FF, cells)
     - 0, +2.9 ps, +5.0 ps, 386
     - 0, +2.8 ps, +5.0 ps, 363
   * - eco stage (cells, scan inputs given a delay cell)
     - 887, 639
     - 894, 658
   * - after the whole reroute
     - -25.3 ps at ``fill_ready``, +3.2 ps
     - -19.6 ps at ``fill_ready``, +2.8 ps
   * - timing ECO stage (swaps)
     - +6.0 ps, +3.2 ps (3)
     - +7.8 ps, +3.3 ps (3)

.. code-block:: text

   setup swap _39996_ AO21x2_ASAP7_75t_L -> AO21x2_ASAP7_75t_SL (76.2 ps on the path to fill_ready)
   setup swap isolation_clamps.u_fill_ready.g_hold_zero.u_clamp AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_SL (64.3 ps on the path to fill_ready)
   hold swap hold2371 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_R (36.9 ps on the path to beat_data[196]$_DFF_P_/D)
   swapped slow setup 7.8 ps at scan_out[23], hold 19.5 ps at bypass.operand_group[157]$_DFF_P_/SI
   swapped fast setup 233.8 ps at issue.i_valid$_SDFF_PN0_/D, hold 3.3 ps at beat_data[243]$_DFF_P_/D

Its sign-off (run 102, with a record) is OPEN on ir alone, with 28 checks
passed: setup +7.7 ps, hold +3.2 ps, port-register skew 39.3 ps, clock-pin
slew 46.0 ps at TT, 77.8 mW with the partition's own 15.0 mW, and the same
surviving mutants 5, 98 and 109. The drop is unchanged:

.. code-block:: text

   fail drop/VDD: 2.5199 % (at most 2.1), 17.6 mV at regfile.bank[2].copy_b.u_macro (177.952, 97.632)
   fail drop/VSS: 2.3834 % (at most 2.1), 16.7 mV at regfile.bank[0].copy_a.u_macro (5.26, 97.248)
   pass drop/VDD_TC: 0.28829 % (at most 2.1), 2.02 mV at copy (111.512, 38.547)

Flat timing of the two final netlists with sign-off's parasitics passes in
every mode and corner, with setup +9.2 ps at SS, hold +1.5 ps at FF in
capture, and the partition's registers 3.1, 0.1 and -1.4 ps behind the
top's at SS, TT and FF (runs 92 and 93: 3.7, 0.7 and -0.8 ps). The own
checks of scan, reset, isolation and their cases, MBIST, the test cases and
the UPF pass on runs 96 and 98. The figures check fails on the starting
utilization and the summed drop, as in the ninth round. ``make handoff`` and
``make check-timing-model`` pass: every functional port's arcs agree with
flat timing to 0.1 ps, and the scan inputs' hold arcs are up to 32.9 ps
more optimistic.

A first sign-off of run 98 from a second work tree of the checkout failed
on levels, because no sign-off of the partition stood in that tree's build
folder, and counted the partition's power as zero. It is not in the run
table.

Starting utilization inside the frozen die
------------------------------------------

The die is locked at 237.06 x 119.61 um. The own check measures the
starting utilization over the core, which the floorplan placed 1.08 um
inside the die. The collar stage flops took the design to 54.37% of that
core at placement (run 93). A core of at least 27,778 um2 brings the same
cells under 54%, and the die leaves room for it only in its margin, where
nothing but the pins stands. Three floorplans were tried, each judged at
global route against run 98:

.. list-table::
   :header-rows: 1

   * - run
     - core
     - start
     - first global route (wire, overflow)
     - after repair
   * - 98
     - 1.08 um margin on every edge (234.90 x 117.45 um)
     - 54.37%
     - 293,315 um, 0
     - overflow 0, +2.8 ps, +5.0 ps
   * - 97
     - 0.54 um margin on every edge, every object placed from the new core edge
     - 53.5% (synthesized)
     - 329,238 um, 36
     - overflow 22, -13.7 ps, -133.0 ps
   * - 100
     - 0.54 um margin on every edge, every object and strap kept where the 1.08 um outline put it
     - 53.6%
     - 322,331 um, 11
     - overflow 5, +4.2 ps, -70.3 ps
   * - 101
     - as run 100, with the west edge kept at 1.08 um
     - 53.8%
     - 332,503 um, 197
     - stopped during repair

Run 97 moved the partition 0.58 um south, the register files 0.58 um north
and the fill pins with the partition. Its tree took three root buffers and
hung other late branches, and the first route overflowed in the west strip,
all 20 marked places within 7.4 um of the west edge and between 25.1 and
27.4 um up, at the north end of the 265 fill pins:

.. code-block:: text

   violation type: Vertical congestion
   srcs: net:_01902_ net:_01910_ net:net2553 ... net:fill_data[100] net:fill_data[113] ...
   comment: capacity:17 usage:18 overflow:1
   bbox = (1.7100, 26.2200) - (2.2800, 26.7900) on Layer -

Run 100 therefore kept the partition, macros, clamps, pins, straps and
bumps where run 98 had them, so the bump feed points came out identical, and
only the rows reached 0.54 um further out. Its tree again took three root
buffers, its first route overflowed at the same place, and the repair left
269 hold misses at FF, the worst on the TAP's shift register
(``tap.dr_shift[9]``, -70.3 ps). Run 101 kept the west edge of the core
where it was, so that no row stood under the fill pins. Its tree matched run
98 (two root buffers, 0.8 ps from the aim), but the first route overflowed
in 197 places, around the fill registers (0 to 10 um east, 24 to 31 um up)
and under the north pins near 150 um east.

In all three runs the global placer spread the same cells over the larger
core with 7% to 8% more wire (HPWL 180,196, 178,170 and 180,778 um against
167,608 um), and the fill strip at the west edge, already the fullest part
of the top, overflowed. None of them reached the routing stage. The
starting utilization stays a miss at 54.37% (run 98's placement measures
the same), listed in ``signoff/pending``, and the floorplan stays as frozen.
The figures of runs 100 and 101 are from the check's own measure of their
placed databases.

What was not done
-----------------

The own checks ran one at a time on run 98 and run 96, in the order of
``make signoff``, not as one ``make signoff`` command. The cause of the
view's later launch at FF, which the hold margin covers, was not traced.
Runs 100 and 101 were not carried past global route, so their timing after
routing is not known.
