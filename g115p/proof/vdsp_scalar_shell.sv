// ECO 2's scalar unit with the respin's scan enable input, which it leaves unread.
module vdsp_scalar_shell
  import vdsp_pkg::*;
(
  input  logic                     clk_control,
  input  logic                     reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     slot,
  input  logic [2:0]               i_sc_op,
  input  logic [2:0]               i_sc_rd,
  input  logic [2:0]               i_sc_rs,
  input  logic [2:0]               i_sc_rt,
  input  logic [15:0]              i_sc_imm,
  input  logic                     write_enable,
  input  logic [2:0]               write_index,
  input  logic [31:0]              write_data,
  output logic [SCALARS-1:0][31:0] scalar,
  output logic                     set_enable,
  output logic [1:0]               set_generator,
  output logic [1:0]               set_field,
  output logic [31:0]              set_data
);

  vdsp_scalar u_scalar (
    .clk_control   (clk_control),
    .reset         (reset),
    .slot          (slot),
    .i_sc_op       (i_sc_op),
    .i_sc_rd       (i_sc_rd),
    .i_sc_rs       (i_sc_rs),
    .i_sc_rt       (i_sc_rt),
    .i_sc_imm      (i_sc_imm),
    .write_enable  (write_enable),
    .write_index   (write_index),
    .write_data    (write_data),
    .scalar        (scalar),
    .set_enable    (set_enable),
    .set_generator (set_generator),
    .set_field     (set_field),
    .set_data      (set_data)
  );

endmodule
