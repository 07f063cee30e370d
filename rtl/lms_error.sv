module lms_error (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic               decision_valid,
  input  logic signed [15:0] lms_error0_i,
  input  logic signed [15:0] lms_error0_q,
  input  logic signed [15:0] lms_error1_i,
  input  logic signed [15:0] lms_error1_q,
  input  logic signed [11:0] error_cos,
  input  logic signed [11:0] error_sin,

  output logic               eq_err_valid,
  output logic signed [13:0] eq_err_i,
  output logic signed [13:0] eq_err_q
);

  logic [1:0]         second_delay;
  logic               product_valid;
  logic               sum_valid;
  logic               rotate;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [27:0] product_ic;
  logic signed [27:0] product_qs;
  logic signed [27:0] product_qc;
  logic signed [27:0] product_is;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [28:0] full_i;
  logic signed [28:0] full_q;
  logic               product_clock;
  logic               sum_clock;
  logic               output_clock;

  // one rotator, second symbol two cycles behind the first
  assign rotate = decision_valid | second_delay[1];
  assign error_i = second_delay[1] ? lms_error1_i : lms_error0_i;
  assign error_q = second_delay[1] ? lms_error1_q : lms_error0_q;

  clock_gate product_gate (
    .clk(clk),
    .enable(rotate),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n)
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_ic <= error_i * error_cos;
      product_qs <= error_q * error_sin;
      product_qc <= error_q * error_cos;
      product_is <= error_i * error_sin;
    end

  // back to the equalizer's phase
  assign full_i = product_ic - product_qs + 29'sd1024;
  assign full_q = product_qc + product_is + 29'sd1024;

  clock_gate sum_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clock)
  );

  always_ff @(posedge sum_clock or negedge rst_n)
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= full_i[28:11];
      sum_q <= full_q[28:11];
    end

  clock_gate output_gate (
    .clk(clk),
    .enable(sum_valid | flush),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n)
    if (!rst_n) begin
      eq_err_i <= '0;
      eq_err_q <= '0;
    end else if (flush) begin
      eq_err_i <= '0;
      eq_err_q <= '0;
    end else begin
      eq_err_i <= saturate14(sum_i);
      eq_err_q <= saturate14(sum_q);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      second_delay <= '0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      eq_err_valid <= 1'b0;
    end else if (flush) begin
      second_delay <= '0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      eq_err_valid <= 1'b0;
    end else begin
      second_delay <= {second_delay[0], decision_valid};
      product_valid <= rotate;
      sum_valid <= product_valid;
      eq_err_valid <= sum_valid;
    end

  function automatic logic signed [13:0] saturate14(input logic signed [17:0] value);
    if (value > 18'sd8191)
      return 14'sd8191;
    else if (value < -18'sd8191)
      return -14'sd8191;
    else
      return value[13:0];
  endfunction

endmodule
