ECO 2: IRQ_STATUS in the metal layers
=====================================

Release 1.2 adds the read-only register ``IRQ_STATUS`` (0x034, ``STATUS[4:0] AND IRQ_ENABLE[4:0]``) and reads
``ID`` 0x47434C03. It is made the way a late fix reaches a chip whose base layers are built: on the routed and
filled release-1.1 layout, with no cell added, removed, moved or resized, fill included, out of the spare
cells that release 1.1 placed, and with new wiring on M1 to M4 and V1 to V3 alone. The RTL and testbench
changes are the patches ``eco/gcal_eco2_*.patch``, applied after those of release 1.1. The reference model
needs no patch, since it models the solve and not the register file. ``make eco2`` runs the stages
(``flow/eco2/``).

The figures below come from run ``release13``, in which ``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 and
the pair from a clean checkout (``release.rst``). The trials ``eco2a`` to ``eco2d`` on the build of
``release12`` shaped the method and are listed at the end.

Method
------

The patched RTL is synthesized with the frozen script. Its netlist is only the reference of the sign-off's
equivalence; the layout takes none of its cells. The change itself is written by hand as a gate-level patch,
``flow/eco2/patch.txt``: a new next state for each of the six start registers whose function changes (the
read data bits 0 to 4 and the error flag), in terms of start ports, start registers and the registers' 1.1
next states. Two facts of the 1.1 netlist keep it small. The error flag's 1.1 next state is 1 for every setup
phase out of reset at an unmapped address, 0x034 among them, so it qualifies the read of 0x034 without the
reset and the APB phase. And there the 1.1 next states are 1 for the error flag and 0 for the read data, so an
xor with the accepted read clears the one and sets the other.

``spares_map.py`` then builds the patch from the start netlist and the spares:

- It searches the start netlist, by 4,096 random patterns with the and's own signals held true seven times in
  eight, for nets that already form two or more signals of an and. Seven were found and taken (the table
  below), the whole decode of address 0x000 among them. A net with more than six loads is not taken, since its
  driver has no edge to spare.
- It maps what is left onto the cell types of the spare groups (NAND2, NOR2, INV, AO22, XOR2 and BUF), and
  gives a BUF spare to every new net with three loads or more.
- It places the gates on free spares by annealing. A new net costs its length once for each load and steeply
  beyond 30 um. A new load on a start net costs its distance from the nearest cell on that net, and steeply
  beyond the reach of the net's driver: 22 um for a small complex gate or a flop, 32 um for a small inverter,
  NAND or NOR, 60 um for a larger cell. A group gives at most six cells.
- It gives each new net that is still longer than 30 um the free BUF spare nearest its driver, and splits the
  loads of a buffer that still spread too far with a second one.

``rewire.tcl`` joins the spares to their nets on the 1.1 database and sorts the changed nets. A net that loses
a pin, and a small one that only gains pins, is routed again. A start net with wires above M4, or with more
than six pins, keeps its wires and gets a branch to its new pins. ``route.tcl`` reads the rewired DEF in a
session of its own and turns every other net into special shapes, which the router keeps clear of and never
redraws. It routes the changed nets and the branches on M2 to M4 and routes again, with their neighbours, the
nets that it left with violations, in up to three rounds. ``splice.py`` puts their wires into the rewired DEF
and copies every other line unchanged, a branch after the wires of the start net that it serves.

Two tie nets of spare groups (06 and 07, the groups nearest the register file) have wires on M5, which the
change must keep. ``skeleton.py`` takes those wires, with the short pieces stacked under their vias, from the
start DEF. The routing session holds them as the tie net's own fixed shapes, with a pin at the foot of each
stack, so that the new M2 to M4 wiring of the tie net joins them, and the splice adds them back as drawn.

``close.py`` runs these steps and ``eco.tcl``, which reads the spliced DEF, checks the rules and lists every
pin of a changed net over the cells' 320 ps limit of transition. An attempt that leaves a rule marker or a slow
pin leaves the spares behind them free in the next. The frozen finish script then checks the rules and
antennas and writes the database, netlist and parasitics; its filler step finds every row full.

