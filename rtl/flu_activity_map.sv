// Hit activity map, one bit per entry
module flu_activity_map (
  input  logic             clk,
  input  logic [1:0]       set_valid,
  input  logic [1:0][10:0] set_entry,
  input  logic             scan_clear,
  input  logic [6:0]       scan_word,
  output logic [15:0]      scan_activity
);

  logic [127:0] first_row;
  logic [127:0] second_row;
  logic [15:0]  first_column;
  logic [15:0]  second_column;
  logic [127:0] scan_row;
  logic [127:0] keep_row;
  logic [15:0]  activity [128];
  logic [15:0]  scan_bits;

  // Decode the two hits
  for (genvar word = 0; word < 128; word++) begin : g_row
    assign first_row[word] = set_valid[0] & (set_entry[0][10:4] == word);
    assign second_row[word] = set_valid[1] & (set_entry[1][10:4] == word);
  end

  for (genvar column = 0; column < 16; column++) begin : g_column
    assign first_column[column] = set_entry[0][3:0] == column;
    assign second_column[column] = set_entry[1][3:0] == column;
  end

  // Decode the scanned word a cycle ahead.
  // The word is held for at least one cycle before each clearing edge and clears never come back to back, so the
  // registered decode is always current when it is used.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 128; word++) begin
      scan_row[word] <= scan_word == 7'(word);
    end
  end

  assign keep_row = ~({128{scan_clear}} & scan_row);

  // Set and clear the bits.
  // A hit that lands on the edge that clears its word stays set, so it is folded in on the next sweep.
  for (genvar word = 0; word < 128; word++) begin : g_word
    for (genvar column = 0; column < 16; column++) begin : g_bit
      always_ff @(posedge clk) begin
        activity[word][column] <= (first_row[word] & first_column[column])
                                | (second_row[word] & second_column[column])
                                | (activity[word][column] & keep_row[word]);
      end
    end
  end

  // Select the scanned word
  always_comb begin
    scan_bits = '0;
    for (int word = 0; word < 128; word++) begin
      scan_bits = scan_bits | (activity[word] & {16{scan_row[word]}});
    end
  end

  // Sample it as it is cleared
  always_ff @(posedge clk) begin
    if (scan_clear) begin
      scan_activity <= scan_bits;
    end
  end

endmodule
