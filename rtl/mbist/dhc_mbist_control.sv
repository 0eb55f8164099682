// Memory test control
//
// The test registers sit here, with the start, stop and reject rules. A
// running test steps each group of four banks through the ten elements
// (March C-, then the second background), one operation a cycle with an idle
// cycle before each element, and sends every operation from flops to the
// four channel units. A channel's fail flags come back five cycles after their
// operation left, when a delay line gives the element and address of that
// read, so that the first failure is kept with its place.
module dhc_mbist_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // register file
  input  logic             write_access,
  input  logic [7:0]       hold_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      hold_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             enable,
  input  logic             clearing,
  output logic             busy,
  output logic [31:0]      read_word,
  // operation to the channels, with a select for each stack
  output logic [1:0]       stack_select,
  output logic [7:0]       stack_banks,
  output logic             a_enable,
  output logic             a_write,
  output logic             a_check,
  output logic [8:0]       a_address,
  output logic             b_enable,
  output logic [8:0]       b_address,
  output logic             write_polarity,
  output logic             write_background,
  output logic             expected_polarity,
  output logic             expected_background,
  // results from the four channels, two banks each
  input  logic [3:0][1:0]  channel_fail,
  input  logic [3:0][15:0] channel_fail_bits
);

  localparam logic [7:0]  ADDR_COMMAND = 8'h30;
  localparam logic [7:0]  ADDR_BANKS   = 8'h31;
  localparam logic [7:0]  ADDR_STATUS  = 8'h32;
  localparam logic [7:0]  ADDR_FAIL    = 8'h33;
  localparam logic [7:0]  ADDR_BITS    = 8'h34;
  localparam logic [15:0] KEY          = 16'h4d42;

  localparam logic [1:0]  GROUP = 2'd0;
  localparam logic [1:0]  GAP   = 2'd1;
  localparam logic [1:0]  RUN   = 2'd2;
  localparam logic [1:0]  DRAIN = 2'd3;

  // Cycles from the first drain cycle to the last compare's return
  localparam logic [2:0]  LAST_DRAIN = 3'd5;

  logic             control_clk;
  logic             in_reset;
  logic             test_write;
  logic             command;
  logic             start_request;
  logic             stop_request;
  logic             banks_write;
  logic             start;
  logic             stop;
  logic             reject;

  logic [7:0]       banks_stored;
  logic [7:0]       banks;
  logic             done;
  logic             failed;
  logic             stopped;
  logic             rejected;
  logic [7:0]       bank_flags;
  logic [8:0]       fail_address;
  logic [2:0]       fail_bank;
  logic             fail_port;
  logic             fail_both;
  logic [3:0]       fail_element;
  logic [15:0]      fail_bits;

  logic [1:0]       state;
  logic             group;
  logic [3:0]       element;
  logic [8:0]       word;
  logic             phase;
  logic [2:0]       drain_count;
  logic             stopping;
  logic             stopping_now;

  logic             group_empty;
  logic             running;
  logic             descending;
  logic             next_descending;
  logic             two_operations;
  logic             reads;
  logic             writes;
  logic             write_on_b;
  logic             both_ports;
  logic             read_now;
  logic             check_now;
  logic             same_word;
  logic             write_now;
  logic             step;
  logic             last_word;
  logic             element_end;
  logic             finish;

  logic [3:0]       issued_element;
  logic [4:0][3:0]  delayed_element;
  logic [4:0][8:0]  delayed_address;
  logic [7:0]       returned_fail;
  logic [3:0][15:0] returned_bits;
  logic             returned_any;
  logic [2:0]       returned_bank;
  logic [3:0]       record_element;
  logic [8:0]       record_address;

  // Register access
  assign test_write = write_access & (hold_addr >= ADDR_COMMAND) & (hold_addr <= ADDR_BITS);
  assign command = write_access & (hold_addr == ADDR_COMMAND) & (hold_wdata[31:16] == KEY);
  assign start_request = command & hold_wdata[0] & ~hold_wdata[1];
  assign stop_request = command & hold_wdata[1];
  assign banks_write = write_access & (hold_addr == ADDR_BANKS);

  assign start = start_request & ~busy & ~enable & ~clearing;
  assign stop = stop_request & busy;
  assign reject = (start_request & (busy | enable | clearing)) | (banks_write & busy);

  // Clock gate
  // Closed while no test runs and no test register is written, so that the
  // idle test logic does not toggle. It also opens in reset, as the register
  // file's gates do.
  assign in_reset = ~rst_n;

  dhc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | test_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Bank mask, stored relative to its reset value of 0xff
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_stored <= 8'd0;
    end else if (banks_write && !busy) begin
      banks_stored <= hold_wdata[7:0] ^ 8'hff;
    end
  end

  assign banks = banks_stored ^ 8'hff;

  // Element table
  always_comb begin
    descending = 1'b0;
    next_descending = 1'b0;
    two_operations = 1'b0;
    reads = 1'b1;
    writes = 1'b1;
    write_on_b = 1'b0;
    case (element)
      4'd0: begin
        reads = 1'b0;
      end
      4'd1: begin
        two_operations = 1'b1;
        write_on_b = 1'b1;
      end
      4'd2: begin
        two_operations = 1'b1;
        next_descending = 1'b1;
        write_on_b = 1'b1;
      end
      4'd3: begin
        descending = 1'b1;
        next_descending = 1'b1;
        two_operations = 1'b1;
      end
      4'd4: begin
        descending = 1'b1;
        two_operations = 1'b1;
      end
      4'd5: begin
        writes = 1'b0;
      end
      4'd6: begin
        reads = 1'b0;
      end
      4'd7: begin
        write_on_b = 1'b1;
        next_descending = 1'b1;
      end
      4'd8: begin
        descending = 1'b1;
        two_operations = 1'b1;
        write_on_b = 1'b1;
      end
      default: begin
        writes = 1'b0;
      end
    endcase
  end

  // Operation of this cycle
  // A two-operation element reads its word on port A in phase 0 and writes
  // it in phase 1. Element 7 writes word i on port B and reads word i + 1 on
  // port A in the same cycle. Element 8 writes its word on port B while
  // port A reads the same word, as two votes to one word do in the bank;
  // that read is not compared, because its data are undefined.
  assign both_ports = (element == 4'd7);
  assign same_word = (element == 4'd8);
  assign running = busy & (state == RUN);
  assign read_now = reads & (both_ports | ~two_operations | ~phase | same_word);
  assign check_now = reads & (both_ports | ~two_operations | ~phase);
  assign write_now = writes & (both_ports | ~two_operations | phase);
  assign step = ~two_operations | phase;
  assign last_word = descending ? (word == 9'd0) : (word == 9'd511);
  assign element_end = running & step & last_word;

  assign group_empty = group ? (banks[7:4] == 4'd0) : (banks[3:0] == 4'd0);
  assign stopping_now = stopping | stop;
  assign finish = busy & (state == DRAIN) & (drain_count == LAST_DRAIN) & (stopping_now | group);

  // Status
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      stopped <= 1'b0;
      rejected <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        stopped <= 1'b0;
        rejected <= 1'b0;
      end else if (busy && state == GROUP && group_empty && group && !stop) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
        done <= ~stopping_now;
        stopped <= stopping_now;
      end
      if (reject) begin
        rejected <= 1'b1;
      end
    end
  end

  // Sequencer
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= GROUP;
      group <= 1'b0;
      element <= 4'd0;
      word <= 9'd0;
      phase <= 1'b0;
      drain_count <= 3'd0;
      stopping <= 1'b0;
    end else if (start) begin
      state <= GROUP;
      group <= 1'b0;
      stopping <= 1'b0;
    end else if (busy) begin
      case (state)
        GROUP: begin
          element <= 4'd0;
          word <= 9'd0;
          phase <= 1'b0;
          if (!group_empty) begin
            state <= GAP;
          end else begin
            group <= 1'b1;
          end
        end
        GAP: begin
          state <= RUN;
        end
        RUN: begin
          phase <= two_operations & ~phase;
          if (element_end) begin
            word <= {9{next_descending}};
            if (element == 4'd9) begin
              state <= DRAIN;
              drain_count <= 3'd0;
            end else begin
              element <= element + 4'd1;
              state <= GAP;
            end
          end else if (step) begin
            word <= descending ? word - 9'd1 : word + 9'd1;
          end
        end
        default: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == LAST_DRAIN) begin
            group <= 1'b1;
            state <= GROUP;
          end
        end
      endcase

      // A stop ends the operations at once and lets the drain run out
      if (stop) begin
        stopping <= 1'b1;
        if (state != DRAIN) begin
          state <= DRAIN;
          drain_count <= 3'd0;
        end
      end
    end
  end

  // Operation registers
  // The select of a stack rises one idle cycle before its first operation
  // and falls one idle cycle after its last, so that the macro's ports are
  // idle on both sides of a change of source.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_select <= 2'd0;
      stack_banks <= 8'd0;
      a_enable <= 1'b0;
      b_enable <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        stack_select[s] <= busy & (group == 1'(s)) & ((state == GAP) | (state == RUN) | ((state == DRAIN) & (drain_count == 3'd0) & stack_select[s]));
      end
      stack_banks <= banks;
      a_enable <= running & (read_now | (write_now & ~write_on_b));
      b_enable <= running & write_now & write_on_b;
    end
  end

  always_ff @(posedge control_clk) begin
    a_write <= ~read_now;
    a_check <= check_now;
    a_address <= both_ports ? word + 9'd1 : word;
    b_address <= word;
    write_polarity <= (element == 4'd1) | (element == 4'd3) | both_ports;
    write_background <= (element == 4'd6) | both_ports;
    expected_polarity <= (element == 4'd2) | (element == 4'd4) | (element == 4'd8) | (both_ports & (word == 9'd511));
    expected_background <= both_ports | (element == 4'd8);
    issued_element <= element;
  end

  // Element and address of each read, until its compare returns
  always_ff @(posedge control_clk) begin
    delayed_element[0] <= issued_element;
    delayed_address[0] <= a_address;
    for (int k = 1; k < 5; k++) begin
      delayed_element[k] <= delayed_element[k-1];
      delayed_address[k] <= delayed_address[k-1];
    end
  end

  assign record_element = delayed_element[4];
  assign record_address = delayed_address[4];

  // Results from the channels, registered as they arrive
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_fail <= 8'd0;
    end else begin
      returned_fail <= channel_fail;
    end
  end

  always_ff @(posedge control_clk) begin
    returned_bits <= channel_fail_bits;
  end

  assign returned_any = |returned_fail;

  always_comb begin
    returned_bank = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (returned_fail[k]) begin
        returned_bank = 3'(k);
      end
    end
  end

  // First failure
  // Element 7 reads word 0 last, after its own port B write of that word.
  // Every other read finds the word of the element before it, written on
  // port B in elements 1, 2, 7 and 8 and on port A otherwise.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
      bank_flags <= 8'd0;
      fail_address <= 9'd0;
      fail_bank <= 3'd0;
      fail_port <= 1'b0;
      fail_both <= 1'b0;
      fail_element <= 4'd0;
      fail_bits <= 16'd0;
    end else if (start) begin
      failed <= 1'b0;
      bank_flags <= 8'd0;
      fail_address <= 9'd0;
      fail_bank <= 3'd0;
      fail_port <= 1'b0;
      fail_both <= 1'b0;
      fail_element <= 4'd0;
      fail_bits <= 16'd0;
    end else if (busy && returned_any) begin
      failed <= 1'b1;
      bank_flags <= bank_flags | returned_fail;
      if (!failed) begin
        fail_address <= record_address;
        fail_bank <= returned_bank;
        fail_port <= (record_element == 4'd2) | (record_element == 4'd3) | (record_element == 4'd8) | (record_element == 4'd9) |
                     ((record_element == 4'd7) & (record_address == 9'd0));
        fail_both <= (record_element == 4'd7);
        fail_element <= record_element;
        fail_bits <= returned_bits[returned_bank[2:1]];
      end
    end
  end

  // Read word
  always_comb begin
    read_word = 32'd0;
    case (hold_addr)
      ADDR_BANKS: begin
        read_word[7:0] = banks;
      end
      ADDR_STATUS: begin
        read_word[15:0] = {bank_flags, 3'd0, rejected, stopped, failed, done, busy};
      end
      ADDR_FAIL: begin
        read_word[19:0] = {fail_element, 2'd0, fail_both, fail_port, fail_bank, fail_address};
      end
      ADDR_BITS: begin
        read_word[15:0] = fail_bits;
      end
      default: begin
        read_word = 32'd0;
      end
    endcase
  end

endmodule
