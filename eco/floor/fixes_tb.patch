diff -ru a/tb/seamark_dhc_tb.sv b/tb/seamark_dhc_tb.sv
--- a/tb/seamark_dhc_tb.sv
+++ b/tb/seamark_dhc_tb.sv
@@ -63,6 +63,9 @@
   logic [31:0] reg_rdata;
   logic        reg_ack;
   logic [7:0]  scan_out;
+  logic        scan_en;
+  logic        test_mode;
+  logic [7:0]  scan_in;
 
   seamark_dhc dut (
     .clk       (clk),
@@ -87,28 +90,36 @@
     .reg_wdata (reg_wdata),
     .reg_rdata (reg_rdata),
     .reg_ack   (reg_ack),
-    .scan_en   (1'b0),
-    .test_mode (1'b0),
-    .scan_in   (8'h00),
+    .scan_en   (scan_en),
+    .test_mode (test_mode),
+    .scan_in   (scan_in),
     .scan_out  (scan_out)
   );
 
-  // Clocks
+  // Clocks. The scan test changes both periods while it runs.
   real period_ns;
+  real reg_period_ns;
+  real clk_rise_ns;
   longint cycle;
 
   initial begin
     clk = 1'b0;
+    clk_rise_ns = 0.0;
     period_ns = 8.333;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
-    forever #(period_ns / 2.0) clk = ~clk;
+    forever begin
+      #(period_ns / 2.0);
+      clk = ~clk;
+      if (clk) clk_rise_ns = $realtime;
+    end
   end
 
   // The register clock starts 3.7 ns in, and its edges drift slowly across clk's
   initial begin
     reg_clk = 1'b0;
+    reg_period_ns = 25.0;
     #3.7;
-    forever #12.5 reg_clk = ~reg_clk;
+    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
   end
 
   initial cycle = 0;
@@ -1616,9 +1627,10 @@
   // two-stage reset synchronizer. A reference enable, whose request reaches
   // the core's request synchronizer at a known edge, gives the latency from
   // that edge to the first accepted beat. The same enable request, held
-  // through a core reset, reaches that synchronizer at the third edge after
-  // rst_n rises (two edges of reset synchronizer, then the first sample), so
-  // its first beat must be accepted exactly that latency later.
+  // through a core reset, is performed once the core has run for two edges
+  // after its reset synchronizer releases, as if it had reached the request
+  // synchronizer at the third edge after rst_n rises, so its first beat must
+  // be accepted exactly that latency later.
   task automatic reset_release_timing();
     longint sample_edge;
     longint release_edge;
@@ -2752,6 +2764,517 @@
                      (longint'(in_count - TILE_BEATS) * 4 * 1000) / span));
   endtask
 
+  //--------------------------------------------------------------------------
+  // Pass schedule, outgoing stall, register acknowledge and scan test runs
+
+  localparam int PASS_BOUND = 1500;
+  localparam int OUTPUT_STALL_CYCLES = 3000;
+  localparam logic [31:0] ALLOW_PATTERN = 32'h0000_1234;
+  localparam logic [31:0] ALLOW_RESET = 32'h0000_0010;
+  localparam int SCAN_CYCLES = 400;
+  localparam real SCAN_PERIOD_NS = 40.0;
+
+  bit directed_start;
+  string directed_name;
+
+  function automatic bit is_directed(input string name);
+    return name == "pass_spread" || name == "pass_flat" || name == "output_stall" || name == "reset_ack" ||
+           name == "scan_assertions";
+  endfunction
+
+  // Four equal pixels of a random cell, so one vote, in the given bank
+  function automatic logic [71:0] single_vote_beat(input int bank);
+    logic [17:0] pixel;
+    int segment;
+    int gray;
+    int bin;
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      segment = random_range(0, 3);
+      gray = random_range(0, gray_bins - 1);
+      bin = 8 * random_range(0, 3) + (bank - int'(shadow_skew[segment][gray]) + 8) % 8;
+      pixel = cell_pixel(segment, gray, difference_in_bin(bin));
+      if (pixel_bank(pixel) == bank) return {4{pixel}};
+    end
+    fail($sformatf("no pixel found whose vote goes to bank %0d", bank));
+    return '0;
+  endfunction
+
+  task automatic expect_stalls(input int conflicts_most, input int pass_most, input string when);
+    logic [31:0] data;
+    read_register(ADDR_STALLS, data);
+    note($sformatf("STALLS conflict %0d pass %0d %s", data[15:0], data[31:16], when));
+    if (int'(data[15:0]) > conflicts_most)
+      fail($sformatf("STALLS[15:0] reads %0d %s, expected at most %0d", data[15:0], when, conflicts_most));
+    if (int'(data[31:16]) > pass_most)
+      fail($sformatf("STALLS[31:16] reads %0d %s, expected at most %0d", data[31:16], when, pass_most));
+  endtask
+
+  // Every pass so far ended within 1,500 cycles of its tile's last beat
+  task automatic expect_pass_bound(input string when);
+    logic [31:0] data;
+    read_register(ADDR_PASS_MAX, data);
+    note($sformatf("PASS_MAX %0d cycles %s", data[15:0], when));
+    if (int'(data[15:0]) > PASS_BOUND) fail($sformatf("PASS_MAX reads %0d %s, over %0d cycles", data[15:0], when, PASS_BOUND));
+    read_register(ADDR_FLAGS, data);
+    if (data[0]) fail($sformatf("FLAGS.late_pass set %s", when));
+  endtask
+
+  // One vote a beat, beat i's in bank i mod 8, at full rate over three
+  // tiles, with the hub returning tile k from the first beat of tile k+2.
+  // Every bank is free in seven cycles of eight, which is far more than
+  // 256 reads in 1,500 cycles need, so no pass may hold the scheduler.
+  task automatic run_pass_spread();
+    int tiles;
+    longint span;
+    tiles = 3;
+    check_late_pass = 1;
+    release_resets();
+    read_gray_bins();
+    for (int i = 0; i < tiles * TILE_BEATS; i++) source[i] = single_vote_beat(i % 8);
+    source_count = tiles * TILE_BEATS;
+    source_index = 0;
+    set_hub(HUB_NOMINAL);
+    enable_run();
+    while (in_count == 0) tick(1);
+    expect_full_rate = 1;
+    for (int tile = 0; tile < tiles; tile++) begin
+      if (tile + 1 < tiles) begin
+        while (in_count < (tile + 1) * TILE_BEATS + PASS_BOUND + 50) tick(1);
+      end else begin
+        wait_input_done();
+        tick(PASS_BOUND + 50);
+      end
+      expect_stalls(0, 0, $sformatf("after pass %0d of spread votes", tile));
+    end
+    expect_full_rate = 0;
+    span = in_last_cycle[tiles - 1] - in_first_cycle[0] + 1;
+    note($sformatf("spread votes: %0d beats in %0d cycles, pix_ready low in %0d cycles with pix_valid high",
+                   source_count, span, full_rate_misses));
+    if (full_rate_misses != 0 || span != longint'(source_count))
+      fail($sformatf("spread votes: pix_ready fell in %0d cycles, %0d beats took %0d cycles", full_rate_misses,
+                     source_count, span));
+    wait_returned(TILE_BEATS);
+    check_counters();
+    expect_pass_bound("after spread votes");
+    check_register(ADDR_FLAGS);
+  endtask
+
+  // Two tiles whose pixels all share one segment, gray bin and difference,
+  // so every vote goes to one bank, then two tiles with two bins of that
+  // bank in every beat, and two whose beats take turns over the four bins
+  // of that bank in the cell, one a beat. Each cycle that the pass holds the
+  // scheduler frees every bank, so it holds at most 256 cycles a tile.
+  task automatic run_pass_flat();
+    int segment;
+    int gray;
+    int differences [4];
+    int bin;
+    string label;
+    check_late_pass = 1;
+    release_resets();
+    read_gray_bins();
+    segment = 1;
+    gray = 6;
+    bin = 20;
+    for (int j = 0; j < 4; j++) begin
+      differences[j] = difference_in_bin(bin % 32);
+      if (pixel_bank(cell_pixel(segment, gray, differences[j])) != pixel_bank(cell_pixel(segment, gray, differences[0])) ||
+          (j > 0 && pixel_key(cell_pixel(segment, gray, differences[j])) == pixel_key(cell_pixel(segment, gray, differences[0]))))
+        fail("the bins of the flat tiles are not distinct bins of one bank");
+      bin += 8;
+    end
+    for (int variant = 0; variant < 3; variant++) begin
+      if (variant == 0) label = "one bin";
+      else if (variant == 1) label = "two bins of one bank in every beat";
+      else label = "four bins of one bank in turn";
+      if (variant > 0) disable_run();
+      for (int i = 0; i < 2 * TILE_BEATS; i++)
+        for (int p = 0; p < 4; p++)
+          if (variant == 0) source[i][18*p +: 18] = cell_pixel(segment, gray, differences[0]);
+          else if (variant == 1) source[i][18*p +: 18] = cell_pixel(segment, gray, differences[p / 2]);
+          else source[i][18*p +: 18] = cell_pixel(segment, gray, differences[i % 4]);
+      source_count = 2 * TILE_BEATS;
+      source_index = 0;
+      set_hub(HUB_AT_ONCE);
+      enable_run();
+      while (in_count < TILE_BEATS) tick(1);
+      tick(PASS_BOUND + 50);
+      expect_stalls((variant == 1) ? 65535 : 0, 256, $sformatf("after pass 0 of flat tiles, %s", label));
+      wait_input_done();
+      tick(PASS_BOUND + 50);
+      expect_stalls((variant == 1) ? 65535 : 0, 512, $sformatf("after pass 1 of flat tiles, %s", label));
+      expect_pass_bound($sformatf("after flat tiles, %s", label));
+      wait_returned(TILE_BEATS);
+      if (expect_dfo.size() != 0) fail($sformatf("flat tiles, %s: %0d outgoing beats never left", label, expect_dfo.size()));
+      check_counters();
+      check_register(ADDR_FLAGS);
+    end
+  endtask
+
+  // A tile at full rate with the hub returning at once, where dfo_ready
+  // falls for 3,000 cycles near the tile's last beat: once 4,094 beats are
+  // accepted, then 1, 3, 4 and 5 beats before the last, at the last, and
+  // one cycle after it with beats already waiting in the outgoing FIFO.
+  // Whatever dfo_ready does, the pass must end within 1,500 cycles of the
+  // last beat, and the first returning beat must not wait past that. Each
+  // case is a run of its own, so that PASS_MAX and late_pass are its own.
+  task automatic run_output_stall();
+    int ahead [7];
+    logic [31:0] data;
+    string label;
+    ahead = '{2, 1, 3, 4, 5, 0, -1};
+    check_late_pass = 1;
+    release_resets();
+    read_gray_bins();
+    foreach (ahead[k]) begin
+      if (ahead[k] >= 0) label = $sformatf("dfo_ready low once %0d beats are accepted", TILE_BEATS - ahead[k]);
+      else label = "dfo_ready low one cycle after the last beat, with beats in the FIFO";
+      if (k > 0) disable_run();
+      write_register(ADDR_FLAGS, FLAG_LATE_PASS | FLAG_EARLY_RETURN);
+      set_source_noise(TILE_BEATS);
+      set_hub(HUB_AT_ONCE);
+      enable_run();
+      if (ahead[k] >= 0) begin
+        while (in_count < TILE_BEATS - ahead[k]) tick(1);
+      end else begin
+        // One-cycle falls leave beats in the FIFO when the last beat is taken
+        while (in_count < TILE_BEATS - 6) tick(1);
+        dfo_low_until = cycle + 2;
+        while (in_count < TILE_BEATS - 3) tick(1);
+        dfo_low_until = cycle + 2;
+        while (in_count < TILE_BEATS) tick(1);
+        tick(1);
+      end
+      dfo_low_until = cycle + 1 + OUTPUT_STALL_CYCLES;
+      while (in_count < TILE_BEATS) tick(1);
+
+      // The pass and the first returning beat, while dfo_ready is still low
+      while (cycle < in_last_cycle[0] + PASS_BOUND + 10) tick(1);
+      if (ret_count == 0)
+        fail($sformatf("%s: returning tile 0 still waits %0d cycles after the last beat", label, cycle - in_last_cycle[0]));
+      else
+        note($sformatf("%s: first returning beat %0d cycles after the last beat", label, ret_first_cycle[0] - in_last_cycle[0]));
+      read_register(ADDR_PASS_MAX, data);
+      note($sformatf("%s: PASS_MAX %0d cycles", label, data[15:0]));
+      if (data[15:0] == 16'd0) fail($sformatf("%s: the pass has not ended %0d cycles after the last beat", label,
+                                             cycle - in_last_cycle[0]));
+      else if (int'(data[15:0]) > PASS_BOUND) fail($sformatf("%s: PASS_MAX reads %0d, over %0d cycles", label, data[15:0],
+                                                           PASS_BOUND));
+      read_register(ADDR_FLAGS, data);
+      if (data[0]) fail($sformatf("%s: FLAGS.late_pass set", label));
+
+      // Every beat leaves on dfo in order once dfo_ready rises. The first
+      // case also takes the whole returning tile; the others end once the
+      // outgoing stream is empty.
+      if (k == 0) begin
+        drain_run();
+        check_counters();
+        check_register(ADDR_FLAGS);
+      end else begin
+        while (dfo_count < TILE_BEATS) tick(1);
+        tick(20);
+        if (expect_dfo.size() != 0) fail($sformatf("%s: %0d outgoing beats never left", label, expect_dfo.size()));
+      end
+    end
+  endtask
+
+  // reg_ack's last rise
+  real ack_rise_ns;
+  initial ack_rise_ns = 0.0;
+  always @(posedge reg_ack) ack_rise_ns = $realtime;
+
+  // A short core reset, with the bench's view of the core cleared
+  task automatic pulse_core_reset(input real width_ns, output real release_ns);
+    rst_n = 1'b0;
+    flush_streams();
+    shadow_reset();
+    #(width_ns);
+    rst_n = 1'b1;
+    release_ns = $realtime;
+  endtask
+
+  // Earliest reg_ack of an access that the core performs after rst_n rose.
+  // The reset synchronizer lets the core go at the second clk edge after
+  // the release, so such an access takes the third edge at the earliest, and
+  // its acknowledge then passes two reg_clk stages. A clk edge at the release
+  // itself is counted, which can only make the bound earlier.
+  task automatic after_reset_bound(input real release_ns, output real bound_ns);
+    int edges;
+    edges = (clk_rise_ns == release_ns) ? 1 : 0;
+    while (edges < 3) begin
+      @(posedge clk);
+      edges++;
+    end
+    repeat (2) @(posedge reg_clk);
+    bound_ns = $realtime;
+  endtask
+
+  // A read of ALLOW0 cut by a core reset start_ns after the request. An
+  // access that the core performed before the reset returns the pattern; one
+  // that waited for the reset's end returns the reset value, and then its
+  // acknowledge can't come before the bound.
+  task automatic reset_during_read(input real start_ns, input real width_ns, inout int held, inout int waited);
+    logic [31:0] data;
+    real release_ns;
+    real bound_ns;
+    write_register(ADDR_ALLOW, ALLOW_PATTERN);
+    ack_rise_ns = -1.0;
+    fork
+      read_register(ADDR_ALLOW, data);
+      begin
+        @(posedge reg_req);
+        #(start_ns);
+        pulse_core_reset(width_ns, release_ns);
+        after_reset_bound(release_ns, bound_ns);
+      end
+    join
+    if (data === ALLOW_PATTERN) begin
+      held++;
+    end else if (data === ALLOW_RESET && ack_rise_ns >= bound_ns) begin
+      waited++;
+    end else if (data === ALLOW_RESET) begin
+      fail($sformatf("read of ALLOW0 with rst_n low for %0.1f ns from %0.1f ns after the request returned the reset value with reg_ack %0.2f ns after the release, before an access after the reset can be acknowledged (%0.2f ns)",
+                     width_ns, start_ns, ack_rise_ns - release_ns, bound_ns - release_ns));
+    end else begin
+      fail($sformatf("read of ALLOW0 with rst_n low for %0.1f ns from %0.1f ns after the request returned %h, expected %h or the reset value %h",
+                     width_ns, start_ns, data, ALLOW_PATTERN, ALLOW_RESET));
+    end
+  endtask
+
+  // A write of 1 to CTRL cut by a core reset, which starts start_ns after
+  // the given number of reg_clk rises from the request. Acknowledged before
+  // an access after the reset could be, the write was performed before the
+  // reset, which cleared it, so the enable must read 0 and pix_ready stay low.
+  task automatic reset_during_enable(input int rises, input real start_ns, input real width_ns, input bit watch,
+                                     inout int cleared, inout int waited);
+    logic [31:0] data;
+    real release_ns;
+    real bound_ns;
+    bit early;
+    string label;
+    ack_rise_ns = -1.0;
+    fork
+      write_register(ADDR_CTRL, 32'h1);
+      begin
+        @(posedge reg_req);
+        repeat (rises) @(posedge reg_clk);
+        #(start_ns);
+        pulse_core_reset(width_ns, release_ns);
+        after_reset_bound(release_ns, bound_ns);
+      end
+    join
+    early = (ack_rise_ns < bound_ns);
+    label = $sformatf("rst_n low for %0.1f ns from %0.1f ns after reg_clk rise %0d of the request, reg_ack %0.2f ns after the release",
+                      width_ns, start_ns, rises, ack_rise_ns - release_ns);
+    read_register(ADDR_CTRL, data);
+    if (data[0] !== 1'b0) begin
+      if (early) fail($sformatf("write of 1 to CTRL, %s: CTRL.enable reads 1 after the reset", label));
+      else waited++;
+      disable_run();
+    end else begin
+      cleared++;
+      if (watch)
+        for (int i = 0; i < 300; i++) begin
+          tick(1);
+          if (pix_ready !== 1'b0) begin
+            fail($sformatf("write of 1 to CTRL, %s: pix_ready rose after the reset", label));
+            break;
+          end
+        end
+    end
+  endtask
+
+  // Accesses raised in the first reg_clk cycle after a core reset ends
+  task automatic first_access_after_reset();
+    logic [31:0] data;
+    write_register(ADDR_ALLOW, ALLOW_PATTERN);
+    fork
+      apply_core_reset(12);
+      begin
+        @(posedge rst_n);
+        read_register(ADDR_ALLOW, data);
+      end
+    join
+    if (data !== ALLOW_RESET) fail($sformatf("ALLOW0 reads %h in the first access after a core reset", data));
+    fork
+      apply_core_reset(7);
+      begin
+        @(posedge rst_n);
+        write_register(ADDR_ALLOW, ALLOW_PATTERN);
+      end
+    join
+    check_register(ADDR_ALLOW);
+
+    // The enable in the first cycle: the clear, then beats through
+    set_source_noise(200);
+    set_hub(HUB_HOLD);
+    fork
+      apply_core_reset(9);
+      begin
+        @(posedge rst_n);
+        enable_run();
+      end
+    join
+    while (dfo_count < 200) tick(1);
+    disable_run();
+    check_map();
+  endtask
+
+  task automatic run_reset_ack();
+    logic [31:0] data;
+    real request_ns;
+    real access_ns;
+    int held;
+    int waited;
+    int cleared;
+    int steps;
+    real widths [2];
+    release_resets();
+    read_gray_bins();
+    write_register(ADDR_ALLOW, ALLOW_PATTERN);
+    fork
+      read_register(ADDR_ALLOW, data);
+      begin
+        @(posedge reg_req);
+        request_ns = $realtime;
+      end
+    join
+    access_ns = ack_rise_ns - request_ns;
+    if (data !== ALLOW_PATTERN) fail($sformatf("ALLOW0 reads %h, expected %h", data, ALLOW_PATTERN));
+    note($sformatf("a read takes %0.2f ns from reg_req to reg_ack", access_ns));
+
+    // Resets of 2 and 5 ns across a whole read, in steps of 0.5 ns
+    steps = int'(access_ns / 0.5) + 5;
+    widths = '{2.0, 5.0};
+    foreach (widths[w]) begin
+      held = 0;
+      waited = 0;
+      for (int step = 0; step < steps; step++) reset_during_read(0.5 * step, widths[w], held, waited);
+      note($sformatf("reads cut by a %0.1f ns core reset: %0d performed before it, %0d after it", widths[w], held, waited));
+      if (held == 0 || waited == 0) fail($sformatf("the %0.1f ns resets did not reach both sides of the access", widths[w]));
+    end
+
+    // Resets of 5 to 20 ns across a write of 1 to CTRL, then 2 ns after each
+    // reg_clk rise of the handshake with pix_ready watched
+    cleared = 0;
+    waited = 0;
+    for (int step = 0; step < steps; step++) reset_during_enable(0, 0.5 * step, 5.0 * (1 + step % 4), 0, cleared, waited);
+    for (int rises = 1; rises <= 6; rises++)
+      for (int width = 5; width <= 20; width += 5) reset_during_enable(rises, 2.0, real'(width), 1, cleared, waited);
+    note($sformatf("writes of 1 to CTRL cut by a core reset: %0d left the enable at 0, %0d performed after it", cleared, waited));
+
+    first_access_after_reset();
+  endtask
+
+  // Scan test entered in mid-run, once the given number of beats are
+  // accepted, at the shift clocks: scan_en high in most cycles and random
+  // scan_in and functional inputs, with both resets released. Both resets
+  // together then end scan test.
+  task automatic scan_from_run(input int entry_beats);
+    real functional_period;
+    real functional_reg_period;
+    bit scan_done;
+    release_resets();
+    read_gray_bins();
+    set_source_noise(2 * TILE_BEATS);
+    set_hub(HUB_AT_ONCE);
+    enable_run();
+    while (in_count < entry_beats) tick(1);
+
+    // The run is abandoned from here
+    engine_on = 0;
+    checks_live = 0;
+    flush_streams();
+    shadow_enable = 0;
+    functional_period = period_ns;
+    functional_reg_period = reg_period_ns;
+    @(negedge clk);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    period_ns = SCAN_PERIOD_NS;
+    reg_period_ns = SCAN_PERIOD_NS;
+    scan_done = 0;
+    fork
+      begin
+        for (int i = 0; i < SCAN_CYCLES; i++) begin
+          @(negedge clk);
+          scan_en = pick(85);
+          scan_in = 8'($urandom);
+          pix_valid = 1'($urandom);
+          pix_data = {$urandom, $urandom, $urandom};
+          dfo_ready = 1'($urandom);
+          dfr_valid = 1'($urandom);
+          dfr_data = {$urandom, $urandom};
+          def_ready = 1'($urandom);
+        end
+        scan_done = 1;
+      end
+      while (!scan_done) begin
+        @(negedge reg_clk);
+        reg_req = 1'($urandom);
+        reg_we = 1'($urandom);
+        reg_addr = 8'($urandom);
+        reg_wdata = $urandom;
+      end
+    join
+    note($sformatf("%0d scan cycles at %0.1f ns from beat %0d", SCAN_CYCLES, SCAN_PERIOD_NS, entry_beats));
+
+    // Both resets together, then the functional clocks
+    @(negedge clk);
+    rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = 8'h00;
+    reg_req = 1'b0;
+    reg_we = 1'b0;
+    pix_valid = 1'b0;
+    dfr_valid = 1'b0;
+    period_ns = functional_period;
+    reg_period_ns = functional_reg_period;
+    bench_defaults();
+    engine_on = 1;
+    tick(4);
+    checks_live = 1;
+    tick(16);
+    last_progress = cycle;
+  endtask
+
+  // Scan test entered while a tile's last votes reach the banks and the
+  // pass starts, and again in mid-pass, where no assertion may fire, then
+  // one tile through both streams as after power-up
+  task automatic run_scan_assertions();
+    int entries [5];
+    entries = '{1, 3, 5, 7, 100};
+    foreach (entries[i]) scan_from_run(TILE_BEATS + entries[i]);
+    check_late_pass = 1;
+    release_resets();
+    read_gray_bins();
+    check_map();
+    set_source_noise(TILE_BEATS);
+    set_hub(HUB_AT_ONCE);
+    enable_run();
+    drain_run();
+    check_counters();
+    check_register(ADDR_FLAGS);
+  endtask
+
+  initial begin
+    directed_start = 0;
+    forever begin
+      wait (directed_start);
+      case (directed_name)
+        "pass_spread":     run_pass_spread();
+        "pass_flat":       run_pass_flat();
+        "output_stall":    run_output_stall();
+        "reset_ack":       run_reset_ack();
+        "scan_assertions": run_scan_assertions();
+        default:           fail({"unknown test ", directed_name});
+      endcase
+      directed_start = 0;
+    end
+  end
+
   // The floor runs wait in a process of their own. The simulator turns each
   // process into one C++ function, and keeping the main one at the base's
   // size keeps the bench's build time near the base's.
@@ -2778,9 +3301,15 @@
   end
 
   task automatic run_floor(input string name);
-    floor_name = name;
-    floor_start = 1;
-    wait (!floor_start);
+    if (is_directed(name)) begin
+      directed_name = name;
+      directed_start = 1;
+      wait (!directed_start);
+    end else begin
+      floor_name = name;
+      floor_start = 1;
+      wait (!floor_start);
+    end
   endtask
 
   //--------------------------------------------------------------------------
@@ -2886,6 +3415,11 @@
       "floor_nonrising": return 30000;
       "floor_cases":     return 100000;
       "workload_floor":  return 90000;
+      "pass_spread":     return 40000;
+      "pass_flat":       return 100000;
+      "output_stall":    return 90000;
+      "reset_ack":       return 90000;
+      "scan_assertions": return 60000;
       default:           return 50000;
     endcase
   endfunction
@@ -2953,6 +3487,9 @@
     dfr_valid = 1'b0;
     dfr_data = '0;
     def_ready = 1'b0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = 8'h00;
 
     // +test takes one run, or a run followed by floor runs, separated by commas
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
