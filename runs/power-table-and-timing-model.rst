Drop on the corrected power table and the flat timing model
===========================================================

Run 107 judged the drop of run 104's database again and rebuilt the hand-off
views of runs 103 to 106, after three changes that leave the databases as they
are: the locked power table, the hand-off timing model and the utilization
check.

Drop
----

The locked limits of the top no longer add power to the register files. The
kit model of ``fakeregfile_128x64`` already draws about 4.7 mW per macro on
the workload, above the 2.0 mW that the specification takes for the drop, so
the command had judged each macro at 6.7 mW (run 106). With the lock copied
again, ``signoff run signoff/flores_udp.toml --only power,ir`` on run 104's
database gave:

.. code-block:: text

   PASS  power        4 of 4 items passed, 150 s
   FAIL  ir           3 of 4 items passed, 247 s
           fail pending/*: nothing fails under the pending row flores_udp:ir: remove the row
   figures: power_mw=61.849

.. list-table::
   :header-rows: 1

   * - rail
     - run 106
     - run 107
     - worst point in run 107
   * - VDD
     - 2.52%
     - 1.82%
     - ``regfile.bank[2].copy_b.u_macro`` (177.95, 97.63)
   * - VSS
     - 2.38%
     - 1.71%
     - ``hold2306`` (1.38, 3.24), the south-west corner
   * - VDD_TC
     - 0.29%
     - 0.29%
     -

The top's power falls from 77.8 to 61.8 mW. Every rail is within the top's
2.1% share, so the ``flores_udp:ir`` row was removed. The figures check adds
the two levels' drops (run 105 for ``udp_copy``) to VDD 1.82%, VDD_TC 0.38%
and VSS 1.80% against 2.4%, so the ``summed_drop`` row was removed too. The
partition's limits did not change.

Timing model
------------

The hand-off model had been written from the top's netlist with the
partition's Liberty views. It gave a longest clock-tree path of 59.4 ps at SS,
the top's own registers only, and scan-input hold arcs up to 32.9 ps short of
flat timing. It is now written by ``write_timing_model`` in OpenSTA from both
final netlists with both levels' sign-off parasitics, one corner a session.

The check no longer compares the model with a second model written the same
way. ``scripts/flat_port_timing.tcl`` times the flat netlists in the model's
terms (no derate, no uncertainty, port delays zero from the clock edge at the
pin) and prints, for every input, the largest of data arrival less clock
latency plus the check's margin over the worst paths to each endpoint, for
every output the latest arrival from each launching clock edge, and the clock
latency report. The comparison fails on an arc 0.5 ps more optimistic than
flat timing, a clock-tree path 1% off, or an arc on one side only.

Four faults of the check itself were found on the way and fixed before the
figures below. The rise and fall constraint tables were read as one. A
multicycle's moved launch edge was counted in the data arrival (``scan_en``
into the falling-edge TDO flop read 1,176 ps apart). One path to each
endpoint and a thousand to a group left out the capture of ``trst_n`` on
``tck`` and of ``scan_en`` on falling edges, so four paths to each endpoint
are read, and past a thousand the worst to each clock edge as well. And a
search freed the paths of the one before while they were still read, which
crashed OpenSTA.

With the check fixed, setup, hold and the clock-tree paths of the model as
written agree with flat timing, but its clock to output came out up to
22.8 ps optimistic at SS, ``scan_out[0]`` worst:

.. code-block:: text

   slow     clock-to-output    -22.8  scan_out[0] rising_edge clk (model 647.3, flat 670.1)

``write_timing_model`` builds each output table from the driving cell's own
table and leaves out the resistance of the wire to the pin (``scan_out[0]``
has 57 fF and 193 ps of wire behind ``scan_out_buffer_0``). The hand-off step
now reads the arrival of each output at the constraints' 5 fF, in the model's
terms, and ``scripts/handoff_model.py`` moves each output table to it (802
tables, at most 38.0 ps). The arrivals were first read after
``write_timing_model`` in the same session, where they came out as without the
5 fF (638.8 ps at ``scan_out[0]``, 31.3 ps optimistic once moved), so they are
read before it.

.. code-block:: text

   3462 arcs compared
   PASS timing_model

Every arc agrees within 0.001 ps at SS, TT and FF. The release 1.0 model
fails the same check:

.. code-block:: text

   FAIL timing_model: 560 of 3462 compared arcs fail or are missing on one side
     slow     hold               -32.9  scan_in[13] hold_rising clk (model 192.7, flat 225.5)
     slow     clock-to-output    -22.8  scan_out[0] rising_edge clk (model 647.3, flat 670.1)
     slow     clock tree        -387.1  clk max_clock_tree_path positive_unate fall (model 58.3, flat 445.4)

``make check-timing-model-cases`` fails as expected on the new model with the
setup arc of ``iss_valid`` removed, and with the hold of ``scan_in[13]`` made
1 ps optimistic and the clock's longest tree path 2% short.

Not compared: the early clock-to-output delay, which the model does not carry,
and the output transition tables, which stay the driving cell's
(``scan_out[0]`` reaches its pin with a 618 ps edge at SS in flat timing).

Utilization
-----------

The own check now judges the starting utilization as the specification
states it: at placement, over both levels' cells and the ten macros, met at
least 53.5% and below 54.5%. On run 104's placed database it gives 54.37%
and passes, so the ``utilization`` row was removed. Eight rows added along the
north edge (core 28,096 um2) give 53.39%, and 200 unplaced ``BUFx16f`` cells
give 54.61%, and each fails for its own cause under ``make
check-test-cases``.
