Placid-GCAL interface
=====================

Placid-GCAL solves the 64 complex antenna gains of both polarizations of one
correlator channel at a time. The chip places copies of the macro ``gcal`` in a
row. The visibility stream and the result stream enter each copy on the west
edge and leave on the east edge into the next copy. Each copy captures the
channels it owns, solves them, and inserts its results into free cycles of the
result stream. Software controls the copy through an APB register file.

This document gives everything you can observe at the ports and registers of
``gcal`` and of the two-copy top ``gcal_pair``, which is enough to verify the
macro as a black box. The arithmetic of the solve is specified in
the *Placid-GCAL design specification*, section "The solve", and the NumPy
reference model implements it bit for bit. The register map is that of releases
1.2, 1.2.1, 2.0 and 2.1. Software can tell it from the maps of releases 1.0,
1.0.1, 1.1 and 1.1.1 by the ``ID`` register (see `Earlier releases`_).

The only size parameter is ``LANES`` (planned 4, legal 2 to 5). It changes the
solve time but nothing at the ports. Figures below are given for ``LANES = 4``.


Ports
-----

Every port of ``gcal`` is listed below. A stream output is driven by exactly
one register inside the macro, and no stream input feeds any other logic before
its register. The ``chan``, ``word``, ``ant`` and ``data`` outputs of a stream
carry meaning only while its ``valid`` output is 1, so a testbench must not
compare them while ``valid`` is 0.

.. list-table:: Ports of gcal
   :header-rows: 1
   :widths: 18 6 7 7 10 10 42

   * - Port
     - Dir
     - Width
     - Edge
     - Domain
     - Reset value
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     - 
     - 
     - Core clock, 740.7 ps in the functional mode
   * - ``apb_clk``
     - in
     - 1
     - south
     - 
     - 
     - Register file clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - south
     - async
     - 
     - Core reset, active low
   * - ``apb_rst_n``
     - in
     - 1
     - south
     - async
     - 
     - Register file reset, active low
   * - ``copy_id``
     - in
     - 5
     - south
     - static
     - 
     - Strap, the copy's index in the row
   * - ``vis_in_valid``
     - in
     - 1
     - west
     - core
     - 
     - A visibility stream word is present
   * - ``vis_in_chan``
     - in
     - 15
     - west
     - core
     - 
     - Channel number, 0 to 32767
   * - ``vis_in_word``
     - in
     - 12
     - west
     - core
     - 
     - Word index within the channel, 0 to 2079
   * - ``vis_in_data``
     - in
     - 128
     - west
     - core
     - 
     - Four complex elements
   * - ``vis_out_valid``, ``vis_out_chan``, ``vis_out_word``, ``vis_out_data``
     - out
     - 1, 15, 12, 128
     - east
     - core
     - valid 0
     - The ``vis_in`` signals delayed by exactly one ``core_clk`` cycle,
       unchanged
   * - ``res_in_valid``
     - in
     - 1
     - west
     - core
     - 
     - A result word from upstream is present
   * - ``res_in_chan``
     - in
     - 15
     - west
     - core
     - 
     - Channel number of the result word
   * - ``res_in_ant``
     - in
     - 7
     - west
     - core
     - 
     - 0 to 63 for a gain word, 64 for the status word
   * - ``res_in_data``
     - in
     - 96
     - west
     - core
     - 
     - Result word contents
   * - ``res_out_valid``, ``res_out_chan``, ``res_out_ant``, ``res_out_data``
     - out
     - 1, 15, 7, 96
     - east
     - core
     - valid 0
     - The upstream word one cycle later, or a word of this copy
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - APB
     - 
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - APB
     - 
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - APB
     - 
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - APB
     - 0
     - Read data, meaningful in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - south
     - APB
     - 1
     - Always 1, no wait states
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - APB
     - 0
     - Error response, meaningful in the access phase
   * - ``irq``
     - out
     - 1
     - south
     - APB
     - 0
     - Interrupt, active-high level
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - 
     - 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - 
     - 1 in scan shift
   * - ``scan_in``
     - in
     - 17
     - south
     - 
     - 
     - Chains 0 to 15 on ``core_clk``, chain 16 on ``apb_clk``
   * - ``scan_out``
     - out
     - 17
     - south
     - 
     - 0
     - Tied low in the RTL, connected when the chains are stitched

"Core" ports are sampled and driven on the rising edge of ``core_clk``, "APB"
ports on the rising edge of ``apb_clk``. The stream pins of the west and east
edges sit at the same offsets, so that the outputs of one copy land on the
inputs of the next. Each port is timed with the following external budgets.

