// Reduction tree, rounding and assembly of the readout word.
module vdsp_readout
  import vdsp_pkg::*;
#(
  parameter int DELAY = 0              // slots between the assembled word and the outputs
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             advance,
  // readout and accumulators, in the advancing cycle of the sample slot
  input  logic             sample_valid,
  input  logic [1:0]       sample_mode,
  input  logic [4:0]       sample_shift,
  input  logic             sample_round_en,
  input  logic             sample_sat_en,
  input  logic             sample_push,
  input  logic             sample_wr,
  input  logic [2:0]       sample_row,
  input  logic [7:0]       sample_lane_en,
  input  logic [7:0][79:0] sample_value,
  // readout word
  output logic [255:0]     ro_word,
  output logic             ro_push,
  output logic             ro_wr,
  output logic [2:0]       ro_row
);

  logic [4:0]   valid;                 // stage k holds a readout
  logic [6:0]   rounding [4];          // sat_en, round_en, shift
  logic [6:0]   rounding_imag [1:3];   // copies for the imaginary parts
  logic [6:0]   rounding1_real [2:7];  // copies for elements 2 to 7
  logic [6:0]   rounding1_imag [2:7];
  logic [6:0]   result [5];            // row, wr, push, mode
  logic [39:0]  lane_real [8];
  logic [39:0]  lane_imag [8];
  logic [40:0]  pair_real [4];
  logic [40:0]  pair_imag [4];
  logic [40:0]  wide1_real [4];        // lanes 0 to 3, or the pair sums
  logic [40:0]  wide1_imag [4];
  logic [39:0]  lane1_real [4];        // lanes 4 to 7
  logic [39:0]  lane1_imag [4];
  logic [41:0]  quad_real [2];
  logic [41:0]  quad_imag [2];
  logic [41:0]  wide2_real [2];        // elements 0 and 1 before rounding
  logic [41:0]  wide2_imag [2];
  logic [42:0]  total_real;
  logic [42:0]  total_imag;
  logic [42:0]  wide3_real;            // element 0 before rounding
  logic [42:0]  wide3_imag;
  logic [31:0]  rounded1;
  logic [31:0]  rounded0;
  logic [31:0]  held2 [2:7];           // rounded elements held in stage 2
  logic [31:0]  held3 [1:7];
  logic [31:0]  held4 [8];
  logic [7:0]   keep;
  logic [255:0] word;
  logic [255:0] word_held;
  logic         word_push;
  logic         word_wr;
  logic [2:0]   word_row;

  // CONTROL
  assign valid[0] = sample_valid;
  assign rounding[0] = {sample_sat_en, sample_round_en, sample_shift};
  assign result[0] = {sample_row, sample_wr, sample_push, sample_mode};

  for (genvar k = 1; k < 5; k++) begin : g_control
    always_ff @(posedge clk) begin
      if (rst) begin
        valid[k] <= 1'b0;
      end else if (advance) begin
        valid[k] <= valid[k-1];
      end
    end

    vdsp_gated_register #(.WIDTH(7)) u_result (
      .clk     (clk),
      .enable  (advance & valid[k-1]),
      .scan_en (scan_en),
      .d       (result[k-1]),
      .q       (result[k])
    );
  end

  // Each shifter has its own copy of the rounding control, because the
  // shift amount would else drive hundreds of multiplexers.
  for (genvar k = 1; k < 4; k++) begin : g_rounding
    vdsp_gated_register #(.WIDTH(14)) u_rounding (
      .clk     (clk),
      .enable  (advance & valid[k-1]),
      .scan_en (scan_en),
      .d       ({rounding[k-1], rounding[k-1]}),
      .q       ({rounding_imag[k], rounding[k]})
    );
  end

  for (genvar e = 3; e < 8; e++) begin : g_rounding1
    vdsp_gated_register #(.WIDTH(14)) u_rounding (
      .clk     (clk),
      .enable  (advance & valid[0]),
      .scan_en (scan_en),
      .d       ({rounding[0], rounding[0]}),
      .q       ({rounding1_imag[e], rounding1_real[e]})
    );
  end

  assign rounding1_real[2] = rounding[1];
  assign rounding1_imag[2] = rounding_imag[1];

  // STAGE 1: LANE ENABLE AND PAIR SUMS
  for (genvar e = 0; e < 8; e++) begin : g_lane
    assign lane_real[e] = sample_lane_en[e] ? sample_value[e][39:0] : '0;
    assign lane_imag[e] = sample_lane_en[e] ? sample_value[e][79:40] : '0;
  end

  for (genvar g = 0; g < 4; g++) begin : g_pair
    logic [81:0] wide;

    assign pair_real[g] = {lane_real[2*g][39], lane_real[2*g]} + {lane_real[2*g+1][39], lane_real[2*g+1]};
    assign pair_imag[g] = {lane_imag[2*g][39], lane_imag[2*g]} + {lane_imag[2*g+1][39], lane_imag[2*g+1]};
    assign wide = (sample_mode == RD_LANES) ? {lane_imag[g][39], lane_imag[g], lane_real[g][39], lane_real[g]} : {pair_imag[g], pair_real[g]};

    vdsp_gated_register #(.WIDTH(82)) u_wide1 (
      .clk     (clk),
      .enable  (advance & sample_valid),
      .scan_en (scan_en),
      .d       (wide),
      .q       ({wide1_imag[g], wide1_real[g]})
    );

    vdsp_gated_register #(.WIDTH(80)) u_lane1 (
      .clk     (clk),
      .enable  (advance & sample_valid),
      .scan_en (scan_en),
      .d       ({lane_imag[g+4], lane_real[g+4]}),
      .q       ({lane1_imag[g], lane1_real[g]})
    );
  end

  // STAGE 2: QUAD SUMS, ROUNDING OF ELEMENTS 2 TO 7
  for (genvar h = 0; h < 2; h++) begin : g_quad
    logic [83:0] wide;

    assign quad_real[h] = {wide1_real[2*h][40], wide1_real[2*h]} + {wide1_real[2*h+1][40], wide1_real[2*h+1]};
    assign quad_imag[h] = {wide1_imag[2*h][40], wide1_imag[2*h]} + {wide1_imag[2*h+1][40], wide1_imag[2*h+1]};
    assign wide = result[1][1] ? {quad_imag[h], quad_real[h]} : {wide1_imag[h][40], wide1_imag[h], wide1_real[h][40], wide1_real[h]};

    vdsp_gated_register #(.WIDTH(84)) u_wide2 (
      .clk     (clk),
      .enable  (advance & valid[1]),
      .scan_en (scan_en),
      .d       (wide),
      .q       ({wide2_imag[h], wide2_real[h]})
    );
  end

  for (genvar e = 2; e < 8; e++) begin : g_element2
    logic [15:0] rounded_real;
    logic [15:0] rounded_imag;

    if (e < 4) begin : g_wide
      vdsp_round_saturate #(.WIDTH(41)) u_real (
        .value    (wide1_real[e]),
        .shift    (rounding1_real[e][4:0]),
        .round_en (rounding1_real[e][5]),
        .sat_en   (rounding1_real[e][6]),
        .result   (rounded_real)
      );

      vdsp_round_saturate #(.WIDTH(41)) u_imag (
        .value    (wide1_imag[e]),
        .shift    (rounding1_imag[e][4:0]),
        .round_en (rounding1_imag[e][5]),
        .sat_en   (rounding1_imag[e][6]),
        .result   (rounded_imag)
      );
    end else begin : g_narrow
      vdsp_round_saturate #(.WIDTH(40)) u_real (
        .value    (lane1_real[e-4]),
        .shift    (rounding1_real[e][4:0]),
        .round_en (rounding1_real[e][5]),
        .sat_en   (rounding1_real[e][6]),
        .result   (rounded_real)
      );

      vdsp_round_saturate #(.WIDTH(40)) u_imag (
        .value    (lane1_imag[e-4]),
        .shift    (rounding1_imag[e][4:0]),
        .round_en (rounding1_imag[e][5]),
        .sat_en   (rounding1_imag[e][6]),
        .result   (rounded_imag)
      );
    end

    vdsp_gated_register #(.WIDTH(32)) u_held2 (
      .clk     (clk),
      .enable  (advance & valid[1]),
      .scan_en (scan_en),
      .d       ({rounded_imag, rounded_real}),
      .q       (held2[e])
    );
  end

  // STAGE 3: FULL SUM, ROUNDING OF ELEMENT 1
  assign total_real = {wide2_real[0][41], wide2_real[0]} + {wide2_real[1][41], wide2_real[1]};
  assign total_imag = {wide2_imag[0][41], wide2_imag[0]} + {wide2_imag[1][41], wide2_imag[1]};

  vdsp_gated_register #(.WIDTH(86)) u_wide3 (
    .clk     (clk),
    .enable  (advance & valid[2]),
    .scan_en (scan_en),
    .d       ((result[2][1:0] == RD_FULL) ? {total_imag, total_real} : {wide2_imag[0][41], wide2_imag[0], wide2_real[0][41], wide2_real[0]}),
    .q       ({wide3_imag, wide3_real})
  );

  vdsp_round_saturate #(.WIDTH(42)) u_element1_real (
    .value    (wide2_real[1]),
    .shift    (rounding[2][4:0]),
    .round_en (rounding[2][5]),
    .sat_en   (rounding[2][6]),
    .result   (rounded1[15:0])
  );

  vdsp_round_saturate #(.WIDTH(42)) u_element1_imag (
    .value    (wide2_imag[1]),
    .shift    (rounding_imag[2][4:0]),
    .round_en (rounding_imag[2][5]),
    .sat_en   (rounding_imag[2][6]),
    .result   (rounded1[31:16])
  );

  vdsp_gated_register #(.WIDTH(7 * 32)) u_held3 (
    .clk     (clk),
    .enable  (advance & valid[2]),
    .scan_en (scan_en),
    .d       ({held2[7], held2[6], held2[5], held2[4], held2[3], held2[2], rounded1}),
    .q       ({held3[7], held3[6], held3[5], held3[4], held3[3], held3[2], held3[1]})
  );

  // STAGE 4: ROUNDING OF ELEMENT 0
  vdsp_round_saturate #(.WIDTH(43)) u_element0_real (
    .value    (wide3_real),
    .shift    (rounding[3][4:0]),
    .round_en (rounding[3][5]),
    .sat_en   (rounding[3][6]),
    .result   (rounded0[15:0])
  );

  vdsp_round_saturate #(.WIDTH(43)) u_element0_imag (
    .value    (wide3_imag),
    .shift    (rounding_imag[3][4:0]),
    .round_en (rounding_imag[3][5]),
    .sat_en   (rounding_imag[3][6]),
    .result   (rounded0[31:16])
  );

  vdsp_gated_register #(.WIDTH(8 * 32)) u_held4 (
    .clk     (clk),
    .enable  (advance & valid[3]),
    .scan_en (scan_en),
    .d       ({held3[7], held3[6], held3[5], held3[4], held3[3], held3[2], held3[1], rounded0}),
    .q       ({held4[7], held4[6], held4[5], held4[4], held4[3], held4[2], held4[1], held4[0]})
  );

  // STAGE 5: WORD
  // Elements past the last group of the mode read as zero.
  always_comb begin
    case (result[4][1:0])
      RD_LANES: keep = 8'hff;
      RD_PAIRS: keep = 8'h0f;
      RD_QUADS: keep = 8'h03;
      default:  keep = 8'h01;
    endcase
  end

  for (genvar e = 0; e < 8; e++) begin : g_word
    assign word[32*e +: 32] = keep[e] ? held4[e] : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_push <= 1'b0;
      word_wr <= 1'b0;
    end else if (advance) begin
      word_push <= valid[4] & result[4][2];
      word_wr <= valid[4] & result[4][3];
    end
  end

  vdsp_gated_register #(.WIDTH(259)) u_word (
    .clk     (clk),
    .enable  (advance & valid[4]),
    .scan_en (scan_en),
    .d       ({result[4][6:4], word}),
    .q       ({word_row, word_held})
  );

  // OUTPUTS
  // With two beats a slot the accumulators are sampled one slot earlier,
  // and one more register keeps the word at rel 8.
  if (DELAY > 0) begin : g_delay
    always_ff @(posedge clk) begin
      if (rst) begin
        ro_push <= 1'b0;
        ro_wr <= 1'b0;
      end else if (advance) begin
        ro_push <= word_push;
        ro_wr <= word_wr;
      end
    end

    vdsp_gated_register #(.WIDTH(259)) u_delay (
      .clk     (clk),
      .enable  (advance & (word_push | word_wr)),
      .scan_en (scan_en),
      .d       ({word_row, word_held}),
      .q       ({ro_row, ro_word})
    );
  end else begin : g_direct
    assign ro_word = word_held;
    assign ro_push = word_push;
    assign ro_wr = word_wr;
    assign ro_row = word_row;
  end

endmodule
