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

A release-1.1 candidate: run ``release11``
==========================================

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
``signoff run signoff/gcal_eco1.toml --release`` was not run to its end on any build. That candidate
was therefore not released; ``release12`` below is the release.

The CI dry run of b705ed3 from a fresh clone with an empty HOME passed ``make check`` in 18 minutes 43
seconds (ECO through detailed routing, lock, design, bench and mutants of ``gcal_eco1`` included).

Release 1.1
===========

Release 1.1 is commit d3f4a9b. Run ``release12`` cloned it afresh, linked ``build/`` to an empty folder and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` with an empty ``HOME``. It rebuilt release 1.0 from the RTL to
GDS, the ECO of release 1.1 on it, the release-1.1 hand-off folder and the pair on the 1.1 views, ran the
sign-off command on each and then every own check, and ended with::

    signoff: summary
    gcal: SIGNOFF PASS gcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    gcal_eco1: SIGNOFF PASS gcal_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal_pair: SIGNOFF OPEN gcal_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record
    check-route: PASS
    check-floorplan: PASS
    check-liberty: PASS
    clock-report: PASS
    equivalence-final: PASS
    reset-x: PASS
    scan-shift: PASS
    eco1-check-route: PASS
    eco1-check-floorplan: PASS
    eco1-check-liberty: PASS
    eco1-clock-report: PASS
    eco1-equivalence: PASS
    eco1-reset-x: PASS
    eco1-scan-shift: PASS
    eco1-check-spares: PASS
    pair-flat-timing: PASS
    pair-check-seam: PASS
    signoff: every sign-off verdict and own check as required

``record`` is not applicable because ``--record`` wrote the figures; ``runs/signoff.csv`` is that record. The
whole make took 97 minutes on the machine alone.

.. list-table:: Stages of ``release12``
   :header-rows: 1

   * - stage
     - time
   * - release 1.0: synthesis to views
     - 5 min 30 s
   * - ECO: patch, synthesis, cones, netlist, place, route, finish, GDS, views, spares and hand-off folder
     - 2 min 45 s
   * - pair: synthesis, layout and GDS
     - 20 s
   * - sign-off of ``gcal`` (eight jobs)
     - 32 min
   * - sign-off of ``gcal_eco1`` (eight jobs)
     - 28 min
   * - sign-off of ``gcal_pair`` (eight jobs)
     - 23 min
   * - own checks of both releases and the pair
     - 5 min

Release 1.1
-----------

The sign-off of ``gcal_eco1`` passed every check, frozen and goals included::

    PASS  frozen       6 of 6 items passed, 329 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_iteration_cycles=1052 bench_channel_overhead_cycles=164 bench_x_alone_iteration_cycles=1048
             synth_cells=86146 die_area_um2=57868 core_area_um2=56770 cell_area_um2=14555 wire_length_um=7.4431e+05
             power_mw=147.3 period_ns=0.7407 setup_slack_ns=0.027695 hold_slack_ns=0.003729 timed_endpoints=64128
             exceptions=24 excepted_endpoints=412 max_delays_ns=0.7407 solve_128_cycles=1.3482e+05 eco_cells_added=302
    SIGNOFF PASS gcal_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/gcal_eco1.toml --release`` on the same build (eight jobs, 27 minutes, started when the
make had ended) ended in the same way, with the record check comparing the figures just written::

    PASS  frozen       6 of 6 items passed, 295 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Power and drop: 147.3 mW at TT with the workload's activity, 71.6 mW of it in standard cells and 75.7 mW in
the 20 SRAMs at their Liberty views (``power/instances.tsv`` of the run); static drop 0.38% on VDD and 0.46% on
VSS. Each SRAM counts once, at 3.77 mW, above the specification's 3 mW while accessed, so both are upper bounds.
With every SRAM at 3 mW on every cycle the macro would draw 131.6 mW.

The ECO itself, its counts, timing and clock before and after, and its frozen check are in ``eco1.rst``.

Release 1.0 in the same run
---------------------------

``gcal`` gave the figures of ``release11`` again (setup +28.1 ps, hold +7.6 ps, power 147.28 mW, drop 0.38%
and 0.46%), and every own check of 1.0 passed with the figures of ``release1``. ``make handoff-1.0`` on the
same build wrote the 1.0 views; their netlist, LEF, Liberty views at SS, TT and FF, parasitics and both SDC
files have the sizes and SHA-256 sums of ``release1``'s manifest above. The GDS has the same size and another
sum; the merge writes time stamps into it, and its contents were not compared further. Release 1.0 thus still
builds from release 1.1's commit with ``make finish gds views handoff-1.0``.

The pair
--------

The pair, built on the 1.1 views, passed every check but its port budgets, the open item of
``signoff/pending``::

    OPEN  slack        27 of 36 items passed
            fail output_setup/func/SS: -0.3412 ns (at least 0), u_copy1/res_out_data[86] to res_out_data[86]
            fail hold/func/SS: -0.30296 ns (at least 0), vis_in_data[118] to u_copy0/vis_in_data[118]
    PASS  electrical   13 of 13 items passed
    SIGNOFF OPEN gcal_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

``electrical``, which failed in ``release11`` on the copies' ``scan_en`` slew, passed: no pin over its
limit at any corner, worst slew 0.243 ns at SS. The pair drew 295.3 mW (each copy at 147.3 mW) and dropped
0.33% on VDD and 0.35% on VSS in its grid. Flat timing of both copies::

    flat: ss setup WNS 7.9 ps, hold WNS 13.5 ps over the whole pair
    flat: tt setup WNS 85.3 ps, hold WNS 10.0 ps over the whole pair
    flat: ff setup WNS 128.9 ps, hold WNS 3.6 ps over the whole pair

and the seam check passed: 64 of 64 straps meet their twins and 275 of 275 stream outputs meet their inputs.
The pair is therefore not part of the signed-off release.

Hand-off views of release 1.1
-----------------------------

``make handoff`` wrote ``build/gcal_eco1/handoff`` with this manifest::

    # gcal release 1.1 hand-off views, written by make
    # commit d3f4a9b3d98338b03008b9c54d6c46caac597fa4
    gcal.gds 164803824 ae627ac7ea38bd8b1281401d19a666f0057b01e44b6f98b61161c2a5cffa8352
    gcal.lef 114533 6e6e3f572789ce02e8d0be2654b24be800a60d031899ed64f05b725cfcccf347
    gcal.v 12385436 6157124b5b13c1436880b701277473454a66ab5a4ee698eafcb1c8b3902ecff9
    gcal_ff.lib 1737105 66b13cec08ad62d5be92f8f515491a1e7c7cfa964597ec3a82d2e44c6d49897a
    gcal_ff.spef 125971645 263ca70b13fee89ad241a89f5057757bfe214f6e0544d47eb258f203a8856b79
    gcal_func.sdc 300858 c3216d7a0615c5f6b47ac12921e8422103b3a77313ce80f8ea6c4a0c666fa77a
    gcal_shift.sdc 310750 be2453174ca11ba88f85620baa1e101f3e596bbf98850ed13b20476717f419e1
    gcal_ss.lib 1800924 644b964662aed9a6686a41e9c57388a2b42ea4a60e48307ead7328da359a92bd
    gcal_ss.spef 125971645 263ca70b13fee89ad241a89f5057757bfe214f6e0544d47eb258f203a8856b79
    gcal_tt.lib 1772957 cc94fd05f355dd8c38c44bdf038d00bd165f7b81358b7690f02d9afa0e533fc4
    gcal_tt.spef 125971645 263ca70b13fee89ad241a89f5057757bfe214f6e0544d47eb258f203a8856b79
    spares.csv 29627 1f7137d1773baa592dac051a658a8bb3fed72235707ddbd7256494af2805f1ad

The LEF equals release 1.0's, since the ports, pins, outline and blockages did not change.

Not run or still open
---------------------

* The pair is not signed off, for the reason in ``signoff/pending``; flat timing stands in.
* Hold at FF has 3.7 ps to spare in the block (3.6 ps flat in the pair), against 7.6 ps in release 1.0
  (``eco1.rst``).
* The router redrew 398 start nets whose connections the ECO did not change (``eco1.rst``).
* DRC ran on a fifth of each die's 10 um windows, as the command draws them. Eight more draws on the ECO's
  build reached 322 of the 630 windows and 68 of the 73 windows that hold the ECO's new and spare cells; the
  other five were never checked by the deck (``eco1.rst``).
* The SRAM views are typical only, so the slack through SRAM arcs, the drops and the power are estimates.
* The ECO's rebuild was not compared byte for byte with an earlier build of the same commit.

Release 1.2
===========

Release 1.2 is commit 4fe174f. Run ``release13`` cloned it afresh, linked ``build/`` to an empty folder and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` with an empty ``HOME``. It rebuilt release 1.0 from the RTL to
GDS, the ECO of release 1.1 on it, the metal-only change of release 1.2 on that, the release-1.2 hand-off
folder and the pair on the 1.2 views, ran the sign-off command on each and then every own check, and ended
with::

    signoff: summary
    gcal: SIGNOFF PASS gcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    gcal_eco1: SIGNOFF PASS gcal_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal_eco2: SIGNOFF PASS gcal_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal_pair: SIGNOFF OPEN gcal_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record
    check-route: PASS
    check-floorplan: PASS
    check-liberty: PASS
    clock-report: PASS
    equivalence-final: PASS
    reset-x: PASS
    scan-shift: PASS
    eco1-check-route: PASS
    eco1-check-floorplan: PASS
    eco1-check-liberty: PASS
    eco1-clock-report: PASS
    eco1-equivalence: PASS
    eco1-reset-x: PASS
    eco1-scan-shift: PASS
    eco1-check-spares: PASS
    eco2-check-route: PASS
    eco2-check-liberty: PASS
    eco2-clock-report: PASS
    eco2-equivalence: PASS
    eco2-reset-x: PASS
    eco2-scan-shift: PASS
    eco2-check-spares: PASS
    pair-flat-timing: PASS
    pair-check-seam: PASS
    signoff: every sign-off verdict and own check as required

