`timescale 1ns/1ps

// Puffbird-CPE testbench

// traffic
package puffbird_traffic_pkg;
  import puffbird_model_pkg::*;

  // xorshift64*, the same sequence in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned n);
      bit [63:0] v;
      if (n == 0)
        return 0;
      v = next();
      return int'(v[63:32] % 32'(n));
    endfunction

    function int range(int low, int high);
      return low + int'(below(32'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < 32'(percent);
    endfunction

    function bit [7:0] octet();
      bit [63:0] v;
      v = next();
      return v[47:40];
    endfunction
  endclass

  // one byte stream as the hub delivers it
  class stream_source;
    int index;
    bit [31:0] seq;
    bit [7:0] bytes[$];
    longint unsigned queued_total;
    longint unsigned sent_total;
    bit started;

    function new(int i, bit [31:0] isn);
      index = i;
      seq = isn;
    endfunction

    function int queued();
      return bytes.size();
    endfunction

    // a beat of up to n bytes from the front
    function beat_t take(int n);
      beat_t b;
      b.data = '0;
      b.conn = 11'(index);
      b.seq = seq;
      b.gap = 0;
      b.stamp = '0;
      if (n > bytes.size())
        n = bytes.size();
      for (int i = 0; i < n; i++)
        b.data[8*i +: 8] = bytes.pop_front();
      b.bytes = 6'(n);
      seq = seq + 32'(n);
      sent_total += longint'(n);
      started = 1;
      return b;
    endfunction

    // lose n bytes, as the hub does before a gap
    function void skip(int n);
      if (n > bytes.size())
        n = bytes.size();
      for (int i = 0; i < n; i++)
        void'(bytes.pop_front());
      seq = seq + 32'(n);
      sent_total += longint'(n);
    endfunction
  endclass

  // NVMe/TCP PDUs appended to a stream
  class pdu_writer;
    random_source rng;

    function new(random_source r);
      rng = r;
    endfunction

    // common header, the type's fields, the digest; returns the header's position
    function longint unsigned header(stream_source s, bit [7:0] pdu_type, int hlen, bit hd, bit dd,
                                     int plen, bit [7:0] fields[72], bit bad_digest);
      header_t h;
      bit [31:0] digest;
      longint unsigned at;
      at = s.queued_total;
      h[0] = pdu_type;
      h[1] = {6'd0, dd, hd};
      h[2] = 8'(hlen);
      h[3] = (plen > hlen + 4 * int'(hd)) ? 8'(hlen + 4 * int'(hd)) : 8'd0;
      {h[7], h[6], h[5], h[4]} = 32'(plen);
      for (int i = 8; i < hlen; i++)
        h[i] = fields[i - 8];
      for (int i = 0; i < hlen; i++)
        s.bytes.push_back(h[i]);
      if (hd) begin
        digest = crc32c(h, hlen);
        if (bad_digest)
          digest = digest ^ 32'h0000_0100;
        for (int i = 0; i < 4; i++)
          s.bytes.push_back(digest[8*i +: 8]);
      end
      s.queued_total += longint'(hlen + 4 * int'(hd));
      return at;
    endfunction

    function void payload(stream_source s, int count);
      for (int i = 0; i < count; i++)
        s.bytes.push_back(rng.octet());
      s.queued_total += longint'(count);
    endfunction

    function longint unsigned command(stream_source s, bit [15:0] cid, bit [7:0] opcode, bit [31:0] nsid,
                                      bit [15:0] nlb, int data, bit hd = 1, bit dd = 0, bit bad = 0);
      bit [7:0] f[72];
      int plen;
      longint unsigned at;
      foreach (f[i])
        f[i] = rng.octet();
      f[0] = opcode;
      f[1] = 8'h40;
      {f[3], f[2]} = cid;
      {f[7], f[6], f[5], f[4]} = nsid;
      {f[49], f[48]} = nlb;
      plen = 72 + 4 * int'(hd) + data + ((dd && data > 0) ? 4 : 0);
      at = header(s, 8'h04, 72, hd, dd && data > 0, plen, f, bad);
      payload(s, plen - 72 - 4 * int'(hd));
      return at;
    endfunction

    function longint unsigned response(stream_source s, bit [15:0] cid, bit [15:0] status, bit [31:0] dw0,
                                       bit hd = 1, bit bad = 0);
      bit [7:0] f[72];
      foreach (f[i])
        f[i] = rng.octet();
      {f[3], f[2], f[1], f[0]} = dw0;
      {f[13], f[12]} = cid;
      {f[15], f[14]} = status;
      return header(s, 8'h05, 24, hd, 0, 24 + 4 * int'(hd), f, bad);
    endfunction

    // a response with every CQE field given, as a controller fills them
    function longint unsigned completion(stream_source s, bit [31:0] dw0, bit [31:0] dw1, bit [15:0] sqhd,
                                         bit [15:0] sqid, bit [15:0] cid, bit [15:0] status, bit hd = 0);
      bit [7:0] f[72];
      foreach (f[i])
        f[i] = rng.octet();
      {f[3], f[2], f[1], f[0]} = dw0;
      {f[7], f[6], f[5], f[4]} = dw1;
      {f[9], f[8]} = sqhd;
      {f[11], f[10]} = sqid;
      {f[13], f[12]} = cid;
      {f[15], f[14]} = status;
      return header(s, 8'h05, 24, hd, 0, 24 + 4 * int'(hd), f, 0);
    endfunction

    // H2CData (0x06), C2HData (0x07), R2T (0x09) or a TermReq (0x02, 0x03)
    function longint unsigned other(stream_source s, bit [7:0] pdu_type, int data, bit hd = 1, bit bad = 0);
      bit [7:0] f[72];
      int plen;
      longint unsigned at;
      foreach (f[i])
        f[i] = rng.octet();
      plen = 24 + 4 * int'(hd) + data;
      at = header(s, pdu_type, 24, hd, 0, plen, f, bad);
      payload(s, data);
      return at;
    endfunction

    // a common header that need not be plausible, then size - 8 bytes of payload
    function longint unsigned raw(stream_source s, bit [7:0] pdu_type, int hlen, int plen,
                                  bit [7:0] flags = 8'h00, int size = 0);
      longint unsigned at;
      at = s.queued_total;
      s.bytes.push_back(pdu_type);
      s.bytes.push_back(flags);
      s.bytes.push_back(8'(hlen));
      s.bytes.push_back(8'h00);
      for (int i = 0; i < 4; i++)
        s.bytes.push_back(8'(plen >> (8 * i)));
      s.queued_total += 8;
      payload(s, ((size > 0) ? size : plen) - 8);
      return at;
    endfunction

    // Header-like payload with a correct digest that breaks one plausibility rule,
    // so that a hunt must pass over it. Returns its length.
    function int decoy(stream_source s, int variant);
      header_t h;
      bit [31:0] digest;
      int hlen;
      hlen = (variant == 1) ? 72 : 24;
      foreach (h[i])
        h[i] = rng.octet();
      h[0] = (variant == 0) ? 8'h0B : (variant == 1) ? 8'h05 : (variant == 2) ? 8'h04 : 8'h07;
      h[1] = (variant == 3) ? 8'h11 : 8'h01;
      h[2] = 8'(hlen);
      h[3] = 8'h00;
      {h[7], h[6], h[5], h[4]} = (variant == 4) ? 32'd20 : 32'd200;
      digest = crc32c(h, hlen);
      for (int i = 0; i < hlen; i++)
        s.bytes.push_back(h[i]);
      for (int i = 0; i < 4; i++)
        s.bytes.push_back(digest[8*i +: 8]);
      s.queued_total += longint'(hlen + 4);
      return hlen + 4;
    endfunction

    // a data PDU that brings the queued bytes to a multiple of 32, at least minimum
    function void pad(stream_source s, int minimum = 0);
      int r;
      int size;
      r = s.queued();
      size = 28;
      while ((r + size) % 32 != 0 || r + size < minimum)
        size++;
      void'(other(s, (s.index % 2 == 0) ? 8'h06 : 8'h07, size - 28));
    endfunction
  endclass

  function automatic beat_t config_beat(bit [7:0] operation, bit [7:0] address, bit [15:0] tag,
                                        bit [31:0] value, int bytes = 8);
    beat_t b;
    b.data = '0;
    b.data[7:0] = operation;
    b.data[15:8] = address;
    b.data[31:16] = tag;
    b.data[63:32] = value;
    b.conn = 11'd1024;
    b.seq = '0;
    b.bytes = 6'(bytes);
    b.stamp = '0;
    b.gap = 0;
    return b;
  endfunction

endpackage

// testbench top
module puffbird_tb;
  import puffbird_model_pkg::*;
  import puffbird_checker_pkg::*;
  import puffbird_traffic_pkg::*;

  // receiver behaviours on out_ready
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_AFTER  = 3;
  localparam int READY_BURSTS = 4;

  // actions of an aging race
  localparam int RACE_NONE    = 0;
  localparam int RACE_REPLACE = 1;
  localparam int RACE_WRITE   = 2;

  typedef struct {
    beat_t beat;
    bit fixed;
    int idle;
    int tag;
  } slot_t;

  // clocks
  real seg_period;
  real core_period;
  logic seg_clk = 0;
  logic core_clk = 0;
  logic shift_clk = 0;

  // ports
  logic seg_rst_n = 0;
  logic core_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;
  logic in_valid = 0;
  wire  in_ready;
  logic [255:0] in_data = '0;
  logic [10:0] in_conn = '0;
  logic [31:0] in_seq = '0;
  logic [5:0] in_bytes = '0;
  logic [47:0] in_time = '0;
  logic in_gap = 0;
  wire  out_valid;
  wire  [255:0] out_data;
  logic out_ready = 0;

  puffbird_cpe dut (
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_conn    (in_conn),
    .in_seq     (in_seq),
    .in_bytes   (in_bytes),
    .in_time    (in_time),
    .in_gap     (in_gap),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .seg_clk    (seg_clk),
    .core_clk   (core_clk),
    .shift_clk  (shift_clk),
    .seg_rst_n  (seg_rst_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // bench state
  string test_name;
  int seed = 1;
  random_source rng;
  pdu_writer writer;
  stream_source src[1024];
  segment_model seg;
  core_model core;
  record_checker chk;
  slot_t plan[$];
  beat_t offered;
  bit beat_taken = 0;
  int idle_left = 0;
  int config_queued = 0;
  longint unsigned seg_cycle = 0;
  longint unsigned core_cycle = 0;
  longint unsigned stamp_origin = 0;
  longint unsigned accepted_beats = 0;
  longint unsigned accepted_bytes = 0;
  longint unsigned tag_cycle[int];
  bit [47:0] tag_stamp[int];
  bit seg_live = 0;
  bit ready_watch = 0;
  bit core_watch = 0;
  longint unsigned bank_clash_cycle = 0;
  longint unsigned last_switch[4] = '{default: 0};
  int last_stream = -1;
  int ready_mode = 0;
  int ready_percent = 0;
  int ready_delay = 0;
  int burst_left = 0;
  bit holding = 0;
  logic [255:0] held = 0;
  int errors = 0;
  int checks = 0;
  int next_tag = 100;
  longint unsigned last_output_cycle = 0;
  bit measure_pairing = 0;
  longint unsigned busy_cycles = 0;
  longint unsigned busy_outputs = 0;
  int stall_limit = 20000;
  int drain_limit = 20000;
  bit shift_hold = 0;
  bit capture_watch = 0;
  logic [256:0] capture_seen[$];
  bit race_watch = 0;
  longint unsigned race_cycle[$];
  logic [255:0] race_record[$];
  bit log_watch = 0;
  logic [255:0] record_log[$];
  int lane_fix_stream = -1;
  bit [31:0] lane_fix_seq;
  bit [15:0] lane_fix_cids[$];
  int lane_fix_unchecked = 0;
  int lane_fixes = 0;
  typedef bit [15:0] cid_list_t[$];
  int loose_stream = -1;
  cid_list_t loose_cids[bit [31:0]];
  int unchecked_seen = 0;
  int unchecked_allowed = 0;
  int last_finding = -1;
  int case_lost[$];
  int case_unchecked = 0;
  int sync_lost_due = 0;

  // --- clocks -------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", seg_period))
      seg_period = 0.64;
    core_period = seg_period * 677.9 / 640.0;
    fork
      forever #(seg_period / 2.0) seg_clk = ~seg_clk;
      forever #(core_period / 2.0) core_clk = ~core_clk;
      forever #5.0 shift_clk = shift_hold ? 1'b0 : ~shift_clk;
    join_none
  end

  // --- segment side: accept, model, offer --------------------------------------------

  always @(posedge seg_clk) begin : seg_side
    bit taken;
    int s;
    seg_cycle++;
    taken = (in_valid === 1'b1) && (in_ready === 1'b1);
    if (taken && !seg_live)
      fault("a beat was accepted while the segment side was in reset");
    if (ready_watch && in_ready !== 1'b1 && seg_cycle > bank_clash_cycle + 16)
      fault("in_ready is low out of reset with no bank clash before it");
    if (seg_live)
      seg.step(taken, offered);
    if (taken && seg_live && int'(offered.conn) == lane_fix_stream && offered.seq == lane_fix_seq)
      fix_hunt_lanes();
    if (taken && seg_live && int'(offered.conn) == loose_stream)
      loosen_records();
    if (taken) begin
      accepted_beats++;
      accepted_bytes += offered.bytes;
      s = int'(offered.conn);
      if (s == 1024 && config_queued > 0)
        config_queued--;
      if (s < 1024 && s != last_stream) begin
        if (last_switch[s % 4] + 1 == seg_cycle)
          bank_clash_cycle = seg_cycle;
        last_switch[s % 4] = seg_cycle;
        last_stream = s;
      end
    end
    beat_taken = taken;
  end

  always @(negedge seg_clk) begin : offer
    slot_t slot;
    if (beat_taken || in_valid !== 1'b1) begin
      beat_taken = 0;
      if (idle_left > 0) begin
        idle_left--;
        idle_inputs();
      end else if (plan.size() > 0) begin
        slot = plan.pop_front();
        if (slot.idle > 0) begin
          idle_left = slot.idle - 1;
          slot.idle = 0;
          plan.push_front(slot);
          idle_inputs();
        end else begin
          offered = slot.beat;
          if (!slot.fixed)
            offered.stamp = 48'(stamp_origin + 2 * seg_cycle);
          in_valid = 1;
          in_data = offered.data;
          in_conn = offered.conn;
          in_seq = offered.seq;
          in_bytes = offered.bytes;
          in_time = offered.stamp;
          in_gap = offered.gap;
          if (slot.tag != 0) begin
            tag_cycle[slot.tag] = seg_cycle + 1;
            tag_stamp[slot.tag] = offered.stamp;
          end
        end
      end else begin
        idle_inputs();
      end
    end
  end

  // The segment reset acts at the third seg_clk edge after the pin is seen
  // low. in_ready must be low already at that edge, so no beat can move
  // there, whatever the beat register's own reset does.
  bit [2:0] seg_pin_seen = '1;
  int reset_edges = 0;
  int reset_edges_offered = 0;

  always @(posedge seg_clk) begin : reset_edge_check
    if (!seg_pin_seen[2]) begin
      reset_edges++;
      if (in_valid === 1'b1)
        reset_edges_offered++;
      if (in_ready !== 1'b0)
        fault("in_ready is not low at an edge where the segment reset acts");
    end
    seg_pin_seen = {seg_pin_seen[1:0], seg_rst_n === 1'b1};
  end

  // idle inputs carry noise, so that nothing is taken without in_valid
  function automatic void idle_inputs();
    bit [63:0] v;
    in_valid = 0;
    v = rng.next();
    in_data = {4{v}};
    in_conn = v[10:0];
    in_seq = v[42:11];
    in_bytes = v[48:43];
    in_time = {v[47:0]};
    in_gap = v[63];
  endfunction

  // --- core side: observe, check, back-pressure ------------------------------------------

  always @(posedge core_clk) begin : core_side
    bit moved;
    core_cycle++;
    moved = 0;
    if (core_watch) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fault("out_valid is unknown after reset");
      if (holding && !(out_valid === 1'b1 && out_data === held))
        fault("the offered record changed before it moved");
      moved = out_valid === 1'b1 && out_ready === 1'b1;
      if (moved) begin
        chk.observe(out_data);
        last_output_cycle = core_cycle;
        if (race_watch) begin
          race_cycle.push_back(core_cycle);
          race_record.push_back(out_data);
        end
        if (log_watch)
          record_log.push_back(out_data);
      end
      holding = out_valid === 1'b1 && out_ready !== 1'b1;
      held = out_data;
      if (measure_pairing && out_ready === 1'b1 && backlog() >= 32) begin
        busy_cycles++;
        if (moved && out_data[255:252] != 4'(KIND_TIMEOUT))
          busy_outputs++;
      end
    end
  end

  always @(negedge core_clk) begin : receiver
    case (ready_mode)
      READY_ALWAYS: out_ready = 1;
      READY_LOW:    out_ready = 0;
      READY_RANDOM: out_ready = rng.chance(ready_percent);
      READY_AFTER: begin
        // raise only after out_valid, then drop after each transfer
        if (out_ready === 1'b1 && out_valid === 1'b1) begin
          out_ready = 0;
          ready_delay = rng.range(0, 4);
        end else if (out_valid === 1'b1) begin
          if (ready_delay > 0)
            ready_delay--;
          else
            out_ready = 1;
        end else begin
          out_ready = 0;
        end
      end
      READY_BURSTS: begin
        if (burst_left > 0) begin
          burst_left--;
        end else begin
          out_ready = !out_ready;
          burst_left = out_ready ? rng.range(100, 400) : rng.range(40, 200);
        end
      end
      default: out_ready = 1;
    endcase
  end

  // response records made by the segment side that have not left the block
  function automatic int backlog();
    return seg.responses_queued() - chk.pending_drop;
  endfunction

  // log the output as the core's own clock pulses move it in test mode
  always @(out_valid or out_data)
    if (capture_watch && (capture_seen.size() == 0 || capture_seen[$] !== {out_valid, out_data}))
      capture_seen.push_back({out_valid, out_data});

  // --- common tasks -----------------------------------------------------------------------

  function automatic void fault(string text);
    errors++;
    if (errors <= 25)
      $display("MISMATCH %s (seg cycle %0d, core cycle %0d)", text, seg_cycle, core_cycle);
    if (errors >= 50) begin
      $display("summary: stopped after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_that(bit ok, string text);
    checks++;
    if (ok)
      $display("  check %s: ok", text);
    else
      fault(text);
  endfunction

  function automatic void push(beat_t b, int idle = 0, bit fixed = 0, int tag = 0);
    slot_t slot;
    slot.beat = b;
    slot.idle = idle;
    slot.fixed = fixed;
    slot.tag = tag;
    plan.push_back(slot);
  endfunction

  function automatic void pause(int cycles);
    beat_t b;
    slot_t slot;
    if (cycles <= 0)
      return;
    slot.beat = b;
    slot.idle = cycles;
    slot.fixed = 0;
    slot.tag = 0;
    plan.push_back(slot);
  endfunction

  // up to n bytes of stream s as one beat
  function automatic void emit(int s, int n = 32, int tag = 0);
    push(src[s].take(n), 0, 0, tag);
  endfunction

  function automatic void emit_run(int s, int beats);
    for (int i = 0; i < beats && src[s].queued() > 0; i++)
      emit(s);
  endfunction

  function automatic void emit_all(int s);
    while (src[s].queued() > 0)
      emit(s);
  endfunction

  // a first PDU of three beats, so that the stream's hunt finds it
  function automatic void prime(int s);
    writer.pad(src[s], 96);
    emit_all(s);
  endfunction

  function automatic void fresh(int s);
    bit [31:0] isn;
    isn = rng.chance(10) ? 32'hFFFF_FF80 + 32'(rng.below(128)) : 32'(rng.next());
    src[s] = new(s, isn);
  endfunction

  function automatic bit has_beat(int s, bit flush);
    return src[s].queued() >= 32 || (flush && src[s].queued() > 0);
  endfunction

  // Interleave the queued bytes of the given streams in full beats, with runs
  // of run_min to run_max beats, never switching into the bank of the beat before.
  function automatic void interleave(int streams[$], int run_min, int run_max, bit flush = 1);
    int ready[$];
    int s;
    int run;
    int prev;
    bit left;
    prev = -1;
    forever begin
      ready.delete();
      left = 0;
      foreach (streams[i]) begin
        s = streams[i];
        if (!has_beat(s, flush))
          continue;
        left = 1;
        if (prev < 0 || s == prev || s % 4 != prev % 4)
          ready.push_back(s);
      end
      if (!left)
        break;

      // only the last bank has beats left: one idle cycle keeps switches apart
      if (ready.size() == 0) begin
        pause(1);
        prev = -1;
        continue;
      end

      s = ready[rng.below(ready.size())];
      run = rng.range(run_min, run_max);
      for (int i = 0; i < run && has_beat(s, flush); i++)
        emit(s);
      prev = s;
    end
  endfunction

  task automatic wait_sent(int limit = 50000);
    int n;
    n = 0;
    while ((plan.size() > 0 || in_valid === 1'b1 || idle_left > 0) && n < limit) begin
      @(posedge seg_clk);
      n++;
    end
    if (n >= limit)
      fault("beats still waiting to be accepted");
  endtask

  // wait until every expected record has left and out_valid has stayed low
  task automatic drain(int quiet = 300, int limit = 0);
    int n;
    longint unsigned from;
    if (limit == 0)
      limit = drain_limit;
    wait_sent();
    from = core_cycle;
    n = 0;
    while (n < limit) begin
      @(posedge core_clk);
      n++;
      if (chk.responses_pending() <= chk.pending_drop && core_cycle > last_output_cycle + quiet
          && core_cycle > from + quiet)
        break;
    end
    if (n >= limit)
      fault($sformatf("records still pending after %0d core cycles (%0d expected)", limit,
                      chk.responses_pending()));
  endtask

  // one configuration access; at most four stay unanswered
  task automatic access(bit write, bit [7:0] address, bit [31:0] value = 0);
    int n;
    n = 0;
    while (config_queued + seg.outstanding >= CONFIG_QUEUE && n < 5000) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= 5000)
      fault("four accesses stayed unanswered for 5,000 core cycles");
    config_queued++;
    push(config_beat(write ? 8'h01 : 8'h02, address, 16'(rng.next()), value));
  endtask

  task automatic read(bit [7:0] address);
    access(0, address);
  endtask

  task automatic write(bit [7:0] address, bit [31:0] value);
    access(1, address, value);
  endtask

  task automatic read_counters();
    for (int a = REG_BEATS; a <= REG_UNCHECKED; a++)
      read(8'(a));
    for (int a = REG_JOINED; a <= REG_CAPSULES; a++)
      read(8'(a));
    drain();
  endtask

  // read one register and require its value
  task automatic expect_register(bit [7:0] address, bit [31:0] value);
    bit [255:0] r;
    read(address);
    drain();
    r = chk.last_record;
    if (r[255:252] != 4'(KIND_READBACK) || r[239:232] != address)
      fault($sformatf("%s not answered last (last record %s)", register_name(address), record_text(r)));
    else
      expect_that(r[31:0] == value, $sformatf("%s reads 0x%08h (0x%08h expected)", register_name(address), r[31:0],
                                               value));
  endtask

  // index of the logged record with the kind, stream, CID, opcode and NSID (or DW0) of wanted, or -1
  function automatic int logged(bit [255:0] wanted);
    foreach (record_log[i])
      if (record_log[i][255:186] == wanted[255:186])
        return i;
    return -1;
  endfunction

  // require a logged record equal to wanted in every field
  function automatic void expect_record(bit [255:0] wanted, string text);
    int at;
    at = logged(wanted);
    checks++;
    if (at < 0)
      fault($sformatf("%s: missing %s (time 0x%012h)", text, record_text(wanted), wanted[113:66]));
    else if (record_log[at] != wanted)
      fault($sformatf("%s: expected %s (time 0x%012h), got %s (time 0x%012h)", text, record_text(wanted),
                      wanted[113:66], record_text(record_log[at]), record_log[at][113:66]));
    else
      $display("  check %s: ok", text);
  endfunction

  task automatic power_on();
    seg_rst_n = 0;
    core_rst_n = 0;
    ready_mode = READY_ALWAYS;
    repeat (4) @(posedge core_clk);
    core_watch = 1;
    repeat (12) @(negedge seg_clk);
    seg_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    wait_ready(0);
    seg_live = 1;
    ready_watch = 1;
  endtask

  // in_ready rises once the context table is cleared, 256 cycles after release
  task automatic wait_ready(bit check_time);
    longint unsigned from;
    from = seg_cycle;
    while (in_ready !== 1'b1 && seg_cycle < from + 2000)
      @(posedge seg_clk);
    if (in_ready !== 1'b1)
      fault("in_ready did not rise after reset");
    else if (check_time)
      expect_that(seg_cycle - from >= 256 && seg_cycle - from <= 300,
                  $sformatf("in_ready rises %0d cycles after release (256 to 300)", seg_cycle - from));
  endtask

  // --- runs ----------------------------------------------------------------------------

  // sustained workload: line rate on all 512 connections, then response bursts
  task automatic run_workload();
    int active_max;
    longint unsigned first_cycle;
    longint unsigned bytes_before;
    longint unsigned cycles;
    real figure;
    int rounds;
    int per_stream;

    active_max = 12;
    $display("workload: line-rate phase, full beats on all 512 connections, %0d at a time", active_max);
    build_line_rate(active_max);

    // offer everything, measure bytes accepted per cycle
    while (in_valid !== 1'b1)
      @(posedge seg_clk);
    first_cycle = seg_cycle;
    bytes_before = accepted_bytes;
    wait_sent();
    cycles = seg_cycle - first_cycle;
    figure = real'(accepted_bytes - bytes_before) / real'(cycles);
    $display("workload: %0d bytes in %0d seg_clk cycles", accepted_bytes - bytes_before, cycles);
    $display("FIGURE ingress_bytes_per_cycle %0.3f", figure);
    drain();
    expect_that(chk.drops == 0, $sformatf("no record dropped at line rate (%0d dropped)", chk.drops));
    $display("workload: %0d records checked, %0d joined", chk.outputs, chk.kinds[KIND_JOINED]);
    expect_that(chk.kinds[KIND_JOINED] == 3 * 512, $sformatf("every command of the 512 connections joined (%0d)",
                chk.kinds[KIND_JOINED]));

    // Burst phase. Each response makes exactly one output record, and so does each
    // drop notice and answer, so records out per core cycle equal records taken
    // from the FIFO into pairing. The FIFO is taken to hold a record while at least
    // 32 response records made by the segment side have not left the block, more
    // than both pipelines and the output queue can hold. Only cycles with out_ready
    // high count.
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3;
    per_stream = 80;
    for (int r = 0; r < rounds; r++) begin
      int evens[$];
      int odds[$];
      bit [15:0] cids[int][$];
      $display("workload: burst round %0d, %0d commands, then back-to-back responses", r, 8 * per_stream);
      for (int k = 0; k < 8; k++) begin
        int q;
        q = 64 * k + 8 * r + 1;
        evens.push_back(2 * q);
        odds.push_back(2 * q + 1);
        for (int i = 0; i < per_stream; i++) begin
          bit [15:0] cid;
          cid = 16'((r << 12) + i * 7 + k);
          cids[q].push_back(cid);
          void'(writer.command(src[2 * q], cid, 8'h02, 32'(q), 16'(i), 0));
        end
        writer.pad(src[2 * q]);
      end
      interleave(evens, 4, 8);
      wait_sent();
      repeat (600) @(posedge core_clk);

      foreach (odds[k]) begin
        int q;
        q = odds[k] / 2;
        foreach (cids[q][i])
          void'(writer.response(src[odds[k]], cids[q][i], 16'd0, 32'(i)));
        writer.pad(src[odds[k]]);
      end
      measure_pairing = 1;
      ready_mode = READY_BURSTS;
      burst_left = 0;
      interleave(odds, 8, 16);
      wait_sent();
      ready_mode = READY_ALWAYS;
      drain();
      measure_pairing = 0;
      $display("workload: round %0d done, %0d records dropped and noticed so far", r, chk.drops);
    end
    if (busy_cycles > 0)
      $display("FIGURE pair_capsules_per_cycle %0.3f", real'(busy_outputs) / real'(busy_cycles));
    else
      fault("no busy core cycles measured in the burst phase");
    $display("workload: %0d busy core cycles, %0d capsules paired in them", busy_cycles, busy_outputs);
    expect_that(chk.drops > 0, $sformatf("the bursts filled the FIFO (%0d records dropped and noticed)", chk.drops));
    read(REG_FIFO_DROP);
    read_counters();
  endtask

  // line-rate traffic: each connection sends three commands on 2q and gets its
  // responses on 2q+1 once the command's header has gone
  function automatic void build_line_rate(int active_max);
    int active[$];
    int next_conn;
    int prev;
    int pick[$];
    int s;
    int run;
    longint unsigned header_end[int][$];
    bit [15:0] pending_cid[int][$];
    int answered[int];
    int q;
    bit [15:0] base_cid;

    next_conn = 0;
    prev = -1;
    forever begin
      // start connections while there is room
      while (active.size() < active_max && next_conn < 512) begin
        q = next_conn;
        next_conn++;
        active.push_back(q);
        answered[q] = 0;
        base_cid = 16'(rng.next());
        for (int i = 0; i < 3; i++) begin
          bit [15:0] cid;
          int data;
          cid = base_cid + 16'(257 * i);
          data = rng.chance(50) ? rng.range(0, 160) : 0;
          header_end[q].push_back(writer.command(src[2 * q], cid, data > 0 ? 8'h01 : 8'h02, 32'(rng.range(1, 4)),
                                                 16'(rng.next()), data, 1, rng.chance(30)) + 76);
          pending_cid[q].push_back(cid);
          if (rng.chance(20))
            void'(writer.other(src[2 * q], 8'h06, rng.range(16, 64)));
        end
        writer.pad(src[2 * q]);
      end
      if (active.size() == 0)
        break;

      // streams with a full beat ready, away from the bank of the beat before
      pick.delete();
      foreach (active[i]) begin
        for (int d = 0; d < 2; d++) begin
          s = 2 * active[i] + d;
          if (src[s].queued() < (src[s].started ? 32 : 96))
            continue;
          if (prev >= 0 && s != prev && (s % 4) == (prev % 4))
            continue;
          pick.push_back(s);
        end
      end
      if (pick.size() == 0) begin
        pause(1);
        prev = -1;
        retire(active, header_end, pending_cid, answered);
        continue;
      end
      s = pick[rng.below(pick.size())];
      run = src[s].started ? rng.range(1, 6) : rng.range(3, 6);
      for (int i = 0; i < run && src[s].queued() >= 32; i++)
        emit(s);
      prev = s;

      // responses for commands whose header has gone
      if (s % 2 == 0) begin
        q = s / 2;
        while (header_end[q].size() > 0 && header_end[q][0] <= src[s].sent_total) begin
          bit [15:0] cid;
          void'(header_end[q].pop_front());
          cid = pending_cid[q].pop_front();
          if (rng.chance(50))
            void'(writer.other(src[s + 1], 8'h07, rng.range(32, 160)));
          else if (rng.chance(30))
            void'(writer.other(src[s + 1], 8'h09, 0));
          void'(writer.response(src[s + 1], cid, rng.chance(90) ? 16'd0 : 16'(rng.next()), 32'(rng.next())));
          answered[q]++;
          if (answered[q] == 3)
            writer.pad(src[s + 1], src[s + 1].started ? 0 : 96);
        end
      end
      retire(active, header_end, pending_cid, answered);
    end
  endfunction

  function automatic void retire(ref int active[$], ref longint unsigned header_end[int][$],
                                 ref bit [15:0] pending_cid[int][$], ref int answered[int]);
    for (int i = active.size() - 1; i >= 0; i--) begin
      int q;
      q = active[i];
      if (answered[q] == 3 && src[2 * q].queued() == 0 && src[2 * q + 1].queued() == 0)
        active.delete(i);
    end
  endfunction

  // a header at every byte offset of a beat, in three beat orders, and short beats
  task automatic run_boundaries();
    int group[$];
    int base;
    $display("boundaries: headers at every offset 0 to 31, back to back");
    base = 40;
    offsets(base, base + 1);
    emit_all(base);
    emit_all(base + 1);
    drain();
    $display("boundaries: %0d records so far", chk.outputs);

    $display("boundaries: headers at every offset, another stream between the beats");
    offsets(base + 2, base + 5);
    offsets(base + 4, base + 3);
    alternate(base + 2, base + 3);
    alternate(base + 4, base + 5);
    drain();
    $display("boundaries: %0d records so far", chk.outputs);

    $display("boundaries: headers at every offset, round robin over 20 streams");
    group.delete();
    for (int i = 0; i < 10; i++) begin
      offsets(base + 10 + 2 * i, base + 11 + 2 * i);
      group.push_back(base + 10 + 2 * i);
      group.push_back(base + 11 + 2 * i);
    end
    round_robin(group);
    drain();
    $display("boundaries: %0d records so far", chk.outputs);

    $display("boundaries: a header from byte 31 continued in beats of 3 bytes and fewer");
    short_beats(base + 40, 0);
    short_beats(base + 41, 0);
    short_beats(base + 42, 1);
    short_beats(base + 43, 1);
    drain();

    $display("boundaries: switches into one context bank in consecutive cycles");
    same_bank(base + 60);
    drain();
    $display("boundaries: %0d records checked", chk.outputs);
    read_counters();
  endtask

  // PDUs whose headers walk through all 32 offsets, with and without digests
  function automatic void offsets(int even, int odd);
    fresh(even);
    fresh(odd);
    prime(even);
    prime(odd);
    for (int pass = 0; pass < 2; pass++) begin
      for (int o = 0; o < 32; o++) begin
        int at;
        int data;
        bit hd;
        bit [15:0] cid;
        hd = pass == 0 || o % 3 != 0;
        cid = 16'(1000 * pass + o + 64 * even);
        // a command header at offset o, then a data PDU to the next offset
        at = src[even].queued() % 32;
        data = (o - at - (72 + 4 * int'(hd)) + 64) % 32;
        while (data < 0)
          data += 32;
        void'(writer.command(src[even], cid, 8'h01, 32'(o), 16'(o), data, hd));
        // the response, at offset (o + 5) of the odd stream's beat
        at = src[odd].queued() % 32;
        data = ((o + 5) % 32 - at - 28 + 64) % 32;
        void'(writer.other(src[odd], 8'h07, data));
        void'(writer.response(src[odd], cid, 16'(o), 32'(cid), hd));
      end
    end
    writer.pad(src[even]);
    writer.pad(src[odd]);
  endfunction

  function automatic int queued_in(int streams[$]);
    int n;
    n = 0;
    foreach (streams[i])
      n += src[streams[i]].queued();
    return n;
  endfunction

  function automatic void alternate(int a, int b);
    while (src[a].queued() > 0 || src[b].queued() > 0) begin
      if (src[a].queued() > 0)
        emit(a);
      if (src[b].queued() > 0)
        emit(b);
    end
  endfunction

  function automatic void round_robin(int streams[$], int idle = 0);
    bit any;
    do begin
      any = 0;
      foreach (streams[i])
        if (src[streams[i]].queued() > 0) begin
          emit(streams[i]);
          any = 1;
        end
      pause(idle);
    end while (any);
  endfunction

  // A header that starts at byte 31, continued in beats of 1 to 3 bytes. With
  // interleave set, another stream's beat comes between the short beats.
  function automatic void short_beats(int s, bit interleave_other);
    int other;
    other = s + 8;
    fresh(s);
    prime(s);
    if (interleave_other) begin
      fresh(other);
      prime(other);
      for (int i = 0; i < 8; i++)
        void'(writer.other(src[other], (other % 2) ? 8'h07 : 8'h06, 36));
    end
    for (int k = 0; k < 6; k++) begin
      int data;
      bit [15:0] cid;
      cid = 16'(7000 + 16 * s + k);
      // fill to byte 31 of a beat
      data = (31 - src[s].queued() % 32 - 28 + 64) % 32;
      void'(writer.other(src[s], (s % 2) ? 8'h07 : 8'h06, data));
      if (s % 2 == 0)
        void'(writer.command(src[s], cid, 8'h02, 32'(k), 16'(k), 0, k != 3));
      else
        void'(writer.response(src[s], cid, 16'(k), 32'(k), k != 3));
      void'(writer.other(src[s], (s % 2) ? 8'h07 : 8'h06, 10));
      // full beats up to the header, then short ones
      while (src[s].queued() > 0) begin
        int n;
        n = (src[s].sent_total % 32 == 0 && src[s].queued() >= 32 && k % 2 == 0) ? 32 : rng.range(1, 3);
        if (src[s].sent_total % 32 != 31 && src[s].queued() > 80)
          n = 32 - int'(src[s].sent_total % 32);
        emit(s, n);
        if (interleave_other && src[other].queued() > 0)
          emit(other);
      end
    end
    writer.pad(src[s]);
    emit_all(s);
    if (interleave_other)
      emit_all(other);
  endfunction

  // streams of one bank, one beat each in turn
  function automatic void same_bank(int first);
    int streams[$];
    for (int i = 0; i < 6; i++) begin
      int s;
      s = first + 4 * i;
      streams.push_back(s);
      fresh(s);
      prime(s);
      for (int k = 0; k < 6; k++) begin
        if (s % 2 == 0)
          void'(writer.command(src[s], 16'(9000 + 8 * i + k), 8'h02, 32'(i), 16'(k), rng.range(0, 40)));
        else
          void'(writer.response(src[s], 16'(9000 + 8 * i + k), 16'd0, 32'(k)));
      end
      writer.pad(src[s]);
    end
    round_robin(streams);
  endfunction

  // hunting after a gap, with the first header at every offset of the beat
  task automatic run_hunt();
    int s;
    int partner;
    $display("hunt: a gap, then the first header at each offset 0 to 31, in one run");
    for (int o = 0; o < 32; o++) begin
      s = 2 * (100 + o) + 1;
      gap_case(s, o, 0, o % 2);
    end
    drain();
    $display("hunt: %0d records so far", chk.outputs);

    $display("hunt: a gap, then beats alternating with another stream");
    for (int o = 0; o < 32; o++) begin
      s = 2 * (140 + o) + 1;
      partner = 2 * (180 + o) + 1;
      fresh(partner);
      prime(partner);
      gap_case(s, o, partner, o % 2);
    end
    drain();
    $display("hunt: %0d records so far, %0d optional records seen and %0d not seen", chk.outputs,
             chk.optional_seen, chk.optional_skipped);

    $display("hunt: commands after a gap on an even stream");
    for (int o = 0; o < 32; o += 5)
      gap_case(2 * (220 + o), o, 0, 1);
    drain();

    // Each header start in the window has decoders of its own, one for each
    // type, so every type is the first header after a gap at every offset.
    $display("hunt: each recognized type as the first header after a gap, at each offset");
    begin
      bit [7:0] types[7] = '{8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h09};
      int n;
      foreach (types[t]) begin
        for (int o = 0; o < 32; o++) begin
          n = 32 * t + o;
          s = 2 * ((n < 180) ? 332 + n : n - 180) + 1;
          resync_on(s, o, types[t], 16'(16'hA000 + 4 * n));
        end
        drain();
      end
    end
    $display("hunt: %0d records so far", chk.outputs);

    $display("hunt: a digest error in sync, an implausible header, an ICReq");
    errors_in_sync(2 * 260 + 1);
    drain();

    $display("hunt: each implausible header kind or a bad digest at each offset of a beat");
    for (int o = 0; o < 32; o++)
      error_at(2 * (300 + o) + 1, o);
    drain();

    $display("hunt: with HUNT_ENABLE at 0 a gap is not recovered");
    write(REG_SEG_CONTROL, 0);
    gap_case(2 * 270 + 1, 7, 0, 0);
    wait_sent();
    write(REG_SEG_CONTROL, 1);
    s = 2 * 270 + 1;
    for (int k = 0; k < 3; k++)
      void'(writer.response(src[s], 16'(7700 + k), 16'd0, 32'(k)));
    writer.pad(src[s]);
    emit_all(s);
    drain();
    read_counters();
  endtask

  // A stream in sync loses bytes and resumes with the first header after the gap
  // at offset o. With a partner, the partner's beats come between the stream's.
  function automatic void gap_case(int s, int o, int partner, bit flag);
    fresh(s);
    prime(s);
    for (int k = 0; k < 2; k++)
      void'(writer.response(src[s], 16'(100 * s + k), 16'd0, 32'(k)));
    emit_all(s);
    lose_before(s, o, flag);
    for (int k = 2; k < 8; k++) begin
      if (s % 2)
        void'(writer.response(src[s], 16'(100 * s + k), 16'(k), 32'(k)));
      else
        void'(writer.command(src[s], 16'(100 * s + k), 8'h02, 32'(k), 16'(k), (k % 3) * 10));
      if (k == 4)
        void'(writer.other(src[s], (s % 2) ? 8'h07 : 8'h06, 20));
    end
    writer.pad(src[s]);
    if (flag) begin
      beat_t b;
      b = src[s].take(32);
      b.gap = 1;
      push(b);
    end
    if (partner > 0) begin
      for (int k = 0; k < 12; k++)
        void'(writer.other(src[partner], 8'h07, 20));
      alternate(s, partner);
      emit_all(partner);
    end else begin
      emit_all(s);
    end
  endfunction

  // The lost part: a data PDU whose last 96 + o bytes open the run after the
  // gap. They start with a decoy, so the first real header is at offset o.
  function automatic void lose_before(int s, int o, bit flag);
    bit [7:0] f[72];
    int size;
    bit [31:0] seq;
    foreach (f[i])
      f[i] = rng.octet();
    void'(writer.header(src[s], (s % 2) ? 8'h07 : 8'h06, 24, 1, 0, 28 + 100 + 96 + o, f, 0));
    writer.payload(src[s], 100);
    size = writer.decoy(src[s], o % 5);
    writer.payload(src[s], 96 + o - size);

    // with the gap flag the sequence stays contiguous, so in_gap alone must act
    seq = src[s].seq;
    src[s].skip(src[s].queued() - o - 96);
    if (flag)
      src[s].seq = seq;
    else
      src[s].seq = src[s].seq + 32'd4096;
  endfunction

  // A gap, then a header of the given type with a digest at offset o, then a
  // response without a digest. A hunt cannot find that response, so its record
  // appears only if the stream is in sync from the first header on.
  function automatic void resync_on(int s, int o, bit [7:0] pdu_type, bit [15:0] cid);
    fresh(s);
    prime(s);
    void'(writer.response(src[s], cid, 16'd0, 32'd0));
    emit_all(s);
    lose_before(s, o, 0);
    case (pdu_type)
      8'h04:   void'(writer.command(src[s], cid + 16'd1, 8'h02, 32'd1, 16'd1, 0));
      8'h05:   void'(writer.response(src[s], cid + 16'd1, 16'd0, 32'd1));
      default: void'(writer.other(src[s], pdu_type, 20));
    endcase
    void'(writer.response(src[s], cid + 16'd2, 16'd0, 32'd2, 0));
    void'(writer.response(src[s], cid + 16'd3, 16'd0, 32'd3));
    writer.pad(src[s]);
    emit_all(s);
  endfunction

  // A boundary at offset o of a beat holds a header that breaks one plausibility
  // rule, or a response with a bad digest. From offset 24 on, the beat's first
  // boundary is at 0.
  function automatic void error_at(int s, int o);
    fresh(s);
    prime(s);
    if (o >= 24)
      void'(writer.other(src[s], 8'h07, o - 24, 0));
    else
      void'(writer.other(src[s], 8'h07, o + 4));
    case (o % 8)
      0: void'(writer.raw(src[s], 8'h0B, 24, 64));
      1: void'(writer.raw(src[s], 8'h05, 72, 96));
      2: void'(writer.raw(src[s], 8'h04, 24, 96));
      3: void'(writer.raw(src[s], 8'h07, 24, 64, 8'h10));
      4: void'(writer.raw(src[s], 8'h07, 24, 26, 8'h01, 64));
      5: void'(writer.raw(src[s], 8'h07, 24, 32'h0100_0040, 8'h00, 64));
      6: void'(writer.raw(src[s], 8'h00, 128, 128));
      default: void'(writer.response(src[s], 16'(16'h5800 + o), 16'd0, 32'(o), 1, 1));
    endcase
    void'(writer.other(src[s], 8'h07, 40));
    for (int k = 0; k < 4; k++)
      void'(writer.response(src[s], 16'(16'h5900 + 8 * o + k), 16'd0, 32'(k)));
    writer.pad(src[s]);
    emit_all(s);
  endfunction

  function automatic void errors_in_sync(int s);
    fresh(s);
    prime(s);
    // a response with a bad digest, then good ones in one run
    void'(writer.response(src[s], 16'h5100, 16'd0, 32'd1));
    void'(writer.response(src[s], 16'h5101, 16'd0, 32'd2, 1, 1));
    void'(writer.other(src[s], 8'h07, 40));
    for (int k = 2; k < 6; k++)
      void'(writer.response(src[s], 16'(16'h5100 + k), 16'd0, 32'(k)));
    // a data PDU whose PLEN points into its own payload
    void'(writer.raw(src[s], 8'h07, 24, 8));
    for (int k = 0; k < 40; k++)
      src[s].bytes.push_back(8'hA5);
    src[s].queued_total += 40;
    for (int k = 6; k < 10; k++)
      void'(writer.response(src[s], 16'(16'h5100 + k), 16'd0, 32'(k)));
    // an ICReq is not recognized
    void'(writer.raw(src[s], 8'h01, 128, 128));
    for (int k = 10; k < 14; k++)
      void'(writer.response(src[s], 16'(16'h5100 + k), 16'd0, 32'(k)));
    writer.pad(src[s]);
    emit_all(s);
  endfunction

  // pairing on 2q and 2q+1, parity, reuse, same-set capsules, close pairs
  task automatic run_pairing();
    int q;
    int evens[$];
    int odds[$];
    bit [15:0] base_cid;
    int bank;
    int set_low;
    int set_high;

    $display("pairing: commands on 2q, responses on 2q+1, for 8 connections");
    for (int i = 0; i < 8; i++) begin
      q = 20 + 37 * i;
      fresh(2 * q);
      fresh(2 * q + 1);
      prime(2 * q);
      prime(2 * q + 1);
      for (int k = 0; k < 6; k++)
        void'(writer.command(src[2 * q], 16'(300 * i + k), 8'(k + 1), 32'(i), 16'(k), rng.range(0, 64)));
      writer.pad(src[2 * q]);
      evens.push_back(2 * q);
    end
    interleave(evens, 1, 3);
    foreach (evens[i]) begin
      q = evens[i] / 2;
      for (int k = 5; k >= 0; k--)
        void'(writer.response(src[2 * q + 1], 16'(300 * i + k), 16'(k), 32'(i)));
      writer.pad(src[2 * q + 1]);
      odds.push_back(2 * q + 1);
    end
    interleave(odds, 1, 3);
    drain();
    expect_that(chk.kinds[KIND_JOINED] == 48, $sformatf("48 responses joined their commands (%0d)",
                chk.kinds[KIND_JOINED]));

    $display("pairing: a response on an even stream and a command on an odd stream");
    q = 400;
    fresh(2 * q);
    fresh(2 * q + 1);
    prime(2 * q);
    prime(2 * q + 1);
    void'(writer.command(src[2 * q], 16'h0A00, 8'h02, 32'd1, 16'd1, 0));
    void'(writer.response(src[2 * q], 16'h0A00, 16'd0, 32'd0));
    void'(writer.command(src[2 * q + 1], 16'h0A01, 8'h02, 32'd1, 16'd1, 0));
    writer.pad(src[2 * q]);
    writer.pad(src[2 * q + 1]);
    emit_all(2 * q);
    emit_all(2 * q + 1);
    drain();
    void'(writer.response(src[2 * q + 1], 16'h0A00, 16'd0, 32'd0));
    void'(writer.response(src[2 * q + 1], 16'h0A01, 16'd0, 32'd0));
    writer.pad(src[2 * q + 1]);
    emit_all(2 * q + 1);
    drain();

    $display("pairing: a reused CID replaces the stored command");
    q = 401;
    fresh(2 * q);
    fresh(2 * q + 1);
    prime(2 * q);
    prime(2 * q + 1);
    void'(writer.command(src[2 * q], 16'h0B0B, 8'h01, 32'd5, 16'd10, 0));
    writer.pad(src[2 * q]);
    emit_all(2 * q);
    pause(50);
    void'(writer.command(src[2 * q], 16'h0B0B, 8'h02, 32'd6, 16'd11, 0));
    writer.pad(src[2 * q]);
    emit_all(2 * q);
    drain();
    expect_that(chk.kinds[KIND_REPLACED] == 1, "the reused CID made one REPLACED record");
    void'(writer.response(src[2 * q + 1], 16'h0B0B, 16'h0002, 32'd0));
    writer.pad(src[2 * q + 1]);
    emit_all(2 * q + 1);
    drain();

    $display("pairing: same-set commands and responses back to back");
    q = 402;
    fresh(2 * q);
    fresh(2 * q + 1);
    prime(2 * q);
    prime(2 * q + 1);
    base_cid = 16'h3C5A;
    key_sets(key_of(2 * q, base_cid), bank, set_low, set_high);
    $display("  keys of connection %0d share bank %0d set %0d and bank %0d set %0d", q, bank, set_low,
             bank + 4, set_high);
    for (int k = 0; k < 4; k++)
      void'(writer.command(src[2 * q], base_cid ^ same_set_mask(k), 8'h02, 32'(k), 16'(k), 0));
    writer.pad(src[2 * q]);
    emit_all(2 * q);
    // two responses end in one beat, so their records reach the core together
    void'(writer.other(src[2 * q + 1], 8'h07, 4));
    void'(writer.response(src[2 * q + 1], base_cid ^ same_set_mask(1), 16'd0, 32'd1));
    void'(writer.response(src[2 * q + 1], base_cid ^ same_set_mask(2), 16'd0, 32'd2));
    writer.pad(src[2 * q + 1]);
    emit_all(2 * q + 1);
    // then a command into the freed ways and the last responses
    void'(writer.command(src[2 * q], base_cid ^ same_set_mask(4), 8'h02, 32'd4, 16'd4, 0));
    writer.pad(src[2 * q]);
    emit_all(2 * q);
    void'(writer.response(src[2 * q + 1], base_cid ^ same_set_mask(0), 16'd0, 32'd0));
    void'(writer.response(src[2 * q + 1], base_cid ^ same_set_mask(3), 16'd0, 32'd3));
    void'(writer.response(src[2 * q + 1], base_cid ^ same_set_mask(4), 16'd0, 32'd4));
    writer.pad(src[2 * q + 1]);
    emit_all(2 * q + 1);
    drain();

    $display("pairing: same-set commands of two connections in consecutive beats");
    cross_connection();
    drain();

    $display("pairing: a response in the beat right after its command's");
    for (int i = 0; i < 6; i++) begin
      q = 420 + i;
      fresh(2 * q);
      fresh(2 * q + 1);
      prime(2 * q);
      prime(2 * q + 1);
      // the command's span ends in the third beat, the response fills the next one
      void'(writer.command(src[2 * q], 16'(16'h0C00 + i), 8'h02, 32'(i), 16'(i), 20));
      writer.pad(src[2 * q]);
      void'(writer.response(src[2 * q + 1], 16'(16'h0C00 + i), 16'd0, 32'(i)));
      writer.pad(src[2 * q + 1]);
      emit(2 * q);
      emit(2 * q);
      emit(2 * q);
      emit(2 * q + 1);
      emit_all(2 * q);
    end
    drain();
    read_counters();
  endtask

  // CID masks that keep a connection's key in the same two sets
  function automatic bit [15:0] same_set_mask(int k);
    case (k)
      0: return 16'h0000;
      1: return 16'h0401;
      2: return 16'h0802;
      3: return 16'h0C03;
      4: return 16'h1004;
      default: return 16'h1405;
    endcase
  endfunction

  // keys {q, c} and {q ^ 1, c ^ 0x40} share both sets
  function automatic void cross_connection();
    int qa;
    int qb;
    int b0;
    int l0;
    int h0;
    int b1;
    int l1;
    int h1;
    qa = 430;
    qb = 431;
    key_sets(key_of(2 * qa, 16'h2222), b0, l0, h0);
    key_sets(key_of(2 * qb, 16'h2262), b1, l1, h1);
    $display("  connection %0d and %0d keys: bank %0d/%0d sets %0d/%0d and %0d/%0d", qa, qb, b0, b1, l0, l1, h0, h1);
    fresh(2 * qa);
    fresh(2 * qb);
    fresh(2 * qa + 1);
    fresh(2 * qb + 1);
    prime(2 * qa);
    prime(2 * qb);
    prime(2 * qa + 1);
    prime(2 * qb + 1);
    // 76-byte commands padded to three beats, the spans end in alternate beats
    for (int k = 0; k < 3; k++) begin
      void'(writer.command(src[2 * qa], 16'h2222 ^ same_set_mask(k), 8'h02, 32'(k), 16'(k), 20));
      void'(writer.command(src[2 * qb], 16'h2262 ^ same_set_mask(k), 8'h02, 32'(k), 16'(k), 20));
    end
    alternate(2 * qa, 2 * qb);
    for (int k = 0; k < 3; k++) begin
      void'(writer.response(src[2 * qa + 1], 16'h2222 ^ same_set_mask(k), 16'd0, 32'(k)));
      void'(writer.response(src[2 * qb + 1], 16'h2262 ^ same_set_mask(k), 16'd0, 32'(k)));
    end
    writer.pad(src[2 * qa + 1]);
    writer.pad(src[2 * qb + 1]);
    alternate(2 * qa + 1, 2 * qb + 1);
  endfunction

  // five commands whose keys share both sets: the fifth overflows
  task automatic run_overflow();
    int q;
    bit [15:0] found[$];
    bit [15:0] cid;
    int b;
    int l;
    int h;
    int b2;
    int l2;
    int h2;

    for (int round = 0; round < 3; round++) begin
      q = 50 + 11 * round;
      found.delete();
      cid = 16'(rng.next());
      key_sets(key_of(2 * q, cid), b, l, h);
      found.push_back(cid);
      for (int i = 1; i < 65536 && found.size() < 6; i++) begin
        key_sets(key_of(2 * q, cid + 16'(i)), b2, l2, h2);
        if (b2 == b && l2 == l && h2 == h)
          found.push_back(cid + 16'(i));
      end
      $display("overflow: connection %0d, six CIDs in bank %0d set %0d and bank %0d set %0d: %h %h %h %h %h %h",
               q, b, l, b + 4, h, found[0], found[1], found[2], found[3], found[4], found[5]);
      fresh(2 * q);
      fresh(2 * q + 1);
      prime(2 * q);
      prime(2 * q + 1);
      for (int k = 0; k < 5; k++)
        void'(writer.command(src[2 * q], found[k], 8'h01, 32'(k), 16'(k), round == 1 ? 0 : 40));
      // a stored key again replaces, it does not overflow
      void'(writer.command(src[2 * q], found[2], 8'h02, 32'd9, 16'd9, 0));
      // the sixth key overflows as well
      void'(writer.command(src[2 * q], found[5], 8'h02, 32'd5, 16'd5, 0));
      writer.pad(src[2 * q]);
      emit_all(2 * q);
      drain();
      for (int k = 0; k < 6; k++)
        void'(writer.response(src[2 * q + 1], found[k], 16'd0, 32'(k)));
      writer.pad(src[2 * q + 1]);
      emit_all(2 * q + 1);
      drain();
    end
    expect_that(chk.kinds[KIND_OVERFLOW] == 6, $sformatf("six OVERFLOW records (%0d)", chk.kinds[KIND_OVERFLOW]));
    expect_that(chk.kinds[KIND_REPLACED] == 3, $sformatf("three REPLACED records (%0d)", chk.kinds[KIND_REPLACED]));
    read_counters();

    // the upper half of OVERFLOWS first reaches 4 after 262,144 events
    overflow_flood(80, 262_200);
    read_counters();
  endtask

  // One key whose two sets are full, sent again and again as a 72-byte
  // command without a digest, the shortest PDU that makes a record.
  // OVERFLOWS is read each time its upper half steps.
  task automatic overflow_flood(int q, int total);
    bit [15:0] found[$];
    bit [15:0] cid;
    bit [7:0] pdu[$];
    stream_source scratch;
    longint unsigned earlier;
    int s;
    int sent;
    int b;
    int l;
    int h;
    int b2;
    int l2;
    int h2;

    s = 2 * q;
    cid = 16'h7A00;
    key_sets(key_of(s, cid), b, l, h);
    found.push_back(cid);
    for (int i = 1; i < 65536 && found.size() < 5; i++) begin
      key_sets(key_of(s, cid + 16'(i)), b2, l2, h2);
      if (b2 == b && l2 == l && h2 == h)
        found.push_back(cid + 16'(i));
    end
    $display("overflow: connection %0d, %0d commands of CID %h into full bank %0d set %0d and bank %0d set %0d",
             q, total, found[4], b, l, b + 4, h);
    earlier = chk.kinds[KIND_OVERFLOW];

    // The flood spans more than AGE_LIMIT of in_time, so aging is stopped
    // to keep the four stored commands
    write(REG_AGE_LIMIT_LO, 0);

    // fill both sets
    fresh(s);
    fresh(s + 1);
    prime(s);
    prime(s + 1);
    for (int k = 0; k < 4; k++)
      void'(writer.command(src[s], found[k], 8'h01, 32'(k), 16'(k), 0));

    // the fifth key, topped up so that the plan never runs dry
    scratch = new(s, 0);
    void'(writer.command(scratch, found[4], 8'h02, 32'd4, 16'd4, 0, 0));
    pdu = scratch.bytes;
    sent = 0;
    while (sent < total) begin
      while (plan.size() < 64 && sent < total) begin
        foreach (pdu[i])
          src[s].bytes.push_back(pdu[i]);
        src[s].queued_total += longint'(pdu.size());
        sent++;
        while (src[s].queued() >= 32)
          emit(s);
        if (sent % 65536 == 0)
          read(REG_OVERFLOWS);
      end
      @(posedge seg_clk);
    end
    writer.pad(src[s]);
    emit_all(s);
    drain();
    expect_that(chk.kinds[KIND_OVERFLOW] == earlier + longint'(total),
                $sformatf("%0d OVERFLOW records of the fifth key (%0d)", total, chk.kinds[KIND_OVERFLOW] - earlier));

    // empty the sets again
    for (int k = 0; k < 4; k++)
      void'(writer.response(src[s + 1], found[k], 16'd0, 32'(k)));
    writer.pad(src[s + 1]);
    emit_all(s + 1);
    write(REG_AGE_LIMIT_LO, 1_000_000);
    drain();
  endtask

  // header fragments across stream switches: past 64 fragments, then an empty pool
  task automatic run_straddle();
    int streams[$];
    int s;
    int lost_before;

    $display("straddle: 150 header-only streams in turn, about 145 fragments at once");
    streams.delete();
    for (int i = 0; i < 150; i++) begin
      s = 2 * (100 + i) + 1;
      streams.push_back(s);
      fresh(s);
      prime(s);
      for (int k = 0; k < 10; k++) begin
        if (k % 3 == 1)
          void'(writer.other(src[s], 8'h09, 0));
        else
          void'(writer.response(src[s], 16'(64 * i + k), 16'd0, 32'(k)));
      end
      writer.pad(src[s]);
    end
    wait_sent();
    round_robin(streams);
    drain();
    expect_that(seg.count_low[REG_POOL_EMPTY - REG_BEATS] == 0, "no fragment lost below 192 words");

    $display("straddle: 200 short fragments at once, the last 8 find no word, then every word taken again");
    streams.delete();
    for (int i = 0; i < 200; i++) begin
      s = 2 * (260 + i) + 1;
      streams.push_back(s);
      fresh(s);
      prime(s);
      for (int k = 0; k < 4; k++)
        void'(writer.response(src[s], 16'(16'h4000 + 16'h0400 * k + i), 16'd0, 32'(i)));
      writer.pad(src[s]);
    end
    // the last saves come 17 cycles apart, so none of them can wait in the pipeline
    foreach (streams[i]) begin
      emit(streams[i]);
      if (i >= 180)
        pause(17);
    end
    s = 2 * 250;
    fresh(s);
    prime(s);
    for (int k = 0; k < 220; k++)
      void'(writer.other(src[s], 8'h06, 4));
    pause(40);

    // With the pool full, each stream restores its fragment and saves the next
    // one. A clean stream's beat comes between, so each word is freed and taken
    // again at a full pool.
    foreach (streams[i]) begin
      emit(streams[i]);
      emit(s);
    end
    pause(40);
    foreach (streams[i]) begin
      emit_all(streams[i]);
      pause(i % 4 == 3 ? 1 : 0);
    end
    emit_all(s);
    drain();
    expect_that(seg.count_low[REG_POOL_EMPTY - REG_BEATS] == 8, $sformatf("the model loses 8 headers (%0d)",
                seg.count_low[REG_POOL_EMPTY - REG_BEATS]));

    $display("straddle: 65 fragments of three words, the last finds no word");
    lost_before = int'(seg.count_low[REG_POOL_EMPTY - REG_BEATS]);
    streams.delete();
    for (int i = 0; i < 65; i++) begin
      s = 2 * (300 + i);
      streams.push_back(s);
      fresh(s);
      prime(s);
      void'(writer.command(src[s], 16'(16'h5000 + i), 8'h02, 32'(i), 16'(i), 0));
      void'(writer.command(src[s], 16'(16'h5400 + i), 8'h02, 32'(i), 16'(i), 0));
      writer.pad(src[s]);
    end
    // 72 bytes of each command header stay behind, three words
    foreach (streams[i]) begin
      emit(streams[i]);
      emit(streams[i]);
      emit(streams[i], 8);
      pause(i >= 55 ? 17 : 0);
    end
    s = 2 * 251;
    fresh(s);
    prime(s);
    pause(40);
    foreach (streams[i])
      emit_all(streams[i]);
    drain();
    expect_that(int'(seg.count_low[REG_POOL_EMPTY - REG_BEATS]) == lost_before + 1, "the model loses one long header");
    read_counters();
  endtask

  // aging: a TIMEOUT after silence, no TIMEOUT for fresh commands after an older in_time
  task automatic run_aging();
    int q;
    longint unsigned sent_cycle;
    longint unsigned waited;
    real bound_ns;
    int seen;
    bit [47:0] far;

    write(REG_AGE_LIMIT_LO, 2000);
    write(REG_AGE_LIMIT_HI, 0);
    read(REG_AGE_LIMIT_LO);
    drain();

    $display("aging: a command, then silence longer than AGE_LIMIT (2000 ns)");
    q = 90;
    fresh(2 * q);
    fresh(2 * q + 1);
    prime(2 * q);
    prime(2 * q + 1);
    wait_sent();
    void'(writer.command(src[2 * q], 16'h0A0A, 8'h02, 32'd1, 16'd1, 0));
    writer.pad(src[2 * q]);
    emit(2 * q, 32, 1);
    emit_all(2 * q);
    wait_sent();
    sent_cycle = tag_cycle[1];
    seen = int'(chk.timeouts);
    // AGE_LIMIT, one sweep of 2,048 core cycles, one time record interval, pipelines
    bound_ns = 2000.0 + 2048.0 * 0.6779 + 1024.0 * 0.64 + 100.0;
    while (chk.timeouts == seen && real'(seg_cycle - sent_cycle) * 0.64 < bound_ns + 200.0)
      @(posedge seg_clk);
    waited = seg_cycle - sent_cycle;
    expect_that(chk.timeouts == seen + 1 && real'(waited) * 0.64 <= bound_ns,
                $sformatf("TIMEOUT %0.0f ns of time base after the command (bound %0.0f ns)",
                          real'(waited) * 0.64, bound_ns));

    $display("aging: in_time steps back after a later one; fresh commands must not age");
    q = 91;
    fresh(2 * q);
    fresh(2 * q + 1);
    prime(2 * q);
    prime(2 * q + 1);
    far = 48'(stamp_origin + 2 * seg_cycle + 400_000);
    void'(writer.command(src[2 * q], 16'h0B00, 8'h02, 32'd1, 16'd1, 0));
    writer.pad(src[2 * q]);
    while (src[2 * q].queued() > 0) begin
      beat_t b;
      b = src[2 * q].take(32);
      b.stamp = far;
      push(b, 0, 1);
    end
    for (int k = 1; k < 5; k++)
      void'(writer.command(src[2 * q], 16'(16'h0B00 + k), 8'h02, 32'(k), 16'(k), 0));
    writer.pad(src[2 * q]);
    emit_all(2 * q);
    wait_sent();
    seen = int'(chk.timeouts);
    repeat (1500) @(posedge seg_clk);
    expect_that(chk.timeouts == seen, "no TIMEOUT within 960 ns for commands stamped by the time base");
    for (int k = 1; k < 5; k++)
      void'(writer.response(src[2 * q + 1], 16'(16'h0B00 + k), 16'd0, 32'(k)));
    writer.pad(src[2 * q + 1]);
    emit_all(2 * q + 1);
    wait_sent();
    // bring in_time back ahead of the time base
    stamp_origin += 400_000 + 4096;
    repeat (6000) @(posedge seg_clk);
    expect_that(chk.timeouts == seen + 1, "the far command timed out, its four fresh neighbours joined");

    $display("aging: AGE_LIMIT of 0 stops aging");
    write(REG_AGE_LIMIT_LO, 0);
    drain();
    q = 92;
    fresh(2 * q);
    prime(2 * q);
    void'(writer.command(src[2 * q], 16'h0C0C, 8'h02, 32'd1, 16'd1, 0));
    writer.pad(src[2 * q]);
    emit_all(2 * q);
    wait_sent();
    seen = int'(chk.timeouts);
    repeat (8000) @(posedge seg_clk);
    expect_that(chk.timeouts == seen, "no TIMEOUT in 5 us with AGE_LIMIT 0");
    read(REG_CORE_TIME_LO);
    read(REG_CORE_TIME_HI);
    // the command is far past the new limit, so one sweep and one time record must do
    write(REG_AGE_LIMIT_LO, 2000);
    wait_sent();
    sent_cycle = seg_cycle;
    bound_ns = 2048.0 * 0.6779 + 1024.0 * 0.64 + 100.0;
    while (chk.timeouts == seen && real'(seg_cycle - sent_cycle) * 0.64 < bound_ns + 500.0)
      @(posedge seg_clk);
    waited = seg_cycle - sent_cycle;
    expect_that(chk.timeouts == seen + 1 && real'(waited) * 0.64 <= bound_ns,
                $sformatf("the old command timed out %0.0f ns after AGE_LIMIT came back (bound %0.0f ns)",
                          real'(waited) * 0.64, bound_ns));
    read(REG_TIMEOUTS);
    drain();

    // Records carry 40 bits of time, so the core must see that a time just past
    // 2^40 is later than one just before it, and give both their upper bits.
    $display("aging: times that cross 2^40 ns, reached in two steps of less than 2^39 ns");
    for (int step = 0; step < 2; step++) begin
      stamp_origin = (step == 0 ? (64'd1 << 39) : (64'd1 << 40) - 20_000) - 2 * seg_cycle;
      q = 94 + step;
      fresh(2 * q);
      prime(2 * q);
      void'(writer.command(src[2 * q], 16'h0E00, 8'h02, 32'd0, 16'd0, 0));
      writer.pad(src[2 * q]);
      emit_all(2 * q);
      drain();
    end
    stamp_origin = (64'd1 << 40) - 2 * seg_cycle - 1500;
    q = 93;
    fresh(2 * q);
    fresh(2 * q + 1);
    prime(2 * q);
    prime(2 * q + 1);
    for (int k = 0; k < 3; k++)
      void'(writer.command(src[2 * q], 16'(16'h0D00 + k), 8'h02, 32'(k), 16'(k), 0));
    writer.pad(src[2 * q]);
    emit_all(2 * q);
    pause(600);
    for (int k = 0; k < 2; k++)
      void'(writer.response(src[2 * q + 1], 16'(16'h0D00 + k), 16'd0, 32'(k)));
    writer.pad(src[2 * q + 1]);
    emit_all(2 * q + 1);
    wait_sent();
    seen = int'(chk.timeouts);
    repeat (6000) @(posedge seg_clk);
    expect_that(chk.timeouts == seen + 1, "the third command timed out across 2^40");
    read(REG_CORE_TIME_HI);

    // Retirement reaches back to 2^39 - 1 ns before the core time. Under a
    // limit of 2^38 ns, a command must wait for a step of just under 2^39 ns,
    // and then retire. Its neighbours join past 2^40 ns with the upper bits.
    $display("aging: pairs past 2^40 ns, then a command aged just under 2^39 ns");
    write(REG_AGE_LIMIT_HI, 32'h40);
    write(REG_AGE_LIMIT_LO, 0);
    drain();
    stamp_origin = (64'd1 << 40) + (64'd1 << 33) - 2 * seg_cycle;
    q = 96;
    fresh(2 * q);
    fresh(2 * q + 1);
    prime(2 * q);
    prime(2 * q + 1);
    for (int k = 0; k < 3; k++)
      void'(writer.command(src[2 * q], 16'(16'h0F00 + k), 8'h02, 32'(k), 16'(k), 0));
    writer.pad(src[2 * q]);
    emit_all(2 * q);
    for (int k = 1; k < 3; k++)
      void'(writer.response(src[2 * q + 1], 16'(16'h0F00 + k), 16'd0, 32'(k)));
    writer.pad(src[2 * q + 1]);
    emit_all(2 * q + 1);
    read(REG_CORE_TIME_HI);
    drain();
    seen = int'(chk.timeouts);
    repeat (4000) @(posedge seg_clk);
    expect_that(chk.timeouts == seen, "no TIMEOUT under a limit of 2^38 ns");
    stamp_origin = (64'd1 << 40) + (64'd1 << 39) - 2 * seg_cycle;
    q = 97;
    fresh(2 * q);
    prime(2 * q);
    wait_sent();
    repeat (6000) @(posedge seg_clk);
    expect_that(chk.timeouts == seen + 1, "the command aged just under 2^39 ns timed out");
    read(REG_CORE_TIME_HI);

    // A jump of in_time makes 64 stored commands due at once. Each visit to a
    // due set must retire it, so all go within one sweep after the time
    // reaches the core, with half a sweep allowed for the retire steps.
    write(REG_AGE_LIMIT_HI, 0);
    write(REG_AGE_LIMIT_LO, 100_000);
    drain();
    for (int round = 0; round < 2; round++) begin
      int evens[$];
      int odds[$];
      longint unsigned jump_cycle;
      longint unsigned drained_cycle;
      longint unsigned joined_before;
      longint unsigned unmatched_before;
      if (round == 0)
        $display("aging: 64 commands fall due at once, with no other traffic");
      else
        $display("aging: 64 commands fall due at once, with responses and AGE_LIMIT writes among the retirements");
      for (int i = 0; i < 8; i++) begin
        q = 98 + 8 * round + i;
        fresh(2 * q);
        fresh(2 * q + 1);
        prime(2 * q);
        prime(2 * q + 1);
        for (int k = 0; k < 8; k++)
          void'(writer.command(src[2 * q], 16'(16'h1000 + 256 * round + 16 * i + k), 8'h02, 32'(k), 16'(k), 0));
        writer.pad(src[2 * q]);
        evens.push_back(2 * q);
        odds.push_back(2 * q + 1);
      end
      interleave(evens, 1, 4);
      drain();
      seen = int'(chk.timeouts);
      joined_before = chk.kinds[KIND_JOINED];
      unmatched_before = chk.kinds[KIND_UNMATCHED];

      stamp_origin += 200_000;
      q = 114 + round;
      fresh(2 * q);
      prime(2 * q);
      wait_sent();
      jump_cycle = seg_cycle;
      if (round == 0) begin
        bound_ns = 1024.0 * 0.64 + 3072.0 * 0.6779 + 100.0;
        while (chk.timeouts < seen + 64 && real'(seg_cycle - jump_cycle) * 0.64 < bound_ns)
          @(posedge seg_clk);
        expect_that(chk.timeouts == seen + 64,
                    $sformatf("%0d of 64 due commands timed out within %0.0f ns of the jump", chk.timeouts - seen,
                              bound_ns));
      end else begin
        repeat (1100) @(posedge seg_clk);
        foreach (odds[i]) begin
          for (int k = 0; k < 8; k += 2)
            void'(writer.response(src[odds[i]], 16'(16'h1100 + 16 * i + k), 16'd0, 32'(k)));
          writer.pad(src[odds[i]]);
          emit_all(odds[i]);
          for (int w = 0; w < 8; w++) begin
            write(REG_AGE_LIMIT_LO, 32'(100_000 + 8 * i + w));
            pause(rng.range(10, 40));
          end
        end
        drain();
        drained_cycle = seg_cycle;
        while (chk.timeouts - seen + chk.kinds[KIND_JOINED] - joined_before < 64 && seg_cycle < drained_cycle + 8000)
          @(posedge seg_clk);
        expect_that(chk.timeouts - seen + chk.kinds[KIND_JOINED] - joined_before == 64 &&
                    chk.kinds[KIND_UNMATCHED] - unmatched_before == 32 - (chk.kinds[KIND_JOINED] - joined_before),
                    $sformatf("each of 64 commands timed out or joined (%0d and %0d)", chk.timeouts - seen,
                              chk.kinds[KIND_JOINED] - joined_before));
      end
    end
    aging_races();
    read_counters();
  endtask

  // Races of an aging step with a capsule or a limit write on the set that
  // it works on. A due marker 64 positions before the set in the sweep
  // shows by its TIMEOUT when the set will be probed, and the action follows
  // that TIMEOUT after a delay in seg_clk cycles. Spacings are core cycles
  // from the marker's TIMEOUT to a later record, and each race corrects the
  // delay from the spacing of the one before.
  //
  // With no action the set's first TIMEOUT comes at the lead spacing. A
  // replacement five cycles ahead of it reaches the pairing pipeline right
  // behind the probe of its set. A limit write from four cycles ahead up to
  // the lead meets the set's first retire step in flight, and four cycles
  // ahead it reaches the aging logic in the cycle where that step is
  // granted. A rewind of the pending set in that cycle would let both ways
  // retire under the old limit after the write, so every other write aims
  // there and the rest aim one and two cycles ahead.
  task automatic aging_races();
    int q;
    int lead;
    int first;
    int action;
    int delay;
    int target;
    int hits;
    int grants;
    string note;

    $display("aging: races of the sweep with a replacement and with a limit write on one set");
    q = 130;
    lead = -1;
    for (int i = 0; i < 4 && lead < 0; i++) begin
      aging_race(q, RACE_NONE, 0, first, action);
      q++;
      lead = first;
    end
    expect_that(lead > 0, $sformatf("the set's first TIMEOUT follows the marker's by %0d core cycles", lead));
    if (lead <= 0)
      return;

    // replacements, from an early start
    hits = 0;
    delay = 20;
    for (int i = 0; i < 6; i++) begin
      aging_race(q, RACE_REPLACE, delay, first, action);
      q++;
      if (action < 0) begin
        $display("  replacement %0d cycles after the marker: no REPLACED record", delay);
        continue;
      end
      note = "";
      if (action == lead - 5) begin
        note = ", right behind the probe";
        hits++;
      end
      $display("  replacement %0d cycles after the marker, REPLACED at spacing %0d%s", delay, action, note);
      delay = delay + lead - 5 - action;
    end
    expect_that(hits >= 2, $sformatf("%0d replacements reached the pipeline right behind the probe of their set", hits));

    // limit writes, from a late start, aimed in turn at the grant cycle
    hits = 0;
    grants = 0;
    delay = 60;
    for (int i = 0; i < 8; i++) begin
      aging_race(q, RACE_WRITE, delay, first, action);
      q++;
      if (action < 0) begin
        $display("  limit write %0d cycles after the marker: no ACK", delay);
        continue;
      end
      note = "";
      if (action == lead - 4) begin
        note = ", in the grant cycle of the first retire step";
        grants++;
        hits++;
      end else if (action >= lead - 3 && action <= lead) begin
        note = ", with the first retire step in flight";
        hits++;
      end
      $display("  limit write %0d cycles after the marker, ACK at spacing %0d%s", delay, action, note);
      target = (i % 2 == 0) ? lead - 1 - (i / 2) % 2 : lead - 4;
      delay = delay + target - action;
    end
    expect_that(hits >= 4, $sformatf("%0d limit writes met the set's first retire step in flight", hits));
    expect_that(grants >= 2, $sformatf("%0d limit writes came in the grant cycle of the first retire step", grants));
  endtask

  // index of the first record seen in a race with this kind, stream and CID, or -1
  function automatic int race_find(int kind, int stream, bit [15:0] cid, int from = 0);
    for (int i = from; i < race_record.size(); i++)
      if (int'(race_record[i][255:252]) == kind && int'(race_record[i][251:242]) == stream
          && race_record[i][241:226] == cid)
        return i;
    return -1;
  endfunction

  // index of the first answer seen in a race to this address with this value, or -1
  function automatic int race_answer(int kind, bit [7:0] address, bit [31:0] value, int from = 0);
    for (int i = from; i < race_record.size(); i++)
      if (int'(race_record[i][255:252]) == kind && race_record[i][239:232] == address
          && race_record[i][31:0] == value)
        return i;
    return -1;
  endfunction

  // A set of bank b holding two due commands, the key of a third in the
  // set of bank b + 4, and a due marker 64 positions before the set. After
  // the marker's TIMEOUT and the delay, a fresh command replaces the first
  // way, or a write raises AGE_LIMIT and a read follows it. Gives the
  // spacing of the first way's TIMEOUT when nothing came before it, and of
  // the action's own record; -1 where there is none.
  task automatic aging_race(int q, int kind, int delay, output int first, output int action);
    localparam bit [31:0] LOW = 100;
    localparam bit [31:0] HIGH = 1_000_000;
    int s;
    int b;
    int l;
    int h;
    int b2;
    int l2;
    int h2;
    int target;
    int other;
    int waited;
    int at;
    int marker_at;
    int first_at;
    bit [15:0] marker;
    bit [15:0] cids[3];

    s = 2 * q;
    first = -1;
    action = -1;

    // the set of bank b + 4 lies away from the marker and the target in the sweep
    do begin
      cids[0] = 16'(rng.next());
      key_sets(key_of(s, cids[0]), b, l, h);
      target = 8 * l + b;
      other = 8 * h + 4 + b;
    end while ((other - target + 2048 + 96) % 2048 < 192);
    cids[1] = cids[0] ^ same_set_mask(1);
    cids[2] = cids[0] ^ same_set_mask(2);
    marker = cids[0];
    do begin
      marker = marker + 16'd1;
      key_sets(key_of(s, marker), b2, l2, h2);
    end while (b2 != b || l2 != (l + 248) % 256);

    // store the marker, then the first and third key in bank b and the second in bank b + 4
    fresh(s);
    fresh(s + 1);
    prime(s);
    prime(s + 1);
    void'(writer.command(src[s], marker, 8'h02, 32'd0, 16'd0, 0));
    for (int k = 0; k < 3; k++)
      void'(writer.command(src[s], cids[k], 8'h02, 32'(k + 1), 16'(k + 1), 0));
    writer.pad(src[s]);
    emit_all(s);
    wait_sent();
    repeat (300) @(posedge seg_clk);

    // queue the replacement and the beats that keep the segment side awake
    if (kind == RACE_REPLACE) begin
      void'(writer.command(src[s], cids[0], 8'h02, 32'd9, 16'd9, 0));
      writer.pad(src[s]);
    end
    void'(writer.other(src[s + 1], 8'h07, 200));

    // lower the limit under the age of all four
    race_record.delete();
    race_cycle.delete();
    race_watch = 1;
    write(REG_AGE_LIMIT_LO, LOW);
    read(REG_AGE_LIMIT_LO);

    // A beat every 500 cycles keeps time records out of the core while the
    // sweep comes round
    waited = 0;
    marker_at = -1;
    while (marker_at < 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
      if (waited % 500 == 0)
        emit(s + 1);
      marker_at = race_find(KIND_TIMEOUT, s, marker);
    end

    // act, unless the sweep met the set before the marker
    if (marker_at >= 0 && race_find(KIND_TIMEOUT, s, cids[0]) < 0 && race_find(KIND_TIMEOUT, s, cids[2]) < 0) begin
      repeat (delay) @(posedge seg_clk);
      case (kind)
        RACE_REPLACE: emit_all(s);
        RACE_WRITE: begin
          write(REG_AGE_LIMIT_LO, HIGH);
          read(REG_AGE_LIMIT_LO);
        end
        default: ;
      endcase
      repeat (400) @(posedge core_clk);
      case (kind)
        RACE_REPLACE: at = race_find(KIND_REPLACED, s, cids[0], marker_at);
        RACE_WRITE:   at = race_answer(KIND_ACK, 8'(REG_AGE_LIMIT_LO), HIGH, marker_at);
        default:      at = -1;
      endcase
      first_at = race_find(KIND_TIMEOUT, s, cids[0], marker_at);
      if (at >= 0)
        action = int'(race_cycle[at] - race_cycle[marker_at]);
      if (first_at >= 0 && (at < 0 || first_at < at))
        first = int'(race_cycle[first_at] - race_cycle[marker_at]);
    end else begin
      $display("  the sweep reached the set before its marker");
    end
    race_watch = 0;

    // answer every command and raise the limit again
    if (kind != RACE_WRITE || action < 0)
      write(REG_AGE_LIMIT_LO, HIGH);
    emit_all(s + 1);
    void'(writer.response(src[s + 1], marker, 16'd0, 32'd0));
    for (int k = 0; k < 3; k++)
      void'(writer.response(src[s + 1], cids[k], 16'd0, 32'(k + 1)));
    writer.pad(src[s + 1]);
    emit_all(s + 1);
    emit_all(s);
    drain();
  endtask

  // each reset alone in mid-traffic
  task automatic run_seg_reset();
    int evens[$];
    int odds[$];
    int q;
    int s;

    $display("seg_reset: commands stored before the reset");
    for (int i = 0; i < 8; i++) begin
      q = 30 + 3 * i;
      fresh(2 * q);
      fresh(2 * q + 1);
      prime(2 * q);
      prime(2 * q + 1);
      for (int k = 0; k < 4; k++)
        void'(writer.command(src[2 * q], 16'(16'h1100 + 16 * i + k), 8'h02, 32'(i), 16'(k), 0));
      writer.pad(src[2 * q]);
      evens.push_back(2 * q);
      odds.push_back(2 * q + 1);
    end
    interleave(evens, 1, 4);
    drain();

    $display("seg_reset: responses with no command stream in, then the reset");
    foreach (odds[i])
      for (int k = 0; k < 40; k++) begin
        void'(writer.other(src[odds[i]], 8'h07, rng.range(0, 60)));
        void'(writer.response(src[odds[i]], 16'(16'hEE00 + 64 * i + k), 16'd0, 32'(k)));
      end
    interleave(odds, 1, 4, 0);
    repeat (300) @(posedge seg_clk);
    chk.loose_drops = 1;

    // beats of an idle stream, so that one is on offer while the reset acts
    fresh(1000);
    writer.payload(src[1000], 128);
    emit_all(1000);
    segment_reset();

    $display("seg_reset: streams start again with no history; stored commands still join");
    foreach (odds[i]) begin
      s = odds[i];
      src[s].bytes.delete();
      for (int k = 0; k < 4; k++)
        void'(writer.response(src[s], 16'(16'h1100 + 16 * i + k), 16'd0, 32'(k)));
      writer.pad(src[s], 96);
    end
    interleave(odds, 3, 6);
    drain(600);
    chk.loose_drops = 0;
    expect_that(chk.kinds[KIND_JOINED] == 32, $sformatf("the 32 stored commands joined after the reset (%0d)",
                chk.kinds[KIND_JOINED]));
    read(REG_FIFO_DROP);

    // The time base starts again from in_time after a reset, and in_time may
    // lie behind the core time. The core time follows it back, so a stored
    // command keeps its age until in_time passes its time by AGE_LIMIT.
    $display("seg_reset: in_time behind the core time after a reset; a stored command retires once in_time passes it");
    write(REG_AGE_LIMIT_LO, 0);
    drain();
    q = 60;
    fresh(2 * q);
    prime(2 * q);
    void'(writer.command(src[2 * q], 16'h1F00, 8'h02, 32'd1, 16'd1, 0));
    writer.pad(src[2 * q]);
    emit_all(2 * q);
    read(REG_CAPSULES);
    drain();
    stamp_origin += 1_000_000;
    q = 61;
    fresh(2 * q);
    prime(2 * q);
    wait_sent();
    repeat (1300) @(posedge seg_clk);
    chk.settle();
    segment_reset();
    stamp_origin -= 1_100_000;
    write(REG_AGE_LIMIT_LO, 2000);
    wait_sent();
    s = int'(chk.timeouts);
    repeat (6000) @(posedge seg_clk);
    expect_that(chk.timeouts == s, "no timeout while in_time is behind the stored command");
    stamp_origin += 200_000;
    q = 62;
    fresh(2 * q);
    prime(2 * q);
    wait_sent();
    repeat (6000) @(posedge seg_clk);
    expect_that(chk.timeouts == s + 1, "the stored command timed out once in_time passed it");
    read_counters();
    expect_that(reset_edges_offered > 0,
                $sformatf("in_ready low at each of %0d segment reset edges, %0d of them with a beat on offer",
                          reset_edges, reset_edges_offered));
  endtask

  // Pulse seg_rst_n. A beat on offer stays on offer through the reset, and
  // the rest of the plan is dropped at release. The plan is not touched
  // earlier, because the offer block may pop it at the same negedge.
  task automatic segment_reset();
    @(negedge seg_clk);
    seg_rst_n = 0;
    ready_watch = 0;
    @(posedge seg_clk);
    @(posedge seg_clk);
    @(negedge seg_clk);
    seg.reset();
    core.time_known = 0;
    seg_live = 0;
    expect_that(in_ready === 1'b0, "in_ready low two edges after seg_rst_n falls");
    repeat (10) begin
      @(posedge seg_clk);
      if (in_ready !== 1'b0)
        fault("in_ready high during the segment reset");
    end
    @(negedge seg_clk);
    plan.delete();
    idle_left = 0;
    seg_rst_n = 1;
    seg_live = 1;
    wait_ready(1);
    ready_watch = 1;
  endtask

  task automatic run_core_reset();
    int evens[$];
    int odds[$];
    int q;
    longint unsigned unmatched_before;
    longint unsigned joined_before;

    write(REG_AGE_LIMIT_LO, 5_000_000);
    $display("core_reset: commands stored before the reset");
    for (int i = 0; i < 8; i++) begin
      q = 60 + 5 * i;
      fresh(2 * q);
      fresh(2 * q + 1);
      prime(2 * q);
      prime(2 * q + 1);
      for (int k = 0; k < 4; k++)
        void'(writer.command(src[2 * q], 16'(16'h2200 + 16 * i + k), 8'h02, 32'(i), 16'(k), 0));
      writer.pad(src[2 * q]);
      evens.push_back(2 * q);
      odds.push_back(2 * q + 1);
    end
    interleave(evens, 1, 4);
    drain();

    $display("core_reset: responses with no command stream in, then the reset");
    foreach (odds[i])
      for (int k = 0; k < 60; k++) begin
        void'(writer.other(src[odds[i]], 8'h07, rng.range(0, 60)));
        void'(writer.response(src[odds[i]], 16'(16'hDD00 + 64 * i + k), 16'd0, 32'(k)));
      end
    foreach (odds[i])
      writer.pad(src[odds[i]]);
    interleave(odds, 1, 4);
    repeat (300) @(posedge core_clk);
    chk.loose_drops = 1;
    seg.optional_window = 1;
    @(negedge core_clk);
    core_rst_n = 0;
    // records that move in the two edges before the reset acts go unseen, so
    // everything pending becomes optional
    core_watch = 0;
    // a segment register read waits in its queue across the reset
    read(REG_ID);
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    foreach (seg.items[i])
      seg.items[i].optional = 1;
    foreach (seg.items[i])
      if (seg.items[i].kind == ITEM_CONFIG)
        seg.items[i].answer.optional = 1;
    core.reset();
    chk.maybe_commands.delete();
    chk.pending_drop = 0;
    seg.drops_unresolved = 0;
    holding = 0;
    expect_that(out_valid === 1'b0, "out_valid low two edges after core_rst_n falls");
    core_watch = 1;
    repeat (12) begin
      @(posedge core_clk);
      if (out_valid !== 1'b0)
        fault("out_valid high during the core reset");
    end
    @(negedge core_clk);
    core_rst_n = 1;
    // out_ready stays high, so a record can move in the first cycle after release
    repeat (256 + 64) @(posedge core_clk);
    seg.optional_window = 0;
    wait_sent();
    drain(600);
    chk.loose_drops = 0;
    expect_that(chk.loose_drop_count > 0, $sformatf("records made during the reset were counted (%0d in DROP notices)",
                chk.loose_drop_count));
    expect_that(chk.loose_drop_count <= chk.optional_skipped,
                $sformatf("no more drops noticed (%0d) than records lost (%0d)", chk.loose_drop_count, chk.optional_skipped));

    $display("core_reset: the table was cleared, the commands from before get UNMATCHED");
    unmatched_before = chk.kinds[KIND_UNMATCHED];
    joined_before = chk.kinds[KIND_JOINED];
    foreach (odds[i]) begin
      for (int k = 0; k < 4; k++)
        void'(writer.response(src[odds[i]], 16'(16'h2200 + 16 * i + k), 16'd0, 32'(k)));
      writer.pad(src[odds[i]]);
    end
    interleave(odds, 1, 4);
    drain();
    expect_that(chk.kinds[KIND_UNMATCHED] == unmatched_before + 32 && chk.kinds[KIND_JOINED] == joined_before,
                "32 responses to commands from before the reset are UNMATCHED");
    foreach (evens[i]) begin
      void'(writer.command(src[evens[i]], 16'h3300, 8'h02, 32'd0, 16'd0, 0));
      writer.pad(src[evens[i]]);
      void'(writer.response(src[evens[i] + 1], 16'h3300, 16'd0, 32'd0));
      writer.pad(src[evens[i] + 1]);
    end
    interleave(evens, 1, 4);
    interleave(odds, 1, 4);
    drain();
    expect_that(chk.kinds[KIND_JOINED] == joined_before + 8, "new pairs join after the reset");
    read(REG_AGE_LIMIT_LO);
    read(REG_FIFO_DROP);
    read_counters();
  endtask

  // configuration channel: registers, traffic, a full FIFO, bad beats
  task automatic run_config();
    int evens[$];
    int odds[$];
    int q;
    beat_t b;

    $display("config: reset values and read-only registers");
    read(REG_SEG_CONTROL);
    read(REG_AGE_LIMIT_LO);
    read(REG_AGE_LIMIT_HI);
    read(REG_CORE_TIME_HI);
    read(8'h05);
    read(8'h20);
    read(8'h7F);
    read(8'h85);
    read(8'h9F);
    read(8'hFF);
    write(REG_ID, 32'h1234_5678);
    write(REG_BEATS, 32'd77);
    write(8'h30, 32'hFFFF_FFFF);
    write(REG_JOINED, 32'd5);
    read(REG_ID);
    read(REG_BEATS);
    read(8'h30);
    read(REG_JOINED);
    drain();

    $display("config: read-write registers");
    write(REG_SEG_CONTROL, 0);
    read(REG_SEG_CONTROL);
    write(REG_SEG_CONTROL, 1);
    read(REG_SEG_CONTROL);
    write(REG_AGE_LIMIT_LO, 32'h1234_5678);
    write(REG_AGE_LIMIT_HI, 32'hFFFF_FFFF);
    read(REG_AGE_LIMIT_LO);
    read(REG_AGE_LIMIT_HI);
    write(REG_AGE_LIMIT_HI, 0);
    write(REG_AGE_LIMIT_LO, 1_000_000);
    read(REG_AGE_LIMIT_HI);
    read(REG_AGE_LIMIT_LO);
    drain();

    $display("config: accesses between the beats of 8 connections");
    for (int i = 0; i < 8; i++) begin
      q = 70 + 9 * i;
      fresh(2 * q);
      fresh(2 * q + 1);
      prime(2 * q);
      prime(2 * q + 1);
      for (int k = 0; k < 8; k++) begin
        void'(writer.command(src[2 * q], 16'(16'h7000 + 16 * i + k), 8'h02, 32'(i), 16'(k), rng.range(0, 80)));
        void'(writer.response(src[2 * q + 1], 16'(16'h7000 + 16 * i + k), 16'd0, 32'(k)));
      end
      writer.pad(src[2 * q]);
      writer.pad(src[2 * q + 1]);
      evens.push_back(2 * q);
      odds.push_back(2 * q + 1);
    end
    while (queued_in(evens) > 0) begin
      foreach (evens[i])
        emit_run(evens[i], 2);
      read(REG_BEATS);
      read(REG_CAPSULES);
    end
    while (queued_in(odds) > 0) begin
      foreach (odds[i])
        emit_run(odds[i], 1);
      read(REG_JOINED);
      write(REG_AGE_LIMIT_LO, 1_000_000 + 32'(rng.below(1000)));
    end
    drain();
    expect_that(chk.kinds[KIND_JOINED] == 64, $sformatf("64 responses joined between the accesses (%0d)",
                chk.kinds[KIND_JOINED]));

    $display("config: bad beats and bad accesses");
    push(src[evens[0]].take(0));
    b = src[evens[1]].take(0);
    b.bytes = 6'd40;
    push(b);
    b.conn = 11'd1025;
    b.bytes = 6'd32;
    push(b);
    b.conn = 11'd2047;
    push(b);
    push(config_beat(8'h02, REG_ID, 16'h0001, 0, 7));
    push(config_beat(8'h03, REG_ID, 16'h0002, 0));
    push(config_beat(8'h00, REG_ID, 16'h0003, 0));
    b = config_beat(8'h02, REG_ID, 16'h0004, 0);
    b.bytes = 6'd0;
    push(b);
    drain();

    $display("config: the FIFO full, four accesses wait and a fifth is dropped");
    ready_mode = READY_LOW;
    foreach (odds[i]) begin
      for (int k = 0; k < 40; k++)
        void'(writer.response(src[odds[i]], 16'(16'hF000 + 64 * i + k), 16'd0, 32'(k)));
      writer.pad(src[odds[i]]);
    end
    interleave(odds, 4, 8);
    wait_sent();
    repeat (200) @(posedge seg_clk);
    read(REG_BEATS);
    read(REG_GAPS);
    read(REG_JOINED);
    read(REG_ID);
    wait_sent();
    repeat (50) @(posedge seg_clk);
    seg.queue_blocked = 1;
    config_queued++;
    push(config_beat(8'h02, REG_PARAMS, 16'hBAD0, 0));
    wait_sent();
    seg.queue_blocked = 0;
    repeat (200) @(posedge seg_clk);
    ready_mode = READY_ALWAYS;
    drain();

    // Four waiting accesses fill every entry of the answer queue, so each
    // entry carries a core read once.
    $display("config: the FIFO full, four core register reads wait");
    ready_mode = READY_LOW;
    foreach (odds[i]) begin
      for (int k = 0; k < 40; k++)
        void'(writer.response(src[odds[i]], 16'(16'hE000 + 64 * i + k), 16'd0, 32'(k)));
      writer.pad(src[odds[i]]);
    end
    interleave(odds, 4, 8);
    wait_sent();
    repeat (200) @(posedge seg_clk);
    read(REG_AGE_LIMIT_LO);
    read(REG_AGE_LIMIT_HI);
    read(REG_CAPSULES);
    read(REG_UNMATCHED);
    wait_sent();
    repeat (200) @(posedge seg_clk);
    ready_mode = READY_ALWAYS;
    drain();
    expect_that(chk.answers_seen > 0 && chk.drops > 0,
                $sformatf("answers came through a full FIFO (%0d records dropped)", chk.drops));
    read(REG_FIFO_DROP);
    read(REG_BAD_CONFIG);
    read(REG_CONN_RANGE);
    read(REG_BAD_BEAT);
    read_counters();
    time_jump();
  endtask

  // Two idle time records exactly 2^39 ns apart. The second is ahead as a
  // 48-bit time, so it moves the core time although bit 39 alone differs.
  // A 40-bit record time this far ahead would not move it.
  task automatic time_jump();
    int s;
    int h;
    beat_t b;
    bit [47:0] first;
    bit [47:0] later;
    longint unsigned timeouts;

    $display("config: a time record 2^39 ns ahead of the core time");
    s = 2 * 150;
    h = 2 * 152;
    fresh(s);
    fresh(s + 1);
    fresh(h);
    prime(s);
    prime(s + 1);
    writer.payload(src[h], 64);
    drain();
    timeouts = chk.kinds[KIND_TIMEOUT];

    // load the time base, and let one time record set the core time
    first = 48'(stamp_origin + 2 * seg_cycle + 1000);
    b = src[h].take(32);
    b.stamp = first;
    push(b, 0, 1);
    wait_sent();
    repeat (1500) @(posedge seg_clk);

    // the same idle wait after a beat 2^39 ns later sends a time 2^39 ns ahead
    later = first + 48'h80_0000_0000;
    b = src[h].take(32);
    b.stamp = later;
    push(b, 0, 1);
    wait_sent();
    repeat (1100) @(posedge seg_clk);
    stamp_origin += 64'h80_0000_0000;

    // a command after it, and the core time read once the command is stored
    void'(writer.command(src[s], 16'h5A5A, 8'h02, 32'd3, 16'd9, 0));
    writer.pad(src[s]);
    emit_all(s);
    drain();
    read(REG_CORE_TIME_HI);
    drain();
    expect_that(chk.last_record[255:252] == 4'(KIND_READBACK) && chk.last_record[31:0] == {16'd0, later[47:32]},
                $sformatf("CORE_TIME_HI after the jump reads 0x%04h (0x%04h expected)", chk.last_record[15:0],
                          later[47:32]));

    // join the command, so nothing is left stored
    void'(writer.response(src[s + 1], 16'h5A5A, 16'd0, 32'd1));
    writer.pad(src[s + 1]);
    emit_all(s + 1);
    drain();
    expect_that(chk.kinds[KIND_TIMEOUT] == timeouts, "no TIMEOUT of the command stored after the jump");
  endtask

  // egress: a receiver that waits for out_valid, then random back-pressure
  task automatic run_egress();
    int evens[$];
    int odds[$];
    int q;
    int kept_packed;
    int kept_spaced;

    for (int phase = 0; phase < 3; phase++) begin
      evens.delete();
      odds.delete();
      case (phase)
        0: begin
          ready_mode = READY_AFTER;
          $display("egress: out_ready rises only after out_valid");
        end
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = 30;
          $display("egress: out_ready high in 30%% of cycles");
        end
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 80;
          $display("egress: out_ready high in 80%% of cycles");
        end
      endcase
      for (int i = 0; i < 12; i++) begin
        q = 200 + 20 * phase + i;
        fresh(2 * q);
        fresh(2 * q + 1);
        prime(2 * q);
        prime(2 * q + 1);
        for (int k = 0; k < 10; k++)
          void'(writer.command(src[2 * q], 16'(16'h6000 + 256 * phase + 16 * i + k), 8'h02, 32'(i), 16'(k),
                               rng.range(0, 200)));
        writer.pad(src[2 * q]);
        evens.push_back(2 * q);
      end
      interleave(evens, 1, 4);
      foreach (evens[i]) begin
        for (int k = 0; k < 10; k++) begin
          void'(writer.other(src[evens[i] + 1], 8'h07, rng.range(0, 200)));
          void'(writer.response(src[evens[i] + 1], 16'(16'h6000 + 256 * phase + 16 * i + k), 16'd0, 32'(k)));
        end
        writer.pad(src[evens[i] + 1]);
        odds.push_back(evens[i] + 1);
      end
      interleave(odds, 1, 4);
      drain(300, 60000);
      $display("egress: %0d records so far", chk.outputs);
    end
    ready_mode = READY_ALWAYS;
    expect_that(chk.kinds[KIND_JOINED] == 360, $sformatf("360 responses joined (%0d)", chk.kinds[KIND_JOINED]));

    // The FIFO holds 64 entries whatever the spacing of its writes, so a
    // stalled output keeps as many records from a write in every cycle as
    // from a write in every other cycle.
    fifo_fill(261, 0, 16'hD000, kept_packed);
    fifo_fill(262, 1, 16'hD400, kept_spaced);
    expect_that(kept_packed == kept_spaced,
                $sformatf("a stalled output kept %0d records written back to back and %0d written apart",
                          kept_packed, kept_spaced));
    read_counters();

    $display("egress: a capture window in test mode moves one or two waiting records");
    ready_mode = READY_LOW;
    for (int k = 0; k < 4; k++)
      read(8'(REG_JOINED + k));
    wait_sent();
    repeat (300) @(posedge core_clk);
    capture_window();
    ready_mode = READY_ALWAYS;
    drain();
  endtask

  // With out_ready low, send one 28-byte response beat after another (or
  // with an idle cycle between them) until the core and the FIFO are full
  // and the rest is dropped. Each beat makes one record, so each FIFO entry
  // holds one.
  task automatic fifo_fill(int q, bit spaced, bit [15:0] cid, output int kept);
    int s;
    int total;
    longint unsigned unmatched;
    longint unsigned dropped;

    s = 2 * q + 1;
    total = 300;
    fresh(s);
    prime(s);
    drain();
    if (spaced)
      $display("egress: %0d responses into a stalled output, one idle cycle between beats", total);
    else
      $display("egress: %0d responses into a stalled output, back to back", total);
    ready_mode = READY_LOW;
    repeat (20) @(posedge core_clk);
    unmatched = chk.kinds[KIND_UNMATCHED];
    dropped = chk.drops;

    for (int i = 0; i < total; i++) begin
      void'(writer.response(src[s], cid + 16'(i), 16'd0, 32'(i)));
      emit(s, 28);
      if (spaced)
        pause(1);
    end
    wait_sent();
    repeat (200) @(posedge seg_clk);

    // release the output and let the drop notice follow
    ready_mode = READY_ALWAYS;
    drain();
    kept = int'(chk.kinds[KIND_UNMATCHED] - unmatched);
    expect_that(kept + int'(chk.drops - dropped) == total,
                $sformatf("%0d kept and %0d dropped of %0d responses", kept, chk.drops - dropped, total));
  endtask

  // Each OCC closes its gate when test_mode rises, and opens it for the
  // programmed one or two pulses 16 cycles after scan_en falls. The core's
  // only pulses then come from the window, and each moves one record.
  // scan_en never rises while the PLL clocks pass, since it opens the
  // functional clock gates, and shift_clk is held low.
  task automatic capture_window();
    logic [256:0] first_offer;
    int moves;
    expect_that(out_valid === 1'b1, "records wait at the output before the capture window");
    core_watch = 0;
    shift_hold = 1;
    wait (shift_clk === 1'b0);
    @(negedge core_clk);
    test_mode = 1;
    repeat (50) @(negedge core_clk);
    scan_en = 1;
    ready_mode = READY_ALWAYS;
    repeat (4) @(negedge core_clk);
    first_offer = {out_valid, out_data};
    capture_seen.delete();
    capture_seen.push_back(first_offer);
    capture_watch = 1;
    scan_en = 0;
    repeat (80) @(negedge core_clk);
    capture_watch = 0;
    ready_mode = READY_LOW;
    @(negedge core_clk);

    // count each change of the output as one record moved
    moves = capture_seen.size() - 1;
    for (int i = 0; i < moves; i++)
      chk.observe(capture_seen[i][255:0]);
    expect_that(moves == 1 || moves == 2, $sformatf("the capture window moved %0d of the waiting records (1 or 2)", moves));

    test_mode = 0;
    shift_hold = 0;
    repeat (4) @(negedge core_clk);
    holding = 0;
    last_output_cycle = core_cycle;
    core_watch = 1;
  endtask

  // in-sync headers among look-alike spans: every record, UNCHECKED at 0
  typedef struct {
    string label;
    int s;
    int offset;
    bit [15:0] sqhd;
    bit [15:0] cid;
    int cid_step;
    bit [15:0] status;
    bit steady;
  } lane_row_t;

  // SQHD n at PDU byte 16 reads as type n with HLEN 24 and the CID and
  // status as PLEN. The look-alike ends in a beat with two boundary spans
  // when n % 4 suits the offset of the run.
  lane_row_t lane_table[7] = '{
    '{"SQHD look-alikes at PDU byte 16, runs starting at offsets 0, 8, 16 and 24",
      401, 0, 16'h0000, 16'h0100, 1, 16'h0000, 0},
    '{"", 403, 8, 16'h0000, 16'h0100, 1, 16'h0000, 0},
    '{"", 405, 24, 16'h0000, 16'h0100, 1, 16'h0000, 0},
    '{"", 407, 16, 16'h0002, 16'h0200, 1, 16'h0000, 0},
    '{"SQHD look-alikes with HDGSTF, 28-byte spans", 409, 16, 16'h0103, 16'h0300, 1, 16'h0000, 0},
    '{"CID 0x0E05 and status 0xC918 read as a CapsuleResp header at PDU byte 20",
      411, 0, 16'h0000, 16'h0E05, 0, 16'hC918, 1},
    '{"", 413, 16, 16'h0000, 16'h0E05, 0, 16'hC918, 1}
  };

  // With settle set, each stream pauses after it has found sync; without it,
  // the run follows the found header back to back.
  task automatic run_lanes(bit settle);
    int cases;
    expect_that(seg.verifiers_known, $sformatf("PARAMS gives the number of verifiers (%0d)", seg.verifiers));
    log_watch = 1;

    // One call site for all the cases keeps the simulator's build small
    cases = 0;
    foreach (lane_table[i]) begin
      if (lane_table[i].label != "")
        $display("lanes: %s", lane_table[i].label);
      lane_case(lane_table[i].s, lane_table[i].offset, lane_table[i].sqhd, lane_table[i].cid,
                lane_table[i].cid_step, lane_table[i].status, lane_table[i].steady, settle);
      cases++;
    end

    expect_that(chk.kinds[KIND_DROP] == 0, $sformatf("no DROP notice (%0d)", chk.kinds[KIND_DROP]));
    expect_register(8'(REG_UNCHECKED), 0);
    expect_register(8'(REG_FIFO_DROP), 0);
    expect_register(8'(REG_SYNC_FOUND), cases);
    log_watch = 0;
    read_counters();
  endtask

  // A stream found in sync, then a back-to-back run of 16 responses of 24
  // bytes without digests, the first at the given offset of a beat. With
  // settle, the stream pauses for 40 cycles before the data PDU ahead of the
  // run; without it, every beat from the found header on follows the one
  // before. Each response must make its UNMATCHED record at the in_time of
  // the beat that completes its header.
  task automatic lane_case(int s, int offset, bit [15:0] sqhd, bit [15:0] cid, int cid_step, bit [15:0] status,
                           bit count_dw0, bit settle);
    localparam int COUNT = 16;
    bit [15:0] cids[COUNT];
    bit [31:0] dw0s[COUNT];
    int first_tag;
    int beat;
    int found;

    // sync at a found header, then eight more beats and, with settle, a pause
    fresh(s);
    prime(s);
    void'(writer.other(src[s], 8'h07, 256 - 28));
    emit_all(s);
    if (settle)
      pause(40);

    // a data PDU puts the first boundary of the run at the offset
    void'(writer.other(src[s], 8'h07, 32 + offset - 28));
    for (int n = 0; n < COUNT; n++) begin
      cids[n] = cid + 16'(cid_step * n);
      dw0s[n] = count_dw0 ? 32'(n) : 32'd0;
      void'(writer.completion(src[s], dw0s[n], 32'd0, sqhd + 16'(n), 16'd24, cids[n], status));
    end
    writer.pad(src[s]);

    // one beat per cycle, run beats tagged from run beat 0 on
    first_tag = next_tag;
    emit(s);
    beat = 0;
    while (src[s].queued() > 0) begin
      emit(s, 32, first_tag + beat);
      beat++;
    end
    next_tag += beat;
    $display("lanes: stream %0d, run at offset %0d, SQHD from 0x%04h, CID from 0x%04h, status 0x%04h, %0d beats",
             s, offset, sqhd, cid, status, beat);
    drain();

    found = 0;
    for (int n = 0; n < COUNT; n++) begin
      beat = (offset + 24 * n + 23) / 32;
      if (logged(pack_record(KIND_UNMATCHED, s, cids[n], 8'd0, dw0s[n], 16'd0, status, 40'd0, 48'd0, 40'd0)) >= 0)
        found++;
      expect_record(pack_record(KIND_UNMATCHED, s, cids[n], 8'd0, dw0s[n], 16'd0, status, 40'd0,
                                tag_stamp[first_tag + beat], 40'd0),
                    $sformatf("stream %0d: UNMATCHED of CID 0x%04h (SQHD 0x%04h) at the in_time of run beat %0d",
                              s, cids[n], sqhd + 16'(n), beat));
    end
    $display("lanes: stream %0d, %0d of %0d responses made their record", s, found, COUNT);
  endtask

  // Hunting streams with no history, each with 0 to 39 bytes of junk, then
  // back-to-back responses with HDGSTF, one beat per cycle. The hunt finds
  // one of the first two responses, and SQHD n at byte 16 of each reads as a
  // header of type n, so look-alikes end among the boundary spans of the
  // beats that follow. Every response must make its record at the in_time
  // of the beat that completes its span.
  task automatic run_lanes_hunt();
    localparam int COUNT = 24;
    localparam int OFFSETS = 40;
    int s;
    int first_tag;
    int beats;
    int found;
    int first;
    int ends;
    bit [15:0] cid;

    expect_that(seg.verifiers_known, $sformatf("PARAMS gives the number of verifiers (%0d)", seg.verifiers));
    log_watch = 1;
    for (int junk = 0; junk < OFFSETS; junk++) begin
      s = 301 + 2 * junk;
      fresh(s);
      writer.payload(src[s], junk);
      for (int n = 0; n < COUNT; n++)
        void'(writer.completion(src[s], 32'd0, 32'd0, 16'(n), 16'd24, 16'(16'h0300 + n), 16'd0, 1));
      writer.pad(src[s]);

      first_tag = next_tag;
      beats = 0;
      while (src[s].queued() > 0) begin
        emit(s, 32, first_tag + beats);
        beats++;
      end
      next_tag += beats;
      drain();

      // The hunt finds the last response that ends in the first beat where
      // one ends, and the one before it there makes no record
      first = (junk + 27) / 32 == (junk + 55) / 32 ? 1 : 0;
      found = 0;
      for (int n = 0; n < COUNT; n++) begin
        cid = 16'(16'h0300 + n);
        ends = junk + 28 * n + 27;
        if (logged(pack_record(KIND_UNMATCHED, s, cid, 8'd0, 32'd0, 16'd0, 16'd0, 40'd0, 48'd0, 40'd0)) >= 0)
          found++;
        if (n < first) begin
          expect_that(logged(pack_record(KIND_UNMATCHED, s, cid, 8'd0, 32'd0, 16'd0, 16'd0, 40'd0, 48'd0,
                                         40'd0)) < 0,
                      $sformatf("stream %0d, junk %0d: no record of CID 0x%04h ahead of the found header",
                                s, junk, cid));
          continue;
        end
        expect_record(pack_record(KIND_UNMATCHED, s, cid, 8'd0, 32'd0, 16'd0, 16'd0, 40'd0,
                                  tag_stamp[first_tag + ends / 32], 40'd0),
                      $sformatf("stream %0d, junk %0d: UNMATCHED of CID 0x%04h at the in_time of beat %0d",
                                s, junk, cid, ends / 32));
      end
      $display("lanes_hunt: stream %0d, %0d bytes of junk, %0d of %0d responses from the found one made their record",
               s, junk, found, COUNT - first);
    end

    expect_that(chk.kinds[KIND_DROP] == 0, $sformatf("no DROP notice (%0d)", chk.kinds[KIND_DROP]));
    expect_register(8'(REG_UNCHECKED), 0);
    expect_register(8'(REG_FIFO_DROP), 0);
    expect_register(8'(REG_SYNC_FOUND), OFFSETS);
    log_watch = 0;
    read_counters();
  endtask

  // a plausible span in a stream's bytes
  typedef struct {
    int start;
    int last;
    int plen;
    bit digest;
    bit good;
  } span_t;

  // Whether the PLEN of a plausible header among the 75 stream bytes before
  // a beat or in the beat reaches the start of a span
  function automatic bit linked(span_t spans[$], int index, int beat);
    foreach (spans[i])
      if (spans[i].start >= 32 * beat - 75 && spans[i].start + spans[i].plen == spans[index].start)
        return 1;
    return 0;
  endfunction

  // The model finds the last matching span of a hunt beat however many
  // lanes there are. Where the lanes leave a later span unchecked, the
  // beat's records are replaced with those of the lane rule and the model
  // counts the unchecked headers.
  function automatic void fix_hunt_lanes();
    fifo_item made[$];
    fifo_item it;
    bit same;
    bit exact;
    int s;
    s = lane_fix_stream;
    lane_fix_stream = -1;

    // take the beat's records off the end of the queue
    while (seg.items.size() > 0 && seg.items[$].kind == ITEM_RESP && seg.items[$].stream == s
           && seg.items[$].cycle == seg.cycle)
      made.push_front(seg.items.pop_back());

    same = made.size() == lane_fix_cids.size();
    foreach (made[i])
      if (same && made[i].cid != lane_fix_cids[i])
        same = 0;
    if (!same) begin
      lane_fixes++;
      exact = (made.size() > 0) ? made[0].exact : 1'b1;
      made.delete();
      foreach (lane_fix_cids[i]) begin
        it = new();
        it.kind = ITEM_RESP;
        it.serial = seg.serial++;
        it.cycle = seg.cycle;
        it.optional = seg.optional_window;
        it.stream = s;
        it.cid = lane_fix_cids[i];
        it.stamp = 48'(seg.time_ns());
        it.exact = exact;
        made.push_back(it);
      end
    end
    foreach (made[i])
      seg.items.push_back(made[i]);
    repeat (lane_fix_unchecked)
      seg.bump(REG_UNCHECKED);
  endfunction

  // Hunting streams with no history, each with 0 to 39 zero bytes and then
  // 24 back-to-back 28-byte responses with HDGSTF, SQID 24 and SQHD counting
  // up from 0x00FE to 0x0109. PDU bytes 16 to 43 read as a header with
  // HDGSTF when the SQHD is 0x0102, 0x0103, 0x0105, 0x0106, 0x0107 or 0x0109
  // (type and flags from the SQHD, HLEN from the SQID, PLEN from the CID and
  // status), and its digest, the next response's DW1, does not match.
  //
  // The hunt beat is the first in which a span with a digest ends. Its lanes
  // go to the plausible spans that end in it, those that an earlier header's
  // PLEN reaches first, each kind in order of start, and the hunt finds the
  // checked one that matches and starts last. A later response in that beat
  // makes its record if it has a lane, else it counts in UNCHECKED. Every
  // response in a later beat must make its record at the in_time of the beat
  // that completes its span.
  task automatic run_lanes_mismatch(int gap = 0);
    localparam int COUNT = 24;
    localparam int OFFSETS = 40;
    localparam int SQHD_VALUES = 12;
    localparam bit [15:0] FIRST_SQHD = 16'h00FE;
    int s;
    bit [15:0] sqhd;
    bit [15:0] cid;
    bit [31:0] isn;
    bit [7:0] image[$];
    header_t h;
    span_t span;
    span_t spans[$];
    int span_at[int];
    int completion_at[int];
    bit lane[int];
    int hunt;
    int found;
    int p;
    int k;
    bit expected[COUNT];
    int expected_beat[COUNT];
    int unchecked;
    int unchecked_total;
    int first_tag;
    int beats;
    int made;
    int wanted_count;
    int lost_after;
    int streams;
    int streams_lost;
    int responses_lost;
    int at;
    bit [255:0] wanted;
    string lost;
    string wrong;
    string finding;

    expect_that(seg.verifiers_known, $sformatf("PARAMS gives the number of verifiers (%0d)", seg.verifiers));
    log_watch = 1;

    // The model's records are optional here, so that a lost record is
    // reported once, by the checks below, and the run reaches its end.
    seg.optional_window = 1;
    streams = 0;
    streams_lost = 0;
    responses_lost = 0;
    unchecked_total = 0;
    for (int v = 0; v < SQHD_VALUES; v++) begin
      sqhd = FIRST_SQHD + 16'(v);
      for (int junk = 0; junk < OFFSETS; junk++) begin
        s = 2 * (OFFSETS * v + junk) + 1;

        // queue the zeros, the responses and a data PDU that ends a beat
        fresh(s);
        repeat (junk)
          src[s].bytes.push_back(8'h00);
        src[s].queued_total += longint'(junk);
        completion_at.delete();
        for (int n = 0; n < COUNT; n++) begin
          at = int'(writer.completion(src[s], 32'd0, 32'd0, sqhd + 16'(n), 16'd24, 16'(16'h1000 + n), 16'd0, 1));
          completion_at[at] = n;
        end
        writer.pad(src[s]);
        image = src[s].bytes;
        isn = src[s].seq;

        // list every plausible span in order of start
        spans.delete();
        span_at.delete();
        for (int b = 0; b + 8 <= image.size(); b++) begin
          for (int i = 0; i < 8; i++)
            h[i] = image[b + i];
          if (!plausible(h) || b + span_of(h) > image.size())
            continue;
          for (int i = 8; i < span_of(h); i++)
            h[i] = image[b + i];
          span.start = b;
          span.last = b + span_of(h) - 1;
          span.plen = int'({h[7], h[6], h[5], h[4]});
          span.digest = h[1][0];
          span.good = h[1][0] && digest_ok(h);
          span_at[b] = spans.size();
          spans.push_back(span);
        end

        // find the hunt beat, its lanes and the header it finds
        hunt = -1;
        foreach (spans[i])
          if (spans[i].digest && (hunt < 0 || spans[i].last / 32 < hunt))
            hunt = spans[i].last / 32;
        lane.delete();
        found = -1;
        for (int pass = 0; pass < 2; pass++)
          foreach (spans[i])
            if (spans[i].last / 32 == hunt && linked(spans, i, hunt) == (pass == 0) &&
                lane.num() < seg.verifiers)
              lane[i] = 1;
        foreach (spans[i])
          if (lane.exists(i) && spans[i].good)
            found = i;
        if (found < 0) begin
          fault($sformatf("stream %0d: no lane of the hunt beat matches, which this run does not cover", s));
          continue;
        end

        // follow the boundaries from the found header on
        expected = '{default: 0};
        unchecked = 0;
        p = spans[found].start;
        while (p < image.size()) begin
          if (!span_at.exists(p) || (spans[span_at[p]].digest && !spans[span_at[p]].good)) begin
            fault($sformatf("stream %0d: the boundary at byte %0d is not a good header, which this run does not cover",
                            s, p));
            break;
          end
          k = span_at[p];
          if (spans[k].last / 32 == hunt && !lane.exists(k)) begin
            unchecked++;
          end else if (completion_at.exists(p)) begin
            expected[completion_at[p]] = 1;
            expected_beat[completion_at[p]] = spans[k].last / 32;
          end
          p += spans[k].plen;
        end

        // give the model the hunt beat's records as the lanes make them
        lane_fix_cids.delete();
        for (int n = 0; n < COUNT; n++)
          if (expected[n] && expected_beat[n] == hunt)
            lane_fix_cids.push_back(16'(16'h1000 + n));
        lane_fix_unchecked = unchecked;
        lane_fix_seq = isn + 32'(32 * hunt);
        lane_fix_stream = s;

        // send one beat per cycle, or with gap idle cycles between beats
        first_tag = next_tag;
        beats = 0;
        while (src[s].queued() > 0) begin
          emit(s, 32, first_tag + beats);
          beats++;
          if (src[s].queued() > 0)
            pause(gap);
        end
        next_tag += beats;
        drain();
        if (lane_fix_stream == s) begin
          fault($sformatf("stream %0d: the hunt beat was not taken", s));
          lane_fix_stream = -1;
        end

        // compare the records with the expectation
        made = 0;
        wanted_count = 0;
        lost_after = 0;
        lost = "";
        wrong = "";
        for (int n = 0; n < COUNT; n++) begin
          cid = 16'(16'h1000 + n);
          at = logged(pack_record(KIND_UNMATCHED, s, cid, 8'd0, 32'd0, 16'd0, 16'd0, 40'd0, 48'd0, 40'd0));
          if (!expected[n]) begin
            if (at >= 0)
              wrong = {wrong, $sformatf(" 0x%04h (none expected)", cid)};
            continue;
          end
          wanted_count++;
          wanted = pack_record(KIND_UNMATCHED, s, cid, 8'd0, 32'd0, 16'd0, 16'd0, 40'd0,
                               tag_stamp[first_tag + expected_beat[n]], 40'd0);
          if (at < 0) begin
            lost = {lost, $sformatf(" 0x%04h", cid)};
            if (expected_beat[n] > hunt)
              lost_after++;
          end else if (record_log[at] != wanted) begin
            wrong = {wrong, $sformatf(" 0x%04h (time 0x%012h, 0x%012h expected)", cid, record_log[at][113:66],
                                      wanted[113:66])};
          end else begin
            made++;
          end
        end

        streams++;
        unchecked_total += unchecked;
        if (lost_after > 0)
          streams_lost++;
        responses_lost += lost_after;
        if (completion_at.exists(spans[found].start))
          finding = $sformatf("CID 0x%04h", 16'(16'h1000 + completion_at[spans[found].start]));
        else
          finding = $sformatf("the span at byte %0d", spans[found].start);
        $display("lanes_mismatch: stream %0d, SQHD from 0x%04h, %0d bytes of junk, the hunt finds %s in beat %0d, %0d unchecked, %0d of %0d responses made their record%s",
                 s, sqhd, junk, finding, hunt, unchecked, made, wanted_count, (lost == "") ? "" : {", lost CID", lost});
        expect_that(lost == "" && wrong == "",
                    $sformatf("stream %0d, SQHD from 0x%04h, junk %0d: every expected record at its time%s%s", s, sqhd,
                              junk, (lost == "") ? "" : {", lost CID", lost}, (wrong == "") ? "" : {", wrong CID", wrong}));
      end
    end
    seg.optional_window = 0;

    // report the totals and check the counters
    $display("lanes_mismatch: %0d of %0d streams lost %0d responses after the hunt beat, %0d unchecked in hunt beats, %0d hunt beats with the model's records replaced",
             streams_lost, streams, responses_lost, unchecked_total, lane_fixes);
    expect_that(streams_lost == 0, "no stream lost a response after the hunt beat");
    expect_that(chk.kinds[KIND_DROP] == 0, $sformatf("no DROP notice (%0d)", chk.kinds[KIND_DROP]));
    expect_register(8'(REG_UNCHECKED), 32'(unchecked_total));
    expect_register(8'(REG_FIFO_DROP), 0);
    expect_register(8'(REG_SYNC_FOUND), 32'(streams));

    // expect no digest error, since no look-alike is at a boundary
    expect_register(8'(REG_DIGEST_ERR), 0);
    log_watch = 0;
    read_counters();
  endtask

  // what a case requires of a completion's record
  localparam int NEED_NONE = 0;
  localparam int NEED_MAY  = 1;
  localparam int NEED_MUST = 2;

  // The model's records of a beat of the loose stream are replaced with an
  // optional record of each completion that the beat completes, so that the
  // checker takes whichever the block makes and the run's own checks decide.
  function automatic void loosen_records();
    fifo_item made[$];
    fifo_item it;
    cid_list_t cids;
    bit exact;
    int s;
    s = loose_stream;

    // take the beat's records off the end of the queue
    while (seg.items.size() > 0 && seg.items[$].kind == ITEM_RESP && seg.items[$].stream == s
           && seg.items[$].cycle == seg.cycle)
      made.push_front(seg.items.pop_back());
    exact = (made.size() > 0) ? made[0].exact : 1'b1;

    // add one optional record per completion
    if (loose_cids.exists(offered.seq))
      cids = loose_cids[offered.seq];
    foreach (cids[i]) begin
      it = new();
      it.kind = ITEM_RESP;
      it.serial = seg.serial++;
      it.cycle = seg.cycle;
      it.optional = 1;
      it.stream = s;
      it.cid = cids[i];
      it.stamp = 48'(seg.time_ns());
      it.exact = exact;
      seg.items.push_back(it);
    end

    // The model lets UNCHECKED count any of them, since the run reads the
    // counter itself after each case.
    repeat (cids.size())
      seg.bump(REG_UNCHECKED, 0);
  endfunction

  // overwrite the PLEN of the header at byte p with 0x00100000, keeping its digest
  function automatic void break_plen(int s, int p);
    for (int i = 0; i < 4; i++)
      src[s].bytes[p + 4 + i] = 8'(32'h0010_0000 >> (8 * i));
  endfunction

  // A C2HData PDU that the hunt finds in the stream's first beat and that
  // ends offset bytes into its third beat, then 28-byte completions with
  // CID 0x1000 + n and the given SQHD. The one at corrupt gets PLEN
  // 0x00100000 after its digest. Gives each completion's first byte.
  function automatic void queue_in_sync(int s, int offset, bit [15:0] sqhd[$], int corrupt, ref int start[$]);
    longint unsigned at;
    fresh(s);
    void'(writer.other(src[s], 8'h07, 36 + offset));
    start.delete();
    foreach (sqhd[n]) begin
      at = writer.completion(src[s], 32'd0, 32'd0, sqhd[n], 16'd24, 16'(16'h1000 + n), 16'd0, 1);
      start.push_back(int'(at));
    end
    writer.pad(src[s]);
    if (corrupt >= 0)
      break_plen(s, start[corrupt]);
  endfunction

  // completions on a stream with no history, whose capture starts cut bytes
  // into the first one
  function automatic void queue_cut(int s, int cut, bit [15:0] sqhd[$], ref int start[$]);
    longint unsigned at;
    fresh(s);
    start.delete();
    foreach (sqhd[n]) begin
      at = writer.completion(src[s], 32'd0, 32'd0, sqhd[n], 16'd24, 16'(16'h1000 + n), 16'd0, 1);
      start.push_back(int'(at) - cut);
    end
    src[s].skip(cut);
    writer.pad(src[s]);
  endfunction

  // Completions before the broken one must make their records. The hunt
  // gives its lanes to the plausible spans that end in a beat and start in
  // the stream's 75 bytes before it or in it, those that an earlier
  // header's PLEN reaches first, each kind in order of start, and finds the
  // lane that matches and starts last at or after hunt_from. A completion
  // that ends before that beat, or in it ahead of the found one, may make
  // its record or not, and so may a later one there that gets no lane,
  // which then counts in UNCHECKED. Every other completion must make its
  // record.
  function automatic void plan_needs(bit [7:0] image[$], int start[$], int corrupt, int hunt_from, ref int need[$],
                                     output int found, output int hunt, output int unchecked);
    header_t h;
    span_t span;
    span_t spans[$];
    bit lane[int];
    int lanes;
    int ends;

    // list the plausible spans in order of start
    for (int b = 0; b + 8 <= image.size(); b++) begin
      for (int i = 0; i < 8; i++)
        h[i] = image[b + i];
      if (!plausible(h) || b + span_of(h) > image.size())
        continue;
      for (int i = 8; i < span_of(h); i++)
        h[i] = image[b + i];
      span.start = b;
      span.last = b + span_of(h) - 1;
      span.plen = int'({h[7], h[6], h[5], h[4]});
      span.digest = h[1][0];
      span.good = h[1][0] && digest_ok(h);
      spans.push_back(span);
    end

    // find the first beat where a lane matches
    found = -1;
    hunt = -1;
    for (int beat = hunt_from / 32; beat * 32 < image.size() && hunt < 0; beat++) begin
      lane.delete();
      lanes = 0;
      for (int pass = 0; pass < 2; pass++)
        foreach (spans[i])
          if (spans[i].last / 32 == beat && spans[i].start >= 32 * beat - 75 &&
              linked(spans, i, beat) == (pass == 0) && lanes < seg.verifiers) begin
            lane[spans[i].start] = 1;
            lanes++;
          end
      foreach (spans[i])
        if (lane.exists(spans[i].start) && spans[i].good && spans[i].start >= hunt_from) begin
          found = spans[i].start;
          hunt = beat;
        end
    end

    // give each completion its need
    unchecked = 0;
    need.delete();
    foreach (start[n]) begin
      ends = (start[n] + 27) / 32;
      if (start[n] < 0 || n == corrupt) begin
        need.push_back(NEED_NONE);
      end else if (n < corrupt || ends > hunt || start[n] == found) begin
        need.push_back(NEED_MUST);
      end else if (ends < hunt || start[n] < found) begin
        need.push_back(NEED_MAY);
      end else if (lane.exists(start[n])) begin
        need.push_back(NEED_MUST);
      end else begin
        need.push_back(NEED_MAY);
        unchecked++;
      end
    end
  endfunction

  // Send a case's bytes one beat per cycle, then compare the records of its
  // completions with their needs. Gives the number of required records lost.
  task automatic play_case(string run, int s, string what, int start[$], int need[$], output int lost);
    bit [15:0] cids[$];
    foreach (start[n])
      cids.push_back(16'(16'h1000 + n));
    play_listed(run, s, what, start, cids, need, lost);
  endtask

  // play_case with the CID of each completion given. The lost completions
  // and the headers that UNCHECKED counted are left in case_lost and
  // case_unchecked.
  task automatic play_listed(string run, int s, string what, int start[$], bit [15:0] cids[$], int need[$],
                             output int lost);
    bit [31:0] isn;
    bit [31:0] key;
    bit [15:0] cid;
    bit [255:0] wanted;
    bit [255:0] answer;
    int first_tag;
    int beats;
    int at;
    int unchecked;
    int made;
    int required;
    int optional;
    int optional_made;
    string lost_text;
    string wrong;

    // list the completions that each beat completes
    isn = src[s].seq;
    loose_cids.delete();
    foreach (start[n])
      if (need[n] != NEED_NONE) begin
        key = isn + 32'(32 * ((start[n] + 27) / 32));
        loose_cids[key].push_back(cids[n]);
      end
    loose_stream = s;
    record_log.delete();

    // send every beat back to back
    first_tag = next_tag;
    beats = 0;
    while (src[s].queued() > 0) begin
      emit(s, 32, first_tag + beats);
      beats++;
    end
    next_tag += beats;
    drain();
    loose_stream = -1;

    // read how many headers of the case UNCHECKED counted
    read(8'(REG_UNCHECKED));
    drain(40);
    answer = chk.last_record;
    unchecked = 0;
    if (answer[255:252] != 4'(KIND_READBACK) || answer[239:232] != 8'(REG_UNCHECKED)) begin
      fault($sformatf("stream %0d: UNCHECKED not answered last", s));
    end else begin
      unchecked = int'(answer[31:0]) - unchecked_seen;
      unchecked_seen = int'(answer[31:0]);
    end
    case_unchecked = unchecked;

    // compare the records with the needs
    lost = 0;
    made = 0;
    required = 0;
    optional = 0;
    optional_made = 0;
    lost_text = "";
    wrong = "";
    case_lost.delete();
    foreach (start[n]) begin
      cid = cids[n];
      at = logged(pack_record(KIND_UNMATCHED, s, cid, 8'd0, 32'd0, 16'd0, 16'd0, 40'd0, 48'd0, 40'd0));
      if (need[n] == NEED_NONE) begin
        if (at >= 0)
          wrong = {wrong, $sformatf(" 0x%04h (none expected)", cid)};
        continue;
      end
      if (need[n] == NEED_MUST)
        required++;
      else
        optional++;
      wanted = pack_record(KIND_UNMATCHED, s, cid, 8'd0, 32'd0, 16'd0, 16'd0, 40'd0,
                           tag_stamp[first_tag + (start[n] + 27) / 32], 40'd0);
      if (at < 0) begin
        if (need[n] == NEED_MUST) begin
          lost++;
          case_lost.push_back(n);
          lost_text = {lost_text, $sformatf(" 0x%04h", cid)};
        end
      end else if (record_log[at] != wanted) begin
        wrong = {wrong, $sformatf(" 0x%04h (time 0x%012h, 0x%012h expected)", cid, record_log[at][113:66],
                                  wanted[113:66])};
      end else if (need[n] == NEED_MUST) begin
        made++;
      end else begin
        optional_made++;
      end
    end
    $display("%s: stream %0d, %s, %0d of %0d required and %0d of %0d optional records made, %0d unchecked%s", run, s,
             what, made, required, optional_made, optional, unchecked, (lost_text == "") ? "" : {", lost CID", lost_text});

    // Lost records fail the run once, in its totals, so that a broken block
    // still reaches them.
    if (wrong != "")
      fault($sformatf("stream %0d: wrong CID%s", s, wrong));
  endtask

  // a stream in sync whose completion corrupt fails its digest check
  task automatic broken_case(string run, int s, int offset, bit [15:0] sqhd[$], int corrupt, output int lost);
    int start[$];
    int need[$];
    int loss;
    queue_in_sync(s, offset, sqhd, corrupt, start);
    loss = (start[corrupt] + 27) / 32;

    // number the beats from the one that holds completion 0
    planned_case(run, s, $sformatf("%0d bytes before completion 0, SQHD from 0x%04h, completion %0d fails in beat %0d",
                                   offset, sqhd[0], corrupt, loss - 2),
                 start, corrupt, 32 * (loss + 1), 2, lost);
  endtask

  // a stream with no history whose capture starts inside completion 0
  task automatic cut_case(string run, int s, int cut, bit [15:0] sqhd[$], output int lost);
    int start[$];
    queue_cut(s, cut, sqhd, start);
    planned_case(run, s, $sformatf("no history, capture from byte %0d of completion 0, SQHD from 0x%04h", cut, sqhd[0]),
                 start, -1, 0, 0, lost);
  endtask

  // plan the needs of a queued case, then play it
  task automatic planned_case(string run, int s, string what, int start[$], int corrupt, int hunt_from, int first_beat,
                              output int lost);
    bit [7:0] image[$];
    int need[$];
    int found;
    int hunt;
    int unchecked;
    int finding;
    image = src[s].bytes;
    plan_needs(image, start, corrupt, hunt_from, need, found, hunt, unchecked);
    finding = -1;
    foreach (start[n])
      if (start[n] == found)
        finding = n;
    if (finding < 0) begin
      fault($sformatf("stream %0d: the hunt finds no completion, which this run does not cover", s));
      lost = 0;
      return;
    end
    unchecked_allowed += unchecked;
    last_finding = finding;
    play_case(run, s, $sformatf("%s, the hunt finds completion %0d in beat %0d, %0d may go unchecked", what, finding,
                                hunt - first_beat, unchecked),
              start, need, lost);
  endtask

  // next odd stream of a sweep, past those of the base cases
  function automatic int next_odd(int s);
    s += 2;
    while (s == 301 || s == 303)
      s += 2;
    return s;
  endfunction

  // Streams in sync at a beat start, then 12 completions back to back. One
  // completion gets PLEN 0x00100000 after its digest was computed, so its
  // digest check fails and the stream hunts from the next beat. The hunt
  // finds the completion that plan_needs gives, and from there on every
  // record must appear.
  task automatic run_lanes_digest_error();
    localparam int COUNT = 12;
    localparam int OFFSETS = 28;
    localparam int SQHD_VALUES = 12;
    localparam bit [15:0] FIRST_SQHD = 16'h00FE;
    bit [15:0] sqhd[$];
    int s;
    int lost;
    int base_lost;
    int streams;
    int streams_lost;
    int responses_lost;

    expect_that(seg.verifiers_known, $sformatf("PARAMS gives the number of verifiers (%0d)", seg.verifiers));
    log_watch = 1;

    // The model's records are optional, so that a lost record is reported
    // once, by the run's own checks, and the run reaches its end.
    seg.optional_window = 1;

    // base case: completion 5 fails, completion 7 lies wholly in beat 6
    for (int n = 0; n < COUNT; n++)
      sqhd.push_back((n == 6) ? 16'h0102 : 16'(16'h0110 + n));
    broken_case("lanes_digest_error", 301, 0, sqhd, 5, base_lost);
    expect_that(last_finding == 7, $sformatf("the hunt finds completion 7 in the base case (%0d)", last_finding));
    expect_register(8'(REG_DIGEST_ERR), 1);
    expect_register(8'(REG_SYNC_FOUND), 2);
    expect_register(8'(REG_UNCHECKED), 32'(unchecked_allowed));

    // sweep the offset, the failing completion and the SQHD
    streams = 1;
    streams_lost = (base_lost > 0) ? 1 : 0;
    responses_lost = base_lost;
    s = -1;
    for (int v = 0; v < SQHD_VALUES; v++)
      for (int offset = 0; offset < OFFSETS; offset++) begin
        s = next_odd(s);
        sqhd.delete();
        for (int n = 0; n < COUNT; n++)
          sqhd.push_back(FIRST_SQHD + 16'(v + n));
        broken_case("lanes_digest_error", s, offset, sqhd, 3 + (offset + 2 * v) % 5, lost);
        streams++;
        if (lost > 0)
          streams_lost++;
        responses_lost += lost;
      end
    seg.optional_window = 0;

    // report the totals and check the counters
    $display("lanes_digest_error: %0d of %0d streams lost %0d required responses (base case %0d), %0d headers unchecked (%0d allowed)",
             streams_lost, streams, responses_lost, base_lost, unchecked_seen, unchecked_allowed);
    expect_that(streams_lost == 0, $sformatf("no stream lost a required response (%0d of %0d lost %0d)",
                                             streams_lost, streams, responses_lost));
    expect_that(chk.kinds[KIND_DROP] == 0, $sformatf("no DROP notice (%0d)", chk.kinds[KIND_DROP]));
    expect_register(8'(REG_FIFO_DROP), 0);
    expect_register(8'(REG_UNCHECKED), 32'(unchecked_allowed));
    expect_register(8'(REG_DIGEST_ERR), 32'(streams));
    expect_register(8'(REG_SYNC_FOUND), 32'(2 * streams));
    log_watch = 0;
    read_counters();
  endtask

  // Streams that find sync after a hunt checked a mismatching digest. In
  // input A a stream in sync fails the digest check of completion 1 and the
  // hunt finds completion 3. In input B a stream with no history starts
  // 12 bytes into completion 0, whose look-alike header fails its check in
  // beat 0, and the hunt finds completion 1. From the header that the hunt
  // finds on, no completion may lose its record.
  task automatic run_lanes_resync();
    localparam int COUNT = 24;
    localparam int CUTS = 27;
    localparam int BREAKS = 6;
    localparam int SQHD_VALUES = 12;
    localparam bit [15:0] FIRST_SQHD = 16'h00FE;
    bit [15:0] sqhd[$];
    int s;
    int lost;
    int lost_a;
    int lost_b;
    int broken_streams_lost;
    int broken_lost;
    int broken_streams;
    int cut_streams_lost;
    int cut_lost;
    int cut_streams;

    expect_that(seg.verifiers_known, $sformatf("PARAMS gives the number of verifiers (%0d)", seg.verifiers));
    log_watch = 1;
    seg.optional_window = 1;

    // input A: completion 1 fails, the hunt finds completion 3 in beat 3
    for (int n = 0; n < COUNT; n++)
      sqhd.push_back(16'(16'h0100 + n));
    broken_case("lanes_resync", 301, 0, sqhd, 1, lost_a);
    expect_that(last_finding == 3, $sformatf("the hunt finds completion 3 in input A (%0d)", last_finding));
    expect_register(8'(REG_DIGEST_ERR), 1);
    expect_register(8'(REG_SYNC_FOUND), 2);
    expect_register(8'(REG_UNCHECKED), 32'(unchecked_allowed));

    // input B: capture from byte 12 of completion 0
    sqhd.delete();
    for (int n = 0; n <= COUNT; n++)
      sqhd.push_back(16'(16'h0102 + n));
    cut_case("lanes_resync", 303, 12, sqhd, lost_b);
    expect_that(last_finding == 1, $sformatf("the hunt finds completion 1 in input B (%0d)", last_finding));
    expect_register(8'(REG_DIGEST_ERR), 1);
    expect_register(8'(REG_SYNC_FOUND), 3);
    expect_register(8'(REG_UNCHECKED), 32'(unchecked_allowed));

    // sweep inputs of kind B over the SQHD and the capture start
    cut_streams_lost = 0;
    cut_lost = 0;
    cut_streams = 0;
    s = -1;
    for (int v = 0; v < SQHD_VALUES; v++)
      for (int c = 1; c <= CUTS; c++) begin
        s = next_odd(s);
        sqhd.delete();
        for (int n = 0; n <= COUNT; n++)
          sqhd.push_back(FIRST_SQHD + 16'(v + n));
        cut_case("lanes_resync", s, c, sqhd, lost);
        cut_streams++;
        if (lost > 0)
          cut_streams_lost++;
        cut_lost += lost;
      end

    // sweep inputs of kind A over the failing completion and the SQHD
    broken_streams_lost = 0;
    broken_lost = 0;
    broken_streams = 0;
    for (int v = 0; v < SQHD_VALUES; v++)
      for (int k = 1; k <= BREAKS; k++) begin
        s = next_odd(s);
        sqhd.delete();
        for (int n = 0; n < COUNT; n++)
          sqhd.push_back(FIRST_SQHD + 16'(v + n));
        broken_case("lanes_resync", s, 0, sqhd, k, lost);
        broken_streams++;
        if (lost > 0)
          broken_streams_lost++;
        broken_lost += lost;
      end
    seg.optional_window = 0;

    // report the totals and check the counters
    $display("lanes_resync: input A lost %0d, input B lost %0d, kind A %0d of %0d streams lost %0d, kind B %0d of %0d streams lost %0d, %0d headers unchecked (%0d allowed)",
             lost_a, lost_b, broken_streams_lost, broken_streams, broken_lost, cut_streams_lost, cut_streams, cut_lost,
             unchecked_seen, unchecked_allowed);
    expect_that(lost_a + lost_b + broken_streams_lost + cut_streams_lost == 0,
                $sformatf("no stream lost a required response (inputs A and B %0d and %0d, kinds A and B %0d and %0d)",
                          lost_a, lost_b, broken_lost, cut_lost));
    expect_that(chk.kinds[KIND_DROP] == 0, $sformatf("no DROP notice (%0d)", chk.kinds[KIND_DROP]));
    expect_register(8'(REG_FIFO_DROP), 0);
    expect_register(8'(REG_UNCHECKED), 32'(unchecked_allowed));
    expect_register(8'(REG_DIGEST_ERR), 32'(broken_streams + 1));
    expect_register(8'(REG_SYNC_FOUND), 32'(2 * (broken_streams + 1) + cut_streams + 1));
    log_watch = 0;
    read_counters();
  endtask

  // A stream in sync at byte 0 of beat 0. The hunt finds a C2HData PDU with
  // HDGSTF and 20 bytes of payload in the stream's first beat, and a beat of
  // 16 bytes ends it. Lead zero bytes added to its payload open beat 0.
  function automatic void lead_in(int s, int lead);
    fresh(s);
    void'(writer.other(src[s], 8'h07, 20 + lead));
    for (int i = 28; i < 48 + lead; i++)
      src[s].bytes[i] = 8'h00;
    emit(s, 32);
    emit(s, 16);
  endfunction

  // The needs that the guarantee gives. The first kept completions are in
  // sync and the broken one makes no record. From the first completion that
  // starts at or after hunt_from, the hunt finds the last one that ends in
  // its beat, and that one and all later ones must make their records. Those
  // in between may or may not. Gives the found completion, or -1.
  function automatic int guarantee_needs(int start[$], int kept, int broken, int hunt_from, ref int need[$]);
    int first;
    int found;
    first = -1;
    foreach (start[n])
      if (first < 0 && start[n] >= hunt_from)
        first = n;
    found = first;
    foreach (start[n])
      if (first >= 0 && n > first && (start[n] + 27) / 32 == (start[first] + 27) / 32)
        found = n;
    need.delete();
    foreach (start[n])
      if (start[n] < 0 || n == broken)
        need.push_back(NEED_NONE);
      else if (n < kept || (found >= 0 && n >= found))
        need.push_back(NEED_MUST);
      else
        need.push_back(NEED_MAY);
    return found;
  endfunction

  // first byte of a queued span with HDGSTF and a matching digest that is not
  // a completion's header, up to the last completion, or -1
  function automatic int stray_match(int s, int start[$]);
    bit [7:0] image[$];
    bit header_at[int];
    header_t h;
    image = src[s].bytes;
    foreach (start[n])
      header_at[start[n]] = 1;
    for (int b = 0; b + 8 <= image.size() && b <= start[$]; b++) begin
      if (header_at.exists(b))
        continue;
      for (int i = 0; i < 8; i++)
        h[i] = image[b + i];
      if (!plausible(h) || !h[1][0] || b + span_of(h) > image.size())
        continue;
      for (int i = 8; i < span_of(h); i++)
        h[i] = image[b + i];
      if (digest_ok(h))
        return b;
    end
    return -1;
  endfunction

  // Play a queued case against the guarantee's needs. Lost records and
  // unchecked headers fail the case, and where loud is set, each failed case
  // is a mismatch.
  task automatic judge_case(string run, int s, string what, int start[$], bit [15:0] cids[$], int kept, int broken,
                            int hunt_from, bit loud, output bit failed);
    int need[$];
    int found;
    int stray;
    int lost;
    string text;
    failed = 0;
    found = guarantee_needs(start, kept, broken, hunt_from, need);
    stray = stray_match(s, start);
    if (found < 0 || stray >= 0) begin
      fault($sformatf("%s: stream %0d, %s: %s, which this run does not cover", run, s, what,
                      (found < 0) ? "no completion starts in the hunt"
                                  : $sformatf("a span at byte %0d has a matching digest", stray)));
      return;
    end
    last_finding = found;
    play_listed(run, s, $sformatf("%s, the hunt must find completion %0d (CID 0x%04h) in beat %0d", what, found,
                                  cids[found], (start[found] + 27) / 32),
                start, cids, need, lost);

    // name each lost record with its beat
    text = "";
    foreach (case_lost[i])
      text = {text, $sformatf(", completion %0d (CID 0x%04h) made no record in beat %0d", case_lost[i],
                              cids[case_lost[i]], (start[case_lost[i]] + 27) / 32)};
    if (case_unchecked != 0)
      text = {text, $sformatf(", UNCHECKED counted %0d (0 allowed)", case_unchecked)};
    failed = text != "";
    if (failed && loud)
      fault($sformatf("%s: stream %0d%s", run, s, text));
    else if (failed)
      $display("%s: stream %0d%s", run, s, text);
  endtask

  // Completions 0 to 15 in sync from beat 0 after lead bytes, with CID
  // 0x1000 + n and SQHD 0x0110 + n. The carrier has SQHD 0x0104 and SQID 72,
  // so its bytes from 16 on read as a 76-byte CapsuleCmd header with HDGSTF.
  // The broken one has SQHD 0x0100 plus the short type, a 28-byte
  // look-alike, and PLEN 0x00100000 after its digest, so its check fails in
  // sync.
  task automatic tail_case(int s, int lead, int carrier, int broken, bit [7:0] short_type, string label, bit loud,
                           output bit failed);
    localparam int COUNT = 16;
    int start[$];
    bit [15:0] cids[$];
    bit [15:0] sqhd;
    bit [15:0] sqid;
    lead_in(s, lead);
    for (int n = 0; n < COUNT; n++) begin
      sqhd = 16'(16'h0110 + n);
      sqid = 16'd24;
      if (n == carrier) begin
        sqhd = 16'h0104;
        sqid = 16'd72;
      end
      if (n == broken)
        sqhd = {8'h01, short_type};
      cids.push_back(16'(16'h1000 + n));
      start.push_back(int'(writer.completion(src[s], 32'd0, 32'd0, sqhd, sqid, cids[n], 16'd0, 1)) - 48);
    end
    writer.pad(src[s]);
    break_plen(s, start[broken]);
    judge_case("lanes_hunt_tail", s,
               $sformatf("%s%0d lead bytes, CapsuleCmd look-alike in completion %0d, type 0x%02h look-alike in completion %0d, which fails in beat %0d",
                         label, lead, carrier, short_type, broken, (start[broken] + 27) / 32),
               start, cids, broken, broken, 32 * ((start[broken] + 27) / 32 + 1), loud, failed);
  endtask

  // Completions 0 to ahead - 1 in sync after lead bytes, then a C2HData PDU
  // with HDGSTF and size bytes of payload whose PLEN becomes 0x00100000 after
  // its digest, then ten completions. At byte at of the payload, zero
  // elsewhere, the bytes t 01 18 00 t 01 18 00 00 01 00 00 read as two
  // headers of type t with HDGSTF. The lead puts the data PDU's end at the
  // end of a beat. Payloads of up to 31 bytes keep the look-alikes ahead of
  // the hunt, which starts in the next beat after the data PDU's header.
  task automatic payload_case(int s, int ahead, int size, int at, bit [7:0] look_type, string label, bit loud,
                              output bit failed);
    int start[$];
    bit [15:0] cids[$];
    bit [7:0] pattern[12];
    int lead;
    int data;
    lead = (32 - (28 * ahead + 28 + size) % 32) % 32;
    lead_in(s, lead);
    for (int n = 0; n < ahead; n++) begin
      cids.push_back(16'(16'h1000 + n));
      start.push_back(int'(writer.completion(src[s], 32'd0, 32'd0, 16'(16'h0110 + n), 16'd24, cids[n], 16'd0, 1))
                      - 48);
    end

    // the data PDU and its payload
    data = int'(writer.other(src[s], 8'h07, size)) - 48;
    pattern = '{look_type, 8'h01, 8'h18, 8'h00, look_type, 8'h01, 8'h18, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00};
    for (int i = 0; i < size; i++)
      src[s].bytes[data + 28 + i] = (i >= at && i < at + 12) ? pattern[i - at] : 8'h00;
    break_plen(s, data);

    for (int n = ahead; n < ahead + 10; n++) begin
      cids.push_back(16'(16'h1000 + n));
      start.push_back(int'(writer.completion(src[s], 32'd0, 32'd0, 16'(16'h0110 + n), 16'd24, cids[n], 16'd0, 1))
                      - 48);
    end
    writer.pad(src[s]);
    judge_case("lanes_hunt_tail", s,
               $sformatf("%s%0d lead bytes, data PDU at byte %0d fails in beat %0d, type 0x%02h look-alikes at bytes %0d and %0d",
                         label, lead, data, (data + 27) / 32, look_type, data + 28 + at, data + 32 + at),
               start, cids, ahead, -1, 32 * ((data + 27) / 32 + 1), loud, failed);
  endtask

  // Streams in sync whose digest check fails where the header that the
  // guarantee names is not linked, while spans that began before the hunt
  // end in its beat. Inputs A and B, then a sweep of each kind over the lead
  // bytes and the look-alikes' places and types. Every record from the
  // guaranteed header on must appear, and UNCHECKED and FIFO_DROP stay 0.
  task automatic run_lanes_hunt_tail();
    bit [7:0] short_types[3] = '{8'h02, 8'h05, 8'h09};
    bit [7:0] payload_types[2] = '{8'h02, 8'h06};
    int sizes[7] = '{12, 16, 20, 24, 28, 28, 28};
    int places[7] = '{0, 0, 0, 0, 1, 16, 0};
    bit failed;
    bit failed_a;
    bit failed_b;
    int broken;
    int s;
    int streams;
    int streams_failed;

    expect_that(seg.verifiers_known, $sformatf("PARAMS gives the number of verifiers (%0d)", seg.verifiers));
    log_watch = 1;
    seg.optional_window = 1;

    // input A: completion 7 fails in beat 6, completion 8 lies wholly in beat 7
    tail_case(301, 0, 5, 7, 8'h02, "input A, ", 1, failed_a);
    expect_that(last_finding == 8, $sformatf("the guarantee names completion 8 in input A (%0d)", last_finding));
    expect_register(8'(REG_DIGEST_ERR), 1);
    expect_register(8'(REG_FIFO_DROP), 0);

    // input B: the data PDU fails in beat 2, completion 2 lies wholly in beat 3
    payload_case(303, 2, 12, 0, 8'h02, "input B, ", 1, failed_b);
    expect_that(last_finding == 2, $sformatf("the guarantee names completion 2 in input B (%0d)", last_finding));
    expect_register(8'(REG_DIGEST_ERR), 2);
    expect_register(8'(REG_FIFO_DROP), 0);

    // Sweep kind A. The broken completion ends a beat, so the next one is
    // guaranteed and not linked. The carrier sits one to three completions
    // before it.
    streams = 2;
    streams_failed = int'(failed_a) + int'(failed_b);
    s = -1;
    for (int lead = 0; lead < 32; lead += 4) begin
      broken = 4;
      while ((lead + 28 * broken) % 32 != 4)
        broken++;
      for (int d = 1; d <= 3; d++)
        foreach (short_types[t]) begin
          s = next_odd(s);
          tail_case(s, lead, broken - d, broken, short_types[t], "", streams_failed < 8, failed);
          streams++;
          streams_failed += int'(failed);
        end
    end

    // Sweep kind B over the completions ahead of the data PDU and the
    // payload. The last payload puts one look-alike's end before the hunt.
    for (int ahead = 1; ahead <= 3; ahead++)
      foreach (sizes[i])
        foreach (payload_types[t]) begin
          s = next_odd(s);
          payload_case(s, ahead, sizes[i], places[i], payload_types[t], "", streams_failed < 8, failed);
          streams++;
          streams_failed += int'(failed);
        end
    seg.optional_window = 0;

    // report the totals and check the counters
    $display("lanes_hunt_tail: %0d of %0d streams lost a required record or counted UNCHECKED (input A %0d, input B %0d)",
             streams_failed, streams, failed_a, failed_b);
    expect_that(streams_failed == 0, $sformatf("no stream lost a required record (%0d of %0d did)", streams_failed,
                                               streams));
    expect_that(chk.kinds[KIND_DROP] == 0, $sformatf("no DROP notice (%0d)", chk.kinds[KIND_DROP]));
    expect_register(8'(REG_FIFO_DROP), 0);
    expect_register(8'(REG_UNCHECKED), 0);
    expect_register(8'(REG_DIGEST_ERR), 32'(streams));
    expect_register(8'(REG_SYNC_FOUND), 32'(2 * streams));
    log_watch = 0;
    read_counters();
  endtask

  // whether SQHD and SQID 24 read as a header with HDGSTF at PDU byte 16
  function automatic bit resembles(bit [15:0] sqhd);
    return sqhd[15:8] == 8'h01 && sqhd[7:0] inside {8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09};
  endfunction

  // Completions with SQHD first + n. The carrier has CID 28 * step, so the
  // PLEN of its look-alike ends where the look-alike of the completion step
  // places later starts. With cut 0 the stream is in sync from beat 0 and
  // completion 1 gets PLEN 0x00100000 after its digest, so its check fails.
  // Otherwise the stream has no history and its capture starts cut bytes
  // into completion 0.
  task automatic chain_case(int s, int cut, bit [15:0] first, int carrier, int step, string label, bit loud,
                            output bit failed);
    int start[$];
    bit [15:0] cids[$];
    int count;
    int origin;
    if (cut == 0) begin
      lead_in(s, 0);
      origin = 48;
      count = 24;
    end else begin
      fresh(s);
      origin = cut;
      count = 25;
    end
    for (int n = 0; n < count; n++) begin
      cids.push_back((n == carrier) ? 16'(28 * step) : 16'(16'h1000 + n));
      start.push_back(int'(writer.completion(src[s], 32'd0, 32'd0, first + 16'(n), 16'd24, cids[n], 16'd0, 1))
                      - origin);
    end
    if (cut == 0) begin
      break_plen(s, start[1]);
    end else begin
      src[s].skip(cut);
    end
    writer.pad(src[s]);
    judge_case("lanes_chain", s,
               $sformatf("%s%s, SQHD from 0x%04h, CID 0x%04h in completion %0d links the look-alike of completion %0d",
                         label, (cut == 0) ? "completion 1 fails in beat 1" : $sformatf("capture from byte %0d", cut),
                         first, cids[carrier], carrier, carrier + step),
               start, cids, (cut == 0) ? 1 : 0, (cut == 0) ? 1 : -1, (cut == 0) ? 64 : 0, loud, failed);
  endtask

  // Streams whose boundary predictor goes wrong, after a digest mismatch in
  // sync or after a hunt whose checked spans all mismatch, while the PLEN
  // of a look-alike ends at a later look-alike. Inputs A and B, then a sweep
  // of both kinds over the SQHD values and the CIDs that do so. Every record
  // from the found header on must appear, and UNCHECKED stays 0.
  task automatic run_lanes_chain();
    localparam int CARRIERS = 12;
    bit failed;
    bit failed_a;
    bit failed_b;
    int s;
    int cut;
    int found;
    int broken_streams;
    int cut_streams;
    int streams;
    int streams_failed;
    bit [15:0] first;

    expect_that(seg.verifiers_known, $sformatf("PARAMS gives the number of verifiers (%0d)", seg.verifiers));
    log_watch = 1;
    seg.optional_window = 1;

    // input A: completion 1 fails, CID 0x001C in completion 5
    chain_case(301, 0, 16'h0100, 5, 1, "input A, ", 1, failed_a);
    expect_that(last_finding == 3, $sformatf("the hunt finds completion 3 in input A (%0d)", last_finding));
    expect_register(8'(REG_DIGEST_ERR), 1);

    // input B: capture from byte 12 of completion 0, CID 0x0038 in completion 1
    chain_case(303, 12, 16'h0102, 1, 2, "input B, ", 1, failed_b);
    expect_that(last_finding == 1, $sformatf("the hunt finds completion 1 in input B (%0d)", last_finding));
    expect_register(8'(REG_DIGEST_ERR), 1);
    expect_register(8'(REG_FIFO_DROP), 0);

    // sweep both kinds over the SQHD values, the carriers and the steps
    broken_streams = 1;
    cut_streams = 1;
    streams_failed = int'(failed_a) + int'(failed_b);
    s = -1;
    for (int kind = 0; kind < 2; kind++)
      for (int v = -5; v <= 2; v++) begin
        cut = (kind == 0) ? 0 : 12;
        first = (kind == 0) ? 16'(16'h0100 + v) : 16'(16'h0102 + v);
        found = (kind == 0) ? 3 : 1;
        for (int carrier = found - 1; carrier < found - 1 + CARRIERS; carrier++)
          for (int step = 1; step <= 3; step++) begin
            if (!resembles(first + 16'(carrier)) || !resembles(first + 16'(carrier + step)))
              continue;
            s = next_odd(s);
            chain_case(s, cut, first, carrier, step, "", streams_failed < 8, failed);
            if (kind == 0)
              broken_streams++;
            else
              cut_streams++;
            streams_failed += int'(failed);
          end
      end
    seg.optional_window = 0;

    // report the totals and check the counters
    streams = broken_streams + cut_streams;
    $display("lanes_chain: %0d of %0d streams lost a required record or counted UNCHECKED (input A %0d, input B %0d)",
             streams_failed, streams, failed_a, failed_b);
    expect_that(streams_failed == 0, $sformatf("no stream lost a required record (%0d of %0d did)", streams_failed,
                                               streams));
    expect_that(chk.kinds[KIND_DROP] == 0, $sformatf("no DROP notice (%0d)", chk.kinds[KIND_DROP]));
    expect_register(8'(REG_FIFO_DROP), 0);
    expect_register(8'(REG_UNCHECKED), 0);
    expect_register(8'(REG_DIGEST_ERR), 32'(broken_streams));
    expect_register(8'(REG_SYNC_FOUND), 32'(2 * broken_streams + cut_streams));
    log_watch = 0;
    read_counters();
  endtask

  // append count zero bytes to a stream
  function automatic void append_zeros(int s, int count);
    repeat (count)
      src[s].bytes.push_back(8'h00);
    src[s].queued_total += longint'(count);
  endfunction

  // A C2HData header with HDGSTF, PDO 0 and zero fields. Its digest is that
  // of the same header with PLEN digest_plen, so it mismatches unless the two
  // PLEN values agree. Returns the header's position.
  function automatic int data_header(int s, int plen, int digest_plen);
    header_t h;
    bit [31:0] digest;
    int at;
    at = int'(src[s].queued_total);
    foreach (h[i])
      h[i] = 8'h00;
    h[0] = 8'h07;
    h[1] = 8'h01;
    h[2] = 8'd24;
    {h[7], h[6], h[5], h[4]} = 32'(digest_plen);
    digest = crc32c(h, 24);
    {h[7], h[6], h[5], h[4]} = 32'(plen);
    {h[27], h[26], h[25], h[24]} = digest;
    for (int i = 0; i < 28; i++)
      src[s].bytes.push_back(h[i]);
    src[s].queued_total += 28;
    return at;
  endfunction

  // whether no SQHD from first on, at PDU byte 16, reads as a PDU type
  function automatic bit types_clear(bit [15:0] first, int count);
    for (int n = 0; n < count; n++)
      if (header_length(8'(first + 16'(n))) != 0)
        return 0;
    return 1;
  endfunction

  // A stream in sync from lead bytes into beat 0: completion 0, then a
  // C2HData PDU with size zero bytes of payload whose PLEN becomes 36 after
  // its digest, then completions 1 to 10. The PLEN of 36 predicts the next
  // boundary in the zero payload, where no header is plausible.
  task automatic floor_data_case(int s, int lead, int size, bit [15:0] sqhd, string label, bit loud,
                                 output bit failed);
    int start[$];
    bit [15:0] cids[$];
    int data;
    lead_in(s, lead);
    cids.push_back(16'h1000);
    start.push_back(int'(writer.completion(src[s], 32'd0, 32'd0, sqhd, 16'd24, cids[0], 16'd0, 1)) - 48);
    data = data_header(s, 36, 28 + size) - 48;
    append_zeros(s, size);
    for (int n = 1; n <= 10; n++) begin
      cids.push_back(16'(16'h1000 + n));
      start.push_back(int'(writer.completion(src[s], 32'd0, 32'd0, sqhd + 16'(n), 16'd24, cids[n], 16'd0, 1)) - 48);
    end
    writer.pad(src[s]);

    // The block follows the rest of the failing beat from the PLEN of 36 and
    // counts SYNC_LOST where the zero header there is complete in that beat.
    // The model stops at the mismatch, so its count is raised here.
    if ((data + 36 + 7) / 32 == (data + 27) / 32) begin
      seg.bump(REG_SYNC_LOST);
      sync_lost_due++;
    end
    judge_case("lanes_hunt_floor", s,
               $sformatf("%s%0d lead bytes, SQHD from 0x%04h, data PDU at byte %0d with %0d bytes of payload fails in beat %0d",
                         label, lead, sqhd, data, size, (data + 27) / 32),
               start, cids, 1, -1, 32 * ((data + 27) / 32 + 1), loud, failed);
  endtask

  // A stream with no history: lead zero bytes, a C2HData look-alike with
  // HDGSTF and the given PLEN whose digest mismatches, 24 zero bytes, then
  // completions 0 to 9. The look-alike's PLEN predicts a boundary among the
  // zeros.
  task automatic floor_hunt_case(int s, int lead, int plen, bit [15:0] sqhd, string label, bit loud,
                                 output bit failed);
    int start[$];
    bit [15:0] cids[$];
    fresh(s);
    append_zeros(s, lead);
    void'(data_header(s, plen, plen + 4));
    append_zeros(s, 24);
    for (int n = 0; n < 10; n++) begin
      cids.push_back(16'(16'h2000 + n));
      start.push_back(int'(writer.completion(src[s], 32'd0, 32'd0, sqhd + 16'(n), 16'd24, cids[n], 16'd0, 1)));
    end
    writer.pad(src[s]);
    judge_case("lanes_hunt_floor", s,
               $sformatf("%sno history, %0d lead bytes, SQHD from 0x%04h, look-alike with PLEN %0d fails in beat 0",
                         label, lead, sqhd, plen),
               start, cids, 0, -1, 0, loud, failed);
  endtask

  // Streams whose hunt starts where the boundary predicted from a header
  // with a mismatching digest falls on zero bytes. Input A is in sync and
  // fails the digest of a data PDU, input B has no history and starts with
  // a look-alike. Then a sweep of each kind over the lead bytes, the payload
  // or the look-alike's PLEN, and the SQHD. Every record from the guaranteed
  // header on must appear, and UNCHECKED and FIFO_DROP stay 0.
  task automatic run_lanes_hunt_floor();
    localparam int LEADS = 8;
    int sizes[4] = '{14, 20, 28, 39};
    int plens[5] = '{32, 36, 40, 44, 48};
    bit [15:0] bases[4] = '{16'h0110, 16'h0150, 16'h01A0, 16'h01E0};
    bit failed;
    bit failed_a;
    bit failed_b;
    bit [15:0] sqhd;
    int s;
    int lead;
    int data_streams;
    int data_failed;
    int hunt_streams;
    int hunt_failed;
    int streams;
    int streams_failed;

    expect_that(seg.verifiers_known, $sformatf("PARAMS gives the number of verifiers (%0d)", seg.verifiers));
    foreach (bases[i])
      expect_that(types_clear(bases[i], 11), $sformatf("SQHD 0x%04h to 0x%04h read as no PDU type", bases[i],
                                                       bases[i] + 16'd10));
    log_watch = 1;
    seg.optional_window = 1;

    // input A: the data PDU fails in beat 1, completion 1 ends in beat 3
    floor_data_case(301, 0, 28, 16'h0110, "input A, ", 1, failed_a);
    expect_that(last_finding == 1, $sformatf("the guarantee names completion 1 in input A (%0d)", last_finding));
    expect_register(8'(REG_DIGEST_ERR), 1);
    expect_register(8'(REG_SYNC_FOUND), 2);
    expect_register(8'(REG_FIFO_DROP), 0);

    // input B: the look-alike fails in beat 0, completion 0 ends in beat 2
    floor_hunt_case(305, 0, 40, 16'h0110, "input B, ", 1, failed_b);
    expect_that(last_finding == 0, $sformatf("the guarantee names completion 0 in input B (%0d)", last_finding));
    expect_register(8'(REG_DIGEST_ERR), 1);
    expect_register(8'(REG_SYNC_FOUND), 3);
    expect_register(8'(REG_FIFO_DROP), 0);

    // Sweep kind A over the payload and the lead bytes. The SQHD base turns
    // with both, so that each payload meets every base.
    data_streams = 1;
    data_failed = int'(failed_a);
    hunt_streams = 1;
    hunt_failed = int'(failed_b);
    s = -1;
    foreach (sizes[i])
      for (int step = 0; step < LEADS; step++) begin
        s = next_odd(s);
        if (s == 305)
          s = next_odd(s);
        lead = 4 * step;
        sqhd = bases[(i + step) % 4];
        floor_data_case(s, lead, sizes[i], sqhd, "", data_failed + hunt_failed < 8, failed);
        data_streams++;
        data_failed += int'(failed);
      end

    // sweep kind B over the look-alike's PLEN and the lead bytes
    foreach (plens[i])
      for (int step = 0; step < LEADS; step++) begin
        s = next_odd(s);
        if (s == 305)
          s = next_odd(s);
        lead = 4 * step;
        sqhd = bases[(i + step) % 4];
        floor_hunt_case(s, lead, plens[i], sqhd, "", data_failed + hunt_failed < 8, failed);
        hunt_streams++;
        hunt_failed += int'(failed);
      end
    seg.optional_window = 0;

    // report the totals and check the counters
    streams = data_streams + hunt_streams;
    streams_failed = data_failed + hunt_failed;
    $display("lanes_hunt_floor: %0d verifiers, %0d of %0d streams lost a required record or counted UNCHECKED (kind A %0d of %0d, kind B %0d of %0d, input A %0d, input B %0d), %0d SYNC_LOST due",
             seg.verifiers, streams_failed, streams, data_failed, data_streams, hunt_failed, hunt_streams, failed_a,
             failed_b, sync_lost_due);
    expect_that(streams_failed == 0, $sformatf("no stream lost a required record (%0d of %0d did)", streams_failed,
                                               streams));
    expect_that(chk.kinds[KIND_DROP] == 0, $sformatf("no DROP notice (%0d)", chk.kinds[KIND_DROP]));
    expect_register(8'(REG_FIFO_DROP), 0);
    expect_register(8'(REG_UNCHECKED), 0);
    expect_register(8'(REG_DIGEST_ERR), 32'(data_streams));
    expect_register(8'(REG_SYNC_FOUND), 32'(2 * data_streams + hunt_streams));
    expect_register(8'(REG_SYNC_LOST), 32'(sync_lost_due));
    log_watch = 0;
    read_counters();
  endtask

  // hunting streams whose beats are separated by idle cycles
  task automatic run_hunt_idle();
    int junk[3] = '{5, 17, 30};
    int gaps[5] = '{8, 9, 7, 40, 1500};
    int command_junk[12] = '{5, 17, 30, 5, 0, 24, 25, 26, 27, 28, 29, 31};
    int command_idle[12] = '{8, 24, 40, 1100, 12, 12, 12, 12, 12, 12, 12, 12};
    int s;
    int q;
    int finds;

    log_watch = 1;
    finds = 0;
    s = 55;
    foreach (gaps[g])
      foreach (junk[j]) begin
        split_response(s, junk[j], gaps[g]);
        s += 2;
        finds++;
      end

    q = 300;
    foreach (command_junk[j]) begin
      split_command(q, command_junk[j], command_idle[j]);
      q++;
      finds += 2;
    end

    expect_that(chk.kinds[KIND_DROP] == 0, $sformatf("no DROP notice (%0d)", chk.kinds[KIND_DROP]));
    expect_register(8'(REG_SYNC_FOUND), finds);
    expect_register(8'(REG_UNCHECKED), 0);
    log_watch = 0;
    read_counters();
  endtask

  // A stream with no history: junk, then a response with a digest split by
  // idle cycles after beat 0. A response without a digest follows, which
  // only a stream in sync can take, then one of each again. Only the first
  // response can be found in the beat that completes it, so every record
  // needs the split header found. No other beat comes meanwhile.
  task automatic split_response(int s, int junk, int idle);
    bit [15:0] cid;
    int first_tag;
    int beats;
    int ends[4];

    $display("hunt_idle: stream %0d, %0d bytes of junk, %0d idle cycles after beat 0", s, junk, idle);
    cid = 16'(16'h5500 + 4 * s);
    fresh(s);
    writer.payload(src[s], junk);
    void'(writer.response(src[s], cid, 16'd0, 32'd0));
    void'(writer.response(src[s], cid + 16'd1, 16'd0, 32'd1, 0));
    void'(writer.response(src[s], cid + 16'd2, 16'd0, 32'd2));
    void'(writer.response(src[s], cid + 16'd3, 16'd0, 32'd3, 0));
    void'(writer.other(src[s], 8'h07, 40));
    writer.pad(src[s]);
    ends = '{junk + 27, junk + 51, junk + 79, junk + 103};

    first_tag = next_tag;
    emit(s, 32, first_tag);
    pause(idle);
    beats = 1;
    while (src[s].queued() > 0) begin
      emit(s, 32, first_tag + beats);
      beats++;
    end
    next_tag += beats;
    drain();

    for (int k = 0; k < 4; k++)
      expect_record(pack_record(KIND_UNMATCHED, s, cid + 16'(k), 8'd0, 32'(k), 16'd0, 16'd0, 40'd0,
                                tag_stamp[first_tag + ends[k] / 32], 40'd0),
                    $sformatf("stream %0d, junk %0d, idle %0d: UNMATCHED of CID 0x%04h from beat %0d", s, junk, idle,
                              cid + 16'(k), ends[k] / 32));
  endtask

  // A command stream with no history: junk, then two commands with 76-byte
  // spans and one without a digest, every beat after idle cycles. The
  // responses then come on the odd stream in sync and must join.
  task automatic split_command(int q, int junk, int idle);
    bit [15:0] cid;
    int s;
    int first_tag;
    int beats;
    int ends[3];
    bit [255:0] wanted;

    s = 2 * q;
    $display("hunt_idle: stream %0d, %0d bytes of junk, commands in beats %0d idle cycles apart", s, junk, idle);
    cid = 16'(16'h6600 + 4 * q);
    fresh(s);
    writer.payload(src[s], junk);
    void'(writer.command(src[s], cid, 8'h02, 32'd1, 16'd1, 0));
    void'(writer.command(src[s], cid + 16'd1, 8'h01, 32'd2, 16'd2, 20));
    void'(writer.command(src[s], cid + 16'd2, 8'h02, 32'd3, 16'd3, 0, 0));
    void'(writer.other(src[s], 8'h06, 30));
    writer.pad(src[s]);
    ends = '{junk + 75, junk + 76 + 75, junk + 76 + 96 + 71};

    first_tag = next_tag;
    beats = 0;
    while (src[s].queued() > 0) begin
      if (beats > 0)
        pause(idle);
      emit(s, 32, first_tag + beats);
      beats++;
    end
    next_tag += beats;

    fresh(s + 1);
    prime(s + 1);
    for (int k = 0; k < 3; k++)
      void'(writer.response(src[s + 1], cid + 16'(k), 16'(k), 32'(k)));
    writer.pad(src[s + 1]);
    emit_all(s + 1);
    drain();

    for (int k = 0; k < 3; k++) begin
      wanted = pack_record(KIND_JOINED, s, cid + 16'(k), (k == 1) ? 8'h01 : 8'h02, 32'(k + 1), 16'(k + 1), 16'(k),
                           tag_stamp[first_tag + ends[k] / 32][39:0], 48'd0, 40'd0);
      if (logged(wanted) >= 0) begin
        wanted[113:66] = record_log[logged(wanted)][113:66];
        wanted[65:26] = wanted[105:66] - wanted[153:114];
      end
      expect_record(wanted, $sformatf("stream %0d, junk %0d, idle %0d: JOINED of CID 0x%04h, command time from beat %0d",
                                      s, junk, idle, cid + 16'(k), ends[k] / 32));
    end
  endtask

  // 48-bit times after power-up, after both resets and after each reset alone
  task automatic run_time();
    int first;
    int second;
    int reset_kind;
    bit due;
    int core_stream;
    bit [47:0] target;
    log_watch = 1;
    drain_limit = 3000;
    // Each variant runs the records before and after its reset; one call
    // site for each task keeps the simulator's build small
    first = 48;
    reset_kind = 0;
    due = 0;
    core_stream = 0;
    target = '0;
    case (test_name)
      "time_a": begin
        $display("time: in_time from 0x%012h at power-up", 48'(stamp_origin));
        first = -1;
        second = 30;
      end
      "time_b": begin
        first = -1;
        reset_kind = 1;
        target = 48'h0080_ABCD_EF01;
        due = 1;
        second = 46;
      end
      "time_c": begin
        first = -1;
        reset_kind = 1;
        target = 48'h8090_0000_0000;
        second = 40;
      end
      "time_seg39": begin
        reset_kind = 2;
        target = 48'h0080_1234_5600;
        second = 50;
      end
      "time_seg47": begin
        reset_kind = 2;
        target = 48'hC02B_0000_1000;
        second = 54;
      end
      "time_core39": begin
        reset_kind = 3;
        target = 48'h0180_ABCD_EF01;
        core_stream = 1002;
        second = 56;
      end
      default: begin
        reset_kind = 3;
        target = 48'h8000_0123_4000;
        core_stream = 1000;
        second = 52;
      end
    endcase
    for (int step = 0; step < 2; step++) begin
      if (step == 1) begin
        case (reset_kind)
          1: both_resets(target);
          2: segment_alone(target);
          3: core_alone(target, core_stream);
          default: ;
        endcase
        if (due)
          due_commands(45);
      end
      if ((step == 0 ? first : second) >= 0)
        time_records(step == 0 ? first : second);
    end
    drain_limit = 20000;
    log_watch = 0;
    read_counters();
  endtask

  // a command of 96 bytes whose span ends in its third beat, that beat tagged
  function automatic int tagged_command(int s, bit [15:0] cid, bit [7:0] opcode, bit [31:0] nsid, bit [15:0] nlb);
    int tag;
    tag = next_tag++;
    void'(writer.command(src[s], cid, opcode, nsid, nlb, 20));
    emit(s);
    emit(s);
    emit(s, 32, tag);
    return tag;
  endfunction

  // a response and a data PDU in two beats, the first tagged
  function automatic int tagged_response(int s, bit [15:0] cid, bit [15:0] status, bit [31:0] dw0);
    int tag;
    tag = next_tag++;
    void'(writer.response(src[s], cid, status, dw0));
    writer.pad(src[s]);
    emit(s, 32, tag);
    emit(s);
    return tag;
  endfunction

  // JOINED, UNMATCHED, REPLACED, OVERFLOW and CORE_TIME_HI on streams 2q
  // and 2q+1, then a TIMEOUT once in_time has moved past AGE_LIMIT
  task automatic time_records(int q);
    int s;
    int b;
    int l;
    int h;
    int b2;
    int l2;
    int h2;
    int at;
    bit [15:0] cid;
    bit [15:0] same[$];
    int command_tag;
    int response_tag;
    int old_tag;
    int new_tag;
    int set_tags[5];
    bit [47:0] t;
    bit [47:0] last;
    bit [255:0] wanted;
    longint unsigned timeouts;

    s = 2 * q;
    cid = 16'(16'h4000 + 64 * q);
    timeouts = chk.kinds[KIND_TIMEOUT];
    $display("time: streams %0d and %0d, in_time 0x%012h", s, s + 1, 48'(stamp_origin + 2 * seg_cycle));
    fresh(s);
    fresh(s + 1);
    prime(s);
    prime(s + 1);

    // a command, its response in the next beat, then a response without a command
    command_tag = tagged_command(s, cid, 8'h02, 32'd7, 16'd8);
    response_tag = tagged_response(s + 1, cid, 16'h0000, 32'd1);
    drain();
    expect_record(pack_record(KIND_JOINED, s, cid, 8'h02, 32'd7, 16'd8, 16'h0000, tag_stamp[command_tag][39:0],
                              tag_stamp[response_tag], tag_stamp[response_tag][39:0] - tag_stamp[command_tag][39:0]),
                  $sformatf("stream %0d: JOINED of CID 0x%04h at 0x%012h", s, cid, tag_stamp[response_tag]));
    response_tag = tagged_response(s + 1, cid + 16'd1, 16'h0006, 32'd2);
    drain();
    expect_record(pack_record(KIND_UNMATCHED, s + 1, cid + 16'd1, 8'd0, 32'd2, 16'd0, 16'h0006, 40'd0,
                              tag_stamp[response_tag], 40'd0),
                  $sformatf("stream %0d: UNMATCHED of CID 0x%04h at 0x%012h", s + 1, cid + 16'd1,
                            tag_stamp[response_tag]));

    // a reused CID, then the new command joins
    old_tag = tagged_command(s, cid + 16'd2, 8'h01, 32'd3, 16'd4);
    new_tag = tagged_command(s, cid + 16'd2, 8'h02, 32'd5, 16'd6);
    drain();
    expect_record(pack_record(KIND_REPLACED, s, cid + 16'd2, 8'h01, 32'd3, 16'd4, 16'd0, tag_stamp[old_tag][39:0],
                              tag_stamp[new_tag], tag_stamp[new_tag][39:0] - tag_stamp[old_tag][39:0]),
                  $sformatf("stream %0d: REPLACED of CID 0x%04h at 0x%012h", s, cid + 16'd2, tag_stamp[new_tag]));
    response_tag = tagged_response(s + 1, cid + 16'd2, 16'h0000, 32'd3);
    drain();
    expect_record(pack_record(KIND_JOINED, s, cid + 16'd2, 8'h02, 32'd5, 16'd6, 16'h0000, tag_stamp[new_tag][39:0],
                              tag_stamp[response_tag], tag_stamp[response_tag][39:0] - tag_stamp[new_tag][39:0]),
                  $sformatf("stream %0d: JOINED of the new CID 0x%04h", s, cid + 16'd2));

    // five keys of one connection in the same two sets, the fifth overflows
    key_sets(key_of(s, cid + 16'd3), b, l, h);
    same.push_back(cid + 16'd3);
    for (int i = 4; i < 65536 && same.size() < 5; i++) begin
      key_sets(key_of(s, cid + 16'(i)), b2, l2, h2);
      if (b2 == b && l2 == l && h2 == h)
        same.push_back(cid + 16'(i));
    end
    foreach (set_tags[k])
      set_tags[k] = tagged_command(s, same[k], 8'h02, 32'(16 + k), 16'(k));
    drain();
    t = tag_stamp[set_tags[4]];
    expect_record(pack_record(KIND_OVERFLOW, s, same[4], 8'h02, 32'd20, 16'd4, 16'd0, t[39:0], t, 40'd0),
                  $sformatf("stream %0d: OVERFLOW of CID 0x%04h at 0x%012h", s, same[4], t));
    expect_register(8'(REG_CORE_TIME_HI), {16'd0, t[47:32]});

    // the four stored keys join
    for (int k = 0; k < 4; k++) begin
      response_tag = tagged_response(s + 1, same[k], 16'(k), 32'(k));
      drain();
      last = tag_stamp[response_tag];
      expect_record(pack_record(KIND_JOINED, s, same[k], 8'h02, 32'(16 + k), 16'(k), 16'(k), tag_stamp[set_tags[k]][39:0],
                                last, last[39:0] - tag_stamp[set_tags[k]][39:0]),
                    $sformatf("stream %0d: JOINED of CID 0x%04h at 0x%012h", s, same[k], last));
    end

    // one command left to age, then in_time 2 ms on
    command_tag = tagged_command(s, cid + 16'd4, 8'h02, 32'd9, 16'd9);
    drain();
    expect_that(chk.kinds[KIND_TIMEOUT] == timeouts, $sformatf("no TIMEOUT before AGE_LIMIT (%0d)",
                chk.kinds[KIND_TIMEOUT] - timeouts));
    stamp_origin += 2_000_000;
    void'(writer.other(src[s], 8'h06, 36));
    emit_all(s);
    wait_sent();
    repeat (6000) @(posedge seg_clk);
    drain();
    t = tag_stamp[command_tag];
    wanted = pack_record(KIND_TIMEOUT, s, cid + 16'd4, 8'h02, 32'd9, 16'd9, 16'd0, t[39:0], 48'd0, 40'd0);
    at = logged(wanted);
    checks++;
    if (at < 0) begin
      fault($sformatf("stream %0d: no TIMEOUT of CID 0x%04h after in_time moved 2 ms on", s, cid + 16'd4));
    end else begin
      last = record_log[at][113:66];
      if (last[47:32] != t[47:32] || last < t + 48'd1_000_000 || last > t + 48'd2_100_000
          || record_log[at][65:26] != last[39:0] - t[39:0])
        fault($sformatf("stream %0d: TIMEOUT of CID 0x%04h at 0x%012h, age %0d, command at 0x%012h", s,
                        cid + 16'd4, last, record_log[at][65:26], t));
      else
        $display("  check stream %0d: TIMEOUT of CID 0x%04h at 0x%012h, age %0d: ok", s, cid + 16'd4, last,
                 record_log[at][65:26]);
    end
    expect_that(chk.kinds[KIND_TIMEOUT] == timeouts + 1, $sformatf("one TIMEOUT (%0d)", chk.kinds[KIND_TIMEOUT] - timeouts));
  endtask

  // 64 commands, their responses 3 us later under the reset AGE_LIMIT of 1 ms
  // and steady traffic
  task automatic due_commands(int q);
    int s;
    int joined;
    int upper;
    longint unsigned timeouts;
    bit [47:0] now;

    s = 2 * q;
    now = 48'(stamp_origin + 2 * seg_cycle);
    $display("time: 64 commands on stream %0d at in_time 0x%012h, responses 3 us later", s, now);
    fresh(s);
    fresh(s + 1);
    prime(s);
    prime(s + 1);
    for (int k = 0; k < 64; k++)
      void'(writer.command(src[s], 16'(16'h9000 + k), 8'h02, 32'(k), 16'(k), 0));
    writer.pad(src[s]);
    emit_all(s);
    wait_sent();
    timeouts = chk.kinds[KIND_TIMEOUT];
    record_log.delete();

    // A beat every 400 cycles keeps idle time records out of the core, as
    // steady traffic does
    fresh(1004);
    writer.payload(src[1004], 12 * 32);
    for (int k = 0; k < 12; k++) begin
      repeat (400) @(posedge seg_clk);
      emit(1004);
    end
    expect_register(8'(REG_CORE_TIME_HI), {16'd0, now[47:32]});
    for (int k = 0; k < 64; k++)
      void'(writer.response(src[s + 1], 16'(16'h9000 + k), 16'd0, 32'(k)));
    writer.pad(src[s + 1]);
    emit_all(s + 1);
    drain();

    joined = 0;
    upper = 0;
    foreach (record_log[i])
      if (int'(record_log[i][255:252]) == KIND_JOINED && int'(record_log[i][251:242]) == s) begin
        joined++;
        if (record_log[i][113:98] == now[47:32])
          upper++;
      end
    expect_that(chk.kinds[KIND_TIMEOUT] == timeouts, $sformatf("no TIMEOUT within 3 us (%0d)",
                chk.kinds[KIND_TIMEOUT] - timeouts));
    expect_that(joined == 64 && upper == 64, $sformatf("64 responses JOINED (%0d), %0d with time bits 47:32 of 0x%04h",
                joined, upper, now[47:32]));
  endtask

  // nothing in flight before a reset
  task automatic quiet();
    wait_sent();
    drain();
    chk.settle();
  endtask

  // the model's side of a core reset, from the edge where it acts
  function automatic void core_model_reset();
    foreach (seg.items[i])
      seg.items[i].optional = 1;
    core.reset();
    chk.maybe_commands.delete();
    chk.pending_drop = 0;
    seg.drops_unresolved = 0;
    holding = 0;
  endfunction

  // both resets, released with in_time at the given value
  task automatic both_resets(bit [47:0] target);
    quiet();
    $display("time: both resets, in_time 0x%012h at release", target);
    @(negedge core_clk);
    core_rst_n = 0;
    core_watch = 0;
    @(negedge seg_clk);
    seg_rst_n = 0;
    ready_watch = 0;
    @(posedge seg_clk);
    @(posedge seg_clk);
    @(negedge seg_clk);
    seg.reset();
    seg_live = 0;
    core_model_reset();
    expect_that(out_valid === 1'b0, "out_valid low after core_rst_n falls");
    core_watch = 1;
    repeat (12) @(posedge seg_clk);

    // The core is released first, so the first beat follows the segment
    // release well before an idle time record.
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (256 + 64) @(posedge core_clk);
    stamp_origin = target - 2 * seg_cycle;
    @(negedge seg_clk);
    plan.delete();
    idle_left = 0;
    seg_rst_n = 1;
    seg_live = 1;
    wait_ready(1);
    ready_watch = 1;
  endtask

  // the segment reset alone, released with in_time at the given value
  task automatic segment_alone(bit [47:0] target);
    quiet();
    $display("time: segment reset, in_time 0x%012h at release", target);
    stamp_origin = target - 2 * seg_cycle;
    segment_reset();
  endtask

  // The core reset alone, once beats have taken the time base to the given
  // in_time. The time base loads only a later time, so it gets there in
  // two steps of less than 2^47 ns. The reset comes before a time record
  // can carry the new time, so the core learns it only after the reset.
  task automatic core_alone(bit [47:0] target, int s);
    beat_t b;
    bit [47:0] now;
    quiet();
    $display("time: in_time to 0x%012h, then the core reset", target);
    now = 48'(stamp_origin + 2 * seg_cycle);
    fresh(s);
    writer.payload(src[s], 64);
    b = src[s].take(32);
    b.stamp = now + (target - now) / 2;
    push(b, 0, 1);
    b = src[s].take(32);
    b.stamp = target;
    push(b, 0, 1);
    wait_sent();
    stamp_origin = target - 2 * seg_cycle;
    @(negedge core_clk);
    core_rst_n = 0;
    core_watch = 0;
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    core_model_reset();
    expect_that(out_valid === 1'b0, "out_valid low two edges after core_rst_n falls");
    core_watch = 1;
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (256 + 64) @(posedge core_clk);
  endtask

  // --- run control ---------------------------------------------------------------------------

  // about three times each run's own length, so that a broken block fails fast
  initial begin : watchdog
    real limit_us;
    string name;
    real period;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.64;
    case (name)
      "workload":                        limit_us = 45.0;
      "aging":                           limit_us = 120.0;
      "hunt":                            limit_us = 20.0;
      "boundaries", "straddle", "egress": limit_us = 15.0;
      "config", "seg_reset":             limit_us = 20.0;
      "overflow":                        limit_us = 1200.0;
      "lanes", "lanes_found", "lanes_hunt": limit_us = 20.0;
      "lanes_mismatch":                  limit_us = 350.0;
      "lanes_mismatch_gap":              limit_us = 700.0;
      "lanes_digest_error":              limit_us = 250.0;
      "lanes_resync":                    limit_us = 300.0;
      "lanes_hunt_tail":                 limit_us = 120.0;
      "lanes_chain":                     limit_us = 150.0;
      "lanes_hunt_floor":                limit_us = 80.0;
      "hunt_idle":                       limit_us = 40.0;
      "time_a", "time_b", "time_c", "time_seg39", "time_seg47", "time_core39", "time_core47":
                                         limit_us = 30.0;
      default:                           limit_us = 10.0;
    endcase
    limit_us = limit_us * period / 0.64;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("MISMATCH watchdog: the run did not end within %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // a stalled output while records are due
  always @(posedge core_clk) begin
    if (core_watch && stall_limit > 0 && core_cycle % 256 == 0 && chk != null
        && core_cycle > last_output_cycle + longint'(stall_limit) && ready_mode != READY_LOW
        && chk.responses_pending() > chk.pending_drop) begin
      fault("no record left the block for a long time while records were due");
      last_output_cycle = core_cycle;
    end
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    offered = '{default: '0};
    writer = new(rng);
    seg = new();
    core = new();
    chk = new(seg, core);
    foreach (src[i])
      fresh(i);
    stamp_origin = 1_000_000 + 64'(rng.below(1_000_000));
    if (test_name == "time_a")
      stamp_origin = 48'h2A12_3456_7890;
    $display("run %s, seed %0d, seg_clk %0.4f ns, core_clk %0.4f ns", test_name, seed, seg_period, core_period);

    power_on();
    $display("reset done, in_ready high after %0d seg_clk cycles", seg_cycle);
    read(REG_ID);
    read(REG_PARAMS);
    drain();
    if (chk.last_record[255:252] == 4'(KIND_READBACK) && chk.last_record[239:232] == 8'(REG_PARAMS)) begin
      seg.verifiers = int'(chk.last_record[3:0]);
      seg.verifiers_known = 1;
      $display("the block has %0d verifiers", seg.verifiers);
    end

    case (test_name)
      "workload":   run_workload();
      "boundaries": run_boundaries();
      "hunt":       run_hunt();
      "pairing":    run_pairing();
      "overflow":   run_overflow();
      "straddle":   run_straddle();
      "aging":      run_aging();
      "seg_reset":  run_seg_reset();
      "core_reset": run_core_reset();
      "config":     run_config();
      "egress":     run_egress();
      "lanes", "lanes_found":
                    run_lanes(test_name == "lanes");
      "lanes_hunt": run_lanes_hunt();
      "lanes_mismatch": run_lanes_mismatch();
      "lanes_mismatch_gap": run_lanes_mismatch(1);
      "lanes_digest_error": run_lanes_digest_error();
      "lanes_resync": run_lanes_resync();
      "lanes_hunt_tail": run_lanes_hunt_tail();
      "lanes_chain": run_lanes_chain();
      "lanes_hunt_floor": run_lanes_hunt_floor();
      "hunt_idle":  run_hunt_idle();
      "time_a", "time_b", "time_c", "time_seg39", "time_seg47", "time_core39", "time_core47":
                    run_time();
      default:      fault($sformatf("unknown run %s", test_name));
    endcase

    drain();
    chk.finish();
    finish_run();
  end

  task automatic finish_run();
    $display("summary: %0d beats, %0d bytes, %0d records (%0d joined, %0d timeouts, %0d replaced, %0d unmatched, %0d overflows, %0d drop notices for %0d records, %0d answers)",
             accepted_beats, accepted_bytes, chk.outputs, chk.kinds[KIND_JOINED], chk.kinds[KIND_TIMEOUT],
             chk.kinds[KIND_REPLACED], chk.kinds[KIND_UNMATCHED], chk.kinds[KIND_OVERFLOW], chk.kinds[KIND_DROP],
             chk.drops, chk.answers_seen);
    if (seg.uncertain > 0) begin
      $display("summary: the model could not decide %0d cases:", seg.uncertain);
      foreach (seg.notes[i])
        $display("  %s", seg.notes[i]);
    end
    $display("FIGURE cycles %0d", seg_cycle);
    $display("summary: run %s, %0d checks, %0d mismatches", test_name, checks, errors + chk.errors);
    if (errors + chk.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
