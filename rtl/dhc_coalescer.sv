// Coalescer and vote register
//
// The pixels of a beat that share a bin key are merged into one vote, which
// keeps the lane of its first pixel and counts the pixels (1 to 4). Each
// vote's bank is looked up through the skew table before the register, so
// the scheduler's stall decision starts from flops. The register holds the
// beat until the scheduler has issued or held every one of its votes.
module dhc_coalescer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  take,
  input  logic [3:0][10:0]      bin_key,
  input  logic                  bin_last,
  input  logic [3:0][15:0][2:0] skew,
  input  logic [3:0]            retire,
  output logic [3:0]            vote_pending,
  output logic [3:0][7:0]       vote_word,
  output logic [3:0][2:0]       vote_count,
  output logic [3:0][7:0]       vote_bank,
  output logic                  vote_set,
  output logic                  vote_last
);

  logic [3:0][3:0] same_key;
  logic [3:0]      first_of_key;
  logic [3:0][2:0] pixel_count;
  logic [3:0][7:0] pixel_bank;
  logic            tile_set;
  logic            beat_clk;

  // Key matches between lanes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same_key[i][j] = (bin_key[i] == bin_key[j]);
      end
    end
  end

  // Votes and their counts
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first_of_key[i] = 1'b1;
      pixel_count[i] = 3'd1;
      for (int j = 0; j < i; j++) begin
        if (same_key[i][j]) begin
          first_of_key[i] = 1'b0;
        end
      end
      for (int j = i + 1; j < 4; j++) begin
        if (same_key[i][j]) begin
          pixel_count[i] = pixel_count[i] + 3'd1;
        end
      end
    end
  end

  // Bank of each lane
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] offset;
      logic [2:0] bank;
      offset = skew[bin_key[i][10:9]][bin_key[i][8:5]];
      bank = bin_key[i][2:0] + offset;
      pixel_bank[i] = 8'd1 << bank;
    end
  end

  // Tile parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_set <= 1'b0;
    end else if (!enable) begin
      tile_set <= 1'b0;
    end else if (take && bin_last) begin
      tile_set <= ~tile_set;
    end
  end

  // Pending votes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_pending <= '0;
    end else if (!enable) begin
      vote_pending <= '0;
    end else if (take) begin
      vote_pending <= first_of_key;
    end else begin
      vote_pending <= vote_pending & ~retire;
    end
  end

  // Beat register
  dhc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int i = 0; i < 4; i++) begin
      vote_word[i] <= bin_key[i][10:3];
      vote_count[i] <= pixel_count[i];
      vote_bank[i] <= pixel_bank[i];
    end
    vote_set <= tile_set;
    vote_last <= bin_last;
  end

endmodule
