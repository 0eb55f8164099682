// Threshold pass control
//
// The pass starts on the finished set once no vote of that set is left
// between the vote register and the banks' write ports. Each bank then reads
// its 256 words at its own pace, at most two cells ahead of the searches,
// which take a cell once all eight banks have delivered it. The schedule asks
// for 256 * t / 1400 words of every bank t cycles after the tile's last beat,
// and a bank that could read but has fallen behind it holds the scheduler,
// which frees the ports of every bank.
module dhc_threshold_pass #(
  parameter int GRAY_BINS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  run_start,
  // configuration
  input  logic [30:0][7:0]      edges,
  input  logic [3:0][15:0]      allow,
  input  logic [3:0][15:0][2:0] skew,
  // tile end
  input  logic                  in_last_accept,
  input  logic                  tile_end,
  input  logic                  tile_end_set,
  input  logic [1:0]            set_busy,
  // banks
  output logic                  pass_run,
  output logic                  pass_set,
  output logic [5:0]            read_limit,
  output logic [7:0]            schedule_word,
  output logic                  schedule_end,
  input  logic [7:0]            behind,
  input  logic [7:0]            drained,
  input  logic [7:0]            fill_valid,
  input  logic [7:0]            fill_slot,
  input  logic [7:0][1:0]       fill_quarter,
  input  logic [7:0][13:0]      fill_count,
  output logic                  hold_votes,
  // results and status
  output logic                  res_valid,
  output logic [1:0]            res_segment,
  output logic [3:0]            res_gray,
  output logic [7:0]            res_dark,
  output logic [7:0]            res_bright,
  output logic                  pass_done,
  output logic                  pass_active,
  output logic                  late_pass,
  output logic [15:0]           pass_max
);

  localparam int WORDS = 16 * GRAY_BINS;
  // The read schedule advances WORDS / 1400 words a cycle. Both are kept in
  // eighths, so that no bit of the accumulator is constant.
  localparam logic [7:0] READ_END = 8'd175;
  localparam logic [8:0] CREDIT_STEP = 9'(WORDS / 8);
  localparam logic [15:0] LATE_LIMIT = 16'd1500;
  localparam logic [3:0] LAST_GRAY = 4'(GRAY_BINS - 1);
  localparam logic [5:0] LAST_CELL = {2'd3, LAST_GRAY};
  localparam logic [7:0] LAST_WORD = {LAST_CELL, 2'd3};

  logic        end_pending;
  logic        end_set;
  logic        start;
  logic        results_done;
  logic        finish;

  logic [4:0]  zero_bin;
  logic [2:0]  last_step;
  logic [4:0]  edges_at_or_below_zero;

  logic [5:0]  search_cell;
  logic        cell_slot;
  logic [2:0]  next_skew;
  logic [3:0][2:0] dark_bank;
  logic [3:0][2:0] bright_bank;
  logic [2:0]  step_index;
  logic        issue_done;
  logic [1:0]  cell_ready;
  logic        step_valid;
  logic        step_last;
  logic [5:0]  limit_next;

  logic [7:0][13:0] dark_word;
  logic [7:0][13:0] bright_word;
  logic        res_final;

  logic        timer_run;
  logic [15:0] elapsed;
  logic        late;
  logic [7:0]  credit;
  logic [8:0]  credit_sum;
  logic [7:0]  schedule_next;

  // Zero bin and steps per cell
  always_comb begin
    edges_at_or_below_zero = '0;
    for (int i = 0; i < 31; i++) begin
      if (edges[i][7] || (edges[i] == 8'd0)) begin
        edges_at_or_below_zero = edges_at_or_below_zero + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_bin <= '0;
      last_step <= '0;
    end else begin
      zero_bin <= edges_at_or_below_zero;
      last_step <= edges_at_or_below_zero[4] ? edges_at_or_below_zero[4:2] : ~edges_at_or_below_zero[4:2];
    end
  end

  // Pass start and end
  assign start = enable & end_pending & !pass_active & !set_busy[end_set];
  assign finish = results_done & (&drained);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      end_set <= 1'b0;
      pass_active <= 1'b0;
      pass_set <= 1'b0;
      results_done <= 1'b0;
      pass_done <= 1'b0;
      late_pass <= 1'b0;
    end else if (!enable) begin
      end_pending <= 1'b0;
      end_set <= 1'b0;
      pass_active <= 1'b0;
      pass_set <= 1'b0;
      results_done <= 1'b0;
      pass_done <= 1'b0;
      late_pass <= 1'b0;
    end else begin
      pass_done <= finish;
      late_pass <= finish & late;
      if (tile_end) begin
        end_pending <= 1'b1;
        end_set <= tile_end_set;
      end else if (start) begin
        end_pending <= 1'b0;
      end
      if (start) begin
        pass_active <= 1'b1;
        pass_set <= end_set;
      end else if (finish) begin
        pass_active <= 1'b0;
      end
      if (res_valid && res_final) begin
        results_done <= 1'b1;
      end else if (finish) begin
        results_done <= 1'b0;
      end
    end
  end

  assign pass_run = pass_active;

  // Search issue, one step a cycle once every bank has delivered the cell
  assign step_valid = pass_active & !issue_done & cell_ready[cell_slot];
  assign next_skew = start ? skew[0][0] : skew[read_limit[5:4]][read_limit[3:0]];

  always_comb begin
    if (read_limit == LAST_CELL) begin
      limit_next = 6'h3f;
    end else if (read_limit[3:0] == LAST_GRAY) begin
      limit_next = {read_limit[5:4] + 2'd1, 4'd0};
    end else begin
      limit_next = {read_limit[5:4], read_limit[3:0] + 4'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_cell <= '0;
      cell_slot <= 1'b0;
      step_index <= '0;
      step_last <= 1'b0;
      issue_done <= 1'b0;
      read_limit <= '0;
    end else if (!enable || start) begin
      search_cell <= '0;
      cell_slot <= 1'b0;
      step_index <= '0;
      step_last <= (last_step == 3'd0);
      issue_done <= 1'b0;
      read_limit <= 6'd1;
    end else if (step_valid) begin
      if (step_last) begin
        step_index <= '0;
        step_last <= (last_step == 3'd0);
        if (search_cell == LAST_CELL) begin
          issue_done <= 1'b1;
        end else begin
          search_cell <= read_limit;
          cell_slot <= ~cell_slot;
          read_limit <= limit_next;
        end
      end else begin
        step_index <= step_index + 3'd1;
        step_last <= (step_index + 3'd1 == last_step);
      end
    end
  end

  // Bank of each search lane for the cell's even steps, from its skew
  always_ff @(posedge clk) begin
    if (start || (step_valid && step_last)) begin
      for (int q = 0; q < 4; q++) begin
        dark_bank[q] <= next_skew + 3'(q);
        bright_bank[q] <= next_skew + 3'(7 - q);
      end
    end
  end

  // Cell buffer and searches
  dhc_pass_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_quarter   (fill_quarter),
    .fill_count     (fill_count),
    .release_cell   (step_valid & step_last),
    .release_slot   (cell_slot),
    .cell_ready     (cell_ready),
    .select_slot    (cell_slot),
    .dark_quarter   (step_index[2:1]),
    .bright_quarter (~step_index[2:1]),
    .dark_word      (dark_word),
    .bright_word    (bright_word)
  );

  dhc_threshold_search u_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .step_valid       (step_valid),
    .step_first       (step_index == 3'd0),
    .step_last        (step_last),
    .step_final       (search_cell == LAST_CELL),
    .step_index       (step_index),
    .step_dark_bank   (dark_bank),
    .step_bright_bank (bright_bank),
    .step_segment     (search_cell[5:4]),
    .step_gray        (search_cell[3:0]),
    .dark_word        (dark_word),
    .bright_word      (bright_word),
    .zero_bin         (zero_bin),
    .allow            (allow),
    .edges            (edges),
    .res_valid        (res_valid),
    .res_segment      (res_segment),
    .res_gray         (res_gray),
    .res_dark         (res_dark),
    .res_bright       (res_bright),
    .res_final        (res_final)
  );

  // Cycles from the tile's last beat, and the read schedule
  assign credit_sum = {1'b0, credit} + CREDIT_STEP;

  always_comb begin
    if (schedule_word[1:0] != 2'd3) begin
      schedule_next = schedule_word + 8'd1;
    end else if (schedule_word[5:2] == LAST_GRAY) begin
      schedule_next = {schedule_word[7:6] + 2'd1, 6'd0};
    end else begin
      schedule_next = {schedule_word[7:6], schedule_word[5:2] + 4'd1, 2'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_run <= 1'b0;
      elapsed <= '0;
      credit <= '0;
      schedule_word <= '0;
      schedule_end <= 1'b0;
    end else if (!enable) begin
      timer_run <= 1'b0;
      elapsed <= '0;
      credit <= '0;
      schedule_word <= '0;
      schedule_end <= 1'b0;
    end else if (in_last_accept) begin
      timer_run <= 1'b1;
      elapsed <= 16'd1;
      credit <= CREDIT_STEP[7:0];
      schedule_word <= '0;
      schedule_end <= 1'b0;
    end else if (timer_run) begin
      if (res_valid && res_final) begin
        timer_run <= 1'b0;
      end
      if (elapsed != 16'hffff) begin
        elapsed <= elapsed + 16'd1;
      end
      if (credit_sum >= {1'b0, READ_END}) begin
        credit <= 8'(credit_sum - {1'b0, READ_END});
        if (schedule_word == LAST_WORD) begin
          schedule_end <= 1'b1;
        end else begin
          schedule_word <= schedule_next;
        end
      end else begin
        credit <= credit_sum[7:0];
      end
    end
  end

  // Longest pass since the enable rose, and the late flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_max <= '0;
      late <= 1'b0;
    end else if (run_start) begin
      pass_max <= '0;
      late <= 1'b0;
    end else if (res_valid && res_final) begin
      late <= timer_run & (elapsed > LATE_LIMIT);
      if (timer_run && (elapsed > pass_max)) begin
        pass_max <= elapsed;
      end
    end
  end

  // Scheduler hold, one cycle behind the banks' own flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_votes <= 1'b0;
    end else begin
      hold_votes <= enable & pass_active & (|behind);
    end
  end

  // The pass never touches a set that still has a vote in flight
  assert property (@(posedge clk) disable iff (!rst_n)
    pass_active |-> !set_busy[pass_set]);

endmodule
