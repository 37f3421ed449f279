v40: hand-off views of release 1.1
==================================

``make views`` and ``make views-readback`` ran on the layout of run f38
(commit fc5f3b6, whose flow and RTL are those of fcf5ba3) and its ECO
revision, in 7 minutes together. Each Liberty model was written in a timer
session of its own, with that corner's SPEF from sign-off's extraction. Both
targets ended with status 0.

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - ECO
   * - ``jxbar_slow.lib``, ``jxbar_typ.lib``, ``jxbar_fast.lib``
     - 1.47 MB each
     - 1.58 MB each
   * - ``jxbar.lef``
     - 332 kB
     - 332 kB
   * - ``jxbar.v``
     - 14.0 MB
     - 14.0 MB

The read-back timed the base views as a black box and flat, at the slow and
fast corners, for the same ten ports as run v31. For example, at the slow
corner ``eg0_valid`` leaves with 3.272 ns of setup slack and 0.621 ns of
hold slack in the flat session.

Not done: the comparison of the black box, with its reference latency added
back, and of the flat session against sign-off's own timing, which run v31
made for release 1.0. The views are build results and are not committed.
