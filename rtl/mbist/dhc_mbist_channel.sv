// Memory test of the two banks that face one channel
//
// The test operation from the control is registered again here, at the
// channel's mouth, and drives the test inputs of the two wrappers. Each
// bank's port A read data, as the bank's own capture register holds it one
// cycle after the read, is compared with the expected word, and the fail
// flag of each bank and the failing bits of the lower failing bank go back
// to the control from flops.
module dhc_mbist_channel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // operation from the control
  input  logic             select,
  input  logic [1:0]       banks,
  input  logic             a_enable,
  input  logic             a_write,
  input  logic             a_check,
  input  logic [8:0]       a_address,
  input  logic             b_enable,
  input  logic [8:0]       b_address,
  input  logic             write_polarity,
  input  logic             write_background,
  input  logic             expected_polarity,
  input  logic             expected_background,
  // to the wrappers of the two banks
  output logic [1:0]       bank_select,
  output logic [1:0]       bank_a_enable,
  output logic [1:0]       bank_a_write,
  output logic [1:0][8:0]  bank_a_address,
  output logic [1:0]       bank_b_enable,
  output logic [1:0][8:0]  bank_b_address,
  output logic [1:0]       bank_polarity,
  output logic [1:0]       bank_background,
  input  logic [1:0][15:0] bank_read_data,
  // results to the control
  output logic [1:0]       fail,
  output logic [15:0]      fail_bits
);

  logic             stack_clk;
  logic             active;
  logic             in_reset;

  logic             select_q;
  logic [1:0]       a_enable_q;
  logic [1:0]       b_enable_q;
  logic             a_write_q;
  logic [8:0]       a_address_q;
  logic [8:0]       b_address_q;
  logic             write_polarity_q;
  logic             write_background_q;

  logic [1:0]       read_issued;
  logic [1:0]       read_returning;
  logic [1:0]       read_captured;
  logic [1:0]       expected_issued;
  logic [1:0]       expected_returning;
  logic [1:0]       expected_captured;

  logic [15:0]      expected_word;
  logic [1:0][15:0] difference;
  logic [1:0]       mismatch;
  logic [15:0]      lowest_bits;

  // Clock gate
  // The gate stays open while the stack is selected and until its last
  // compare has left, so that every flop is back at its idle value when it
  // closes. It also opens in reset, as the register file's gates do.
  assign in_reset = ~rst_n;
  assign active = select | select_q | (|read_issued) | (|read_returning) | (|read_captured) | (|fail) | in_reset;

  dhc_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  // Operation stage
  always_ff @(posedge stack_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      a_enable_q <= 2'd0;
      b_enable_q <= 2'd0;
      read_issued <= 2'd0;
    end else begin
      select_q <= select;
      a_enable_q <= {2{select & a_enable}} & banks;
      b_enable_q <= {2{select & b_enable}} & banks;
      read_issued <= {2{select & a_enable & a_check}} & banks;
    end
  end

  always_ff @(posedge stack_clk) begin
    a_write_q <= a_write;
    a_address_q <= a_address;
    b_address_q <= b_address;
    write_polarity_q <= write_polarity;
    write_background_q <= write_background;
    expected_issued <= {expected_polarity, expected_background};
  end

  // To the wrappers
  assign bank_select = {2{select_q}};
  assign bank_a_enable = a_enable_q;
  assign bank_a_write = {2{a_write_q}};
  assign bank_a_address = {2{a_address_q}};
  assign bank_b_enable = b_enable_q;
  assign bank_b_address = {2{b_address_q}};
  assign bank_polarity = {2{write_polarity_q}};
  assign bank_background = {2{write_background_q}};

  // Read data
  // The bank's capture register takes the macro's output at the same edge
  // as read_captured, so the compare needs no capture of its own.
  always_ff @(posedge stack_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returning <= 2'd0;
      read_captured <= 2'd0;
    end else begin
      read_returning <= read_issued;
      read_captured <= read_returning;
    end
  end

  always_ff @(posedge stack_clk) begin
    expected_returning <= expected_issued;
    expected_captured <= expected_returning;
  end

  // Compare
  assign expected_word = {16{expected_captured[1]}} ^ ({16{expected_captured[0]}} & 16'h5555);

  always_comb begin
    lowest_bits = 16'd0;
    for (int k = 1; k >= 0; k--) begin
      difference[k] = bank_read_data[k] ^ expected_word;
      mismatch[k] = read_captured[k] & (|difference[k]);
      if (mismatch[k]) begin
        lowest_bits = difference[k];
      end
    end
  end

  // Result
  always_ff @(posedge stack_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 2'd0;
      fail_bits <= 16'd0;
    end else begin
      fail <= mismatch;
      fail_bits <= lowest_bits;
    end
  end

endmodule
