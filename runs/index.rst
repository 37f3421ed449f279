Runs
====

Each row is a run that decided something. Slack is at the slow corner in the
``func`` mode, hold at the fast corner, both from the flow's own timer unless
the row says sign-off. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - p1
     - b3680e9
     - global placement
     - -0.266
     - -1.013
     - -0.676 (before repair)
     - not routed
     - not routed
     - 1.417
     - :doc:`p1-first-placement`
   * - s2
     - 756dbe2
     - synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - :doc:`s2-queues`
   * - p3
     - 756dbe2, flow before 7723da1
     - global placement
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`p3-sixteen-chains`
   * - p4
     - cf650f9, flow before 7723da1
     - detailed placement
     - -3.38
     - -21,288
     - -27.5 (axi_aclk)
     - not routed
     - not routed
     - not read
     - :doc:`p4-scan-enable-recovery`
   * - c5
     - cf650f9, flow before 7723da1
     - clock tree
     - -0.475 before the tree
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`c5-clock-tree`
   * - g6
     - cf650f9, flow before 7723da1
     - global route
     - +0.65 (flow)
     - 0
     - not read
     - 24 edges
     - not routed
     - not read
     - :doc:`g6-global-route`
   * - r7
     - cf650f9, flow before 7723da1
     - GDS, sign-off timing
     - +0.150 (sign-off)
     - 0
     - +0.017 (sign-off)
     - 24 edges
     - 0
     - not read
     - :doc:`r7-first-route`
   * - r8
     - 885affe
     - GDS, sign-off timing
     - +0.238 (sign-off)
     - 0
     - +0.016 (sign-off)
     - 21 edges
     - 0
     - 1.194
     - :doc:`r8-routed`
   * - s9
     - e287f21
     - whole sign-off
     - +0.238
     - 0
     - +0.016
     - 21 edges
     - 0 so far, 1 of 9 rule sets unfinished
     - 1.194
     - :doc:`s9-first-signoff`
   * - m10
     - fcddc47
     - whole sign-off from a clean checkout, stopped in DRC
     - +0.238
     - 0
     - +0.016
     - 21 edges
     - not reached
     - 1.194
     - :doc:`m10-clean-signoff`
   * - m11
     - 586c1ef
     - whole sign-off from a clean checkout, stopped in DRC by memory
     - +0.238
     - 0
     - +0.016
     - 21 edges
     - 0 so far, 2 of 9 rule sets unfinished
     - 1.194
     - :doc:`m11-clean-signoff`
   * - s12
     - 8e72312, flow 6853c34
     - sign-off without function, DRC and LVS
     - +0.001 (sign-off)
     - 0
     - +0.043 (sign-off)
     - not read
     - not run
     - not read
     - :doc:`s12-review-changes`
   * - s13
     - flow bda4911
     - sign-off timing
     - +0.195 (sign-off)
     - 0
     - +0.020 (sign-off)
     - not read
     - not run
     - not read
     - :doc:`s12-review-changes`
   * - s14
     - e112b32
     - sign-off without function, DRC and LVS
     - +0.193 (sign-off)
     - 0
     - +0.033 (sign-off)
     - not read
     - not run
     - 1.220
     - :doc:`s12-review-changes`
   * - s15
     - e112b32, flow 73b676d
     - sign-off without function, DRC and LVS
     - +0.271 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 19 edges
     - not run
     - 1.220
     - :doc:`s15-review-layout`
   * - d16
     - e112b32, flow 73b676d
     - DRC and LVS of s15's layout
     - as s15
     - 0
     - as s15
     - 19 edges
     - 0 so far, 1 of 9 parts unfinished
     - 1.220
     - :doc:`d16-decks`
   * - r17
     - 73a9176, layout of s15
     - sign-off function group and figure record
     - +0.271 (sign-off)
     - 0
     - +0.059 (sign-off)
     - as s15
     - not run
     - 1.220
     - :doc:`r17-function`
   * - e18
     - b58ba0e, base of s15
     - ECO revision, sign-off without function, DRC and LVS
     - +0.309 (sign-off)
     - 0
     - +0.070 (sign-off, 60 ps)
     - incremental
     - not run
     - 1.224
     - :doc:`e18-eco`
   * - m19
     - 13cbbde
     - clean rebuild to GDS and ECO, own checks
     - as s15
     - 0
     - as s15
     - 19 edges
     - not run
     - 1.220
     - :doc:`m19-clean-rebuild`
   * - r20
     - c4b94bb, layout of s15
     - sign-off function group and figure record
     - +0.271 (sign-off)
     - 0
     - +0.059 (sign-off)
     - as s15
     - not run
     - 1.220
     - :doc:`r20-function`
   * - r21
     - 8129976, layout of s15
     - sign-off function group
     - +0.271 (sign-off)
     - 0
     - +0.059 (sign-off)
     - as s15
     - not run
     - 1.220
     - :doc:`r21-function`
   * - m22
     - 5362114 (RTL e112b32, flow 73b676d)
     - clean make signoff, whole sign-off with DRC, own checks
     - +0.271 (sign-off)
     - 0
     - +0.059 (sign-off)
     - as s15
     - 0 markers, all parts
     - 1.220
     - :doc:`m22-clean-signoff`
   * - e23
     - b818139, base of m22
     - ECO revision, sign-off in two runs, own ECO checks
     - +0.309 (sign-off)
     - 0
     - +0.070 (sign-off, 60 ps)
     - incremental
     - 0 markers, all parts
     - 1.224
     - :doc:`e23-eco-signoff`
   * - r24
     - 51fed13, layout of m22
     - figure record of routing and exceptions
     - as m22
     - 0
     - as m22
     - as m22
     - not run
     - 1.220
     - :doc:`m22-clean-signoff`
   * - e26
     - 68cc2c4, ECO of e23
     - figure record of the ECO revision
     - +0.309 (sign-off)
     - 0
     - +0.070 (sign-off, 60 ps)
     - incremental
     - not run
     - 1.224
     - :doc:`e23-eco-signoff`
   * - s25
     - 51fed13 (RTL e112b32, flow 73b676d)
     - clean rebuild and whole sign-off: SIGNOFF PASS
     - +0.271 (sign-off)
     - 0
     - +0.059 (sign-off)
     - as s15
     - 0 markers, all parts
     - 1.220
     - :doc:`s25-signoff-pass`
   * - e27
     - d09293c, ECO of e23
     - clean rebuild and whole ECO sign-off: SIGNOFF PASS
     - +0.309 (sign-off)
     - 0
     - +0.070 (sign-off, 60 ps)
     - incremental
     - 0 markers, all parts
     - 1.224
     - :doc:`e23-eco-signoff`
   * - r28
     - b31b0e6
     - bench, coverage and mutants
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - not placed
     - :doc:`r28-mutants`
   * - g29
     - f534bbb
     - routed; sign-off slack, electrical and routing
     - +0.230 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0 (34 tracks in s15)
     - 0 router violations
     - 1.204
     - :doc:`g29-global-route-overflow`
   * - m30
     - 45cda85
     - clean make signoff of both revisions: SIGNOFF PASS for jxbar and jxbar_eco
     - +0.230 (sign-off); ECO +0.230
     - 0
     - +0.036 (sign-off); ECO +0.062 (60 ps)
     - 0 (as g29)
     - 0 markers, all parts, both revisions
     - 1.204; ECO 1.208
     - :doc:`m30-clean-signoff`
   * - v31
     - f309312
     - hand-off views of both revisions, read back
     - as m30
     - as m30
     - as m30
     - as m30
     - not run
     - as m30
     - :doc:`v31-views`
   * - i32
     - e98c1fd
     - IR drop fed from a TopMetal2 grid at 200 um
     - not timed
     - not timed
     - not timed
     - as g29
     - not run
     - as g29
     - :doc:`i32-ir-topmetal2-feeds`
   * - l33
     - 0cf5156
     - release runs of both revisions: SIGNOFF PASS for jxbar and jxbar_eco
     - +0.230 (sign-off); ECO +0.230
     - 0
     - +0.036 (sign-off); ECO +0.062 (60 ps)
     - as g29
     - 0 markers, main deck, both revisions
     - 1.204; ECO 1.208
     - :doc:`l33-release`
   * - s34
     - b306331
     - synthesis of releases 1.0 and 1.1: the look-ahead's size
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - :doc:`s34-lookahead-size`
   * - g35
     - 0c69dfa, 39b799a
     - global route of release 1.1 in the released outline (trials)
     - not read
     - not read
     - not read
     - 0 before and after the repairs, 0 in the margin route (trial T)
     - not routed
     - not read (design area 2.747 mm2, 55.7%)
     - :doc:`g35-margin-route`
   * - f36
     - d357111
     - repaired placement routed again, clock schedule renewed (trials)
     - +0.210 (sign-off, trial 6)
     - not read
     - +0.038 (sign-off, trial 6)
     - 0, 0, 0, margin 0 (trial 12)
     - 0 (router)
     - not read
     - :doc:`f36-repaired-route`
   * - b37
     - 9b6a5ae
     - bench at QUEUES 4 and 8, function sign-off: mutants 25 of 30
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - :doc:`b37-lookahead-bench`
   * - f38
     - fcf5ba3
     - layout of release 1.1 with fifteen clk chains (trials)
     - +0.090 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 1 before the repairs, 0 after, margin 0
     - 0 (router)
     - 1.421
     - :doc:`f38-fifteen-chains`
   * - s39
     - fcf5ba3
     - sign-off of both revisions, DRC, LVS and function aside, with --record
     - +0.090; ECO +0.089
     - 0
     - +0.076; ECO +0.057 (60 ps)
     - as f38
     - 0 markers, base; ECO not run
     - 1.421; ECO 1.422
     - :doc:`s39-layout-signoff`
   * - v40
     - fc5f3b6
     - hand-off views of both revisions of release 1.1, read back
     - as s39
     - as s39
     - as s39
     - as f38
     - not run
     - as s39
     - :doc:`v40-views`
   * - b41
     - 6f34471
     - function sign-off with +test=fits: mutants 27 of 30 and 18 of 20, coverage 98.6% and 97.8%
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - :doc:`b41-fits`
   * - m42
     - 6f34471
     - clean make signoff: SIGNOFF PASS for jxbar; the ECO's sign-off not ended
     - +0.090 (sign-off)
     - 0
     - +0.076 (sign-off)
     - as f38
     - 0 markers, base
     - 1.421
     - :doc:`m42-clean-signoff`
   * - c43
     - 506b422
     - landing check from a clean clone, coverage included: status 0
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - :doc:`c43-landing-coverage`
   * - b44
     - e6e1db7
     - function sign-off of the mended RTL with the new checks: bench 12 of 12, mutants 27 of 30 and 18 of 20, coverage 98.7% and 97.9%
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - :doc:`b44-port-faults`
   * - f44
     - 1797715 to a607fac
     - eight layouts of the mended RTL, routed; trial 7 is run f47
     - -0.032 to +0.122 (sign-off)
     - see record
     - +0.096 to +0.105 (sign-off)
     - 0 to 55 final, 1 to 23 margin
     - 0
     - see record
     - :doc:`f44-mended-layout`
   * - f47
     - a607fac
     - release 1.1's layout of the mended RTL, routed
     - +0.122 (sign-off)
     - 0
     - +0.105 (sign-off)
     - 0 first, 0 final, 1 margin
     - 0
     - 1.493
     - :doc:`f44-mended-layout`
   * - m48
     - a607fac
     - sign-off of both revisions on the layout of run f47; SIGNOFF PASS for jxbar and jxbar_eco
     - +0.122 base, +0.114 ECO (sign-off)
     - 0
     - +0.105 base, +0.085 ECO (sign-off)
     - as f47
     - 0 markers, both revisions
     - 1.493
     - :doc:`m48-signoff`
   * - c49
     - 841a4c9
     - landing check from a clean clone: status 0 in 18 min 44 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - :doc:`m48-signoff`
   * - b50
     - 70a3286
     - testbench of the short-piece mends: bench 18 of 18 at ``QUEUES`` 4, 15 of 15 at ``QUEUES`` 8; ``pieces`` fails on the RTL of commit 88b32b5
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - :doc:`b50-short-pieces`
   * - f50
     - 3c5cf63 to 2c703ad
     - layouts of the window of three, routed; run f60 is the one signed off
     - -0.162 to +0.099 (sign-off)
     - see record
     - +0.056 to +0.102 (sign-off)
     - 0 to 5 final, 1 to 58 margin
     - 0
     - see record
     - :doc:`f50-window-layout`
   * - f60
     - 2c703ad
     - release 1.1's layout of the window of three, routed
     - -0.162 (sign-off)
     - -0.606 (sign-off)
     - +0.069 (sign-off)
     - 1 first, 0 final, 3 margin
     - 0
     - 1.594
     - :doc:`f50-window-layout`
   * - f62
     - 2c703ad with 17 scan chains, not committed
     - routed; not signed off
     - -0.752 (flow)
     - not read
     - not read
     - 26 first, 16 final
     - 0
     - not read
     - :doc:`f50-window-layout`
   * - m61
     - 2c703ad
     - sign-off of both revisions on the layout of run f60
     - -0.162 base (sign-off)
     - -0.606 base
     - +0.069 base, +0.078 ECO at 60 ps (sign-off)
     - as f60
     - 0 markers, base; ECO not run
     - 1.594
     - :doc:`m61-signoff`
   * - c62
     - 7f1e578
     - landing check from a clean clone: status 0 in 20 min 13 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - :doc:`m61-signoff`
   * - f70
     - 03cf332
     - release 1.1's layout at sign-off's RC corners, with sixteen ``clk`` scan chains, routed
     - +0.132 (sign-off)
     - 0 (sign-off)
     - +0.100 (sign-off)
     - 0 final, 29 margin
     - 0
     - 1.629
     - :doc:`f70-rc-corners`
   * - m71
     - 03cf332
     - sign-off of both revisions on the layout of run f70, before the tests of run r72
     - +0.132 base, +0.126 ECO (sign-off)
     - 0
     - +0.100 base, +0.080 ECO at 60 ps (sign-off)
     - as f70
     - 0 markers, both revisions
     - 1.629
     - :doc:`m73-signoff`
   * - r72
     - c7d7999
     - tests for the survivors of the window of three; mutants 27 of 30 and 19 of 20
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - :doc:`r72-window-mutants`
   * - v74
     - 5ac5d57
     - hand-off views of both revisions of run f70, read back; status 0
     - not timed
     - not timed
     - not timed
     - as f70
     - not run
     - 1.629
     - :doc:`v74-views`
   * - m73
     - 5ac5d57
     - sign-off of both revisions on the layout of run f70: SIGNOFF PASS for both
     - +0.132 base, +0.126 ECO (sign-off)
     - 0
     - +0.100 base, +0.080 ECO at 60 ps (sign-off)
     - as f70
     - 0 markers, both revisions
     - 1.629
     - :doc:`m73-signoff`
   * - c74
     - 41027ef
     - landing check from a clean clone: status 0 in 31 min 27 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - :doc:`m73-signoff`
