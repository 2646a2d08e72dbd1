// Record splitter
module splitter
  import puffbird_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // accesses taken at stage 0
  input  logic                          access_accept,
  output logic                          access_room,

  // time base
  input  logic                          time_send,
  input  logic [47:0]                   time_now,

  // verifier fields at the result stage
  input  logic [VERIFIERS-1:0]          result_valid,
  input  logic [VERIFIERS-1:0][15:0]    result_cid,
  input  logic [VERIFIERS-1:0][7:0]     result_opcode,
  input  logic [VERIFIERS-1:0][31:0]    result_nsid_dw0,
  input  logic [VERIFIERS-1:0][15:0]    result_nlb_status,

  // records of the beat at the write stage
  input  logic [1:0]                    record_valid,
  input  logic [1:0][2:0]               record_lane,

  // FIFO stage
  input  logic [9:0]                    conn,
  input  logic [39:0]                   stamp,
  input  logic                          answer_valid,
  input  seg_answer_t                   answer,
  output logic [1:0]                    count_drop,

  // record FIFO
  output logic                          wr_en,
  output logic [1:0]                    wr_slots,
  output logic [255:0]                  wr_data,
  input  logic                          wr_room,
  input  logic                          wr_core_active
);

  localparam int DELAY = SEG_FIFO_STAGE - SEG_RESULT_STAGE;
  localparam int FIELD_BITS = 72;

  // Items in order of priority for the two slots of a FIFO entry
  typedef enum int {
    ANSWER_FIRST,
    ANSWER_SECOND,
    NOTICE,
    CAPSULE_FIRST,
    CAPSULE_SECOND,
    TICK,
    ITEMS
  } item_t;

  logic [VERIFIERS-1:0][FIELD_BITS-1:0] fields [DELAY+1];
  logic [VERIFIERS-1:0]                 fields_valid [DELAY+1];
  logic [1:0]                           record_valid_q;
  logic [1:0][2:0]                      record_lane_q;
  logic [47:0]                          time_now_q;
  logic [1:0][FIELD_BITS-1:0]           capsule_fields;
  logic [1:0][127:0]                    capsule;
  seg_answer_t                          queue_q [4];
  seg_answer_t [1:0]                    answer_out;
  logic [1:0]                           head_q;
  logic [2:0]                           queued_q;
  logic [2:0]                           outstanding_q;
  logic [31:0]                          dropped_q;
  logic                                 notice_q;
  logic                                 tick_q;
  logic                                 loaded_q;
  logic                                 owed_q;
  logic                                 active;
  logic [ITEMS-1:0]                     present;
  logic [ITEMS-1:0]                     offered;
  logic [ITEMS-1:0]                     first;
  logic [ITEMS-1:0]                     second;
  logic [ITEMS-1:0]                     chosen;
  logic [ITEMS-1:0]                     taken;
  logic [ITEMS-1:0][127:0]              item;
  logic [1:0]                           answers_out;
  logic [1:0]                           lost;
  logic                                 several;
  logic [1:0][127:0]                    slot;

  // Delay the lane fields to the write stage. A lane's fields move only
  // behind its valid, since a record reads only a lane that had one. The
  // odd stages hold them inverted, so that each stage loads straight from
  // the inverting outputs of the one before.
  for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_fields
    assign fields[0][lane] = {result_cid[lane], result_opcode[lane], result_nsid_dw0[lane],
                              result_nlb_status[lane]};
  end

  assign fields_valid[0] = result_valid;

  for (genvar stage = 1; stage <= DELAY; stage++) begin : g_delay
    logic [VERIFIERS-1:0] valid_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= fields_valid[stage-1];
      end
    end

    assign fields_valid[stage] = valid_q;

    for (genvar lane = 0; lane < VERIFIERS; lane++) begin : g_lane
      if (stage % 2 == 1) begin : g_inverted
        logic [FIELD_BITS-1:0] fields_n_q;

        always_ff @(posedge clk) begin
          if (fields_valid[stage-1][lane]) begin
            fields_n_q <= ~fields[stage-1][lane];
          end
        end

        assign fields[stage][lane] = ~fields_n_q;
      end else begin : g_plain
        logic [FIELD_BITS-1:0] fields_q;

        always_ff @(posedge clk) begin
          if (fields_valid[stage-1][lane]) begin
            fields_q <= fields[stage-1][lane];
          end
        end

        assign fields[stage][lane] = fields_q;
      end
    end
  end

