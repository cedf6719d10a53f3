Closure, fifth round
====================

This round went after ``udp_copy``'s three open classes of run 54 (the fill
path into the high descriptor macro, slew on long nets, port-register skew)
and the top's two (one scan hold path, one net over the slew limit). The fill
path and the slew misses turned out to have one cause in the floorplan and one
in the hold repair. Runs were on 15 cores, with routing at 12 threads and the
other stages at 8 (trials at 3 or 4).

Hold cells ahead of a fork
--------------------------

The fill path of run 54 spends 370 ps of its 607 ps in three hold delay cells
that stand on the port's net, ahead of the logic that splits the fill data
between the two macros and the fill buffer:

.. code-block:: text

   0.4704    0.8297 v input external delay
   0.1044    0.9411 v hold6662/Y (HB4xp67_ASAP7_75t_L)
   0.1390    1.0801 v hold3832/Y (HB4xp67_ASAP7_75t_L)
   0.1239    1.2040 v hold6663/Y (HB4xp67_ASAP7_75t_L)
   0.0241    1.2282 ^ _40717_/Y (INVx1_ASAP7_75t_L)
   0.0270    1.2551 v _40720_/Y (AOI21x1_ASAP7_75t_L)
   0.0360    1.2912 v _41780_/Y (AO21x1_ASAP7_75t_L)
   ...
   0.1843    1.5683 v u_desc_table.u_bank_high.u_macro/wd_in[89] (fakeram7_64x256)
  -0.1312   slack (VIOLATED)

The cells serve the low macro and the fill buffer's registers, whose clocks
arrive late at FF. The high macro does not need them: with them in place its
hold slack at FF is 215.9 ps, where the low macro's is 39.7 ps. The
resizer's hold repair walks each path from its startpoint and puts the cell
at the first driver whose loads let it, which for a fanout from an input port
is the port's own net. Sign-off's setup and hold at every ``wd_in`` pin of
run 54 show the split:

.. list-table::
   :header-rows: 1

   * - macro
     - worst setup, SS
     - worst hold, FF
   * - low
     - -40.1 ps
     - +14.1 ps
   * - high
     - -131.2 ps
     - +34.5 ps

