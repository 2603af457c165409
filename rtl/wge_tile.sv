module wge_tile
  import wge_pkg::*;
#(
  parameter int LANES = TILE_LANES
) (
  input  logic                 clk,
  input  logic                 rst_in_n,
  output logic                 rst_out_n,
  input  logic [2:0]           index_in,
  output logic [2:0]           index_out,
  input  logic                 feed_in_valid,
  input  logic                 feed_in_last,
  input  logic [FEED_BITS-1:0] feed_in_data,
  output logic                 feed_out_valid,
  output logic                 feed_out_last,
  output logic [FEED_BITS-1:0] feed_out_data,
  input  logic                 merge_in_valid,
  input  logic                 merge_in_last,
  input  logic [31:0]          merge_in_data,
  output logic                 merge_out_valid,
  output logic                 merge_out_last,
  output logic [31:0]          merge_out_data,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  input  logic [3:0]           scan_back_in,
  output logic [3:0]           scan_back_out
);

  localparam int WORD_BITS = $clog2(ROWS * LANES);

  // chains are stitched by the flow
  assign scan_out = 4'd0;
  assign scan_back_out = 4'd0;

  // feed
  logic                rst_n;
  logic [2:0]          index;
  logic                op_valid;
  logic                op_clear;
  logic                op_final;
  logic [31:0]         op_dy;
  logic [LANES*32-1:0] op_x;

  wge_feed #(
    .LANES(LANES)
  ) u_feed (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_in_n       (rst_in_n),
    .rst_out_n      (rst_out_n),
    .rst_n          (rst_n),
    .index_in       (index_in),
    .index_out      (index_out),
    .index          (index),
    .feed_in_valid  (feed_in_valid),
    .feed_in_last   (feed_in_last),
    .feed_in_data   (feed_in_data),
    .feed_out_valid (feed_out_valid),
    .feed_out_last  (feed_out_last),
    .feed_out_data  (feed_out_data),
    .op_valid       (op_valid),
    .op_clear       (op_clear),
    .op_final       (op_final),
    .op_dy          (op_dy),
    .op_x           (op_x)
  );

  // lanes
  logic [LANES-1:0]    result_valid;
  logic [LANES*32-1:0] result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wge_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .op_valid     (op_valid),
      .op_clear     (op_clear),
      .op_final     (op_final),
      .dy           (op_dy),
      .x            (op_x[32*lane+:32]),
      .result_valid (result_valid[lane]),
      .result       (result[32*lane+:32])
    );
  end

  // drain
  logic [WORD_BITS-1:0] own_index;
  logic                 own_release;
  logic [31:0]          own_data;
  logic                 own_ready;
  logic                 own_full;

  wge_drain #(
    .LANES(LANES)
  ) u_drain (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .capture      (&result_valid),
    .capture_data (result),
    .read_index   (own_index),
    .read_release (own_release),
    .read_data    (own_data),
    .read_ready   (own_ready),
    .read_full    (own_full)
  );

  // merge
  wge_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .index           (index),
    .merge_in_valid  (merge_in_valid),
    .merge_in_last   (merge_in_last),
    .merge_in_data   (merge_in_data),
    .merge_out_valid (merge_out_valid),
    .merge_out_last  (merge_out_last),
    .merge_out_data  (merge_out_data),
    .own_index       (own_index),
    .own_release     (own_release),
    .own_data        (own_data),
    .own_ready       (own_ready),
    .own_full        (own_full)
  );

endmodule
