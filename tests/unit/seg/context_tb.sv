// Stream context testbench
`timescale 1ns/1ps

module context_tb;
  import puffbird_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         busy;
  logic          read = 1'b0;
  logic [9:0]    read_conn = '0;
  logic [9:0]    fetch_conn = '0;
  logic          fetch_post = 1'b0;
  seg_context_t  fetch_word;
  seg_fragment_t stored_fragment;
  logic          post = 1'b0;
  logic [9:0]    post_conn = '0;
  seg_context_t  post_word = '0;

  always #0.32 clk = ~clk;

  stream_context dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .busy            (busy),
    .read            (read),
    .read_conn       (read_conn),
    .fetch_conn      (fetch_conn),
    .fetch_post      (fetch_post),
    .fetch_word      (fetch_word),
    .stored_fragment (stored_fragment),
    .post            (post),
    .post_conn       (post_conn),
    .post_word       (post_word)
  );

  seg_context_t table_ref [1024];
  int           errors = 0;
  int           reads = 0;
  int           stalls = 0;
  bit           pending_read = 1'b0;
  logic [9:0]   pending_conn;
  bit           pending_forward = 1'b0;
  bit [1:2]     busy_before = '0;

  // Each cycle: check last cycle's read, then issue a read and a post
  task automatic step(input int read_percent, input int bank_mask, input bit same_bank);
    logic [9:0] conn;
    seg_context_t word;
    @(negedge clk);
    fetch_conn = pending_read ? pending_conn : 10'd0;
    fetch_post = 1'b0;
    #0.05;
    if (pending_read) begin
      if (fetch_word != table_ref[pending_conn] || stored_fragment != table_ref[pending_conn].fragment) begin
        if (errors < 5) begin
          $display("ERROR: read of stream %0d gives %h, expected %h", pending_conn, fetch_word,
                   table_ref[pending_conn]);
        end
        errors++;
      end
      reads++;
    end

    // Read only with a beat that was accepted while in_ready was high, as
    // the ingress does: two cycles after busy
    read = !busy_before[2] && int'($urandom % 100) < read_percent;
    conn = 10'($urandom);
    if (same_bank) begin
      conn[1:0] = 2'd0;
    end
    read_conn = conn;

    // Post a stream other than the one fetched now
    post = int'($urandom % 100) < 70;
    post_conn = 10'($urandom);
    if (same_bank) begin
      post_conn[1:0] = 2'd0;
    end
    if (pending_read && post_conn == pending_conn) begin
      post_conn = post_conn ^ 10'd4;
    end
    // Posted words always have history and no spare bits
    word = seg_context_t'({$urandom, $urandom, $urandom, $urandom});
    word.spare = '0;
    word.history = 1'b1;
    post_word = word;
    pending_read = read;
    pending_conn = conn;
    #0.05;
    if (busy) begin
      stalls++;
    end
    busy_before = {busy, busy_before[1]};
    @(posedge clk);
    if (post) begin
      table_ref[post_conn] = word;
    end
  endtask

  initial begin
    int cycles;
    for (int conn = 0; conn < 1024; conn++) begin
      table_ref[conn] = '0;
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
      step(60, 0, 1'b0);
    end
    $display("random reads and posts: %0d reads checked, busy %0d cycles", reads, stalls);
    for (int index = 0; index < 4000; index++) begin
      step(100, 0, 1'b1);
    end
    $display("reads and posts in one bank every cycle: %0d reads checked, busy %0d cycles", reads, stalls);
    if (stalls == 0) begin
      $display("ERROR: the write buffer never filled");
      errors++;
    end

    // A post of this cycle goes straight to the fetch
    @(negedge clk);
    read = 1'b0;
    post = 1'b1;
    post_conn = 10'd77;
    fetch_conn = 10'd77;
    fetch_post = 1'b1;
    post_word = seg_context_t'({4{32'hA5A5_0077}});
    post_word.spare = '0;
    #0.1;
    if (fetch_word != post_word) begin
      $display("ERROR: the post of this cycle is not forwarded");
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
    if (rst_n && dut.post && !dut.coalesce && (&dut.valid_q) && !(dut.drain && dut.drain_index == dut.post_index)) begin
      $display("ERROR: write buffer overflows");
      errors++;
    end
  end

endmodule