The eco stage now takes every endpoint that misses setup at SS round the hold
cells on its path. The gates between the last hold cell and the fork, where
the path leaves the logic it shares, are copied, and the copy is fed from the
net ahead of as many hold cells as the endpoint's hold slack at FF can spare
(at least the stage's 15 ps margin left). On run 34's routed database this
took 79 paths round 154 hold cells with 129 copied gates. On the routed
parasitics the low macro's ``wd_in[197]`` went from -51.3 to +210.9 ps with
+24.2 ps of hold left, and the high macro's ``wd_in[125]`` from -43.9 to
+176.2 ps with +49.6 ps. The 15 worst endpoints left were all
``walk_data`` registers (worst -26.7 ps at ``walk_data[217]``), and the setup
repair that follows brought the worst to +1.5 ps.

Parasitics of the nets that the eco stage changes
--------------------------------------------------

The eco stage repairs on the extracted parasitics. Every net that a repair
creates or changes has none after that (EST-0027, "no estimated parasitics.
Using wire load models"), so a buffer inserted on a long wire shows no wire
delay at all. In the first try of run 59 the hold repair, which follows the
slew and setup repairs, reported its worst miss at the high macro (-52.5 ps at
``wd_in[30]``), whose pins examined after the copies had 49.6 ps and more on
the extracted wires, and inserted 984 cells. Placement estimates under the
extracted values would give the changed nets a wire. Three
orders were tried on run 34's routed database:

.. list-table::
   :header-rows: 1

   * - order
     - result
   * - estimates and the extraction read again, then the incremental global route
     - the setup repair stops with GRT-0703 (no segment connects to the pin)
   * - incremental global route, then estimates and the extraction
     - the same
   * - copies round the hold cells, estimates, then the incremental route
     - the same; with the copies after the estimates, the first buffer insertion stops with EST-0104 (inconsistent parasitics state)

The incremental global route gives the changed nets their guides for the
whole reroute, so the estimates were left out. A last try put the hold repair
ahead of the slew and setup repairs, while nearly every net still had its
extracted wires. It inserted 2,784 cells against 2,999 endpoints under the
15 ps margin (worst -34.0 ps, a fill-buffer scan input behind one of the new
clock-pin buffers), more than the 984 of the first try, so the stage keeps
run 50's order (slew, setup, hold). None of these tries was routed. Whether
the missing wires cost setup after the reroute is judged in run 60's sign-off.

Detours over the descriptor macros
----------------------------------

Every slew miss of run 54 is on a net of 78 to 118 um between the west
channel and the east side of the macros. The four whose routes were measured
are 1.8 to 3.4 times as long as their span, for example ``net8155`` from ``wire8156`` (18.8, 59.8 um) to
``_60890_/B`` (98.3, 35.5 um), 663 ps at SS:

.. code-block:: text

   net8155 span 103.7 um, routed 318.0 um: M2 15.9, M3 40.7, M4 22.4, M5 66.5, M6 80.7, M7 91.8

The low macro faced its pins west into the fill logic and the high macro
east into the lookup logic, so the fill data into the high macro and the low
macro's read data, 512 nets, crossed both macros. The macros block M1 to M4,
and over them only M6 runs east and west. Sizing the driver does not help:
``wire8156`` as a BUFx16f still gives 523 ps at ``_60890_/B``. Routed this way,
the wires into the high macro are also what the fill path lost after each
reroute (a 62.6 fF last wire of 184 ps in run 54).

The floorplan now puts the two macros face to face across the 20 um channel
that had stood west of them, the low macro at the west edge with its pins east
and the high macro with its pins west. The fill data come in below the low
macro and up the channel, and the read data leave the channel below the high
macro or over it. Run 60 took ``udp_copy`` from the floorplan to the global
route this way in a trial folder at 3 threads, and its first global route
against that of the former floorplan (the tree and global-route stages taken
again on run 34's placement):

.. list-table::
   :header-rows: 1

   * - figure
     - macros back to back
     - macros face to face (run 60)
   * - wirelength
     - 464,442 um
     - 383,108 um
   * - demand, all layers
     - 642,932 (39.4%)
     - 521,808 (32.0%)
   * - M5, M6, M7 usage
     - 28.1%, 28.7%, 9.3%
     - 16.2%, 22.0%, 4.0%
   * - global route time
     - 4 min 56 s
     - 25 s

The stage's verdict passed (overflow 0, setup +2.4 ps at SS, hold +5.0 ps at
FF, 266 cells added), and its databases were taken into the build for the
detailed route. Make runs those stages at 8 threads, so a build from a clean
checkout can place the cells differently from run 60.

Scan hold at the top
--------------------

The top keeps a 5 ps hold margin, because 15 ps took 1,053 delay cells in its
strips and 172 found no site (run 53). The whole reroute took one scan path
from +5.0 to -5.4 ps at FF (run 57). On run 53's routed database 646 scan
inputs had less than 15 ps of hold slack at FF, 245 less than 12 ps and 97
less than 10 ps. The eco stage of the top now gives every scan input under
12 ps a delay cell of its own, where its setup slack is over 100 ps. One
net at the top came out 2 ps over the slew limit after the reroute, so the
slew repair's margin goes from 20% to 30%.

Run 60 and its sign-off (run 61)
--------------------------------

Run 60 took the global-route databases of the trial into the build and went
on with make: detailed route from 18,983 to 0 violations in 43 minutes, the
eco stage (2,926 cells, 37 port buffers, 5,694 nets with new pins; no path
needed the copies round hold cells, and the routed database's worst setup at
SS was -35.0 ps at a slot clock gate's enable), and the whole reroute clean in
38 minutes. Run 61 signed it off with a record:

.. code-block:: text

   FAIL  electrical   25 of 26 items passed
         fail pending/*: nothing fails under the pending row udp_copy:electrical: remove the row
   OPEN  slack        69 of 72 items passed
         fail setup/func/SS: -0.020316 ns (at least 0), fill_index[1] to u_desc_table.entry_valid[9]$_SDFFE_PP0P_/D; 13 of 15377 endpoints miss, by 0.07182 ns in all
   OPEN  clocks       17 of 20 items passed
         fail port_skew/func/SS/clk: 0.068525 ns (at most 0.0588), g_walker[3].u_walker.need_step$_SDFF_PP0_/CLK at 0.3804, mean 0.3119; 27 of 3678 port registers over
   SIGNOFF FAIL udp_copy (not signed off): 24 passed; failed: electrical; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - figure
     - run 54
     - run 61
   * - setup, func SS
     - -131.2 ps, 66 endpoints, TNS -1.45 ns
     - -20.3 ps, 13 endpoints, TNS -71.8 ps
   * - hold, FF
     - +6.3 ps
     - +12.3 ps
   * - slew over 320 ps, SS
     - 85 pins, worst 663 ps
     - none, worst 268 ps
   * - port-register skew, SS / TT / FF
     - 64.7 / 62.3 / 61.6 ps
     - 68.5 / 57.6 / 51.9 ps
   * - clock-pin slew, TT
     - 27.2 ps
     - 43.4 ps
   * - ports without a buffer
     - 8
     - none
   * - routed wire
     - 390,622 um
     - 312,972 um
   * - cell area, placed cells
     - 7,587 um2
     - 7,335 um2, 48,113 cells
   * - power, drop (estimates)
     - 15.1 mW, 0.10%
     - 15.0 mW, 0.10%

The electrical row failed only because it was no longer needed, and it is
removed. The last setup miss runs from ``fill_index`` through the index
compare (eleven gates) and two hold delay cells of 89 and 60 ps into the
entry valid bits. The eco stage read +1.6 ps there before its whole reroute.
The port-register skew misses at SS only, on 27 registers, the latest
``need_step`` of walker 3. DRC, LVS, equivalence, structure (every port buffered),
crossings, the bench on the final netlist, coverage and mutants (28 of 30,
control 19 of 20) pass. The own scan flush (20 chains, 7,414 cells) and the
four-state reset pass on run 60's netlist. ``doc/udp_copy_placed.png`` and
``doc/udp_copy_routed.png`` now show run 60.

The top on run 60's views (run 62, stopped)
-------------------------------------------

Run 62 built the top again from its floorplan on the views of run 60. The
tree stage hung one late branch of 516 registers from 48.3 to 6.3 ps after
the mean and left the partition's registers 9.2 ps behind the top's (746
delay cells). The first global route had no overflow (292,167 um), but after
its repair 176 endpoints still missed hold at FF by up to 14.6 ps, so the
stage's second round put a delay cell in front of each and legalized them.
The incremental route that followed ended with congestion, and its
parasitics gave a setup figure that cannot be a real path:

.. code-block:: text

   repair_timing    overflow -, setup SS 0.8 ps (bypass.operand_group[61]$_DFF_P_/D), hold FF -14.6 ps (regfile.bank[2].copy_a.bist_addr_q[3]$_DFF_P_/SI), endpoints missing setup 0, hold 176
   delay cells inserted by endpoint: 176
   second round     overflow -, setup SS -1961.9 ps (beat_data[24]$_DFF_P_/D), hold FF 0.1 ps (beat_data[208]$_DFF_P_/D), endpoints missing setup 57, hold 0
   final route      overflow unknown, setup SS -1961.9 ps (beat_data[24]$_DFF_P_/D), hold FF 0.1 ps (beat_data[208]$_DFF_P_/D), endpoints missing setup 57, hold 0
   detailed routing must not start

The top's settings still gave a reason to route against the verdict, kept
from run 38 for overflow over bank 2's copy A, and the detailed route started.
It went from 117,479 to 11,888 violations in four passes, where ``udp_copy``'s
route of run 60 stood at 77 after as many, and was stopped. The reason is removed from the top's
settings, so a failed verdict stops the top again. On placement parasitics
and ideal clocks the same path meets by 312.8 ps, through two delay cells
(``hold2380`` and ``grt_hold_793428``, 122 and 117 ps with 151 and 129 ps of
slew on 7.7 and 6.7 fF), so the figure comes from the parasitics of the
congested incremental route. The 176 delay cells stand 7.4 um from their
loads on average after legalization, 14 of them more than 20 um and the
farthest 36.0 um from ``beat_data[250]`` in the west strip. Why the route
ended with congestion, where run 53's passed without a second round, was not
found in this round.
The top's figures therefore stay those of runs 53 and 57, on the partition of
run 50, and the top is not yet built on the partition with the turned macros.

What was not run
----------------

The top's eco changes of this round (the scan inputs' margin and the 30%
slew margin) have not been through a routed top. Flat timing, the hand-off
views and the timing-model comparison were not run again: the top's final
netlist is still run 53's, built on the partition of run 50. MBIST with its
planted faults passes on run 53's top netlist with run 60's partition. The
isolation check was run on the same pair but read the scan order that run
62's placement had written for the top, which run 53's netlist does not
have, and failed on that mismatch; it is not counted. The port-register skew
of ``udp_copy`` at SS was not worked on. Sign-off counts as port registers
the 3,678 registers that any port reaches, ``tc_reset`` included, so nearly
every register with a synchronous reset is one, and the limit then holds the
latest of them within 58.8 ps of their mean. The tree stage of ``udp_copy``
leaves that tail at 71 ps on placement parasitics (run 60: 325.1 ps mean,
396.3 ps latest at SS), and its late-branch step runs only in a level with a
partition. An own eco step for it (a buffer from the net above the leaf of
each late register) was tried on run 34's routed database and dropped,
because its selection of port registers found 27.