The whole make took 2 hours 8 minutes (7,655 s). For part of it the machine also ran six single DRC draws of
release 1.2 at three jobs each and, from its last half hour, a dry run of the CI script, so the figure is
longer than the make alone would take. That dry run, of commit b12ebe8 from a fresh clone with an empty
``HOME`` and only the system folders on ``PATH``, passed ``make check`` in 37 minutes 47 seconds, with the
function checks, mutants included, and the layout stages of release 1.2. The closing loop of release 1.2 repeated the attempts of the trial
build: four, the fourth clean, and the final DEF equals the trial's line for line but for its header.

Release 1.2
-----------

The sign-off of ``gcal_eco2`` passed every check, frozen and goals included::

    PASS  frozen       9 of 9 items passed, 422 s
    PASS  electrical   13 of 13 items passed, 587 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=70 power_mw=147.32
             setup_slack_ns=0.027698 hold_slack_ns=0.003716 placed_cells=98788 cell_area_um2=14555
    SIGNOFF PASS gcal_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/gcal_eco2.toml --release`` on the same build (eight jobs, 29 minutes, started while the
make ran its own checks) ended in the same way, with the record check comparing the figures just written::

    PASS  frozen       9 of 9 items passed, 347 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gcal_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Power and drop: 147.3 mW at TT, 75.7 mW of it in the SRAMs at their Liberty views, and a static drop of 0.38%
