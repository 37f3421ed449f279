Jablonec-XBAR specification
===========================

Jablonec-XBAR is the fabric of a four-port automotive Ethernet gateway switch.
Cells of 64 bytes arrive from the ingress queue manager on the west edge, wait
in a buffer at their crosspoint, and leave towards the four MAC merge
sublayers on the east edge. Every ingress port has a private buffer at each of
the three outputs that it can reach, so no input ever blocks another, and the
output side learns about waiting cells only from the occupancy of those
buffers. This is the crosspoint-buffered switch of "CrossPoint: Distributed
Switch Architecture" (section 1), where buffer occupancy is the whole
handshake between input and output arbitration. Its randomized schedulers are
not used. Each output instead runs strict priority under an IEEE 802.1Qbv gate
list, with frame preemption at cell boundaries.

The block is built in IHP SG13G2 at 140 MHz (7.142 ns at the slow corner,
1.08 V and 125 C) with 16 SRAMs. It is implemented flat, as one level and top
module ``jxbar``. A hardened crosspoint tile was rejected because its pins
would cut the ingress and read buses that must run past the SRAMs anyway.
Everything seen at the ports and registers is specified in the interface
document, which is the contract for the RTL and the testbench. This document
explains how the block meets it.

Cells
-----

A cell is 16 words of 32 bits. Word 0 is the header, with the destination
port, the traffic class, the sender's express flag, first and last flags and
the frame length still to be sent from this cell on. Words 1 to 15 carry 60
bytes of the frame. Cells leave unchanged, header included, so an output sends
one word per cycle and one cell every 16 cycles while ``ready`` is high. Four
outputs at one word per cycle carry 4 x 32 bits x 140 MHz = 17.9 Gb/s, which
is the throughput that the sustained workload must show. The header layout is
in the interface document.

From the header the ingress unit derives three values that travel with the
cell to the output. These are the 124-byte flag (``length >= 124``), the
number of cells ``k`` that must complete before the gate may close, and the
header's express flag, which the output compares with its ``PREEMPT``
register.

.. list-table:: Cells needed before the gate closes
   :header-rows: 1

   * - Cell
     - ``k``
   * - first cell of a frame
     - ``ceil(length / 60)``
   * - later cell of a frame
     - 1 if ``length >= 124``, else ``ceil(length / 60)``

Pipeline
--------

Word 0 of a cell moves through fixed stages. Edge n is the rising edge at
which word 0 is sampled on the ingress pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - n
     - ingress input register
     - west strip
   * - n+1
     - header decoded, slot chosen, start event launched
     - west strip
   * - n+2
     - write register beside the SRAM, start event registered in the queue status
     - channel, east strip
   * - n+3
     - port A writes word 0, arbitration result registered
     - channel, east strip
   * - n+4
     - port B reads word 0
     - channel
   * - n+5
     - read capture register beside the SRAM
     - channel
   * - n+6
     - egress register launches word 0
     - east strip

The MAC samples word 0 at edge n+7. Counted pin to pin that is 7 cycles
against the bound of 8, so at most one more register stage can be added
anywhere on this path. The grant register at n+3 is also the read address of
word 0, which is why the read follows the grant on the next edge. The bound
applies when the output is idle (no frame open on either MAC side) and the
gate is open (outside the guard band, with at least ``k * T`` to spare).

Later words follow one cycle apart. The queue status counts the words written
to each open slot from the ingress unit's word events, and the read control
presents the address of word ``w`` to port B only while that count exceeds
``w``. The count is registered one edge before the SRAM write of the same word
and used one edge later, so a read always comes at least one edge after its
write. A gap inside a cell delays the cell and never returns a stale word.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Role
   * - ingress unit
     - ``jxbar_ingress``
     - 4
     - input register, header checks, slot choice, write pipeline, drop
       counters, start, word and abort events, credit lanes
   * - crosspoint
     - ``jxbar_xpoint``
     - 12
     - one two-port SRAM with its write register and read capture register
   * - queue status
     - ``jxbar_xpoint_status``
     - 12
     - slot occupancy, words written, head-cell flags and abort marks, placed
       with its output scheduler
   * - output scheduler
     - ``jxbar_egress``
     - 4
     - arbitration, frame locks, held-frame limit, read control, skid buffer,
       egress register, free events
   * - gate engine
     - ``jxbar_gate``
     - 4
     - 802.1Qbv list execution, list swap, gate and guard-band masks
   * - register unit
     - ``jxbar_regs``
     - 1
     - AXI4-Lite slave on ``axi_aclk``, per-port cell times and preemptable
       classes, counters
   * - PTP register
     - ``jxbar_ptp_register``
     - 1
     - the PTP time registered next to its pins
   * - wrappers
     - ``jxbar_sram_2p``, ``jxbar_sram_1p``, ``jxbar_clock_gate``,
       ``jxbar_reset_sync``
     -
     - kit cells and macros behind a neutral interface
   * - level synchronizer
     - ``jxbar_sync``
     -
     - two flops, ``q`` follows ``d`` at the second ``clk`` edge, and
       ``rst_n`` clears both asynchronously

Instances are named ``u_ingress_N``, ``u_xpoint_I_O`` and ``u_status_I_O`` for
ingress port ``I`` and output ``O`` (``I`` differs from ``O``),
``u_egress_N``, ``u_gate_N``, ``u_regs``, ``u_core_reset_sync`` and
``u_axi_reset_sync``. ``QUEUES`` is a parameter of ``jxbar`` and is passed
down. Inside the core the synchronized resets are ``core_rst_n`` and
``axi_rst_n``, both active low with asynchronous assertion.

Ingress unit to crosspoint and queue status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ingress unit drives three lanes, one for each destination. Lane ``k`` of
ingress port ``i`` goes to output ``(i + k + 1) mod 4``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``write_valid``
     - 3
     - one bit a lane, a word (and for word 0 a start event) this cycle
   * - ``abort_valid``
     - 3
     - the open frame of the addressed queue lost a cell
   * - ``write_address``
     - 8
     - ``{queue, slot, word}``; for an abort, the slot of the frame's last
       accepted cell
   * - ``write_data``
     - 32
     - the word
   * - ``cell_first``, ``cell_last``, ``cell_express``, ``cell_long``
     - 1 each
     - header flags of word 0
   * - ``cell_k``
     - 6
     - cells needed before the gate closes
   * - ``return_valid``, ``return_class``
     - 3, 9
     - free events coming back from the outputs, one a lane, with the class of
       the freed cell

Gate engine
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``ptp_time[63:0]``
     - in
     - registered PTP sample
   * - ``cell_time[15:0]``
     - in
     - core copy of ``CELL_TIME`` (``T`` in ns)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:2]``, ``cfg_wdata[31:0]``
     - in
     - one register access at a time from the register unit
   * - ``cfg_done``, ``cfg_rdata[31:0]``, ``cfg_error``
     - out
     - one-cycle answer, any number of cycles after the request
   * - ``gate_open[7:0]``
     - out
     - registered, class ``c`` open now
   * - ``gate_fit[47:0]``
     - out
     - registered, whole cells of ``T`` that fit before class ``c`` closes
       (bits ``6c+5:6c``), 0 to 62, with 63 for never closes

The engine answers every port-block address except ``CELL_TIME``,
``PREEMPT`` and the counters, which the register unit holds itself.

