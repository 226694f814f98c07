// Simulation model of the 256 x 64 single-port memory macro.

// Clock and chip-enable activity of every macro, summed for the testbench. The counts are
// kept here because the bench also runs on flat netlists, where only the macros keep their
// pins and this model.
package fakeram_activity;
  int macros = 0;                    // model instances
  int clock_edges = 0;               // rising clock edges, all macros
  int enabled_edges = 0;             // of those, with the chip enable not low
  int enabled_now = 0;               // macros whose chip enable is not low
endpackage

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

  // ACTIVITY COUNTS
  bit counted_enabled;

  always @(posedge clk) begin
    fakeram_activity::clock_edges++;
    if (ce_in !== 1'b0) begin
      fakeram_activity::enabled_edges++;
    end
  end

  // The level is taken at time 0 as well, since a chip enable that never changes sends no event.
  initial begin
    fakeram_activity::macros++;
    counted_enabled = 1'b0;
    forever begin
      if ((ce_in !== 1'b0) != counted_enabled) begin
        counted_enabled = (ce_in !== 1'b0);
        if (counted_enabled) begin
          fakeram_activity::enabled_now++;
        end else begin
          fakeram_activity::enabled_now--;
        end
      end
      @(ce_in);
    end
  end

endmodule