on VDD and 0.46% on VSS, as in release 1.1; both are upper bounds, for the reason given there. The change,
its counts, slack before and after, clock and frozen check are in ``eco2.rst``. The clock trees are those of
1.1: ``make eco2-clock-report`` gives 289.6, 212.5 and 171.3 ps of insertion and 44.2, 33.6 and 30.0 ps of
skew at SS, TT and FF over 14,475 ``core_clk`` sinks. The Liberty views agree with the macro's own extracted
timing within 2.63%, 1.46% and 1.09% at SS, TT and FF (``make eco2-check-liberty``).

Releases 1.1 and 1.0 in the same run
------------------------------------

``gcal_eco1`` and ``gcal`` signed off with the figures of ``release12``. On the same build, ``make
handoff-1.1 handoff-1.0`` wrote the views of both releases. The 1.1 netlist, LEF, Liberty views at SS, TT and
FF, parasitics, both SDC files and ``spares.csv`` have the sizes and SHA-256 sums of ``release12``'s 1.1
manifest, and the 1.0 files those of ``release1``'s; each GDS has the same size and another sum, since the
merge writes time stamps. Releases 1.1 and 1.0 thus still build from release 1.2's commit, with ``make eco1
handoff-1.1`` and ``make finish gds views handoff-1.0``.

The pair
--------

