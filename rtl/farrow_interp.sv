module farrow_interp
  import farrow_coefficients_pkg::*;
#(
  parameter int INTERP_TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               scan_en,
  input  logic               flush,

  input  logic signed [11:0] adc_i,
  input  logic signed [11:0] adc_q,

  input  logic [15:0]        mu,
  input  logic [2:0]         window,

  output logic               eq_smp_valid,
  output logic signed [13:0] eq_smp_i,
  output logic signed [13:0] eq_smp_q
);

  localparam int Taps = INTERP_TAPS;
  localparam int History = INTERP_TAPS + 4;
  localparam int FirstStart = INTERP_TAPS / 2 + 7;
  localparam int Width = 29;
  localparam int Digits = 16;
  localparam int ProductWidth = 32;
  localparam int MaxRows = 8 * INTERP_TAPS;
  localparam logic [ProductWidth-1:0] RoundingRow = 32'd2 << 12;

  typedef logic [1:0][ProductWidth-1:0] carry_save_t;
  typedef logic [MaxRows-1:0][ProductWidth-1:0] row_set_t;

  // sample history, q one cycle behind i so that both lanes share the filters
  logic signed [11:0] history_i [History];
  logic signed [11:0] history_q [History];
  logic signed [11:0] delayed_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delayed_q <= '0;
      for (int n = 0; n < History; n++) begin
        history_i[n] <= '0;
        history_q[n] <= '0;
      end
    end else begin
      history_i[0] <= adc_i;
      delayed_q <= adc_q;
      history_q[0] <= delayed_q;
      for (int n = 1; n < History; n++) begin
        history_i[n] <= history_i[n-1];
        history_q[n] <= history_q[n-1];
      end
    end

  // output cadence
  logic [4:0] start_count;
  logic       running;
  logic       lane;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_count <= '0;
      running <= 1'b0;
      lane <= 1'b0;
    end else if (flush) begin
      start_count <= '0;
      running <= 1'b0;
      lane <= 1'b0;
    end else if (!running) begin
      start_count <= start_count + 5'd1;
      running <= start_count == 5'(FirstStart - 1);
    end else
      lane <= ~lane;

  // window select
  logic                      select_valid;
  logic                      select_lane;
  logic [2:0]                select_window;
  logic [11:0]               select_mu;
  logic signed [11:0]        select_tap [Taps];
  logic [2:0]                next_window;
  logic [11:0]               next_mu;
  logic signed [11:0]        next_tap [Taps];
  logic                      pipeline_clock;

  assign next_window = lane ? select_window : window;
  assign next_mu = lane ? select_mu : mu[15:4];

  always_comb
    for (int j = 0; j < Taps; j++)
      next_tap[j] = lane ? history_q[int'(next_window) + Taps - 1 - j] : history_i[int'(next_window) + Taps - 1 - j];

  clock_gate pipeline_gate (
    .clk(clk),
    .enable(running | flush),
    .test_enable(scan_en),
    .gated_clk(pipeline_clock)
  );

  // branch filters in carry-save form
  // Each coefficient is split into its canonical signed digits, so a product is
  // a few shifted copies of the sample. A sample enters with its sign bit
  // inverted as a 12-bit unsigned field, and the bias of all fields of a branch
  // is one constant row. The carry-propagate add is left to the next stage.
  logic                      partial_valid;
  logic                      partial_lane;
  logic [11:0]               partial_mu;
  logic [Width-1:0]          partial_sum [4];
  logic [Width-1:0]          partial_carry [4];
  logic [Width-1:0]          next_sum [4];
  logic [Width-1:0]          next_carry [4];
  logic [11:0]               offset_tap [Taps];
  logic [11:0]               inverted_tap [Taps];

  always_comb
    for (int j = 0; j < Taps; j++) begin
      offset_tap[j] = select_tap[j] ^ 12'h800;
      inverted_tap[j] = ~offset_tap[j];
    end

  for (genvar m = 0; m < 4; m++) begin : filter
    localparam int Terms = term_count(Taps, m);
    row_set_t                rows;
    carry_save_t             words;

    for (genvar r = 0; r < MaxRows; r++) begin : term
      localparam int Tap = term_tap(Taps, m, r);
      localparam int Shift = term_shift(Taps, m, r);
      localparam bit Negative = term_negative(Taps, m, r);
      if (r < Terms) begin : sample
        assign rows[r] = ProductWidth'(Negative ? inverted_tap[Tap] : offset_tap[Tap]) << Shift;
      end else if (r == Terms) begin : bias
        assign rows[r] = ProductWidth'(term_bias(Taps, m));
      end else begin : unused
        assign rows[r] = '0;
      end
    end

    assign words = compress(rows, Terms + 1);
    assign next_sum[m] = words[0][Width-1:0];
    assign next_carry[m] = words[1][Width-1:0];
  end

  // horner evaluation in carry-save form
  // Each step leaves its product as a sum and a carry word, and the next step
  // multiplies both words, so the only carry-propagate add of the chain comes
  // after the last step.
  logic                      branch_valid;
  logic                      branch_lane;
  logic [11:0]               branch_mu;
  logic signed [19:0]        branch [4];
  logic [Width-1:0]          branch_sum [4];
  logic                      horner1_valid;
  logic                      horner1_lane;
  logic [11:0]               horner1_mu;
  carry_save_t               horner1;
  logic signed [19:0]        horner1_branch [2];
  logic                      horner2_valid;
  logic                      horner2_lane;
  logic [11:0]               horner2_mu;
  carry_save_t               horner2;
  logic signed [19:0]        horner2_branch;
  logic                      horner3_valid;
  logic                      horner3_lane;
  carry_save_t               horner3;

  always_comb
    for (int m = 0; m < 4; m++)
      branch_sum[m] = partial_sum[m] + partial_carry[m];

  always_ff @(posedge pipeline_clock or negedge rst_n)
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_lane <= 1'b0;
      select_window <= '0;
      select_mu <= '0;
      partial_valid <= 1'b0;
      partial_lane <= 1'b0;
      partial_mu <= '0;
      branch_valid <= 1'b0;
      branch_lane <= 1'b0;
      branch_mu <= '0;
      horner1_valid <= 1'b0;
      horner1_lane <= 1'b0;
      horner1_mu <= '0;
      horner2_valid <= 1'b0;
      horner2_lane <= 1'b0;
      horner2_mu <= '0;
      horner3_valid <= 1'b0;
      horner3_lane <= 1'b0;
      horner1 <= '0;
      horner2 <= '0;
      horner2_branch <= '0;
      horner3 <= '0;
      for (int j = 0; j < Taps; j++)
        select_tap[j] <= '0;
      for (int m = 0; m < 4; m++) begin
        partial_sum[m] <= '0;
        partial_carry[m] <= '0;
        branch[m] <= '0;
      end
      for (int m = 0; m < 2; m++)
        horner1_branch[m] <= '0;
    end else if (flush) begin
      select_valid <= 1'b0;
      partial_valid <= 1'b0;
      branch_valid <= 1'b0;
      horner1_valid <= 1'b0;
      horner2_valid <= 1'b0;
      horner3_valid <= 1'b0;
    end else begin
      select_valid <= running;
      select_lane <= lane;
      select_window <= next_window;
      select_mu <= next_mu;
      for (int j = 0; j < Taps; j++)
        select_tap[j] <= next_tap[j];

      partial_valid <= select_valid;
      partial_lane <= select_lane;
      partial_mu <= select_mu;
      for (int m = 0; m < 4; m++) begin
        partial_sum[m] <= next_sum[m];
        partial_carry[m] <= next_carry[m];
      end

      branch_valid <= partial_valid;
      branch_lane <= partial_lane;
      branch_mu <= partial_mu;
      for (int m = 0; m < 4; m++)
        branch[m] <= branch_sum[m][28:9];

      horner1_valid <= branch_valid;
      horner1_lane <= branch_lane;
      horner1_mu <= branch_mu;
      horner1 <= horner_first(branch[3], branch_mu, branch[2]);
      horner1_branch[0] <= branch[1];
      horner1_branch[1] <= branch[0];

      horner2_valid <= horner1_valid;
      horner2_lane <= horner1_lane;
      horner2_mu <= horner1_mu;
      horner2 <= horner_next(horner1, horner1_mu, horner1_branch[0], '0);
      horner2_branch <= horner1_branch[1];

      horner3_valid <= horner2_valid;
      horner3_lane <= horner2_lane;
      horner3 <= horner_next(horner2, horner2_mu, horner2_branch, RoundingRow);
    end

  // output, i held one cycle for its q
  logic signed [13:0] hold_i;
  logic               hold_clock;
  logic               output_clock;

  clock_gate hold_gate (
    .clk(clk),
    .enable(horner3_valid & ~horner3_lane),
    .test_enable(scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n)
    if (!rst_n)
      hold_i <= '0;
    else
      hold_i <= output_scale(horner3);

  // port registers
  // None has an asynchronous clear, because the assertion of a clear is not
  // timed. The valid is reset through its D input and the data has no reset.
  clock_gate output_gate (
    .clk(clk),
    .enable(horner3_valid & horner3_lane),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    eq_smp_i <= hold_i;
    eq_smp_q <= output_scale(horner3);
  end

  always_ff @(posedge clk)
    if (!active || flush)
      eq_smp_valid <= 1'b0;
    else
      eq_smp_valid <= horner3_valid & horner3_lane;

  // The first step takes the branch value whole. Its sign bit is inverted,
  // which adds 2^19, and the product is corrected by a row of -mu * 2^19. The
  // addend enters 12 bits up, which equals adding it after the shift.
  function automatic carry_save_t horner_first(input logic signed [19:0] value, input logic [11:0] delay,
                                               input logic signed [19:0] addend);
    row_set_t                rows;
    logic [19:0]             offset_value;
    offset_value = value ^ 20'h80000;
    rows = '0;
    for (int i = 0; i < 12; i++)
      rows[i] = delay[i] ? ProductWidth'(offset_value) << i : '0;
    rows[12] = {addend, 12'd0};
    rows[13] = {1'b1, ~delay, 19'd0};
    rows[14] = ProductWidth'(1) << 19;
    return compress(rows, 15);
  endfunction

  // A later step takes the value in carry-save form: the two words above bit
  // 12, plus the carry out of the bits below, less 2^20 for the wrap of that
  // sum and again for its sign. Both corrections come from a short carry chain
  // beside the adder tree and enter it as rows of -mu * 2^20.
  function automatic carry_save_t horner_next(input carry_save_t value, input logic [11:0] delay,
                                              input logic signed [19:0] addend, input logic [ProductWidth-1:0] constant);
    row_set_t                rows;
    logic [12:0]             low;
    logic [20:0]             high;
    rows = '0;
    low = 13'(value[0][11:0]) + 13'(value[1][11:0]);
    high = 21'(value[0][31:12]) + 21'(value[1][31:12]) + 21'(low[12]);
    for (int i = 0; i < 12; i++) begin
      rows[i] = delay[i] ? ProductWidth'(value[0][31:12]) << i : '0;
      rows[12+i] = delay[i] ? ProductWidth'(value[1][31:12]) << i : '0;
    end
    rows[24] = low[12] ? ProductWidth'(delay) : '0;
    rows[25] = {addend, 12'd0};
    rows[26] = constant + (ProductWidth'(1) << 21);
    rows[27] = {~(high[19] ? delay : 12'd0), 20'd0};
    rows[28] = {~(high[20] ? delay : 12'd0), 20'd0};
    return compress(rows, 29);
  endfunction

  // rows reduced in place by levels of 3:2 adders to a sum and a carry word
  function automatic carry_save_t compress(input row_set_t rows, input int count);
    row_set_t                tree;
    logic [ProductWidth-1:0] a;
    logic [ProductWidth-1:0] b;
    logic [ProductWidth-1:0] c;
    tree = rows;
    for (int l = 0; l < level_count(count); l++) begin
      for (int g = 0; g < level_size(count, l) / 3; g++) begin
        a = tree[3*g];
        b = tree[3*g+1];
        c = tree[3*g+2];
        tree[2*g] = a ^ b ^ c;
        tree[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * (level_size(count, l) / 3); r < level_size(count, l); r++)
        tree[r-level_size(count, l)/3] = tree[r];
    end
    return {tree[1], tree[0]};
  endfunction

  // the one carry-propagate add of the chain, then four fractional bits to
  // two, saturated (the last step has already added the rounding half)
  function automatic logic signed [13:0] output_scale(input carry_save_t value);
    logic [ProductWidth-1:0] total;
    logic signed [17:0]      rounded;
    total = value[0] + value[1];
    rounded = total[31:14];
    if (rounded > 18'sd8191)
      return 14'sd8191;
    else if (rounded < -18'sd8191)
      return -14'sd8191;
    else
      return rounded[13:0];
  endfunction

  // signed digit of a coefficient at one bit position (non-adjacent form)
  function automatic int signed_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int b = 0; b <= position; b++) begin
      digit = (rest & 1) != 0 ? 2 - (rest & 3) : 0;
      rest = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  function automatic int term_count(input int taps, input int order);
    int count;
    count = 0;
    for (int j = 0; j < taps; j++)
      for (int b = 0; b < Digits; b++)
        if (signed_digit(farrow_coefficient(taps, order, j), b) != 0)
          count++;
    return count;
  endfunction

  // tap, shift and sign of the nth nonzero digit of a branch filter
  function automatic int term_field(input int taps, input int order, input int term, input int field);
    int count;
    int digit;
    count = 0;
    for (int j = 0; j < taps; j++)
      for (int b = 0; b < Digits; b++) begin
        digit = signed_digit(farrow_coefficient(taps, order, j), b);
        if (digit != 0) begin
          if (count == term)
            return field == 0 ? j : field == 1 ? b : int'(digit < 0);
          count++;
        end
      end
    return 0;
  endfunction

  function automatic int term_tap(input int taps, input int order, input int term);
    return term_field(taps, order, term, 0);
  endfunction

  function automatic int term_shift(input int taps, input int order, input int term);
    return term_field(taps, order, term, 1);
  endfunction

  function automatic bit term_negative(input int taps, input int order, input int term);
    return term_field(taps, order, term, 2) != 0;
  endfunction

  // a sample x enters as x + 2048, so a term +x << b carries a bias of
  // -2048 << b and a term -x << b, taken as 4095 - (x + 2048), one of -2047 << b
  function automatic logic [Width-1:0] term_bias(input int taps, input int order);
    logic [Width-1:0] bias;
    int digit;
    bias = '0;
    for (int j = 0; j < taps; j++)
      for (int b = 0; b < Digits; b++) begin
        digit = signed_digit(farrow_coefficient(taps, order, j), b);
        if (digit > 0)
          bias = bias - (Width'(2048) << b);
        else if (digit < 0)
          bias = bias - (Width'(2047) << b);
      end
    return bias;
  endfunction

  // rows left after each level of 3:2 adders
  function automatic int level_size(input int rows, input int level);
    int size;
    size = rows;
    for (int l = 0; l < level; l++)
      size = 2 * (size / 3) + size % 3;
    return size;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    count = 0;
    while (level_size(rows, count) > 2)
      count++;
    return count;
  endfunction

endmodule
