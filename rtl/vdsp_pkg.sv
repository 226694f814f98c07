// Bundle fields and shared sizes of the vector DSP tile.
package vdsp_pkg;

  // SIZES
  localparam int WORD_BITS    = 256;
  localparam int ELEMENTS     = 8;
  localparam int ADDR_BITS    = 11;
  localparam int ROW_BITS     = 8;
  localparam int BANKS        = 8;
  localparam int SLICES       = 4;
  localparam int RF_ROWS      = 8;
  localparam int ACC_BITS     = 40;
  localparam int SCALARS      = 8;
  localparam int SAMPLE_DEPTH = 4;
  localparam int RESULT_DEPTH = 12;

  // BUNDLE FIELDS
  localparam int AG_OP_LSB     = 0;   // 2 bits per generator
  localparam int LD0_DST_LSB   = 8;
  localparam int LD0_ROW_LSB   = 10;
  localparam int LD1_DST_LSB   = 13;
  localparam int LD1_ROW_LSB   = 15;
  localparam int ST2_ROW_LSB   = 18;
  localparam int ST3_ROW_LSB   = 21;
  localparam int MAC_OP_LSB    = 24;
  localparam int MAC_CONJ_BIT  = 26;
  localparam int MAC_ACC_LSB   = 27;
  localparam int MAC_BSEL_LSB  = 29;
  localparam int MAC_BROW_LSB  = 31;
  localparam int MAC_BELEM_LSB = 34;
  localparam int RD_MODE_LSB   = 37;
  localparam int RD_ACC_LSB    = 39;
  localparam int RD_SHIFT_LSB  = 41;
  localparam int RD_PUSH_BIT   = 46;
  localparam int RD_WR_BIT     = 47;
  localparam int RD_ROW_LSB    = 48;
  localparam int SMP_POP_BIT   = 51;
  localparam int SMP_ROW_LSB   = 52;
  localparam int SC_OP_LSB     = 55;
  localparam int SC_RD_LSB     = 58;
  localparam int SC_RS_LSB     = 61;
  localparam int SC_RT_LSB     = 64;
  localparam int SC_IMM_LSB    = 67;

  // FIELD CODES
  localparam logic [1:0] AG_NONE  = 2'd0;
  localparam logic [1:0] AG_STEP  = 2'd1;
  localparam logic [1:0] AG_START = 2'd2;
  localparam logic [1:0] AG_HOLD  = 2'd3;

  localparam logic [1:0] DST_ROW  = 2'd0;
  localparam logic [1:0] DST_A    = 2'd1;
  localparam logic [1:0] DST_B    = 2'd2;
  localparam logic [1:0] DST_AB   = 2'd3;

  localparam logic [1:0] MAC_NONE = 2'd0;
  localparam logic [1:0] MAC_MUL  = 2'd1;
  localparam logic [1:0] MAC_ADD  = 2'd2;
  localparam logic [1:0] MAC_SUB  = 2'd3;

  localparam logic [1:0] BSEL_BROADCAST = 2'd0;
  localparam logic [1:0] BSEL_ELEMENT   = 2'd1;
  localparam logic [1:0] BSEL_OPERAND_B = 2'd2;
  localparam logic [1:0] BSEL_OPERAND_A = 2'd3;

  localparam logic [1:0] RD_LANES = 2'd0;
  localparam logic [1:0] RD_PAIRS = 2'd1;
  localparam logic [1:0] RD_QUADS = 2'd2;
  localparam logic [1:0] RD_FULL  = 2'd3;

  localparam logic [2:0] SC_NOP       = 3'd0;
  localparam logic [2:0] SC_LI        = 3'd1;
  localparam logic [2:0] SC_ADDI      = 3'd2;
  localparam logic [2:0] SC_ADD       = 3'd3;
  localparam logic [2:0] SC_SUB       = 3'd4;
  localparam logic [2:0] SC_SETBASE   = 3'd5;
  localparam logic [2:0] SC_SETSTRIDE = 3'd6;
  localparam logic [2:0] SC_SETCOUNT  = 3'd7;

  // DESCRIPTOR FIELDS
  localparam logic [1:0] DESC_BASE   = 2'd0;
  localparam logic [1:0] DESC_STRIDE = 2'd1;
  localparam logic [1:0] DESC_COUNT  = 2'd2;

endpackage
