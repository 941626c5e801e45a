// AXI4-Lite slave and configuration registers
module flu_axi_slave (
  input  logic         clk_cfg,
  input  logic         cfg_reset_n,
  input  logic         cfg_port_enable,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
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
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Configuration
  output logic         insert_enable,
  output logic         aging_enable,
  output logic [7:0]   age_limit,
  output logic [15:0]  epoch_period,
  output logic [15:0]  exception_hold,

  // Command
  output logic [127:0] staged_data,
  output logic         command_start,
  output logic [16:0]  command_word,
  input  logic [4:0]   command_status,
  input  logic [127:0] read_data,

  // Status
  input  logic         init_done,
  input  logic [7:0]   epoch,
  input  logic [13:0]  corrected_error,
  input  logic [13:0]  uncorrectable_error,
  input  logic [31:0]  table_writes,
  input  logic [31:0]  insertions,
  input  logic [31:0]  miss_drops,
  input  logic [31:0]  insert_drops,
  input  logic [31:0]  exceptions,
  input  logic [31:0]  exception_drops,
  input  logic [31:0]  aging_deletes,
  input  logic [31:0]  error_counts
);

  // Register word offsets
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CONTROL = 5'd1;
  localparam logic [4:0] WORD_STATUS = 5'd2;
  localparam logic [4:0] WORD_COMMAND = 5'd3;
  localparam logic [4:0] WORD_COMMAND_STATUS = 5'd4;
  localparam logic [4:0] WORD_WDATA0 = 5'd8;
  localparam logic [4:0] WORD_WDATA1 = 5'd9;
  localparam logic [4:0] WORD_WDATA2 = 5'd10;
  localparam logic [4:0] WORD_WDATA3 = 5'd11;
  localparam logic [4:0] WORD_RDATA0 = 5'd12;
  localparam logic [4:0] WORD_RDATA1 = 5'd13;
  localparam logic [4:0] WORD_RDATA2 = 5'd14;
  localparam logic [4:0] WORD_RDATA3 = 5'd15;
  localparam logic [4:0] WORD_AGE_LIMIT = 5'd16;
  localparam logic [4:0] WORD_EPOCH_PERIOD = 5'd17;
  localparam logic [4:0] WORD_EPOCH = 5'd18;
  localparam logic [4:0] WORD_EXCEPTION_HOLD = 5'd19;
  localparam logic [4:0] WORD_ERROR_CORRECTED = 5'd20;
  localparam logic [4:0] WORD_ERROR_UNCORRECTABLE = 5'd21;
  localparam logic [4:0] WORD_TABLE_WRITES = 5'd24;
  localparam logic [4:0] WORD_INSERTIONS = 5'd25;
  localparam logic [4:0] WORD_MISS_DROPS = 5'd26;
  localparam logic [4:0] WORD_INSERT_DROPS = 5'd27;
  localparam logic [4:0] WORD_EXCEPTIONS = 5'd28;
  localparam logic [4:0] WORD_EXCEPTION_DROPS = 5'd29;
  localparam logic [4:0] WORD_AGING_DELETES = 5'd30;
  localparam logic [4:0] WORD_ERRORS = 5'd31;

  localparam logic [31:0] BLOCK_ID = 32'h464C_5501;
  localparam logic [3:0] LAST_OPCODE = 4'd9;

  logic        aw_full;
  logic        aw_mapped;
  logic [4:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_pending;
  logic        ar_full;
  logic        ar_mapped;
  logic [4:0]  ar_word;
  logic        r_pending;
  logic        command_pending;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_fire;
  logic [31:0] write_select;
  logic        opcode_valid;
  logic [31:0] read_value;

  // Place valid, pipe, way and index in the error register layout
  function automatic logic [31:0] error_location(input logic [13:0] error);
    return {error[13], 17'd0, error[12:9], 1'b0, error[8:0]};
  endfunction

  // Gate the handshake outputs while the domain is in reset
  assign s_axi_awready = cfg_port_enable & ~aw_full & ~b_pending;
  assign s_axi_wready = cfg_port_enable & ~w_full & ~b_pending;
  assign s_axi_bvalid = cfg_port_enable & b_pending;
  assign s_axi_arready = cfg_port_enable & ~ar_full & ~r_pending;
  assign s_axi_rvalid = cfg_port_enable & r_pending;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // Hold the write address
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      aw_full <= 1'b0;
    end else if (aw_take) begin
      aw_full <= 1'b1;
    end else if (write_fire) begin
      aw_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_take) begin
      aw_mapped <= (s_axi_awaddr[15:7] == '0);
      aw_word <= s_axi_awaddr[6:2];
    end
  end

  // Hold the write data
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      w_full <= 1'b0;
    end else if (w_take) begin
      w_full <= 1'b1;
    end else if (write_fire) begin
      w_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // Write once both halves are held
  assign write_fire = aw_full & w_full;

  always_comb begin
    write_select = '0;
    write_select[aw_word] = write_fire & aw_mapped;
  end

  // Raise the write response
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      b_pending <= 1'b0;
    end else if (write_fire) begin
      b_pending <= 1'b1;
    end else if (s_axi_bready) begin
      b_pending <= 1'b0;
    end
  end

  // Write the control register
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      insert_enable <= 1'b0;
      aging_enable <= 1'b0;
    end else if (write_select[WORD_CONTROL] && w_strb[0]) begin
      insert_enable <= w_data[0];
      aging_enable <= w_data[1];
    end
  end

  // Write the staging word, byte by byte
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      staged_data <= '0;
    end else begin
      for (int word = 0; word < 4; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_select[int'(WORD_WDATA0) + word] && w_strb[lane]) begin
            staged_data[32 * word + 8 * lane +: 8] <= w_data[8 * lane +: 8];
          end
        end
      end
    end
  end

  // Write the aging and exception settings
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      age_limit <= 8'd254;
    end else if (write_select[WORD_AGE_LIMIT] && w_strb[0]) begin
      age_limit <= w_data[7:0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      epoch_period <= 16'd1;
      exception_hold <= 16'd1024;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (write_select[WORD_EPOCH_PERIOD] && w_strb[lane]) begin
          epoch_period[8 * lane +: 8] <= w_data[8 * lane +: 8];
        end
        if (write_select[WORD_EXCEPTION_HOLD] && w_strb[lane]) begin
          exception_hold[8 * lane +: 8] <= w_data[8 * lane +: 8];
        end
      end
    end
  end

  // Start a command for one clk_cfg cycle.
  // The clk domain copies the command from the write data register, which holds until the response is taken.
  assign opcode_valid = (w_data[3:0] != 4'd0) && (w_data[3:0] <= LAST_OPCODE);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= write_select[WORD_COMMAND] & opcode_valid & ~command_status[0];
    end
  end

  assign command_start = cfg_reset_n & command_pending;
  assign command_word = w_data[16:0];

  // Hold the read address
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      ar_full <= 1'b0;
    end else begin
      ar_full <= ar_take;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (ar_take) begin
      ar_mapped <= (s_axi_araddr[15:7] == '0);
      ar_word <= s_axi_araddr[6:2];
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (ar_word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CONTROL: read_value[1:0] = {aging_enable, insert_enable};
      WORD_STATUS: read_value[1:0] = {command_status[0], init_done};
      WORD_COMMAND_STATUS: read_value[4:0] = command_status;
      WORD_WDATA0: read_value = staged_data[31:0];
      WORD_WDATA1: read_value = staged_data[63:32];
      WORD_WDATA2: read_value = staged_data[95:64];
      WORD_WDATA3: read_value = staged_data[127:96];
      WORD_RDATA0: read_value = read_data[31:0];
      WORD_RDATA1: read_value = read_data[63:32];
      WORD_RDATA2: read_value = read_data[95:64];
      WORD_RDATA3: read_value = read_data[127:96];
      WORD_AGE_LIMIT: read_value[7:0] = age_limit;
      WORD_EPOCH_PERIOD: read_value[15:0] = epoch_period;
      WORD_EPOCH: read_value[7:0] = epoch;
      WORD_EXCEPTION_HOLD: read_value[15:0] = exception_hold;
      WORD_ERROR_CORRECTED: read_value = error_location(corrected_error);
      WORD_ERROR_UNCORRECTABLE: read_value = error_location(uncorrectable_error);
      WORD_TABLE_WRITES: read_value = table_writes;
      WORD_INSERTIONS: read_value = insertions;
      WORD_MISS_DROPS: read_value = miss_drops;
      WORD_INSERT_DROPS: read_value = insert_drops;
      WORD_EXCEPTIONS: read_value = exceptions;
      WORD_EXCEPTION_DROPS: read_value = exception_drops;
      WORD_AGING_DELETES: read_value = aging_deletes;
      WORD_ERRORS: read_value = error_counts;
      default: read_value = '0;
    endcase
    if (!ar_mapped) begin
      read_value = '0;
    end
  end

  // Return the read data
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      r_pending <= 1'b0;
    end else if (ar_full) begin
      r_pending <= 1'b1;
    end else if (s_axi_rready) begin
      r_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (ar_full) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
