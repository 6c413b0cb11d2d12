ECO 1: the LIMIT event
======================

Release 1.1 adds the LIMIT event (``COUNT_LIMIT``, ``STATUS[4]``, a five-bit ``IRQ_ENABLE`` and a new ``ID``)
as an ECO on the routed release-1.0 database. The RTL and testbench changes are the patches in ``eco/``, and
``make eco1`` applies them to a copy of the sources and runs the ECO's stages (``flow/eco1/``). The frozen
flow is unchanged, so ``make finish`` still rebuilds the 1.0 database.

The tables below come from the runs ``eco1a`` and ``eco1b``, before two later changes: the spare groups
moved into the logic band, and (commit 72c488e) each new register's scan enable joined its clock sibling's
net in place of the bare ``scan_en`` port net, after the pair's sign-off in ``release11`` failed on that
port's slew. The ECO after both changes routes with 98,788 cells, 523 changed nets and flow slack
+13.3 / +13.5 ps at SS and +127.2 / +3.6 ps at FF (working build of 72c488e, no sign-off run yet); its
figures are renewed here only once a sign-off run has been made on it.

Method
------

The patched RTL is synthesized with the frozen script and settings. Of the start registers, only the low
byte of the read data and the error flag take a new next state, and ``irq`` a new function, so these ten
endpoints are listed in ``flow/eco1/settings.tcl``. ``cones.py`` takes from the patched netlist the cones of
those endpoints and of the 34 new registers, back to registers, ports and SRAMs. It stops on a new register
that feeds logic outside the cones, which would mean an endpoint is missing.

``netlist.tcl`` starts from ``build/gcal/eco.odb``, the routed and repaired 1.0 database before fill, so
that the new cells find free sites without removing fill. It cuts the ten endpoints from their old cones and
sweeps every gate that drives nothing any more, keeping registers, SRAMs and port buffers. It then adds the
new cells, joins each new register to the clock net of a start register on the same clock, and adds the
spare cells. ``place.tcl`` seeds each new cell at the middle of what it connects to, spreads the spare groups
over a grid of the logic band and legalizes them with every start cell held. It stitches the 26 new
``apb_clk`` registers and the 8 new ``core_clk`` registers into a chain of their domain, each synchronizer's
first stage just ahead of its second. ``route.tcl`` cuts and joins every changed net once in an incremental
routing session, which makes the router remove and redo their wires, routes them, and repairs what the change
broke with new cells and changed nets alone. The frozen finish script then fills the rows, checks the rules
and writes the database, the netlist and the parasitics.

