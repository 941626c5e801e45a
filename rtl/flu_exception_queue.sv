// Exception record queue
module flu_exception_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  // From the update path
  input  logic         exq_push,
  input  logic [127:0] exq_record,
  output logic         exq_full,

  // Consumer
  output logic         exq_valid,
  input  logic         exq_ready,
  output logic [127:0] exq_data
);

  // Seven stored records and the output register give eight places
  localparam int DEPTH = 7;
  localparam logic [2:0] LAST = 3'(DEPTH - 1);

  logic [127:0]     entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [2:0]       write_place;
  logic [2:0]       read_place;
  logic [2:0]       stored;
  logic             load_head;
  logic [2:0]       next_read_place;
  logic [2:0]       stored_kept;
  logic [2:0]       stored_taken;
  logic             arriving;
  logic [127:0]     arriving_record;
  logic [2:0]       queued;
  // The oldest record, kept as a net of its own so that synthesis leaves exq_ready out of the read multiplexer
  (* keep *) logic [127:0] head_record;

  // Count the arriving record as queued.
  // A pushed record spends a cycle in the input register, because the push crosses the die from the update path and
  // missed the entry gates' setup by up to 260 ps in top run 12. Counted with the stored records, it leaves the
  // queue's places, exq_full and the output timing as they were without the register.
  assign queued = stored + {2'd0, arriving};
  assign load_head = (queued != 3'd0) & (~exq_valid | exq_ready);
  assign exq_full = (queued == 3'(DEPTH)) & exq_valid;

  // Prepare both outcomes of a read.
  // exq_ready arrives late in the cycle, so it only selects between values that are ready beforehand.
  assign next_read_place = (read_place == LAST) ? 3'd0 : read_place + 3'd1;
  assign stored_kept = queued;
  assign stored_taken = stored_kept - 3'd1;

  // Take in the pushed record
  always_ff @(posedge clk) begin
    arriving_record <= exq_record;
  end

  // Step the pointers and the stored count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_place <= '0;
      read_place <= '0;
      stored <= '0;
      arriving <= 1'b0;
    end else begin
      arriving <= exq_push;
      if (arriving) begin
        write_place <= (write_place == LAST) ? 3'd0 : write_place + 3'd1;
      end
      if (load_head) begin
        read_place <= next_read_place;
      end
      stored <= load_head ? stored_taken : stored_kept;
    end
  end

  // Write the pushed record
  for (genvar place = 0; place < DEPTH; place++) begin : g_entry
    flu_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (arriving & (write_place == 3'(place))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[place])
    );

    logic [127:0] record;

    always_ff @(posedge entry_clk[place]) begin
      record <= arriving_record;
    end

    assign entry[place] = record;
  end

  // Move the oldest record to the output.
  // The output register is not clock gated, because exq_ready would then have to meet the gate's earlier setup.
  // exq_ready only selects between the kept head record and the register's own value, so its path ends in one
  // multiplexer beside each output register. Merged into the read multiplexer by synthesis, it ran up to the entries
  // and back and missed setup by 131 ps in top run 9.
  // An arriving record that finds no stored one is the oldest. It is written to its entry as well, and both pointers
  // step past it.
  assign head_record = (stored == 3'd0) ? arriving_record : entry[read_place];

  always_ff @(posedge clk) begin
    if (load_head) begin
      exq_data <= head_record;
    end
  end

  // Clear valid from the pin so that it drops in the cycle after the reset is sampled
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      exq_valid <= 1'b0;
    end else begin
      exq_valid <= load_head | (exq_valid & ~exq_ready);
    end
  end

endmodule
