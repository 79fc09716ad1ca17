Masham-RBP interface
====================

Masham-RBP takes messages from four link ports, places their payload bytes into
host receive queues, and writes complete 64-byte lines, tail updates and snoop
responses to the mesh stop on its east edge. This document gives what is seen at
the ports of ``rbp_top`` and ``rbp_port`` and at the ring registers, fully
enough to verify the block from, and the outcome wherever requests meet on one
queue, line or resource. How the block is built, and the figures of timing and
size, are in the document "Masham-RBP specification".

Conventions
-----------

All request and response signals are active high unless their name ends in
``_n``. A bus is sampled on the rising edge of the clock named in its table.
Bytes are numbered little-endian: byte ``i`` of a flit or line is bits
``8*i+7 : 8*i``. A *line pointer* counts 64-byte lines and a *byte pointer*
counts bytes. Queue pointers are byte pointers of 19 bits that run modulo
2^19, one bit more than the largest queue needs, so a full queue and an empty
queue read differently.

Messages
--------

A message is one header flit followed by ``ceil(length / 16)`` payload flits.
Only the payload is written to the queue.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - queue
     - destination queue, 0 to 255
   * - 23:8
     - length
     - payload length in bytes, 0 to 65,535
   * - 127:24
     - reserved
     - ignored

Payload byte ``k`` of a message is flit ``k / 16``, byte ``k % 16``. In the
last flit, bytes beyond the length are ignored.

Queues
------

Queue ``q`` is a circular buffer of ``2^size`` lines (``size`` from 1 to 12,
so 128 bytes to 256 KiB) at host line address ``base``. A byte pointer ``p``
lies at host byte address ``(base + ((p >> 6) mod 2^size)) * 64 + (p mod 64)``.
Its state is:

.. list-table::
   :header-rows: 1

   * - state
     - width
     - held in
   * - enable, size, base
     - 1, 4, 34
     - queue context, written from the ring
   * - tail (allocation pointer)
     - 19
     - queue context, written only by the allocator
   * - head (released pointer)
     - 19
     - free-space tracker, from mesh releases
   * - staged line and fill
     - 13 + 6
     - staging cache index of the queue's bank

A message of ``length`` bytes for queue ``q`` is:

* dropped and counted if ``q`` is disabled, or if ``length > 2^size * 64 - 64``,
* otherwise granted once ``length <= 2^size * 64 - (tail - head) mod 2^19``.
  Its bytes occupy pointers ``tail`` to ``tail + length - 1`` and the tail
  advances by ``length`` at the grant.

A message to a disabled queue is a disabled drop whatever its length.

Grants of one queue follow allocation order, whatever the port, and so do the
queue's bytes and tail updates. Line writes may leave out of byte order (see
"The mesh").

Ports of rbp_top
----------------

West edge, one set for each link N = 0 to 3, clocked by ``rx_clkN``.
Flit and credit timing is measured against the clock at the pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - rx_clkN
     - in
     - 1
     - link clock, 1.0 GHz, forwarded with the data
   * - rx_rst_nN
     - in
     - 1
     - link-side reset, asserted asynchronously, released synchronously inside
   * - rxN_flit_valid
     - in
     - 1
     - a flit is presented in this cycle
   * - rxN_flit_data
     - in
     - 128
     - the flit
   * - rxN_credit
     - out
     - 1
     - one credit returned in each cycle it is high
   * - rxN_ready
     - out
     - 1
     - the port accepts flits (low while either side of the port is in reset, while the top's queue state is being cleared, and until the buffer's reset handshake has finished)

The link
~~~~~~~~

A flit is taken at a rising edge of ``rx_clkN`` when ``rxN_flit_valid`` is
high and ``rxN_ready`` was high at that edge. ``rxN_ready`` is a register, but
it falls at once when ``rx_rst_nN`` or ``core_rst_n`` is asserted, so no flit
is taken at an edge where the rx side is already in reset.

The link counts credits and sends a flit only with a credit in hand. After
``rxN_ready`` rises the port returns 64 credits, one per ``rx_clkN`` cycle, and
then one credit for each buffer entry freed. The link never holds more than 64
credits. When ``rxN_ready`` is low the link discards all its credits and any
message it has not finished sending. After ``rxN_ready`` rises it starts with a
header.

