Placid-GCAL design review
=========================

The plan was reviewed against the requirements before design work began. Each
fault below was worked out as a concrete case through the plan and is shown by
its failing case. The plan was then fixed, and no requirement was eased.
DR-16 to DR-18 come from a second review of the reset and crossing design.

Each row names the test or run that must cover the case. A name such as
``resets`` is a testbench run (``+test=resets``). The results are kept in the
run records, and a row counts as covered only when its run has passed.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Id
     - Failing case
     - Fix
     - Covering test or run
   * - DR-1
     - A lane reads its bank once every four cycles but selects from the SRAM
       output for four cycles. The kit model drives that output unknown after
       the read cycle, so 48 of the 64 terms of each numerator are unknown. At
       ``LANES = 5`` two lanes share a bank and one output cannot hold both
       words. The broadcast's 256-bit word has the same fault
     - A 128-bit word register per lane in the SRAM pin channel, loaded by the
       lane's own read, and a 256-bit word register in the broadcast. Own SRAM
       models with plain writes, because the kit's 256x128 model ORs a write
       into the old word and a reloaded half would read old OR new
     - ``workload`` (bit-exact) and ``halves`` (one half reloaded with
       different data). ``LANES = 5`` is not run, because the testbench keeps
       the planned ``LANES = 4``
   * - DR-2
     - X converges at iteration 9 and Y at 20, so their final gains sit in
       different gain SRAMs. The next channel writes both polarizations into one
       SRAM about 100 cycles into its first iteration. With upstream results
       holding ``res_in_valid`` high, one polarization's undrained results are
       overwritten and leave with the new channel's values, unflagged
     - A role bit per polarization, a drain flag per {SRAM, polarization}, and
       a stall of any gain write into a flagged region until the drain has
       passed it
     - ``drain``, in which X and Y stop at iterations of different parity while
       ``res_in_valid`` is held high for at least 1,200 cycles. Results
       bit-exact, stall counted
   * - DR-3
     - The last round of iteration ``i`` is updated while iteration ``i + 1``
       runs. With a short boundary the broadcast reads word 15 (``w`` 60 to 63)
       before it is written and sends the previous vector. The ``E``
       accumulator restarts for ``i + 1`` while the last round still needs
       ``E`` of ``i``
     - A written flag per weighted-vector word, checked before the broadcast
       reads it. ``E`` handed to the update unit with each round's numerators
       through a hold register per polarization
     - ``odd``, whose last channel (``parity``, 9 and 16 iterations) is solved
       alone with the streams quiet, so every boundary is the shortest the
       sequencer allows, bit-exact. The sequencer's assertion that no
       weighted-vector word is read before it is written in the current
       iteration is active in this and every other run
   * - DR-4
     - A core reset alone returned the core's configuration to its defaults
       (``COPIES = 16``) and, depending on the toggle's parity, never reloaded
       it, so a copy programmed for 32 copies captured channel 19 together with
       copy 19. APB reads of core-backed registers were accepted during a core
       reset
     - The core asks for the configuration after its reset, and the register
       file sends it after its own. The load port captures nothing until that
       transfer has arrived. The core's reset state is synchronized into
       ``apb_clk`` and core-backed registers answer ``pslverr`` during a core
       reset
     - ``resets``, with each reset alone in mid-traffic with ``COPIES = 32``
       programmed beforehand, and an APB access in the first cycle after each
       reset ends
   * - DR-5
     - A synchronous reset never reaches flops behind a stopped clock gate. The
       sequencer lowers the enables in the first reset cycle, so gated units
       keep stale valid state, or unknown state from power-up, and retire it
       after the reset
     - The active reset is ORed into every clock-gate enable, and the
       specification gives a minimum reset pulse that clears the deepest gated
       pipeline
     - Four-state reset check that no control output is unknown after reset,
       and ``resets`` (reset in mid-solve, then a bit-exact solve)
   * - DR-6
     - A channel that runs to the limit of 128, or is abandoned at an even
       iteration, writes its last weighted-vector word to parity 0 up to about
       100 cycles after its last read. A half handed to the load port at once
       has the next channel's starting vector overwritten in elements 60 to 63
     - A half is released only after the last write of its channel, including
       those of the final and the abandoned iteration. An abandoned iteration
       writes nothing more once the decision has arrived
     - ``halves``, with word 0 of an owned channel in the first cycle a half is
       free, after a channel that ran to the limit of 128 and after one that
       converged at an odd iteration
   * - DR-7
     - An event lasts one core cycle (740.7 ps), and a two-flop synchronizer on
       the 10 ns ``apb_clk`` sees it with a probability of 7.4%. Binary counters
       synchronized bit by bit can read 0xFF while stepping from 0x7F to 0x80
     - Gray-coded event counters in ``core_clk`` that step at most once a
       cycle, synchronized into ``apb_clk`` under a max-delay bound, with the
       status bits and ``irq`` formed in ``apb_clk``
     - ``errors``, with a known number of overrun and malformed channels, counters
       and ``irq`` exact
   * - DR-8
     - An outline of 172 x 344 um with columns of two stacked 256x128 SRAMs
       (168 um) is 66% utilized only if the cells take 13,900 um2. At the
       estimated 10,000 um2 the 66% outline is about 163 x 326 um, too short
       for the stack
     - One row of sixteen SRAMs along the north edge, in facing pairs of the
       two halves of one polarization and bank, the lanes in the logic band
       below their pairs, the update cluster in the middle and the streams
       across the band on M6
     - Outline recomputed from the first synthesis at 66%, the floorplan check
       in CI (utilization, pin sides, macro orientation), and placed timing of
       the port paths and the SRAM read paths
   * - DR-16
     - An APB reset alone returned ``COPIES`` to 16 in mid-stream. On a chip of
       14 copies the channels with ``c mod 16`` of 14 or 15 then had no owner
       and no copy counted them, and the limit and ratio reverted as well
     - ``CTRL.ENABLE`` resets to 0 with the APB domain, and a set that
       carries ``ENABLE = 0`` changes only ``ENABLE`` in the core. After an APB
       reset alone the core stops capturing at the next channel boundary,
       ``STATUS.CAPTURE`` shows it, and a channel already captured or being
       solved keeps the ``ITER_LIMIT`` and ``RATIO`` programmed before the
       reset. Capture resumes only after software has written the
       configuration and ``ENABLE`` and ``STATUS.CAPTURE`` reads 1. Software
       changes ownership only with the stream idle. The residual case of the
       second review, a complete channel whose solve starts after the reset and
       took the reset ``ITER_LIMIT`` and ``RATIO``, is fixed by this
     - ``resets``, with a channel complete under ``ITER_LIMIT = 2`` before an
       APB reset and solved after it, bit-exact, an owned channel after the
       reset that is neither captured nor counted, and capture again only after
       ``ENABLE = 1`` and ``STATUS.CAPTURE = 1``. Releases 1.0, 1.1, 1.2 and
       2.0 still captured a channel during a held APB reset, and one more
       channel after the capture in progress, which ``resets`` does not drive.
       Releases 1.0.1, 1.1.1, 1.2.1 and 2.1 mend both, and ``rNNN-apb-reset``
       and ``gcal2-apb-reset`` cover them (``runs/apb_reset.rst``,
       ``runs/mend.rst``)
   * - DR-17
     - An asynchronous reset assertion drove the synchronous reset inputs
       untimed. A reset falling near a clock edge could reach flops in
       different cycles, or make ``vis_out_valid`` metastable toward the
       running neighbour
     - Each reset synchronizer's output passes through two plain flops of the
       same domain, and only their output drives synchronous resets and
       clock-gate enables, so assertion is timed like release
     - Timing of the reset paths in sign-off, and ``resets``
   * - DR-18
     - A reset of either domain alone created false status events and
       ``irq``. The register file's last-seen count was cleared against a
       non-zero counter, a core reset jumped the Gray counter by several bits,
       and a 16-cycle core reset (11.9 ns) could be missed by a two-flop
       synchronizer on the 10 ns ``apb_clk``
     - The core-reset indication is held until ``apb_clk`` acknowledges it.
       After either reset the register file starts event detection from the
       settled synchronized counts. It follows them during its own reset and
       takes them as 0 while the core-reset indication is up
     - ``resets``

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Id
     - Failing case
     - Fix
     - Covering test or run
   * - DR-9
     - Iteration 1 would read the previous channel's gains as its old gains
     - Iteration 1 uses the constant 1 + 0j
     - ``workload``, bit-exact first iteration after a channel with other gains
   * - DR-10
     - The 32 model words arrive in 32 cycles but the 64-bit model SRAM takes
       64 writes. Staging them would cost about 2,000 flops in every copy
     - The model words go straight into the weighted-vector SRAM as the
       starting vector, and the model SRAM is filled from there in free slots
     - ``halves``, with back-to-back channels at full rate through the model
       section, bit-exact
   * - DR-11
     - The exact convergence comparison needs more than 64 bits
     - The reference model uses Python integers
     - ``limits`` (saturated gains, ``RATIO = 0``)
   * - DR-12
     - At full stream rate an owned channel arrives every 33,280 cycles against
       solves of 136,192. ``COPIES`` of 0 or above 32, a limit of 0 or above 128,
       and ownership changed during a dump had no defined outcome
     - The *Placid-GCAL interface* gives the minimum spacing of owned
       channels and the OVERRUN outcome. Out-of-range writes answer
       ``pslverr``. Ownership changes only with the stream idle, and owned
       traffic starts once ``STATUS.CAPTURE`` reads 1, which the core raises
       only when its ownership tables match ``COPIES``. Limit and ratio are
       latched per channel
     - ``errors`` (overrun), ``regs`` (ranges), and every run, which starts
       owned traffic as soon as ``STATUS.CAPTURE`` reads 1
   * - DR-13
     - The copy counts at ``LANES`` other than 4 were not given (``LANES = 3``
       needs 19 copies, not 18)
     - A table of solve time and copy count by ``LANES`` in the specification
     - None needed
   * - DR-14
     - Defining scan shift by ``test_mode = 1`` holds every clock-gate test
       enable at 1, so the flow never repairs shift hold on gated registers
     - The flow's SDC leaves ``test_mode`` and ``scan_en`` free, and the
       sign-off modes hold them by case analysis
     - Sign-off hold in the shift mode
   * - DR-15
     - A separate clock trunk with many gated branches reached 84 ps of skew on
       ASAP7, above the 60 ps limit
     - Every gated clock net is given to the tree builder, and the skew is
       measured by the project's script
     - Skew and insertion script at every corner

