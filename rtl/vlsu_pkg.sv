package vlsu_pkg;

  // block shape
  localparam int NUM_BANKS = 4;
  localparam int SLOTS = 2;
  localparam int LANES = 4;
  localparam int VLMAX = 64;
  localparam int TAGS = 8;
  localparam int TAG_W = 3;
  localparam int VL_W = 7;

  // addresses
  localparam int PADDR_W = 48;
  localparam int LINE_TAG_W = 40;

  // reorder buffer
  localparam int ROB_SLOTS = 512;
  localparam int SLOT_W = 9;
  localparam int ROB_GROUPS = 64;

  // bank
  localparam int ENTRIES = 32;
  localparam int ENTRY_W = 6;
  localparam int RECORDS = 64;
  localparam int HOLD_DEPTH = 10;
  localparam int STAMP_W = 4;

  // top issue queues
  localparam int QUEUE_DEPTH = 8;

  // credits
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDITS = 4;
  localparam int RET_CREDITS = 8;

endpackage
