// OCC unit testbench
`timescale 1ns / 1ps

module occ_tb;

  logic pll_clk = 1'b0;
  logic shift_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic clk_out;
  int   errors;
  int   out_edges;
  int   pll_edges;
  int   shift_edges;

  occ dut (
    .pll_clk   (pll_clk),
    .shift_clk (shift_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out)
  );

  always #0.339 pll_clk = ~pll_clk;

  always @(posedge clk_out) out_edges++;
  always @(posedge pll_clk) pll_edges++;
  always @(posedge shift_clk) shift_edges++;

  // Every edge out in shift must be an edge of shift_clk
  always @(posedge clk_out) begin
    if (test_mode && scan_en && shift_clk !== 1'b1) begin
      $display("FAIL: edge out during shift without shift_clk at %0t", $time);
      errors++;
    end
  end

  task automatic shift_cycles(input int count);
    for (int index = 0; index < count; index++) begin
      #5 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
    end
  endtask

  // One capture window; returns the pulses and the PLL edges to the first one
  task automatic capture(input logic [1:0] count, output int pulses, output int first);
    int start_out;
    first = -1;
    force dut.pulse_count_q = count;
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_cycles(4);
    #3 scan_en = 1'b0;
    start_out = out_edges;
    for (int edge_index = 1; edge_index <= 60; edge_index++) begin
      @(posedge pll_clk);
      #0.05;
      if (first < 0 && out_edges != start_out) begin
        first = edge_index;
      end
    end
    pulses = out_edges - start_out;
    scan_en = 1'b1;
    #5;
    if (out_edges - start_out != pulses) begin
      $display("FAIL: edge after the capture window");
      errors++;
    end
    shift_cycles(3);
    release dut.pulse_count_q;
  endtask

  initial begin
    int pulses;
    int first;
    int start;

    #0.1;
    $display("occ: func passes every PLL edge");
    #10;
    start = out_edges;
    pll_edges = 0;
    #100;
    if (out_edges - start != pll_edges) begin
      $display("FAIL: %0d edges out for %0d PLL edges", out_edges - start, pll_edges);
      errors++;
    end

    $display("occ: shift passes shift_clk only");
    test_mode = 1'b1;
    scan_en = 1'b1;
    #10;
    start = out_edges;
    shift_edges = 0;
    shift_cycles(20);
    if (out_edges - start != shift_edges) begin
      $display("FAIL: %0d edges out for %0d shift edges", out_edges - start, shift_edges);
      errors++;
    end

    // The first pulse is the 19th PLL edge after scan_en falls: two
    // synchronizer edges, 16 edges of wait, then the pulse
    for (int count = 0; count < 4; count++) begin
      int want;
      want = count == 2 ? 2 : 1;
      capture(2'(count), pulses, first);
      $display("occ: count %0d gives %0d pulses, first at PLL edge %0d", count, pulses, first);
      if (pulses != want) begin
        $display("FAIL: %0d pulses for count %0d", pulses, count);
        errors++;
      end
      if (first != 19) begin
        $display("FAIL: first pulse at PLL edge %0d", first);
        errors++;
      end
    end

    $display("occ: back to func");
    scan_en = 1'b0;
    test_mode = 1'b0;
    #10;
    start = out_edges;
    pll_edges = 0;
    #50;
    if (out_edges - start != pll_edges) begin
      $display("FAIL: %0d edges out for %0d PLL edges", out_edges - start, pll_edges);
      errors++;
    end

    $display("occ: %0d errors", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
