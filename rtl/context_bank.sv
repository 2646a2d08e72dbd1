// Context bank
module context_bank #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // table clear
  input  logic         clear,
  input  logic [7:0]   clear_address,

  // read at stage 0
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_word,

  // buffered writes seen by the read at stage 1
  input  logic [7:0]   match_address,
  output logic         match_hit,
  output logic [127:0] match_word,

  // write stage
  input  logic         post,
  input  logic [7:0]   post_address,
  input  logic [103:1] post_word,
  output logic         full
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // Posted words have the history bit set and the spare bits clear, so the
  // buffer keeps bits 103:1 only
  localparam int LOW = 1;
  localparam int HIGH = 103;

  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0][7:0]       address_q;
  logic [DEPTH-1:0][HIGH:LOW]  word_q;
  logic [HIGH:LOW]             match_kept;
  logic [HIGH:LOW]             post_kept;
  logic [HIGH:LOW]             drain_kept;
  logic [DEPTH-1:0]            same;
  logic [DEPTH-1:0]            free;
  logic [DEPTH-1:0]            hit;
  logic                        coalesce;
  logic [INDEX_BITS-1:0]       post_index;
  logic [INDEX_BITS-1:0]       drain_index;
  logic                        drain;
  logic [$clog2(DEPTH+1)-1:0]  occupancy;
  logic                        ram_ce;
  logic                        ram_we;
  logic [7:0]                  ram_address;
  logic [127:0]                ram_wdata;

  // Drain one entry in a cycle without a read or clear
  always_comb begin
    drain_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (valid_q[entry]) begin
        drain_index = INDEX_BITS'(entry);
      end
    end
  end

  assign drain = !read & !clear & (|valid_q);

  // Post into the entry of the same stream, else into a free or draining one
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_same
    assign same[entry] = valid_q[entry] & (address_q[entry] == post_address);
    assign free[entry] = !valid_q[entry] | (drain & (drain_index == INDEX_BITS'(entry)));
  end

  assign coalesce = |same;

  always_comb begin
    post_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (coalesce ? same[entry] : free[entry]) begin
        post_index = INDEX_BITS'(entry);
      end
    end
  end

  always_comb begin
    valid_next = valid_q;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (post && post_index == INDEX_BITS'(entry)) begin
        valid_next[entry] = 1'b1;
      end else if (drain && drain_index == INDEX_BITS'(entry)) begin
        valid_next[entry] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (post && post_index == INDEX_BITS'(entry)) begin
        address_q[entry] <= post_address;
        word_q[entry]    <= post_kept;
      end
    end
  end

  // Keep room for the writes of the beats already accepted: ready falls a
  // cycle later, and the beat then in the beat register still reads
  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupancy = occupancy + $bits(occupancy)'(valid_next[entry]);
    end
  end

  assign full = occupancy >= $bits(occupancy)'(DEPTH - 1);

  // Forward a buffered write to the read
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_hit
    assign hit[entry] = valid_q[entry] & (address_q[entry] == match_address);
  end

  assign match_hit = |hit;

  always_comb begin
    match_kept = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      match_kept = match_kept | ({(HIGH - LOW + 1){hit[entry]}} & word_q[entry]);
    end
  end

  assign post_kept  = post_word;
  assign drain_kept = word_q[drain_index];
  assign match_word = {{(127 - HIGH){1'b0}}, match_kept, 1'b1};

  // Macro port: clear, then read, then drain
  assign ram_ce      = clear | read | drain;
  assign ram_we      = clear | drain;
  assign ram_address = clear ? clear_address : (read ? read_address : address_q[drain_index]);
  assign ram_wdata   = clear ? 128'd0 : {{(127 - HIGH){1'b0}}, drain_kept, 1'b1};

  sram_256x128 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (read_word)
  );

endmodule
