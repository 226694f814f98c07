`timescale 1ns/1ps

module vdsp_tile_tb;

  import vdsp_tb_pkg::*;

  // CLOCKS
  real  core_period;
  real  fab_period;
  real  fab_phase;
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.952;
    forever #(core_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    fab_period = 2.5;
    if (!$value$plusargs("fab_phase_ns=%f", fab_phase))
      fab_phase = 0.377;
    #(fab_phase);
    forever #(fab_period / 2.0) hclk = ~hclk;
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
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ERRORS AND END OF RUN
  int    error_count;
  string first_error;
  string test_name;
  int    lanes;

  initial begin
    error_count = 0;
    first_error = "";
  end

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", error_count);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 12)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Stop early once the first errors have been printed, so a broken run stays short.
  always @(posedge clk)
    if (error_count >= 40)
      finish_bench();

  // WATCHDOG
  real watchdog_ns;

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 60000.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // CORE SIDE STATE
  typedef struct {
    logic [127:0] bundle;
    int           gap;
  } bundle_entry_t;

  typedef struct {
    logic [255:0] word;
    logic [255:0] alt;
    bit           has_alt;
  } expect_entry_t;

  localparam int SMP_ALWAYS = 0;
  localparam int SMP_RANDOM = 1;
  localparam int SMP_STARVE = 2;

  localparam int RES_ALWAYS  = 0;
  localparam int RES_RANDOM  = 1;
  localparam int RES_PATTERN = 2;
  localparam int RES_HOLD    = 3;

  longint        cycle;
  bit            go;
  bit            go_at_release;
  bit            samples_early;               // offer samples before the first bundle
  bit            garbage;
  bundle_entry_t bundle_queue[$];
  int            bundle_next;
  int            bundle_wait;
  bit            bundle_shown;
  longint        bundle_accept[$];
  int            bundle_random_gap;           // percent chance of a one-cycle gap before a bundle
  logic [255:0]  sample_queue[$];
  int            sample_pop_bundle[$];        // bundle that pops each sample, or -1
  int            sample_next;
  bit            sample_shown;
  int            sample_mode;
  int            sample_percent;
  int            sample_delay;
  expect_entry_t expect_queue[$];
  int            result_count;
  bit            result_check;
  bit            alt_seen;
  longint        result_first_cycle;
  longint        result_last_cycle;
  real           result_first_time;
  real           result_last_time;
  int            result_breaks;               // results not in consecutive cycles
  int            program_mismatches;
  int            res_mode;
  int            res_percent;
  int            res_high;
  int            res_low;
  int            rst_request;
  int            rst_left;
  bit            rst_window;
  int            rst_high_edges;
  int            core_resets_started;
  int            core_resets_done;
  longint        rst_window_start;
  bit            bundle_stall_seen;           // bnd_ready low while a bundle was offered
  int            first_cycle_bundles;         // bundles offered in the first cycle after rst_n rises
  int            first_cycle_samples;

  initial begin
    cycle = 0;
    go = 1'b0;
    go_at_release = 1'b0;
    samples_early = 1'b0;
    garbage = 1'b0;
    bundle_next = 0;
    bundle_wait = -1;
    bundle_shown = 1'b0;
    bundle_random_gap = 0;
    sample_next = 0;
    sample_shown = 1'b0;
    sample_mode = SMP_ALWAYS;
    sample_percent = 100;
    sample_delay = 0;
    result_count = 0;
    result_check = 1'b1;
    alt_seen = 1'b0;
    result_first_cycle = -1;
    result_last_cycle = -1;
    result_first_time = 0.0;
    result_last_time = 0.0;
    result_breaks = 0;
    program_mismatches = 0;
    res_mode = RES_ALWAYS;
    res_percent = 100;
    res_high = 1;
    res_low = 0;
    rst_request = 0;
    rst_left = 0;
    rst_window = 1'b0;
    rst_high_edges = 0;
    core_resets_started = 0;
    core_resets_done = 0;
    rst_window_start = 0;
    bundle_stall_seen = 1'b0;
    first_cycle_bundles = 0;
    first_cycle_samples = 0;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    res_ready = 1'b0;
    bnd_valid = 1'b0;
    bnd_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  function automatic logic [127:0] random_bundle();
    logic [127:0] b;
    b = '0;
    b[31:0] = $urandom;
    b[63:32] = $urandom;
    b[82:64] = $urandom;
    return b;
  endfunction

  function automatic bit sample_allowed(int index, longint now);
    int popper;
    case (sample_mode)
      SMP_RANDOM:
        return ($urandom % 100) < sample_percent;
      SMP_STARVE: begin
        popper = sample_pop_bundle[index];
        if (popper < 0)
          return 1'b1;
        if (popper >= bundle_accept.size())
          return 1'b0;
        return now >= bundle_accept[popper] + sample_delay;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic void check_result(logic [255:0] word, longint now);
    expect_entry_t entry;
    bit main_ok;
    bit alt_ok;
    if (result_count >= expect_queue.size()) begin
      fail($sformatf("result port: unexpected word %0d in cycle %0d: %h", result_count, now, word));
      return;
    end
    entry = expect_queue[result_count];
    main_ok = (word === entry.word);
    alt_ok = entry.has_alt && (word === entry.alt);
    if (!main_ok && !alt_ok) begin
      program_mismatches++;
      if (program_mismatches > 3)
        return;
      fail($sformatf("result word %0d in cycle %0d: expected %h seen %h", result_count, now,
                     entry.word, word));
      if (entry.has_alt)
        $display("      or expected %h", entry.alt);
    end else if (entry.has_alt && entry.word !== entry.alt) begin
      if (alt_ok)
        alt_seen = 1'b1;
      else if (alt_seen)
        fail($sformatf("result word %0d in cycle %0d: old configuration after new one", result_count,
                       now));
    end
  endfunction

  // CORE CLOCK PROCESS
  always @(posedge clk) begin
    longint now;
    bit     bundle_moved;
    bit     sample_moved;
    now = cycle;
    cycle = cycle + 1;

    // reset window: ready outputs low from the edge after the first low sample to the second high one
    if (rst_window) begin
      if (smp_ready !== 1'b0 || bnd_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("core reset: smp_ready %b bnd_ready %b res_valid %b in cycle %0d of the reset window",
                       smp_ready, bnd_ready, res_valid, now - rst_window_start));
      if (rst_n) begin
        rst_high_edges++;
        if (rst_high_edges == 1) begin
          first_cycle_bundles += bnd_valid;
          first_cycle_samples += smp_valid;
        end
        if (rst_high_edges == 2) begin
          rst_window = 1'b0;
          core_resets_done++;
        end
      end else begin
        rst_high_edges = 0;
      end
    end else if (core_resets_done > 0) begin
      if ($isunknown({smp_ready, bnd_ready, res_valid}))
        fail($sformatf("control output unknown after reset: smp_ready %b bnd_ready %b res_valid %b",
                       smp_ready, bnd_ready, res_valid));
    end

    bundle_moved = bnd_valid && bnd_ready;
    sample_moved = smp_valid && smp_ready;

    if (!rst_n && !rst_window) begin
      // first edge that samples the reset low: the senders are reset with the tile
      rst_window = 1'b1;
      rst_high_edges = 0;
      rst_window_start = now;
      core_resets_started++;
      go = 1'b0;
      garbage = 1'b0;
      bundle_queue.delete();
      bundle_accept.delete();
      bundle_next = 0;
      bundle_wait = -1;
      bundle_shown = 1'b0;
      sample_queue.delete();
      sample_pop_bundle.delete();
      sample_next = 0;
      sample_shown = 1'b0;
      expect_queue.delete();
      result_count = 0;
      bnd_valid <= 1'b0;
      smp_valid <= 1'b0;
      bundle_moved = 1'b0;
      sample_moved = 1'b0;
    end

    // transfers at this edge
    if (bundle_moved && go) begin
      bundle_accept.push_back(now);
      bundle_next++;
      bundle_shown = 1'b0;
    end
    if (bnd_valid && !bnd_ready && go && !rst_window)
      bundle_stall_seen = 1'b1;
    if (sample_moved && (go || samples_early)) begin
      sample_next++;
      sample_shown = 1'b0;
    end
    if (res_valid && res_ready) begin
      if (result_check && !garbage && !rst_window) begin
        check_result(res_data, now);
        if (result_count == 0) begin
          result_first_cycle = now;
          result_first_time = $realtime;
        end else if (now != result_last_cycle + 1) begin
          result_breaks++;
        end
        result_last_cycle = now;
        result_last_time = $realtime;
        result_count++;
      end
    end

    // reset pulse
    if (rst_left > 0) begin
      rst_left--;
      if (rst_left == 0) begin
        rst_n <= 1'b1;
        garbage = 1'b0;
        if (go_at_release) begin
          go = 1'b1;
          go_at_release = 1'b0;
        end
      end
    end else if (rst_request > 0) begin
      rst_n <= 1'b0;
      rst_left = rst_request;
      rst_request = 0;
    end

    // bundle port
    if (garbage) begin
      if (!bnd_valid || bundle_moved) begin
        bnd_valid <= ($urandom % 4) != 0;
        bnd_data <= random_bundle();
      end
    end else if (go) begin
      if (!bundle_shown && bundle_next < bundle_queue.size()) begin
        if (bundle_wait < 0) begin
          bundle_wait = bundle_queue[bundle_next].gap;
          if (bundle_random_gap > 0 && ($urandom % 100) < bundle_random_gap)
            bundle_wait = bundle_wait + 1 + ($urandom % 3);
        end
        if (bundle_wait > 0) begin
          bundle_wait--;
          bnd_valid <= 1'b0;
        end else begin
          bnd_valid <= 1'b1;
          bnd_data <= bundle_queue[bundle_next].bundle;
          bundle_shown = 1'b1;
          bundle_wait = -1;
        end
      end else if (!bundle_shown) begin
        bnd_valid <= 1'b0;
      end
    end else if (!go && !bundle_shown) begin
      bnd_valid <= 1'b0;
    end

    // sample port
    if (garbage) begin
      if (!smp_valid || sample_moved) begin
        smp_valid <= ($urandom % 2) != 0;
        smp_data <= random_word();
      end
    end else if (go || samples_early) begin
      if (!sample_shown && sample_next < sample_queue.size() && sample_allowed(sample_next, now + 1)) begin
        smp_valid <= 1'b1;
        smp_data <= sample_queue[sample_next];
        sample_shown = 1'b1;
      end else if (!sample_shown) begin
        smp_valid <= 1'b0;
      end
    end else if (!sample_shown) begin
      smp_valid <= 1'b0;
    end

    // result port
    if (garbage) begin
      res_ready <= ($urandom % 2) != 0;
    end else begin
      case (res_mode)
        RES_RANDOM:  res_ready <= ($urandom % 100) < res_percent;
        RES_PATTERN: res_ready <= ((now + 1) % (res_high + res_low)) < res_high;
        RES_HOLD:    res_ready <= 1'b0;
        default:     res_ready <= 1'b1;
      endcase
    end
  end

  // POWER RULE AT THE MACROS
  // The bank clock gates and chip enables are seen only at the macros, whose models count
  // their clock edges and enables. The counts of an edge are judged at the falling edge after
  // it, when they have settled.
  localparam int MACROS = 32;

  bit [2:0] reset_low;                         // rst_n sampled low at the last edge and the two before
  bit       bundle_taken;                      // a bundle moved at the last edge
  bit       power_started;
  bit       power_idle;                        // workload idle window
  int       quiet_left;                        // -1 from a reset to its first bundle, then edges left
  int       clock_edges_seen;
  int       enabled_edges_seen;
  int       enabled_before;                    // chip enables not low ahead of the last edge

  initial begin
    reset_low = '0;
    bundle_taken = 1'b0;
    power_started = 1'b0;
    power_idle = 1'b0;
    quiet_left = 0;
    clock_edges_seen = 0;
    enabled_edges_seen = 0;
    enabled_before = 0;
  end

  always @(posedge clk) begin
    reset_low = {reset_low[1:0], rst_n !== 1'b1};
    bundle_taken = bnd_valid === 1'b1 && bnd_ready === 1'b1;
  end

  always @(negedge clk) begin
    int  rose;
    int  rose_enabled;
    bit  forced;
    bit  quiet;
    rose = fakeram_activity::clock_edges - clock_edges_seen;
    rose_enabled = fakeram_activity::enabled_edges - enabled_edges_seen;
    clock_edges_seen = fakeram_activity::clock_edges;
    enabled_edges_seen = fakeram_activity::enabled_edges;

    // Root gates are forced open from the edge after the first low sample of rst_n through
    // the first edge after the reset copy is released, and the chip enables are low from the
    // second of those edges.
    forced = reset_low[1] || reset_low[2];

    // A bundle accepted at edge h issues two cycles later at the earliest, so no macro is
    // clocked or enabled from the reset up to edge h + 2.
    quiet = power_idle;
    if (reset_low != '0) begin
      quiet_left = -1;
    end else if (quiet_left == -1) begin
      quiet = 1'b1;
      if (bundle_taken)
        quiet_left = 2;
    end else if (quiet_left > 0) begin
      quiet = 1'b1;
      quiet_left--;
    end

    if (power_started) begin
      if (forced) begin
        if (rose != MACROS)
          fail($sformatf("power rule: %0d of %0d macro clocks rose in the reset window", rose, MACROS));
        if (reset_low[2] && (enabled_before != 0 || rose_enabled != 0))
          fail($sformatf("power rule: %0d chip enables high in the reset window", enabled_before));
      end else begin
        if (rose != rose_enabled)
          fail($sformatf("power rule: %0d macro clocks rose with the chip enable low", rose - rose_enabled));
        if (enabled_before != rose_enabled)
          fail($sformatf("power rule: %0d chip enables high behind a closed bank clock gate",
                         enabled_before - rose_enabled));
        if (quiet && (rose != 0 || enabled_before != 0))
          fail($sformatf("power rule: %0d macro clocks rose and %0d chip enables were high with no bundle issued",
                         rose, enabled_before));
      end
    end else if (reset_low[0]) begin
      power_started = 1'b1;
      if (fakeram_activity::macros != MACROS)
        fail($sformatf("power rule: %0d macro models, expected %0d", fakeram_activity::macros, MACROS));
    end
    enabled_before = fakeram_activity::enabled_now;
  end

  // FABRIC SIDE STATE
  typedef struct {
    int          id;
    bit          other;
    bit          write;
    logic [31:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          waits;
    int          at_left;
    logic [1:0]  trans;
    logic [2:0]  burst;
    logic [3:0]  prot;
  } ahb_request_t;

  localparam int AHB_OKAY  = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORT = 2;
  localparam int AHB_SLOTS = 4096;

  ahb_request_t ahb_queue[$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit           address_active;
  bit           data_active;
  bit           data_abort;
  int           other_wait;
  logic         hready_other;
  logic         select_dut;
  logic         select_other;
  int           ahb_next_id;
  bit           rsp_done[AHB_SLOTS];
  bit           rsp_issued[AHB_SLOTS];
  int           rsp_kind[AHB_SLOTS];
  logic [31:0]  rsp_rdata[AHB_SLOTS];
  longint       fab_cycle;
  int           frst_request;
  int           frst_left;
  bit           fab_in_reset;
  int           fab_resets_done;
  bit           error_first_cycle;
  int           first_cycle_accesses;         // address phases in the first cycle after hresetn
  int           first_cycle_held;             // the same, with hready low from another slave

  assign hready = select_other ? hready_other : (select_dut ? hreadyout : 1'b1);

  initial begin
    address_active = 1'b0;
    data_active = 1'b0;
    data_abort = 1'b0;
    other_wait = 0;
    hready_other = 1'b1;
    select_dut = 1'b0;
    select_other = 1'b0;
    ahb_next_id = 0;
    fab_cycle = 0;
    frst_request = 0;
    frst_left = 0;
    fab_in_reset = 1'b0;
    fab_resets_done = 0;
    error_first_cycle = 1'b0;
    first_cycle_accesses = 0;
    first_cycle_held = 0;
    for (int i = 0; i < AHB_SLOTS; i++) begin
      rsp_done[i] = 1'b0;
      rsp_issued[i] = 1'b0;
      rsp_kind[i] = AHB_OKAY;
      rsp_rdata[i] = '0;
    end
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic void ahb_complete(ahb_request_t request, int kind, logic [31:0] rdata);
    int slot;
    slot = request.id % AHB_SLOTS;
    rsp_kind[slot] = kind;
    rsp_rdata[slot] = rdata;
    rsp_done[slot] = 1'b1;
  endfunction

  // FABRIC CLOCK PROCESS
  always @(posedge hclk) begin
    bit hresetn_next;
    bit ready_now;
    bit dut_data;
    ready_now = hready;
    fab_cycle++;

    // fabric reset pulse
    hresetn_next = hresetn;
    if (frst_left > 0) begin
      frst_left--;
      if (frst_left == 0)
        hresetn_next = 1'b1;
    end else if (frst_request > 0) begin
      hresetn_next = 1'b0;
      frst_left = frst_request;
      frst_request = 0;
    end
    hresetn <= hresetn_next;

    // slave in reset keeps hreadyout high
    if (fab_in_reset && hreadyout !== 1'b1)
      fail("fabric reset: hreadyout low while the slave is in reset");
    if (!hresetn) begin
      fab_in_reset = 1'b1;
    end else if (fab_in_reset) begin
      fab_in_reset = 1'b0;
      fab_resets_done++;
      if (hsel && htrans == 2'b10) begin
        first_cycle_accesses++;
        if (!hready)
          first_cycle_held++;
      end
    end
    if (fab_resets_done > 0 && !fab_in_reset && $isunknown({hreadyout, hresp}))
      fail($sformatf("control output unknown after reset: hreadyout %b hresp %b", hreadyout, hresp));

    // two-cycle ERROR response
    dut_data = data_active && !data_phase.other && hresetn && !data_abort;
    if (dut_data) begin
      if (hresp && !hreadyout) begin
        if (error_first_cycle)
          fail($sformatf("AHB %h: first ERROR cycle repeated", data_phase.addr));
      end else if (hresp && hreadyout) begin
        if (!error_first_cycle)
          fail($sformatf("AHB %h: ERROR completed without its first cycle", data_phase.addr));
      end else if (error_first_cycle) begin
        fail($sformatf("AHB %h: ERROR first cycle not followed by the second", data_phase.addr));
      end
    end
    error_first_cycle = dut_data && hresp === 1'b1 && hreadyout === 1'b0;

    // data phase
    if (data_active) begin
      if (!hresetn && !data_phase.other)
        data_abort = 1'b1;
      if (ready_now) begin
        if (data_phase.other)
          ahb_complete(data_phase, AHB_OKAY, 32'h5100_0000 | data_phase.addr[15:0]);
        else if (data_abort)
          ahb_complete(data_phase, AHB_ABORT, hrdata);
        else
          ahb_complete(data_phase, hresp ? AHB_ERROR : AHB_OKAY, hrdata);
        data_active = 1'b0;
      end else if (data_phase.other) begin
        if (other_wait > 0)
          other_wait--;
        hready_other <= (other_wait == 0);
      end
    end

    // address phase
    if (ready_now) begin
      if (address_active) begin
        if (!address_phase.other && !hresetn) begin
          ahb_complete(address_phase, AHB_ABORT, '0);
        end else begin
          data_phase = address_phase;
          data_active = 1'b1;
          data_abort = 1'b0;
          rsp_issued[data_phase.id % AHB_SLOTS] = 1'b1;
          hwdata <= data_phase.wdata;
          if (data_phase.other) begin
            other_wait = data_phase.waits;
            hready_other <= (data_phase.waits == 0);
          end
        end
        address_active = 1'b0;
      end
      select_dut <= data_active && !data_phase.other;
      select_other <= data_active && data_phase.other;
      if (ahb_queue.size() > 0 && (ahb_queue[0].other || hresetn_next)
          && (ahb_queue[0].at_left < 0 || ahb_queue[0].at_left == frst_left)) begin
        address_phase = ahb_queue.pop_front();
        address_active = 1'b1;
        hsel <= !address_phase.other;
        haddr <= address_phase.addr;
        htrans <= address_phase.trans;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
        hburst <= address_phase.burst;
        hprot <= address_phase.prot;
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
    end else if (address_active && !address_phase.other && !hresetn_next) begin
      // the master is reset with the slave and drops its address phase
      ahb_complete(address_phase, AHB_ABORT, '0);
      address_active = 1'b0;
      hsel <= 1'b0;
      htrans <= 2'b00;
    end
  end

  // AHB MASTER TASKS
  function automatic int ahb_post(bit other, bit write, logic [31:0] addr, logic [2:0] size,
                                  logic [31:0] wdata, int waits, int at_left);
    ahb_request_t request;
    request.id = ahb_next_id;
    request.other = other;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.waits = waits;
    request.at_left = at_left;
    request.trans = 2'b10;
    request.burst = 3'd0;
    request.prot = 4'b0011;
    ahb_next_id++;
    rsp_done[request.id % AHB_SLOTS] = 1'b0;
    rsp_issued[request.id % AHB_SLOTS] = 1'b0;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id, output int kind, output logic [31:0] rdata);
    int slot;
    int count;
    slot = id % AHB_SLOTS;
    count = 0;
    while (!rsp_done[slot] && count < 2000) begin
      @(posedge hclk);
      count++;
    end
    if (!rsp_done[slot]) begin
      fail($sformatf("AHB transfer %0d got no response in 2000 fabric cycles", id));
      kind = AHB_ABORT;
      rdata = '0;
    end else begin
      kind = rsp_kind[slot];
      rdata = rsp_rdata[slot];
    end
  endtask

  task automatic ahb_access(bit write, logic [31:0] addr, logic [2:0] size, logic [31:0] wdata,
                            output int kind, output logic [31:0] rdata);
    int id;
    id = ahb_post(1'b0, write, addr, size, wdata, 0, -1);
    ahb_wait(id, kind, rdata);
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      AHB_OKAY:  return "OKAY";
      AHB_ERROR: return "ERROR";
      default:   return "no response";
    endcase
  endfunction

  task automatic ahb_write(logic [31:0] addr, logic [31:0] data, int expect_kind = AHB_OKAY);
    int kind;
    logic [31:0] rdata;
    ahb_access(1'b1, addr, 3'd2, data, kind, rdata);
    if (kind != expect_kind)
      fail($sformatf("AHB write %h = %h: expected %s seen %s", addr, data, kind_name(expect_kind),
                     kind_name(kind)));
  endtask

  task automatic ahb_read(logic [31:0] addr, output logic [31:0] data, input int expect_kind = AHB_OKAY);
    int kind;
    ahb_access(1'b0, addr, 3'd2, '0, kind, data);
    if (kind != expect_kind)
      fail($sformatf("AHB read %h: expected %s seen %s", addr, kind_name(expect_kind), kind_name(kind)));
  endtask

  task automatic ahb_expect(logic [31:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h expected %h seen %h (mask %h)", what, addr, value, data, mask));
  endtask

  task automatic ahb_idle_wait();
    int count;
    count = 0;
    while ((ahb_queue.size() > 0 || address_active || data_active) && count < 4000) begin
      @(posedge hclk);
      count++;
    end
  endtask

  // RESET CONTROL
  logic [31:0] ctrl_value;                     // CTRL as the core holds it

  initial ctrl_value = CTRL_RESET;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_reset_start(int length);
    rst_request = length;
  endtask

  task automatic core_reset_wait();
    int count;
    count = 0;
    while ((rst_request > 0 || rst_left > 0 || rst_window) && count < 1000) begin
      @(posedge clk);
      count++;
    end
  endtask

  // The fabric side sees the end of a core reset through a synchronizer, and answers ERROR
  // until then, so register accesses wait a few fabric cycles.
  task automatic core_settle();
    fab_cycles(8);
  endtask

  task automatic core_reset(int length = 16);
    core_reset_start(length);
    core_reset_wait();
    core_settle();
    ctrl_value = CTRL_RESET;
  endtask

  task automatic fab_reset_wait();
    int count;
    count = 0;
    while ((frst_request > 0 || frst_left > 0 || fab_in_reset) && count < 1000) begin
      @(posedge hclk);
      count++;
    end
  endtask

  // PROGRAM QUEUES
  function automatic void program_clear();
    bundle_queue.delete();
    bundle_accept.delete();
    bundle_next = 0;
    bundle_wait = -1;
    bundle_shown = 1'b0;
    sample_queue.delete();
    sample_pop_bundle.delete();
    sample_next = 0;
    sample_shown = 1'b0;
    expect_queue.delete();
    result_count = 0;
    alt_seen = 1'b0;
    result_first_cycle = -1;
    result_last_cycle = -1;
    result_breaks = 0;
    program_mismatches = 0;
    bundle_stall_seen = 1'b0;
  endfunction

  function automatic int add_bundle(logic [127:0] bundle, int gap = 0);
    bundle_entry_t entry;
    entry.bundle = bundle;
    entry.gap = gap;
    bundle_queue.push_back(entry);
    return bundle_queue.size() - 1;
  endfunction

  function automatic void add_sample(logic [255:0] word, int popper);
    sample_queue.push_back(word);
    sample_pop_bundle.push_back(popper);
  endfunction

  function automatic void add_expect(logic [255:0] word);
    expect_entry_t entry;
    entry.word = word;
    entry.alt = word;
    entry.has_alt = 1'b0;
    expect_queue.push_back(entry);
  endfunction

  function automatic void add_expect_either(logic [255:0] word, logic [255:0] alt);
    expect_entry_t entry;
    entry.word = word;
    entry.alt = alt;
    entry.has_alt = 1'b1;
    expect_queue.push_back(entry);
  endfunction

  function automatic void add_nops(int count);
    for (int i = 0; i < count; i++)
      void'(add_bundle('0));
  endfunction

  // Wait until every bundle has moved and every expected word has arrived, then look for strays.
  task automatic program_finish(string what, int limit);
    int count;
    count = 0;
    while ((bundle_next < bundle_queue.size() || result_count < expect_queue.size()) && count < limit
           && !rst_window) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit)
      fail($sformatf("%s: stuck after %0d cycles, %0d of %0d bundles and %0d of %0d results moved",
                     what, limit, bundle_next, bundle_queue.size(), result_count, expect_queue.size()));
    core_cycles(24);
    if (program_mismatches > 3)
      fail($sformatf("%s: %0d of %0d result words differ", what, program_mismatches, expect_queue.size()));
    if (result_count != expect_queue.size())
      fail($sformatf("%s: %0d result words seen, %0d expected", what, result_count, expect_queue.size()));
  endtask

  task automatic program_run(string what, int limit = 0);
    if (limit == 0)
      limit = 60 * bundle_queue.size() + 400;
    go = 1'b1;
    program_finish(what, limit);
    go = 1'b0;
    res_mode = RES_ALWAYS;
    sample_mode = SMP_ALWAYS;
    bundle_random_gap = 0;
  endtask

  // DIRECTED PROGRAMS
  // Base address of generator g through the scalar path, in effect two slots later.
  function automatic void prog_setbase(int g, int address, int scratch);
    void'(add_bundle(b_scalar('0, SC_LI, scratch, 0, 0, address)));
    void'(add_bundle(b_scalar('0, SC_SETBASE, g, scratch, 0, 0)));
    void'(add_bundle('0));
  endfunction

  // Fill words into consecutive addresses from the sample stream through store path 2.
  function automatic void prog_fill(int address, logic [255:0] words[$]);
    logic [127:0] b;
    int n;
    int index;
    n = words.size();
    prog_setbase(2, address, 1);
    for (int k = 0; k < n + 2; k++) begin
      b = '0;
      if (k < n)
        b = b_pop(b, k % 4);
      if (k >= 2)
        b = b_store(b, 2, AG_STEP, (k - 2) % 4);
      index = add_bundle(b);
      if (k < n)
        add_sample(words[k], index);
    end
  endfunction

  // Pop one word into a row, readable two slots later.
  function automatic void prog_pop(int row, logic [255:0] word);
    int index;
    index = add_bundle(b_pop('0, row));
    add_sample(word, index);
  endfunction

  // Streaming product: every slot loads a word into operand A and pops a sample, and the
  // lanes multiply the word loaded four slots before by the sample popped two slots before.
  function automatic void prog_stream(int address, logic [255:0] words[$], logic [255:0] samples[$],
                                      bit conj, int shift, int gap_at, int gap_length);
    logic [127:0] b;
    int n;
    int index;
    n = words.size();
    prog_setbase(0, address, 1);
    for (int m = 0; m < n + 5; m++) begin
      b = '0;
      if (m < n)
        b = b_load(b, 0, AG_STEP, DST_A, 0);
      if (m < n + 2)
        b = b_pop(b, m % 4);
      if (m >= 4 && m < n + 4)
        b = b_mac(b, MAC_MUL, 0, BSEL_ELEMENT, (m - 2) % 4, 0, conj);
      if (m >= 5)
        b = b_readout(b, 0, 0, shift, 1'b1, 1'b0, 0);
      index = add_bundle(b, (m == gap_at) ? gap_length : 0);
      if (m < n + 2)
        add_sample(samples[m], index);
    end
    add_nops(9);
    for (int j = 0; j < n; j++)
      add_expect(product_word(words[j], samples[j + 2], conj, shift, ctrl_value[0], ctrl_value[1],
                              ctrl_value[15:8]));
  endfunction

  function automatic void random_words(int count, output logic [255:0] words[$]);
    words.delete();
    for (int i = 0; i < count; i++)
      words.push_back(random_word());
  endfunction

  logic [255:0] stream_words[$];
  logic [255:0] stream_samples[$];
  int           stream_address;

  // Fill the memory for a streaming product and queue the product itself.
  task automatic stream_prepare(int n, int address, bit with_fill);
    random_words(n, stream_words);
    random_words(n + 2, stream_samples);
    stream_address = address;
    if (with_fill)
      prog_fill(address, stream_words);
  endtask

  // COMMON START
  task automatic start_run();
    logic [31:0] id;
    rst_request = 24;
    frst_request = 10;
    core_reset_wait();
    fab_reset_wait();
    core_cycles(4);
    ahb_read(REG_ID, id);
    lanes = id[11:8];
    if (id !== (32'h5644_0001 | (lanes << 8)) || (lanes != 4 && lanes != 8)) begin
      fail($sformatf("ID register %h, expected 5644_0401 or 5644_0801", id));
      lanes = 8;
    end
  endtask

  // CASE FILES
  localparam int CASE_BUNDLES = 16384;
  localparam int CASE_WORDS   = 8192;
  localparam int CASE_CONFIG  = 1024;

  logic [143:0] case_bundles[CASE_BUNDLES];
  logic [255:0] case_samples[CASE_WORDS];
  logic [255:0] case_results[CASE_WORDS];
  logic [63:0]  case_config[CASE_CONFIG];
  logic [31:0]  case_meta[8];

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit case_load(string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    foreach (case_meta[i])
      case_meta[i] = '0;
    if (!file_present({dir, "meta.hex"})) begin
      fail($sformatf("case %s: %smeta.hex missing", name, dir));
      return 1'b0;
    end
    $readmemh({dir, "meta.hex"}, case_meta);
    if (case_meta[0] > CASE_BUNDLES || case_meta[1] > CASE_WORDS || case_meta[2] > CASE_WORDS
        || case_meta[3] > CASE_CONFIG) begin
      fail($sformatf("case %s: meta counts %0d %0d %0d %0d beyond the bench's arrays", name, case_meta[0],
                     case_meta[1], case_meta[2], case_meta[3]));
      return 1'b0;
    end
    if (case_meta[0] > 0) begin
      if (!file_present({dir, "bundles.hex"})) begin
        fail($sformatf("case %s: bundles.hex missing", name));
        return 1'b0;
      end
      $readmemh({dir, "bundles.hex"}, case_bundles);
    end
    if (case_meta[1] > 0) begin
      if (!file_present({dir, "samples.hex"})) begin
        fail($sformatf("case %s: samples.hex missing", name));
        return 1'b0;
      end
      $readmemh({dir, "samples.hex"}, case_samples);
    end
    if (case_meta[2] > 0) begin
      if (!file_present({dir, "results.hex"})) begin
        fail($sformatf("case %s: results.hex missing", name));
        return 1'b0;
      end
      $readmemh({dir, "results.hex"}, case_results);
    end
    if (case_meta[3] > 0) begin
      if (!file_present({dir, "config.hex"})) begin
        fail($sformatf("case %s: config.hex missing", name));
        return 1'b0;
      end
      $readmemh({dir, "config.hex"}, case_config);
    end
    return 1'b1;
  endfunction

  longint case_cycles;

  // One case from a fresh core reset: configuration over the AHB, then bundles, samples and
  // results as the reference model wrote them.
  task automatic case_run(string name, bit perturb, output bit loaded);
    loaded = case_load(name);
    if (!loaded)
      return;
    core_reset_start(16);
    while (!rst_window)
      @(posedge clk);
    program_clear();
    for (int i = 0; i < case_meta[1]; i++)
      add_sample(case_samples[i], -1);
    samples_early = !perturb;
    core_reset_wait();
    core_settle();
    ctrl_value = CTRL_RESET;
    for (int i = 0; i < case_meta[3]; i++) begin
      ahb_write(case_config[i][63:32], case_config[i][31:0]);
      if (case_config[i][11:0] == REG_CTRL[11:0])
        ctrl_value = case_config[i][31:0];
    end
    for (int i = 0; i < case_meta[0]; i++)
      void'(add_bundle(case_bundles[i][127:0], case_bundles[i][143:128]));
    for (int i = 0; i < case_meta[2]; i++)
      add_expect(case_results[i]);
    if (perturb) begin
      bundle_random_gap = 20;
      sample_mode = SMP_RANDOM;
      sample_percent = 60;
      res_mode = RES_RANDOM;
      res_percent = 55;
    end
    program_run({"case ", name});
    samples_early = 1'b0;
    case_cycles = -1;
    if (bundle_accept.size() > 0 && result_last_cycle >= 0)
      case_cycles = result_last_cycle - bundle_accept[0];
    if (!perturb && case_meta[4] != 32'hFFFF_FFFF) begin
      if (lanes == 8 && case_cycles != case_meta[4])
        fail($sformatf("case %s: %0d cycles, reference %0d", name, case_cycles, case_meta[4]));
    end
    $display("case %s: %0d bundles, %0d results, %0d cycles (reference %0d)%s", name, case_meta[0],
             case_meta[2], case_cycles, case_meta[4], perturb ? ", with gaps and backpressure" : "");
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    bit loaded;
    longint span;
    real idle_start;
    logic [31:0] id;
    case_run("mvp", 1'b0, loaded);
    if (!loaded)
      return;
    if (case_meta[2] != 64)
      $display("note: mvp case has %0d results, the figure divides by %0d", case_meta[2], case_meta[2] - 1);
    span = result_last_cycle - result_first_cycle;
    ahb_read(REG_ID, id);
    $display("FIGURE mvp_cycles %0d", (span + case_meta[2] - 2) / (case_meta[2] - 1));
    $display("FIGURE lanes %0d", id[11:8]);
    $display("FIGURE cycles %0d", case_cycles);
    $display("FIGURE load_start_ns %0d", $rtoi(result_first_time));
    $display("FIGURE load_end_ns %0d", $rtoi(result_last_time));

    // idle: clock running, bundle port and both streams quiet
    core_cycles(100);
    idle_start = $realtime;
    power_idle = 1'b1;
    core_cycles(500);
    power_idle = 1'b0;
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start) + 1);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    if (bnd_ready !== 1'b1 || smp_ready !== 1'b1 || res_valid !== 1'b0)
      fail($sformatf("idle window: bnd_ready %b smp_ready %b res_valid %b", bnd_ready, smp_ready, res_valid));
  endtask

  // TEST: KERNELS
  string case_names[$];

  task automatic test_kernels(bit perturb);
    bit loaded;
    string only;
    case_names = '{"mvp", "lsq", "eq", "eq_lanes", "round", "round_r", "round_s", "round_none", "conflict",
                   "conflict_pair", "overwrite", "latency", "latency_gaps", "scalar", "regfile"};
    if ($value$plusargs("case=%s", only)) begin
      case_names.delete();
      case_names.push_back(only);
    end
    foreach (case_names[i])
      case_run(case_names[i], perturb, loaded);
  endtask

  // TEST: LATENCY
  // Loads word 0 into operand A, then word 1 in slot t, and multiplies by one in slot t + k.
  task automatic test_latency();
    logic [255:0] words[$];
    logic [255:0] one_word;
    int first_new;
    int index;
    longint accept_cycle;
    longint offer_cycle;

    random_words(2, words);
    one_word = broadcast(32'h0000_0001);
    program_clear();
    prog_fill(0, words);
    prog_pop(6, one_word);
    add_nops(4);
    program_run("latency set-up");

    first_new = 0;
    for (int k = 1; k <= 6; k++) begin
      program_clear();
      prog_setbase(0, 0, 1);
      void'(add_bundle(b_load('0, 0, AG_STEP, DST_A, 0)));
      add_nops(4);
      void'(add_bundle(b_load('0, 0, AG_STEP, DST_A, 0)));
      add_nops(k - 1);
      void'(add_bundle(b_mac('0, MAC_MUL, 1, BSEL_BROADCAST, 6, 0, 1'b0)));
      void'(add_bundle(b_readout('0, 0, 1, 0, 1'b1, 1'b0, 0)));
      add_nops(9);
      add_expect_either(words[1], words[0]);
      program_run($sformatf("latency k=%0d", k));
      if (expect_queue.size() > 0 && result_count > 0) begin
        if (alt_seen && k >= 4)
          fail($sformatf("vector load: MAC %0d slots after the load saw the old operand", k));
        if (!alt_seen && k <= 3)
          fail($sformatf("vector load: MAC %0d slots after the load saw the new operand", k));
        if (!alt_seen && first_new == 0)
          first_new = k;
      end
    end
    $display("FIGURE vload_latency %0d", first_new);

    // result port: a readout bundle accepted in cycle c is offered in cycle c + 11
    program_clear();
    void'(add_bundle(b_mac('0, MAC_MUL, 2, BSEL_BROADCAST, 6, 0, 1'b0)));
    add_nops(3);
    index = add_bundle(b_readout('0, 0, 2, 0, 1'b1, 1'b0, 0));
    add_nops(9);
    add_expect(words[1]);
    program_run("result port latency");
    if (bundle_accept.size() > index && result_first_cycle >= 0) begin
      accept_cycle = bundle_accept[index];
      offer_cycle = result_first_cycle;
      if (lanes == 8 && offer_cycle - accept_cycle != 11 && !bundle_stall_seen)
        fail($sformatf("readout accepted in cycle %0d offered %0d cycles later, expected 11", accept_cycle,
                       offer_cycle - accept_cycle));
      $display("readout to result port: %0d cycles", offer_cycle - accept_cycle);
    end

    test_pipeline_timing(words, one_word);
  endtask

  // Further rows of the timing table, each checked by a product with a known operand.
  task automatic test_pipeline_timing(logic [255:0] words[$], logic [255:0] one_word);
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [255:0] more[$];
    logic [255:0] ones[$];

    // operand A holds word 1 from the latency sweep; make A = ones for the row checks
    more.delete();
    more.push_back(one_word);
    program_clear();
    prog_fill(16, more);
    random_words(2, more);
    prog_setbase(0, 16, 1);
    void'(add_bundle(b_load('0, 0, AG_STEP, DST_A, 0)));
    add_nops(5);
    program_run("ones into operand A");

    // sample pop: row written at the end of t + 1, read from t + 2
    old_word = more[0];
    new_word = more[1];
    for (int k = 1; k <= 2; k++) begin
      program_clear();
      prog_pop(5, old_word);
      add_nops(2);
      prog_pop(5, new_word);
      add_nops(k - 1);
      void'(add_bundle(b_mac('0, MAC_MUL, 0, BSEL_ELEMENT, 5, 0, 1'b0)));
      void'(add_bundle(b_readout('0, 0, 0, 0, 1'b1, 1'b0, 0)));
      add_nops(9);
      add_expect((k >= 2) ? new_word : old_word);
      program_run($sformatf("sample pop read %0d slots later", k));
    end

    // load into a row through either load path: written at the end of t + 4, read from t + 5
    random_words(2, more);
    program_clear();
    prog_fill(32, more);
    add_nops(2);
    program_run("row load set-up");
    for (int path = 0; path < 2; path++) begin
      for (int k = 4; k <= 5; k++) begin
        program_clear();
        prog_pop(4, more[0]);
        prog_setbase(path, 33, 2);
        void'(add_bundle(b_load('0, path, AG_HOLD, DST_ROW, 4)));
        add_nops(k - 1);
        void'(add_bundle(b_mac('0, MAC_MUL, 0, BSEL_ELEMENT, 4, 0, 1'b0)));
        void'(add_bundle(b_readout('0, 0, 0, 0, 1'b1, 1'b0, 0)));
        add_nops(9);
        add_expect((k >= 5) ? more[1] : more[0]);
        program_run($sformatf("row load on path %0d read %0d slots later", path, k));
      end
    end

    // readout into a row: written at the end of t + 8, read from t + 9
    random_words(2, more);
    for (int k = 8; k <= 9; k++) begin
      program_clear();
      prog_pop(3, more[0]);
      prog_pop(2, more[1]);
      add_nops(1);
      void'(add_bundle(b_mac('0, MAC_MUL, 1, BSEL_ELEMENT, 2, 0, 1'b0)));
      void'(add_bundle(b_readout('0, 0, 1, 0, 1'b0, 1'b1, 3)));
      add_nops(k - 1);
      void'(add_bundle(b_mac('0, MAC_MUL, 0, BSEL_ELEMENT, 3, 0, 1'b0)));
      void'(add_bundle(b_readout('0, 0, 0, 0, 1'b1, 1'b0, 0)));
      add_nops(9);
      add_expect((k >= 9) ? more[1] : more[0]);
      program_run($sformatf("readout row read %0d slots later", k));
    end

    // back-to-back MACs into one accumulator, and a readout that does not see its own MAC
    random_words(3, more);
    for (int e = 0; e < 8; e++) begin
      more[0][32 * e +: 32] = {6'd0, more[0][32 * e + 16 +: 10], 6'd0, more[0][32 * e +: 10]};
      more[1][32 * e +: 32] = {6'd0, more[1][32 * e + 16 +: 10], 6'd0, more[1][32 * e +: 10]};
    end
    program_clear();
    prog_pop(0, more[0]);
    prog_pop(1, more[1]);
    add_nops(1);
    void'(add_bundle(b_mac('0, MAC_MUL, 3, BSEL_ELEMENT, 0, 0, 1'b0)));
    void'(add_bundle(b_mac('0, MAC_MAC, 3, BSEL_ELEMENT, 1, 0, 1'b0)));
    void'(add_bundle(b_readout(b_mac('0, MAC_MSUB, 3, BSEL_ELEMENT, 1, 0, 1'b0), 0, 3, 0, 1'b1, 1'b0, 0)));
    void'(add_bundle(b_readout('0, 0, 3, 0, 1'b1, 1'b0, 0)));
    add_nops(9);
    begin
      logic [255:0] sum;
      for (int e = 0; e < 8; e++) begin
        sum[32 * e +: 16] = more[0][32 * e +: 16] + more[1][32 * e +: 16];
        sum[32 * e + 16 +: 16] = more[0][32 * e + 16 +: 16] + more[1][32 * e + 16 +: 16];
      end
      add_expect(sum);
      add_expect(more[0]);
    end
    program_run("accumulate without a gap");

    // store in slot t, load of slot t + 1 returns the new word
    random_words(2, more);
    program_clear();
    ones.delete();
    ones.push_back(more[0]);
    prog_fill(48, ones);
    prog_pop(7, more[1]);
    prog_setbase(3, 48, 1);
    prog_setbase(0, 48, 2);
    void'(add_bundle(b_store('0, 3, AG_HOLD, 7)));
    void'(add_bundle(b_load('0, 0, AG_HOLD, DST_A, 0)));
    add_nops(3);
    void'(add_bundle(b_mac('0, MAC_MUL, 0, BSEL_BROADCAST, 6, 0, 1'b0)));
    void'(add_bundle(b_readout('0, 0, 0, 0, 1'b1, 1'b0, 0)));
    add_nops(9);
    add_expect(more[1]);
    program_run("store then load in the next slot");

    // scalar results are read by the next bundle
    program_clear();
    void'(add_bundle(b_scalar('0, SC_LI, 3, 0, 0, 16'h7123)));
    void'(add_bundle(b_scalar('0, SC_ADDI, 4, 3, 0, 16'hFFFE)));
    void'(add_bundle(b_scalar('0, SC_ADD, 5, 4, 3, 0)));
    void'(add_bundle(b_scalar('0, SC_SUB, 6, 3, 5, 0)));
    add_nops(4);
    program_run("scalar chain");
    ahb_expect(reg_scalar(3), 32'h0000_7123, '1, "scalar LI");
    ahb_expect(reg_scalar(4), 32'h0000_7121, '1, "scalar ADDI");
    ahb_expect(reg_scalar(5), 32'h0000_E244, '1, "scalar ADD");
    ahb_expect(reg_scalar(6), 32'hFFFF_8EDF, '1, "scalar SUB");

    // SETBASE in slot t is used by the access of slot t + 2, not t + 1
    random_words(3, more);
    program_clear();
    prog_fill(64, more);
    prog_setbase(0, 64, 1);
    void'(add_bundle(b_scalar('0, SC_LI, 2, 0, 0, 66)));
    void'(add_bundle(b_scalar('0, SC_SETBASE, 0, 2, 0, 0)));
    void'(add_bundle(b_load('0, 0, AG_HOLD, DST_A, 0)));
    add_nops(3);
    void'(add_bundle(b_mac('0, MAC_MUL, 0, BSEL_BROADCAST, 6, 0, 1'b0)));
    void'(add_bundle(b_readout(b_load('0, 0, AG_HOLD, DST_A, 0), 0, 0, 0, 1'b1, 1'b0, 0)));
    add_nops(3);
    void'(add_bundle(b_mac('0, MAC_MUL, 0, BSEL_BROADCAST, 6, 0, 1'b0)));
    void'(add_bundle(b_readout('0, 0, 0, 0, 1'b1, 1'b0, 0)));
    add_nops(9);
    add_expect(more[0]);
    add_expect(more[2]);
    program_run("SETBASE two slots ahead");
  endtask

  // TEST: STALLS
  // The streaming product under every kind of stall; the results must not change.
  task automatic stream_check(string what, int gap_at, int gap_length, int smp, int delay, int res,
                              int high, int low);
    program_clear();
    prog_stream(stream_address, stream_words, stream_samples, 1'b0, 14, gap_at, gap_length);
    sample_mode = smp;
    sample_delay = delay;
    sample_percent = 50;
    res_mode = res;
    res_high = high;
    res_low = low;
    res_percent = 50;
    program_run(what);
  endtask

  task automatic test_stalls();
    program_clear();
    stream_prepare(24, 12'h100, 1'b1);
    program_run("stream fill");

    // stalls of 1 to 3 cycles before each bundle of the load window
    for (int at = 1; at <= 9; at++)
      for (int length = 1; length <= 3; length++)
        stream_check($sformatf("bundle gap %0d before slot %0d", length, at), at, length, SMP_ALWAYS,
                     0, RES_ALWAYS, 1, 0);

    // sample starvation: each sample offered only some cycles after its popping bundle
    for (int delay = 0; delay <= 5; delay++)
      stream_check($sformatf("sample starvation %0d", delay), -1, 0, SMP_STARVE, delay, RES_ALWAYS, 1, 0);

    // result backpressure in patterns: every slot stalls once the result buffer is full
    for (int low = 1; low <= 3; low++)
      for (int high = 1; high <= 2; high++)
        stream_check($sformatf("result backpressure %0d high %0d low", high, low), -1, 0, SMP_ALWAYS, 0,
                     RES_PATTERN, high, low);

    // result buffer filled with words in flight, then drained
    program_clear();
    prog_stream(stream_address, stream_words, stream_samples, 1'b0, 14, -1, 0);
    res_mode = RES_HOLD;
    go = 1'b1;
    core_cycles(80);
    if (res_valid !== 1'b1 || !bundle_stall_seen)
      fail($sformatf("result port held: res_valid %b, bundle port stalled %b", res_valid, bundle_stall_seen));
    res_mode = RES_ALWAYS;
    program_finish("result backpressure with words in flight", 1000);
    go = 1'b0;

    // random gaps, starvation and backpressure together
    for (int round = 0; round < 4; round++) begin
      program_clear();
      prog_stream(stream_address, stream_words, stream_samples, round[0], 10 + round, -1, 0);
      bundle_random_gap = 30;
      sample_mode = SMP_RANDOM;
      sample_percent = 40 + 15 * round;
      res_mode = RES_RANDOM;
      res_percent = 70 - 15 * round;
      program_run($sformatf("random stalls %0d", round));
    end

    test_full_rate();
  endtask

  // Full-rate streams: a sample in and a result out every cycle, with no stall.
  task automatic test_full_rate();
    logic [255:0] samples[$];
    logic [255:0] ones[$];
    logic [255:0] one_word;
    logic [127:0] b;
    int index;
    int n;
    n = 40;
    one_word = broadcast(32'h0000_0001);
    random_words(n + 2, samples);
    program_clear();
    ones.push_back(one_word);
    prog_fill(12'h180, ones);
    prog_setbase(0, 12'h180, 1);
    void'(add_bundle(b_load('0, 0, AG_HOLD, DST_A, 0)));
    add_nops(4);
    program_run("full rate set-up");

    program_clear();
    for (int m = 0; m < n + 3; m++) begin
      b = '0;
      if (m < n + 2)
        b = b_pop(b, m % 4);
      if (m >= 2 && m < n + 2)
        b = b_mac(b, MAC_MUL, 1, BSEL_ELEMENT, (m - 2) % 4, 0, 1'b0);
      if (m >= 3)
        b = b_readout(b, 0, 1, 0, 1'b1, 1'b0, 0);
      index = add_bundle(b);
      if (m < n + 2)
        add_sample(samples[m], index);
    end
    add_nops(9);
    for (int j = 0; j < n; j++)
      add_expect(product_word(one_word, samples[j], 1'b0, 0, ctrl_value[0], ctrl_value[1], ctrl_value[15:8]));
    program_run("full-rate streams");
    if (lanes == 8 && (result_breaks != 0 || bundle_stall_seen))
      fail($sformatf("full-rate streams: %0d breaks in the result stream, bundle port stalled %b", result_breaks,
                     bundle_stall_seen));

    // the same with random backpressure
    for (int i = 0; i < n + 2; i++)
      samples[i] = random_word();
    program_clear();
    for (int m = 0; m < n + 3; m++) begin
      b = '0;
      if (m < n + 2)
        b = b_pop(b, m % 4);
      if (m >= 2 && m < n + 2)
        b = b_mac(b, MAC_MUL, 1, BSEL_ELEMENT, (m - 2) % 4, 0, 1'b0);
      if (m >= 3)
        b = b_readout(b, 0, 1, 0, 1'b1, 1'b0, 0);
      index = add_bundle(b);
      if (m < n + 2)
        add_sample(samples[m], index);
    end
    add_nops(9);
    for (int j = 0; j < n; j++)
      add_expect(product_word(one_word, samples[j], 1'b0, 0, ctrl_value[0], ctrl_value[1], ctrl_value[15:8]));
    res_mode = RES_RANDOM;
    res_percent = 60;
    program_run("full-rate streams with backpressure");
  endtask

  // TEST: CONFLICTS
  // Generators 0 and 1 load from one bank, and 2 and 3 store to it, in every bundle.
  task automatic test_conflicts();
    logic [255:0] a_words[$];
    logic [255:0] b_words[$];
    logic [255:0] store_words[$];
    logic [255:0] ones[$];
    logic [255:0] one_word;
    logic [127:0] b;
    int n;
    int bundles;
    n = 6;
    one_word = broadcast(32'h0000_0001);
    random_words(n, a_words);
    random_words(n, b_words);
    random_words(2, store_words);
    program_clear();
    prog_fill(12'h200, a_words);
    prog_fill(12'h240, b_words);
    prog_pop(6, one_word);
    add_nops(2);
    program_run("conflict set-up");

    for (int ways = 2; ways <= 4; ways++) begin
      program_clear();
      prog_setbase(0, 12'h200, 1);
      prog_setbase(1, 12'h240, 2);
      prog_setbase(2, 12'h280 + 8 * ways, 3);
      prog_setbase(3, 12'h2C0 + 8 * ways, 4);
      prog_pop(4, store_words[0]);
      prog_pop(5, store_words[1]);
      add_nops(2);
      program_run("conflict bases");
      ahb_write(REG_CONFLICTS, 0);
      ahb_write(REG_BUNDLES, 0);
      ahb_expect(REG_CONFLICTS, 0, '1, "CONFLICTS after a clearing write");

      program_clear();
      for (int m = 0; m < n + 5; m++) begin
        b = '0;
        if (m < n) begin
          b = b_load(b, 0, AG_STEP, DST_A, 0);
          b = b_load(b, 1, AG_STEP, DST_B, 0);
          if (ways >= 3)
            b = b_store(b, 2, AG_STEP, 4);
          if (ways >= 4)
            b = b_store(b, 3, AG_STEP, 5);
        end
        if (m >= 4 && m < n + 4)
          b = b_mac(b, MAC_MUL, 0, BSEL_OPB, 0, 0, 1'b1);
        if (m >= 5)
          b = b_readout(b, 0, 0, 13, 1'b1, 1'b0, 0);
        void'(add_bundle(b));
      end
      add_nops(9);
      bundles = bundle_queue.size();
      for (int j = 0; j < n; j++)
        add_expect(product_word(a_words[j], b_words[j], 1'b1, 13, ctrl_value[0], ctrl_value[1],
                                ctrl_value[15:8]));
      program_run($sformatf("%0d-way bank conflict", ways));
      ahb_expect(REG_CONFLICTS, (ways - 1) * n, '1, $sformatf("CONFLICTS after %0d-way conflicts", ways));
      ahb_expect(REG_BUNDLES, bundles, '1, "BUNDLES");

      // the stores landed
      if (ways >= 3) begin
        program_clear();
        prog_setbase(0, 12'h280 + 8 * ways, 1);
        for (int m = 0; m < n + 5; m++) begin
          b = '0;
          if (m < n)
            b = b_load(b, 0, AG_STEP, DST_A, 0);
          if (m >= 4 && m < n + 4)
            b = b_mac(b, MAC_MUL, 0, BSEL_BROADCAST, 6, 0, 1'b0);
          if (m >= 5)
            b = b_readout(b, 0, 0, 0, 1'b1, 1'b0, 0);
          void'(add_bundle(b));
        end
        add_nops(9);
        for (int j = 0; j < n; j++)
          add_expect(store_words[0]);
        program_run($sformatf("store path 2 words after %0d-way conflicts", ways));
      end
    end

    // one word: a load and two stores in one bundle
    program_clear();
    ones.delete();
    ones.push_back(a_words[0]);
    prog_fill(12'h3F0, ones);
    prog_pop(4, store_words[0]);
    prog_pop(5, store_words[1]);
    prog_setbase(0, 12'h3F0, 1);
    prog_setbase(2, 12'h3F0, 2);
    prog_setbase(3, 12'h3F0, 3);
    b = b_load('0, 0, AG_HOLD, DST_A, 0);
    b = b_store(b, 2, AG_HOLD, 4);
    b = b_store(b, 3, AG_HOLD, 5);
    void'(add_bundle(b));
    add_nops(3);
    void'(add_bundle(b_mac('0, MAC_MUL, 0, BSEL_BROADCAST, 6, 0, 1'b0)));
    void'(add_bundle(b_readout(b_load('0, 0, AG_HOLD, DST_A, 0), 0, 0, 0, 1'b1, 1'b0, 0)));
    add_nops(3);
    void'(add_bundle(b_mac('0, MAC_MUL, 0, BSEL_BROADCAST, 6, 0, 1'b0)));
    void'(add_bundle(b_readout('0, 0, 0, 0, 1'b1, 1'b0, 0)));
    add_nops(9);
    add_expect(a_words[0]);
    add_expect(store_words[1]);
    program_run("load and two stores on one word");

    test_bank_rows();
  endtask

  task automatic ag_set(int g, int base, int stride0, int count0, int stride1, int count1);
    ahb_write(reg_ag(g, 1), {4'd0, stride1[11:0], 4'd0, stride0[11:0]});
    ahb_write(reg_ag(g, 2), {16'd0, count1[7:0], count0[7:0]});
    ahb_write(reg_ag(g, 0), base);
  endtask

  // Two rows of every bank written through both store paths, each store followed by one to
  // another bank on the same path, then every word read back.
  task automatic test_bank_rows();
    logic [255:0] words[$];
    logic [255:0] stored[2][$];
    logic [127:0] b;
    int bases[2];
    int strides[2];
    int row2;
    int row3;

    random_words(5, words);
    program_clear();
    for (int r = 0; r < 5; r++)
      prog_pop(r, words[r]);
    prog_pop(6, broadcast(32'h0000_0001));
    add_nops(2);
    program_run("bank row words");

    // generator 2 on bank k, generator 3 on bank k + 4, rows 11/36 and 5A/7C of each bank
    bases = '{12'h011, 12'h45A};
    strides = '{12'h025, 12'h022};
    ag_set(2, bases[0], 12'h100, 8, strides[0], 2);
    ag_set(3, bases[1], 12'h100, 8, strides[1], 2);
    program_clear();
    for (int k = 0; k < 16; k++) begin
      row2 = (k % 8 + k / 8) % 5;
      row3 = (k % 8 + 2 * (k / 8) + 1) % 5;
      b = b_store('0, 2, AG_STEP, row2);
      b = b_store(b, 3, AG_STEP, row3);
      void'(add_bundle(b));
      stored[0].push_back(words[row2]);
      stored[1].push_back(words[row3]);
    end
    add_nops(4);
    program_run("two rows in every bank");

    for (int path = 0; path < 2; path++) begin
      ag_set(0, bases[path], 12'h100, 8, strides[path], 2);
      program_clear();
      for (int m = 0; m < 21; m++) begin
        b = '0;
        if (m < 16)
          b = b_load(b, 0, AG_STEP, DST_A, 0);
        if (m >= 4 && m < 20)
          b = b_mac(b, MAC_MUL, 0, BSEL_BROADCAST, 6, 0, 1'b0);
        if (m >= 5)
          b = b_readout(b, 0, 0, 0, 1'b1, 1'b0, 0);
        void'(add_bundle(b));
      end
      add_nops(9);
      foreach (stored[path][k])
        add_expect(stored[path][k]);
      program_run($sformatf("bank rows stored by path %0d read back", path + 2));
    end
  endtask

  // TEST: AHB REGISTERS
  task automatic test_registers();
    logic [31:0] pattern;
    int kind;
    logic [31:0] rdata;
    logic [31:0] errors[$];

    // reset values
    ahb_expect(REG_ID, 32'h5644_0001 | (lanes << 8), '1, "ID reset value");
    ahb_expect(REG_CTRL, CTRL_RESET, '1, "CTRL reset value");
    for (int g = 0; g < 4; g++) begin
      ahb_expect(reg_ag(g, 0), 0, '1, $sformatf("AG%0d_BASE reset value", g));
      ahb_expect(reg_ag(g, 1), 1, '1, $sformatf("AG%0d_STRIDE reset value", g));
      ahb_expect(reg_ag(g, 2), 0, '1, $sformatf("AG%0d_COUNT reset value", g));
      ahb_expect(reg_ag(g, 3), 0, '1, $sformatf("AG%0d_POS reset value", g));
    end
    for (int r = 0; r < 8; r++)
      ahb_expect(reg_scalar(r), 0, '1, $sformatf("S%0d reset value", r));
    ahb_expect(REG_BUNDLES, 0, '1, "BUNDLES reset value");
    ahb_expect(REG_CONFLICTS, 0, '1, "CONFLICTS reset value");

    // writes and readback
    for (int i = 0; i < 3; i++) begin
      pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0000_0000 : $urandom;
      ahb_write(REG_CTRL, pattern);
      ahb_expect(REG_CTRL, pattern, 32'h0000_FF03, "CTRL readback");
      for (int g = 0; g < 4; g++) begin
        ahb_write(reg_ag(g, 1), pattern ^ g);
        ahb_expect(reg_ag(g, 1), pattern ^ g, 32'h0FFF_0FFF, $sformatf("AG%0d_STRIDE readback", g));
        ahb_write(reg_ag(g, 2), ~pattern);
        ahb_expect(reg_ag(g, 2), ~pattern, 32'h0000_FFFF, $sformatf("AG%0d_COUNT readback", g));
        ahb_write(reg_ag(g, 0), pattern + g);
        ahb_expect(reg_ag(g, 0), pattern + g, 32'h0000_07FF, $sformatf("AG%0d_BASE readback", g));
        ahb_expect(reg_ag(g, 3), (pattern + g) & 32'h7FF, '1, $sformatf("AG%0d_POS after a base write", g));
        ahb_write(reg_ag(g, 3), 32'h0123_4567);
        ahb_expect(reg_ag(g, 3), (pattern + g) & 32'h7FF, '1, $sformatf("AG%0d_POS after a write", g));
      end
      for (int r = 0; r < 8; r++) begin
        ahb_write(reg_scalar(r), pattern ^ (32'h1111_1111 * r));
        ahb_expect(reg_scalar(r), pattern ^ (32'h1111_1111 * r), '1, $sformatf("S%0d readback", r));
      end
    end
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, 32'h5644_0001 | (lanes << 8), '1, "ID after a write");

    // upper address bits are ignored
    ahb_write(32'hABC0_0000 | reg_scalar(7), 32'h600D_F00D);
    ahb_expect(reg_scalar(7), 32'h600D_F00D, '1, "S7 written through an alias");
    ahb_expect(32'h1234_5000 | reg_scalar(7), 32'h600D_F00D, '1, "S7 read through an alias");

    // counters count bundles and clear on a write
    core_reset(16);
    program_clear();
    add_nops(37);
    program_run("NOP bundles");
    ahb_expect(REG_BUNDLES, 37, '1, "BUNDLES after 37 NOPs");
    ahb_expect(REG_BUNDLES, 37, '1, "BUNDLES after 37 NOPs, read again");
    program_clear();
    add_nops(1);
    program_run("one more NOP");
    ahb_expect(REG_BUNDLES, 38, '1, "BUNDLES after one more NOP");
    ahb_write(REG_BUNDLES, 32'h1234);
    ahb_expect(REG_BUNDLES, 0, '1, "BUNDLES after a write");

    // ERROR responses
    errors = '{32'h008, 32'h00C, 32'h050, 32'h07C, 32'h0A8, 32'h0AC, 32'h0C0, 32'h100, 32'h7FC, 32'hFFC, 32'h005, 32'h006,
               32'h007, 32'h082, 32'h0A1};
    foreach (errors[i]) begin
      ahb_access(1'b0, errors[i], 3'd2, '0, kind, rdata);
      if (kind != AHB_ERROR)
        fail($sformatf("AHB read of offset %h: expected ERROR seen %s", errors[i], kind_name(kind)));
      ahb_access(1'b1, errors[i], 3'd2, 32'hFFFF_FFFF, kind, rdata);
      if (kind != AHB_ERROR)
        fail($sformatf("AHB write of offset %h: expected ERROR seen %s", errors[i], kind_name(kind)));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b0, REG_CTRL, size[2:0], '0, kind, rdata);
      if (kind != AHB_ERROR)
        fail($sformatf("AHB read with hsize %0d: expected ERROR seen %s", size, kind_name(kind)));
      ahb_access(1'b1, reg_scalar(1), size[2:0], 32'hDEAD_BEEF, kind, rdata);
      if (kind != AHB_ERROR)
        fail($sformatf("AHB write with hsize %0d: expected ERROR seen %s", size, kind_name(kind)));
      ahb_access(1'b0, REG_ID, size[2:0], '0, kind, rdata);
      if (kind != AHB_ERROR)
        fail($sformatf("AHB ID read with hsize %0d: expected ERROR seen %s", size, kind_name(kind)));
    end
    ahb_expect(REG_CTRL, CTRL_RESET, '1, "CTRL after refused writes");
    ahb_expect(reg_scalar(1), 0, '1, "S1 after refused writes");

    test_generator_walk();
    test_pipelined_ahb();
    test_transfer_kinds();
    test_ahb_during_traffic();
    test_modes();
  endtask

  // GENERATOR POSITIONS
  typedef struct {
    int base;
    int stride0;
    int stride1;
    int count0;
    int count1;
    int address;
    int row_start;
    int i;
    int j;
  } walk_t;

  function automatic walk_t walk_advance(walk_t w);
    int last0;
    int last1;
    last0 = (w.count0 == 0) ? 255 : w.count0 - 1;
    last1 = (w.count1 == 0) ? 255 : w.count1 - 1;
    if (w.i < last0) begin
      w.i++;
      w.address = (w.address + w.stride0) & 32'h7FF;
    end else if (w.j < last1) begin
      w.i = 0;
      w.j++;
      w.row_start = (w.row_start + w.stride1) & 32'h7FF;
      w.address = w.row_start;
    end else begin
      w.i = 0;
      w.j = 0;
      w.address = w.base;
      w.row_start = w.base;
    end
    return w;
  endfunction

  function automatic walk_t walk_restart(walk_t w);
    w.address = w.base;
    w.row_start = w.base;
    w.i = 0;
    w.j = 0;
    return w;
  endfunction

  // Every generator walks its pattern under random STEP, START and HOLD operations, and
  // AGg_POS is compared with the pattern after each burst of bundles.
  task automatic test_generator_walk();
    walk_t walk[4];
    logic [127:0] b;
    int op;
    int length;
    int counts[4][2];

    // one long row, single-word rows under START, short rows with many wraps, random
    counts = '{'{0, 0}, '{1, 3}, '{3, 4}, '{0, 0}};
    for (int round = 0; round < 4; round++) begin
      for (int g = 0; g < 4; g++) begin
        walk[g].base = $urandom % 2048;
        walk[g].stride0 = $urandom % 4096;
        walk[g].stride1 = $urandom % 4096;
        walk[g].count0 = (round == 3) ? 1 + $urandom % 70 : counts[round][0];
        walk[g].count1 = (round == 3) ? 1 + $urandom % 4 : counts[round][1];
        walk[g] = walk_restart(walk[g]);
        ag_set(g, walk[g].base, walk[g].stride0, walk[g].count0, walk[g].stride1, walk[g].count1);
      end
      for (int burst = 0; burst < 5; burst++) begin
        program_clear();
        length = (round == 0) ? 70 + 20 * burst : 1 + $urandom % 40;
        for (int m = 0; m < length; m++) begin
          b = '0;
          for (int g = 0; g < 4; g++) begin
            op = $urandom % 8;
            if (round == 0 || op >= 4)
              op = AG_STEP;
            else if (round == 1 && m == 0)
              op = AG_START;
            if (g < 2)
              b = b_load(b, g, op, (g == 0) ? DST_A : DST_B, 0);
            else
              b = b_store(b, g, op, $urandom % 8);
            if (op == AG_START)
              walk[g] = walk_restart(walk[g]);
            if (op == AG_STEP || op == AG_START)
              walk[g] = walk_advance(walk[g]);
          end
          void'(add_bundle(b));
        end
        add_nops(4);
        program_run($sformatf("generator walk %0d.%0d", round, burst));
        for (int g = 0; g < 4; g++)
          ahb_expect(reg_ag(g, 3), {walk[g].j[7:0], walk[g].i[7:0], 5'd0, walk[g].address[10:0]}, '1,
                     $sformatf("AG%0d_POS in walk %0d.%0d", g, round, burst));
      end
    end
    for (int g = 0; g < 4; g++)
      ag_set(g, 0, 1, 0, 0, 0);
  endtask

  // Back-to-back transfers, with another slave's wait states holding hready low.
  task automatic test_pipelined_ahb();
    int ids[$];
    int kind;
    logic [31:0] rdata;
    logic [31:0] values[8];
    for (int r = 0; r < 8; r++)
      values[r] = $urandom;
    for (int r = 0; r < 8; r++) begin
      ids.push_back(ahb_post(1'b1, 1'b1, 32'h4000_0000 | (r * 4), 3'd2, $urandom, r % 4, -1));
      ids.push_back(ahb_post(1'b0, 1'b1, reg_scalar(r), 3'd2, values[r], 0, -1));
    end
    for (int r = 0; r < 8; r++) begin
      ids.push_back(ahb_post(1'b0, 1'b0, reg_scalar(r), 3'd2, 0, 0, -1));
      ids.push_back(ahb_post(1'b1, 1'b0, 32'h4000_0000, 3'd2, 0, 3 - r % 4, -1));
      ids.push_back(ahb_post(1'b0, 1'b0, REG_ID, 3'd2, 0, 0, -1));
    end
    for (int i = 0; i < ids.size(); i++) begin
      ahb_wait(ids[i], kind, rdata);
      if (kind != AHB_OKAY)
        fail($sformatf("pipelined AHB transfer %0d: %s", i, kind_name(kind)));
      if (i >= 16 && (i - 16) % 3 == 0 && rdata !== values[(i - 16) / 3])
        fail($sformatf("pipelined AHB read of S%0d: expected %h seen %h", (i - 16) / 3, values[(i - 16) / 3],
                       rdata));
      if (i >= 16 && (i - 16) % 3 == 2 && rdata !== (32'h5644_0001 | (lanes << 8)))
        fail($sformatf("pipelined AHB read of ID: seen %h", rdata));
    end
  endtask

  // Burst and protection codes are ignored, and an IDLE transfer with hsel high does nothing.
  task automatic test_transfer_kinds();
    int ids[$];
    int kind;
    logic [31:0] rdata;
    logic [31:0] values[4];
    for (int i = 0; i < 4; i++) begin
      values[i] = $urandom;
      ids.push_back(ahb_post(1'b0, 1'b1, reg_scalar(i), 3'd2, values[i], 0, -1));
      ahb_queue[$].trans = (i == 0) ? 2'b10 : 2'b11;
      ahb_queue[$].burst = 3'd3;
      ahb_queue[$].prot = $urandom;
    end
    for (int i = 0; i < 4; i++) begin
      ids.push_back(ahb_post(1'b0, 1'b0, reg_scalar(i), 3'd2, 0, 0, -1));
      ahb_queue[$].trans = (i == 0) ? 2'b10 : 2'b11;
      ahb_queue[$].burst = 3'd1;
      ahb_queue[$].prot = $urandom;
    end
    ids.push_back(ahb_post(1'b0, 1'b1, reg_scalar(0), 3'd2, 32'hBAD0_0000, 0, -1));
    ahb_queue[$].trans = 2'b00;
    foreach (ids[i]) begin
      ahb_wait(ids[i], kind, rdata);
      if (kind != AHB_OKAY)
        fail($sformatf("burst transfer %0d: %s", i, kind_name(kind)));
      if (i >= 4 && i < 8 && rdata !== values[i - 4])
        fail($sformatf("burst read of S%0d: expected %h seen %h", i - 4, values[i - 4], rdata));
    end
    ahb_expect(reg_scalar(0), values[0], '1, "S0 after an IDLE transfer with hsel high");
  endtask

  // Register traffic that leaves the results alone, during a streaming product.
  task automatic test_ahb_during_traffic();
    int ids[$];
    int kind;
    logic [31:0] rdata;
    logic [255:0] alt;

    core_reset(16);
    program_clear();
    stream_prepare(40, 12'h400, 1'b1);
    program_run("stream fill for AHB traffic");

    program_clear();
    prog_stream(stream_address, stream_words, stream_samples, 1'b0, 15, -1, 0);
    go = 1'b1;
    for (int i = 0; i < 6; i++) begin
      ids.push_back(ahb_post(1'b0, 1'b1, REG_CTRL, 3'd2, CTRL_RESET, 0, -1));
      ids.push_back(ahb_post(1'b0, 1'b1, reg_scalar(7), 3'd2, 32'h100 * i, 0, -1));
      ids.push_back(ahb_post(1'b0, 1'b1, reg_ag(3, 1), 3'd2, 32'h0003_0002 + i, 0, -1));
      ids.push_back(ahb_post(1'b0, 1'b0, reg_ag(0, 3), 3'd2, 0, 0, -1));
      ids.push_back(ahb_post(1'b0, 1'b0, REG_BUNDLES, 3'd2, 0, 0, -1));
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i], kind, rdata);
      if (kind != AHB_OKAY)
        fail($sformatf("AHB transfer %0d during traffic: %s", i, kind_name(kind)));
    end
    program_finish("streaming product with AHB traffic", 2000);
    go = 1'b0;
    ahb_expect(reg_scalar(7), 32'h500, '1, "S7 after writes during traffic");

    // a mode change during traffic: each word has the old or the new mode, never back again
    program_clear();
    prog_stream(stream_address, stream_words, stream_samples, 1'b0, 13, -1, 0);
    ctrl_value = 32'h0000_FF01;
    for (int j = 0; j < stream_words.size(); j++) begin
      alt = product_word(stream_words[j], stream_samples[j + 2], 1'b0, 13, 1'b1, 1'b0, 8'hFF);
      expect_queue[j].alt = alt;
      expect_queue[j].has_alt = 1'b1;
    end
    go = 1'b1;
    core_cycles(4);
    ahb_write(REG_CTRL, ctrl_value);
    program_finish("saturation switched off during traffic", 2000);
    go = 1'b0;
    if (!alt_seen)
      fail("CTRL write during traffic: no result word with the new mode");
    ahb_write(REG_CTRL, CTRL_RESET);
    ctrl_value = CTRL_RESET;
  endtask

  // Modes in use: lanes switched off, no rounding, no saturation.
  task automatic test_modes();
    logic [31:0] modes[3];
    modes = '{32'h0000_5A03, 32'h0000_C300, 32'h0000_FF02};
    foreach (modes[i]) begin
      ahb_write(REG_CTRL, modes[i]);
      ctrl_value = modes[i];
      program_clear();
      prog_stream(stream_address, stream_words, stream_samples, i[0], 12 + i, -1, 0);
      program_run($sformatf("stream with CTRL %h", modes[i]));
    end
    ahb_write(REG_CTRL, CTRL_RESET);
    ctrl_value = CTRL_RESET;
  endtask

  // TEST: RESETS
  // Random traffic on every port before a reset.
  task automatic garbage_start();
    garbage = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(ahb_post($urandom % 2, $urandom % 2, (($urandom % 48) * 4) | ($urandom % 8 == 0 ? 2 : 0),
                     ($urandom % 6 == 0) ? 3'd1 : 3'd2, $urandom, $urandom % 3, -1));
  endtask

  // After a core reset the program in the queues starts in the first cycle after the reset.
  task automatic arm_after_reset(bit present_in_reset);
    while (!rst_window)
      @(posedge clk);
    program_clear();
    stream_prepare(8, 12'h500 + ($urandom % 32) * 8, 1'b1);
    prog_stream(stream_address, stream_words, stream_samples, 1'b0, 14, -1, 0);
    if (present_in_reset)
      go = 1'b1;
    else
      go_at_release = 1'b1;
  endtask

  task automatic expect_core_reset_state(string what);
    ahb_expect(REG_CTRL, CTRL_RESET, '1, {what, ": CTRL"});
    ahb_expect(reg_scalar(2), 0, '1, {what, ": S2"});
    ahb_expect(reg_ag(1, 1), 1, '1, {what, ": AG1_STRIDE"});
    ahb_expect(REG_CONFLICTS, 0, '1, {what, ": CONFLICTS"});
  endtask

  task automatic test_resets();
    int kind;
    logic [31:0] rdata;
    int id;
    int wait_cycles;

    // core reset alone in mid-traffic, from random traffic, with a bundle in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      ahb_write(reg_scalar(2), 32'hCAFE_0000 + round);
      ahb_write(REG_CTRL, 32'h0000_0F01);
      garbage_start();
      core_cycles(20 + $urandom % 40);
      ahb_idle_wait();
      core_reset_start(16);
      arm_after_reset(round == 1);

      // a core register access during the core reset gets ERROR, ID still answers
      core_cycles(3);
      id = ahb_post(1'b0, 1'b1, REG_CTRL, 3'd2, 32'h0000_0001, 0, -1);
      ahb_wait(id, kind, rdata);
      if (kind != AHB_ERROR)
        fail($sformatf("AHB write of CTRL during core reset: %s", kind_name(kind)));
      if (rst_window) begin
        id = ahb_post(1'b0, 1'b0, REG_ID, 3'd2, 0, 0, -1);
        ahb_wait(id, kind, rdata);
        if (kind != AHB_OKAY || rdata !== (32'h5644_0001 | (lanes << 8)))
          fail($sformatf("ID read during core reset: %s %h", kind_name(kind), rdata));
      end
      core_reset_wait();
      ctrl_value = CTRL_RESET;
      program_finish($sformatf("stream after core reset %0d", round), 2000);
      core_settle();
      go = 1'b0;
      expect_core_reset_state("after core reset");
    end

    // a write in the first fabric cycle after the core reset ends: ERROR, or OKAY and taken
    for (int round = 0; round < 4; round++) begin
      core_reset_start(16);
      while (!rst_window)
        @(posedge clk);
      while (rst_left > 0)
        @(posedge clk);
      fab_cycles(round / 2);
      id = ahb_post(1'b0, 1'b1, reg_scalar(3), 3'd2, 32'h5EED_0000 + round, 0, -1);
      ahb_wait(id, kind, rdata);
      core_reset_wait();
      core_settle();
      if (kind == AHB_OKAY)
        ahb_expect(reg_scalar(3), 32'h5EED_0000 + round, '1, "write just after core reset answered OKAY");
      else
        ahb_expect(reg_scalar(3), 0, '1, "write just after core reset answered ERROR");
    end
    ctrl_value = CTRL_RESET;

    // how long core registers answer ERROR after the core reset ends
    core_reset_start(16);
    while (!rst_window)
      @(posedge clk);
    while (rst_left > 0)
      @(posedge clk);
    wait_cycles = 0;
    do begin
      id = ahb_post(1'b0, 1'b0, reg_scalar(0), 3'd2, 0, 0, -1);
      ahb_wait(id, kind, rdata);
      wait_cycles++;
    end while (kind != AHB_OKAY && wait_cycles < 40);
    $display("core registers answer ERROR for %0d reads after rst_n rises", wait_cycles - 1);
    if (kind != AHB_OKAY)
      fail("core registers still answer ERROR long after the core reset");
    core_reset_wait();

    // fabric reset alone in mid-traffic: configuration and results unchanged
    for (int round = 0; round < 3; round++) begin
      ctrl_value = (round == 1) ? 32'h0000_A501 : 32'h0000_FF02;
      ahb_write(REG_CTRL, ctrl_value);
      ahb_write(reg_scalar(5), 32'hF00D_0000 + round);
      program_clear();
      stream_prepare(16, 12'h600, 1'b1);
      prog_stream(stream_address, stream_words, stream_samples, 1'b0, 14, -1, 0);
      go = 1'b1;
      core_cycles(10 + $urandom % 30);
      frst_request = 8;
      if (round == 2) begin
        // a core register access in flight when the fabric reset falls
        void'(ahb_post(1'b0, 1'b0, REG_CTRL, 3'd2, 0, 0, -1));
      end
      fab_reset_wait();
      ahb_expect(REG_CTRL, ctrl_value, '1, "CTRL after fabric reset");
      ahb_expect(reg_scalar(5), 32'hF00D_0000 + round, '1, "S5 after fabric reset");
      program_finish($sformatf("stream across fabric reset %0d", round), 3000);
      go = 1'b0;

      // the mode is still in use
      program_clear();
      prog_stream(stream_address, stream_words, stream_samples, 1'b1, 12, -1, 0);
      program_run("stream in the mode kept over the fabric reset");
    end
    ahb_write(REG_CTRL, CTRL_RESET);
    ctrl_value = CTRL_RESET;

    // both resets together, in either order, from random traffic
    for (int round = 0; round < 4; round++) begin
      garbage_start();
      core_cycles(15 + $urandom % 30);
      if (round % 2 == 0) begin
        core_reset_start(16);
        core_cycles($urandom % 12);
        frst_request = 8;
      end else begin
        frst_request = 8;
        core_cycles($urandom % 12);
        core_reset_start(16);
      end
      arm_after_reset(round == 3);
      fab_reset_wait();
      core_reset_wait();
      ctrl_value = CTRL_RESET;
      program_finish($sformatf("stream after both resets %0d", round), 2000);
      core_settle();
      go = 1'b0;
      ahb_idle_wait();
      expect_core_reset_state("after both resets");
      ahb_write(reg_scalar(6), 32'h0BAD_CAFE + round);
      ahb_expect(reg_scalar(6), 32'h0BAD_CAFE + round, '1, "S6 after both resets");
    end
    $display("core resets with a bundle offered in the first cycle after them: %0d, with a sample: %0d",
             first_cycle_bundles, first_cycle_samples);
    if (first_cycle_bundles < 7 || first_cycle_samples < 7)
      fail("reset test: too few transfers offered in the first cycle after the core reset");
  endtask

  // TEST: CROSSING
  // Resets started in each cycle of a core register access, and the first access after them.
  task automatic test_crossing();
    int kind;
    logic [31:0] rdata;
    int id;
    int next_id;
    int wait_kind;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;

    // core reset swept over a write and over a read
    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset < 24; offset++) begin
        ahb_write(REG_CTRL, 32'h0000_3C01);
        id = ahb_post(1'b0, write, write ? reg_scalar(0) : REG_CTRL, 3'd2, 32'hA000_0000 + offset, 0, -1);
        while (!rsp_issued[id % AHB_SLOTS])
          @(posedge hclk);
        @(posedge clk);
        core_cycles(offset);
        core_reset_start(16);
        ahb_wait(id, kind, rdata);
        if (kind == AHB_ABORT)
          fail($sformatf("core reset %0d cycles into an access: no response", offset));
        if (!write && kind == AHB_OKAY && rdata !== 32'h0000_3C01)
          fail($sformatf("core reset %0d cycles into a CTRL read: OKAY with %h", offset, rdata));
        core_reset_wait();
        core_settle();
        ctrl_value = CTRL_RESET;
        ahb_expect(reg_scalar(0), 0, '1, $sformatf("S0 after a core reset %0d cycles into the access", offset));
        ahb_expect(REG_CTRL, CTRL_RESET, '1, "CTRL after the core reset");
        new_value = $urandom;
        ahb_write(reg_scalar(1), new_value);
        ahb_expect(reg_scalar(1), new_value, '1, $sformatf("S1 written after a core reset at offset %0d", offset));
      end
    end

    // fabric reset swept over a write and over a read; the next access is in the first cycle after it
    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset < 10; offset++) begin
        old_value = $urandom;
        new_value = $urandom;
        ahb_write(reg_scalar(2), old_value);
        ahb_write(reg_scalar(3), new_value ^ 32'hFFFF);
        id = ahb_post(1'b0, write, reg_scalar(2), 3'd2, new_value, 0, -1);
        while (!rsp_issued[id % AHB_SLOTS])
          @(posedge hclk);
        fab_cycles(offset);
        frst_request = 8;
        // another slave holds hready low in the first cycle after the reset on odd offsets
        if (offset % 2 == 1)
          void'(ahb_post(1'b1, 1'b0, 32'h4000_0010, 3'd2, 0, 1 + offset % 3, 1));
        next_id = ahb_post(1'b0, write, reg_scalar(3), 3'd2, new_value, 0, 0);
        ahb_wait(id, kind, rdata);
        ahb_wait(next_id, wait_kind, seen);
        if (wait_kind != AHB_OKAY)
          fail($sformatf("first access after a fabric reset at offset %0d: %s", offset, kind_name(wait_kind)));
        if (!write && wait_kind == AHB_OKAY && seen !== (new_value ^ 32'hFFFF))
          fail($sformatf("first read after a fabric reset at offset %0d: expected %h seen %h (stale data?)",
                         offset, new_value ^ 32'hFFFF, seen));
        if (!write && kind == AHB_OKAY && rdata !== old_value)
          fail($sformatf("read cut by a fabric reset at offset %0d: OKAY with %h, expected %h", offset, rdata,
                         old_value));
        ahb_read(reg_scalar(2), seen);
        if (write && kind == AHB_OKAY && seen !== new_value)
          fail($sformatf("write answered OKAY before a fabric reset at offset %0d did not land", offset));
        if (seen !== old_value && seen !== (write ? new_value : old_value))
          fail($sformatf("S2 after a fabric reset at offset %0d: %h, expected %h or %h", offset, seen, old_value,
                         new_value));
        ahb_expect(reg_scalar(2), seen, '1, "S2 stable after the fabric reset");
        ahb_expect(reg_scalar(3), write ? new_value : (new_value ^ 32'hFFFF), '1,
                   $sformatf("S3 accessed in the first cycle after a fabric reset at offset %0d", offset));
      end
    end

    $display("address phases in the first cycle after hresetn: %0d, %0d of them with hready low", first_cycle_accesses,
             first_cycle_held);
    if (first_cycle_accesses < 10 || first_cycle_held < 5)
      fail("fabric reset sweep: too few accesses in the first cycle after hresetn");

    // both resets overlapping an access, in either order
    for (int offset = 0; offset < 12; offset++) begin
      id = ahb_post(1'b0, 1'b1, reg_scalar(4), 3'd2, 32'h7777_0000 + offset, 0, -1);
      while (!rsp_issued[id % AHB_SLOTS])
        @(posedge hclk);
      if (offset % 2 == 0) begin
        core_cycles(offset);
        core_reset_start(16);
        core_cycles(offset % 5);
        frst_request = 8;
      end else begin
        fab_cycles(offset / 4);
        frst_request = 8;
        core_cycles(offset);
        core_reset_start(16);
      end
      ahb_idle_wait();
      core_reset_wait();
      fab_reset_wait();
      core_settle();
      ctrl_value = CTRL_RESET;
      ahb_expect(reg_scalar(4), 0, '1, $sformatf("S4 after both resets at offset %0d", offset));
      ahb_write(reg_scalar(4), 32'h1357_0000 + offset);
      ahb_expect(reg_scalar(4), 32'h1357_0000 + offset, '1, "S4 written after both resets");
    end
  endtask

  // MAIN
  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s, core clock %0.3f ns, fabric clock %0.3f ns", test_name, core_period, fab_period);
    start_run();
    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "kernels":   test_kernels(1'b0);
      "perturbed": test_kernels(1'b1);
      "stalls":    test_stalls();
      "conflicts": test_conflicts();
      "registers": test_registers();
      "resets":    test_resets();
      "crossing":  test_crossing();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(10);
    finish_bench();
  end

endmodule
