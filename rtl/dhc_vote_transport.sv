// Vote transport from the scheduler to the eight bank channels
module dhc_vote_transport (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic [7:0]      issue_valid,
  input  logic [7:0][8:0] issue_address,
  input  logic [7:0][2:0] issue_count,
  output logic [7:0]      vote_valid,
  output logic [7:0][8:0] vote_address,
  output logic [7:0][2:0] vote_count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid <= '0;
    end else if (!enable) begin
      vote_valid <= '0;
    end else begin
      vote_valid <= issue_valid;
    end
  end

  // Address and count are used only with their valid bit
  always_ff @(posedge clk) begin
    vote_address <= issue_address;
    vote_count <= issue_count;
  end

endmodule
