package mre_pkg;

  // formats
  localparam int DESC_WIDTH = 128;
  localparam int NODE_WIDTH = 34;
  localparam int NODE_COUNT = 1024;
  localparam int NODE_INDEX_WIDTH = 10;
  localparam int BUCKET_COUNT = 512;
  localparam int BUCKET_WIDTH = 9;
  localparam int EGRESS_WIDTH = 8;
  localparam int REWRITE_WIDTH = 14;

  // descriptor fields
  localparam int DESC_HEAD_LSB = 0;
  localparam int DESC_BUCKET_LSB = 10;
  localparam int DESC_EGRESS_LSB = 19;
  localparam int DESC_REWRITE_LSB = 27;

  // node fields
  localparam int NODE_NEXT_LSB = 0;
  localparam int NODE_EGRESS_LSB = 10;
  localparam int NODE_REWRITE_LSB = 18;
  localparam int NODE_LAST_BIT = 32;
  localparam int NODE_PARITY_BIT = 33;

  // engine size
  localparam int SLICE_COUNT = 8;
  localparam int PORT_COUNT = 8;
  localparam int LIST_BANK_COUNT = 4;
  localparam int LIST_BANK_DEPTH = 256;
  localparam int MAX_HOPS = 1024;

  // crossbar and handoff
  localparam int XBAR_BUFFER_DEPTH = 5;
  localparam int ENQ_DEPTH = 6;
  localparam int COPY_FIFO_DEPTH = 8;

  // admission scheduler
  localparam int CREDIT_WIDTH = 8;
  localparam int TOKEN_WIDTH = 10;
  localparam int TOKEN_PASS_COST = 256;
  localparam int TOKEN_FULL = 512;
  localparam int WRITE_WAIT_LIMIT = 64;

  // control port
  localparam int CTL_ADDR_WIDTH = 10;
  localparam int CTL_DATA_WIDTH = 32;

  // scan
  localparam int SLICE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 64;
  localparam int SCAN_CHAINS = SLICE_COUNT * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
