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
  logic                   queue_pop;
  logic                   queue_push;
  logic                   bypass;

  // Credits cover the queue and the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_q <= credit_q + CREDIT_BITS'(release_credit) + CREDIT_BITS'(out_move) -
                  CREDIT_BITS'(reserve);
    end
  end

  assign has_credit = credit_q != '0;

  // Load the output register whenever it is empty or its record moves
  assign out_move   = out_valid_q && out_ready;
  assign out_load   = !out_valid_q || out_ready;
  assign queue_pop  = out_load && count_q != '0;
  assign bypass     = out_load && count_q == '0 && record_valid;
  assign queue_push = record_valid && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= count_q != '0 || record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      out_data_q <= queue_q[head_q];
    end else if (bypass) begin
      out_data_q <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (queue_pop) begin
        head_q <= (head_q == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : head_q + 1'b1;
      end
      if (queue_push) begin
        tail_q <= (tail_q == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail_q + 1'b1;
      end
      count_q <= count_q + (INDEX_BITS + 1)'(queue_push) - (INDEX_BITS + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_q[tail_q] <= record;
    end
  end

  // Drop out_valid one edge ahead of the core reset
  assign out_valid = out_valid_q && rst_early_n;
  assign out_data  = out_data_q;

endmodule
