// The kit's two-port 512x16 SRAM with faults that the testbench can arm
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output logic [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [15:0] B_DIN,
  input  wire        B_DLY,
  output logic [15:0] B_DOUT,
  input  wire [15:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [15:0] B_BIST_DIN,
  input  wire [15:0] B_BIST_BM
);
  import dhc_fault_pkg::*;

  // Bank number from the instance path, which holds g_bank[K] in the RTL and
  // in the flat netlist's escaped names
  int bank;
  initial begin
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (bank < 0 && path.substr(i, i + 6) == "g_bank[") bank = int'(path.getc(i + 7)) - int'("0");
  end

  // Faults act on the functional pins only, and only in their own bank
  logic armed;
  int bit_index;
  always_comb begin
    armed = fault_class != FAULT_NONE && bank >= 0 && (fault_bank == bank || fault_copies[bank[2:0]] === 1'b1) &&
            A_BIST_EN !== 1'b1 && B_BIST_EN !== 1'b1;
    bit_index = fault_bit % 16;
  end

  logic a_write;
  logic a_read;
  logic b_write;
  logic b_read;
  always_comb begin
    a_write = A_MEN === 1'b1 && A_WEN === 1'b1;
    a_read = A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN === 1'b0;
    b_write = B_MEN === 1'b1 && B_WEN === 1'b1;
    b_read = B_MEN === 1'b1 && B_REN === 1'b1 && B_WEN === 1'b0;
  end

  // Accesses for the bench's count
  always @(posedge A_CLK)
    if (bank >= 0) begin
      if (a_read) a_reads[bank]++;
      if (a_write) a_writes[bank]++;
    end
  always @(posedge B_CLK)
    if (bank >= 0) begin
      if (b_read) b_reads[bank]++;
      if (b_write) b_writes[bank]++;
    end

  // Address faults
  logic [8:0] a_address;
  logic [8:0] b_address;
  always_comb begin
    a_address = A_ADDR;
    b_address = B_ADDR;
    if (armed) begin
      if (fault_class == FAULT_DECODER && A_ADDR == 9'(fault_word)) a_address = 9'(fault_aggressor);
      if (fault_class == FAULT_DECODER && B_ADDR == 9'(fault_word)) b_address = 9'(fault_aggressor);
      if (fault_class == FAULT_A_ADDRESS_PATH) a_address[fault_bit % 9] = fault_value;
      if (fault_class == FAULT_B_ADDRESS_PATH) b_address[fault_bit % 9] = fault_value;
    end
  end

  // Word that a write stores, from the data on its port, the cell's old
  // value and the other port's read in the same cycle, of another word
  // (beside) or of the same word (under)
  function automatic logic [15:0] stored_word(input logic [15:0] data, input logic [8:0] address, input bit port_b,
                                              input bit beside, input bit under);
    logic [15:0] word;
    logic [15:0] old;
    logic both;
    int partner;
    word = data;
    old = core.mem_arr[address];
    partner = bit_index ^ 1;
    if (fault_class == FAULT_A_WRITE_PATH && !port_b) word[bit_index] = fault_value;
    if (fault_class == FAULT_B_WRITE_PATH && port_b) word[bit_index] = fault_value;
    if (address == 9'(fault_word)) begin
      case (fault_class)
        FAULT_STUCK0: word[bit_index] = 1'b0;
        FAULT_STUCK1: word[bit_index] = 1'b1;
        FAULT_UP:     if (old[bit_index] === 1'b0 && word[bit_index] === 1'b1) word[bit_index] = 1'b0;
        FAULT_DOWN:   if (old[bit_index] === 1'b1 && word[bit_index] === 1'b0) word[bit_index] = 1'b1;
        FAULT_SHORT: begin
          both = word[bit_index] & word[partner];
          word[bit_index] = both;
          word[partner] = both;
        end
        FAULT_STATE:
          if (core.mem_arr[9'(fault_aggressor)][bit_index] === fault_rise) word[bit_index] = fault_value;
        FAULT_WRITE_BESIDE_READ: if (port_b && beside) word[bit_index] = ~word[bit_index];
        FAULT_WRITE_UNDER_READ: if (port_b && under) word[bit_index] = ~word[bit_index];
        default: ;
      endcase
    end
    return word;
  endfunction

  logic [15:0] a_data;
  logic [15:0] b_data;
  always_comb begin
    a_data = A_DIN;
    b_data = B_DIN;
    if (armed && a_write) a_data = stored_word(A_DIN, a_address, 1'b0, b_read && b_address != a_address, 1'b0);
    if (armed && b_write) b_data = stored_word(B_DIN, b_address, 1'b1, a_read && a_address != b_address,
                                               a_read && a_address == b_address);
  end

  // Coupling: a write that moves the aggressor's bit changes the victim's
  // bit after the write. March elements never write the victim in the same
  // cycle, so the two updates of the array do not meet.
  task automatic couple(input logic [8:0] address, input logic [15:0] data, input logic [15:0] mask);
    logic old;
    logic new_bit;
    if (address != 9'(fault_aggressor) || fault_aggressor == fault_word) return;
    old = core.mem_arr[address][bit_index];
    new_bit = mask[bit_index] ? data[bit_index] : old;
    case (fault_class)
      FAULT_INVERSION:
        if (old !== new_bit && new_bit === fault_rise)
          core.mem_arr[9'(fault_word)][bit_index] <= ~core.mem_arr[9'(fault_word)][bit_index];
      FAULT_IDEMPOTENT:
        if (old !== new_bit && new_bit === fault_rise) core.mem_arr[9'(fault_word)][bit_index] <= fault_value;
      FAULT_STATE:
        if (new_bit === fault_rise) core.mem_arr[9'(fault_word)][bit_index] <= fault_value;
      default: ;
    endcase
  endtask

  always @(posedge A_CLK) if (armed && a_write) couple(a_address, a_data, A_BM);
  always @(posedge B_CLK) if (armed && b_write) couple(b_address, b_data, B_BM);

  // Read faults: a port A read of the victim beside a port B write to
  // another word returns the victim's bit inverted
  logic [15:0] a_flip;
  always @(posedge A_CLK)
    if (!armed) a_flip <= '0;
    else if (A_MEN === 1'b1 && A_REN === 1'b1)
      a_flip <= (fault_class == FAULT_READ_BESIDE_WRITE && a_read && a_address == 9'(fault_word) && b_write &&
                 b_address != a_address) ? 16'(1) << bit_index : '0;

  logic [15:0] a_core_data;
  always_comb begin
    A_DOUT = a_core_data;
    if (armed) begin
      A_DOUT = a_core_data ^ a_flip;
      if (fault_class == FAULT_A_READ_PATH) A_DOUT[bit_index] = fault_value;
    end
  end

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (9)
  ) core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (a_address),
    .A_DLY       (A_DLY),
    .A_DIN       (a_data),
    .A_DOUT      (a_core_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (b_address),
    .B_DLY       (B_DLY),
    .B_DIN       (b_data),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

endmodule
