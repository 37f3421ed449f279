v31: hand-off views of both revisions, read back against sign-off
==================================================================

``make views`` now writes the views of the base and of the ECO revision, each
into a folder of its own (``build/views/base`` and ``build/views/eco``). The
base came from the routed layout of run g29 (commit f534bbb, DEF sha256
fb7ade47...). The ECO came from ``make eco`` on that base (DEF sha256
3a1e1a22..., 532 cells added, none resized or moved, routed setup +0.390 ns
and hold +0.074 ns by the flow's timer). Both revisions took 23 s together.

.. list-table:: Views of each revision
   :header-rows: 1

   * - File
     - Contents
     - Base
     - ECO
   * - ``jxbar.gds``
     - the merged GDS of the flow or of the ECO
     - 133.0 MB
     - 133.2 MB
   * - ``jxbar.lef``
     - LEF abstract, 555 signal pins and VDD and VSS on TopMetal1
     - 1.20 MB
     - 1.20 MB
   * - ``jxbar.v``
     - netlist without fill cells, antenna diodes kept
     - 11.6 MB
     - 11.6 MB
   * - ``jxbar.spef``
     - the layout's one extraction, nominal RC
     - 124.3 MB
     - 124.7 MB
   * - ``jxbar.sdc``
     - the functional constraints as the timer holds them, port budgets
       resolved to a reference register
     - 236 kB
     - 236 kB
   * - ``jxbar_slow.lib``, ``jxbar_typ.lib``, ``jxbar_fast.lib``
     - Liberty model of each corner, each written in a session of its own
     - 1.47 MB each
     - 1.59 MB each

There is one SPEF for each revision, and it serves all three corners. It is
the flow's own extraction with the platform's rules, at nominal RC, and each
corner's model is timed with it. Sign-off extracts its own parasitics with
larger capacitance at the slow corner and smaller at the fast one, so the
views' slow figures are a little optimistic (see below). The ECO's SDC carries
its own targets (hold uncertainty 60 ps, transition limit 0.7 ns).

The layout session reads the SPEF before the constraints, so that the port
budgets refer to the register nearest the mean clock arrival of the extracted
layout: ``u_status_1_2.event_abort`` for ``clk`` and
``u_regs.cell_time_register[1][0]`` for ``axi_aclk``. Each model then reads
the written SDC without its ``set_driving_cell`` lines, which name the slow
cells of the layout session. The corners stay apart as they should. At the
first table point, ``eg0_valid`` leaves 2.42 ns after the clock in the base's
slow model, 1.58 ns in the typical one and 1.10 ns in the fast one (ECO 2.51,
1.64 and 1.14 ns).

Read-back of the base views
---------------------------

``make views-readback`` reads the base views in fresh OpenSTA sessions, one
for each corner and model. The black box is the block's Liberty model inside a
wrapper netlist with the same ports, timed with the kit's cells for the
drivers and the written SDC. The model has no reference register, so the
wrapper's copy of the SDC drops ``-reference_pin`` and the port delays count
from the clock edge at the block's pin. The flat session reads the view
netlist with the kit's cell and SRAM Liberty, the view SPEF and the written
SDC as it stands. Sign-off's figures are its own timing of the same layout
(``slack`` check, ``func`` mode), taken from its per-endpoint list. That list
keeps only the worst path to each endpoint, so a port whose path is not the
worst at its register has no sign-off figure here.

The black box misses the reference latency, which is the clock arrival at the
reference register. The column "with latency" adds it back by hand, using the
latency that the flat session reports for the same register.

.. list-table:: Reference latency, flat read-back (ns, late / early)
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk``
     - 1.835 / 1.661
     - 0.850 / 0.769
   * - ``axi_aclk``
     - 1.916 / 1.734
     - 0.817 / 0.740

.. list-table:: Slack at the slow corner (ns)
   :header-rows: 1

   * - Path
     - Check
     - Black box
     - With latency
     - Flat
     - Sign-off
   * - ``ig0_data[0]`` to ``u_ingress_0.word_data[0]``
     - setup
     - 4.614
     - 2.779
     - 2.779
     - 2.736
   * -
     - hold
     - -0.961
     - 0.700
     - 0.700
     - 0.712
   * - ``u_ingress_0.credit_valid[0]`` to ``ig0_credit_valid[0]``
     - setup
     - 1.235
     - 3.070
     - 3.072
     - 3.076
   * -
     - hold
     - 2.207
     - 0.546
     - 0.546
     - 0.539
   * - ``u_egress_0.out_valid`` to ``eg0_valid``
     - setup
     - 1.344
     - 3.179
     - 3.181
     - 3.160
   * -
     - hold
     - 2.375
     - 0.714
     - 0.713
     - 0.730
   * - ``s_axi_arvalid`` to ``u_regs.arready``
     - setup
     - 7.311
     - 5.395
     - 5.395
     - 5.367
   * - ``s_axi_arvalid`` to ``u_regs.read_address[14]``
     - hold
     - -1.186
     - 0.548
     - 0.588
     - not listed
   * - ``s_axi_awaddr[2]`` to ``u_regs.write_address[2]``
     - hold
     - -1.302
     - 0.432
     - 0.438
     - 0.448
   * - ``u_regs.read_data[0]`` to ``s_axi_rdata[0]``
     - setup
     - 3.808
     - 5.724
     - 5.725
     - 5.629
   * -
     - hold
     - 2.771
     - 1.037
     - 1.037
     - 1.112

.. list-table:: Slack at the fast corner (ns)
   :header-rows: 1

   * - Path
     - Check
     - Black box
     - With latency
     - Flat
     - Sign-off
   * - ``ig0_data[0]`` to ``u_ingress_0.word_data[0]``
     - setup
     - 4.349
     - 3.499
     - 3.499
     - 3.501
   * -
     - hold
     - -0.491
     - 0.278
     - 0.278
     - 0.265
   * - ``u_ingress_0.credit_valid[0]`` to ``ig0_credit_valid[0]``
     - setup
     - 2.633
     - 3.483
     - 3.484
     - 3.484
   * -
     - hold
     - 0.954
     - 0.185
     - 0.185
     - 0.186
   * - ``u_egress_0.out_valid`` to ``eg0_valid``
     - setup
     - 2.820
     - 3.670
     - 3.671
     - 3.674
   * -
     - hold
     - 1.052
     - 0.283
     - 0.283
     - 0.281
   * - ``s_axi_arvalid`` to ``u_regs.arready``
     - setup
     - 7.146
     - 6.329
     - 6.329
     - 6.343
   * - ``s_axi_arvalid`` to ``u_regs.read_address[14]``
     - hold
     - -0.538
     - 0.202
     - 0.218
     - not listed
   * - ``s_axi_awaddr[2]`` to ``u_regs.write_address[2]``
     - hold
     - -0.586
     - 0.154
     - 0.155
     - 0.150
   * - ``u_regs.read_data[0]`` to ``s_axi_rdata[0]``
     - setup
     - 5.653
     - 6.470
     - 6.471
     - 6.476
   * -
     - hold
     - 1.138
     - 0.398
     - 0.399
     - 0.396

The read-back also covers ``ig0_valid``, ``eg0_ready``, ``eg0_data[0]`` and
``s_axi_bvalid`` (``build/views/readback/*_paths.txt``). They behave in the
same way.

What agrees
~~~~~~~~~~~

The model's arcs are the flat paths. Clock-to-output arrivals in the black box
equal the flat ones within 2 ps at both corners (``eg0_valid`` 2.698 against
2.696 ns at slow). Once the reference latency is added, every input setup
and hold arc is within 8 ps of the flat path, apart from the hold of
``s_axi_arvalid``. There the model is 40 ps more pessimistic at slow and 16 ps
at fast, and we did not find the cause. The model carries no derate of its
own (its early and late tables differ by 3 ps at most), so the SDC's 5%
derates apply to its arcs once, as they do in the flat session.

At the fast corner the flat read-back agrees with sign-off within 14 ps on
the paths in the tables, and within 29 ps on all that were read back
(``eg0_ready``). To find where the slow corner's gap comes from, the same
script was run twice more on a copy of the base views. The first run took an
SDC naming sign-off's reference registers, and the second took that SDC with
sign-off's slow SPEF. The second run reproduced sign-off's slacks to the
picosecond.

.. list-table:: Slow corner, flat read-back step by step (setup unless marked, ns)
   :header-rows: 1

   * - Path
     - Views
     - Sign-off's reference registers
     - and sign-off's SPEF
     - Sign-off
   * - ``ig0_data[0]``
     - 2.779
     - 2.769
     - 2.736
     - 2.736
   * - ``ig0_credit_valid[0]``
     - 3.072
     - 3.081
     - 3.076
     - 3.076
   * - ``eg0_valid``
     - 3.181
     - 3.191
     - 3.160
     - 3.160
   * - ``s_axi_arvalid``
     - 5.395
     - 5.395
     - 5.367
     - 5.367
   * - ``s_axi_rdata[0]``
     - 5.725
     - 5.725
     - 5.629
     - 5.629
   * - ``s_axi_rdata[0]``, hold
     - 1.037
     - 1.037
     - 1.112
     - 1.112

What does not agree, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The black box read with the written SDC is wrong by the reference latency,
and the error goes in a different direction for each kind of path. Inputs
gain it at setup and lose it at hold, so every input fails hold (-0.961 ns
for ``ig0_data[0]`` at slow). Outputs lose it at setup and gain it at hold.
The port budgets are given against the block's mean clock arrival, which sits
inside the model. A top that times the model against these budgets must add
that latency to the port delays itself (for example through a virtual clock
with the latency of the table above). The model has no internal paths, so the
block's worst internal slack (+0.230 ns setup at slow in sign-off) does not
show in the black box at all. Every input has one setup and one hold arc, the
worst over the registers that it reaches.

The views' slow figures are up to 96 ps optimistic against sign-off
(``s_axi_rdata[0]`` setup, with hold 75 ps pessimistic). Nearly all of it
comes from the SPEF. The views carry the flow's nominal extraction, and
sign-off times the slow corner with 12% more capacitance and its own via
resistance. The slow Liberty model is short by more than the slack shows,
because the reference latency grows with the data path under sign-off's
parasitics (1.845 to 2.010 ns for ``clk``). With sign-off's slow SPEF,
``eg0_valid`` leaves 2.893 ns after the clock instead of 2.696 ns, and
``s_axi_rdata[0]`` leaves at 3.337 ns instead of 3.175 ns. At the fast corner
``eg0_valid`` leaves at 1.277 ns instead of 1.221 ns. A top that times the
block by its models will therefore see clock-to-output times up to about
0.2 ns shorter than sign-off's extraction gives.

The reference registers account for up to 10 ps. The written SDC holds the
registers that were picked once, at the slow corner. Sign-off picks afresh at
every corner (``u_ingress_0.cell_k[1]`` at slow and
``u_ingress_2.frame_open[5]`` at fast for ``clk``), so the fast read-back
refers to a register that is not the fast corner's nearest to the mean.

The flat session reports 385 drivers without parasitics. These are the 384
read-data outputs of the two-port SRAMs' write ports, which are not
connected, and one inverter in ``u_regs`` (``_1820_``) whose output has no
load.

Not compared
~~~~~~~~~~~~

- The ECO's views were written but not read back, and the typical models of
  both revisions were not read back either.
- The LEF abstract and the GDS were not checked beyond the die size, the pin
  count and the supply pins in the LEF.
- Only the ``func`` mode was timed. The ``shift`` mode has no views, and the
  written SDC holds ``scan_en`` at 0.
- Sign-off lists no figure for the hold of ``s_axi_arvalid`` or for the setup
  of ``s_axi_awaddr[2]``, since other start points are worse at those
  registers.
- The two step-by-step runs read sign-off's own output folder and are not
  part of ``make views-readback``.
