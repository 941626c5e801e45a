// Match-table write history
module flu_write_history
  import flu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          slot,
  input  logic [7:0]                    pair,

  input  logic                          record_write,
  input  logic [1:0]                    record_way,
  input  logic [INDEX_BITS-1:0]         record_index,
  input  logic [KEY_BITS-1:0]           record_key,
  input  logic                          record_valid,

  input  logic [KEY_BITS-1:0]           probe_key,
  input  logic [WAYS*INDEX_BITS-1:0]    probe_index,
  input  logic [7:0]                    probe_read_pair,

  output logic                          stale,
  output logic                          key_hit,
  output logic [WAYS-1:0]               row_hit
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0]                     written;
  logic [DEPTH-1:0]                     entry_valid;
  logic [DEPTH-1:0][1:0]                entry_way;
  logic [DEPTH-1:0][INDEX_BITS-1:0]     entry_index;
  logic [DEPTH-1:0][KEY_BITS-1:0]       entry_key;
  logic [DEPTH-1:0]                     load;
  logic [DEPTH-1:0]                     entry_clk;
  logic [3:0]                           target;
  logic [7:0]                           age;
  logic [DEPTH-1:0]                     window;
  logic [DEPTH-1:0]                     key_match;
  logic [DEPTH-1:0]                     row_match;
  logic [DEPTH-1:0]                     window_q;
  logic [DEPTH-1:0]                     key_match_q;
  logic [DEPTH-1:0]                     row_match_q;
  logic                                 stale_q;

  // Record the next pair's write in its ring slot
  assign target = pair[3:0] + 4'd1;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                  valid_q;
    logic [1:0]            way_q;
    logic [INDEX_BITS-1:0] index_q;
    logic [KEY_BITS-1:0]   key_q;

    assign load[k] = slot & record_write & (target == 4'(k));

    flu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      valid_q <= record_valid;
      way_q <= record_way;
      index_q <= record_index;
      key_q <= record_key;
    end

    assign entry_valid[k] = valid_q;
    assign entry_way[k] = way_q;
    assign entry_index[k] = index_q;
    assign entry_key[k] = key_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (slot) begin
      written[target] <= record_write;
    end
  end

  // Slots written from the read pair on
  assign age = pair - probe_read_pair;

  for (genvar k = 0; k < DEPTH; k++) begin : g_window
    logic [3:0] distance;

    assign distance = pair[3:0] - 4'(k);
    assign window[k] = written[k] & (distance <= age[3:0]);
  end

  // Compare the probe with every slot, a row only with the probe's row of the same way
  for (genvar k = 0; k < DEPTH; k++) begin : g_compare
    assign key_match[k] = entry_valid[k] & (entry_key[k] == probe_key);
    assign row_match[k] = (entry_index[k] == probe_index[entry_way[k]*INDEX_BITS +: INDEX_BITS]);
  end

  always_ff @(posedge clk) begin
    window_q <= window;
    key_match_q <= key_match;
    row_match_q <= row_match;
    stale_q <= (age[7:4] != 4'd0);
  end

  // Reduce in the update slot
  assign stale = stale_q;
  assign key_hit = |(key_match_q & window_q);

  for (genvar w = 0; w < WAYS; w++) begin : g_row_hit
    logic [DEPTH-1:0] in_way;

    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      assign in_way[k] = (entry_way[k] == 2'(w));
    end

    assign row_hit[w] = |(row_match_q & window_q & in_way);
  end

endmodule
