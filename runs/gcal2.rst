Release 2.0 layout runs
=======================

Release 2.0 is laid out from ``rtl2/`` with the stages of release 1.0 in ``build/gcal2``, on release 1.2's
outline and pins (622 rows, ``flow/gcal2/settings.tcl``). Each run below went from synthesis or the clock tree
to the routed and filled layout, 6 to 10 minutes at eight threads. Timing is the flow's own, at SS and FF, with
the stream ports 20 ps tighter than the specification's; the clock figures are the own clock report's on the
extracted layout, insertion with the latest late arrival in brackets.

SRAM gates first
----------------

``gcal2a`` carried only the 20 SRAM clock gates and the Gray counters' gates. Placement met timing (+20.9 ps
with ideal clocks), routing and finish too (+23.6 ps setup, +24.6 / +8.3 ps hold at SS / FF), and the
sign-off's power check alone (``signoff run --only power``) gave 84.1 mW, 12.0 mW of it in the SRAMs. The
routed tree failed the clock report::

    clock: ss core_clk 14475 sinks, insertion 331.2 ps (latest late arrival 354.0 ps), skew 70.7 ps, ...: FAIL

The late sinks were the lanes of polarization Y. Their gate sat by its enable logic in the middle of the band,
so its branch started with a 295 um trunk on M5 and M6 that routed slower than the tree's estimate. In
``gcal2b`` every gate over 64 registers is moved to the centre of its registers before the tree is built
(``cts(gate_sinks)``), and the skew fell to 56.1 ps, with the port registers 30.7 ps from the mean, over the
30 ps that the clock report allows.

Register gates
--------------

``gcal2c`` took the whole RTL of 2.0: 76,608 synthesized cells against 86,284, since the hold multiplexers of
the gated groups are gone. The tree again looked balanced (19.3 ps at the tree stage), but routed it had
86.5 ps of skew and 385.9 ps of insertion at SS, the stream paths missed by 46 ps, and the hold repair put in
20,888 buffers. Arrivals at each sink before and after routing, sorted by the gate that clocks them, showed
the cause: the gated branches in the middle of the band came 25 to 41 ps later than estimated, the SRAMs and
the word registers under the SRAM row up to 17 ps earlier. The platform's wire values do not foresee the
extracted wires of the crowded middle.

``gcal2d`` estimated every wire of the tree and the global route from the extraction rules
(``cts(estimate_rules)``), and also tried the router's own evening of the routed tree in the routed ECO. The
evening round was undone for ``core_clk`` (its hold slack fell to -11 ps) and kept for ``apb_clk``, whose
hold at FF then fell from 5.8 to 3.5 ps, so ``gcal2e`` kept the estimate and dropped the evening. ``gcal2e``
routed at +0.6 ps setup and +18.1 / +4.5 ps hold at SS / FF, with 13,328 hold buffers, and its tree met every
limit: 338.4 / 33.0 ps at SS, 255.9 / 32.4 ps at TT, 209.3 / 34.6 ps at FF. A whole sign-off of that layout
(``gcal2.trial``) passed 28 checks, power 70.3 mW included, and failed two:

- ``rtl``: the job queue, the convergence sums and the dividers' shifts, arrays whose elements now sit behind
  gates of their own, were read as memories with a write port on each gated clock, which the sign-off's RTL
  reading cannot map to flip-flops. They are packed arrays now.
- ``record``: no row of gcal2 in ``signoff.csv`` yet, which the release run writes.

One gate level
--------------

