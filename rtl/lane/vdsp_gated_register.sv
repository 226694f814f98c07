// Register group behind its own leaf clock gate.
module vdsp_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  vdsp_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