Layout review
-------------

DR-19 and DR-20 come from a review of the first routed layouts and their sign-off records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Id
     - Failing case
     - Fix
     - Covering test or run
   * - DR-19
     - The floorplan modelled each strap pair 0.144 um above where the grid
       draws it and kept pins one least spacing away, where a wide strap needs
       0.072 um. The grid then cut eight M6 VSS straps short at both edges, and
       the clock tree stage moved nine stream pin pairs after placement had
       used their old place, so the abutment contract changed late
     - The floorplan takes each strap from the grid's own settings at its
       centre line and keeps every pin a track and the wide-metal spacing
       clear. The clock tree stage moves no pin and stops instead. The
       floorplan check fails on a pin near a strap and on an M6 strap short of
       either edge, and the pair's seam check on a copy strap that does not
       meet its twin
     - ``check-floorplan`` and ``pair-check-seam`` on ``route4`` and ``pair5``,
       both seen to fail on ``route3``
   * - DR-20
     - The requirement asks for a pair that routes DRC-clean across the seam,
       but sign-off's DRC draws a fifth of the pair's 10 um windows, and the
       draw of ``pair4`` held 9 of the 36 windows on the seam
     - Further draws of the pair's DRC with ``--seed`` until every seam window
       was drawn or eight seeds had run, and the macro's DRC with seeds 1 to 4
       on its final database. Windows never drawn are listed
     - ``pair5`` and its DRC seeds, ``signoff4`` and its DRC seeds
       (``runs/pair.rst``). Eight seeds reached 28 of the 36 seam windows, all
       clean; the other eight are listed there as never checked