Register unit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``s_axi_*``
     - both
     - the AXI4-Lite slave of the top
   * - ``cell_time[63:0]``, ``preempt[31:0]``
     - out
     - core copies, 16 and 8 bits per port, loaded on ``COMMIT``
   * - ``cfg_valid[3:0]``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - out
     - requests to the gate engines
   * - ``cfg_done[3:0]``, ``cfg_rdata[127:0]``, ``cfg_error[3:0]``
     - in
     - answers of the gate engines
   * - ``drop_counts[191:0]``
     - in
     - per ingress port, frame, queue-full and own-port drops, 16 bits each
   * - ``egress_counts[127:0]``
     - in
     - per output, gate overruns and express mismatches, 16 bits each

Each output scheduler takes ``gate_open``, ``gate_fit`` and its ``preempt``
copy, and the status of its three crosspoints. It returns the free events to
the ingress units and its two counters to the register unit.

Queues and slot addressing
--------------------------

Each crosspoint keeps ``QUEUES`` queues of two cells in one
``RM_IHPSG13_2P_256x32_c2_bm_bist``. The address is ``{queue, slot, word}``
with 3, 1 and 4 bits, so each queue takes 32 words and eight queues fill the
256 words exactly. With ``QUEUES`` at 4, as delivered, the upper half of every
two-port SRAM is unused. Port A writes and port B reads. Bit masks are tied to
all ones, BIST inputs to zero, and ``A_DLY`` and ``B_DLY`` to one, with a tie
cell shared by at most eight pins.

Below eight queues, classes ``2q`` and ``2q + 1`` share queue ``q`` for
``q < 8 - QUEUES`` and are scheduled as one class. The register unit refuses a
write that gives them different gate bits or preemptable settings, because a
shared queue whose head cell is blocked by its own class setting would block
the other class behind it.

The ingress unit keeps for every lane and queue a write slot bit, an open-frame
bit, a discard bit and a count of cells held. It writes a cell into the slot
that its write bit names and flips the bit. The count rises when a cell is
accepted and falls when the free event for that queue arrives back from the
output. The ingress unit's view of a queue is therefore never emptier than the
queue status, so it never writes a slot that still holds a cell. The queue
status keeps per slot an occupied bit, the words written, the head-cell flags
and an abort mark, and per queue a grant pointer and an abort-now bit. The
output frees a slot when it reads word 15 and sends the free event west.

Credits
~~~~~~~

The free event crosses the die in one registered wire stage and becomes a
credit on the lane that serves the output, within 3 cycles of the read of word
15. A single flow at full rate therefore needs the sender to turn a credit into
the first word of the next cell within 9 cycles, since one cell takes 16 cycles
and the fabric's own share of the loop is 7 cycles (3 for the credit, 4 from
the ingress pins to the first read).

After a core reset each lane grants two credits for every queue, queue 0
first, one credit a cycle on all three lanes at once. ``credit_init`` is high
from the reset until the cycle after the last initial credit, which is
``2 * QUEUES + 2`` cycles after the release at the earliest. At its rise
the sender clears its counters, it counts the credits that arrive from then
on, and the ingress unit ignores every cell while ``credit_init`` is high. A
sender that kept its credits over a core reset would otherwise hold four
credits for two slots.

A core reset that comes while the initial credits are being granted restarts
them, so the sender must see a new rise. The first reset edge therefore
takes ``credit_init`` low if it was high, and the second takes it high. No
flop marks that first edge: outside a reset ``credit_init`` is high only
together with the three initial credit lanes, and a reset clears the lanes,
so ``credit_init`` and lane 0 both high can only be seen at a reset's first
edge.

A frame that loses a cell in the middle (its queue was full) is closed by an
abort. The ingress unit sends an abort event naming the slot of the frame's
last accepted cell. If that cell is still queued, the queue status marks the
slot and the output sends the abort word after the cell. If the cell has
already left, the queue status raises the queue's abort-now bit and the output
sends the abort word at its next chance, before any new frame's first cell,
whether or not the frame's gate is open, since it is one word and not a cell.
An express frame's abort word still keeps to the 124-byte rule at a
preemptable frame (see Scheduling).

Scheduling
----------

Each output keeps one frame lock for its express MAC and one for its
preemptable MAC. A lock names the crosspoint and queue of the frame that holds
it. Priority and turn-taking apply only when a frame starts: express before
preemptable, then the higher class, then the crosspoints of that class in turn
from the one after the crosspoint of the last frame started on that side.
Once started, an express frame's cells are taken as they arrive, before any
preemptable cell, as long as each passes its gate check. A preemptable frame's
next cell is taken when no express cell may go and its gate check passes.

An express frame cannot wait for its gate to reopen, so a later express cell
that fails the check closes the frame. The scheduler sends the abort word on
the express side as soon as an express cell could go, counts the event in
``GATE_OVERRUN`` and keeps the frame's lock in a discard state. In that state each further cell of the frame
is granted as it reaches the head of its queue, and only its word 15 is read,
once written, which frees the slot and returns the credit without a word on
the egress port. The discard ends with the frame's last cell, or when the
ingress unit aborts the frame, whose abort word is then dropped. A later
express cell is held to its own ``k`` (1 for a long rest, otherwise the cells
left) without the margin for a missing next cell, and a cell that fits
exactly still waits for the words ahead of it rather than being cut. The cut
needs a firm close: the gate engine marks a class's fit as firm when the
window's next segment closes the class. A fit that only ends at the window's
end, or reads zero while the engine resynchronises after a PTP step, a new
``T`` or a relocated swap, makes the cell wait instead, because the class may
well stay open. Cells
come late when the sender interleaves them with cells for other outputs,
which the interface allows. Take a 1,500-byte express frame (25 cells) at
2.5 Gb/s with ``T`` of 291 ns that starts 8 us before its gate closes, and a
sender that sends one cell to this output in every three. A cell then comes
every 48 cycles (343 ns) and the frame needs about 8.6 us. Up to cell 22 the
rest is at least 124 bytes and each cell needs only its own ``T``, so 23
cells go out, and cell 23 (120 bytes left, ``k = 2``) finds 111 ns left and
is cut. The frame is therefore cut at its first cell that no longer fits, not
as soon as the rest is bound to miss the close, which costs the express MAC
the time of the cells already sent.

A preemptable cell granted between two express cells delays the later one by
about one ``T``, which could push it past an exact fit. The scheduler
therefore keeps a guard bit, registered so that it stays off the grant path,
that stops every preemptable grant while an express frame holds its lock, its
gate is open and its fit is at most one cell above the next cell's own ``k``.
The extra cell covers the cycle by which the guard lags the fit. A next cell
that follows closely (word 0 within 16 cycles of word 15 of the cell before)
reaches the head of its queue within 20 cycles of the read of that word 15,
so for 20 cycles after it a missing next cell counts with ``k`` of 3, its
largest value. A firm fit below that ``k`` (below 1 while the cell has not
arrived) clears the guard, since the cell is cut anyway. An express sender
that is slower than that costs the preemptable side nothing. The guard
does not hold back a preemptable frame that sits at a boundary without the
124-byte flag, because the express cell can't go before it.

A preemptable frame can hold its lock at a gate that never opens again, for
example when a swap puts in a list that closes its class, and the output's
other preemptable classes would then wait for good. An 18-bit counter
(``HELD_LIMIT``, 262,144 cycles or about 1.87 ms) therefore runs while the
frame with the preemptable lock sits at a legal boundary, its last granted
cell read, and its class's gate is closed or shows a fit of zero. It is
cleared in every other cycle, so a cell of the frame that is granted, or a
gate that lets a cell go again, restarts it. When it expires the lock is
marked cut, which stops the frame's grants. The preemptable abort word goes
at the next chance, is counted in ``GATE_OVERRUN``, and puts the lock into a
discard state like that of a cut express frame. Each further cell of the
frame is granted only to have its word 15 read, once written, and the
discard ends with the frame's last cell or with an abort from the ingress
unit. An express grant goes before such a discard, and the discard frees the
express side from the 124-byte rule, since the MAC has seen the frame end.
The counter and its flags stay off the grant path, which only reads two
registered bits.

