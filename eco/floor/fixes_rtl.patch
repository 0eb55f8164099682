diff -ru a/rtl/dhc_classifier.sv b/rtl/dhc_classifier.sv
--- a/rtl/dhc_classifier.sv
+++ b/rtl/dhc_classifier.sv
@@ -11,6 +11,8 @@
   input  logic                            clk,
   input  logic                            rst_n,
   input  logic                            scan_en,
+  // Turns the assertions off in scan test; no logic reads it
+  input  logic                            test_mode,
   input  logic                            enable,
   input  logic                            enable_next,
   input  logic                            dfr_valid,
@@ -230,19 +232,20 @@
     .WIDTH     (32),
     .ADDR_BITS (2)
   ) u_defect_fifo (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .scan_en   (scan_en),
-    .run       (run),
-    .push      (lookup_valid),
-    .push_data (defect),
-    .full      (fifo_full),
-    .out_valid (def_valid),
-    .out_ready (def_ready),
-    .out_data  (def_data)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .scan_en     (scan_en),
+    .run         (run),
+    .push        (lookup_valid),
+    .push_data   (defect),
+    .full        (fifo_full),
+    .almost_full (),
+    .out_valid   (def_valid),
+    .out_ready   (def_ready),
+    .out_data    (def_data)
   );
 
   // Credits keep every push within the FIFO
-  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid & fifo_full));
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(lookup_valid & fifo_full));
 
 endmodule
diff -ru a/rtl/dhc_diff_unit.sv b/rtl/dhc_diff_unit.sv
--- a/rtl/dhc_diff_unit.sv
+++ b/rtl/dhc_diff_unit.sv
@@ -2,8 +2,10 @@
 // The first stage saturates test minus reference to -127..127, takes the
 // gray bin from the reference and compares the difference with the 31 edges;
 // the second counts the edges at or below it, which gives the difference bin
-// for any edge table. Both stages hold together when the last one cannot hand its
-// beat to the outgoing FIFO and the histogram at the same edge.
+// for any edge table. Both stages hold together only while the histogram
+// cannot take the last one's beat. The outgoing FIFO's almost-full flag stops
+// the input stage early enough that the FIFO has a place for every beat that
+// the histogram takes.
 module dhc_diff_unit #(
   parameter int GRAY_BINS = 16
 ) (
@@ -18,7 +20,6 @@
   input  logic [30:0][7:0]      edges,
   output logic                  bin_valid,
   input  logic                  bin_ready,
-  input  logic                  fifo_full,
   output logic                  bin_last,
   output logic [3:0][10:0]      bin_key,
   output logic [55:0]           diff_data
@@ -45,7 +46,7 @@
   logic [3:0][30:0] thermometer;
 
   // Stage hold
-  assign advance = ~second_valid | (~fifo_full & bin_ready);
+  assign advance = ~second_valid | bin_ready;
   assign first_load = advance & beat_valid;
   assign second_load = advance & first_valid;
 
@@ -136,7 +137,7 @@
   end
 
   // Outputs to the histogram and the outgoing stream
-  assign bin_valid = second_valid & ~fifo_full;
+  assign bin_valid = second_valid;
 
   for (genvar p = 0; p < 4; p++) begin : g_out
     assign bin_key[p] = {second_segment[p], second_gray[p], second_bin[p]};
diff -ru a/rtl/dhc_hist_bank.sv b/rtl/dhc_hist_bank.sv
--- a/rtl/dhc_hist_bank.sv
+++ b/rtl/dhc_hist_bank.sv
@@ -13,6 +13,8 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  // Turns the assertions off in scan test; no logic reads it
+  input  logic        test_mode,
   input  logic        enable,
   // SRAM clear
   input  logic        clear_run,
@@ -257,11 +259,11 @@
   end
 
   // Read data of a word written at the same edge is never used
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
     ((increment_vote & !forward_loop & !forward_write) | increment_pass) |-> !$past(a_en & !a_we & b_en & (a_addr == b_addr), 2));
 
   // The pass never touches a set with a vote in flight
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
     pass_read |-> !set_busy[pass_set]);
 
 endmodule
diff -ru a/rtl/dhc_histogram.sv b/rtl/dhc_histogram.sv
--- a/rtl/dhc_histogram.sv
+++ b/rtl/dhc_histogram.sv
@@ -5,6 +5,8 @@
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   scan_en,
+  // Turns the assertions off in scan test; no logic reads it
+  input  logic                   test_mode,
   input  logic                   enable,
   // binned beats
   input  logic                   bin_valid,
