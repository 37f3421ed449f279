Jablonec-XBAR integration notes
===============================

``jxbar`` is handed to the chip as a hard block. It is one flat, routed layout
in IHP SG13G2 with 16 SRAMs, its signal pins on the west, east and south
edges, its supply pins on TopMetal1, and nothing on TopMetal2, which belongs
to the chip. The specification explains the design, and the interface
document gives the behaviour at the ports and registers.

Every figure names the run that measured it. Release 1.1 adds the gate
engines' deep look-ahead and the window of three, and run f70 made its layout
in the outline of release 1.0. Run g29 made the layout of release 1.0, and
run m30 rebuilt it from a clean checkout and signed off both of its
revisions. Figures of runs g29 and m30 are those of release 1.0, given where
release 1.1's layout has not been measured. The pin positions below were read
from the layout of run f70.

Outline and pins
----------------

The block is a rectangle of 1,829.76 by 2,745.54 um (5.024 mm2) with its
origin at the lower left corner. The core is inset by 10.08 um on the west
and east, 11.34 um on the south and 12.60 um on the north (run g29). Pins sit
on three edges. The north edge has none, because the four gate list SRAMs
fill the north ends of the strips.

Each signal pin is a rectangle 0.2 um wide that reaches 0.72 um into the block
from the die edge, on Metal3 on the west and east edges and on Metal2 on the
south edge. The chip reaches every pin from outside the outline on the pin's
own layer. Positions below are pin centres along the edge, counted from the
lower left corner.

.. list-table:: Pins (run f70)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Clock
   * - ``ig0_*`` (47 pins)
     - west
     - Metal3
     - 219.24
     - 636.30
     - ``clk``
   * - ``ig1_*``
     - west
     - Metal3
     - 752.22
     - 1,169.70
     - ``clk``
   * - ``ig2_*``
     - west
     - Metal3
     - 1,285.20
     - 1,702.68
     - ``clk``
   * - ``ig3_*``
     - west
     - Metal3
     - 1,818.18
     - 2,235.66
     - ``clk``
   * - ``eg0_*`` (38 pins)
     - east
     - Metal3
     - 220.08
     - 635.46
     - ``clk``
   * - ``eg1_*``
     - east
     - Metal3
     - 753.06
     - 1,168.44
     - ``clk``
   * - ``eg2_*``
     - east
     - Metal3
     - 1,286.46
     - 1,701.42
     - ``clk``
   * - ``eg3_*``
     - east
     - Metal3
     - 1,819.44
     - 2,234.40
     - ``clk``
   * - ``ptp_time[63:0]``
     - south
     - Metal2
     - 77.76
     - 654.24
     - ``clk``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal2
     - 699.84
     - 837.12
     - ``clk``
   * - ``rst_n``, ``clk``, ``scan_en``, ``axi_aclk``, ``axi_aresetn``
     - south
     - Metal2
     - 871.20
     - 958.56
     -
   * - ``scan_in[16:8]``, ``scan_out[16:8]``
     - south
     - Metal2
     - 992.16
     - 1,130.40
     - ``clk`` (chains 8 to 15), ``axi_aclk`` (16)
   * - ``s_axi_*`` (114 pins)
     - south
     - Metal2
     - 1,173.60
     - 1,753.92
     - ``axi_aclk``
   * - ``VDD``, ``VSS``
     - top
     - TopMetal1
     - 22.68
     - 1,811.88
     - see Power

An ingress port's pins run north in the order ``valid``, ``first``,
``data[0]`` to ``data[31]``, ``credit_init``, ``credit_valid[0..2]`` and
``credit_class[0..8]``, about 9.1 um apart. An egress port runs ``ready``,
``valid``, ``first``, ``last``, ``abort``, ``express`` and ``data[0]`` to
``data[31]``, about 11.2 um apart. Each port takes the middle 80% of its
quarter of the edge between the south band and the gate list SRAMs, so
ingress port N and egress port N face each other. On
the south edge ``scan_in[n]`` and ``scan_out[n]`` alternate, the single pins
are ``rst_n`` at 871.20, ``clk`` at 892.80, ``scan_en`` at 914.88,
``axi_aclk`` at 936.96 and ``axi_aresetn`` at 958.56 um, and the AXI pins run
in the order of the write address, write data, write response, read address
and read data channels.

