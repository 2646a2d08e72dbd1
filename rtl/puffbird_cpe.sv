// Puffbird-CPE top
module puffbird_cpe #(
  parameter int VERIFIERS = 2
) (
  // ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [10:0]  in_conn,
  input  logic [31:0]  in_seq,
  input  logic [5:0]   in_bytes,
  input  logic [47:0]  in_time,
  input  logic         in_gap,

  // egress
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready,

  // clocks and resets
  input  logic         seg_clk,
  input  logic         core_clk,
  input  logic         shift_clk,
  input  logic         seg_rst_n,
  input  logic         core_rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic         seg_clk_gated;
  logic         core_clk_gated;
  logic         seg_rst_early_n;
  logic         seg_rst_sync_n;
  logic         core_rst_early_n;
  logic         core_rst_sync_n;
  logic         fifo_wr_en;
  logic [1:0]   fifo_wr_slots;
  logic [255:0] fifo_wr_data;
  logic         fifo_wr_room;
  logic         fifo_core_active;
  logic         fifo_rd_valid;
  logic [127:0] fifo_rd_record;
  logic [1:0]   fifo_rd_bank;
  logic [7:0]   fifo_rd_set_a;
  logic [7:0]   fifo_rd_set_b;
  logic         fifo_rd_pop;
  logic         core_ready;
  logic [23:0]  scan_unused;

  // Clock controllers
  occ u_occ_seg (
    .pll_clk   (seg_clk),
    .shift_clk (shift_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (seg_clk_gated)
  );

  occ u_occ_core (
    .pll_clk   (core_clk),
    .shift_clk (shift_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clk_gated)
  );

  // Reset synchronizers
  reset_sync u_seg_reset (
    .clk         (seg_clk_gated),
    .rst_pin_n   (seg_rst_n),
    .rst_early_n (seg_rst_early_n),
    .rst_n       (seg_rst_sync_n)
  );

  reset_sync u_core_reset (
    .clk         (core_clk_gated),
    .rst_pin_n   (core_rst_n),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_sync_n)
  );

  // Segment pipeline
  segment #(
    .VERIFIERS (VERIFIERS)
  ) u_segment (
    .clk            (seg_clk_gated),
    .rst_n          (seg_rst_sync_n),
    .rst_early_n    (seg_rst_early_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_conn        (in_conn),
    .in_seq         (in_seq),
    .in_bytes       (in_bytes),
    .in_time        (in_time),
    .in_gap         (in_gap),
    .wr_en          (fifo_wr_en),
    .wr_slots       (fifo_wr_slots),
    .wr_data        (fifo_wr_data),
    .wr_room        (fifo_wr_room),
    .wr_core_active (fifo_core_active)
  );

  // Clock crossing
  record_fifo u_record_fifo (
    .scan_en        (scan_en),
    .wr_clk         (seg_clk_gated),
    .seg_rst_n      (seg_rst_sync_n),
    .wr_en          (fifo_wr_en),
    .wr_slots       (fifo_wr_slots),
    .wr_data        (fifo_wr_data),
    .wr_room        (fifo_wr_room),
    .wr_core_active (fifo_core_active),
    .rd_clk         (core_clk_gated),
    .core_rst_n     (core_rst_sync_n),
    .rd_core_ready  (core_ready),
    .rd_valid       (fifo_rd_valid),
    .rd_record      (fifo_rd_record),
    .rd_bank        (fifo_rd_bank),
    .rd_set_a       (fifo_rd_set_a),
    .rd_set_b       (fifo_rd_set_b),
    .rd_pop         (fifo_rd_pop)
  );

  // Pairing and egress
  core u_core (
    .clk         (core_clk_gated),
    .rst_n       (core_rst_sync_n),
    .rst_early_n (core_rst_early_n),
    .scan_en     (scan_en),
    .rd_valid    (fifo_rd_valid),
    .rd_record   (fifo_rd_record),
    .rd_bank     (fifo_rd_bank),
    .rd_set_a    (fifo_rd_set_a),
    .rd_set_b    (fifo_rd_set_b),
    .rd_pop      (fifo_rd_pop),
    .ready       (core_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready)
  );

  // Scan chains are stitched after synthesis
  assign scan_unused = scan_in;
  assign scan_out    = '0;

endmodule
