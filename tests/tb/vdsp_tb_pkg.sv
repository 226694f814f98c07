`timescale 1ns/1ps

package vdsp_tb_pkg;

  // BUNDLE FIELDS
  localparam int AG_NONE  = 0;
  localparam int AG_STEP  = 1;
  localparam int AG_START = 2;
  localparam int AG_HOLD  = 3;

  localparam int DST_ROW  = 0;
  localparam int DST_A    = 1;
  localparam int DST_B    = 2;
  localparam int DST_AB   = 3;

  localparam int MAC_NONE = 0;
  localparam int MAC_MUL  = 1;
  localparam int MAC_MAC  = 2;
  localparam int MAC_MSUB = 3;

  localparam int BSEL_BROADCAST = 0;
  localparam int BSEL_ELEMENT   = 1;
  localparam int BSEL_OPB       = 2;
  localparam int BSEL_OPA       = 3;

  localparam int SC_NOP       = 0;
  localparam int SC_LI        = 1;
  localparam int SC_ADDI      = 2;
  localparam int SC_ADD       = 3;
  localparam int SC_SUB       = 4;
  localparam int SC_SETBASE   = 5;
  localparam int SC_SETSTRIDE = 6;
  localparam int SC_SETCOUNT  = 7;

  // AHB REGISTER OFFSETS
  localparam logic [31:0] REG_ID        = 32'h000;
  localparam logic [31:0] REG_CTRL      = 32'h004;
  localparam logic [31:0] REG_BUNDLES   = 32'h0A0;
  localparam logic [31:0] REG_CONFLICTS = 32'h0A4;
  localparam logic [31:0] CTRL_RESET    = 32'h0000_FF03;

  function automatic logic [31:0] reg_ag(int g, int field);
    return 32'h010 + 32'h10 * g + 4 * field;
  endfunction

  function automatic logic [31:0] reg_scalar(int r);
    return 32'h080 + 4 * r;
  endfunction

  // BUNDLE BUILDERS
  function automatic logic [127:0] b_ag(logic [127:0] b, int g, int op);
    b[2 * g +: 2] = op[1:0];
    return b;
  endfunction

  function automatic logic [127:0] b_load(logic [127:0] b, int path, int op, int dst, int row);
    b = b_ag(b, path, op);
    if (path == 0) begin
      b[9:8] = dst[1:0];
      b[12:10] = row[2:0];
    end else begin
      b[14:13] = dst[1:0];
      b[17:15] = row[2:0];
    end
    return b;
  endfunction

  function automatic logic [127:0] b_store(logic [127:0] b, int path, int op, int row);
    b = b_ag(b, path, op);
    if (path == 2)
      b[20:18] = row[2:0];
    else
      b[23:21] = row[2:0];
    return b;
  endfunction

  function automatic logic [127:0] b_mac(logic [127:0] b, int op, int acc, int bsel, int brow,
                                         int belem, bit conj);
    b[25:24] = op[1:0];
    b[26] = conj;
    b[28:27] = acc[1:0];
    b[30:29] = bsel[1:0];
    b[33:31] = brow[2:0];
    b[36:34] = belem[2:0];
    return b;
  endfunction

  function automatic logic [127:0] b_readout(logic [127:0] b, int mode, int acc, int shift,
                                             bit push, bit write, int row);
    b[38:37] = mode[1:0];
    b[40:39] = acc[1:0];
    b[45:41] = shift[4:0];
    b[46] = push;
    b[47] = write;
    b[50:48] = row[2:0];
    return b;
  endfunction

  function automatic logic [127:0] b_pop(logic [127:0] b, int row);
    b[51] = 1'b1;
    b[54:52] = row[2:0];
    return b;
  endfunction

  function automatic logic [127:0] b_scalar(logic [127:0] b, int op, int rd, int rs, int rt,
                                            int imm);
    b[57:55] = op[2:0];
    b[60:58] = rd[2:0];
    b[63:61] = rs[2:0];
    b[66:64] = rt[2:0];
    b[82:67] = imm[15:0];
    return b;
  endfunction

  // REFERENCE ARITHMETIC
  function automatic logic [15:0] round_part(longint value, int shift, bit round_en, bit sat_en);
    longint v;
    v = value;
    if (round_en && shift > 0)
      v = v + (longint'(1) <<< (shift - 1));
    v = v >>> shift;
    if (sat_en) begin
      if (v > 32767)
        v = 32767;
      if (v < -32768)
        v = -32768;
    end
    return v[15:0];
  endfunction

  // Value of one lane's accumulator after a single MUL of a and b.
  function automatic void complex_product(logic [31:0] a, logic [31:0] b, bit conj,
                                          output longint re, output longint im);
    longint ar;
    longint ai;
    longint br;
    longint bi;
    ar = longint'($signed(a[15:0]));
    ai = longint'($signed(a[31:16]));
    br = longint'($signed(b[15:0]));
    bi = longint'($signed(b[31:16]));
    if (conj)
      bi = -bi;
    re = ar * br - ai * bi;
    im = ar * bi + ai * br;
  endfunction

  // Mode 0 readout of a MUL of a by b in every lane.
  function automatic logic [255:0] product_word(logic [255:0] a, logic [255:0] b, bit conj,
                                                int shift, bit round_en, bit sat_en,
                                                logic [7:0] lane_en);
    logic [255:0] word;
    longint re;
    longint im;
    word = '0;
    for (int e = 0; e < 8; e++) begin
      complex_product(a[32 * e +: 32], b[32 * e +: 32], conj, re, im);
      if (lane_en[e]) begin
        word[32 * e +: 16] = round_part(re, shift, round_en, sat_en);
        word[32 * e + 16 +: 16] = round_part(im, shift, round_en, sat_en);
      end
    end
    return word;
  endfunction

  function automatic logic [255:0] broadcast(logic [31:0] element);
    return {8{element}};
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

endpackage
