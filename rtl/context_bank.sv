// Context bank
module context_bank (
  input  logic         clk,
  input  logic         scan_en,

  // table clear
  input  logic         clear,
  input  logic [7:0]   clear_address,

  // read at stage 0
  input  logic         read,
  input  logic [7:0]   read_address,

  // buffered write
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [103:1] write_word,

  output logic [127:0] read_word
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_address;
  logic [127:0] ram_wdata;

  // Clear, then read, then write
  assign ram_ce      = clear | read | write;
  assign ram_we      = clear | (!read & write);
  assign ram_address = clear ? clear_address : (read ? read_address : write_address);
  assign ram_wdata   = clear ? 128'd0 : {24'd0, write_word, 1'b1};

  sram_256x128 u_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_address),
    .wdata       (ram_wdata),
    .rdata       (read_word)
  );

endmodule
