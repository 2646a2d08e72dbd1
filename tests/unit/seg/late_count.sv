// Late entry count hold
module late_count
  import puffbird_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic                         early_stream,
  input logic                         early_odd,
  input logic                         early_hunt_enable,
  input logic                         early_contiguous,
  input logic [SEG_DISTANCE_BITS-1:0] early_distance,
  input logic [5:0]                   early_bytes,
  input seg_track_t                   early_context,
  input logic [8*SEG_HEAD_COUNT-1:0]  early_head,
  input logic [6:0]                   early_tail_count,
  input logic [3:0]                   lane_valid,
  input logic [3:0]                   result_valid,
  input logic [3:0]                   result_digest_checked,
  input logic [3:0]                   result_digest_ok,
  input logic [3:0][6:0]              align_start,
  input logic [3:0][7:0]              align_type,
  input logic [3:0][23:0]             align_plen
);

  localparam int ENTRY = 34;

  seg_track_t aged [1:SEG_PIPE_REACH-1];

  tracker #(
    .VERIFIERS (4)
  ) u_tracker (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .early_stream          (early_stream),
    .early_odd             (early_odd),
    .early_hunt_enable     (early_hunt_enable),
    .early_contiguous      (early_contiguous),
    .early_distance        (early_distance),
    .early_bytes           (early_bytes),
    .early_context         (early_context),
    .early_head            (early_head),
    .early_tail_count      (early_tail_count),
    .lane_valid            (lane_valid),
    .result_valid          (result_valid),
    .result_digest_checked (result_digest_checked),
    .result_digest_ok      (result_digest_ok),
    .align_start           (align_start),
    .align_type            (align_type),
    .align_plen            (align_plen),
    .track                 (),
    .aged                  (aged),
    .record_valid          (),
    .record_lane           (),
    .count_found           (),
    .count_lost            (),
    .count_digest          (),
    .count_parity          (),
    .count_unchecked       ()
  );

  // Reset at the first edge, unless POWER_UP leaves the reset free
  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

`ifndef POWER_UP
  always @(*) begin
    if (first) begin
      assume (!rst_n);
    end
  end
`endif

  // Check that the entry holds the value it would load whenever its load
  // enable is low, from the second edge on
  always @(posedge clk) begin
    if (!first && !u_tracker.entry_load[ENTRY]) begin
      assert (u_tracker.g_hold[ENTRY].g_late.count_q == u_tracker.entry_early[ENTRY].track.count);
    end
  end

endmodule
