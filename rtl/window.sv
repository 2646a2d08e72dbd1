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

  // tracker
  output logic [8*SEG_HEAD_COUNT-1:0]   head_bytes,
  output logic [6:0]                    head_tail_count,
  output logic [5:0]                    head_beat_count,

  // straddle save
  output logic [8*SEG_TAIL_BYTES-1:0]   save_bytes
);

  localparam int TAIL_BITS = 8 * SEG_TAIL_BYTES;
  localparam int SOURCE_BITS = TAIL_BITS + 256;
  localparam int AGES = SEG_PIPE_REACH - 1;
  localparam int LANE_DELAY = SEG_LANE_STAGE - SEG_WINDOW_STAGE - 1;
  localparam int HEAD_DELAY = SEG_DECODE_STAGE - SEG_LANE_STAGE;

  typedef struct packed {
    logic [255:0]   beat;
    logic [TAIL_BITS-1:0] tail;
    logic [6:0]     tail_count;
    logic [5:0]     beat_count;
  } held_t;

  logic                         valid_q;
  held_t                        held_q;
  logic [SOURCE_BITS-1:0]       shifted [7];
  logic [7:0]                   sum;
  logic [6:0]                   shift_count;
  logic [AGES:1][TAIL_BITS-1:0] age_bytes_q;
  logic [AGES:1][6:0]           age_count_q;
  logic [SEG_PIPE_REACH:1]      pick_age;
  logic                         pick_restore;
  logic [TAIL_BITS-1:0]         tail;
  logic [6:0]                   tail_count;
  held_t                        lane_q [LANE_DELAY+1];
  logic [8*SEG_HEAD_COUNT-1:0]  head_q [HEAD_DELAY+1];
  logic [6:0]                   head_tail_q [HEAD_DELAY+1];
  logic [5:0]                   head_beat_q [HEAD_DELAY+1];

  // Tail after the held beat: its last 75 bytes of tail and beat
  assign shifted[0] = {held_q.beat, held_q.tail};

  for (genvar level = 0; level < 6; level++) begin : g_shift
    assign shifted[level+1] = held_q.beat_count[level] ? shifted[level] >> (8 << level) : shifted[level];
  end

  assign sum         = {1'b0, held_q.tail_count} + {2'b00, held_q.beat_count};
  assign shift_count = valid_q ? ((sum > 8'(SEG_TAIL_BYTES)) ? 7'(SEG_TAIL_BYTES) : sum[6:0]) : 7'd0;

  // Tails of the last beats, by age in cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count_q <= '0;
    end else begin
      age_count_q[1] <= shift_count;
      for (int age = 2; age <= AGES; age++) begin
        age_count_q[age] <= age_count_q[age-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    age_bytes_q[1] <= shifted[6][TAIL_BITS-1:0];
    for (int age = 2; age <= AGES; age++) begin
      age_bytes_q[age] <= age_bytes_q[age-1];
    end
  end

  assign save_bytes = age_bytes_q[SEG_SAVE_AGE];

  // Pick the tail: held beat, an older beat, or the restored fragment
  for (genvar distance = 1; distance <= SEG_PIPE_REACH; distance++) begin : g_pick
    assign pick_age[distance] = beat_stream & beat_contiguous &
                                (beat_distance == SEG_DISTANCE_BITS'(distance));
  end

  assign pick_restore = beat_stream & beat_contiguous & (pick_age == '0);

  always_comb begin
    tail       = {TAIL_BITS{pick_age[1]}} & shifted[6][TAIL_BITS-1:0];
    tail_count = {7{pick_age[1]}} & shift_count;
    for (int age = 1; age <= AGES; age++) begin
      tail       = tail | ({TAIL_BITS{pick_age[age+1]}} & age_bytes_q[age]);
      tail_count = tail_count | ({7{pick_age[age+1]}} & age_count_q[age]);
    end
    tail       = tail | ({TAIL_BITS{pick_restore}} & restore_bytes);
    tail_count = tail_count | ({7{pick_restore}} & restore_count);
  end

  // Window register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q           <= 1'b0;
      held_q.tail_count <= '0;
      held_q.beat_count <= '0;
    end else begin
      valid_q           <= beat_stream;
      held_q.tail_count <= beat_stream ? tail_count : 7'd0;
      held_q.beat_count <= beat_stream ? beat_bytes : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    held_q.beat <= beat_data;
    held_q.tail <= tail;
  end

  assign window_valid      = valid_q;
  assign window_bytes      = {held_q.beat, held_q.tail, {(8*SEG_TAIL_FIRST){1'b0}}};
  assign window_tail_count = held_q.tail_count;
  assign window_beat_count = held_q.beat_count;

  // Delay the window to the verifiers
  assign lane_q[0] = held_q;

  for (genvar stage = 1; stage <= LANE_DELAY; stage++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_q[stage] <= lane_q[stage-1];
    end
  end

  assign lane_window = {lane_q[LANE_DELAY].beat, lane_q[LANE_DELAY].tail, {(8*SEG_TAIL_FIRST){1'b0}}};

  // Carry bytes -7 to 31 to the tracker's decode
  assign head_q[0]      = {lane_q[LANE_DELAY].beat, lane_q[LANE_DELAY].tail[TAIL_BITS-1 -: 56]};
  assign head_tail_q[0] = lane_q[LANE_DELAY].tail_count;
  assign head_beat_q[0] = lane_q[LANE_DELAY].beat_count;

  for (genvar stage = 1; stage <= HEAD_DELAY; stage++) begin : g_head
    always_ff @(posedge clk) begin
      head_q[stage]      <= head_q[stage-1];
      head_tail_q[stage] <= head_tail_q[stage-1];
      head_beat_q[stage] <= head_beat_q[stage-1];
    end
  end

  assign head_bytes      = head_q[HEAD_DELAY];
  assign head_tail_count = head_tail_q[HEAD_DELAY];
  assign head_beat_count = head_beat_q[HEAD_DELAY];

endmodule
