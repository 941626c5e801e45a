// Update-slot arbiter and update bus register
module flu_update_arbiter
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  slot,
  input  logic [7:0]            epoch,

  input  logic                  command_request,
  input  logic [2:0]            command_op,
  input  logic [1:0]            command_way,
  input  logic [INDEX_BITS-1:0] command_index,
  input  logic [ENTRY_BITS-1:0] command_data,
  output logic                  command_grant,

  input  logic                  insert_request,
  input  logic [1:0]            insert_way,
  input  logic [INDEX_BITS-1:0] insert_index,
  input  logic [ENTRY_BITS-1:0] insert_entry,
  output logic                  insert_grant,

  input  logic                  del_valid,
  input  logic [1:0]            del_way,
  input  logic [INDEX_BITS-1:0] del_index,
  output logic                  del_grant,

  output logic                  record_write,
  output logic [1:0]            record_way,
  output logic [INDEX_BITS-1:0] record_index,
  output logic [ENTRY_BITS-1:0] record_entry,

  output logic                  upd_valid,
  output logic [2:0]            upd_op,
  output logic [1:0]            upd_way,
  output logic [INDEX_BITS-1:0] upd_index,
  output logic [ENTRY_BITS-1:0] upd_data,

  output logic                  wr_valid,
  output logic [1:0]            wr_way,
  output logic [INDEX_BITS-1:0] wr_index,
  output logic [7:0]            wr_stamp,
  output logic                  table_write,
  output logic                  insertion
);

  logic                  del_row_written;
  logic                  granted;
  logic [2:0]            next_op;
  logic [1:0]            next_way;
  logic [INDEX_BITS-1:0] next_index;
  logic [ENTRY_BITS-1:0] next_data;
  logic                  bus_clk;
  logic                  from_insert;

  // Hold back a delete of the row written in this pair, because its write event reaches the aging unit only now
  assign del_row_written = upd_valid & (upd_op == UPD_WRITE_MATCH) & (upd_way == del_way) & (upd_index == del_index);

  // Priority: control plane, insertion, aging delete
  assign command_grant = slot & command_request;
  assign insert_grant = slot & insert_request & ~command_request;
  assign del_grant = slot & del_valid & ~del_row_written & ~command_request & ~insert_request;
  assign granted = command_grant | insert_grant | del_grant;

  // Select the next bus word, a delete writes the all-zero entry
  always_comb begin
    if (command_request) begin
      next_op = command_op;
      next_way = command_way;
      next_index = command_index;
      next_data = command_data;
    end else if (insert_request) begin
      next_op = UPD_WRITE_MATCH;
      next_way = insert_way;
      next_index = insert_index;
      next_data = insert_entry;
    end else begin
      next_op = UPD_WRITE_MATCH;
      next_way = del_way;
      next_index = del_index;
      next_data = '0;
    end
  end

  // Report the write to the history
  assign record_write = granted & (next_op == UPD_WRITE_MATCH);
  assign record_way = next_way;
  assign record_index = next_index;
  assign record_entry = next_data;

  // Load the bus at the end of the update slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else if (slot) begin
      upd_valid <= granted;
    end
  end

  flu_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (granted),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    upd_op <= next_op;
    upd_way <= next_way;
    upd_index <= next_index;
    upd_data <= next_data;
    from_insert <= insert_grant;
  end

  // Match writes reach the macros at the end of the next update slot
  assign wr_valid = slot & upd_valid & (upd_op == UPD_WRITE_MATCH);
  assign wr_way = upd_way;
  assign wr_index = upd_index;
  assign wr_stamp = (upd_data[VALID_BIT] & ~upd_data[STICKY_BIT]) ? epoch : 8'd0;
  assign table_write = wr_valid;
  assign insertion = wr_valid & from_insert;

endmodule
