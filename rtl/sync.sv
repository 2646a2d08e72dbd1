// Two-flop synchronizer
module sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Chain two inverting flops, so q has the polarity of d
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    logic first_n;

    DFFHQNx1_ASAP7_75t_R u_sync_stage1 (
      .CLK (clk),
      .D   (d[i]),
      .QN  (first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_sync_stage2 (
      .CLK (clk),
      .D   (first_n),
      .QN  (q[i])
    );
  end

endmodule
