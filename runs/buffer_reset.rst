Elastic buffer: handshake states reset
======================================

The four-state reset check of the synthesized netlists (``make xcheck-synth``)
failed on the frozen RTL. The elastic buffer left its rx-side and core-side
handshake states out of reset, since a reset only moved a running side back
through the flush handshake. From an all-unknown start those states, the
request, run and stop flags beside them and so both pointers stayed unknown in
gates, and ``rxN_ready``, ``rxN_credit`` and the mesh valid outputs followed.
In RTL the case defaults picked a state, so ``make xcheck`` passed::

   ERROR: mesh_wr_valid unknown at 259 edges
   ERROR: rx0_ready unknown at 265 edges
   ERROR: rx0_credit unknown at 263 edges
   XCHECK FAIL: 2885 errors

Each side's reset now holds its own state machine in a fixed state, the rx
side in ``RX_STOPPED`` and the core side in ``CORE_WAIT`` with its request
raised. The pointers and synchronisers stay out of reset, and the handshake
clears both pointers, inside the reset when it is long enough. ``RX_PENDING`` is
gone. Its job was to keep the stop from reaching a core side that had not yet
seen the rx side run, which could leave both sides waiting. Instead
``RX_STOPPED`` moves on to clearing when the core side neither runs nor
requests a flush, and the core side holds its read pointer at zero in
``CORE_RELEASE`` as well, so that a start in that state cannot hold the rx side
on a stale pointer. The rx side now passes through ``RX_CLEARED`` after every
reset, which adds one rx cycle when the handshake has finished inside a long
reset, so ``rxN_ready`` rises 8 to 15 rx cycles after the release instead of 7
to 15.

A testbench of the buffer alone (``tests/unit/buffer``) resets either side,
both, or clears the queue state at random times, often in the middle of a
handshake, from random start states where only one side may be reset. It checks
that every flit read after a flush is the first of a later link session and
that each session follows in order, that the link never holds more than 64
credits, that ready rises within 40 rx cycles once everything is released, and
that neither state machine runs when either side's reset synchroniser lets go.
On the frozen RTL it fails 11 of 16 runs. In 8 an rx reset lets go while the
core side still runs, which ``RX_PENDING`` allowed, and in 3 the rx reset alone
meets a core side about to release a flush on a stale read pointer, and ready
never rises. Without the read pointer held in ``CORE_RELEASE`` the changed RTL
deadlocks in that start too (3 of 4 seeds).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (0d00b60)
     - changed RTL
   * - ``make xcheck-synth``
     - FAIL, 2,885 unknown output edges
     - PASS, 3,783 checks
   * - ``make xcheck-final`` on the current finished layouts
     - FAIL, 2,885 unknown output edges
     - not run (no layout of the change)
   * - partition synthesis: cells, registers, area
     - 12,869, 4,114, 2,430.9 um2
     - 12,928, 4,114, 2,432.1 um2
   * - partition synthesis: estimated slack at 889 ps
     - +2 ps
     - +6 ps
   * - top synthesis: cells
     - 45,822
     - 45,822
   * - ``rxN_ready`` after a link reset, bench seed 1 (rx_reset, reset_min)
     - 7 to 11, 13 to 14 rx cycles
     - 9 to 11, 12 to 13 rx cycles
   * - ``rxN_ready`` after a link reset, buffer testbench
     - 7 to 14 rx cycles (11 of 16 runs fail)
     - 8 to 13 rx cycles (16 of 16 runs pass)

Run on the change, all passing: the partition's unit testbench (6,728 checks),
the buffer testbench (16 runs), the bench's ten tests at seeds 1 and 2 from an
all-zero and from a random start (workload 511.81 and 512.03 Gb/s), the
four-state runs of rx_reset, core_reset and reset_min (ready 8 to 9 and 12 to
13 rx cycles after a link reset), ``make xcheck`` with and without unknown
data, ``make xcheck-bad`` (310 errors on ``mesh_rel_ready``, as it must), and
``make xcheck-synth``. The protocol models abstract the flush to one step, so
they were not changed. They behave as before: 2,354,326 and 1,900,570 states
with no error, 129 in the flood run, and all nine bad cases fail.
``make xcheck-synth`` read the partition's LEF view from the shared build,
since no layout ran in this build folder. The sign-off command's source checks,
as CI runs them, passed on both levels: lock, design, bench (15 and 18 items)
and coverage, and the partition's mutant draw.

Not run: the top's mutant draw (about 75 minutes), whose open item cites the
old 7 to 15 cycle window for its survivor 16; layout, the rest of sign-off,
equivalence and the scan shift simulation of the changed partition; and
``make xcheck-final`` on it, which needs both levels laid out again.