Release 1.0 review
------------------

DR-21 to DR-23 come from a reading of release 1.0 and its sign-off records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Id
     - Failing case
     - Fix
     - Covering test or run
   * - DR-21
     - The power figure counted every SRAM twice. Of the 207.3 mW of
       ``release1``, 75.7 mW came from the SRAMs' Liberty views (clock-pin
       energy in every cycle and leakage) and another 60 mW from the
       configuration's 3 mW for each SRAM, added on top. The documents said
       that the views give no power
     - The configuration's 3 mW is gone from both macro configurations, so
       each SRAM counts once, at its view's 3.77 mW, an upper bound of the
       specification's 3 mW while accessed. The command takes no figure that
       would bring a view's power down (``macro_mw`` must be above zero), so
       the records give the standard cells' share of the same run beside it,
       to which the specification's SRAM figures add. The drop, the record
       and the README were renewed
     - Sign-off power and drop of ``gcal`` and ``gcal_eco1`` in
       ``release12`` (``runs/release.rst``)
   * - DR-22
     - Survivor 91 makes an iteration of X alone 1,052 cycles instead of the
       specification's 1,048, and no test held that figure
     - The ``iteration`` run times two channels that differ by one iteration
       of X alone, from the ports, and fails on any count but 1,048
     - Mutant 91 caught in ``mutA`` and ``mut5``; the check failed with the
       expected count set to 1,052 (``bad3``)
   * - DR-23
     - Power-of-two denominators and a ``RATIO`` that changes between channels
       were tested in the pair's bench only, so the handed-over block's own
       coverage and mutants did not stand for them
     - The ``ratio`` run of the macro's bench solves eight generated channels
       back to back with ``RATIO`` written while the channel ahead solves, and
       a channel whose rounding rests on the sticky bit of a power-of-two
       denominator
     - ``ratio`` in ``mut5``; failed on three altered result words (``bad4``)

