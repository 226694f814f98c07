// Bundle port buffer and the decode (D) register.
module vdsp_bundle_buffer
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         bnd_valid,
  output logic         bnd_ready,
  input  logic [127:0] bnd_data,
  input  logic         issue,
  output logic         d_valid,
  output logic         d_valid_next,
  output logic [127:0] d_bundle
);

  localparam int DEPTH = 2;

  // PORT AND D REGISTER HANDOVER
  // The D register takes the oldest buffered bundle, or the port's bundle directly when
  // the buffer is empty, so a bundle accepted in cycle c can issue at the end of c + 1.
  logic       accept;
  logic       d_free;
  logic       from_buffer;
  logic       bypass;
  logic       d_load;
  logic       push;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       read_pointer;
  logic       write_pointer;

  assign accept = bnd_valid && bnd_ready;
  assign d_free = !d_valid || issue;
  assign from_buffer = d_free && count != 2'd0;
  assign bypass = d_free && count == 2'd0 && accept;
  assign d_load = from_buffer || bypass;
  assign push = accept && !bypass;
  assign count_next = count + {1'b0, push} - {1'b0, from_buffer};
  assign d_valid_next = (d_valid && !issue) || count != 2'd0 || accept;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      count <= count_next;
      if (from_buffer) begin
        read_pointer <= !read_pointer;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      d_valid <= d_valid_next;
    end
  end

  // The ready output drops at the edge that first samples rst_n low.
  always_ff @(posedge clk) begin
    bnd_ready <= rst_n && !reset && count_next != 2'(DEPTH);
  end

  // ENTRIES
  logic [DEPTH-1:0][127:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [127:0] word;

    vdsp_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (reset || (push && write_pointer == 1'(e))),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= bnd_data;
    end

    assign entry[e] = word;
  end

  // D REGISTER
  logic d_clock;

  vdsp_clock_gate u_d_gate (
    .clk_in      (clk),
    .enable      (reset || d_load),
    .test_enable (scan_en),
    .clk_out     (d_clock)
  );

  always_ff @(posedge d_clock) begin
    d_bundle <= bypass ? bnd_data : entry[read_pointer];
  end

endmodule