The pair, built on the 1.2 views, passed every check but its port budgets, the open item of
``signoff/pending``: -339.5 ps setup and -302.6 ps hold at SS. ``electrical`` passed (worst slew 0.240 ns at
SS). It drew 295.4 mW (each copy at the macro's 147.3 mW) and dropped 0.33% on VDD and 0.35% on VSS in its
grid. Flat timing of both copies::

    flat: ss setup WNS 5.0 ps, hold WNS 13.4 ps over the whole pair
    flat: tt setup WNS 85.3 ps, hold WNS 9.9 ps over the whole pair
    flat: ff setup WNS 128.1 ps, hold WNS 3.6 ps over the whole pair

and the seam check passed: 64 of 64 straps and 275 of 275 stream outputs meet their twins. Setup at SS is
2.9 ps below ``release12``'s, with the pair's own layout built afresh on the new views; it is not signed off.

Hand-off views of release 1.2
-----------------------------

``make handoff`` wrote ``build/gcal_eco2/handoff`` with this manifest::

    # gcal release 1.2 hand-off views, written by make
    # commit 4fe174f2121c1409e519b96a7a87632fbefbde7c
    gcal.gds 165045906 c24bda3f85e35571d8ab39d2dd9c0f9cde9a3a3bce3bb128b1fc774c5d0a865d
    gcal.lef 114533 f77efa93a0bc27c0a52f8eb51e967b5ee638b8b84969d90c8ed9af0baf391a6b
    gcal.v 12386924 8f8cb24fdca304347cfb3eee5701c2b198b16ca9a4f01cf090c41846fefbcf43
    gcal_ff.lib 1739416 f1eaf73d21bedb37116b40f592b203f88100c28b0ed2685626a8dd8ccfdfc326
    gcal_ff.spef 127617710 2221b7595052e4242649ae0a0f6a78b46827115775efba369fdbbe186d693ff1
    gcal_func.sdc 284358 513ef6924cc2366239ce982413c86f2f05f514e03298d1728b1bc2399429b3d3
    gcal_shift.sdc 293290 822332e4ed7e8d3783939c768135c55bb3baea60de0971e0bd927265736d4a47
    gcal_ss.lib 1808799 b0693b86d49f49c4af6ec4a8d50c992a4e179148ec861788e1efc496b7c911f2
    gcal_ss.spef 127617710 2221b7595052e4242649ae0a0f6a78b46827115775efba369fdbbe186d693ff1
    gcal_tt.lib 1775442 393cdc1842e4a1e4de42f8bce1c02d1b2029fde39c3b49ed5c8fc1b6df55d518
    gcal_tt.spef 127617710 2221b7595052e4242649ae0a0f6a78b46827115775efba369fdbbe186d693ff1
    spares.csv 33729 76e98f8552d4d068f45502f274032836f57988c975c896b3f55a7221da33562a

The LEF holds the same lines as release 1.1's, with the supply pins listed first, since the release-1.2
database was read from a DEF.

Not run or still open
---------------------

* The pair is not signed off, for the reason in ``signoff/pending``; flat timing stands in.
* Hold at FF has 3.7 ps to spare in the block (3.6 ps flat in the pair), as in release 1.1.
* DRC ran on a fifth of each die's windows as drawn; seven draws on the layout of 1.2 reached 40 of the 42
  windows that its new wiring crosses, and (9, 1) and (13, 1) were never checked by the deck (``eco2.rst``).
* The SRAM views are typical only, so the slack through SRAM arcs, the drops and the power are estimates.
* No test exercises the free spares or the spare flops.

A release-2.0 candidate: run ``release22``
==========================================

Commit e4f8be5 was the first candidate for release 2.0. Run ``release22`` cloned it afresh, linked ``build/`` to an empty folder and ran
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` with an empty ``HOME``. It rebuilt releases 1.0, 1.1 and 1.2,
laid out release 2.0 from ``rtl2/`` to GDS, built the release-2.0 hand-off folder and the pair on the 2.0
views, ran the sign-off command on each and then every own check, and ended with::

    signoff: summary
    gcal: SIGNOFF PASS gcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    gcal_eco1: SIGNOFF PASS gcal_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal_eco2: SIGNOFF PASS gcal_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal2: SIGNOFF PASS gcal2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal_pair: SIGNOFF OPEN gcal_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record
    check-route: PASS
    check-floorplan: PASS
    check-liberty: PASS
    clock-report: PASS
    equivalence-final: PASS
    reset-x: PASS
    scan-shift: PASS
    eco1-check-route: PASS
    eco1-check-floorplan: PASS
    eco1-check-liberty: PASS
    eco1-clock-report: PASS
    eco1-equivalence: PASS
    eco1-reset-x: PASS
    eco1-scan-shift: PASS
    eco1-check-spares: PASS
    eco2-check-route: PASS
    eco2-check-liberty: PASS
    eco2-clock-report: PASS
    eco2-equivalence: PASS
    eco2-reset-x: PASS
    eco2-scan-shift: PASS
    eco2-check-spares: PASS
    gcal2-check-route: PASS
    gcal2-check-floorplan: PASS
    gcal2-check-liberty: PASS
    gcal2-clock-report: PASS
    gcal2-equivalence-final: PASS
    gcal2-equivalence-1.2: FAIL
    gcal2-reset-x: PASS
    gcal2-scan-shift: PASS
    gcal2-check-spares: PASS
    pair-flat-timing: FAIL
    pair-check-seam: PASS

The whole make took 2 hours 53 minutes and exited with status 2 on the two failed own checks. For part of
that time the machine also ran the first runs of the new equivalence job, the release run below and a CI
run, so the figure is longer than the make alone would take. The rebuilt final DEFs of releases 1.0, 1.1 and 1.2 equal those of ``release13`` line for line but
for the header, and that of 2.0 equals the layout ``gcal2i`` of ``runs/gcal2.rst``.

Two own checks failed. ``gcal2-equivalence-1.2`` in that commit was still the flat job of 1.2's RTL against
2.0's netlist, which had ended INCONCLUSIVE in ``release21``; it was stopped after 5 minutes, once the
unit-by-unit job of commit ae6cc2a was ready. That job, run on the same build from a checkout of ae6cc2a,
passed, all ten jobs EQUIVALENT in 83 s on four threads (``gcal2.rst``). ``pair-flat-timing`` failed at SS::

    flat: ss setup WNS -18.2 ps, hold WNS 25.4 ps over the whole pair
    scan_out[22] (output)                 740.70  758.89  -18.19 (VIOLATED)
    scan_out[5] (output)                  740.70  758.40  -17.70 (VIOLATED)

Those are the ends of chain 5 of each copy, bound in func mode to one core period from the clock edge with
the copies' insertion counted. The chains of 2.0 now run gate by gate and these two end farther from the
south edge than before. The script stops at the first corner that misses, so TT and FF were not timed. The
miss is listed in ``signoff/pending`` and is not repaired.

The macro
---------

The sign-off of ``gcal2`` passed every check, frozen and the power goal included::

    PASS  frozen       4 of 4 items passed, 403 s
    PASS  slack        42 of 42 items passed, 526 s
    PASS  power        4 of 4 items passed, 817 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_iteration_cycles=1052 bench_channel_overhead_cycles=164 bench_x_alone_iteration_cycles=1048 synth
    SIGNOFF PASS gcal2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/gcal2.toml --release`` on the same build (eight jobs, 36 minutes, beside the pair's
sign-off and the make's own checks) ended in the same way, with the record check comparing the figures
just written::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gcal2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Power at TT on the workload is 68.8 mW, 12.0 mW of it in the SRAMs at their Liberty views, against 147.3 mW
for release 1.2 (``power.rst``). The static drop is 0.32% on VDD and 0.33% on VSS. The own clock report gives
298.6, 222.9 and 185.5 ps of insertion and 50.3, 40.7 and 42.8 ps of skew at SS, TT and FF over 14,475
``core_clk`` sinks, the SRAM clock pins included. The Liberty views agree with the macro's own extracted timing within 2.14%, 1.66% and 2.96% at SS, TT and FF
(``make gcal2-check-liberty``).

The pair
--------

The pair, built on the 2.0 views, passed every sign-off check but its port budgets, the open item of
``signoff/pending``: -355.5 ps setup and -302.8 ps hold at SS. It drew 138.3 mW (each copy at the macro's
68.8 mW) and dropped 0.20% on VDD and 0.21% on VSS in its grid. The seam check passed (64 of 64 straps, 275
of 275 stream outputs meet their twins). Flat timing missed at SS on two scan outputs, as given above; across
the seam it had +231.0 ps of setup and +171.4 ps of hold.

Hand-off views of release 2.0
-----------------------------

``make handoff`` wrote ``build/gcal2/handoff`` with this manifest::

    # gcal release 2.0 hand-off views, written by make
    # commit e4f8be5636a248a645d00be302d632a71cdacbdd
    # file, bytes, SHA-256
    gcal.gds 151740748 6abd49b49face62793956673768ae8ffb1a09653acc76a2d23f52efbae9d183e
    gcal.lef 114533 6e6e3f572789ce02e8d0be2654b24be800a60d031899ed64f05b725cfcccf347
    gcal.v 10900612 da756805c6825a1fb722626cc1e500c9bbe755dbe99e80dfbb887ad0bc542f90
    gcal_ff.lib 1730227 5f1a8fc1953b4e899ec68cb20bd8d7a246ac38570d9842efbd625e9d617bff8b
    gcal_ff.spef 113863829 d19b9da48c9ca90ee354065d325cebf2c3c51ac7b4d86f78a0d71d4294c25fc5
    gcal_func.sdc 299758 5f6e2e648ff87519212288628db120179fc07fba93d63c299838fb61c4b7391f
    gcal_shift.sdc 309586 b3ad1ab0c59a53404edde9d5501d25a1a61e98cd8584937260143c8acf1cdf64
    gcal_ss.lib 1795939 960a27ed4809002b08d0e58cd197a0f38576b4c1a10c2f4e56ffed8e7fe2a797
    gcal_ss.spef 113863829 d19b9da48c9ca90ee354065d325cebf2c3c51ac7b4d86f78a0d71d4294c25fc5
    gcal_tt.lib 1760053 bac800b298add4561fdd9a77052b08da7d3a9e4c11d1f07b1b7a5277a197f12b
    gcal_tt.spef 113863829 d19b9da48c9ca90ee354065d325cebf2c3c51ac7b4d86f78a0d71d4294c25fc5
    spares.csv 34033 183c2d50e4a4c1167517501fc2905d19f5d39c37487fb9df11ae91e5bd7b0292

``make handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` still build the earlier releases' views
from this commit, each in its own build folder, since their layouts are rebuilt unchanged.

Not run or still open
---------------------

* The pair is not signed off, for the reason in ``signoff/pending``, and its flat timing misses at SS on two
  scan outputs.
* The utilization of 2.0 at the floorplan is 64.10%, listed in ``signoff/pending``.
* Hold at FF has 6.6 ps to spare in the block, above 1.2's 3.7 ps.
* DRC ran on a fifth of each die's windows as drawn.
* The SRAM views are typical only, so the slack through SRAM arcs, the drops and the power are estimates.
* No test exercises the free spares or the spare flops.

Release 2.0
===========

Release 2.0 is commit 566c5f1. Run ``release23`` cloned it afresh, linked ``build/`` to an empty folder and ran
``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` with an empty ``HOME``. It rebuilt releases 1.0, 1.1 and 1.2,
laid out release 2.0 from ``rtl2/`` to GDS, built the release-2.0 hand-off folder and the pair on the 2.0
views, ran the sign-off command on each and then every own check, and ended with::

    signoff: summary
    gcal: SIGNOFF PASS gcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    gcal_eco1: SIGNOFF PASS gcal_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal_eco2: SIGNOFF PASS gcal_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal2: SIGNOFF PASS gcal2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    gcal_pair: SIGNOFF OPEN gcal_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record
    check-route: PASS
    check-floorplan: PASS
    check-liberty: PASS
    clock-report: PASS
    equivalence-final: PASS
    reset-x: PASS
    scan-shift: PASS
    eco1-check-route: PASS
    eco1-check-floorplan: PASS
    eco1-check-liberty: PASS
    eco1-clock-report: PASS
    eco1-equivalence: PASS
    eco1-reset-x: PASS
    eco1-scan-shift: PASS
    eco1-check-spares: PASS
    eco2-check-route: PASS
    eco2-check-liberty: PASS
    eco2-clock-report: PASS
    eco2-equivalence: PASS
    eco2-reset-x: PASS
    eco2-scan-shift: PASS
    eco2-check-spares: PASS
    gcal2-check-route: PASS
    gcal2-check-floorplan: PASS
    gcal2-check-liberty: PASS
    gcal2-clock-report: PASS
    gcal2-equivalence-final: PASS
    gcal2-equivalence-1.2: PASS
    gcal2-reset-x: PASS
    gcal2-scan-shift: PASS
    gcal2-check-spares: PASS
    pair-flat-timing: PASS
    pair-check-seam: PASS
    signoff: every sign-off verdict and own check as required

The whole make took 2 hours 24 minutes (8,640 s). For about an hour of it the machine also ran a sign-off of
the same layout in the working build and the release run below, so the make alone would take less.

Releases 1.0, 1.1 and 1.2 rebuilt unchanged: the routed netlist, the LEF, the SS parasitics and the SS
Liberty view of each have the SHA-256 sums that their hand-off manifests above give. Release 2.0's final DEF
equals that of the layout ``gcal2o`` of ``runs/gcal2.rst`` line for line but for the header.

What changed since ``release22``
--------------------------------

The pair's flat timing of ``release22`` missed at SS on two scan outputs. Release 2.0 now takes the clock
gates of each chain from north to south, so that every chain ends near its scan output, and lays out under
constraints of its own that keep 40 ps at the stream ports and 150 ps at the scan outputs for the pair
(``gcal2.rst``, "Chains that end at the south edge"). The CI run after ``release22`` stopped at the pair's
layout, which had no rule for release 2.0's views outside the sign-off target, and a review of these changes
found faults in the stamps and in the new lanes of ``make check``, all fixed before this run
(``doc/design_review.rst``, ER3-11 to ER3-19).

.. list-table::
   :header-rows: 1

   * - figure
     - ``release22``
     - ``release23``
   * - routed cells
     - 87,113
     - 86,781
   * - hold buffers
     - 5,799
     - 5,395
   * - SLVT share
     - 7.4%
     - 9.5%
   * - sign-off setup at SS, hold at FF (ps)
     - +17.4 / +6.6
     - +25.3 / +8.0
   * - power at TT (mW)
     - 68.8
     - 70.1
   * - static drop VDD / VSS
     - 0.32% / 0.33%
     - 0.28% / 0.45%
   * - insertion / skew at SS (ps)
     - 298.6 / 50.3
     - 291.5 / 29.7
   * - pair flat setup at SS / TT / FF (ps)
     - -18.2 / not run / not run
     - +20.5 / +77.2 / +129.2

The macro
---------

The sign-off of ``gcal2`` passed every check, frozen and the power goal included::

    PASS  equiv        6 of 6 items passed, 233 s
    PASS  frozen       9 of 9 items passed, 336 s
    PASS  slack        42 of 42 items passed, 456 s
    PASS  power        4 of 4 items passed, 1062 s
    figures: bench_iteration_cycles=1052 bench_channel_overhead_cycles=164 bench_x_alone_iteration_cycles=1048 synth_cells=75874 die_area_um2=57868 core_area_um2=56770 cell_area_um2=13470 wire_length_um=7.2494e+05 power_mw=70.109 period_ns=0.7407 setup_slack_ns=0.025345 hold_slack_ns=0.008001 timed_endpoints=64394 exceptions=24 excepted_endpoints=412 max_delays_ns=0.7407 solve_128_cycles=1.3482e+05
    SIGNOFF PASS gcal2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/gcal2.toml --release`` on the same build (six jobs, 38 minutes, beside the pair's
sign-off, the make's own checks and, for its last eight minutes, a CI run) ended in the same way, with the
record check comparing the figures just written::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gcal2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Power at TT on the workload is 70.1 mW, 11.9 mW of it in the SRAMs at their Liberty views, against 147.3 mW
for release 1.2 (``power.rst``). The static drop is 0.28% on VDD and 0.45% on VSS. The own clock report gives
291.5, 219.3 and 179.0 ps of insertion and 29.7, 28.8 and 30.5 ps of skew at SS, TT and FF over 14,475
``core_clk`` sinks, the SRAM clock pins included. The Liberty views agree with the macro's own extracted
timing within 2.19%, 1.13% and 0.74% at SS, TT and FF (``make gcal2-check-liberty``). At the floorplan the
cells and SRAMs take 64.02% of the core, listed in ``signoff/pending``.

The pair
--------

The pair, built on the 2.0 views, passed every sign-off check but its port budgets, the open item of
``signoff/pending``: -342.4 ps setup and -314.0 ps hold at SS. It drew 141.0 mW (each copy at the macro's
70.1 mW) and dropped 0.20% on VDD and 0.21% on VSS in its grid. The seam check passed (64 of 64 straps, 275
of 275 stream outputs meet their twins). Flat timing of both copies passed at every corner::

    flat: ss setup WNS 20.5 ps, hold WNS 27.5 ps over the whole pair
    flat: ss setup through the seam, slack 278.2 ps
    flat: ss hold through the seam, slack 148.1 ps
    flat: tt setup WNS 77.2 ps, hold WNS 15.8 ps over the whole pair
    flat: ff setup WNS 129.2 ps, hold WNS 8.7 ps over the whole pair

Hand-off views of release 2.0
-----------------------------

``make handoff`` wrote ``build/gcal2/handoff`` with this manifest::

    # gcal release 2.0 hand-off views, written by make
    # commit 566c5f1c17c5aade78c5a1bf3fe50087a7c88ff2
    # file, bytes, SHA-256
    gcal.gds 151674308 b78e3a4f6515f326434ceed4de4f889d048d0f3c060c7732cdfa413c7ebe48bd
    gcal.lef 114533 6e6e3f572789ce02e8d0be2654b24be800a60d031899ed64f05b725cfcccf347
    gcal.v 10873035 ebbf0a3487cfb3c18a83061eb5c31b5e63aba040303b3bc8228b7ef56b09ae21
    gcal_ff.lib 1752615 f5ee6e26ee0ed4f9bc1cd8f0453bc690cb14d76e3f9fa5793e54757409516cbf
    gcal_ff.spef 116165909 2e7f8117f2bd4ba7a21f74cb4053c30e9e9cc0347e58d77b97f22204189adde9
    gcal_func.sdc 300578 cef7f8e3340d2f4ba3e78f981bd63471ed766bbdf691e05d5479d3adea48c97a
    gcal_shift.sdc 310426 c938afb17f89d220a73d76830054056d4e76e923e1b4112e8cb70eee3618361e
    gcal_ss.lib 1801145 6d01ad036009d39de3e4feb6077cb5645dc6496e2b1047421827a2e797fbff1c
    gcal_ss.spef 116165909 2e7f8117f2bd4ba7a21f74cb4053c30e9e9cc0347e58d77b97f22204189adde9
    gcal_tt.lib 1769468 7a236eefadf7466378a79d5bd1e54c2b2ec8d9620fc133294c5c3c7ff6ba94de
    gcal_tt.spef 116165909 2e7f8117f2bd4ba7a21f74cb4053c30e9e9cc0347e58d77b97f22204189adde9
    spares.csv 34024 f26878e7188e520c670156301e275cd25312d917dc556a0a84568590bccba0a1

``make handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` still build the earlier releases' views
from this commit, each in its own build folder, since their layouts are rebuilt unchanged.

Not run or still open
---------------------

* The pair is not signed off, for the reason in ``signoff/pending``; flat timing stands in.
* The utilization of 2.0 at the floorplan is 64.02%, listed in ``signoff/pending``.
* Hold at FF has 8.0 ps to spare in the block, above 1.2's 3.7 ps.
* The margins that release 2.0 keeps for the pair hold for the pair's tree; a chip whose tree adds more than
  about 230 ps before a copy must time the scan outputs in func mode against its own insertion.
* DRC ran on a fifth of each die's windows as drawn.
* The SRAM views are typical only, so the slack through SRAM arcs, the drops and the power are estimates.
* No test exercises the free spares or the spare flops.


Release 2.1
===========

Release 2.1 is commit 7d54529: release 2.0 with the APB reset alone mended in ``rtl2/`` (``apb_reset.rst``)
and laid out anew with 2.0's flow, and the pair timed flat in scan shift too (``pair.rst``). Run
``release24`` cloned it afresh into a folder outside the project's, linked ``build/`` to an empty folder and
ran ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` with an empty ``HOME``. It rebuilt releases 1.0, 1.1
and 1.2, laid out release 2.1 from ``rtl2/`` to GDS, built the release-2.1 hand-off folder and the pair on the
2.1 views, ran the sign-off command on each and then every own check, and ended with::

    signoff: summary
    gcal: SIGNOFF PASS gcal: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    gcal_eco1: SIGNOFF PASS gcal_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    gcal_eco2: SIGNOFF PASS gcal_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    gcal2: SIGNOFF PASS gcal2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    gcal_pair: SIGNOFF OPEN gcal_pair (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
    check-route: PASS
    check-floorplan: PASS
    check-liberty: PASS
    clock-report: PASS
    equivalence-final: PASS
    reset-x: PASS
    scan-shift: PASS
    eco1-check-route: PASS
    eco1-check-floorplan: PASS
    eco1-check-liberty: PASS
    eco1-clock-report: PASS
    eco1-equivalence: PASS
    eco1-reset-x: PASS
    eco1-scan-shift: PASS
    eco1-check-spares: PASS
    eco2-check-route: PASS
    eco2-check-liberty: PASS
    eco2-clock-report: PASS
    eco2-equivalence: PASS
    eco2-reset-x: PASS
    eco2-scan-shift: PASS
    eco2-check-spares: PASS
    gcal2-check-route: PASS
    gcal2-check-floorplan: PASS
    gcal2-check-liberty: PASS
    gcal2-clock-report: PASS
    gcal2-equivalence-final: PASS
    gcal2-equivalence-1.2: PASS
    gcal2-reset-x: PASS
    gcal2-apb-reset: PASS
    gcal2-scan-shift: PASS
    gcal2-check-spares: PASS
    pair-flat-timing: PASS
    pair-check-seam: PASS
    signoff: every sign-off verdict and own check as required

The whole make took 2 hours 30 minutes (8,997 s). For its first hour the machine also ran a whole sign-off of
the same layout in the working build, and from its second hour the CI run ``ci24``.

The clone lay outside the project's folder, so the sign-off command found no lock to compare, and every
configuration reported its lock check as not applicable. ``signoff run signoff/NAME.toml --only lock`` of
each of the five configurations then passed in the project's folder, whose locked files and limits are those
of 7d54529.

Releases 1.0, 1.1 and 1.2 rebuilt unchanged: the routed netlist, the LEF, the SS parasitics and the SS
Liberty view of each have the SHA-256 sums that their hand-off manifests above give. Release 2.1's final DEF
equals that of the layout ``gcal2p`` of ``apb_reset.rst`` line for line.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release23`` (2.0)
     - ``release24`` (2.1)
   * - routed cells
     - 86,781
     - 88,138
   * - hold buffers
     - 5,395
     - 5,889
   * - SLVT share
     - 9.5%
     - 7.7%
   * - sign-off setup at SS, hold at FF (ps)
     - +25.3 / +8.0
     - +23.6 / +9.2
   * - power at TT (mW)
     - 70.1
     - 69.8
   * - static drop VDD / VSS
     - 0.28% / 0.45%
     - 0.45% / 0.40%
   * - insertion / skew at SS (ps)
     - 291.5 / 29.7
     - 309.9 / 28.6
   * - pair flat setup at SS / TT / FF, func (ps)
     - +20.5 / +77.2 / +129.2
     - +10.9 / +79.3 / +103.3
   * - pair flat setup at SS / TT / FF, shift (ps)
     - not run
     - +429.7 / +520.7 / +571.6

The macro passed every sign-off check, frozen and the power goal included::

    PASS  equiv        6 of 6 items passed, 233 s
    PASS  frozen       4 of 4 items passed, 365 s
    PASS  slack        42 of 42 items passed, 497 s
    PASS  power        4 of 4 items passed, 794 s
    SIGNOFF PASS gcal2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``signoff run signoff/gcal2.toml --release`` on the same build (ten jobs, 29 minutes, in the clone, so with
the lock check not applicable) ended in the same way, with the record check comparing the figures just
written::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gcal2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The pair, built on the 2.1 views, passed every sign-off check but nine items of its slack, each named with its
figure in ``signoff/pending``: ``output_setup/func`` (-359.6, -209.1 and -122.0 ps at SS, TT and FF) and
``hold/func`` and ``hold/shift`` (-325.6, -246.7 and -204.5 ps). It drew 140.4 mW and dropped 0.20% on VDD and
0.21% on VSS in its grid. The seam check passed, and flat timing passed in both modes at every corner
(``pair.rst``).

``make handoff`` wrote ``build/gcal2/handoff`` with this manifest::

    # gcal release 2.1 hand-off views, written by make
    # commit 7d54529e5472e724a7dbc9c977b3034994805c32
    # file, bytes, SHA-256
    gcal.gds 149934370 6c153e7f327ba0461996289b0ab624f40b5642f31575ec925a622b01a1c2ea9e
    gcal.lef 114533 6e6e3f572789ce02e8d0be2654b24be800a60d031899ed64f05b725cfcccf347
    gcal.v 11017534 29b6c92b6dbb82c4da42a60384f0a4fe873c408de6581796ffa751b254ada7d0
    gcal_ff.lib 1738024 416e33b51ebde36374056413389eff77d2eb165c4446adaa38fc1017a7236185
    gcal_ff.spef 109410137 a63444ace01607477c172fb06f9c2ec9ac0d0c78b329646bcd223134c972f448
    gcal_func.sdc 282814 43194facf30672f59747e873c539abe3ef2833dc5b984c805ddd5f8bbd9c9c3b
    gcal_shift.sdc 291634 75ba81189b62f0b01b6a4e50979f455074af31888439b1f2124d64082150d466
    gcal_ss.lib 1803571 68026ff6b3829bfdeffd6ee3c0cc766c8de9473f5ea1bcebfc43e453da653900
    gcal_ss.spef 109410137 a63444ace01607477c172fb06f9c2ec9ac0d0c78b329646bcd223134c972f448
    gcal_tt.lib 1764706 49a64174bd186e644794de95e6c8fe81c37b3326e6b97de54b392c577c41f846
    gcal_tt.spef 109410137 a63444ace01607477c172fb06f9c2ec9ac0d0c78b329646bcd223134c972f448
    spares.csv 34040 2fd1a87e41f7dada68cc7714b6d3b35e9bf31b456fb52ceb8e3d50e872c75464

Not run or still open
---------------------

* The pair is not signed off, for the reasons in ``signoff/pending``; flat timing in both modes stands in.
* The utilization of 2.1 at the floorplan is 64.04%, listed in ``signoff/pending``.
* The lock check ran in the project's folder, not in the clone.
* The margins that release 2.1 keeps for the pair hold for the pair's tree; a chip whose tree adds more than
  about 230 ps before a copy must time the scan outputs in func mode against its own insertion.
* The equivalence against release 1.2 leaves out the register file and the load port, which differ by design.
* DRC ran on a fifth of each die's windows as drawn.
* The SRAM views are typical only, so the slack through SRAM arcs, the drops and the power are estimates.
* No test exercises the free spares or the spare flops.
