// AHB-Lite slave in the fabric domain with the fabric half of the configuration crossing.
module vdsp_ahb_slave #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,                 // bit 0 tells SEQ from NONSEQ, both taken alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // crossing to the core domain
  output logic        cfg_request,
  output logic        cfg_write,
  output logic [5:0]  cfg_index,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_acknowledge,
  input  logic [31:0] cfg_rdata,
  input  logic        core_reset
);

  localparam logic [31:0] ID_VALUE = {16'h5644, 4'h0, 4'(LANES), 8'h01};

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic core_reset_seen;

  vdsp_sync2 u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (cfg_acknowledge),
    .data_out (acknowledge_seen)
  );

  vdsp_sync2 u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  // ADDRESS PHASE
  logic       transfer;
  logic       aligned;
  logic [9:0] word;
  logic       mapped_core;
  logic       id_access;
  logic       bad_access;

  assign transfer = hsel && htrans[1] && hready;
  assign aligned = hsize == 3'd2 && haddr[1:0] == 2'd0;
  assign word = haddr[11:2];
  assign id_access = word == 10'd0;
  assign mapped_core = word == 10'd1
                    || (word >= 10'd4 && word <= 10'd19)
                    || (word >= 10'd32 && word <= 10'd41);
  assign bad_access = !aligned || !(id_access || mapped_core);

  // DATA PHASE
  // IDLE answers in zero wait states, CORE waits for the crossing, and ERROR is the first
  // of the two error cycles. The request is raised in the data phase, where the write data
  // is valid, and only once the acknowledge of the previous access has been seen low.
  typedef enum logic [1:0] {
    IDLE,
    CORE,
    ERROR
  } state_t;

  state_t     state;
  logic [1:0] reset_checks;

  // The synchronized core-reset flag lags the core by up to three fabric cycles, so an
  // access gets ERROR only if the flag is still high three edges after its address phase
  // or rises while its request is up. An access just after a core reset is then served.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      cfg_request <= 1'b0;
      reset_checks <= '0;
    end else begin
      case (state)
        CORE: begin
          if (cfg_request && acknowledge_seen) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            cfg_request <= 1'b0;
            if (!cfg_write) begin
              hrdata <= cfg_rdata;
            end
          end else if (core_reset_seen && (cfg_request || reset_checks == 2'd2)) begin
            state <= ERROR;
            hresp <= 1'b1;
            cfg_request <= 1'b0;
          end else if (core_reset_seen) begin
            reset_checks <= reset_checks + 2'd1;
          end else if (!cfg_request && !acknowledge_seen) begin
            cfg_request <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
        default: begin
          hresp <= 1'b0;
          if (transfer && bad_access) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer && mapped_core) begin
            state <= CORE;
            hreadyout <= 1'b0;
            reset_checks <= '0;
          end else if (transfer && !hwrite) begin
            hrdata <= ID_VALUE;
          end
        end
      endcase
    end
  end

  // HELD ACCESS
  // Address and direction are taken in the address phase and the write data in the cycle
  // that raises the request, and all stay unchanged until the request falls.
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer) begin
      cfg_write <= hwrite;
      cfg_index <= word[5:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (state == CORE && !cfg_request && !acknowledge_seen) begin
      cfg_wdata <= hwdata;
    end
  end

endmodule