Arbitration takes one cycle. It reads the registered queue status, the
registered ``gate_open`` and ``gate_fit`` masks and the locks, and writes the
grant register. A cell can be granted when it is at the head of its queue and
has not been granted yet. Its ``k`` is compared with the ``gate_fit`` of its
class, which turns the guard band into a 6-bit compare and keeps the
arbitration inside one cycle. A grant marks the cell as granted and moves the
queue's grant pointer at the same edge, so the next arbitration already sees
the cell behind it.

The read control holds the cell being read and the grant register holds the
next one. A new grant goes straight to the read control when it is free or
reads the last word of its cell at that edge. A frame's lock is released at
the grant of its last cell, not at its read, so the next frame is granted
while the last cell is still being read and frames follow each other without
a bubble. Releasing at the read would cost a cycle per frame, or 17.4 Gb/s with
two-cell frames.

An express cell, or the abort word of an express frame, may go between two
cells of a preemptable frame only if the earlier cell carries the 124-byte
flag. Its header length is then at least 124, so at least 64 bytes of the
frame remain after it. The lock keeps the
flag of the preemptable frame's last granted cell for this check.

A frame's express status is taken from the port's ``PREEMPT`` copy at its
first cell and held to its last. The header's express flag is compared with
it, and a mismatch is counted while the register wins. ``express`` on the
egress port is therefore constant over a frame even when ``PREEMPT`` changes
under a paused frame.

The egress register holds its word while ``ready`` is low. The read control
stops presenting addresses when the words already read would not fit behind
the egress register, and the skid buffer takes the words in flight in the
SRAM output, the capture register and the egress stage.

Guard band
~~~~~~~~~~

The guard band is counted in nanoseconds from the PTP sample to the MAC
accepting the last word at the port's rate. The port's ``CELL_TIME`` register
gives ``T``, the time of one cell at that rate plus the pipeline. A 64-byte
cell takes 204.8 ns at 2.5 Gb/s, and 12 cycles of pipeline add 85.7 ns, so
``T`` is at least 291 ns. At 1 Gb/s it is at least 598 ns. A cell may start
only if its class's gate is open and at least ``k * T`` remain before the gate
closes.

Each gate engine computes ``gate_fit`` from the PTP time, the list and ``T``
ahead of the arbitration, and registers it. It does so in two stages, so that
no bound of release 1.0 moves.

The window holds the current segment of the list and the next two (a
segment is a stretch of constant gate states: an entry, the part of one cut
by the cycle's end or a swap, or the hold of the last entry until the cycle
ends). The generator and the divider deliver a segment in about eight cycles,
which an entry of 64 ns or more leaves time for. A piece shorter than 64 ns
passes in one to nine cycles, and a cycle of 72 ns (an entry of 64 ns and a
stub of 8 ns) needs two segments in ten cycles. The generator therefore cuts a
stub at the cycle's end in the same pass as the next cycle's first segment,
reading the stub's entry and entry 0 back to back. The stub goes to a stub
register, which adds its length to the window's last end and takes one ``T``
off the remainder in the next cycle where it holds one, since a stub is
shorter than ``T``. The segment after it goes to the divider. The two enter
the window in order, in one cycle where there is room, and each keeps its own
gate states. A stub in slot 1 that ends within the same PTP advance as slot 0
leaves the window with it, so the window does not show its gates after it has
ended. A stub in which a change time falls, and any stub while a swap
with a cycle time extension is due, takes a pass of its own. The window
holds at most two segments of 64 ns or more ahead of the divider's, and
pieces under 64 ns take the third slot without counting, so the generator
reads no further ahead than with a window of two and a swap before which a
cycle leaves two short pieces (the stub and the extension's piece) still
finds the new list's first segment in the window.

Each segment end is a 6-bit quotient and a remainder in nanoseconds, counted
down by the PTP advance every cycle. A class that closes at the end of the
current segment, or of the next, gets that quotient, which is exact and firm.
A class that is open through the window gets the quotient of the window's end
as a bound, unless it is open in every entry of the running list and no swap
is pending, in which case it never closes (63), also while the next segment is
not yet in the window.

The deep look-ahead extends the bound of a class that is open through the
window to its real next close, over as many segments as a fit of 62 cells
needs. Each engine keeps, per queue, a reach of 6 bits: the whole cells of
``T`` from a common cell tick to the class's next close. The cell tick is a
phase counter below ``T`` that advances by the PTP advance every cycle and
ticks when the phase plus the advance reaches ``T``, which is then taken off.
The phase is zeroed at every relocation and at a core reset. Every tick lowers
each reach by one, down to zero, so a reach needs no arithmetic in
nanoseconds. With the phase at ``p`` nanoseconds past the last tick, a close
that lies ``reach * T + f`` past the tick (``f`` below ``T``) lies more than
``(reach - 1) * T`` ahead of the PTP sample, so ``reach - 1`` cells always
fit. A deep fit is therefore exact or one cell short, never long.

A walk finds the reaches. It starts at the window's end when the window
holds two segments or more, the stub register is empty, the divider waits
with the next segment and the generator has cut the one after, and it takes the generator's place in the list (entry, hold, cycle
time extension, the distances to the cycle's end and to a pending swap, and
which half it reads). It searches the classes
that are open in the window's last segment and have no firm reach, and it
follows the classes that are closed in every segment of the window, which start
to be searched at the first segment that opens them. The divider's segment is
its first. A searched class that the divider's segment closes closes at the
window's end, whose whole cells from the tick the walk takes from the
window's quotient, so its reach is firm at once. From the segment after the
generator's on, the walk cuts the list into segments by the generator's rules: the cycle's end cuts an entry, the last entry holds until the cycle
ends, a cycle time extension holds the entry running before an old cycle
until the change time, and at a pending swap's change time the new list
starts at its entry 0 from the admin half, with the admin cycle time.

The walk keeps its position as whole cells and a remainder from the cell
tick, and a tick lowers the position's cells as it lowers the reaches. It
works in two stages. The first reads an entry and cuts it. The second, once
the position is exact (its remainder below ``T``), gives every searched class
that the segment closes the position's whole cells as its reach, marked firm,
and then adds the segment's length to the remainder. In every other cycle one
``T`` moves from the remainder into the cells when the remainder holds it.
The walk holds its distances to the cycle's end and to a swap in 24 bits and
never cuts at a distance of 2^24 ns (16.8 ms) or more. That lies beyond the
horizon even at the largest ``T``, so the walk ends before such a distance
could come near. The remainder is held at 2^17 ns, which can only shorten a
reach, and a segment that reaches that limit is the walk's last: the walk
carries its whole cells and ends. While the walk runs, a searched class shows
the position's whole cells as a bound that is not firm, where that is more
than it has, so its fit grows while the walk goes on. A walk ends when no
class is left searched or followed, when its position reaches 63 cells past
the tick (the horizon, which lets every fit up to 62 be shown), or when the
position falls behind the tick, which the walk's speed prevents.

A reach holds as long as its class stays in the run of open segments in
which it was found. When the current segment moves on and the class goes
from open to closed, its reach is dropped, and so is a class's search. All
reaches are dropped, and a walk is stopped, at a relocation (a PTP step, a new
``T``, a window that ran empty, a cancelled or overtaken swap), when
``CONFIG_CHANGE`` is written, when a change time is computed or a swap is
cancelled, and at a core reset. A swap itself
stops a walk but keeps the reaches, since a walk that crossed the change time
followed the new list from there. A new walk starts, when none runs, if a
class open in the window's last segment has no reach, or has only a bound
below 48 cells. Classes that are open in every entry of the running list with
no swap pending are not searched.

