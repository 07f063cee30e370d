module carrier_loop
  import ctr_address_map::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sync_rst_n,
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
  output logic signed [23:0] carrier_step,
  output logic               carrier_round
);

  logic [2:0]         qam_k;
  logic [4:0]         proportional_shift;
  logic [4:0]         integral_shift;
  logic signed [30:0] extended;
  logic signed [30:0] proportional_shifted;
  logic signed [30:0] integral_shifted;
  logic signed [29:0] proportional_floor;
  logic signed [29:0] integral_floor;
  logic               integral_large;
  logic [26:0]        integrator_carry;
  logic signed [25:0] integrator_sum;
  logic signed [23:0] integrator_next;
  logic               proportional_high;
  logic               proportional_low;
  logic signed [23:0] proportional;
  logic               proportional_round;
  logic               loop_clock;

  // The scaling by 2^(10-k) and the gain shift are one right shift by
  // gain + k - 1 of the error placed 9 bits up. The shift amounts are
  // registered from the settings. The size changes one edge ahead of a flush
  // of the decoder, and a gain at a fixed edge after its write.
  assign qam_k = (cfg_qam_k == 3'd0 || cfg_qam_k == 3'd7) ? 3'd6 : cfg_qam_k;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      proportional_shift <= 5'(CARRIER_KP_RESET) + 5'(QAM_K_RESET) - 5'd1;
      integral_shift <= 5'(CARRIER_KI_RESET) + 5'(QAM_K_RESET) - 5'd1;
    end else begin
      proportional_shift <= 5'(cfg_carrier_kp) + 5'(qam_k) - 5'd1;
      integral_shift <= 5'(cfg_carrier_ki) + 5'(qam_k) - 5'd1;
    end

  // gain shifts
  // One more bit at the bottom catches the bit below the cut, and adding it
  // rounds half up, so that small errors do not bias the integrator.
  assign extended = {phase_error, 10'd0};
  assign proportional_shifted = extended >>> proportional_shift;
  assign integral_shifted = extended >>> integral_shift;
  assign proportional_floor = proportional_shifted[30:1];
  assign integral_floor = integral_shifted[30:1];

  // An integral step outside 25 bits saturates the integrator whatever its
  // value, so the adder is only 26 bits wide. The rounding bit enters as its
  // carry.
  assign integral_large = (integral_floor[29:24] != {6{integral_floor[29]}});
  assign integrator_carry = {26'(carrier_freq), 1'b1} + {integral_floor[25:0], integral_shifted[0]};
  assign integrator_sum = integrator_carry[26:1];

  always_comb
    if (integral_large)
      integrator_next = integral_floor[29] ? -24'sd8388607 : 24'sd8388607;
    else if (integrator_sum > 26'sd8388607)
      integrator_next = 24'sd8388607;
    else if (integrator_sum < -26'sd8388607)
      integrator_next = -24'sd8388607;
    else
      integrator_next = integrator_sum[23:0];

  // Saturation is decided on the floor, so the rounding bit only increments.
  // The increment is left to the NCO, whose carry-save adder has a free carry
  // input, and the limits are found from the top bits alone, to keep carry
  // chains out of this path.
  assign proportional_high = ~proportional_floor[29] & ((|proportional_floor[28:23]) | (&proportional_floor[22:0]));
  assign proportional_low = proportional_floor[29] & (~(&proportional_floor[28:23]) | ~(|proportional_floor[22:0]));

  always_comb
    if (proportional_high) begin
      proportional = 24'sd8388607;
      proportional_round = 1'b0;
    end else if (proportional_low) begin
      proportional = -24'sd8388607;
      proportional_round = 1'b0;
    end else begin
      proportional = proportional_floor[23:0];
      proportional_round = proportional_shifted[0];
    end

  clock_gate loop_gate (
    .clk(clk),
    .enable(decision_valid | flush | ~sync_rst_n),
    .test_enable(scan_en),
    .gated_clk(loop_clock)
  );

  // the register port reads the integrator, so it has no asynchronous clear
  always_ff @(posedge loop_clock)
    if (!sync_rst_n)
      carrier_freq <= '0;
    else if (flush)
      carrier_freq <= cfg_carrier_freq_init;
    else
      carrier_freq <= integrator_next;

  always_ff @(posedge loop_clock or negedge rst_n)
    if (!rst_n) begin
      carrier_step <= '0;
      carrier_round <= 1'b0;
    end else if (flush) begin
      carrier_step <= '0;
      carrier_round <= 1'b0;
    end else begin
      carrier_step <= proportional;
      carrier_round <= proportional_round;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      loop_valid <= 1'b0;
    else if (flush)
      loop_valid <= 1'b0;
    else
      loop_valid <= decision_valid;

endmodule
