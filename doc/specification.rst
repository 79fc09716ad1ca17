Masham-RBP specification
========================

Masham-RBP is the receive buffer placement engine of a server NIC. Four
coherent-link ports each deliver one 128-bit flit per rx_clk cycle. Every
message is a header flit followed by its payload, and the block packs the
payloads back to back into host receive queues. A queue is a circular buffer
of 64-byte lines in host memory, so most messages share their first or last
line with a neighbour. The block writes complete lines to the mesh stop on its
east edge, keeps each queue's partial tail line in a staging cache that the
mesh can snoop, and posts one tail update per message.

What is seen at the ports and registers, and the outcome wherever requests
meet on one queue, line or resource, is given in the document "Masham-RBP
interface". This document is the plan: how the block is built, why, and the
sizes and margins that follow. The chip-level view is in "Masham-RBP
integration notes", and the review of this plan in "Masham-RBP design
review".

Levels, clocks and modes
------------------------

The block has two levels. ``rbp_port`` is a hardened partition, laid out once
and placed four times in ``rbp_top`` as ``u_port0`` to ``u_port3``. It takes
its port number from a strap (``port_id``), so all four instances are the same
netlist. The top holds what the ports share.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - reaches
   * - core_clk
     - 1.125 GHz (888.8 ps), or 1.25 GHz (800 ps) in the faster speed grade
     - NIC clock generator, shared with the mesh stop
     - the top and the core side of every partition
   * - rx_clk0 to rx_clk3
     - 1.0 GHz
     - forwarded by each link with its data, asynchronous to all others
     - the rx side of one partition (``rx_clk`` inside it)
   * - ring_clk
     - 200 MHz
     - asynchronous
     - the register ring, chained through the top and every partition
   * - scan_clk_core, scan_clk_rx0 to scan_clk_rx3, scan_clk_ring
     - 100 MHz
     - the same root pins in shift mode
     - one scan clock per root, all with one waveform

There are two modes. In functional mode the three kinds of clock run as
above. In scan shift mode ``test_mode`` and ``scan_en`` are high and each root
pin carries its own scan clock. The scan clocks are timed against each other,
so a chain that passes from one tree to another is timed, while each tree keeps
its own insertion and skew.

Each domain has its own active-low reset (``rx_rst_nN``, ``core_rst_n``,
``ring_rst_n``). It is asserted asynchronously and released through a
two-stage synchroniser in its domain. Every other flop resets synchronously,
because no ASAP7 scan flop has an asynchronous reset.

Data flow
---------

A message enters on a link, crosses from rx_clk to core_clk through the
partition's elastic buffer, and is framed there. The framer reads the header
and asks the top's allocator for a slot in the queue. The allocator grants a
byte offset at once and advances the queue's tail. From then on the top knows
where every byte of the message goes. The partition rotates each payload flit
to its line offset and assembles lines, and the top merges partial lines into
the staging cache and writes complete lines east.

The answer to the partition is a grant or drop and the line offset of the
message's first byte (``alloc_rsp_offset``, bits 5:0 of its start pointer),
because the partition needs nothing more and the top keeps the whole pointer.
The flat timing check of release 1.2 listed 17 input ports of the partition
that drove nothing, the rest of the tail pointer and the queue size, so they
were taken out of the interface.

.. list-table:: Units of the partition
   :header-rows: 1

   * - unit
     - clock
     - job
   * - rx_ingress
     - rx_clk
     - captures flits, writes the elastic buffer, returns credits, drives rx_ready
   * - elastic_buffer
     - rx_clk and core_clk
     - two ``fakeregfile_64x64`` side by side (bits 63:0 and 127:64), 64 flits deep, Gray pointers through two-flop synchronisers, and the reset handshake
   * - framer
     - core_clk
     - reads each header ahead of the payload before it, requests a slot, announces pops to the top, discards dropped payload, completes aborted messages
   * - rotator
     - core_clk
     - rotates the 16 flit bytes to the granted line offset, in two stages
   * - line_assembler
     - core_clk
     - builds 64-byte lines and gives one record per pop: the line this pop completes, or the last partial line, and up to 15 spill bytes
   * - port_ring_node
     - ring_clk
     - ring node ``port_id + 1``, status and counters

.. list-table:: Units of the top
   :header-rows: 1

   * - unit
     - job
   * - queue_context
     - two ``fakeram_256x64``, one with each queue's tail (written only by the allocator) and one with base, size and enable
   * - free_space
     - each queue's released head in one ``fakeram7_256x32``, behind a four-entry release buffer that allocation reads through
   * - slot_allocator
     - one grant, drop, held-request poll or ring command every two cycles, round robin over the ports
   * - pop_scheduler
     - reserves every resource a pop will need before the pop is made, and keeps a queue's shared-line merges and tail updates in allocation order
   * - staging_cache
     - ``STAGING_BANKS`` banks (two) over eight ``fakeram7_64x256`` for 256 tail lines and two ``fakeram7_128x64`` for line pointer and fill
   * - snoop_unit
     - takes mesh snoops, spaces them, and answers each one a fixed time later
   * - east_egress
     - east-edge registers for line writes, tail updates and snoop responses
   * - top_ring_node
     - ring node 0: queue context programming, status and counters

Queue ``q`` lives in bank ``q % STAGING_BANKS``. With two banks each bank owns
four data macros (two wide for the 512-bit line, two deep for 128 lines) and
one index macro, so the block has 21 macros: eight register files in the
partitions and thirteen SRAMs at the top.

The pop pipeline
----------------

The mesh expects each queue's tail update a fixed count after the flit leaves
its elastic buffer, so every line must reach the east-edge register within 14
core cycles of the pop that delivers the last of its bytes to arrive, and
nothing may delay it on the way. For most lines that is the pop that completes
the line. For a held line (see "Pop scheduler") it is the predecessor's last
pop, so the line leaves within 14 cycles of that pop, however long before it
the successor's held pop was made. We meet this by
construction. A flit is popped only when the pop scheduler has reserved every
later resource it needs. After the pop, the path is a pipeline without a
stall. Waiting for a slot happens before the pop and costs only throughput.

.. list-table:: Cycles after the pop (cycle 0 is the elastic-buffer read)
   :header-rows: 1

   * - cycle
     - stage
     - where
   * - 0
     - elastic-buffer read (the pop)
     - partition
   * - 1
     - register file output register
     - partition
   * - 2
     - framer
     - partition
   * - 3, 4
     - rotator, two stages
     - partition
   * - 5
     - line assembler
     - partition
   * - 6
     - partition output register (``line_*``)
     - partition
   * - 7
     - top input register, and at its end the bank's record register (held bytes joined here) or, for a pop that is held, the held-line register
     - top
   * - 8 or 9
     - bank read on the even edge of the two, or the delay stage of a full line
     - top
   * - read + 1
     - bank SRAM output register
     - top
   * - read + 2
     - merge register (and new-tail register)
     - top
   * - read + 3
     - write-back or new tail, egress select
     - top
   * - 12 to 14
     - east-edge register (a completing merge takes read + 4)
     - top
   * - 14
     - tail update leaves the east edge
     - top

The scheduler's ``sched_pop`` register is high in the cycle before the pop,
so a pop is decided one cycle earlier than cycle 0. Each pop needs, at fixed
offsets:

* a bank frame (read edge at pop + 8 or pop + 9, whichever is even) for a
  merge, for a new tail, or for the spill of a last pop,
