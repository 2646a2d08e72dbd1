// Pairing bank
module pairing_bank #(
  parameter logic [2:0] BANK         = 3'd0,
  parameter int         BUFFER_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // table clear
  input  logic         clear,
  input  logic [7:0]   clear_set,

  // read of the issue stage
  input  logic         read_en,
  input  logic [7:0]   read_set,

  // operation in the decide stage and the update that it makes
  input  logic         decide_valid,
  input  logic [1:0]   decide_bank,
  input  logic [7:0]   decide_set,
  input  logic         decide_write,
  input  logic         decide_slot,
  input  logic         decide_way,

  // newest update, one cycle old
  input  logic         update_valid,
  input  logic [2:0]   update_bank,
  input  logic [7:0]   update_set,
  input  logic         update_way,
  input  logic [122:0] update_entry,

  // posted update, written or buffered in this cycle
  input  logic         posted_valid,
  input  logic [2:0]   posted_bank,
  input  logic [7:0]   posted_set,
  input  logic         posted_way,
  input  logic [122:0] posted_entry,

  // set read in the previous cycle, with the updates not yet in the macros
  output logic [122:0] way0_entry,
  output logic [122:0] way1_entry,

  // the buffer has no room for a push in the next cycle
  output logic         full_next
);

  logic                    posted_here;
  logic                    update_here;
  logic [BUFFER_DEPTH-1:0] entry_valid_q;
  logic [BUFFER_DEPTH-1:0] entry_way_q;
  logic [7:0]              entry_set_q [BUFFER_DEPTH];
  logic [122:0]            entry_data_q [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] coalesce_q;
  logic [BUFFER_DEPTH-1:0] coalesce_next;
  logic [BUFFER_DEPTH-1:0] written;
  logic [BUFFER_DEPTH-1:0] push_pick;
  logic [BUFFER_DEPTH-1:0] drain_pick;
  logic [BUFFER_DEPTH-1:0] entry_valid_next;
  logic                    direct_write;
  logic                    push_new;
  logic                    drain;
  logic                    drain_way;
  logic [7:0]              drain_set;
  logic [122:0]            drain_data;
  int                      occupancy;
  logic                    posted_next_new;
  logic                    full_next_q;
  logic                    ram_ce [2];
  logic                    ram_we [2];
  logic [7:0]              ram_addr [2];
  logic [127:0]            ram_wdata [2];
  logic [127:0]            ram_rdata [2];
  logic [122:0]            read_entry [2];

  assign posted_here = posted_valid && posted_bank == BANK;
  assign update_here = update_valid && update_bank == BANK;

  // Post the oldest update: straight into its macro when the bank is not
  // read, else into the buffer, over an entry of the same set and way
  assign direct_write = posted_here && !read_en && coalesce_q == '0;
  assign push_new     = posted_here && read_en && coalesce_q == '0;

  // Drain one entry in a cycle with no read, into a macro not written directly
  always_comb begin
    push_pick  = '0;
    drain_pick = '0;
    for (int entry = BUFFER_DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid_q[entry]) begin
        push_pick        = '0;
        push_pick[entry] = push_new;
      end
      if (entry_valid_q[entry] && !(direct_write && entry_way_q[entry] == posted_way)) begin
        drain_pick        = '0;
        drain_pick[entry] = !clear && !read_en;
      end
    end
  end

  always_comb begin
    drain      = 1'b0;
    drain_way  = 1'b0;
    drain_set  = '0;
    drain_data = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (drain_pick[entry]) begin
        drain      = 1'b1;
        drain_way  = entry_way_q[entry];
        drain_set  = entry_set_q[entry];
        drain_data = entry_data_q[entry];
      end
    end
  end

  // A coalesced entry stays valid even when it drains in the same cycle
  always_comb begin
    occupancy = 0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      written[entry]          = coalesce_q[entry] || push_pick[entry];
      entry_valid_next[entry] = written[entry] || (entry_valid_q[entry] && !drain_pick[entry]);
      occupancy += int'(entry_valid_next[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (written[entry]) begin
        entry_way_q[entry]  <= posted_way;
        entry_set_q[entry]  <= posted_set;
        entry_data_q[entry] <= posted_entry;
      end
    end
  end

  // Compare the next posted update with the buffer as it will be then
  always_comb begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (written[entry]) begin
        coalesce_next[entry] = update_here && posted_way == update_way &&
                               posted_set == update_set;
      end else begin
        coalesce_next[entry] = update_here && entry_valid_next[entry] &&
                               entry_way_q[entry] == update_way && entry_set_q[entry] == update_set;
      end
    end
  end

  // Room in the next cycle, taken as if the bank were read in this one, so
  // that the flag comes from a flop
  assign posted_next_new = update_here && coalesce_next == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coalesce_q  <= '0;
      full_next_q <= 1'b0;
    end else begin
      coalesce_q  <= coalesce_next;
      full_next_q <= occupancy + int'(posted_next_new) >= BUFFER_DEPTH;
    end
  end

  assign full_next = full_next_q;

  for (genvar way = 0; way < 2; way++) begin : gen_way
    logic                    direct_here;
    logic                    drain_here;
    logic                    update_hit_q;
    logic                    posted_hit_q;
    logic [BUFFER_DEPTH-1:0] buffer_hit_q;
    logic                    forward;
    logic [122:0]            forward_data;

    // Macro port: clear, read, posted write, drain
    assign direct_here = direct_write && posted_way == 1'(way);
    assign drain_here  = drain && drain_way == 1'(way);

    assign ram_ce[way]    = clear || read_en || direct_here || drain_here;
    assign ram_we[way]    = clear || (!read_en && (direct_here || drain_here));
    assign ram_addr[way]  = clear ? clear_set :
                            read_en ? read_set :
                            direct_here ? posted_set : drain_set;
    // A clear needs only the valid bit low
    assign ram_wdata[way] = {5'd0, !clear && (direct_here ? posted_entry[122] : drain_data[122]),
                             direct_here ? posted_entry[121:0] : drain_data[121:0]};

    // Find, along with the read, every newer state of the set: the update of
    // the decide stage, the update to be posted, and the buffer
    always_ff @(posedge clk) begin
      update_hit_q <= decide_valid && decide_write && decide_slot == BANK[2] &&
                      decide_way == 1'(way) && decide_bank == BANK[1:0] && decide_set == read_set;
      posted_hit_q <= update_here && update_way == 1'(way) && update_set == read_set;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (written[entry]) begin
          buffer_hit_q[entry] <= posted_way == 1'(way) && posted_set == read_set;
        end else begin
          buffer_hit_q[entry] <= entry_valid_next[entry] && entry_way_q[entry] == 1'(way) &&
                                 entry_set_q[entry] == read_set;
        end
      end
    end

    always_comb begin
      forward_data = '0;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (buffer_hit_q[entry]) begin
          forward_data = entry_data_q[entry];
        end
      end
      if (posted_hit_q) begin
        forward_data = posted_entry;
      end
      if (update_hit_q) begin
        forward_data = update_entry;
      end
    end

    assign forward         = update_hit_q || posted_hit_q || buffer_hit_q != '0;
    assign read_entry[way] = forward ? forward_data : ram_rdata[way][122:0];
  end

  // Macros, one a way
  sram_256x128 u_way0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  sram_256x128 u_way1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  assign way0_entry = read_entry[0];
  assign way1_entry = read_entry[1];

endmodule
