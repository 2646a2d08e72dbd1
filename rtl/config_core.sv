// Core registers and counters
module config_core
  import puffbird_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pairing outcomes
  input  logic        count_joined,
  input  logic        count_timeout,
  input  logic        count_unmatched,
  input  logic        count_overflow,
  input  logic        count_replaced,
  input  logic        count_capsule,

  // time of the record in the issue stage, and of each record decided
  input  logic [39:0] issue_time,
  input  logic        issue_record,
  input  logic        time_valid,
  input  logic        time_full,
  input  logic        time_load,
  input  logic [47:0] time_value,

  // register access, and the address of the record in the read stage
  input  logic [7:0]  probe_address,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_value,

  output logic [47:0] core_time,
  output logic [47:0] time_now,
  output logic [38:0] age_limit,
  output logic        limit_write
);

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];
  logic [39:0]         probe_time_n_q;
  logic [39:0]         probe_time;
  logic [47:0]         core_time_q;
  logic [47:0]         core_time_next;
  logic [1:0]          behind_old;
  logic [1:0]          behind_new;
  logic                ahead_old_q;
  logic                ahead_new_q;
  logic                carry_old_q;
  logic                carry_new_q;
  logic                moved_q;
  logic                short_ahead;
  logic                short_carry;
  logic                full_ahead;
  logic                moves;
  logic [47:0]         short_next;
  logic                write_low;
  logic                write_high;
  logic                limit_low_clk;
  logic [31:0]         age_limit_low_q;
  logic [6:0]          age_limit_high_q;
  logic                limit_write_q;

  // Counters, in the order of their addresses
  assign events = {count_capsule, count_replaced, count_overflow, count_unmatched, count_timeout,
                   count_joined};

  // The upper half counts on a flag, kept with the count, that the lower
  // half is about to wrap
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic        counter_clk;
    logic [31:0] count_q;
    logic        low_full_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (events[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q    <= '0;
        low_full_q <= 1'b0;
      end else begin
        count_q[15:0]  <= count_q[15:0] + 16'd1;
        count_q[31:16] <= count_q[31:16] + 16'(low_full_q);
        low_full_q     <= count_q[15:0] == 16'hFFFE;
      end
    end

    assign counter[index] = count_q;
  end

  // Move the core time forward only, except that a time record marked as a
  // load sets it outright. A 40-bit time that is ahead but lower than the
  // low bits has wrapped, which carries into the upper 8 bits.
  //
  // The 40-bit comparison is made a cycle early for the record in the read
  // stage, against the time register and against the time of the record
  // being decided, and picked once it is known whether that one moved it.
  // It starts from a local copy of the record's time, which changes only
  // with a new record in the issue stage and is held inverted for the
  // inverting outputs of the issue stage's flops.
  always_ff @(posedge clk) begin
    if (issue_record) begin
      probe_time_n_q <= ~issue_time;
    end
  end

  assign probe_time = ~probe_time_n_q;
  assign behind_old = 2'(({1'b0, probe_time} - {1'b0, core_time_q[39:0]}) >> 39);
  assign behind_new = 2'(({1'b0, probe_time} - {1'b0, time_value[39:0]}) >> 39);

  always_ff @(posedge clk) begin
    ahead_old_q <= !behind_old[0] && probe_time != core_time_q[39:0];
    ahead_new_q <= !behind_new[0] && probe_time != time_value[39:0];
    carry_old_q <= behind_old[1];
    carry_new_q <= behind_new[1];
  end

  assign short_ahead = moved_q ? ahead_new_q : ahead_old_q;
  assign short_carry = moved_q ? carry_new_q : carry_old_q;
  assign short_next  = {core_time_q[47:40] + 8'(short_carry), time_value[39:0]};

  assign full_ahead = !1'((time_value - core_time_q) >> 47) && time_value != core_time_q;
  assign moves      = time_valid && (time_full ? time_load || full_ahead : short_ahead);

  always_comb begin
    core_time_next = core_time_q;
    if (moves) begin
      core_time_next = time_full ? time_value : short_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_time_q <= '0;
      moved_q     <= 1'b0;
    end else begin
      core_time_q <= core_time_next;
      moved_q     <= moves;
    end
  end

  // Time of a record that is not a time record, after its own update
  assign time_now = time_valid && !time_full && short_ahead ? short_next : core_time_q;

  // Age limit
  assign write_low  = access_valid && access_write && access_address == REG_AGE_LIMIT_LO;
  assign write_high = access_valid && access_write && access_address == REG_AGE_LIMIT_HI;

  clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (write_low || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (limit_low_clk)
  );

  always_ff @(posedge limit_low_clk) begin
    if (!rst_n) begin
      age_limit_low_q <= AGE_LIMIT_RESET[31:0];
    end else begin
      age_limit_low_q <= access_data;
    end
  end

  // A loading time record is passed to the aging sweep as a limit change.
  // The load can move the core time back, and the sweep takes its range off
  // a core time one or two cycles old, which is safe only while the time
  // moves forward.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit_high_q <= AGE_LIMIT_RESET[38:32];
      limit_write_q    <= 1'b0;
    end else begin
      limit_write_q <= write_low || write_high || (time_valid && time_load);
      if (write_high) begin
        age_limit_high_q <= access_data[6:0];
      end
    end
  end

  // Read in the cycle of the access. The counters hold every outcome
  // before it, and the core time includes the access record's own time.
  // The address is decoded a cycle ahead.
  localparam int READABLE = 10;

  logic [READABLE-1:0] select_q;
  logic [31:0]         readable [READABLE];

  always_ff @(posedge clk) begin
    select_q <= {probe_address == REG_CORE_TIME_HI, probe_address == REG_CORE_TIME_LO,
                 probe_address == REG_CAPSULES, probe_address == REG_REPLACED,
                 probe_address == REG_OVERFLOWS, probe_address == REG_UNMATCHED,
                 probe_address == REG_TIMEOUTS, probe_address == REG_JOINED,
                 probe_address == REG_AGE_LIMIT_HI, probe_address == REG_AGE_LIMIT_LO};
  end

  assign readable = '{age_limit_low_q, {25'd0, age_limit_high_q}, counter[0], counter[1],
                      counter[2], counter[3], counter[4], counter[5], time_now[31:0],
                      {16'd0, time_now[47:32]}};

  always_comb begin
    read_value = '0;
    for (int index = 0; index < READABLE; index++) begin
      read_value = read_value | ({32{select_q[index]}} & readable[index]);
    end
  end

  assign core_time   = core_time_q;
  assign age_limit   = {age_limit_high_q, age_limit_low_q};
  assign limit_write = limit_write_q;

`ifndef SYNTHESIS
  // The probe time loads only with a record, and is checked where it is
  // read against the value that a load in every cycle would give

  // time of the record taken, read a cycle before its time is
  probe_time_current: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    time_valid |-> $past(probe_time) === $past(issue_time, 2));
`endif

endmodule
