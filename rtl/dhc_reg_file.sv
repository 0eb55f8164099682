// Register file, core side of the register port.
// The request level from the register interface is synchronized, and the
// access is performed in the first cycle that sees it with the acknowledge low,
// using the held write enable, address and data, which are stable by then. The
// acknowledge follows the synchronized request, and a read leaves its data in
// a register that changes only when the next read is performed.
module dhc_reg_file #(
  parameter int GRAY_BINS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      request,
  input  logic                      hold_we,
  input  logic [7:0]                hold_addr,
  input  logic [31:0]               hold_wdata,
  output logic                      ack,
  output logic [31:0]               read_data,
  output logic                      enable,
  output logic                      enable_next,
  output logic [30:0][7:0]          edges,
  output logic [3:0][15:0]          allow,
  output logic [3:0][15:0][2:0]     skew,
  input  logic                      clearing,
  input  logic                      pass_active,
  input  logic                      return_waiting,
  input  logic                      late_pass,
  input  logic                      early_return,
  input  logic                      input_tile_end,
  input  logic                      return_tile_end,
  input  logic [15:0]               pass_max,
  input  logic                      stall_conflict,
  input  logic                      stall_pass
);

  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h01;
  localparam logic [7:0] ADDR_FLAGS     = 8'h02;
  localparam logic [7:0] ADDR_IN_TILES  = 8'h03;
  localparam logic [7:0] ADDR_RET_TILES = 8'h04;
  localparam logic [7:0] ADDR_CONFIG    = 8'h05;
  localparam logic [7:0] ADDR_PASS_MAX  = 8'h06;
  localparam logic [7:0] ADDR_STALLS    = 8'h07;

  // Reset edges e[30] down to e[0]; the zero bin is bin 15
  localparam logic [30:0][7:0] EDGE_RESET = {
    8'sd127, 8'sd101, 8'sd81, 8'sd65, 8'sd53, 8'sd43, 8'sd35, 8'sd29,
    8'sd23, 8'sd18, 8'sd14, 8'sd11, 8'sd8, 8'sd6, 8'sd4, 8'sd2,
    -8'sd1, -8'sd3, -8'sd5, -8'sd7, -8'sd10, -8'sd13, -8'sd17, -8'sd22,
    -8'sd28, -8'sd34, -8'sd42, -8'sd52, -8'sd64, -8'sd80, -8'sd100
  };

  logic        request_sync;
  logic        access;
  logic        write;
  logic        read;
  logic        locked_target;
  logic        locked_open;
  logic        in_reset;
  logic        enable_rise;
  logic        edges_unordered;
  logic        rdata_clk;
  logic [3:0]  flags;
  logic [3:0]  flag_events;
  logic [3:0]  flag_clear;
  logic [15:0] input_tiles;
  logic [15:0] return_tiles;
  logic [15:0] conflict_stalls;
  logic [15:0] pass_stalls;
  logic [31:0] read_mux;
  logic [29:0] edge_pair_rising;

  // Handshake
  dhc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_sync & ~ack;
  assign write = access & hold_we;
  assign read = access & ~hold_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_sync;
    end
  end

  // Control
  assign enable_next = (write & (hold_addr == ADDR_CTRL)) ? hold_wdata[0] : enable;
  assign enable_rise = enable_next & ~enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  // Configuration words, each behind its own clock gate
  // Each word is stored relative to its reset value, so that every flop
  // resets to 0. The kit's only flop with a set pin is a scan cell, and a
  // flop that resets to 1 would otherwise hold the complement of the RTL's
  // register, which a register-by-register proof cannot pair.
  // The gates also open in reset. A simulation that starts with the reset
  // already low gives these flops no reset edge, and they would keep their
  // start values.
  assign locked_target = (hold_addr[7:2] == 6'b000010) | (hold_addr[7:3] == 5'b00010) | (hold_addr[7:3] == 5'b00100);
  assign locked_open = write & ~enable;
  assign in_reset = ~rst_n;

  for (genvar i = 0; i < 4; i++) begin : g_allow
    logic        allow_clk;
    logic [15:0] allow_word;

    dhc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((locked_open & (hold_addr == 8'h08 + 8'(i))) | in_reset),
      .test_enable (scan_en),
      .gated_clk   (allow_clk)
    );

    always_ff @(posedge allow_clk or negedge rst_n) begin
      if (!rst_n) begin
        allow_word <= 16'd0;
      end else begin
        allow_word <= hold_wdata[15:0] ^ 16'd16;
      end
    end

    assign allow[i] = allow_word ^ 16'd16;
  end

  for (genvar w = 0; w < 8; w++) begin : g_edge_word
    logic edge_clk;

    dhc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((locked_open & (hold_addr == 8'h10 + 8'(w))) | in_reset),
      .test_enable (scan_en),
      .gated_clk   (edge_clk)
    );

    for (genvar j = 0; j < 4; j++) begin : g_byte
      if (4 * w + j < 31) begin : g_used
        logic [7:0] edge_byte;

        always_ff @(posedge edge_clk or negedge rst_n) begin
          if (!rst_n) begin
            edge_byte <= 8'd0;
          end else begin
            edge_byte <= hold_wdata[8*j +: 8] ^ EDGE_RESET[4*w+j];
          end
        end

        assign edges[4*w+j] = edge_byte ^ EDGE_RESET[4*w+j];
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_skew_word
    logic skew_clk;

    dhc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((locked_open & (hold_addr == 8'h20 + 8'(w))) | in_reset),
      .test_enable (scan_en),
      .gated_clk   (skew_clk)
    );

    for (genvar j = 0; j < 8; j++) begin : g_nibble
      logic [2:0] offset;

      always_ff @(posedge skew_clk or negedge rst_n) begin
        if (!rst_n) begin
          offset <= 3'd0;
        end else begin
          offset <= hold_wdata[4*j +: 3] ^ 3'(j);
        end
      end

      assign skew[w/2][8*(w%2)+j] = offset ^ 3'(j);
    end
  end

  // Edge order, checked when the enable rises
  for (genvar i = 0; i < 30; i++) begin : g_edge_order
    assign edge_pair_rising[i] = (signed'(edges[i]) < signed'(edges[i+1]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_unordered <= 1'b0;
    end else begin
      edges_unordered <= ~&edge_pair_rising;
    end
  end

  // Sticky flags; an event wins over a clearing write in the same cycle
  assign flag_events[0] = late_pass;
  assign flag_events[1] = early_return;
  assign flag_events[2] = enable_rise & edges_unordered;
  assign flag_events[3] = write & enable & locked_target;
  assign flag_clear = (write & (hold_addr == ADDR_FLAGS)) ? hold_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 4'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
    end
  end

  // Counters, restarted when the enable rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_tiles <= 16'd0;
      return_tiles <= 16'd0;
      conflict_stalls <= 16'd0;
      pass_stalls <= 16'd0;
    end else if (enable_rise) begin
      input_tiles <= 16'd0;
      return_tiles <= 16'd0;
      conflict_stalls <= 16'd0;
      pass_stalls <= 16'd0;
    end else begin
      if (input_tile_end) begin
        input_tiles <= input_tiles + 16'd1;
      end
      if (return_tile_end) begin
        return_tiles <= return_tiles + 16'd1;
      end
      if (stall_conflict && conflict_stalls != 16'hffff) begin
        conflict_stalls <= conflict_stalls + 16'd1;
      end
      if (stall_pass && pass_stalls != 16'hffff) begin
        pass_stalls <= pass_stalls + 16'd1;
      end
    end
  end

  // Read
  always_comb begin
    read_mux = 32'd0;
    case (hold_addr)
      ADDR_CTRL: begin
        read_mux[0] = enable;
      end
      ADDR_STATUS: begin
        read_mux[3:0] = {return_waiting, pass_active, clearing, enable};
      end
      ADDR_FLAGS: begin
        read_mux[3:0] = flags;
      end
      ADDR_IN_TILES: begin
        read_mux[15:0] = input_tiles;
      end
      ADDR_RET_TILES: begin
        read_mux[15:0] = return_tiles;
      end
      ADDR_CONFIG: begin
        read_mux[4:0] = 5'(GRAY_BINS);
      end
      ADDR_PASS_MAX: begin
        read_mux[15:0] = pass_max;
      end
      ADDR_STALLS: begin
        read_mux = {pass_stalls, conflict_stalls};
      end
      8'h08, 8'h09, 8'h0a, 8'h0b: begin
        read_mux[15:0] = allow[hold_addr[1:0]];
      end
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
        for (int j = 0; j < 4; j++) begin
          if (4 * hold_addr[2:0] + j < 31) begin
            read_mux[8*j +: 8] = edges[4*hold_addr[2:0]+j];
          end
        end
      end
      8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27: begin
        for (int j = 0; j < 8; j++) begin
          read_mux[4*j +: 3] = skew[hold_addr[2:1]][8*hold_addr[0]+j];
        end
      end
      default: begin
        read_mux = 32'd0;
      end
    endcase
  end

  dhc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    read_data <= read_mux;
  end

endmodule
