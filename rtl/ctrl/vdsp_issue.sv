// Issue stage, global stall and the slot timing of the core pipeline.
module vdsp_issue
  import vdsp_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         clk_control,
  input  logic         reset,
  input  logic         d_valid,
  input  logic         d_valid_next,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] d_bundle,              // reserved and unit-local fields unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   losers,
  input  logic [2:0]   sample_count,
  input  logic [3:0]   result_reserved,
  input  logic         cfg_apply_next,

  // pipeline control
  output logic         advance,
  output logic         issue,
  output logic         slot,
  output logic         advance_next,
  output logic         live_next,
  output logic         mid_slot,
  output logic         advance_memory,
  output logic         advance_lanes,
  output logic         live_lanes,
  output logic         beat_lanes,
  output logic         sample_pop,
  output logic         result_reserve,
  output logic         conflict_stall,
  output logic         control_next,

  // issue stage fields
  output logic [2:0]   i_smp_row,
  output logic         i_rd_wr,
  output logic [2:0]   i_rd_row,
  output logic [2:0]   i_mac_brow,
  output logic [2:0]   i_st2_row,
  output logic [2:0]   i_st3_row,
  output logic [1:0]   i_ld0_op,
  output logic [1:0]   i_ld0_dst,
  output logic [2:0]   i_ld0_row,
  output logic [1:0]   i_ld1_op,
  output logic [1:0]   i_ld1_dst,
  output logic [2:0]   i_ld1_row,
  output logic [2:0]   i_sc_op,
  output logic [2:0]   i_sc_rd,
  output logic [2:0]   i_sc_rs,
  output logic [2:0]   i_sc_rt,
  output logic [15:0]  i_sc_imm
);

  // ISSUE STAGE
  // Every advance moves the D bundle into I and is the slot of the bundle that was in I.
  // An advance needs a bundle in D, so a gap on the bundle port stalls the pipeline.
  logic       i_valid;
  logic       i_smp_pop;
  logic       i_rd_push;
  logic [1:0] i_losers;

  assign issue = advance && d_valid;
  assign slot = advance && i_valid;
  assign sample_pop = slot && i_smp_pop;
  assign result_reserve = slot && i_rd_push;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      i_valid <= 1'b0;
      i_smp_pop <= 1'b0;
      i_rd_push <= 1'b0;
      i_rd_wr <= 1'b0;
      i_ld0_op <= AG_NONE;
      i_ld1_op <= AG_NONE;
      i_sc_op <= SC_NOP;
      i_losers <= '0;
    end else if (advance) begin
      i_valid <= d_valid;
      i_smp_pop <= d_valid && d_bundle[SMP_POP_BIT];
      i_rd_push <= d_valid && d_bundle[RD_PUSH_BIT];
      i_rd_wr <= d_valid && d_bundle[RD_WR_BIT];
      i_ld0_op <= d_valid ? d_bundle[AG_OP_LSB +: 2] : AG_NONE;
      i_ld1_op <= d_valid ? d_bundle[AG_OP_LSB + 2 +: 2] : AG_NONE;
      i_sc_op <= d_valid ? d_bundle[SC_OP_LSB +: 3] : SC_NOP;
      i_losers <= d_valid ? losers : 2'd0;
    end
  end

  always_ff @(posedge clk_control) begin
    if (issue) begin
      i_smp_row <= d_bundle[SMP_ROW_LSB +: 3];
      i_rd_row <= d_bundle[RD_ROW_LSB +: 3];
      i_mac_brow <= d_bundle[MAC_BROW_LSB +: 3];
      i_st2_row <= d_bundle[ST2_ROW_LSB +: 3];
      i_st3_row <= d_bundle[ST3_ROW_LSB +: 3];
      i_ld0_dst <= d_bundle[LD0_DST_LSB +: 2];
      i_ld0_row <= d_bundle[LD0_ROW_LSB +: 3];
      i_ld1_dst <= d_bundle[LD1_DST_LSB +: 2];
      i_ld1_row <= d_bundle[LD1_ROW_LSB +: 3];
      i_sc_rd <= d_bundle[SC_RD_LSB +: 3];
      i_sc_rs <= d_bundle[SC_RS_LSB +: 3];
      i_sc_rt <= d_bundle[SC_RT_LSB +: 3];
      i_sc_imm <= d_bundle[SC_IMM_LSB +: 16];
    end
  end

  // CONFLICT STALLS
  // The losers of a bundle are served in the cycles right after its slot, one a cycle.
  logic [1:0] stall_left;
  logic [1:0] stall_left_next;

  always_comb begin
    if (advance) begin
      stall_left_next = i_valid ? i_losers : 2'd0;
    end else if (stall_left != 2'd0) begin
      stall_left_next = stall_left - 2'd1;
    end else begin
      stall_left_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_left <= '0;
    end else begin
      stall_left <= stall_left_next;
    end
  end

  assign conflict_stall = stall_left != 2'd0;

  // STREAM STALLS
  // Both checks use the registered counts, so a sample that arrives in cycle n serves a
  // slot in n + 2, and a result word that leaves in cycle n frees its entry for n + 2.
  logic       next_valid;
  logic       next_pop;
  logic       next_push;
  logic       sample_short;
  logic       result_short;
  logic [4:0] result_claimed;

  assign next_valid = advance ? d_valid : i_valid;
  assign next_pop = advance ? d_bundle[SMP_POP_BIT] : i_smp_pop;
  assign next_push = advance ? d_bundle[RD_PUSH_BIT] : i_rd_push;
  assign result_claimed = {1'b0, result_reserved} + {4'd0, result_reserve};
  assign sample_short = next_valid && next_pop && sample_count == {2'd0, sample_pop};
  assign result_short = next_valid && next_push && result_claimed >= 5'(RESULT_DEPTH);

  // SLOT DECISION
  logic start;

  assign start = stall_left_next == 2'd0 && !sample_short && !result_short && d_valid_next && !cfg_apply_next;

  logic beat_next;

  if (LANES == 8) begin : g_single_beat
    assign mid_slot = 1'b0;
    assign live_next = start;
    assign advance_next = start;
    assign beat_next = 1'b0;
  end else begin : g_two_beats
    // A slot takes two cycles: the second one advances, and nothing stops a started slot.
    logic live;
    logic beat;

    always_ff @(posedge clk) begin
      if (reset) begin
        live <= 1'b0;
        beat <= 1'b0;
      end else begin
        live <= live_next;
        beat <= beat_next;
      end
    end

    assign mid_slot = live && !beat;
    assign live_next = mid_slot || start;
    assign advance_next = mid_slot;
    assign beat_next = mid_slot;
  end

  assign control_next = live_next || cfg_apply_next || stall_left_next != 2'd0;

  // REGISTERED COPIES
  // Each unit gets its own copy of the stall decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
      advance_memory <= 1'b0;
      advance_lanes <= 1'b0;
      live_lanes <= 1'b0;
      beat_lanes <= 1'b0;
    end else begin
      advance <= advance_next;
      advance_memory <= advance_next;
      advance_lanes <= advance_next;
      live_lanes <= live_next;
      beat_lanes <= beat_next;
    end
  end

endmodule