.. list-table:: External timing budgets
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``vis_in_*``, ``res_in_*`` (west)
     - 400 ps
     - 
   * - ``vis_out_*``, ``res_out_*`` (east)
     - 
     - 400 ps
   * - APB ports and ``irq``
     - 5 ns
     - 5 ns

The macro has two modes. In the functional mode ``test_mode`` and ``scan_en``
are 0. In scan shift both are 1 and both clocks run at 10 ns.


Number formats
--------------

Every value is a two's complement integer in units of its least significant
bit. A complex value has its real part in the low half of its field and its
imaginary part in the high half.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Field
   * - Visibility, model element
     - Q1.15
     - 32 bits, real [15:0], imaginary [31:16]
   * - Gain
     - Q10.14
     - 48 bits, real [23:0], imaginary [47:24]

A gain of 1 + 0j is (16384, 0).


Visibility stream
-----------------

A word is transferred in every cycle in which ``vis_in_valid`` is 1. There is
no back-pressure. A channel is 2,080 words with indices 0 to 2079, sent in index
order. Valid-low cycles may fall anywhere, also inside a channel, but words of
different channels never interleave.

Each 128-bit data word holds four complex Q1.15 elements. Element ``e`` (0 to
3) occupies bits [32e+31:32e], with its real part in [32e+15:32e] and its
imaginary part in [32e+31:32e+16].

.. list-table:: Words of a channel
   :header-rows: 1
   :widths: 35 65

   * - Word index
     - Contents
   * - 2k (k = 0 to 15)
     - Model ``m_X[4k]`` to ``m_X[4k+3]``
   * - 2k + 1 (k = 0 to 15)
     - Model ``m_Y[4k]`` to ``m_Y[4k+3]``
   * - 32 + 1024 pol + 16 p + k (p = 0 to 63, k = 0 to 15)
     - Visibilities ``V_pol[p][4k]`` to ``V_pol[p][4k+3]``, with pol 0 for X and
       1 for Y

The 32 model words thus alternate four X elements and the same four Y
elements. Then follow the 64 rows of X and the 64 rows of Y, 16 words a row.
The copy zeroes the diagonal element ``V_pol[p][p]`` when it captures the
channel, so the value sent there has no effect on the result.

A word arrives at the rising edge at which the forward register takes it, and
it leaves on ``vis_out_*`` from that edge on, one cycle after it was presented
at ``vis_in_*``, with all fields unchanged. Outside a core reset the copy never
alters, drops or adds a word of the visibility stream, owned or not.

Ownership
~~~~~~~~~

A copy owns channel ``c`` when ``c mod COPIES`` equals ``copy_id`` and ``ENABLE``
is 1. ``COPIES`` and ``ENABLE`` are the values held by the core, which it takes
from the register file only at a channel boundary, that is while no owned
channel is being captured. A copy whose ``copy_id`` is ``COPIES`` or more owns no
channel.

Capture
~~~~~~~

A copy starts to capture an owned channel when its word 0 arrives and one of the
two halves of the visibility buffer is free. It then expects words 1 to 2079 of
the same channel in order. When word 2079 has arrived the channel is complete,
and it is solved once the solve of any earlier channel has ended. The half
stays busy until the solve has ended and the result chain has taken the
channel for sending, which it does once the last gain word of the previous
channel has left. The half is free at the latest four cycles before the first result
word (antenna 0) of its channel appears on ``res_out_*``, and a word 0 that
arrives from then on finds it free.

The load port decides ownership from the channel number of word 0 with the
``ENABLE`` and ``COPIES`` that the core holds two cycles after the word arrives,
also when the word abandons a capture. If that ``COPIES`` differs from the one
the load port held before, the tables are rebuilt and the word is only
forwarded. Word 0 finds a half free if the half was released at the latest at the first edge
after the word arrived.

The table gives the outcome of every word that reaches the load port. Each
counted event steps an 8-bit wrapping counter and sets a sticky status bit (see
`Status and interrupt`_).

.. list-table:: Outcome of a visibility word
   :header-rows: 1
   :widths: 45 40 15

   * - Word and state
     - Outcome
     - Event
   * - Word of a channel not owned, no capture in progress
     - Forwarded only
     - 
   * - Word 0 of an owned channel, a half free
     - Capture of the channel starts in that half
     - 
   * - Word 0 of an owned channel, no half free
     - The whole channel is dropped, and its later words are ignored as below
     - OVERRUN
   * - Word ``e`` of the channel ``c`` being captured, while index ``e`` is
       expected
     - Stored. After word 2079 the channel is complete
     - 
   * - Any word whose channel is not ``c`` or whose index is not ``e``, during
       the capture of ``c``
     - The capture is abandoned and its half is free again. The word is then
       handled as a new word by the rows above, so a word 0 of an owned channel
       starts a new capture
     - MALFORMED
   * - Word other than 0 of an owned channel, no capture in progress
     - Ignored
     - none

