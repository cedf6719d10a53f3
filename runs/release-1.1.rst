Release 1.1
===========

``make signoff`` was run in a fresh clone of commit ae6eef8 with an empty
build folder, on the 15-core 2.0 GHz machine, as the release run of the
corrected power table, the flat timing model and the utilization rule
(record "Drop on the corrected power table and the flat timing model"). It
built both levels to GDS in 2 h 48 min: run 108 (``udp_copy`` to its views)
and run 109 (the top on run 108's views). Every stage report matches runs 103
and 104 but the router's runtimes, and both final netlists and the
partition's views are the same files, so the databases of release 1.0 stand.

.. code-block:: text

   PASS final_udp_copy 5544 s
   PASS views_udp_copy 272 s
   FAIL signoff_udp_copy 1 s
   PASS final_flores_udp 4220 s
   FAIL signoff_flores_udp 1 s

The run was made with ``SIGNOFF_RELEASE=--release``, which added
``--release`` to the two recorded sign-off runs. The command refuses the
pair at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every step after the two sign-offs then failed on their missing outputs. The
release bars now have a target of their own, ``make release``, which follows
the recorded run (commit dafa965).

Sign-off and own checks
-----------------------

The sign-off and own-check steps were run again on runs 108 and 109, with
the commands of ``make signoff``, from the same clone. The two sign-offs
were started side by side to save time, which the top cannot take: its
``levels`` check reads the partition's own sign-off, which had not yet
written its report, and its power left out the partition's 15.0 mW.

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail udp_copy: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL flores_udp (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off was therefore run once more after the partition's (run
111, into ``build/signoff/flores_udp_rerun``), and the figures check read its
report. The steps, in the order they ended:

.. code-block:: text

   FAIL signoff_flores_udp 2070 s
   PASS upf 7 s
   PASS upf_cases 46 s
   PASS signoff_udp_copy 2228 s
   PASS reset_udp_copy 17 s
   PASS scan_udp_copy 93 s
   PASS reset_flores_udp 25 s
   PASS isolation 43 s
   PASS isolation_cases 141 s
   PASS handoff 268 s
   PASS scan_flores_udp 182 s
   PASS mbist 108 s
   PASS timing_model 375 s
   PASS timing_model_cases 2 s
   PASS test_cases 689 s
   PASS figures 10 s
   PASS flat_timing 349 s
   PASS signoff_flores_udp 1524 s   (run 111, after the partition's)
   PASS figures 10 s   (on run 111's report)

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS udp_copy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS flores_udp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS timing_model: 3462 arcs compared
   static drop per rail at the measured power (at most 2.4%)
     rail      udp_copy       top       sum
     VDD              -     1.815     1.815
     VDD_TC       0.090     0.288     0.378
     VSS          0.099     1.705     1.804
   starting utilization at placement (54%, at least 53.5% and below 54.5%)
     placed: top cells 3239 um2, udp_copy cells 6403 um2, macros 5359 um2, top core 27589 um2, utilization 54.37%

.. list-table::
   :header-rows: 1

   * - row of ``signoff/pending``
     - release 1.0 (runs 103 to 106)
     - release 1.1 (runs 107 to 111)
   * - ``flores_udp:ir``
     - VDD 2.52%, VSS 2.38% against 2.1%, each register file judged at 6.7 mW
     - VDD 1.82%, VSS 1.71%, VDD_TC 0.29% against 2.1%, the register files at their model's own power; row removed
   * - ``utilization``
     - 54.37% against 54%, judged as at most 54%
     - 54.37%, met as 54% to two figures (at least 53.5%, below 54.5%); row removed
   * - ``summed_drop``
     - VDD 2.52%, VSS 2.48% against 2.4%
     - VDD 1.82%, VDD_TC 0.38%, VSS 1.80% against 2.4%; row removed

Both sign-offs give the figures of runs 105 and 106 but the top's power,
61.8 mW where the register files had 2.0 mW added (77.8 mW), and its drop.
The partition's mutants set aside 11 and 21 this time and keep 4 and 97 as
survivors (29 of 30, control 19 of 20); the top's survivors are 5, 98 and 109
as before. The hand-off model agrees with flat timing within 0.001 ps on
every one of 3,462 arcs, and ``runs/signoff.csv`` holds run 111's figures.

Release bars
------------

The release runs (the commands of ``make release``, with ``--out
build/release/LEVEL``) were then made on the same databases, both levels side
by side, after run 111 had written its figures:

.. code-block:: text

   SIGNOFF PASS udp_copy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS flores_udp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first top sign-off of this run (FAIL on ``levels``) is kept out of the run
table, since its figures are those of run 111 but the power and the drop.
