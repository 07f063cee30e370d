module lms_error (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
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
  logic [28:0]        partial_sum_i;
  logic [28:0]        partial_carry_i;
  logic [28:0]        partial_sum_q;
  logic [28:0]        partial_carry_q;
  logic [28:0]        next_sum_i;
  logic [28:0]        next_carry_i;
  logic [28:0]        next_sum_q;
  logic [28:0]        next_carry_q;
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

  // products as sum and carry words, added in the next stage
  always_comb begin
    rotate_sum(error_i, error_cos, error_q, error_sin, 1'b1, next_sum_i, next_carry_i);
    rotate_sum(error_q, error_cos, error_i, error_sin, 1'b0, next_sum_q, next_carry_q);
  end

  clock_gate product_gate (
    .clk(clk),
    .enable(rotate),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n)
    if (!rst_n) begin
      partial_sum_i <= '0;
      partial_carry_i <= '0;
      partial_sum_q <= '0;
      partial_carry_q <= '0;
    end else begin
      partial_sum_i <= next_sum_i;
      partial_carry_i <= next_carry_i;
      partial_sum_q <= next_sum_q;
      partial_carry_q <= next_carry_q;
    end

  // back to the equalizer's phase
  assign full_i = partial_sum_i + partial_carry_i;
  assign full_q = partial_sum_q + partial_carry_q;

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

  // port registers, without an asynchronous clear because its assertion is
  // not timed
  clock_gate output_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    eq_err_i <= saturate14(sum_i);
    eq_err_q <= saturate14(sum_q);
  end

  always_ff @(posedge clk)
    if (!active || flush)
      eq_err_valid <= 1'b0;
    else
      eq_err_valid <= sum_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      second_delay <= '0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (flush) begin
      second_delay <= '0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      second_delay <= {second_delay[0], decision_valid};
      product_valid <= rotate;
      sum_valid <= product_valid;
    end

  function automatic logic signed [13:0] saturate14(input logic signed [17:0] value);
    if (value > 18'sd8191)
      return 14'sd8191;
    else if (value < -18'sd8191)
      return -14'sd8191;
    else
      return value[13:0];
  endfunction

  // x * c + y * s + 1024, or x * c - y * s + 1024 when negate is set, as a
  // sum and a carry word modulo 2^29: radix-4 booth digits of the phasor, the
  // +1 of each negative row placed in the free low bits of the next row
  task automatic rotate_sum(input logic signed [15:0] x, input logic signed [11:0] c,
                            input logic signed [15:0] y, input logic signed [11:0] s,
                            input logic negate, output logic [28:0] sum, output logic [28:0] carry);
    logic [28:0] rows [13];
    logic [5:0]  negative_c;
    logic [5:0]  negative_s;
    logic [28:0] level1 [9];
    logic [28:0] level2 [6];
    logic [28:0] level3 [4];
    logic [28:0] level4 [3];
    // icarus loses task outputs bound to a local array element, so these take them first
    logic [28:0] row;
    logic        negative;
    logic [28:0] partial_sum;
    logic [28:0] partial_carry;
    for (int j = 0; j < 6; j++) begin
      booth_row(x, {c[2*j+1], c[2*j], (j == 0) ? 1'b0 : c[2*j-1]}, 1'b0, 2*j, row, negative);
      rows[j] = row;
      negative_c[j] = negative;
      booth_row(y, {s[2*j+1], s[2*j], (j == 0) ? 1'b0 : s[2*j-1]}, negate, 2*j, row, negative);
      rows[6+j] = row;
      negative_s[j] = negative;
    end
    for (int j = 1; j < 6; j++) begin
      rows[j][2*j-2] = negative_c[j-1];
      rows[6+j][2*j-2] = negative_s[j-1];
    end
    rows[12] = '0;
    rows[12][10] = ~(negative_c[5] ^ negative_s[5]);
    rows[12][11] = negative_c[5] | negative_s[5];

    // carry-save tree, 13 rows to 2
    for (int g = 0; g < 4; g++) begin
      compress(rows[3*g], rows[3*g+1], rows[3*g+2], partial_sum, partial_carry);
      level1[2*g] = partial_sum;
      level1[2*g+1] = partial_carry;
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      compress(level1[3*g], level1[3*g+1], level1[3*g+2], partial_sum, partial_carry);
      level2[2*g] = partial_sum;
      level2[2*g+1] = partial_carry;
    end
    for (int g = 0; g < 2; g++) begin
      compress(level2[3*g], level2[3*g+1], level2[3*g+2], partial_sum, partial_carry);
      level3[2*g] = partial_sum;
      level3[2*g+1] = partial_carry;
    end
    compress(level3[0], level3[1], level3[2], level4[0], level4[1]);
    level4[2] = level3[3];
    compress(level4[0], level4[1], level4[2], sum, carry);
  endtask

  // one booth row, shifted to its weight, without the +1 of a negative row
  task automatic booth_row(input logic signed [15:0] multiplicand, input logic [2:0] triple,
                           input logic negate, input int weight,
                           output logic [28:0] row, output logic negative);
    logic        single;
    logic        double;
    logic [28:0] extended;
    logic [28:0] magnitude;
    single = triple[1] ^ triple[0];
    double = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    negative = triple[2] ^ negate;
    extended = 29'(multiplicand);
    magnitude = single ? extended : (double ? extended << 1 : '0);
    row = (negative ? ~magnitude : magnitude) << weight;
  endtask

  // 3:2 carry-save adder
  task automatic compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c,
                          output logic [28:0] sum, output logic [28:0] carry);
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endtask

endmodule
