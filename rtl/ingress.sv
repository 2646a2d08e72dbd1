// Ingress
module ingress
  import puffbird_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 rst_early_n,

  // hub
  input  logic                                 in_valid,
  output logic                                 in_ready,
  input  logic [255:0]                         in_data,
  input  logic [10:0]                          in_conn,
  input  logic [31:0]                          in_seq,
  input  logic [5:0]                           in_bytes,
  input  logic [47:0]                          in_time,
  input  logic                                 in_gap,

  // pipeline
  input  logic                                 hold,
  input  logic                                 hunt_enable,
  output logic                                 control_write,
  output logic                                 control_value,
  input  logic                                 access_room,
  output seg_beat_t                            beat,
  output logic                                 beat_gap,
  output logic [255:0]                         beat_data,
  output logic                                 copy_valid,
  output logic [10:0]                          copy_conn,
  output logic [5:0]                           copy_bytes,

  // time base
  output logic                                 time_send,
  output logic [47:0]                          time_now
);

  logic                         stall_q;
  logic                         valid_q;
  logic [255:0]                 data_q;
  logic [10:0]                  conn_q;
  logic [31:0]                  seq_q;
  logic [5:0]                   bytes_q;
  logic [47:0]                  time_q;
  logic                         gap_q;
  logic                         range_bad;
  logic                         length_bad;
  logic                         is_stream;
  logic                         is_access;
  logic                         access_ok;
  logic [7:0]                   operation;
  logic [SEG_PIPE_REACH:1]      ahead_stream_q;
  logic [9:0]                   ahead_conn_q [1:SEG_PIPE_REACH];
  logic [SEG_PIPE_REACH:1]      same;
  logic [SEG_DISTANCE_BITS-1:0] distance;
  logic [47:0]                  time_base_q;
  logic [4:0]                   fraction_q;
  logic                         loaded_q;
  logic                         first_q;
  logic [47:0]                  lead;
  logic                         later;
  logic [5:0]                   step;
  logic                         carry;
  logic [47:0]                  time_next;
  logic [9:0]                   idle_q;

  // Ready falls with the early reset, one edge ahead of the logic. The
  // register holds the complement, so that the flop's inverting output
  // drives the port through one gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b1;
    end else begin
      stall_q <= hold;
    end
  end

  assign in_ready = !stall_q & rst_early_n;

  // Beat register, loaded every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_q  <= in_data;
    conn_q  <= in_conn;
    seq_q   <= in_seq;
    bytes_q <= in_bytes;
    time_q  <= in_time;
    gap_q   <= in_gap;
  end

  // Index and length checks
  assign range_bad  = conn_q[10] & (conn_q[9:0] != 10'd0);
  assign length_bad = (bytes_q == 6'd0) | (bytes_q > 6'd32);
  assign is_stream  = valid_q & !conn_q[10] & !length_bad;
  assign is_access  = valid_q & conn_q[10] & !range_bad & !length_bad;
  assign operation  = data_q[7:0];
  assign access_ok  = is_access & (bytes_q >= 6'd8) & access_room &
                      ((operation == 8'h01) | (operation == 8'h02));

  // Streams of the beats ahead, kept here apart from the pipeline's own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_stream_q <= '0;
    end else begin
      ahead_stream_q <= {ahead_stream_q[SEG_PIPE_REACH-1:1], is_stream};
    end
  end

  always_ff @(posedge clk) begin
    ahead_conn_q[1] <= conn_q[9:0];
    for (int stage = 2; stage <= SEG_PIPE_REACH; stage++) begin
      ahead_conn_q[stage] <= ahead_conn_q[stage-1];
    end
  end

  // A write of SEG_CONTROL, found from the beat register alone
  assign control_write = access_ok & (operation == 8'h01) & (data_q[15:8] == REG_SEG_CONTROL);
  assign control_value = data_q[32];

  // Cycles since the stream's previous beat, 0 when further back
  for (genvar stage = 1; stage <= SEG_PIPE_REACH; stage++) begin : g_same
    assign same[stage] = ahead_stream_q[stage] & (ahead_conn_q[stage] == conn_q[9:0]);
  end

  always_comb begin
    distance = '0;
    for (int stage = SEG_PIPE_REACH; stage >= 1; stage--) begin
      if (same[stage]) begin
        distance = SEG_DISTANCE_BITS'(stage);
      end
    end
  end

  // Copies of the beat register for the context, which decides its read
  // from them next to its macros
  logic        copy_valid_q;
  logic [10:0] copy_conn_q;
  logic [5:0]  copy_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid_q <= 1'b0;
    end else begin
      copy_valid_q <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    copy_conn_q  <= in_conn;
    copy_bytes_q <= in_bytes;
  end

  assign copy_valid = copy_valid_q;
  assign copy_conn  = copy_conn_q;
  assign copy_bytes = copy_bytes_q;

  // Time base: load a later capture time, else advance 0.64 ns. The first
  // beat after the reset loads its capture time whatever it is, because
  // the hub's time can hold any 48-bit value when the reset ends.
  assign lead      = time_q - time_base_q;
  assign later     = valid_q & (!loaded_q | (!lead[47] & (lead != 48'd0)));
  assign step      = {1'b0, fraction_q} + 6'd16;
  assign carry     = step >= 6'd25;
  assign time_next = later ? time_q : time_base_q + 48'(carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_base_q <= '0;
      fraction_q  <= '0;
      loaded_q    <= 1'b0;
      first_q     <= 1'b0;
    end else begin
      loaded_q    <= loaded_q | valid_q;
      first_q     <= valid_q & !loaded_q;
      time_base_q <= time_next;
      if (later) begin
        fraction_q <= '0;
      end else if (carry) begin
        fraction_q <= 5'(step - 6'd25);
      end else begin
        fraction_q <= step[4:0];
      end
    end
  end

  // Send the time once it is first loaded, and after every 1,024 idle
  // cycles from then on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
    end else if (valid_q) begin
      idle_q <= '0;
    end else begin
      idle_q <= idle_q + 10'd1;
    end
  end

  assign time_send = first_q | (loaded_q & !valid_q & (idle_q == 10'd1023));
  assign time_now  = time_base_q;

  // Stage 0 of the pipeline
  always_comb begin
    beat                  = '0;
    beat.stream           = is_stream;
    beat.access           = access_ok;
    beat.conn             = conn_q[9:0];
    beat.bytes            = bytes_q;
    beat.distance         = distance;
    beat.hunt_enable      = hunt_enable;
    beat.count_beat       = is_stream;
    beat.count_range      = valid_q & range_bad;
    beat.count_bad_beat   = valid_q & !range_bad & length_bad;
    beat.count_bad_config = is_access & !access_ok;
    if (conn_q[10]) begin
      beat.next_seq = data_q[63:32];
      beat.stamp    = {15'd0, operation == 8'h01, data_q[15:8], data_q[31:16]};
    end else begin
      beat.next_seq = seq_q;
      beat.stamp    = time_next[39:0];
    end
  end

  assign beat_gap  = gap_q;
  assign beat_data = data_q;

endmodule
