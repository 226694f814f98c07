// First multiplier stage: Booth rows of the complex product, compressed to carry-save form.
module vdsp_complex_multiplier (
  input  logic [31:0] multiplier,     // operand A, Booth encoded
  input  logic [31:0] multiplicand,   // operand B
  input  logic        conjugate,
  input  logic        negate,
  output logic [32:0] real_sum,
  output logic [32:0] real_carry,
  output logic [32:0] imag_sum,
  output logic [32:0] imag_carry
);

  // Bias of the inverted sign bits: -2 * 2^16 * (4^0 + ... + 4^7), modulo 2^33.
  localparam logic [32:0] BIAS = 33'h1_5556_0000;

  logic [7:0]       real_one;
  logic [7:0]       real_two;
  logic [7:0]       real_negative;
  logic [7:0]       imag_one;
  logic [7:0]       imag_two;
  logic [7:0]       imag_negative;
  logic [7:0][32:0] rr_rows;          // A real times B real
  logic [7:0][32:0] ii_rows;          // A imag times B imag
  logic [7:0][32:0] ir_rows;          // A imag times B real
  logic [7:0][32:0] ri_rows;          // A real times B imag
  logic [32:0]      rr_increments;
  logic [32:0]      ii_increments;
  logic [32:0]      ir_increments;
  logic [32:0]      ri_increments;
  logic             ii_invert;
  logic             ri_invert;

  // DIGITS
  vdsp_booth_encoder u_real_encoder (
    .multiplier (multiplier[15:0]),
    .one        (real_one),
    .two        (real_two),
    .negative   (real_negative)
  );

  vdsp_booth_encoder u_imag_encoder (
    .multiplier (multiplier[31:16]),
    .one        (imag_one),
    .two        (imag_two),
    .negative   (imag_negative)
  );

  // PRODUCT SIGNS
  // Real part is rr - ii, or rr + ii with the conjugate. Imaginary part is
  // ir + ri, or ir - ri with the conjugate. A subtracting MAC negates both.
  assign ii_invert = negate ^ ~conjugate;
  assign ri_invert = negate ^ conjugate;

  // ROWS
  vdsp_booth_rows u_rr_rows (
    .one          (real_one),
    .two          (real_two),
    .negative     (real_negative),
    .invert       (negate),
    .multiplicand (multiplicand[15:0]),
    .rows         (rr_rows),
    .increments   (rr_increments)
  );

  vdsp_booth_rows u_ii_rows (
    .one          (imag_one),
    .two          (imag_two),
    .negative     (imag_negative),
    .invert       (ii_invert),
    .multiplicand (multiplicand[31:16]),
    .rows         (ii_rows),
    .increments   (ii_increments)
  );

  vdsp_booth_rows u_ir_rows (
    .one          (imag_one),
    .two          (imag_two),
    .negative     (imag_negative),
    .invert       (negate),
    .multiplicand (multiplicand[15:0]),
    .rows         (ir_rows),
    .increments   (ir_increments)
  );

  vdsp_booth_rows u_ri_rows (
    .one          (real_one),
    .two          (real_two),
    .negative     (real_negative),
    .invert       (ri_invert),
    .multiplicand (multiplicand[31:16]),
    .rows         (ri_rows),
    .increments   (ri_increments)
  );

  // TREES
  vdsp_compressor_tree u_real_tree (
    .rows  ({ii_increments, BIAS | rr_increments, ii_rows, rr_rows}),
    .sum   (real_sum),
    .carry (real_carry)
  );

  vdsp_compressor_tree u_imag_tree (
    .rows  ({ri_increments, BIAS | ir_increments, ri_rows, ir_rows}),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

endmodule
