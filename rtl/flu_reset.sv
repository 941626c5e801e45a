// Reset, slot and phase registers
module flu_reset (
  input  logic       clk,
  input  logic       clk_cfg,
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  output logic       rst_q_n,
  output logic       cfg_reset_n,
  output logic       cfg_port_enable,
  output logic       cfg_phase,
  output logic       slot,
  output logic [7:0] pair
);

  logic [3:0] cfg_hold_n;
  logic       cfg_rst_q_n;

  // Sample the block reset
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // Hold the clk_cfg domain in reset over its first two rising edges after the release.
  // The stages clear straight from the pin so that the AXI outputs drop in the cycle after the edge that samples it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold_n <= '0;
    end else begin
      cfg_hold_n <= {cfg_hold_n[2:0], rst_q_n};
    end
  end

  // Sample the configuration reset
  always_ff @(posedge clk_cfg) begin
    cfg_rst_q_n <= cfg_rst_n;
  end

  // Release the domain at an edge where clk_cfg does not rise.
  // A zero-delay simulation updates clk registers before clk_cfg rises, so a release at a shared edge would be seen
  // one clk_cfg edge earlier than in silicon.
  assign cfg_reset_n = cfg_rst_q_n & cfg_hold_n[3];

  // Close the AXI handshake outputs during a configuration reset
  assign cfg_port_enable = cfg_rst_q_n;

  // Toggle the slot, lookup slot first
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  // Count pairs at the end of each update slot
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      pair <= '0;
    end else if (slot) begin
      pair <= pair + 8'd1;
    end
  end

  // Mark the cycles that end on a clk_cfg rising edge.
  // The divider runs in step with the slot register, so the slot stands in for it here. The phase stays low over the
  // first clk_cfg edge after the release, at which the domain's registers are cleared, so the master never samples the
  // handshake outputs that the stopped clk_cfg left behind, and no clk register has to gate them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= cfg_hold_n[0] & slot;
    end
  end

endmodule