.. list-table:: The ECO on the 1.0 database (run ``eco1b``)
   :header-rows: 1

   * - item
     - count
   * - cells removed (old read-data, error and ``irq`` cones)
     - 107
   * - cells added from the patch's cones
     - 302 (268 gates, 34 registers)
   * - hold buffers added by the repair
     - 3
   * - spare cells
     - 533 in 41 groups
   * - start cells moved or resized
     - 0
   * - changed nets routed again
     - 520 (sign-off counts 875 rerouted nets, which include the fill's supply connections)
   * - standard cells
     - 98,060 before, 98,791 after
   * - standard-cell area
     - 14,467.4 um2 before, 14,555.4 um2 after
   * - utilization of the core (cells and SRAMs)
     - 69.7% before, 69.9% after
   * - new cells' distance from their seeds
     - at most 13.3 um

The clock leaves came from the cones' sibling registers: ``u_count_limit`` joins
``clknet_leaf_39_core_clk`` with ``u_count_overrun``, an ungated leaf of ``core_clk``, and the APB-side
registers join the leaves of their siblings (24 on ``clknet_leaf_5_apb_clk`` with ``u_sync_count`` and
``last_gray_q``, ``irq_enable_q[4]`` on ``clknet_leaf_3_apb_clk`` and ``status_q[4]`` on
``clknet_leaf_6_apb_clk``). The new core registers follow ``u_regs.u_count_malformed.gray_q[2]`` in chain 7 (911 flops),
and the APB registers follow ``u_regs.last_gray_q[8]`` in chain 16 (235 flops).

Timing
------

Routed first, the new counter's increment missed at SS, and one repair pass of new cells closed it::

    route_routed: ss setup WNS -19.4 ps TNS -30.0 ps, hold WNS 13.3 ps TNS 0.0 ps
    route_repaired: ss setup WNS 8.3 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps
    route_repaired: ff setup WNS 127.3 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps

The worst path of the flow constraints is now the Gray counter of ``u_count_limit``, from ``gray_q[7]`` back
to ``gray_q[6]`` through the increment (685 ps of logic, +8.3 ps at SS). It has the same structure as the four
counters of 1.0.

.. list-table:: Before and after, flow constraints from the finish stage and sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0 (``release1``)
     - release 1.1 (``eco1b``, ``eco1a``)
   * - flow setup WNS at SS / FF
     - +13.4 / +127.3 ps
     - +8.3 / +127.3 ps
   * - flow hold WNS at SS / FF
     - +13.3 / +6.9 ps
     - +13.3 / +6.2 ps
   * - sign-off setup and hold slack
     - +28.1 / +7.6 ps
     - +28.1 / +6.4 ps
   * - clock sinks of ``core_clk``
     - 14,467
     - 14,475
   * - insertion and skew at SS
     - 289.3 / 44.2 ps
     - 289.5 / 44.2 ps
   * - insertion and skew at TT
     - 212.2 / 33.6 ps
     - 212.4 / 33.6 ps
   * - insertion and skew at FF
     - 169.0 / 27.9 ps
     - 170.1 / 28.9 ps

Insertion and skew stay within the specification's 380 ps and 60 ps at every corner (``eco1-clock-report``).

Frozen check
------------

``signoff/gcal_eco1.toml`` holds the ports, pin shapes and order, the outline and the placement of every
start cell, with the 107 removed cells listed under ``except``. Its goals hold the moved cells at 0 and the
added cells, spares apart, at most 332, the patch's 302 cells and a tenth for repair. In ``eco1a``::

    PASS  frozen       6 of 6 items passed, 236 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass listed: 0 frozen.except names that match no change
    figures: cells_added=797 cells_removed=107 cells_resized=0 cells_moved=0 nets_rerouted=875

The command counted 797 added cells where 838 were placed, one a spare group fewer, which matches the 41
tie-high spares, the only added cells on no net. The goal therefore takes 492 spares off the count.

Checks seen to fail
-------------------

* ``cones.py`` with ``irq`` left out of the endpoints stopped: ``new register
  u_regs.irq_enable_q[4]$_DFFE_PP_ feeds _099111_ outside the cones; list its endpoint``.
* Run ``eco1_bad`` left out the error flag, which no new register feeds, so the cones passed. The ECO built
  and routed, and the equivalence of its routed netlist with the patched RTL failed (``Verdict:
  NOT-EQUIVALENT``). The endpoint list therefore rests on that proof.
* The floorplan check of the ECO's database without the spare cells' exception failed on the 82 spare flops:
  ``FAIL 90 flops without scan``.

Runs
----

``eco1a``
  First complete ECO and sign-off of its layout groups (``--only`` frozen, size, equivalence, structure,
  crossings, placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions, goals), 18 minutes at eight jobs. Every group passed, goals apart, whose iteration
  figures need the bench. Two faults of the first builds were fixed before it: the sweep removed 16 input
  port buffers whose only loads were in the old cones, so new cells sat on the bare ports (the sweep now
  keeps port buffers and the cones take their outputs), and the repair's hold of the start cells returned
  the SRAMs as placed instead of fixed (the floorplan check caught it; the stage now restores each cell's own
  status). An earlier route stage also repaired setup before routing, on placement estimates, and buffered a
  start net of ``vis_in_chan[13]`` that the change had not touched, which took that 1.0 path from +42.0 to +7.6 ps. The stage
  now routes the changed nets first, times them extracted, and holds every start net that the change did not
  touch.
``eco1b``
  The same ECO with both fixes, built for the own checks: floorplan, router violations, clock, Liberty at
  SS, TT and FF, scan shift of all 17 chains, four-state reset and the routed netlist's equivalence with the
  patched RTL all passed.
``eco1_bad``
  The fault above, for the equivalence check.
