module tcm_slicer
  import ctr_address_map::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic [2:0]         cfg_qam_k,

  input  logic               rotated_valid,
  input  logic               rotated_second,
  input  logic signed [15:0] rotated_i,
  input  logic signed [15:0] rotated_q,

  input  logic signed [6:0]  previous_index_i,
  input  logic signed [6:0]  previous_index_q,

  output logic               metric_valid,
  output logic [11:0]        branch_metric [8],
  output logic [7:0]         pair_select,
  output logic signed [19:0] phase_term0 [4],
  output logic signed [19:0] phase_term1 [4],
  output logic signed [19:0] timing_term0 [4],
  output logic signed [19:0] timing_term_previous,
  output logic signed [15:0] error0_i [2],
  output logic signed [15:0] error0_q [2],
  output logic signed [15:0] error1_i [2],
  output logic signed [15:0] error1_q [2],
  output logic signed [6:0]  index1_i [2],
  output logic signed [6:0]  index1_q [2],
  output logic signed [11:0] symbol0_i,
  output logic signed [11:0] symbol0_q,
  output logic signed [11:0] symbol1_i,
  output logic signed [11:0] symbol1_q
);

  // constellation constants
  // The size is copied every cycle, so the copy is already current at the
  // flush edge, and the decoding below starts next to its own register.
  // The squared distances take the size as a one-hot copy, so that their
  // scaling is a select rather than a shift.
  localparam logic [5:0] SIZE_SELECT_RESET = 6'd1 << (QAM_K_RESET - 3'd1);

  logic [2:0]         next_qam_k;
  logic [2:0]         qam_k;
  logic [5:0]         size_select;
  logic signed [16:0] delta;

  assign next_qam_k = (cfg_qam_k == 3'd0 || cfg_qam_k == 3'd7) ? 3'd6 : cfg_qam_k;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      qam_k <= QAM_K_RESET;
      size_select <= SIZE_SELECT_RESET;
    end else begin
      qam_k <= next_qam_k;
      size_select <= 6'd1 << (next_qam_k - 3'd1);
    end

  assign delta = 17'sd1 <<< (5'd14 - {2'b00, qam_k});

  // stage a: nearest point of each parity
  logic               a_valid;
  logic               a_second;
  logic signed [6:0]  a_index_i [2];
  logic signed [6:0]  a_index_q [2];
  logic signed [15:0] a_error_i [2];
  logic signed [15:0] a_error_q [2];
  logic signed [12:0] a_coarse_i;
  logic signed [12:0] a_coarse_q;
  logic signed [6:0]  next_index_i [2];
  logic signed [6:0]  next_index_q [2];
  logic signed [15:0] next_error_i [2];
  logic signed [15:0] next_error_q [2];
  logic               a_clock;

  always_comb
    for (int p = 0; p < 2; p++) begin
      nearest(rotated_i, p[0], next_index_i[p], next_error_i[p]);
      nearest(rotated_q, p[0], next_index_q[p], next_error_q[p]);
    end

  clock_gate a_gate (
    .clk(clk),
    .enable(rotated_valid),
    .test_enable(scan_en),
    .gated_clk(a_clock)
  );

  always_ff @(posedge a_clock or negedge rst_n)
    if (!rst_n) begin
      a_second <= 1'b0;
      a_coarse_i <= '0;
      a_coarse_q <= '0;
      for (int p = 0; p < 2; p++) begin
        a_index_i[p] <= '0;
        a_index_q[p] <= '0;
        a_error_i[p] <= '0;
        a_error_q[p] <= '0;
      end
    end else begin
      a_second <= rotated_second;
      a_coarse_i <= rotated_i[15:3];
      a_coarse_q <= rotated_q[15:3];
      for (int p = 0; p < 2; p++) begin
        a_index_i[p] <= next_index_i[p];
        a_index_q[p] <= next_index_q[p];
        a_error_i[p] <= next_error_i[p];
        a_error_q[p] <= next_error_q[p];
      end
    end

  // stage b: squared distances and error products
  logic               b_valid;
  logic               b_second;
  logic [10:0]        b_distance [4];
  logic signed [18:0] b_phase_a [2];
  logic signed [18:0] b_phase_b [2];
  logic signed [18:0] b_timing_a [2];
  logic signed [18:0] b_timing_b [2];
  logic signed [6:0]  b_index_i [2];
  logic signed [6:0]  b_index_q [2];
  logic signed [15:0] b_error_i [2];
  logic signed [15:0] b_error_q [2];
  logic signed [12:0] b_coarse_i;
  logic signed [12:0] b_coarse_q;
  logic [9:0]         square_i [2];
  logic [9:0]         square_q [2];
  logic signed [12:0] previous_coarse_i;
  logic signed [12:0] previous_coarse_q;
  logic signed [12:0] hold_coarse_i;
  logic signed [12:0] hold_coarse_q;
  logic               b_clock;

  always_comb
    for (int p = 0; p < 2; p++) begin
      square_i[p] = quantized_square(a_error_i[p]);
      square_q[p] = quantized_square(a_error_q[p]);
    end

  clock_gate b_gate (
    .clk(clk),
    .enable(a_valid),
    .test_enable(scan_en),
    .gated_clk(b_clock)
  );

  always_ff @(posedge b_clock or negedge rst_n)
    if (!rst_n) begin
      b_second <= 1'b0;
      b_coarse_i <= '0;
      b_coarse_q <= '0;
      for (int c = 0; c < 4; c++)
        b_distance[c] <= '0;
      for (int p = 0; p < 2; p++) begin
        b_phase_a[p] <= '0;
        b_phase_b[p] <= '0;
        b_timing_a[p] <= '0;
        b_timing_b[p] <= '0;
        b_index_i[p] <= '0;
        b_index_q[p] <= '0;
        b_error_i[p] <= '0;
        b_error_q[p] <= '0;
      end
    end else begin
      b_second <= a_second;
      b_coarse_i <= a_coarse_i;
      b_coarse_q <= a_coarse_q;
      for (int c = 0; c < 4; c++)
        b_distance[c] <= square_i[c % 2] + square_q[c / 2];
      for (int p = 0; p < 2; p++) begin
        b_phase_a[p] <= a_coarse_q * a_index_i[p];
        b_phase_b[p] <= a_coarse_i * a_index_q[p];
        b_timing_a[p] <= previous_coarse_i * a_index_i[p];
        b_timing_b[p] <= previous_coarse_q * a_index_q[p];
        b_index_i[p] <= a_index_i[p];
        b_index_q[p] <= a_index_q[p];
        b_error_i[p] <= a_error_i[p];
        b_error_q[p] <= a_error_q[p];
      end
    end

  // first symbol held for its partner
  // The phase and timing terms of the first symbol leave from here. The ACS
  // uses them only in the cycle of its metrics, before the next pair's first
  // symbol replaces them.
  logic [10:0]        hold_distance [4];
  logic signed [15:0] hold_error_i [2];
  logic signed [15:0] hold_error_q [2];
  logic               hold_clock;
  logic               previous_clock;

  clock_gate hold_gate (
    .clk(clk),
    .enable(b_valid & ~b_second),
    .test_enable(scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n)
    if (!rst_n) begin
      hold_coarse_i <= '0;
      hold_coarse_q <= '0;
      for (int c = 0; c < 4; c++) begin
        hold_distance[c] <= '0;
        phase_term0[c] <= '0;
        timing_term0[c] <= '0;
      end
      for (int p = 0; p < 2; p++) begin
        hold_error_i[p] <= '0;
        hold_error_q[p] <= '0;
      end
    end else begin
      hold_coarse_i <= b_coarse_i;
      hold_coarse_q <= b_coarse_q;
      for (int c = 0; c < 4; c++) begin
        hold_distance[c] <= b_distance[c];
        phase_term0[c] <= b_phase_a[c % 2] - b_phase_b[c / 2];
        timing_term0[c] <= b_timing_a[c % 2] + b_timing_b[c / 2];
      end
      for (int p = 0; p < 2; p++) begin
        hold_error_i[p] <= b_error_i[p];
        hold_error_q[p] <= b_error_q[p];
      end
    end

  // second symbol kept for the next step's timing term
  clock_gate previous_gate (
    .clk(clk),
    .enable((b_valid & b_second) | flush),
    .test_enable(scan_en),
    .gated_clk(previous_clock)
  );

  always_ff @(posedge previous_clock or negedge rst_n)
    if (!rst_n) begin
      previous_coarse_i <= '0;
      previous_coarse_q <= '0;
    end else if (flush) begin
      previous_coarse_i <= '0;
      previous_coarse_q <= '0;
    end else begin
      previous_coarse_i <= b_coarse_i;
      previous_coarse_q <= b_coarse_q;
    end

  // 4d subset metrics and candidate terms
  logic [11:0]        pair_metric [8][2];
  logic [3:0]         subsets [8][2];
  logic [19:0]        previous_sum;
  logic [19:0]        previous_carry;
  logic               metric_clock;

  // The previous step's decision lands at cycle 6, too late for stage b of the
  // second symbol, so its timing term is multiplied here, both products in
  // one carry-save tree.
  always_comb
    timing_sum(hold_coarse_i, previous_index_i, hold_coarse_q, previous_index_q, previous_sum, previous_carry);

  always_comb
    for (int y = 0; y < 8; y++)
      for (int w = 0; w < 2; w++) begin
        subsets[y][w] = pair_subsets(y[2:0], w[0]);
        pair_metric[y][w] = hold_distance[subsets[y][w][3:2]] + b_distance[subsets[y][w][1:0]];
      end

  clock_gate metric_gate (
    .clk(clk),
    .enable(b_valid & b_second),
    .test_enable(scan_en),
    .gated_clk(metric_clock)
  );

  always_ff @(posedge metric_clock or negedge rst_n)
    if (!rst_n) begin
      pair_select <= '0;
      timing_term_previous <= '0;
      symbol0_i <= '0;
      symbol0_q <= '0;
      symbol1_i <= '0;
      symbol1_q <= '0;
      for (int y = 0; y < 8; y++)
        branch_metric[y] <= '0;
      for (int c = 0; c < 4; c++)
        phase_term1[c] <= '0;
      for (int p = 0; p < 2; p++) begin
        error0_i[p] <= '0;
        error0_q[p] <= '0;
        error1_i[p] <= '0;
        error1_q[p] <= '0;
        index1_i[p] <= '0;
        index1_q[p] <= '0;
      end
    end else begin
      for (int y = 0; y < 8; y++) begin
        pair_select[y] <= pair_metric[y][1] < pair_metric[y][0];
        branch_metric[y] <= (pair_metric[y][1] < pair_metric[y][0]) ? pair_metric[y][1] : pair_metric[y][0];
      end
      for (int c = 0; c < 4; c++)
        phase_term1[c] <= b_phase_a[c % 2] - b_phase_b[c / 2];
      timing_term_previous <= previous_sum + previous_carry;
      for (int p = 0; p < 2; p++) begin
        error0_i[p] <= hold_error_i[p];
        error0_q[p] <= hold_error_q[p];
        error1_i[p] <= b_error_i[p];
        error1_q[p] <= b_error_q[p];
        index1_i[p] <= b_index_i[p];
        index1_q[p] <= b_index_q[p];
      end
      symbol0_i <= hold_coarse_i[12:1];
      symbol0_q <= hold_coarse_q[12:1];
      symbol1_i <= b_coarse_i[12:1];
      symbol1_q <= b_coarse_q[12:1];
    end

  // stage valids
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else if (flush) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      a_valid <= rotated_valid;
      b_valid <= a_valid;
      metric_valid <= b_valid & b_second;
    end

  // nearest point of one parity in one dimension
  task automatic nearest(input logic signed [15:0] x, input logic parity,
                         output logic signed [6:0] index, output logic signed [15:0] error);
    logic signed [16:0] offset;
    logic signed [16:0] position;
    logic signed [16:0] low_error;
    logic signed [16:0] high_error;
    logic signed [16:0] inner_error;
    logic [14:0]        quotient;
    logic signed [7:0]  edge_low;
    logic signed [7:0]  edge_high;
    logic signed [8:0]  inner_index;
    offset = parity ? -delta : delta;
    position = x + 17'sd16384 + offset;
    low_error = x + 17'sd16384 - (parity ? 3 * delta : delta);
    high_error = x - 17'sd16384 + (parity ? delta : 3 * delta);
    quotient = position[14:0] >> (5'd16 - {2'b00, qam_k});
    inner_index = 9'sd1 + (parity ? 9'sd2 : 9'sd0) - (9'sd1 <<< qam_k) + $signed({1'b0, quotient[5:0], 2'b00});
    inner_error = (position & ((delta <<< 2) - 17'sd1)) - (delta <<< 1);
    edge_low = 8'sd1 + (parity ? 8'sd2 : 8'sd0) - (8'sd1 <<< qam_k);
    edge_high = (8'sd1 <<< qam_k) - 8'sd3 + (parity ? 8'sd2 : 8'sd0);
    if (position < 0) begin
      index = edge_low[6:0];
      error = saturate16(low_error);
    end else if (position >= 17'sd32768) begin
      index = edge_high[6:0];
      error = saturate16(high_error);
    end else begin
      index = inner_index[6:0];
      error = inner_error[15:0];
    end
  endtask

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'sd32767;
    else if (value < -17'sd32767)
      return -16'sd32767;
    else
      return value[15:0];
  endfunction

  // x * m + y * n as a sum and a carry word modulo 2^20: radix-4 booth digits
  // of the indices, the +1 of each negative row placed in the free low bits
  // of the next row
  task automatic timing_sum(input logic signed [12:0] x, input logic signed [6:0] m,
                            input logic signed [12:0] y, input logic signed [6:0] n,
                            output logic [19:0] sum, output logic [19:0] carry);
    logic [19:0] rows [9];
    logic [7:0]  extended_m;
    logic [7:0]  extended_n;
    logic [3:0]  negative_m;
    logic [3:0]  negative_n;
    logic [19:0] level1 [6];
    logic [19:0] level2 [4];
    logic [19:0] level3 [3];
    // icarus loses task outputs bound to a local array element, so these take them first
    logic [19:0] row;
    logic        negative;
    logic [19:0] partial_sum;
    logic [19:0] partial_carry;
    extended_m = {m[6], m};
    extended_n = {n[6], n};
    for (int j = 0; j < 4; j++) begin
      booth_row(x, {extended_m[2*j+1], extended_m[2*j], (j == 0) ? 1'b0 : extended_m[2*j-1]}, 2*j, row, negative);
      rows[j] = row;
      negative_m[j] = negative;
      booth_row(y, {extended_n[2*j+1], extended_n[2*j], (j == 0) ? 1'b0 : extended_n[2*j-1]}, 2*j, row, negative);
      rows[4+j] = row;
      negative_n[j] = negative;
    end
    for (int j = 1; j < 4; j++) begin
      rows[j][2*j-2] = negative_m[j-1];
      rows[4+j][2*j-2] = negative_n[j-1];
    end
    rows[8] = '0;
    rows[8][6] = negative_m[3] ^ negative_n[3];
    rows[8][7] = negative_m[3] & negative_n[3];

    // carry-save tree, 9 rows to 2
    for (int g = 0; g < 3; g++) begin
      compress(rows[3*g], rows[3*g+1], rows[3*g+2], partial_sum, partial_carry);
      level1[2*g] = partial_sum;
      level1[2*g+1] = partial_carry;
    end
    for (int g = 0; g < 2; g++) begin
      compress(level1[3*g], level1[3*g+1], level1[3*g+2], partial_sum, partial_carry);
      level2[2*g] = partial_sum;
      level2[2*g+1] = partial_carry;
    end
    compress(level2[0], level2[1], level2[2], level3[0], level3[1]);
    level3[2] = level2[3];
    compress(level3[0], level3[1], level3[2], sum, carry);
  endtask

  // one booth row, shifted to its weight, without the +1 of a negative row
  task automatic booth_row(input logic signed [12:0] multiplicand, input logic [2:0] triple, input int weight,
                           output logic [19:0] row, output logic negative);
    logic        single;
    logic        double;
    logic [19:0] extended;
    logic [19:0] magnitude;
    single = triple[1] ^ triple[0];
    double = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    negative = triple[2];
    extended = 20'(multiplicand);
    magnitude = single ? extended : (double ? extended << 1 : '0);
    row = (negative ? ~magnitude : magnitude) << weight;
  endtask

  // 3:2 carry-save adder
  task automatic compress(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c,
                          output logic [19:0] sum, output logic [19:0] carry);
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endtask

  // m * (m + 1)
  function automatic logic [9:0] square_of(input logic [4:0] magnitude);
    case (magnitude)
      5'd0: return 10'd0;
      5'd1: return 10'd2;
      5'd2: return 10'd6;
      5'd3: return 10'd12;
      5'd4: return 10'd20;
      5'd5: return 10'd30;
      5'd6: return 10'd42;
      5'd7: return 10'd56;
      5'd8: return 10'd72;
      5'd9: return 10'd90;
      5'd10: return 10'd110;
      5'd11: return 10'd132;
      5'd12: return 10'd156;
      5'd13: return 10'd182;
      5'd14: return 10'd210;
      5'd15: return 10'd240;
      5'd16: return 10'd272;
      5'd17: return 10'd306;
      5'd18: return 10'd342;
      5'd19: return 10'd380;
      5'd20: return 10'd420;
      5'd21: return 10'd462;
      5'd22: return 10'd506;
      5'd23: return 10'd552;
      5'd24: return 10'd600;
      5'd25: return 10'd650;
      5'd26: return 10'd702;
      5'd27: return 10'd756;
      5'd28: return 10'd812;
      5'd29: return 10'd870;
      5'd30: return 10'd930;
      5'd31: return 10'd992;
    endcase
  endfunction

  // squared distance in units of delta squared over 64
  // The error is scaled by 2^(qam_k - 11) and clipped to -32 to 31, and the
  // magnitude m (31 when clipped) gives m * (m + 1) from the table above.
  function automatic logic [9:0] quantized_square(input logic signed [15:0] error);
    logic [15:0] folded;
    logic [4:0]  magnitude;
    folded = error ^ {16{error[15]}};
    magnitude = '0;
    for (int k = 1; k <= 6; k++)
      if (size_select[k-1])
        magnitude = magnitude | (((folded >> (16 - k)) != 16'd0) ? 5'd31 : 5'(folded >> (11 - k)));
    return square_of(magnitude);
  endfunction

  // 2d subsets (a=0, d=1, c=2, b=3) of the pair w of 4d subset y
  function automatic logic [3:0] pair_subsets(input logic [2:0] y, input logic w);
    logic [3:0] pair;
    case (y)
      3'd0: pair = {2'd0, 2'd0};
      3'd1: pair = {2'd0, 2'd2};
      3'd2: pair = {2'd0, 2'd3};
      3'd3: pair = {2'd2, 2'd0};
      3'd4: pair = {2'd1, 2'd2};
      3'd5: pair = {2'd0, 2'd1};
      3'd6: pair = {2'd1, 2'd1};
      default: pair = {2'd1, 2'd0};
    endcase
    return w ? pair ^ 4'b1111 : pair;
  endfunction

endmodule
