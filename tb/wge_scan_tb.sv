`timescale 1ns/1ps

module wge_scan_tb;

  localparam int CHAINS = 6;
  localparam int WINDOW = 64;
  localparam real PERIOD_NS = 5.0;

  int max_cycles = 60000;
  int check_cycles = 2048;
  int scan_flops = 0;
  int seed = 1;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  wge dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .ctrl_clk     (clk),
    .ctrl_rst_n   (1'b0),
    .ctrl_irq     (),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  (8'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_bvalid  (),
    .axil_bready  (1'b1),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  (8'h0),
    .axil_rvalid  (),
    .axil_rready  (1'b1),
    .axil_rdata   (),
    .axil_rresp   (),
    .opreq_valid  (),
    .opreq_addr   (),
    .opreq_mask   (),
    .opreq_credit (1'b0),
    .opret_valid  (1'b0),
    .opret_data   (512'h0),
    .res_valid    (),
    .res_ready    (1'b1),
    .res_data     (),
    .res_last     (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clock pins run together in shift mode
  always #(PERIOD_NS / 2) clk = ~clk;

  logic [CHAINS-1:0] driven [];
  logic [WINDOW-1:0] in_window [CHAINS];
  logic [WINDOW-1:0] out_window [CHAINS];
  int                window_end [CHAINS][logic [WINDOW-1:0]];
  int                length [CHAINS];
  int                checked [CHAINS];
  int                rises [CHAINS];
  int                falls [CHAINS];
  int                last_toggle [CHAINS];
  int                errors = 0;

  function automatic void fail(string message);
    $display("SCAN FAIL %s", message);
    errors++;
  endfunction

  // a window of the output stream that equals an earlier input window, plain or inverted, gives the
  // chain length; the flops hold QN, so an odd length inverts
  task automatic find_length(int chain, int cycle);
    int end_cycle;
    bit inverted;
    if (window_end[chain].exists(out_window[chain])) begin
      end_cycle = window_end[chain][out_window[chain]];
      inverted = 1'b0;
    end else if (window_end[chain].exists(~out_window[chain])) begin
      end_cycle = window_end[chain][~out_window[chain]];
      inverted = 1'b1;
    end else begin
      return;
    end
    length[chain] = cycle - end_cycle;
    if (inverted != length[chain][0])
      fail($sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles, but %s", chain, chain, length[chain],
                     inverted ? "inverted at an even length" : "not inverted at an odd length"));
  endtask

  task automatic check_bit(int chain, int cycle);
    logic expected;
    expected = driven[cycle - length[chain]][chain] ^ length[chain][0];
    if ($isunknown(scan_out[chain]))
      fail($sformatf("scan_out[%0d] is %b in cycle %0d", chain, scan_out[chain], cycle));
    else if (scan_out[chain] !== expected)
      fail($sformatf("scan_out[%0d] is %b in cycle %0d, expected %b (scan_in[%0d] of cycle %0d, chain length %0d)",
                     chain, scan_out[chain], cycle, expected, chain, cycle - length[chain], length[chain]));
    checked[chain]++;
  endtask

  initial begin
    int cycle;
    int done;
    int total;
    logic [CHAINS-1:0] previous;

    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    driven = new[max_cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      in_window[chain] = '0;
      out_window[chain] = '0;
      length[chain] = -1;
      checked[chain] = 0;
      rises[chain] = 0;
      falls[chain] = 0;
      last_toggle[chain] = -1;
    end

    // sample each output before the new input bit is driven, so a chain of N flops shows the input of N cycles before
    previous = scan_out;
    for (cycle = 0; cycle < max_cycles; cycle++) begin
      @(negedge clk);
      done = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) begin
          rises[chain] += int'(!previous[chain] && scan_out[chain]);
          falls[chain] += int'(previous[chain] && !scan_out[chain]);
          if (previous[chain] !== scan_out[chain])
            last_toggle[chain] = cycle;
        end
        out_window[chain] = {out_window[chain][WINDOW-2:0], scan_out[chain]};
        if (length[chain] >= 0)
          check_bit(chain, cycle);
        else if (cycle >= WINDOW && !$isunknown(out_window[chain]))
          find_length(chain, cycle);
        if (length[chain] >= 0 && checked[chain] >= check_cycles)
          done++;
      end
      previous = scan_out;
      if (done == CHAINS || errors > 20)
        break;

      driven[cycle] = CHAINS'($urandom);
      scan_in = driven[cycle];
      for (int chain = 0; chain < CHAINS; chain++) begin
        in_window[chain] = {in_window[chain][WINDOW-2:0], driven[cycle][chain]};
        if (cycle >= WINDOW - 1)
          window_end[chain][in_window[chain]] = cycle;
      end
    end

    total = 0;
    $display("chain  length  inverted  bits checked  rises  falls");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] >= 0)
        $display("%5d  %6d  %8s  %12d  %5d  %5d", chain, length[chain], length[chain][0] ? "yes" : "no",
                 checked[chain], rises[chain], falls[chain]);
      else
        $display("%5d  %6s  %8s  %12d  %5d  %5d", chain, "none", "", 0, rises[chain], falls[chain]);
      total += length[chain] > 0 ? length[chain] : 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (rises[chain] == 0 || falls[chain] == 0)
        fail($sformatf("scan_out[%0d] never %s in %0d cycles", chain, rises[chain] == 0 ? "rises" : "falls", cycle));
      if (length[chain] < 0)
        fail($sformatf("scan_out[%0d] never repeats the stream on scan_in[%0d] within %0d cycles, and last toggled in cycle %0d",
                       chain, chain, cycle, last_toggle[chain]));
      else if (checked[chain] < check_cycles && errors == 0)
        fail($sformatf("scan_out[%0d] was checked for only %0d bits", chain, checked[chain]));
    end
    if (scan_flops > 0 && total != scan_flops)
      fail($sformatf("the chains hold %0d flops, but the netlists have %0d scan flops", total, scan_flops));

    $display("%0d cycles at %.1f ns, %0d flops on %0d chains", cycle, PERIOD_NS, total, CHAINS);
    if (errors > 0)
      $fatal(1, "SCAN FAIL %0d errors", errors);
    $display("SCAN PASS");
    $finish;
  end

endmodule
