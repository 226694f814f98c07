// Operand register file of eight 256-bit rows with three read and two write ports.
module vdsp_register_file
  import vdsp_pkg::*;
#(
  parameter int RF_GROUPS = 4
) (
  input  logic                 clk_control,
  input  logic [RF_GROUPS-1:0] clk_group,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 advance_next,

  // issue stage
  input  logic                 sample_pop,
  input  logic [2:0]           i_smp_row,
  input  logic                 i_rd_wr,
  input  logic [2:0]           i_rd_row,
  input  logic [2:0]           i_mac_brow,
  input  logic [2:0]           i_st2_row,
  input  logic [2:0]           i_st3_row,
  input  logic [1:0]           i_ld0_op,
  input  logic [1:0]           i_ld0_dst,
  input  logic [2:0]           i_ld0_row,
  input  logic [1:0]           i_ld1_op,
  input  logic [1:0]           i_ld1_dst,
  input  logic [2:0]           i_ld1_row,

  // write sources
  input  logic [WORD_BITS-1:0] pop_word,
  input  logic                 xbar_valid0,
  input  logic [1:0]           xbar_dst0,
  input  logic [2:0]           xbar_row0,
  input  logic [WORD_BITS-1:0] xbar_word0,
  input  logic                 xbar_valid1,
  input  logic [1:0]           xbar_dst1,
  input  logic [2:0]           xbar_row1,
  input  logic [WORD_BITS-1:0] xbar_word1,
  input  logic                 ro_wr,
  input  logic [2:0]           ro_row,
  input  logic [WORD_BITS-1:0] ro_word,

  // read ports and root gate enables
  output logic [WORD_BITS-1:0] b_word,
  output logic [WORD_BITS-1:0] st2_word,
  output logic [WORD_BITS-1:0] st3_word,
  output logic [RF_GROUPS-1:0] group_next
);

  localparam int LOAD_STAGES    = 4;
  localparam int READOUT_STAGES = 8;
  localparam int GROUP_ROWS     = RF_ROWS / RF_GROUPS;

  // SAMPLE WRITE STAGE
  logic       pop_pending;
  logic [2:0] pop_row;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      pop_pending <= 1'b0;
    end else if (advance) begin
      pop_pending <= sample_pop;
    end
  end

  always_ff @(posedge clk_control) begin
    if (sample_pop) begin
      pop_row <= i_smp_row;
    end
  end

  // WRITE PORTS
  // Port 0 takes the sample over load path 0, port 1 the readout over load path 1, and
  // port 1 wins when both ports write one row.
  logic       port0_pop;
  logic       port0_load;
  logic       port0_write;
  logic [2:0] port0_row;
  logic       port1_readout;
  logic       port1_load;
  logic       port1_write;
  logic [2:0] port1_row;

  assign port0_pop = advance && pop_pending;
  assign port0_load = advance && xbar_valid0 && xbar_dst0 == DST_ROW;
  assign port0_write = port0_pop || port0_load;
  assign port0_row = port0_pop ? pop_row : xbar_row0;

  assign port1_readout = advance && ro_wr;
  assign port1_load = advance && xbar_valid1 && xbar_dst1 == DST_ROW;
  assign port1_write = port1_readout || port1_load;
  assign port1_row = port1_readout ? ro_row : xbar_row1;

  // ROWS
  logic [RF_ROWS-1:0][WORD_BITS-1:0] row;

  for (genvar r = 0; r < RF_ROWS; r++) begin : g_row
    logic                 port0_hit;
    logic                 port1_hit;
    logic                 row_clock;
    logic [WORD_BITS-1:0] write_word;
    logic [WORD_BITS-1:0] word;

    assign port0_hit = port0_write && port0_row == 3'(r);
    assign port1_hit = port1_write && port1_row == 3'(r);

    always_comb begin
      if (port1_hit) begin
        write_word = port1_readout ? ro_word : xbar_word1;
      end else begin
        write_word = port0_pop ? pop_word : xbar_word0;
      end
    end

    vdsp_clock_gate u_gate (
      .clk_in      (clk_group[r / GROUP_ROWS]),
      .enable      (reset || port0_hit || port1_hit),
      .test_enable (scan_en),
      .clk_out     (row_clock)
    );

    always_ff @(posedge row_clock) begin
      word <= write_word;
    end

    assign row[r] = word;
  end

  // READ PORTS
  assign b_word = row[i_mac_brow];
  assign st2_word = row[i_st2_row];
  assign st3_word = row[i_st3_row];

  // WRITE TRACKING FOR THE ROOT GATES
  // Row writes of the bundles in flight follow the slot timing, so each row group's root
  // gate opens only for a cycle that advances and writes one of its rows.
  logic [LOAD_STAGES:1]    load0_valid;
  logic [LOAD_STAGES:1]    load1_valid;
  logic [READOUT_STAGES:1] readout_valid;
  logic [LOAD_STAGES:1][2:0]    load0_row;
  logic [LOAD_STAGES:1][2:0]    load1_row;
  logic [READOUT_STAGES:1][2:0] readout_row;
  logic                    load0_issue;
  logic                    load1_issue;

  assign load0_issue = i_ld0_op != AG_NONE && i_ld0_dst == DST_ROW;
  assign load1_issue = i_ld1_op != AG_NONE && i_ld1_dst == DST_ROW;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      load0_valid <= '0;
      load1_valid <= '0;
      readout_valid <= '0;
    end else if (advance) begin
      load0_valid <= {load0_valid[LOAD_STAGES-1:1], load0_issue};
      load1_valid <= {load1_valid[LOAD_STAGES-1:1], load1_issue};
      readout_valid <= {readout_valid[READOUT_STAGES-1:1], i_rd_wr};
    end
  end

  always_ff @(posedge clk_control) begin
    if (advance) begin
      load0_row <= {load0_row[LOAD_STAGES-1:1], i_ld0_row};
      load1_row <= {load1_row[LOAD_STAGES-1:1], i_ld1_row};
      readout_row <= {readout_row[READOUT_STAGES-1:1], i_rd_row};
    end
  end

  // Writes in the next cycle, from the stages as they will stand after this edge.
  logic       next_pop;
  logic [2:0] next_pop_row;
  logic       next_load0;
  logic [2:0] next_load0_row;
  logic       next_load1;
  logic [2:0] next_load1_row;
  logic       next_readout;
  logic [2:0] next_readout_row;

  assign next_pop = advance ? sample_pop : pop_pending;
  assign next_pop_row = advance ? i_smp_row : pop_row;
  assign next_load0 = advance ? load0_valid[LOAD_STAGES-1] : load0_valid[LOAD_STAGES];
  assign next_load0_row = advance ? load0_row[LOAD_STAGES-1] : load0_row[LOAD_STAGES];
  assign next_load1 = advance ? load1_valid[LOAD_STAGES-1] : load1_valid[LOAD_STAGES];
  assign next_load1_row = advance ? load1_row[LOAD_STAGES-1] : load1_row[LOAD_STAGES];
  assign next_readout = advance ? readout_valid[READOUT_STAGES-1] : readout_valid[READOUT_STAGES];
  assign next_readout_row = advance ? readout_row[READOUT_STAGES-1] : readout_row[READOUT_STAGES];

  for (genvar g = 0; g < RF_GROUPS; g++) begin : g_group
    logic hit;

    assign hit = (next_pop && 32'(next_pop_row) / GROUP_ROWS == g)
              || (next_load0 && 32'(next_load0_row) / GROUP_ROWS == g)
              || (next_load1 && 32'(next_load1_row) / GROUP_ROWS == g)
              || (next_readout && 32'(next_readout_row) / GROUP_ROWS == g);
    assign group_next[g] = advance_next && hit;
  end

endmodule