An incomplete channel is detected only when the next valid word arrives. If the
stream stops in the middle of a channel, the capture stays open and holds its
half until another word comes.

SOLVED is counted when the status word of a solved channel leaves on
``res_out_*``.

Spacing of owned channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The stream has no back-pressure, so the correlator must send the owned channels
of a copy no faster than the copy solves them. A solve of ``LIMIT`` iterations
takes at most ``1,064 LIMIT + 200`` cycles at ``LANES = 4``. It is counted
from the cycle in which its channel is complete, or in which the previous
solve released its half if that is later, to the release of its own half. The
1,064 cycles are 1,024 cycles of visibility reads and an iteration boundary of
at most 40, and the 200 cycles cover the channel hand-over and the drain of the
last iteration.
At the largest limit of 128 that is 136,392 cycles. One half loads the next
channel while the other is solved, so word 0 of the owned channel ``n + 2`` may
arrive only after the half of channel ``n`` has been released.

Over a long run the copy takes at most one owned channel per solve time. You
meet this for every channel if word 0 of successive owned channels are at least
136,392 cycles apart at ``LIMIT = 128``, and the first two owned channels after
an idle period may come back to back. With 16 copies sharing 32,768 channels,
each copy receives 2,048 channels a dump, and the 0.25 s dump gives 164,794
cycles at 1.35 GHz to each of them, which leaves 17% to spare. The spacing
assumes that the result stream lets the copy's words leave, since a half is
released only when its channel's results are being sent.

At full stream rate, one word every cycle, a dump of 32,768 channels takes
68,157,440 cycles (50.5 ms), and an owned channel would arrive every 33,280
cycles, about four times faster than the copy can solve them. The correlator
must spread the dump over its 0.25 s. An owned channel that arrives early is
dropped and counted as OVERRUN.


Result stream
-------------

The result stream carries 96-bit words tagged with a channel and an antenna
index. For each solved channel the copy sends 65 words, the gain words of
antennas 0 to 63 in order and then the status word with
``res_out_ant = 64``. All 65 carry the channel number in ``res_out_chan``.

.. list-table:: Result word layout
   :header-rows: 1
   :widths: 25 25 50

   * - Word
     - Bits
     - Field
   * - Gain word (ant 0 to 63)
     - [23:0]
     - ``g_X[ant]`` real part, Q10.14
   * - 
     - [47:24]
     - ``g_X[ant]`` imaginary part
   * - 
     - [71:48]
     - ``g_Y[ant]`` real part
   * - 
     - [95:72]
     - ``g_Y[ant]`` imaginary part
   * - Status word (ant 64)
     - [7:0]
     - X iterations, 1 to 128
   * - 
     - [8]
     - X converged
   * - 
     - [23:16]
     - Y iterations, 1 to 128
   * - 
     - [24]
     - Y converged
   * - 
     - all others
     - 0

A polarization reports the iteration after which it stopped and the gains of
that iteration. Converged is 1 when its convergence test passed in that
iteration. The two polarizations stop independently, so their iteration counts
may differ.

In every cycle the output register takes the upstream word when
``res_in_valid`` is 1, unchanged. When ``res_in_valid`` is 0 it takes the next
word of this copy if one is waiting, and otherwise drives ``res_out_valid`` low.
Upstream traffic therefore always has priority. The words of one channel keep
their order but may be interleaved with upstream words, and channels leave in
the order in which their solves end. Own words leave at least two cycles
apart, and the status word two cycles after the last gain word has left.
While ``res_in_valid`` stays low from the cycle in which the result chain takes
a channel, its gain words leave four cycles apart and its 65 words within 255
cycles, the first of them six to nine cycles after the take.

A copy never drops a result. A finished solve waits until the last gain word
of the previous channel has left, and a gain write of the next solve waits
until the words that it would overwrite have been read for sending. Each such wait is a stall, and
the start of each stall is counted as a STALL event.


Register file
-------------

