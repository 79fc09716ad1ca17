The egress order check across a reset of a queue's pointers
===========================================================

A reset of a queue's pointers (``CTX_CMD`` bit 3) while a port had two
messages in flight to it stopped every simulation that contained the top. The
first message was granted at tail 0x2386 of a 256-line queue and ended at
0x24c8, the second was granted after the reset at tail 0. The second
message's first full line (line 0) was booked on the port's line holder while
the first message's tail update still waited, and when that tail update left
the east edge the egress's order check fired:

::

  [245000] %Error: east_egress.sv:324: Assertion failed in top_datapath_tb.u_egress: 'assert' failed.

The check judged every booked line of the queue that lies within half the
pointer space below the tail pointer, so it took line 0 of the new run of
pointers for a line that the tail update at 0x24c8 covers. The outputs were
right: the line belonged to the later message and left before that message's
own tail update.

The check now judges a booked line only when the message that booked it was
granted no later than the message of the tail update. The pop scheduler
numbers the grant records in allocation order and hands the number of the
booking message with each line and tail booking; the egress keeps it beside
its booking tables. Nothing but the check reads the numbers, so synthesis
removes them, and both levels' netlists are unchanged bit for bit (rbp_top
4d1c36a9, rbp_port 1717da00). A first version kept the numbers inside the
booking records, which changed the top's netlist (50,786 cells against
50,845), and one that hid them from synthesis behind a macro failed the
sign-off command's design check, which refuses code that one tool reads and
another does not. The
other checks and the logic that compare a queue's pointers were read (the
scheduler's wait, hold and join decisions, the staging cache and banks, the
free-space tracker, the queue context and the allocator): none compares
pointers of one queue across a reset, since they key on queue and slot, and
the staged line left by a reset is undefined by the interface.

The datapath unit testbench has a case for it (``+test=pointer_reset``). For
each delay of 0 to 20 cycles after the first message's fifth pop, one queue
takes the two messages of port 2 with the reset between their grants, and for
delays 0, 4, ... 20 another queue also takes messages of the other three
ports right after the reset. The bench's own checks hold every line to its
address, data and booked cycle, and every tail update to its pointer and to
the lines of its message.

.. list-table::
   :header-rows: 1

   * - run (``make -f tests/unit/top_datapath/Makefile``)
     - check as before: a copy of the egress that judges every booked line (``pointer-reset-bad``, 2 banks)
     - check as now
   * - ``pointer-reset`` at 2 and 4 banks
     - fires at the first case (delay 0, 245 ns)
     - passes, 27,871 checks at each; 27 tail updates left with a later message's line booked below their pointer
   * - ``all`` (1, 2 and 4 banks, every test and the order case)
     - not run
     - passes
