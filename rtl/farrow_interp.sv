module farrow_interp
  import farrow_coefficients_pkg::*;
#(
  parameter int INTERP_TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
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
  localparam int Half = INTERP_TAPS / 2;
  localparam int History = INTERP_TAPS + 4;
  localparam int FirstStart = INTERP_TAPS / 2 + 7;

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

  // branch filters, split in two halves
  logic                      half_valid;
  logic                      half_lane;
  logic [11:0]               half_mu;
  logic signed [27:0]        half_low [4];
  logic signed [27:0]        half_high [4];
  logic signed [27:0]        next_low [4];
  logic signed [27:0]        next_high [4];

  always_comb
    for (int m = 0; m < 4; m++) begin
      next_low[m] = '0;
      next_high[m] = '0;
      for (int j = 0; j < Half; j++) begin
        next_low[m] = next_low[m] + select_tap[j] * 28'sd1 * farrow_coefficient(Taps, m, j);
        next_high[m] = next_high[m] + select_tap[j + Half] * 28'sd1 * farrow_coefficient(Taps, m, j + Half);
      end
    end

  // horner evaluation
  logic                      branch_valid;
  logic                      branch_lane;
  logic [11:0]               branch_mu;
  logic signed [19:0]        branch [4];
  logic signed [28:0]        branch_sum [4];
  logic                      horner1_valid;
  logic                      horner1_lane;
  logic [11:0]               horner1_mu;
  logic signed [19:0]        horner1 [3];
  logic                      horner2_valid;
  logic                      horner2_lane;
  logic [11:0]               horner2_mu;
  logic signed [19:0]        horner2 [2];
  logic                      horner3_valid;
  logic                      horner3_lane;
  logic signed [19:0]        horner3;

  always_comb
    for (int m = 0; m < 4; m++)
      branch_sum[m] = half_low[m] + half_high[m];

  always_ff @(posedge pipeline_clock or negedge rst_n)
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_lane <= 1'b0;
      select_window <= '0;
      select_mu <= '0;
      half_valid <= 1'b0;
      half_lane <= 1'b0;
      half_mu <= '0;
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
      horner3 <= '0;
      for (int j = 0; j < Taps; j++)
        select_tap[j] <= '0;
      for (int m = 0; m < 4; m++) begin
        half_low[m] <= '0;
        half_high[m] <= '0;
        branch[m] <= '0;
      end
      for (int m = 0; m < 3; m++)
        horner1[m] <= '0;
      for (int m = 0; m < 2; m++)
        horner2[m] <= '0;
    end else if (flush) begin
      select_valid <= 1'b0;
      half_valid <= 1'b0;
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

      half_valid <= select_valid;
      half_lane <= select_lane;
      half_mu <= select_mu;
      for (int m = 0; m < 4; m++) begin
        half_low[m] <= next_low[m];
        half_high[m] <= next_high[m];
      end

      branch_valid <= half_valid;
      branch_lane <= half_lane;
      branch_mu <= half_mu;
      for (int m = 0; m < 4; m++)
        branch[m] <= branch_sum[m][28:9];

      horner1_valid <= branch_valid;
      horner1_lane <= branch_lane;
      horner1_mu <= branch_mu;
      horner1[0] <= horner_step(branch[3], branch_mu, branch[2]);
      horner1[1] <= branch[1];
      horner1[2] <= branch[0];

      horner2_valid <= horner1_valid;
      horner2_lane <= horner1_lane;
      horner2_mu <= horner1_mu;
      horner2[0] <= horner_step(horner1[0], horner1_mu, horner1[1]);
      horner2[1] <= horner1[2];

      horner3_valid <= horner2_valid;
      horner3_lane <= horner2_lane;
      horner3 <= horner_step(horner2[0], horner2_mu, horner2[1]);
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

  clock_gate output_gate (
    .clk(clk),
    .enable((horner3_valid & horner3_lane) | flush),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n)
    if (!rst_n) begin
      eq_smp_i <= '0;
      eq_smp_q <= '0;
    end else if (flush) begin
      eq_smp_i <= '0;
      eq_smp_q <= '0;
    end else begin
      eq_smp_i <= hold_i;
      eq_smp_q <= output_scale(horner3);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      eq_smp_valid <= 1'b0;
    else if (flush)
      eq_smp_valid <= 1'b0;
    else
      eq_smp_valid <= horner3_valid & horner3_lane;

  function automatic logic signed [19:0] horner_step(input logic signed [19:0] value, input logic [11:0] delay,
                                                     input logic signed [19:0] addend);
    logic signed [12:0] factor;
    logic signed [32:0] product;
    // the zero-extended delay is held in its own variable, because Verilator 5.046 turns an inline
    // $signed({1'b0, delay}) operand into a negative factor for delays of 2048 and above
    factor = {1'b0, delay};
    product = value * factor;
    return 20'(product >>> 12) + addend;
  endfunction

  // four fractional bits to two, rounded half up, saturated
  function automatic logic signed [13:0] output_scale(input logic signed [19:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((value + 20'sd2) >>> 2);
    if (rounded > 19'sd8191)
      return 14'sd8191;
    else if (rounded < -19'sd8191)
      return -14'sd8191;
    else
      return rounded[13:0];
  endfunction

endmodule
