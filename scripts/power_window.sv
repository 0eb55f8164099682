// Activity dump of the testbench's dut over one window of a run
`timescale 1ns/1ps

module power_window;
  seamark_dhc_tb bench ();

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_MBIST_CMD = 8'h30;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h32;
  localparam logic [15:0] MBIST_KEY = 16'h4D42;

  string window;
  string dump_file;
  longint limit_cycles;
  longint start_cycle;
  longint release_cycle;
  bit dumping;
  bit closed;

  // Register transfers as the port acknowledges them
  wire write_ack = bench.reg_req && bench.reg_we && bench.reg_ack;
  wire read_ack = bench.reg_req && !bench.reg_we && bench.reg_ack;
  wire enable_write = write_ack && bench.reg_addr == ADDR_CTRL && bench.reg_wdata[0];
  wire test_start = write_ack && bench.reg_addr == ADDR_MBIST_CMD && bench.reg_wdata[31:16] == MBIST_KEY &&
    bench.reg_wdata[1:0] == 2'b01;
  wire test_idle_read = read_ack && bench.reg_addr == ADDR_MBIST_STATUS && !bench.reg_rdata[0];

  initial begin
    if (!$value$plusargs("power_window=%s", window)) window = "workload";
    if (!$value$plusargs("power_vcd=%s", dump_file)) dump_file = "activity.vcd";
    if (!$value$plusargs("power_cycles=%d", limit_cycles)) limit_cycles = 0;
    dumping = 0;
    closed = 0;
    release_cycle = -1;
    if (window == "run") open_window("start of the run");
  end

  task automatic open_window(input string reason);
    if (dumping || closed) return;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    dumping = 1;
    start_cycle = bench.cycle;
    $display("POWER WINDOW open at cycle %0d, %0t: %s", bench.cycle, $time, reason);
  endtask

  // The VCD is cut at $dumpoff afterwards, so that its last time stamp ends
  // the window and the rest of the run adds no time to the activity.
  task automatic close_window(input string reason);
    if (!dumping) return;
    $dumpoff;
    $dumpflush;
    dumping = 0;
    closed = 1;
    $display("POWER WINDOW closed at cycle %0d, %0t after %0d cycles: %s", bench.cycle, $time,
      bench.cycle - start_cycle, reason);
  endtask

  // Run: the whole run from time 0, as sign-off's power check takes it.
  // Workload: from the enable write on. Idle: from 64 cycles after both
  // resets end, with the clock running and the enable at 0, to that write.
  // Memory test: from the accepted start to the first status read without busy.
  always @(posedge bench.clk) begin
    if (release_cycle < 0 && bench.rst_n && bench.reg_rst_n) release_cycle = bench.cycle;
    case (window)
      "run": ;
      "workload": begin
        if (enable_write) open_window("CTRL.enable written 1");
      end
      "idle": begin
        if (release_cycle >= 0 && bench.cycle == release_cycle + 64) open_window("resets released, enable 0");
        if (enable_write) close_window("CTRL.enable written 1");
      end
      "mbist": begin
        if (test_start) open_window("keyed start of the memory test");
        if (dumping && test_idle_read) close_window("MBIST_STATUS read with busy 0");
      end
      default: begin
        $display("POWER WINDOW FAIL: unknown window %s", window);
        $finish(1);
      end
    endcase
    if (dumping && limit_cycles > 0 && bench.cycle - start_cycle >= limit_cycles)
      close_window($sformatf("limit of %0d cycles", limit_cycles));
  end

  final begin
    if (dumping)
      $display("POWER WINDOW open until the end of the run, %0d cycles", bench.cycle - start_cycle);
    else if (!closed)
      $display("POWER WINDOW FAIL: the window never opened");
  end
endmodule
