// Complex multiply-accumulate lane, shared in turn by BEATS logical lanes.
module vdsp_lane
  import vdsp_pkg::*;
#(
  parameter int BEATS = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   live,
  input  logic                   beat,
  // bundle in the issue stage (rel 0)
  input  logic [BEATS-1:0]       issue_start,     // MAC in this logical lane
  input  logic [1:0]             issue_op,
  input  logic                   issue_conj,
  input  logic [1:0]             issue_acc,
  input  logic [1:0]             issue_bsel,
  input  logic [BEATS-1:0][31:0] rf_data,         // operand B from the register file
  // operand loads, end of rel 4
  input  logic [BEATS-1:0]       a_load,
  input  logic [BEATS-1:0][31:0] a_data,
  input  logic [BEATS-1:0]       b_load,
  input  logic [BEATS-1:0][31:0] b_data,
  // readout, accumulator number taken at the edge before the sample slot
  input  logic                   read_next,
  input  logic [1:0]             read_acc_next,
  output logic [BEATS-1:0][79:0] read_value
);

  localparam int INDEX_BITS = (BEATS > 1) ? 3 : 2;
  localparam int ACCUMULATORS = 4 * BEATS;

  logic [31:0]           stage_operand [BEATS];
  logic [31:0]           a_operand [BEATS];
  logic [31:0]           b_operand [BEATS];
  logic [79:0]           accumulator [ACCUMULATORS];
  logic [BEATS-1:0]      mac_start;        // rel 1
  logic                  mac_clear;
  logic                  mac_negate;
  logic                  mac_conj;
  logic [1:0]            mac_acc;
  logic [1:0]            read_acc;
  logic [INDEX_BITS-1:0] current;          // logical lane in this cycle, with the accumulator
  logic [31:0]           multiplier;
  logic [31:0]           multiplicand;
  logic                  start;
  logic [32:0]           real_sum;
  logic [32:0]           real_carry;
  logic [32:0]           imag_sum;
  logic [32:0]           imag_carry;
  logic                  product_valid;    // L1 stage
  logic                  product_clear;
  logic [INDEX_BITS-1:0] product_index;
  logic [32:0]           product_real_sum;
  logic [32:0]           product_real_carry;
  logic [32:0]           product_imag_sum;
  logic [32:0]           product_imag_carry;
  logic [32:0]           product_real;
  logic [32:0]           product_imag;
  logic                  sum_valid;        // L2 stage
  logic                  sum_clear;
  logic [INDEX_BITS-1:0] sum_index;
  logic [32:0]           sum_real;
  logic [32:0]           sum_imag;
  logic                  final_valid;      // stage before the accumulate
  logic                  final_clear;
  logic [INDEX_BITS-1:0] final_index;
  logic [32:0]           final_real;
  logic [32:0]           final_imag;
  logic [79:0]           selected;
  logic [39:0]           base_real;
  logic [39:0]           base_imag;
  logic [79:0]           accumulate;

  // OPERAND REGISTERS
  // The B operand of a MAC is taken at the end of rel 0 from the register
  // file or from an operand register. A load that writes the operand
  // register at the same edge is passed on, since the MAC must see it.
  for (genvar g = 0; g < BEATS; g++) begin : g_operand
    logic [31:0] operand;

    always_comb begin
      case (issue_bsel)
        BSEL_OPERAND_A: operand = a_load[g] ? a_data[g] : a_operand[g];
        BSEL_OPERAND_B: operand = b_load[g] ? b_data[g] : b_operand[g];
        default:        operand = rf_data[g];
      endcase
    end

    vdsp_gated_register #(.WIDTH(32)) u_stage (
      .clk     (clk),
      .enable  (advance & issue_start[g]),
      .scan_en (scan_en),
      .d       (operand),
      .q       (stage_operand[g])
    );

    vdsp_gated_register #(.WIDTH(32)) u_a (
      .clk     (clk),
      .enable  (a_load[g]),
      .scan_en (scan_en),
      .d       (a_data[g]),
      .q       (a_operand[g])
    );

    vdsp_gated_register #(.WIDTH(32)) u_b (
      .clk     (clk),
      .enable  (b_load[g]),
      .scan_en (scan_en),
      .d       (b_data[g]),
      .q       (b_operand[g])
    );
  end

  // MAC CONTROL
  // Each lane keeps its own copy, to keep the fan-out of the multiplier's
  // controls local.
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_start <= '0;
    end else if (advance) begin
      mac_start <= issue_start;
    end
  end

  vdsp_gated_register #(.WIDTH(5)) u_mac (
    .clk     (clk),
    .enable  (advance & (|issue_start)),
    .scan_en (scan_en),
    .d       ({issue_op == MAC_MUL, issue_op == MAC_SUB, issue_conj, issue_acc}),
    .q       ({mac_clear, mac_negate, mac_conj, mac_acc})
  );

  // OPERAND SELECT
  // With two beats a slot, the lane keeps its own two copies of the beat,
  // one for each operand, so that the selects do not wait for a shared
  // signal with a large fan-out. The beat flips in every live cycle.
  if (BEATS > 1) begin : g_shared
    logic multiplier_beat;
    logic multiplicand_beat;

    always_ff @(posedge clk) begin
      if (rst) begin
        multiplier_beat <= 1'b0;
        multiplicand_beat <= 1'b0;
      end else if (live) begin
        multiplier_beat <= ~multiplier_beat;
        multiplicand_beat <= ~multiplicand_beat;
      end
    end

    assert property (@(posedge clk) disable iff (rst) live |-> (multiplier_beat == beat) && (multiplicand_beat == beat));

    assign current = {multiplier_beat, mac_acc};
    assign start = mac_start[multiplier_beat];
    assign multiplier = a_operand[multiplier_beat];
    assign multiplicand = stage_operand[multiplicand_beat];
  end else begin : g_single
    assign current = mac_acc;
    assign start = mac_start[0];
    assign multiplier = a_operand[0];
    assign multiplicand = stage_operand[0];
  end

  // L1: BOOTH ROWS AND COMPRESSION
  vdsp_complex_multiplier u_multiplier (
    .multiplier   (multiplier),
    .multiplicand (multiplicand),
    .conjugate    (mac_conj),
    .negate       (mac_negate),
    .real_sum     (real_sum),
    .real_carry   (real_carry),
    .imag_sum     (imag_sum),
    .imag_carry   (imag_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (live) begin
      product_valid <= start;
    end
  end

  vdsp_gated_register #(.WIDTH(1 + INDEX_BITS + 4 * 33)) u_product (
    .clk     (clk),
    .enable  (live & start),
    .scan_en (scan_en),
    .d       ({mac_clear, current, imag_carry, imag_sum, real_carry, real_sum}),
    .q       ({product_clear, product_index, product_imag_carry, product_imag_sum, product_real_carry, product_real_sum})
  );

  // L2: CARRY-PROPAGATE ADD
  assign product_real = product_real_sum + product_real_carry;
  assign product_imag = product_imag_sum + product_imag_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else if (live) begin
      sum_valid <= product_valid;
    end
  end

  vdsp_gated_register #(.WIDTH(1 + INDEX_BITS + 2 * 33)) u_sum (
    .clk     (clk),
    .enable  (live & product_valid),
    .scan_en (scan_en),
    .d       ({product_clear, product_index, product_imag, product_real}),
    .q       ({sum_clear, sum_index, sum_imag, sum_real})
  );

  // ALIGNMENT STAGE
  // With two beats a slot, the accumulate of both logical lanes is moved
  // one cycle later, so that the readout can sample all of them at the
  // slot's advancing edge.
  if (BEATS > 1) begin : g_align
    always_ff @(posedge clk) begin
      if (rst) begin
        final_valid <= 1'b0;
      end else if (live) begin
        final_valid <= sum_valid;
      end
    end

    vdsp_gated_register #(.WIDTH(1 + INDEX_BITS + 2 * 33)) u_align (
      .clk     (clk),
      .enable  (live & sum_valid),
      .scan_en (scan_en),
      .d       ({sum_clear, sum_index, sum_imag, sum_real}),
      .q       ({final_clear, final_index, final_imag, final_real})
    );
  end else begin : g_direct
    assign final_valid = sum_valid;
    assign final_clear = sum_clear;
    assign final_index = sum_index;
    assign final_real = sum_real;
    assign final_imag = sum_imag;
  end

  // L3: ACCUMULATE
  // A product with a clear (MUL) starts from zero instead of the accumulator.
  assign selected = accumulator[final_index];
  assign base_real = final_clear ? '0 : selected[39:0];
  assign base_imag = final_clear ? '0 : selected[79:40];
  assign accumulate[39:0] = base_real + {{7{final_real[32]}}, final_real};
  assign accumulate[79:40] = base_imag + {{7{final_imag[32]}}, final_imag};

  for (genvar a = 0; a < ACCUMULATORS; a++) begin : g_accumulator
    vdsp_gated_register #(.WIDTH(80)) u_accumulator (
      .clk     (clk),
      .enable  (live & final_valid & (final_index == INDEX_BITS'(a))),
      .scan_en (scan_en),
      .d       (accumulate),
      .q       (accumulator[a])
    );
  end

  // READOUT
  vdsp_gated_register #(.WIDTH(2)) u_read (
    .clk     (clk),
    .enable  (read_next),
    .scan_en (scan_en),
    .d       (read_acc_next),
    .q       (read_acc)
  );

  for (genvar g = 0; g < BEATS; g++) begin : g_read
    assign read_value[g] = accumulator[4 * g + int'(read_acc)];
  end

endmodule
