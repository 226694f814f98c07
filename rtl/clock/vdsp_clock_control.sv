// Root clock gates of the core clock with their enable flops.
module vdsp_clock_control #(
  parameter int LANES     = 8,
  parameter int BANKS     = 8,
  parameter int RF_GROUPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 lane_next,
  input  logic [BANKS-1:0]     bank_next,
  input  logic [RF_GROUPS-1:0] rf_group_next,
  input  logic                 control_next,
  output logic [LANES-1:0]     clk_lane,
  output logic [BANKS-1:0]     clk_bank,
  output logic [RF_GROUPS-1:0] clk_rf_group,
  output logic                 clk_control
);

  // ENABLE FLOPS
  // Every enable flop runs on the ungated clock and opens its gate from the edge that
  // first samples rst_n low until the reset copy is released, so the synchronous reset
  // reaches every flop behind the gates.
  logic                 force_open;
  logic [LANES-1:0]     lane_enable;
  logic [BANKS-1:0]     bank_enable;
  logic [RF_GROUPS-1:0] rf_group_enable;
  logic                 control_enable;

  assign force_open = !rst_n || reset;

  always_ff @(posedge clk) begin
    lane_enable <= {LANES{force_open || lane_next}};
    bank_enable <= {BANKS{force_open}} | bank_next;
    rf_group_enable <= {RF_GROUPS{force_open}} | rf_group_next;
    control_enable <= force_open || control_next;
  end

  // ROOT GATES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vdsp_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (lane_enable[l]),
      .test_enable (scan_en),
      .clk_out     (clk_lane[l])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vdsp_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_en),
      .clk_out     (clk_bank[b])
    );
  end

  for (genvar g = 0; g < RF_GROUPS; g++) begin : g_rf_group
    vdsp_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (rf_group_enable[g]),
      .test_enable (scan_en),
      .clk_out     (clk_rf_group[g])
    );
  end

  vdsp_clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .clk_out     (clk_control)
  );

endmodule
