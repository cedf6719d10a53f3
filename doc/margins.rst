FLORES-UDP margins
==================

The figures below come from runs 92 to 95 of the run table and were written from their sign-off
reports and the project's own checks by ``scripts/margins_note.py``. Slacks are at 5% OCV with 35 ps of
setup and 8 ps of hold uncertainty, on extracted parasitics. The register-file and descriptor macros have
a typical timing view and planning power only, so every slack into or out of a macro, the power and the
drop are estimates.

Verdicts: ``udp_copy`` PASS, ``flores_udp`` OPEN.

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
     - 6.0 / 21.2
     - 161.6 / 11.4
     - 234.0 / 2.7
   * - ``tc_off``
     - 6.0 / 21.2
     - 191.7 / 13.7
     - 233.4 / 5.7
   * - ``shift``
     - 697.0 / 21.2
     - 826.3 / 13.7
     - 896.4 / 5.7
   * - ``capture``
     - 6.0 / 21.1
     - 193.0 / 12.2
     - 234.0 / 2.9
   * - ``mbist``
     - 6.0 / 21.2
     - 161.6 / 11.4
     - 234.0 / 2.7

Flat timing
-----------

Both final netlists read together with sign-off's parasitics (own check, ``scripts/check_flat_timing.py``).
The boundary column is the partition's mean register arrival minus the top's.

.. code-block:: text

   flat WNS in ps
     mode     corner     setup      hold   drivers without parasitics
     func     SS           6.0      18.4                         1143
     func     TT         161.4       8.9                         1143
     func     FF         235.5       1.3                         1143
     tc_off   SS           6.0      21.2                         1143
     tc_off   TT         191.8      13.7                         1143
     tc_off   FF         233.5       5.7                         1143
     shift    SS         695.6      21.2                         1143
     shift    TT         825.5      13.7                         1143
     shift    FF         896.9       5.7                         1143
     capture  SS           6.0      18.3                         1143
     capture  TT         192.2       8.8                         1143
     capture  FF         234.5       0.3                         1143
     mbist    SS           6.0      18.4                         1143
     mbist    TT         161.4       8.9                         1143
     mbist    FF         235.5       1.3                         1143
   late insertion delay at the registers in ps: min, mean, max (skew is max - min); boundary is the partition's mean less the top's
     mode     corner                        top                   udp_copy  boundary
     func     SS            139.3 400.3 10178.8          366.0 404.0 444.0       3.7
     func     TT            103.6 298.2 10133.3          269.2 298.9 333.5       0.7
     func     FF             83.7 240.5 10107.9          214.8 239.7 273.4      -0.8
     tc_off   SS            139.3 400.7 10178.8                    stopped         -
     tc_off   TT            103.6 298.6 10133.3                    stopped         -
     tc_off   FF             83.7 241.0 10107.9                    stopped         -
     shift    SS             354.5 404.2 5424.7          366.0 404.0 444.0      -0.2
     shift    TT             256.2 300.9 5321.5          269.2 298.9 333.5      -2.0
     shift    FF             202.0 242.4 5260.9          214.8 239.7 273.4      -2.7
     capture  SS             354.5 402.9 1012.7          366.0 404.0 444.0       1.1
     capture  TT              256.2 299.5 909.5          269.2 298.9 333.5      -0.7
     capture  FF              202.0 241.1 848.9          214.8 239.7 273.4      -1.4
     mbist    SS            139.3 400.3 10178.8          366.0 404.0 444.0       3.7
     mbist    TT            103.6 298.2 10133.3          269.2 298.9 333.5       0.7
     mbist    FF             83.7 240.5 10107.9          214.8 239.7 273.4      -0.8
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
     - 7.9
     - 
   * - output setup
     - FF
     - 248.2
     - 
   * - output hold
     - SS
     - 88.5
     - 
   * - output hold
     - FF
     - 44.2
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
     - 43.0
     - 58.8
     - 51.1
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
     - 2.52
     - 2.52
     - 3.15
     - 3.0
   * - VDD_TC
     - 0.09
     - 0.29
     - 0.38
     - 0.47
     - 3.0
   * - VSS
     - 0.10
     - 2.38
     - 2.48
     - 3.10
     - 3.0

Power on the workload run: ``udp_copy`` 15.0 mW, the top with it 77.9 mW (estimates).

Size and threshold mix
----------------------

.. code-block:: text

   SLVT share of kit cells (at most 35%)
     level           cells     slvt share %
     udp_copy        48001     2257     4.7
     flores_udp      26508      809     3.1
     both            74509     3066     4.1
   PASS figures

Placed cells: ``udp_copy`` 48001, top 26508.
