// Input stage of the pixel stream.
// An accepted beat goes into the main register, or into the skid register when
// the pipeline holds the main one, and pix_ready comes from a flop that drops
// once the skid is taken. The stage counts accepted beats modulo 4,096 from the
// rise of the enable, tags each tile's last beat and closes pix_ready in front
// of a tile's first or last beat until the histogram side has caught up.
module dhc_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        enable_next,
  input  logic        clearing,
  input  logic        pass_done,
  input  logic        thresholds_moved,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [71:0] pix_data,
  input  logic        advance,
  output logic        beat_valid,
  output logic        beat_last,
  output logic [71:0] beat_data,
  output logic        last_accept
);

  logic        accept;
  logic        arriving_last;
  logic        tile_end;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        main_clk;
  logic        skid_clk;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_last;
  logic [71:0] skid_data;
  logic [11:0] beat_count;
  logic [1:0]  enable_delay;
  logic        started;
  logic [1:0]  passes_pending;
  logic [1:0]  passes_pending_next;
  logic [1:0]  moves_pending;
  logic [1:0]  moves_pending_next;
  logic        next_first;
  logic        next_last;
  logic        first_open;
  logic        last_open;
  logic        ready_next;

  assign accept = pix_valid & pix_ready;
  assign arriving_last = (beat_count == 12'd4095);
  assign tile_end = accept & arriving_last;

  // Main and skid registers
  assign main_free = ~beat_valid | advance;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;
  assign skid_valid_next = ~main_free & (skid_valid | accept);

  dhc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  dhc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      beat_data <= skid_data;
      beat_last <= skid_last;
    end else begin
      beat_data <= pix_data;
      beat_last <= arriving_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= pix_data;
    skid_last <= arriving_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!enable) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        beat_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Tile counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 12'd0;
      last_accept <= 1'b0;
    end else if (!enable) begin
      beat_count <= 12'd0;
      last_accept <= 1'b0;
    end else begin
      if (accept) begin
        beat_count <= beat_count + 12'd1;
      end
      last_accept <= tile_end;
    end
  end

  // Tile gates
  // A tile's first beat waits until at most one earlier tile still has its
  // pass to run, and its last beat waits until the previous tile's thresholds
  // have left the result buffer, so the pass never meets a busy set or buffer.
  assign passes_pending_next = passes_pending + {1'b0, tile_end} - {1'b0, pass_done};
  assign moves_pending_next = moves_pending + {1'b0, tile_end} - {1'b0, thresholds_moved};
  assign first_open = (passes_pending_next <= 2'd1);
  assign last_open = (moves_pending_next == 2'd0);

  always_comb begin
    if (accept) begin
      next_first = arriving_last;
      next_last = (beat_count == 12'd4094);
    end else begin
      next_first = (beat_count == 12'd0);
      next_last = arriving_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_pending <= 2'd0;
      moves_pending <= 2'd0;
    end else if (!enable) begin
      passes_pending <= 2'd0;
      moves_pending <= 2'd0;
    end else begin
      passes_pending <= passes_pending_next;
      moves_pending <= moves_pending_next;
    end
  end

  // Ready
  // The histogram raises clearing within two edges of the enable's rise, so
  // pix_ready waits out those edges before it trusts a low clearing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delay <= 2'b00;
    end else begin
      enable_delay <= {enable_delay[0], enable};
    end
  end

  assign started = enable & enable_delay[0] & enable_delay[1];
  assign ready_next = enable_next & started & ~clearing & ~skid_valid_next & (~next_first | first_open) & (~next_last | last_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_next;
    end
  end

endmodule
