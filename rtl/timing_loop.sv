module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic [2:0]         cfg_qam_k,
  input  logic [3:0]         cfg_timing_kp,
  input  logic [3:0]         cfg_timing_ki,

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
  logic [4:0]         shift_p;
  logic [4:0]         shift_i;
  logic signed [24:0] normalized;
  logic signed [25:0] proportional_half;
  logic signed [25:0] integral_half;
  logic signed [24:0] proportional;
  logic signed [24:0] integral;
  logic signed [25:0] integrator_sum;
  logic signed [16:0] timing_step;
  logic               loop_valid;
  logic               loop_clock;
  logic               position_clock;

  assign qam_k = (cfg_qam_k == 3'd0 || cfg_qam_k == 3'd7) ? 3'd6 : cfg_qam_k;

  // error scaled to 2^-16 sample, then the gain shifts
  assign normalized = 25'(timing_error) <<< 4;
  assign shift_p = {2'b00, qam_k} - 5'd1 + {1'b0, cfg_timing_kp};
  assign shift_i = {2'b00, qam_k} - 5'd1 + {1'b0, cfg_timing_ki};
  assign proportional_half = $signed({normalized, 1'b0}) >>> shift_p;
  assign integral_half = $signed({normalized, 1'b0}) >>> shift_i;
  assign proportional = 25'((proportional_half + 26'sd1) >>> 1);
  assign integral = 25'((integral_half + 26'sd1) >>> 1);
  assign integrator_sum = 26'(timing_freq) + 26'(integral);

  clock_gate loop_gate (
    .clk(clk),
    .enable(decision_valid | flush),
    .test_enable(scan_en),
    .gated_clk(loop_clock)
  );

  always_ff @(posedge loop_clock or negedge rst_n)
    if (!rst_n) begin
      timing_freq <= '0;
      timing_step <= '0;
    end else if (flush) begin
      timing_freq <= '0;
      timing_step <= '0;
    end else begin
      timing_freq <= 16'(saturate(integrator_sum, 32767));
      timing_step <= 17'(saturate(26'(proportional), 65535));
    end

  // fractional delay and window offset
  logic signed [17:0] advance;
  logic signed [17:0] limited_advance;
  logic signed [18:0] position;
  logic signed [3:0]  moved_window;

  assign advance = {timing_freq[15], timing_freq, 1'b0} + 18'(timing_step);
  assign limited_advance = 18'(saturate(26'(advance), 65535));
  assign position = $signed({3'b000, mu}) + 19'(limited_advance);
  assign moved_window = $signed({1'b0, window}) - $signed({position[18], position[18:16]});

  clock_gate position_gate (
    .clk(clk),
    .enable(loop_valid | flush),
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
      if (moved_window < 0)
        window <= 3'd1;
      else if (moved_window > 4'sd4)
        window <= 3'd3;
      else
        window <= moved_window[2:0];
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
      history_low <= loop_valid & (moved_window > 4'sd4);
      history_high <= loop_valid & (moved_window < 0);
    end

  function automatic logic signed [25:0] saturate(input logic signed [25:0] value, input int limit);
    if (value > 26'(limit))
      return 26'(limit);
    else if (value < -26'(limit))
      return -26'(limit);
    else
      return value;
  endfunction

endmodule
