// Window assembly
module window
  import puffbird_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // beat at the fetch stage
  input  logic                          fetch_stream,
  input  logic                          fetch_contiguous,
  input  logic [SEG_DISTANCE_BITS-1:0]  fetch_distance,

  // beat at the window stage
  input  logic                          beat_stream,
  input  logic [5:0]                    beat_bytes,
  input  logic [255:0]                  beat_data,
  input  logic [8*SEG_TAIL_BYTES-1:0]   restore_bytes,
  input  logic [6:0]                    restore_count,

  // filter
  output logic                          window_valid,
  output logic [1023:0]                 window_bytes,
  output logic [6:0]                    window_tail_count,
  output logic [5:0]                    window_beat_count,
  output logic [1023:0]                 window_late,
  output logic [6:0]                    window_late_tail_count,

  // verifiers, a copy each
  output logic [VERIFIERS-1:0][1023:0]  lane_window,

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
  localparam int RAW_BYTES = RAW_BITS / 8;

  // Copies of the wide selects, one for each group of bytes
  localparam int TAIL_GROUP = 8;
  localparam int TAIL_GROUPS = (SEG_TAIL_BYTES + TAIL_GROUP - 1) / TAIL_GROUP;
  localparam int SHIFT_GROUP = 16;
  localparam int SHIFT_GROUPS = (RAW_BYTES + SHIFT_GROUP - 1) / SHIFT_GROUP;

  logic                          valid_q;
  logic [6:0]                    tail_count_q;
  logic [5:0]                    beat_count_q;
  logic [6:0]                    filter_tail_count_q;
  logic [5:0]                    filter_beat_count_q;
  logic [5:0]                    shift_count_q [SHIFT_GROUPS];
  logic [SEG_PIPE_REACH:1]       pick_after_q [TAIL_GROUPS+1];
  logic                          pick_restore_q [TAIL_GROUPS+1];
  logic [RAW_BITS-1:0]           raw_n_q;
  logic [RAW_BITS-1:0]           raw_q;
  logic [RAW_BITS-1:0]           raw [HELD:LANE-1];
  logic [RAW_BITS-1:0]           lane [VERIFIERS];
  logic [RAW_BITS-1:0]           shifted [7];
  logic [7:0]                    sum;
  logic [6:0]                    after_count;
  logic [TAIL_BITS-1:0]          after [FIRST_AFTER:LAST_AFTER];
  logic [6:0]                    after_count_q [FIRST_AFTER:LAST_AFTER];
  logic [TAIL_BITS-1:0]          tail;
  logic [6:0]                    tail_count;
  logic [6:0]                    lane_tail_count_q [HELD+1:LANE];
  logic [HEAD_BITS-1:0]          head_q;
  logic [HEAD_BITS-1:0]          head_n_q;
  logic [6:0]                    head_tail_q [LANE+1:HEAD];

  // Stream after the held beat: its last 75 bytes, shifted by the beat's
  // length with the high bits first on a narrowing source
  assign shifted[0] = raw[HELD];

  for (genvar level = 0; level < 6; level++) begin : g_shift
    localparam int BYTES = 1 << (5 - level);

    for (genvar index = 0; index < RAW_BYTES; index++) begin : g_byte
      logic select;

      assign select = shift_count_q[index / SHIFT_GROUP][5-level];
      if (index + BYTES < RAW_BYTES) begin : g_move
        assign shifted[level+1][8*index +: 8] = select ? shifted[level][8*(index + BYTES) +: 8] :
                                                         shifted[level][8*index +: 8];
      end else begin : g_fill
        assign shifted[level+1][8*index +: 8] = select ? 8'd0 : shifted[level][8*index +: 8];
      end
    end
  end

  assign sum         = {1'b0, tail_count_q} + {2'b00, beat_count_q};
  assign after_count = (sum > 8'(SEG_TAIL_BYTES)) ? 7'(SEG_TAIL_BYTES) : sum[6:0];

  // Pick the tail: a beat in flight, or the restored fragment. The choice
  // is made a stage early and held in a copy for each group of bytes.
  always_ff @(posedge clk) begin
    for (int group = 0; group <= TAIL_GROUPS; group++) begin
      for (int distance = 1; distance <= SEG_PIPE_REACH; distance++) begin
        pick_after_q[group][distance] <= fetch_stream & fetch_contiguous &
                                         (fetch_distance == SEG_DISTANCE_BITS'(distance));
      end
      pick_restore_q[group] <= fetch_stream & fetch_contiguous & (fetch_distance == '0);
    end
  end

  for (genvar index = 0; index < SEG_TAIL_BYTES; index++) begin : g_tail
    localparam int GROUP = index / TAIL_GROUP;

    always_comb begin
      tail[8*index +: 8] = {8{pick_after_q[GROUP][1]}} & shifted[6][8*index +: 8];
      for (int distance = 2; distance <= SEG_PIPE_REACH; distance++) begin
        tail[8*index +: 8] = tail[8*index +: 8] |
                             ({8{pick_after_q[GROUP][distance]}} & after[SEG_WINDOW_STAGE+distance][8*index +: 8]);
      end
      tail[8*index +: 8] = tail[8*index +: 8] | ({8{pick_restore_q[GROUP]}} & restore_bytes[8*index +: 8]);
    end
  end

  always_comb begin
    tail_count = {7{pick_after_q[TAIL_GROUPS][1]}} & after_count;
    for (int distance = 2; distance <= SEG_PIPE_REACH; distance++) begin
      tail_count = tail_count | ({7{pick_after_q[TAIL_GROUPS][distance]}} &
                                 after_count_q[SEG_WINDOW_STAGE+distance]);
    end
    tail_count = tail_count | ({7{pick_restore_q[TAIL_GROUPS]}} & restore_count);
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
    tail_count_q        <= beat_stream ? tail_count : 7'd0;
    beat_count_q        <= beat_stream ? beat_bytes : 6'd0;
    filter_tail_count_q <= beat_stream ? tail_count : 7'd0;
    filter_beat_count_q <= beat_stream ? beat_bytes : 6'd0;
    for (int group = 0; group < SHIFT_GROUPS; group++) begin
      shift_count_q[group] <= beat_stream ? beat_bytes : 6'd0;
    end
  end

  // Along each chain of the window's bytes the registers alternate in
  // polarity, so that every one loads straight from the inverting outputs
  // of the one before
  always_ff @(posedge clk) begin
    raw_n_q <= ~{beat_data, tail};
  end

  assign raw[HELD] = ~raw_n_q;

  assign window_valid      = valid_q;
  assign window_bytes      = {raw[HELD], {(8*SEG_TAIL_FIRST){1'b0}}};
  assign window_tail_count = filter_tail_count_q;
  assign window_beat_count = filter_beat_count_q;

  // Raw windows on to the verifiers, the last stage in a copy for each
  always_ff @(posedge clk) begin
    raw_q <= raw[HELD];
  end

  assign raw[HELD+1] = raw_q;

  // Further stages up to the lane copies, in alternating polarity
  for (genvar stage = HELD + 2; stage < LANE; stage++) begin : g_raw
    if ((stage - HELD) % 2 == 0) begin : g_inverted
      logic [RAW_BITS-1:0] raw_stage_n_q;

      always_ff @(posedge clk) begin
        raw_stage_n_q <= ~raw[stage-1];
      end

      assign raw[stage] = ~raw_stage_n_q;
    end else begin : g_plain
      logic [RAW_BITS-1:0] raw_stage_q;

      always_ff @(posedge clk) begin
        raw_stage_q <= raw[stage-1];
      end

      assign raw[stage] = raw_stage_q;
    end
  end
  assign window_late  = {raw[HELD+1], {(8*SEG_TAIL_FIRST){1'b0}}};
  assign window_late_tail_count = lane_tail_count_q[HELD+1];

  for (genvar copy = 0; copy < VERIFIERS; copy++) begin : g_lane
    logic [RAW_BITS-1:0] lane_n_q;

    always_ff @(posedge clk) begin
      lane_n_q <= ~raw[LANE-1];
    end

    assign lane[copy]        = ~lane_n_q;
    assign lane_window[copy] = {lane[copy], {(8*SEG_TAIL_FIRST){1'b0}}};
  end

  // Bytes at the boundary offsets on to the tracker
  always_ff @(posedge clk) begin
    lane_tail_count_q[HELD+1] <= tail_count_q;
    for (int stage = HELD + 2; stage <= LANE; stage++) begin
      lane_tail_count_q[stage] <= lane_tail_count_q[stage-1];
    end
    head_q              <= lane[0][RAW_BITS-1 -: HEAD_BITS];
    head_tail_q[LANE+1] <= lane_tail_count_q[LANE];
    head_n_q            <= ~head_q;
    head_tail_q[HEAD]   <= head_tail_q[HEAD-1];
  end

  assign head_bytes      = ~head_n_q;
  assign head_tail_count = head_tail_q[HEAD];

  // Stream tails after each beat in flight, read by the forwarding and
  // the save
  for (genvar stage = FIRST_AFTER; stage <= LAST_AFTER; stage++) begin : g_after
    logic [TAIL_BITS-1:0] source;
    logic [6:0]           source_count;

    if (stage == FIRST_AFTER) begin : g_first
      assign source       = shifted[6][TAIL_BITS-1:0];
      assign source_count = after_count;
    end else begin : g_later
      assign source       = after[stage-1];
      assign source_count = after_count_q[stage-1];
    end

    always_ff @(posedge clk) begin
      after_count_q[stage] <= source_count;
    end

    if ((stage - FIRST_AFTER) % 2 == 1) begin : g_inverted
      logic [TAIL_BITS-1:0] after_n_q;

      always_ff @(posedge clk) begin
        after_n_q <= ~source;
      end

      assign after[stage] = ~after_n_q;
    end else begin : g_plain
      logic [TAIL_BITS-1:0] after_q;

      always_ff @(posedge clk) begin
        after_q <= source;
      end

      assign after[stage] = after_q;
    end
  end

  assign save_bytes = after[SEG_WRITE_STAGE];

endmodule
