// Scalar registers and ALU for loop counts and addresses.
module vdsp_scalar
  import vdsp_pkg::*;
(
  input  logic                   clk_control,
  input  logic                   reset,
  input  logic                   slot,
  input  logic [2:0]             i_sc_op,
  input  logic [2:0]             i_sc_rd,
  input  logic [2:0]             i_sc_rs,
  input  logic [2:0]             i_sc_rt,
  input  logic [15:0]            i_sc_imm,
  input  logic                   write_enable,
  input  logic [2:0]             write_index,
  input  logic [31:0]            write_data,
  output logic [SCALARS-1:0][31:0] scalar,
  output logic                   set_enable,
  output logic [1:0]             set_generator,
  output logic [1:0]             set_field,
  output logic [31:0]            set_data
);

  // ALU
  logic [31:0] source;
  logic [31:0] second;
  logic [31:0] immediate;
  logic [31:0] result;
  logic        writes;

  assign source = scalar[i_sc_rs];
  assign second = scalar[i_sc_rt];
  assign immediate = {{16{i_sc_imm[15]}}, i_sc_imm};

  always_comb begin
    case (i_sc_op)
      SC_LI:   result = immediate;
      SC_ADDI: result = source + immediate;
      SC_ADD:  result = source + second;
      default: result = source - second;
    endcase
  end

  assign writes = slot && i_sc_op != SC_NOP && i_sc_op < SC_SETBASE;

  // REGISTERS
  // A configuration write never meets a slot, because it is applied in a stall cycle.
  always_ff @(posedge clk_control) begin
    if (reset) begin
      scalar <= '0;
    end else if (writes) begin
      scalar[i_sc_rd] <= result;
    end else if (write_enable) begin
      scalar[write_index] <= write_data;
    end
  end

  // DESCRIPTOR WRITES
  assign set_enable = slot && i_sc_op >= SC_SETBASE;
  assign set_generator = i_sc_rd[1:0];
  assign set_field = i_sc_op == SC_SETBASE ? DESC_BASE : (i_sc_op == SC_SETSTRIDE ? DESC_STRIDE : DESC_COUNT);
  assign set_data = source;

endmodule
