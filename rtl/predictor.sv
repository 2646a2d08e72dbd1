// Boundary predictor
module predictor
  import puffbird_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // stage ahead of the early stage
  input  logic                          ahead_contiguous,
  input  logic [SEG_DISTANCE_BITS-1:0]  ahead_distance,
  input  logic                          ahead_sync,
  input  logic [6:0]                    ahead_count,

  // stage ahead of the loop
  input  logic                          early_stream,
  input  logic                          early_hunt_enable,
  input  logic                          early_contiguous,
  input  logic [SEG_DISTANCE_BITS-1:0]  early_distance,
  input  logic [5:0]                    early_bytes,
  input  seg_track_t                    early_context,
  input  logic [8*SEG_HEAD_COUNT-1:0]   early_head,
  input  logic [6:0]                    early_tail_count,

  // tracker states of the beats that left the tracker, by age
  input  seg_track_t                    tracked [1:SEG_PIPE_REACH-PREDICT_LEAD-1],

  // loop stage: the filter's order lanes, the lanes of a hunting stream,
  // in order of start with their PLEN and next boundary offset, for the
  // floor given two stages ahead (0) and for the beat's own start (1)
  input  logic [1:0][VERIFIERS-1:0]       order_valid,
  input  logic [1:0][VERIFIERS-1:0][6:0]  order_start,
  input  logic [1:0][VERIFIERS-1:0]       order_digest,
  input  logic [1:0][VERIFIERS-1:0][23:0] order_plen,
  input  logic [1:0][VERIFIERS-1:0][4:0]  order_offset,

  // loop stage: the state the beat steps from and its alternative, each
  // from the loop (1) and from an earlier beat (0), with the select
  output logic                          loop,
  output seg_track_t [1:0]              state,
  output logic [1:0]                    alternative_valid,
  output seg_track_t [1:0]              alternative,

  // bytes that a hunt from the stream's latest possible loss of sync has
  // seen before the beat, two stages ahead of the loop, where that loss
  // lies in the beat before (recent) or earlier (older), and at the loop
  // stage which of these holds, or the beat's own start (new)
  output logic [6:0]                    floor_recent,
  output logic [6:0]                    floor_older,
  output logic                          floor_pick_recent,
  output logic                          floor_pick_new
);

  // The tracker steps a beat PREDICT_LEAD stages after this unit, so its
  // states reach back from distance PREDICT_LEAD + 1.
  localparam int ENTRIES = SEG_HEAD_COUNT;
  localparam int DECODED = 32;
  localparam int OWN = PREDICT_LEAD;

  // The tracker's state after a beat six or more stages back decides an
  // alternative made by that beat's hunt; alternatives are kept this far
  localparam int DECIDED = OWN + 2;
  localparam int ALT_AGES = SEG_PIPE_REACH - 1;

  localparam seg_track_t HUNT = '0;

  // Add a small signed number to PLEN, as the tracker does
  function automatic logic [25:0] plus_small(input logic [23:0] value, input logic [7:0] offset);
    logic [8:0]  low;
    logic [15:0] high;
    logic [16:0] high_up;
    logic [17:0] high_down;
    logic [17:0] upper;
    low       = {1'b0, value[7:0]} + {1'b0, offset};
    high      = value[23:8];
    high_up   = {1'b0, high} + 17'd1;
    high_down = {2'b00, high} - 18'd1;
    if (low[8] && !offset[7]) begin
      upper = {1'b0, high_up};
    end else if (!low[8] && offset[7]) begin
      upper = high_down;
    end else begin
      upper = {2'b00, high};
    end
    return {upper, low[7:0]};
  endfunction

  // Common header at every offset
  typedef struct packed {
    logic        plausible;
    logic [1:0]  span;
    logic [25:0] next;
    logic [4:0]  second;
  } head_t;

  head_t      head [ENTRIES];
  logic [5:0] bytes_q;
  logic       hunt_enable_q;

  always_ff @(posedge clk) begin
    bytes_q       <= early_bytes;
    hunt_enable_q <= early_hunt_enable;
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_decode
    if (index < DECODED) begin : g_header
      logic [7:0]  pdu_type;
      logic [7:0]  flags;
      logic [2:0]  unused_flags;
      logic [7:0]  hlen;
      logic [31:0] plen;
      logic        long_header;
      logic        short_header;
      logic [1:0]  span;
      logic        plausible;
      logic        present;
      logic [7:0]  ahead;

      assign pdu_type     = early_head[8*index +: 8];
      assign flags        = early_head[8*index + 8 +: 8];
      assign hlen         = early_head[8*index + 16 +: 8];
      assign plen         = early_head[8*index + 32 +: 32];
      assign long_header  = pdu_type == PDU_CAPSULE_CMD && hlen == 8'd72;
      assign short_header = hlen == 8'd24 &&
                            (pdu_type == PDU_H2C_TERM_REQ || pdu_type == PDU_C2H_TERM_REQ ||
                             pdu_type == PDU_CAPSULE_RESP || pdu_type == PDU_H2C_DATA ||
                             pdu_type == PDU_C2H_DATA || pdu_type == PDU_R2T);
      assign span         = {long_header, flags[0]};
      assign plausible    = (long_header | short_header) && flags[7:4] == 4'd0 &&
                            plen[31:24] == 8'd0 && plen[23:0] >= {17'd0, span_bytes(span)};

      if (index < 7) begin : g_tail
        assign present = early_tail_count >= 7'(7 - index);
      end else begin : g_beat
        assign present = 1'b1;
      end

      assign unused_flags = flags[3:1];

      assign head[index].plausible = plausible & present;
      assign head[index].span      = span;
      assign ahead                 = 8'(index - 7) - {2'b00, early_bytes};
      assign head[index].next      = plus_small(plen[23:0], ahead);
      assign head[index].second    = 5'(plen[4:0] + 5'(index - 7));
    end else begin : g_short
      assign head[index] = '0;
    end
  end

  // State after the beat for a boundary at every offset. judged marks a
  // span that ends in the beat.
  localparam int JUDGED = 16;

  typedef struct packed {
    logic       judged;
    seg_track_t track;
  } entry_t;

  entry_t entry_early [ENTRIES];
  entry_t entry [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    localparam int OFFSET = index - 7;

    always_comb begin
      entry_early[index]             = '0;
      entry_early[index].track.sync  = 1'b1;
      entry_early[index].track.count = 7'(32'(early_bytes) - OFFSET);
      if (6'(index) >= early_bytes || index >= DECODED) begin
        entry_early[index].track.pending = 1'b1;
      end else if (!head[index].plausible) begin
        entry_early[index].track = HUNT;
      end else if (index >= JUDGED ||
                   8'(OFFSET + 32'(span_bytes(head[index].span))) > {2'b00, early_bytes}) begin
        entry_early[index].track.pending = 1'b1;
        entry_early[index].track.known   = 1'b1;
        entry_early[index].track.span    = head[index].span;
        entry_early[index].track.remain  = head[index].next[24:0];
      end else begin
        entry_early[index].judged = 1'b1;
        if (!head[index].next[25]) begin
          entry_early[index].track.count  = '0;
          entry_early[index].track.remain = head[index].next[24:0];
        end else begin
          // Second boundary, at least 24 bytes on; its span cannot end here
          entry_early[index].track.pending = 1'b1;
          entry_early[index].track.count   = 7'(32'(early_bytes) - 32'(head[index].second));
          for (int later = index + 24; later < ENTRIES; later++) begin
            if (head[index].second == 5'(later - 7) && 6'(later) < early_bytes) begin
              if (!head[later].plausible) begin
                entry_early[index].track = HUNT;
              end else begin
                entry_early[index].track.known  = 1'b1;
                entry_early[index].track.span   = head[later].span;
                entry_early[index].track.remain = head[later].next[24:0];
              end
            end
          end
        end
      end
    end
  end

  // Load enables, as in the tracker: an entry's next value depends on the
  // beat's bytes only where a plausible header starts at its offset inside
  // the beat, and such a value sets judged or known; at any other offset it
  // follows from early_bytes alone
  logic               bytes_changed;
  logic [ENTRIES-1:0] entry_load;

  assign bytes_changed = early_bytes != bytes_q;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_hold
    if (index < JUDGED) begin : g_judged
      logic       judged_q;
      seg_track_t track_q;

      assign entry_load[index] = !rst_n | (head[index].plausible & (6'(index) < early_bytes)) |
                                 judged_q | track_q.known | bytes_changed;

      always_ff @(posedge clk) begin
        if (entry_load[index]) begin
          judged_q <= entry_early[index].judged;
          track_q  <= entry_early[index].track;
        end
      end

      always_comb begin
        entry[index]        = '0;
        entry[index].judged = judged_q;
        entry[index].track  = track_q;
      end
    end else if (index < DECODED) begin : g_open
      seg_track_t track_q;

      assign entry_load[index] = !rst_n | (head[index].plausible & (6'(index) < early_bytes)) |
                                 track_q.known | bytes_changed;

      always_ff @(posedge clk) begin
        if (entry_load[index]) begin
          track_q <= entry_early[index].track;
        end
      end

      always_comb begin
        entry[index]       = '0;
        entry[index].track = track_q;
      end
    end else begin : g_late
      logic [6:0] count_q;

      assign entry_load[index] = !rst_n | bytes_changed;

      always_ff @(posedge clk) begin
        if (entry_load[index]) begin
          count_q <= entry_early[index].track.count;
        end
      end

      always_comb begin
        entry[index]               = '0;
        entry[index].track.sync    = 1'b1;
        entry[index].track.pending = 1'b1;
        entry[index].track.count   = count_q;
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (rst_n === 1'b1 && entry_load[index] === 1'b0) begin
        entry_held: assert (entry[index] === entry_early[index])
          else $error("predictor: entry %0d skipped a load that would change it", index);
      end
    end
`endif
  end

  // Comparisons of a state with the length of the beat that steps from it,
  // made a cycle ahead for the loop's own state, from operands registered
  // with each entry, so that the loop only selects and compares six bits
  typedef struct packed {
    logic boundary;
    logic span_done;
    logic known_soon;
  } flags_t;

  function automatic flags_t flags_of(input logic [24:0] remain, input logic [6:0] count,
                                      input logic [1:0] span, input logic [5:0] bytes);
    flags_t     flags;
    logic [7:0] sum;
    sum              = {1'b0, count} + {2'b00, bytes};
    flags.boundary   = remain < 25'(bytes);
    flags.span_done  = sum >= {1'b0, span_bytes(span)};
    flags.known_soon = sum >= 8'd8;
    return flags;
  endfunction

  logic [5:0] bytes_after;
  logic [6:0] bytes_both;

  assign bytes_after = early_bytes;
  assign bytes_both  = {1'b0, bytes_q} + {1'b0, bytes_after};

  typedef struct packed {
    logic       remain_high;
    logic [5:0] remain_low;
    logic [6:0] need_span;
    logic [3:0] need_known;
  } operands_t;

  function automatic operands_t operands_of(input logic [24:0] remain, input logic [6:0] count,
                                            input logic [1:0] span);
    operands_t  operands;
    logic [6:0] span_length;
    span_length          = span_bytes(span);
    operands.remain_high = |remain[24:6];
    operands.remain_low  = remain[5:0];
    operands.need_span   = (count >= span_length) ? 7'd0 : span_length - count;
    operands.need_known  = (count >= 7'd8) ? 4'd0 : 4'(7'd8 - count);
    return operands;
  endfunction

  function automatic flags_t flags_from(input operands_t operands, input logic [5:0] bytes);
    flags_t flags;
    flags.boundary   = !operands.remain_high & (operands.remain_low < bytes);
    flags.span_done  = {1'b0, bytes} >= operands.need_span;
    flags.known_soon = {1'b0, bytes} >= {3'b000, operands.need_known};
    return flags;
  endfunction

  operands_t entry_operands [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_flags
    operands_t operands_q;

    always_ff @(posedge clk) begin
      if (entry_load[index]) begin
        operands_q <= operands_of(entry_early[index].track.remain, entry_early[index].track.count,
                                  entry_early[index].track.span);
      end
    end

    assign entry_operands[index] = operands_q;
  end

  // One beat from a given state, every digest taken as matching; a hunt
  // that finds its header is taken below
  typedef struct packed {
    seg_track_t after;
    flags_t     flags;
    logic       closed;
  } step_t;

  function automatic step_t step(input seg_track_t from, input flags_t flags);
    step_t      result;
    logic       use_entry;
    seg_track_t chosen;
    logic       chosen_judged;
    operands_t  chosen_operands;
    logic [7:0] count_sum;

    count_sum       = {1'b0, from.count} + {2'b00, bytes_q};
    result          = '0;
    result.after    = from;
    use_entry       = 1'b0;
    chosen          = entry[7 + int'(from.remain[4:0])].track;
    chosen_judged   = entry[7 + int'(from.remain[4:0])].judged;
    chosen_operands = entry_operands[7 + int'(from.remain[4:0])];

    if (!from.sync) begin
      result.after.count = count_sum[7] ? 7'd127 : count_sum[6:0];
    end else if (!from.pending) begin
      if (flags.boundary) begin
        use_entry = 1'b1;
      end else begin
        result.after.remain = from.remain - 25'(bytes_q);
      end
    end else if (!from.known) begin
      if (flags.known_soon) begin
        use_entry       = 1'b1;
        chosen          = entry[7 - int'(from.count[2:0])].track;
        chosen_judged   = entry[7 - int'(from.count[2:0])].judged;
        chosen_operands = entry_operands[7 - int'(from.count[2:0])];
      end else begin
        result.after.count = count_sum[6:0];
      end
    end else if (flags.span_done) begin
      result.closed = 1'b1;
      if (flags.boundary) begin
        use_entry = 1'b1;
      end else begin
        result.after        = HUNT;
        result.after.sync   = 1'b1;
        result.after.remain = from.remain - 25'(bytes_q);
      end
    end else begin
      result.after.count  = count_sum[6:0];
      result.after.remain = from.remain - 25'(bytes_q);
    end

    if (use_entry) begin
      result.after  = chosen;
      result.flags  = flags_from(chosen_operands, bytes_after);
      result.closed = result.closed | chosen_judged;
    end else begin
      result.flags.boundary   = !flags.boundary & ({1'b0, from.remain} < 26'(bytes_both));
      result.flags.span_done  = {1'b0, from.count} + {1'b0, bytes_both} >= {1'b0, span_bytes(from.span)};
      result.flags.known_soon = {1'b0, from.count} + {1'b0, bytes_both} >= 8'd8;
    end
    return result;
  endfunction

  // Compare a state of the tracker with a predicted one. The remainder of a
  // header whose PLEN has not arrived is not compared, as no step reads it.
  function automatic logic same_track(input seg_track_t tracker_state, input seg_track_t predicted);
    logic open;
    open = tracker_state.sync & tracker_state.pending & !tracker_state.known;
    return {tracker_state.sync, tracker_state.pending, tracker_state.known, tracker_state.span,
            tracker_state.count} ==
           {predicted.sync, predicted.pending, predicted.known, predicted.span, predicted.count} &&
           (open || tracker_state.remain == predicted.remain);
  endfunction

  // States of the beats in flight, from this unit's loop up to the tracker,
  // each with the alternative that a hunt left and its distance back to the
  // beat of that hunt
  seg_track_t history [1:OWN];
  seg_track_t history_q;
  seg_track_t earlier;
  seg_track_t earlier_q;
  flags_t     earlier_flags_q;
  flags_t     history_flags_q;
  logic       loop_q;
  step_t      from_loop;
  step_t      from_earlier;
  step_t      taken;

  seg_track_t alt_history [1:ALT_AGES];
  logic       alt_valid_history [1:OWN];
  logic [2:0] alt_spawn_history [1:OWN];
  seg_track_t alt_q;
  flags_t     alt_flags_q;
  logic       alt_valid_q;
  logic [2:0] alt_spawn_q;
  seg_track_t earlier_alt;
  logic       earlier_alt_valid;
  logic [3:0] earlier_spawn;
  seg_track_t earlier_alt_q;
  flags_t     earlier_alt_flags_q;
  logic       earlier_alt_valid_q;
  logic [3:0] earlier_spawn_q;
  step_t      from_alt_loop;
  step_t      from_alt_earlier;
  step_t      alt_taken;

  // Bytes seen by a hunt from the latest point where the stream may have
  // lost sync unseen, for each state: a hunt's own count, or the bytes
  // since the beat in which the last header span closed, whose digest the
  // prediction took as matching. A state of the tracker has no such point.
  logic [6:0] seen_history [1:OWN];
  logic [6:0] seen_q;
  logic [6:0] earlier_seen;
  logic [6:0] earlier_seen_q;
  logic [6:0] current_seen;
  logic [7:0] seen_sum;
  logic [6:0] seen_after;
  logic [6:0] seen_early;

  function automatic logic [6:0] seen_of(input logic sync, input logic [6:0] count);
    return sync ? 7'd127 : count;
  endfunction

  // Whether the tracker ended each beat from DECIDED stages back on in the
  // state of that beat's alternative
  logic [SEG_PIPE_REACH:DECIDED] decided_alt;

  for (genvar distance = DECIDED; distance <= SEG_PIPE_REACH; distance++) begin : g_decided
    assign decided_alt[distance] = same_track(tracked[distance-OWN-1], alt_history[distance-1]);
  end

  // Take the state of the stream's previous beat. An alternative whose hunt
  // the tracker has stepped takes the prediction's place if the tracker
  // ended that beat in its state, and ends either way.
  always_comb begin
    logic [3:0] spawn;
    spawn             = '0;
    earlier           = early_context;
    earlier_seen      = seen_of(early_context.sync, early_context.count);
    earlier_alt       = HUNT;
    earlier_alt_valid = 1'b0;
    earlier_spawn     = '0;
    for (int distance = 2; distance <= SEG_PIPE_REACH; distance++) begin
      if (early_distance == SEG_DISTANCE_BITS'(distance)) begin
        if (distance <= OWN + 1) begin
          earlier      = history[distance-1];
          earlier_seen = seen_history[distance-1];
          earlier_alt  = alt_history[distance-1];
          spawn       = {1'b0, alt_spawn_history[distance-1]} + 4'(distance);
          if (alt_valid_history[distance-1]) begin
            if (spawn < 4'(DECIDED)) begin
              earlier_alt_valid = 1'b1;
              earlier_spawn     = spawn;
            end else begin
              for (int back = DECIDED; back <= SEG_PIPE_REACH; back++) begin
                if (spawn == 4'(back) && decided_alt[back]) begin
                  earlier = alt_history[distance-1];
                end
              end
            end
          end
        end else begin
          earlier      = tracked[distance-OWN-1];
          earlier_seen = seen_of(tracked[distance-OWN-1].sync, tracked[distance-OWN-1].count);
        end
      end
    end
    if (!early_contiguous) begin
      earlier           = HUNT;
      earlier_seen      = '0;
      earlier_alt_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_q              <= 1'b0;
      earlier_alt_valid_q <= 1'b0;
    end else begin
      loop_q              <= early_stream & early_contiguous & (early_distance == SEG_DISTANCE_BITS'(1));
      earlier_alt_valid_q <= earlier_alt_valid;
    end
  end

  always_ff @(posedge clk) begin
    earlier_q           <= earlier;
    earlier_flags_q     <= flags_of(earlier.remain, earlier.count, earlier.span, early_bytes);
    earlier_alt_q       <= earlier_alt;
    earlier_alt_flags_q <= flags_of(earlier_alt.remain, earlier_alt.count, earlier_alt.span, early_bytes);
    earlier_spawn_q     <= earlier_spawn;
    earlier_seen_q      <= earlier_seen;
  end

  logic       current_sync;
  logic [6:0] current_count;

  assign current_sync  = loop_q ? history_q.sync : earlier_q.sync;
  assign current_count = loop_q ? history_q.count : earlier_q.count;
  assign current_seen  = loop_q ? seen_q : earlier_seen_q;

  // The early beat's count where the beat in the loop closes no span
  assign seen_sum   = {1'b0, current_seen} + {2'b00, bytes_q};
  assign seen_early = (early_stream & early_contiguous & (early_distance == SEG_DISTANCE_BITS'(1))) ?
                      (seen_sum[7] ? 7'd127 : seen_sum[6:0]) : earlier_seen;

  // Floors of the beat two stages ahead. A beat right behind the early one
  // counts from that beat's start where the beat before it closed a span,
  // and from its count otherwise; a beat two behind the loop's counts from
  // the loop's sum; an older one's count is known.
  always_comb begin
    logic [7:0] sum;
    sum          = {1'b0, seen_early} + {2'b00, early_bytes};
    floor_recent = {1'b0, early_bytes};
    floor_older  = seen_of(ahead_sync, ahead_count);
    for (int distance = 1; distance <= SEG_PIPE_REACH; distance++) begin
      if (ahead_distance == SEG_DISTANCE_BITS'(distance)) begin
        if (distance == 1) begin
          floor_older = sum[7] ? 7'd127 : sum[6:0];
        end else if (distance == 2) begin
          floor_older = seen_sum[7] ? 7'd127 : seen_sum[6:0];
        end else if (distance <= OWN + 2) begin
          floor_older = seen_history[distance-2];
        end else begin
          floor_older = seen_of(tracked[distance-OWN-2].sync, tracked[distance-OWN-2].count);
        end
      end
    end
    if (!ahead_contiguous) begin
      floor_older = '0;
    end
  end

  // The loop's beat counts from its own start where the beat before it
  // closed a span, from that beat's start where the one before closed one,
  // and from the older floor otherwise. The first is known only as the beat
  // steps, so the hunt is formed for both and chosen at its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_pick_recent <= 1'b0;
    end else begin
      floor_pick_recent <= early_stream & early_contiguous & (early_distance == SEG_DISTANCE_BITS'(1)) &
                           (current_seen == '0);
    end
  end

  assign floor_pick_new = loop_q ? (seen_q == '0) : (earlier_seen_q == '0);
  assign loop    = loop_q;
  assign state   = {history_q, earlier_q};

  always_comb begin
    from_loop    = step(history_q, history_flags_q);
    from_earlier = step(earlier_q, earlier_flags_q);
    taken        = loop_q ? from_loop : from_earlier;
  end

  // Alternative of the beat in the loop. One whose hunt lies DECIDED - 1
  // stages behind this beat is decided as the beat's state is written.
  logic       loop_alt_valid;
  logic [3:0] loop_spawn;
  logic       alt_due;
  logic       alt_swap;

  assign loop_alt_valid = loop_q ? alt_valid_q : earlier_alt_valid_q;
  assign loop_spawn     = loop_q ? {1'b0, alt_spawn_q} + 4'd1 : earlier_spawn_q;
  assign alt_due        = loop_alt_valid & (loop_spawn == 4'(DECIDED - 1));
  assign alt_swap       = alt_due & decided_alt[DECIDED];
  assign alternative_valid = {alt_valid_q, earlier_alt_valid_q};
  assign alternative       = {alt_q, earlier_alt_q};

  always_comb begin
    from_alt_loop    = step(alt_q, alt_flags_q);
    from_alt_earlier = step(earlier_alt_q, earlier_alt_flags_q);
    alt_taken        = loop_q ? from_alt_loop : from_alt_earlier;
  end

  // Hunt in the beat. A hunting stream's lanes are the order lanes, held
  // in order of start, and the tracker finds sync at the last lane whose
  // digest matches, if the span's bytes before the beat arrived since the
  // hunt began. With every digest taken as matching, that is the last lane with
  // a digest. Each lane's state after the beat is formed apart, so that
  // only the choice waits for the loop.
  logic [1:0] set_found;
  logic [1:0] set_second_found;

  seg_track_t set_after [2];
  flags_t     set_flags [2];
  seg_track_t set_spawn_after [2];
  flags_t     set_spawn_flags [2];

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic [VERIFIERS-1:0] lane_digest;
    logic [VERIFIERS-1:0] lane_last;
    logic [VERIFIERS-1:0] lane_found;
    logic [VERIFIERS-1:0] lane_earlier;
    logic [VERIFIERS-1:0] lane_second;
    logic [VERIFIERS-1:0] lane_second_found;
    seg_track_t           lane_after [VERIFIERS];
    flags_t               lane_flags [VERIFIERS];

    assign lane_digest  = order_valid[set] & order_digest[set];
    assign lane_earlier = lane_digest & ~lane_last;

    for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_hunt
      logic [25:0] next;
      logic [4:0]  offset;
      logic [6:0]  need;

      // Next boundary from the start of the next beat; when it comes sooner,
      // its offset in this beat
      assign next   = plus_small(order_plen[set][lane], {1'b0, order_start[set][lane]} - 8'd96 - {2'b00, bytes_q});
      assign offset = order_offset[set][lane];
      assign need   = (order_start[set][lane] < 7'd96) ? 7'd96 - order_start[set][lane] : 7'd0;

      assign lane_last[lane]  = lane_digest[lane] & !(|(lane_digest >> (lane + 1)));
      assign lane_found[lane] = lane_last[lane] & (current_count >= need);

      // The lane with a digest before the last one, where the hunt ends if the
      // last digest mismatches
      assign lane_second[lane]       = lane_earlier[lane] & !(|(lane_earlier >> (lane + 1)));
      assign lane_second_found[lane] = lane_second[lane] & (current_count >= need);

      always_comb begin
        lane_after[lane]          = HUNT;
        lane_after[lane].sync     = 1'b1;
        lane_after[lane].remain   = next[24:0];
        lane_flags[lane]          = '0;
        lane_flags[lane].boundary = next[24:0] < 25'(bytes_after);
        if (next[25]) begin
          lane_after[lane] = entry[7 + int'(offset)].track;
          lane_flags[lane] = flags_from(entry_operands[7 + int'(offset)], bytes_after);
        end
      end
    end

    always_comb begin
      set_found[set]        = |lane_found;
      set_second_found[set] = |lane_second_found;
      set_after[set]        = '0;
      set_flags[set]        = '0;
      set_spawn_after[set]  = '0;
      set_spawn_flags[set]  = '0;
      for (int lane = 0; lane < VERIFIERS; lane++) begin
        if (lane_last[lane]) begin
          set_after[set] = lane_after[lane];
          set_flags[set] = lane_flags[lane];
        end
        if (lane_second[lane]) begin
          set_spawn_after[set] = lane_after[lane];
          set_spawn_flags[set] = lane_flags[lane];
        end
      end
    end
  end

  logic       hunt_found;
  seg_track_t hunt_after;
  flags_t     hunt_flags;
  logic       alt_spawn;
  seg_track_t spawn_after;
  flags_t     spawn_flags;
  logic       second_found;

  always_comb begin
    if (floor_pick_new) begin
      hunt_found   = hunt_enable_q & !current_sync & set_found[1];
      second_found = set_second_found[1];
      hunt_after   = set_after[1];
      hunt_flags   = set_flags[1];
      spawn_after  = set_spawn_after[1];
      spawn_flags  = set_spawn_flags[1];
    end else begin
      hunt_found   = hunt_enable_q & !current_sync & set_found[0];
      second_found = set_second_found[0];
      hunt_after   = set_after[0];
      hunt_flags   = set_flags[0];
      spawn_after  = set_spawn_after[0];
      spawn_flags  = set_spawn_flags[0];
    end
  end

  // A hunt makes an alternative where the stream keeps none
  assign alt_spawn = hunt_found & second_found & !alt_swap & (!loop_alt_valid | alt_due);

  always_ff @(posedge clk) begin
    if (alt_swap) begin
      history_q       <= alt_taken.after;
      history_flags_q <= alt_taken.flags;
    end else begin
      history_q       <= hunt_found ? hunt_after : taken.after;
      history_flags_q <= hunt_found ? hunt_flags : taken.flags;
    end
  end

  // Restart the count where a hunt begins or a header span closes
  always_comb begin
    logic       after_sync;
    logic [6:0] after_count;
    logic       closed;
    if (alt_swap) begin
      after_sync  = alt_taken.after.sync;
      after_count = alt_taken.after.count;
      closed      = alt_taken.closed;
    end else begin
      after_sync  = hunt_found ? hunt_after.sync : taken.after.sync;
      after_count = hunt_found ? hunt_after.count : taken.after.count;
      closed      = !hunt_found & taken.closed;
    end
    if (!after_sync) begin
      seen_after = after_count;
    end else if (closed) begin
      seen_after = '0;
    end else begin
      seen_after = seen_sum[7] ? 7'd127 : seen_sum[6:0];
    end
  end

  always_ff @(posedge clk) begin
    seen_q <= seen_after;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alt_valid_q <= 1'b0;
    end else begin
      alt_valid_q <= alt_spawn | (loop_alt_valid & !alt_due & alt_taken.after.sync);
    end
  end

  always_ff @(posedge clk) begin
    alt_q       <= alt_spawn ? spawn_after : alt_taken.after;
    alt_flags_q <= alt_spawn ? spawn_flags : alt_taken.flags;
    alt_spawn_q <= alt_spawn ? 3'd0 : loop_spawn[2:0];
  end

  assign history[1]           = history_q;
  assign seen_history[1]      = seen_q;
  assign alt_history[1]       = alt_q;
  assign alt_valid_history[1] = alt_valid_q;
  assign alt_spawn_history[1] = alt_spawn_q;

  for (genvar age = 2; age <= OWN; age++) begin : g_age
    seg_track_t aged_q;
    logic [6:0] seen_aged_q;
    logic       alt_valid_aged_q;
    logic [2:0] alt_spawn_aged_q;

    always_ff @(posedge clk) begin
      aged_q           <= history[age-1];
      seen_aged_q      <= seen_history[age-1];
      alt_spawn_aged_q <= alt_spawn_history[age-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alt_valid_aged_q <= 1'b0;
      end else begin
        alt_valid_aged_q <= alt_valid_history[age-1];
      end
    end

    assign history[age]           = aged_q;
    assign seen_history[age]      = seen_aged_q;
    assign alt_valid_history[age] = alt_valid_aged_q;
    assign alt_spawn_history[age] = alt_spawn_aged_q;
  end

  for (genvar age = 2; age <= ALT_AGES; age++) begin : g_alt_age
    seg_track_t alt_aged_q;

    always_ff @(posedge clk) begin
      alt_aged_q <= alt_history[age-1];
    end

    assign alt_history[age] = alt_aged_q;
  end

endmodule