The register file is an APB slave on ``apb_clk``. ``apb_pready`` is always 1,
so every transfer completes in its access phase. The register file decodes and
checks an access in its setup phase, so ``apb_paddr``, ``apb_pwrite`` and
``apb_pwdata`` must be valid then, as APB requires. A write takes effect at the
end of its access phase. ``apb_prdata`` and ``apb_pslverr`` are 0 outside the
access phase. Addresses are byte addresses of 32-bit registers and are compared
in full, so an address with ``apb_paddr[1:0]`` other than 0 is unmapped.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 17 14 12 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields and legal range
   * - 0x000
     - ``ID``
     - RO
     - 0x47434C03
     - Constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, capture of owned channels. Range 0 to 1
   * - 0x008
     - ``COPIES``
     - RW
     - 16
     - Number of copies sharing the stream. Range 1 to 32
   * - 0x00C
     - ``ITER_LIMIT``
     - RW
     - 128
     - Largest number of iterations of a solve. Range 1 to 128
   * - 0x010
     - ``RATIO``
     - RW
     - 0x0100
     - Convergence ratio in units of 2^-20. Range 0 to 65535
   * - 0x014
     - ``STATUS``
     - W1C, RO
     - 0 (sticky bits)
     - [0] ``OVERRUN``, [1] ``MALFORMED``, [2] ``SOLVED``, [3] ``STALL``,
       [4] ``LIMIT``, sticky and cleared by writing 1. [8] ``CORE_RESET`` and
       [9] ``CAPTURE``, live and read-only (see `Configuration`_)
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0], one enable per sticky bit of ``STATUS``. Range 0 to 31
   * - 0x01C
     - ``COPY_ID``
     - RO
     - strap
     - [4:0], the value of ``copy_id``
   * - 0x020
     - ``COUNT_OVERRUN``
     - RO, core
     - 0
     - [7:0], OVERRUN events
   * - 0x024
     - ``COUNT_MALFORMED``
     - RO, core
     - 0
     - [7:0], MALFORMED events
   * - 0x028
     - ``COUNT_SOLVED``
     - RO, core
     - 0
     - [7:0], SOLVED events
   * - 0x02C
     - ``COUNT_STALL``
     - RO, core
     - 0
     - [7:0], STALL events
   * - 0x030
     - ``COUNT_LIMIT``
     - RO, core
     - 0
     - [7:0], LIMIT events
   * - 0x034
     - ``IRQ_STATUS``
     - RO
     - 0
     - [4:0] = ``STATUS[4:0] AND IRQ_ENABLE[4:0]``, the enabled events that
       fired, live. A read never fails, also while ``STATUS.CORE_RESET`` is 1

Bits not listed read as 0. Every other address in the 4 KB space is unmapped.

An access answers ``apb_pslverr = 1`` and has no effect in these cases:

* an unmapped address, read or write,
* a write to a read-only register (``ID``, ``COPY_ID``, ``IRQ_STATUS`` and
  the ``COUNT`` registers),
* a write to ``CTRL``, ``COPIES``, ``ITER_LIMIT``, ``RATIO`` or ``IRQ_ENABLE``
  whose ``apb_pwdata``, taken as a whole 32-bit unsigned number, lies outside
  the legal range (for example ``CTRL = 2`` or ``RATIO = 0x10000``),
* any access to a ``COUNT`` register while ``STATUS.CORE_RESET`` is 1.

A write to ``STATUS`` never fails. It clears each of bits [4:0] that is written
with 1, and the other bits of ``apb_pwdata`` are ignored. A failed read returns
0.

Configuration
~~~~~~~~~~~~~

``CTRL``, ``COPIES``, ``ITER_LIMIT`` and ``RATIO`` are copied into the core as
one set. The register file sends the set after every accepted write to any of
them, after its own reset, and when the core asks for it after a core reset.
Reading these registers returns the register file's values, which after an APB
reset are not the values that the core uses for channels already captured.

A set that carries ``ENABLE = 1`` replaces all four values in the core. A set
that carries ``ENABLE = 0`` changes only ``ENABLE``, and ``COPIES``,
``ITER_LIMIT`` and ``RATIO`` keep the values of the last set that carried
``ENABLE = 1``. A value that you write while ``CTRL.ENABLE`` is 0 therefore
reaches the core with the set that sets ``ENABLE``. The core holds a written
set within six ``apb_clk`` cycles after the access phase of the write.

The core takes ``ENABLE`` and ``COPIES`` at the next channel boundary, so a
channel in capture is always completed under the ownership that started it.
``ITER_LIMIT`` and ``RATIO`` are latched for each channel from the core's values
when its solve starts, and hold for the whole solve. The ratio is
``RATIO / 2^20``, and the convergence test that uses it is given in the design
specification, section "The solve".

