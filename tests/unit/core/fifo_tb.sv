// Record FIFO unit testbench
`timescale 1ns / 1ps

module fifo_tb;

  logic         seg_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         seg_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         wr_en = 1'b0;
  logic [1:0]   wr_slots = '0;
  logic [255:0] wr_data = '0;
  logic         wr_room;
  logic         wr_core_active;
  logic         rd_core_ready = 1'b0;
  logic         rd_valid;
  logic [127:0] rd_record;
  logic [1:0]   rd_bank;
  logic [7:0]   rd_set_a;
  logic [7:0]   rd_set_b;
  logic         rd_pop = 1'b0;

  record_fifo dut (
    .scan_en        (1'b0),
    .wr_clk         (seg_clk),
    .seg_rst_n      (seg_rst_n),
    .wr_en          (wr_en),
    .wr_slots       (wr_slots),
    .wr_data        (wr_data),
    .wr_room        (wr_room),
    .wr_core_active (wr_core_active),
    .rd_clk         (core_clk),
    .core_rst_n     (core_rst_n),
    .rd_core_ready  (rd_core_ready),
    .rd_valid       (rd_valid),
    .rd_record      (rd_record),
    .rd_bank        (rd_bank),
    .rd_set_a       (rd_set_a),
    .rd_set_b       (rd_set_b),
    .rd_pop         (rd_pop)
  );

  realtime core_half_period = 0.339;

  always #0.32 seg_clk = ~seg_clk;
  always #(core_half_period) core_clk = ~core_clk;

  int unsigned next_id = 1;
  int unsigned written [$];
  int unsigned lossy_limit;
  int unsigned last_id;
  int          received;
  int          errors;
  int          write_percent = 100;
  int          pop_percent = 100;
  bit          writing;
  int          idle_reads;
  int          gap_percent;
  int          nulls;
  int          room_cycles;
  int unsigned round_first_id;
  int          round_received;
  int          flushed_reads;

  // A write whose first slot is empty leaves a record of type 0 in front of
  // the second one
  localparam int unsigned EMPTY_SLOT = 32'h8000_0000;

  function automatic bit [127:0] make_record(input int unsigned id);
    bit [127:0] rec;
    rec = {$urandom, $urandom, $urandom, $urandom};
    rec[127:125] = '0;
    rec[124:122] = 3'(1 + id % 7);
    rec[31:0] = id;
    return rec;
  endfunction

  // Writer, in seg_clk
  always @(posedge seg_clk) begin
    bit [127:0] first;
    bit [127:0] second;
    #0.05;
    wr_en = 1'b0;
    if (writing && seg_rst_n && wr_room && $urandom_range(99) < write_percent) begin
      first = make_record(next_id);
      wr_slots = 2'b01;
      wr_data = {128'(~0), first};
      written.push_back(next_id);
      next_id++;
      if ($urandom_range(99) < gap_percent) begin
        wr_slots = 2'b10;
        wr_data = {first, 128'(~0)};
        void'(written.pop_back());
        written.push_back(EMPTY_SLOT);
        written.push_back(next_id - 1);
      end else if ($urandom_range(1)) begin
        second = make_record(next_id);
        wr_slots = 2'b11;
        wr_data[255:128] = second;
        written.push_back(next_id);
        next_id++;
      end
      wr_en = 1'b1;
    end
  end

  // The pairing bank and sets that travel with the head record
  function automatic bit [17:0] pairing_sets(input bit [127:0] rec);
    bit [24:0] x;
    x = {rec[121:113], rec[111:96]};
    return {x[1:0] ^ x[11:10] ^ x[21:20], x[9:2] ^ x[19:12] ^ {5'd0, x[24:22]},
            {x[5:2], x[9:6]} ^ {x[15:12], x[19:16]} ^ {x[24:22], 5'd0}};
  endfunction

  // Reader, in core_clk; every record in order, none replayed, none lost
  // but those written before a reset
  always @(posedge core_clk) begin
    if (rd_valid && {rd_bank, rd_set_a, rd_set_b} != pairing_sets(rd_record)) begin
      $display("FAIL: pairing sets %h of the head record, expected %h", {rd_bank, rd_set_a, rd_set_b},
               pairing_sets(rd_record));
      errors++;
    end
    if (core_rst_n && $isunknown(rd_valid)) begin
      $display("FAIL: rd_valid unknown");
      errors++;
    end
    if (rd_valid && rd_pop && rd_record[124:122] == 3'd0) begin
      if (written.size() == 0 || written[0] != EMPTY_SLOT) begin
        $display("FAIL: a record of type 0 read, expected %0d", written.size() ? written[0] : 0);
        errors++;
      end else begin
        void'(written.pop_front());
      end
      nulls++;
    end else if (rd_valid && rd_pop) begin
      int unsigned id;
      id = rd_record[31:0];
      while (written.size() != 0 && written[0] < id) begin
        if (written[0] > lossy_limit) begin
          $display("FAIL: record %0d lost", written[0]);
          errors++;
        end
        void'(written.pop_front());
      end
      if (written.size() == 0 || written[0] != id || rd_record[124:122] != 3'(1 + id % 7)) begin
        $display("FAIL: record %0d read, expected %0d", id, written.size() ? written[0] : 0);
        errors++;
      end else begin
        void'(written.pop_front());
      end
      received++;
    end
    #0.05;
    rd_pop = core_rst_n && $urandom_range(99) < pop_percent;
  end

  // Core ready some cycles after its reset, as after the table clear
  always @(posedge core_clk) begin
    int count;
    if (!core_rst_n) begin
      count = 0;
      rd_core_ready <= 1'b0;
    end else if (count < 20) begin
      count++;
    end else begin
      rd_core_ready <= 1'b1;
    end
  end

  task automatic drain_all();
    writing = 1'b0;
    repeat (200) @(posedge core_clk);
    if (written.size() != 0) begin
      $display("FAIL: %0d records never read", written.size());
      errors++;
      written = {};
    end
    writing = 1'b1;
  endtask

  task automatic reset_seg();
    @(posedge seg_clk);
    #0.05 seg_rst_n = 1'b0;
    lossy_limit = next_id;
    repeat (3) @(posedge seg_clk);
    #0.05 seg_rst_n = 1'b1;
  endtask

  // Records written before the write side learns of a core reset go with
  // the flush
  always @(negedge wr_core_active) begin
    lossy_limit = next_id;
  end

  // Stretch one core_clk cycle, which moves every later edge against seg_clk
  task automatic delay_core_clk(input realtime delay);
    @(posedge core_clk);
    #0.01 core_half_period = core_half_period + delay;
    @(negedge core_clk);
    #0.01 core_half_period = core_half_period - delay;
  endtask

  task automatic reset_core();
    @(posedge core_clk);
    #0.05 core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.05 core_rst_n = 1'b1;
  endtask

  initial begin
    repeat (4) @(posedge core_clk);
    #0.05;
    seg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (wr_core_active);
    if (rd_valid) begin
      $display("FAIL: a record after reset");
      errors++;
    end
    writing = 1'b1;

    $display("fifo: full rate both sides, one record a read cycle");
    gap_percent = 5;
    repeat (300) @(posedge seg_clk);
    idle_reads = 0;
    repeat (1000) begin
      @(posedge core_clk);
      idle_reads += int'(!rd_valid);
    end
    if (idle_reads != 0) begin
      $display("FAIL: %0d read cycles without a record while the FIFO fills", idle_reads);
      errors++;
    end
    drain_all();

    // Once full, room opens for one write after each read
    $display("fifo: slow reader fills the FIFO");
    pop_percent = 20;
    repeat (2000) @(posedge seg_clk);
    room_cycles = 0;
    repeat (500) begin
      @(posedge seg_clk);
      room_cycles += int'(wr_room);
    end
    $display("fifo: room in %0d of 500 cycles", room_cycles);
    if (room_cycles > 150) begin
      $display("FAIL: room in %0d of 500 cycles while the reader is slow", room_cycles);
      errors++;
    end
    pop_percent = 100;
    drain_all();

    $display("fifo: random rates");
    write_percent = 50;
    pop_percent = 60;
    repeat (3000) @(posedge seg_clk);
    drain_all();

    if (nulls == 0) begin
      $display("FAIL: no write with an empty first slot");
      errors++;
    end
    gap_percent = 0;

    for (int round = 0; round < 6; round++) begin
      $display("fifo: segment reset alone in mid-traffic, round %0d", round);
      pop_percent = round % 2 ? 30 : 100;
      repeat (300 + 17 * round) @(posedge seg_clk);
      reset_seg();
      repeat (300) @(posedge seg_clk);
      pop_percent = 100;
      drain_all();

      $display("fifo: core reset alone in mid-traffic, round %0d", round);
      pop_percent = round % 2 ? 100 : 30;
      repeat (300 + 13 * round) @(posedge seg_clk);
      reset_core();
      if (wr_core_active) begin
        repeat (4) @(posedge seg_clk);
        if (wr_core_active) begin
          $display("FAIL: core still active in its reset");
          errors++;
        end
      end
      repeat (300) @(posedge seg_clk);
      pop_percent = 100;
      drain_all();
    end

    // Flushes with core_clk over three and over six seg_clk periods. At some
    // phases of the two clocks the segment's request then reaches the read
    // side before the write pointer's clear, and after a core flush the write
    // side writes again before the read side leaves hold. Each round moves
    // the core_clk edges 70 ps against seg_clk.
    for (int setting = 0; setting < 2; setting++) begin
      core_half_period = setting ? 2.2 : 1.1;
      for (int round = 0; round < 8; round++) begin
        delay_core_clk(0.07);

        $display("fifo: segment reset at a core_clk period of %0.1f ns, round %0d", 2 * core_half_period, round);
        round_first_id = next_id;
        round_received = received;
        pop_percent = round % 2 ? 30 : 100;
        repeat (100) @(posedge seg_clk);

        // Stop writing, and read all in even rounds only
        writing = 1'b0;
        repeat (round % 2 ? 5 : 100) @(posedge core_clk);
        if (next_id == round_first_id || received == round_received) begin
          $display("FAIL: no record written and read before the reset");
          errors++;
        end
        if (round % 2 == 0 && written.size() != 0) begin
          $display("FAIL: %0d records never read before the reset", written.size());
          errors++;
        end
        reset_seg();

        // Records read before the flush reaches the read side are allowed
        repeat (4) @(posedge core_clk);
        written = {};
        flushed_reads = 0;
        repeat (100) begin
          @(posedge core_clk);
          flushed_reads += int'(rd_valid);
        end
        if (flushed_reads != 0) begin
          $display("FAIL: a record offered in %0d of 100 cycles after the flush", flushed_reads);
          errors++;
        end

        // Records written after the flush come out
        pop_percent = 100;
        writing = 1'b1;
        repeat (100) @(posedge seg_clk);
        drain_all();

        $display("fifo: core reset at a core_clk period of %0.1f ns, round %0d", 2 * core_half_period, round);
        pop_percent = round % 2 ? 100 : 30;
        repeat (100) @(posedge seg_clk);
        reset_core();
        repeat (300) @(posedge seg_clk);
        pop_percent = 100;
        drain_all();
      end
    end

    $display("fifo: %0d records read, %0d errors", received, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
