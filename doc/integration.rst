Integrating gcal
================

``gcal`` is delivered as a hardened ASAP7 block of 340.20 x 170.10 um that you place sixteen times in a row,
each copy abutting the next with its east edge on the next copy's west edge. This note gives what you need to
place, power, clock and time the copies. The ports and their behaviour are specified in the interface
document, and the figures below come from run ``route3`` and its whole sign-off run ``signoff3``, which passed.

Hand-off views
--------------

``make views`` builds every view from the committed scripts into ``build/gcal/views``, and ``make finish``
writes the parasitics beside the database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``gcal.gds``
     - the SRAMs are empty cells, because the kit's SRAM models have no layout
   * - abstract
     - ``gcal.lef``
     - M1 to M6 blocked over the whole outline, supply pins on the M6 straps
   * - timing at SS, TT, FF
     - ``gcal_ss.lib``, ``gcal_tt.lib``, ``gcal_ff.lib``
     - each written in a session with one corner loaded, from the functional constraints without a driving cell
   * - netlist
     - ``gcal.v``
     - the routed netlist, scan chains stitched
   * - constraints
     - ``gcal_views.sdc``
     - the functional mode as the views were written; ``constraints/`` has both modes
   * - parasitics
     - ``build/gcal/final_ss.spef``, ``final_tt.spef``, ``final_ff.spef``
     - for flat timing of your top with the copies' netlists

Placement and abutment
----------------------

Place every copy in R0 at the same height, on the site grid, with no gap. Each visibility and result output on
the east edge lies at exactly the height of the matching input on the west edge, on M6, so the abutted pins
join without a wire. Routing inside the block keeps at least half a minimum spacing from the west and east
edges, and the M6 supply straps and stream pins, which reach the edges, meet their twins in the next copy.
Your tool may show these nets as unrouted. Give each a short wire inside the two pin shapes (the pair's finish
stage does this) so that extraction annotates it. The APB, clocks, resets, scan and ``copy_id`` pins are on M5
on the south edge. Tie ``copy_id`` to the copy's place in the row, 0 at the west end.

Keep your signals on M7 and above over the block, since it uses M1 to M6.

Power
-----

The block's supply pins are its M6 straps, a VSS and VDD pair every 5.4 um from 0.936 um above the foot
(VSS first), 32 of each, 0.288 um wide and 0.096 um apart. Cross them with M7 and drop vias onto both nets of
every pair. Space the V6 cuts at 78 nm and the V8 cuts at 114 nm, since the default arrays break the kit's
cut spacing.

The static drop limit of 2% is shared: 0.6% inside the block and 1.4% for your grid. Inside the block the drop
is 0.37% with 208.4 mW a copy at TT (``signoff3``, with the workload's activity and each SRAM at 3 mW). The
pair's grid is an example that meets your share: M7 straps 0.544 um wide every 3.24 um, M8 0.96 um wide over
each pair of the block's straps, and M9 0.96 um wide every 3.24 um, every M9 strap a supply pin. With both
copies at 208 mW it drops 0.47% on VDD and 0.52% on VSS (``pair4``). Your bumps and their spacing add to that
figure, and it is not included here.

Clocks
------

``core_clk`` runs at 1.35 GHz and ``apb_clk`` at 100 MHz, asynchronous to each other. The timing views carry
the block's own clock insertion in every arc and in their clock tree path groups, so balance your tree to
the block's clock pin with that latency in mind. Inside the block:

.. list-table:: core_clk inside the block (``route3``)
   :header-rows: 1

   * - corner
     - insertion, latest sink
     - mean arrival at the registers
     - skew
   * - SS
     - 289.2 ps
     - 271.3 ps
     - 23.6 ps
   * - TT
     - 216.0 ps
     - 201.0 ps
     - 23.8 ps
   * - FF
     - 177.1 ps
     - 161.2 ps
     - 27.0 ps

Port timing
-----------

The stream ports have 400 ps outside the block on each side, counted from the mean clock arrival at the
block's registers, and the APB ports 5 ns. With copies abutted and their clock pins balanced, the seam between
two copies has +241.7 ps of setup and +152.9 ps of hold at SS in flat timing (``pair4``). The layout keeps
20 ps of each stream budget for a top's port buffers.

A top whose registers all lie inside the copies has no register of its own to count port budgets from. The
sign-off command then counts them from the clock's source edge, and the copies' arcs, which carry their own
insertion, miss by about 330 ps at SS. Time such a top flat, with both copies' netlists and each copy's parasitics
read by path, as ``make pair-flat-timing`` does: that counts from the registers' own arrival.

Test
----

Scan shift runs both clocks at 10 ns with ``test_mode`` and ``scan_en`` at 1. There are 16 chains of about
900 flops on ``core_clk`` and one of 209 flops on ``apb_clk`` (``scan_in[16]`` to ``scan_out[16]``). The kit's
scan flops have an inverting output only, so a chain can invert the bits it shifts; the inversion of each
chain follows from the routed netlist, and ``make scan-shift`` traces it and shifts a pattern through every
chain.

Known limits
------------

* The SRAM Liberty views are typical only and state no power, so SRAM timing is derated by 10% and SRAM power
  is counted at 3 mW each. Figures that rest on them are estimates.
* The SRAMs have no layout in the GDS. Their LEF pins are checked, and DRC and LVS treat them as black boxes.
* DRC in sign-off runs on a fifth of the block's 10 um windows, as the command draws them.