When the core takes a new value of ``COPIES``, it rebuilds its ownership tables
in about 96 ``core_clk`` cycles and owns no channel in that time. A word 0 in
that time is only forwarded. ``STATUS.CAPTURE`` reads 1 only while the core
holds ``ENABLE = 1`` and its ownership tables match the ``COPIES`` it has taken,
so a 1 means that the copy owns its channels. The bit reaches ``apb_clk``
through a two-flop synchronizer.

The hardware applies an ownership change without splitting a channel. The
copies of a row take the change at different channel boundaries, though, so a
channel may get two owners or none during the change. You must therefore
change ownership only while the visibility stream is idle, in this order:

#. Write ``CTRL = 0`` and wait until ``STATUS.CAPTURE`` reads 0. If the stream
   stopped inside an owned channel, ``STATUS.CAPTURE`` stays 1 until the next
   word arrives or a core reset ends that capture.
#. Write ``COPIES``, ``ITER_LIMIT`` and ``RATIO``.
#. Write ``CTRL = 1`` and wait until ``STATUS.CAPTURE`` reads 1.
#. Start the stream of owned channels.

In a row of copies, step 4 waits until every copy reads ``STATUS.CAPTURE = 1``.
A new ``ITER_LIMIT`` or ``RATIO`` alone does not change ownership and can be
written while ``ENABLE`` is 1 at any time. It applies to every solve that
starts after the core holds it.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

The five events are counted in the core by 8-bit counters that wrap from 255
to 0. ``COUNT_*`` returns the count as seen in ``apb_clk``. A sticky bit of
``STATUS`` is set whenever the count of its event, as seen in ``apb_clk``,
changes.

.. list-table:: Events
   :header-rows: 1
   :widths: 15 10 75

   * - Event
     - Bit
     - Counted when
   * - OVERRUN
     - 0
     - Word 0 of an owned channel arrives and no half is free
   * - MALFORMED
     - 1
     - A capture is abandoned because of a wrong channel or word index
   * - SOLVED
     - 2
     - The status word of a solved channel leaves on ``res_out_*``
   * - STALL
     - 3
     - A finished solve or a gain write of a solve begins to wait for earlier
       results to leave
   * - LIMIT
     - 4
     - The status word of a solved channel leaves on ``res_out_*`` with X
       converged or Y converged 0 (bit 8 or 24 of the word). It is counted in
       the same cycle as the channel's SOLVED

An event appears in ``COUNT_*``, in ``STATUS`` and on ``irq`` within five
``apb_clk`` cycles of the ``core_clk`` edge at which the word that causes it
arrives on ``vis_in_*`` (OVERRUN, MALFORMED) or leaves on ``res_out_*``
(SOLVED, LIMIT), or at which the wait begins (STALL). Each count crosses into ``apb_clk`` on its own, so SOLVED and
LIMIT of one channel can appear one ``apb_clk`` cycle apart, in either order,
and a read between them sees one without the other. ``irq`` is the OR of
``STATUS[4:0] AND IRQ_ENABLE[4:0]``, so it is 1 exactly when ``IRQ_STATUS`` is
not 0, and an interrupt handler learns from one read of ``IRQ_STATUS`` which
enabled events fired. The handler should then write the value that it read
back to ``STATUS``: that clears exactly the events it serves, and an event that
fires after the read stays set and keeps ``irq`` at 1. On ``gcal_pair``, read
``IRQ_STATUS`` of each copy (0x034 and 0x1034), since ``irq`` is the OR of
both.
It is a level in the ``apb_clk`` domain and stays high until software clears
the bits or their enables.


Resets
------

Each clock domain has its own reset, and either can be asserted alone.
``core_rst_n`` resets the core (capture, buffer, solve, result insertion and
event counters). ``apb_rst_n`` resets the register file. Both are active low and
asserted asynchronously. In each domain the pin feeds a two-flop synchronizer,
followed by two more flops of the same domain, and only that last output resets
the logic. Assertion is therefore timed like release, and the logic enters and
leaves reset on clock edges.

.. list-table:: Reset pulses
   :header-rows: 1
   :widths: 25 30 45

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Clears the deepest clock-gated pipeline
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - Passes the synchronizer

The clock of a domain must run while its reset is low. The synchronizer
delays both edges of a reset as the table shows, and the later of two edges
applies when the pin changes close to a clock edge.

