Release 1.3: TAP reset and the fill port under rst_n
====================================================

Two faults of the always-on top level were seen at the ports of releases 1.1
and 1.2, and both levels were built again by the flow with the mends and with
descriptor bit 441 in the RTL.

Faults and mends
----------------

``trst_n`` reached the TAP only through a two-flop synchronizer on the TAP
clock, so it acted on the third ``tck`` edge. With a BIST_CTRL scan left in
Exit1-DR, ``tck`` parked and ``trst_n`` taken low, the first two edges after
``tck`` restarted moved the TAP to Update-DR and set the run bit. March C-
then ran under traffic, and with the copy-engine test bit ``udp_copy`` was
reset under traffic. The TAP state, the instruction and the BIST_CTRL run bit
are now set-reset flops (``DFFASRHQNx1``) that ``udp_reset_sync`` clears at
once, and only the release waits two edges.

``fill_ready`` was high in cycle a + 2 of an ``rst_n`` assertion, where the
synchronized reset already clears the fill input register, so the beat taken
then was lost, and it was unknown at power-up until the configuration flops
had their reset values. The clamp's enable now takes the synchronized reset
too. No other reset's assertion waits for its synchronizer while a port
accepts: the issue port drops from cycle a + 2, and the request ports,
``iss_credit`` and ``opnd_*`` are idle from a + 3.

A review of the first mend (design review rows F3 to F5) found three more
cases. With every BIST_CTRL bit cleared at once, a ``trst_n`` within two
``clk`` cycles of the Update-DR that sets the run bit let the run start with
an empty mask and report a pass. Only the run bit now clears at once, and
the other bits clear on the first ``tck`` edge in Test-Logic-Reset. A TAP
reset with ``tck`` parked in Shift-DR left the last shift bit on ``tap_tdo``,
which the TAP reset now gates. The 23 set-reset flops have no scan twin and
stay off the chains, which is listed as a weakness.

Synthesis maps an asynchronous reset to ``DFFASRHQNx1`` and scan leaves those
flops as they are. The scan and isolation checks expect them off the chains,
and the isolation check expects them known from ``trst_n``.

Tests
-----

Five bench tests were added, written from the interface manual. The command
allows twelve bench runs, so a run may now name several tests.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - test
     - case
     - before the mend
   * - ``trst_stopped``
     - the scan left in Exit1-DR, ``trst_n`` with ``tck`` parked, ``rst_n``,
       power-up, 32 pairs written, eight copies, then six edges with
       ``trst_n`` low; both values of the test bit
     - 25 errors: done set, pairs read 0, copies lost; with the test bit,
       ``fill_ready`` dropped for 4 cycles
   * - ``fill_reset``
     - ``fill_valid`` held over three ``rst_n`` assertions of 3, 5 and 7
       cycles, and ``fill_ready`` at power-up
     - ``fill_ready`` high 2 cycles after ``rst_n`` fell, in each round
   * - ``trst_tdo``
     - ``trst_n`` with ``tck`` parked in Shift-DR after a 1 on ``tap_tdo``
     - ``tap_tdo`` stayed 1 (first mend)
   * - ``trst_release``
     - two ``tap_tms`` sequences after the release that catch a TAP one edge
       early or one edge late
     - passes; fails with the synchronizer's first flop stuck at 1, the
       mutant that survived the first mend
   * - ``trst_start``
     - ``trst_n`` 0.5 to 4 ``clk`` periods after the Update-DR that sets the
       run bit with only the low descriptor macro in the mask
     - done with fail bits 0000000000 at 0.5 to 2.5 periods (first mend)

Each test was run with the bench build of the sign-off command on the RTL
before and after each mend. The power-up part of ``fill_reset`` fails on the
old RTL only from a random start of the flops (one seed in 60), because
Verilator starts every flop at 0 and that closes the old clamp. This is a
weak check and stays listed.

Partition build and the electrical miss (runs 120 to 124)
---------------------------------------------------------

Run 120 built ``udp_copy`` by make at commit b15784e in 3,201 s on this
machine, whose stages run about 1.7 times faster than the one of release
1.1. Global routing passed its verdict (overflow 0, setup 0.0 ps and hold
+0.9 ps after repair), and the timing ECO left +6.0 ps and +3.5 ps on the
flow's parasitics. Its sign-off without a record (run 122) passed every check
of the design but one:

.. code-block:: text

   FAIL  electrical   5 of 25 items passed
     fail slew/func/SS: 3 pins over; worst u_desc_table.g_slot[0].data_q[165]$_DFF_P_/D 0.4926 ns (at most 0.32)
     fail capacitance/func/SS: 1 pins over; worst hold6745/Y 24.98 fF (at most 23.04)

``hold6745`` is an ``HB4xp67`` that the eco stage's hold repair put on
``fill_data[165]``. The repair places its cells beside their driver, here
the port buffer at the west edge, so the delay cell drove a 54 um wire to its
flop. The eco stage had run its design repair before the hold repair, and
nothing checked the new wire. A second design repair after the hold repair,
with the new delay cells marked untouchable (run 123), undid the hold
margins across the partition:

.. code-block:: text

   repaired slow setup -28.3 ps at g_walker[0].u_walker.u_fixed_gate.u_icg/ENA
   repaired fast hold -16.9 ps at u_start_address.command_coord[79]$_DFF_P_/D  (slow corner -24.1 ps)

