// Request stage and slot copy
module flu_request
  import flu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sweep_done,
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [REQ_BITS-1:0] req_data,
  output logic                slot,
  output logic [KEY_BITS-1:0] hash_key,
  output logic [KEY_BITS-1:0] compare_key,
  output logic [REQ_BITS-1:0] report_request,
  output logic                stage1_valid,
  output logic                stage7_valid,
  output logic                stage9_valid
);

  logic                     ready_q;
  logic                     accept;
  logic [9:0]               stage_valid;
  logic [4:0][REQ_BITS-1:0] request;

  // Toggle the slot, lookup slot first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  // Offer ready in lookup slots once the sweep is over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= slot & sweep_done;
    end
  end

  assign req_ready = ready_q & rst_n;
  assign accept = req_valid & req_ready;

  // Track each lookup down the pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:0], accept};
    end
  end

  assign stage1_valid = stage_valid[1];
  assign stage7_valid = stage_valid[7];
  assign stage9_valid = stage_valid[9];

  // Capture the request
  always_ff @(posedge clk) begin
    if (accept) begin
      request[0] <= req_data;
    end
  end

  // Carry the request at the end of lookup slots.
  // Requests arrive at most every second cycle, so each copy holds its request for two cycles and four copies reach
  // the result stage.
  always_ff @(posedge clk) begin
    if (!slot) begin
      request[4:1] <= request[3:0];
    end
  end

  assign hash_key = request[0][KEY_BITS-1:0];
  assign compare_key = request[2][KEY_BITS-1:0];
  assign report_request = request[4];

endmodule
