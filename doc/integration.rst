Integrating gcal
================

``gcal`` is delivered as a hardened ASAP7 block of 340.20 x 170.10 um that you place sixteen times in a row,
each copy abutting the next with its east edge on the next copy's west edge. This note gives what you need to
place, power, clock, time, test and reset the copies of release 1.2. The ports and their behaviour are
specified in the *Placid-GCAL interface*. Unless a figure names another run, it comes from the run
``release13``, in which ``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 and the pair from a clean checkout
of commit 4fe174f, and the sign-off of each release ended in SIGNOFF PASS.

Release 1.1 is release 1.0 with the LIMIT event added by an ECO on the routed 1.0 layout: no cell of 1.0
moved, the ports, pins and outline are the same, and the block gained 533 spare cells for later metal-only
changes. Release 1.2 is release 1.1 with the register ``IRQ_STATUS``, made of 37 of those spares in the metal
layers alone: every cell, fill included, and every wire on M5 and M6 is that of 1.1. Software tells the
releases apart by ``ID`` (0x47434C01 for 1.0, 0x47434C02 for 1.1, 0x47434C03 for 1.2).

Hand-off views
--------------

``make handoff`` builds every view of release 1.2 from the committed scripts and collects them in
``build/gcal_eco2/handoff``, with a ``MANIFEST`` that gives each file's size and SHA-256 sum and the commit it was
built from. ``make handoff-1.1`` does the same for release 1.1 in ``build/gcal_eco1/handoff`` and ``make
handoff-1.0`` for release 1.0 in ``build/gcal/handoff``. Nothing in these folders is committed.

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
       cell, and compared with the macro's own extracted timing (``make eco2-check-liberty``; ``make
       eco1-check-liberty`` and ``make check-liberty`` for 1.1 and 1.0)
   * - netlist
     - ``gcal.v``
     - the routed netlist, scan chains stitched
   * - parasitics
     - ``gcal_ss.spef``, ``gcal_tt.spef``, ``gcal_ff.spef``
     - the kit has one set of extraction rules, so the three files hold the same wires
   * - constraints
     - ``gcal_func.sdc``, ``gcal_shift.sdc``
     - both modes as read on the routed tree, so the port budgets name their reference register's clock pin
   * - spare cells
     - ``spares.csv``
     - releases 1.1 and 1.2: name, cell, place, orientation and group of each spare cell, and in 1.2 its
       state and the net it drives (see below)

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

The pictures show the routed pair of ``release13`` (release 1.2 copies) without the grid above M6, and a
window 24 um wide and 12 um high on its seam, where two M6 strap pairs and the stream pins on every second
track cross from one copy to the next (``make pair-image``).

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
block the drop is 0.38% on VDD and 0.46% on VSS with 147.3 mW a copy at TT and the workload's activity. Of
that power, 71.6 mW is in the standard cells and 75.7 mW in the 20 SRAMs, each counted once at its Liberty
view's 3.77 mW (clock-pin energy on every cycle and leakage). That lies above the specification's 3 mW for an
SRAM while accessed and 0.2 mW idle, so the power and the drops here are upper bounds; with every SRAM at
3 mW on every cycle a copy would draw 131.6 mW. Release 1.0's notes gave 207.3 mW a copy, which counted every
SRAM twice and was 60.0 mW high.

The pair's grid is an example that meets your share: M7 straps 0.544 um wide every 3.24 um, M8 0.96 um wide
over each pair of the block's straps, and M9 0.96 um wide every 3.24 um, every M9 strap a supply pin. With
both copies at 147.3 mW it drops 0.33% on VDD and 0.35% on VSS. Your bumps and their spacing add to that
figure, which is not included here. All these figures are estimates, because the SRAM views are typical only.

Clocks
------

``core_clk`` runs at 1.35 GHz and ``apb_clk`` at 100 MHz, asynchronous to each other. The timing views carry
the block's own clock insertion in every arc and in their clock tree path groups, so balance your tree to the
block's clock pins with that latency in mind.

