// Verifier unit testbench

`timescale 1ns/1ps

module verifier_tb;
  import puffbird_pkg::*;

  typedef struct {
    logic valid;
    logic [6:0] start;
    logic [1:0] span;
    logic digest_ok;
    logic [7:0] pdu_type;
    logic [7:0] flags;
    logic [23:0] plen;
    logic [15:0] cid;
    logic [7:0] opcode;
    logic [31:0] nsid_dw0;
    logic [15:0] nlb_status;
  } expect_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1023:0] window;
  logic lane_valid = 1'b0;
  logic [6:0] lane_start = '0;
  logic [1:0] lane_span = '0;
  logic result_valid;
  logic [6:0] result_start;
  logic [1:0] result_span;
  logic result_digest_checked;
  logic result_digest_ok;
  logic [7:0] result_type;
  logic [7:0] result_flags;
  logic [23:0] result_plen;
  logic [15:0] result_cid;
  logic [7:0] result_opcode;
  logic [31:0] result_nsid_dw0;
  logic [15:0] result_nlb_status;
  logic [6:0] early_start;
  logic [7:0] early_type;
  logic [23:0] early_plen;
  logic [6:0] early_start_seen;
  logic [7:0] early_type_seen;
  logic [23:0] early_plen_seen;

  expect_t pending [$];
  int checks = 0;
  int errors = 0;
  int digest_matches = 0;
  int digest_mismatches = 0;
  int starts_seen [4][128];

  verifier dut (.*);

  always #0.32 clk = ~clk;

  // Bit-serial CRC32C
  function automatic logic [31:0] crc_serial(input logic [7:0] data [$]);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    foreach (data[index]) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (state[0] ^ data[index][bit_index]) begin
          state = (state >> 1) ^ 32'h82F63B78;
        end else begin
          state = state >> 1;
        end
      end
    end
    return ~state;
  endfunction

  function automatic logic [31:0] crc_package(input logic [7:0] data [$]);
    logic [31:0] state;
    state = CRC32C_INIT;
    foreach (data[index]) begin
      state = crc32c_byte(state, data[index]);
    end
    return state ^ CRC32C_INIT;
  endfunction

  task automatic check_vector(input string name, input logic [7:0] data [$], input logic [31:0] expected);
    logic [31:0] serial;
    logic [31:0] packaged;
    serial = crc_serial(data);
    packaged = crc_package(data);
    checks++;
    if (serial !== expected || packaged !== expected) begin
      errors++;
      $display("FAIL crc %s: serial %08x package %08x expected %08x", name, serial, packaged, expected);
    end else begin
      $display("ok   crc %s = %08x", name, expected);
    end
  endtask

  task automatic known_vectors();
    logic [7:0] data [$];
    string digits;
    digits = "123456789";
    data = {};
    for (int index = 0; index < digits.len(); index++) data.push_back(digits[index]);
    check_vector("\"123456789\"", data, 32'hE3069283);
    data = {};
    for (int index = 0; index < 32; index++) data.push_back(8'h00);
    check_vector("32 zeros", data, 32'h8A9136AA);
    data = {};
    for (int index = 0; index < 32; index++) data.push_back(8'hFF);
    check_vector("32 ones", data, 32'h62A8AB43);
    data = {};
    for (int index = 0; index < 32; index++) data.push_back(8'(index));
    check_vector("32 rising", data, 32'h46DD794E);
    data = {};
    for (int index = 0; index < 32; index++) data.push_back(8'(31 - index));
    check_vector("32 falling", data, 32'h113FDB5C);
  endtask

  // Place one header in a random window and queue what the verifier must report
  task automatic offer(input logic [6:0] start, input logic [1:0] span, input int corrupt);
    int hlen;
    logic [7:0] header [$];
    logic [31:0] digest;
    expect_t expected;
    int flip;

    hlen = span[1] ? 72 : 24;
    for (int index = 0; index < 128; index++) begin
      window[8*index +: 8] = 8'($urandom);
    end
    header = {};
    for (int index = 0; index < hlen; index++) begin
      header.push_back(8'($urandom));
    end
    header[0] = span[1] ? PDU_CAPSULE_CMD : PDU_CAPSULE_RESP;
    header[1] = {7'($urandom), span[0]};
    header[2] = 8'(hlen);
    digest = crc_serial(header);

    // Corrupt a header byte or a digest byte after the digest is made
    flip = 0;
    if (corrupt != 0 && span[0]) begin
      flip = $urandom_range(0, 8*(hlen + 4) - 1);
    end

    for (int index = 0; index < hlen; index++) begin
      window[8*(start + index) +: 8] = header[index];
    end
    if (span[0]) begin
      window[8*(start + hlen) +: 32] = digest;
    end
    if (corrupt != 0 && span[0]) begin
      window[8*start + flip] = ~window[8*start + flip];
    end

    expected.valid = 1'b1;
    expected.start = start;
    expected.span = span;
    expected.digest_ok = span[0] && corrupt == 0;
    expected.pdu_type = window[8*start +: 8];
    expected.flags = window[8*(start + 1) +: 8];
    expected.plen = window[8*(start + 4) +: 24];
    if (span[1]) begin
      expected.cid = window[8*(start + 10) +: 16];
      expected.opcode = window[8*(start + 8) +: 8];
      expected.nsid_dw0 = window[8*(start + 12) +: 32];
      expected.nlb_status = window[8*(start + 56) +: 16];
    end else begin
      expected.cid = window[8*(start + 20) +: 16];
      expected.opcode = 8'd0;
      expected.nsid_dw0 = window[8*(start + 8) +: 32];
      expected.nlb_status = window[8*(start + 22) +: 16];
    end

    lane_valid = 1'b1;
    lane_start = start;
    lane_span = span;
    pending.push_back(expected);
    starts_seen[span][start]++;
    if (expected.digest_ok) digest_matches++;
    if (span[0] && !expected.digest_ok) digest_mismatches++;
  endtask

  task automatic idle();
    expect_t expected;
    expected = '{default: '0};
    lane_valid = 1'b0;
    lane_start = 7'($urandom);
    lane_span = 2'($urandom);
    window = {32{$urandom}};
    pending.push_back(expected);
  endtask

  // Compare the oldest queued case once it has had VERIFIER_LATENCY edges
  task automatic compare();
    expect_t expected;
    if (pending.size() < VERIFIER_LATENCY) return;
    expected = pending.pop_front();
    checks++;
    if (result_valid !== expected.valid || result_digest_ok !== expected.digest_ok) begin
      errors++;
      $display("FAIL start %0d span %0d: valid %b digest_ok %b, expected %b %b", expected.start, expected.span,
               result_valid, result_digest_ok, expected.valid, expected.digest_ok);
      return;
    end
    if (!expected.valid) return;
    if (result_start !== expected.start || result_span !== expected.span ||
        result_digest_checked !== expected.span[0] || result_type !== expected.pdu_type ||
        result_flags !== expected.flags || result_plen !== expected.plen || result_cid !== expected.cid ||
        result_opcode !== expected.opcode || result_nsid_dw0 !== expected.nsid_dw0 ||
        result_nlb_status !== expected.nlb_status) begin
      errors++;
      $display("FAIL fields at start %0d span %0d: start %0d type %02x flags %02x plen %06x cid %04x op %02x dw %08x hw %04x",
               expected.start, expected.span, result_start, result_type, result_flags, result_plen, result_cid,
               result_opcode, result_nsid_dw0, result_nlb_status);
    end
    // The early fields lead the results by one edge
    if (early_start_seen !== result_start || early_type_seen !== result_type || early_plen_seen !== result_plen) begin
      errors++;
      $display("FAIL early fields at start %0d: start %0d type %02x plen %06x a cycle before the results",
               expected.start, early_start_seen, early_type_seen, early_plen_seen);
    end
  endtask

  task automatic step();
    early_start_seen = early_start;
    early_type_seen = early_type;
    early_plen_seen = early_plen;
    @(posedge clk);
    #0.1;
    compare();
  endtask

  initial begin
    int unused;
    int seed;
    int spans [4];
    int first;
    int last;
    spans = '{24, 28, 72, 76};
    seed = 1;
    unused = $value$plusargs("seed=%d", seed);
    unused = $urandom(seed);
    $display("verifier_tb: seed %0d, latency %0d", seed, VERIFIER_LATENCY);

    known_vectors();

    window = '0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    checks++;
    if (result_valid !== 1'b0 || result_digest_ok !== 1'b0 || result_digest_checked !== 1'b0) begin
      errors++;
      $display("FAIL outputs after reset: valid %b digest_ok %b checked %b", result_valid, result_digest_ok,
               result_digest_checked);
    end

    // Every start whose span ends in the beat, clean and corrupted, back to back
    for (int round = 0; round < 6; round++) begin
      for (int span = 0; span < 4; span++) begin
        first = 97 - spans[span];
        last = 128 - spans[span];
        for (int start = first; start <= last; start++) begin
          offer(7'(start), 2'(span), round % 2);
          step();
        end
      end
      $display("ok   round %0d: %0d checks, %0d errors", round, checks, errors);
    end

    // Random order with idle cycles between candidates
    for (int index = 0; index < 3000; index++) begin
      if ($urandom_range(0, 3) == 0) begin
        idle();
      end else begin
        int span;
        span = $urandom_range(0, 3);
        offer(7'($urandom_range(97 - spans[span], 128 - spans[span])), 2'(span), $urandom_range(0, 1));
      end
      step();
    end
    repeat (VERIFIER_LATENCY + 1) begin
      idle();
      step();
    end

    for (int span = 0; span < 4; span++) begin
      for (int start = 97 - spans[span]; start <= 128 - spans[span]; start++) begin
        if (starts_seen[span][start] == 0) begin
          errors++;
          $display("FAIL start %0d span %0d never offered", start, span);
        end
      end
    end
    $display("verifier_tb: %0d digests matched, %0d mismatched as intended", digest_matches, digest_mismatches);
    if (errors == 0) begin
      $display("PASS verifier_tb: %0d checks", checks);
    end else begin
      $display("FAIL verifier_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL verifier_tb: watchdog");
    $finish;
  end

endmodule
