// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_early_n,
  output logic rst_n
);

  logic rst_q;

  sync u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_early_n)
  );

  always_ff @(posedge clk) begin
    rst_q <= rst_early_n;
  end

  assign rst_n = rst_q;

endmodule
