`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    forever #0.476 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.377;
    forever #1.25 hclk = ~hclk;
  end

  // PORTS
  logic         rst_n;
  logic         hresetn;
  logic         smp_valid;
  logic         smp_ready;
  logic [255:0] smp_data;
  logic         res_valid;
  logic         res_ready;
  logic [255:0] res_data;
  logic         bnd_valid;
  logic         bnd_ready;
  logic [127:0] bnd_data;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [15:0]  scan_out;

  vdsp_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .bnd_valid (bnd_valid),
    .bnd_ready (bnd_ready),
    .bnd_data  (bnd_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'b0011),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // CHECKS
  // Every control output must be known from the first edge of its clock that samples its
  // reset low, and stay known through the release and the traffic after it. Outputs are
  // read on the falling edge.
  int errors;
  int words;
  bit core_checked;
  bit fabric_checked;

  initial begin
    errors = 0;
    words = 0;
    core_checked = 1'b0;
    fabric_checked = 1'b0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk)
    if (rst_n === 1'b0)
      core_checked <= 1'b1;

  always @(posedge hclk)
    if (hresetn === 1'b0)
      fabric_checked <= 1'b1;

  always @(negedge clk) begin
    if (res_valid === 1'b1)
      words++;
    if (core_checked && $isunknown({smp_ready, bnd_ready, res_valid, scan_out}))
      report($sformatf("smp_ready %b bnd_ready %b res_valid %b scan_out %b", smp_ready, bnd_ready, res_valid,
                       scan_out));
  end

  always @(negedge hclk) begin
    if (fabric_checked && $isunknown({hreadyout, hresp}))
      report($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
  end

  // AHB ACCESS
  // Inputs change on the falling edge and the outputs are read there, half a cycle from
  // the edges that move them.
  task automatic ahb_access(bit write, logic [31:0] address, logic [31:0] data, output logic [31:0] rdata,
                            output logic response);
    int count;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    count = 0;
    while (hreadyout !== 1'b1 && count < 200) begin
      @(negedge hclk);
      count++;
    end
    rdata = hrdata;
    response = hresp;
    if (count >= 200)
      report($sformatf("AHB access to %h got no response", address));
  endtask

  // SEQUENCE
  initial begin : main
    logic [31:0] rdata;
    logic        response;
    rst_n = 1'b0;
    hresetn = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    res_ready = 1'b1;
    bnd_valid = 1'b0;
    bnd_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;

    #0.1;
    $display("start: smp_ready %b bnd_ready %b res_valid %b hreadyout %b hresp %b", smp_ready, bnd_ready, res_valid,
             hreadyout, hresp);

    // both resets at their minimum lengths, released apart
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge hclk);

    // register traffic
    ahb_access(1'b0, 32'h000, '0, rdata, response);
    $display("ID %h, response %b", rdata, response);
    ahb_access(1'b1, 32'h080, 32'h1234_5678, rdata, response);
    ahb_access(1'b0, 32'h080, '0, rdata, response);
    $display("S0 %h, response %b", rdata, response);
    if (rdata !== 32'h1234_5678)
      report($sformatf("S0 read back as %h", rdata));
    ahb_access(1'b0, 32'h004, '0, rdata, response);
    $display("CTRL %h, response %b", rdata, response);

    // a few bundles, one of them a readout pushed into the result stream
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      bnd_valid = 1'b1;
      bnd_data = (i == 2) ? 128'(1) << 46 : '0;
      while (bnd_ready !== 1'b1)
        @(negedge clk);
    end
    @(negedge clk);
    bnd_valid = 1'b0;
    repeat (40) @(negedge clk);
    $display("result words: %0d", words);
    if (words != 1)
      report($sformatf("%0d result words, expected 1", words));

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("errors: %0d", errors + 1);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
