// Aalenian-FLU top level
module flu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  output logic         cfg_phase,

  // Pipe 0
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [127:0] req0_data,
  output logic         res0_valid,
  output logic [63:0]  res0_data,

  // Pipe 1
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [127:0] req1_data,
  output logic         res1_valid,
  output logic [63:0]  res1_data,

  // Pipe 2
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [127:0] req2_data,
  output logic         res2_valid,
  output logic [63:0]  res2_data,

  // Pipe 3
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [127:0] req3_data,
  output logic         res3_valid,
  output logic [63:0]  res3_data,

  // Exception queue
  output logic         exq_valid,
  input  logic         exq_ready,
  output logic [127:0] exq_data,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import flu_pkg::*;

  localparam int PIPES = 4;

  // Clocks and resets
  logic clk_divided;
  logic clk_cfg;
  logic rst_q_n;
  logic cfg_reset_n;
  logic cfg_port_enable;
  logic slot;
  logic [7:0] pair;

  // Configuration
  logic insert_enable;
  logic aging_enable;
  logic [7:0] age_limit;
  logic [15:0] epoch_period;
  logic [15:0] exception_hold;
  logic [7:0] epoch;
  logic update_sweep_done;
  logic aging_sweep_done;
  logic init_done;

  // Commands
  logic [127:0] staged_data;
  logic command_start;
  logic [16:0] command_word;
  logic cp_valid;
  logic [3:0] cp_op;
  logic [1:0] cp_way;
  logic [1:0] cp_pipe;
  logic [8:0] cp_index;
  logic [127:0] cp_data;
  logic cp_done;
  logic cp_refused;
  logic [127:0] cp_rdata;
  logic [1:0] cp_rerr;
  logic [4:0] command_status;
  logic [127:0] read_data;

  // Update bus
  logic upd_valid;
  logic [2:0] upd_op;
  logic [1:0] upd_way;
  logic [INDEX_BITS-1:0] upd_index;
  logic [ENTRY_BITS-1:0] upd_data;
  logic [PIPES-1:0] upd_rvalid;
  logic [PIPES-1:0][ENTRY_BITS-1:0] upd_rdata;
  logic [PIPES-1:0][1:0] upd_rerr;

  // Pipe reports
  logic [PIPES-1:0] miss_valid;
  logic [PIPES-1:0][KEY_BITS-1:0] miss_key;
  logic [PIPES-1:0][15:0] miss_pkey;
  logic [PIPES-1:0][WAYS*INDEX_BITS-1:0] miss_index;
  logic [PIPES-1:0][WAYS-1:0] miss_occupied;
  logic [PIPES-1:0] miss_uncorr;
  logic [PIPES-1:0] hit_valid;
  logic [PIPES-1:0][1:0] hit_way;
  logic [PIPES-1:0][INDEX_BITS-1:0] hit_index;
  logic [PIPES-1:0] hit_sticky;
  logic [PIPES-1:0][WAYS-1:0] err_corr;
  logic [PIPES-1:0][WAYS-1:0] err_uncorr;

  // Table writes and deletes
  logic wr_valid;
  logic [1:0] wr_way;
  logic [INDEX_BITS-1:0] wr_index;
  logic [7:0] wr_stamp;
  logic del_valid;
  logic [1:0] del_way;
  logic [INDEX_BITS-1:0] del_index;
  logic del_grant;

  // Exception records
  logic exq_push;
  logic [127:0] exq_record;
  logic exq_full;

  // Events
  logic table_write;
  logic insertion;
  logic [PIPES-1:0] miss_drop;
  logic insert_drop;
  logic exception;
  logic exception_drop;
  logic aging_delete;
  logic [31:0] table_writes;
  logic [31:0] insertions;
  logic [31:0] miss_drops;
  logic [31:0] insert_drops;
  logic [31:0] exceptions;
  logic [31:0] exception_drops;
  logic [31:0] aging_deletes;
  logic [31:0] error_counts;
  logic [13:0] corrected_error;
  logic [13:0] uncorrectable_error;

  // Resets, slot and phase
  flu_reset u_reset (
    .clk            (clk),
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rst_q_n        (rst_q_n),
    .cfg_reset_n    (cfg_reset_n),
    .cfg_port_enable(cfg_port_enable),
    .cfg_phase      (cfg_phase),
    .slot           (slot),
    .pair           (pair)
  );

  // Configuration clock
  flu_clock_divider u_cfg_clock_div (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .clk_divided(clk_divided)
  );

  flu_clock_mux u_cfg_clock_mux (
    .clk        (clk),
    .clk_divided(clk_divided),
    .test_mode  (test_mode),
    .clk_cfg    (clk_cfg)
  );

  // Configuration port
  flu_axi_slave u_axi (
    .clk_cfg              (clk_cfg),
    .cfg_reset_n          (cfg_reset_n),
    .cfg_port_enable      (cfg_port_enable),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .insert_enable        (insert_enable),
    .aging_enable         (aging_enable),
    .age_limit            (age_limit),
    .epoch_period         (epoch_period),
    .exception_hold       (exception_hold),
    .staged_data          (staged_data),
    .command_start        (command_start),
    .command_word         (command_word),
    .command_status       (command_status),
    .read_data            (read_data),
    .init_done            (init_done),
    .epoch                (epoch),
    .corrected_error      (corrected_error),
    .uncorrectable_error  (uncorrectable_error),
    .table_writes         (table_writes),
    .insertions           (insertions),
    .miss_drops           (miss_drops),
    .insert_drops         (insert_drops),
    .exceptions           (exceptions),
    .exception_drops      (exception_drops),
    .aging_deletes        (aging_deletes),
    .error_counts         (error_counts)
  );

  assign init_done = update_sweep_done & aging_sweep_done;

  // Command handoff to the clk domain
  flu_command u_command (
    .clk                  (clk),
    .rst_n                (rst_q_n),
    .scan_en              (scan_en),
    .slot                 (slot),
    .cfg_reset_n          (cfg_reset_n),
    .command_start        (command_start),
    .command_word         (command_word),
    .staged_data          (staged_data),
    .cp_valid             (cp_valid),
    .cp_op                (cp_op),
    .cp_way               (cp_way),
    .cp_pipe              (cp_pipe),
    .cp_index             (cp_index),
    .cp_data              (cp_data),
    .cp_done              (cp_done),
    .cp_refused           (cp_refused),
    .cp_rdata             (cp_rdata),
    .cp_rerr              (cp_rerr),
    .command_status       (command_status),
    .read_data            (read_data)
  );

  // Counters and error latches
  flu_status u_status (
    .clk                (clk),
    .rst_n              (rst_q_n),
    .scan_en            (scan_en),
    .table_write        (table_write),
    .insertion          (insertion),
    .miss_drop          (miss_drop),
    .insert_drop        (insert_drop),
    .exception          (exception),
    .exception_drop     (exception_drop),
    .aging_delete       (aging_delete),
    .err_corr           (err_corr),
    .err_uncorr         (err_uncorr),
    .miss_index         (miss_index),
    .table_writes       (table_writes),
    .insertions         (insertions),
    .miss_drops         (miss_drops),
    .insert_drops       (insert_drops),
    .exceptions         (exceptions),
    .exception_drops    (exception_drops),
    .aging_deletes      (aging_deletes),
    .error_counts       (error_counts),
    .corrected_error    (corrected_error),
    .uncorrectable_error(uncorrectable_error)
  );

  // Exception queue
  flu_exception_queue u_exq (
    .clk       (clk),
    .rst_n     (rst_q_n),
    .rst_pin_n (rst_n),
    .scan_en   (scan_en),
    .exq_push  (exq_push),
    .exq_record(exq_record),
    .exq_full  (exq_full),
    .exq_valid (exq_valid),
    .exq_ready (exq_ready),
    .exq_data  (exq_data)
  );

  // Update arbiter, insertion and control-plane commands
  flu_update u_update (
    .clk           (clk),
    .rst_n         (rst_q_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .pair          (pair),
    .insert_enable (insert_enable),
    .exception_hold(exception_hold),
    .epoch         (epoch),
    .sweep_done    (update_sweep_done),
    .cp_valid      (cp_valid),
    .cp_op         (cp_op),
    .cp_pipe       (cp_pipe),
    .cp_way        (cp_way),
    .cp_index      (cp_index),
    .cp_data       (cp_data),
    .cp_done       (cp_done),
    .cp_refused    (cp_refused),
    .cp_rdata      (cp_rdata),
    .cp_rerr       (cp_rerr),
    .upd_valid     (upd_valid),
    .upd_op        (upd_op),
    .upd_way       (upd_way),
    .upd_index     (upd_index),
    .upd_data      (upd_data),
    .upd_rvalid    (upd_rvalid),
    .upd_rdata     (upd_rdata),
    .upd_rerr      (upd_rerr),
    .miss_valid    (miss_valid),
    .miss_key      (miss_key),
    .miss_pkey     (miss_pkey),
    .miss_index    (miss_index),
    .miss_occupied (miss_occupied),
    .miss_uncorr   (miss_uncorr),
    .wr_valid      (wr_valid),
    .wr_way        (wr_way),
    .wr_index      (wr_index),
    .wr_stamp      (wr_stamp),
    .del_valid     (del_valid),
    .del_way       (del_way),
    .del_index     (del_index),
    .del_grant     (del_grant),
    .exq_push      (exq_push),
    .exq_record    (exq_record),
    .exq_full      (exq_full),
    .table_write   (table_write),
    .insertion     (insertion),
    .miss_drop     (miss_drop),
    .insert_drop   (insert_drop),
    .exception     (exception),
    .exception_drop(exception_drop)
  );

  // Hit coalescer and aging scanner
  flu_aging u_aging (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .slot         (slot),
    .aging_enable (aging_enable),
    .age_limit    (age_limit),
    .epoch_period (epoch_period),
    .epoch        (epoch),
    .sweep_done   (aging_sweep_done),
    .hit_valid    (hit_valid),
    .hit_way      (hit_way),
    .hit_index    (hit_index),
    .hit_sticky   (hit_sticky),
    .wr_valid     (wr_valid),
    .wr_way       (wr_way),
    .wr_index     (wr_index),
    .wr_stamp     (wr_stamp),
    .del_valid    (del_valid),
    .del_way      (del_way),
    .del_index    (del_index),
    .del_grant    (del_grant),
    .aging_delete (aging_delete)
  );

  // Top chain 4p+k runs through the top's own flops, stitched after synthesis, and then through pipe p's chain k.

  // Lookup pipe 0
  flu_pipe u_pipe0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req0_valid),
    .req_ready    (req0_ready),
    .req_data     (req0_data),
    .res_valid    (res0_valid),
    .res_data     (res0_data),
    .upd_valid    (upd_valid),
    .upd_op       (upd_op),
    .upd_way      (upd_way),
    .upd_index    (upd_index),
    .upd_data     (upd_data),
    .upd_rvalid   (upd_rvalid[0]),
    .upd_rdata    (upd_rdata[0]),
    .upd_rerr     (upd_rerr[0]),
    .miss_valid   (miss_valid[0]),
    .miss_key     (miss_key[0]),
    .miss_pkey    (miss_pkey[0]),
    .miss_index   (miss_index[0]),
    .miss_occupied(miss_occupied[0]),
    .miss_uncorr  (miss_uncorr[0]),
    .hit_valid    (hit_valid[0]),
    .hit_way      (hit_way[0]),
    .hit_index    (hit_index[0]),
    .hit_sticky   (hit_sticky[0]),
    .err_corr     (err_corr[0]),
    .err_uncorr   (err_uncorr[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  // Lookup pipe 1
  flu_pipe u_pipe1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req1_valid),
    .req_ready    (req1_ready),
    .req_data     (req1_data),
    .res_valid    (res1_valid),
    .res_data     (res1_data),
    .upd_valid    (upd_valid),
    .upd_op       (upd_op),
    .upd_way      (upd_way),
    .upd_index    (upd_index),
    .upd_data     (upd_data),
    .upd_rvalid   (upd_rvalid[1]),
    .upd_rdata    (upd_rdata[1]),
    .upd_rerr     (upd_rerr[1]),
    .miss_valid   (miss_valid[1]),
    .miss_key     (miss_key[1]),
    .miss_pkey    (miss_pkey[1]),
    .miss_index   (miss_index[1]),
    .miss_occupied(miss_occupied[1]),
    .miss_uncorr  (miss_uncorr[1]),
    .hit_valid    (hit_valid[1]),
    .hit_way      (hit_way[1]),
    .hit_index    (hit_index[1]),
    .hit_sticky   (hit_sticky[1]),
    .err_corr     (err_corr[1]),
    .err_uncorr   (err_uncorr[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  // Lookup pipe 2
  flu_pipe u_pipe2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req2_valid),
    .req_ready    (req2_ready),
    .req_data     (req2_data),
    .res_valid    (res2_valid),
    .res_data     (res2_data),
    .upd_valid    (upd_valid),
    .upd_op       (upd_op),
    .upd_way      (upd_way),
    .upd_index    (upd_index),
    .upd_data     (upd_data),
    .upd_rvalid   (upd_rvalid[2]),
    .upd_rdata    (upd_rdata[2]),
    .upd_rerr     (upd_rerr[2]),
    .miss_valid   (miss_valid[2]),
    .miss_key     (miss_key[2]),
    .miss_pkey    (miss_pkey[2]),
    .miss_index   (miss_index[2]),
    .miss_occupied(miss_occupied[2]),
    .miss_uncorr  (miss_uncorr[2]),
    .hit_valid    (hit_valid[2]),
    .hit_way      (hit_way[2]),
    .hit_index    (hit_index[2]),
    .hit_sticky   (hit_sticky[2]),
    .err_corr     (err_corr[2]),
    .err_uncorr   (err_uncorr[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  // Lookup pipe 3
  flu_pipe u_pipe3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req3_valid),
    .req_ready    (req3_ready),
    .req_data     (req3_data),
    .res_valid    (res3_valid),
    .res_data     (res3_data),
    .upd_valid    (upd_valid),
    .upd_op       (upd_op),
    .upd_way      (upd_way),
    .upd_index    (upd_index),
    .upd_data     (upd_data),
    .upd_rvalid   (upd_rvalid[3]),
    .upd_rdata    (upd_rdata[3]),
    .upd_rerr     (upd_rerr[3]),
    .miss_valid   (miss_valid[3]),
    .miss_key     (miss_key[3]),
    .miss_pkey    (miss_pkey[3]),
    .miss_index   (miss_index[3]),
    .miss_occupied(miss_occupied[3]),
    .miss_uncorr  (miss_uncorr[3]),
    .hit_valid    (hit_valid[3]),
    .hit_way      (hit_way[3]),
    .hit_index    (hit_index[3]),
    .hit_sticky   (hit_sticky[3]),
    .err_corr     (err_corr[3]),
    .err_uncorr   (err_uncorr[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

endmodule
