// Pending entry remainder miter
module pending_remain
  import puffbird_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic                         ahead_contiguous,
  input logic [SEG_DISTANCE_BITS-1:0] ahead_distance,
  input logic                         ahead_sync,
  input logic [6:0]                   ahead_count,
  input logic                         early_stream,
  input logic                         early_hunt_enable,
  input logic                         early_contiguous,
  input logic [SEG_DISTANCE_BITS-1:0] early_distance,
  input logic [5:0]                   early_bytes,
  input seg_track_t                   early_context,
  input logic [8*SEG_HEAD_COUNT-1:0]  early_head,
  input logic [6:0]                   early_tail_count,
  input seg_track_t                   tracked_1,
  input seg_track_t                   tracked_2,
  input seg_track_t                   tracked_3,
  input seg_track_t                   tracked_4,
  input logic                         window_valid,
  input logic [1023:0]                window,
  input logic [1023:0]                window_late,
  input logic [6:0]                   tail_count,
  input logic [5:0]                   beat_count
);

  localparam int LANES = 4;

  seg_track_t       tracked [1:SEG_PIPE_REACH-PREDICT_LEAD-1];
  logic             loop_clean;
  logic             loop_mutant;
  seg_track_t [1:0] state_clean;
  seg_track_t [1:0] state_mutant;
  logic [1:0]       alternative_valid_clean;
  logic [1:0]       alternative_valid_mutant;
  seg_track_t [1:0] alternative_clean;
  seg_track_t [1:0] alternative_mutant;

  // One filter behind each predictor, all other inputs shared
  logic [1:0][LANES-1:0]        order_valid_clean;
  logic [1:0][LANES-1:0][6:0]   order_start_clean;
  logic [1:0][LANES-1:0]        order_digest_clean;
  logic [1:0][LANES-1:0][23:0]  order_plen_clean;
  logic [1:0][LANES-1:0][4:0]   order_offset_clean;
  logic [1:0][LANES-1:0]        order_valid_mutant;
  logic [1:0][LANES-1:0][6:0]   order_start_mutant;
  logic [1:0][LANES-1:0]        order_digest_mutant;
  logic [1:0][LANES-1:0][23:0]  order_plen_mutant;
  logic [1:0][LANES-1:0][4:0]   order_offset_mutant;
  logic [6:0]                   floor_recent_clean;
  logic [6:0]                   floor_older_clean;
  logic                         floor_pick_recent_clean;
  logic                         floor_pick_new_clean;
  logic [6:0]                   floor_recent_mutant;
  logic [6:0]                   floor_older_mutant;
  logic                         floor_pick_recent_mutant;
  logic                         floor_pick_new_mutant;

  assign tracked[1] = tracked_1;
  assign tracked[2] = tracked_2;
  assign tracked[3] = tracked_3;
  assign tracked[4] = tracked_4;

  predictor #(.VERIFIERS(LANES)) clean (
    .clk              (clk),
    .rst_n            (rst_n),
    .ahead_contiguous (ahead_contiguous),
    .ahead_distance   (ahead_distance),
    .ahead_sync       (ahead_sync),
    .ahead_count      (ahead_count),
    .early_stream     (early_stream),
    .early_hunt_enable (early_hunt_enable),
    .early_contiguous (early_contiguous),
    .early_distance   (early_distance),
    .early_bytes      (early_bytes),
    .early_context    (early_context),
    .early_head       (early_head),
    .early_tail_count (early_tail_count),
    .tracked          (tracked),
    .order_valid      (order_valid_clean),
    .order_start      (order_start_clean),
    .order_digest     (order_digest_clean),
    .order_plen       (order_plen_clean),
    .order_offset     (order_offset_clean),
    .loop             (loop_clean),
    .state            (state_clean),
    .alternative_valid (alternative_valid_clean),
    .alternative      (alternative_clean),
    .floor_recent     (floor_recent_clean),
    .floor_older      (floor_older_clean),
    .floor_pick_recent (floor_pick_recent_clean),
    .floor_pick_new   (floor_pick_new_clean)
  );

  predictor_mutant #(.VERIFIERS(LANES)) mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .ahead_contiguous (ahead_contiguous),
    .ahead_distance   (ahead_distance),
    .ahead_sync       (ahead_sync),
    .ahead_count      (ahead_count),
    .early_stream     (early_stream),
    .early_hunt_enable (early_hunt_enable),
    .early_contiguous (early_contiguous),
    .early_distance   (early_distance),
    .early_bytes      (early_bytes),
    .early_context    (early_context),
    .early_head       (early_head),
    .early_tail_count (early_tail_count),
    .tracked          (tracked),
    .order_valid      (order_valid_mutant),
    .order_start      (order_start_mutant),
    .order_digest     (order_digest_mutant),
    .order_plen       (order_plen_mutant),
    .order_offset     (order_offset_mutant),
    .loop             (loop_mutant),
    .state            (state_mutant),
    .alternative_valid (alternative_valid_mutant),
    .alternative      (alternative_mutant),
    .floor_recent     (floor_recent_mutant),
    .floor_older      (floor_older_mutant),
    .floor_pick_recent (floor_pick_recent_mutant),
    .floor_pick_new   (floor_pick_new_mutant)
  );

  logic [LANES-1:0]   lane_valid_clean;
  logic [7*LANES-1:0] lane_start_clean;
  logic [2*LANES-1:0] lane_span_clean;
  logic [LANES-1:0]   lane_valid_mutant;
  logic [7*LANES-1:0] lane_start_mutant;
  logic [2*LANES-1:0] lane_span_mutant;

  filter #(
    .VERIFIERS (LANES)
  ) filter_clean (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_valid   (window_valid),
    .window         (window),
    .tail_count     (tail_count),
    .beat_count     (beat_count),
    .window_late    (window_late),
    .floor_recent   (floor_recent_clean),
    .floor_older    (floor_older_clean),
    .floor_pick_recent (floor_pick_recent_clean),
    .floor_pick_new (floor_pick_new_clean),
    .boundary_loop  (loop_clean),
    .boundary_state (state_clean),
    .boundary_alternative_valid (alternative_valid_clean),
    .boundary_alternative (alternative_clean),
    .head_plausible (),
    .head_span      (),
    .head_plen      (),
    .lane_valid     (lane_valid_clean),
    .lane_start     (lane_start_clean),
    .lane_span      (lane_span_clean),
    .order_valid    (order_valid_clean),
    .order_start    (order_start_clean),
    .order_digest   (order_digest_clean),
    .order_plen     (order_plen_clean),
    .order_offset   (order_offset_clean),
    .crossing       ()
  );

  // The mutant's filter takes the clean predictor's floors, which the
  // assertions below hold equal to the mutant's, so that the two filters
  // share the logic ahead of the lane stage
  filter #(
    .VERIFIERS (LANES)
  ) filter_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_valid   (window_valid),
    .window         (window),
    .tail_count     (tail_count),
    .beat_count     (beat_count),
    .window_late    (window_late),
    .floor_recent   (floor_recent_clean),
    .floor_older    (floor_older_clean),
    .floor_pick_recent (floor_pick_recent_clean),
    .floor_pick_new (floor_pick_new_clean),
    .boundary_loop  (loop_mutant),
    .boundary_state (state_mutant),
    .boundary_alternative_valid (alternative_valid_mutant),
    .boundary_alternative (alternative_mutant),
    .head_plausible (),
    .head_span      (),
    .head_plen      (),
    .lane_valid     (lane_valid_mutant),
    .lane_start     (lane_start_mutant),
    .lane_span      (lane_span_mutant),
    .order_valid    (order_valid_mutant),
    .order_start    (order_start_mutant),
    .order_digest   (order_digest_mutant),
    .order_plen     (order_plen_mutant),
    .order_offset   (order_offset_mutant),
    .crossing       ()
  );

  // A state in sync with its header pending and not yet known is the one
  // whose remainder the mutant changes. Under STRICT every field must match.
  function automatic logic open(input seg_track_t track);
