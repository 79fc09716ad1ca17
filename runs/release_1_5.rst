Release 1.5: both grades judged with the mended testbench, from a clean checkout
================================================================================

Release 1.5 judges release 1.4's layouts again at both speed grades, with the
locked testbench that now finds its release phase at 0.8 ns and with the
egress order check that judges a booked line only against tail updates of its
own or a later message (run record "The egress order check across a reset of
a queue's pointers"). Neither change reaches synthesis: both levels' netlists
are bit for bit release 1.4's, and ``make signoff SIGNOFF_FLAGS=--record`` at
a5997b9, in a clean checkout with an empty build folder, laid out the same
final DEFs (SHA-256 prefixes d8a98139 for the partition and 808f94ab for the
top). It ran in 4 hours 38 minutes, beside a CI run for about half an hour, and ended with exit status 0, using at most
14.2 GB in its largest process. The sign-off command's equivalence check proved both
levels' final netlists equal to the mended RTL at both grades.

Verdicts
--------

* ``SIGNOFF PASS rbp_port``: 27 checks passed (``runs/signoff/rbp_port.txt``).
* ``SIGNOFF PASS rbp_top``: 28 checks passed (``runs/signoff/rbp_top.txt``).
* ``SIGNOFF OPEN rbp_port_1250``: 26 checks passed, and mutants open
  (``runs/signoff/rbp_port_1250.txt``), for the item below.
* ``SIGNOFF OPEN rbp_top_1250``: 27 checks passed, and levels open, because
  the partition's run at this grade is open (``runs/signoff/rbp_top_1250.txt``).
  Its bench, coverage, gate-level runs and mutants, ``rx_reset`` among them,
  all passed at 0.8 ns.
* Own checks (``runs/signoff/own_checks.txt``): as in release 1.4, every own
  check passed but the routed cell targets of both levels, which are listed in
  ``signoff/pending``, and the workload at seeds 1 to 48 gave 511.71 to 512.06
  Gb/s at 0.8888 ns and 511.94 to 512.10 Gb/s at 0.8 ns.

CI at e5421e7 in a fresh clone with an empty home folder, run beside this
release run at a lower priority: 24 of 24 steps in 26 minutes 57 seconds.
Its time on an idle machine, measured afterwards, is in the run record "CI
time on an idle machine", and stands as a miss against the 20-minute aim
(``ci/duration`` in ``signoff/pending``). The draws of
mutants at 1.125 GHz end last, the top's after 26.5 minutes and the
partition's after 21.7.

The first record at 55620a7
---------------------------

The first run of this release, at 55620a7, stood the message numbers and the
mended check behind ``ifndef SYNTHESIS``, so that synthesis would not see
them. The sign-off command's design check failed on both top configurations:

::

  FAIL  design       13 of 14 items passed, 155 s
          fail rtl/tool_switches: 6 places where one tool reads other code than another, assertions aside: rtl/top/east_egress.sv:27 `ifndef SYNTHESIS, [...]

Without the macro, nothing but the check reads the numbers and synthesis
removes them, so the netlists stayed bit for bit the same (a5997b9), and the
run was stopped and started again at a5997b9. The same first run had already
shown the partition's draw of mutants at 0.8 ns at 25 of 30, which is listed
below and in ``signoff/pending``; its partition runs otherwise passed.

The partition's mutants at 1.25 GHz
-----------------------------------

With the ``rx_reset`` run passing at 0.8 ns, the partition's draw ran at that
grade for the first time and caught 25 of 30 mutants over all modules (at
least 26 needed) and 16 of 20 in control logic:

::

  OPEN  mutants      1 of 2 items passed, 4371 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The draw is the 1.125 GHz draw, and the one mutant more that survives is 29,
the framer's buffer read on a pop of an aborted message (``'!slot_aborted[head_slot]'
stuck at 1`` in ``u_framer.pop_reads``). At 1.125 GHz the locked testbench's
``rx_reset`` run catches it. At 0.8 ns that run releases the link reset at
another phase of core_clk, and no output of it changes. In the unit
testbench the mutant's reads moved nothing while the buffer was still
flushing and showed only once it had restarted, which is the likely reason;
the locked run at 0.8 ns was not traced to confirm it. The partition unit testbench now has a case that holds the cut
message's pops until the restarted buffer has filled with the next messages,
and its output checks catch the mutant at both core periods with the design's
assertions off (``make -f tests/unit/port/Makefile bad-abort-read``: 92 and
98 checks failed, "the 166-byte message 0 behind an aborted one arrives
whole"). The sign-off command counts only its own benches, so the item stays
open under ``rbp_port_1250:mutants:all``.

Figures
-------

The layouts are release 1.4's, so their figures are those of the run record
"Release 1.4: both levels closed at 0.8 ns, from a clean checkout", and this
run read the same values: the setup and hold slack of every mode and
corner, the power and IR drop of both levels at both grades, the cells, the
area and the port registers' clock window. What the mended testbench adds at
1.25 GHz:

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.125 GHz
     - partition, 1.25 GHz
     - top, 1.125 GHz
     - top, 1.25 GHz
   * - line and branch coverage
     - 98.7% and 98.2%
     - 98.7% and 98.2%
     - 99.5% and 99.2%
     - 99.1% and 99.1%
   * - mutants caught
     - 26 of 30, and 16 of 20 in control logic
     - 25 of 30 (open), and 16 of 20 in control logic
     - 27 of 30, and 17 of 20 in control logic
     - 26 of 30, and 16 of 20 in control logic
   * - gate-level runs of the testbench, every start state
     - 20 of 20
     - 20 of 20, ``rx_reset`` among them
     - 24 of 24
     - 24 of 24, ``rx_reset`` among them

Not run or not judged
---------------------

As in release 1.4, the DRC deck ran on the windows that the command drew, ASAP7
has no LVS deck, the macros' timing views are typical only, the power check's
activity comes from a run without cell delays, and the own flat timing check
ran at 0.8 ns only. The new unit case and the pointer-reset case are not in
the sign-off command's draw, since it counts only its own benches.
