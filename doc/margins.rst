FLORES-UDP margins
==================

The figures below come from runs 108 to 111 of the run table and were written from their sign-off
reports and the project's own checks by ``scripts/margins_note.py``. Slacks are at 5% OCV with 35 ps of
setup and 8 ps of hold uncertainty, on extracted parasitics. The register-file and descriptor macros have
a typical timing view and planning power only, so every slack into or out of a macro, the power and the
drop are estimates.

Verdicts: ``udp_copy`` PASS, ``flores_udp`` PASS.

Slack by mode and corner
------------------------

Setup / hold slack in ps, the worst over each mode's endpoints.

``udp_copy``

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - ``func``
     - 3.5 / 19.5
     - 194.4 / 15.2
     - 284.3 / 9.5
   * - ``shift``
     - 5297.9 / 19.5
     - 5488.8 / 15.2
     - 5578.7 / 9.5
   * - ``capture``
     - 3.5 / 19.5
     - 194.4 / 15.2
     - 284.3 / 9.5
   * - ``mbist``
     - 3.5 / 19.5
     - 194.4 / 15.2
     - 284.3 / 9.5

``flores_udp``

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - ``func``
     - 7.7 / 19.4
     - 160.4 / 11.8
     - 233.8 / 3.2
   * - ``tc_off``
     - 9.2 / 20.0
     - 191.6 / 11.8
     - 233.4 / 5.3
   * - ``shift``
     - 697.3 / 18.9
     - 825.8 / 11.8
     - 896.5 / 5.3
   * - ``capture``
     - 9.2 / 18.9
     - 192.2 / 11.7
     - 233.9 / 3.2
   * - ``mbist``
     - 7.7 / 19.4
     - 160.4 / 11.8
     - 233.8 / 3.2

Flat timing
-----------

Both final netlists read together with sign-off's parasitics (own check, ``scripts/check_flat_timing.py``).
The boundary column is the partition's mean register arrival minus the top's.

.. code-block:: text

   flat WNS in ps
     mode     corner     setup      hold   drivers without parasitics
     func     SS           9.2      15.4                         1143
     func     TT         160.1       8.9                         1143
     func     FF         236.6       2.4                         1143
     tc_off   SS           9.2      19.9                         1143
     tc_off   TT         191.7      11.8                         1143
     tc_off   FF         233.4       5.3                         1143
     shift    SS         696.4      16.0                         1143
     shift    TT         827.7      11.8                         1143
     shift    FF         898.4       5.3                         1143
     capture  SS           9.2      16.0                         1143
     capture  TT         194.1      10.4                         1143
     capture  FF         235.8       1.5                         1143
     mbist    SS           9.2      15.4                         1143
     mbist    TT         160.1       8.9                         1143
     mbist    FF         236.6       2.4                         1143
   late insertion delay at the registers in ps: min, mean, max (skew is max - min); boundary is the partition's mean less the top's
     mode     corner                        top                   udp_copy  boundary
     func     SS            137.2 400.3 10182.0          365.5 403.4 443.5       3.1
     func     TT            102.1 298.3 10136.8          268.7 298.4 333.1       0.1
     func     FF             82.5 240.6 10111.4          214.4 239.2 273.0      -1.4
     tc_off   SS            137.2 400.7 10182.0                    stopped         -
     tc_off   TT            102.1 298.7 10136.8                    stopped         -
     tc_off   FF             82.5 241.1 10111.4                    stopped         -
     shift    SS             358.0 404.2 5423.2          365.5 403.4 443.5      -0.7
     shift    TT             259.3 300.9 5319.8          268.7 298.4 333.1      -2.5
     shift    FF             204.0 242.4 5259.2          214.4 239.2 273.0      -3.2
     capture  SS             358.0 402.8 1011.2          365.5 403.4 443.5       0.6
     capture  TT              259.3 299.6 907.8          268.7 298.4 333.1      -1.2
     capture  FF              204.0 241.1 847.2          214.4 239.2 273.0      -1.9
     mbist    SS            137.2 400.3 10182.0          365.5 403.4 443.5       3.1
     mbist    TT            102.1 298.3 10136.8          268.7 298.4 333.1       0.1
     mbist    FF             82.5 240.6 10111.4          214.4 239.2 273.0      -1.4
   PASS flat_timing

