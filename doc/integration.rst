Integrating gcal
================

``gcal`` is delivered as a hardened ASAP7 block of 340.20 x 170.10 um that you place sixteen times in a row,
each copy abutting the next with its east edge on the next copy's west edge. This note gives what you need to
place, power, clock, time, test and reset the copies of release 2.1. The ports and their behaviour are
specified in the *Placid-GCAL interface*. Unless a figure names another run, it comes from the run
``release24``, in which ``make signoff`` rebuilt releases 1.0, 1.1, 1.2 and 2.1 and the pair from a clean
checkout of commit 7d54529 (``runs/release.rst``).

Release 2.1 is a drop-in replacement for releases 1.2, 1.2.1 and 2.0. It has their register map and ``ID``
(0x47434C03) and their function but for an APB reset alone, which in 2.1 and 1.2.1 stops capture where the
interface says and in 1.0, 1.1, 1.2 and 2.0 could let one channel more be captured (*Placid-GCAL interface*,
"Earlier releases").
It keeps 1.2's outline, ports, pin shapes and pin
order, the streams at their matched offsets and the M6 straps where your grid expects them; the sign-off's
frozen check holds the ports, pins, pin order and outline against 1.2's routed layout. Inside, it is a new
RTL revision laid out anew: each SRAM's clock runs only in its access cycles, and every register group that
holds most of the time is behind a clock gate of its own, which takes a copy from 147.3 mW to 69.8 mW at
TT on the sign-off workload. Release 2.0 (commit 566c5f1, run ``release23``) is
the same design before the APB reset mend, and 2.1 replaces it.

Release 1.1 is release 1.0 with the LIMIT event added by an ECO on the routed 1.0 layout: no cell of 1.0
moved, the ports, pins and outline are the same, and the block gained 533 spare cells for later metal-only
changes. Release 1.2 is release 1.1 with the register ``IRQ_STATUS``, made of 37 of those spares in the metal
layers alone: every cell, fill included, and every wire on M5 and M6 is that of 1.1. Releases 1.0.1, 1.1.1
and 1.2.1 are releases 1.0, 1.1 and 1.2 with the APB reset alone mended as in 2.1, each by an ECO on the routed
layout of its release: no start cell moved, the ports, pins and outline are the same, and about 275 cells
took the place of 105 (run ``mendclean``). Software tells the register maps apart by ``ID`` (0x47434C01 for 1.0 and 1.0.1,
0x47434C02 for 1.1 and 1.1.1, 0x47434C03 for 1.2 and 1.2.1), but not a mended release from the one before it.

Hand-off views
--------------

