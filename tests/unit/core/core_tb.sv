// Core unit testbench
`timescale 1ns / 1ps

module core_tb;
  import puffbird_pkg::*;

  typedef struct {
    bit          valid;
    bit [9:0]    stream;
    bit [15:0]   cid;
    bit [7:0]    opcode;
    bit [31:0]   nsid;
    bit [15:0]   nlb;
    bit [39:0]   when;
  } entry_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_early_n = 1'b0;
  logic         rd_valid = 1'b0;
  logic [127:0] rd_record = '0;
  logic         rd_pop;
  logic [1:0]   rd_bank;
  logic [7:0]   rd_set_a;
  logic [7:0]   rd_set_b;
  logic         ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready = 1'b1;

  core dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_early_n (rst_early_n),
    .scan_en     (1'b0),
    .rd_valid    (rd_valid),
    .rd_record   (rd_record),
    .rd_bank     (rd_bank),
    .rd_set_a    (rd_set_a),
    .rd_set_b    (rd_set_b),
    .rd_pop      (rd_pop),
    .ready       (ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready)
  );

  always #0.5 clk = ~clk;

  // Reference table and registers
  entry_t      table_model [8][256][2];
  bit [47:0]   core_time;
  bit [38:0]   age_limit;
  int unsigned joined;
  int unsigned timeouts;
  int unsigned unmatched;
  int unsigned overflows;
  int unsigned replaced;
  int unsigned capsules;

  // AGE_LIMIT in the order of the output records, the one before the last
  // write, and the limit after each write that the core has taken and not
  // yet answered
  bit [38:0]   limit_out;
  bit [38:0]   limit_before;
  bit          limit_open;
  bit [38:0]   limit_taken [$];
  int          timeouts_ahead;

  // Traffic and expected records
  bit [127:0]  records [$];
  bit [255:0]  expected [$];
  int          errors;
  int          checked;
  int          cycles;
  int          busy_cycles;
  int          pops;
  int          stall_cycles;
  int          ready_random;
  string       test;

  // Hash of a key into its two sets
  function automatic void key_sets(input bit [24:0] x, output bit [1:0] bank,
                                   output bit [7:0] set_a, output bit [7:0] set_b);
    bank  = x[1:0] ^ x[11:10] ^ x[21:20];
    set_a = x[9:2] ^ x[19:12] ^ {5'd0, x[24:22]};
    set_b = {x[5:2], x[9:6]} ^ {x[15:12], x[19:16]} ^ {x[24:22], 5'd0};
  endfunction

  function automatic bit [24:0] make_key(input bit [9:0] stream, input bit [15:0] cid);
    return {stream[9:1], cid};
  endfunction

  function automatic bit [127:0] cmd_record(input bit [9:0] stream, input bit [15:0] cid,
                                            input bit [39:0] when);
    bit [127:0] rec;
    rec = '0;
    rec[124:122] = RECORD_CMD;
    rec[121:112] = {stream[9:1], 1'b0};
    rec[111:96]  = cid;
    rec[95:88]   = 8'(cid * 7 + 1);
    rec[87:56]   = {cid, 6'd0, stream};
    rec[55:40]   = ~cid;
    rec[39:0]    = when;
    return rec;
  endfunction

  function automatic bit [127:0] resp_record(input bit [9:0] stream, input bit [15:0] cid,
                                             input bit [39:0] when);
    bit [127:0] rec;
    rec = '0;
    rec[124:122] = RECORD_RESP;
    rec[121:112] = {stream[9:1], 1'b1};
    rec[111:96]  = cid;
    rec[87:56]   = {16'hd0d0, cid};
    rec[55:40]   = cid ^ 16'h5a5a;
    rec[39:0]    = when;
    return rec;
  endfunction

  function automatic bit [127:0] config_record(input bit write, input bit [7:0] address,
                                               input bit [15:0] tag, input bit [31:0] data,
                                               input bit [39:0] when);
    bit [127:0] rec;
    rec = '0;
    rec[124:122] = RECORD_CONFIG;
    rec[111:96]  = tag;
    rec[95:88]   = address;
    rec[87:56]   = data;
    rec[41:40]   = write ? 2'b01 : 2'b10;
    rec[39:0]    = when;
    return rec;
  endfunction

  function automatic bit [127:0] time_record(input bit [47:0] when);
    bit [127:0] rec;
    rec = '0;
    rec[124:122] = RECORD_TIME;
    rec[87:56]   = when[47:16];
    rec[55:40]   = when[15:0];
    rec[39:0]    = when[39:0];
    return rec;
  endfunction

  function automatic bit [255:0] entry_record(input bit [3:0] kind, input entry_t entry,
                                              input bit [15:0] status, input bit [47:0] second,
                                              input bit [39:0] latency);
    bit [255:0] rec;
    rec = '0;
    rec[255:252] = kind;
    rec[251:242] = entry.stream;
    rec[241:226] = entry.cid;
    rec[225:218] = entry.opcode;
    rec[217:186] = entry.nsid;
    rec[185:170] = entry.nlb;
    rec[169:154] = status;
    rec[153:114] = entry.when;
    rec[113:66]  = second;
    rec[65:26]   = latency;
    return rec;
  endfunction

  function automatic entry_t record_entry(input bit [127:0] rec);
    entry_t entry;
    entry.valid  = 1'b1;
    entry.stream = rec[121:112];
    entry.cid    = rec[111:96];
    entry.opcode = rec[95:88];
    entry.nsid   = rec[87:56];
    entry.nlb    = rec[55:40];
    entry.when   = rec[39:0];
    return entry;
  endfunction

  function automatic bit positive40(input bit [39:0] value);
    return !value[39] && value != '0;
  endfunction

  // Move the core time forward to a record's time
  function automatic void advance_time(input bit [127:0] rec);
    bit [47:0] full;
    bit [39:0] diff;
    if (rec[124:122] == RECORD_TIME) begin
      full = {rec[87:56], rec[55:40]};
      if ($signed(full - core_time) > 0) begin
        core_time = full;
      end
    end else begin
      diff = rec[39:0] - core_time[39:0];
      if (positive40(diff)) begin
        core_time = core_time + {{8{diff[39]}}, diff};
      end
    end
  endfunction

  function automatic bit [31:0] read_register(input bit [7:0] address);
    case (address)
      REG_AGE_LIMIT_LO: return age_limit[31:0];
      REG_AGE_LIMIT_HI: return {25'd0, age_limit[38:32]};
      REG_JOINED:       return joined;
      REG_TIMEOUTS:     return timeouts;
      REG_UNMATCHED:    return unmatched;
      REG_OVERFLOWS:    return overflows;
      REG_REPLACED:     return replaced;
      REG_CAPSULES:     return capsules;
      REG_CORE_TIME_LO: return core_time[31:0];
      REG_CORE_TIME_HI: return {16'd0, core_time[47:32]};
      default:          return '0;
    endcase
  endfunction

  // One record through the reference, one at a time
  function automatic void model_record(input bit [127:0] rec);
    bit [24:0]  key;
    bit [1:0]   bank;
    bit [7:0]   sets [2];
    bit [255:0] out;
    int         found_slot;
    int         found_way;
    int         count [2];
    int         slot;
    entry_t     old;
    bit [47:0]  second;

    if (rec[124:122] != 3'd0) begin
      advance_time(rec);
    end
    key = make_key(rec[121:112], rec[111:96]);
    key_sets(key, bank, sets[0], sets[1]);
    second = {core_time[47:40], rec[39:0]};
    found_slot = -1;
    found_way = -1;
    for (int s = 0; s < 2; s++) begin
      count[s] = 0;
      for (int w = 0; w < 2; w++) begin
        entry_t e;
        e = table_model[s * 4 + bank][sets[s]][w];
        if (e.valid) begin
          count[s]++;
          if (make_key(e.stream, e.cid) == key) begin
            found_slot = s;
            found_way = w;
          end
        end
      end
    end

    case (rec[124:122])
      RECORD_CMD: begin
        capsules++;
        if (found_slot >= 0) begin
          old = table_model[found_slot * 4 + bank][sets[found_slot]][found_way];
          expected.push_back(entry_record(KIND_REPLACED, old, '0, second, rec[39:0] - old.when));
          table_model[found_slot * 4 + bank][sets[found_slot]][found_way] = record_entry(rec);
          replaced++;
        end else begin
          slot = count[1] < count[0] ? 1 : 0;
          if (count[slot] == 2) begin
            old = record_entry(rec);
            expected.push_back(entry_record(KIND_OVERFLOW, old, '0, second, '0));
            overflows++;
          end else begin
            int way;
            way = table_model[slot * 4 + bank][sets[slot]][0].valid ? 1 : 0;
            table_model[slot * 4 + bank][sets[slot]][way] = record_entry(rec);
          end
        end
      end
      RECORD_RESP: begin
        capsules++;
        if (found_slot >= 0) begin
          old = table_model[found_slot * 4 + bank][sets[found_slot]][found_way];
          expected.push_back(entry_record(KIND_JOINED, old, rec[55:40], second,
                                          rec[39:0] - old.when));
          table_model[found_slot * 4 + bank][sets[found_slot]][found_way].valid = 1'b0;
          joined++;
        end else begin
          out = '0;
          out[255:252] = KIND_UNMATCHED;
          out[251:242] = rec[121:112];
          out[241:226] = rec[111:96];
          out[217:186] = rec[87:56];
          out[169:154] = rec[55:40];
          out[113:66]  = second;
          expected.push_back(out);
          unmatched++;
        end
      end
      RECORD_CONFIG: begin
        out = '0;
        out[239:232] = rec[95:88];
        out[231:216] = rec[111:96];
        if (rec[41:40] == 2'b10) begin
          out[255:252] = KIND_READBACK;
          out[31:0] = read_register(rec[95:88]);
        end else begin
          out[255:252] = KIND_ACK;
          out[31:0] = rec[87:56];
          if (rec[95:88] == REG_AGE_LIMIT_LO) age_limit[31:0] = rec[87:56];
          if (rec[95:88] == REG_AGE_LIMIT_HI) age_limit[38:32] = rec[62:56];
          if (rec[95:88] == REG_AGE_LIMIT_LO || rec[95:88] == REG_AGE_LIMIT_HI) limit_taken.push_back(age_limit);
        end
        expected.push_back(out);
      end
      RECORD_DROP: begin
        out = '0;
        out[255:252] = KIND_DROP;
        out[31:0] = rec[87:56];
        expected.push_back(out);
      end
      RECORD_READBACK, RECORD_ACK: begin
        out = '0;
        out[255:252] = rec[124:122] == RECORD_READBACK ? KIND_READBACK : KIND_ACK;
        out[239:232] = rec[95:88];
        out[231:216] = rec[111:96];
        out[31:0] = rec[87:56];
        expected.push_back(out);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic bit above(input bit [39:0] age, input bit [38:0] limit);
    return limit != 0 && {1'b0, age} > {2'b0, limit};
  endfunction

  // A limit write is in flight from the moment the core takes it from the
  // FIFO until the next FIFO record, from which on it applies (interface.rst,
  // Configuration and Where requests meet). Output records leave in FIFO
  // order with each TIMEOUT where its retirement fell (interface.rst,
  // Records), so the window closes with the first record after the write's
  // ACK. Meanwhile a TIMEOUT may exceed the old limit or the new one.
  function automatic bit age_passed(input bit [39:0] age);
    if (!positive40(age))
      return 1'b0;
    if (above(age, limit_out) || (limit_open && above(age, limit_before)))
      return 1'b1;
    foreach (limit_taken[index])
      if (above(age, limit_taken[index]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Follow the limit through the output records other than TIMEOUTs
  function automatic void limit_order(input bit [255:0] got);
    if (got[255:252] == KIND_ACK && (got[239:232] == REG_AGE_LIMIT_LO || got[239:232] == REG_AGE_LIMIT_HI)) begin
      limit_before = limit_out;
      if (got[239:232] == REG_AGE_LIMIT_LO)
        limit_out[31:0] = got[31:0];
      else
        limit_out[38:32] = got[6:0];
      if (limit_taken.size() != 0)
        void'(limit_taken.pop_front());
      limit_open = 1'b1;
    end else begin
      limit_open = 1'b0;
    end
  endfunction

  // A TIMEOUT from the design must name a stored, expired entry
  task automatic check_timeout(input bit [255:0] got);
    bit [24:0] key;
    bit [1:0]  bank;
    bit [7:0]  sets [2];
    bit [39:0] age;
    bit        matched;
    matched = 1'b0;
    if (limit_taken.size() != 0)
      timeouts_ahead++;
    key = make_key(got[251:242], got[241:226]);
    key_sets(key, bank, sets[0], sets[1]);
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 2; w++) begin
        entry_t e;
        e = table_model[s * 4 + bank][sets[s]][w];
        if (!matched && e.valid && make_key(e.stream, e.cid) == key) begin
          age = core_time[39:0] - e.when;
          if (got != entry_record(KIND_TIMEOUT, e, '0, core_time, age)) begin
            $display("FAIL: TIMEOUT fields %h", got);
            errors++;
          end else if (!age_passed(age)) begin
            $display("FAIL: TIMEOUT of an entry aged %0d, limit %0d", age, limit_out);
            errors++;
          end
          table_model[s * 4 + bank][sets[s]][w].valid = 1'b0;
          timeouts++;
          matched = 1'b1;
        end
      end
    end
    if (!matched) begin
      $display("FAIL: TIMEOUT of no stored entry %h", got);
      errors++;
    end
  endtask

  // Last record taken from the FIFO, and the last TIMEOUT with the record
  // taken before it
  bit [127:0] last_taken;
  bit [255:0] last_timeout;
  bit [127:0] taken_before_timeout;

  // Feed the FIFO side, one record a pop
  initial begin
    forever begin
      @(posedge clk);
      if (rd_valid && rd_pop) begin
        model_record(rd_record);
        last_taken = rd_record;
        pops++;
        void'(records.pop_front());
      end
      #0.1;
      rd_valid  = records.size() != 0;
      rd_record = records.size() != 0 ? records[0] : '0;
      key_sets(make_key(rd_record[121:112], rd_record[111:96]), rd_bank, rd_set_a, rd_set_b);
    end
  end

  // Receiver
  bit [255:0] held;
  bit         holding;

  initial begin
    forever begin
      @(posedge clk);
      cycles++;
      if (rd_valid) begin
        busy_cycles++;
        if (!rd_pop) stall_cycles++;
      end
      if (rst_n && out_valid && out_ready) begin
        if (out_data[255:252] != KIND_TIMEOUT) begin
          limit_order(out_data);
        end
        if (out_data[255:252] == KIND_TIMEOUT) begin
          last_timeout = out_data;
          taken_before_timeout = last_taken;
          check_timeout(out_data);
        end else if (expected.size() == 0) begin
          $display("FAIL: unexpected record %h", out_data);
          errors++;
        end else begin
          bit [255:0] want;
          want = expected.pop_front();
          if (out_data !== want) begin
            $display("FAIL: record\n  got  %h\n  want %h", out_data, want);
            errors++;
          end
          checked++;
        end
      end
      if (rst_n && holding && !(out_valid && out_data == held)) begin
        $display("FAIL: out_data changed or out_valid fell before the record moved");
        errors++;
      end
      if (rst_n && $isunknown({out_valid, rd_pop, ready})) begin
        $display("FAIL: unknown control output after reset");
        errors++;
      end
      holding = out_valid && !out_ready;
      held = out_data;
      #0.2;
      if (ready_random != 0) begin
        out_ready = ($urandom_range(99) < ready_random);
      end
    end
  end

  // Keys that share both sets with a given key
  task automatic find_partners(input bit [24:0] key, input int wanted, output bit [24:0] keys [$]);
    bit [1:0] bank0;
    bit [1:0] bank1;
    bit [7:0] a0;
    bit [7:0] a1;
    bit [7:0] b0;
    bit [7:0] b1;
    keys = {};
    key_sets(key, bank0, a0, b0);
    for (int q = 0; q < 512 && keys.size() < wanted; q++) begin
      for (int cid = 0; cid < 65536 && keys.size() < wanted; cid++) begin
        bit [24:0] other;
        other = {9'(q), 16'(cid)};
        key_sets(other, bank1, a1, b1);
        if (other != key && bank1 == bank0 && a1 == a0 && b1 == b0) begin
          keys.push_back(other);
        end
      end
    end
  endtask

  // Keys that share set A only; within one connection the two sets go
  // together, so the search runs over connections too
  task automatic find_set_a(input bit [24:0] key, input int wanted, output bit [24:0] keys [$]);
    bit [1:0] bank0;
    bit [1:0] bank1;
    bit [7:0] a0;
    bit [7:0] a1;
    bit [7:0] b0;
    bit [7:0] b1;
    keys = {};
    key_sets(key, bank0, a0, b0);
    for (int q = 0; q < 512 && keys.size() < wanted; q++) begin
      for (int cid = 0; cid < 4096 && keys.size() < wanted; cid++) begin
        bit [24:0] other;
        other = {9'(q), 16'(cid)};
        key_sets(other, bank1, a1, b1);
        if (bank1 == bank0 && a1 == a0 && b1 != b0 && (keys.size() == 0 || b1 != b0 + 1)) begin
          keys.push_back(other);
          break;
        end
      end
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((records.size() != 0 || expected.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    if (records.size() != 0 || expected.size() != 0) begin
      $display("FAIL: %0d records not taken, %0d records not delivered", records.size(),
               expected.size());
      errors++;
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    rst_early_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_early_n = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 256; s++) begin
        table_model[b][s][0].valid = 1'b0;
        table_model[b][s][1].valid = 1'b0;
      end
    end
    core_time = '0;
    age_limit = AGE_LIMIT_RESET;
    limit_out = AGE_LIMIT_RESET;
    limit_before = AGE_LIMIT_RESET;
    limit_open = 1'b0;
    limit_taken.delete();
    {joined, timeouts, unmatched, overflows, replaced, capsules} = '0;
    wait (ready);
    @(posedge clk);
  endtask

  task automatic read_counters(input bit [39:0] when);
    bit [7:0] addresses [10] = '{REG_AGE_LIMIT_LO, REG_AGE_LIMIT_HI, REG_JOINED, REG_TIMEOUTS,
                                 REG_UNMATCHED, REG_OVERFLOWS, REG_REPLACED, REG_CAPSULES,
                                 REG_CORE_TIME_LO, REG_CORE_TIME_HI};
    foreach (addresses[index]) begin
      records.push_back(config_record(1'b0, addresses[index], 16'(index), '0, when));
    end
    records.push_back(config_record(1'b0, 8'hc3, 16'hbeef, '0, when));
  endtask

  // Tests

  task automatic test_pairing();
    bit [39:0] when;
    int        start_pops;
    int        start_busy;
    when = 40'd1000;
    $display("pairing: random capsules on a small key space");
    for (int index = 0; index < 4000; index++) begin
      bit [9:0]  stream;
      bit [15:0] cid;
      stream = 10'($urandom_range(7) * 2);
      cid    = 16'($urandom_range(40));
      when   = when + 40'($urandom_range(3));
      if ($urandom_range(1)) begin
        records.push_back(cmd_record(stream, cid, when));
      end else begin
        records.push_back(resp_record(stream, cid, when));
      end
      if ($urandom_range(200) == 0) begin
        records.push_back(time_record({8'd0, when + 40'd5}));
      end
      if ($urandom_range(300) == 0) begin
        records.push_back(config_record(1'b0, REG_JOINED, 16'(index), '0, when));
      end
      // an empty FIFO slot reads as a record of type 0, which does nothing
      if ($urandom_range(100) == 0) begin
        records.push_back({3'd0, 3'd0, 122'($urandom)});
      end
    end
    wait_drained(20000);

    $display("pairing: full rate on random keys");
    start_pops = pops;
    start_busy = busy_cycles;
    for (int index = 0; index < 4000; index++) begin
      bit [9:0]  stream;
      bit [15:0] cid;
      stream = 10'($urandom_range(1023));
      cid    = 16'($urandom);
      when   = when + 1;
      records.push_back(index % 2 ? resp_record(stream, cid, when) : cmd_record(stream, cid, when));
    end
    wait_drained(20000);
    $display("pairing: %0d records in %0d busy cycles", pops - start_pops, busy_cycles - start_busy);
    if ((pops - start_pops) * 100 < (busy_cycles - start_busy) * 97) begin
      $display("FAIL: fewer than 0.97 records a cycle");
      errors++;
    end
    read_counters(when);
    wait_drained(2000);
  endtask

  task automatic test_same_set();
    bit [24:0] base;
    bit [24:0] keys [$];
    bit [39:0] when;
    when = 40'd5000;
    base = make_key(10'd6, 16'd77);
    find_set_a(base, 6, keys);
    $display("same_set: back-to-back capsules in one set, insert and delete in flight");
    for (int round = 0; round < 40; round++) begin
      // command then its response in the next cycle
      records.push_back(cmd_record({base[24:16], 1'b0}, base[15:0], when));
      records.push_back(resp_record({base[24:16], 1'b1}, base[15:0], when + 1));
      // fill set A from several keys, then replace and join them
      foreach (keys[index]) begin
        records.push_back(cmd_record({keys[index][24:16], 1'b0}, keys[index][15:0], when + 2));
      end
      records.push_back(cmd_record({keys[1][24:16], 1'b0}, keys[1][15:0], when + 3));
      records.push_back(cmd_record({keys[1][24:16], 1'b0}, keys[1][15:0], when + 4));
      foreach (keys[index]) begin
        records.push_back(resp_record({keys[index][24:16], 1'b1}, keys[index][15:0], when + 5));
      end
      records.push_back(resp_record({base[24:16], 1'b1}, base[15:0], when + 6));
      when = when + 10;
    end
    wait_drained(20000);
    if (keys.size() != 6 || replaced == 0 || overflows == 0) begin
      $display("FAIL: %0d keys, %0d replaced, %0d overflows", keys.size(), replaced, overflows);
      errors++;
    end
  endtask

  task automatic test_overflow();
    bit [24:0] base;
    bit [24:0] keys [$];
    bit [39:0] when;
    when = 40'd9000;
    base = make_key(10'd20, 16'd1234);
    find_partners(base, 5, keys);
    $display("overflow: five commands that share both sets");
    records.push_back(cmd_record({base[24:16], 1'b0}, base[15:0], when));
    for (int index = 0; index < 4; index++) begin
      records.push_back(cmd_record({keys[index][24:16], 1'b0}, keys[index][15:0], when));
    end
    records.push_back(config_record(1'b0, REG_OVERFLOWS, 16'h0f0f, '0, when));
    for (int index = 0; index < 4; index++) begin
      records.push_back(resp_record({keys[index][24:16], 1'b1}, keys[index][15:0], when + 1));
    end
    records.push_back(resp_record({base[24:16], 1'b1}, base[15:0], when + 2));
    wait_drained(2000);
    if (overflows != 1) begin
      $display("FAIL: %0d overflows", overflows);
      errors++;
    end
  endtask

  task automatic test_stall();
    bit [39:0] when;
    int        start_stalls;
    when = 40'd20000;
    $display("stall: every capsule in one bank pair, so the write buffers fill");
    start_stalls = stall_cycles;
    for (int index = 0; index < 3000; index++) begin
      bit [24:0] key;
      bit [1:0]  bank;
      bit [7:0]  set_a;
      bit [7:0]  set_b;
      do begin
        key = {9'($urandom_range(511)), 16'($urandom)};
        key_sets(key, bank, set_a, set_b);
      end while (bank != 2'd2);
      when = when + 1;
      records.push_back($urandom_range(1) ? cmd_record({key[24:16], 1'b0}, key[15:0], when)
                                          : resp_record({key[24:16], 1'b1}, key[15:0], when));
    end
    wait_drained(20000);
    $display("stall: %0d cycles without a pop", stall_cycles - start_stalls);
    if (stall_cycles == start_stalls) begin
      $display("FAIL: no stall seen");
      errors++;
    end
  endtask

  task automatic test_aging();
    bit [39:0] when;
    $display("aging: commands age out once time moves past the limit");
    when = 40'd100000;
    records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd1, 32'd5000, when));
    for (int index = 0; index < 300; index++) begin
      records.push_back(cmd_record(10'($urandom_range(511) * 2), 16'($urandom), when));
      when = when + 10;
    end
    // an older time must not retire fresh commands
    records.push_back(time_record(48'd10));
    wait_drained(5000);
    repeat (5000) @(posedge clk);
    if (timeouts != 0) begin
      $display("FAIL: %0d timeouts before the limit", timeouts);
      errors++;
    end
    records.push_back(time_record({8'd0, when + 40'd4000}));
    wait_drained(1000);
    repeat (2200) @(posedge clk);
    records.push_back(time_record({8'd0, when + 40'd9000}));
    wait_drained(1000);
    repeat (4500) @(posedge clk);
    $display("aging: %0d timeouts", timeouts);
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (table_model[b][s][w].valid) begin
            $display("FAIL: entry of time %0d left at core time %0d", table_model[b][s][w].when,
                     core_time);
            errors++;
          end
        end
      end
    end
    $display("aging: a limit of 0 stops aging");
    records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd2, 32'd0, when));
    records.push_back(cmd_record(10'd40, 16'd9, when));
    records.push_back(time_record({8'd1, when}));
    wait_drained(1000);
    repeat (4500) @(posedge clk);
    if (!table_model[0][0][0].valid && timeouts != 300) begin
      $display("FAIL: %0d timeouts", timeouts);
      errors++;
    end
    read_counters(when);
    wait_drained(1000);
  endtask

  task automatic test_aging_ways();
    bit [24:0] base;
    bit [24:0] keys [$];
    bit [39:0] when;
    when = 40'd200000;
    base = make_key(10'd34, 16'd4242);
    find_partners(base, 3, keys);
    $display("aging_ways: only the second way of each set is due");
    records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd1, 32'd3000, when));
    // set A: base then keys[1], set B: keys[0] then keys[2]
    records.push_back(cmd_record({base[24:16], 1'b0}, base[15:0], when + 40'd2500));
    records.push_back(cmd_record({keys[0][24:16], 1'b0}, keys[0][15:0], when + 40'd2500));
    records.push_back(cmd_record({keys[1][24:16], 1'b0}, keys[1][15:0], when));
    records.push_back(cmd_record({keys[2][24:16], 1'b0}, keys[2][15:0], when));
    records.push_back(time_record({8'd0, when + 40'd4000}));
    wait_drained(1000);
    repeat (4500) @(posedge clk);
    if (timeouts != 2) begin
      $display("FAIL: %0d timeouts, 2 expected", timeouts);
      errors++;
    end
    records.push_back(resp_record({base[24:16], 1'b1}, base[15:0], when + 40'd4001));
    records.push_back(resp_record({keys[0][24:16], 1'b1}, keys[0][15:0], when + 40'd4001));
    records.push_back(resp_record({keys[1][24:16], 1'b1}, keys[1][15:0], when + 40'd4001));
    wait_drained(1000);
    if (joined != 2 || unmatched != 1) begin
      $display("FAIL: %0d joined, %0d unmatched", joined, unmatched);
      errors++;
    end
  endtask

  // A due command retired after a last record that leaves the core time
  // where it is: a capsule, a read or a time record behind the core time,
  // or an empty FIFO slot. The TIMEOUT must still carry the core time
  // (interface.rst, Records and Time). The retire step can be granted only
  // once the FIFO is empty, so the older record is the last one taken
  // before it.
  task automatic test_aging_second();
    bit [47:0]  start;
    bit [47:0]  now;
    bit [47:0]  stored_at;
    bit [127:0] older;
    bit [24:0]  key;
    bit [24:0]  other;
    string      name;
    int         timeouts_start;
    int         waited;
    start = {8'h13, 40'h00_2000_0000};
    $display("aging_second: TIMEOUTs made right after a record older than the core time");
    records.push_back(time_record(start));
    records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd1, 32'd4000, start[39:0]));
    wait_drained(1000);

    for (int round = 0; round < 6; round++) begin
      // the last round has the wrap of the low 40 bits between the older record and the retire
      now = round == 5 ? {8'h2a, 40'h00_0000_0100} : start + 48'(100_000 * (round + 1));
      stored_at = now - 48'd10_000;
      key = {9'(60 + 41 * round), 16'(7000 + 313 * round)};
      other = {9'(300 + 17 * round), 16'(9000 + 127 * round)};

      // store the command at the core time, 10 us before the retire
      records.push_back(time_record(stored_at));
      records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], stored_at[39:0]));
      wait_drained(1000);

      // make it due, then send the older record last
      case (round)
        0, 5: begin
          name = "a command";
          older = cmd_record({other[24:16], 1'b0}, other[15:0], 40'(now - 48'd1000));
        end
        1: begin
          name = "a response";
          older = resp_record({other[24:16], 1'b1}, other[15:0], 40'(now - 48'd2000));
        end
        2: begin
          name = "a register read";
          older = config_record(1'b0, REG_CORE_TIME_LO, 16'(round), '0, 40'(now - 48'd3000));
        end
        3: begin
          name = "a time record";
          older = time_record(now - 48'd5000);
        end
        default: begin
          name = "an empty slot";
          older = {3'd0, 3'd0, 122'({$urandom, $urandom, $urandom, $urandom})};
          older[39:0] = 40'(now - 48'd7000);
        end
      endcase
      timeouts_start = timeouts;
      records.push_back(time_record(now));
      records.push_back(older);
      waited = 0;
      while (timeouts == timeouts_start && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      wait_drained(1000);
      $display("aging_second: core time %h, last record %s at %h, TIMEOUT %0d cycles later", now, name,
               older[39:0], waited);

      // check the TIMEOUT against the core time
      if (timeouts != timeouts_start + 1) begin
        $display("FAIL: %0d TIMEOUTs, 1 expected", timeouts - timeouts_start);
        errors++;
      end else begin
        if (last_timeout[113:66] != now) begin
          $display("FAIL: TIMEOUT second time %h, core time %h", last_timeout[113:66], now);
          errors++;
        end
        if (make_key(last_timeout[251:242], last_timeout[241:226]) != key) begin
          $display("FAIL: TIMEOUT of stream %0d CID %0d", last_timeout[251:242], last_timeout[241:226]);
          errors++;
        end
        if (taken_before_timeout != older || older[39:0] == now[39:0]) begin
          $display("FAIL: the record taken before the TIMEOUT is %h, not the older one", taken_before_timeout);
          errors++;
        end
      end

      // clear the other command before the time moves on
      if (round == 0 || round == 5) begin
        records.push_back(resp_record({other[24:16], 1'b1}, other[15:0], now[39:0]));
        wait_drained(1000);
      end
    end
    if (timeouts != 6 || joined != 2 || unmatched != 1) begin
      $display("FAIL: %0d timeouts, %0d joined, %0d unmatched", timeouts, joined, unmatched);
      errors++;
    end
  endtask

`ifndef NETLIST
  // An aging step right behind a capsule on its set. The filler records
  // hold the sweep at the set while the entry becomes due; the capsule is
  // the last record, so the step follows it in the next cycle.
  task automatic test_aging_touch();
    bit [39:0] when;
    when = 40'd300000;
    $display("aging_touch: a capsule decided just before the aging step on its set");
    records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd1, 32'd1000, when));
    wait_drained(1000);
    for (int round = 0; round < 6; round++) begin
      bit [24:0] key;
      bit [24:0] others [$];
      bit [1:0]  bank;
      bit [7:0]  set_a;
      bit [7:0]  set_b;
      bit [10:0] position;
      key = {9'(23 + 61 * round), 16'(1000 + 333 * round)};
      key_sets(key, bank, set_a, set_b);
      position = {set_a, 1'b0, bank};
      // rounds 4 and 5 put the key into set B behind another key
      if (round >= 4) begin
        find_set_a(key, 1, others);
        records.push_back(cmd_record({others[0][24:16], 1'b0}, others[0][15:0], when + 40'd100000));
        position = {set_b, 1'b1, bank};
      end
      records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when));
      wait_drained(1000);
      #0.05;
      while (dut.u_aging.sweep_q != position) begin
        @(posedge clk);
        #0.05;
      end
      records.push_back(time_record({8'd0, when + 40'd2000}));
      repeat (12) records.push_back(time_record({8'd0, when}));
      if (round % 2 == 0) begin
        records.push_back(resp_record({key[24:16], 1'b1}, key[15:0], when + 40'd2001));
      end else begin
        records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when + 40'd1));
      end
      wait_drained(1000);
      repeat (4500) @(posedge clk);
      if (round >= 4) begin
        records.push_back(resp_record({others[0][24:16], 1'b1}, others[0][15:0], when + 40'd2002));
        wait_drained(1000);
      end
      when = when + 40'd10000;
      records.push_back(time_record({8'd0, when}));
      wait_drained(1000);
    end
    if (joined != 5 || replaced != 3 || timeouts != 3) begin
      $display("FAIL: %0d joined, %0d replaced, %0d timeouts", joined, replaced, timeouts);
      errors++;
    end
  endtask

  // A due entry replaced by a fresh command around its aging steps: right
  // before the probe, between the probe and the retire step, and right
  // before the retire step. The fresh entry must not time out.
  task automatic test_aging_race();
    bit [39:0] when;
    when = 40'd400000;
    $display("aging_race: a due entry replaced around its probe and retire steps");
    records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd1, 32'd1000, when));
    wait_drained(1000);
    for (int round = 0; round < 6; round++) begin
      bit [24:0] key;
      bit [1:0]  bank;
      bit [7:0]  set_a;
      bit [7:0]  set_b;
      bit [10:0] position;
      int        scenario;
      scenario = round % 3;
      key = {9'(40 + 37 * round), 16'(2000 + 401 * round)};
      key_sets(key, bank, set_a, set_b);
      position = {set_a, 1'b0, bank};
      records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when));
      records.push_back(time_record({8'd0, when + 40'd2000}));
      wait_drained(1000);
      #0.05;
      while (dut.u_aging.sweep_q != (scenario == 0 ? position : position + 11'd1)) begin
        @(posedge clk);
        #0.05;
      end
      if (scenario == 0) begin
        // the replace is the last record before the probe
        repeat (12) records.push_back(time_record({8'd0, when}));
        records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when + 40'd2000));
      end else if (scenario == 1) begin
        // the probe has just gone; the replace follows it at once
        records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when + 40'd2000));
      end else begin
        // the retire step waits behind the records and follows the replace
        repeat (12) records.push_back(time_record({8'd0, when}));
        records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when + 40'd2000));
      end
      wait_drained(1000);
      repeat (100) @(posedge clk);
      records.push_back(resp_record({key[24:16], 1'b1}, key[15:0], when + 40'd2001));
      wait_drained(1000);
      when = when + 40'd10000;
      records.push_back(time_record({8'd0, when}));
      wait_drained(1000);
    end
    if (joined != 6 || replaced != 6 || timeouts != 0) begin
      $display("FAIL: %0d joined, %0d replaced, %0d timeouts", joined, replaced, timeouts);
      errors++;
    end
  endtask

  // Two due ways in one set, and a limit write decided while the retire
  // step of the first is in flight. The write raises the limit above their
  // age, so neither may time out.
  int cancel_windows;

  always @(posedge clk) begin
    if (rst_n && dut.u_aging.suppress && dut.u_aging.pending_valid_q && dut.u_aging.pending_issued_q &&
        dut.u_aging.pending_due_q == 2'b11) begin
      cancel_windows++;
    end
  end

  task automatic test_aging_cancel();
    bit [39:0] when;
    when = 40'd500000;
    $display("aging_cancel: a limit write while a retire step of a set with two due ways is in flight");
    for (int round = 0; round < 4; round++) begin
      bit [24:0] base;
      bit [24:0] keys [$];
      bit [1:0]  bank;
      bit [7:0]  set_a;
      bit [7:0]  set_b;
      bit [10:0] position;
      base = {9'(50 + 29 * round), 16'(3000 + 517 * round)};
      find_partners(base, 2, keys);
      key_sets(base, bank, set_a, set_b);
      position = {set_a, 1'b0, bank};

      // set A holds base and keys[1], both due; set B holds a fresh keys[0]
      records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd1, 32'd1000, when));
      records.push_back(cmd_record({base[24:16], 1'b0}, base[15:0], when));
      records.push_back(cmd_record({keys[0][24:16], 1'b0}, keys[0][15:0], when + 40'd2000));
      records.push_back(cmd_record({keys[1][24:16], 1'b0}, keys[1][15:0], when));
      wait_drained(1000);

      // make them due, then wait for the probe of set A to fill the pending slot
      records.push_back(time_record({8'd0, when + 40'd2000}));
      #0.05;
      while (!(dut.u_aging.fill && dut.u_aging.f_position_q == position)) begin
        @(posedge clk);
        #0.05;
      end
      repeat (round % 2) @(posedge clk);

      // the write waits in the FIFO ahead of the retire step, which is
      // granted only once the FIFO is empty
      records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd2, 32'd1_000_000, when + 40'd2000));
      wait_drained(1000);
      repeat (4500) @(posedge clk);

      records.push_back(resp_record({base[24:16], 1'b1}, base[15:0], when + 40'd2001));
      records.push_back(resp_record({keys[0][24:16], 1'b1}, keys[0][15:0], when + 40'd2001));
      records.push_back(resp_record({keys[1][24:16], 1'b1}, keys[1][15:0], when + 40'd2001));
      wait_drained(1000);
      when = when + 40'd10000;
    end
    $display("aging_cancel: %0d cycles with the limit moving under an issued retire step", cancel_windows);
    if (cancel_windows == 0) begin
      $display("FAIL: the limit write never met an issued retire step");
      errors++;
    end
    if (joined != 12 || timeouts != 0) begin
      $display("FAIL: %0d joined, %0d timeouts", joined, timeouts);
      errors++;
    end
  endtask

  // Two due ways in one set, whose first retire step is granted 1 to 8
  // cycles before a write that raises the limit above their age, and a read
  // right behind the write. The core takes the write before the first
  // TIMEOUT leaves, so that TIMEOUT and any before the read's answer may use
  // the old limit; none may come after it.
  task automatic test_aging_first();
    bit [39:0] when;
    int        ahead;
    bit        injected;
    when = 40'd800000;
    injected = 1'b0;
    $display("aging_first: a retire step granted before a limit write, whose TIMEOUT leaves after the write is taken");
    for (int round = 0; round < 8; round++) begin
      bit [24:0] base;
      bit [24:0] keys [$];
      bit [1:0]  bank;
      bit [7:0]  set_a;
      bit [7:0]  set_b;
      bit [10:0] position;
      base = {9'(70 + 23 * round), 16'(4000 + 611 * round)};
      find_partners(base, 2, keys);
      key_sets(base, bank, set_a, set_b);
      position = {set_a, 1'b0, bank};

      // set A holds base and keys[1], both due once the time moves; set B a fresh keys[0]
      records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd1, 32'd1000, when));
      records.push_back(cmd_record({base[24:16], 1'b0}, base[15:0], when));
      records.push_back(cmd_record({keys[0][24:16], 1'b0}, keys[0][15:0], when + 40'd2000));
      records.push_back(cmd_record({keys[1][24:16], 1'b0}, keys[1][15:0], when));
      wait_drained(1000);
      records.push_back(time_record({8'd0, when + 40'd2000}));

      // wait for the grant of the first retire step of set A
      #0.05;
      while (!(dut.u_aging.grant && dut.u_aging.retire && dut.u_aging.position == position)) begin
        @(posedge clk);
        #0.05;
      end
      repeat (round + 1) @(posedge clk);
      ahead = timeouts_ahead;
      records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd2, 32'd1_000_000, when + 40'd2000));
      records.push_back(config_record(1'b0, REG_AGE_LIMIT_LO, 16'd3, '0, when + 40'd2000));
      wait_drained(1000);
      repeat (4500) @(posedge clk);
      $display("aging_first: write %0d cycles after the grant, %0d TIMEOUTs after the core took it", round + 1,
               timeouts_ahead - ahead);
      if (timeouts_ahead == ahead) begin
        $display("FAIL: no TIMEOUT left after the core took the write");
        errors++;
      end

      // Self-check: once the read's answer is out, a TIMEOUT of the second
      // way, aged between the two limits, is a wrong record
      if ($test$plusargs("inject_timeout") && !injected) begin
        bit [1:0] b;
        bit [7:0] sets [2];
        key_sets(keys[1], b, sets[0], sets[1]);
        foreach (table_model[bank_index, set_index, way]) begin
          entry_t e;
          e = table_model[bank_index][set_index][way];
          if (!injected && e.valid && make_key(e.stream, e.cid) == keys[1]) begin
            $display("aging_first: injected a TIMEOUT of an entry aged %0d after the read's answer",
                     core_time[39:0] - e.when);
            check_timeout(entry_record(KIND_TIMEOUT, e, '0, core_time, core_time[39:0] - e.when));
            table_model[bank_index][set_index][way] = e;
            timeouts--;
            injected = 1'b1;
          end
        end
      end

      records.push_back(resp_record({base[24:16], 1'b1}, base[15:0], when + 40'd2001));
      records.push_back(resp_record({keys[0][24:16], 1'b1}, keys[0][15:0], when + 40'd2001));
      records.push_back(resp_record({keys[1][24:16], 1'b1}, keys[1][15:0], when + 40'd2001));
      wait_drained(1000);
      when = when + 40'd10000;
    end
    if ($test$plusargs("inject_timeout") && !injected) begin
      $display("FAIL: no second way left to inject a TIMEOUT for");
      errors++;
    end
    $display("aging_first: %0d TIMEOUTs in all between a write taken by the core and its ACK", timeouts_ahead);
  endtask

  // A write whose limit reaches the aging logic in the cycle where the first
  // retire step of a set with two due ways is granted, and a read right
  // behind the write. The new limit is above their age and applies from the
  // read on, so neither way may time out after the read's answer.
  int grant_meets;

  always @(posedge clk) begin
    if (rst_n && dut.u_aging.limit_write && dut.u_aging.grant && dut.u_aging.retire &&
        !dut.u_aging.pending_issued_q && dut.u_aging.pending_due_q == 2'b11) begin
      grant_meets++;
    end
  end

  task automatic test_aging_grant();
    bit [39:0] when;
    when = 40'd900000;
    $display("aging_grant: a limit write that reaches the aging logic as the first retire step is granted");
    for (int round = 0; round < 3; round++) begin
      bit [24:0] base;
      bit [24:0] keys [$];
      bit [1:0]  bank;
      bit [7:0]  set_a;
      bit [7:0]  set_b;
      bit [10:0] position;
      base = {9'(90 + 31 * round), 16'(5000 + 701 * round)};
      find_partners(base, 2, keys);
      key_sets(base, bank, set_a, set_b);
      position = {set_a, 1'b0, bank};
      records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd1, 32'd1000, when));
      records.push_back(cmd_record({base[24:16], 1'b0}, base[15:0], when));
      records.push_back(cmd_record({keys[0][24:16], 1'b0}, keys[0][15:0], when + 40'd2000));
      records.push_back(cmd_record({keys[1][24:16], 1'b0}, keys[1][15:0], when));
      wait_drained(1000);
      records.push_back(time_record({8'd0, when + 40'd2000}));

      // the write follows the probe of set A by one to three cycles
      #0.05;
      while (!(dut.u_aging.grant && !dut.u_aging.retire && dut.u_aging.position == position)) begin
        @(posedge clk);
        #0.05;
      end
      repeat (round + 1) @(posedge clk);
      records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd2, 32'd1_000_000, when + 40'd2000));
      records.push_back(config_record(1'b0, REG_AGE_LIMIT_LO, 16'd3, '0, when + 40'd2000));
      wait_drained(1000);
      repeat (4500) @(posedge clk);
      records.push_back(resp_record({base[24:16], 1'b1}, base[15:0], when + 40'd2001));
      records.push_back(resp_record({keys[0][24:16], 1'b1}, keys[0][15:0], when + 40'd2001));
      records.push_back(resp_record({keys[1][24:16], 1'b1}, keys[1][15:0], when + 40'd2001));
      wait_drained(1000);
      when = when + 40'd10000;
    end
    $display("aging_grant: %0d cycles with the new limit arriving as a first retire step is granted", grant_meets);
    if (grant_meets == 0) begin
      $display("FAIL: the write never met the grant of a first retire step");
      errors++;
    end
    if (joined != 9 || timeouts != 0) begin
      $display("FAIL: %0d joined, %0d timeouts", joined, timeouts);
      errors++;
    end
  endtask
`endif

  // Banks whose key register is away from zero before the first reset
  int keys_at_start;

`ifndef NETLIST
  for (genvar bank = 0; bank < 8; bank++) begin : gen_start
    initial begin
      if (dut.u_pairing.gen_bank[bank].u_bank.key_q != '0) keys_at_start++;
    end
  end
`endif

  // Drop what the FIFO and the output queue hold, as a core reset does
  task automatic reset_mid_run();
    records.delete();
    rd_valid = 1'b0;
    expected.delete();
    reset_all();
  endtask

  task automatic send_responses(input bit [24:0] keys [$], inout bit [39:0] when);
    foreach (keys[index]) begin
      records.push_back(resp_record({keys[index][24:16], 1'b1}, keys[index][15:0], when));
      when = when + 1;
    end
  endtask

  // Commands stored before a core reset leave nothing in the table: their
  // responses after it come out UNMATCHED, in every bank and set
  task automatic test_table_clear();
    bit [24:0] keys [$];
    bit [39:0] when;
    int        stored [8];
    int        reset_at;
    when = 40'd40000;

    $display("table_clear: a core reset with commands stored in every bank");
    for (int index = 0; index < 3000; index++) begin
      bit [24:0] key;
      key = {9'($urandom_range(511)), 16'($urandom)};
      keys.push_back(key);
      records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when));
      when = when + 1;
    end
    wait_drained(20000);
    stored = '{default: 0};
    foreach (table_model[bank, set_index, way]) begin
      if (table_model[bank][set_index][way].valid) stored[bank]++;
    end
    $display("table_clear: entries a bank %p", stored);
    foreach (stored[bank]) begin
      if (stored[bank] < 100) begin
        $display("FAIL: only %0d entries in bank %0d before the reset", stored[bank], bank);
        errors++;
      end
    end
    reset_mid_run();
    send_responses(keys, when);
    wait_drained(20000);
    if (joined != 0 || unmatched != keys.size()) begin
      $display("FAIL: %0d joined, %0d unmatched of %0d after the reset", joined, unmatched, keys.size());
      errors++;
    end

    // Reset in the middle of traffic, while due entries retire in its gaps.
    // The traffic keeps the time of the move, so each TIMEOUT carries it.
    $display("table_clear: a core reset in the middle of traffic, with entries timing out");
    keys.delete();
    records.push_back(config_record(1'b1, REG_AGE_LIMIT_LO, 16'd1, 32'd200, when));
    for (int index = 0; index < 2000; index++) begin
      bit [24:0] key;
      key = {9'($urandom_range(511)), 16'($urandom)};
      keys.push_back(key);
      records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when));
    end
    wait_drained(20000);
    when = when + 40'd1000;
    records.push_back(time_record({8'd0, when}));
    reset_at = 1000 + $urandom_range(999);
    for (int index = 0; index < reset_at; index++) begin
      bit [24:0] key;
      key = {9'($urandom_range(511)), 16'($urandom)};
      keys.push_back(key);
      records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when));
      if (index % 3 == 2) begin
        key = keys[keys.size() - 3];
        records.push_back(resp_record({key[24:16], 1'b1}, key[15:0], when));
      end
      repeat (2) @(posedge clk);
    end
    $display("table_clear: reset after %0d commands, %0d joined and %0d timeouts so far", keys.size(), joined,
             timeouts);
    if (joined == 0 || timeouts == 0) begin
      $display("FAIL: the reset did not meet traffic and aging");
      errors++;
    end
    #0.2;
    reset_mid_run();
    send_responses(keys, when);
    wait_drained(20000);
    if (joined != 0 || unmatched != keys.size()) begin
      $display("FAIL: %0d joined, %0d unmatched of %0d after the reset", joined, unmatched, keys.size());
      errors++;
    end

    // The table pairs again
    $display("table_clear: pairs after the reset");
    for (int index = 0; index < 500; index++) begin
      records.push_back(cmd_record({keys[index][24:16], 1'b0}, keys[index][15:0], when));
      records.push_back(resp_record({keys[index][24:16], 1'b1}, keys[index][15:0], when + 1));
      when = when + 2;
    end
    read_counters(when);
    wait_drained(5000);
    if (joined == 0) begin
      $display("FAIL: no command joined after the reset");
      errors++;
    end
  endtask

  // From a random start state, the records after the first reset must not
  // carry any register's start value. Each key register is read in every
  // cycle, so pairs go first, before any retire step loads it.
  task automatic test_start_state();
    bit [24:0] keys [$];
    bit [39:0] when;
    when = 40'd1000;
    $display("start_state: %0d of 8 banks started with a key register away from zero", keys_at_start);
    if (keys_at_start == 0) begin
      $display("FAIL: the registers started at zero, so the run shows no start state");
      errors++;
    end
    for (int index = 0; index < 1000; index++) begin
      bit [24:0] key;
      key = {9'($urandom_range(511)), 16'($urandom)};
      keys.push_back(key);
      records.push_back(cmd_record({key[24:16], 1'b0}, key[15:0], when));
      if (index % 2 == 1) begin
        records.push_back(resp_record({keys[index - 1][24:16], 1'b1}, keys[index - 1][15:0], when));
      end
      when = when + 1;
    end
    read_counters(when);
    wait_drained(10000);
    if (joined == 0) begin
      $display("FAIL: nothing joined");
      errors++;
    end
    reset_mid_run();
    test_table_clear();
  endtask

  task automatic test_counters();
    bit [39:0] when;
    when = 40'd600000;
    $display("counters: past 65,536 events, where the upper half first counts");
    for (int index = 0; index < 65600; index++) begin
      records.push_back(resp_record(10'd7, 16'(index), when));
      if (index % 1024 == 0) begin
        when = when + 1;
      end
    end
    read_counters(when);
    wait_drained(200000);
    if (unmatched != 65600) begin
      $display("FAIL: %0d unmatched", unmatched);
      errors++;
    end
  endtask

  // The upper half of a counter reaches 4 only after 262,144 events, so
  // one key that finds both of its sets full is sent that often
  task automatic test_overflow_count();
    bit [24:0] base;
    bit [24:0] keys [$];
    bit [39:0] when;
    int        total;
    when = 40'd700000;
    total = 262_200;
    base = make_key(10'd44, 16'd3131);
    find_partners(base, 4, keys);
    $display("overflow_count: %0d overflows of one key, past 4 in the upper half", total);

    // fill both sets of the key
    records.push_back(cmd_record({base[24:16], 1'b0}, base[15:0], when));
    for (int index = 0; index < 3; index++) begin
      records.push_back(cmd_record({keys[index][24:16], 1'b0}, keys[index][15:0], when));
    end

    // overflow, with reads as the upper half passes each step
    for (int index = 0; index < total; index++) begin
      records.push_back(cmd_record({keys[3][24:16], 1'b0}, keys[3][15:0], when));
      if (index % 65536 == 65535) begin
        records.push_back(config_record(1'b0, REG_OVERFLOWS, 16'(index / 65536), '0, when));
      end
    end
    read_counters(when);
    wait_drained(400000);
    if (overflows != total) begin
      $display("FAIL: %0d overflows", overflows);
      errors++;
    end
  endtask

  task automatic test_time_wrap();
    bit [47:0] start;
    $display("time_wrap: capsule times across a wrap of the low 40 bits");
    start = {8'h05, 40'hFF_FFFF_FF00};
    records.push_back(time_record(start));
    for (int index = 0; index < 40; index++) begin
      records.push_back(cmd_record(10'(2 * index), 16'(index), start[39:0] + 40'(16 * index)));
    end
    for (int index = 0; index < 40; index++) begin
      records.push_back(resp_record(10'(2 * index + 1), 16'(index),
                                    start[39:0] + 40'(16 * index + 200)));
    end
    read_counters(start[39:0] + 40'd900);
    wait_drained(2000);
    if (core_time[47:40] != 8'h06 || joined != 40) begin
      $display("FAIL: core time %h, %0d joined", core_time, joined);
      errors++;
    end
  endtask

  task automatic test_egress();
    bit [39:0] when;
    $display("egress: random back-pressure, records held until they move");
    ready_random = 40;
    when = 40'd77;
    for (int index = 0; index < 3000; index++) begin
      bit [127:0] rec;
      when = when + 1;
      case ($urandom_range(4))
        0: rec = cmd_record(10'($urandom_range(15) * 2), 16'($urandom_range(20)), when);
        1, 2: rec = resp_record(10'($urandom_range(15) * 2), 16'($urandom_range(20)), when);
        3: begin
          rec = '0;
          rec[124:122] = 3'(RECORD_DROP + $urandom_range(2));
          rec[111:96] = 16'($urandom);
          rec[95:88] = 8'($urandom);
          rec[87:56] = $urandom;
          rec[39:0] = when;
        end
        default: rec = config_record(1'b0, REG_CAPSULES, 16'(index), '0, when);
      endcase
      records.push_back(rec);
    end
    wait_drained(40000);

    $display("egress: a receiver that raises out_ready only after out_valid");
    ready_random = 0;
    out_ready = 1'b0;
    for (int index = 0; index < 200; index++) begin
      records.push_back(resp_record(10'd3, 16'(index), when));
      records.push_back(config_record(1'b0, REG_UNMATCHED, 16'(index), '0, when));
    end
    for (int index = 0; index < 400; index++) begin
      int waited;
      waited = 0;
      while (!out_valid && waited < 50) begin
        @(posedge clk);
        waited++;
      end
      if (!out_valid) begin
        $display("FAIL: out_valid waits for out_ready");
        errors++;
        break;
      end
      #0.2;
      out_ready = 1'b1;
      @(posedge clk);
      #0.2;
      out_ready = 1'b0;
    end
    out_ready = 1'b1;
    wait_drained(2000);
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "pairing";

    // From a random start the RTL's assertions can hold only once the
    // reset has reached the registers that they read, two edges in
    if (test == "start_state") begin
      $assertoff(0, dut);
      fork
        begin
          repeat (2) @(posedge clk);
          #0.1;
          if (!$test$plusargs("no_rtl_assertions")) $asserton(0, dut);
        end
      join_none
    end

    // Mutation runs turn the RTL's own assertions off, so that only this
    // bench's checks can fail
    if ($test$plusargs("no_rtl_assertions")) begin
      $display("RTL assertions off");
      $assertoff(0, dut);
    end

    reset_all();
    case (test)
      "pairing":  test_pairing();
      "same_set": test_same_set();
      "overflow": test_overflow();
      "stall":    test_stall();
      "aging":    test_aging();
      "egress":   test_egress();
      "aging_ways": test_aging_ways();
      "aging_second": test_aging_second();
`ifndef NETLIST
      "aging_touch": test_aging_touch();
      "aging_race": test_aging_race();
      "aging_cancel": test_aging_cancel();
      "aging_first": test_aging_first();
      "aging_grant": test_aging_grant();
`endif
      "time_wrap": test_time_wrap();
      "counters":  test_counters();
      "overflow_count": test_overflow_count();
      "table_clear": test_table_clear();
`ifndef NETLIST
      "start_state": test_start_state();
`endif
      default: begin
        $display("FAIL: no test %s", test);
        errors++;
      end
    endcase
    $display("%s: %0d records checked, %0d errors", test, checked, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
