// Puffbird-CPE reference model

package puffbird_model_pkg;

  // output record kinds
  localparam int KIND_JOINED    = 1;
  localparam int KIND_TIMEOUT   = 2;
  localparam int KIND_REPLACED  = 3;
  localparam int KIND_UNMATCHED = 4;
  localparam int KIND_OVERFLOW  = 5;
  localparam int KIND_DROP      = 6;
  localparam int KIND_READBACK  = 7;
  localparam int KIND_ACK       = 8;

  // segment registers
  localparam int REG_ID          = 'h00;
  localparam int REG_PARAMS      = 'h01;
  localparam int REG_SEG_CONTROL = 'h02;
  localparam int REG_BEATS       = 'h10;
  localparam int REG_CONN_RANGE  = 'h11;
  localparam int REG_BAD_BEAT    = 'h12;
  localparam int REG_GAPS        = 'h13;
  localparam int REG_SYNC_FOUND  = 'h14;
  localparam int REG_SYNC_LOST   = 'h15;
  localparam int REG_DIGEST_ERR  = 'h16;
  localparam int REG_POOL_EMPTY  = 'h17;
  localparam int REG_PARITY      = 'h18;
  localparam int REG_FIFO_DROP   = 'h19;
  localparam int REG_BAD_CONFIG  = 'h1A;
  localparam int REG_UNCHECKED   = 'h1B;

  // core registers
  localparam int REG_AGE_LIMIT_LO = 'h80;
  localparam int REG_AGE_LIMIT_HI = 'h81;
  localparam int REG_JOINED       = 'h90;
  localparam int REG_TIMEOUTS     = 'h91;
  localparam int REG_UNMATCHED    = 'h92;
  localparam int REG_OVERFLOWS    = 'h93;
  localparam int REG_REPLACED     = 'h94;
  localparam int REG_CAPSULES     = 'h95;
  localparam int REG_CORE_TIME_LO = 'h98;
  localparam int REG_CORE_TIME_HI = 'h99;

  localparam bit [31:0] BLOCK_ID      = 32'h5046_4243;
  localparam bit [38:0] AGE_LIMIT_RESET = 39'd1_000_000;
  localparam int POOL_WORDS      = 192;
  localparam int CONFIG_QUEUE    = 4;

  // FIFO item kinds
  localparam int ITEM_CMD    = 0;
  localparam int ITEM_RESP   = 1;
  localparam int ITEM_CONFIG = 2;
  localparam int ITEM_TIME   = 3;

  // reasons a stream leaves sync inside a beat
  localparam int LEFT_NONE   = 0;
  localparam int LEFT_LOST   = 1;
  localparam int LEFT_DIGEST = 2;

  typedef struct {
    bit [255:0] data;
    bit [10:0]  conn;
    bit [31:0]  seq;
    bit [5:0]   bytes;
    bit [47:0]  stamp;
    bit         gap;
  } beat_t;

  typedef bit [7:0] header_t[76];

  // CRC32C, reflected polynomial 0x82F63B78
  function automatic bit [31:0] crc32c(header_t bytes, int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic int header_length(bit [7:0] pdu_type);
    case (pdu_type)
      8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09: return 24;
      8'h04: return 72;
      default: return 0;
    endcase
  endfunction

  // plausibility of a common header held in the first eight bytes
  function automatic bit plausible(header_t h);
    int hlen;
    bit [31:0] plen;
    hlen = header_length(h[0]);
    plen = {h[7], h[6], h[5], h[4]};
    if (hlen == 0 || int'(h[2]) != hlen || h[1][7:4] != 4'd0)
      return 0;
    if (plen >= 32'h0100_0000)
      return 0;
    return plen >= 32'(hlen + 4 * int'(h[1][0]));
  endfunction

  function automatic int span_of(header_t h);
    return header_length(h[0]) + 4 * int'(h[1][0]);
  endfunction

  function automatic bit digest_ok(header_t h);
    int hlen;
    bit [31:0] stored;
    hlen = header_length(h[0]);
    stored = {h[hlen + 3], h[hlen + 2], h[hlen + 1], h[hlen]};
    return crc32c(h, hlen) == stored;
  endfunction

  // pairing key and its two sets
  function automatic void key_sets(bit [24:0] x, output int bank, output int set_low, output int set_high);
    bit [1:0] b;
    bit [7:0] s0;
    bit [7:0] s1;
    b = x[1:0] ^ x[11:10] ^ x[21:20];
    s0 = x[9:2] ^ x[19:12] ^ {5'b0, x[24:22]};
    s1 = {x[5:2], x[9:6]} ^ {x[15:12], x[19:16]} ^ {x[24:22], 5'b0};
    bank = int'(b);
    set_low = int'(s0);
    set_high = int'(s1);
  endfunction

  function automatic bit [24:0] key_of(int stream, bit [15:0] cid);
    bit [9:0] index;
    index = 10'(stream);
    return {index[9:1], cid};
  endfunction

  function automatic bit [255:0] pack_record(int kind, int stream, bit [15:0] cid, bit [7:0] opcode,
                                             bit [31:0] nsid, bit [15:0] nlb, bit [15:0] status,
                                             bit [39:0] first_time, bit [47:0] second_time,
                                             bit [39:0] latency);
    bit [255:0] r;
    r = '0;
    r[255:252] = 4'(kind);
    r[251:242] = 10'(stream);
    r[241:226] = cid;
    r[225:218] = opcode;
    r[217:186] = nsid;
    r[185:170] = nlb;
    r[169:154] = status;
    r[153:114] = first_time;
    r[113:66]  = second_time;
    r[65:26]   = latency;
    return r;
  endfunction

  function automatic bit [255:0] pack_answer(int kind, bit [7:0] address, bit [15:0] tag, bit [31:0] value);
    bit [255:0] r;
    r = '0;
    r[255:252] = 4'(kind);
    r[239:232] = address;
    r[231:216] = tag;
    r[31:0] = value;
    return r;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_JOINED:    return "JOINED";
      KIND_TIMEOUT:   return "TIMEOUT";
      KIND_REPLACED:  return "REPLACED";
      KIND_UNMATCHED: return "UNMATCHED";
      KIND_OVERFLOW:  return "OVERFLOW";
      KIND_DROP:      return "DROP";
      KIND_READBACK:  return "READBACK";
      KIND_ACK:       return "ACK";
      default:        return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic string record_text(bit [255:0] r);
    int kind;
    kind = int'(r[255:252]);
    if (kind == KIND_READBACK || kind == KIND_ACK)
      return $sformatf("%s addr=%02h tag=%04h value=%08h", kind_name(kind), r[239:232], r[231:216], r[31:0]);
    if (kind == KIND_DROP)
      return $sformatf("DROP count=%0d", r[31:0]);
    return $sformatf("%s stream=%0d cid=%04h op=%02h nsid=%08h nlb=%04h status=%04h t1=%0d t2=%0d lat=%0d",
                     kind_name(kind), r[251:242], r[241:226], r[225:218], r[217:186], r[185:170],
                     r[169:154], r[153:114], r[113:66], r[65:26]);
  endfunction

  typedef class config_answer;

  // one item in record FIFO order
  class fifo_item;
    int kind;
    int serial;
    bit optional;
    longint unsigned cycle;
    int stream;
    bit [15:0] cid;
    bit [7:0] opcode;
    bit [31:0] nsid;
    bit [15:0] nlb;
    bit [15:0] status;
    bit [47:0] stamp;
    bit exact;
    config_answer answer;

    function string text();
      case (kind)
        ITEM_CMD:    return $sformatf("cmd stream=%0d cid=%04h t=%0d%s", stream, cid, stamp, optional ? " (optional)" : "");
        ITEM_RESP:   return $sformatf("resp stream=%0d cid=%04h t=%0d%s", stream, cid, stamp, optional ? " (optional)" : "");
        ITEM_CONFIG: return "config access";
        default:     return $sformatf("time %0d", stamp);
      endcase
    endfunction
  endclass

  // expected answer to one configuration access
  class config_answer;
    int serial;
    int epoch;
    bit write;
    bit core;
    bit [7:0] address;
    bit [15:0] tag;
    bit [31:0] wdata;
    bit optional;
    bit known;
    bit [31:0] low;
    bit [31:0] high;
    bit seen;
    bit checked;
    bit [31:0] seen_value;

    function string text();
      return $sformatf("%s addr=%02h tag=%04h", write ? "write" : "read", address, tag);
    endfunction
  endclass

  // boundary tracking of a stream in sync
  class sync_state;
    int off;
    int plen;
    int span;
    header_t hdr;

    function void clear();
      off = 0;
      plen = 0;
      span = 0;
    endfunction

    function void copy(sync_state other);
      off = other.off;
      plen = other.plen;
      span = other.span;
      hdr = other.hdr;
    endfunction

    // bytes of an incomplete header span, 0 when none is open
    function int partial();
      if (plen == 0)
        return off;
      return (off < span) ? off : 0;
    endfunction
  endclass

  class stream_state;
    bit history;
    bit [31:0] next_seq;
    bit in_sync;
    sync_state sync;
    bit [7:0] hunt_byte[$];
    int hunt_run[$];
    bit hunt_definite[$];
    bit shadow;
    sync_state shadow_sync;
    int run;
    int words;
    int shadow_words;
    bit lost_pending;
    longint unsigned last_cycle;

    function new();
      sync = new();
      shadow_sync = new();
    endfunction

    function void clear_hunt();
      hunt_byte.delete();
      hunt_run.delete();
      hunt_definite.delete();
    endfunction

    function void hunt_push(bit [7:0] b, int run_id, bit definite);
      hunt_byte.push_back(b);
      hunt_run.push_back(run_id);
      hunt_definite.push_back(definite);
    endfunction

    function void hunt_trim(int keep);
      while (hunt_byte.size() > keep) begin
        void'(hunt_byte.pop_front());
        void'(hunt_run.pop_front());
        void'(hunt_definite.pop_front());
      end
    endfunction
  endclass

  // segment side: beats in, FIFO items and configuration answers out
  class segment_model;
    int verifiers;
    bit verifiers_known;
    stream_state streams[1024];
    fifo_item items[$];
    config_answer answers[$];
    longint unsigned count_low[12];
    longint unsigned count_high[12];
    bit hunt_enable;
    longint unsigned base;
    bit base_loaded;
    longint unsigned latest;
    longint unsigned cycle;
    int idle;
    int prev_stream;
    int last_conn;
    int pool_words;
    int pool_maybe;
    int holders[$];
    int serial;
    int epoch;
    int uncertain;
    string notes[$];
    int outstanding;
    bit queue_blocked;
    bit optional_window;
    longint unsigned drop_confirmed;
    int unsigned drops_unresolved;
    longint unsigned capsules_made;

    function new();
      foreach (streams[i])
        streams[i] = new();
      verifiers = 4;
      verifiers_known = 0;
      epoch = 0;
      serial = 0;
      latest = 0;
      reset();
    endfunction

    // segment reset: everything on this side is cleared
    function void reset();
      foreach (streams[i]) begin
        streams[i].history = 0;
        streams[i].in_sync = 0;
        streams[i].sync.clear();
        streams[i].clear_hunt();
        streams[i].shadow = 0;
        streams[i].run = 0;
        streams[i].words = 0;
        streams[i].shadow_words = 0;
        streams[i].lost_pending = 0;
        streams[i].last_cycle = 0;
      end
      foreach (count_low[i]) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      hunt_enable = 1;
      base = 0;
      base_loaded = 0;
      idle = 0;
      prev_stream = -1;
      last_conn = -1;
      pool_words = 0;
      pool_maybe = 0;
      holders.delete();
      outstanding = 0;
      queue_blocked = 0;
      drop_confirmed = 0;
      epoch++;

      // records not yet read by the core may be lost, and so may pending answers
      foreach (items[i])
        items[i].optional = 1;
      foreach (answers[i])
        if (!answers[i].seen)
          answers[i].optional = 1;
    endfunction

    function int responses_queued();
      int n;
      n = 0;
      foreach (items[i])
        if (items[i].kind == ITEM_RESP)
          n++;
      return n;
    endfunction

    function void note(string text);
      uncertain++;
      if (notes.size() < 20)
        notes.push_back(text);
    endfunction

    function void bump(int address, bit definite = 1);
      count_high[address - REG_BEATS]++;
      if (definite)
        count_low[address - REG_BEATS]++;
    endfunction

    function longint unsigned time_ns();
      return base / 25;
    endfunction

    // time base: load the first in_time after reset and then a later one,
    // else advance 0.64 ns (16/25 ns)
    function bit advance_time(bit accepted, bit [47:0] stamp);
      bit [47:0] now;
      bit [47:0] diff;
      now = 48'(base / 25);
      diff = stamp - now;
      if (accepted && (!base_loaded || (!diff[47] && diff != 0))) begin
        base = longint'(stamp) * 25;
        base_loaded = 1;
        if (base / 25 > latest)
          latest = base / 25;
        return 1;
      end
      base = base + 16;
      if (base / 25 > latest)
        latest = base / 25;
      return 0;
    endfunction

    // one seg_clk cycle out of reset, with the beat accepted in it
    function void step(bit accepted, beat_t b);
      bit exact;
      cycle++;
      exact = advance_time(accepted, b.stamp);
      if (accepted) begin
        idle = 0;
        b.stamp = 48'(time_ns());
        beat(b, exact);
      end else begin
        idle++;
        if (idle % 1024 == 0)
          push_time();
      end
    endfunction

    function void push_time();
      fifo_item it;
      it = new();
      it.kind = ITEM_TIME;
      it.serial = serial++;
      it.cycle = cycle;
      it.stamp = 48'(time_ns());
      it.exact = 0;
      items.push_back(it);
    endfunction

    function void beat(beat_t b, bit exact);
      if (b.conn > 11'd1024) begin
        bump(REG_CONN_RANGE);
        last_conn = int'(b.conn);
        return;
      end
      if (b.bytes == 0 || b.bytes > 6'd32) begin
        bump(REG_BAD_BEAT);
        if (b.conn < 11'd1024)
          bump(REG_BEATS, 0);
        last_conn = int'(b.conn);
        return;
      end
      if (b.conn == 11'd1024) begin
        config_beat(b);
        last_conn = 1024;
        return;
      end
      stream_beat(b, exact);
    endfunction

    // --- configuration ---------------------------------------------------

    function void config_beat(beat_t b);
      config_answer a;
      fifo_item it;
      bit [7:0] d[8];
      for (int i = 0; i < 8; i++)
        d[i] = b.data[8*i +: 8];
      if (b.bytes < 8 || (d[0] != 8'h01 && d[0] != 8'h02)) begin
        bump(REG_BAD_CONFIG);
        return;
      end

      a = new();
      if (outstanding >= CONFIG_QUEUE) begin
        if (queue_blocked) begin
          bump(REG_BAD_CONFIG);
          return;
        end
        a.optional = 1;
        bump(REG_BAD_CONFIG, 0);
      end
      a.serial = serial++;
      a.epoch = epoch;
      a.write = d[0] == 8'h01;
      a.address = d[1];
      a.tag = {d[3], d[2]};
      a.wdata = {d[7], d[6], d[5], d[4]};
      a.core = d[1][7];
      outstanding++;

      if (a.write) begin
        a.known = 1;
        a.low = a.wdata;
        a.high = a.wdata;
      end
      if (a.core) begin
        it = new();
        it.kind = ITEM_CONFIG;
        it.serial = a.serial;
        it.cycle = cycle;
        // the access may carry the time base of a few cycles later
        it.stamp = 48'(time_ns() + 1);
        it.optional = optional_window;
        it.answer = a;
        items.push_back(it);
      end else if (a.write) begin
        if (a.address == REG_SEG_CONTROL)
          set_hunt_enable(a.wdata[0]);
      end else begin
        a.known = 1;
        read_segment(a.address, a.low, a.high);
      end
      answers.push_back(a);
    endfunction

    function void read_segment(bit [7:0] address, output bit [31:0] low, output bit [31:0] high);
      int unsigned capsules;
      low = 0;
      high = 0;
      case (int'(address))
        REG_ID: begin
          low = BLOCK_ID;
          high = BLOCK_ID;
        end
        REG_PARAMS: begin
          low = verifiers_known ? 32'(verifiers) : 32'd2;
          high = verifiers_known ? 32'(verifiers) : 32'd5;
        end
        REG_SEG_CONTROL: begin
          low = {31'd0, hunt_enable};
          high = low;
        end
        REG_FIFO_DROP: begin
          capsules = 0;
          foreach (items[i])
            if (items[i].kind <= ITEM_RESP)
              capsules++;
          low = 32'(drop_confirmed);
          high = 32'(drop_confirmed + capsules - ((capsules > drops_unresolved) ? drops_unresolved : capsules));
        end
        default: begin
          if (address >= REG_BEATS && address <= REG_UNCHECKED) begin
            low = 32'(count_low[address - REG_BEATS]);
            high = 32'(count_high[address - REG_BEATS]);
          end
        end
      endcase
    endfunction

    // bytes that arrived while hunting was off no longer give the guarantee
    function void set_hunt_enable(bit value);
      if (value && !hunt_enable)
        foreach (streams[i])
          foreach (streams[i].hunt_definite[k])
            streams[i].hunt_definite[k] = 0;
      hunt_enable = value;
    endfunction

    // --- straddle pool ------------------------------------------------------

    function void pool_release(int s);
      stream_state st;
      st = streams[s];
      pool_words -= st.words;
      pool_maybe -= st.shadow_words;
      if (st.words != 0)
        foreach (holders[i])
          if (holders[i] == s) begin
            holders.delete(i);
            break;
          end
      st.words = 0;
      st.shadow_words = 0;
    endfunction

    // words that the block may not hold at this moment
    function int pool_slack(int arriving);
      int slack;
      slack = pool_maybe;
      if (arriving >= 0)
        slack += streams[arriving].words + streams[arriving].shadow_words;
      foreach (holders[i])
        if (holders[i] != arriving && cycle - streams[holders[i]].last_cycle <= 16)
          slack += streams[holders[i]].words;
      return slack;
    endfunction

    // the stream that the previous beat belonged to has been left
    function void leave(int p, int arriving);
      stream_state st;
      int need;
      int free_words;
      st = streams[p];
      free_words = POOL_WORDS - pool_words - pool_maybe;
      if (st.in_sync) begin
        need = (st.sync.partial() + 31) / 32;
        if (need == 0)
          return;
        if (need <= free_words) begin
          st.words = need;
          pool_words += need;
          holders.push_back(p);
        end else if (need > free_words + pool_slack(arriving)) begin
          bump(REG_POOL_EMPTY);
          st.in_sync = 0;
          st.sync.clear();
          st.clear_hunt();
          st.lost_pending = 1;
        end else begin
          note($sformatf("stream %0d: save of %0d words at the edge of the pool", p, need));
          st.words = need;
          pool_words += need;
          holders.push_back(p);
        end
      end else if (st.shadow) begin
        need = (st.shadow_sync.partial() + 31) / 32;
        if (need == 0)
          return;
        if (need <= free_words) begin
          st.shadow_words = need;
          pool_maybe += need;
        end else begin
          bump(REG_POOL_EMPTY, 0);
          st.shadow = 0;
        end
      end
    endfunction

    // --- streams --------------------------------------------------------------

    function void stream_beat(beat_t b, bit exact);
      int s;
      int n;
      stream_state st;
      bit [7:0] d[32];
      s = int'(b.conn);
      n = int'(b.bytes);
      st = streams[s];
      for (int i = 0; i < 32; i++)
        d[i] = b.data[8*i +: 8];
      bump(REG_BEATS);

      if (prev_stream >= 0 && prev_stream != s)
        leave(prev_stream, s);
      if (last_conn != s)
        st.run++;

      if (st.lost_pending && cycle - st.last_cycle <= 16)
        note($sformatf("stream %0d: lost header resumed within 16 cycles", s));
      st.lost_pending = 0;

      // contiguity
      if (!st.history || b.gap || b.seq != st.next_seq) begin
        if (st.history)
          bump(REG_GAPS);
        pool_release(s);
        st.in_sync = 0;
        st.sync.clear();
        st.shadow = 0;
        st.clear_hunt();
        st.history = 1;
      end else begin
        pool_release(s);
      end
      st.next_seq = b.seq + 32'(n);
      st.last_cycle = cycle;
      prev_stream = s;
      last_conn = s;

      if (st.in_sync)
        sync_beat(s, d, n, b.stamp, exact);
      else
        hunt_beat(s, d, 0, n, b.stamp, exact, 1);
    endfunction

    function void sync_beat(int s, bit [7:0] d[32], int n, bit [47:0] stamp, bit exact);
      stream_state st;
      int at;
      int reason;
      st = streams[s];
      at = sync_feed(st.sync, s, d, 0, n, 0, stamp, exact, reason);
      if (at < 0)
        return;

      st.in_sync = 0;
      st.clear_hunt();
      if (reason == LEFT_LOST) begin
        // the implausible header's own bytes may serve a later candidate
        for (int i = 0; i < 8; i++)
          st.hunt_push(st.sync.hdr[i], -1, 0);
        st.sync.clear();
        hunt_beat(s, d, at + 1, n, stamp, exact, 0);
      end else begin
        st.sync.clear();
        for (int i = at + 1; i < n; i++)
          st.hunt_push(d[i], st.run, 0);
        st.hunt_trim(75);
      end
    endfunction

    // Feed bytes [from, to) in sync. Returns the index of the byte at which sync
    // ended, or -1.
    function int sync_feed(sync_state sy, int s, bit [7:0] d[32], int from, int to, bit optional,
                           bit [47:0] stamp, bit exact, output int reason);
      int off;
      int plen;
      int span;
      int at;
      header_t hdr;

      // work on copies, which is much faster than going through the handle
      off = sy.off;
      plen = sy.plen;
      span = sy.span;
      hdr = sy.hdr;
      reason = LEFT_NONE;
      at = -1;
      for (int i = from; i < to; i++) begin
        if (plen == 0 || off < span)
          hdr[off] = d[i];
        off++;
        if (off == 8) begin
          if (!plausible(hdr)) begin
            bump(REG_SYNC_LOST, !optional);
            reason = LEFT_LOST;
            at = i;
            break;
          end
          plen = int'({hdr[7], hdr[6], hdr[5], hdr[4]});
          span = span_of(hdr);
        end
        if (plen != 0 && off == span) begin
          if (!header_done(hdr, s, optional, stamp, exact)) begin
            reason = LEFT_DIGEST;
            at = i;
            break;
          end
        end
        if (plen != 0 && off == plen) begin
          off = 0;
          plen = 0;
          span = 0;
        end
      end
      sy.off = off;
      sy.plen = plen;
      sy.span = span;
      sy.hdr = hdr;
      return at;
    endfunction

    // a complete span: digest check, then a record or a parity count
    function bit header_done(header_t h, int s, bit optional, bit [47:0] stamp, bit exact);
      if (h[1][0] && !digest_ok(h)) begin
        bump(REG_DIGEST_ERR, !optional);
        return 0;
      end
      capsule(h, s, optional, stamp, exact);
      return 1;
    endfunction

    function void capsule(header_t h, int s, bit optional, bit [47:0] stamp, bit exact);
      fifo_item it;
      bit odd;
      odd = s % 2 == 1;
      if (h[0] != 8'h04 && h[0] != 8'h05)
        return;
      if ((h[0] == 8'h04) == odd) begin
        bump(REG_PARITY, !optional);
        return;
      end
      it = new();
      it.serial = serial++;
      it.cycle = cycle;
      it.optional = optional || optional_window;
      it.stream = s;
      it.stamp = stamp;
      it.exact = exact;
      if (h[0] == 8'h04) begin
        it.kind = ITEM_CMD;
        it.opcode = h[8];
        it.cid = {h[11], h[10]};
        it.nsid = {h[15], h[14], h[13], h[12]};
        it.nlb = {h[57], h[56]};
      end else begin
        it.kind = ITEM_RESP;
        it.nsid = {h[11], h[10], h[9], h[8]};
        it.cid = {h[21], h[20]};
        it.status = {h[23], h[22]};
      end
      capsules_made++;
      items.push_back(it);
    endfunction

    // Hunting over bytes [from, n) of a beat. Candidates end in this beat,
    // carry a header digest and were received since the hunt began.
    function void hunt_beat(int s, bit [7:0] d[32], int from, int n, bit [47:0] stamp, bit exact, bit definite);
      stream_state st;
      int first;
      int plausible_count;
      int cand_start[$];
      int cand_end[$];
      int last;
      bit last_sure;
      header_t h;
      st = streams[s];
      first = st.hunt_byte.size();
      for (int i = from; i < n; i++)
        st.hunt_push(d[i], st.run, definite);

      // candidates whose span ends in this beat
      plausible_count = 0;
      if (hunt_enable) begin
        for (int e = first; e < st.hunt_byte.size(); e++) begin
          for (int k = 0; k < 2; k++) begin
            int span;
            int start;
            span = (k == 0) ? 28 : 76;
            start = e - span + 1;
            if (start < 0)
              continue;
            for (int j = 0; j < 8; j++)
              h[j] = st.hunt_byte[start + j];
            if (!plausible(h) || !h[1][0] || span_of(h) != span)
              continue;
            plausible_count++;
            for (int j = 8; j < span; j++)
              h[j] = st.hunt_byte[start + j];
            if (!digest_ok(h))
              continue;
            cand_start.push_back(start);
            cand_end.push_back(e);
          end
        end
      end
      if (plausible_count > verifiers)
        note($sformatf("stream %0d: %0d plausible spans end in one beat", s, plausible_count));

      if (cand_start.size() == 0) begin
        if (st.shadow)
          shadow_feed(s, d, from, n, stamp, exact);
        st.hunt_trim(75);
        return;
      end

      // the last candidate wins
      last = 0;
      foreach (cand_start[i])
        if (cand_start[i] > cand_start[last])
          last = i;
      last_sure = st.hunt_definite[cand_start[last]] && st.hunt_run[cand_start[last]] == st.run;

      if (last_sure) begin
        if (st.shadow) begin
          shadow_feed(s, d, from, cand_end[last] - first + from, stamp, exact);
          st.shadow = 0;
          pool_maybe -= st.shadow_words;
          st.shadow_words = 0;
        end else begin
          bump(REG_SYNC_FOUND, 0);
        end
        count_low[REG_SYNC_FOUND - REG_BEATS]++;
        for (int j = 0; j < 76; j++)
          h[j] = (cand_start[last] + j < st.hunt_byte.size()) ? st.hunt_byte[cand_start[last] + j] : 8'h00;
        st.in_sync = 1;
        st.sync.clear();
        st.sync.hdr = h;
        st.sync.plen = int'({h[7], h[6], h[5], h[4]});
        st.sync.span = span_of(h);
        st.sync.off = st.sync.span;
        capsule(h, s, 0, stamp, exact);
        if (st.sync.off == st.sync.plen)
          st.sync.clear();
        st.clear_hunt();
        sync_rest(s, d, cand_end[last] - first + from + 1, n, stamp, exact);
        return;
      end

      // possible only: the block may or may not be in sync from here on
      if (st.shadow) begin
        shadow_feed(s, d, from, n, stamp, exact);
      end else begin
        bump(REG_SYNC_FOUND, 0);
        foreach (cand_start[i]) begin
          for (int j = 0; j < 76; j++)
            h[j] = (cand_start[i] + j < st.hunt_byte.size()) ? st.hunt_byte[cand_start[i] + j] : 8'h00;
          capsule(h, s, 1, stamp, exact);
          if (i == last) begin
            st.shadow = 1;
            st.shadow_sync.clear();
            st.shadow_sync.hdr = h;
            st.shadow_sync.plen = int'({h[7], h[6], h[5], h[4]});
            st.shadow_sync.span = span_of(h);
            st.shadow_sync.off = st.shadow_sync.span;
            if (st.shadow_sync.off == st.shadow_sync.plen)
              st.shadow_sync.clear();
          end
        end
        shadow_feed(s, d, cand_end[last] - first + from + 1, n, stamp, exact);
      end
      st.hunt_trim(75);
    endfunction

    // rest of a beat after a hunt found its header
    function void sync_rest(int s, bit [7:0] d[32], int from, int n, bit [47:0] stamp, bit exact);
      stream_state st;
      int at;
      int reason;
      st = streams[s];
      at = sync_feed(st.sync, s, d, from, n, 0, stamp, exact, reason);
      if (at < 0)
        return;
      st.in_sync = 0;
      st.clear_hunt();
      if (reason == LEFT_LOST) begin
        for (int i = 0; i < 8; i++)
          st.hunt_push(st.sync.hdr[i], -1, 0);
        st.sync.clear();
        hunt_beat(s, d, at + 1, n, stamp, exact, 0);
      end else begin
        st.sync.clear();
        for (int i = at + 1; i < n; i++)
          st.hunt_push(d[i], st.run, 0);
        st.hunt_trim(75);
      end
    endfunction

    // the branch in which the block synchronized at a header that crossed a switch
    function void shadow_feed(int s, bit [7:0] d[32], int from, int to, bit [47:0] stamp, bit exact);
      stream_state st;
      int at;
      int reason;
      st = streams[s];
      if (from >= to)
        return;
      at = sync_feed(st.shadow_sync, s, d, from, to, 1, stamp, exact, reason);
      if (at >= 0) begin
        note($sformatf("stream %0d: the possible sync branch lost sync", s));
        st.shadow = 0;
      end
    endfunction
  endclass

  // one pairing table entry
  typedef struct {
    bit valid;
    bit [24:0] key;
    int stream;
    bit [15:0] cid;
    bit [7:0] opcode;
    bit [31:0] nsid;
    bit [15:0] nlb;
    bit [47:0] stamp;
    bit exact;
  } entry_t;

  typedef struct packed {
    bit [31:0] joined;
    bit [31:0] timeouts;
    bit [31:0] unmatched;
    bit [31:0] overflows;
    bit [31:0] replaced;
    bit [31:0] capsules;
    bit [47:0] core_time;
    bit [63:0] cycle;
  } snapshot_t;

  // expected output of one FIFO item
  typedef struct {
    bit valid;
    bit [255:0] value;
    bit loose;
  } expect_t;

  // core side: pairing table, counters, core registers
  class core_model;
    entry_t ways[8][256][2];
    snapshot_t now;
    snapshot_t history[$];
    snapshot_t oldest;
    bit [38:0] age_limit;
    bit [38:0] limit_out;
    bit [38:0] limit_out_before;
    bit limit_open;
    int stored;
    bit time_known;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (ways[b, s, w])
        ways[b][s][w].valid = 0;
      now = '0;
      oldest = '0;
      history.delete();
      age_limit = AGE_LIMIT_RESET;
      limit_out = AGE_LIMIT_RESET;
      limit_out_before = AGE_LIMIT_RESET;
      limit_open = 0;
      stored = 0;
      time_known = 0;
    endfunction

    function core_model clone();
      core_model c;
      c = new();
      c.ways = ways;
      c.now = now;
      c.history = history;
      c.oldest = oldest;
      c.age_limit = age_limit;
      c.limit_out = limit_out;
      c.limit_out_before = limit_out_before;
      c.limit_open = limit_open;
      c.stored = stored;
      c.time_known = time_known;
      return c;
    endfunction

    function bit find(bit [24:0] key, output int bank, output int set, output int way);
      int b;
      int s0;
      int s1;
      key_sets(key, b, s0, s1);
      for (int w = 0; w < 2; w++) begin
        if (ways[b][s0][w].valid && ways[b][s0][w].key == key) begin
          bank = b;
          set = s0;
          way = w;
          return 1;
        end
      end
      for (int w = 0; w < 2; w++) begin
        if (ways[b + 4][s1][w].valid && ways[b + 4][s1][w].key == key) begin
          bank = b + 4;
          set = s1;
          way = w;
          return 1;
        end
      end
      return 0;
    endfunction

    // the first time after reset loads, later ones move the core time forward
    function void see_time(bit [47:0] stamp);
      bit [47:0] diff;
      diff = stamp - now.core_time;
      if (!time_known || !diff[47])
        now.core_time = stamp;
      time_known = 1;
    endfunction

    // the output that an item makes; with commit, the table changes too
    function expect_t capsule(fifo_item it, bit commit);
      expect_t x;
      bit [24:0] key;
      int bank;
      int set;
      int way;
      int b;
      int s0;
      int s1;
      int n0;
      int n1;
      entry_t e;
      x.valid = 0;
      x.value = '0;
      x.loose = !it.exact;
      key = key_of(it.stream, it.cid);

      if (it.kind == ITEM_CMD) begin
        if (find(key, bank, set, way)) begin
          e = ways[bank][set][way];
          x.valid = 1;
          x.loose = x.loose || !e.exact;
          x.value = pack_record(KIND_REPLACED, e.stream, e.cid, e.opcode, e.nsid, e.nlb, 16'd0,
                                e.stamp[39:0], it.stamp, it.stamp[39:0] - e.stamp[39:0]);
          if (commit) begin
            now.replaced++;
            ways[bank][set][way] = entry_of(it, key);
          end
        end else begin
          key_sets(key, b, s0, s1);
          n0 = int'(ways[b][s0][0].valid) + int'(ways[b][s0][1].valid);
          n1 = int'(ways[b + 4][s1][0].valid) + int'(ways[b + 4][s1][1].valid);
          if (n0 == 2 && n1 == 2) begin
            x.valid = 1;
            x.value = pack_record(KIND_OVERFLOW, it.stream, it.cid, it.opcode, it.nsid, it.nlb, 16'd0,
                                  it.stamp[39:0], it.stamp, 40'd0);
            if (commit)
              now.overflows++;
          end else if (commit) begin
            if (n0 <= n1) begin
              bank = b;
              set = s0;
            end else begin
              bank = b + 4;
              set = s1;
            end
            way = ways[bank][set][0].valid ? 1 : 0;
            ways[bank][set][way] = entry_of(it, key);
            stored++;
          end
        end
      end else begin
        if (find(key, bank, set, way)) begin
          e = ways[bank][set][way];
          x.valid = 1;
          x.loose = x.loose || !e.exact;
          x.value = pack_record(KIND_JOINED, e.stream, e.cid, e.opcode, e.nsid, e.nlb, it.status,
                                e.stamp[39:0], it.stamp, it.stamp[39:0] - e.stamp[39:0]);
          if (commit) begin
            now.joined++;
            ways[bank][set][way].valid = 0;
            stored--;
          end
        end else begin
          x.valid = 1;
          x.value = pack_record(KIND_UNMATCHED, it.stream, it.cid, 8'd0, it.nsid, 16'd0, it.status,
                                40'd0, it.stamp, 40'd0);
          if (commit)
            now.unmatched++;
        end
      end

      if (commit) begin
        now.capsules++;
        see_time(it.stamp);
        now.cycle = it.cycle;
        history.push_back(now);
        if (history.size() > 256)
          oldest = history.pop_front();
      end
      return x;
    endfunction

    function entry_t entry_of(fifo_item it, bit [24:0] key);
      entry_t e;
      e.valid = 1;
      e.key = key;
      e.stream = it.stream;
      e.cid = it.cid;
      e.opcode = it.opcode;
      e.nsid = it.nsid;
      e.nlb = it.nlb;
      e.stamp = it.stamp;
      e.exact = it.exact;
      return e;
    endfunction

    // A core register access. The block may place it ahead of the capsule records
    // made in the last few cycles before it, so a counter read gets a range.
    function void access(fifo_item it, int reorder_cycles, bit update_answer);
      config_answer a;
      snapshot_t early;
      a = it.answer;
      early = oldest;
      foreach (history[i])
        if (history[i].cycle + 64'(reorder_cycles) <= it.cycle)
          early = history[i];
      if (a.write) begin
        if (a.address == REG_AGE_LIMIT_LO)
          age_limit[31:0] = a.wdata;
        if (a.address == REG_AGE_LIMIT_HI)
          age_limit[38:32] = a.wdata[6:0];
        return;
      end
      if (!update_answer)
        return;
      a.known = 1;
      a.low = 0;
      a.high = 0;
      case (int'(a.address))
        REG_AGE_LIMIT_LO: begin a.low = age_limit[31:0]; a.high = a.low; end
        REG_AGE_LIMIT_HI: begin a.low = {25'd0, age_limit[38:32]}; a.high = a.low; end
        REG_JOINED:       begin a.low = early.joined;    a.high = now.joined; end
        REG_TIMEOUTS:     begin a.low = early.timeouts;  a.high = now.timeouts; end
        REG_UNMATCHED:    begin a.low = early.unmatched; a.high = now.unmatched; end
        REG_OVERFLOWS:    begin a.low = early.overflows; a.high = now.overflows; end
        REG_REPLACED:     begin a.low = early.replaced;  a.high = now.replaced; end
        REG_CAPSULES:     begin a.low = early.capsules;  a.high = now.capsules; end
        REG_CORE_TIME_LO: begin a.low = early.core_time[31:0]; a.high = it.stamp[31:0] + 32'd128; end
        REG_CORE_TIME_HI: begin a.low = {16'd0, early.core_time[47:32]}; a.high = {16'd0, it.stamp[47:32]}; end
        default: ;
      endcase
      // aging is not tied to FIFO order
      if (a.address == REG_TIMEOUTS) begin
        a.low = 0;
        a.high = a.high + 32'd64;
      end
      if (a.address == REG_CORE_TIME_LO && a.low > a.high)
        a.high = 32'hFFFF_FFFF;
    endfunction

    function void timeout_seen();
      now.timeouts++;
    endfunction

    // AGE_LIMIT in the order of the output records. A write applies from
    // the FIFO record after it on, so until that record comes out a TIMEOUT
    // may still use the old limit. Every record but a TIMEOUT comes from a
    // FIFO record.
    function void limit_order(bit [255:0] r);
      bit [7:0] address;
      address = r[239:232];
      if (int'(r[255:252]) == KIND_ACK && (address == REG_AGE_LIMIT_LO || address == REG_AGE_LIMIT_HI)) begin
        limit_out_before = limit_out;
        if (address == REG_AGE_LIMIT_LO)
          limit_out[31:0] = r[31:0];
        else
          limit_out[38:32] = r[6:0];
        limit_open = 1;
      end else begin
        limit_open = 0;
      end
    endfunction
  endclass

endpackage

// record checker

package puffbird_checker_pkg;
  import puffbird_model_pkg::*;

  localparam bit [255:0] TIME_FIELDS = {142'd0, {40{1'b1}}, {48{1'b1}}, {40{1'b1}}, 26'd0};

  function automatic string register_name(bit [7:0] address);
    case (int'(address))
      REG_ID:           return "ID";
      REG_PARAMS:       return "PARAMS";
      REG_SEG_CONTROL:  return "SEG_CONTROL";
      REG_BEATS:        return "BEATS";
      REG_CONN_RANGE:   return "CONN_RANGE";
      REG_BAD_BEAT:     return "BAD_BEAT";
      REG_GAPS:         return "GAPS";
      REG_SYNC_FOUND:   return "SYNC_FOUND";
      REG_SYNC_LOST:    return "SYNC_LOST";
      REG_DIGEST_ERR:   return "DIGEST_ERR";
      REG_POOL_EMPTY:   return "POOL_EMPTY";
      REG_PARITY:       return "PARITY";
      REG_FIFO_DROP:    return "FIFO_DROP";
      REG_BAD_CONFIG:   return "BAD_CONFIG";
      REG_UNCHECKED:    return "UNCHECKED";
      REG_AGE_LIMIT_LO: return "AGE_LIMIT_LO";
      REG_AGE_LIMIT_HI: return "AGE_LIMIT_HI";
      REG_JOINED:       return "JOINED";
      REG_TIMEOUTS:     return "TIMEOUTS";
      REG_UNMATCHED:    return "UNMATCHED";
      REG_OVERFLOWS:    return "OVERFLOWS";
      REG_REPLACED:     return "REPLACED";
      REG_CAPSULES:     return "CAPSULES";
      REG_CORE_TIME_LO: return "CORE_TIME_LO";
      REG_CORE_TIME_HI: return "CORE_TIME_HI";
      default:          return $sformatf("register %02h", address);
    endcase
  endfunction

  function automatic bit near(bit [47:0] a, bit [47:0] b, int width, int slack);
    bit [47:0] diff;
    bit [47:0] mask;
    mask = (width >= 48) ? '1 : ((48'd1 << width) - 48'd1);
    diff = (a - b) & mask;
    return diff <= 48'(slack) || ((b - a) & mask) <= 48'(slack);
  endfunction

  // compares the block's records with the model, one output record at a time
  class record_checker;
    segment_model seg;
    core_model core;
    int errors;
    int printed;
    int reorder_cycles;
    longint unsigned outputs;
    longint unsigned capsule_outputs;
    longint unsigned kinds[16];
    longint unsigned drops;
    longint unsigned dropped_items;
    int pending_drop;
    bit loose_drops;
    longint unsigned loose_drop_count;
    longint unsigned optional_skipped;
    longint unsigned optional_seen;
    longint unsigned answers_seen;
    fifo_item maybe_commands[$];
    bit [255:0] last_record;
    longint unsigned timeouts;
    bit quiet_answers;

    function new(segment_model s, core_model c);
      seg = s;
      core = c;
      reorder_cycles = 48;
    endfunction

    // a broken block floods the checker, so the run ends after 50 mismatches
    function void fail(string text);
      errors++;
      if (printed < 25) begin
        $display("MISMATCH %s", text);
        printed++;
      end
      if (errors >= 50) begin
        $display("summary: stopped after %0d mismatches", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function bit same(expect_t x, bit [255:0] r);
      if (!x.loose)
        return x.value == r;
      if ((x.value & ~TIME_FIELDS) != (r & ~TIME_FIELDS))
        return 0;
      return near({8'd0, x.value[153:114]}, {8'd0, r[153:114]}, 40, 1)
          && near(x.value[113:66], r[113:66], 48, 1)
          && near({8'd0, x.value[65:26]}, {8'd0, r[65:26]}, 40, 2);
    endfunction

    function void observe(bit [255:0] r);
      int kind;
      kind = int'(r[255:252]);
      outputs++;
      kinds[kind]++;
      last_record = r;
      if (kind != KIND_TIMEOUT)
        core.limit_order(r);
      case (kind)
        KIND_JOINED, KIND_REPLACED, KIND_UNMATCHED, KIND_OVERFLOW: capsule_output(r);
        KIND_DROP: drop_notice(r);
        KIND_TIMEOUT: timeout_output(r);
        KIND_READBACK, KIND_ACK: answer_output(r);
        default: fail($sformatf("record of unknown kind: %h", r));
      endcase
    endfunction

    // --- capsule records ---------------------------------------------------

    function void pass_item(fifo_item it);
      if (it.kind == ITEM_CONFIG)
        core_access(it);
      else if (it.kind == ITEM_TIME)
        core.see_time(it.stamp - 48'd16);
    endfunction

    function void core_access(fifo_item it);
      if (it.optional && !it.answer.seen) begin
        core.access(it, reorder_cycles, 0);
        return;
      end
      core.access(it, reorder_cycles, 1);
      if (it.answer.seen)
        check_answer(it.answer);
    endfunction

    // a skipped optional command may have been taken by the block
    function bit recall(fifo_item it);
      bit [24:0] key;
      key = key_of(it.stream, it.cid);
      foreach (maybe_commands[i]) begin
        if (key_of(maybe_commands[i].stream, maybe_commands[i].cid) == key) begin
          void'(core.capsule(maybe_commands[i], 1));
          maybe_commands.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function void capsule_output(bit [255:0] r);
      fifo_item it;
      expect_t x;
      capsule_outputs++;
      if (pending_drop > 0 && !loose_drops) begin
        resolve_drop(r, 1);
        return;
      end
      while (seg.items.size() > 0) begin
        it = seg.items[0];
        if (it.kind >= ITEM_CONFIG) begin
          pass_item(it);
          void'(seg.items.pop_front());
          continue;
        end
        x = core.capsule(it, 0);
        if (!x.valid) begin
          if (it.optional) begin
            maybe_commands.push_back(it);
            optional_skipped++;
          end else begin
            void'(core.capsule(it, 1));
          end
          void'(seg.items.pop_front());
          continue;
        end
        if (same(x, r)) begin
          void'(core.capsule(it, 1));
          if (it.optional)
            optional_seen++;
          void'(seg.items.pop_front());
          return;
        end
        if (recall(it)) begin
          x = core.capsule(it, 0);
          if (x.valid && same(x, r)) begin
            void'(core.capsule(it, 1));
            void'(seg.items.pop_front());
            return;
          end
        end
        if (it.optional) begin
          optional_skipped++;
          void'(seg.items.pop_front());
          continue;
        end
        mismatch(x, r);
        return;
      end
      fail($sformatf("record with none expected: %s", record_text(r)));
    endfunction

    // report, then resynchronize on a later item that gives this record
    function void mismatch(expect_t x, bit [255:0] r);
      core_model trial;
      expect_t y;
      int limit;
      fail($sformatf("expected %s", record_text(x.value)));
      fail($sformatf("     got %s", record_text(r)));
      limit = (seg.items.size() < 32) ? seg.items.size() : 32;
      trial = core.clone();
      for (int i = 1; i < limit; i++) begin
        if (seg.items[i].kind >= ITEM_CONFIG)
          continue;
        y = trial.capsule(seg.items[i], 0);
        if (y.valid && same(y, r)) begin
          for (int k = 0; k < i; k++) begin
            if (seg.items[0].kind < ITEM_CONFIG)
              void'(core.capsule(seg.items[0], 1));
            else
              pass_item(seg.items[0]);
            void'(seg.items.pop_front());
          end
          void'(core.capsule(seg.items[0], 1));
          void'(seg.items.pop_front());
          return;
        end
      end
    endfunction

    // --- drop notices --------------------------------------------------------

    function void drop_notice(bit [255:0] r);
      int n;
      n = int'(r[31:0]);
      if (r[251:32] != '0)
        fail($sformatf("DROP notice with stray bits: %h", r));
      if (n == 0)
        fail("DROP notice with a count of 0");
      drops += n;
      seg.drop_confirmed += n;
      if (loose_drops) begin
        loose_drop_count += n;
        return;
      end
      pending_drop += n;
      seg.drops_unresolved = pending_drop;
    endfunction

    // Try k silent deliveries, then n drops, then the record r (or silence to the end).
    function bit trial(int k, int n, bit [255:0] r, bit has_next);
      core_model t;
      expect_t x;
      int delivered;
      int dropped;
      t = core.clone();
      delivered = 0;
      dropped = 0;
      foreach (seg.items[i]) begin
        if (seg.items[i].kind == ITEM_CONFIG) begin
          t.access(seg.items[i], reorder_cycles, 0);
          continue;
        end
        if (seg.items[i].kind == ITEM_TIME)
          continue;
        if (delivered < k) begin
          x = t.capsule(seg.items[i], 0);
          if (x.valid)
            return 0;
          void'(t.capsule(seg.items[i], 1));
          delivered++;
          continue;
        end
        if (dropped < n) begin
          dropped++;
          continue;
        end
        x = t.capsule(seg.items[i], 0);
        if (!x.valid) begin
          void'(t.capsule(seg.items[i], 1));
          continue;
        end
        if (!has_next)
          return 0;
        return same(x, r);
      end
      return !has_next && dropped == n;
    endfunction

    function void resolve_drop(bit [255:0] r, bit has_next);
      int n;
      int found;
      int delivered;
      int dropped;
      fifo_item it;
      n = pending_drop;
      pending_drop = 0;
      seg.drops_unresolved = 0;
      found = -1;
      for (int k = 0; k <= 64 && k <= seg.items.size(); k++) begin
        if (trial(k, n, r, has_next)) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("DROP of %0d does not fit the records around it (next %s)", n,
                       has_next ? record_text(r) : "none"));
        if (has_next)
          capsule_output(r);
        return;
      end

      delivered = 0;
      dropped = 0;
      while (seg.items.size() > 0 && dropped < n) begin
        it = seg.items.pop_front();
        if (it.kind >= ITEM_CONFIG) begin
          pass_item(it);
        end else if (delivered < found) begin
          void'(core.capsule(it, 1));
          delivered++;
        end else begin
          dropped++;
          dropped_items++;
        end
      end
      if (has_next) begin
        capsule_outputs--;
        capsule_output(r);
      end
    endfunction

    // --- aging ------------------------------------------------------------------

    function void timeout_output(bit [255:0] r);
      bit [24:0] key;
      int bank;
      int set;
      int way;
      entry_t e;
      bit [255:0] x;
      bit [39:0] age;
      bit [39:0] wanted;
      fifo_item it;
      timeouts++;
      if (!quiet_answers)
        $display("  record %s", record_text(r));
      key = key_of(int'(r[251:242]), r[241:226]);

      // register writes ahead of it have taken effect in the block
      while (seg.items.size() > 0 && seg.items[0].kind >= ITEM_CONFIG)
        pass_item(seg.items.pop_front());

      // the command may still sit behind silent items
      while (!core.find(key, bank, set, way) && seg.items.size() > 0 && pending_drop == 0) begin
        it = seg.items[0];
        if (it.kind < ITEM_CONFIG) begin
          if (core.capsule(it, 0).valid || it.optional)
            break;
          void'(core.capsule(it, 1));
        end else begin
          pass_item(it);
        end
        void'(seg.items.pop_front());
      end
      if (!core.find(key, bank, set, way)) begin
        foreach (maybe_commands[i])
          if (key_of(maybe_commands[i].stream, maybe_commands[i].cid) == key) begin
            void'(recall(maybe_commands[i]));
            break;
          end
      end
      if (!core.find(key, bank, set, way)) begin
        fail($sformatf("TIMEOUT for a command that is not stored: %s", record_text(r)));
        return;
      end

      e = core.ways[bank][set][way];
      x = pack_record(KIND_TIMEOUT, e.stream, e.cid, e.opcode, e.nsid, e.nlb, 16'd0,
                      e.stamp[39:0], r[113:66], r[65:26]);
      if (e.exact ? (x != r) : ((x & ~TIME_FIELDS) != (r & ~TIME_FIELDS) || !near({8'd0, e.stamp[39:0]}, {8'd0, r[153:114]}, 40, 1)))
        fail($sformatf("TIMEOUT fields: expected %s, got %s", record_text(x), record_text(r)));

      age = r[65:26];
      wanted = r[105:66] - e.stamp[39:0];
      if (!near({8'd0, age}, {8'd0, wanted}, 40, e.exact ? 0 : 1))
        fail($sformatf("TIMEOUT age %0d is not retirement time minus command time (%0d)", age, wanted));
      if (age[39] || !limit_passed(age))
        fail($sformatf("TIMEOUT with age %0d, not above AGE_LIMIT %0d or a limit in flight", age,
                       core.limit_out));
      // a segment reset can take the time base back below the core time
      if (r[113:66] > 48'(seg.latest + 2))
        fail($sformatf("TIMEOUT at core time %0d, later than the time base has been %0d", r[113:66], seg.latest));
      // the core has read the command, so its time cannot be earlier
      if (r[113:66] + 48'(e.exact ? 0 : 1) < e.stamp)
        fail($sformatf("TIMEOUT at core time %0d, earlier than its command's time %0d", r[113:66], e.stamp));

      core.ways[bank][set][way].valid = 0;
      core.stored--;
      core.timeout_seen();
    endfunction

    // A write is in flight from the acceptance of its beat until the FIFO
    // record after it (interface.rst, Configuration and Where requests
    // meet). Its limit and the one before it may both apply to a TIMEOUT.
    function bit limit_passed(bit [39:0] age);
      bit [38:0] limit;
      if (core.limit_out != 0 && age > {1'b0, core.limit_out})
        return 1;
      if (core.limit_open && core.limit_out_before != 0 && age > {1'b0, core.limit_out_before})
        return 1;
      limit = core.limit_out;
      foreach (seg.answers[i]) begin
        if (seg.answers[i].write && !seg.answers[i].seen) begin
          if (seg.answers[i].address == REG_AGE_LIMIT_LO)
            limit[31:0] = seg.answers[i].wdata;
          else if (seg.answers[i].address == REG_AGE_LIMIT_HI)
            limit[38:32] = seg.answers[i].wdata[6:0];
          else
            continue;
          if (limit != 0 && age > {1'b0, limit})
            return 1;
        end
      end
      return 0;
    endfunction

    // --- configuration answers ----------------------------------------------

    function void answer_output(bit [255:0] r);
      config_answer a;
      int kind;
      kind = int'(r[255:252]);
      if (r[251:240] != '0 || r[215:32] != '0)
        fail($sformatf("answer with stray bits: %h", r));
      while (seg.answers.size() > 0) begin
        a = seg.answers[0];
        if (a.optional && !(a.address == r[239:232] && a.tag == r[231:216] && a.write == (kind == KIND_ACK))) begin
          void'(seg.answers.pop_front());
          continue;
        end
        break;
      end
      if (seg.answers.size() == 0) begin
        fail($sformatf("answer with no access pending: %s", record_text(r)));
        return;
      end
      a = seg.answers.pop_front();
      if (a.epoch == seg.epoch && seg.outstanding > 0)
        seg.outstanding--;
      answers_seen++;
      if ((kind == KIND_ACK) != a.write || a.address != r[239:232] || a.tag != r[231:216]) begin
        fail($sformatf("answer %s does not answer %s", record_text(r), a.text()));
        return;
      end
      a.seen = 1;
      a.seen_value = r[31:0];
      if (a.known)
        check_answer(a);
    endfunction

    function void check_answer(config_answer a);
      string what;
      if (a.checked)
        return;
      a.checked = 1;
      what = a.write ? "write" : "read";
      if (a.seen_value < a.low || a.seen_value > a.high) begin
        fail($sformatf("%s %s tag %04h: %0d (0x%08h), expected %0d to %0d", what, register_name(a.address),
                       a.tag, a.seen_value, a.seen_value, a.low, a.high));
        return;
      end
      if (!quiet_answers) begin
        if (a.low == a.high)
          $display("  check %s %s = 0x%08h: ok", what, register_name(a.address), a.seen_value);
        else
          $display("  check %s %s = %0d, in %0d to %0d: ok", what, register_name(a.address), a.seen_value,
                   a.low, a.high);
      end
    endfunction

    // --- end of a run ----------------------------------------------------------

    function int responses_pending();
      int n;
      n = 0;
      foreach (seg.items[i])
        if (seg.items[i].kind == ITEM_RESP && !seg.items[i].optional)
          n++;
      foreach (seg.answers[i])
        if (!seg.answers[i].seen && !seg.answers[i].optional)
          n++;
      return n;
    endfunction

    // Once the block has been quiet the core has read every item, so the
    // leading ones that make no record can go into the core model
    function void settle();
      fifo_item it;
      while (seg.items.size() > 0) begin
        it = seg.items[0];
        if (it.kind >= ITEM_CONFIG)
          pass_item(it);
        else if (it.optional || core.capsule(it, 0).valid)
          break;
        else
          void'(core.capsule(it, 1));
        void'(seg.items.pop_front());
      end
    endfunction

    function void finish();
      fifo_item it;
      expect_t x;
      int missing;
      if (pending_drop > 0 && !loose_drops)
        resolve_drop('0, 0);
      missing = 0;
      while (seg.items.size() > 0) begin
        it = seg.items.pop_front();
        if (it.kind >= ITEM_CONFIG) begin
          pass_item(it);
          continue;
        end
        x = core.capsule(it, 0);
        if (it.optional) begin
          optional_skipped++;
          continue;
        end
        if (x.valid) begin
          missing++;
          fail($sformatf("never delivered: %s (from %s)", record_text(x.value), it.text()));
          continue;
        end
        void'(core.capsule(it, 1));
      end
      foreach (seg.answers[i]) begin
        if (!seg.answers[i].seen && !seg.answers[i].optional)
          fail($sformatf("no answer to %s", seg.answers[i].text()));
      end
      seg.answers.delete();
    endfunction
  endclass

endpackage
