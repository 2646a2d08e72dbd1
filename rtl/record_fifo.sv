// Record FIFO
module record_fifo (
  input  logic         scan_en,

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
  output logic [1:0]   rd_bank,
  output logic [7:0]   rd_set_a,
  output logic [7:0]   rd_set_b,
  input  logic         rd_pop
);

  typedef enum logic [1:0] {
    FLUSH_REQUEST,
    FLUSH_CLEAR,
    FLUSH_RELEASE,
    RUNNING
  } flush_state_t;

  localparam int DEPTH_BITS  = 6;
  localparam int PTR_BITS    = DEPTH_BITS + 1;
  localparam int TYPE_LSB    = 122;
  localparam int RECORD_BITS = 125;
  localparam int SETS_BITS   = 18;

  // write side
  flush_state_t        wr_state_q;
  logic [1:0]          wr_timer_q;
  logic                seg_flush_req_q;
  logic                seg_flush_ack;
  logic                core_flush_seen_wr;
  logic                core_active_wr;
  logic                wr_running;
  logic                wr_accept;
  logic                wr_stage_clk;
  logic                wr_stage_valid_q;
  logic [1:0]          wr_stage_slots_q;
  logic [255:0]        wr_stage_data_q;
  logic [PTR_BITS-1:0] wr_ptr_q;
  logic [PTR_BITS-1:0] wr_ptr_gray_q;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] rd_ptr_gray_wr;
  logic [PTR_BITS-1:0] rd_ptr_bin_wr_q;
  logic [PTR_BITS-1:0] wr_used_q;
  logic                wr_pushed_q;
  logic                wr_room_none;
  logic                wr_room_write;
  logic                wr_push;
  logic                wr_room_q;
  logic [255:0]        wr_word;

  // read side
  flush_state_t          rd_state_q;
  logic [1:0]            rd_timer_q;
  logic                  core_flush_req_q;
  logic                  core_flush_ack;
  logic                  seg_flush_seen_rd;
  logic                  seg_flush_wait_q;
  logic                  core_active_q;
  logic                  rd_hold;
  logic                  rd_read;
  logic [255:0]          rd_word;
  logic [PTR_BITS-1:0]   rd_word_ptr_q;
  logic [PTR_BITS-1:0]   rd_addr;
  logic [PTR_BITS-1:0]   rd_ptr_step;
  logic [PTR_BITS-1:0]   rd_ptr_gray_q;
  logic [PTR_BITS-1:0]   wr_ptr_gray_rd;
  logic [PTR_BITS-1:0]   wr_ptr_bin_rd_q;
  logic                  rd_word_valid_q;
  logic                  rd_slot_q;
  logic [RECORD_BITS-1:0] candidate;
  logic                  candidate_last;
  logic                  load;
  logic                  consumed;
  logic                  pop;
  logic                  pop_q;
  logic                  head_valid_q;
  logic                  spare_valid_q;
  logic [RECORD_BITS-1:0] head_q;
  logic [RECORD_BITS-1:0] spare_q;
  logic [SETS_BITS-1:0]   candidate_sets;
  logic [SETS_BITS-1:0]   head_sets_q;
  logic [SETS_BITS-1:0]   spare_sets_q;
  logic                  head_clk;
  logic                  spare_clk;
  logic [5:0]            rd_word_unused;

  // Pairing bank and both sets of a key {stream[9:1], CID}
  function automatic logic [SETS_BITS-1:0] pairing_sets(input logic [24:0] key);
    return {key[1:0] ^ key[11:10] ^ key[21:20],
            key[9:2] ^ key[19:12] ^ {5'd0, key[24:22]},
            {key[5:2], key[9:6]} ^ {key[15:12], key[19:16]} ^ {key[24:22], 5'd0}};
  endfunction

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

  assign wr_running = wr_state_q == RUNNING && !core_flush_seen_wr;

  // Input stage, so the segment's logic drives only these flops and the
  // room mux
  assign wr_accept = wr_en && wr_slots != 2'b00;

  always_ff @(posedge wr_clk) begin
    if (!seg_rst_n) begin
      wr_stage_valid_q <= 1'b0;
    end else begin
      wr_stage_valid_q <= wr_accept && wr_running;
    end
  end

  clock_gate u_stage_gate (
    .clk         (wr_clk),
    .enable      (wr_accept),
    .test_enable (scan_en),
    .gated_clk   (wr_stage_clk)
  );

  always_ff @(posedge wr_stage_clk) begin
    wr_stage_slots_q <= wr_slots;
    wr_stage_data_q  <= wr_data;
  end

  // Write pointer
  assign wr_push     = wr_stage_valid_q && wr_running;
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

  // Room, from a registered count of used entries against an older read
  // pointer. The count leaves out the last push, this push and a write in
  // this cycle, so all outcomes are compared ahead and the late wr_en only
  // picks.
  always_ff @(posedge wr_clk) begin
    rd_ptr_bin_wr_q <= gray_to_bin(rd_ptr_gray_wr);
    wr_used_q       <= wr_ptr_q - rd_ptr_bin_wr_q;
    wr_pushed_q     <= wr_push;
  end

  always_comb begin
    case (2'(wr_pushed_q) + 2'(wr_push))
      2'd0:    wr_room_none = wr_used_q < PTR_BITS'(1 << DEPTH_BITS);
      2'd1:    wr_room_none = wr_used_q < PTR_BITS'((1 << DEPTH_BITS) - 1);
      default: wr_room_none = wr_used_q < PTR_BITS'((1 << DEPTH_BITS) - 2);
    endcase
    case (2'(wr_pushed_q) + 2'(wr_push))
      2'd0:    wr_room_write = wr_used_q < PTR_BITS'((1 << DEPTH_BITS) - 1);
      2'd1:    wr_room_write = wr_used_q < PTR_BITS'((1 << DEPTH_BITS) - 2);
      default: wr_room_write = wr_used_q < PTR_BITS'((1 << DEPTH_BITS) - 3);
    endcase
  end

  always_ff @(posedge wr_clk) begin
    if (!seg_rst_n) begin
      wr_room_q <= 1'b0;
    end else begin
      wr_room_q <= wr_running && (wr_en ? wr_room_write : wr_room_none);
    end
  end

  // Both fall as soon as a flush from the read side is seen, so no write is
  // ignored without the write side knowing
  assign wr_room        = wr_room_q && !core_flush_seen_wr;
  assign wr_core_active = core_active_wr && wr_running;

  // Clear the type of an empty slot. The read side skips an empty second
  // slot, and the core ignores a record of type 0.
  always_comb begin
    wr_word = wr_stage_data_q;
    if (!wr_stage_slots_q[0]) begin
      wr_word[TYPE_LSB +: 3] = 3'b000;
    end
    if (!wr_stage_slots_q[1]) begin
      wr_word[128 + TYPE_LSB +: 3] = 3'b000;
    end
  end

  // Storage
  for (genvar i = 0; i < 4; i++) begin : gen_bank
    regfile_64x64 u_regfile (
      .wclk        (wr_clk),
      .rclk        (rd_clk),
      .test_enable (scan_en),
      .we          (wr_push),
      .waddr       (wr_ptr_q[DEPTH_BITS-1:0]),
      .wdata       (wr_word[64*i +: 64]),
      .re          (rd_read),
      .raddr       (rd_addr[DEPTH_BITS-1:0]),
      .rdata       (rd_word[64*i +: 64])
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

  // Hold after a segment flush until the cleared write pointer has come
  // through its synchronizer, because nothing answers the clear and the
  // request's fall can arrive first. The pointer stays at zero until the
  // write side sees that fall answered, so the zero always arrives.
  always_ff @(posedge rd_clk) begin
    seg_flush_wait_q <= seg_flush_seen_rd || (seg_flush_wait_q && wr_ptr_bin_rd_q != '0);
  end

  assign rd_hold = rd_state_q != RUNNING || seg_flush_seen_rd || seg_flush_wait_q;

  // The register files put out the entry at rd_word_ptr_q. Its next record
  // moves into the output buffer while there is room after the registered
  // pop, so the next address depends on local flops and the read data.
  always_ff @(posedge rd_clk) begin
    wr_ptr_bin_rd_q <= gray_to_bin(wr_ptr_gray_rd);
  end

  assign candidate      = rd_slot_q ? rd_word[128 +: RECORD_BITS] : rd_word[RECORD_BITS-1:0];
  assign candidate_last = rd_slot_q || rd_word[128 + TYPE_LSB +: 3] == 3'b000;
  assign load           = rd_word_valid_q && !(head_valid_q && spare_valid_q && !pop);
  assign consumed       = load && candidate_last;
  assign rd_ptr_step    = rd_word_ptr_q + 1'b1;
  assign rd_addr        = consumed ? rd_ptr_step : rd_word_ptr_q;

  // Read only for a new address or while the word at the pointer is not yet
  // written. A valid word stays on the read data without a clock edge, and
  // the writer cannot reach an entry before the read pointer has left it.
  assign rd_read        = !rd_hold && (consumed || !rd_word_valid_q);

  // Both next states come from flops; the read data only picks
  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_word_ptr_q   <= '0;
      rd_ptr_gray_q   <= '0;
      rd_word_valid_q <= 1'b0;
      rd_slot_q       <= 1'b0;
    end else begin
      rd_word_ptr_q   <= rd_addr;
      rd_ptr_gray_q   <= consumed ? rd_ptr_step ^ (rd_ptr_step >> 1) : rd_word_ptr_q ^ (rd_word_ptr_q >> 1);
      rd_word_valid_q <= consumed ? rd_ptr_step != wr_ptr_bin_rd_q : rd_word_ptr_q != wr_ptr_bin_rd_q;
      rd_slot_q       <= !consumed && (rd_slot_q || load);
    end
  end

  // Output buffer: the head and a spare. The core's pop is registered and
  // applied a cycle later, so the buffer moves on local flops only; until
  // then the spare stands in for the head that was taken.
  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= rd_pop && rd_valid;
    end
  end

  assign pop = pop_q;

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q  <= spare_valid_q || load || (head_valid_q && !pop);
      spare_valid_q <= head_valid_q && (spare_valid_q ? !pop || load : !pop && load);
    end
  end

  clock_gate u_head_gate (
    .clk         (rd_clk),
    .enable      (!head_valid_q || pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Pairing sets of each record, hashed for both slots before the pick
  assign candidate_sets = rd_slot_q ? pairing_sets({rd_word[128+121:128+113], rd_word[128+111:128+96]}) :
                                      pairing_sets({rd_word[121:113], rd_word[111:96]});

  always_ff @(posedge head_clk) begin
    head_q      <= spare_valid_q ? spare_q : candidate;
    head_sets_q <= spare_valid_q ? spare_sets_q : candidate_sets;
  end

  clock_gate u_spare_gate (
    .clk         (rd_clk),
    .enable      (head_valid_q && (!spare_valid_q || pop)),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q      <= candidate;
    spare_sets_q <= candidate_sets;
  end

  // Bits above the record type are always 0
  assign rd_word_unused = {rd_word[255:253], rd_word[127:125]};

  assign rd_valid  = pop ? spare_valid_q : head_valid_q;
  assign rd_record = {3'b000, pop ? spare_q : head_q};
  assign rd_bank   = pop ? spare_sets_q[17:16] : head_sets_q[17:16];
  assign rd_set_a  = pop ? spare_sets_q[15:8] : head_sets_q[15:8];
  assign rd_set_b  = pop ? spare_sets_q[7:0] : head_sets_q[7:0];

endmodule
