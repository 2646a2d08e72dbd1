// Core registers and counters
module config_core
  import puffbird_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pairing outcomes
  input  logic        count_joined,
  input  logic        count_timeout,
  input  logic        count_unmatched,
  input  logic        count_overflow,
  input  logic        count_replaced,
  input  logic        count_capsule,

  // time of each record read
  input  logic        time_valid,
  input  logic        time_full,
  input  logic [47:0] time_value,

  // register access
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_value,

  output logic [47:0] core_time,
  output logic [38:0] age_limit,
  output logic        limit_write
);

  logic [5:0]  events_q;
  logic [31:0] joined_q;
  logic [31:0] timeouts_q;
  logic [31:0] unmatched_q;
  logic [31:0] overflows_q;
  logic [31:0] replaced_q;
  logic [31:0] capsules_q;
  logic [47:0] core_time_q;
  logic [47:0] core_time_next;
  logic [38:0] age_limit_q;
  logic        limit_write_q;
  logic [7:0]  read_address_q;
  logic [1:0]  short_sign;
  logic        full_sign;

  // Counters, one cycle behind the outcomes; a read comes one cycle after
  // its access, so it still sees every outcome before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= {count_joined, count_timeout, count_unmatched, count_overflow, count_replaced,
                   count_capsule};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joined_q    <= '0;
      timeouts_q  <= '0;
      unmatched_q <= '0;
      overflows_q <= '0;
      replaced_q  <= '0;
      capsules_q  <= '0;
    end else begin
      joined_q    <= joined_q + 32'(events_q[5]);
      timeouts_q  <= timeouts_q + 32'(events_q[4]);
      unmatched_q <= unmatched_q + 32'(events_q[3]);
      overflows_q <= overflows_q + 32'(events_q[2]);
      replaced_q  <= replaced_q + 32'(events_q[1]);
      capsules_q  <= capsules_q + 32'(events_q[0]);
    end
  end

  // Move the core time forward only. A 40-bit time that is ahead but lower
  // than the low bits has wrapped, which carries into the upper 8 bits.
  assign short_sign = 2'(({1'b0, time_value[39:0]} - {1'b0, core_time_q[39:0]}) >> 39);
  assign full_sign  = 1'((time_value - core_time_q) >> 47);

  always_comb begin
    core_time_next = core_time_q;
    if (time_valid) begin
      if (time_full) begin
        if (!full_sign && time_value != core_time_q) begin
          core_time_next = time_value;
        end
      end else if (!short_sign[0] && time_value[39:0] != core_time_q[39:0]) begin
        core_time_next = {core_time_q[47:40] + 8'(short_sign[1]), time_value[39:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_time_q <= '0;
    end else begin
      core_time_q <= core_time_next;
    end
  end

  // Age limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_limit_q   <= AGE_LIMIT_RESET;
      limit_write_q <= 1'b0;
    end else begin
      limit_write_q <= 1'b0;
      if (access_valid && access_write) begin
        if (access_address == REG_AGE_LIMIT_LO) begin
          age_limit_q[31:0] <= access_data;
          limit_write_q     <= 1'b1;
        end
        if (access_address == REG_AGE_LIMIT_HI) begin
          age_limit_q[38:32] <= access_data[6:0];
          limit_write_q      <= 1'b1;
        end
      end
    end
  end

  // Read one cycle after the access, with the time of the access itself
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_address_q <= access_address;
    end
  end

  always_comb begin
    case (read_address_q)
      REG_AGE_LIMIT_LO: read_value = age_limit_q[31:0];
      REG_AGE_LIMIT_HI: read_value = {25'd0, age_limit_q[38:32]};
      REG_JOINED:       read_value = joined_q;
      REG_TIMEOUTS:     read_value = timeouts_q;
      REG_UNMATCHED:    read_value = unmatched_q;
      REG_OVERFLOWS:    read_value = overflows_q;
      REG_REPLACED:     read_value = replaced_q;
      REG_CAPSULES:     read_value = capsules_q;
      REG_CORE_TIME_LO: read_value = core_time_q[31:0];
      REG_CORE_TIME_HI: read_value = {16'd0, core_time_q[47:32]};
      default:          read_value = '0;
    endcase
  end

  assign core_time   = core_time_q;
  assign age_limit   = age_limit_q;
  assign limit_write = limit_write_q;

endmodule
