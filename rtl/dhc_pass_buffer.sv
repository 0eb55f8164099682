// Pass buffer that lines the eight banks up, two cells deep
//
// Each bank delivers the four words of a cell (one segment and gray bin) in
// order into one of two slots, at its own pace. A slot's cell is ready when
// every bank has delivered its last word, and the slot is released after the
// searches have taken their last step of it. Every word has its own clock
// gate, so a fill needs no enable mux.
module dhc_pass_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  // fills from the banks
  input  logic [7:0]       fill_valid,
  input  logic [7:0]       fill_slot,
  input  logic [7:0][1:0]  fill_quarter,
  input  logic [7:0][13:0] fill_count,
  // slot state
  input  logic             release_cell,
  input  logic             release_slot,
  output logic [1:0]       cell_ready,
  // words for one search step
  input  logic             select_slot,
  input  logic [1:0]       dark_quarter,
  input  logic [1:0]       bright_quarter,
  output logic [7:0][13:0] dark_word,
  output logic [7:0][13:0] bright_word
);

  logic [7:0][1:0][3:0][13:0] store;
  logic [7:0][1:0]            bank_ready;

  // Word store
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar s = 0; s < 2; s++) begin : g_slot
      for (genvar h = 0; h < 4; h++) begin : g_word
        logic        word_clk;
        logic [13:0] word;

        dhc_clock_gate u_word_gate (
          .clk         (clk),
          .enable      (fill_valid[b] && (fill_slot[b] == 1'(s)) && (fill_quarter[b] == 2'(h))),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= fill_count[b];
        end

        assign store[b][s][h] = word;
      end
    end
  end

  // Ready flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= '0;
    end else if (!enable) begin
      bank_ready <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 2; s++) begin
          if (release_cell && (release_slot == 1'(s))) begin
            bank_ready[b][s] <= 1'b0;
          end else if (fill_valid[b] && (fill_slot[b] == 1'(s)) && (fill_quarter[b] == 2'd3)) begin
            bank_ready[b][s] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      cell_ready[s] = 1'b1;
      for (int b = 0; b < 8; b++) begin
        cell_ready[s] = cell_ready[s] & bank_ready[b][s];
      end
    end
  end

  // Word select for each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      dark_word[b] = store[b][select_slot][dark_quarter];
      bright_word[b] = store[b][select_slot][bright_quarter];
    end
  end

endmodule
