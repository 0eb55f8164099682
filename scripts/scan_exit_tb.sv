// Leaving scan test with a register write pending in the scanned-in state
`timescale 1ns/1ps

module scan_exit_tb #(
  parameter bit CORE_RESET_ONLY = 1'b0
);
  `include "scan_chains.svh"
  `include "scan_flops.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam real CLK_PERIOD = 8.333;
  localparam real REG_CLK_PERIOD = 25.0;
  localparam int CORE_CHAINS = 7;
  localparam int RESET_CYCLES = 8;
  localparam int RELEASE_GAP = 4;
  localparam int IDLE_CYCLES = 40;
  localparam int ACK_TIMEOUT = 50;

  // Pending write left in the register port
  localparam logic [7:0]  PENDING_ADDRESS = 8'h08;
  localparam logic [31:0] PENDING_DATA = 32'h0000_1234;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire         pix_ready;
  wire         dfo_valid;
  wire  [55:0] dfo_data;
  wire         dfr_ready;
  wire         def_valid;
  wire  [31:0] def_data;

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
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Bit to drive at scan_in for each chain position, and the flop output it gives
  bit   drive [CHAIN_COUNT][];
  bit   loaded [FLOP_COUNT];
  bit   named [FLOP_COUNT];

  bit   run_clocks;
  bit   watching;
  int   ack_cycles;
  int   ack_pulses;
  real  first_ack;
  real  core_release;
  int   differences;
  int   timeouts;
  int   wrong_loads;

  // Free-running clocks after the exit, reg_clk offset from clk
  initial begin
    wait (run_clocks);
    forever begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    wait (run_clocks);
    #3.1;
    forever begin
      #(REG_CLK_PERIOD / 2) reg_clk = 1'b1;
      #(REG_CLK_PERIOD / 2) reg_clk = 1'b0;
    end
  end

  // Acknowledges with no access asked for
  always @(posedge reg_clk) begin
    if (watching && reg_ack !== 1'b0) ack_cycles++;
  end

  always @(posedge reg_ack) begin
    if (watching) begin
      if (ack_pulses == 0) first_ack = $realtime;
      ack_pulses++;
    end
  end

  // Scanned-in state
  function automatic void fill_pattern();
    logic [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      drive[chain] = new[CHAIN_LENGTH[chain]];
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        drive[chain][position] = state[31];
      end
    end
    for (int index = 0; index < FLOP_COUNT; index++) begin
      loaded[index] = drive[FLOP_CHAIN[index]][FLOP_POSITION[index]] ^ FLOP_SHIFT_INVERTED[index];
      named[index] = 1'b0;
    end
  endfunction

  function automatic void set_flop(string name, bit value);
    for (int index = 0; index < FLOP_COUNT; index++) begin
      if (FLOP_NAME[index] == name) begin
        loaded[index] = value ^ FLOP_COMPLEMENT[index];
        drive[FLOP_CHAIN[index]][FLOP_POSITION[index]] = loaded[index] ^ FLOP_SHIFT_INVERTED[index];
        named[index] = 1'b1;
        return;
      end
    end
    $fatal(1, "SCAN EXIT FAIL: no traced flop for %s", name);
  endfunction

  function automatic void set_register(string name, int width, logic [31:0] value);
    if (width == 1) begin
      set_flop(name, value[0]);
    end else begin
      for (int bit_index = 0; bit_index < width; bit_index++)
        set_flop($sformatf("%s[%0d]", name, bit_index), value[bit_index]);
    end
  endfunction

  // Both reset synchronizers are loaded released, so that test_mode low hands
  // the flops to the pins and not to a scanned-in reset. The core side is
  // loaded as if it had just seen the request, so it writes at its next edge.
  // The acknowledge synchronizer holds its input relative to its reset value
  // of 1, so an acknowledge seen low is loaded as ones.
  function automatic void load_pending_write();
    set_register("u_reg_if.request", 1, 1);
    set_register("u_reg_if.reg_ack", 1, 0);
    set_register("u_reg_if.u_ack_sync.stage1", 1, 1);
    set_register("u_reg_if.u_ack_sync.stage2", 1, 1);
    set_register("u_reg_if.hold_we", 1, 1);
    set_register("u_reg_if.hold_addr", 8, PENDING_ADDRESS);
    set_register("u_reg_if.hold_wdata", 32, PENDING_DATA);
    set_register("u_reg_reset.stage1", 1, 1);
    set_register("u_reg_reset.stage2", 1, 1);
    set_register("u_core_reset.stage1", 1, 1);
    set_register("u_core_reset.stage2", 1, 1);
    set_register("u_reg_file.u_request_sync.stage1", 1, 1);
    set_register("u_reg_file.u_request_sync.stage2", 1, 1);
    set_register("u_reg_file.ack", 1, 0);
    set_register("u_reg_file.enable", 1, 0);
    // A register file that performs an access only while the core runs, and
    // acknowledges it three edges later, is loaded running and idle
    if ($test$plusargs("running_sync")) begin
      set_register("u_reg_file.u_running_sync.stage1", 1, 1);
      set_register("u_reg_file.u_running_sync.stage2", 1, 1);
      set_register("u_reg_file.performed", 3, 0);
    end
  endfunction

  // Shift, with the bit for position k driven N - 1 - k shifts before the end
  task automatic shift_in(input int first, input int last, input bit core);
    int steps;
    int position;
    steps = 0;
    for (int chain = first; chain <= last; chain++)
      if (CHAIN_LENGTH[chain] > steps) steps = CHAIN_LENGTH[chain];
    for (int step = 0; step < steps; step++) begin
      scan_in = 8'd0;
      position = steps - 1 - step;
      for (int chain = first; chain <= last; chain++)
        if (position < CHAIN_LENGTH[chain])
          scan_in[chain] = drive[chain][position];
      #(SHIFT_PERIOD / 2);
      clk = core;
      reg_clk = !core;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  endtask

  // Register read, four-phase, driven away from the reg_clk edges
  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output bit timed_out);
    int cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    timed_out = reg_ack !== 1'b1;
    data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) timed_out = 1'b1;
  endtask

  function automatic string register_name(logic [7:0] address);
    case (address) inside
      8'h00: return "CTRL";
      8'h02: return "FLAGS";
      8'h03: return "IN_TILES";
      8'h04: return "RET_TILES";
      8'h05: return "CONFIG";
      8'h06: return "PASS_MAX";
      8'h07: return "STALLS";
      [8'h08:8'h0b]: return $sformatf("ALLOW%0d", address - 8'h08);
      [8'h10:8'h17]: return $sformatf("EDGE%0d", address - 8'h10);
      [8'h20:8'h27]: return $sformatf("SKEW%0d", address - 8'h20);
      default: return "?";
    endcase
  endfunction

  // Reset values of the interface document's register table
  function automatic logic [31:0] reset_value(logic [7:0] address);
    logic signed [7:0] edge_reset [31];
    logic [31:0] word;
    edge_reset = '{-100, -80, -64, -52, -42, -34, -28, -22, -17, -13, -10, -7, -5, -3, -1,
                   2, 4, 6, 8, 11, 14, 18, 23, 29, 35, 43, 53, 65, 81, 101, 127};
    case (address) inside
      8'h05: return 32'd16;
      [8'h08:8'h0b]: return 32'd16;
      [8'h10:8'h17]: begin
        word = 32'd0;
        for (int j = 0; j < 4; j++)
          if (4 * (address - 8'h10) + j < 31)
            word[8*j +: 8] = edge_reset[4 * (address - 8'h10) + j];
        return word;
      end
      [8'h20:8'h27]: return 32'h7654_3210;
      default: return 32'd0;
    endcase
  endfunction

  logic [7:0] addresses [$];
  logic [31:0] data;
  bit timed_out;
  string sequence_name;

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    scan_in = 8'd0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    run_clocks = 1'b0;
    watching = 1'b0;
    ack_cycles = 0;
    ack_pulses = 0;
    differences = 0;
    timeouts = 0;
    wrong_loads = 0;
    sequence_name = CORE_RESET_ONLY ? "rst_n alone" : "both resets";

    // Load
    fill_pattern();
    load_pending_write();
    shift_in(0, CORE_CHAINS - 1, 1'b1);
    shift_in(CORE_CHAINS, CHAIN_COUNT - 1, 1'b0);
    for (int index = 0; index < FLOP_COUNT; index++) begin
      if (flop_output(index) !== loaded[index]) begin
        wrong_loads++;
        $display("  %s holds %b after the shift, not %b", FLOP_NAME[index], flop_output(index), loaded[index]);
      end
    end
    if (wrong_loads != 0)
      $fatal(1, "SCAN EXIT FAIL: %0d of %0d traced flops not loaded as shifted", wrong_loads, FLOP_COUNT);
    $display("loaded: %0d traced flops as shifted, a write of 0x%08h to 0x%02h pending in the register port",
             FLOP_COUNT, PENDING_DATA, PENDING_ADDRESS);

    // Leave test mode
    watching = 1'b1;
    #(SHIFT_PERIOD);
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    test_mode = 1'b0;
    #(SHIFT_PERIOD);
    rst_n = 1'b0;
    reg_rst_n = CORE_RESET_ONLY;
    run_clocks = 1'b1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (RELEASE_GAP) @(negedge reg_clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    core_release = $realtime;
    repeat (IDLE_CYCLES) @(posedge reg_clk);
    watching = 1'b0;
    if (CORE_RESET_ONLY)
      $display("leave: scan_en low, test_mode low, rst_n alone low for %0d reg_clk cycles, then %0d reg_clk cycles idle",
               RESET_CYCLES + RELEASE_GAP, IDLE_CYCLES);
    else
      $display("leave: scan_en low, test_mode low, both resets low, reg_rst_n released after %0d reg_clk cycles and rst_n %0d later, then %0d reg_clk cycles idle",
               RESET_CYCLES, RELEASE_GAP, IDLE_CYCLES);

    // Read back
    addresses = '{8'h00, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07};
    for (int address = 8'h08; address <= 8'h0b; address++) addresses.push_back(address);
    for (int address = 8'h10; address <= 8'h17; address++) addresses.push_back(address);
    for (int address = 8'h20; address <= 8'h27; address++) addresses.push_back(address);
    foreach (addresses[index]) begin
      read_register(addresses[index], data, timed_out);
      if (timed_out) begin
        timeouts++;
        $display("  %s at 0x%02h: no acknowledge in %0d reg_clk cycles", register_name(addresses[index]),
                 addresses[index], ACK_TIMEOUT);
      end else if (data !== reset_value(addresses[index])) begin
        differences++;
        $display("  %s at 0x%02h reads 0x%08h, reset value 0x%08h", register_name(addresses[index]),
                 addresses[index], data, reset_value(addresses[index]));
      end
    end

    // Result
    if (CORE_RESET_ONLY) begin
      if (ack_pulses == 0)
        $display("RECORD %s: reg_ack stayed low with no access asked for", sequence_name);
      else
        $display("RECORD %s: reg_ack rose %0d times with no access asked for, first %.1f ns after rst_n rose, high in %0d reg_clk cycles",
                 sequence_name, ack_pulses, first_ack - core_release, ack_cycles);
      $display("RECORD %s: %0d of %0d registers differ from their reset values, %0d reads unacknowledged",
               sequence_name, differences, addresses.size(), timeouts);
      $finish;
    end
    $display("reg_ack: rose %0d times, high in %0d reg_clk cycles, with no access asked for: %s",
             ack_pulses, ack_cycles, ack_cycles == 0 && ack_pulses == 0 ? "PASS" : "FAIL");
    $display("read back: %0d registers, %0d differ from their reset values, %0d unacknowledged: %s",
             addresses.size(), differences, timeouts, differences == 0 && timeouts == 0 ? "PASS" : "FAIL");
    if (ack_cycles == 0 && ack_pulses == 0 && differences == 0 && timeouts == 0) begin
      $display("SCAN EXIT PASS: %s, no register written and no acknowledge", sequence_name);
      $finish;
    end
    $fatal(1, "SCAN EXIT FAIL: %s, %0d acknowledge cycles, %0d registers changed, %0d reads unacknowledged",
           sequence_name, ack_cycles, differences, timeouts);
  end

endmodule

// The same exit with rst_n alone, which the interface forbids; its outcome is recorded
module scan_exit_core_reset_tb;
  scan_exit_tb #(.CORE_RESET_ONLY(1'b1)) bench ();
endmodule
