// Hit report registers and write log
module flu_hit_coalescer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot,
  input  logic [3:0]       hit_valid,
  input  logic [3:0][1:0]  hit_way,
  input  logic [3:0][8:0]  hit_index,
  input  logic [3:0]       hit_sticky,
  input  logic             wr_valid,
  input  logic [1:0]       wr_way,
  input  logic [8:0]       wr_index,
  output logic [3:0]       report_valid,
  output logic [3:0][10:0] report_entry,
  output logic             written_valid,
  output logic [10:0]      written_entry,
  output logic [1:0]       set_valid,
  output logic [1:0][10:0] set_entry
);

  logic [3:0]       report_sticky;
  logic [3:0]       log_valid;
  logic [3:0][10:0] log_entry;
  logic [1:0]       check_valid;
  logic [1:0][10:0] check_entry;
  logic [1:0]       check_written;

  // Capture the reports of the update slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
    end else if (slot) begin
      report_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      report_sticky <= hit_sticky;
      for (int pipe = 0; pipe < 4; pipe++) begin
        report_entry[pipe] <= {hit_way[pipe], hit_index[pipe]};
      end
    end
  end

  // Log the rows written in the last four pairs.
  // A report that arrives in pair P read the table in pair P - 3, so every write it must see lies in this window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= '0;
    end else if (slot) begin
      log_valid <= {log_valid[2:0], wr_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      log_entry <= {log_entry[2:0], wr_way, wr_index};
    end
  end

  assign written_valid = log_valid[0];
  assign written_entry = log_entry[0];

  // Check pipes 0 and 1, then pipes 2 and 3
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      check_valid[port] = slot ? report_valid[port + 2] & ~report_sticky[port + 2] : report_valid[port] & ~report_sticky[port];
      check_entry[port] = slot ? report_entry[port + 2] : report_entry[port];
    end
  end

  // Drop hits on rows written since the read
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      check_written[port] = 1'b0;
      for (int age = 0; age < 4; age++) begin
        check_written[port] = check_written[port] | (log_valid[age] & (log_entry[age] == check_entry[port]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= '0;
    end else begin
      set_valid <= check_valid & ~check_written;
    end
  end

  always_ff @(posedge clk) begin
    set_entry <= check_entry;
  end

endmodule
