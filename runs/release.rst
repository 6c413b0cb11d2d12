Release 1.0
===========

Release 1.0 is commit de3bbc5. Run ``release1`` cloned the repository afresh, linked ``build/`` to an empty
folder and ran ``make signoff THREADS=8`` as the README gives it. It rebuilt both levels from the RTL to GDS,
built the hand-off folder, ran the sign-off command on each level and then every own check, and ended with::

    signoff: summary
    gcal: SIGNOFF PASS gcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    gcal_pair: SIGNOFF OPEN gcal_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults
    check-route: PASS
    check-floorplan: PASS
    check-liberty: PASS
    clock-report: PASS
    equivalence-final: PASS
    reset-x: PASS
    scan-shift: PASS
    pair-flat-timing: PASS
    pair-check-seam: PASS
    signoff: every sign-off verdict and own check as required

The whole make took 68 minutes. Four DRC runs of other seeds shared the machine's fifteen cores with it.

.. list-table:: Stages of ``release1``
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 15 s
   * - floorplan, grid, scan swap, first placement, stitch
     - 7 s
   * - placement with repair and reports
     - 19 s
   * - clock tree
     - 72 s
   * - global route
     - 45 s
   * - detailed route, routed ECO, finish
     - 107 s
   * - GDS merge, views at SS, TT and FF, hand-off folder
     - 81 s
   * - pair synthesis, layout and GDS
     - 22 s
   * - sign-off of ``gcal`` (eight jobs)
     - 33 min 45 s
   * - sign-off of ``gcal_pair`` (eight jobs)
     - 24 min 37 s
   * - own checks
     - 3 min 29 s

Repeatability
-------------

Every layout stage runs at eight threads. The clean rebuild gave the same synthesized netlist, the same DEF
at every stage from floorplan to finish, the same routed netlist, LEF and Liberty views, and the same pair DEF
as the working build of ``route4`` and ``pair5``, byte for byte. The GDS files differ only in the time stamps
of their library and cell records, which the merge writes; with those records left out, both GDS of each level
are the same. The sign-off command's record check compared the main figures with ``runs/signoff.csv``
(written by ``signoff4`` and ``pair5``) and passed on both levels (18 and 15 items), so no figure of the README
moved by more than 2%, and none moved at all except the pair's power, which now counts each copy at the
macro's 207.3 mW.

The macro
---------

The macro's sign-off passed every check, goals included::

    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    figures: bench_iteration_cycles=1052 bench_channel_overhead_cycles=164 synth_cells=85963 die_area_um2=57868
             core_area_um2=56770 cell_area_um2=14467 wire_length_um=7.42e+05 power_mw=207.28 period_ns=0.7407
             setup_slack_ns=0.028088 hold_slack_ns=0.00758 solve_128_cycles=1.3482e+05
    SIGNOFF PASS gcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/gcal.toml --release`` on the same build (four jobs, 56 minutes beside the other runs)
ended in the same way::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pair
--------

The pair's run failed only its port budgets, which ``signoff/pending`` lists as a fault of the sign-off
command::

    OPEN  slack        27 of 36 items passed
            fail output_setup/func/SS: -0.33989 ns (at least 0), u_copy1/res_out_data[38] to res_out_data[38]
            fail hold/func/SS: -0.30325 ns (at least 0), vis_in_data[118] to u_copy0/vis_in_data[118]
    PASS  record       15 of 15 items passed
    SIGNOFF OPEN gcal_pair (not signed off): 28 passed; open: slack

