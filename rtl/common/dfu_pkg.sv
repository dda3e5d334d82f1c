package dfu_pkg;

  // Query fields
  localparam int QUERY_WIDTH = 96;
  localparam int RAY_ID_WIDTH = 24;
  localparam int HEAP_INDEX_WIDTH = 32;
  localparam int INSTANCE_INDEX_WIDTH = 32;
  localparam int RAY_MASK_WIDTH = 8;

  localparam int RAY_ID_LSB = 0;
  localparam int HEAP_INDEX_LSB = 24;
  localparam int INSTANCE_INDEX_LSB = 56;
  localparam int RAY_MASK_LSB = 88;

  // Lines and banks
  localparam int LINE_WIDTH = 42;
  localparam int BANK_COUNT = 4;
  localparam int BANK_SET_WIDTH = 8;
  localparam int BANK_TAG_WIDTH = 32;
  localparam int BANK_TAG_WORD_WIDTH = 34;

  // Descriptors
  localparam int DESC_WIDTH = 64;
  localparam int DESC_COUNT_WIDTH = 22;
  localparam int DESC_INDEX_WIDTH = 8;
  localparam int DESC_TAG_WIDTH = 24;
  localparam int DESC_TAG_WORD_WIDTH = 32;

  // Records and results
  localparam int RECORD_WIDTH = 512;
  localparam int RECORD_MASK_LSB = 480;
  localparam int STATUS_WIDTH = 8;
  localparam int RESULT_WIDTH = RECORD_WIDTH + RAY_ID_WIDTH + STATUS_WIDTH;
  localparam int STATUS_VISIBLE_BIT = 0;
  localparam int STATUS_FAULT_BIT = 1;

  // Reorder buffer
  localparam int SLOT_COUNT = 64;
  localparam int SLOT_WIDTH = 6;

  // Bank request operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // L2 link
  localparam int FETCH_TAG_WIDTH = 6;
  localparam logic [5:0] DESC_FETCH_TAG_BASE = 6'h38;
  localparam int L2_REQ_WIDTH = FETCH_TAG_WIDTH + LINE_WIDTH;
  localparam int FILL_BEAT_WIDTH = 256;
  localparam int FILL_ENTRIES = 4;
  localparam int FILL_INDEX_WIDTH = 2;
  localparam int FILL_BEAT_CREDITS = 2 * FILL_ENTRIES;
  localparam int L2_REQ_CREDITS = 8;
  localparam int L2_REQ_QUEUE_DEPTH = 8;
  localparam int LINK_DELAY = 16;

  // Init sweep of the tag SRAMs
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_MARGIN = 4;

  // Scan chains at the top
  localparam int SCAN_CHAINS = 8;

  // APB register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_HEAP_BASE_LO = 12'h008;
  localparam logic [11:0] ADDR_HEAP_BASE_HI = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_QUERY_COUNT = 12'h020;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h024;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h028;
  localparam logic [11:0] ADDR_MISS_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_DESC_MISS_COUNT = 12'h030;
  localparam logic [11:0] ADDR_FAULT_COUNT = 12'h034;
  localparam logic [31:0] DFU_ID = 32'h4446_5501;
  localparam int COUNTER_COUNT = 6;

endpackage
