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
