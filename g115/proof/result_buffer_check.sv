// Result buffer under the issue stage's reservation rules, for the equivalence proof.
module result_buffer_check
  import vdsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reserve_request,
  input  logic                 push_request,
  input  logic [WORD_BITS-1:0] push_word,
  input  logic                 res_ready,
  output logic                 res_valid,
  output logic [WORD_BITS-1:0] res_data,     // zero while res_valid is low
  output logic [3:0]           reserved
);

  // RESET COPY
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // LEGAL REQUESTS
  // A reservation is taken only while fewer than RESULT_DEPTH entries are reserved, and a
  // word is pushed only into an entry reserved earlier and not yet pushed, as the issue
  // stage and the readout do. The waiting count is reserved less the buffer's own count.
  logic       reserve;
  logic       push;
  logic [3:0] waiting;

  assign reserve = !reset && reserve_request && reserved < 4'(RESULT_DEPTH);
  assign push = !reset && push_request && waiting != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + {3'd0, reserve} - {3'd0, push};
    end
  end

  // BUFFER
  logic [WORD_BITS-1:0] head_data;

  vdsp_result_buffer u_result_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset     (reset),
    .scan_en   (1'b0),
    .reserve   (reserve),
    .push      (push),
    .push_word (push_word),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (head_data),
    .reserved  (reserved)
  );

  assign res_data = {WORD_BITS{res_valid}} & head_data;

endmodule
