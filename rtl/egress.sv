// Output queue and register
module egress #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,

  // room for the records of operations in flight
  input  logic         reserve,
  input  logic         release_credit,
  output logic         has_credit,

  // records in pipeline order
  input  logic         record_valid,
  input  logic [255:0] record,

  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready
);

  localparam int CREDITS     = QUEUE_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int INDEX_BITS  = $clog2(QUEUE_DEPTH);

  logic [CREDIT_BITS-1:0] credit_q;
  logic [INDEX_BITS-1:0]  head_q;
  logic [INDEX_BITS-1:0]  tail_q;
  logic [INDEX_BITS:0]    count_q;
  logic [255:0]           queue_q [QUEUE_DEPTH];
  logic                   out_valid_q;
  logic [255:0]           out_data_q;
  logic                   out_move;
  logic                   out_load;
  logic [255:0]           next_out;
  logic [CREDIT_BITS-1:0] credit_base;
  logic                   queue_empty;
  logic [INDEX_BITS-1:0]  head_step;
  logic [INDEX_BITS-1:0]  tail_step;
  logic [INDEX_BITS:0]    count_if_load;
  logic [INDEX_BITS:0]    count_if_hold;
  logic [INDEX_BITS-1:0]  tail_if_load;
  logic [INDEX_BITS-1:0]  tail_if_hold;

  // Credits cover the queue and the output register. Each register below
  // takes one of two values made ahead, chosen late by out_ready.
  assign credit_base = credit_q + CREDIT_BITS'(release_credit) - CREDIT_BITS'(reserve);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_q <= out_move ? credit_base + 1'b1 : credit_base;
    end
  end

  assign has_credit = credit_q != '0;

  // Load the output register whenever it is empty or its record moves; an
  // empty queue passes the record straight to it
  assign out_move    = out_valid_q && out_ready;
  assign out_load    = !out_valid_q || out_ready;
  assign queue_empty = count_q == '0;
  assign next_out    = queue_empty ? record : queue_q[head_q];

  assign head_step     = (head_q == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : head_q + 1'b1;
  assign tail_step     = (tail_q == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail_q + 1'b1;
  assign count_if_hold = count_q + (INDEX_BITS + 1)'(record_valid);
  assign count_if_load = queue_empty ? '0 : count_q - (INDEX_BITS + 1)'(!record_valid);
  assign tail_if_hold  = record_valid ? tail_step : tail_q;
  assign tail_if_load  = record_valid && !queue_empty ? tail_step : tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      head_q      <= '0;
      tail_q      <= '0;
      count_q     <= '0;
    end else if (out_load) begin
      out_valid_q <= !queue_empty || record_valid;
      head_q      <= queue_empty ? head_q : head_step;
      tail_q      <= tail_if_load;
      count_q     <= count_if_load;
    end else begin
      tail_q  <= tail_if_hold;
      count_q <= count_if_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= next_out;
    end
  end

  // Write every record at the tail; only the pointers depend on out_ready
  always_ff @(posedge clk) begin
    if (record_valid) begin
      queue_q[tail_q] <= record;
    end
  end

  // Drop out_valid one edge ahead of the core reset
  assign out_valid = out_valid_q && rst_early_n;
  assign out_data  = out_data_q;

endmodule