Layers and the abstract
~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5 inside the block, with Metal1 only in the
cells and at their pins. The grid uses Metal1 rails, Metal5 straps over the
SRAM spine and the TopMetal1 straps that are the supply pins. The SRAMs block
Metal1 to Metal4 over their outlines.

.. list-table:: Layers over the block
   :header-rows: 1

   * - Layer
     - The block's use
     - The abstract's obstruction
     - The chip
   * - Metal1
     - rails of every row, cells, SRAMs
     - the whole outline
     - nothing over the block
   * - Metal2
     - signals, south pins, SRAM pins
     - the whole outline, pins aside
     - pins on the south edge only
   * - Metal3
     - signals, west and east pins
     - the whole outline, pins aside
     - pins on the west and east edges only
   * - Metal4
     - signals, SRAM supply pins
     - the whole outline
     - nothing over the block
   * - Metal5
     - signals, supply straps over the spine
     - the whole outline
     - nothing over the block
   * - TopMetal1
     - the 35 supply straps
     - the whole outline, the straps themselves being pins
     - vias onto the straps from above
   * - TopMetal2
     - nothing
     - nothing
     - the chip's grid and wires

The block was signed off with no chip wire above it below TopMetal2, so the
LEF abstract that ``make views`` writes closes Metal1 to Metal5 and TopMetal1
over the whole outline, and the chip reaches the signal pins from outside the
edges. The abstract carries the antenna gate and diffusion areas of the signal
pins for the chip's antenna check.

Clocks
------

``clk`` runs at 140 MHz (7.142 ns) and ``axi_aclk`` at 70 MHz (14.284 ns).
``axi_aclk`` is ``clk`` divided by two outside the block, with every rising
edge of ``axi_aclk`` on a rising edge of ``clk``, and it enters on its own
pin. The block times the two clocks as one synchronous pair. Its register
handshake between the domains is a timed path in both directions, with no
synchronizer, so the phase of the two pins is part of the block's own
timing.

The constraints create both clocks at their pins with their rising edges at
time zero, so the block assumes no skew between the two pins. Inside, the
``axi_aclk`` tree is balanced to the ``clk`` tree within the specification's
150 ps (``axi_aclk`` 22 ps after ``clk`` at the slow corner in run f70). The
chip must deliver both pins with coincident rising edges, that is, balance
the divider's output and the ``clk`` branch to the block as one group with
one target. Skew left between the pins adds to every path between the
domains, and the chip's timing cannot see those paths, because the Liberty
models hold only the port arcs. The block allows no separate margin for it.
Its 200 ps of setup uncertainty and 40 ps of hold uncertainty on both clocks
(60 ps in the ECO revision) must cover the chip's jitter and the skew between
the pins together. For scale, the least hold slack of any path at sign-off
on the layout of run f70 was +0.100 ns at the fast corner, and the least
setup slack +0.132 ns at the slow corner (run m73).

The insertion delay from each clock pin to the block's flops is given below as
the mean arrival, on the routed layout with the flow's extraction
(``make check-clocks``).

.. list-table:: Insertion delay inside the block (run f70)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``axi_aclk``
   * - slow (1.08 V, 125 C)
     - 1.859 ns
     - 1.881 ns
   * - fast (1.32 V, -40 C)
     - 0.885 ns
     - 0.832 ns

The chip's clock tree takes each clock pin as a sink whose registers lie this
far inside, so that the chip's registers that talk to the block are clocked
together with the block's port registers.

Port budgets
~~~~~~~~~~~~

Every port is registered next to its pin. The budgets count from the mean
clock arrival at the block's registers, not from the clock pin. An input delay
of 2.9 ns means that the chip's part of the path, from the clock edge at its
launching register to the pin, may take 2.9 ns when that register is clocked
together with the block's registers. An output delay of 2.9 ns leaves the
chip 2.9 ns from the pin to its capturing register, setup included.
Sign-off holds the port registers within 0.5 ns of the mean (its bound for a
block with macros), and run m30 measured 0.076 ns for ``clk`` and 0.022 ns
for ``axi_aclk`` at the slow corner.

