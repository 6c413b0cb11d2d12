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
fixes what the mutant changes, the pair's ``regs`` run now tests it. The macro's testbench is unchanged,
because its four survivors change no result or only a cycle that the specification leaves free.

.. list-table:: Mutant runs, ``signoff run --only design,bench,coverage,mutants -j 4`` (pair without coverage)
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
     - Argued free. A solve of ``LIMIT`` iterations may take up to 1,064 ``LIMIT`` + 200 cycles,
       *Placid-GCAL interface*, "Spacing of owned channels", and the design specification gives 1,052 for
       every iteration after the first, "Sequencer timing", which the mutant also meets
     - ``probe91``, ``replay91``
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
proof did not decide them. The power-of-two denominators and the per-channel ``RATIO`` are tested in the
pair's bench only, so the macro's own bench does not cover them. The design specification gave 1,052 cycles
for every iteration after the first; it now also gives the 1,048 cycles of an iteration with X alone, which
``probe91`` measured and which no test holds.
