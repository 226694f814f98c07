// Radix-4 Booth digits of a 16-bit signed multiplier.
module vdsp_booth_encoder (
  input  logic [15:0] multiplier,
  output logic [7:0]  one,       // digit is +1 or -1
  output logic [7:0]  two,       // digit is +2 or -2
  output logic [7:0]  negative   // digit is negative, or -0
);

  logic [16:0] padded;

  assign padded = {multiplier, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_digit
    assign one[i] = padded[2*i+1] ^ padded[2*i];
    assign two[i] = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i]) | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
    assign negative[i] = padded[2*i+2];
  end

endmodule
