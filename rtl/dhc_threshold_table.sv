// Threshold table: result buffer, shadow copy and active copy.
// The pass writes the result buffer a row at a time. Once its pass_done has
// been seen and the shadow copy is free, the whole buffer moves into the shadow
// copy at one edge. The active copy loads from the shadow copy at the edge on
// which the first beat of a returning tile enters the lookup stage, which frees
// the shadow copy at the same edge.
module dhc_threshold_table #(
  parameter int GRAY_BINS = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            enable,
  input  logic                            res_valid,
  input  logic [1:0]                      res_segment,
  input  logic [3:0]                      res_gray,
  input  logic [7:0]                      res_dark,
  input  logic [7:0]                      res_bright,
  input  logic                            pass_done,
  input  logic                            activate,
  output logic                            shadow_full,
  output logic                            moved,
  output logic [3:0][GRAY_BINS-1:0][7:0]  active_dark,
  output logic [3:0][GRAY_BINS-1:0][7:0]  active_bright
);

  logic                            result_full;
  logic                            move;

  assign move = enable & result_full & (~shadow_full | activate);

  // Copy state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_full <= 1'b0;
      shadow_full <= 1'b0;
      moved <= 1'b0;
    end else if (!enable) begin
      result_full <= 1'b0;
      shadow_full <= 1'b0;
      moved <= 1'b0;
    end else begin
      result_full <= pass_done | (result_full & ~move);
      shadow_full <= move | (shadow_full & ~activate);
      moved <= move;
    end
  end

  // Rows, one clock gate per copy and row
  for (genvar s = 0; s < 4; s++) begin : g_segment
    for (genvar g = 0; g < GRAY_BINS; g++) begin : g_gray
      logic result_write;
      logic result_clk;
      logic shadow_clk;
      logic active_clk;
      logic [7:0] result_dark;
      logic [7:0] result_bright;
      logic [7:0] shadow_dark;
      logic [7:0] shadow_bright;
      logic [7:0] row_dark;
      logic [7:0] row_bright;

      assign result_write = res_valid & (res_segment == 2'(s)) & (res_gray == 4'(g));

      dhc_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_write),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
      );

      dhc_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
      );

      dhc_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (activate),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
      );

      always_ff @(posedge result_clk) begin
        result_dark <= res_dark;
        result_bright <= res_bright;
      end

      always_ff @(posedge shadow_clk) begin
        shadow_dark <= result_dark;
        shadow_bright <= result_bright;
      end

      always_ff @(posedge active_clk) begin
        row_dark <= shadow_dark;
        row_bright <= shadow_bright;
      end

      assign active_dark[s][g] = row_dark;
      assign active_bright[s][g] = row_bright;
    end
  end

endmodule
