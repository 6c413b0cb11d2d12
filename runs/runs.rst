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

Records: ``lanes.rst``, ``place.rst``, ``bench.rst``, ``route.rst``.
