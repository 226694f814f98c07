// Sample stream buffer of four words and the pop register.
module vdsp_sample_buffer
  import vdsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 smp_valid,
  output logic                 smp_ready,
  input  logic [WORD_BITS-1:0] smp_data,
  input  logic                 pop,
  output logic [2:0]           count,
  output logic [WORD_BITS-1:0] pop_word
);

  // CONTROL
  logic       push;
  logic [2:0] count_next;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;

  assign push = smp_valid && smp_ready;
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count_next;
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  // The ready output drops at the edge that first samples rst_n low.
  always_ff @(posedge clk) begin
    smp_ready <= rst_n && !reset && count_next != 3'(SAMPLE_DEPTH);
  end

  // ENTRIES
  logic [SAMPLE_DEPTH-1:0][WORD_BITS-1:0] entry;

  for (genvar e = 0; e < SAMPLE_DEPTH; e++) begin : g_entry
    logic                 entry_clock;
    logic [WORD_BITS-1:0] word;

    vdsp_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (reset || (push && write_pointer == 2'(e))),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= smp_data;
    end

    assign entry[e] = word;
  end

  // POP REGISTER
  // The slot of a pop takes the oldest word, and the register file writes it one slot later.
  logic pop_clock;

  vdsp_clock_gate u_pop_gate (
    .clk_in      (clk),
    .enable      (reset || pop),
    .test_enable (scan_en),
    .clk_out     (pop_clock)
  );

  always_ff @(posedge pop_clock) begin
    pop_word <= entry[read_pointer];
  end

  pop_from_empty : assert property (@(posedge clk) disable iff (reset) !(pop && count == 3'd0));

endmodule