East edge, clocked by ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - mesh_snp_valid
     - in
     - 1
     - snoop request, taken when mesh_snp_ready is high
   * - mesh_snp_queue
     - in
     - 8
     - queue
   * - mesh_snp_line
     - in
     - 13
     - line pointer (byte pointer bits 18:6) of the line asked for
   * - mesh_snp_ready
     - out
     - 1
     - a snoop can be taken in this cycle
   * - mesh_rel_valid
     - in
     - 1
     - release, taken when mesh_rel_ready is high
   * - mesh_rel_queue
     - in
     - 8
     - queue
   * - mesh_rel_head
     - in
     - 13
     - the queue's new head, as a line pointer
   * - mesh_rel_ready
     - out
     - 1
     - a release can be taken in this cycle
   * - mesh_wr_valid
     - out
     - 1
     - a complete line is written
   * - mesh_wr_addr
     - out
     - 34
     - host line address (byte address bits 39:6)
   * - mesh_wr_data
     - out
     - 512
     - the line
   * - mesh_tail_valid
     - out
     - 1
     - a message has ended in its queue
   * - mesh_tail_queue
     - out
     - 8
     - queue
   * - mesh_tail_ptr
     - out
     - 19
     - byte pointer just past the message's last byte
   * - mesh_tail_abort
     - out
     - 1
     - the message's last pop was one of the zero-filled pops after a link reset (see "Resets")
   * - mesh_snp_rsp_valid
     - out
     - 1
     - snoop response
   * - mesh_snp_rsp_hit
     - out
     - 1
     - the asked line is the queue's staged line and holds at least one byte
   * - mesh_snp_rsp_queue
     - out
     - 8
     - queue of the snoop answered
   * - mesh_snp_rsp_fill
     - out
     - 6
     - bytes 0 to fill-1 of the line are valid (0 on a miss)
   * - mesh_snp_rsp_data
     - out
     - 512
     - the staged line (bytes at and past fill are zero)

The mesh
~~~~~~~~

``mesh_wr_*`` carries at most one complete line a cycle. Each line leaves
once, and every line leaves no later than the cycle of the first tail update
that covers it. Lines of one queue may leave out of byte order. A later
message's full lines can leave before the line it shares with the message
granted before it, so the mesh takes a line as valid only once a tail update
covers it. The line address is
``base + (line pointer mod 2^size)``, with the base and size read at the
message's grant. A line that two messages share is written with the base and
size of the message that completes it. ``mesh_tail_*`` carries one tail update
per granted message,
in allocation order within a queue, with ``mesh_tail_ptr`` the byte pointer
just past the message (start plus length, also for an aborted message). The
mesh stop takes a line or tail update in every cycle and has no ready signal.

A snoop is taken in a cycle where ``mesh_snp_valid`` and ``mesh_snp_ready``
are both high. Its response is on ``mesh_snp_rsp_*`` exactly 16 cycles later,
and responses come in the order the snoops were taken. After each snoop taken,
``mesh_snp_ready`` is low for two or three cycles, so at most one snoop is
taken in three cycles. A snoop hits when the asked line is the queue's staged
line and its fill is above 0. The response then gives bytes 0 to fill - 1 of
the line, with the rest zero. Otherwise it misses, with fill 0 and zero data.
What a snoop sees is given under "Where requests meet".

A release is taken in a cycle where ``mesh_rel_valid`` and ``mesh_rel_ready``
are both high. It carries the queue's new head as a line pointer, and a later
release to a queue replaces an earlier one. A release taken in cycle T is seen
by every allocator answer that leaves the top in cycle T + 4 or later.
``mesh_rel_ready`` is low while the four-entry release buffer is full, and
during a core reset until the queue state has been cleared. The buffer applies
at least one release every two cycles.

South edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - core_clk
     - in
     - 1
     - core clock, 1.125 GHz, or 1.25 GHz in the faster speed grade
   * - core_rst_n
     - in
     - 1
     - core reset
   * - ring_clk
     - in
     - 1
     - register ring clock, 200 MHz
   * - ring_rst_n
     - in
     - 1
     - ring reset
   * - ring_in_valid, ring_in_write, ring_in_status, ring_in_node, ring_in_addr, ring_in_data
     - in
     - 1, 1, 2, 3, 12, 32
     - ring packet into the top's node
   * - ring_out_valid, ring_out_write, ring_out_status, ring_out_node, ring_out_addr, ring_out_data
     - out
     - 1, 1, 2, 3, 12, 32
     - ring packet after the last partition
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - test_mode
     - in
     - 1
     - test mode (clock gates open, resets from their pins)
   * - scan_in, scan_out
     - in, out
     - 12, 12
     - scan chains (2N and 2N+1 pass through partition N, 8 to 11 are the top's own)

Ports of rbp_port
-----------------

The partition's ports are registered on both sides of its east edge. Cycle
counts below are core_clk cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - rx_clk, rx_rst_n, rx_flit_valid, rx_flit_data, rx_credit, rx_ready
     - in, in, in, in, out, out
     - 1, 1, 1, 128, 1, 1
     - the link, as at the top
   * - core_clk, core_rst_n
     - in
     - 1, 1
     - core clock and reset
   * - port_id
     - in
     - 2
     - strap, the port number (ring node number is port_id + 1)
   * - alloc_enable
     - in
     - 1
     - the top's queue state is cleared after a core reset (until then the partition holds its buffer in reset and returns no credits)
   * - alloc_req_valid
     - out
     - 1
     - a header wants a slot, held until alloc_rsp_valid
   * - alloc_req_queue, alloc_req_length
     - out
     - 8, 16
     - from the header
   * - alloc_rsp_valid
     - in
     - 1
     - one-cycle answer to the held request
   * - alloc_rsp_grant
     - in
     - 1
     - 1 granted, 0 dropped (disabled queue or too long)
   * - alloc_rsp_offset
     - in
     - 6
     - line offset of the message's first byte (bits 5:0 of its start pointer)
   * - sched_avail
     - out
     - 1
     - one more pop of a granted message can be made (a payload flit is in the buffer, a zero-fill pop of an aborted message, or the one empty pop of a zero-length message)
   * - sched_header
     - out
     - 1
     - a header waits to be read, and the scheduler is to leave the buffer's read port free for it
   * - sched_pop
     - in
     - 1
     - pop the next flit of the granted messages, in order
   * - line_valid
     - out
     - 1
     - the record of one pop, exactly 6 cycles after sched_pop is taken
   * - line_abort
     - out
     - 1
     - the pop belongs to an aborted message (its data is zero)
   * - line_mask, line_data
     - out
     - 64, 512
     - bytes of the line that this pop completed, or of the last partial line, at their line positions
   * - line_spill
     - out
     - 120
     - up to 15 bytes that the last flit carried into the next line, at positions 0 to 14
   * - ring_clk, ring_rst_n
     - in
     - 1, 1
     - ring clock and reset
   * - ring_in_*, ring_out_*
     - in, out
     - as at the top
     - ring packet in (south edge) and out (north edge)
   * - scan_en, test_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 2, 2
     - chain 0 holds the core_clk flops, chain 1 the rx_clk and ring_clk flops

Port to top protocol
~~~~~~~~~~~~~~~~~~~~

The partition reads headers itself and asks the top for a slot with
``alloc_req_*``. ``alloc_req_valid`` is a register, and the queue and length
stay stable while it is high. At most one request is outstanding, and a
request is made only while fewer than two granted messages of the port are not
fully popped. A request in the top's input register in cycle t is answered on
``alloc_rsp_*`` in cycle t + 4, or t + 5 when t falls in the allocator's odd
phase. The partition lowers ``alloc_req_valid`` at the edge after its input
register holds ``alloc_rsp_valid``, and raises a new request no earlier than
five cycles after the answer. The top ignores a port's request for three cycles
after answering it.

Every answer carries ``alloc_rsp_offset``, bits 5:0 of the queue's tail as the
allocator read it for the request, before a grant advances it. For a grant this
is the message's start pointer ``t`` modulo 64, the line position of its first
byte (a message granted at tail 0x1234 gets offset 0x34). For a drop it is the
same bits of the queue's tail, which the drop leaves unchanged, and the
partition ignores them. The value counts only while ``alloc_rsp_valid`` is
high. The top's register is not reset, so the port is unknown until its first
answer and then keeps the last one. The line pointer and wrap bit are not
sent. A queue is always a whole number of 64-byte lines (``2^size`` lines, 128
bytes at the smallest size, see "Queues"), so a byte's place within its line
is ``p mod 64`` whatever the upper bits of ``p`` are. The top keeps the whole
start pointer in its own copy of the grant.

A dropped message is read out of the buffer by the partition in read cycles
that no pop uses. A granted message is popped only when the top says so. The
top keeps its own copy of each partition's granted messages (start pointer,
length, queue), so it knows what every pop will need before it is made: the
bank frame for a merge or a new tail, the east-edge register for a complete
line, and the tail-update slot for a message's last pop. It asserts
``sched_pop`` only when it has reserved all of them.

