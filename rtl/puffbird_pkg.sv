// Shared constants

package puffbird_pkg;

  // Filter and verifier latencies in seg_clk cycles
  localparam int FILTER_DECODE_LATENCY = 0;
  localparam int FILTER_LANE_LATENCY = 3;
  localparam int VERIFIER_LATENCY = 2;

  // PDU types
  localparam logic [7:0] PDU_H2C_TERM_REQ = 8'h02;
  localparam logic [7:0] PDU_C2H_TERM_REQ = 8'h03;
  localparam logic [7:0] PDU_CAPSULE_CMD = 8'h04;
  localparam logic [7:0] PDU_CAPSULE_RESP = 8'h05;
  localparam logic [7:0] PDU_H2C_DATA = 8'h06;
  localparam logic [7:0] PDU_C2H_DATA = 8'h07;
  localparam logic [7:0] PDU_R2T = 8'h09;

  // FIFO record types
  localparam logic [2:0] RECORD_CMD = 3'd1;
  localparam logic [2:0] RECORD_RESP = 3'd2;
  localparam logic [2:0] RECORD_TIME = 3'd3;
  localparam logic [2:0] RECORD_CONFIG = 3'd4;
  localparam logic [2:0] RECORD_DROP = 3'd5;
  localparam logic [2:0] RECORD_READBACK = 3'd6;
  localparam logic [2:0] RECORD_ACK = 3'd7;

  // Span classes, {HLEN is 72, HDGSTF}
  localparam logic [1:0] SPAN_24 = 2'b00;
  localparam logic [1:0] SPAN_28 = 2'b01;
  localparam logic [1:0] SPAN_72 = 2'b10;
  localparam logic [1:0] SPAN_76 = 2'b11;

  function automatic logic [6:0] span_bytes(input logic [1:0] span_class);
    return (span_class[1] ? 7'd72 : 7'd24) + (span_class[0] ? 7'd4 : 7'd0);
  endfunction

  // CRC32C, reflected
  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC32C_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc32c_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    next = state ^ {24'd0, data};
    for (int step = 0; step < 8; step++) begin
      next = (next >> 1) ^ (next[0] ? CRC32C_POLY : 32'd0);
    end
    return next;
  endfunction

  // Advance a CRC state over zero bytes
  function automatic logic [31:0] crc32c_zeros(input logic [31:0] state, input int bytes);
    logic [31:0] next;
    next = state;
    for (int index = 0; index < bytes; index++) begin
      next = crc32c_byte(next, 8'd0);
    end
    return next;
  endfunction

  // Output record kinds
  localparam logic [3:0] KIND_JOINED = 4'd1;
  localparam logic [3:0] KIND_TIMEOUT = 4'd2;
  localparam logic [3:0] KIND_REPLACED = 4'd3;
  localparam logic [3:0] KIND_UNMATCHED = 4'd4;
  localparam logic [3:0] KIND_OVERFLOW = 4'd5;
  localparam logic [3:0] KIND_DROP = 4'd6;
  localparam logic [3:0] KIND_READBACK = 4'd7;
  localparam logic [3:0] KIND_ACK = 4'd8;

  // Core registers
  localparam logic [7:0] REG_AGE_LIMIT_LO = 8'h80;
  localparam logic [7:0] REG_AGE_LIMIT_HI = 8'h81;
  localparam logic [7:0] REG_JOINED = 8'h90;
  localparam logic [7:0] REG_TIMEOUTS = 8'h91;
  localparam logic [7:0] REG_UNMATCHED = 8'h92;
  localparam logic [7:0] REG_OVERFLOWS = 8'h93;
  localparam logic [7:0] REG_REPLACED = 8'h94;
  localparam logic [7:0] REG_CAPSULES = 8'h95;
  localparam logic [7:0] REG_CORE_TIME_LO = 8'h98;
  localparam logic [7:0] REG_CORE_TIME_HI = 8'h99;
  localparam logic [38:0] AGE_LIMIT_RESET = 39'd1_000_000;

  // Pairing entry
  localparam int PAIR_ENTRY_BITS = 123;

  // Segment pipeline stages, counted from the beat register. The context
  // is read at stage 1 from a register, its data registered at stage 2 and
  // merged with the write buffer at the fetch stage, which also reads the
  // straddle pool. The window is assembled at SEG_WINDOW_STAGE and held in
  // the window register one stage later; the tracker registers the
  // verifiers' results before its boundary loop.
  localparam int SEG_WINDOW_STAGE = 4;
  localparam int SEG_RESTORE_STAGE = SEG_WINDOW_STAGE - 1;
  localparam int SEG_LANE_STAGE = SEG_WINDOW_STAGE + 1 + FILTER_LANE_LATENCY;
  localparam int SEG_RESULT_STAGE = SEG_LANE_STAGE + VERIFIER_LATENCY;
  localparam int SEG_TRACK_STAGE = SEG_RESULT_STAGE + 1;
  localparam int SEG_WRITE_STAGE = SEG_TRACK_STAGE + 1;
  localparam int SEG_FIFO_STAGE = SEG_WRITE_STAGE + 1;

  // The boundary predictor steps each beat at the filter's lane stage, the
  // one before the lane register, this many stages ahead of the tracker
  localparam int PREDICT_LEAD = SEG_TRACK_STAGE - SEG_LANE_STAGE + 1;

  // A stream back within SEG_PIPE_REACH cycles takes its state and tail
  // from the pipeline, later ones from the context and the straddle pool.
  localparam int SEG_PIPE_REACH = SEG_WRITE_STAGE - SEG_RESTORE_STAGE;
  localparam int SEG_DISTANCE_BITS = $clog2(SEG_PIPE_REACH + 1);

  // Tail bytes kept before a beat: window bytes 21 to 95
  localparam int SEG_TAIL_BYTES = 75;
  localparam int SEG_TAIL_FIRST = 96 - SEG_TAIL_BYTES;

  // Boundary offsets that the tracker decodes: -7 to 31
  localparam int SEG_HEAD_COUNT = 39;

  // Segment registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PARAMS = 8'h01;
  localparam logic [7:0] REG_SEG_CONTROL = 8'h02;
  localparam logic [7:0] REG_BEATS = 8'h10;
  localparam logic [7:0] REG_CONN_RANGE = 8'h11;
  localparam logic [7:0] REG_BAD_BEAT = 8'h12;
  localparam logic [7:0] REG_GAPS = 8'h13;
  localparam logic [7:0] REG_SYNC_FOUND = 8'h14;
  localparam logic [7:0] REG_SYNC_LOST = 8'h15;
  localparam logic [7:0] REG_DIGEST_ERR = 8'h16;
  localparam logic [7:0] REG_POOL_EMPTY = 8'h17;
  localparam logic [7:0] REG_PARITY = 8'h18;
  localparam logic [7:0] REG_FIFO_DROP = 8'h19;
  localparam logic [7:0] REG_BAD_CONFIG = 8'h1A;
  localparam logic [7:0] REG_UNCHECKED = 8'h1B;
  localparam logic [31:0] SEG_ID_VALUE = 32'h5046_4243;

  // Stream state kept by the tracker
  typedef struct packed {
    logic        sync;
    logic        pending;
    logic        known;
    logic [1:0]  span;
    logic [6:0]  count;
    logic [24:0] remain;
  } seg_track_t;

  // Fragment word in one straddle macro
  typedef struct packed {
    logic       used;
    logic [1:0] slot;
    logic [5:0] index;
  } seg_word_t;

  typedef struct packed {
    logic [6:0]          length;
    seg_word_t [2:0]     words;
  } seg_fragment_t;

  // Context word, one per stream
  typedef struct packed {
    logic [23:0]   spare;
    seg_fragment_t fragment;
    seg_track_t    track;
    logic [31:0]   expected;
    logic          history;
  } seg_context_t;

  // Configuration answer, in the fields of its FIFO record
  typedef struct packed {
    logic [2:0]  kind;
    logic [15:0] tag;
    logic [7:0]  address;
    logic [31:0] value;
    logic [1:0]  operation;
  } seg_answer_t;

  // Beat as it moves down the segment pipeline. A stream beat carries its
  // sequence number in next_seq before the fetch stage and the number after
  // it from there on, and is marked followed once the stream's next beat is found
  // within SEG_PIPE_REACH stages behind it. A configuration access carries
  // its write data in next_seq and {write, address, tag} in stamp[24:0].
  typedef struct packed {
    logic                         stream;
    logic                         access;
    logic [9:0]                   conn;
    logic [31:0]                  next_seq;
    logic [5:0]                   bytes;
    logic [39:0]                  stamp;
    logic [SEG_DISTANCE_BITS-1:0] distance;
    logic                         followed;
    logic                         hunt_enable;
    logic                         contiguous;
    logic                         count_beat;
    logic                         count_range;
    logic                         count_bad_beat;
    logic                         count_bad_config;
    logic                         count_gap;
  } seg_beat_t;

endpackage
