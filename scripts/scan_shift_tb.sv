// Scan shift through every chain of the routed seamark_dhc
`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int PATTERN_BITS = 256;
  localparam int CORE_CHAINS = 7;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         pix_ready;
  wire         dfo_valid;
  wire  [55:0] dfo_data;
  wire         dfr_ready;
  wire         def_valid;
  wire  [31:0] def_data;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  seamark_dhc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (1'b0),
    .pix_ready (pix_ready),
    .pix_data  (72'd0),
    .dfo_valid (dfo_valid),
    .dfo_ready (1'b0),
    .dfo_data  (dfo_data),
    .dfr_valid (1'b0),
    .dfr_ready (dfr_ready),
    .dfr_data  (56'd0),
    .def_valid (def_valid),
    .def_ready (1'b0),
    .def_data  (def_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bit      pattern [CHAIN_COUNT][PATTERN_BITS];
  int      errors [CHAIN_COUNT];
  int      first_error [CHAIN_COUNT];
  int      failed_chains;
  int      checked_bits;

  // Patterns
  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[31];
      end
    end
  endfunction

  function automatic bit expected_bit(int chain, int step);
    return pattern[chain][step - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
  endfunction

  // One shift cycle: drive, sample before the edge, then clock the chosen domains
  task automatic shift_cycle(input bit core, input bit register, input logic [7:0] data,
                             output logic [7:0] sampled);
    scan_in = data;
    #(PERIOD / 4);
    sampled = scan_out;
    #(PERIOD / 4);
    clk = core;
    reg_clk = register;
    #(PERIOD / 2);
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  // Shifts the patterns of the chosen chains through, and checks that the
  // other chains hold
  task automatic shift_chains(input int first, input int last, input bit core, input bit register);
    int steps;
    logic [7:0] data;
    logic [7:0] sampled;
    logic [7:0] held;
    steps = 0;
    for (int chain = first; chain <= last; chain++)
      steps = CHAIN_LENGTH[chain] + PATTERN_BITS > steps ? CHAIN_LENGTH[chain] + PATTERN_BITS : steps;
    held = scan_out;
    for (int step = 0; step < steps; step++) begin
      data = 8'd0;
      for (int chain = first; chain <= last; chain++)
        if (step < PATTERN_BITS)
          data[chain] = pattern[chain][step];
      shift_cycle(core, register, data, sampled);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (chain >= first && chain <= last) begin
          if (step >= CHAIN_LENGTH[chain] && step < CHAIN_LENGTH[chain] + PATTERN_BITS) begin
            checked_bits++;
            if (sampled[chain] !== expected_bit(chain, step)) begin
              if (errors[chain] == 0) first_error[chain] = step;
              errors[chain]++;
            end
          end
        end else if (sampled[chain] !== held[chain]) begin
          if (errors[chain] == 0) first_error[chain] = -step - 1;
          errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    scan_in = 8'd0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    checked_bits = 0;
    make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors[chain] = 0;
      first_error[chain] = 0;
    end

    // Test mode takes the raw reset pins, so a pulse clears every flop with a reset
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(2 * PERIOD);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(2 * PERIOD);

    // Core chains on clk alone, then the register chain on reg_clk alone
    shift_chains(0, CORE_CHAINS - 1, 1'b1, 1'b0);
    shift_chains(CORE_CHAINS, CHAIN_COUNT - 1, 1'b0, 1'b1);

    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d on %s: length %0d, %0d bits out after %0d shifts: PASS",
                 chain, chain < CORE_CHAINS ? "clk" : "reg_clk", CHAIN_LENGTH[chain],
                 PATTERN_BITS, CHAIN_LENGTH[chain]);
      end else begin
        failed_chains++;
        if (first_error[chain] >= 0)
          $display("chain %0d on %s: length %0d, %0d wrong bits, first at shift %0d: FAIL",
                   chain, chain < CORE_CHAINS ? "clk" : "reg_clk", CHAIN_LENGTH[chain],
                   errors[chain], first_error[chain]);
        else
          $display("chain %0d on %s: length %0d, scan_out moved at shift %0d of the other clock: FAIL",
                   chain, chain < CORE_CHAINS ? "clk" : "reg_clk", CHAIN_LENGTH[chain],
                   -first_error[chain] - 1);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits checked", CHAIN_COUNT, checked_bits);
      $finish;
    end
    $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
  end

endmodule
