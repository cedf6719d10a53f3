FLORES-UDP margins
==================

The figures below come from runs 124 to 130 of the run table and were written from their sign-off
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
     - 5.6 / 18.7
     - 187.1 / 19.2
     - 282.2 / 7.4
   * - ``shift``
     - 5300.0 / 18.7
     - 5481.5 / 19.2
     - 5576.6 / 7.4
   * - ``capture``
     - 5.6 / 18.7
     - 187.1 / 19.2
     - 282.2 / 7.4
   * - ``mbist``
     - 5.6 / 18.7
     - 187.1 / 19.2
     - 282.2 / 7.4

``flores_udp``

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - ``func``
     - 13.7 / 22.8
     - 167.6 / 15.1
     - 221.0 / 5.5
   * - ``tc_off``
     - 13.7 / 22.8
     - 166.5 / 15.1
     - 218.4 / 5.5
   * - ``shift``
     - 699.5 / 22.8
     - 827.5 / 15.1
     - 897.0 / 5.5
   * - ``capture``
     - 13.7 / 22.8
     - 167.7 / 15.1
     - 219.6 / 5.5
   * - ``mbist``
     - 13.7 / 22.8
     - 167.6 / 15.1
     - 221.0 / 5.5

Flat timing
-----------

Both final netlists read together with sign-off's parasitics (own check, ``scripts/check_flat_timing.py``).
The boundary column is the partition's mean register arrival minus the top's.

.. code-block:: text

   flat WNS in ps
     mode     corner     setup      hold   drivers without parasitics
     func     SS           5.6      22.8                         1172
     func     TT         163.2      15.1                         1172
     func     FF         217.7       5.5                         1172
     tc_off   SS          13.7      22.8                         1172
     tc_off   TT         166.5      15.1                         1172
     tc_off   FF         218.4       5.5                         1172
     shift    SS         690.3      22.8                         1172
     shift    TT         821.8      15.1                         1172
     shift    FF         894.7       5.5                         1172
     capture  SS           5.6      22.8                         1172
     capture  TT         161.9      15.1                         1172
     capture  FF         217.4       5.5                         1172
     mbist    SS           5.6      22.8                         1172
     mbist    TT         163.2      15.1                         1172
     mbist    FF         217.7       5.5                         1172
   late insertion delay at the registers in ps: min, mean, max (skew is max - min); boundary is the partition's mean less the top's
     mode     corner                        top                   udp_copy  boundary
     func     SS            143.4 386.7 10164.8          363.3 402.4 439.3      15.7
     func     TT            106.8 288.9 10121.2          267.9 297.4 327.5       8.5
     func     FF             85.2 234.1 10095.6          213.8 238.0 267.6       3.8
     tc_off   SS            143.4 389.0 10164.8                    stopped         -
     tc_off   TT            106.8 290.8 10121.2                    stopped         -
     tc_off   FF             85.2 235.9 10095.6                    stopped         -
     shift    SS             328.7 391.5 5460.5          363.3 402.4 439.3      10.9
     shift    TT             245.6 292.3 5344.5          267.9 297.4 327.5       5.1
     shift    FF             198.4 236.7 5276.8          213.8 238.0 267.6       1.3
     capture  SS             328.7 390.2 1048.5          363.3 402.4 439.3      12.2
     capture  TT              245.6 290.9 932.5          267.9 297.4 327.5       6.4
     capture  FF              198.4 235.4 864.8          213.8 238.0 267.6       2.6
     mbist    SS            143.4 386.7 10164.8          363.3 402.4 439.3      15.7
     mbist    TT            106.8 288.9 10121.2          267.9 297.4 327.5       8.5
     mbist    FF             85.2 234.1 10095.6          213.8 238.0 267.6       3.8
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
     - 319.1
     - ``u_desc_table.u_bank_low.bist_fail$_SDFFE_PP0P_/QN to bist_fail[0]``
   * - output setup
     - FF
     - 488.5
     - ``u_desc_table.u_bank_low.bist_fail$_SDFFE_PP0P_/QN to bist_fail[0]``
   * - output hold
     - SS
     - 77.9
     - ``walk_data[336]$_SDFF_PP0_/QN to walk_data[336]``
   * - output hold
     - FF
     - 34.9
     - ``walk_data[217]$_SDFF_PP0_/QN to walk_data[217]``

``flores_udp``

.. list-table::
   :header-rows: 1

   * - budget
     - corner
     - slack
     - worst path
   * - output setup
     - SS
     - 49.5
     - ``configuration.copy_override$_SDFFE_PN0P_/QN to scan_out[20]``
   * - output setup
     - FF
     - 236.1
     - ``iss_credit$_SDFF_PP0_/QN to iss_credit``
   * - output hold
     - SS
     - 64.7
     - ``req0_data[85]$_SDFFE_PN0P_/QN to req0_data[85]``
   * - output hold
     - FF
     - 27.9
     - ``req0_data[85]$_SDFFE_PN0P_/QN to req0_data[85]``

