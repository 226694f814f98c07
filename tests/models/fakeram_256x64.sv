// Simulation model of the 256 x 64 single-port memory macro.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Contents start unknown. A write replaces the word, a read during a write returns
  // the old word, and the output is unknown after an edge with the chip enable low.
  logic [63:0] memory [256];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      // unknown control loses the whole array
      rd_out <= 'x;
      for (int k = 0; k < 256; k++) begin
        memory[k] <= 'x;
      end
    end
  end

endmodule
