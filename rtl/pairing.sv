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
  input  logic [1:0]       rd_bank,
  input  logic [7:0]       rd_set_a,
  input  logic [7:0]       rd_set_b,
  output logic             rd_pop,

  // aging steps offered and granted
  input  logic             aging_request,
  input  logic [10:0]      aging_position,
  input  logic             aging_retire,
  input  logic             aging_pick,
  input  logic             aging_gen,
  output logic             aging_grant,

  // aging steps in the decide stage
  output logic             probe_valid,
  output logic [10:0]      probe_position,
  output logic             probe_gen,
  output logic [79:0]      probe_times,
  output logic [1:0]       probe_way_valid,
  output logic [1:0]       probe_touched,
  output logic             retire_done,
  output logic             retire_made,
  output logic             retire_pick,
  input  logic             retire_allowed,

  // update decided in this cycle, for the aging watch
  output logic             watch_valid,
  output logic [10:0]      watch_position,
  output logic             watch_way,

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
  output logic             time_load,
  output logic [47:0]      time_value,
  output logic             access_valid,
  output logic             access_write,
  output logic [7:0]       access_address,
  output logic [31:0]      access_data,
  input  logic [31:0]      read_value,
  output logic [39:0]      issue_time,
  output logic             issue_record,
  output logic [7:0]       probe_address,
  input  logic [47:0]      time_now,

  // output records, in the queue's form
  output logic             record_valid,
  output logic [3:0]       record_kind,
  output logic [3:0]       record_layout,
  output logic             record_stored,
  output logic [121:0]     record_own,
  output logic [121:0]     record_old,
  output logic [15:0]      record_status,
  output logic [47:0]      record_second
);

  localparam int ENTRY_BITS = PAIR_ENTRY_BITS;

  // Table clear

  logic       ready_q;
  logic [7:0] clear_count_q;

  // Banks clear a cycle later from their own copies, so the last clear
  // ends before the first read that ready allows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      clear_count_q <= '0;
    end else if (!ready_q) begin
      clear_count_q <= clear_count_q + 8'd1;
      if (clear_count_q == 8'd255) begin
        ready_q <= 1'b1;
      end
    end
  end

  assign ready = ready_q;

  // Issue, read and decide stages

  logic                  i_valid_q;
  logic                  i_aging_q;
  logic                  i_retire_q;
  logic                  i_pick_q;
  logic                  i_gen_q;
  logic                  i_lookup_q;
  logic [1:0]            i_bank_q;
  logic [1:0]            i_slots_q;
  logic [7:0]            i_set_a_q;
  logic [7:0]            i_set_b_q;
  logic [7:0]            i_read_q;
  logic [124:0]          i_record_q;

  logic                  r_valid_q;
  logic                  r_aging_q;
  logic                  r_retire_q;
  logic                  r_pick_q;
  logic                  r_gen_q;
  logic                  r_lookup_q;
  logic [1:0]            r_bank_q;
  logic [1:0]            r_slots_q;
  logic [7:0]            r_set_a_q;
  logic [7:0]            r_set_b_q;
  logic [124:0]          r_record_n_q;
  logic [124:0]          r_record;
  logic [14:0]           i_key_q;
  logic [14:0]           r_key_q;
  logic [14:0]           c_key_q;
  logic [14:0]           u_key_q;
  logic [14:0]           w_key_q;
  logic                  r_oldest_equal_q;
  logic                  r_eldest_equal_q;
  logic                  r_update_equal_q;
  logic                  r_key_equal_q;

  logic                  c_valid_q;
  logic                  c_aging_q;
  logic                  c_retire_q;
  logic                  c_pick_q;
  logic                  c_gen_q;
  logic                  c_lookup_q;
  logic [1:0]            c_bank_q;
  logic                  c_aging_slot_q;
  logic [7:0]            c_set_a_q;
  logic [7:0]            c_set_b_q;
  logic [124:0]          c_record_q;
  logic [1:0]            c_same_q;
  logic [1:0]            c_same_older_q;
  logic [1:0]            c_same_oldest_q;
  logic [1:0]            c_same_eldest_q;
  logic                  c_key_equal_q;
  logic                  c_key_equal_older_q;
  logic                  c_key_equal_oldest_q;
  logic                  c_key_equal_eldest_q;
  logic                  c_reserved_q;
  logic                  c_time_valid_q;
  logic                  c_time_full_q;
  logic                  c_time_load_q;
  logic [47:0]           c_time_value_q;

  logic                  update_valid_q;
  logic [7:0]            update_here_q;
  logic [7:0]            apply_q;
  logic [7:0][1:0]       bank_ways_q;
  logic [7:0]            next_set_a_n_q;
  logic [7:0]            next_set_b_n_q;
  logic [7:0]            bank_set_a_q;
  logic [7:0]            bank_set_b_q;
  logic [ENTRY_BITS-1:0] bank_entry_a_n_q;
  logic [ENTRY_BITS-1:0] bank_entry_b_n_q;
  logic [2:0]            update_bank_q;
  logic [7:0]            update_set_q;
  logic                  update_way_q;
  logic [ENTRY_BITS-1:0] update_entry_n_q;
  logic [ENTRY_BITS-1:0] update_entry;
  logic                  read_stage_load;
  logic                  decide_stage_load;
  logic                  key_update_load;
  logic                  update_load;
  logic                  bank_a_load;
  logic                  bank_b_load;
  logic                  older_load;
  logic                  oldest_load;
  logic                  eldest_load;
  logic                  older_valid_q;
  logic [2:0]            older_bank_q;
  logic [7:0]            older_set_q;
  logic                  older_way_q;
  logic [ENTRY_BITS-1:0] older_entry_q;
  logic                  oldest_valid_q;
  logic [2:0]            oldest_bank_q;
  logic [7:0]            oldest_set_q;
  logic                  oldest_way_q;
  logic [ENTRY_BITS-1:0] oldest_entry_n_q;
  logic [ENTRY_BITS-1:0] oldest_entry;
  logic                  eldest_valid_q;
  logic                  eldest_slot_q;
  logic                  eldest_way_q;
  logic [ENTRY_BITS-1:0] eldest_entry_q;

  logic                  write;
  logic                  write_slot;
  logic                  write_way;
  logic                  write_valid;

  // Issue

  logic [14:0] fetch_key;
  logic [2:0]  fetch_type;
  logic [1:0]  fetch_bank;
  logic [7:0]  fetch_set_a;
  logic [7:0]  fetch_set_b;
  logic        fetch_capsule;
  logic        fetch_needs_credit;
  logic [1:0]  issue_bank;
  logic [1:0]  issue_slots;
  logic [7:0]  issue_set_a;
  logic [7:0]  issue_set_b;
  logic [7:0]  buffer_q;
  logic [7:0]  buffer_next;
  logic [7:0]  conflict;
  logic        fetch_stall;
  logic        aging_stall;
  logic        fetch_move;
  logic        issue;
  logic        record_clk;

  assign fetch_key          = {rd_record[121:113], rd_record[111:106]};
  assign fetch_type         = rd_record[124:122];
  assign fetch_bank         = rd_bank;
  assign fetch_set_a        = rd_set_a;
  assign fetch_set_b        = rd_set_b;
  assign fetch_capsule      = fetch_type == RECORD_CMD || fetch_type == RECORD_RESP;
  assign fetch_needs_credit = fetch_type != RECORD_TIME;

  // Mirror of the banks' write buffers. A bank takes an update two cycles
  // after its decision, so the next one is known here; a read waits while
  // its bank's buffer stays full and another update arrives.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      buffer_next[bank] = apply_q[bank] || (i_read_q[bank] && buffer_q[bank]);
      conflict[bank]    = buffer_next[bank] && update_here_q[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_q <= '0;
      apply_q  <= '0;
    end else begin
      buffer_q <= buffer_next;
      apply_q  <= update_here_q;
    end
  end

  assign fetch_stall = fetch_capsule && (conflict[{1'b0, fetch_bank}] || conflict[{1'b1, fetch_bank}]);
  assign aging_stall = conflict[aging_position[2:0]];

  assign fetch_move  = rd_valid && ready_q && !fetch_stall && (!fetch_needs_credit || has_credit);
  assign rd_pop      = fetch_move;
  assign aging_grant = aging_request && ready_q && !rd_valid && has_credit && !aging_stall;
  assign issue       = fetch_move || aging_grant;

  // Reservation, registered for the egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve <= 1'b0;
    end else begin
      reserve <= (fetch_move && fetch_needs_credit) || (aging_grant && aging_retire);
    end
  end

  assign issue_bank  = rd_valid ? fetch_bank : aging_position[1:0];
  assign issue_slots = rd_valid ? {2{fetch_capsule}} : (aging_position[2] ? 2'b10 : 2'b01);
  assign issue_set_a = rd_valid ? fetch_set_a : aging_position[10:3];
  assign issue_set_b = rd_valid ? fetch_set_b : aging_position[10:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid_q <= 1'b0;
      i_read_q  <= '0;
    end else begin
      i_valid_q <= issue;
      for (int bank = 0; bank < 8; bank++) begin
        i_read_q[bank] <= issue && issue_slots[bank / 4] && issue_bank == 2'(bank % 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    i_aging_q  <= !rd_valid;
    i_retire_q <= aging_retire;
    i_pick_q   <= aging_pick;
    i_gen_q    <= aging_gen;
    i_lookup_q <= rd_valid && fetch_capsule;
    i_bank_q   <= issue_bank;
    i_slots_q  <= issue_slots;
    i_set_a_q  <= issue_set_a;
    i_set_b_q  <= issue_set_b;
  end

  // Key copies for the issue stage's comparisons with the four records
  // ahead. Only records of one set are compared, and their keys differ in
  // bits 24:10 if at all.
  always_ff @(posedge record_clk) begin
    i_key_q <= fetch_key;
  end

  // The issue stage's record and key change only when a record enters it,
  // and i_aging_q is then low. Each later copy loads only while its stage
  // holds a record, so an aging step leaves the copies of the last record
  // in place, which is what a load would give.
  assign read_stage_load   = !i_aging_q;
  assign decide_stage_load = !r_aging_q;
  assign key_update_load   = !c_aging_q;

  always_ff @(posedge clk) begin
    if (read_stage_load) begin
      r_key_q <= i_key_q;
    end
    if (decide_stage_load) begin
      c_key_q <= r_key_q;
    end
    if (key_update_load) begin
      u_key_q <= c_key_q;
    end
    w_key_q <= u_key_q;
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (fetch_move),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    i_record_q <= rd_record;
  end

  assign issue_time    = i_record_q[39:0];
  assign issue_record  = !i_aging_q;
  assign probe_address = r_record[95:88];

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= i_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    r_aging_q        <= i_aging_q;
    r_retire_q       <= i_retire_q;
    r_pick_q         <= i_pick_q;
    r_gen_q          <= i_gen_q;
    r_lookup_q       <= i_valid_q && i_lookup_q;
    r_bank_q         <= i_bank_q;
    r_slots_q        <= i_slots_q;
    r_set_a_q        <= i_set_a_q;
    r_set_b_q        <= i_set_b_q;
    r_key_equal_q    <= i_key_q == r_key_q;
    r_update_equal_q <= c_lookup_q && i_lookup_q && i_key_q == c_key_q;
    r_oldest_equal_q <= i_lookup_q && i_key_q == u_key_q;
    r_eldest_equal_q <= i_lookup_q && i_key_q == w_key_q;
  end

  // The read stage's copy is inverted, so that both its own load and the
  // decide stage's take the inverting flop outputs directly
  always_ff @(posedge clk) begin
    if (read_stage_load) begin
      r_record_n_q <= ~i_record_q;
    end
  end

  assign r_record = ~r_record_n_q;

  // Banks

  logic [7:0][1:0] bank_valid;
  logic [7:0][1:0] bank_match;
  logic [121:0]    bank_entry [8];

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    localparam int SLOT = bank / 4;

    pairing_bank u_bank (
      .clk            (clk),
      .scan_en        (scan_en),
      .clear_next     (!ready_q),
      .clear_set_next (clear_count_q),
      .issue_set    (SLOT == 1 ? issue_set_b : issue_set_a),
      .read_en      (i_read_q[bank]),
      .issue_key    (fetch_key),
      .read_lookup  (i_lookup_q),
      .read_times   (i_aging_q && !i_retire_q),
      .read_entry   (i_aging_q && i_retire_q),
      .read_pick    (i_pick_q),
      .update_ways  (bank_ways_q[bank]),
      .update_set   (SLOT == 1 ? bank_set_b_q : bank_set_a_q),
      .update_entry (SLOT == 1 ? ~bank_entry_b_n_q : ~bank_entry_a_n_q),
      .result_valid (bank_valid[bank]),
      .result_match (bank_match[bank]),
      .result_entry (bank_entry[bank])
    );
  end

  // Decide stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= r_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    c_aging_q       <= r_aging_q;
    c_retire_q      <= r_retire_q;
    c_pick_q        <= r_pick_q;
    c_gen_q         <= r_gen_q;
    c_lookup_q      <= r_lookup_q;
    c_bank_q        <= r_bank_q;
    c_aging_slot_q  <= r_slots_q[1];
    c_set_a_q       <= r_set_a_q;
    c_set_b_q       <= r_set_b_q;
    c_same_q        <= {2{c_bank_q == r_bank_q}} & r_slots_q &
                       {c_set_b_q == r_set_b_q, c_set_a_q == r_set_a_q};
    c_same_older_q  <= {2{update_bank_q[1:0] == r_bank_q}} & r_slots_q &
                       {update_set_q == r_set_b_q, update_set_q == r_set_a_q};
    c_same_oldest_q <= {2{older_bank_q[1:0] == r_bank_q}} & r_slots_q &
                       {older_set_q == r_set_b_q, older_set_q == r_set_a_q};
    c_same_eldest_q <= {2{oldest_bank_q[1:0] == r_bank_q}} & r_slots_q &
                       {oldest_set_q == r_set_b_q, oldest_set_q == r_set_a_q};
    c_key_equal_oldest_q <= r_oldest_equal_q;
    c_key_equal_eldest_q <= r_eldest_equal_q;
    c_key_equal_q   <= c_lookup_q && r_lookup_q && r_key_equal_q;
    c_key_equal_older_q <= r_update_equal_q;
    c_reserved_q    <= r_aging_q ? r_retire_q : r_record[124:122] != RECORD_TIME;
    c_time_valid_q  <= !r_aging_q && r_record[124:122] != 3'd0;
  end

  // Record fields of the decide stage, loaded with the record
  always_ff @(posedge clk) begin
    if (decide_stage_load) begin
      c_record_q     <= r_record;
      c_time_full_q  <= r_record[124:122] == RECORD_TIME;
      c_time_load_q  <= r_record[124:122] == RECORD_TIME && r_record[88];
      c_time_value_q <= r_record[124:122] == RECORD_TIME ?
                        {r_record[87:56], r_record[55:40]} : {8'd0, r_record[39:0]};
    end
  end

  // Join the banks' results, zero where unread
  logic [1:0][1:0] row_valid;
  logic [1:0][1:0] row_match;
  logic [121:0]    entry;

  always_comb begin
    row_valid = '0;
    row_match = '0;
    entry     = '0;
    for (int bank = 0; bank < 8; bank++) begin
      row_valid[bank / 4] = row_valid[bank / 4] | bank_valid[bank];
      row_match[bank / 4] = row_match[bank / 4] | bank_match[bank];
      entry               = entry | bank_entry[bank];
    end
  end

  // Forward the four updates not yet applied, newest first
  logic [1:0][1:0] forward;
  logic [1:0][1:0] forward_older;
  logic [1:0][1:0] forward_oldest;
  logic [1:0][1:0] forward_eldest;
  logic            forward_older_found;
  logic            forward_oldest_found;
  logic            forward_eldest_found;
  logic [1:0][1:0] way_valid;
  logic [1:0][1:0] way_match;
  logic            forward_found;
  logic [2:0]      c_type;
  logic            is_cmd;
  logic            is_resp;
  logic            is_probe;
  logic            is_retire;
  logic            found;
  logic            found_slot;
  logic            found_way;
  logic [1:0]      count_a;
  logic [1:0]      count_b;
  logic            insert_slot;
  logic            insert_way;
  logic            sets_full;
  logic            aging_slot;
  logic            retire;
  logic [121:0]    old_entry;
  logic [3:0]      kind;
  logic            makes_record;
  logic            config_read;
  logic            capsule_record;
  logic            answer_record;
  logic            command_fields;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int way = 0; way < 2; way++) begin
        forward[slot][way]       = c_same_q[slot] && update_valid_q && update_bank_q[2] == 1'(slot) &&
                                   update_way_q == 1'(way);
        forward_older[slot][way] = c_same_older_q[slot] && older_valid_q && older_bank_q[2] == 1'(slot) &&
                                   older_way_q == 1'(way);
        forward_oldest[slot][way] = c_same_oldest_q[slot] && oldest_valid_q && oldest_bank_q[2] == 1'(slot) &&
                                    oldest_way_q == 1'(way);
        forward_eldest[slot][way] = c_same_eldest_q[slot] && eldest_valid_q && eldest_slot_q == 1'(slot) &&
                                    eldest_way_q == 1'(way);
        if (forward[slot][way]) begin
          way_valid[slot][way] = update_entry[122];
          way_match[slot][way] = update_entry[122] && c_key_equal_q;
        end else if (forward_older[slot][way]) begin
          way_valid[slot][way] = older_entry_q[122];
          way_match[slot][way] = older_entry_q[122] && c_key_equal_older_q;
        end else if (forward_oldest[slot][way]) begin
          way_valid[slot][way] = oldest_entry[122];
          way_match[slot][way] = oldest_entry[122] && c_key_equal_oldest_q;
        end else if (forward_eldest[slot][way]) begin
          way_valid[slot][way] = eldest_entry_q[122];
          way_match[slot][way] = eldest_entry_q[122] && c_key_equal_eldest_q;
        end else begin
          way_valid[slot][way] = row_valid[slot][way];
          way_match[slot][way] = row_match[slot][way];
        end
      end
    end
  end

  // Forwarded keys, found only where their update is the newest for the way
  always_comb begin
    logic [1:0][1:0] newest_older;
    logic [1:0][1:0] newest_oldest;
    logic [1:0][1:0] newest_eldest;
    newest_older  = forward_older & ~forward;
    newest_oldest = forward_oldest & ~forward & ~forward_older;
    newest_eldest = forward_eldest & ~forward & ~forward_older & ~forward_oldest;
    forward_found        = forward != '0 && update_entry[122] && c_key_equal_q;
    forward_older_found  = newest_older != '0 && older_entry_q[122] && c_key_equal_older_q;
    forward_oldest_found = newest_oldest != '0 && oldest_entry[122] && c_key_equal_oldest_q;
    forward_eldest_found = newest_eldest != '0 && eldest_entry_q[122] && c_key_equal_eldest_q;
  end

  assign c_type    = c_record_q[124:122];
  assign is_cmd    = c_valid_q && !c_aging_q && c_type == RECORD_CMD;
  assign is_resp   = c_valid_q && !c_aging_q && c_type == RECORD_RESP;
  assign is_probe  = c_valid_q && c_aging_q && !c_retire_q;
  assign is_retire = c_valid_q && c_aging_q && c_retire_q;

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

  // A retire step removes its way when the aging side still holds it due
  // and the update of the cycle before left it alone
  assign aging_slot = c_aging_slot_q;
  assign retire     = is_retire && retire_allowed && !forward[aging_slot][c_pick_q] &&
                      !forward_older[aging_slot][c_pick_q] && !forward_oldest[aging_slot][c_pick_q] &&
                      !forward_eldest[aging_slot][c_pick_q] &&
                      row_valid[aging_slot][c_pick_q];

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
    end else if (is_retire) begin
      write      = retire;
      write_slot = aging_slot;
      write_way  = c_pick_q;
    end
  end

  // Update of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      update_here_q  <= '0;
    end else begin
      update_valid_q <= write;
      for (int bank = 0; bank < 8; bank++) begin
        update_here_q[bank] <= write && {write_slot, c_bank_q} == 3'(bank);
      end
    end
  end

  // Only a capsule or a retire step can write, so the update loads for
  // those alone; every reader waits for update_valid_q. The entry and the
  // next sets are held inverted for the registers that they feed.
  assign update_load = c_valid_q && (c_aging_q ? c_retire_q : c_type == RECORD_CMD || c_type == RECORD_RESP);

  always_ff @(posedge clk) begin
    if (update_load) begin
      update_bank_q    <= {write_slot, c_bank_q};
      update_set_q     <= write_slot ? c_set_b_q : c_set_a_q;
      update_way_q     <= write_way;
      update_entry_n_q <= ~{write_valid, c_record_q[121:0]};
      next_set_a_n_q   <= ~c_set_a_q;
      next_set_b_n_q   <= ~c_set_b_q;
    end
  end

  assign update_entry = ~update_entry_n_q;

  // Update copies for the banks, applied a cycle later, so that the
  // decision drives only registers next to it. Each row has its own set
  // and entry, loaded when one of its banks takes the update. The entry
  // copies are inverted for the banks' buffers, which take the flops'
  // inverting outputs directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ways_q <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_ways_q[bank] <= {2{update_here_q[bank]}} & {update_way_q, !update_way_q};
      end
    end
  end

  assign bank_a_load = update_here_q[3:0] != '0;
  assign bank_b_load = update_here_q[7:4] != '0;

  always_ff @(posedge clk) begin
    if (bank_a_load) begin
      bank_set_a_q     <= ~next_set_a_n_q;
      bank_entry_a_n_q <= ~update_entry;
    end
    if (bank_b_load) begin
      bank_set_b_q     <= ~next_set_b_n_q;
      bank_entry_b_n_q <= ~update_entry;
    end
  end

  // Earlier updates still to be applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_valid_q  <= 1'b0;
      oldest_valid_q <= 1'b0;
      eldest_valid_q <= 1'b0;
    end else begin
      older_valid_q  <= update_valid_q;
      oldest_valid_q <= older_valid_q;
      eldest_valid_q <= oldest_valid_q;
    end
  end

  // Each copy loads only behind a valid update and is read only under its
  // own valid. The middle one is held inverted.
  assign older_load  = update_valid_q;
  assign oldest_load = older_valid_q;
  assign eldest_load = oldest_valid_q;

  always_ff @(posedge clk) begin
    if (older_load) begin
      older_bank_q  <= update_bank_q;
      older_set_q   <= update_set_q;
      older_way_q   <= update_way_q;
      older_entry_q <= update_entry;
    end
    if (oldest_load) begin
      oldest_bank_q    <= older_bank_q;
      oldest_set_q     <= older_set_q;
      oldest_way_q     <= older_way_q;
      oldest_entry_n_q <= ~older_entry_q;
    end
    if (eldest_load) begin
      eldest_slot_q  <= oldest_bank_q[2];
      eldest_way_q   <= oldest_way_q;
      eldest_entry_q <= oldest_entry;
    end
  end

  assign oldest_entry = ~oldest_entry_n_q;

  // Aging steps: the probe's times and flags, and the outcome of a retire
  assign probe_valid     = is_probe;
  assign probe_position  = {aging_slot ? c_set_b_q : c_set_a_q, aging_slot, c_bank_q};
  assign probe_gen       = c_gen_q;
  assign probe_times     = entry[79:0];
  assign probe_way_valid = row_valid[aging_slot];
  assign probe_touched   = forward[aging_slot] | forward_older[aging_slot] | forward_oldest[aging_slot] |
                           forward_eldest[aging_slot];
  assign retire_done     = is_retire;
  assign retire_made     = retire;
  assign retire_pick     = c_pick_q;

  assign watch_valid    = write;
  assign watch_position = {write_slot ? c_set_b_q : c_set_a_q, write_slot, c_bank_q};
  assign watch_way      = write_way;

  // Stored entry; a bank reports only the payload of a found key, which is
  // the record's own
  logic forward_any_found;

  assign forward_any_found = forward_found || forward_older_found || forward_oldest_found ||
                             forward_eldest_found;
  assign old_entry = entry | {{26{!c_aging_q}} & {c_record_q[121:113], 1'b0, c_record_q[111:96]}, 96'd0};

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

  assign time_valid = c_valid_q && c_time_valid_q;
  assign time_full  = c_time_full_q;
  assign time_load  = c_time_load_q;
  assign time_value = c_time_value_q;

  assign access_valid   = c_valid_q && !c_aging_q && c_type == RECORD_CONFIG;
  assign access_write   = c_record_q[41:40] != 2'b10;
  assign access_address = c_record_q[95:88];
  assign access_data    = c_record_q[87:56];

  // Output record fields. The stored entry and the early fields, with a
  // forwarded entry in place of the record's own, are both registered, and
  // the output queue picks, so the lookup's outcome selects no data here.
  logic [121:0] own;
  logic [3:0]   layout;
  logic [15:0]  status;
  logic [47:0]  second;
  logic         record_load;
  logic [3:0]   record_kind_n_q;
  logic [3:0]   record_layout_n_q;
  logic [15:0]  record_status_n_q;
  logic [47:0]  record_second_n_q;

  assign config_read = !c_aging_q && c_type == RECORD_CONFIG && c_record_q[41:40] == 2'b10;

  // At most one of the four updates is the newest valid write of the key
  always_comb begin
    own = ({122{forward_found}} & update_entry[121:0]) |
          ({122{forward_older_found}} & older_entry_q[121:0]) |
          ({122{forward_oldest_found}} & oldest_entry[121:0]) |
          ({122{forward_eldest_found}} & eldest_entry_q[121:0]) |
          ({122{!forward_any_found}} & c_record_q[121:0]);
    if (config_read) begin
      own[87:56] = read_value;
    end
  end

  // Layout of the output record: capsule fields, command fields, answer
  // fields and the 32-bit value. Fields that the kind leaves out are
  // cleared here, so the output register only places them.
  assign capsule_record = c_aging_q || c_type == RECORD_CMD || c_type == RECORD_RESP;
  assign answer_record  = !c_aging_q && (c_type == RECORD_CONFIG || c_type == RECORD_READBACK ||
                                         c_type == RECORD_ACK);
  assign command_fields = c_aging_q || c_type == RECORD_CMD || found;

  assign layout = {capsule_record, command_fields && capsule_record, answer_record,
                   answer_record || (!c_aging_q && c_type == RECORD_DROP)};
  assign status = {16{!c_aging_q && c_type == RECORD_RESP}} & c_record_q[55:40];
  assign second = {48{capsule_record}} & (c_aging_q ? time_now : {time_now[47:40], c_record_q[39:0]});

  // Record register; room reserved for no record goes back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid   <= 1'b0;
      release_credit <= 1'b0;
    end else begin
      record_valid   <= c_valid_q && makes_record;
      release_credit <= c_valid_q && c_reserved_q && !makes_record;
    end
  end

  // The fields are read only with record_valid, so they load only for an
  // operation that can make a record: anything but an aging probe. Fields
  // that go straight into the queue's registers are held inverted.
  assign record_load = c_valid_q && (!c_aging_q || c_retire_q);

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_kind_n_q   <= ~kind;
      record_layout_n_q <= ~layout;
      record_stored     <= c_aging_q || (found && !forward_any_found);
      record_own        <= own;
      record_old        <= old_entry;
      record_status_n_q <= ~status;
      record_second_n_q <= ~second;
    end
  end

  assign record_kind   = ~record_kind_n_q;
  assign record_layout = ~record_layout_n_q;
  assign record_status = ~record_status_n_q;
  assign record_second = ~record_second_n_q;

`ifndef SYNTHESIS
  // A register with a load enable must have loaded in the cycle before
  // each read, where a load in every cycle would have given a newer value

  // record copies of a record in the read and decide stages
  read_stage_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    r_valid_q && !r_aging_q |-> $past(read_stage_load));

  decide_stage_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    c_valid_q && !c_aging_q |-> $past(decide_stage_load));

  // update of the last decision; its key matters only for a valid entry
  update_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_valid_q |-> $past(update_load));

  key_update_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_valid_q && update_entry[122] |-> $past(key_update_load));

  // next sets and bank copies where a bank takes the update
  next_set_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bank_a_load || bank_b_load |-> $past(update_load));

  bank_copy_a_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bank_ways_q[3:0] != '0 |-> $past(bank_a_load));

  bank_copy_b_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bank_ways_q[7:4] != '0 |-> $past(bank_b_load));

  // earlier updates under their valids
  older_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    older_valid_q |-> $past(older_load));

  oldest_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    oldest_valid_q |-> $past(oldest_load));

  eldest_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    eldest_valid_q |-> $past(eldest_load));

  // record fields under record_valid
  record_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    record_valid |-> $past(record_load));
`endif

endmodule
