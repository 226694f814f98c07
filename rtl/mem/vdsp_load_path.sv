// Load path buffer control and its four slices.
module vdsp_load_path
  import vdsp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           push,          // a word returns from the banks
  input  logic [BANKS-1:0]               bank_select,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_data,
  input  logic                           pop,           // the crossbar register takes the head
  output logic [WORD_BITS-1:0]           crossbar_word
);

  // BUFFER CONTROL
  // Entries shift toward the read register on a pop, and a returning word fills the
  // first free entry. Three entries are needed because a winning load of a bundle with
  // two or three conflict stalls returns while two older words still wait.
  logic [1:0] count;
  logic       read_load;
  logic       read_from_skid;
  logic       skid_load;
  logic       skid_from_hold;
  logic       hold_load;

  always_comb begin
    if (pop) begin
      read_load = count >= 2'd2 || push;
      read_from_skid = count >= 2'd2;
      skid_load = count == 2'd3 || (count == 2'd2 && push);
      skid_from_hold = count == 2'd3;
      hold_load = count == 2'd3 && push;
    end else begin
      read_load = push && count == 2'd0;
      read_from_skid = 1'b0;
      skid_load = push && count == 2'd1;
      skid_from_hold = 1'b0;
      hold_load = push && count == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 2'd1;
    end else if (pop && !push) begin
      count <= count - 2'd1;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst) !(push && !pop && count == 2'd3));
  no_underflow : assert property (@(posedge clk) disable iff (rst) !(pop && count == 2'd0));

  // SLICES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [BANKS-1:0][63:0] slice_data;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_data
      assign slice_data[b] = bank_data[b][64*s +: 64];
    end

    vdsp_load_slice u_slice (
      .clk            (clk),
      .scan_en        (scan_en),
      .bank_data      (slice_data),
      .bank_select    (bank_select),
      .read_load      (read_load),
      .read_from_skid (read_from_skid),
      .skid_load      (skid_load),
      .skid_from_hold (skid_from_hold),
      .hold_load      (hold_load),
      .crossbar_load  (pop),
      .crossbar_word  (crossbar_word[64*s +: 64])
    );
  end

endmodule
