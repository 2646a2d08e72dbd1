// Core side
module core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  // record FIFO
  input  logic         rd_valid,
  input  logic [127:0] rd_record,
  input  logic [1:0]   rd_bank,
  input  logic [7:0]   rd_set_a,
  input  logic [7:0]   rd_set_b,
  output logic         rd_pop,
  output logic         ready,

  // output records
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready
);

  logic             aging_request;
  logic [10:0]      aging_position;
  logic             aging_retire;
  logic             aging_pick;
  logic             aging_gen;
  logic             aging_grant;
  logic             probe_valid;
  logic [10:0]      probe_position;
  logic             probe_gen;
  logic [79:0]      probe_times;
  logic [1:0]       probe_way_valid;
  logic [1:0]       probe_touched;
  logic             retire_done;
  logic             retire_made;
  logic             retire_pick;
  logic             retire_allowed;
  logic             watch_valid;
  logic [10:0]      watch_position;
  logic             watch_way;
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
  logic             time_load;
  logic [47:0]      time_value;
  logic [39:0]      issue_time;
  logic             issue_record;
  logic [7:0]       probe_address;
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
  logic             record_stored;
  logic [121:0]     record_own;
  logic [121:0]     record_old;
  logic [15:0]      record_status;
  logic [47:0]      record_second;
  logic [2:0]       rd_record_unused;
  logic [7:0]       core_time_unused;

  pairing u_pairing (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ready           (ready),
    .rd_valid        (rd_valid),
    .rd_record       (rd_record[124:0]),
    .rd_bank         (rd_bank),
    .rd_set_a        (rd_set_a),
    .rd_set_b        (rd_set_b),
    .rd_pop          (rd_pop),
    .aging_request   (aging_request),
    .aging_position  (aging_position),
    .aging_retire    (aging_retire),
    .aging_pick      (aging_pick),
    .aging_gen       (aging_gen),
    .aging_grant     (aging_grant),
    .probe_valid     (probe_valid),
    .probe_position  (probe_position),
    .probe_gen       (probe_gen),
    .probe_times     (probe_times),
    .probe_way_valid (probe_way_valid),
    .probe_touched   (probe_touched),
    .retire_done     (retire_done),
    .retire_made     (retire_made),
    .retire_pick     (retire_pick),
    .retire_allowed  (retire_allowed),
    .watch_valid     (watch_valid),
    .watch_position  (watch_position),
    .watch_way       (watch_way),
    .has_credit      (has_credit),
    .reserve         (reserve),
    .release_credit  (release_credit),
    .count_joined    (count_joined),
    .count_timeout   (count_timeout),
    .count_unmatched (count_unmatched),
    .count_overflow  (count_overflow),
    .count_replaced  (count_replaced),
    .count_capsule   (count_capsule),
    .time_valid      (time_valid),
    .time_full       (time_full),
    .time_load       (time_load),
    .time_value      (time_value),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_value      (read_value),
    .issue_time      (issue_time),
    .issue_record    (issue_record),
    .probe_address   (probe_address),
    .time_now        (time_now),
    .record_valid    (record_valid),
    .record_kind     (record_kind),
    .record_layout   (record_layout),
    .record_stored   (record_stored),
    .record_own      (record_own),
    .record_old      (record_old),
    .record_status   (record_status),
    .record_second   (record_second)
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
    .retire          (aging_retire),
    .pick            (aging_pick),
    .gen             (aging_gen),
    .grant           (aging_grant),
    .probe_valid     (probe_valid),
    .probe_position  (probe_position),
    .probe_gen       (probe_gen),
    .probe_times     (probe_times),
    .probe_way_valid (probe_way_valid),
    .probe_touched   (probe_touched),
    .retire_done     (retire_done),
    .retire_made     (retire_made),
    .retire_pick     (retire_pick),
    .retire_allowed  (retire_allowed),
    .watch_valid     (watch_valid),
    .watch_position  (watch_position),
    .watch_way       (watch_way)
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
    .issue_time      (issue_time),
    .issue_record    (issue_record),
    .probe_address   (probe_address),
    .time_valid      (time_valid),
    .time_full       (time_full),
    .time_load       (time_load),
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
    .record_stored  (record_stored),
    .record_own     (record_own),
    .record_old     (record_old),
    .record_status  (record_status),
    .record_second  (record_second),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready)
  );

  // Bits above the record type are always 0
  assign rd_record_unused = rd_record[127:125];

  // Aging needs the low 40 bits of the core time only
  assign core_time_unused = core_time[47:40];

endmodule
