// Stream context
module stream_context
  import puffbird_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         busy,

  // read at stage 0
  input  logic         read,
  input  logic [9:0]   read_conn,

  // read data at stage 1, and the stored fragment without this cycle's post
  input  logic [9:0]    fetch_conn,
  input  logic          fetch_post,
  output seg_context_t  fetch_word,
  output seg_fragment_t stored_fragment,

  // write stage
  input  logic         post,
  input  logic [9:0]   post_conn,
  input  seg_context_t post_word
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // Posted words have the history bit set and the spare bits clear, so the
  // buffer keeps bits 103:1 only
  localparam int LOW = 1;
  localparam int HIGH = 103;

  logic                        clearing_q;
  logic [7:0]                  clear_address_q;
  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0]            valid_next;
  logic [9:0]                  conn_q [DEPTH];
  logic [HIGH:LOW]             word_q [DEPTH];
  logic [DEPTH-1:0]            same;
  logic [DEPTH-1:0]            take;
  logic [DEPTH-1:0]            hit;
  logic                        coalesce;
  logic [INDEX_BITS-1:0]       post_index;
  logic [INDEX_BITS-1:0]       drain_index;
  logic                        drain;
  logic [9:0]                  drain_conn;
  logic [HIGH:LOW]             drain_word;
  logic [HIGH:LOW]             match_kept;
  logic [$clog2(DEPTH+1)-1:0]  occupancy;
  logic [3:0][127:0]           read_word;
  logic [1:0]                  fetch_bank;
  seg_context_t                stored_word;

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

  // Drain one entry a cycle into a bank that is not being read: the oldest
  // entry, else the next oldest. Both are known from the last cycle, so
  // that only the choice between them waits for this cycle's read. Legal
  // beat orders hold at most three entries.
  logic [DEPTH-1:0][DEPTH-1:0] older_q;
  logic [DEPTH-1:0][DEPTH-1:0] older_next;
  logic [INDEX_BITS-1:0]       first_q;
  logic [INDEX_BITS-1:0]       second_q;
  logic                        has_first_q;
  logic                        has_second_q;
  logic [INDEX_BITS-1:0]       first_next;
  logic [INDEX_BITS-1:0]       second_next;
  logic                        has_first_next;
  logic                        has_second_next;
  logic                        take_first;
  logic                        take_second;

  // Entry i is older than entry j; a new entry is younger than all
  always_comb begin
    older_next = older_q;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (take[entry] && !coalesce) begin
        for (int other = 0; other < DEPTH; other++) begin
          older_next[entry][other] = 1'b0;
          older_next[other][entry] = other != entry;
        end
      end
    end
  end

  always_comb begin
    first_next      = '0;
    second_next     = '0;
    has_first_next  = 1'b0;
    has_second_next = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [2:0] ahead;
      ahead = '0;
      for (int other = 0; other < DEPTH; other++) begin
        ahead = ahead + 3'(valid_next[other] & older_next[other][entry]);
      end
      if (valid_next[entry] && ahead == 3'd0) begin
        first_next     = INDEX_BITS'(entry);
        has_first_next = 1'b1;
      end
      if (valid_next[entry] && ahead == 3'd1) begin
        second_next     = INDEX_BITS'(entry);
        has_second_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q      <= '0;
      has_first_q  <= 1'b0;
      has_second_q <= 1'b0;
    end else begin
      older_q      <= older_next;
      has_first_q  <= has_first_next;
      has_second_q <= has_second_next;
    end
  end

  always_ff @(posedge clk) begin
    first_q  <= first_next;
    second_q <= second_next;
  end

  assign take_first  = has_first_q & !(read & (conn_q[first_q][1:0] == read_conn[1:0]));
  assign take_second = has_second_q & !(read & (conn_q[second_q][1:0] == read_conn[1:0]));

  assign drain       = !clearing_q & (take_first | take_second);
  assign drain_index = take_first ? first_q : second_q;
  assign drain_conn  = take_first ? conn_q[first_q] : conn_q[second_q];
  assign drain_word  = take_first ? word_q[first_q] : word_q[second_q];

  // Post into the entry of the same stream, else into a free one. A full
  // buffer takes the post into its oldest entry, which drains in that cycle
  // because nothing has read since in_ready fell. The choice leaves out
  // this cycle's read, so that it reaches the clock gates early.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_same
    assign same[entry] = valid_q[entry] & (conn_q[entry] == post_conn);
  end

  assign coalesce = |same;

  always_comb begin
    post_index = first_q;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (coalesce ? same[entry] : !valid_q[entry]) begin
        post_index = INDEX_BITS'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_take
    assign take[entry] = post & (post_index == INDEX_BITS'(entry));
  end

  always_comb begin
    valid_next = valid_q;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (take[entry]) begin
        valid_next[entry] = 1'b1;
      end else if (drain && drain_index == INDEX_BITS'(entry)) begin
        valid_next[entry] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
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
      conn_held_q <= post_conn;
      word_held_q <= post_word[HIGH:LOW];
    end

    assign conn_q[entry] = conn_held_q;
    assign word_q[entry] = word_held_q;
  end

  // Keep room for the writes of the beats already accepted: ready falls a
  // cycle later, and the beat then in the beat register still reads
  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupancy = occupancy + $bits(occupancy)'(valid_next[entry]);
    end
  end

  assign busy = clearing_q | (occupancy >= $bits(occupancy)'(DEPTH - 1));

  // Banks by the stream's low bits
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    context_bank u_bank (
      .clk           (clk),
      .clear         (clearing_q),
      .clear_address (clear_address_q),
      .read          (read & (read_conn[1:0] == 2'(bank))),
      .read_address  (read_conn[9:2]),
      .write         (drain & (drain_conn[1:0] == 2'(bank))),
      .write_address (drain_conn[9:2]),
      .write_word    (drain_word),
      .read_word     (read_word[bank])
    );
  end

  // Newest first: the post of this cycle, a buffered write, the macro
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_hit
    assign hit[entry] = valid_q[entry] & (conn_q[entry] == fetch_conn);
  end

  always_comb begin
    match_kept = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      match_kept = match_kept | ({(HIGH - LOW + 1){hit[entry]}} & word_q[entry]);
    end
  end

  assign fetch_bank = fetch_conn[1:0];

  always_comb begin
    if (|hit) begin
      stored_word = seg_context_t'({{(127 - HIGH){1'b0}}, match_kept, 1'b1});
    end else begin
      stored_word = seg_context_t'(read_word[fetch_bank]);
    end
  end

  assign fetch_word      = fetch_post ? post_word : stored_word;
  assign stored_fragment = stored_word.fragment;

endmodule