@@ -166,6 +168,7 @@
     ) u_bank (
       .clk           (clk),
       .rst_n         (rst_n),
+      .test_mode     (test_mode),
       .enable        (enable),
       .clear_run     (clearing),
       .clear_index   (clear_index),
@@ -205,6 +208,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .scan_en        (scan_en),
+    .test_mode      (test_mode),
     .enable         (enable),
     .run_start      (run_start),
     .edges          (edges),
diff -ru a/rtl/dhc_input_stage.sv b/rtl/dhc_input_stage.sv
--- a/rtl/dhc_input_stage.sv
+++ b/rtl/dhc_input_stage.sv
@@ -3,7 +3,8 @@
 // the pipeline holds the main one, and pix_ready comes from a flop that drops
 // once the skid is taken. The stage counts accepted beats modulo 4,096 from the
 // rise of the enable, tags each tile's last beat and closes pix_ready in front
-// of a tile's first or last beat until the histogram side has caught up.
+// of a tile's first or last beat until the histogram side has caught up, and
+// while the outgoing FIFO is almost full.
 module dhc_input_stage (
   input  logic        clk,
   input  logic        rst_n,
@@ -13,6 +14,7 @@
   input  logic        clearing,
   input  logic        pass_done,
   input  logic        thresholds_moved,
+  input  logic        fifo_almost_full,
   input  logic        pix_valid,
   output logic        pix_ready,
   input  logic [71:0] pix_data,
@@ -162,7 +164,7 @@
   end
 
   assign started = enable & enable_delay[0] & enable_delay[1];
-  assign ready_next = enable_next & started & ~clearing & ~skid_valid_next & (~next_first | first_open) & (~next_last | last_open);
+  assign ready_next = enable_next & started & ~clearing & ~fifo_almost_full & ~skid_valid_next & (~next_first | first_open) & (~next_last | last_open);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/dhc_out_stream.sv b/rtl/dhc_out_stream.sv
--- a/rtl/dhc_out_stream.sv
+++ b/rtl/dhc_out_stream.sv
@@ -3,10 +3,14 @@
 // stored, otherwise into the store, so a stream that is never stalled passes
 // one beat a cycle with one edge of delay. The full flag is a flop computed
 // from the count after the edge, so it holds back exactly the beats that would
-// not fit.
+// not fit. The almost-full flag, also a flop, is set while at most IN_FLIGHT
+// entries are free, for a source that can still deliver IN_FLIGHT beats after
+// it sees the flag.
 module dhc_out_stream #(
   parameter int WIDTH     = 56,
-  parameter int ADDR_BITS = 1
+  parameter int ADDR_BITS = 1,
+  parameter int ENTRIES   = 1 << ADDR_BITS,
+  parameter int IN_FLIGHT = 0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -15,42 +19,61 @@
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
   output logic             full,
+  output logic             almost_full,
   output logic             out_valid,
   input  logic             out_ready,
   output logic [WIDTH-1:0] out_data
 );
 
-  localparam int ENTRIES = 1 << ADDR_BITS;
-
   logic                 pop;
   logic                 head_free;
-  logic                 from_store;
-  logic                 bypass;
-  logic                 store_write;
+  logic                 load_if_free;
   logic                 head_load;
   logic                 head_clk;
   logic [ADDR_BITS:0]   stored;
   logic [ADDR_BITS:0]   stored_next;
+  logic [ADDR_BITS:0]   stored_if_free;
+  logic [ADDR_BITS:0]   stored_if_held;
+  logic [ADDR_BITS:0]   stored_if_waiting;
   logic [ADDR_BITS-1:0] write_pointer;
   logic [ADDR_BITS-1:0] read_pointer;
-  logic [WIDTH-1:0]     entry [ENTRIES];
+  logic [ADDR_BITS-1:0] read_step;
+  logic [ADDR_BITS-1:0] read_if_free;
+  logic [ADDR_BITS-1:0] read_if_waiting;
+  logic [WIDTH-1:0]     entry [1 << ADDR_BITS];
 
   assign pop = out_valid & out_ready;
   assign head_free = ~out_valid | pop;
-  assign from_store = head_free & (stored != '0);
-  assign bypass = head_free & (stored == '0) & push;
-  assign store_write = push & ~bypass;
-  assign head_load = from_store | bypass;
-  assign stored_next = stored + {{ADDR_BITS{1'b0}}, store_write} - {{ADDR_BITS{1'b0}}, from_store};
+  assign load_if_free = (stored != '0) | push;
+  assign head_load = head_free & load_if_free;
+
+  // The count for a free head and for a held one, chosen by out_ready last,
+  // since the port's ready arrives late in the cycle. A push also comes late,
+  // behind the histogram's ready, so it only selects between counts formed
+  // from the flops.
+  assign stored_if_free = (stored == '0) ? '0 : (push ? stored : stored - 1'b1);
+  assign stored_if_held = push ? stored + 1'b1 : stored;
+  assign stored_if_waiting = out_valid ? stored_if_held : stored_if_free;
+  assign stored_next = out_ready ? stored_if_free : stored_if_waiting;
+
+  // The read pointer likewise, for a free head and for one that waits
+  assign read_step = (read_pointer == ADDR_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
+  assign read_if_free = load_if_free ? read_step : read_pointer;
+  assign read_if_waiting = out_valid ? read_pointer : read_if_free;
 
   // Store
+  // Every push writes the entry at the write pointer, which is free while
+  // the stream is not full, and moves the pointer. Every load of the head
+  // moves the read pointer, so a beat that goes straight into the head also
+  // passes its entry. The entry enables and the write pointer then hold no
+  // out_ready, which arrives late in the cycle.
   for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
     logic             entry_clk;
     logic [WIDTH-1:0] entry_data;
 
     dhc_clock_gate u_entry_gate (
       .clk         (clk),
-      .enable      (store_write & (write_pointer == ADDR_BITS'(e))),
+      .enable      (push & (write_pointer == ADDR_BITS'(e))),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
@@ -62,9 +85,17 @@
     assign entry[e] = entry_data;
   end
 
+  // Pointer values past the last entry never occur; they read 0, so that
+  // the read mux is defined for every pointer value
+  for (genvar e = ENTRIES; e < (1 << ADDR_BITS); e++) begin : g_unused
+    assign entry[e] = '0;
+  end
+
   // Head
   // The gate also opens in reset, so the port reads 0 even where reset is
-  // already low when simulation starts and the flops see no reset edge.
+  // already low when simulation starts and the flops see no reset edge. A
+  // loading head takes the store's oldest beat whenever the store holds one,
+  // so the data select needs no out_ready either.
   dhc_clock_gate u_head_gate (
     .clk         (clk),
     .enable      (head_load | ~rst_n),
@@ -75,7 +106,7 @@
   always_ff @(posedge head_clk or negedge rst_n) begin
     if (!rst_n) begin
       out_data <= '0;
-    end else if (from_store) begin
+    end else if (stored != '0) begin
       out_data <= entry[read_pointer];
     end else begin
       out_data <= push_data;
@@ -98,17 +129,38 @@
       full <= 1'b0;
     end else begin
       if (head_free) begin
-        out_valid <= from_store | push;
-      end
-      if (store_write) begin
-        write_pointer <= write_pointer + 1'b1;
+        out_valid <= load_if_free;
       end
-      if (from_store) begin
-        read_pointer <= read_pointer + 1'b1;
+      if (push) begin
+        write_pointer <= (write_pointer == ADDR_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
       end
+      read_pointer <= out_ready ? read_if_free : read_if_waiting;
       stored <= stored_next;
-      full <= (stored_next == (ADDR_BITS + 1)'(ENTRIES));
+      full <= head_free ? (stored_if_free == (ADDR_BITS + 1)'(ENTRIES)) : (stored_if_held == (ADDR_BITS + 1)'(ENTRIES));
+    end
+  end
+
+  // Almost-full flag
+  if (IN_FLIGHT > 0) begin : g_almost_full
+    localparam logic [ADDR_BITS:0] ALMOST_FULL_STORED = (ADDR_BITS + 1)'(ENTRIES - IN_FLIGHT);
+
+    logic almost_if_free;
+    logic almost_if_held;
+
+    assign almost_if_free = push ? (stored >= ALMOST_FULL_STORED) : (stored > ALMOST_FULL_STORED);
+    assign almost_if_held = push ? (stored >= ALMOST_FULL_STORED - 1'b1) : (stored >= ALMOST_FULL_STORED);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        almost_full <= 1'b0;
+      end else if (!run) begin
+        almost_full <= 1'b0;
+      end else begin
+        almost_full <= head_free ? almost_if_free : almost_if_held;
+      end
     end
+  end else begin : g_no_almost_full
+    assign almost_full = full;
   end
 
 endmodule
diff -ru a/rtl/dhc_reg_file.sv b/rtl/dhc_reg_file.sv
--- a/rtl/dhc_reg_file.sv
+++ b/rtl/dhc_reg_file.sv
@@ -1,9 +1,10 @@
 // Register file, core side of the register port.
 // The request level from the register interface is synchronized, and the
-// access is performed in the first cycle that sees it with the acknowledge low,
-// using the held write enable, address and data, which are stable by then. The
-// acknowledge follows the synchronized request, and a read leaves its data in
-// a register that changes only when the next read is performed.
+// access is performed in the first cycle that sees it with the acknowledge low
+// and the core running, using the held write enable, address and data, which
+// are stable by then. The acknowledge follows three edges later and falls
+// with the synchronized request, and a read leaves its data in a register that
+// changes only when the next read is performed.
 module dhc_reg_file #(
   parameter int GRAY_BINS = 16
 ) (
@@ -52,6 +53,8 @@
   };
 
   logic        request_sync;
+  logic        running;
+  logic [2:0]  performed;
   logic        access;
   logic        write;
   logic        read;
@@ -72,22 +75,44 @@
   logic [29:0] edge_pair_rising;
 
   // Handshake
+  // The core side of the handshake takes no reset of its own. The register
+  // side's reset clears the request, which reaches it through the request
+  // synchronizer, and the core reset reaches it only through the running
+  // synchronizer, so that neither reset changes a flop here between clk
+  // edges. An access is performed while the core runs and is acknowledged
+  // three edges later if the core has run throughout, so that a core reset
+  // near the access cancels it, and the request then waits for the reset's
+  // end. An acknowledged access stays acknowledged through a core reset
+  // until the request falls, so it is never performed again.
   dhc_sync u_request_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (request),
     .q     (request_sync)
   );
 
-  assign access = request_sync & ~ack;
+  dhc_sync u_running_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (rst_n),
+    .q     (running)
+  );
+
+  assign access = request_sync & ~ack & ~(|performed) & running;
   assign write = access & hold_we;
   assign read = access & ~hold_we;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    performed[0] <= access;
+    performed[1] <= performed[0] & running;
+    performed[2] <= performed[1] & running;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!request_sync) begin
       ack <= 1'b0;
-    end else begin
-      ack <= request_sync;
+    end else if (performed[2] && running) begin
+      ack <= 1'b1;
     end
   end
 
diff -ru a/rtl/dhc_threshold_pass.sv b/rtl/dhc_threshold_pass.sv
--- a/rtl/dhc_threshold_pass.sv
+++ b/rtl/dhc_threshold_pass.sv
@@ -4,15 +4,18 @@
 // between the vote register and the banks' write ports. Each bank then reads
 // its 256 words at its own pace, at most two cells ahead of the searches,
 // which take a cell once all eight banks have delivered it. The schedule asks
-// for 256 * t / 1400 words of every bank t cycles after the tile's last beat,
-// and a bank that could read but has fallen behind it holds the scheduler,
-// which frees the ports of every bank.
+// for 256 * t / 1400 words of every bank t cycles after the pass starts, and
+// a bank that could read but has fallen behind it holds the scheduler, which
+// frees the ports of every bank. The pass time that PASS_MAX and the late flag
+// report counts from the tile's last beat.
 module dhc_threshold_pass #(
   parameter int GRAY_BINS = 16
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  scan_en,
+  // Turns the assertions off in scan test; no logic reads it
+  input  logic                  test_mode,
   input  logic                  enable,
   input  logic                  run_start,
   // configuration
@@ -264,7 +267,7 @@
     .res_final        (res_final)
   );
 
-  // Cycles from the tile's last beat, and the read schedule
+  // Read schedule steps
   assign credit_sum = {1'b0, credit} + CREDIT_STEP;
 
   always_comb begin
@@ -277,25 +280,17 @@
     end
   end
 
+  // Cycles from the tile's last beat
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       timer_run <= 1'b0;
       elapsed <= '0;
-      credit <= '0;
-      schedule_word <= '0;
-      schedule_end <= 1'b0;
     end else if (!enable) begin
       timer_run <= 1'b0;
       elapsed <= '0;
-      credit <= '0;
-      schedule_word <= '0;
-      schedule_end <= 1'b0;
     end else if (in_last_accept) begin
       timer_run <= 1'b1;
       elapsed <= 16'd1;
-      credit <= CREDIT_STEP[7:0];
-      schedule_word <= '0;
-      schedule_end <= 1'b0;
     end else if (timer_run) begin
       if (res_valid && res_final) begin
         timer_run <= 1'b0;
@@ -303,6 +298,27 @@
       if (elapsed != 16'hffff) begin
         elapsed <= elapsed + 16'd1;
       end
+    end
+  end
+
+  // Read schedule from the pass start
+  // It starts with the pass and not at the tile's last beat, because the
+  // banks can read only from the start, and a schedule already ahead of them
+  // would hold the scheduler while every bank still has free port cycles.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      credit <= '0;
+      schedule_word <= '0;
+      schedule_end <= 1'b0;
+    end else if (!enable) begin
+      credit <= '0;
+      schedule_word <= '0;
+      schedule_end <= 1'b0;
+    end else if (start) begin
+      credit <= CREDIT_STEP[7:0];
+      schedule_word <= '0;
+      schedule_end <= 1'b0;
+    end else if (pass_active) begin
       if (credit_sum >= {1'b0, READ_END}) begin
         credit <= 8'(credit_sum - {1'b0, READ_END});
         if (schedule_word == LAST_WORD) begin
@@ -342,7 +358,7 @@
   end
 
   // The pass never touches a set that still has a vote in flight
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
     pass_active |-> !set_busy[pass_set]);
 
 endmodule
diff -ru a/rtl/seamark_dhc.sv b/rtl/seamark_dhc.sv
--- a/rtl/seamark_dhc.sv
+++ b/rtl/seamark_dhc.sv
@@ -55,6 +55,7 @@
   logic [3:0][10:0]                bin_key;
   logic [55:0]                     diff_data;
   logic                            fifo_full;
+  logic                            fifo_almost_full;
   logic                            res_valid;
   logic [1:0]                      res_segment;
   logic [3:0]                      res_gray;
@@ -153,6 +154,7 @@
     .clearing         (clearing),
     .pass_done        (pass_done),
     .thresholds_moved (thresholds_moved),
+    .fifo_almost_full (fifo_almost_full),
     .pix_valid        (pix_valid),
     .pix_ready        (pix_ready),
     .pix_data         (pix_data),
@@ -177,28 +179,39 @@
     .edges      (edges),
     .bin_valid  (bin_valid),
     .bin_ready  (bin_ready),
-    .fifo_full  (fifo_full),
     .bin_last   (bin_last),
     .bin_key    (bin_key),
     .diff_data  (diff_data)
   );
 
-  // A beat enters the FIFO exactly when the histogram takes it
+  // A beat enters the FIFO exactly when the histogram takes it. After the
+  // almost-full flag rises, at most four beats still arrive: those in the main
+  // register and both difference stages, and one in the skid register or at
+  // the port, since pix_ready is high only while the skid register is empty.
+  // With eight entries the flag rises at four stored beats, so a short stall
+  // of dfo_ready leaves beats in the store without stopping the input.
   dhc_out_stream #(
     .WIDTH     (56),
-    .ADDR_BITS (1)
+    .ADDR_BITS (3),
+    .ENTRIES   (8),
+    .IN_FLIGHT (4)
   ) u_out (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .scan_en   (scan_en),
-    .run       (enable & enable_next),
-    .push      (bin_valid & bin_ready),
-    .push_data (diff_data),
-    .full      (fifo_full),
-    .out_valid (dfo_valid),
-    .out_ready (dfo_ready),
-    .out_data  (dfo_data)
-  );
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
+    .run         (enable & enable_next),
+    .push        (bin_valid & bin_ready),
+    .push_data   (diff_data),
+    .full        (fifo_full),
+    .almost_full (fifo_almost_full),
+    .out_valid   (dfo_valid),
+    .out_ready   (dfo_ready),
+    .out_data    (dfo_data)
+  );
+
+  // The almost-full flag leaves a place for every push
+  assert property (@(posedge clk) disable iff (!core_rst_n || test_mode)
+    !(bin_valid & bin_ready & fifo_full));
 
   // Histogram and threshold pass
   dhc_histogram #(
@@ -207,6 +220,7 @@
     .clk            (clk),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
+    .test_mode      (test_mode),
     .enable         (enable),
     .bin_valid      (bin_valid),
     .bin_ready      (bin_ready),
@@ -258,6 +272,7 @@
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .enable        (enable),
     .enable_next   (enable_next),
     .dfr_valid     (dfr_valid),
