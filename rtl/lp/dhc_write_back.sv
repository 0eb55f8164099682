// Write-back of one histogram bank
//
// A word that leaves the vote cache in a port A cycle is written on port B
// two edges later, with its entry's count as it stands in the increment
// stage, and then stays in the write-back register until the next edge. A
// miss whose SRAM read is stale or undefined because its word is being
// written back takes the count from the forward register instead.
module dhc_write_back (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  // word leaving the cache, in its port A cycle
  input  logic             start,
  input  logic             start_entry,
  input  logic [8:0]       start_address,
  input  logic [1:0][13:0] entry_count,
  // port B write in the increment stage
  output logic             write_valid,
  output logic [8:0]       write_address,
  output logic [13:0]      write_count,
  // miss in the read stage, and its old count in the increment stage
  input  logic             read_miss,
  input  logic [8:0]       read_address,
  output logic             forward_valid,
  output logic [13:0]      forward_count,
  // words pending by set
  output logic [1:0]       set_busy
);

  logic        read_clk;
  logic        write_clk;
  logic        hold_clk;
  logic        forward_clk;
  logic        read_valid;
  logic        read_entry;
  logic [8:0]  read_word;
  logic        write_entry;
  logic        hold_valid;
  logic [8:0]  hold_address;
  logic [13:0] hold_count;
  logic        match_write;
  logic        match_hold;
  logic        forward_load;

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      hold_valid <= 1'b0;
      forward_valid <= 1'b0;
    end else if (!enable) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      hold_valid <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      read_valid <= start;
      write_valid <= read_valid;
      hold_valid <= write_valid;
      forward_valid <= forward_load;
    end
  end

  // Read stage
  dhc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= start_entry;
    read_word <= start_address;
  end

  // Increment stage and the port B write
  dhc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= read_entry;
    write_address <= read_word;
  end

  // Every vote to the word is older than the cycle that replaced it, so its
  // sum is in the entry by now. A new word's sum replaces it only at this edge.
  assign write_count = entry_count[write_entry];

  // Write-back register, for one cycle after the write
  dhc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= write_address;
    hold_count <= write_count;
  end

  // Forward register
  assign match_write = write_valid & (write_address == read_address);
  assign match_hold = hold_valid & (hold_address == read_address);
  assign forward_load = read_miss & (match_write | match_hold);

  dhc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_load),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_count <= match_write ? write_count : hold_count;
  end

  // Words pending by set
  always_comb begin
    set_busy = '0;
    if (read_valid) begin
      set_busy[read_word[8]] = 1'b1;
    end
    if (write_valid) begin
      set_busy[write_address[8]] = 1'b1;
    end
    if (hold_valid) begin
      set_busy[hold_address[8]] = 1'b1;
    end
  end

  // A word is written back again only after a miss has taken it, so never at
  // two edges in a row, and at most one forward source matches
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid & hold_valid & (write_address == hold_address)));

endmodule
