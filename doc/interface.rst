Jablonec-XBAR interface
=======================

This document describes what is seen at the ports and registers of ``jxbar``.
It is complete enough to write a testbench from. Internal structure is in the
specification and is not needed here, except where a figure (a latency or a
wait bound) depends on it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 140 MHz (7.142 ns)
   * - ``axi_aclk``
     - in
     - Register clock, 70 MHz (14.284 ns), derived from the source of ``clk``.
       Every rising edge of ``axi_aclk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``clk``
   * - ``axi_aresetn``
     - in
     - Register reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``axi_aclk``
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in[16:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[16:0]``
     - out
     - Scan chain outputs. Driven low in the RTL, connected when the chains
       are stitched.

Chains 0 to 15 hold ``clk`` flops and chain 16 holds the ``axi_aclk`` flops.
No chain holds more than 700 flops.
In the ``shift`` mode both clocks run at 25 MHz with ``scan_en`` high, and the
synchronized resets are held inactive while ``scan_en`` is high, so a shift
never resets a chain. ``rst_n`` and ``axi_aresetn`` should stay high while
shifting, because a raw reset still clears the two flops of its own
synchronizer, which sit in the chains. ``scan_en`` changes only while both
clocks run at the shift period, at least five ``clk`` periods before the next
capture edge. Both resets must be applied before functional operation
resumes.

All ports but ``s_axi_*`` are timed on ``clk``. The ``s_axi_*`` ports are
timed on ``axi_aclk``.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` asserted
     - Every queue is emptied. At the first ``clk`` edge after ``rst_n``
       falls, ``egN_valid`` falls, also in the middle of a cell or frame (the
       MAC discards a frame that has not seen ``last``), ``igN_credit_valid``
       falls and ``igN_credit_init`` rises, or falls for one cycle if it was
       high (see Credits).
       Cells on the ingress ports are ignored. Every gate list stops and all
       gates are open. A pending list swap is cancelled. The core copies of
       cell times and preemptable classes return to their reset values, the
       counters clear and the admin and operational list parameters return to
       their reset values. The list SRAM contents are kept but are not
       operational.
   * - ``rst_n`` released
     - Two ``clk`` edges later the core runs. The initial credits are then
       granted (see Credits), and ``credit_init`` falls after the last of them.
       Ingress words are accepted from the first edge on which ``credit_init``
       is low. A cell that arrives while ``credit_init`` is high is ignored
       and not counted.
   * - ``axi_aresetn`` asserted
     - The AXI slave returns to its reset state, the register copies of cell
       times and preemptable classes return to their reset values, and no
       handshake is started. The core, its copies, its lists and its counters
       are untouched. A core access caught by the reset is abandoned. If the
       core had already acted on it, its effect stands.
   * - ``axi_aresetn`` released
     - The ready outputs rise at the third ``axi_aclk`` edge after
       ``axi_aresetn`` rises, so a waiting request is taken at the fourth.

From the first ``axi_aclk`` edge after ``axi_aresetn`` falls, and while it
stays low, the slave holds ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low.

Every output pin but ``scan_out``, and every signal that one clock domain
passes to the other, comes from a register that is reset on its own clock's edge by that domain's
synchronized reset. These signals therefore change only on a rising edge of
their clock, also when a reset is asserted, and a reset of one domain never
shows the other domain a half-cleared access or answer. The synchronizer
stretches a reset pulse that is shorter than a cycle over at least two edges.
``scan_out`` carries the last register of a chain and has a meaning only in
scan shift, so it may change at a reset in functional operation.
While ``rst_n`` is low, or until its synchronizer has released it, every
access to a core register or list (see Register map) completes with SLVERR and
no effect. Registers of the register unit itself stay accessible. An access
is judged when the slave starts it, once it holds the address and, for a
write, the data. It completes with SLVERR if ``STATUS`` bit 0 then reads 0
or the core enters reset before the answer, and is served otherwise, also
when the core is released while it waits.

Cell format
-----------

A cell is 16 words of 32 bits on consecutive transfers. Word 0 is the header.
Words 1 to 15 carry 60 bytes of frame data, which the fabric does not
interpret. Cells leave the fabric unchanged, header included.

.. list-table:: Header (word 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``dest``
     - Destination port
   * - 4:2
     - ``class``
     - Traffic class, 7 highest
   * - 5
     - ``express``
     - The sender's express flag. Compared with the output's preemptable-class
       register, which decides.
   * - 6
     - ``first``
     - First cell of a frame
   * - 7
     - ``last``
     - Last cell of a frame
   * - 18:8
     - ``length``
     - Bytes of the frame still to be sent from this cell on, 1 to 2047
   * - 31:19
     - reserved
     - Passed through unchanged

A frame of ``L`` bytes takes ``ceil(L / 60)`` cells. The fabric does not check
that ``length`` and ``last`` agree. It uses ``length`` for the guard band and
for the preemption rule, and ``last`` to end a frame.

Ingress ports (west)
--------------------

.. list-table::
   :header-rows: 1

   * - Port (N = 0 to 3)
     - Direction
     - Description
   * - ``igN_valid``
     - in
     - A word is present
   * - ``igN_first``
     - in
     - The word is word 0 of a cell
   * - ``igN_data[31:0]``
     - in
     - Cell word
   * - ``igN_credit_valid[2:0]``
     - out
     - One credit on lane k in this cycle
   * - ``igN_credit_class[8:0]``
     - out
     - Class of lane k's credit in bits 3k+2:3k
   * - ``igN_credit_init``
     - out
     - High from a core reset until the initial credits have been granted

There is no ready: the sender must hold a credit for the queue before it sends
a cell. Lane k of ingress port ``i`` belongs to destination port
``(i + k + 1) mod 4``.

Sender obligations
~~~~~~~~~~~~~~~~~~

- A cell is sent only against a credit of its queue (destination and queue,
  see Queues and classes).
- The 16 words of a cell are sent on consecutive cycles. A gap inside a cell
  is tolerated: it delays the cell but never corrupts it.
- ``igN_first`` is set on word 0 and on no other word.
- A frame's cells go into one queue with no cell of another frame between
  them, in order, first cell with ``first`` set and the final one with
  ``last`` set.
- A credit is turned into the first word of a cell within 9 cycles to reach
  full rate on a single flow. A slower sender loses rate, not data.
- When ``credit_init`` rises, the sender sets its credit counters to zero.
  Every core reset gives a rise. Word 0 of a cell may still arrive up to 9
  cycles after the edge at which ``credit_init`` rose, and none later. The
  sender counts every credit that arrives from the rise on, while
  ``credit_init`` is still high and after it has fallen.

Ingress checks
~~~~~~~~~~~~~~

The ingress unit takes word 0 of a cell only from a word with ``igN_first``
set. A word without ``igN_first`` outside a cell is discarded. Inside a cell,
``igN_first`` is ignored and the word is the next word of the cell.

Each cell is checked once, from its header, in this order. The first rule that
applies decides.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Counter
   * - ``dest`` equals the ingress port
     - Dropped
     - ``DROP_OWN_PORT``
   * - The queue's frame was dropped and this cell belongs to it (no ``first``)
     - Dropped
     - the counter of the first drop of the frame
   * - ``first`` set while the queue has an open frame
     - Dropped, and the rest of this new frame too. The open frame is closed
       by an abort, as if it had lost a cell.
     - ``DROP_FRAME``
   * - ``first`` clear while the queue has no open frame
     - Dropped, and the rest of this frame too
     - ``DROP_FRAME``
   * - The queue holds two cells
     - Dropped, and the rest of the frame
     - ``DROP_QUEUE_FULL``
   * - otherwise
     - Written to its queue
     -

A queue's frame is open from its accepted first cell until its accepted last
cell. A frame that is dropped is closed by its cell with ``last`` set; that
cell is dropped too. When a cell of an open frame is dropped, or a new frame
starts while it is open, the cells already queued for the open frame still
leave, and the output then closes it with one extra word (see Egress ports).
The queue then takes the sender's next frame, so a sender that left a frame
unfinished costs that frame and the one that it started too early. If the
sender goes on with the left frame after all, its cells arrive with no frame
open and are dropped, until a later frame starts. The ingress unit cannot
tell whose a cell without ``first`` is, so a cell of the left frame that
comes after a later frame has started joins that frame. Each dropped cell
counts once.

A dropped cell that finds room in its queue returns its credit on its lane,
with the class from its header, because the sender spent a credit on it (for
example on the next cell of a frame that was open at the sender across a core
reset). The credit is on the pins within 4 cycles of the edge that samples
word 0. A cell finds room when the ingress unit's own count of the queue's
cells is below two at its header. That count falls when a freed slot's credit
reaches the pins. This holds for every drop but the own-port one, so a later
cell of a frame dropped for a full queue gets its credit back once the queue
has room, and still counts in ``DROP_QUEUE_FULL``. A cell that finds the
queue full, or whose destination is its own port, returns none.

Queues and classes
~~~~~~~~~~~~~~~~~~

Each crosspoint has ``QUEUES`` queues of two cells (``QUEUES`` is a parameter,
4 to 8 accepted, 4 as delivered; ``CONFIG`` reads it back). With ``P = 8 - QUEUES``, classes ``2q`` and
``2q + 1`` share queue ``q`` for ``q < P``, and every class ``c >= 2P`` has
queue ``c - P`` of its own. Classes that share a queue are scheduled as one,
so their gate bits and preemptable settings must be equal; the register unit
refuses a write that makes them differ (see Register map).

Credits
~~~~~~~

A queue's slot is freed when word 15 of its cell is read for the output. The
credit reaches ``igN_credit_valid`` within 3 cycles and carries the class from
the freed cell's header. At most one credit a lane is granted per cycle.

After a core reset, each lane grants two credits for every queue, both credits
of queue 0 first, then both of queue 1, and so on, at one credit a cycle on
each of the three lanes at once, so the initial credits take ``2 * QUEUES``
cycles. The first of them is on the pins from the third ``clk`` edge after
``rst_n`` rises, so the sender samples it at the fourth. An initial credit
carries the lowest class of its queue. ``credit_init`` falls in the cycle
after the last initial credit.

``credit_init`` rises at the first ``clk`` edge of a core reset. A reset that
finds it still high, because the initial credits of an earlier reset are
being granted, takes it low at its first edge and high again at its second,
and the sequence starts again from queue 0 after the release. A sender that
clears its counters at every rise therefore ends with exactly two credits per
queue. From its rise ``credit_init`` is high for at least ``2 * QUEUES + 1``
cycles (9 at ``QUEUES`` = 4), also after the shortest reset, so a cell that
the sender started on a credit from before the reset arrives while it is high
and is ignored as a whole. Its later words arrive outside a cell and are
discarded.

Egress ports (east)
-------------------

.. list-table::
   :header-rows: 1

   * - Port (N = 0 to 3)
     - Direction
     - Description
   * - ``egN_valid``
     - out
     - A word is present
   * - ``egN_first``
     - out
     - The word is word 0 of a cell
   * - ``egN_last``
     - out
     - The word is the last word of a frame
   * - ``egN_abort``
     - out
     - The frame is closed as bad; only together with ``last``
   * - ``egN_express``
     - out
     - The word belongs to the express MAC (1) or the preemptable MAC (0)
   * - ``egN_data[31:0]``
     - out
     - Cell word
   * - ``egN_ready``
     - in
     - The MAC takes the word

A word is transferred on a rising edge of ``clk`` with ``valid`` and
``ready`` high. While ``ready`` is low the port holds the word and every
signal with it. ``valid`` does not fall without a transfer, except at a core
reset.

A frame's words all have the same ``express``. ``last`` is set on word 15 of
the cell whose header has ``last`` set. A frame that lost a cell at the ingress
is closed by an extra word with ``last`` and ``abort`` set, ``first`` clear and
data zero, after its queued cells.

Scheduling
~~~~~~~~~~

Each output takes cells from the three crosspoints of the other ingress ports.
It keeps one frame lock for the express MAC and one for the preemptable MAC.

- A frame's express status is set at its first cell: express if its class is
  not set in the output's ``PREEMPT`` register, preemptable if it is. It holds
  to the frame's last cell. The header ``express`` flag of the first cell
  is compared with it, and no other cell's flag. A frame whose flag differs
  counts in ``EXPRESS_MISMATCH``, and the register wins.
- A frame starts only when no frame holds the lock of its side. Among the
  cells that may start a frame, express goes before preemptable, then the
  higher class, then the crosspoints of that class in turn. The turn goes
  round in ascending ingress port order, cyclically, from the one after the
  crosspoint of the last frame started on that side. After a core reset,
  ingress ``(N + 1) mod 4`` comes first on output N.
- Once started, an express frame's cells are taken as they arrive, before any
  preemptable cell, as long as each passes its gate check. An express frame
  that meets its gate close is closed by an abort (see Gates and guard band).
- A preemptable frame's next cell is taken when no express cell may go and its
  gate check passes. A preemptable frame that waits too long at a gate that
  lets none of its cells go is cut (see Gates and guard band). An express
  cell, or the abort word that closes an express frame, may go between two
  cells of a preemptable frame only if the header ``length`` of the earlier
  cell is at least 124, so at least 64 bytes of the frame remain.
- While an express frame is in progress and its gate is open, no
  preemptable cell is taken while less than ``(k + 2) * T`` remain before
  the express class's gate closes, where ``k`` is that of the express
  frame's next cell. A preemptable cell delays the express cell by about one
  ``T``, and the check is made a cycle ahead. Until the next cell arrives,
  ``k`` is taken as 3 for 20 cycles after word 15 of the cell before it is
  read, which covers a next cell that follows closely, and no preemptable
  cell is held back after that. The rule does not apply when a close that
  the engine has seen already leaves less than ``k * T`` (less than ``T``
  while the cell has not arrived), since the express cell is then cut
  anyway.
- The lock is released when the last cell of the frame is granted, so frames
  follow each other without a gap.
- A started cell always completes.

Gates and guard band
~~~~~~~~~~~~~~~~~~~~

Each output has a gate engine that runs an IEEE 802.1Qbv list. Gate bit ``c``
of the current entry opens class ``c``. A piece of an entry that the cycle's
end or a change time cuts to less than 64 ns keeps the entry's gate bits, and
where this section counts entries ahead, such a piece is not counted. With no list running and no swap
pending all gates are open and no guard band applies. While the first swap is
pending, its change time counts as a gate change, so a class that the new
list closes gets no cell that would run past the change time.

The output's ``CELL_TIME`` register gives ``T``, the time in nanoseconds that
one cell takes from the PTP sample at ``ptp_time`` to the MAC accepting its
last word, for the port's line rate. It must be at least the cell's
transmission time at that rate plus 12 cycles of pipeline (86 ns). For a
cell, ``k`` is the number of cells that must complete before the gate may
close:

- first cell of a frame: ``ceil(length / 60)``, the whole frame;
- later cell of a frame: 1 if ``length >= 124``, else ``ceil(length / 60)``.

A cell may start only if its class's gate is open and at least ``k * T``
nanoseconds remain before the gate closes, as seen at the PTP sample. Two
rules add margin near a close. A cell with ``k`` of 2 or more that is not the
last of its frame needs ``(k + 2) * T`` until its next cell is queued, so a
late next cell does not strand the frame. A cell whose ``k * T`` fits exactly
also waits until the words ahead of it have reached the MAC, because at a
throttled port they would eat into ``T``. The
engine sees each class's next close over as many entries as a fit needs,
across the end of the cycle, a cycle time extension and a pending swap into
the new list's entries, up to 62 whole cells of ``T``. A class that is open in
every entry of the running list, with no swap pending, never closes. Beyond
the current and the next entry, a fit is exact or one cell short, so a frame
may start up to one ``T`` later than its exact fit allows. No cell is started
that cannot end before its gate closes, given a correct ``T``.

The engine finds a deep close by reading the list ahead, one entry in four
cycles, with the lowest priority on the list's port. Until it has read that
far, a class that is open through the current and the next entry counts as
closing at the end of the next one, as in release 1.0. The engine starts
reading when an entry that opens a class becomes the next entry, and a read
over ``N`` entries and ``C`` whole cells of ``T`` takes at most
``5 N + C + 16`` core cycles, plus two for each AXI access to the same port's
list. A class that opens while the engine is reading for another can wait for
that read and one of its own. For a 128-entry list of 64 ns entries whose
class closes 127 entries ahead, at ``T`` of 291 ns, the deep fit is known
within 685 cycles (4.9 us) of the entry that opens the class becoming the
next entry. The fit of a class that stays open grows as the engine reads on,
up to 62 cells. After a PTP step or a new ``T`` the fits read zero for up to
about 2.1 us as before, then show the two-entry fits, and the deep fits follow
within the same bounds. After a swap the copy's own reads give the new list's
closes, so the copy keeps its bound of 300 cycles.

Software can write lists with short entries. For example, with ``T`` of
291 ns a 1,500-byte frame (25 cells) needs about 7.9 us with the two-cell
margin. A class that is open for 10 us in ten entries of 1 us takes it at the
start of the first entry, as it does in two entries of 5 us. At 1 Gb/s
(``T`` of 598 ns) the same frame needs 16.1 us, which 17 entries of 1 us
give, and a 14-cell frame (about 9.6 us) fits in ten.

When express traffic holds a preemptable frame until its gate closes, the
frame waits at its legal boundary until the gate opens again (or until it
is cut, see below), other preemptable frames wait behind it, and
``GATE_OVERRUN`` counts one event for each such wait. It counts only when an express cell has gone out between two
of the frame's cells, the frame sits at a legal boundary (its last granted
cell has been read) and its gate is closed. A wait and a cut in the same
cycle count two.

A preemptable frame is cut when it sits at a legal boundary (its last granted
cell has been read and its next cell is not granted) while its class's gate
lets no cell go (the gate is closed, or open with a fit of zero cells) for
262,144 consecutive core cycles (about 1.87 ms), whatever held it there. The
count runs whether or not the frame's next cell has arrived, and restarts
whenever the gate lets a cell of the class go again or a cell of the frame is
granted, so a frame whose gate opens again within that time waits for it. At
the cut the output sends one abort word on the preemptable side (``last`` and
``abort`` set, ``express`` and ``first`` clear, data zero) at its next chance,
and ``GATE_OVERRUN`` counts one event. The frame's remaining cells are then
taken from the queue as they arrive and discarded. Their slots are freed and
their credits return as for a cell that was sent. The discard ends with the
frame's last cell, or silently when the ingress unit aborts the frame. Until
then the preemptable side of the output starts no other frame, while the
express side goes on.

An express frame cannot pause, so a later express cell that meets its
gate's close closes the frame instead. This happens when the frame's cells
come slower than the line rate, for example because the sender interleaves
them with cells for other outputs. A later express cell is cut when its
class's gate is closed, or when its ``k * T`` does not fit before a close
that the engine has seen, in the next entry or deeper. A deep close is known
to one cell, so a cell whose ``k * T`` misses it by less than one ``T`` may be
cut too. Where the only bound is the end of what the engine has read (the
class is open through all of it), or the fits read zero for a
resynchronisation, the cell waits until the engine sees further. During a
resynchronisation the gates keep their values from before it, so a class that
they show closed still cuts the cell. A pending swap no longer bounds a class
that both lists keep open, except by the horizon, so a started express frame
waits at a swap only in two cases: a swap whose change time the engine had
already read past when it was computed or cancelled, which resynchronises
the engine for up to about 2.1 us (see List swap), and, after
``CONFIG_CHANGE`` is written or a swap is cancelled, the time that the engine
takes to compute the change time (at most 80 core cycles) and to read ahead
again (see above). A cell whose ``k * T`` fits exactly and
that only waits for the words ahead of it to reach the MAC is not cut either.

At a cut the output sends the abort word (one word with ``last``, ``abort``
and ``express`` set, ``first`` clear and data zero) at its next chance that
the 124-byte rule allows (see Scheduling), and ``GATE_OVERRUN`` counts one
event. The frame's remaining cells are then
taken from the queue as they arrive and discarded. Their slots are freed and
their credits return as for a cell that was sent. The discard ends with the
frame's last cell, or silently when the ingress unit aborts the frame. Until
then the express side of the output starts no other frame, so a sender that
is slow with the rest of a cut frame holds up the output's express traffic.
A frame starts only when all of it fits, so a frame whose cells follow each
other closely (word 0 of each later cell within 16 cycles of word 15 of the
cell before) and whose MAC takes its words at the line rate is cut only when
a list swap or a resynchronisation moves its close.

Latency
~~~~~~~

When its gate is open with at least ``k * T`` to spare and the output has no
frame open on either side, word 0 of a cell sampled on the ingress pins at
rising edge ``n`` is presented on the egress pins so that the MAC samples it
at edge ``n + 7``. The bound is edge ``n + 8``.

A cell that waits at the head of its queue for its gate to open, with
``ready`` high and the output idle, is presented on the egress pins so that
the MAC samples word 0 at most 8 edges after the first edge whose
``ptp_time`` sample is at or past the opening, provided the cell's ``k * T``
fits within the current and the next entry at that sample or the deep fit is
already known (see Gates and guard band). The same bound holds when the
opening is the first entry of a new list, or is reached after a
resynchronisation.

PTP time
--------

``ptp_time[63:0]`` is an input on ``clk``, in nanoseconds. It is sampled on
every edge. It advances by the clock period on average and may step in whole
nanoseconds. The latency, the fits and the swap times hold for samples that
never run ahead of the true time and lag it by at most eight cycles, so a
sample may be held for up to eight cycles. A sample that wanders further costs
latency (up to 13 edges for 30 ns around the true time), and one that wanders
by about 150 ns makes the engines resynchronise again and again. A step
backwards or of more than 64 ns in one cycle closes all guard bands (every fit
reads zero) while the engines find their place in the list again, which takes
at least 64 cycles and at most about 2.1 us. ``gate_open`` keeps its value
from before the step meanwhile. No frame starts in that time, and the next
cell of an express frame waits (see Gates and guard band). A new ``T`` after ``COMMIT`` does the same, and so does a swap
that is cancelled, or computed, after the engine has read the list past its
change time. The engine then shows the fits of the current and the next
entry, and its deeper fits follow as it reads ahead (see Gates and guard
band).

A step to a time before the operational list's base time leaves the list
running as if it had run before its base with the same cycle time: the
engine takes the entry at ``(t - base)`` modulo the cycle time. A pending
swap keeps its change time. A step forward past a pending change time puts
the new list in service at the end of the resynchronisation, placed from its
own base time.

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
   * - ``s_axi_rdata``
     - out
     - 32

The slave serves one access at a time. A write needs its address and data,
which may come in either order. When a read and a write are both waiting, the
write is served first. A read waits while the slave holds the address or the
data of a write, until that write is served. Responses are OKAY (0) or SLVERR
(2). A write with ``s_axi_wstrb`` other than ``4'hF``, an access to an address
that is not in the map, a write to a read-only register and a read of a
write-only register all complete with SLVERR and no effect. Addresses are byte
addresses; bits 1:0 are ignored.

Register map
~~~~~~~~~~~~

Global registers are held in the register unit. Port blocks start at
``0x1000 * (N + 1)`` for port N; their registers are core registers, reached
over a handshake between the clock domains, except ``CELL_TIME`` and
``PREEMPT``.

.. list-table:: Global registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4A58_4252
     - Block identifier
   * - 0x0004
     - ``CONFIG``
     - RO
     - QUEUES
     - Bits 3:0 hold ``QUEUES``
   * - 0x0008
     - ``COMMIT``
     - WO
     -
     - Writing 1 in bit 0 copies every port's ``CELL_TIME`` and ``PREEMPT``
       into the core in one transfer. A core register access, SLVERR while the
       core is in reset.
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - Bit 0: the core is out of reset

.. list-table:: Port registers, at offsets from the port's block
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CELL_TIME``
     - RW
     - 0x0000_0200
     - ``T`` in ns, bits 15:0. Bits 31:16 read 0 and are ignored on
       writes. Register unit, used after ``COMMIT``.
   * - 0x004
     - ``PREEMPT``
     - RW
     - 0
     - Bit ``c`` set: class ``c`` is preemptable. Bits 31:8 read 0 and are
       ignored on writes. Register unit, used after ``COMMIT``.
   * - 0x008
     - ``CONFIG_CHANGE``
     - WO
     -
     - Writing 1 in bit 0 takes the admin list and parameters for a swap
   * - 0x00C
     - ``LIST_STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``PENDING`` (RO): a swap waits for its time. Bit 1 ``CANCELLED``
       (W1C): an admin write cancelled a pending swap. Bit 2 ``RUNNING``
       (RO): an operational list runs.
   * - 0x010
     - ``ADMIN_LENGTH``
     - RW
     - 1
     - Entries in the admin list, 1 to 128
   * - 0x014
     - ``ADMIN_BASE_LO``
     - RW
     - 0
     - Admin base time, bits 31:0, ns
   * - 0x018
     - ``ADMIN_BASE_HI``
     - RW
     - 0
     - Admin base time, bits 63:32
   * - 0x01C
     - ``ADMIN_CYCLE``
     - RW
     - 0x0000_F424
     - Admin cycle time in ns, at least 64 (reset 62,500)
   * - 0x020
     - ``ADMIN_CYCLE_EXT``
     - RW
     - 0
     - Admin cycle time extension in ns
   * - 0x024
     - ``OPER_LENGTH``
     - RO
     - 0
     - Entries in the operational list
   * - 0x028
     - ``OPER_BASE_LO``
     - RO
     - 0
     - Operational base time, bits 31:0
   * - 0x02C
     - ``OPER_BASE_HI``
     - RO
     - 0
     - Operational base time, bits 63:32
   * - 0x030
     - ``OPER_CYCLE``
     - RO
     - 0
     - Operational cycle time
   * - 0x034
     - ``OPER_CYCLE_EXT``
     - RO
     - 0
     - Operational cycle time extension
   * - 0x038
     - ``CHANGE_TIME_LO``
     - RO
     - 0
     - Time of the pending or last swap, bits 31:0. After a cancel, the
       cancelled swap's time, or the previous value if the cancel came
       before it was computed.
   * - 0x03C
     - ``CHANGE_TIME_HI``
     - RO
     - 0
     - Bits 63:32 of ``CHANGE_TIME``
   * - 0x040
     - ``DROP_OWN_PORT``
     - RO
     - 0
     - Ingress N, 16-bit count, saturating
   * - 0x044
     - ``DROP_QUEUE_FULL``
     - RO
     - 0
     - Ingress N, 16-bit count, saturating
   * - 0x048
     - ``DROP_FRAME``
     - RO
     - 0
     - Ingress N, 16-bit count, saturating
   * - 0x04C
     - ``EXPRESS_MISMATCH``
     - RO
     - 0
     - Output N, frames whose first cell's header ``express`` flag differed
       from ``PREEMPT``, 16-bit, saturating
   * - 0x050
     - ``GATE_OVERRUN``
     - RO
     - 0
     - Output N, preemptable frames held past their gate close, preemptable
       frames cut after 262,144 cycles at a gate that let none of their cells
       go, and express frames closed by an abort at their gate close, 16-bit,
       saturating
   * - 0x800 + 4e
     - ``ADMIN_LIST[e]``
     - RW
     - kept
     - Entry e (0 to 127): bits 31:24 gate states, bits 23:0 interval in ns,
       at least 64
   * - 0xA00 + 4e
     - ``OPER_LIST[e]``
     - RO
     - kept
     - Entry e of the operational list

Counters clear at a core reset.

Writes that are refused with SLVERR and no effect:

- ``ADMIN_LIST[e]`` with an interval below 64, ``ADMIN_LENGTH`` outside 1 to
  128, ``ADMIN_CYCLE`` below 64;
- with ``QUEUES`` below 8, ``ADMIN_LIST[e]`` whose gate bits differ within a
  pair of classes that share a queue, and ``PREEMPT`` whose bits so differ;
- every core register and list access while the core is in reset.

List swap
~~~~~~~~~

Software writes the admin list, ``ADMIN_LENGTH``, ``ADMIN_BASE``,
``ADMIN_CYCLE`` and ``ADMIN_CYCLE_EXT``, then ``CONFIG_CHANGE``. The engine
takes all admin values at once, sets ``PENDING`` and computes the change time:
the admin base time if it is later than the current PTP time plus 1 us,
otherwise the base time plus the smallest whole number of admin cycle times
that is. A ``CONFIG_CHANGE`` that starts a swap while the engine resynchronises (see
PTP time) is taken only when the resynchronisation ends, up to about 2.1 us
later, and its change time is computed from the PTP time then. A base time
that was more than 1 us ahead when ``CONFIG_CHANGE`` was written but is no
longer 1 us ahead at that point becomes the base time plus one or more admin
cycle times. At the change time the new list becomes operational and starts at
its entry 0. The engine then copies the new operational list into the admin half,
so the admin list reads back as it was written, and clears ``PENDING``.

While ``PENDING`` is set, a write to ``ADMIN_LIST``, ``ADMIN_LENGTH``,
``ADMIN_BASE_*``, ``ADMIN_CYCLE``, ``ADMIN_CYCLE_EXT`` or ``CONFIG_CHANGE``
takes effect, cancels the swap, clears ``PENDING`` and sets ``CANCELLED``. The
old list keeps running. A core reset also cancels it.

An operational list runs its entries in order from its base time, each for its
interval. A cycle restarts at entry 0 every ``OPER_CYCLE`` ns from the base
time, cutting the entry that is running. If the entries end before the cycle
does, the last entry's gate states hold until the cycle ends. When a pending
change time falls less than ``OPER_CYCLE_EXT`` ns after the start of an old
cycle, that old cycle is not started and the entry running before it holds
until the change time.

List access and wait bound
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output's lists share one single-port SRAM. The engine's reads of the
operational list come first, then its copy after a swap, then AXI. An AXI
access to a list waits at most 40 core cycles for the SRAM outside a copy and
a resynchronisation. The engine's reads ahead for its deep fits come after
AXI and never lengthen that wait. A copy takes at most 300 core cycles, during which every
access to the port's core registers waits. With one resynchronisation (a PTP
step or a new ``T``) from the swap to the copy's end, ``PENDING`` clears at most
430 core cycles after the change time, since the engine's walk over up to 128
entries and its first reads of the list go ahead of the copy. Each further
resynchronisation in that time can add as much again. Reads of the
operational list during a copy return the new list. A read of ``CHANGE_TIME`` after
``CONFIG_CHANGE`` waits until the change time is computed, at most 80 core
cycles, and then returns it. A ``CONFIG_CHANGE`` write that starts a swap
during a resynchronisation waits for its end, up to about 2.1 us.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write waiting together
     - The write is served first. A read also waits behind a write whose
       address or data alone has been taken.
   * - AXI list access and the engine's fetch on one SRAM
     - The fetch goes first; AXI waits within the bound above
   * - Admin write while a swap is pending
     - The write takes effect and the swap is cancelled (``CANCELLED``)
   * - Admin write or ``CONFIG_CHANGE`` that reaches the engine in the cycles
       around a pending change time
     - Either the swap is cancelled as above and the old list keeps running,
       or the swap takes place, and the write waits for the copy's end and
       then takes effect on the new admin list without ``CANCELLED``. A
       ``CONFIG_CHANGE`` then schedules a new swap. Which of the two happens
       is free. The list in service is never half rewritten.
   * - ``CONFIG_CHANGE`` while a swap is pending
     - The pending swap is cancelled and ``CANCELLED`` set; no new swap
       starts. Write ``CONFIG_CHANGE`` again to schedule one.
   * - A credit freed and a cell written for one queue in one cycle
     - Both take effect; the queue's count is unchanged
   * - Both resets together
     - The whole block is in reset; each domain leaves it on its own
       synchronizer
   * - Core reset during an AXI access to a core register
     - SLVERR. A write may have taken effect before the reset, which then
       clears it. The list SRAM is kept, so an ``ADMIN_LIST`` entry written
       this way holds its old or its new value.
   * - Core access that spans the core's release
     - Judged when the slave starts it, as given under Reset of one domain
       alone
   * - AXI reset during a core access
     - No response is given; the core may have acted on it
   * - ``ready`` low when a gate closes
     - The cell in progress completes as ``ready`` allows; no new cell of
       that class starts
   * - ``COMMIT`` while frames are running
     - A frame keeps the express status that it started with. A new ``T``
       closes the guard bands for up to about 2.1 us while the engine
       recomputes them, as after a PTP step.
