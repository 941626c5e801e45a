// Table update path
module flu_update
  import flu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              slot,
  input  logic [7:0]                        pair,
  input  logic [7:0]                        epoch,

  input  logic                              insert_enable,
  input  logic [15:0]                       exception_hold,
  output logic                              sweep_done,

  input  logic                              cp_valid,
  input  logic [3:0]                        cp_op,
  input  logic [1:0]                        cp_pipe,
  input  logic [1:0]                        cp_way,
  input  logic [INDEX_BITS-1:0]             cp_index,
  input  logic [ENTRY_BITS-1:0]             cp_data,
  output logic                              cp_done,
  output logic                              cp_refused,
  output logic [ENTRY_BITS-1:0]             cp_rdata,
  output logic [1:0]                        cp_rerr,

  output logic                              upd_valid,
  output logic [2:0]                        upd_op,
  output logic [1:0]                        upd_way,
  output logic [INDEX_BITS-1:0]             upd_index,
  output logic [ENTRY_BITS-1:0]             upd_data,
  input  logic [3:0]                        upd_rvalid,
  input  logic [3:0][ENTRY_BITS-1:0]        upd_rdata,
  input  logic [3:0][1:0]                   upd_rerr,

  input  logic [3:0]                        miss_valid,
  input  logic [3:0][KEY_BITS-1:0]          miss_key,
  input  logic [3:0][15:0]                  miss_pkey,
  input  logic [3:0][WAYS*INDEX_BITS-1:0]   miss_index,
  input  logic [3:0][WAYS-1:0]              miss_occupied,
  input  logic [3:0]                        miss_uncorr,

  output logic                              wr_valid,
  output logic [1:0]                        wr_way,
  output logic [INDEX_BITS-1:0]             wr_index,
  output logic [7:0]                        wr_stamp,

  input  logic                              del_valid,
  input  logic [1:0]                        del_way,
  input  logic [INDEX_BITS-1:0]             del_index,
  output logic                              del_grant,

  input  logic                              exq_full,
  output logic                              exq_push,
  output logic [127:0]                      exq_record,

  output logic                              table_write,
  output logic                              insertion,
  output logic [3:0]                        miss_drop,
  output logic                              insert_drop,
  output logic                              exception,
  output logic                              exception_drop
);

  logic                       command_request;
  logic [2:0]                 command_op;
  logic [ENTRY_BITS-1:0]      command_data;
  logic                       command_grant;
  logic                       default_enable;
  logic                       default_write;
  logic [31:0]                default_rdata;

  logic                       pick_enable;
  logic                       winner_valid;
  logic [KEY_BITS-1:0]        winner_key;
  logic [15:0]                winner_pkey;
  logic [WAYS*INDEX_BITS-1:0] winner_index;
  logic [WAYS-1:0]            winner_occupied;
  logic                       winner_uncorr;
  logic [7:0]                 winner_read_pair;
  logic [1:0]                 winner_pipe;

  logic                       history_stale;
  logic                       history_key_hit;
  logic [WAYS-1:0]            history_row_hit;
  logic                       filter_key_hit;
  logic                       filter_hold_set;
  logic [1:0]                 filter_pending;
  logic                       filter_take_insert;
  logic                       filter_take_held;
  logic                       default_read;

  logic                       insert_request;
  logic [1:0]                 insert_way;
  logic [INDEX_BITS-1:0]      insert_index;
  logic [ENTRY_BITS-1:0]      insert_entry;
  logic                       insert_grant;

  logic                       record_write;
  logic [1:0]                 record_way;
  logic [INDEX_BITS-1:0]      record_index;
  logic [ENTRY_BITS-1:0]      record_entry;

  // Control-plane commands
  flu_command_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot           (slot),
    .sweep_done     (sweep_done),
    .cp_valid       (cp_valid),
    .cp_op          (cp_op),
    .cp_pipe        (cp_pipe),
    .cp_way         (cp_way),
    .cp_index       (cp_index),
    .cp_data        (cp_data),
    .cp_done        (cp_done),
    .cp_refused     (cp_refused),
    .cp_rdata       (cp_rdata),
    .cp_rerr        (cp_rerr),
    .upd_rvalid     (upd_rvalid),
    .upd_rdata      (upd_rdata),
    .upd_rerr       (upd_rerr),
    .upd_valid      (upd_valid),
    .upd_op         (upd_op),
    .upd_way        (upd_way),
    .upd_index      (upd_index),
    .request        (command_request),
    .request_op     (command_op),
    .request_data   (command_data),
    .grant          (command_grant),
    .default_enable (default_enable),
    .default_write  (default_write),
    .default_rdata  (default_rdata)
  );

  // Default actions
  flu_default_table u_default (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot           (slot),
    .insert_read    (default_read),
    .insert_vf      (winner_key[7:0]),
    .command_enable (default_enable),
    .command_write  (default_write),
    .command_vf     (cp_index[7:0]),
    .command_wdata  (cp_data[31:0]),
    .read_data      (default_rdata),
    .sweep_done     (sweep_done)
  );

  // Miss buffers and arbitration
  flu_miss_arbiter u_miss (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot             (slot),
    .pair             (pair),
    .miss_valid       (miss_valid),
    .miss_key         (miss_key),
    .miss_pkey        (miss_pkey),
    .miss_index       (miss_index),
    .miss_occupied    (miss_occupied),
    .miss_uncorr      (miss_uncorr),
    .pick_enable      (pick_enable),
    .winner_valid     (winner_valid),
    .winner_key       (winner_key),
    .winner_pkey      (winner_pkey),
    .winner_index     (winner_index),
    .winner_occupied  (winner_occupied),
    .winner_uncorr    (winner_uncorr),
    .winner_read_pair (winner_read_pair),
    .winner_pipe      (winner_pipe),
    .miss_drop        (miss_drop)
  );

  // Recent writes and pending keys
  flu_write_history u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot            (slot),
    .pair            (pair),
    .record_write    (record_write),
    .record_way      (record_way),
    .record_index    (record_index),
    .record_key      (record_entry[KEY_BITS-1:0]),
    .record_valid    (record_entry[VALID_BIT]),
    .probe_key       (winner_key),
    .probe_index     (winner_index),
    .probe_read_pair (winner_read_pair),
    .stale           (history_stale),
    .key_hit         (history_key_hit),
    .row_hit         (history_row_hit)
  );

  flu_key_filter u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .pair           (pair),
    .exception_hold (exception_hold),
    .hold_set       (filter_hold_set),
    .probe_key      (winner_key),
    .key_hit        (filter_key_hit),
    .pending        (filter_pending),
    .take_insert    (filter_take_insert),
    .take_held      (filter_take_held)
  );

  // Insertion
  flu_insertion u_insertion (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slot              (slot),
    .pair              (pair),
    .insert_enable     (insert_enable),
    .winner_valid      (winner_valid),
    .winner_key        (winner_key),
    .winner_pkey       (winner_pkey),
    .winner_index      (winner_index),
    .winner_occupied   (winner_occupied),
    .winner_uncorr     (winner_uncorr),
    .winner_read_pair  (winner_read_pair),
    .winner_pipe       (winner_pipe),
    .pick_enable       (pick_enable),
    .history_stale     (history_stale),
    .history_key_hit   (history_key_hit),
    .history_row_hit   (history_row_hit),
    .filter_key_hit    (filter_key_hit),
    .filter_hold_set   (filter_hold_set),
    .filter_pending    (filter_pending),
    .filter_take_insert(filter_take_insert),
    .filter_take_held  (filter_take_held),
    .default_read      (default_read),
    .default_pointer   (default_rdata[PTR_BITS-1:0]),
    .upd_valid         (upd_valid),
    .upd_op            (upd_op),
    .upd_way           (upd_way),
    .upd_index         (upd_index),
    .upd_data          (upd_data),
    .insert_request    (insert_request),
    .insert_way        (insert_way),
    .insert_index      (insert_index),
    .insert_entry      (insert_entry),
    .insert_grant      (insert_grant),
    .exq_full          (exq_full),
    .exq_push          (exq_push),
    .exq_record        (exq_record),
    .exception         (exception),
    .exception_drop    (exception_drop),
    .insert_drop       (insert_drop)
  );

  // Update slot and bus
  flu_update_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot            (slot),
    .epoch           (epoch),
    .command_request (command_request),
    .command_op      (command_op),
    .command_way     (cp_way),
    .command_index   (cp_index),
    .command_data    (command_data),
    .command_grant   (command_grant),
    .insert_request  (insert_request),
    .insert_way      (insert_way),
    .insert_index    (insert_index),
    .insert_entry    (insert_entry),
    .insert_grant    (insert_grant),
    .del_valid       (del_valid),
    .del_way         (del_way),
    .del_index       (del_index),
    .del_grant       (del_grant),
    .record_write    (record_write),
    .record_way      (record_way),
    .record_index    (record_index),
    .record_entry    (record_entry),
    .upd_valid       (upd_valid),
    .upd_op          (upd_op),
    .upd_way         (upd_way),
    .upd_index       (upd_index),
    .upd_data        (upd_data),
    .wr_valid        (wr_valid),
    .wr_way          (wr_way),
    .wr_index        (wr_index),
    .wr_stamp        (wr_stamp),
    .table_write     (table_write),
    .insertion       (insertion)
  );

endmodule
