Testbench against the first RTL
===============================

The first run of the eight testbench runs (``signoff run --only bench``) failed seven of them. In each, the first
owned channel after a configuration that changed COPIES gave no result and was not counted::

    ERROR 14514.730 ns core cycle 19615: res_out: expected chan 1001 ant 0 ... (case rand0), seen chan 1004 ant 0

The load port rebuilds its ownership tables in 96 cycles after COPIES changes and captures nothing meanwhile, but
STATUS.CAPTURE already read 1, and the testbench starts the stream when it does. STATUS.CAPTURE now rises only
once the tables match the taken COPIES. After the fix all eight runs passed, and the workload run printed
``FIGURE iteration_cycles 1052`` and ``FIGURE channel_overhead_cycles 164``.

Mutant survivors
================

The sign-off draws 30 mutants over all modules and 20 more in control logic for each bench, and a mutant
survives when every run of the bench still passes. The macro's run ``mut0`` left four survivors and the pair's
run ``mut1`` left eight. Each was read against the RTL and the two specifications. Where the specification
fixes what the mutant changes, the pair's ``regs`` run now tests it. Survivor 91 of the macro changes a
cycle that the design specification now fixes, and the macro's new ``iteration`` run catches it (see "Runs
added to the macro's testbench" below). The macro's other three survivors change no result.

.. list-table:: Mutant runs, ``signoff run --only design,bench,coverage,mutants -j 4`` (pair without coverage, ``mut5`` without design)
   :header-rows: 1

   * - run
     - bench
     - all
     - control
     - survivors
     - time
   * - ``mut0``
     - macro, before
     - 29 of 30
     - 17 of 20
     - 7, 91, 104, 111
     - 7 min 22 s
   * - ``mut1``
     - pair, before
     - 26 of 30
     - 16 of 20
     - 6, 8, 10, 29, 92, 96, 97, 98
     - 10 min 45 s
   * - ``mut2``
     - macro, after
     - 29 of 30
     - 17 of 20
     - 7, 91, 104, 111
     - 8 min 9 s
   * - ``mut3``
     - pair, after
     - 30 of 30
     - 18 of 20
     - 92, 96
     - 8 min 3 s
   * - ``mut5``
     - macro, ten runs
     - 29 of 30
     - 18 of 20
     - 7, 104, 111
     - 8 min 56 s

