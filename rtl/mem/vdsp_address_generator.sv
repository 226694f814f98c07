// Streaming address generator with a two-dimensional stride pattern.
module vdsp_address_generator
  import vdsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           op,              // operation of the bundle in D
  input  logic                 issue,
  input  logic                 write_enable,
  input  logic [1:0]           write_field,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          write_data,      // register format, bits 31:28 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ADDR_BITS-1:0] address,         // access address of the bundle in D
  output logic [31:0]          base_word,
  output logic [31:0]          stride_word,
  output logic [31:0]          count_word,
  output logic [31:0]          position_word
);

  // DESCRIPTOR
  logic [ADDR_BITS-1:0] base;
  logic [11:0]          inner_stride;
  logic [11:0]          outer_stride;
  logic [7:0]           inner_count;
  logic [7:0]           outer_count;

  // POSITION
  logic [ADDR_BITS-1:0] position;
  logic [ADDR_BITS-1:0] row_start;
  logic [7:0]           inner;
  logic [7:0]           outer;

  // STEP
  // Both the step from the current position and the step from the base are formed, and
  // the operation only selects between them, to keep the bundle's fields off the adders.
  // A count of zero means 256, which the 8-bit decrement gives as 255.
  typedef struct packed {
    logic [ADDR_BITS-1:0] position;
    logic [ADDR_BITS-1:0] row_start;
    logic [7:0]           inner;
    logic [7:0]           outer;
  } place_t;

  logic [7:0] inner_last;
  logic [7:0] outer_last;
  place_t     current;
  place_t     restarted;
  place_t     current_step;
  place_t     restarted_step;
  place_t     next_place;

  assign inner_last = inner_count - 8'd1;
  assign outer_last = outer_count - 8'd1;
  assign current = '{position: position, row_start: row_start, inner: inner, outer: outer};
  assign restarted = '{position: base, row_start: base, inner: 8'd0, outer: 8'd0};

  function automatic place_t step(place_t from, place_t origin, logic [7:0] first_last, logic [7:0] second_last,
                                  logic [ADDR_BITS-1:0] first_stride, logic [ADDR_BITS-1:0] second_stride);
    place_t to;
    to = origin;
    if (from.inner < first_last) begin
      to.position = from.position + first_stride;
      to.row_start = from.row_start;
      to.inner = from.inner + 8'd1;
      to.outer = from.outer;
    end else if (from.outer < second_last) begin
      to.position = from.row_start + second_stride;
      to.row_start = from.row_start + second_stride;
      to.outer = from.outer + 8'd1;
    end
    return to;
  endfunction

  assign current_step = step(current, restarted, inner_last, outer_last, inner_stride[ADDR_BITS-1:0], outer_stride[ADDR_BITS-1:0]);
  assign restarted_step = step(restarted, restarted, inner_last, outer_last, inner_stride[ADDR_BITS-1:0], outer_stride[ADDR_BITS-1:0]);
  assign next_place = op == AG_START ? restarted_step : current_step;
  assign address = op == AG_START ? base : position;

  // REGISTERS
  // A base write restarts the position and takes priority over the step of a bundle
  // issuing at the same edge, because that bundle already used the old position.
  logic moves;

  assign moves = issue && (op == AG_STEP || op == AG_START);

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= '0;
      inner_stride <= 12'd1;
      outer_stride <= '0;
      inner_count <= '0;
      outer_count <= '0;
      position <= '0;
      row_start <= '0;
      inner <= '0;
      outer <= '0;
    end else begin
      if (write_enable && write_field == DESC_BASE) begin
        base <= write_data[ADDR_BITS-1:0];
        position <= write_data[ADDR_BITS-1:0];
        row_start <= write_data[ADDR_BITS-1:0];
        inner <= '0;
        outer <= '0;
      end else if (moves) begin
        position <= next_place.position;
        row_start <= next_place.row_start;
        inner <= next_place.inner;
        outer <= next_place.outer;
      end
      if (write_enable && write_field == DESC_STRIDE) begin
        inner_stride <= write_data[11:0];
        outer_stride <= write_data[27:16];
      end
      if (write_enable && write_field == DESC_COUNT) begin
        inner_count <= write_data[7:0];
        outer_count <= write_data[15:8];
      end
    end
  end

  // READBACK
  assign base_word = {21'd0, base};
  assign stride_word = {4'd0, outer_stride, 4'd0, inner_stride};
  assign count_word = {16'd0, outer_count, inner_count};
  assign position_word = {outer, inner, 5'd0, position};

endmodule
