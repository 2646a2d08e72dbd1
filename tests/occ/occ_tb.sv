`timescale 1ns/1ps

// Clock controllers at the top level
module occ_top_tb;

  localparam real SEG_HALF = 0.32;
  localparam real CORE_HALF = 0.33895;
  localparam int WAIT_CYCLES = 16;
  localparam int SYNC_EDGES = 2;
  localparam int SHIFT_CYCLES = 8;
  localparam real WINDOW_NS = 60.0;

  logic seg_clk = 0;
  logic core_clk = 0;
  logic shift_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  wire  in_ready;
  wire  out_valid;
  wire  [255:0] out_data;
  wire  [23:0] scan_out;

  puffbird_cpe dut (
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (256'd0),
    .in_conn    (11'd0),
    .in_seq     (32'd0),
    .in_bytes   (6'd0),
    .in_time    (48'd0),
    .in_gap     (1'b0),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b0),
    .seg_clk    (seg_clk),
    .core_clk   (core_clk),
    .shift_clk  (shift_clk),
    .seg_rst_n  (1'b0),
    .core_rst_n (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // watch the nets that clock each domain's flops
  wire seg_flops_clk = dut.u_segment.clk;
  wire core_flops_clk = dut.u_core.clk;

  // run the PLL clocks freely throughout, as on the tester
  initial begin
    fork
      forever #SEG_HALF seg_clk = ~seg_clk;
      begin
        #0.111;
        forever #CORE_HALF core_clk = ~core_clk;
      end
    join_none
  end

  // record edge times, index 0 for the segment side and 1 for the core
  realtime pll_rises[2][$];
  realtime out_rises[2][$];
  realtime sync_falls[2][$];
  realtime last_shift_rise = -1.0;
  int shift_rises = 0;
  int shift_out_rises[2] = '{0, 0};
  int leaks[2] = '{0, 0};
  int unknown_outputs[2] = '{0, 0};
  int passes = 0;
  int failures = 0;
  string rows[$];

  always @(posedge seg_clk) pll_rises[0].push_back($realtime);
  always @(posedge core_clk) pll_rises[1].push_back($realtime);
  always @(negedge dut.u_occ_seg.scan_en_sync) sync_falls[0].push_back($realtime);
  always @(negedge dut.u_occ_core.scan_en_sync) sync_falls[1].push_back($realtime);

  always @(posedge shift_clk) begin
    last_shift_rise = $realtime;
    shift_rises++;
  end

  always @(posedge seg_flops_clk) output_rise(0);
  always @(posedge core_flops_clk) output_rise(1);

  // While scan_en is high an output edge must be a shift_clk edge
  function automatic void output_rise(int side);
    out_rises[side].push_back($realtime);
    if (scan_en === 1'b1 && test_mode === 1'b1) begin
      if (shift_clk === 1'b1 && last_shift_rise == $realtime)
        shift_out_rises[side]++;
      else begin
        leaks[side]++;
        if (leaks[side] <= 5)
          $display("  %s OCC output rises at %0.3f ns with scan_en high and no shift_clk edge",
                   side_name(side), $realtime);
      end
    end
  endfunction

  function automatic string side_name(int side);
    return (side == 0) ? "segment" : "core";
  endfunction

  // Two pulses for a count of 2, one for every other count
  function automatic int pulses_for(int setting);
    return (setting == 2) ? 2 : 1;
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

  // count the edges of a list that fall in (from, to]
  function automatic int count_in(realtime times[$], realtime from, realtime to);
    int n = 0;
    foreach (times[i])
      if (times[i] > from && times[i] <= to)
        n++;
    return n;
  endfunction

  function automatic realtime nth_in(realtime times[$], realtime from, realtime to, int n);
    foreach (times[i])
      if (times[i] > from && times[i] <= to) begin
        if (n == 1)
          return times[i];
        n--;
      end
    return -1.0;
  endfunction

  task automatic shift(int cycles);
    repeat (cycles) begin
      #5.0 shift_clk = 1;
      #5.0 shift_clk = 0;
    end
  endtask

  // Check in func mode that each output follows its PLL clock
  task automatic functional(string when, realtime length);
    realtime from;
    int mismatches[2];
    int pll[2];
    int seen[2];
    mismatches = '{0, 0};
    test_mode = 0;
    scan_en = 0;
    #20.0;
    from = $realtime;
    while ($realtime < from + length) begin
      #0.007;
      if (seg_flops_clk !== seg_clk)
        mismatches[0]++;
      if (core_flops_clk !== core_clk)
        mismatches[1]++;
    end
    for (int side = 0; side < 2; side++) begin
      pll[side] = count_in(pll_rises[side], from, $realtime);
      seen[side] = count_in(out_rises[side], from, $realtime);
      verdict(mismatches[side] == 0 && pll[side] == seen[side] && seen[side] > 100,
              $sformatf("%s, func mode: the %s output follows its PLL clock (%0d of %0d edges, %0d samples apart)",
                        when, side_name(side), seen[side], pll[side], mismatches[side]));
    end
  endtask

  // One capture window with the given pulse counts. The tester holds
  // shift_clk low around both scan_en edges.
  task automatic capture(int window, int seg_setting, int core_setting, realtime phase);
    int settings[2];
    int expected[2];
    int pulses[2];
    int first_edge[2];
    int sync_edge[2];
    int wait_cycles[2];
    int second_edge[2];
    bit pll_high[2];
    bit ok[2];
    int shift_before[2];
    int leaks_before[2];
    int shift_count;
    realtime fall;
    realtime rise;
    realtime first;
    realtime second;
    realtime sync_fall;
    string row;

    settings = '{seg_setting, core_setting};
    test_mode = 1;
    scan_en = 1;
    shift_before = shift_out_rises;
    leaks_before = leaks;
    shift_count = shift_rises;

    // load the counts as the chains would, then let the flops hold them
    force dut.u_occ_seg.pulse_count_q = 2'(seg_setting);
    force dut.u_occ_core.pulse_count_q = 2'(core_setting);
    shift(SHIFT_CYCLES);
    release dut.u_occ_seg.pulse_count_q;
    release dut.u_occ_core.pulse_count_q;
    shift(SHIFT_CYCLES);

    // lower scan_en at a phase that moves across both PLL clocks
    #(2.0 + phase);
    fall = $realtime;
    pll_high = '{seg_clk, core_clk};
    scan_en = 0;
    #WINDOW_NS;
    rise = $realtime;
    scan_en = 1;
    #2.0;
    shift(SHIFT_CYCLES);

    for (int side = 0; side < 2; side++) begin
      expected[side] = pulses_for(settings[side]);
      pulses[side] = count_in(out_rises[side], fall - 0.0001, rise);
      first = nth_in(out_rises[side], fall - 0.0001, rise, 1);
      sync_fall = nth_in(sync_falls[side], fall, rise, 1);
      first_edge[side] = (first < 0.0) ? -1 : count_in(pll_rises[side], fall, first);
      sync_edge[side] = (sync_fall < 0.0) ? -1 : count_in(pll_rises[side], fall, sync_fall);
      wait_cycles[side] = first_edge[side] - sync_edge[side] - 1;
      second = nth_in(out_rises[side], fall - 0.0001, rise, 2);
      second_edge[side] = (second < 0.0) ? -1 : count_in(pll_rises[side], fall, second);
      ok[side] = pulses[side] == expected[side] && sync_edge[side] == SYNC_EDGES &&
                 wait_cycles[side] == WAIT_CYCLES && (pulses[side] < 2 || second_edge[side] == first_edge[side] + 1) &&
                 leaks[side] == leaks_before[side] &&
                 shift_out_rises[side] - shift_before[side] == shift_rises - shift_count;
    end

    row = $sformatf("%6d %7d %7d  %-4s %-4s  %4d / %0d  %4d / %0d  %7d %7d  %5d %5d  %s", window,
                    seg_setting, core_setting, pll_high[0] ? "high" : "low", pll_high[1] ? "high" : "low",
                    pulses[0], expected[0], pulses[1], expected[1], wait_cycles[0], wait_cycles[1],
                    shift_out_rises[0] - shift_before[0], shift_out_rises[1] - shift_before[1],
                    (ok[0] && ok[1]) ? "pass" : "FAIL");
    rows.push_back(row);
    verdict(ok[0] && ok[1], $sformatf("window %0d, counts %0d and %0d: %0d and %0d pulses after waits of %0d and %0d",
                                      window, seg_setting, core_setting, pulses[0], pulses[1],
                                      wait_cycles[0], wait_cycles[1]));
  endtask

  initial begin
    int window;
    functional("before test mode", 100.0);

    // try every pair of counts, lowering scan_en at a new PLL phase each time
    window = 0;
    for (int seg_setting = 0; seg_setting < 4; seg_setting++)
      for (int core_setting = 0; core_setting < 4; core_setting++) begin
        capture(window, seg_setting, core_setting, 0.0431 * window + 0.013);
        window++;
      end

    test_mode = 0;
    scan_en = 0;
    functional("after test mode", 100.0);

    $display("");
    $display("Capture windows: counts loaded into the pulse-count flops against pulses seen at the flops' clock pins");
    $display("(expected after the slash), PLL level when scan_en fell, PLL cycles between the synchronized");
    $display("fall of scan_en and the first pulse, and shift_clk edges passed while scan_en was high.");
    $display("");
    $display("%6s %7s %7s  %-4s %-4s  %8s  %8s  %7s %7s  %5s %5s  %s", "window", "count", "count", "PLL", "PLL",
             "pulses", "pulses", "wait", "wait", "shift", "shift", "result");
    $display("%6s %7s %7s  %-4s %-4s  %8s  %8s  %7s %7s  %5s %5s", "", "seg", "core", "seg", "core", "seg", "core",
             "seg", "core", "seg", "core");
    foreach (rows[i])
      $display("%s", rows[i]);
    $display("");
    $display("Each window: %0d synchronizer edges, then %0d wait cycles, then the pulses on consecutive PLL edges;",
             SYNC_EDGES, WAIT_CYCLES);
    $display("%0d shift_clk edges in each window's shift phases.", 3 * SHIFT_CYCLES);
    $display("summary: %0d passed, %0d failed", passes, failures);
    if (failures == 0)
      $display("OCC PASS");
    else
      $error("OCC FAIL");
    $finish;
  end

  // stop a hung run
  initial begin
    #20000.0;
    $display("summary: watchdog after 20 us");
    $error("OCC FAIL");
    $finish;
  end

endmodule