Every bench run passed on the RTL in ``mut2`` and ``mut3``. The eight macro runs take 3.8 s together and the
two pair runs 1.2 s. The last lines of ``mut3`` read::

    PASS  mutants      2 of 2 items passed, 481 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table:: Survivors and their outcome
   :header-rows: 1
   :widths: 6 8 22 28 28 8

   * - number
     - level
     - mutation
     - what it changes
     - verdict
     - run
   * - 7
     - all, macro
     - ``~done_tie`` stuck at 1 in the reciprocal's rounding
     - An exact half would round up instead of to even
     - Argued equivalent. The quotient 2^(n+23) / D is never an exact half, because D times an odd number
       would have to be 2^(n+24), so D is a power of two, and then r is forced to 2^24 beside the divider.
       For D = 0 the guard bit is 0. *Placid-GCAL design specification*, "Iteration" and "Update unit"
     - ``mut2``
   * - 91
     - control, macro
     - Write bypass of the X written flag stuck at 0 (the X copy of the loop over polarizations)
     - Group 15 of round 0 waits one slot for the flag of X word 15 when Y has stopped, so an iteration with
       X alone takes 1,052 cycles instead of 1,048. Results and their order do not change
     - Caught by ``iteration``: an iteration of X alone must take 1,048 cycles, design specification,
       "Sequencer timing", and the mutant's took 1,052
     - ``mutA``, ``mut5``
   * - 104
     - control, macro
     - ``start_role`` loaded in every cycle instead of at the channel start
     - Nothing. ``last_final`` changes only when a channel ends or in reset, and ``start_role`` is read only
       while a channel runs or ends, so both forms hold the same value at every read
     - Argued equivalent. Both start each polarization in the SRAM that does not hold its results, design
       specification, "Memories"
     - ``mut2``
   * - 111
     - control, macro
     - ``context3_last`` inverted
     - Nothing. The register now toggles in every cycle between loads, and it is loaded in phase 7 and read
       in phase 11, so three toggles and the inverted read give the loaded value. Jobs come a multiple of
       four cycles apart, so no load falls in between
     - Argued equivalent. Design specification, "Dispatch" and "Update unit"
     - ``mut2``
   * - 6
     - all, copy 1
     - Bit 41 of the sticky mask of g' stuck at 0
     - g' is one LSB low when bit 41 of ``num * r`` is the only set bit below the guard and the quotient is
       even, which needs a final shift of 43 or more and 41 low zero bits. No case file has such a product
     - Caught by ``regs``: a generated channel with D = 2^33 and r = 2^24 for antennas 0 to 32 and row sums
       of 24 mod 64, solved by copy 1. Design specification, "Iteration"
     - ``mut3``
   * - 8
     - all, copy 0
     - Bit 5 of the expected word index inverted when no word is accepted
     - A valid-low cycle inside a captured channel moves the expected index by 32, so the capture is
       abandoned and gives no result. The pair sent copy 0 its channels without gaps
     - Caught by ``regs``: copy 0's channels now have valid-low gaps, which the interface allows anywhere,
       *Placid-GCAL interface*, "Visibility stream"
     - ``mut3``
   * - 10
     - all, copy 1
     - Bit 1 of the MALFORMED counter's binary value stuck at 1
     - The first event reads as 3. The pair had no MALFORMED event
     - Caught by ``regs``: a capture of copy 1 abandoned by the next word 0 must read
       ``COUNT_MALFORMED`` = 1, interface, "Status and interrupt"
     - ``mut3``
   * - 29
     - all, copy 1
     - Bit 9 of divider 5's start remainder inverted
     - r of that divider's jobs is one off when the quotient lies near a half
     - Caught by ``regs``: copy 1 now solves ``near_tie``, design specification, "Iteration"
     - ``mut3``
   * - 92
     - control, copy 1
     - Clear of the Y change sum on ``abandon`` stuck off
     - Nothing. The first antenna of every iteration starts the sum from 0, and no later job of a stopped
       polarization is alive in that channel
     - Argued equivalent. A stopped polarization's jobs are marked dead and write nothing, design
       specification, "Update unit"
     - ``mut3``
   * - 96
     - control, copy 1
     - Marking of queued X jobs as dead on ``abandon`` stuck off
     - Nothing. A job's polarization is checked again when it leaves the queue, and ``abandon`` holds until
       the channel ends, which waits for the queue to empty
     - Argued equivalent, design specification, "Update unit"
     - ``mut3``
   * - 97
     - control, copy 0
     - ``stall_q`` inverted in the STALL event
     - Every stalled cycle after the first counts instead of the start of the stall. The pair had no stall
     - Caught by ``regs``: copy 0 solves two channels while ``res_in_valid`` is held, and ``COUNT_STALL`` must
       read 1 twice during the hold and after it, interface, "Result stream"
     - ``mut3``
   * - 98
     - control, copy 0
     - Case match of the idle state inverted for the test's multiplier
     - The multiplier takes ``RATIO`` at the end of a test instead of while idle, so the first test of a
       channel uses the ``RATIO`` of the channel before
     - Caught by ``regs``: copy 0 solves one generated channel at ``RATIO`` 0, 65535 and 0, and its test of
       iteration 1 passes only at 65535. ``RATIO`` is latched per channel, interface, "Configuration", and the
       test is given in design specification, "Convergence"
     - ``mut3``

The new channels of the pair's ``regs`` run are built by the testbench, with their results at ``LIMIT`` 1
from its own iteration-1 reference, which follows the design specification's formulas. The run first checks
that this reference gives every word of ``lim1`` and ``near_tie`` as the reference model does, and that the
generated near-unit channel fails the test of iteration 1 at ``RATIO`` 0 and passes it at 65535. Each new
check was seen to fail: the results and counts on mutants 6, 8, 10, 29, 97 and 98 in ``mut3``, the reference
check on a copy of ``near_tie`` with one result bit flipped (``bad1``), and the premise check with the channel's
scale spread to 400 / 1024 (``bad2``). In ``mut3`` the runs failed like this::

    6   res_out: expected chan 11 ant 0 data 0000f9ffff7500012b000417 (case power, copy 1), seen ... 0416
    8   RATIO 0 and near-ties: results missing after 20000 cycles
    10  apb_prdata: copy 1 read of 024 expected 00000001, seen 00000003
    29  res_out: expected chan 9 ant 1 data 000b550033df0010c80030ea (case near_tie, copy 1), seen ... 30ea
    97  apb_prdata: copy 0 read of 02c expected 00000001, seen 00000002
    98  res_out: expected chan 10 ant 64 data ...01010101 (case unit_ratio_65535, copy 0), seen ...01010001

