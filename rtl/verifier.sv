// Header digest verifier

module verifier
  import puffbird_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1023:0] window,
  input  logic lane_valid,
  input  logic [6:0] lane_start,
  input  logic [1:0] lane_span,
  output logic result_valid,
  output logic [6:0] result_start,
  output logic [1:0] result_span,
  output logic result_digest_checked,
  output logic result_digest_ok,
  output logic [7:0] result_type,
  output logic [7:0] result_flags,
  output logic [23:0] result_plen,
  output logic [15:0] result_cid,
  output logic [7:0] result_opcode,
  output logic [31:0] result_nsid_dw0,
  output logic [15:0] result_nlb_status
);

  // The header is aligned so that it ends at byte 72, with its digest in bytes 72 to 75. A short
  // header then starts at byte 48, and every shift lies in 0..35 for spans that end in the beat.
  localparam int SOURCE_FIRST = 21;
  localparam int SOURCE_BYTES = 107;
  localparam int ALIGNED_BYTES = 76;
  localparam int BLOCK_BYTES = 72;
  localparam int SHORT_OFFSET = 48;
  localparam int SHIFT_BITS = 6;
  localparam int PARTS = 6;
  localparam int PART_BYTES = 12;
  localparam int SHORT_PARTS = SHORT_OFFSET / PART_BYTES;

  typedef logic [31:0][8*BLOCK_BYTES-1:0] crc_rows_t;

  // Row r lists the block bits that feed CRC state bit r
  function automatic crc_rows_t crc_rows();
    crc_rows_t rows;
    logic [31:0] column;
    for (int row = 0; row < 32; row++) begin
      rows[row] = '0;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      column = 32'd1 << bit_index;
      for (int byte_index = BLOCK_BYTES - 1; byte_index >= 0; byte_index--) begin
        column = crc32c_zeros(column, 1);
        for (int row = 0; row < 32; row++) begin
          rows[row][8*byte_index + bit_index] = column[row];
        end
      end
    end
    return rows;
  endfunction

  localparam crc_rows_t CRC_ROWS = crc_rows();

  // State offsets of the initial value, final XOR included
  localparam logic [31:0] SEED_LONG = crc32c_zeros(CRC32C_INIT, BLOCK_BYTES) ^ CRC32C_INIT;
  localparam logic [31:0] SEED_SHORT = crc32c_zeros(CRC32C_INIT, BLOCK_BYTES - SHORT_OFFSET) ^ CRC32C_INIT;

  // Stage 1: alignment
  logic [SHIFT_BITS-1:0] shift;
  logic [8*SOURCE_BYTES-1:0] shifted [SHIFT_BITS+1];
  logic align_valid_q;
  logic [6:0] align_start_q;
  logic [1:0] align_span_q;
  logic [8*ALIGNED_BYTES-1:0] aligned_q;

  assign shift = lane_span[1] ? SHIFT_BITS'(lane_start - 7'(SOURCE_FIRST))
                              : SHIFT_BITS'(lane_start - 7'(SOURCE_FIRST + SHORT_OFFSET));

  // Shift by the high bits first, on a source that narrows at each step
  assign shifted[0] = window[8*SOURCE_FIRST +: 8*SOURCE_BYTES];
  for (genvar stage = 0; stage < SHIFT_BITS; stage++) begin : g_shift
    localparam int DISTANCE = 1 << (SHIFT_BITS - 1 - stage);
    assign shifted[stage+1] = shift[SHIFT_BITS-1-stage] ? shifted[stage] >> (8 * DISTANCE) : shifted[stage];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid_q <= 1'b0;
    end else begin
      align_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_start_q <= lane_start;
    align_span_q <= lane_span;
    aligned_q <= shifted[SHIFT_BITS][8*ALIGNED_BYTES-1:0];
  end

  // Stage 2: partial CRC and fields
  logic [7:0] aligned_byte [ALIGNED_BYTES];
  logic [PARTS-1:0][31:0] part;
  logic [7:0] header_type;
  logic [7:0] header_flags;
  logic [23:0] header_plen;
  logic sum_valid_q;
  logic [6:0] sum_start_q;
  logic [1:0] sum_span_q;
  logic [PARTS-1:0][31:0] part_q;
  logic [7:0] sum_type_q;
  logic [7:0] sum_flags_q;
  logic [23:0] sum_plen_q;
  logic [15:0] sum_cid_q;
  logic [7:0] sum_opcode_q;
  logic [31:0] sum_nsid_dw0_q;
  logic [15:0] sum_nlb_status_q;

  for (genvar index = 0; index < ALIGNED_BYTES; index++) begin : g_byte
    assign aligned_byte[index] = aligned_q[8*index +: 8];
  end

  // The last part also takes the digest, so a match leaves zero
  for (genvar index = 0; index < PARTS; index++) begin : g_part
    for (genvar row = 0; row < 32; row++) begin : g_row
      if (index == PARTS - 1) begin : g_digest
        assign part[index][row] = ^(aligned_q[8*PART_BYTES*index +: 8*PART_BYTES] &
                                    CRC_ROWS[row][8*PART_BYTES*index +: 8*PART_BYTES]) ^
                                  aligned_q[8*BLOCK_BYTES + row];
      end else begin : g_plain
        assign part[index][row] = ^(aligned_q[8*PART_BYTES*index +: 8*PART_BYTES] &
                                    CRC_ROWS[row][8*PART_BYTES*index +: 8*PART_BYTES]);
      end
    end
  end

  assign header_type = align_span_q[1] ? aligned_byte[0] : aligned_byte[SHORT_OFFSET];
  assign header_flags = align_span_q[1] ? aligned_byte[1] : aligned_byte[SHORT_OFFSET+1];
  assign header_plen = align_span_q[1] ? aligned_q[55:32] : aligned_q[8*SHORT_OFFSET+32 +: 24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= align_valid_q;
    end
  end

  // Command fields for a long header, response fields for a short one
  always_ff @(posedge clk) begin
    sum_start_q <= align_start_q;
    sum_span_q <= align_span_q;
    part_q <= part;
    sum_type_q <= header_type;
    sum_flags_q <= header_flags;
    sum_plen_q <= header_plen;
    if (align_span_q[1]) begin
      sum_cid_q <= {aligned_byte[11], aligned_byte[10]};
      sum_opcode_q <= aligned_byte[8];
      sum_nsid_dw0_q <= {aligned_byte[15], aligned_byte[14], aligned_byte[13], aligned_byte[12]};
      sum_nlb_status_q <= {aligned_byte[57], aligned_byte[56]};
    end else begin
      sum_cid_q <= {aligned_byte[69], aligned_byte[68]};
      sum_opcode_q <= 8'd0;
      sum_nsid_dw0_q <= {aligned_byte[59], aligned_byte[58], aligned_byte[57], aligned_byte[56]};
      sum_nlb_status_q <= {aligned_byte[71], aligned_byte[70]};
    end
  end

  // Stage 3: digest compare
  logic [31:0] residue;
  logic digest_ok_q;

  // Drop the parts ahead of a short header, whose bytes are not its own
  always_comb begin
    residue = sum_span_q[1] ? SEED_LONG : SEED_SHORT;
    for (int index = 0; index < SHORT_PARTS; index++) begin
      residue ^= part_q[index] & {32{sum_span_q[1]}};
    end
    for (int index = SHORT_PARTS; index < PARTS; index++) begin
      residue ^= part_q[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      digest_ok_q <= 1'b0;
    end else begin
      result_valid <= sum_valid_q;
      digest_ok_q <= sum_valid_q & sum_span_q[0] & (residue == 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    result_start <= sum_start_q;
    result_span <= sum_span_q;
    result_type <= sum_type_q;
    result_flags <= sum_flags_q;
    result_plen <= sum_plen_q;
    result_cid <= sum_cid_q;
    result_opcode <= sum_opcode_q;
    result_nsid_dw0 <= sum_nsid_dw0_q;
    result_nlb_status <= sum_nlb_status_q;
  end

  assign result_digest_checked = result_valid & result_span[0];
  assign result_digest_ok = digest_ok_q;

endmodule