Ports and clocks
----------------

Worst slack on the boundary budgets in the ``func`` mode, in ps. A positive slack is budget left inside the
block beyond the specification's external delay.

``udp_copy``

.. list-table::
   :header-rows: 1

   * - budget
     - corner
     - slack
     - worst path
   * - output setup
     - SS
     - 327.3
     - ``u_desc_table.u_bank_low.bist_fail$_SDFFE_PP0P_/QN to bist_fail[0]``
   * - output setup
     - FF
     - 481.7
     - ``u_desc_table.u_bank_low.bist_fail$_SDFFE_PP0P_/QN to bist_fail[0]``
   * - output hold
     - SS
     - 66.6
     - ``walk_data[215]$_SDFF_PP0_/QN to walk_data[215]``
   * - output hold
     - FF
     - 29.2
     - ``walk_data[215]$_SDFF_PP0_/QN to walk_data[215]``

``flores_udp``

.. list-table::
   :header-rows: 1

   * - budget
     - corner
     - slack
     - worst path
   * - output setup
     - SS
     - 7.7
     - ``configuration.clock_on_delayed$_SDFF_PN0_/QN to scan_out[23]``
   * - output setup
     - FF
     - 245.0
     - ``configuration.clock_on_delayed$_SDFF_PN0_/QN to scan_out[21]``
   * - output hold
     - SS
     - 89.4
     - ``req1_data[35]$_SDFFE_PN0P_/QN to req1_data[35]``
   * - output hold
     - FF
     - 45.8
     - ``req1_data[74]$_SDFFE_PN0P_/QN to req1_data[74]``

.. list-table::
   :header-rows: 1

   * - level
     - port-register skew (ps)
     - limit
     - clock-pin slew at TT (ps)
     - limit
     - clock latency (ps)
   * - ``udp_copy``
     - 40.5
     - 58.8
     - 45.6
     - 60
     - 311.9
   * - ``flores_udp``
     - 39.9
     - 58.8
     - 46.0
     - 60
     - 379.2

Power and drop
--------------

Static drop in percent of the supply at the workload run's power, each level with its own supply points,
and the two levels added. Drop is proportional to current, so 1.25 times the measured sum is the figure
against the 3% limit.

.. list-table::
   :header-rows: 1

   * - rail
     - udp_copy
     - top
     - sum
     - sum x 1.25
     - limit
   * - VDD
     - -
     - 1.82
     - 1.82
     - 2.27
     - 3.0
   * - VDD_TC
     - 0.09
     - 0.29
     - 0.38
     - 0.47
     - 3.0
   * - VSS
     - 0.10
     - 1.71
     - 1.80
     - 2.26
     - 3.0

Power on the workload run: ``udp_copy`` 15.0 mW, the top with it 61.8 mW (estimates).

Timing model
------------

The top's hand-off timing model against timing reported on both final netlists, arc by arc
(``make check-timing-model``), as the spread of model less flat over each group's arcs.