The figures of survivor 91 come from two runs outside the sign-off. ``probe91`` ran the macro's testbench on
the RTL with a monitor on the sequencer and found iterations of 1,052 cycles with both polarizations and of
1,048 cycles with X alone. ``replay91`` ran ``workload`` on the mutant: ``rand5``, whose X runs five
iterations alone, gave its first result word 20 cycles later than the RTL did, and every other channel 4 or 5.

Two points are left open. The equivalences of 7, 92, 96, 104 and 111 rest on reasoning, since the sign-off's
proof did not decide them. The pair's bench and the macro's bench now both test the power-of-two
denominators and a ``RATIO`` that changes between channels, but no mutant of the macro's draw touches the
reciprocal's sticky bits or the latching of ``RATIO``, so those checks of the macro were seen to fail only on
the altered expected words of ``bad4``.

Runs added to the macro's testbench
===================================

The macro's testbench has two more runs, ``iteration`` and ``ratio``, ten in all. Their channels are made by
the case generator and solved by the reference model, like every other case.

The ``iteration`` run measures an iteration at the ports. It solves four channels one at a time with
``res_in_valid`` low: ``lim1`` and ``lim2``, which hold the same data at LIMIT 1 and 2, then ``x_alone_10``
and ``x_alone_11``, the data of ``rand5`` at LIMIT 10 and 11. In these two, Y converges at iteration 7 and X
runs to the limit, so their solves differ by one iteration of X alone, and the run checks this from their
iteration counts and converged flags. For each channel the run takes the span from word 2079 on the input to
the status word on ``res_out``. A solve starts a fixed number of cycles after word 2079 when the sequencer is
idle, and with ``res_in_valid`` low the 65 words leave at full rate, so the difference of two spans is the
length of the added iteration. The sequencer issues in slots of a four-cycle count that starts at the core
reset, so word 2079 of each channel is sent in slot 0. Without that alignment, ``lim2`` came out 1,051 cycles
longer than ``lim1`` in run ``a1``. The run fails unless ``lim2`` minus ``lim1`` is 1,052 cycles and
``x_alone_11`` minus ``x_alone_10`` is 1,048 cycles, *Placid-GCAL design specification*, "Sequencer timing",
and it prints the second as ``FIGURE x_alone_iteration_cycles``.

The ``ratio`` run solves eight channels at LIMIT 1, each loaded while the one ahead of it is solved, and the
testbench writes each channel's ``RATIO`` during the solve ahead of it. The order is ``unit_ratio_0``,
``unit_ratio_65535``, ``unit_ratio_0``, ``power`` at 256, ``unit_ratio_65535``, ``lim1`` at 256,
``unit_ratio_0`` and ``unit_x_ratio_65535``. The unit cases have gains within 2.4% of 1 + 0j, so the test of
iteration 1 fails at ``RATIO`` 0 and passes at 65535, for both polarizations or, in ``unit_x_ratio_65535``,
for X alone. In ``power``, antennas 0 to 32 have D = 2^33 and r = 2^24, and each of their row sums leaves bit
41 of ``num * r`` as the only set bit below the guard, so the sticky bits alone round g' up. Every result
word is compared bit for bit with the reference model's.

.. list-table:: Runs of the macro's testbench, ``signoff run --only lock,design,bench -j 4`` (``a2``)
   :header-rows: 1

   * - run
     - time
   * - ``workload``
     - 0.94 s
   * - ``resets``
     - 0.35 s
   * - ``regs``
     - 0.12 s
   * - ``errors``
     - 0.63 s
   * - ``drain``
     - 0.24 s
   * - ``limits``
     - 1.52 s
   * - ``halves``
     - 0.22 s
   * - ``odd``
     - 0.56 s
   * - ``iteration``
     - 0.31 s
   * - ``ratio``
     - 0.20 s
   * - all ten
     - 5.06 s, against 3.8 s for the eight runs before

