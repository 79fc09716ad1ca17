package rbp_pkg;

  // queues and pointers
  localparam int QUEUES = 256;
  localparam int QUEUE_BITS = 8;
  localparam int POINTER_BITS = 19;
  localparam int LINE_POINTER_BITS = POINTER_BITS - 6;
  localparam int SIZE_BITS = 4;
  localparam int BASE_BITS = 34;
  localparam int LENGTH_BITS = 16;

  // Grants are numbered in allocation order for the egress's checks alone,
  // so synthesis removes the numbers as unread.
  localparam int MESSAGE_SERIAL_BITS = 32;

  // flits and lines
  localparam int FLIT_BITS = 128;
  localparam int FLIT_BYTES = FLIT_BITS / 8;
  localparam int LINE_BITS = 512;
  localparam int LINE_BYTES = LINE_BITS / 8;
  localparam int SPILL_BYTES = FLIT_BYTES - 1;

  // elastic buffer
  localparam int BUFFER_DEPTH = 64;
  localparam int BUFFER_ADDR_BITS = 6;

  // staging cache, 1, 2 or 4 banks
  localparam int STAGING_BANKS = 2;

  // pop pipeline, in core cycles after the pop
  localparam int POP_TO_PORT_OUTPUT = 6;
  localparam int POP_TO_TOP_INPUT = 7;
  localparam int POP_TO_TAIL_UPDATE = 14;

  // register ring
  localparam int RING_NODE_BITS = 3;
  localparam int RING_ADDR_BITS = 12;
  localparam int RING_DATA_BITS = 32;

  // scan chains
  localparam int PORT_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 12;

endpackage
