Document figures
================

The specification's "Throughput" gave a shortest full-rate message of about
133 bytes and a credit loss of max(0, T_A - T_B - 72) core cycles behind
another port's message, and the interface left several timings open. These
runs measure what the RTL of 5260bd5 does. Nothing in ``rtl/``, ``tb/`` or the
flow was changed for them. The sections "Each port on a queue of its own" and
"Counter read cut by a core reset" were added at 5103f71, whose RTL differs
from 5260bd5's only in the egress order check's message numbers, which
synthesis removes. Every run of the list was made again there with the probe
as it now is, and the rate, fixed-length and stall figures below came out the
same.

The probe is ``runs/probes/probe_figures.sv``, a top module that wraps the
locked testbench (``tb_rbp_top``) and starts its workload run. In a rate run
it replaces the message lengths with a mean and a spread (and may stop some
ports) and counts the flits the links deliver over the same 4 us window the
workload uses. In a stall run it stops the workload's traffic, sends an 8-byte
first message so that A starts at byte 8 of a line, sends A on port 0 with its
link stopped before A's last flit for a given pause, sends B on port 1 40 ns
later, and keeps port 1's link busy with 512- to 1,024-byte messages to other
queues. It counts the rx cycles in which port 1's link is ready and holds no
credit. In every run passive monitors time ring packets, snoop reads, the
east valid outputs at a core reset and the age of partition 0's counter
copies. ``runs/probes/figures.sh`` builds it with Verilator (``BANKS=4``
builds the four-bank variant from a copy of the package in the build folder),
and ``runs/probes/figures_runs.sh`` runs the whole list, four runs at a time,
in about three minutes after a build of about eight.

Short messages
--------------

Lengths within 10 bytes of the mean, queues uniform over 256 with the
workload's sizes and 2% snoops, Verilator seeds 1 to 16:

.. list-table:: rx Gb/s
   :header-rows: 1

   * - core clock
     - mean length
     - lowest
     - highest
     - seeds under 511.5
   * - 1.125 GHz
     - 160
     - 489.66
     - 496.93
     - 16
   * - 1.125 GHz
     - 176
     - 504.61
     - 510.72
     - 16
   * - 1.125 GHz
     - 192
     - 508.61
     - 512.06
     - 8
   * - 1.125 GHz
     - 200
     - 511.94
     - 512.13
     - 0
   * - 1.125 GHz
     - 208
     - 511.84
     - 512.13
     - 0
   * - 1.25 GHz
     - 128
     - 481.47
     - 490.21
     - 16
   * - 1.25 GHz
     - 144
     - 507.97
     - 512.13
     - 12
   * - 1.25 GHz
     - 152
     - 511.84
     - 512.10
     - 0
   * - 1.25 GHz
     - 160
     - 511.94
     - 512.13
     - 0

With every message the same length (seeds 1 and 2), the core cycles per
message of one port are:

.. list-table::
   :header-rows: 1

   * - length
     - 1.125 GHz, one port
     - 1.125 GHz, four ports
     - 1.25 GHz, one port
     - 1.25 GHz, four ports
   * - 96
     - 10.00 to 10.02
     - 11.12 to 11.14
     - 10.02
     - 11.15 to 11.20
   * - 128
     - 11.00
     - 11.51 to 11.55
     - 11.24 (link rate)
     - 11.47 to 11.59
   * - 160
     - 12.36 (link rate)
     - 12.67 to 12.68
     - 13.74 to 13.77 (link rate)
     - 13.80 to 13.82 (link rate)

The request loop is therefore 10 cycles for a port alone at its shortest and
about 11.5 with four ports whose messages go to queues at random, not the 10.5
the table had. With each port on a queue of its own it is 11.4 to 12 (below).
At 160 bytes and 1.125 GHz four ports need 12.67 cycles for 11 read cycles, so
the scheduler loses 1.7 cycles a message there, where the read-port spare is
1.4. The load of the
read edges is estimated, not measured: 4 / 12.4 messages a cycle, two frames
each, over two banks of one read edge in two cycles gives 65%, against 20% for
the workload's 0.1 messages a cycle.

