Placid-GCAL design specification
================================

Placid-GCAL solves the complex gains of the 64 antennas of a correlator, for
both polarizations of one frequency channel at a time, against a point-source
sky model. It is hardened as one ASAP7 macro, ``gcal``, that the chip places in
a row. Each copy solves the channels it owns, so that sixteen copies together
solve the 32,768 channels of every 0.25 s correlator dump. The macro runs
``core_clk`` at 1.35 GHz (740.7 ps) at SS, 0.63 V and 100 C, and its registers
sit behind an APB port on ``apb_clk`` (100 MHz, asynchronous).

The behaviour at the ports and registers is specified in the *Placid-GCAL
interface*, which you should read first. This specification covers the inside
of the macro.

The solve follows the StEFCal iteration as described in *Energy-Efficient
Approximate Least Squares Accelerator*, section 3.1, and the formats rest on
the word-length method of its section 3.2. Its approximate core (section 3.3)
is not part of this design.


The solve
---------

Formats and rounding
~~~~~~~~~~~~~~~~~~~~

Every value is a two's complement integer in units of its LSB.

.. list-table:: Formats of the solve
   :header-rows: 1
   :widths: 30 20 50

   * - Value
     - Format
     - Range and width
   * - Visibility ``V``, model ``m``, weighted vector ``w``
     - Q1.15
     - 16-bit real and 16-bit imaginary part
   * - Gain ``g``, new gain ``g'``
     - Q10.14
     - 24-bit real and 24-bit imaginary part, 1 + 0j is (16384, 0)
   * - Energy ``E``, denominator ``D``
     - 30 fraction bits
     - Unsigned, exact, E below 2^38
   * - Numerator ``num``
     - 30 fraction bits
     - 40-bit signed per part, exact
   * - Reciprocal ``r``
     - integer
     - 2^23 to 2^24, 25 bits

Two operations narrow a value. For an integer ``x`` and a shift ``s`` of at
least 1, ``RNE(x, s)`` divides by 2^s and rounds half to even::

    q = floor(x / 2^s)
    r = x - q * 2^s
    RNE(x, s) = q + 1   if r > 2^(s-1), or if r = 2^(s-1) and q is odd
              = q       otherwise

``SAT_b(q)`` clamps ``q`` to the range from -2^(b-1) to 2^(b-1) - 1. The product
of a Q1.15 value and a Q10.14 value has 29 fraction bits, and
``round16(x) = SAT_16(RNE(x, 14))`` brings it back to Q1.15. A complex product
is rounded part by part.

Iteration
~~~~~~~~~

Each polarization of a channel is solved on its own, with the visibility
matrix ``V`` of that polarization (diagonal zeroed on capture), its model
vector ``m`` and gains ``g``. The starting gain of every antenna is
``g(0) = 1 + 0j``. Iteration ``i = 1, 2, ...`` computes, for ``q`` and ``p``
from 0 to 63::

    w_q   = round16(m_q * g_q(i-1))
    E     = sum over q of (w_q.re^2 + w_q.im^2)
    num_p = sum over q of V[p][q] * w_q
    D_p   = E - (w_p.re^2 + w_p.im^2)

The numerator is a complex product without conjugation. ``E``, ``num_p`` and
``D_p`` are exact. Because ``V[p][p]`` is zero, the term ``q = p`` adds nothing
to ``num_p``. In iteration 1, ``w = m`` exactly, since
``round16(m * 16384) = m``.

The new gain divides the numerator by the denominator through a correctly
rounded reciprocal. For ``D_p > 0``, let ``n`` be the bit length of ``D_p``, so
that ``D_p`` lies in [2^(n-1), 2^n). Then::

    r     = 2^(n+23) / D_p, rounded to the nearest integer, ties to even
    g'_p  = SAT_24(RNE(num_p * r, n + 9))    (each part)

so that ``r`` lies between 2^23 and 2^24.

The product ``num_p * r`` is exact and has up to 65 bits. For ``D_p = 0`` the
new gain is ``g'_p = 0 + 0j``. A zero denominator arises when every other
antenna's weighted element is zero, for example with an all-zero model, and
the design gives it this defined value so that no division by zero reaches the
reciprocal and a testbench can check the case.

