diff -ruN a/tb/dhc_reference.sv b/tb/dhc_reference.sv
--- a/tb/dhc_reference.sv	2026-12-21 02:38:56.476329710 +0000
+++ b/tb/dhc_reference.sv	2026-12-21 03:49:15.206458579 +0000
@@ -91,6 +91,17 @@
     bright = 8'(extended[bright_bin + 1] - 1);
   endfunction
 
+  // Threshold floor on the stored 8-bit values, where a floor of 0 changes nothing
+  function automatic logic [7:0] floored_dark(input logic [7:0] dark, input logic [6:0] floor_value);
+    if (floor_value != 0 && int'($signed(dark)) > -int'(floor_value)) return 8'(-int'(floor_value));
+    return dark;
+  endfunction
+
+  function automatic logic [7:0] floored_bright(input logic [7:0] bright, input logic [6:0] floor_value);
+    if (floor_value != 0 && int'($signed(bright)) < int'(floor_value)) return {1'b0, floor_value};
+    return bright;
+  endfunction
+
   // Defect pixel: class [1:0], excess [7:2]
   function automatic logic [7:0] defect_pixel(input logic [13:0] pixel, input int gray_bins,
                                               input logic [7:0] dark, input logic [7:0] bright);
diff -ruN a/tb/seamark_dhc_tb.sv b/tb/seamark_dhc_tb.sv
--- a/tb/seamark_dhc_tb.sv	2026-12-21 02:38:56.476420280 +0000
+++ b/tb/seamark_dhc_tb.sv	2026-12-21 03:49:15.205671415 +0000
@@ -19,6 +19,7 @@
   localparam logic [7:0] ADDR_PASS_MAX = 8'h06;
   localparam logic [7:0] ADDR_STALLS = 8'h07;
   localparam logic [7:0] ADDR_ALLOW = 8'h08;
+  localparam logic [7:0] ADDR_FLOOR = 8'h0c;
   localparam logic [7:0] ADDR_EDGE = 8'h10;
   localparam logic [7:0] ADDR_SKEW = 8'h20;
 
@@ -125,6 +126,7 @@
   // Register shadow
   logic signed [7:0] shadow_edge [31];
   logic [15:0] shadow_allow [4];
+  logic [6:0] shadow_floor [4];
   logic [2:0] shadow_skew [4][16];
   bit shadow_enable;
   bit expect_edge_order;
@@ -175,6 +177,9 @@
   int histogram [4][16][32];
   logic [7:0] tile_dark [MAX_TILES][64];
   logic [7:0] tile_bright [MAX_TILES][64];
+  logic [7:0] tile_dark_unfloored [MAX_TILES][64];
+  logic [7:0] tile_bright_unfloored [MAX_TILES][64];
+  int floor_changed [4];
   bit tile_ready [MAX_TILES];
   longint in_first_cycle [MAX_TILES];
   longint in_last_cycle [MAX_TILES];
@@ -204,6 +209,9 @@
   logic [31:0] case_def [MAX_BEATS];
   logic [7:0] case_edges [31];
   logic [15:0] case_allow [4];
+  logic [31:0] case_floor [4];
+  bit case_has_floor;
+  string case_folder;
   logic [3:0] case_skew [64];
   logic [31:0] case_count_word [1];
   logic [15:0] case_thresholds [MAX_TILES * 64];
@@ -602,6 +610,7 @@
                     2, 4, 6, 8, 11, 14, 18, 23, 29, 35, 43, 53, 65, 81, 101, 127};
     shadow_edge = reset_edges;
     for (int s = 0; s < 4; s++) shadow_allow[s] = 16'd16;
+    for (int s = 0; s < 4; s++) shadow_floor[s] = 7'd0;
     for (int s = 0; s < 4; s++)
       for (int g = 0; g < 16; g++) shadow_skew[s][g] = 3'(g % 8);
     shadow_enable = 0;
@@ -612,6 +621,7 @@
 
   function automatic bit is_locked(input logic [7:0] address);
     return (address >= ADDR_ALLOW && address < ADDR_ALLOW + 4) ||
+           (address >= ADDR_FLOOR && address < ADDR_FLOOR + 4) ||
            (address >= ADDR_EDGE && address < ADDR_EDGE + 8) ||
            (address >= ADDR_SKEW && address < ADDR_SKEW + 8);
   endfunction
