// VF default-action table
module flu_default_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot,

  input  logic        insert_read,
  input  logic [7:0]  insert_vf,

  input  logic        command_enable,
  input  logic        command_write,
  input  logic [7:0]  command_vf,
  input  logic [31:0] command_wdata,

  output logic [31:0] read_data,
  output logic        sweep_done
);

  logic       sweeping;
  logic [7:0] sweep_row;
  logic [7:0] address;
  logic       enable;
  logic       write;
  logic [31:0] wdata;

  // Initialization sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweeping) begin
      sweeping <= (sweep_row != 8'd255);
      sweep_row <= sweep_row + 8'd1;
    end
  end

  assign sweep_done = ~sweeping;

  // Insertion reads in lookup slots, commands use update slots
  always_comb begin
    if (sweeping) begin
      address = sweep_row;
      enable = 1'b1;
      write = 1'b1;
      wdata = 32'd0;
    end else if (slot) begin
      address = command_vf;
      enable = command_enable;
      write = command_write;
      wdata = command_wdata;
    end else begin
      address = insert_vf;
      enable = insert_read;
      write = 1'b0;
      wdata = command_wdata;
    end
  end

  flu_sram_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (read_data)
  );

endmodule