``signoff run signoff/gcal_pair.toml --release`` on the same build (six jobs, 29 minutes) passed every other
check and failed the port budgets, since the release bars allow no open item::

    FAIL  slack        27 of 36 items passed
    SIGNOFF FAIL gcal_pair (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, goals, faults

The pair is therefore not part of the signed-off release. Its item stays in ``signoff/pending`` as a fault of
the command, with flat timing standing in.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result in ``release1``
   * - router violations and SLVT share
     - 0 violations, 6.3% SLVT, flow slack +13.4 / +13.3 ps at SS and +127.3 / +6.9 ps at FF
   * - floorplan and scan
     - every item passes, 17 chains, no pin near a strap, 64 of 64 M6 straps reach both edges
   * - Liberty against extracted timing
     - SS, TT and FF pass (worst +2.62%, +1.49%, +1.04%, all on scan outputs)
   * - clock insertion and skew, extracted
     - 289.3 / 44.2 ps at SS, 212.2 / 33.6 ps at TT, 169.0 / 27.9 ps at FF
   * - equivalence of the routed netlist with the RTL
     - proved
   * - four-state reset
     - pass: 10,172 core and 750 APB cycles checked, both resets and a core reset alone in mid-solve
   * - scan shift
     - pass: a pattern and a walking one through all 17 chains (longest 903 flops)
   * - flat timing of the pair
     - setup +8.3 / +85.1 / +128.4 ps, hold +13.3 / +9.8 / +6.9 ps at SS / TT / FF
   * - seam of the pair
     - 64 of 64 straps and 275 of 275 stream pins meet at the seam

Hand-off views
--------------

``make handoff`` wrote ``build/gcal/handoff`` with this manifest::

    # commit de3bbc587d7757c3a1b7cbc0a7606e58c3bcb303
    gcal.gds 164333824 558ee248b27a3790a315d94332bce4b2165c873fb0be64664dabb94321fc3173
    gcal.lef 114533 6e6e3f572789ce02e8d0be2654b24be800a60d031899ed64f05b725cfcccf347
    gcal.v 12314507 308539c3e6d8728b12e30553836a72299b0bc1a93b4c39905a47d8f0755c699d
    gcal_ff.lib 1735310 c36c489917bc8fcb8221923522bf2d052de014182d5ac63563d3eaf7c707b160
    gcal_ff.spef 125369096 921d3c9916e01ad4792f511d6a7e980b95dcc77f57647c838f1675884f7625eb
    gcal_func.sdc 301630 8c1740e76010a2c18613405abf2e52e71aa6a08be90658236ea47642bcb77a15
    gcal_shift.sdc 311578 3c021cadf77c0a11a8542cf6639c27bd5c408367efd39cb660e03d9a674ea151
    gcal_ss.lib 1801022 42f798984e923d2eeb3ff3361c27ecfbd4a367f36ae84231646c29149b4c9d2e
    gcal_ss.spef 125369096 921d3c9916e01ad4792f511d6a7e980b95dcc77f57647c838f1675884f7625eb
    gcal_tt.lib 1772967 941b02e33e90ee6bc511309bfa0ada0723148214b370d38bdc0c3cb73d4f15ac
    gcal_tt.spef 125369096 921d3c9916e01ad4792f511d6a7e980b95dcc77f57647c838f1675884f7625eb

The three SPEF files are equal, because the kit has one set of extraction rules.

Not run or still open
---------------------

* The pair is not signed off. Its port budgets count from the clock's source edge in the sign-off command,
  because every register of the pair lies inside a copy (``signoff/pending``). Flat timing stands in.
* DRC ran on a fifth of each die's 10 um windows in each run. Further seeds on the same databases are in
  ``signoff.rst`` and ``pair.rst``, which list the seam windows that no draw reached.
* The SRAM views are typical only and state no power, so the slack through SRAM arcs, the drops and the power
  are estimates. The SRAMs have no layout in the GDS.
* The reset and scan checks run the placed netlist and the RTL without delays; no gate-level simulation with
  timing was run.

Release 1.1 candidate (not released)
====================================

Run ``release11`` cloned commit b705ed3 afresh and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It
rebuilt release 1.0, the ECO and the pair on the ECO's views, and wrote the figures of ``runs/signoff.csv``.
It ended::

    gcal: SIGNOFF PASS gcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    gcal_eco1: SIGNOFF PASS gcal_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal_pair: SIGNOFF FAIL gcal_pair (not signed off): 26 passed; failed: electrical; open: slack
    every own check: PASS (release 1.0's seven, the ECO's seven, the pair's flat timing and seam)
    signoff: FAIL

Figures of ``release11``: macro power 147.28 mW (release 1.0 database) and 147.3 mW (ECO), each SRAM counted
once at its Liberty view's power; setup +28.1 / +28.0 ps, hold +7.6 / +6.7 ps; pair power 295.3 mW.

``release1`` counted each SRAM twice: its 207.3 mW held 60 mW of configuration entries (3 mW for each of the
20 SRAMs) on top of the 75.7 mW that the SRAMs' Liberty views already give, so the figure was 60.0 mW high.

The pair failed ``electrical``: the slew on ``u_copy0/scan_en`` and ``u_copy1/scan_en`` was 0.64 ns against
0.28 ns at SS (0.55 and 0.52 ns at TT and FF). The ECO had joined the 34 new registers' SE pins to the bare
``scan_en`` port net, ahead of the port buffer, which the macro's own sign-off (its port driven by the SDC's
driving cell) passes. Commit 72c488e joins each new register's SE to its clock sibling's net instead. That
ECO was rebuilt through finish, GDS and views (flow slack +13.3 / +13.5 ps at SS, +127.2 / +3.6 ps at FF,
98,788 cells), but no sign-off run, own check or ``--release`` run has been made on it yet, and
``signoff run signoff/gcal_eco1.toml --release`` was not run to its end on any build. Release 1.1 is
therefore not released; the next step is ``make signoff`` from a clean checkout of the current main, then
the ``--release`` run of ``gcal_eco1``.

The CI dry run of b705ed3 from a fresh clone with an empty HOME passed ``make check`` in 18 minutes 43
seconds (ECO through detailed routing, lock, design, bench and mutants of ``gcal_eco1`` included).
