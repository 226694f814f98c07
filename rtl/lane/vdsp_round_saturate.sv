// Shift, rounding and saturation of one part of a readout value to 16 bits.
module vdsp_round_saturate #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] value,
  input  logic [4:0]       shift,
  input  logic             round_en,
  input  logic             sat_en,
  output logic [15:0]      result
);

  logic signed [WIDTH:0]  extended;
  logic [16:0]            shifted;        // low quotient bits and the rounding bit
  logic [15:0]            quotient;
  logic                   round_bit;
  logic                   sign;
  logic [WIDTH-17:0]      reach;
  logic [WIDTH-17:0]      differ;
  logic                   agree;
  logic                   carry;
  logic                   fits;
  logic [15:0]            rounded;

  // The bit below the quotient is the rounding bit, and zero for a shift of 0.
  assign extended = {value, 1'b0};
  assign shifted = 17'(extended >>> shift);
  assign quotient = shifted[16:1];
  assign round_bit = round_en & shifted[0];

  // RANGE
  // The quotient fits in 16 bits when the value's bits from 15 + shift up
  // all equal its sign. This is found beside the shifter, not behind it.
  // Only a positive quotient of 32767 can then be carried out of range.
  assign sign = value[WIDTH-1];
  assign reach = {(WIDTH-16){1'b1}} << shift;
  assign differ = value[WIDTH-2:15] ^ {(WIDTH-16){sign}};
  assign agree = ~|(differ & reach);
  assign carry = round_bit & (&quotient[14:0]);
  assign fits = agree & (sign | ~carry);

  // RESULT
  assign rounded = quotient[15:0] + {15'd0, round_bit};

  always_comb begin
    if (sat_en & ~fits) begin
      result = sign ? 16'h8000 : 16'h7fff;
    end else begin
      result = rounded;
    end
  end

endmodule
