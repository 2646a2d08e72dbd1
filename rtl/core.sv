// Core side
module core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  // record FIFO
  input  logic         rd_valid,
  input  logic [127:0] rd_record,
  output logic         rd_pop,
  output logic         ready,

  // output records
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready
);

  logic             aging_request;
  logic [10:0]      aging_position;
  logic             aging_grant;
  logic             aging_rewind;
  logic [10:0]      aging_rewind_position;
  logic             aging_suppress;
  logic [1:0][39:0] check_time;
  logic [1:0]       expired;
  logic             has_credit;
  logic             reserve;
  logic             release_credit;
  logic             count_joined;
  logic             count_timeout;
  logic             count_unmatched;
  logic             count_overflow;
  logic             count_replaced;
  logic             count_capsule;
  logic             time_valid;
  logic             time_full;
  logic [47:0]      time_value;
  logic             access_valid;
  logic             access_write;
  logic [7:0]       access_address;
  logic [31:0]      access_data;
  logic [31:0]      read_value;
  logic [47:0]      core_time;
  logic [38:0]      age_limit;
  logic             limit_write;
  logic             record_valid;
  logic [255:0]     record;
  logic             scan_en_unused;
  logic [2:0]       rd_record_unused;

  pairing u_pairing (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ready                 (ready),
    .rd_valid              (rd_valid),
    .rd_record             (rd_record[124:0]),
    .rd_pop                (rd_pop),
    .aging_request         (aging_request),
    .aging_position        (aging_position),
    .aging_grant           (aging_grant),
    .aging_rewind          (aging_rewind),
    .aging_rewind_position (aging_rewind_position),
    .aging_suppress        (aging_suppress),
    .check_time            (check_time),
    .expired               (expired),
    .has_credit            (has_credit),
    .reserve               (reserve),
    .release_credit        (release_credit),
    .count_joined          (count_joined),
    .count_timeout         (count_timeout),
    .count_unmatched       (count_unmatched),
    .count_overflow        (count_overflow),
    .count_replaced        (count_replaced),
    .count_capsule         (count_capsule),
    .time_valid            (time_valid),
    .time_full             (time_full),
    .time_value            (time_value),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_data           (access_data),
    .read_value            (read_value),
    .core_time             (core_time),
    .record_valid          (record_valid),
    .record                (record)
  );

  aging u_aging (
    .clk             (clk),
    .rst_n           (rst_n),
    .ready           (ready),
    .core_time       (core_time[39:0]),
    .age_limit       (age_limit),
    .limit_write     (limit_write),
    .request         (aging_request),
    .position        (aging_position),
    .grant           (aging_grant),
    .rewind          (aging_rewind),
    .rewind_position (aging_rewind_position),
    .suppress        (aging_suppress),
    .check_time      (check_time),
    .expired         (expired)
  );

  config_core u_config_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .count_joined    (count_joined),
    .count_timeout   (count_timeout),
    .count_unmatched (count_unmatched),
    .count_overflow  (count_overflow),
    .count_replaced  (count_replaced),
    .count_capsule   (count_capsule),
    .time_valid      (time_valid),
    .time_full       (time_full),
    .time_value      (time_value),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_value      (read_value),
    .core_time       (core_time),
    .age_limit       (age_limit),
    .limit_write     (limit_write)
  );

  egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_early_n    (rst_early_n),
    .reserve        (reserve),
    .release_credit (release_credit),
    .has_credit     (has_credit),
    .record_valid   (record_valid),
    .record         (record),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready)
  );

  // No functional clock gates on this side
  assign scan_en_unused = scan_en;

  // Bits above the record type are always 0
  assign rd_record_unused = rd_record[127:125];

endmodule