The four-bank variant at 1.125 GHz, seeds 1 to 16: 160 bytes 507.46 to
511.58 Gb/s (mean 510.32 against 494.11 with two banks), 176 and 192 bytes
511.94 to 512.13. With the read edges' load halved, 160 bytes gain about 16
Gb/s, so the read edges bind, not the request loop. The four-bank binary was
built before the last change to the monitors, which the rate runs do not
use.

Each port on a queue of its own
-------------------------------

Port N sends 128-byte messages to queue N only, queues 0 to 3 at size 12, and
the bench's consumer releases each line after its tail update. The run counts
the tail updates of each queue over 20,000 core cycles after 2,000 of
warm-up, with the rx clocks at the bench's offsets of up to 200 ppm and again
at exactly 1 GHz, seeds 1 to 16 (64 runs at each core clock):

.. list-table:: core cycles per message of each port
   :header-rows: 1

   * - core clock
     - one port
     - four ports, 11.38
     - four ports, 11.46 to 11.47
     - four ports, 12.00
   * - 1.125 GHz
     - 11.00 (32 of 32 runs)
     - 12 of 32 runs
     - 4 of 32 runs
     - 16 of 32 runs
   * - 1.25 GHz
     - 11.24 to 11.25 (link rate)
     - none
     - 2 of 32 runs
     - 30 of 32 runs

In every run with four ports all four settle into one pattern and keep it:
the figures of the two halves of the window differ by 0.02 at most. 11.38 is
8 messages in 91 cycles and 12.00 is 4 in 48. Which pattern a run takes
depends on the seed, with the rx offsets or without them. The upper end, 12
cycles, sets the request limit of the specification: F + 1 >= 12 / 1.125 =
10.7 (155 bytes) and F + 1 >= 12 / 1.25 = 9.6 (138 bytes). Each of these
runs ends in a failure of the workload's own figure, since the workload
measures its window while the probe's traffic runs; the probe's counts come
from the east edge's tail updates and do not use it. The probe keeps the
traffic running past the workload's window, and prints a line when a run
outlasts the bench's drain (45 us from the workload's start here, 5.4 us for
the reset runs below, which must end before the bench reads the queues). No
run above printed it; a run with a window of 60,000 cycles did.

Credit loss behind a slow message
---------------------------------

A is 1,024 bytes from byte 8 of its first line, so its last pop spills into
L, and B is 64 bytes from byte 8 of L, whose pop 4 completes L and is its
last. The pause sets T_A - T_B. Seeds 1 and 2, pauses 0 to 120 ns in steps of
5 and 200 ns:

.. list-table::
   :header-rows: 1

   * - T_A - T_B (core cycles)
     - rx cycles without credit
     - old formula, rx cycles
     - new formula max(0, T_A + 21 - T_B - 72), rx cycles
   * - 21.9 to 51.2
     - 0
     - 0
     - 0
   * - 52.0
     - 1
     - 0
     - 0.9
   * - 68.9
     - 16
     - 0
     - 15.9
   * - 84.9
     - 30
     - 11.5
     - 30.1
   * - 107.4
     - 50
     - 31.5
     - 50.1
   * - 219.9
     - 150
     - 131.5
     - 150.1

Over every run with a loss the measured loss in core cycles less
T_A - T_B - 72 is 19.8 to 21.1, so 21 cycles are fixed: A's last flit through
the rx write, the pointer crossing, the announcement and the top's input
register to A's last pop, B's last pop two cycles later, and B's consumed
pointer back across to port 1's credit. At 1.25 GHz (seeds 1 and 2, pauses
60 to 150 ns) it is 20.9 to 22.2 against a buffer of 80 core cycles.

B of 400, 512 and 700 bytes (seed 1, pauses 100 and 200 ns): where A starts
at a line boundary and ends in a plain new tail (A of 1,032 bytes), B's
completing pop is held and the loss is the new formula with B's last flit
(offset 20.8 to 20.9). Where A's last pop spills into L, B's completing pop
(pop 4) waits and the loss is 50 and 150 rx cycles for all three lengths,
the same as for a B of 64 bytes, which is the new formula with B's fourth
flit in place of its last: 21, 28 and 40 rx cycles more than with its last.
Where A is 40 bytes from byte 8, so that its last pop merges into its own
first line, B's first pop completes L and a B of 512 bytes loses 31 rx
cycles more than with its last flit.

