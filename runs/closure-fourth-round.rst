Closure, fourth round
=====================

This round went after the misses of runs 41 and 47 by cause: the port
budgets' reference register in the eco stage, the scan chain ends, the ports
without a buffer, the clock tree around the partition, and the slew and hold
that the eco stage's whole reroute gives back. ``udp_copy`` was taken again
from its routed database (run 34) through a new eco stage, and the top was
built again on its views. Runs were on 15 cores, with routing at 12 threads
and the other stages at 8 (trials at 4).

Reference register of the port budgets
--------------------------------------

Every port budget counts from the register whose clock arrives nearest the
mean, chosen when the SDC is read. The eco stage read the SDC with the routed
database and only then extracted, so the register was chosen on ideal wires.
On run 46's database the stage's session timed ``scan_in[8]`` against
``arbiter.g_walker[1].u_queue.head_data[20]``, whose clock arrives 281.1 ps
after the edge at FF, where sign-off's own session took a register at
219.4 ps:

.. code-block:: text

   flow  281.1064 ^ arbiter.g_walker[1].u_queue.head_data[20]$_SDFFE_PP0P_/CLK  ... 48.5461 slack (MET)
   sign-off 0.2194 ^ arbiter.g_walker[2].u_queue.tail_data[13]$_DFFE_PP_/CLK  ... -0.0131 slack (VIOLATED)

With the extracted parasitics in place first, the same two-corner session
finds a register within 0.46 ps of the mean at both corners
(``arbiter.g_walker[2].u_queue.tail_data[16]``), so the eco stage now
extracts before it reads the SDC. Every input of the top had looked 62 ps
later at FF than sign-off saw it, which is why the eco stage left the hold
miss at ``scan_in[8]`` (-13.1 ps) in place. The global-route stage reads the
SDC before its parasitics too; it is left as it is until ``udp_copy`` is
built from that stage again, and its port figures are therefore approximate.

Scan chain ends
---------------

The functional, capture and MBIST modes time every chain end at one cycle
(-84.1 ps func SS at ``scan_out[29]``, run 47), but the flow's constraints
gave the chain ends eight cycles, so no stage repaired them. The flow now
times them as sign-off does. In capture mode the TAP's falling-edge TDO flop
ended chain 6 and had half a cycle to ``scan_out[6]`` (-84.9 ps). The stitch
now keeps such a flop at its place by location and moves it off the chain's
end. It takes the bit of the flop before it half a cycle later and adds no
shift, which the scan flush and the isolation check's scan load now model;
they read the cells 1 ns after the falling edge, where the flop has taken its
bit.

Ports without a buffer
----------------------

Sign-off found 29 ports that meet logic without a buffer (``fill_ready``,
``req0_ready``, ``req1_ready``, ``rst_n``, ``scan_in[10]`` to
``scan_in[29]`` and others). A buffer at every port at placement (739 of
them, run 51) filled the west strip and the first global route overflowed:

.. code-block:: text

   M2              274081        150256           54.82%            11 /  1 / 11120
   M3              302055        183500           60.75%             0 / 20 / 25265
   Total          1403670        552169           39.34%            23 / 34 / 41174

The eco stage now adds a buffer only where a port still meets logic after
its repair, and holds the net between port and buffer dont_touch. With the
buffers themselves dont_touch, the tree stage's hold repair had stopped on
``scan_in[8]`` (RSZ-3009). Sign-off accepts a single inverter at a port (the
outputs of run 47 are driven by the scan flops' output inverters and were not
listed), and counting only buffers and delay cells made the first eco pass of
run 53 add 399 port buffers. The second pass added 33 and signed off with
structure and equivalence failures at ``fill_ready``, ``req0_valid`` and
``req1_valid``:

.. code-block:: text

   fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": fill_ready, req0_valid, req1_valid
   fail outputs: 3 of 370 outputs differ from the synthesised netlist: fill_ready, req0_valid, req1_valid

Each of these outputs also feeds logic inside the top. The port had been
moved to a new net, and its old net, which the netlist names after the port,
kept the driver and the internal loads, so the written netlist joined the
buffer's input to its output. An output port now keeps its own net, and its
driver and loads move to the new one. That sign-off was stopped, and the eco
stage ran a third time.

Clock tree around the partition
-------------------------------

The partition blocks M1 to M7, so the top's clock wires to the east strip
detour round it while the tree builder counts them straight. In run 47 the
east strip's request queues came out 70 to 80 ps after the mean, and one of
them heads chain 8, so it is a port register (82.1 ps of port skew, and the
hold miss at ``scan_in[8]``). In tree-stage trials on run 48's placement
(placement parasitics), the tree builder's balancing options
(``-balance_levels``, ``-obstruction_aware``, ``-repair_clock_nets``) left
the tree unchanged or later; buffers every 40 um brought the latest register
from 72 to 61 ps after the mean, and moving repair buffers to their loads did
nothing. The tree stage of a level with a partition now hangs every branch
whose registers arrive more than 40 ps after the mean from a net up to three
levels higher, keeping the net that brings it closest to the mean. On run
51's tree (placement parasitics) that took one branch of 186 registers from
44.5 to 12.3 ps after the mean and the latest register from 56.8 to 28.4 ps.

