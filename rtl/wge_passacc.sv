module wge_passacc (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          merge_valid,
  input  logic          merge_last,
  input  logic [31:0]   merge_data,

  input  logic          block_start,
  input  logic [7:0]    block_row,
  input  logic          block_first,
  input  logic          block_final,
  output logic          merged,
  output logic          retired,

  output logic [3:0]    sram_read,
  output logic [3:0]    sram_write,
  output logic [31:0]   sram_row,
  output logic [3:0]    sram_word_valid,
  output logic [1:0]    sram_word_slot,
  output logic [31:0]   sram_word_data,
  output logic [1:0]    sram_old_slot,
  input  logic [127:0]  sram_old_word,

  output logic          out_valid,
  output logic [1:0]    out_slot,
  output logic          out_last,
  output logic [31:0]   out_data
);

  typedef struct packed {
    logic [3:0] index;
    logic [7:0] row;
    logic       first;
    logic       final_pass;
    logic       last;
  } tag_t;

  // descriptor queue
  logic [9:0]   pending [2];
  logic         push_pointer;
  logic         pop_pointer;
  logic [1:0]   pending_count;
  logic [7:0]   head_row;
  logic         head_first;
  logic         head_final;

  logic         in_valid;
  logic         in_last;
  logic [31:0]  in_data;
  logic [3:0]   in_index;
  logic         valid1;
  logic         valid2;
  logic         add_valid;
  logic         bypass_valid;
  tag_t         tag1;
  tag_t         tag2;
  tag_t         tag3;
  logic [31:0]  data1;
  logic [31:0]  data2;
  logic [31:0]  old_operand;
  logic [31:0]  new_operand;
  logic         sum_valid;
  tag_t         sum_tag;
  logic [31:0]  sum;
  logic         result_valid;
  tag_t         result_tag;
  logic [31:0]  result_data;
  logic [3:0]   row_open;

  // block descriptors
  always_ff @(posedge clk)
    if (block_start)
      pending[push_pointer] <= {block_row, block_first, block_final};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= 1'b0;
      pop_pointer <= 1'b0;
      pending_count <= '0;
    end else begin
      if (block_start)
        push_pointer <= !push_pointer;
      if (merged)
        pop_pointer <= !pop_pointer;
      pending_count <= pending_count + 2'(block_start) - 2'(merged);
    end
  end

  assign {head_row, head_first, head_final} = pending[pop_pointer];

  // merge input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_index <= '0;
    end else begin
      in_valid <= merge_valid;
      in_last <= merge_valid && merge_last;
      if (in_valid)
        in_index <= in_last ? '0 : in_index + 4'd1;
    end
  end

  always_ff @(posedge clk)
    in_data <= merge_data;

  assign merged = in_valid && in_last;

  // old row read as word 4j arrives
  always_comb
    for (int j = 0; j < 4; j++)
      sram_read[j] = in_valid && !head_first && in_index == 4'(4 * j);

  // two stages to meet the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      add_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      add_valid <= valid2 && !tag2.first;
      bypass_valid <= valid2 && tag2.first;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= {in_index, head_row, head_first, head_final, in_last};
    data1 <= in_data;
    tag2 <= tag1;
    data2 <= data1;
    tag3 <= tag2;
    old_operand <= sram_old_word[32*tag2.index[3:2] +: 32];
    new_operand <= data2;
  end

  assign sram_old_slot = tag2.index[1:0];

  // pass adder, old partial first. A row write reaches the SRAM 6 cycles plus the adder's
  // latency after the row's first word, so that latency must stay under 4 x LANES - 6 cycles
  // (6 at three lanes) to keep the write off the next block's read of the same SRAM.
  wge_fp32_add #(
    .TAG_WIDTH ($bits(tag_t))
  ) u_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (add_valid),
    .in_tag    (tag3),
    .a         (old_operand),
    .b         (new_operand),
    .out_valid (sum_valid),
    .out_tag   (sum_tag),
    .result    (sum)
  );

  // first-pass words skip the adder and never meet a sum, since passes run in order
  assign result_valid = bypass_valid || sum_valid;
  assign result_tag = bypass_valid ? tag3 : sum_tag;
  assign result_data = bypass_valid ? new_operand : sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      retired <= 1'b0;
    else
      retired <= result_valid && result_tag.last;
  end

  // row writes and results
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sram_word_valid[j] = result_valid && !result_tag.final_pass && result_tag.index[3:2] == 2'(j);
      sram_write[j] = sram_word_valid[j] && result_tag.index[1:0] == 2'd3;
      sram_row[8*j +: 8] = sram_write[j] ? result_tag.row : head_row;
    end
  end

  assign sram_word_slot = result_tag.index[1:0];
  assign sram_word_data = result_data;
  assign out_valid = result_valid && result_tag.final_pass;
  assign out_slot = result_tag.index[1:0];
  assign out_last = result_tag.last;
  assign out_data = result_data;

  // rows gathered and not yet written, for the read-after-write check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (in_valid && !head_final && in_index == 4'(4 * j))
          row_open[j] <= 1'b1;
        else if (sram_write[j])
          row_open[j] <= 1'b0;
      end
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      descriptor_present: assert (!in_valid || pending_count != '0);
      descriptor_room: assert (!block_start || pending_count != 2'd2 || merged);
      one_result: assert (!(bypass_valid && sum_valid));
      single_port: assert ((sram_read & sram_write) == '0);
      row_written: assert ((sram_read & row_open) == '0);
    end
  end

endmodule
