// Aalenian-FLU testbench reference functions
package flu_tb_pkg;

  // Register offsets
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CONTROL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_COMMAND = 16'h00C;
  localparam logic [15:0] REG_COMMAND_STATUS = 16'h010;
  localparam logic [15:0] REG_WDATA0 = 16'h020;
  localparam logic [15:0] REG_RDATA0 = 16'h030;
  localparam logic [15:0] REG_AGE_LIMIT = 16'h040;
  localparam logic [15:0] REG_EPOCH_PERIOD = 16'h044;
  localparam logic [15:0] REG_EPOCH = 16'h048;
  localparam logic [15:0] REG_EXCEPTION_HOLD = 16'h04C;
  localparam logic [15:0] REG_ERROR_CORRECTED = 16'h050;
  localparam logic [15:0] REG_ERROR_UNCORRECTABLE = 16'h054;
  localparam logic [15:0] REG_TABLE_WRITES = 16'h060;
  localparam logic [15:0] REG_INSERTIONS = 16'h064;
  localparam logic [15:0] REG_MISS_DROPS = 16'h068;
  localparam logic [15:0] REG_INSERT_DROPS = 16'h06C;
  localparam logic [15:0] REG_EXCEPTIONS = 16'h070;
  localparam logic [15:0] REG_EXCEPTION_DROPS = 16'h074;
  localparam logic [15:0] REG_AGING_DELETES = 16'h078;
  localparam logic [15:0] REG_ERRORS = 16'h07C;

  localparam logic [31:0] ID_VALUE = 32'h464C5501;

  // Command opcodes
  localparam int OP_WRITE_MATCH = 1;
  localparam int OP_CONDITIONAL_WRITE = 2;
  localparam int OP_RAW_WRITE = 3;
  localparam int OP_READ_MATCH = 4;
  localparam int OP_WRITE_ACTION = 5;
  localparam int OP_READ_ACTION = 6;
  localparam int OP_WRITE_SECRET = 7;
  localparam int OP_WRITE_DEFAULT = 8;
  localparam int OP_READ_DEFAULT = 9;

  // Table sizes and timing
  localparam int WAY_COUNT = 4;
  localparam int ROWS = 512;
  localparam int ACTION_ROWS = 512;
  localparam int VF_COUNT = 256;
  localparam int LATENCY = 10;

  // Scoreboard item numbering
  localparam int ITEM_ACTION = WAY_COUNT * ROWS;
  localparam int ITEM_SECRET = ITEM_ACTION + ACTION_ROWS;
  localparam int ITEM_DEFAULT = ITEM_SECRET + WAY_COUNT;
  localparam int ITEM_COUNT = ITEM_DEFAULT + VF_COUNT;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // SEC-DED code tables
  function automatic logic [6:0][119:0] build_check_masks();
    logic [6:0][119:0] masks;
    int position;
    masks = '0;
    position = 2;
    for (int j = 0; j < 120; j++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      for (int i = 0; i < 7; i++) begin
        if (position[i]) masks[i][j] = 1'b1;
      end
    end
    return masks;
  endfunction

  function automatic logic [127:0][7:0] build_bit_of_position();
    logic [127:0][7:0] table_value;
    int position;
    table_value = {128{8'hFF}};
    position = 2;
    for (int j = 0; j < 120; j++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      table_value[position] = 8'(j);
    end
    return table_value;
  endfunction

  localparam logic [6:0][119:0] CHECK_MASKS = build_check_masks();
  localparam logic [127:0][7:0] BIT_OF_POSITION = build_bit_of_position();

  function automatic logic [6:0] hamming_bits(input logic [119:0] data);
    logic [6:0] check;
    for (int i = 0; i < 7; i++) check[i] = ^(data & CHECK_MASKS[i]);
    return check;
  endfunction

  function automatic logic [127:0] secded_encode(input logic [119:0] data);
    logic [6:0] check;
    check = hamming_bits(data);
    return {(^data) ^ (^check), check, data};
  endfunction

  // Outcome 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_decode(input logic [127:0] word, output logic [119:0] data);
    logic [6:0] syndrome;
    logic [7:0] bit_number;
    syndrome = word[126:120] ^ hamming_bits(word[119:0]);
    data = word[119:0];
    if (^word) begin
      bit_number = BIT_OF_POSITION[syndrome];
      if (bit_number != 8'hFF) data[bit_number] = ~data[bit_number];
      return 1;
    end
    if (syndrome != 0) return 2;
    return 0;
  endfunction

  // Toeplitz hash of one way
  function automatic logic [8:0] toeplitz(input logic [95:0] key, input logic [103:0] secret);
    logic [8:0] index;
    for (int b = 0; b < 9; b++) index[b] = ^(key & secret[b +: 96]);
    return index;
  endfunction

  // Field packing
  function automatic logic [95:0] make_key(input logic [7:0] vf, input logic [31:0] source,
                                           input logic [31:0] destination, input logic [23:0] qp);
    return {qp, destination, source, vf};
  endfunction

  function automatic logic [127:0] make_request(input logic [95:0] key, input logic [15:0] pkey,
                                                input logic [15:0] tag);
    return {tag, pkey, key};
  endfunction

  function automatic logic [119:0] entry_data(input logic [95:0] key, input logic [8:0] pointer,
                                              input logic valid, input logic sticky);
    return {13'd0, sticky, valid, pointer, key};
  endfunction

  function automatic logic [127:0] make_entry(input logic [95:0] key, input logic [8:0] pointer,
                                              input logic valid, input logic sticky);
    return secded_encode(entry_data(key, pointer, valid, sticky));
  endfunction

  function automatic logic [63:0] make_action(input logic [23:0] vni, input logic [15:0] encap,
                                              input logic [3:0] flags, input logic [19:0] spare);
    return {spare, flags, encap, vni};
  endfunction

  function automatic logic [63:0] make_result(input logic [15:0] tag, input logic hit, input logic duplicate,
                                              input logic corrected, input logic uncorrectable,
                                              input logic [63:0] action);
    if (!hit) return {44'd0, uncorrectable, corrected, 1'b0, 1'b0, tag};
    return {action[39:24], action[23:0], action[43:40], uncorrectable, corrected, duplicate, 1'b1, tag};
  endfunction

  function automatic string result_text(input logic [63:0] result);
    return $sformatf("tag %h hit %b dup %b corr %b uncorr %b flags %h vni %h encap %h", result[15:0], result[16],
                     result[17], result[18], result[19], result[23:20], result[47:24], result[63:48]);
  endfunction

  // Keys with chosen indices. The hash is linear in the key, so the indices of all four ways are solved for in
  // key bits 95:8, leaving the VF alone.
  class key_solver;
    logic [103:0] secrets [4];
    int pivot [36];
    logic [35:0] combination [36];
    bit ready;

    function new();
      for (int w = 0; w < 4; w++) secrets[w] = '0;
      for (int r = 0; r < 36; r++) begin
        pivot[r] = 0;
        combination[r] = '0;
      end
      ready = 0;
    endfunction

    function logic [35:0] hash_all(input logic [95:0] key);
      logic [35:0] value;
      for (int w = 0; w < 4; w++) value[w * 9 +: 9] = toeplitz(key, secrets[w]);
      return value;
    endfunction

    function bit build(input logic [103:0] secret0, input logic [103:0] secret1, input logic [103:0] secret2,
                       input logic [103:0] secret3);
      logic [95:0] rows [36];
      logic [95:0] row_swap;
      logic [35:0] combination_swap;
      int rank;
      int found;
      secrets[0] = secret0;
      secrets[1] = secret1;
      secrets[2] = secret2;
      secrets[3] = secret3;
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 9; b++) begin
          rows[w * 9 + b] = secrets[w][b +: 96] & {{88{1'b1}}, 8'h00};
          combination[w * 9 + b] = 36'd1 << (w * 9 + b);
        end
      end
      rank = 0;
      for (int column = 8; column < 96 && rank < 36; column++) begin
        found = -1;
        for (int r = rank; r < 36; r++) begin
          if (found < 0 && rows[r][column]) found = r;
        end
        if (found >= 0) begin
          row_swap = rows[found];
          rows[found] = rows[rank];
          rows[rank] = row_swap;
          combination_swap = combination[found];
          combination[found] = combination[rank];
          combination[rank] = combination_swap;
          for (int r = 0; r < 36; r++) begin
            if (r != rank && rows[r][column]) begin
              rows[r] ^= rows[rank];
              combination[r] ^= combination[rank];
            end
          end
          pivot[rank] = column;
          rank++;
        end
      end
      ready = (rank == 36);
      return ready;
    endfunction

    function logic [95:0] solve_key(input logic [95:0] base, input logic [8:0] index0, input logic [8:0] index1,
                                input logic [8:0] index2, input logic [8:0] index3);
      logic [35:0] residual;
      logic [95:0] key;
      residual = hash_all(base) ^ {index3, index2, index1, index0};
      key = base;
      for (int r = 0; r < 36; r++) begin
        if (^(combination[r] & residual)) key[pivot[r]] = ~key[pivot[r]];
      end
      return key;
    endfunction
  endclass

endpackage