Release 1.1 review
------------------

The LIMIT event of release 1.1 and its ECO were reviewed like the plan, from
the requirements, the plan and the change alone. ER-1 to ER-7 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Id
     - Failing case
     - Fix
     - Covering test or run
   * - ER-1
     - If LIMIT stepped on the result chain's take-over of a channel, about 500
       cycles before the status word leaves, a channel held back by
       ``res_in_valid`` would count LIMIT but not SOLVED, and a core reset in
       between would leave ``STATUS[4]`` set for a word that never left
       (medium)
     - LIMIT steps on the same enable as SOLVED, qualified by the converged
       bits of the copy's own word register
     - ``regs`` of the macro (bits 2 and 4 of ``STATUS`` never differ while a
       status word leaves) and of the pair (copy 0's count stays while its
       results are held)
   * - ER-2
     - A new counter on a gated ``core_clk`` leaf would miss the step of a
       channel that ends while the update and load clocks are stopped
       (medium)
     - Each new register takes the clock net of a start register on the same
       clock net of the patched netlist; ``u_count_limit`` joins the ungated
       leaf of ``u_count_overrun``
     - The ECO's netlist report, and the sign-off equivalence, which compares
       every register's clock (``eco1a``)
   * - ER-3
     - Spare flops off the chains break the rule that every flop outside the
       reset synchronizers is on a chain, and spare cells serve no function
       (medium)
     - The ECO requirement asks for spare cells, so they stay. The plan states
       both exceptions ("ECOs and spare cells"), and the floorplan check takes
       ``spare_*`` off the chain count by name
     - ``eco1-check-floorplan``, which fails without the exception
   * - ER-4
     - The fifth counter's Gray bits form a crossing that the 1.0
       configuration does not list (low)
     - ``signoff/gcal_eco1.toml`` lists ``u_regs.u_count_limit.gray_q`` with
       the other counters, under the same one-period bound
     - Sign-off crossings of ``eco1a``
   * - ER-5
     - SOLVED and LIMIT of one channel cross in different synchronizers, so a
       read can see one without the other (low)
     - The interface states that they can appear one ``apb_clk`` cycle apart,
       in either order
     - None. In simulation both bits always arrive in the same cycle, as
       ``regs`` checks, so the one-cycle split is stated, not tested
   * - ER-6
     - The name LIMIT is also the symbol of the latched iteration limit (low)
     - None. The requirement names the event LIMIT; the interface calls it the
       LIMIT event and the register ``COUNT_LIMIT``, and a polarization that
       converges at the limit is not counted
     - ``limits`` and ``ratio`` counts against the expected converged flags
   * - ER-7
     - The change gave the utilization as 66%, the floorplan's start; the
       routed 1.0 macro is at 69.7% of the core (low)
     - The ECO's record gives the area and utilization before and after
     - ``runs/eco1.rst``: 69.7% before, 69.9% after

