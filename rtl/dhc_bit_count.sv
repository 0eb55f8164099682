// Count of the ones in a 31-bit word, as a balanced adder tree
module dhc_bit_count (
  input  logic [30:0] bits,
  output logic [4:0]  count
);

  logic [15:0][1:0] pairs;
  logic [7:0][2:0]  quads;
  logic [3:0][3:0]  octets;
  logic [1:0][4:0]  halves;
  logic [31:0]      padded;

  assign padded = {1'b0, bits};

  for (genvar i = 0; i < 16; i++) begin : g_pairs
    assign pairs[i] = {1'b0, padded[2*i]} + {1'b0, padded[2*i+1]};
  end

  for (genvar i = 0; i < 8; i++) begin : g_quads
    assign quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_octets
    assign octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_halves
    assign halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
  end

  // The sum of 31 bits never reaches 32, so the top carry is dropped
  assign count = halves[0] + halves[1];

endmodule
