// Control-plane command sequencer
module flu_command_sequencer
  import flu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         slot,
  input  logic                         sweep_done,

  input  logic                         cp_valid,
  input  logic [3:0]                   cp_op,
  input  logic [1:0]                   cp_pipe,
  input  logic [1:0]                   cp_way,
  input  logic [INDEX_BITS-1:0]        cp_index,
  input  logic [ENTRY_BITS-1:0]        cp_data,
  output logic                         cp_done,
  output logic                         cp_refused,
  output logic [ENTRY_BITS-1:0]        cp_rdata,
  output logic [1:0]                   cp_rerr,

  input  logic [3:0]                   upd_rvalid,
  input  logic [3:0][ENTRY_BITS-1:0]   upd_rdata,
  input  logic [3:0][1:0]              upd_rerr,

  input  logic                         upd_valid,
  input  logic [2:0]                   upd_op,
  input  logic [1:0]                   upd_way,
  input  logic [INDEX_BITS-1:0]        upd_index,

  output logic                         request,
  output logic [2:0]                   request_op,
  output logic [ENTRY_BITS-1:0]        request_data,
  input  logic                         grant,

  output logic                         default_enable,
  output logic                         default_write,
  input  logic [31:0]                  default_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    SLOT,
    WRITTEN,
    READ_WAIT,
    COND_WRITE,
    DEFAULT_ACCESS,
    DEFAULT_READ
  } state_t;

  localparam logic [3:0] OP_WRITE_MATCH = 4'd1;
  localparam logic [3:0] OP_COND_WRITE = 4'd2;
  localparam logic [3:0] OP_RAW_WRITE = 4'd3;
  localparam logic [3:0] OP_READ_MATCH = 4'd4;
  localparam logic [3:0] OP_WRITE_ACTION = 4'd5;
  localparam logic [3:0] OP_READ_ACTION = 4'd6;
  localparam logic [3:0] OP_WRITE_SECRET = 4'd7;
  localparam logic [3:0] OP_WRITE_DEFAULT = 4'd8;
  localparam logic [3:0] OP_READ_DEFAULT = 4'd9;
  localparam int READ_GROUPS = 8;
  localparam int GROUP_BITS = ENTRY_BITS / READ_GROUPS;

  state_t                state;
  logic [3:0]            op;
  logic                  start;
  logic                  bus_op;
  logic                  default_op;
  logic                  unknown_op;
  logic                  read_op;
  logic                  conditional;
  logic                  encoded;
  logic [1:0]            read_pipe;
  logic [1:0]            read_pipe_q;
  logic [READ_GROUPS-1:0][1:0] read_select;
  logic                  read_back;
  (* keep *) logic       read_strobe;
  (* keep *) logic       read_pending;
  (* keep *) logic       other_done;
  logic                  row_usable;
  logic [1:0]            read_error;
  logic                  conflict;
  logic                  refuse;
  logic                  same_row;
  logic [7:0]            check;
  logic [7:0]            check_q;
  logic [ENTRY_BITS-1:0] read_entry;

  // Start a command
  assign bus_op = (cp_op != 4'd0) & (cp_op < OP_WRITE_DEFAULT);
  assign default_op = (cp_op == OP_WRITE_DEFAULT) | (cp_op == OP_READ_DEFAULT);
  assign unknown_op = ~bus_op & ~default_op;
  assign start = (state == IDLE) & cp_valid & sweep_done;
  assign read_pipe = (cp_op == OP_COND_WRITE) ? 2'd0 : cp_pipe;

  // Check bits of the staged entry
  flu_secded_encoder u_encoder (
    .data  ({13'd0, cp_data[STICKY_BIT:0]}),
    .check (check)
  );

  // Copy the opcode, pipe and check bits to cut the decode from the read and bus paths
  always_ff @(posedge clk) begin
    if (start) begin
      op <= cp_op;
      read_pipe_q <= read_pipe;
      check_q <= check;
    end
  end

  assign conditional = (op == OP_COND_WRITE);
  assign encoded = (op == OP_WRITE_MATCH) | conditional;
  assign read_op = (op == OP_READ_MATCH) | (op == OP_READ_ACTION);

  // Entry for the update bus
  assign request = (state == SLOT) | ((state == COND_WRITE) & ~refuse);

  always_comb begin
    case (op)
      OP_WRITE_MATCH: request_op = UPD_WRITE_MATCH;
      OP_RAW_WRITE: request_op = UPD_WRITE_MATCH;
      OP_READ_MATCH: request_op = UPD_READ_MATCH;
      OP_WRITE_ACTION: request_op = UPD_WRITE_ACTION;
      OP_READ_ACTION: request_op = UPD_READ_ACTION;
      OP_WRITE_SECRET: request_op = UPD_WRITE_SECRET;
      default: request_op = (state == COND_WRITE) ? UPD_WRITE_MATCH : UPD_READ_MATCH;
    endcase
  end

  assign request_data = encoded ? {check_q, 13'd0, cp_data[STICKY_BIT:0]} : cp_data;

  // Pipe select for each group of 16 read data bits
  // One register drove all 97 select loads across the strip and missed setup by 21 ps on top run 16, so each group
  // has its own copy. Kept, because synthesis merges equal registers.
  for (genvar group = 0; group < READ_GROUPS; group++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      if (start) begin
        read_select[group] <= read_pipe;
      end
    end

    logic [3:0][GROUP_BITS-1:0] group_rdata;
    for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
      assign group_rdata[pipe] = upd_rdata[pipe][group*GROUP_BITS +: GROUP_BITS];
    end

    assign read_entry[group*GROUP_BITS +: GROUP_BITS] = group_rdata[read_select[group]];
  end

  // Read strobe of the addressed pipe
  assign read_strobe = upd_rvalid[read_pipe_q];
  assign read_back = (state == READ_WAIT) & read_strobe;

  // Accept a conditional write on an empty readable row of pipe 0 or on the same key
  always_ff @(posedge clk) begin
    if (read_back) begin
      row_usable <= ~upd_rerr[0][1] & (~upd_rdata[0][VALID_BIT] | (upd_rdata[0][KEY_BITS-1:0] == cp_data[KEY_BITS-1:0]));
      read_error <= upd_rerr[0];
    end
  end

  // Watch for match writes to the row between the read and the write
  assign same_row = upd_valid & (upd_op == UPD_WRITE_MATCH) & (upd_way == cp_way) & (upd_index == cp_index);

  always_ff @(posedge clk) begin
    if (start) begin
      conflict <= 1'b0;
    end else if (~slot & same_row & ((state == READ_WAIT) | (state == COND_WRITE))) begin
      conflict <= 1'b1;
    end
  end

  assign refuse = ~row_usable | conflict;

  // Sequence the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        SLOT: begin
          if (grant & (read_op | conditional)) begin
            state <= READ_WAIT;
          end else if (grant) begin
            state <= WRITTEN;
          end
        end
        WRITTEN: begin
          if (slot) begin
            state <= IDLE;
          end
        end
        READ_WAIT: begin
          if (read_back & conditional) begin
            state <= COND_WRITE;
          end else if (read_back) begin
            state <= IDLE;
          end
        end
        COND_WRITE: begin
          if (refuse) begin
            state <= IDLE;
          end else if (grant) begin
            state <= WRITTEN;
          end
        end
        DEFAULT_ACCESS: begin
          if (slot & (op == OP_READ_DEFAULT)) begin
            state <= DEFAULT_READ;
          end else if (slot) begin
            state <= IDLE;
          end
        end
        DEFAULT_READ: begin
          state <= IDLE;
        end
        default: begin
          if (start & bus_op) begin
            state <= SLOT;
          end else if (start & default_op) begin
            state <= DEFAULT_ACCESS;
          end
        end
      endcase
    end
  end

  // Default table in update slots
  assign default_enable = (state == DEFAULT_ACCESS);
  assign default_write = (op == OP_WRITE_DEFAULT);

  // Completion
  // The read strobe comes late from a partition and feeds the enables of the top's read clock gates, whose clock
  // arrives early. The kept nets make synthesis put the strobe in the last two gates of that cone.
  always_comb begin
    case (state)
      WRITTEN: other_done = slot;
      READ_WAIT: other_done = 1'b0;
      COND_WRITE: other_done = refuse;
      DEFAULT_ACCESS: other_done = slot & default_write;
      DEFAULT_READ: other_done = 1'b1;
      default: other_done = start & unknown_op;
    endcase
  end

  assign read_pending = (state == READ_WAIT) & ~conditional;
  assign cp_done = other_done | (read_pending & read_strobe);

  assign cp_refused = (state == COND_WRITE) & refuse;
  assign cp_rdata = (state == DEFAULT_READ) ? {96'd0, default_rdata} : read_entry;

  // Error bits of a match read, held for a conditional write until it completes
  always_comb begin
    if (op == OP_READ_MATCH) begin
      cp_rerr = upd_rerr[read_pipe_q];
    end else if (conditional) begin
      cp_rerr = read_error;
    end else begin
      cp_rerr = 2'b00;
    end
  end

endmodule
