// Result stage
module flu_result
  import flu_pkg::TAG_BITS;
  import flu_pkg::RES_BITS;
  import flu_pkg::VNI_BITS;
  import flu_pkg::ENCAP_BITS;
  import flu_pkg::FLAG_BITS;
  import flu_pkg::ACTION_VNI_LSB;
  import flu_pkg::ACTION_ENCAP_LSB;
  import flu_pkg::ACTION_FLAGS_LSB;
  import flu_pkg::ACTION_USED_BITS;
  import flu_pkg::RES_HIT_BIT;
  import flu_pkg::RES_DUPLICATE_BIT;
  import flu_pkg::RES_CORRECTED_BIT;
  import flu_pkg::RES_UNCORRECTABLE_BIT;
  import flu_pkg::RES_FLAGS_LSB;
  import flu_pkg::RES_VNI_LSB;
  import flu_pkg::RES_ENCAP_LSB;
#(
  parameter int WAYS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lookup_valid,
  input  logic                        hit,
  input  logic                        duplicate,
  input  logic [WAYS-1:0]             corrected,
  input  logic [WAYS-1:0]             uncorrectable,
  input  logic [TAG_BITS-1:0]         tag,
  input  logic [ACTION_USED_BITS-1:0] action,
  output logic                        res_valid,
  output logic [RES_BITS-1:0]         res_data
);

  logic                        hit_q;
  logic                        duplicate_q;
  logic                        corrected_q;
  logic                        uncorrectable_q;
  logic                        valid_q;
  logic [ACTION_USED_BITS-1:0] action_kept;

  // Keep the flags beside the action read
  always_ff @(posedge clk) begin
    hit_q <= hit;
    duplicate_q <= duplicate;
    corrected_q <= |corrected;
    uncorrectable_q <= |uncorrectable;
  end

  // Clear the action fields on a miss
  assign action_kept = action & {ACTION_USED_BITS{hit_q}};

  always_ff @(posedge clk) begin
    res_data[TAG_BITS-1:0] <= tag;
    res_data[RES_HIT_BIT] <= hit_q;
    res_data[RES_DUPLICATE_BIT] <= duplicate_q;
    res_data[RES_CORRECTED_BIT] <= corrected_q;
    res_data[RES_UNCORRECTABLE_BIT] <= uncorrectable_q;
    res_data[RES_FLAGS_LSB +: FLAG_BITS] <= action_kept[ACTION_FLAGS_LSB +: FLAG_BITS];
    res_data[RES_VNI_LSB +: VNI_BITS] <= action_kept[ACTION_VNI_LSB +: VNI_BITS];
    res_data[RES_ENCAP_LSB +: ENCAP_BITS] <= action_kept[ACTION_ENCAP_LSB +: ENCAP_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lookup_valid;
    end
  end

  assign res_valid = valid_q & rst_n;

endmodule
