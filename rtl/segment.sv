// Segment pipeline
module segment
  import puffbird_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  // ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [10:0]  in_conn,
  input  logic [31:0]  in_seq,
  input  logic [5:0]   in_bytes,
  input  logic [47:0]  in_time,
  input  logic         in_gap,

  // record FIFO
  output logic         wr_en,
  output logic [1:0]   wr_slots,
  output logic [255:0] wr_data,
  input  logic         wr_room,
  input  logic         wr_core_active
);

  localparam int FETCH = SEG_RESTORE_STAGE;
  localparam int WINDOW = SEG_WINDOW_STAGE;
  localparam int REACH = SEG_PIPE_REACH;
  localparam int TRACK = SEG_TRACK_STAGE;
  localparam int WRITE = SEG_WRITE_STAGE;
  localparam int DISTANCE_BITS = SEG_DISTANCE_BITS;
  localparam int CROSS_FIRST = SEG_TAIL_FIRST;
  localparam int CROSS_STARTS = 128 - SEG_TAIL_FIRST;
  localparam int CROSS_STAGE = SEG_WINDOW_STAGE + 3;

  // Beats in flight, stage 0 being the beat register
  seg_beat_t                        first_beat;
  seg_beat_t                        beat [0:WRITE];
  seg_beat_t                        beat_next [1:WRITE];

  // ingress
  logic                             hold;
  logic                             hunt_enable;
  logic                             access_room;
  logic                             first_gap;
  logic [255:0]                     first_data;
  logic                             copy_valid;
  logic [10:0]                      copy_conn;
  logic [5:0]                       copy_bytes;
  logic                             time_send;
  logic [47:0]                      time_now;

  // stages up to the fetch stage
  logic [FETCH:1]                   gap_q;
  logic [31:0]                      previous_seq;
  logic                             pipe_match_q;
  seg_context_t                     fetch_word;
  logic                             fetch_match;

  logic                             fetch_history;
  logic                             fetch_contiguous;

  // window stage
  logic                             had_history;
  logic                             contiguous;
  logic [255:0]                     data [0:WINDOW];

  // stages after the fetch up to the track stage
  seg_track_t                       stream_state [FETCH+1:TRACK-1];
  logic                             restore;
  logic [8*SEG_TAIL_BYTES-1:0]      restore_bytes;
  logic [6:0]                       restore_count;

  // window, filter, verifiers
  logic                             window_valid;
  logic [1023:0]                    window_bytes;
  logic [6:0]                       window_tail_count;
  logic [5:0]                       window_beat_count;
  logic [1023:0]                    window_late;
  logic [6:0]                       window_late_tail_count;
  logic [VERIFIERS-1:0][1023:0]     lane_window;
  logic [8*SEG_HEAD_COUNT-1:0]      head_bytes;
  logic [6:0]                       head_tail_count;
  logic [8*SEG_TAIL_BYTES-1:0]      save_bytes;
  logic [38:0]                      filter_plausible;
  logic [77:0]                      filter_span;
  logic [935:0]                     filter_plen;
  logic [VERIFIERS-1:0]             lane_valid;
  logic [7*VERIFIERS-1:0]           lane_start;
  logic [2*VERIFIERS-1:0]           lane_span;
  logic [VERIFIERS-1:0]             result_valid;
  logic [VERIFIERS-1:0][6:0]        result_start;
  logic [VERIFIERS-1:0][1:0]        result_span;
  logic [VERIFIERS-1:0]             result_digest_checked;
  logic [VERIFIERS-1:0]             result_digest_ok;
  logic [VERIFIERS-1:0][7:0]        result_type;
  logic [VERIFIERS-1:0][7:0]        result_flags;
  logic [VERIFIERS-1:0][23:0]       result_plen;
  logic [VERIFIERS-1:0][15:0]       result_cid;
  logic [VERIFIERS-1:0][7:0]        result_opcode;
  logic [VERIFIERS-1:0][31:0]       result_nsid_dw0;
  logic [VERIFIERS-1:0][15:0]       result_nlb_status;
  logic [CROSS_STARTS-1:0]          crossing;
  logic [CROSS_STARTS-1:0]          crossing_q;
  logic [6:0]                       cross_start;
  logic [6:0]                       cross_start_q;
  logic [6:0]                       cross_length_next;
  logic [6:0]                       cross_length [CROSS_STAGE+1:WRITE];
  logic [VERIFIERS-1:0][6:0]        align_start;
  logic [VERIFIERS-1:0][7:0]        align_type;
  logic [VERIFIERS-1:0][23:0]       align_plen;

  // boundary predictor
  logic                             predicted_loop;
  seg_track_t [1:0]                 predicted;
  logic [1:0]                       predicted_alternative_valid;
  seg_track_t [1:0]                 predicted_alternative;
  logic [6:0]                       predicted_floor_recent;
  logic [6:0]                       predicted_floor_older;
  logic                             predicted_floor_pick_recent;
  logic                             predicted_floor_pick_new;
  logic [1:0][VERIFIERS-1:0][4:0]   order_offset;
  logic [1:0][VERIFIERS-1:0]        order_valid;
  logic [1:0][VERIFIERS-1:0][6:0]   order_start;
  logic [1:0][VERIFIERS-1:0]        order_digest;
  logic [1:0][VERIFIERS-1:0][23:0]  order_plen;
  seg_track_t                       track_aged [1:REACH-1];
  seg_track_t                       track_left [1:REACH-PREDICT_LEAD-1];

  // track and write stages
  seg_track_t                       track;
  logic [1:0]                       record_valid;
  logic [1:0][2:0]                  record_lane;
  logic                             count_found;
  logic                             count_lost;
  logic [1:0]                       count_digest;
  logic [1:0]                       count_parity;
  logic [1:0]                       count_unchecked;
  logic [1:0]                       count_fifo_drop;
  logic                             save;
  logic [6:0]                       save_length;
  logic [6:0]                       hunt_length;
  logic                             hunt_save;
  logic                             save_failed;
  logic                             header_lost;
  seg_fragment_t                    save_fragment;
  logic                             post;
  seg_context_t                     post_word;
  logic [9:0]                       fifo_conn_q;
  logic [39:0]                      fifo_stamp_q;
  logic                             control_write;
  logic                             control_value;
  logic                             answer_valid;
  seg_answer_t                      answer;
  logic                             filter_unused;
  logic                             result_unused;

  // Beat register, index and length checks, time base
  ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_early_n   (rst_early_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_conn       (in_conn),
    .in_seq        (in_seq),
    .in_bytes      (in_bytes),
    .in_time       (in_time),
    .in_gap        (in_gap),
    .hold          (hold),
    .hunt_enable   (hunt_enable),
    .control_write (control_write),
    .control_value (control_value),
    .access_room   (access_room),
    .beat          (first_beat),
    .beat_gap      (first_gap),
    .beat_data     (first_data),
    .copy_valid    (copy_valid),
    .copy_conn     (copy_conn),
    .copy_bytes    (copy_bytes),
    .time_send     (time_send),
    .time_now      (time_now)
  );

  assign beat[0] = first_beat;

  // Move the beats one stage a cycle; a stream beat's next sequence
  // number is summed on the way into the fetch stage, and the window stage
  // learns contiguity
  always_comb begin
    for (int stage = 1; stage <= WRITE; stage++) begin
      beat_next[stage] = beat[stage-1];
    end
    if (beat[FETCH-1].stream) begin
      beat_next[FETCH].next_seq = beat[FETCH-1].next_seq + 32'(beat[FETCH-1].bytes);
    end
    for (int distance = 1; distance <= REACH; distance++) begin
      if (beat[1].stream && beat[1].distance == DISTANCE_BITS'(distance)) begin
        beat_next[distance+2].followed = 1'b1;
      end
    end
    beat_next[WINDOW+1].contiguous = contiguous;
    beat_next[WINDOW+1].count_gap  = beat[WINDOW].stream & !contiguous & had_history;
  end

  // The flags have a reset of their own. The rest of a beat is held
  // inverted in the even stages, so that each stage loads straight from
  // the inverting outputs of the one before.
  typedef struct packed {
    logic stream;
    logic access;
    logic followed;
    logic count_beat;
    logic count_range;
    logic count_bad_beat;
    logic count_bad_config;
    logic count_gap;
  } beat_flags_t;

  function automatic seg_beat_t with_flags(input seg_beat_t fields, input beat_flags_t flags);
    seg_beat_t value;
    value                  = fields;
    value.stream           = flags.stream;
    value.access           = flags.access;
    value.followed         = flags.followed;
    value.count_beat       = flags.count_beat;
    value.count_range      = flags.count_range;
    value.count_bad_beat   = flags.count_bad_beat;
    value.count_bad_config = flags.count_bad_config;
    value.count_gap        = flags.count_gap;
    return value;
  endfunction

  for (genvar stage = 1; stage <= WRITE; stage++) begin : g_beat
    beat_flags_t flags_q;
    seg_beat_t   fields;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flags_q <= '0;
      end else begin
        flags_q <= '{stream:           beat_next[stage].stream,
                     access:           beat_next[stage].access,
                     followed:         beat_next[stage].followed,
                     count_beat:       beat_next[stage].count_beat,
                     count_range:      beat_next[stage].count_range,
                     count_bad_beat:   beat_next[stage].count_bad_beat,
                     count_bad_config: beat_next[stage].count_bad_config,
                     count_gap:        beat_next[stage].count_gap};
      end
    end

    if (stage % 2 == 0) begin : g_inverted
      seg_beat_t beat_n_q;

      always_ff @(posedge clk) begin
        beat_n_q <= ~beat_next[stage];
      end

      assign fields = ~beat_n_q;
    end else begin : g_plain
      seg_beat_t beat_q;

      always_ff @(posedge clk) begin
        beat_q <= beat_next[stage];
      end

      assign fields = beat_q;
    end

    assign beat[stage] = with_flags(fields, flags_q);
  end

  always_ff @(posedge clk) begin
    gap_q[1]    <= first_gap;
    for (int stage = 2; stage <= FETCH; stage++) begin
      gap_q[stage] <= gap_q[stage-1];
    end
  end

  // Beat data on to the window. The odd stages hold it inverted, so that
  // each stage loads straight from the inverting outputs of the one before.
  assign data[0] = first_data;

  for (genvar stage = 1; stage <= WINDOW; stage++) begin : g_data
    if (stage % 2 == 1) begin : g_inverted
      logic [255:0] data_n_q;

      always_ff @(posedge clk) begin
        data_n_q <= ~data[stage-1];
      end

      assign data[stage] = ~data_n_q;
    end else begin : g_plain
      logic [255:0] data_q;

      always_ff @(posedge clk) begin
        data_q <= data[stage-1];
      end

      assign data[stage] = data_q;
    end
  end

  // Context read at stage 0, newest word at the fetch stage
  stream_context u_context (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .busy        (hold),
    .beat_valid  (copy_valid),
    .beat_conn   (copy_conn),
    .beat_bytes  (copy_bytes),
    .fetch_seq   (beat[FETCH-1].next_seq),
    .fetch_word  (fetch_word),
    .fetch_match (fetch_match),
    .post        (post),
    .post_conn   (beat[WRITE].conn),
    .post_word   (post_word)
  );

  // Sequence after the previous beat in flight, compared a stage ahead of
  // the fetch; the predecessor's own sum is registered by then
  always_comb begin
    previous_seq = '0;
    for (int distance = 1; distance <= REACH; distance++) begin
      if (beat[FETCH-1].distance == DISTANCE_BITS'(distance)) begin
        previous_seq = beat[FETCH-1+distance].next_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_match_q <= beat[FETCH-1].next_seq == previous_seq;
  end

  // Contiguity, known at the fetch stage
  assign fetch_history    = (beat[FETCH].distance != '0) | fetch_word.history;
  assign fetch_contiguous = fetch_history & !gap_q[FETCH] &
                            ((beat[FETCH].distance != '0) ? pipe_match_q : fetch_match);

  always_ff @(posedge clk) begin
    had_history <= fetch_history;
    contiguous  <= fetch_contiguous;
  end

  // Carry the stream's state from the context to the tracker, the odd
  // stages inverted
  for (genvar stage = FETCH + 1; stage < TRACK; stage++) begin : g_context
    seg_track_t source;

    if (stage == FETCH + 1) begin : g_first
      assign source = fetch_word.track;
    end else begin : g_later
      assign source = stream_state[stage-1];
    end

    if ((stage - FETCH) % 2 == 0) begin : g_inverted
      seg_track_t context_n_q;

      always_ff @(posedge clk) begin
        context_n_q <= ~source;
      end

      assign stream_state[stage] = ~context_n_q;
    end else begin : g_plain
      seg_track_t context_q;

      always_ff @(posedge clk) begin
        context_q <= source;
      end

      assign stream_state[stage] = context_q;
    end
  end

  // Restore the fragment of a stream that comes back from the context; a
  // stream still in flight takes its tail from the pipeline
  assign restore = beat[FETCH].stream & (beat[FETCH].distance == '0) & (fetch_word.fragment.length != 7'd0);

  straddle u_straddle (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .restore          (restore),
    .restore_fragment (fetch_word.fragment),
    .save             (save),
    .save_length      (save_length),
    .save_bytes       (save_bytes),
    .save_failed      (save_failed),
    .save_fragment    (save_fragment),
    .restore_bytes    (restore_bytes),
    .restore_count    (restore_count)
  );

  window #(
    .VERIFIERS (VERIFIERS)
  ) u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .fetch_stream      (beat[FETCH].stream),
    .fetch_contiguous  (fetch_contiguous),
    .fetch_distance    (beat[FETCH].distance),
    .beat_stream       (beat[WINDOW].stream),
    .beat_bytes        (beat[WINDOW].bytes),
    .beat_data         (data[WINDOW]),
    .restore_bytes     (restore_bytes),
    .restore_count     (restore_count),
    .window_valid      (window_valid),
    .window_bytes      (window_bytes),
    .window_tail_count (window_tail_count),
    .window_beat_count (window_beat_count),
    .window_late       (window_late),
    .window_late_tail_count (window_late_tail_count),
    .lane_window       (lane_window),
    .head_bytes        (head_bytes),
    .head_tail_count   (head_tail_count),
    .save_bytes        (save_bytes)
  );

  // The predictor steps each beat as the tracker will, with every digest
  // taken as matching, so that the filter can give the verifiers to a
  // stream's boundary spans ahead of the tracker. Beats more than
  // PREDICT_LEAD apart take the tracker's own states.
  for (genvar age = 1; age < REACH - PREDICT_LEAD; age++) begin : g_left
    assign track_left[age] = track_aged[age];
  end

  predictor #(
    .VERIFIERS (VERIFIERS)
  ) u_predictor (
    .clk              (clk),
    .rst_n            (rst_n),
    .ahead_contiguous (beat[WINDOW+1].contiguous),
    .ahead_distance   (beat[WINDOW+1].distance),
    .ahead_sync       (stream_state[WINDOW+1].sync),
    .ahead_count      (stream_state[WINDOW+1].count),
    .early_stream     (beat[WINDOW+2].stream),
    .early_hunt_enable (beat[WINDOW+2].hunt_enable),
    .early_contiguous (beat[WINDOW+2].contiguous),
    .early_distance   (beat[WINDOW+2].distance),
    .early_bytes      (beat[WINDOW+2].bytes),
    .early_context    (stream_state[WINDOW+2]),
    .early_head       (window_late[8*(128-SEG_HEAD_COUNT) +: 8*SEG_HEAD_COUNT]),
    .early_tail_count (window_late_tail_count),
    .tracked          (track_left),
    .order_valid      (order_valid),
    .order_start      (order_start),
    .order_digest     (order_digest),
    .order_plen       (order_plen),
    .order_offset     (order_offset),
    .loop             (predicted_loop),
    .state            (predicted),
    .alternative_valid (predicted_alternative_valid),
    .alternative      (predicted_alternative),
    .floor_recent     (predicted_floor_recent),
    .floor_older      (predicted_floor_older),
    .floor_pick_recent (predicted_floor_pick_recent),
    .floor_pick_new   (predicted_floor_pick_new)
  );

  filter #(
    .VERIFIERS (VERIFIERS)
  ) u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_valid   (window_valid),
    .window         (window_bytes),
    .window_late    (window_late),
    .tail_count     (window_tail_count),
    .beat_count     (window_beat_count),
    .floor_recent   (predicted_floor_recent),
    .floor_older    (predicted_floor_older),
    .floor_pick_recent (predicted_floor_pick_recent),
    .floor_pick_new (predicted_floor_pick_new),
    .boundary_loop  (predicted_loop),
    .boundary_state (predicted),
    .boundary_alternative_valid (predicted_alternative_valid),
    .boundary_alternative (predicted_alternative),
    .head_plausible (filter_plausible),
    .head_span      (filter_span),
    .head_plen      (filter_plen),
    .lane_valid     (lane_valid),
    .lane_start     (lane_start),
    .lane_span      (lane_span),
    .order_valid    (order_valid),
    .order_start    (order_start),
    .order_digest   (order_digest),
    .order_plen     (order_plen),
    .order_offset   (order_offset),
    .crossing       (crossing)
  );

  // Crossing flags, registered apart from the candidates
  always_ff @(posedge clk) begin
    crossing_q <= crossing;
  end

  // Find the earliest crossing start, one-hot through a prefix OR
  logic [7:0][CROSS_STARTS-1:0] cross_seen;
  logic [CROSS_STARTS-1:0]      cross_first;

  assign cross_seen[0] = crossing_q;

  for (genvar level = 0; level < 7; level++) begin : g_cross_seen
    assign cross_seen[level+1] = cross_seen[level] | (cross_seen[level] << (1 << level));
  end

  assign cross_first = crossing_q & ~(cross_seen[7] << 1);

  always_comb begin
    cross_start = '0;
    for (int index = 0; index < CROSS_STARTS; index++) begin
      cross_start = cross_start | ({7{cross_first[index]}} & 7'(CROSS_FIRST + index));
    end
  end

  always_ff @(posedge clk) begin
    cross_start_q <= cross_start;
  end

  // Bytes from that start to the end of the beat, 0 for none
  assign cross_length_next = (cross_start_q == '0) ? 7'd0 :
                             7'd96 + 7'(beat[CROSS_STAGE].bytes) - cross_start_q;

  // Carry the length on to the write stage, the even stages inverted
  for (genvar stage = CROSS_STAGE + 1; stage <= WRITE; stage++) begin : g_cross_length
    logic [6:0] source;

    if (stage == CROSS_STAGE + 1) begin : g_first
      assign source = cross_length_next;
    end else begin : g_later
      assign source = cross_length[stage-1];
    end

    if (stage % 2 == 0) begin : g_inverted
      logic [6:0] length_n_q;

      always_ff @(posedge clk) begin
        length_n_q <= ~source;
      end

      assign cross_length[stage] = ~length_n_q;
    end else begin : g_plain
      logic [6:0] length_q;

      always_ff @(posedge clk) begin
        length_q <= source;
      end

      assign cross_length[stage] = length_q;
    end
  end

  for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_verifier
    verifier u_verifier (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .window                (lane_window[lane]),
      .lane_valid            (lane_valid[lane]),
      .lane_start            (lane_start[7*lane +: 7]),
      .lane_span             (lane_span[2*lane +: 2]),
      .result_valid          (result_valid[lane]),
      .result_start          (result_start[lane]),
      .result_span           (result_span[lane]),
      .result_digest_checked (result_digest_checked[lane]),
      .result_digest_ok      (result_digest_ok[lane]),
      .result_type           (result_type[lane]),
      .result_flags          (result_flags[lane]),
      .result_plen           (result_plen[lane]),
      .result_cid            (result_cid[lane]),
      .result_opcode         (result_opcode[lane]),
      .result_nsid_dw0       (result_nsid_dw0[lane]),
      .result_nlb_status     (result_nlb_status[lane]),
      .early_start           (align_start[lane]),
      .early_type            (align_type[lane]),
      .early_plen            (align_plen[lane])
    );
  end

  tracker #(
    .VERIFIERS (VERIFIERS)
  ) u_tracker (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .early_stream          (beat[TRACK-1].stream),
    .early_odd             (beat[TRACK-1].conn[0]),
    .early_hunt_enable     (beat[TRACK-1].hunt_enable),
    .early_contiguous      (beat[TRACK-1].contiguous),
    .early_distance        (beat[TRACK-1].distance),
    .early_bytes           (beat[TRACK-1].bytes),
    .early_context         (stream_state[TRACK-1]),
    .early_head            (head_bytes),
    .early_tail_count      (head_tail_count),
    .lane_valid            (lane_valid),
    .result_valid          (result_valid),
    .result_digest_checked (result_digest_checked),
    .result_digest_ok      (result_digest_ok),
    .align_start           (align_start),
    .align_type            (align_type),
    .align_plen            (align_plen),
    .track                 (track),
    .aged                  (track_aged),
    .record_valid          (record_valid),
    .record_lane           (record_lane),
    .count_found           (count_found),
    .count_lost            (count_lost),
    .count_digest          (count_digest),
    .count_parity          (count_parity),
    .count_unchecked       (count_unchecked)
  );

  // Write stage: post the context when the stream's next beat is far,
  // saving the open header span of a stream in sync. A hunting stream saves
  // from its earliest crossing header on, but never more than the bytes
  // since the hunt began: the earliest start may lie before the hunt.
  assign hunt_length = (cross_length[WRITE] < track.count) ? cross_length[WRITE] : track.count;
  assign hunt_save   = beat[WRITE].hunt_enable & (cross_length[WRITE] != '0) & (track.count != '0);
  assign save        = beat[WRITE].stream & !beat[WRITE].followed & (track.sync ? track.pending : hunt_save);
  assign save_length = track.sync ? track.count : hunt_length;
  assign post        = beat[WRITE].stream & !beat[WRITE].followed;

  // Post the count of the bytes saved, so that a returning hunt takes no
  // byte it lacks; a hunting stream that keeps no fragment starts over
  always_comb begin
    post_word          = '0;
    post_word.history  = 1'b1;
    post_word.expected = beat[WRITE].next_seq;
    post_word.track    = (save_failed | !(track.sync | save)) ? seg_track_t'('0) : track;
    if (save && !save_failed) begin
      post_word.fragment    = save_fragment;
      post_word.track.count = save_length;
    end
  end

  // Count a failed save only for a stream in sync, whose open header is
  // lost. A hunting stream that finds no word stays in hunt without its bytes.
  assign header_lost = save_failed & track.sync;

  // Segment registers and counters
  config_seg #(
    .VERIFIERS (VERIFIERS)
  ) u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .control_write      (control_write),
    .control_value      (control_value),
    .hunt_enable        (hunt_enable),
    .early_access       (beat[TRACK-1].access),
    .early_address      (beat[TRACK-1].stamp[23:16]),
    .access             (beat[TRACK].access),
    .access_write       (beat[TRACK].stamp[24]),
    .access_address     (beat[TRACK].stamp[23:16]),
    .access_tag         (beat[TRACK].stamp[15:0]),
    .access_value       (beat[TRACK].next_seq),
    .access_hunt_enable (beat[TRACK].hunt_enable),
    .count_beat         (beat[WRITE].count_beat),
    .count_range        (beat[WRITE].count_range),
    .count_bad_beat     (beat[WRITE].count_bad_beat),
    .count_bad_config   (beat[WRITE].count_bad_config),
    .count_gap          (beat[WRITE].count_gap),
    .count_found        (count_found),
    .count_lost         (count_lost),
    .count_pool_empty   (header_lost),
    .count_digest       (count_digest),
    .count_parity       (count_parity),
    .count_unchecked    (count_unchecked),
    .count_fifo_drop    (count_fifo_drop),
    .answer_valid       (answer_valid),
    .answer             (answer)
  );

  // FIFO stage
  always_ff @(posedge clk) begin
    fifo_conn_q  <= beat[WRITE].conn;
    fifo_stamp_q <= beat[WRITE].stamp;
  end

  splitter #(
    .VERIFIERS (VERIFIERS)
  ) u_splitter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .access_accept     (beat[0].access),
    .access_room       (access_room),
    .time_send         (time_send),
    .time_now          (time_now),
    .result_valid      (result_valid),
    .result_cid        (result_cid),
    .result_opcode     (result_opcode),
    .result_nsid_dw0   (result_nsid_dw0),
    .result_nlb_status (result_nlb_status),
    .record_valid      (record_valid),
    .record_lane       (record_lane),
    .conn              (fifo_conn_q),
    .stamp             (fifo_stamp_q),
    .answer_valid      (answer_valid),
    .answer            (answer),
    .count_drop        (count_fifo_drop),
    .wr_en             (wr_en),
    .wr_slots          (wr_slots),
    .wr_data           (wr_data),
    .wr_room           (wr_room),
    .wr_core_active    (wr_core_active)
  );

  // The tracker decodes the headers itself, so nothing reads the filter's
  // decode, the results' span and flags or the spare context bits. The
  // context compares the expected sequence number itself.
  assign filter_unused = ^{filter_plausible, filter_span, filter_plen, fetch_word.spare, fetch_word.expected};
  assign result_unused = ^{result_span, result_flags, result_start, result_type, result_plen};

  logic aged_unused;
  always_comb begin
    aged_unused = 1'b0;
    for (int age = REACH - PREDICT_LEAD; age < REACH; age++) begin
      aged_unused ^= ^track_aged[age];
    end
  end

endmodule
