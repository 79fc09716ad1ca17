Throughput: the order rule across ports
=======================================

The workload reached 511.81 Gb/s at the sign-off bench's seed, but 10 of 48
seeds, the four-state run at seed 1 and the top's final netlist from the
all-ones start fell under the specification's 511.5 Gb/s:

::

  ERROR 52236000 core cycle 58772: workload accepted 511.42 Gb/s, under the 511.5 Gb/s bar

The cause was the order rule: a message's first pop waited until the message
granted before it on the same queue, from any port, had made its last pop.
When that earlier message arrived slowly on its own link, the later port waited
40 to 88 core cycles while its link filled the 64-entry elastic buffer and ran
out of credits.

The rule now lets a message's pops run ahead of its predecessor on the queue.
Only the merge into a line the two share and the tail update wait: the later
message's pop that completes the shared line is held in a per-port register at
the top, and the earlier message's last pop joins it and sends the line east;
last pops still follow the queue's allocation order two cycles apart, so each
tail update leaves 14 cycles after its last pop and never covers a byte not yet
written. Both protocol models were brought to the rule first, with a bad
variant that lets a last pop run ahead and must fail (it posts a tail update
over an unwritten line). A fresh review of the changed plan found four serious
and two minor faults (``doc/design_review.rst``, rows O1 to O6); one was wording
only, and the join's capture edge is now in the merge pipeline model with two
more bad variants.

.. list-table::
   :header-rows: 1

   * - run
     - before (e0a1ffd)
     - after (0a015ab)
   * - workload, Verilator seeds 1 to 48
     - mean 511.71, 10 seeds under 511.5
     - minimum 511.71, mean 511.98, maximum 512.06, none under
   * - workload, seed 1
     - 511.81
     - 512.00
   * - workload, four-state simulator, seed 1
     - 511.36
     - 511.94
   * - top's cells at synthesis
     - 45,822
     - 50,824 (the held-line registers and their select)

The runs after are ``make bench BENCH_TESTS=workload BENCH_SEED=N`` and ``make
bench-four-state BENCH_TESTS=workload`` with the committed bench, whose
scoreboard now lets lines of a queue leave out of byte order while it checks
every byte before the tail update that covers it. The final netlists' runs are
the sign-off command's, in ``runs/release_1_0.rst``.

A later message shorter than about 224 bytes can still wait behind a long,
slowly arriving predecessor at its own last pop. The specification counts that
loss, and no seed of the workload fell under the bar from it.
