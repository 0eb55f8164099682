// Histogram bank
//
// A vote reads its word on port A at edge 0, the read data is captured at
// edge 1, and between edges 1 and 2 the count is added, saturated and driven
// onto port B for the write at edge 2. A vote one or two cycles behind
// another to the same word takes the newer count from the increment register
// or the write register instead, with both address matches made a stage
// early. The threshold pass reads the finished set in port A cycles that
// carry no vote, and the same token clears the word on port B two cycles
// later, when that port is free for the same reason.
module dhc_hist_bank #(
  parameter int GRAY_BINS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  // SRAM clear
  input  logic        clear_run,
  input  logic [7:0]  clear_index,
  // vote from the transport register
  input  logic        vote_valid,
  input  logic [8:0]  vote_address,
  input  logic [2:0]  vote_count,
  // threshold pass
  input  logic        pass_run,
  input  logic        pass_set,
  input  logic [5:0]  read_limit,
  input  logic [7:0]  schedule_word,
  input  logic        schedule_end,
  output logic        behind,
  output logic        drained,
  output logic        fill_valid,
  output logic        fill_slot,
  output logic [1:0]  fill_quarter,
  output logic [13:0] fill_count,
  // votes in flight by set
  output logic [1:0]  set_busy
);

  localparam logic [3:0] LAST_GRAY = 4'(GRAY_BINS - 1);
  localparam logic [7:0] LAST_WORD = {2'd3, LAST_GRAY, 2'd3};

  logic        a_en;
  logic        a_we;
  logic [8:0]  a_addr;
  logic        b_en;
  logic [8:0]  b_addr;
  logic [13:0] write_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] a_rdata;
  logic [31:0] b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0]  pass_word;
  logic [7:0]  pass_next_word;
  logic        pass_slot;
  logic        read_done;
  logic        pass_read;

  logic        read_vote;
  logic        read_pass;
  logic [8:0]  read_address;
  logic [2:0]  read_count;
  logic        read_slot;
  logic [1:0]  read_quarter;

  logic        increment_vote;
  logic        increment_pass;
  logic [8:0]  increment_address;
  logic [2:0]  increment_count;
  logic        increment_slot;
  logic [1:0]  increment_quarter;
  logic        forward_loop;
  logic        forward_write;
  logic [13:0] read_data;

  logic        loop_valid;
  logic [8:0]  loop_address;
  logic [13:0] loop_value;
  logic [13:0] write_value;

  logic [13:0] base;
  logic [3:0]  low_sum;
  logic [13:3] upper_carry;
  logic        overflow;
  logic [13:0] saturated;

  // Pass read pointer, in the order {segment, gray bin, word}
  always_comb begin
    if (pass_word[1:0] != 2'd3) begin
      pass_next_word = pass_word + 8'd1;
    end else if (pass_word[5:2] == LAST_GRAY) begin
      pass_next_word = {pass_word[7:6] + 2'd1, 6'd0};
    end else begin
      pass_next_word = {pass_word[7:6], pass_word[5:2] + 4'd1, 2'd0};
    end
  end

  assign pass_read = pass_run & !read_done & !vote_valid & !clear_run & (pass_word[7:2] <= read_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_word <= '0;
      pass_slot <= 1'b0;
      read_done <= 1'b0;
    end else if (!enable || !pass_run) begin
      pass_word <= '0;
      pass_slot <= 1'b0;
      read_done <= 1'b0;
    end else if (pass_read) begin
      pass_word <= pass_next_word;
      if (pass_word[1:0] == 2'd3) begin
        pass_slot <= ~pass_slot;
      end
      if (pass_word == LAST_WORD) begin
        read_done <= 1'b1;
      end
    end
  end

  // Behind the pass schedule and able to read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      behind <= 1'b0;
    end else begin
      behind <= enable & pass_run & !read_done & (pass_word[7:2] <= read_limit) & (schedule_end | (pass_word < schedule_word));
    end
  end

  // Port A clears the lower half, or reads for a vote or for the pass
  assign a_en = clear_run | vote_valid | pass_read;
  assign a_we = clear_run;
  assign a_addr = clear_run ? {1'b0, clear_index} : (vote_valid ? vote_address : {pass_set, pass_word});

  // Port B clears the upper half, or writes a vote's count or a pass word's zero
  assign b_en = clear_run | increment_vote | increment_pass;
  assign b_addr = clear_run ? {1'b1, clear_index} : increment_address;
  assign write_count = increment_vote ? saturated : 14'd0;

  dhc_sram_512x32 u_sram (
    .clk     (clk),
    .a_en    (a_en),
    .a_we    (a_we),
    .a_addr  (a_addr),
    .a_wdata (32'd0),
    .a_rdata (a_rdata),
    .b_en    (b_en),
    .b_we    (1'b1),
    .b_addr  (b_addr),
    .b_wdata ({18'd0, write_count}),
    .b_rdata (b_rdata)
  );

  // Read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_vote <= 1'b0;
      read_pass <= 1'b0;
    end else if (!enable) begin
      read_vote <= 1'b0;
      read_pass <= 1'b0;
    end else begin
      read_vote <= vote_valid & !clear_run;
      read_pass <= pass_read;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= vote_valid ? vote_address : {pass_set, pass_word};
    read_count <= vote_count;
    read_slot <= pass_slot;
    read_quarter <= pass_word[1:0];
  end

  // Increment stage, with the forwarding matches taken one stage early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_vote <= 1'b0;
      increment_pass <= 1'b0;
      forward_loop <= 1'b0;
      forward_write <= 1'b0;
    end else if (!enable) begin
      increment_vote <= 1'b0;
      increment_pass <= 1'b0;
      forward_loop <= 1'b0;
      forward_write <= 1'b0;
    end else begin
      increment_vote <= read_vote;
      increment_pass <= read_pass;
      forward_loop <= read_vote & increment_vote & (read_address == increment_address);
      forward_write <= read_vote & loop_valid & (read_address == loop_address);
    end
  end

  // No logic between the SRAM output and its capture flop
  always_ff @(posedge clk) begin
    read_data <= a_rdata[13:0];
    increment_address <= read_address;
    increment_count <= read_count;
    increment_slot <= read_slot;
    increment_quarter <= read_quarter;
  end

  // Saturating increment, the one-cycle loop. The count is added to the low
  // three bits and its carry reaches the upper bits through AND terms, which
  // keeps the loop to a few gate levels.
  assign base = forward_loop ? loop_value : (forward_write ? write_value : read_data);
  assign low_sum = {1'b0, base[2:0]} + {1'b0, increment_count};

  always_comb begin
    for (int k = 3; k < 14; k++) begin
      upper_carry[k] = low_sum[3];
      for (int j = 3; j < k; j++) begin
        upper_carry[k] = upper_carry[k] & base[j];
      end
    end
  end

  assign overflow = upper_carry[13] & base[13];
  assign saturated = overflow ? 14'h3fff : {base[13:3] ^ upper_carry, low_sum[2:0]};

  // Increment register and write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else if (!enable) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= increment_vote;
    end
  end

  always_ff @(posedge clk) begin
    loop_address <= increment_address;
    loop_value <= saturated;
    write_value <= loop_value;
  end

  // To the pass buffer
  assign fill_valid = increment_pass;
  assign fill_slot = increment_slot;
  assign fill_quarter = increment_quarter;
  assign fill_count = read_data;
  assign drained = read_done & !read_pass & !increment_pass;

  always_comb begin
    set_busy = '0;
    if (vote_valid) begin
      set_busy[vote_address[8]] = 1'b1;
    end
    if (read_vote) begin
      set_busy[read_address[8]] = 1'b1;
    end
    if (increment_vote) begin
      set_busy[increment_address[8]] = 1'b1;
    end
  end

  // Read data of a word written at the same edge is never used
  assert property (@(posedge clk) disable iff (!rst_n)
    ((increment_vote & !forward_loop & !forward_write) | increment_pass) |-> !$past(a_en & !a_we & b_en & (a_addr == b_addr), 2));

  // The pass never touches a set with a vote in flight
  assert property (@(posedge clk) disable iff (!rst_n)
    pass_read |-> !set_busy[pass_set]);

endmodule
