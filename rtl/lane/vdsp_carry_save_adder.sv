// Three-to-two carry-save compression of vectors of equal weight.
module vdsp_carry_save_adder #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);
  assign carry = majority << 1;

endmodule
