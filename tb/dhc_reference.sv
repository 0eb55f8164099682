// Reference formulas of the classifier, for the testbench scoreboard
package dhc_reference;

  localparam int TILE_BEATS = 4096;
  localparam int COUNT_MAX = 16383;

  // Difference and bins
  function automatic logic signed [7:0] pixel_difference(input logic [7:0] test_gray, input logic [7:0] reference_gray);
    int value;
    value = int'(test_gray) - int'(reference_gray);
    if (value > 127) value = 127;
    if (value < -127) value = -127;
    return 8'(value);
  endfunction

  function automatic int gray_bin(input logic [7:0] reference_gray, input int gray_bins);
    return (int'(reference_gray) * gray_bins) / 256;
  endfunction

  function automatic int difference_bin(input int difference, input logic signed [7:0] edges [31]);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int i = 0; i < 31; i++)
      if (int'(edges[i]) <= difference) count++;
    return count;
  endfunction

  function automatic bit edges_rise(input logic signed [7:0] edges [31]);
    /*verilator no_inline_task*/
    for (int i = 0; i < 30; i++)
      if (int'(edges[i]) >= int'(edges[i+1])) return 1'b0;
    return 1'b1;
  endfunction

  // Outgoing pixel: difference, gray bin, segment
  function automatic logic [13:0] outgoing_pixel(input logic [17:0] pixel, input int gray_bins);
    /*verilator no_inline_task*/
    logic signed [7:0] difference;
    int gray;
    difference = pixel_difference(pixel[7:0], pixel[15:8]);
    gray = gray_bin(pixel[15:8], gray_bins);
    return {pixel[17:16], 4'(gray), difference};
  endfunction

  function automatic logic [55:0] outgoing_beat(input logic [71:0] beat, input int gray_bins);
    /*verilator no_inline_task*/
    logic [55:0] result;
    for (int p = 0; p < 4; p++)
      result[14*p +: 14] = outgoing_pixel(beat[18*p +: 18], gray_bins);
    return result;
  endfunction

  // Threshold search of one segment and gray bin
  function automatic void find_thresholds(input int counts [32], input int allowance,
                                          input logic signed [7:0] edges [31],
                                          output logic [7:0] dark, output logic [7:0] bright);
    /*verilator no_inline_task*/
    int zero_bin;
    int dark_bin;
    int bright_bin;
    int sum;
    int extended [33];

    zero_bin = difference_bin(0, edges);
    extended[0] = -128;
    for (int i = 0; i < 31; i++) extended[i+1] = int'(edges[i]);
    extended[32] = 128;

    dark_bin = zero_bin;
    sum = 0;
    for (int k = 0; k <= zero_bin; k++) begin
      sum += counts[k];
      if (sum > allowance) begin
        dark_bin = k;
        break;
      end
    end

    bright_bin = zero_bin;
    sum = 0;
    for (int k = 31; k >= zero_bin; k--) begin
      sum += counts[k];
      if (sum > allowance) begin
        bright_bin = k;
        break;
      end
    end

    dark = 8'(extended[dark_bin]);
    bright = 8'(extended[bright_bin + 1] - 1);
  endfunction

  // Defect pixel: class [1:0], excess [7:2]
  function automatic logic [7:0] defect_pixel(input logic [13:0] pixel, input int gray_bins,
                                              input logic [7:0] dark, input logic [7:0] bright);
    /*verilator no_inline_task*/
    int difference;
    int excess;
    difference = int'($signed(pixel[7:0]));
    if (int'(pixel[11:8]) >= gray_bins) return 8'h00;
    if (difference < int'($signed(dark))) begin
      excess = int'($signed(dark)) - difference;
      if (excess > 63) excess = 63;
      return {6'(excess), 2'd1};
    end
    if (difference > int'($signed(bright))) begin
      excess = difference - int'($signed(bright));
      if (excess > 63) excess = 63;
      return {6'(excess), 2'd2};
    end
    return 8'h00;
  endfunction

  function automatic logic [17:0] make_pixel(input int test_gray, input int reference_gray, input int segment);
    return {2'(segment), 8'(reference_gray), 8'(test_gray)};
  endfunction

endpackage