Each new check was seen to fail once. ``bad3`` ran the testbench with the expected iteration of X alone set
to 1,052 cycles, and ``bad4`` ran ``ratio`` from the build of ``a2`` on a copy of the cases with three expected
words altered: the status word of ``unit_ratio_0`` set to that of ``unit_ratio_65535``, the status word of
``unit_x_ratio_65535`` set to both polarizations converged, and the real part of g_X of antenna 0 of ``power``
set one LSB low, which is what a lost sticky bit gives. Mutant 91 failed in ``mutA`` and again in ``mut5``::

    bad3   iteration: an iteration of X alone took 1048 cycles, expected 1052
    bad4   res_out: expected chan 9 ant 64 data ...01010101 (case unit_ratio_0), seen ... 00010001
    bad4   res_out: expected chan 57 ant 0 data 00010900010b000017000376 (case power), seen ... 0377
    bad4   res_out: expected chan 121 ant 64 data ...01010101 (case unit_x_ratio_65535), seen ... 00010101
    91     iteration: an iteration of X alone took 1052 cycles, expected 1048

``mutA`` ran the mutants alone on the testbench before ``unit_x_ratio_65535`` was added, with the same
verdicts as ``mut5``. ``mut5`` also measured coverage over the ten runs::

    PASS  coverage     3 of 3 items passed, 125 s
    lines pass 99.337 % (at least 90), 1198 of 1206 covered
    branches pass 98.687 % (at least 90), 526 of 533 covered
    all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Mutants of release 2.0
======================

The sign-off of release 2.0 in run ``release21`` drew its mutants on the 2.0 RTL and ran them on the locked
bench, 1.2's testbench with its twelve runs::

    PASS  mutants      2 of 2 items passed, 1156 s
    all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Six of the drawn mutants name a clock gate or its enable in the sign-off's list (``mutants/mutants.csv``):
13 and 17 on gated clocks, and 92, 104, 107 and 112 on enables. The bench caught all six. The two survivors
are in the sequencer, in logic that release 1.2 has too, and survivor 100 changes a register that also
feeds the written flags' new gate enable.

.. list-table:: Survivors of release 2.0
   :header-rows: 1
   :widths: 6 24 36 34

   * - number
     - mutation
     - what it changes
     - verdict
   * - 100
     - ``fe_k == 4'd0`` inverted in ``first_group`` (``u_seq``)
     - The written flags of the iteration's own parity are cleared at groups 1 to 15 of round 0 instead of
       at group 0, and the written flags' clock gate opens in those cycles instead. No write-back of the
       iteration's own words reached those flags during round 0 in any run, so every result and cycle
       count stays the same
     - Not argued equivalent. A run that catches it would need a write-back of the current parity during
       round 0, which the locked bench does not make. Listed, no test added
   * - 105
     - ``lane_flush[1] == 6'd0`` stuck at 1 in ``end_now`` (``u_seq``)
     - A channel may end while the Y lanes' flush counter still runs. In every run the counter had reached
       zero long before both polarizations stopped, because a stop waits for the update unit's verdict on
       the last iteration, which comes after the last token has left the lanes
     - Not argued equivalent: the margin between the counter and the verdict is not proven for every
       configuration. Listed, no test added

The bench is locked, so neither survivor gets a new test, and neither changes the design.

The mutant run of release 2.1 (``gcal2.fn1`` on the RTL of ``gcal2p``) drew afresh on the mended RTL and
passed both items with three survivors: 99 and 104 are the mutations listed above as 100 and 105, and 7 is
``~done_tie`` stuck at 1 in the reciprocal's rounding, argued equivalent above for release 1.0. The draw
left no survivor in the register file or the load port.

The mutant runs of releases 1.0.1, 1.1.1 and 1.2.1 drew afresh on their patched sources, each against the
locked bench of its release, and passed both items. The survivors are mutations listed above for release
1.0: 7 (the reciprocal's tie) and 104 (``start_role``) in every draw, and 111 (``context3_last``) in some.
No survivor lies in the register file or the load port (runs ``mendso`` and ``mendclean``).