.. list-table:: Chip's share of each port path in the ``func`` mode
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Maximum (ns)
     - Minimum (ns)
   * - ``igN_valid``, ``igN_first``, ``igN_data``
     - in
     - ``clk``
     - 2.9
     - 0
   * - ``igN_credit_*``
     - out
     - ``clk``
     - 3.2
     - 0
   * - ``egN_valid``, ``first``, ``last``, ``abort``, ``express``, ``data``
     - out
     - ``clk``
     - 2.9
     - 0
   * - ``egN_ready``
     - in
     - ``clk``
     - 3.2
     - 0
   * - ``ptp_time``
     - in
     - ``clk``
     - 3.9
     - 0
   * - ``s_axi_*``
     - in and out
     - ``axi_aclk``
     - 7.1
     - 0
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - in and out
     - ``clk``
     - 1.79
     - 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - in and out
     - ``axi_aclk``
     - 3.57
     - 0

The chip times these paths with the block's Liberty model for each corner,
with its clocks propagated to the block's clock pins. The model's arcs start
at the clock pins and include the insertion delay, so they hold whatever the
chip's tree does, while the budgets above hold only when the chip's registers
are clocked at the block's mean arrival. The written SDC refers its budgets to
a register inside the block, which the model does not have, so a chip that
checks its side against them must add the insertion delay itself. Without it
every input failed hold by about that delay in run v31. The minimum delays are
zero in both directions. An input must not change before the clock edge
reaches the block's registers, and the block holds every output until that
edge. A register that drives the block must therefore not be clocked earlier
than the block's port registers by more than its own clock-to-output and wire
delay. In run m30 the least hold slack of an input, +0.101 ns at the fast
corner, was on ``s_axi_araddr[3]``, and the least of the whole block,
+0.036 ns, was into a crosspoint SRAM's write data.

Every input was timed driven by an ``sg13g2_buf_4`` and every output with a
load of 20 fF. The resets have no budget against a clock. Each reaches only
the clear pins of its own synchronizer, within 7.142 ns of its pin.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Each is
active low, asserted asynchronously and released through a two-stage
synchronizer on its own clock, so the chip may drive it without reference to
either clock and may assert either one alone. The domain runs two edges of its
clock after the pin rises. A pulse shorter than a cycle is stretched by the
synchronizer over at least two edges (the testbench applies core resets of a
quarter of a cycle and of one cycle). Every output but ``scan_out`` comes from
a register that its domain's synchronized reset clears on its own clock's
edge, so outputs change only on a rising edge of their clock, also when a
reset is asserted. Asserting both resets puts the whole block in reset, and
each domain leaves it on its own synchronizer.

.. list-table:: Ports in and after a core reset (``rst_n``)
   :header-rows: 1

   * - Ports
     - While in reset
     - After the release
   * - ``egN_valid``
     - falls at the first ``clk`` edge after ``rst_n`` falls, also inside a
       cell (the MAC drops a frame that has not seen ``last``)
     - low until a new cell reaches the output
   * - ``igN_credit_valid``, ``igN_credit_class``
     - ``credit_valid`` falls at the first ``clk`` edge
     - once the core runs, two edges after the release, two initial credits
       for every queue on each lane, one a cycle on all three lanes, queue 0
       first, each with the lowest class of its queue (8 cycles at
       ``QUEUES`` 4)
   * - ``igN_credit_init``
     - rises at the first ``clk`` edge
     - falls in the cycle after the last initial credit, at least
       ``2 * QUEUES + 2`` cycles (10) after it rose
   * - ``igN_valid``, ``igN_first``, ``igN_data``
     - ignored
     - ignored while ``credit_init`` is high and accepted from the first edge
       on which it is low. The sender clears its credits at the rise and
       starts no cell later than 9 cycles after it.
   * - ``s_axi_*``
     - registers of the register unit stay accessible, every core register
       and list access completes with SLVERR and no effect, and ``STATUS``
       bit 0 reads 0
     - core accesses are served once ``STATUS`` bit 0 reads 1

.. list-table:: Ports in and after an AXI reset (``axi_aresetn``)
   :header-rows: 1

   * - Ports
     - While in reset
     - After the release
   * - ``s_axi_awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``
     - low from the first ``axi_aclk`` edge after ``axi_aresetn`` falls. An
       access caught by the reset gets no response, and the core may have
       acted on it.
     - the readies rise at the third ``axi_aclk`` edge after the release and
       a waiting request is taken at the fourth, with ``CELL_TIME`` and
       ``PREEMPT`` at their reset values until written
   * - every ``clk`` port
     - no effect. The core keeps its copies, lists and counters.
     - no effect

