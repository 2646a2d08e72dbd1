// Register file 64 x 64, one write and one read port, each clocked only in
// cycles that use it
module regfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        test_enable,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // The macro draws its clock energy on every edge of either port, whatever
  // the enables, so each port's clock opens only with its enable. In shift
  // the test enable opens both.
  clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (we),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (re),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
