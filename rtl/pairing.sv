// Pairing table and pipeline
module pairing
  import puffbird_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             ready,

  // record FIFO
  input  logic             rd_valid,
  input  logic [124:0]     rd_record,
  output logic             rd_pop,

  // aging sweep
  input  logic             aging_request,
  input  logic [10:0]      aging_next_position,
  input  logic             aging_next_pick,
  output logic             aging_grant,
  output logic             aging_rewind,
  output logic [10:0]      aging_rewind_position,
  output logic             aging_rewind_pick,
  input  logic             aging_suppress,
  output logic [79:0]      way_time,
  input  logic [1:0]       way_expired,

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
  output logic [39:0]      probe_time,
  input  logic [47:0]      time_now,

  // output records, in the queue's form
  output logic             record_valid,
  output logic [3:0]       record_kind,
  output logic [3:0]       record_layout,
  output logic [121:0]     record_fields,
  output logic [15:0]      record_status,
  output logic [47:0]      record_second,
  output logic [39:0]      record_latency,

  // core time register, for the age in a TIMEOUT
  input  logic [39:0]      core_time
);

  localparam int ENTRY_BITS = PAIR_ENTRY_BITS;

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

  // Fetch stage: the record and its two sets. While no record waits, the
  // index registers hold the next aging step, so an issue reads them only.

  logic         f_valid_q;
  logic [124:0] f_record_q;
  logic [1:0]   f_bank_q;
  logic [1:0]   f_slots_q;
  logic [7:0]   f_set_a_q;
  logic [7:0]   f_set_b_q;
  logic         f_pick_q;
  logic [24:0]  fetch_key;
  logic [2:0]   fetch_type;
  logic         fetch_clk;
  logic         f_valid_next;

  assign fetch_key  = {rd_record[121:113], rd_record[111:96]};
  assign fetch_type = rd_record[124:122];

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (rd_pop),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    f_record_q <= rd_record;
  end

  always_ff @(posedge clk) begin
    if (rd_pop) begin
      f_bank_q  <= fetch_key[1:0] ^ fetch_key[11:10] ^ fetch_key[21:20];
      f_set_a_q <= fetch_key[9:2] ^ fetch_key[19:12] ^ {5'd0, fetch_key[24:22]};
      f_set_b_q <= {fetch_key[5:2], fetch_key[9:6]} ^ {fetch_key[15:12], fetch_key[19:16]} ^
                   {fetch_key[24:22], 5'd0};
      f_slots_q <= {2{fetch_type == RECORD_CMD || fetch_type == RECORD_RESP}};
    end else if (!f_valid_next) begin
      f_bank_q  <= aging_next_position[1:0];
      f_set_a_q <= aging_next_position[10:3];
      f_set_b_q <= aging_next_position[10:3];
      f_slots_q <= aging_next_position[2] ? 2'b10 : 2'b01;
      f_pick_q  <= aging_next_pick;
    end
  end

  // Issue: the fetched record, or an aging step when none waits
  //
  // The update in flight is written in this cycle. A bank that is read
  // takes it into its write buffer, so a full buffer keeps its bank unread.

  logic                  update_valid_q;
  logic [2:0]            update_bank_q;
  logic [7:0]            update_set_q;
  logic                  update_way_q;
  logic [ENTRY_BITS-1:0] update_entry_q;

  logic [7:0]  bank_full;
  logic        issue_stall;
  logic        fetch_needs_credit;
  logic        fetch_move;
  logic        issue;

  assign issue_stall        = update_valid_q && bank_full[update_bank_q] &&
                              f_slots_q[update_bank_q[2]] && update_bank_q[1:0] == f_bank_q;
  assign fetch_needs_credit = f_record_q[124:122] != RECORD_TIME;
  assign fetch_move         = f_valid_q && ready_q && !issue_stall &&
                              (!fetch_needs_credit || has_credit);
  assign rd_pop             = rd_valid && ready_q && (!f_valid_q || fetch_move);
  assign f_valid_next       = rd_pop || (f_valid_q && !fetch_move);

  assign aging_grant = aging_request && ready_q && !f_valid_q && !rd_valid && has_credit &&
                       !issue_stall;
  assign reserve     = (fetch_move && fetch_needs_credit) || aging_grant;
  assign issue       = fetch_move || aging_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid_q <= 1'b0;
    end else begin
      f_valid_q <= f_valid_next;
    end
  end

  // Decide stage registers, which the read stage and the banks compare with

  logic         c_valid_q;
  logic         c_aging_q;
  logic         c_pick_q;
  logic [124:0] c_record_q;
  logic [1:0]   c_bank_q;
  logic         c_aging_slot_q;
  logic [7:0]   c_set_a_q;
  logic [7:0]   c_set_b_q;
  logic         write;
  logic         write_slot;
  logic         write_way;
  logic         write_valid;

  // Read stage

  logic         r_valid_q;
  logic         r_aging_q;
  logic         r_pick_q;
  logic         r_update_equal_q;
  logic [124:0] r_record_q;
  logic [1:0]   r_bank_q;
  logic [1:0]   r_slots_q;
  logic [7:0]   r_set_a_q;
  logic [7:0]   r_set_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    r_aging_q        <= !f_valid_q;
    r_pick_q         <= f_pick_q;
    r_update_equal_q <= {c_record_q[121:113], c_record_q[111:96]} ==
                        {f_record_q[121:113], f_record_q[111:96]};
    r_record_q       <= f_record_q;
    r_bank_q         <= f_bank_q;
    r_slots_q        <= f_slots_q;
    r_set_a_q        <= f_set_a_q;
    r_set_b_q        <= f_set_b_q;
  end

  // Banks

  logic [24:0]      r_key;
  logic [7:0][1:0]  bank_valid;
  logic [7:0][1:0]  bank_match;
  logic [7:0]       bank_hit_update;
  logic [7:0][1:0]  bank_time_update;
  logic [121:0]     bank_hit [8];
  logic [79:0]      bank_time [8];

  assign r_key = {r_record_q[121:113], r_record_q[111:96]};

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    localparam int SLOT = bank / 4;

    pairing_bank #(
      .BANK (3'(bank))
    ) u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .clear              (!ready_q),
      .clear_set          (clear_set_q),
      .read_en            (issue && f_slots_q[SLOT] && f_bank_q == 2'(bank % 4)),
      .read_set           (SLOT == 1 ? f_set_b_q : f_set_a_q),
      .read_aging         (!f_valid_q),
      .read_pick          (f_pick_q),
      .decide_write       (write),
      .decide_slot        (write_slot),
      .decide_bank        (c_bank_q),
      .decide_set         (SLOT == 1 ? c_set_b_q : c_set_a_q),
      .decide_way         (write_way),
      .update_valid       (update_valid_q),
      .update_bank        (update_bank_q),
      .update_set         (update_set_q),
      .update_way         (update_way_q),
      .update_entry       (update_entry_q),
      .probe_key          (r_key),
      .probe_update_equal (r_update_equal_q),
      .way_valid          (bank_valid[bank]),
      .way_match          (bank_match[bank]),
      .hit_update         (bank_hit_update[bank]),
      .hit_entry          (bank_hit[bank]),
      .time_update        (bank_time_update[bank]),
      .way_time           (bank_time[bank]),
      .full               (bank_full[bank])
    );
  end

  // Collect the two sets. Keys are unique in the table, so at most one
  // bank reports an entry.
  logic [1:0][1:0] r_valid_flags;
  logic [1:0][1:0] r_match_flags;
  logic [121:0]    r_hit;
  logic [1:0]      r_time_update;

  always_comb begin
    r_hit         = {122{|bank_hit_update}} & update_entry_q[121:0];
    r_time_update = '0;
    way_time      = '0;
    for (int bank = 0; bank < 8; bank++) begin
      r_hit         = r_hit | bank_hit[bank];
      r_time_update = r_time_update | bank_time_update[bank];
      way_time      = way_time | bank_time[bank];
    end
    for (int way = 0; way < 2; way++) begin
      way_time[40*way +: 40] = way_time[40*way +: 40] |
                               ({40{r_time_update[way]}} & update_entry_q[39:0]);
    end
    for (int slot = 0; slot < 2; slot++) begin
      r_valid_flags[slot] = {2{r_slots_q[slot]}} & bank_valid[{1'(slot), r_bank_q}];
      r_match_flags[slot] = {2{r_slots_q[slot] && !r_aging_q}} & bank_match[{1'(slot), r_bank_q}];
    end
  end

  // Compare with the operation in the decide stage, whose update the
  // next cycle forwards
  logic [1:0] r_same;
  logic       r_key_equal;

  assign r_same[0]   = c_valid_q && r_slots_q[0] && c_bank_q == r_bank_q && c_set_a_q == r_set_a_q;
  assign r_same[1]   = c_valid_q && r_slots_q[1] && c_bank_q == r_bank_q && c_set_b_q == r_set_b_q;
  assign r_key_equal = {c_record_q[121:113], c_record_q[111:96]} == r_key;

  // Decide stage

  logic [1:0][1:0] c_valid_flags_q;
  logic [1:0][1:0] c_match_flags_q;
  logic [121:0]    c_hit_q;
  logic [1:0]      c_same_q;
  logic            c_key_equal_q;
  logic            c_forward_found_q;
  logic            c_time_valid_q;
  logic            c_time_full_q;
  logic [47:0]     c_time_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= r_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    c_aging_q         <= r_aging_q;
    c_pick_q          <= r_pick_q;
    c_record_q        <= r_record_q;
    c_bank_q          <= r_bank_q;
    c_aging_slot_q    <= r_slots_q[1];
    c_set_a_q         <= r_set_a_q;
    c_set_b_q         <= r_set_b_q;
    c_valid_flags_q   <= r_valid_flags;
    c_match_flags_q   <= r_match_flags;
    c_hit_q           <= r_hit;
    c_same_q          <= r_same;
    c_key_equal_q     <= r_key_equal;
    c_forward_found_q <= write && write_valid && r_key_equal;
    c_time_valid_q    <= !r_aging_q && r_record_q[124:122] != 3'd0;
    c_time_full_q     <= r_record_q[124:122] == RECORD_TIME;
    c_time_value_q    <= r_record_q[124:122] == RECORD_TIME ?
                         {r_record_q[87:56], r_record_q[55:40]} : {8'd0, r_record_q[39:0]};
  end

  // The update made one cycle ago is not in the flags yet: take its valid
  // and match flags for the way that it wrote
  logic [1:0][1:0] forward;
  logic [1:0][1:0] way_valid;
  logic [1:0][1:0] way_match;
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
  logic            touched;
  logic            due_pick;
  logic            due_other;
  logic            retire;
  logic [121:0]    old_entry;
  logic [3:0]      kind;
  logic            makes_record;
  logic            config_read;
  logic            capsule_record;
  logic            answer_record;
  logic            command_fields;
  logic            timed_record;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int way = 0; way < 2; way++) begin
        forward[slot][way] = c_same_q[slot] && update_valid_q && update_bank_q[2] == 1'(slot) &&
                             update_way_q == 1'(way);
        if (forward[slot][way]) begin
          way_valid[slot][way] = update_entry_q[122];
          way_match[slot][way] = update_entry_q[122] && c_key_equal_q;
        end else begin
          way_valid[slot][way] = c_valid_flags_q[slot][way];
          way_match[slot][way] = c_match_flags_q[slot][way];
        end
      end
    end
  end

  assign c_type   = c_record_q[124:122];
  assign is_cmd   = c_valid_q && !c_aging_q && c_type == RECORD_CMD;
  assign is_resp  = c_valid_q && !c_aging_q && c_type == RECORD_RESP;
  assign is_aging = c_valid_q && c_aging_q;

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

  // Retire the picked way when it is due. A due other way, a set that the
  // last update touched, or a suppressed step sends the sweep back to this
  // set, the other way picked only when it is due.
  assign aging_slot = c_aging_slot_q;
  assign touched    = forward[aging_slot] != 2'b00;
  assign due_pick   = c_valid_flags_q[aging_slot][c_pick_q] && way_expired[c_pick_q];
  assign due_other  = c_valid_flags_q[aging_slot][!c_pick_q] && way_expired[!c_pick_q];
  assign retire     = is_aging && !aging_suppress && !touched && due_pick;

  assign aging_rewind          = is_aging && (aging_suppress || touched || due_other);
  assign aging_rewind_position = {aging_slot ? c_set_b_q : c_set_a_q, aging_slot, c_bank_q};
  assign aging_rewind_pick     = aging_suppress || touched ? c_pick_q : !c_pick_q;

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
      write_way  = c_pick_q;
    end
  end

  // Update of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    update_bank_q  <= {write_slot, c_bank_q};
    update_set_q   <= write_slot ? c_set_b_q : c_set_a_q;
    update_way_q   <= write_way;
    update_entry_q <= {write_valid, c_record_q[121:0]};
  end

  // Entry that the output record reports. A key written by the last update
  // is found only in the way that it wrote.
  assign old_entry = c_forward_found_q && !c_aging_q ? update_entry_q[121:0] : c_hit_q;

  always_comb begin
    kind         = '0;
    makes_record = 1'b1;
    if (c_aging_q) begin
      kind         = KIND_TIMEOUT;
      makes_record = retire;
    end else begin
      case (c_type)
        RECORD_CMD: begin
          kind         = found ? KIND_REPLACED : KIND_OVERFLOW;
          makes_record = found || sets_full;
        end
        RECORD_RESP:     kind = found ? KIND_JOINED : KIND_UNMATCHED;
        RECORD_CONFIG:   kind = c_record_q[41:40] == 2'b10 ? KIND_READBACK : KIND_ACK;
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

  assign probe_time = r_record_q[39:0];
  assign time_valid = c_valid_q && c_time_valid_q;
  assign time_full  = c_time_full_q;
  assign time_value = c_time_value_q;

  assign access_valid   = c_valid_q && !c_aging_q && c_type == RECORD_CONFIG;
  assign access_write   = c_record_q[41:40] != 2'b10;
  assign access_address = c_record_q[95:88];
  assign access_data    = c_record_q[87:56];

  // Output record: the stored entry for JOINED, REPLACED and TIMEOUT, the
  // record's own fields otherwise
  assign config_read = !c_aging_q && c_type == RECORD_CONFIG && c_record_q[41:40] == 2'b10;

  always_comb begin
    if (c_aging_q || found) begin
      record_fields = old_entry;
    end else begin
      record_fields = c_record_q[121:0];
    end
    if (config_read) begin
      record_fields[87:56] = read_value;
    end
  end

  assign record_valid = c_valid_q && makes_record;
  assign record_kind  = kind;

  // Layout of the output record: capsule fields, command fields, answer
  // fields and the 32-bit value. Fields that the kind leaves out are
  // cleared here, so the output register only places them.
  assign capsule_record = c_aging_q || c_type == RECORD_CMD || c_type == RECORD_RESP;
  assign answer_record  = !c_aging_q && (c_type == RECORD_CONFIG || c_type == RECORD_READBACK ||
                                         c_type == RECORD_ACK);
  assign command_fields = c_aging_q || c_type == RECORD_CMD || found;
  assign timed_record   = c_aging_q || found;

  assign record_layout  = {capsule_record, command_fields && capsule_record, answer_record,
                           answer_record || (!c_aging_q && c_type == RECORD_DROP)};
  assign record_status  = {16{!c_aging_q && c_type == RECORD_RESP}} & c_record_q[55:40];
  assign record_second  = {48{capsule_record}} &
                          (c_aging_q ? time_now : {time_now[47:40], c_record_q[39:0]});

  // Latency or age against the stored entry, whose time comes from flops
  assign record_latency = {40{timed_record}} &
                          ((c_aging_q ? core_time : c_record_q[39:0]) - old_entry[39:0]);

  // An operation that reserved room and made no record gives it back
  assign release_credit = c_valid_q && (c_aging_q || c_type != RECORD_TIME) && !makes_record;

endmodule
