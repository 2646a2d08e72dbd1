// Aging sweep
module aging (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready,

  // core time and limit
  input  logic [39:0]      core_time,
  input  logic [38:0]      age_limit,
  input  logic             limit_write,

  // sweep steps into the pairing pipeline
  output logic             request,
  output logic [10:0]      position,
  input  logic             grant,
  input  logic             rewind,
  input  logic [10:0]      rewind_position,
  output logic             suppress,

  // expiry of entry times
  input  logic [1:0][39:0] check_time,
  output logic [1:0]       expired
);

  logic [10:0] sweep_q;
  logic [39:0] core_time_q;
  logic [39:0] threshold_q;
  logic [2:0]  settle_q;

  // Step through bank then set, so neighbouring steps use other banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= '0;
    end else if (rewind) begin
      sweep_q <= rewind_position;
    end else if (grant) begin
      sweep_q <= sweep_q + 11'd1;
    end
  end

  assign request  = ready && age_limit != '0;
  assign position = sweep_q;

  // An entry expires when its age exceeds the limit. Both are taken from a
  // copy of the core time one cycle old, which can only delay a retirement.
  always_ff @(posedge clk) begin
    core_time_q <= core_time;
    threshold_q <= core_time - {1'b0, age_limit};
  end

  // Expiry flags in flight were taken with the old limit for four cycles
  // after a write, so no step retires until they have left the pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (limit_write) begin
      settle_q <= 3'd4;
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  assign suppress = limit_write || settle_q != '0 || age_limit == '0;

  // Age and age minus limit must both be positive as signed 40-bit numbers
  for (genvar index = 0; index < 2; index++) begin : gen_check
    logic [39:0] age;
    logic [39:0] over;

    assign age            = core_time_q - check_time[index];
    assign over           = threshold_q - check_time[index];
    assign expired[index] = !age[39] && age != '0 && !over[39] && over != '0;
  end

endmodule