* an east-edge slot (pop + 12, 13 or 14, free choice) for a complete line,
  except that a completing merge takes read + 4,
* the tail-update slot at exactly pop + 14 for the last pop of a message, one
  per cycle for the whole block.

A pop that is held (see "Pop scheduler") needs none of these. A last pop that
joins its successor's held bytes needs a frame and the east-edge slot at
read + 4, as a completing merge does, and the tail-update slot.

One pop can finish a line and also start the next. The last flit of a message
that straddles a line boundary completes one line and leaves up to 15 bytes
for the next, so the line record carries a line and a spill field. For
example, with 8 bytes staged, a 64-byte message's last flit carries bytes 56
to 71 of the queue's line. It completes the staged line (a merge) and leaves
8 bytes for the next line (a new tail). Both want the bank's write edge, and
the completing merge gives its write edge to the new tail.

Staging bank
------------

Each bank runs a two-cycle frame. SRAM reads happen on even edges and writes
on odd edges, so a bank takes one merge every two cycles.

.. list-table:: One frame, read on even edge e
   :header-rows: 1

   * - edge
     - action
   * - e
     - read the tail line (data macros) and its line pointer and fill (index macro)
   * - e + 1
     - SRAM output register
   * - e + 2
     - merge the new bytes into the merge register, and for a completing merge with spill also load the spill into the new-tail register
   * - e + 3
     - write back from the merge register, or from the new-tail register after a completing merge with spill, together with the index
   * - e + 4
     - a completed line goes from the merge register to the east-edge register

Every frame writes the index of its queue. A partial merge writes its line
pointer and new fill. A new tail writes the next line pointer and the spill
fill. A completed merge writes fill 0, whether its message goes on or ends on
the line boundary. A full line whose last pop spills writes the spill as a new
tail through the merge register, like any other new tail.

A pop's record is in the top input register during pop cycle 7 only, because
the port's next pop may load the register at the end of that cycle. Every
frame's record register is therefore loaded at the end of pop cycle 7. That
edge is the read edge when the read falls at pop + 8, and the edge before it
when the read falls at pop + 9, so the next record of the port is never seen.

A completing write is the frame of a last pop whose successor's bytes of the
line are held (see "Pop scheduler"). Its record register is loaded byte by
byte at the same edge, from the top input register of its own port where that
record's mask is set and from the successor port's held-line register
elsewhere. The record then covers the whole line, so the frame reads nothing,
the byte merge passes the record through, and the line goes east from the
merge register at read + 4 like a completing merge. The frame writes index
fill 0 and no data. The join sits in front of the record register, where both
inputs are registers, so the merge loop is unchanged. A completing write needs
the east-edge slot at read + 4, which only one frame of the block can have at
a read edge, so at most one bank joins a held line in a cycle and the banks
share one select of the four held-line registers.

.. list-table:: Held-line register, one per port, in the staging cache
   :header-rows: 1

   * - field
     - bits
     - loaded
     - read
   * - data
     - 512
     - from the port's top input register at the end of pop cycle 7 of the held pop
     - by the bank's record register at the end of pop cycle 7 of the predecessor's last pop
   * - mask
     - 64
     - with the data, the successor's bytes of the line
     - by the checks only, which synthesis removes
   * - valid
     - 1
     - set with the data, cleared when the completing write takes the line, and by a core reset
     - by the checks only

A frame two cycles behind a frame of the same queue reads its old line before
that frame has written it back, so it takes its old line from a bypass
instead of the SRAM. The bypass selects the merge register, or the new-tail
register when the frame before completed its line and wrote a spill. The bypass
is used only when the merge register was loaded on the previous even edge for
the same queue. A frame four cycles behind reads the SRAM, which the earlier
frame has written by then.

The merge loop is the register-to-register path: merge or new-tail register,
bypass mux, byte merge, merge register. A merged tail line feeds the next merge
to the same queue two cycles later, and this loop must keep its setup after
hold repair. Nothing else sits in it. The SRAM write data branches off after
the bypass tap, so hold delay for the SRAM inputs goes there and never on the
merge register's D input.

A snoop reads the SRAM on an even edge and never a bypass. It sees the bank as
of its read edge. A snoop that reads between a frame's read and its write sees
the state before that frame. This is a consistent committed state, because the
frame's write lands by pop + 12 and its tail update leaves at pop + 14, so no
mesh agent has been told of those bytes when the snoop was taken.

Pop scheduler
-------------

The top keeps its own copy of each partition's granted messages (start, length,
queue), at most two per port not yet fully popped, and works out each pop's
needs from it. A port announces each pop it can make with a ``sched_avail``
pulse. The scheduler pops a port only when it has an announced pop and every
need of that pop is reserved. Several ports may pop in one cycle. Where ports
want the same read edge or east slot, a rotating priority decides. It turns
every cycle, except that a port kept waiting for a read edge is put at its
head (see below).

Two messages of one queue meet only where they share a line and in their tail
updates, so only those wait for the order of allocation. Let A be a message
and B the next message granted on the same queue, on another port. If A ends
at byte a1 off a line boundary, A and B share line L = a1 / 64. A pop of B
may then go ahead of A as follows.

.. list-table:: Pops of B while A has not made its last pop
   :header-rows: 1

   * - pop of B
     - rule
   * - inside B's first line, not completing it
     - at once (it needs nothing at the top)
   * - a full line
     - at once, east through the port's line holder
   * - completing B's first line, not B's last pop
     - held, if A's last pop will be a plain new tail and is not A's next pop; otherwise it waits
   * - B's last pop, or any other pop that needs a frame
     - waits until two cycles after the last pop of every message granted before B on the queue

A plain new tail is a last pop that lies wholly in L and carries at least one
byte, of an A that started at L's start or in an earlier line, so A's record of
L covers bytes 0 to a1 - 1 exactly. A held pop
needs no frame and no east slot. Its record is loaded into the port's
held-line register at the end of pop cycle 7, and A's last pop becomes a
completing write that joins it (see "Staging bank"). Because A's next pop must
not be its last, B's held pop and A's last pop are never decided in one cycle,
and A's last pop always knows whether to join.

When a held pop is not allowed, B's completing pop merges in the bank as
before, at least two cycles after A's last pop, through the merge-register
bypass if the frames are two cycles apart. This covers a zero-length A, an A
whose last pop spills, completes L or merges into A's own first line, and a B
whose completing pop is also its last.

Tail updates keep allocation order because every last pop waits until two
cycles after the last pops of all its queue's earlier messages, and each tail
update leaves exactly 14 cycles after its last pop. A tail update never covers
bytes that have not been written, because every line of the message has gone
east by then, and L has gone with A's completing write or B's merge. Lines of
one queue can leave out of byte order, because B's full lines may go ahead of
L. The mesh takes none of B's lines as valid until B's tail update, as the
interface document states. Back-to-back messages of one port to one queue
still meet in the merge loop two cycles apart, because the port pops its own
messages in order.

A chain of three or four ports on one queue works link by link. A message
holds at most its own first line, and a port pops its messages in order, so a
port has at most one held line. The line is taken at the end of pop cycle 7 of A's
last pop. The next line that B's port can hold belongs to
its next message, whose pops come after B's last pop and so at least three
cycles after A's last pop, and its record reaches the top after that capture.
A held line survives an rx reset of either port, because an aborted message
still makes every granted pop, zero-filled, and a core reset clears it. A
snoop never sees a held line, and the mesh cannot ask for L with reason before
A's completing write has sent it east, since no tail update covers L until
then.

