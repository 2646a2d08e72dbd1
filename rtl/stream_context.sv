// Stream context
module stream_context
  import puffbird_pkg::*;
#(
  parameter int DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         busy,

  // copy of the beat register at stage 0; a stream beat is read a stage
  // later when its stream has no beat in flight
  input  logic         beat_valid,
  input  logic [10:0]  beat_conn,
  input  logic [5:0]   beat_bytes,

  // the beat's sequence number a stage ahead of the fetch stage; the
  // stream's newest word at the fetch stage, and whether the number
  // follows it
  input  logic [31:0]  fetch_seq,
  output seg_context_t fetch_word,
  output logic         fetch_match,

  // write stage
  input  logic         post,
  input  logic [9:0]   post_conn,
  input  seg_context_t post_word
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Posted words have the history bit set and the spare bits clear, so the
  // buffer keeps bits 103:1 only
  localparam int LOW = 1;
  localparam int HIGH = 103;

  logic                   clearing_q;
  logic [7:0]             clear_address_q;
  logic                   read_stream;
  logic [9:0]             read_conn;
  logic                   read;
  logic                   read_q;
  logic [9:0]             read_conn_q;
  logic [3:0]             read_bank_q;
  logic                   post_valid_q;
  logic [9:0]             post_conn_q;
  logic [HIGH:LOW]        post_word_q;
  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0]       valid_next;
  logic [9:0]             conn_q [DEPTH];
  logic [HIGH:LOW]        word_q [DEPTH];
  logic [DEPTH-1:0]       conn_match_q;
  logic [DEPTH-1:0]       same;
  logic [DEPTH-1:0]       take;
  logic                   coalesce;
  logic [INDEX_BITS-1:0]  post_index;
  logic [INDEX_BITS-1:0]  order_q [DEPTH];
  logic [INDEX_BITS-1:0]  order_next [DEPTH];
  logic [COUNT_BITS-1:0]  count_q;
  logic [COUNT_BITS-1:0]  count_next;
  logic                   take_first;
  logic                   take_second;
  logic                   drain;
  logic [INDEX_BITS-1:0]  drain_entry;
  logic [9:0]             drain_conn;
  logic [HIGH:LOW]        drain_word;
  logic [3:0][127:0]      read_word;

  // Posted words have history and no spare bits
  logic post_unused;

  assign post_unused = ^{post_word.spare, post_word.history};

  // Clear the table after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q      <= 1'b1;
      clear_address_q <= '0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // Streams of the beats in flight, kept here apart from the ingress's own
  // copy, so that the read is decided next to the macros
  assign read_stream = beat_valid & !beat_conn[10] & (beat_bytes != 6'd0) & (beat_bytes <= 6'd32);
  assign read_conn   = beat_conn[9:0];

  logic [SEG_PIPE_REACH:1] ahead_stream_q;
  logic [9:0]              ahead_conn_q [1:SEG_PIPE_REACH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_stream_q <= '0;
    end else begin
      ahead_stream_q <= {ahead_stream_q[SEG_PIPE_REACH-1:1], read_stream};
    end
  end

  always_ff @(posedge clk) begin
    ahead_conn_q[1] <= read_conn;
    for (int stage = 2; stage <= SEG_PIPE_REACH; stage++) begin
      ahead_conn_q[stage] <= ahead_conn_q[stage-1];
    end
  end

  always_comb begin
    read = read_stream;
    for (int stage = 1; stage <= SEG_PIPE_REACH; stage++) begin
      if (ahead_stream_q[stage] && ahead_conn_q[stage] == read_conn) begin
        read = 1'b0;
      end
    end
  end

  // Read register at stage 1, which drives the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q      <= 1'b0;
      read_bank_q <= '0;
    end else begin
      read_q <= read;
      for (int bank = 0; bank < 4; bank++) begin
        read_bank_q[bank] <= read & (read_conn[1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_conn_q <= read_conn;
  end

  // Post register next to the buffer, with each entry's stream compared to
  // it a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid_q <= 1'b0;
    end else begin
      post_valid_q <= post;
    end
  end

  always_ff @(posedge clk) begin
    post_conn_q <= post_conn;
    post_word_q <= post_word[HIGH:LOW];
    for (int entry = 0; entry < DEPTH; entry++) begin
      conn_match_q[entry] <= take[entry] ? post_conn_q == post_conn : conn_q[entry] == post_conn;
    end
  end

  // Drain one entry a cycle into a bank that is not being read: the oldest
  // entry, else the next oldest. The entries wait in order of their first
  // post. Legal beat orders hold at most three entries.
  assign take_first  = !clearing_q & (count_q != '0) &
                       !(read_q & (conn_q[order_q[0]][1:0] == read_conn_q[1:0]));
  assign take_second = !clearing_q & !take_first & (count_q > COUNT_BITS'(1)) &
                       !(read_q & (conn_q[order_q[1]][1:0] == read_conn_q[1:0]));

  // Both candidates are read out of the buffer before the choice
  assign drain       = take_first | take_second;
  assign drain_entry = take_first ? order_q[0] : order_q[1];
  assign drain_conn  = take_first ? conn_q[order_q[0]] : conn_q[order_q[1]];
  assign drain_word  = take_first ? word_q[order_q[0]] : word_q[order_q[1]];

  // Post into the entry of the same stream, else into a free one. A full
  // buffer takes the post into its oldest entry, which drains in that cycle
  // because nothing has read since in_ready fell.
  assign same     = valid_q & conn_match_q;
  assign coalesce = |same;

  always_comb begin
    post_index = order_q[0];
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (coalesce ? same[entry] : !valid_q[entry]) begin
        post_index = INDEX_BITS'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_take
    assign take[entry] = post_valid_q & (post_index == INDEX_BITS'(entry));
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      valid_next[entry] = take[entry] | (valid_q[entry] & !(drain && drain_entry == INDEX_BITS'(entry)));
    end
  end

  // Order of the entries: a drained entry leaves its place, unless a post
  // refills it, and a new entry joins at the end
  logic                  removed;
  logic                  appended;
  logic [COUNT_BITS-1:0] kept_count;

  assign removed    = drain & !(coalesce && post_index == drain_entry);
  assign appended   = post_valid_q & !coalesce;
  assign kept_count = count_q - COUNT_BITS'(removed);

  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      order_next[place] = order_q[place];
      if (removed && place + 1 < DEPTH && (place >= 1 || take_first)) begin
        order_next[place] = order_q[place+1];
      end
      if (appended && kept_count == COUNT_BITS'(place)) begin
        order_next[place] = post_index;
      end
    end
  end

  assign count_next = kept_count + COUNT_BITS'(appended);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      count_q <= '0;
      for (int place = 0; place < DEPTH; place++) begin
        order_q[place] <= INDEX_BITS'(place);
      end
    end else begin
      valid_q <= valid_next;
      count_q <= count_next;
      order_q <= order_next;
    end
  end

  // Entries load through their own clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [9:0]      conn_held_q;
    logic [HIGH:LOW] word_held_q;

    always_ff @(posedge entry_clk) begin
      conn_held_q <= post_conn_q;
      word_held_q <= post_word_q;
    end

    assign conn_q[entry] = conn_held_q;
    assign word_q[entry] = word_held_q;
  end

  // Keep room for the writes of the beats already accepted: ready falls a
  // cycle later, and the beats then in the beat register and the read
  // register still read. The count takes every post as a new entry and
  // leaves out this cycle's drain, so that it reads registers only.
  assign busy = clearing_q | (({1'b0, count_q} + (COUNT_BITS + 1)'(post_valid_q)) >= (COUNT_BITS + 1)'(DEPTH - 2));

  // Banks by the stream's low bits
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    context_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .clear         (clearing_q),
      .clear_address (clear_address_q),
      .read          (read_bank_q[bank]),
      .read_address  (read_conn_q[9:2]),
      .write         (drain & (drain_conn[1:0] == 2'(bank))),
      .write_address (drain_conn[9:2]),
      .write_word    (drain_word),
      .read_word     (read_word[bank])
    );
  end

  // Read data and the buffer's match, registered next to the macros a
  // cycle after the read. An entry can drain in that cycle, so the buffer
  // is searched as it stands then: which entries match is found a cycle
  // ahead, on the entries as they will be, and the post register is
  // matched as it loads.
  logic [3:0]       data_bank_q;
  logic [9:0]       fetch_conn_q;
  logic [HIGH:0]    read_data;
  logic [HIGH:0]    data_q;
  logic [DEPTH-1:0] hit_q;
  logic             post_hit_q;
  logic [HIGH:LOW]  match_kept;
  logic             kept_hit_q;
  logic [HIGH:LOW]  kept_q;
  logic             late_hit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_bank_q <= '0;
    end else begin
      data_bank_q <= read_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_conn_q <= read_conn_q;
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_data = read_data | ({(HIGH + 1){data_bank_q[bank]}} & read_word[bank][HIGH:0]);
    end
  end

  always_ff @(posedge clk) begin
    data_q <= read_data;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      hit_q[entry] <= valid_next[entry] &
                      (take[entry] ? post_conn_q == read_conn_q : conn_q[entry] == read_conn_q);
    end
    post_hit_q <= post & (post_conn == read_conn_q);
  end

  always_comb begin
    match_kept = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      match_kept = match_kept | ({(HIGH - LOW + 1){hit_q[entry]}} & word_q[entry]);
    end
  end

  always_ff @(posedge clk) begin
    kept_hit_q <= post_hit_q | (|hit_q);
    kept_q     <= post_hit_q ? post_word_q : match_kept;
  end

  // Compare the sequence number with each source as it is registered. The
  // expected number is in bits 32:1 of a word.
  logic [31:0] kept_expected;
  logic        late_match_q;
  logic        kept_match_q;
  logic        macro_match_q;

  assign kept_expected = post_hit_q ? post_word_q[32:1] : match_kept[32:1];

  always_ff @(posedge clk) begin
    late_match_q  <= fetch_seq == post_word.expected;
    kept_match_q  <= fetch_seq == kept_expected;
    macro_match_q <= fetch_seq == read_data[32:1];
  end

  // A post of this cycle for the stream is in the post register at the
  // fetch stage
  always_ff @(posedge clk) begin
    late_hit_q <= post & (post_conn == fetch_conn_q);
  end

  // Newest first: the post register, the buffer's match, the macro
  seg_context_t late_word;
  seg_context_t kept_word;
  seg_context_t macro_word;

  assign late_word  = seg_context_t'({{(127 - HIGH){1'b0}}, post_word_q, 1'b1});
  assign kept_word  = seg_context_t'({{(127 - HIGH){1'b0}}, kept_q, 1'b1});
  assign macro_word = seg_context_t'({{(127 - HIGH){1'b0}}, data_q});

  always_comb begin
    if (late_hit_q) begin
      fetch_word = late_word;
    end else if (kept_hit_q) begin
      fetch_word = kept_word;
    end else begin
      fetch_word = macro_word;
    end
  end

  assign fetch_match = late_hit_q ? late_match_q : (kept_hit_q ? kept_match_q : macro_match_q);

endmodule