.. list-table:: core_clk inside the block of release 1.2, extracted (``make eco2-clock-report``)
   :header-rows: 1

   * - corner
     - insertion, latest sink
     - mean arrival at the registers
     - skew
   * - SS
     - 289.6 ps
     - 264.1 ps
     - 44.2 ps
   * - TT
     - 212.5 ps
     - 193.6 ps
     - 33.6 ps
   * - FF
     - 171.3 ps
     - 153.9 ps
     - 30.0 ps

The specification allows 380 ps of insertion and 60 ps of skew. The ECO added 8 sinks to ``core_clk`` (14,475
in all), which moved insertion by at most 2.3 ps and skew by 2.1 ps from release 1.0. Release 1.2 changed no
clock wire. The 275 registers on the
stream ports stand within 18.0 ps of the mean arrival at SS, so the copies' port timing follows the mean.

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
     - +5.0 ps
     - +13.4 ps
     - +227.9 ps
     - +179.8 ps
   * - TT
     - +85.3 ps
     - +9.9 ps
     - +360.9 ps
     - +134.2 ps
   * - FF
     - +128.1 ps
     - +3.6 ps
     - +433.7 ps
     - +104.2 ps

A top whose registers all lie inside the copies has no register of its own to count port budgets from. The
sign-off command then counts them from the clock's source edge, and the copies' arcs, which carry their own
insertion, miss by about 340 ps of setup and 303 ps of hold at SS. Time such a top flat instead, with both
copies' netlists and each copy's parasitics read by instance path, as ``make pair-flat-timing`` does. That
counts from the registers' own arrival. Hold at FF has only 3.6 ps to spare, on a scan path inside a copy's
``apb_clk`` domain, so keep the copies' clock pins, ``apb_clk`` too, within a few picoseconds of each other.

Test
----

Scan shift runs both clocks at 10 ns with ``test_mode`` and ``scan_en`` at 1. In releases 1.1 and 1.2 there are 16 chains
on ``core_clk`` (``scan_in[0]`` to ``[15]``) of 902 or 903 flops, chain 7 of 911, and one of 235 flops on
``apb_clk`` (``scan_in[16]``). The ECO's 8 new ``core_clk`` registers joined chain 7 and its 26 new
``apb_clk`` registers chain 16, each synchronizer's first stage just ahead of its second; release 1.0's chains
7 and 16 hold 903 and 209 flops. No chain ends on a synchronizer's first stage. The spare flops are on no
chain. The kit's scan flops have an inverting output only, so a chain can invert the bits it shifts. ``make
eco1-scan-shift`` traces each chain's inversion from the netlist and shifts a pattern and a walking one through
every chain. In the pair, chains 0 to 16 belong to copy 0 and 17 to 33 to copy 1.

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

Registers of releases 1.1 and 1.2
---------------------------------

Release 1.1 adds a fifth event, LIMIT: a channel whose status word leaves on ``res_out_*`` with X or Y not
converged (bit 8 or bit 24 of the status word at 0) counts one, at the same moment as SOLVED.

* ``COUNT_LIMIT`` at 0x030 is a read-only 8-bit count of LIMIT events in the core domain. It wraps and is read
  through the same crossing as the other counts, with the same error while ``STATUS.CORE_RESET`` is 1.
* ``STATUS[4]`` is ``LIMIT``, sticky and cleared by writing 1.
* ``IRQ_ENABLE`` is five bits wide (0 to 31), and ``irq`` is the OR over bits [4:0].

Release 1.2 adds ``IRQ_STATUS`` at 0x034, read-only in the APB domain: bits [4:0] are ``STATUS[4:0] AND
IRQ_ENABLE[4:0]``, the others read 0. A read never fails, also while ``STATUS.CORE_RESET`` is 1, and a write
answers ``apb_pslverr`` with no effect. ``irq`` is 1 exactly when ``IRQ_STATUS`` is not 0, so your interrupt
handler reads ``IRQ_STATUS`` once a copy and writes the value back to ``STATUS`` to clear what it serves, in
place of 32 reads of ``STATUS`` and ``IRQ_ENABLE``. ``ID`` reads 0x47434C03.

