Runs
====

One row a run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 22 ps
setup uncertainty. Before the clock tree the clocks are ideal. Area is the standard-cell area without taps and
fill; the 20 SRAMs add 25,111.2 um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``lanes``
     - 85266ef
     - synthesis at LANES = 3, 4, 5
     - -238.5, -151.1, -162.1 (estimate)
     - 
     - 
     - 
     - 
     - 75,391 / 86,173 / 98,013
     - 
   * - ``place1``
     - 85266ef
     - placement, no setup repair
     - -248.2
     - -136,799
     - 
     - 
     - 
     - 
     - 
   * - ``place2``
     - 85266ef
     - placement with setup repair
     - +33.4
     - 0
     - +27.5
     - not routed
     - not routed
     - 90,366
     - 13,730.3

   * - ``route1``
     - 9f81bf8
     - finish (routed, filled), GDS, views
     - +27.7 (FF +141.8)
     - 0
     - +20.0 (FF +8.4)
     - 0 (42 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 98,518
     - 14,511.4

   * - ``signoff1``
     - 9f81bf8
     - whole sign-off of ``route1``
     - +33.7
     - 0
     - +8.1
     - 0
     - 0 (DRC and LVS pass)
     - 98,518
     - 14,511
   * - ``ir1``
     - 5060d51
     - finish, with M5 straps of 0.312 um
     - +36.2 (FF +147.9)
     - 0
     - +15.8 (FF +8.0)
     - 0
     - 0
     - 97,629
     - 14,472.9
   * - ``liberty1``
     - 9f81bf8
     - Liberty views of ``route1`` against its extracted timing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``pair1``
     - d487841
     - pair routed, GDS, partial sign-off
     - -381 (ports on the copies' views)
     - -98,185
     - -335
     - 0
     - 0
     - 997 of the pair's own
     - 79.3

   * - ``ir2``
     - 325506e
     - finish, M6 straps every 5.4 um, port buffers at their pins; static drop 0.64% / 0.63%
     - +16.3 (FF +109.4)
     - 0
     - +8.7 (FF +4.4)
     - 0
     - 0
     - 99,915
     - 14,636.3
   * - ``ir3``, ``ir4``
     - bd8b353 (scratch)
     - static drop with the M6 offset at 0 (0.60% / 0.58%), then M5 every 2.7 um (0.37% / 0.36%)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``route2``
     - bd8b353
     - finish, GDS, views
     - +29.7 (FF +134.5)
     - 0
     - +18.2 (FF +8.4)
     - 0 (56 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 100,038
     - 14,706.1
   * - ``liberty2``
     - bd8b353
     - Liberty views of ``route2`` against its extracted timing: pass at every corner
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff2``
     - bd8b353
     - whole sign-off of ``route2``: SIGNOFF PASS
     - +38.2
     - 0
     - +8.3
     - 0
     - 0 (DRC and LVS pass)
     - 100,038
     - 14,706
   * - ``pair2``
     - abf3ea2
     - pair on the views of ``route2``, strong port buffers, sized grid, wired seam
     - flat +29.7
     - 0
     - flat +8.4
     - 0
     - 0
     - 976 of the pair's own
     - 124.1
   * - ``pair3``
     - 5d58454
     - pair with M7 every 3.24 um, whole sign-off: DRC inside the copies fails, ports open
     - -333.7 (ports on the copies' views; flat +22.4)
     - 
     - -318.5 (flat +8.4)
     - 0
     - 17,158 markers (M4.W.3, M4.S.2) inside the copies
     - 976 of the pair's own
     - 124.1
   * - ``route3``
     - ac1bb63
     - finish, GDS, views; M5 straps of 0.312 um, no SRAM vias at bar ends
     - +25.3 (FF +138.1)
     - 0
     - +19.1 (FF +7.6)
     - 0 (152 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 98,084
     - 14,530.5
   * - ``liberty3``
     - ac1bb63
     - Liberty views of ``route3`` against its extracted timing: pass at every corner
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff3``
     - ac1bb63
     - whole sign-off of ``route3``: SIGNOFF PASS
     - +34.3
     - 0
     - +7.7
     - 0
     - 0 (DRC and LVS pass)
     - 98,084
     - 14,531
   * - ``pair4``
     - ac1bb63
     - pair on the views of ``route3``, whole sign-off: SIGNOFF OPEN (port budgets)
     - -326.6 (ports on the copies' views; flat +14.2)
     - 
     - -310.4 (flat +7.6)
     - 0
     - 0 (DRC and LVS pass)
     - 976 of the pair's own
     - 124.1

   * - ``route4``
     - 831dd33
     - finish, GDS, views; every pin clear of the straps at the floorplan, no pin moved later
     - +13.4 (FF +127.3)
     - 0
     - +13.3 (FF +6.9)
     - 0 (262 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 98,060
     - 14,467.4
   * - ``signoff4``
     - 831dd33
     - whole sign-off of ``route4`` with the outline goal: SIGNOFF PASS
     - +28.1
     - 0
     - +7.6
     - 0
     - 0 (DRC and LVS pass)
     - 98,060
     - 14,467
   * - ``liberty4``
     - 831dd33
     - Liberty views of ``route4`` against its extracted timing: pass at every corner
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``pair5``
     - 831dd33
     - pair on the views of ``route4``, whole sign-off: SIGNOFF OPEN (port budgets)
     - -339.9 (ports on the copies' views; flat +8.3)
     - 
     - -303.2 (flat +6.9)
     - 0
     - 0 (DRC and LVS pass, seam check passes)
     - 976 of the pair's own
     - 124.1
   * - ``release1``
     - de3bbc5
     - clean checkout, ``make signoff``: both levels from RTL to GDS, sign-off (gcal PASS, pair OPEN on its
       port budgets), every own check passes; same databases as ``route4`` and ``pair5``
     - +28.1 (pair ports -339.9; flat +8.3)
     - 0
     - +7.6 (pair ports -303.2; flat +6.9)
     - 0
     - 0 (DRC and LVS pass at both levels)
     - 98,060
     - 14,467
   * - ``eco1a``
     - working build
     - release-1.1 ECO on the routed 1.0 database, sign-off of its layout groups: all pass (goals need the bench)
     - +28.1
     - 0
     - +6.4
     - 0
     - 0
     - 98,791
     - 14,555
   * - ``eco1b``
     - working build
     - the same ECO with its first two fixes; the ECO's own checks pass
     - +8.3 (flow)
     - 0
     - +6.2 (flow, FF)
     - 0
     - 0
     - 98,791
     - 14,555
   * - ``release11``
     - b705ed3
     - clean checkout, ``make signoff`` of 1.0, the ECO and the pair: gcal and gcal_eco1 PASS, pair FAIL on the
       copies' ``scan_en`` slew (fixed in 72c488e) and open on its port budgets; each SRAM counted once
     - +28.0 (ECO)
     - 0
     - +6.7 (ECO)
     - 0
     - 0 (DRC and LVS pass)
     - 98,791
     - 14,555
   * - ``release12``
     - d3f4a9b
     - clean checkout, ``make signoff``: release 1.0 and release 1.1 PASS, pair OPEN on its port budgets alone,
       every own check passes; ``signoff run signoff/gcal_eco1.toml --release`` on the same build: SIGNOFF PASS
     - +27.7 (pair ports -341.2; flat +7.9)
     - 0
     - +3.7 (pair ports -303.0; flat +3.6)
     - 0
     - 0 (DRC and LVS pass at both levels)
     - 98,788
     - 14,555

   * - ``eco2a``
     - 520890f
     - first map of release 1.2 on ``release12``'s build, sign-off of ``gcal_eco2``: frozen, DRC, LVS, routing
       and equivalence pass, electrical fails on 45 pins over 320 ps at SS, bench on the 1.1 testbench
     - +27.6
     - 0
     - +3.7
     - 0
     - 0 (DRC and LVS pass)
     - 98,788
     - 14,555
   * - ``eco2b``
     - 0dc7e80
     - the closing flow of release 1.2 on ``release12``'s build, sign-off of ``gcal_eco2``: every check passes
       but the record, which had no row yet
     - +27.7
     - 0
     - +3.7
     - 0
     - 0 (DRC and LVS pass)
     - 98,788
     - 14,555
   * - ``eco2drc1`` to ``eco2drc6``
     - 0dc7e80
     - sign-off DRC of ``eco2b``'s layout with seeds 1 to 6: each passes; with the sign-off's own draw they reach
       40 of the 42 windows that the change's wiring crosses (``eco2.rst``)
     -
     -
     -
     -
     - 0
     - 98,788
     - 14,555
   * - ``release13``
     - 4fe174f
     - clean checkout, ``make signoff``: releases 1.0, 1.1 and 1.2 PASS, pair OPEN on its port budgets alone,
       every own check passes; ``signoff run signoff/gcal_eco2.toml --release`` on the same build: SIGNOFF PASS
     - +27.7 (pair ports -339.5; flat +5.0)
     - 0
     - +3.7 (pair ports -302.6; flat +3.6)
     - 0
     - 0 (DRC and LVS pass at both levels)
     - 98,788
     - 14,555
   * - ``eco2drc7`` to ``eco2drc37``
     - 68f2eea
     - sign-off DRC of ``release13``'s 1.2 layout with seeds 7 to 37, each stopped unless its draw reached
       window (9, 1) or (13, 1): seed 8 reached (13, 1) and seed 37 (9, 1), and both passed (``eco2.rst``)
     -
     -
     -
     -
     - 0
     - 98,788
     - 14,555
   * - ``gcal2a``
     - c60e7b5 with the SRAM and Gray-counter gates of 1bd10c1
     - release 2.0 with its SRAM gates alone, to finish; power alone in sign-off, 84.1 mW; clock report fails,
       70.7 ps of skew at SS (``gcal2.rst``)
     - +23.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 101,297
     - 14,780
   * - ``gcal2c``
     - 1bd10c1 with the gate moves of 88571ca
     - whole 2.0 RTL, to finish: 86.5 ps of skew and 385.9 ps of insertion at SS after routing
     - -46.1
     - -1,281
     - +3.2 (FF)
     - 0
     - 0
     - 103,559
     - 14,856
   * - ``gcal2e``
     - 88571ca
     - tree on wires estimated from the extraction rules, to GDS; sign-off ``gcal2.trial``: 28 checks pass,
       power 70.3 mW, ``rtl`` fails on arrays read as memories and ``record`` on a missing row
     - +0.6 (sign-off +10.9)
     - 0
     - +4.5 (FF; sign-off +4.7)
     - 0
     - 0
     - 95,560
     - 14,169
   * - ``gcal2f``
     - 88571ca with the packed arrays of 70e3d19
     - arrays packed, to finish: insertion at SS 363.8 ps, latest late arrival 388.7 ps against 380
     -
     -
     -
     - 0
     - 0
     -
     -
   * - ``gcal2g``
     - b6be471
     - every gate one level deep, setup repaired after the shift repair, to GDS; sign-off ``equiv``, ``rtl``,
       ``frozen``, ``electrical``, ``slack`` pass (``gcal2g.quick``), power 70.2 mW (``gcal2g.power``); hold at
       FF 3.4 ps, under 1.2's 3.7 ps
     - +7.9 (sign-off +22.0)
     - 0
     - +4.0 (FF; sign-off +3.4)
     - 0
     - 0
     - 94,761
     - 14,098
   * - ``gcal2h``
     - 7190de9
     - routed ECO repairs hold to 8 ps, to GDS
     - +5.5
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 96,158
     - 14,205
   * - ``release21``
     - 1e50319
     - ``make signoff`` from a clean checkout: 1.0, 1.1, 1.2 and 2.0 SIGNOFF PASS, the pair OPEN on its slack;
       every own check but ``gcal2-equivalence-1.2`` (INCONCLUSIVE at 1,200 s) passed; power 70.4 mW
     - +21.0
     - 0
     - +6.7 (FF)
     - 0
     - 0 (DRC and LVS pass)
     - 96,158
     - 14,205
   * - ``gcal2i``
     - e4f8be5
     - scan chains by clock gate, to GDS; 5,799 hold buffers; sign-off ``gcal2i``: every check but ``record``
       (no row of gcal2 yet) passes, power 68.8 mW
     - +8.2 (sign-off +17.4)
     - 0
     - +7.4 (FF; sign-off +6.6)
     - 0
     - 0 (DRC and LVS pass)
     - 87,113
     - 13,455
   * - ``release22``
     - e4f8be5
     - ``make signoff`` from a clean checkout: 1.0, 1.1, 1.2 and 2.0 SIGNOFF PASS, the pair OPEN on its slack,
       ``--release`` of 2.0 PASS; own checks pass but ``pair-flat-timing`` (-18.2 ps at SS on two scan
       outputs) and the old flat ``gcal2-equivalence-1.2``, stopped; the unit-by-unit job of ae6cc2a passes;
       power 68.8 mW
     - +17.4
     - 0
     - +6.6 (FF)
     - 0
     - 0 (DRC and LVS pass)
     - 87,113
     - 13,455
   * - ``gcal2j``
     - 7a96272 and the stitch in the working tree
     - 2.0 to GDS, gates taken every second one north and the rest back south; 9,419 hold buffers, pair not built
     - -5.5
     - -29.5
     - +7.9 (FF)
     - 0
     - 0 markers
     - 90,886
     - 13,811
   * - ``gcal2k``
     - 7a96272 and the stitch in the working tree
     - 2.0 to GDS, gates south to north with the southernmost last; 6,241 hold buffers; pair flat -15.5 at SS
     - +2.3
     - 0
     - +8.4 (FF)
     - 0
     - 0 markers
     - 87,231
     - 13,466
   * - ``gcal2l``
     - 7a96272 and the stitch in the working tree
     - 2.0 to GDS, gates north to south; 6,109 hold buffers; pair flat -10.1 at SS on ``res_in_valid``
     - +6.1
     - 0
     - +10.6 (FF)
     - 0
     - 0 markers
     - 87,704
     - 13,525
   * - ``gcal2m``
     - 7a96272 and the working tree
     - 2.0 to GDS, gates south to north, scan outputs 150 ps inside; 8,142 hold buffers; pair flat -15.9 at SS on stream outputs
     - +5.7
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 89,408
     - 13,647
   * - ``gcal2n``
     - 7a96272 and the working tree
     - 2.0 to GDS, gates north to south, scan outputs 150 ps inside; 6,710 hold buffers; pair not built
     - +2.2
     - 0
     - +9.0 (FF)
     - 0
     - 0 markers
     - 87,915
     - 13,504
   * - ``gcal2o``
     - ee84cb3
     - 2.0 to GDS, gates north to south, scan outputs 150 ps and streams 40 ps inside; 5,395 hold buffers; pair flat +20.5 / +77.2 / +129.2 at SS / TT / FF once rebuilt on its views
     - +15.8
     - 0
     - +8.7 (FF)
     - 0
     - 0 markers
     - 86,781
     - 13,470
   * - ``release23``
     - 566c5f1
     - ``make signoff`` from a clean checkout: 1.0, 1.1, 1.2 and 2.0 SIGNOFF PASS, the pair OPEN on its slack,
       every own check passes, pair flat timing +20.5 / +77.2 / +129.2 ps at SS / TT / FF; ``--release`` of
       2.0 PASS; power 70.1 mW
     - +25.3
     - 0
     - +8.0 (FF)
     - 0
     - 0 (DRC and LVS pass)
     - 86,781
     - 13,470
   * - ``ci23``
     - 566c5f1
     - CI script on a fresh clone with an empty ``HOME``: ``make check`` passed in 22 min 39 s, lanes
       function 1,348 s, 1.0 1,200 s, 2.0 575 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``apb1``, ``apb2``
     - 566c5f1
     - APB-reset testbench on release 2.0's and release 1.2's RTL: cases 1a, 2 and 2b fail (a channel captured
       during a held APB reset, one more channel after the capture in progress), 1b passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``apb3``
     - fadad56
     - APB-reset testbench on the mended RTL of release 2.1: every case passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``gcal2p``
     - fadad56
     - 2.1 to GDS with the flow of 2.0; sign-off slack alone +23.6 setup, +9.2 hold
     - +5.3
     - 0
     - +10.3 (FF)
     - 0
     - 0 markers
     - 88,138
     - 13,564
   * - ``pair6``
     - 5654f1c
     - pair on the views of ``gcal2p``; flat timing in func and shift passes at SS, TT and FF (+10.9 setup at
       SS); the sign-off slack check fails nine items, each listed with its figure
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release24``
     - 7d54529
     - ``make signoff`` from a clean checkout: 1.0, 1.1, 1.2 and 2.1 SIGNOFF PASS, the pair OPEN on nine listed
       slack items, every own check passes (APB-reset testbench and pair flat timing in both modes included);
       ``--release`` of 2.1 PASS; power 69.8 mW
     - +23.6
     - 0
     - +9.2 (FF)
     - 0
     - 0 (DRC and LVS pass)
     - 88,138
     - 13,564
   * - ``ci24``
     - b61743b
     - CI script on a fresh clone with an empty ``HOME``, beside ``release24``: ``make check`` passed in
       26 min 54 s, lanes function 1,601 s, 1.0 1,573 s, 2.1 610 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``mendtb``
     - 3edc151
     - APB-reset testbench on the sources of releases 1.0, 1.1 and 1.2: cases 1a, 2 and 2b fail, 1b passes;
       on the same sources with the mend patch every case passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``mend1``
     - 1c97055 without the buffer step
     - the mend as ECOs on the routed 1.0, 1.1 and 1.2 layouts, to finish; 1.1.1 misses by 4.2 ps at SS on a
       held start path whose driver took three new loads
     - +8.1, -4.2, +13.3
     - -4.2 (1.1.1)
     - +6.9, +3.6, +3.7 (FF)
     - 
     - 0 markers
     - 98,230, 98,957, 98,962
     - 
   * - ``mend2``
     - 1c97055
     - as ``mend1``, with the new loads of a failing start path behind a buffer of their own; every own check
       of the three passes
     - +8.1, +13.3, +8.9
     - 0
     - +6.9, +3.6, +3.7 (FF)
     - 
     - 0 markers
     - 98,230, 98,958, 98,956
     - 14,482, 14,570, 14,570
   * - ``mendso``
     - 1c97055, 86767e2
     - sign-off of the three on the databases of ``mend2``: 1.0.1 and 1.1.1 pass 29 checks and fail only
       ``record``, which had no row yet; 1.2.1 fails ``grid`` on 1,023,728 supply pins of its fill and new
       cells, since its start holds no supply rules; rebuilt with the rules restored, it passed ``grid`` and
       every check up to ``power`` before the run was stopped for memory
     - +15.4, +22.6 (sign-off)
     - 0
     - +7.6, +3.7 (sign-off)
     - 
     - DRC and LVS pass
     - 
     - 
   * - ``pair25``
     - 7d54529 (pair database)
     - the pair's slack check tried again with signoff 1.6d: the same nine items fail with the same figures
     - -359.6 (port budget)
     - 
     - -325.6 (port budget)
     - 
     - 
     - 
     - 
   * - ``ci25``
     - 86767e2
     - CI script on a fresh clone with an empty ``HOME``, beside ``mendclean``: ``make check`` passed in
       62 min 56 s, lanes function 2,435 s, mend 1,786 s, 1.0 3,758 s, 2.1 1,278 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``mend3``
     - 38190f8
     - 1.2.1 again with the supply connection rules restored in the netlist stage; the same figures as in
       ``mend2``, and the fill and new cells on the supplies
     - +8.9
     - 0
     - +3.7 (FF)
     - 
     - 0 markers
     - 98,956
     - 14,570
   * - ``mendclean``
     - 86767e2
     - clean checkout: releases 1.0 to 1.2.1 rebuilt from the RTL, the three mends equal to ``mend2`` and
       ``mend3`` byte for byte; ``gcal_r101``, ``gcal_r111`` and ``gcal_r121`` SIGNOFF PASS with
       ``--record``, 27 own checks and three hand-offs pass
     - +15.4, +22.6, +25.5
     - 0
     - +7.6, +3.7, +3.9
     - 
     - 0 (DRC and LVS pass)
     - 98,230, 98,958, 98,956
     - 14,482, 14,570, 14,570
   * - ``ci26``
     - f9fda44
     - CI script on a fresh clone with an empty ``HOME``, alone on the machine: ``make check`` passed in
       48 min 4 s, lanes function 1,747 s, mend 1,181 s, 1.0 2,860 s, 2.1 755 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Records: ``lanes.rst``, ``place.rst``, ``bench.rst``, ``route.rst``, ``signoff.rst``, ``ir.rst``, ``pair.rst``,
``liberty.rst``, ``release.rst``, ``eco1.rst``, ``eco2.rst``, ``gcal2.rst``, ``power.rst``, ``apb_reset.rst``,
``mend.rst``. ``signoff.csv`` is written by the sign-off
command's ``--record`` option, last by ``release24`` and, for the mended releases, ``mendclean``.
