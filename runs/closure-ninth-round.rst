Closure, ninth round
====================

The build machine was replaced before this round, so both levels were built
again from a clean checkout by make. The round carries the boundary aim of
run 88 and adds a hold margin in the top's flow where it captures from the
partition. Runs were on 15 cores, routing at 12 threads and the other
stages at 8.

``udp_copy`` from a clean checkout (run 92)
-------------------------------------------

Run 92 repeated run 79 figure for figure, which shows that the flow gives
the same database on another machine at the same thread counts:

.. code-block:: text

   global route     overflow 0, setup SS 0.5 ps, hold FF 5.0 ps, cells added 173
   repaired slow setup 3.8 ps at u_desc_table.written_low[24]$_SDFFE_PP0P_/D, hold 23.7 ps
   cells added 2869, nets with changed pins 5698
   routed slow setup 3.8 ps at u_desc_table.written_low[1]$_SDFFE_PP0P_/D, hold 20.1 ps
   routed fast setup 284.7 ps, hold 9.7 ps at u_start_address.command_coord[153]$_DFF_P_/D
   threshold swaps: 0

Detailed routing took 702 s and the eco stage's whole route 753 s. The
views now carry the clock edge and the registers' mean insertion delay
(record "Closure, eighth round"): 330.7 ps at SS, 244.5 ps at TT and
195.1 ps at FF, as in run 88.

Its sign-off (run 94, with a record) gives SIGNOFF PASS with 27 checks, and
the same figures as run 82: setup +3.5 ps, hold +9.5 ps, 7,330.6 um2 of
cells and 15.0 mW.

Hold margin where the top captures from the partition
-----------------------------------------------------

Flat timing of run 88 found the walkers' request buses 6.7 ps short of hold
at FF into the arbiter queues, where the top's repair, which reads the
partition through its fast view, had left them meeting with at least its
3 ps margin. The view therefore puts the walkers' launch at least 9.8 ps
later than flat timing does. Without the flat netlists of that run the
cause inside the view could not be traced, so the top's flow constraints
now give the 916 registers that capture from the partition's outputs 20 ps
of hold uncertainty in place of 8 ps. They are found from the timing paths
through the partition's outputs, since OpenSTA has no ``all_fanout``.
Sign-off's modes keep 8 ps.

The top (run 93) was built by make from synthesis on run 92's views. The
tree stage took two root buffers, as in run 88, and the margin cost 89 more
cells at global route and 438 more in the eco stage:

.. list-table::
   :header-rows: 1

   * - top, flow figures
     - run 88
     - run 93
   * - tree stage
     - 2 root buffers, 1.4 ps from the aim
     - same
   * - global route (overflow, setup SS, hold FF, cells)
     - 0, +0.3 ps, +2.6 ps, 297
     - 0, +2.9 ps, +5.0 ps, 386
   * - eco stage after its repair (cells)
     - +3.2 ps, +5.0 ps (449)
     - +0.3 ps, +5.0 ps (887)
   * - after the whole reroute
     -
     - -25.3 ps at ``fill_ready``, +3.2 ps
   * - timing ECO stage (swaps)
     - +3.2 ps, +3.1 ps (4)
     - +6.0 ps, +3.2 ps (3)

.. code-block:: text

   root delay of 2 buffers: flop mean 394.4 ps, partition pin 76.1 ps, its registers 1.4 ps from their aim
   final route      overflow 0, setup SS 2.9 ps (alu.b[61]$_DFF_P_/D), hold FF 5.0 ps, endpoints missing setup 0, hold 0
   scan inputs given a delay cell: 639
   setup swap _39993_ NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL (86.6 ps on the path to fill_ready)
   setup swap _39996_ AO21x2_ASAP7_75t_L -> AO21x2_ASAP7_75t_SL (72.9 ps on the path to fill_ready)
   setup swap _28512_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL (51.6 ps on the path to alu.b[0]$_DFF_P_/D)
   swapped slow setup 6.0 ps at alu.b[62]$_DFF_P_/D, hold 20.5 ps at beat_data[225]$_DFF_P_/D
   swapped fast setup 233.4 ps at issue.i_valid$_SDFF_PN0_/D, hold 3.2 ps at beat_data[36]$_DFF_P_/D

Detailed routing took 605 s and the whole reroute 666 s.

Its sign-off (run 95, with a record) passes 28 checks and leaves only ir
open, on its limit row. Setup is +6.0 ps at SS and hold +2.7 ps at FF in
every mode, port-register skew 43.0 ps, clock-pin slew 51.1 ps at TT, and
mutants pass with survivors 5, 98 and 109. The drop is 2.52% on VDD at bank
2's copy B and 2.38% on VSS at bank 0's copy A against 2.1%. The power,
77.9 mW, now counts the partition's 15.0 mW of its own run. Levels passed,
since both GDS came from this round.

Flat timing of the two final netlists with sign-off's parasitics passes in
every mode and corner, and the step at the boundary is within 4 ps:

.. list-table::
   :header-rows: 1

   * - flat timing
     - runs 79 and 80
     - runs 92 and 93
   * - step at SS, TT, FF (``func``)
     - 29.8, 16.7, 9.7 ps
     - 3.7, 0.7, -0.8 ps
   * - setup, SS
     - -1.9 ps
     - +6.0 ps
   * - hold, worst mode at FF
     - +1.0 ps (capture)
     - +0.3 ps (capture)

.. code-block:: text

   mode     corner     setup      hold
   func     FF         235.5       1.3
   capture  FF         234.5       0.3
   mbist    FF         235.5       1.3
   func     SS            139.3 400.3 10178.8          366.0 404.0 444.0       3.7
   PASS flat_timing

The top's maximum insertion delay in that table (10,178.8 ps) is at the TAP
registers on ``tck``, which the top's mean includes. The 1,143 drivers
without parasitics are the tree's dummy loads, as before.

What was not done
-----------------

The steps of ``make signoff`` were run one at a time rather than as one
command, in its order, on the same build folder: ``make views-udp_copy``,
``make final-flores_udp``, both sign-off runs with a record, and the own
checks. The own checks of scan and reset on ``udp_copy`` failed at first
because they ran beside the others and read a cell-model file that another
check was still writing. Run again alone, both pass. Every other own check
passes except the figures: starting utilization is 54.37% against 54%, and
the summed drop is 2.52% on VDD and 2.48% on VSS against 2.4%, for the
reason of the drop's limit row. The flat timing of run 88 was not repeated
without the hold margin, so how much of run 93's hold at the boundary comes
from the margin and how much from the view is not separated. The cause of
the view's later launch at FF was not traced.
