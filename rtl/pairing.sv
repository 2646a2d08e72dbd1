// Pairing table and pipeline
module pairing
  import puffbird_pkg::*;
#(
  parameter int BUFFER_DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             ready,

  // record FIFO
  input  logic             rd_valid,
  input  logic [124:0]     rd_record,
  output logic             rd_pop,

  // aging sweep
  input  logic             aging_request,
  input  logic [10:0]      aging_position,
  output logic             aging_grant,
  output logic             aging_rewind,
  output logic [10:0]      aging_rewind_position,
  input  logic             aging_suppress,
  output logic [1:0][39:0] check_time,
  input  logic [1:0]       expired,

  // egress room
  input  logic             has_credit,
  output logic             reserve,
  output logic             release_credit,

  // outcomes, time and register access of the decide stage
  output logic             count_joined,
  output logic             count_timeout,
  output logic             count_unmatched,
  output logic             count_overflow,
  output logic             count_replaced,
  output logic             count_capsule,
  output logic             time_valid,
  output logic             time_full,
  output logic [47:0]      time_value,
  output logic             access_valid,
  output logic             access_write,
  output logic [7:0]       access_address,
  output logic [31:0]      access_data,
  input  logic [31:0]      read_value,
  input  logic [47:0]      core_time,

  // output records
  output logic             record_valid,
  output logic [255:0]     record
);

  localparam int ENTRY_BITS = PAIR_ENTRY_BITS;

  typedef struct packed {
    logic         aging;
    logic [124:0] record;
    logic [1:0]   bank;
    logic [1:0]   slot_en;
    logic [7:0]   set_a;
    logic [7:0]   set_b;
  } op_t;

  // Table clear

  logic       ready_q;
  logic [7:0] clear_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      clear_set_q <= '0;
    end else if (!ready_q) begin
      clear_set_q <= clear_set_q + 8'd1;
      if (clear_set_q == 8'd255) begin
        ready_q <= 1'b1;
      end
    end
  end

  assign ready = ready_q;

  // Fetch stage: record and its two sets

  logic        f_valid_q;
  op_t         f_op_q;
  op_t         fetch_op;
  logic [24:0] fetch_key;
  logic [2:0]  fetch_type;
  logic        fetch_capsule;

  assign fetch_type    = rd_record[124:122];
  assign fetch_capsule = fetch_type == RECORD_CMD || fetch_type == RECORD_RESP;
  assign fetch_key     = {rd_record[121:113], rd_record[111:96]};

  always_comb begin
    fetch_op         = '0;
    fetch_op.record  = rd_record;
    fetch_op.bank    = fetch_key[1:0] ^ fetch_key[11:10] ^ fetch_key[21:20];
    fetch_op.set_a   = fetch_key[9:2] ^ fetch_key[19:12] ^ {5'd0, fetch_key[24:22]};
    fetch_op.set_b   = {fetch_key[5:2], fetch_key[9:6]} ^ {fetch_key[15:12], fetch_key[19:16]} ^
                       {fetch_key[24:22], 5'd0};
    fetch_op.slot_en = fetch_capsule ? 2'b11 : 2'b00;
  end

  // Issue decision
  //
  // The update made one cycle ago is posted in the next cycle. When the
  // issued operation reads that bank then, the update goes into the bank's
  // write buffer, so the buffer must have room for it.

  logic             update_valid_q;
  logic [2:0]       update_bank_q;
  logic [7:0]       update_set_q;
  logic             update_way_q;
  logic [ENTRY_BITS-1:0] update_entry_q;
  logic             update_expired_q;
  logic             posted_valid_q;
  logic [2:0]       posted_bank_q;
  logic [7:0]       posted_set_q;
  logic             posted_way_q;
  logic [ENTRY_BITS-1:0] posted_entry_q;
  logic             posted_expired_q;

  logic [7:0]       full_next;
  logic             update_room_short;
  logic             fetch_stall;
  logic             fetch_needs_credit;
  logic             fetch_move;
  logic             aging_stall;
  op_t              aging_op;

  assign update_room_short  = update_valid_q && full_next[update_bank_q];
  assign fetch_stall        = f_op_q.slot_en != 2'b00 && update_room_short &&
                              update_bank_q[1:0] == f_op_q.bank;
  assign fetch_needs_credit = f_op_q.record[124:122] != RECORD_TIME;
  assign fetch_move         = f_valid_q && ready_q && !fetch_stall &&
                              (!fetch_needs_credit || has_credit);
  assign rd_pop             = rd_valid && ready_q && (!f_valid_q || fetch_move);

  assign aging_stall = update_room_short && update_bank_q == aging_position[2:0];
  assign aging_grant = aging_request && ready_q && !f_valid_q && !rd_valid && has_credit &&
                       !aging_stall;
  assign reserve     = (fetch_move && fetch_needs_credit) || aging_grant;

  always_comb begin
    aging_op         = '0;
    aging_op.aging   = 1'b1;
    aging_op.bank    = aging_position[1:0];
    aging_op.slot_en = aging_position[2] ? 2'b10 : 2'b01;
    aging_op.set_a   = aging_position[10:3];
    aging_op.set_b   = aging_position[10:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid_q <= 1'b0;
    end else if (rd_pop) begin
      f_valid_q <= 1'b1;
    end else if (fetch_move) begin
      f_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pop) begin
      f_op_q <= fetch_op;
    end
  end

  // Issue, read and evaluate stages

  logic i_valid_q;
  logic r_valid_q;
  logic e_valid_q;
  logic c_valid_q;
  op_t  i_op_q;
  op_t  r_op_q;
  op_t  e_op_q;
  op_t  c_op_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      e_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
    end else begin
      i_valid_q <= fetch_move || aging_grant;
      r_valid_q <= i_valid_q;
      e_valid_q <= r_valid_q;
      c_valid_q <= e_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    i_op_q <= aging_grant ? aging_op : f_op_q;
    r_op_q <= i_op_q;
    e_op_q <= r_op_q;
    c_op_q <= e_op_q;
  end

  // Decide stage signals, which the banks also take
  logic [1:0][1:0] forward_update;
  logic [1:0][1:0] forward_posted;
  logic [1:0][1:0] way_valid;
  logic [1:0][1:0] way_match;
  logic [1:0]      way_expired;
  logic [2:0]      c_type;
  logic            is_cmd;
  logic            is_resp;
  logic            is_aging;
  logic            found;
  logic            found_slot;
  logic            found_way;
  logic [1:0]      count_a;
  logic [1:0]      count_b;
  logic            insert_slot;
  logic            insert_way;
  logic            sets_full;
  logic            aging_slot;
  logic [1:0]      due;
  logic            retire;
  logic            retire_way;
  logic            write;
  logic            write_slot;
  logic            write_way;
  logic            write_valid;
  logic            old_slot;
  logic            old_way;
  logic [121:0]    old_entry;
  logic [3:0]      kind;
  logic            makes_record;

  // Banks

  logic [7:0][ENTRY_BITS-1:0] bank_way0;
  logic [7:0][ENTRY_BITS-1:0] bank_way1;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    localparam int SLOT = bank / 4;

    logic read_en;

    assign read_en = i_valid_q && i_op_q.slot_en[SLOT] && i_op_q.bank == 2'(bank % 4);

    pairing_bank #(
      .BANK         (3'(bank)),
      .BUFFER_DEPTH (BUFFER_DEPTH)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (!ready_q),
      .clear_set    (clear_set_q),
      .read_en      (read_en),
      .read_set     (SLOT == 1 ? i_op_q.set_b : i_op_q.set_a),
      .decide_valid (c_valid_q && c_op_q.slot_en[SLOT]),
      .decide_bank  (c_op_q.bank),
      .decide_set   (SLOT == 1 ? c_op_q.set_b : c_op_q.set_a),
      .decide_write (write),
      .decide_slot  (write_slot),
      .decide_way   (write_way),
      .update_valid (update_valid_q),
      .update_bank  (update_bank_q),
      .update_set   (update_set_q),
      .update_way   (update_way_q),
      .update_entry (update_entry_q),
      .posted_valid (posted_valid_q),
      .posted_bank  (posted_bank_q),
      .posted_set   (posted_set_q),
      .posted_way   (posted_way_q),
      .posted_entry (posted_entry_q),
      .way0_entry   (bank_way0[bank]),
      .way1_entry   (bank_way1[bank]),
      .full_next    (full_next[bank])
    );
  end

  // Capture the two sets read in the previous cycle
  logic [1:0][ENTRY_BITS-1:0] capture_a_q;
  logic [1:0][ENTRY_BITS-1:0] capture_b_q;

  always_ff @(posedge clk) begin
    if (r_valid_q && r_op_q.slot_en[0]) begin
      capture_a_q[0] <= bank_way0[{1'b0, r_op_q.bank}];
      capture_a_q[1] <= bank_way1[{1'b0, r_op_q.bank}];
    end
    if (r_valid_q && r_op_q.slot_en[1]) begin
      capture_b_q[0] <= bank_way0[{1'b1, r_op_q.bank}];
      capture_b_q[1] <= bank_way1[{1'b1, r_op_q.bank}];
    end
  end

  // Evaluate stage: flags of the four ways, the data of one set and the
  // comparisons that the decide stage needs for forwarding

  logic [24:0]                 e_key;
  logic [1:0][1:0]             e_valid;
  logic [1:0][1:0]             e_match;
  logic [1:0][ENTRY_BITS-1:0]  e_slot_a;
  logic [1:0][ENTRY_BITS-1:0]  e_slot_b;
  logic                        e_slot_sel;
  logic [1:0]                  e_same_c;
  logic [1:0]                  e_same_u;
  logic                        e_key_eq_c;
  logic                        e_key_eq_u;

  assign e_key    = {e_op_q.record[121:113], e_op_q.record[111:96]};
  assign e_slot_a = capture_a_q;
  assign e_slot_b = capture_b_q;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      e_valid[0][way] = e_op_q.slot_en[0] && e_slot_a[way][122];
      e_valid[1][way] = e_op_q.slot_en[1] && e_slot_b[way][122];
      e_match[0][way] = e_valid[0][way] &&
                        {e_slot_a[way][121:113], e_slot_a[way][111:96]} == e_key;
      e_match[1][way] = e_valid[1][way] &&
                        {e_slot_b[way][121:113], e_slot_b[way][111:96]} == e_key;
    end
  end

  // Keep the set of an aging step, or the set where the key was found
  assign e_slot_sel = e_op_q.aging ? e_op_q.slot_en[1] : e_match[1] != 2'b00;

  // Times to check: the aging step's set, or a new entry
  assign check_time[0] = !e_op_q.aging ? e_op_q.record[39:0] :
                         e_op_q.slot_en[1] ? e_slot_b[0][39:0] : e_slot_a[0][39:0];
  assign check_time[1] = e_op_q.slot_en[1] ? e_slot_b[1][39:0] : e_slot_a[1][39:0];

  assign e_same_c[0] = c_valid_q && e_op_q.slot_en[0] && c_op_q.slot_en[0] &&
                       c_op_q.bank == e_op_q.bank && c_op_q.set_a == e_op_q.set_a;
  assign e_same_c[1] = c_valid_q && e_op_q.slot_en[1] && c_op_q.slot_en[1] &&
                       c_op_q.bank == e_op_q.bank && c_op_q.set_b == e_op_q.set_b;
  assign e_same_u[0] = update_valid_q && e_op_q.slot_en[0] &&
                       update_bank_q == {1'b0, e_op_q.bank} && update_set_q == e_op_q.set_a;
  assign e_same_u[1] = update_valid_q && e_op_q.slot_en[1] &&
                       update_bank_q == {1'b1, e_op_q.bank} && update_set_q == e_op_q.set_b;
  assign e_key_eq_c  = e_key == {c_op_q.record[121:113], c_op_q.record[111:96]};
  assign e_key_eq_u  = e_key == {update_entry_q[121:113], update_entry_q[111:96]};

  logic [1:0][1:0]             c_valid_flags_q;
  logic [1:0][1:0]             c_match_flags_q;
  logic [1:0]                  c_expired_q;
  logic [1:0][ENTRY_BITS-1:0]  c_data_q;
  logic                        c_slot_sel_q;
  logic [1:0]                  c_same_c_q;
  logic [1:0]                  c_same_u_q;
  logic                        c_key_eq_c_q;
  logic                        c_key_eq_u_q;

  // Time of the record, ready for the core time update
  logic        c_time_valid_q;
  logic        c_time_full_q;
  logic [47:0] c_time_value_q;

  always_ff @(posedge clk) begin
    c_time_valid_q <= !e_op_q.aging && e_op_q.record[124:122] != 3'd0;
    c_time_full_q  <= e_op_q.record[124:122] == RECORD_TIME;
    c_time_value_q <= e_op_q.record[124:122] == RECORD_TIME ?
                      {e_op_q.record[87:56], e_op_q.record[55:40]} : {8'd0, e_op_q.record[39:0]};
  end

  always_ff @(posedge clk) begin
    c_valid_flags_q <= e_valid;
    c_match_flags_q <= e_match;
    c_expired_q     <= expired;
    c_data_q        <= e_slot_sel ? e_slot_b : e_slot_a;
    c_slot_sel_q    <= e_slot_sel;
    c_same_c_q      <= e_same_c;
    c_same_u_q      <= e_same_u;
    c_key_eq_c_q    <= e_key_eq_c;
    c_key_eq_u_q    <= e_key_eq_u;
  end

  // Decide stage
  //
  // The two updates made in the last two cycles are not in the flags yet.
  // Take their valid, match and expiry flags in place of the captured ones.

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int way = 0; way < 2; way++) begin
        forward_update[slot][way] = c_same_c_q[slot] && update_valid_q &&
                                    update_bank_q[2] == 1'(slot) && update_way_q == 1'(way);
        forward_posted[slot][way] = c_same_u_q[slot] && posted_way_q == 1'(way);

        if (forward_update[slot][way]) begin
          way_valid[slot][way] = update_entry_q[122];
          way_match[slot][way] = update_entry_q[122] && c_key_eq_c_q;
        end else if (forward_posted[slot][way]) begin
          way_valid[slot][way] = posted_entry_q[122];
          way_match[slot][way] = posted_entry_q[122] && c_key_eq_u_q;
        end else begin
          way_valid[slot][way] = c_valid_flags_q[slot][way];
          way_match[slot][way] = c_match_flags_q[slot][way];
        end
      end
    end
  end

  assign aging_slot = c_slot_sel_q;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (forward_update[aging_slot][way]) begin
        way_expired[way] = update_expired_q;
      end else if (forward_posted[aging_slot][way]) begin
        way_expired[way] = posted_expired_q;
      end else begin
        way_expired[way] = c_expired_q[way];
      end
    end
  end

  assign c_type   = c_op_q.record[124:122];
  assign is_cmd   = c_valid_q && !c_op_q.aging && c_type == RECORD_CMD;
  assign is_resp  = c_valid_q && !c_op_q.aging && c_type == RECORD_RESP;
  assign is_aging = c_valid_q && c_op_q.aging;

  // Key lookup
  always_comb begin
    found      = 1'b0;
    found_slot = 1'b0;
    found_way  = 1'b0;
    for (int slot = 1; slot >= 0; slot--) begin
      for (int way = 1; way >= 0; way--) begin
        if (way_match[slot][way]) begin
          found      = 1'b1;
          found_slot = 1'(slot);
          found_way  = 1'(way);
        end
      end
    end
  end

  // Insert into the set with fewer valid ways, bank b on a tie, way 0 first
  assign count_a     = 2'(way_valid[0][0]) + 2'(way_valid[0][1]);
  assign count_b     = 2'(way_valid[1][0]) + 2'(way_valid[1][1]);
  assign insert_slot = count_b < count_a;
  assign insert_way  = way_valid[insert_slot][0];
  assign sets_full   = way_valid[insert_slot][0] && way_valid[insert_slot][1];

  // Retire one due way a step; the sweep comes back for a second one
  assign due[0]     = way_valid[aging_slot][0] && way_expired[0];
  assign due[1]     = way_valid[aging_slot][1] && way_expired[1];
  assign retire     = is_aging && !aging_suppress && due != 2'b00;
  assign retire_way = !due[0];

  assign aging_rewind          = is_aging && (aging_suppress || due == 2'b11);
  assign aging_rewind_position = {aging_slot ? c_op_q.set_b : c_op_q.set_a, aging_slot, c_op_q.bank};

  always_comb begin
    write       = 1'b0;
    write_slot  = found_slot;
    write_way   = found_way;
    write_valid = 1'b0;
    if (is_cmd) begin
      write_valid = 1'b1;
      if (found) begin
        write = 1'b1;
      end else if (!sets_full) begin
        write      = 1'b1;
        write_slot = insert_slot;
        write_way  = insert_way;
      end
    end else if (is_resp) begin
      write = found;
    end else if (retire) begin
      write      = 1'b1;
      write_slot = aging_slot;
      write_way  = retire_way;
    end
  end

  // Updates, newest and posted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      posted_valid_q <= 1'b0;
    end else begin
      update_valid_q <= write;
      posted_valid_q <= update_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    update_bank_q    <= {write_slot, c_op_q.bank};
    update_set_q     <= write_slot ? c_op_q.set_b : c_op_q.set_a;
    update_way_q     <= write_way;
    update_entry_q   <= write_valid ? {1'b1, c_op_q.record[121:0]} : '0;
    update_expired_q <= c_expired_q[0];
    posted_bank_q    <= update_bank_q;
    posted_set_q     <= update_set_q;
    posted_way_q     <= update_way_q;
    posted_entry_q   <= update_entry_q;
    posted_expired_q <= update_expired_q;
  end

  // Entry that the output record reports
  assign old_slot = is_aging ? aging_slot : found_slot;
  assign old_way  = is_aging ? retire_way : found_way;

  always_comb begin
    if (forward_update[old_slot][old_way]) begin
      old_entry = update_entry_q[121:0];
    end else if (forward_posted[old_slot][old_way]) begin
      old_entry = posted_entry_q[121:0];
    end else begin
      old_entry = c_data_q[old_way][121:0];
    end
  end

  always_comb begin
    kind         = '0;
    makes_record = 1'b1;
    if (is_aging) begin
      kind         = KIND_TIMEOUT;
      makes_record = retire;
    end else begin
      case (c_type)
        RECORD_CMD: begin
          kind         = found ? KIND_REPLACED : KIND_OVERFLOW;
          makes_record = found || sets_full;
        end
        RECORD_RESP:     kind = found ? KIND_JOINED : KIND_UNMATCHED;
        RECORD_CONFIG:   kind = c_op_q.record[41:40] == 2'b10 ? KIND_READBACK : KIND_ACK;
        RECORD_DROP:     kind = KIND_DROP;
        RECORD_READBACK: kind = KIND_READBACK;
        RECORD_ACK:      kind = KIND_ACK;
        default:         makes_record = 1'b0;
      endcase
    end
  end

  // Outcomes, time and register access
  assign count_joined    = is_resp && found;
  assign count_unmatched = is_resp && !found;
  assign count_replaced  = is_cmd && found;
  assign count_overflow  = is_cmd && !found && sets_full;
  assign count_timeout   = retire;
  assign count_capsule   = is_cmd || is_resp;

  assign time_valid = c_valid_q && c_time_valid_q;
  assign time_full  = c_time_full_q;
  assign time_value = c_time_value_q;

  assign access_valid   = c_valid_q && !c_op_q.aging && c_type == RECORD_CONFIG;
  assign access_write   = c_op_q.record[41:40] != 2'b10;
  assign access_address = c_op_q.record[95:88];
  assign access_data    = c_op_q.record[87:56];

  // Output stage

  logic                  o_valid_q;
  logic                  o_record_q;
  logic [3:0]            o_kind_q;
  logic                  o_config_q;
  logic [121:0]          o_op_record_q;
  logic [121:0]          o_entry_q;
  logic [39:0]           o_late_q;
  logic [39:0]           o_latency;
  logic [47:0]           o_second;
  logic [31:0]           o_value;
  logic                  o_entry_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid_q  <= 1'b0;
      o_record_q <= 1'b0;
    end else begin
      o_valid_q  <= c_valid_q && (c_op_q.aging || c_type != RECORD_TIME);
      o_record_q <= c_valid_q && makes_record;
    end
  end

  // The later time of the latency is the core time for a TIMEOUT, which an
  // aging step leaves unchanged
  always_ff @(posedge clk) begin
    o_kind_q      <= kind;
    o_config_q    <= c_type == RECORD_CONFIG && !c_op_q.aging;
    o_op_record_q <= c_op_q.record[121:0];
    o_entry_q     <= old_entry;
    o_late_q      <= c_op_q.aging ? core_time[39:0] : c_op_q.record[39:0];
  end

  // An operation that reserved room and made no record gives it back
  assign release_credit = o_valid_q && !o_record_q;

  assign o_latency = o_late_q - o_entry_q[39:0];
  assign o_second  = o_kind_q == KIND_TIMEOUT ? core_time : {core_time[47:40], o_op_record_q[39:0]};
  assign o_value   = o_config_q && o_kind_q == KIND_READBACK ? read_value : o_op_record_q[87:56];

  assign o_entry_fields = o_kind_q == KIND_JOINED || o_kind_q == KIND_TIMEOUT ||
                          o_kind_q == KIND_REPLACED;

  always_comb begin
    record = '0;
    record[255:252] = o_kind_q;
    if (o_entry_fields) begin
      record[251:242] = o_entry_q[121:112];
      record[241:226] = o_entry_q[111:96];
      record[225:218] = o_entry_q[95:88];
      record[217:186] = o_entry_q[87:56];
      record[185:170] = o_entry_q[55:40];
      record[153:114] = o_entry_q[39:0];
      record[113:66]  = o_second;
      record[65:26]   = o_latency;
      if (o_kind_q == KIND_JOINED) begin
        record[169:154] = o_op_record_q[55:40];
      end
    end else if (o_kind_q == KIND_UNMATCHED) begin
      record[251:242] = o_op_record_q[121:112];
      record[241:226] = o_op_record_q[111:96];
      record[217:186] = o_op_record_q[87:56];
      record[169:154] = o_op_record_q[55:40];
      record[113:66]  = o_second;
    end else if (o_kind_q == KIND_OVERFLOW) begin
      record[251:242] = o_op_record_q[121:112];
      record[241:226] = o_op_record_q[111:96];
      record[225:218] = o_op_record_q[95:88];
      record[217:186] = o_op_record_q[87:56];
      record[185:170] = o_op_record_q[55:40];
      record[153:114] = o_op_record_q[39:0];
      record[113:66]  = o_second;
    end else if (o_kind_q == KIND_DROP) begin
      record[31:0] = o_op_record_q[87:56];
    end else begin
      record[239:232] = o_op_record_q[95:88];
      record[231:216] = o_op_record_q[111:96];
      record[31:0]    = o_value;
    end
  end

  assign record_valid = o_record_q;

endmodule