The partition announces each pop it can make with one ``sched_avail`` pulse,
never more than one a cycle, in pop order. A pulse comes only after the
partition has seen the grant, and for a payload pop only once the flit is in
the buffer. A zero-length message gets one pulse and one empty pop. The
remaining pops of an aborted message are announced without waiting for flits.
Several pulses may come ahead of the pops, up to every pop of the two granted
messages, and the top pops a port only while its count of announced pops is
above zero. ``sched_header`` is high while a header waits to be read and a pop
took the read port in the previous cycle. Any cycle without ``sched_pop`` at
the partition's input register lets the header be read, and the top leaves one
within four cycles.

``sched_pop`` high in the top's output register in cycle ``c`` is the
elastic-buffer read of the pop in cycle ``c + 1`` at the partition (pop cycle
0). The pop's record is on ``line_*`` at the partition's output register in pop
cycle 6 and at the top's input register in pop cycle 7.

Every pop of a granted message yields one record, with ``line_valid`` high.
Pop ``i`` of a message with start pointer ``t`` and length ``L`` carries
message bytes ``16i`` to ``min(16i + 16, L) - 1``, placed at line positions
counted from ``o = t mod 64``. The record's line is the one this pop
completes, if any, and otherwise, for the last pop, the partial line it ends
in. ``line_mask`` marks this message's bytes in that line, and ``line_data`` is
zero outside the mask. ``line_spill`` holds the bytes that a last pop carries
past a completed line, at positions 0 to 14, and is zero on every other pop.
A record of a pop that neither completes a line nor is the last has an empty
mask. ``line_abort`` is high on every zero-filled pop of an aborted message,
whose data is then zero with the mask as normal. An aborted message's records
may start normal and turn aborted, never the other way.

While ``alloc_enable`` is low the partition holds its core side in reset and
its buffer flushed, so ``rx_ready`` stays low and no credits are returned.

Ring
----

The ring is a chain of nodes clocked by ``ring_clk``: the top's node (node 0)
then partitions 0 to 3 (nodes 1 to 4), and back to the top's ``ring_out_*``.
A controller sends one packet into ``ring_in_*`` and waits for it on
``ring_out_*`` before it sends the next. Each node registers the packet. The
node whose number equals ``ring_*_node`` acts on a packet whose status is 0
and sets the status:

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - not taken (no such node)
   * - 1
     - done, and a read returns its data in ring_*_data
   * - 2
     - busy (the node has not finished the previous access, or its core_clk side is in reset), send again
   * - 3
     - no such register, or a read-only register written

Each node passes a packet through an input and an output register, two
``ring_clk`` cycles per node, so a packet takes ten ring cycles from
``ring_in_*`` to ``ring_out_*``. Every packet but a read answered 1 leaves a
node with the data it brought, except that a held counter read answered 2
carries free data. At node 0, ``QSEL``, ``CTX_BASE_LO``, ``CTX_BASE_HI``,
``CTX_RD_*``, ``STATUS`` and ``ID`` are on the ring side and always answer,
also while the core side is in reset or clearing. ``CTX_CMD``, ``CTX_READ`` and
counter reads need the crossing and answer status 2 while a crossing is in
progress or the core side is in reset or clearing. Otherwise ``CTX_CMD`` and
``CTX_READ`` pass node 0 without waiting and answer status 1 as they pass,
before the core side has taken them, and each is ordered with the node's later
accesses. A context command has acted, and a context read has filled the
``CTX_RD_*`` registers, by the time its status 1 answer leaves ``ring_out_*``.
A counter read holds its packet at the node until the value has crossed back,
four ring cycles, so its pass takes 14 ring cycles, and then answers status 1
with the value, or status 2 if the core side went into reset meanwhile, which
can end the hold up to two ring cycles sooner. A partition node answers status
2 while its core side is in reset or ``alloc_enable`` is low, and until its
first counter copy after a ring reset.

Registers
~~~~~~~~~

