// Output queue and register
module egress
  import puffbird_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  // room for the records of operations in flight; a reservation and a
  // returned credit arrive a cycle after they are made
  input  logic         reserve,
  input  logic         release_credit,
  output logic         has_credit,

  // records in pipeline order, from the record register
  input  logic         record_valid,
  input  logic [3:0]   record_kind,
  input  logic [3:0]   record_layout,
  input  logic         record_stored,
  input  logic [121:0] record_own,
  input  logic [121:0] record_old,
  input  logic [15:0]  record_status,
  input  logic [47:0]  record_second,

  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready
);

  // Six entries and the output register cover the seven cycles from the
  // issue of an operation until its credit returns
  localparam int QUEUE_DEPTH = 6;
  localparam int CREDITS     = QUEUE_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int INDEX_BITS  = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [3:0]   kind;
    logic [3:0]   layout;
    logic [121:0] fields;
    logic [15:0]  status;
    logic [47:0]  second;
  } entry_t;

  logic [CREDIT_BITS-1:0] credit_q;
  logic [INDEX_BITS-1:0]  head_q;
  logic [INDEX_BITS-1:0]  tail_q;
  logic [INDEX_BITS:0]    count_q;
  entry_t                 queue [QUEUE_DEPTH];
  entry_t                 head;
  entry_t                 incoming;
  logic                   out_valid_q;
  logic                   out_port_idle_q;
  logic [255:0]           out_data_n_q;
  logic [255:0]           formatted;
  logic                   out_move;
  logic [CREDIT_BITS-1:0] credit_stay;
  logic [CREDIT_BITS-1:0] credit_back;
  logic [INDEX_BITS:0]    count_more;
  logic [INDEX_BITS:0]    count_less;
  logic                   out_load;
  logic                   take;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return index == INDEX_BITS'(QUEUE_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // Credits for the queue and the output register. out_ready arrives late
  // from its port, so it only picks between sums made ahead; so too below.
  assign out_move    = out_valid_q && out_ready;
  assign credit_stay = credit_q - CREDIT_BITS'(reserve) + CREDIT_BITS'(release_credit);
  assign credit_back = credit_stay + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_q <= out_move ? credit_back : credit_stay;
    end
  end

  assign has_credit = credit_q > CREDIT_BITS'(reserve);

  // The output register loads from the head whenever it is empty or its
  // record moves
  assign out_load   = !out_valid_q || out_ready;
  assign take       = out_load && count_q != '0;
  assign count_more = count_q + (INDEX_BITS + 1)'(record_valid);
  assign count_less = count_more - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q          <= '0;
      tail_q          <= '0;
      count_q         <= '0;
      out_valid_q     <= 1'b0;
      out_port_idle_q <= 1'b1;
    end else begin
      count_q <= take ? count_less : count_more;
      if (record_valid) begin
        tail_q <= next_index(tail_q);
      end
      if (take) begin
        head_q <= next_index(head_q);
      end
      if (out_load) begin
        out_valid_q     <= count_q != '0;
        out_port_idle_q <= count_q == '0;
      end
    end
  end

  // The entry at the tail takes the record register every cycle and keeps
  // it only when it holds a record; credits keep a full queue unwritten
  assign incoming = '{kind: record_kind, layout: record_layout,
                      fields: record_stored ? record_old : record_own,
                      status: record_status, second: record_second};

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : gen_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tail_q == INDEX_BITS'(index) && count_q != (INDEX_BITS + 1)'(QUEUE_DEPTH)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    entry_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign queue[index] = entry_q;
  end

  // Assemble the output format from the head entry
  assign head = queue[head_q];

  always_comb begin
    logic capsule;
    logic command;
    logic answer;
    logic value;

    {capsule, command, answer, value} = head.layout;

    formatted = '0;
    formatted[255:252] = head.kind;
    formatted[169:154] = head.status;
    formatted[113:66]  = head.second;
    if (capsule) begin
      formatted[65:26]   = head.second[39:0] - head.fields[39:0];
      formatted[251:242] = head.fields[121:112];
      formatted[241:226] = head.fields[111:96];
      formatted[217:186] = head.fields[87:56];
    end
    if (command) begin
      formatted[225:218] = head.fields[95:88];
      formatted[185:170] = head.fields[55:40];
      formatted[153:114] = head.fields[39:0];
    end
    if (answer) begin
      formatted[239:232] = head.fields[95:88];
      formatted[231:216] = head.fields[111:96];
    end
    if (value) begin
      formatted[31:0] = formatted[31:0] | head.fields[87:56];
    end
  end

  // The port registers hold the complement, so that the inverting output
  // of their flops drives the port without an inverter
  always_ff @(posedge clk) begin
    if (take) begin
      out_data_n_q <= ~formatted;
    end
  end

  // Drop out_valid one edge ahead of the core reset. The port has a flop of
  // its own, so that the output path carries no internal load.
  assign out_valid = !out_port_idle_q && rst_early_n;
  assign out_data  = ~out_data_n_q;

endmodule
