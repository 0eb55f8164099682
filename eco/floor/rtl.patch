diff -ruN a/rtl/dhc_histogram.sv b/rtl/dhc_histogram.sv
--- a/rtl/dhc_histogram.sv	2026-12-21 02:29:30.235413267 +0000
+++ b/rtl/dhc_histogram.sv	2026-12-21 02:35:21.372625118 +0000
@@ -14,6 +14,7 @@
   // configuration
   input  logic [30:0][7:0]       edges,
   input  logic [3:0][15:0]       allow,
+  input  logic [3:0][6:0]        floor,
   input  logic [3:0][15:0][2:0]  skew,
   input  logic                   in_last_accept,
   // result buffer writes
@@ -208,6 +209,7 @@
     .run_start      (run_start),
     .edges          (edges),
     .allow          (allow),
+    .floor          (floor),
     .skew           (skew),
     .in_last_accept (in_last_accept),
     .tile_end       (tile_end),
diff -ruN a/rtl/dhc_reg_file.sv b/rtl/dhc_reg_file.sv
--- a/rtl/dhc_reg_file.sv	2026-12-21 02:29:30.235623501 +0000
+++ b/rtl/dhc_reg_file.sv	2026-12-21 02:35:21.371065700 +0000
@@ -21,6 +21,7 @@
   output logic [30:0][7:0]          edges,
   output logic [3:0][15:0]          allow,
   output logic [3:0][15:0][2:0]     skew,
+  output logic [3:0][6:0]           floor,
   input  logic                      clearing,
   input  logic                      pass_active,
   input  logic                      return_waiting,
@@ -110,7 +111,7 @@
   // The gates also open in reset. A simulation that starts with the reset
   // already low gives these flops no reset edge, and they would keep their
   // start values.
