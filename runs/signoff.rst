Whole sign-off runs
===================

Fourth run: SIGNOFF PASS with the outline goal
----------------------------------------------

Run ``signoff4`` was ``signoff run signoff/gcal.toml --record`` on the routed macro of run ``route4`` (commit
831dd33), whose pins stand clear of the straps (``route.rst``). The macro's limits now carry the
specification's outline goal, a die of at most 57,870 um2. It took 19 minutes on ten cores with signoff 1.6d and
ended in SIGNOFF PASS::

    PASS  every check but the six below, 28 in all, goals included
    N/A   antenna, frozen, rebuilt, levels, faults, record (16 figures written to runs/signoff.csv)
    goals: bench_iteration_cycles 1052 (at most 1064), solve_128_cycles 1.3482e+05 (at most 1.6479e+05),
           die_area_um2 57868 (at most 57870)
    figures: synth_cells=85963 placed_cells=98060 cell_area_um2=14467 power_mw=207.3 setup_slack_ns=0.028088
             hold_slack_ns=0.00758 clock_latency_ns=0.2618 clock_skew_ns=0.0438 ir_drop_pct=0.460
    SIGNOFF PASS gcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: ``signoff3`` and ``signoff4``
   :header-rows: 1

   * - figure
     - ``signoff3``
     - ``signoff4``
   * - setup slack, worst mode and corner
     - +34.3 ps
     - +28.1 ps (SS, into the broadcast SRAM's write data, an estimate)
   * - hold slack
     - +7.7 ps
     - +7.6 ps (FF)
   * - clock latency / skew
     - 261 / 35 ps
     - 262 / 44 ps
   * - static drop VDD / VSS
     - 0.37% / 0.37%
     - 0.38% / 0.46%
   * - power at TT
     - 208.4 mW
     - 207.3 mW

The setup and hold slack, the drop and the power rest on the SRAMs' typical-only views and on 3 mW stated for
each SRAM, so they are estimates. DRC ran on 126 of the die's 630 windows. The mutants check caught 29 of 30
drawn over all modules and 17 of 20 in control logic; the survivors are 7, 91, 104 and 111, each answered in
``bench.rst``.

DRC seeds on ``route4``
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's DRC runs the kit's deck on a draw of 126 of the macro's 630 windows of 10 um. Runs
``signoff run signoff/gcal.toml --only drc --seed N`` for seeds 1 to 4, each with its own output folder and
three jobs, ran on the final database of ``route4``, which ``release1`` rebuilt byte for byte. Each passed::

    seed 1  PASS  drc  3 of 3 items passed, 1427 s   (235,118 markers in 12 stock rules, not judged)
    seed 2  PASS  drc  3 of 3 items passed, 1354 s   (226,159 markers in 14 stock rules, not judged)
    seed 3  PASS  drc  3 of 3 items passed, 1552 s   (228,295 markers in 14 stock rules, not judged)
    seed 4  PASS  drc  3 of 3 items passed, 1559 s   (227,709 markers in 13 stock rules, not judged)

The window that each drawn GDS clip covers was read from the clip itself. Together with the draw of
``signoff4``, the five draws reached 276 of the 630 windows; the draws overlap far more than independent
fifths would. Of the 18 windows along each abutting edge, two on the west and two on the east were drawn. The
other 354 windows, among them 16 on each abutting edge, were never checked by the deck.

Third run: SIGNOFF PASS
-----------------------

Run ``signoff3`` was ``signoff run signoff/gcal.toml --record`` on the routed macro of run ``route3`` (commit
ac1bb63), whose grid has M5 straps of 0.312 um every 2.7 um and no SRAM vias at the supply bars' ends (see
``pair.rst`` for why). It took 24 minutes on eight cores and ended in SIGNOFF PASS::

    PASS  every check but the six below, 28 in all
    N/A   antenna, frozen, rebuilt, levels, faults, record (16 figures written to runs/signoff.csv)
    figures: synth_cells=85963 placed_cells=98084 cell_area_um2=14531 power_mw=208.4 setup_slack_ns=0.034325
             hold_slack_ns=0.007733 clock_latency_ns=0.2611 clock_skew_ns=0.0351 ir_drop_pct=0.369
    SIGNOFF PASS gcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop is 0.37% on both rails. DRC ran on 126 of the die's 630 windows, and 231,275 markers lay in
the 12 rules that stock blocks break too. The mutant survivors are the four of ``bench.rst``. Its figures
stand in ``runs/signoff.csv``.

Second run: SIGNOFF PASS
------------------------

