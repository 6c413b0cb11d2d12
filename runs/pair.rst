Pair layout runs
================

Flat timing in scan shift, run ``pair6``
----------------------------------------

Run ``pair6`` built the pair on the views of the macro's run ``gcal2p`` (release 2.1) and timed it flat in
both modes. Until then ``make pair-flat-timing`` read only the func-mode constraints, so the pair was timed
in scan shift nowhere. The target now runs one session for each corner and mode, reports the seam in both
modes and, in shift, the worst paths through the copies' scan inputs and outputs, and fails on a negative
slack, a missing path or an empty report. No chain runs from one copy into the other, and the seam paths
still show in shift because the timer keeps the scan flops' functional inputs.

.. list-table:: Flat timing of the pair, run ``pair6`` (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - seam setup / hold
     - scan inputs setup / hold
     - scan outputs setup / hold
   * - func SS
     - +10.9
     - +26.3
     - +235.8 / +159.2
     - 
     - 
   * - func TT
     - +79.3
     - +16.2
     - +353.8 / +122.1
     - 
     - 
   * - func FF
     - +103.3
     - +10.3
     - +413.6 / +100.4
     - 
     - 
   * - shift SS
     - +429.7
     - +26.3
     - +9495.1 / +159.2
     - +4735.1 / +29.3
     - +4714.9 / +83.1
   * - shift TT
     - +520.7
     - +16.2
     - +9613.1 / +122.1
     - +4797.5 / +24.4
     - +4784.9 / +52.2
   * - shift FF
     - +571.6
     - +10.3
     - +9672.9 / +100.4
     - +4835.3 / +16.8
     - +4826.4 / +34.6

A shift period of 600 ps, a run without a report and a false path from ``scan_in`` each made the target fail
in a scratch copy. The func figures equal those of the former func-only script on the same layout. The worst
func setup is the stream output ``res_out_data[8]`` of copy 1; the scan outputs keep +104.6 ps in func mode at
SS.

The sign-off command's slack check of the pair fails nine items, all for the reason that the pending list
gives: with no register outside the copies, the port budgets count from the clock's source edge while the
copies' arcs carry their insertion.

.. list-table:: Failing slack items of the pair, run ``pair6`` (ns)
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - ``output_setup/func``, stream outputs
     - -0.35963
     - -0.20911
     - -0.12203
   * - ``hold/func``, stream and APB inputs
     - -0.3256
     - -0.24671
     - -0.20453
   * - ``hold/shift``, the same paths
     - -0.3256
     - -0.24671
     - -0.20453

The hold items also hold the APB inputs, which miss by up to 94.7, 78.6 and 68.5 ps at SS, TT and FF
(``apb_pwrite`` into copy 1) against the pair's ``apb_clk`` tree of 123 ps at SS; flat timing meets them with
+125.7, +86.0 and +63.9 ps. The shift limit keeps the inputs' minimum delay at 0 or below, and 330 ps of
delay on each stream input would break func setup, which has 12.4 ps from those inputs at SS, so the items
can't be met at the pair. The former single row ``gcal_pair:slack`` waived the whole check; the pending list
now names each of the nine items with its figure, and any other failing item fails the run.

Run ``pair25`` tried the slack check again (``signoff run signoff/gcal_pair.toml --only slack``, signoff
1.6d, on the same pair database): the same nine items failed with the same figures, and the rest passed.

Run ``pair5``
-------------

Run ``pair5`` (commit 831dd33) is the pair of ``pair4`` on the views of ``route4``, whose pins stand clear of
the straps and whose 64 M6 straps all reach both edges. The pair's stages now run again whenever the content
of the copy's views changes. The layout took 8 seconds from floorplan to finish. The seam check
(``make pair-check-seam``) passes::

    seam: PASS u_copy0 and u_copy1 abut at x = 356.616 um, upright and level
    seam: PASS 64 of 64 M6 supply straps of gcal run from its west to its east edge
    seam: PASS 64 of 64 supply straps of the west copy meet their twins at the seam
    seam: PASS 275 of 275 stream outputs of the west copy meet their inputs in the east copy

On the pair of ``pair4`` it had failed, because eight VSS straps of ``route3`` stopped 0.142 um short of both
edges::

    seam: FAIL 56 of 64 M6 supply straps of gcal run from its west to its east edge VSS@60.336 VSS@54.936 ...
    seam: FAIL 56 of 64 supply straps of the west copy meet their twins at the seam {VSS 60336 60624} ...

.. image:: ../doc/images/gcal_pair.png
   :width: 640
   :alt: the routed pair, two copies abutted, strips on the west, east and south

.. image:: ../doc/images/gcal_pair_seam.png
   :width: 480
   :alt: a 24 x 12 um window on the seam, with two M6 strap pairs and the stream pins crossing it

The pictures are drawn by ``make pair-image`` from ``pair5``, without the chip grid on M7 to M9 and without
fillers. The first shows the whole pair (713.2 x 178.7 um) with the seam at 356.6 um, the second a window
24 um wide and 12 um high on the seam, 40 um above the copies' foot, where two M6 strap pairs and the stream
pins on every second track cross it.

Its whole sign-off run (``signoff run signoff/gcal_pair.toml --record``, 26 minutes on six cores, beside other
runs) ended in SIGNOFF OPEN on the port budgets alone, as ``pair4`` did::

    PASS  every check but the ones below, 27 in all; drc ran on 260 of the die's 1296 windows
    OPEN  slack        27 of 36 items passed
            fail output_setup/func/SS: -0.33989 ns (at least 0), u_copy1/res_out_data[38] to res_out_data[38]
            fail hold/func/SS: -0.30325 ns (at least 0), vis_in_data[118] to u_copy0/vis_in_data[118]
    N/A   frozen, antenna, rebuilt, goals, faults, record (13 figures written to runs/signoff.csv)
    SIGNOFF OPEN gcal_pair (not signed off): 27 passed; open: slack

The static drop is 0.47% on VDD and 0.49% on VSS with each copy at 208 mW. Flat timing
(``make pair-flat-timing``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, whole pair
     - hold, whole pair
     - setup across the seam
     - hold across the seam
   * - SS
     - +8.3 ps
     - +13.3 ps
     - +228.5 ps
     - +178.9 ps
   * - TT
     - +85.1 ps
     - +9.8 ps
     - +361.4 ps
     - +133.8 ps
   * - FF
     - +128.4 ps
     - +6.9 ps
     - +434.1 ps
     - +103.9 ps

DRC on the seam
---------------

The requirement asks for a pair that routes DRC-clean across the seam. The sign-off's DRC runs the kit's deck
on a draw of 260 of the pair's 1,296 windows, a grid of 72 columns of 9.906 um and 18 rows of 9.93 um. The seam
at x = 356.616 um is the boundary between columns 35 and 36, so the 36 windows of those two columns touch it.
The window that each drawn GDS clip covers was read from the clip itself. The draw of ``pair4`` and
``pair5`` (the same die, so the same draw) held 9 of them: column 35 rows 0, 3, 4, 7, 13 and 15, and
column 36 rows 0, 7 and 8.

Runs ``signoff run signoff/gcal_pair.toml --only drc --seed N`` for seeds 1 to 8, each with its own output
folder and three jobs, ran on the database of ``pair5``, which ``release1`` rebuilt byte for byte. Every one
passed (``PASS  drc  3 of 3 items passed``, 2,275 to 2,896 s each). Each drew 260 windows, among them these on
the seam:

.. list-table::
   :header-rows: 1

   * - draw
     - column 35 (west copy), rows
     - column 36 (east copy), rows
     - seam windows drawn so far
   * - ``pair5``
     - 0, 3, 4, 7, 13, 15
     - 0, 7, 8
     - 9
   * - seed 1
     - 0, 6, 7, 13, 14
     - 0, 5, 6, 8, 12, 16
     - 15
   * - seed 2
     - 0, 5, 14
     - 0, 2, 12
     - 17
   * - seed 3
     - 0, 5, 12, 15, 16
     - 0, 8, 9
     - 20
   * - seed 4
     - 0
     - 0
     - 20
   * - seed 5
     - 0, 11, 14
     - 0, 6, 7, 12
     - 21
   * - seed 6
     - 0, 5, 6, 8
     - 0, 1, 4, 5, 6, 7, 8, 14, 17
     - 26
   * - seed 7
     - 0, 4, 5, 6, 7, 10, 11
     - 0, 4, 12
     - 27
   * - seed 8
     - 0, 1, 13
     - 0, 8
     - 28

After eight seeds, 28 of the 36 seam windows have been drawn, and the deck found no violation in any of them.
These eight seam windows were never checked by the deck (x in um across the seam, y in um from the pair's
foot):

.. list-table::
   :header-rows: 1

   * - window (column, row)
     - x
     - y
   * - 35, 2
     - 346.71 to 356.62
     - 19.86 to 29.79
   * - 35, 9
     - 346.71 to 356.62
     - 89.37 to 99.30
   * - 35, 17
     - 346.71 to 356.62
     - 168.81 to 178.74
   * - 36, 3
     - 356.62 to 366.52
     - 29.79 to 39.72
   * - 36, 10
     - 356.62 to 366.52
     - 99.30 to 109.23
   * - 36, 11
     - 356.62 to 366.52
     - 109.23 to 119.16
   * - 36, 13
     - 356.62 to 366.52
     - 129.09 to 139.02
   * - 36, 15
     - 356.62 to 366.52
     - 148.95 to 158.88

The seam is therefore DRC-clean where it was drawn, which is not every window. The seam check shows that
every strap and stream pin meets its twin exactly, and the finish stage keeps every signal shape at least half
a spacing inside the copies' abutting edges, but neither replaces the deck on the eight windows above.


Runs ``pair2`` to ``pair4``
---------------------------

Run ``pair2`` rebuilt the pair on the views of ``route2`` with four changes, each from a failure of ``pair1``:

* The port buffers are BUFx6f cells beside the pair's pins, kept from resizing. In ``pair1`` they were BUFx2
  cells up to 20 um from the pins, and the chained outputs lost 30 ps to them in flat timing.
* The grid reads the copy's M6 straps from its view and continues them in the strips. M7, M8 and M9 are
  aligned to the copies, and every M9 strap is a supply pin over its whole length. The static drop fell from
  9.76% and 9.55% to 0.33% and 0.36% with each copy at 208 mW.
* Each of the 275 seam nets gets a minimum-width M6 wire inside its two abutting pins, so extraction
  annotates every loaded net (about 1.2 ohm and 0.01 to 0.03 fF each).
* Flat timing reads the parasitics before the constraints, so that the port budgets pick their reference
  register on the extracted clock tree, and runs at TT as well.

Run ``pair3`` spaced the M7 straps at 3.24 um instead of 1.62 um, which leaves more of M7 to the chip, for a
drop of 0.47% on VDD and 0.52% on VSS. M7 at 6.48 um gave 0.39% and 0.63%. Its whole sign-off run ended in
SIGNOFF FAIL::

    PASS  size, structure, equiv, design, rtl, placement, parasitics, electrical, corners, crossings, clocks,
          constrained, exceptions, sdc, bench, gatesim, grid, coverage, routing, macros, power, ir, lvs,
          mutants, levels
    OPEN  slack        27 of 36 items passed
            fail output_setup/func/SS: -0.33367 ns (at least 0), u_copy1/vis_out_data[75] to vis_out_data[75]
            fail hold/func/SS: -0.31852 ns (at least 0), res_in_data[35] to u_copy0/res_in_data[35]
    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (504.02, 60.77) in gcal_pair ...
            fail rule/M4.W.3: 17140 of 'M4 vertical width may not be an even integer multiple of its minimum
                 width' at (404.29, 163.97) in gcal_pair ...

Both DRC rules were broken inside the copies, by the macro's own grid. With M5 straps of 0.216 um, the vias
that join them to the SRAMs' 96 nm M4 supply bars were generated as tall as the bars, an even multiple of the
M4 width. Where a strap met the end of a bar, the via ended 24 nm short of the SRAM's next signal pin. The
macro's own run does not report either, because there the SRAMs are black boxes drawn from their abstracts
and the markers fall on their drawn pins. The macro's grid went back to 0.312 um straps, which take the kit's fixed via arrays one track high,
and drops the 660 vias at bar ends (run ``route3``). The kit's deck on clips of every SRAM pin edge of
``route3`` finds neither rule.

The port budgets fail as in ``pair1``. The sign-off command counts them from the mean clock arrival of
registers outside hardened blocks, and the pair has none, so they count from the clock's source edge while the
copies' arcs carry each copy's insertion. This stays open as a fault of the command. Flat timing, which counts
from the copies' registers, stands in.

Run ``pair4`` is the pair of ``pair3`` on the views of ``route3``. Its whole sign-off run
(``signoff run signoff/gcal_pair.toml --record``, 16 minutes on twelve cores) ended in SIGNOFF OPEN::

    PASS  every check but the ones below, 27 in all; drc ran on 260 of the die's 1296 windows
    OPEN  slack        27 of 36 items passed
            fail output_setup/func/SS: -0.32662 ns (at least 0), u_copy1/res_out_ant[4] to res_out_ant[4]
            fail hold/func/SS: -0.31036 ns (at least 0), vis_in_data[123] to u_copy0/vis_in_data[123]
    N/A   frozen, antenna, rebuilt, goals, faults, record (13 figures written to runs/signoff.csv)
    SIGNOFF OPEN gcal_pair (not signed off): 27 passed; open: slack

The static drop is 0.47% on VDD and 0.52% on VSS. Flat timing of both copies (``make pair-flat-timing``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, whole pair
     - hold, whole pair
     - setup across the seam
     - hold across the seam
   * - SS
     - +14.2 ps
     - +19.1 ps
     - +241.7 ps
     - +152.9 ps
   * - TT
     - +92.3 ps
     - +10.9 ps
     - +368.0 ps
     - +116.3 ps
   * - FF
     - +135.7 ps
     - +7.6 ps
     - +439.8 ps
     - +93.2 ps

First pair layout
-----------------

Run ``pair1`` placed two copies of the routed macro (views of run ``route1``) abutted west to east in a die of
712.152 x 178.470 um, with strips of 16.416 um on the west and east and 8.64 um on the south for the pair's 997
cells (port buffers, APB selection, tie cells and clock buffers). The seam pins of the copies touch, so the 275
seam nets need no wire, and the finish stage checks every pair. The grid runs M7 to M9 over the pair and joins
the copies' M6 straps. Global and detailed routing left no violation, and the partial sign-off run passed
placement, routing, electrical, grid, clocks, macros, constrained and exceptions.

Its slack failed at the pair's ports::

    fail output_setup/func/SS: -0.38818 ns (at least 0), u_copy1/vis_out_data[20] to vis_out_data[20]
    fail hold/func/SS: -0.34163 ns (at least 0), vis_in_data[87] to u_copy0/vis_in_data[87]

The copies' Liberty arcs count from their clock pin and already hold each copy's own clock insertion
(clock-to-output 503 ps at SS), while the pair's port budgets count from the mean clock arrival of the pair's
own sinks. Flat timing of both copies' netlists with each copy's parasitics, which counts the budgets from the
registers' real arrivals, gives -4.1 ps setup at SS on four east outputs and +20.7 ps hold; across the seam it
gives +263.9 ps setup and +160.6 ps hold at SS, and +453.0 and +98.1 ps at FF. A hold repair at the pair level
added 761 buffers and moved no slack, so the flow skips it. The pair's budgets, or the way the copies' views
carry their clock latency, need a decision; this is open. The 275 seam nets have no parasitics, because they
have no wire, which the sign-off parasitics check also reports.

The pair's whole sign-off run (``signoff run signoff/gcal_pair.toml``, run ``pair1``, 49 minutes on four cores)
ended in SIGNOFF FAIL::

    PASS  size, structure, equiv, rtl, design, placement, grid, electrical, corners, macros, clocks
    PASS  constrained, exceptions, routing, gatesim, bench, sdc, power, coverage, lvs
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 38 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to u_copy1.apb_rst_n ...
    FAIL  parasitics   0 of 3 items passed
            fail SS: 275 of 2012 loaded nets have no or partial parasitics (unrouted or open?): _0036_, ...
    FAIL  slack        27 of 36 items passed
            fail output_setup/func/SS: -0.38818 ns (at least 0), u_copy1/vis_out_data[20] to vis_out_data[20]
            fail hold/func/SS: -0.34163 ns (at least 0), vis_in_data[87] to u_copy0/vis_in_data[87]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 9.7627 % (at most 1.4), 68.3 mV at u_copy0 (186.516, 91.617)
            fail drop/VSS: 9.5496 % (at most 1.4), 66.8 mV at u_copy0 (186.516, 96.633)
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (503.97, 161.67) in gcal_pair ...
    FAIL  levels       0 of 1 items passed
            fail gcal: build/signoff/gcal.full/report.json says FAIL

The crossings are now listed (the reset pins and scan inputs reach the copies' own synchronizers and scan ports),
and a run of that check alone passes. The parasitics fail on the 275 seam nets, which have no wire by design. The
static drop shows that the pair's grid above M6, fed over 17 pin shapes on M9, is far too weak for two copies
at 208 mW each; it is the next work on the pair, with the port budgets above. The 42 M4 spacing markers lie in the pair's own
top cell over copy 1's SRAM row and are not diagnosed yet. The level check waits for a whole run of gcal that
passes.
