// Window assembly
module window
  import puffbird_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // beat at the window stage
  input  logic                          beat_stream,
  input  logic                          beat_contiguous,
  input  logic [SEG_DISTANCE_BITS-1:0]  beat_distance,
  input  logic [5:0]                    beat_bytes,
  input  logic [255:0]                  beat_data,
  input  logic [8*SEG_TAIL_BYTES-1:0]   restore_bytes,
  input  logic [6:0]                    restore_count,

  // filter
  output logic                          window_valid,
  output logic [1023:0]                 window_bytes,
  output logic [6:0]                    window_tail_count,
  output logic [5:0]                    window_beat_count,

  // verifiers
  output logic [1023:0]                 lane_window,

  // tracker, a stage ahead of its loop: window bytes 89 to 127
  output logic [8*SEG_HEAD_COUNT-1:0]   head_bytes,
  output logic [6:0]                    head_tail_count,

  // straddle save
  output logic [8*SEG_TAIL_BYTES-1:0]   save_bytes
);

  localparam int TAIL_BITS = 8 * SEG_TAIL_BYTES;
  localparam int RAW_BITS = TAIL_BITS + 256;
  localparam int HELD = SEG_WINDOW_STAGE + 1;
  localparam int LANE = SEG_LANE_STAGE;
  localparam int FIRST_AFTER = HELD + 1;
  localparam int LAST_AFTER = SEG_WINDOW_STAGE + SEG_PIPE_REACH;
  localparam int HEAD = SEG_TRACK_STAGE - 1;
  localparam int HEAD_BITS = 8 * SEG_HEAD_COUNT;

  logic                          valid_q;
  logic [6:0]                    tail_count_q;
  logic [5:0]                    beat_count_q;
  logic [RAW_BITS-1:0]           raw_q [HELD:LANE];
  logic [RAW_BITS-1:0]           shifted [7];
  logic [7:0]                    sum;
  logic [6:0]                    after_count;
  logic [TAIL_BITS-1:0]          after_q [FIRST_AFTER:LAST_AFTER];
  logic [6:0]                    after_count_q [FIRST_AFTER:LAST_AFTER];
  logic [SEG_PIPE_REACH:1]       pick_after;
  logic                          pick_restore;
  logic [TAIL_BITS-1:0]          tail;
  logic [6:0]                    tail_count;
  logic [6:0]                    lane_tail_count_q [HELD+1:LANE];
  logic [HEAD_BITS-1:0]          head_q [LANE+1:HEAD];
  logic [6:0]                    head_tail_q [LANE+1:HEAD];

  // Stream after the held beat: its last 75 bytes, shifted by the beat's
  // length with the high bits first on a narrowing source
  assign shifted[0] = raw_q[HELD];

  for (genvar level = 0; level < 6; level++) begin : g_shift
    localparam int BYTES = 1 << (5 - level);
    assign shifted[level+1] = beat_count_q[5-level] ? shifted[level] >> (8 * BYTES) : shifted[level];
  end

  assign sum         = {1'b0, tail_count_q} + {2'b00, beat_count_q};
  assign after_count = (sum > 8'(SEG_TAIL_BYTES)) ? 7'(SEG_TAIL_BYTES) : sum[6:0];

  // Pick the tail: a beat in flight, or the restored fragment
  for (genvar distance = 1; distance <= SEG_PIPE_REACH; distance++) begin : g_pick
    assign pick_after[distance] = beat_stream & beat_contiguous &
                                  (beat_distance == SEG_DISTANCE_BITS'(distance));
  end

  assign pick_restore = beat_stream & beat_contiguous & (pick_after == '0);

  always_comb begin
    tail       = {TAIL_BITS{pick_after[1]}} & shifted[6][TAIL_BITS-1:0];
    tail_count = {7{pick_after[1]}} & after_count;
    for (int distance = 2; distance <= SEG_PIPE_REACH; distance++) begin
      tail       = tail | ({TAIL_BITS{pick_after[distance]}} & after_q[SEG_WINDOW_STAGE+distance]);
      tail_count = tail_count | ({7{pick_after[distance]}} & after_count_q[SEG_WINDOW_STAGE+distance]);
    end
    tail       = tail | ({TAIL_BITS{pick_restore}} & restore_bytes);
    tail_count = tail_count | ({7{pick_restore}} & restore_count);
  end

  // Window register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= beat_stream;
    end
  end

  always_ff @(posedge clk) begin
    tail_count_q   <= beat_stream ? tail_count : 7'd0;
    beat_count_q   <= beat_stream ? beat_bytes : 6'd0;
    raw_q[HELD]    <= {beat_data, tail};
  end

  assign window_valid      = valid_q;
  assign window_bytes      = {raw_q[HELD], {(8*SEG_TAIL_FIRST){1'b0}}};
  assign window_tail_count = tail_count_q;
  assign window_beat_count = beat_count_q;

  // Raw windows on to the verifiers
  always_ff @(posedge clk) begin
    for (int stage = HELD + 1; stage <= LANE; stage++) begin
      raw_q[stage] <= raw_q[stage-1];
    end
  end

  assign lane_window = {raw_q[LANE], {(8*SEG_TAIL_FIRST){1'b0}}};

  // Bytes at the boundary offsets on to the tracker
  always_ff @(posedge clk) begin
    lane_tail_count_q[HELD+1] <= tail_count_q;
    for (int stage = HELD + 2; stage <= LANE; stage++) begin
      lane_tail_count_q[stage] <= lane_tail_count_q[stage-1];
    end
    head_q[LANE+1]      <= raw_q[LANE][RAW_BITS-1 -: HEAD_BITS];
    head_tail_q[LANE+1] <= lane_tail_count_q[LANE];
    for (int stage = LANE + 2; stage <= HEAD; stage++) begin
      head_q[stage]      <= head_q[stage-1];
      head_tail_q[stage] <= head_tail_q[stage-1];
    end
  end

  assign head_bytes      = head_q[HEAD];
  assign head_tail_count = head_tail_q[HEAD];

  // Stream tails after each beat in flight, read by the forwarding and
  // the save
  always_ff @(posedge clk) begin
    after_q[FIRST_AFTER]       <= shifted[6][TAIL_BITS-1:0];
    after_count_q[FIRST_AFTER] <= after_count;
    for (int stage = FIRST_AFTER + 1; stage <= LAST_AFTER; stage++) begin
      after_q[stage]       <= after_q[stage-1];
      after_count_q[stage] <= after_count_q[stage-1];
    end
  end

  assign save_bytes = after_q[SEG_WRITE_STAGE];

endmodule
