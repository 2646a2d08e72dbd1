// Stream context testbench
`timescale 1ns/1ps

module context_tb;
  import puffbird_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         busy;
  logic          beat_valid = 1'b0;
  logic [10:0]   beat_conn = '0;
  logic [5:0]    beat_bytes = 6'd32;
  bit            read_stream;
  logic [9:0]    read_conn;
  logic [31:0]   fetch_seq = '0;
  seg_context_t  fetch_word;
  logic          fetch_match;
  logic          post = 1'b0;
  logic [9:0]    post_conn = '0;
  seg_context_t  post_word = '0;

  always #0.32 clk = ~clk;

  stream_context dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .busy        (busy),
    .beat_valid  (beat_valid),
    .beat_conn   (beat_conn),
    .beat_bytes  (beat_bytes),
    .fetch_seq   (fetch_seq),
    .fetch_word  (fetch_word),
    .fetch_match (fetch_match),
    .post        (post),
    .post_conn   (post_conn),
    .post_word   (post_word)
  );

  seg_context_t table_ref [1024];
  int           errors = 0;
  int           reads = 0;
  int           newest = 0;
  int           fetch_hits = 0;
  int           stalls = 0;
  bit [1:3]     pending_read = '0;
  logic [9:0]   pending_conn [1:3];
  bit [1:2]     busy_before = '0;
  int           posted_at [1024];
  int           cycle = 0;
  bit           ahead_stream [1:SEG_PIPE_REACH];
  logic [9:0]   ahead_conn [1:SEG_PIPE_REACH];

  // Pick a stream: from all, from bank 0 alone, or from 30 streams
  function automatic logic [9:0] pick(input int mode);
    logic [9:0] conn;
    conn = 10'($urandom);
    if (mode == 1) begin
      conn[1:0] = 2'd0;
    end else if (mode == 2) begin
      conn = 10'($urandom % 30);
    end
    return conn;
  endfunction

  // Each cycle: check the fetch of the beat offered three cycles back, give
  // the sequence number of the one offered two cycles back, then offer a
  // stream beat, which reads unless its stream is in flight, and a post
  task automatic step(input int read_percent, input int mode);
    logic [9:0] conn;
    seg_context_t word;
    bit match_wanted;
    bit read;
    @(negedge clk);
    if (pending_read[3]) begin
      conn = pending_conn[3];
      match_wanted = fetch_seq == table_ref[conn].expected;
      #0.05;
      if (fetch_word != table_ref[conn] || fetch_match != match_wanted) begin
        if (errors < 5) begin
          $display("ERROR: fetch of stream %0d gives %h match %b, expected %h match %b", conn, fetch_word,
                   fetch_match, table_ref[conn], match_wanted);
        end
        errors++;
      end
      reads++;
      if (cycle - posted_at[conn] <= 3) begin
        newest++;
      end
      if (match_wanted) begin
        fetch_hits++;
      end
    end

    // Half the numbers follow the stream's newest word as it stands now
    conn = pending_conn[2];
    fetch_seq = ($urandom % 2) ? table_ref[conn].expected : 32'($urandom);

    // A few beats are configuration beats or have a bad length, which
    // neither read nor count as stream beats
    beat_valid = !busy_before[2] && int'($urandom % 100) < read_percent;
    read_conn = pick(mode);
    beat_conn = {1'b0, read_conn};
    beat_bytes = 6'(1 + $urandom % 32);
    case ($urandom % 40)
      0: beat_conn = 11'd1024;
      1: beat_bytes = 6'd0;
      2: beat_bytes = 6'd33 + 6'($urandom % 31);
      default: ;
    endcase
    read_stream = beat_valid && !beat_conn[10] && beat_bytes != 6'd0 && beat_bytes <= 6'd32;
    read = read_stream;
    for (int stage = 1; stage <= SEG_PIPE_REACH; stage++) begin
      if (ahead_stream[stage] && ahead_conn[stage] == read_conn) begin
        read = 1'b0;
      end
    end
    for (int stage = SEG_PIPE_REACH; stage > 1; stage--) begin
      ahead_stream[stage] = ahead_stream[stage-1];
      ahead_conn[stage]   = ahead_conn[stage-1];
    end
    ahead_stream[1] = read_stream;
    ahead_conn[1]   = read_conn;

    post = int'($urandom % 100) < 70;
    post_conn = pick(mode);
    // Posted words always have history and no spare bits
    word = seg_context_t'({$urandom, $urandom, $urandom, $urandom});
    word.spare = '0;
    word.history = 1'b1;
    post_word = word;
    pending_read = {read, pending_read[1:2]};
    pending_conn[3] = pending_conn[2];
    pending_conn[2] = pending_conn[1];
    pending_conn[1] = read_conn;
    #0.05;
    if (busy) begin
      stalls++;
    end
    busy_before = {busy, busy_before[1]};
    @(posedge clk);
    cycle++;
    if (post) begin
      table_ref[post_conn] = word;
      posted_at[post_conn] = cycle;
    end
  endtask

  initial begin
    int cycles;
    for (int conn = 0; conn < 1024; conn++) begin
      table_ref[conn] = '0;
      posted_at[conn] = -10;
    end
    for (int stage = 1; stage <= SEG_PIPE_REACH; stage++) begin
      ahead_stream[stage] = 1'b0;
      ahead_conn[stage]   = '0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    cycles = 0;
    @(posedge clk);
    while (busy) begin
      @(posedge clk);
      cycles++;
    end
    $display("table cleared in %0d cycles", cycles + 1);
    if (cycles + 1 != 256) begin
      $display("ERROR: clear took %0d cycles", cycles + 1);
      errors++;
    end

    for (int index = 0; index < 4000; index++) begin
      step(60, 0);
    end
    $display("random reads and posts: %0d reads checked, busy %0d cycles", reads, stalls);
    for (int index = 0; index < 4000; index++) begin
      step(100, 1);
    end
    $display("reads and posts in one bank every cycle: %0d reads checked, busy %0d cycles", reads, stalls);
    if (stalls == 0) begin
      $display("ERROR: the write buffer never filled");
      errors++;
    end
    for (int index = 0; index < 4000; index++) begin
      step(60, 2);
    end
    $display("30 streams: %0d reads checked, %0d of them posted up to three cycles before", reads, newest);
    if (fetch_hits == 0 || fetch_hits == reads) begin
      $display("ERROR: the sequence numbers all matched or all missed (%0d of %0d)", fetch_hits, reads);
      errors++;
    end
    if (newest == 0) begin
      $display("ERROR: no fetch found a post still in flight");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS context_tb: %0d reads checked", reads);
    end else begin
      $display("FAIL context_tb: %0d errors", errors);
    end
    $finish;
  end

  // Buffer overflow
  always @(posedge clk) begin
    if (rst_n && dut.post_valid_q && !dut.coalesce && (&dut.valid_q) &&
        !(dut.drain && dut.drain_entry == dut.post_index)) begin
      if (errors < 5) begin
        $display("ERROR: write buffer overflows at cycle %0d", cycle);
      end
      errors++;
    end
  end

endmodule
