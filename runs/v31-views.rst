v31: hand-off views of both revisions, read back against sign-off
==================================================================

``make views`` now writes the views of the base and of the ECO revision, each
into a folder of its own (``build/views/base`` and ``build/views/eco``). The
base came from the routed layout of run g29 (commit f534bbb, DEF sha256
fb7ade47...). The ECO came from ``make eco`` on that base (DEF sha256
3a1e1a22..., 532 cells added, none resized or moved, routed setup +0.390 ns
and hold +0.074 ns by the flow's timer). Writing the views of both revisions
took 32 s, once their extractions were there.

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
   * - ``jxbar_slow.spef``, ``jxbar_typ.spef``, ``jxbar_fast.spef``
     - sign-off's extraction at each corner
     - 96.2 MB each
     - 96.5 MB each
   * - ``jxbar.sdc``
     - the functional constraints as the timer holds them, port budgets
       resolved to a reference register
     - 239 kB
     - 235 kB
   * - ``jxbar_slow.lib``, ``jxbar_typ.lib``, ``jxbar_fast.lib``
     - Liberty model of each corner, each written in a session of its own
       with that corner's SPEF
     - 1.48 to 1.49 MB
     - 1.59 to 1.60 MB

Each folder holds sign-off's own extraction at its three corners, copied from
the output of its ``parasitics`` check, and each corner's model is timed with
its own corner's SPEF. The base's files are the ones that the ECO already
times against (``build/eco/base/signoff``). Make takes them again whenever the
routed DEF changes, and checks afterwards that the DEF it extracted still
matches the flow's. The ECO's come from ``signoff/jxbar_eco.toml`` on the
ECO's DEF (``build/eco/signoff``), and the rule checks that sign-off's report
names the DEF's own checksum. That extraction took 5 min 20 s with four
threads (sign-off's check alone took 318 s), and the base's 298 s when the ECO
took it. Sign-off extracts once, with its own via resistance, and scales the
capacitance for each corner, so the three files differ only in their
``*C_UNIT`` (1.12, 1.00 and 0.88 pF). The ECO's SDC carries its own targets
(hold uncertainty 60 ps, transition limit 0.7 ns).

The layout session reads the slow SPEF before the constraints, so that the
port budgets refer to the register nearest the mean clock arrival under
sign-off's slow parasitics. The base's SDC names
``u_ingress_3.drop_frame[13]`` for ``clk`` and
``u_regs.cell_time_register[0][6]`` for ``axi_aclk``. Sign-off picks
``u_ingress_0.cell_k[1]`` and the same AXI register at the slow corner. Many
registers lie within a picosecond of the mean, and the two timers settle on
different ones, which are 1 ps apart. Each model then reads the written SDC
without its ``set_driving_cell`` lines, which name the slow cells of the
layout session. The corners stay apart as they should. At the first table
point, ``eg0_valid`` leaves 2.61 ns after the clock in the base's slow model,
1.68 ns in the typical one and 1.16 ns in the fast one (ECO 2.70, 1.74 and
1.20 ns).

Read-back of the base views
---------------------------

``make views-readback`` reads the base views in fresh OpenSTA sessions, one
for each corner and model, and took 77 s with the base views written again
first. The black box is the block's Liberty model inside a wrapper netlist
with the same ports, timed with the kit's cells for the drivers and the
written SDC. The model has no reference register, so the wrapper's copy of
the SDC drops ``-reference_pin`` and the port delays count from the clock
edge at the block's pin. The flat session reads the view netlist with the
kit's cell and SRAM Liberty, the corner's SPEF and the written SDC as it
stands. Sign-off's figures are its own timing of the same layout (``slack``
check, ``func`` mode), taken from its per-endpoint list. That list keeps only
the worst path to each endpoint, so a port whose path is not the worst at its
register has no sign-off figure here.

The black box misses the reference latency, which is the clock arrival at the
reference register. The column "with latency" adds it back by hand, using the
latency that the flat session reports for the same register.

.. list-table:: Reference latency, flat read-back (ns, late / early)
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk``
     - 2.009 / 1.818
     - 0.903 / 0.817
   * - ``axi_aclk``
     - 1.981 / 1.793
     - 0.831 / 0.752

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
     - 4.748
     - 2.739
     - 2.737
     - 2.736
   * -
     - hold
     - -1.108
     - 0.710
     - 0.711
     - 0.712
   * - ``u_ingress_0.credit_valid[0]`` to ``ig0_credit_valid[0]``
     - setup
     - 1.063
     - 3.072
     - 3.074
     - 3.076
   * -
     - hold
     - 2.359
     - 0.541
     - 0.540
     - 0.539
   * - ``u_egress_0.out_valid`` to ``eg0_valid``
     - setup
     - 1.146
     - 3.155
     - 3.158
     - 3.160
   * -
     - hold
     - 2.551
     - 0.733
     - 0.731
     - 0.730
   * - ``s_axi_arvalid`` to ``u_regs.arready``
     - setup
     - 7.346
     - 5.365
     - 5.367
     - 5.367
   * - ``s_axi_arvalid`` to ``u_regs.read_address[14]``
     - hold
     - -1.242
     - 0.551
     - 0.589
     - not listed
   * - ``s_axi_awaddr[2]`` to ``u_regs.write_address[2]``
     - hold
     - -1.351
     - 0.442
     - 0.448
     - 0.448
   * - ``u_regs.read_data[0]`` to ``s_axi_rdata[0]``
     - setup
     - 3.647
     - 5.628
     - 5.629
     - 5.629
   * -
     - hold
     - 2.905
     - 1.112
     - 1.112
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
     - 4.410
     - 3.507
     - 3.507
     - 3.501
   * -
     - hold
     - -0.558
     - 0.259
     - 0.260
     - 0.265
   * - ``u_ingress_0.credit_valid[0]`` to ``ig0_credit_valid[0]``
     - setup
     - 2.574
     - 3.477
     - 3.478
     - 3.484
   * -
     - hold
     - 1.009
     - 0.192
     - 0.192
     - 0.186
   * - ``u_egress_0.out_valid`` to ``eg0_valid``
     - setup
     - 2.764
     - 3.667
     - 3.668
     - 3.674
   * -
     - hold
     - 1.104
     - 0.287
     - 0.286
     - 0.281
   * - ``s_axi_arvalid`` to ``u_regs.read_address[2]``
     - setup
     - 7.171
     - 6.340
     - 6.341
     - 6.342
   * - ``s_axi_arvalid`` to ``u_regs.read_address[5]``
     - hold
     - -0.557
     - 0.195
     - 0.210
     - not listed
   * - ``s_axi_awaddr[2]`` to ``u_regs.write_address[2]``
     - hold
     - -0.602
     - 0.150
     - 0.151
     - 0.150
   * - ``u_regs.read_data[0]`` to ``s_axi_rdata[0]``
     - setup
     - 5.646
     - 6.477
     - 6.477
     - 6.476
   * -
     - hold
     - 1.147
     - 0.395
     - 0.395
     - 0.396

The read-back also covers ``ig0_valid``, ``eg0_ready``, ``eg0_data[0]`` and
``s_axi_bvalid`` (``build/views/readback/*_paths.txt``). They behave in the
same way.

What agrees
~~~~~~~~~~~

The flat read-back agrees with sign-off within 2 ps at the slow corner on
every path read back, and within 7 ps at the fast corner. The first views of
this run carried the flow's own extraction at nominal RC for every corner,
and their slow figures were up to 96 ps optimistic. Sign-off times the slow
corner with 12% more capacitance and its own via resistance, and the
reference latency grows with the data path under those parasitics. With
sign-off's SPEF in the views, the slow clock-to-output times now match
sign-off's extraction (``eg0_valid`` 2.893 ns in the flat session and
2.896 ns in the black box).

.. list-table:: Slow corner, flat read-back before and after (setup unless marked, ns)
   :header-rows: 1

   * - Path
     - Nominal SPEF
     - Sign-off's SPEF
     - Sign-off
   * - ``ig0_data[0]``
     - 2.779
     - 2.737
     - 2.736
   * - ``ig0_credit_valid[0]``
     - 3.072
     - 3.074
     - 3.076
   * - ``eg0_valid``
     - 3.181
     - 3.158
     - 3.160
   * - ``s_axi_arvalid``
     - 5.395
     - 5.367
     - 5.367
   * - ``s_axi_rdata[0]``
     - 5.725
     - 5.629
     - 5.629
   * - ``s_axi_rdata[0]``, hold
     - 1.037
     - 1.112
     - 1.112
   * - ``eg0_valid`` clock to output
     - 2.696
     - 2.893
     - not listed

The model's arcs are the flat paths. Clock-to-output arrivals in the black box
equal the flat ones within 3 ps at both corners. Once the reference latency
is added, the input setup and hold arcs are within 2 ps of the flat path,
apart from the hold of ``s_axi_awaddr[2]`` at slow (6 ps) and the two inputs
below. The model carries
no derate of its own (its early and late tables differ by 3 ps at most), so
the SDC's 5% derates apply to its arcs once, as they do in the flat session.

What does not agree, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The black box read with the written SDC is wrong by the reference latency,
and the error goes in a different direction for each kind of path. Inputs
gain it at setup and lose it at hold, so every input fails hold (-1.108 ns
for ``ig0_data[0]`` at slow). Outputs lose it at setup and gain it at hold.
The port budgets are given against the block's mean clock arrival, which sits
inside the model. A top that times the model against these budgets must add
that latency to the port delays itself (for example through a virtual clock
with the latency of the table above). The model has no internal paths, so the
block's worst internal slack (+0.230 ns setup at slow in sign-off) does not
show in the black box at all. Every input has one setup and one hold arc, the
worst over the registers that it reaches.

The model and the flat path still differ at two inputs, and we did not find
the cause. The hold of ``s_axi_arvalid`` is 38 ps more pessimistic in the
model at slow and 15 ps at fast. At ``eg0_ready`` the model is 12 ps pessimistic
at setup and 11 ps optimistic at hold at slow (9 and 8 ps at fast).

The fast figures differ from sign-off by 5 to 7 ps on the ``clk`` ports
because of the reference register. The written SDC holds the registers that
were picked once, at the slow corner. Sign-off picks afresh at every corner
(``u_ingress_2.frame_open[5]`` at fast for ``clk``, with a mean latency of
0.866 ns against 0.860 ns for ``u_ingress_3.drop_frame[13]``). For
``axi_aclk`` its fast pick is 1 ps from ours. The typical model refers to
the slow corner's registers in the same way.

The flat session reports 389 drivers without parasitics. These are the 384
read-data outputs of the two-port SRAMs' write ports, which are not
connected, one inverter in ``u_regs`` (``_1820_``) whose output has no load,
and the unused AXI address bits ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``, which have no net in sign-off's extraction.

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
- The sign-off figures come from its ``slack`` check on the same base DEF,
  which is not part of ``make views-readback``.
