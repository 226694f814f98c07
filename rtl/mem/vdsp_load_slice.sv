// One 64-bit slice of a load path, from the bank mux to the crossbar register.
module vdsp_load_slice
  import vdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [BANKS-1:0][63:0] bank_data,
  input  logic [BANKS-1:0]       bank_select,     // one-hot, the bank returning data
  input  logic                   read_load,
  input  logic                   read_from_skid,
  input  logic                   skid_load,
  input  logic                   skid_from_hold,
  input  logic                   hold_load,
  input  logic                   crossbar_load,
  output logic [63:0]            crossbar_word
);

  // BANK MUX
  logic [63:0] bank_word;

  always_comb begin
    bank_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_word = bank_word | ({64{bank_select[b]}} & bank_data[b]);
    end
  end

  // CLOCK GATES
  logic read_clock;
  logic skid_clock;
  logic hold_clock;
  logic crossbar_clock;

  vdsp_clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .clk_out     (read_clock)
  );

  vdsp_clock_gate u_skid_gate (
    .clk_in      (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_out     (skid_clock)
  );

  vdsp_clock_gate u_hold_gate (
    .clk_in      (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .clk_out     (hold_clock)
  );

  vdsp_clock_gate u_crossbar_gate (
    .clk_in      (clk),
    .enable      (crossbar_load),
    .test_enable (scan_en),
    .clk_out     (crossbar_clock)
  );

  // BUFFER
  // The head is the read register, so the crossbar stage reads it without a mux.
  logic [63:0] read_word;
  logic [63:0] skid_word;
  logic [63:0] hold_word;

  always_ff @(posedge read_clock) begin
    read_word <= read_from_skid ? skid_word : bank_word;
  end

  always_ff @(posedge skid_clock) begin
    skid_word <= skid_from_hold ? hold_word : bank_word;
  end

  always_ff @(posedge hold_clock) begin
    hold_word <= bank_word;
  end

  // CROSSBAR REGISTER
  always_ff @(posedge crossbar_clock) begin
    crossbar_word <= read_word;
  end

endmodule
