// Output stream: a small FIFO whose head register drives the port.
// A beat goes straight into the head when the head is free and nothing is
// stored, otherwise into the store, so a stream that is never stalled passes
// one beat a cycle with one edge of delay. The full flag is a flop computed
// from the count after the edge, so it holds back exactly the beats that would
// not fit.
module dhc_out_stream #(
  parameter int WIDTH     = 56,
  parameter int ADDR_BITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int ENTRIES = 1 << ADDR_BITS;

  logic                 pop;
  logic                 head_free;
  logic                 from_store;
  logic                 bypass;
  logic                 store_write;
  logic                 head_load;
  logic                 head_clk;
  logic [ADDR_BITS:0]   stored;
  logic [ADDR_BITS:0]   stored_next;
  logic [ADDR_BITS-1:0] write_pointer;
  logic [ADDR_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]     entry [ENTRIES];

  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign from_store = head_free & (stored != '0);
  assign bypass = head_free & (stored == '0) & push;
  assign store_write = push & ~bypass;
  assign head_load = from_store | bypass;
  assign stored_next = stored + {{ADDR_BITS{1'b0}}, store_write} - {{ADDR_BITS{1'b0}}, from_store};

  // Store
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    dhc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_write & (write_pointer == ADDR_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[e] = entry_data;
  end

  // Head
  // The gate also opens in reset, so the port reads 0 even where reset is
  // already low when simulation starts and the flops see no reset edge.
  dhc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (from_store) begin
      out_data <= entry[read_pointer];
    end else begin
      out_data <= push_data;
    end
  end

  // Pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      full <= 1'b0;
    end else if (!run) begin
      out_valid <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      full <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= from_store | push;
      end
      if (store_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored_next;
      full <= (stored_next == (ADDR_BITS + 1)'(ENTRIES));
    end
  end

endmodule
