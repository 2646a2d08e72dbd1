// Header filter

module filter
  import puffbird_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window_valid,
  input  logic [1023:0] window,
  input  logic [1023:0] window_late,
  input  logic [6:0] tail_count,
  input  logic [5:0] beat_count,
  input  logic [6:0] floor_recent,
  input  logic [6:0] floor_older,
  input  logic floor_pick_recent,
  input  logic floor_pick_new,
  input  logic boundary_loop,
  input  seg_track_t [1:0] boundary_state,
  input  logic [1:0] boundary_alternative_valid,
  input  seg_track_t [1:0] boundary_alternative,
  output logic [38:0] head_plausible,
  output logic [77:0] head_span,
  output logic [935:0] head_plen,
  output logic [VERIFIERS-1:0] lane_valid,
  output logic [7*VERIFIERS-1:0] lane_start,
  output logic [2*VERIFIERS-1:0] lane_span,
  output logic [1:0][VERIFIERS-1:0] order_valid,
  output logic [1:0][VERIFIERS-1:0][6:0] order_start,
  output logic [1:0][VERIFIERS-1:0] order_digest,
  output logic [1:0][VERIFIERS-1:0][23:0] order_plen,
  output logic [1:0][VERIFIERS-1:0][4:0] order_offset,
  output logic [127-SEG_TAIL_FIRST:0] crossing
);

  // Only starts 21..56 can end a 72 or 76 byte span in the beat, and only 69..104 a 24 or 28 byte one.
  // The candidates are numbered in ascending start, the long ones first.
  localparam int LANES = VERIFIERS;
  localparam int STARTS = 36;
  localparam int CANDIDATES = 2 * STARTS;
  localparam int GROUPS = CANDIDATES / 3;
  localparam int GROUP_LEVELS = $clog2(GROUPS);
  localparam int LONG_FIRST = 21;
  localparam int SHORT_FIRST = 69;
  localparam int HEAD_FIRST = 89;
  localparam int HEAD_COUNT = 39;
  localparam int HEAD_LAST_COMPLETE = 120;
  localparam int FIELD_FIRST = LONG_FIRST < SEG_TAIL_FIRST ? LONG_FIRST : SEG_TAIL_FIRST;

  typedef struct packed {
    logic command;
    logic short_type;
    logic flags_clear;
    logic digest;
    logic hlen_long;
    logic hlen_short;
  } fields_t;

  typedef struct packed {
    logic plausible;
    logic long_header;
    logic digest;
    logic [23:0] plen;
  } header_t;

  // Count that saturates at LANES, bit k set for at least k
  typedef logic [LANES:1] count_t;

  function automatic count_t add(input count_t low, input count_t high);
    count_t sum;
    logic [LANES:0] low_at_least;
    logic [LANES:0] high_at_least;
    low_at_least = {low, 1'b1};
    high_at_least = {high, 1'b1};
    for (int count = 1; count <= LANES; count++) begin
      sum[count] = 1'b0;
      for (int split = 0; split <= count; split++) begin
        sum[count] |= low_at_least[split] & high_at_least[count - split];
      end
    end
    return sum;
  endfunction

  function automatic header_t decode_header(input fields_t fields, input logic [31:0] plen);
    header_t header;
    logic short_header;
    logic [6:0] span;

    header.long_header = fields.command & fields.hlen_long;
    short_header = fields.short_type & fields.hlen_short;
    header.digest = fields.digest;
    span = span_bytes({header.long_header, header.digest});
    header.plen = plen[23:0];
    header.plausible = (header.long_header | short_header) & fields.flags_clear &
                       plen[31:24] == 8'd0 && plen[23:0] >= {17'd0, span};
    return header;
  endfunction

  function automatic logic at_least(input logic [5:0] count, input int limit);
    if (limit <= 0) begin
      return 1'b1;
    end
    if (limit > 32) begin
      return 1'b0;
    end
    return count >= 6'(limit);
  endfunction

  function automatic int start_of(input int candidate);
    return candidate < STARTS ? LONG_FIRST + candidate : SHORT_FIRST + candidate - STARTS;
  endfunction

  // Compare type, flags and HLEN once per start. The tracker decode, the
  // candidates and the crossing flags all take their fields from here.
  for (genvar start = FIELD_FIRST; start < 128; start++) begin : g_field
    fields_t fields;
    logic [7:0] pdu_type;
    logic [7:0] flags;
    logic [7:0] hlen;

    assign pdu_type = window[8*start +: 8];

    // Read bytes past the window as 0, which fits no header
    if (start + 1 < 128) begin : g_flags
      assign flags = window[8*(start + 1) +: 8];
    end else begin : g_no_flags
      assign flags = 8'd0;
    end

    if (start + 2 < 128) begin : g_hlen
      assign hlen = window[8*(start + 2) +: 8];
    end else begin : g_no_hlen
      assign hlen = 8'd0;
    end

    assign fields.command = pdu_type == PDU_CAPSULE_CMD;
    assign fields.short_type = pdu_type == PDU_H2C_TERM_REQ || pdu_type == PDU_C2H_TERM_REQ ||
                               pdu_type == PDU_CAPSULE_RESP || pdu_type == PDU_H2C_DATA ||
                               pdu_type == PDU_C2H_DATA || pdu_type == PDU_R2T;
    assign fields.flags_clear = flags[7:4] == 4'd0;
    assign fields.digest = flags[0];
    assign fields.hlen_long = hlen == 8'd72;
    assign fields.hlen_short = hlen == 8'd24;
  end

  // Decode for the tracker
  for (genvar offset = 0; offset < HEAD_COUNT; offset++) begin : g_head
    localparam int START = HEAD_FIRST + offset;

    if (START <= HEAD_LAST_COMPLETE) begin : g_complete
      header_t header;
      logic present;

      assign header = decode_header(g_field[START].fields, window[8*START+32 +: 32]);
      assign present = (START >= 96 || tail_count >= 7'(96 - START)) && beat_count >= 6'(START - 88);
      assign head_plausible[offset] = header.plausible & present;
      assign head_span[2*offset +: 2] = {header.long_header, header.digest};
      assign head_plen[24*offset +: 24] = header.plen;
    end else begin : g_incomplete
      assign head_plausible[offset] = 1'b0;
      assign head_span[2*offset +: 2] = 2'b00;
      assign head_plen[24*offset +: 24] = 24'd0;
    end
  end

  // Candidate decode
  logic [CANDIDATES-1:0] candidate;
  logic [CANDIDATES-1:0] digest;

  for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
    localparam bit LONG = index < STARTS;
    localparam int START = start_of(index);
    localparam int END_PLAIN = START + (LONG ? 71 : 23);
    localparam int END_DIGEST = END_PLAIN + 4;
    header_t header;
    logic start_present;
    logic ends_plain;
    logic ends_digest;

    assign header = decode_header(g_field[START].fields, window[8*START+32 +: 32]);
    assign start_present = START >= 96 || tail_count >= 7'(96 - START);
    assign ends_plain = END_PLAIN >= 96 && beat_count >= 6'(END_PLAIN - 95);
    assign ends_digest = END_DIGEST >= 96 && beat_count >= 6'(END_DIGEST - 95);
    assign candidate[index] = window_valid & header.plausible & (header.long_header == LONG) & start_present &
                              (header.digest ? ends_digest : ends_plain);
    assign digest[index] = header.digest;
  end

  // A hunt from the stream's latest possible loss of sync can take a span
  // whose bytes all arrived since (fresh), and these take the lanes before
  // the other spans that are not linked (stale), which a hunt that began
  // earlier may take. The predictor gives two floors for that loss, and the
  // beat's own start is the third; each set of candidates takes the lanes
  // of its own, and the predictor picks one a stage later.
  localparam int FLOORS = 3;

  logic [FLOORS-1:0][CANDIDATES-1:0] fresh;

  for (genvar index = 0; index < CANDIDATES; index++) begin : g_fresh
    localparam int START = start_of(index);

    if (START >= 96) begin : g_in_beat
      assign fresh[0][index] = 1'b1;
      assign fresh[1][index] = 1'b1;
      assign fresh[2][index] = 1'b1;
    end else begin : g_in_tail
      assign fresh[0][index] = floor_older >= 7'(96 - START);
      assign fresh[1][index] = floor_recent >= 7'(96 - START);
      assign fresh[2][index] = 1'b0;
    end
  end

  // Mark each candidate that the PLEN of an earlier plausible header in the
  // window reaches. A stream in sync finds its boundaries on such a chain,
  // so these spans take the lanes ahead of other candidates, also while the
  // prediction has lost the chain after a digest mismatch or a hunt.
  localparam int SOURCE_FIRST = SEG_TAIL_FIRST;
  localparam int SOURCE_LAST = SHORT_FIRST + STARTS - 1 - 24;

  logic [SOURCE_LAST:SOURCE_FIRST] source_plausible;
  logic [SOURCE_LAST:SOURCE_FIRST][7:0] source_high;
  logic [SOURCE_LAST:SOURCE_FIRST][15:0] source_low;

  for (genvar start = SOURCE_FIRST; start <= SOURCE_LAST; start++) begin : g_source
    header_t header;

    assign header = decode_header(g_field[start].fields, window[8*start+32 +: 32]);
    assign source_plausible[start] = header.plausible & (tail_count >= 7'(96 - start));

    // Decode PLEN bits 6:4 and 3:0 apart, so that each link is one AND
    for (genvar value = 0; value < 8; value++) begin : g_high
      assign source_high[start][value] = header.plen[23:7] == 17'd0 && header.plen[6:4] == 3'(value);
    end

    for (genvar value = 0; value < 16; value++) begin : g_low
      assign source_low[start][value] = header.plen[3:0] == 4'(value);
    end
  end

  logic [CANDIDATES-1:0] linked;

  for (genvar index = 0; index < CANDIDATES; index++) begin : g_linked
    localparam int START = start_of(index);

    always_comb begin
      linked[index] = 1'b0;
      for (int source = SOURCE_FIRST; source <= START - 24; source++) begin
        linked[index] |= source_plausible[source] & source_high[source][(START - source) / 16] &
                         source_low[source][(START - source) % 16];
      end
    end
  end

  // Flag starts whose digest-carrying span may run past the beat end. PLEN is
  // not checked, because a false flag only makes a save longer or needless.
  for (genvar start = SEG_TAIL_FIRST; start < 128; start++) begin : g_cross
    fields_t fields;
    logic in_stream;
    logic flags_fit;
    logic hlen_arrived;
    logic long_open;
    logic short_open;

    assign fields = g_field[start].fields;
    assign in_stream = (start >= 96 || tail_count >= 7'(96 - start)) && at_least(beat_count, start - 95) &&
                       !at_least(beat_count, start - 20);
    assign flags_fit = !at_least(beat_count, start - 94) || (fields.flags_clear & fields.digest);
    assign hlen_arrived = at_least(beat_count, start - 93);
    assign long_open = fields.command & (fields.hlen_long | !hlen_arrived);
    assign short_open = fields.short_type & (fields.hlen_short | !hlen_arrived) & !at_least(beat_count, start - 68);
    assign crossing[start - SEG_TAIL_FIRST] = window_valid & in_stream & flags_fit & (long_open | short_open);
  end

  // Candidate register, with the candidates of the two floors that the
  // predictor gives
  logic [CANDIDATES-1:0] candidate_q;
  logic [CANDIDATES-1:0] digest_q;
  logic [CANDIDATES-1:0] linked_q;
  logic [1:0][CANDIDATES-1:0] fresh_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
      fresh_q     <= '0;
    end else begin
      candidate_q <= candidate;
      fresh_q[0]  <= candidate & fresh[0];
      fresh_q[1]  <= candidate & fresh[1];
    end
  end

  always_ff @(posedge clk) begin
    digest_q <= digest;
    linked_q <= linked;
  end

  // Start, digest, PLEN and next boundary offset of each group's candidate,
  // the PLEN from the window a stage on
  logic [GROUPS-1:0][6:0]  group_start;
  logic [GROUPS-1:0][23:0] group_plen;
  logic [GROUPS-1:0][4:0]  group_offset;
  logic [GROUPS-1:0]       group_digest;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_start[group]  = '0;
      group_digest[group] = 1'b0;
      group_plen[group]   = '0;
      group_offset[group] = '0;
      for (int member = 3 * group; member < 3 * group + 3; member++) begin
        group_start[group]  |= {7{candidate_q[member]}} & 7'(start_of(member));
        group_digest[group] |= candidate_q[member] & digest_q[member];
        group_plen[group]   |= {24{candidate_q[member]}} & window_late[8*start_of(member)+32 +: 24];
        group_offset[group] |= {5{candidate_q[member]}} &
                               5'(window_late[8*start_of(member)+32 +: 5] + 5'(start_of(member)));
      end
    end
  end

  // Two candidates are at least three starts apart: the byte after a start holds flags whose bits 7:4
  // are 0, and the byte two after it holds HLEN, which is neither a PDU type nor such flags. So each
  // group of three starts holds one candidate at most, and the counts run over the groups.
  for (genvar floor = 0; floor < FLOORS; floor++) begin : g_floor
    logic [CANDIDATES-1:0] present;
    logic [GROUPS-1:0]     occupied_linked;
    logic [GROUPS-1:0]     occupied_other;
    logic [GROUPS-1:0]     occupied_stale;

    if (floor < 2) begin : g_given
      assign present = fresh_q[floor];
    end else begin : g_beat
      assign present = candidate_q & fresh[2];
    end

    // Linked spans keep their lanes from any floor, because a stream in
    // sync finds its boundaries on them also where the prediction has lost
    // the chain
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign occupied_linked[group] = |(candidate_q[3*group +: 3] & linked_q[3*group +: 3]);
      assign occupied_other[group] = |(present[3*group +: 3] & ~linked_q[3*group +: 3]);
      assign occupied_stale[group] = |(candidate_q[3*group +: 3] & ~present[3*group +: 3] & ~linked_q[3*group +: 3]);
    end

    // Linked, fresh and stale candidates up to and including each group, by three prefix networks
    for (genvar kind = 0; kind < 3; kind++) begin : g_kind
      logic [GROUPS-1:0] leaf;

      assign leaf = kind == 0 ? occupied_linked : kind == 1 ? occupied_other : occupied_stale;

      for (genvar level = 0; level <= GROUP_LEVELS; level++) begin : g_prefix
        localparam int HALF = level == 0 ? 1 : 1 << (level - 1);
        count_t node [GROUPS];

        for (genvar index = 0; index < GROUPS; index++) begin : g_node
          if (level == 0) begin : g_leaf
            assign node[index] = count_t'(leaf[index]);
          end else if ((index / HALF) % 2 == 1) begin : g_add
            assign node[index] = add(g_prefix[level-1].node[index / HALF * HALF - 1], g_prefix[level-1].node[index]);
          end else begin : g_pass
            assign node[index] = g_prefix[level-1].node[index];
          end
        end
      end
    end

    count_t linked_total;
    count_t other_total;
    count_t stale_total;
    count_t fresh_total;
    count_t all_total;

    assign linked_total = g_kind[0].g_prefix[GROUP_LEVELS].node[GROUPS-1];
    assign other_total = g_kind[1].g_prefix[GROUP_LEVELS].node[GROUPS-1];
    assign stale_total = g_kind[2].g_prefix[GROUP_LEVELS].node[GROUPS-1];
    assign fresh_total = add(linked_total, other_total);
    assign all_total = add(fresh_total, stale_total);

    // The lanes take the linked candidates first, then the fresh ones, then
    // the stale ones, each in order of start, and hold the chosen ones in
    // order of start. Lane n takes the chosen group with exactly n chosen
    // groups before it.
    logic [LANES-1:0][GROUPS-1:0] chosen;

    for (genvar group = 0; group < GROUPS; group++) begin : g_chosen
      count_t linked_before;
      count_t other_before;
      count_t stale_before;
      count_t other_taken;
      count_t stale_taken;
      count_t taken_before;
      count_t ahead_of_other;
      count_t ahead_of_stale;
      logic selected;
      logic [LANES:0] earlier;

      if (group == 0) begin : g_first
        assign linked_before = '0;
        assign other_before = '0;
        assign stale_before = '0;
      end else begin : g_later
        assign linked_before = g_kind[0].g_prefix[GROUP_LEVELS].node[group-1];
        assign other_before = g_kind[1].g_prefix[GROUP_LEVELS].node[group-1];
        assign stale_before = g_kind[2].g_prefix[GROUP_LEVELS].node[group-1];
      end

      // Cap the fresh candidates before this group at the lanes that the
      // linked ones leave, and the stale ones at the lanes that both leave
      for (genvar count = 1; count <= LANES; count++) begin : g_cap
        assign other_taken[count] = other_before[count] & !linked_total[LANES - count + 1];
        assign stale_taken[count] = stale_before[count] & !fresh_total[LANES - count + 1];
      end

      assign ahead_of_other = add(linked_total, other_before);
      assign ahead_of_stale = add(fresh_total, stale_before);
      assign selected = (occupied_linked[group] & !linked_before[LANES]) |
                        (occupied_other[group] & !ahead_of_other[LANES]) |
                        (occupied_stale[group] & !ahead_of_stale[LANES]);
      assign taken_before = add(add(linked_before, other_taken), stale_taken);
      assign earlier = {taken_before, 1'b1};

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign chosen[lane][group] = selected & earlier[lane] & ~earlier[lane+1];
      end
    end

    // Lanes in start order, with each one's PLEN and next boundary offset
    logic [LANES-1:0]       count_valid;
    logic [LANES-1:0][6:0]  count_start;
    logic [LANES-1:0][1:0]  count_span;
    logic [LANES-1:0][23:0] count_plen;
    logic [LANES-1:0][4:0]  count_offset;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        count_valid[lane] = all_total[lane+1];
        count_start[lane] = '0;
        count_span[lane] = '0;
        count_plen[lane] = '0;
        count_offset[lane] = '0;
        for (int group = 0; group < GROUPS; group++) begin
          count_start[lane] |= {7{chosen[lane][group]}} & group_start[group];
          count_span[lane] |= {chosen[lane][group] & (group < GROUPS / 2), chosen[lane][group] & group_digest[group]};
          count_plen[lane] |= {24{chosen[lane][group]}} & group_plen[group];
          count_offset[lane] |= {5{chosen[lane][group]}} & group_offset[group];
        end
      end
    end

    // Order register of this floor
    logic [LANES-1:0]             valid_q;
    logic [LANES-1:0][GROUPS-1:0] chosen_q;
    logic [LANES-1:0][6:0]        start_q;
    logic [LANES-1:0][1:0]        span_q;
    logic [LANES-1:0][23:0]       plen_q;
    logic [LANES-1:0][4:0]        offset_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= count_valid;
      end
    end

    always_ff @(posedge clk) begin
      chosen_q <= chosen;
      start_q  <= count_start;
      span_q   <= count_span;
      plen_q   <= count_plen;
      offset_q <= count_offset;
    end
  end

  // Order register: the lanes in start order, the candidates and the group
  // of each lane, so that the lane stage only matches them against the
  // predicted boundaries. A hunting stream takes these lanes, and the
  // predictor reads them in the same stage, from the floor that it picks.
  logic [CANDIDATES-1:0]        candidate_order_q;
  logic [CANDIDATES-1:0]        digest_order_q;
  logic [LANES-1:0][GROUPS-1:0] chosen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_order_q <= '0;
    end else begin
      candidate_order_q <= candidate_q;
    end
  end

  always_ff @(posedge clk) begin
    digest_order_q <= digest_q;
  end

  // Lanes of the given floors, picked by a register, and of the beat start
  logic [1:0][LANES-1:0][GROUPS-1:0] order_chosen;
  logic [1:0][LANES-1:0][1:0]        order_spans;

  always_comb begin
    if (floor_pick_recent) begin
      order_valid[0]  = g_floor[1].valid_q;
      order_chosen[0] = g_floor[1].chosen_q;
      order_start[0]  = g_floor[1].start_q;
      order_spans[0]  = g_floor[1].span_q;
      order_plen[0]   = g_floor[1].plen_q;
      order_offset[0] = g_floor[1].offset_q;
    end else begin
      order_valid[0]  = g_floor[0].valid_q;
      order_chosen[0] = g_floor[0].chosen_q;
      order_start[0]  = g_floor[0].start_q;
      order_spans[0]  = g_floor[0].span_q;
      order_plen[0]   = g_floor[0].plen_q;
      order_offset[0] = g_floor[0].offset_q;
    end
    order_valid[1]  = g_floor[2].valid_q;
    order_chosen[1] = g_floor[2].chosen_q;
    order_start[1]  = g_floor[2].start_q;
    order_spans[1]  = g_floor[2].span_q;
    order_plen[1]   = g_floor[2].plen_q;
    order_offset[1] = g_floor[2].offset_q;
    for (int set = 0; set < 2; set++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        order_digest[set][lane] = order_spans[set][lane][0];
      end
    end
  end

  // The lane stage takes the set of the floor that holds
  logic [LANES-1:0]            lane_order_valid;
  logic [LANES-1:0][6:0]       lane_order_start;
  logic [LANES-1:0][1:0]       order_span;

  assign lane_order_valid = order_valid[floor_pick_new];
  assign chosen_q         = order_chosen[floor_pick_new];
  assign lane_order_start = order_start[floor_pick_new];
  assign order_span       = order_spans[floor_pick_new];

  // Boundary spans of a stream in sync, from a state the predictor expects
  // before the beat: the pending header's span, then the boundary after it,
  // or the one boundary that starts in the beat
  typedef struct packed {
    logic       first_possible;
    logic       second_possible;
    logic [6:0] first;
    logic [6:0] second;
  } expected_t;

  function automatic expected_t expected_of(input seg_track_t track);
    expected_t expected;
    expected.first           = 7'd96 + track.remain[6:0];
    expected.second          = 7'd96 + track.remain[6:0];
    expected.first_possible  = 1'b0;
    expected.second_possible = 1'b0;
    if (track.sync && track.pending) begin
      expected.first           = 7'd96 - track.count;
      expected.first_possible  = 1'b1;
      expected.second_possible = track.known && track.remain <= 25'd8;
    end else if (track.sync) begin
      expected.first_possible  = track.remain <= 25'd8;
    end
    return expected;
  endfunction

  // Choose the lanes for both states that the predictor may give, the one
  // of its loop and the one of an earlier beat, and select at the lane
  // registers, so that the predictor's select does not lead the match.
  localparam int EXPECTED = 4;

  logic [1:0][LANES-1:0]      view_valid;
  logic [1:0][LANES-1:0][6:0] view_start;
  logic [1:0][LANES-1:0][1:0] view_span;

  for (genvar view = 0; view < 2; view++) begin : g_view
    expected_t                           predicted;
    expected_t                           alternative;
    logic [EXPECTED-1:0]                 expected_possible;
    logic [EXPECTED-1:0][6:0]            expected_start;
    logic [EXPECTED-1:0][CANDIDATES-1:0] expected_hit;
    logic [GROUPS-1:0]                   group_boundary;
    logic [LANES-1:0]                    order_boundary;
    logic [EXPECTED-1:0]                 boundary_valid;
    logic [EXPECTED-1:0][1:0]            boundary_span;

    // Put the prediction's boundaries first, then the alternative's
    assign predicted         = expected_of(boundary_state[view]);
    assign alternative       = expected_of(boundary_alternative[view]);
    assign expected_possible = {alternative.second_possible & boundary_alternative_valid[view],
                                alternative.first_possible & boundary_alternative_valid[view],
                                predicted.second_possible, predicted.first_possible};
    assign expected_start    = {alternative.second, alternative.first, predicted.second, predicted.first};

    // Leave out an alternative's boundary that the prediction has already
    for (genvar slot = 0; slot < EXPECTED; slot++) begin : g_expected
      for (genvar index = 0; index < CANDIDATES; index++) begin : g_hit
        logic hit;

        assign hit = candidate_order_q[index] & expected_possible[slot] &
                     (expected_start[slot] == 7'(start_of(index)));

        if (slot < 2) begin : g_predicted
          assign expected_hit[slot][index] = hit;
        end else begin : g_alternative
          assign expected_hit[slot][index] = hit & !expected_hit[0][index] & !expected_hit[1][index];
        end
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group_boundary
      logic [2:0] hits;

      always_comb begin
        hits = '0;
        for (int slot = 0; slot < EXPECTED; slot++) begin
          hits |= expected_hit[slot][3*group +: 3];
        end
      end

      assign group_boundary[group] = |hits;
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        order_boundary[lane] = 1'b0;
        for (int group = 0; group < GROUPS; group++) begin
          order_boundary[lane] |= chosen_q[lane][group] & group_boundary[group];
        end
      end
    end

    // Form each boundary span as a lane
    always_comb begin
      boundary_span = '0;
      for (int slot = 0; slot < EXPECTED; slot++) begin
        boundary_valid[slot] = |expected_hit[slot];
        for (int index = 0; index < CANDIDATES; index++) begin
          boundary_span[slot] |= {2{expected_hit[slot][index]}} & {1'(index < STARTS), digest_order_q[index]};
        end
      end
    end

    // Take the boundary spans first, then the order lanes
    always_comb begin
      int taken;
      view_valid[view] = '0;
      view_start[view] = '0;
      view_span[view]  = '0;
      taken = 0;
      for (int slot = 0; slot < EXPECTED; slot++) begin
        if (boundary_valid[slot] && taken < LANES) begin
          view_valid[view][taken] = 1'b1;
          view_start[view][taken] = expected_start[slot];
          view_span[view][taken]  = boundary_span[slot];
          taken++;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_order_valid[lane] && !order_boundary[lane] && taken < LANES) begin
          view_valid[view][taken] = 1'b1;
          view_start[view][taken] = lane_order_start[lane];
          view_span[view][taken]  = order_span[lane];
          taken++;
        end
      end
    end
  end

  logic [LANES-1:0]      next_valid;
  logic [LANES-1:0][6:0] next_start;
  logic [LANES-1:0][1:0] next_span;

  assign next_valid = view_valid[boundary_loop];
  assign next_start = view_start[boundary_loop];
  assign next_span  = view_span[boundary_loop];

  // Lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start[7*lane +: 7] <= next_start[lane];
      lane_span[2*lane +: 2] <= next_span[lane];
    end
  end

endmodule