It was stopped before its route. The stage now moves each of its new delay
cells that stands more than 20 um from its loads to their centre, so the
driver takes back the wire that it drove before the repair (run 124, 18
cells moved, timing on placement parasitics as before the move):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``udp_copy``
     - run 120
     - run 123
     - run 124
   * - eco stage, setup and hold after repair
     - +0.2, +15.0 ps
     - -28.3, -24.1 ps
     - +0.2, +15.0 ps
   * - after the timing ECO
     - +6.0, +3.5 ps
     - not routed
     - +5.6, +7.4 ps
   * - sign-off electrical
     - 1 net over
     -
     - pass

The wire length is 339,580 um against release 1.1's 312,171 um, so the
record check compared it as a miss without a record (runs 122 and 126). The
build differs from release 1.1's from synthesis on (bit 441 adds 168 cells),
and the cause of the 8.8% was not traced further.

Top and sign-off (runs 125 to 130)
----------------------------------

The top's first build on run 120's views (run 121) was stopped in detailed
routing, because the partition's views were to change. Run 125 built it on
run 124's views in 2,443 s. The global route ended at -11.5 ps on the fill
input's clock gate enable, which the eco stage met, and the timing ECO left
+13.7 ps and +5.5 ps. The 23 set-reset flops were kept out of the scan swap,
and the top's chains hold 3,301 flops.

``make signoff`` ran in a clone of commit e642bcd whose build folder held
runs 124 and 125, which it found current. ``udp_copy`` gave SIGNOFF PASS
(run 127), but the clone had no lock folder beside it, so the lock check was
not compared there. The top (run 128) failed on crossings alone:

.. code-block:: text

   fail unlisted/func: bist_run (tck) to mbist.u_run_sync.sync_first (clk),
        trst_n (asynchronous) to tap.tap_reset_n (tck)
   fail synchroniser/tap.run: matches no crossing
   fail qualified/tap.settings: bist_select[0] takes tap.settings with no select ... that follows from a listed synchroniser

Synthesis names the run bit's flop after the top-level net ``bist_run`` and
the synchronizer's second flop after ``tap_reset_n``, which ``trst_n`` now
reaches at its reset pin. With the list naming them, the crossings check
passes (16 of 16, run with ``--only crossings``). Every own check of that
``make signoff`` passed on runs 124 and 125:

.. code-block:: text

   PASS reset_udp_copy, scan_udp_copy, upf, upf_cases, reset_flores_udp, isolation,
        isolation_cases, handoff, scan_flores_udp, mbist, timing_model,
        timing_model_cases, test_cases, figures, flat_timing

   info: flores_udp chains 0 to 9: 3301 cells, longest 331, every scan flop of its netlist listed;
         23 flops with an asynchronous reset are off the chains
   info: 3301 of 3324 always-on flops loaded by 331 shifts, 23 held by trst_n
   SLVT share: udp_copy 4.9%, flores_udp 3.3%, both 4.4%
   utilization at placement 54.46%, at the end 59.26%
   summed drop: VDD 1.817%, VDD_TC 0.382%, VSS 1.830% (at most 2.4%)
   flat WNS: setup +5.6 ps (func SS), hold +5.5 ps (FF); boundary 15.7, 8.5, 3.8 ps
   timing model: 3468 arcs compared, every one within 0.05 ps of flat timing

Both levels were then signed off again from the main checkout with a record,
``udp_copy`` first, since the top's levels check reads its report (runs 129
and 130).

.. code-block:: text

   SIGNOFF PASS udp_copy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS flores_udp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1
     - ``udp_copy`` run 129
     - top run 130
   * - setup, hold
     - +3.5/+9.5, +7.7/+3.2 ps
     - +5.6, +7.4 ps
     - +13.7, +5.5 ps
   * - port-register skew, clock-pin slew at TT
     - 40.5/45.6, 39.9/46.0 ps
     - 37.4, 35.6 ps
     - 56.2, 48.6 ps
   * - static drop
     - 0.10%; 1.82% VDD, 1.71% VSS
     - 0.10%
     - 1.82% VDD, 1.73% VSS, 0.29% VDD_TC
   * - power (estimate)
     - 15.0, 61.8 mW
     - 15.05 mW
     - 61.83 mW
   * - mutants, survivors
     - 4, 11, 97; 5, 99, 108
     - 29 of 30, survivors 4 and 97
     - 29 of 30, survivors 3, 98 and 108

The survivors are argued in the specification's Verification section. The
top's port-register skew is 56.2 ps against 58.8 ps (capture mode at SS, 55.4
ps in ``func``), with the fill input's valid register 56 ps before the mean,
which is closer to the limit than release 1.1's 39.9 ps. The release bars
(``make release``, runs 131 and 132) then pass at both levels on the same
databases:

.. code-block:: text

   SIGNOFF PASS udp_copy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS flores_udp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not done
--------

* The 23 set-reset flops of the TAP are off the scan chains, so scan does
  not test the TAP controller or the run bit's path into the MBIST
  controller (design review F5).
* The power-up part of ``fill_reset`` catches the old clamp only from a
  random start of the flops, which the sign-off bench does not use.
* The 8.8% longer wire of ``udp_copy`` than release 1.1's was not traced.
* The release 1.2 ECO scripts were not run against this release; they run
  at commit f4a96fe.

.. image:: ../doc/flores_udp_routed.png
   :alt: flores_udp of run 125, routed, signal metals M2 to M7
