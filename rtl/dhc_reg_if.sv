// Register port, reg_clk side.
// A request is latched into hold registers and passed to the core as a level,
// and the core's acknowledge comes back through a synchronizer. The read data
// are taken from the core's held read register once that acknowledge is seen,
// then reg_ack rises and stays high until reg_req falls. The hold registers
// have no reset, so a request cut short by reg_rst_n keeps its own address and
// data while the core may still be performing it.
module dhc_reg_if (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        request,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic take;
  logic complete;
  logic read_done;
  logic core_ack_sync;
  logic hold_clk;
  logic rdata_clk;

  // The synchronizer resets to 1, so after reg_rst_n no request is taken
  // until the core is seen to have dropped the acknowledge of an older one.
  dhc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  assign take = reg_req & ~request & ~reg_ack & ~core_ack_sync;
  assign complete = request & core_ack_sync;
  assign read_done = complete & ~hold_we;

  // Held request
  dhc_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // Handshake
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Read data
  // The gate also opens in reset, so reg_rdata is cleared even without a
  // reset edge, as at the start of a simulation.
  dhc_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (read_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
