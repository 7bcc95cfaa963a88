package rte_pkg;

  // sizes
  localparam int FLIT_BITS = 512;
  localparam int SLOT_BITS = 32;
  localparam int SLOTS = 16;
  localparam int HEADER_SLOTS = 5;
  localparam int FIRST_FLIT_CODES = SLOTS - HEADER_SLOTS;
  localparam int MAX_EXTENTS = 512;
  localparam int ENGINES = 4;
  localparam int CONTEXTS = 64;
  localparam int EXTENT_SLOTS = 256;
  localparam int EXTENT_PAIRS = 128;
  localparam int MAX_PAYLOAD = 4096;
  localparam int ADDRESS_BITS = 48;
  localparam int DESC_BITS = 128;
  localparam int ACK_BITS = 48;
  localparam int CPL_BITS = 64;

  // credits between the top and each engine
  localparam int FLIT_CREDITS = 3;
  localparam int ACK_CREDITS = 4;
  localparam int DESC_CREDITS = 4;
  localparam int CPL_CREDITS = 4;

  // message kinds, header slot 0 bits 31:28
  localparam logic [3:0] KIND_CTS = 4'h1;
  localparam logic [3:0] KIND_CONFIG_WRITE = 4'h2;
  localparam logic [3:0] KIND_CONFIG_READ = 4'h3;

  // completion kinds
  localparam logic [1:0] CPL_TRANSFER = 2'd0;
  localparam logic [1:0] CPL_ERROR = 2'd1;
  localparam logic [1:0] CPL_CONFIG = 2'd2;

  // transfer completion status bits
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_LENGTH_MISMATCH = 8'h01;
  localparam logic [7:0] STATUS_REMOTE_ERROR = 8'h02;

  // error causes, messages
  localparam logic [7:0] CAUSE_NO_EXTENTS = 8'h10;
  localparam logic [7:0] CAUSE_TOO_MANY_EXTENTS = 8'h11;
  localparam logic [7:0] CAUSE_ZERO_LENGTH_EXTENT = 8'h12;
  localparam logic [7:0] CAUSE_TAG_BUSY = 8'h13;
  localparam logic [7:0] CAUSE_BAD_KIND = 8'h14;

  // error causes, acknowledgments
  localparam logic [7:0] CAUSE_STALE_GENERATION = 8'h20;
  localparam logic [7:0] CAUSE_CONTEXT_FREE = 8'h21;
  localparam logic [7:0] CAUSE_NOT_IN_TRANSFER = 8'h22;
  localparam logic [7:0] CAUSE_COUNT_UNDERFLOW = 8'h23;
  localparam logic [7:0] CAUSE_BAD_ACK_LENGTH = 8'h24;

  // configuration response status
  localparam logic [7:0] CONFIG_OK = 8'h00;
  localparam logic [7:0] CONFIG_BAD_ADDRESS = 8'h01;
  localparam logic [7:0] MBIST_FAILED = 8'h02;
  localparam logic [7:0] MBIST_REFUSED = 8'h03;

  // configuration registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_CTS_ERRORS = 8'h02;
  localparam logic [7:0] REG_ACK_ERRORS = 8'h03;
  localparam logic [7:0] REG_MBIST_CONTROL = 8'h04;
  localparam logic [7:0] REG_MBIST_RESULT = 8'h05;
  localparam logic [23:0] ID_BASE = 24'h52_5445;
  localparam logic [7:0] REVISION = 8'h05;
  localparam logic [31:0] ID_VALUE = {ID_BASE, REVISION};

  // descriptor fields
  typedef struct packed {
    logic last;
    logic first;
    logic [8:0] index;
    logic [7:0] slot;
    logic [7:0] generation;
    logic [7:0] tag;
    logic [31:0] offset;
    logic [12:0] length;
    logic [47:0] address;
  } descriptor_t;

  // acknowledgment fields
  typedef struct packed {
    logic [1:0] status;
    logic [12:0] length;
    logic [8:0] index;
    logic [7:0] slot;
    logic [7:0] generation;
    logic [7:0] tag;
  } ack_t;

  // completion fields
  typedef struct packed {
    logic [13:0] reserved;
    logic [1:0] kind;
    logic [7:0] status;
    logic [7:0] tag;
    logic [31:0] data;
  } completion_t;

  // extent table entry
  typedef struct packed {
    logic [15:0] length;
    logic [47:0] address;
  } extent_t;

  // top internals
  localparam int REQUEST_CREDITS = 4;
  localparam int RESPONSE_CREDITS = 4;
  localparam int RESET_RELEASE_CYCLES = 2;
  localparam int BIST_MACROS = 5;
  localparam int BIST_FLAGS = ENGINES * BIST_MACROS;
  localparam int MBIST_SETTLE_CYCLES = 8;
  localparam int MBIST_FLAG_DELAY = 8;

  // engine internal: link state of an extent pair
  localparam logic [2:0] LINK_UNWRITTEN = 3'd0;
  localparam logic [2:0] LINK_NEXT = 3'd1;
  localparam logic [2:0] LINK_LAST_EVEN = 3'd2;
  localparam logic [2:0] LINK_LAST_ODD = 3'd3;
  localparam logic [2:0] LINK_TRUNCATED_EVEN = 3'd4;
  localparam logic [2:0] LINK_CANCELLED = 3'd5;

endpackage
