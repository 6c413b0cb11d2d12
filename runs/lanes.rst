Lane count
==========

The lane count is the design's only size parameter. The specification plans about 85,000 placed cells, and its
throughput goals assume four lanes per polarization. Run ``lanes`` synthesized the full design at three sizes
with the project's synthesis script and the slow-corner libraries.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - registers
     - area with SRAMs (um2)
     - estimated worst slack (ps)
   * - 3
     - 75,391
     - 12,940
     - 35,233
     - -238.5
   * - 4
     - 86,173
     - 14,659
     - 36,795
     - -151.1
   * - 5
     - 98,013
     - 16,383
     - 38,489
     - -162.1

The slack figures are synthesis estimates before any repair, with wires by fan-out.

LANES = 4 comes nearest the planned size (90,366 placed cells after scan and repair in run ``place2``) and is
kept. An iteration then takes 1,052 cycles in the testbench's workload run, against 860 at LANES = 5.
