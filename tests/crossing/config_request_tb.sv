`timescale 1ns/1ps

module config_request_tb;
  import sense_pkg::*;

  localparam logic [15:0] ADDR_CONFIG   = 16'h4000;
  localparam logic [15:0] ADDR_WEIGHT01 = 16'h4001;
  localparam logic [15:0] ADDR_WEIGHT23 = 16'h4002;
  localparam logic [15:0] ADDR_COMMIT   = 16'h4003;

  // case timing
  localparam int  FIRST_RESET_CYCLES  = 40;
  localparam int  SECOND_RESET_CYCLES = 20;
  localparam int  CAPTURE_CYCLES      = 600;
  localparam real RING_HALF_NS        = 25.0;
  localparam real SETUP_NS            = 5000.0;
  localparam real HOLD_NS             = 1000.0;

  // sweep ranges
  localparam int  DELAY_FIRST    = 1;
  localparam int  DELAY_LAST     = 12;
  localparam int  SKEW_STEPS     = 17;
  localparam real SKEW_STEP_NS   = 6.25;
  localparam int  PHASE_STEPS    = 16;
  localparam real PHASE_STEP_NS  = 3.1;
  localparam real PHASE_FIRST_NS = 0.3;

  // after the second release at most two transfers must finish (the one left waiting by the
  // first reset and the new one), each four crossings of up to three receiving-clock cycles
  // plus a ring cycle of path skew and a register stage, under 0.6 us in all, so 5 us is ample
  localparam real BOUND_NS = 5000.0;

  // clocks

  logic clk = 1'b0;
  initial forever begin
    #4.166 clk = 1'b1;
    #4.167 clk = 1'b0;
  end

  // the ring clock stops between cases, with both units in reset, and starts again at the
  // case's phase after a clk edge
  logic ring_clk = 1'b0;
  bit   ring_run = 1'b0;
  real  ring_phase = 0.0;
  event ring_start;

  initial forever begin
    @(ring_start);
    #(ring_phase);
    while (ring_run) begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // design

  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack   = 1'b0;
  logic [15:0] ring_in_addr  = '0;
  logic [31:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic              cfg_req;
  config_transfer_t  cfg_data;
  logic              cfg_ack;
  logic [2:0]        cfg_tag;
  logic              whiten_req;
  whiten_transfer_t  whiten_transfer;
  logic              whiten_ack;
  logic [2:0]        whiten_tag;
  logic              status_req;
  status_transfer_t  status_data;
  logic              status_ack;
  logic              fetch_request;

  logic        cfg_valid;
  logic        cfg_accel;
  logic [2:0]  cfg_coil_config;
  logic [63:0] cfg_weight;
  logic        whiten_valid;
  logic [2:0]  whiten_config;
  logic [5:0]  whiten_entry;
  logic [31:0] whiten_data;

  // core to ring paths
  // the delay is put on nonblocking assignments so that it is a transport delay, because a
  // delayed continuous assignment would swallow pulses shorter than the delay
  real  ack_delay   = 0.0;
  real  fetch_delay = 0.0;
  logic       cfg_ack_ring;
  logic [2:0] cfg_tag_ring;
  logic       fetch_request_ring;

  // the transfer tag that returns with the acknowledge takes the same delay
  always @(cfg_ack) cfg_ack_ring <= #(ack_delay) cfg_ack;
  always @(cfg_tag) cfg_tag_ring <= #(ack_delay) cfg_tag;
  always @(fetch_request) fetch_request_ring <= #(fetch_delay) fetch_request;

  sense_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack_ring),
    .cfg_taken_tag  (cfg_tag_ring),
    .whiten_req     (whiten_req),
    .whiten_data    (whiten_transfer),
    .whiten_ack     (whiten_ack),
    .whiten_taken_tag (whiten_tag),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack),
    .fetch_request  (fetch_request_ring)
  );

  sense_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cfg_tag         (cfg_tag),
    .whiten_req      (whiten_req),
    .whiten_data_in  (whiten_transfer),
    .whiten_ack      (whiten_ack),
    .whiten_tag      (whiten_tag),
    .status_req      (status_req),
    .status_data     (status_data),
    .status_ack      (status_ack),
    .fetch_request   (fetch_request),
    .cfg_valid       (cfg_valid),
    .cfg_accel       (cfg_accel),
    .cfg_coil_config (cfg_coil_config),
    .cfg_weight      (cfg_weight),
    .configs_in_use  (8'h00),
    .length_error    (1'b0),
    .loader_busy     (1'b0),
    .output_busy     (1'b0),
    .pivot_fault     (1'b0),
    .whiten_valid    (whiten_valid),
    .whiten_ready    (1'b1),
    .whiten_config   (whiten_config),
    .whiten_entry    (whiten_entry),
    .whiten_data     (whiten_data)
  );

  // transfers started
  int req_rises = 0;
  always @(posedge cfg_req) req_rises++;

  // ring master

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, output bit accepted);
    accepted = 1'b0;
    for (int attempt = 0; attempt < 60 && !accepted; attempt++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_write = 1'b1;
      ring_in_ack   = 1'b0;
      ring_in_addr  = address;
      ring_in_data  = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_write = 1'b0;
      ring_in_addr  = '0;
      ring_in_data  = '0;
      accepted = ring_out_valid === 1'b1 && ring_out_write === 1'b1 && ring_out_ack === 1'b1 &&
                 ring_out_addr === address;
    end
  endtask

  // expected state

  logic [31:0] want_config;
  logic [31:0] want_weight01;
  logic [31:0] want_weight23;

  function automatic bit holds_set();
    return cfg_valid === 1'b1 && cfg_accel === want_config[0] && cfg_coil_config === want_config[3:1] &&
           cfg_weight === {want_weight23, want_weight01};
  endfunction

  function automatic bit handshake_idle();
    return cfg_req === 1'b0 && cfg_ack === 1'b0 && fetch_request === 1'b0 &&
           cfg_ack_ring === 1'b0 && fetch_request_ring === 1'b0;
  endfunction

  function automatic string core_state();
    return $sformatf("cfg_valid %b accel %b coil %0d weight %h, cfg_req %b cfg_ack %b fetch_request %b",
                     cfg_valid, cfg_accel, cfg_coil_config, cfg_weight, cfg_req, cfg_ack, fetch_request);
  endfunction

  task automatic wait_settled(input real limit_ns, output bit reached, output real taken_ns);
    real start;
    start = $realtime;
    reached = 1'b0;
    while (!reached && $realtime - start < limit_ns) begin
      @(negedge clk);
      reached = holds_set() && handshake_idle();
    end
    taken_ns = $realtime - start;
  endtask

  // one case

  int  cases_run    = 0;
  int  cases_failed = 0;
  int  single_transfers = 0;
  real slowest_ns   = 0.0;

  task automatic run_case(input int delay, input real skew, input real phase);
    string label;
    string problem;
    bit    reached;
    bit    accepted;
    real   taken_ns;
    real   settled;
    int    cycles;

    if (skew < 0.0) label = $sformatf("k %0d, fetch_request late %5.2f ns, phase %4.1f ns", delay, -skew, phase);
    else label = $sformatf("k %0d, cfg_ack late %5.2f ns, phase %4.1f ns", delay, skew, phase);
    problem = "";
    cases_run++;

    // both resets, paths and ring phase
    ring_rst_n = 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    ring_run = 1'b0;
    #(3 * RING_HALF_NS);
    ack_delay   = skew > 0.0 ? skew : 0.0;
    fetch_delay = skew < 0.0 ? -skew : 0.0;
    ring_phase  = phase;
    ring_run    = 1'b1;
    @(posedge clk);
    -> ring_start;
    repeat (5) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    // reset values first
    want_config   = '0;
    want_weight01 = '0;
    want_weight23 = '0;
    wait_settled(SETUP_NS, reached, taken_ns);
    if (!reached) problem = {"reset values not taken: ", core_state()};

    // committed set
    if (problem == "") begin
      want_config   = {28'd0, 3'(cases_run % 7 + 1), 1'(cases_run % 2)};
      want_weight01 = {16'hA000 + 16'(cases_run), 16'h5000 + 16'(cases_run)};
      want_weight23 = {16'h3C00 + 16'(cases_run), 16'hC300 + 16'(cases_run)};
      ring_write(ADDR_CONFIG, want_config, accepted);
      if (accepted) ring_write(ADDR_WEIGHT01, want_weight01, accepted);
      if (accepted) ring_write(ADDR_WEIGHT23, want_weight23, accepted);
      if (accepted) ring_write(ADDR_COMMIT, 32'h0, accepted);
      if (!accepted) problem = "ring write not acknowledged";
    end
    if (problem == "") begin
      wait_settled(SETUP_NS, reached, taken_ns);
      if (!reached) problem = {"committed set not taken: ", core_state()};
    end

    // first reset, a transfer waits
    if (problem == "") begin
      @(posedge clk);
      req_rises = 0;
      rst_n <= 1'b0;
      repeat (FIRST_RESET_CYCLES) @(posedge clk);
      if (cfg_req !== 1'b1) problem = {"no transfer waiting at the end of the first reset: ", core_state()};
      rst_n <= 1'b1;
    end

    // capture edge
    if (problem == "") begin
      cycles = 0;
      do begin
        @(posedge clk);
        #0.5;
        cycles++;
      end while (cfg_ack !== 1'b1 && cycles < CAPTURE_CYCLES);
      if (cfg_ack !== 1'b1) problem = {"set not captured after the first reset: ", core_state()};
      else if (fetch_request !== 1'b0) problem = "fetch_request did not fall on the capture edge";
    end

    // second reset k edges later
    if (problem == "") begin
      repeat (delay) @(posedge clk);
      rst_n <= 1'b0;
      repeat (SECOND_RESET_CYCLES) @(posedge clk);
      rst_n <= 1'b1;
      wait_settled(BOUND_NS, reached, taken_ns);
      if (!reached)
        problem = $sformatf("no set %0.0f ns after the second reset: %s", BOUND_NS, core_state());
      else if (taken_ns > slowest_ns)
        slowest_ns = taken_ns;
    end

    // set held, handshake quiet
    if (problem == "") begin
      settled = $realtime;
      while ($realtime - settled < HOLD_NS) begin
        @(negedge clk);
        if (problem == "" && !(holds_set() && handshake_idle()))
          problem = {"set or handshake changed after settling: ", core_state()};
      end
      if (problem == "" && (req_rises < 1 || req_rises > 2))
        problem = $sformatf("%0d transfers started from the first reset on (1 or 2 allowed)", req_rises);
      if (problem == "" && req_rises == 1) single_transfers++;
    end

    if (problem != "") begin
      cases_failed++;
      $display("FAIL %s: %s", label, problem);
    end
  endtask

  // sweep

  initial begin
    real skew;
    real phase;
    real start;

    start = $realtime;
    for (int delay = DELAY_FIRST; delay <= DELAY_LAST; delay++)
      for (int s = 0; s < SKEW_STEPS; s++)
        for (int p = 0; p < PHASE_STEPS; p++) begin
          skew  = (s - SKEW_STEPS / 2) * SKEW_STEP_NS;
          phase = PHASE_FIRST_NS + p * PHASE_STEP_NS;
          run_case(delay, skew, phase);
        end

    $display("crossing: %0d cases, %0d failing, %0d with a single transfer, slowest settling %0.0f ns after the second reset, %0.2f ms simulated",
             cases_run, cases_failed, single_transfers, slowest_ns, ($realtime - start) / 1.0e6);
    if (cases_failed == 0 && cases_run > 0) begin
      $display("CROSSING PASS");
      $finish;
    end
    $display("CROSSING FAIL");
    $fatal(1, "%0d of %0d cases failed", cases_failed, cases_run);
  end

endmodule
