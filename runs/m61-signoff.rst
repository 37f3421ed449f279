m61: sign-off of the layout of run f60
=======================================

Sign-off ran in the working checkout of commit 2c703ad, on the routed layout
of run f60, with the locked limits beside it.

Base (``signoff run signoff/jxbar.toml -j 7``, 63 minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 295 s
   PASS  coverage     3 of 3 items passed, 497 s
   PASS  electrical   19 of 19 items passed, 758 s
   FAIL  slack        38 of 39 items passed, 779 s
           fail setup/func/slow_1p08V_125C: -0.16239 ns (at least 0), u_egress_2.in_flight[1]$_DFFE_PP0P_/Q to u_egress_2.count_mismatch$_DFF_PP0_/D; 11 of 22872 endpoints miss, by 0.6062 ns in all
   PASS  lvs          11 of 11 items passed, 1657 s
   PASS  gatesim      24 of 24 items passed, 2219 s
   PASS  ir           2 of 2 items passed, 2269 s
   FAIL  mutants      1 of 2 items passed, 3242 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 3778 s
   FAIL  record       14 of 21 items passed, 0 s
   SIGNOFF FAIL jxbar (not signed off): 27 passed; failed: mutants, slack, record

Figures of the base: setup -0.162 ns at the slow corner, hold +0.069 ns at
the fast corner, static IR drop 0.29%, 93.2 mW, DRC with no marker, LVS
clean, line and branch coverage 98.7% and 97.7%, mutants 22 of 30 of the
whole design and 17 of 20 of the control logic. ``record`` failed on the
figures of run f47 in ``runs/signoff.csv`` and on the five new figures of the
pieces run.

The eight survivors of the whole design's draw:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
   * - 0
     - the stub register cleared every cycle, so no stub reaches the window
   * - 3
     - ``u_egress_2.cell_express`` never reset (also in run b44)
   * - 11
     - the copy walk's position always loaded from slot 1
   * - 15
     - ``open_two`` inverted in ``open_to_end``
   * - 24
     - ``gen_extension[25]`` stuck at 0 in ``stub_swap`` (also in run b44)
   * - 28
     - bit 14 of a slot's tracked end stuck at 0 in a one-slot shift
   * - 29
     - the reset of a reach's cells stuck off
   * - 31
     - ``divider_short`` inverted at an emit

Five of them lie in the window of three and the stub register, which the
bench reaches only where the gates come out the same. They show that no run
checks a cell's start against a close that only a stub gives, nor a window
that reads further ahead than two long segments, nor a far boundary of more
than 16 us after a shift. No test was written for them.

The ECO revision's sign-off was started beside the base's and stopped twice
by our own memory guard (at 4:09 and 4:18), while other runs were building;
it did not complete. A run of its ``frozen``, ``slack`` and ``electrical``
checks alone followed (``--only frozen,slack,electrical``):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 157 s
   PASS  electrical   19 of 19 items passed, 166 s
   PASS  slack        39 of 39 items passed, 167 s
   figures: period_ns=7.142 setup_slack_ns=0.058033 hold_slack_ns=0.078321
   SIGNOFF PARTIAL jxbar_eco (not signed off): 3 passed

The ECO (``make eco``) added or resized 750 cells on the routed base, within
its limit of 1,500, and its routed layout meets setup (+0.058 ns) and hold
with the ECO's 60 ps (+0.078 ns). Its DRC, LVS and the other checks were not
run.

A run with ``--record --only bench,size,placement,routing,power,slack,exceptions,constrained``
then wrote the base's 24 figures of run f60 to ``runs/signoff.csv``.

Landing check (run c62): ``.ci/run`` on a clean clone of commit 7f1e578 with an
empty home folder ended with status 0 in 20 minutes 13 seconds. The function
sign-off passed its four checks with mutants, the testbench at ``QUEUES`` 8
passed 14 of 14, the equivalence of the placed netlist was proved, and the
reset checks and their bad cases ended as they must. That commit keeps the
RTL of commit 88b32b5, since the window of three had not landed.