A class that is open through the window gets the larger of the window's
quotient and its reach less one, at most 62. A reach of zero gives the
window's quotient. The fit is firm when the reach is firm. While no reach is
known, the fits are the window's own. A reach is never shown for a class that
the window closes, so a class that a segment of the window closes keeps its
exact quotient. No cell therefore
starts that cannot end before its gate closes, given a correct ``T``, and a
fit is at most one cell below the exact count once its reach is known.

After a swap the engine copies the new operational list into the admin half
(256 cycles for 128 entries). The copy's own reads feed the walk. It starts
at the end of the new list's first segment, with the operational cycle time,
searches the classes that entry 0 opens and that hold no firm reach, follows
those that entry 0 closes, takes the entries as the copy reads them (two in
every four cycles), and ends at the last entry or the cycle's end. Its second
stage cannot wait for the position to be exact, so a close that it finds
while the remainder still holds whole cells is short and is kept as a bound.
A reach counts as soon as it is found, a class without one keeps its
window fit until the copy ends, and the open-in-every-entry flags come
from the same reads, as in release 1.0. A walk of its own then refines any
bound. The copy therefore costs no extra read, and its bound of 300 cycles
stays.

The walk reads the list through the single port with the lowest priority,
after the generator, the copy and AXI, one entry at a time. A segment costs
four cycles (the request, the SRAM's output register, the cut and the
second stage), three carries of whole cells fit in that time, and each
further whole cell costs one cycle more. The generator reads at most once in
nine cycles (the 64 ns entry). Without AXI traffic to the list, a walk of
``N`` segments over ``C`` whole cells therefore ends within
``5 N + C + 16`` cycles of its start, and each AXI list access delays it by at
most two cycles. The worst case that the specification carries is a
128-entry list of 64 ns entries with a class's close 127 entries ahead, at
``T`` of 291 ns: 128 segments and at most 29 whole cells, within 685 cycles
(4.9 us). A walk that reaches the horizon over such entries at ``T`` of
598 ns crosses 589 segments in at most 3,040 cycles (21.7 us). It advances
through the list faster than the list runs (four cycles against nine for a
64 ns entry), and its bounds are shown as it goes, so the fits of a class that
stays open grow towards 62 instead of waiting for the walk's end.

A class that stays open at the window's end while a walk runs, and that the
walk did not start with, is taken up by the next walk, so its deep fit can
take the rest of the running walk and a walk of its own. After a swap it can
take the copy and a walk.

The check is therefore conservative. A frame can wait although its class would
stay open longer only while a walk is incomplete, when the class's close lies
beyond the horizon, or by the one cell of a deep fit's rounding.

As an example, take output 1 at 2.5 Gb/s with ``T`` at 291 ns and a
preemptable class that closes in 1,000 ns. A three-cell frame of 150 bytes
needs ``k = 3``, or 873 ns, and starts. Its second cell has 90 bytes left, so
``k = 2`` and the cell needs 582 ns. An express frame may not cut in after the
second cell, because its length is under 124. An express frame that held the
preemptable frame past its close leaves it waiting at a legal boundary for
the next open window. Other preemptable frames wait behind it, and
``GATE_OVERRUN`` counts the event. If the window stays shut for 262,144
cycles the frame is cut (see Scheduling).

Gate lists and swaps
--------------------

Each output's admin and operational lists live in one
``RM_IHPSG13_1P_256x32_c2_bm_bist``, one list in each half. An entry holds
eight gate bits and a 24-bit interval in nanoseconds of at least 64. The
engine reads the operational list ahead of time and has priority on the single
port, then comes its own copy work after a swap, then AXI. A 64 ns entry is
nine cycles long, so the engine needs the port about once in nine cycles.
Where a cycle cuts a short piece off an entry, it reads that entry and entry
0 back to back. Both words are kept until the list or the engine's place
changes, so a short cycle that repeats reads the list only in its first
cycle, and a copy after a swap keeps to its 300 cycles. An AXI access finds the port free within the bound that
the interface document states.

On ``CONFIG_CHANGE`` the engine takes the admin length, base time, cycle time
and extension at once, and computes the change time as the base time, or the
base time plus the smallest whole number of cycle times that lies in the
future, following IEEE 802.1Q "Enhancements for scheduled traffic". It
prefetches the new list's first entry and treats the swap as a gate change in
the guard band, so a class that the new list closes gets no cell that would
run past the change time. The operational list lives in the lower half and
the admin list in the upper half. At the change time the engine starts to
read the operational list from the upper half and copies it into the lower
half, and from the copy's end it reads the lower half again, so no record of
which half serves survives a core reset and both lists keep their places. An
admin write while a swap is pending, up to the cycle before the swap, cancels
it and sets a status bit, and a write that reaches the engine in the swap's
cycle or during the copy waits for the copy's end and then changes the admin
list alone, so a list is never put in service half rewritten. A core reset
also cancels a pending swap. The interface document gives the visible behaviour and
the order of accesses that meet on the port.

