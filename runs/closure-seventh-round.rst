Closure, seventh round
======================

This round gave the top's fill clock gate a feed of its own, found why the
eco stage's repair did not hold once the stage had routed again, built
``udp_copy`` again from its tree with both fixes, and built the top on it.
Runs were on 15 cores, with routing at 12 threads and the other stages at 8
(trials at 4 or 8).

The fill clock gate (run 76)
----------------------------

The fill registers' clock gate stands in the west strip, at (2.8, 26.5) um,
more than 100 um from any net of the tree above the leaves (run 74). In run
72 the builder fed it from ``clknet_leaf_2_clk`` at (106.4, 78.0) um through
a repair buffer (``max_length2242``) and some 150 um of wire. The fill
registers then arrived at the mean at SS but 10 ps after it at FF, since
that long wire weighs more at FF than the buffers of the rest of the tree.
Each fill input's hold check counts from the port reference register, early
at FF, to a fill register, late at FF, so every input took two delay cells,
and the strip, 5.4 um wide, could not hold them:

.. code-block:: text

   CHAIN fill_input.gate_beat.u_icg ICGx2_ASAP7_75t_L at 2.808 26.46 CLK SS 224.6 FF 129.9 net net2242 loads 2
   CHAIN max_length2242 BUFx16f_ASAP7_75t_SL at 104.274 78.03 A SS 159.4 FF 84.2 net clknet_leaf_2_clk loads 5
   FILLREGS 263 SS 349.159698..354.918915 FF 192.395538..195.507294
   MEAN SS 350.26838159957884 FF 184.05917796570387

The tree stage now takes the gate off its net once the clock nets are
repaired, removes the buffers that are left without loads, and feeds the
gate through a chain of buffers from the net of the ungated tree that brings
the fill registers nearest a target at FF. The stage tries the eight nets
that a chain would bring closest, each with three buffer counts. Run 76
took the tree stage three times on run 72's placement and run 63's views:

.. list-table::
   :header-rows: 1

   * - tree stage
     - feed
     - fill registers, FF (mean)
     - fill registers, SS (mean)
     - delay cells, strip / all
   * - run 72
     - ``clknet_leaf_2_clk``, repair buffer
     - 192.4 to 195.5 ps (184.1)
     - 349.2 to 354.9 ps (350.3)
     - 491 / 946
   * - run 76a, 8 ps ahead, eight nearest nets
     - ``clknet_0_clk``, 4 buffers
     - 185.0 to 186.5 ps (184.2)
     - 350.2 to 352.8 ps (352.1)
     - 373 / 845
   * - run 76b, 15 ps ahead, same choice of nets
     - ``clknet_0_clk``, 4 buffers
     - as 76a
     - as 76a
     - as 76a
   * - run 76c, 15 ps ahead, nets chosen by estimate
     - ``clknet_0_clk``, 3 buffers
     - 174.1 to 175.7 ps (183.6)
     - 328.3 to 331.0 ps (350.9)
     - 265 / 734

