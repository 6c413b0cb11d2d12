APB reset mend of releases 1.0, 1.1 and 1.2
============================================

Releases 1.0, 1.1 and 1.2 have the register file and load port of release 2.0, so they share both faults of
an APB reset alone that release 2.1 mends (``apb_reset.rst``). Releases 1.0.1, 1.1.1 and 1.2.1 mend them
with one RTL patch, ``eco/gcal_mend_rtl.patch``, applied to the sources of each release, and an ECO on the
routed database of each (``flow/mend/``). The frozen RTL and scripts of 1.0, 1.1 and 1.2 are unchanged and
still rebuild their databases, which are the starts of the ECOs.

Patch
-----

The register file's part is that of 2.1: a two-flop synchronizer carries the APB reset level into
``core_clk`` and clears the core's ``ENABLE`` while it is high. The load port also takes ``ENABLE`` and
``COPIES`` in the cycle in which a word 0 reaches its check stage. Release 2.1 then checks the taken
``ENABLE`` and the tables in the pending state, which would change the next state of every register of the
capture path. The patch instead computes the ownership flag with the next states of the taken set and of the
tables' state, one cycle ahead, so that the flag already holds the decision that 2.1 makes in the pending
state. The pending state reads only that flag, so only 11 start registers take a new next state: ``ENABLE``
in the register file, and the taken ``ENABLE``, the six bits of the taken ``COPIES``, the seen flag, the
tables' ready flag and the ownership flag in the load port. The equivalence of each routed netlist with its
patched RTL covers every other register.

Testbench
---------

The APB-reset testbench now takes the register map of the release under test from ``+release=``, because
1.0 has no LIMIT event and 1.0 and 1.1 have IDs of their own. Run ``mendtb`` ran it on the sources before and
after the patch (``make rNNN-apb-reset-before rNNN-apb-reset``):

.. list-table::
   :header-rows: 1

   * - sources
     - 1a
     - 1b
     - 2
     - 2b
   * - release 1.0
     - fail (5 checks)
     - pass
     - fail (4)
     - fail (8)
   * - release 1.1
     - fail (6)
     - pass
     - fail (5)
     - fail (9)
   * - release 1.2
     - fail (6)
     - pass
     - fail (5)
     - fail (9)
   * - releases 1.0.1, 1.1.1 and 1.2.1
     - pass
     - pass
     - pass
     - pass

From release 1.0::

    ERROR 3442.850 ns, core cycle 4653, case 1a: result word of channel 8 antenna 0 data fffdeafffbb6fff24bfff99d left on res_out, which must carry no result
    ERROR 22141.910 ns, core cycle 29922, case 2: result word of channel 20 antenna 0 data fffdeafffbb6fff24bfff99d left on res_out, which must carry only channel 16

``rNNN-apb-reset-before`` passes only where the testbench fails cases 1a, 2 and 2b and passes 1b. Given the
mended sources of 1.0.1 as the release before the mend, it failed as it must::

    r101-apb-reset-before: the testbench passed on release 1.0.1
    FAIL

Layout
------

Each ECO synthesizes its patched sources with the frozen script, takes the cones of the 11 endpoints and the
two new registers from that netlist, cuts the endpoints from their old cones, sweeps 105 start cells that
then drive nothing, and places the new cells in free sites beside their logic with every start cell held.
The new registers join the clock leaf of the configuration toggle's synchronizer and are stitched into its
chain, the first stage ahead of the second. The start of 1.2.1 is the filled 1.2 layout, whose fill is taken
out and placed again by the finish stage, and whose edge keep-outs, dropped by the finish of 1.1, are restored.

Run ``mend1`` routed the three. At the flow's constraints 1.0.1 and 1.2.1 met timing after repair, and
1.1.1 stayed at -4.2 ps at SS on a start path: the core reset synchronizer's output, which the new cones of
the load port took straight from the flop, drives through five start cells to the enable of a lane's clock
gate, and the three new loads slowed it. The start path is held and repair cannot reach it (``report_checks``
on the routed database)::

         6   16.6  143.1  111.1  401.0 v u_core_reset.reset_q[1]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
         4   17.1   98.9   58.0  459.0 ^ _095113_/Y (INVx3_ASAP7_75t_SL)
    ...
                   127.3   29.5  751.2 ^ g_pol[0].u_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
    ...
                                   -4.2   slack (VIOLATED)

The route stage now looks, after the first route, for changed start nets whose start loads fail setup while
they carry new loads, and puts those loads behind a buffer of their own in the repair (run ``mend2``). It
found that net in 1.1.1 and 1.2.1, and none in 1.0.1, whose layout did not change.

