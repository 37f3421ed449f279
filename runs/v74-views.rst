v74: hand-off views of the layout of run f70
============================================

``make views`` and ``make views-readback`` ran on the layout of run f70
(commit 5ac5d57) and its ECO revision, at two threads beside the sign-off of
run m73, in 7 minutes 27 seconds together. Each Liberty model was written in
a timer session of its own, with that corner's SPEF from sign-off's
extraction. Both targets ended with status 0.

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - ECO
   * - ``jxbar_slow.lib``, ``jxbar_typ.lib``, ``jxbar_fast.lib``
     - 1.48 to 1.49 MB each
     - 1.59 MB each
   * - ``jxbar.lef``
     - 324 kB
     - 324 kB
   * - ``jxbar.v``
     - 16.4 MB
     - 16.5 MB

The read-back timed the base views as a black box and flat, at the slow and
fast corners, for the same ten ports as run v31. For example, at the slow
corner ``eg0_valid`` leaves with 3.189 ns of setup slack and 0.714 ns of
hold slack in the flat session. The black box reads each port about 2 ns
apart from the flat session (``eg0_valid`` 1.160 ns and 2.550 ns), since its
arcs count from the block's clock pin without the reference latency.

Not done: the comparison of the black box, with its reference latency added
back, and of the flat session against sign-off's own timing, which run v31
made for release 1.0. The views are build results and are not committed.