.. list-table:: Reset timing at the ports
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Rising edge of the domain's clock, counted from the pin change
   * - ``vis_out_valid`` and ``res_out_valid`` fall after ``core_rst_n`` falls
     - 3rd or 4th ``core_clk`` edge
   * - Forward registers take their first word after ``core_rst_n`` rises
     - 5th or 6th ``core_clk`` edge
   * - ``irq`` falls after ``apb_rst_n`` falls
     - 3rd or 4th ``apb_clk`` edge
   * - The core holds ``ENABLE = 0`` after ``apb_rst_n`` falls
     - From the 3rd or 4th ``core_clk`` edge after the 2nd or 3rd ``apb_clk``
       edge, until a set with ``ENABLE = 1`` arrives
   * - First APB setup phase accepted after ``apb_rst_n`` rises
     - 5th or 6th ``apb_clk`` edge
   * - ``STATUS.CORE_RESET`` reads 1 after ``core_rst_n`` falls
     - Within 5 ``apb_clk`` cycles, also when the pin has risen again
   * - ``STATUS.CORE_RESET`` reads 0 after ``core_rst_n`` rises
     - Within 10 ``apb_clk`` cycles. Not at the 1st or 2nd ``apb_clk`` edge
       if ``core_rst_n`` was low for at least 5 ``apb_clk`` cycles

The register file accepts no access whose setup phase comes before the table
allows after ``apb_rst_n``. Such an access has no effect, reads 0 and answers
``apb_pslverr = 0``.

``STATUS.CORE_RESET`` needs up to 5 ``apb_clk`` cycles to rise, so a core
reset of the minimum length can end before it is seen. The core holds the
indication until ``apb_clk`` has seen it, so it reads 1 for at least three
``apb_clk`` cycles even then. An access to a ``COUNT`` register whose setup phase falls on the 1st
or 2nd ``apb_clk`` edge after ``core_rst_n`` rises answers ``apb_pslverr`` if
``core_rst_n`` was low for at least 5 ``apb_clk`` cycles.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset, ``vis_out_valid`` and ``res_out_valid`` are 0.
Words that arrive on ``vis_in_*`` and ``res_in_*`` in that time are not
forwarded, so the next copy downstream loses them. A capture, a solve and a
result drain in progress are abandoned without any event. The channels involved
produce no result, or only the gain words that had already left, without their
status word. The event counters restart at 0, and the core returns to the
reset values of the configuration until the register file has sent the set
again. The load port captures nothing until that transfer has arrived.

The register file keeps its registers and sticky bits. ``STATUS.CORE_RESET``
follows the core's reset with the delays given above. While it is 1, every
access to a ``COUNT`` register answers ``apb_pslverr``. The register file takes the counts as 0 while
``STATUS.CORE_RESET`` is 1 and looks for events again only when it falls, so
the counters' return to 0 sets no sticky bit and raises no ``irq``. An event
that occurs after the core has left reset but before ``STATUS.CORE_RESET``
falls sets its sticky bit when it falls. You must treat the channels that were
in flight during the reset as lost.

The register file sends the configuration when the core asks for it, so you
need not rewrite it. The core asks for the set when ``STATUS.CORE_RESET``
falls and holds it within six ``apb_clk`` cycles. ``STATUS.CAPTURE`` reads 0 from the start of the core reset
until the copy captures again. If ``CTRL.ENABLE`` is 1, the set restores all
four values, the core rebuilds its ownership tables, and ``STATUS.CAPTURE``
rises when they match ``COPIES``. If ``CTRL.ENABLE`` is 0, the set changes only
``ENABLE``, and the core keeps the reset values of ``COPIES``, ``ITER_LIMIT`` and
``RATIO`` until a set with ``ENABLE = 1`` arrives.

APB reset alone
~~~~~~~~~~~~~~~

Every register returns to its reset value, ``irq`` falls, and ``ENABLE``
becomes 0. The core holds ``ENABLE = 0`` from the point that the reset timing
table gives for as long as ``apb_rst_n`` stays low, and after the reset the
register file sends a set with ``ENABLE = 0``, which changes only ``ENABLE`` in
the core. The core completes a capture in progress, because it takes
``ENABLE`` only at a channel boundary, and then captures no further channel.
``STATUS.CAPTURE`` falls to 0 at that point.

``COPIES``, ``ITER_LIMIT`` and ``RATIO`` keep in the core the values that were
programmed before the reset. A channel being solved, a channel complete and
waiting for its solve, and a channel whose capture completes after the reset
are therefore all solved with the ``ITER_LIMIT`` and ``RATIO`` programmed
before the reset, although the registers read their reset values. All results
leave normally.