With the arrays packed, ``gcal2f`` routed with 363.8 ps of insertion at SS and a latest late arrival of
388.7 ps, over the 380 ps limit. 62 of the 141 gates then stood behind the gate of the lanes, the update unit
or the load pipeline, so their branches had two gates and two trees above their registers. ``gcal2g`` hangs
them on the free clock with the unit's enable ANDed into their own, and the insertion fell by 58 ps::

    clock: ss core_clk 14475 sinks, insertion 306.0 ps (latest late arrival 329.2 ps), skew 49.5 ps, ...: pass
    clock: tt core_clk 14475 sinks, insertion 232.4 ps (latest late arrival 248.4 ps), skew 46.1 ps, ...: pass
    clock: ff core_clk 14475 sinks, insertion 190.8 ps (latest late arrival 203.8 ps), skew 43.5 ps, ...: pass

Its routed ECO found the stream output ``vis_out_data[82]`` 17 ps short after the scan shift repair: a hold
buffer for the scan input fed by ``u_load.fwd_data[82]`` stood on that register's output, ahead of the port.
The routed ECO now repairs setup once more after the shift repair (``eco(setup_after_shift)``), and the
layout finished at +7.9 ps setup and +16.3 / +4.0 ps hold at SS / FF. The sign-off's ``equiv``, ``rtl``,
``frozen``, ``electrical`` and ``slack`` checks on it (``gcal2g.quick``) passed, and a build of the same
commit in ``build/gcal2`` gave the same final DEF. Its hold at FF, though, was 3.4 ps in sign-off, under
release 1.2's 3.7 ps::

    hold/func/FF  0.003427 ns (at least 0), u_seq.wb_g[11]$_DFF_P_/QN to u_load.l1_data[4]$_DFF_P_/SI

a scan input between two gated branches, which the routed ECO had left at its 3 ps margin. ``gcal2h`` repairs
hold to 8 ps in the routed ECO (``eco(hold_margin)``), and finished at +5.5 ps setup and +23.2 / +8.0 ps hold
at SS / FF with 96,158 cells, its tree unchanged (305.9 / 49.4 ps at SS), and signed off in ``release21``.

Chains by clock gate
--------------------

``gcal2h`` had 14,886 hold buffers against 7,357 in release 1.2, 9,559 of them on scan inputs
(``hold_buffers_2_0.rst``). Each scan input's launch and capture clocks in its routed netlist showed the
cause. In shift mode every gate passes the clock, but each gate's branch has an insertion of its own, and the
stitch by place alone put flops behind different gates next to each other on 6,435 of the 14,700 links:

.. list-table::
   :header-rows: 1

   * - scan link, launch and capture clock
     - ``gcal2h`` links
     - ``gcal2h`` hold buffers
     - ``gcal2i`` links
     - ``gcal2i`` hold buffers
   * - on one clock leaf
     - 5,907
     - 4
     - 11,346
     - 3
   * - one gate, two leaves
     - 2,079
     - 442
     - 2,622
     - 745
   * - two gates
     - 6,435
     - 9,711
     - 437
     - 476

``gcal2i`` stitches each column of the die gate by gate, every gate's flops in a serpentine of their own and
the gates from south to north (``scan(order)``), so that the 16 core chains change gate 405 times. That costs
7.4 mm of scan wire by placed distance (49.5 against 42.1 mm). The layout routed with 5,799 hold buffers,
87,113 cells against 96,158, 13,454.8 against 14,205.1 um2 of cells, at +8.2 ps setup and +25.4 / +7.4 ps hold
at SS / FF. Its tree gives 298.6 / 50.3 ps at SS, 222.9 / 40.7 ps at TT and 185.5 / 42.8 ps at FF. This is the
layout of release 2.0.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - hold buffers
     - setup SS (ps)
     - hold SS / FF (ps)
     - insertion / skew SS (ps)
   * - ``gcal2a``
     - 101,297
     - 7,938
     - +23.6
     - +24.6 / +8.3
     - 331.2 / 70.7
   * - ``gcal2c``
     - 103,559
     - 20,888
     - -46.1
     - +12.2 / +3.2
     - 385.9 / 86.5
   * - ``gcal2e``
     - 95,560
     - 13,328
     - +0.6
     - +18.1 / +4.5
     - 338.4 / 33.0
   * - ``gcal2g``
     - 94,761
     - 13,489
     - +7.9
     - +16.3 / +4.0
     - 306.0 / 49.5
   * - ``gcal2h``
     - 96,158
     - 14,886
     - +5.5
     - +23.2 / +8.0
     - 305.9 / 49.4
   * - ``gcal2i``
     - 87,113
     - 5,799
     - +8.2
     - +25.4 / +7.4
     - 298.6 / 50.3

