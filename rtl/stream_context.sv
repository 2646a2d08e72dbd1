// Stream context
module stream_context
  import puffbird_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         busy,

  // read at stage 0
  input  logic         read,
  input  logic [9:0]   read_conn,

  // read data at stage 1
  input  logic [9:0]   fetch_conn,
  input  logic         fetch_post,
  output seg_context_t fetch_word,

  // write stage
  input  logic         post,
  input  logic [9:0]   post_conn,
  input  seg_context_t post_word
);

  logic                    clearing_q;
  logic [7:0]              clear_address_q;
  logic [3:0]              full;
  logic [3:0][127:0]       read_word;
  logic [3:0]              match_hit;
  logic [3:0][127:0]       match_word;
  logic [1:0]              fetch_bank;

  // Clear the table after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q      <= 1'b1;
      clear_address_q <= '0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign busy = clearing_q | (|full);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    context_bank #(
      .DEPTH (DEPTH)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clearing_q),
      .clear_address (clear_address_q),
      .read          (read & (read_conn[1:0] == 2'(bank))),
      .read_address  (read_conn[9:2]),
      .read_word     (read_word[bank]),
      .match_address (fetch_conn[9:2]),
      .match_hit     (match_hit[bank]),
      .match_word    (match_word[bank]),
      .post          (post & (post_conn[1:0] == 2'(bank))),
      .post_address  (post_conn[9:2]),
      .post_word     (post_word[103:1]),
      .full          (full[bank])
    );
  end

  // Newest first: the post of this cycle, a buffered write, the macro
  assign fetch_bank = fetch_conn[1:0];

  always_comb begin
    if (fetch_post) begin
      fetch_word = post_word;
    end else if (match_hit[fetch_bank]) begin
      fetch_word = match_word[fetch_bank];
    end else begin
      fetch_word = read_word[fetch_bank];
    end
  end

endmodule
