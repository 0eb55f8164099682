// Dark and bright threshold search
//
// Each step covers four bins of the dark search, going up from bin 0, and
// four of the bright search, going down from bin 31, so a cell takes one to
// eight steps depending on the zero bin. The first stage takes each bin's
// count from the bank that holds it under the cell's skew and zeroes the bins
// beyond the zero bin, the second forms the running sums within the step,
// and the third compares them with what is left of the allowance. When a
// cell's last step is done, the crossing bins are turned into edges.
module dhc_threshold_search (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  // step command
  input  logic                  step_valid,
  input  logic                  step_first,
  input  logic                  step_last,
  input  logic                  step_final,
  input  logic [2:0]            step_index,
  input  logic [3:0][2:0]       step_dark_bank,
  input  logic [3:0][2:0]       step_bright_bank,
  input  logic [1:0]            step_segment,
  input  logic [3:0]            step_gray,
  input  logic [7:0][13:0]      dark_word,
  input  logic [7:0][13:0]      bright_word,
  // configuration
  input  logic [4:0]            zero_bin,
  input  logic [3:0][15:0]      allow,
  input  logic [30:0][7:0]      edges,
  // results
  output logic                  res_valid,
  output logic [1:0]            res_segment,
  output logic [3:0]            res_gray,
  output logic [7:0]            res_dark,
  output logic [7:0]            res_bright,
  output logic                  res_final
);

  logic [3:0][13:0] dark_value;
  logic [3:0][13:0] bright_value;

  logic             select_valid;
  logic [3:0][13:0] select_dark;
  logic [3:0][13:0] select_bright;
  logic             select_first;
  logic             select_last;
  logic             select_final;
  logic [2:0]       select_index;
  logic [1:0]       select_segment;
  logic [3:0]       select_gray;
  logic             select_clk;

  logic [14:0]      dark_pair_low;
  logic [14:0]      dark_pair_high;
  logic [14:0]      bright_pair_low;
  logic [14:0]      bright_pair_high;

  logic             sum_valid;
  logic [3:0][15:0] sum_dark;
  logic [3:0][15:0] sum_bright;
  logic             sum_first;
  logic             sum_last;
  logic             sum_final;
  logic [2:0]       sum_index;
  logic [1:0]       sum_segment;
  logic [3:0]       sum_gray;
  logic             sum_clk;

  logic             cell_start;
  logic [15:0]      start_allow;
  logic             dark_found_in;
  logic [4:0]       dark_bin_in;
  logic             bright_found_in;
  logic [4:0]       bright_bin_in;
  logic [15:0]      dark_left_next;
  logic             dark_found_next;
  logic [4:0]       dark_bin_next;
  logic [15:0]      bright_left_next;
  logic             bright_found_next;
  logic [4:0]       bright_bin_next;

  logic [15:0]      dark_left;
  logic             dark_found;
  logic [4:0]       dark_bin;
  logic [15:0]      bright_left;
  logic             bright_found;
  logic [4:0]       bright_bin;
  logic [1:0]       cell_segment;
  logic [3:0]       cell_gray;
  logic             cell_final;
  logic             cell_done;
  logic             left_clk;
  logic             search_clk;

  logic [31:0][7:0] dark_edge;
  logic [31:0][7:0] bright_edge;
  logic             result_clk;

  // Bin counts of the step, realigned by the skew. Each lane's bank for even
  // steps comes from a register, and odd steps flip its upper bit.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [4:0] bin;
      logic [2:0] dark_bank;
      logic [2:0] bright_bank;
      bin = {step_index, 2'(q)};
      dark_bank = step_dark_bank[q] ^ {step_index[0], 2'd0};
      bright_bank = step_bright_bank[q] ^ {step_index[0], 2'd0};
      dark_value[q] = (bin <= zero_bin) ? dark_word[dark_bank] : 14'd0;
      bright_value[q] = (~bin >= zero_bin) ? bright_word[bright_bank] : 14'd0;
    end
  end

  // Select stage
  dhc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_dark <= dark_value;
    select_bright <= bright_value;
    select_first <= step_first;
    select_last <= step_last;
    select_final <= step_final;
    select_index <= step_index;
    select_segment <= step_segment;
    select_gray <= step_gray;
  end

  // Running sums within the step
  assign dark_pair_low = {1'b0, select_dark[0]} + {1'b0, select_dark[1]};
  assign dark_pair_high = {1'b0, select_dark[2]} + {1'b0, select_dark[3]};
  assign bright_pair_low = {1'b0, select_bright[0]} + {1'b0, select_bright[1]};
  assign bright_pair_high = {1'b0, select_bright[2]} + {1'b0, select_bright[3]};

  dhc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_dark[0] <= {2'd0, select_dark[0]};
    sum_dark[1] <= {1'b0, dark_pair_low};
    sum_dark[2] <= {1'b0, dark_pair_low} + {2'd0, select_dark[2]};
    sum_dark[3] <= {1'b0, dark_pair_low} + {1'b0, dark_pair_high};
    sum_bright[0] <= {2'd0, select_bright[0]};
    sum_bright[1] <= {1'b0, bright_pair_low};
    sum_bright[2] <= {1'b0, bright_pair_low} + {2'd0, select_bright[2]};
    sum_bright[3] <= {1'b0, bright_pair_low} + {1'b0, bright_pair_high};
    sum_first <= select_first;
    sum_last <= select_last;
    sum_final <= select_final;
    sum_index <= select_index;
    sum_segment <= select_segment;
    sum_gray <= select_gray;
  end

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      sum_valid <= 1'b0;
      cell_done <= 1'b0;
      res_valid <= 1'b0;
    end else if (!enable) begin
      select_valid <= 1'b0;
      sum_valid <= 1'b0;
      cell_done <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      select_valid <= step_valid;
      sum_valid <= select_valid;
      cell_done <= sum_valid & sum_last;
      res_valid <= cell_done;
    end
  end

  // Comparator built from 4-bit groups, so the search loop stays short
  function automatic logic exceeds(input logic [15:0] value, input logic [15:0] limit);
    logic [3:0] greater;
    logic [3:1] equal;
    for (int n = 0; n < 4; n++) begin
      greater[n] = (value[4 * n +: 4] > limit[4 * n +: 4]);
    end
    for (int n = 1; n < 4; n++) begin
      equal[n] = (value[4 * n +: 4] == limit[4 * n +: 4]);
    end
    return greater[3] | (equal[3] & (greater[2] | (equal[2] & (greater[1] | (equal[1] & greater[0])))));
  endfunction

  // What is left of the allowance is loaded while a cell's first step is in
  // the select stage, so no mux sits in front of the compare
  assign cell_start = select_valid & select_first;
  assign start_allow = allow[select_segment];

  // First crossing of what is left of the allowance
  assign dark_found_in = !sum_first & dark_found;
  assign dark_bin_in = sum_first ? zero_bin : dark_bin;
  assign bright_found_in = !sum_first & bright_found;
  assign bright_bin_in = sum_first ? zero_bin : bright_bin;

  always_comb begin
    dark_found_next = dark_found_in;
    dark_bin_next = dark_bin_in;
    for (int q = 3; q >= 0; q--) begin
      if (!dark_found_in && exceeds(sum_dark[q], dark_left)) begin
        dark_found_next = 1'b1;
        dark_bin_next = {sum_index, 2'(q)};
      end
    end
    dark_left_next = cell_start ? start_allow : (dark_left - sum_dark[3]);
  end

  always_comb begin
    bright_found_next = bright_found_in;
    bright_bin_next = bright_bin_in;
    for (int q = 3; q >= 0; q--) begin
      if (!bright_found_in && exceeds(sum_bright[q], bright_left)) begin
        bright_found_next = 1'b1;
        bright_bin_next = ~{sum_index, 2'(q)};
      end
    end
    bright_left_next = cell_start ? start_allow : (bright_left - sum_bright[3]);
  end

  dhc_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (sum_valid | cell_start),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    dark_left <= dark_left_next;
    bright_left <= bright_left_next;
  end

  dhc_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    dark_found <= dark_found_next;
    dark_bin <= dark_bin_next;
    bright_found <= bright_found_next;
    bright_bin <= bright_bin_next;
    cell_segment <= sum_segment;
    cell_gray <= sum_gray;
    cell_final <= sum_final;
  end

  // Edges of the crossing bins, with e[-1] = -128 and e[31] = +128
  assign dark_edge = {edges, 8'h80};
  assign bright_edge = {8'h80, edges};

  dhc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (cell_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_segment <= cell_segment;
    res_gray <= cell_gray;
    res_dark <= dark_edge[dark_bin];
    res_bright <= bright_edge[bright_bin] - 8'd1;
    res_final <= cell_final;
  end

endmodule