A swap reaches the fits in three ways. A change time that lies beyond the
generator's place when it is computed (the end of the segment that the
divider holds, one beyond the window) is taken in by the generator at its
change time, like any segment end, and the walk follows it into the new list.
A class that the new list closes then gets its close as a firm reach, and a
class that both lists keep open is bounded only by the horizon. A change time
that the generator has already passed when it is computed (the current, the
next or the divider's segment ends more than 1 us ahead), and a swap
cancelled after the generator has passed its change time, relocate the engine
as a PTP step does. The fits then read zero and the gates hold for at most
about 2.1 us (the relocation lead of 2,048 ns and the walk to the running
entry). This is the one wait that a swap still imposes on a started express
frame. Software avoids it by writing ``CONFIG_CHANGE`` while the current, the
next and the following entry end within 1 us of the change time, which short
entries give. After ``CONFIG_CHANGE`` is written or a swap cancelled, every
reach is dropped and found again, so the fits are the window's own for one
walk (see Guard band).

A frame that started before ``CONFIG_CHANGE`` was written was checked against
the old list alone. If the new list closes its class at the change time, the
frame can run past it by up to its ``k * T`` less the 1 us that the change
time lies ahead at least, since the deep fits reach up to 62 cells. Software
that closes a class carrying traffic with a swap must therefore write
``CONFIG_CHANGE`` at least the longest frame's ``k * T`` before the change
time, or close the class in the old list first.

After a PTP step the engine finds its place again from the operational
list's base time. A step to a time before that base time puts it where the
list would be had it run before its base with the same cycle time: the entry
at ``(t - base)`` modulo the cycle time, counted forward from the base time of
the cycle that holds ``t``. A pending swap keeps its change time, and a change
time that the step leaves behind takes effect at the end of the relocation,
with the new list placed from its own base time.

Clocks, resets and modes
------------------------

``clk`` is the 140 MHz core clock. ``axi_aclk`` is 70 MHz, derived outside the
block from the same source, with a rising edge on every other rising edge of
``clk``, and enters on its own pin. The constraints time the two clocks
together as synchronous, and the sign-off configuration lists them as
related.

Transfers between the domains use a four-phase level handshake. The AXI side
raises a request with the access held stable, the core side performs it and
raises an acknowledge with the answer, the AXI side takes the answer and drops
its request, and the core side drops its acknowledge. Both edges are timed
paths, since the clocks are synchronous, and no synchronizer is used. A side
in reset holds its half low, and a transfer caught by a reset of either side
is abandoned and answered with SLVERR. Values that the core uses continuously
(cell times and preemptable classes) are copied into the core only on an
explicit ``COMMIT`` over this handshake.

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Each is
asserted asynchronously and released through a two-stage synchronizer on its
own clock. No port accepts a transfer while the logic behind it is in reset.

A reset asserted on its own comes at a time unrelated to the other clock. If
the AXI request and its data were cleared at that moment, the core could
sample the request still high with part of the data already cleared, and
store a wrong cell time, and the same holds for the core's answer and for the
egress and credit pins seen by the MACs and senders. Timing the two clocks as
synchronous does not cover a change that an asynchronous reset launches. So
every register that drives an output pin or a signal read by the other
domain is reset synchronously, on its own clock's edge, by its domain's
synchronized reset. These are the whole register unit, the egress output
registers and the credit pins. Request and data are then cleared on one edge
and the other side, timed as synchronous, sees either the whole access or
none. The gate engines are reset the same way, because their registers drive
the list SRAM's enable, write and address directly. A reset that cleared them
between edges could change the address in the middle of a copy or a list
write and write a half-cleared address, while the list contents must survive
a core reset. The rest of each domain keeps its asynchronous reset. A reset pulse
shorter than a cycle still reaches these registers, because the synchronizer
holds its output low for at least two edges. The one exposure left is the
edge at which the synchronizer output falls, where a register reset this way
can resolve late. That happens once per reset and only as the domain enters
reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the block does
   * - core
     - Every queue is emptied and egress ``valid`` falls at the next ``clk``
       edge. The MAC
       discards a frame that has not seen its ``last``. All gates are open
       with no list running, a pending swap is cancelled, the core copies and
       counters return to their reset values, ``credit_init`` rises and the
       initial credits are granted after the release. Register-unit registers
       stay accessible, and core accesses answer SLVERR.
   * - AXI
     - The register unit returns to its reset values and starts no
       handshake. The core, its copies, its lists and its counters are
       untouched.

The interface document lists every visible effect and the access in the first
cycle after each release.

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
25 MHz (40 ns) with ``scan_en`` high. The synchronized resets are forced
inactive while ``scan_en`` is high, because a 0 shifted through a reset
synchronizer would otherwise reset thousands of flops in the middle of a
shift. Both resets are applied before functional operation resumes. The block
has 17 chains of at most 700 flops each. Chains 0 to 15 hold ``clk`` flops
and chain 16 holds the ``axi_aclk`` flops, so no chain mixes clocks and none
needs a lockup latch. The ``clk`` flops of the layout of run f70 (10,717) fill
the sixteen chains to 669 or 670 flops each. No
chain ends on a synchronizer's first stage. Clock gates use the kit's scan
latch gate, whose test input is held by ``scan_en``.

Floorplan
---------

The die is a rectangle 1.5 times taller than wide, sized for 52% utilization
of cells and macros over the core. The figures below are the plan's. Release
1.0 recomputed the outline from the measured cell area of each synthesis and
fixed it at 1,829.76 by 2,745.54 um. Release 1.1 keeps that outline, since the
chip's floorplan does not move for a functional change and the locked goal of
at most 5.03 mm2 leaves no room to grow it, and the utilization that the
look-ahead brings is reported against the 52% (see Look-ahead budget).

.. list-table:: Core size
   :header-rows: 1

   * - Item
     - Derivation
     - First estimate (mm2)
     - Planned (mm2)
   * - two-port SRAMs
     - 12 x 702.83 x 136.97 um
     - 1.155
     - 1.155
   * - single-port SRAMs
     - 4 x 416.64 x 118.78 um
     - 0.198
     - 0.198
   * - cells
     - First estimate: 38,000 cells (31,000 synthesized and 7,000 for scan,
       trees, hold and ties) at about 20.5 um2. Planned: 61,000 synthesized
       cells, which the routed layout of runs s15 and s25 turned into 77,481
       cells of 1.220 mm2.
     - 0.78
     - 1.22
   * - core at 52%
     - (SRAMs + cells) / 0.52
     - 4.10
     - 4.95

The first estimate's core of 4.10 mm2, at a height of 1.5 times its width, is
1,654 um wide and 2,481 um tall, and the derivation below starts from it. The
planned size gives 4.95 mm2, or 1,816 by 2,724 um, close to the routed core of
1,809.6 by 2,721.6 um in runs s15 and s25. The die adds a margin of 10 um on
every side.

The twelve two-port SRAMs have all their pins on one long edge on Metal2. They
form a central spine of six facing pairs. The lower SRAM of a pair is placed
MX and the upper one R0, so both pin edges face the pair's channel, where the
write registers and read capture registers sit. Pairs meet back to back with
10 um between them. Below the spine a south band of 150 um holds the register
unit, the PTP input register, the reset synchronizers and the clock entry, and
20 um are left above it. The channel width follows from the core height.

.. code-block:: text

   channel = (2,481 - 150 - 20 - 12 x 136.97 - 5 x 10) / 6 = 102.8 um
   spine   = 12 x 136.97 + 6 x 102.8 + 5 x 10            = 2,311 um

No channel may be narrower than 80 um, because 40 um SRAM channels were found
unroutable on this kit. The floorplan script computes the width from the core
and caps it at 125 um, leaving any surplus north of the spine. At a cap of
110 um the channel mouths still overflowed at global route by a track or two
(run g29).

A channel carries about 170 nets along its length (32 data bits, 8 address
bits and controls into each of two write ports, 32 read bits out of each of
two read ports, and the read addresses). At a horizontal pitch of 0.42 um a
102 um channel has about 240 tracks on each horizontal layer, so the channels
are less than half full before the signals that cross the spine.

The spine leaves (1,654 - 703) / 2 = 475 um on each side. The west strip holds
the four ingress units, each at the height of its pins. The east strip holds
the four output schedulers with their queue status, each in the band of its
three crosspoints, which are stacked together in the spine (output ``o``
reads SRAM places 3o to 3o+2). The four single-port SRAMs sit at the north
ends of the strips as rotated pairs, two west and two east, with their gate
engines beside them. The outer SRAM of a pair has its pins towards the
channel between the two, and the inner one towards the spine, where its
engine's logic lies. A pair takes 2 x 118.78 + 120 = 358 um of the strip. The
planned core's strip of (1,816 - 703) / 2 = 556 um then leaves 198 um to the
spine, against the 120 um kept clear so that no channel entrance is blocked.

The placer does not keep to the strips as drawn. It puts most output
schedulers and queue status in the west strip, next to the ingress units
that write the status, and uses the channels for any logic that fits. Fences
that held the schedulers in the east strip, or each channel's registers in
their channel, overflowed global routing by thousands of tracks and added
13% to 24% of wire (run g29), so the placement is left free. Partial
blockages shape it instead. Cells are held to 33% over the outer 80 um of
each channel mouth, and to 40% over 72 um on each side of the spine and
72 um above and below each channel, where the nets that run from one channel
to another turn along the spine. They are held to a third (33%) over the
100 um below the gate list SRAMs, from the core's edge to the spine, where
the routes to those SRAMs' pins climb past their south ends, and to 40% over
the lowest 100 um of each channel between two gate list SRAMs, where those
routes turn up the channel.

Ingress pins are spread along the west edge and egress pins along the east
edge, each port in its own quarter of the height between the south band and
the single-port SRAMs. PTP, AXI, scan, clocks and resets are on the south
edge. Signals route on Metal1 to Metal5.

The routed layout of run f70 has a core of 1,809.6 by 2,721.6 um and a die of
1,829.76 by 2,745.54 um (5.024 mm2, within the goal of 5.03 mm2), 1.500 times
taller than wide at 60.5% utilization. The spine is 2,443 um tall (90% of the
core), with channels of 123.8 to 127.6 um, and each gate list SRAM pair is
196 um clear of the spine.

Clocks
------

Both clock trees start at the south edge. The ``axi_aclk`` tree is balanced to
the ``clk`` tree within 150 ps, because the handshake between the domains is
timed as synchronous, and a larger skew would turn into hold repair on those
paths and eat their setup margin.

The SRAM clock pins are scheduled 0.3 to 0.5 ns ahead of the registers next to
them. An early SRAM clock starts the read earlier, which adds the same time to
the read path into the capture register. It also moves the SRAM's capture edge
away from the launch of new address and data by the registers beside it, which
covers most of the hold that the SRAM inputs need. Setup into the SRAMs pays
for it, but those paths run from registers a few microns away.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps of 2 um at a 100.8 um pitch for
each net are the block's supply pins, with VDD at ``x = 58.08 + 100.8k`` and
VSS at ``x = 108.48 + 100.8k`` um from the die's west edge, so the two nets
alternate every 50.4 um. The VDD offset puts a strap over the ``VDDARRAY!``
pins of each gate list SRAM. Metal5 straps of 2.4 um at a 33.6 um pitch cross
the two-port SRAMs' Metal4 supply pins and meet TopMetal1 above them. The
rotated single-port SRAMs have their Metal4 pins parallel to Metal5, so the
TopMetal1 straps cross them and drop stacked vias. TopMetal2 is left to the
chip.

Static IR drop must stay under 3% per rail, which is 36 mV of the 1.2 V
supply. The block is flat, so the whole limit belongs to it and nothing is
shared between levels. The chip's own drop comes on top and is the
integrator's budget.

Budgets
-------

The planned size is 61,000 synthesized cells, counted as sign-off counts them
with buffers and ties included. It was set from synthesis at ``QUEUES`` 4,
where the RTL of commit e112b32 gave 60,855 cells, 58,138 of them logic
cells, in runs s15 and s25. The table puts the plan's first estimate of each
unit beside run s25's synthesis. Logic cells leave buffers and ties aside, as
the first estimate did, and include the flops. Both are counted over the
unit's instances in the flat netlist, and cells that synthesis placed at the
top level, outside every unit, are counted with credits, PTP and resets.

.. list-table:: Plan for cells and flops
   :header-rows: 1
   :widths: 13 9 8 9 8 53

   * - Unit
     - First estimate, cells
     - First estimate, flops
     - Logic cells, run s25
     - Flops, run s25
     - Reason for the difference
   * - ingress units
     - 3,000
     - 650
     - 3,899
     - 1,036
     - The credit lanes are built here (credit pins, return register and the
       credit held back for a dropped cell, 36 flops a port), which the plan
       listed with PTP and resets. Each port also keeps six bits of state for
       each of its 12 lane queues, three 16-bit saturating drop counters and
       a constant multiplier that gives ``ceil(length / 60)`` for ``k``.
   * - crosspoint channels
     - 4,200
     - 1,030
     - 912
     - 888
     - A channel holds only its write register and read capture register, 74
       flops and two clock gates and no other logic. The clock gates take the
       place of load multiplexers, and the three-way read selection sits in
       the output scheduler.
   * - queue status
     - 5,000
     - 1,600
     - 3,335
     - 1,752
     - Four queues give each status eight slots (run s2 measured 5,508 cells
       at ``QUEUES`` 8). Each slot stores its header flags and ``k`` (11
       bits), and with the 21-bit event register at the end of the ingress
       wire a status has 146 flops. Its head-cell selection is counted at the
       top level.
   * - output schedulers
     - 5,500
     - 800
     - 9,597
     - 1,204
     - The skid buffer of four 36-bit words and the egress register take 181
       of the 301 flops of an output, and picking the egress word from them
       and from three capture registers takes about 260 cells. Each of the 12
       candidate head cells is compared with its class's fit (greater and
       equal, 6 bits), and the check and cut of later express cells and the
       discard of a cut frame came with rows R20, R21 and R25 of the design
       review.
   * - gate engines
     - 6,800
     - 1,100
     - 37,776
     - 4,024
     - An engine (9,444 cells, 1,006 flops) works on 64-bit PTP times. It
       computes the change time as base time plus whole cycles, finds its
       place in the list again after a PTP step or a new ``T``, and turns
       every gate close in its two-entry look-ahead into whole cells of
       ``T``. The next table gives the cost of each part.
   * - register unit
     - 5,000
     - 900
     - 2,001
     - 417
     - The counters sit in the ingress units and output schedulers and the
       list parameters in the gate engines. The unit holds ``CELL_TIME`` and
       ``PREEMPT`` in an AXI copy and a core copy, the AXI slave's address and
       data registers and the handshake, and its largest logic is the
       core-side read selection over 20 counters and four engine answers.
   * - credits, PTP, resets
     - 1,500
     - 300
     - 618
     - 68
     - The PTP input register (64 flops) and the two reset synchronizers (4
       flops) are left here, since the credits are built into the ingress
       units and queue status. The row also counts the 550 top-level cells,
       which synthesis moved out of the units. Of these, 539 belong to the
       queue status and output schedulers (head-cell selection and grant
       decode), 7 drive the resets and ``scan_en``, and 4 lie between the
       register unit and the gate engines.
   * - total
     - 31,000
     - 6,380
     - 58,138
     - 9,389
     - Buffers (2,707) and ties (10) bring synthesis to 60,855 cells.

