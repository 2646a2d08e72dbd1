// Header filter

module filter
  import puffbird_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window_valid,
  input  logic [1023:0] window,
  input  logic [6:0] tail_count,
  input  logic [5:0] beat_count,
  output logic [38:0] head_plausible,
  output logic [77:0] head_span,
  output logic [935:0] head_plen,
  output logic [VERIFIERS-1:0] lane_valid,
  output logic [7*VERIFIERS-1:0] lane_start,
  output logic [2*VERIFIERS-1:0] lane_span
);

  // Only starts 21..56 can end a 72 or 76 byte span in the beat, and only 69..104 a 24 or 28 byte one.
  // The selection tree takes them as leaves 0..35 and 64..99, so bit 6 of a leaf tells the length.
  localparam int LANES = VERIFIERS;
  localparam int LEAVES = 128;
  localparam int LEVELS = 7;
  localparam int SPLIT = 3;
  localparam int STARTS = 36;
  localparam int LONG_FIRST = 21;
  localparam int SHORT_FIRST = 69;
  localparam int HEAD_FIRST = 89;
  localparam int HEAD_COUNT = 39;
  localparam int HEAD_LAST_COMPLETE = 120;
  localparam int HEAD_BYTES_FIRST = HEAD_FIRST + 4;
  localparam int HEAD_BYTES = HEAD_LAST_COMPLETE + 7 - HEAD_BYTES_FIRST;
  localparam int ENTRY_BITS = 9;

  typedef struct packed {
    logic plausible;
    logic long_header;
    logic digest;
    logic [23:0] plen;
  } header_t;

  // Entry: {HLEN is 72, HDGSTF, index}
  typedef struct packed {
    logic [LANES:1] count;
    logic [LANES-1:0][ENTRY_BITS-1:0] entry;
  } list_t;

  function automatic header_t decode_header(input logic [63:0] bytes);
    header_t header;
    logic [7:0] pdu_type;
    logic [7:0] flags;
    logic [7:0] hlen;
    logic [31:0] plen;
    logic short_header;
    logic [6:0] span;

    pdu_type = bytes[7:0];
    flags = bytes[15:8];
    hlen = bytes[23:16];
    plen = bytes[63:32];

    header.long_header = pdu_type == PDU_CAPSULE_CMD && hlen == 8'd72;
    short_header = hlen == 8'd24 &&
                   (pdu_type == PDU_H2C_TERM_REQ || pdu_type == PDU_C2H_TERM_REQ ||
                    pdu_type == PDU_CAPSULE_RESP || pdu_type == PDU_H2C_DATA ||
                    pdu_type == PDU_C2H_DATA || pdu_type == PDU_R2T);
    header.digest = flags[0];
    span = span_bytes({header.long_header, header.digest});
    header.plen = plen[23:0];
    header.plausible = (header.long_header | short_header) && flags[7:4] == 4'd0 &&
                       plen[31:24] == 8'd0 && plen[23:0] >= {17'd0, span};
    return header;
  endfunction

  // Concatenate two ordered lists, keeping the first LANES entries
  function automatic list_t merge(input list_t low, input list_t high, input logic [6:0] high_offset);
    list_t result;
    logic [LANES:0] low_at_least;
    logic [LANES:0] high_at_least;
    logic [LANES-1:0] low_exactly;

    low_at_least = {low.count, 1'b1};
    high_at_least = {high.count, 1'b1};
    for (int count = 0; count < LANES; count++) begin
      low_exactly[count] = low_at_least[count] & ~low_at_least[count + 1];
    end

    for (int count = 1; count <= LANES; count++) begin
      result.count[count] = 1'b0;
      for (int split = 0; split <= count; split++) begin
        result.count[count] |= low_at_least[split] & high_at_least[count - split];
      end
    end

    for (int slot = 0; slot < LANES; slot++) begin
      result.entry[slot] = {ENTRY_BITS{low_at_least[slot + 1]}} & low.entry[slot];
      for (int taken = 0; taken <= slot; taken++) begin
        result.entry[slot] |= {ENTRY_BITS{low_exactly[taken]}} &
                              (high.entry[slot - taken] | {{(ENTRY_BITS-7){1'b0}}, high_offset});
      end
    end
    return result;
  endfunction

  function automatic int real_leaves(input int first, input int count);
    int total;
    total = 0;
    for (int leaf = first; leaf < first + count; leaf++) begin
      if (leaf % 64 < STARTS) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] leaf_entry(input int leaf, input logic digest);
    return {leaf < 64, digest, 7'((leaf < 64 ? LONG_FIRST : SHORT_FIRST) + leaf % 64)};
  endfunction

  // Decode for the tracker
  logic [8*HEAD_BYTES-1:0] head_bytes_q;
  logic [HEAD_BYTES_FIRST-1:HEAD_FIRST+1] head_digest_low_q;

  // PLEN and HDGSTF are plain window bits, so they are held once and shared by the offsets
  always_ff @(posedge clk) begin
    head_bytes_q <= window[8*HEAD_BYTES_FIRST +: 8*HEAD_BYTES];
    for (int index = HEAD_FIRST + 1; index < HEAD_BYTES_FIRST; index++) begin
      head_digest_low_q[index] <= window[8*index];
    end
  end

  for (genvar offset = 0; offset < HEAD_COUNT; offset++) begin : g_head
    localparam int START = HEAD_FIRST + offset;

    if (START <= HEAD_LAST_COMPLETE) begin : g_complete
      header_t header;
      logic present;
      logic plausible_q;
      logic long_header_q;
      logic digest;

      assign header = decode_header(window[8*START +: 64]);
      assign present = (START >= 96 || tail_count >= 7'(96 - START)) && beat_count >= 6'(START - 88);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          plausible_q <= 1'b0;
        end else begin
          plausible_q <= header.plausible & present;
        end
      end

      always_ff @(posedge clk) begin
        long_header_q <= header.long_header;
      end

      if (START + 1 < HEAD_BYTES_FIRST) begin : g_digest_low
        assign digest = head_digest_low_q[START + 1];
      end else begin : g_digest_shared
        assign digest = head_bytes_q[8*(START + 1 - HEAD_BYTES_FIRST)];
      end

      assign head_plausible[offset] = plausible_q;
      assign head_span[2*offset +: 2] = {long_header_q, digest};
      assign head_plen[24*offset +: 24] = head_bytes_q[8*(START + 4 - HEAD_BYTES_FIRST) +: 24];
    end else begin : g_incomplete
      assign head_plausible[offset] = 1'b0;
      assign head_span[2*offset +: 2] = 2'b00;
      assign head_plen[24*offset +: 24] = 24'd0;
    end
  end

  // Lane selection tree, registered after level SPLIT
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;
    list_t node [NODES];

    for (genvar index = 0; index < NODES; index++) begin : g_node
      localparam int FIRST_LEAF = index << level;
      localparam int REAL = real_leaves(FIRST_LEAF, 1 << level);

      if (REAL == 0) begin : g_empty
        assign node[index] = '0;
      end else if (level == 0) begin : g_leaf
        localparam bit LONG = FIRST_LEAF < 64;
        localparam int START = (LONG ? LONG_FIRST : SHORT_FIRST) + FIRST_LEAF % 64;
        localparam int END_PLAIN = START + (LONG ? 71 : 23);
        localparam int END_DIGEST = END_PLAIN + 4;
        header_t header;
        logic start_present;
        logic ends_plain;
        logic ends_digest;
        logic candidate;

        assign header = decode_header(window[8*START +: 64]);
        assign start_present = START >= 96 || tail_count >= 7'(96 - START);
        assign ends_plain = END_PLAIN >= 96 && beat_count >= 6'(END_PLAIN - 95);
        assign ends_digest = END_DIGEST >= 96 && beat_count >= 6'(END_DIGEST - 95);
        assign candidate = window_valid & header.plausible & (header.long_header == LONG) & start_present &
                           (header.digest ? ends_digest : ends_plain);

        always_comb begin
          node[index] = '0;
          node[index].count[1] = candidate;
          node[index].entry[0][7] = header.digest;
        end
      end else if (level < SPLIT) begin : g_early
        assign node[index] = merge(g_level[level-1].node[2*index], g_level[level-1].node[2*index+1],
                                   7'(1 << (level - 1)));
      end else if (level == SPLIT) begin : g_boundary
        localparam int HELD = REAL < LANES ? REAL : LANES;
        localparam int LOCAL_BITS = $clog2(REAL);
        list_t merged;
        logic [HELD:1] count_q;
        logic [HELD-1:0] digest_q;
        logic [HELD-1:0][LOCAL_BITS-1:0] local_q;

        assign merged = merge(g_level[level-1].node[2*index], g_level[level-1].node[2*index+1],
                              7'(1 << (level - 1)));

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            count_q <= '0;
          end else begin
            count_q <= merged.count[HELD:1];
          end
        end

        always_ff @(posedge clk) begin
          for (int slot = 0; slot < HELD; slot++) begin
            digest_q[slot] <= merged.entry[slot][7];
            local_q[slot] <= merged.entry[slot][LOCAL_BITS-1:0];
          end
        end

        // Expand each local index into its start
        always_comb begin
          node[index] = '0;
          node[index].count[HELD:1] = count_q;
          for (int slot = 0; slot < HELD; slot++) begin
            for (int leaf = 0; leaf < REAL; leaf++) begin
              if (int'(local_q[slot]) == leaf) begin
                node[index].entry[slot] = leaf_entry(FIRST_LEAF + leaf, digest_q[slot]);
              end
            end
          end
        end
      end else begin : g_late
        assign node[index] = merge(g_level[level-1].node[2*index], g_level[level-1].node[2*index+1], 7'd0);
      end
    end
  end

  // Lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= g_level[LEVELS].node[0].count;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start[7*lane +: 7] <= g_level[LEVELS].node[0].entry[lane][6:0];
      lane_span[2*lane +: 2] <= g_level[LEVELS].node[0].entry[lane][8:7];
    end
  end

endmodule