In run 76a the target (8 ps ahead of the mean of the gate's tree) came out
1.3 ps after the mean of all registers once the stage had ended, and 108 fill
inputs still took two delay cells (364 of the strip's 373 stand ahead of fill
registers). Run 76b, with the target 15 ps ahead,
picked the same chain, because the eight nearest nets held none that could
come earlier. Run 76c chooses the nets by an estimate of the chain's delay
(0.43 ps/um at FF, from run 76a) and tries one buffer fewer, and every fill
input took exactly one delay cell, as in run 71. The registers are 25 ps
ahead of the mean at SS, within the port-register skew limit of 58.8 ps.

The global-route stage on run 76c's tree passed its verdict after one
window:

.. code-block:: text

   global route     overflow 0, setup SS -62.5 ps (arbiter.g_walker[2].u_queue.head_data[86]$_SDFFE_PP0P_/D), hold FF -34.8 ps (bypass.select_early[40]$_DFF_P_/SI), endpoints missing setup 96, hold 103
   repair_timing    overflow -, setup SS 2.3 ps (alu.b[61]$_DFF_P_/D), hold FF -28.8 ps (bypass.select_early[57]$_DFF_P_/SI), endpoints missing setup 0, hold 4
   second round     overflow -, setup SS 2.3 ps (alu.b[61]$_DFF_P_/D), hold FF 5.0 ps (opnd_data[90]), endpoints missing setup 0, hold 0
   final route      overflow 0, setup SS 2.3 ps (alu.b[61]$_DFF_P_/D), hold FF 5.0 ps (opnd_data[90]), endpoints missing setup 0, hold 0
   detailed routing may start

The stage took 190 cells. The feed's trials cost the tree stage about 17
minutes, 24 parasitic estimates of the whole top.

The eco stage's repair (run 77)
-------------------------------

Run 64 found setup -38.4 ps into ``u_desc_table.written_low[49]`` and hold
-3.1 ps on one scan path of ``udp_copy``, where the eco stage had read setup
+4.4 ps and hold +15.0 ps after its repair. Both paths were timed at SS and
FF on the extracted parasitics of run 63's routed database and of its eco
database.

The capture clock of ``written_low[49]`` moved by 1.7 ps between the two, so
the whole reroute's clock wires are not the cause. The data path is 44.8 ps
longer. The eco stage added its 28 port buffers after its timing repair, so
the repair never saw them:

.. code-block:: text

   routed database                              eco database
    470.40  801.03 v input external delay        470.40  802.31 v input external delay
      8.99  810.02 v fill_index[2] (in)            2.07  804.39 v fill_index[1] (in)
                                                  29.45  833.84 v port_buffer_fill_index_1_/Y (BUFx2_ASAP7_75t_L)
     34.33  844.35 v _39755_/Y (BUFx2_ASAP7_75t_SL) 35.55 869.39 v _39764_/Y (BUFx2_ASAP7_75t_SL)
     89.38  933.72 v hold4761/Y (HB4xp67_ASAP7_75t_L) 104.46 973.85 v hold7119/Y (HB4xp67_ASAP7_75t_L)
      9.21   slack (MET)                         -38.41   slack (VIOLATED)

On the scan path from ``extent[3]`` into
``u_desc_table.g_slot[1].data_q[68]/SI`` the clock arrivals are equal to
0.3 ps, and the launching flop's output is 31 ps faster on the eco database.
The design repair had given the net's far loads a buffer, which left the
flop driving a 6 um net, but the stage had set no parasitics source, so the
changed net kept its old extracted wire of 18 fF and new nets got none
(EST-0027). A probe that ran the same repair on run 63's routed database
read the net so, and again with placement estimates for changed nets:

.. code-block:: text

   no source            Wire capacitance: 18.07-17.96   QN 62.45 ps   slack 34.74 (MET)
   placement estimates  Wire capacitance: 2.84-2.84     QN 37.21 ps   slack 2.21 (MET)

The eco stage now buffers the bare ports after the design repair and ahead
of the timing repair, and estimates the nets that it changes from placement
while the others keep their extracted parasitics. The stage alone, run on
run 63's routed database with both changes (4 threads, no route after it):

.. list-table::
   :header-rows: 1

   * - eco stage on run 63's routed database
     - run 63
     - run 77
   * - routed setup SS / hold FF
     - -11.3 / -3.7 ps
     - -11.3 / -3.7 ps
   * - port buffers
     - 28, after the repair
     - 30, before the timing repair
   * - setup endpoints found by the repair
     - 11
     - 22, worst -17.6 ps
   * - repaired setup SS / hold FF
     - +4.4 / +15.0 ps
     - +0.5 / +15.0 ps
   * - cells added
     - 2,954
     - 2,833

``udp_copy`` built again (runs 78 and 79)
-----------------------------------------

Make took ``udp_copy`` from its tree at commit 22c9b95 (run 78). The tree
stage moved five buffers to their loads, hung the same late branch of 52
registers (49.2 to 12.2 ps after the mean) and added 2,878 delay cells. The
global-route stage passed after one window (overflow 0, setup +0.5 ps, hold
+5.0 ps, 173 cells), and detailed routing went from 18,831 to 0 violations
in 31.5 minutes (308,078 um). The eco stage read routed setup -14.9 ps and
hold -3.3 ps, buffered 26 bare ports ahead of its timing repair, and left:

.. code-block:: text

   repaired slow setup -19.5 ps at g_walker[0].u_walker.u_fixed_gate.u_icg/ENA, hold 23.7 ps at u_start_address.stage2_hi[17]$_DFF_P_/SI
   repaired fast setup 285.6 ps at g_walker[2].u_walker.request[39]$_DFFE_PP_/D, hold 15.0 ps at g_walker[2].u_walker.bound_hi[27]$_DFF_P_/D

The setup repair had ended at +2.3 ps. The same stage run again on run 78's
routed database, with the path to that clock gate's enable reported after
each repair, showed the cause. The enable comes from ``walk_ready[0]`` through
the new port buffer, and the hold repair's cells on the buffer's other loads
took its load from 2.1 to 8.2 fF:

.. code-block:: text

   after the setup repair
     3    2.12   18.98   32.42  855.20 ^ port_buffer_walk_ready_0_/Y (BUFx2_ASAP7_75t_L)
                                  7.73   slack (MET)
   after the hold repair
     3    8.21   56.27   47.32  870.10 ^ port_buffer_walk_ready_0_/Y (BUFx2_ASAP7_75t_L)
                                -19.54   slack (VIOLATED)

The eco stage now repairs setup once more after its hold repair. On run 78's
routed database that pass found one endpoint, resized three cells and left
setup +3.8 ps at SS and hold +15.0 ps at FF. Run 78 was stopped in its
whole reroute, and make took the eco stage again with the second pass at
commit 6a05c13 (run 79).

In run 79 the eco stage repaired to setup +3.8 ps at SS and hold +15.0 ps at
FF (2,869 cells, 26 port buffers), and the whole reroute ended clean in 33.5
minutes (312,170 um).

Run 81 signed run 79 off with a record. Every check passed but slack, which
failed only because its pending row no longer failed: setup +3.5 ps, hold
+9.5 ps, every clock check and the drop within their limits. The row was
removed, and run 82 signed the same database off again.

The top on the turned partition (run 80)
----------------------------------------

Make rebuilt the top from synthesis on run 79's views at commit 20d5228. The
tree stage fed the fill gate straight from the ``clk`` port's net through six
buffers along the north edge and down the strip, with the fill registers at
182.8 to 185.0 ps at FF (mean 194.0) and 350.7 to 353.9 ps at SS (mean
370.8). Each fill input took one delay cell (265 west of the partition, 783
in the tree stage in all). The global-route stage passed after one window
(overflow 0, setup +0.3 ps, hold +5.1 ps, 261 cells), detailed routing went
from 12,829 to 0 violations in 25 minutes (244,680 um), and the eco stage
read routed setup -12.1 ps and hold +1.4 ps and repaired to +2.6 ps and
+5.1 ps (466 cells, 31 port buffers, 227 scan inputs given a delay cell).

Sign-off of both levels (runs 82 to 84)
---------------------------------------

Run 82 signed run 79 off again without the slack row:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1779 s
   PASS  clocks       20 of 20 items passed
   SIGNOFF PASS udp_copy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +3.5 ps at SS (``fill_index[1]`` into ``written_low[1]``), hold
+9.5 ps at FF, the port-register skew 40.5 ps at SS against 58.8 ps, the
clock-pin slew 45.6 ps at TT and the drop 0.10%. The cells are 48,001 placed
(7,331 um2), with 312,171 um of wire and 15.0 mW on the workload (estimates).

Run 83 signed the top of run 80 off with a record while run 82 was still
running, which had emptied ``udp_copy``'s folder of run 81's report, so
levels found no run of ``udp_copy``'s own that judged its GDS. Once run 82 had
passed, levels alone (run 84) passed and failed only for its pending row,
which was removed. Electrical passed and failed only for its pending row too,
which was removed. DRC, LVS, equivalence, crossings, clocks (skew 42.8 ps,
clock-pin slew 50.0 ps), the bench on the final netlist, coverage and mutants
pass. Two paths miss:

.. code-block:: text

   fail setup/func/SS: -0.001905 ns (at least 0), alu.subtract$_DFF_P_/QN to alu.b[0]$_DFF_P_/D; 1 of 8317 endpoints miss
   fail hold/func/FF: -0.003177 ns (at least 0), fill_valid to beat_valid$_SDFF_PN0_/D; 1 of 8247 endpoints miss

The setup path is the add bypass loop, whose capture register is behind
``bypass.gate_b``. The hold path is a fill input into ``beat_valid``, which
is not behind the fill gate. Its clock comes through a 60 ps wire buffer and
the buffer that the eco stage gave its slow clock pin, 63 ps after the port
reference:

.. code-block:: text

     1   15.7510    0.0131    0.0600    0.2191 ^ wire2248/Y (BUFx12f_ASAP7_75t_SL)
     1    0.5642    0.0087    0.0517    0.2708 ^ eco_clkbuf_03295/Y (BUFx4_ASAP7_75t_L)
                                        0.2833   data required time
                                       -0.2801   data arrival time
                                       -0.0032   slack (VIOLATED)

The drop at the register files reads 2.52% on VDD and 2.36% on VSS against
the top's 2.1%, under the locked power table's limit row as before.

Own checks on the netlists and parasitics of runs 82 and 83: scan flush and
four-state reset of both levels, four-state isolation, MBIST with planted
faults and the UPF check pass. Flat timing fails on the top's own setup path
(-1.9 ps), meets hold everywhere (+1.0 ps at FF in capture), and puts the
partition's registers 29.8 ps behind the top's at SS (16.7 TT, 9.7 FF),
against 15 ps. The SLVT share is 4.7% in ``udp_copy``, 3.2% in the top and
4.2% over both. The starting utilization is 54.4% against 54%, and the two
levels' drops added give VDD 2.52% and VSS 2.46% against 2.4% at the measured
power. The hand-off views were built from runs 79 and 80 with the parasitics
of runs 82 and 83, and the top's timing model passed its comparison with flat
timing of the final netlists (``make check-timing-model``). Its largest
differences were on ``scan_in[13]`` (setup 56.9 ps at SS, hold -46.4 ps) and
on the maximum clock tree path at SS and TT:

.. code-block:: text

   slow     setup               56.9  scan_in[13] setup_rising clk (model -118.9, flat -175.7)
   slow     clock tree        -387.2  clk max_clock_tree_path positive_unate (model 65.4, flat 452.6)
   fast     clock tree          -3.0  clk max_clock_tree_path positive_unate (model 271.3, flat 274.3)
   PASS timing_model

What was not done
-----------------

The top's two paths were not taken by an eco round on the routed database.
The boundary step of 29.8 ps was not traced to its cause. Neither level was
built by one ``make signoff`` from a clean checkout: ``udp_copy`` was made
from its tree and the top from synthesis, each on the build folder of the
round before.
