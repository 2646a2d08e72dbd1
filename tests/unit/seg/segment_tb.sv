// Segment pipeline testbench
`timescale 1ns/1ps

module segment_tb;
  import puffbird_pkg::*;

  parameter int VERIFIERS = 4;
  localparam int STREAMS = 1024;

  // Clock, reset, ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_early_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [10:0]  in_conn = '0;
  logic [31:0]  in_seq = '0;
  logic [5:0]   in_bytes = '0;
  logic [47:0]  in_time = '0;
  logic         in_gap = 1'b0;
  logic         wr_en;
  logic [1:0]   wr_slots;
  logic [255:0] wr_data;
  logic         wr_room = 1'b1;
  logic         wr_core_active = 1'b1;

  always #0.32 clk = ~clk;

  segment #(
    .VERIFIERS (VERIFIERS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_conn        (in_conn),
    .in_seq         (in_seq),
    .in_bytes       (in_bytes),
    .in_time        (in_time),
    .in_gap         (in_gap),
    .wr_en          (wr_en),
    .wr_slots       (wr_slots),
    .wr_data        (wr_data),
    .wr_room        (wr_room),
    .wr_core_active (wr_core_active)
  );

  // ---------------------------------------------------------------
  // CRC32C
  function automatic logic [31:0] crc32c(input byte unsigned data[], input int first, input int count);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int index = first; index < first + count; index++) begin
      state = crc32c_byte(state, data[index]);
    end
    return ~state;
  endfunction

  // ---------------------------------------------------------------
  // Stream contents: PDUs built per stream
  byte unsigned content [STREAMS][$];
  int           starts [STREAMS][$];
  int unsigned  seq_base [STREAMS];
  int           sent [STREAMS];

  // Append one PDU to a stream
  bit look_alike = 1'b0;

  task automatic add_pdu(input int conn, input int kind, input bit digest, input int data_bytes,
                         input bit corrupt);
    byte unsigned pdu[];
    int hlen;
    int span;
    int plen;
    logic [31:0] crc;
    case (kind)
      0: hlen = 72;
      6: hlen = 128;
      default: hlen = 24;
    endcase
    span = hlen + (digest ? 4 : 0);
    plen = span + data_bytes;
    pdu = new[plen];
    foreach (pdu[index]) pdu[index] = 8'($urandom);

    // Payload that looks like a header every 4 bytes
    if (look_alike) begin
      for (int index = span; index < plen; index++) begin
        pdu[index] = (((index - span) % 4) == 0) ? 8'h06 : (((index - span) % 4) == 1) ? 8'h01 :
                     (((index - span) % 4) == 2) ? 8'h18 : 8'h00;
      end
    end
    case (kind)
      0: pdu[0] = 8'h04;
      1: pdu[0] = 8'h05;
      2: pdu[0] = 8'h06;
      3: pdu[0] = 8'h07;
      4: pdu[0] = 8'h09;
      6: pdu[0] = 8'h01;
      default: pdu[0] = 8'h02;
    endcase
    pdu[1] = {4'd0, 3'($urandom), digest};
    pdu[2] = 8'(hlen);
    pdu[3] = 8'(span);
    pdu[4] = 8'(plen);
    pdu[5] = 8'(plen >> 8);
    pdu[6] = 8'(plen >> 16);
    pdu[7] = 8'(plen >> 24);
    if (digest) begin
      crc = crc32c(pdu, 0, hlen);
      if (corrupt) begin
        crc = crc ^ 32'h0000_0100;
      end
      pdu[hlen]     = crc[7:0];
      pdu[hlen + 1] = crc[15:8];
      pdu[hlen + 2] = crc[23:16];
      pdu[hlen + 3] = crc[31:24];
    end
    starts[conn].push_back(content[conn].size());
    foreach (pdu[index]) content[conn].push_back(pdu[index]);
  endtask

  // Fill a stream with a random mix that suits its direction
  int bad_percent = 0;

  task automatic fill_stream(input int conn, input int bytes, input int digest_percent,
                             input int corrupt_percent, input int max_data);
    int kind;
    while (content[conn].size() < bytes) begin
      if (int'($urandom % 100) < bad_percent) begin
        add_pdu(conn, 6, 1'b0, int'($urandom % 40), 1'b0);
        continue;
      end
      if (conn % 2 == 0) begin
        kind = ($urandom % 3 == 0) ? 2 : 0;
      end else begin
        kind = ($urandom % 3 == 0) ? (3 + $urandom % 2) : 1;
      end
      if ($urandom % 20 == 0) begin
        kind = ($urandom % 2 == 0) ? 1 : 0;
      end
      add_pdu(conn, kind, ($urandom % 100) < digest_percent,
              ($urandom % 3 == 0) ? 0 : int'($urandom % (max_data + 1)),
              ($urandom % 100) < corrupt_percent);
    end
  endtask

  // ---------------------------------------------------------------
  // Reference model of the stream rules, beat by beat
  typedef struct {
    bit      history;
    longint  expected;
    bit      sync;
    bit      pending;
    bit      known;
    longint  header;
    int      span;
    longint  boundary;
    longint  hunt_from;
    int      tail_after;
    longint  last_cycle;
    bit [2:0] words;
  } stream_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [9:0]  conn;
    logic [15:0] cid;
    logic [7:0]  opcode;
    logic [31:0] value;
    logic [15:0] low;
    logic [39:0] stamp;
  } record_t;

  typedef struct {
    int     conn;
    longint offset;
    int     bytes;
    bit     gap;
    logic [47:0] stamp;
    int     idle;
    logic [255:0] raw;
    bit     raw_beat;
    bit     far;
  } beat_t;

  stream_t   model [STREAMS];
  stream_t   predicted [STREAMS];
  int        guesses_apart = 0;
  int        lanes_moved = 0;
  int        linked_moved = 0;
  int        hunts_reordered = 0;

  // Alternative prediction of each stream, with the cycle of the hunt that
  // made it and whether the stream's true state after that beat was its own
  stream_t   alternative [STREAMS];
  bit        alternative_valid [STREAMS];
  longint    alternative_cycle [STREAMS];
  bit        alternative_right [STREAMS];
  int        alternatives_made = 0;
  int        alternatives_taken = 0;
  int        alternatives_decided = 0;
  int        alternatives_early = 0;
  int        alternatives_ended = 0;
  int        alternative_lanes = 0;
  bit        debug = 1'b0;
  int        low_cycles = 0;
  record_t   expected_records [$];
  record_t   received_records [$];
  int        model_count [16];
  int        pool_free [3] = '{64, 64, 64};
  bit        model_hunt_enable = 1'b1;
  int        errors = 0;

  // received bytes, by stream and absolute offset
  byte unsigned received [STREAMS][longint];

  function automatic int span_of(input byte unsigned type_byte, input byte unsigned flags);
    return ((type_byte == 8'h04) ? 72 : 24) + (flags[0] ? 4 : 0);
  endfunction

  // Plausible common header at an offset whose 8 bytes have arrived
  function automatic bit plausible(input int conn, input longint at, output int span, output int plen);
    byte unsigned header[8];
    bit known_type;
    for (int index = 0; index < 8; index++) begin
      header[index] = received[conn][at + index];
    end
    plen = {header[7], header[6], header[5], header[4]};
    known_type = (header[0] == 8'h04 && header[2] == 8'd72) ||
                 (header[2] == 8'd24 && (header[0] == 8'h02 || header[0] == 8'h03 || header[0] == 8'h05 ||
                                         header[0] == 8'h06 || header[0] == 8'h07 || header[0] == 8'h09));
    span = span_of(header[0], header[1]);
    return known_type && header[1][7:4] == 4'd0 && header[7] == 8'd0 && plen >= span;
  endfunction

  function automatic bit digest_ok(input int conn, input longint at, input int span);
    byte unsigned bytes[];
    int hlen;
    logic [31:0] crc;
    logic [31:0] stored;
    hlen = span - 4;
    bytes = new[hlen];
    for (int index = 0; index < hlen; index++) begin
      bytes[index] = received[conn][at + index];
    end
    crc = crc32c(bytes, 0, hlen);
    stored = {received[conn][at + hlen + 3], received[conn][at + hlen + 2],
              received[conn][at + hlen + 1], received[conn][at + hlen]};
    return crc == stored;
  endfunction

  // Earliest start from an offset on that may begin a digest-carrying
  // header whose span runs past the end of the beat, or last for none. The
  // type must be known, and the flags and HLEN bytes that arrived must fit.
  // PLEN is not looked at.
  function automatic longint crossing(input int conn, input longint from, input longint last);
    bit open;
    byte unsigned type_byte;
    for (longint at = from; at < last; at++) begin
      type_byte = received[conn][at];
      open = type_byte inside {8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h09};
      if (at + 1 < last) begin
        open = open && received[conn][at + 1][7:4] == 4'd0 && received[conn][at + 1][0];
      end
      if (at + 2 < last) begin
        open = open && received[conn][at + 2] == ((type_byte == 8'h04) ? 8'd72 : 8'd24);
      end
      open = open && at + ((type_byte == 8'h04) ? 76 : 28) > last;
      if (open) begin
        return at;
      end
    end
    return last;
  endfunction

  // Record of a judged header, or the counter it touches
  task automatic judge(input int conn, input longint at, input int span, input bit checked,
                       input logic [39:0] stamp, output bit bad);
    byte unsigned type_byte;
    record_t record;
    bad = 1'b0;
    if (debug) $display("model: stream %0d judge header at %0d span %0d checked %0d type %h", conn, at, span, checked, received[conn][at]);
    if (!checked) begin
      model_count[REG_UNCHECKED[3:0]]++;
      return;
    end
    if (received[conn][at + 1][0] && !digest_ok(conn, at, span)) begin
      model_count[REG_DIGEST_ERR[3:0]]++;
      bad = 1'b1;
      return;
    end
    type_byte = received[conn][at];
    if (type_byte != 8'h04 && type_byte != 8'h05) begin
      return;
    end
    if ((type_byte == 8'h04) == (conn % 2 == 1)) begin
      model_count[REG_PARITY[3:0]]++;
      return;
    end
    record = '0;
    record.conn = 10'(conn);
    record.stamp = stamp;
    if (type_byte == 8'h04) begin
      record.kind   = RECORD_CMD;
      record.cid    = {received[conn][at + 11], received[conn][at + 10]};
      record.opcode = received[conn][at + 8];
      record.value  = {received[conn][at + 15], received[conn][at + 14], received[conn][at + 13],
                       received[conn][at + 12]};
      record.low    = {received[conn][at + 57], received[conn][at + 56]};
    end else begin
      record.kind  = RECORD_RESP;
      record.cid   = {received[conn][at + 21], received[conn][at + 20]};
      record.value = {received[conn][at + 11], received[conn][at + 10], received[conn][at + 9],
                      received[conn][at + 8]};
      record.low   = {received[conn][at + 23], received[conn][at + 22]};
    end
    expected_records.push_back(record);
  endtask

  function automatic bit listed(input longint list [$], input longint value);
    foreach (list[index]) begin
      if (list[index] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A beat one to five cycles after the stream's last one steps from the
  // prediction for that beat, a later one from the stream's own state
  localparam int GUESS_REACH = 5;

  // The tracker's state after a hunt's beat is known to the stream's first
  // beat five or more cycles later, which decides the alternative. A beat
  // exactly five cycles on decides after its lanes are chosen, a later one
  // before.
  localparam int DECIDE_REACH = 5;

  // Boundaries as the tracker follows them, with every digest taken as
  // matching. The headers whose span ends in the beat are added to
  // boundaries. A hunt is stepped apart, once the beat's lanes are known.
  function automatic void predict(input int conn, inout stream_t guess, input longint last,
                                  ref longint boundaries [$]);
    int span;
    int plen;
    while (guess.sync) begin
      if (!guess.pending) begin
        if (guess.boundary >= last) begin
          break;
        end
        guess.pending = 1'b1;
        guess.known = 1'b0;
        guess.header = guess.boundary;
      end
      if (!guess.known) begin
        if (guess.header + 8 > last) begin
          break;
        end
        if (!plausible(conn, guess.header, span, plen)) begin
          guess.sync = 1'b0;
          guess.pending = 1'b0;
          guess.hunt_from = last;
          break;
        end
        guess.known = 1'b1;
        guess.span = span;
        guess.boundary = guess.header + plen;
      end
      if (guess.header + guess.span > last) begin
        break;
      end
      boundaries.push_back(guess.header);
      guess.pending = 1'b0;
    end
  endfunction

  // Last lane below a given index whose header carries a digest, or -1
  function automatic int last_digest(input int conn, input longint candidates [$], input int limit);
    for (int index = limit - 1; index >= 0; index--) begin
      if (received[conn][candidates[index] + 1][0]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // State in sync at a header found by a hunt, stepped to the end of the beat
  function automatic stream_t found_at(input int conn, input longint header, input int span, input int plen,
                                       input longint last, ref longint boundaries [$]);
    stream_t state;
    state = '{default: 0};
    state.sync = 1'b1;
    state.pending = 1'b1;
    state.known = 1'b1;
    state.header = header;
    state.span = span;
    state.boundary = header + plen;
    predict(conn, state, last, boundaries);
    return state;
  endfunction

  // Next boundary, or -1 in hunt
  function automatic longint next_boundary(input stream_t state);
    if (!state.sync) begin
      return -1;
    end
    return state.pending ? state.header : state.boundary;
  endfunction

  // Whether two states match, in sync on the same boundaries or hunting
  // since the same byte
  function automatic bit same_state(input stream_t first, input stream_t second);
    if (first.sync != second.sync) begin
      return 1'b0;
    end
    if (!first.sync) begin
      return first.hunt_from == second.hunt_from;
    end
    if (first.pending != second.pending) begin
      return 1'b0;
    end
    if (!first.pending) begin
      return first.boundary == second.boundary;
    end
    if (first.header != second.header || first.known != second.known) begin
      return 1'b0;
    end
    return !first.known || (first.span == second.span && first.boundary == second.boundary);
  endfunction

  task automatic model_beat(input int conn, input longint offset, input int bytes, input bit gap,
                            input longint cycle, input logic [39:0] stamp, input bit far);
    stream_t s;
    bit contiguous;
    longint distance;
    int tail;
    longint first;
    longint last;
    longint candidates [$];
    int spans [$];
    int plens [$];
    stream_t guess;
    bit guess_hunting;
    stream_t other;
    bit other_valid;
    bit other_before;
    bit deciding;
    bit decided;
    stream_t fresh;
    bit fresh_valid;
    longint boundaries [$];
    longint other_boundaries [$];
    longint unused [$];
    longint ends [$];
    longint reached [$];
    longint order [$];
    int order_spans [$];
    int order_plens [$];
    longint chosen [$];
    int span;
    int plen;
    int found;
    int second;
    bit bad;
    bit hunt_next;
    longint save_from;

    s = model[conn];
    first = offset;
    last = offset + bytes;
    model_count[REG_BEATS[3:0]]++;
    distance = s.history ? cycle - s.last_cycle : 0;
    if (s.history && distance > SEG_PIPE_REACH) begin
      for (int macro = 0; macro < 3; macro++) begin
        pool_free[macro] += s.words[macro];
      end
    end
    s.words = 0;
    contiguous = s.history && !gap && offset == s.expected;
    if (!contiguous) begin
      if (s.history) begin
        model_count[REG_GAPS[3:0]]++;
      end
      s.sync = 1'b0;
      s.pending = 1'b0;
      s.hunt_from = first;
      tail = 0;
    end else if (distance <= SEG_PIPE_REACH) begin
      tail = s.tail_after;
    end else if (s.sync && s.pending) begin
      tail = int'(first - s.header);
    end else if (!s.sync) begin
      tail = (first - s.hunt_from > SEG_TAIL_BYTES) ? SEG_TAIL_BYTES : int'(first - s.hunt_from);
    end else begin
      tail = 0;
    end
    for (int index = 0; index < bytes; index++) begin
      received[conn][offset + index] = content[conn][offset + index];
    end

    // Step the prediction and its alternative
    guess = '{default: 0};
    other = '{default: 0};
    other_valid = 1'b0;
    deciding = 1'b0;
    decided = 1'b0;
    fresh = '{default: 0};
    fresh_valid = 1'b0;
    if (!contiguous) begin
      guess.hunt_from = first;
    end else if (distance > GUESS_REACH) begin
      guess = s;
    end else begin
      guess = predicted[conn];
      other = alternative[conn];
      other_valid = alternative_valid[conn];
      deciding = other_valid && cycle - alternative_cycle[conn] == DECIDE_REACH;
      decided = other_valid && cycle - alternative_cycle[conn] > DECIDE_REACH;
      if (next_boundary(guess) != next_boundary(s)) begin
        guesses_apart++;
      end
    end
    other_before = other_valid;

    // Decide a late alternative ahead of the step, so that the beat and its
    // lanes follow only the state that is kept
    if (decided) begin
      if (debug) $display("model: stream %0d alternative from cycle %0d %s before the beat at cycle %0d", conn,
                          alternative_cycle[conn], alternative_right[conn] ? "taken" : "dropped", cycle);
      if (alternative_right[conn]) begin
        guess = other;
        alternatives_taken++;
      end
      alternatives_decided++;
      alternatives_early++;
      other_valid = 1'b0;
    end
    guess_hunting = !guess.sync;
    predict(conn, guess, last, boundaries);
    if (other_valid) begin
      predict(conn, other, last, other_boundaries);
    end

    // Plausible spans that end in the beat, and the starts that the PLEN of
    // a plausible header reaches
    for (longint at = first - tail; at < last - 7; at++) begin
      if (at >= first - SEG_TAIL_BYTES && plausible(conn, at, span, plen)) begin
        reached.push_back(at + plen);
        if (at + span - 1 >= first && at + span - 1 < last) begin
          ends.push_back(at);
        end
      end
    end

    // Pick the order lanes: the spans that a header's PLEN in the tail
    // reaches first, then the others, all held in order of start
    foreach (ends[index]) begin
      if (listed(reached, ends[index]) && order.size() < VERIFIERS) begin
        order.push_back(ends[index]);
        if (index >= VERIFIERS) linked_moved++;
      end
    end
    foreach (ends[index]) begin
      if (!listed(order, ends[index]) && order.size() < VERIFIERS) begin
        order.push_back(ends[index]);
      end
    end
    order.sort();
    foreach (order[index]) begin
      void'(plausible(conn, order[index], span, plen));
      order_spans.push_back(span);
      order_plens.push_back(plen);
    end

    // Predicted boundary spans take the lanes first, then the alternative's
    // that the prediction does not have, then the order lanes
    foreach (boundaries[index]) begin
      if (listed(ends, boundaries[index]) && chosen.size() < VERIFIERS) begin
        chosen.push_back(boundaries[index]);
      end
    end
    foreach (other_boundaries[index]) begin
      if (listed(ends, other_boundaries[index]) && !listed(chosen, other_boundaries[index]) &&
          chosen.size() < VERIFIERS) begin
        chosen.push_back(other_boundaries[index]);
        alternative_lanes++;
      end
    end
    foreach (order[index]) begin
      if (!listed(chosen, order[index]) && chosen.size() < VERIFIERS) begin
        chosen.push_back(order[index]);
      end
    end
    for (int index = VERIFIERS; index < ends.size(); index++) begin
      if (listed(chosen, ends[index]) && !listed(order, ends[index])) begin
        lanes_moved++;
        break;
      end
    end

    // Keep the lanes in order of start, which the hunt below relies on
    foreach (ends[index]) begin
      if (listed(chosen, ends[index])) begin
        void'(plausible(conn, ends[index], span, plen));
        candidates.push_back(ends[index]);
        spans.push_back(span);
        plens.push_back(plen);
      end
    end

    // A predicted hunt finds the last order lane with a digest, if its
    // span's bytes arrived since the predicted hunt began
    if (guess_hunting && model_hunt_enable) begin
      found = last_digest(conn, order, order.size());
      if (found >= 0 && order[found] >= guess.hunt_from) begin
        second = last_digest(conn, order, found);

        // Make an alternative at the lane with a digest before it, unless
        // the stream had one that this beat does not decide against
        if ((!other_before || ((deciding || decided) && !alternative_right[conn])) &&
            second >= 0 && order[second] >= guess.hunt_from) begin
          fresh = found_at(conn, order[second], order_spans[second], order_plens[second], last, unused);
          fresh_valid = 1'b1;
        end
        guess = found_at(conn, order[found], order_spans[found], order_plens[found], last, boundaries);
      end
    end

    // Decide the alternative after the lanes five cycles on, or end it out
    // of sync. A right one replaces the prediction with its state after the
    // beat, in or out of sync. The alternative never hunts, so one out of
    // sync only counts bytes until it ends.
    if (deciding) begin
      if (debug) $display("model: stream %0d alternative from cycle %0d %s at cycle %0d, next boundary %0d", conn,
                          alternative_cycle[conn], alternative_right[conn] ? "taken" : "dropped", cycle,
                          next_boundary(other));
      if (alternative_right[conn]) begin
        guess = other;
        alternatives_taken++;
      end
      alternatives_decided++;
      other_valid = 1'b0;
    end else if (other_valid && !other.sync) begin
      if (debug) $display("model: stream %0d alternative out of sync at cycle %0d", conn, cycle);
      alternatives_ended++;
      other_valid = 1'b0;
    end

    // A new alternative stays until decided, even where it is already out of sync
    if (fresh_valid) begin
      other = fresh;
      other_valid = 1'b1;
    end
    predicted[conn] = guess;
    alternative[conn] = other;
    alternative_valid[conn] = other_valid;

    // A hunt takes the good lane that starts last, if its span's bytes
    // arrived since the hunt began
    hunt_next = 1'b0;
    if (!s.sync) begin
      found = -1;
      second = -1;
      if (model_hunt_enable) begin
        foreach (candidates[index]) begin
          if (received[conn][candidates[index] + 1][0] && candidates[index] >= s.hunt_from &&
              digest_ok(conn, candidates[index], spans[index])) begin
            found = index;
          end
        end

        // Count the hunts where the good lane last by index is another
        foreach (chosen[lane]) begin
          if (received[conn][chosen[lane] + 1][0]) begin
            void'(plausible(conn, chosen[lane], span, plen));
            if (digest_ok(conn, chosen[lane], span)) second = lane;
          end
        end
        if (found >= 0 && second >= 0 && chosen[second] != candidates[found]) hunts_reordered++;
      end
      if (found >= 0) begin
        if (debug) $display("model: stream %0d sync at %0d cycle %0d", conn, candidates[found], cycle);
        model_count[REG_SYNC_FOUND[3:0]]++;
        judge(conn, candidates[found], spans[found], 1'b1, stamp, bad);
        s.sync = 1'b1;
        s.pending = 1'b0;
        s.boundary = candidates[found] + plens[found];
      end
    end

    // Boundaries of the beat
    while (s.sync) begin
      if (!s.pending) begin
        if (s.boundary < last) begin
          s.pending = 1'b1;
          s.known = 1'b0;
          s.header = s.boundary;
        end else begin
          break;
        end
      end
      if (!s.known) begin
        if (s.header + 8 > last) begin
          break;
        end
        if (!plausible(conn, s.header, span, plen)) begin
          model_count[REG_SYNC_LOST[3:0]]++;
          s.sync = 1'b0;
          s.pending = 1'b0;
          s.hunt_from = last;
          break;
        end
        s.known = 1'b1;
        s.span = span;
        s.boundary = s.header + plen;
      end
      if (s.header + s.span > last) begin
        break;
      end
      judge(conn, s.header, s.span, listed(candidates, s.header), stamp, bad);
      hunt_next = hunt_next | bad;
      s.pending = 1'b0;
    end

    if (hunt_next) begin
      s.sync = 1'b0;
      s.pending = 1'b0;
      s.hunt_from = last;
    end

    // Judge a new alternative by the stream's true state after the beat
    if (fresh_valid) begin
      alternatives_made++;
      alternative_cycle[conn] = cycle;
      alternative_right[conn] = same_state(s, fresh);
      if (debug) $display("model: stream %0d alternative at %0d, prediction at %0d, cycle %0d, %s", conn,
                          next_boundary(fresh), next_boundary(guess), cycle,
                          alternative_right[conn] ? "right" : "wrong");
    end

    // A hunting stream keeps the bytes from its earliest crossing header
    // on, at most those since the hunt began, and none without one
    save_from = last;
    if (far && !s.sync && model_hunt_enable) begin
      save_from = crossing(conn, (first - tail > last - SEG_TAIL_BYTES) ? first - tail : last - SEG_TAIL_BYTES, last);
      if (save_from < s.hunt_from) begin
        save_from = s.hunt_from;
      end
    end
    if (far && !s.sync && save_from >= last) begin
      s.hunt_from = last;
    end

    // Save the open span when the stream's next beat is far
    if (far && ((s.sync && s.pending) || (!s.sync && save_from < last))) begin
      int need;
      int usable;
      if (s.sync) begin
        need = (int'(last - s.header) + 31) / 32;
      end else begin
        need = (int'(last - save_from) + 31) / 32;
        s.hunt_from = save_from;
      end
      usable = 0;
      for (int macro = 0; macro < 3; macro++) begin
        usable += pool_free[macro] > 0;
      end
      if (usable >= need) begin
        // One word in each of the need macros with the most free words
        for (int macro = 0; macro < 3; macro++) begin
          int rank;
          rank = 0;
          for (int other = 0; other < 3; other++) begin
            if (other != macro && (pool_free[other] > pool_free[macro] ||
                                   (pool_free[other] == pool_free[macro] && other < macro))) begin
              rank++;
            end
          end
          s.words[macro] = rank < need;
        end
        for (int macro = 0; macro < 3; macro++) begin
          pool_free[macro] -= s.words[macro];
        end
      end else begin
        if (s.sync) model_count[REG_POOL_EMPTY[3:0]]++;
        s.sync = 1'b0;
        s.pending = 1'b0;
        s.hunt_from = last;
      end
    end

    s.history = 1'b1;
    s.expected = last;
    s.last_cycle = cycle;
    s.tail_after = (tail + bytes > SEG_TAIL_BYTES) ? SEG_TAIL_BYTES : tail + bytes;
    model[conn] = s;
  endtask

  // Accesses and dropped beats, in order with the stream beats
  record_t expected_answers [$];

  task automatic model_access(input beat_t beat);
    logic [7:0] operation;
    logic [7:0] address;
    record_t answer;
    operation = beat.raw[7:0];
    address = beat.raw[15:8];
    if (beat.conn > 1024) begin
      model_count[REG_CONN_RANGE[3:0]]++;
      return;
    end
    if (beat.bytes == 0 || beat.bytes > 32) begin
      model_count[REG_BAD_BEAT[3:0]]++;
      return;
    end
    if (beat.bytes < 8 || (operation != 8'h01 && operation != 8'h02) || model_room == 0) begin
      model_count[REG_BAD_CONFIG[3:0]]++;
      return;
    end
    model_room--;
    answer = '0;
    answer.cid = beat.raw[31:16];
    answer.opcode = address;
    if (address[7]) begin
      answer.kind = RECORD_CONFIG;
      answer.value = beat.raw[63:32];
      answer.low = (operation == 8'h01) ? 16'd1 : 16'd2;
    end else if (operation == 8'h01) begin
      answer.kind = RECORD_ACK;
      answer.value = beat.raw[63:32];
      if (address == REG_SEG_CONTROL) begin
        model_hunt_enable = beat.raw[32];
      end
    end else begin
      answer.kind = RECORD_READBACK;
      case (address)
        REG_ID: answer.value = SEG_ID_VALUE;
        REG_PARAMS: answer.value = VERIFIERS;
        REG_SEG_CONTROL: answer.value = 32'(model_hunt_enable);
        default: answer.value = (address >= REG_BEATS && address <= REG_UNCHECKED) ? 32'hFFFF_FFFF : 32'd0;
      endcase
    end
    expected_answers.push_back(answer);
    expected_records.push_back(answer);
  endtask

  int model_room = 4;

  // A beat is far when its stream's next beat is beyond the pipeline's reach
  task automatic mark_far();
    longint position [$];
    longint at;
    at = 0;
    foreach (plan[index]) begin
      at += 1 + plan[index].idle;
      position.push_back(at);
    end
    foreach (plan[index]) begin
      plan[index].far = 1'b1;
      for (int later = index + 1; later < plan.size(); later++) begin
        if (!plan[later].raw_beat && plan[later].conn == plan[index].conn) begin
          plan[index].far = position[later] - position[index] > SEG_PIPE_REACH;
          break;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Driver: beats in a queue, taken when in_ready allows

  beat_t  plan [$];
  beat_t  accepted_q [$];
  longint cycle = 0;
  logic [47:0] wall_time = 48'd1000;

  // Time base as the ingress keeps it
  logic [47:0] base_ns = '0;
  int          base_fraction = 0;
  bit          last_accept = 1'b0;
  beat_t       last_beat;

  task automatic queue_beat(input int conn, input longint offset, input int bytes, input bit gap,
                            input int idle);
    beat_t beat;
    beat.conn = conn;
    beat.offset = offset;
    beat.bytes = bytes;
    beat.gap = gap;
    beat.idle = idle;
    beat.raw_beat = 1'b0;
    beat.raw = '0;
    beat.far = 1'b1;
    plan.push_back(beat);
  endtask

  task automatic queue_raw(input int conn, input int bytes, input logic [255:0] raw);
    beat_t beat;
    beat.conn = conn;
    beat.offset = 0;
    beat.bytes = bytes;
    beat.gap = 1'b0;
    beat.idle = 0;
    beat.raw_beat = 1'b1;
    beat.raw = raw;
    beat.far = 1'b0;
    plan.push_back(beat);
  endtask

  // Cut a run of bytes of one stream into beats
  task automatic queue_run(input int conn, input int bytes, input bit short_beats, input int idle);
    int size;
    int left;
    left = bytes;
    while (left > 0) begin
      size = short_beats ? 1 + int'($urandom % 32) : 32;
      if (size > left) begin
        size = left;
      end
      queue_beat(conn, sent[conn], size, 1'b0, idle);
      sent[conn] += size;
      left -= size;
      idle = 0;
    end
  endtask

  beat_t current;
  bit    have_current = 1'b0;
  int    wait_idle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    wall_time <= wall_time + 48'd1;

    // Model: the beat register holds last cycle's beat now
    if (rst_n) begin
      logic [47:0] lead;
      lead = last_beat.stamp - base_ns;
      if (last_accept && !lead[47] && lead != 0) begin
        base_ns = last_beat.stamp;
        base_fraction = 0;
      end else begin
        base_fraction += 16;
        if (base_fraction >= 25) begin
          base_fraction -= 25;
          base_ns = base_ns + 1;
        end
      end
      if (last_accept && !last_beat.raw_beat) begin
        model_beat(last_beat.conn, last_beat.offset, last_beat.bytes, last_beat.gap, cycle, base_ns[39:0],
                   last_beat.far);
      end else if (last_accept) begin
        model_access(last_beat);
      end
    end else begin
      base_ns = '0;
      base_fraction = 0;
    end

    last_accept = in_valid && in_ready;
    last_beat   = current;

    // Drive the next beat
    if (in_valid && in_ready) begin
      have_current = 1'b0;
    end
    if (!have_current && plan.size() != 0 && rst_n) begin
      current = plan.pop_front();
      have_current = 1'b1;
      wait_idle = current.idle;
    end
    if (have_current && wait_idle > 0) begin
      wait_idle--;
      in_valid <= 1'b0;
    end else if (have_current) begin
      in_valid <= 1'b1;
      in_conn  <= 11'(current.conn);
      in_bytes <= 6'(current.bytes);
      in_gap   <= current.gap;
      in_time  <= wall_time;
      current.stamp = wall_time;
      if (current.raw_beat) begin
        in_data <= current.raw;
        in_seq  <= '0;
      end else begin
        in_seq <= seq_base[current.conn] + 32'(current.offset);
        for (int index = 0; index < 32; index++) begin
          in_data[8*index +: 8] <= (index < current.bytes) ? content[current.conn][current.offset + index]
                                                          : 8'($urandom);
        end
      end
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Debug view of the write stage
  always @(posedge clk) begin
    if (debug && dut.beat[SEG_WRITE_STAGE].stream) begin
      $display("dut: cycle %0d conn %0d track sync %0d pend %0d known %0d count %0d remain %0d records %b found %0d lost %0d unchecked %0d",
               cycle, dut.beat[SEG_WRITE_STAGE].conn, dut.track.sync, dut.track.pending, dut.track.known,
               dut.track.count, dut.track.remain, dut.record_valid, dut.count_found, dut.count_lost, dut.count_unchecked);
    end
  end

  logic [47:0] time_records [$];
  longint      time_cycles [$];

  // Records written into the FIFO
  always @(posedge clk) begin
    if (debug && rst_n && wr_en) begin
      $display("fifo: cycle %0d slots %b %h %h", cycle, wr_slots, wr_data[127:0], wr_data[255:128]);
    end
    if (debug && rst_n && dut.beat[SEG_WRITE_STAGE].access) begin
      $display("access at write stage: cycle %0d", cycle);
    end
    if (rst_n && wr_en) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (wr_slots[slot]) begin
          record_t record;
          logic [127:0] raw;
          raw = wr_data[128*slot +: 128];
          record.kind   = raw[124:122];
          record.conn   = raw[121:112];
          record.cid    = raw[111:96];
          record.opcode = raw[95:88];
          record.value  = raw[87:56];
          record.low    = raw[55:40];
          record.stamp  = raw[39:0];
          received_records.push_back(record);
          if (record.kind == RECORD_READBACK || record.kind == RECORD_ACK || record.kind == RECORD_CONFIG) begin
            model_room++;
          end
          if (record.kind == RECORD_TIME) begin
            time_records.push_back({raw[87:56], raw[55:40]});
            time_cycles.push_back(cycle);
          end
        end
      end
      if (wr_slots == 2'b10) begin
        $display("ERROR: slot 1 written without slot 0");
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Checks
  int checked_records = 0;

  task automatic compare_capsules(input string name);
    record_t got [$];
    int mismatches;
    foreach (received_records[index]) begin
      if (received_records[index].kind == RECORD_CMD || received_records[index].kind == RECORD_RESP) begin
        got.push_back(received_records[index]);
      end
    end
    mismatches = 0;
    begin
      record_t capsules [$];
      foreach (expected_records[index]) begin
        if (expected_records[index].kind == RECORD_CMD || expected_records[index].kind == RECORD_RESP) begin
          capsules.push_back(expected_records[index]);
        end
      end
      expected_records = capsules;
    end
    if (got.size() != expected_records.size()) begin
      $display("ERROR: %s: %0d capsule records, expected %0d", name, got.size(), expected_records.size());
      mismatches++;
    end
    for (int index = 0; index < got.size() && index < expected_records.size(); index++) begin
      if (got[index] != expected_records[index]) begin
        if (mismatches < 5) begin
          $display("ERROR: %s: record %0d is %h, expected %h", name, index, got[index], expected_records[index]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    checked_records += expected_records.size();
    $display("%s: %0d capsule records compared, %0d mismatches", name, expected_records.size(), mismatches);
    expected_records.delete();
    received_records.delete();
  endtask

  task automatic wait_drain();
    mark_far();
    while (plan.size() != 0 || have_current) begin
      @(posedge clk);
    end
    repeat (SEG_WRITE_STAGE + 8) @(posedge clk);
  endtask

  task automatic do_reset();
    rst_early_n <= 1'b0;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_early_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    for (int conn = 0; conn < STREAMS; conn++) begin
      model[conn] = '{default: 0};
      predicted[conn] = '{default: 0};
      alternative[conn] = '{default: 0};
      alternative_valid[conn] = 1'b0;
      received[conn].delete();
    end
    for (int index = 0; index < 16; index++) begin
      model_count[index] = 0;
    end
    model_hunt_enable = 1'b1;
    model_room = 4;
    pool_free = '{64, 64, 64};
    expected_records.delete();
    received_records.delete();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!in_ready) begin
      @(posedge clk);
      waited++;
    end
    $display("in_ready rose %0d cycles after reset", waited);
    if (waited < 256 || waited > 270) begin
      $display("ERROR: table clear took %0d cycles", waited);
      errors++;
    end
  endtask

  // Register access through stream 1024
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] tag,
                        input logic [31:0] value);
    logic [255:0] raw;
    raw = '0;
    raw[7:0] = write ? 8'h01 : 8'h02;
    raw[15:8] = address;
    raw[31:16] = tag;
    raw[63:32] = value;
    queue_raw(1024, 8, raw);
  endtask

  function automatic logic [31:0] answer_value(input logic [15:0] tag);
    foreach (received_records[index]) begin
      if ((received_records[index].kind == RECORD_READBACK || received_records[index].kind == RECORD_ACK ||
           received_records[index].kind == RECORD_CONFIG) && received_records[index].cid == tag) begin
        return received_records[index].value;
      end
    end
    return 32'hDEAD_BEEF;
  endfunction

  // Read every counter and compare with the model
  task automatic check_counters(input string name);
    logic [7:0] address;
    logic [31:0] value;
    received_records.delete();
    for (int index = 0; index < 12; index++) begin
      address = REG_BEATS + 8'(index);
      access(1'b0, address, 16'h8000 + 16'(index), '0);
      if (index % 4 == 3) begin
        wait_drain();
      end
    end
    repeat (4) @(posedge clk);
    for (int index = 2; index < 12; index++) begin
      if (index == 9) begin
        continue;
      end
      address = REG_BEATS + 8'(index);
      value = answer_value(16'h8000 + 16'(index));
      if (index != 2 && value != 32'(model_count[index])) begin
        $display("ERROR: %s: counter %h reads %0d, expected %0d", name, address, value, model_count[index]);
        errors++;
      end
    end
    $display("%s: counters gaps %0d found %0d lost %0d digest %0d parity %0d unchecked %0d pool %0d",
             name, answer_value(16'h8003), answer_value(16'h8004), answer_value(16'h8005),
             answer_value(16'h8006), answer_value(16'h8008), answer_value(16'h800B), answer_value(16'h8007));
  endtask

  // ---------------------------------------------------------------
  // Tests
  int streams_used [$];

  task automatic start_streams(input int count, input int bytes, input int digest_percent,
                               input int corrupt_percent, input int max_data);
    streams_used.delete();
    for (int index = 0; index < count; index++) begin
      int conn;
      conn = (index * 37 + 5) % STREAMS;
      streams_used.push_back(conn);
      content[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      fill_stream(conn, bytes, digest_percent, corrupt_percent, max_data);
    end
  endtask

  // One stream, back to back, full or short beats
  task automatic test_single(input bit short_beats);
    int conn;
    start_streams(1, 6000, 90, 0, 60);
    conn = streams_used[0];

    // Sequence numbers wrap in the middle of the stream
    seq_base[conn] = 32'hFFFF_F000 + 32'($urandom % 2048);
    queue_run(conn, content[conn].size() - 100, short_beats, 0);
    wait_drain();
    compare_capsules(short_beats ? "single stream, short beats" : "single stream, full beats");
  endtask

  // Interleaved runs, switches into a bank kept two cycles apart
  task automatic test_interleave(input int count, input int max_run, input bit short_beats,
                                 input int corrupt_percent, input int gap_percent);
    int conn;
    int run;
    int total;
    longint last_switch [4];
    int previous;
    int idle;
    start_streams(count, 3000, 85, corrupt_percent, 60);
    low_cycles = 0;
    foreach (last_switch[bank]) last_switch[bank] = -10;
    previous = -1;
    total = 0;
    for (int step = 0; step < 400; step++) begin
      conn = streams_used[$urandom % streams_used.size()];
      if (sent[conn] + 200 > content[conn].size()) begin
        continue;
      end
      run = 1 + int'($urandom % max_run);
      idle = 0;
      if (conn != previous && total - last_switch[conn % 4] < 2) begin
        idle = 1;
        total++;
      end
      if (conn != previous) begin
        last_switch[conn % 4] = total;
      end
      if ($urandom % 100 < gap_percent) begin
        sent[conn] += 1 + int'($urandom % 40);
        queue_beat(conn, sent[conn], 1 + int'($urandom % 32), 1'b1, idle);
        sent[conn] += plan[plan.size()-1].bytes;
        total++;
        idle = 0;
      end
      for (int beat = 0; beat < run; beat++) begin
        int size;
        size = short_beats ? 1 + int'($urandom % 32) : 32;
        queue_beat(conn, sent[conn], size, 1'b0, idle);
        sent[conn] += size;
        total++;
        idle = 0;
      end
      previous = conn;
    end
    wait_drain();
    compare_capsules($sformatf("%0d streams, runs up to %0d beats", count, max_run));
    if (low_cycles != 0) begin
      $display("ERROR: in_ready fell for %0d cycles in a legal order", low_cycles);
      errors++;
    end
  endtask

  // Stream A with k beats of others between its beats, k = 1 to 20
  task automatic test_distance();
    int a;
    int others [$];
    start_streams(24, 4000, 90, 0, 40);
    a = streams_used[0];
    for (int index = 1; index < 24; index++) begin
      if (streams_used[index] % 4 != a % 4) begin
        others.push_back(streams_used[index]);
      end
    end
    for (int round = 0; round < 6; round++) begin
      for (int k = 1; k <= 20; k++) begin
        queue_run(a, 1 + int'($urandom % 40), 1'b0, 0);
        for (int step = 0; step < k; step++) begin
          int other;
          other = others[(round * 7 + k + step) % others.size()];
          queue_beat(other, sent[other], 1 + int'($urandom % 32), 1'b0, 0);
          sent[other] += plan[plan.size()-1].bytes;
        end
      end
    end
    wait_drain();
    compare_capsules("distance sweep 1 to 20");
  endtask


  // Gaps at every offset, digest errors, unknown PDU types, hunting off and on
  task automatic test_hunt();
    int conn;
    int boundary;
    bad_percent = 4;
    start_streams(8, 6000, 70, 6, 60);
    bad_percent = 0;
    for (int offset = 0; offset < 32; offset++) begin
      conn = streams_used[offset % 4];
      boundary = 0;
      foreach (starts[conn][index]) begin
        if (starts[conn][index] > sent[conn] + 80) begin
          boundary = starts[conn][index];
          break;
        end
      end
      if (boundary == 0) begin
        continue;
      end
      sent[conn] = boundary - offset;
      queue_beat(conn, sent[conn], 32, 1'b1, 1);
      sent[conn] += 32;
      queue_run(conn, 150, offset % 3 == 0, 0);
    end
    wait_drain();
    compare_capsules("gap at every offset");
    test_interleave_streams(0, 6, 1'b1, 20);
    wait_drain();
    compare_capsules("gaps, digest errors and unknown types, short beats");

    // Hunting stays off until enabled again
    access(1'b1, REG_SEG_CONTROL, 16'h0101, 32'd0);
    test_interleave_streams(4, 4, 1'b0, 20);
    access(1'b1, REG_SEG_CONTROL, 16'h0102, 32'd1);
    test_interleave_streams(4, 4, 1'b0, 20);
    wait_drain();
    compare_capsules("hunting off, then on");
  endtask

  // Payload full of plausible headers takes the lanes first
  task automatic test_lanes();
    int conn;
    int apart;
    int moved;
    int linked;
    apart = guesses_apart;
    moved = lanes_moved;
    linked = linked_moved;
    start_streams(6, 100, 90, 0, 10);
    foreach (streams_used[index]) begin
      conn = streams_used[index];
      for (int pdu = 0; pdu < 60; pdu++) begin
        look_alike = ($urandom % 3) == 0;
        add_pdu(conn, (conn % 2 == 0) ? 0 : 1, 1'b1, look_alike ? 20 + int'($urandom % 60) : int'($urandom % 40),
                1'b0);
        look_alike = 1'b0;
      end
    end
    test_interleave_streams(3, 3, 1'b0, 80);
    wait_drain();
    compare_capsules("payload of look-alike headers");

    // Digest errors and gaps part the prediction from the stream: a stream
    // in hunt after a mismatch is still predicted in sync
    streams_used = '{301, 303, 305, 307, 309, 311};
    foreach (streams_used[index]) begin
      conn = streams_used[index];
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      while (starts[conn].size() < 60) begin
        look_alike = ($urandom % 2) == 0;
        add_pdu(conn, 1, 1'b1, look_alike ? 20 + int'($urandom % 60) : int'($urandom % 40), ($urandom % 6) == 0);
        look_alike = 1'b0;
      end
    end
    test_interleave_streams(10, 3, 1'b0, 80);
    wait_drain();
    compare_capsules("look-alike headers after digest errors and gaps");

    // The same at every distance from 1 to SEG_PIPE_REACH cycles, with
    // index idle cycles between the beats of stream index. A pause after
    // its first two beats lets the prediction start in sync, and then a
    // digest error and later a gap part it from the stream.
    streams_used.delete();
    for (int index = 0; index < SEG_PIPE_REACH; index++) begin
      streams_used.push_back(321 + 2 * index);
    end
    foreach (streams_used[index]) begin
      int gap_at;
      conn = streams_used[index];
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      while (starts[conn].size() < 2) begin
        add_pdu(conn, 1, 1'b1, 0, 1'b0);
      end
      look_alike = 1'b1;
      while (starts[conn].size() < 19) begin
        add_pdu(conn, 1, 1'b1, 20 + int'($urandom % 60), starts[conn].size() == 8);
      end
      gap_at = content[conn].size();
      while (starts[conn].size() < 29) begin
        add_pdu(conn, 1, 1'b1, 20 + int'($urandom % 60), 1'b0);
      end
      look_alike = 1'b0;
      queue_run(conn, 64, 1'b0, 1);
      queue_beat(conn, sent[conn], 32, 1'b0, 12);
      sent[conn] += 32;
      while (sent[conn] + 32 <= content[conn].size()) begin
        if (sent[conn] < gap_at && sent[conn] + 32 >= gap_at) begin
          sent[conn] += 1 + int'($urandom % 20);
          queue_beat(conn, sent[conn], 32, 1'b1, index);
        end else begin
          queue_beat(conn, sent[conn], 32, 1'b0, index);
        end
        sent[conn] += 32;
      end
    end
    wait_drain();
    compare_capsules($sformatf("one stream at each distance from 1 to %0d", SEG_PIPE_REACH));

    // Check that both parts of the rule were reached, or the case tests little
    apart = guesses_apart - apart;
    moved = lanes_moved - moved;
    linked = linked_moved - linked;
    $display("lanes: prediction apart from the stream in %0d beats, boundary spans moved ahead in %0d, linked spans in %0d",
             apart, moved, linked);
    if (apart == 0 || moved == 0) begin
      $display("ERROR: lanes: the prediction parted from the stream in %0d beats and moved the lanes in %0d",
               apart, moved);
      errors++;
    end

    test_alternative();
    test_decide();
    test_hunt_order();
  endtask

  // Completion with a header digest whose queue fields read as a second
  // header at PDU byte 16: SQHD gives a short PDU type and flags 0x01,
  // SQID 24 the HLEN, and CID 0x1000 + number with status 0 a PLEN past
  // 4 KB. That look-alike's digest is the next PDU's bytes 12 to 15, which
  // are 0, so it never matches. Only the bytes from first on are added.
  // With chained set, CID 0x001C gives the look-alike PLEN 28, so that it
  // points at the next completion's look-alike.
  task automatic add_completion(input int conn, input int number, input int first, input bit chained = 1'b0);
    byte unsigned short_types [6] = '{8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09};
    byte unsigned pdu [];
    logic [15:0] cid;
    logic [31:0] crc;
    pdu = new[28];
    cid = chained ? 16'h001C : 16'h1000 + 16'(number);
    foreach (pdu[index]) pdu[index] = 8'd0;
    pdu[0] = 8'h05;
    pdu[1] = 8'h01;
    pdu[2] = 8'd24;
    pdu[4] = 8'd28;
    for (int index = 8; index < 12; index++) pdu[index] = 8'($urandom);
    pdu[16] = short_types[number % 6];
    pdu[17] = 8'h01;
    pdu[18] = 8'd24;
    pdu[20] = cid[7:0];
    pdu[21] = cid[15:8];
    crc = crc32c(pdu, 0, 24);
    {pdu[27], pdu[26], pdu[25], pdu[24]} = crc;
    if (first == 0) begin
      starts[conn].push_back(content[conn].size());
    end
    for (int index = first; index < 28; index++) content[conn].push_back(pdu[index]);
  endtask

  // Hunting streams of such completions. Where a hunt checks a response and
  // then its look-alike, the prediction goes to the look-alike and the
  // alternative to the response, which the stream then follows. Where it
  // checks a look-alike and then the next response, the alternative is the
  // wrong one. Shape 0 has 9 to 20 bytes before the first response, so the
  // first beat whose spans end holds that response and its look-alike.
  // Shape 1 has 5 to 8, so the next response ends there as well, which
  // takes the last of three lanes. Shape 2 begins with a look-alike, the
  // first beat has 20 bytes and the second holds the look-alike and the
  // first response. Shape 3 draws the bytes ahead and the beat sizes. The
  // stream's beats come 1 to 5 cycles apart, or a random 1 to 7.
  task automatic test_alternative();
    int made;
    int taken;
    int decided;
    int lanes;
    int conn;
    int shape;
    int spacing;
    int size;
    int idle;
    bit short_beats;
    made = alternatives_made;
    taken = alternatives_taken;
    decided = alternatives_decided;
    lanes = alternative_lanes;

    // Loop with while, so that the simulator does not copy the body for each stream
    conn = 401;
    while (conn < 449) begin
      shape = (conn - 401) / 12;
      spacing = (conn - 401) / 2 % 6 + 1;
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      case (shape)
        0: repeat ($urandom_range(9, 20)) content[conn].push_back(8'hA5);
        1: repeat ($urandom_range(5, 8)) content[conn].push_back(8'hA5);
        2: add_completion(conn, 0, 16);
        default: repeat ($urandom_range(0, 40)) content[conn].push_back(8'($urandom));
      endcase
      while (starts[conn].size() < 30) begin
        add_completion(conn, starts[conn].size() + 1, 0);
      end
      short_beats = shape == 3 && $urandom_range(0, 1) == 1;
      size = shape == 2 ? 20 : shape == 3 ? $urandom_range(1, 32) : 32;
      idle = 1;
      while (sent[conn] + size <= content[conn].size()) begin
        queue_beat(conn, sent[conn], size, 1'b0, idle);
        sent[conn] += size;
        size = short_beats ? $urandom_range(1, 32) : 32;
        idle = spacing <= 5 ? spacing - 1 : $urandom_range(0, 6);
      end
      conn += 2;
    end
    wait_drain();
    compare_capsules("completions whose queue fields read as headers, the alternative taken and dropped");

    // Check that alternatives were made, taken and dropped, and took lanes
    made = alternatives_made - made;
    taken = alternatives_taken - taken;
    decided = alternatives_decided - decided;
    lanes = alternative_lanes - lanes;
    $display("lanes: %0d alternatives made, %0d taken, %0d dropped when decided, %0d lanes of an alternative",
             made, taken, decided - taken, lanes);
    if (made == 0 || taken == 0 || decided == taken || lanes == 0) begin
      $display("ERROR: lanes: %0d alternatives made, %0d taken, %0d dropped when decided, %0d lanes", made, taken,
               decided - taken, lanes);
      errors++;
    end
  endtask

  // Hunting streams whose alternative is decided five or six cycles after
  // the hunt's beat, or ends out of sync first. Streams 451 to 463 reach a
  // header of an unlisted type two or three completions in. In 459 to 463
  // that leaves the alternative out of sync in the hunt's own beat, where
  // it must not hunt in the next one. Streams 465 to 475 have one or two
  // beats within four cycles of the hunt's beat and then one six cycles
  // after it (five for 471 and 473), and 469 and 471 begin with a
  // look-alike, which makes the alternative wrong. In streams 477 to 523
  // every look-alike points at the next one, so the prediction follows the
  // look-alikes and the alternative the responses. Their fourth beat comes
  // six or five cycles after the hunt's beat. At VERIFIERS 2 the lanes of
  // that beat show whether it decided before or after choosing them.
  // Streams 525 to 533 are shaped like 459, with an unlisted header of PLEN
  // 26 to 30, so that the stream finds the next response in the beat after
  // the hunt's, where the alternative, out of sync, must not.
  task automatic test_decide();
    int conn;
    int idle [4];
    int size;
    int early;
    int late;
    int ended;
    early = alternatives_early;
    late = alternatives_decided - alternatives_early;
    ended = alternatives_ended;

    conn = 451;
    while (conn < 535) begin
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      if (conn < 465) begin
        repeat (10) content[conn].push_back(8'hA5);
        add_completion(conn, 1, 0);
        if (conn < 459) begin
          add_completion(conn, 2, 0);
        end
        add_unlisted(conn, 3);
        case (conn)
          451, 461: idle = '{1, 0, 4, 0};
          453:      idle = '{1, 0, 3, 0};
          455, 463: idle = '{1, 0, 0, 0};
          default:  idle = '{1, 0, 1, 0};
        endcase
      end else if (conn < 469) begin
        repeat (10) content[conn].push_back(8'hA5);
        repeat (3) add_completion(conn, starts[conn].size() + 1, 0);
        if (conn == 465) begin
          add_unlisted(conn, 4);
        end
        idle = (conn == 465) ? '{1, 0, 1, 3} : '{1, 0, 2, 2};
      end else if (conn < 473) begin
        add_completion(conn, 0, 16);
        idle = (conn == 469) ? '{1, 0, 2, 2} : '{1, 0, 1, 2};
      end else if (conn < 477) begin
        repeat (10) content[conn].push_back(8'hA5);
        idle = (conn == 473) ? '{1, 0, 1, 1} : '{1, 0, 2, 2};
      end else if (conn < 525) begin
        repeat (9 + (conn - 477) / 4) content[conn].push_back(8'hA5);
        idle = ((conn - 477) % 4 == 0) ? '{1, 0, 1, 3} : '{1, 0, 1, 2};
      end else begin
        repeat (10) content[conn].push_back(8'hA5);
        add_completion(conn, 1, 0);
        add_unlisted(conn, 3, 26 + (conn - 525) / 2);
        idle = '{1, 0, 1, 0};
      end
      while (starts[conn].size() < 32) begin
        add_completion(conn, starts[conn].size() + 1, 0, conn >= 477 && conn < 525);
      end

      // Send the first beat of 469 and 471 short, so that the second holds
      // the look-alike and the first response
      for (int index = 0; index < 4; index++) begin
        size = (index == 0 && (conn == 469 || conn == 471)) ? 20 : 32;
        queue_beat(conn, sent[conn], size, 1'b0, idle[index]);
        sent[conn] += size;
      end
      while (sent[conn] + 32 <= content[conn].size()) begin
        queue_beat(conn, sent[conn], 32, 1'b0, 0);
        sent[conn] += 32;
      end
      conn += 2;
    end
    wait_drain();
    compare_capsules("alternatives decided five and six cycles after their hunt");

    // Check that alternatives were decided both ways and ended out of sync
    early = alternatives_early - early;
    late = alternatives_decided - alternatives_early - late;
    ended = alternatives_ended - ended;
    $display("lanes: %0d alternatives decided before the beat's lanes, %0d after, %0d ended out of sync", early,
             late, ended);
    if (early == 0 || late == 0 || ended == 0) begin
      $display("ERROR: lanes: %0d alternatives decided before the lanes, %0d after, %0d ended out of sync", early,
               late, ended);
      errors++;
    end
  endtask

  // Streams of responses whose second header fails its digest while the
  // prediction stays in sync. Its data holds a look-alike response with a
  // good digest at byte 69 to 72, which ends in the same beat as the next
  // response at byte 97 to 100. That response is a predicted boundary and
  // takes lane 0 ahead of the look-alike, so the hunt must take lane 0,
  // the lane that starts last.
  task automatic test_hunt_order();
    int conn;
    int look_alike_at;
    int reordered;
    logic [31:0] crc;
    reordered = hunts_reordered;

    conn = 601;
    while (conn < 617) begin
      look_alike_at = 69 + (conn - 601) / 2 % 4;
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      add_pdu(conn, 1, 1'b1, 0, 1'b0);
      add_pdu(conn, 1, 1'b1, look_alike_at - 28, 1'b1);

      // Clear the data, then write the look-alike into it
      for (int at = 56; at < content[conn].size(); at++) content[conn][at] = 8'd0;
      begin
        byte unsigned header [];
        header = new[24];
        foreach (header[index]) header[index] = 8'd0;
        header[0] = 8'h05;
        header[1] = 8'h01;
        header[2] = 8'd24;
        header[4] = 8'd28;
        header[20] = 8'(conn);
        header[21] = 8'hF0;
        crc = crc32c(header, 0, 24);
        foreach (header[index]) content[conn][look_alike_at + index] = header[index];
        for (int index = 0; index < 4; index++) content[conn][look_alike_at + 24 + index] = crc[8*index +: 8];
      end
      while (starts[conn].size() < 12) begin
        add_pdu(conn, 1, 1'b1, int'($urandom % 40), 1'b0);
      end
      queue_run(conn, content[conn].size(), 1'b0, 1);
      conn += 2;
    end
    wait_drain();
    compare_capsules("a digest error ahead of a look-alike and a predicted boundary that end in one beat");

    // A hunt finds the first response, whose PLEN of 100 or 132 puts the
    // next one past the window's reach, so no header links it. Look-alikes
    // end in its beat ahead of it, so only the predicted boundary gives it
    // a lane.
    conn = 621;
    while (conn < 629) begin
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      look_alike = 1'b1;
      add_pdu(conn, 1, 1'b1, conn < 625 ? 72 : 104, 1'b0);
      look_alike = 1'b0;
      while (starts[conn].size() < 8) begin
        add_pdu(conn, 1, 1'b1, int'($urandom % 20), 1'b0);
      end
      queue_run(conn, content[conn].size(), 1'b0, 1);
      conn += 2;
    end
    wait_drain();
    compare_capsules("a response found by a hunt and the next one beyond its link, behind look-alikes");

    // Check that the hunts met lanes out of start order
    reordered = hunts_reordered - reordered;
    $display("lanes: %0d hunts where the good lane that starts last is not the last lane", reordered);
    if (reordered == 0) begin
      $display("ERROR: lanes: no hunt found good lanes out of start order");
      errors++;
    end
  endtask

  // Register reads and writes, core accesses, dropped beats
  task automatic test_config();
    record_t got [$];
    int mismatches;
    start_streams(4, 3000, 90, 0, 40);
    access(1'b0, REG_ID, 16'h0001, '0);
    access(1'b0, REG_PARAMS, 16'h0002, '0);
    access(1'b0, REG_SEG_CONTROL, 16'h0003, '0);
    access(1'b0, 8'h05, 16'h0004, '0);
    wait_drain();
    access(1'b1, REG_ID, 16'h0005, 32'h1234_5678);
    access(1'b0, REG_ID, 16'h0006, '0);
    access(1'b1, 8'h80, 16'h0007, 32'h0000_4000);
    access(1'b0, 8'h95, 16'h0008, '0);
    wait_drain();
    begin
      logic [255:0] raw;
      raw = '0;
      raw[7:0] = 8'h03;
      queue_raw(1024, 8, raw);
      raw[7:0] = 8'h02;
      queue_raw(1024, 7, raw);
      queue_raw(1025, 8, raw);
      queue_raw(2047, 8, raw);
      queue_raw(streams_used[0], 0, raw);
      queue_raw(streams_used[1], 33, raw);
      queue_raw(1024, 40, raw);
    end
    wait_drain();

    // Accesses in between the beats of a stream
    for (int round = 0; round < 6; round++) begin
      queue_run(streams_used[round % 4], 40 + int'($urandom % 100), 1'b0, 0);
      access(round % 2 == 0, (round % 3 == 0) ? 8'h81 : REG_SEG_CONTROL, 16'h0100 + 16'(round), 32'd1);
      queue_run(streams_used[(round + 1) % 4], 40 + int'($urandom % 100), 1'b0, 0);
      wait_drain();
    end

    // Six accesses back to back while the FIFO is full: two are dropped
    wr_room <= 1'b0;
    for (int index = 0; index < 6; index++) begin
      access(1'b0, REG_ID, 16'h0200 + 16'(index), '0);
    end
    wait_drain();
    repeat (20) @(posedge clk);
    wr_room <= 1'b1;
    repeat (20) @(posedge clk);

    // Answers and capsules, in order
    foreach (received_records[index]) begin
      if (received_records[index].kind != RECORD_TIME && received_records[index].kind != RECORD_DROP) begin
        got.push_back(received_records[index]);
      end
    end
    mismatches = 0;
    if (debug) begin
      foreach (expected_records[index]) $display("expected %0d: %h", index, expected_records[index]);
      foreach (got[index]) $display("got %0d: %h", index, got[index]);
    end
    if (got.size() != expected_records.size()) begin
      $display("ERROR: config: %0d records, expected %0d", got.size(), expected_records.size());
      mismatches++;
    end
    for (int index = 0; index < got.size() && index < expected_records.size(); index++) begin
      record_t want;
      want = expected_records[index];
      if (want.kind == RECORD_READBACK && want.value == 32'hFFFF_FFFF) begin
        want.value = got[index].value;
      end
      want.stamp = got[index].stamp;
      if (got[index] != want) begin
        if (mismatches < 8) begin
          $display("ERROR: config: record %0d is %h, expected %h", index, got[index], want);
        end
        mismatches++;
      end
    end
    errors += mismatches;
    checked_records += got.size();
    $display("accesses, answers and capsules in order: %0d records compared, %0d mismatches",
             got.size(), mismatches);
    expected_records.delete();
    received_records.delete();
  endtask

  // Interleaved runs of the streams already started
  task automatic test_interleave_streams(input int gap_percent, input int max_run, input bit short_beats,
                                         input int steps);
    int conn;
    int previous;
    previous = -1;
    for (int step = 0; step < steps; step++) begin
      conn = streams_used[$urandom % streams_used.size()];
      if (sent[conn] + 200 > content[conn].size()) begin
        continue;
      end
      if ($urandom % 100 < gap_percent) begin
        sent[conn] += 1 + int'($urandom % 40);
        queue_beat(conn, sent[conn], 1 + int'($urandom % 32), 1'b1, (conn % 4 == previous % 4) ? 1 : 0);
        sent[conn] += plan[plan.size()-1].bytes;
      end
      queue_run(conn, 1 + int'($urandom % (32 * max_run)), short_beats, (conn % 4 == previous % 4) ? 1 : 0);
      previous = conn;
    end
  endtask

  // FIFO without room at times: every record arrives or is counted
  task automatic test_pressure();
    record_t got [$];
    int pointer;
    int noticed;
    int mismatches;
    int total_skipped;
    start_streams(8, 8000, 90, 0, 20);
    fork
      begin
        test_interleave_streams(0, 3, 1'b0, 120);
        wait_drain();
      end
      begin
        for (int step = 0; step < 3000; step++) begin
          @(posedge clk);
          wr_room <= ($urandom % 100) >= 35;
          wr_core_active <= !(step >= 600 && step < 800);
        end
      end
    join_any
    wr_room <= 1'b1;
    wr_core_active <= 1'b1;
    repeat (40) @(posedge clk);
    pointer = 0;
    noticed = 0;
    mismatches = 0;
    total_skipped = 0;
    foreach (received_records[index]) begin
      record_t record;
      record = received_records[index];
      if (record.kind == RECORD_DROP) begin
        noticed += record.value;
      end else if (record.kind == RECORD_CMD || record.kind == RECORD_RESP) begin
        while (pointer < expected_records.size() &&
               (expected_records[pointer].kind != RECORD_CMD && expected_records[pointer].kind != RECORD_RESP ||
                expected_records[pointer] != record)) begin
          if (expected_records[pointer].kind == RECORD_CMD || expected_records[pointer].kind == RECORD_RESP) begin
            total_skipped++;
          end
          pointer++;
        end
        if (pointer == expected_records.size()) begin
          $display("ERROR: pressure: record %h out of order", record);
          mismatches++;
        end else begin
          pointer++;
        end
        // A notice never counts more records than were dropped before it
        if (noticed > total_skipped) begin
          $display("ERROR: pressure: %0d records noticed, %0d dropped", noticed, total_skipped);
          mismatches++;
        end
      end
    end
    for (; pointer < expected_records.size(); pointer++) begin
      if (expected_records[pointer].kind == RECORD_CMD || expected_records[pointer].kind == RECORD_RESP) begin
        total_skipped++;
      end
    end
    if (noticed != total_skipped) begin
      $display("ERROR: pressure: %0d records dropped, %0d noticed", total_skipped, noticed);
      mismatches++;
    end
    model_count[REG_FIFO_DROP[3:0]] += total_skipped;
    errors += mismatches;
    checked_records += expected_records.size();
    $display("back-pressure: %0d records, %0d dropped and noticed, %0d mismatches",
             expected_records.size(), noticed, mismatches);
    expected_records.delete();
    received_records.delete();
  endtask

  // 200 streams leave a fragment of up to 32 bytes: the pool holds 192
  task automatic test_pool();
    int conns [$];
    for (int index = 0; index < 200; index++) begin
      int conn;
      conn = (2 * index + 1) % STREAMS;
      conns.push_back(conn);
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      add_pdu(conn, 1, 1'b1, 0, 1'b0);
      add_pdu(conn, 1, 1'b1, 0, 1'b0);
      fill_stream(conn, 400, 90, 0, 20);
    end
    foreach (conns[index]) begin
      queue_run(conns[index], 28 + 1 + int'($urandom % 27), 1'b0, 0);
    end
    wait_drain();
    foreach (conns[index]) begin
      queue_run(conns[index], 150, 1'b0, 0);
    end
    wait_drain();
    compare_capsules("pool of 192 words, 200 fragments");
  endtask

  // Switches into one bank in consecutive cycles lower in_ready

  int accepted_conns [$];
  bit cleared = 1'b0;

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      accepted_conns.push_back(int'(in_conn));
      if (accepted_conns.size() > 16) begin
        void'(accepted_conns.pop_front());
      end
    end
    cleared <= rst_n && !dut.u_context.clearing_q;
    if (rst_n && !in_ready && cleared) begin
      low_cycles++;
      if (debug) begin
        $display("in_ready low at cycle %0d, last beats %p, buffer %b", cycle, accepted_conns,
                 dut.u_context.valid_q);
      end
    end
  end

  task automatic test_banks();
    int conn;
    streams_used.delete();
    for (int index = 0; index < 12; index++) begin
      conn = 4 * index + 8;
      streams_used.push_back(conn);
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      fill_stream(conn, 4000, 90, 0, 40);
    end
    low_cycles = 0;
    for (int step = 0; step < 600; step++) begin
      conn = streams_used[step % streams_used.size()];
      queue_beat(conn, sent[conn], 32, 1'b0, 0);
      sent[conn] += 32;
    end
    wait_drain();
    compare_capsules("switches into bank 0 every cycle");
    $display("in_ready low for %0d cycles", low_cycles);
    if (low_cycles == 0) begin
      $display("ERROR: in_ready never fell");
      errors++;
    end

    // Legal order: two cycles apart, in_ready stays high
    low_cycles = 0;
    for (int step = 0; step < 600; step++) begin
      conn = streams_used[step % streams_used.size()];
      queue_beat(conn, sent[conn], 32, 1'b0, (step % 2 == 1) ? 0 : 0);
      sent[conn] += 32;
      conn = 4 * (step % 12) + 9;
      if (content[conn].size() == 0) begin
        seq_base[conn] = $urandom;
        fill_stream(conn, 8000, 90, 0, 40);
      end
      queue_beat(conn, sent[conn], 32, 1'b0, 0);
      sent[conn] += 32;
    end
    wait_drain();
    compare_capsules("switches into each bank two cycles apart");
    if (low_cycles != 0) begin
      $display("ERROR: in_ready fell for %0d cycles in a legal order", low_cycles);
      errors++;
    end
  endtask

  // Round robin over 20 streams: every beat reads and posts, and the post
  // meets a read of its own bank whenever the write stage is a multiple
  // of four stages behind the read
  task automatic test_rotate();
    int conn;
    int previous;
    int left [int];
    bit any;
    streams_used.delete();
    for (int index = 0; index < 20; index++) begin
      conn = 100 + index;
      streams_used.push_back(conn);
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      fill_stream(conn, 3000, 90, 0, 40);
      left[conn] = 20 + int'($urandom % 60);
    end
    low_cycles = 0;
    previous = -1;

    // Streams drop out one by one; a switch into the bank just used waits a cycle
    do begin
      any = 1'b0;
      foreach (streams_used[index]) begin
        conn = streams_used[index];
        if (left[conn] > 0) begin
          queue_beat(conn, sent[conn], 32, 1'b0,
                     (previous >= 0 && conn != previous && conn % 4 == previous % 4) ? 1 : 0);
          sent[conn] += 32;
          left[conn]--;
          previous = conn;
          any = 1'b1;
        end
      end
    end while (any);
    wait_drain();
    compare_capsules("round robin over 20 streams that drop out");
    if (low_cycles != 0) begin
      $display("ERROR: in_ready fell for %0d cycles in a legal order", low_cycles);
      errors++;
    end
  endtask

  // Write buffer never overflows
  always @(posedge clk) begin
    if (rst_n && dut.u_context.post_valid_q && !dut.u_context.coalesce && (&dut.u_context.valid_q) &&
        !(dut.u_context.drain && dut.u_context.drain_entry == dut.u_context.post_index)) begin
      $display("ERROR: write buffer overflows");
      errors++;
    end
  end

  // Read one register through stream 1024
  task automatic read_register(input logic [7:0] address, input logic [15:0] tag, output logic [31:0] value);
    access(1'b0, address, tag, '0);
    wait_drain();
    repeat (4) @(posedge clk);
    value = answer_value(tag);
    received_records.delete();
  endtask

  // Streams back within the pipeline's reach, at every distance from 1 to
  // SEG_PIPE_REACH, end nearly every beat inside a header. Such a beat must
  // keep no fragment, or the pool runs dry long before the 180 fragments
  // that follow.
  task automatic test_followed();
    int rounds;
    int conns [$];
    int conn;
    logic [31:0] lost;
    rounds = 48;
    low_cycles = 0;
    for (int distance = 1; distance <= SEG_PIPE_REACH; distance++) begin
      int group [$];
      for (int index = 0; index < distance; index++) begin
        // Neighbours in the round sit in different banks, so in_ready stays high
        int bank;
        bank = (distance == 5 && index == 4) ? 1 : index % 4;
        conn = 4 * (8 * (distance - 1) + index) + bank;
        group.push_back(conn);
        conns.push_back(conn);
        content[conn].delete();
        starts[conn].delete();
        sent[conn] = 0;
        seq_base[conn] = $urandom;
        while (content[conn].size() < 32 * rounds + 160) begin
          add_pdu(conn, (conn % 2 == 0) ? 0 : 1, 1'b1, 0, 1'b0);
        end
      end
      for (int round = 0; round < rounds; round++) begin
        foreach (group[index]) begin
          queue_beat(group[index], sent[group[index]], 32, 1'b0, (round == 0 && index == 0) ? 1 : 0);
          sent[group[index]] += 32;
        end
      end
    end

    // Each stream comes back from its fragment and ends on a PDU boundary
    foreach (conns[index]) begin
      queue_run(conns[index], content[conns[index]].size() - sent[conns[index]], 1'b0, 1);
    end
    wait_drain();
    compare_capsules($sformatf("%0d rounds at each distance from 1 to %0d", rounds, SEG_PIPE_REACH));
    if (low_cycles != 0) begin
      $display("ERROR: in_ready fell for %0d cycles in a legal order", low_cycles);
      errors++;
    end
    read_register(REG_POOL_EMPTY, 16'h7001, lost);
    $display("POOL_EMPTY after the streams at every distance: %0d, expected %0d", lost,
             model_count[REG_POOL_EMPTY[3:0]]);
    if (lost != 32'(model_count[REG_POOL_EMPTY[3:0]])) begin
      $display("ERROR: POOL_EMPTY reads %0d, expected %0d", lost, model_count[REG_POOL_EMPTY[3:0]]);
      errors++;
    end

    // 180 streams leave a fragment of one word each, in a pool of 192
    conns.delete();
    for (int index = 0; index < 180; index++) begin
      conn = 513 + 2 * index;
      conns.push_back(conn);
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      add_pdu(conn, 1, 1'b1, 0, 1'b0);
      add_pdu(conn, 1, 1'b1, 0, 1'b0);
      fill_stream(conn, 300, 90, 0, 20);
    end
    foreach (conns[index]) begin
      queue_run(conns[index], 28 + 1 + int'($urandom % 27), 1'b0, 0);
    end
    wait_drain();
    foreach (conns[index]) begin
      queue_run(conns[index], 150, 1'b0, 0);
    end
    wait_drain();
    compare_capsules("pool of 192 words, 180 fragments");
  endtask

  // A restore counts only the fragment's own bytes as present. Response
  // streams are saved 4 bytes into a header, behind a payload of look-alike
  // headers that would take every lane if the older bytes of the restored
  // word counted. Command streams are saved 50 bytes into a header, which
  // the filter sees only if all 50 restored bytes count.
  task automatic test_restore();
    int conns [$];
    int conn;
    for (int index = 0; index < 8; index++) begin
      conn = 601 + 2 * index;
      conns.push_back(conn);
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      add_pdu(conn, 1, 1'b1, 0, 1'b0);
      look_alike = 1'b1;
      add_pdu(conn, 1, 1'b1, 36, 1'b0);
      look_alike = 1'b0;
      repeat (6) add_pdu(conn, 1, 1'b1, 0, 1'b0);
      queue_run(conn, 96, 1'b0, 1);
    end
    for (int index = 0; index < 8; index++) begin
      conn = 700 + 2 * index;
      conns.push_back(conn);
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      repeat (5) add_pdu(conn, 0, 1'b1, 0, 1'b0);
      queue_run(conn, 126, 1'b0, 1);
    end
    foreach (conns[index]) begin
      queue_run(conns[index], content[conns[index]].size() - sent[conns[index]], 1'b0, 1);
    end
    wait_drain();
    compare_capsules("fragments restored 4 bytes into a header behind look-alikes, and 50 bytes into one");
  endtask

  // A common header of an unlisted type with HLEN 24, plausible flags and
  // PLEN, at every offset of a beat. Only the listed types make a short
  // header, so each of them must end sync, both where a stream in sync
  // reaches it and where a hunt finds the header just before it. Responses
  // without a digest follow, which a stream still in sync would record. A
  // nonzero length sets the header's PLEN.
  byte unsigned unlisted_types [8] = '{8'h00, 8'h01, 8'h08, 8'h0A, 8'h0F, 8'h14, 8'h80, 8'hFF};

  task automatic add_unlisted(input int conn, input int index, input int length = 0);
    bit digest;
    int plen;
    digest = $urandom % 2;
    plen = 24 + (digest ? 4 : 0) + int'($urandom % 20);
    if (length > 0) begin
      plen = length;
    end
    starts[conn].push_back(content[conn].size());
    content[conn].push_back(unlisted_types[index % 8]);
    content[conn].push_back({4'd0, 3'($urandom), digest});
    content[conn].push_back(8'd24);
    content[conn].push_back(8'd24);
    content[conn].push_back(8'(plen));
    repeat (3) content[conn].push_back(8'd0);
    repeat (plen - 8) content[conn].push_back(8'($urandom));
  endtask

  task automatic test_unlisted();
    int conns [$];
    int conn;
    int offset;
    int lost;
    lost = model_count[REG_SYNC_LOST[3:0]];

    // Streams in sync reach the header at each offset from 0 to 31
    for (offset = 0; offset < 32; offset++) begin
      conn = 801 + 2 * offset;
      conns.push_back(conn);
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      add_pdu(conn, 1, 1'b1, 32 + (offset + 4) % 32, 1'b0);
      add_unlisted(conn, offset);
      repeat (2) add_pdu(conn, 1, 1'b0, int'($urandom % 8), 1'b0);
      repeat (3) add_pdu(conn, 1, 1'b1, 0, 1'b0);
    end

    // Hunting streams find a response whose span ends in the beat that
    // holds the header, at offsets 1 to 24
    for (offset = 1; offset < 25; offset++) begin
      conn = 901 + 2 * offset;
      conns.push_back(conn);
      content[conn].delete();
      starts[conn].delete();
      sent[conn] = 0;
      seq_base[conn] = $urandom;
      repeat (offset + 4) content[conn].push_back(8'hA5);
      add_pdu(conn, 1, 1'b1, 0, 1'b0);
      add_unlisted(conn, offset + 3);
      repeat (2) add_pdu(conn, 1, 1'b0, int'($urandom % 8), 1'b0);
      repeat (3) add_pdu(conn, 1, 1'b1, 0, 1'b0);
    end

    foreach (conns[index]) begin
      queue_run(conns[index], content[conns[index]].size(), 1'b0, 1);
    end
    wait_drain();
    lost = model_count[REG_SYNC_LOST[3:0]] - lost;
    $display("unlisted types: the model loses sync %0d times in %0d streams", lost, conns.size());

    // Check that every header was reached in sync, or the case tests nothing
    if (lost != conns.size()) begin
      $display("ERROR: unlisted types: sync lost %0d times in the model, expected %0d", lost, conns.size());
      errors++;
    end
    compare_capsules("unlisted types with HLEN 24 at every offset");
  endtask

  // Time records after 1,024 idle cycles
  task automatic test_idle();
    int conn;
    start_streams(2, 2000, 90, 0, 40);
    conn = streams_used[0];
    queue_run(conn, 200, 1'b0, 0);
    wait_drain();
    time_records.delete();
    time_cycles.delete();
    repeat (2200) @(posedge clk);
    if (time_records.size() != 2) begin
      $display("ERROR: %0d time records after 2,200 idle cycles", time_records.size());
      errors++;
    end else begin
      longint spacing;
      longint advance;
      spacing = time_cycles[1] - time_cycles[0];
      advance = longint'(time_records[1] - time_records[0]);
      $display("time records %0d cycles apart, time advanced %0d ns", spacing, advance);
      if (spacing != 1024 || advance < 654 || advance > 656) begin
        $display("ERROR: time records %0d cycles and %0d ns apart", spacing, advance);
        errors++;
      end
    end
    compare_capsules("records before the idle time");
  endtask

  initial begin
    string test;
    int seed;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    do_reset();
    wait_ready();

    if (test == "all" || test == "single") begin
      test_single(1'b0);
      test_single(1'b1);
    end
    if (test == "all" || test == "interleave") begin
      test_interleave(8, 4, 1'b0, 0, 0);
      test_interleave(16, 2, 1'b1, 0, 0);
      test_interleave(6, 8, 1'b0, 10, 5);
    end
    if (test == "all" || test == "distance") begin
      test_distance();
    end
    if (test == "all" || test == "hunt") begin
      test_hunt();
    end
    if (test == "all" || test == "lanes") begin
      test_lanes();
    end
    if (test == "all" || test == "config") begin
      test_config();
    end
    if (test == "all" || test == "pressure") begin
      test_pressure();
    end
    if (test == "all" || test == "pool") begin
      test_pool();
    end
    if (test == "all" || test == "banks") begin
      test_banks();
    end
    if (test == "all" || test == "rotate") begin
      test_rotate();
    end
    if (test == "all" || test == "idle") begin
      test_idle();
    end
    if (test == "all" || test == "followed") begin
      test_followed();
    end
    if (test == "all" || test == "restore") begin
      test_restore();
    end
    if (test == "all" || test == "unlisted") begin
      test_unlisted();
    end
    check_counters("counters");

    if (checked_records == 0) begin
      $display("ERROR: no records checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS segment_tb %s: %0d records checked", test, checked_records);
    end else begin
      $display("FAIL segment_tb %s: %0d errors", test, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL segment_tb: watchdog");
    $finish;
  end

endmodule
