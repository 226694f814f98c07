// Complex vector DSP tile with eight or four lanes, its memories and its AHB-Lite front end.
module vdsp_tile
  import vdsp_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // sample stream in
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [255:0] smp_data,

  // result stream out
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  // decoded bundles
  input  logic         bnd_valid,
  output logic         bnd_ready,
  input  logic [127:0] bnd_data,

  // AHB-Lite slave
  input  logic         hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  haddr,                 // bits 31:12 ignored
  input  logic [2:0]   hburst,                // bursts are taken as single beats
  input  logic [3:0]   hprot,                 // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,               // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int RF_GROUPS = 4;

  // RESET COPIES
  // Each unit takes its own registered copy of rst_n, so the core is in reset from the
  // edge after rst_n is first sampled low.
  logic reset_control;
  logic reset_lanes;
  logic reset_memory;
  logic reset_clock;
  logic reset_flag;

  always_ff @(posedge clk) begin
    reset_control <= !rst_n;
    reset_lanes <= !rst_n;
    reset_memory <= !rst_n;
    reset_clock <= !rst_n;
    reset_flag <= !rst_n;
  end

  // CLOCKS
  logic [LANES-1:0]     clk_lane;
  logic [BANKS-1:0]     clk_bank;
  logic [RF_GROUPS-1:0] clk_rf_group;
  logic                 clk_control;
  logic                 live_next;
  logic [BANKS-1:0]     bank_busy_next;
  logic [RF_GROUPS-1:0] rf_group_next;
  logic                 control_next;

  vdsp_clock_control #(
    .LANES     (LANES),
    .BANKS     (BANKS),
    .RF_GROUPS (RF_GROUPS)
  ) u_clock_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset_clock),
    .scan_en       (scan_en),
    .lane_next     (live_next),
    .bank_next     (bank_busy_next),
    .rf_group_next (rf_group_next),
    .control_next  (control_next),
    .clk_lane      (clk_lane),
    .clk_bank      (clk_bank),
    .clk_rf_group  (clk_rf_group),
    .clk_control   (clk_control)
  );

  // BUNDLE PORT
  logic         d_valid;
  logic         d_valid_next;
  logic [127:0] d_bundle;
  logic         issue;

  vdsp_bundle_buffer u_bundle_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset        (reset_control),
    .scan_en      (scan_en),
    .bnd_valid    (bnd_valid),
    .bnd_ready    (bnd_ready),
    .bnd_data     (bnd_data),
    .issue        (issue),
    .d_valid      (d_valid),
    .d_valid_next (d_valid_next),
    .d_bundle     (d_bundle)
  );

  // ISSUE AND STALL
  logic        advance;
  logic        slot;
  logic        advance_next;
  logic        mid_slot;
  logic        advance_memory;
  logic        advance_lanes;
  logic        live_lanes;
  logic        beat_lanes;
  logic        sample_pop;
  logic        result_reserve;
  logic        conflict_stall;
  logic        apply_next;
  logic [1:0]  losers;
  logic [2:0]  sample_count;
  logic [3:0]  result_reserved;
  logic [2:0]  i_smp_row;
  logic        i_rd_wr;
  logic [2:0]  i_rd_row;
  logic [2:0]  i_mac_brow;
  logic [2:0]  i_st2_row;
  logic [2:0]  i_st3_row;
  logic [1:0]  i_ld0_op;
  logic [1:0]  i_ld0_dst;
  logic [2:0]  i_ld0_row;
  logic [1:0]  i_ld1_op;
  logic [1:0]  i_ld1_dst;
  logic [2:0]  i_ld1_row;
  logic [2:0]  i_sc_op;
  logic [2:0]  i_sc_rd;
  logic [2:0]  i_sc_rs;
  logic [2:0]  i_sc_rt;
  logic [15:0] i_sc_imm;

  vdsp_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk             (clk),
    .clk_control     (clk_control),
    .reset           (reset_control),
    .d_valid         (d_valid),
    .d_valid_next    (d_valid_next),
    .d_bundle        (d_bundle),
    .losers          (losers),
    .sample_count    (sample_count),
    .result_reserved (result_reserved),
    .cfg_apply_next  (apply_next),
    .advance         (advance),
    .issue           (issue),
    .slot            (slot),
    .advance_next    (advance_next),
    .live_next       (live_next),
    .mid_slot        (mid_slot),
    .advance_memory  (advance_memory),
    .advance_lanes   (advance_lanes),
    .live_lanes      (live_lanes),
    .beat_lanes      (beat_lanes),
    .sample_pop      (sample_pop),
    .result_reserve  (result_reserve),
    .conflict_stall  (conflict_stall),
    .control_next    (control_next),
    .i_smp_row       (i_smp_row),
    .i_rd_wr         (i_rd_wr),
    .i_rd_row        (i_rd_row),
    .i_mac_brow      (i_mac_brow),
    .i_st2_row       (i_st2_row),
    .i_st3_row       (i_st3_row),
    .i_ld0_op        (i_ld0_op),
    .i_ld0_dst       (i_ld0_dst),
    .i_ld0_row       (i_ld0_row),
    .i_ld1_op        (i_ld1_op),
    .i_ld1_dst       (i_ld1_dst),
    .i_ld1_row       (i_ld1_row),
    .i_sc_op         (i_sc_op),
    .i_sc_rd         (i_sc_rd),
    .i_sc_rs         (i_sc_rs),
    .i_sc_rt         (i_sc_rt),
    .i_sc_imm        (i_sc_imm)
  );

  // STREAM BUFFERS
  logic [WORD_BITS-1:0] pop_word;
  logic [WORD_BITS-1:0] ro_word;
  logic                 ro_push;
  logic                 ro_wr;
  logic [2:0]           ro_row;

  vdsp_sample_buffer u_sample_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset     (reset_control),
    .scan_en   (scan_en),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .pop       (sample_pop),
    .count     (sample_count),
    .pop_word  (pop_word)
  );

  vdsp_result_buffer u_result_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset     (reset_control),
    .scan_en   (scan_en),
    .reserve   (result_reserve),
    .push      (advance && ro_push),
    .push_word (ro_word),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .reserved  (result_reserved)
  );

  // REGISTER FILE
  logic [WORD_BITS-1:0] rf_b_word;
  logic [WORD_BITS-1:0] st2_word;
  logic [WORD_BITS-1:0] st3_word;
  logic [WORD_BITS-1:0] xbar_word0;
  logic [WORD_BITS-1:0] xbar_word1;
  logic [1:0]           xbar_dst0;
  logic [1:0]           xbar_dst1;
  logic [2:0]           xbar_row0;
  logic [2:0]           xbar_row1;
  logic                 xbar_valid0;
  logic                 xbar_valid1;

  vdsp_register_file #(
    .RF_GROUPS (RF_GROUPS)
  ) u_register_file (
    .clk_control  (clk_control),
    .clk_group    (clk_rf_group),
    .reset        (reset_control),
    .scan_en      (scan_en),
    .advance      (advance),
    .advance_next (advance_next),
    .sample_pop   (sample_pop),
    .i_smp_row    (i_smp_row),
    .i_rd_wr      (i_rd_wr),
    .i_rd_row     (i_rd_row),
    .i_mac_brow   (i_mac_brow),
    .i_st2_row    (i_st2_row),
    .i_st3_row    (i_st3_row),
    .i_ld0_op     (i_ld0_op),
    .i_ld0_dst    (i_ld0_dst),
    .i_ld0_row    (i_ld0_row),
    .i_ld1_op     (i_ld1_op),
    .i_ld1_dst    (i_ld1_dst),
    .i_ld1_row    (i_ld1_row),
    .pop_word     (pop_word),
    .xbar_valid0  (xbar_valid0),
    .xbar_dst0    (xbar_dst0),
    .xbar_row0    (xbar_row0),
    .xbar_word0   (xbar_word0),
    .xbar_valid1  (xbar_valid1),
    .xbar_dst1    (xbar_dst1),
    .xbar_row1    (xbar_row1),
    .xbar_word1   (xbar_word1),
    .ro_wr        (ro_wr),
    .ro_row       (ro_row),
    .ro_word      (ro_word),
    .b_word       (rf_b_word),
    .st2_word     (st2_word),
    .st3_word     (st3_word),
    .group_next   (rf_group_next)
  );

  // SCALAR PATH
  logic [SCALARS-1:0][31:0] scalar;
  logic                     scalar_write;
  logic [2:0]               scalar_index;
  logic [31:0]              scalar_data;
  logic                     set_enable;
  logic [1:0]               set_generator;
  logic [1:0]               set_field;
  logic [31:0]              set_data;

  vdsp_scalar u_scalar (
    .clk_control   (clk_control),
    .reset         (reset_control),
    .slot          (slot),
    .i_sc_op       (i_sc_op),
    .i_sc_rd       (i_sc_rd),
    .i_sc_rs       (i_sc_rs),
    .i_sc_rt       (i_sc_rt),
    .i_sc_imm      (i_sc_imm),
    .write_enable  (scalar_write),
    .write_index   (scalar_index),
    .write_data    (scalar_data),
    .scalar        (scalar),
    .set_enable    (set_enable),
    .set_generator (set_generator),
    .set_field     (set_field),
    .set_data      (set_data)
  );

  // CORE CONFIGURATION
  logic             cfg_request;
  logic             cfg_write;
  logic [5:0]       cfg_index;
  logic [31:0]      cfg_wdata;
  logic             cfg_acknowledge;
  logic [31:0]      cfg_rdata;
  logic [3:0][31:0] ag_base;
  logic [3:0][31:0] ag_stride;
  logic [3:0][31:0] ag_count;
  logic [3:0][31:0] ag_pos;
  logic             desc_we;
  logic [1:0]       desc_gen;
  logic [1:0]       desc_field;
  logic [31:0]      desc_wdata;
  logic             round_en;
  logic             sat_en;
  logic [7:0]       lane_en;

  vdsp_config u_config (
    .clk             (clk),
    .clk_control     (clk_control),
    .reset           (reset_control),
    .cfg_request     (cfg_request),
    .cfg_write       (cfg_write),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_rdata       (cfg_rdata),
    .mid_slot        (mid_slot),
    .issue           (issue),
    .conflict_stall  (conflict_stall),
    .apply_next      (apply_next),
    .scalar          (scalar),
    .scalar_write    (scalar_write),
    .scalar_index    (scalar_index),
    .scalar_data     (scalar_data),
    .set_enable      (set_enable),
    .set_generator   (set_generator),
    .set_field       (set_field),
    .set_data        (set_data),
    .ag_base         (ag_base),
    .ag_stride       (ag_stride),
    .ag_count        (ag_count),
    .ag_pos          (ag_pos),
    .desc_we         (desc_we),
    .desc_gen        (desc_gen),
    .desc_field      (desc_field),
    .desc_wdata      (desc_wdata),
    .round_en        (round_en),
    .sat_en          (sat_en),
    .lane_en         (lane_en)
  );

  // AHB-LITE FRONT END
  vdsp_ahb_slave #(
    .LANES (LANES)
  ) u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr[11:0]),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .cfg_request     (cfg_request),
    .cfg_write       (cfg_write),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_rdata       (cfg_rdata),
    .core_reset      (reset_flag)
  );

  // MEMORY UNIT
  vdsp_memory u_memory (
    .clk            (clk),
    .clk_bank       (clk_bank),
    .rst            (reset_memory),
    .scan_en        (scan_en),
    .advance        (advance_memory),
    .issue          (issue),
    .d_valid        (d_valid),
    .d_bundle       (d_bundle),
    .losers         (losers),
    .bank_busy_next (bank_busy_next),
    .st2_word       (st2_word),
    .st3_word       (st3_word),
    .desc_we        (desc_we),
    .desc_gen       (desc_gen),
    .desc_field     (desc_field),
    .desc_wdata     (desc_wdata),
    .ag_base        (ag_base),
    .ag_stride      (ag_stride),
    .ag_count       (ag_count),
    .ag_pos         (ag_pos),
    .xbar_word0     (xbar_word0),
    .xbar_word1     (xbar_word1),
    .xbar_dst0      (xbar_dst0),
    .xbar_dst1      (xbar_dst1),
    .xbar_row0      (xbar_row0),
    .xbar_row1      (xbar_row1),
    .xbar_valid0    (xbar_valid0),
    .xbar_valid1    (xbar_valid1)
  );

  // LANES
  vdsp_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .clk_lane    (clk_lane),
    .rst         (reset_lanes),
    .scan_en     (scan_en),
    .issue       (issue),
    .d_bundle    (d_bundle),
    .advance     (advance_lanes),
    .live        (live_lanes),
    .beat        (beat_lanes),
    .rf_b_word   (rf_b_word),
    .xbar_word0  (xbar_word0),
    .xbar_word1  (xbar_word1),
    .xbar_dst0   (xbar_dst0),
    .xbar_dst1   (xbar_dst1),
    .xbar_valid0 (xbar_valid0),
    .xbar_valid1 (xbar_valid1),
    .round_en    (round_en),
    .sat_en      (sat_en),
    .lane_en     (lane_en),
    .ro_word     (ro_word),
    .ro_push     (ro_push),
    .ro_wr       (ro_wr),
    .ro_row      (ro_row)
  );

  // SCAN
  assign scan_out = '0;

endmodule
