// Four-state run of seamark_dhc: no control output may be unknown once both resets have acted
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real REG_PERIOD = 25.0;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT = 64;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_FLAGS = 8'h02;
  localparam logic [7:0] ADDR_CONFIG = 8'h05;
  localparam logic [7:0] ADDR_ALLOW0 = 8'h08;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        pix_valid;
  logic [71:0] pix_data;
  logic        dfo_ready;
  logic        dfr_valid;
  logic [55:0] dfr_data;
  logic        def_ready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire         pix_ready;
  wire         dfo_valid;
  wire  [55:0] dfo_data;
  wire         dfr_ready;
  wire         def_valid;
  wire  [31:0] def_data;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire  [7:0]  scan_out;

  seamark_dhc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .dfo_valid (dfo_valid),
    .dfo_ready (dfo_ready),
    .dfo_data  (dfo_data),
    .dfr_valid (dfr_valid),
    .dfr_ready (dfr_ready),
    .dfr_data  (dfr_data),
    .def_valid (def_valid),
    .def_ready (def_ready),
    .def_data  (def_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks, with reg_clk out of phase with clk
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Unknown control outputs, counted once both resets have acted
  bit      checking;
  int      core_cycles;
  int      register_cycles;
  int      unknown [5];
  realtime first_unknown [5];
  string   names [5] = '{"pix_ready", "dfo_valid", "dfr_ready", "def_valid", "reg_ack"};

  function automatic void note_unknown(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("%t: %s is %b", $realtime, names[index], value);
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      note_unknown(0, pix_ready);
      note_unknown(1, dfo_valid);
      note_unknown(2, dfr_ready);
      note_unknown(3, def_valid);
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      register_cycles++;
      note_unknown(4, reg_ack);
    end
  end

  int pix_ready_high;
  always @(negedge clk) begin
    if (checking && pix_ready === 1'b1) pix_ready_high++;
  end

  // Register port, four-phase handshake
  int handshake_errors;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      handshake_errors++;
      $display("%t: no acknowledge for %s of 0x%02h", $realtime, write ? "write" : "read", address);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      handshake_errors++;
      $display("%t: acknowledge stuck after %s of 0x%02h", $realtime, write ? "write" : "read", address);
    end
    if (write)
      $display("%t: write 0x%02h = 0x%08h", $realtime, address, data);
    else
      $display("%t: read  0x%02h = 0x%08h", $realtime, address, read_data);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  logic [31:0] value;
  int          failures;
  logic        probe;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // A two-state run would hide every unknown, so it must not pass
    probe = 1'bx;
    if (probe !== 1'bx) $fatal(1, "FOUR-STATE FAIL: the simulator does not keep unknown values");

    checking = 1'b0;
    core_cycles = 0;
    register_cycles = 0;
    handshake_errors = 0;
    pix_ready_high = 0;
    foreach (unknown[index]) unknown[index] = 0;

    // Ports known from the start, resets unknown until power-up ends
    pix_valid = 1'b0;
    pix_data = 72'd0;
    dfo_ready = 1'b1;
    dfr_valid = 1'b0;
    dfr_data = 56'd0;
    def_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    #1;
    $display("before reset: pix_ready %b, dfo_valid %b, dfr_ready %b, def_valid %b, reg_ack %b",
             pix_ready, dfo_valid, dfr_ready, def_valid, reg_ack);
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // Both resets have acted after two edges of each clock
    repeat (2) @(posedge clk);
    repeat (2) @(posedge reg_clk);
    checking = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    idle(4);
    rst_n = 1'b1;

    // Idle, then a few accesses with one run of the enable
    idle(IDLE_CYCLES);
    reg_access(0, ADDR_CONFIG, 32'd0, value);
    reg_access(1, ADDR_ALLOW0, 32'h0000_0025, value);
    reg_access(0, ADDR_ALLOW0, 32'd0, value);
    reg_access(0, ADDR_STATUS, 32'd0, value);
    reg_access(1, ADDR_CTRL, 32'h0000_0001, value);
    idle(IDLE_CYCLES);
    reg_access(0, ADDR_STATUS, 32'd0, value);
    reg_access(0, ADDR_FLAGS, 32'd0, value);
    reg_access(1, ADDR_CTRL, 32'h0000_0000, value);
    idle(50);
    checking = 1'b0;

    // Summary
    failures = handshake_errors;
    $display("checked %0d clk cycles and %0d reg_clk cycles; pix_ready high in %0d",
             core_cycles, register_cycles, pix_ready_high);
    foreach (names[index]) begin
      if (unknown[index] == 0) begin
        $display("%s known in every cycle: PASS", names[index]);
      end else begin
        $display("%s unknown in %0d cycles, first at %t: FAIL", names[index], unknown[index],
                 first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS: no control output unknown after reset");
      $finish;
    end
    $fatal(1, "FOUR-STATE FAIL: %0d failures", failures);
  end

endmodule
