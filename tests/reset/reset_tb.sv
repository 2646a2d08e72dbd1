`timescale 1ns/1ps

// Reset check in four states
module reset_tb;
  import puffbird_model_pkg::*;
  import puffbird_traffic_pkg::*;

  logic seg_clk = 0;
  logic core_clk = 0;
  logic shift_clk = 0;
  logic seg_rst_n = 0;
  logic core_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;
  logic in_valid = 0;
  wire  in_ready;
  logic [255:0] in_data = '0;
  logic [10:0] in_conn = '0;
  logic [31:0] in_seq = '0;
  logic [5:0] in_bytes = '0;
  logic [47:0] in_time = '0;
  logic in_gap = 0;
  wire  out_valid;
  wire  [255:0] out_data;
  logic out_ready = 0;

  puffbird_cpe dut (
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_conn    (in_conn),
    .in_seq     (in_seq),
    .in_bytes   (in_bytes),
    .in_time    (in_time),
    .in_gap     (in_gap),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .seg_clk    (seg_clk),
    .core_clk   (core_clk),
    .shift_clk  (shift_clk),
    .seg_rst_n  (seg_rst_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  random_source rng;
  pdu_writer writer;
  stream_source src[4];
  int failures = 0;
  int passes = 0;
  int unknown_events = 0;
  int seg_unknown = 0;
  int core_unknown = 0;
  longint unsigned seg_edges = 0;
  longint unsigned core_edges = 0;
  longint unsigned seg_checked = 0;
  longint unsigned core_checked = 0;
  longint unsigned offers_checked = 0;
  int seg_armed_at = -1;
  int core_armed_at = -1;
  int seg_reset_edges = 0;
  int core_reset_edges = 0;
  bit [15:0] answer_tags[$];
  bit [15:0] joined_cids[$];
  bit [31:0] answer_values[bit [15:0]];

  // start core_clk off phase, as the two clocks are asynchronous
  initial begin
    fork
      forever #0.32 seg_clk = ~seg_clk;
      begin
        #0.111;
        forever #0.33895 core_clk = ~core_clk;
      end
    join_none
  end

  // arm each side's check two edges after its reset pin falls
  always @(posedge seg_clk) begin
    seg_edges++;
    seg_reset_edges = (seg_rst_n === 1'b0) ? seg_reset_edges + 1 : 0;
    if (seg_armed_at >= 0) begin
      seg_checked++;
      if ($isunknown(in_ready)) begin
        seg_unknown++;
        unknown("in_ready", "seg", seg_edges);
      end
    end else if (seg_reset_edges > 2) begin
      seg_armed_at = int'(seg_edges);
      $display("seg_clk edge %0d: segment reset has acted, in_ready checked from here on", seg_edges);
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    core_reset_edges = (core_rst_n === 1'b0) ? core_reset_edges + 1 : 0;
    if (core_armed_at >= 0) begin
      core_checked++;
      if ($isunknown(out_valid)) begin
        core_unknown++;
        unknown("out_valid", "core", core_edges);
      end else if (out_valid) begin
        offers_checked++;
        if ($isunknown(out_data)) begin
          core_unknown++;
          unknown($sformatf("out_data (%0d bits)", unknown_bits(out_data)), "core", core_edges);
        end else if (out_ready === 1'b1)
          take(out_data);
      end
    end else if (core_reset_edges > 2) begin
      core_armed_at = int'(core_edges);
      $display("core_clk edge %0d: core reset has acted, out_valid and out_data checked from here on",
               core_edges);
    end
  end

  // apply back-pressure away from the edges
  always @(negedge core_clk)
    out_ready = (rng == null) ? 1'b1 : rng.chance(70);

  function automatic int unknown_bits(logic [255:0] value);
    int n = 0;
    for (int i = 0; i < 256; i++)
      if ($isunknown(value[i]))
        n++;
    return n;
  endfunction

  function automatic void unknown(string what, string clock, longint unsigned edge_number);
    unknown_events++;
    if (unknown_events <= 10)
      $display("  %s is unknown at %s_clk edge %0d (%0.3f ns)", what, clock, edge_number, $realtime);
  endfunction

  function automatic void take(logic [255:0] record);
    int kind;
    kind = int'(record[255:252]);
    if (kind == KIND_READBACK || kind == KIND_ACK)
      answer_values[record[231:216]] = record[31:0];
    if (kind == KIND_JOINED)
      joined_cids.push_back(record[241:226]);
  endfunction

  function automatic void verdict(bit ok, string text);
    if (ok) begin
      passes++;
      $display("check %s: pass", text);
    end else begin
      failures++;
      $display("check %s: FAIL", text);
    end
  endfunction

  // offer one beat and hold it until the block takes it
  task automatic send(beat_t b);
    int waited;
    @(negedge seg_clk);
    in_valid = 1;
    in_data = b.data;
    in_conn = b.conn;
    in_seq = b.seq;
    in_bytes = b.bytes;
    in_time = 48'(1000 + 2 * seg_edges);
    in_gap = b.gap;
    waited = 0;
    do begin
      @(posedge seg_clk);
      waited++;
    end while (in_ready !== 1'b1 && waited < 2000);
    @(negedge seg_clk);
    idle();
  endtask

  // drive defined noise on idle inputs
  function automatic void idle();
    bit [63:0] v;
    v = rng.next();
    in_valid = 0;
    in_data = {4{v}};
    in_conn = v[10:0];
    in_seq = v[42:11];
    in_time = v[47:0];
    in_bytes = v[48:43];
    in_gap = v[63];
  endfunction

  task automatic send_stream(int s);
    while (src[s].queued() > 0)
      send(src[s].take(32));
  endtask

  task automatic wait_ready(string after);
    int waited = 0;
    while (in_ready !== 1'b1 && waited < 2000) begin
      @(posedge seg_clk);
      waited++;
    end
    verdict(in_ready === 1'b1, $sformatf("in_ready rises %0d seg_clk cycles after %s", waited, after));
  endtask

  // A register read and a joined pair, both of which must come out. The
  // streams start afresh, so each leads with a data PDU for the hunt.
  task automatic traffic(string phase, bit [15:0] tag, bit [15:0] cid);
    int waited;
    $display("%s: read ID, write SEG_CONTROL, read AGE_LIMIT_LO, then a command and its response", phase);
    src[2] = new(2, 32'(rng.next()));
    src[3] = new(3, 32'(rng.next()));
    send(config_beat(8'h02, 8'(REG_ID), tag, 0));
    send(config_beat(8'h01, 8'(REG_SEG_CONTROL), tag + 16'd1, 32'd1));
    send(config_beat(8'h02, 8'(REG_AGE_LIMIT_LO), tag + 16'd2, 0));
    writer.pad(src[2], 96);
    void'(writer.command(src[2], cid, 8'h02, 32'd1, 16'd7, 0));
    writer.pad(src[2]);
    send_stream(2);
    writer.pad(src[3], 96);
    void'(writer.response(src[3], cid, 16'd0, 32'd5));
    writer.pad(src[3]);
    send_stream(3);

    waited = 0;
    while (!(answer_values.exists(tag + 16'd2) && cid inside {joined_cids}) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    verdict(answer_values.exists(tag) && answer_values[tag] == BLOCK_ID,
            $sformatf("%s: READBACK of ID arrives with 0x%08h", phase, BLOCK_ID));
    verdict(answer_values.exists(tag + 16'd2) && answer_values[tag + 16'd2] == 32'(AGE_LIMIT_RESET),
            $sformatf("%s: READBACK of AGE_LIMIT_LO arrives with its reset value", phase));
    verdict(cid inside {joined_cids}, $sformatf("%s: JOINED record for CID 0x%04h", phase, cid));
  endtask

  initial begin
    rng = new(64'd7);
    writer = new(rng);
    idle();

    // hold both resets from the start, then release them apart
    $display("both resets held from time 0");
    repeat (20) @(negedge seg_clk);
    seg_rst_n = 1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1;
    $display("both resets released");
    wait_ready("the release of both resets");
    repeat (300) @(posedge core_clk);
    traffic("after power-on", 16'h0100, 16'h00A1);

    // reset the core side alone with beats in flight
    $display("core reset alone, during traffic");
    fork
      begin
        src[0] = new(0, 32'd0);
        writer.pad(src[0], 256);
        send_stream(0);
      end
      begin
        repeat (4) @(negedge core_clk);
        core_rst_n = 0;
        repeat (10) @(negedge core_clk);
        core_rst_n = 1;
      end
    join
    repeat (300) @(posedge core_clk);
    traffic("after the core reset", 16'h0200, 16'h00B2);

    // reset the segment side alone
    $display("segment reset alone, during traffic");
    fork
      begin
        src[0] = new(0, 32'd0);
        writer.pad(src[0], 256);
        send_stream(0);
      end
      begin
        repeat (3) @(negedge seg_clk);
        seg_rst_n = 0;
        repeat (10) @(negedge seg_clk);
        seg_rst_n = 1;
        wait_ready("the segment reset");
      end
    join
    traffic("after the segment reset", 16'h0300, 16'h00C3);
    repeat (200) @(posedge core_clk);

    verdict(seg_armed_at >= 0 && seg_unknown == 0,
            $sformatf("in_ready known at all %0d seg_clk edges after the reset acted", seg_checked));
    verdict(core_armed_at >= 0 && core_unknown == 0,
            $sformatf("out_valid known at all %0d core_clk edges, and out_data in all %0d offers",
                      core_checked, offers_checked));
    $display("summary: %0d passed, %0d failed", passes, failures);
    if (failures == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL");
    $finish;
  end

  // stop a hung run
  initial begin
    #200000;
    $display("summary: watchdog after 200 us");
    $error("RESET FAIL");
    $finish;
  end

endmodule
