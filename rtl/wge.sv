module wge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctrl_clk,
  input  logic          ctrl_rst_n,
  output logic          ctrl_irq,

  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [7:0]    axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [7:0]    axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  output logic          opreq_valid,
  output logic [191:0]  opreq_addr,
  output logic [7:0]    opreq_mask,
  input  logic          opreq_credit,
  input  logic          opret_valid,
  input  logic [511:0]  opret_data,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [127:0]  res_data,
  output logic          res_last,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [5:0]    scan_in,
  output logic [5:0]    scan_out
);

  localparam int LANES = wge_pkg::TILE_LANES;

  logic                 rst_q;

  wge_pkg::job_t        ctrl_job;
  wge_pkg::job_t        job;
  logic                 start_req;
  logic                 start_ack;
  logic                 start_refused;
  logic                 done_req;
  logic                 done_ack;

  logic                 want;
  logic                 issue;
  logic [2:0]           word;
  logic                 block_end;
  logic [23:0]          dy_step_q;
  logic [23:0]          dy_step_p;
  logic [23:0]          x_step_q;
  logic [23:0]          x_step_p;
  logic                 walk_clear;
  logic [7:0]           walk_load;
  wge_pkg::position_t   walk_position;
  logic                 cur_load;
  logic                 cur_step;
  logic [23:0]          dy_block;
  logic [23:0]          x_block;
  logic [10:0]          q_last_w;
  logic [10:0]          p_last_h;
  logic signed [3:0]    h_low;
  logic signed [11:0]   h_high;
  logic signed [3:0]    w_low;
  logic signed [11:0]   w_high;
  logic [191:0]         next_addr;
  logic [7:0]           next_mask;

  logic                 pop;
  logic [7:0]           head_mask;
  logic                 head_block_end;

  logic                 block_start;
  logic [7:0]           block_row;
  logic                 block_first;
  logic                 block_final;
  logic                 merged;
  logic                 retired;
  logic                 block_sent;

  logic [3:0]           sram_read;
  logic [3:0]           sram_write;
  logic [31:0]          sram_row;
  logic [3:0]           sram_word_valid;
  logic [1:0]           sram_word_slot;
  logic [31:0]          sram_word_data;
  logic [1:0]           sram_old_slot;
  logic [127:0]         sram_old_word;

  logic                 out_valid;
  logic [1:0]           out_slot;
  logic                 out_last;
  logic [31:0]          out_data;

  logic                 tile_rst_n [8];
  logic [2:0]           tile_index [8];
  logic                 feed_valid [8];
  logic                 feed_last [8];
  logic [511:0]         feed_data [8];
  logic                 merge_valid [9];
  logic                 merge_last [9];
  logic [31:0]          merge_data [9];
  logic [3:0]           scan_east [9];
  logic [3:0]           scan_west [8];

  // core reset register
  always_ff @(posedge clk)
    rst_q <= rst_n;

  wge_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .ctrl_irq      (ctrl_irq),
    .start_req     (start_req),
    .start_ack     (start_ack),
    .start_refused (start_refused),
    .done_req      (done_req),
    .done_ack      (done_ack),
    .core_rst_n    (rst_q),
    .job           (ctrl_job)
  );

  wge_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .start_req     (start_req),
    .start_ack     (start_ack),
    .start_refused (start_refused),
    .done_req      (done_req),
    .done_ack      (done_ack),
    .job_in        (ctrl_job),
    .want          (want),
    .issue         (issue),
    .word          (word),
    .block_end     (block_end),
    .job           (job),
    .dy_step_q     (dy_step_q),
    .dy_step_p     (dy_step_p),
    .x_step_q      (x_step_q),
    .x_step_p      (x_step_p),
    .walk_clear    (walk_clear),
    .walk_load     (walk_load),
    .walk_position (walk_position),
    .cur_load      (cur_load),
    .cur_step      (cur_step),
    .dy_block      (dy_block),
    .x_block       (x_block),
    .q_last_w      (q_last_w),
    .p_last_h      (p_last_h),
    .h_low         (h_low),
    .h_high        (h_high),
    .w_low         (w_low),
    .w_high        (w_high),
    .block_start   (block_start),
    .block_row     (block_row),
    .block_first   (block_first),
    .block_final   (block_final),
    .merged        (merged),
    .retired       (retired),
    .block_sent    (block_sent)
  );

  // one address generator for each feed slot
  for (genvar t = 0; t < 8; t++) begin : gen_agen
    wge_agen #(
      .LANES (LANES)
    ) u_agen (
      .clk           (clk),
      .scan_en       (scan_en),
      .walk_clear    (walk_clear),
      .walk_load     (walk_load[t]),
      .walk_position (walk_position),
      .cur_load      (cur_load),
      .cur_step      (cur_step),
      .word          (word),
      .job           (job),
      .dy_step_q     (dy_step_q),
      .dy_step_p     (dy_step_p),
      .x_step_q      (x_step_q),
      .x_step_p      (x_step_p),
      .dy_block      (dy_block),
      .x_block       (x_block),
      .q_last_w      (q_last_w),
      .p_last_h      (p_last_h),
      .h_low         (h_low),
      .h_high        (h_high),
      .w_low         (w_low),
      .w_high        (w_high),
      .last_addr     (opreq_addr[24*t +: 24]),
      .addr          (next_addr[24*t +: 24]),
      .read          (next_mask[t])
    );
  end

  wge_opreq u_opreq (
    .clk            (clk),
    .rst_n          (rst_q),
    .rst_pin_n      (rst_n),
    .scan_en        (scan_en),
    .opreq_credit   (opreq_credit),
    .opreq_valid    (opreq_valid),
    .opreq_addr     (opreq_addr),
    .opreq_mask     (opreq_mask),
    .want           (want),
    .issue          (issue),
    .next_addr      (next_addr),
    .next_mask      (next_mask),
    .next_block_end (block_end),
    .pop            (pop),
    .head_mask      (head_mask),
    .head_block_end (head_block_end)
  );

  wge_opret u_opret (
    .clk            (clk),
    .rst_n          (rst_q),
    .rst_pin_n      (rst_n),
    .scan_en        (scan_en),
    .opret_valid    (opret_valid),
    .opret_data     (opret_data),
    .pop            (pop),
    .head_mask      (head_mask),
    .head_block_end (head_block_end),
    .feed_valid     (feed_valid[0]),
    .feed_last      (feed_last[0]),
    .feed_data      (feed_data[0])
  );

  wge_passacc u_passacc (
    .clk             (clk),
    .rst_n           (rst_q),
    .merge_valid     (merge_valid[0]),
    .merge_last      (merge_last[0]),
    .merge_data      (merge_data[0]),
    .block_start     (block_start),
    .block_row       (block_row),
    .block_first     (block_first),
    .block_final     (block_final),
    .merged          (merged),
    .retired         (retired),
    .sram_read       (sram_read),
    .sram_write      (sram_write),
    .sram_row        (sram_row),
    .sram_word_valid (sram_word_valid),
    .sram_word_slot  (sram_word_slot),
    .sram_word_data  (sram_word_data),
    .sram_old_slot   (sram_old_slot),
    .sram_old_word   (sram_old_word),
    .out_valid       (out_valid),
    .out_slot        (out_slot),
    .out_last        (out_last),
    .out_data        (out_data)
  );

  wge_sram u_sram0 (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .read       (sram_read[0]),
    .write      (sram_write[0]),
    .row        (sram_row[7:0]),
    .word_valid (sram_word_valid[0]),
    .word_slot  (sram_word_slot),
    .word_data  (sram_word_data),
    .old_slot   (sram_old_slot),
    .old_word   (sram_old_word[31:0])
  );

  wge_sram u_sram1 (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .read       (sram_read[1]),
    .write      (sram_write[1]),
    .row        (sram_row[15:8]),
    .word_valid (sram_word_valid[1]),
    .word_slot  (sram_word_slot),
    .word_data  (sram_word_data),
    .old_slot   (sram_old_slot),
    .old_word   (sram_old_word[63:32])
  );

  wge_sram u_sram2 (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .read       (sram_read[2]),
    .write      (sram_write[2]),
    .row        (sram_row[23:16]),
    .word_valid (sram_word_valid[2]),
    .word_slot  (sram_word_slot),
    .word_data  (sram_word_data),
    .old_slot   (sram_old_slot),
    .old_word   (sram_old_word[95:64])
  );

  wge_sram u_sram3 (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .read       (sram_read[3]),
    .write      (sram_write[3]),
    .row        (sram_row[31:24]),
    .word_valid (sram_word_valid[3]),
    .word_slot  (sram_word_slot),
    .word_data  (sram_word_data),
    .old_slot   (sram_old_slot),
    .old_word   (sram_old_word[127:96])
  );

  wge_outbuf u_outbuf (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_slot    (out_slot),
    .in_last    (out_last),
    .in_data    (out_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .block_sent (block_sent)
  );

  // tile row
  assign tile_rst_n[0] = rst_q;
  assign tile_index[0] = 3'd0;
  assign merge_valid[8] = 1'b0;
  assign merge_last[8] = 1'b0;
  assign merge_data[8] = '0;

  wge_tile u_tile0 (
    .clk             (clk),
    .rst_in_n        (tile_rst_n[0]),
    .rst_out_n       (tile_rst_n[1]),
    .index_in        (tile_index[0]),
    .index_out       (tile_index[1]),
    .feed_in_valid   (feed_valid[0]),
    .feed_in_last    (feed_last[0]),
    .feed_in_data    (feed_data[0]),
    .feed_out_valid  (feed_valid[1]),
    .feed_out_last   (feed_last[1]),
    .feed_out_data   (feed_data[1]),
    .merge_in_valid  (merge_valid[1]),
    .merge_in_last   (merge_last[1]),
    .merge_in_data   (merge_data[1]),
    .merge_out_valid (merge_valid[0]),
    .merge_out_last  (merge_last[0]),
    .merge_out_data  (merge_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_east[0]),
    .scan_out        (scan_east[1]),
    .scan_back_in    (scan_west[1]),
    .scan_back_out   (scan_west[0])
  );

  wge_tile u_tile1 (
    .clk             (clk),
    .rst_in_n        (tile_rst_n[1]),
    .rst_out_n       (tile_rst_n[2]),
    .index_in        (tile_index[1]),
    .index_out       (tile_index[2]),
    .feed_in_valid   (feed_valid[1]),
    .feed_in_last    (feed_last[1]),
    .feed_in_data    (feed_data[1]),
    .feed_out_valid  (feed_valid[2]),
    .feed_out_last   (feed_last[2]),
    .feed_out_data   (feed_data[2]),
    .merge_in_valid  (merge_valid[2]),
    .merge_in_last   (merge_last[2]),
    .merge_in_data   (merge_data[2]),
    .merge_out_valid (merge_valid[1]),
    .merge_out_last  (merge_last[1]),
    .merge_out_data  (merge_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_east[1]),
    .scan_out        (scan_east[2]),
    .scan_back_in    (scan_west[2]),
    .scan_back_out   (scan_west[1])
  );

  wge_tile u_tile2 (
    .clk             (clk),
    .rst_in_n        (tile_rst_n[2]),
    .rst_out_n       (tile_rst_n[3]),
    .index_in        (tile_index[2]),
    .index_out       (tile_index[3]),
    .feed_in_valid   (feed_valid[2]),
    .feed_in_last    (feed_last[2]),
    .feed_in_data    (feed_data[2]),
    .feed_out_valid  (feed_valid[3]),
    .feed_out_last   (feed_last[3]),
    .feed_out_data   (feed_data[3]),
    .merge_in_valid  (merge_valid[3]),
    .merge_in_last   (merge_last[3]),
    .merge_in_data   (merge_data[3]),
    .merge_out_valid (merge_valid[2]),
    .merge_out_last  (merge_last[2]),
    .merge_out_data  (merge_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_east[2]),
    .scan_out        (scan_east[3]),
    .scan_back_in    (scan_west[3]),
    .scan_back_out   (scan_west[2])
  );

  wge_tile u_tile3 (
    .clk             (clk),
    .rst_in_n        (tile_rst_n[3]),
    .rst_out_n       (tile_rst_n[4]),
    .index_in        (tile_index[3]),
    .index_out       (tile_index[4]),
    .feed_in_valid   (feed_valid[3]),
    .feed_in_last    (feed_last[3]),
    .feed_in_data    (feed_data[3]),
    .feed_out_valid  (feed_valid[4]),
    .feed_out_last   (feed_last[4]),
    .feed_out_data   (feed_data[4]),
    .merge_in_valid  (merge_valid[4]),
    .merge_in_last   (merge_last[4]),
    .merge_in_data   (merge_data[4]),
    .merge_out_valid (merge_valid[3]),
    .merge_out_last  (merge_last[3]),
    .merge_out_data  (merge_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_east[3]),
    .scan_out        (scan_east[4]),
    .scan_back_in    (scan_west[4]),
    .scan_back_out   (scan_west[3])
  );

  wge_tile u_tile4 (
    .clk             (clk),
    .rst_in_n        (tile_rst_n[4]),
    .rst_out_n       (tile_rst_n[5]),
    .index_in        (tile_index[4]),
    .index_out       (tile_index[5]),
    .feed_in_valid   (feed_valid[4]),
    .feed_in_last    (feed_last[4]),
    .feed_in_data    (feed_data[4]),
    .feed_out_valid  (feed_valid[5]),
    .feed_out_last   (feed_last[5]),
    .feed_out_data   (feed_data[5]),
    .merge_in_valid  (merge_valid[5]),
    .merge_in_last   (merge_last[5]),
    .merge_in_data   (merge_data[5]),
    .merge_out_valid (merge_valid[4]),
    .merge_out_last  (merge_last[4]),
    .merge_out_data  (merge_data[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_east[4]),
    .scan_out        (scan_east[5]),
    .scan_back_in    (scan_west[5]),
    .scan_back_out   (scan_west[4])
  );

  wge_tile u_tile5 (
    .clk             (clk),
    .rst_in_n        (tile_rst_n[5]),
    .rst_out_n       (tile_rst_n[6]),
    .index_in        (tile_index[5]),
    .index_out       (tile_index[6]),
    .feed_in_valid   (feed_valid[5]),
    .feed_in_last    (feed_last[5]),
    .feed_in_data    (feed_data[5]),
    .feed_out_valid  (feed_valid[6]),
    .feed_out_last   (feed_last[6]),
    .feed_out_data   (feed_data[6]),
    .merge_in_valid  (merge_valid[6]),
    .merge_in_last   (merge_last[6]),
    .merge_in_data   (merge_data[6]),
    .merge_out_valid (merge_valid[5]),
    .merge_out_last  (merge_last[5]),
    .merge_out_data  (merge_data[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_east[5]),
    .scan_out        (scan_east[6]),
    .scan_back_in    (scan_west[6]),
    .scan_back_out   (scan_west[5])
  );

  wge_tile u_tile6 (
    .clk             (clk),
    .rst_in_n        (tile_rst_n[6]),
    .rst_out_n       (tile_rst_n[7]),
    .index_in        (tile_index[6]),
    .index_out       (tile_index[7]),
    .feed_in_valid   (feed_valid[6]),
    .feed_in_last    (feed_last[6]),
    .feed_in_data    (feed_data[6]),
    .feed_out_valid  (feed_valid[7]),
    .feed_out_last   (feed_last[7]),
    .feed_out_data   (feed_data[7]),
    .merge_in_valid  (merge_valid[7]),
    .merge_in_last   (merge_last[7]),
    .merge_in_data   (merge_data[7]),
    .merge_out_valid (merge_valid[6]),
    .merge_out_last  (merge_last[6]),
    .merge_out_data  (merge_data[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_east[6]),
    .scan_out        (scan_east[7]),
    .scan_back_in    (scan_west[7]),
    .scan_back_out   (scan_west[6])
  );

  // east end of the row
  wge_tile u_tile7 (
    .clk             (clk),
    .rst_in_n        (tile_rst_n[7]),
    .rst_out_n       (),
    .index_in        (tile_index[7]),
    .index_out       (),
    .feed_in_valid   (feed_valid[7]),
    .feed_in_last    (feed_last[7]),
    .feed_in_data    (feed_data[7]),
    .feed_out_valid  (),
    .feed_out_last   (),
    .feed_out_data   (),
    .merge_in_valid  (merge_valid[8]),
    .merge_in_last   (merge_last[8]),
    .merge_in_data   (merge_data[8]),
    .merge_out_valid (merge_valid[7]),
    .merge_out_last  (merge_last[7]),
    .merge_out_data  (merge_data[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_east[7]),
    .scan_out        (scan_east[8]),
    .scan_back_in    (scan_east[8]),
    .scan_back_out   (scan_west[7])
  );

  // chains 4 and 5 are stitched by the flow, so only the tile chains are wired here
  assign scan_east[0] = scan_in[3:0];
  assign scan_out[3:0] = scan_west[0];
  assign scan_out[5:4] = 2'b00;

endmodule
