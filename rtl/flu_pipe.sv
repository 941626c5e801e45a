// Lookup pipe partition
module flu_pipe
  import flu_pkg::INDEX_BITS;
  import flu_pkg::ROW_BITS;
  import flu_pkg::REQ_BITS;
  import flu_pkg::KEY_BITS;
  import flu_pkg::PKEY_LSB;
  import flu_pkg::TAG_LSB;
  import flu_pkg::TAG_BITS;
  import flu_pkg::ENTRY_BITS;
  import flu_pkg::ENTRY_DATA_BITS;
  import flu_pkg::PTR_BITS;
  import flu_pkg::STICKY_BIT;
  import flu_pkg::SECRET_BITS;
  import flu_pkg::ACTION_BITS;
  import flu_pkg::RES_BITS;
  import flu_pkg::ACTION_USED_BITS;
  import flu_pkg::PIPE_SCAN_CHAINS;
#(
  parameter int WAYS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [REQ_BITS-1:0]         req_data,
  output logic                        res_valid,
  output logic [RES_BITS-1:0]         res_data,
  input  logic                        upd_valid,
  input  logic [2:0]                  upd_op,
  input  logic [1:0]                  upd_way,
  input  logic [INDEX_BITS-1:0]       upd_index,
  input  logic [ENTRY_BITS-1:0]       upd_data,
  output logic                        upd_rvalid,
  output logic [ENTRY_BITS-1:0]       upd_rdata,
  output logic [1:0]                  upd_rerr,
  output logic                        miss_valid,
  output logic [KEY_BITS-1:0]         miss_key,
  output logic [15:0]                 miss_pkey,
  output logic [35:0]                 miss_index,
  output logic [3:0]                  miss_occupied,
  output logic                        miss_uncorr,
  output logic                        hit_valid,
  output logic [1:0]                  hit_way,
  output logic [INDEX_BITS-1:0]       hit_index,
  output logic                        hit_sticky,
  output logic [3:0]                  err_corr,
  output logic [3:0]                  err_uncorr,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PIPE_SCAN_CHAINS-1:0] scan_in,
  output logic [PIPE_SCAN_CHAINS-1:0] scan_out
);

  logic                                 slot;
  logic                                 sweep_done;
  logic [KEY_BITS-1:0]                  hash_key;
  logic [KEY_BITS-1:0]                  compare_key;
  logic [REQ_BITS-1:0]                  report_request;
  logic                                 stage1_valid;
  logic                                 stage7_valid;
  logic                                 stage9_valid;
  logic [WAYS-1:0][SECRET_BITS-1:0]     secret;
  logic [WAYS-1:0][INDEX_BITS-1:0]      index;
  logic                                 update_phase;
  logic [WAYS-1:0][1:0]                 match_enable;
  logic [1:0]                           action_enable;
  logic                                 update_write;
  logic [ROW_BITS-1:0]                  update_row;
  logic                                 update_bank;
  logic [ENTRY_BITS-1:0]                write_data;
  logic [WAYS-1:0][ENTRY_DATA_BITS-1:0] entry_data;
  logic [WAYS-1:0][7:0]                 entry_check;
  logic [WAYS-1:0]                      entry_corrected;
  logic [WAYS-1:0]                      entry_uncorrectable;
  logic [WAYS-1:0][STICKY_BIT:0]        entry;
  logic                                 hit;
  logic                                 duplicate;
  logic [1:0]                           way;
  logic [PTR_BITS-1:0]                  pointer;
  logic                                 sticky;
  logic [WAYS-1:0]                      occupied;
  logic [WAYS-1:0]                      corrected;
  logic [WAYS-1:0]                      uncorrectable;
  logic                                 action_read;
  logic [ACTION_BITS-1:0]               action;
  logic [WAYS-1:0][INDEX_BITS-1:0]      report_index;
  logic [WAYS-1:0]                      report_occupied;
  logic [WAYS-1:0]                      report_corrected;
  logic [WAYS-1:0]                      report_uncorrectable;

  // Sample the block reset
  // Each pipe samples rst_n in its own register at the same edge as the top, so the reset that gates req_ready and
  // res_valid is local to the partition.
  logic block_rst_n;

  always_ff @(posedge clk) begin
    block_rst_n <= rst_n;
  end

  // Request and slot (stage 0)
  flu_request u_request (
    .clk           (clk),
    .rst_n         (block_rst_n),
    .sweep_done    (sweep_done),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .slot          (slot),
    .hash_key      (hash_key),
    .compare_key   (compare_key),
    .report_request(report_request),
    .stage1_valid  (stage1_valid),
    .stage7_valid  (stage7_valid),
    .stage9_valid  (stage9_valid)
  );

  // Hash (stage 1)
  flu_hash #(
    .WAYS(WAYS)
  ) u_hash (
    .clk   (clk),
    .key   (hash_key),
    .secret(secret),
    .index (index)
  );

  // Match read, bank select and decode (stages 2 to 5)
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [ENTRY_BITS-1:0] word;

    flu_way u_way (
      .clk          (clk),
      .slot         (slot),
      .lookup_valid (stage1_valid),
      .lookup_index (index[w]),
      .update_phase (update_phase),
      .update_enable(match_enable[w]),
      .update_write (update_write),
      .update_row   (update_row),
      .update_bank  (update_bank),
      .update_data  (write_data),
      .word         (word)
    );

    flu_secded_decoder u_decoder (
      .clk          (clk),
      .word         (word),
      .data         (entry_data[w]),
      .check        (entry_check[w]),
      .corrected    (entry_corrected[w]),
      .uncorrectable(entry_uncorrectable[w])
    );

    assign entry[w] = entry_data[w][STICKY_BIT:0];
  end

  // Compare and select (stages 5 to 7)
  flu_compare_select #(
    .WAYS(WAYS)
  ) u_compare_select (
    .clk                (clk),
    .slot               (slot),
    .key                (compare_key),
    .entry              (entry),
    .entry_corrected    (entry_corrected),
    .entry_uncorrectable(entry_uncorrectable),
    .hit                (hit),
    .duplicate          (duplicate),
    .way                (way),
    .pointer            (pointer),
    .sticky             (sticky),
    .occupied           (occupied),
    .corrected          (corrected),
    .uncorrectable      (uncorrectable)
  );

  // Reports (stage 8)
  flu_report #(
    .WAYS(WAYS)
  ) u_report (
    .clk          (clk),
    .rst_n        (block_rst_n),
    .slot         (slot),
    .index        (index),
    .lookup_valid (stage7_valid),
    .hit          (hit),
    .way          (way),
    .sticky       (sticky),
    .occupied     (occupied),
    .corrected    (corrected),
    .uncorrectable(uncorrectable),
    .miss_valid   (miss_valid),
    .miss_index   (report_index),
    .miss_occupied(report_occupied),
    .miss_uncorr  (miss_uncorr),
    .hit_valid    (hit_valid),
    .hit_way      (hit_way),
    .hit_index    (hit_index),
    .hit_sticky   (hit_sticky),
    .err_corr     (report_corrected),
    .err_uncorr   (report_uncorrectable)
  );

  // Leave the ports of missing ways at zero
  assign miss_index = 36'(report_index);
  assign miss_occupied = 4'(report_occupied);
  assign err_corr = 4'(report_corrected);
  assign err_uncorr = 4'(report_uncorrectable);
  assign miss_key = report_request[KEY_BITS-1:0];
  assign miss_pkey = report_request[TAG_LSB-1:PKEY_LSB];

  // Action read and bank select (stages 8 and 9)
  assign action_read = stage7_valid & hit;

  flu_action_table u_action (
    .clk           (clk),
    .slot          (slot),
    .lookup_valid  (action_read),
    .lookup_pointer(pointer),
    .update_phase  (update_phase),
    .update_enable (action_enable),
    .update_write  (update_write),
    .update_row    (update_row),
    .update_bank   (update_bank),
    .update_data   (write_data[ACTION_BITS-1:0]),
    .action        (action)
  );

  // Result (stage 10)
  flu_result #(
    .WAYS(WAYS)
  ) u_result (
    .clk          (clk),
    .rst_n        (block_rst_n),
    .lookup_valid (stage9_valid),
    .hit          (hit),
    .duplicate    (duplicate),
    .corrected    (corrected),
    .uncorrectable(uncorrectable),
    .tag          (report_request[TAG_LSB +: TAG_BITS]),
    .action       (action[ACTION_USED_BITS-1:0]),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // Update bus, secrets and sweep
  flu_update_receiver #(
    .WAYS(WAYS)
  ) u_update_receiver (
    .clk               (clk),
    .rst_n             (block_rst_n),
    .slot              (slot),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid),
    .upd_op            (upd_op),
    .upd_way           (upd_way),
    .upd_index         (upd_index),
    .upd_data          (upd_data),
    .upd_rvalid        (upd_rvalid),
    .upd_rdata         (upd_rdata),
    .upd_rerr          (upd_rerr),
    .sweep_done        (sweep_done),
    .secret            (secret),
    .update_phase      (update_phase),
    .match_enable      (match_enable),
    .action_enable     (action_enable),
    .update_write      (update_write),
    .update_row        (update_row),
    .update_bank       (update_bank),
    .write_data        (write_data),
    .read_data         (entry_data),
    .read_check        (entry_check),
    .read_corrected    (entry_corrected),
    .read_uncorrectable(entry_uncorrectable),
    .read_action       (action)
  );

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
