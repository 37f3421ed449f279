Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row gives a failing case, its severity, the fix now in
the specification, and the testbench run (``+test=NAME``) or flow run that
covers it. Status is open until that test exists and passes. Passes means every run
named passed at commit 50c18ef, at ``QUEUES`` 4 and 8 where the bench has
both. Rows R18 to R20 come from later work on the plan and got the same
treatment. Rows R21 to R26 come from a second review of the plan against the
requirements, and their status refers to commit 73a9176. Row R27 comes from
the layout work on the floorplan, and its status refers to run g29. Rows R28
to R32 come from a review of the plan for release 1.1, the deep look-ahead of
row R22, before its specification was written, and rows R33 to R44 from a
review of that specification before the RTL was changed. Row R45 was found
by the bench of release 1.1, and row R46 by the layout check. The status of
rows R22 and R28 to R45 refers to run b37, the bench of commit 9b6a5ae at
``QUEUES`` 4 and 8, and that of row R46 to run f38.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 14 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two 3-cell class-7 express frames from crosspoints 1 and 2 to output 0
       left as A1 B1 A2 B2 A3 B3 on the express MAC, because crosspoints of
       one class took turns per cell. A higher-class express cell also split a
       lower-class express frame.
     - serious
     - A frame lock for each MAC side. Priority and turns apply only when a
       frame starts.
     - ``+test=express``
     - passes
   * - R2
     - A cell granted 19 cycles before its gate closes ended about 8 cycles
       late at 2.5 Gb/s, 48 at 1 Gb/s, and 2 to 3 late with ``ready`` always
       high, because the guard band ignored the MAC's rate and the 22 cycles
       from the PTP sample to the last word.
     - serious
     - A per-port cell time ``T`` in nanoseconds, from the PTP sample to the
       last word at the port's rate.
     - ``+test=gates``
     - passes
   * - R3
     - A 1,500-byte preemptable frame started 8 cells before its close held
       the lock through the next class's whole window. A 2-cell frame whose
       last cell failed the guard band blocked a waiting express cell for the
       closed window. An express frame was cut by its own close.
     - serious
     - Express frames and new preemptable frames start only if the whole
       frame fits. A later preemptable cell starts only if the gate stays open
       to the next legal pause. A frame stretched by express traffic waits at
       a legal boundary and is counted.
     - ``+test=gates``
     - passes
   * - R4
     - With ``QUEUES`` at 4, a class-3 first cell queued ahead of frame X's
       second cell in the queue that classes 2 and 3 share stopped preemptable
       traffic for good. A closed class-6 cell blocked an open class-7 cell
       behind it for 850 us.
     - serious
     - Frames never interleave in a queue (a second open frame is dropped and
       counted). Paired classes are scheduled as one and must share gate bits
       and express settings. Credits name the freed cell's class.
     - ``+test=pairs``, at ``QUEUES`` 4 and 8
     - passes
   * - R5
     - A core reset after one transfer left the request toggle at 1 and the
       core's copy at 0, so the last access repeated. A write in flight was
       answered OKAY although it never happened. An AXI reset alone made a
       phantom access at address 0.
     - serious
     - A four-phase level handshake with each side low in reset, a caught
       transfer answered SLVERR, and core copies loaded only on ``COMMIT``.
     - ``+test=core_reset``, ``+test=axi_reset``
     - passes
   * - R6
     - A rewrite of the admin list during a pending swap put entries 0 to 40
       of the new list and 41 to 127 of the old in service. After a plain flip
       the admin half held the previous list, so an edit and swap installed a
       list two generations old.
     - serious
     - An admin write while a swap is pending cancels it and sets a status
       bit. After the flip the engine copies the operational list into the
       admin half.
     - ``+test=lists``
     - passes
   * - R7
     - Twelve SRAMs of 137 um, six 60 um channels and a 298 um single-port
       band left 133 um for the joints and the south logic of a 2,434 um core,
       and 40 um channels are unroutable on this kit.
     - serious
     - Single-port SRAMs at the north ends of the strips, a spine of nearly
       full height with channels of at least 80 um, and a 150 um south band.
     - runs g6 and r8: channels of 108.7 to 112.5 um, detailed routing
       with no violation
     - passes, with 21 edges of global-route overflow open
   * - R8
     - After a core reset alone the sender kept its old credits and got two
       new ones per queue, four for two slots, and overflowed the queue.
     - moderate
     - ``credit_init`` on each ingress port, high until the initial credits
       are granted, while the sender clears its counters.
     - ``+test=core_reset``, ``make model-bad``
     - passes
   * - R9
     - Class 3 made express while its frame was paused by express traffic
       sent the rest of the frame to the express MAC.
     - moderate
     - Express status latched at the first cell. The header flag is compared
       and a mismatch counted.
     - ``+test=express``
     - passes
   * - R10
     - A 100-byte frame passed a rule of "length at least 64" and was
       preempted with 40 bytes left.
     - moderate
     - At least 64 bytes after the cell, which is a header length of at least
       124.
     - ``+test=express``
     - passes
   * - R11
     - A one-cycle gap after word 4 put the writes of words 5 to 15 on the
       same edges as their reads, which returned stale words.
     - moderate
     - The queue status counts words written and a read never passes the
       count.
     - ``+test=drops``, ``make model-bad``
     - passes
   * - R12
     - Cells 1 and 3 of a 3-cell frame left as one frame after cell 2 was
       dropped, and a dropped last cell never released the lock.
     - moderate
     - The ingress unit discards the rest of the frame and the output closes
       it with an abort word.
     - ``+test=drops``
     - passes
   * - R13
     - A base time in the past swapped at once, 400 us out of phase. A class
       open in the old list and closed by the new entry 0 ran 96 ns past the
       swap.
     - moderate
     - Base time plus whole cycle times. The new entry 0 is prefetched and
       the swap counts as a gate change.
     - ``+test=lists``
     - passes
   * - R14
     - A list of 128 entries of 5 ns needed a read every cycle, and the engine
       fell behind on every pass while AXI starved.
     - moderate
     - A minimum interval of 64 ns and a stated AXI wait bound.
     - ``+test=lists``
     - passes
   * - R15
     - A 0 shifted through the reset synchronizer asserted the reset of about
       5,000 flops in the middle of a shift.
     - moderate
     - Synchronized resets held inactive while ``scan_en`` is high.
     - ``make scan-shift``, both raw resets pulsed in the middle of the
       shift
     - passes
   * - R16
     - Clock, ``scan_en`` and reset trees, hold buffers and ties add 5,000 to
       8,000 cells, so tuning the synthesized count to 31,000 overshoots the
       core sized for it.
     - moderate
     - 31,000 counts synthesized logic cells, about 7,000 more are budgeted,
       ties are shared and the outline follows the measured area.
     - first synthesis and placement counts, runs s2 and r8
     - passes, with the planned size now 61,000 synthesized cells, set from
       synthesis at ``QUEUES`` 4, and 60,855 measured in run s25
   * - R17
     - The lock released at the last read cost a cycle per frame (17.4 Gb/s
       with 2-cell frames). Latency was counted as 6 cycles where pin to pin
       it is 7. The credit turnaround was unstated. A core reset in the middle
       of a cell withdraws a word. A sender interleaving frames to several
       outputs caps them at its own rate.
     - minor
     - Lock released at the grant. Latency 7 of 8 with "output idle" and
       "gate open" defined. The sender has 9 cycles from credit to word 0.
       The MAC discards a frame without ``last``. The workload sends each
       frame back to back.
     - ``+test=basic``, ``+test=workload``, ``+test=core_reset``
     - passes
   * - R18
     - The first synthesis had 11,333 flops against 6,380 planned, so ten
       chains of at most 700 flops could not hold them.
     - moderate
     - Sixteen chains, 0 to 13 on ``clk`` and 14 and 15 on ``axi_aclk``,
       each at most 700 flops.
     - ``make check-floorplan`` and ``make check-layout``, runs p3 and r8
     - passes
   * - R19
     - A sender with a frame open across a core reset sent its next cell
       after ``credit_init`` fell. The cell and the rest of the frame were
       dropped without returning their credits, and the queue stayed without
       credit until the next core reset.
     - serious
     - A dropped cell that finds room in its queue returns its credit.
     - ``make model``, ``+test=drops``
     - passes
   * - R20
     - At a MAC throttled to 1 Gb/s, a cell whose fit was exact was granted
       while four words of the cell before were still queued, and its last
       word left 56 ns after its gate closed.
     - serious
     - A cell whose fit is exact waits until the words ahead of it have
       reached the MAC.
     - ``+test=gates``
     - passes
   * - R21
     - A 1,500-byte express frame at 2.5 Gb/s that starts 6 us before its
       gate closes, with the sender alternating its cells with two other
       outputs, gets one cell every 343 ns and needs 8.6 us. The plan ran a
       started express frame to its last cell, so about seven cells started
       after the close.
     - serious
     - Every later express cell passes the gate check. One that fails closes
       the frame with an abort word, counts in ``GATE_OVERRUN``, and the
       rest of the frame is discarded with its credits returned.
     - ``+test=express``
     - passes
   * - R22
     - The plan prefetched only the new list's first entry before a swap. With
       the swap 1 us away and the class open for 500 ns in the new list, a
       4.8 us frame would start and run 3.3 us into the closed window.
       Counting the end of the known entries as a close would keep a class
       that is open in every entry from ever taking the frame.
     - serious
     - The engine looks over the current and the next entry, a swap between
       them included. A class open through that window counts as closing at
       its end, unless it is open in every entry of the running list with no
       swap pending. A frame longer than that window still waits while its
       class stays open over several but not all entries, and a started
       express frame can wait while a swap is pending. Release 1.1 reads the
       list ahead to each class's real close (rows R28 to R45), so the first
       case is gone, and a started express frame waits at a swap only in the
       two cases that the interface states with their bounds.
     - ``+test=lookahead`` (first case); the second is bounded
       by the specification
     - passes
   * - R23
     - A reset asserted alone, between edges of the other clock, cleared the
       AXI request and data at a time unrelated to ``clk``. The core could
       take the request with half-cleared data and store a wrong cell time,
       and a core reset did the same to the AXI answer, the egress and credit
       pins, and the list SRAM inputs.
     - serious
     - Registers that drive a pin, a signal of the other domain or the list
       SRAM are reset on their own clock's edge by the synchronized reset.
     - ``make reset-edge`` and ``make reset-edge-bad``
     - passes
   * - R24
     - Read literally, "the sender clears its counters while ``credit_init``
       is high" clears the initial credits too. Clearing at the rise instead
       still let a short reset fail, since a sender with a 9-cycle turnaround
       could send a cell on an old credit after the core had left reset.
     - serious
     - The sender clears its counters when ``credit_init`` rises, counts every
       credit from then on and sends word 0 of no cell later than 9 cycles
       after the rise. ``credit_init`` stays high for at least
       ``2 * QUEUES + 2`` cycles, so such a cell is ignored whole.
     - ``+test=core_reset``
     - passes
   * - R25
     - A sender that wrongly opened a second frame in a queue with two
       credits lost both: the cells were dropped, never stored, never read,
       and the queue stayed without credit until a core reset.
     - serious
     - A dropped cell that finds room returns its credit (the rule of R19).
       The queue also stayed dead when the sender had left the first frame,
       so a second first cell now closes the open frame by an abort.
     - ``+test=drops``, ``make model``
     - passes
   * - R26
     - After a swap the engine copies up to 128 entries (at least 256
       cycles). A new ``CONFIG_CHANGE`` in that time could flip the halves
       in the middle of the copy, and an admin write answered OKAY could be
       overwritten by the copy.
     - moderate
     - Every access to the port's core registers and lists waits until the
       copy has ended (at most 300 cycles), and the wait bound includes it.
     - ``+test=lists``
     - passes
   * - R27
     - Global routing of the planned floorplan ended 34 tracks over its
       capacity on 32 edges (run s15): at the spine's edges beside the
       channels, where nets from one channel to another turn along the spine
       and meet the logic placed there, and at the south end of the west
       gate-list channel, round which every net of gate engine 1 ran because
       its SRAM faced away from the engine.
     - minor
     - Cells are held to 40% beside the spine at each channel, channels grow
       to 125 um, the gate-list channels to 120 um, and the inner SRAM of each
       gate-list pair faces the spine. The outer one still faces the channel.
     - run g29, ``make check-floorplan``
     - passes
   * - R28
     - A 128-entry list of 64 ns entries puts a class's close up to 127
       entries (8.1 us) ahead, within 62 cells of ``T``. Release 1.0 finds
       its place after a PTP step in 312 of the 339 cycles that the testbench
       allows, and 127 more reads would take at least 439.
     - serious
     - Two stages. The two-entry fits come back within the bounds of release
       1.0, and the deep look-ahead fills afterwards within its own bound
       (``5 N + C + 16`` cycles for ``N`` segments and ``C`` cells), showing the two-entry fits
       meanwhile.
     - ``+test=lookahead``
     - passes
   * - R29
     - The copy after a swap takes 256 port cycles against the stated 300.
       Finding each class's close in the new list by extra reads would add up
       to 128.
     - serious
     - The copy's own reads feed the walk, which takes each class's first
       close from them, and the open-in-every-entry flags come from the same
       reads. Classes without a close keep their two-entry fits until the
       copy ends.
     - ``+test=lookahead``, ``+test=lists``
     - passes
   * - R30
     - A swap computed or cancelled after the look-ahead has passed its
       change time relocates and zeroes the port's fits for up to 2.1 us.
       With a horizon of a list cycle, most swaps written 1 us ahead would do
       that, so a started express frame would still wait at each swap.
     - serious
     - The window that can pass a change time stays at two segments, as in
       release 1.0. The deep look-ahead is dropped and read again when a
       change time is computed or a swap cancelled, and it never relocates.
       The one remaining wait (a change time that the window passed) is
       stated with its bound of about 2.1 us.
     - ``+test=lookahead``
     - passes
   * - R31
     - The look-ahead does not fit the released outline for free. Synthesis
       is at 60,855 of 61,000 cells, two points of utilization are about
       2,700 average cells, and the named savings are smaller than eight
       nanosecond counters an engine (about 7,000 cells in all).
     - serious
     - A cell budget in the specification before the RTL, whole-cell reaches
       counted down by a shared cell tick instead of counters in nanoseconds,
       one reach per shared queue, one PTP advance for four engines, growth
       held within two points, and the global route with 5% less capacity
       deciding.
     - synthesis and the margin run of release 1.1
     - open
   * - R32
     - At 1 Gb/s (``T`` of 598 ns) a 25-cell frame needs 16.1 us with the
       two-cell margin, more than ten 1 us entries give, so a correct design
       never sends it and the test cannot tell release 1.0 from 1.1.
     - moderate
     - The 1 Gb/s case uses 17 entries of 1 us for the 25-cell frame, and a
       14-cell frame in ten entries.
     - ``+test=lookahead``, seen to fail on release 1.0
     - passes
   * - R33
     - A swap cancelled while the divider holds the new list's first segment,
       with the window ending exactly at the change time, would leave the
       walk following the cancelled list (fit 17 against an exact 2), and a
       change time computed inside the divider's segment would not be cut in.
     - serious
     - Relocation and the walk's start are judged against the generator's
       place (the end of the divider's segment), as the release 1.0 engine
       already did for relocation; the specification said the window.
     - ``+test=lists`` cancels swaps, but no case cancels one
       while the divider holds the new list's first segment
     - open
   * - R34
     - A reach of zero made "reach less one" wrap to 62, and bounds from a
       walk capped at 255 segments ran out (T of 598 ns, 64 ns entries)
       before their refresh, so a 25-cell frame never started while a swap
       was pending.
     - serious
     - A reach stops at zero and then shows the window's quotient. The
       segment cap is gone, a walk ends at the horizon, bounds are written
       as the walk goes, and a walk starts whenever a bound falls below 48.
     - ``+test=lookahead`` runs 64 ns entries at ``T`` of
       291 ns only, not the case at 598 ns
     - open
   * - R35
     - The cell tick's phase had no value after a PTP step back of 1,000 ns
       (64,643 in 16 bits), which put the next walk beyond the horizon, and
       after a smaller new ``T`` it could stop ticking for 65 us.
     - serious
     - The phase is zeroed at every relocation and core reset, and a tick is
       the phase plus the advance reaching ``T``.
     - ``+test=ptp``, ``+test=lookahead``
     - passes
   * - R36
     - With one walk at a time, a class that opened one entry after another
       (128 entries of 64 ns) got its deep fit after 728 cycles, not the
       stated 540.
     - serious
     - A walk also follows the classes that are closed now and in the next
       segment and searches each from the segment that opens it, in the
       copy's walk too. The case left (a class open now, closed next and
       open again within the walk) is stated with its bound of the running
       walk and one more.
     - ``+test=lookahead``
     - passes
   * - R37
     - The budget took two points of the core as 0.046 mm2 (they are
       0.0985 mm2) and counted the saved PTP flops twice, and the look-ahead
       cannot keep the 52% that the requirements name in the fixed outline.
     - serious
     - The budget is corrected and measured. The outline stays that of
       release 1.0, since the locked goal of at most 5.03 mm2 leaves no room
       to grow it, and the utilization reached is reported and listed as
       open against the 52%.
     - synthesis and layout of release 1.1
     - open
   * - R38
     - Ticks during a walk of up to 26 ticks were not taken off its position,
       and the copy's walk could start before the latest tick.
     - moderate
     - A tick lowers the walk's position too. A start loads the segment end
       and the phase of the same cycle, and a tick in that cycle is taken off
       at once.
     - ``+test=lookahead``
     - passes
   * - R39
     - A legal entry of 8,388,700 ns wrapped a 23-bit remainder and gave a
       firm fit of 0, which cut an express frame.
     - moderate
     - The walk never cuts at a distance of 2^24 ns or more, which lies
       beyond the horizon, holds the remainder at 2^17 ns, which only
       shortens reaches, and ends after a segment that reaches that limit.
     - not tested (the RTL's limits only)
     - open
   * - R40
     - A PTP step during the copy after a swap left the copy's walk running
       on the old change time.
     - moderate
     - A relocation stops the copy's walk but not the copy.
     - not tested: no case steps PTP during the copy
     - open
   * - R41
     - A cycle that cuts a stub of 1 ns off a 64 ns entry makes the generator
       read twice in nine cycles, and the copy then takes about 312 cycles
       against the stated 300.
     - moderate
     - The generator cuts a piece under 64 ns at the cycle's end in one pass
       with the next cycle's entry 0, the piece waits in a stub register and
       a third window slot with its own gates, and entry 0 is kept from its
       last read, so a repeating short cycle reads the list only once. The
       copy keeps to 300 cycles.
     - testbench ``+test=window`` (short pieces of 1 to 44 ns, swaps 1 and
       7 ns after a cycle start), which fails on the RTL of run f38, and
       ``+test=pieces`` (a copy under a 72 ns cycle clears ``PENDING`` 268
       cycles after the change time), which fails on the RTL of run f47
     - closed
   * - R42
     - The latency bound at a gate opening did not allow for a deep fit that
       is not yet known, and the example "takes it at the start of the first
       entry" fails when the opening entry follows a 64 ns entry.
     - moderate
     - The interface makes the bound conditional on the fit being known.
     - ``+test=lookahead``
     - passes
   * - R43
     - The interface said that no guard band applies with no list running,
       while a pending first swap's change time is a gate change.
     - moderate
     - The interface says that the first change time counts as a gate
       change.
     - not tested: no case checks a guard band at the first
       change time
     - open
   * - R44
     - A cell granted just before ``CONFIG_CHANGE`` can run past a change
       time 1 us ahead that closes its class, by up to its ``k * T``, which
       the deep fits make up to 62 cells.
     - moderate
     - A software rule in the specification: such a swap is written at least
       the longest frame's ``k * T`` ahead, or the class is closed in the old
       list first.
     - not tested
     - open
   * - R45
     - With ``+test=ptp``, seed 1, a class-0 cell 1 to 3 (serial 21) at
       ``T`` of 201 ns started with the fit of a single cell before its
       close: the status counted the slot whose cell was granted but not yet
       freed as the queued next cell, so the next cell's two-cell margin of
       ``(k + 2) * T`` was dropped. Release 1.0 has the same fault.
     - serious
     - Each slot keeps a granted flag from its grant to its free, and a slot
       counts as holding the next cell only while it is occupied and not
       granted.
     - ``+test=ptp``
     - passes
   * - R46
     - The granted flags of row R45 added 96 ``clk`` flops, and the 14
       ``clk`` chains then held 705 flops each against the limit of 700.
     - serious
     - Chains 0 to 14 take the ``clk`` flops and chain 15 the 252
       ``axi_aclk`` flops, so no chain mixes clocks. The interface and the
       integration notes give the new assignment.
     - ``make check-floorplan`` and the chain lines of ``make check-layout``,
       run f38
     - passes
