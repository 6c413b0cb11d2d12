ECO 1: the LIMIT event
======================

Release 1.1 adds the LIMIT event (``COUNT_LIMIT``, ``STATUS[4]``, a five-bit ``IRQ_ENABLE`` and a new ``ID``)
as an ECO on the routed release-1.0 database. The RTL and testbench changes are the patches in ``eco/``, and
``make eco1`` applies them to a copy of the sources and runs the ECO's stages (``flow/eco1/``). The frozen
flow is unchanged, so ``make finish`` still rebuilds the 1.0 database.

The figures below come from run ``release12``, in which ``make signoff`` rebuilt release 1.0 and the ECO
from a clean checkout of commit d3f4a9b and signed both off (``release.rst``). The earlier runs ``eco1a``,
``eco1b`` and ``eco1_bad`` shaped the method and are listed at the end. Since them, the spare groups moved
into the logic band, and (commit 72c488e) each new register's scan enable joined its clock sibling's net in
place of the bare ``scan_en`` port net, after the pair's sign-off in ``release11`` failed on that port's slew.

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

.. list-table:: The ECO on the 1.0 database (run ``release12``)
   :header-rows: 1

   * - item
     - count
   * - cells removed (old read-data, error and ``irq`` cones)
     - 107
   * - cells added from the patch's cones
     - 302 (268 gates, 34 registers)
   * - cells added by the repair
     - 0 (the routed change met the flow constraints, so the repair had nothing to do)
   * - spare cells
     - 533 in 41 groups
   * - start cells moved or resized
     - 0
   * - nets whose connections changed
     - 527: 344 new and 183 start nets, of which the route stage touched 523 signal nets and the router took
       the 4 clock leaves that gained sinks with them; 107 nets left with the removed cells
   * - start nets redrawn with the same connections
     - 398, which the router ripped up and routed again beside the changed wires (the sign-off's
       ``nets_rerouted`` of 1,031 counts these with the new, changed and removed nets)
   * - standard cells
     - 98,060 before, 98,788 after
   * - standard-cell area
     - 14,467.4 um2 before, 14,555.2 um2 after
   * - utilization of the core (cells and SRAMs)
     - 69.7% before, 69.9% after
   * - new cells' distance from their seeds
     - at most 12.62 um

The net counts come from ``make eco1-net-changes``, which compares the nets of the start DEF with the final
DEF.

The clock leaves came from the cones' sibling registers: ``u_count_limit`` joins
``clknet_leaf_39_core_clk`` with ``u_count_overrun``, an ungated leaf of ``core_clk``, and the APB-side
registers join the leaves of their siblings (24 on ``clknet_leaf_5_apb_clk`` with ``u_sync_count`` and
``last_gray_q``, which doubles that leaf's 24 sinks, ``irq_enable_q[4]`` on ``clknet_leaf_3_apb_clk`` and
``status_q[4]`` on ``clknet_leaf_6_apb_clk``). The 8 new core registers stand in chain 7 ahead of
``u_regs.u_count_malformed.gray_q[1]`` (911 flops, 903 before) and the 26 new APB registers in chain 16
ahead of ``u_regs.u_sync_cfg_ack.meta_q`` (235 flops, 209 before), each synchronizer's first stage just
ahead of its second; the scan shift check of the ECO passed through all 17 chains. Each new register's scan
enable joins the net of its clock sibling's.

Timing
------

Routed, the change met the flow constraints at once, so the repair added nothing::

    route_routed: ss setup WNS 13.3 ps TNS 0.0 ps, hold WNS 13.5 ps TNS 0.0 ps
    route_routed: ff setup WNS 127.2 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps
    route: no violations of the flow constraints
    route: no hold violations in scan shift
    finish: ss setup WNS 13.3 ps TNS 0.0 ps, hold WNS 13.5 ps TNS 0.0 ps
    finish: ff setup WNS 127.2 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps

The hold margin of the ECO's repair is 3 ps, so the 3.6 ps at FF stood. In sign-off the worst hold path is
the same, ``u_regs.u_sync_count.meta_q[5]`` to the scan input of ``sync_q[5]`` on ``apb_clk`` at FF
(+3.7 ps), whose capture flop sits on the leaf that took 24 new registers. In release 1.0 the worst hold was
+7.6 ps.