Top (node 0). The context registers act on the queue in ``QSEL``.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - meaning
   * - 0x000
     - ID
     - r
     - 0x5242_5030
   * - 0x004
     - QSEL
     - rw
     - queue for the context registers, bits 7:0 (other bits read 0)
   * - 0x008
     - CTX_BASE_LO
     - rw
     - base line address bits 31:0 (staged until CTX_CMD)
   * - 0x00C
     - CTX_BASE_HI
     - rw
     - bits 1:0 base line address bits 33:32, bits 11:8 size (staged, other bits read 0)
   * - 0x010
     - CTX_CMD
     - w
     - bit 0 write base and size, bit 1 set enable, bit 2 clear enable, bit 3 reset pointers (tail, head and staged fill to 0), on queue QSEL
   * - 0x014
     - CTX_READ
     - w
     - read queue QSEL's context into the CTX_RD registers
   * - 0x018
     - CTX_RD_LO
     - r
     - base bits 31:0
   * - 0x01C
     - CTX_RD_HI
     - r
     - bits 1:0 base bits 33:32, bits 11:8 size, bit 16 enable, bit 31 valid
   * - 0x020
     - CTX_RD_TAIL
     - r
     - tail pointer
   * - 0x024
     - CTX_RD_HEAD
     - r
     - head pointer
   * - 0x030
     - STATUS
     - r
     - bit 0 core side out of reset and queue state cleared
   * - 0x040 to 0x05C
     - counters
     - r
     - grants, drops for a disabled queue, drops for length, tail updates, aborts, snoops, snoop hits, releases taken (each one, also one that replaces an earlier one in the buffer), 32 bits, wrapping

``CTX_CMD`` acts on the queue in ``QSEL`` and its bits take effect in this
order: write base and size, then set enable, then clear enable, so bits 1 and
2 together leave the queue disabled. A size above 12 is stored as 12, and a
size of 0 makes every message but a zero-length one a length drop. Bit 3 sets
tail and head to 0, discards the queue's waiting releases and clears its staged
fill, ordered after every merge already reserved. ``CTX_READ`` clears
``CTX_RD_HI`` bit 31, sets it when the data has arrived, and ignores the data
written to it. Status 3 answers a write to ``ID``, ``STATUS``, ``CTX_RD_*`` or a
counter, a read of ``CTX_CMD`` or ``CTX_READ``, and any other address,
including one with ``addr[1:0]`` not 0. The ring-side registers are cleared by
a ring reset, and the top's counters by a core reset only.

Partition (nodes 1 to 4).

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - meaning
   * - 0x000
     - ID
     - r
     - 0x5242_5031
   * - 0x004
     - STATUS
     - r
     - bit 0 rx side ready, bits 14:8 buffer entries in use, bits 17:16 port number
   * - 0x010 to 0x01C
     - counters
     - r
     - flits accepted, messages framed, messages dropped, messages aborted (32 bits, wrapping)

"Messages framed" counts headers read. The flit counter resets with the rx
side, the other three with the core side or while ``alloc_enable`` is low. A
partition's counters and ``STATUS`` are copies at most six ring cycles old.

Where requests meet
-------------------

Requests meet on one queue, line or resource in the places below. Each row
gives the outcome, or says that the order is free.

Two ports allocating one queue
  The allocator takes one request every two cycles, round robin over the ports
  with a request waiting, starting after the port it served last. The order in
  which it answers is the queue's allocation order, and each grant's bytes
  follow the previous grant's. Tail updates of the queue leave in allocation
  order whichever port sent the message. The bytes of a line that two messages
  share are merged in allocation order too, the earlier message's first. The
  queue's other lines may leave in any order, each once and no later than the
  tail update that covers it. For messages A and B granted one after the other
  on one queue by different ports, with A ending inside line L:

  * B's lines after L can leave before L and before A's tail update.
  * L leaves with A's last bytes. When B's bytes of L came first, they are
    kept at the top and leave together with A's last bytes.
  * B's tail update leaves at least two cycles after A's, and never before
    L has left.
  * When B ends inside L, B's bytes join A's in the staged line, and a later
    message completes L.
  * A zero-length B gets its tail update at least two cycles after A's, and
    the next message's bytes of L join after A's.
  * Messages of one port to one queue leave their lines and tail updates in
    the order the port sent them.

  Three or four ports on one queue follow the same rules pair by pair.

A request held by the space check while other ports ask for the same queue
  A request that fails the space check stays unanswered and holds its queue
  for its port. Other ports' requests for that queue are not answered until the
  held request is granted or dropped, and a request that reached the allocator
  before the hold was decided is passed over unanswered too. The held request
  is tried again at least every four cycles. A queue has at most one hold, and
  a port holds at most one queue. Requests for other queues go on. A port whose
  request is passed over waits, and its later messages wait behind it.

