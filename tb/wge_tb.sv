`timescale 1ns/1ps

module wge_tb;

  localparam int LANES = 4;
  localparam int WORDS_PER_BLOCK = 4 * LANES;
  localparam int FIRST_JOB_REGISTER = 'h10;
  localparam int JOB_REGISTERS = 14;
  localparam int AXI_TIMEOUT = 64;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] PARAMS = 8'h08;
  localparam logic [7:0] BLOCKS = 8'h10;
  localparam logic [7:0] DY_BASE = 8'h20;
  localparam logic [7:0] X_BASE = 8'h34;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ABORTED = 32'h4;
  localparam logic [31:0] REFUSED = 32'h8;

  // writable bits of BLOCKS to X_STRIDE_G
  localparam logic [31:0] FIELD_MASK [JOB_REGISTERS] = '{
    32'h0000_77ff, 32'h00ff_ffff, 32'h03ff_03ff, 32'h0000_1f77,
    32'h00ff_ffff, 32'h00ff_ffff, 32'h00ff_ffff, 32'h00ff_ffff, 32'h00ff_ffff,
    32'h00ff_ffff, 32'h00ff_ffff, 32'h00ff_ffff, 32'h00ff_ffff, 32'h00ff_ffff
  };

  real    period_ns = 1.111;
  string  test_name = "workload";
  string  case_name = "";
  string  ready_mode = "always";
  int     ready_percent = 50;
  int     stall_max = 400;
  int     credit_limit = 32;
  int     latency_max = 12;
  int     watchdog_cycles = 400000;
  longint unsigned random_state = 64'h6a09_e667_f3bc_c908;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic hold_results = 1'b0;

  // a core reset between control edges is driven on rst_n_core_edge, because Verilator lost
  // drives to one variable from two clocking blocks
  logic rst_n_core_edge = 1'b1;
  wire  rst_n_pin = rst_n & rst_n_core_edge;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         ctrl_irq;

  logic         opreq_valid;
  logic [191:0] opreq_addr;
  logic [7:0]   opreq_mask;
  logic         opreq_credit;
  logic         opret_valid;
  logic [511:0] opret_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         res_last;
  logic [5:0]   scan_out;

  int jobs_started = 0;
  int request_count;
  int requests_seen;
  int beats_returned;
  int peak_outstanding;
  int buffer_errors;
  int word_count;
  int words_received;
  int sink_errors;
  int errors = 0;
  int printed = 0;
  int response_edge_reads = 0;

  logic [32:0] config_words [32];
  int          config_count = 0;
  int          block_count = 0;
  int          slice_groups = 0;
  int          pass_count = 0;
  int          job_budget = 0;

  wge dut (
    .clk          (clk),
    .rst_n        (rst_n_pin),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst_n   (ctrl_rst_n),
    .ctrl_irq     (ctrl_irq),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .opreq_valid  (opreq_valid),
    .opreq_addr   (opreq_addr),
    .opreq_mask   (opreq_mask),
    .opreq_credit (opreq_credit),
    .opret_valid  (opret_valid),
    .opret_data   (opret_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (6'b0),
    .scan_out     (scan_out)
  );

  wge_tb_buffer buffer (
    .clk              (clk),
    .rst_n            (rst_n_pin),
    .opreq_valid      (opreq_valid),
    .opreq_addr       (opreq_addr),
    .opreq_mask       (opreq_mask),
    .opreq_credit     (opreq_credit),
    .opret_valid      (opret_valid),
    .opret_data       (opret_data),
    .jobs_started     (jobs_started),
    .request_count    (request_count),
    .requests_seen    (requests_seen),
    .beats_returned   (beats_returned),
    .peak_outstanding (peak_outstanding),
    .errors           (buffer_errors)
  );

  wge_tb_sink #(.LANES(LANES)) sink (
    .clk            (clk),
    .rst_n          (rst_n_pin),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .hold           (hold_results),
    .jobs_started   (jobs_started),
    .word_count     (word_count),
    .words_received (words_received),
    .errors         (sink_errors)
  );

  // the engine's assertions judge only states that a reset has reached, and gate-level runs start
  // from random register values, so the assertions stay off until the power-on resets end
  initial begin
    $assertoff;
    wait (rst_n && ctrl_rst_n);
    $asserton;
  end

  // clocks
  initial begin
    int low_ps;
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    low_ps = int'(period_ns * 500.0);
    high_ps = int'(period_ns * 1000.0) - low_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  clocking core_edge @(posedge clk);
    input requests_seen, beats_returned, words_received, peak_outstanding, res_valid, opreq_valid, rst_n_pin;
    output hold_results, rst_n_core_edge;
  endclocking

  clocking ctrl_edge @(posedge ctrl_clk);
    input axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata, axil_rresp;
    input ctrl_irq, requests_seen, beats_returned, words_received;
    output axil_awvalid, axil_awaddr, axil_wvalid, axil_wdata, axil_wstrb, axil_bready;
    output axil_arvalid, axil_araddr, axil_rready;
    output ctrl_rst_n, rst_n;
  endclocking

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (printed < 24)
      $display("BENCH FAIL %s: %s", test_name, message);
    else if (printed == 24)
      $display("BENCH FAIL %s: further failures are counted but not printed", test_name);
    printed++;
  endfunction

  function automatic string progress();
    return $sformatf("requests %0d of %0d, beats %0d, result words %0d of %0d",
                     requests_seen, jobs_started * request_count, beats_returned,
                     words_received, jobs_started * word_count);
  endfunction

  task automatic finish_bench();
    int total;

    total = errors + buffer_errors + sink_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d check(s) failed (bench %0d, buffer %0d, sink %0d)",
               test_name, total, errors, buffer_errors, sink_errors);
    end
    $finish;
  endtask

  task automatic give_up(string message);
    fail(message);
    finish_bench();
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    give_up($sformatf("watchdog after %0d core cycles (%s)", watchdog_cycles, progress()));
  end

  // one request in every cycle from a job's first request to its last
  initial begin
    longint cycle;
    longint last_request;
    longint idle;
    int requests;
    int gaps;
    int pass_requests;

    cycle = 0;
    last_request = 0;
    idle = 0;
    requests = 0;
    gaps = 0;
    if ($test$plusargs("full_rate")) begin
      forever begin
        @(core_edge);
        cycle++;
        if (!core_edge.rst_n_pin) begin
          requests = 0;
          gaps = 0;
          idle = 0;
        end else if (core_edge.opreq_valid) begin
          if (requests > 0 && cycle > last_request + 1) begin
            pass_requests = block_count * 8 * slice_groups;
            if (gaps == 0)
              fail($sformatf("full rate: no request in the %0d cycles after request %0d of %0d (pass %0d, block %0d), from core cycle %0d",
                             cycle - last_request - 1, requests - 1, request_count, (requests - 1) / pass_requests,
                             ((requests - 1) % pass_requests) / (8 * slice_groups), last_request + 1));
            gaps++;
            idle += cycle - last_request - 1;
          end
          requests++;
          last_request = cycle;
          if (requests == request_count) begin
            if (gaps > 1)
              fail($sformatf("full rate: %0d gaps of %0d cycles in all between the job's first and last request", gaps, idle));
            else if (gaps == 0)
              $display("full rate: %0d requests in %0d consecutive cycles", requests, requests);
            requests = 0;
            gaps = 0;
            idle = 0;
          end
        end
      end
    end
  end

  // axi protocol and reset rules
  logic       read_stalled = 1'b0;
  logic       write_stalled = 1'b0;
  logic [31:0] stalled_rdata = '0;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        fail($sformatf("axi port active during control reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      read_stalled <= 1'b0;
      write_stalled <= 1'b0;
    end else begin
      if (read_stalled && (!axil_rvalid || axil_rdata !== stalled_rdata))
        fail("read data changed or was withdrawn before rready");
      if (write_stalled && !axil_bvalid)
        fail("write response withdrawn before bready");
      read_stalled <= axil_rvalid && !axil_rready;
      write_stalled <= axil_bvalid && !axil_bready;
      stalled_rdata <= axil_rdata;
    end
  end

  // axi4-lite master
  task automatic axi_access(input bit write, input bit read, input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output int write_edge, output int read_edge, input bit immediate = 1'b0);
    bit address_done;
    bit data_done;
    bit response_done;
    bit request_done;
    bit read_done;
    bit bready_level;
    bit rready_level;
    int bready_delay;
    int rready_delay;
    int edge_count;

    address_done = !write;
    data_done = !write;
    response_done = !write;
    request_done = !read;
    read_done = !read;
    bready_delay = int'(next_random() % 3);
    rready_delay = int'(next_random() % 3);
    bready_level = 1'b0;
    rready_level = 1'b0;
    edge_count = 0;
    write_edge = -1;
    read_edge = -1;
    read_data = '0;

    // wait for a control edge first, because the caller may stand on a core edge
    if (!immediate)
      @(ctrl_edge);

    if (write) begin
      ctrl_edge.axil_awaddr <= address;
      ctrl_edge.axil_awvalid <= 1'b1;
      ctrl_edge.axil_wdata <= data;
      ctrl_edge.axil_wstrb <= strobe;
      ctrl_edge.axil_wvalid <= 1'b1;
    end
    if (read) begin
      ctrl_edge.axil_araddr <= address;
      ctrl_edge.axil_arvalid <= 1'b1;
    end

    while (!(response_done && read_done)) begin
      @(ctrl_edge);
      edge_count++;

      if (!response_done && bready_level && ctrl_edge.axil_bvalid) begin
        response_done = 1'b1;
        if (ctrl_edge.axil_bresp != 2'b00)
          fail($sformatf("write to %02h answered bresp %0d", address, ctrl_edge.axil_bresp));
      end
      if (!read_done && rready_level && ctrl_edge.axil_rvalid) begin
        read_done = 1'b1;
        read_data = ctrl_edge.axil_rdata;
        if (ctrl_edge.axil_rresp != 2'b00)
          fail($sformatf("read of %02h answered rresp %0d", address, ctrl_edge.axil_rresp));
      end
      if (!address_done && ctrl_edge.axil_awready) begin
        address_done = 1'b1;
        ctrl_edge.axil_awvalid <= 1'b0;
      end
      if (!data_done && ctrl_edge.axil_wready) begin
        data_done = 1'b1;
        ctrl_edge.axil_wvalid <= 1'b0;
      end
      if (write && write_edge < 0 && address_done && data_done)
        write_edge = edge_count;
      if (!request_done && ctrl_edge.axil_arready) begin
        request_done = 1'b1;
        read_edge = edge_count;
        ctrl_edge.axil_arvalid <= 1'b0;
      end

      bready_level = write && !response_done && (bready_delay == 0 || edge_count > bready_delay);
      rready_level = read && !read_done && (rready_delay == 0 || edge_count > rready_delay);
      ctrl_edge.axil_bready <= bready_level;
      ctrl_edge.axil_rready <= rready_level;

      if (edge_count > AXI_TIMEOUT)
        give_up($sformatf("axi access to %02h unanswered after %0d control cycles (aw %0d w %0d b %0d ar %0d r %0d)",
                          address, AXI_TIMEOUT, address_done, data_done, response_done, request_done, read_done));
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input bit immediate = 1'b0);
    logic [31:0] unused;
    int write_edge;
    int read_edge;

    axi_access(1'b1, 1'b0, address, data, strobe, unused, write_edge, read_edge, immediate);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input bit immediate = 1'b0);
    int write_edge;
    int read_edge;

    axi_access(1'b0, 1'b1, address, '0, 4'h0, data, write_edge, read_edge, immediate);
  endtask

  // Reads of one register run back to back around a write, starting in cycle delay. A read whose
  // address handshake comes before the first cycle with bvalid returns the old value, and every
  // later one the new value.
  task automatic watched_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [7:0] watched, input logic [31:0] old_value,
                               input logic [31:0] new_value, input int delay, input string what);
    logic [31:0] wanted [$];
    logic [31:0] want;
    bit address_done;
    bit data_done;
    bit responded;
    bit read_after;
    bit read_level;
    int cycle;

    address_done = 1'b0;
    data_done = 1'b0;
    responded = 1'b0;
    read_after = 1'b0;
    read_level = delay == 0;
    cycle = 0;

    @(ctrl_edge);
    ctrl_edge.axil_awaddr <= address;
    ctrl_edge.axil_awvalid <= 1'b1;
    ctrl_edge.axil_wdata <= data;
    ctrl_edge.axil_wstrb <= strobe;
    ctrl_edge.axil_wvalid <= 1'b1;
    ctrl_edge.axil_bready <= 1'b1;
    ctrl_edge.axil_araddr <= watched;
    ctrl_edge.axil_arvalid <= read_level;
    ctrl_edge.axil_rready <= 1'b1;

    while (!(read_after && wanted.size() == 0)) begin
      @(ctrl_edge);
      cycle++;

      if (ctrl_edge.axil_rvalid && wanted.size() == 0) begin
        fail($sformatf("%s: read data without a read", what));
      end else if (ctrl_edge.axil_rvalid) begin
        want = wanted.pop_front();
        if (ctrl_edge.axil_rdata !== want)
          fail($sformatf("%s: register %02h expected %08h got %08h", what, watched, want, ctrl_edge.axil_rdata));
      end
      if (read_level && ctrl_edge.axil_arready) begin
        if (ctrl_edge.axil_bvalid && !responded)
          response_edge_reads++;
        wanted.push_back(responded || ctrl_edge.axil_bvalid ? new_value : old_value);
        read_after = responded || ctrl_edge.axil_bvalid;
      end
      if (ctrl_edge.axil_bvalid)
        responded = 1'b1;
      if (!address_done && ctrl_edge.axil_awready) begin
        address_done = 1'b1;
        ctrl_edge.axil_awvalid <= 1'b0;
      end
      if (!data_done && ctrl_edge.axil_wready) begin
        data_done = 1'b1;
        ctrl_edge.axil_wvalid <= 1'b0;
      end

      read_level = cycle >= delay && !read_after;
      ctrl_edge.axil_arvalid <= read_level;
      if (cycle > AXI_TIMEOUT)
        give_up($sformatf("%s: write to %02h or reads of %02h unanswered after %0d control cycles",
                          what, address, watched, AXI_TIMEOUT));
    end
    ctrl_edge.axil_bready <= 1'b0;
    ctrl_edge.axil_rready <= 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] want, input string what,
                             input bit immediate = 1'b0);
    logic [31:0] got;

    axi_read(address, got, immediate);
    if (got !== want)
      fail($sformatf("%s: register %02h expected %08h got %08h", what, address, want, got));
  endtask

  task automatic wait_status(input logic [31:0] bit_wanted, input string what, output logic [31:0] status);
    for (int i = 0; i < 16; i++) begin
      axi_read(STATUS, status);
      if (status & bit_wanted)
        return;
    end
    fail($sformatf("%s: STATUS never showed %08h (last %08h)", what, bit_wanted, status));
  endtask

  task automatic expect_irq(input logic want, input string what);
    @(ctrl_edge);
    @(ctrl_edge);
    if (ctrl_edge.ctrl_irq !== want)
      fail($sformatf("%s: ctrl_irq expected %0d got %0d", what, want, ctrl_edge.ctrl_irq));
  endtask

  // case configuration
  task automatic load_config();
    for (int i = 0; i < 32; i++)
      config_words[i] = {1'b1, 32'b0};
    $readmemh({"tests/cases/", case_name, "/config.hex"}, config_words);
    config_count = 0;
    while (config_count < 32 && !config_words[config_count][32])
      config_count++;
    if (config_count != JOB_REGISTERS)
      give_up($sformatf("tests/cases/%s/config.hex holds %0d words, not %0d", case_name, config_count, JOB_REGISTERS));

    block_count = (config_words[0][3:0] + 1) * (config_words[0][7:4] + 1) * (config_words[0][10:8] + 1) * (config_words[0][14:12] + 1);
    slice_groups = config_words[3][12:8] + 1;
    pass_count = request_count / (block_count * 8 * slice_groups);
    if (pass_count * block_count * 8 * slice_groups != request_count)
      fail($sformatf("requests.hex holds %0d requests, not a whole number of passes of %0d blocks at %0d groups",
                     request_count, block_count, slice_groups));
    if (block_count * WORDS_PER_BLOCK != word_count)
      fail($sformatf("expect.hex holds %0d words for %0d blocks", word_count, block_count));

    job_budget = request_count * (4 + latency_max / credit_limit) + 6000;
    if (ready_mode == "long")
      job_budget += (word_count / 4) * (stall_max + 8);
    else if (ready_mode == "random")
      job_budget += (word_count / 4) * 200 / (ready_percent < 1 ? 1 : ready_percent);
    $display("case %s: %0d blocks, %0d passes, %0d groups a slice, %0d requests, %0d result words",
             case_name, block_count, pass_count, slice_groups, request_count, word_count);
  endtask

  task automatic configure();
    for (int i = 0; i < JOB_REGISTERS; i++)
      axi_write(8'(FIRST_JOB_REGISTER + 4 * i), config_words[i][31:0]);
  endtask

  task automatic check_config(input string what);
    for (int i = 0; i < JOB_REGISTERS; i++)
      expect_read(8'(FIRST_JOB_REGISTER + 4 * i), config_words[i][31:0], what);
  endtask

  // jobs
  task automatic power_on();
    repeat (12) @(ctrl_edge);
    ctrl_edge.ctrl_rst_n <= 1'b1;
    ctrl_edge.rst_n <= 1'b1;
    repeat (4) @(ctrl_edge);
  endtask

  task automatic wait_irq(input string what);
    int waited;

    waited = 0;
    do begin
      @(ctrl_edge);
      waited++;
      if (waited > job_budget / 2)
        give_up($sformatf("%s: no ctrl_irq within %0d core cycles (%s)", what, job_budget, progress()));
    end while (!ctrl_edge.ctrl_irq);
  endtask

  task automatic wait_results(input string what);
    int waited;

    waited = 0;
    do begin
      @(core_edge);
      waited++;
      if (waited > job_budget)
        give_up($sformatf("%s: results incomplete after %0d core cycles (%s)", what, job_budget, progress()));
    end while (core_edge.words_received < jobs_started * word_count || core_edge.beats_returned < jobs_started * request_count);
  endtask

  task automatic start_job();
    jobs_started++;
    axi_write(CTRL, 32'h1);
  endtask

  task automatic finish_job(input string what);
    logic [31:0] status;

    wait_irq(what);
    axi_read(STATUS, status);
    if (status !== DONE)
      fail($sformatf("%s: STATUS at the interrupt expected %08h (DONE) got %08h", what, DONE, status));
    wait_results(what);
    watched_write(STATUS, DONE, 4'hf, STATUS, DONE, 32'h0, jobs_started % 2, {what, ", clearing DONE"});
    expect_irq(1'b0, {what, ", after clearing DONE"});
  endtask

  task automatic run_job(input string what);
    start_job();
    finish_job(what);
  endtask

  task automatic check_quiet(input string what);
    repeat (200) @(core_edge);
    if (requests_seen != jobs_started * request_count || beats_returned != requests_seen)
      fail($sformatf("%s: %0d requests and %0d beats for %0d job(s) of %0d requests", what,
                     requests_seen, beats_returned, jobs_started, request_count));
    if (words_received != jobs_started * word_count)
      fail($sformatf("%s: %0d result words for %0d job(s) of %0d words", what, words_received, jobs_started, word_count));
  endtask

  task automatic report_block_cycles();
    int first;
    int last;
    longint span;

    first = block_count / 4;
    last = 3 * block_count / 4;
    if (last <= first) begin
      fail("too few blocks to measure the block interval");
      return;
    end
    span = sink.block_end_cycle[last] - sink.block_end_cycle[first];
    $display("blocks %0d to %0d retired in %0d cycles", first, last, span);
    if (span % (last - first) == 0)
      $display("FIGURE block_cycles %0d", span / (last - first));
    else
      $display("FIGURE block_cycles %.2f", real'(span) / real'(last - first));
  endtask

  // core reset of exactly 16 cycles, started and ended on a control edge
  task automatic core_reset_pulse();
    @(ctrl_edge);
    ctrl_edge.rst_n <= 1'b0;
    @(ctrl_edge);
    jobs_started = 0;
    repeat (7) @(ctrl_edge);
    ctrl_edge.rst_n <= 1'b1;
  endtask

  task automatic expect_abort(input string what);
    logic [31:0] status;

    // read in the first control cycle after the reset
    axi_read(STATUS, status, 1'b1);
    if (status !== ABORTED)
      fail($sformatf("%s: STATUS after the core reset expected %08h (ABORTED) got %08h", what, ABORTED, status));
    if (ctrl_edge.ctrl_irq !== 1'b1)
      fail($sformatf("%s: ctrl_irq low with ABORTED set", what));
    axi_write(STATUS, ABORTED);
    expect_read(STATUS, 32'h0, {what, ", after clearing ABORTED"});
    expect_irq(1'b0, {what, ", after clearing ABORTED"});
  endtask

  task automatic core_reset_test();
    int mark;
    int waited;

    configure();
    check_config("configuration");

    // reset 48 cycles after the last beat of the second block of the second pass, inside that
    // block's merge, which reaches the top about 80 cycles after the beat
    start_job();
    mark = ((pass_count > 1 ? block_count : 0) + (block_count > 1 ? 2 : 1)) * 8 * slice_groups;
    waited = 0;
    do begin
      @(core_edge);
      if (++waited > job_budget)
        give_up($sformatf("merge reset: beat %0d never returned (%s)", mark, progress()));
    end while (core_edge.beats_returned < mark);
    repeat (48) @(core_edge);
    core_reset_pulse();
    expect_abort("reset in mid-merge");
    repeat (100) @(core_edge);
    if (core_edge.requests_seen != 0 || core_edge.words_received != 0)
      fail($sformatf("after the reset in mid-merge, %0d requests and %0d result words without a start",
                     requests_seen, words_received));

    // stalled result block
    start_job();
    waited = 0;
    do begin
      @(core_edge);
      if (++waited > job_budget)
        give_up($sformatf("stall reset: no result block started (%s)", progress()));
    end while (core_edge.words_received % WORDS_PER_BLOCK != 4);
    core_edge.hold_results <= 1'b1;
    repeat (24) @(core_edge);
    if (!core_edge.res_valid || core_edge.words_received % WORDS_PER_BLOCK == 0)
      fail($sformatf("stall reset: no result block stalled mid-way (res_valid %0d, %0d words received)",
                     core_edge.res_valid, core_edge.words_received));
    core_reset_pulse();
    expect_abort("reset during a stalled result block");
    core_edge.hold_results <= 1'b0;

    // a whole job, with the credit limit reached
    run_job("job after two core resets");
    check_quiet("job after two core resets");
    if (peak_outstanding != credit_limit)
      fail($sformatf("job after two core resets: at most %0d requests outstanding, credit limit %0d",
                     peak_outstanding, credit_limit));
  endtask

  task automatic control_reset_test();
    logic [31:0] status;
    int mark;
    int waited;

    configure();
    check_config("configuration");
    start_job();

    mark = pass_count > 1 ? block_count * 8 * slice_groups + 4 * slice_groups : request_count / 2;
    waited = 0;
    do begin
      @(core_edge);
      if (++waited > job_budget)
        give_up($sformatf("control reset: request %0d never sent (%s)", mark, progress()));
    end while (core_edge.requests_seen < mark);
    if (core_edge.words_received >= word_count)
      fail("control reset: the job had already finished");
    @(ctrl_edge);
    ctrl_edge.ctrl_rst_n <= 1'b0;
    repeat (4) @(ctrl_edge);
    ctrl_edge.ctrl_rst_n <= 1'b1;

    // first control cycle after the reset
    expect_read(BLOCKS, 32'h0, "first access after the control reset", 1'b1);
    for (int i = 0; i < JOB_REGISTERS; i++)
      expect_read(8'(FIRST_JOB_REGISTER + 4 * i), 32'h0, "after the control reset");
    expect_read(CTRL, 32'h0, "after the control reset");
    axi_read(STATUS, status);
    if ((status & (DONE | ABORTED | REFUSED)) != 0 && words_received < word_count)
      fail($sformatf("after the control reset: STATUS %08h before the job finished", status));

    finish_job("job across the control reset");
    check_quiet("job across the control reset");

    configure();
    check_config("configuration after the control reset");
    run_job("job after the control reset");
    check_quiet("job after the control reset");
  endtask

  task automatic register_test();
    logic [31:0] got;
    logic [31:0] old_value;
    int write_edge;
    int read_edge;

    expect_read(PARAMS, LANES, "PARAMS");
    expect_read(8'h0c, 32'h0, "unmapped address");
    expect_read(8'h48, 32'h0, "unmapped address");
    expect_read(8'hfc, 32'h0, "unmapped address");
    expect_read(STATUS, 32'h0, "STATUS after reset");

    for (int i = 0; i < JOB_REGISTERS; i++) begin
      axi_write(8'(FIRST_JOB_REGISTER + 4 * i), 32'hffff_ffff);
      expect_read(8'(FIRST_JOB_REGISTER + 4 * i), FIELD_MASK[i], "all ones written");
      axi_write(8'(FIRST_JOB_REGISTER + 4 * i), 32'h0);
      expect_read(8'(FIRST_JOB_REGISTER + 4 * i), 32'h0, "zero written");
    end

    axi_write(DY_BASE, 32'h0012_3456);
    axi_write(DY_BASE, 32'hffff_ffff, 4'b0100);
    expect_read(DY_BASE, 32'h00ff_3456, "byte strobe 2");
    axi_write(DY_BASE, 32'h00ab_cd00, 4'b0010);
    expect_read(DY_BASE, 32'h00ff_cd56, "byte strobe 1");

    // write and read of one register in the same cycle
    axi_write(X_BASE, 32'h0000_0123);
    old_value = 32'h0000_0123;
    axi_access(1'b1, 1'b1, X_BASE, 32'h0000_abcd, 4'hf, got, write_edge, read_edge);
    if (read_edge <= write_edge && got !== old_value)
      fail($sformatf("read in the cycle of a write returned %08h, not the old value %08h", got, old_value));
    if (read_edge > write_edge && got !== 32'h0000_abcd)
      fail($sformatf("read after a write returned %08h, not %08h", got, 32'h0000_abcd));
    if (read_edge != write_edge)
      $display("note: write and read of X_BASE accepted on control edges %0d and %0d", write_edge, read_edge);
    expect_read(X_BASE, 32'h0000_abcd, "after the same-cycle write");
  endtask

  // rst_n is low in core cycles f to f + 15, so the core reset register is low in f + 1 to f + 16,
  // and control edges end the even cycles f + 2n. The write of START takes effect at the control
  // edge that ends cycle f + offset.
  task automatic start_at_core_reset(input int offset, input bit accepted, input string what);
    logic [7:0] read_address [$];
    logic [31:0] read_wanted [$];
    int read_edge [$];
    logic [31:0] status;
    int write_edge;
    int response_edge;
    int irq_edge;
    int last_edge;

    write_edge = offset / 2;
    response_edge = -1;
    irq_edge = -1;
    last_edge = write_edge + 16;

    // START first, then STATUS, in the first cycles with bvalid high
    read_edge = '{write_edge + 1, write_edge + 3};
    read_address = '{CTRL, STATUS};
    read_wanted = accepted ? '{32'h1, 32'h0} : '{32'h0, REFUSED};
    if (!accepted) begin
      for (int n = write_edge + 5; n < last_edge; n += 2) begin
        read_edge.push_back(n);
        read_address.push_back(CTRL);
        read_wanted.push_back(32'h0);
      end
    end

    @(ctrl_edge);
    fork
      begin
        @(negedge clk);
        @(core_edge);
        core_edge.rst_n_core_edge <= 1'b0;
        jobs_started = 0;
        repeat (16) @(core_edge);
        core_edge.rst_n_core_edge <= 1'b1;
      end
      begin
        ctrl_edge.axil_bready <= 1'b1;
        ctrl_edge.axil_rready <= 1'b1;
        for (int n = -1; n <= last_edge; n++) begin
          if (n >= 0)
            @(ctrl_edge);

          if (n == write_edge - 2) begin
            if (accepted)
              jobs_started = 1;
            ctrl_edge.axil_awaddr <= CTRL;
            ctrl_edge.axil_awvalid <= 1'b1;
            ctrl_edge.axil_wdata <= 32'h1;
            ctrl_edge.axil_wstrb <= 4'hf;
            ctrl_edge.axil_wvalid <= 1'b1;
          end
          if (n == write_edge - 1) begin
            if (!ctrl_edge.axil_awready || !ctrl_edge.axil_wready)
              fail($sformatf("%s: write to CTRL not taken at the control edge ending f + %0d (awready %0d wready %0d)",
                             what, 2 * n, ctrl_edge.axil_awready, ctrl_edge.axil_wready));
            ctrl_edge.axil_awvalid <= 1'b0;
            ctrl_edge.axil_wvalid <= 1'b0;
          end

          // a level first seen at edge n rose at edge n - 1
          if (n >= 0 && ctrl_edge.axil_bvalid && response_edge < 0)
            response_edge = n - 1;
          if (n >= 0 && ctrl_edge.ctrl_irq && irq_edge < 0)
            irq_edge = n - 1;

          foreach (read_edge[i]) begin
            if (n == read_edge[i] + 1) begin
              if (!ctrl_edge.axil_rvalid || ctrl_edge.axil_rdata !== read_wanted[i])
                fail($sformatf("%s: register %02h read in the cycle ending f + %0d expected %08h got %08h (rvalid %0d)",
                               what, read_address[i], 2 * read_edge[i], read_wanted[i], ctrl_edge.axil_rdata,
                               ctrl_edge.axil_rvalid));
            end
            if (n == read_edge[i]) begin
              if (!ctrl_edge.axil_arready)
                fail($sformatf("%s: read of %02h not taken at the control edge ending f + %0d", what, read_address[i], 2 * n));
              ctrl_edge.axil_arvalid <= 1'b0;
            end
            if (n == read_edge[i] - 1) begin
              ctrl_edge.axil_araddr <= read_address[i];
              ctrl_edge.axil_arvalid <= 1'b1;
            end
          end
        end
        ctrl_edge.axil_bready <= 1'b0;
        ctrl_edge.axil_rready <= 1'b0;
      end
    join

    if (response_edge != write_edge)
      fail($sformatf("%s: write to CTRL took effect at the control edge ending f + %0d, not f + %0d",
                     what, 2 * response_edge, offset));
    if (!accepted && irq_edge != write_edge)
      fail($sformatf("%s: ctrl_irq rose at the control edge ending f + %0d, not at the write's edge f + %0d",
                     what, 2 * irq_edge, offset));
    if (accepted && irq_edge >= 0)
      fail($sformatf("%s: ctrl_irq rose at the control edge ending f + %0d", what, 2 * irq_edge));

    if (accepted) begin
      wait_status(BUSY, what, status);
      if (status !== BUSY)
        fail($sformatf("%s: STATUS expected %08h (BUSY) got %08h", what, BUSY, status));
      finish_job(what);
    end else begin
      expect_read(STATUS, REFUSED, what);
      axi_write(STATUS, REFUSED);
      expect_irq(1'b0, {what, ", after clearing REFUSED"});
    end
    check_quiet(what);
  endtask

  task automatic start_test();
    logic [31:0] status;

    register_test();
    configure();
    check_config("configuration");

    // start in the control cycle after the interrupt
    start_job();
    wait_irq("first job");
    jobs_started++;
    axi_write(CTRL, 32'h1, 4'hf, 1'b1);
    wait_status(BUSY, "start in the cycle after done", status);
    if (status & REFUSED)
      fail($sformatf("start in the cycle after done was refused (STATUS %08h)", status));
    if (!(status & DONE))
      fail($sformatf("DONE of the first job lost at the second start (STATUS %08h)", status));
    watched_write(STATUS, DONE, 4'hf, STATUS, BUSY | DONE, BUSY, 1, "clearing DONE while busy");

    // start while busy, then configuration writes while busy
    axi_write(CTRL, 32'h1);
    wait_status(REFUSED, "start while busy", status);
    if (!(status & BUSY))
      fail($sformatf("start while busy: job no longer busy when REFUSED was read (STATUS %08h)", status));
    for (int i = 0; i < JOB_REGISTERS; i++)
      axi_write(8'(FIRST_JOB_REGISTER + 4 * i), config_words[i][31:0] ^ 32'h0000_0505);
    axi_write(STATUS, REFUSED);
    finish_job("second job, started in the cycle after done");
    check_quiet("start while busy");

    // start while the core is in reset
    configure();
    @(ctrl_edge);
    ctrl_edge.rst_n <= 1'b0;
    repeat (4) @(ctrl_edge);
    jobs_started = 0;
    axi_write(CTRL, 32'h1);
    wait_status(REFUSED, "start during a core reset", status);
    if (status !== REFUSED)
      fail($sformatf("start during a core reset: STATUS expected %08h got %08h", REFUSED, status));
    repeat (24) @(ctrl_edge);
    ctrl_edge.rst_n <= 1'b1;
    axi_write(STATUS, REFUSED);
    expect_read(STATUS, 32'h0, "after the refused start in reset");
    check_quiet("start during a core reset");

    // start against the core reset register
    start_at_core_reset(2, 1'b0, "start with the core reset register low");
    start_at_core_reset(18, 1'b1, "start in the second cycle of the core reset register high");

    // more than 256 blocks
    axi_write(BLOCKS, 32'h0000_01ff);
    axi_write(CTRL, 32'h1);
    wait_status(REFUSED, "start of 512 blocks", status);
    if (status !== REFUSED)
      fail($sformatf("start of 512 blocks: STATUS expected %08h got %08h", REFUSED, status));
    axi_write(STATUS, REFUSED);
    expect_irq(1'b0, "after clearing REFUSED");
    check_quiet("start of 512 blocks");

    // writes with bit 1 set that do not clear DONE
    axi_write(BLOCKS, config_words[0][31:0]);
    start_job();
    wait_irq("job after the refused starts");
    watched_write(PARAMS, 32'hffff_ffff, 4'hf, STATUS, DONE, DONE, 0, "PARAMS written with DONE set");
    watched_write(8'h0c, 32'hffff_ffff, 4'hf, STATUS, DONE, DONE, 1, "unmapped address written with DONE set");
    watched_write(STATUS, 32'hffff_ffff, 4'b1110, STATUS, DONE, DONE, 0, "STATUS written without its byte 0");
    watched_write(STATUS, 32'hffff_fffd, 4'hf, STATUS, DONE, DONE, 1, "STATUS written with bit 1 clear");
    finish_job("job after the refused starts");
    check_quiet("job after the refused starts");

    if (response_edge_reads == 0)
      fail("no read of STATUS met the first cycle of a write response");
  endtask

  task automatic single_job_test();
    configure();
    check_config("configuration");
    run_job(test_name);
    check_quiet(test_name);
    if (test_name == "workload")
      report_block_cycles();
    if ($test$plusargs("credit_early")) begin
      $display("at most %0d requests awaited data with %0d credits", peak_outstanding, credit_limit);
      if (peak_outstanding <= credit_limit)
        fail($sformatf("no more requests awaited data (%0d) than the credit limit %0d", peak_outstanding, credit_limit));
    end
  endtask

  initial begin
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("credits=%d", credit_limit));
    void'($value$plusargs("latency_max=%d", latency_max));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= longint'(seed) * 64'hbf58_476d_1ce4_e5b9;

    power_on();
    load_config();

    case (test_name)
      "core_reset": core_reset_test();
      "ctrl_reset": control_reset_test();
      "start": start_test();
      default: single_job_test();
    endcase

    finish_bench();
  end

endmodule
