// Vote cache of one histogram bank
//
// Two entries hold the bank's most recent words with their counts, so that a
// vote to either word (a hit) needs no SRAM port. The compare runs on the
// transport register before port A's read edge. A miss takes an empty entry,
// the lower first, else the one used less recently, and hands the word that
// the entry held to the write-back. From a tile's end until its pass starts,
// entries of the finished set go to the write-back in cycles with port A idle.
module dhc_vote_cache (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  // vote in the transport register
  input  logic             vote_valid,
  input  logic [8:0]       vote_address,
  output logic             miss,
  output logic             vote_entry,
  // finished set until its pass starts, and port A taken by a pass read or
  // the clear
  input  logic             flush_run,
  input  logic             flush_set,
  input  logic             port_a_taken,
  // word leaving the cache
  output logic             write_back,
  output logic             write_back_entry,
  output logic [8:0]       write_back_address,
  // sum of the vote in the increment stage
  input  logic             store_valid,
  input  logic             store_entry,
  input  logic [13:0]      store_count,
  output logic [1:0][13:0] entry_count,
  // words held by set
  output logic [1:0]       set_busy
);

  logic [1:0]      valid;
  logic [1:0][8:0] address;
  logic            older_entry;
  logic [1:0]      match;
  logic            victim;
  logic [1:0]      take;
  logic [1:0]      store;
  logic [1:0]      finished;
  logic            flush;
  logic            flush_entry;
  logic [1:0]      drop;

  // Hit compare
  for (genvar e = 0; e < 2; e++) begin : g_match
    assign match[e] = valid[e] & (address[e] == vote_address);
  end

  assign miss = vote_valid & ~(|match);

  // Entry that a miss takes
  assign victim = valid[0] & (~valid[1] | older_entry);
  assign vote_entry = (|match) ? match[1] : victim;

  // Finished set
  // An entry that the vote in the transport register hits waits a cycle, so
  // that the hit's sum is stored before the write-back reads the count.
  for (genvar e = 0; e < 2; e++) begin : g_finished
    assign finished[e] = flush_run & valid[e] & (address[e][8] == flush_set) & ~(vote_valid & match[e]);
  end

  assign flush = ~miss & ~port_a_taken & (|finished);
  assign flush_entry = ~finished[0];

  // Word leaving the cache
  assign write_back = (miss & valid[victim]) | flush;
  assign write_back_entry = miss ? victim : flush_entry;
  assign write_back_address = address[write_back_entry];

  // Valid bits and the less recently used entry
  for (genvar e = 0; e < 2; e++) begin : g_valid
    assign take[e] = miss & (victim == 1'(e));
    assign drop[e] = flush & (flush_entry == 1'(e));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      older_entry <= 1'b0;
    end else if (!enable) begin
      valid <= '0;
      older_entry <= 1'b0;
    end else begin
      valid <= (valid & ~drop) | take;
      if (vote_valid) begin
        older_entry <= ~vote_entry;
      end
    end
  end

  // Entries
  // The address loads at the miss's read edge and the count at the end of
  // the increment stage, each through its own gate, so neither needs a hold
  // mux and the count loop is adder and saturation alone.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        address_clk;
    logic        count_clk;
    logic [8:0]  word;
    logic [13:0] count;

    assign store[e] = store_valid & (store_entry == 1'(e));

    dhc_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (take[e]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    dhc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (store[e]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge address_clk) begin
      word <= vote_address;
    end

    always_ff @(posedge count_clk) begin
      count <= store_count;
    end

    assign address[e] = word;
    assign entry_count[e] = count;
  end

  // Words held by set
  always_comb begin
    set_busy = '0;
    for (int e = 0; e < 2; e++) begin
      if (valid[e]) begin
        set_busy[address[e][8]] = 1'b1;
      end
    end
  end

  // The two entries never hold one word
  assert property (@(posedge clk) disable iff (!rst_n)
    !(valid[0] & valid[1] & (address[0] == address[1])));

endmodule
