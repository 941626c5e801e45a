// Miss, hit and error reports
module flu_report
  import flu_pkg::INDEX_BITS;
#(
  parameter int WAYS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            slot,
  input  logic [WAYS-1:0][INDEX_BITS-1:0] index,
  input  logic                            lookup_valid,
  input  logic                            hit,
  input  logic [1:0]                      way,
  input  logic                            sticky,
  input  logic [WAYS-1:0]                 occupied,
  input  logic [WAYS-1:0]                 corrected,
  input  logic [WAYS-1:0]                 uncorrectable,
  output logic                            miss_valid,
  output logic [WAYS-1:0][INDEX_BITS-1:0] miss_index,
  output logic [WAYS-1:0]                 miss_occupied,
  output logic                            miss_uncorr,
  output logic                            hit_valid,
  output logic [1:0]                      hit_way,
  output logic [INDEX_BITS-1:0]           hit_index,
  output logic                            hit_sticky,
  output logic [WAYS-1:0]                 err_corr,
  output logic [WAYS-1:0]                 err_uncorr
);

  logic [1:0][WAYS-1:0][INDEX_BITS-1:0] index_q;

  // Carry the indices at the end of update slots
  always_ff @(posedge clk) begin
    if (slot) begin
      index_q[0] <= index;
      index_q[1] <= index_q[0];
      miss_index <= index_q[1];
    end
  end

  // Raise the report flags for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      hit_valid <= 1'b0;
      err_corr <= '0;
      err_uncorr <= '0;
    end else begin
      miss_valid <= lookup_valid & ~hit;
      hit_valid <= lookup_valid & hit;
      err_corr <= corrected & {WAYS{lookup_valid}};
      err_uncorr <= uncorrectable & {WAYS{lookup_valid}};
    end
  end

  // Register the report fields
  always_ff @(posedge clk) begin
    miss_occupied <= occupied;
    miss_uncorr <= |uncorrectable;
    hit_way <= way;
    hit_index <= miss_index[way];
    hit_sticky <= sticky;
  end

endmodule
