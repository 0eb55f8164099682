// Third revision's logic as an ECO on the second stepping's netlist. Its
// inputs are register outputs and the next-state nets of the registers that
// change, and its outputs replace those next-state nets.
module floor_patch (
  input  logic        clk,
  input  logic        rst_n,
  // register port, as the register file sees it
  input  logic        request_sync,
  input  logic        ack,
  input  logic        hold_we,
  input  logic [7:0]  hold_addr,
  input  logic [6:0]  hold_wdata,
  input  logic        enable,
  // next states of FLAGS.locked_write and of the read data's low bits
  input  logic        locked_write_next,
  input  logic [6:0]  read_next,
  output logic        patched_locked_write_next,
  output logic [6:0]  patched_read_next,
  // search results on their way to the result registers
  input  logic [1:0]  cell_segment,
  input  logic [7:0]  found_dark,
  input  logic [7:0]  found_bright,
  output logic [7:0]  kept_dark,
  output logic [7:0]  kept_bright
);

  logic             write;
  logic             floor_target;
  logic [3:0][6:0]  floor;
  logic [6:0]       floor_value;
  logic             floor_on;
  logic [7:0]       floor_dark;
  logic [7:0]       floor_bright;

  // Register access
  assign write = request_sync & ~ack & hold_we;
  assign floor_target = (hold_addr[7:2] == 6'b000011);

  for (genvar i = 0; i < 4; i++) begin : g_floor
    logic [6:0] floor_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        floor_word <= 7'd0;
      end else if (write && !enable && floor_target && (hold_addr[1:0] == 2'(i))) begin
        floor_word <= hold_wdata;
      end
    end

    assign floor[i] = floor_word;
  end

  // Reserved until now, so the old next states read 0 at these addresses
  assign patched_read_next = read_next | (floor_target ? floor[hold_addr[1:0]] : 7'd0);
  assign patched_locked_write_next = locked_write_next | (write & enable & floor_target);

  // Clamp
  assign floor_value = floor[cell_segment];
  assign floor_on = (floor_value != 7'd0);
  assign floor_bright = {1'b0, floor_value};
  assign floor_dark = 8'd0 - floor_bright;
  assign kept_dark = (floor_on && (signed'(found_dark) > signed'(floor_dark))) ? floor_dark : found_dark;
  assign kept_bright = (floor_on && (signed'(found_bright) < signed'(floor_bright))) ? floor_bright : found_bright;

endmodule