.. code-block:: text

   timing model less flat timing in ps, clock-to-output with 5 fF on the port; a negative figure is a model more optimistic than the flat netlists
   an arc fails 0.5 ps more optimistic than flat timing, a clock tree path 1% off it

   slow (SS)
     group    ports  arcs             setup              hold   clock-to-output        clock tree
     iss_        68   135       -0.0 .. 0.0       -0.0 .. 0.0      -0.0 .. -0.0                 -
     opnd_      141   141                 -                 -       -0.0 .. 0.0                 -
     req0_      114   115        0.0 .. 0.0      -0.0 .. -0.0       -0.0 .. 0.0                 -
     req1_      114   115      -0.0 .. -0.0      -0.0 .. -0.0       -0.0 .. 0.0                 -
     fill_      265   529       -0.0 .. 0.0       -0.0 .. 0.0        0.0 .. 0.0                 -
     tap_         3     6       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     scan_       61    94       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     other        5    19       -0.0 .. 0.0                 -                 -       -0.0 .. 0.0
     all        771  1154       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0
     without arcs on both sides: test_mode

   typical (TT)
     group    ports  arcs             setup              hold   clock-to-output        clock tree
     iss_        68   135       -0.0 .. 0.0       -0.0 .. 0.0      -0.0 .. -0.0                 -
     opnd_      141   141                 -                 -       -0.0 .. 0.0                 -
     req0_      114   115      -0.0 .. -0.0        0.0 .. 0.0       -0.0 .. 0.0                 -
     req1_      114   115      -0.0 .. -0.0        0.0 .. 0.0       -0.0 .. 0.0                 -
     fill_      265   529       -0.0 .. 0.0       -0.0 .. 0.0        0.0 .. 0.0                 -
     tap_         3     6        0.0 .. 0.0        0.0 .. 0.0       -0.0 .. 0.0                 -
     scan_       61    94       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     other        5    19       -0.0 .. 0.0                 -                 -       -0.0 .. 0.0
     all        771  1154       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0
     without arcs on both sides: test_mode

   fast (FF)
     group    ports  arcs             setup              hold   clock-to-output        clock tree
     iss_        68   135       -0.0 .. 0.0       -0.0 .. 0.0      -0.0 .. -0.0                 -
     opnd_      141   141                 -                 -       -0.0 .. 0.0                 -
     req0_      114   115      -0.0 .. -0.0      -0.0 .. -0.0       -0.0 .. 0.0                 -
     req1_      114   115        0.0 .. 0.0        0.0 .. 0.0       -0.0 .. 0.0                 -
     fill_      265   529       -0.0 .. 0.0       -0.0 .. 0.0      -0.0 .. -0.0                 -
     tap_         3     6      -0.0 .. -0.0      -0.0 .. -0.0        0.0 .. 0.0                 -
     scan_       61    94       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     other        5    19       -0.0 .. 0.0                 -                 -       -0.0 .. 0.0
     all        771  1154       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0
     without arcs on both sides: test_mode

   most optimistic arc of each figure
     corner   figure                ps  arc
     slow     setup               -0.0  scan_en setup_rising clk (model 2343.3, flat 2343.3)
     slow     hold                -0.0  fill_data[116] hold_rising clk (model 262.1, flat 262.1)
     slow     clock-to-output     -0.0  req0_data[28] rising_edge clk (model 498.6, flat 498.6)
     slow     clock tree          -0.0  tck min_clock_tree_path positive_unate fall (model 113.9, flat 113.9)
     typical  setup               -0.0  fill_data[167] setup_rising clk (model -188.8, flat -188.8)
     typical  hold                -0.0  fill_data[216] hold_rising clk (model 134.2, flat 134.2)
     typical  clock-to-output     -0.0  req1_data[72] rising_edge clk (model 361.1, flat 361.1)
     typical  clock tree          -0.0  tck min_clock_tree_path positive_unate fall (model 84.3, flat 84.3)
     fast     setup               -0.0  fill_data[111] setup_rising clk (model -146.2, flat -146.2)
     fast     hold                -0.0  fill_data[74] hold_rising clk (model 166.7, flat 166.7)
     fast     clock-to-output     -0.0  req1_data[0] rising_edge clk (model 313.3, flat 313.3)
     fast     clock tree          -0.0  tck max_clock_tree_path negative_unate fall (model 92.4, flat 92.4)

   3462 arcs compared
   PASS timing_model

Size and threshold mix
----------------------

.. code-block:: text

   SLVT share of kit cells (at most 35%)
     level           cells     slvt share %
     udp_copy        48001     2257     4.7
     flores_udp      26492      808     3.0
     both            74493     3065     4.1
   starting utilization at placement (54%, at least 53.5% and below 54.5%)
     placed: top cells 3239 um2, udp_copy cells 6403 um2, macros 5359 um2, top core 27589 um2, utilization 54.37%
     final:  top cells 3597 um2, udp_copy cells 7331 um2, macros 5359 um2, top core 27589 um2, utilization 59.03% (not judged)

Placed cells: ``udp_copy`` 48001, top 26492.
