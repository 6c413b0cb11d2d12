Integrating gcal
================

``gcal`` is delivered as a hardened ASAP7 block of 340.20 x 170.10 um that you place sixteen times in a row,
each copy abutting the next with its east edge on the next copy's west edge. This note gives what you need to
place, power, clock, time, test and reset the copies. The ports and their behaviour are specified in the
*Placid-GCAL interface*. Unless a figure names another run, it comes from the release run ``release1``, in
which ``make signoff`` rebuilt both levels from a clean checkout of commit de3bbc5 and the macro's sign-off
ended in SIGNOFF PASS.

Hand-off views
--------------

``make handoff`` builds every view from the committed scripts and collects them in ``build/gcal/handoff``,
with a ``MANIFEST`` that gives each file's size and SHA-256 sum and the commit it was built from. Nothing in
the folder is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``gcal.gds``
     - the SRAMs are empty cells of their abstract's size, because the kit's SRAM models have no layout
   * - abstract
     - ``gcal.lef``
     - M1 to M6 blocked over the whole outline, supply pins on the M6 straps
   * - timing at SS, TT and FF
     - ``gcal_ss.lib``, ``gcal_tt.lib``, ``gcal_ff.lib``
     - each written in a session with one corner loaded, from the functional constraints without a driving
       cell, and compared with the macro's own extracted timing (``make check-liberty``)
   * - netlist
     - ``gcal.v``
     - the routed netlist, scan chains stitched
   * - parasitics
     - ``gcal_ss.spef``, ``gcal_tt.spef``, ``gcal_ff.spef``
     - the kit has one set of extraction rules, so the three files hold the same wires
   * - constraints
     - ``gcal_func.sdc``, ``gcal_shift.sdc``
     - both modes as read on the routed tree, so the port budgets name their reference register's clock pin

Placement and abutment
----------------------

Place every copy in R0 at the same height, on the site grid, with no gap, so that a row of sixteen copies is
5,443.2 um wide. Each visibility and result output on the east edge lies at exactly the height of the matching
input on the west edge, on M6, so the abutted pins join without a wire. Routing inside the block keeps at
least half a minimum spacing from the west and east edges. The M6 supply straps and the stream pins reach both
edges and meet their twins in the next copy. ``make pair-check-seam`` shows this on the pair: all 64 straps
of a copy run from edge to edge and meet their twins, and all 275 stream outputs of the west copy meet their
inputs. Your tool may show the seam nets as unrouted. Give each a short wire inside the two pin shapes, as the
pair's finish stage does, so that extraction annotates it.

.. image:: images/gcal_pair.png
   :width: 640
   :alt: the routed pair, two copies abutted, strips on the west, east and south

.. image:: images/gcal_pair_seam.png
   :width: 480
   :alt: a 24 x 12 um window on the seam, with two M6 strap pairs and the stream pins crossing it

The pictures show the routed pair of ``release1`` without the grid above M6, and a window 24 um wide and
12 um high on its seam, where two M6 strap pairs and the stream pins on every second track cross from one
copy to the next (``make pair-image``).

The APB, clocks, resets, scan and ``copy_id`` pins are on M5 on the south edge, every pin clear of the M5
straps. Tie ``copy_id`` of each copy to its place in the row, 0 at the west end, with tie cells in your south
strip. The pair ties copy 0 to 0 and copy 1 to 1 in its RTL. Keep your signals on M7 and above over the block,
since it uses M1 to M6.

Power
-----

The block's supply pins are its M6 straps, a VSS and VDD pair every 5.4 um from 0.936 um above the foot (VSS
first), 32 of each, 0.288 um wide and 0.096 um apart. Cross them with M7 and drop vias onto both nets of every
pair. Space the V6 cuts at 78 nm and the V8 cuts at 114 nm, since the default arrays break the kit's cut
spacing.

The specification's static drop of 2% is shared: 0.6% inside the block and 1.4% for your grid. Inside the
block the drop is 0.38% on VDD and 0.46% on VSS with 207.3 mW a copy at TT, the workload's activity and each
SRAM at 3 mW. The pair's grid is an example that meets your share: M7 straps 0.544 um wide every 3.24 um, M8
0.96 um wide over each pair of the block's straps, and M9 0.96 um wide every 3.24 um, every M9 strap a supply
pin. With both copies at 207.3 mW it drops 0.47% on VDD and 0.49% on VSS. Your bumps and their spacing add
to that figure, which is not included here. All these figures are estimates, because the SRAM views state no
power.

