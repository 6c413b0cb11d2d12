Routes
======

Pins clear of the straps
------------------------

Run ``route3`` left one fault of the floorplan open. Its model of the straps put each strap pair 0.144 um
higher than the grid stage draws it, because the grid's offset places the centre line of a pair's first strap,
and it kept a pin only one least spacing away. The M5 and M6 straps are 0.312 um and 0.288 um wide, and the
kit's spacing table asks 0.072 um beside such a wire, against 0.024 and 0.032 um for thin ones. The grid stage
then cut eight M6 VSS straps 0.142 um short at both edges, and the clock tree stage moved nine stream pin pairs
by about 0.77 um, after placement had used their old place.

The floorplan now models each pair from its centre line and keeps a pin's centre one track pitch, half its
width and the wide-metal spacing clear of every strap on its layer, which is the distance at which the grid
stage stopped cutting straps. The clock tree stage moves no pin and stops with an error if a stream pin lies
that close to an M6 strap. The floorplan check fails on such a pin on M5 or M6 and on an M6 strap that misses
either edge, and the pair's seam check fails on a copy strap that does not run from edge to edge or does not
meet its twin at the seam. The floorplan check, as first written with the least spacing, failed on the
placement of ``route3``, and the seam check on the pair built from its views::

    FAIL 27 pins within a spacing of a strap on their layer {apb_paddr[8]} apb_penable {apb_prdata[26]} ...
    FAIL 56 of 64 M6 straps reach the west and east edges 60.336 54.936 49.536 44.136 38.736 33.336
    seam: FAIL 56 of 64 M6 supply straps of gcal run from its west to its east edge VSS@60.336 VSS@54.936 ...
    seam: FAIL 56 of 64 supply straps of the west copy meet their twins at the seam {VSS 60336 60624} ...

A first try with the wide-metal spacing alone still left five straps cut, where pins stood 0.072 to 0.104 um
from a strap. The check in its final form failed on that floorplan, and the track pitch was then added::

    FAIL 22 pins within a track and the wide-metal spacing of a strap on their layer {apb_paddr[2]} ...
    FAIL 59 of 64 M6 straps reach the west and east edges 55.32 49.92 22.92 49.536 22.536

Run ``route4`` (commit 831dd33, eight threads, floorplan to finish in 2 minutes 47 seconds) is the macro with
this floorplan and no other change.

.. list-table:: ``route3`` and ``route4``
   :header-rows: 1

   * - figure
     - ``route3``
     - ``route4``
   * - stream pin pairs moved by the clock tree stage
     - 9
     - 0
   * - M6 straps from the west to the east edge
     - 56 of 64
     - 64 of 64
   * - pins within a track and the wide-metal spacing of a strap
     - 27
     - 0
   * - setup / hold at SS after finish (flow constraints)
     - +25.3 / +19.1 ps
     - +13.4 / +13.3 ps
   * - setup / hold at FF after finish
     - +138.1 / +7.6 ps
     - +127.3 / +6.9 ps
   * - cells after finish, SLVT share
     - 98,084, 8.0%
     - 98,060, 6.3%
   * - core_clk insertion / skew at SS, extracted
     - 289.2 / 23.6 ps
     - 289.3 / 44.2 ps

The stream pins' centre moved from 42.51 to 42.58 um, and placement and the tree changed with them. The extracted skew at SS rose to 44.2 ps, within the specification's 60 ps: the broadcast's word
registers are the latest sinks at 289.3 ps, as before, but the visibility buffer's word registers now get their
clock 44 ps earlier. The router left no violation, and the finish stage's check found no rule marker.

First route
-----------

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
