`timescale 1ns/1fs

module wge_reset_tb;

  localparam real HALF_PERIOD_NS = 0.5555;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int CONTROL_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;
  localparam int AXI_TIMEOUT = 32;
  localparam int JOB_TIMEOUT = 400;

  string skip_reset = "";

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         ctrl_irq;

  logic         opreq_valid;
  logic [191:0] opreq_addr;
  logic [7:0]   opreq_mask;
  logic         opreq_credit = 1'b0;
  logic         opret_valid = 1'b0;
  logic [511:0] opret_data = '0;

  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [127:0] res_data;
  logic         res_last;

  logic [5:0]   scan_out;

  wge dut (
    .clk          (clk),
    .rst_n        (rst_n),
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

  // ctrl_clk rises with every other rising edge of clk, in the same process so neither edge leads
  initial begin
    forever begin
      clk = 1'b1;
      ctrl_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      ctrl_clk = 1'b0;
      #(HALF_PERIOD_NS);
    end
  end

  string phase = "both resets";
  bit    checking = 1'b0;
  int    checked_cycles = 0;

  task automatic check_known();
    string name;
    name = "";
    if ($isunknown(ctrl_irq))
      name = "ctrl_irq";
    else if ($isunknown(axil_awready))
      name = "axil_awready";
    else if ($isunknown(axil_wready))
      name = "axil_wready";
    else if ($isunknown(axil_bvalid))
      name = "axil_bvalid";
    else if ($isunknown(axil_arready))
      name = "axil_arready";
    else if ($isunknown(axil_rvalid))
      name = "axil_rvalid";
    else if ($isunknown(opreq_valid))
      name = "opreq_valid";
    else if ($isunknown(opreq_mask))
      name = "opreq_mask";
    else if ($isunknown(res_valid))
      name = "res_valid";
    else if ($isunknown(res_last))
      name = "res_last";
    else if ($isunknown(scan_out))
      name = "scan_out";
    if (name != "")
      $fatal(1, "RESET-X FAIL %s is unknown at %.3f ns, %s", name, $realtime, phase);
  endtask

  int requests = 0;

  always @(negedge clk) begin
    if (checking) begin
      check_known();
      checked_cycles++;
      requests += int'(opreq_valid === 1'b1);
    end
  end

  // the clk falling edge just before a ctrl_clk rising edge, where control inputs are settled
  task automatic control_edge();
    do
      @(negedge clk);
    while (ctrl_clk !== 1'b0);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_wvalid = 1'b1;
    for (int cycle = 0; cycle < AXI_TIMEOUT && !(address_taken && data_taken); cycle++) begin
      control_edge();
      address_taken |= axil_awvalid && axil_awready === 1'b1;
      data_taken |= axil_wvalid && axil_wready === 1'b1;
      @(negedge clk);
      if (address_taken)
        axil_awvalid = 1'b0;
      if (data_taken)
        axil_wvalid = 1'b0;
    end
    if (!(address_taken && data_taken))
      $fatal(1, "RESET-X FAIL write to 0x%02h not accepted, %s", address, phase);
    for (int cycle = 0; cycle < AXI_TIMEOUT; cycle++) begin
      control_edge();
      if (axil_bvalid === 1'b1)
        return;
    end
    $fatal(1, "RESET-X FAIL no write response for 0x%02h, %s", address, phase);
  endtask

  // a job with the zero configuration (one block, one group) that waits for return beats that never come
  task automatic start_job();
    requests = 0;
    write_register(8'h00, 32'h1);
    @(negedge clk);
    opreq_credit = 1'b1;
    repeat (4)
      @(negedge clk);
    opreq_credit = 1'b0;
    for (int cycle = 0; cycle < JOB_TIMEOUT && requests < 4; cycle++)
      @(negedge clk);
    if (requests < 4)
      $fatal(1, "RESET-X FAIL the job sent %0d requests for 4 credits, %s", requests, phase);
    $display("%s: job started, %0d requests sent before the reset", phase, requests);
  endtask

  task automatic hold(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "core" && skip_reset != "control")
      $fatal(1, "RESET-X FAIL +skip_reset=%s, expected core or control", skip_reset);

    // both resets from power-up, the core reset ending last; a skipped reset stays high
    rst_n = skip_reset == "core";
    ctrl_rst_n = skip_reset == "control";
    repeat (CONTROL_RESET_CYCLES)
      control_edge();
    ctrl_rst_n = 1'b1;
    hold(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    hold(CHECK_CYCLES);

    // core reset alone, in a running job
    phase = "core reset alone";
    start_job();
    rst_n = 1'b0;
    hold(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    hold(CHECK_CYCLES);
    $display("%s: ctrl_irq is %b after the reset", phase, ctrl_irq);

    // control reset alone, in a running job
    phase = "control reset alone";
    start_job();
    control_edge();
    ctrl_rst_n = 1'b0;
    repeat (CONTROL_RESET_CYCLES)
      control_edge();
    ctrl_rst_n = 1'b1;
    hold(CHECK_CYCLES);
    $display("%s: ctrl_irq is %b after the reset", phase, ctrl_irq);

    $display("%0d core cycles checked, no control output unknown after reset", checked_cycles);
    $display("RESET-X PASS");
    $finish;
  end

  initial begin
    #(20000.0);
    $fatal(1, "RESET-X FAIL watchdog at %.3f ns, %s", $realtime, phase);
  end

endmodule
