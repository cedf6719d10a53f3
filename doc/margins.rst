FLORES-UDP margins
==================

The figures below come from runs 57 and 61, flat timing from 57 and 54, of the run table and were written from their sign-off
reports and the project's own checks by ``scripts/margins_note.py``. Slacks are at 5% OCV with 35 ps of
setup and 8 ps of hold uncertainty, on extracted parasitics. The register-file and descriptor macros have
a typical timing view and planning power only, so every slack into or out of a macro, the power and the
drop are estimates.

Verdicts: ``udp_copy`` FAIL, ``flores_udp`` FAIL.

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
     - -20.3 / 21.2
     - 181.6 / 18.6
     - 277.7 / 12.3
   * - ``shift``
     - 5274.1 / 21.2
     - 5476.0 / 18.6
     - 5572.1 / 12.3
   * - ``capture``
     - -20.3 / 21.2
     - 181.6 / 18.6
     - 277.7 / 12.3
   * - ``mbist``
     - -20.3 / 21.2
     - 181.6 / 18.6
     - 277.7 / 12.3

``flores_udp``

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - ``func``
     - 9.9 / 16.7
     - 201.5 / 12.0
     - 242.9 / 1.3
   * - ``tc_off``
     - 9.9 / 16.7
     - 205.4 / 12.0
     - 242.0 / 1.3
   * - ``shift``
     - 691.7 / 4.0
     - 819.5 / -0.7
     - 888.6 / -5.4
   * - ``capture``
     - 9.9 / 4.0
     - 207.1 / -0.7
     - 243.0 / -5.4
   * - ``mbist``
     - 9.9 / 16.7
     - 206.7 / 12.0
     - 242.9 / 1.3

Flat timing
-----------

Both final netlists read together with sign-off's parasitics (own check, ``scripts/check_flat_timing.py``).
The boundary column is the partition's mean register arrival minus the top's.

.. code-block:: text

   FAIL flat_timing: flat WNS in ps
     mode     corner     setup      hold   drivers without parasitics
     func     SS         -45.5      16.7                         1155
     func     TT         203.4      12.0                         1155
     func     FF         241.6       1.4                         1155
     tc_off   SS           9.9      16.7                         1155
     tc_off   TT         205.5      12.0                         1155
     tc_off   FF         242.1       1.4                         1155
     shift    SS         682.6       4.0                         1155
     shift    TT         815.3      -0.7                         1155
     shift    FF         887.3      -5.4                         1155
     capture  SS         -45.5       4.0                         1155
     capture  TT         202.9      -0.7                         1155
     capture  FF         241.7      -5.4                         1155
     mbist    SS         -45.5      16.7                         1155
     mbist    TT         203.4      12.0                         1155
     mbist    FF         241.6       1.4                         1155
   late insertion delay at the registers in ps: min, mean, max (skew is max - min); boundary is the partition's mean less the top's
     mode     corner                        top                   udp_copy  boundary
     func     SS            138.2 412.3 10185.9          384.3 426.3 513.9      13.9
     func     TT            102.4 309.0 10139.4          283.9 316.4 398.0       7.4
     func     FF             82.7 251.5 10113.3          227.3 254.5 331.6       3.1
     tc_off   SS            138.2 413.8 10185.9                    stopped         -
     tc_off   TT            102.4 310.0 10139.4                    stopped         -
     tc_off   FF             82.7 252.1 10113.3                    stopped         -
     shift    SS             357.4 416.4 5448.8          384.3 426.3 513.9       9.9
     shift    TT             273.5 311.7 5333.5          283.9 316.4 398.0       4.7
     shift    FF             219.4 253.4 5267.8          227.3 254.5 331.6       1.1
     capture  SS             357.4 415.0 1036.8          384.3 426.3 513.9      11.2
     capture  TT              273.5 310.4 921.5          283.9 316.4 398.0       6.1
     capture  FF              219.4 252.1 855.8          227.3 254.5 331.6       2.5
     mbist    SS            138.2 412.3 10185.9          384.3 426.3 513.9      13.9
     mbist    TT            102.4 309.0 10139.4          283.9 316.4 398.0       7.4
     mbist    FF             82.7 251.5 10113.3          227.3 254.5 331.6       3.1
   negative or missing slack in func SS, shift TT, shift FF, capture SS, capture TT, capture FF, mbist SS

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
     - 366.8
     - 
   * - output setup
     - FF
     - 503.1
     - 
   * - output hold
     - SS
     - 66.2
     - 
   * - output hold
     - FF
     - 28.9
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
     - 36.9
     - 
   * - output setup
     - FF
     - 273.6
     - 
   * - output hold
     - SS
     - 48.1
     - 
   * - output hold
     - FF
     - 20.0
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
     - 68.5
     - 58.8
     - 43.4
     - 60
     - 311.9
   * - ``flores_udp``
     - 52.2
     - 58.8
     - 46.2
     - 60
     - 391.7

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
     - 3.16
     - 3.0
   * - VDD_TC
     - 0.09
     - 0.29
     - 0.38
     - 0.48
     - 3.0
   * - VSS
     - 0.10
     - 2.38
     - 2.48
     - 3.10
     - 3.0

Power on the workload run: ``udp_copy`` 15.0 mW, the top with it 78.0 mW (estimates).

Size and threshold mix
----------------------

.. code-block:: text

   SLVT share of kit cells (at most 35%)
     level           cells     slvt share %
     udp_copy        48113     2276     4.7
     flores_udp      25220      822     3.3
     both            73333     3098     4.2
   PASS figures
   FAIL figures: static drop per rail at the measured power (at most 2.4%)
     rail      udp_copy       top       sum
     VDD              -     2.525     2.525
     note: VDD in flores_udp is 2.525%, over its budget of 2.1%
     VDD_TC       0.090     0.291     0.380
     VSS          0.099     2.383     2.482
     note: VSS in flores_udp is 2.383%, over its budget of 2.1%
   drop above 2.4% on VDD, VSS

Placed cells: ``udp_copy`` 48113, top 25220.
