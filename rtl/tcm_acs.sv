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
  logic                   best_valid;

  // add, compare, select
  // The four candidates of a state are compared pairwise in parallel, and the
  // two-level selection is then a function of the six results.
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
          beats[s][x][y] = (x > y) ? precedes(candidate[s][x], candidate[s][y]) : 1'b0;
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

  // best state, ties to the lower state number
  // every pair of states is compared at once, the tree only selects results
  logic       state_beats [8][8];
  logic [2:0] best_of_two [4];
  logic [2:0] best_of_four [2];
  logic [2:0] next_best;
  logic       best_clock;

  always_comb begin
    for (int x = 0; x < 8; x++)
      for (int y = 0; y < 8; y++)
        state_beats[x][y] = (x > y) ? precedes(path_metric[x], path_metric[y]) : 1'b0;
    for (int i = 0; i < 4; i++)
      best_of_two[i] = state_beats[2*i+1][2*i] ? 3'(2*i+1) : 3'(2*i);
    for (int i = 0; i < 2; i++)
      best_of_four[i] = state_beats[best_of_two[2*i+1]][best_of_two[2*i]] ? best_of_two[2*i+1] : best_of_two[2*i];
    next_best = state_beats[best_of_four[1]][best_of_four[0]] ? best_of_four[1] : best_of_four[0];
  end

  clock_gate best_gate (
    .clk(clk),
    .enable(acs_valid),
    .test_enable(scan_en),
    .gated_clk(best_clock)
  );

  // The 2d subsets that each state would decide are registered with the best
  // state, so that the decision stage only selects them. The slicer holds
  // pair_select until the metrics of the next step, at least four cycles on.
  logic [2:0] state_subset [8];
  logic [3:0] state_pair [8];

  always_comb
    for (int s = 0; s < 8; s++)
      state_subset[s] = {survivor[s], s[2]};

  always_ff @(posedge best_clock or negedge rst_n)
    if (!rst_n) begin
      best_state <= '0;
      for (int s = 0; s < 8; s++)
        state_pair[s] <= '0;
    end else begin
      best_state <= next_best;
      for (int s = 0; s < 8; s++)
        state_pair[s] <= pair_subsets(state_subset[s], pair_select[state_subset[s]]);
    end

  // tentative decision and its error terms
  logic [3:0] decided_pair;
  logic [1:0] subset0;
  logic [1:0] subset1;
  logic       decision_clock;
  logic       previous_clock;

  assign decided_pair = state_pair[best_state];
  assign subset0 = decided_pair[3:2];
  assign subset1 = decided_pair[1:0];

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
      phase_error <= phase_term0[subset0] + phase_term1[subset1];
      timing_error <= timing_term_previous - timing_term0[subset0];
      lms_error0_i <= error0_i[subset0[0]];
      lms_error0_q <= error0_q[subset0[1]];
      lms_error1_i <= error1_i[subset1[0]];
      lms_error1_q <= error1_q[subset1[1]];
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
      previous_index_i <= index1_i[subset1[0]];
      previous_index_q <= index1_q[subset1[1]];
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
