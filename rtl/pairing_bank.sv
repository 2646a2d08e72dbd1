// Pairing bank
module pairing_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // table clear
  input  logic         clear,
  input  logic [7:0]   clear_set,

  // read issued in this cycle
  input  logic         read_en,
  input  logic [7:0]   read_set,
  input  logic         read_aging,
  input  logic         read_pick,

  // write that the decide stage makes in this cycle
  input  logic         decide_write,
  input  logic         decide_slot,
  input  logic [1:0]   decide_bank,
  input  logic [7:0]   decide_set,
  input  logic         decide_way,

  // update made in the previous cycle, written or buffered in this one
  input  logic         update_valid,
  input  logic [2:0]   update_bank,
  input  logic [7:0]   update_set,
  input  logic         update_way,
  input  logic [122:0] update_entry,

  // probe of the set read in the previous cycle
  input  logic [24:0]  probe_key,
  input  logic         probe_update_equal,

  output logic [1:0]   way_valid,
  output logic [1:0]   way_match,
  output logic         hit_update,
  output logic [121:0] hit_entry,
  output logic [1:0]   time_update,
  output logic [79:0]  way_time,

  // the write buffer holds an update
  output logic         full
);

  logic         update_here;
  logic         buffer_valid_q;
  logic [7:0]   buffer_set_q;
  logic         buffer_way_q;
  logic [122:0] buffer_entry_q;
  logic         push;
  logic         buffer_clk;
  logic         write_now;
  logic         write_update;
  logic         write_way;
  logic [7:0]   write_set;
  logic [122:0] write_entry;
  logic         lookup_q;
  logic         aging_q;
  logic         pick_q;
  logic [1:0]   update_hit_q;
  logic [1:0]   buffer_hit_q;
  logic         buffer_key_equal;
  logic         use_buffer;
  logic [1:0]   use_ram;
  logic [1:0]   select;
  logic         ram_ce [2];
  logic         ram_we [2];
  logic [7:0]   ram_addr [2];
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata [2];

  assign update_here = update_valid && update_bank == BANK;

  // Write buffer of one entry
  //
  // An update to a bank that is read goes into the buffer, which the issue
  // stage keeps empty for it. In an idle cycle the bank writes its oldest
  // update: the buffered one, which the new update then replaces, or else
  // the new one directly. Updates are written in order, so the same place
  // twice needs no comparison.
  assign push = update_here && (read_en || buffer_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= 1'b0;
    end else if (read_en) begin
      buffer_valid_q <= buffer_valid_q || update_here;
    end else begin
      buffer_valid_q <= push;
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

  assign full = buffer_valid_q;

  // Write in a cycle without a read
  assign write_now    = !read_en && (update_here || buffer_valid_q);
  assign write_update = !buffer_valid_q;
  assign write_way    = write_update ? update_way : buffer_way_q;
  assign write_set    = write_update ? update_set : buffer_set_q;
  assign write_entry  = write_update ? update_entry : buffer_entry_q;

  // A clear needs only the valid bit low
  assign ram_wdata = {5'd0, write_entry[122] && !clear, write_entry[121:0]};

  for (genvar way = 0; way < 2; way++) begin : gen_port
    logic write_here;

    assign write_here    = write_now && write_way == 1'(way);
    assign ram_ce[way]   = clear || read_en || write_here;
    assign ram_we[way]   = clear || write_here;
    assign ram_addr[way] = clear ? clear_set : read_en ? read_set : write_set;
  end

  // Kind of the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
      aging_q  <= 1'b0;
    end else begin
      lookup_q <= read_en && !read_aging;
      aging_q  <= read_en && read_aging;
    end
  end

  always_ff @(posedge clk) begin
    pick_q <= read_pick;
  end

  // Find, along with the read, the newer states of the set: the write of
  // the decide stage and the buffer as it will be after this cycle
  for (genvar way = 0; way < 2; way++) begin : gen_hit
    always_ff @(posedge clk) begin
      update_hit_q[way] <= decide_write && decide_slot == BANK[2] && decide_bank == BANK[1:0] &&
                           decide_way == 1'(way) && decide_set == read_set;
      if (update_here && read_en) begin
        buffer_hit_q[way] <= update_way == 1'(way) && update_set == read_set;
      end else begin
        buffer_hit_q[way] <= buffer_valid_q && buffer_way_q == 1'(way) && buffer_set_q == read_set;
      end
    end
  end

  // Probe each way: the newest state, its key and the way to report
  assign buffer_key_equal = {buffer_entry_q[121:113], buffer_entry_q[111:96]} == probe_key;

  for (genvar way = 0; way < 2; way++) begin : gen_probe
    logic       from_update;
    logic       from_buffer;
    logic       ram_valid;
    logic       ram_match;

    assign from_update = update_hit_q[way];
    assign from_buffer = buffer_hit_q[way] && !update_hit_q[way];
    assign ram_valid   = ram_rdata[way][122];
    assign ram_match   = ram_valid && {ram_rdata[way][121:113], ram_rdata[way][111:96]} == probe_key;

    always_comb begin
      if (from_update) begin
        way_valid[way] = update_entry[122];
        way_match[way] = update_entry[122] && probe_update_equal;
      end else if (from_buffer) begin
        way_valid[way] = buffer_entry_q[122];
        way_match[way] = buffer_entry_q[122] && buffer_key_equal;
      end else begin
        way_valid[way] = ram_valid;
        way_match[way] = ram_match;
      end
    end

    // An aging step reports the way it picks in full and the times of both
    // ways; a capsule reports the way that holds its key
    assign select[way]  = (aging_q && pick_q == 1'(way)) || (lookup_q && way_match[way]);
    assign use_ram[way] = select[way] && !from_update && !from_buffer;

    assign way_time[40*way +: 40] = ({40{aging_q && from_buffer}} & buffer_entry_q[39:0]) |
                                    ({40{aging_q && !from_update && !from_buffer}} &
                                     ram_rdata[way][39:0]);
  end

  assign time_update = {2{aging_q}} & update_hit_q;
  assign hit_update  = |(select & update_hit_q);
  assign use_buffer  = |(select & buffer_hit_q & ~update_hit_q);

  assign hit_entry = ({122{use_buffer}} & buffer_entry_q[121:0]) |
                     ({122{use_ram[0]}} & ram_rdata[0][121:0]) |
                     ({122{use_ram[1]}} & ram_rdata[1][121:0]);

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
