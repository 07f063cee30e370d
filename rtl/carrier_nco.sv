module carrier_nco
  import carrier_table_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               decoder_flush,

  input  logic               sampled,
  input  logic               input_valid,
  input  logic               input_second,
  input  logic               best_valid,
  input  logic               loop_valid,
  input  logic signed [23:0] carrier_freq,
  input  logic signed [23:0] carrier_step,
  input  logic               carrier_round,

  output logic signed [11:0] rotator_cos,
  output logic signed [11:0] rotator_sin,
  output logic signed [11:0] error_cos,
  output logic signed [11:0] error_sin
);

  localparam logic signed [11:0] UnitCos = 12'sd2047;

  logic [23:0]        phase;
  logic [23:0]        frequency_term;
  logic [23:0]        proportional_term;
  logic               round_term;
  logic [23:0]        step_sum;
  logic [23:0]        step_carry;
  logic               phase_valid;
  logic               table_valid;
  logic signed [12:0] base_cos;
  logic signed [12:0] base_sin;
  logic signed [6:0]  correction_cos;
  logic signed [6:0]  correction_sin;
  logic               subtract_cos;
  logic               subtract_sin;
  logic               phase_clock;
  logic               table_clock;
  logic               rotator_clock;

  // phase accumulator
  // The frequency term is added once for every symbol sampled on the port,
  // discarded ones included, so the phase keeps running while a resync, a
  // slip or a gap leaves steps without a loop update. The proportional term
  // comes with each update.
  clock_gate phase_gate (
    .clk(clk),
    .enable(sampled | loop_valid | flush),
    .test_enable(scan_en),
    .gated_clk(phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n)
    if (!rst_n)
      phase <= '0;
    else if (flush)
      phase <= '0;
    else
      phase <= step_sum + step_carry;

  // three operands, so one carry-save level ahead of the adder, whose free
  // carry input takes the proportional term's rounding bit
  assign frequency_term = sampled ? carrier_freq : '0;
  assign proportional_term = loop_valid ? carrier_step : '0;
  assign round_term = loop_valid & carrier_round;
  assign step_sum = phase ^ frequency_term ^ proportional_term;
  assign step_carry = {(phase[22:0] & frequency_term[22:0]) | (phase[22:0] & proportional_term[22:0]) | (frequency_term[22:0] & proportional_term[22:0]), round_term};

  // quarter-wave table at the interval midpoints
  // The quadrant is applied here: it picks the entry and the signs of the
  // entry and of its correction, since sat(-x) = -sat(x) with the symmetric
  // limit. The correction is complete in this stage, so the next one only adds.
  logic [1:0]         quadrant;
  logic [5:0]         coarse;
  logic signed [5:0]  fine;
  logic [5:0]         index_cos;
  logic [5:0]         index_sin;
  logic [17:0]        entry_cos;
  logic [17:0]        entry_sin;
  logic               negative_cos;
  logic               negative_sin;
  logic signed [12:0] next_base_cos;
  logic signed [12:0] next_base_sin;
  logic signed [12:0] product_cos;
  logic signed [12:0] product_sin;

  assign quadrant = phase[23:22];
  assign coarse = phase[21:16];
  assign fine = {~phase[15], phase[14:10]};

  // cos is u in quadrants 0 and 2, s in 1 and 3, sin the other one
  assign index_cos = quadrant[0] ? coarse : ~coarse;
  assign index_sin = quadrant[0] ? ~coarse : coarse;
  assign entry_cos = carrier_table(index_cos);
  assign entry_sin = carrier_table(index_sin);
  assign negative_cos = quadrant[0] ^ quadrant[1];
  assign negative_sin = quadrant[1];
  assign next_base_cos = negative_cos ? -$signed({1'b0, entry_cos[17:6]}) : $signed({1'b0, entry_cos[17:6]});
  assign next_base_sin = negative_sin ? -$signed({1'b0, entry_sin[17:6]}) : $signed({1'b0, entry_sin[17:6]});
  assign product_cos = fine * $signed({1'b0, entry_cos[5:0]}) + 13'sd32;
  assign product_sin = fine * $signed({1'b0, entry_sin[5:0]}) + 13'sd32;

  clock_gate table_gate (
    .clk(clk),
    .enable(phase_valid),
    .test_enable(scan_en),
    .gated_clk(table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n)
    if (!rst_n) begin
      base_cos <= '0;
      base_sin <= '0;
      correction_cos <= '0;
      correction_sin <= '0;
      subtract_cos <= 1'b0;
      subtract_sin <= 1'b0;
    end else begin
      base_cos <= next_base_cos;
      base_sin <= next_base_sin;
      correction_cos <= 7'(product_cos >>> 6);
      correction_sin <= 7'(product_sin >>> 6);
      subtract_cos <= ~quadrant[1];
      subtract_sin <= quadrant[0] ^ quadrant[1];
    end

  // first-order correction and limit
  logic [14:0]        carry_cos;
  logic [14:0]        carry_sin;
  logic signed [13:0] next_cos_full;
  logic signed [13:0] next_sin_full;
  logic signed [11:0] next_cos;
  logic signed [11:0] next_sin;

  // a subtraction is the inverted correction with a carry in
  assign carry_cos = {14'(base_cos), 1'b1} + {14'(correction_cos) ^ {14{subtract_cos}}, subtract_cos};
  assign carry_sin = {14'(base_sin), 1'b1} + {14'(correction_sin) ^ {14{subtract_sin}}, subtract_sin};
  assign next_cos_full = carry_cos[14:1];
  assign next_sin_full = carry_sin[14:1];
  assign next_cos = limit(next_cos_full);
  assign next_sin = limit(next_sin_full);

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

  // error phasor queue
  // Each accepted symbol's phasor is queued while the symbol is in the
  // derotator's input register and read for its error rotation, because a
  // late partner delays the first symbol's rotation by any number of cycles.
  // The first symbol is read one cycle before its pair's decision and the
  // second two cycles later. A symbol waits at least nine cycles and
  // decisions come at least four apart, so at most five are queued. A flush
  // of the decoder drops the symbols of pairs not yet decided.
  localparam int QueueDepth = 5;

  logic [23:0] queue [QueueDepth];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic        first_read;
  logic [1:0]  second_delay;
  logic        second_due;
  logic        error_clock;

  assign first_read = best_valid & ~decoder_flush;
  assign second_due = second_delay[0] | second_delay[1];

  for (genvar entry = 0; entry < QueueDepth; entry++) begin : queue_entry
    logic        entry_clock;
    logic [23:0] phasor;

    clock_gate entry_gate (
      .clk(clk),
      .enable(input_valid & (write_slot == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n)
      if (!rst_n)
        phasor <= '0;
      else
        phasor <= {rotator_cos, rotator_sin};

    assign queue[entry] = phasor;
  end

  // error rotator's copy
  clock_gate error_gate (
    .clk(clk),
    .enable(first_read | second_delay[1] | flush),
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
    end else if (flush) begin
      phase_valid <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      phase_valid <= sampled | loop_valid;
      table_valid <= phase_valid;
    end

  // A resync keeps the second symbol of a pair whose decision is made.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      second_delay <= '0;
    end else if (flush) begin
      write_slot <= '0;
      read_slot <= '0;
      second_delay <= '0;
    end else begin
      second_delay <= {second_delay[0], first_read};
      if (first_read | second_delay[1])
        read_slot <= next_slot(read_slot);
      if (decoder_flush)
        write_slot <= second_due ? next_slot(read_slot) : read_slot;
      else if (input_valid)
        write_slot <= next_slot(write_slot);
    end

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(QueueDepth - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic signed [11:0] limit(input logic signed [13:0] value);
    if (value > 14'sd2047)
      return 12'sd2047;
    else if (value < -14'sd2047)
      return -12'sd2047;
    else
      return value[11:0];
  endfunction

endmodule
