// Aalenian-FLU shared parameters
package flu_pkg;

  // Table geometry
  localparam int WAYS = 4;
  localparam int INDEX_BITS = 9;
  localparam int ROW_BITS = 8;
  localparam int ENTRIES = WAYS * (1 << INDEX_BITS);

  // Request fields
  localparam int REQ_BITS = 128;
  localparam int KEY_BITS = 96;
  localparam int VF_LSB = 0;
  localparam int SRC_LSB = 8;
  localparam int DST_LSB = 40;
  localparam int QP_LSB = 72;
  localparam int PKEY_LSB = 96;
  localparam int TAG_LSB = 112;

  // Match entry: 120 data bits and 8 check bits
  localparam int ENTRY_BITS = 128;
  localparam int ENTRY_DATA_BITS = 120;
  localparam int PTR_BITS = 9;
  localparam int PTR_LSB = 96;
  localparam int VALID_BIT = 105;
  localparam int STICKY_BIT = 106;
  localparam int CHECK_LSB = 120;

  // Hash secret per way
  localparam int SECRET_BITS = KEY_BITS + INDEX_BITS - 1;

  // Action entry and result
  localparam int ACTION_BITS = 64;
  localparam int RES_BITS = 64;

  // Update bus operations
  localparam logic [2:0] UPD_NOP = 3'd0;
  localparam logic [2:0] UPD_WRITE_MATCH = 3'd1;
  localparam logic [2:0] UPD_WRITE_ACTION = 3'd2;
  localparam logic [2:0] UPD_WRITE_SECRET = 3'd3;
  localparam logic [2:0] UPD_READ_MATCH = 3'd4;
  localparam logic [2:0] UPD_READ_ACTION = 3'd5;

  // Pipe timing, in clk cycles
  localparam int RESULT_LATENCY = 10;
  localparam int REPORT_DELAY = 6;

  // Scan chains
  localparam int PIPE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 16;

endpackage
