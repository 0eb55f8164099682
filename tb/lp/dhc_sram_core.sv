// Two-port SRAM core of the testbench's macro model, the kit's behavioural
// core's behaviour with its accesses and pin activity reported to the bench
module SRAM_2P_behavioral_bm_bist #(
  parameter int P_DATA_WIDTH = 16,
  parameter int P_ADDR_WIDTH = 9
) (
  input  wire                    A_CLK,
  input  wire                    A_DLY,
  input  wire                    A_MEN,
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire                    A_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire                    A_BIST_CLK,
  input  wire                    B_CLK,
  input  wire                    B_DLY,
  input  wire                    B_MEN,
  input  wire [P_ADDR_WIDTH-1:0] B_ADDR,
  input  wire [P_DATA_WIDTH-1:0] B_DIN,
  input  wire [P_DATA_WIDTH-1:0] B_BM,
  input  wire                    B_WEN,
  input  wire                    B_REN,
  output wire [P_DATA_WIDTH-1:0] B_DOUT,
  input  wire                    B_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] B_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] B_BIST_BM,
  input  wire                    B_BIST_MEN,
  input  wire                    B_BIST_WEN,
  input  wire                    B_BIST_REN,
  input  wire                    B_BIST_CLK
);
  import dhc_sram_log_pkg::*;

  localparam int WORDS = 1 << P_ADDR_WIDTH;

  // The macro model's fault code reads and writes this array by name
  logic [P_DATA_WIDTH-1:0] mem_arr [0:WORDS-1];

  logic [P_DATA_WIDTH-1:0] a_held;
  logic [P_DATA_WIDTH-1:0] b_held;

  assign A_DOUT = a_held;
  assign B_DOUT = b_held;

  // Bank number from the instance path, which holds g_bank[K] in the RTL and
  // in the flat netlist's escaped names; -1 outside a bank
  int bank;
  initial begin
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (bank < 0 && path.substr(i, i + 6) == "g_bank[") bank = int'(path.getc(i + 7)) - int'("0");
    if (bank >= 0) add_core();
  end

  // Port selects. An unknown BIST enable merges both sides, as the
  // conditional operator does.
  wire a_bist = (A_BIST_EN == 1'b1);
  wire b_bist = (B_BIST_EN == 1'b1);

  wire                    a_clock = a_bist ? A_BIST_CLK : A_CLK;
  wire                    a_enable = a_bist ? A_BIST_MEN : A_MEN;
  wire                    a_write = a_bist ? A_BIST_WEN : A_WEN;
  wire                    a_read = a_bist ? A_BIST_REN : A_REN;
  wire [P_ADDR_WIDTH-1:0] a_address = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] a_data = a_bist ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] a_mask = a_bist ? A_BIST_BM : A_BM;

  wire                    b_clock = b_bist ? B_BIST_CLK : B_CLK;
  wire                    b_enable = b_bist ? B_BIST_MEN : B_MEN;
  wire                    b_write = b_bist ? B_BIST_WEN : B_WEN;
  wire                    b_read = b_bist ? B_BIST_REN : B_REN;
  wire [P_ADDR_WIDTH-1:0] b_address = b_bist ? B_BIST_ADDR : B_ADDR;
  wire [P_DATA_WIDTH-1:0] b_data = b_bist ? B_BIST_DIN : B_DIN;
  wire [P_DATA_WIDTH-1:0] b_mask = b_bist ? B_BIST_BM : B_BM;

  // A write stores its data under the bit mask and, with REN high too,
  // returns the stored word; a read's data holds until the port's next read.
  // Both ports take the array as it stood before the edge, so a read beside
  // the other port's write of the same word returns the old word. Which of
  // two writes of one word at one edge wins is left open, as in the kit.
  always @(posedge a_clock) begin
    logic [P_DATA_WIDTH-1:0] word;
    word = mem_arr[a_address];
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      word = (word & ~a_mask) | (a_data & a_mask);
      mem_arr[a_address] <= word;
      if (a_read == 1'b1) a_held <= word;
      if (bank >= 0) log_access(bank, 1'b0, 1'b1, 9'(a_address), 16'(word));
    end else if (a_enable == 1'b1 && a_read == 1'b1) begin
      a_held <= word;
      if (bank >= 0) log_access(bank, 1'b0, 1'b0, 9'(a_address), 16'(word));
    end
  end

  always @(posedge b_clock) begin
    logic [P_DATA_WIDTH-1:0] word;
    word = mem_arr[b_address];
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      word = (word & ~b_mask) | (b_data & b_mask);
      mem_arr[b_address] <= word;
      if (b_read == 1'b1) b_held <= word;
      if (bank >= 0) log_access(bank, 1'b1, 1'b1, 9'(b_address), 16'(word));
    end else if (b_enable == 1'b1 && b_read == 1'b1) begin
      b_held <= word;
      if (bank >= 0) log_access(bank, 1'b1, 1'b0, 9'(b_address), 16'(word));
    end
  end

  //--------------------------------------------------------------------------
  // Activity for the SRAM power: each clock pin's edges with its port's
  // control pins, and every other input pin's toggles. The pins are sampled
  // as they stood before each rising edge of their port's clock, because
  // in a zero-delay simulation they change only after such an edge or at an
  // asynchronous reset, at most once between two edges.

  typedef struct packed {
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] mask;
    logic write;
    logic read;
    logic enable;
  } pins_t;

  pins_t was [4];
  bit sampled [4];

  initial for (int port = 0; port < 4; port++) sampled[port] = 0;

  function automatic void sample_pins(input int port, input pins_t now);
    if (sampled[port] && now !== was[port]) begin
      pin_toggles(bank, port, PINS_ADDRESS, now.enable, was[port].address, now.address);
      pin_toggles(bank, port, PINS_DATA, now.enable, was[port].data, now.data);
      pin_toggles(bank, port, PINS_DATA, now.enable, was[port].mask, now.mask);
      pin_toggles(bank, port, PINS_WRITE, now.enable, 16'(was[port].write), 16'(now.write));
      pin_toggles(bank, port, PINS_READ, now.enable, 16'(was[port].read), 16'(now.read));
      pin_toggles(bank, port, PINS_ENABLE, now.enable, 16'(was[port].enable), 16'(now.enable));
    end
    was[port] = now;
    sampled[port] = 1;
  endfunction

  always @(posedge A_CLK)
    if (bank >= 0) begin
      clock_edge(bank, PORT_A, 1'b1, {A_MEN, A_WEN, A_REN});
      sample_pins(PORT_A, {16'(A_ADDR), 16'(A_DIN), 16'(A_BM), A_WEN, A_REN, A_MEN});
      sample_pins(PORT_A_BIST, {16'(A_BIST_ADDR), 16'(A_BIST_DIN), 16'(A_BIST_BM), A_BIST_WEN, A_BIST_REN, A_BIST_MEN});
    end
  always @(posedge B_CLK)
    if (bank >= 0) begin
      clock_edge(bank, PORT_B, 1'b1, {B_MEN, B_WEN, B_REN});
      sample_pins(PORT_B, {16'(B_ADDR), 16'(B_DIN), 16'(B_BM), B_WEN, B_REN, B_MEN});
      sample_pins(PORT_B_BIST, {16'(B_BIST_ADDR), 16'(B_BIST_DIN), 16'(B_BIST_BM), B_BIST_WEN, B_BIST_REN, B_BIST_MEN});
    end
  always @(negedge A_CLK) if (bank >= 0) clock_edge(bank, PORT_A, 1'b0, {A_MEN, A_WEN, A_REN});
  always @(negedge B_CLK) if (bank >= 0) clock_edge(bank, PORT_B, 1'b0, {B_MEN, B_WEN, B_REN});

  // The BIST clocks count their own edges; their pins are sampled with the
  // functional clock's
  always @(posedge A_BIST_CLK) if (bank >= 0) clock_edge(bank, PORT_A_BIST, 1'b1, {A_BIST_MEN, A_BIST_WEN, A_BIST_REN});
  always @(negedge A_BIST_CLK) if (bank >= 0) clock_edge(bank, PORT_A_BIST, 1'b0, {A_BIST_MEN, A_BIST_WEN, A_BIST_REN});
  always @(posedge B_BIST_CLK) if (bank >= 0) clock_edge(bank, PORT_B_BIST, 1'b1, {B_BIST_MEN, B_BIST_WEN, B_BIST_REN});
  always @(negedge B_BIST_CLK) if (bank >= 0) clock_edge(bank, PORT_B_BIST, 1'b0, {B_BIST_MEN, B_BIST_WEN, B_BIST_REN});

endmodule