The streams keep flowing through the copy, and the event counters keep
counting. The register file follows the synchronized counts during its reset
and looks for events only after it, so the reset creates no sticky bit. Events
that occur during the reset are counted in ``COUNT_*`` but set no sticky bit.

Capture resumes only when you have written ``COPIES``, ``ITER_LIMIT``,
``RATIO`` and ``IRQ_ENABLE`` again, then ``CTRL.ENABLE = 1``, and
``STATUS.CAPTURE`` reads 1. Values written before ``ENABLE`` stay in the
register file and reach the core with the set that sets ``ENABLE``. Because
this changes ownership, you must follow the order given in `Configuration`_
with the stream idle. No channel is counted while ``ENABLE`` is 0, so the
channels that arrive between the reset and the return of ``STATUS.CAPTURE``
are missed without an event.


Conflicting requests
--------------------

Wherever two requests can meet on one resource, the table gives the outcome or
states that the order is free.

.. list-table:: Outcomes of conflicts
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Upstream result word and a waiting word of this copy in the same cycle
     - The upstream word leaves, the own word waits for a cycle with
       ``res_in_valid`` low
   * - ``res_in_valid`` held at 1 for a long time
     - Own words wait and no word is lost. The next solve stalls (STALL) when
       it finishes, or when it would overwrite their gains, and resumes after
       the drain. A finished solve keeps its half busy while it waits, so a
       later owned channel can find no half free (OVERRUN)
   * - Word 0 of an owned channel near the release of a half
     - Captured if it arrives no earlier than one cycle before the release
       edge, which lies six to nine cycles before the first result word of
       the released channel appears on ``res_out_*``, when ``res_in_valid`` is
       low from the release on
   * - Set that changes ``ENABLE`` or ``COPIES`` in the core, arriving during
       a capture
     - Taken at the end of that capture, or with the word 0 that abandons it
   * - Write of ``COPIES``, ``ITER_LIMIT`` or ``RATIO`` while ``CTRL.ENABLE``
       is 0
     - Kept in the register file. The core keeps its values and takes the new
       ones with the set that sets ``ENABLE``
   * - Word 0 of an owned channel while the ownership tables are rebuilt
     - Forwarded only, not counted. ``STATUS.CAPTURE`` reads 0 for the rebuild,
       delayed by its synchronizer
   * - Set sent at the core's request after a core reset, arriving in the
       same cycle as word 0 of an owned channel with no capture open
     - Order free. The word is handled under either the old or the new set,
       never a mix. The old set captures nothing
   * - APB reset taking effect within two cycles of word 0 of an owned
       channel, with no capture open
     - Order free. The word is captured or not, and no later word 0 is
   * - Software write that changes ``ENABLE`` or ``COPIES`` while words of
       owned channels arrive
     - Not allowed (see `Configuration`_). The outcome for a word 0 that meets
       the new set is not specified
   * - Write of ``ITER_LIMIT`` or ``RATIO`` with ``ENABLE = 1`` within six
       ``apb_clk`` cycles before the start of a solve
     - Order free. The solve uses either the old or the new set, never a mix
   * - APB reset while a channel is captured, complete or being solved
     - The channel is solved with the ``ITER_LIMIT`` and ``RATIO`` programmed
       before the reset, and its results leave normally
   * - Several configuration writes in quick succession
     - The core ends as the last set leaves it. An intermediate set may or may
       not be taken at a boundary in between
   * - ``STATUS`` write of 1 to a bit in the cycle in which its event is
       detected
     - The bit stays 1, the event wins
   * - Read of a ``COUNT`` register while the count steps
     - Returns either the old or the new count
   * - APB access while the register file is in reset
     - Not accepted, no effect, read data 0, ``apb_pslverr`` 0
   * - APB access to a ``COUNT`` register during a core reset
     - ``apb_pslverr``, no effect, while ``STATUS.CORE_RESET`` reads 1
   * - APB access to a ``COUNT`` register before ``STATUS.CORE_RESET`` has
       risen, within 5 ``apb_clk`` cycles after ``core_rst_n`` falls
     - Order free. Answered normally with the count from before the reset, or
       with ``apb_pslverr``. Never with a cleared count
   * - APB access to any other register during a core reset
     - Normal. A configuration write reaches the core after its reset
   * - Core reset while a configuration set is on its way to the core
     - The core discards the set and asks for the current one after its reset
   * - Stream words during a core reset
     - Not forwarded and not captured
   * - Core reset during a result drain
     - The remaining words of the channel are lost, including its status word


Two-copy top
------------

