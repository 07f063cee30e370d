module carrier_nco
  import carrier_table_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic               loop_valid,
  input  logic signed [23:0] carrier_freq,
  input  logic signed [23:0] carrier_step,

  output logic signed [11:0] rotator_cos,
  output logic signed [11:0] rotator_sin,
  output logic signed [11:0] error_cos,
  output logic signed [11:0] error_sin
);

  localparam int ErrorDelay = 10;
  localparam logic signed [11:0] UnitCos = 12'sd2047;

  logic [23:0]        phase;
  logic               phase_valid;
  logic               table_valid;
  logic [11:0]        table_sin;
  logic [11:0]        table_cos;
  logic [5:0]         slope_sin;
  logic [5:0]         slope_cos;
  logic signed [5:0]  fine;
  logic [1:0]         quadrant;
  logic               phase_clock;
  logic               table_clock;
  logic               rotator_clock;

  // phase accumulator, two symbols a step
  clock_gate phase_gate (
    .clk(clk),
    .enable(loop_valid | flush),
    .test_enable(scan_en),
    .gated_clk(phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n)
    if (!rst_n)
      phase <= '0;
    else if (flush)
      phase <= '0;
    else
      phase <= phase + {carrier_freq[22:0], 1'b0} + carrier_step;

  // quarter-wave table at the interval midpoints
  logic [17:0] entry_sin;
  logic [17:0] entry_cos;

  assign entry_sin = carrier_table(phase[21:16]);
  assign entry_cos = carrier_table(~phase[21:16]);

  clock_gate table_gate (
    .clk(clk),
    .enable(phase_valid),
    .test_enable(scan_en),
    .gated_clk(table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n)
    if (!rst_n) begin
      table_sin <= '0;
      table_cos <= '0;
      slope_sin <= '0;
      slope_cos <= '0;
      fine <= '0;
      quadrant <= '0;
    end else begin
      table_sin <= entry_sin[17:6];
      table_cos <= entry_cos[17:6];
      slope_cos <= entry_sin[5:0];
      slope_sin <= entry_cos[5:0];
      fine <= {~phase[15], phase[14:10]};
      quadrant <= phase[23:22];
    end

  // first-order correction and quadrant
  logic signed [12:0] correction_sin;
  logic signed [12:0] correction_cos;
  logic signed [13:0] fine_sin;
  logic signed [13:0] fine_cos;
  logic signed [11:0] limited_sin;
  logic signed [11:0] limited_cos;
  logic signed [11:0] next_cos;
  logic signed [11:0] next_sin;

  assign correction_sin = fine * $signed({1'b0, slope_cos}) + 13'sd32;
  assign correction_cos = fine * $signed({1'b0, slope_sin}) + 13'sd32;
  assign fine_sin = $signed({2'b00, table_sin}) + (correction_sin >>> 6);
  assign fine_cos = $signed({2'b00, table_cos}) - (correction_cos >>> 6);
  assign limited_sin = limit(fine_sin);
  assign limited_cos = limit(fine_cos);

  always_comb
    case (quadrant)
      2'd0: begin
        next_cos = limited_cos;
        next_sin = limited_sin;
      end
      2'd1: begin
        next_cos = -limited_sin;
        next_sin = limited_cos;
      end
      2'd2: begin
        next_cos = -limited_cos;
        next_sin = -limited_sin;
      end
      default: begin
        next_cos = limited_sin;
        next_sin = -limited_cos;
      end
    endcase

  // phasor copy at the derotator
  clock_gate rotator_gate (
    .clk(clk),
    .enable(table_valid | flush),
    .test_enable(scan_en),
    .gated_clk(rotator_clock)
  );

  always_ff @(posedge rotator_clock or negedge rst_n)
    if (!rst_n) begin
      rotator_cos <= UnitCos;
      rotator_sin <= '0;
    end else if (flush) begin
      rotator_cos <= UnitCos;
      rotator_sin <= '0;
    end else begin
      rotator_cos <= next_cos;
      rotator_sin <= next_sin;
    end

  // The error rotator needs the phasor that derotated each symbol, ten cycles after
  // the derotator used it. Updates are at least four cycles apart, so three queued
  // phasors cover the delay.
  logic [ErrorDelay-1:0] pending;
  logic [23:0]           queue [3];
  logic [1:0]            write_slot;
  logic [1:0]            read_slot;
  logic                  queue_clock;
  logic                  error_clock;

  clock_gate queue_gate (
    .clk(clk),
    .enable(table_valid),
    .test_enable(scan_en),
    .gated_clk(queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n)
    if (!rst_n)
      for (int i = 0; i < 3; i++)
        queue[i] <= '0;
    else
      queue[write_slot] <= {next_cos, next_sin};

  clock_gate error_gate (
    .clk(clk),
    .enable(pending[ErrorDelay-1] | flush),
    .test_enable(scan_en),
    .gated_clk(error_clock)
  );

  always_ff @(posedge error_clock or negedge rst_n)
    if (!rst_n) begin
      error_cos <= UnitCos;
      error_sin <= '0;
    end else if (flush) begin
      error_cos <= UnitCos;
      error_sin <= '0;
    end else begin
      error_cos <= queue[read_slot][23:12];
      error_sin <= queue[read_slot][11:0];
    end

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase_valid <= 1'b0;
      table_valid <= 1'b0;
      pending <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else if (flush) begin
      phase_valid <= 1'b0;
      table_valid <= 1'b0;
      pending <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      phase_valid <= loop_valid;
      table_valid <= phase_valid;
      pending <= {pending[ErrorDelay-2:0], table_valid};
      if (table_valid)
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      if (pending[ErrorDelay-1])
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
    end

  function automatic logic signed [11:0] limit(input logic signed [13:0] value);
    if (value > 14'sd2047)
      return 12'sd2047;
    else if (value < -14'sd2047)
      return -12'sd2047;
    else
      return value[11:0];
  endfunction

endmodule
