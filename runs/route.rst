First route
===========

Run ``route1`` took the placed macro of commit 9f81bf8 through the clock tree, global route, detailed route, the
routed ECO stage and finish, then merged the GDS and wrote the views. The whole back end took 4 minutes 45
seconds on eight threads.

.. list-table:: Worst slack at each stage (ps), setup / hold
   :header-rows: 1

   * - stage
     - SS
     - FF
   * - clock tree, after repair
     - -0.4 / +13.6
     - +100.1 / +5.1
   * - global route, after repair
     - +15.2 / +19.8
     - +132.1 / +8.2
   * - detailed route, extracted
     - +27.7 / +1.3
     - +141.8 / +4.6
   * - finish
     - +27.7 / +20.0
     - +141.8 / +8.4

Global route left no overflow against the real tracks: 42 gcell edges use one track of the capacity that the
layer adjustments hold back, and all of them have free tracks. The detailed route's rule check reported 54
markers, all of them between the edge keep-outs of the power grid stage and the wide M6 straps; the finish stage
removes those keep-outs before it writes the final DEF, and its check then reports no marker and no antenna
violation.

The first attempt to hang the SRAM clock pins on the register tree after the tree was built (to the nearest leaf,
the nearest branch, or a branch chosen by timing) left the far SRAMs 60 to 90 ps late and the skew at 73 to 99 ps
at SS, over the specification's 60 ps. Each SRAM clock pin now gets a buffer of its own beside the pin before the
tree is built, so the tree builder balances the SRAMs with the registers:

.. list-table:: core_clk over all 14,467 sinks on the routed layout
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
     - SRAM clock pins (ps)
     - stream registers from the mean (ps)
   * - SS
     - 326.5 (latest late arrival 347.4)
     - 32.6
     - 294.6 to 326.5
     - 15.3
   * - TT
     - 239.8
     - 28.5
     - 216.8 to 239.8
     - 10.9
   * - FF
     - 190.2
     - 26.6
     - 172.5 to 190.2
     - 11.4

About 7,000 hold buffers were added, most of them for the 50 ps of hold that the SRAM inputs need, which takes the
macro from 90,366 to 98,518 cells (7.4% SLVT).

Four pairs of stream pins (``vis_*_data[48]``, ``[49]``, ``[127]`` and ``res_*_data[54]``) lay inside the M6 strap
bands, because the straps stand 0.144 um lower than the floorplan assumes. The clock tree stage moves each pair,
input and output together, to the nearest free track (about 0.77 um), so the offsets still match. The floorplan
should place them clear of the straps in the first place; this is open. pdngen also cut the VSS straps at those
rows 0.14 um short of the edge.

The fakeram GDS is not on this machine, so the merged GDS holds the SRAMs as empty cells of their LEF size.

The own checks on this layout were each seen to fail on a bad input: the clock report with its skew limit set to
20 ps (``clock: ss ... skew 38.0 ps ... FAIL``, run ``ir1``), and ``check-route`` on a copy of the finish report
with 3 rule markers, a slack of -2.0 ps and an SLVT share of 31%.
