First pair layout
=================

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
