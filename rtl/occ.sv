// On-chip clock controller
module occ (
  input  logic pll_clk,
  input  logic shift_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  localparam int WAIT_CYCLES = 16;

  logic       scan_en_sync;
  logic [4:0] phase_q;
  logic       pulse_enable_q;
  logic       gate_enable;
  logic       gated_clk;
  logic [1:0] pulse_count_q;
  logic       two_pulses;

  // Synchronize scan enable to the PLL clock
  sync u_scan_en_sync (
    .clk (pll_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // Two pulses only for a count of 2. Every other count gives one pulse, so a
  // chain filled with all zeros or all ones still captures with a single pulse.
  assign two_pulses = pulse_count_q[1] & ~pulse_count_q[0];

  // Count PLL cycles from the fall of scan enable, saturating
  always_ff @(posedge pll_clk) begin
    if (scan_en_sync || !test_mode) begin
      phase_q        <= '0;
      pulse_enable_q <= 1'b0;
    end else begin
      if (phase_q != '1) begin
        phase_q <= phase_q + 5'd1;
      end
      pulse_enable_q <= (phase_q == 5'(WAIT_CYCLES - 1)) ||
                        (phase_q == 5'(WAIT_CYCLES) && two_pulses);
    end
  end

  // The gate's test enable is tied low: scan_en on that pin would pass PLL
  // edges during shift and after the capture window.
  assign gate_enable = !test_mode || pulse_enable_q;

  clock_gate u_gate (
    .clk         (pll_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // The select changes only while both inputs are low: shift_clk is held low
  // around the scan_en edges, and the gate stays closed from the end of the
  // capture window until 16 cycles after scan_en falls.
  clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (shift_clk),
    .select  (test_mode && scan_en),
    .clk_out (clk_out)
  );

  // Pulse count, loaded only through the scan chain
  always_ff @(posedge clk_out) begin
    pulse_count_q <= pulse_count_q;
  end

endmodule
