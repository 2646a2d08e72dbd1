// Aging sweep
module aging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,

  // core time and limit
  input  logic [39:0] core_time,
  input  logic [38:0] age_limit,
  input  logic        limit_write,

  // sweep steps into the pairing pipeline
  output logic        request,
  output logic [10:0] next_position,
  output logic        next_pick,
  input  logic        grant,
  input  logic        rewind,
  input  logic [10:0] rewind_position,
  input  logic        rewind_pick,
  output logic        suppress,

  // expiry of the two ways of a step, read in one cycle and known in the next
  input  logic [79:0] way_time,
  output logic [1:0]  way_expired
);

  localparam int CHUNKS = 5;

  logic [10:0] sweep_q;
  logic        pick_q;
  logic        rewind_q;
  logic [10:0] rewind_position_q;
  logic        rewind_pick_q;
  logic [10:0] sweep_next;
  logic        pick_next;
  logic [39:0] low_q;
  logic [39:0] high_q;
  logic        wrap_q;
  logic        empty_q;
  logic        stopped_q;
  logic        settle_q;
  logic        wrap_read_q;
  logic        empty_read_q;

  // Go back a cycle after a step asks for it; a step granted meanwhile is
  // only repeated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind_q <= 1'b0;
    end else begin
      rewind_q <= rewind;
    end
  end

  always_ff @(posedge clk) begin
    rewind_position_q <= rewind_position;
    rewind_pick_q     <= rewind_pick;
  end

  // Step through bank then set, so neighbouring steps use other banks
  always_comb begin
    sweep_next = sweep_q;
    pick_next  = pick_q;
    if (rewind_q) begin
      sweep_next = rewind_position_q;
      pick_next  = rewind_pick_q;
    end else if (grant) begin
      sweep_next = sweep_q + 11'd1;
      pick_next  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= '0;
      pick_q  <= 1'b0;
    end else begin
      sweep_q <= sweep_next;
      pick_q  <= pick_next;
    end
  end

  assign request       = ready && !stopped_q;
  assign next_position = sweep_next;
  assign next_pick     = pick_next;

  // An entry expires when its age exceeds the limit, its age being the core
  // time minus its time as a signed 40-bit number. Its time then lies in
  // the range from 2^39 - 1 ns before the core time up to the limit plus
  // 1 ns before it, which wraps when the core time lies between the limit
  // and 2^39 - 1. The range is taken off a core time one or two cycles old,
  // which can only delay a retirement.
  always_ff @(posedge clk) begin
    low_q   <= core_time + 40'h80_0000_0001;
    high_q  <= core_time + {1'b1, ~age_limit};
    wrap_q  <= core_time > {1'b0, age_limit} && core_time < 40'h7F_FFFF_FFFF;
    empty_q <= age_limit == '1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped_q <= 1'b0;
    end else begin
      stopped_q <= age_limit == '0;
    end
  end

  // A new limit reaches the range two cycles after it is written, so no
  // step retires until then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 1'b0;
    end else begin
      settle_q <= limit_write;
    end
  end

  assign suppress = limit_write || settle_q || stopped_q;

  // Compare each time with both ends in 8-bit chunks in the read cycle;
  // the chunks are joined in the next one
  always_ff @(posedge clk) begin
    wrap_read_q  <= wrap_q;
    empty_read_q <= empty_q;
  end

  for (genvar way = 0; way < 2; way++) begin : gen_expiry
    logic [39:0]       entry_time;
    logic [CHUNKS-1:0] above_low_q;
    logic [CHUNKS-1:0] at_low_q;
    logic [CHUNKS-1:0] above_high_q;
    logic [CHUNKS-1:0] at_high_q;
    logic              from_low;
    logic              to_high;

    assign entry_time = way_time[40*way +: 40];

    always_ff @(posedge clk) begin
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        above_low_q[chunk]  <= entry_time[8*chunk +: 8] > low_q[8*chunk +: 8];
        at_low_q[chunk]     <= entry_time[8*chunk +: 8] == low_q[8*chunk +: 8];
        above_high_q[chunk] <= entry_time[8*chunk +: 8] > high_q[8*chunk +: 8];
        at_high_q[chunk]    <= entry_time[8*chunk +: 8] == high_q[8*chunk +: 8];
      end
    end

    // From the top chunk down: the first chunk that differs decides
    always_comb begin
      logic above;
      logic equal;
      above    = 1'b0;
      equal    = 1'b1;
      for (int chunk = CHUNKS - 1; chunk >= 0; chunk--) begin
        above = above || (equal && above_low_q[chunk]);
        equal = equal && at_low_q[chunk];
      end
      from_low = above || equal;
      above    = 1'b0;
      equal    = 1'b1;
      for (int chunk = CHUNKS - 1; chunk >= 0; chunk--) begin
        above = above || (equal && above_high_q[chunk]);
        equal = equal && at_high_q[chunk];
      end
      to_high = !above;
    end

    assign way_expired[way] = !empty_read_q &&
                              (wrap_read_q ? from_low || to_high : from_low && to_high);
  end

endmodule
