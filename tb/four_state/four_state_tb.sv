// Four-state reset bench
`timescale 1ns/1ps
module four_state_tb;

  localparam int PIPES = 4;
  localparam int RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int READY_TIMEOUT = 400;
  localparam int REQUESTS = 6;
  localparam int REPORT_LIMIT = 20;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         cfg_phase;
  logic         req0_valid, req1_valid, req2_valid, req3_valid;
  logic         req0_ready, req1_ready, req2_ready, req3_ready;
  logic [127:0] req0_data, req1_data, req2_data, req3_data;
  logic         res0_valid, res1_valid, res2_valid, res3_valid;
  logic [63:0]  res0_data, res1_data, res2_data, res3_data;
  logic         exq_valid;
  logic         exq_ready;
  logic [127:0] exq_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  flu_top dut (.*);

  always #0.5 clk = ~clk;

  // Pipe ports as arrays
  logic [PIPES-1:0]  req_valid;
  logic [127:0]      req_data [PIPES];
  wire  [PIPES-1:0]  req_ready = {req3_ready, req2_ready, req1_ready, req0_ready};
  wire  [PIPES-1:0]  res_valid = {res3_valid, res2_valid, res1_valid, res0_valid};

  assign {req3_valid, req2_valid, req1_valid, req0_valid} = req_valid;
  assign req0_data = req_data[0];
  assign req1_data = req_data[1];
  assign req2_data = req_data[2];
  assign req3_data = req_data[3];

  // Bench state
  integer edge_index = 0;
  integer release_edge = RESET_CYCLES;
  integer ready_edge = -1;
  integer unknown_control = 0;
  integer unknown_data = 0;
  integer reports = 0;
  integer taken = 0;
  integer results = 0;
  integer records = 0;
  integer remaining [PIPES];
  logic [PIPES-1:0] accepted = '0;
  logic [95:0] keys [6];
  integer operation = 0;
  integer operation_limit = 5;
  integer writes_done = 0;
  integer reads_done = 0;
  logic cfg_edge = 1'b0;
  logic busy = 1'b0;
  logic aw_done = 1'b0;
  logic w_done = 1'b0;
  logic ar_done = 1'b0;
  logic [31:0] id_value = 'x;

  // Idle data inputs are unknown, or zero with +known_idle
  logic [127:0] idle = 'x;

  // Register accesses: CONTROL, ID, STATUS, AGE_LIMIT, INSERTIONS, ID
  localparam logic [5:0] WRITES = 6'b001001;

  function automatic logic [15:0] operation_address(input integer index);
    case (index)
      0: return 16'h004;
      1: return 16'h000;
      2: return 16'h008;
      3: return 16'h040;
      4: return 16'h064;
      default: return 16'h000;
    endcase
  endfunction

  function automatic logic [31:0] operation_data(input integer index);
    return index == 0 ? 32'h1 : 32'd200;
  endfunction

  function automatic logic [63:0] res_data(input integer pipe);
    case (pipe)
      0: return res0_data;
      1: return res1_data;
      2: return res2_data;
      default: return res3_data;
    endcase
  endfunction

  // Whether any bit is X or Z.
  // Icarus 13 gives $isunknown of some expressions as 1 even when every bit is known, so a reduction is used.
  function automatic logic unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Report an unknown value once it must be known
  task automatic note(input string name, input logic is_unknown, inout integer count);
    if (is_unknown) begin
      count = count + 1;
      if (reports < REPORT_LIMIT) begin
        $display("four_state: X %s in the cycle before edge %0d", name, edge_index);
      end
      reports = reports + 1;
    end
  endtask

  // Check the outputs in the cycle that ends at edge_index.
  // The pipe and queue handshakes and cfg_phase are low from the cycle after the first edge that samples rst_n low.
  // The clk_cfg domain keeps its start state until the first clk_cfg edge after the release, so the AXI outputs
  // are checked from the cycle after that edge.
  task automatic check_outputs;
    integer pipe;
    if (edge_index > 0) begin
      note("req_ready", unknown(req_ready), unknown_control);
      note("res_valid", unknown(res_valid), unknown_control);
      note("exq_valid", unknown(exq_valid), unknown_control);
      note("cfg_phase", unknown(cfg_phase), unknown_control);
      for (pipe = 0; pipe < PIPES; pipe++) begin
        note($sformatf("res%0d_data", pipe), res_valid[pipe] === 1'b1 && unknown(res_data(pipe)), unknown_data);
      end
      note("exq_data", exq_valid === 1'b1 && unknown(exq_data), unknown_data);
    end
    if (edge_index > RESET_CYCLES + 1) begin
      note("s_axi_awready", unknown(s_axi_awready), unknown_control);
      note("s_axi_wready", unknown(s_axi_wready), unknown_control);
      note("s_axi_bvalid", unknown(s_axi_bvalid), unknown_control);
      note("s_axi_bresp", unknown(s_axi_bresp), unknown_control);
      note("s_axi_arready", unknown(s_axi_arready), unknown_control);
      note("s_axi_rvalid", unknown(s_axi_rvalid), unknown_control);
      note("s_axi_rresp", unknown(s_axi_rresp), unknown_control);
      note("s_axi_rdata", s_axi_rvalid === 1'b1 && unknown(s_axi_rdata), unknown_data);
    end
  endtask

  // Count the transfers that the coming edge takes
  task automatic count_transfers;
    integer pipe;
    for (pipe = 0; pipe < PIPES; pipe++) begin
      if (req_valid[pipe] && req_ready[pipe] === 1'b1) begin
        taken = taken + 1;
        remaining[pipe] = remaining[pipe] - 1;
        accepted[pipe] = 1'b1;
      end
      if (res_valid[pipe] === 1'b1) begin
        results = results + 1;
      end
    end
    if (exq_valid === 1'b1 && exq_ready) begin
      records = records + 1;
    end
    if (ready_edge < 0 && req_ready !== '0 && !unknown(req_ready) && edge_index > release_edge) begin
      ready_edge = edge_index;
      $display("four_state: req_ready first high before edge %0d, %0d edges after the release", edge_index,
               edge_index - release_edge);
    end
    cfg_edge = cfg_phase === 1'b1;
    if (cfg_edge) begin
      count_register_transfers();
    end
  endtask

  // Count the AXI4-Lite transfers at a clk_cfg edge
  task automatic count_register_transfers;
    if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
    if (s_axi_arvalid && s_axi_arready === 1'b1) ar_done = 1'b1;
    if (busy && s_axi_bvalid === 1'b1 && s_axi_bready && WRITES[operation]) begin
      writes_done = writes_done + 1;
      busy = 1'b0;
      operation = operation + 1;
    end
    if (busy && s_axi_rvalid === 1'b1 && s_axi_rready && !WRITES[operation]) begin
      if (operation_address(operation) == 16'h000) begin
        id_value = s_axi_rdata;
      end
      reads_done = reads_done + 1;
      busy = 1'b0;
      operation = operation + 1;
    end
  endtask

  // Drive the AXI4-Lite master, only after clk_cfg edges
  task automatic drive_master;
    if (aw_done) begin
      s_axi_awvalid = 1'b0;
      s_axi_awaddr = idle;
    end
    if (w_done) begin
      s_axi_wvalid = 1'b0;
      s_axi_wdata = idle;
      s_axi_wstrb = idle;
    end
    if (ar_done) begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = idle;
    end
    if (!busy && ready_edge >= 0 && operation < operation_limit && cfg_rst_n && rst_n) begin
      busy = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      if (WRITES[operation]) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = operation_address(operation);
        s_axi_wvalid = 1'b1;
        s_axi_wdata = operation_data(operation);
        s_axi_wstrb = 4'hf;
      end else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = operation_address(operation);
      end
    end
  endtask

  // Offer the next request of each pipe, with unknown data while idle
  task automatic drive_requests;
    integer pipe;
    for (pipe = 0; pipe < PIPES; pipe++) begin
      if (accepted[pipe]) begin
        req_valid[pipe] = 1'b0;
        accepted[pipe] = 1'b0;
      end
      if (!req_valid[pipe]) begin
        if (ready_edge >= 0 && remaining[pipe] > 0 && rst_n) begin
          req_valid[pipe] = 1'b1;
          req_data[pipe] = {16'(taken), 16'h8000, keys[$urandom_range(5)]};
        end else begin
          req_data[pipe] = idle;
        end
      end
    end
  endtask

  // Drop the register access in progress, as the master does on either reset
  task automatic abandon_access;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (busy) begin
      operation = operation + 1;
    end
    busy = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
  endtask

  // Run one cycle: check before the edge, count what it takes, and drive after it
  task automatic cycle;
    @(negedge clk);
    #0.4;
    check_outputs();
    count_transfers();
    @(posedge clk);
    edge_index = edge_index + 1;
    #0.1;
    if (cfg_edge) begin
      drive_master();
    end
    drive_requests();
  endtask

  initial begin
    integer pipe;
    integer start;

    if ($test$plusargs("known_idle")) begin
      idle = '0;
    end
    $display("four_state: checked outputs req0_ready req1_ready req2_ready req3_ready exq_valid cfg_phase");
    $display("four_state: checked outputs res0_valid res1_valid res2_valid res3_valid");
    $display("four_state: checked outputs s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready");
    $display("four_state: checked outputs s_axi_rvalid s_axi_rresp");

    // Start with every register unknown and both resets asserted
    for (pipe = 0; pipe < 6; pipe++) begin
      keys[pipe] = {$urandom, $urandom, $urandom};
    end
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = idle;
    req_valid = '0;
    for (pipe = 0; pipe < PIPES; pipe++) begin
      req_data[pipe] = idle;
      remaining[pipe] = REQUESTS;
    end
    exq_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = idle;
    s_axi_awprot = idle;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = idle;
    s_axi_wstrb = idle;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = idle;
    s_axi_arprot = idle;
    s_axi_rready = 1'b1;

    // Hold both resets for their minimum length, edges 0 to 3
    @(posedge clk);
    edge_index = 1;
    #0.1;
    repeat (RESET_CYCLES - 1) cycle();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("four_state: resets released after edge %0d", edge_index - 1);
    $display("four_state: handshakes and cfg_phase checked from the cycle after edge 0, AXI4-Lite outputs from %s%0d",
             "the cycle after edge ", RESET_CYCLES + 1);

    // Wait for the initialization sweep, then send requests and register accesses
    while (ready_edge < 0 && edge_index < release_edge + READY_TIMEOUT) cycle();
    if (ready_edge < 0) begin
      $display("four_state: FAIL req_ready never rose");
      $finish;
    end
    repeat (120) cycle();

    // Assert the configuration reset alone for two clk_cfg cycles
    start = edge_index;
    while (cfg_phase !== 1'b1 && edge_index < start + 4) cycle();
    cycle();
    cfg_rst_n = 1'b0;
    abandon_access();
    $display("four_state: cfg_rst_n asserted after edge %0d", edge_index - 1);
    repeat (CFG_RESET_CYCLES) cycle();
    cfg_rst_n = 1'b1;
    repeat (40) cycle();

    // Assert the block reset again with requests in flight
    for (pipe = 0; pipe < PIPES; pipe++) begin
      remaining[pipe] = REQUESTS;
    end
    repeat (5) cycle();
    rst_n = 1'b0;
    abandon_access();
    req_valid = '0;
    accepted = '0;
    $display("four_state: rst_n asserted after edge %0d", edge_index - 1);
    repeat (RESET_CYCLES) cycle();
    rst_n = 1'b1;
    release_edge = edge_index;
    ready_edge = -1;
    start = edge_index;
    while (ready_edge < 0 && edge_index < start + READY_TIMEOUT) cycle();
    if (ready_edge < 0) begin
      $display("four_state: FAIL req_ready never rose after the second reset");
      $finish;
    end
    for (pipe = 0; pipe < PIPES; pipe++) begin
      remaining[pipe] = 2;
    end
    operation_limit = 6;
    repeat (60) cycle();

    $display("four_state: summary edges %0d unknown_control %0d unknown_data %0d requests %0d results %0d",
             edge_index, unknown_control, unknown_data, taken, results,
             " records %0d writes %0d reads %0d id %h", records, writes_done, reads_done, id_value);
    $finish;
  end

endmodule