Timings seen by the monitors
----------------------------

Tests rx_reset and reset_min at seeds 1 to 8, and ring, snoops, snoop_flood,
core_reset and workload at seed 1 at both clocks. Every run ended in BENCH
PASS.

* Every ring packet took 10 ring cycles from ``ring_in_*`` to ``ring_out_*``
  (5,855 packets), and every counter read of node 0 took 14 (224 reads). An
  earlier count gave 846 and 26, the numbers of the monitor's lines rather
  than of the packets.
* Every ``CTX_CMD`` answered 1 left ``ring_out_*`` at least 36.1 ns after the
  allocator finished the command (37.1 ns at 1.25 GHz), and every
  ``CTX_READ`` answered 1 left after ``CTX_RD_HI`` bit 31 was set.
* A snoop's SRAM read edge came 12 or 13 edges after the edge that took it,
  and its response register loaded 15 edges after it. The interface counts
  the response as 16 cycles later, so the read is at s + 13 or s + 14. Only
  the runs without a core reset (snoops, snoop_flood, workload) count here,
  because the monitor pairs snoops with reads in order and a reset drops
  snoops.
* The east valid outputs were low from the second core_clk edge of every core
  reset. At the first edge some carried a line, tail update or response from
  before.
* Partition 0's counter copies were at most 28.3 ns old (5.7 ring cycles) at
  any ring edge where the node would answer with them, core and rx copies
  alike. The exchange runs every three ring cycles and samples in the first
  3 ns of one, which bounds the age under six ring cycles.
* The locked testbench reported ``rxN_ready`` rising 8 to 13 rx cycles after
  a link reset. It does not print the long reset's own figure. That the
  handshake finished inside the reset gives the 8th or 9th edge is derived
  from the elastic buffer (two reset synchroniser stages, two rx states, the
  core side's two stages and state change, and two stages back into the rx
  side), as the testbench's comment on that case says.

Counter read cut by a core reset
--------------------------------

A read of counter 0x04C at node 0, with core_rst_n asserted for 8 core
cycles at a set time from the ring edge at which the controller drives the
packet onto ``ring_in_*`` (node 0 takes it at the next edge): from two ring
cycles before that edge to five after it, in steps of 250 ps, seeds 1 to 4,
at both core clocks (160 resets at each start cycle). The first answer of
each read:

.. list-table::
   :header-rows: 1

   * - reset from the drive edge
     - first answer
   * - 2 to 1 ring cycles before
     - status 2 after 10 ring cycles (122), status 2 after 12 (38)
   * - 1 to 0 ring cycles before
     - status 2 after 12 (125), after 13 (35)
   * - 0 to 1 ring cycle after
     - status 2 after 13 (125), after 14 (35)
   * - 1 to 2 ring cycles after
     - status 2 after 14 (121), status 1 after 14 (39)
   * - 2 to 6 ring cycles after
     - status 1 after 14 (640)

A reset that reaches the node's synchroniser before the value has crossed
back ends the hold as soon as the synchronised ready falls, one or two ring
cycles sooner than a completed read, so a status 2 answer of a held read
leaves after 12 to 14 ring cycles. A reset in force when the packet arrives
is answered at once (10 ring cycles).

In 5 of these 256 runs the locked testbench reported "port N ready high at
edge 1 of a core reset" and "ready high before the queue state was cleared",
once each (5 of 1,280 resets; with reset times random to the picosecond and
rx edges every 1,000 ps, 1,280 resets on four ports are expected to meet an
rx edge about 5 times). Its own check 1 ps after each reset
saw every rx ready low, and rx ready falls through the reset synchroniser's
asynchronous clear, so each of these is an rx edge in the same picosecond as
the reset's assertion, where the testbench's rx-edge check reads ready before
the clear has propagated. It is a race in the testbench's check, which the
locked testbench of these runs had; the status answers above are unaffected.

Not measured
------------

The release buffer's drain of one release in two cycles at least, the cases
of a zero-length A and of an A whose next pop is its last, and the register
bits that read 0 were read from the RTL, not run. Nothing here was run in the
four-state simulator or on a netlist. No rows were added to ``runs/runs.csv``,
whose columns are those of synthesis and layout runs.
