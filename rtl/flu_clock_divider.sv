// Configuration clock divider
module flu_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic clk_divided
);

  // Toggle every cycle, held low in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_divided <= 1'b0;
    end else begin
      clk_divided <= ~clk_divided;
    end
  end

endmodule
