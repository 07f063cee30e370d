module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               slip_pair,

  input  logic               eq_sym_valid,
  input  logic signed [15:0] eq_sym_i,
  input  logic signed [15:0] eq_sym_q,

  input  logic signed [11:0] phasor_cos,
  input  logic signed [11:0] phasor_sin,

  output logic               rotated_valid,
  output logic               rotated_second,
  output logic signed [15:0] rotated_i,
  output logic signed [15:0] rotated_q
);

  logic               slip_pending;
  logic               pair_second;
  logic               accept;
  logic               input_valid;
  logic               input_second;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic               product_valid;
  logic               product_second;
  logic signed [27:0] product_ic;
  logic signed [27:0] product_qs;
  logic signed [27:0] product_qc;
  logic signed [27:0] product_is;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic               input_clock;
  logic               product_clock;
  logic               rotated_clock;

  // pair position and slip
  assign accept = eq_sym_valid & ~(slip_pending | slip_pair);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slip_pending <= 1'b0;
      pair_second <= 1'b0;
      input_valid <= 1'b0;
      input_second <= 1'b0;
      product_valid <= 1'b0;
      product_second <= 1'b0;
      rotated_valid <= 1'b0;
      rotated_second <= 1'b0;
    end else if (flush) begin
      slip_pending <= 1'b0;
      pair_second <= 1'b0;
      input_valid <= 1'b0;
      input_second <= 1'b0;
      product_valid <= 1'b0;
      product_second <= 1'b0;
      rotated_valid <= 1'b0;
      rotated_second <= 1'b0;
    end else begin
      slip_pending <= eq_sym_valid ? 1'b0 : (slip_pending | slip_pair);
      pair_second <= pair_second ^ accept;
      input_valid <= accept;
      input_second <= pair_second;
      product_valid <= input_valid;
      product_second <= input_second;
      rotated_valid <= product_valid;
      rotated_second <= product_second;
    end

  // input register
  clock_gate input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock or negedge rst_n)
    if (!rst_n) begin
      input_i <= '0;
      input_q <= '0;
    end else begin
      input_i <= eq_sym_i;
      input_q <= eq_sym_q;
    end

  // products
  clock_gate product_gate (
    .clk(clk),
    .enable(input_valid),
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
      product_ic <= input_i * phasor_cos;
      product_qs <= input_q * phasor_sin;
      product_qc <= input_q * phasor_cos;
      product_is <= input_i * phasor_sin;
    end

  // sums, rounding and saturation
  assign sum_i = product_ic + product_qs + 29'sd1024;
  assign sum_q = product_qc - product_is + 29'sd1024;
  assign scaled_i = sum_i[28:11];
  assign scaled_q = sum_q[28:11];

  clock_gate rotated_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(rotated_clock)
  );

  always_ff @(posedge rotated_clock or negedge rst_n)
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= saturate(scaled_i);
      rotated_q <= saturate(scaled_q);
    end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    else if (value < -18'sd32767)
      return -16'sd32767;
    else
      return value[15:0];
  endfunction

endmodule
