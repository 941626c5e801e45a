// Pending-key filter
module flu_key_filter
  import flu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                slot,
  input  logic [7:0]          pair,
  input  logic [15:0]         exception_hold,
  output logic                hold_set,

  input  logic [KEY_BITS-1:0] probe_key,
  output logic                key_hit,

  input  logic [1:0]          pending,
  input  logic                take_insert,
  input  logic                take_held
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0]               held;
  logic [DEPTH-1:0][KEY_BITS-1:0] entry_key;
  logic [DEPTH-1:0]               expiring;
  logic [DEPTH-1:0]               staying;
  logic [DEPTH-1:0]               key_match_q;
  logic [DEPTH-1:0][DEPTH-1:0]    older;
  logic [DEPTH-1:0]               oldest;
  logic [DEPTH-1:0]               first_free;
  logic [DEPTH-1:0]               oldest_q;
  logic [DEPTH-1:0]               first_free_q;
  logic [DEPTH-1:0]               target;
  logic [DEPTH-1:0]               evict;
  logic [DEPTH-1:0]               entry_clk;
  logic [4:0]                     staying_count;
  logic                           full_q;
  logic [7:0]                     pair_high;
  logic [15:0]                    now;
  logic [15:0]                    next_pair;
  logic [15:0]                    hold;
  logic                           hold_one;
  logic [15:0]                    deadline;
  logic                           push;

  // Pair count wide enough for the hold time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_high <= 8'd0;
    end else if (slot & (pair == 8'hFF)) begin
      pair_high <= pair_high + 8'd1;
    end
  end

  assign now = {pair_high, pair};
  assign next_pair = now + 16'd1;

  // Copy the hold time, which comes from the slower configuration clock
  always_ff @(posedge clk) begin
    hold <= exception_hold;
  end

  assign hold_set = (hold != 16'd0);
  assign hold_one = (hold == 16'd1);
  assign deadline = now + hold;

  // Compare the probe in the lookup slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      key_match_q[i] <= held[i] & (entry_key[i] == probe_key);
    end
  end

  assign key_hit = |key_match_q;

  // Entries, each freed at the end of the pair its hold ends in
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [KEY_BITS-1:0] key_q;
    logic [15:0]         deadline_q;
    logic                expiring_q;

    flu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & target[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      key_q <= probe_key;
      deadline_q <= deadline;
    end

    // Find the expiry one pair ahead, so that every choice below starts from registers
    always_ff @(posedge clk) begin
      if (push & target[i]) begin
        expiring_q <= hold_one;
      end else if (slot) begin
        expiring_q <= held[i] & (deadline_q == next_pair);
      end
    end

    assign entry_key[i] = key_q;
    assign expiring[i] = expiring_q;
  end

  assign staying = held & ~expiring;

  // Pending insertions share the 16 entries, so the oldest held key makes room
  always_comb begin
    staying_count = 5'd0;
    for (int i = 0; i < DEPTH; i++) begin
      staying_count = staying_count + {4'd0, staying[i]};
    end
  end

  // Oldest staying key, by the age matrix
  for (genvar i = 0; i < DEPTH; i++) begin : g_oldest
    logic [DEPTH-1:0] younger_or_gone;

    for (genvar j = 0; j < DEPTH; j++) begin : g_other
      assign younger_or_gone[j] = (i == j) | older[i][j] | ~staying[j];
    end

    assign oldest[i] = staying[i] & (&younger_or_gone);
  end

  always_comb begin
    first_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!staying[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  // Choose in the lookup slot
  always_ff @(posedge clk) begin
    full_q <= ({1'b0, staying_count} + {4'd0, pending}) >= 6'd16;
    oldest_q <= oldest;
    first_free_q <= first_free;
  end

  // Take, evict and free at the end of the update slot
  assign push = slot & take_held;
  assign evict = oldest_q & {DEPTH{slot & (take_insert | take_held) & full_q}};
  assign target = full_q ? oldest_q : first_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (slot) begin
      held <= (staying & ~evict) | (target & {DEPTH{push}});
    end
  end

  // A new key is younger than every other
  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    for (genvar j = 0; j < DEPTH; j++) begin : g_other
      if (i < j) begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (push & target[j]) begin
            older_q <= 1'b1;
          end else if (push & target[i]) begin
            older_q <= 1'b0;
          end
        end

        assign older[i][j] = older_q;
        assign older[j][i] = ~older_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

endmodule
