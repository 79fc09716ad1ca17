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

Cause of the loss at seed 47
----------------------------

The trial prio-1 was run again with a monitor bound into the scheduler, which
counted each port's announced, wanted, feasible and granted pops in the
measured window and printed every decision cycle, beside the same monitor on
the turning priority. Both runs make the same decisions up to cycle 51,086 and
part there, at a cycle where two ports want the tail slot.

::

  turning priority   LINK accepted 3999 4000 4000 4000
  prio-1             LINK accepted 3979 4000 4000 4000
  prio-1  SCHED port 0 avail 3875 want 4098 infeasible 211 feasible 3887 grant 3875 lost 12
  turning SCHED port 0 avail 3884 want 4125 infeasible 229 feasible 3896 grant 3886 lost 10

Port 0 accepted 21 flits fewer, and every other port all 4,000. Its lost
contests are as few as under the turning priority (12 against 10), so the
scheduler's share is not the cause. Port 0's backlog of announced pops rose
from 0 to 62 between cycles 53,448 and 53,510, while ``want`` stayed low: its
head message, 496 bytes on queue 75, waited for an earlier message of the same
queue on port 2, granted two cycles before it (``slot_wait`` = slot 4) and
then 992 bytes short of its end. Port 0's first pop completes the line that
both messages share, and port 2's message does not end in a plain new tail, so
the pop cannot be held and waits for port 2's last pop, 63 cycles, while port
2's message arrives at the link's rate. Port 0's elastic buffer filled and its
link went 21 cycles without credit. Under the turning priority the same two
messages met on queue 75, but port 0's was granted first, seven cycles ahead
of port 2's, so only port 2's last pop waited, after port 0 had finished.

The loss is the order rule's stall of a short message behind a long one on
its queue (review row O1), and which message is granted first depends on the
few cycles by which the ports' pops drift once any decision differs. Any
change of the priority that changes decisions in the workload moves that
drift, so it can move a seed across the bar in either direction.

Attempts for ECO 1
------------------

Each attempt changed only the priority, in a copy of the released RTL, and ran
the pop flood unit test, the workload at seeds 1 to 48 and, for the last, every
bench run.

.. list-table::
   :header-rows: 1

   * - attempt
     - priority
     - pop flood unit test
     - workload, 48 seeds
   * - 1
     - the turning priority, with a port urgent from the fourth cycle after it lost a read edge, the longest waiting first
     - 6, 10 and 14 cycles
     - 511.30 at seed 47 (the same stall as above), all others as release 1.1
   * - 2
     - as 1, but urgent only where a snoop held the bank's edge in between, and after 16 cycles in any case
     - 6, 10 and 14 cycles, and 16 with three or four ports and no snoop
     - every seed exactly as release 1.1 (511.71 to 512.06)
   * - 3 (ECO 1)
     - as 2, with the urgent port that started waiting first put at the head of the turning order in place of ``first_port``, so that the released decision logic stays and takes the lead port, and urgent from the third cycle after the lost claim
     - 6, 10 and 14 cycles, 16 with no snoop
     - every seed exactly as release 1.1; every bench run passes

The urgency of attempt 2 is raised in 21 of the 48 workload runs, for one to
six cycles, and changes no figure. In the workload a port waits up to nine
cycles after a lost read edge, so an urgency without the snoop condition
(attempt 1) changes decisions there, which is how it moved seed 47. Attempt 3
keeps attempt 2's rule but makes it a change of the rotation's start only, which
the ECO can patch in as a few gates in front of the released logic
(``runs/eco_1.rst``).

The merge pipeline model's flood runs then found that with urgency from the
fourth cycle, as in attempts 1 and 2 and the first form of attempt 3, two and
three ports can wait 7 and 11 cycles. An edge can be claimed in either of two
decision cycles. A port that loses in the second of them sees the next free
edge in the third cycle after, one cycle before it turned urgent, so the port
at ``first_port`` could take that edge too. The unit test and the review's
testbench never lost in that cycle. With urgency from the third cycle the
model's flood runs of two, three and four ports pass and reach 6, 10 and 14
cycles, and the unit test and the 48 seeds read as before.

