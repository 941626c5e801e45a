// Update bus receiver, hash secrets and initialization sweep
module flu_update_receiver
  import flu_pkg::INDEX_BITS;
  import flu_pkg::ROW_BITS;
  import flu_pkg::ENTRY_BITS;
  import flu_pkg::ENTRY_DATA_BITS;
  import flu_pkg::SECRET_BITS;
  import flu_pkg::ACTION_BITS;
  import flu_pkg::UPD_WRITE_MATCH;
  import flu_pkg::UPD_WRITE_ACTION;
  import flu_pkg::UPD_WRITE_SECRET;
  import flu_pkg::UPD_READ_MATCH;
  import flu_pkg::UPD_READ_ACTION;
#(
  parameter int WAYS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 slot,
  input  logic                                 scan_en,
  input  logic                                 upd_valid,
  input  logic [2:0]                           upd_op,
  input  logic [1:0]                           upd_way,
  input  logic [INDEX_BITS-1:0]                upd_index,
  input  logic [ENTRY_BITS-1:0]                upd_data,
  output logic                                 upd_rvalid,
  output logic [ENTRY_BITS-1:0]                upd_rdata,
  output logic [1:0]                           upd_rerr,
  output logic                                 sweep_done,
  output logic [WAYS-1:0][SECRET_BITS-1:0]     secret,
  output logic                                 update_phase,
  output logic [WAYS-1:0][1:0]                 match_enable,
  output logic [1:0]                           action_enable,
  output logic                                 update_write,
  output logic [ROW_BITS-1:0]                  update_row,
  output logic                                 update_bank,
  output logic [ENTRY_BITS-1:0]                write_data,
  input  logic [WAYS-1:0][ENTRY_DATA_BITS-1:0] read_data,
  input  logic [WAYS-1:0][7:0]                 read_check,
  input  logic [WAYS-1:0]                      read_corrected,
  input  logic [WAYS-1:0]                      read_uncorrectable,
  input  logic [ACTION_BITS-1:0]               read_action
);

  logic [ROW_BITS:0]       sweep_count;
  logic                    sweeping;
  logic                    sample;
  logic                    command_clk;
  logic                    command_valid;
  logic [2:0]              command_op;
  logic [1:0]              command_way;
  logic [INDEX_BITS-1:0]   command_index;
  logic [ENTRY_BITS-1:0]   command_data;
  logic                    match_access;
  logic                    action_access;
  logic                    secret_write;
  logic [2:0]              read_valid;
  logic [1:0]              read_match;
  logic [1:0][1:0]         read_way;
  logic [ACTION_BITS-1:0]  action_q;
  logic [ENTRY_BITS-1:0]   match_word;
  logic [1:0]              match_error;

  // Sweep every row once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (!sweep_count[ROW_BITS]) begin
      sweep_count <= sweep_count + 1'b1;
    end
  end

  assign sweep_done = sweep_count[ROW_BITS];
  assign sweeping = ~sweep_done;

  // Sample the bus at the end of lookup slots, once the sweep is over
  assign sample = ~slot & upd_valid & sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= sample;
    end
  end

  flu_clock_gate u_command_gate (
    .clk      (clk),
    .enable   (sample),
    .scan_en  (scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= upd_op;
    command_way <= upd_way;
    command_index <= upd_index;
    command_data <= upd_data;
  end

  // Load a secret straight from the bus.
  // A lookup taken at this edge hashes in the next cycle and must see the write of its own pair.
  assign secret_write = sample & (upd_op == UPD_WRITE_SECRET);

  for (genvar w = 0; w < WAYS; w++) begin : g_secret
    logic                   secret_load;
    logic                   secret_clk;
    logic [SECRET_BITS-1:0] value;

    assign secret_load = (secret_write & (upd_way == 2'(w))) | ~rst_n;

    flu_clock_gate u_secret_gate (
      .clk      (clk),
      .enable   (secret_load),
      .scan_en  (scan_en),
      .gated_clk(secret_clk)
    );

    always_ff @(posedge secret_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= upd_data[SECRET_BITS-1:0];
      end
    end

    assign secret[w] = value;
  end

  // Drive the macros in the update slot, or in every cycle of the sweep
  assign match_access = command_valid & (command_op == UPD_WRITE_MATCH | command_op == UPD_READ_MATCH);
  assign action_access = command_valid & (command_op == UPD_WRITE_ACTION | command_op == UPD_READ_ACTION);

  for (genvar w = 0; w < WAYS; w++) begin : g_enable
    assign match_enable[w][0] = sweeping | (match_access & (command_way == 2'(w)) & ~command_index[ROW_BITS]);
    assign match_enable[w][1] = sweeping | (match_access & (command_way == 2'(w)) & command_index[ROW_BITS]);
  end

  assign action_enable[0] = sweeping | (action_access & ~command_index[ROW_BITS]);
  assign action_enable[1] = sweeping | (action_access & command_index[ROW_BITS]);

  assign update_phase = slot | sweeping;
  assign update_write = sweeping | (command_valid & (command_op == UPD_WRITE_MATCH | command_op == UPD_WRITE_ACTION));
  assign update_row = sweeping ? sweep_count[ROW_BITS-1:0] : command_index[ROW_BITS-1:0];
  assign update_bank = command_index[ROW_BITS];
  assign write_data = command_data & {ENTRY_BITS{sweep_done}};

  // Follow each read to the return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], command_valid & (command_op == UPD_READ_MATCH | command_op == UPD_READ_ACTION)};
    end
  end

  // Take the way and operation one cycle late, while the command register still holds them
  always_ff @(posedge clk) begin
    read_match <= {read_match[0], command_op == UPD_READ_MATCH};
    read_way <= {read_way[0], command_way};
  end

  // Delay the action word to the match data's cycle.
  // Lookups reload the action register one cycle after an update read.
  always_ff @(posedge clk) begin
    action_q <= read_action;
  end

  // Select the way that was read
  always_comb begin
    match_word = '0;
    match_error = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (read_way[1] == 2'(w)) begin
        match_word = {read_check[w], read_data[w]};
        match_error = {read_uncorrectable[w], read_corrected[w]};
      end
    end
  end

  // Return the read data
  always_ff @(posedge clk) begin
    if (read_match[1]) begin
      upd_rdata <= match_word;
      upd_rerr <= match_error;
    end else begin
      upd_rdata <= {{(ENTRY_BITS - ACTION_BITS){1'b0}}, action_q};
      upd_rerr <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_rvalid <= 1'b0;
    end else begin
      upd_rvalid <= read_valid[2];
    end
  end

endmodule
