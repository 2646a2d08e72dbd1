// Boundary tracker
module tracker
  import puffbird_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // decode stage
  input  logic [8*SEG_HEAD_COUNT-1:0]     head_bytes,
  input  logic [6:0]                      head_tail_count,
  input  logic [5:0]                      head_beat_count,

  // result stage
  input  logic                            result_odd,
  input  logic [SEG_DISTANCE_BITS-1:0]    result_distance,
  input  logic                            result_contiguous,
  input  logic [VERIFIERS-1:0]            result_valid,
  input  logic [VERIFIERS-1:0][6:0]       result_start,
  input  logic [VERIFIERS-1:0]            result_digest_checked,
  input  logic [VERIFIERS-1:0]            result_digest_ok,
  input  logic [VERIFIERS-1:0][7:0]       result_type,
  input  logic [VERIFIERS-1:0][23:0]      result_plen,

  // track stage
  input  logic                            beat_stream,
  input  logic                            beat_hunt_enable,
  input  seg_track_t                      result_context,

  // write stage
  output seg_track_t                      track,
  output logic [1:0]                      record_valid,
  output logic [1:0][2:0]                 record_lane,
  output logic                            count_found,
  output logic                            count_lost,
  output logic [1:0]                      count_digest,
  output logic [1:0]                      count_parity,
  output logic [1:0]                      count_unchecked
);

  // Offsets -7 to 31 are entries 0 to 38. Entries up to 31 hold a whole
  // common header, up to 15 a span that can end in the beat, and from 24
  // on a second boundary.
  localparam int ENTRIES = SEG_HEAD_COUNT;
  localparam int DECODED = 32;
  localparam int JUDGED = 16;
  localparam int SECOND_FIRST = 24;

  typedef struct packed {
    logic        plausible;
    logic [1:0]  span;
    logic [25:0] next;
    logic [4:0]  second;
  } head_t;

  typedef struct packed {
    logic       lost;
    logic       judged;
    logic       found;
    logic [2:0] lane;
    logic       record;
    logic       parity;
    logic       digest_bad;
    seg_track_t track;
  } entry_t;

  localparam seg_track_t HUNT = '0;

  // Decode: common header at every offset, with the offset of the next
  // boundary from the start of the next beat
  head_t       head_q [ENTRIES];
  logic [5:0]  bytes_q;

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

      assign pdu_type     = head_bytes[8*index +: 8];
      assign flags        = head_bytes[8*index + 8 +: 8];
      assign hlen         = head_bytes[8*index + 16 +: 8];
      assign plen         = head_bytes[8*index + 32 +: 32];
      assign long_header  = pdu_type == PDU_CAPSULE_CMD && hlen == 8'd72;
      assign short_header = hlen == 8'd24 &&
                            (pdu_type == PDU_H2C_TERM_REQ || pdu_type == PDU_C2H_TERM_REQ ||
                             pdu_type == PDU_CAPSULE_RESP || pdu_type == PDU_H2C_DATA ||
                             pdu_type == PDU_C2H_DATA || pdu_type == PDU_R2T);
      assign span         = {long_header, flags[0]};
      assign plausible    = (long_header | short_header) && flags[7:4] == 4'd0 &&
                            plen[31:24] == 8'd0 && plen[23:0] >= {17'd0, span_bytes(span)};
      assign present      = index >= 7 || head_tail_count >= 7'(7 - index);

      // Flag bits 3:1 do not decide plausibility
      assign unused_flags = flags[3:1];

      always_ff @(posedge clk) begin
        head_q[index].plausible <= plausible & present;
        head_q[index].span      <= span;
        head_q[index].next      <= {2'b00, plen[23:0]} + 26'(index - 7) - 26'(head_beat_count);
        head_q[index].second    <= 5'(plen[4:0] + 5'(index - 7));
      end
    end else begin : g_short
      assign head_q[index] = '0;
    end
  end

  always_ff @(posedge clk) begin
    bytes_q <= head_beat_count;
  end

  // Result stage: outcome of a boundary at every offset
  logic [VERIFIERS-1:0]        lane_bad;
  logic [VERIFIERS-1:0]        lane_record;
  logic [VERIFIERS-1:0]        lane_parity;
  entry_t                      entry [ENTRIES];
  entry_t                      entry_q [ENTRIES];

  for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_kind
    logic command;
    logic response;

    assign command           = result_type[lane] == PDU_CAPSULE_CMD;
    assign response          = result_type[lane] == PDU_CAPSULE_RESP;
    assign lane_bad[lane]    = result_digest_checked[lane] & !result_digest_ok[lane];
    assign lane_record[lane] = !lane_bad[lane] & ((command & !result_odd) | (response & result_odd));
    assign lane_parity[lane] = !lane_bad[lane] & ((command & result_odd) | (response & !result_odd));
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    localparam int OFFSET = index - 7;

    always_comb begin
      entry[index]             = '0;
      entry[index].track.sync  = 1'b1;
      entry[index].track.count = 7'(32'(bytes_q) - OFFSET);
      if (6'(index) >= bytes_q || index >= DECODED) begin
        entry[index].track.pending = 1'b1;
      end else if (!head_q[index].plausible) begin
        entry[index].lost  = 1'b1;
        entry[index].track = HUNT;
      end else if (index >= JUDGED || 8'(OFFSET + 32'(span_bytes(head_q[index].span))) > {2'b00, bytes_q}) begin
        entry[index].track.pending = 1'b1;
        entry[index].track.known   = 1'b1;
        entry[index].track.span    = head_q[index].span;
        entry[index].track.remain  = head_q[index].next[24:0];
      end else begin
        entry[index].judged = 1'b1;
        if (!head_q[index].next[25]) begin
          entry[index].track.count  = '0;
          entry[index].track.remain = head_q[index].next[24:0];
        end else begin
          // Second boundary, at least 24 bytes on; its span cannot end here
          entry[index].track.pending = 1'b1;
          entry[index].track.count   = 7'(32'(bytes_q) - 32'(head_q[index].second));
          for (int later = index + 24; later < ENTRIES; later++) begin
            if (head_q[index].second == 5'(later - 7) && 6'(later) < bytes_q) begin
              if (!head_q[later].plausible) begin
                entry[index].lost  = 1'b1;
                entry[index].track = HUNT;
              end else begin
                entry[index].track.known  = 1'b1;
                entry[index].track.span   = head_q[later].span;
                entry[index].track.remain = head_q[later].next[24:0];
              end
            end
          end
        end
      end

      // Verifier lane of a span that ends here
      if (index < JUDGED) begin
        for (int lane = 0; lane < VERIFIERS; lane++) begin
          if (result_valid[lane] && result_start[lane] == 7'(96 + OFFSET)) begin
            entry[index].found      = 1'b1;
            entry[index].lane       = 3'(lane);
            entry[index].record     = lane_record[lane];
            entry[index].parity     = lane_parity[lane];
            entry[index].digest_bad = lane_bad[lane];
          end
        end
        if (entry[index].judged && entry[index].found && entry[index].digest_bad) begin
          entry[index].track = HUNT;
        end
      end
    end
  end

  // Register only what can vary: a span ends only up to entry 15, and from
  // entry 32 on a header is always still open.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_hold
    if (index < JUDGED) begin : g_judged
      always_ff @(posedge clk) begin
        entry_q[index] <= entry[index];
      end
    end else if (index < DECODED) begin : g_open
      logic       lost_q;
      seg_track_t track_q;

      always_ff @(posedge clk) begin
        lost_q  <= entry[index].lost;
        track_q <= entry[index].track;
      end

      always_comb begin
        entry_q[index]       = '0;
        entry_q[index].lost  = lost_q;
        entry_q[index].track = track_q;
      end
    end else begin : g_late
      logic [6:0] count_q;

      always_ff @(posedge clk) begin
        count_q <= entry[index].track.count;
      end

      always_comb begin
        entry_q[index]               = '0;
        entry_q[index].track.sync    = 1'b1;
        entry_q[index].track.pending = 1'b1;
        entry_q[index].track.count   = count_q;
      end
    end
  end

  // Result stage: the hunt takes the last lane with a matching digest
  logic [VERIFIERS-1:0]        lane_good;
  logic                        star_any;
  logic [2:0]                  star_lane;
  logic [6:0]                  star_start;
  logic [VERIFIERS-1:0][25:0]  lane_next;
  logic [VERIFIERS-1:0][4:0]   lane_offset;
  logic [25:0]                 star_next;
  logic [4:0]                  star_offset;
  logic                        star_record;
  logic                        star_parity;
  logic                        star_any_q;
  logic [2:0]                  star_lane_q;
  logic [6:0]                  star_need_q;
  logic [25:0]                 star_next_q;
  logic [4:0]                  star_offset_q;
  logic                        star_record_q;
  logic                        star_parity_q;
  logic [VERIFIERS-1:0]        back_valid_q;
  logic [VERIFIERS-1:0][6:0]   back_q;
  logic [VERIFIERS-1:0]        back_record_q;
  logic [VERIFIERS-1:0]        back_parity_q;
  logic [VERIFIERS-1:0]        back_bad_q;

  assign lane_good = result_valid & result_digest_checked & result_digest_ok;
  assign star_any  = |lane_good;

  // Next boundary behind each lane's header, before the choice
  for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_sum
    assign lane_next[lane]   = {2'b00, result_plen[lane]} + 26'(result_start[lane]) - 26'd96 - 26'(bytes_q);
    assign lane_offset[lane] = 5'(result_plen[lane][4:0] + result_start[lane][4:0]);
  end

  always_comb begin
    star_lane   = '0;
    star_start  = '0;
    star_next   = '0;
    star_offset = '0;
    star_record = 1'b0;
    star_parity = 1'b0;
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      if (lane_good[lane]) begin
        star_lane   = 3'(lane);
        star_start  = result_start[lane];
        star_next   = lane_next[lane];
        star_offset = lane_offset[lane];
        star_record = lane_record[lane];
        star_parity = lane_parity[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    star_any_q    <= star_any;
    star_lane_q   <= star_lane;
    star_need_q   <= (star_start < 7'd96) ? 7'd96 - star_start : 7'd0;
    star_next_q   <= star_next;
    star_offset_q <= star_offset;
    star_record_q <= star_record;
    star_parity_q <= star_parity;
  end

  // Lanes of headers that started in earlier beats
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      back_valid_q[lane]  <= result_valid[lane] & (result_start[lane] < 7'd96);
      back_q[lane]        <= 7'd96 - result_start[lane];
      back_record_q[lane] <= lane_record[lane];
      back_parity_q[lane] <= lane_parity[lane];
      back_bad_q[lane]    <= lane_bad[lane];
    end
  end

  // Track stage: the boundary loop
  typedef struct packed {
    seg_track_t      after;
    logic [1:0]      record_valid;
    logic [1:0][2:0] record_lane;
    logic            found;
    logic            lost;
    logic [1:0]      digest;
    logic [1:0]      parity;
    logic [1:0]      unchecked;
  } step_t;

  seg_track_t history_q [1:SEG_PIPE_REACH-1];
  seg_track_t earlier_q;
  logic [5:0] bytes_track_q;
  logic       loop_q;
  step_t      from_loop;
  step_t      from_earlier;
  step_t      taken;
  entry_t     at_found;

  // Outcome after the hunt's header, the same for either state
  assign at_found = entry_q[7 + int'(star_offset_q)];

  always_ff @(posedge clk) begin
    bytes_track_q <= bytes_q;
    loop_q        <= result_contiguous & (result_distance == SEG_DISTANCE_BITS'(1));
  end

  // Pick a state from an older beat in flight, the context or a new hunt
  // one stage early, so that the loop only chooses it or its own state
  always_ff @(posedge clk) begin
    earlier_q <= result_context;
    for (int distance = 2; distance <= SEG_PIPE_REACH; distance++) begin
      if (result_distance == SEG_DISTANCE_BITS'(distance)) begin
        earlier_q <= history_q[distance-1];
      end
    end
    if (!result_contiguous) begin
      earlier_q <= HUNT;
    end
  end

  // One beat from a given state
  function automatic step_t step(input seg_track_t state);
    step_t       result;
    logic [7:0]  count_sum;
    logic [24:0] remain_next;
    logic        boundary_in;
    logic        span_done;
    logic        use_entry;
    logic        entry_later;
    entry_t      chosen;
    logic        back_hit;
    logic [2:0]  back_lane;
    logic        back_record;
    logic        back_parity;
    logic        back_bad;
    logic [1:0]  first_valid;
    logic [1:0][2:0] first_lane;

    count_sum   = {1'b0, state.count} + {2'b00, bytes_track_q};
    remain_next = state.remain - 25'(bytes_track_q);
    boundary_in = state.remain < 25'(bytes_track_q);
    span_done   = count_sum >= {1'b0, span_bytes(state.span)};

    // Header of an earlier beat whose span ends now
    back_hit    = 1'b0;
    back_lane   = '0;
    back_record = 1'b0;
    back_parity = 1'b0;
    back_bad    = 1'b0;
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      if (back_valid_q[lane] && back_q[lane] == state.count) begin
        back_hit    = 1'b1;
        back_lane   = 3'(lane);
        back_record = back_record_q[lane];
        back_parity = back_parity_q[lane];
        back_bad    = back_bad_q[lane];
      end
    end

    result       = '0;
    result.after = state;
    use_entry    = 1'b0;
    entry_later  = 1'b0;
    chosen       = entry_q[7 + int'(state.remain[4:0])];
    first_valid  = '0;
    first_lane   = '0;

    if (!state.sync) begin
      result.after.count = count_sum[7] ? 7'd127 : count_sum[6:0];
      if (beat_hunt_enable && star_any_q && state.count >= star_need_q) begin
        result.found   = 1'b1;
        first_valid[0] = star_record_q;
        first_lane[0]  = star_lane_q;
        result.parity  = 2'(star_parity_q);
        if (!star_next_q[25]) begin
          result.after        = HUNT;
          result.after.sync   = 1'b1;
          result.after.remain = star_next_q[24:0];
        end else begin
          use_entry   = 1'b1;
          entry_later = 1'b1;
          chosen      = at_found;
        end
      end
    end else if (!state.pending) begin
      if (boundary_in) begin
        use_entry = 1'b1;
      end else begin
        result.after.remain = remain_next;
      end
    end else if (!state.known) begin
      if (count_sum >= 8'd8) begin
        use_entry = 1'b1;
        chosen    = entry_q[7 - int'(state.count[2:0])];
      end else begin
        result.after.count = count_sum[6:0];
      end
    end else if (span_done) begin
      if (!back_hit) begin
        result.unchecked = 2'd1;
      end else if (back_bad) begin
        result.digest = 2'd1;
      end else begin
        first_valid[0] = back_record;
        first_lane[0]  = back_lane;
        result.parity  = 2'(back_parity);
      end
      if (boundary_in) begin
        use_entry   = 1'b1;
        entry_later = 1'b1;
      end else begin
        result.after        = HUNT;
        result.after.sync   = 1'b1;
        result.after.remain = remain_next;
      end
    end else begin
      result.after.count  = count_sum[6:0];
      result.after.remain = remain_next;
    end

    result.lost = use_entry & chosen.lost;
    if (use_entry) begin
      result.after = chosen.track;
      if (chosen.judged && !chosen.found) begin
        result.unchecked = result.unchecked + 2'd1;
      end else if (chosen.judged && chosen.digest_bad) begin
        result.digest = result.digest + 2'd1;
      end else if (chosen.judged) begin
        first_valid[entry_later] = chosen.record;
        first_lane[entry_later]  = chosen.lane;
        result.parity            = result.parity + 2'(chosen.parity);
      end
    end

    // A digest error ends sync after the beat
    if (state.sync && state.pending && state.known && span_done && back_hit && back_bad) begin
      result.after = HUNT;
    end

    // Records in order, the first slot filled first
    result.record_valid = (first_valid == 2'b10) ? 2'b01 : first_valid;
    result.record_lane  = first_valid[0] ? first_lane : {3'd0, first_lane[1]};
    return result;
  endfunction

  // Step from both states at once, then choose
  always_comb begin
    from_loop    = step(history_q[1]);
    from_earlier = step(earlier_q);
    taken        = loop_q ? from_loop : from_earlier;
  end

  // Loop register and the states of the beats in flight
  always_ff @(posedge clk) begin
    history_q[1] <= taken.after;
    for (int age = 2; age < SEG_PIPE_REACH; age++) begin
      history_q[age] <= history_q[age-1];
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    track       <= taken.after;
    record_lane <= taken.record_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid    <= '0;
      count_found     <= 1'b0;
      count_lost      <= 1'b0;
      count_digest    <= '0;
      count_parity    <= '0;
      count_unchecked <= '0;
    end else if (beat_stream) begin
      record_valid    <= taken.record_valid;
      count_found     <= taken.found;
      count_lost      <= taken.lost;
      count_digest    <= taken.digest;
      count_parity    <= taken.parity;
      count_unchecked <= taken.unchecked;
    end else begin
      record_valid    <= '0;
      count_found     <= 1'b0;
      count_lost      <= 1'b0;
      count_digest    <= '0;
      count_parity    <= '0;
      count_unchecked <= '0;
    end
  end

endmodule
