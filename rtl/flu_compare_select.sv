// Key compare and way select
module flu_compare_select
  import flu_pkg::KEY_BITS;
  import flu_pkg::PTR_BITS;
  import flu_pkg::PTR_LSB;
  import flu_pkg::VALID_BIT;
  import flu_pkg::STICKY_BIT;
#(
  parameter int WAYS = 4
) (
  input  logic                             clk,
  input  logic                             slot,
  input  logic [KEY_BITS-1:0]              key,
  input  logic [WAYS-1:0][STICKY_BIT:0]    entry,
  input  logic [WAYS-1:0]                  entry_corrected,
  input  logic [WAYS-1:0]                  entry_uncorrectable,
  output logic                             hit,
  output logic                             duplicate,
  output logic [1:0]                       way,
  output logic [PTR_BITS-1:0]              pointer,
  output logic                             sticky,
  output logic [WAYS-1:0]                  occupied,
  output logic [WAYS-1:0]                  corrected,
  output logic [WAYS-1:0]                  uncorrectable
);

  logic [WAYS-1:0][STICKY_BIT:0]   entry_q;
  logic [WAYS-1:0]                 entry_corrected_q;
  logic [WAYS-1:0]                 entry_uncorrectable_q;
  logic [WAYS-1:0]                 match;
  logic [WAYS-1:0]                 row_occupied;
  logic [WAYS-1:0][PTR_BITS-1:0]   row_pointer;
  logic [WAYS-1:0]                 row_sticky;
  logic [WAYS-1:0]                 match_q;
  logic [WAYS-1:0]                 occupied_q;
  logic [WAYS-1:0][PTR_BITS-1:0]   pointer_q;
  logic [WAYS-1:0]                 sticky_q;
  logic [WAYS-1:0]                 corrected_q;
  logic [WAYS-1:0]                 uncorrectable_q;
  logic [1:0]                      winner;

  // Register the corrected entries
  always_ff @(posedge clk) begin
    entry_q <= entry;
    entry_corrected_q <= entry_corrected;
    entry_uncorrectable_q <= entry_uncorrectable;
  end

  // Compare keys, never on an uncorrectable row
  for (genvar w = 0; w < WAYS; w++) begin : g_match
    assign match[w] = entry_q[w][VALID_BIT] & ~entry_uncorrectable_q[w] & (entry_q[w][KEY_BITS-1:0] == key);
    assign row_occupied[w] = entry_q[w][VALID_BIT] | entry_uncorrectable_q[w];
    assign row_pointer[w] = entry_q[w][PTR_LSB +: PTR_BITS];
    assign row_sticky[w] = entry_q[w][STICKY_BIT];
  end

  always_ff @(posedge clk) begin
    match_q <= match;
    occupied_q <= row_occupied;
    pointer_q <= row_pointer;
    sticky_q <= row_sticky;
    corrected_q <= entry_corrected_q;
    uncorrectable_q <= entry_uncorrectable_q;
  end

  // Pick the lowest matching way
  always_comb begin
    winner = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (match_q[w]) begin
        winner = 2'(w);
      end
    end
  end

  // Hold the selection for two cycles, for the reports and the action read.
  // It is loaded at the end of update slots only.
  always_ff @(posedge clk) begin
    if (slot) begin
      hit <= |match_q;
      duplicate <= |(match_q & (match_q - 1'b1));
      way <= winner;
      pointer <= pointer_q[winner];
      sticky <= sticky_q[winner];
      occupied <= occupied_q;
      corrected <= corrected_q;
      uncorrectable <= uncorrectable_q;
    end
  end

endmodule
