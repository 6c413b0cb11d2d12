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
     - this commit's settings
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

Records: ``lanes.rst``, ``place.rst``, ``bench.rst``, ``route.rst``, ``signoff.rst``, ``pair.rst``,
``liberty.rst``.
