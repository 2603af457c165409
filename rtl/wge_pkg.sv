package wge_pkg;

  localparam int TILES = 8;
  localparam int SLOT_BITS = 64;
  localparam int FEED_BITS = TILES * SLOT_BITS;
  localparam logic [2:0] LAST_TILE = 3'd7;

  // group and block shape
  localparam int ROWS = 4;
  localparam int GROUP_BEATS = 8;
  localparam int PRODUCTS = 4;

  // lanes per tile; the tile is hardened at this count, so the top overrides no tile parameter
  localparam int TILE_LANES = 4;

  // fp32 constants
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_NEG_ZERO = 32'h8000_0000;

  // leading zeros of a 32-bit word, 32 when it is zero
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [31:0] empty;
    logic [31:0][4:0] count;

    for (int i = 0; i < 32; i++) begin
      empty[i] = !value[i];
      count[i] = '0;
    end

    // merge pairs of blocks, upper half first
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < (16 >> level); j++) begin
        if (empty[2*j+1]) begin
          count[j] = count[2*j] | (5'd1 << level);
        end else begin
          count[j] = count[2*j+1];
        end
        empty[j] = empty[2*j+1] & empty[2*j];
      end
    end

    return empty[0] ? 6'd32 : {1'b0, count[0]};
  endfunction

  // job configuration, held in ctrl and copied by sched at a start
  typedef struct packed {
    logic [3:0]  kb_last;
    logic [3:0]  cb_last;
    logic [2:0]  r_last;
    logic [2:0]  s_last;
    logic [7:0]  g_last;
    logic [7:0]  p_last;
    logic [7:0]  q_last;
    logic [9:0]  h_last;
    logic [9:0]  w_last;
    logic [2:0]  stride_m1;
    logic [2:0]  pad;
    logic [4:0]  slice_last;
    logic [23:0] dy_base;
    logic [23:0] dy_stride_k;
    logic [23:0] dy_stride_p;
    logic [23:0] dy_stride_q;
    logic [23:0] dy_stride_g;
    logic [23:0] x_base;
    logic [23:0] x_stride_c;
    logic [23:0] x_stride_h;
    logic [23:0] x_stride_w;
    logic [23:0] x_stride_g;
  } job_t;

  // position of an address generator along the reduction: batch group g, h = p * stride,
  // w = q * stride, and the walked part of each address
  typedef struct packed {
    logic [7:0]  g;
    logic [12:0] h;
    logic [10:0] w;
    logic [23:0] dy;
    logic [23:0] x;
  } position_t;

  // one group further along the reduction, batch group innermost
  function automatic position_t advance(
    input position_t   here,
    input job_t        job,
    input logic [10:0] q_last_w,
    input logic [23:0] dy_step_q,
    input logic [23:0] dy_step_p,
    input logic [23:0] x_step_q,
    input logic [23:0] x_step_p
  );
    position_t  there;
    logic [3:0] stride;

    stride = {1'b0, job.stride_m1} + 4'd1;
    there = here;
    if (here.g != job.g_last) begin
      there.g = here.g + 8'd1;
      there.dy = here.dy + job.dy_stride_g;
      there.x = here.x + job.x_stride_g;
    end else if (here.w != q_last_w) begin
      there.g = '0;
      there.w = here.w + 11'(stride);
      there.dy = here.dy + dy_step_q;
      there.x = here.x + x_step_q;
    end else begin
      there.g = '0;
      there.w = '0;
      there.h = here.h + 13'(stride);
      there.dy = here.dy + dy_step_p;
      there.x = here.x + x_step_p;
    end
    return there;
  endfunction

endpackage