``make handoff`` builds every view of release 2.1 from the committed scripts and collects them in
``build/gcal2/handoff``, with a ``MANIFEST`` that gives each file's size and SHA-256 sum and the commit it was
built from. ``make handoff-1.2.1``, ``make handoff-1.1.1`` and ``make handoff-1.0.1`` do the same for the
mended earlier releases in ``build/gcal_r121/handoff``, ``build/gcal_r111/handoff`` and
``build/gcal_r101/handoff``, and ``make handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` for
releases 1.2, 1.1 and 1.0 in ``build/gcal_eco2/handoff``, ``build/gcal_eco1/handoff`` and
``build/gcal/handoff``. Releases 1.0 to 1.2.1 build from ``rtl/`` and the patches in ``eco/`` with their own
scripts, and the rebuilt databases of 1.0, 1.1 and 1.2 equal those of their releases. Nothing in these
folders is committed.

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
       cell, and compared with the macro's own extracted timing (``make gcal2-check-liberty``; ``make
       eco2-check-liberty``, ``make eco1-check-liberty`` and ``make check-liberty`` for 1.2, 1.1 and 1.0)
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
     - releases 1.1, 1.2 and 2.1: name, cell, place, orientation and group of each spare cell, and from 1.2
       on its state and the net it drives (see below)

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

The pictures show the routed pair of ``release24`` (release 2.1 copies) without the grid above M6, and a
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

A copy of release 2.1 takes 69.8 mW at TT with the sign-off workload's activity, sixteen copies
1,118 mW; release 1.2 took 147.3 mW a copy, 2,357 mW for sixteen. Of a copy's power, 57.9 mW is in the
standard cells and 11.9 mW in the 20 SRAMs. Each SRAM is clocked through a gate of its own whose enable is
its ``ce``, so it sees a clock edge only in the cycles in which it is read or written, 10.1 to 26.6% of the
workload's cycles, and its Liberty view charges clock energy only on those edges. By the specification's
count of 3 mW while accessed and 0.2 mW idle the 20 SRAMs take 11.1 mW. The workload solves seven channels
back to back, so it is an upper bound of a copy's sustained activity: a copy of a chip of sixteen has 164,794
cycles for each channel, against about 13,900 in the workload. ``runs/power.rst`` gives the power by kind, by
unit and by SRAM.

The specification's static drop of 2% is shared: 0.6% inside the block and 1.4% for your grid. Inside the
block the drop is 0.45% on VDD and 0.40% on VSS at 69.8 mW (release 1.2: 0.38% and 0.46% at
147.3 mW). The pair's grid is an example that meets your share: M7 straps 0.544 um wide every 3.24 um, M8
0.96 um wide over each pair of the block's straps, and M9 0.96 um wide every 3.24 um, every M9 strap a supply
pin. With both copies at 69.8 mW it drops 0.20% on VDD and 0.21% on VSS. Your bumps and their
spacing add to that figure, which is not included here. All these figures are estimates, because the SRAM
views are typical only.

Clocks
------

``core_clk`` runs at 1.35 GHz and ``apb_clk`` at 100 MHz, asynchronous to each other. The timing views carry
the block's own clock insertion in every arc and in their clock tree path groups, so balance your tree to the
block's clock pins with that latency in mind.

.. list-table:: core_clk inside the block of release 2.1, extracted (``make gcal2-clock-report``)
   :header-rows: 1

   * - corner
     - insertion, latest sink
     - mean arrival at the registers
     - skew
   * - SS
     - 309.9 ps
     - 294.2 ps
     - 28.6 ps
   * - TT
     - 231.4 ps
     - 217.6 ps
     - 28.8 ps
   * - FF
     - 187.1 ps
     - 174.4 ps
     - 28.5 ps

The specification allows 380 ps of insertion and 60 ps of skew, over all 14,477 sinks of ``core_clk``, the
SRAM clock pins included. Release 2.1's tree is 16 to 20 ps later than 1.2's (289.6, 212.5 and 171.3 ps) and
18 ps later than 2.0's at SS, because 144 clock gates stand in it, and its skew is smaller (44.2, 33.6 and
30.0 ps in 1.2). Each SRAM's gate stands beside its clock pin, and every gate is one level deep. The 275
registers on the stream ports stand within 15.6 ps of the mean arrival at every corner, so the copies' port timing follows the mean. Balance your tree to the new latency: the
timing views carry it.

Port timing
-----------

The stream ports have 400 ps outside the block on each side, counted from the mean clock arrival at the
block's registers, and the APB ports 5 ns. Release 2.1, like 2.0, is laid out with 40 ps of each stream budget kept for
a top's port buffers and wire (20 ps in releases 1.0 to 1.2). With the copies abutted and their clock pins
driven by one balanced tree, flat timing of both copies in func mode gives:

.. list-table:: Flat timing of ``gcal_pair`` (``make pair-flat-timing``)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, whole pair
     - +10.9 ps
     - +79.3 ps
     - +103.3 ps
   * - hold, whole pair
     - +26.3 ps
     - +16.2 ps
     - +10.3 ps
   * - setup across the seam
     - +235.8 ps
     - +353.8 ps
     - +413.6 ps
   * - hold across the seam
     - +159.2 ps
     - +122.1 ps
     - +100.4 ps

In scan shift, with the pair's shift constraints, the same target passes at every corner: hold is that of
func mode, and the copies' scan inputs keep +29.3, +24.4 and +16.8 ps of hold and their scan outputs +83.1,
+52.2 and +34.6 ps at SS, TT and FF (``runs/pair.rst``).

The scan outputs carry no data in func mode, and the specification gives them no budget there. The pair's
func-mode constraints bound each by one core period from the clock edge with the clock insertion counted, the
pair's own tree included, and release 2.1 is laid out with its scan outputs 150 ps inside that period, so the
pair's scan outputs have 104.6 ps to spare at SS. If your tree adds more than about 230 ps before a
copy's clock pin, time the scan outputs in func mode against your own insertion or give them the shift
mode's budget of 5 ns.

A top whose registers all lie inside the copies has no register of its own to count port budgets from. The
sign-off command then counts them from the clock's source edge, and the copies' arcs, which carry their own
insertion, miss by about 360 ps of setup and 330 ps of hold at SS. Time such a top flat
instead, with both copies' netlists and each copy's parasitics read by instance path, as ``make
pair-flat-timing`` does. That counts from the registers' own arrival. Keep the copies' clock pins, ``apb_clk``
too, within a few picoseconds of each other, since hold inside the block has 9.2 ps to spare at FF.

Test
----

Scan shift runs both clocks at 10 ns with ``test_mode`` and ``scan_en`` at 1. Every clock gate passes the
clock while ``test_mode`` is 1, in shift and in capture. In release 2.1 there are 16 chains on ``core_clk``
(``scan_in[0]`` to ``[15]``) of 903 or 904 flops and one of 235 flops on ``apb_clk`` (``scan_in[16]``). In
releases 1.1 and 1.2 the 16 ``core_clk`` chains hold 902 or 903 flops, chain 7 911, and release 1.0's chains 7
and 16 hold 903 and 209 flops. No chain ends on a synchronizer's first stage, and the spare flops are on no
chain. The kit's scan flops have an inverting output only, so a chain can invert the bits it shifts. ``make
gcal2-scan-shift`` traces each chain's inversion from the netlist and shifts a pattern and a walking one
through every chain. In the pair, chains 0 to 16 belong to copy 0 and 17 to 33 to copy 1. The enables of the
clock gates are not observed by scan, because the gates pass the clock in capture too.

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
again; in releases 1.0, 1.1, 1.2 and 2.0 it could let one channel more be captured. The *Placid-GCAL interface*, section "Resets", gives the cycle timing of each case.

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

Releases 1.2.1, 2.0 and 2.1 have exactly the registers of release 1.2, and releases 1.0.1 and 1.1.1 those
of 1.0 and 1.1.

The *Placid-GCAL interface*, section "Earlier releases", lists every register that differs between the
releases and what copies of 1.0 and 1.1 answer to the new addresses. Read ``ID`` before you program
``IRQ_ENABLE`` or read ``COUNT_LIMIT`` or ``IRQ_STATUS``.

Spare cells
-----------

Release 2.1 holds 544 spare cells for changes made in the metal layers alone, in 34 groups of 16. Each group
has two DFFHQNx2 flops, two NAND2x2, two NOR2x2, two INVx3, an AO22x2, an XOR2x2, an AOI21x1, an OAI21x1,
two BUFx6f, a TIEHI cell and the TIELO cell that holds every free input of the group low, the flops' clock
pins included. The cells have two to six times the drive of release 1.1's, so that one can drive a new net
across a unit. The groups stand at the control logic of each unit, at the centres of the unit's flops: four
at the register file, four at the sequencer, two each at the load port, the result chain, the update unit, the
broadcast and the visibility buffer, one at each lane, and eight on a row across the logic band. A
register-file flop is a median 5.8 um and at most 21.8 um from the nearest group (``make gcal2-spare-reach``),
against 21.9 and 33.7 um in release 1.2. The spare cells are dont_touch and on no scan chain, and release 2.1 uses none of them.

*Spare cells of release 2.1* in this folder lists every spare cell with its name, cell, place, orientation,
group, state (free, used or tie) and, for a used one, the net it drives. It is generated from the routed
layout, and the same list is ``spares.csv`` in the hand-off folder; ``make gcal2-check-spares`` fails if the
page no longer matches the layout. *Spare cells of release 1.2* and *Spare cells of release 1.1* keep the lists
of those releases.

What release 1.2 showed about using spares, which the groups of 2.0 and 2.1 answer:

* Release 1.1's cells were the kit's smallest, and start nets driven by small complex gates and flops reach
  about 22 um with a transition under 320 ps. Only group 06 of 1.1 lay that near the register file.
* The tie nets of a group can have wires on M5. A change that must keep M5 routes the tie net again on M2 to
  M4 and joins it to its M5 wires, as ``flow/eco2/`` does.
* With most cells of a group in use, the router could not reach some pins beside each other. Use at most
  eight cells of a group.

To use a spare, cut its input from the group's ``spare_NN_low`` net and wire it on M2 to M4; the group's TIEHI
cell gives a logic 1. A spare flop joins the clock tree only through a wire to a nearby clock leaf, so time its
clock arrival against the leaf's sinks before you use it.

Known limits
------------

* The SRAM Liberty views are typical only, so SRAM timing is derated by 10%, and their power is not the
  specification's. The slack through SRAM arcs, the drop and the power are estimates.
* The SRAMs have no layout in the GDS. Their LEF pins are checked, and DRC and LVS treat them as black boxes.
* DRC in sign-off runs on a fifth of the 10 um windows, as the command draws them. ``runs/pair.rst``,
  ``runs/eco1.rst`` and ``runs/eco2.rst`` list which windows of the seam and of the changes of 1.1 and 1.2 were
  drawn over all seeds.
* The pair's port budgets stay open in sign-off, for the reason given under port timing; flat timing stands
  in.
* Hold at FF has 9.2 ps to spare in the block of release 2.1 (3.7 ps in releases 1.1 and 1.2).
* Release 2.1 has 5,889 hold buffers, 1.08 mW a copy (``runs/power.rst``).
* The equivalence of release 2.1 against release 1.2 leaves out the register file and the load port, which
  differ by the APB reset mend, and the 20 SRAM clock gates, because SRAMs are
  compared at their pins; the bench and the plan's rule that every reader takes ``rdata`` only after its own
  read stand in for them (``runs/release.rst``).