`ifdef STRICT
    return 1'b0;
`else
    return track.sync & track.pending & !track.known;
`endif
  endfunction

  function automatic logic same_track(input seg_track_t clean_track, input seg_track_t mutant_track);
    return {clean_track.sync, clean_track.pending, clean_track.known, clean_track.span, clean_track.count} ==
           {mutant_track.sync, mutant_track.pending, mutant_track.known, mutant_track.span, mutant_track.count} &&
           (open(clean_track) || clean_track.remain == mutant_track.remain);
  endfunction

  // Flags are {boundary, span_done, known_soon}, and boundary only counts
  // while the state it belongs to is not open
  function automatic logic same_flags(input seg_track_t track, input logic [2:0] clean_flags,
                                      input logic [2:0] mutant_flags);
    return clean_flags[1:0] == mutant_flags[1:0] && (open(track) || clean_flags[2] == mutant_flags[2]);
  endfunction

  // Match every register of the two predictors and the two filters
  logic [SEG_HEAD_COUNT-1:0] entry_match;
  logic [PREDICT_LEAD:2]     age_match;
  logic [SEG_PIPE_REACH-1:2] alt_age_match;
  logic                      registers_match;

  for (genvar index = 0; index < SEG_HEAD_COUNT; index++) begin : g_match
    seg_track_t track;
    logic       track_match;
    logic       operands_match;

    if (index < 16) begin : g_judged
      assign track       = clean.g_hold[index].g_judged.track_q;
      assign track_match = clean.g_hold[index].g_judged.judged_q == mutant.g_hold[index].g_judged.judged_q &&
                           same_track(track, mutant.g_hold[index].g_judged.track_q);
    end else if (index < 32) begin : g_open
      assign track       = clean.g_hold[index].g_open.track_q;
      assign track_match = same_track(track, mutant.g_hold[index].g_open.track_q);
    end else begin : g_late
      assign track       = clean.entry[index].track;
      assign track_match = clean.g_hold[index].g_late.count_q == mutant.g_hold[index].g_late.count_q;
    end

    assign operands_match =
      clean.g_flags[index].operands_q.remain_high == mutant.g_flags[index].operands_q.remain_high &&
      clean.g_flags[index].operands_q.need_span == mutant.g_flags[index].operands_q.need_span &&
      clean.g_flags[index].operands_q.need_known == mutant.g_flags[index].operands_q.need_known &&
      (open(track) || clean.g_flags[index].operands_q.remain_low == mutant.g_flags[index].operands_q.remain_low);

    assign entry_match[index] = track_match & operands_match;
  end

  for (genvar age = 2; age <= PREDICT_LEAD; age++) begin : g_age_match
    assign age_match[age] = same_track(clean.g_age[age].aged_q, mutant.g_age[age].aged_q) &&
                            clean.g_age[age].seen_aged_q == mutant.g_age[age].seen_aged_q &&
                            clean.g_age[age].alt_valid_aged_q == mutant.g_age[age].alt_valid_aged_q &&
                            clean.g_age[age].alt_spawn_aged_q == mutant.g_age[age].alt_spawn_aged_q;
  end

  // Order registers of the filters' three floors
  logic [2:0] floor_match;

  for (genvar floor = 0; floor < 3; floor++) begin : g_floor_match
    assign floor_match[floor] = filter_clean.g_floor[floor].valid_q == filter_mutant.g_floor[floor].valid_q &&
                                filter_clean.g_floor[floor].chosen_q == filter_mutant.g_floor[floor].chosen_q &&
                                filter_clean.g_floor[floor].start_q == filter_mutant.g_floor[floor].start_q &&
                                filter_clean.g_floor[floor].span_q == filter_mutant.g_floor[floor].span_q &&
                                filter_clean.g_floor[floor].plen_q == filter_mutant.g_floor[floor].plen_q &&
                                filter_clean.g_floor[floor].offset_q == filter_mutant.g_floor[floor].offset_q;
  end

  for (genvar age = 2; age < SEG_PIPE_REACH; age++) begin : g_alt_age_match
    assign alt_age_match[age] = same_track(clean.g_alt_age[age].alt_aged_q, mutant.g_alt_age[age].alt_aged_q);
  end

  assign registers_match =
    &entry_match && &age_match && &alt_age_match && &floor_match &&
    clean.bytes_q == mutant.bytes_q &&
    clean.seen_q == mutant.seen_q &&
    clean.earlier_seen_q == mutant.earlier_seen_q &&
    clean.floor_pick_recent == mutant.floor_pick_recent &&
    filter_clean.fresh_q == filter_mutant.fresh_q &&
    clean.hunt_enable_q == mutant.hunt_enable_q &&
    clean.loop_q == mutant.loop_q &&
    same_track(clean.earlier_q, mutant.earlier_q) &&
    same_flags(clean.earlier_q, clean.earlier_flags_q, mutant.earlier_flags_q) &&
    same_track(clean.history_q, mutant.history_q) &&
    same_flags(clean.history_q, clean.history_flags_q, mutant.history_flags_q) &&
    clean.earlier_alt_valid_q == mutant.earlier_alt_valid_q &&
    clean.earlier_spawn_q == mutant.earlier_spawn_q &&
    same_track(clean.earlier_alt_q, mutant.earlier_alt_q) &&
    same_flags(clean.earlier_alt_q, clean.earlier_alt_flags_q, mutant.earlier_alt_flags_q) &&
    clean.alt_valid_q == mutant.alt_valid_q &&
    clean.alt_spawn_q == mutant.alt_spawn_q &&
    same_track(clean.alt_q, mutant.alt_q) &&
    same_flags(clean.alt_q, clean.alt_flags_q, mutant.alt_flags_q) &&
    filter_clean.candidate_q == filter_mutant.candidate_q &&
    filter_clean.digest_q == filter_mutant.digest_q &&
    filter_clean.linked_q == filter_mutant.linked_q &&
    filter_clean.candidate_order_q == filter_mutant.candidate_order_q &&
    filter_clean.digest_order_q == filter_mutant.digest_order_q &&
    order_valid_clean == order_valid_mutant &&
    order_start_clean == order_start_mutant &&
    filter_clean.order_span == filter_mutant.order_span &&
    order_plen_clean == order_plen_mutant &&
    lane_valid_clean == lane_valid_mutant &&
    lane_start_clean == lane_start_mutant &&
    lane_span_clean == lane_span_mutant;

  // Start both copies from matching power-up values
  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (registers_match);
    end
`ifdef STRICT
    // Check that the mutant's change reaches the predictor's output
    assert (state_clean[loop_clean] == state_mutant[loop_mutant]);
`else
    // Check that the registers stay matched and the lanes equal
    assert (registers_match);
    assert (loop_clean == loop_mutant && same_track(state_clean[0], state_mutant[0]) &&
            same_track(state_clean[1], state_mutant[1]));
    assert (alternative_valid_clean == alternative_valid_mutant &&
            same_track(alternative_clean[0], alternative_mutant[0]) &&
            same_track(alternative_clean[1], alternative_mutant[1]));
    assert (lane_valid_clean == lane_valid_mutant && lane_start_clean == lane_start_mutant &&
            lane_span_clean == lane_span_mutant);
    assert (floor_recent_clean == floor_recent_mutant && floor_older_clean == floor_older_mutant &&
            floor_pick_recent_clean == floor_pick_recent_mutant && floor_pick_new_clean == floor_pick_new_mutant);
`endif
  end

endmodule
