Read-edge priority under a snoop flood
======================================

The merge pipeline model's flood runs of three and four ports found that the
pop scheduler's priority cannot keep the read-edge bound of "Pop scheduler" in
the specification. Under a continuous snoop flood a bank has a free read edge
every four cycles. The priority (``first_port``) turns every cycle, so it stands
at the same port at every free edge, and that port takes every one. The pop
flood unit test (``make -f tests/unit/pop_flood/Makefile``) puts two, three or
four ports on one bank under a snoop at every chance for 2,000 cycles. On the
RTL of a68c5d2 it fails for each port count:

::

  port 0: 0 pops in 2000 cycles, longest wait 2000 cycles
  FAIL: port 0 waited 2000 cycles for a read edge, more than 14
  port 1: 500 pops in 2000 cycles, longest wait 2 cycles
  port 2: 0 pops in 2000 cycles, longest wait 2000 cycles
  FAIL: port 2 waited 2000 cycles for a read edge, more than 14
  port 3: 0 pops in 2000 cycles, longest wait 1999 cycles
  FAIL: port 3 waited 1999 cycles for a read edge, more than 14
  4 ports: FAIL

Port 1, at the priority's phase, pops 500 times, at every free edge, for two,
three and four ports alike, and the others not once.

Trials
------

Each trial changed only the priority in ``rtl/top/pop_scheduler.sv``, in a
copy of a68c5d2, and ran the unit test, ``make bench`` (every run) and the
workload at Verilator seeds 1 to 48.

.. list-table::
   :header-rows: 1

   * - trial
     - priority
     - pop flood unit test
     - workload, lowest of 48 seeds
     - mean
   * - RTL of a68c5d2
     - turns every cycle
     - fails (one port takes every free edge)
     - 511.71 (``runs/order_rule.rst``); seed 47 reads 511.97
     - 511.98
   * - prio-1
     - every port served goes behind every port that was not (one order for every shared need)
     - passes, longest waits 6, 10 and 14 cycles, exactly the bound
     - 511.33 at seed 47, under the bar; next 511.65
     - 511.96
   * - prio-2
     - as prio-1, but only pops that need a frame move a port back
     - not run
     - 511.46 at seed 47
     - 511.96
   * - prio-3
     - as prio-1, but only in cycles where a port that could pop was not served
     - not run
     - 511.33 at seed 47
     - 511.96

A first try with a separate priority for each bank's read edges, beside the
turning one for the other needs, stopped almost every pop in the unit test: a
port that wins the read edge but loses the tail slot does not pop, and the
port that wins the tail slot loses the read edge, so neither pops.

Every bench run of prio-1 passed, the top's layout of it passed every own
check (flat setup +36.0 ps, hold +2.8 ps at the fast corner), and its cell
count rose by 252 at synthesis. The workload's bar of 511.5 Gb/s at every one
of 48 seeds is a requirement, so none of the three was kept, and the RTL keeps
the turning priority.

Open
----

The bound and the pop flood unit test are open (the specification, "Pop
scheduler", and the interface document). The loss at seed 47 was not traced
to its cause. A priority that follows service must not cost throughput at the
workload's seeds, which the next attempt has to show first.
