module tcm_acs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic               metric_valid,
  input  logic [11:0]        branch_metric [8],
  input  logic [7:0]         pair_select,
  input  logic signed [19:0] phase_term0 [4],
  input  logic signed [19:0] phase_term1 [4],
  input  logic signed [19:0] timing_term0 [4],
  input  logic signed [19:0] timing_term_previous,
  input  logic signed [15:0] error0_i [2],
  input  logic signed [15:0] error0_q [2],
  input  logic signed [15:0] error1_i [2],
  input  logic signed [15:0] error1_q [2],
  input  logic signed [6:0]  index1_i [2],
  input  logic signed [6:0]  index1_q [2],
  input  logic signed [11:0] symbol0_i,
  input  logic signed [11:0] symbol0_q,
  input  logic signed [11:0] symbol1_i,
  input  logic signed [11:0] symbol1_q,

  output logic               step_valid,
  output logic [15:0]        step_decisions,
  output logic [2:0]         step_best_state,
  output logic signed [11:0] step_sym0_i,
  output logic signed [11:0] step_sym0_q,
  output logic signed [11:0] step_sym1_i,
  output logic signed [11:0] step_sym1_q,

  output logic               best_valid,
  output logic               decision_valid,
  output logic signed [20:0] phase_error,
  output logic signed [20:0] timing_error,
  output logic signed [15:0] lms_error0_i,
  output logic signed [15:0] lms_error0_q,
  output logic signed [15:0] lms_error1_i,
  output logic signed [15:0] lms_error1_q,
  output logic signed [6:0]  previous_index_i,
  output logic signed [6:0]  previous_index_q
);

  localparam int MetricWidth = 15;

  logic [MetricWidth-1:0] path_metric [8];
  logic [1:0]             survivor [8];
  logic                   acs_valid;
  logic [2:0]             best_state;

  // add, compare, select
  // A compare is the sign of the difference of two predecessor metrics plus
  // the difference of two branch metrics. The metric differences are
  // registered in the cycle after the ACS, which is safe because steps are at
  // least four cycles apart, so each compare is one carry-save level and one
  // carry chain from the branch metric registers.
  logic [MetricWidth-1:0] metric_difference [2][6];
  logic [MetricWidth-1:0] candidate [8][4];
  logic                   beats [8][4][4];
  logic [1:0]             winner_low [8];
  logic [1:0]             winner_high [8];
  logic [1:0]             winner [8];
  logic [MetricWidth-1:0] next_metric [8];
  logic                   path_clock;

  always_comb
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 4; b++)
        candidate[s][b] = path_metric[predecessor(s[2:0], b[1:0])] + {3'd0, branch_metric[{b[1:0], s[2]}]};
      for (int x = 0; x < 4; x++)
        for (int y = 0; y < 4; y++)
          if (x <= y)
            beats[s][x][y] = 1'b0;
          else if ((s[1:0] ^ x[1:0]) > (s[1:0] ^ y[1:0]))
            beats[s][x][y] = difference_sign(metric_difference[s[2]][pair_index(s[1:0] ^ y[1:0], s[1:0] ^ x[1:0])], 1'b0,
                                             branch_metric[2*x+s[2]], branch_metric[2*y+s[2]]);
          else
            beats[s][x][y] = difference_sign(metric_difference[s[2]][pair_index(s[1:0] ^ x[1:0], s[1:0] ^ y[1:0])], 1'b1,
                                             branch_metric[2*x+s[2]], branch_metric[2*y+s[2]]);
      winner_low[s] = beats[s][1][0] ? 2'd1 : 2'd0;
      winner_high[s] = beats[s][3][2] ? 2'd3 : 2'd2;
      winner[s] = beats[s][winner_high[s]][winner_low[s]] ? winner_high[s] : winner_low[s];
      next_metric[s] = '0;
      for (int b = 0; b < 4; b++)
        next_metric[s] = next_metric[s] | (candidate[s][b] & {MetricWidth{winner[s] == b[1:0]}});
    end

  clock_gate path_gate (
    .clk(clk),
    .enable(metric_valid | flush),
    .test_enable(scan_en),
    .gated_clk(path_clock)
  );

  always_ff @(posedge path_clock or negedge rst_n)
    if (!rst_n)
      for (int s = 0; s < 8; s++) begin
        path_metric[s] <= '0;
        survivor[s] <= '0;
      end
    else if (flush)
      for (int s = 0; s < 8; s++) begin
        path_metric[s] <= '0;
        survivor[s] <= '0;
      end
    else
      for (int s = 0; s < 8; s++) begin
        path_metric[s] <= next_metric[s];
        survivor[s] <= winner[s];
      end

  // metric differences, later state minus earlier state of each group
  logic [MetricWidth-1:0] next_difference [2][6];
  logic                   difference_clock;

  always_comb
    for (int g = 0; g < 2; g++)
      for (int u = 0; u < 4; u++)
        for (int v = u + 1; v < 4; v++)
          next_difference[g][pair_index(u[1:0], v[1:0])] = path_metric[2*v+g] - path_metric[2*u+g];

  clock_gate difference_gate (
    .clk(clk),
    .enable(acs_valid | flush),
    .test_enable(scan_en),
    .gated_clk(difference_clock)
  );

  always_ff @(posedge difference_clock or negedge rst_n)
    if (!rst_n)
      for (int g = 0; g < 2; g++)
        for (int p = 0; p < 6; p++)
          metric_difference[g][p] <= '0;
    else if (flush)
      for (int g = 0; g < 2; g++)
        for (int p = 0; p < 6; p++)
          metric_difference[g][p] <= '0;
    else
      for (int g = 0; g < 2; g++)
        for (int p = 0; p < 6; p++)
          metric_difference[g][p] <= next_difference[g][p];

  // phase and timing errors of every candidate
  // The first symbol's terms come straight from the slicer's hold registers.
  // The next pair's first symbol replaces them one edge after this stage at
  // the earliest.
  logic signed [20:0] subset_phase [8];
  logic signed [20:0] first_timing [4];
  logic [3:0]         candidate_pair [8];
  logic               term_clock;

  always_comb
    for (int y = 0; y < 8; y++)
      candidate_pair[y] = pair_subsets(y[2:0], pair_select[y]);

  clock_gate term_gate (
    .clk(clk),
    .enable(metric_valid),
    .test_enable(scan_en),
    .gated_clk(term_clock)
  );

  always_ff @(posedge term_clock or negedge rst_n)
    if (!rst_n) begin
      for (int y = 0; y < 8; y++)
        subset_phase[y] <= '0;
      for (int c = 0; c < 4; c++)
        first_timing[c] <= '0;
    end else begin
      for (int y = 0; y < 8; y++)
        subset_phase[y] <= phase_term0[candidate_pair[y][3:2]] + phase_term1[candidate_pair[y][1:0]];
      for (int c = 0; c < 4; c++)
        first_timing[c] <= timing_term_previous - timing_term0[c];
    end

  // best state, ties to the lower state number
  // The metrics of a step lie within 2^14 of each other, so the modulo order
  // is a total order there and the selection tree always picks the lowest
  // state that no other state strictly precedes. That state is found from all
  // 28 compares at once.
  logic       state_beats [8][8];
  logic [7:0] best_hot;
  logic [2:0] next_best;
  logic       best_clock;

  always_comb begin
    for (int x = 0; x < 8; x++)
      for (int y = 0; y < 8; y++)
        state_beats[x][y] = (x > y) ? precedes(path_metric[x], path_metric[y]) : 1'b0;
    for (int s = 0; s < 8; s++) begin
      best_hot[s] = 1'b1;
      for (int t = 0; t < s; t++)
        best_hot[s] = best_hot[s] & state_beats[s][t];
      for (int t = s + 1; t < 8; t++)
        best_hot[s] = best_hot[s] & ~state_beats[t][s];
    end
    next_best = '0;
    for (int s = 0; s < 8; s++)
      next_best = next_best | (3'(s) & {3{best_hot[s]}});
  end

  // decision selects
  // The subset decided by each state is known before the search ends, and the
  // selects are registered in the form each consumer uses, so the decision
  // stage starts from flops with no decode ahead of the multiplexers.
  logic [2:0] state_subset [8];
  logic [3:0] state_pair [8];
  logic [2:0] next_subset;
  logic [3:0] next_pair;
  logic [7:0] phase_select;
  logic [3:0] timing_select;
  logic [1:0] first_subset;
  logic [1:0] second_subset;

  always_comb begin
    next_subset = '0;
    next_pair = '0;
    for (int s = 0; s < 8; s++) begin
      state_subset[s] = {survivor[s], s[2]};
      state_pair[s] = candidate_pair[state_subset[s]];
      next_subset = next_subset | (state_subset[s] & {3{best_hot[s]}});
      next_pair = next_pair | (state_pair[s] & {4{best_hot[s]}});
    end
  end

  clock_gate best_gate (
    .clk(clk),
    .enable(acs_valid),
    .test_enable(scan_en),
    .gated_clk(best_clock)
  );

  always_ff @(posedge best_clock or negedge rst_n)
    if (!rst_n) begin
      best_state <= '0;
      phase_select <= '0;
      timing_select <= '0;
      first_subset <= '0;
      second_subset <= '0;
    end else begin
      best_state <= next_best;
      for (int y = 0; y < 8; y++)
        phase_select[y] <= next_subset == y[2:0];
      for (int c = 0; c < 4; c++)
        timing_select[c] <= next_pair[3:2] == c[1:0];
      first_subset <= next_pair[3:2];
      second_subset <= next_pair[1:0];
    end

  // tentative decision and its error terms
  logic signed [20:0] selected_phase;
  logic signed [20:0] selected_timing;
  logic               decision_clock;
  logic               previous_clock;

  always_comb begin
    selected_phase = '0;
    for (int y = 0; y < 8; y++)
      selected_phase = selected_phase | (subset_phase[y] & {21{phase_select[y]}});
    selected_timing = '0;
    for (int c = 0; c < 4; c++)
      selected_timing = selected_timing | (first_timing[c] & {21{timing_select[c]}});
  end

  clock_gate decision_gate (
    .clk(clk),
    .enable(best_valid),
    .test_enable(scan_en),
    .gated_clk(decision_clock)
  );

  always_ff @(posedge decision_clock or negedge rst_n)
    if (!rst_n) begin
      phase_error <= '0;
      timing_error <= '0;
      lms_error0_i <= '0;
      lms_error0_q <= '0;
      lms_error1_i <= '0;
      lms_error1_q <= '0;
      step_decisions <= '0;
      step_best_state <= '0;
      step_sym0_i <= '0;
      step_sym0_q <= '0;
      step_sym1_i <= '0;
      step_sym1_q <= '0;
    end else begin
      phase_error <= selected_phase;
      timing_error <= selected_timing;
      lms_error0_i <= error0_i[first_subset[0]];
      lms_error0_q <= error0_q[first_subset[1]];
      lms_error1_i <= error1_i[second_subset[0]];
      lms_error1_q <= error1_q[second_subset[1]];
      for (int s = 0; s < 8; s++)
        step_decisions[2*s +: 2] <= survivor[s];
      step_best_state <= best_state;
      step_sym0_i <= symbol0_i;
      step_sym0_q <= symbol0_q;
      step_sym1_i <= symbol1_i;
      step_sym1_q <= symbol1_q;
    end

  // decided second symbol, used by the next step's timing term
  clock_gate previous_gate (
    .clk(clk),
    .enable(best_valid | flush),
    .test_enable(scan_en),
    .gated_clk(previous_clock)
  );

  always_ff @(posedge previous_clock or negedge rst_n)
    if (!rst_n) begin
      previous_index_i <= '0;
      previous_index_q <= '0;
    end else if (flush) begin
      previous_index_i <= '0;
      previous_index_q <= '0;
    end else begin
      previous_index_i <= index1_i[second_subset[0]];
      previous_index_q <= index1_q[second_subset[1]];
    end

  // stage valids
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      acs_valid <= 1'b0;
      best_valid <= 1'b0;
      decision_valid <= 1'b0;
      step_valid <= 1'b0;
    end else if (flush) begin
      acs_valid <= 1'b0;
      best_valid <= 1'b0;
      decision_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      acs_valid <= metric_valid;
      best_valid <= acs_valid;
      decision_valid <= best_valid;
      step_valid <= best_valid;
    end

  // predecessor of state s along the branch with decision 2*y2+y1
  function automatic logic [2:0] predecessor(input logic [2:0] state, input logic [1:0] branch);
    return {state[1] ^ branch[1], state[0] ^ branch[0], state[2]};
  endfunction

  // position of the state pair (low, high), low < high, in the difference registers
  function automatic int pair_index(input logic [1:0] low, input logic [1:0] high);
    return (low == 2'd0) ? int'(high) - 1 : int'(low) + int'(high);
  endfunction

  // sign of (difference + plus - minus) modulo 2^15, or of (plus - minus -
  // difference) when negate is set, as one 3:2 level and the carry into the
  // top bit
  function automatic logic difference_sign(input logic [MetricWidth-1:0] difference, input logic negate,
                                           input logic [11:0] plus, input logic [11:0] minus);
    logic [MetricWidth-1:0] a;
    logic [MetricWidth-1:0] b;
    logic [MetricWidth-1:0] c;
    logic [MetricWidth-1:0] sum;
    logic [MetricWidth-1:0] carry;
    logic [MetricWidth:0]   total;
    a = negate ? ~difference : difference;
    b = {3'd0, plus};
    c = ~{3'd0, minus};
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    carry[0] = 1'b1;
    total = {sum, 1'b1} + {carry, negate};
    return total[MetricWidth];
  endfunction

  // a before b in the modulo order
  function automatic logic precedes(input logic [MetricWidth-1:0] a, input logic [MetricWidth-1:0] b);
    logic [MetricWidth-1:0] difference;
    difference = a - b;
    return difference[MetricWidth-1];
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