.. list-table:: Flow figures after finish (``mend2``), against the start
   :header-rows: 1

   * - release
     - start setup / hold at SS (ps)
     - after routing the change, setup at SS
     - after repair, setup / hold at SS
     - hold at FF
     - cells (start)
     - SLVT
   * - 1.0.1
     - +13.4 / +13.3 (1.0)
     - -40.8
     - +8.1 / +13.3
     - +6.9
     - 98,230 (98,060)
     - 6.3%
   * - 1.1.1
     - +13.3 / +13.5 (1.1)
     - -41.9
     - +13.3 / +13.6
     - +3.6
     - 98,958 (98,788)
     - 6.2%
   * - 1.2.1
     - +13.3 / +13.4 (1.2)
     - -27.6
     - +8.9 / +13.4
     - +3.7
     - 98,956 (98,788)
     - 6.3%

Every release routed with no router or antenna violation, and no signal shape comes nearer the abutting
edges than half its layer's spacing. Its own checks passed: router and slack against the pending list,
floorplan and scan (every flop on a chain but the reset synchronizers and spares), equivalence of the routed
netlist with the patched RTL (EQUIVALENT), four-state reset, scan shift through every chain, Liberty views
against the macro (worst 2.63%, 1.49% and 1.09% at SS, TT and FF, on scan outputs) and the clock report:

.. list-table:: Clock at SS, TT and FF: insertion / skew (ps)
   :header-rows: 1

   * - release
     - SS
     - TT
     - FF
   * - 1.0.1
     - 289.3 / 44.2
     - 212.2 / 33.6
     - 169.0 / 27.9
   * - 1.1.1
     - 289.6 / 44.2
     - 212.5 / 33.6
     - 170.8 / 29.6
   * - 1.2.1
     - 289.6 / 44.2
     - 212.5 / 33.6
     - 171.3 / 30.0

Sign-off
--------

Run ``mendso`` signed off the databases of ``mend2`` in the project's folder. Releases 1.0.1 and 1.1.1 passed
29 checks and failed only ``record``, because ``runs/signoff.csv`` had no rows for the new configurations
yet. Release 1.2.1 failed ``grid``::

    FAIL  grid         6 of 7 items passed, 258 s
            fail pins: 1023728 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_10/VDD, ...

The 1.2 database was read from a DEF and holds no global connection rules, so the finish stage's
``global_connect`` tied neither the new fill nor the new cells to the supplies. The netlist stage now
restores the rules of the power grid stage where a start has none (run ``mend3``, 1.2.1 alone; the other
two starts keep their rules and their databases did not change). A second sign-off of 1.2.1 passed ``grid``
and every check up to ``power`` before it was stopped to free memory for ``mendclean``.

Run ``mendclean`` cloned commit 86767e2 afresh with an empty ``HOME``, ran ``make r101 r111 r121``, which
rebuilt releases 1.0, 1.1 and 1.2 and their mends from the RTL in 34 minutes, then the sign-off command on
each configuration with ``--record``, every own check of the three and their hand-off. The rebuilt routed
DEF, netlist, LEF and SS parasitics of each mend had the SHA-256 sums of the databases of ``mend2`` and
``mend3``. The sign-off run of 1.1.1 was killed for memory while ``ci25`` shared the machine, that of 1.2.1
was stopped once by mistake with ``mendso``'s and killed once for memory, and both ran again. Each ended in SIGNOFF PASS, with ``lock`` not applicable in a clone outside the project's folder
(``signoff run --only lock`` passed on each configuration in the project's folder) and ``record`` writing the
rows of ``runs/signoff.csv``::

    SIGNOFF PASS gcal_r101: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcal_r111: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcal_r121: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of ``mendclean``
   :header-rows: 1

   * - release
     - setup / hold (ps)
     - power at TT (mW)
     - drop VDD / VSS
     - cells added / removed
   * - 1.0.1
     - +15.4 / +7.6
     - 147.3
     - 0.38% / 0.46%
     - 275 / 105
   * - 1.1.1
     - +22.6 / +3.7
     - 147.3
     - 0.38% / 0.46%
     - 275 / 105
   * - 1.2.1
     - +25.5 / +3.9
     - 147.3
     - 0.38% / 0.46%
     - 273 / 105

Every own check of the three passed in ``mendclean`` (router, floorplan, Liberty, clock, equivalence,
four-state reset, scan shift, the APB-reset testbench after the mend and before it), and ``make
handoff-1.0.1``, ``handoff-1.1.1`` and ``handoff-1.2.1`` wrote their folders. The frozen check found no
change of ports, pins, pin order, outline or the placement of any start cell. Power and drop rest on the
SRAMs' typical views and are estimates.

Not run or still open
---------------------

* The mended releases keep the ``ID`` of their releases, so software cannot tell them apart by reading it.
* The mend of 1.0, 1.1 and 1.2 decides word 0 as 2.1 does by reasoning over the two forms of the decision;
  the testbench, run on both, and the equivalence of each layout with its own patched RTL support it, but no
  proof compares the load port of 1.0.1 with that of 2.1.
* DRC ran on a fifth of each die's windows as drawn.
