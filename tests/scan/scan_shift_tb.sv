`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  // SHIFT CLOCK
  // Both clocks run at the shift rate in phase, and scan_in changes on the falling edge.
  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // PORTS
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         rst_n;
  logic         hresetn;
  logic         smp_ready;
  logic         res_valid;
  logic         bnd_ready;
  logic         hreadyout;
  logic         hresp;
  logic [255:0] res_data;
  logic [31:0]  hrdata;

  vdsp_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (clk),
    .hresetn   (hresetn),
    .smp_valid (1'b0),
    .smp_ready (smp_ready),
    .smp_data  (256'd0),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_data  (res_data),
    .bnd_valid (1'b0),
    .bnd_ready (bnd_ready),
    .bnd_data  (128'd0),
    .hsel      (1'b0),
    .haddr     (32'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // EXPECTED CHAINS
  int length[CHAINS];
  int longest;
  int errors[CHAINS];
  bit pattern[CHAINS][];

  initial begin : main
    int flush;
    int shift;
    bit expected;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("SCAN FAIL: no length given for chain %0d", c);
        $finish;
      end
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", c, length[c]);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
      errors[c] = 0;
    end

    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    hresetn = 1'b1;

    // flush every chain with zeros
    flush = longest + 8;
    repeat (flush) @(negedge clk);

    // random pattern; each output must show its input delayed by the chain length, and
    // inverted when the length is odd, because every stage drives its successor from QN
    shift = longest + 256;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[shift];
      foreach (pattern[c][t])
        pattern[c][t] = $urandom % 2;
    end
    for (int t = 0; t < shift; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][t];
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (t + 1 < length[c])
          expected = length[c] % 2;
        else
          expected = pattern[c][t + 1 - length[c]] ^ (length[c] % 2);
        if (scan_out[c] !== expected) begin
          errors[c]++;
          if (errors[c] <= 3)
            $display("chain %0d: shift %0d scan_out %b expected %b", c, t + 1, scan_out[c], expected);
        end
      end
    end

    // result per chain
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0)
        $display("chain %0d: %0d flops, %s, %0d pattern bits out intact", c, length[c],
                 (length[c] % 2) ? "inverting" : "not inverting", shift - length[c] + 1);
      else
        $display("chain %0d: %0d of %0d output bits wrong", c, errors[c], shift);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0) begin
        $display("SCAN FAIL");
        $finish;
      end
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