.. list-table:: The change (run ``release13``)
   :header-rows: 1

   * - item
     - count
   * - gates of the patch
     - 30 (14 NOR2, 8 NAND2, 5 INV, 2 XOR2, 1 AO22), and 7 buffers
   * - spares used
     - 37 of 492 logic spares, in groups 03 (3), 04 (5), 05 (6), 06 (7), 07 (7), 08 (4), 16 (3) and 24 (2)
   * - spares left free
     - 455 logic spares and the 41 tie cells, every input still tied low, dont_touch, off the chains
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (fill unchanged)
   * - new nets
     - 37, one on each used spare's output
   * - start nets whose connections changed
     - 33: the six old next states, the tie nets of the eight groups that gave spares, and 19 start nets that
       feed the patch, of which 15 were routed again and 4 kept their wires and got a branch
   * - start nets redrawn with the same connections
     - 0 (``make eco2-net-changes``)
   * - attempts of the closing loop
     - 4; the first three left a slow pin or a rule marker, and the loop left free ``spare_35_nor2_5``,
       ``spare_04_nor2_4``, ``spare_05_buf_10`` and ``spare_17_nor2_5``, beside ``spare_06_nand2_2`` and
       ``spare_06_ao22_8``, which the trials had shown unreachable with their neighbours in use

.. list-table:: Start nets that the patch takes for a part of an and
   :header-rows: 1

   * - net
     - stands for
   * - ``_024659_``, inverted
     - ``apb_paddr[11:8] == 0``
   * - ``eco1__021180_``, inverted
     - ``apb_paddr[3]``, ``[1]`` and ``[0]`` all 0
   * - ``_024657_``
     - ``apb_paddr[7:6] == 0``
   * - ``_024668_``, ``eco1__021181_``
     - the above with ``apb_paddr[2]`` 1
   * - ``net14983``
     - ``apb_psel``, not ``apb_penable``, out of APB reset
   * - ``eco1__021196_``, inverted
     - ``apb_paddr == 0x000``

Layers and the frozen check
---------------------------

The sign-off's frozen check compares the layout with the routed 1.1 DEF. Its lines in ``release13``::

    ports        0 changes
    pins         0 changes
    pin_order    0 changes
    outline      0 changes
    base_layers  0 changes
    layer/M5     0 changes
    layer/V4     0 changes
    layer/V5     0 changes
    layer/M6     0 changes

with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 70,
which the goals hold to 0 and to at most 70. M1 to M4 and V1 to V3 changed on the 70 nets alone.

Timing and clock
----------------

.. list-table:: Sign-off slack, before (release 1.1, ``release12``) and after (``release13``), in ps
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, SS
     - 27.7
     - 27.7
     - 13.6
     - 13.5
   * - func, TT
     - 109.4
     - 108.9
     - 10.5
     - 10.4
   * - func, FF
     - 146.7
     - 147.0
     - 3.7
     - 3.7
   * - shift, SS
     - 269.7
     - 265.7
     - 13.6
     - 13.5
   * - shift, TT
     - 408.2
     - 405.3
     - 10.5
     - 10.4
   * - shift, FF
     - 486.4
     - 484.2
     - 3.7
     - 3.7

Hold at FF stays at 3.7 ps (3.705 before, 3.716 after), on the same path as in 1.1: the scan input of
``u_regs.u_sync_count.sync_q[5]`` from ``meta_q[5]``, on the ``apb_clk`` leaf ``clknet_leaf_5_apb_clk``
that took 24 of 1.1's registers. The change adds no register and no clock load, and none of the six changed
registers sits on that leaf (they are on leaves 6, 7 and 8). The new paths have more than 120 ps of hold and
250 ps of setup slack in the flow's timing. The clock trees are unchanged, cell for cell and wire for wire.

Checks
------

- The routed netlist is equivalent to the patched RTL (``make eco2-equivalence``, and the sign-off's equiv and
  rtl checks). A first map of the patch that read bit 1's next state for bit 0 of ``ID`` failed the flow's
  timing on a ``copy_id`` path, which that next state also carries; the patch now takes the read of ``ID`` from
  the APB signals.
- The testbench patch adds ``+test=irq_status``: all 32 patterns of the five sticky bits, raised by real
  events, under all 32 masks, IRQ_STATUS against the expected value and against STATUS AND IRQ_ENABLE, ``irq``
  against IRQ_STATUS at each point, five writes to IRQ_STATUS that must fail and change nothing, and reads
  while the core is held in reset. It failed on three altered register files (IRQ_STATUS unmasked, a write
  that does not fail, a read that fails in core reset). Mutants of the patched testbench: 29 of 30 caught over
  all modules and 18 of 20 in control logic, the survivors the three of ``bench.rst``, which change no result.
- ``eco2-check-spares`` fails when the committed ``doc/spares.rst`` differs from the layout's list; it was
  seen to fail on a copy with one state changed. ``splice.py`` fails on a missing routing round,
  ``drc_windows.py --nets`` on a list whose nets have no new wiring; both were seen to.
- The check of ``eco.tcl`` was seen to fail in the first three attempts of the closing loop.

