Masham-RBP interface
====================

Masham-RBP takes messages from four link ports, places their payload bytes into
host receive queues, and writes complete 64-byte lines, tail updates and snoop
responses to the mesh stop on its east edge. This document gives what is seen at
the ports of ``rbp_top`` and ``rbp_port`` and at the ring registers, exactly
enough to verify the block from. Figures of timing and size are derived in the
specification.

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

* dropped and counted if ``q`` is disabled, or if ``length > 2^size * 64 - 64``;
* otherwise granted once ``length <= 2^size * 64 - (tail - head) mod 2^19``.
  Its bytes occupy pointers ``tail`` to ``tail + length - 1`` and the tail
  advances by ``length`` at the grant.

Grants of one queue follow allocation order, whatever the port, and the
bytes, line writes and tail updates of a queue follow that order too.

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
     - the port accepts flits; low while either side of the port is in reset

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
     - the message was cut by a link reset and completed with zeros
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
     - core clock, 1.125 GHz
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
     - scan chains; chains 2N and 2N+1 pass through partition N, chains 8 to 11 are the top's own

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
   * - alloc_req_valid
     - out
     - 1
     - a header wants a slot; held until alloc_rsp_valid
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
     - 1: granted; 0: dropped (disabled queue or too long)
   * - alloc_rsp_tail, alloc_rsp_size
     - in
     - 19, 4
     - start pointer and queue size of a grant
   * - sched_avail
     - out
     - 1
     - one more pop of a granted message can be made (a payload flit is in the buffer, a zero-fill pop of an aborted message, or the one empty pop of a zero-length message)
   * - sched_header
     - out
     - 1
     - a header waits to be read; the scheduler leaves the buffer's read port free for it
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
``alloc_req_*``. A dropped message is read out of the buffer by the partition
in read cycles that no pop uses. A granted message is popped only when the top
says so. The top keeps its own copy of each partition's granted messages
(start pointer, length, queue), so it knows what every pop will need before it
is made: the bank frame for a merge or a new tail, the east-edge register for
a complete line, and the tail-update slot for a message's last pop. It asserts
``sched_pop`` only when it has reserved all of them.

``sched_pop`` asserted by the top in cycle ``c`` (its output register) is the
elastic-buffer read of the pop in cycle ``c + 1`` at the partition (pop cycle
0), and the pop's record appears on ``line_*`` at the partition's output
register in pop cycle 6 and at the top's input register in pop cycle 7.

Every pop of a granted message yields one record. Pop ``i`` of a message with
start pointer ``t`` and length ``L`` carries message bytes ``16i`` to
``min(16i + 16, L) - 1``, placed at line positions counted from
``o = t mod 64``. The record's line is the one this pop completes, if any;
otherwise, for the last pop, the partial line it ends in. ``line_spill`` is
non-zero only for a last pop that both completes a line and ends in the next.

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
     - done; a read returns its data in ring_*_data
   * - 2
     - busy: the node has not finished the previous access, or its core_clk side is in reset; send again
   * - 3
     - no such register, or a read-only register written

A write that crosses into core_clk returns status 1 once it has been accepted
into the crossing, and is ordered with the node's later accesses.

Registers
~~~~~~~~~

Top (node 0). Queue registers are addressed by ``addr[11:8] = 0`` and
``addr[7:0]`` the queue, or by a select register, as below.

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
     - queue for the context registers, bits 7:0
   * - 0x008
     - CTX_BASE_LO
     - rw
     - base line address bits 31:0 (staged until CTX_CMD)
   * - 0x00C
     - CTX_BASE_HI
     - rw
     - bits 1:0 base line address bits 33:32, bits 11:8 size (staged)
   * - 0x010
     - CTX_CMD
     - w
     - bit 0 write base and size, bit 1 set enable, bit 2 clear enable, bit 3 reset pointers (tail, head and staged fill to 0); acts on queue QSEL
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
     - grants, drops for a disabled queue, drops for length, tail updates, aborts, snoops, snoop hits, releases (32 bits, wrapping)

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

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchroniser in its domain. The minimum length of
each reset, and what a reset of one domain alone does, are given in the
specification, section "Resets".
