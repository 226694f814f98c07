// Partial-product rows of one 16x16 Booth product, modulo 2^33.
module vdsp_booth_rows (
  input  logic [7:0]       one,
  input  logic [7:0]       two,
  input  logic [7:0]       negative,
  input  logic             invert,        // negate the whole product
  input  logic [15:0]      multiplicand,
  output logic [7:0][32:0] rows,
  output logic [32:0]      increments     // the +1 of each negated row
);

  logic [16:0] single;
  logic [16:0] double;
  logic [7:0]  row_negative;

  assign single = {multiplicand[15], multiplicand};
  assign double = {multiplicand, 1'b0};

  // Each row is a 17-bit signed value with its sign bit inverted, so that no
  // sign extension is needed. The product's constant bias is added once in
  // the compressor tree.
  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [16:0] magnitude;
    logic [16:0] partial;

    assign row_negative[i] = negative[i] ^ invert;
    assign magnitude = ({17{one[i]}} & single) | ({17{two[i]}} & double);
    assign partial = magnitude ^ {17{row_negative[i]}};
    assign rows[i] = 33'({~partial[16], partial[15:0]}) << (2 * i);
  end

  always_comb begin
    increments = '0;
    for (int i = 0; i < 8; i++) begin
      increments[2*i] = row_negative[i];
    end
  end

endmodule
