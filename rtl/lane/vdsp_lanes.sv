// Lanes, reduction tree and readout of the vector DSP tile.
module vdsp_lanes
  import vdsp_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic [LANES-1:0] clk_lane,
  input  logic             rst,
  input  logic             scan_en,
  // pipeline control
  input  logic             issue,
  input  logic [127:0]     d_bundle,
  input  logic             advance,
  input  logic             live,
  input  logic             beat,
  // operands
  input  logic [255:0]     rf_b_word,
  input  logic [255:0]     xbar_word0,
  input  logic [1:0]       xbar_dst0,
  input  logic             xbar_valid0,
  input  logic [255:0]     xbar_word1,
  input  logic [1:0]       xbar_dst1,
  input  logic             xbar_valid1,
  // mode
  input  logic             round_en,
  input  logic             sat_en,
  input  logic [7:0]       lane_en,
  // readout word, valid in rel 8
  output logic [255:0]     ro_word,
  output logic             ro_push,
  output logic             ro_wr,
  output logic [2:0]       ro_row
);

  localparam int BEATS = ELEMENTS / LANES;

  // The accumulators are sampled for a readout in the slot in which the
  // same bundle's MAC would accumulate: rel 3, or rel 2 with two beats.
  localparam int SAMPLE_STAGE = (BEATS > 1) ? 2 : 3;
  localparam int LOAD_STAGE = 4;

  // Readout control fields
  localparam int RC_SHIFT = 0;
  localparam int RC_ROUND = 5;
  localparam int RC_SAT   = 6;
  localparam int RC_MODE  = 7;
  localparam int RC_PUSH  = 9;
  localparam int RC_WR    = 10;
  localparam int RC_ROW   = 11;

  logic             issue_mac_valid;
  logic [1:0]       issue_mac_op;
  logic             issue_mac_conj;
  logic [1:0]       issue_mac_acc;
  logic [1:0]       issue_mac_bsel;
  logic [2:0]       issue_mac_belem;
  logic             readout_valid [SAMPLE_STAGE+1];
  logic [13:0]      readout_control [SAMPLE_STAGE+1];
  logic [1:0]       readout_acc [SAMPLE_STAGE];
  logic [7:0]       lane_enable [LOAD_STAGE+1];
  logic [13:0]      bundle_readout;
  logic [31:0]      broadcast;
  logic             load_a0;
  logic             load_a1;
  logic             load_b0;
  logic             load_b1;
  logic [7:0]       issue_start;
  logic [31:0]      rf_data [8];
  logic [7:0]       a_load;
  logic [31:0]      a_data [8];
  logic [7:0]       b_load;
  logic [31:0]      b_data [8];
  logic [7:0][79:0] read_value;
  logic [13:0]      sample;

  // ISSUE STAGE
  assign bundle_readout[RC_SHIFT +: 5] = d_bundle[RD_SHIFT_LSB +: 5];
  assign bundle_readout[RC_ROUND] = round_en;
  assign bundle_readout[RC_SAT] = sat_en;
  assign bundle_readout[RC_MODE +: 2] = d_bundle[RD_MODE_LSB +: 2];
  assign bundle_readout[RC_PUSH] = d_bundle[RD_PUSH_BIT];
  assign bundle_readout[RC_WR] = d_bundle[RD_WR_BIT];
  assign bundle_readout[RC_ROW +: 3] = d_bundle[RD_ROW_LSB +: 3];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_mac_valid <= 1'b0;
      readout_valid[0] <= 1'b0;
    end else if (advance) begin
      issue_mac_valid <= issue & (d_bundle[MAC_OP_LSB +: 2] != MAC_NONE);
      readout_valid[0] <= issue & (d_bundle[RD_PUSH_BIT] | d_bundle[RD_WR_BIT]);
    end
  end

  // The mode bits travel with the bundle, so that a change between two
  // slots never reaches a bundle that issued before it.
  vdsp_gated_register #(.WIDTH(34)) u_issue (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .d       ({lane_en, d_bundle[RD_ACC_LSB +: 2], bundle_readout, d_bundle[MAC_BELEM_LSB +: 3], d_bundle[MAC_BSEL_LSB +: 2], d_bundle[MAC_ACC_LSB +: 2], d_bundle[MAC_CONJ_BIT], d_bundle[MAC_OP_LSB +: 2]}),
    .q       ({lane_enable[0], readout_acc[0], readout_control[0], issue_mac_belem, issue_mac_bsel, issue_mac_acc, issue_mac_conj, issue_mac_op})
  );

  // READOUT AND LANE ENABLE STAGES
  for (genvar k = 1; k <= SAMPLE_STAGE; k++) begin : g_readout_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        readout_valid[k] <= 1'b0;
      end else if (advance) begin
        readout_valid[k] <= readout_valid[k-1];
      end
    end

    vdsp_gated_register #(.WIDTH(14)) u_control (
      .clk     (clk),
      .enable  (advance & readout_valid[k-1]),
      .scan_en (scan_en),
      .d       (readout_control[k-1]),
      .q       (readout_control[k])
    );
  end

  // The lanes keep their own copy of the accumulator number at the sample stage.
  for (genvar k = 1; k < SAMPLE_STAGE; k++) begin : g_acc_stage
    vdsp_gated_register #(.WIDTH(2)) u_acc (
      .clk     (clk),
      .enable  (advance & readout_valid[k-1]),
      .scan_en (scan_en),
      .d       (readout_acc[k-1]),
      .q       (readout_acc[k])
    );
  end

  for (genvar k = 1; k <= LOAD_STAGE; k++) begin : g_enable_stage
    vdsp_gated_register #(.WIDTH(8)) u_lane_enable (
      .clk     (clk),
      .enable  (advance),
      .scan_en (scan_en),
      .d       (lane_enable[k-1]),
      .q       (lane_enable[k])
    );
  end

  // OPERAND B FROM THE REGISTER FILE
  assign broadcast = rf_b_word[32 * int'(issue_mac_belem) +: 32];

  for (genvar e = 0; e < 8; e++) begin : g_rf
    assign issue_start[e] = issue_mac_valid & lane_enable[0][e];
    assign rf_data[e] = (issue_mac_bsel == BSEL_BROADCAST) ? broadcast : rf_b_word[32*e +: 32];
  end

  // OPERAND LOADS
  // A load path 1 word wins over load path 0 on the same operand register.
  assign load_a0 = xbar_valid0 & xbar_dst0[0];
  assign load_a1 = xbar_valid1 & xbar_dst1[0];
  assign load_b0 = xbar_valid0 & xbar_dst0[1];
  assign load_b1 = xbar_valid1 & xbar_dst1[1];

  for (genvar e = 0; e < 8; e++) begin : g_load
    assign a_load[e] = advance & lane_enable[LOAD_STAGE][e] & (load_a0 | load_a1);
    assign a_data[e] = load_a1 ? xbar_word1[32*e +: 32] : xbar_word0[32*e +: 32];
    assign b_load[e] = advance & lane_enable[LOAD_STAGE][e] & (load_b0 | load_b1);
    assign b_data[e] = load_b1 ? xbar_word1[32*e +: 32] : xbar_word0[32*e +: 32];
  end

  // LANES
  // Lane p serves logical lanes p and, with two beats, p + LANES.
  assign sample = readout_control[SAMPLE_STAGE];

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    logic [BEATS-1:0]       lane_issue_start;
    logic [BEATS-1:0][31:0] lane_rf_data;
    logic [BEATS-1:0]       lane_a_load;
    logic [BEATS-1:0][31:0] lane_a_data;
    logic [BEATS-1:0]       lane_b_load;
    logic [BEATS-1:0][31:0] lane_b_data;
    logic [BEATS-1:0][79:0] lane_read_value;

    for (genvar g = 0; g < BEATS; g++) begin : g_beat
      assign lane_issue_start[g] = issue_start[p + LANES * g];
      assign lane_rf_data[g] = rf_data[p + LANES * g];
      assign lane_a_load[g] = a_load[p + LANES * g];
      assign lane_a_data[g] = a_data[p + LANES * g];
      assign lane_b_load[g] = b_load[p + LANES * g];
      assign lane_b_data[g] = b_data[p + LANES * g];
      assign read_value[p + LANES * g] = lane_read_value[g];
    end

    vdsp_lane #(.BEATS(BEATS)) u_lane (
      .clk           (clk_lane[p]),
      .rst           (rst),
      .scan_en       (scan_en),
      .advance       (advance),
      .live          (live),
      .beat          (beat),
      .issue_start   (lane_issue_start),
      .issue_op      (issue_mac_op),
      .issue_conj    (issue_mac_conj),
      .issue_acc     (issue_mac_acc),
      .issue_bsel    (issue_mac_bsel),
      .rf_data       (lane_rf_data),
      .a_load        (lane_a_load),
      .a_data        (lane_a_data),
      .b_load        (lane_b_load),
      .b_data        (lane_b_data),
      .read_next     (advance & readout_valid[SAMPLE_STAGE-1]),
      .read_acc_next (readout_acc[SAMPLE_STAGE-1]),
      .read_value    (lane_read_value)
    );
  end

  // READOUT
  vdsp_readout #(.DELAY(BEATS - 1)) u_readout (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .advance         (advance),
    .sample_valid    (readout_valid[SAMPLE_STAGE]),
    .sample_mode     (sample[RC_MODE +: 2]),
    .sample_shift    (sample[RC_SHIFT +: 5]),
    .sample_round_en (sample[RC_ROUND]),
    .sample_sat_en   (sample[RC_SAT]),
    .sample_push     (sample[RC_PUSH]),
    .sample_wr       (sample[RC_WR]),
    .sample_row      (sample[RC_ROW +: 3]),
    .sample_lane_en  (lane_enable[SAMPLE_STAGE]),
    .sample_value    (read_value),
    .ro_word         (ro_word),
    .ro_push         (ro_push),
    .ro_wr           (ro_wr),
    .ro_row          (ro_row)
  );

endmodule
