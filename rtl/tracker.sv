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
  input  logic [VERIFIERS-1:0]            result_valid,
  input  logic [VERIFIERS-1:0][6:0]       result_start,
  input  logic [VERIFIERS-1:0]            result_digest_checked,
  input  logic [VERIFIERS-1:0]            result_digest_ok,
  input  logic [VERIFIERS-1:0][7:0]       result_type,
  input  logic [VERIFIERS-1:0][23:0]      result_plen,

  // track stage
  input  logic                            beat_stream,
  input  logic                            beat_contiguous,
  input  logic                            beat_hunt_enable,
  input  logic [SEG_DISTANCE_BITS-1:0]    beat_distance,
  input  seg_track_t                      context_track,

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
    logic [23:0] plen;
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

  // Decode: common header at every offset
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
        head_q[index] <= {plausible & present, span, plen[23:0]};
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
  logic [ENTRIES-1:0][25:0]    next;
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

  // Next boundary from the start of the next beat
  for (genvar index = 0; index < ENTRIES; index++) begin : g_next
    assign next[index] = {2'b00, head_q[index].plen} + 26'(index - 7) - 26'(bytes_q);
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
        entry[index].track.remain  = next[index][24:0];
      end else begin
        entry[index].judged = 1'b1;
        if (!next[index][25]) begin
          entry[index].track.count  = '0;
          entry[index].track.remain = next[index][24:0];
        end else begin
          entry[index] = second(entry[index], 5'(OFFSET + 32'(head_q[index].plen[4:0])));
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

  // Second boundary of the beat, whose span cannot end in it
  function automatic entry_t second(input entry_t first, input logic [4:0] offset);
    entry_t result;
    int     index;
    result = first;
    index  = int'(offset) + 7;
    result.track.count = 7'(32'(bytes_q) - 32'(offset));
    if (index >= ENTRIES || 6'(index) >= bytes_q) begin
      result.track.pending = 1'b1;
    end else if (!head_q[index].plausible) begin
      result.lost  = 1'b1;
      result.track = HUNT;
    end else begin
      result.track.pending = 1'b1;
      result.track.known   = 1'b1;
      result.track.span    = head_q[index].span;
      result.track.remain  = next[index][24:0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_q[index] <= entry[index];
    end
  end

  // Result stage: the hunt takes the last lane with a matching digest
  logic [VERIFIERS-1:0]        lane_good;
  logic                        star_any;
  logic [2:0]                  star_lane;
  logic [6:0]                  star_start;
  logic [23:0]                 star_plen;
  logic                        star_record;
  logic                        star_parity;
  logic [25:0]                 star_sum;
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

  always_comb begin
    star_lane   = '0;
    star_start  = '0;
    star_plen   = '0;
    star_record = 1'b0;
    star_parity = 1'b0;
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      if (lane_good[lane]) begin
        star_lane   = 3'(lane);
        star_start  = result_start[lane];
        star_plen   = result_plen[lane];
        star_record = lane_record[lane];
        star_parity = lane_parity[lane];
      end
    end
  end

  assign star_sum = {2'b00, star_plen} + 26'(star_start) - 26'd96;

  always_ff @(posedge clk) begin
    star_any_q    <= star_any;
    star_lane_q   <= star_lane;
    star_need_q   <= (star_start < 7'd96) ? 7'd96 - star_start : 7'd0;
    star_next_q   <= star_sum - 26'(bytes_q);
    star_offset_q <= star_sum[4:0];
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
  seg_track_t                      history_q [1:SEG_PIPE_REACH];
  seg_track_t                      state;
  seg_track_t                      after;
  logic [7:0]                      count_sum;
  logic [24:0]                     remain_next;
  logic                            boundary_in;
  logic [5:0]                      pick;
  logic                            use_entry;
  logic                            entry_later;
  entry_t                          chosen;
  logic                            back_hit;
  logic [2:0]                      back_lane;
  logic                            back_record;
  logic                            back_parity;
  logic                            back_bad;
  logic [1:0]                      first_valid;
  logic [1:0][2:0]                 first_lane;
  logic                            found;
  logic                            lost;
  logic [1:0]                      digest;
  logic [1:0]                      parity;
  logic [1:0]                      unchecked;

  logic [5:0]                      bytes_track_q;

  always_ff @(posedge clk) begin
    bytes_track_q <= bytes_q;
  end

  // Take the state from the loop, an older beat in flight or the context
  always_comb begin
    state = context_track;
    for (int distance = 1; distance <= SEG_PIPE_REACH; distance++) begin
      if (beat_distance == SEG_DISTANCE_BITS'(distance)) begin
        state = history_q[distance];
      end
    end
    if (!beat_contiguous) begin
      state = HUNT;
    end
  end

  assign count_sum   = {1'b0, state.count} + {2'b00, bytes_track_q};
  assign remain_next = state.remain - 25'(bytes_track_q);
  assign boundary_in = state.remain < 25'(bytes_track_q);

  // Header of an earlier beat whose span ends now
  always_comb begin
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
  end

  always_comb begin
    after       = state;
    use_entry   = 1'b0;
    entry_later = 1'b0;
    pick        = 6'(state.remain[4:0]) + 6'd7;
    first_valid = '0;
    first_lane  = '0;
    found       = 1'b0;
    digest      = '0;
    parity      = '0;
    unchecked   = '0;

    if (!state.sync) begin
      after.count = count_sum[7] ? 7'd127 : count_sum[6:0];
      if (beat_hunt_enable && star_any_q && state.count >= star_need_q) begin
        found          = 1'b1;
        first_valid[0] = star_record_q;
        first_lane[0]  = star_lane_q;
        parity         = 2'(star_parity_q);
        if (!star_next_q[25]) begin
          after        = HUNT;
          after.sync   = 1'b1;
          after.remain = star_next_q[24:0];
        end else begin
          use_entry   = 1'b1;
          entry_later = 1'b1;
          pick        = 6'(star_offset_q) + 6'd7;
        end
      end
    end else if (!state.pending) begin
      if (boundary_in) begin
        use_entry = 1'b1;
      end else begin
        after.remain = remain_next;
      end
    end else if (!state.known) begin
      if (count_sum >= 8'd8) begin
        use_entry = 1'b1;
        pick      = 6'd7 - 6'(state.count);
      end else begin
        after.count = count_sum[6:0];
      end
    end else if (count_sum >= {1'b0, span_bytes(state.span)}) begin
      if (!back_hit) begin
        unchecked = 2'd1;
      end else if (back_bad) begin
        digest = 2'd1;
      end else begin
        first_valid[0] = back_record;
        first_lane[0]  = back_lane;
        parity         = 2'(back_parity);
      end
      if (boundary_in) begin
        use_entry   = 1'b1;
        entry_later = 1'b1;
      end else begin
        after         = HUNT;
        after.sync    = 1'b1;
        after.remain  = remain_next;
      end
    end else begin
      after.count  = count_sum[6:0];
      after.remain = remain_next;
    end

    chosen = entry_q[pick];
    lost   = use_entry & chosen.lost;
    if (use_entry) begin
      after = chosen.track;
      if (chosen.judged && !chosen.found) begin
        unchecked = unchecked + 2'd1;
      end else if (chosen.judged && chosen.digest_bad) begin
        digest = digest + 2'd1;
      end else if (chosen.judged) begin
        first_valid[entry_later] = chosen.record;
        first_lane[entry_later]  = chosen.lane;
        parity                   = parity + 2'(chosen.parity);
      end
    end

    // A digest error ends sync after the beat
    if (state.sync && state.pending && state.known && back_hit && back_bad &&
        count_sum >= {1'b0, span_bytes(state.span)}) begin
      after = HUNT;
    end
  end

  // Loop register and the states of the beats in flight
  always_ff @(posedge clk) begin
    history_q[1] <= after;
    for (int age = 2; age <= SEG_PIPE_REACH; age++) begin
      history_q[age] <= history_q[age-1];
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    track <= after;
    if (first_valid[0]) begin
      record_lane <= first_lane;
    end else begin
      record_lane <= {3'd0, first_lane[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid    <= '0;
      count_found     <= 1'b0;
      count_lost      <= 1'b0;
      count_digest    <= '0;
      count_parity    <= '0;
      count_unchecked <= '0;
    end else begin
      record_valid    <= beat_stream ? ((first_valid == 2'b10) ? 2'b01 : first_valid) : 2'b00;
      count_found     <= beat_stream & found;
      count_lost      <= beat_stream & lost;
      count_digest    <= beat_stream ? digest : 2'd0;
      count_parity    <= beat_stream ? parity : 2'd0;
      count_unchecked <= beat_stream ? unchecked : 2'd0;
    end
  end

endmodule