``gcal_pair`` holds two copies abutted west to east. Copy 0 (``copy_id = 0``) is
on the west, and its ``vis_out_*`` and ``res_out_*`` drive the inputs of copy 1
(``copy_id = 1``), which drives the pair's east outputs. Its ports are those of
``gcal`` with these differences:

.. list-table:: Ports of gcal_pair that differ from gcal
   :header-rows: 1
   :widths: 25 15 60

   * - Port
     - Width
     - Function
   * - ``copy_id``
     - 
     - Absent, the copies are strapped to 0 and 1 inside
   * - ``apb_paddr``
     - 13
     - Bit 12 selects copy 1, bits [11:0] address its registers
   * - ``scan_in``, ``scan_out``
     - 34
     - Chains 0 to 16 belong to copy 0, chains 17 to 33 to copy 1
   * - ``irq``
     - 1
     - OR of the two copies' ``irq``

An APB access reaches only the copy selected by ``apb_paddr[12]``, and
``apb_prdata``, ``apb_pslverr`` and ``apb_pready`` come from that copy during
the access. The clocks and resets are shared by both copies. Each stream word
passes both forward registers, so the pair delays the streams by two cycles.


Earlier releases
----------------

The ports, the streams and the four events of release 1.0 (OVERRUN,
MALFORMED, SOLVED and STALL) are the same in every release. Release
1.1 adds the LIMIT event to the register file of release 1.0, and release 1.2
adds ``IRQ_STATUS``. Release 2.0 changes only the power of release 1.2: it has
1.2's registers, ``ID`` included, and its cycle timing, so software cannot and
need not tell the two apart. The table lists every register that differs.

Releases 1.0.1, 1.1.1, 1.2.1 and 2.1 are releases 1.0, 1.1, 1.2 and 2.0 with
two faults of `APB reset alone`_ mended, which those four releases share. Each
has the registers, ``ID`` included, and the cycle timing of the release that
it mends in every other case, so software cannot tell a mended copy from the
release before it by reading it. In releases 1.0, 1.1, 1.2 and 2.0:

- The core takes the set that clears ``ENABLE`` only once the register file
  has sent it after the reset, when an even number of sets was sent since the
  previous APB reset. Owned channels whose word 0 arrives while
  ``apb_rst_n`` is low are then captured.
- A word 0 that follows the capture in progress directly, or that abandons it,
  is decided with the ``ENABLE`` and ``COPIES`` from before the set, so one more
  owned channel can be captured while ``STATUS.CAPTURE`` reads 0.

The channels captured in this way are solved correctly, with the
``ITER_LIMIT`` and ``RATIO`` from before the reset, and their results leave
normally, but software cannot predict them.

.. list-table:: Registers that differ between the releases
   :header-rows: 1
   :widths: 19 27 27 27

   * - Register
     - Releases 1.0 and 1.0.1
     - Releases 1.1 and 1.1.1
     - Releases 1.2, 1.2.1, 2.0 and 2.1
   * - ``ID``
     - 0x47434C01
     - 0x47434C02
     - 0x47434C03
   * - ``STATUS``
     - Sticky bits [3:0], bit 4 reads 0
     - Sticky bits [4:0], with [4] ``LIMIT``
     - As releases 1.1 and 1.1.1
   * - ``IRQ_ENABLE``
     - [3:0]. Range 0 to 15
     - [4:0]. Range 0 to 31
     - As releases 1.1 and 1.1.1
   * - ``COUNT_LIMIT`` (0x030)
     - Unmapped
     - LIMIT events
     - As releases 1.1 and 1.1.1
   * - ``IRQ_STATUS`` (0x034)
     - Unmapped
     - Unmapped
     - ``STATUS[4:0] AND IRQ_ENABLE[4:0]``, read-only
   * - ``irq``
     - OR of ``STATUS[3:0] AND IRQ_ENABLE[3:0]``
     - OR of ``STATUS[4:0] AND IRQ_ENABLE[4:0]``
     - As releases 1.1 and 1.1.1

Read ``ID`` before you program ``IRQ_ENABLE``, read ``COUNT_LIMIT`` or read
``IRQ_STATUS``. A copy of release 1.0 or 1.0.1 answers ``apb_pslverr`` to any access to
0x030, because the address is unmapped there, and to a write of 16 to 31 to
``IRQ_ENABLE``, which then keeps its value. Copies of releases 1.0 to 1.1.1
answer ``apb_pslverr`` and read data 0 to any access to 0x034, which is
unmapped there: on those copies, read ``STATUS`` and ``IRQ_ENABLE`` and mask
one with the other. A write of 0x1F to ``STATUS`` clears every sticky bit in
every release.
