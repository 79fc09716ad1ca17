CI time on an idle machine
==========================

CI's aim is 20 minutes. Its one earlier measurement, 26 min 57 s at e5421e7,
was made beside a release run, so we ran it again on an otherwise idle machine
(15 cores, 47 GB): a fresh clone under ``/var/cache``, an empty home folder,
``bash .ci/run``. Every run passed 24 of 24 steps.

.. list-table::
   :header-rows: 1

   * - commit
     - priorities
     - CI time
     - the top's bench, coverage, mutants
   * - 1dff129
     - every step at nice 0
     - 1,552 s (25 min 52 s)
     - 634, 640, 1,532 s
   * - 69dcf75
     - the top's sign-off run at 0, every step started after it at 5
     - 1,481 s (24 min 41 s)
     - 538, 545, 1,464 s
   * - f5ba9df
     - as at 69dcf75
     - 1,467 s (24 min 27 s)
     - 570, 578, 1,452 s

.. code-block:: text

   PASS own_check_cases (111 s)
   PASS bench_rbp_top (1467 s)
   PASS bench_rbp_port (1467 s)
   PASS bench_rbp_top_1250 (1467 s)
   PASS own_bench_runs (1467 s)
   24 passed, 0 failed

The four background steps are judged together at the end, so their times
are the same. At 1dff129 their own logs end at 18:12:24 (drop counter and
snoop flood runs), 18:12:35 (the top's bench at 1.25 GHz), 18:23:06
(``rbp_port``) and 18:27:45 (``rbp_top``), from a start at 18:01:56, and the
foreground steps end at 18:18:48. The top's sign-off run at 1.125 GHz is the
critical path. In its mutant folder the first steps ended within a few
seconds of the bench and coverage builds beside it, at 18:12, which suggested
starved cores, so the next run lowered everything else.

That gained 71 s, and showed that the chain is mostly the draw's own. At
69dcf75 the draw writes
its mutated netlist and proof inputs 8.8 minutes after it starts
(18:35:17 to 18:44:06), builds the mutated bench in 8.6 minutes (to
18:53:02), and runs the 50 mutants and their proofs in 6.5 minutes (to
18:59:38). Each part runs one after the other inside the sign-off command,
which CI must run with mutants and coverage, so the chain alone is about 24
minutes on this machine and CI cannot meet 20 minutes while it runs the top's
draw. The item stays open as ``ci/duration`` in ``signoff/pending``.