Chains that end at the south edge
---------------------------------

In ``release22`` the pair's flat timing missed at SS by 18.2 ps on ``scan_out[22]`` and ``scan_out[5]``, the
ends of chain 5 of each copy. The func mode bounds every scan output to one core period with the clock
insertion counted, and in the pair the pair's own tree comes before the copy's, about 100 ps at SS (the last
flop's clock arrived at 397.2 ps). The chains of ``gcal2i`` took their gates from south to north, so chain 5
ended at ``u_seq.s0_row_ok[2]``, at (127.1, 81.3) um, 140 um of Manhattan distance from its pin at
(185.7, 0) um, driven by two ``INVx1`` with a 171 ps slew::

    397.2  u_copy1/u_seq.s0_row_ok[2]$_DFF_P_/CLK
    674.6  u_copy1/rebuffer5268/Y (INVx1_ASAP7_75t_SL)
    758.9  scan_out[22] (out)
    -18.2  slack (VIOLATED)

Each change was laid out to the end and the pair rebuilt on it, then timed flat at every corner:

.. list-table::
   :header-rows: 1

   * - run
     - gate order and layout constraints
     - cells
     - hold buffers
     - macro setup SS (ps)
     - macro hold SS / FF (ps)
     - pair flat setup SS (ps)
   * - ``gcal2i``
     - south to north
     - 87,113
     - 5,799
     - +8.2
     - +25.4 / +7.4
     - -18.2, ``scan_out[22]``
   * - ``gcal2j``
     - every second gate north, the rest back south
     - 90,886
     - 9,419
     - -5.5
     - +13.1 / +7.9
     - not built
   * - ``gcal2k``
     - south to north, the southernmost gate last
     - 87,231
     - 6,241
     - +2.3
     - +26.2 / +8.4
     - -15.5
   * - ``gcal2l``
     - north to south
     - 87,704
     - 6,109
     - +6.1
     - +25.5 / +10.6
     - -10.1, ``res_in_valid``; scan outputs +24.1
   * - ``gcal2m``
     - south to north, scan outputs 150 ps inside the period
     - 89,408
     - 8,142
     - +5.7
     - +26.3 / +7.9
     - -15.9, ``vis_out_data[92]``; scan outputs +83.4
   * - ``gcal2n``
     - north to south, scan outputs 150 ps inside
     - 87,915
     - 6,710
     - +2.2
     - +17.2 / +9.0
     - not built
   * - ``gcal2o``
     - north to south, scan outputs 150 ps inside, streams 40 ps
     - 86,781
     - 5,395
     - +15.8
     - +19.1 / +8.7
     - +4.6, ``vis_out_data[97]``; scan outputs +102.5

The order of the gates moves the links between gates onto other pairs of branches, and the hold buffers
followed it from 5,799 to 9,419, so the order was kept close to ``gcal2i``'s and reversed rather than
interleaved. Taken from north to south, the chains end at the southernmost gate near their pins, and the long
wire moves to the scan input, which the func mode bounds against the later clock of the first flop. That
cleared the scan outputs (``gcal2l``) but uncovered the stream ports, 10 to 16 ps short: the layout keeps
20 ps of stream margin for the pair's port buffers and wire, and in the pair the input buffer alone takes
22.6 ps at SS on ``res_in_valid``. Release 2.0 therefore lays out under constraints of its own,
``constraints/gcal2_flow.sdc``: the stream ports 40 ps and the scan outputs 150 ps inside the specification's
budgets. Sign-off still times the macro against ``constraints/gcal_func.sdc``. ``gcal2o`` is the layout of
release 2.0 from commit ee84cb3 on; the dev build at that commit and ``release23`` repeated its final DEF line
for line.

The pair's own stages after its floorplan did not follow new copy views in these runs, since their stamps
held only the floorplan, whose content the unchanged outline kept. So the flat figures of ``gcal2l`` to
``gcal2o`` in the table were taken on the pair placed and routed for ``gcal2i``'s views. Those stamps now
hold the views too (``doc/design_review.rst``, ER3-17). Rebuilt on ``gcal2o``'s views, the pair's flat
timing gives::

    flat: ss setup WNS 20.5 ps, hold WNS 27.5 ps over the whole pair
    flat: tt setup WNS 77.2 ps, hold WNS 15.8 ps over the whole pair
    flat: ff setup WNS 129.2 ps, hold WNS 8.7 ps over the whole pair

Note that the margins hold for the pair's clock tree only. A chip that puts a longer tree before the copies
must time the scan outputs in func mode against its own insertion, or give them the shift mode's budget.

Equivalence against release 1.2
-------------------------------

The first job compared 1.2's patched RTL with 2.0's synthesized netlist in one piece, each clock gate read as
the enable of its registers. In ``release21`` it ended INCONCLUSIVE at its budget of 1,200 s, with 5,051
registers unpaired: registers that 2.0 clocks through gates of their own on the free clock, where 1.2 holds
them behind its unit gate with a multiplexer. The same comparison of the two RTLs, flat, also ended
INCONCLUSIVE, after 1,800 s. The check now runs unit by unit (``gcal2-equivalence-1.2``): each of the eight
units under a wrapper with 1.2's ports, where the lanes and the update unit take their clock from a gate on
``free_clk`` and ``gate_enable`` in both releases as at the top, and the top's own wiring twice, once with
2.0's new unit ports unread and once with the gated units clocked through them. On the build of
``release22``, from a checkout of commit ae6cc2a, all ten jobs end EQUIVALENT in 83 s on four threads::

    top      exit 0  EQUIVALENT           6 s
    topgate  exit 0  EQUIVALENT           9 s
    regs     exit 0  EQUIVALENT           1 s
    load     exit 0  EQUIVALENT           2 s
    visbuf   exit 0  EQUIVALENT           1 s
    bcast    exit 0  EQUIVALENT           0 s
    seq      exit 0  EQUIVALENT           1 s
    lane     exit 0  EQUIVALENT           1 s
    update   exit 0  EQUIVALENT          25 s
    result   exit 0  EQUIVALENT           1 s

Copies of the 2.0 RTL with one wrong gate enable each gave NOT-EQUIVALENT, with the changed gate named: the
lane's ``u_out_wpp_gate`` without ``entry_last``, the update unit's ``u_context2_gate`` on the wrong phase
bit, and the register file's ``u_ratio_gate`` without ``apb_rst``. The lanes' ``gate_enable`` tied to the
update unit's enable at the top passed ``top``, which leaves that port unread, and left ``topgate``
INCONCLUSIVE after 900 s, so it is not passed but gives no counterexample either.

What the check leaves open: the whole-design claim follows from the unit and top jobs by composition, which is
an argument rather than one run. The candidate takes the 2.0 RTL's x bits as 0 (case defaults and reads past
the end of three arrays, which 1.2 has too), so the proof covers that choice alone. The 20 SRAM clock gates,
``test_mode`` or ``scan_en`` at 1, glitches and crossings are not compared. The 2.0 netlist is tied to the
2.0 RTL by ``gcal2-equivalence-final``.

The utilization at the floorplan is 64.02% of 1.2's core in ``release23`` (64.10% in ``gcal2e``), 2.0 points
under the 66% that sized the outline,
and the floorplan check prints it as OPEN with its row in ``signoff/pending``.
