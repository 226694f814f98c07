// Wallace tree from eighteen 33-bit rows down to a sum and a carry.
module vdsp_compressor_tree (
  input  logic [17:0][32:0] rows,
  output logic [32:0]       sum,
  output logic [32:0]       carry
);

  logic [32:0] level1 [12];
  logic [32:0] level2 [8];
  logic [32:0] level3 [6];
  logic [32:0] level4 [4];
  logic [32:0] level5 [3];

  // LEVEL 1
  for (genvar i = 0; i < 6; i++) begin : g_level1
    vdsp_carry_save_adder u_csa (
      .a     (rows[3*i]),
      .b     (rows[3*i+1]),
      .c     (rows[3*i+2]),
      .sum   (level1[2*i]),
      .carry (level1[2*i+1])
    );
  end

  // LEVEL 2
  for (genvar i = 0; i < 4; i++) begin : g_level2
    vdsp_carry_save_adder u_csa (
      .a     (level1[3*i]),
      .b     (level1[3*i+1]),
      .c     (level1[3*i+2]),
      .sum   (level2[2*i]),
      .carry (level2[2*i+1])
    );
  end

  // LEVEL 3
  for (genvar i = 0; i < 2; i++) begin : g_level3
    vdsp_carry_save_adder u_csa (
      .a     (level2[3*i]),
      .b     (level2[3*i+1]),
      .c     (level2[3*i+2]),
      .sum   (level3[2*i]),
      .carry (level3[2*i+1])
    );
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  // LEVEL 4
  for (genvar i = 0; i < 2; i++) begin : g_level4
    vdsp_carry_save_adder u_csa (
      .a     (level3[3*i]),
      .b     (level3[3*i+1]),
      .c     (level3[3*i+2]),
      .sum   (level4[2*i]),
      .carry (level4[2*i+1])
    );
  end

  // LEVEL 5
  vdsp_carry_save_adder u_level5 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (level5[0]),
    .carry (level5[1])
  );

  assign level5[2] = level4[3];

  // LEVEL 6
  vdsp_carry_save_adder u_level6 (
    .a     (level5[0]),
    .b     (level5[1]),
    .c     (level5[2]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
