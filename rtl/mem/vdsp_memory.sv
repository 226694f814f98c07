// Memory unit with the address generators, bank arbitration, banks and load and store paths.
module vdsp_memory
  import vdsp_pkg::*;
(
  input  logic                       clk,
  input  logic [BANKS-1:0]           clk_bank,          // gated clock of each bank
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       issue,
  input  logic                       d_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]               d_bundle,          // only the generator and load fields are used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                 losers,            // losing accesses of the bundle in D
  output logic [BANKS-1:0]           bank_busy_next,
  input  logic [WORD_BITS-1:0]       st2_word,
  input  logic [WORD_BITS-1:0]       st3_word,
  input  logic                       desc_we,
  input  logic [1:0]                 desc_gen,
  input  logic [1:0]                 desc_field,
  input  logic [31:0]                desc_wdata,
  output logic [3:0][31:0]           ag_base,
  output logic [3:0][31:0]           ag_stride,
  output logic [3:0][31:0]           ag_count,
  output logic [3:0][31:0]           ag_pos,
  output logic [WORD_BITS-1:0]       xbar_word0,
  output logic [WORD_BITS-1:0]       xbar_word1,
  output logic [1:0]                 xbar_dst0,
  output logic [1:0]                 xbar_dst1,
  output logic [2:0]                 xbar_row0,
  output logic [2:0]                 xbar_row1,
  output logic                       xbar_valid0,
  output logic                       xbar_valid1
);

  localparam int GENERATORS = 4;
  localparam int LOAD_PATHS = 2;
  localparam int STAGES = 5;                              // issue to crossbar register

  // ADDRESS GENERATORS
  logic [GENERATORS-1:0][ADDR_BITS-1:0] d_address;
  logic [GENERATORS-1:0]                d_active;

  for (genvar g = 0; g < GENERATORS; g++) begin : g_generator
    logic [1:0] op;

    assign op = d_bundle[AG_OP_LSB + 2*g +: 2];
    assign d_active[g] = d_valid && op != AG_NONE;

    vdsp_address_generator u_generator (
      .clk           (clk),
      .rst           (rst),
      .op            (op),
      .issue         (issue),
      .write_enable  (desc_we && desc_gen == 2'(g)),
      .write_field   (desc_field),
      .write_data    (desc_wdata),
      .address       (d_address[g]),
      .base_word     (ag_base[g]),
      .stride_word   (ag_stride[g]),
      .count_word    (ag_count[g]),
      .position_word (ag_pos[g])
    );
  end

  // CONFLICTS IN D
  // The lowest-numbered generator on a bank wins. Losers are numbered in generator
  // order, and loser k is served in the k-th cycle after the winners.
  logic [GENERATORS-1:0]      d_loser;
  logic [GENERATORS-1:0][1:0] d_slot;

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      d_loser[g] = 1'b0;
      for (int h = 0; h < g; h++) begin
        if (d_active[g] && d_active[h] && d_address[g][10:8] == d_address[h][10:8]) begin
          d_loser[g] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    losers = '0;
    for (int g = 0; g < GENERATORS; g++) begin
      d_slot[g] = '0;
      if (d_loser[g]) begin
        losers = losers + 2'd1;
        d_slot[g] = losers;
      end
    end
  end

  // ISSUE STAGE
  logic [GENERATORS-1:0]                issue_valid;
  logic [GENERATORS-1:0][1:0]           issue_slot;
  logic [GENERATORS-1:0][ADDR_BITS-1:0] issue_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      issue_slot <= '0;
    end else if (advance) begin
      issue_valid <= issue ? d_active : '0;
      issue_slot <= d_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue) begin
      issue_address <= d_address;
    end
  end

  // PENDING LOSERS
  // Losers of the bundle in the address stage, served one a cycle in the stall cycles
  // that the issue unit inserts before that bundle's next advance.
  logic [GENERATORS-1:0]                pending_valid;
  logic [GENERATORS-1:0][1:0]           pending_slot;
  logic [GENERATORS-1:0][ADDR_BITS-1:0] pending_address;
  logic [1:0]                           step;             // cycles since the address stage began
  logic [2:0]                           step_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      pending_slot <= '0;
      step <= '0;
    end else if (advance) begin
      for (int g = 0; g < GENERATORS; g++) begin
        pending_valid[g] <= issue_valid[g] && issue_slot[g] != 2'd0;
      end
      pending_slot <= issue_slot;
      step <= '0;
    end else if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  for (genvar g = 0; g < GENERATORS; g++) begin : g_pending
    always_ff @(posedge clk) begin
      if (advance && issue_valid[g] && issue_slot[g] != 2'd0) begin
        pending_address[g] <= issue_address[g];
      end
    end
  end

  assign step_next = {1'b0, step} + 3'd1;

  // A loser still waiting at an advance would be lost, so the issue unit must give
  // the address stage one stall cycle for every loser.
  logic [GENERATORS-1:0] unserved;

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      unserved[g] = pending_valid[g] && pending_slot[g] > step;
    end
  end

  all_losers_served : assert property (@(posedge clk) disable iff (rst) !(advance && unserved != '0));

  // NEXT ACCESS
  // An advance starts the winners of the bundle leaving the issue stage, otherwise the
  // next pending loser goes. Both choices are formed first and the advance selects at the
  // end, since it arrives late from the issue unit.
  logic [GENERATORS-1:0] issue_first;
  logic [GENERATORS-1:0] pending_now;
  logic [GENERATORS-1:0] next_access;

  always_comb begin
    for (int g = 0; g < GENERATORS; g++) begin
      issue_first[g] = issue_valid[g] && issue_slot[g] == 2'd0;
      pending_now[g] = pending_valid[g] && {1'b0, pending_slot[g]} == step_next;
    end
  end

  assign next_access = advance ? issue_first : pending_now;

  // STORE DATA
  logic [WORD_BITS-1:0] store2_word;
  logic [WORD_BITS-1:0] store3_word;
  logic                 store2_load;
  logic                 store3_load;

  assign store2_load = advance && issue_valid[2];
  assign store3_load = advance && issue_valid[3];

  for (genvar s = 0; s < SLICES; s++) begin : g_store_slice
    logic store2_clock;
    logic store3_clock;

    vdsp_clock_gate u_store2_gate (
      .clk_in      (clk),
      .enable      (store2_load),
      .test_enable (scan_en),
      .clk_out     (store2_clock)
    );

    vdsp_clock_gate u_store3_gate (
      .clk_in      (clk),
      .enable      (store3_load),
      .test_enable (scan_en),
      .clk_out     (store3_clock)
    );

    always_ff @(posedge store2_clock) begin
      store2_word[64*s +: 64] <= st2_word[64*s +: 64];
    end

    always_ff @(posedge store3_clock) begin
      store3_word[64*s +: 64] <= st3_word[64*s +: 64];
    end
  end

  // BANKS
  // Each macro is driven straight from registers beside it, so the address cycle
  // carries only the short wire to its pins.
  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [GENERATORS-1:0] issue_pick;
    logic [GENERATORS-1:0] pending_pick;
    logic [GENERATORS-1:0] pick;
    logic [ROW_BITS-1:0]   issue_row;
    logic [ROW_BITS-1:0]   pending_row;
    logic [ROW_BITS-1:0]   row_next;

    always_comb begin
      issue_row = '0;
      pending_row = '0;
      for (int g = 0; g < GENERATORS; g++) begin
        issue_pick[g] = issue_first[g] && issue_address[g][10:8] == 3'(b);
        pending_pick[g] = pending_now[g] && pending_address[g][10:8] == 3'(b);
        issue_row = issue_row | ({ROW_BITS{issue_pick[g]}} & issue_address[g][ROW_BITS-1:0]);
        pending_row = pending_row | ({ROW_BITS{pending_pick[g]}} & pending_address[g][ROW_BITS-1:0]);
      end
    end

    assign pick = advance ? issue_pick : pending_pick;
    assign row_next = advance ? issue_row : pending_row;
    assign bank_busy_next[b] = |pick;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic                enable;
      logic                write;
      logic                from_store3;
      logic [ROW_BITS-1:0] row;

      // The write controls are reset as well, so the write data select is never unknown.
      always_ff @(posedge clk) begin
        if (rst) begin
          enable <= 1'b0;
          write <= 1'b0;
          from_store3 <= 1'b0;
        end else begin
          enable <= bank_busy_next[b];
          if (bank_busy_next[b]) begin
            write <= pick[2] || pick[3];
            from_store3 <= pick[3];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (bank_busy_next[b]) begin
          row <= row_next;
        end
      end

      vdsp_sram u_sram (
        .clk          (clk_bank[b]),
        .enable       (enable),
        .write_enable (write),
        .address      (row),
        .write_data   (from_store3 ? store3_word[64*s +: 64] : store2_word[64*s +: 64]),
        .read_data    (bank_data[b][64*s +: 64])
      );
    end
  end

  // RETURN FLAGS
  // A macro drives its word only in the cycle after the access, so each load path
  // remembers where its access went.
  logic [LOAD_PATHS-1:0]            access;
  logic [LOAD_PATHS-1:0][2:0]       access_bank;
  logic [LOAD_PATHS-1:0]            returning;
  logic [LOAD_PATHS-1:0][BANKS-1:0] return_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= '0;
      returning <= '0;
    end else begin
      access <= next_access[LOAD_PATHS-1:0];
      returning <= access;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LOAD_PATHS; p++) begin
      if (next_access[p]) begin
        access_bank[p] <= advance ? issue_address[p][10:8] : pending_address[p][10:8];
      end
      if (access[p]) begin
        return_select[p] <= BANKS'(1) << access_bank[p];
      end
    end
  end

  // LOAD STAGES
  // Destination fields travel with the bundle, one stage an advance, and the crossbar
  // register takes the head of the buffer when the bundle leaves stage 3.
  logic [STAGES-1:0][LOAD_PATHS-1:0]      stage_valid;
  logic [STAGES-1:0][LOAD_PATHS-1:0][1:0] stage_dst;
  logic [STAGES-1:0][LOAD_PATHS-1:0][2:0] stage_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_dst <= '0;
      stage_row <= '0;
    end else if (advance) begin
      stage_valid[0] <= issue ? d_active[1:0] : '0;
      stage_dst[0][0] <= d_bundle[LD0_DST_LSB +: 2];
      stage_dst[0][1] <= d_bundle[LD1_DST_LSB +: 2];
      stage_row[0][0] <= d_bundle[LD0_ROW_LSB +: 3];
      stage_row[0][1] <= d_bundle[LD1_ROW_LSB +: 3];
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_dst[k] <= stage_dst[k-1];
        stage_row[k] <= stage_row[k-1];
      end
    end
  end

  // LOAD PATHS
  logic [LOAD_PATHS-1:0][WORD_BITS-1:0] crossbar_word;

  for (genvar p = 0; p < LOAD_PATHS; p++) begin : g_load
    vdsp_load_path u_path (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .push          (returning[p]),
      .bank_select   (return_select[p]),
      .bank_data     (bank_data),
      .pop           (advance && stage_valid[3][p]),
      .crossbar_word (crossbar_word[p])
    );
  end

  // CROSSBAR OUTPUTS
  assign xbar_word0 = crossbar_word[0];
  assign xbar_word1 = crossbar_word[1];
  assign xbar_dst0 = stage_dst[4][0];
  assign xbar_dst1 = stage_dst[4][1];
  assign xbar_row0 = stage_row[4][0];
  assign xbar_row1 = stage_row[4][1];
  assign xbar_valid0 = stage_valid[4][0];
  assign xbar_valid1 = stage_valid[4][1];

endmodule
