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

  output logic               sampled,
  output logic               input_valid,
  output logic               input_second,
  output logic               rotated_valid,
  output logic               rotated_second,
  output logic signed [15:0] rotated_i,
  output logic signed [15:0] rotated_q
);

  logic               slip_pending;
  logic               pair_second;
  logic               accept;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic               product_valid;
  logic               product_second;
  logic [28:0]        partial_sum_i;
  logic [28:0]        partial_carry_i;
  logic [28:0]        partial_sum_q;
  logic [28:0]        partial_carry_q;
  logic [28:0]        next_sum_i;
  logic [28:0]        next_carry_i;
  logic [28:0]        next_sum_q;
  logic [28:0]        next_carry_q;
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

  // Every symbol sampled on the port advances both NCOs, so this flag is
  // kept apart from the pair logic and is not cleared by a flush.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sampled <= 1'b0;
    else
      sampled <= eq_sym_valid;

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
  // Both products of each output and the rounding constant are reduced to one
  // sum and one carry word here, and the carry-propagate add is left to the
  // next stage, which keeps the multiplier stage within the cycle.
  always_comb begin
    rotate_sum(input_i, phasor_cos, input_q, phasor_sin, 1'b0, next_sum_i, next_carry_i);
    rotate_sum(input_q, phasor_cos, input_i, phasor_sin, 1'b1, next_sum_q, next_carry_q);
  end

  clock_gate product_gate (
    .clk(clk),
    .enable(input_valid),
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

  // sums, rounding and saturation
  assign sum_i = $signed(partial_sum_i + partial_carry_i);
  assign sum_q = $signed(partial_sum_q + partial_carry_q);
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
