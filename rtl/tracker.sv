// Boundary tracker
module tracker
  import puffbird_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // result stage, one ahead of the loop
  input  logic                            early_stream,
  input  logic                            early_odd,
  input  logic                            early_hunt_enable,
  input  logic                            early_contiguous,
  input  logic [SEG_DISTANCE_BITS-1:0]    early_distance,
  input  logic [5:0]                      early_bytes,
  input  seg_track_t                      early_context,
  input  logic [8*SEG_HEAD_COUNT-1:0]     early_head,
  input  logic [6:0]                      early_tail_count,
  input  logic [VERIFIERS-1:0]            lane_valid,
  input  logic [VERIFIERS-1:0]            result_valid,
  input  logic [VERIFIERS-1:0]            result_digest_checked,
  input  logic [VERIFIERS-1:0]            result_digest_ok,

  // verifier fields a stage ahead of the results
  input  logic [VERIFIERS-1:0][6:0]       align_start,
  input  logic [VERIFIERS-1:0][7:0]       align_type,
  input  logic [VERIFIERS-1:0][23:0]      align_plen,

  // write stage
  output seg_track_t                      track,
  output seg_track_t                      aged [1:SEG_PIPE_REACH-1],
  output logic [1:0]                      record_valid,
  output logic [1:0][2:0]                 record_lane,
  output logic                            count_found,
  output logic                            count_lost,
  output logic [1:0]                      count_digest,
  output logic [1:0]                      count_parity,
  output logic [1:0]                      count_unchecked
);

  // Offsets -7 to 31 from the start of the beat are entries 0 to 38.
  // Entries up to 31 hold a whole common header, up to 15 a span that can
  // end in the beat, and from 24 on a second boundary.
  localparam int ENTRIES = SEG_HEAD_COUNT;
  localparam int DECODED = 32;
  localparam int JUDGED = 16;

  localparam seg_track_t HUNT = '0;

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

  // Add a small signed number to PLEN: the low byte is summed alone, and
  // the high bits are PLEN's, one more or one less, all formed before the
  // carry is known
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

  // Stage ahead of the loop: a common header at every offset, with the
  // offset of the next boundary from the start of the next beat
  typedef struct packed {
    logic        plausible;
    logic [1:0]  span;
    logic [25:0] next;
    logic [4:0]  second;
  } head_t;

  head_t      head [ENTRIES];
  logic [5:0] bytes_q;

  logic       stream_q;
  logic       hunt_enable_q;

  always_ff @(posedge clk) begin
    bytes_q       <= early_bytes;
    hunt_enable_q <= early_hunt_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_q <= 1'b0;
    end else begin
      stream_q <= early_stream;
    end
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

      // A header that starts before the beat needs its bytes in the tail
      if (index < 7) begin : g_tail
        assign present = early_tail_count >= 7'(7 - index);
      end else begin : g_beat
        assign present = 1'b1;
      end

      // Flag bits 3:1 do not decide plausibility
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

  // Outcome of a boundary at every offset, before the verifiers' results
  entry_t entry_early [ENTRIES];
  entry_t entry_q [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    localparam int OFFSET = index - 7;

    always_comb begin
      entry_early[index]             = '0;
      entry_early[index].track.sync  = 1'b1;
      entry_early[index].track.count = 7'(32'(early_bytes) - OFFSET);
      if (6'(index) >= early_bytes || index >= DECODED) begin
        entry_early[index].track.pending = 1'b1;
      end else if (!head[index].plausible) begin
        entry_early[index].lost  = 1'b1;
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
                entry_early[index].lost  = 1'b1;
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

  // Load enables of the entries, for sign-off's power report (an RTL change after freeze): these registers
  // took the clock in every cycle and changed in under 5% of the cycles. An entry's next value depends on the
  // beat's bytes only where a plausible header starts at its offset inside the beat, and such a value always
  // sets judged or known; at any other offset it is a function of early_bytes alone (pending with its count,
  // or lost with HUNT, which clears both). So an entry loads in reset, when a header is plausible at its
  // offset, while it holds such a header's value, and when early_bytes differs from the last cycle's
  // (bytes_q); in any other cycle its next value equals the value it holds, which entry_held checks.
  logic               bytes_changed;
  logic [ENTRIES-1:0] entry_load;

  assign bytes_changed = early_bytes != bytes_q;

  // Register only what can vary: a span ends only up to entry 15, and from
  // entry 32 on a header is always still open.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_hold
    if (index < JUDGED) begin : g_judged
      logic       lost_q;
      logic       judged_q;
      seg_track_t track_q;

      assign entry_load[index] = !rst_n | (head[index].plausible & (6'(index) < early_bytes)) |
                                 judged_q | track_q.known | bytes_changed;

      always_ff @(posedge clk) begin
        if (entry_load[index]) begin
          lost_q   <= entry_early[index].lost;
          judged_q <= entry_early[index].judged;
          track_q  <= entry_early[index].track;
        end
      end

      always_comb begin
        entry_q[index]        = '0;
        entry_q[index].lost   = lost_q;
        entry_q[index].judged = judged_q;
        entry_q[index].track  = track_q;
      end

`ifndef SYNTHESIS
      always_ff @(posedge clk) begin
        if (rst_n === 1'b1 && entry_load[index] === 1'b0) begin
          entry_held: assert ({lost_q, judged_q, track_q} ===
                              {entry_early[index].lost, entry_early[index].judged, entry_early[index].track})
            else $error("tracker: entry %0d skipped a load that would change it", index);
        end
      end
`endif
    end else if (index < DECODED) begin : g_open
      logic       lost_q;
      seg_track_t track_q;

      assign entry_load[index] = !rst_n | (head[index].plausible & (6'(index) < early_bytes)) |
                                 track_q.known | bytes_changed;

      always_ff @(posedge clk) begin
        if (entry_load[index]) begin
          lost_q  <= entry_early[index].lost;
          track_q <= entry_early[index].track;
        end
      end

      always_comb begin
        entry_q[index]       = '0;
        entry_q[index].lost  = lost_q;
        entry_q[index].track = track_q;
      end

`ifndef SYNTHESIS
      always_ff @(posedge clk) begin
        if (rst_n === 1'b1 && entry_load[index] === 1'b0) begin
          entry_held: assert ({lost_q, track_q} === {entry_early[index].lost, entry_early[index].track})
            else $error("tracker: entry %0d skipped a load that would change it", index);
        end
      end
`endif
    end else begin : g_late
      logic [6:0] count_q;

      assign entry_load[index] = !rst_n | bytes_changed;

      always_ff @(posedge clk) begin
        if (entry_load[index]) begin
          count_q <= entry_early[index].track.count;
        end
      end

      always_comb begin
        entry_q[index]               = '0;
        entry_q[index].track.sync    = 1'b1;
        entry_q[index].track.pending = 1'b1;
        entry_q[index].track.count   = count_q;
      end

`ifndef SYNTHESIS
      always_ff @(posedge clk) begin
        if (rst_n === 1'b1 && entry_load[index] === 1'b0) begin
          entry_held: assert (count_q === entry_early[index].track.count)
            else $error("tracker: entry %0d skipped a load that would change it", index);
        end
      end
`endif
    end
  end

  // Comparisons of a state with the length of the beat that steps from it;
  // for the loop's own state they are made a cycle ahead, so that the loop
  // only reads them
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

  // The beat after this one, which steps from this one's state when it
  // belongs to the same stream, and its length added to this one's
  logic [5:0] bytes_after;
  logic [6:0] bytes_both;

  assign bytes_after = early_bytes;
  assign bytes_both  = {1'b0, bytes_q} + {1'b0, bytes_after};

  // Each entry's operands of those comparisons are formed as the entry is
  // registered: whether its remainder exceeds a beat, its low bits, and the
  // bytes it still needs to end its span and to know its header. The loop
  // selects one entry's operands and compares them with the next beat's
  // length, six bits wide, so that the length does not fan out to every
  // entry ahead of the selection.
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
    operands_t operands;
    operands_t operands_q;

    assign operands = operands_of(entry_early[index].track.remain, entry_early[index].track.count,
                                  entry_early[index].track.span);

    // The operands follow the entry's state, and load with it
    always_ff @(posedge clk) begin
      if (entry_load[index]) begin
        operands_q <= operands;
      end
    end

    assign entry_operands[index] = operands_q;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (rst_n === 1'b1 && entry_load[index] === 1'b0) begin
        operands_held: assert (operands_q === operands)
          else $error("tracker: the operands of entry %0d skipped a load that would change them", index);
      end
    end
`endif
  end

  // The verifiers' fields, registered here a stage ahead of their results,
  // so that the sums below start from registers of this unit. Each lane
  // loads only behind its valid, kept here in a copy of its own.
  logic [VERIFIERS-1:0]       align_valid_q;
  logic [VERIFIERS-1:0][6:0]  result_start;
  logic [VERIFIERS-1:0][7:0]  result_type;
  logic [VERIFIERS-1:0][23:0] result_plen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid_q <= '0;
    end else begin
      align_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      if (align_valid_q[lane]) begin
        result_start[lane] <= align_start[lane];
        result_type[lane]  <= align_type[lane];
        result_plen[lane]  <= align_plen[lane];
      end
    end
  end

  // Result stage: the verifiers' results judged and registered next to
  // the loop, which reads only this stage's registers
  logic [VERIFIERS-1:0]       lane_bad;
  logic [VERIFIERS-1:0]       lane_record;
  logic [VERIFIERS-1:0]       lane_parity;
  logic [VERIFIERS-1:0]       lane_good;
  logic [VERIFIERS-1:0]       star;
  logic [VERIFIERS-1:0]       back_valid;
  logic [VERIFIERS-1:0][6:0]  back;
  logic [VERIFIERS-1:0][25:0] lane_next;
  logic [VERIFIERS-1:0][4:0]  lane_offset;

  for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_kind
    logic command;
    logic response;

    assign command           = result_type[lane] == PDU_CAPSULE_CMD;
    assign response          = result_type[lane] == PDU_CAPSULE_RESP;
    assign lane_bad[lane]    = result_digest_checked[lane] & !result_digest_ok[lane];
    assign lane_record[lane] = !lane_bad[lane] & ((command & !early_odd) | (response & early_odd));
    assign lane_parity[lane] = !lane_bad[lane] & ((command & early_odd) | (response & !early_odd));
    assign lane_good[lane]   = result_valid[lane] & result_digest_checked[lane] & result_digest_ok[lane];
    assign back_valid[lane]  = result_valid[lane] & (result_start[lane] < 7'd96);
    assign back[lane]        = 7'd96 - result_start[lane];
    assign lane_next[lane]   = plus_small(result_plen[lane], {1'b0, result_start[lane]} - 8'd96 - {2'b00, early_bytes});
    assign lane_offset[lane] = result_plen[lane][4:0] + result_start[lane][4:0];
  end

  // The hunt takes the good lane that starts last. The lanes'
  // figures are registered apart, so that no sum waits for a digest.
  for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_star
    logic [VERIFIERS-1:0] later;

    for (genvar other = 0; other < VERIFIERS; other++) begin : g_later
      assign later[other] = lane_good[other] & (result_start[other] > result_start[lane]);
    end

    assign star[lane] = lane_good[lane] & !(|later);
  end

  logic [VERIFIERS-1:0]       star_q;
  logic [VERIFIERS-1:0][6:0]  lane_need_q;
  logic [VERIFIERS-1:0][25:0] lane_next_q;
  logic [31:0]                at_select;
  logic [31:0]                at_select_q;

  // The offset of the boundary after the last good lane's header, one-hot
  always_comb begin
    at_select = '0;
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      for (int offset = 0; offset < 32; offset++) begin
        if (star[lane] && lane_offset[lane] == 5'(offset)) begin
          at_select[offset] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      star_q <= '0;
    end else begin
      star_q <= star;
    end
  end

  // A lane's figures are read only behind its valid, and the boundary
  // select only behind a good lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      if (result_valid[lane]) begin
        lane_need_q[lane] <= back_valid[lane] ? back[lane] : 7'd0;
        lane_next_q[lane] <= lane_next[lane];
      end
    end
    if (|result_valid) begin
      at_select_q <= at_select;
    end
  end

  // Headers of earlier beats whose spans end now
  logic [VERIFIERS-1:0]      back_valid_q;
  logic [VERIFIERS-1:0][6:0] back_q;
  logic [VERIFIERS-1:0]      back_record_q;
  logic [VERIFIERS-1:0]      back_parity_q;
  logic [VERIFIERS-1:0]      back_bad_q;

  always_ff @(posedge clk) begin
    back_valid_q <= back_valid;
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      if (result_valid[lane]) begin
        back_q[lane]        <= back[lane];
        back_record_q[lane] <= lane_record[lane];
        back_parity_q[lane] <= lane_parity[lane];
        back_bad_q[lane]    <= lane_bad[lane];
      end
    end
  end

`ifndef SYNTHESIS
  // Check that no held lane figure is read. Each *_ungated register holds
  // what the registers beside it would hold if they loaded in every cycle.
  for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_fresh
    logic [38:0] copies_ungated;
    logic [42:0] figures_ungated;

    always_ff @(posedge clk) begin
      copies_ungated  <= {align_start[lane], align_type[lane], align_plen[lane]};
      figures_ungated <= {back_valid[lane] ? back[lane] : 7'd0, lane_next[lane], back[lane], lane_record[lane],
                          lane_parity[lane], lane_bad[lane]};
      if (rst_n === 1'b1 && result_valid[lane] === 1'b1) begin
        // Check the copies behind a valid result
        copies_fresh: assert ({result_start[lane], result_type[lane], result_plen[lane]} === copies_ungated)
          else $error("tracker: a valid result read held copies of lane %0d", lane);
      end
      if (rst_n === 1'b1 && (star_q[lane] | back_valid_q[lane]) === 1'b1) begin
        // Check the figures of a lane that the loop reads
        lane_fresh: assert ({lane_need_q[lane], lane_next_q[lane], back_q[lane], back_record_q[lane],
                             back_parity_q[lane], back_bad_q[lane]} === figures_ungated)
          else $error("tracker: the loop read held figures of lane %0d", lane);
      end
    end
  end

  logic [31:0] at_select_ungated;

  always_ff @(posedge clk) begin
    at_select_ungated <= at_select;
    if (rst_n === 1'b1 && (|star_q) === 1'b1) begin
      // Check the boundary select behind a good lane
      select_fresh: assert (at_select_q === at_select_ungated)
        else $error("tracker: the loop read a held boundary select");
    end
  end
`endif

  // The lane of each span that starts in the beat and ends in it
  typedef struct packed {
    logic       found;
    logic [2:0] lane;
    logic       record;
    logic       parity;
    logic       digest_bad;
  } judged_t;

  judged_t judged_q [JUDGED];

  for (genvar index = 0; index < JUDGED; index++) begin : g_judge
    localparam int OFFSET = index - 7;
    judged_t judged;

    always_comb begin
      judged = '0;
      for (int lane = 0; lane < VERIFIERS; lane++) begin
        if (result_valid[lane] && result_start[lane] == 7'(96 + OFFSET)) begin
          judged.found      = 1'b1;
          judged.lane       = 3'(lane);
          judged.record     = lane_record[lane];
          judged.parity     = lane_parity[lane];
          judged.digest_bad = lane_bad[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      judged_q[index] <= judged;
    end
  end

  // Loop stage: each offset's outcome with its lane
  entry_t entry [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_check
    if (index < JUDGED) begin : g_lane
      always_comb begin
        entry[index]            = entry_q[index];
        entry[index].found      = judged_q[index].found;
        entry[index].lane       = judged_q[index].lane;
        entry[index].record     = judged_q[index].record;
        entry[index].parity     = judged_q[index].parity;
        entry[index].digest_bad = judged_q[index].digest_bad;
        if (entry_q[index].judged && judged_q[index].found && judged_q[index].digest_bad) begin
          entry[index].track = HUNT;
        end
      end
    end else begin : g_none
      assign entry[index] = entry_q[index];
    end
  end

  // The last good lane's figures
  logic        star_any;
  logic [6:0]  star_need;
  logic [2:0]  star_lane;
  logic [25:0] star_next;
  logic        star_record;
  logic        star_parity;
  entry_t      at_found;

  always_comb begin
    star_any    = |star_q;
    star_need   = '0;
    star_lane   = '0;
    star_next   = '0;
    star_record = 1'b0;
    star_parity = 1'b0;
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      star_need   = star_need | ({7{star_q[lane]}} & lane_need_q[lane]);
      star_lane   = star_lane | ({3{star_q[lane]}} & 3'(lane));
      star_next   = star_next | ({26{star_q[lane]}} & lane_next_q[lane]);
      star_record = star_record | (star_q[lane] & back_record_q[lane]);
      star_parity = star_parity | (star_q[lane] & back_parity_q[lane]);
    end
  end

  operands_t at_found_operands;
  logic   star_small;

  always_comb begin
    at_found       = '0;
    at_found_operands = '0;
    for (int offset = 0; offset < 32; offset++) begin
      at_found       = at_found | ({$bits(entry_t){at_select_q[offset]}} & entry[7 + offset]);
      at_found_operands = at_found_operands | ({$bits(operands_t){at_select_q[offset]}} & entry_operands[7 + offset]);
    end
  end

  always_comb begin
    star_small = 1'b0;
    for (int lane = 0; lane < VERIFIERS; lane++) begin
      star_small = star_small | (star_q[lane] & (lane_next_q[lane][24:0] < 25'(bytes_after)));
    end
  end

  // One beat from a given state
  typedef struct packed {
    seg_track_t      after;
    flags_t          flags;
    logic [1:0]      record_valid;
    logic [1:0][2:0] record_lane;
    logic            found;
    logic            lost;
    logic [1:0]      digest;
    logic [1:0]      parity;
    logic [1:0]      unchecked;
  } step_t;

  function automatic step_t step(input seg_track_t state, input flags_t flags);
    step_t           result;
    logic [7:0]      count_sum;
    logic [24:0]     remain_next;
    logic            boundary_in;
    logic            span_done;
    logic            found;
    logic            use_entry;
    logic            entry_later;
    entry_t          chosen;
    operands_t       chosen_operands;
    logic            star_taken;
    logic            back_hit;
    logic [2:0]      back_lane;
    logic            back_record;
    logic            back_parity;
    logic            back_bad;
    logic [1:0]      first_valid;
    logic [1:0][2:0] first_lane;

    count_sum   = {1'b0, state.count} + {2'b00, bytes_q};
    remain_next = state.remain - 25'(bytes_q);
    boundary_in = flags.boundary;
    span_done   = flags.span_done;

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
    star_taken   = 1'b0;
    chosen       = entry[7 + int'(state.remain[4:0])];
    chosen_operands = entry_operands[7 + int'(state.remain[4:0])];
    first_valid  = '0;
    first_lane   = '0;

    // The hunt finds the last good lane if its span's tail bytes arrived
    // since the hunt began
    found = star_any & (state.count >= star_need);

    if (!state.sync) begin
      result.after.count = count_sum[7] ? 7'd127 : count_sum[6:0];
      if (hunt_enable_q && found) begin
        result.found   = 1'b1;
        first_valid[0] = star_record;
        first_lane[0]  = star_lane;
        result.parity  = 2'(star_parity);
        if (!star_next[25]) begin
          result.after        = HUNT;
          result.after.sync   = 1'b1;
          result.after.remain = star_next[24:0];
          star_taken          = 1'b1;
        end else begin
          use_entry    = 1'b1;
          entry_later  = 1'b1;
          chosen       = at_found;
          chosen_operands = at_found_operands;
        end
      end
    end else if (!state.pending) begin
      if (boundary_in) begin
        use_entry = 1'b1;
      end else begin
        result.after.remain = remain_next;
      end
    end else if (!state.known) begin
      if (flags.known_soon) begin
        use_entry    = 1'b1;
        chosen       = entry[7 - int'(state.count[2:0])];
        chosen_operands = entry_operands[7 - int'(state.count[2:0])];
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

    // Flags for the beat after, for each source of the new state; where a
    // state neither hunts nor waits on a known span, the flags it does not
    // read are left as they come
    if (use_entry) begin
      result.flags = flags_from(chosen_operands, bytes_after);
    end else if (star_taken) begin
      result.flags          = '0;
      result.flags.boundary = star_small;
    end else begin
      result.flags.boundary   = !boundary_in & ({1'b0, state.remain} < 26'(bytes_both));
      result.flags.span_done  = {1'b0, state.count} + {1'b0, bytes_both} >= {1'b0, span_bytes(state.span)};
      result.flags.known_soon = {1'b0, state.count} + {1'b0, bytes_both} >= 8'd8;
    end

    // Records in order, the first slot filled first
    result.record_valid = (first_valid == 2'b10) ? 2'b01 : first_valid;
    result.record_lane  = first_valid[0] ? first_lane : {3'd0, first_lane[1]};
    return result;
  endfunction

  // States of the beats in flight; the stage before the loop picks one
  // from an older beat, the context or a new hunt, so that the loop only
  // chooses it or its own state
  seg_track_t history [1:SEG_PIPE_REACH-1];
  seg_track_t history_q;
  flags_t     history_flags_q;
  seg_track_t earlier;
  seg_track_t earlier_q;
  flags_t     earlier_flags_q;
  logic       loop_q;
  step_t      from_loop;
  step_t      from_earlier;
  step_t      taken;

  always_comb begin
    earlier = early_context;
    for (int distance = 2; distance <= SEG_PIPE_REACH; distance++) begin
      if (early_distance == SEG_DISTANCE_BITS'(distance)) begin
        earlier = history[distance-1];
      end
    end
    if (!early_contiguous) begin
      earlier = HUNT;
    end
  end

  always_ff @(posedge clk) begin
    loop_q          <= early_contiguous & (early_distance == SEG_DISTANCE_BITS'(1));
    earlier_q       <= earlier;
    earlier_flags_q <= flags_of(earlier.remain, earlier.count, earlier.span, early_bytes);
  end

  always_comb begin
    from_loop    = step(history[1], history_flags_q);
    from_earlier = step(earlier_q, earlier_flags_q);
    taken        = loop_q ? from_loop : from_earlier;
  end

  always_ff @(posedge clk) begin
    history_q       <= taken.after;
    history_flags_q <= taken.flags;
  end

  assign history[1] = history_q;

  // Age the states, the even ages inverted, so that each loads straight
  // from the inverting outputs of the one before
  for (genvar age = 2; age < SEG_PIPE_REACH; age++) begin : g_age
    if (age % 2 == 0) begin : g_inverted
      seg_track_t aged_n_q;

      always_ff @(posedge clk) begin
        aged_n_q <= ~history[age-1];
      end

      assign history[age] = ~aged_n_q;
    end else begin : g_plain
      seg_track_t aged_q;

      always_ff @(posedge clk) begin
        aged_q <= history[age-1];
      end

      assign history[age] = aged_q;
    end
  end

  // Write stage. The state register of the loop is the write stage's
  // own, so that the loop ends next to its logic.
  assign track = history_q;

  for (genvar age = 1; age < SEG_PIPE_REACH; age++) begin : g_aged
    assign aged[age] = history[age];
  end

  always_ff @(posedge clk) begin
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
    end else if (stream_q) begin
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