The first estimate of about 31,000 synthesized logic cells stays in the table
as the plan's first figure. The planned size is now 61,000 synthesized cells,
and run s25 measured 60,855. The first estimate also budgeted about 7,000
cells for scan, the clock tree, the ``scan_en`` and reset trees, hold buffers
and ties. The routed layout of runs s15 and s25 has 77,481 cells of
1.220 mm2, and the floorplan above follows that area.

Gate engines
~~~~~~~~~~~~

Three quarters of an engine is arithmetic on times. None of it is on the
arbitration path, which sees only the registered 6-bit fits. The table splits
one engine by part. The logic cells are those of run s25's netlist, each
counted with the registers that it feeds, and a cell that feeds several parts
is shared among them evenly, so the split is close but not exact. The flops
are counted in the RTL.

.. list-table:: One gate engine
   :header-rows: 1
   :widths: 20 56 12 12

   * - Part
     - What it holds
     - Logic cells
     - Flops
   * - change time and relocation
     - A 64-bit adder and subtracter shared with the generator, with operands
       from six 64-bit registers, the 64-bit scratch and change time
       registers, a bit-serial remainder by the cycle time (a 33-bit trial
       subtraction over 64 cycles) and the walk that finds the running entry
       after a PTP step.
     - 2,860
     - 238
   * - segment generator
     - The 64-bit time of the next segment end, 32-bit distances to the end
       of the cycle and to the swap, their compares with the entry interval
       and the cycle time extension, the 24-bit segment length and the gates
       of a stub at the cycle's end.
     - 2,320
     - 200
   * - divider and look-ahead window
     - A divider that subtracts ``T`` shifted by 5 down to 0 from a 27-bit
       remainder, the stub register, three window entries each with a 6-bit
       quotient and a 27-bit remainder counted down by the PTP advance every
       cycle, and the fit and firm outputs.
     - 2,130
     - 264
   * - admin and operational parameters
     - Base time (64 bits), cycle time and extension (32 bits each) and list
       length, in two sets.
     - 900
     - 271
   * - register access
     - Address decode, refusal checks, the read selection over 13 words and
       the registered answer.
     - 590
     - 48
   * - PTP advance and step detection
     - The previous 64-bit PTP sample, the difference of the lower words and
       two compares of the upper words. All four engines hold the same
       values, and synthesis keeps every register of the RTL so that sign-off
       can match the netlist to it register by register.
     - 380
     - 75
   * - list port, copy and status
     - The SRAM output register, port arbitration, the copy after a swap and
       the status bits.
     - 270
     - 53
   * - one engine
     -
     - 9,444
     - 1,149

