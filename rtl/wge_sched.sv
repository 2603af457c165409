module wge_sched #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start_req,
  output logic                start_ack,
  output logic                start_refused,
  output logic                done_req,
  input  logic                done_ack,
  input  wge_pkg::job_t       job_in,

  output logic                want,
  input  logic                issue,
  output logic [2:0]          word,
  output logic                block_end,

  output wge_pkg::job_t       job,
  output logic [23:0]         dy_step_q,
  output logic [23:0]         dy_step_p,
  output logic [23:0]         x_step_q,
  output logic [23:0]         x_step_p,
  output logic                walk_clear,
  output logic [7:0]          walk_load,
  output wge_pkg::position_t  walk_position,
  output logic [10:0]         q_last_w,
  output logic [10:0]         p_last_h,
  output logic                cur_load,
  output logic                cur_step,
  output logic [23:0]         dy_block,
  output logic [23:0]         x_block,
  output logic signed [3:0]   h_low,
  output logic signed [11:0]  h_high,
  output logic signed [3:0]   w_low,
  output logic signed [11:0]  w_high,

  output logic                block_start,
  output logic [7:0]          block_row,
  output logic                block_first,
  output logic                block_final,
  input  logic                merged,
  input  logic                retired,
  input  logic                block_sent
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    SETUP,
    RUN
  } state_t;

  state_t             state;

  // setup arithmetic
  logic [4:0]         program_step;
  logic               multiplying;
  logic [24:0]        acc;
  logic [24:0]        multiplicand;
  logic [8:0]         multiplier;
  logic               subtract;
  logic [24:0]        init_value;
  logic               init_keep;
  logic [24:0]        source;
  logic [8:0]         factor;
  logic               negate;
  logic               step_finished;
  logic               setup_finished;
  logic [7:0]         block_last;
  logic [23:0]        r_start;
  logic [23:0]        s_start;
  logic [23:0]        c_step;
  logic               copy;
  logic               job_clk;

  // block sequence
  logic [4:0]         group;
  logic               loaded;
  logic               active;
  logic               exhausted;
  logic [3:0]         next_kb;
  logic [3:0]         next_cb;
  logic [2:0]         next_r;
  logic [2:0]         next_s;
  logic [7:0]         next_row;
  logic [23:0]        next_dy_k;
  logic [23:0]        next_x_c;
  logic [23:0]        next_x_r;
  logic [23:0]        next_x_s;
  logic signed [3:0]  next_r_offset;
  logic signed [3:0]  next_s_offset;
  logic               next_first;
  logic               next_final;
  logic [24:0]        remaining;
  logic [8:0]         pass_groups;
  logic               pass_end;
  logic               block_clk;
  logic               load_ready;
  logic               jump_now;
  logic               job_done;

  // slice start walk
  wge_pkg::position_t walk;
  logic               walking;
  logic               walk_all;
  logic [2:0]         walk_slice;
  logic [4:0]         walk_group;
  logic               walk_now;
  logic               walk_all_now;
  logic               walk_finished;

  // throttle
  logic [1:0]         open_merge;
  logic [2:0]         open_write;
  logic [1:0]         open_out;
  logic               allowed;

  // job copy
  assign copy = state == IDLE && start_req && !start_ack;

  wge_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk)
    job <= job_in;

  // setup program, one multiply-accumulate a step
  always_comb begin
    init_value = '0;
    init_keep = 1'b0;
    source = '0;
    factor = '0;
    negate = 1'b0;
    case (program_step)
      5'd0: begin
        source = 25'(job.kb_last) + 25'd1;
        factor = 9'(job.cb_last) + 9'd1;
      end
      5'd1: begin
        source = acc;
        factor = 9'(job.r_last) + 9'd1;
      end
      5'd2: begin
        source = acc;
        factor = 9'(job.s_last) + 9'd1;
      end
      5'd3: begin
        init_value = 25'(job.dy_stride_q);
        source = 25'(job.dy_stride_g);
        factor = 9'(job.g_last);
        negate = 1'b1;
      end
      5'd4: begin
        init_value = 25'(job.dy_stride_p);
        source = 25'(job.dy_stride_q);
        factor = 9'(job.q_last);
        negate = 1'b1;
      end
      5'd5: begin
        init_keep = 1'b1;
        source = 25'(job.dy_stride_g);
        factor = 9'(job.g_last);
        negate = 1'b1;
      end
      5'd6: begin
        source = 25'(job.x_stride_w);
        factor = 9'(job.stride_m1) + 9'd1;
      end
      5'd7: begin
        source = 25'(job.x_stride_h);
        factor = 9'(job.stride_m1) + 9'd1;
      end
      5'd8: begin
        init_value = 25'(x_step_p);
        source = 25'(x_step_q);
        factor = 9'(job.q_last);
        negate = 1'b1;
      end
      5'd9: begin
        init_keep = 1'b1;
        source = 25'(job.x_stride_g);
        factor = 9'(job.g_last);
        negate = 1'b1;
      end
      5'd10: begin
        init_value = 25'(x_step_q);
        source = 25'(job.x_stride_g);
        factor = 9'(job.g_last);
        negate = 1'b1;
      end
      5'd11: begin
        source = 25'(job.x_stride_h);
        factor = 9'(job.pad);
        negate = 1'b1;
      end
      5'd12: begin
        source = 25'(job.x_stride_w);
        factor = 9'(job.pad);
        negate = 1'b1;
      end
      5'd13: begin
        source = 25'(job.x_stride_c);
        factor = 9'(LANES);
      end
      5'd14: begin
        source = 25'(job.q_last);
        factor = 9'(job.stride_m1) + 9'd1;
      end
      5'd15: begin
        source = 25'(job.p_last);
        factor = 9'(job.stride_m1) + 9'd1;
      end
      5'd16: begin
        source = 25'(job.g_last) + 25'd1;
        factor = 9'(job.p_last) + 9'd1;
      end
      default: begin
        source = acc;
        factor = 9'(job.q_last) + 9'd1;
      end
    endcase
  end

  assign step_finished = multiplying && multiplier == '0;
  assign setup_finished = state == SETUP && step_finished && program_step == 5'd17;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
      program_step <= '0;
    end else if (copy) begin
      multiplying <= 1'b0;
      program_step <= '0;
    end else if (state == CHECK || state == SETUP) begin
      if (!multiplying) begin
        multiplying <= 1'b1;
      end else if (multiplier == '0) begin
        multiplying <= 1'b0;
        program_step <= setup_finished ? '0 : program_step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!multiplying) begin
      acc <= init_keep ? acc : init_value;
      multiplicand <= source;
      multiplier <= factor;
      subtract <= negate;
    end else if (multiplier != '0) begin
      if (multiplier[0])
        acc <= subtract ? acc - multiplicand : acc + multiplicand;
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_finished) begin
      case (program_step)
        5'd2: block_last <= acc[7:0] - 8'd1;
        5'd3: dy_step_q <= acc[23:0];
        5'd5: dy_step_p <= acc[23:0];
        5'd6: x_step_q <= acc[23:0];
        5'd7: x_step_p <= acc[23:0];
        5'd9: x_step_p <= acc[23:0];
        5'd10: x_step_q <= acc[23:0];
        5'd11: r_start <= acc[23:0];
        5'd12: s_start <= acc[23:0];
        5'd13: c_step <= acc[23:0];
        5'd14: q_last_w <= acc[10:0];
        5'd15: p_last_h <= acc[10:0];
        default: ;
      endcase
    end
  end

  // start and done handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      start_ack <= 1'b0;
      start_refused <= 1'b0;
      done_req <= 1'b0;
    end else begin
      if (start_ack && !start_req)
        start_ack <= 1'b0;
      if (done_req && done_ack)
        done_req <= 1'b0;
      case (state)
        IDLE: begin
          if (copy)
            state <= CHECK;
        end
        CHECK: begin
          if (step_finished && program_step == 5'd2) begin
            start_ack <= 1'b1;
            if (acc > 25'd256) begin
              start_refused <= 1'b1;
              state <= IDLE;
            end else begin
              start_refused <= 1'b0;
              state <= SETUP;
            end
          end
        end
        default: begin
          if (start_req && !start_ack) begin
            start_ack <= 1'b1;
            start_refused <= 1'b1;
          end
          if (job_done) begin
            done_req <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
      if (setup_finished)
        state <= RUN;
    end
  end

  // request sequence
  assign pass_groups = {job.slice_last, 3'b000} + 9'd8;
  assign next_final = remaining <= 25'(pass_groups);
  assign pass_end = next_row == block_last;
  assign block_end = word == 3'd7 && group == job.slice_last;
  assign load_ready = state == RUN && !exhausted && !walking && !walk_clear;
  assign cur_load = load_ready && (!loaded || (issue && block_end));
  assign cur_step = issue && word == 3'd7 && !block_end;
  assign jump_now = cur_load && pass_end && !next_final;
  assign block_start = issue && !active;
  assign allowed = open_merge != 2'd2 && (!block_final || open_out != 2'd2);
  assign want = state == RUN && loaded && (active || allowed);
  assign job_done = state == RUN && exhausted && !loaded && !walking && open_write == '0 && open_out == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      group <= '0;
      loaded <= 1'b0;
      active <= 1'b0;
      exhausted <= 1'b0;
      next_first <= 1'b0;
    end else if (setup_finished) begin
      word <= '0;
      group <= '0;
      loaded <= 1'b0;
      active <= 1'b0;
      exhausted <= 1'b0;
      next_first <= 1'b1;
    end else begin
      if (issue) begin
        word <= word + 3'd1;
        active <= !block_end;
        if (word == 3'd7)
          group <= block_end ? '0 : group + 5'd1;
      end
      if (cur_load)
        loaded <= 1'b1;
      else if (issue && block_end)
        loaded <= 1'b0;
      if (cur_load && pass_end) begin
        next_first <= 1'b0;
        exhausted <= next_final;
      end
    end
  end

  // next block
  wge_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (cur_load | setup_finished),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (setup_finished) begin
      next_kb <= '0;
      next_cb <= '0;
      next_r <= '0;
      next_s <= '0;
      next_row <= '0;
      next_dy_k <= job.dy_base;
      next_x_c <= job.x_base;
      next_x_r <= r_start;
      next_x_s <= s_start;
      next_r_offset <= -$signed({1'b0, job.pad});
      next_s_offset <= -$signed({1'b0, job.pad});
      remaining <= acc;
    end else begin
      dy_block <= next_dy_k;
      x_block <= next_x_c + next_x_r + next_x_s;
      h_low <= -next_r_offset;
      h_high <= $signed({2'b00, job.h_last}) - 12'(next_r_offset);
      w_low <= -next_s_offset;
      w_high <= $signed({2'b00, job.w_last}) - 12'(next_s_offset);
      block_row <= next_row;
      block_first <= next_first;
      block_final <= next_final;
      next_row <= pass_end ? '0 : next_row + 8'd1;
      if (pass_end)
        remaining <= remaining - 25'(pass_groups);
      if (next_s != job.s_last) begin
        next_s <= next_s + 3'd1;
        next_x_s <= next_x_s + job.x_stride_w;
        next_s_offset <= next_s_offset + 4'sd1;
      end else begin
        next_s <= '0;
        next_x_s <= s_start;
        next_s_offset <= -$signed({1'b0, job.pad});
        if (next_r != job.r_last) begin
          next_r <= next_r + 3'd1;
          next_x_r <= next_x_r + job.x_stride_h;
          next_r_offset <= next_r_offset + 4'sd1;
        end else begin
          next_r <= '0;
          next_x_r <= r_start;
          next_r_offset <= -$signed({1'b0, job.pad});
          if (next_cb != job.cb_last) begin
            next_cb <= next_cb + 4'd1;
            next_x_c <= next_x_c + c_step;
          end else begin
            next_cb <= '0;
            next_x_c <= job.x_base;
            if (next_kb != job.kb_last) begin
              next_kb <= next_kb + 4'd1;
              next_dy_k <= next_dy_k + {job.dy_stride_k[21:0], 2'b00};
            end else begin
              next_kb <= '0;
              next_dy_k <= job.dy_base;
            end
          end
        end
      end
    end
  end

  // slice start walk
  assign walk_now = walking || jump_now;
  assign walk_all_now = walk_all || jump_now;
  assign walk_finished = walk_group == job.slice_last && walk_slice == (walk_all_now ? 3'd7 : 3'd6);
  assign walk_position = wge_pkg::advance(walk, job, q_last_w, dy_step_q, dy_step_p, x_step_q, x_step_p);

  always_comb
    for (int t = 0; t < 8; t++)
      walk_load[t] = walk_now && walk_group == job.slice_last && 3'(t) == (walk_all_now ? walk_slice : walk_slice + 3'd1);

  // the walk ends on the last tile's start, where the jump to the next pass begins
  always_ff @(posedge clk) begin
    if (walk_clear)
      walk <= '0;
    else if (walk_now)
      walk <= walk_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_clear <= 1'b0;
      walking <= 1'b0;
      walk_all <= 1'b0;
      walk_slice <= '0;
      walk_group <= '0;
    end else begin
      walk_clear <= setup_finished;
      if (walk_clear) begin
        walking <= 1'b1;
      end else if (walk_now) begin
        if (walk_finished) begin
          walking <= 1'b0;
          walk_all <= 1'b0;
          walk_slice <= '0;
          walk_group <= '0;
        end else begin
          walking <= 1'b1;
          walk_all <= walk_all_now;
          if (walk_group == job.slice_last) begin
            walk_group <= '0;
            walk_slice <= walk_slice + 3'd1;
          end else begin
            walk_group <= walk_group + 5'd1;
          end
        end
      end
    end
  end

  // blocks in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_merge <= '0;
      open_write <= '0;
      open_out <= '0;
    end else begin
      open_merge <= open_merge + 2'(block_start) - 2'(merged);
      open_write <= open_write + 3'(block_start) - 3'(retired);
      open_out <= open_out + 2'(block_start && block_final) - 2'(block_sent);
    end
  end

endmodule