The stored gain averages in even iterations only::

    odd i:   g_p(i) = g'_p
    even i:  g_p(i) = RNE(g'_p + g_p(i-1), 1)    (each part, never saturates)

Convergence
~~~~~~~~~~~

The convergence test is made in every iteration, from iteration 1 on, and
compares the stored gain of the iteration with the stored gain of the previous
one (in iteration 1, with the starting gain 1 + 0j). In an even iteration it
therefore uses the averaged gain. The test is exact on integers::

    2^40 * sum over p of |g_p(i) - g_p(i-1)|^2  <=  RATIO^2 * sum over p of |g_p(i)|^2

with ``|x|^2 = x.re^2 + x.im^2`` and ``RATIO`` the 16-bit register value, which
makes the ratio of the norms ``RATIO / 2^20``. The squared form avoids the
square root of the criterion in *Energy-Efficient Approximate Least Squares
Accelerator*, section 3.1. The left side needs up to 95 bits, which is why the
reference model uses Python integers.

A polarization stops after the first iteration whose test passes (converged 1,
iterations ``i``), or after iteration ``LIMIT`` (converged equal to the result
of that iteration's test, iterations ``LIMIT``). Its result is the stored gain
``g(i)`` of that iteration. X and Y stop independently. ``LIMIT`` and ``RATIO``
are latched when the channel's solve starts. The hardware may already have
started the iteration after a passing one. That iteration is abandoned and has
no visible effect.

Value ranges
~~~~~~~~~~~~

A weighted element can reach -32768 in both parts after saturation, so
``|w_q|^2`` is at most 2^31 and ``E`` at most 64 times that, 2^37. Each part of
a term of ``num_p`` is at most 2^31 in magnitude and 63 terms contribute, so
``num_p`` fits in 38 bits and the 40-bit accumulators have two bits of margin.
``n`` is at most 37, so the final shift ``n + 9`` is at most 46.

Visibility form of the synthetic tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's synthetic channels are formed as::

    V[p][q] = g_p * conj(g_q * m_q) + noise

with true gains ``g`` and a model vector ``m``, quantized to Q1.15. This is the
form whose fixed point is the true gain. With ``w_q = m_q g_q`` the numerator
becomes ``g_p`` times the sum of ``|w_q|^2`` over ``q`` other than ``p``, which is
``g_p D_p``, so ``g'_p = g_p``. The design takes a row of ``V`` without
conjugation, where the reference takes a column with conjugation (the product
``V_{:,p}^H Z`` of *Energy-Efficient Approximate Least Squares Accelerator*,
section 3.1). For a Hermitian ``V`` both are the same, and the one model vector
``m`` stands for the column of the model matrix, as it does for a point source.
Complex Gaussian noise is added, and the diagonal is sent with non-zero values
so that its zeroing on capture is exercised.


Units
-----

.. list-table:: Units
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Module
     - Function
   * - Load port
     - ``gcal_load``
     - Forward register of the visibility stream, capture and ownership,
       diagonal zeroing, write pipeline into the visibility buffer and the
       weighted-vector SRAM
   * - Visibility buffer
     - ``gcal_visbuf``
     - Sixteen 256x128 SRAMs in two halves, word registers, per-lane select
   * - Broadcast
     - ``gcal_bcast``
     - Weighted-vector SRAM and its slot sharing, feeds one element a cycle to
       every lane of each polarization, accumulates ``E``
   * - Lanes
     - ``gcal_lane``
     - ``LANES`` complex multiply-accumulate lanes per polarization
   * - Update unit
     - ``gcal_update``, ``gcal_recip``
     - Reciprocal, gain product, averaging, new weighted element, convergence
       test
   * - Sequencer
     - ``gcal_seq``
     - Half ownership, rounds, iteration boundary, channel start and end,
       dispatch of update jobs, write-back, gain and model SRAMs
   * - Result chain
     - ``gcal_result``
     - Forward register of the result stream, insertion of own words, drain
       flags
   * - Register file
     - ``gcal_regs``
     - APB slave, configuration transfer, event counters, status, interrupt

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``gcal_sram_256x128``, ``gcal_sram_64x256``, ``gcal_sram_128x64``,
``gcal_clkgate``, ``gcal_sync`` and ``gcal_reset_sync``. The arithmetic is
built from ``gcal_booth_mul`` (partial-product rows in carry-save form),
``gcal_csa_tree`` and ``gcal_prefix_add``, and the event counters are
``gcal_gray_count``. ``LANES`` is the only size parameter.

Lanes and rounds
~~~~~~~~~~~~~~~~

Each lane owns one visibility row at a time. In a round, lane ``j`` of
polarization ``P`` accumulates row ``p = LANES * r + j`` over 64 cycles, one
visibility element a cycle, while every lane of ``P`` receives the same ``w_q``
in the same cycle. A round ends with ``2 * LANES`` numerators, which the update
unit finishes during the next round. At ``LANES = 4`` an iteration has 16
rounds and takes 1,024 cycles of reads plus the iteration boundary.

.. list-table:: Solve time and copy count by LANES
   :header-rows: 1
   :widths: 15 25 25 35

   * - LANES
     - Cycles an iteration
     - 128-iteration solve
     - Copies for 32,768 channels
   * - 2
     - 2,048 + 40
     - 267,264
     - 26
   * - 3
     - 1,408 + 40
     - 185,344
     - 19
   * - 4
     - 1,024 + 40
     - 136,192
     - 14 (16 planned)
   * - 5
     - 832 + 40
     - 111,616
     - 11

The copy count is the dump of 337,500,000 cycles (0.25 s at 1.35 GHz) divided
by the solve time, which gives the channels one copy can take, and 32,768
divided by that, rounded up.

Row ``p`` of a polarization is stored in bank ``p mod 4``, so at ``LANES = 4``
lane ``j`` reads only bank ``j``, and each bank SRAM is read once every four
cycles for four elements. An SRAM output is valid only in the cycle after an
enabled read, so each lane has a 128-bit word register in the pin channel of
its SRAM pair, loaded by its own read, and a 4:1 select takes one element a
cycle from it. At other values of ``LANES`` a lane reads whichever bank holds
its row, and the reads are staggered so that no SRAM is read twice in a cycle
(at ``LANES = 5`` lanes 0 and 4 share a bank). The word registers make the
stagger harmless.

The broadcast reads one 256-bit weighted-vector word (four elements of each
polarization) every four cycles and holds it in a word register for its four
cycles. It accumulates ``E`` from the same stream during the first round of
each iteration into an energy register per polarization, which is replaced
when element 63 of that round has passed. A job's denominator is formed from
the energy register when the job is dispatched, and the last group of every
round waits until all earlier rounds have been dispatched. The last round of
iteration ``i`` has therefore taken its ``E`` before the energy of iteration
``i + 1`` replaces it.

The accumulate of a lane is a single-cycle loop of 40 bits per part on a
parallel-prefix adder. The lane also captures ``|w_p|^2`` from the broadcast
when ``q = p`` passes, for the denominator.


Pipelines
---------

The stages below are those of the RTL. A cycle count is given from the rising
edge at which a value enters the first register of the unit.

Load port
~~~~~~~~~

.. list-table:: Load port stages
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - F
     - The forward register takes ``vis_in_*`` and drives ``vis_out_*``. Only
       its valid bit is reset
   * - F + 1
     - The capture register takes the word. In parallel the channel number is
       folded into a value below 94 with the same residue modulo ``COPIES``
       (its bits [4:0] plus the table entries of bits [9:5] and [14:10])
   * - F + 2
     - Ownership is looked up in the hit table and registered. The word is checked
       against the expected channel and index (MALFORMED) and, if accepted,
       taken into the write register with its diagonal element zeroed. A word
       0 becomes pending
   * - F + 3
     - A pending word 0 is resolved as not owned, as OVERRUN if no half was
       free at ``F + 2``, or as a claim of the free half. The accepted
       visibility word is written into SRAM {half, pol, ``p mod 4``} at
       {``p div 4``, k}

The ownership tables (``32v mod COPIES`` and ``1024v mod COPIES`` for ``v``
below 32, and the 94-entry hit table of ``x mod COPIES == copy_id``) are
rebuilt in 96 cycles whenever the load port takes a new value of ``COPIES``,
and no channel is owned until they are complete. The load port takes
``ENABLE`` and ``COPIES`` in every cycle in which it neither captures nor
resolves a word 0, and in the cycle in which a word 0 reaches its check stage,
also where that word abandons a capture. The word is resolved in the next
cycle with the taken ``ENABLE`` and with tables that match the taken
``COPIES``. The capture indication that the register file shows as
``STATUS.CAPTURE`` is the taken ``ENABLE`` qualified by tables that match the
taken ``COPIES``, so software that starts owned traffic when the bit reads 1
never meets a rebuild.

The X half of a model pair waits in a 128-bit register. When the Y half is
accepted, the 256-bit word is written into the parity-0 word ``k`` of the half's
weighted-vector region in the next odd slot, at once or one cycle later. From
the acceptance of word 32 the load port copies the model into the model SRAM:
64 reads of one element each in slot 1, each written two cycles later in slot
3, which takes 256 cycles. The channel is handed to the sequencer once word
2079 is written and the copy is done, three cycles after word 2079 has entered
the forward register.

Read path and broadcast
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer issues tokens, one per element ``q`` of the rows in work, and the
SRAM reads happen in the tokens with ``q mod 4 = 0``, which fall in slot 0. A
visibility then passes the SRAM output, the lane's word register in the pin
channel, the element select (transfer register) and the lane register, and
reaches the lane input four cycles after its token. At ``LANES = 5`` lane 4
reads in the following cycle and takes element 0 straight from its word
register, so it stays in step with the others.

The broadcast reads the weighted-vector word in the same slot 0 and holds it
in a 256-bit register. It takes element 0 of each polarization straight from
the SRAM output and the other three from the register, squares both parts on
Booth multipliers in carry-save form, and adds the four rows into
``|w_q|^2``. The element and its
square reach the lanes in the same cycle as the visibility. ``E`` is summed from
the squares during round 0 and the energy register is replaced when element 63
of round 0 has passed.

Lane
~~~~

A lane has four stages: the entry registers, the Booth partial-product rows of
the four real products, the 3:2 compression and prefix addition into the
complex term (``rr - ii`` and ``ri + ir``), and the 40-bit accumulate loop on a
parallel-prefix adder, in which the first term of a row replaces the sum. The
row result is valid in the single cycle of ``out_valid``, four cycles after the
last term entered (``LANE_LATENCY = 4``). The lane captures ``|w_p|^2`` when the
token of its own element passes.

Dispatch
~~~~~~~~

At ``out_valid`` the numerators and ``|w_p|^2`` of every lane of a round move
into hold registers. A scan takes one entry every four cycles, in slot 3, in
the order X row ``4r``, Y row ``4r``, X row ``4r + 1`` and so on, and skips a
stopped polarization. An entry waits while its polarization is two iterations
ahead of its last convergence decision, and while the gain region it will write
holds results not yet sent (drain flag). A dispatched entry reads the old gain
and the model element in slot 0 and forms ``D_p = E - |w_p|^2``, the data
arrive in slot 1, and the job enters the update unit in slot 2. Iteration 1
takes 1 + 0j as the old gain and reads no gain SRAM.

Update unit
~~~~~~~~~~~

.. list-table:: Update unit stages
   :header-rows: 1
   :widths: 22 78

   * - Cycles after the job
     - Work
   * - 0 to 2
     - Normalization of ``D`` by a leading-zero count (by 32, 16 and 8, then 4,
       2 and 1), ``n + 9`` and the zero flag
   * - 3 to 26
     - One of six restoring dividers, taken round robin, forms 23 quotient bits
       and a guard bit. Each divider is busy 24 cycles, which allows one job
       every four cycles. The job waits in a queue of seven entries
   * - 27 to 28
     - Round half to even from the guard bit and an exact tie test. ``r`` is
       2^24 for ``D = 2^(n-1)`` and 0 for ``D = 0``
   * - 29 to 33 (phases 1 to 5)
     - ``num * r`` (real part, then imaginary part one cycle later) on a Booth
       multiplier split at bit 13 of ``r``, shift by ``n + 9`` with guard and
       sticky bits, round half to even, saturate to 24 bits
   * - 33 to 35 (phases 5 to 7)
     - In even iterations the sum with the old gain and its halving with
       round half to even
   * - 36 to 40 (phases 8 to 12)
     - ``w = round16(m_p * g)``, real part then imaginary part. The new gain and
       the new element leave at phase 12, 40 cycles after the job

The convergence sums square each part of ``g - g_old`` and of ``g`` in phases 8
to 11 and add them into per-polarization sums of 55 and 54 bits. After antenna
63 the sums are held, and one shared sequential unit forms ``RATIO^2`` in 16
shift-add steps, multiplies it by the sum of ``|g|^2`` in 32 steps, and
compares that product shifted right by 40 with the sum of ``|g - g_old|^2``.
The truncation is exact because the sum of changes is an integer. One test
takes 51 cycles, and the X and Y tests of an iteration run one after the other.
When a polarization stops, its jobs still in the queue or the phases are marked
dead and write nothing.

Write-back and result chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One write-back register takes each result of the update unit and writes it in
slot 2. The gain goes into the gain SRAM of the iteration's role, and the new
element goes into a 256-bit assembly register. When ``p mod 4 = 3`` the
assembled word is written into the weighted-vector SRAM at {half, parity,
``k``} and its written flag is set.

The result chain takes a finished channel when it has no channel of its own in
progress. It then sets the drain flags of the two {SRAM, polarization} regions
that hold the results and reads antenna after antenna, the X part in slot 1 and
the Y part in slot 3. A new antenna is read in slot 1 once the previous word has
moved to the output register, so the chain reads at most one gain word every
four cycles. The drain
pointer advances after each antenna, and the flags clear after antenna 63.
The status word follows antenna 63. The output register takes the upstream
word whenever ``res_in_valid`` is 1 and the waiting own word otherwise.

Register file
~~~~~~~~~~~~~

The register file decodes an access and checks its range in the setup phase,
and registers ``apb_prdata`` and ``apb_pslverr`` there, so both leave the macro
from flops. A write takes effect at the end of the access phase. The
configuration set is launched with a toggle only after the core has
acknowledged the previous one, and the core loads its shadow registers two
``core_clk`` cycles after the toggle changes.

The register map is given in the *Placid-GCAL interface*, section "Register
file". Release 1.1 adds ``COUNT_LIMIT`` at 0x030 and ``STATUS[4]``, widens
``IRQ_ENABLE`` to [4:0] and changes ``ID`` to 0x47434C02. Release 1.2 adds
``IRQ_STATUS`` at 0x034, the AND of ``STATUS[4:0]`` and ``IRQ_ENABLE[4:0]``,
read-only and not backed by the core, and changes ``ID`` to 0x47434C03. Every
other register keeps its name, width and logic from release 1.0.


Memories
--------

.. list-table:: SRAMs
   :header-rows: 1
   :widths: 16 17 6 14 47

   * - Memory
     - Macro
     - Count
     - Words x bits
     - Address and word
   * - Visibility buffer
     - ``fakeram_256x128``
     - 16
     - 256 x 128
     - SRAM {half, pol, bank}, address {p div 4, k}. Word ``k`` of row ``p``
       holds ``V[p][4k..4k+3]``
   * - Weighted vector
     - ``fakeram7_64x256``
     - 1
     - 64 x 256
     - Address {half, parity, k}. The word holds ``w_X[4k..4k+3]`` in [127:0]
       and ``w_Y[4k..4k+3]`` in [255:128]
   * - Gains
     - ``fakeram7_128x64``
     - 2
     - 128 x 64
     - Current and next, with a role bit per polarization that swaps every
       iteration. Address {pol, p}, bits [47:0] used
   * - Model
     - ``fakeram7_128x64``
     - 1
     - 128 x 64
     - Address {half, p}. The word holds ``m_X[p]`` in [31:0] and ``m_Y[p]`` in
       [63:32]

Every SRAM is single-port. Every unit that shares one has fixed slots or an
arbiter, given under "Access slots" below. The project uses its own behavioural
models of the three macros with plain writes, because the kit ships only stubs
for two of them and a model that ORs on write for the third. An SRAM's read
data is valid only in the cycle after an enabled read.

Each pair of model words of a channel (four X elements, then the same four Y
elements) forms one 256-bit word of the starting weighted vector, and the load
port writes it straight into the parity-0 buffer of its half. The model SRAM is
filled from that buffer in free slots while the channel's visibility words
arrive, so no model word is staged in flops.

The weighted vector is double-buffered by parity. Iteration ``i`` reads the
buffer of parity ``(i - 1) mod 2`` and the update unit writes the new vector
into the other. Each word carries a written flag, and the broadcast reads a
word of the current iteration only after its flag is set, so a late update of
the last round delays the read instead of letting a stale word through.

Because X and Y stop independently, the final gains of a polarization can sit
in either gain SRAM. Each {SRAM, polarization} region that holds results not
yet sent carries a drain flag. A gain write into a flagged region stalls until
the drain has passed it. The next channel starts each polarization writing the
SRAM that does not hold that polarization's results. A half of the visibility
buffer is released to the load port only after the last write of its channel
has completed, including any write of the final or the abandoned iteration.


Access slots
~~~~~~~~~~~~

A free-running counter of ``core_clk`` cycles modulo 4, started by the core
reset, gives the slot. Each single-port SRAM is shared by slot as follows.

.. list-table:: SRAM access by slot
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - SRAM
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - Visibility, solving half
     - Lane reads
     - Lane 4 read at ``LANES = 5``
     - 
     - 
   * - Visibility, loading half
     - Load port write
     - Load port write
     - Load port write
     - Load port write
   * - Weighted vector
     - Broadcast read
     - Model pair write or model copy read
     - Write-back
     - Model pair write
   * - Gains (each)
     - Dispatch read of the old gain
     - Result read, X part
     - Write-back
     - Result read, Y part
   * - Model
     - Dispatch read
     - 
     - 
     - Model copy write

The two halves of the visibility buffer are separate SRAMs, and the sequencer
never gives the load port the half that is being solved, so the load port
writes in any slot.


Clocks, resets and modes
------------------------

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 25 75

   * - Name
     - Value
   * - ``core_clk``
     - 740.7 ps in the functional mode, 10 ns in scan shift
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
   * - Functional mode
     - ``test_mode = 0``, ``scan_en = 0``
   * - Scan shift mode
     - ``test_mode = 1``, ``scan_en = 1``, both clocks at 10 ns

Every flip-flop except the reset synchronizers uses a synchronous reset,
because ASAP7 has no scan flop with an asynchronous reset. Each domain has a
``gcal_reset_sync``, which is a two-flop synchronizer with an asynchronous
clear followed by two plain flops of the same domain. All four are kept off
the scan chains. Only the output of the last flop drives synchronous resets and
clock-gate enables. A reset pin that falls near a clock edge can make the first
plain flop late by a cycle, but the second one delivers the reset to every flop
in the same cycle, so assertion is timed like release and no output such as
``vis_out_valid`` can go metastable toward the running neighbour.

The active reset is ORed into every clock-gate enable, so a gated unit sees
its synchronous reset. The minimum reset pulse clears the deepest gated
pipeline. It is 16 ``core_clk`` cycles for ``core_rst_n`` and 4 ``apb_clk``
cycles for ``apb_rst_n``.

Crossings
~~~~~~~~~

The configuration crosses into ``core_clk`` as quasi-static shadow registers
qualified by a synchronized toggle. The register file sends the set after each
write to ``CTRL``, ``COPIES``, ``ITER_LIMIT`` or ``RATIO``, after its own
reset, and when the core asks for it. The core asks after its own reset, and
the load port captures no channel until the first transfer after a core reset
has arrived. The core also clears its ``ENABLE`` for as long as the APB reset,
synchronized into ``core_clk``, is asserted, because the reset may leave the
toggle where it stood, and the set sent after the reset comes only once the
reset ends. Neither side therefore depends on the toggle's parity. The core takes
``ENABLE`` and ``COPIES`` at a channel boundary and latches ``ITER_LIMIT`` and
``RATIO`` per channel at its solve start.

The core's shadow takes ``COPIES``, ``ITER_LIMIT`` and ``RATIO`` only from a set
that carries ``ENABLE = 1``. A set with ``ENABLE = 0`` changes ``ENABLE``
alone, and the other three keep the values of the last set that enabled
capture. ``CTRL.ENABLE`` resets to 0 with the APB domain, so an APB reset alone
stops capture at the next channel boundary, instead of
silently changing ownership to the reset value of ``COPIES`` in mid-stream. A
channel already captured, or being solved, is solved with the ``ITER_LIMIT``
and ``RATIO`` programmed before the reset. Capture resumes only after software
has written the configuration and set ``ENABLE``, and the new values reach the
core with that set.

Software changes ownership only while the stream is idle. It clears
``ENABLE``, waits until ``STATUS.CAPTURE`` reads 0, writes ``COPIES``,
``ITER_LIMIT`` and ``RATIO``, sets ``ENABLE`` and waits until
``STATUS.CAPTURE`` reads 1 before the first owned channel. The bit rises only
after the ownership tables of the new ``COPIES`` are complete, about 96
``core_clk`` cycles after the core has taken it, so no fixed wait is needed.

The status events are counted in ``core_clk`` by 8-bit Gray-coded counters
that step at most once a cycle. Each counter is synchronized into ``apb_clk``
by two flops under a max-delay bound of one core period and converted to binary
there, where the status bits and ``irq`` are formed. No single-cycle event can
be lost, and a count read across a carry never shows a mix of two values.
Release 1.0 has four counters, for OVERRUN, MALFORMED, SOLVED and STALL, which
share one 32-bit synchronizer and one last-seen register. The LIMIT counter of
release 1.1 crosses in its own 8-bit synchronizer and has its own last-seen
register under the same reset rules, so the 1.0 crossing keeps its flops in the
ECO. The result chain raises LIMIT with SOLVED, from the same status word.

The core's reset state is sent to ``apb_clk`` as an indication that the core
holds until ``apb_clk`` has acknowledged it, because a core reset of the
minimum 16 cycles (11.9 ns) lasts little more than one ``apb_clk`` period and a
plain synchronizer could miss it. After either reset the register file starts
event detection from the settled synchronized counts. Without that, a cleared
last-seen count against a non-zero counter, or a core reset that jumps the Gray
counter by several bits, would create false status events and ``irq``. During
its own reset the register file follows the synchronized counts. During a core
reset it holds its last-seen counts at 0 and ignores differences, and the core
clears its counters two cycles after raising the indication, so the cleared
counts never reach ``apb_clk`` before the indication. An event counted after
the core reset ends, while the indication is still up, is then reported when
it falls.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Clock gates (``gcal_clkgate``, an ICG with its test enable tied to
``test_mode``) stop the lanes of each polarization, the update unit and the
load pipeline when they are idle. The lane clocks run 48 cycles after the last
token and the update clock 96 cycles after the last dispatch. Every flop
outside the two reset synchronizers and the 68 flops of the spare groups is on
a scan chain, 16 chains in ``core_clk`` and one in ``apb_clk``, each within one
domain. The flow's own
SDC leaves ``test_mode`` and ``scan_en`` free so that hold in scan shift is
repaired on gated registers too, while the sign-off modes hold them by case
analysis.

Release 2.0 gates the clock wherever a register or an SRAM holds. Each SRAM
wrapper clocks its SRAM through a gate of its own whose enable is the SRAM's
``ce``, so an SRAM sees a clock edge only in a cycle in which it is read or
written. The kit's model drives ``rd_out`` unknown on an edge with ``ce`` low,
and 2.0's SRAM holds its last word instead, which no reader sees: every reader
takes ``rdata`` only in the cycle after its own read. Every register group of
8 bits or more that loads in fewer than half of the sustained workload's cycles
sits behind a gate whose enable is the group's load condition, and has no hold
multiplexer. A group that is reset has the active reset ORed into its enable. A
group that holds through a reset, because its load lies in the reset's else
branch, has the reset's complement ANDed into its enable, so that it holds
exactly as before. A gate inside the lanes, the update unit or the load
pipeline takes the free clock with that unit's enable ANDed into its own, so
that every gate stands one level deep in the tree. ``hold_enable_q``, on
``apb_clk``, selects data behind the gate of the core's configuration shadow and
never drives a gate's enable. Every gate passes the clock when ``test_mode`` is
1, so the registers shift and capture as in release 1.2, and the gates' enables
are not observed by scan.


Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline follows from 66% starting utilization of cells and macros at a
height-to-width ratio of 1:2.

.. list-table:: SRAM area
   :header-rows: 1
   :widths: 30 25 10 35

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - 22,471.7
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556.1
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 3
     - 1,083.5
   * - Total
     - 
     - 20
     - 25,111.3

About 85,000 cells of about 0.12 um2 take about 10,000 um2 (an estimate until
the first synthesis). Cells and macros then take 35,111 um2, which at 66% needs
53,199 um2. At 1:2 that is a height of 163.1 um and a width of 326.2 um. The
floorplan gives the core this area and adds a margin of 1.08 um all round, so
the die is about 164.7 by 329.4 um and the core 162.6 by 327.2 um. The outline
is recomputed from the first synthesis. If the cells take 13,900 um2 (0.164 um2
a cell), the core grows to about 171.9 by 343.8 um.

SRAM row
~~~~~~~~

The sixteen visibility SRAMs stand in one row along the north edge. Their pins
are on M4 on one long side, so the two halves of one polarization and bank face
each other, one mirrored (``MY``) and one unmirrored (``R0``), across a pin
channel of about 6 um. The channel holds the half select, the lane's word
register and the hold buffers of the SRAM inputs. Eight facing pairs of
2 x 16.72 + 6 = 39.44 um make a row of 315.5 um. Polarization X takes the four
western pairs and Y the four eastern ones.

In the core of 327.2 um the row leaves 11.8 um for the two ends. It fits with
6 um channels while the core is at least 315.5 um wide, which is a die height
of about 158.8 um. At a die height of 150 um (core width 297.8 um) the channels
would have to shrink to 3.8 um with no margin at the ends. At the largest
planned die height of 175 um (core width 347.8 um) the row leaves 32.3 um.

An SRAM read spends 218 ps before its output pin, or 240 ps with the 10%
derate of a typical-only view. Of the 718.7 ps left after the setup
uncertainty, about 479 ps remain for the half select and the few microns into
the word register in the pin channel, which is why that register sits there
and not at the lane.

Logic band
~~~~~~~~~~

The logic band below the row, from the core's south edge to 1 um below the
SRAMs, is about 77.6 um tall. Each lane
sits directly below its SRAM pair. The update unit, the broadcast, the
weighted-vector SRAM, the two gain SRAMs, the model SRAM, the load port and the
sequencer sit in the middle of the band between the X and the Y lanes, and the
register file and the clock and reset entry at the south edge in the middle.
The band holds 77.6 x 327.2 = 25,391 um2, of which the four smaller SRAMs take
2,640 um2, so 10,000 um2 of cells fill the rest to about 44%. The pin channels
of the row take the word registers and the SRAM input buffers.

Streams and pins
~~~~~~~~~~~~~~~~

The two streams have 275 input pins on the west edge (156 for the visibility
stream and 119 for the result stream) and 275 output pins on the east edge.
They cross the logic band at about its mid-height on M6, whose horizontal
pitch is 0.064 um. One pin every two tracks needs 35.2 um. The M6 straps of the
grid, 0.672 um wide with a clearance of 0.048 um on each side every 5.4 um,
block 14% of the tracks, so the pins span about 41 um. Centred on the band's
mid-height of about 40 um, they lie from about 19 to 61 um above the south
edge. Each output pin sits at exactly the offset of its input pin, so that two
copies abut with outputs on inputs. Port buffers sit next to the pins, and
routing stays at least half a minimum spacing inside the west and east edges,
so that two abutted copies create no spacing fault. The APB, clock, reset,
scan and strap pins are on M5 on the south edge in the middle.

Port budgets
~~~~~~~~~~~~

Each stream passes through exactly one register, placed in the middle of the
width, so the two edges share the crossing equally. The budgets count from the
mean clock arrival at the macro's registers, and the forward registers are
clocked near it.

.. list-table:: Stream port budget at 740.7 ps
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period
     - 740.7
   * - Setup uncertainty
     - 22.0
   * - Delay outside the macro (the neighbour's half)
     - 400.0
   * - Left inside the macro for one edge
     - 318.7

With the 5% derate on cells and wires, about 303 ps of nominal delay remain.
The input side spends them on the port buffer, about 165 um of wire to the
middle and the register's setup time. The output side spends it on the
register's clock-to-output, the same wire and the port buffer. Across the seam
of two abutted copies, the two halves take 637.4 ps of the 718.7 ps that the
cycle leaves after uncertainty, so 81.3 ps remain for the clock skew between
the copies and the port buffers of the pair. The layout flow of release 2.0
times the stream ports against 440 ps rather than 400 ps, so that each edge
keeps 40 ps for the port buffers, strip wires and clock tree of a top such as
the pair, and its scan outputs 150 ps inside one period. The APB ports have
5 ns each way on a 10 ns clock and are not critical.

Clock tree
~~~~~~~~~~

The ``core_clk`` tree is built from the south middle. Its insertion delay is at
most 380 ps and its skew at most 60 ps at every corner, so that the chip can
balance sixteen copies. The longest route from the clock pin to a register is
to a north corner, about 165 + 165 = 330 um. Every gated clock net is given to
the tree builder so that gated and free branches are balanced together, because
a separate trunk with many gated branches exceeded the skew limit on ASAP7. The
SRAM clock pins join the register tree. The skew is measured at every corner by
the project's script.

In release 2.0 each SRAM's clock gate stands beside its clock pin and joins the
register tree there, and each gate over 64 registers or more is moved to the
centre of its registers before the tree is built. The tree and the global route
estimate wires from the extraction rules, because the platform's wire values
put the gated branches in the middle of the band 30 to 40 ps early against
their extracted arrival.

Power grid
~~~~~~~~~~

The grid has rails on M1 and M2 and straps on M5 and M6 over the whole macro,
SRAMs included, whose M4 power pins are reached from M5. A VDD and VSS pair of
M5 straps, 0.312 um wide, stands every 2.7 um, so that no cell is more than
1.35 um of thin rail from a strap. A pair of M6 straps, 0.288 um wide, stands
every 5.4 um from the core's foot, so that the last pair lies inside its top
edge. The M6 straps are the macro's supply pins for the chip's grid on M7 and
above, and the stream pins take the M6 tracks between them. The static IR-drop
limit of 2% per rail is shared between the levels because their drops add.

.. list-table:: IR-drop budget at 0.63 V
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Share
     - mV
   * - Macro grid (M1 to M6)
     - 0.6%
     - 3.78
   * - Chip grid above (M7 and up)
     - 1.4%
     - 8.82
   * - Total
     - 2.0%
     - 12.6

Each SRAM is counted at 3 mW while accessed and 0.2 mW idle. Where one figure
must serve every instance of a macro, 3 mW is used, which makes 60 mW for the
twenty SRAMs, or 95 mA at 0.63 V. The logic's share will come from the
activity of the sustained workload run on the routed netlist and is not known
yet.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells are at most 25% of the cells, and LVT is unrestricted. SLVT is
expected only on the lane accumulate loops, the SRAM read paths into the word
registers and the stream port paths.

ECOs and spare cells
~~~~~~~~~~~~~~~~~~~~

A change after release 1.0 is made as an ECO on the routed database, so that
the frozen flow still rebuilds 1.0. The ECO synthesizes the patched RTL with
the frozen script, takes the cones of the changed and new registers from that
netlist, cuts the changed endpoints from their old cones and sweeps the gates
that drive nothing any more. The new cells go into free sites near their logic
while every start cell is held, new registers join the clock leaf of a start
register of the same clock and gating, and they are stitched into a chain of
their domain, with a synchronizer's first stage just ahead of its second. Only
the changed nets are routed again.

The 1.1 ECO also places spare cells for later metal-only changes, about half a
percent of the start cells in groups spread over the logic band. Each group
holds two flops, two each of NAND2, NOR2 and inverters, an AND-OR that serves
as a multiplexer with an inverter, an XOR, a buffer, a tie-high cell and the
tie-low cell that holds every input of the group. The spares are two stated
exceptions to the rules above. They serve no function until a later ECO wires
them in, and their flops stay off the scan chains, since a chain through them
would have to be cut again when they are used. The floorplan check takes them
off the chain count by name (``spare_*``).

Release 1.2 is a metal-only change on the routed and filled 1.1 layout: no cell
is added, removed, moved or resized, and only M1 to M4 and V1 to V3 change. Of
the start registers, only the read data bits 0 to 4 and the error flag take a
new next state. Each new next state is written as a gate-level patch over the
1.1 next state: the error flag's 1.1 next state at 0x034 qualifies the read,
and an xor with the accepted read turns the error off and a masked status bit
on, since the 1.1 next states there are 1 and 0. Bit 0 of the new ``ID`` takes
the start netlist's decode of 0x000 with the APB setup phase. The patch is
mapped onto the spare cells within the reach of the start nets that feed it,
long and wide new nets are driven through the groups' BUF spares, and every
other net is held while the changed nets are routed, so that the router
redraws no other wire. The routed netlist is proved equal to the synthesized
patched RTL.

Releases 1.0.1, 1.1.1 and 1.2.1 mend the APB reset alone of releases 1.0, 1.1
and 1.2 with the method of the 1.1 ECO, each on the routed database of its
release. The 1.2 layout is already filled, so its fill is taken out first and
placed again at the end, and the routing keep-outs at the abutting edges are
restored. The patch adds a two-flop synchronizer of the APB reset into
``core_clk``, which clears the core's ``ENABLE``, and gives new next states to
``ENABLE``, the set that the load port takes and its ownership flag, 11
registers in all. The ownership flag is computed with the next states of the
taken set and of the tables' state, so that it already holds the decision that
release 2.1 makes in the pending state, and the capture path keeps its logic.
Where a new cone takes a start signal on a failing start path, its loads go
behind a buffer of their own, since the start path is held. The spare cells of
1.1 and 1.2 stay as they were.

Release 2.0 is laid out anew and is the base of later changes, so its spare
groups follow what release 1.2 needed. A group holds two flops, two each of
NAND2, NOR2 and inverters, an AND-OR, an XOR, an AOI21, an OAI21, two buffers of
six times the unit drive, a tie-high cell and the tie-low cell that holds every
input, at two to six times the drive of 1.1's cells. Its 34 groups stand at the
control logic of each unit, at the centres of a k-means clustering of the
unit's flops: four at the register file and at the sequencer, two at the load
port, the result chain, the update unit, the broadcast and the visibility
buffer, one at each lane and eight on a row across the logic band. The groups
are added after the stitch, so their flops stay off the chains, and the
placement holds them where they were put while it places the rest.



Sequencer timing
----------------

The front end issues a group of four tokens, one word ``k`` of every row in
work, in each slot 3 in which the channel is running, the written flags of the
needed weighted-vector word are set for every active polarization, and, for
the last group (``k = 15``) of a round, every earlier round has been
dispatched. A round is 16 groups, or 64 cycles, and an iteration is 16 rounds.
The tables of this section were measured on the RTL at ``LANES = 4`` in the
``workload`` and ``limits`` runs of the testbench. The iteration figure of
1,052 cycles is the testbench's own measurement. The other figures were read
from the sequencer's signals in the same runs and are not checked by the
testbench. The 1,048 cycles of an iteration in which X runs alone, after Y has
stopped, were first read the same way in run ``probe91``. The ``iteration`` run
of the testbench now measures both from the ports, 1,052 cycles between
``lim1`` and ``lim2`` and 1,048 between two channels whose X runs one more
iteration alone, and fails on any other count. The 1,049 to 1,052 cycles of an
iteration in which Y runs alone were read from the ports and are not checked
by the testbench.

.. list-table:: Iteration timing
   :header-rows: 1
   :widths: 55 45

   * - Interval
     - Cycles
   * - Iteration 1
     - 1,024
   * - Every later iteration
     - 1,052 with both polarizations, 1,048 with X alone, 1,049 to 1,052 with
       Y alone
   * - Wait of group 15 in round 0 of iterations 2 and up
     - 28
   * - Last read of an iteration to the first read of the next
     - 4 (no added gap)
   * - Last read of an iteration to its X decision
     - 135
   * - X decision to Y decision
     - 51

The plan allows up to 40 cycles between the last read of one iteration and the
first read of the next. The RTL reads the next iteration without a gap, but its
group 15 of round 0 waits for the written flag of weighted-vector word 15,
which the last round of the previous iteration writes, so the boundary costs 28
cycles inside round 0 instead. An iteration of 1,052 cycles is within the 1,064
of the plan.

A complete channel is handed to the sequencer three cycles after its word 2079
entered the forward register. The solve starts in the next cycle if the
sequencer is idle, latches ``ITER_LIMIT`` and ``RATIO`` in that cycle, and
issues its first read two cycles later. The channel ends when both
polarizations have stopped and every pipeline has drained. The lane clocks
then have run 48 cycles past the last token and the update clock 96 cycles
past the last dispatch, no job is in flight and the write-back register is
empty. The result
chain takes the channel in that cycle if it is free, and the half is released
at the same edge. The next solve can start in the following cycle. The first
own result word leaves six to nine cycles after the hand-over, and the 65 words
take 255 cycles when ``res_in_valid`` stays low.

.. list-table:: Solve time from start to end, LANES = 4
   :header-rows: 1
   :widths: 40 30 30

   * - Channel
     - Iterations
     - Cycles
   * - ``lim1``
     - 1
     - 1,211
   * - ``lim2``
     - 2
     - 2,263
   * - ``thr_a``
     - 8
     - 8,574
   * - ``rand0`` (converged)
     - 12
     - 12,767
   * - ``thr_b``
     - 24
     - 25,407
   * - ``lim128``
     - 128
     - 134,814

A solve that runs to its limit ``L`` takes ``1,052 L + 159`` cycles, so the
largest solve is 1,378 cycles shorter than the plan's 136,192. A channel that
converges is not longer than one that runs to the same count, because the
abandoned iteration overlaps the tail.


Status
------

The RTL is frozen at commit d487841. Later RTL changes need a reason from a
report, a review or a failing test. The outline at the freeze is 340.20 x
170.10 um (57,868 um2), at 65.83% starting utilization of cells and macros and
a height to width of 1:2, from the synthesized area of 86,010 cells.

The figures of the pipelines and of the sequencer timing are those of the RTL in
the ``workload`` and ``limits`` runs named above. Both runs pass bit-exact.
Every figure that depends on the SRAM timing or power is an estimate, because
the SRAM Liberty views are typical only, and their power (clock-pin energy in
every cycle and leakage, about 3.77 mW an SRAM) is not the specification's. The
power analysis counts each SRAM once, at that view's figure, which lies above
the specification's 3 mW while accessed and 0.2 mW while idle, so the power and
the drop are upper bounds.

The RTL differs from the plan in three points, none of which breaks a limit of
the specification:

* The iteration boundary costs 28 cycles inside round 0 rather than a gap
  between iterations (see "Sequencer timing").
* A half is released only when the result chain takes its channel, which waits
  until the last gain word of the previous channel has left, and not at the last write
  alone. With a blocked result stream the finished solve waits (a STALL event)
  and its half stays busy.
* ``E`` is not handed to the update unit with each round's numerators. The
  denominator is formed from the broadcast's energy register at dispatch, and
  the front end holds back the last group of each round until the earlier
  rounds are dispatched, so the last round of an iteration still uses its own
  ``E``.