Two register clock pins missed the 60 ps slew limit at TT (``collar_reset``
in the top, 62.9 ps, on a level-4 net 40 um long, and
``u_desc_table.u_bank_high.bist_addr_q[4]`` in ``udp_copy``, 149 ps, behind a
repair buffer left beside its driver). The eco stage gives every register
whose clock pin sees more than 55 ps at SS a buffer of its own.

The root delay of the top's tree now stops at the buffer count that leaves
the partition's registers closest to the top's, in place of within 10 ps
behind them, which had left the boundary step at 17.8 ps in flat timing at
SS against 15 ps. Adding buffers until the partition was ahead overshot to
23.1 ps ahead in run 52, with 1,210 delay cells in the tree stage against 831
in run 46, and that run's first global route overflowed by 10,652.

Slew and hold after the whole reroute
-------------------------------------

The eco stage repairs on routed parasitics and then routes the whole
placement again, which moves wires that the repair had just judged. In
``udp_copy`` a hold path that met by 0.7 ps on the routed database missed by
12.5 ps after it (run 41), and 85 pins ended over the slew limit, among them
``_65899_/B`` at 537 ps, which is also the -90.2 ps setup path of flat timing
(a BUFx2 driving 97 um of wire into an XOR). The eco stage now repairs slew
and capacitance with 20% margins and hold with a 15 ps margin.

Run 50 took ``udp_copy``'s eco stage again from run 34's routed database with
these changes (3,023 cells added, 5,980 nets with new pins, the whole reroute
clean in 39 minutes), and run 54 signed it off:

.. code-block:: text

   fail setup/func/SS: -0.13117 ns (at least 0), fill_data[89] to u_desc_table.u_bank_high.u_macro/wd_in[89]; 66 of 15377 endpoints miss, by 1.451 ns in all
   fail port_skew/func/SS/clk 0.064697 ns (at most 0.0588), u_start_address.stage1_stride[35]$_DFF_P_/CLK at 0.3999, mean 0.3352; 13 of 3675 port registers over
   fail slew/func/SS 85 pins over; worst _60890_/B 0.6628 ns (at most 0.32), _70071_/B 0.5554 ns (at most 0.32)
   fail port_buffers 8 ports meet logic with no buffer or pad between: cmd_valid, lookup_index[1], lookup_index[4], lookup_index[5], lookup_valid and 3 more

Hold and the clock-pin slew now pass, but the slew misses stayed. Each of the
worst nine is driven by a repair buffer (``wireNNNN``, a BUFx2 or BUFx3 of the
SLVT flavor), and the four examined stand 3 to 21 um from their drivers on
wires of 70 to 110 um.
The fill data's last wire into the high macro is one of them (62.6 fF, 184 ps
of wire delay), so the fill path lost another 32 ps. The eco stage's own
reading before the reroute was 0.0 ps. Setup repair also removed the buffers
at 8 of the partition's ports. The eco stage therefore gives every net that
is still over 256 ps a buffer halfway to its loads, and buffers the bare
ports after the repair. Run 55 tried the halfway buffers on ``udp_copy`` in a
build of its own (see below).

Halfway buffers in ``udp_copy`` (runs 55 and 56)
------------------------------------------------

Run 55 took ``udp_copy``'s eco stage from run 34's routed database once more,
in a build of its own, with the halfway buffers (3,083 cells added, whole
reroute clean), and run 56 signed it off without a record:

.. list-table::
   :header-rows: 1

   * - figure
     - run 54
     - run 56
   * - setup, func SS
     - -131.2 ps, 66 endpoints, TNS -1.45 ns
     - -125.7 ps, 68 endpoints, TNS -1.73 ns
   * - slew over 320 ps, SS
     - 85 pins, worst 663 ps
     - 36 pins, worst 789 ps (``_66059_/B``)
   * - hold, FF
     - +6.3 ps
     - +9.9 ps
   * - port-register skew, SS
     - 64.7 ps, 13 registers over
     - 65.5 ps, 12 registers over
   * - ports without a buffer
     - 8
     - 8

The halfway buffers took most of the slew misses away, but the worst got
worse and the fill port's path into the high macro stays about 125 ps short.
That path runs from the west edge through hold delay cells to the bypass
logic near the partition's middle and on to the high macro's write data.
Repair alone does not close it. Run 55 came before the port buffers joined the eco stage, and its
database is not the partition behind the top.

Drop and the locked power table
-------------------------------

The locked limits give ``macro_mw.fakeregfile_128x64 = 2.0``, and the command
adds that to each instance's own power. The kit's model already draws
4.58 mW in internal power on the workload (1.345 pJ on each of its two clock
pins every cycle), so each register file is judged at 6.7 mW, where the
specification takes 2.0 mW for the drop. The eight macros draw 53.7 of the
78.0 mW of run 47. The project's estimate on run 46's layout, with every cell
input toggling on half the cycles, reads 2.56% on VDD with the macros at
2.0 mW and 2.06% with them at 0.01 mW, so at that activity the cells alone
use up most of the top's share. The row stays pending with this cause.