Clocks
------

``core_clk`` runs at 1.35 GHz and ``apb_clk`` at 100 MHz, asynchronous to each other. The timing views carry
the block's own clock insertion in every arc and in their clock tree path groups, so balance your tree to the
block's clock pins with that latency in mind.

.. list-table:: core_clk inside the block, extracted
   :header-rows: 1

   * - corner
     - insertion, latest sink
     - mean arrival at the registers
     - skew
   * - SS
     - 289.3 ps
     - 263.6 ps
     - 44.2 ps
   * - TT
     - 212.2 ps
     - 193.3 ps
     - 33.6 ps
   * - FF
     - 169.0 ps
     - 153.6 ps
     - 27.9 ps

The specification allows 380 ps of insertion and 60 ps of skew. The 275 registers on the stream ports stand
within 17.9 ps of the mean arrival at SS, so the copies' port timing follows the mean.

Port timing
-----------

The stream ports have 400 ps outside the block on each side, counted from the mean clock arrival at the
block's registers, and the APB ports 5 ns. The layout keeps 20 ps of each stream budget for a top's port
buffers. With the copies abutted and their clock pins driven by one balanced tree, flat timing of both copies
gives:

.. list-table:: Flat timing of ``gcal_pair`` (``make pair-flat-timing``)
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

A top whose registers all lie inside the copies has no register of its own to count port budgets from. The
sign-off command then counts them from the clock's source edge, and the copies' arcs, which carry their own
insertion, miss by about 340 ps of setup and 300 ps of hold at SS. Time such a top flat instead, with both
copies' netlists and each copy's parasitics read by instance path, as ``make pair-flat-timing`` does. That
counts from the registers' own arrival. Hold at FF has only 6.9 ps to spare, so keep the copies' clock pins
within a few picoseconds of each other.

Test
----

Scan shift runs both clocks at 10 ns with ``test_mode`` and ``scan_en`` at 1. There are 16 chains of 902 or
903 flops on ``core_clk`` (``scan_in[0]`` to ``[15]``) and one of 209 flops on ``apb_clk`` (``scan_in[16]``).
No chain ends on a synchronizer's first stage. The kit's scan flops have an inverting output only, so a chain
can invert the bits it shifts. ``make scan-shift`` traces each chain's inversion from the netlist and shifts a
pattern and a walking one through every chain. In the pair,
chains 0 to 16 belong to copy 0 and 17 to 33 to copy 1.

Reset
-----

Each domain has its own active-low reset, asserted asynchronously and released through the block's own
synchronizer, so you can drive both pins from your reset controller without synchronizing them. Keep each
domain's clock running while its reset is low, and hold ``core_rst_n`` low for at least 16 ``core_clk``
cycles and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles. After power-up, reset both domains, then:

#. Start the first APB access no earlier than the 6th ``apb_clk`` edge after ``apb_rst_n`` rises. An earlier
   access may have no effect.
#. Write ``COPIES``, ``ITER_LIMIT`` and ``RATIO`` of every copy, then ``CTRL = 1``.
#. Wait until every copy reads ``STATUS.CAPTURE = 1``, then start the visibility stream.

A core reset alone abandons the channels in flight, and the core then asks the register file for its
configuration again. An APB reset alone stops capture at the next channel boundary until you program the copy
again. The *Placid-GCAL interface*, section "Resets", gives the cycle timing of each case.

Known limits
------------

* The SRAM Liberty views are typical only and state no power, so SRAM timing is derated by 10% and each SRAM
  is counted at 3 mW. The slack through SRAM arcs, the drop and the power are estimates.
* The SRAMs have no layout in the GDS. Their LEF pins are checked, and DRC and LVS treat them as black boxes.
* DRC in sign-off runs on a fifth of the 10 um windows, as the command draws them. ``runs/pair.rst`` lists
  which windows on the pair's seam were drawn over all seeds and which never were.
* The pair's port budgets stay open in sign-off, for the reason given under port timing; flat timing stands
  in.
