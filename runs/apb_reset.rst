APB reset alone
===============

The interface says that an APB reset alone lets the capture in progress finish and then captures no
further channel, with ``STATUS.CAPTURE`` falling at that point (``doc/interface.rst``, "APB reset alone").
Releases 1.2 and 2.0 broke this in two ways. Release 2.1 mends both in ``rtl2/`` and is laid out anew with
the flow of release 2.0.

Causes
------

The register file sends each configuration set by flipping a toggle that the core synchronizes, and the
core loads the set on each change of the synchronized toggle. The APB reset puts the toggle at 0. When it
already stood at 0, after an even number of sets since the previous APB reset, the core saw no change and
kept ``ENABLE = 1`` until the set that the register file sends once the reset has ended. An owned channel
that arrived during a long APB reset was therefore captured and solved.

The load port looks up the ownership of word 0 one stage before the word is resolved. It took ``ENABLE`` and
``COPIES`` only in a cycle without a capture or a pending word, which is the same cycle in which it looked up
a word 0 that followed the last word of a capture directly, so that word was looked up with the values from
before the set. A word 0 that abandoned a capture went from capture to pending without any take at all. The
channel after the capture in progress was claimed under the old ``ENABLE`` while ``STATUS.CAPTURE``, which
follows the taken ``ENABLE``, fell.

Mend
----

* The register file passes its reset level through a two-flop synchronizer into ``core_clk`` and clears
  the core's ``ENABLE`` while it is high. The core holds ``ENABLE = 0`` by the edge at which ``irq`` falls,
  for as long as ``apb_rst_n`` stays low. The sign-off configuration lists the reset level as a synchronized
  crossing.
* The load port also takes ``ENABLE`` and ``COPIES`` in the cycle in which a word 0 reaches its check
  stage, and resolves the word in the next cycle with the taken ``ENABLE`` and with tables that match the
  taken ``COPIES``. The table lookup itself is unchanged.

Testbench
---------

``tests/config/gcal_apb_reset_tb.sv`` drives the macro at its ports (``make gcal2-apb-reset``, in the 2.0
lane of ``make check``). Case 1 holds ``apb_rst_n`` low for 300 ``apb_clk`` cycles and sends owned channel 8
inside it, after an even (1a) and an odd (1b) number of sets. Case 2 pulses ``apb_rst_n`` about 1,000 cycles
into channel A of four back-to-back owned channels, and case 2b does the same with A cut short at word 1999
so that B's word 0 abandons it. Every result word and event count is checked, and ``STATUS.CAPTURE`` is read
throughout.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - 1a
     - 1b
     - 2
     - 2b
   * - ``apb1``
     - ``rtl2/`` of 566c5f1 (release 2.0)
     - fail: channel 8 solved, 65 words
     - pass
     - fail: A and B solved
     - fail: B and C solved after A was abandoned
   * - ``apb2``
     - release 1.2 (``build/gcal_eco2/src``)
     - fail
     - pass
     - fail
     - fail
   * - ``apb3``
     - ``rtl2/`` with the mend
     - pass
     - pass
     - pass
     - pass

From run ``apb1``::

    ERROR 3442.850 ns, core cycle 4653, case 1a: result word of channel 8 antenna 0 data fffdeafffbb6fff24bfff99d left on res_out, which must carry no result
    ERROR 22221.830 ns, core cycle 30030, case 2: result word of channel 20 antenna 0 data fffdeafffbb6fff24bfff99d left on res_out, which must carry only channel 16
    apb-reset: 40817.300 ns, core cycle 55159: 59133 checks, 20 failed

From run ``apb3``::

    first CAPTURE 0 00000000 with setup edge 19816.300 ns, 3.9 apb_clk cycles after word 2079 of channel 16; 451 reads after it
    apb-reset: 40817.300 ns, core cycle 55159: 58873 checks, 0 failed

The locked testbench, its coverage and mutant runs and the four-state reset check pass on the mended RTL
with the figures of release 2.0 (iteration 1,052 cycles, 1,048 with X alone, channel overhead 164). The new
draw of mutants left three survivors: 99 and 104 are the sequencer's two listed for release 2.0 as 100 and
105, and 7 is ``~done_tie`` stuck at 1 in the reciprocal's rounding, which ``runs/bench.rst`` argues
equivalent since release 1.0 because the reciprocal's quotient is never an exact half. The unit-by-unit equivalence against release 1.2 now leaves out the register file
and the load port, which differ by design; the other six units and both top jobs end EQUIVALENT.

Layout
------

Run ``gcal2p`` laid the mended RTL out with the flow of release 2.0 unchanged. Synthesis gave 76,315 cells
and estimated a miss of 15 ps, which the layout removed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``gcal2o`` (release 2.0)
     - ``gcal2p`` (release 2.1)
   * - utilization at the floorplan
     - 64.02%
     - 64.04%
   * - flow setup / hold at SS after finish (ps)
     - +15.8 / +19.1
     - +5.3 / +26.3
   * - flow setup / hold at FF (ps)
     - +106.2 / +8.7
     - +97.5 / +10.3
   * - sign-off setup / hold (ps, ``--only slack``)
     - +25.3 / +8.0
     - +23.6 / +9.2
   * - cells, SLVT share
     - 86,781, 9.5%
     - 88,138, 7.7%
   * - clock at SS: insertion, skew, mean (ps)
     - 291.5, 29.7, 272.4
     - 309.9, 28.6, 294.2

The flow figures are tighter than the sign-off's because the flow times the stream ports 40 ps and the scan
outputs 150 ps inside the specification's budgets. The pair on these views (run ``pair6``) passes flat
timing in both modes at every corner (``runs/pair.rst``).