A release against an allocation
  A grant sees every release taken four or more cycles before its answer
  leaves the top (see "The mesh"). A grant answered earlier may see the
  older head, which only delays it. A grant never uses bytes beyond the head of
  the newest release it sees, so a release and a grant on one queue can come in
  either order.

A ring context write during traffic
  Context commands use the allocator's slots, so each is ordered with the
  grants. A grant decided before the command uses the old context and one
  after it uses the new. Messages granted before complete at their granted
  pointers with the base read at their grant. A queue's base and size may be
  changed only while it is disabled and its last tail update has been seen.
  Reset pointers on a queue with messages in flight leaves its staged line
  undefined.

A disabled queue
  A request for a disabled queue is dropped and counted, and its payload is
  read out and discarded. It gets no tail update. A held request whose queue is
  disabled is dropped, and the hold ends with it.

A message longer than its queue less 64 bytes
  The message is dropped and counted as a length drop, and its payload is
  discarded. A message of exactly the queue size less 64 bytes is accepted.

A zero-length message
  It is granted like any other message, makes one empty pop, writes no line,
  and posts its tail update with the pointer unchanged.

A snoop against a merge or a new tail on the same line
  A snoop taken in cycle s reads its bank at s + 13 or s + 14, the even edge
  of the two, and sees the bank as of that edge. It sees every merge, new tail
  and
  index update whose tail update left the east edge before the snoop was taken.
  Whether it sees one whose tail update is still to come is free. Either way
  the response is a state the line really had, bytes 0 to fill - 1 of a prefix
  of the queue's merges.

A snoop for a line just written east
  A snoop taken in or after the cycle a line left on ``mesh_wr`` misses. One
  taken before may hit with the line's staged bytes.

Snoops flooding a bank while merges wait
  Snoops are spaced so that they take at most every other read edge of a bank.
  The bank's merges go on under any stream of snoops. While the flood lasts,
  each of n ports waiting for the same bank gets a read edge within
  4 (n - 1) + 2 cycles, or 4 n - 1 where the port wants it again in the cycle
  right after its pop (the specification, section "Pop scheduler"). Release
  1.1 let one port take every free edge. ``mesh_snp_ready`` is low only for
  the spacing and while the core side is in reset or clearing.

A message's last pop against other work
  Before its last pop a message waits for its flits and for the last pops of
  earlier messages of its queue, and it competes with other pops for read
  edges and for east-edge and tail-update slots. Beyond the bounds given in
  the specification, section "Pop scheduler", that wait is free.

A reset of one domain alone in mid-message
  See "Resets" below.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchroniser in its domain. No port accepts a
transfer while the logic behind it is in reset. The minimum length of each
reset is given in the specification, section "Resets".

.. list-table::
   :header-rows: 1

   * - reset alone
     - link N
     - other links
     - east edge
     - ring
   * - ``rx_rst_nN``
     - ``rxN_ready`` falls with the reset and rises when the buffer's handshake has finished, at the 8th to 15th rising edge of ``rx_clkN`` after the release (the 8th or 9th where the handshake has finished inside the reset). Then 64 credits come back. Messages whose request the partition has not yet raised are lost: headers not yet read, and a header read while two granted messages of the port are unfinished.
     - go on
     - Every granted message of port N, and a request of port N still waiting at the allocator once it is granted, completes with zero data after its last real byte. ``mesh_tail_abort`` is set when the message's last pop is one of the zero-filled pops that follow the reset (for a zero-length message, its one empty pop). A message whose pops were all made before then ends normally. Other queues go on.
     - answers as before, the rx counter restarts from 0
   * - ``core_rst_n``
     - ``rxN_ready`` falls with the reset on every link and rises when the queue state has been cleared and the handshake has finished. Then 64 credits come back.
     - as link N
     - Every message in flight is lost with no tail update. The east valid outputs fall at the first core_clk edge after ``core_rst_n`` is asserted, and what they carry at that edge was sent before the reset. ``mesh_snp_ready`` and ``mesh_rel_ready`` are low from the reset until all 256 queues are cleared (enable 0, size 0, base 0, tail 0, head 0, staged fill 0), 260 core cycles after the release. Software must set every queue up again.
     - answers status 2 to anything that needs the core side until the clearing is done
   * - ``ring_rst_n``
     - not affected
     - not affected
     - not affected
     - A packet in flight is lost, and so is one that reaches a node in the two ring cycles after the release. A context command the core side has already taken completes. The controller sends again after its time-out.

After any reset the first access that the ready signals allow is taken
normally, including one in the first cycle after the ready signal rises.
