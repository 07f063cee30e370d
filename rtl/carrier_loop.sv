module carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic [2:0]         cfg_qam_k,
  input  logic [3:0]         cfg_carrier_kp,
  input  logic [3:0]         cfg_carrier_ki,
  input  logic [23:0]        cfg_carrier_freq_init,

  input  logic               decision_valid,
  input  logic signed [20:0] phase_error,

  output logic               loop_valid,
  output logic signed [23:0] carrier_freq,
  output logic signed [23:0] carrier_step
);

  logic [2:0]         qam_k;
  logic signed [30:0] normalized;
  logic signed [31:0] proportional_half;
  logic signed [31:0] integral_half;
  logic signed [30:0] proportional;
  logic signed [30:0] integral;
  logic signed [31:0] integrator_sum;
  logic               loop_clock;

  assign qam_k = (cfg_qam_k == 3'd0 || cfg_qam_k == 3'd7) ? 3'd6 : cfg_qam_k;

  // error scaled to 2^-24 turn, then the gain shifts
  assign normalized = 31'(phase_error) <<< (4'd10 - {1'b0, qam_k});
  // the shifts round half up, so that small errors do not bias the integrator
  assign proportional_half = $signed({normalized, 1'b0}) >>> cfg_carrier_kp;
  assign integral_half = $signed({normalized, 1'b0}) >>> cfg_carrier_ki;
  assign proportional = 31'((proportional_half + 32'sd1) >>> 1);
  assign integral = 31'((integral_half + 32'sd1) >>> 1);
  assign integrator_sum = 32'(carrier_freq) + 32'(integral);

  clock_gate loop_gate (
    .clk(clk),
    .enable(decision_valid | flush),
    .test_enable(scan_en),
    .gated_clk(loop_clock)
  );

  always_ff @(posedge loop_clock or negedge rst_n)
    if (!rst_n) begin
      carrier_freq <= '0;
      carrier_step <= '0;
    end else if (flush) begin
      carrier_freq <= cfg_carrier_freq_init;
      carrier_step <= '0;
    end else begin
      carrier_freq <= saturate24(integrator_sum);
      carrier_step <= saturate24(32'(proportional));
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      loop_valid <= 1'b0;
    else if (flush)
      loop_valid <= 1'b0;
    else
      loop_valid <= decision_valid;

  function automatic logic signed [23:0] saturate24(input logic signed [31:0] value);
    if (value > 32'sd8388607)
      return 24'sd8388607;
    else if (value < -32'sd8388607)
      return -24'sd8388607;
    else
      return value[23:0];
  endfunction

endmodule