-  assign locked_target = (hold_addr[7:2] == 6'b000010) | (hold_addr[7:3] == 5'b00010) | (hold_addr[7:3] == 5'b00100);
+  assign locked_target = (hold_addr[7:3] == 5'b00001) | (hold_addr[7:3] == 5'b00010) | (hold_addr[7:3] == 5'b00100);
   assign locked_open = write & ~enable;
   assign in_reset = ~rst_n;
 
@@ -136,6 +137,23 @@
     assign allow[i] = allow_word ^ 16'd16;
   end
 
+  // Threshold floors
+  // These flops have no clock gate of their own and load through an enable,
+  // because the revision that adds them keeps the clock tree as it was.
+  for (genvar i = 0; i < 4; i++) begin : g_floor
+    logic [6:0] floor_word;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        floor_word <= 7'd0;
+      end else if (locked_open && (hold_addr == 8'h0c + 8'(i))) begin
+        floor_word <= hold_wdata[6:0];
+      end
+    end
+
+    assign floor[i] = floor_word;
+  end
+
   for (genvar w = 0; w < 8; w++) begin : g_edge_word
     logic edge_clk;
 
@@ -275,6 +293,9 @@
       8'h08, 8'h09, 8'h0a, 8'h0b: begin
         read_mux[15:0] = allow[hold_addr[1:0]];
       end
+      8'h0c, 8'h0d, 8'h0e, 8'h0f: begin
+        read_mux[6:0] = floor[hold_addr[1:0]];
+      end
       8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
         for (int j = 0; j < 4; j++) begin
           if (4 * hold_addr[2:0] + j < 31) begin
diff -ruN a/rtl/dhc_threshold_pass.sv b/rtl/dhc_threshold_pass.sv
--- a/rtl/dhc_threshold_pass.sv	2026-12-21 02:29:30.235874999 +0000
+++ b/rtl/dhc_threshold_pass.sv	2026-12-21 02:35:21.372245791 +0000
@@ -18,6 +18,7 @@
   // configuration
   input  logic [30:0][7:0]      edges,
   input  logic [3:0][15:0]      allow,
+  input  logic [3:0][6:0]       floor,
   input  logic [3:0][15:0][2:0] skew,
   // tile end
   input  logic                  in_last_accept,
@@ -253,6 +254,7 @@
     .bright_word      (bright_word),
     .zero_bin         (zero_bin),
     .allow            (allow),
+    .floor            (floor),
     .edges            (edges),
     .res_valid        (res_valid),
     .res_segment      (res_segment),
diff -ruN a/rtl/dhc_threshold_search.sv b/rtl/dhc_threshold_search.sv
--- a/rtl/dhc_threshold_search.sv	2026-12-21 02:29:30.235928026 +0000
+++ b/rtl/dhc_threshold_search.sv	2026-12-21 02:35:21.371464896 +0000
@@ -28,6 +28,7 @@
   input  logic [4:0]            zero_bin,
   input  logic [3:0][15:0]      allow,
   input  logic [30:0][7:0]      edges,
+  input  logic [3:0][6:0]       floor,
   // results
   output logic                  res_valid,
   output logic [1:0]            res_segment,
@@ -87,6 +88,14 @@
   logic             bright_found;
   logic [4:0]       bright_bin;
   logic [1:0]       cell_segment;
+  logic [7:0]       found_dark;
+  logic [7:0]       found_bright;
+  logic [6:0]       floor_value;
+  logic             floor_on;
+  logic [7:0]       floor_dark;
+  logic [7:0]       floor_bright;
+  logic [7:0]       kept_dark;
+  logic [7:0]       kept_bright;
   logic [3:0]       cell_gray;
   logic             cell_final;
   logic             cell_done;
@@ -262,6 +271,16 @@
   assign dark_edge = {edges, 8'h80};
   assign bright_edge = {8'h80, edges};
 
+  // Floor of the cell's segment
+  assign found_dark = dark_edge[dark_bin];
+  assign found_bright = bright_edge[bright_bin] - 8'd1;
+  assign floor_value = floor[cell_segment];
+  assign floor_on = (floor_value != 7'd0);
+  assign floor_bright = {1'b0, floor_value};
+  assign floor_dark = 8'd0 - floor_bright;
+  assign kept_dark = (floor_on && (signed'(found_dark) > signed'(floor_dark))) ? floor_dark : found_dark;
+  assign kept_bright = (floor_on && (signed'(found_bright) < signed'(floor_bright))) ? floor_bright : found_bright;
+
   dhc_clock_gate u_result_gate (
     .clk         (clk),
     .enable      (cell_done),
@@ -272,8 +291,8 @@
   always_ff @(posedge result_clk) begin
     res_segment <= cell_segment;
     res_gray <= cell_gray;
-    res_dark <= dark_edge[dark_bin];
-    res_bright <= bright_edge[bright_bin] - 8'd1;
+    res_dark <= kept_dark;
+    res_bright <= kept_bright;
     res_final <= cell_final;
   end
 
diff -ruN a/rtl/seamark_dhc.sv b/rtl/seamark_dhc.sv
--- a/rtl/seamark_dhc.sv	2026-12-21 02:29:30.236071179 +0000
+++ b/rtl/seamark_dhc.sv	2026-12-21 02:35:21.373002593 +0000
@@ -36,6 +36,7 @@
   logic                            enable_next;
   logic [30:0][7:0]                edges;
   logic [3:0][15:0]                allow;
+  logic [3:0][6:0]                 floor;
   logic [3:0][15:0][2:0]           skew;
   logic                            request;
   logic                            hold_we;
@@ -129,6 +130,7 @@
     .edges           (edges),
     .allow           (allow),
     .skew            (skew),
+    .floor           (floor),
     .clearing        (clearing),
     .pass_active     (pass_active),
     .return_waiting  (return_waiting),
@@ -212,6 +214,7 @@
     .bin_key        (bin_key),
     .edges          (edges),
     .allow          (allow),
+    .floor          (floor),
     .skew           (skew),
     .in_last_accept (input_tile_end),
     .res_valid      (res_valid),