The engines could be made smaller in several ways, none of them built. One PTP
advance and step detection could serve all four engines and save about 1,100
cells. Change times and relocations are rare, so one change time and
relocation part could serve the four engines in turn and save much of three
times 2,860 cells, but after a PTP step the last engine would then take up to
four times the 2.1 us that the interface states to find its place. Within the
specification's widths, the generator could hold its segment ends as 32-bit
offsets in the cycle, since ``ADMIN_CYCLE`` has 32 bits, and compare with
64-bit times only when a swap or relocation is set up. The 64-bit additions
could also be made 16 bits a cycle. A swap's 1 us of setup leaves time for
that, but the generator adds at every segment end, and the shortest entry
gives it nine cycles.

Look-ahead budget
~~~~~~~~~~~~~~~~~

Release 1.1 adds the deep look-ahead of the Guard band section to each
engine, in the die of release 1.0. The die does not grow, so the look-ahead
must fit in two points of utilization over the 52% that set the outline, and
run g29's zero-overflow margin of about one track decides at global route
whether the layout is accepted. Two points of the core (4.93 mm2) are about
0.099 mm2. The budget below, made before the RTL, asks for far less.

.. list-table:: Cell budget of the deep look-ahead, four engines at ``QUEUES`` 4
   :header-rows: 1
   :widths: 40 30 15 15

   * - Part
     - What it holds
     - Logic cells
     - Flops
   * - reaches
     - per shared queue (four at ``QUEUES`` 4): a 6-bit reach counted down by
       the tick, valid and firm flags, the search flag; the fit as the larger
       of two quotients
     - 1,000
     - 160
   * - walk position
     - whole cells (6 bits) and a 23-bit remainder, the subtraction of ``T``
     - 500
     - 116
   * - walk through the list
     - entry, hold, extension, half, 32-bit distances to the cycle's end and
       to the swap, held gates, segment count, state
     - 1,300
     - 380
   * - cell tick
     - a 16-bit phase and the age of the last walk
     - 200
     - 80
   * - total added
     -
     - 3,000
     - 736
   * - PTP advance and step detection, one for four engines
     - three of the four copies in release 1.0 are removed
     - -1,100
     - -225
   * - net
     -
     - 1,900
     - 511

Classes that share a queue below eight queues have equal gate bits (the
register unit refuses anything else), so they share one reach and one fit.

The look-ahead came out far above this budget. Run s34 synthesized the RTL
of release 1.0 and of release 1.1 with the same settings, and the table gives
what it measured.

.. list-table:: Look-ahead as measured, run s34, ``QUEUES`` 4
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.0
     - Release 1.1
     - Added
   * - logic cells of one gate engine, flops included
     - 9,342
     - 12,436
     - 3,094
   * - flops of one gate engine
     - 1,006
     - 1,149
     - 143
   * - flops of the PTP register
     - 64
     - 128
     - 64
   * - logic cells of the four gate engines (unit count)
     - 36,084
     - 48,172
     - 12,088
   * - synthesized logic cells of the block (unit count)
     - 55,687
     - 68,170
     - 12,483
   * - area of cells and macros after synthesis
     - 2.270 mm2
     - 2.412 mm2
     - 0.143 mm2

Each engine's look-ahead holds about 210 flops, since the 75 flops of its
own PTP advance are gone: the walk's place (the two 24-bit distances, entry,
mode and flags), the cut segment (24-bit length, gates and three cut flags),
the position (6 and 17 bits), the reaches, the searched and followed classes
and the 16-bit phase. At the size of their scan twins these flops alone take
about 0.053 mm2 for the four engines. The logic is mostly the cut of a
segment by the cycle's end, the extension and the swap (five compares of 24
bits or more), the two subtractions that move the walk's place, the
position's additions and carries, and the copy's walk after a swap, which
run s34 measured at about 420 cells an engine. Placement repair and scan
grow the difference further, and the utilization reached at global route
stands in the README with its run. It lies well over two points above the
52% that set the outline, which is listed as open. The named saving of 32-bit
segment offsets in the generator is not taken: it changes the generator's
swap and relocation arithmetic, and it would win back only a small part.

Long wires
~~~~~~~~~~

The start, word and abort events and the credits cross the die, up to 3 mm,
and the read data runs from a channel to the east strip, up to 1.2 mm. Each of
these has a register at both ends and one cycle to itself. A register path
keeps 7.142 - 0.2 (uncertainty) - about 0.6 (clock to output and setup) =
about 6.3 ns for wire and logic, several times what a buffered 3 mm wire
needs. Every port is registered next to its pin.

SRAM read path
~~~~~~~~~~~~~~

.. code-block:: text

   cycle                               7.142 ns
   SRAM clock to output (slow corner) -5.25
   5% OCV on it                        -0.26
   setup uncertainty                   -0.20
   capture register setup             -about 0.2
   left for the wire                   about 1.2 ns

About 1.2 ns remain for the read data, which is enough to reach a register
beside the SRAM but not to cross 1.2 mm of channel and strip and pass the
output's three-way selection. The read capture register is therefore
mandatory. The early SRAM clock adds another 0.3 to 0.5 ns.

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

The SRAM inputs need about 0.36 to 0.4 ns of hold at the fast corner. About
820 input pins are active (twelve two-port SRAMs with about 54 each, four
single-port SRAMs with about 43 each). One delay cell a pin
(``sg13g2_dlygate4sd3_1``, 16.3 um2) is 13,400 um2, or 2% of the cell area
against the 10% allowed. The early SRAM clock covers much of the same hold, so
this is an upper figure. Placement leaves room beside the SRAM pins and the
port registers, so that later hold buffers land within 5 um of their loads.

Verification
------------

The self-checking testbench is written from the interface document alone,
apart from the RTL. It checks every egress word and register answer against a
reference model of the interface, and it has eleven runs.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=basic``
     - registers, latency on every crosspoint and class, own-port and stray
       words, random traffic with random ``ready``
   * - ``+test=workload``
     - permutation traffic with each frame's cells back to back on all four
       outputs, printing ``FIGURE egress_gbps``
   * - ``+test=express``
     - competing express frames, preemption boundaries, ``PREEMPT`` changed
       under a paused frame, an express frame fed at a third of the line rate
       and cut at its gate close
   * - ``+test=gates``
     - gate closes at 2.5 and 1 Gb/s, alternating preemptable windows, a
       short frame at a close
   * - ``+test=lists``
     - list swaps, rewrites during a pending swap, base times, AXI waits, a
       long frame across a swap that closes its class, accesses during the
       copy after a swap
   * - ``+test=drops``
     - full queues and frame errors inside frames, gaps inside cells, a
       second frame opened in a queue with an open frame
   * - ``+test=core_reset``
     - core reset alone in mid-traffic and mid-cell, first access after it,
       resets of a quarter and of one cycle with a cell on a stale credit
   * - ``+test=axi_reset``
     - AXI reset alone in mid-traffic, first access after it,
       ``CONFIG_CHANGE`` with no list running under an express frame
   * - ``+test=pairs``
     - classes sharing a queue below eight queues, interleaving senders
   * - ``+test=ptp``
     - PTP steps and a new ``T`` with lists running, an express frame across
       two steps
   * - ``+test=lookahead``
     - frames that fit only beyond the next entry, at 2.5 and 1 Gb/s, a close
       one entry past the horizon and across the cycle's end, a swap inside
       the look-ahead, ``CONFIG_CHANGE`` under a running express frame, a PTP
       step under a 128-entry list of 64 ns entries, a step before the base
       time, the delay from a gate opening to word 0

