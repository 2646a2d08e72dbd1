// Filter and lane testbench

`timescale 1ns/1ps

module filter_tb #(
  parameter int VERIFIERS = 4
);
  import puffbird_pkg::*;

  typedef struct {
    logic [38:0] plausible;
    logic [38:0][1:0] span;
    logic [38:0][23:0] plen;
  } head_t;

  typedef struct {
    logic [VERIFIERS-1:0] valid;
    logic [VERIFIERS-1:0][6:0] start;
    logic [VERIFIERS-1:0][1:0] span;
    logic [VERIFIERS-1:0] digest_ok;
    logic [VERIFIERS-1:0][7:0] pdu_type;
    logic [1:0][VERIFIERS-1:0] order_valid;
    logic [1:0][VERIFIERS-1:0][6:0] order_start;
    logic [1:0][VERIFIERS-1:0] order_digest;
    logic [1:0][VERIFIERS-1:0][23:0] order_plen;
    logic [1:0][VERIFIERS-1:0][4:0] order_offset;
    int candidates;
    string sets_text;
    seg_track_t state;
    logic alternative_valid;
    seg_track_t alternative;
  } lanes_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic window_valid = 1'b0;
  logic [1023:0] window = '0;
  logic [6:0] tail_count = '0;
  logic [5:0] beat_count = 6'd1;
  logic [6:0] floor_recent = '0;
  logic [6:0] floor_older = '0;
  logic floor_pick_recent = 1'b0;
  logic floor_pick_new = 1'b0;
  logic [38:0] head_plausible;
  logic [77:0] head_span;
  logic [935:0] head_plen;
  logic [VERIFIERS-1:0] lane_valid;
  logic [7*VERIFIERS-1:0] lane_start;
  logic [2*VERIFIERS-1:0] lane_span;
  logic [127-SEG_TAIL_FIRST:0] crossing;
  logic [1023:0] window_delay [FILTER_LANE_LATENCY];
  logic [1023:0] window_late;
  logic [1:0][VERIFIERS-1:0] order_valid;
  logic [1:0][VERIFIERS-1:0][6:0] order_start;
  logic [1:0][VERIFIERS-1:0] order_digest;
  logic [1:0][VERIFIERS-1:0][23:0] order_plen;
  logic [1:0][VERIFIERS-1:0][4:0] order_offset;
  int order_checks = 0;

  // The lane stage reads the predicted state FILTER_LANE_LATENCY - 1 cycles
  // after the window, so step() moves beat_state to boundary_state
  // FILTER_LANE_LATENCY - 2 steps later, and the alternative with it. They
  // go to the view that boundary_loop selects, and a decoy to the other.
  seg_track_t beat_state = '0;
  seg_track_t [1:0] boundary_state = '0;
  seg_track_t state_queue [$];
  logic beat_alternative_valid = 1'b0;
  seg_track_t beat_alternative = '0;
  logic [1:0] boundary_alternative_valid = '0;
  seg_track_t [1:0] boundary_alternative = '0;
  logic alternative_valid_queue [$];
  seg_track_t alternative_queue [$];
  logic boundary_loop = 1'b0;
  logic beat_loop = 1'b0;
  seg_track_t beat_decoy = '0;
  logic beat_decoy_alternative_valid = 1'b0;
  seg_track_t beat_decoy_alternative = '0;
  logic loop_queue [$];
  seg_track_t decoy_queue [$];
  logic decoy_alternative_valid_queue [$];
  seg_track_t decoy_alternative_queue [$];

  // The floors of a beat go with its window, and the picks to the order
  // register's cycle, along with boundary_state.
  logic beat_pick_recent = 1'b0;
  logic beat_pick_new = 1'b0;
  logic pick_recent_queue [$];
  logic pick_new_queue [$];

  logic [VERIFIERS-1:0] result_valid;
  logic [VERIFIERS-1:0][6:0] result_start;
  logic [VERIFIERS-1:0][1:0] result_span;
  logic [VERIFIERS-1:0] result_digest_checked;
  logic [VERIFIERS-1:0] result_digest_ok;
  logic [VERIFIERS-1:0][7:0] result_type;

  head_t head_pending [$];
  lanes_t lane_pending [$];
  lanes_t result_pending [$];
  lanes_t order_pending [$];
  int checks = 0;
  int errors = 0;
  int cycles = 0;
  int full_beats = 0;
  int lanes_used [VERIFIERS+1];
  int digest_hits = 0;
  int rule_hits [8];
  int closest = 128;

  // Coverage of the predicted boundaries
  localparam int KINDS = 6;
  localparam string KIND_NAMES [KINDS] = '{"hunt", "pending, PLEN not yet arrived", "pending, next boundary in beat",
                                           "pending, next boundary beyond", "boundary in beat", "boundary beyond"};
  int kind_beats [KINDS];
  int kind_boundary_lanes [KINDS];
  int two_boundaries = 0;
  int reordered = 0;
  int boundaries_kept = 0;
  int missed_boundaries = 0;
  int aliased = 0;
  int hunt_aimed = 0;
  int capsule_reordered = 0;
  int capsule_kept = 0;
  int linked_beats = 0;
  int linked_moved = 0;

  // Order sets: the older and the recent floor, then the beat's own start
  localparam int SETS = 3;
  localparam string SET_NAMES [SETS] = '{"older", "recent", "new"};

  // Coverage of the sets, each counted while an output shows it
  int stale_taken [SETS];
  int stale_left [SETS];
  int stale_linked [SETS];
  int linked_over_fresh [2];
  int floor_edge [2][2];
  int pick_recent_mattered [2];
  int pick_new_mattered [2];

  // Coverage of the alternative
  int alternative_beats = 0;
  int alternative_behind = 0;
  int alternative_alone = 0;
  int alternative_kept = 0;
  int alternative_shared = 0;
  int alternative_ignored = 0;
  int capsule_alternative_kept = 0;

  filter #(.VERIFIERS(VERIFIERS)) dut (.*);

  // The window a stage on, as the segment gives it
  assign window_late = window_delay[0];

  // Check that a hunting beat takes the order lanes of the set that floor_pick_new picks
  always @(negedge clk) begin
    if (rst_n && !boundary_state[boundary_loop].sync &&
        !(boundary_alternative_valid[boundary_loop] && boundary_alternative[boundary_loop].sync)) begin
      order_checks++;
      if (dut.next_valid !== order_valid[floor_pick_new] || dut.next_start !== order_start[floor_pick_new]) begin
        report_error($sformatf("a hunting beat's lanes differ from the order lanes of set %0d", floor_pick_new));
      end
    end
  end

  // Window delay of the segment pipeline
  always_ff @(posedge clk) begin
    window_delay[0] <= window;
    for (int stage = 1; stage < FILTER_LANE_LATENCY; stage++) begin
      window_delay[stage] <= window_delay[stage-1];
    end
  end

  for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_lane
    logic [7:0] unused_flags;
    logic [23:0] unused_plen;
    logic [15:0] unused_cid;
    logic [7:0] unused_opcode;
    logic [31:0] unused_nsid_dw0;
    logic [15:0] unused_nlb_status;

    verifier u_verifier (
      .clk(clk),
      .rst_n(rst_n),
      .window(window_delay[FILTER_LANE_LATENCY-1]),
      .lane_valid(lane_valid[lane]),
      .lane_start(lane_start[7*lane +: 7]),
      .lane_span(lane_span[2*lane +: 2]),
      .result_valid(result_valid[lane]),
      .result_start(result_start[lane]),
      .result_span(result_span[lane]),
      .result_digest_checked(result_digest_checked[lane]),
      .result_digest_ok(result_digest_ok[lane]),
      .result_type(result_type[lane]),
      .result_flags(unused_flags),
      .result_plen(unused_plen),
      .result_cid(unused_cid),
      .result_opcode(unused_opcode),
      .result_nsid_dw0(unused_nsid_dw0),
      .result_nlb_status(unused_nlb_status)
    );
  end

  always #0.32 clk = ~clk;

  // Count an error, printing the first few
  task automatic report_error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL cycle %0d: %s", cycles, message);
    end else if (errors == 41) begin
      $display("FAIL cycle %0d: further errors not printed", cycles);
    end
  endtask

  function automatic logic [7:0] byte_at(input int index);
    return window[8*index +: 8];
  endfunction

  function automatic logic [31:0] crc_serial(input int first, input int count);
    logic [31:0] state;
    logic [7:0] data;
    state = 32'hFFFFFFFF;
    for (int index = first; index < first + count; index++) begin
      data = byte_at(index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        state = (state[0] ^ data[bit_index]) ? (state >> 1) ^ 32'h82F63B78 : state >> 1;
      end
    end
    return ~state;
  endfunction

  // Plausibility rules as written in the interface specification
  function automatic bit plausible_at(input int start, output int span, output int hlen);
    logic [7:0] pdu_type;
    logic [7:0] flags;
    logic [31:0] plen;
    pdu_type = byte_at(start);
    flags = byte_at(start + 1);
    plen = window[8*(start + 4) +: 32];
    case (pdu_type)
      8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09: hlen = 24;
      8'h04: hlen = 72;
      default: hlen = 0;
    endcase
    span = hlen + (flags[0] ? 4 : 0);
    if (hlen == 0) return 0;
    if (byte_at(start + 2) != 8'(hlen)) return 0;
    if (flags[7:4] != 0) return 0;
    if (plen >= 32'h0100_0000) return 0;
    return plen >= 32'(span);
  endfunction

  function automatic bit present(input int first, input int count);
    return first >= 96 - int'(tail_count) && first + count - 1 <= 95 + int'(beat_count);
  endfunction

  // Tell whether the PLEN of a plausible header in the tail reaches a start
  function automatic bit linked_at(input int start);
    int span;
    int hlen;
    for (int source = SEG_TAIL_FIRST; source <= start - 24; source++) begin
      if (present(source, 8) && plausible_at(source, span, hlen) &&
          window[8*(source + 4) +: 32] == 32'(start - source)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string state_text(input seg_track_t state);
    return $sformatf("sync %b pending %b known %b count %0d remain %0d", state.sync, state.pending, state.known,
                     state.count, state.remain);
  endfunction

  // Boundary starts that a predicted state names: the pending header, then
  // the boundary after it, or the one boundary that starts in the beat
  function automatic void expected_starts(input seg_track_t state, ref int starts [$]);
    if (state.sync && state.pending) begin
      starts.push_back(96 - int'(state.count));
      if (state.known && state.remain <= 25'd8) starts.push_back(96 + int'(state.remain));
    end else if (state.sync && state.remain <= 25'd8) begin
      starts.push_back(96 + int'(state.remain));
    end
  endfunction

  function automatic string states_text(input lanes_t lanes);
    return $sformatf("state %s, alternative %s%s", state_text(lanes.state), lanes.alternative_valid ? "" : "(not valid) ",
                     state_text(lanes.alternative));
  endfunction

  // Class of a predicted state, for the coverage counts
  function automatic int kind_of(input seg_track_t state);
    if (!state.sync) return 0;
    if (state.pending && !state.known) return 1;
    if (state.pending) return state.remain <= 25'd8 ? 2 : 3;
    return state.remain <= 25'd8 ? 4 : 5;
  endfunction

  // Tell whether a candidate starts late enough for a set's floor. The set
  // of the beat's own start has no floor, so every start in the tail is
  // stale for it.
  function automatic bit fresh_at(input int start, input int set, input int floor);
    return start >= 96 || (set < 2 && floor >= 96 - start);
  endfunction

  // Lane classes of a set, in the order that they take the lanes
  localparam int CLASS_LINKED = 0;
  localparam int CLASS_FRESH = 1;
  localparam int CLASS_STALE = 2;
  localparam int CLASSES = 3;

  function automatic int class_of(input int start, input bit linked, input int set, input int floor);
    if (linked) return CLASS_LINKED;
    return fresh_at(start, set, floor) ? CLASS_FRESH : CLASS_STALE;
  endfunction

  // Order lanes of a set as a mask of starts: the linked candidates, then
  // the fresh ones, then the stale ones, each class by start, up to VERIFIERS
  function automatic logic [127:0] pick_lanes(ref int found [$], ref bit linked [$], input int set, input int floor);
    logic [127:0] chosen;
    int taken;
    chosen = '0;
    taken = 0;
    for (int rank = 0; rank < CLASSES; rank++) begin
      foreach (found[candidate]) begin
        if (taken < VERIFIERS && class_of(found[candidate], linked[candidate], set, floor) == rank) begin
          chosen[found[candidate]] = 1'b1;
          taken++;
        end
      end
    end
    return chosen;
  endfunction

  // Draw a floor, mostly within the tail
  function automatic logic [6:0] draw_floor();
    return $urandom_range(0, 7) == 0 ? 7'($urandom_range(97, 127)) : 7'($urandom_range(0, 96));
  endfunction

  // Count the beats in which the links, a floor or a pick decided the
  // order lanes of the sets that the outputs show
  function automatic void count_sets(ref int found [$], ref bit linked [$], ref logic [127:0] chosen [SETS],
                                     ref int floors [SETS], input int shown, input bit pick_recent);
    int sets [2];
    bit linked_past;
    bit linked_shown;

    sets = '{shown, 2};
    linked_past = 1'b0;
    linked_shown = 1'b0;
    foreach (sets[index]) begin
      int set;
      bit stale_lane;
      bit stale_out;
      bit fresh_lane;
      bit fresh_left;
      bit linked_stale_lane;
      set = sets[index];
      stale_lane = 1'b0;
      stale_out = 1'b0;
      fresh_lane = 1'b0;
      fresh_left = 1'b0;
      linked_stale_lane = 1'b0;
      foreach (found[candidate]) begin
        int rank;
        bit lane;
        rank = class_of(found[candidate], linked[candidate], set, floors[set]);
        lane = chosen[set][found[candidate]];
        if (rank == CLASS_STALE && lane) stale_lane = 1'b1;
        if (rank == CLASS_STALE && !lane) stale_out = 1'b1;
        if (rank == CLASS_FRESH && lane) fresh_lane = 1'b1;
        if (rank == CLASS_FRESH && !lane) fresh_left = 1'b1;
        if (linked[candidate] && !fresh_at(found[candidate], set, floors[set]) && lane) linked_stale_lane = 1'b1;
        if (linked[candidate] && lane && set == shown) linked_shown = 1'b1;
      end

      // Linked lanes past an earlier fresh candidate left without one
      foreach (found[early]) begin
        foreach (found[late]) begin
          if (late > early && linked[late] && chosen[set][found[late]] && !linked[early] &&
              !chosen[set][found[early]] && fresh_at(found[early], set, floors[set])) begin
            linked_past = 1'b1;
          end
        end
      end

      if (stale_lane) stale_taken[set]++;
      if (stale_out && fresh_lane) stale_left[set]++;
      if (linked_stale_lane) stale_linked[set]++;
      if (set < 2 && linked_stale_lane && fresh_left) linked_over_fresh[set]++;
    end
    if (linked_shown) linked_beats++;
    if (linked_past) linked_moved++;

    // Floors one either side of the shown one that would give other lanes
    if (floors[shown] > 0 && pick_lanes(found, linked, shown, floors[shown] - 1) != chosen[shown]) begin
      floor_edge[shown][0]++;
    end
    if (floors[shown] < 127 && pick_lanes(found, linked, shown, floors[shown] + 1) != chosen[shown]) begin
      floor_edge[shown][1]++;
    end
    if (chosen[0] != chosen[1]) pick_recent_mattered[pick_recent]++;
  endfunction

  // Lanes of the lane registers: the boundary candidates, then the order
  // lanes of a set that are not boundaries, up to VERIFIERS
  function automatic void fill_lanes(ref int found [$], ref int boundary [$], input logic [127:0] chosen,
                                     ref int order [$]);
    order = boundary;
    foreach (found[candidate]) begin
      if (chosen[found[candidate]] && !(candidate inside {boundary})) order.push_back(candidate);
    end
    while (order.size() > VERIFIERS) void'(order.pop_back());
  endfunction

  task automatic expect_current();
    head_t head;
    lanes_t lanes;
    int span;
    int hlen;
    int previous;
    int boundaries [$];
    int alternatives [$];
    int ignored [$];
    int found [$];
    bit linked [$];
    int floors [SETS];
    int shown;
    logic [127:0] chosen [SETS];
    int boundary [$];
    int order [$];
    int other_order [$];
    int kind;
    int taken;
    int predicted_taken;
    bit moved;
    bit keeps;

    for (int offset = 0; offset < 39; offset++) begin
      int start;
      start = 89 + offset;
      head.plausible[offset] = start + 7 <= 127 && present(start, 8) && plausible_at(start, span, hlen);
      head.span[offset] = {hlen == 72, span % 8 == 4};
      head.plen[offset] = start + 7 <= 127 ? window[8*(start + 4) +: 24] : 24'd0;
    end

    // Boundary starts of the prediction and of its alternative
    expected_starts(beat_state, boundaries);
    if (beat_alternative_valid) begin
      expected_starts(beat_alternative, alternatives);
    end else begin
      expected_starts(beat_alternative, ignored);
    end

    // Candidates in order of start
    previous = -128;
    for (int start = 21; start < 128; start++) begin
      if (start + 7 > 127 || !plausible_at(start, span, hlen)) continue;
      if (!window_valid || !present(start, span) || start + span - 1 < 96) continue;
      found.push_back(start);

      // The filter counts candidates by groups of three starts
      if (start - previous < closest) closest = start - previous;
      if (start - previous < 3) report_error($sformatf("candidates at %0d and %0d", previous, start));
      previous = start;
    end

    // Draw the floors, which the filter reads with the window, and the picks, which go with the state
    floor_older = draw_floor();
    floor_recent = draw_floor();
    floors = '{int'(floor_older), int'(floor_recent), 0};
    beat_pick_recent = $urandom_range(0, 1);
    beat_pick_new = $urandom_range(0, 1);
    shown = beat_pick_recent ? 1 : 0;

    // Pick the order lanes of each set
    foreach (found[candidate]) linked.push_back(linked_at(found[candidate]));
    for (int set = 0; set < SETS; set++) begin
      chosen[set] = pick_lanes(found, linked, set, floors[set]);
    end
    count_sets(found, linked, chosen, floors, shown, beat_pick_recent);

    // Aim the other view's state at a candidate, so that a lane stage that
    // reads the wrong view misplaces it
    beat_loop = $urandom_range(0, 1);
    beat_decoy = seg_track_t'({$urandom, $urandom});
    beat_decoy_alternative_valid = $urandom_range(0, 1);
    beat_decoy_alternative = seg_track_t'({$urandom, $urandom});
    if (found.size() > 0 && $urandom_range(0, 1) == 1) begin
      int start;
      start = found[$urandom_range(0, found.size() - 1)];
      beat_decoy.sync = 1'b1;
      beat_decoy.pending = start < 96;
      beat_decoy.count = 7'(96 - start);
      beat_decoy.remain = 25'(start - 96);
    end

    // Boundary spans of the prediction first, then those of the alternative
    // that the prediction does not have, then the order lanes of the picked set
    foreach (boundaries[index]) begin
      foreach (found[candidate]) begin
        if (found[candidate] == boundaries[index]) boundary.push_back(candidate);
      end
    end
    predicted_taken = boundary.size();
    foreach (alternatives[index]) begin
      foreach (found[candidate]) begin
        if (found[candidate] == alternatives[index]) begin
          if (found[candidate] inside {boundaries}) begin
            alternative_shared++;
          end else begin
            boundary.push_back(candidate);
          end
        end
      end
    end
    taken = boundary.size();
    fill_lanes(found, boundary, chosen[beat_pick_new ? 2 : shown], order);

    // Coverage: lane registers that floor_pick_new decides
    fill_lanes(found, boundary, chosen[beat_pick_new ? shown : 2], other_order);
    if (order != other_order) pick_new_mattered[beat_pick_new]++;

    lanes.valid = '0;
    lanes.start = '0;
    lanes.span = '0;
    lanes.digest_ok = '0;
    lanes.pdu_type = '0;
    lanes.order_valid = '0;
    lanes.order_start = '0;
    lanes.order_digest = '0;
    lanes.order_plen = '0;
    lanes.order_offset = '0;

    // Order lanes of both outputs, in order of start. The window a stage on
    // holds the same bytes, so PLEN comes from this window.
    for (int output_set = 0; output_set < 2; output_set++) begin
      int lane;
      lane = 0;
      foreach (found[candidate]) begin
        int start;
        logic [23:0] plen;
        start = found[candidate];
        if (!chosen[output_set == 0 ? shown : 2][start]) continue;
        plen = window[8*(start + 4) +: 24];
        lanes.order_valid[output_set][lane] = 1'b1;
        lanes.order_start[output_set][lane] = 7'(start);
        lanes.order_digest[output_set][lane] = window[8*(start + 1)];
        lanes.order_plen[output_set][lane] = plen;
        lanes.order_offset[output_set][lane] = 5'(int'(plen[4:0]) + start);
        lane++;
      end
    end
    lanes.candidates = found.size();
    lanes.sets_text = $sformatf("floor_older %0d floor_recent %0d pick_recent %b pick_new %b, candidates with",
                                floors[0], floors[1], beat_pick_recent, beat_pick_new);
    lanes.sets_text = {lanes.sets_text, " L linked and o, r, n fresh for older, recent, new:"};
    foreach (found[candidate]) begin
      lanes.sets_text = {lanes.sets_text, $sformatf(" %0d%s", found[candidate], linked[candidate] ? "L" : "")};
      for (int set = 0; set < SETS; set++) begin
        if (fresh_at(found[candidate], set, floors[set])) begin
          lanes.sets_text = {lanes.sets_text, SET_NAMES[set].substr(0, 0)};
        end
      end
    end
    lanes.state = beat_state;
    lanes.alternative_valid = beat_alternative_valid;
    lanes.alternative = beat_alternative;
    for (int lane = 0; lane < VERIFIERS && lane < order.size(); lane++) begin
      int start;
      start = found[order[lane]];
      void'(plausible_at(start, span, hlen));
      lanes.valid[lane] = 1'b1;
      lanes.start[lane] = 7'(start);
      lanes.span[lane] = {hlen == 72, span % 8 == 4};
      lanes.pdu_type[lane] = byte_at(start);
      lanes.digest_ok[lane] = span % 8 == 4 && crc_serial(start, hlen) == window[8*(start + hlen) +: 32];
      if (lanes.digest_ok[lane]) digest_hits++;
    end
    lanes_used[order.size() < VERIFIERS ? order.size() : VERIFIERS]++;

    // Coverage: boundary lanes, order changes and spans that start order would drop
    kind = kind_of(beat_state);
    kind_beats[kind]++;
    if (predicted_taken > 0) kind_boundary_lanes[kind]++;
    if (predicted_taken == 2) two_boundaries++;
    if (window_valid && predicted_taken < boundaries.size()) missed_boundaries++;
    moved = 1'b0;
    keeps = 1'b0;
    for (int lane = 0; lane < VERIFIERS && lane < order.size(); lane++) begin
      if (order[lane] != lane) moved = 1'b1;
      if (lane < predicted_taken && order[lane] >= VERIFIERS) keeps = 1'b1;
      if (lane >= predicted_taken && lane < taken && order[lane] >= VERIFIERS) alternative_kept++;
    end
    if (moved) reordered++;
    if (keeps) boundaries_kept++;

    // Coverage of the alternative's lanes, and of an alternative left out
    if (taken > predicted_taken && taken > 0 && VERIFIERS > predicted_taken) begin
      alternative_beats++;
      if (predicted_taken > 0) alternative_behind++;
      if (!beat_state.sync) alternative_alone++;
    end
    foreach (found[candidate]) begin
      if (found[candidate] inside {ignored} && !(found[candidate] inside {boundaries})) alternative_ignored++;
    end
    foreach (found[candidate]) begin
      if (beat_state.sync && (!beat_state.pending || beat_state.known) && beat_state.remain > 25'd8 &&
          found[candidate] == 96 + int'(beat_state.remain[6:0])) begin
        aliased++;
      end
      if (!beat_state.sync && (found[candidate] == 96 - int'(beat_state.count) ||
                               found[candidate] == 96 + int'(beat_state.remain[6:0]))) begin
        hunt_aimed++;
      end
    end

    head_pending.push_back(head);
    lane_pending.push_back(lanes);
    result_pending.push_back(lanes);
    order_pending.push_back(lanes);
  endtask

  task automatic compare();
    head_t head;
    lanes_t lanes;

    if (head_pending.size() >= FILTER_DECODE_LATENCY) begin
      head = head_pending.pop_front();
      checks++;
      if (head_plausible !== head.plausible) begin
        report_error($sformatf("head_plausible %010x expected %010x", head_plausible, head.plausible));
      end else begin
        for (int offset = 0; offset < 39; offset++) begin
          if (head.plausible[offset] &&
              (head_span[2*offset +: 2] !== head.span[offset] || head_plen[24*offset +: 24] !== head.plen[offset])) begin
            report_error($sformatf("offset %0d span %b plen %06x expected %b %06x", offset - 7,
                                   head_span[2*offset +: 2], head_plen[24*offset +: 24], head.span[offset],
                                   head.plen[offset]));
          end
        end
      end
    end

    if (order_pending.size() >= FILTER_LANE_LATENCY - 1) begin
      lanes = order_pending.pop_front();
      for (int set = 0; set < 2; set++) begin
        checks++;
        if (order_valid[set] !== lanes.order_valid[set]) begin
          report_error($sformatf("order_valid[%0d] %b expected %b (%s)", set, order_valid[set],
                                 lanes.order_valid[set], lanes.sets_text));
        end
        for (int lane = 0; lane < VERIFIERS; lane++) begin
          if (!lanes.order_valid[set][lane]) continue;
          order_checks++;
          if (order_start[set][lane] !== lanes.order_start[set][lane] ||
              order_digest[set][lane] !== lanes.order_digest[set][lane] ||
              order_plen[set][lane] !== lanes.order_plen[set][lane] ||
              order_offset[set][lane] !== lanes.order_offset[set][lane]) begin
            report_error($sformatf("order lane %0d/%0d start %0d digest %b plen %06x offset %0d expected %0d %b %06x %0d (%s)",
                                   set, lane, order_start[set][lane], order_digest[set][lane], order_plen[set][lane],
                                   order_offset[set][lane], lanes.order_start[set][lane],
                                   lanes.order_digest[set][lane], lanes.order_plen[set][lane],
                                   lanes.order_offset[set][lane], lanes.sets_text));
          end
        end
      end
    end

    if (lane_pending.size() >= FILTER_LANE_LATENCY) begin
      lanes = lane_pending.pop_front();
      checks++;
      if (lane_valid !== lanes.valid) begin
        report_error($sformatf("lane_valid %b expected %b (%0d candidates, %s, %s)", lane_valid, lanes.valid,
                               lanes.candidates, states_text(lanes), lanes.sets_text));
      end
      for (int lane = 0; lane < VERIFIERS; lane++) begin
        if (lanes.valid[lane] &&
            (lane_start[7*lane +: 7] !== lanes.start[lane] || lane_span[2*lane +: 2] !== lanes.span[lane])) begin
          report_error($sformatf("lane %0d start %0d span %b expected %0d %b (%s)", lane,
                                 lane_start[7*lane +: 7], lane_span[2*lane +: 2], lanes.start[lane], lanes.span[lane],
                                 states_text(lanes), lanes.sets_text));
        end
      end
    end

    if (result_pending.size() >= FILTER_LANE_LATENCY + VERIFIER_LATENCY) begin
      lanes = result_pending.pop_front();
      checks++;
      if (result_valid !== lanes.valid || result_digest_ok !== lanes.digest_ok) begin
        report_error($sformatf("results valid %b digest_ok %b expected %b %b", result_valid, result_digest_ok,
                               lanes.valid, lanes.digest_ok));
      end
      for (int lane = 0; lane < VERIFIERS; lane++) begin
        if (lanes.valid[lane] && (result_start[lane] !== lanes.start[lane] || result_span[lane] !== lanes.span[lane] ||
                                  result_type[lane] !== lanes.pdu_type[lane])) begin
          report_error($sformatf("result %0d start %0d type %02x expected %0d %02x", lane, result_start[lane],
                                 result_type[lane], lanes.start[lane], lanes.pdu_type[lane]));
        end
      end
    end
  endtask

  task automatic step();
    expect_current();
    @(posedge clk);
    #0.1;
    state_queue.push_back(beat_state);
    alternative_valid_queue.push_back(beat_alternative_valid);
    alternative_queue.push_back(beat_alternative);
    loop_queue.push_back(beat_loop);
    decoy_queue.push_back(beat_decoy);
    decoy_alternative_valid_queue.push_back(beat_decoy_alternative_valid);
    decoy_alternative_queue.push_back(beat_decoy_alternative);
    pick_recent_queue.push_back(beat_pick_recent);
    pick_new_queue.push_back(beat_pick_new);
    if (state_queue.size() > FILTER_LANE_LATENCY - 2) begin
      floor_pick_recent = pick_recent_queue.pop_front();
      floor_pick_new = pick_new_queue.pop_front();
      boundary_loop = loop_queue.pop_front();
      boundary_state[boundary_loop] = state_queue.pop_front();
      boundary_alternative_valid[boundary_loop] = alternative_valid_queue.pop_front();
      boundary_alternative[boundary_loop] = alternative_queue.pop_front();
      boundary_state[!boundary_loop] = decoy_queue.pop_front();
      boundary_alternative_valid[!boundary_loop] = decoy_alternative_valid_queue.pop_front();
      boundary_alternative[!boundary_loop] = decoy_alternative_queue.pop_front();
    end
    cycles++;

    // Wait for the order outputs, which floor_pick_recent selects without a register
    #0.01;
    compare();
  endtask

  // Write a header with a valid digest, breaking one rule on request
  task automatic plant(input int start, input bit long_header, input bit digest, input int rule);
    int hlen;
    int span;
    logic [31:0] plen;
    logic [7:0] pdu_type;
    logic [7:0] short_types [6];

    short_types = '{8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09};
    hlen = long_header ? 72 : 24;
    span = hlen + (digest ? 4 : 0);
    pdu_type = long_header ? 8'h04 : short_types[$urandom_range(0, 5)];
    plen = 32'($urandom_range(span, span + 4000));
    if ($urandom_range(0, 7) == 0) plen = 32'(span);
    if ($urandom_range(0, 15) == 0) plen = 32'h00FF_FFFF;

    for (int index = 0; index < hlen && start + index < 128; index++) begin
      window[8*(start + index) +: 8] = 8'($urandom);
    end
    window[8*start +: 8] = pdu_type;
    window[8*(start + 1) +: 8] = {4'd0, 3'($urandom), digest};
    window[8*(start + 2) +: 8] = 8'(hlen);
    window[8*(start + 4) +: 32] = plen;
    rule_hits[rule]++;

    case (rule)
      1: window[8*start +: 8] = 8'($urandom_range(0, 1)) | (long_header ? 8'h08 : 8'h0A);
      2: window[8*(start + 2) +: 8] = long_header ? 8'd24 : 8'd72;
      3: window[8*(start + 1) + 4 + $urandom_range(0, 3)] = 1'b1;
      4: window[8*(start + 4) +: 32] = 32'(span - 1);
      5: window[8*(start + 4) +: 32] = 32'h0100_0000 + plen;
      6: window[8*start +: 8] = long_header ? 8'h05 : 8'h04;
      default: ;
    endcase

    if (digest && start + hlen + 3 < 128) begin
      window[8*(start + hlen) +: 32] = crc_serial(start, hlen);
    end
  endtask

  function automatic int random_start(input bit long_header, input bit digest);
    int span;
    span = (long_header ? 72 : 24) + (digest ? 4 : 0);
    if ($urandom_range(0, 3) == 0) return $urandom_range(21, 120);
    return $urandom_range(97 - span, 128 - span);
  endfunction

  task automatic random_window();
    int plants;
    for (int index = 0; index < 32; index++) begin
      window[32*index +: 32] = $urandom;
    end
    plants = $urandom_range(0, 6);
    for (int index = 0; index < plants; index++) begin
      bit long_header;
      bit digest;
      long_header = $urandom_range(0, 2) == 0;
      digest = $urandom_range(0, 3) != 0;
      plant(random_start(long_header, digest), long_header, digest, $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0);
    end
    window_valid = $urandom_range(0, 15) != 0;
    tail_count = $urandom_range(0, 3) == 0 ? 7'($urandom_range(0, 96)) : 7'd96;
    beat_count = $urandom_range(0, 3) == 0 ? 6'($urandom_range(1, 32)) : 6'd32;
  endtask

  // Plausible headers every eight bytes, more than any lane count
  task automatic crowded_window();
    int starts [$];
    int spans [$];
    for (int index = 0; index < 32; index++) begin
      window[32*index +: 32] = $urandom;
    end
    for (int start = 21 + $urandom_range(0, 3); start <= 56; start += 8) begin
      bit digest;
      digest = start <= 52 && (start < 25 || $urandom_range(0, 1) == 1);
      plant(start, 1'b1, digest, 0);
      starts.push_back(start);
      spans.push_back(digest ? 76 : 72);
    end
    for (int start = 69 + $urandom_range(0, 3); start <= 120; start += 8) begin
      bit digest;
      digest = start <= 100 && (start < 73 || $urandom_range(0, 1) == 1);
      plant(start, 1'b0, digest, 0);
      starts.push_back(start);
      spans.push_back(digest ? 28 : 24);
    end

    // Point the PLEN of a few headers at later ones, leaving their digests
    // stale, because a new digest would overwrite the header after them
    repeat ($urandom_range(0, 3)) begin
      int source;
      int target;
      source = $urandom_range(0, starts.size() - 1);
      target = $urandom_range(0, starts.size() - 1);
      if (starts[source] <= 80 && starts[target] - starts[source] >= spans[source]) begin
        set_plen(starts[source], spans[source] >= 72, 1'b0, starts[target] - starts[source]);
      end
    end
    window_valid = 1'b1;
    tail_count = 7'd96;
    beat_count = 6'd32;
  endtask

  // Headers at every third start, the closest that the rules allow
  task automatic dense_window();
    logic [7:0] pattern [3];
    int phase;
    for (int index = 0; index < 32; index++) begin
      window[32*index +: 32] = $urandom;
    end
    phase = $urandom_range(0, 2);
    pattern = $urandom_range(0, 1) == 1 ? '{8'h04, 8'h00, 8'd72} : '{8'h05, 8'h00, 8'd24};
    for (int index = 21 + $urandom_range(0, 30); index < 128; index++) begin
      window[8*index +: 8] = pattern[(index + phase) % 3];
    end
    window_valid = 1'b1;
    tail_count = 7'd96;
    beat_count = 6'($urandom_range(1, 32));
  endtask

  // Candidates in order of start, with the one at index VERIFIERS or later
  // linked by a header at byte 21. A tail that stops one byte short of that
  // header leaves it unlinked.
  task automatic linked_window(input int round, input bit source_present);
    int starts [8] = '{29, 37, 45, 69, 77, 85, 93, 101};
    int target;
    for (int index = 0; index < 32; index++) begin
      window[32*index +: 32] = $urandom;
    end
    target = starts[VERIFIERS + round % (8 - VERIFIERS)];

    // Plant the source, then the candidates with PLEN that links nothing
    plant(SEG_TAIL_FIRST, 1'b0, 1'b0, 0);
    set_plen(SEG_TAIL_FIRST, 1'b0, 1'b0, target - SEG_TAIL_FIRST);
    foreach (starts[index]) begin
      plant(starts[index], index < 3, index == 3, 0);
      set_plen(starts[index], index < 3, 1'b0, 1000 + index);
    end

    beat_state = '0;
    beat_alternative_valid = 1'b0;
    beat_alternative = '0;
    window_valid = 1'b1;
    tail_count = source_present ? 7'(96 - SEG_TAIL_FIRST) : 7'(95 - SEG_TAIL_FIRST);
    beat_count = 6'd32;
  endtask

  // A long header linked from byte 21 ahead of five short ones. A floor
  // between the two starts leaves the linked one stale and the short ones
  // fresh, and the linked one must keep its lane while they outnumber the rest.
  task automatic fresh_window();
    int target;
    int first;
    for (int index = 0; index < 32; index++) begin
      window[32*index +: 32] = $urandom;
    end
    target = $urandom_range(45, 56);
    first = $urandom_range(69, 72);

    // Plant in order of start, so each header's own bytes stay whole
    plant(SEG_TAIL_FIRST, 1'b0, 1'b0, 0);
    set_plen(SEG_TAIL_FIRST, 1'b0, 1'b0, target - SEG_TAIL_FIRST);
    plant(target, 1'b1, 1'b0, 0);
    for (int start = first; start <= 104; start += 8) begin
      plant(start, 1'b0, start + 23 < 96 || ($urandom_range(0, 1) == 1 && start <= 100), 0);
    end

    beat_state = '0;
    beat_alternative_valid = 1'b0;
    beat_alternative = '0;
    window_valid = 1'b1;
    tail_count = 7'(96 - SEG_TAIL_FIRST);
    beat_count = 6'd32;
  endtask

  // One clean header per window, so its digest survives
  task automatic single_window(input int start, input bit long_header, input bit digest);
    for (int index = 0; index < 32; index++) begin
      window[32*index +: 32] = $urandom;
    end
    plant(start, long_header, digest, 0);
    window_valid = 1'b1;
    tail_count = 7'd96;
    beat_count = 6'd32;
  endtask

  // Set PLEN of a header that plant wrote, and its digest again
  task automatic set_plen(input int start, input bit long_header, input bit digest, input int plen);
    int hlen;
    hlen = long_header ? 72 : 24;
    window[8*(start + 4) +: 32] = 32'(plen);
    if (digest && start + hlen + 3 < 128) begin
      window[8*(start + hlen) +: 32] = crc_serial(start, hlen);
    end
  endtask

  // Draw a remain past the beat, no less than least. One draw in three leaves
  // remain[6:0] at 8 or below, which catches a compare of the low bits alone.
  function automatic int beyond(input int least, input int most);
    int remain;
    case ($urandom_range(0, 2))
      0: remain = $urandom_range(9, 40);
      1: remain = 128 * $urandom_range(1, most / 128 - 1) + $urandom_range(0, 8);
      default: remain = $urandom_range(9, most);
    endcase
    return remain < least ? least : remain;
  endfunction

  // Draw a predicted state of one kind and plant headers at its boundaries
  task automatic draw_state(input int kind, output seg_track_t state);
    int count;
    int remain;
    int span;
    int first;
    int rule;
    bit long_header;
    bit digest;

    state = '0;
    state.sync = 1'b1;
    state.span = 2'($urandom);
    state.count = 7'($urandom);
    state.remain = 25'($urandom);
    rule = $urandom_range(0, 5) == 0 ? $urandom_range(1, 6) : 0;
    long_header = $urandom_range(0, 2) == 0;
    digest = $urandom_range(0, 1) == 1;
    span = (long_header ? 72 : 24) + (digest ? 4 : 0);

    case (kind)
      0: begin
        // The fields of a hunting stream name planted headers, which must keep the order of start
        state.sync = 1'b0;
        state.pending = $urandom_range(0, 1) == 1;
        state.known = $urandom_range(0, 1) == 1;
        state.count = 7'($urandom_range(1, 75));
        state.remain = $urandom_range(0, 1) == 1 ? 25'($urandom_range(0, 8)) : 25'($urandom);
        plant(96 - int'(state.count), state.count >= 40, digest, 0);
        if (state.remain[6:0] <= 7'd8) plant(96 + int'(state.remain[6:0]), 1'b0, digest, 0);
      end
      1: begin
        state.pending = 1'b1;
        state.count = 7'($urandom_range(1, 7));
        plant(96 - int'(state.count), long_header, digest, rule);
      end
      2, 3: begin
        state.pending = 1'b1;
        state.known = 1'b1;
        if (kind == 2) begin
          count = $urandom_range(span > 16 ? span - 8 : 8, span - 1);
          remain = $urandom_range(span - count, 8);
        end else begin
          // Keep count + remain, the header's PLEN, below 2^24
          count = $urandom_range(span > 40 ? span - 32 : 8, span - 1);
          remain = beyond(span - count, 1 << 23);
        end
        state.count = 7'(count);
        state.remain = 25'(remain);
        first = 96 - count;
        plant(first, long_header, digest, rule);
        if (rule == 0) set_plen(first, long_header, digest, count + remain);
        if (remain % 128 <= 8) plant(96 + remain % 128, $urandom_range(0, 4) == 0, $urandom_range(0, 1) == 1,
                                      $urandom_range(0, 5) == 0 ? $urandom_range(1, 6) : 0);
      end
      4: begin
        state.known = $urandom_range(0, 1) == 1;
        remain = $urandom_range(0, 8);
        state.remain = 25'(remain);
        plant(96 + remain, long_header, digest, rule);
      end
      default: begin
        state.known = $urandom_range(0, 1) == 1;
        remain = beyond(9, (1 << 25) - 1);
        state.remain = 25'(remain);
        if (remain % 128 <= 8) plant(96 + remain % 128, long_header, digest, rule);
      end
    endcase

  endtask

  // Random window under a random predicted state and alternative, with
  // headers at their boundaries
  task automatic sync_window(input bit crowded);
    seg_track_t state;
    seg_track_t alternative;
    int remain;
    bit long_header;

    for (int index = 0; index < 32; index++) begin
      window[32*index +: 32] = $urandom;
    end

    // Plant the look-alikes first, so the boundary headers written over them stay whole
    if (crowded) begin
      for (int start = 21 + $urandom_range(0, 7); start <= 56; start += 8) begin
        plant(start, 1'b1, $urandom_range(0, 1) == 1, 0);
      end
      for (int start = 69 + $urandom_range(0, 7); start <= 104; start += 8) begin
        plant(start, 1'b0, $urandom_range(0, 1) == 1, 0);
      end
    end else begin
      repeat ($urandom_range(0, 5)) begin
        long_header = $urandom_range(0, 2) == 0;
        plant(long_header ? $urandom_range(21, 56) : $urandom_range(69, 104), long_header, $urandom_range(0, 1) == 1,
              $urandom_range(0, 4) == 0 ? $urandom_range(1, 6) : 0);
      end
    end

    // Draw the alternative ahead of the prediction, whose headers then stay whole
    beat_alternative_valid = 1'b1;
    alternative = '0;
    case ($urandom_range(0, 5))
      0: begin
        beat_alternative_valid = 1'b0;
        draw_state($urandom_range(0, KINDS - 1), state);
      end
      1: begin
        // A state that is not valid names headers that must get no lane
        beat_alternative_valid = 1'b0;
        draw_state($urandom_range(1, 4), alternative);
        draw_state($urandom_range(0, KINDS - 1), state);
      end
      2: begin
        draw_state($urandom_range(0, KINDS - 1), state);
        alternative = state;
      end
      3: begin
        // Share the pending header, or the boundary in the beat, and differ in the one after
        draw_state($urandom_range(1, 4), state);
        alternative = state;
        if (state.pending) begin
          remain = $urandom_range(0, 8);
          alternative.known = 1'b1;
          alternative.remain = 25'(remain);
          plant(96 + remain, 1'b0, $urandom_range(0, 1) == 1, 0);
        end
      end
      default: begin
        draw_state($urandom_range(0, KINDS - 1), alternative);
        draw_state($urandom_range(0, KINDS - 1), state);
      end
    endcase

    beat_state = state;
    beat_alternative = alternative;
    window_valid = $urandom_range(0, 15) != 0;
    tail_count = $urandom_range(0, 7) == 0 ? 7'($urandom_range(0, 96)) : 7'd96;
    beat_count = $urandom_range(0, 3) == 0 ? 6'($urandom_range(1, 32)) : 6'd32;
  endtask

  // Back-to-back CapsuleResp PDUs of submission queue 24. An SQHD whose low
  // byte is 2 reads as a 24-byte header at PDU byte 16, so each boundary
  // header has a look-alike shortly before it.
  task automatic capsule_window();
    seg_track_t state;
    bit digest;
    int length;
    int last;
    int count;

    for (int index = 0; index < 32; index++) begin
      window[32*index +: 32] = $urandom;
    end
    digest = $urandom_range(0, 3) == 0;
    length = digest ? 28 : 24;
    last = $urandom_range(96 - length, 95);

    // Write each PDU, header and completion queue entry
    for (int boundary = last - 4 * length; boundary < 128; boundary += length) begin
      logic [7:0] pdu [24];
      pdu[0] = PDU_CAPSULE_RESP;
      pdu[1] = {7'd0, digest};
      pdu[2] = 8'd24;
      pdu[3] = 8'd0;
      {pdu[7], pdu[6], pdu[5], pdu[4]} = 32'(length);
      for (int index = 8; index < 16; index++) pdu[index] = 8'($urandom);
      pdu[16] = $urandom_range(0, 7) == 0 ? 8'($urandom) : 8'd2;
      pdu[17] = 8'($urandom_range(0, 3));
      pdu[18] = 8'd24;
      pdu[19] = 8'd0;
      pdu[20] = 8'($urandom);
      pdu[21] = 8'($urandom);
      pdu[22] = 8'($urandom_range(0, 1));
      pdu[23] = 8'd0;
      for (int index = 0; index < 24; index++) begin
        if (boundary + index >= 0 && boundary + index < 128) window[8*(boundary + index) +: 8] = pdu[index];
      end
      if (digest && boundary >= 0 && boundary + 27 < 128) begin
        window[8*(boundary + 24) +: 32] = crc_serial(boundary, 24);
      end
    end

    // State before the beat, from the last boundary before byte 96
    count = 96 - last;
    state = '0;
    state.sync = 1'b1;
    state.span = {1'b0, digest};
    if (count < length) begin
      state.pending = 1'b1;
      state.count = 7'(count);
      state.known = count >= 8;
      state.remain = count >= 8 ? 25'(length - count) : 25'($urandom);
    end

    // Half the windows follow the PDUs through the alternative, behind a
    // prediction that went to a look-alike and waits for its far boundary
    beat_alternative_valid = $urandom_range(0, 1) == 1;
    beat_alternative = '0;
    if (beat_alternative_valid) begin
      beat_alternative = state;
      state = '0;
      state.sync = 1'b1;
      state.remain = 25'($urandom_range(4000, 4200));
    end
    beat_state = state;
    window_valid = 1'b1;
    tail_count = 7'd96;
    beat_count = 6'd32;
  endtask

  initial begin
    int unused;
    int seed;
    seed = 1;
    unused = $value$plusargs("seed=%d", seed);
    unused = $urandom(seed);
    $display("filter_tb: VERIFIERS %0d, seed %0d, latencies %0d/%0d/%0d", VERIFIERS, seed, FILTER_DECODE_LATENCY,
             FILTER_LANE_LATENCY, VERIFIER_LATENCY);

    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    checks++;
    if (lane_valid !== '0 || head_plausible !== '0 || result_valid !== '0 || result_digest_ok !== '0) begin
      errors++;
      $display("FAIL outputs after reset: lanes %b heads %b results %b", lane_valid, head_plausible, result_valid);
    end

    for (int start = 21; start <= 104; start++) begin
      for (int kind = 0; kind < 4; kind++) begin
        bit long_header;
        bit digest;
        long_header = kind >= 2;
        digest = kind % 2 == 1;
        if (start + (long_header ? 71 : 23) + (digest ? 4 : 0) < 96) continue;
        if (start + (long_header ? 71 : 23) + (digest ? 4 : 0) > 127) continue;
        single_window(start, long_header, digest);
        step();
      end
    end
    $display("ok   single headers: %0d checks, %0d errors", checks, errors);

    for (int index = 0; index < 400; index++) begin
      crowded_window();
      step();
    end
    $display("ok   crowded windows: %0d checks, %0d errors", checks, errors);

    // Skip the linked windows where the candidates do not outnumber the lanes
    if (VERIFIERS < 8) begin
      for (int index = 0; index < 40; index++) begin
        linked_window(index / 2, index % 2 == 0);
        step();
      end
    end
    $display("ok   linked windows: %0d checks, %0d errors, %0d beats with a linked candidate past start order",
             checks, errors, linked_moved);

    for (int index = 0; index < 600; index++) begin
      fresh_window();
      step();
    end
    $display("ok   fresh windows: %0d checks, %0d errors, %0d beats with a stale linked candidate ahead of a fresh one",
             checks, errors, linked_over_fresh[0] + linked_over_fresh[1]);

    for (int index = 0; index < 400; index++) begin
      dense_window();
      step();
    end
    $display("ok   dense windows: %0d checks, %0d errors", checks, errors);

    for (int index = 0; index < 6000; index++) begin
      random_window();
      step();
    end
    $display("ok   random windows: %0d checks, %0d errors", checks, errors);

    for (int index = 0; index < 6000; index++) begin
      sync_window(1'b0);
      step();
    end
    $display("ok   windows in sync: %0d checks, %0d errors, %0d reordered, %0d past start order",
             checks, errors, reordered, boundaries_kept);

    for (int index = 0; index < 1500; index++) begin
      sync_window(1'b1);
      step();
    end
    $display("ok   crowded windows in sync: %0d checks, %0d errors, %0d reordered, %0d past start order",
             checks, errors, reordered, boundaries_kept);

    capsule_reordered = reordered;
    capsule_kept = boundaries_kept;
    capsule_alternative_kept = alternative_kept;
    for (int index = 0; index < 1000; index++) begin
      capsule_window();
      step();
    end
    capsule_reordered = reordered - capsule_reordered;
    capsule_kept = boundaries_kept - capsule_kept;
    capsule_alternative_kept = alternative_kept - capsule_alternative_kept;
    $display("ok   CapsuleResp windows: %0d checks, %0d errors, %0d reordered, %0d past start order, %0d lanes of the alternative past start order",
             checks, errors, capsule_reordered, capsule_kept, capsule_alternative_kept);

    beat_state = '0;
    beat_alternative_valid = 1'b0;
    beat_alternative = '0;
    window_valid = 1'b0;
    repeat (FILTER_LANE_LATENCY + VERIFIER_LATENCY + 1) step();

    for (int lanes = 0; lanes <= VERIFIERS; lanes++) begin
      $display("filter_tb: %0d beats used %0d lanes", lanes_used[lanes], lanes);
      if (lanes_used[lanes] == 0) begin
        errors++;
        $display("FAIL no beat used %0d lanes", lanes);
      end
    end
    for (int rule = 1; rule <= 6; rule++) begin
      if (rule_hits[rule] == 0) begin
        errors++;
        $display("FAIL rule %0d never broken", rule);
      end
    end
    $display("filter_tb: %0d matching digests through the lanes, candidates at least %0d starts apart",
             digest_hits, closest);
    if (closest != 3) begin
      errors++;
      $display("FAIL no two candidates three starts apart");
    end
    if (digest_hits == 0) begin
      errors++;
      $display("FAIL no matching digest through the lanes");
    end

    // Check the coverage of the predicted states
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("filter_tb: %0d beats %s, %0d with boundary lanes", kind_beats[kind], KIND_NAMES[kind],
               kind_boundary_lanes[kind]);
      if (kind_beats[kind] == 0) begin
        errors++;
        $display("FAIL no beat %s", KIND_NAMES[kind]);
      end
      if (kind >= 1 && kind <= 4 && kind_boundary_lanes[kind] == 0) begin
        errors++;
        $display("FAIL no boundary lane %s", KIND_NAMES[kind]);
      end
    end
    $display("filter_tb: %0d beats with two boundary lanes, %0d with a predicted start holding no candidate",
             two_boundaries, missed_boundaries);
    $display("filter_tb: %0d candidates at 96 + remain[6:0] past the beat, %0d named by a hunting state",
             aliased, hunt_aimed);
    if (two_boundaries == 0 || missed_boundaries == 0 || aliased == 0 || hunt_aimed == 0) begin
      errors++;
      $display("FAIL boundary cases not reached");
    end
    if (reordered == 0 || boundaries_kept == 0 || capsule_reordered == 0) begin
      errors++;
      $display("FAIL boundary spans never moved ahead of a look-alike");
    end

    // Two lanes are too few for the look-alikes, so the predicted boundary must keep its lane
    if (VERIFIERS <= 2 && capsule_kept == 0) begin
      errors++;
      $display("FAIL no CapsuleResp boundary kept from a look-alike");
    end

    // Check the coverage of the alternative
    $display("filter_tb: alternative lanes in %0d beats, %0d of them behind the prediction's, %0d with the prediction hunting",
             alternative_beats, alternative_behind, alternative_alone);
    $display("filter_tb: %0d alternative lanes past start order, %0d boundaries shared with the prediction, %0d named by an alternative not valid",
             alternative_kept, alternative_shared, alternative_ignored);
    if (alternative_beats == 0 || alternative_behind == 0 || alternative_alone == 0 || alternative_kept == 0 ||
        alternative_shared == 0 || alternative_ignored == 0) begin
      errors++;
      $display("FAIL alternative cases not reached");
    end
    if (VERIFIERS <= 2 && capsule_alternative_kept == 0) begin
      errors++;
      $display("FAIL no CapsuleResp boundary of the alternative kept from a look-alike");
    end
    $display("filter_tb: %0d beats with a linked candidate in a shown lane, %0d with one past an earlier fresh candidate",
             linked_beats, linked_moved);
    if (linked_beats == 0 || linked_moved == 0) begin
      errors++;
      $display("FAIL no linked candidate took an order lane past start order");
    end

    // Check the coverage of the floors and the picks
    for (int set = 0; set < SETS; set++) begin
      $display("filter_tb: set %s shown: %0d beats with a stale lane, %0d with a stale candidate left out behind a fresh one, %0d with a stale linked lane",
               SET_NAMES[set], stale_taken[set], stale_left[set], stale_linked[set]);
      if (stale_taken[set] == 0 || stale_left[set] == 0 || stale_linked[set] == 0) begin
        errors++;
        $display("FAIL set %s never decided a lane by its floor", SET_NAMES[set]);
      end
    end
    for (int set = 0; set < 2; set++) begin
      $display("filter_tb: set %s shown: %0d beats with a stale linked lane ahead of a fresh candidate, %0d decided by a floor one lower, %0d one higher",
               SET_NAMES[set], linked_over_fresh[set], floor_edge[set][0], floor_edge[set][1]);
      if (linked_over_fresh[set] == 0 || floor_edge[set][0] == 0 || floor_edge[set][1] == 0) begin
        errors++;
        $display("FAIL floor cases of set %s not reached", SET_NAMES[set]);
      end
    end
    $display("filter_tb: older and recent lanes differ in %0d beats with floor_pick_recent 0 and %0d with 1",
             pick_recent_mattered[0], pick_recent_mattered[1]);
    $display("filter_tb: the lane registers follow floor_pick_new in %0d beats with it 0 and %0d with 1",
             pick_new_mattered[0], pick_new_mattered[1]);
    if (pick_recent_mattered[0] == 0 || pick_recent_mattered[1] == 0 || pick_new_mattered[0] == 0 ||
        pick_new_mattered[1] == 0) begin
      errors++;
      $display("FAIL pick cases not reached");
    end
    if (order_checks == 0) begin
      errors++;
      $display("FAIL no lane in order of start checked");
    end
    if (errors == 0) begin
      $display("PASS filter_tb VERIFIERS=%0d: %0d checks, %0d of the lanes in order of start", VERIFIERS, checks,
               order_checks);
    end else begin
      $display("FAIL filter_tb VERIFIERS=%0d: %0d of %0d checks failed", VERIFIERS, errors, checks);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL filter_tb: watchdog");
    $finish;
  end

endmodule
