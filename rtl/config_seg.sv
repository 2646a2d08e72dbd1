// Segment registers
module config_seg
  import puffbird_pkg::*;
#(
  parameter int VERIFIERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // control write at stage 0
  input  logic         control_write,
  input  logic         control_value,
  output logic         hunt_enable,

  // access at the track stage, answered at the write stage
  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [15:0]  access_tag,
  input  logic [31:0]  access_value,
  input  logic         access_hunt_enable,

  // write stage
  input  logic         count_beat,
  input  logic         count_range,
  input  logic         count_bad_beat,
  input  logic         count_bad_config,
  input  logic         count_gap,
  input  logic         count_found,
  input  logic         count_lost,
  input  logic         count_pool_empty,
  input  logic [1:0]   count_digest,
  input  logic [1:0]   count_parity,
  input  logic [1:0]   count_unchecked,
  input  logic [1:0]   count_fifo_drop,
  output logic         answer_valid,
  output seg_answer_t  answer
);

  typedef enum int {
    BEATS,
    CONN_RANGE,
    BAD_BEAT,
    GAPS,
    SYNC_FOUND,
    SYNC_LOST,
    DIGEST_ERR,
    POOL_EMPTY,
    PARITY,
    FIFO_DROP,
    BAD_CONFIG,
    UNCHECKED,
    COUNTERS
  } counter_t;

  logic                          hunt_enable_q;
  logic [COUNTERS-1:0][31:0]     counter_q;
  logic [COUNTERS-1:0][1:0]      increment;
  logic [31:0]                   read_value;
  seg_answer_t                   answer_next;

  // A control write applies from the next beat on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt_enable_q <= 1'b1;
    end else if (control_write) begin
      hunt_enable_q <= control_value;
    end
  end

  assign hunt_enable = hunt_enable_q;

  // Counters, in step with the beats that leave the pipeline
  always_comb begin
    increment             = '0;
    increment[BEATS]      = 2'(count_beat);
    increment[CONN_RANGE] = 2'(count_range);
    increment[BAD_BEAT]   = 2'(count_bad_beat);
    increment[GAPS]       = 2'(count_gap);
    increment[SYNC_FOUND] = 2'(count_found);
    increment[SYNC_LOST]  = 2'(count_lost);
    increment[DIGEST_ERR] = count_digest;
    increment[POOL_EMPTY] = 2'(count_pool_empty);
    increment[PARITY]     = count_parity;
    increment[FIFO_DROP]  = count_fifo_drop;
    increment[BAD_CONFIG] = 2'(count_bad_config);
    increment[UNCHECKED]  = count_unchecked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_q[index] <= counter_q[index] + 32'(increment[index]);
      end
    end
  end

  // Read one stage early; the beat at the write stage adds its own counts,
  // so the value holds every beat ahead of the access.
  always_comb begin
    read_value = '0;
    if (access_address == REG_ID) begin
      read_value = SEG_ID_VALUE;
    end else if (access_address == REG_PARAMS) begin
      read_value = 32'(VERIFIERS);
    end else if (access_address == REG_SEG_CONTROL) begin
      read_value = {31'd0, access_hunt_enable};
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (access_address == REG_BEATS + 8'(index)) begin
          read_value = counter_q[index] + 32'(increment[index]);
        end
      end
    end
  end

  // Answer, made a record by the splitter
  always_comb begin
    answer_next         = '0;
    answer_next.tag     = access_tag;
    answer_next.address = access_address;
    if (access_address[7]) begin
      answer_next.kind      = RECORD_CONFIG;
      answer_next.operation = access_write ? 2'd1 : 2'd2;
    end else if (access_write) begin
      answer_next.kind = RECORD_ACK;
    end else begin
      answer_next.kind = RECORD_READBACK;
    end
    answer_next.value = (access_address[7] || access_write) ? access_value : read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= access;
    end
  end

  always_ff @(posedge clk) begin
    answer <= answer_next;
  end

endmodule