.. list-table::
   :header-rows: 1

   * - level
     - port-register skew (ps)
     - limit
     - clock-pin slew at TT (ps)
     - limit
     - clock latency (ps)
   * - ``udp_copy``
     - 37.4
     - 58.8
     - 35.6
     - 60
     - 311.6
   * - ``flores_udp``
     - 56.2
     - 58.8
     - 48.6
     - 60
     - 367.8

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
     - 0.48
     - 3.0
   * - VSS
     - 0.10
     - 1.73
     - 1.83
     - 2.29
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
     iss_        68   135       -0.0 .. 0.0       -0.0 .. 0.0        0.0 .. 0.0                 -
     opnd_      141   141                 -                 -       -0.0 .. 0.0                 -
     req0_      114   115      -0.0 .. -0.0        0.0 .. 0.0       -0.0 .. 0.0                 -
     req1_      114   115        0.0 .. 0.0        0.0 .. 0.0       -0.0 .. 0.0                 -
     fill_      265   529       -0.0 .. 0.0       -0.0 .. 0.0      -0.0 .. -0.0                 -
     tap_         3     8      -0.0 .. -0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     scan_       61    94       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     other        5    19       -0.0 .. 0.0                 -                 -       -0.0 .. 0.0
     all        771  1156       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0
     without arcs on both sides: test_mode

   typical (TT)
     group    ports  arcs             setup              hold   clock-to-output        clock tree
     iss_        68   135       -0.0 .. 0.0       -0.0 .. 0.0        0.0 .. 0.0                 -
     opnd_      141   141                 -                 -       -0.0 .. 0.0                 -
     req0_      114   115      -0.0 .. -0.0      -0.0 .. -0.0       -0.0 .. 0.0                 -
     req1_      114   115      -0.0 .. -0.0        0.0 .. 0.0       -0.0 .. 0.0                 -
     fill_      265   529       -0.0 .. 0.0       -0.0 .. 0.0      -0.0 .. -0.0                 -
     tap_         3     8       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     scan_       61    94       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     other        5    19       -0.0 .. 0.0                 -                 -       -0.0 .. 0.0
     all        771  1156       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0
     without arcs on both sides: test_mode

   fast (FF)
     group    ports  arcs             setup              hold   clock-to-output        clock tree
     iss_        68   135       -0.0 .. 0.0       -0.0 .. 0.0      -0.0 .. -0.0                 -
     opnd_      141   141                 -                 -       -0.0 .. 0.0                 -
     req0_      114   115        0.0 .. 0.0      -0.0 .. -0.0       -0.0 .. 0.0                 -
     req1_      114   115      -0.0 .. -0.0        0.0 .. 0.0       -0.0 .. 0.0                 -
     fill_      265   529       -0.0 .. 0.0       -0.0 .. 0.0        0.0 .. 0.0                 -
     tap_         3     8       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     scan_       61    94       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0                 -
     other        5    19        0.0 .. 0.0                 -                 -       -0.0 .. 0.0
     all        771  1156       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0       -0.0 .. 0.0
     without arcs on both sides: test_mode

   most optimistic arc of each figure
     corner   figure                ps  arc
     slow     setup               -0.0  fill_data[228] setup_rising clk (model -203.9, flat -203.9)
     slow     hold                -0.0  fill_data[197] hold_rising clk (model 131.0, flat 131.0)
     slow     clock-to-output     -0.0  opnd_data[127] rising_edge clk (model 479.6, flat 479.6)
     slow     clock tree          -0.0  clk min_clock_tree_path negative_unate fall (model 381.1, flat 381.1)
     typical  setup               -0.0  fill_data[82] setup_rising clk (model -152.2, flat -152.2)
     typical  hold                -0.0  iss_imm[2] hold_rising clk (model 159.6, flat 159.6)
     typical  clock-to-output     -0.0  req0_data[70] rising_edge clk (model 369.7, flat 369.7)
     typical  clock tree          -0.0  clk max_clock_tree_path negative_unate fall (model 305.2, flat 305.2)
     fast     setup               -0.0  fill_data[175] setup_rising clk (model -74.1, flat -74.1)
     fast     hold                -0.0  fill_data[147] hold_rising clk (model 156.6, flat 156.6)
     fast     clock-to-output     -0.0  req0_data[19] rising_edge clk (model 309.8, flat 309.8)
     fast     clock tree          -0.0  clk max_clock_tree_path positive_unate fall (model 278.1, flat 278.1)

   3468 arcs compared
   PASS timing_model

Size and threshold mix
----------------------

.. code-block:: text

   SLVT share of kit cells (at most 35%)
     level           cells     slvt share %
     udp_copy        48776     2404     4.9
     flores_udp      26203      869     3.3
     both            74979     3273     4.4
   starting utilization at placement (54%, at least 53.5% and below 54.5%)
     placed: top cells 3240 um2, udp_copy cells 6424 um2, macros 5359 um2, top core 27589 um2, utilization 54.46%
     final:  top cells 3572 um2, udp_copy cells 7419 um2, macros 5359 um2, top core 27589 um2, utilization 59.26% (not judged)

Placed cells: ``udp_copy`` 48776, top 26203.
