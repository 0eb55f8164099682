// Two-stage synchronizer
module dhc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // The stages hold the input relative to RESET_VALUE, so both reset to 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d ^ RESET_VALUE;
      stage2 <= stage1;
    end
  end

  assign q = stage2 ^ RESET_VALUE;

endmodule
