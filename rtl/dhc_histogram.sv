// Histogram unit with its eight banks and the threshold pass
module dhc_histogram #(
  parameter int GRAY_BINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   enable,
  // binned beats
  input  logic                   bin_valid,
  output logic                   bin_ready,
  input  logic                   bin_last,
  input  logic [3:0][10:0]       bin_key,
  // configuration
  input  logic [30:0][7:0]       edges,
  input  logic [3:0][15:0]       allow,
  input  logic [3:0][15:0][2:0]  skew,
  input  logic                   in_last_accept,
  // result buffer writes
  output logic                   res_valid,
  output logic [1:0]             res_segment,
  output logic [3:0]             res_gray,
  output logic [7:0]             res_dark,
  output logic [7:0]             res_bright,
  output logic                   pass_done,
  // status
  output logic                   clearing,
  output logic                   pass_active,
  output logic                   stall_conflict,
  output logic                   stall_pass,
  output logic                   late_pass,
  output logic [15:0]            pass_max
);

  logic            enable_q;
  logic            run_start;
  logic            run;
  logic [7:0]      clear_index;

  logic            take;
  logic [3:0]      retire;
  logic [3:0]      vote_pending;
  logic [3:0][7:0] vote_word;
  logic [3:0][2:0] vote_count;
  logic [3:0][7:0] vote_bank;
  logic            vote_set;
  logic            vote_last;

  logic            hold_votes;
  logic [7:0]      issue_valid;
  logic [7:0][8:0] issue_address;
  logic [7:0][2:0] issue_count;
  logic            tile_end;
  logic            tile_end_set;
  logic [1:0]      held_set_busy;

  logic [7:0]      vote_valid;
  logic [7:0][8:0] vote_address;
  logic [7:0][2:0] transport_count;

  logic            pass_run;
  logic            pass_set;
  logic [5:0]      read_limit;
  logic [7:0]      schedule_word;
  logic            schedule_end;
  logic [7:0]      behind;
  logic [7:0]      drained;
  logic [7:0]      fill_valid;
  logic [7:0]      fill_slot;
  logic [7:0][1:0] fill_quarter;
  logic [7:0][13:0] fill_count;
  logic [7:0][1:0] bank_set_busy;
  logic [1:0]      set_busy;
  logic            clear_done;

  // SRAM clear after reset and after each rise of the enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      clear_done <= 1'b0;
      clear_index <= '0;
    end else begin
      enable_q <= enable;
      if (enable && !enable_q) begin
        clear_done <= 1'b0;
        clear_index <= '0;
      end else if (!enable && enable_q) begin
        clear_done <= 1'b1;
      end else if (!clear_done) begin
        clear_index <= clear_index + 8'd1;
        if (clear_index == 8'hff) begin
          clear_done <= 1'b1;
        end
      end
    end
  end

  assign clearing = ~clear_done;

  assign run_start = enable & !enable_q;
  assign run = enable & enable_q & !clearing;

  // Coalescer and scheduler
  dhc_coalescer u_coalescer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .take         (take),
    .bin_key      (bin_key),
    .bin_last     (bin_last),
    .skew         (skew),
    .retire       (retire),
    .vote_pending (vote_pending),
    .vote_word    (vote_word),
    .vote_count   (vote_count),
    .vote_bank    (vote_bank),
    .vote_set     (vote_set),
    .vote_last    (vote_last)
  );

  dhc_bank_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .run            (run),
    .hold_votes     (hold_votes),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready),
    .take           (take),
    .vote_pending   (vote_pending),
    .vote_word      (vote_word),
    .vote_count     (vote_count),
    .vote_bank      (vote_bank),
    .vote_set       (vote_set),
    .vote_last      (vote_last),
    .retire         (retire),
    .issue_valid    (issue_valid),
    .issue_address  (issue_address),
    .issue_count    (issue_count),
    .tile_end       (tile_end),
    .tile_end_set   (tile_end_set),
    .held_set_busy  (held_set_busy),
    .stall_conflict (stall_conflict),
    .stall_pass     (stall_pass)
  );

  dhc_vote_transport u_transport (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .issue_valid   (issue_valid),
    .issue_address (issue_address),
    .issue_count   (issue_count),
    .vote_valid    (vote_valid),
    .vote_address  (vote_address),
    .vote_count    (transport_count)
  );

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    dhc_hist_bank #(
      .GRAY_BINS (GRAY_BINS)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .enable        (enable),
      .clear_run     (clearing),
      .clear_index   (clear_index),
      .vote_valid    (vote_valid[b]),
      .vote_address  (vote_address[b]),
      .vote_count    (transport_count[b]),
      .pass_run      (pass_run),
      .pass_set      (pass_set),
      .read_limit    (read_limit),
      .schedule_word (schedule_word),
      .schedule_end  (schedule_end),
      .behind        (behind[b]),
      .drained       (drained[b]),
      .fill_valid    (fill_valid[b]),
      .fill_slot     (fill_slot[b]),
      .fill_quarter  (fill_quarter[b]),
      .fill_count    (fill_count[b]),
      .set_busy      (bank_set_busy[b])
    );
  end

  // Votes in flight by set, from the vote register to the write port
  always_comb begin
    set_busy = held_set_busy;
    if (|vote_pending) begin
      set_busy[vote_set] = 1'b1;
    end
    for (int b = 0; b < 8; b++) begin
      set_busy = set_busy | bank_set_busy[b];
    end
  end

  // Threshold pass
  dhc_threshold_pass #(
    .GRAY_BINS (GRAY_BINS)
  ) u_pass (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .run_start      (run_start),
    .edges          (edges),
    .allow          (allow),
    .skew           (skew),
    .in_last_accept (in_last_accept),
    .tile_end       (tile_end),
    .tile_end_set   (tile_end_set),
    .set_busy       (set_busy),
    .pass_run       (pass_run),
    .pass_set       (pass_set),
    .read_limit     (read_limit),
    .schedule_word  (schedule_word),
    .schedule_end   (schedule_end),
    .behind         (behind),
    .drained        (drained),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_quarter   (fill_quarter),
    .fill_count     (fill_count),
    .hold_votes     (hold_votes),
    .res_valid      (res_valid),
    .res_segment    (res_segment),
    .res_gray       (res_gray),
    .res_dark       (res_dark),
    .res_bright     (res_bright),
    .pass_done      (pass_done),
    .pass_active    (pass_active),
    .late_pass      (late_pass),
    .pass_max       (pass_max)
  );

endmodule
