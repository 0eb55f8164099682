// Seamark-DHC difference-histogram defect classifier, one channel
module seamark_dhc #(
  parameter int GRAY_BINS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [71:0] pix_data,
  output logic        dfo_valid,
  input  logic        dfo_ready,
  output logic [55:0] dfo_data,
  input  logic        dfr_valid,
  output logic        dfr_ready,
  input  logic [55:0] dfr_data,
  output logic        def_valid,
  input  logic        def_ready,
  output logic [31:0] def_data,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                            core_rst_n;
  logic                            reg_side_rst_n;
  logic                            enable;
  logic                            enable_next;
  logic [30:0][7:0]                edges;
  logic [3:0][15:0]                allow;
  logic [3:0][15:0][2:0]           skew;
  logic                            request;
  logic                            hold_we;
  logic [7:0]                      hold_addr;
  logic [31:0]                     hold_wdata;
  logic                            core_ack;
  logic [31:0]                     core_rdata;
  logic                            beat_valid;
  logic                            beat_last;
  logic [71:0]                     beat_data;
  logic                            advance;
  logic                            input_tile_end;
  logic                            bin_valid;
  logic                            bin_ready;
  logic                            bin_last;
  logic [3:0][10:0]                bin_key;
  logic [55:0]                     diff_data;
  logic                            fifo_full;
  logic                            res_valid;
  logic [1:0]                      res_segment;
  logic [3:0]                      res_gray;
  logic [7:0]                      res_dark;
  logic [7:0]                      res_bright;
  logic                            pass_done;
  logic                            clearing;
  logic                            pass_active;
  logic                            stall_conflict;
  logic                            stall_pass;
  logic                            late_pass;
  logic [15:0]                     pass_max;
  logic                            shadow_full;
  logic                            thresholds_moved;
  logic                            activate;
  logic [3:0][GRAY_BINS-1:0][7:0]  active_dark;
  logic [3:0][GRAY_BINS-1:0][7:0]  active_bright;
  logic                            return_tile_end;
  logic                            early_return;
  logic                            return_waiting;

  // Chains are stitched in the layout, which replaces this tie
  assign scan_out = 8'd0;

  // Resets
  dhc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dhc_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_side_rst_n)
  );

  // Register port
  dhc_reg_if u_reg_if (
    .reg_clk    (reg_clk),
    .rst_n      (reg_side_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .request    (request),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  dhc_reg_file #(
    .GRAY_BINS (GRAY_BINS)
  ) u_reg_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .hold_we         (hold_we),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .ack             (core_ack),
    .read_data       (core_rdata),
    .enable          (enable),
    .enable_next     (enable_next),
    .edges           (edges),
    .allow           (allow),
    .skew            (skew),
    .clearing        (clearing),
    .pass_active     (pass_active),
    .return_waiting  (return_waiting),
    .late_pass       (late_pass),
    .early_return    (early_return),
    .input_tile_end  (input_tile_end),
    .return_tile_end (return_tile_end),
    .pass_max        (pass_max),
    .stall_conflict  (stall_conflict),
    .stall_pass      (stall_pass)
  );

  // Input and difference stream
  dhc_input_stage u_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .enable_next      (enable_next),
    .clearing         (clearing),
    .pass_done        (pass_done),
    .thresholds_moved (thresholds_moved),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .advance          (advance),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .last_accept      (input_tile_end)
  );

  dhc_diff_unit #(
    .GRAY_BINS (GRAY_BINS)
  ) u_diff (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .advance    (advance),
    .edges      (edges),
    .bin_valid  (bin_valid),
    .bin_ready  (bin_ready),
    .fifo_full  (fifo_full),
    .bin_last   (bin_last),
    .bin_key    (bin_key),
    .diff_data  (diff_data)
  );

  // A beat enters the FIFO exactly when the histogram takes it
  dhc_out_stream #(
    .WIDTH     (56),
    .ADDR_BITS (1)
  ) u_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .run       (enable & enable_next),
    .push      (bin_valid & bin_ready),
    .push_data (diff_data),
    .full      (fifo_full),
    .out_valid (dfo_valid),
    .out_ready (dfo_ready),
    .out_data  (dfo_data)
  );

  // Histogram and threshold pass
  dhc_histogram #(
    .GRAY_BINS (GRAY_BINS)
  ) u_histogram (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready),
    .bin_last       (bin_last),
    .bin_key        (bin_key),
    .edges          (edges),
    .allow          (allow),
    .skew           (skew),
    .in_last_accept (input_tile_end),
    .res_valid      (res_valid),
    .res_segment    (res_segment),
    .res_gray       (res_gray),
    .res_dark       (res_dark),
    .res_bright     (res_bright),
    .pass_done      (pass_done),
    .clearing       (clearing),
    .pass_active    (pass_active),
    .stall_conflict (stall_conflict),
    .stall_pass     (stall_pass),
    .late_pass      (late_pass),
    .pass_max       (pass_max)
  );

  // Thresholds and classification
  dhc_threshold_table #(
    .GRAY_BINS (GRAY_BINS)
  ) u_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .res_valid     (res_valid),
    .res_segment   (res_segment),
    .res_gray      (res_gray),
    .res_dark      (res_dark),
    .res_bright    (res_bright),
    .pass_done     (pass_done),
    .activate      (activate),
    .shadow_full   (shadow_full),
    .moved         (thresholds_moved),
    .active_dark   (active_dark),
    .active_bright (active_bright)
  );

  dhc_classifier #(
    .GRAY_BINS (GRAY_BINS)
  ) u_classifier (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .enable_next   (enable_next),
    .dfr_valid     (dfr_valid),
    .dfr_ready     (dfr_ready),
    .dfr_data      (dfr_data),
    .def_valid     (def_valid),
    .def_ready     (def_ready),
    .def_data      (def_data),
    .shadow_full   (shadow_full),
    .activate      (activate),
    .active_dark   (active_dark),
    .active_bright (active_bright),
    .last_accept   (return_tile_end),
    .early_return  (early_return),
    .waiting       (return_waiting)
  );

endmodule
