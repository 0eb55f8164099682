// Difference unit: four lanes in two stages.
// The first stage saturates test minus reference to -127..127, takes the
// gray bin from the reference and compares the difference with the 31 edges;
// the second counts the edges at or below it, which gives the difference bin
// for any edge table. Both stages hold together when the last one cannot hand its
// beat to the outgoing FIFO and the histogram at the same edge.
module dhc_diff_unit #(
  parameter int GRAY_BINS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  beat_valid,
  input  logic                  beat_last,
  input  logic [71:0]           beat_data,
  output logic                  advance,
  input  logic [30:0][7:0]      edges,
  output logic                  bin_valid,
  input  logic                  bin_ready,
  input  logic                  fifo_full,
  output logic                  bin_last,
  output logic [3:0][10:0]      bin_key,
  output logic [55:0]           diff_data
);

  logic             first_clk;
  logic             second_clk;
  logic             first_load;
  logic             second_load;
  logic             first_valid;
  logic             first_last;
  logic             second_valid;
  logic [3:0][7:0]  first_diff;
  logic [3:0][3:0]  first_gray;
  logic [3:0][1:0]  first_segment;
  logic [3:0][30:0] first_thermometer;
  logic [3:0][7:0]  second_diff;
  logic [3:0][3:0]  second_gray;
  logic [3:0][1:0]  second_segment;
  logic [3:0][4:0]  second_bin;
  logic [3:0][7:0]  clamped;
  logic [3:0][3:0]  gray_bin;
  logic [3:0][4:0]  difference_bin;
  logic [3:0][30:0] thermometer;

  // Stage hold
  assign advance = ~second_valid | (~fifo_full & bin_ready);
  assign first_load = advance & beat_valid;
  assign second_load = advance & first_valid;

  dhc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  dhc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Difference and gray bin
  for (genvar p = 0; p < 4; p++) begin : g_first
    logic        [7:0]  test_gray;
    logic        [7:0]  reference_gray;
    logic signed [8:0]  raw_diff;

    assign test_gray = beat_data[18*p +: 8];
    assign reference_gray = beat_data[18*p+8 +: 8];
    assign raw_diff = signed'({1'b0, test_gray}) - signed'({1'b0, reference_gray});
    assign gray_bin[p] = 4'(({4'd0, reference_gray} * 12'(GRAY_BINS)) >> 8);

    always_comb begin
      if (raw_diff > 9'sd127) begin
        clamped[p] = 8'sd127;
      end else if (raw_diff < -9'sd127) begin
        clamped[p] = -8'sd127;
      end else begin
        clamped[p] = raw_diff[7:0];
      end
    end

    for (genvar i = 0; i < 31; i++) begin : g_edge
      assign thermometer[p][i] = (signed'(clamped[p]) >= signed'(edges[i]));
    end
  end

  always_ff @(posedge first_clk) begin
    for (int p = 0; p < 4; p++) begin
      first_diff[p] <= clamped[p];
      first_gray[p] <= gray_bin[p];
      first_segment[p] <= beat_data[18*p+16 +: 2];
      first_thermometer[p] <= thermometer[p];
    end
  end

  // Difference bin
  for (genvar p = 0; p < 4; p++) begin : g_second
    dhc_bit_count u_count (
      .bits  (first_thermometer[p]),
      .count (difference_bin[p])
    );
  end

  always_ff @(posedge second_clk) begin
    for (int p = 0; p < 4; p++) begin
      second_diff[p] <= first_diff[p];
      second_gray[p] <= first_gray[p];
      second_segment[p] <= first_segment[p];
      second_bin[p] <= difference_bin[p];
    end
  end

  // Stage valid and tile tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_last <= 1'b0;
      second_valid <= 1'b0;
      bin_last <= 1'b0;
    end else if (!enable) begin
      first_valid <= 1'b0;
      first_last <= 1'b0;
      second_valid <= 1'b0;
      bin_last <= 1'b0;
    end else if (advance) begin
      first_valid <= beat_valid;
      first_last <= beat_valid & beat_last;
      second_valid <= first_valid;
      bin_last <= first_valid & first_last;
    end
  end

  // Outputs to the histogram and the outgoing stream
  assign bin_valid = second_valid & ~fifo_full;

  for (genvar p = 0; p < 4; p++) begin : g_out
    assign bin_key[p] = {second_segment[p], second_gray[p], second_bin[p]};
    assign diff_data[14*p +: 14] = {second_segment[p], second_gray[p], second_diff[p]};
  end

endmodule
