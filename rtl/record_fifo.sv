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
  logic [PTR_BITS-1:0] wr_used;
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
  logic [255:0]        rd_word;
  logic [PTR_BITS-1:0] rd_ptr_q;
  logic [PTR_BITS-1:0] rd_ptr_step;
  logic [PTR_BITS-1:0] rd_ptr_next;
  logic [PTR_BITS-1:0] rd_ptr_gray_q;
  logic [PTR_BITS-1:0] wr_ptr_gray_rd;
  logic [PTR_BITS-1:0] wr_ptr_bin_rd_q;
  logic                rd_data_valid_q;
  logic                rd_slot_q;
  logic                rd_take;
  logic                rd_advance;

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

  // Room, from a read pointer one cycle older than the synchronizer; the
  // push comes late, so both outcomes are compared ahead
  always_ff @(posedge wr_clk) begin
    rd_ptr_bin_wr_q <= gray_to_bin(rd_ptr_gray_wr);
  end

  assign wr_used = wr_ptr_q - rd_ptr_bin_wr_q;

  always_ff @(posedge wr_clk) begin
    if (!seg_rst_n) begin
      wr_room_q <= 1'b0;
    end else begin
      wr_room_q <= wr_state_q == RUNNING && !core_flush_seen_wr &&
                   (wr_push ? wr_used < PTR_BITS'((1 << DEPTH_BITS) - 1) :
                              wr_used < PTR_BITS'(1 << DEPTH_BITS));
    end
  end

  // Both fall as soon as a flush from the read side is seen, so no write is
  // ignored without the write side knowing
  assign wr_room        = wr_room_q && !core_flush_seen_wr;
  assign wr_core_active = core_active_wr && wr_state_q == RUNNING && !core_flush_seen_wr;

  // Clear the type of an empty slot. The read side skips an empty second
  // slot, and the core ignores a record of type 0.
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
      .re    (!rd_hold),
      .raddr (rd_ptr_next[DEPTH_BITS-1:0]),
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

  // The macro output holds the entry at the read pointer: the same address
  // is read again every cycle until the entry is taken, so no record is
  // copied into flops. The second slot follows the first when it is valid.
  always_ff @(posedge rd_clk) begin
    wr_ptr_bin_rd_q <= gray_to_bin(wr_ptr_gray_rd);
  end

  assign rd_take     = rd_pop && rd_data_valid_q;
  assign rd_advance  = rd_take && (rd_slot_q || rd_word[128 + TYPE_LSB +: 3] == 3'b000);
  assign rd_ptr_step = rd_ptr_q + 1'b1;
  assign rd_ptr_next = rd_advance ? rd_ptr_step : rd_ptr_q;

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_ptr_q        <= '0;
      rd_ptr_gray_q   <= '0;
      rd_data_valid_q <= 1'b0;
      rd_slot_q       <= 1'b0;
    end else begin
      rd_ptr_q        <= rd_ptr_next;
      rd_ptr_gray_q   <= rd_ptr_next ^ (rd_ptr_next >> 1);
      rd_data_valid_q <= rd_advance ? rd_ptr_step != wr_ptr_bin_rd_q : rd_ptr_q != wr_ptr_bin_rd_q;
      rd_slot_q       <= !rd_advance && (rd_slot_q || rd_take);
    end
  end

  assign rd_valid  = rd_data_valid_q;
  assign rd_record = rd_slot_q ? rd_word[255:128] : rd_word[127:0];

endmodule
