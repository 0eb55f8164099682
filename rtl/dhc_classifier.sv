// Classifier of the returning difference stream.
// A returning beat is captured at acceptance, moves into the index stage, reads
// its thresholds from the active copy in the lookup stage and is compared on the
// way into the defect FIFO, so its defect beat is on the port from the third
// edge after acceptance. The pipeline never stalls: dfr_ready is taken away while the beats
// in flight could fill the FIFO, and in front of a returning tile's first beat
// until that tile's thresholds are in the shadow copy.
module dhc_classifier #(
  parameter int GRAY_BINS = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            enable,
  input  logic                            enable_next,
  input  logic                            dfr_valid,
  output logic                            dfr_ready,
  input  logic [55:0]                     dfr_data,
  output logic                            def_valid,
  input  logic                            def_ready,
  output logic [31:0]                     def_data,
  input  logic                            shadow_full,
  output logic                            activate,
  input  logic [3:0][GRAY_BINS-1:0][7:0]  active_dark,
  input  logic [3:0][GRAY_BINS-1:0][7:0]  active_bright,
  output logic                            last_accept,
  output logic                            early_return,
  output logic                            waiting
);

  // FIFO places, the head and four entries. At full rate three stages and the
  // head hold a beat each, so five places keep dfr_ready high with def_ready.
  localparam logic [2:0] CAPACITY = 3'd5;

  logic                    run;
  logic                    accept;
  logic                    pop;
  logic                    arriving_first;
  logic                    arriving_last;
  logic                    next_first;
  logic [11:0]             beat_count;
  logic [2:0]              in_flight;
  logic [2:0]              in_flight_next;
  logic                    ready_next;
  logic                    capture_valid;
  logic                    capture_first;
  logic [55:0]             capture_data;
  logic                    index_valid;
  logic [3:0][7:0]         index_diff;
  logic [3:0][5:0]         index_cell;
  logic                    lookup_valid;
  logic [3:0][7:0]         lookup_diff;
  logic [3:0][7:0]         lookup_dark;
  logic [3:0][7:0]         lookup_bright;
  logic [3:0]              lookup_outside;
  logic [63:0][7:0]        dark_table;
  logic [63:0][7:0]        bright_table;
  logic [31:0]             defect;
  logic                    fifo_full;

  assign run = enable & enable_next;
  assign accept = dfr_valid & dfr_ready;
  assign pop = def_valid & def_ready;
  assign arriving_first = (beat_count == 12'd0);
  assign arriving_last = (beat_count == 12'd4095);

  // Returning tile count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 12'd0;
      last_accept <= 1'b0;
      early_return <= 1'b0;
    end else if (!enable) begin
      beat_count <= 12'd0;
      last_accept <= 1'b0;
      early_return <= 1'b0;
    end else begin
      if (accept) begin
        beat_count <= beat_count + 12'd1;
      end
      last_accept <= accept & arriving_last;
      early_return <= dfr_valid & arriving_first & ~shadow_full;
    end
  end

  assign waiting = enable & arriving_first & ~shadow_full;

  // Ready
  // Every beat accepted or in flight owns a FIFO place, so the pipeline can
  // run free and def_ready reaches only the FIFO and this flop.
  assign in_flight_next = in_flight + {2'd0, accept} - {2'd0, pop};

  always_comb begin
    if (accept) begin
      next_first = arriving_last;
    end else begin
      next_first = arriving_first;
    end
  end

  assign ready_next = run & (in_flight_next < CAPACITY) & (~next_first | shadow_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      dfr_ready <= 1'b0;
    end else if (!run) begin
      in_flight <= 3'd0;
      dfr_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      dfr_ready <= ready_next;
    end
  end

  // Capture stage
  always_ff @(posedge clk) begin
    capture_data <= dfr_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end else if (!enable) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      capture_valid <= accept;
      capture_first <= accept & arriving_first;
    end
  end

  // The active copy loads at the edge on which a tile's first beat enters the
  // index stage, so that beat and every later one reads the new thresholds.
  assign activate = capture_valid & capture_first;

  // Index stage
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      index_diff[p] <= capture_data[14*p +: 8];
      index_cell[p] <= {capture_data[14*p+12 +: 2], capture_data[14*p+8 +: 4]};
    end
  end

  // Gray bins at or above GRAY_BINS exist only when it is below 16
  if (GRAY_BINS < 16) begin : g_gray_range
    logic [3:0] index_outside;

    always_ff @(posedge clk) begin
      for (int p = 0; p < 4; p++) begin
        index_outside[p] <= (capture_data[14*p+8 +: 4] >= 4'(GRAY_BINS));
      end
      lookup_outside <= index_outside;
    end
  end else begin : g_full_range
    assign lookup_outside = 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else if (!enable) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= capture_valid;
    end
  end

  // Lookup stage
  for (genvar s = 0; s < 4; s++) begin : g_segment
    for (genvar g = 0; g < 16; g++) begin : g_gray
      if (g < GRAY_BINS) begin : g_used
        assign dark_table[16*s+g] = active_dark[s][g];
        assign bright_table[16*s+g] = active_bright[s][g];
      end else begin : g_unused
        assign dark_table[16*s+g] = 8'd0;
        assign bright_table[16*s+g] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      lookup_diff[p] <= index_diff[p];
      lookup_dark[p] <= dark_table[index_cell[p]];
      lookup_bright[p] <= bright_table[index_cell[p]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (!enable) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= index_valid;
    end
  end

  // Compare, class and excess
  for (genvar p = 0; p < 4; p++) begin : g_compare
    logic signed [8:0] below;
    logic signed [8:0] above;
    logic        [5:0] below_excess;
    logic        [5:0] above_excess;
    logic        [7:0] classified;

    assign below = signed'({lookup_dark[p][7], lookup_dark[p]}) - signed'({lookup_diff[p][7], lookup_diff[p]});
    assign above = signed'({lookup_diff[p][7], lookup_diff[p]}) - signed'({lookup_bright[p][7], lookup_bright[p]});
    assign below_excess = (below > 9'sd63) ? 6'd63 : below[5:0];
    assign above_excess = (above > 9'sd63) ? 6'd63 : above[5:0];

    // Dark is tested first, so a table that does not rise still gives one class
    always_comb begin
      if (below > 9'sd0) begin
        classified = {below_excess, 2'd1};
      end else if (above > 9'sd0) begin
        classified = {above_excess, 2'd2};
      end else begin
        classified = 8'd0;
      end
    end

    assign defect[8*p +: 8] = classified & {8{~lookup_outside[p]}};
  end

  // Defect FIFO
  dhc_out_stream #(
    .WIDTH     (32),
    .ADDR_BITS (2)
  ) u_defect_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .run       (run),
    .push      (lookup_valid),
    .push_data (defect),
    .full      (fifo_full),
    .out_valid (def_valid),
    .out_ready (def_ready),
    .out_data  (def_data)
  );

  // Credits keep every push within the FIFO
  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid & fifo_full));

endmodule
