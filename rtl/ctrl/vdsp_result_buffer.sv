// Result stream buffer of twelve words with reservations for words in flight.
module vdsp_result_buffer
  import vdsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 reserve,
  input  logic                 push,
  input  logic [WORD_BITS-1:0] push_word,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [WORD_BITS-1:0] res_data,
  output logic [3:0]           reserved
);

  // CONTROL
  // An entry is reserved at the slot of a pushing bundle and freed when its word leaves.
  logic       depart;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;

  assign depart = res_valid && res_ready;
  assign count_next = count + {3'd0, push} - {3'd0, depart};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      reserved <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count_next;
      reserved <= reserved + {3'd0, reserve} - {3'd0, depart};
      if (depart) begin
        read_pointer <= read_pointer == 4'(RESULT_DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      if (push) begin
        write_pointer <= write_pointer == 4'(RESULT_DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
    end
  end

  // The valid output drops at the edge that first samples rst_n low.
  always_ff @(posedge clk) begin
    res_valid <= rst_n && !reset && count_next != 4'd0;
  end

  // ENTRIES
  logic [RESULT_DEPTH-1:0][WORD_BITS-1:0] entry;

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_entry
    logic                 entry_clock;
    logic [WORD_BITS-1:0] word;

    vdsp_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (reset || (push && write_pointer == 4'(e))),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= push_word;
    end

    assign entry[e] = word;
  end

  // HEAD REGISTER
  // The port is driven straight from a register so that the 430 ps output budget holds
  // no multiplexer. It takes the next entry as the head word leaves, or the pushed word
  // when that word becomes the head.
  logic [3:0]           next_pointer;
  logic                 head_from_push;
  logic                 head_load;
  logic [WORD_BITS-1:0] next_word;
  logic [WORD_BITS-1:0] head_word;

  assign next_pointer = read_pointer == 4'(RESULT_DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
  assign head_from_push = push && (count == 4'd0 || (count == 4'd1 && depart));
  assign head_load = head_from_push || (depart && count > 4'd1);

  always_comb begin
    next_word = entry[0];
    for (int e = 1; e < RESULT_DEPTH; e++) begin
      if (next_pointer == 4'(e)) begin
        next_word = entry[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= head_from_push ? push_word : next_word;
    end
  end

  assign res_data = head_word;

  push_without_reservation : assert property (@(posedge clk) disable iff (reset) !(push && count == reserved));

endmodule