Run ``signoff2`` was ``signoff run signoff/gcal.toml --record`` on the routed macro of run ``route2`` (commit
bd8b353, flow at eight threads). It took 43 minutes on six cores and ended in SIGNOFF PASS::

    PASS  lock, size, design, structure, placement, bench, crossings, coverage, grid, equiv, rtl, lvs,
          electrical, parasitics, slack, corners, power, gatesim, macros, routing, clocks, exceptions,
          constrained, sdc, ir, drc, mutants, goals
    N/A   antenna (the kit has no antenna rules), frozen, rebuilt, levels, faults, record (16 figures
          written to runs/signoff.csv)
    figures: synth_cells=85963 placed_cells=100038 cell_area_um2=14706 power_mw=208.3 setup_slack_ns=0.038205
             hold_slack_ns=0.0083 clock_latency_ns=0.2715 clock_skew_ns=0.0353 ir_drop_pct=0.370
    SIGNOFF PASS gcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Changes from ``signoff1``
   :header-rows: 1

   * - figure
     - ``signoff1``
     - ``signoff2``
   * - static drop, worst rail
     - 1.13% (SRAMs not counted)
     - 0.37%
   * - setup slack, worst of modes and corners
     - +33.7 ps
     - +38.2 ps
   * - hold slack, worst of modes and corners
     - +8.1 ps
     - +8.3 ps
   * - core_clk latency at SS (mean of the registers), skew
     - 
     - 271.5 ps, 35.3 ps
   * - power at TT with the workload's activity
     - 148.0 mW (SRAMs not counted)
     - 208.3 mW

The drop was fixed by the grid changes of runs ``ir2`` to ``ir4`` (``ir.rst``). The port buffers now stand at
their pins, and the layout flow keeps 20 ps of stream slack for a top, which cost nothing at sign-off. The
mutant survivors are the four argued in ``bench.rst`` (7, 91, 104 and 111). DRC ran on 126 of the die's 630
windows, as the command draws them; runs with ``--only drc --seed`` 2, 3 and 4 drew 378 more and passed too.
The pair's run ``pair3`` then found M4.W.3 and M4.S.2 markers inside the copies of ``route2``, at the SRAMs'
supply vias, which the macro's own run does not report (``pair.rst``); ``route3`` removes them.

First run
---------

Run ``signoff1`` was the first whole ``signoff run signoff/gcal.toml`` on the routed macro of run ``route1``
(commit 9f81bf8), with the pending list of the placed design still in place. It took 61 minutes on four cores.
Its verdict was SIGNOFF FAIL::

    PASS  bench        12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       15 of 15 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    FAIL  structure    5 of 6 items passed
            fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": apb_pready
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 112 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to ...
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.0671 % (at most 0.6), 7.47 mV at clkbuf_leaf_31__017157_ (149.04, 51.03)
            fail drop/VSS: 1.1307 % (at most 0.6), 7.92 mV at clkbuf_leaf_31__017157_ (149.04, 51.3)
    OPEN  record       0 of 1 items passed
    figures: synth_cells=86010 cell_area_um2=14511 power_mw=147.98 setup_slack_ns=0.033733
             hold_slack_ns=0.008118 bench_iteration_cycles=1052 solve_128_cycles=1.3482e+05

Every other failing check (gatesim, equiv, rtl, routing, antenna, power, drc, lvs, parasitics, slack, clocks)
failed only on its pending row, because the check itself passed; those rows are removed. Slack passed in both
modes at every corner (worst setup +33.7 ps, worst hold +8.1 ps). DRC ran on 126 of the die's 630 windows and found
nothing beyond the rules that stock blocks break too.

Fixes that followed:

* ``apb_pready`` is tied high by the interface specification, so it is listed under ``[[allow]]`` with that
  reason.
* Every crossing of the register file is listed with its scheme: the toggles, acknowledges and Gray counters as
  synchronizers, the held configuration words as qualified by the transfer toggle, the reset pins as resets, and
  the copy number straps as static.
* The drop rises from 0.7 mV next to an M6 strap to 7.5 mV midway between two straps, so most of it lies in the
  M5 straps, which carry the current 5.4 um to the nearest M6 strap. The M5 straps are widened from 0.12 to
  0.312 um at the same pitch (run ``ir1``). The M6 pitch stays at 10.8 um, so the stream pins keep their tracks.
* The SRAMs are counted at 3 mW each, which this run left out, so its power (148 mW) is the logic's alone.
* ``runs/signoff.csv`` is written by a run with ``--record``, which has not been made.
