`timescale 1ns/1ps

// Scan shift through every chain of the netlist
module scan_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_COMPARED = 128;

  logic shift_clk = 0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;
  wire  in_ready;
  wire  out_valid;
  wire  [255:0] out_data;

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
    .seg_clk    (1'b0),
    .core_clk   (1'b0),
    .shift_clk  (shift_clk),
    .seg_rst_n  (1'b0),
    .core_rst_n (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  bit pattern[CHAINS][MAX_CYCLES];
  bit seen[CHAINS][MAX_CYCLES];
  longint unsigned state[CHAINS];

  // draw one xorshift64 sequence for each chain
  function automatic bit next_bit(int chain);
    longint unsigned x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    state[chain] = x;
    return x[40];
  endfunction

  // Bit t-length+1 of the pattern must be at the output after shift t. Each
  // flop inverts, so an odd chain gives it back inverted.
  function automatic bit agrees(int chain, int cycles, int length, bit inverted);
    for (int t = length - 1; t < cycles; t++)
      if (seen[chain][t] != (pattern[chain][t - length + 1] ^ inverted))
        return 0;
    return 1;
  endfunction

  initial begin
    int cycles;
    int found;
    bit inverted;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (cycles > MAX_CYCLES)
      cycles = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 64'h9E37_79B9_7F4A_7C15 * longint'(chain + 1);

    // shift, changing scan_in mid-cycle and reading scan_out after each rising edge
    $display("shifting %0d cycles of shift_clk through %0d chains, test_mode and scan_en high", cycles, CHAINS);
    for (int t = 0; t < cycles; t++) begin
      #2.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][t] = next_bit(chain);
        scan_in[chain] = pattern[chain][t];
      end
      #3.0 shift_clk = 1;
      #3.0;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][t] = scan_out[chain];
      #2.0 shift_clk = 0;
      if (t % 250 == 249)
        $display("  %0d cycles shifted", t + 1);
    end

    // find each chain's length from where its pattern comes out
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      inverted = 0;
      for (int length = 1; length <= cycles - MIN_COMPARED && found == 0; length++)
        for (int polarity = 0; polarity < 2 && found == 0; polarity++)
          if (agrees(chain, cycles, length, polarity[0])) begin
            found = length;
            inverted = polarity[0];
          end
      if (found > 0)
        $display("chain %0d length %0d %s", chain, found, inverted ? "inverted" : "direct");
      else
        $display("chain %0d length none", chain);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
