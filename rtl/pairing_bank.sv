// Pairing bank
module pairing_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // table clear
  input  logic         clear,
  input  logic [7:0]   clear_set,

  // read decided in this cycle and issued in the next, and what it is for
  input  logic [7:0]   issue_set,
  input  logic         read_en,
  input  logic [14:0]  read_key,
  input  logic         read_lookup,
  input  logic         read_times,
  input  logic         read_entry,
  input  logic         read_pick,

  // update of the previous decide stage, written or buffered in this cycle
  input  logic         update_here,
  input  logic [7:0]   update_set,
  input  logic         update_way,
  input  logic [122:0] update_entry,

  // results of the probe, from registers, in the decide stage
  output logic [1:0]   result_valid,
  output logic [1:0]   result_match,
  output logic [121:0] result_entry
);

  localparam int PAYLOAD_BITS = 96;

  logic                    buffer_valid_q;
  logic                    buffer_full_q;
  logic [7:0]              buffer_set_q;
  logic                    buffer_way_q;
  logic [122:0]            buffer_entry_q;
  logic                    push;
  logic                    buffer_clk;
  logic                    buffer_next;
  logic                    write_now;
  logic                    write_update;
  logic                    write_way;
  logic [7:0]              write_set;
  logic [122:0]            write_entry;
  logic [7:0]              read_set_q;
  logic                    read_q;
  logic [7:0]              probe_set_q;
  logic [14:0]             probe_key_q;
  logic                    lookup_q;
  logic                    times_q;
  logic                    entry_q;
  logic                    pick_q;
  logic                    buffer_key_equal;
  logic [1:0]              from_buffer;
  logic [1:0]              way_valid;
  logic [1:0]              way_match;
  logic [122:0]            way_state [2];
  logic [1:0]              take;
  logic [1:0]              valid_q;
  logic [1:0]              match_q;
  logic [1:0]              take_q;
  logic [25:0]             key_q;
  logic                    decide_times_q;
  logic [PAYLOAD_BITS-1:0] lane_q [2];
  logic                    ram_ce [2];
  logic                    ram_we [2];
  logic [7:0]              ram_addr [2];
  logic [127:0]            ram_wdata;
  logic [127:0]            ram_rdata [2];

  // Write buffer of one entry
  //
  // An update to a bank that is read goes into the buffer, which the issue
  // stage keeps empty for it. In an idle cycle the bank writes its oldest
  // update: the buffered one, which the new update then replaces, or else
  // the new one directly. Updates are written in order, so the same place
  // twice needs no comparison.
  assign push        = update_here && (read_en || buffer_valid_q);
  assign buffer_next = read_en ? buffer_valid_q || update_here : push;

  // The macros' enables take a copy of the buffer's state, so the write
  // data's select does not load it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
      buffer_full_q  <= 1'b0;
    end else begin
      buffer_valid_q <= buffer_next;
      buffer_full_q  <= buffer_next;
    end
  end

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_set_q   <= update_set;
    buffer_way_q   <= update_way;
    buffer_entry_q <= update_entry;
  end

  // Write in a cycle without a read
  assign write_now    = !read_en && (update_here || buffer_full_q);
  assign write_update = !buffer_valid_q;
  assign write_way    = buffer_full_q ? buffer_way_q : update_way;
  assign write_set    = write_update ? update_set : buffer_set_q;
  assign write_entry  = write_update ? update_entry : buffer_entry_q;

  // A clear needs only the valid bit low
  assign ram_wdata = {5'd0, write_entry[122] && !clear, write_entry[121:0]};

  // The set of a read is registered here a cycle ahead, so the macros'
  // address comes from local flops
  always_ff @(posedge clk) begin
    read_set_q <= issue_set;
  end

  for (genvar way = 0; way < 2; way++) begin : gen_port
    logic write_here;

    assign write_here    = write_now && write_way == 1'(way);
    assign ram_ce[way]   = clear || read_en || write_here;
    assign ram_we[way]   = clear || write_here;
    assign ram_addr[way] = clear ? clear_set : read_en ? read_set_q : write_set;
  end

  // What the probe compares against, kept next to the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    probe_set_q <= read_set_q;
    probe_key_q <= read_key;
    lookup_q    <= read_lookup;
    times_q     <= read_times;
    entry_q     <= read_entry;
    pick_q      <= read_pick;
  end

  // Newest state of each way: the buffer, else the macro. Updates still in
  // the pipeline are taken by the decide stage. Keys of one set share their
  // hash, so bits 24:10 of the key tell them apart.
  assign buffer_key_equal = {buffer_entry_q[121:113], buffer_entry_q[111:106]} == probe_key_q;

  for (genvar way = 0; way < 2; way++) begin : gen_probe
    logic ram_match;

    assign from_buffer[way] = buffer_valid_q && buffer_way_q == 1'(way) && buffer_set_q == probe_set_q;
    assign ram_match        = {ram_rdata[way][121:113], ram_rdata[way][111:106]} == probe_key_q;
    assign way_state[way]   = from_buffer[way] ? buffer_entry_q : ram_rdata[way][122:0];
    assign way_valid[way]   = way_state[way][122];
    assign way_match[way]   = way_valid[way] && (from_buffer[way] ? buffer_key_equal : ram_match);
  end

  // Register the flags and both ways' payloads, so that the key match
  // never selects data in the read cycle. The way to report is the one
  // that holds the key, or the picked way of a retire step, whose key is
  // kept too.
  assign take[0] = (lookup_q && way_match[0]) || (entry_q && !pick_q);
  assign take[1] = (lookup_q && way_match[1]) || (entry_q && pick_q);

  always_ff @(posedge clk) begin
    valid_q        <= {2{read_q}} & way_valid;
    match_q        <= {2{read_q && lookup_q}} & way_match;
    take_q         <= {2{read_q}} & take;
    decide_times_q <= read_q && times_q;
    lane_q[0]      <= way_state[0][PAYLOAD_BITS-1:0];
    lane_q[1]      <= way_state[1][PAYLOAD_BITS-1:0];
    key_q          <= {26{read_q && entry_q}} &
                      (pick_q ? way_state[1][121:PAYLOAD_BITS] : way_state[0][121:PAYLOAD_BITS]);
  end

  // Results: the payload of the way taken and the key of a retire step, or
  // the times of both ways for an aging probe. A bank that was not read
  // reports zeros, so the results of all banks can be joined by OR.
  assign result_valid = valid_q;
  assign result_match = match_q;
  assign result_entry = {key_q, ({PAYLOAD_BITS{take_q[0]}} & lane_q[0]) |
                                ({PAYLOAD_BITS{take_q[1]}} & lane_q[1]) |
                                ({PAYLOAD_BITS{decide_times_q}} & {16'd0, lane_q[1][39:0], lane_q[0][39:0]})};

  // Macros, one a way
  sram_256x128 u_way0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  sram_256x128 u_way1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

endmodule