The review also worked these cases, which held, each with its covering run:
all four combinations of the converged flags (``ratio``, ``iteration``), no
count for forwarded status words (pair ``regs``), wrap from 255 to 0 with the
sticky bit and ``irq`` (``wrap``), a clear in the same cycle as the event and a
read while the count steps (``regs``), a core reset alone, an APB reset alone
and both together (``resets``, ``regs``), the register map at 0x030, 0x034 and
``IRQ_ENABLE`` 31 and 32 (``regs``, ``errors``), the new clock loads against
insertion and skew (``eco1-clock-report``), the chain order of the new
synchronizers (``eco1-check-floorplan``, ``eco1-scan-shift``) and the area and
cell budgets (``runs/eco1.rst``).

Release 1.2 review
------------------

``IRQ_STATUS`` of release 1.2 and its metal-only change were reviewed like the plan, from the requirements,
the plan and the change alone, on a first layout of the change. ER2-1 to ER2-5 are its faults; ER2-6 and ER2-7
come from a reading of release 1.1 before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Id
     - Failing case
     - Fix
     - Covering test or run
   * - ER2-1
     - The bench of 1.2 was still that of 1.1: it expected ``ID`` 0x47434C02 and an error at 0x034, and no
       check read ``IRQ_STATUS``, so a fault in the new logic would pass (high)
     - The testbench patch of 1.2 adds ``irq_status`` and the new ``ID``, and moves the probe of an unmapped
       address to 0x03C (0x038 in the pair's bench)
     - ``irq_status`` and ``regs`` in ``release13``; the test failed on three altered register files
   * - ER2-2
     - The accepted read of 0x034 drove six gates over 260 um from one NOR2, 56 fF against a 46 fF limit and
       over 517 ps of transition against 320, and two start nets that the change extended broke the limit
       too; the flow checked neither (high)
     - The mapping reuses start logic, counts each driver's reach, buffers wide and long nets with BUF spares
       and takes the two groups beside the register file; ``eco.tcl`` fails on any pin of a changed net over
       320 ps, and the closing loop leaves the spares behind it free
     - Sign-off electrical of ``gcal_eco2`` in ``release13``; the check failed in three attempts first
   * - ER2-3
     - ``eco.tcl`` appended to a stale ``eco_shift.rpt``, whose first line showed a 695 ps setup miss of an
       earlier layout (low)
     - Both reports are deleted before the stage writes them
     - ``reports/eco_shift.rpt`` of ``release13``
   * - ER2-4
     - The configuration had no ceiling on ``nets_rerouted`` (low)
     - A goal of at most 70: one new net for each of the 37 spares used and the 33 start nets that gain or lose
       a pin
     - Sign-off goals of ``gcal_eco2`` in ``release13`` (70)
   * - ER2-5
     - The interface gave no clearing sequence: a handler that read 0x04 from ``IRQ_STATUS`` and then wrote
       0x1F to ``STATUS`` would clear an event that fired in between, unseen; nor did it say that the pair's
       handler reads both copies (low)
     - The interface tells software to write back the value read from ``IRQ_STATUS`` and to read it in each
       copy
     - None, a documentation fault
   * - ER2-6
     - Hold at FF fell from 7.6 to 3.7 ps in release 1.1, on the scan input of
       ``u_sync_count.sync_q[5]``, whose ``apb_clk`` leaf took 24 of 1.1's registers (medium)
     - The change adds no register or clock load, and none of its six registers is on that leaf; hold at FF
       is 3.7 ps on the same path
     - Sign-off slack of ``gcal_eco2`` in ``release13`` (``runs/eco2.rst``)
   * - ER2-7
     - The list of spares gave groups and their boxes, but a metal-only change needs each spare's name, type,
       place and state (medium)
     - ``doc/spares.rst`` and the hand-off's ``spares.csv`` list every spare with its place, orientation,
       group, state and the net it drives, generated from the 1.2 layout
     - ``eco2-check-spares`` in ``release13``; it failed on a copy with one state changed

The review also worked these cases, which held, each with its covering run: every address, write, select,
enable and reset case of the new decode against the patched RTL (a model of the first map's gates over 99,328
cases, and the equivalence of the routed netlist in ``release13``), the error flag's 1.1 next state at 0x034,
the ``ID`` term, reads of 0x034 in core reset and ``COUNT`` errors then (``irq_status``), ``apb_prdata`` 0
outside the access phase (``regs``), unchanged cells, fill, scan connections and upper layers (sign-off
frozen), connectivity through a branch's joining pin (sign-off routing and LVS), and the tie of every free
spare input (``eco2-check-spares``).

Release 2.0 review
------------------

The clock gating of release 2.0 was reviewed like the plan, from the requirements, the plan and the change
alone, on the RTL of the change and its first full layout. ER3-1 to ER3-6 are its faults; ER3-7 to ER3-9 come
from a reading of release 1.2 before the change, and ER3-10 from a CI run during it. ER3-11 and ER3-12 come
from the CI run and the pair's flat timing after ``release22``, and ER3-13 to ER3-19 from a review of the
change that answered them (the order of the chains, release 2.0's layout constraints and the lanes of
``make check``), given the requirements, the plan and that change alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Id
     - Failing case
     - Fix
     - Covering test or run
   * - ER3-1
     - The power goal counts each SRAM at its Liberty view, which charges every clock edge. By the
       requirements' count of 3 mW while accessed and 0.2 mW idle, the SRAMs take about 11.1 mW in both
       releases, since their accesses are the same, so release 1.2 would already be near 83 mW; and the SRAM
       gates alone (84.1 mW in ``gcal2a``) meet 90 mW, so the goal does not test the register gates (high)
     - The goal stays as the release states it, on the sign-off's count, the one that 1.2's 147.3 mW was
       taken on. ``runs/power.rst`` gives both counts, and the cells' power of 1.2, of the SRAM gates alone
       and of the whole of 2.0, so that the register gates' own share is shown
     - Sign-off power of ``release13``, ``gcal2a`` and ``release22`` (``runs/power.rst``)
   * - ER3-2
     - The equivalence of 2.0 against 1.2 left ``test_mode`` free: with it high every 2.0 gate is open, and a
       register that 1.2 holds behind a multiplexer, such as ``u_regs.ratio_q``, loads, so the job could not
       pass (high)
     - The job holds ``test_mode`` low with ``scan_en``, as the func mode does
     - ``gcal2-equivalence-1.2``; a reduced case of one held register failed with ``test_mode`` free
   * - ER3-3
     - 62 of the 141 gates stood behind the gate of the lanes, the update unit or the load pipeline, so their
       registers had two gates and two trees above them; insertion at SS rose to 363.8 ps, with a latest late
       arrival of 388.7 ps against the 380 ps limit (medium)
     - Those gates take the free clock with their unit's enable ANDed into their own; 306.0 ps, latest late
       arrival 329.2 ps, in ``gcal2g``
     - Clock report of ``release22`` at SS, TT and FF
   * - ER3-4
     - Every gate's test enable is ``test_mode``, so every gate passes the clock in capture too, and a
       stuck-at fault on a gate's enable, such as that of ``u_load.u_hit_gate``, cannot be seen by scan;
       in 1.2 the same condition selected a hold multiplexer that scan could observe (low)
     - None. The plan ties every gate's test enable to ``test_mode``, and the plan now states that the gates'
       enables are not observed by scan. The project has no ATPG run that would give the coverage lost
     - None
   * - ER3-5
     - The plan still said that gates stop only the lanes, the update unit and the load pipeline, and that
       the active reset is ORed into every enable, while 2.0 ANDs the reset's complement into the enables of
       groups that hold through a reset (low)
     - The plan states 2.0's gates, their enables and reset rule, the SRAM gates and the tree
     - None, a documentation fault
   * - ER3-6
     - The reason given for leaving the SRAM gates out of the equivalence said that an SRAM does nothing on an
       edge with ``ce`` low, but the kit's model drives ``rd_out`` unknown then; 2.0 holds the last word
       instead, and no check but the bench shows that every reader takes ``rdata`` only after its own read.
       The locked bench cannot see a stale read as unknown on 2.0 (low)
     - The reason is corrected in ``tools/sram_clocks.py`` and the plan. Assertions at each reader would be a
       bench change, and the bench is locked, so they are not added; this stays a known weakness
     - The bench's twelve runs in ``release22``; a run of both releases side by side in one testbench,
       outside the project, with no difference at any port in 11 tests
   * - ER3-7
     - Two windows of the 1.2 change, (9, 1) and (13, 1), had never been drawn by the sign-off's DRC, so 212
       new shapes were checked by the router alone (medium)
     - Further draws of the sign-off's DRC on the 1.2 layout, seeds 7 to 37: seed 8 reached (13, 1) and seed
       37 reached (9, 1). The platform's deck on both windows of 1.2 and 1.1 finds two new markers in each,
       all M4.S.5, a rule that the start windows break too
     - ``eco2drc8`` and ``eco2drc37``, ``flow/eco2/drc_own.py`` (``runs/eco2.rst``)
   * - ER3-8
     - CI had been timed only beside a sign-off, at 37 min 47 s (medium)
     - ``make check`` runs its steps in three lanes side by side: the function checks, release 1.0 with its
       changes, and release 2.0 with the pair. The CI script on a fresh clone of commit 566c5f1 with an
       empty ``HOME`` passed in 22 min 39 s, its longest lane being the function checks (22 min 28 s); a
       six-job sign-off run shared the machine for the first eight minutes
     - Run ``ci23`` (``README.rst``, "How to build and test")
   * - ER3-9
     - Only one group of 1.1's spares lay within reach of the register file's small gates, and the change of
       1.2 needed reused decodes, seven buffers and four attempts (medium)
     - 2.0's 34 groups stand at k-means centres of each unit's flops, with cells of two to six times 1.1's
       drive; the median distance from a register-file flop to the nearest group falls from 21.9 to 5.0 um,
       the largest from 33.7 to 18.8 um (4.6 and 11.1 um on the layout of ``release22``)
     - ``gcal2-check-spares`` in ``release23`` (``doc/spares.rst``), ``make gcal2-spare-reach``
   * - ER3-10
     - The CI run of commit fbc74d4 rebuilt release 1.2 with another netlist than its sign-off: the spare
       mapping took a wide decode for the APB setup term, because its random patterns came out in another
       order in that process, and the routed netlist's equivalence ran out of its hour (high)
     - The mapping reads cell inputs in sorted order and takes a start net only once it equals the term
       over every value of the term's signals; its four attempts give 1.2's released map again
     - ``flow/eco2/test_spares_map.py`` in ``make check``; ``eco2-equivalence`` in ``release22``
       (``runs/eco2.rst``)
   * - ER3-11
     - The CI run of commit 7a96272 stopped after 49 minutes at the pair's layout, because no rule outside
       the sign-off target built release 2.0's views (high)
     - The pair asks release 2.0's make for its views and GDS
     - Lane 2.0 of ``make check`` on a fresh folder (``release.rst``, CI)
   * - ER3-12
     - The pair's flat timing missed at SS by 18.2 ps on ``scan_out[22]`` and ``scan_out[5]``: the chains
       took their gates south to north and ended 140 um from their pins, and the pair's tree adds about
       100 ps of insertion before the copies' (high)
     - The chains take their gates north to south, and release 2.0 lays out with the stream ports 40 ps and
       the scan outputs 150 ps inside their budgets (``gcal2.rst``, "Chains that end at the south edge")
     - ``pair-flat-timing`` in ``release23``
   * - ER3-13
     - The function lane of ``make check`` looked up its steps under a name of another case, ran the
       default goal and exited 0, so the check would pass without lock, bench, coverage or mutants (high)
     - The name is corrected, and a lane without steps fails
     - The lane log lists the five function runs; ``make check-lane-function CHECK_LANE_function=`` fails
       with "has no steps"
   * - ER3-14
     - The ECO source stamps named their scratch file by the shell's process number on two recipe lines,
       each in its own shell, so the stamp was never kept and the patched sources were copied again on
       every make (high)
     - Both commands run in one shell
     - A second ``make eco1-sources`` copies nothing
   * - ER3-15
     - The pair's view dependency named two targets that each started a release-2.0 make in
       ``build/gcal2``, so ``make -j`` could synthesize twice in one folder at once (medium)
     - One target starts one make for the views and the GDS
     - None beyond the lanes, which run each make with one job
   * - ER3-16
     - Release 2.0's synthesis reads its own flow constraints through the level settings, but its stamp
       hashed only release 1.0's, so a change of margin would have laid out an old netlist (medium)
     - Synthesis, floorplan and place stamps hash a level's own constraints (``LEVEL_SDC``)
     - None
   * - ER3-17
     - The pair's place, clock tree, route and finish stamps did not hash the copy's views, so a new copy
       layout with the same outline left them in place; the flat figures of ``gcal2l`` to ``gcal2o`` were
       taken on a pair placed for ``gcal2i``'s views (low)
     - Those stamps hash the view stamp. Rebuilt on ``gcal2o``'s views, the pair's flat setup is +20.5,
       +77.2 and +129.2 ps at SS, TT and FF
     - ``pair-flat-timing`` in ``release23``
   * - ER3-18
     - The 150 ps scan-output margin covers the pair's tree only. A chip that bounds the scan outputs in
       func mode as the pair does needs its insertion before a copy to stay under about 230 ps (medium)
     - None in the macro. The integration notes tell a chip team to time the scan outputs in func mode
       against its own insertion or to give them the shift mode's budget
     - None
   * - ER3-19
     - The reason given for the 40 ps stream margin named stream outputs 15 ps short, while the reversed
       chains alone missed by 10.1 ps on a stream input (low)
     - The reason in ``constraints/gcal2_flow.sdc`` gives the runs' figures
     - None, a documentation fault

The review also worked these cases, which held: every gate's enable against 1.2's load condition, reset
cycles, the first cycle after reset and kept priorities included (``gcal2-equivalence-1.2``), the reset of
every gated group with a reset (``gcal2-reset-x``), the SRAM gates' enable, which is exactly ``ce``, the test
enable of every gate and the chains of each domain (``gcal2-scan-shift``), no gate enable from the other clock
domain and ``hold_enable_q`` as data only (sign-off crossings), every gated clock from ``gcal_clkgate``, the
setup of every gate's enable on the routed layout (sign-off slack), and the rebuild of release 1.0 by the
changed scripts, whose final DEF equals that of ``release13`` but for its header (``release22``).