DRC windows of the changed wiring
---------------------------------

The sign-off's DRC draws 126 of the die's 630 windows. The new shapes of the 70 changed nets lie in 42
windows; the sign-off's own draw of ``release13`` reached 15 of them. Six more draws, ``signoff run
signoff/gcal_eco2.toml --only drc --seed N`` for seeds 1 to 6 (runs ``eco2drc1`` to ``eco2drc6``), ran on the
layout of the trial build, whose final DEF equals that of ``release13`` line for line but for its header. Each
passed. ``make eco2-drc-windows`` over the seven draws gives::

    drc_windows: 303 of 630 windows drawn over 7 runs
    drc_windows: 5326 new shapes of the changed nets in 42 windows; 40 of these windows drawn, holding 5114 of them
    drc_windows: changed windows never drawn (column, row): 9,1 13,1

The windows (9, 1) and (13, 1), near groups 03 and 05 at the south edge, hold 212 new shapes, which those
draws did not check. Further draws on the same layout of ``release13``, seeds 7 to 37, were started one after
another, and each was stopped once its clips showed that it reached neither window. Seed 8 (run ``eco2drc8``)
reached (13, 1) and seed 37 (``eco2drc37``) reached (9, 1), and both passed the deck::

    PASS  drc          3 of 3 items passed, 1422 s
    drc_windows: 226 of 630 windows drawn over 3 runs
    drc_windows: 5326 new shapes of the changed nets in 42 windows; 33 of these windows drawn, holding 4423 of them
    drc_windows: changed windows never drawn (column, row): 10,1 11,0 11,3 12,3 14,0 14,3 18,1 20,0 23,0

The three runs counted there are the sign-off's own draw and seeds 8 and 37; the nine windows they leave were
reached by seeds 1 to 6, so every one of the 42 windows that the change's wiring crosses has been drawn by a
draw that passed. As a second look, ``flow/eco2/drc_own.py`` runs the platform's deck on both windows of 1.2
and of 1.1 and compares their markers: each window of 1.2 has two markers that 1.1's lacks, all of rule M4.S.5
(parallel run length of two M4 wires on adjacent tracks), a rule that both start windows break too and that
the sign-off leaves to the stock blocks' classes.

Trials
------

- ``eco2a`` (release12's build): a first map of 34 spares in 9 groups, with the logic spread over the die;
  DRC, LVS, routing, frozen and equivalence passed, but 45 pins broke the 320 ps limit at SS (the worst 0.999
  ns, on a NOR2 driving six loads over 260 um) and one pin its capacitance limit. Cause: the spares are the
  kit's smallest cells, the groups nearest the register file were left out, and the placement counted no
  driver's reach.
- ``eco2b`` to ``eco2d`` (release12's build, the layout stage alone): cutting a tie net back in place,
  keeping its trunk, shut in the pins of the spares beside it; a pin on the bare via of the upper wires gave
  end-of-line faults against neighbours, which keeping the stacked pieces cured; a branch from a start net's
  widest pin could start at the far end of a long net and broke the limits of its other loads, so a branch now
  starts at the nearest pin at least half as wide as the widest.

What was not checked: DRC outside the windows drawn; the spare flops and the free spares' function, which no
test exercises.

A mapping that changed between builds
-------------------------------------

The CI run of commit fbc74d4 rebuilt release 1.2 with another netlist than the sign-off runs ``release13`` and
``release21``. In its fourth closing attempt the mapping took ``eco1__065045_``, the input of the register
``u_regs.slave_error_q``, for the APB setup term and(``apb_psel``, not ``apb_penable``, not
``u_apb_reset.reset_q[1]``), where the sign-off builds had taken ``net14983``. That input also reads the write
data, ``apb_pwrite`` and the address decode, so it equals the term only where those held true, as they did in
every random pattern of that run. The routed netlist was then no longer equal to 1.2's RTL, and its
equivalence ran out of its hour with one compare point undecided (INCONCLUSIVE, the log lines are in
``tools/README.rst``, "Log excerpts").

The patterns came out in another order because the simulator read each cell's inputs from a set, whose order
changes from one Python process to the next. Since commit 684ac45 the inputs are read in sorted order, and a
proposed net is taken only once its cone reads nothing but the term's held signals and it equals the term over
every value of them (at most 2^16). All four attempts then give the map of ``release21`` line for line, and the
proof refuses ``eco1__065045_``. ``flow/eco2/test_spares_map.py`` checks the proof on a small netlist, with a
net that differs from the term in some values, one of the wrong polarity and cones that read a free port, a
register or a tie cell; it runs with the model's tests in ``make check``.