@@ -655,6 +665,9 @@
     end else if (address >= ADDR_ALLOW && address < ADDR_ALLOW + 4) begin
       value = {16'b0, shadow_allow[address - ADDR_ALLOW]};
       mask = 32'hffff;
+    end else if (address >= ADDR_FLOOR && address < ADDR_FLOOR + 4) begin
+      value = {25'b0, shadow_floor[address - ADDR_FLOOR]};
+      mask = 32'hffffffff;
     end else if (address >= ADDR_EDGE && address < ADDR_EDGE + 8) begin
       value = edge_word(address - ADDR_EDGE);
       mask = 32'hffffffff;
@@ -674,7 +687,8 @@
       if (data[3]) expect_locked_write = 0;
     end else if (is_locked(address)) begin
       if (shadow_enable) expect_locked_write = 1;
-      else if (address < ADDR_EDGE) shadow_allow[address - ADDR_ALLOW] = data[15:0];
+      else if (address < ADDR_FLOOR) shadow_allow[address - ADDR_ALLOW] = data[15:0];
+      else if (address < ADDR_EDGE) shadow_floor[address - ADDR_FLOOR] = data[6:0];
       else if (address < ADDR_SKEW) begin
         for (int j = 0; j < 4; j++)
           if (4 * (address - ADDR_EDGE) + j < 31) shadow_edge[4*(address - ADDR_EDGE) + j] = data[8*j +: 8];
@@ -748,6 +762,12 @@
         for (int b = 0; b < 32; b++) counts[b] = histogram[s][g][b];
         find_thresholds(counts, int'(shadow_allow[s]), shadow_edge, dark, bright);
         if (tile < MAX_TILES) begin
+          tile_dark_unfloored[tile][s*16 + g] = dark;
+          tile_bright_unfloored[tile][s*16 + g] = bright;
+        end
+        dark = floored_dark(dark, shadow_floor[s]);
+        bright = floored_bright(bright, shadow_floor[s]);
+        if (tile < MAX_TILES) begin
           tile_dark[tile][s*16 + g] = dark;
           tile_bright[tile][s*16 + g] = bright;
         end
@@ -830,6 +850,9 @@
         pixel = data[14*p +: 14];
         index = int'(pixel[13:12]) * 16 + int'(pixel[11:8]);
         expected[8*p +: 8] = defect_pixel(pixel, gray_bins, tile_dark[tile][index], tile_bright[tile][index]);
+        if (expected[8*p +: 8] !== defect_pixel(pixel, gray_bins, tile_dark_unfloored[tile][index],
+                                                tile_bright_unfloored[tile][index]))
+          floor_changed[pixel[13:12]]++;
       end
     end
     if (case_active && ret_count < case_count && expected !== case_def[ret_count])
@@ -1411,7 +1434,8 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    int handle;
+    folder = {case_folder, "/", name, "/"};
     case_count_word[0] = '0;
     $readmemh({folder, "count.hex"}, case_count_word);
     case_count = int'(case_count_word[0]);
@@ -1426,13 +1450,26 @@
     $readmemh({folder, "allow.hex"}, case_allow);
     $readmemh({folder, "skew.hex"}, case_skew);
     $readmemh({folder, "thr.hex"}, case_thresholds);
+
+    // Only cases of the third revision carry floors
+    case_has_floor = 0;
+    handle = $fopen({folder, "floor.hex"}, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      $readmemh({folder, "floor.hex"}, case_floor);
+      case_has_floor = 1;
+    end
     for (int i = 0; i < case_count; i++) source[i] = case_pix[i];
     source_count = case_count;
     source_index = 0;
     case_active = 1;
     if (case_count % TILE_BEATS != 0)
       note($sformatf("case %s: %0d beats is not a whole number of tiles", name, case_count));
-    note($sformatf("case %s: %0d beats", name, case_count));
+    if (case_has_floor)
+      note($sformatf("case %s: %0d beats, floors %0d %0d %0d %0d", name, case_count,
+                     case_floor[0][6:0], case_floor[1][6:0], case_floor[2][6:0], case_floor[3][6:0]));
+    else
+      note($sformatf("case %s: %0d beats", name, case_count));
   endtask
 
   task automatic program_case();
@@ -1443,6 +1480,11 @@
     program_edges(edges);
     program_allow(int'(case_allow[0]), int'(case_allow[1]), int'(case_allow[2]), int'(case_allow[3]));
     program_skew(offsets);
+
+    // A case without floor.hex is made for floors of 0
+    for (int s = 0; s < 4; s++)
+      if (case_has_floor) write_register(ADDR_FLOOR + 8'(s), case_floor[s]);
+      else if (shadow_floor[s] != 0) write_register(ADDR_FLOOR + 8'(s), 32'h0);
     check_map();
   endtask
 
@@ -2179,7 +2221,7 @@
     read_gray_bins();
 
     // Reserved addresses and read-only bits
-    reserved = '{8'h0c, 8'h0e, 8'h18, 8'h1b, 8'h28, 8'h3f, 8'h55, 8'h80, 8'hff};
+    reserved = '{8'h18, 8'h1a, 8'h1b, 8'h1e, 8'h28, 8'h3f, 8'h55, 8'h80, 8'hff};
     foreach (reserved[i]) write_register(reserved[i], $urandom | 32'h1);
     write_register(ADDR_SKEW + 7, 32'hffffffff);
     check_register(ADDR_SKEW + 7);
@@ -2332,16 +2374,420 @@
   endtask
 
   //--------------------------------------------------------------------------
-  // Main
+  // Threshold floor runs
+
+  task automatic program_floors(input int floor0, input int floor1, input int floor2, input int floor3);
+    int floors [4];
+    floors = '{floor0, floor1, floor2, floor3};
+    for (int s = 0; s < 4; s++) write_register(ADDR_FLOOR + 8'(s), 32'(floors[s]));
+  endtask
+
+  // Compared with the value given here, not with the shadow
+  task automatic expect_floor(input int index, input logic [31:0] value, input string when);
+    logic [31:0] data;
+    read_register(ADDR_FLOOR + 8'(index), data);
+    if (data !== value) fail($sformatf("FLOOR%0d reads %h %s, expected %h", index, data, when, value));
+  endtask
+
+  task automatic expect_locked_flag(input bit value, input string when);
+    logic [31:0] data;
+    read_register(ADDR_FLAGS, data);
+    if (data[3] !== value) fail($sformatf("FLAGS.locked_write reads %0d %s, expected %0d", data[3], when, value));
+  endtask
+
+  // One tile of noise kept out of two gray bins, with the given pixels at random places in it
+  function automatic void set_source_cells(input logic [17:0] cells [$], input int kept_gray);
+    logic [17:0] pixel;
+    int place;
+    bit taken [4 * TILE_BEATS];
+    for (int i = 0; i < TILE_BEATS; i++) begin
+      source[i] = noise_beat();
+      for (int p = 0; p < 4; p++) begin
+        pixel = source[i][18*p +: 18];
+        while (gray_bin(pixel[15:8], gray_bins) == kept_gray || gray_bin(pixel[15:8], gray_bins) == kept_gray + 1)
+          pixel = noise_pixel();
+        source[i][18*p +: 18] = pixel;
+        taken[4*i + p] = 0;
+      end
+    end
+    foreach (cells[k]) begin
+      do place = random_range(0, 4 * TILE_BEATS - 1); while (taken[place]);
+      taken[place] = 1;
+      source[place / 4][18 * (place % 4) +: 18] = cells[k];
+    end
+    source_count = TILE_BEATS;
+    source_index = 0;
+  endfunction
+
+  // Intended thresholds of one cell of tile 0
+  function automatic void expect_cell(input int segment, input int gray, input int dark, input int bright,
+                                      input string label);
+    int index;
+    index = segment * 16 + gray;
+    if (int'($signed(tile_dark[0][index])) != dark || int'($signed(tile_bright[0][index])) != bright)
+      fail($sformatf("%s: reference thresholds %0d and %0d in segment %0d, intended %0d and %0d", label,
+                     $signed(tile_dark[0][index]), $signed(tile_bright[0][index]), segment, dark, bright));
+  endfunction
+
+  // Class and excess of one returning pixel under tile 0's thresholds
+  function automatic void expect_defect(input int segment, input int gray, input int difference,
+                                        input int class_value, input int excess, input string label);
+    logic [13:0] pixel;
+    logic [7:0] result;
+    pixel = {2'(segment), 4'(gray), 8'(difference)};
+    result = defect_pixel(pixel, gray_bins, tile_dark[0][segment*16 + gray], tile_bright[0][segment*16 + gray]);
+    if (result !== {6'(excess), 2'(class_value)})
+      fail($sformatf("%s: pixel at %0d in segment %0d gives class %0d excess %0d, intended class %0d excess %0d",
+                     label, difference, segment, result[1:0], result[7:2], class_value, excess));
+  endfunction
+
+  // One tile in and back with the floors and edges programmed
+  task automatic floor_tile(input string label);
+    for (int s = 0; s < 4; s++) floor_changed[s] = 0;
+    set_hub(HUB_AT_ONCE);
+    enable_run();
+    drain_run();
+    check_counters();
+    check_register(ADDR_FLAGS);
+    note($sformatf("%s: floors %0d %0d %0d %0d changed the class of %0d, %0d, %0d and %0d pixels", label,
+                   shadow_floor[0], shadow_floor[1], shadow_floor[2], shadow_floor[3],
+                   floor_changed[0], floor_changed[1], floor_changed[2], floor_changed[3]));
+  endtask
+
+  // Reset value, stored bits and neighbours of FLOOR0 to FLOOR3
+  task automatic run_floor_registers();
+    logic [31:0] written [6];
+    logic [31:0] stored [6];
+    logic [31:0] patterns [4];
+    release_resets();
+    read_gray_bins();
+    for (int s = 0; s < 4; s++) expect_floor(s, 32'h0, "after reset");
+
+    // Neighbours with values that a stray write would change
+    write_register(ADDR_ALLOW + 3, 32'h0000a5c3);
+    write_register(ADDR_EDGE, 32'h8b7f0102);
+    check_register(ADDR_ALLOW + 3);
+    check_register(ADDR_EDGE);
+
+    // Stored bits through every register in turn, where 0x80 turns the floor off
+    written = '{32'h0, 32'h1, 32'h7f, 32'h80, 32'hffffffff, 32'hffffff80};
+    stored = '{32'h0, 32'h1, 32'h7f, 32'h0, 32'h7f, 32'h0};
+    for (int s = 0; s < 4; s++)
+      foreach (written[k]) begin
+        write_register(ADDR_FLOOR + 8'(s), written[k]);
+        expect_floor(s, stored[k], $sformatf("after a write of %h", written[k]));
+      end
+
+    // A distinct value in each, so that a write to one shows in no other
+    patterns = '{32'h15, 32'h2a, 32'h4c, 32'h73};
+    for (int s = 0; s < 4; s++) write_register(ADDR_FLOOR + 8'(s), patterns[s] | 32'hffffff00);
+    for (int s = 0; s < 4; s++) expect_floor(s, patterns[s], "with distinct values in all four");
+    check_register(ADDR_ALLOW + 3);
+    check_register(ADDR_EDGE);
+
+    // Neighbours written with all ones leave the floors alone
+    write_register(ADDR_ALLOW + 3, 32'hffffffff);
+    write_register(ADDR_EDGE, 32'hffffffff);
+    check_register(ADDR_ALLOW + 3);
+    check_register(ADDR_EDGE);
+    for (int s = 0; s < 4; s++) expect_floor(s, patterns[s], "after writes to 0x0b and 0x10");
+    expect_locked_flag(0, "after writes with the enable at 0");
+    check_map();
+  endtask
+
+  // FLOOR writes while enabled are refused, and the run keeps the floors held at the rise
+  task automatic run_floor_lock();
+    logic [7:0] targets [6];
+    logic [7:0] outside [3];
+    check_late_pass = 1;
+    release_resets();
+    read_gray_bins();
+    program_floors(6, 13, 0, 30);
+    set_source_noise(TILE_BEATS);
+    set_hub(HUB_AT_ONCE);
+    for (int s = 0; s < 4; s++) floor_changed[s] = 0;
+    enable_run();
+    while (in_count < 800) tick(1);
+
+    // Each FLOOR register and both neighbours of the range set locked_write
+    targets = '{ADDR_FLOOR, ADDR_FLOOR + 8'd1, ADDR_FLOOR + 8'd2, ADDR_FLOOR + 8'd3, ADDR_ALLOW + 8'd3, ADDR_EDGE};
+    foreach (targets[i]) begin
+      write_register(targets[i], 32'hffffff55 ^ 32'(i));
+      expect_locked_flag(1, $sformatf("after a write to %h with the enable at 1", targets[i]));
+      check_register(targets[i]);
+      write_register(ADDR_FLAGS, FLAG_LOCKED_WRITE);
+      expect_locked_flag(0, "after its clear");
+    end
+    outside = '{ADDR_STALLS, 8'h18, 8'h1c};
+    foreach (outside[i]) begin
+      write_register(outside[i], 32'hffffffff);
+      expect_locked_flag(0, $sformatf("after a write to %h, outside the locked range", outside[i]));
+    end
+    for (int s = 0; s < 4; s++) check_register(ADDR_FLOOR + 8'(s));
+    if (in_count >= TILE_BEATS) fail("the locked writes ended after tile 0, before its pass");
+
+    // Tile 0's thresholds use the floors held when the enable rose
+    drain_run();
+    check_counters();
+    note($sformatf("held floors changed the class of %0d, %0d, %0d and %0d pixels",
+                   floor_changed[0], floor_changed[1], floor_changed[2], floor_changed[3]));
+    if (floor_changed[0] + floor_changed[1] + floor_changed[3] == 0) fail("the held floors changed no pixel's class");
+
+    // Written again with the enable at 0, the floors are stored
+    disable_run();
+    program_floors(32'h55, 32'h54, 32'h57, 32'h56);
+    for (int s = 0; s < 4; s++) expect_floor(s, 32'h55 ^ 32'(s), "after a write with the enable at 0");
+    expect_locked_flag(0, "after writes with the enable at 0");
+    check_map();
+  endtask
+
+  // A register interface reset keeps the floors, a core reset clears them
+  task automatic run_floor_resets();
+    logic [31:0] data;
+    logic [31:0] previous_value;
+    logic [31:0] mask;
+    logic [31:0] written;
+    bit done;
+    release_resets();
+    read_gray_bins();
+    program_floors(32'h15, 32'h2a, 32'h7f, 32'h01);
+
+    // Register interface reset alone in mid-traffic, then an access in its first cycle
+    set_source_noise(3000);
+    set_hub(HUB_AT_ONCE);
+    enable_run();
+    while (in_count < 400) tick(1);
+    acquire_port();
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    repeat (3) @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    port_serving++;
+    reg_access(0, ADDR_FLOOR + 8'd2, 32'h0, data, done, 1);
+    if (data !== 32'h7f) fail($sformatf("FLOOR2 reads %h in the first access after a register interface reset", data));
+    for (int s = 0; s < 4; s++) check_register(ADDR_FLOOR + 8'(s));
+    while (in_count < 1200) tick(1);
+
+    // Core reset alone in mid-traffic
+    apply_core_reset(8);
+    source_count = 0;
+    read_register(ADDR_FLOOR + 8'd1, data);
+    if (data !== 32'h0) fail($sformatf("FLOOR1 reads %h in the first access after a core reset", data));
+    for (int s = 0; s < 4; s++) expect_floor(s, 32'h0, "after a core reset");
+    check_map();
+
+    // Writes cut by a register interface reset happen once or not at all
+    for (int cut = 0; cut < 8; cut++) begin
+      expected_register(ADDR_FLOOR + 8'd3, previous_value, mask);
+      written = 32'(random_range(1, 127)) | 32'hffffff00;
+      reg_write_cut(ADDR_FLOOR + 8'd3, written, cut);
+      write_register(ADDR_FLOOR + 8'd2, 32'(cut + 1), 1);
+      read_register(ADDR_FLOOR + 8'd3, data);
+      if (data === {25'b0, written[6:0]}) commit_write(ADDR_FLOOR + 8'd3, written);
+      else if (data !== previous_value)
+        fail($sformatf("FLOOR3 write cut after %0d cycles: reads %h, neither old %h nor new %h",
+                       cut, data, previous_value, written[6:0]));
+      check_register(ADDR_FLOOR + 8'd2);
+    end
+    check_map();
+  endtask
+
+  // The floor of one segment at a time, on noise with the reset edges
+  task automatic run_floor_segments();
+    int floors [4];
+    int programmed [4];
+    check_late_pass = 1;
+    release_resets();
+    read_gray_bins();
+    floors = '{6, 11, 53, 96};
+    for (int s = 0; s < 4; s++) begin
+      for (int t = 0; t < 4; t++) programmed[t] = (t == s) ? floors[s] : 0;
+      program_floors(programmed[0], programmed[1], programmed[2], programmed[3]);
+      set_source_noise(TILE_BEATS);
+      floor_tile($sformatf("segment %0d alone", s));
+      if (floor_changed[s] == 0) fail($sformatf("the floor of segment %0d changed no pixel's class", s));
+      disable_run();
+    end
+  endtask
+
+  // F = 127 and F = 1 beside F = 3 and F = 0, on consecutive edges with one at 0
+  task automatic run_floor_extremes();
+    logic signed [7:0] edges [31];
+    logic [17:0] cells [$];
+    int floors [4];
+    int special;
+    check_late_pass = 1;
+    release_resets();
+    read_gray_bins();
+
+    // Zero bin 16 holds 0 alone, so a side below the allowance falls back to 0
+    for (int i = 0; i < 31; i++) edges[i] = 8'(i - 15);
+    program_edges(edges);
+    floors = '{127, 1, 3, 0};
+    program_floors(floors[0], floors[1], floors[2], floors[3]);
+
+    // In gray bin 8 one pixel at each of -6 to +6 and three more at 0 leave
+    // both sides at 0. In gray bin 9, 20 pixels at -8 and 20 at +9 cross
+    // inside the edges (thresholds -8 and +9), with probes at -9 and +10.
+    special = 8;
+    for (int s = 0; s < 4; s++) begin
+      for (int d = -6; d <= 6; d++) cells.push_back(cell_pixel(s, special, d));
+      for (int i = 0; i < 3; i++) cells.push_back(cell_pixel(s, special, 0));
+      for (int i = 0; i < 20; i++) begin
+        cells.push_back(cell_pixel(s, special + 1, -8));
+        cells.push_back(cell_pixel(s, special + 1, 9));
+      end
+      cells.push_back(cell_pixel(s, special + 1, -9));
+      cells.push_back(cell_pixel(s, special + 1, 10));
+    end
+    set_source_cells(cells, special);
+    floor_tile("extremes");
+
+    // Intended thresholds and classes
+    expect_cell(3, special, 0, 0, "F = 0, edge at 0");
+    expect_cell(2, special, -3, 3, "F = 3, edge at 0");
+    expect_cell(1, special, -1, 1, "F = 1");
+    expect_cell(0, special, -127, 127, "F = 127");
+    expect_defect(3, special, -1, 1, 1, "F = 0");
+    expect_defect(2, special, -3, 0, 0, "F = 3");
+    expect_defect(2, special, -4, 1, 1, "F = 3");
+    expect_defect(1, special, -1, 0, 0, "F = 1");
+    expect_defect(1, special, -2, 1, 1, "F = 1");
+    expect_defect(1, special, 2, 2, 1, "F = 1");
+    expect_defect(0, special, -127, 0, 0, "F = 127");
+    expect_defect(0, special, 127, 0, 0, "F = 127");
+    expect_cell(2, special + 1, -8, 9, "F = 3, thresholds outside the floor");
+    expect_cell(0, special + 1, -127, 127, "F = 127, thresholds inside the floor");
+    expect_defect(2, special + 1, -9, 1, 1, "F = 3, thresholds outside the floor");
+    expect_defect(2, special + 1, 10, 2, 1, "F = 3, thresholds outside the floor");
+    expect_defect(0, special + 1, -9, 0, 0, "F = 127, thresholds inside the floor");
+    if (floor_changed[1] == 0 || floor_changed[2] == 0 || floor_changed[0] == 0)
+      fail("a floor of 127, 1 or 3 changed no pixel's class");
+    disable_run();
+  endtask
+
+  // Tables that do not rise, with a dark threshold above zero, a bright one below and one wrapped to +127
+  task automatic run_floor_nonrising();
+    logic signed [7:0] edges [31];
+    logic [17:0] cells [$];
+    int special;
+    check_late_pass = 1;
+    release_resets();
+    read_gray_bins();
+    special = 8;
+
+    // Edges 5, -100 and -50 (29 times) at allowance 1, where pixels at -60, -60, 0 and +4 give D = +5 and B = -51
+    edges[0] = 8'sd5;
+    edges[1] = -8'sd100;
+    for (int i = 2; i < 31; i++) edges[i] = -8'sd50;
+    program_edges(edges);
+    program_allow(1, 1, 1, 1);
+    program_floors(3, 0, 127, 2);
+    for (int s = 0; s < 4; s++) begin
+      cells.push_back(cell_pixel(s, special, -60));
+      cells.push_back(cell_pixel(s, special, -60));
+      cells.push_back(cell_pixel(s, special, 0));
+      cells.push_back(cell_pixel(s, special, 4));
+    end
+    set_source_cells(cells, special);
+    floor_tile("dark threshold above zero");
+    expect_cell(1, special, 5, -51, "F = 0, table not rising");
+    expect_cell(0, special, -3, 3, "F = 3, table not rising");
+    expect_cell(3, special, -2, 2, "F = 2, table not rising");
+    expect_cell(2, special, -127, 127, "F = 127, table not rising");
+    expect_defect(1, special, 0, 1, 5, "zero difference at F = 0");
+    expect_defect(0, special, 0, 0, 0, "zero difference at F = 3");
+    expect_defect(1, special, 4, 1, 1, "dark without the floor");
+    expect_defect(0, special, 4, 2, 1, "bright with the floor");
+    expect_defect(3, special, 4, 2, 2, "bright with F = 2");
+    disable_run();
+
+    // Edges 20, -5 (29 times) and -128, where pixels at 0, 1, 2 and -3 give B = e[30] - 1, which wraps to +127
+    edges[0] = 8'sd20;
+    for (int i = 1; i < 30; i++) edges[i] = -8'sd5;
+    edges[30] = -8'sd128;
+    program_edges(edges);
+    program_allow(16, 16, 16, 16);
+    program_floors(3, 0, 1, 127);
+    cells.delete();
+    for (int s = 0; s < 4; s++) begin
+      cells.push_back(cell_pixel(s, special, 0));
+      cells.push_back(cell_pixel(s, special, 1));
+      cells.push_back(cell_pixel(s, special, 2));
+      cells.push_back(cell_pixel(s, special, -3));
+      cells.push_back(cell_pixel(s, special, 10));
+      cells.push_back(cell_pixel(s, special, -6));
+    end
+    set_source_cells(cells, special);
+    floor_tile("wrapped bright threshold");
+    expect_cell(1, special, -5, 127, "F = 0, wrapped bright threshold");
+    expect_cell(0, special, -5, 127, "F = 3, wrapped bright threshold");
+    expect_cell(2, special, -5, 127, "F = 1, wrapped bright threshold");
+    expect_cell(3, special, -127, 127, "F = 127, wrapped bright threshold");
+    expect_defect(0, special, 10, 0, 0, "above a wrapped bright threshold with F = 3");
+    expect_defect(0, special, -6, 1, 1, "below the dark threshold with F = 3");
+    disable_run();
+  endtask
+
+  // The model's cases with floors from +cases, either one tile each or the
+  // sustained workload with the floor chosen for it
+  task automatic run_floor_cases(input bit workload);
+    string names [$];
+    longint span;
+    check_late_pass = 1;
+    release_resets();
+    read_gray_bins();
+    if (workload) names = '{"workload_floor"};
+    else names = '{"floor_segment0", "floor_segment1", "floor_segment2", "floor_segment3", "floor_unordered"};
+    foreach (names[i]) begin
+      if (i > 0) begin
+        disable_run();
+        case_active = 0;
+      end
+      run_case(names[i]);
+    end
+    span = last_accept_cycle - in_last_cycle[0];
+    if (workload && in_count > TILE_BEATS && span > 0)
+      note($sformatf("workload with floors: %0d pixels per 1,000 cycles after the first tile",
+                     (longint'(in_count - TILE_BEATS) * 4 * 1000) / span));
+  endtask
+
+  // The floor runs wait in a process of their own. The simulator turns each
+  // process into one C++ function, and keeping the main one at the base's
+  // size keeps the bench's build time near the base's.
+  bit floor_start;
+  string floor_name;
 
   initial begin
-    error_count = 0;
-    finishing = 0;
-    engine_on = 0;
-    count_on = 0;
-    checks_live = 0;
-    run_cycle_limit = 200000;
-    last_progress = 0;
+    floor_start = 0;
+    forever begin
+      wait (floor_start);
+      case (floor_name)
+        "floor_registers": run_floor_registers();
+        "floor_lock":      run_floor_lock();
+        "floor_resets":    run_floor_resets();
+        "floor_segments":  run_floor_segments();
+        "floor_extremes":  run_floor_extremes();
+        "floor_nonrising": run_floor_nonrising();
+        "floor_cases":     run_floor_cases(0);
+        "workload_floor":  run_floor_cases(1);
+        default:           fail({"unknown test ", floor_name});
+      endcase
+      floor_start = 0;
+    end
+  end
+
+  task automatic run_floor(input string name);
+    floor_name = name;
+    floor_start = 1;
+    wait (!floor_start);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Main
+
+  // Bench state at the start of every run
+  task automatic bench_defaults();
     check_late_pass = 0;
     gray_bins = 16;
     source_count = 0;
@@ -2358,13 +2804,14 @@
     def_mode = READY_ON;
     def_percent = 100;
     def_low_until = 0;
+    def_hold_beats.delete();
+    def_hold_lengths.delete();
     last_def_low = 0;
     hub_percent = 100;
     max_latency = 0;
     case_active = 0;
     case_count = 0;
-    port_next_ticket = 0;
-    port_serving = 0;
+    case_has_floor = 0;
     reg_timeout = 400;
     timed_request = 0;
     timed_edge = 0;
@@ -2376,6 +2823,7 @@
     watch_ready_fall = 0;
     ready_fall_edge = 0;
     reg_request_cycle = 0;
+    ack_forbidden = 0;
     in_count = 0;
     dfo_count = 0;
     ret_count = 0;
@@ -2392,20 +2840,98 @@
     first_accept_high = NEVER;
     enable_request_cycle = 0;
     in_count_at_first_return = -1;
+    for (int s = 0; s < 4; s++) floor_changed[s] = 0;
     set_hub(HUB_NOMINAL);
+    flush_streams();
     for (int k = 0; k < MAX_TILES; k++) begin
       release_at[k] = NEVER;
       tile_ready[k] = 0;
     end
     clear_histogram();
     shadow_reset();
+  endtask
+
+  // Both resets between the runs of one simulation, so that each run starts as after power-up
+  task automatic restart_bench();
+    @(posedge clk);
+    #1;
+    rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    reg_we = 1'b0;
+    bench_defaults();
+    tick(20);
+    last_progress = cycle;
+  endtask
+
+  function automatic longint run_cycles(input string name);
+    case (name)
+      "workload":        return 90000;
+      "stream":          return 50000;
+      "reset_core":      return 75000;
+      "hub_latency":     return 70000;
+      "reg_reset":       return 45000;
+      "tile_drain":      return 45000;
+      "thresholds":      return 75000;
+      "table_swap":      return 50000;
+      "conflicts":       return 40000;
+      "late_return":     return 55000;
+      "enable_restart":  return 90000;
+      "config":          return 85000;
+      "floor_registers": return 15000;
+      "floor_lock":      return 20000;
+      "floor_resets":    return 15000;
+      "floor_segments":  return 50000;
+      "floor_extremes":  return 20000;
+      "floor_nonrising": return 30000;
+      "floor_cases":     return 100000;
+      "workload_floor":  return 90000;
+      default:           return 50000;
+    endcase
+  endfunction
+
+  // The base runs leave FLOOR0 to FLOOR3 at their reset value, so each of
+  // them also checks floors of 0 against the base's expected results.
+  task automatic run_one(input string name);
+    case (name)
+      "workload":        run_workload();
+      "stream":          run_stream();
+      "reset_core":      run_reset_core();
+      "hub_latency":     run_hub_latency();
+      "reg_reset":       run_reg_reset();
+      "tile_drain":      run_tile_drain();
+      "thresholds":      run_thresholds();
+      "table_swap":      run_table_swap();
+      "conflicts":       run_conflicts();
+      "late_return":     run_late_return();
+      "enable_restart":  run_enable_restart();
+      "config":          run_config();
+      "tile_count":      run_tile_count();
+      default:           run_floor(name);
+    endcase
+  endtask
+
+  initial begin
+    string names [$];
+    int from;
+
+    error_count = 0;
+    finishing = 0;
+    engine_on = 0;
+    count_on = 0;
+    checks_live = 0;
+    run_cycle_limit = 200000;
+    last_progress = 0;
+    port_next_ticket = 0;
+    port_serving = 0;
+    ack_forbidden = 0;
+    bench_defaults();
     map_size = 0;
     for (int a = 0; a < 8; a++) if (a != ADDR_STATUS) map_addresses[map_size++] = 8'(a);
     for (int a = 0; a < 4; a++) map_addresses[map_size++] = ADDR_ALLOW + 8'(a);
+    for (int a = 0; a < 4; a++) map_addresses[map_size++] = ADDR_FLOOR + 8'(a);
     for (int a = 0; a < 8; a++) map_addresses[map_size++] = ADDR_EDGE + 8'(a);
     for (int a = 0; a < 8; a++) map_addresses[map_size++] = ADDR_SKEW + 8'(a);
-    map_addresses[map_size++] = 8'h0c;
-    map_addresses[map_size++] = 8'h0f;
     map_addresses[map_size++] = 8'h18;
     map_addresses[map_size++] = 8'h1f;
     map_addresses[map_size++] = 8'h28;
@@ -2428,7 +2954,15 @@
     dfr_data = '0;
     def_ready = 1'b0;
 
+    // +test takes one run, or a run followed by floor runs, separated by commas
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        names.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
     note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
 
     // Judge outputs only once both resets have acted
@@ -2437,38 +2971,17 @@
     checks_live = 1;
     tick(16);
 
-    case (test_name)
-      "workload":       run_cycle_limit = 90000;
-      "stream":         run_cycle_limit = 50000;
-      "reset_core":     run_cycle_limit = 75000;
-      "hub_latency":    run_cycle_limit = 70000;
-      "reg_reset":      run_cycle_limit = 45000;
-      "tile_drain":     run_cycle_limit = 45000;
-      "thresholds":     run_cycle_limit = 75000;
-      "table_swap":     run_cycle_limit = 50000;
-      "conflicts":      run_cycle_limit = 40000;
-      "late_return":    run_cycle_limit = 55000;
-      "enable_restart": run_cycle_limit = 90000;
-      "config":         run_cycle_limit = 85000;
-      default:          run_cycle_limit = 50000;
-    endcase
-
-    case (test_name)
-      "workload":       run_workload();
-      "stream":         run_stream();
-      "reset_core":     run_reset_core();
-      "hub_latency":    run_hub_latency();
-      "reg_reset":      run_reg_reset();
-      "tile_drain":     run_tile_drain();
-      "thresholds":     run_thresholds();
-      "table_swap":     run_table_swap();
-      "conflicts":      run_conflicts();
-      "late_return":    run_late_return();
-      "enable_restart": run_enable_restart();
-      "config":         run_config();
-      "tile_count":     run_tile_count();
-      default:          fail({"unknown test ", test_name});
-    endcase
+    // Only the first run is inlined here, because a loop around every run
+    // makes this process's C++ function much slower to compile. The runs
+    // after it are floor runs, each started after both resets.
+    run_cycle_limit = cycle + run_cycles(names[0]);
+    run_one(names[0]);
+    for (int i = 1; i < names.size(); i++) begin
+      restart_bench();
+      note({"next run ", names[i]});
+      run_cycle_limit = cycle + run_cycles(names[i]);
+      run_floor(names[i]);
+    end
     finish_run();
   end
 
