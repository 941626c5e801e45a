// Match table way: two banks and the bank select
module flu_way
  import flu_pkg::*;
(
  input  logic                  clk,
  input  logic                  slot,
  input  logic                  lookup_valid,
  input  logic [INDEX_BITS-1:0] lookup_index,
  input  logic                  update_phase,
  input  logic [1:0]            update_enable,
  input  logic                  update_write,
  input  logic [ROW_BITS-1:0]   update_row,
  input  logic                  update_bank,
  input  logic [ENTRY_BITS-1:0] update_data,
  output logic [ENTRY_BITS-1:0] word
);

  logic [1:0]                 lookup_enable;
  logic [1:0]                 bank_enable;
  logic [ROW_BITS-1:0]        row;
  logic [1:0][ENTRY_BITS-1:0] bank_data;
  logic                       read_bank;

  // Enable only the addressed bank
  assign lookup_enable[0] = lookup_valid & ~lookup_index[ROW_BITS];
  assign lookup_enable[1] = lookup_valid & lookup_index[ROW_BITS];

  // Give the macros to the update side in update slots and during the sweep
  assign bank_enable = update_phase ? update_enable : lookup_enable;
  assign row = update_phase ? update_row : lookup_index[ROW_BITS-1:0];

  flu_sram_256x128 u_bank0 (
    .clk    (clk),
    .ce_in  (bank_enable[0]),
    .we_in  (update_write),
    .addr_in(row),
    .wd_in  (update_data),
    .rd_out (bank_data[0])
  );

  flu_sram_256x128 u_bank1 (
    .clk    (clk),
    .ce_in  (bank_enable[1]),
    .we_in  (update_write),
    .addr_in(row),
    .wd_in  (update_data),
    .rd_out (bank_data[1])
  );

  // Select the bank read at the last edge.
  // Lookup reads land in update slots and update reads in lookup slots, and each index is still held then.
  assign read_bank = slot ? lookup_index[ROW_BITS] : update_bank;

  always_ff @(posedge clk) begin
    word <= bank_data[read_bank];
  end

endmodule