The top (runs 53 and 57)
------------------------

Run 53 built the top from synthesis on the views of run 50. The tree stage
hung one branch of 312 registers from the register tree's root (79.6 ps late,
then -0.1 ps) and left the partition's registers 3.6 ps behind the top's. The
first global route had no overflow, and the stage's verdict passed (setup
+2.6 ps, hold +0.7 ps, 252 cells). Detailed routing took 35 minutes to 0
violations. The eco stage ran three times: the first stopped in legalization
(1,053 delay cells and 399 port buffers, DPL-0036), the second's netlist
joined three output buffers to themselves (above), and the third added 193
cells (33 port buffers, 10 halfway buffers, 3 clock-pin buffers) and routed
clean in 27 minutes. Run 57 signed it off:

.. code-block:: text

   fail hold/shift/FF: -0.005429 ns (at least 0), tap.dr_shift[10]$_DFFE_PP_/QN to bypass.select_early[47]$_DFF_P_/SI; 1 of 7985 endpoints miss
   fail slew/func/SS: 10 pins over; worst _38465_/B1 0.3221 ns (at most 0.32), _38457_/B1 0.322 ns (at most 0.32)
   fail drop/VDD: 2.5246 % (at most 2.1), 17.7 mV at regfile.bank[2].copy_b.u_macro (177.952, 97.632)
   fail drop/VSS: 2.383 % (at most 2.1), 16.7 mV at regfile.bank[0].copy_a.u_macro (5.26, 97.248)
   SIGNOFF FAIL flores_udp (not signed off): 23 passed; failed: crossings, clocks; open: ir, slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - figure
     - run 47
     - run 57
   * - setup, worst mode SS
     - -84.9 ps (capture, ``scan_out[6]``), -84.1 ps (func, ``scan_out[29]``)
     - +9.9 ps
   * - hold, FF
     - -13.1 ps (``scan_in[8]``)
     - -5.4 ps in shift and capture (one TAP path), func +1.3 ps
   * - port-register skew, SS
     - 82.1 ps on one register
     - 52.2 ps
   * - clock-pin slew, TT
     - 62.9 ps on one pin
     - 46.2 ps
   * - slew over 320 ps, SS
     - 8 pins, worst 336 ps
     - 10 pins, worst 322.1 ps
   * - ports without a buffer
     - 29
     - 0
   * - drop, VDD and VSS
     - 2.52%, 2.38%
     - 2.52%, 2.38% (estimates)
   * - cell area
     - 3,519 um2
     - 3,478 um2

Crossings failed only because the entry for the TDO flop's path to
``scan_out`` now matched nothing. The entry was removed, and crossings alone
on the same database then pass (run 58). The clocks check failed only
because its pending row found nothing to fail, and the row is gone.
Structure, equivalence, layout, DRC, LVS, the bench on the final netlist,
mutants and coverage pass.

The project's own checks ran on the netlists of runs 57 and 54: scan flush
and four-state reset of both levels, four-state isolation with the
always-on flops loaded by scan, MBIST with the planted faults and the UPF
check on run 53's database pass. Flat timing fails:

.. code-block:: text

     func     SS         -45.5      16.7                         1155
     capture  FF         241.7      -5.4                         1155
     func     SS            138.2 412.3 10185.9          384.3 426.3 513.9      13.9

The setup miss lies inside ``udp_copy`` (``command_coord[155]`` to
``stage1_sum[197]``, through two HB4 delay cells and a 145 ps wire). Run 54
does not list that path among its worst, and it was not examined further.
The boundary step is
13.9 ps at SS (7.4 TT, 3.1 FF), within 15 ps for the first time (17.8 ps in
run 47). Utilization at placement is 54.5% against 54% (59.5% at the end).
In run 47 each of the 1,167 drivers without parasitics in the flat sessions
was a tree's dummy load (``clkload*``, 282 in the top and 885 in
``udp_copy``) with nothing on its output, and both SPEFs join at the boundary
(``copy_clk`` carries 0.49 fF from the top's SPEF and 11.56 fF from the
partition's); run 57's 1,155 were not listed again.

Make bookkeeping
----------------

A stamp of ``udp_copy``'s tree stage was not rewritten after a level-neutral
change to the tree stage (the root-delay rule, which acts only with a
partition inside), and the top's make ran the partition's tree stage again
and had started its global-route stage when it was stopped. The tree database
it wrote was kept, with its stamp and date put back ahead of the global-route
database, which was not touched. The eco stage's stamp of ``udp_copy`` is
left newer than its database, because the stage has changed since run 50; the
top's make therefore ran with ``-o build/udp_copy/eco.odb``, and a make from a
clean checkout takes the partition's eco stage again.

Not run
-------

No ``make signoff`` from a clean checkout ran this round. The hand-off views
were not built again, so ``make handoff`` still describes runs 47 and 41.
The global-route stage still reads its SDC before its parasitics, so its port
figures are approximate.
