module timing_loop
  import ctr_address_map::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sync_rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic [2:0]         cfg_qam_k,
  input  logic [3:0]         cfg_timing_kp,
  input  logic [3:0]         cfg_timing_ki,

  input  logic               sampled,
  input  logic               decision_valid,
  input  logic signed [20:0] timing_error,

  output logic [15:0]        mu,
  output logic [2:0]         window,
  output logic               history_low,
  output logic               history_high,
  output logic signed [15:0] timing_freq
);

  localparam logic [2:0] StartWindow = 3'd2;

  logic [2:0]         qam_k;
  logic [4:0]         proportional_shift;
  logic [4:0]         integral_shift;
  logic signed [25:0] extended;
  logic signed [25:0] proportional_shifted;
  logic signed [25:0] integral_shifted;
  logic signed [24:0] proportional_floor;
  logic signed [24:0] integral_floor;
  logic               integral_high;
  logic               integral_low;
  logic signed [19:0] integrator_carry;
  logic signed [18:0] integrator_sum;
  logic signed [15:0] integrator;
  logic signed [16:0] proportional;
  logic signed [16:0] timing_step;
  logic               loop_valid;
  logic               loop_clock;
  logic               position_clock;

  // The gain shifts are summed from a local copy of the settings. The size
  // changes one edge ahead of a flush of the decoder, and a gain at a fixed
  // edge after its write.
  assign qam_k = (cfg_qam_k == 3'd0 || cfg_qam_k == 3'd7) ? 3'd6 : cfg_qam_k;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      proportional_shift <= 5'(TIMING_KP_RESET) + 5'(QAM_K_RESET) - 5'd1;
      integral_shift <= 5'(TIMING_KI_RESET) + 5'(QAM_K_RESET) - 5'd1;
    end else begin
      proportional_shift <= 5'(cfg_timing_kp) + 5'(qam_k) - 5'd1;
      integral_shift <= 5'(cfg_timing_ki) + 5'(qam_k) - 5'd1;
    end

  // error scaled to 2^-16 sample, then the gain shifts, rounding half up
  // The error sits one bit up, so the bit below the cut comes out in bit 0.
  assign extended = {timing_error, 5'd0};
  assign proportional_shifted = extended >>> proportional_shift;
  assign integral_shifted = extended >>> integral_shift;
  assign proportional_floor = proportional_shifted[25:1];
  assign integral_floor = integral_shifted[25:1];

  // The rounding bit enters as the carry into a two-operand add. A step beyond
  // 18 bits saturates the integrator whatever its value, so the add is 19 bits
  // wide and the upper bits of the step are tested beside it.
  assign integral_high = !integral_floor[24] && integral_floor[23:17] != '0;
  assign integral_low = integral_floor[24] && integral_floor[23:17] != '1;
  assign integrator_carry = {19'(timing_freq), 1'b1} + {integral_floor[18:0], integral_shifted[0]};
  assign integrator_sum = integrator_carry[19:1];

  always_comb
    if (integral_high || (!integral_low && integrator_sum > 19'sd32767))
      integrator = 16'sd32767;
    else if (integral_low || integrator_sum < -19'sd32767)
      integrator = -16'sd32767;
    else
      integrator = integrator_sum[15:0];

  always_comb
    if (proportional_floor >= 25'sd65535)
      proportional = 17'sd65535;
    else if (proportional_floor <= -25'sd65536)
      proportional = -17'sd65535;
    else
      proportional = proportional_floor[16:0] + 17'(proportional_shifted[0]);

  clock_gate loop_gate (
    .clk(clk),
    .enable(decision_valid | flush | ~sync_rst_n),
    .test_enable(scan_en),
    .gated_clk(loop_clock)
  );

  // the register port reads the integrator, so it has no asynchronous clear
  always_ff @(posedge loop_clock)
    if (!sync_rst_n || flush)
      timing_freq <= '0;
    else
      timing_freq <= integrator;

  always_ff @(posedge loop_clock or negedge rst_n)
    if (!rst_n)
      timing_step <= '0;
    else if (flush)
      timing_step <= '0;
    else
      timing_step <= proportional;

  // fractional delay and window offset
  // The frequency term is added once for every symbol sampled on eq_sym_,
  // discarded ones included, and the proportional term with each update. The
  // three outcomes of the saturated sum are added to mu side by side, each
  // with its window move, and the saturation test only selects among them.
  logic signed [17:0] frequency_term;
  logic signed [16:0] proportional_term;
  logic               position_update;
  logic signed [17:0] advance;
  logic signed [18:0] position_free;
  logic signed [18:0] position_high;
  logic signed [18:0] position_low;
  logic signed [18:0] position;
  logic [4:0]         move_free;
  logic [4:0]         move_high;
  logic [4:0]         move_low;
  logic [4:0]         move;

  assign frequency_term = sampled ? 18'(timing_freq) : '0;
  assign proportional_term = loop_valid ? timing_step : '0;
  assign position_update = sampled | loop_valid;
  assign advance = frequency_term + 18'(proportional_term);
  assign position_free = 19'(mu) + 19'(frequency_term) + 19'(proportional_term);
  assign position_high = 19'(mu) + 19'sd65535;
  assign position_low = 19'(mu) - 19'sd65535;
  assign move_free = window_move(window, position_free[18:16]);
  assign move_high = window_move(window, position_high[18:16]);
  assign move_low = window_move(window, position_low[18:16]);

  always_comb
    if (advance > 18'sd65535) begin
      position = position_high;
      move = move_high;
    end else if (advance < -18'sd65535) begin
      position = position_low;
      move = move_low;
    end else begin
      position = position_free;
      move = move_free;
    end

  clock_gate position_gate (
    .clk(clk),
    .enable(position_update | flush),
    .test_enable(scan_en),
    .gated_clk(position_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n)
    if (!rst_n) begin
      mu <= '0;
      window <= StartWindow;
    end else if (flush) begin
      mu <= '0;
      window <= StartWindow;
    end else begin
      mu <= position[15:0];
      window <= move[2:0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loop_valid <= 1'b0;
      history_low <= 1'b0;
      history_high <= 1'b0;
    end else if (flush) begin
      loop_valid <= 1'b0;
      history_low <= 1'b0;
      history_high <= 1'b0;
    end else begin
      loop_valid <= decision_valid;
      history_low <= position_update & move[4];
      history_high <= position_update & move[3];
    end

  // window after a move by the whole samples of the position, recentred when
  // it runs off either end, with the low and high flags
  function automatic logic [4:0] window_move(input logic [2:0] current, input logic [2:0] whole);
    logic signed [3:0] moved;
    moved = $signed({1'b0, current}) - $signed({whole[2], whole});
    if (moved < 0)
      return {2'b01, 3'd1};
    else if (moved > 4'sd4)
      return {2'b10, 3'd3};
    else
      return {2'b00, moved[2:0]};
  endfunction

endmodule
