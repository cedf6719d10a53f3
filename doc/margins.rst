FLORES-UDP margins
==================

The figures below come from runs 79, 80, 82 and 83 of the run table and were written from their sign-off
reports and the project's own checks by ``scripts/margins_note.py``. Slacks are at 5% OCV with 35 ps of
setup and 8 ps of hold uncertainty, on extracted parasitics. The register-file and descriptor macros have
a typical timing view and planning power only, so every slack into or out of a macro, the power and the
drop are estimates.

Verdicts: ``udp_copy`` PASS, ``flores_udp`` FAIL.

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
     - -1.9 / 26.1
     - 166.8 / 15.2
     - 238.0 / -3.2
   * - ``tc_off``
     - -1.9 / 26.1
     - 196.6 / 15.2
     - 236.6 / 4.7
   * - ``shift``
     - 717.8 / 26.1
     - 837.1 / 15.2
     - 902.9 / 4.3
   * - ``capture``
     - -1.9 / 26.1
     - 198.3 / 15.2
     - 238.4 / -3.1
   * - ``mbist``
     - -1.9 / 26.1
     - 166.8 / 15.2
     - 238.0 / -3.2

Flat timing
-----------

Both final netlists read together with sign-off's parasitics (own check, ``scripts/check_flat_timing.py``).
The boundary column is the partition's mean register arrival minus the top's.

.. code-block:: text

   FAIL flat_timing: flat WNS in ps
     mode     corner     setup      hold   drivers without parasitics
     func     SS          -1.9      25.1                         1143
     func     TT         178.6      15.2                         1143
     func     FF         232.0       2.1                         1143
     tc_off   SS          -1.9      26.1                         1143
     tc_off   TT         196.6      15.2                         1143
     tc_off   FF         236.7       4.7                         1143
     shift    SS         698.1      24.1                         1143
     shift    TT         826.1      15.2                         1143
     shift    FF         895.6       2.8                         1143
     capture  SS          -1.9      24.1                         1143
     capture  TT         187.3      15.2                         1143
     capture  FF         231.0       1.0                         1143
     mbist    SS          -1.9      25.1                         1143
     mbist    TT         178.6      15.2                         1143
     mbist    FF         232.0       2.1                         1143
   late insertion delay at the registers in ps: min, mean, max (skew is max - min); boundary is the partition's mean less the top's
     mode     corner                        top                   udp_copy  boundary
     func     SS            136.0 383.4 10182.1          375.3 413.2 453.2      29.8
     func     TT            101.1 289.2 10137.6          276.2 305.9 340.6      16.7
     func     FF             81.8 236.0 10112.5          220.8 245.7 279.5       9.7
     tc_off   SS            136.0 386.0 10182.1                    stopped         -
     tc_off   TT            101.1 291.2 10137.6                    stopped         -
     tc_off   FF             81.8 237.8 10112.5                    stopped         -
     shift    SS             337.1 386.8 5400.6          375.3 413.2 453.2      26.4
     shift    TT             247.2 291.5 5309.5          276.2 305.9 340.6      14.4
     shift    FF             196.9 237.7 5255.3          220.8 245.7 279.5       8.0
     capture  SS              337.1 385.5 988.6          375.3 413.2 453.2      27.7
     capture  TT              247.2 290.2 897.5          276.2 305.9 340.6      15.7
     capture  FF              196.9 236.4 843.3          220.8 245.7 279.5       9.4
     mbist    SS            136.0 383.4 10182.1          375.3 413.2 453.2      29.8
     mbist    TT            101.1 289.2 10137.6          276.2 305.9 340.6      16.7
     mbist    FF             81.8 236.0 10112.5          220.8 245.7 279.5       9.7
   negative or missing slack in func SS, tc_off SS, capture SS, mbist SS
   rc 1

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
     - worst endpoint
   * - output setup
     - SS
     - 327.3
     - 
   * - output setup
     - FF
     - 481.7
     - 
   * - output hold
     - SS
     - 66.6
     - 
   * - output hold
     - FF
     - 29.2
     - 

``flores_udp``

.. list-table::
   :header-rows: 1

   * - budget
     - corner
     - slack
     - worst endpoint
   * - output setup
     - SS
     - 0.0
     - 
   * - output setup
     - FF
     - 260.5
     - 
   * - output hold
     - SS
     - 74.4
     - 
   * - output hold
     - FF
     - 33.1
     - 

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
     - 45.5
     - 58.8
     - 50.0
     - 60
     - 364.6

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
     - 2.52
     - 2.52
     - 3.15
     - 3.0
   * - VDD_TC
     - 0.09
     - 0.00
     - 0.09
     - 0.11
     - 3.0
   * - VSS
     - 0.10
     - 2.36
     - 2.46
     - 3.08
     - 3.0

Power on the workload run: ``udp_copy`` 15.0 mW, the top with it 62.8 mW (estimates).

Size and threshold mix
----------------------

.. code-block:: text

   SLVT share of kit cells (at most 35%)
     level           cells     slvt share %
     udp_copy        48001     2257     4.7
     flores_udp      25644      811     3.2
     both            73645     3068     4.2
   PASS figures

Placed cells: ``udp_copy`` 48001, top 25644.