Two examples on one queue, with A of 200 bytes from the start of line 64
(port 0, 13 pops) and B granted next on port 1. A ends at byte 8 of line 67,
so L is line 67. Cycles are decision cycles (the pop is two cycles later).

.. list-table:: B shorter than A: 100 bytes, ending at byte 44 of line 68
   :header-rows: 1

   * - cycle
     - port 0 (A)
     - port 1 (B)
   * - 10 to 23
     - pops 1 to 12, line 64 to 66 through the line holder
     -
   * - 12 to 14
     -
     - pops 1 to 3, bytes 8 to 55 of L, at once
   * - 15
     -
     - pop 4 completes L: held (A's next pop is not its last)
   * - 16, 17
     -
     - pops 5 and 6, inside line 68
   * - 24
     - pop 13 (last): completing write, read edge 34, L east at 38, tail update at 40
     -
   * - 26
     -
     - pop 7 (last), the first cycle it may: new tail in line 68, tail update at 42

.. list-table:: B longer than A: 400 bytes, ending at byte 24 of line 73
   :header-rows: 1

   * - cycle
     - port 0 (A)
     - port 1 (B)
   * - 12 to 15
     -
     - as above, pop 4 held
   * - 16 to 29
     -
     - pops 5 to 18, lines 68 to 70 east through the line holder (68 at 33, before L)
   * - 24
     - pop 13 (last): completing write, L east at 38, tail update at 40
     -
   * - 30 to 35
     -
     - pops 19 to 24, lines 71 and 72
   * - 36
     -
     - pop 25 (last): new tail in line 73, tail update at 52

Under the earlier rule B's first pop waited for cycle 26 in both cases, with
up to 13 of B's flits held in its elastic buffer. When a link delivers A
slowly, that wait grows with A's arrival, and B's buffer fills.

Header reads share the elastic buffer's read port with pops. When a port
raises ``sched_header`` and has had no pop-free cycle in the previous three,
the scheduler leaves it one, so a waiting header is read within four cycles.
The framer reads the next header ahead of the current payload, and the
allocation round trip then overlaps the payload.

Snoops go ahead of new reservations. A snoop reads its bank on the even edge
just beyond the latest edge a pop could have reserved by the time the snoop
was taken, so that edge is always free. Its response therefore leaves the east
edge a fixed time after the snoop was taken (the latency is given in the
interface document, section "The mesh"), and responses keep their order. After
each snoop, ``mesh_snp_ready`` stays low for two or three cycles, so snoops
take at most every other read edge of a bank and the bank's merges go on. The
merge pipeline model shows that with this spacing a pop of either of two
ports that want one bank waits at most six cycles for its read edge under a
continuous flood of snoops, and that without it merges wait for ever (see
"Protocol model findings"). Under the flood a bank has a free read edge every
four cycles, and a priority that turns every cycle stands at the same port at
each of them. That port would take every free edge while the others wait as
long as the flood lasts, which is what release 1.1 did. Since ECO 1 (release
1.2) a port that claimed a read edge and did not pop starts a wait, which ends
when the port pops or no longer wants to. The port becomes urgent at the third
cycle after the lost claim if a snoop has held its bank's edge in between, so
that it leads by the next free edge even when it lost in the second of the two
cycles in which an edge can be claimed, and at the sixteenth in any case. The urgent port that started waiting first (of ports
that started together, the lowest numbered) then leads the priority in place
of ``first_port``, for every shared need.

With n ports on one bank under the flood, each gets its read edge within
4 (n - 1) + 2 cycles (6, 10 and 14 for two, three and four ports), as the pop
flood unit test and the merge pipeline model's flood runs show. A port that
wants its next read edge in the cycle right after its pop waits 4 n - 1
cycles (7, 11 and 15). No order can do better, because n ports share one free
edge in four cycles. Outside a continuous flood the 16-cycle limit bounds the
wait: 16 cycles with three or four ports on one bank and no snoop at all,
where release 1.1 also let one port starve, and up to about 20 with snoops at
random. Because the urgent port leads for every need, ports of the other bank
are then served in the order that follows it, and one of them can wait up to
16 cycles there too.

Urgency is rare in normal traffic. In the workload it is raised for a few
cycles at about half of the seeds, and the figures of all 48 seeds are exactly
those of release 1.1 (511.71 to 512.06 Gb/s). Under the turning priority a
priority by service had met the flood bound, but moved the workload to 511.33
Gb/s at seed 47. The loss came from the order rule, not from the scheduler's
share. A 496-byte message on port 0 was granted two cycles after a 1,005-byte
message of the same queue on port 2, where release 1.1 had granted it first.
Its first pop completes their shared line, so it waited 63 cycles for the
arriving long message, and port 0's link went 21 cycles without credit
(``runs/pop_priority.rst``).

Throughput
----------

Four ports offer 4 x 128 bits x 1.0 GHz = 512 Gb/s. The east edge writes one
512-bit line per core cycle, 512 bits x 1.125 GHz = 576 Gb/s, so the east edge
is busy 89% of the time at full rate. The throughput workload sends messages
uniform from 64 to 1,024 bytes to queues uniform over 256, on all four ports as
fast as credits allow. Its figure must reach 511.5 Gb/s, which allows for the
small frequency offsets of the rx clocks.

Each port's read port runs at core_clk and receives flits at rx_clk, so it has
1.125 core cycles for every flit. A message of F payload flits arrives as F + 1
flits (with its header) and needs F + 1 read cycles (F pops and one header
read). That leaves 0.125 (F + 1) spare core cycles per message to absorb the
scheduler's losses, which are:

* a pop that needs a frame loses two cycles when another port holds its read
  edge, and under a snoop flood up to 4 (n - 1) + 2 cycles with n ports on
  one bank (6, 10 or 14) and one more where a port's pops that need a frame
  come in consecutive cycles (see "Pop scheduler"),
* a line whose east window (pop + 12 to 14) is full waits a cycle,
* a pop that needs a frame or the tail slot, in a message right behind the
  port's own previous message on the same queue, waits one cycle for the order
  rule,
* the last pop of a message behind another port's message on the same queue
  waits until two cycles after that message's last pop, and so does its
  completing pop of the shared line when that pop cannot be held,
* the link of that port loses max(0, T_A + 21 - T_B - 72) core cycles of
  credit for such a message, where T_A and T_B are the core cycles until the
  last flits of the earlier message A and of the waiting one B arrive at their
  pins, and 21 cycles is the fixed path from A's last flit through A's last
  pop and B's last pop to the first credit back at B's link.

For the workload the mean message is 544 bytes, 34.5 payload flits, so each
port has 0.125 x 35.5 = 4.4 spare cycles per message. A message needs about two
frames (its first and last partial lines), and with 0.1 messages per cycle on
the whole block each bank's read edges are about 20% reserved. The expected
loss is about 0.8 cycles per message for frames and well under one for east
slots, far inside the 4.4 cycles.

The wait behind another port's message can be long, because that message's
last flit comes at its own link's rate, up to 64 payload flits later. Where
B's pop that completes L is held or is B's last, everything but B's last pop
has gone ahead by then. The port pops its messages in order, so its later
messages wait too and its buffer fills with what its link sends meanwhile.
The buffer's 64 entries take 64 x 1.125 = 72 core cycles of flits, less the
21 cycles of the fixed path, so the link loses credit once A's last flit comes
more than 51 cycles after B's, which gives the loss term above. For example,
A is 1,024 bytes on port 0 and B is 64 bytes on port 1, granted next and
starting at byte 8 of L, and A's link stalls before A's last flit, which
arrives 85 cycles after B's. B's pops 1 to 3 go at once, but pop 4 completes
L and is B's last, so it waits for A's last pop, and port 1's link goes
without credit for 30 rx cycles (85 + 21 - 72 = 34 core cycles).

Where B's pop that completes L cannot be held and is not B's last, that pop
waits for A's last pop and all of B's later pops wait behind it. This happens
when A's last pop spills into L or merges into A's own first line, when A is
empty, and when A's next pop is already its last as B's pop is decided. The
link then loses max(0, T_A + 21 - T_C - 72) core cycles, with T_C the arrival
of B's flit that completes L, one rx cycle more than with T_B for every flit
of B after that one. Behind the A above, whose last pop spills into L, a B of 400,
512 or 700 bytes from byte 8 of L goes 50 rx cycles without credit, where
T_B would give 29, 22 and 10.

The order rule therefore does not remove this stall. It remains for every B
whose last flit, or whose completing flit where that pop waits, arrives more
than 51 cycles before A's last flit. With four ports of at most two messages
each and queues uniform over 256, a message finds another port's message to
its queue still in flight only a few times in a hundred, so the expected loss
per message stays far inside the 4.4 spare cycles, and the 48 seeds below
confirm it. The stall itself stays open. It is counted in the budget, not
removed. The credit losses above were measured with the locked testbench's
models (run record "Document figures").

Short messages are limited elsewhere. The shortest mean length that still runs
at full rate follows from three limits, each per port at full rate, where a
message of F payload flits occupies 1.125 (F + 1) core cycles:

.. list-table::
   :header-rows: 1

   * - limit
     - cycles per message it needs
     - shortest mean message
   * - grants: one every two cycles for four ports
     - 4 x 2 = 8
     - F + 1 >= 8 / 1.125 = 7.1, so 6.1 payload flits (98 bytes)
   * - request round trip: one request outstanding per port, and the next header read only after the answer
     - at 128 bytes, 11 for a port alone and 11.4 to 12 for each of four ports that share the allocator (run record "Document figures")
     - F + 1 >= 12 / 1.125 = 10.7, so 9.7 payload flits (155 bytes)
   * - read-port spare against the losses for frames and east slots
     - 0.125 (F + 1) >= the loss, about one cycle per message at the workload's 20% load of the read edges, 1.7 at 160 bytes (65%)
     - 12.5 payload flits (200 bytes), measured

The read-port spare binds first. A message needs about two frames whatever its
length, so the load of the banks' read edges grows as messages get shorter, and
the losses listed above grow with it faster than the spare shrinks. A four-bank
build, which halves that load, gives 507.46 to 511.58 Gb/s at a mean of 160
bytes and runs 176 bytes at full rate. The shortest mean message that runs at
full rate is therefore about 200 bytes (12.5 payload flits). With lengths
within 10 bytes of the mean, queues uniform over 256 and 16 seeds (run record
"Document figures"), a mean of 200 bytes gives 511.94 to 512.13 Gb/s, 192 bytes
508.61 to 512.06 (half the seeds under 511.5), 176 bytes 504.61 to 510.72 and
160 bytes 489.66 to 496.93. Below 155 bytes a port also cannot ask for slots
fast enough, and the two-cycle grant rate would bind at 98 bytes even with more
requests in flight. The workload's 544 bytes is 2.7 times above this limit.

Under the earlier rule a message's first pop waited for the last pop of the
message before it on its queue. The sign-off bench run then gave 511.81 Gb/s,
but over 48 seeds the mean was 511.71 Gb/s and 10 seeds fell under 511.5
(511.36 at seed 1 in the four-state simulator, 511.42 on the top's final
netlist from the all-ones start). The waits were 40 to 88 cycles, during which
the waiting port's 64-entry buffer filled at link rate and its link ran out of
credits. The present rule gives:

.. list-table:: Workload figure, rx_gbps
   :header-rows: 1

   * - run
     - figure
   * - Verilator, seeds 1 to 48
     - minimum 511.71, mean 511.98, maximum 512.06, none under 511.5
   * - Verilator, seed 1
     - 512.00 (511.81 before)
   * - Verilator, seed 1, all-ones start (``BENCH_START=1``)
     - 512.00
   * - four-state simulator, seed 1
     - 511.94 (511.36 before)
   * - four-state simulator, seed 1, all-ones start
     - 511.94

The runs were made with ``make bench BENCH_TESTS=workload BENCH_SEED=N`` for N
from 1 to 48, ``BENCH_START=1`` for the all-ones start, and ``make
bench-four-state BENCH_TESTS=workload``. The 48 seeds and the four-state run at
seed 1 were made again with the committed bench at commit 0a015ab, whose
scoreboard holds each line write until a tail update covers it, and gave the
same figures. The four-state all-ones start was set through the simulator's
own start option, since the make target has none. The runs of the final
netlists are those of the sign-off command.

At the 1.25 GHz grade the bounds above stay in core cycles, and the core has
more room. The east edge writes 640 Gb/s, so it is busy 80% of the time at
full rate. Each read port has 1.25 core cycles for every flit, which leaves
0.25 (F + 1) spare cycles per message (8.9 for the workload's mean message).
The buffer's 64 entries take 80 core cycles of flits and the fixed path of
the credit loss is 22 core cycles, so a link loses credit once A's last flit
comes more than 58 cycles after B's. The grant and request limits give
F + 1 >= 8 / 1.25 = 6.4 and F + 1 >= 12 / 1.25 = 9.6 (138 bytes), and with
the frame losses the shortest mean message at full rate is about 152 bytes
(9.5 payload flits). Over 16 seeds a mean of 152 bytes gives 511.84 to
512.10 Gb/s, 144 bytes 507.97 to 512.13 and 128 bytes 481.47 to 490.21. The
workload is held to the same 511.5 Gb/s there.

Staging banks
-------------

``STAGING_BANKS`` may be 1, 2 or 4, because 256 queues and eight data macros do
not divide by three. The eight data macros are shared out whatever the count:
one bank is two wide and four deep, two banks are two by two, four banks two
by one. One index macro of 128 entries serves two banks' worth of queues, so at
one bank both index macros serve the single bank, at two banks each bank has
one, and at four banks each bank needs its own and the block has 23 macros.

The plan was two banks, with the count to be confirmed at the first synthesis
of each level by the value that brings the whole block nearest 109,000 cells.
The trial synthesis gave:

.. list-table::
   :header-rows: 1

   * - banks
     - top cells
     - all cells (4 partitions + top)
     - macros
   * - 1
     - 37,908
     - 89,964
     - 21
   * - 2
     - 45,624
     - 97,680
     - 21
   * - 4
     - 61,870
     - 113,926
     - 23

Four banks come nearest 109,000 by count, but the block then needs 23 macros
against the 21 that the requirements name, and the top grows by about 16,000
cells for no gain. Two banks meet the macro count and are 11,320 cells under
109,000. Throughput is set by the east edge, not by merges, so two banks carry
the workload at full rate (see "Throughput" for its figures). So
``STAGING_BANKS`` is 2.

Size
----

The estimates were 23,000 cells per partition and 17,000 for the top's own
logic. We split them by unit from the width of the registers each unit must
hold, at about three cells per flop for wide registers with their muxes.

.. list-table:: Partition
   :header-rows: 1

   * - unit
     - planned cells
     - flops (first synthesis)
     - reasoning
   * - rx_ingress
     - 1,500
     - 129 capture, credits, ready
     - one flit register and a credit counter
   * - elastic_buffer
     - 1,000
     - pointers, synchronisers, handshake
     - two 7-bit Gray pointers, 50 synchroniser stages
   * - framer
     - 3,500
     - 144 frame register, sequence counters
     - header read-ahead arithmetic over 4,096-flit messages
   * - rotator
     - 6,000
     - 288 stage 1, 591 stage 2
     - 16 bytes to 64 positions, two stages
   * - line_assembler
     - 8,500
     - 576 partial line, 698 record, 698 output register
     - a 64-byte line with masks and spill
   * - port_ring_node
     - 2,500
     - 102 node, 132 counters, 272 counter crossings
     - four 32-bit counters crossed into ring_clk
   * - total
     - 23,000
     - 4,036
     - measured 13,014 cells

.. list-table:: Top (own logic, two banks)
   :header-rows: 1

   * - unit
     - planned cells
     - flops (trial synthesis)
     - reasoning
   * - slot_allocator, queue_context, free_space
     - 4,000
     - pipeline, release buffer, holds
     - 19-bit pointer arithmetic, four-entry read-through buffer
   * - pop_scheduler
     - 4,000
     - 1,336
     - eight messages' pop models, reservation tables
   * - staging_cache
     - 5,000
     - 6,003
     - per bank two record registers, 512-bit output, merge and 120-bit new-tail registers
   * - snoop_unit
     - 300
     - 27
     - spacing and a response delay
   * - east_egress
     - 2,500
     - 4,300
     - four 512-bit line holders, east-edge registers, booking tables
   * - top_ring_node and partition-side registers
     - 1,200
     - about 2,800 for the partitions' line records
     - ring node and counters, top input registers
   * - total
     - 17,000
     -
     - measured 45,624 cells

The partition came out about 10,000 cells under its estimate and the top about
28,000 over it. The top's estimate missed the line holders and record
registers that a fixed-latency egress with a free east slot needs. The whole
block is 97,680 cells, 11% under 109,000, with every register kept.

The planned sizes are therefore corrected from the first synthesis to 13,000
cells per partition and 46,000 for the top's own logic. The cell ceilings in
the limits are twice these, 26,000 and 92,000. At RTL freeze the outlines join
the limits as goals on die area: 5,500 to 6,100 um2 for the partition (50%
utilisation of about 2,900 um2 of cells and macros, within 5%) and at most
99,500 um2 for the top (the floorplan's 94,789 um2, within 5%).

The order rule of "Pop scheduler" added four 512-bit held-line registers, one
shared select of them in front of the banks' record registers, and the
scheduler's predecessor links. The RTL just before the change synthesizes to
45,822 cells with the present synthesis script (16,049 registers), and the
change brings the top to 50,824 cells (18,251 registers), 41,176 under its
limit of 92,000. A select in each bank instead of the shared one gave 53,368. The
layout estimate at synthesis misses the clock on the same path as before, from
the core reset synchroniser to ``mesh_rel_ready`` (57 ps against 53 ps), and
the scheduler's decision path moves from -48 ps to -51 ps in that estimate,
which the earlier layout closed with margin. The merge loop is unchanged.

Floorplan
---------

The partition is 62.2 um wide and 93.4 um tall (1.08 um margin), taller than
wide at 3:2. The outline follows from the synthesized area, with the scan swap
and the two register files, at 50% utilisation. Its link pins are on the west
edge and its core-side pins (``alloc_*``, ``sched_*``, ``line_*``) on the east
edge. The ring enters on the south edge and leaves on the north edge, so the
chain hops straight from one partition to the next. The two
``fakeregfile_64x64`` sit against the west edge, one above the other, turned so
that their pin edge (all pins on one side, on M4) faces the logic. The rx write
side then stays on a short local tree near the link pins.

The top is 244.1 um wide and 393.9 um tall. The partitions are stacked along
the west edge, port 0 at the south, at a pitch of 95.04 um (channels of 1.6 um,
at most 12 um allowed). The pitch is a multiple of 8.64 um, over which the rows
and the M4 and M6 tracks repeat, so that every partition meets the top's tracks
as the first one does. Between the west edge and the partitions runs a strip
of 3.456 um (5.6 um from the die edge to the partitions in all). It holds the
top's own buffer for each link port, fixed beside its pin, so that every top
port meets a buffer of the top before any partition's logic. Its width is a
multiple of 1.728 um, over which the sites and the M3, M5 and M7 tracks repeat,
so the partitions keep their place on the tracks. Each port's top-level link
pins line up with its partition's pins, and the partition's own link buffers
stand just inside its edge across from them. The staging data macros form a column near the east edge, bank 0 to the
south and bank 1 to the north, pins facing west toward the merge logic, with
each bank's index macro beside it. The allocator and its context and
free-space macros sit between the partitions and the staging column. The
east-edge registers are fenced in the strip between the staging column and the
east pins. The south pins start east of the partition column, where their buffers can
stand beside them: first the scan chains that pass through the partitions and
the ring's outputs, which partition 3 drives, then the ring clock and resets,
the test controls, the top's own chains and the ring's inputs. core_clk enters
on the south edge below the middle of the die.

The outputs that a partition drives straight to a top pin (the ring's outputs
and the partitions' scan outputs) run up to 450 um from partition 3's north
edge to the south edge. Each gets a chain of buffers every 75 um, placed by
script along a route into the lane east of the partition column, down that
lane and along the lowest rows to the port's own buffer, and routed on M5 to
M7. No repair buffers such a net by itself, because a hardened block drives
it.

All floorplan scripts find objects by query and derive every place from the
measured areas, so the outline follows the netlist.

Clocking
--------

core_clk enters below the middle of the die, so its trunk runs straight north
to the die's centre, and the tree branches from there. The pin was judged on
both allowed edges with the same placement: from the middle of the east edge
the trunk must cross the staging data column, and the strip beside the pin is
full of the east-edge registers, so the tree reached its last register at
371 ps, against 325 ps from the south edge (latency of the tree as built). The
tree builder spaces its own buffers. With a sink slew limit of 80 ps it aims
the register clock pins at 64 ps at the slow corner, about 45 ps at the typical
corner where they must meet 60 ps, because an aim of 56 ps left it short of
rows for its leaves and made the tree 40 ps later. It reaches each partition's
core_clk pin within about 180 ps, and every core_clk flop, at the top and in
the partitions, arrives at 300 to 350 ps at the slow corner. That keeps the
cross-level spread near 60 ps of the 100 ps allowed, the top's flops under
their 350 ps insertion limit, and the partitions' far under their 600 ps. SRAM
clock pins hang on the register tree, not on a separate macro tree.

Each rx clock has a short local tree of under 150 ps in its partition, from the
west pin to the register files' write side and the rx flops. ring_clk runs a
spine up the partition column with at most 80 ps of skew. In shift mode each
root carries its own scan clock through the same trees, so each tree keeps its
own insertion in both modes.

Power grid
----------

Signals and supply stay at or below M6 in the partitions and M7 at the top. The
partition brings its supply up to M6 pins, which the top's M7 straps cross and
join. The top's grid has rails on M1 and M2 and straps on M5, M6 and M7 (M7 at
10.8 um pitch). The chip feeds the top where its M8 straps cross the top's M7
straps, at the pitch stated in the integration notes. The static IR-drop limit
of 3% per rail is shared out between the levels, because their drops add: 1% in
the partition and 2% at the top.

Scan
----

Scan flops replace every flop but the synchroniser stages. Chains are grouped
by clock domain, with a lockup latch wherever a chain passes from one tree to
another. Each partition has two chains: chain 0 holds the core_clk flops, and
chain 1 holds the rx_clk flops and then the ring_clk flops behind one lockup
latch. The top's chains 2N and 2N+1 pass through partition N, chains 8 to 10
hold the top's core_clk flops and chain 11 its ring_clk flops. ``scan_en`` gets
a buffer tree. Clock gates are ICG cells behind a wrapper, with their test
enable tied to ``test_mode``. The exception is the pair of gates in front of
each register file's clocks (see "Register file clocks" below), whose test
enable is tied low: the macro holds no scan flop, so its clocks may follow its
enables in shift mode too.

Register file clocks
--------------------

Each partition's register files are clocked through a clock gate for each of
their clocks, which the port's own enable opens (the write enable on rx_clk,
the read enable on core_clk). An idle port therefore sees no clock edge. The
macro's model draws its clock energy on every edge, accessed or not, and the
workload writes and reads each register file in about 10% of its cycles, so
most of the partition's power was that of idle edges. The wrapper already
states that read data is valid only in the cycle after a read, so the gates
change nothing that the design sees. The gated clocks reach the macro later
than the registers that write it, by the gate's delay, which the hold repair
of its inputs covers. The top's SRAMs keep ungated clocks: gated there too,
their gates raised the top's core_clk insertion from 332 to 364 ps against
the 350 ps limit.

Hold plan
---------

Hold is the main risk, and each fix is planned at its cause.

* The SRAM inputs need 50 ps of hold at every corner, because their views are
  typical-only, and the top has about 2,400 such pins. The SRAM clock pins hang
  on the register tree, balanced with the registers that write them. Moving
  each SRAM's clock pin up the tree, ahead of its writers, was tried in layout:
  it saved no hold buffers (3,309 against 3,283 after the tree) and the long
  branches broke the 90 ps clock slew limit, so the pins stay balanced. Hold at
  the SRAM inputs is met by delay cells on ``wd_in`` and the other inputs,
  after the branch to the bypass mux, outside the merge loop.
* In shift mode the link inputs (at the rx_clk pin) and the ring inputs (at the
  ring_clk mean arrival) have no hold budget, where functional mode gives them
  350 ps and 2 ns. Their hold is repaired for the shift case with delay cells at
  those inputs, which the functional setup budgets pay for easily.
* The registers behind the 512-bit SRAM outputs, and the partition-to-top
  buses, are flop-to-flop paths with little logic. Both are held inside the
  cross-level skew window, and any delay cells go at endpoints outside the
  merge loop.
* The two-clock register files are written on the short rx tree and read on
  the core_clk tree, which arrives up to 600 ps later at partition flops. Their
  write pins are driven by rx flops on the same short tree and their read pins
  by core_clk flops on the core tree, so each side's hold stays within one
  tree. The crossing between the sides is asynchronous and is bounded for
  setup only.
* Scan crossings between trees get lockup latches.
* A scan link from a flop to its chain neighbour is the shortest path in the
  design. The chains are stitched by place before the tree is built, so the
  neighbour may sit on a later leaf (28 to 37 ps later at the fast corner on
  the links we read), and the link needs delay cells. The top's hold repair
  mends only the ends under its margin and pads none that meet it, which took
  the top's hold cells from 9,001 to 5,273. The margin is 10 ps after the tree
  and on global routes, and 15 ps on the routed layout, because the sign-off
  extraction reads hold on the gated line registers' scan links up to 11 ps
  lower than the layout's own (run record "Cells added after synthesis: hold
  padding at the top").
* Nothing is ever added inside the merge loop. The layout keeps the loop's nets
  from every repair, and the flat timing check counts the delay cells inside it.

Hold buffers must stay under 8% of cell area in each partition and 10% at the
top (see "Sizes and margins").

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

The top's budgets are the requirements'. A partition's budgets follow from the
top's less the wire and buffers between the top's pin and the partition's pin.

.. list-table::
   :header-rows: 1

   * - interface
     - top
     - partition
     - derivation
   * - link flits in
     - 400 ps, against rx_clk at the pin
     - 350 to 450 ps, against rx_clk at its pin
     - the top's 400 ps widened by 50 ps each way for the top's port wire
   * - rxN_credit, rxN_ready out
     - 400 ps, against rx_clk at the pin
     - 450 ps at most
     - as above
   * - east requests in
     - 440 ps, from the mean clock arrival
     - not at the partition
     -
   * - east outputs
     - 480 ps, from the mean clock arrival
     - not at the partition
     -
   * - ``alloc_*``, ``sched_*``, ``line_*``
     - registered at the top's side
     - 444.4 ps each side, earliest input -80 ps, output minimum 0
     - Registered on both sides, so each side gets half the core period (444.4 ps, or 400 ps at 1.25 GHz). The top's register may lead by up to the 100 ps cross-level skew less its 20 ps clock to output at the fast corner.
   * - ring in
     - 2.0 ns
     - 2.5 ns each side, earliest input -60 ps
     - half of 5 ns each side, 80 ps ring skew less 20 ps
   * - ring out
     - 2.0 ns
     - 2.5 ns
     - the same as ring in, leaving 2.9 ns after uncertainty for the return wire from the last partition
   * - scan pins
     - 40% of the period each side
     - 40% of the period each side
     - Shift-mode paths are short, and the rest is margin for the chains' wire.

Cross-level skew window
~~~~~~~~~~~~~~~~~~~~~~~

The core_clk flops of both levels must lie within 100 ps of each other,
measured flat. The plan aims every core_clk flop at 300 to 360 ps at the slow
corner, a 60 ps window, which leaves 40 ps for variation between the two
levels' trees. With the partition's pin at about 180 ps, the partition's own
tree must add 120 to 180 ps from its pin.

Hold-buffer budgets
~~~~~~~~~~~~~~~~~~~

The partition's placed cell area is about 2,200 um2, so its 8% budget is about
180 um2. Its hold paths are the east-edge registers, which the skew window
keeps near zero, and its first run to GDS used 543 hold buffers, under a third
of that budget at about 0.1 um2 each. The top's cell area is about 8,600 um2, so its 10%
budget is about 860 um2. Its main consumers are the 2,400 SRAM input pins. With
the SRAM clock pins placed ahead of their writers, each pin needs at most a
few small delay cells, which fits the budget with half to spare.

Resets
------

A reset of each domain alone has a defined outcome. In every case no port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does inside
   * - ``rx_rst_nN``
     - Aborts port N's message in flight. The elastic buffer flushes through its handshake. Every granted message of the port, and a request still waiting at the allocator once it is granted, completes with zero-filled pops, and its tail update carries the abort flag where its last pop is one of them. Messages whose request the partition has not yet raised are lost (headers not yet read, and a header read while two granted messages of the port are unfinished), and dropped messages are forgotten. Other ports and queues go on.
   * - ``core_rst_n``
     - Resets the top and the core side of every partition, and every partition's buffer flushes through its handshake. Every message in flight is lost with no tail update. The top then clears all 256 queues (enable 0, size 0, base 0, tail 0, head 0, staged fill 0), which takes 256 cycles for the context and free-space macros and 128 for the index macros, in parallel. Until then the partitions' ``alloc_enable`` is low and the ring answers busy to anything that needs the core side. Software must set up every queue again.
   * - ``ring_rst_n``
     - Resets the ring nodes and the ring side of the crossings. A packet in flight is lost, and so is one that reaches a node in the two ring cycles after the release. A context command that the core side has already taken completes. Traffic is not affected.

In the elastic buffer, each side's reset holds that side's handshake state
machine in a fixed state: the rx side stopped, and the core side waiting with
its flush request raised. The other side's state machine leaves its run through
the handshake while the reset is still asserted. The pointers and the
synchroniser stages are not reset, because only the handshake may clear a
pointer that the other side could still be using.

What each reset shows at the ports, and the link's view of ``rxN_ready`` and
its credits, is given in the interface document, section "Resets".

Minimum lengths
~~~~~~~~~~~~~~~

Assertion is asynchronous, so a reset of any length is caught. The minimum
length is what the synchronously reset logic and the crossings need.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - derivation
   * - ``rx_rst_nN``
     - 4 rx_clk cycles
     - two synchroniser stages, the rx_ready register, and one cycle for the buffer's stop to leave the rx side, so that the core side has seen it and left its run before the rx side leaves reset
   * - ``core_rst_n``
     - 8 core_clk cycles
     - the top and each partition synchronise their own copy, two stages each, and four registers lie between them on the core side (the top's ``sched_pop`` and ``alloc_rsp`` registers, the partition's input and output registers, the top's input registers). Both synchronisers must hold their side in reset together for at least those four edges, so that no record crosses from a side still running into one already cleared
   * - ``ring_rst_n``
     - 4 ring_clk cycles
     - two synchroniser stages and the input and output registers of a node, so that a packet held in a node is cleared

The elastic buffer's handshake itself does not rest on the reset length. A
reset of either side freezes that side's pointer, and each pointer is cleared
only after the other domain has acknowledged, through a synchronised request
and acknowledge, that it has stopped using it. The handshake goes on after
the reset pins are released, and ``rxN_ready`` rises only when it has
finished, so an empty buffer can never look full of old flits. The rx side
also leaves its stopped state when the core side neither runs nor requests a
flush, and the core side holds its read pointer at zero until it runs again,
so a reset that meets the other side in the middle of a handshake, or in an
arbitrary start state, cannot leave the two sides waiting on each other.

Protocol model findings
-----------------------

The allocation and staging protocol was model-checked before its RTL was
written, with two small models at the smallest size where requests collide.
Both were brought to the order rule of "Pop scheduler" before its RTL.
The protocol model covers the messages between ports, allocator, staging and
mesh, where a message that a state does not expect is an error. The merge
pipeline model covers one staging bank cycle by cycle, with its tables, its
bypasses and the scheduler's reservation table. Its held-line runs add two
ports of one queue, each with its records on their way to the top input
register, that register, the held-line register of the later port and the
later message's tail update. The earlier message A ends in line L either in
a plain new tail or in a merge into its own first line behind a byte staged
before it, and B's pop that completes L may or may not be its last. Its
flood runs put two, three or four ports on one bank, with every choice of the
four port numbers and every start of the turning order, and follow the pop
scheduler's priority of ECO 1.
``make model`` runs all of them.

.. list-table:: Results (two threads; every run of ``make model`` passed and every bad variant failed as it must, bad_urgent_late in a run of its own)
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - protocol model
     - 2 ports, 2 queues of two 4-byte lines, 2-byte flits, two messages per port of 0, 1, 3, 4 or 5 bytes, one reset or queue disable per run
     - 6,712,271
     - 185 s
     - no error, no deadlock, every cover reached
   * - merge pipeline model
     - one bank, 2 queues, two frames each (completing writes among them), one snoop
     - 15,120,322
     - 811 s
     - no error, every cover reached
   * - merge pipeline model, flood
     - two ports on one bank and the mesh offer work in every cycle they can, for ever
     - 4,920
     - under 1 s
     - no error, a pop waits 6 cycles at most and that wait is reached
   * - merge pipeline model, flood of three ports
     - as above with three ports
     - 21,520
     - 1 s
     - no error, 10 cycles at most, reached
   * - merge pipeline model, flood of four ports
     - as above with four ports
     - 20,548
     - 1 s
     - no error, 14 cycles at most, reached
   * - merge pipeline model, held line
     - one bank, a shared queue with A on port 0 ending in a one-byte new tail or a one-byte merge behind a staged byte, B on port 1 completing the line with its last pop or an earlier one, port 0's next message popping after A, one frame on the other queue, no snoops
     - 2,613,367
     - 188 s
     - no error, every cover reached
   * - merge pipeline model, held line with a snoop
     - as above, with one snoop of the shared queue and no frame on the other queue
     - 2,236,272
     - 483 s
     - no error, every cover reached

The protocol model checks ownership (a staged byte belongs to the message that
was allocated there, and a staged line is never released), data (every byte
lands where it was allocated, and snoops return allocated bytes that include
everything whose tail update was seen), order (tail updates of a queue in
allocation order, every line written once, and no tail update covering a line
not yet written), held lines (a port holds at most one, and its predecessor's
last pop joins it) and deadlock freedom (every state that has not finished has
a step, and as the model has no other cycles, every run can finish).
The merge pipeline model checks that every merge sees the latest bytes of its
line, that the bank writes the merged line, that a completed line leaves east
unchanged at read + 4, that a snoop never hits a line that left east before the
snoop was taken, that a snoop's read edge is always free, and that a pop waits
at most 4 (n - 1) + 2 cycles for its read edge with n ports on the bank. A
completing write reads nothing, so the bank must hold no byte of its line
before it, and this is checked like any other merge. The held-line runs check
that a completing write joins A's own record with B's held line, that the
held-line register is never loaded twice, that a held line is always joined,
and that B's tail update, when its completing pop is its last, leaves after
A's and after L has gone east. They cover joins read at pop + 8 and at
pop + 9 with port 0's next record right behind A's last one, B's tail update,
B's merge right behind both kinds of A's last pop, and a snoop of the shared
queue while B's bytes are held.

Each rule of the plan was then taken away once, and the models found the
failing case. The last column gives the testbench run that takes the same
case, where there is one.

.. list-table::
   :header-rows: 1

   * - rule taken away
     - what the model found
     - testbench run
   * - order rule
     - Port 0 is granted four bytes at tail 0 and port 1 a zero-length message next. Port 1 pops first, and its tail update covers line 0 before port 0 has written it.
     - +test=shared_queue, and the top datapath unit test (+test=order)
   * - last pop after every earlier message of its queue
     - With only last pops let ahead, either the zero-length message above posts its tail update over line 0, not yet written, or, with one byte granted to each port at tails 0 and 1, port 1's only pop merges at offset 1 and finds nothing staged. Which comes first depends on the threads' timing.
     - the top datapath unit test (+test=order: a zero-length message behind a long one, and a later message ending inside the shared line)
   * - hold rule
     - Two grants fill five of the queue's eight bytes. A 4-byte request then fails for space, and another port's zero-length request to the same queue is granted ahead of it.
     - +test=releases
   * - ``rxN_ready`` on core reset
     - After a core reset alone the link keeps its old credits, and the port returns 64 more.
     - +test=core_reset
   * - abort completion on rx reset
     - A granted message whose flits were flushed never ends, and every later message of its queue waits for ever.
     - +test=rx_reset
   * - length limit (queue size less one line)
     - With one byte staged, a message one line short of the queue size never fits, and its port stops.
     - +test=lengths
   * - one empty pop for a zero-length message
     - The message never posts its tail update and its queue locks.
     - +test=lengths
   * - merge-register bypass
     - A merge two cycles behind a merge of its queue reads the line before the first merge's write.
     - +test=shared_queue
   * - new-tail register bypass
     - A merge two cycles behind a completing merge with spill takes the completed line instead of the spill.
     - +test=shared_queue
   * - snoop spacing
     - Under a flood of snoops, snoops take every read edge of a bank and a merge waits past any bound.
     - +test=snoops
   * - a pop held only while the predecessor's next pop is not its last
     - A makes its next-to-last pop and offers its last. B's completing pop is held at the very edge where A's last pop is decided, so A's last pop is a plain new tail, and B's held line is never joined.
     - the top datapath unit test (+test=order, or +test=refused alone)
   * - the record register loaded at the end of pop cycle 7
     - Loaded at the read edge instead, a completing write read at pop + 9 takes its own bytes from the record of port 0's next pop, made one cycle after A's last pop.
     - the top datapath unit test (+test=order, or +test=join alone)
   * - a pop held only if it is not its message's last pop
     - B's pop that completes L is also its last and is held. A's last pop comes later and joins it, so B's tail update, 14 cycles after the held pop, leaves while the completing write has not yet sent L east.
     - none. The pop scheduler asserts that a last pop is made only after the last pops of every earlier message of its queue.
   * - a pop held only if the predecessor ends in a plain new tail
     - A's last pop merges into its own first line behind a byte staged before A, and B's completing pop is held. A's last pop then becomes a completing write, which reads nothing, and the line goes east without the staged byte.
     - none. The pop scheduler asserts that a message whose successor's bytes are held ends in a plain new tail.
   * - an urgent port leads the turning order
     - With four ports on one bank under the flood, the order of release 1.1, which turns every cycle from ``first_port`` alone, is at the same port at every free read edge, which comes every four cycles. That port takes every free edge, and the others wait past the bound.
     - the pop flood unit test, which fails on release 1.1's RTL (one port takes every free read edge for the 2,000 cycles of the flood while the others get none) and passes with ECO 1, and the bench's snoop_flood run of ECO 1
   * - the order between urgent ports, by when their waits started
     - With ``waited_longer[0][3]`` stuck at 0, neither port leads while ports 0 and 3 are both urgent, and the order falls back to ``first_port``. In the unit test's four-port flood ports 0, 2 and 3 then make 0, 1 and 0 pops in 2,000 cycles. In a settled flood the ports' turning order never has port 3 waiting right behind port 0, so only a flood's start shows it at the top: port 0's tail updates came 36 cycles apart against a limit of 32.
     - the pop flood unit test (four ports), and the flood starts in all 24 orders of the four ports at the end of the bench's snoop_flood run of ECO 1
   * - urgency from the third cycle after a lost claim
     - From the fourth cycle, a port that lost its claim in the second of the two decision cycles of an edge sees the next free edge one cycle before it is urgent, and the port at ``first_port`` takes that edge too: two and three ports wait 7 and 11 cycles.
     - none. The unit test and the bench's flood run lose their claims in an edge's first decision cycle only.

Writing the models needed these decisions, which the design follows:

* A completed merge writes fill 0 whether its message ends on the line
  boundary or goes on.
* A full line whose last pop spills writes the spill as a new tail through the
  merge register, so the ordinary bypass covers a merge right behind it. Only a
  completing merge with spill uses the new-tail register.
* The bypass is taken only when the merge register was loaded on the previous
  even edge by the same queue. A snoop between two frames leaves the merge
  register alone, and the later frame reads the SRAM.
* Snoops never use a bypass. A snoop between a frame's read and its write sees
  the state before that frame, which is consistent because that frame's tail
  update has not left.
* A request still waiting at the allocator when its port's rx reset comes
  stays pending. When it is granted it completes with zero-filled pops and the
  abort flag.
* A held request whose queue is disabled is dropped, and the hold ends with it.
* A held pop is allowed only while the predecessor's next pop is not its last
  pop, so the two are never decided in one cycle and the predecessor's last
  pop always knows whether it joins held bytes.
* A full line leaves the bank alone. A successor's full line that goes ahead
  of its predecessor therefore cannot touch the staged line that the
  predecessor still merges into.
* A completing write reads nothing and writes fill 0 but no data, like a
  completing merge without spill. The only frames of its queue that may follow
  it two cycles later are a new tail or another completing write, which read
  nothing, so no bypass is needed behind it.
* Lines are checked as written once each, and a tail update checks that every
  whole line it covers has been written. Byte order of lines is not checked.
* A snoop reads on the even edge just beyond the pops' horizon instead of the
  earliest free edge. The earliest free edge can be the one a waiting pop
  needs, and the plan's first form of the rule then let a snoop read up to 15
  cycles after it was taken, too late for a fixed response. With the horizon
  edge and two or three cycles of spacing, the response time is fixed.

The models are cut down to run in about six and a half minutes together. The
protocol model leaves out ring reset (a command lost in flight is the same as
one not sent), applies releases and ring commands at once (a grant that misses
a release is the same as a grant made just before it), applies each pop's
record to its bank at the pop (the pipeline's timing is the merge pipeline
model's), and allows only one reset or queue disable per run. At this size no
message has a full line before its last pop (an 8-byte queue takes 4 bytes at
most), and only two ports meet on a queue, so a successor's full line ahead of
its predecessor and chains of three or four ports are covered by the top
datapath unit test only. The merge pipeline model leaves out the east-edge
table of full lines, the tail-update slot and the clearing of a queue's fill,
follows line pointers modulo 2, and starts from one state, with one queue
holding one staged byte and the other none. Its ordinary run takes the join
of a completing write as given. The held-line runs follow records only as far
as the join needs (A's last record, B's held record, any other), and leave out
A's earlier pops, which need nothing of the bank. Of the last pops that are
not plain new tails they take only a merge into A's own first line. A last
pop that sends a full line east through the port's line holder and spills
into L would need the east-edge table, which the model leaves out, and a
zero-length A has only one pop, which is its next, so its successor's pop is
never held in any case. A held-line run with both the other queue's frame and a snoop did
not finish in five minutes (over 4.8 million states, and 3.3 million with A
a plain new tail only), so each of the two runs takes one of them. The flood
runs offer new tails only and do not follow the data. A port in them offers
its next pop in the cycle after its last one is decided, as a port of
one-flit messages does with their headers. Where a port's pops that need a
frame come in consecutive cycles, the longest wait is one cycle more than
the bound of "Pop scheduler" (7, 11 and 15 cycles), as a trial of the flood
runs with ports that offer at once showed.
