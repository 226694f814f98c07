// Two-flop synchronizer for one signal from another clock domain.
module vdsp_sync2 (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // Neither stage is reset, so the chain keeps sampling the other domain during a reset.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