.. list-table:: Before and after, flow constraints from the finish stage and sign-off figures (``release12``)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - flow setup WNS at SS / FF
     - +13.4 / +127.3 ps
     - +13.3 / +127.2 ps
   * - flow hold WNS at SS / FF
     - +13.3 / +6.9 ps
     - +13.5 / +3.6 ps
   * - sign-off setup and hold slack
     - +28.1 / +7.6 ps
     - +27.7 / +3.7 ps
   * - sign-off power at TT (each SRAM once)
     - 147.28 mW
     - 147.30 mW
   * - clock sinks of ``core_clk``
     - 14,467
     - 14,475
   * - insertion and skew at SS
     - 289.3 / 44.2 ps
     - 289.6 / 44.2 ps
   * - insertion and skew at TT
     - 212.2 / 33.6 ps
     - 212.4 / 33.6 ps
   * - insertion and skew at FF
     - 169.0 / 27.9 ps
     - 170.8 / 29.5 ps
   * - Liberty views against extracted timing, worst at SS / TT / FF
     - +2.62 / +1.49 / +1.04%
     - +2.61 / +1.47 / +1.05%

Insertion and skew stay within the specification's 380 ps and 60 ps at every corner (``eco1-clock-report``).

Frozen check
------------

``signoff/gcal_eco1.toml`` holds the ports, pin shapes and order, the outline and the placement of every
start cell, with the 107 removed cells listed under ``except``. Its goals hold the moved cells at 0 and the
added cells, spares apart, at most 332, the patch's 302 cells and a tenth for repair. In ``release12``::

    PASS  frozen       6 of 6 items passed, 329 s
            note: placement: frozen.except allows 107 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass listed: 0 frozen.except names that match no change
    figures: cells_added=794 cells_removed=107 cells_resized=0 cells_moved=0 nets_rerouted=1031
    PASS  goals        5 of 5 items passed
            cells_moved 0 (at most 0), eco_cells_added 302 (at most 332)

The command counts 794 added cells where 835 were placed: the 41 tie-high spares, the only added cells on no
net, are not counted. The goal therefore takes the other 492 spares off the count.

DRC of the ECO's windows
------------------------

The sign-off's DRC checks a draw of 126 of the die's 630 windows of about 10 um. On the build of
``release12``, ``signoff run signoff/gcal_eco1.toml --only drc --seed N`` ran for seeds 1 to 8, each with its
own output folder and three jobs, and each passed::

    seed 1  PASS  drc  3 of 3 items passed, 1405 s   (235,555 markers in 13 stock rules, not judged)
    seed 2  PASS  drc  3 of 3 items passed, 1342 s   (226,615 markers in 14 stock rules, not judged)
    seed 3  PASS  drc  3 of 3 items passed, 1355 s   (230,091 markers in 14 stock rules, not judged)
    seed 4  PASS  drc  3 of 3 items passed, 1346 s   (227,971 markers in 14 stock rules, not judged)
    seed 5  PASS  drc  3 of 3 items passed, 1423 s   (227,048 markers in 14 stock rules, not judged)
    seed 6  PASS  drc  3 of 3 items passed, 1440 s   (230,862 markers in 14 stock rules, not judged)
    seed 7  PASS  drc  3 of 3 items passed, 1441 s   (233,385 markers in 14 stock rules, not judged)
    seed 8  PASS  drc  3 of 3 items passed, 1433 s   (229,090 markers in 14 stock rules, not judged)

The sign-off's own draw and these eight, counted by::

    make eco1-drc-windows ECO1_DRC_RUNS="build/signoff/gcal_eco1/drc $(echo build/signoff/gcal_eco1.drc[1-8]/drc)"

gave::

    drc_windows: 322 of 630 windows drawn over 9 runs
    drc_windows: 835 ECO cells in 73 windows; 68 of these windows drawn, holding 795 of the cells
    drc_windows: ECO windows never drawn (column, row): 1,5 8,3 9,1 33,3 34,5

The sign-off's own draw reached 30 of the 73 windows. The five never drawn hold 40 of the new and spare cells.
The deck did not check them, though the router's own rule check of the whole die (``finish: 0 rule markers``)
found nothing there. A window is counted as the ECO's by the origin of a new or spare cell, so a window that
holds only the new wires of a changed net is not counted as the ECO's.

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
``release12``
  Clean checkout of d3f4a9b, ``make signoff``: the ECO with both later changes, signed off (SIGNOFF PASS,
  frozen and goals included) with all eight of the ECO's own checks passing; the figures above.
