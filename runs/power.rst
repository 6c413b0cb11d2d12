Power of releases 1.2 and 2.0
=============================

Release 2.0 takes 70.1 mW at TT on the sign-off workload, against 147.3 mW for release 1.2, and meets the
release's goal of at most 90 mW. Both figures are the sign-off command's, from the func mode at the typical
corner over the whole workload run (97,140 ``core_clk`` cycles of the locked testbench's ``workload`` test) on
the routed netlist with extracted parasitics, both from run ``release23`` (``make signoff`` on a clean
checkout of commit 566c5f1), whose rebuild of release 1.2 repeated the 147.3 mW of ``release13``. Every figure rests on the
SRAMs' typical-only Liberty views and is an estimate.

Release 2.1 is release 2.0 with the APB reset alone mended and laid out anew. It takes 69.8 mW in run
``release24`` (commit 7d54529), 57.9 mW in the cells and 11.9 mW in the SRAMs. The tables at the end of this
page and the picture below are of release 2.1 from ``release24``, and the text gives the figures of 2.0 from
``release23``.

Where the power went
--------------------

In release 1.2 each SRAM's view charged 1.345 pJ on every clock edge whatever ``ce_in`` did, and every SRAM
clock ran in every cycle, so the 20 SRAMs took 75.7 mW. In release 2.0 each SRAM is clocked through a gate of
its own whose enable is its ``ce``, and takes clock energy only in its access cycles, 10.1 to 26.6% of them:
the 20 SRAMs take 11.9 mW. With the SRAMs gated alone (run ``gcal2a``, ``signoff run --only power``) the
macro took 84.1 mW, with 72.1 mW in the cells.

The register gates and the chains by gate then brought the cells from 72.1 to 58.2 mW. The flip-flops take
19.7 mW against 29.8 mW,
since 88.7% of the ``core_clk`` sinks (12,839 of 14,475) now sit behind a gate that closes during the
workload, against the 60.3% behind 1.2's four gates, which stayed open in 88 to 96% of the cycles. The clock
network takes 6.9 mW against 9.6 mW although it has 886 buffers against 533, because most of them drive
gated branches. The hold buffers cost 1.03 mW against 1.08 mW (below). The layout of ``release22``, whose
chains ended far from their scan pins, took 68.8 mW; the layout constraints that keep slack for the pair
(``runs/gcal2.rst``, "Chains that end at the south edge") cost 1.3 mW of it.

By the requirements' count of 3 mW for an SRAM while accessed and 0.2 mW idle, the SRAMs take 11.1 mW in both
releases, since the accesses are the same: the sum of the 20 access shares is 2.52. On that count release
1.2 would take about 82.7 mW and release 2.0 about 69.3 mW. The goal is taken on the sign-off's count, as the
release states it and as 1.2's 147.3 mW was.

.. image:: ../doc/images/gcal2_gates.png
   :width: 640
   :alt: release 2.1, cells grey, SRAMs green, SRAM clock gates red, register clock gates yellow, spares blue

The picture marks the 20 SRAM clock gates (red), each beside its SRAM's clock pin, the 124 register clock
gates (yellow), each at the centre of its registers when it clocks 64 or more, and the 34 spare groups
(blue), on the routed layout of release 2.1 in ``release24`` (``flow/gcal2/image.py``).

Gating decisions
----------------

``runs/load_share_1_2.rst`` lists every register group of release 1.2 with 8 bits or more and the share of the
workload's cycles in which it loads, measured by ``flow/gcal2/load_share.py``: the locked bench runs on the
elaborated RTL with a counter on every flip-flop. Of 13,629 flip-flops in such groups, 7,410 hold in more
than half of the cycles. Release 2.0 gates every group with an enable that loads in fewer than half of the
cycles. The groups that load on every edge of their clock, such as the lanes' multiplier and accumulator
pipeline (88.5% and 90% of the cycles), the stream and result registers at the ports, and the register
file's read data and synchronizers, keep their clock. The table "Clock gates" below gives each gate or family
of gates with the registers behind it and the share of cycles in which it was open, from the activity of the
gate's output in ``release23``: for example the job queue's entries 1.6%, the word registers at the pin channels
21.7 to 22.5%, the broadcast's word 23.3%, the sequencer's hold registers 1.4%, the load port's tables 0.1%
and the dividers' remainders 44.2%.

Hold buffers
------------

``runs/hold_buffers_1_2.rst`` and ``runs/hold_buffers_2_0.rst`` give the hold buffers of each routed netlist by
the class of endpoint they serve, with their area and their power from the power table
(``flow/gcal2/hold_buffers.py``). ``runs/hold_buffers_2_1.rst`` gives those of release 2.1 in ``release24``:
5,889 hold buffers of 461.7 um2 and 1.08 mW, 1,278 of them on scan inputs.

.. list-table::
   :header-rows: 1

   * - class
     - 1.2 buffers
     - 1.2 mW
     - 2.0 buffers
     - 2.0 mW
   * - scan inputs
     - 4,499
     - 0.66
     - 1,258
     - 0.20
   * - flip-flop D inputs
     - 1,653
     - 0.26
     - 3,062
     - 0.68
   * - SRAM inputs
     - 1,205
     - 0.15
     - 1,075
     - 0.16
   * - all
     - 7,357 (601.7 um2)
     - 1.08
     - 5,395 (427.3 um2)
     - 1.03

Most of the hold buffers of release 1.2 served scan inputs, not the SRAMs' 50 ps of hold. In shift mode every
clock gate passes the clock, but each gate's branch has its own insertion, and a chain stitched by place alone
links flops behind different gates: the scan input of a flop whose branch comes later than its neighbour's
then needs delay. In the first layout of 2.0, with 144 gates, such links were 6,435 of 14,700 and carried 9,711
hold buffers. Release 2.0 therefore stitches each column of the die gate by gate (``runs/gcal2.rst``, "Chains
by clock gate"), and the links between gates fell to 437. The scan inputs now take 1,258 buffers against
4,499 in 1.2, and the macro 5,395 against 7,357, with hold met at every corner. The SRAM inputs take 1,075,
570 of them on the weighted-vector SRAM's write data (804 in 1.2).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``release13``)
     - release 2.0 (``release23``)
   * - insertion / skew at SS (ps)
     - 289.6 / 44.2
     - 291.5 / 29.7
   * - insertion / skew at TT (ps)
     - 212.5 / 33.6
     - 219.3 / 28.8
   * - insertion / skew at FF (ps)
     - 171.3 / 30.0
     - 179.0 / 30.5
   * - clock gates
     - 4
     - 144 (20 SRAM, 124 register)
   * - clock buffers
     - 533
     - 886
   * - clock network power (mW)
     - 9.6
     - 6.9

The figures are the own clock report's over all 14,475 ``core_clk`` sinks, the SRAM clock pins included, on the
extracted layout. How the tree of 2.0 was brought within its limits is in ``runs/gcal2.rst``.

Tables
------

.. include:: power_tables.rst