After a core reset all gates are open and no list runs. The list SRAM
contents are kept, but the admin and operational list parameters return to
their reset values, so software loads them again and writes
``CONFIG_CHANGE`` to start a list. ``scan_out`` carries the last register of
a chain and may change at a reset in functional operation.

Scan
----

The block has 17 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``. No
chain mixes clocks, so none needs a lockup latch, and none ends on a
synchronizer's first stage. Clock gates are the kit's scan latch gates, which
pass the clock while ``scan_en`` is high.

.. list-table:: Scan chains (run f70, ``make check-floorplan``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 15
     - ``clk``
     - 669 or 670
   * - 16
     - ``axi_aclk``
     - 252

In the ``shift`` mode the tester drives both clock pins at 25 MHz (40 ns) with
coincident edges and holds ``scan_en`` high for the whole shift. While
``scan_en`` is high the synchronized resets are held inactive, so shifting
never resets a chain. ``rst_n`` and ``axi_aresetn`` should still stay high,
because a raw reset clears the two flops of its own synchronizer, which are in
the chains. ``scan_en`` changes only while both clocks run at the shift period,
at least five ``clk`` periods before the next capture edge. Every scan and
functional port has a quarter of the shift period (10 ns) each way for the
tester. Both resets must be applied before functional operation resumes. In
functional operation ``scan_en`` is held low.

A shift simulation through every chain of the stitched and the routed netlist
passed on the layout of run g29 in run m30 (``make scan-shift``), and through
every chain of the ECO revision (``make eco-checks``). No test patterns come
with the block.

Power
-----

The supply pins are the TopMetal1 straps, 2 um wide and running north over
the whole core. There are 18 VDD straps centred at ``x = 58.08 + 100.8k`` um
for ``k`` from 0 to 17 and 17 VSS straps at ``x = 108.48 + 100.8k`` um for
``k`` from 0 to 16, so the two nets alternate every 50.4 um (run f38). VDD
straps run from ``y`` 11.12 to 2,733.16 um and VSS from 10.71 to 2,733.16 or
2,733.57 um. Release 1.0 had 36 straps of each net, 4 um wide, every
25.2 um. Their via stacks closed vertical tracks that the look-ahead's routes
of release 1.1 need (run g35), and the VDD offset puts a strap over the
``VDDARRAY!`` pins of each gate list SRAM.

Below them Metal1 rails follow every row, Metal5 straps of 2.4 um at a
33.6 um pitch cross the two-port SRAMs, and the single-port SRAMs take
stacked vias straight from TopMetal1. The straps of one net are joined to
each other only through the rails and the Metal5 straps below.

The chip joins the straps from TopMetal2 only. Its straps cross the block
horizontally over its whole width, VDD and VSS alternating, with a TopVia2
array wherever a TopMetal2 strap crosses a TopMetal1 strap of its own net, so
that every TopMetal1 strap is fed at every crossing.

Static IR drop must stay under 3% per rail, 36 mV of the 1.2 V supply, from
the block's pins down. The block is flat, so that limit is all its own, and
the chip's drop from its supplies to the TopMetal2 straps comes on top of it.
Sign-off analyses the drop at the typical corner with the activity of the
sustained workload. Its own check feeds each net along the whole length of
its straps, which says little about the chip's feed. Run s39, on the layout
of run f38, also fed the supplies only where a TopMetal2 grid of horizontal
straps, VDD and VSS alternating, at 200 um per net, would cross the TopMetal1
straps (``signoff/jxbar_ir.toml``, written by ``scripts/ir_sources.py`` from
the routed DEF). Each VDD strap is then fed at 14 points from
``y`` = 61.12 um and each VSS strap at 13 points from ``y`` = 160.71 um,
200 um apart. Run i32 did the same on the layout of release 1.0.

.. list-table:: Static IR drop at the typical corner
   :header-rows: 1

   * - Feed
     - Power
     - VDD
     - VSS
     - Run
   * - whole length of every strap
     - 87.2 mW
     - 0.462% (5.54 mV)
     - 0.158% (1.90 mV)
     - s39
   * - TopMetal2 at 200 um per net, a via at every crossing
     - 87.2 mW
     - 0.471% (5.65 mV)
     - 0.170% (2.04 mV)
     - s39
   * - release 1.0, whole length of every strap
     - 80.0 mW
     - 0.041% (0.491 mV)
     - 0.045% (0.537 mV)
     - m30
   * - release 1.0, TopMetal2 at 200 um per net
     - 80.0 mW
     - 0.043% (0.51 mV)
     - 0.047% (0.568 mV)
     - i32

Fed from TopMetal2 straps at 200 um per net, the block's drop stays below
0.5% of its 3%, so we recommend that pitch, or a finer one, for the chip's
grid over the block. Release 1.1's straps are fewer and narrower than those
of release 1.0, which raised the drop about tenfold. The worst VDD drop lies
in gate engine 1's logic, at (551, 2,147) um.

Both rows are estimates where they rest on the SRAMs. The SRAMs' power comes
from the kit's Liberty models, which carry no leakage, and the SRAMs draw it
at their Metal4 supply pins, so the drop inside them is not part of the
figures.

Fill and density
----------------

The block carries filler cells only (``sg13g2_fill_1`` and ``sg13g2_fill_2``)
besides its logic and antenna diodes. It has no decap cells, because the kit's
decap cells break rule M1.b, and no metal, Activ or GatPoly fill. Its own
TopMetal1 straps cover 3.8% of its area (run f38), against 15.6% in
release 1.0.

Density is not checked at the block level. Sign-off's DRC ran the kit's deck
without its density rules and says so in run m30 ("density was not
checked"). The chip's density check, with the kit's global and windowed
rules, covers the block's area, and the chip's fill must cover it too, in the
gaps of the block's own shapes.

Views
-----

``make views`` writes the hand-off views of both revisions, the base
revision into ``build/views/base`` and the ECO revision into
``build/views/eco``. Each set is made from that revision's routed database
and functional constraints (``constraints/jxbar_func.sdc`` for the base,
``constraints/jxbar_func_eco.sdc`` for the ECO).

.. list-table:: Hand-off views of each revision
   :header-rows: 1

   * - View
     - How it is made
     - Corners
   * - GDS
     - the routed layout with the kit's cell and SRAM layouts merged in
     -
   * - LEF
     - abstract of the routed database: outline, pins with their antenna
       areas, and obstructions as listed above
     -
   * - Liberty
     - timing model of the routed block, one session a corner, from the
       written constraints without their driving cells and from that
       corner's SPEF
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - netlist
     - Verilog of the routed database, without the filler cells and with
       the antenna diodes, whose pins the SPEF names
     -
   * - SPEF
     - sign-off's own extraction, one file a corner
     - slow (capacitance times 1.12), typical, fast (times 0.88)
   * - SDC
     - the functional constraints as written from the routed database, with
       the port delays resolved against register clock pins, so that they
       read without sign-off's port budget script
     - ``func`` mode

The SRAMs have slow, typical and fast Liberty models in the kit, so no timing
view rests on a typical-only SRAM model. The kit's fast SRAM model is
characterized at -55 C, against -40 C for the cells. The kit's extraction rules
are nominal only, and sign-off takes the slow and fast corners as the nominal
capacitance times 1.12 and 0.88, so the three SPEF files differ in that scale
alone. Read back flat against sign-off's timing of the same layout, the views
agree within 2 ps at the slow corner and 7 ps at the fast one (run v31). The
block models agree with the flat paths within about 12 ps, except the hold of
``s_axi_arvalid``, where the model is 38 ps pessimistic. These figures are
of release 1.0. The views of release 1.1 were written and read back in run
v74, but not compared in that way.

Revisions
---------

Both revisions are delivered. The base revision is signed off at the
specification's targets and ships without the ECO's hold and transition
figures. The extended-temperature stepping takes the ECO revision. The ECO
is a script on the routed base (``eco/jxbar_eco.tcl``) that only adds
cells. It changes no RTL, moves and resizes no cell, and keeps the clock
tree, SRAMs, ports, pins, outline and the grid on TopMetal1 as they are,
which its sign-off configuration (``signoff/jxbar_eco.toml``) checks against
the base. Both revisions therefore have the same outline, pins and grid, and
the same integration.

.. list-table:: Base and ECO revision
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Hold uncertainty, both modes
     - 40 ps
     - 60 ps
   * - Maximum transition
     - 1.0 ns
     - 0.7 ns
   * - Constraints
     - ``jxbar_func.sdc``, ``jxbar_shift.sdc``
     - ``jxbar_func_eco.sdc``, ``jxbar_shift_eco.sdc``
   * - Sign-off configuration
     - ``signoff/jxbar.toml``
     - ``signoff/jxbar_eco.toml``
   * - Change from the base
     -
     - 306 buffers added, none resized or moved, 598 nets routed again
   * - Setup, slow corner
     - +0.132 ns
     - +0.126 ns
   * - Hold, fast corner
     - +0.100 ns
     - +0.080 ns
   * - Worst transition, slow corner
     - 0.869 ns
     - 0.590 ns
   * - Power, static IR drop with ideal feed
     - 94.5 mW, 0.231%
     - 94.6 mW, 0.231%

Both columns are sign-off's figures from run m73, on the base layout of run
f70 and the ECO that ``make eco`` built on it. The ECO's hold slack is
counted beyond its 60 ps of uncertainty. Release 1.0's revisions (run m30)
had setup of +0.230 ns in both, hold of +0.036 and +0.062 ns, and 532 ECO
buffers.

Release 1.1 changes the scan chains. It has 17 chains where release 1.0 had
16: chains 0 to 15 are on ``clk`` and chain 16 alone on ``axi_aclk``, where
release 1.0 had chains 14 and 15 on ``axi_aclk``. The chip's tester connection
of ``scan_in[14]``, ``scan_in[15]``, ``scan_out[14]`` and ``scan_out[15]``
moves to the ``clk`` group, and ``scan_in[16]`` and ``scan_out[16]`` are new.

Known limitations
-----------------

Release 1.1 removes the first case of design review row R22. A gate engine
now reads its list ahead beyond the current and the next entry, across the
cycle's end, the cycle time extension and a pending swap, and gives each
class its fit to the real next close, up to 62 cells (see the interface's
Gates and guard band). The software rule of release 1.0 that a class
carrying frames of ``k`` cells needs entries of at least ``(k + 2) * T``, or
to be open in every entry, is gone: with ``T`` of 291 ns a class that is open
for 10 us in ten entries of 1 us now takes a 1,500-byte frame of 25 cells at
the start of the first entry. Beyond the current and the next entry a fit is
exact or one cell short, so a frame may start up to one ``T`` later than its
exact fit allows. What remains for software:

- The deep fits follow the list as the engine reads it, at most
  ``5 N + C + 16`` core cycles for ``N`` entries and ``C`` whole cells
  (685 cycles, 4.9 us, for a 128-entry list of 64 ns entries at ``T`` of
  291 ns). Until then a class counts as closing at the end of the next
  entry, as in release 1.0.
- A started express frame no longer waits at a pending swap for a class that
  both lists keep open. It waits only after a swap whose change time the
  engine had already read past when it was computed or cancelled (a
  resynchronisation of up to about 2.1 us), and after ``CONFIG_CHANGE`` or a
  cancel for the change time's computation (at most 80 core cycles) and the
  read ahead that follows.
- A cell granted just before ``CONFIG_CHANGE`` can run past a change time
  1 us ahead that closes its class, by up to its ``k * T`` (design review,
  row R44). Write such a swap at least the longest frame's ``k * T`` ahead,
  or close the class in the old list first.

A PTP step backwards or of more than 64 ns closes every guard band while the
engines find their place in the list again, for 64 cycles to about 2.1 us, in
which no frame starts. A step to a time before the operational list's base
time now has a specified result: the list runs as if it had run before its
base with the same cycle time, a pending swap keeps its change time, and a
step forward past a pending change time puts the new list in service at the
end of the resynchronisation. The delay from a gate opening to word 0 at the
MAC is now specified as at most 8 edges after the first ``ptp_time`` sample
at or past the opening, provided the cell's fit is known (see the interface's
Latency).

At ``QUEUES`` 4, as delivered, classes 0 and 1, 2 and 3, 4 and 5, and 6 and 7
share a queue. Their gate bits and ``PREEMPT`` bits must agree within each
pair, and a write that makes them differ completes with SLVERR and no effect.

The SRAMs are the kit's black boxes in DRC and LVS, so sign-off checked
everything in the block but their insides (run m30). The block's GDS
contains the kit's SRAM layouts, and a chip DRC or LVS that does not treat
them as black boxes checks them for the first time.