`ifndef SYNTHESIS
  // Check that a record never reads held fields: fields_ungated moves the
  // fields in every cycle
  logic [VERIFIERS-1:0][FIELD_BITS-1:0] fields_ungated [DELAY+1];

  assign fields_ungated[0] = fields[0];

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= DELAY; stage++) begin
      fields_ungated[stage] <= fields_ungated[stage-1];
    end
    for (int record = 0; record < 2; record++) begin
      if (rst_n === 1'b1 && record_valid_q[record] === 1'b1) begin
        fields_fresh: assert (capsule_fields[record] ===
                              fields_ungated[DELAY][record_lane_q[record][$clog2(VERIFIERS)-1:0]])
          else $error("splitter: record %0d took held fields of lane %0d", record, record_lane_q[record]);
      end
    end
  end
`endif

  // Records and the time base, registered next to the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= '0;
    end else begin
      record_valid_q <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_lane_q <= record_lane;
    time_now_q    <= time_now;
  end

  // Capsule records, CMD on an even stream and RESP on an odd one
  for (genvar record = 0; record < 2; record++) begin : g_capsule
    always_comb begin
      capsule_fields[record] = '0;
      for (int lane = 0; lane < VERIFIERS; lane++) begin
        if (record_lane_q[record] == 3'(lane)) begin
          capsule_fields[record] = fields[DELAY][lane];
        end
      end
    end

    assign capsule[record] = {3'd0, conn[0] ? RECORD_RESP : RECORD_CMD, conn, capsule_fields[record], stamp};
  end

  // Candidates for the slots
  assign active = wr_room & wr_core_active;

  // An answer goes out in the cycle it is made when none waits
  assign present[ANSWER_FIRST]   = (queued_q != 3'd0) | answer_valid;
  assign present[ANSWER_SECOND]  = (queued_q > 3'd1) | ((queued_q == 3'd1) & answer_valid);
  assign present[NOTICE]         = notice_q;
  assign present[CAPSULE_FIRST]  = record_valid_q[0];
  assign present[CAPSULE_SECOND] = record_valid_q[1];
  assign present[TICK]           = tick_q | (owed_q & loaded_q);

  // An answer record carries the time of sending
  assign answer_out[0] = (queued_q == 3'd0) ? answer : queue_q[head_q];
  assign answer_out[1] = (queued_q == 3'd1) ? answer : queue_q[head_q + 2'd1];

  always_comb begin
    item = '0;
    for (int index = 0; index < 2; index++) begin
      item[ANSWER_FIRST+index] = {3'd0, answer_out[index].kind, 10'd0, answer_out[index].tag,
                                  answer_out[index].address, answer_out[index].value, 14'd0,
                                  answer_out[index].operation, time_now_q[39:0]};
    end
    item[NOTICE]         = {3'd0, RECORD_DROP, 34'd0, dropped_q, 16'd0, time_now_q[39:0]};
    item[CAPSULE_FIRST]  = capsule[0];
    item[CAPSULE_SECOND] = capsule[1];
    item[TICK]           = {3'd0, RECORD_TIME, 33'd0, owed_q, time_now_q, time_now_q[39:0]};
  end

  // Hold back every other item while the core is owed a loading time
  // record. Capsules not taken are dropped and counted as usual.
  always_comb begin
    offered = present;
    if (owed_q) begin
      offered       = '0;
      offered[TICK] = present[TICK];
    end
  end

  // Fill the two slots in order of priority; room only gates the write
  always_comb begin
    first  = '0;
    second = '0;
    for (int index = ITEMS - 1; index >= 0; index--) begin
      if (offered[index]) begin
        second = first;
        first  = '0;
        first[index] = 1'b1;
      end
    end
  end

  always_comb begin
    slot = '0;
    for (int index = 0; index < ITEMS; index++) begin
      slot[0] = slot[0] | ({128{first[index]}} & item[index]);
      slot[1] = slot[1] | ({128{second[index]}} & item[index]);
    end
  end

  // The write and its slots come from the items present, apart from the
  // choice among them
  always_comb begin
    several = 1'b0;
    for (int index = 0; index < ITEMS; index++) begin
      for (int other = index + 1; other < ITEMS; other++) begin
        several = several | (offered[index] & offered[other]);
      end
    end
  end

  assign chosen = first | second;

  assign taken    = {ITEMS{active}} & chosen;
  assign wr_en    = active & (|offered);
  assign wr_slots = {2{active}} & {several, |offered};
  assign wr_data  = {slot[1], slot[0]};

  // Capsule records without a slot are dropped and counted
  assign lost[0]    = present[CAPSULE_FIRST] & !taken[CAPSULE_FIRST];
  assign lost[1]    = present[CAPSULE_SECOND] & !taken[CAPSULE_SECOND];
  assign count_drop = 2'(lost[0]) + 2'(lost[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
      notice_q  <= 1'b0;
    end else if (taken[NOTICE]) begin
      dropped_q <= 32'(count_drop);
      notice_q  <= count_drop != 2'd0;
    end else begin
      dropped_q <= dropped_q + 32'(count_drop);
      notice_q  <= notice_q | (count_drop != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else if (time_send) begin
      tick_q <= 1'b1;
    end else if (taken[TICK]) begin
      tick_q <= 1'b0;
    end
  end

  // Owe the core a time record that loads its time after this reset and
  // whenever the core side has not been active, which a core reset and
  // the FIFO's flush both cause. It goes out once the time base has
  // loaded, ahead of every other record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      owed_q   <= 1'b1;
    end else begin
      loaded_q <= loaded_q | time_send;
      owed_q   <= !wr_core_active | (owed_q & !taken[TICK]);
    end
  end

  // Answer queue
  assign answers_out = 2'(taken[ANSWER_FIRST]) + 2'(taken[ANSWER_SECOND]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q   <= '0;
      queued_q <= '0;
    end else begin
      head_q   <= head_q + answers_out;
      queued_q <= queued_q + 3'(answer_valid) - 3'(answers_out);
    end
  end

  // Queue entries load through their own clock gates
  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (answer_valid && head_q + queued_q[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    seg_answer_t answer_q;

    always_ff @(posedge entry_clk) begin
      answer_q <= answer;
    end

    assign queue_q[entry] = answer_q;
  end

  // Accesses in flight or queued, at most four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 3'(access_accept) - 3'(answers_out);
    end
  end

  assign access_room = outstanding_q < 3'd4;

endmodule
