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
  logic [10:0]      aging_next_position;
  logic             aging_next_pick;
  logic             aging_grant;
  logic             aging_rewind;
  logic [10:0]      aging_rewind_position;
  logic             aging_rewind_pick;
  logic             aging_suppress;
  logic [79:0]      way_time;
  logic [1:0]       way_expired;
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
  logic [39:0]      probe_time;
  logic             access_valid;
  logic             access_write;
  logic [7:0]       access_address;
  logic [31:0]      access_data;
  logic [31:0]      read_value;
  logic [47:0]      core_time;
  logic [47:0]      time_now;
  logic [38:0]      age_limit;
  logic             limit_write;
  logic             record_valid;
  logic [3:0]       record_kind;
  logic [3:0]       record_layout;
  logic [121:0]     record_fields;
  logic [15:0]      record_status;
  logic [47:0]      record_second;
  logic [39:0]      record_latency;
  logic [2:0]       rd_record_unused;
  logic [7:0]       core_time_unused;

  pairing u_pairing (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .ready                 (ready),
    .rd_valid              (rd_valid),
    .rd_record             (rd_record[124:0]),
    .rd_pop                (rd_pop),
    .aging_request         (aging_request),
    .aging_next_position   (aging_next_position),
    .aging_next_pick       (aging_next_pick),
    .aging_grant           (aging_grant),
    .aging_rewind          (aging_rewind),
    .aging_rewind_position (aging_rewind_position),
    .aging_rewind_pick     (aging_rewind_pick),
    .aging_suppress        (aging_suppress),
    .way_time              (way_time),
    .way_expired           (way_expired),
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
    .probe_time            (probe_time),
    .time_now              (time_now),
    .record_valid          (record_valid),
    .record_kind           (record_kind),
    .record_layout         (record_layout),
    .record_fields         (record_fields),
    .record_status         (record_status),
    .record_second         (record_second),
    .record_latency        (record_latency),
    .core_time             (core_time[39:0])
  );

  aging u_aging (
    .clk             (clk),
    .rst_n           (rst_n),
    .ready           (ready),
    .core_time       (core_time[39:0]),
    .age_limit       (age_limit),
    .limit_write     (limit_write),
    .request         (aging_request),
    .next_position   (aging_next_position),
    .next_pick       (aging_next_pick),
    .grant           (aging_grant),
    .rewind          (aging_rewind),
    .rewind_position (aging_rewind_position),
    .rewind_pick     (aging_rewind_pick),
    .suppress        (aging_suppress),
    .way_time        (way_time),
    .way_expired     (way_expired)
  );

  config_core u_config_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .count_joined    (count_joined),
    .count_timeout   (count_timeout),
    .count_unmatched (count_unmatched),
    .count_overflow  (count_overflow),
    .count_replaced  (count_replaced),
    .count_capsule   (count_capsule),
    .probe_time      (probe_time),
    .time_valid      (time_valid),
    .time_full       (time_full),
    .time_value      (time_value),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_value      (read_value),
    .core_time       (core_time),
    .time_now        (time_now),
    .age_limit       (age_limit),
    .limit_write     (limit_write)
  );

  egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (scan_en),
    .reserve        (reserve),
    .release_credit (release_credit),
    .has_credit     (has_credit),
    .record_valid   (record_valid),
    .record_kind    (record_kind),
    .record_layout  (record_layout),
    .record_fields  (record_fields),
    .record_status  (record_status),
    .record_second  (record_second),
    .record_latency (record_latency),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready)
  );

  // Bits above the record type are always 0
  assign rd_record_unused = rd_record[127:125];

  // Aging needs the low 40 bits of the core time only
  assign core_time_unused = core_time[47:40];

endmodule
