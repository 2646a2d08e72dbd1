// Record FIFO
module record_fifo (
  // write side
  input  logic         wr_clk,
  input  logic         seg_rst_n,
  input  logic         wr_en,
  input  logic [1:0]   wr_slots,
  input  logic [255:0] wr_data,
  output logic         wr_room,
  output logic         wr_core_active,

  // read side
  input  logic         rd_clk,
  input  logic         core_rst_n,
  input  logic         rd_core_ready,
  output logic         rd_valid,
  output logic [127:0] rd_record,
  input  logic         rd_pop
);

  typedef enum logic [1:0] {
    FLUSH_REQUEST,
    FLUSH_CLEAR,
    FLUSH_RELEASE,
    RUNNING
  } flush_state_t;

  localparam int DEPTH_BITS = 6;
  localparam int PTR_BITS   = DEPTH_BITS + 1;
  localparam int TYPE_LSB   = 122;

  // write side
  flush_state_t        wr_state_q;
  logic [1:0]          wr_timer_q;
  logic                seg_flush_req_q;
  logic                seg_flush_ack;
  logic                core_flush_seen_wr;
  logic                core_active_wr;
  logic [PTR_BITS-1:0] wr_ptr_q;
  logic [PTR_BITS-1:0] wr_ptr_gray_q;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] rd_ptr_gray_wr;
  logic [PTR_BITS-1:0] rd_ptr_bin_wr_q;
  logic                wr_push;
  logic                wr_room_q;
  logic [255:0]        wr_word;

  // read side
  flush_state_t        rd_state_q;
  logic [1:0]          rd_timer_q;
  logic                core_flush_req_q;
  logic                core_flush_ack;
  logic                seg_flush_seen_rd;
  logic                core_active_q;
  logic                rd_hold;
  logic                rd_issue;
  logic [255:0]        rd_word;
  logic [PTR_BITS-1:0] rd_ptr_q;
  logic [PTR_BITS-1:0] rd_ptr_gray_q;
  logic [PTR_BITS-1:0] rd_ptr_next;
  logic [PTR_BITS-1:0] wr_ptr_gray_rd;
  logic [PTR_BITS-1:0] wr_ptr_bin_rd_q;

  // output buffer
  logic [1:0]          buf_count_q;
  logic [1:0]          buf_head_q;
  logic [1:0]          buf_tail_q;
  logic                buf_slot_q;
  logic [255:0]        buf_word_q [3];
  logic [1:0]          buf_valid_q [3];
  logic                inflight_q;
  logic                arrive;
  logic [1:0]          arrive_valid;
  logic                head_last;
  logic                pop_entry;
  logic [255:0]        head_word;
  logic                head_second;
  logic [1:0]          head_next;

  function automatic logic [PTR_BITS-1:0] gray_to_bin(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] bin;
    bin[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  sync #(.WIDTH(1)) u_seg_flush_ack_sync (
    .clk (wr_clk),
    .d   (seg_flush_seen_rd),
    .q   (seg_flush_ack)
  );

  sync #(.WIDTH(1)) u_core_flush_sync (
    .clk (wr_clk),
    .d   (core_flush_req_q),
    .q   (core_flush_seen_wr)
  );

  sync #(.WIDTH(1)) u_core_active_sync (
    .clk (wr_clk),
    .d   (core_active_q),
    .q   (core_active_wr)
  );

  sync #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_ptr_gray_q),
    .q   (rd_ptr_gray_wr)
  );

  // Flush handshake: raise the request, clear the pointer once the read
  // side holds, then release.
  always_ff @(posedge wr_clk) begin
    if (!seg_rst_n) begin
      wr_state_q      <= FLUSH_REQUEST;
      wr_timer_q      <= '0;
      seg_flush_req_q <= 1'b1;
    end else begin
      case (wr_state_q)
        FLUSH_REQUEST: begin
          wr_timer_q <= '0;
          if (seg_flush_ack) begin
            wr_state_q <= FLUSH_CLEAR;
          end
        end
        FLUSH_CLEAR: begin
          wr_timer_q <= wr_timer_q + 2'd1;
          if (wr_timer_q == '1) begin
            wr_state_q      <= FLUSH_RELEASE;
            seg_flush_req_q <= 1'b0;
          end
        end
        FLUSH_RELEASE: begin
          if (!seg_flush_ack) begin
            wr_state_q <= RUNNING;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Write pointer
  assign wr_push     = wr_en && (wr_slots != 2'b00) && wr_state_q == RUNNING && !core_flush_seen_wr;
  assign wr_ptr_next = wr_ptr_q + PTR_BITS'(wr_push);

  always_ff @(posedge wr_clk) begin
    if (wr_state_q == FLUSH_CLEAR || core_flush_seen_wr) begin
      wr_ptr_q      <= '0;
      wr_ptr_gray_q <= '0;
    end else begin
      wr_ptr_q      <= wr_ptr_next;
      wr_ptr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // Room, from a read pointer one cycle older than the synchronizer
  always_ff @(posedge wr_clk) begin
    rd_ptr_bin_wr_q <= gray_to_bin(rd_ptr_gray_wr);
  end

  always_ff @(posedge wr_clk) begin
    if (!seg_rst_n) begin
      wr_room_q <= 1'b0;
    end else begin
      wr_room_q <= wr_state_q == RUNNING && !core_flush_seen_wr &&
                   (wr_ptr_next - rd_ptr_bin_wr_q) < PTR_BITS'(1 << DEPTH_BITS);
    end
  end

  // Both fall as soon as a flush from the read side is seen, so no write is
  // ignored without the write side knowing
  assign wr_room        = wr_room_q && !core_flush_seen_wr;
  assign wr_core_active = core_active_wr && wr_state_q == RUNNING && !core_flush_seen_wr;

  // Clear the type of an empty slot, so the read side skips it
  always_comb begin
    wr_word = wr_data;
    if (!wr_slots[0]) begin
      wr_word[TYPE_LSB +: 3] = 3'b000;
    end
    if (!wr_slots[1]) begin
      wr_word[128 + TYPE_LSB +: 3] = 3'b000;
    end
  end

  // Storage
  for (genvar i = 0; i < 4; i++) begin : gen_bank
    regfile_64x64 u_regfile (
      .wclk  (wr_clk),
      .we    (wr_push),
      .waddr (wr_ptr_q[DEPTH_BITS-1:0]),
      .wdata (wr_word[64*i +: 64]),
      .rclk  (rd_clk),
      .re    (rd_issue),
      .raddr (rd_ptr_q[DEPTH_BITS-1:0]),
      .rdata (rd_word[64*i +: 64])
    );
  end

  // Read side
  sync #(.WIDTH(1)) u_core_flush_ack_sync (
    .clk (rd_clk),
    .d   (core_flush_seen_wr),
    .q   (core_flush_ack)
  );

  sync #(.WIDTH(1)) u_seg_flush_sync (
    .clk (rd_clk),
    .d   (seg_flush_req_q),
    .q   (seg_flush_seen_rd)
  );

  sync #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_ptr_gray_q),
    .q   (wr_ptr_gray_rd)
  );

  // Flush handshake, as on the write side
  always_ff @(posedge rd_clk) begin
    if (!core_rst_n) begin
      rd_state_q       <= FLUSH_REQUEST;
      rd_timer_q       <= '0;
      core_flush_req_q <= 1'b1;
    end else begin
      case (rd_state_q)
        FLUSH_REQUEST: begin
          rd_timer_q <= '0;
          if (core_flush_ack) begin
            rd_state_q <= FLUSH_CLEAR;
          end
        end
        FLUSH_CLEAR: begin
          rd_timer_q <= rd_timer_q + 2'd1;
          if (rd_timer_q == '1) begin
            rd_state_q       <= FLUSH_RELEASE;
            core_flush_req_q <= 1'b0;
          end
        end
        FLUSH_RELEASE: begin
          if (!core_flush_ack) begin
            rd_state_q <= RUNNING;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!core_rst_n) begin
      core_active_q <= 1'b0;
    end else begin
      core_active_q <= rd_state_q == RUNNING && rd_core_ready;
    end
  end

  assign rd_hold = rd_state_q != RUNNING || seg_flush_seen_rd;

  // Output buffer of three entries; a read is issued only when the entries
  // held and in flight leave a place free.

  always_ff @(posedge rd_clk) begin
    wr_ptr_bin_rd_q <= gray_to_bin(wr_ptr_gray_rd);
  end

  assign rd_issue    = !rd_hold && rd_ptr_q != wr_ptr_bin_rd_q &&
                       (3'(buf_count_q) + 3'(inflight_q)) < 3'd3;
  assign rd_ptr_next = rd_ptr_q + PTR_BITS'(rd_issue);

  always_ff @(posedge rd_clk) begin
    if (rd_state_q == FLUSH_CLEAR || seg_flush_seen_rd) begin
      rd_ptr_q      <= '0;
      rd_ptr_gray_q <= '0;
    end else begin
      rd_ptr_q      <= rd_ptr_next;
      rd_ptr_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      inflight_q <= 1'b0;
    end else begin
      inflight_q <= rd_issue;
    end
  end

  assign arrive_valid = {rd_word[128 + TYPE_LSB +: 3] != 3'b000,
                         rd_word[TYPE_LSB +: 3] != 3'b000};
  assign arrive       = inflight_q && arrive_valid != 2'b00;

  assign head_next  = (buf_head_q == 2'd2) ? 2'd0 : buf_head_q + 2'd1;
  assign head_word  = buf_word_q[buf_head_q];
  assign head_second = buf_valid_q[buf_head_q][1];
  assign head_last  = buf_slot_q || !head_second;
  assign pop_entry  = rd_pop && buf_count_q != 2'd0 && head_last;

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      buf_count_q <= '0;
      buf_head_q  <= '0;
      buf_tail_q  <= '0;
      buf_slot_q  <= 1'b0;
    end else begin
      buf_count_q <= buf_count_q + 2'(arrive) - 2'(pop_entry);

      if (arrive) begin
        buf_tail_q <= (buf_tail_q == 2'd2) ? 2'd0 : buf_tail_q + 2'd1;
      end

      if (pop_entry) begin
        buf_head_q <= head_next;
      end

      // Start each entry at its first valid slot
      if (pop_entry) begin
        buf_slot_q <= (buf_count_q == 2'd1) ? !arrive_valid[0] : !buf_valid_q[head_next][0];
      end else if (buf_count_q == 2'd0) begin
        buf_slot_q <= !arrive_valid[0];
      end else if (rd_pop) begin
        buf_slot_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (arrive) begin
      buf_word_q[buf_tail_q]  <= rd_word;
      buf_valid_q[buf_tail_q] <= arrive_valid;
    end
  end

  assign rd_valid  = buf_count_q != 2'd0;
  assign rd_record = buf_slot_q ? head_word[255:128] : head_word[127:0];

endmodule
