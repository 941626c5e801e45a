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
  localparam int TAG_BITS = 16;

  // Match entry: 120 data bits and 8 check bits
  localparam int ENTRY_BITS = 128;
  localparam int ENTRY_DATA_BITS = 120;
  localparam int PTR_BITS = 9;
  localparam int PTR_LSB = 96;
  localparam int VALID_BIT = 105;
  localparam int STICKY_BIT = 106;
  localparam int CHECK_LSB = 120;

  // Code position of data bit j: the j-th integer from 3 up that is not a power of two
  function automatic logic [6:0] code_position(int data_bit);
    int position;
    position = data_bit + 3;
    for (int power = 4; power < 128; power = power * 2) begin
      if (position >= power) begin
        position = position + 1;
      end
    end
    return 7'(position);
  endfunction

  // Data bits covered by each check bit.
  // Check bit 7 covers all data and checks 0 to 6, which folds to the data bits of even position weight.
  function automatic logic [ENTRY_DATA_BITS-1:0] check_mask(int check_bit);
    logic [ENTRY_DATA_BITS-1:0] mask;
    logic [6:0] position;
    for (int j = 0; j < ENTRY_DATA_BITS; j++) begin
      position = code_position(j);
      if (check_bit < 7) begin
        mask[j] = position[check_bit];
      end else begin
        mask[j] = ~^position;
      end
    end
    return mask;
  endfunction

  // Hash secret per way
  localparam int SECRET_BITS = KEY_BITS + INDEX_BITS - 1;

  // Action entry and result
  localparam int ACTION_BITS = 64;
  localparam int RES_BITS = 64;
  localparam int VNI_BITS = 24;
  localparam int ENCAP_BITS = 16;
  localparam int FLAG_BITS = 4;
  localparam int ACTION_VNI_LSB = 0;
  localparam int ACTION_ENCAP_LSB = 24;
  localparam int ACTION_FLAGS_LSB = 40;
  localparam int ACTION_USED_BITS = 44;
  localparam int RES_HIT_BIT = 16;
  localparam int RES_DUPLICATE_BIT = 17;
  localparam int RES_CORRECTED_BIT = 18;
  localparam int RES_UNCORRECTABLE_BIT = 19;
  localparam int RES_FLAGS_LSB = 20;
  localparam int RES_VNI_LSB = 24;
  localparam int RES_ENCAP_LSB = 48;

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

  // Update reads: edges from the macro read edge to the start of the upd_rvalid cycle
  localparam int READ_LATENCY = 3;

  // Scan chains
  localparam int PIPE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 16;

endpackage
