Sign-off from a clean checkout
==============================

``make signoff`` was run once, uninterrupted, in a fresh clone of commit
7db0b30 with an empty build folder, on the machine of the tenth round (15
cores at 2.0 GHz). It built both levels to GDS, ran the sign-off of each
with ``--record`` and then the own checks, in 4 h 25 min (15,895 s). The
runs are 103 (``udp_copy`` to its views), 104 (the top on run 103's views),
105 and 106 (their sign-offs).

.. code-block:: text

   PASS final_udp_copy 5627 s
   PASS views_udp_copy 231 s
   PASS final_flores_udp 4801 s
   PASS signoff_udp_copy 1819 s
   PASS signoff_flores_udp 1676 s
   PASS reset_udp_copy 24 s
   PASS reset_flores_udp 37 s
   PASS isolation 66 s
   PASS isolation_cases 153 s
   PASS scan_udp_copy 153 s
   PASS scan_flores_udp 191 s
   PASS mbist 123 s
   PASS test_cases 669 s
   FAIL figures 10 s
   PASS flat_timing 278 s
   PASS upf 4 s
   PASS upf_cases 33 s

Both builds repeat the tenth round exactly. Every stage report of run 103
matches run 96 byte for byte, and so do the partition's LEF, its three
Liberty views and their latency files. Every stage report of run 104
matches run 98, so the top is built on the same views to the same
database. Only the runtimes in the router logs differ. Runs 93 and 98,
which differed by a few cells from global route on, were therefore built on
different machines (run 93 before the replacement), and the flow repeats on
one machine at its pinned thread counts.

.. code-block:: text

   SIGNOFF PASS udp_copy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN flores_udp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 2.5199 % (at most 2.1), 17.6 mV at regfile.bank[2].copy_b.u_macro (177.952, 97.632)
   fail drop/VSS: 2.3834 % (at most 2.1), 16.7 mV at regfile.bank[0].copy_a.u_macro (5.26, 97.248)

.. list-table::
   :header-rows: 1

   * - figure
     - ``udp_copy`` (run 105)
     - top (run 106)
   * - setup, hold
     - +3.5 ps func SS, +9.5 ps FF
     - +7.7 ps func SS, +3.2 ps capture FF
   * - port-register skew, clock-pin slew at TT
     - 40.5 ps, 45.6 ps
     - 39.9 ps, 46.0 ps
   * - power, drop (estimates)
     - 15.0 mW, 0.10%
     - 77.8 mW, 2.52% VDD, 2.38% VSS
   * - surviving mutants
     - 4, 11, 97
     - 5, 98, 109

The worst paths of the top are those of run 102, a scan output through
its clamp at SS and a fill input into the fill buffer at FF:

.. code-block:: text

   Startpoint: configuration.clock_on_delayed$_SDFF_PN0_
   Endpoint: scan_out[23] (output port clocked by clk)
     139   77.5644    0.1147    0.1085    0.8835 ^ place1598/Y (BUFx10_ASAP7_75t_L)
       1    2.6972    0.0333    0.1421    1.0256 ^ isolation_clamps.g_scan_out[13].u_clamp.g_hold_zero.u_clamp/Y (AND2x2_ASAP7_75t_R)
                                           0.0077   slack (MET)
   Startpoint: fill_data[243] (input port clocked by clk)
   Endpoint: beat_data[243]$_DFF_P_
                                           0.0032   slack (MET)

The figures that ``--record`` wrote to ``runs/signoff.csv`` are the same
as those of runs 99 and 102, so the file did not change.

Flat timing of the two final netlists passes in every mode and corner with
setup +9.2 ps at SS and hold +1.5 ps in capture at FF, and the boundary
step is 3.1, 0.1 and -1.4 ps at SS, TT and FF in ``func``. The figures step
failed on the starting utilization, 54.37% at placement against 54% (59.0%
at the end). That step stops at the first part that fails, so its other
parts were run alone afterwards on the same build folder:

.. code-block:: text

   both            74493     3065     4.1
   PASS figures
   VDD              -     2.520     2.520
   VDD_TC       0.090     0.288     0.378
   VSS          0.099     2.383     2.483
   drop above 2.4% on VDD, VSS

The SLVT share passes at 4.1% over both levels. The summed drop fails for
the cause of the ``flores_udp:ir`` row, since the top's share is judged with
the register files at 6.7 mW each.

What was not done
-----------------

``make handoff`` and ``make check-timing-model`` are not part of ``make
signoff`` and were not run on this build. The hand-off views of the
tenth round stand, since the databases match.

After the run, the figures check was changed to run every part and fail at
the end, so that one miss no longer hides the figures of the parts after
it, and ``doc/margins.rst`` was written again from its output (only the
heading line of the utilization block changed). The bad cases of the reset,
SLVT and summed-drop checks, which had been kept in ``tests/cases/`` but run
by no target of the Makefile, were added to ``make check-test-cases``.
That target was run on the tenth round's build folder, whose databases
match these runs. The changed figures check and test cases were not part of
this ``make signoff``.
