module wge_ctrl #(
  parameter int LANES = 4
) (
  input  logic            ctrl_clk,
  input  logic            ctrl_rst_n,

  input  logic            axil_awvalid,
  output logic            axil_awready,
  input  logic [7:0]      axil_awaddr,
  input  logic            axil_wvalid,
  output logic            axil_wready,
  input  logic [31:0]     axil_wdata,
  input  logic [3:0]      axil_wstrb,
  output logic            axil_bvalid,
  input  logic            axil_bready,
  output logic [1:0]      axil_bresp,
  input  logic            axil_arvalid,
  output logic            axil_arready,
  input  logic [7:0]      axil_araddr,
  output logic            axil_rvalid,
  input  logic            axil_rready,
  output logic [31:0]     axil_rdata,
  output logic [1:0]      axil_rresp,
  output logic            ctrl_irq,

  output logic            start_req,
  input  logic            start_ack,
  input  logic            start_refused,
  input  logic            done_req,
  output logic            done_ack,
  input  logic            core_rst_n,
  output wge_pkg::job_t   job
);

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic        aw_full;
  logic        w_full;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        busy;
  logic        done;
  logic        aborted;
  logic        refused;
  logic        irq_q;
  logic        ack_seen;
  logic        refused_seen;
  logic        done_seen;
  logic        core_running;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        do_write;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [31:0] view [64];
  logic [31:0] written [64];
  logic [31:0] byte_mask;
  logic        start_write;
  logic        status_write;
  logic        set_done;
  logic        set_aborted;
  logic        set_refused;
  logic        done_next;
  logic        aborted_next;
  logic        refused_next;

  // readies and valids drop at once while the control reset is low
  assign axil_awready = awready_q & ctrl_rst_n;
  assign axil_wready = wready_q & ctrl_rst_n;
  assign axil_bvalid = bvalid_q & ctrl_rst_n;
  assign axil_arready = arready_q & ctrl_rst_n;
  assign axil_rvalid = rvalid_q & ctrl_rst_n;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;
  assign ctrl_irq = irq_q;

  // write and read channels
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign ar_take = axil_arvalid & axil_arready;
  assign do_write = aw_full & w_full & ~bvalid_q;
  assign aw_full_next = (aw_full | aw_take) & ~do_write;
  assign w_full_next = (w_full | w_take) & ~do_write;
  assign bvalid_next = do_write | (bvalid_q & ~axil_bready);
  assign rvalid_next = ar_take | (rvalid_q & ~axil_rready);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
      awready_q <= ~aw_full_next & ~bvalid_next;
      wready_q <= ~w_full_next & ~bvalid_next;
      arready_q <= ~rvalid_next;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_take)
      write_index <= axil_awaddr[7:2];
    if (w_take) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // register view
  always_comb begin
    for (int i = 0; i < 64; i++)
      view[i] = '0;
    view[0][0] = start_req;
    view[1][3:0] = {refused, aborted, done, busy};
    view[2][3:0] = 4'(LANES);
    view[4] = {17'd0, job.s_last, 1'b0, job.r_last, job.cb_last, job.kb_last};
    view[5] = {8'd0, job.q_last, job.p_last, job.g_last};
    view[6] = {6'd0, job.w_last, 6'd0, job.h_last};
    view[7] = {19'd0, job.slice_last, 1'b0, job.pad, 1'b0, job.stride_m1};
    view[8] = {8'd0, job.dy_base};
    view[9] = {8'd0, job.dy_stride_k};
    view[10] = {8'd0, job.dy_stride_p};
    view[11] = {8'd0, job.dy_stride_q};
    view[12] = {8'd0, job.dy_stride_g};
    view[13] = {8'd0, job.x_base};
    view[14] = {8'd0, job.x_stride_c};
    view[15] = {8'd0, job.x_stride_h};
    view[16] = {8'd0, job.x_stride_w};
    view[17] = {8'd0, job.x_stride_g};
  end

  always_ff @(posedge ctrl_clk)
    if (ar_take)
      axil_rdata <= view[axil_araddr[7:2]];

  // configuration writes
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_comb
    for (int i = 0; i < 64; i++)
      written[i] = (view[i] & ~byte_mask) | (write_data & byte_mask);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      job <= '0;
    end else if (do_write) begin
      case (write_index)
        6'd4: {job.s_last, job.r_last, job.cb_last, job.kb_last} <= {written[4][14:12], written[4][10:8], written[4][7:0]};
        6'd5: {job.q_last, job.p_last, job.g_last} <= written[5][23:0];
        6'd6: {job.w_last, job.h_last} <= {written[6][25:16], written[6][9:0]};
        6'd7: {job.slice_last, job.pad, job.stride_m1} <= {written[7][12:8], written[7][6:4], written[7][2:0]};
        6'd8: job.dy_base <= written[8][23:0];
        6'd9: job.dy_stride_k <= written[9][23:0];
        6'd10: job.dy_stride_p <= written[10][23:0];
        6'd11: job.dy_stride_q <= written[11][23:0];
        6'd12: job.dy_stride_g <= written[12][23:0];
        6'd13: job.x_base <= written[13][23:0];
        6'd14: job.x_stride_c <= written[14][23:0];
        6'd15: job.x_stride_h <= written[15][23:0];
        6'd16: job.x_stride_w <= written[16][23:0];
        6'd17: job.x_stride_g <= written[17][23:0];
        default: ;
      endcase
    end
  end

  // core levels, captured once to keep the crossing's hold delay on few flops
  always_ff @(posedge ctrl_clk) begin
    ack_seen <= start_ack;
    refused_seen <= start_refused;
    done_seen <= done_req;
    core_running <= core_rst_n;
  end

  // start handshake
  assign start_write = do_write & write_index == 6'd0 & write_strobe[0] & write_data[0];

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      start_req <= 1'b0;
    end else if (start_req) begin
      if (ack_seen || !core_running)
        start_req <= 1'b0;
    end else if (start_write && core_rst_n) begin
      start_req <= 1'b1;
    end
  end

  // done handshake
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n)
      done_ack <= 1'b0;
    else
      done_ack <= done_seen;
  end

  // status
  assign set_done = done_seen & ~done_ack;
  assign set_aborted = busy & ~core_running & ~set_done;
  // a start write is judged on the core reset register as it stands at the write edge, because
  // core_running lags that register by one control cycle
  assign set_refused = (start_write & ~start_req & ~core_rst_n)
                     | (start_req & ack_seen & refused_seen)
                     | (start_req & ~ack_seen & ~core_running);
  assign status_write = do_write & write_index == 6'd1 & write_strobe[0];
  assign done_next = set_done | (done & ~(status_write & write_data[1]));
  assign aborted_next = set_aborted | (aborted & ~(status_write & write_data[2]));
  assign refused_next = set_refused | (refused & ~(status_write & write_data[3]));

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      refused <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      if (start_req && ack_seen && !refused_seen)
        busy <= 1'b1;
      else if (set_done || set_aborted)
        busy <= 1'b0;
      done <= done_next;
      aborted <= aborted_next;
      refused <= refused_next;
      irq_q <= done_next | aborted_next | refused_next;
    end
  end

endmodule
