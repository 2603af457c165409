module wge_sched_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic       exhausted,
  input logic       loaded,
  input logic       walking,
  input logic       walk_clear,
  input logic [2:0] open_write,
  input logic [1:0] open_out
);

  // every flop starts free in the proof, so nothing is judged before the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb begin
    if (reset_seen) begin
      no_walk_when_exhausted: assert (!exhausted || (!walking && !walk_clear));
      no_walk_at_job_done: assert (!(running && exhausted && !loaded && open_write == '0 && open_out == '0 && walking));
    end
  end

endmodule

bind wge_sched wge_sched_checks u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .running    (state == RUN),
  .exhausted  (exhausted),
  .loaded     (loaded),
  .walking    (walking),
  .walk_clear (walk_clear),
  .open_write (open_write),
  .open_out   (open_out)
);
