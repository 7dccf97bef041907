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
  localparam int ENTRIES = 24;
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

  // bank partition internals
  localparam int HOLD_FIFO = HOLD_DEPTH - SLOTS;
  localparam int HOLD_PTR_W = 3;
  localparam int RECORD_W = 6;
  localparam int COUNT_W = 7;

  typedef enum logic [2:0] {
    ENTRY_FREE      = 3'd0,
    ENTRY_OPEN      = 3'd1,
    ENTRY_CLOSED    = 3'd2,
    ENTRY_SENDING   = 3'd3,
    ENTRY_REQUESTED = 3'd4,
    ENTRY_FILLED    = 3'd5
  } entry_state_t;

  // decoded element or end marker
  typedef struct packed {
    logic                  end_marker;
    logic                  scatter;
    logic [TAG_W-1:0]      itag;
    logic [STAMP_W-1:0]    stamp;
    logic [LINE_TAG_W-1:0] line;
    logic [2:0]            word;
    logic [2:0]            byte_offset;
    logic [1:0]            width;
    logic [7:0]            byte_mask;
    logic [63:0]           payload;
  } bank_element_t;

  // gather element record of bank_ret
  typedef struct packed {
    logic [ENTRY_W-1:0]    entry;
    logic [2:0]            word;
    logic [2:0]            byte_offset;
    logic [1:0]            width;
    logic [SLOT_W-1:0]     slot;
  } bank_record_t;

endpackage
