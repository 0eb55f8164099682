// Bank scheduler with one hold register per bank
//
// Each bank issues one vote a cycle, its held vote if it has one and
// otherwise the beat's first vote in that bank. One more vote of the beat may
// wait in the bank's hold register and issues in the next cycle, ahead of any
// later vote to that bank, so the order within a bank is kept. The beat stays
// in the vote register, with the votes that did not fit still pending, until
// no bank has more votes than it can issue and hold. While the threshold pass
// holds the scheduler nothing issues, held votes included.
module dhc_bank_scheduler (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                run,
  input  logic                hold_votes,
  // beat handshake
  input  logic                bin_valid,
  output logic                bin_ready,
  output logic                take,
  // vote register
  input  logic [3:0]          vote_pending,
  input  logic [3:0][7:0]     vote_word,
  input  logic [3:0][2:0]     vote_count,
  input  logic [3:0][7:0]     vote_bank,
  input  logic                vote_set,
  input  logic                vote_last,
  output logic [3:0]          retire,
  // issue to the transport registers
  output logic [7:0]          issue_valid,
  output logic [7:0][8:0]     issue_address,
  output logic [7:0][2:0]     issue_count,
  // tile end and votes still held
  output logic                tile_end,
  output logic                tile_end_set,
  output logic [1:0]          held_set_busy,
  // stall counts
  output logic                stall_conflict,
  output logic                stall_pass
);

  logic [7:0]       held_valid;
  logic [7:0][8:0]  held_address;
  logic [7:0][2:0]  held_count;
  logic [7:0]       held_load;
  logic [7:0][8:0]  held_next_address;
  logic [7:0][2:0]  held_next_count;
  logic [7:0]       held_clk;

  logic [7:0][3:0]  in_bank;
  logic [7:0][3:0]  first_vote;
  logic [7:0][3:0]  second_vote;
  logic [7:0]       has_first;
  logic [7:0]       has_second;
  logic [7:0]       has_third;
  logic [7:0]       bank_fits;
  logic [7:0][3:0]  bank_retire;
  logic             beat_busy;
  logic             beat_fits;
  logic             advance;

  // Votes of the beat in each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] rest;
      for (int i = 0; i < 4; i++) begin
        in_bank[b][i] = vote_pending[i] & vote_bank[i][b];
      end
      first_vote[b] = in_bank[b] & (~in_bank[b] + 4'd1);
      rest = in_bank[b] & ~first_vote[b];
      second_vote[b] = rest & (~rest + 4'd1);
      has_first[b] = |in_bank[b];
      has_second[b] = |rest;
      has_third[b] = |(rest & ~second_vote[b]);
      bank_fits[b] = held_valid[b] ? !has_second[b] : !has_third[b];
    end
  end

  // Beat handshake, with bin_ready a few gates from flops
  assign beat_busy = |vote_pending;
  assign beat_fits = &bank_fits;
  assign advance = beat_busy & !hold_votes & beat_fits;
  assign bin_ready = run & (!beat_busy | (!hold_votes & beat_fits));
  assign take = bin_valid & bin_ready;

  assign tile_end = advance & vote_last;
  assign tile_end_set = vote_set;

  // Issue, hold and retire
  always_comb begin
    retire = '0;
    for (int b = 0; b < 8; b++) begin
      logic [8:0] first_address;
      logic [2:0] first_count;
      logic [8:0] second_address;
      logic [2:0] second_count;
      first_address = '0;
      first_count = '0;
      second_address = '0;
      second_count = '0;
      for (int i = 0; i < 4; i++) begin
        if (first_vote[b][i]) begin
          first_address = {vote_set, vote_word[i]};
          first_count = vote_count[i];
        end
        if (second_vote[b][i]) begin
          second_address = {vote_set, vote_word[i]};
          second_count = vote_count[i];
        end
      end

      issue_valid[b] = enable & !hold_votes & (held_valid[b] | has_first[b]);
      issue_address[b] = held_valid[b] ? held_address[b] : first_address;
      issue_count[b] = held_valid[b] ? held_count[b] : first_count;

      held_load[b] = enable & !hold_votes & (held_valid[b] ? has_first[b] : has_second[b]);
      held_next_address[b] = held_valid[b] ? first_address : second_address;
      held_next_count[b] = held_valid[b] ? first_count : second_count;

      bank_retire[b] = held_valid[b] ? first_vote[b] : (first_vote[b] | second_vote[b]);
      if (!hold_votes) begin
        retire = retire | bank_retire[b];
      end
    end
  end

  // Hold registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else if (!enable) begin
      held_valid <= '0;
    end else if (!hold_votes) begin
      held_valid <= held_load;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_held
    logic [8:0] address;
    logic [2:0] count;

    dhc_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (held_load[b]),
      .test_enable (scan_en),
      .gated_clk   (held_clk[b])
    );

    always_ff @(posedge held_clk[b]) begin
      address <= held_next_address[b];
      count <= held_next_count[b];
    end

    assign held_address[b] = address;
    assign held_count[b] = count;
  end

  always_comb begin
    held_set_busy = '0;
    for (int b = 0; b < 8; b++) begin
      if (held_valid[b]) begin
        held_set_busy[held_address[b][8]] = 1'b1;
      end
    end
  end

  // Stall cycles, one cycle late for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_conflict <= 1'b0;
      stall_pass <= 1'b0;
    end else begin
      stall_conflict <= enable & beat_busy & !hold_votes & !beat_fits;
      stall_pass <= enable & hold_votes & (beat_busy | (|held_valid));
    end
  end

endmodule
