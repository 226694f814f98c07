// Core-domain configuration registers, counters and the core half of the AHB crossing.
module vdsp_config
  import vdsp_pkg::*;
(
  input  logic                      clk,
  input  logic                      clk_control,
  input  logic                      reset,

  // crossing from the fabric domain, held stable while the request is high
  input  logic                      cfg_request,
  input  logic                      cfg_write,
  input  logic [5:0]                cfg_index,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_acknowledge,
  output logic [31:0]               cfg_rdata,

  // pipeline
  input  logic                      mid_slot,
  input  logic                      issue,
  input  logic                      conflict_stall,
  output logic                      apply_next,

  // registers of other units
  input  logic [SCALARS-1:0][31:0]  scalar,
  output logic                      scalar_write,
  output logic [2:0]                scalar_index,
  output logic [31:0]               scalar_data,
  input  logic                      set_enable,
  input  logic [1:0]                set_generator,
  input  logic [1:0]                set_field,
  input  logic [31:0]               set_data,
  input  logic [3:0][31:0]          ag_base,
  input  logic [3:0][31:0]          ag_stride,
  input  logic [3:0][31:0]          ag_count,
  input  logic [3:0][31:0]          ag_pos,
  output logic                      desc_we,
  output logic [1:0]                desc_gen,
  output logic [1:0]                desc_field,
  output logic [31:0]               desc_wdata,

  // mode
  output logic                      round_en,
  output logic                      sat_en,
  output logic [7:0]                lane_en
);

  // REQUEST
  // After a reset the request must first be seen low, so an access that was cut off by
  // the reset never takes effect later.
  logic request_seen;
  logic armed;
  logic apply;
  logic waiting;

  vdsp_sync2 u_request_sync (
    .clk      (clk),
    .data_in  (cfg_request),
    .data_out (request_seen)
  );

  assign waiting = armed && request_seen && !cfg_acknowledge && !apply;
  assign apply_next = waiting && !mid_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      apply <= 1'b0;
      cfg_acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      apply <= apply_next;
      if (apply) begin
        cfg_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        cfg_acknowledge <= 1'b0;
      end
    end
  end

  // DECODE
  localparam logic [5:0] INDEX_CTRL      = 6'd1;
  localparam logic [5:0] INDEX_BUNDLES   = 6'd40;
  localparam logic [5:0] INDEX_CONFLICTS = 6'd41;

  logic       select_ctrl;
  logic       select_descriptor;
  logic       select_scalar;
  logic       select_bundles;
  logic       select_conflicts;
  logic [1:0] generator;
  logic       write;

  assign generator = cfg_index[3:2] - 2'd1;
  assign select_ctrl = cfg_index == INDEX_CTRL;
  assign select_descriptor = cfg_index >= 6'd4 && cfg_index <= 6'd19;
  assign select_scalar = cfg_index[5:3] == 3'b100;
  assign select_bundles = cfg_index == INDEX_BUNDLES;
  assign select_conflicts = cfg_index == INDEX_CONFLICTS;
  assign write = apply && cfg_write;

  // MODE REGISTER
  always_ff @(posedge clk_control) begin
    if (reset) begin
      round_en <= 1'b1;
      sat_en <= 1'b1;
      lane_en <= 8'hFF;
    end else if (write && select_ctrl) begin
      round_en <= cfg_wdata[0];
      sat_en <= cfg_wdata[1];
      lane_en <= cfg_wdata[15:8];
    end
  end

  // COUNTERS
  logic [31:0] bundles;
  logic [31:0] conflicts;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      bundles <= '0;
      conflicts <= '0;
    end else begin
      if (write && select_bundles) begin
        bundles <= '0;
      end else if (issue) begin
        bundles <= bundles + 32'd1;
      end
      if (write && select_conflicts) begin
        conflicts <= '0;
      end else if (conflict_stall) begin
        conflicts <= conflicts + 32'd1;
      end
    end
  end

  // SCALAR AND DESCRIPTOR WRITES
  // Scalar SET operations write in slots and configuration writes in stall cycles, so
  // the two never share a cycle of the descriptor port.
  assign scalar_write = write && select_scalar;
  assign scalar_index = cfg_index[2:0];
  assign scalar_data = cfg_wdata;

  always_comb begin
    if (set_enable) begin
      desc_we = 1'b1;
      desc_gen = set_generator;
      desc_field = set_field;
      desc_wdata = set_data;
    end else begin
      desc_we = write && select_descriptor && cfg_index[1:0] != 2'd3;
      desc_gen = generator;
      desc_field = cfg_index[1:0];
      desc_wdata = cfg_wdata;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_ctrl) begin
      read_value = {16'd0, lane_en, 6'd0, sat_en, round_en};
    end else if (select_descriptor) begin
      case (cfg_index[1:0])
        2'd0:    read_value = ag_base[generator];
        2'd1:    read_value = ag_stride[generator];
        2'd2:    read_value = ag_count[generator];
        default: read_value = ag_pos[generator];
      endcase
    end else if (select_scalar) begin
      read_value = scalar[cfg_index[2:0]];
    end else if (select_bundles) begin
      read_value = bundles;
    end else if (select_conflicts) begin
      read_value = conflicts;
    end
  end

  always_ff @(posedge clk_control) begin
    if (apply) begin
      cfg_rdata <= read_value;
    end
  end

  descriptor_port_shared : assert property (@(posedge clk) disable iff (reset) !(set_enable && apply));

endmodule