The *Placid-GCAL interface*, section "Earlier releases", lists every register that differs between the
releases and what copies of 1.0 and 1.1 answer to the new addresses. Read ``ID`` before you program
``IRQ_ENABLE`` or read ``COUNT_LIMIT`` or ``IRQ_STATUS``.

Spare cells
-----------

Release 1.1 placed 533 spare cells for changes made in the metal layers alone, 0.54% of the 98,060 cells of
release 1.0. They stand in 41 groups of 13 spread over the logic band, each of two DFFHQN flops, two NAND2,
two NOR2, two inverters, an AO22, an XOR2, a buffer, a TIEHI cell and the TIELO cell that holds every free
input of the group low, the flops' clock pins included. The spare cells are dont_touch and on no scan chain.
Release 1.2 uses 37 of them, in groups 03 to 08, 16 and 24, and leaves 455 logic spares free, among them every
flop and TIEHI cell (``runs/eco2.rst``).

*Spare cells of release 1.2* in this folder lists every spare cell with its name, cell, place, orientation,
group, state (free, used or tie) and, for a used one, the net it drives. It is generated from the routed
layout, and the same list is ``spares.csv`` in the hand-off folder; ``make eco2-check-spares`` fails if the
page no longer matches the layout. *Spare cells of release 1.1* keeps the list of 1.1.

What release 1.2 showed about using them:

* The cells are the kit's smallest, and many start nets near them are driven by small complex gates and
  flops, which reach about 22 um with a transition under 320 ps. Only group 06 lies that near the register
  file; groups 05 and 07 lie 35 to 40 um from it. A change far from a group needs its BUF spares, and a
  signal with several loads needs one.
* The tie nets of groups 06, 07, 34 and 35 have wires on M5. A change that takes a spare of those groups and
  must keep M5 routes the tie net again on M2 to M4 and joins it to its M5 wires, as ``flow/eco2/`` does.
* With most cells of a group in use, the router could not reach some pins beside each other: the output of
  ``spare_06_nand2_2`` and the inputs of ``spare_06_ao22_8``. Use at most six cells of a group.

To use a spare, cut its input from the group's ``spare_NN_low`` net and wire it on M2 to M4; the group's
TIEHI cell gives a logic 1. A spare flop joins the clock tree only through a wire to a nearby clock leaf, so
time its clock arrival against the leaf's sinks before you use it.

Known limits
------------

* The SRAM Liberty views are typical only, so SRAM timing is derated by 10%, and their power is not the
  specification's. The slack through SRAM arcs, the drop and the power are estimates, and power and drop are
  upper bounds.
* The SRAMs have no layout in the GDS. Their LEF pins are checked, and DRC and LVS treat them as black boxes.
* DRC in sign-off runs on a fifth of the 10 um windows, as the command draws them. ``runs/pair.rst`` lists
  which windows on the pair's seam were drawn over all seeds and which never were, ``runs/eco1.rst`` which
  windows holding 1.1's new and spare cells were (68 of 73 over nine draws), and ``runs/eco2.rst`` which
  windows that 1.2's new wiring crosses were.
* The pair's port budgets stay open in sign-off, for the reason given under port timing; flat timing stands
  in.
* Hold at FF has 3.7 ps to spare in the block of releases 1.1 and 1.2 (7.6 ps in 1.0), on the scan input
  of ``u_regs.u_sync_count.sync_q[5]``, whose ``apb_clk`` leaf took 24 of 1.1's new registers.
* The router of 1.1's ECO redrew the wires of 398 start nets whose connections did not change, near the new
  cells. Release 1.2 redrew none: its 70 rerouted nets are the new ones and those that gained or lost a pin.
