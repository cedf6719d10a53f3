Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup
figures at the SS corner with 5% OCV and 35 ps uncertainty, from the flow's own
timing (ideal clocks before the clock tree). Hold, overflow and DRC are given
once the stage that measures them has run. Area is the standard-cell area
reported by the stage. Records of the runs are in the files named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 9 10 7 8 6 10 18

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
     - First synthesis and walker count
   * - 2
     - ``udp_copy``
     - placement
     - -202
     - -53.8
     -
     -
     -
     -
     - udp_copy placement
   * - 3
     - ``udp_copy``
     - placement
     - 0
     - 0
     -
     -
     -
     - 9,479
     - udp_copy placement
   * - 4
     - ``udp_copy``
     - placement
     - 0 (+1.6)
     - 0
     -
     - 439 (GR)
     -
     - 40,504 cells
     - udp_copy in the top outline
   * - 5
     - ``flores_udp``
     - placement
     - -229 to -288
     - -12.7
     -
     -
     -
     -
     - Top-level placement
   * - 6
     - ``flores_udp``
     - global placement
     - -1,467
     -
     -
     -
     -
     -
     - Top-level placement
   * - 7
     - ``flores_udp``
     - placement
     - 0 (+54)
     - 0
     -
     - 19,514 (GR)
     -
     -
     - Top-level placement
   * - 8
     - ``flores_udp``
     - placement
     - 0 (+38)
     - 0
     -
     - 15,204 (GR)
     -
     - 23,571 cells
     - Top-level placement
   * - 9
     - both
     - placement
     -
     -
     -
     -
     -
     -
     - First drop estimate
   * - 10
     - both
     - placement
     - 0 (+1.6); 0 (+14.7)
     - 0; 0
     -
     -
     -
     - 40,504 and 23,431 cells
     - Placement on the current RTL
   * - 11
     - ``udp_copy``
     - clock tree
     - +7.7 (placement RC)
     -
     - +0.9 SS, -1.0 FF; 3,529 hold cells
     - 0 (GR)
     - 3,996 (stopped)
     - 10,173
     - udp_copy clock tree and routing
   * - 12
     - ``flores_udp``
     - global route
     - +74
     -
     -
     - 73 to 428 (GR)
     -
     -
     - Top-level routing congestion
   * - 13
     - both
     - placement
     - 0 (+58.4); 0 (+38.4)
     - 0; 0
     -
     -
     -
     - 40,502 and 23,283 cells
     - Top-level routing congestion
   * - 14
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
     - Own checks on the synthesized netlists
   * - 15
     - ``flores_udp``
     - clock tree (stopped)
     - -80
     -
     - -411 after 5,409 cells
     -
     -
     -
     - Top-level clock tree trial
   * - 16
     - ``udp_copy``
     - clock tree
     - -0.4
     - -0.001
     - -0.9 SS, +2.0 FF; 3,551 cells
     -
     -
     - 10,274
     - udp_copy clock tree on the committed floorplan
   * - 17
     - ``udp_copy``
     - clock tree
     - -0.4
     - -0.001
     - -0.9 SS, +2.0 FF; 3,551 cells
     -
     -
     - 10,274
     - First full pass
   * - 18
     - ``flores_udp``
     - clock tree
     - +9.8
     - 0
     - -0.9 SS, -3.5 FF; 847 cells
     -
     -
     - 21,445
     - First full pass
   * - 19
     - ``udp_copy``
     - detailed route
     -
     -
     -
     - 0 (GR)
     - 0 (router)
     -
     - First full pass
   * - 20
     - ``flores_udp``
     - detailed route
     -
     -
     -
     - 90 (GR)
     - 0 (router)
     -
     - First full pass
   * - 21
     - ``udp_copy``
     - GDS, whole sign-off
     - -167.5
     - -13.9
     - -51.6 FF
     - 0
     - 0 beyond stock
     - 7,115
     - First full pass
   * - 22
     - ``flores_udp``
     - GDS, whole sign-off
     - -1,136.6
     - -312.9
     - -137.5 FF
     - 0
     - 18 (M6.AUX.3)
     - 3,407
     - First full pass
   * - 23
     - ``flores_udp``
     - whole sign-off, recorded
     - -1,136.6
     - -312.9
     - -137.5 FF
     - 0
     - 18 (M6.AUX.3)
     - 3,407
     - First full pass
   * - 24
     - ``udp_copy``
     - whole sign-off, recorded
     - -167.5
     - -13.9
     - -51.6 FF
     - 0
     - 0 beyond stock
     - 7,115
     - First full pass
   * - 25
     - ``udp_copy``
     - routed, GDS from routing
     - -63.9
     - -2.68
     - -28.2 FF
     - 0
     - 0 beyond stock
     - 7,214
     - Closure, first round
   * - 26
     - ``flores_udp``
     - global route, stopped (DPL-0036)
     - -1,091.7
     -
     - -333.4 FF
     - 440
     -
     -
     - Closure, first round
   * - 27
     - ``udp_copy``
     - whole sign-off of run 25
     - -63.9
     - -2.68
     - -28.2 FF
     - 0
     - 0 beyond stock
     - 7,214
     - Closure, first round
   * - 28
     - ``flores_udp``
     - global route on the new views
     - -920.3
     -
     - -400.8 FF
     - 42
     -
     -
     - Closure, first round
   * - 29
     - ``udp_copy``
     - eco, whole reroute, sign-off stopped
     - -147.8
     - -6.52
     - -100.9 FF
     - 0
     - 0
     -
     - Closure, first round
   * - 30
     - ``udp_copy``
     - whole sign-off of run 25, recorded
     - -63.9
     - -2.68
     - -28.2 FF
     - 0
     - 0 beyond stock
     - 7,214
     - Closure, first round
   * - 31
     - ``flores_udp``
     - global route of run 28, stage in its first form; stopped in repair
     - -920.3
     -
     - -400.8 FF
     - 42
     -
     -
     - Closure, second round
   * - 32
     - ``udp_copy``
     - synthesis with a stage in every collar to global route; signal 11 in legalization
     - -46.0
     -
     - -95.4 FF
     - 0
     -
     -
     - Closure, second round
   * - 33
     - ``udp_copy``
     - global route with repair in windows; verdict failed after a whole route
     - -90.4
     -
     - -70.9 FF
     - 0
     -
     -
     - Closure, second round
   * - 34
     - ``udp_copy``
     - global route (0.1 ps, hold 1.6 ps), detailed route, eco, GDS
     - -47.0 routed
     -
     - +0.7 FF routed
     - 0
     - 0
     -
     - Closure, second round
   * - 35
     - ``flores_udp``
     - trial: placement at density 0.50, global route before the tree
     -
     -
     -
     - 2,241
     -
     -
     - Closure, second round
   * - 36
     - ``flores_udp``
     - trial: run 28's database, repair in windows; stopped in repair
     -
     -
     -
     - 42
     -
     -
     - Closure, second round
   * - 37
     - ``flores_udp``
     - trial: run 28's database, repair outside windows; stopped in hold repair
     -
     -
     -
     - 42
     -
     -
     - Closure, second round
   * - 38
     - ``flores_udp``
     - synthesis to global route on run 34's global-route views; routing stopped
     - -650.0
     -
     - -33.4 FF
     - 39 (first route)
     -
     -
     - Closure, second round
   * - 39
     - ``flores_udp``
     - trial: first route of run 38 with the CUGR router
     - -773.9
     -
     - -30.6 FF
     - 20,910
     -
     -
     - Closure, second round
   * - 40
     - ``flores_udp``
     - trial: first route of run 38 with 10% critical nets
     - -1079.3
     -
     - -30.2 FF
     - 39
     -
     -
     - Closure, second round
   * - 41
     - ``udp_copy``
     - whole sign-off of run 34, recorded
     - -98.9
     - -1.37
     - -12.5 FF
     - 0
     - 0 beyond stock
     - 7,299
     - Closure, second round
   * - 42
     - ``flores_udp``
     - trial: first route of run 38's post-tree database on run 34's final views
     - -1139.5
     -
     -
     - 0
     -
     -
     - Closure, third round
   * - 43
     - ``flores_udp``
     - synthesis to clock tree on the final views, register files with their own M6 straps; stopped in legalization (DPL-0036)
     -
     -
     -
     -
     -
     -
     - Closure, third round
   * - 44
     - ``flores_udp``
     - clock tree legalized with a wider reach, 1,313 delay cells; first route
     -
     -
     -
     - 16,579
     -
     -
     - Closure, third round
   * - 45
     - ``flores_udp``
     - clock tree with the SDC read again before repair, 1,310 delay cells; stopped
     - 9.0
     -
     -
     -
     -
     -
     - Closure, third round
   * - 46
     - ``flores_udp``
     - clock gates as ICGx2 LVT, 831 delay cells; global route, verdict passed; detailed route, eco (whole reroute) and finish
     - 1.8 (global route)
     -
     - 2.6 FF
     - 0
     - 0
     - 3,519
     - Closure, third round
   * - 47
     - ``flores_udp``
     - whole sign-off of run 46, recorded
     - -84.9
     - -0.52
     - -13.1 FF
     - 0
     - 0
     - 3,519
     - Closure, third round
   * - 48
     - ``flores_udp``
     - rebuild with the core grid's M6 over the register files; first route, stopped
     - 14.3 (tree)
     -
     - -3.2 FF (tree)
     - 102
     -
     -
     - Closure, third round
   * - 49
     - ``flores_udp``
     - trials on run 46's placement: drop estimate under three grids over the register files, and the first route with straps every 4.32 um
     - 14.3 (tree)
     -
     -
     - 0
     -
     -
     - Closure, third round
   * - 50
     - ``udp_copy``
     - eco stage again from run 34's routed database (reference register after extraction, clock-pin buffers, slew margins, 15 ps hold margin), whole reroute, GDS
     - -51.3 routed
     -
     - +0.7 FF routed
     - 0
     - 0
     -
     - Closure, fourth round
   * - 51
     - ``flores_udp``
     - trial on run 41's views: a buffer at every port at placement; first global route, stopped
     - 10.2 (tree)
     -
     - 1.0 FF (tree)
     - 41,174
     -
     -
     - Closure, fourth round
   * - 52
     - ``flores_udp``
     - trial on run 41's views: late branches hung higher, root delay until the partition is ahead (23.1 ps); first global route, stopped
     - 4.4 (tree)
     -
     - -0.9 FF (tree)
     - 10,652
     -
     -
     - Closure, fourth round
   * - 53
     - ``flores_udp``
     - rebuild from synthesis on run 50's views: global-route verdict passed (overflow 0, setup +2.6 ps, hold +0.7 ps, 252 cells), detailed route clean, eco (193 cells, 33 port buffers, third pass) with whole reroute clean, GDS
     - +9.8 (eco)
     -
     - +5.0 FF (eco)
     - 0
     - 0
     - 3,478
     - Closure, fourth round
   * - 54
     - ``udp_copy``
     - whole sign-off of run 50, recorded
     - -131.2
     - -1.45
     - +6.3 FF
     - 0
     - 0 beyond stock
     - 7,587
     - Closure, fourth round
   * - 55
     - ``udp_copy``
     - trial in a build of its own: eco stage of run 50 with halfway buffers on slow nets, whole reroute, GDS
     - 0.0 (eco)
     -
     - +15.0 FF (eco)
     - 0
     - 0
     -
     - Closure, fourth round
   * - 56
     - ``udp_copy``
     - whole sign-off of run 55, not recorded
     - -125.7
     - -1.73
     - +9.9 FF
     - 0
     - 0 beyond stock
     - 7,593
     - Closure, fourth round
   * - 57
     - ``flores_udp``
     - whole sign-off of run 53, recorded
     - +9.9
     - 0
     - -5.4 FF
     - 0
     - 0
     - 3,478
     - Closure, fourth round
   * - 58
     - ``flores_udp``
     - crossings alone on run 53 without the TDO entry
     -
     -
     -
     -
     -
     -
     - Closure, fourth round
   * - 59
     - ``udp_copy``
     - eco stage from run 34's routed database with copies round the hold cells ahead of a fork (79 paths, 154 cells skipped); three orders of parasitics and repair tried, each stopped before the reroute
     - -51.3 routed, +1.5 eco
     -
     - +0.7 FF routed
     -
     -
     -
     - Closure, fifth round
   * - 60
     - ``udp_copy``
     - descriptor macros face to face: floorplan to global route in a trial folder at 3 threads (verdict passed: overflow 0, setup +2.4 ps, hold +5.0 ps, 266 cells), detailed route 18,983 to 0 violations (43 min), eco (2,926 cells, 37 port buffers, no path round hold cells needed) with whole reroute, GDS
     - -35.0 routed, +1.6 eco
     -
     - -0.6 FF routed, +15.0 FF eco
     - 0
     - 0
     -
     - Closure, fifth round
   * - 61
     - ``udp_copy``
     - sign-off of run 60 with record: FAIL (electrical only for its unneeded pending row), slack and clocks open
     - -20.3
     - -0.072
     - +12.3 FF
     -
     - 0
     - 7,335
     - Closure, fifth round
   * - 62
     - ``flores_udp``
     - rebuild from the floorplan on run 60's views: tree (746 delay cells, partition 9.2 ps behind), global route overflow 0 then a second round with congestion (verdict failed), detailed route against it 117,479 to 11,888 violations in four passes, stopped
     - -58.7 first route, -1961.9 second round
     -
     - -14.6 FF
     - 0, then unknown
     -
     -
     - Closure, fifth round
   * - 63
     - ``udp_copy``
     - rebuild from the clock tree with its late branch hung (latest register 71.2 to 33.4 ps after the mean at placement), global-route verdict passed with the port reference read again on the route (overflow 0, setup +1.1 ps, hold +3.3 ps, 247 cells), detailed route 18,604 to 0 violations (35 min), eco (2,954 cells, 28 port buffers) with whole reroute clean (32 min), GDS, views
     - -11.3 routed, +4.4 eco
     -
     - -3.7 FF routed, +15.0 FF eco
     - 0
     - 0
     -
     - Closure, sixth round
   * - 64
     - ``udp_copy``
     - sign-off of run 63 with record: FAIL (clocks only for its unneeded pending row, port-register skew 34.8 ps), slack open
     - -38.4
     - -1.603
     - -3.1 FF
     -
     - 0
     - 7,338
     - Closure, sixth round
   * - 65
     - ``flores_udp``
     - global-route trial on run 62's tree, port reference read again on the route: 438 hold endpoints within the margin, incremental route congested, whole route still over at iteration 36, stopped
     - -58.7 first route
     -
     - -20.7 FF first route
     - 0, then over
     -
     -
     - Closure, sixth round
   * - 66
     - ``flores_udp``
     - as run 65 with the reference as read: 351 hold endpoints, incremental route congested, whole route 295 overflow, stopped
     - -58.7 first route
     -
     - -20.7 FF first route
     - 0, then 295
     -
     -
     - Closure, sixth round
   * - 67
     - ``flores_udp``
     - as run 65 with only new and resized cells legalized in the windows: 422 cells moved up to 46.8 um, incremental route with 11,956 congested cells, stopped
     - -58.7 first route
     -
     - -20.7 FF first route
     - 0, then over
     -
     -
     - Closure, sixth round
   * - 68
     - ``flores_udp``
     - reference as read and only new and resized cells legalized: 335 cells moved up to 37.5 um, incremental route with 138 congested cells, whole route 301 overflow, stopped
     - -58.7 first route
     -
     - -20.7 FF first route
     - 0, then 301
     -
     -
     - Closure, sixth round
   * - 69
     - ``flores_udp``
     - tree and global-route trial on run 62's placement, every far clock buffer moved to its loads, twice: first route hold -96.6 ps at the fill registers (303 endpoints), stopped
     - -55.1 first route
     -
     - -96.6 FF first route
     - 0
     -
     -
     - Closure, sixth round
   * - 70
     - ``flores_udp``
     - as run 69 with the move after the builder only: 32 hold endpoints on the first route, 201 in the window, incremental route congested, whole route 7,995 overflow, stopped
     - -37.5 first route
     -
     - -41.7 FF first route
     - 0, then 7,995
     -
     -
     - Closure, sixth round
   * - 71
     - ``flores_udp``
     - as run 69, keeping buffers whose loads are spread: 47 hold endpoints on the first route, 82 in the window (92 um legalized), verdict passed (overflow 0, setup +1.6 ps, hold 0.0 ps, 134 cells)
     - +1.6
     -
     - 0.0 FF
     - 0
     -
     -
     - Closure, sixth round
   * - 72
     - ``flores_udp``
     - rebuild from synthesis on run 63's views with the buffers moved: tree with 946 delay cells (491 in the west strip), first global route 11,055 overflow in the west strip, stopped
     -
     -
     -
     - 11,055
     -
     -
     - Closure, sixth round
   * - 73
     - ``flores_udp``
     - tree-stage trial on run 72's placement without the move after the clock nets' repair: 996 delay cells, 494 west of the partition, fill clock gate still behind a repair buffer, stopped
     -
     -
     - -4.7 FF tree
     -
     -
     -
     - Closure, sixth round
   * - 74
     - ``flores_udp``
     - tree-stage trial on run 72's placement hanging the fill registers' clock gate from the nearest ungated net within 30 ps of the mean: every net within 150 um is a leaf (490 to 516 ps), the first that served 161.5 um away, stopped
     -
     -
     -
     -
     -
     -
     - Closure, sixth round
   * - 75
     - ``flores_udp``
     - tree-stage trial on run 72's placement with clock repeaters every 40 um (54 buffers in 25 nets): 1,113 delay cells, 452 west of the partition, stopped
     -
     -
     - -1.3 FF tree
     -
     -
     -
     - Closure, sixth round
   * - 76
     - ``flores_udp``
     - tree-stage trials on run 72's placement with the fill clock gate fed by a chain of its own (76a to 76c), global route on 76c: every fill input one delay cell (265 west of the partition, 734 in all), verdict passed (overflow 0, setup +2.3 ps, hold +5.0 ps, 190 cells)
     - +2.3
     -
     - +5.0 FF
     - 0
     -
     -
     - Closure, seventh round
   * - 77
     - ``udp_copy``
     - eco stage alone on run 63's routed database with the port buffers ahead of the timing repair and changed nets estimated from placement: 22 setup endpoints found, repaired to setup +0.5 ps and hold +15.0 ps, 2,833 cells, not routed
     - +0.5 eco
     -
     - +15.0 FF eco
     -
     -
     -
     - Closure, seventh round
   * - 78
     - ``udp_copy``
     - make from the tree at commit 22c9b95: 2,878 delay cells in the tree, global route passed (overflow 0, +0.5 ps, +5.0 ps, 173 cells), detailed route 18,831 to 0 in 31.5 min, eco stage left setup -19.5 ps at a clock gate enable after its hold repair; stopped in the whole reroute
     - -19.5 eco
     -
     - +15.0 FF eco
     - 0
     - 0
     -
     - Closure, seventh round
   * - 79
     - ``udp_copy``
     - eco stage again on run 78's routed database with setup repaired after hold (commit 6a05c13): repaired +3.8 ps and +15.0 ps, 2,869 cells, whole reroute clean in 33.5 min, views
     - +3.8 eco
     -
     - +15.0 FF eco
     - 0
     - 0
     - 7,331
     - Closure, seventh round
   * - 80
     - ``flores_udp``
     - make from synthesis on run 79's views: fill gate fed from the ``clk`` net through six buffers, 265 delay cells in the strip, global route passed (overflow 0, +0.3 ps, +5.1 ps, 261 cells), detailed route 12,829 to 0 in 25 min, eco +2.6 ps and +5.1 ps (466 cells), whole reroute clean
     - +2.6 eco
     -
     - +5.1 FF eco
     - 0
     - 0
     - 3,523
     - Closure, seventh round
   * - 81
     - ``udp_copy``
     - sign-off of run 79 with a record: every check passes but slack, which fails only for its pending row (removed)
     - +3.5
     - 0.00
     - +9.5 FF
     -
     - 0
     - 7,331
     - Closure, seventh round
   * - 82
     - ``udp_copy``
     - sign-off of run 79 again with a record: SIGNOFF PASS
     - +3.5
     - 0.00
     - +9.5 FF
     -
     - 0
     - 7,331
     - Closure, seventh round
   * - 83
     - ``flores_udp``
     - sign-off of run 80 with a record: setup -1.9 ps (one path), hold -3.2 ps (one path), drop limit row, electrical only for its pending row, levels open while run 82 replaced run 81
     - -1.9
     - -0.00
     - -3.2 FF
     -
     - 0
     - 3,523
     - Closure, seventh round
   * - 84
     - ``flores_udp``
     - levels alone after run 82: passes, failing only for its pending row (removed)
     -
     -
     -
     -
     -
     -
     - Closure, seventh round
   * - 85
     - ``flores_udp``
     - sign-off of the first timing ECO database, which had been saved from the extracting session: slack passes in every mode and corner, routing 4,043 markers (Corner_Spacing on M2 to M5); stopped
     - +3.6
     - 0.00
     - +4.3 FF
     -
     - 4,043
     - 3,523
     - Closure, eighth round
   * - 86
     - ``flores_udp``
     - make from the floorplan on run 79's views with the timing ECO stage (swaps applied to the eco database as read): global route overflow 0, +0.3 ps, +5.1 ps, 261 cells; eco +2.6 ps, +5.1 ps, 466 cells; three swaps
     - +3.6
     - 0.00
     - +4.3 FF
     - 0
     - 0
     - 3,523
     - Closure, eighth round
   * - 87
     - ``flores_udp``
     - sign-off of run 86 with a record: setup and hold meet in every mode and corner; slack fails only for its emptied pending row, levels for ``udp_copy``'s rewritten GDS, ir on its limit row
     - +3.6
     - 0.00
     - +4.3 FF
     -
     - 0
     - 3,523
     - Closure, eighth round
   * - 88
     - ``flores_udp``
     - make from the floorplan on views with the clock edge and the registers' mean insertion delay, aimed 11 ps behind: two root buffers, global route overflow 0, +0.3 ps, +2.6 ps, 297 cells; eco +3.2 ps, +5.0 ps, 449 cells; four swaps; flat step 1.1 ps at SS, flat hold -6.7 ps at FF
     - +3.2
     - 0.00
     - +3.1 FF
     - 0
     - 0
     -
     - Closure, eighth round
   * - 89
     - ``udp_copy``
     - sign-off of run 79 again with a record: SIGNOFF PASS
     - +3.5
     - 0.00
     - +9.5 FF
     -
     - 0
     - 7,331
     - Closure, eighth round
   * - 90
     - ``flores_udp``
     - sign-off of run 88: setup and hold meet in every mode and corner (only the slack check was read before the machine was replaced)
     - +3.2
     -
     - +3.1 FF
     -
     -
     -
     - Closure, eighth round
   * - 91
     - ``flores_udp``
     - levels alone after run 89: passes
     -
     -
     -
     -
     -
     -
     - Closure, eighth round
   * - 92
     - ``udp_copy``
     - make from synthesis on a new machine, with the views' clock edge and mean insertion delay (330.7 ps at SS): repeats run 79 (global route overflow 0, +0.5 ps, +5.0 ps, 173 cells; eco 2,869 cells; no swap), routed in 702 s and again in 753 s
     - +3.8
     - 0.00
     - +9.7 FF
     - 0
     - 0
     - 7,331
     - Closure, ninth round
   * - 93
     - ``flores_udp``
     - make from synthesis on run 92's views with 20 ps of hold uncertainty at the 916 registers that capture from the partition: two root buffers; global route overflow 0, +2.9 ps, +5.0 ps, 386 cells; eco 887 cells; three swaps; flat step 3.7 ps at SS, flat hold +0.3 ps at FF
     - +6.0
     - 0.00
     - +3.2 FF
     - 0
     - 0
     - 3,599
     - Closure, ninth round
   * - 94
     - ``udp_copy``
     - sign-off of run 92 with a record: SIGNOFF PASS
     - +3.5
     - 0.00
     - +9.5 FF
     -
     - 0
     - 7,331
     - Closure, ninth round
   * - 95
     - ``flores_udp``
     - sign-off of run 93 with a record: every check passes but ir, on its limit row (2.52% VDD, 2.38% VSS)
     - +6.0
     - 0.00
     - +2.7 FF
     -
     - 0
     - 3,599
     - Closure, ninth round
   * - 96
     - ``udp_copy``
     - make from a clean checkout on a replaced machine, to its views: the same figures as runs 79 and 92
     - +3.8
     - 0.00
     - +9.7 FF
     - 0
     - 0
     - 7,331
     - Closure, tenth round
   * - 97
     - ``flores_udp``
     - core margin 0.54 um with every object placed from the core edge: three root buffers; stopped after global route (overflow 36, then 22 with repair)
     - -13.7
     -
     - -133.0 FF
     - 22
     -
     -
     - Closure, tenth round
   * - 98
     - ``flores_udp``
     - make from synthesis at commit 52b86ab on run 96's views: two root buffers; global route overflow 0, +2.8 ps, +5.0 ps, 363 cells; eco 894 cells; three swaps
     - +7.8
     - 0.00
     - +3.3 FF
     - 0
     - 0
     - 3,597
     - Closure, tenth round
   * - 99
     - ``udp_copy``
     - sign-off of run 96 with a record: SIGNOFF PASS
     - +3.5
     - 0.00
     - +9.5 FF
     -
     - 0
     - 7,331
     - Closure, tenth round
   * - 100
     - ``flores_udp``
     - core margin 0.54 um with objects, straps and bumps kept where run 98 has them: starting utilization 53.6%; stopped after global route (overflow 11, then 5 with repair; 269 hold misses)
     - +4.2
     -
     - -70.3 FF
     - 5
     -
     -
     - Closure, tenth round
   * - 101
     - ``flores_udp``
     - as run 100 with the west core edge kept at 1.08 um: starting utilization 53.8%; first global route overflow 197, stopped during repair
     -
     -
     -
     - 197
     -
     -
     - Closure, tenth round
   * - 102
     - ``flores_udp``
     - sign-off of run 98 with a record: every check passes but ir, on its limit row (2.52% VDD, 2.38% VSS)
     - +7.7
     - 0.00
     - +3.2 FF
     -
     - 0
     - 3,597
     - Closure, tenth round
   * - 103
     - ``udp_copy``
     - ``make signoff`` from a clean checkout of commit 7db0b30, to its views: every stage report and view as run 96
     - +3.8
     - 0.00
     - +9.7 FF
     - 0
     - 0
     - 7,331
     - Sign-off from a clean checkout
   * - 104
     - ``flores_udp``
     - ``make signoff``, the top on run 103's views: every stage report as run 98
     - +7.8
     - 0.00
     - +3.3 FF
     - 0
     - 0
     - 3,597
     - Sign-off from a clean checkout
   * - 105
     - ``udp_copy``
     - ``make signoff``, sign-off of run 103 with a record: SIGNOFF PASS
     - +3.5
     - 0.00
     - +9.5 FF
     -
     - 0
     - 7,331
     - Sign-off from a clean checkout
   * - 106
     - ``flores_udp``
     - ``make signoff``, sign-off of run 104 with a record: every check passes but ir, on its limit row (2.52% VDD, 2.38% VSS); own checks pass but the figures check (utilization 54.37%, summed drop)
     - +7.7
     - 0.00
     - +3.2 FF
     -
     - 0
     - 3,597
     - Sign-off from a clean checkout
   * - 107
     - ``flores_udp``
     - ``--only power,ir`` on run 104's database with the power table gone from the locked limits: VDD 1.82%, VSS 1.71%, VDD_TC 0.29% against 2.1%; hand-off views rebuilt from runs 103 to 106 with the flat timing model, every compared arc within 0.001 ps of flat timing
     -
     -
     -
     -
     -
     - 3,597
     - Drop on the corrected power table and the flat timing model
   * - 108
     - ``udp_copy``
     - ``make signoff`` of commit ae6eef8 from a clean checkout, to GDS and views; every stage report as run 103 but the router's runtimes
     - +3.5
     - 0.00
     - +9.5 FF
     - 0
     - 0
     - 7,331
     - Release 1.1
   * - 109
     - ``flores_udp``
     - the same ``make signoff``, to GDS on run 108's views; every stage report as run 104 but the router's runtimes
     - +7.7
     - 0.00
     - +3.2 FF
     - 0
     - 0
     - 3,597
     - Release 1.1
   * - 110
     - ``udp_copy``
     - sign-off of run 108 with a record: SIGNOFF PASS, 27 checks
     - +3.5
     - 0.00
     - +9.5 FF
     -
     - 0
     - 7,331
     - Release 1.1
   * - 111
     - ``flores_udp``
     - sign-off of run 109 with a record, after run 110: SIGNOFF PASS, 29 checks; 61.8 mW, drop VDD 1.82%, VSS 1.71%, VDD_TC 0.29%; every own check passes
     - +7.7
     - 0.00
     - +3.2 FF
     -
     - 0
     - 3,597
     - Release 1.1
   * - 112
     - ``udp_copy``
     - ECO of descriptor bit 441 on run 108 (commit 85e134f): 104 cells added, 24 removed, none moved, 186 nets routed again, 0 router violations
     -
     -
     -
     -
     - 0
     - 7,340
     - Release 1.2
   * - 113
     - ``udp_copy``
     - sign-off of run 112 (``udp_copy_eco``): SIGNOFF FAIL, 26 passed; frozen (an except pattern matching no change), slack (setup from ``tc_reset``, hold at six endpoints, each on a new scan link), goals (306 nets routed again against 220)
     - -11.7
     -
     - -38.7 FF
     -
     - 0
     - 7,340
     - Release 1.2
   * - 114
     - ``udp_copy``
     - second ECO on run 108 (commit 0da7f70), with port buffers and delay cells on the new scan links: 130 cells added, 24 removed, none moved, 217 nets routed again, 0 router violations
     -
     -
     -
     -
     - 0
     - 7,343
     - Release 1.2
   * - 115
     - ``udp_copy``
     - sign-off of run 114 (``udp_copy_eco``) with a record: SIGNOFF FAIL, 28 passed, on the nets-rerouted goal alone (314 against 220); frozen and equivalence pass; 14.99 mW, drop 0.10%
     - +3.9
     - 0.00
     - +9.7 FF
     -
     - 0
     - 7,343
     - Release 1.2
   * - 116
     - ``flores_udp``
     - sign-off of the top (``flores_udp_eco``) on run 114's views, in the same make signoff: SIGNOFF FAIL, 27 passed; frozen (its start was the final database itself), levels (run 115 said FAIL), goals (no figure without frozen); 61.9 mW, drop 1.82%
     - +7.7
     - 0.00
     - +3.2 FF
     -
     - 0
     - 3,597
     - Release 1.2
   * - 117
     - ``udp_copy``
     - sign-off of run 114 again with a record, with the nets-rerouted row in the pending list: SIGNOFF OPEN, 28 passed, open on that goal alone
     - +3.9
     - 0.00
     - +9.7 FF
     -
     - 0
     - 7,343
     - Release 1.2
   * - 118
     - ``flores_udp``
     - top sign-off again after run 117, on a byte copy of run 109's database: SIGNOFF FAIL, 27 passed; frozen refused the copy as the final layout itself, goals without their figures, levels open on run 117
     - +7.7
     - 0.00
     - +3.2 FF
     -
     - 0
     - 3,597
     - Release 1.2
   * - 119
     - ``flores_udp``
     - top sign-off with a record, frozen start release 1.1's final DEF: SIGNOFF OPEN, 29 passed, open on levels alone (the partition's nets-rerouted row); frozen 26 of 26
     - +7.7
     - 0.00
     - +3.2 FF
     -
     - 0
     - 3,597
     - Release 1.2
   * - 120
     - ``udp_copy``
     - make to GDS and views at commit b15784e, descriptor bit 441 in the RTL (3,201 s); timing ECO 7 swaps
     - +6.0
     - 0.00
     - +3.5 FF
     - 0
     - 0
     - 7,419
     - Release 1.3
   * - 121
     - ``flores_udp``
     - make at commit cfd5d70 on run 120's views; global route passed (setup -11.5 ps at the fill gate enable before the eco stage); stopped in detailed routing when the partition's eco stage changed
     - -11.5
     -
     - +5.0 FF
     - 0
     -
     -
     - Release 1.3
   * - 122
     - ``udp_copy``
     - sign-off of run 120 without a record: SIGNOFF FAIL on electrical (one delay cell of the eco stage's hold repair driving a 54 um wire, 25.0 fF and 492 ps) and record (wire length against release 1.1's)
     - +7.0
     - 0.00
     - +3.3 FF
     -
     - 0
     - 7,419
     - Release 1.3
   * - 123
     - ``udp_copy``
     - eco stage with a second design repair after the hold repair (commit d4279ee): setup -28.3 ps, hold -24.1 ps FF on placement parasitics; stopped before its route
     - -28.3
     -
     - -24.1 FF
     -
     -
     -
     - Release 1.3
   * - 124
     - ``udp_copy``
     - make from the eco stage at commit e642bcd: 18 delay cells moved to their loads, whole eco route, timing ECO 6 swaps (1,467 s)
     - +5.6
     - 0.00
     - +7.4 FF
     - 0
     - 0
     - 7,419
     - Release 1.3
   * - 125
     - ``flores_udp``
     - make at commit e642bcd on run 124's views (2,443 s): eco stage 818 cells, timing ECO 2 swaps
     - +13.7
     - 0.00
     - +5.5 FF
     - 0
     - 0
     - 3,572
     - Release 1.3
   * - 126
     - ``udp_copy``
     - sign-off of run 124 without a record: SIGNOFF FAIL on record alone (wire length 339,580 um against release 1.1's 312,171 um)
     - +5.6
     - 0.00
     - +7.4 FF
     -
     - 0
     - 7,419
     - Release 1.3
   * - 127
     - ``udp_copy``
     - make signoff in a clone of e642bcd, sign-off with a record: SIGNOFF PASS, 26 passed (lock not compared in the clone)
     - +5.6
     - 0.00
     - +7.4 FF
     -
     - 0
     - 7,419
     - Release 1.3
   * - 128
     - ``flores_udp``
     - make signoff, sign-off with a record: SIGNOFF FAIL on crossings alone (the list named the run bit and the synchronizer by their RTL names); every own check passed
     - +13.7
     - 0.00
     - +5.5 FF
     -
     - 0
     - 3,572
     - Release 1.3
   * - 129
     - ``udp_copy``
     - sign-off of run 124 from the main checkout with a record: SIGNOFF PASS, 27 passed
     - +5.6
     - 0.00
     - +7.4 FF
     -
     - 0
     - 7,419
     - Release 1.3
   * - 130
     - ``flores_udp``
     - sign-off of run 125 from the main checkout with a record, crossing list corrected: SIGNOFF PASS, 29 passed
     - +13.7
     - 0.00
     - +5.5 FF
     -
     - 0
     - 3,572
     - Release 1.3
   * - 131
     - ``udp_copy``
     - release bars (``make release``) on run 124: SIGNOFF PASS, 28 passed
     - +5.6
     - 0.00
     - +7.4 FF
     -
     - 0
     - 7,419
     - Release 1.3
   * - 132
     - ``flores_udp``
     - release bars on run 125: SIGNOFF PASS, 30 passed
     - +13.7
     - 0.00
     - +5.5 FF
     -
     - 0
     - 3,572
     - Release 1.3