Murphi models
~~~~~~~~~~~~~

Two Murphi models check the credit protocol and the output pipeline with
rumur. ``make model`` runs both and fails on any violation,
on a cover point that is never reached, or when a run does not finish within
five minutes. ``make model-bad`` runs broken copies made from the patches in
``tests/cases`` and fails unless each one is caught.

The credit model has one ingress unit, one queue of two slots and one output,
with a core reset, ``credit_init`` and the initial credits. Messages travel on
ordered channels with any delay. These are the start, word and abort events
going east, the free events going west, and the credit pins with
``credit_init`` as the sender samples them. A cell has two words. The sender
keeps its obligations except that it may break one rule once per reset (a
cell without a credit, or frame flags out of order), and it carries an open
frame across a reset, which the interface allows. A message that a state does
not expect (a start event for an occupied slot, a word for a slot that
expects none, a free event for a slot that the ingress unit holds free, an
abort for a cell that ends its frame) is an error.

The pipeline model is one output, cycle by cycle, with two crosspoints of one
express and one preemptable queue each, two slots a queue and two words a
cell. It has the queue status with its occupied, granted and word counts, the
grant pointers, both frame locks with the turn of each side, the grant
register, the read control, the SRAM output, capture and skid stages and the
write registers. Every decision is taken from the registers as they were
before the edge. The ingress side refills a slot on the edge after it is
freed, which is sooner than a credit allows.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Credit model
     - Pipeline model
   * - ownership
     - no slot written while it holds a cell, no slot read while free, the
       ingress view never frees a slot early
     - no slot read while free, no slot rewritten under its read (a
       generation bit)
   * - data
     - no read passes the words written
     - no read of a word before the edge after its write
   * - order
     - cells leave in queue order, frames never interleave, abort only inside
       a frame
     - no interleaving on either MAC, express inside a preemptable frame only
       after a cell with the 124-byte flag, later cells only from the lock's
       queue
   * - credits
     - a sender that keeps the credit rule holds exactly the free slots less
       the credits in flight, and never meets a full queue
     -
   * - deadlock
     - no state without a rule, and every credit comes back
     - no state that can only repeat itself

.. list-table:: Results (4 threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Verdict
   * - credit model
     - 18,179
     - 58,764
     - under 1 s
     - no error, every cover point reached
   * - pipeline model
     - 2,655,199
     - 12,708,595
     - 113 s
     - no error, every cover point reached
   * - credit model, ``credit_init`` never seen rising
     - 134
     - 310
     - under 1 s
     - sender credit counter overflow
   * - credit model, dropped cells keep their credit
     - 75
     - 156
     - under 1 s
     - credit balance violated
   * - pipeline model, read address ahead of the word count
     - 363
     - 615
     - under 1 s
     - read passed the write

The full pipeline model did not finish in ten minutes, so it was cut down.
Traffic comes in rounds in which crosspoint 0 sends two frames and crosspoint
1 one, each of one or two cells and of either class. A round may hold one gap
inside a cell, one cycle with ``ready`` low and one close and reopen of the
preemptable gate, and when it has drained the next round starts. The first
cell of a two-cell preemptable frame may carry the 124-byte flag, which a real
header carries only with three cells to go, since the flag is all that the
scheduler reads. An empty queue restarts at slot 0, which the SRAM's slots
being alike allows. The model leaves out the core reset, the credit delay, the
guard-band arithmetic (the gate mask is free), stalls of more than one cycle,
frames of three or more cells, shared queues below eight, the third
crosspoint and the latency bound. The credit model leaves out classes, several
queues on one lane, and the limit of one credit a lane per cycle.

We decided the following while writing the models. The ingress unit writes the slot named by its write bit and
frees its view of a slot only when the free event arrives. An abort is
attached to the slot of the frame's last accepted cell, or raised at once if
that cell has already left. ``credit_init`` falls only after the sender has
seen it rise, which the ``2 * QUEUES + 2`` cycles of ``credit_init`` ensure
for a sender that samples every cycle. The grant register is the read address
of word 0. The ingress unit and the queue status in the RTL make the same
choices for the slot and the abort, and the output scheduler registers the
read address of word 0 with its grant.

The credit model found one fault. A dropped cell returns no credit, so a
sender loses a credit for good whenever a cell that it sent against a credit
is dropped. The shortest case needs no broken rule. A sender has a frame open
at a core reset, gets its two initial credits and sends the next cell of its
frame. The cell has no ``first`` and the queue has no open frame, so it is
dropped, and so is the rest of the frame, a credit each. With two cells left
the queue has no credit and no cell and stays dead until the next core reset.
The same happens after one cell sent without a credit, once a later frame
meets the full queue and its remaining cells are dropped. The model passes
with a dropped cell that finds room in its queue returning its credit at once
(a cell that finds the queue full was sent without one). We adopted that rule.
The ingress unit holds a returned credit for a cycle when a free event takes
its lane in the same cycle.

A later review found that a second first cell in a queue with an open frame
left that frame open for good when the sender had given it up, so the queue
dropped every later frame. The credit model now closes the open frame by an abort
in that case, as the ingress unit does, and still passes.

The pipeline model found no fault in the plan's pipeline. It needed the grant
to address word 0 directly, since a separate read address stage would make
the latency 8 cycles.

The counterexamples and decisions give these testbench cases.

.. list-table:: Cases from the models
   :header-rows: 1

   * - Case
     - Expected
   * - a frame open at the sender across a core reset, continued after
       ``credit_init`` falls
     - the cells are dropped and counted in ``DROP_FRAME``, and the queue
       keeps two credits
   * - one cell sent without a credit while a credit is in flight, then two
       frames back to back into the same queue
     - a full queue in the middle of the second frame, its queued cells, then
       an abort word, and the queue's credits back to two
   * - a full queue in the middle of a frame whose earlier cells have already
       left
     - the abort word as the next transfer, before any cell of the next frame
   * - a full queue in the middle of a frame with its last accepted cell still
       queued and the next frame's first cell in the other slot
     - the queued cell, the abort word, then the next frame
   * - a core reset with two credits outstanding, the sender sending on stale
       credits until it sees ``credit_init``
     - those cells are ignored and not counted, and no queue is ever found
       full afterwards
   * - a one-cycle gap after word 0 of a cell towards an idle output
     - word 1 waits for its write and the egress data is correct
   * - a two-cell preemptable frame whose first cell is under 124 bytes, with
       an express frame arriving between its cells
     - the express frame waits for the grant of the preemptable frame's last
       cell
   * - two frames back to back in one queue and a third from another
       crosspoint, ``ready`` always high
     - no idle cycle between the frames on the egress port

RTL freeze
----------

The RTL was frozen at commit cf650f9. From the freeze on, an RTL change
needs a reason from a report, a review row or a failing test, named in its
commit message. Two changes followed a second review of the plan: commit
8e72312 (review rows R21 and R23) and commit e112b32 (a failing testbench
run and review row R25). On the RTL of e112b32 the testbench passes on the
RTL and on the synthesized and final netlists, coverage is 97.8% of lines
and 97.2% of branches, and the model findings are settled in the interface.
Its synthesis at ``QUEUES`` 4 (60,855 cells in runs s15 and s25) set the
planned size of 61,000 cells, against the first estimate of about 31,000
(see Budgets).
