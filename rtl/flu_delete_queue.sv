// Aging delete queue
module flu_delete_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot,
  input  logic [4:0]       event_valid,
  input  logic [4:0][10:0] event_entry,
  input  logic [6:0]       candidate_word,
  input  logic [15:0]      candidate_mask,
  output logic             del_valid,
  output logic [10:0]      del_entry,
  input  logic             del_grant
);

  // Offer a delete in the eighth pair after its stamp read, when every lookup that read before it has reported.
  // Ages count the pair ends since the read, and a delete joins the queue at the second.
  localparam logic [2:0] AGE_JOINED = 3'd2;
  localparam logic [2:0] AGE_OFFERED = 3'd7;

  logic [3:0]       rank [16];
  logic [3:0][15:0] pick;
  logic [3:0][15:0] pick_q;
  logic [6:0]       pick_word;
  logic [15:0]      dropped;
  logic [3:0]       incoming_valid;
  logic [3:0][10:0] incoming_entry;
  logic [3:0]       queue_valid;
  logic [3:0][10:0] queue_entry;
  logic [3:0][2:0]  queue_age;
  logic [3:0]       queue_killed;
  logic             granted;
  logic [7:0]       list_valid;
  logic [7:0][10:0] list_entry;
  logic [7:0][2:0]  list_age;
  logic [3:0]       list_before [8];
  logic [3:0][7:0]  list_select;

  // Add counts held as thermometer codes, saturating at four
  function automatic logic [3:0] add_counts(logic [3:0] first, logic [3:0] second);
    logic [4:0] a;
    logic [4:0] b;
    logic [3:0] sum;
    a = {first, 1'b1};
    b = {second, 1'b1};
    for (int count = 1; count <= 4; count++) begin
      sum[count - 1] = 1'b0;
      for (int part = 0; part <= count; part++) begin
        sum[count - 1] = sum[count - 1] | (a[part] & b[count - part]);
      end
    end
    return sum;
  endfunction

  // Rank the candidates of the word, lowest entry first.
  // Counts are summed within each nibble and then across nibbles to keep the chain short.
  always_comb begin
    logic [3:0] offset;
    logic [3:0] running;
    offset = 4'b0000;
    for (int nibble = 0; nibble < 4; nibble++) begin
      running = 4'b0000;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        rank[4 * nibble + bit_index] = add_counts(offset, running);
        running = add_counts(running, {3'b000, candidate_mask[4 * nibble + bit_index]});
      end
      offset = add_counts(offset, running);
    end
  end

  for (genvar column = 0; column < 16; column++) begin : g_pick
    assign pick[0][column] = candidate_mask[column] & ~rank[column][0];
    for (genvar order = 1; order < 4; order++) begin : g_order
      assign pick[order][column] = candidate_mask[column] & rank[column][order - 1] & ~rank[column][order];
    end
  end

  // Hold the first four
  always_ff @(posedge clk) begin
    pick_q <= pick;
    pick_word <= candidate_word;
  end

  // Drop picks hit, written or already queued
  for (genvar column = 0; column < 16; column++) begin : g_drop
    logic [4:0] hit;
    logic [3:0] queued;
    for (genvar source = 0; source < 5; source++) begin : g_source
      assign hit[source] = event_valid[source] & (event_entry[source] == {pick_word, 4'(column)});
    end
    for (genvar position = 0; position < 4; position++) begin : g_queued
      assign queued[position] = queue_valid[position] & (queue_entry[position] == {pick_word, 4'(column)});
    end
    assign dropped[column] = |{hit, queued};
  end

  // Encode the surviving picks
  for (genvar order = 0; order < 4; order++) begin : g_incoming
    logic [3:0] column;
    always_comb begin
      column = '0;
      for (int index = 0; index < 16; index++) begin
        column = column | ({4{pick_q[order][index]}} & 4'(index));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        incoming_valid[order] <= 1'b0;
      end else begin
        incoming_valid[order] <= |(pick_q[order] & ~dropped);
      end
    end

    always_ff @(posedge clk) begin
      incoming_entry[order] <= {pick_word, column};
    end
  end

  // Kill queued deletes on hits and writes
  for (genvar position = 0; position < 4; position++) begin : g_kill
    logic [4:0] hit;
    for (genvar source = 0; source < 5; source++) begin : g_source
      assign hit[source] = event_valid[source] & (event_entry[source] == queue_entry[position]);
    end
    assign queue_killed[position] = |hit;
  end

  // List queued and incoming deletes in order, the granted one left out
  assign list_valid = {incoming_valid, queue_valid[3:1], queue_valid[0] & ~granted};
  assign list_entry = {incoming_entry, queue_entry};

  for (genvar position = 0; position < 4; position++) begin : g_age
    assign list_age[position] = (queue_age[position] == AGE_OFFERED) ? AGE_OFFERED : queue_age[position] + 3'd1;
    assign list_age[position + 4] = AGE_JOINED;
  end

  always_comb begin
    logic [3:0] running;
    running = 4'b0000;
    for (int index = 0; index < 8; index++) begin
      list_before[index] = running;
      running = add_counts(running, {3'b000, list_valid[index]});
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_select
    assign list_select[0][index] = list_valid[index] & ~list_before[index][0];
    for (genvar position = 1; position < 4; position++) begin : g_position
      assign list_select[position][index] = list_valid[index] & list_before[index][position - 1] & ~list_before[index][position];
    end
  end

  // Step the queue.
  // Kills arrive only in lookup slots and new deletes only in update slots, so each slot does one of the two.
  for (genvar position = 0; position < 4; position++) begin : g_queue
    logic [10:0] packed_entry;
    logic [2:0]  packed_age;
    always_comb begin
      packed_entry = '0;
      packed_age = '0;
      for (int index = 0; index < 8; index++) begin
        packed_entry = packed_entry | ({11{list_select[position][index]}} & list_entry[index]);
        packed_age = packed_age | ({3{list_select[position][index]}} & list_age[index]);
      end
    end

    if (position < 3) begin : g_shift
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_valid[position] <= 1'b0;
        end else if (slot) begin
          queue_valid[position] <= |list_select[position];
        end else if (granted) begin
          queue_valid[position] <= queue_valid[position + 1] & ~queue_killed[position + 1];
        end else begin
          queue_valid[position] <= queue_valid[position] & ~queue_killed[position];
        end
      end

      always_ff @(posedge clk) begin
        if (slot) begin
          queue_entry[position] <= packed_entry;
          queue_age[position] <= packed_age;
        end else if (granted) begin
          queue_entry[position] <= queue_entry[position + 1];
          queue_age[position] <= queue_age[position + 1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_valid[position] <= 1'b0;
        end else if (slot) begin
          queue_valid[position] <= |list_select[position];
        end else begin
          queue_valid[position] <= queue_valid[position] & ~queue_killed[position] & ~granted;
        end
      end

      always_ff @(posedge clk) begin
        if (slot) begin
          queue_entry[position] <= packed_entry;
          queue_age[position] <= packed_age;
        end
      end
    end
  end

  // Remove a granted head one cycle later, to keep the grant off the queue logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= del_grant;
    end
  end

  // Offer the head when its hold is over
  assign del_valid = queue_valid[0] & (queue_age[0] == AGE_OFFERED) & ~granted;
  assign del_entry = queue_entry[0];

endmodule
