// Self-checking top-level testbench of seamark_dhc
`timescale 1ns/1ps

module seamark_dhc_tb;
  import dhc_reference::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_TILES = 32;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int PROGRESS_LIMIT = 40000;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_FLAGS = 8'h02;
  localparam logic [7:0] ADDR_IN_TILES = 8'h03;
  localparam logic [7:0] ADDR_RET_TILES = 8'h04;
  localparam logic [7:0] ADDR_CONFIG = 8'h05;
  localparam logic [7:0] ADDR_PASS_MAX = 8'h06;
  localparam logic [7:0] ADDR_STALLS = 8'h07;
  localparam logic [7:0] ADDR_ALLOW = 8'h08;
  localparam logic [7:0] ADDR_EDGE = 8'h10;
  localparam logic [7:0] ADDR_SKEW = 8'h20;

  localparam logic [31:0] FLAG_LATE_PASS = 32'h1;
  localparam logic [31:0] FLAG_EARLY_RETURN = 32'h2;
  localparam logic [31:0] FLAG_EDGE_ORDER = 32'h4;
  localparam logic [31:0] FLAG_LOCKED_WRITE = 32'h8;

  // Hub release policies, per returning tile
  localparam int HUB_HOLD = 0;
  localparam int HUB_NOMINAL = 1;
  localparam int HUB_ON_OUTGOING = 2;
  localparam int HUB_AT_ONCE = 3;

  // Output ready modes
  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        pix_valid;
  logic        pix_ready;
  logic [71:0] pix_data;
  logic        dfo_valid;
  logic        dfo_ready;
  logic [55:0] dfo_data;
  logic        dfr_valid;
  logic        dfr_ready;
  logic [55:0] dfr_data;
  logic        def_valid;
  logic        def_ready;
  logic [31:0] def_data;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [7:0]  scan_out;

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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // Clocks
  real period_ns;
  longint cycle;

  initial begin
    clk = 1'b0;
    period_ns = 8.333;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 3.7 ns in, and its edges drift slowly across clk's
  initial begin
    reg_clk = 1'b0;
    #3.7;
    forever #12.5 reg_clk = ~reg_clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Run state
  string test_name;
  int error_count;
  bit engine_on;
  bit checks_live;
  longint run_cycle_limit;
  longint last_progress;
  bit finishing;

  // Register shadow
  logic signed [7:0] shadow_edge [31];
  logic [15:0] shadow_allow [4];
  logic [2:0] shadow_skew [4][16];
  bit shadow_enable;
  bit expect_edge_order;
  bit expect_locked_write;
  bit check_late_pass;
  bit ctrl_inflight;
  int gray_bins;

  // Stream source
  logic [71:0] source [MAX_BEATS];
  int source_count;
  int source_index;
  int pix_percent;
  int pix_gap_beat;
  int pix_gap_length;
  longint pix_gap_until;
  bit expect_full_rate;
  int full_rate_misses;

  // Output readiness
  int dfo_mode;
  int dfo_percent;
  longint dfo_low_until;
  int def_mode;
  int def_percent;
  longint def_low_until;
  int def_hold_beats [$];
  int def_hold_lengths [$];
  longint last_def_low;

  // Hub model
  logic [55:0] hub_queue [$];
  int hub_policy [MAX_TILES];
  longint hub_delay [MAX_TILES];
  longint release_at [MAX_TILES];
  bit hub_chain;
  bit hub_junk;
  int hub_percent;

  // Scoreboard
  logic [55:0] expect_dfo [$];
  logic [31:0] expect_def [$];
  longint expect_def_cycle [$];
  int in_count;
  int dfo_count;
  int ret_count;
  int def_count;
  int histogram [4][16][32];
  logic [7:0] tile_dark [MAX_TILES][64];
  logic [7:0] tile_bright [MAX_TILES][64];
  bit tile_ready [MAX_TILES];
  longint in_first_cycle [MAX_TILES];
  longint in_last_cycle [MAX_TILES];
  longint ret_first_cycle [MAX_TILES];
  longint ret_last_cycle [MAX_TILES];
  longint last_accept_cycle;
  int max_latency;
  int in_count_at_first_return;
  int in_tiles_at_stop;
  int ret_tiles_at_stop;

  // First acceptance after an enable
  bit first_accept_armed;
  longint first_accept_low;
  longint first_accept_high;
  longint enable_request_cycle;

  // Stream protocol snapshot
  bit dfo_waiting;
  logic [55:0] dfo_waiting_data;
  bit def_waiting;
  logic [31:0] def_waiting_data;

  // Model cases
  logic [71:0] case_pix [MAX_BEATS];
  logic [55:0] case_dfo [MAX_BEATS];
  logic [31:0] case_def [MAX_BEATS];
  logic [7:0] case_edges [31];
  logic [15:0] case_allow [4];
  logic [3:0] case_skew [64];
  logic [31:0] case_count_word [1];
  logic [15:0] case_thresholds [MAX_TILES * 64];
  bit case_active;
  int case_count;

  // Timed register requests
  real last_clk_time;
  longint last_clk_index;
  real clk_period_seen;
  bit timed_request;
  longint timed_edge;
  bit capture_armed;
  longint capture_edge;
  int pulse_delay;
  bit pulse_armed;
  longint dfr_pulse_edge;
  bit watch_ready_fall;
  longint ready_fall_edge;

  // Register port
  logic [7:0] map_addresses [48];
  int map_size;
  int port_next_ticket;
  int port_serving;
  longint reg_request_cycle;
  int reg_timeout;

  //--------------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) $display("ERROR [cycle %0d] %s", cycle, message);
    if (error_count == 40) $display("ERROR further errors are not printed");
  endfunction

  function automatic void note(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    $display("[cycle %0d] %s: %0d input beats, %0d returning beats, %0d errors",
             cycle, test_name, in_count, ret_count, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  //--------------------------------------------------------------------------
  // Helpers

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  task automatic tick(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  function automatic int pixel_bin(input logic [17:0] pixel);
    return difference_bin(int'(pixel_difference(pixel[7:0], pixel[15:8])), shadow_edge);
  endfunction

  function automatic int pixel_key(input logic [17:0] pixel);
    return int'(pixel[17:16]) * 512 + gray_bin(pixel[15:8], gray_bins) * 32 + pixel_bin(pixel);
  endfunction

  function automatic int pixel_bank(input logic [17:0] pixel);
    int gray;
    gray = gray_bin(pixel[15:8], gray_bins);
    return (pixel_bin(pixel) + int'(shadow_skew[pixel[17:16]][gray])) % 8;
  endfunction

  function automatic logic [17:0] noise_around(input int segment, input int reference);
    int pick;
    int offset;
    pick = random_range(0, 99);
    if (pick < 40) offset = random_range(-1, 1);
    else if (pick < 85) offset = random_range(-5, 5);
    else if (pick < 97) offset = random_range(-40, 40);
    else offset = random_range(-255, 255);
    return make_pixel(clamp(reference + offset, 0, 255), reference, segment);
  endfunction

  function automatic logic [17:0] noise_pixel();
    return noise_around(random_range(0, 3), random_range(0, 255));
  endfunction

  // Neighbouring pixels mostly share segment and gray, so votes of 2 to 4 are common
  function automatic logic [71:0] noise_beat();
    logic [71:0] beat;
    int segment;
    int reference;
    segment = random_range(0, 3);
    reference = random_range(0, 255);
    for (int p = 0; p < 4; p++) begin
      if (pick(75)) beat[18*p +: 18] = noise_around(segment, clamp(reference + random_range(-2, 2), 0, 255));
      else beat[18*p +: 18] = noise_pixel();
    end
    return beat;
  endfunction

  // A tile that puts pixels on both sides of every threshold. Each tail crosses the
  // allowance at a chosen bin, or one side of a cell has no tail at all and gets only the
  // two pixels beside its threshold. Everything else sits in the zero bin.
  function automatic void probe_tile(input int start);
    logic [17:0] pixels [$];
    logic [17:0] pixel;
    int zero_bin;
    int allowance;
    int mode;
    int bin;
    int swap;
    int lowest;
    int highest;
    int bright_bins [$];
    int dark_bins [$];
    bit one_sided [64];
    int spot;
    zero_bin = difference_bin(0, shadow_edge);
    for (int c = 0; c < 64; c++) one_sided[c] = 0;
    for (int s = 0; s < 4; s++) begin
      allowance = int'(shadow_allow[s]);
      if (allowance < 1 || allowance > 100) continue;
      for (int g = 0; g < gray_bins; g++) begin
        // Tails only at differences this gray bin can produce
        lowest = (g * 256 + gray_bins - 1) / gray_bins;
        highest = ((g + 1) * 256 + gray_bins - 1) / gray_bins - 1;
        bright_bins.delete();
        dark_bins.delete();
        for (int k = zero_bin + 1; k <= 30; k++)
          if (int'(shadow_edge[k]) <= 255 - lowest) bright_bins.push_back(k);
        for (int k = 1; k < zero_bin; k++)
          if (int'(shadow_edge[k - 1]) - 1 >= -highest) dark_bins.push_back(k);
        mode = random_range(0, 4);
        if (allowance >= 2 && mode == 3 && dark_bins.size() > 0) begin
          // Every pixel below zero: the bright search finds no tail
          for (int i = 0; i < 2 * allowance; i++)
            pixels.push_back(cell_pixel(s, g, difference_in_bin(dark_bins[random_range(0, dark_bins.size() - 1)])));
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[zero_bin])));
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[zero_bin]) - 1));
          one_sided[s * 16 + g] = 1;
          continue;
        end
        if (allowance >= 2 && mode == 4 && bright_bins.size() > 0) begin
          // Every pixel above zero: the dark search finds no tail
          for (int i = 0; i < 2 * allowance; i++)
            pixels.push_back(cell_pixel(s, g, difference_in_bin(bright_bins[random_range(0, bright_bins.size() - 1)])));
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[zero_bin - 1]) - 1));
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[zero_bin - 1])));
          one_sided[s * 16 + g] = 1;
          continue;
        end
        if (mode != 1 && bright_bins.size() > 0) begin
          bin = bright_bins[random_range(0, bright_bins.size() - 1)];
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[bin]) - 1));
          for (int i = 1; i < allowance; i++) pixels.push_back(cell_pixel(s, g, difference_in_bin(bin)));
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[bin])));
        end else if (zero_bin < 31) begin
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[zero_bin])));
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[zero_bin]) - 1));
        end
        if (mode != 2 && dark_bins.size() > 0) begin
          bin = dark_bins[random_range(0, dark_bins.size() - 1)];
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[bin - 1])));
          for (int i = 1; i < allowance; i++) pixels.push_back(cell_pixel(s, g, difference_in_bin(bin)));
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[bin - 1]) - 1));
        end else if (zero_bin > 0) begin
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[zero_bin - 1]) - 1));
          pixels.push_back(cell_pixel(s, g, int'(shadow_edge[zero_bin - 1])));
        end
      end
    end
    while (pixels.size() < 4 * TILE_BEATS) begin
      spot = random_range(0, 4 * gray_bins - 1);
      if (!one_sided[(spot / gray_bins) * 16 + spot % gray_bins])
        pixels.push_back(cell_pixel(spot / gray_bins, spot % gray_bins, difference_in_bin(zero_bin)));
    end
    for (int i = pixels.size() - 1; i > 0; i--) begin
      swap = random_range(0, i);
      pixel = pixels[i];
      pixels[i] = pixels[swap];
      pixels[swap] = pixel;
    end
    for (int i = 0; i < TILE_BEATS; i++)
      for (int p = 0; p < 4; p++) source[start + i][18*p +: 18] = pixels[4*i + p];
  endfunction

  // Edge probes. With an allowance of 3, a cell with three pixels at e[i]-1
  // and four at e[i] puts its dark threshold at edge i, and four at e[i]-1 put
  // it one bin lower (the bright side mirrors this). Moving edge i up moves a
  // pixel at e[i] down one bin, and moving it down moves a pixel at e[i]-1 up
  // one bin, so one of the two cells changes its threshold whichever way the
  // edge moves, and with it the class of its own pixels. The four pixels that
  // decide each cell fill one beat, so a fault in any one lane shows. Each
  // edge gets its own two cells, on the dark side for edges at or below zero
  // and on the bright side above. The second cell also holds one pixel at 0,
  // which only a search that ran past the zero bin into its four would flag.
  // The probe beats open the tile, and the last cell of the tile takes the fill.
  localparam int PROBE_ALLOWANCE = 3;
  int probe_tiles;
  int probe_beats [MAX_TILES];
  int probe_cell [MAX_TILES][64];
  logic [7:0] probe_dark [MAX_TILES][64];
  logic [7:0] probe_bright [MAX_TILES][64];

  function automatic bit cell_reaches(input int gray, input int difference);
    int low;
    int high;
    low = (gray * 256 + gray_bins - 1) / gray_bins;
    high = ((gray + 1) * 256 + gray_bins - 1) / gray_bins - 1;
    if (low < -difference) low = -difference;
    if (high > 255 - difference) high = 255 - difference;
    return low <= high;
  endfunction

  function automatic void set_source_edge_probe();
    logic [71:0] beats [$];
    logic [17:0] loose [$];
    logic [71:0] beat;
    int zero_bin;
    int edge_value;
    int pending [$];
    int deferred [$];
    int order [$];
    bit taken [64];
    int spare;
    int place;
    int probe;
    int edge_index;
    bit pair;
    bit dark;
    int lane_value;
    int extra_value;
    zero_bin = difference_bin(0, shadow_edge);

    // Dark probes from the lowest edge up, then bright ones from the highest down
    for (int i = 0; i < zero_bin; i++) begin
      pending.push_back(2 * i);
      pending.push_back(2 * i + 1);
    end
    for (int i = 30; i >= zero_bin; i--) begin
      pending.push_back(2 * i);
      pending.push_back(2 * i + 1);
    end

    probe_tiles = 0;
    source_count = 0;
    while (pending.size() > 0 && probe_tiles < 3) begin
      beats.delete();
      loose.delete();
      deferred.delete();
      spare = 3 * 16 + gray_bins - 1;
      for (int c = 0; c < 64; c++) begin
        taken[c] = (c % 16 >= gray_bins) || (c == spare);
        probe_cell[probe_tiles][c] = -1;
      end
      foreach (pending[k]) begin
        probe = pending[k];
        edge_index = probe / 2;
        pair = (probe % 2 == 0);
        edge_value = int'(shadow_edge[edge_index]);
        dark = (edge_index < zero_bin);

        // A pair probe adds three pixels on the far side of the edge
        lane_value = (dark == pair) ? edge_value : edge_value - 1;
        extra_value = dark ? edge_value - 1 : edge_value;

        // Dark cells fill from the top gray bin down, bright ones from the bottom up
        order.delete();
        for (int g = 0; g < gray_bins; g++)
          for (int segment = 0; segment < 4; segment++)
            order.push_back(segment * 16 + (dark ? gray_bins - 1 - g : g));
        place = -1;
        foreach (order[j])
          if (place < 0 && !taken[order[j]] && cell_reaches(order[j] % 16, edge_value - 1) && cell_reaches(order[j] % 16, edge_value))
            place = order[j];
        if (place < 0) begin
          deferred.push_back(probe);
          continue;
        end
        taken[place] = 1;
        probe_cell[probe_tiles][place] = probe;
        for (int p = 0; p < 4; p++) beat[18*p +: 18] = cell_pixel(place / 16, place % 16, lane_value);
        beats.push_back(beat);
        if (pair) begin
          for (int p = 0; p < 3; p++) loose.push_back(cell_pixel(place / 16, place % 16, extra_value));
        end else begin
          loose.push_back(cell_pixel(place / 16, place % 16, 0));
        end

        // Thresholds that the cell must give
        probe_dark[probe_tiles][place] = (zero_bin == 0) ? 8'h80 : shadow_edge[zero_bin - 1];
        probe_bright[probe_tiles][place] = (zero_bin == 31) ? 8'h7f : 8'(int'(shadow_edge[zero_bin]) - 1);
        if (dark && pair) probe_dark[probe_tiles][place] = shadow_edge[edge_index];
        if (dark && !pair) probe_dark[probe_tiles][place] = (edge_index == 0) ? 8'h80 : shadow_edge[edge_index - 1];
        if (!dark && pair) probe_bright[probe_tiles][place] = 8'(edge_value - 1);
        if (!dark && !pair) probe_bright[probe_tiles][place] = (edge_index == 30) ? 8'h7f : 8'(int'(shadow_edge[edge_index + 1]) - 1);
      end
      pending = deferred;

      // Probe beats first, then fill in the spare cell
      while (loose.size() % 4 != 0) loose.push_back(cell_pixel(spare / 16, spare % 16, difference_in_bin(zero_bin)));
      for (int i = 0; i < loose.size(); i += 4) beats.push_back({loose[i+3], loose[i+2], loose[i+1], loose[i]});
      probe_beats[probe_tiles] = beats.size();
      while (beats.size() < TILE_BEATS) begin
        for (int p = 0; p < 4; p++) beat[18*p +: 18] = cell_pixel(spare / 16, spare % 16, difference_in_bin(zero_bin));
        beats.push_back(beat);
      end
      for (int i = 0; i < TILE_BEATS; i++) source[probe_tiles * TILE_BEATS + i] = beats[i];
      probe_tiles++;
      source_count = probe_tiles * TILE_BEATS;
    end
    if (pending.size() > 0) fail($sformatf("%0d edge probes found no cell", pending.size()));
    source_index = 0;
  endfunction

  function automatic void set_source_probe(input int tiles);
    for (int t = 0; t < tiles; t++) probe_tile(t * TILE_BEATS);
    source_count = tiles * TILE_BEATS;
    source_index = 0;
  endfunction

  // Pixel with a chosen segment, gray bin and difference
  function automatic logic [17:0] cell_pixel(input int segment, input int gray, input int difference);
    int low;
    int high;
    int reference;
    low = (gray * 256 + gray_bins - 1) / gray_bins;
    high = ((gray + 1) * 256 + gray_bins - 1) / gray_bins - 1;
    if (low < -difference) low = -difference;
    if (high > 255 - difference) high = 255 - difference;
    if (low > high) begin
      reference = (gray * 256 + gray_bins - 1) / gray_bins;
      return make_pixel(clamp(reference + difference, 0, 255), reference, segment);
    end
    reference = random_range(low, high);
    return make_pixel(reference + difference, reference, segment);
  endfunction

  function automatic int difference_in_bin(input int bin);
    int low;
    int high;
    int candidates [$];
    low = (bin == 0) ? -127 : int'(shadow_edge[bin - 1]);
    high = (bin == 31) ? 127 : int'(shadow_edge[bin]) - 1;
    low = clamp(low, -127, 127);
    high = clamp(high, -127, 127);
    if (edges_rise(shadow_edge)) return (low <= high) ? random_range(low, high) : 0;
    for (int d = -127; d <= 127; d++)
      if (difference_bin(d, shadow_edge) == bin) candidates.push_back(d);
    if (candidates.size() == 0) return 0;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  // Beat whose distinct bins all fall in distinct banks
  function automatic logic [71:0] conflict_free_beat();
    logic [71:0] beat;
    bit clean;
    int keys [4];
    int banks [4];
    if (pick(25)) begin
      beat[17:0] = noise_pixel();
      return {4{beat[17:0]}};
    end
    do begin
      clean = 1;
      for (int p = 0; p < 4; p++) begin
        beat[18*p +: 18] = noise_pixel();
        keys[p] = pixel_key(beat[18*p +: 18]);
        banks[p] = pixel_bank(beat[18*p +: 18]);
      end
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++)
          if (keys[i] != keys[j] && banks[i] == banks[j]) clean = 0;
    end while (!clean);
    return beat;
  endfunction

  //--------------------------------------------------------------------------
  // Register shadow

  function automatic void shadow_reset();
    logic signed [7:0] reset_edges [31];
    reset_edges = '{-100, -80, -64, -52, -42, -34, -28, -22, -17, -13, -10, -7, -5, -3, -1,
                    2, 4, 6, 8, 11, 14, 18, 23, 29, 35, 43, 53, 65, 81, 101, 127};
    shadow_edge = reset_edges;
    for (int s = 0; s < 4; s++) shadow_allow[s] = 16'd16;
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 16; g++) shadow_skew[s][g] = 3'(g % 8);
    shadow_enable = 0;
    expect_edge_order = 0;
    expect_locked_write = 0;
    ctrl_inflight = 0;
  endfunction

  function automatic bit is_locked(input logic [7:0] address);
    return (address >= ADDR_ALLOW && address < ADDR_ALLOW + 4) ||
           (address >= ADDR_EDGE && address < ADDR_EDGE + 8) ||
           (address >= ADDR_SKEW && address < ADDR_SKEW + 8);
  endfunction

  function automatic bit is_reserved(input logic [7:0] address);
    return !(address <= ADDR_STALLS || is_locked(address));
  endfunction

  function automatic logic [31:0] edge_word(input int word);
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < 4; j++)
      if (4 * word + j < 31) value[8*j +: 8] = shadow_edge[4*word + j];
    return value;
  endfunction

  function automatic logic [31:0] skew_word(input int word);
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < 8; j++) value[4*j +: 3] = shadow_skew[word / 2][8 * (word % 2) + j];
    return value;
  endfunction

  // Expected read value and the bits that are checked
  function automatic void expected_register(input logic [7:0] address, output logic [31:0] value,
                                            output logic [31:0] mask);
    value = '0;
    mask = '0;
    if (address == ADDR_CTRL) begin
      value = {31'b0, shadow_enable};
      mask = 32'h1;
    end else if (address == ADDR_STATUS) begin
      value = {31'b0, shadow_enable};
      mask = 32'h1;
    end else if (address == ADDR_FLAGS) begin
      value = (expect_edge_order ? FLAG_EDGE_ORDER : 0) | (expect_locked_write ? FLAG_LOCKED_WRITE : 0);
      mask = FLAG_EDGE_ORDER | FLAG_LOCKED_WRITE | (check_late_pass ? FLAG_LATE_PASS : 0);
    end else if (address == ADDR_CONFIG) begin
      value = 32'(gray_bins);
      mask = 32'h1f;
    end else if (address >= ADDR_ALLOW && address < ADDR_ALLOW + 4) begin
      value = {16'b0, shadow_allow[address - ADDR_ALLOW]};
      mask = 32'hffff;
    end else if (address >= ADDR_EDGE && address < ADDR_EDGE + 8) begin
      value = edge_word(address - ADDR_EDGE);
      mask = 32'hffffffff;
    end else if (address >= ADDR_SKEW && address < ADDR_SKEW + 8) begin
      value = skew_word(address - ADDR_SKEW);
      mask = 32'hffffffff;
    end else if (is_reserved(address)) begin
      value = '0;
      mask = 32'hffffffff;
    end
  endfunction

  // Shadow update once a write is acknowledged
  function automatic void commit_write(input logic [7:0] address, input logic [31:0] data);
    if (address == ADDR_FLAGS) begin
      if (data[2]) expect_edge_order = 0;
      if (data[3]) expect_locked_write = 0;
    end else if (is_locked(address)) begin
      if (shadow_enable) expect_locked_write = 1;
      else if (address < ADDR_EDGE) shadow_allow[address - ADDR_ALLOW] = data[15:0];
      else if (address < ADDR_SKEW) begin
        for (int j = 0; j < 4; j++)
          if (4 * (address - ADDR_EDGE) + j < 31) shadow_edge[4*(address - ADDR_EDGE) + j] = data[8*j +: 8];
      end else begin
        for (int j = 0; j < 8; j++)
          shadow_skew[(address - ADDR_SKEW) / 2][8 * ((address - ADDR_SKEW) % 2) + j] = data[4*j +: 3];
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard

  function automatic void clear_histogram();
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 16; g++)
        for (int b = 0; b < 32; b++) histogram[s][g][b] = 0;
  endfunction

  function automatic void release_tile(input int tile, input longint when);
    if (tile >= 0 && tile < MAX_TILES && when < release_at[tile]) release_at[tile] = when;
  endfunction

  function automatic void hub_release_all(input longint delay);
    for (int k = 0; k < MAX_TILES; k++) release_tile(k, cycle + 1 + delay);
  endfunction

  // Drop every beat and expectation of the run
  function automatic void flush_streams();
    in_tiles_at_stop = in_count / TILE_BEATS;
    ret_tiles_at_stop = ret_count / TILE_BEATS;
    expect_dfo.delete();
    expect_def.delete();
    expect_def_cycle.delete();
    hub_queue.delete();
    dfo_waiting = 0;
    def_waiting = 0;
    first_accept_armed = 0;
    for (int k = 0; k < MAX_TILES; k++) release_at[k] = NEVER;
  endfunction

  // Counts restart when the enable rises
  function automatic void start_streams();
    flush_streams();
    in_count = 0;
    dfo_count = 0;
    ret_count = 0;
    def_count = 0;
    in_count_at_first_return = -1;
    clear_histogram();
    for (int k = 0; k < MAX_TILES; k++) begin
      tile_ready[k] = 0;
      in_first_cycle[k] = 0;
      in_last_cycle[k] = 0;
      ret_first_cycle[k] = 0;
      ret_last_cycle[k] = 0;
      release_at[k] = (hub_policy[k] == HUB_AT_ONCE) ? 0 : NEVER;
    end
    first_accept_armed = 1;
    first_accept_low = cycle + 256;
    first_accept_high = NEVER;
    enable_request_cycle = cycle;
  endfunction

  function automatic void finish_tile(input int tile);
    logic [7:0] dark;
    logic [7:0] bright;
    int counts [32];
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 16; g++) begin
        for (int b = 0; b < 32; b++) counts[b] = histogram[s][g][b];
        find_thresholds(counts, int'(shadow_allow[s]), shadow_edge, dark, bright);
        if (tile < MAX_TILES) begin
          tile_dark[tile][s*16 + g] = dark;
          tile_bright[tile][s*16 + g] = bright;
        end
        if (case_active && g < gray_bins && tile < MAX_TILES &&
            case_thresholds[tile*64 + s*16 + g] !== {bright, dark})
          fail($sformatf("model disagreement: tile %0d segment %0d gray %0d thresholds dark %0d bright %0d, case file %h",
                         tile, s, g, $signed(dark), $signed(bright), case_thresholds[tile*64 + s*16 + g]));
      end
    if (tile < MAX_TILES) tile_ready[tile] = 1;
    clear_histogram();
  endfunction

  function automatic void accept_pix(input logic [71:0] beat, input longint now);
    int index;
    int tile;
    logic [55:0] expected;
    logic [17:0] pixel;
    int gray;
    int bin;
    index = in_count;
    tile = index / TILE_BEATS;
    expected = outgoing_beat(beat, gray_bins);
    expect_dfo.push_back(expected);
    if (case_active && index < case_count && expected !== case_dfo[index])
      fail($sformatf("model disagreement: outgoing beat %0d is %h, case file %h", index, expected, case_dfo[index]));
    for (int p = 0; p < 4; p++) begin
      pixel = beat[18*p +: 18];
      gray = gray_bin(pixel[15:8], gray_bins);
      bin = pixel_bin(pixel);
      if (histogram[pixel[17:16]][gray][bin] < COUNT_MAX) histogram[pixel[17:16]][gray][bin]++;
    end
    if (index % TILE_BEATS == 0) begin
      if (tile < MAX_TILES) in_first_cycle[tile] = now;
      if (tile >= 2 && tile - 2 < MAX_TILES && hub_policy[tile - 2] == HUB_NOMINAL)
        release_tile(tile - 2, now + hub_delay[tile - 2]);
    end
    in_count++;
    last_accept_cycle = now;
    if (in_count % TILE_BEATS == 0) begin
      if (tile < MAX_TILES) in_last_cycle[tile] = now;
      finish_tile(tile);
    end
  endfunction

  function automatic void accept_dfo(input logic [55:0] data, input longint now);
    logic [55:0] expected;
    int tile;
    if (expect_dfo.size() == 0) begin
      fail($sformatf("outgoing beat %h with no accepted input beat behind it", data));
      return;
    end
    expected = expect_dfo.pop_front();
    if (data !== expected)
      fail($sformatf("outgoing beat %0d is %h, expected %h", dfo_count, data, expected));
    hub_queue.push_back(data);
    if (dfo_count % TILE_BEATS == 0) begin
      tile = dfo_count / TILE_BEATS;
      if (tile >= 2 && tile - 2 < MAX_TILES && hub_policy[tile - 2] == HUB_ON_OUTGOING)
        release_tile(tile - 2, now + hub_delay[tile - 2]);
    end
    dfo_count++;
  endfunction

  function automatic void accept_dfr(input logic [55:0] data, input longint now);
    int tile;
    logic [31:0] expected;
    logic [13:0] pixel;
    int index;
    tile = ret_count / TILE_BEATS;
    if (hub_queue.size() == 0 || data !== hub_queue[0]) begin
      fail("hub model presented a beat that it does not hold");
      return;
    end
    void'(hub_queue.pop_front());
    if (tile >= MAX_TILES || !tile_ready[tile]) begin
      fail($sformatf("returning beat %0d of tile %0d accepted before input tile %0d ended", ret_count, tile, tile));
      expected = '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pixel = data[14*p +: 14];
        index = int'(pixel[13:12]) * 16 + int'(pixel[11:8]);
        expected[8*p +: 8] = defect_pixel(pixel, gray_bins, tile_dark[tile][index], tile_bright[tile][index]);
      end
    end
    if (case_active && ret_count < case_count && expected !== case_def[ret_count])
      fail($sformatf("model disagreement: defect beat %0d is %h, case file %h", ret_count, expected, case_def[ret_count]));
    expect_def.push_back(expected);
    expect_def_cycle.push_back(now);
    if (ret_count == 0) in_count_at_first_return = in_count;
    if (ret_count % TILE_BEATS == 0 && tile < MAX_TILES) ret_first_cycle[tile] = now;
    ret_count++;
    if (ret_count % TILE_BEATS == 0) begin
      if (tile < MAX_TILES) ret_last_cycle[tile] = now;
      if (hub_chain) release_tile(tile + 1, now);
    end
  endfunction

  function automatic void accept_def(input logic [31:0] data, input longint now);
    logic [31:0] expected;
    longint accepted;
    int latency;
    if (expect_def.size() == 0) begin
      fail($sformatf("defect beat %h with no returning beat behind it", data));
      return;
    end
    expected = expect_def.pop_front();
    accepted = expect_def_cycle.pop_front();
    if (data !== expected)
      fail($sformatf("defect beat %0d (returning tile %0d) is %h, expected %h",
                     def_count, def_count / TILE_BEATS, data, expected));
    latency = int'(now - accepted);
    if (last_def_low < accepted - 5) begin
      if (latency > max_latency) max_latency = latency;
      if (latency > 5)
        fail($sformatf("defect beat %0d left %0d edges after its returning beat with def_ready high", def_count, latency));
    end
    def_count++;
  endfunction

  //--------------------------------------------------------------------------
  // Stream engine: drives and samples every stream at the falling edge of clk

  function automatic bit pick(input int percent);
    return percent >= 100 || random_range(0, 99) < percent;
  endfunction

  function automatic logic choose_ready(input int mode, input int percent, input logic previous);
    case (mode)
      READY_RANDOM: return pick(percent);
      READY_TOGGLE: return ~previous;
      default: return 1'b1;
    endcase
  endfunction

  task automatic engine_step();
    longint now;
    int tile;
    bit pix_fire;
    bit dfo_fire;
    bit dfr_fire;
    bit def_fire;
    now = cycle + 1;

    // Quiet outputs in reset and while disabled
    if (checks_live) begin
      if (!rst_n || (!shadow_enable && !ctrl_inflight)) begin
        if (pix_ready || dfr_ready || dfo_valid || def_valid)
          fail($sformatf("%s: pix_ready %b dfr_ready %b dfo_valid %b def_valid %b",
                         rst_n ? "disabled" : "core in reset", pix_ready, dfr_ready, dfo_valid, def_valid));
      end
      if (rst_n && !ctrl_inflight) begin
        if (dfo_waiting && (!dfo_valid || dfo_data !== dfo_waiting_data))
          fail("outgoing beat dropped or changed before it moved");
        if (def_waiting && (!def_valid || def_data !== def_waiting_data))
          fail("defect beat dropped or changed before it moved");
      end
    end

    // Input source
    if (pix_gap_beat >= 0 && source_index >= pix_gap_beat) begin
      pix_gap_until = now + pix_gap_length;
      pix_gap_beat = -1;
    end
    if (source_index < source_count && now >= pix_gap_until && pick(pix_percent)) begin
      pix_valid = 1'b1;
      pix_data = source[source_index];
    end else begin
      pix_valid = 1'b0;
      pix_data = {$urandom, $urandom, $urandom};
    end

    // Hub
    dfr_valid = 1'b0;
    dfr_data = {$urandom, $urandom};
    tile = ret_count / TILE_BEATS;
    if (hub_junk) begin
      dfr_valid = 1'b1;
    end else if (now == dfr_pulse_edge && hub_queue.size() > 0) begin
      dfr_valid = 1'b1;
      dfr_data = hub_queue[0];
    end else if (hub_queue.size() > 0 && tile < MAX_TILES && now >= release_at[tile] && pick(hub_percent)) begin
      dfr_valid = 1'b1;
      dfr_data = hub_queue[0];
    end

    // Output readiness
    if (def_hold_beats.size() > 0 && ret_count >= def_hold_beats[0]) begin
      def_low_until = now + def_hold_lengths[0];
      note($sformatf("def_ready held low for %0d cycles from returning beat %0d", def_hold_lengths[0], ret_count));
      void'(def_hold_beats.pop_front());
      void'(def_hold_lengths.pop_front());
    end
    dfo_ready = (now < dfo_low_until) ? 1'b0 : choose_ready(dfo_mode, dfo_percent, dfo_ready);
    def_ready = (now < def_low_until) ? 1'b0 : choose_ready(def_mode, def_percent, def_ready);
    if (!def_ready) last_def_low = now;

    // Transfers at the next rising edge
    pix_fire = rst_n && pix_valid && pix_ready;
    dfo_fire = rst_n && dfo_valid && dfo_ready;
    dfr_fire = rst_n && dfr_valid && dfr_ready;
    def_fire = rst_n && def_valid && def_ready;

    if (expect_full_rate && rst_n && pix_valid && !pix_ready) full_rate_misses++;
    if (watch_ready_fall && !pix_ready) begin
      watch_ready_fall = 0;
      ready_fall_edge = now - 1;
    end

    if (pix_fire) begin
      if (first_accept_armed) begin
        first_accept_armed = 0;
        note($sformatf("first input beat accepted %0d cycles after the enable request", now - enable_request_cycle));
        if (now < first_accept_low || now > first_accept_high)
          fail($sformatf("first input beat accepted at cycle %0d, expected %0d to %0d (256-cycle clear after the enable)",
                         now, first_accept_low, first_accept_high));
      end
      if (!shadow_enable && !ctrl_inflight) fail("input beat accepted while disabled");
      else accept_pix(pix_data, now);
      source_index++;
    end
    if (dfo_fire) accept_dfo(dfo_data, now);
    if (dfr_fire) begin
      if (hub_junk) fail("returning beat accepted while disabled or before the enable");
      else accept_dfr(dfr_data, now);
    end
    if (def_fire) accept_def(def_data, now);

    dfo_waiting = rst_n && dfo_valid && !dfo_ready;
    dfo_waiting_data = dfo_data;
    def_waiting = rst_n && def_valid && !def_ready;
    def_waiting_data = def_data;

    // Watchdogs
    if (pix_fire || dfo_fire || dfr_fire || def_fire) last_progress = now;
    if (now > run_cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", run_cycle_limit));
      finish_run();
    end
    if (now - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no transfer or register access for %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end
  endtask

  always @(negedge clk) if (engine_on) engine_step();

  //--------------------------------------------------------------------------
  // Long count driver: a periodic stream at full rate with a hub that returns
  // each beat as soon as it has left. The stream engine keeps its source and
  // thresholds for at most 32 tiles, so it is off while this driver runs.

  bit count_on;
  logic [71:0] count_pix [8];
  logic [55:0] count_dfo [8];
  logic [31:0] count_def [8];
  int count_target;
  int count_in;
  int count_out;
  int count_ret;
  int count_defects;
  longint count_progress;

  task automatic count_step();
    longint now;
    now = cycle + 1;
    pix_valid = (count_in < count_target);
    pix_data = count_pix[count_in % 8];
    dfr_valid = (count_ret < count_out);
    dfr_data = count_dfo[count_ret % 8];
    dfo_ready = 1'b1;
    def_ready = 1'b1;

    if (pix_valid && pix_ready) count_in++;
    if (dfo_valid) begin
      if (dfo_data !== count_dfo[count_out % 8])
        fail($sformatf("outgoing beat %0d is %h, expected %h", count_out, dfo_data, count_dfo[count_out % 8]));
      count_out++;
    end
    if (dfr_valid && dfr_ready) count_ret++;
    if (def_valid) begin
      if (def_data !== count_def[count_defects % 8])
        fail($sformatf("defect beat %0d is %h, expected %h", count_defects, def_data, count_def[count_defects % 8]));
      count_defects++;
      count_progress = now;
    end

    if (now > run_cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", run_cycle_limit));
      finish_run();
    end
    if (now - count_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no defect beat for %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end
  endtask

  always @(negedge clk) if (count_on) count_step();

  // Clock edge times, for requests timed to a clk edge
  initial begin
    last_clk_time = 0.0;
    last_clk_index = 0;
    clk_period_seen = 0.0;
  end

  always @(posedge clk) begin
    if (last_clk_time > 0.0) clk_period_seen = $realtime - last_clk_time;
    last_clk_time = $realtime;
    last_clk_index = cycle + 1;
  end

  always @(posedge reg_clk)
    if (capture_armed && reg_req === 1'b1) begin
      capture_armed = 0;
      capture_edge = cycle + 1;
      if (capture_edge != timed_edge)
        fail($sformatf("timed request reached the clk domain before edge %0d, predicted %0d", capture_edge, timed_edge));
    end

  // A request raised while the core is in reset waits for its end
  bit ack_forbidden;
  initial ack_forbidden = 0;
  always @(posedge reg_clk)
    if (ack_forbidden && !rst_n && reg_ack === 1'b1) fail("register access acknowledged while the core was in reset");

  // Register side in reset
  always @(posedge reg_clk)
    if (checks_live && !reg_rst_n && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
      fail($sformatf("register interface in reset: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));

  //--------------------------------------------------------------------------
  // Register port driver, on the falling edge of reg_clk

  // The handshake runs in one agent process, so that callers stay small
  bit agent_start;
  bit agent_write;
  bit agent_immediate;
  logic [7:0] agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_read;
  bit agent_done;

  initial begin
    agent_start = 0;
    forever begin
      wait (agent_start);
      register_handshake();
      agent_start = 0;
    end
  end

  task automatic register_handshake();
    int waited;
    agent_done = 0;
    agent_read = '0;
    if (!agent_immediate) @(negedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > reg_timeout) begin
        fail($sformatf("register port busy before access to %h", agent_address));
        return;
      end
    end
    if (timed_request) wait_safe_phase();
    reg_req = 1'b1;
    reg_we = agent_write;
    reg_addr = agent_address;
    reg_wdata = agent_write ? agent_data : $urandom;
    reg_request_cycle = cycle;
    if (timed_request) begin
      timed_edge = next_clk_edge($realtime + 12.5);
      capture_armed = 1;
      if (pulse_armed) dfr_pulse_edge = timed_edge + pulse_delay;
    end
    if (agent_write && agent_address == ADDR_CTRL) begin
      if (agent_data[0] && !shadow_enable) begin
        start_streams();
        shadow_enable = 1;
        if (!edges_rise(shadow_edge)) expect_edge_order = 1;
      end else if (!agent_data[0] && shadow_enable) begin
        ctrl_inflight = 1;
      end
    end
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > reg_timeout) begin
        fail($sformatf("no acknowledge for %s of %h", agent_write ? "write" : "read", agent_address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    agent_read = reg_rdata;
    if (agent_write && agent_address == ADDR_CTRL) begin
      if (agent_data[0] && first_accept_armed && first_accept_high == NEVER) first_accept_high = cycle + 256 + 6;
      if (!agent_data[0] && shadow_enable) begin
        flush_streams();
        shadow_enable = 0;
        ctrl_inflight = 0;
      end
    end
    if (agent_write) commit_write(agent_address, agent_data);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && reg_rdata !== agent_read && !agent_write)
        fail($sformatf("reg_rdata changed while reg_ack was high (read of %h)", agent_address));
      if (++waited > reg_timeout) begin
        fail($sformatf("reg_ack stuck high after access to %h", agent_address));
        return;
      end
    end while (reg_ack !== 1'b0);
    agent_done = 1;
    last_progress = cycle;
  endtask

  // Index of the first clk edge after a time, from the last edge and the period
  function automatic longint next_clk_edge(input real when);
    return last_clk_index + 1 + longint'($floor((when - last_clk_time) / clk_period_seen));
  endfunction

  // A timed request is raised only after the port has been idle for a few
  // cycles, so that reg_req is taken at the next reg_clk edge, and only where
  // that edge is at least 0.5 ns away from a clk edge.
  task automatic wait_safe_phase();
    real phase;
    int waited;
    repeat (8) @(negedge reg_clk);
    waited = 0;
    forever begin
      phase = $realtime + 12.5 - last_clk_time;
      phase = phase - clk_period_seen * $floor(phase / clk_period_seen);
      if (phase > 0.5 && phase < clk_period_seen - 0.5) break;
      if (++waited > 2000) begin
        fail("no safe reg_clk phase for a timed request");
        break;
      end
      @(negedge reg_clk);
    end
  endtask

  // Write whose request reaches the core's synchronizer at a known clk edge
  task automatic timed_write(input logic [7:0] address, input logic [31:0] data, output longint edge_index);
    timed_request = 1;
    write_register(address, data);
    timed_request = 0;
    pulse_armed = 0;
    edge_index = timed_edge;
  endtask

  // Callers take the port in turn, so a busy caller can't starve another
  task automatic acquire_port();
    int ticket;
    ticket = port_next_ticket++;
    while (port_serving != ticket) @(negedge reg_clk);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input bit immediate = 0);
    acquire_port();
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_immediate = immediate;
    agent_start = 1;
    wait (!agent_start);
    read_data = agent_read;
    done = agent_done;
    port_serving++;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input bit immediate = 0);
    logic [31:0] unused;
    bit done;
    reg_access(1, address, data, unused, done, immediate);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(0, address, 32'h0, data, done);
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    read_register(address, data);
    expected_register(address, value, mask);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic check_status(input logic [31:0] value, input logic [31:0] mask, input string when);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("STATUS reads %h %s, expected %h under mask %h", data, when, value, mask));
  endtask

  task automatic check_map();
    for (int i = 0; i < map_size; i++) check_register(map_addresses[i]);
  endtask

  task automatic read_gray_bins();
    logic [31:0] data;
    read_register(ADDR_CONFIG, data);
    gray_bins = int'(data[4:0]);
    if (gray_bins < 12 || gray_bins > 16) begin
      fail($sformatf("CONFIG reads %0d gray bins, outside 12 to 16", gray_bins));
      gray_bins = 16;
    end
  endtask

  // Configuration writes
  task automatic program_edges(input logic signed [7:0] edges [31]);
    logic [31:0] word;
    for (int w = 0; w < 8; w++) begin
      word = '0;
      for (int j = 0; j < 4; j++) if (4 * w + j < 31) word[8*j +: 8] = edges[4*w + j];
      write_register(ADDR_EDGE + 8'(w), word);
    end
  endtask

  task automatic program_skew(input logic [2:0] offsets [64]);
    logic [31:0] word;
    for (int w = 0; w < 8; w++) begin
      word = '0;
      for (int j = 0; j < 8; j++) word[4*j +: 3] = offsets[(w / 2) * 16 + 8 * (w % 2) + j];
      write_register(ADDR_SKEW + 8'(w), word);
    end
  endtask

  task automatic program_allow(input int allow0, input int allow1, input int allow2, input int allow3);
    write_register(ADDR_ALLOW + 0, 32'(allow0));
    write_register(ADDR_ALLOW + 1, 32'(allow1));
    write_register(ADDR_ALLOW + 2, 32'(allow2));
    write_register(ADDR_ALLOW + 3, 32'(allow3));
  endtask

  // Strictly rising edges with 6 to 25 of them below zero
  function automatic void random_edges(output logic signed [7:0] edges [31]);
    int below;
    int value;
    int count;
    bit taken [256];
    for (int v = 0; v < 256; v++) taken[v] = 0;
    below = random_range(6, 25);
    count = 0;
    while (count < below) begin
      value = random_range(-127, -1);
      if (!taken[value + 128]) begin
        taken[value + 128] = 1;
        count++;
      end
    end
    while (count < 31) begin
      value = random_range(0, 127);
      if (!taken[value + 128]) begin
        taken[value + 128] = 1;
        count++;
      end
    end
    count = 0;
    for (int v = 0; v < 256; v++)
      if (taken[v]) edges[count++] = 8'(v - 128);
  endfunction

  function automatic void reset_edges(output logic signed [7:0] edges [31]);
    edges = '{-100, -80, -64, -52, -42, -34, -28, -22, -17, -13, -10, -7, -5, -3, -1,
              2, 4, 6, 8, 11, 14, 18, 23, 29, 35, 43, 53, 65, 81, 101, 127};
  endfunction

  task automatic enable_run();
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic disable_run();
    write_register(ADDR_CTRL, 32'h0);
  endtask

  //--------------------------------------------------------------------------
  // Run control

  task automatic apply_core_reset(input int length);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    flush_streams();
    shadow_reset();
    tick(length);
    rst_n = 1'b1;
  endtask

  task automatic release_resets();
    @(posedge clk);
    #1;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  function automatic void set_source_noise(input int beats);
    for (int i = 0; i < beats; i++) source[i] = noise_beat();
    source_count = beats;
    source_index = 0;
  endfunction

  function automatic void set_hub(input int policy);
    for (int k = 0; k < MAX_TILES; k++) begin
      hub_policy[k] = policy;
      hub_delay[k] = 0;
    end
    hub_chain = 0;
    hub_junk = 0;
  endfunction

  task automatic wait_input_done();
    while (in_count < source_count) tick(1);
  endtask

  task automatic wait_returned(input int beats);
    while (def_count < beats) tick(1);
  endtask

  // Return every accepted tile and check that nothing is left over
  task automatic drain_run();
    int tiles;
    wait_input_done();
    hub_release_all(0);
    tiles = in_count / TILE_BEATS;
    wait_returned(tiles * TILE_BEATS);
    tick(20);
    if (expect_dfo.size() != 0) fail($sformatf("%0d outgoing beats never left", expect_dfo.size()));
    if (expect_def.size() != 0) fail($sformatf("%0d defect beats never left", expect_def.size()));
    check_status({31'b0, shadow_enable}, 32'h7, "once every tile has returned");
  endtask

  task automatic check_counters();
    logic [31:0] data;
    read_register(ADDR_IN_TILES, data);
    if (data[15:0] != 16'(in_count / TILE_BEATS))
      fail($sformatf("IN_TILES reads %0d, expected %0d", data[15:0], in_count / TILE_BEATS));
    read_register(ADDR_RET_TILES, data);
    if (data[15:0] != 16'(ret_count / TILE_BEATS))
      fail($sformatf("RET_TILES reads %0d, expected %0d", data[15:0], ret_count / TILE_BEATS));
  endtask

  task automatic report_pass_and_stalls(output int pass_max);
    logic [31:0] data;
    read_register(ADDR_PASS_MAX, data);
    pass_max = int'(data[15:0]);
    if (in_count >= TILE_BEATS && pass_max < 256)
      fail($sformatf("PASS_MAX reads %0d, shorter than the 256 reads of a set in each bank", pass_max));
    read_register(ADDR_STALLS, data);
    note($sformatf("PASS_MAX %0d cycles, STALLS conflict %0d pass %0d", pass_max, data[15:0], data[31:16]));
  endtask

  //--------------------------------------------------------------------------
  // Model cases

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_count_word[0] = '0;
    $readmemh({folder, "count.hex"}, case_count_word);
    case_count = int'(case_count_word[0]);
    if (case_count <= 0 || case_count > MAX_BEATS) begin
      fail($sformatf("case %s: count.hex gives %0d beats", name, case_count));
      finish_run();
    end
    $readmemh({folder, "pix.hex"}, case_pix);
    $readmemh({folder, "dfo.hex"}, case_dfo);
    $readmemh({folder, "def.hex"}, case_def);
    $readmemh({folder, "edges.hex"}, case_edges);
    $readmemh({folder, "allow.hex"}, case_allow);
    $readmemh({folder, "skew.hex"}, case_skew);
    $readmemh({folder, "thr.hex"}, case_thresholds);
    for (int i = 0; i < case_count; i++) source[i] = case_pix[i];
    source_count = case_count;
    source_index = 0;
    case_active = 1;
    if (case_count % TILE_BEATS != 0)
      note($sformatf("case %s: %0d beats is not a whole number of tiles", name, case_count));
    note($sformatf("case %s: %0d beats", name, case_count));
  endtask

  task automatic program_case();
    logic signed [7:0] edges [31];
    logic [2:0] offsets [64];
    for (int i = 0; i < 31; i++) edges[i] = case_edges[i];
    for (int i = 0; i < 64; i++) offsets[i] = case_skew[i][2:0];
    program_edges(edges);
    program_allow(int'(case_allow[0]), int'(case_allow[1]), int'(case_allow[2]), int'(case_allow[3]));
    program_skew(offsets);
    check_map();
  endtask

  task automatic run_case(input string name);
    int pass_max;
    logic [31:0] data;
    load_case(name);
    program_case();
    set_hub(HUB_NOMINAL);
    enable_run();
    check_status(32'h3, 32'h3, "just after the enable");
    drain_run();
    check_counters();
    report_pass_and_stalls(pass_max);
    check_register(ADDR_FLAGS);
  endtask

  //--------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int pass_max;
    longint span;
    check_late_pass = 1;
    release_resets();
    read_gray_bins();
    run_case("workload");
    span = last_accept_cycle - in_last_cycle[0];
    if (in_count > TILE_BEATS && span > 0)
      $display("FIGURE pixels_per_kcycle %0d", (longint'(in_count - TILE_BEATS) * 4 * 1000) / span);
    else
      fail("workload too short for a throughput figure");
    $display("FIGURE defect_latency_cycles %0d", max_latency);
    report_pass_and_stalls(pass_max);
    $display("FIGURE threshold_pass_cycles %0d", pass_max);
  endtask

  task automatic run_stream();
    int pass_max;
    logic [31:0] data;
    release_resets();
    read_gray_bins();
    for (int i = 0; i < 2 * TILE_BEATS; i++) source[i] = conflict_free_beat();
    source_count = 2 * TILE_BEATS;
    source_index = 0;
    set_hub(HUB_AT_ONCE);
    enable_run();

    // One beat a cycle across tile 0 and pass 0, except where the block reports a pass stall
    while (in_count == 0) tick(1);
    expect_full_rate = 1;
    while (in_count < TILE_BEATS + 1600) tick(1);
    expect_full_rate = 0;
    read_register(ADDR_STALLS, data);
    note($sformatf("conflict-free stream: %0d stalled cycles, STALLS conflict %0d pass %0d",
                   full_rate_misses, data[15:0], data[31:16]));
    if (data[15:0] != 0) fail($sformatf("STALLS counts %0d conflict cycles on a conflict-free stream", data[15:0]));
    if (full_rate_misses > int'(data[31:16]))
      fail($sformatf("conflict-free stream stalled in %0d cycles, but only %0d pass stalls were counted",
                     full_rate_misses, data[31:16]));
    if (data[31:16] > 250) fail($sformatf("pass 0 held a conflict-free stream for %0d cycles", data[31:16]));

    // Outgoing backpressure, ending with a long stall over the last beat
    repeat (3) begin
      dfo_low_until = cycle + 400;
      tick(500);
    end
    dfo_mode = READY_RANDOM;
    dfo_percent = 50;
    while (source_index < source_count - 1) tick(1);
    dfo_low_until = cycle + 2500;
    tick(2500);
    dfo_mode = READY_ON;
    wait_input_done();

    // Defect backpressure
    repeat (3) begin
      def_low_until = cycle + 400;
      tick(500);
    end
    def_mode = READY_RANDOM;
    def_percent = 60;
    drain_run();
    def_mode = READY_ON;
    check_counters();

    // late_pass is set exactly when a pass took over 1,500 cycles
    read_register(ADDR_PASS_MAX, data);
    pass_max = int'(data[15:0]);
    read_register(ADDR_FLAGS, data);
    note($sformatf("PASS_MAX %0d cycles, FLAGS.late_pass %0d", pass_max, data[0]));
    if (data[0] != (pass_max > 1500))
      fail($sformatf("FLAGS.late_pass reads %0d with PASS_MAX at %0d cycles", data[0], pass_max));
    if (pass_max < 256) fail($sformatf("PASS_MAX reads %0d", pass_max));
  endtask

  // Core reset with a register write, an input beat and a returning beat waiting for its end
  task automatic core_reset_with_traffic(input int reset_cycles, input int beats, input bit probe);
    logic [31:0] allow_value;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    flush_streams();
    shadow_reset();
    set_source_noise(beats);
    hub_junk = 1;
    fork
      begin
        tick(reset_cycles);
        rst_n = 1'b1;
      end
      begin
        tick(4);
        ack_forbidden = 1;
        write_register(ADDR_ALLOW + 1, 32'(random_range(1, 60)));
        ack_forbidden = 0;
      end
    join
    allow_value = 32'(random_range(1, 60));
    write_register(ADDR_ALLOW + 2, allow_value);
    check_register(ADDR_ALLOW + 1);
    check_register(ADDR_ALLOW + 2);
    if (probe) set_source_probe(beats / TILE_BEATS);
    hub_junk = 0;
    enable_run();
  endtask

  // The core must act exactly two clk edges after rst_n rises, through the
  // two-stage reset synchronizer. A reference enable, whose request reaches
  // the core's request synchronizer at a known edge, gives the latency from
  // that edge to the first accepted beat. The same enable request, held
  // through a core reset, reaches that synchronizer at the third edge after
  // rst_n rises (two edges of reset synchronizer, then the first sample), so
  // its first beat must be accepted exactly that latency later.
  task automatic reset_release_timing();
    longint sample_edge;
    longint release_edge;
    longint expected;
    int latency;

    // Reference enable
    if (shadow_enable) disable_run();
    set_source_noise(64);
    set_hub(HUB_HOLD);
    pix_percent = 100;
    timed_write(ADDR_CTRL, 32'h1, sample_edge);
    while (in_count == 0) tick(1);
    latency = int'(in_first_cycle[0] - sample_edge);
    note($sformatf("enable request sampled at edge %0d, first beat accepted %0d edges later", sample_edge, latency));
    disable_run();

    // The same request held through a core reset
    set_source_noise(64);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    flush_streams();
    shadow_reset();
    fork
      begin
        tick(30);
        release_edge = cycle;
        rst_n = 1'b1;
      end
      begin
        tick(4);
        ack_forbidden = 1;
        write_register(ADDR_CTRL, 32'h1);
        ack_forbidden = 0;
      end
    join
    while (in_count == 0) tick(1);
    expected = release_edge + 3 + latency;
    note($sformatf("rst_n rose after edge %0d, first beat accepted at edge %0d", release_edge, in_first_cycle[0]));
    if (in_first_cycle[0] != expected)
      fail($sformatf("first beat after a core reset accepted at edge %0d, expected %0d (rst_n rose after edge %0d)",
                     in_first_cycle[0], expected, release_edge));
    disable_run();
  endtask

  task automatic run_reset_core();
    // Phase A: enable at once after reset, then a core reset during pass 0
    set_source_noise(2 * TILE_BEATS);
    set_hub(HUB_AT_ONCE);
    hub_junk = 1;
    fork
      release_resets();
      begin
        @(posedge rst_n);
        write_register(ADDR_CTRL, 32'h1);
      end
    join
    hub_junk = 0;
    read_gray_bins();
    while (in_count < TILE_BEATS) tick(1);
    tick(150);
    note("core reset during pass 0");

    // Phase B: two tiles checked, then a core reset in mid-tile
    core_reset_with_traffic(40, 4 * TILE_BEATS, 0);
    while (def_count < 2 * TILE_BEATS || in_count < 3 * TILE_BEATS + 1800) tick(1);
    note("core reset in mid-tile");

    // Phase C: two tiles after the mid-tile reset
    core_reset_with_traffic(12, 2 * TILE_BEATS, 1);
    drain_run();
    check_counters();
    check_map();

    // Phase D: exact release of the core reset
    reset_release_timing();
    check_map();
  endtask

  task automatic run_hub_latency();
    int pass_max;
    check_late_pass = 1;
    release_resets();
    read_gray_bins();
    set_source_noise(4 * TILE_BEATS);
    set_hub(HUB_HOLD);
    hub_policy[0] = HUB_NOMINAL;
    hub_delay[0] = 1000;
    hub_policy[1] = HUB_ON_OUTGOING;
    pix_gap_beat = 3 * TILE_BEATS;
    pix_gap_length = 1000;
    def_hold_beats = '{TILE_BEATS - 5, 2 * TILE_BEATS - 5};
    def_hold_lengths = '{2000, 5000};
    enable_run();
    drain_run();
    check_counters();
    report_pass_and_stalls(pass_max);
    if (pass_max > 1500) fail($sformatf("PASS_MAX %0d exceeds 1,500 cycles", pass_max));
    check_register(ADDR_FLAGS);
  endtask

  // Write cut by a register interface reset after a given number of reg_clk cycles
  task automatic reg_write_cut(input logic [7:0] address, input logic [31:0] data, input int cut);
    int step;
    int phase;
    acquire_port();
    @(negedge reg_clk);
    step = 0;
    while (reg_ack !== 1'b0 && step < reg_timeout) begin
      @(negedge reg_clk);
      step++;
    end
    if (reg_ack !== 1'b0) fail("register port busy before a cut write");
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    step = 0;
    phase = 0;
    while (step < cut) begin
      @(negedge reg_clk);
      step++;
      if (phase == 0 && reg_ack === 1'b1) begin
        reg_req = 1'b0;
        phase = 1;
      end else if (phase == 1 && reg_ack === 1'b0) begin
        phase = 2;
      end
    end
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_serving++;
  endtask

  function automatic logic [31:0] random_config_word(input logic [7:0] address);
    if (address < ADDR_EDGE) return {16'b0, 16'($urandom)};
    return $urandom;
  endfunction

  task automatic run_reg_reset();
    logic [7:0] targets [13];
    logic [7:0] followers [13];
    logic [31:0] previous_value;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] written;
    logic [31:0] follower_data;
    logic signed [7:0] edges [31];
    bit traffic_done;
    int operations;

    release_resets();
    read_gray_bins();
    targets = '{8'h08, 8'h09, 8'h0a, 8'h0b, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h20};
    followers = '{8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h10, 8'h11};

    // Disabled: the cut write happens once or not at all
    for (int cut = 0; cut < 13; cut++) begin
      expected_register(targets[cut], previous_value, mask);
      written = random_config_word(targets[cut]);
      follower_data = random_config_word(followers[cut]);
      reg_write_cut(targets[cut], written, cut);
      write_register(followers[cut], follower_data, 1);
      read_register(targets[cut], data);
      commit_write(targets[cut], written);
      expected_register(targets[cut], value, mask);
      if (data === value) note($sformatf("write cut after %0d reg_clk cycles took effect", cut));
      else begin
        commit_write(targets[cut], previous_value);
        expected_register(targets[cut], value, mask);
        if (data === value) note($sformatf("write cut after %0d reg_clk cycles had no effect", cut));
        else fail($sformatf("write cut after %0d cycles: register %h reads %h, neither old %h nor new %h",
                            cut, targets[cut], data, previous_value, written));
      end
      check_register(followers[cut]);
    end
    check_map();

    // Enabled: a cut write to a locked register never changes it
    reset_edges(edges);
    program_edges(edges);
    enable_run();
    for (int cut = 0; cut < 13; cut++) begin
      reg_write_cut(targets[cut], random_config_word(targets[cut]), cut);
      write_register(ADDR_FLAGS, FLAG_LOCKED_WRITE, 1);
      read_register(ADDR_FLAGS, data);
      if (data[3]) fail($sformatf("FLAGS.locked_write set after its clear (cut after %0d cycles)", cut));
      check_register(targets[cut]);
    end
    disable_run();
    check_map();

    // Core reset while a read acknowledge crosses
    for (int delay = 2; delay <= 30; delay += 2) begin
      written = 32'(random_range(17, 65535));
      write_register(ADDR_ALLOW, written);
      fork
        begin
          read_register(ADDR_ALLOW, data);
        end
        begin
          @(posedge reg_req);
          tick(delay);
          apply_core_reset(3);
        end
      join
      if (data !== written && data !== 32'd16)
        fail($sformatf("read cut by a core reset %0d cycles in returned %h, expected %h or the reset value",
                       delay, data, written));
      check_register(ADDR_ALLOW);
    end
    read_gray_bins();

    // Register traffic beside full streams, with a register interface reset in the middle
    set_source_noise(2 * TILE_BEATS);
    set_hub(HUB_AT_ONCE);
    enable_run();
    traffic_done = 0;
    operations = 0;
    fork
      begin
        drain_run();
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          logic [7:0] address;
          int choice;
          int tiles_before;
          operations++;
          choice = random_range(0, 9);
          if (operations == 20) begin
            reg_write_cut(8'h12, $urandom, 3);
            check_register(8'h12);
            write_register(ADDR_FLAGS, FLAG_LOCKED_WRITE);
          end else if (choice < 4) begin
            address = 8'(random_range(0, 47));
            if (address == ADDR_STATUS) begin
              read_register(address, data);
              if (!data[0]) fail("STATUS.enabled low during traffic");
            end else if (address == ADDR_IN_TILES || address == ADDR_RET_TILES) begin
              tiles_before = (address == ADDR_IN_TILES ? in_count : ret_count) / TILE_BEATS;
              read_register(address, data);
              if (int'(data[15:0]) < tiles_before ||
                  int'(data[15:0]) > (address == ADDR_IN_TILES ? in_count : ret_count) / TILE_BEATS)
                fail($sformatf("register %h reads %0d tiles during traffic", address, data[15:0]));
            end else if (address != ADDR_PASS_MAX && address != ADDR_STALLS && address != ADDR_FLAGS) begin
              check_register(address);
            end
          end else if (choice < 6) begin
            address = 8'(random_range(0, 7)) + (choice == 4 ? ADDR_EDGE : ADDR_SKEW);
            write_register(address, $urandom);
            check_register(ADDR_FLAGS);
            check_register(address);
            write_register(ADDR_FLAGS, FLAG_LOCKED_WRITE);
          end else if (choice == 6) begin
            write_register(8'(random_range(48, 255)), $urandom);
          end else if (choice == 7) begin
            write_register(ADDR_CTRL, 32'h1);
          end else begin
            write_register(ADDR_FLAGS, 32'h0);
          end
        end
      end
    join
    note($sformatf("%0d register operations during traffic", operations));
    check_counters();
    check_map();
  endtask

  task automatic run_tile_drain();
    logic [31:0] data;
    int special_gray;
    logic [17:0] pixel;
    logic [71:0] beat;
    check_late_pass = 1;
    release_resets();
    read_gray_bins();
    program_allow(16, 16, 16, 4);
    special_gray = 6;

    // Noise outside cell (3, 6), then five beats of four bins in one bank
    for (int i = 0; i < 3 * TILE_BEATS; i++) begin
      for (int p = 0; p < 4; p++) begin
        pixel = noise_pixel();
        if (pixel[17:16] == 2'd3 && gray_bin(pixel[15:8], gray_bins) == special_gray) pixel[17:16] = 2'd2;
        beat[18*p +: 18] = pixel;
      end
      if ((i % TILE_BEATS >= TILE_BEATS - 5 && i < 2 * TILE_BEATS) ||
          (i >= 2 * TILE_BEATS + 2000 && i < 2 * TILE_BEATS + 2005)) begin
        beat[17:0] = cell_pixel(3, special_gray, difference_in_bin(7));
        beat[35:18] = cell_pixel(3, special_gray, difference_in_bin(15));
        beat[53:36] = cell_pixel(3, special_gray, difference_in_bin(23));
        beat[71:54] = cell_pixel(3, special_gray, difference_in_bin(31));
      end
      source[i] = beat;
    end
    source_count = 3 * TILE_BEATS;
    source_index = 0;
    if (pixel_bank(source[TILE_BEATS - 1][17:0]) != pixel_bank(source[TILE_BEATS - 1][71:54]))
      fail("tile end beats do not share a bank");
    set_hub(HUB_AT_ONCE);
    pix_percent = 85;
    hub_percent = 85;
    enable_run();

    for (int tile = 0; tile < 2; tile++) begin
      while (source_index < (tile + 1) * TILE_BEATS - 64) tick(1);
      dfo_mode = READY_TOGGLE;
      while (in_count < (tile + 1) * TILE_BEATS) tick(1);
      tick(300);
      dfo_mode = READY_ON;
    end
    drain_run();
    check_counters();
    check_register(ADDR_FLAGS);

    // Fifteen beats of four bins in one bank stall the scheduler at least once each
    read_register(ADDR_STALLS, data);
    note($sformatf("STALLS conflict %0d pass %0d", data[15:0], data[31:16]));
    if (data[15:0] < 15) fail($sformatf("STALLS counts only %0d conflict cycles", data[15:0]));
  endtask

  task automatic run_thresholds();
    check_late_pass = 1;
    release_resets();
    read_gray_bins();
    run_case("thresholds");
    disable_run();
    case_active = 0;
    run_case("late_tail");
  endtask

  task automatic run_table_swap();
    int tiles;
    check_late_pass = 1;
    release_resets();
    read_gray_bins();
    load_case("table_swap");
    program_case();
    set_hub(HUB_NOMINAL);
    hub_chain = 1;
    enable_run();
    drain_run();
    tiles = in_count / TILE_BEATS;
    for (int k = 1; k < tiles && k < MAX_TILES; k++)
      note($sformatf("returning tile %0d began %0d cycles after tile %0d ended",
                     k, ret_first_cycle[k] - ret_last_cycle[k-1], k - 1));
    check_counters();
    check_register(ADDR_FLAGS);
  endtask

  task automatic run_conflicts();
    int pass_max;
    longint span;
    check_late_pass = 1;
    release_resets();
    read_gray_bins();
    run_case("conflicts");
    span = last_accept_cycle - in_last_cycle[0];
    if (in_count > TILE_BEATS && span > 0)
      note($sformatf("conflicts case: %0d pixels per 1,000 cycles after the first tile",
                     (longint'(in_count - TILE_BEATS) * 4 * 1000) / span));
    span = last_accept_cycle - in_first_cycle[0];
    if (span > 0)
      note($sformatf("conflicts case: %0d pixels per 1,000 cycles over all tiles",
                     (longint'(in_count) * 4 * 1000) / span));
  endtask

  task automatic run_late_return();
    check_late_pass = 1;
    release_resets();
    read_gray_bins();
    set_source_probe(3);
    set_hub(HUB_HOLD);
    hub_chain = 1;
    enable_run();
    while (in_count < TILE_BEATS) tick(1);
    tick(100);
    check_status(32'h5, 32'h7, "100 cycles after the last beat of tile 0");
    while (source_index < 3 * TILE_BEATS - 1 || in_count < 3 * TILE_BEATS - 1) tick(1);
    tick(300);
    note($sformatf("hub returns tile 0, %0d cycles after input tile 2 began", cycle - in_first_cycle[2]));
    release_tile(0, cycle + 1);
    drain_run();
    if (in_count_at_first_return != 3 * TILE_BEATS - 1)
      fail($sformatf("input had accepted %0d beats when returning tile 0 began, expected the stall at %0d",
                     in_count_at_first_return, 3 * TILE_BEATS - 1));
    check_counters();
    check_register(ADDR_FLAGS);
  endtask

  task automatic run_enable_restart();
    logic [31:0] data;
    logic [15:0] pass_before;
    logic [15:0] pass_stopped;
    logic [31:0] stalls_stopped;
    logic signed [7:0] edges [31];
    logic [2:0] offsets [64];
    check_late_pass = 1;
    release_resets();
    read_gray_bins();
    set_source_noise(6 * TILE_BEATS);
    set_hub(HUB_NOMINAL);
    enable_run();
    wait_returned(4 * TILE_BEATS);

    // Locked registers refuse writes while enabled
    write_register(ADDR_EDGE + 3, 32'h01020304);
    write_register(ADDR_SKEW + 5, 32'h12345670);
    write_register(ADDR_ALLOW + 1, 32'd999);
    check_register(ADDR_FLAGS);
    check_register(ADDR_EDGE + 3);
    check_register(ADDR_SKEW + 5);
    check_register(ADDR_ALLOW + 1);

    // Clear the enable with both streams busy and both outputs waiting
    read_register(ADDR_PASS_MAX, data);
    pass_before = data[15:0];
    hub_junk = 0;
    dfo_low_until = cycle + 300;
    def_low_until = cycle + 300;
    tick(100);
    disable_run();
    note($sformatf("enable cleared after %0d input and %0d returning beats", in_count, ret_count));
    hub_junk = 1;
    tick(300);
    read_register(ADDR_IN_TILES, data);
    if (data[15:0] != 16'(in_tiles_at_stop)) fail($sformatf("IN_TILES reads %0d after the enable fell, expected %0d", data[15:0], in_tiles_at_stop));
    read_register(ADDR_RET_TILES, data);
    if (data[15:0] != 16'(ret_tiles_at_stop)) fail($sformatf("RET_TILES reads %0d after the enable fell, expected %0d", data[15:0], ret_tiles_at_stop));

    // PASS_MAX and STALLS keep their values while the enable is 0
    read_register(ADDR_PASS_MAX, data);
    pass_stopped = data[15:0];
    read_register(ADDR_STALLS, stalls_stopped);
    note($sformatf("after the enable fell: PASS_MAX %0d, STALLS conflict %0d pass %0d",
                   pass_stopped, stalls_stopped[15:0], stalls_stopped[31:16]));
    if (pass_stopped < pass_before || pass_stopped < 16'd256)
      fail($sformatf("PASS_MAX reads %0d after the enable fell, %0d before it, after four passes", pass_stopped, pass_before));

    // New edges, skew and allowances while disabled
    random_edges(edges);
    for (int i = 0; i < 64; i++) offsets[i] = 3'($urandom);
    program_edges(edges);
    program_skew(offsets);
    program_allow(8, 24, 3, 40);
    write_register(ADDR_FLAGS, FLAG_LOCKED_WRITE);
    check_map();
    read_register(ADDR_PASS_MAX, data);
    if (data[15:0] != pass_stopped)
      fail($sformatf("PASS_MAX reads %0d while disabled, %0d when the enable fell", data[15:0], pass_stopped));
    read_register(ADDR_STALLS, data);
    if (data != stalls_stopped)
      fail($sformatf("STALLS reads %h while disabled, %h when the enable fell", data, stalls_stopped));

    // An enable cleared during the SRAM clear, then a clean restart from tile 0
    set_source_probe(2);
    set_hub(HUB_AT_ONCE);
    hub_junk = 0;
    enable_run();
    check_status(32'h3, 32'h3, "just after the enable");
    disable_run();
    check_status(32'h0, 32'h3, "after the enable fell during the clear");
    enable_run();
    read_register(ADDR_IN_TILES, data);
    if (data[15:0] != 0) fail($sformatf("IN_TILES reads %0d after the restart", data[15:0]));
    read_register(ADDR_RET_TILES, data);
    if (data[15:0] != 0) fail($sformatf("RET_TILES reads %0d after the restart", data[15:0]));
    read_register(ADDR_PASS_MAX, data);
    if (data[15:0] != 0) fail($sformatf("PASS_MAX reads %0d after the restart", data[15:0]));
    read_register(ADDR_STALLS, data);
    if (data != 0) fail($sformatf("STALLS reads %h after the restart", data));
    drain_run();
    check_counters();
    check_register(ADDR_FLAGS);

    // Enable cleared while the input stage holds beats behind a dfo stall,
    // then set again as soon as the port allows. The first outgoing beat of
    // the new run must be the first beat accepted after the rise.
    disable_run();
    set_source_noise(800);
    set_hub(HUB_HOLD);
    enable_run();
    while (in_count < 200) tick(1);
    dfo_low_until = cycle + 100000;
    while (pix_ready) tick(1);
    tick(20);
    disable_run();
    note($sformatf("enable cleared with the input held after %0d accepted beats", source_index));
    enable_run();
    dfo_low_until = 0;
    while (dfo_count < 100) tick(1);
    disable_run();
  endtask

  // Every edge boundary under tables of consecutive edges. The first three
  // give each bit of each edge both values. The fourth puts the zero bin at 28,
  // where the bright search of a cell takes eight steps and passes bins 20 to
  // 23 below the zero bin in each of its four lanes.
  task automatic run_edge_probes();
    logic signed [7:0] edges [31];
    int bases [4];
    int last_tile;
    bases = '{-32, -11, 11, -27};
    program_allow(PROBE_ALLOWANCE, PROBE_ALLOWANCE, PROBE_ALLOWANCE, PROBE_ALLOWANCE);
    foreach (bases[t]) begin
      for (int i = 0; i < 31; i++) edges[i] = 8'(bases[t] + i);
      program_edges(edges);
      set_source_edge_probe();
      set_hub(HUB_AT_ONCE);
      enable_run();
      wait_input_done();

      // The model must put each probe's threshold where the probe intends
      for (int k = 0; k < probe_tiles; k++)
        for (int c = 0; c < 64; c++)
          if (probe_cell[k][c] >= 0 && (tile_dark[k][c] !== probe_dark[k][c] || tile_bright[k][c] !== probe_bright[k][c]))
            fail($sformatf("edge probe %0d (table from %0d): model thresholds %0d and %0d, intended %0d and %0d",
                           probe_cell[k][c], bases[t], $signed(tile_dark[k][c]), $signed(tile_bright[k][c]),
                           $signed(probe_dark[k][c]), $signed(probe_bright[k][c])));

      // Only the probe beats of the last tile need to come back
      last_tile = probe_tiles - 1;
      wait_returned(last_tile * TILE_BEATS + probe_beats[last_tile] + 1);
      note($sformatf("edges %0d to %0d: %0d probe beats classified", bases[t], bases[t] + 30, def_count));
      disable_run();
    end
    reset_edges(edges);
    program_edges(edges);
    program_allow(16, 16, 16, 16);
    check_map();
  endtask

  // A FLAGS write of 1 against an early_return event in the same cycle. The
  // write's cycle is found from a write of 0 to CTRL, after which pix_ready is
  // low in the next cycle: both requests take the same path from the edge at
  // which the core first samples them. The event is a one-cycle dfr_valid
  // pulse of returning tile 0's first beat while tile 0 is still coming in.
  task automatic flags_same_cycle();
    longint sample_edge;
    int write_delay;
    int offsets [3];
    logic [31:0] data;
    bit expect_set;

    // Cycle of a register write, from a write of 0 to CTRL during a steady stream
    for (int i = 0; i < 600; i++) source[i] = conflict_free_beat();
    source_count = 600;
    source_index = 0;
    set_hub(HUB_HOLD);
    enable_run();
    while (in_count < 300) tick(1);
    watch_ready_fall = 1;
    timed_write(ADDR_CTRL, 32'h0, sample_edge);
    watch_ready_fall = 0;
    write_delay = int'(ready_fall_edge - sample_edge);
    note($sformatf("CTRL request sampled at edge %0d, pix_ready low from edge %0d", sample_edge, ready_fall_edge));
    if (write_delay < 1 || write_delay > 8) fail($sformatf("CTRL write took effect %0d edges after its request was sampled", write_delay));

    // Events three cycles before, in and one cycle after the clearing write
    set_source_noise(2000);
    enable_run();
    while (dfo_count < 10) tick(1);
    offsets = '{-3, 0, 1};
    foreach (offsets[k]) begin
      write_register(ADDR_FLAGS, FLAG_EARLY_RETURN);
      read_register(ADDR_FLAGS, data);
      if (data[1]) fail("FLAGS.early_return set with no returning beat offered");
      pulse_delay = write_delay + offsets[k];
      pulse_armed = 1;
      timed_write(ADDR_FLAGS, FLAG_EARLY_RETURN, sample_edge);
      read_register(ADDR_FLAGS, data);
      expect_set = (offsets[k] >= 0);
      note($sformatf("early_return event at edge %0d, clearing write at edge %0d: FLAGS.early_return %0d",
                     sample_edge + pulse_delay, sample_edge + write_delay, data[1]));
      if (data[1] != expect_set)
        fail($sformatf("FLAGS.early_return reads %0d after its event %0d cycles from a clearing write, expected %0d",
                       data[1], offsets[k], expect_set));
      dfr_pulse_edge = NEVER;
    end
    disable_run();
    write_register(ADDR_FLAGS, 32'hf);
  endtask

  task automatic run_config();
    logic [31:0] data;
    logic signed [7:0] edges [31];
    logic [7:0] reserved [9];
    int saturated_difference;

    release_resets();
    read_gray_bins();

    // Reserved addresses and read-only bits
    reserved = '{8'h0c, 8'h0e, 8'h18, 8'h1b, 8'h28, 8'h3f, 8'h55, 8'h80, 8'hff};
    foreach (reserved[i]) write_register(reserved[i], $urandom | 32'h1);
    write_register(ADDR_SKEW + 7, 32'hffffffff);
    check_register(ADDR_SKEW + 7);
    write_register(ADDR_EDGE + 7, {8'hab, 8'd127, 8'd101, 8'd81});
    check_register(ADDR_EDGE + 7);
    write_register(ADDR_SKEW + 7, 32'h76543210);
    for (int a = 1; a < 8; a++) begin
      if (a == ADDR_CONFIG) continue;
      write_register(8'(a), 32'hffffffff);
    end
    check_map();

    // Allowances 0, 65,535 and 16,383; one tile of a single bin, then noise
    program_allow(0, 65535, 16383, 16);
    check_map();
    saturated_difference = 15;
    for (int i = 0; i < TILE_BEATS; i++)
      for (int p = 0; p < 4; p++) source[i][18*p +: 18] = cell_pixel(2, 5, saturated_difference);
    for (int i = TILE_BEATS; i < 2 * TILE_BEATS; i++) source[i] = noise_beat();
    source_count = 2 * TILE_BEATS;
    source_index = 0;
    set_hub(HUB_AT_ONCE);
    enable_run();
    while (in_count < 1000) tick(1);
    check_status(32'h9, 32'hf, "while returning tile 0 waits for its thresholds");
    drain_run();
    note($sformatf("saturated tile: dark %0d bright %0d for cell (2, 5)",
                   $signed(tile_dark[0][2*16 + 5]), $signed(tile_bright[0][2*16 + 5])));
    check_counters();
    read_register(ADDR_FLAGS, data);
    if (!data[1]) fail("FLAGS.early_return clear after a returning tile arrived before its thresholds");
    write_register(ADDR_FLAGS, 32'h0);
    read_register(ADDR_FLAGS, data);
    if (!data[1]) fail("FLAGS.early_return cleared by a write of 0");
    write_register(ADDR_FLAGS, FLAG_EARLY_RETURN);
    read_register(ADDR_FLAGS, data);
    if (data[1]) fail("FLAGS.early_return not cleared by a write of 1");
    check_register(ADDR_FLAGS);
    disable_run();

    // Edges that do not rise
    reset_edges(edges);
    edges[5] = edges[6];
    edges[19] = 20;
    edges[20] = 10;
    edges[27] = -3;
    program_edges(edges);
    program_allow(16, 2, 0, 100);
    for (int i = 0; i < TILE_BEATS; i++) begin
      source[i] = noise_beat();
      if (i % 3 == 0)
        for (int p = 0; p < 2; p++) source[i][18*p +: 18] = cell_pixel(random_range(0, 3), random_range(0, 11), random_range(-12, 25));
    end
    source_count = TILE_BEATS;
    source_index = 0;
    set_hub(HUB_AT_ONCE);
    enable_run();
    check_register(ADDR_FLAGS);
    read_register(ADDR_FLAGS, data);
    if (!data[2]) fail("FLAGS.edge_order clear after enabling with edges that do not rise");
    drain_run();
    check_counters();
    write_register(ADDR_FLAGS, FLAG_EARLY_RETURN);
    check_register(ADDR_FLAGS);
    write_register(ADDR_FLAGS, FLAG_EDGE_ORDER);
    check_register(ADDR_FLAGS);
    write_register(ADDR_EDGE, 32'h0);
    check_register(ADDR_FLAGS);
    write_register(ADDR_FLAGS, 32'hf);
    read_register(ADDR_FLAGS, data);
    if (data[3:0] != 0) fail($sformatf("FLAGS reads %h after writing 1 to every bit", data[3:0]));
    disable_run();
    check_map();

    run_edge_probes();
    flags_same_cycle();
    check_map();
  endtask

  // IN_TILES and RET_TILES past bit 10, which needs 1,024 tiles. Eight
  // beats repeat, each of four equal pixels in one bin of cell (1, 8), and
  // the bins 8 to 15 fall in banks 0 to 7, so the pass seldom holds the
  // scheduler and the input runs at one beat a cycle. The allowance of 3,000
  // puts the dark threshold above bin 8, so one beat in eight is a defect.
  task automatic run_tile_count();
    int tiles;
    int bin;
    int counts [32];
    logic [7:0] dark;
    logic [7:0] bright;
    logic [17:0] pixel;
    logic [13:0] outgoing;
    logic [31:0] data;
    int pass_max;
    check_late_pass = 1;
    release_resets();
    read_gray_bins();
    if (!$value$plusargs("count_tiles=%d", tiles)) tiles = 1024;
    run_cycle_limit = cycle + longint'(tiles) * TILE_BEATS * 11 / 10 + 20000;
    program_allow(16, 3000, 16, 16);

    for (int b = 0; b < 32; b++) counts[b] = 0;
    for (int k = 0; k < 8; k++) begin
      pixel = cell_pixel(1, 8, difference_in_bin(8 + k));
      if (pixel_bank(pixel) != k) fail($sformatf("count pattern beat %0d falls in bank %0d", k, pixel_bank(pixel)));
      count_pix[k] = {4{pixel}};
      count_dfo[k] = outgoing_beat(count_pix[k], gray_bins);
      bin = pixel_bin(pixel);
      counts[bin] += 4 * TILE_BEATS / 8;
    end
    find_thresholds(counts, int'(shadow_allow[1]), shadow_edge, dark, bright);
    for (int k = 0; k < 8; k++) begin
      outgoing = count_dfo[k][13:0];
      count_def[k] = {4{defect_pixel(outgoing, gray_bins, dark, bright)}};
    end
    note($sformatf("count pattern: dark %0d bright %0d, defect beats %h %h", $signed(dark), $signed(bright),
                   count_def[0], count_def[7]));
    if (count_def[0][1:0] != 2'd1 || count_def[7] != 0) fail("count pattern does not give one dark beat in eight");

    // Full rate until the last tile has returned
    count_target = tiles * TILE_BEATS;
    count_in = 0;
    count_out = 0;
    count_ret = 0;
    count_defects = 0;
    count_progress = cycle;
    engine_on = 0;
    count_on = 1;
    enable_run();
    while (count_defects < count_target) tick(1);
    tick(20);
    note($sformatf("%0d tiles in and back after %0d cycles", tiles, cycle - enable_request_cycle));
    if (count_out != count_target || count_ret != count_target)
      fail($sformatf("%0d outgoing and %0d returning beats for %0d input beats", count_out, count_ret, count_target));

    read_register(ADDR_IN_TILES, data);
    if (data[15:0] != 16'(tiles)) fail($sformatf("IN_TILES reads %0d, expected %0d", data[15:0], tiles));
    read_register(ADDR_RET_TILES, data);
    if (data[15:0] != 16'(tiles)) fail($sformatf("RET_TILES reads %0d, expected %0d", data[15:0], tiles));
    read_register(ADDR_STALLS, data);
    note($sformatf("STALLS conflict %0d pass %0d", data[15:0], data[31:16]));
    if (data[15:0] != 0) fail($sformatf("STALLS counts %0d conflict cycles with one vote a beat", data[15:0]));
    read_register(ADDR_PASS_MAX, data);
    pass_max = int'(data[15:0]);
    note($sformatf("PASS_MAX %0d cycles", pass_max));
    if (pass_max < 256 || pass_max > 1500) fail($sformatf("PASS_MAX reads %0d", pass_max));
    check_register(ADDR_FLAGS);
    in_count = count_in;
    ret_count = count_ret;
  endtask

  //--------------------------------------------------------------------------
  // Main

  initial begin
    error_count = 0;
    finishing = 0;
    engine_on = 0;
    count_on = 0;
    checks_live = 0;
    run_cycle_limit = 200000;
    last_progress = 0;
    check_late_pass = 0;
    gray_bins = 16;
    source_count = 0;
    source_index = 0;
    pix_percent = 100;
    pix_gap_beat = -1;
    pix_gap_length = 0;
    pix_gap_until = 0;
    expect_full_rate = 0;
    full_rate_misses = 0;
    dfo_mode = READY_ON;
    dfo_percent = 100;
    dfo_low_until = 0;
    def_mode = READY_ON;
    def_percent = 100;
    def_low_until = 0;
    last_def_low = 0;
    hub_percent = 100;
    max_latency = 0;
    case_active = 0;
    case_count = 0;
    port_next_ticket = 0;
    port_serving = 0;
    reg_timeout = 400;
    timed_request = 0;
    timed_edge = 0;
    capture_armed = 0;
    capture_edge = 0;
    pulse_delay = 0;
    pulse_armed = 0;
    dfr_pulse_edge = NEVER;
    watch_ready_fall = 0;
    ready_fall_edge = 0;
    reg_request_cycle = 0;
    in_count = 0;
    dfo_count = 0;
    ret_count = 0;
    def_count = 0;
    last_accept_cycle = 0;
    in_tiles_at_stop = 0;
    ret_tiles_at_stop = 0;
    dfo_waiting = 0;
    def_waiting = 0;
    dfo_waiting_data = '0;
    def_waiting_data = '0;
    first_accept_armed = 0;
    first_accept_low = 0;
    first_accept_high = NEVER;
    enable_request_cycle = 0;
    in_count_at_first_return = -1;
    set_hub(HUB_NOMINAL);
    for (int k = 0; k < MAX_TILES; k++) begin
      release_at[k] = NEVER;
      tile_ready[k] = 0;
    end
    clear_histogram();
    shadow_reset();
    map_size = 0;
    for (int a = 0; a < 8; a++) if (a != ADDR_STATUS) map_addresses[map_size++] = 8'(a);
    for (int a = 0; a < 4; a++) map_addresses[map_size++] = ADDR_ALLOW + 8'(a);
    for (int a = 0; a < 8; a++) map_addresses[map_size++] = ADDR_EDGE + 8'(a);
    for (int a = 0; a < 8; a++) map_addresses[map_size++] = ADDR_SKEW + 8'(a);
    map_addresses[map_size++] = 8'h0c;
    map_addresses[map_size++] = 8'h0f;
    map_addresses[map_size++] = 8'h18;
    map_addresses[map_size++] = 8'h1f;
    map_addresses[map_size++] = 8'h28;
    map_addresses[map_size++] = 8'h2f;
    map_addresses[map_size++] = 8'h40;
    map_addresses[map_size++] = 8'h7f;
    map_addresses[map_size++] = 8'h80;
    map_addresses[map_size++] = 8'hff;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
    pix_valid = 1'b0;
    pix_data = '0;
    dfo_ready = 1'b0;
    dfr_valid = 1'b0;
    dfr_data = '0;
    def_ready = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));

    // Judge outputs only once both resets have acted
    engine_on = 1;
    tick(4);
    checks_live = 1;
    tick(16);

    case (test_name)
      "workload":       run_cycle_limit = 90000;
      "stream":         run_cycle_limit = 50000;
      "reset_core":     run_cycle_limit = 75000;
      "hub_latency":    run_cycle_limit = 70000;
      "reg_reset":      run_cycle_limit = 45000;
      "tile_drain":     run_cycle_limit = 45000;
      "thresholds":     run_cycle_limit = 75000;
      "table_swap":     run_cycle_limit = 50000;
      "conflicts":      run_cycle_limit = 40000;
      "late_return":    run_cycle_limit = 55000;
      "enable_restart": run_cycle_limit = 90000;
      "config":         run_cycle_limit = 85000;
      default:          run_cycle_limit = 50000;
    endcase

    case (test_name)
      "workload":       run_workload();
      "stream":         run_stream();
      "reset_core":     run_reset_core();
      "hub_latency":    run_hub_latency();
      "reg_reset":      run_reg_reset();
      "tile_drain":     run_tile_drain();
      "thresholds":     run_thresholds();
      "table_swap":     run_table_swap();
      "conflicts":      run_conflicts();
      "late_return":    run_late_return();
      "enable_restart": run_enable_restart();
      "config":         run_config();
      "tile_count":     run_tile_count();
      default:          fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
