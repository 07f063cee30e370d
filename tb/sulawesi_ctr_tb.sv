module sulawesi_ctr_tb;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONFIG_ADDR = 12'h004;
  localparam logic [11:0] CARRIER_GAIN_ADDR = 12'h008;
  localparam logic [11:0] TIMING_GAIN_ADDR = 12'h00c;
  localparam logic [11:0] CARRIER_FREQ_INIT_ADDR = 12'h010;
  localparam logic [11:0] COMMAND_ADDR = 12'h014;
  localparam logic [11:0] STATUS_ADDR = 12'h018;
  localparam logic [11:0] FRAME_COUNT_ADDR = 12'h01c;
  localparam logic [11:0] OVERFLOW_COUNT_ADDR = 12'h020;
  localparam logic [11:0] CARRIER_FREQ_ADDR = 12'h024;
  localparam logic [11:0] TIMING_FREQ_ADDR = 12'h028;
  localparam logic [11:0] COMMAND_COUNT_ADDR = 12'h02c;
  localparam int REGISTERS = 12;

  localparam logic [31:0] ID_VALUE = 32'h5343_5452;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0006;
  localparam logic [31:0] CARRIER_GAIN_RESET = 32'h0000_0a04;
  localparam logic [31:0] TIMING_GAIN_RESET = 32'h0000_0c06;

  localparam logic [31:0] RESTART = 32'h01;
  localparam logic [31:0] SLIP_PAIR = 32'h02;
  localparam logic [31:0] SLIP_BYTE = 32'h04;
  localparam logic [31:0] SLIP_FRAME = 32'h08;
  localparam logic [31:0] CLEAR_COUNTERS = 32'h10;
  localparam logic [31:0] RESYNC = 32'h20;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // interface figures
  localparam int FRAME_BYTES = 2040;
  localparam int FRAME_BITS = 16320;
  localparam int EQ_DELAY = 16;
  localparam int ERR_LATENCY = 13;
  localparam int CARRIER_LATENCY = 14;
  localparam int FIRST_SAMPLE_AFTER_RESET = 6;
  localparam int FIRST_SAMPLE_AFTER_RESTART = 3;
  localparam int CLEAR_DELAY = 5;
  localparam int VALID_DROP = 1;
  localparam int RESTART_FLUSH = 2;
  localparam int TIMING_LATENCY_AT_SMP = 20;
  localparam int RESPONSE_CYCLES = 2;

  // resync with its handshake at edge A: a pair whose second symbol is sampled at A-7 or earlier is completed,
  // and the first symbol sampled at A+3 or later starts pair 0. a gain write at A applies from the pair whose
  // first symbol is sampled at A+1
  localparam int RESYNC_COMPLETE = 7;
  localparam int RESYNC_FIRST = 3;
  localparam int GAIN_FROM = 1;

  // symbols are judged this many edges after they were driven, when every resync that can reach them is known
  localparam int RESYNC_REACH = RESYNC_COMPLETE + 1;

  // a first byte within this many cycles of a restart or resync flush can only be a frame that was complete
  // before it, since the new stream takes longer to fill its first frame at any size
  localparam int CARRY_WINDOW = 3000;

  // after a restart handshake at edge A, eq_smp_valid sampled from A+3 to this many edges later can only be a
  // sample that the flush missed, since the first new sample needs ADC samples that arrive after A+8
  localparam int STALE_WINDOW = 4;

  // bench sizes
  localparam int ADC_DEPTH = 65536;
  localparam int SYM_DEPTH = 32768;
  localparam int BYTE_DEPTH = 65536;
  localparam int MAX_FRAMES = 64;
  localparam int AXI_TIMEOUT = 64;
  localparam int SLACK_PERIOD = 2838;
  localparam int SLACK_LOW = 700;
  localparam int STALL_CYCLES = 6000;
  localparam int RECORD_DEPTH = 512;
  localparam int LEAD_DEPTH = 4096;
  localparam int NEVER = 32'h3fff_ffff;

  // clocks
  real period_ns;
  logic clk_core;
  logic clk_axi;
  int core_edge;

  initial begin
    period_ns = 7.353;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    clk_axi = 1'b0;
    core_edge = 0;
    forever begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // design ports
  logic        rst_core_n;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic        eq_smp_valid;
  logic [13:0] eq_smp_i;
  logic [13:0] eq_smp_q;
  logic        eq_sym_valid;
  logic [15:0] eq_sym_i;
  logic [15:0] eq_sym_q;
  logic        eq_err_valid;
  logic [13:0] eq_err_i;
  logic [13:0] eq_err_q;
  logic [7:0]  rs_data;
  logic        rs_sof;
  logic        rs_valid;
  logic        rs_ready;
  logic        rst_axi_n;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  sulawesi_ctr dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .eq_smp_valid(eq_smp_valid),
    .eq_smp_i(eq_smp_i),
    .eq_smp_q(eq_smp_q),
    .eq_sym_valid(eq_sym_valid),
    .eq_sym_i(eq_sym_i),
    .eq_sym_q(eq_sym_q),
    .eq_err_valid(eq_err_valid),
    .eq_err_i(eq_err_i),
    .eq_err_q(eq_err_q),
    .rs_data(rs_data),
    .rs_sof(rs_sof),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .clk_axi(clk_axi),
    .rst_axi_n(rst_axi_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict bookkeeping
  string test_name;
  string group_name;
  int group_errors;
  int group_count;
  int failed_groups;
  int total_errors;
  int printed_errors;
  bit finishing;

  int repeats [string];

  function automatic void fail(string message);
    if (finishing) return;
    total_errors++;
    group_errors++;
    if (printed_errors < 40) $display("ERROR at clk_core edge %0d: %s", core_edge, message);
    printed_errors++;
  endfunction

  // for monitors that would repeat one message every cycle; the first occurrence may say more
  function automatic void fail_repeated(string message, string first = "");
    if (!repeats.exists(message)) repeats[message] = 0;
    repeats[message]++;
    if (repeats[message] <= 3) fail(repeats[message] == 1 && first.len() != 0 ? first : message);
    else if (!finishing) begin
      total_errors++;
      group_errors++;
    end
  endfunction

  function automatic void note(string message);
    $display("  %s", message);
  endfunction

  function automatic void group_begin(string name);
    group_name = name;
    group_errors = 0;
  endfunction

  function automatic void group_end(string detail);
    group_count++;
    if (group_errors != 0) failed_groups++;
    $display("%-44s %s%s", group_name, group_errors == 0 ? "pass" : $sformatf("FAIL, %0d errors", group_errors),
             detail.len() != 0 ? $sformatf(" (%s)", detail) : "");
    group_errors = 0;
  endfunction

  task automatic finish_bench();
    finishing = 1'b1;
    foreach (repeats[message])
      if (repeats[message] > 3) $display("ERROR repeated %0d times in all: %s", repeats[message], message);
    $display("summary: test %s, %0d check groups, %0d failed, %0d errors; %0d frames and %0d bytes checked on rs_",
             test_name, group_count, failed_groups, total_errors, total_frames_checked, total_bytes_checked);
    $display("summary: %0d eq_err_ values and %0d eq_smp_ positions compared with the datapath arithmetic",
             errors_compared, positions_checked);
    if (total_errors == 0 && group_count != 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", total_errors, test_name);
      $finish;
    end
  endtask

  task automatic fatal(string message);
    fail(message);
    if (group_name.len() != 0) group_end("stopped");
    finish_bench();
  endtask

  // random numbers (xorshift, the same sequence in every simulator)
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // test cases from the reference model
  string case_folder;
  string case_name;
  logic [23:0] case_adc [0:ADC_DEPTH-1];
  logic [31:0] case_sym [0:SYM_DEPTH-1];
  logic [7:0]  case_bytes [0:BYTE_DEPTH-1];
  logic [31:0] case_info [0:15];
  int case_k;
  int case_samples;
  int case_frames;
  int case_symbols;
  int case_acquisition;
  int case_second_k;
  int case_switch;
  int case_first_frames;
  int frame_limit;

  task automatic load_case(string name);
    string path;
    int handle;
    foreach (case_info[index]) case_info[index] = '0;
    foreach (case_adc[index]) case_adc[index] = '0;
    foreach (case_bytes[index]) case_bytes[index] = '0;
    foreach (case_sym[index]) case_sym[index] = '0;
    for (int kind = 0; kind < 4; kind++) begin
      string suffix;
      suffix = kind == 0 ? "info" : kind == 1 ? "adc" : kind == 2 ? "sym" : "bytes";
      path = $sformatf("%s/%s.%s.hex", case_folder, name, suffix);
      handle = $fopen(path, "r");
      if (handle == 0) fatal($sformatf("case file %s is missing", path));
      $fclose(handle);
      case (kind)
        0: $readmemh(path, case_info);
        1: $readmemh(path, case_adc);
        2: $readmemh(path, case_sym);
        default: $readmemh(path, case_bytes);
      endcase
    end
    case_name = name;
    case_k = int'(case_info[0]);
    case_samples = int'(case_info[1]);
    case_frames = int'(case_info[2]);
    case_symbols = int'(case_info[3]);
    case_acquisition = int'(case_info[9]);
    case_second_k = int'(case_info[10]);
    case_switch = int'(case_info[11]);
    case_first_frames = int'(case_info[12]);
    if (case_k < 1 || case_k > 6 || case_samples > ADC_DEPTH || case_symbols > SYM_DEPTH
        || case_frames * FRAME_BYTES > BYTE_DEPTH || case_frames > MAX_FRAMES)
      fatal($sformatf("case %s does not fit the bench: k %0d, %0d samples, %0d symbols, %0d frames",
                      name, case_k, case_samples, case_symbols, case_frames));
    if (frame_limit > 0 && case_frames > frame_limit) case_frames = frame_limit;
  endtask

  // reset and start of reception as seen at the ports
  int core_low_edge;
  int core_high_edge;
  bit core_in_reset;
  bit core_reset_seen;
  int sample_base;
  int restart_edge;

  function automatic bit core_clear_active(int edge_number);
    return core_reset_seen && edge_number >= core_low_edge + CLEAR_DELAY
           && (core_in_reset || edge_number < core_high_edge + CLEAR_DELAY);
  endfunction

  // clk_axi rises with the odd clk_core edges
  function automatic bit is_axi_edge(int edge_number);
    return edge_number % 2 == 1;
  endfunction

  function automatic int axi_edge_after(int edge_number);
    return is_axi_edge(edge_number) ? edge_number + 2 : edge_number + 1;
  endfunction

  // ADC stimulus
  typedef enum {ADC_ZERO, ADC_CASE, ADC_RAMP, ADC_NOISE} adc_mode_t;
  adc_mode_t adc_mode;

  // a sawtooth of 32 LSB a sample, rising through zero at sample 0 and wrapping every 128 samples, so
  // that a move of mu by 1/32 sample shifts eq_smp_ by 4 LSB; the windows of samples 2 to 9 and of the
  // timing loop pass lie inside one tooth
  localparam int RAMP_SLOPE = 32;
  localparam int POSITION_TOLERANCE = 12;

  function automatic bit on_one_tooth(int first, int last);
    return (first + 320) / 128 == (last + 320) / 128;
  endfunction

  function automatic logic [23:0] ramp_sample(int index);
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    in_phase = 12'(RAMP_SLOPE * index);
    quadrature = 12'(-RAMP_SLOPE * index);
    return {in_phase, quadrature};
  endfunction

  always @(posedge clk_core) begin : adc_driver
    int index;
    logic [23:0] sample;
    index = core_edge + 1 - sample_base;
    sample = '0;
    case (adc_mode)
      ADC_CASE: if (index >= 0 && index < case_samples) sample = case_adc[index];
      ADC_RAMP: if (index >= 0) sample = ramp_sample(index);
      ADC_NOISE: sample = 24'(next_random());
      default: sample = '0;
    endcase
    adc_i <= sample[23:12];
    adc_q <= sample[11:0];
  end

  // equalizer model: a 16-cycle return path, or the ideal symbols of the case
  typedef enum {EQ_LOOP, EQ_IDEAL} eq_mode_t;
  eq_mode_t eq_mode;
  logic [32:0] eq_pipe [0:31];
  bit err_expected [0:63];
  bit err_predicted [0:63];
  logic [27:0] err_prediction [0:63];
  typedef struct {
    int edge_number;
    logic [31:0] value;
  } driven_t;
  driven_t symbols_driven [$];
  int symbol_driven_edge [0:SYM_DEPTH-1];
  int pair_slips [$];
  bit second_due;
  int first_symbol_edge;
  int err_quiet_until;
  int symbol_count;
  int delayed_pairs;
  int perturbed_symbol;
  int symbols_queued;
  int gap_symbol;
  int gap_cycles;
  logic [31:0] lead_sym [0:LEAD_DEPTH-1];
  int lead_symbols;
  int record_pass;
  int pass_base [0:3];
  int recorded_symbols [0:3];
  int recorded_errors [0:3];
  int recorded_samples [0:3];
  int symbol_edge [0:3][0:RECORD_DEPTH-1];
  logic [27:0] error_value [0:3][0:RECORD_DEPTH-1];
  int error_edge [0:3][0:RECORD_DEPTH-1];
  logic [27:0] sample_value [0:3][0:RECORD_DEPTH-1];
  int sample_edge [0:3][0:RECORD_DEPTH-1];

  function automatic bit stale_sample(int edge_number);
    return edge_number > restart_edge + RESTART_FLUSH && edge_number <= restart_edge + RESTART_FLUSH + 1 + STALE_WINDOW;
  endfunction

  function automatic void flush_equalizer();
    bit dropped;
    dropped = rst_core_n && symbols_driven.size() != 0 && symbols_driven[$].edge_number == core_edge - 1;
    foreach (eq_pipe[index]) eq_pipe[index] = '0;
    foreach (err_expected[index]) err_expected[index] = 1'b0;
    foreach (err_predicted[index]) err_predicted[index] = 1'b0;
    symbols_driven.delete();
    pair_slips.delete();
    second_due = 1'b0;
    reference_restart();

    // the symbol sampled at the flush edge of a restart is dropped, and adds the restarted integrators one edge later
    if (dropped) count_symbol(core_edge - 1);
    symbol_count = 0;
    symbols_queued = 0;
    gap_symbol = NEVER;
    gap_cycles = 0;
    lead_symbols = 0;
  endfunction

  // rotated by 20 degrees and grown by 1.25
  function automatic logic [31:0] perturb(logic [31:0] symbol);
    int in_phase;
    int quadrature;
    in_phase = int'($signed(symbol[31:16]));
    quadrature = int'($signed(symbol[15:0]));
    return {16'((in_phase * 1203 - quadrature * 438) >>> 10), 16'((in_phase * 438 + quadrature * 1203) >>> 10)};
  endfunction

  // a quarter of the previous symbol added to a first symbol reads as a timing error of one sign to the
  // Mueller-Muller detector, whatever the data
  int timing_push;
  bit spin;
  bit scatter;
  bit near_tie;

  // six pairs just beyond the outermost points at 4096-QAM, driven from a restart with both carrier shifts at 15.
  // in step 2 clamped distance levels bring candidate 2 of state 3 within 2 of candidate 3, and in step 5 the path
  // through that compare ties with another for the best state, which have different tentative decisions
  // generated by model/near_tie.py
  localparam logic [31:0] NEAR_TIE_SYMBOLS [0:11] = '{
    32'hbf9d_3fa1, 32'hbe66_4199, 32'h3ea8_c08f, 32'h3e7f_c08c, 32'h4004_be2a, 32'hc0fc_be49,
    32'hbe5c_bea4, 32'hc004_3f61, 32'hbe03_bfd9, 32'hc0b6_3f6e, 32'hbe67_bfd0, 32'hc10c_c036};

  // a coordinate within six steps of the outermost points at 4096-QAM, on either side
  function automatic logic [15:0] edge_coordinate();
    int value;
    value = 16384 + int'(next_random() % 3072) - 1536;
    return 16'(next_random() % 2 == 0 ? value : -value);
  endfunction

  function automatic logic [31:0] push(logic [31:0] symbol, logic [31:0] previous);
    return {16'($signed(symbol[31:16]) + timing_push * ($signed(previous[31:16]) >>> 2)),
            16'($signed(symbol[15:0]) + timing_push * ($signed(previous[15:0]) >>> 2))};
  endfunction

  // turned by spin_rate turn a symbol, 1/64 unless a test sets a carrier offset, so that the carrier phasor
  // changes at every step
  real spin_rate;

  function automatic logic [31:0] turn(logic [31:0] symbol, int index);
    real angle;
    real in_phase;
    real quadrature;
    real turns;
    turns = real'(index) * spin_rate;
    angle = 2.0 * 3.141592653589793 * (turns - $floor(turns));
    in_phase = real'($signed(symbol[31:16]));
    quadrature = real'($signed(symbol[15:0]));
    return {16'(int'($floor(in_phase * $cos(angle) - quadrature * $sin(angle) + 0.5))),
            16'(int'($floor(in_phase * $sin(angle) + quadrature * $cos(angle) + 0.5)))};
  endfunction

  // ideal symbols: the lead symbols of a test first, if any, then those of the case. from symbol gap_symbol on the
  // return path is gap_cycles longer, which leaves a gap before that symbol
  always @(posedge clk_core) begin : equalizer
    logic [32:0] returned;
    logic [31:0] symbol;
    int delay;
    if (eq_smp_valid && !stale_sample(core_edge)) begin
      delay = symbols_queued >= gap_symbol ? EQ_DELAY + gap_cycles : EQ_DELAY;
      eq_pipe[(core_edge + delay - 1) % 32] = {1'b1, eq_smp_i, 2'b00, eq_smp_q, 2'b00};
      symbols_queued++;
    end
    if (!rst_core_n || core_edge == restart_edge + RESTART_FLUSH) flush_equalizer();
    expect_errors();
    returned = eq_pipe[core_edge % 32];
    eq_pipe[core_edge % 32] = '0;
    if (returned[32]) begin
      symbol = returned[31:0];
      if (eq_mode == EQ_IDEAL) begin
        if (symbol_count < lead_symbols) symbol = lead_sym[symbol_count];
        else symbol = symbol_count - lead_symbols < case_symbols ? case_sym[symbol_count - lead_symbols] : '0;
        if (symbol_count == perturbed_symbol) symbol = perturb(symbol);
        if (timing_push != 0 && symbol_count % 2 == 0 && symbol_count > 0 && symbol_count <= case_symbols)
          symbol = push(symbol, case_sym[symbol_count - 1]);
        if (spin) symbol = turn(symbol, symbol_count);
        if (scatter) symbol = {edge_coordinate(), edge_coordinate()};
        if (near_tie) symbol = symbol_count < $size(NEAR_TIE_SYMBOLS) ? NEAR_TIE_SYMBOLS[symbol_count] : '0;
      end
      if (record_pass >= 0 && symbol_count < RECORD_DEPTH) begin
        symbol_edge[record_pass][symbol_count] = core_edge;
        recorded_symbols[record_pass] = symbol_count + 1;
      end
      symbols_driven.push_back('{core_edge, symbol});
      if (symbol_count < SYM_DEPTH) symbol_driven_edge[symbol_count] = core_edge;
      symbol_count++;
      eq_sym_valid <= 1'b1;
      eq_sym_i <= symbol[31:16];
      eq_sym_q <= symbol[15:0];
    end else begin
      eq_sym_valid <= 1'b0;
      eq_sym_i <= 16'(next_random());
      eq_sym_q <= 16'(next_random());
    end
  end

  // eq_err_: one error per symbol, 13 cycles after the symbol is in the input register
  int error_count;
  int errors_compared;

  always @(posedge clk_core) begin : error_monitor
    bit expected;
    expected = err_expected[core_edge % 64];
    err_expected[core_edge % 64] = 1'b0;
    if (core_edge >= err_quiet_until && rst_core_n && eq_err_valid !== expected)
      fail_repeated(expected ? "eq_err_valid is low where a symbol's error is due" : "eq_err_valid is high where no error is due");
    if (core_edge >= err_quiet_until && eq_err_valid && expected && err_predicted[core_edge % 64]) begin
      errors_compared++;
      if ({eq_err_i, eq_err_q} !== err_prediction[core_edge % 64])
        fail_repeated("eq_err_ differs from the datapath arithmetic",
                      $sformatf("eq_err_ is (%0d, %0d), the datapath arithmetic gives (%0d, %0d)", $signed(eq_err_i), $signed(eq_err_q),
                                $signed(err_prediction[core_edge % 64][27:14]), $signed(err_prediction[core_edge % 64][13:0])));
    end
    err_predicted[core_edge % 64] = 1'b0;
    if (eq_err_valid && core_edge >= err_quiet_until) begin
      if (record_pass >= 0 && error_count < RECORD_DEPTH) begin
        error_value[record_pass][error_count] = {eq_err_i, eq_err_q};
        error_edge[record_pass][error_count] = core_edge;
        recorded_errors[record_pass] = error_count + 1;
      end
      error_count++;
    end
  end

  // eq_smp_: alternate cycles without a gap once the first sample is out
  bit sample_started;
  bit sample_previous;
  int sample_count;
  int sample_from;

  always @(posedge clk_core) begin : sample_monitor
    if (stale_sample(core_edge) && eq_smp_valid !== 1'b0)
      fail($sformatf("eq_smp_valid is high in cycle A+%0d of a restart handshaken at A, after the flush",
                     core_edge - 1 - restart_edge));
    if (core_edge >= sample_from && !core_in_reset) begin
      if (sample_started && eq_smp_valid === sample_previous)
        fail_repeated($sformatf("eq_smp_valid is %b in two cycles in a row", eq_smp_valid));
      if (eq_smp_valid) begin
        if (adc_mode == ADC_RAMP) check_position(sample_count, eq_smp_i);
        if (record_pass >= 0 && sample_count < RECORD_DEPTH) begin
          sample_value[record_pass][sample_count] = {eq_smp_i, eq_smp_q};
          sample_edge[record_pass][sample_count] = core_edge;
          recorded_samples[record_pass] = sample_count + 1;
        end
        sample_count++;
        sample_started = 1'b1;
      end
      sample_previous = eq_smp_valid;
    end
  end

  // rs_ready patterns
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_SLACK} ready_mode_t;
  ready_mode_t ready_mode;
  int ready_percent;
  bit slack_low [0:SLACK_PERIOD-1];

  function automatic void make_slack_pattern();
    int segment;
    int start;
    segment = SLACK_PERIOD / 5;
    foreach (slack_low[index]) slack_low[index] = 1'b0;
    for (int burst = 0; burst < 5; burst++) begin
      start = burst * segment + int'(next_random() % (segment - SLACK_LOW / 5));
      for (int offset = 0; offset < SLACK_LOW / 5; offset++) slack_low[start + offset] = 1'b1;
    end
  endfunction

  always @(posedge clk_core) begin : ready_driver
    case (ready_mode)
      READY_LOW: rs_ready <= 1'b0;
      READY_RANDOM: rs_ready <= int'(next_random() % 100) < ready_percent;
      READY_SLACK: rs_ready <= !slack_low[(core_edge + 1) % SLACK_PERIOD];
      default: rs_ready <= 1'b1;
    endcase
  end

  // rs_ byte checker
  int armed_frames;
  int armed_skip;
  int armed_acquisition;
  int armed_base;
  int stream_switch_edge;
  int stream_start_edge;
  bit stream_carry;
  bit stream_on;
  int stream_frames;
  int stream_skip;
  int stream_acquisition;
  int stream_base;
  string stream_case;
  int next_frame;
  int frame_byte;
  bit in_frame;
  bit [15:0] candidates;
  int frames_checked;
  int frames_dropped;
  int frames_delivered;
  int extra_bytes;
  int sof_transfers;
  int sof_edge [0:MAX_FRAMES-1];
  int total_frames_checked;
  int total_bytes_checked;
  bit previous_stall;
  logic [8:0] previous_byte;
  int port_byte;
  int last_transfer_edge;
  int reset_low_from;
  string stream_reason;
  int stream_event_edge;

  // frames of the case after a byte or frame slip: shifted by whole bits and bytes of the stream, or
  // framing only for the frame that was filling when a byte slip acted
  int bit_shift [0:MAX_FRAMES-1];
  int byte_shift [0:MAX_FRAMES-1];
  bit framing_only [0:MAX_FRAMES-1];

  // a frame that was complete before a restart or resync is delivered after it: either the rest of the frame
  // on the port, or a whole frame that had not begun, which must start within the carry window
  bit carry_pending;
  bit carry_in_frame;
  bit carry_checked;
  int carry_deadline;
  int carry_byte;
  bit [15:0] carry_candidates;
  logic [7:0] carry_expected [0:15][0:FRAME_BYTES-1];
  logic [7:0] carry_known [0:15][0:FRAME_BYTES-1];
  int carried_frames;
  int carry_begin_edge;
  int carry_end_edge;
  bit carry_started;

  // the leading frames that the loops may spoil while they acquire are checked for framing only; the slips
  // of the stream before are kept until the switch, for its carried frame
  function automatic void arm_stream(int frames, int skip, int base = 0);
    armed_frames = frames;
    armed_skip = skip;
    armed_acquisition = case_acquisition;
    armed_base = base;
  endfunction

  function automatic void shift_frames(int from, int bits, int bytes);
    for (int frame = from; frame < MAX_FRAMES; frame++) begin
      bit_shift[frame] += bits;
      byte_shift[frame] += bytes;
    end
  endfunction

  // byte n of the transmitted stream, with the bits that lie beyond the case unknown
  function automatic logic [7:0] stream_byte(int n, output logic [7:0] known);
    int position;
    known = n >= 0 && n < case_frames * FRAME_BYTES ? 8'hff : 8'h00;
    if (known == 0) return '0;
    position = n % FRAME_BYTES;
    return case_bytes[n - position + (position % 8) * 255 + position / 8];
  endfunction

  // byte of a frame in delivery order, codeword by codeword
  function automatic logic [7:0] expected_byte(int frame, int index, output logic [7:0] known);
    int first;
    logic [15:0] pair;
    logic [15:0] pair_known;
    logic [7:0] low_known;
    logic [7:0] high_known;
    first = (frame + stream_base) * FRAME_BYTES + 8 * (index % 255) + index / 255 + byte_shift[frame] + bit_shift[frame] / 8;
    pair[7:0] = stream_byte(first, low_known);
    pair[15:8] = stream_byte(first + 1, high_known);
    pair_known = {high_known, low_known} >> (bit_shift[frame] % 8);
    known = framing_only[frame] ? 8'h00 : pair_known[7:0];
    return 8'(pair >> (bit_shift[frame] % 8));
  endfunction

  function automatic void stop_stream_check();
    stream_on = 1'b0;
  endfunction

  function automatic void switch_stream(int edge_number, string reason, bit carry);
    stream_switch_edge = edge_number;
    stream_event_edge = core_edge;
    stream_reason = reason;
    stream_carry = carry;
  endfunction

  function automatic void keep_carried_frame();
    logic [7:0] known;
    bit [15:0] possible;
    carry_checked = stream_on && case_name == stream_case && (port_byte != 0 ? in_frame : next_frame < stream_frames);
    possible = '0;
    for (int skip = 0; skip <= stream_skip; skip++)
      if (next_frame + skip < stream_frames) possible[skip] = 1'b1;
    carry_candidates = port_byte != 0 ? candidates : possible;
    carry_in_frame = port_byte != 0;
    carry_pending = port_byte == 0;
    carry_byte = port_byte;
    carry_started = 1'b0;
    carry_deadline = core_edge + CARRY_WINDOW;
    if (carry_checked)
      for (int skip = 0; skip <= stream_skip; skip++)
        if (carry_candidates[skip])
          for (int index = 0; index < FRAME_BYTES; index++) begin
            carry_expected[skip][index] = expected_byte(next_frame + skip, index, known);
            carry_known[skip][index] = next_frame + skip >= stream_acquisition ? known : 8'h00;
          end
  endfunction

  task automatic check_carried_byte();
    if (rs_sof && carry_byte != 0) fail($sformatf("rs_sof on byte %0d of the frame carried over the %s", carry_byte, stream_reason));
    if (!rs_sof && carry_byte == 0) fail($sformatf("the frame carried over the %s begins without rs_sof", stream_reason));
    if (!carry_started) carry_begin_edge = core_edge;
    carry_started = 1'b1;
    if (carry_checked) begin
      for (int skip = 0; skip < 16; skip++)
        if (carry_candidates[skip] && ((rs_data ^ carry_expected[skip][carry_byte]) & carry_known[skip][carry_byte]) != 0)
          carry_candidates[skip] = 1'b0;
      if (carry_candidates == 0)
        fatal($sformatf("%s: byte %0d of the frame carried over the %s is %02h, expected %02h in the bits %02h", case_name,
                        carry_byte, stream_reason, rs_data, carry_expected[0][carry_byte], carry_known[0][carry_byte]));
      total_bytes_checked++;
    end
    carry_byte++;
    if (carry_byte == FRAME_BYTES) begin
      carry_in_frame = 1'b0;
      carried_frames++;
      carry_end_edge = core_edge;
      if (carry_checked) total_frames_checked++;
    end
  endtask

  always @(posedge clk_core) begin : byte_checker
    int chosen;
    bit abandoned;
    logic [7:0] expected;
    logic [7:0] known;
    if (core_edge == stream_switch_edge) begin
      if (stream_carry && !carry_in_frame) keep_carried_frame();
      else if (!stream_carry) begin
        carry_in_frame = 1'b0;
        carry_pending = 1'b0;
      end
      stream_on = armed_frames > 0;
      stream_frames = armed_frames;
      stream_skip = armed_skip;
      stream_acquisition = armed_acquisition;
      stream_base = armed_base;
      stream_case = case_name;
      stream_start_edge = core_edge;
      foreach (bit_shift[frame]) begin
        bit_shift[frame] = 0;
        byte_shift[frame] = 0;
        framing_only[frame] = 1'b0;
      end
      next_frame = 0;
      frame_byte = 0;
      in_frame = 1'b0;
      frames_checked = 0;
      frames_dropped = 0;
      frames_delivered = 0;
      extra_bytes = 0;
    end
    if (carry_pending && core_edge > carry_deadline) carry_pending = 1'b0;

    // valid/ready: an offered byte stays, unchanged, until it is taken; only a core reset withdraws it, from
    // the second edge that samples the reset low
    if (!rst_core_n) begin
      if (reset_low_from == NEVER) reset_low_from = core_edge;
    end else begin
      reset_low_from = NEVER;
    end
    abandoned = reset_low_from != NEVER && core_edge > reset_low_from + VALID_DROP;
    if (core_reset_seen && previous_stall && !rs_valid && !abandoned)
      fail_repeated("rs_valid fell while a byte was offered and not taken");
    if (core_reset_seen && previous_stall && rs_valid && {rs_sof, rs_data} !== previous_byte)
      fail_repeated("rs_data or rs_sof changed while rs_valid was high and rs_ready low");
    previous_stall = rs_valid && !rs_ready;
    previous_byte = {rs_sof, rs_data};

    if (rs_valid && rs_ready) begin
      last_transfer_edge = core_edge;
      if (rs_sof) begin
        sof_transfers++;
        port_byte = 0;
      end
      port_byte = port_byte + 1 == FRAME_BYTES ? 0 : port_byte + 1;
      if (carry_in_frame || (carry_pending && rs_sof)) begin
        carry_pending = 1'b0;
        carry_in_frame = 1'b1;
        check_carried_byte();
      end else if (core_edge < stream_start_edge + 64) begin
        fail_repeated($sformatf("rs_ transfer within 64 cycles after the %s", stream_reason),
                      $sformatf("rs_ transfer at edge %0d, %0d cycles after the %s handshake or reset sample at %0d", core_edge,
                                core_edge - stream_event_edge, stream_reason, stream_event_edge));
      end else if (stream_on && (in_frame || next_frame < stream_frames)) begin
        carry_pending = 1'b0;
        if (!in_frame) begin
          if (!rs_sof) fail($sformatf("first byte of frame %0d without rs_sof", next_frame));
          in_frame = 1'b1;
          frame_byte = 0;
          candidates = '0;
          for (int skip = 0; skip <= stream_skip; skip++)
            if (next_frame + skip < stream_frames) candidates[skip] = 1'b1;
          if (frames_delivered < MAX_FRAMES) sof_edge[frames_delivered] = core_edge;
          frames_delivered++;
        end else if (rs_sof) begin
          fail($sformatf("rs_sof on byte %0d of frame %0d", frame_byte, next_frame));
        end
        for (int skip = 0; skip <= stream_skip; skip++) begin
          expected = expected_byte(next_frame + skip, frame_byte, known);
          if (candidates[skip] && next_frame + skip >= stream_acquisition && ((rs_data ^ expected) & known) != 0)
            candidates[skip] = 1'b0;
        end
        if (candidates == 0) begin
          expected = expected_byte(next_frame, frame_byte, known);
          fatal($sformatf("%s: frame %0d byte %0d (codeword %0d byte %0d) is %02h, expected %02h in the bits %02h",
                          case_name, next_frame, frame_byte, frame_byte / 255, frame_byte % 255, rs_data, expected, known));
        end
        frame_byte++;
        if (next_frame >= stream_acquisition) total_bytes_checked++;
        if (frame_byte == FRAME_BYTES) begin
          chosen = 0;
          while (!candidates[chosen]) chosen++;
          frames_dropped += chosen;
          if (next_frame + chosen >= stream_acquisition) total_frames_checked++;
          next_frame += chosen + 1;
          frames_checked++;
          in_frame = 1'b0;
        end
      end else begin
        carry_pending = 1'b0;
        extra_bytes++;
      end
    end
  end

  // core reset, clears and the outputs held low
  always @(posedge clk_core) begin : core_reset_monitor
    if (!rst_core_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_reset_seen = 1'b1;
      core_low_edge = core_edge;
      switch_stream(core_edge + VALID_DROP + 1, "core reset", 1'b0);
      err_quiet_until = NEVER;
      sample_base = NEVER;
      sample_from = NEVER;
    end else if (rst_core_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_high_edge = core_edge;
      sample_base = core_edge + FIRST_SAMPLE_AFTER_RESET;
      err_quiet_until = core_edge + 1;
      sample_from = core_edge;
      sample_started = 1'b0;
      sample_count = 0;
      error_count = 0;
    end
    if (core_in_reset) begin
      port_byte = 0;
      sof_transfers = 0;
    end
    if (core_reset_seen && core_edge > core_low_edge + VALID_DROP
        && (core_in_reset || core_edge <= core_high_edge + FIRST_SAMPLE_AFTER_RESET)) begin
      if (eq_smp_valid !== 1'b0) fail_repeated("eq_smp_valid is not low in core reset");
      if (eq_err_valid !== 1'b0) fail_repeated("eq_err_valid is not low in core reset");
      if (rs_valid !== 1'b0) fail_repeated("rs_valid is not low in core reset");
    end
  end

  // register model, updated at clk_core edges as the interface states
  logic [31:0] shadow [0:REGISTERS-1];
  typedef struct {
    int handshake;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } access_t;
  access_t writes_to_land [$];
  access_t reads_to_value [$];
  typedef struct {
    logic [31:0] data;
    logic [31:0] known;
    logic [1:0] response;
    bit checked;
  } expected_read_t;
  expected_read_t read_results [$];
  int explicit_reads;

  function automatic bit is_mapped(logic [11:0] address);
    return address[11:6] == 6'd0 && address[5:2] < 4'(REGISTERS);
  endfunction

  function automatic logic [31:0] lane_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // bits whose read value the bench predicts
  function automatic logic [31:0] known_bits(int index);
    case (index)
      0, 1, 2, 3, 4, 5, 11: return '1;
      6: return 32'hffff_fff8;
      8: return 32'hffff_0000;
      default: return '0;
    endcase
  endfunction

  function automatic void reset_shadow();
    foreach (shadow[index]) shadow[index] = '0;
    shadow[0] = ID_VALUE;
    shadow[1] = CONFIG_RESET;
    shadow[2] = CARRIER_GAIN_RESET;
    shadow[3] = TIMING_GAIN_RESET;
  endfunction

  function automatic void land_write(access_t access);
    int index;
    logic [31:0] lanes;
    logic [7:0] count;
    if (!is_mapped(access.address)) return;
    index = int'(access.address[5:2]);
    lanes = lane_mask(access.strobe);
    case (index)
      1: if (access.strobe[0] && access.data[2:0] != 3'd0 && access.data[2:0] != 3'd7) shadow[1] = {29'd0, access.data[2:0]};
      2, 3: shadow[index] = (shadow[index] & ~(lanes & 32'h0f0f)) | (access.data & lanes & 32'h0f0f);
      4: shadow[4] = (shadow[4] & ~(lanes & 32'hff_ffff)) | (access.data & lanes & 32'hff_ffff);
      5: if (access.strobe[0]) begin
        if (access.data[0]) shadow[11][7:0] = shadow[11][7:0] + 8'd1;
        if (access.data[4]) shadow[11][31:8] = '0;
        else begin
          for (int slip = 1; slip <= 3; slip++) begin
            count = shadow[11][8 * slip +: 8];
            if (access.data[slip]) shadow[11][8 * slip +: 8] = count + 8'd1;
          end
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk_core) begin : register_model
    expected_read_t result;
    int index;
    while (writes_to_land.size() != 0 && writes_to_land[0].handshake < core_edge) land_write(writes_to_land.pop_front());
    if (core_clear_active(core_edge)) reset_shadow();
    while (reads_to_value.size() != 0 && reads_to_value[0].handshake < core_edge) begin
      access_t access;
      access = reads_to_value.pop_front();
      index = int'(access.address[5:2]);
      result.checked = 1'b0;
      if (is_mapped(access.address)) begin
        result.data = index == 5 ? '0 : shadow[index];
        result.known = known_bits(index);
        result.response = OKAY;
      end else begin
        result.data = '0;
        result.known = '1;
        result.response = SLVERR;
      end
      read_results.push_back(result);
    end
  end

  // datapath reference: every symbol pair as the datapath arithmetic specifies, from the symbols
  // driven on eq_sym_, with the configuration that the last restart or core reset loaded
  localparam int STATES = 8;
  localparam int METRIC_MODULO = 1 << 15;
  localparam int MU_ONE = 1 << 16;

  // loop terms, in edges after the edge that drives a symbol or after a pair's step edge S (the edge that drives
  // its first symbol, or two edges before a late partner's). each symbol adds the integrators to the phase and mu
  // at its own edge + SYMBOL_ADD, with the values of the pairs whose S lies FREQUENCY_FROM or more edges before
  // it, and a pair's proportional terms load at S + PAIR_ADD. a phase loaded at edge X derotates the symbols
  // driven from X + PHASOR_DELAY, and mu and the window loaded at X move the eq_smp_ samples seen from
  // X + WINDOW_SELECT
  localparam int SYMBOL_ADD = 2;
  localparam int FREQUENCY_FROM = 11;
  localparam int PAIR_ADD = 13;
  localparam int PHASOR_DELAY = 1;
  localparam int WINDOW_SELECT = 9;
  localparam int SUBSET_I [0:3] = '{0, 1, 1, 0};
  localparam int SUBSET_Q [0:3] = '{0, 0, 1, 1};
  localparam int SUBSET_PAIRS [0:7][0:1][0:1] = '{
    '{'{0, 0}, '{2, 2}}, '{'{0, 3}, '{2, 1}}, '{'{0, 2}, '{2, 0}}, '{'{3, 0}, '{1, 2}},
    '{'{1, 3}, '{3, 1}}, '{'{0, 1}, '{2, 3}}, '{'{1, 1}, '{3, 3}}, '{'{1, 0}, '{3, 2}}};

  typedef struct {
    int n_i [0:3];
    int n_q [0:3];
    int e_i [0:3];
    int e_q [0:3];
    int distance [0:3];
    int z_i;
    int z_q;
    logic [23:0] phasor;
  } sliced_t;

  typedef struct {
    int edge_number;
    int mu;
    int window;
  } timing_update_t;

  typedef struct {
    int edge_number;
    longint value;
  } loop_term_t;

  typedef struct {
    int handshake;
    int k;
  } resync_t;

  int table_value [0:63];
  int table_slope [0:63];
  int reference_k;
  logic [31:0] carrier_gain;
  logic [31:0] timing_gain;
  access_t gain_writes [$];
  resync_t resyncs [$];
  int pairs_cut;
  int carrier_kp;
  int carrier_ki;
  int timing_kp;
  int timing_ki;
  int path_metric [0:STATES-1];
  longint carrier_integral;
  longint carrier_phase;
  longint timing_integral;
  longint carrier_frequency;
  longint timing_frequency;
  int mu;
  int window;
  int previous_scaled_i;
  int previous_scaled_q;
  int previous_decision_i;
  int previous_decision_q;
  loop_term_t carrier_frequencies [$];
  loop_term_t timing_frequencies [$];
  loop_term_t phase_adds [$];
  loop_term_t timing_steps [$];
  timing_update_t timing_updates [$];
  timing_update_t timing_now;
  sliced_t first_sliced;

  // the phasor of two cycles before a late partner, and the waiting first symbols whose error differs when it is
  // rotated back by that phasor instead of its own
  logic [23:0] partner_phasor;
  int telling_waits;
  int position_errors;
  int positions_checked;

  function automatic longint saturate(longint value, int bits);
    longint limit;
    limit = (longint'(1) << (bits - 1)) - 1;
    return value > limit ? limit : value < -limit ? -limit : value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return shift > 0 ? (value + (longint'(1) << (shift - 1))) >>> shift : value;
  endfunction

  function automatic void make_table();
    real angle;
    for (int entry = 0; entry < 64; entry++) begin
      angle = 2.0 * 3.141592653589793 * (real'(entry) + 0.5) / 256.0;
      table_value[entry] = int'($floor(2048.0 * $sin(angle) + 0.5));
      table_slope[entry] = int'($floor(16.0 * 3.141592653589793 * $cos(angle) + 0.5));
    end
  endfunction

  function automatic logic [23:0] phasor_of(longint phase);
    int quadrant;
    int coarse;
    int fine;
    int sine;
    int cosine;
    quadrant = int'((phase >> 22) & 3);
    coarse = int'((phase >> 16) & 63);
    fine = int'((phase >> 10) & 63) - 32;
    sine = int'(saturate(table_value[coarse] + ((fine * table_slope[coarse] + 32) >>> 6), 12));
    cosine = int'(saturate(table_value[63 - coarse] - ((fine * table_slope[63 - coarse] + 32) >>> 6), 12));
    case (quadrant)
      0: return {12'(cosine), 12'(sine)};
      1: return {12'(-sine), 12'(cosine)};
      2: return {12'(-cosine), 12'(-sine)};
      default: return {12'(sine), 12'(-cosine)};
    endcase
  endfunction

  // the loop gains follow their registers without a command, from the first pair whose first symbol is
  // sampled GAIN_FROM edges or more after the write handshake
  function automatic void use_gains(int first_edge);
    logic [31:0] lanes;
    while (gain_writes.size() != 0 && gain_writes[0].handshake + GAIN_FROM <= first_edge + 1) begin
      lanes = lane_mask(gain_writes[0].strobe) & 32'h0f0f;
      if (gain_writes[0].address[5:2] == CARRIER_GAIN_ADDR[5:2])
        carrier_gain = (carrier_gain & ~lanes) | (gain_writes[0].data & lanes);
      else
        timing_gain = (timing_gain & ~lanes) | (gain_writes[0].data & lanes);
      void'(gain_writes.pop_front());
    end
    carrier_kp = int'(carrier_gain[3:0]);
    carrier_ki = int'(carrier_gain[11:8]);
    timing_kp = int'(timing_gain[3:0]);
    timing_ki = int'(timing_gain[11:8]);
  endfunction

  // a resync restarts the decoder at its size, with the previous-step terms of the timing detector, and keeps
  // the loops, the NCO and the interpolator
  function automatic void apply_resync(resync_t resync);
    second_due = 1'b0;
    reference_k = resync.k;
    foreach (path_metric[state]) path_metric[state] = 0;
    previous_scaled_i = 0;
    previous_scaled_q = 0;
    previous_decision_i = 0;
    previous_decision_q = 0;
    while (pair_slips.size() != 0 && pair_slips[0] <= resync.handshake) void'(pair_slips.pop_front());
  endfunction

  function automatic void reference_restart();
    logic [31:0] config_value;
    config_value = core_in_reset ? CONFIG_RESET : shadow[1];
    reference_k = int'(config_value[2:0]);
    if (core_in_reset) begin
      carrier_gain = CARRIER_GAIN_RESET;
      timing_gain = TIMING_GAIN_RESET;
      gain_writes.delete();
    end
    resyncs.delete();
    carrier_integral = core_in_reset ? 0 : longint'($signed(shadow[4][23:0]));
    carrier_frequency = carrier_integral;
    carrier_phase = 0;
    timing_integral = 0;
    timing_frequency = 0;
    mu = 0;
    window = 2;
    foreach (path_metric[state]) path_metric[state] = 0;
    previous_scaled_i = 0;
    previous_scaled_q = 0;
    previous_decision_i = 0;
    previous_decision_q = 0;
    carrier_frequencies.delete();
    timing_frequencies.delete();
    phase_adds.delete();
    timing_steps.delete();
    timing_updates.delete();
    timing_now = '{0, 0, 2};
  endfunction

  function automatic void nearest(int x, int parity, output int n, output int error);
    int size;
    int delta;
    int v;
    size = 1 << reference_k;
    delta = 1 << (14 - reference_k);
    v = x + (1 << 14) + (1 - 2 * parity) * delta;
    if (v < 0) begin
      n = 1 - size + 2 * parity;
      error = int'(saturate(x + (1 << 14) - (1 + 2 * parity) * delta, 16));
    end else if (v >= 1 << 15) begin
      n = size - 3 + 2 * parity;
      error = int'(saturate(x - (1 << 14) + (3 - 2 * parity) * delta, 16));
    end else begin
      n = 4 * (v / (4 * delta)) + 2 * parity + 1 - size;
      error = v % (4 * delta) - 2 * delta;
    end
  endfunction

  function automatic int distance_of(int error);
    int level;
    level = error >>> (11 - reference_k);
    level = level < -32 ? -32 : level > 31 ? 31 : level;
    level = level >= 0 ? level : -1 - level;
    return level * (level + 1);
  endfunction

  function automatic sliced_t slice(logic [31:0] symbol, logic [23:0] phasor);
    sliced_t result;
    int y_i;
    int y_q;
    int cosine;
    int sine;
    int n [0:1][0:1];
    int error [0:1][0:1];
    y_i = int'($signed(symbol[31:16]));
    y_q = int'($signed(symbol[15:0]));
    cosine = int'($signed(phasor[23:12]));
    sine = int'($signed(phasor[11:0]));
    result.phasor = phasor;
    result.z_i = int'(saturate((y_i * cosine + y_q * sine + 1024) >>> 11, 16));
    result.z_q = int'(saturate((y_q * cosine - y_i * sine + 1024) >>> 11, 16));
    for (int parity = 0; parity < 2; parity++) begin
      nearest(result.z_i, parity, n[0][parity], error[0][parity]);
      nearest(result.z_q, parity, n[1][parity], error[1][parity]);
    end
    for (int subset = 0; subset < 4; subset++) begin
      result.n_i[subset] = n[0][SUBSET_I[subset]];
      result.e_i[subset] = error[0][SUBSET_I[subset]];
      result.n_q[subset] = n[1][SUBSET_Q[subset]];
      result.e_q[subset] = error[1][SUBSET_Q[subset]];
      result.distance[subset] = distance_of(result.e_i[subset]) + distance_of(result.e_q[subset]);
    end
    return result;
  endfunction

  function automatic bit precedes(int a, int b);
    return ((a - b) % METRIC_MODULO + METRIC_MODULO) % METRIC_MODULO >= METRIC_MODULO / 2;
  endfunction

  // ACS compares decided by a margin of 1 to 4, timing steps saturated at one sample, and those among them whose
  // sum of a symbol's integrator term and a pair's proportional term lay beyond it
  int close_compares;
  int saturated_up;
  int saturated_up_at_one;
  int saturated_down;
  int clipped_up;
  int clipped_up_at_zero;
  int clipped_down;

  // carrier loop terms at the limits of their 24 bits: proportional and integrator, upward and downward
  int carrier_limits [0:3];
  longint largest_normalized;

  function automatic bit close_call(int a, int b);
    int difference;
    difference = ((a - b) % METRIC_MODULO + METRIC_MODULO) % METRIC_MODULO;
    return difference != 0 && (difference <= 4 || difference >= METRIC_MODULO - 4);
  endfunction

  function automatic int predecessor(int state, int decision);
    return 4 * (((state >> 1) & 1) ^ (decision >> 1)) + 2 * ((state & 1) ^ (decision & 1)) + (state >> 2);
  endfunction

  function automatic int branch_label(int state, int decision);
    return 4 * (decision >> 1) + 2 * (decision & 1) + (state >> 2);
  endfunction

  function automatic logic [27:0] lms_error(int e_i, int e_q, logic [23:0] phasor);
    int cosine;
    int sine;
    cosine = int'($signed(phasor[23:12]));
    sine = int'($signed(phasor[11:0]));
    return {14'(saturate((e_i * cosine - e_q * sine + 1024) >>> 11, 14)), 14'(saturate((e_q * cosine + e_i * sine + 1024) >>> 11, 14))};
  endfunction

  // the phasor that derotates a symbol driven at the given edge, from every phase add loaded before it
  function automatic logic [23:0] phasor_for(int edge_number);
    for (int index = phase_adds.size() - 1; index >= 0; index--)
      if (phase_adds[index].edge_number + PHASOR_DELAY <= edge_number) begin
        carrier_phase = (carrier_phase + phase_adds[index].value) & 64'hff_ffff;
        phase_adds.delete(index);
      end
    return phasor_of(carrier_phase);
  endfunction

  // one step of mu and the window, loaded at the given edge
  function automatic void move_timing(int edge_number, longint step);
    longint limited;
    longint position;
    limited = saturate(step, 17);
    if (limited == MU_ONE - 1) begin
      saturated_up++;
      if (window == 1) saturated_up_at_one++;
    end
    if (limited == 1 - MU_ONE) saturated_down++;
    if (step > limited) begin
      clipped_up++;
      if (window == 0 && mu != 0) clipped_up_at_zero++;
    end
    if (step < limited) clipped_down++;
    position = mu + limited;
    mu = int'(position & (MU_ONE - 1));
    window = window - int'(position >>> 16);
    if (window == -1) window = 1;
    else if (window == 5) window = 3;
    timing_updates.push_back('{edge_number + WINDOW_SELECT, mu, window});
  endfunction

  // proportional timing steps loaded at or before the given edge
  function automatic void advance_timing(int edge_number);
    while (timing_steps.size() != 0 && timing_steps[0].edge_number <= edge_number) begin
      move_timing(timing_steps[0].edge_number, timing_steps[0].value);
      void'(timing_steps.pop_front());
    end
  endfunction

  // every sampled symbol, kept, slipped or discarded by a resync, adds the integrators held in its cycle 0 to the
  // phase and to mu at the edge after its cycle 0; a pair's proportional step loaded at the same edge joins it
  function automatic void count_symbol(int edge_number);
    longint step;
    while (carrier_frequencies.size() != 0 && carrier_frequencies[0].edge_number <= edge_number)
      carrier_frequency = carrier_frequencies.pop_front().value;
    while (timing_frequencies.size() != 0 && timing_frequencies[0].edge_number <= edge_number)
      timing_frequency = timing_frequencies.pop_front().value;
    phase_adds.push_back('{edge_number + SYMBOL_ADD, carrier_frequency});
    advance_timing(edge_number + SYMBOL_ADD - 1);
    step = timing_frequency;
    if (timing_steps.size() != 0 && timing_steps[0].edge_number == edge_number + SYMBOL_ADD)
      step += timing_steps.pop_front().value;
    move_timing(edge_number + SYMBOL_ADD, step);
  endfunction

  // one trellis step; the first symbol's cycle 0 is its driven edge, or two edges before a late partner
  function automatic void reference_step(sliced_t first, sliced_t second, int step_edge, int first_edge);
    int metric [0:7];
    bit pair_select [0:7];
    int sums [0:1];
    int candidates [0:3];
    int decisions [0:STATES-1];
    int new_metric [0:STATES-1];
    int winner_low;
    int winner_high;
    int best;
    int label;
    int chosen [0:1];
    int scaled_i [0:1];
    int scaled_q [0:1];
    longint phase_error;
    longint timing_error;
    longint normalized;
    longint proportional;
    longint integral;
    logic [27:0] errors [0:1];

    use_gains(first_edge);
    for (int label_index = 0; label_index < 8; label_index++) begin
      for (int w = 0; w < 2; w++)
        sums[w] = first.distance[SUBSET_PAIRS[label_index][w][0]] + second.distance[SUBSET_PAIRS[label_index][w][1]];
      metric[label_index] = sums[1] < sums[0] ? sums[1] : sums[0];
      pair_select[label_index] = sums[1] < sums[0];
    end

    for (int state = 0; state < STATES; state++) begin
      for (int decision = 0; decision < 4; decision++)
        candidates[decision] = (path_metric[predecessor(state, decision)] + metric[branch_label(state, decision)]) % METRIC_MODULO;
      winner_low = precedes(candidates[1], candidates[0]) ? 1 : 0;
      winner_high = precedes(candidates[3], candidates[2]) ? 3 : 2;
      decisions[state] = precedes(candidates[winner_high], candidates[winner_low]) ? winner_high : winner_low;
      new_metric[state] = candidates[decisions[state]];
      close_compares += close_call(candidates[1], candidates[0]) + close_call(candidates[3], candidates[2])
                        + close_call(candidates[winner_high], candidates[winner_low]);
    end
    path_metric = new_metric;
    begin
      int round [0:3];
      for (int index = 0; index < 4; index++)
        round[index] = precedes(path_metric[2 * index + 1], path_metric[2 * index]) ? 2 * index + 1 : 2 * index;
      winner_low = precedes(path_metric[round[1]], path_metric[round[0]]) ? round[1] : round[0];
      winner_high = precedes(path_metric[round[3]], path_metric[round[2]]) ? round[3] : round[2];
      best = precedes(path_metric[winner_high], path_metric[winner_low]) ? winner_high : winner_low;
    end
    label = branch_label(best, decisions[best]);
    chosen[0] = SUBSET_PAIRS[label][pair_select[label]][0];
    chosen[1] = SUBSET_PAIRS[label][pair_select[label]][1];

    // error terms
    scaled_i[0] = first.z_i >>> 3;
    scaled_q[0] = first.z_q >>> 3;
    scaled_i[1] = second.z_i >>> 3;
    scaled_q[1] = second.z_q >>> 3;
    phase_error = longint'(scaled_q[0]) * first.n_i[chosen[0]] - longint'(scaled_i[0]) * first.n_q[chosen[0]]
                  + longint'(scaled_q[1]) * second.n_i[chosen[1]] - longint'(scaled_i[1]) * second.n_q[chosen[1]];
    timing_error = longint'(scaled_i[0]) * previous_decision_i + longint'(scaled_q[0]) * previous_decision_q
                   - longint'(first.n_i[chosen[0]]) * previous_scaled_i - longint'(first.n_q[chosen[0]]) * previous_scaled_q;
    previous_scaled_i = scaled_i[1];
    previous_scaled_q = scaled_q[1];
    previous_decision_i = second.n_i[chosen[1]];
    previous_decision_q = second.n_q[chosen[1]];
    errors[0] = lms_error(first.e_i[chosen[0]], first.e_q[chosen[0]], first.phasor);
    errors[1] = lms_error(second.e_i[chosen[1]], second.e_q[chosen[1]], second.phasor);
    if (step_edge != first_edge && lms_error(first.e_i[chosen[0]], first.e_q[chosen[0]], partner_phasor) != errors[0])
      telling_waits++;
    err_prediction[(step_edge + ERR_LATENCY + 2) % 64] = errors[0];
    err_predicted[(step_edge + ERR_LATENCY + 2) % 64] = 1'b1;
    err_prediction[(step_edge + ERR_LATENCY + 4) % 64] = errors[1];
    err_predicted[(step_edge + ERR_LATENCY + 4) % 64] = 1'b1;

    // carrier loop and NCO
    normalized = phase_error * (longint'(1) << (10 - reference_k));
    proportional = round_shift(normalized, carrier_kp);
    if ((normalized < 0 ? -normalized : normalized) > largest_normalized) largest_normalized = normalized < 0 ? -normalized : normalized;
    integral = carrier_integral + round_shift(normalized, carrier_ki);
    if (proportional != saturate(proportional, 24)) carrier_limits[proportional > 0 ? 0 : 1]++;
    if (integral != saturate(integral, 24)) carrier_limits[integral > 0 ? 2 : 3]++;
    proportional = saturate(proportional, 24);
    carrier_integral = saturate(integral, 24);
    carrier_frequencies.push_back('{step_edge + FREQUENCY_FROM, carrier_integral});
    phase_adds.push_back('{step_edge + PAIR_ADD, proportional});

    // timing loop
    normalized = 16 * timing_error;
    proportional = saturate(round_shift(normalized, reference_k - 1 + timing_kp), 17);
    timing_integral = saturate(timing_integral + round_shift(normalized, reference_k - 1 + timing_ki), 16);
    timing_frequencies.push_back('{step_edge + FREQUENCY_FROM, timing_integral});
    timing_steps.push_back('{step_edge + PAIR_ADD, proportional});
  endfunction

  // errors due for the symbols driven RESYNC_REACH or more edges ago, by which time every SLIP_PAIR or RESYNC
  // handshake that reaches them is known; the first symbol of a pair has its error two cycles before its
  // partner's. a SLIP_PAIR handshaken at edge A acts at A+1 and discards the first symbol sampled after that
  // edge, so one sampled at A+1 itself is kept. a symbol driven at edge D is sampled at D+1. proportional
  // timing steps are applied once every symbol add that can precede them is known
  function automatic void expect_errors();
    driven_t driven;
    sliced_t sliced;
    while (symbols_driven.size() != 0 && symbols_driven[0].edge_number <= core_edge - RESYNC_REACH) begin
      driven = symbols_driven.pop_front();
      while (resyncs.size() != 0 && driven.edge_number + 1 >= resyncs[0].handshake + RESYNC_FIRST) apply_resync(resyncs.pop_front());
      count_symbol(driven.edge_number);
      if (pair_slips.size() != 0 && pair_slips[0] < driven.edge_number) begin
        while (pair_slips.size() != 0 && pair_slips[0] < driven.edge_number) void'(pair_slips.pop_front());
        continue;
      end
      if (second_due && driven.edge_number != first_symbol_edge + 2) partner_phasor = phasor_for(driven.edge_number - 2);
      sliced = slice(driven.value, phasor_for(driven.edge_number));
      if (!second_due) begin
        second_due = 1'b1;
        first_symbol_edge = driven.edge_number;
        first_sliced = sliced;
      end else begin
        second_due = 1'b0;

        // a pair not complete RESYNC_COMPLETE edges before a resync is discarded whole
        if (resyncs.size() != 0 && driven.edge_number + 1 > resyncs[0].handshake - RESYNC_COMPLETE) begin
          pairs_cut++;
          continue;
        end
        if (driven.edge_number != first_symbol_edge + 2) delayed_pairs++;
        err_expected[(driven.edge_number + ERR_LATENCY) % 64] = 1'b1;
        err_expected[(driven.edge_number + ERR_LATENCY + 2) % 64] = 1'b1;
        reference_step(first_sliced, sliced, driven.edge_number - 2, first_symbol_edge);
      end
    end
    advance_timing(core_edge - RESYNC_REACH + SYMBOL_ADD);
  endfunction

  // on the sawtooth, output n lies at sample 2n + 6 - W + mu of the stream, with mu and W those of the
  // last step whose update had reached the timing loop register when the output's window was selected;
  // only outputs with mu within 1/64 sample of a whole sample are judged, because away from it the
  // interpolator's own gain and delay error on the ramp reaches 1.7 samples at 4 taps
  function automatic void check_position(int index, logic [13:0] value);
    int base;
    int expected;
    while (timing_updates.size() != 0 && timing_updates[0].edge_number <= core_edge) timing_now = timing_updates.pop_front();
    base = 2 * index + 6 - timing_now.window;
    if (!on_one_tooth(base - 5, base + 6)) return;
    if (timing_now.mu > MU_ONE / 64 && timing_now.mu < MU_ONE - MU_ONE / 64) return;
    expected = 4 * int'($signed(ramp_sample(base)[23:12])) + (4 * RAMP_SLOPE * timing_now.mu) / MU_ONE;
    positions_checked++;
    if (int'($signed(value)) - expected > POSITION_TOLERANCE || expected - int'($signed(value)) > POSITION_TOLERANCE) begin
      position_errors++;
      fail_repeated("eq_smp_i is off the ramp at the position of the timing loop",
                    $sformatf("eq_smp_i sample %0d is %0d, the timing loop gives sample %0d + %0d/65536 of the ramp, %0d",
                              index, $signed(value), base, timing_now.mu, expected));
    end
  endfunction

  // AXI4-Lite master signals driven by the tests
  typedef enum {HANDSHAKE_HIGH, HANDSHAKE_LOW, HANDSHAKE_RANDOM} response_ready_t;
  response_ready_t bready_mode;
  response_ready_t rready_mode;

  always @(posedge clk_axi) begin : response_ready_driver
    s_axi_bready <= bready_mode == HANDSHAKE_HIGH || (bready_mode == HANDSHAKE_RANDOM && next_random() % 3 != 0);
    s_axi_rready <= rready_mode == HANDSHAKE_HIGH || (rready_mode == HANDSHAKE_RANDOM && next_random() % 3 != 0);
  end

  // AXI4-Lite protocol monitor
  int axi_low_edge;
  int axi_high_edge;
  bit axi_in_reset;
  bit axi_reset_seen;
  bit axi_judged;
  int writes_owed;
  int reads_owed;
  int write_due;
  int read_due;
  int last_write_edge;
  int last_read_edge;
  int write_handshakes;
  int read_handshakes;
  bit previous_b_stall;
  bit previous_r_stall;
  logic [1:0] previous_bresp;
  logic [33:0] previous_rbeat;
  logic [1:0] write_response_expected;

  always @(posedge clk_axi) begin : axi_monitor
    bit write_handshake;
    bit read_handshake;
    bit acting;
    logic [7:0] command;
    bit readies_barred;
    int allowed_from;
    access_t access;
    expected_read_t result;

    // AXI reset
    if (!rst_axi_n) begin
      if (!axi_in_reset) begin
        axi_low_edge = core_edge;
        axi_reset_seen = 1'b1;
      end
    end
    if (axi_judged && core_edge > axi_low_edge && (axi_in_reset || !rst_axi_n)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'd0
          || {s_axi_bresp, s_axi_rresp, s_axi_rdata} !== '0)
        fail_repeated("an s_axi_ output is not low in AXI reset");
    end

    // core reset holds the readies low
    if (axi_judged && !axi_in_reset && core_reset_seen && core_edge > axi_edge_after(core_low_edge)) begin
      allowed_from = axi_edge_after(core_high_edge + CLEAR_DELAY) + 2;
      if ((core_in_reset || core_edge < allowed_from) && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("a ready is high %0d cycles after the core reset was sampled at %0d%s", core_edge - core_low_edge,
                       core_low_edge, core_in_reset ? "" : $sformatf(" and before the edge %0d after its release", allowed_from)));
    end
    if (axi_judged && !axi_in_reset && core_edge <= axi_high_edge + 2 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      fail($sformatf("a ready is high %0d cycles after the AXI reset ended", core_edge - axi_high_edge));

    if (axi_judged && !(axi_in_reset && !rst_axi_n)) begin
      // a handshake at the edge that first samples the AXI reset low gets no response, but its write lands
      write_handshake = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      read_handshake = rst_axi_n && s_axi_arvalid && s_axi_arready;

      // write channel
      if (s_axi_awready !== s_axi_wready) fail_repeated("s_axi_awready and s_axi_wready differ");
      if ((s_axi_awready || s_axi_wready) && !(s_axi_awvalid && s_axi_wvalid)) fail_repeated("a write ready is high without both valids");
      if ((s_axi_awready || s_axi_wready) && s_axi_bvalid) fail_repeated("a write ready is high while a write response waits");
      if (previous_b_stall && (!s_axi_bvalid || s_axi_bresp !== previous_bresp)) fail_repeated("the write response changed before it was taken");
      if (s_axi_bvalid) begin
        if (writes_owed == 0) fail_repeated("s_axi_bvalid without a write");
        else if (s_axi_bready) begin
          writes_owed--;
          if (s_axi_bresp !== write_response_expected)
            fail($sformatf("write response %b, expected %b", s_axi_bresp, write_response_expected));
        end
      end else if (writes_owed != 0 && core_edge == write_due) begin
        fail_repeated("no write response in the clk_axi cycle after the handshake");
      end
      previous_b_stall = s_axi_bvalid && !s_axi_bready;
      previous_bresp = s_axi_bresp;
      if (write_handshake) begin
        if (rst_axi_n) begin
          writes_owed++;
          write_due = core_edge + 2 * RESPONSE_CYCLES;
          write_response_expected = is_mapped(s_axi_awaddr) ? OKAY : SLVERR;
        end
        write_handshakes++;
        last_write_edge = core_edge;
        access.handshake = core_edge;
        access.address = s_axi_awaddr;
        access.data = s_axi_wdata;
        access.strobe = s_axi_wstrb;
        writes_to_land.push_back(access);
        acting = is_mapped(s_axi_awaddr) && !core_in_reset && !core_clear_active(core_edge + 1);
        command = acting && s_axi_awaddr[5:2] == COMMAND_ADDR[5:2] && s_axi_wstrb[0] ? s_axi_wdata[7:0] : 8'h00;
        if (acting && (s_axi_awaddr[5:2] == CARRIER_GAIN_ADDR[5:2] || s_axi_awaddr[5:2] == TIMING_GAIN_ADDR[5:2]))
          gain_writes.push_back(access);
        if (command[0]) begin
          restart_edge = core_edge;
          sample_base = core_edge + FIRST_SAMPLE_AFTER_RESTART;
          switch_stream(core_edge + RESTART_FLUSH + 1, "restart", 1'b1);
          err_quiet_until = core_edge + RESTART_FLUSH + 1;
          sample_from = core_edge + RESTART_FLUSH + 2 + STALE_WINDOW;
          sample_started = 1'b0;
          sample_count = 0;
          error_count = 0;
        end else if (command[5]) begin
          resyncs.push_back('{core_edge, int'(shadow[1][2:0])});
          switch_stream(core_edge + RESTART_FLUSH + 1, "resync", 1'b1);
        end
        if (command[1] && !command[0] && !command[5]) pair_slips.push_back(core_edge);
      end

      // read channel
      if (s_axi_arready && s_axi_rvalid) fail_repeated("s_axi_arready is high while read data waits");
      if (s_axi_arready && !s_axi_arvalid) fail_repeated("s_axi_arready is high without s_axi_arvalid");
      if (previous_r_stall && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== previous_rbeat))
        fail_repeated("the read data changed before it was taken");
      if (s_axi_rvalid) begin
        if (reads_owed == 0) fail_repeated("s_axi_rvalid without a read");
        else if (s_axi_rready) begin
          reads_owed--;
          if (read_results.size() != 0) begin
            result = read_results.pop_front();
            if (s_axi_rresp !== result.response)
              fail($sformatf("read response %b, expected %b", s_axi_rresp, result.response));
            if (explicit_reads != 0) explicit_reads--;
            else if (((s_axi_rdata ^ result.data) & result.known) != 0)
              fail($sformatf("read data %08h, expected %08h in the bits %08h", s_axi_rdata, result.data, result.known));
          end
        end
      end else if (reads_owed != 0 && core_edge == read_due) begin
        fail_repeated("no read data in the clk_axi cycle after the handshake");
      end
      previous_r_stall = s_axi_rvalid && !s_axi_rready;
      previous_rbeat = {s_axi_rresp, s_axi_rdata};
      if (read_handshake) begin
        reads_owed++;
        read_handshakes++;
        read_due = core_edge + 2 * RESPONSE_CYCLES;
        last_read_edge = core_edge;
        access.handshake = core_edge;
        access.address = s_axi_araddr;
        access.data = '0;
        access.strobe = '0;
        reads_to_value.push_back(access);
      end
    end

    // a reset abandons what is owed
    if (!rst_axi_n && !axi_in_reset) begin
      axi_in_reset = 1'b1;
      writes_owed = 0;
      reads_owed = 0;
      read_results.delete();
      reads_to_value.delete();
      explicit_reads = 0;
      previous_b_stall = 1'b0;
      previous_r_stall = 1'b0;
    end else if (rst_axi_n && axi_in_reset) begin
      axi_in_reset = 1'b0;
      axi_high_edge = core_edge;
      axi_judged = 1'b1;
    end
  end

  // AXI4-Lite master
  // tests sample at the clock edge and drive a quarter period later, because Verilator applies a non-blocking
  // write that a waiting process makes at the edge before the design's own registers are evaluated
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic sync_axi();
    @(posedge clk_axi);
    settle();
  endtask

  task automatic write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int waited;
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < AXI_TIMEOUT);
    if (!(s_axi_awready && s_axi_wready)) fatal($sformatf("no write handshake for %03h in %0d clk_axi cycles", address, AXI_TIMEOUT));
    settle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
  endtask

  task automatic write_finish(output logic [1:0] response);
    int waited;
    waited = 0;
    while (!(s_axi_bvalid && s_axi_bready) && waited < AXI_TIMEOUT) begin
      @(posedge clk_axi);
      waited++;
    end
    if (!(s_axi_bvalid && s_axi_bready)) fatal($sformatf("no write response in %0d clk_axi cycles", AXI_TIMEOUT));
    response = s_axi_bresp;
    sync_axi();
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    write_start(address, data, strobe);
    @(posedge clk_axi);
    write_finish(response);
  endtask

  task automatic read_start(logic [11:0] address);
    int waited;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (!s_axi_arready && waited < AXI_TIMEOUT);
    if (!s_axi_arready) fatal($sformatf("no read handshake for %03h in %0d clk_axi cycles", address, AXI_TIMEOUT));
    settle();
    s_axi_arvalid <= 1'b0;
  endtask

  task automatic read_finish(output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (!(s_axi_rvalid && s_axi_rready) && waited < AXI_TIMEOUT);
    if (!(s_axi_rvalid && s_axi_rready)) fatal($sformatf("no read data in %0d clk_axi cycles", AXI_TIMEOUT));
    data = s_axi_rdata;
    response = s_axi_rresp;
    settle();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_start(address);
    read_finish(data, response);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    explicit_reads++;
    axi_read(address, data, response);
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_value(address, data);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s: read %08h at %03h, expected %08h in the bits %08h", what, data, address, expected, mask));
  endtask

  task automatic issue(logic [31:0] command);
    write_ok(COMMAND_ADDR, command, 4'h1);
  endtask

  // a master that holds its valids and readies high and presents the next access in the cycle after
  // each handshake
  localparam int BACK_TO_BACK_CYCLES = 3;

  function automatic access_t access_of(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    access_t access;
    access.handshake = -1;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    return access;
  endfunction

  task automatic check_spacing(string what, int edges [$]);
    for (int index = 1; index < edges.size(); index++)
      if (edges[index] - edges[index - 1] != 2 * BACK_TO_BACK_CYCLES)
        fail($sformatf("%s %0d of a back-to-back burst completed %0d clk_axi cycles after the one before, the interface gives %0d",
                       what, index, (edges[index] - edges[index - 1]) / 2, BACK_TO_BACK_CYCLES));
  endtask

  task automatic write_burst(access_t writes [$]);
    int edges [$];
    int waited;
    int index;
    index = 0;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_awaddr <= writes[0].address;
    s_axi_wdata <= writes[0].data;
    s_axi_wstrb <= writes[0].strobe;
    waited = 0;
    while (index < writes.size()) begin
      @(posedge clk_axi);
      waited++;
      if (waited > AXI_TIMEOUT) fatal($sformatf("back-to-back write %0d: no handshake in %0d clk_axi cycles", index, AXI_TIMEOUT));
      if (s_axi_awready && s_axi_wready) begin
        edges.push_back(core_edge);
        index++;
        waited = 0;
        settle();
        if (index < writes.size()) begin
          s_axi_awaddr <= writes[index].address;
          s_axi_wdata <= writes[index].data;
          s_axi_wstrb <= writes[index].strobe;
        end
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    check_spacing("write", edges);
    repeat (2) sync_axi();
  endtask

  // the read data is checked against the register model by the protocol monitor
  task automatic read_burst(logic [11:0] addresses [$], output logic [31:0] values [$]);
    int edges [$];
    int waited;
    int index;
    values.delete();
    index = 0;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= addresses[0];
    waited = 0;
    while (values.size() < addresses.size()) begin
      @(posedge clk_axi);
      waited++;
      if (waited > AXI_TIMEOUT) fatal($sformatf("back-to-back read %0d: nothing in %0d clk_axi cycles", index, AXI_TIMEOUT));
      if (s_axi_rvalid && s_axi_rready) begin
        values.push_back(s_axi_rdata);
        waited = 0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        edges.push_back(core_edge);
        index++;
        waited = 0;
        settle();
        if (index < addresses.size()) s_axi_araddr <= addresses[index];
        else s_axi_arvalid <= 1'b0;
      end
    end
    settle();
    check_spacing("read", edges);
  endtask

  // waiting
  int deadline;

  always @(posedge clk_core) begin : watchdog
    if (core_edge > deadline) fatal($sformatf("watchdog: test %s still running at clk_core edge %0d", test_name, core_edge));
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
    settle();
  endtask

  task automatic wait_frames(int frames, int cycles);
    int limit;
    limit = core_edge + cycles;
    while (frames_checked < frames && core_edge < limit) @(posedge clk_core);
    if (frames_checked < frames)
      fatal($sformatf("%s: %0d of %0d frames checked after %0d cycles", case_name, frames_checked, frames, cycles));
    settle();
  endtask

  task automatic wait_edge(int edge_number);
    while (core_edge < edge_number) @(posedge clk_core);
    settle();
  endtask

  // valids presented just after clk_axi edge H-4 are first seen at H-2, so an idle port completes the
  // handshake at H; returns whether it did
  task automatic write_timed(int handshake, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output bit hit);
    if (!is_axi_edge(handshake) || handshake - 4 < core_edge)
      fatal($sformatf("a write cannot be timed for edge %0d from edge %0d", handshake, core_edge));
    while (core_edge < handshake - 4) @(posedge clk_axi);
    settle();
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    hit = 1'b0;
    repeat (4) begin
      @(posedge clk_axi);
      if (s_axi_awready && s_axi_wready) begin
        hit = core_edge == handshake;
        break;
      end
    end
    settle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    if (!hit) fail($sformatf("a write meant for edge %0d completed at %0d", handshake, last_write_edge));
  endtask

  // RESYNC timed so that the first symbol sampled three edges after its handshake is the given symbol
  task automatic resync_at_symbol(int symbol, output int handshake);
    int symbol_edge;
    bit hit;
    while (symbol_count <= symbol - 8 && core_edge < deadline) @(posedge clk_core);
    settle();
    symbol_edge = symbol_driven_edge[symbol_count - 1] + 2 * (symbol - symbol_count + 1);
    handshake = is_axi_edge(symbol_edge - 2) ? symbol_edge - 2 : symbol_edge - 3;
    write_timed(handshake, COMMAND_ADDR, RESYNC, 4'h1, hit);
    wait_edge(handshake + 2 * RESPONSE_CYCLES + 1);
    if (symbol_driven_edge[symbol] + 1 < handshake + RESYNC_FIRST || symbol_driven_edge[symbol - 1] + 1 >= handshake + RESYNC_FIRST)
      fail($sformatf("symbol %0d was sampled at edge %0d, so the RESYNC handshaken at %0d does not start the new stream with it",
                     symbol, symbol_driven_edge[symbol] + 1, handshake));
  endtask

  // CARRIER_FREQ and TIMING_FREQ read in turn while tracking is set
  localparam int TRACK_DEPTH = 1024;
  bit tracking;
  int track_count;
  int track_edge [0:TRACK_DEPTH-1];
  int track_carrier [0:TRACK_DEPTH-1];
  int track_timing [0:TRACK_DEPTH-1];

  task automatic track_loops();
    logic [31:0] value;
    track_count = 0;
    while (tracking && track_count < TRACK_DEPTH) begin
      read_value(CARRIER_FREQ_ADDR, value);
      track_carrier[track_count] = int'($signed(value));
      read_value(TIMING_FREQ_ADDR, value);
      track_timing[track_count] = int'($signed(value));
      track_edge[track_count] = last_read_edge;
      track_count++;
      wait_core(20);
    end
  endtask

  // every reading lies within half the channel's frequency of it (TIMING_FREQ within TIMING_ROOM of zero, the
  // case having no drift), the mean of the readings just after the split edge differs little from that just
  // before, and after the split, with the narrow gains, no reading moves far from the one before
  localparam int TIMING_ROOM = 32;
  localparam int TIMING_STEP = 16;
  localparam int MEAN_READINGS = 16;

  function automatic void judge_tracking(string what, int split_edge, int carrier, output int carrier_shift,
                                         output int largest_carrier_step, output int largest_timing_step);
    int step;
    int sums [0:1];
    int counts [0:1];
    int side;
    largest_carrier_step = 0;
    largest_timing_step = 0;
    sums = '{0, 0};
    counts = '{0, 0};
    for (int index = 0; index < track_count; index++) begin
      if (track_carrier[index] > carrier + carrier / 2 || track_carrier[index] < carrier - carrier / 2
          || track_timing[index] > TIMING_ROOM || track_timing[index] < -TIMING_ROOM)
        fail_repeated($sformatf("%s: a loop integrator is off its offset", what),
                      $sformatf("%s: CARRIER_FREQ %0d and TIMING_FREQ %0d at edge %0d, the channel gives %0d and 0", what,
                                track_carrier[index], track_timing[index], track_edge[index], carrier));
      side = track_edge[index] > split_edge;
      if (side == 0 ? index + MEAN_READINGS >= track_count || track_edge[index + MEAN_READINGS] > split_edge
                    : counts[1] < MEAN_READINGS) begin
        sums[side] += track_carrier[index];
        counts[side]++;
      end
      if (index == 0 || track_edge[index - 1] <= split_edge) continue;
      step = track_carrier[index] - track_carrier[index - 1];
      step = step < 0 ? -step : step;
      if (step > largest_carrier_step) largest_carrier_step = step;
      step = track_timing[index] - track_timing[index - 1];
      step = step < 0 ? -step : step;
      if (step > largest_timing_step) largest_timing_step = step;
    end
    if (counts[0] < MEAN_READINGS / 2 || counts[1] < MEAN_READINGS)
      fail($sformatf("%s: %0d readings before edge %0d and %0d after it, too few", what, counts[0], split_edge, counts[1]));
    carrier_shift = counts[0] == 0 || counts[1] == 0 ? 0 : sums[1] / counts[1] - sums[0] / counts[0];
    if ((carrier_shift < 0 ? -carrier_shift : carrier_shift) > carrier / 4)
      fail($sformatf("%s: CARRIER_FREQ averages %0d before edge %0d and %0d after it", what, sums[0] / counts[0], split_edge,
                     sums[1] / counts[1]));
    if (largest_carrier_step > carrier / 4 || largest_timing_step > TIMING_STEP)
      fail($sformatf("%s: CARRIER_FREQ moved by up to %0d and TIMING_FREQ by up to %0d between readings after edge %0d, more than %0d and %0d",
                     what, largest_carrier_step, largest_timing_step, split_edge, carrier / 4, TIMING_STEP));
  endfunction

  task automatic reset_both(int cycles);
    sync_axi();
    rst_core_n <= 1'b0;
    rst_axi_n <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    repeat (cycles) sync_axi();
    rst_core_n <= 1'b1;
    rst_axi_n <= 1'b1;
    sync_axi();
  endtask

  task automatic restart_case(string name, int frames, int skip);
    load_case(name);
    arm_stream(frames < 0 ? case_frames : frames, skip);
    write_ok(CONFIG_ADDR, 32'(case_k));
    issue(RESTART);
  endtask

  // the step that holds the last bit of a frame, with no slip since the start
  function automatic int steps_to_frame_end(int frame, int k);
    return ((frame + 1) * FRAME_BITS - 1) / (4 * k - 1);
  endfunction

  // tests
  task automatic test_workload();
    int first;
    int last;
    int steps;
    real cycles_per_step;
    group_begin("sustained 4096-QAM workload");
    load_case("workload_4096");
    arm_stream(case_frames, 0);
    adc_mode = ADC_CASE;
    deadline = core_edge + case_samples + 20000;
    reset_both(8);
    wait_frames(case_frames, case_samples + 12000);
    if (case_frames < 3) fail("the workload has under three frames, too few to time");
    first = 0;
    last = case_frames - 1;
    steps = steps_to_frame_end(last, case_k) - steps_to_frame_end(first, case_k);
    cycles_per_step = real'(sof_edge[last] - sof_edge[first]) / real'(steps);
    $display("FIGURE cycles_per_step %.3f", cycles_per_step);
    read_check(FRAME_COUNT_ADDR, 32'(case_frames), '1, "FRAME_COUNT");
    read_check(OVERFLOW_COUNT_ADDR, 0, '1, "OVERFLOW_COUNT");
    read_check(STATUS_ADDR, 32'h4, '1, "STATUS");
    group_end($sformatf("%0d frames, %0d cycles for %0d steps, %.3f cycles a step", case_frames,
                        sof_edge[last] - sof_edge[first], steps, cycles_per_step));
  endtask

  task automatic test_sizes();
    string names [5];
    names = '{"size_1024", "size_256", "size_64", "size_16", "size_4"};
    adc_mode = ADC_CASE;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    deadline = core_edge + 100000;
    reset_both(8);
    foreach (names[index]) begin
      group_begin($sformatf("%s through a restart in traffic", names[index]));
      restart_case(names[index], -1, 0);
      deadline = core_edge + case_samples + 20000;
      note($sformatf("QAM_K %0d, %0d samples, %0d frames", case_k, case_samples, case_frames));
      wait_frames(case_frames, case_samples + 12000);
      read_check(CONFIG_ADDR, 32'(case_k), '1, "CONFIG");
      group_end($sformatf("%0d frames, %0d compared after %0d for acquisition", frames_checked,
                          frames_checked - case_acquisition, case_acquisition));
    end
  endtask

  task automatic test_offsets();
    logic [31:0] frequency;
    logic [31:0] timing;
    int stated;
    int found;
    int reads;
    int timing_sum;
    real timing_mean;
    real drift;
    group_begin("timing and carrier offsets");
    adc_mode = ADC_CASE;
    deadline = core_edge + 60000;
    reset_both(8);
    restart_case("offsets_16", -1, 0);
    deadline = core_edge + case_samples + 20000;
    note($sformatf("tau %0d/256 sample, phase %0d/65536 turn, frequency %0d, drift %0d", $signed(case_info[4]),
                   case_info[5], $signed(case_info[6]), $signed(case_info[8])));

    // TIMING_FREQ wanders by several units about the drift from step to step in the noise of the case,
    // so it is averaged over every read from the end of acquisition to the last frame
    reads = 0;
    timing_sum = 0;
    fork
      wait_frames(case_frames, case_samples + 12000);
      begin
        while (frames_checked < case_acquisition && core_edge < deadline) @(posedge clk_core);
        settle();
        while (frames_checked < case_frames && core_edge < deadline) begin
          read_value(TIMING_FREQ_ADDR, timing);
          if (timing[31:16] !== {16{timing[15]}}) fail_repeated("TIMING_FREQ is not sign-extended");
          timing_sum += int'($signed(timing));
          reads++;
        end
      end
    join
    drift = real'($signed(case_info[8])) / 65536.0;
    timing_mean = reads == 0 ? 0.0 : real'(timing_sum) / real'(reads);
    if (timing_mean <= 0.0 || 2.0 * (timing_mean > drift ? timing_mean - drift : drift - timing_mean) > drift)
      fail($sformatf("TIMING_FREQ averages %.2f over %0d reads, not near the drift of %.2f", timing_mean, reads, drift));

    read_value(CARRIER_FREQ_ADDR, frequency);
    read_value(TIMING_FREQ_ADDR, timing);
    stated = int'($signed(case_info[6]));
    found = int'($signed(frequency));
    if (frequency[31:24] !== {8{frequency[23]}}) fail($sformatf("CARRIER_FREQ %08h is not sign-extended", frequency));
    if (timing[31:16] !== {16{timing[15]}}) fail($sformatf("TIMING_FREQ %08h is not sign-extended", timing));
    if (stated != 0 && 2 * (found > stated ? found - stated : stated - found) > (stated > 0 ? stated : -stated))
      fail($sformatf("CARRIER_FREQ %0d is not near the channel's %0d", found, stated));
    group_end($sformatf("%0d frames, CARRIER_FREQ %0d for %0d, TIMING_FREQ %.2f in %0d reads for %.2f", frames_checked,
                        found, stated, timing_mean, reads, drift));
  endtask

  task automatic latency_pass(int pass, int perturbed, int symbols);
    record_pass = pass;
    perturbed_symbol = perturbed;
    recorded_symbols[pass] = 0;
    recorded_errors[pass] = 0;
    recorded_samples[pass] = 0;
    issue(RESTART);
    pass_base[pass] = sample_base;
    wait_core(2 * symbols + 120);
    record_pass = -1;
    perturbed_symbol = -1;
    if (recorded_errors[pass] < symbols) fatal($sformatf("latency pass %0d: %0d errors for %0d symbols", pass, recorded_errors[pass], symbols));
  endtask

  // pass 1 is the unperturbed reference of passes 2 and 3
  function automatic int first_change(int pass, int from, bit errors);
    int count;
    count = errors ? recorded_errors[pass] : recorded_samples[pass];
    for (int index = from; index < count; index++)
      if (errors ? error_value[pass][index] !== error_value[1][index] : sample_value[pass][index] !== sample_value[1][index])
        return index;
    return -1;
  endfunction

  task automatic check_ramp_start(int pass, string start);
    logic signed [13:0] value;
    int expected;
    for (int index = 2; index < 10; index++) begin
      value = sample_value[pass][index][27:14];
      expected = 4 * int'($signed(ramp_sample(2 * index + 4)[23:12]));
      if (int'(value) - expected > 7 || expected - int'(value) > 7)
        fail($sformatf("after a %s, sample %0d is %0d on eq_smp_i, expected %0d from ADC sample %0d", start, index, value,
                       expected, 2 * index + 4));
    end
  endtask

  localparam int TIMING_GAP_SYMBOL = 55;

  task automatic test_latency();
    int pair;
    int first;
    int changed;
    int latency;
    int measured;
    int worst;
    int total;
    int moved;
    int checked;
    pair = 40;
    first = 2 * pair;
    adc_mode = ADC_RAMP;
    eq_mode = EQ_IDEAL;
    deadline = core_edge + 40000;
    load_case("size_4");
    arm_stream(0, 0);
    record_pass = 0;
    reset_both(8);
    pass_base[0] = sample_base;
    write_ok(CONFIG_ADDR, 32'(case_k));

    // at the reset gain the perturbed step moves mu by 1/300 sample at most, which the first sample after
    // the update need not show; KP_SHIFT 0 makes it 1/11 to 1/5 sample at 4-QAM
    write_ok(TIMING_GAIN_ADDR, 32'h0000_0c00);
    wait_core(2 * first + 120);
    latency_pass(1, -1, first + 48);
    latency_pass(2, first, first + 48);
    latency_pass(3, first + 1, first + 48);

    group_begin("eq_err_ latency");
    worst = 0;
    total = 0;
    for (int pass = 1; pass < 4; pass++)
      for (int index = 0; index < recorded_errors[pass] && index < recorded_symbols[pass]; index++) begin
        latency = error_edge[pass][index] - symbol_edge[pass][index] - 2;
        total++;
        if (latency != ERR_LATENCY) begin
          if (worst == 0) fail($sformatf("pass %0d: error of symbol %0d leaves %0d cycles after the symbol is in the input register",
                                         pass, index, latency));
          worst++;
        end
      end
    if (first_change(2, 0, 1) != first) fail($sformatf("the error of the perturbed first symbol %0d is not the first to change (%0d)",
                                                        first, first_change(2, 0, 1)));
    if (first_change(3, 0, 1) != first + 1) fail($sformatf("the error of the perturbed second symbol %0d is not the first to change (%0d)",
                                                            first + 1, first_change(3, 0, 1)));
    group_end($sformatf("%0d symbols, %0d at another latency than %0d", total, worst, ERR_LATENCY));

    group_begin("carrier loop latency");
    changed = first_change(2, first + 1, 1);
    measured = changed < 0 ? -1 : symbol_edge[2][changed] - symbol_edge[2][first];
    if (measured != CARRIER_LATENCY) fail($sformatf("first symbol of a pair: the first symbol derotated with its phase enters %0d cycles later, not %0d",
                                                    measured, CARRIER_LATENCY));
    changed = first_change(3, first + 2, 1);
    latency = changed < 0 ? -1 : symbol_edge[3][changed] - symbol_edge[3][first];
    if (latency != CARRIER_LATENCY) fail($sformatf("second symbol of a pair: the first symbol derotated with its phase enters %0d cycles after the pair, not %0d",
                                                   latency, CARRIER_LATENCY));
    group_end($sformatf("%0d cycles from the first symbol, %0d from the pair for the second", measured, latency));

    group_begin("sample 0 and symbol n at sample 2n+4");
    check_ramp_start(0, "core reset");
    check_ramp_start(1, "restart");
    group_end($sformatf("eq_smp_ sample 4 leaves %0d cycles after the edge that takes ADC sample 12",
                        sample_edge[1][4] - 1 - (pass_base[1] + 12)));

    // the ideal symbols keep mu dithering about zero at KP_SHIFT 0, so in passes 1 to 3 it wraps both
    // ways, and the window must move with it
    group_begin("eq_smp_ position against the timing loop");
    if (positions_checked < 200) fail($sformatf("only %0d eq_smp_ positions could be judged", positions_checked));
    group_end($sformatf("%0d positions judged, %0d off the ramp", positions_checked, position_errors));

    group_begin("timing loop latency");
    changed = first_change(2, 0, 0);
    measured = changed < 0 ? -1 : sample_edge[2][changed] - 1 - (symbol_edge[2][first] + 1);
    moved = changed < 0 ? 0 : int'($signed(sample_value[2][changed][27:14])) - int'($signed(sample_value[1][changed][27:14]));
    // the stated figure is for eq_smp_valid in even cycles counted from cycle 0, one more in odd ones
    if (changed < 0) fail("the perturbed symbol moved no later eq_smp_ sample");
    else if (measured != TIMING_LATENCY_AT_SMP + measured % 2)
      fail($sformatf("the first eq_smp_ sample that moved is in cycle %0d after the perturbed symbol was in the input register, not %0d",
                     measured, TIMING_LATENCY_AT_SMP + measured % 2));
    group_end($sformatf("sample %0d moved by %0d LSB on eq_smp_i, in cycle %0d", changed, moved, measured));

    // at KP_SHIFT 0 the push moves mu by about 1/8 sample a step, so the window runs off one end of the
    // history about every 16 steps; the positions on the ramp are judged as before
    group_begin("window recentred at each end of the history");
    checked = positions_checked;
    write_ok(STATUS_ADDR, 32'h3);
    read_check(STATUS_ADDR, 0, 32'h3, "STATUS before the timing pushes");
    timing_push = 1;
    issue(RESTART);
    wait_core(200);
    timing_push = 0;
    read_check(STATUS_ADDR, 32'h2, 32'h3, "STATUS after mu was pushed upward");
    write_ok(STATUS_ADDR, 32'h2);
    timing_push = -1;
    issue(RESTART);
    wait_core(200);
    timing_push = 0;
    read_check(STATUS_ADDR, 32'h1, 32'h3, "STATUS after mu was pushed downward");
    write_ok(STATUS_ADDR, 32'h1);
    read_check(STATUS_ADDR, 0, 32'h3, "STATUS after both bits were cleared");
    group_end($sformatf("%0d positions judged", positions_checked - checked));

    // with both timing shifts 0, a push of eleven quarter symbols saturates the timing steps at one sample
    // and moves the window upward through 0 before it is recentred to 1, downward up to 4 before it is
    // recentred to 3. a gap of one cycle before symbol TIMING_GAP_SYMBOL brings the integrator terms of
    // later symbols to the edges of earlier pairs' proportional steps, where their sum is limited, once with
    // the window at 0 so that the limited step itself recentres it. the carrier loop is slowed so that the
    // decisions hold
    group_begin("window at a timing step saturated each way");
    checked = positions_checked;
    saturated_up = 0;
    saturated_up_at_one = 0;
    saturated_down = 0;
    clipped_up = 0;
    clipped_up_at_zero = 0;
    clipped_down = 0;
    write_ok(CARRIER_GAIN_ADDR, 32'h0000_0f0f);
    write_ok(TIMING_GAIN_ADDR, 32'h0000_0000);
    timing_push = 11;
    issue(RESTART);
    gap_symbol = TIMING_GAP_SYMBOL;
    gap_cycles = 1;
    wait_core(200);
    timing_push = 0;
    read_check(STATUS_ADDR, 32'h2, 32'h3, "STATUS after saturated steps upward");

    // the upward run goes on until the flush, so its flags are cleared after the restart, well before
    // the first step of the new stream
    timing_push = -11;
    issue(RESTART);
    gap_symbol = TIMING_GAP_SYMBOL;
    gap_cycles = 1;
    write_ok(STATUS_ADDR, 32'h3);
    wait_core(200);
    timing_push = 0;
    read_check(STATUS_ADDR, 32'h1, 32'h3, "STATUS after saturated steps downward");
    write_ok(STATUS_ADDR, 32'h3);
    write_ok(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET);
    write_ok(TIMING_GAIN_ADDR, 32'h0000_0c00);
    if (saturated_up_at_one == 0 || saturated_down == 0)
      fail($sformatf("the pushes saturated %0d steps upward with the window at 1 and %0d downward", saturated_up_at_one,
                     saturated_down));
    if (clipped_up == 0 || clipped_down == 0)
      fail($sformatf("%0d steps upward and %0d downward were limited to one sample", clipped_up, clipped_down));
    if (clipped_up_at_zero == 0)
      fail("no step limited to one sample ran the window off the newest end");
    group_end($sformatf("%0d steps saturated upward, %0d of them from window 1, %0d downward, %0d and %0d limited, %0d positions judged",
                        saturated_up, saturated_up_at_one, saturated_down, clipped_up, clipped_down, positions_checked - checked));

    // inside the constellation every branch metric of a step is the same modulo 16, and so is every ACS
    // candidate. about the outermost points the distance level of one parity clamps and the other's does
    // not, so candidates into a state can also come within 1 to 4 of each other
    group_begin("eq_err_ about the outermost points");
    checked = errors_compared;
    close_compares = 0;
    write_ok(CONFIG_ADDR, 32'h6);
    write_ok(CARRIER_GAIN_ADDR, 32'h0000_0f0f);
    scatter = 1'b1;
    issue(RESTART);
    wait_core(2000);
    scatter = 1'b0;
    write_ok(CONFIG_ADDR, 32'(case_k));
    write_ok(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET);
    if (close_compares == 0) fail("no ACS compare was decided by a margin of 4 or less");
    group_end($sformatf("%0d errors compared, %0d ACS compares decided by 1 to 4", errors_compared - checked, close_compares));

    group_begin("best state decided by a clamped near-tie");
    checked = errors_compared;
    close_compares = 0;
    write_ok(CONFIG_ADDR, 32'h6);
    write_ok(CARRIER_GAIN_ADDR, 32'h0000_0f0f);
    near_tie = 1'b1;
    issue(RESTART);
    wait_core(200);
    near_tie = 1'b0;
    write_ok(CONFIG_ADDR, 32'(case_k));
    write_ok(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET);
    if (close_compares == 0) fail("the pattern gave no ACS compare decided by a margin of 4 or less");
    if (errors_compared - checked < $size(NEAR_TIE_SYMBOLS))
      fail($sformatf("only %0d eq_err_ values compared after the pattern", errors_compared - checked));
    group_end($sformatf("%0d errors compared, %0d ACS compares decided by 1 to 4", errors_compared - checked, close_compares));

    // the error rotator's phasor queue must restart with the derotator's after a core reset in traffic,
    // which shows only when the phasor changes from step to step
    group_begin("core resets with the carrier phase turning");
    checked = errors_compared;
    spin = 1'b1;
    issue(RESTART);
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_core(150 + 2 * attempt);
      rst_core_n <= 1'b0;
      wait_core(12);
      rst_core_n <= 1'b1;
    end
    wait_core(150);
    spin = 1'b0;
    group_end($sformatf("%0d errors compared", errors_compared - checked));
    eq_mode = EQ_LOOP;
  endtask

  task automatic test_backpressure();
    int stall_edge;
    int dropped;
    group_begin("RS back-pressure within the slack");
    make_slack_pattern();
    ready_mode = READY_SLACK;
    adc_mode = ADC_CASE;
    load_case("workload_4096");
    arm_stream(case_frames, 0);
    deadline = core_edge + 2 * case_samples + 40000;
    reset_both(8);
    wait_frames(case_frames, case_samples + 12000);
    read_check(OVERFLOW_COUNT_ADDR, 0, '1, "OVERFLOW_COUNT");
    read_check(FRAME_COUNT_ADDR, 32'(case_frames), '1, "FRAME_COUNT");
    group_end($sformatf("%0d frames, rs_ready low %0d of every %0d cycles", frames_checked, SLACK_LOW, SLACK_PERIOD));

    // the stall outlasts the fill of two frames, and the drain of the first frame ends before a third completes
    group_begin("RS back-pressure beyond the slack");
    ready_mode = READY_HIGH;
    arm_stream(case_frames, 8);
    issue(RESTART);
    while (frames_delivered == 0 && core_edge < deadline) @(posedge clk_core);
    wait_core(500);
    stall_edge = core_edge;
    ready_mode = READY_LOW;
    wait_core(STALL_CYCLES);
    ready_mode = READY_HIGH;
    while (frames_checked + frames_dropped < case_frames && core_edge < deadline) @(posedge clk_core);
    settle();
    if (frames_dropped != 2) fail($sformatf("a stall of %0d cycles dropped %0d frames, not 2", STALL_CYCLES, frames_dropped));
    if (frames_checked + frames_dropped != case_frames)
      fail($sformatf("%0d frames checked and %0d dropped of %0d", frames_checked, frames_dropped, case_frames));
    read_check(OVERFLOW_COUNT_ADDR, 32'(frames_dropped), '1, "OVERFLOW_COUNT");
    read_check(FRAME_COUNT_ADDR, 32'(2 * case_frames - frames_dropped), '1, "FRAME_COUNT");
    group_end($sformatf("stall of %0d cycles at edge %0d, %0d frames dropped, %0d checked", STALL_CYCLES, stall_edge,
                        frames_dropped, frames_checked));

    group_begin("counters over a restart and a clear");
    dropped = frames_dropped;
    arm_stream(0, 0);
    issue(RESTART);
    read_check(OVERFLOW_COUNT_ADDR, 32'(dropped), '1, "OVERFLOW_COUNT after RESTART");
    read_check(FRAME_COUNT_ADDR, 32'(2 * case_frames - dropped), '1, "FRAME_COUNT after RESTART");
    issue(CLEAR_COUNTERS);
    read_check(OVERFLOW_COUNT_ADDR, 0, '1, "OVERFLOW_COUNT after CLEAR_COUNTERS");
    read_check(FRAME_COUNT_ADDR, 0, '1, "FRAME_COUNT after CLEAR_COUNTERS");
    read_check(COMMAND_COUNT_ADDR, 32'h2, '1, "COMMAND_COUNT after CLEAR_COUNTERS");
    group_end("");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] status;
    logic [1:0] response;
    logic [11:0] address;
    logic [11:0] unmapped [5];
    logic [11:0] read_only [6];
    logic [11:0] writable [4];
    logic [31:0] fields [4];
    logic [31:0] alias_data [1:4];
    int same_edge;

    group_begin("reset values, read in the first cycle");
    adc_mode = ADC_ZERO;
    deadline = core_edge + 40000;
    reset_both(8);
    read_check(ID_ADDR, ID_VALUE, '1, "ID");
    if (last_read_edge != axi_edge_after(core_high_edge + CLEAR_DELAY) + 2)
      fail($sformatf("the first read completed %0d cycles after the reset ended, the interface gives %0d",
                     last_read_edge - core_high_edge, axi_edge_after(core_high_edge + CLEAR_DELAY) + 2 - core_high_edge));
    read_check(CONFIG_ADDR, CONFIG_RESET, '1, "CONFIG");
    read_check(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET, '1, "CARRIER_GAIN");
    read_check(TIMING_GAIN_ADDR, TIMING_GAIN_RESET, '1, "TIMING_GAIN");
    read_check(CARRIER_FREQ_INIT_ADDR, 0, '1, "CARRIER_FREQ_INIT");
    read_check(COMMAND_ADDR, 0, '1, "COMMAND");
    read_check(STATUS_ADDR, 0, '1, "STATUS");
    read_check(FRAME_COUNT_ADDR, 0, '1, "FRAME_COUNT");
    read_check(OVERFLOW_COUNT_ADDR, 0, '1, "OVERFLOW_COUNT");
    read_check(CARRIER_FREQ_ADDR, 0, '1, "CARRIER_FREQ");
    read_check(TIMING_FREQ_ADDR, 0, '1, "TIMING_FREQ");
    read_check(COMMAND_COUNT_ADDR, 0, '1, "COMMAND_COUNT");
    group_end("");

    group_begin("read-write fields and byte strobes");
    writable = '{CONFIG_ADDR, CARRIER_GAIN_ADDR, TIMING_GAIN_ADDR, CARRIER_FREQ_INIT_ADDR};
    fields = '{32'h0000_0007, 32'h0000_0f0f, 32'h0000_0f0f, 32'h00ff_ffff};
    for (int index = 1; index <= 3; index++) begin
      write_ok(writable[index], '1);
      read_check(writable[index], fields[index], '1, "all ones");
      write_ok(writable[index], '0);
      read_check(writable[index], 0, '1, "all zeros");
      written = '0;
      for (int lane = 0; lane < 4; lane++) begin
        data = next_random();
        write_ok(writable[index], data, 4'(1 << lane));
        written = (written & ~lane_mask(4'(1 << lane))) | (data & lane_mask(4'(1 << lane)) & fields[index]);
        read_check(writable[index], written, '1, $sformatf("lane %0d alone", lane));
      end
    end
    write_ok(CONFIG_ADDR, 32'hffff_fff3);
    read_check(CONFIG_ADDR, 32'h3, '1, "CONFIG, other bits");
    write_ok(CONFIG_ADDR, 32'h0);
    read_check(CONFIG_ADDR, 32'h3, '1, "CONFIG after a write of 0");
    write_ok(CONFIG_ADDR, 32'h7);
    read_check(CONFIG_ADDR, 32'h3, '1, "CONFIG after a write of 7");
    write_ok(CONFIG_ADDR, 32'h5, 4'b1110);
    read_check(CONFIG_ADDR, 32'h3, '1, "CONFIG with its lane not strobed");
    write_ok(CONFIG_ADDR, 32'h5, 4'b0001);
    read_check(CONFIG_ADDR, 32'h5, '1, "CONFIG with lane 0");
    for (int k = 1; k <= 6; k++) begin
      write_ok(CONFIG_ADDR, 32'(k));
      read_check(CONFIG_ADDR, 32'(k), '1, "CONFIG");
    end
    write_ok(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET);
    write_ok(TIMING_GAIN_ADDR, TIMING_GAIN_RESET);
    write_ok(CARRIER_FREQ_INIT_ADDR, 0);
    group_end("");

    group_begin("read-only registers and COMMAND");
    read_only = '{ID_ADDR, FRAME_COUNT_ADDR, OVERFLOW_COUNT_ADDR, CARRIER_FREQ_ADDR, TIMING_FREQ_ADDR, COMMAND_COUNT_ADDR};
    foreach (read_only[index]) begin
      read_value(read_only[index], data);
      axi_write(read_only[index], '1, 4'hf, response);
      if (response !== OKAY) fail($sformatf("write to read-only %03h answered %b", read_only[index], response));
      read_value(read_only[index], written);
      // frames go on being decoded from the idle input, so the two counters may step once in between
      if (written !== data && !((read_only[index] == FRAME_COUNT_ADDR || read_only[index] == OVERFLOW_COUNT_ADDR)
                                && written == data + 1))
        fail($sformatf("read-only %03h read %08h before a write of ones and %08h after it", read_only[index], data, written));
    end
    write_ok(COMMAND_ADDR, 32'h0);
    read_check(COMMAND_ADDR, 0, '1, "COMMAND");
    write_ok(COMMAND_ADDR, 32'hffff_ffc0);
    read_check(COMMAND_COUNT_ADDR, 0, '1, "COMMAND_COUNT after undefined command bits");
    write_ok(COMMAND_ADDR, SLIP_PAIR | SLIP_BYTE | SLIP_FRAME, 4'b1110);
    read_check(COMMAND_COUNT_ADDR, 0, '1, "COMMAND_COUNT after slips with lane 0 not strobed");
    write_ok(COMMAND_ADDR, SLIP_PAIR | SLIP_BYTE | SLIP_FRAME, 4'b0001);
    read_check(COMMAND_COUNT_ADDR, 32'h0101_0100, '1, "COMMAND_COUNT after three slips together");
    write_ok(COMMAND_ADDR, CLEAR_COUNTERS | SLIP_BYTE, 4'b0001);
    read_check(COMMAND_COUNT_ADDR, 0, '1, "COMMAND_COUNT after a clear with a slip");
    read_check(COMMAND_ADDR, 0, '1, "COMMAND");
    group_end("");

    group_begin("STATUS history bits, write one to clear");
    write_ok(CONFIG_ADDR, 32'h6);
    write_ok(TIMING_GAIN_ADDR, 32'h0);
    adc_mode = ADC_NOISE;
    issue(RESTART);

    // the interface does not say what eq_smp_ does when the window is recentred, so the sample and error
    // cadence are not judged until the restart that ends the overrun
    sample_from = NEVER;
    err_quiet_until = NEVER;
    wait_core(4000);
    read_value(STATUS_ADDR, status);
    write_ok(TIMING_GAIN_ADDR, TIMING_GAIN_RESET);
    adc_mode = ADC_ZERO;
    issue(RESTART);
    wait_core(200);
    if (status[1:0] == 2'b00) begin
      note("noise at full timing gain set neither history bit, so clearing them was not exercised");
      read_check(STATUS_ADDR, 0, 32'h3, "STATUS");
      group_end("not exercised");
    end else begin
      read_check(STATUS_ADDR, {30'd0, status[1:0]}, 32'h3, "STATUS kept over a restart");
      write_ok(STATUS_ADDR, 32'h3, 4'b1110);
      read_check(STATUS_ADDR, {30'd0, status[1:0]}, 32'h3, "STATUS after a write with lane 0 not strobed");
      write_ok(STATUS_ADDR, 32'h1);
      read_check(STATUS_ADDR, {30'd0, status[1], 1'b0}, 32'h3, "STATUS after clearing bit 0");
      write_ok(STATUS_ADDR, 32'h2);
      read_check(STATUS_ADDR, 0, 32'h3, "STATUS after clearing bit 1");
      group_end($sformatf("history bits %b set by noise", status[1:0]));
    end

    group_begin("unmapped addresses and address bits 1 and 0");
    alias_data = '{32'h0000_0002, 32'h0000_0305, 32'h0000_0207, 32'h0000_1234};
    unmapped = '{12'h030, 12'h03c, 12'h100, 12'h804, 12'hffc};
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], data, response);
      if (response !== SLVERR || data !== 0) fail($sformatf("read of %03h gave %08h with %b", unmapped[index], data, response));
      axi_write(unmapped[index], '1, 4'hf, response);
      if (response !== SLVERR) fail($sformatf("write to %03h answered %b", unmapped[index], response));
    end
    axi_write(12'h404, 32'h2, 4'hf, response);
    if (response !== SLVERR) fail($sformatf("write to 404 answered %b", response));
    read_check(CONFIG_ADDR, 32'h6, '1, "CONFIG after a write to 404");
    read_check(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET, '1, "CARRIER_GAIN after unmapped writes");
    read_check(12'h002, ID_VALUE, '1, "ID at 002");

    // every register offset with one address bit above the map set, then every register read back
    for (int bit_index = 6; bit_index < 12; bit_index++)
      for (int index = 1; index <= 5; index++) begin
        axi_write(12'(4 * index) | 12'(1 << bit_index), index == 5 ? SLIP_PAIR | SLIP_BYTE | SLIP_FRAME : alias_data[index],
                  4'hf, response);
        if (response !== SLVERR) fail($sformatf("write to %03h answered %b", 12'(4 * index) | 12'(1 << bit_index), response));
      end
    for (int index = 0; index < REGISTERS; index++) axi_read(12'(4 * index), data, response);

    write_ok(12'h007, 32'h4);
    read_check(12'h005, 32'h4, '1, "CONFIG written at 007 and read at 005");
    group_end("");

    group_begin("read and write at one clk_axi edge");
    same_edge = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      logic [31:0] value;
      logic [11:0] read_address;
      value = 32'((attempt + 1) * 32'h010203);
      read_address = attempt % 2 == 0 ? CARRIER_FREQ_INIT_ADDR : TIMING_GAIN_ADDR;
      fork
        begin
          logic [1:0] write_response;
          axi_write(CARRIER_FREQ_INIT_ADDR, value, 4'hf, write_response);
        end
        begin
          repeat (attempt / 2) sync_axi();
          read_value(read_address, data);
        end
      join
      if (last_read_edge == last_write_edge) begin
        same_edge++;
        if (read_address == CARRIER_FREQ_INIT_ADDR && data[23:0] !== value[23:0])
          fail($sformatf("read at the edge of a write to the same register gave %08h, not the written %08h", data, value));
        if (read_address == TIMING_GAIN_ADDR && (data & 32'h0f0f) !== TIMING_GAIN_RESET)
          fail($sformatf("read of another register at the edge of a write gave %08h", data));
      end
      repeat (2) sync_axi();
    end
    if (same_edge == 0) fail("no read and write could be made to meet at one clk_axi edge");
    for (int attempt = 0; attempt < 4; attempt++) begin
      fork
        begin
          logic [1:0] write_response;
          axi_write(COMMAND_ADDR, SLIP_BYTE, 4'h1, write_response);
        end
        begin
          logic [1:0] read_response;
          logic [31:0] read_data;
          repeat (attempt / 2) sync_axi();
          axi_read(COMMAND_COUNT_ADDR, read_data, read_response);
        end
      join
      if (last_read_edge == last_write_edge) same_edge++;
      repeat (2) sync_axi();
    end
    group_end($sformatf("%0d of 10 attempts met at one edge", same_edge));

    group_begin("write and read traffic with slow ready");
    bready_mode = HANDSHAKE_RANDOM;
    rready_mode = HANDSHAKE_RANDOM;
    fork
      for (int index = 0; index < 40; index++) begin
        logic [1:0] write_response;
        address = writable[next_random() % 4];
        axi_write(address, next_random(), 4'(next_random()), write_response);
      end
      for (int index = 0; index < 60; index++) begin
        logic [1:0] read_response;
        logic [31:0] read_data;
        address = next_random() % 8 == 0 ? 12'(next_random()) : 12'(4 * (next_random() % REGISTERS));
        axi_read(address, read_data, read_response);
      end
    join
    bready_mode = HANDSHAKE_HIGH;
    rready_mode = HANDSHAKE_HIGH;
    group_end($sformatf("%0d writes and %0d reads in all", write_handshakes, read_handshakes));
  endtask

  // a pair slip under a carrier offset of 0.004 turn a symbol, about 300 cycles after the restart
  localparam logic [31:0] SLIP_CARRIER_FREQ = 32'h0001_0625;
  localparam real SLIP_SPIN_RATE = 0.004;
  localparam int SLIP_GAP_SYMBOL = 71;
  localparam int SLIP_GAP_CYCLES = 3;
  localparam int SLIP_SYMBOL = 132;

  task automatic test_commands();
    logic [31:0] data;
    logic [31:0] frames_before;
    logic [1:0] response;
    int handshake;
    int axi_released;
    int core_released;
    int allowed;
    int slipped;
    int fill_position;
    int pairs_before;
    int pair_slips_issued;
    int waits_before;
    int checked;
    int judged;
    bit coincided;
    bit hit;

    group_begin("byte and frame slips in traffic");
    adc_mode = ADC_CASE;
    load_case("workload_4096");
    arm_stream(case_frames, 0);
    deadline = core_edge + 80000;
    reset_both(8);
    wait_frames(case_acquisition + 1, case_samples);

    // each slip is issued well inside the fill of a frame, which with rs_ready high is the frame after
    // the last one delivered; a byte slip spoils that frame, a frame slip acts from the next one
    slipped = frames_delivered;
    fill_position = core_edge - sof_edge[slipped - 1];
    issue(SLIP_BYTE);
    framing_only[slipped] = 1'b1;
    shift_frames(slipped + 1, 1, 0);
    read_check(COMMAND_COUNT_ADDR, 32'h0001_0000, '1, "COMMAND_COUNT after SLIP_BYTE");
    while (frames_delivered < slipped + 2 && core_edge < deadline) @(posedge clk_core);
    wait_core(SLACK_PERIOD / 2);
    issue(SLIP_FRAME);
    shift_frames(slipped + 3, 0, 1);
    read_check(COMMAND_COUNT_ADDR, 32'h0101_0000, '1, "COMMAND_COUNT after SLIP_FRAME");
    if (slipped + 3 >= case_frames) fail($sformatf("the case has %0d frames, too few to check both slips", case_frames));
    wait_frames(case_frames, 4 * SLACK_PERIOD);
    group_end($sformatf("byte slip %0d cycles into the fill of frame %0d, frames %0d to %0d checked shifted",
                        fill_position, slipped, slipped + 1, case_frames - 1));

    // a slip may discard the first or the second symbol of a pair, and only the second makes its partner
    // wait, so slips go on one clk_axi cycle later each time until one has done so
    group_begin("pair slips, eq_err_ of the pair that waits");
    stop_stream_check();
    pairs_before = delayed_pairs;
    pair_slips_issued = 0;
    for (int attempt = 0; attempt < 4 && delayed_pairs == pairs_before; attempt++) begin
      repeat (attempt) sync_axi();
      issue(SLIP_PAIR);
      pair_slips_issued++;
      wait_core(40);
    end
    if (delayed_pairs == pairs_before) fail($sformatf("none of %0d pair slips made a first symbol wait", pair_slips_issued));
    read_check(COMMAND_COUNT_ADDR, {16'h0101, 8'(pair_slips_issued), 8'h00}, '1, "COMMAND_COUNT after SLIP_PAIR");
    group_end($sformatf("%0d pair slips, %0d of them with the first symbol waiting", pair_slips_issued, delayed_pairs - pairs_before));

    group_begin("clear and restart in traffic");
    ready_mode = READY_LOW;
    wait_core(4);
    read_check(FRAME_COUNT_ADDR, 32'(sof_transfers), '1, "FRAME_COUNT before the clear");
    issue(CLEAR_COUNTERS);
    read_check(FRAME_COUNT_ADDR, 0, '1, "FRAME_COUNT after CLEAR_COUNTERS");
    read_check(COMMAND_COUNT_ADDR, 0, '1, "COMMAND_COUNT after CLEAR_COUNTERS");
    ready_mode = READY_HIGH;

    // restart while a frame is being drained, which completes it
    frames_before = sof_transfers;
    while (sof_transfers == frames_before && core_edge < deadline) @(posedge clk_core);
    wait_core(300);
    if (!rs_valid) fail("no frame was being drained when the restart was issued");
    arm_stream(case_frames, 0);
    issue(RESTART);
    read_check(COMMAND_COUNT_ADDR, 32'h1, '1, "COMMAND_COUNT after RESTART");
    read_check(STATUS_ADDR, 0, 32'h4, "LOCKED_FRAMES after RESTART");
    wait_frames(case_acquisition + 1, case_samples);
    read_check(STATUS_ADDR, 32'h4, 32'h4, "LOCKED_FRAMES after a frame");
    write_ok(STATUS_ADDR, 32'h4);
    read_check(STATUS_ADDR, 32'h4, 32'h4, "LOCKED_FRAMES after writing it");
    group_end("");

    group_begin("AXI reset alone in traffic");
    bready_mode = HANDSHAKE_LOW;
    rready_mode = HANDSHAKE_LOW;
    sync_axi();
    write_start(CARRIER_FREQ_INIT_ADDR, 32'h0001_2345, 4'hf);
    read_start(CARRIER_GAIN_ADDR);
    sync_axi();
    if (!s_axi_bvalid || !s_axi_rvalid) fail("a write response and read data should be owed before the AXI reset");
    rst_axi_n <= 1'b0;
    repeat (4) sync_axi();
    rst_axi_n <= 1'b1;
    bready_mode = HANDSHAKE_HIGH;
    rready_mode = HANDSHAKE_HIGH;
    sync_axi();
    axi_released = core_edge;

    // CONFIG reaches the datapath only with a RESTART or RESYNC, so it can be written in traffic
    write_ok(CONFIG_ADDR, 32'h5);
    note($sformatf("write in the first cycle after the AXI reset completed %0d cycles after it ended", last_write_edge - axi_released));
    read_check(CONFIG_ADDR, 32'h5, '1, "CONFIG written after the AXI reset");
    read_check(CARRIER_FREQ_INIT_ADDR, 32'h0001_2345, 32'hff_ffff, "CARRIER_FREQ_INIT written before the AXI reset");
    read_check(COMMAND_COUNT_ADDR, 32'h1, '1, "COMMAND_COUNT after the AXI reset");
    read_check(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET, '1, "CARRIER_GAIN after the AXI reset");
    write_ok(CONFIG_ADDR, 32'h6);

    // a write handshaken at the edge that first samples the AXI reset low
    sync_axi();
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= CARRIER_FREQ_INIT_ADDR;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= 32'h0000_0abc;
    s_axi_wstrb <= 4'hf;
    sync_axi();
    rst_axi_n <= 1'b0;
    @(posedge clk_axi);
    coincided = s_axi_awready && s_axi_wready;
    settle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    repeat (3) sync_axi();
    rst_axi_n <= 1'b1;
    sync_axi();
    if (!coincided) fail("the write handshake missed the edge that first sampled the AXI reset low");
    read_check(CARRIER_FREQ_INIT_ADDR, 32'h0000_0abc, 32'hff_ffff, "CARRIER_FREQ_INIT after a write at the AXI reset edge");
    wait_frames(frames_checked + 1, 2 * SLACK_PERIOD + 4000);
    group_end($sformatf("%0d frames checked in this stream", frames_checked));

    group_begin("core reset alone in traffic");
    write_ok(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET);
    write_ok(CARRIER_FREQ_INIT_ADDR, 0);
    arm_stream(case_frames, 0);
    sync_axi();
    rst_core_n <= 1'b0;
    wait_core(40);
    rst_core_n <= 1'b1;
    wait_core(1);
    core_released = core_edge;
    fork
      write_ok(CARRIER_FREQ_INIT_ADDR, 32'h0000_0055);
      read_value(TIMING_GAIN_ADDR, data);
    join
    allowed = axi_edge_after(core_high_edge + CLEAR_DELAY) + 2;
    if (last_write_edge != allowed)
      fail($sformatf("the write held from the first cycle after the core reset completed at %0d cycles after it ended, not %0d",
                     last_write_edge - core_high_edge, allowed - core_high_edge));
    if (data !== TIMING_GAIN_RESET) fail($sformatf("TIMING_GAIN read %08h just after the core reset", data));
    read_check(CARRIER_FREQ_INIT_ADDR, 32'h55, 32'hff_ffff, "CARRIER_FREQ_INIT written in the first cycle");
    read_check(CONFIG_ADDR, CONFIG_RESET, '1, "CONFIG after the core reset");
    read_check(COMMAND_COUNT_ADDR, 0, '1, "COMMAND_COUNT after the core reset");
    read_check(FRAME_COUNT_ADDR, 0, '1, "FRAME_COUNT after the core reset");
    read_check(STATUS_ADDR, 0, '1, "STATUS after the core reset");
    wait_frames(case_acquisition + 1, case_samples);
    group_end($sformatf("released at edge %0d, %0d frames checked after it", core_released, frames_checked));

    // with the carrier turning 0.004 turn a symbol the phasor moves between a first symbol and a late partner. a
    // gap of three cycles before symbol SLIP_GAP_SYMBOL makes one partner late and moves the later symbols to even
    // edges, so that the slip can be handshaken at the clk_axi edge before a first symbol is sampled. the loop tracks
    // the ideal symbols so closely that their errors are too small to show the phasor, so both waiting first symbols
    // are perturbed
    group_begin("pair slip and gap with the carrier turning");
    checked = errors_compared;
    judged = positions_checked;
    pairs_before = delayed_pairs;
    waits_before = telling_waits;
    eq_mode = EQ_IDEAL;
    load_case("size_256");
    arm_stream(0, 0);
    write_ok(CONFIG_ADDR, 32'(case_k));
    write_ok(CARRIER_FREQ_INIT_ADDR, SLIP_CARRIER_FREQ);
    spin_rate = SLIP_SPIN_RATE;
    spin = 1'b1;

    // the samples of the stream before the restart are not judged on the ramp
    sample_from = NEVER;
    adc_mode = ADC_RAMP;
    issue(RESTART);
    gap_symbol = SLIP_GAP_SYMBOL;
    gap_cycles = SLIP_GAP_CYCLES;
    perturbed_symbol = SLIP_GAP_SYMBOL - 1;
    while (symbol_count < SLIP_SYMBOL - 4 && core_edge < deadline) @(posedge clk_core);
    settle();
    perturbed_symbol = SLIP_SYMBOL;
    handshake = symbol_driven_edge[symbol_count - 1] + 2 * (SLIP_SYMBOL - symbol_count + 1);
    write_timed(handshake, COMMAND_ADDR, SLIP_PAIR, 4'h1, hit);
    wait_core(60);
    if (symbol_driven_edge[SLIP_SYMBOL] != handshake)
      fail($sformatf("first symbol %0d was sampled at edge %0d, not at %0d after the SLIP_PAIR handshake at %0d", SLIP_SYMBOL,
                     symbol_driven_edge[SLIP_SYMBOL] + 1, handshake + 1, handshake));
    if (delayed_pairs - pairs_before != 2)
      fail($sformatf("%0d first symbols waited for their partner, not 2 (the gap and the slip)", delayed_pairs - pairs_before));
    if (telling_waits - waits_before != delayed_pairs - pairs_before)
      fail($sformatf("only %0d of %0d waiting first symbols have an error that tells their own phasor from the partner's",
                     telling_waits - waits_before, delayed_pairs - pairs_before));
    read_check(COMMAND_COUNT_ADDR, 32'h0000_0101, '1, "COMMAND_COUNT after RESTART and SLIP_PAIR");
    perturbed_symbol = -1;
    spin = 1'b0;
    spin_rate = 1.0 / 64.0;
    eq_mode = EQ_LOOP;
    adc_mode = ADC_ZERO;
    write_ok(CARRIER_FREQ_INIT_ADDR, 0);
    group_end($sformatf("RESTART at edge %0d, gap of %0d cycles before symbol %0d, SLIP_PAIR at edge %0d, %0d first symbols waited, %0d eq_err_ values and %0d eq_smp_ positions compared",
                        restart_edge, SLIP_GAP_CYCLES, SLIP_GAP_SYMBOL, handshake, delayed_pairs - pairs_before, errors_compared - checked,
                        positions_checked - judged));
  endtask

  task automatic test_axi_back_to_back();
    access_t writes [$];
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] expected [$];
    int reads_before;
    int writes_before;

    group_begin("back-to-back writes, every one read back");
    adc_mode = ADC_ZERO;
    deadline = core_edge + 40000;
    reset_both(8);
    writes_before = write_handshakes;
    writes = '{access_of(CARRIER_GAIN_ADDR, 32'h0000_0305), access_of(TIMING_GAIN_ADDR, 32'h0000_0709),
               access_of(CARRIER_FREQ_INIT_ADDR, 32'h0012_3456), access_of(CONFIG_ADDR, 32'h3),
               access_of(CARRIER_GAIN_ADDR, 32'h0000_0b00, 4'b0010), access_of(CARRIER_GAIN_ADDR, 32'h0000_0001, 4'b0001),
               access_of(12'h030, '1), access_of(CARRIER_FREQ_INIT_ADDR, 32'h00ab_0000, 4'b0100),
               access_of(TIMING_GAIN_ADDR, 32'h0000_0002, 4'b0001), access_of(CONFIG_ADDR, 32'h5)};
    write_burst(writes);
    if (write_handshakes - writes_before != writes.size())
      fail($sformatf("%0d write handshakes seen for a burst of %0d", write_handshakes - writes_before, writes.size()));
    addresses = '{CARRIER_GAIN_ADDR, TIMING_GAIN_ADDR, CARRIER_FREQ_INIT_ADDR, CONFIG_ADDR};
    expected = '{32'h0000_0b01, 32'h0000_0702, 32'h00ab_3456, 32'h0000_0005};
    read_burst(addresses, values);
    foreach (addresses[index])
      if (values[index] !== expected[index])
        fail($sformatf("%03h read %08h after the back-to-back writes, expected %08h", addresses[index], values[index],
                       expected[index]));
    group_end($sformatf("%0d writes, %0d registers read back", writes.size(), addresses.size()));

    group_begin("back-to-back commands, each counted");
    writes = '{access_of(COMMAND_ADDR, SLIP_BYTE, 4'h1), access_of(COMMAND_ADDR, SLIP_BYTE, 4'h1),
               access_of(COMMAND_ADDR, SLIP_FRAME, 4'h1), access_of(COMMAND_ADDR, SLIP_FRAME, 4'h1),
               access_of(COMMAND_ADDR, SLIP_PAIR, 4'h1), access_of(COMMAND_ADDR, SLIP_PAIR, 4'h1)};
    write_burst(writes);
    read_check(COMMAND_COUNT_ADDR, 32'h0202_0200, '1, "COMMAND_COUNT after two of each slip back to back");
    writes = '{access_of(COMMAND_ADDR, RESTART, 4'h1), access_of(COMMAND_ADDR, RESTART, 4'h1),
               access_of(COMMAND_ADDR, SLIP_BYTE, 4'h1)};
    write_burst(writes);
    read_check(COMMAND_COUNT_ADDR, 32'h0203_0202, '1, "COMMAND_COUNT after two restarts and a byte slip back to back");
    writes = '{access_of(COMMAND_ADDR, CLEAR_COUNTERS, 4'h1), access_of(COMMAND_ADDR, SLIP_BYTE, 4'h1),
               access_of(COMMAND_ADDR, SLIP_BYTE, 4'h1)};
    write_burst(writes);
    read_check(COMMAND_COUNT_ADDR, 32'h0002_0002, '1, "COMMAND_COUNT after a clear and two byte slips back to back");
    group_end("");

    group_begin("back-to-back reads beside back-to-back writes");
    reads_before = read_handshakes;
    writes_before = write_handshakes;
    writes.delete();
    for (int index = 0; index < 16; index++)
      writes.push_back(access_of(index % 3 == 0 ? CARRIER_GAIN_ADDR : index % 3 == 1 ? TIMING_GAIN_ADDR : CARRIER_FREQ_INIT_ADDR,
                                 next_random(), 4'(next_random() | 1)));
    addresses.delete();
    for (int index = 0; index < 24; index++)
      addresses.push_back(index % 6 == 5 ? 12'h03c : 12'(4 * (1 + next_random() % 4)));
    fork
      write_burst(writes);
      begin
        sync_axi();
        read_burst(addresses, values);
      end
    join
    writes = '{access_of(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET), access_of(TIMING_GAIN_ADDR, TIMING_GAIN_RESET),
               access_of(CARRIER_FREQ_INIT_ADDR, 0), access_of(CONFIG_ADDR, CONFIG_RESET)};
    write_burst(writes);
    addresses = '{CARRIER_GAIN_ADDR, TIMING_GAIN_ADDR, CARRIER_FREQ_INIT_ADDR, CONFIG_ADDR, ID_ADDR, COMMAND_COUNT_ADDR};
    read_burst(addresses, values);
    if (values[0] !== CARRIER_GAIN_RESET || values[1] !== TIMING_GAIN_RESET || values[2] !== 0 || values[3] !== CONFIG_RESET
        || values[4] !== ID_VALUE)
      fail($sformatf("after a write burst back to the reset values: %08h %08h %08h %08h %08h", values[0], values[1],
                     values[2], values[3], values[4]));
    group_end($sformatf("%0d writes and %0d reads", write_handshakes - writes_before, read_handshakes - reads_before));
  endtask

  // acquisition with wide loop gains, then the gains used once locked
  localparam logic [31:0] WIDE_CARRIER_GAIN = 32'h0000_0802;
  localparam logic [31:0] WIDE_TIMING_GAIN = 32'h0000_0a04;
  localparam logic [31:0] NARROW_CARRIER_GAIN = 32'h0000_0c05;
  localparam logic [31:0] NARROW_TIMING_GAIN = 32'h0000_0e07;

  // 16-QAM symbols ahead of the 4096-QAM stream, about 4,000 cycles, and the frames of the new stream checked, the
  // first for framing only
  localparam int RESYNC_LEAD = 2000;
  localparam int RESYNC_FRAMES = 3;
  localparam real RESYNC_SPIN_RATE = 0.001;
  localparam int RESYNC_CARRIER_FREQ = 16777;

  task automatic test_gear_shift();
    int stated;
    int narrowed_edge;
    int handshake;
    int largest_carrier;
    int largest_timing;
    int shift;
    int carried_before;
    int cut_before;
    int checked;
    int judged;
    int acquired;
    int kept;
    logic [31:0] frequency;
    logic [31:0] carrier_values [3];
    logic [31:0] timing_values [3];

    group_begin("gains narrowed in traffic at 16-QAM");
    adc_mode = ADC_CASE;
    deadline = core_edge + 120000;
    reset_both(8);
    load_case("resync_16_256");
    if (case_second_k == 0 || case_first_frames < 2) fatal("case resync_16_256 has no second stream");
    stated = int'($signed(case_info[6]));
    write_ok(CARRIER_GAIN_ADDR, WIDE_CARRIER_GAIN);
    write_ok(TIMING_GAIN_ADDR, WIDE_TIMING_GAIN);
    arm_stream(case_first_frames, 0);
    write_ok(CONFIG_ADDR, 32'(case_k));
    issue(RESTART);
    wait_frames(case_acquisition, case_samples);
    tracking = 1'b1;
    fork
      track_loops();
      begin
        wait_core(1500);
        write_ok(CARRIER_GAIN_ADDR, NARROW_CARRIER_GAIN);
        write_ok(TIMING_GAIN_ADDR, NARROW_TIMING_GAIN);
        narrowed_edge = last_write_edge;

        // the last frame of the first stream begins; it is checked to its end across the resync below
        while (frames_delivered < case_first_frames && core_edge < deadline) @(posedge clk_core);
        tracking = 1'b0;
      end
    join
    judge_tracking("gains narrowed", narrowed_edge, stated, shift, largest_carrier, largest_timing);
    read_check(CARRIER_GAIN_ADDR, NARROW_CARRIER_GAIN, '1, "CARRIER_GAIN narrowed");
    read_check(TIMING_GAIN_ADDR, NARROW_TIMING_GAIN, '1, "TIMING_GAIN narrowed");
    group_end($sformatf("narrowed at edge %0d, %0d readings, CARRIER_FREQ mean moved by %0d for %0d, then steps up to %0d and %0d",
                        narrowed_edge, track_count, shift, stated, largest_carrier, largest_timing));

    group_begin("RESYNC to 256-QAM with the loops kept");
    carried_before = carried_frames;
    cut_before = pairs_cut;
    write_ok(CONFIG_ADDR, 32'(case_second_k));
    arm_stream(case_frames - case_first_frames, 0, case_first_frames);
    armed_acquisition = 0;
    tracking = 1'b1;
    fork
      track_loops();
      begin
        resync_at_symbol(case_switch, handshake);
        wait_core(2000);
        tracking = 1'b0;
      end
    join
    judge_tracking("across the RESYNC", handshake, stated, shift, largest_carrier, largest_timing);
    read_check(STATUS_ADDR, 0, 32'h4, "LOCKED_FRAMES after RESYNC");
    read_check(COMMAND_COUNT_ADDR, 32'h1, '1, "COMMAND_COUNT after RESYNC");
    read_check(CONFIG_ADDR, 32'(case_second_k), '1, "CONFIG after RESYNC");
    wait_frames(case_frames - case_first_frames, 4 * case_samples);
    if (carried_frames != carried_before + 1 || !carry_checked)
      fail($sformatf("%0d frames of the first stream were carried over the RESYNC and compared, not 1",
                     carry_checked ? carried_frames - carried_before : 0));
    read_check(STATUS_ADDR, 32'h4, 32'h4, "LOCKED_FRAMES after a frame of the new stream");
    read_check(FRAME_COUNT_ADDR, 32'(sof_transfers), '1, "FRAME_COUNT");
    group_end($sformatf("RESYNC at edge %0d, %0d pairs discarded, CARRIER_FREQ mean moved by %0d, steps up to %0d and %0d, %0d frames at QAM_K %0d",
                        handshake, pairs_cut - cut_before, shift, largest_carrier, largest_timing, frames_checked, case_second_k));

    // a turning carrier phase makes every pair's phase update, and so its gains, visible in eq_err_, and the
    // ramp makes the timing loop's mu visible on eq_smp_
    group_begin("gain writes at pair boundaries, against the datapath arithmetic");
    checked = errors_compared;
    judged = positions_checked;
    carrier_values = '{CARRIER_GAIN_RESET, WIDE_CARRIER_GAIN, NARROW_CARRIER_GAIN};
    timing_values = '{32'h0000_0c00, 32'h0000_0c02, 32'h0000_0a01};
    adc_mode = ADC_RAMP;
    eq_mode = EQ_IDEAL;
    load_case("size_4");
    arm_stream(0, 0);
    write_ok(CONFIG_ADDR, 32'(case_k));
    write_ok(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET);
    write_ok(TIMING_GAIN_ADDR, timing_values[0]);
    spin = 1'b1;
    issue(RESTART);
    wait_core(300);
    for (int index = 0; index < 24; index++) begin
      repeat (next_random() % 4) sync_axi();
      if (index % 2 == 0) write_ok(CARRIER_GAIN_ADDR, carrier_values[(index / 2) % 3]);
      else write_ok(TIMING_GAIN_ADDR, timing_values[(index / 2) % 3]);
      wait_core(30 + next_random() % 9);
    end
    wait_core(100);
    spin = 1'b0;
    eq_mode = EQ_LOOP;
    adc_mode = ADC_ZERO;
    write_ok(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET);
    write_ok(TIMING_GAIN_ADDR, TIMING_GAIN_RESET);
    if (errors_compared - checked < 500) fail($sformatf("only %0d eq_err_ values compared", errors_compared - checked));
    group_end($sformatf("24 gain writes, %0d eq_err_ values compared, %0d eq_smp_ positions judged", errors_compared - checked,
                        positions_checked - judged));

    // both shifts 0 at 16-QAM, with turning symbols beyond the outermost points, drive the integrator to both
    // of its limits. the proportional term cannot reach its own: the slicer keeps the normalized phase error
    // below 2^23 at every size
    group_begin("carrier loop filter at its limits");
    checked = errors_compared;
    carrier_limits = '{0, 0, 0, 0};
    largest_normalized = 0;
    eq_mode = EQ_IDEAL;
    write_ok(CONFIG_ADDR, 32'h2);
    write_ok(CARRIER_GAIN_ADDR, 32'h0000_0000);
    scatter = 1'b1;
    spin = 1'b1;
    issue(RESTART);
    wait_core(1500);
    scatter = 1'b0;
    spin = 1'b0;
    eq_mode = EQ_LOOP;
    write_ok(CARRIER_GAIN_ADDR, CARRIER_GAIN_RESET);
    if (carrier_limits[2] == 0 || carrier_limits[3] == 0)
      fail($sformatf("the carrier loop integrator reached its upper limit %0d times and its lower %0d times", carrier_limits[2],
                     carrier_limits[3]));
    group_end($sformatf("%0d eq_err_ values compared, integrator limited %0d and %0d times, proportional %0d times, largest N %0d",
                        errors_compared - checked, carrier_limits[2], carrier_limits[3], carrier_limits[0] + carrier_limits[1],
                        largest_normalized));

    // the channel turns by 0.001 turn a symbol from a restart at 16-QAM to the end. the RESYNC discards about three
    // steps, in which the channel turns by about 0.006 turn, more than 4096-QAM can pull in, so the carrier phase
    // must run on through them. the far end starts the 4096-QAM stream of workload_4096 from its symbol 0 at the
    // first symbol of pair 0
    group_begin("RESYNC to 4096-QAM under a carrier offset");
    checked = errors_compared;
    eq_mode = EQ_IDEAL;
    load_case("size_16");
    for (int index = 0; index < RESYNC_LEAD; index++) lead_sym[index] = case_sym[index];
    load_case("workload_4096");
    arm_stream(0, 0);
    spin_rate = RESYNC_SPIN_RATE;
    spin = 1'b1;
    deadline = core_edge + 2 * RESYNC_LEAD + (RESYNC_FRAMES + 2) * SLACK_PERIOD + 4000;
    reset_both(8);
    adc_mode = ADC_RAMP;
    write_ok(CONFIG_ADDR, 32'h2);
    issue(RESTART);
    lead_symbols = RESYNC_LEAD;
    while (symbol_count < RESYNC_LEAD - 100 && core_edge < deadline) @(posedge clk_core);
    settle();
    read_value(CARRIER_FREQ_ADDR, frequency);
    acquired = int'($signed(frequency));
    if (2 * (acquired > RESYNC_CARRIER_FREQ ? acquired - RESYNC_CARRIER_FREQ : RESYNC_CARRIER_FREQ - acquired) > RESYNC_CARRIER_FREQ)
      fail($sformatf("CARRIER_FREQ is %0d after %0d symbols at 16-QAM, not near the channel's %0d", acquired, symbol_count,
                     RESYNC_CARRIER_FREQ));
    write_ok(CONFIG_ADDR, 32'h6);
    cut_before = pairs_cut;
    arm_stream(RESYNC_FRAMES, 0);
    armed_acquisition = 1;
    resync_at_symbol(RESYNC_LEAD, handshake);
    wait_frames(RESYNC_FRAMES, (RESYNC_FRAMES + 2) * SLACK_PERIOD);
    read_value(CARRIER_FREQ_ADDR, frequency);
    kept = int'($signed(frequency));
    if (2 * (kept > RESYNC_CARRIER_FREQ ? kept - RESYNC_CARRIER_FREQ : RESYNC_CARRIER_FREQ - kept) > RESYNC_CARRIER_FREQ)
      fail($sformatf("CARRIER_FREQ is %0d after %0d frames at 4096-QAM, not near the channel's %0d", kept, frames_checked,
                     RESYNC_CARRIER_FREQ));
    read_check(STATUS_ADDR, 32'h4, 32'h4, "LOCKED_FRAMES after a frame of the 4096-QAM stream");
    spin = 1'b0;
    spin_rate = 1.0 / 64.0;
    eq_mode = EQ_LOOP;
    adc_mode = ADC_ZERO;
    group_end($sformatf("RESYNC at edge %0d, %0d pairs discarded, CARRIER_FREQ %0d before and %0d after for %0d, frames 1 to %0d compared, %0d eq_err_ values compared",
                        handshake, pairs_cut - cut_before, acquired, kept, RESYNC_CARRIER_FREQ, frames_checked - 1,
                        errors_compared - checked));
  endtask

  // a byte offered and not taken when a RESTART or RESYNC acts stays offered, and the frame it belongs to is
  // delivered whole before the new stream
  task automatic hold_over_flush(int flush_edge, int held, string what);
    logic [8:0] offered;
    wait_edge(flush_edge);
    offered = {rs_sof, rs_data};
    if (!(rs_valid && !rs_ready)) fail($sformatf("%s: no byte was waiting on rs_ at the flush edge %0d", what, flush_edge));
    wait_edge(flush_edge + held);
    if (!rs_valid || {rs_sof, rs_data} !== offered)
      fail($sformatf("%s: the byte waiting at the flush is gone %0d cycles later", what, held));
    ready_mode = READY_HIGH;
  endtask

  task automatic wait_carried(int count, string what);
    int limit;
    limit = core_edge + FRAME_BYTES + 2000;
    while (carried_frames < count && core_edge < limit) @(posedge clk_core);
    settle();
    if (carried_frames < count) fail($sformatf("%s: the frame drained across the command did not arrive whole", what));
    else if (!carry_checked) fail($sformatf("%s: the frame carried over the command could not be compared", what));
  endtask

  task automatic test_restart_drain();
    int handshake;
    int carried_before;
    int carried_from;
    logic [31:0] restarts;

    group_begin("RESTART with a frame part drained and a byte waiting");
    adc_mode = ADC_CASE;
    load_case("workload_4096");
    arm_stream(case_frames, 0);
    deadline = core_edge + 120000;
    reset_both(8);
    while (!(frames_delivered > case_acquisition && in_frame && frame_byte >= 600) && core_edge < deadline) @(posedge clk_core);
    settle();
    ready_mode = READY_LOW;
    wait_core(20);
    carried_before = carried_frames;
    carried_from = frame_byte;
    arm_stream(case_frames, 0);
    issue(RESTART);
    handshake = restart_edge;
    hold_over_flush(handshake + RESTART_FLUSH, 300, "RESTART");
    wait_carried(carried_before + 1, "RESTART");
    read_check(STATUS_ADDR, 0, 32'h4, "LOCKED_FRAMES after the carried frame");
    wait_frames(case_acquisition + 1, case_samples);
    read_check(STATUS_ADDR, 32'h4, 32'h4, "LOCKED_FRAMES after a frame of the new stream");
    read_check(FRAME_COUNT_ADDR, 32'(sof_transfers), '1, "FRAME_COUNT");
    group_end($sformatf("RESTART at edge %0d with byte %0d waiting, carried frame from edge %0d to %0d", handshake,
                        carried_from, carry_begin_edge, carry_end_edge));

    // rs_ready falls as one frame ends, so the next completes in the draining bank and waits with its first byte
    group_begin("RESTART with a whole frame waiting, its first byte offered");
    carried_before = carried_frames;
    wait_frames(frames_checked + 1, 2 * SLACK_PERIOD);
    ready_mode = READY_LOW;
    while (!(rs_valid && rs_sof) && core_edge < deadline) @(posedge clk_core);
    wait_core(50);
    arm_stream(case_frames, 0);
    issue(RESTART);
    handshake = restart_edge;
    hold_over_flush(handshake + RESTART_FLUSH, 200, "RESTART");
    wait_carried(carried_before + 1, "RESTART");
    wait_frames(case_acquisition + 1, case_samples);
    group_end($sformatf("RESTART at edge %0d, carried frame from edge %0d to %0d", handshake, carry_begin_edge, carry_end_edge));

    group_begin("RESYNC with a frame part drained and a byte waiting");
    load_case("resync_16_256");
    arm_stream(case_first_frames, 0);
    write_ok(CONFIG_ADDR, 32'(case_k));
    issue(RESTART);
    write_ok(CONFIG_ADDR, 32'(case_second_k));
    carried_before = carried_frames;
    fork
      begin
        while (symbol_count < case_switch - 400 && core_edge < deadline) @(posedge clk_core);
        arm_stream(case_frames - case_first_frames, 0, case_first_frames);
        armed_acquisition = 0;
        resync_at_symbol(case_switch, handshake);
      end
      begin
        while (!(frames_delivered == case_first_frames && frame_byte >= 100) && symbol_count < case_switch && core_edge < deadline)
          @(posedge clk_core);
        settle();
        ready_mode = READY_LOW;
      end
    join
    carried_from = carry_byte;
    hold_over_flush(handshake + RESTART_FLUSH, 300, "RESYNC");
    wait_carried(carried_before + 1, "RESYNC");
    wait_frames(case_frames - case_first_frames, 4 * case_samples);
    read_check(STATUS_ADDR, 32'h4, 32'h4, "LOCKED_FRAMES after a frame of the new stream");
    group_end($sformatf("RESYNC at edge %0d with byte %0d of the last frame at 16-QAM waiting, %0d frames at QAM_K %0d",
                        handshake, carried_from, frames_checked, case_second_k));

    // written together they act as RESTART, which starts the case again from its first sample at 16-QAM
    group_begin("RESTART and RESYNC written together");
    read_value(COMMAND_COUNT_ADDR, restarts);
    write_ok(CONFIG_ADDR, 32'(case_k));
    arm_stream(case_first_frames, 0);
    issue(RESTART | RESYNC);
    read_check(COMMAND_COUNT_ADDR, restarts + 32'h1, 32'hff, "COMMAND_COUNT after RESTART with RESYNC");
    wait_frames(case_acquisition + 1, case_samples);
    group_end($sformatf("%0d frames of the restarted case", frames_checked));
  endtask

  // a write and a read that both complete at the first clk_axi edge after the edge that first samples the core
  // reset low: the write lands, and the read returns it, before the core is held in reset
  task automatic access_at_core_reset(bit aligned, logic [11:0] address, logic [31:0] data, int held);
    int first_axi;
    logic [31:0] read_data;
    bit written;
    bit read;
    bit answered;
    bit write_seen;
    bit read_seen;
    sync_axi();
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    wait_core(aligned ? 1 : 2);
    rst_core_n <= 1'b0;
    first_axi = axi_edge_after(core_edge + 1);
    written = 1'b0;
    read = 1'b0;
    answered = 1'b0;
    read_data = '0;
    repeat (5) begin
      @(posedge clk_axi);
      write_seen = s_axi_awvalid && s_axi_awready && s_axi_wready;
      read_seen = s_axi_arvalid && s_axi_arready;
      if (write_seen) written = core_edge == first_axi;
      if (read_seen) read = core_edge == first_axi;
      if (s_axi_rvalid && s_axi_rready && !answered) begin
        answered = 1'b1;
        read_data = s_axi_rdata;
      end
      settle();
      if (write_seen) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      if (read_seen) s_axi_arvalid <= 1'b0;
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    if (is_axi_edge(core_low_edge) != aligned)
      fail($sformatf("the core reset was first sampled low at edge %0d, %s a clk_axi edge", core_low_edge, aligned ? "not at" : "at"));
    if (!written || !read)
      fail($sformatf("the write and the read meant for edge %0d completed at %0d and %0d", first_axi, last_write_edge, last_read_edge));
    if (!answered) fail("no read data for the read at the last clk_axi edge before the core reset");
    else if ((read_data & 32'hff_ffff) !== (data & 32'hff_ffff))
      fail($sformatf("the read at edge %0d returned %08h, not the %08h written at the same edge before the core reset acts",
                     first_axi, read_data, data));
    wait_core(held);
    rst_core_n <= 1'b1;
    wait_core(1);
  endtask

  // the first access after a reset, held from the first cycle after the release
  task automatic first_access_after_core_reset(logic [11:0] address, logic [31:0] data);
    int allowed;
    logic [31:0] value;
    fork
      write_ok(address, data);
      read_value(TIMING_GAIN_ADDR, value);
    join
    allowed = axi_edge_after(core_high_edge + CLEAR_DELAY) + 2;
    if (last_write_edge != allowed || last_read_edge != allowed)
      fail($sformatf("the write and the read held from the first cycle after the core reset completed at %0d and %0d, the interface gives %0d",
                     last_write_edge, last_read_edge, allowed));
    if (value !== TIMING_GAIN_RESET) fail($sformatf("TIMING_GAIN read %08h just after the core reset", value));
    read_check(address, data, 32'hff_ffff, "the register written in the first cycle after the core reset");
  endtask

  task automatic test_reset_edges();
    bit coincided;
    bit read_coincided;
    int axi_released;
    int sof_before;
    int low_edge;
    int old_last;
    int first_write;

    group_begin("AXI reset alone with a byte waiting on rs_");
    adc_mode = ADC_CASE;
    load_case("workload_4096");
    arm_stream(case_frames, 0);
    deadline = core_edge + 150000;
    reset_both(8);
    write_ok(CARRIER_FREQ_INIT_ADDR, 32'h0000_0123);
    while (!(frames_delivered > case_acquisition && in_frame && frame_byte >= 300) && core_edge < deadline) @(posedge clk_core);
    settle();
    ready_mode = READY_LOW;
    wait_core(10);

    // a write and a read complete at the edge that first samples the AXI reset low: the write lands whole, the
    // read gets no response
    sync_axi();
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= CARRIER_FREQ_INIT_ADDR;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= 32'h0000_0abc;
    s_axi_wstrb <= 4'hf;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= CARRIER_FREQ_INIT_ADDR;
    sync_axi();
    rst_axi_n <= 1'b0;
    @(posedge clk_axi);
    coincided = s_axi_awready && s_axi_wready;
    read_coincided = s_axi_arready;
    settle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    repeat (4) sync_axi();
    if (!(rs_valid && !rs_ready)) fail("the byte waiting on rs_ is gone during the AXI reset");
    rst_axi_n <= 1'b1;
    sync_axi();
    write_ok(CONFIG_ADDR, 32'h6);
    axi_released = axi_high_edge;
    first_write = last_write_edge;
    if (first_write != axi_released + 4)
      fail($sformatf("the write held from the first cycle after the AXI reset completed %0d cycles after the edge that sampled it high, not 4",
                     first_write - axi_released));
    if (!coincided || !read_coincided) fail("the write or the read missed the edge that first sampled the AXI reset low");
    read_check(CARRIER_FREQ_INIT_ADDR, 32'h0000_0abc, 32'hff_ffff, "CARRIER_FREQ_INIT written at the AXI reset edge");

    // valids first seen at the edge that samples the reset low: that write never completes
    sync_axi();
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= CARRIER_FREQ_INIT_ADDR;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= 32'h0000_0def;
    s_axi_wstrb <= 4'hf;
    rst_axi_n <= 1'b0;
    repeat (4) sync_axi();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    sync_axi();
    rst_axi_n <= 1'b1;
    sync_axi();
    read_check(CARRIER_FREQ_INIT_ADDR, 32'h0000_0abc, 32'hff_ffff, "CARRIER_FREQ_INIT after a write first seen in AXI reset");
    ready_mode = READY_HIGH;
    wait_frames(frames_checked + 1, 2 * SLACK_PERIOD + 4000);
    group_end($sformatf("AXI reset sampled high at edge %0d, first write at %0d, %0d frames checked in the stream", axi_released,
                        first_write, frames_checked));

    // with bytes moving, a CLEAR_COUNTERS completed at the reset edge still acts
    group_begin("AXI reset alone with bytes moving on rs_");
    while (!(in_frame && frame_byte >= 300) && core_edge < deadline) @(posedge clk_core);
    sync_axi();
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= COMMAND_ADDR;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= CLEAR_COUNTERS;
    s_axi_wstrb <= 4'h1;
    sync_axi();
    rst_axi_n <= 1'b0;
    @(posedge clk_axi);
    coincided = s_axi_awready && s_axi_wready;
    low_edge = core_edge;
    settle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    wait_edge(low_edge + 1);
    sof_before = sof_transfers;
    repeat (3) sync_axi();
    rst_axi_n <= 1'b1;
    sync_axi();
    if (!coincided) fail("the CLEAR_COUNTERS write missed the edge that first sampled the AXI reset low");
    read_check(FRAME_COUNT_ADDR, 32'(sof_transfers - sof_before), '1, "FRAME_COUNT after CLEAR_COUNTERS at the AXI reset edge");
    wait_frames(frames_checked + 1, 2 * SLACK_PERIOD + 4000);
    group_end($sformatf("%0d frames checked in the stream", frames_checked));

    group_begin("core reset at a clk_axi edge with a byte waiting on rs_");
    while (!(in_frame && frame_byte >= 300) && core_edge < deadline) @(posedge clk_core);
    settle();
    ready_mode = READY_LOW;
    wait_core(10);
    arm_stream(case_frames, 0);
    access_at_core_reset(1'b1, CARRIER_FREQ_INIT_ADDR, 32'h0000_0777, 12);
    ready_mode = READY_HIGH;
    first_access_after_core_reset(CARRIER_FREQ_INIT_ADDR, 32'h0000_0055);
    read_check(FRAME_COUNT_ADDR, 0, '1, "FRAME_COUNT after the core reset");
    wait_frames(case_acquisition + 1, case_samples);
    group_end($sformatf("reset sampled low at %0d and high at %0d, %0d frames checked after it", core_low_edge, core_high_edge,
                        frames_checked));

    group_begin("core reset between clk_axi edges with bytes moving on rs_");
    write_ok(CARRIER_FREQ_INIT_ADDR, 0);
    while (!(in_frame && frame_byte >= 300) && core_edge < deadline) @(posedge clk_core);
    settle();
    arm_stream(case_frames, 0);
    access_at_core_reset(1'b0, CARRIER_FREQ_INIT_ADDR, 32'h0000_0999, 12);
    old_last = last_transfer_edge;
    if (old_last > core_low_edge + VALID_DROP)
      fail($sformatf("a byte moved on rs_ at edge %0d, after the core reset sampled at %0d", old_last, core_low_edge));
    first_access_after_core_reset(CARRIER_FREQ_INIT_ADDR, 32'h0000_0066);
    wait_frames(case_acquisition + 1, case_samples);
    group_end($sformatf("reset sampled low at %0d, last byte of the old stream at %0d, %0d frames checked after it",
                        core_low_edge, old_last, frames_checked));
  endtask

  // AW, W and AR held valid through a core reset
  bit stream_stop;
  access_t held_writes [$];

  task automatic held_write_stream();
    int index;
    int waited;
    access_t access;
    index = 0;
    forever begin
      access.address = index % 2 == 0 ? CARRIER_GAIN_ADDR : TIMING_GAIN_ADDR;
      access.data = {20'd0, 4'(1 + index % 3), 4'd0, 4'(1 + index % 5)};
      access.strobe = 4'hf;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
      s_axi_awaddr <= access.address;
      s_axi_wdata <= access.data;
      s_axi_wstrb <= access.strobe;
      waited = 0;
      do begin
        @(posedge clk_axi);
        waited++;
      end while (!(s_axi_awready && s_axi_wready) && waited < AXI_TIMEOUT);
      if (!(s_axi_awready && s_axi_wready)) fatal("held write: no handshake");
      access.handshake = core_edge;
      held_writes.push_back(access);
      index++;
      settle();
      if (stream_stop) break;
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
  endtask

  // reads of the registers being written, so that a read at the last clk_axi edge before the core reset
  // must return the write of that same edge
  task automatic held_read_stream();
    int waited;
    int index;
    index = 0;
    forever begin
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= index % 2 == 0 ? CARRIER_GAIN_ADDR : TIMING_GAIN_ADDR;
      index++;
      waited = 0;
      do begin
        @(posedge clk_axi);
        waited++;
      end while (!s_axi_arready && waited < AXI_TIMEOUT);
      if (!s_axi_arready) fatal("held read: no handshake");
      settle();
      if (stream_stop) break;
    end
    s_axi_arvalid <= 1'b0;
  endtask

  task automatic test_core_reset();
    int low_edge;
    int limit;
    int allowed;
    access_t last_before;
    access_t first_after;
    adc_mode = ADC_ZERO;
    deadline = core_edge + 20000;
    reset_both(8);
    for (int aligned = 1; aligned >= 0; aligned--) begin
      group_begin(aligned ? "core reset at a clk_axi edge, AW, W, AR held" : "core reset between clk_axi edges, AW, W, AR held");
      held_writes.delete();
      stream_stop = 1'b0;
      sync_axi();
      fork
        held_write_stream();
        held_read_stream();
        begin
          repeat (12) sync_axi();
          if (aligned) wait_core(1);
          rst_core_n <= 1'b0;
          wait_core(24);
          rst_core_n <= 1'b1;
          wait_core(1);
          stream_stop = 1'b1;
        end
      join
      repeat (4) sync_axi();
      low_edge = core_low_edge;
      limit = axi_edge_after(low_edge);
      allowed = axi_edge_after(core_high_edge + CLEAR_DELAY) + 2;
      if (is_axi_edge(low_edge) != aligned)
        fail($sformatf("the reset was first sampled low at edge %0d, %s a clk_axi edge", low_edge, aligned ? "not at" : "at"));
      last_before.handshake = -1;
      first_after.handshake = -1;
      foreach (held_writes[index]) begin
        if (held_writes[index].handshake < core_high_edge) last_before = held_writes[index];
        else if (first_after.handshake < 0) first_after = held_writes[index];
      end
      if (last_before.handshake > limit)
        fail($sformatf("a write completed at edge %0d, after the limit %0d for a reset sampled at %0d", last_before.handshake, limit, low_edge));
      if (first_after.handshake != allowed)
        fail($sformatf("the held write completed at edge %0d after the release at %0d, the interface gives %0d",
                       first_after.handshake, core_high_edge, allowed));
      if (last_read_edge != allowed)
        fail($sformatf("the held read completed at edge %0d after the release at %0d, the interface gives %0d",
                       last_read_edge, core_high_edge, allowed));
      read_check(first_after.address, first_after.data, 32'h0f0f, "the write held through the reset");
      if (last_before.address != first_after.address)
        read_check(last_before.address, last_before.address == CARRIER_GAIN_ADDR ? CARRIER_GAIN_RESET : TIMING_GAIN_RESET,
                   32'h0f0f, "the last write before the reset, cleared");
      group_end($sformatf("reset sampled low at %0d, last write before it at %0d, first after the release at %0d",
                          low_edge, last_before.handshake, first_after.handshake));
      repeat (8) sync_axi();
    end
  endtask

  initial begin
    // both resets start high so that the clears see a falling edge: a clear
    // that is low from time zero never resets a flop behind a closed clock gate
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    adc_i = '0;
    adc_q = '0;
    eq_sym_valid = 1'b0;
    eq_sym_i = '0;
    eq_sym_q = '0;
    rs_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    group_errors = 0;
    group_count = 0;
    failed_groups = 0;
    total_errors = 0;
    printed_errors = 0;
    finishing = 1'b0;
    group_name = "";
    core_low_edge = 0;
    core_high_edge = 0;
    core_in_reset = 1'b0;
    core_reset_seen = 1'b0;
    sample_base = NEVER;
    restart_edge = -NEVER;
    adc_mode = ADC_ZERO;
    eq_mode = EQ_LOOP;
    err_quiet_until = NEVER;
    symbol_count = 0;
    delayed_pairs = 0;
    second_due = 1'b0;
    first_symbol_edge = 0;
    perturbed_symbol = -1;
    spin_rate = 1.0 / 64.0;
    telling_waits = 0;
    timing_push = 0;
    spin = 1'b0;
    scatter = 1'b0;
    near_tie = 1'b0;
    close_compares = 0;
    carrier_limits = '{0, 0, 0, 0};
    largest_normalized = 0;
    saturated_up = 0;
    saturated_up_at_one = 0;
    saturated_down = 0;
    clipped_up = 0;
    clipped_down = 0;
    record_pass = -1;
    error_count = 0;
    sample_started = 1'b0;
    sample_previous = 1'b0;
    sample_count = 0;
    sample_from = NEVER;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    armed_frames = 0;
    armed_skip = 0;
    armed_acquisition = 0;
    case_acquisition = 0;
    stream_switch_edge = NEVER;
    stream_start_edge = -NEVER;
    stream_carry = 1'b0;
    armed_base = 0;
    stream_base = 0;
    stream_case = "";
    port_byte = 0;
    last_transfer_edge = -NEVER;
    reset_low_from = NEVER;
    carry_pending = 1'b0;
    carry_in_frame = 1'b0;
    carry_checked = 1'b0;
    carry_deadline = 0;
    carry_byte = 0;
    carry_candidates = '0;
    carried_frames = 0;
    carry_begin_edge = -NEVER;
    carry_end_edge = -NEVER;
    carry_started = 1'b0;
    case_second_k = 0;
    case_switch = 0;
    case_first_frames = 0;
    stream_on = 1'b0;
    stream_frames = 0;
    stream_skip = 0;
    stream_acquisition = 0;
    next_frame = 0;
    frame_byte = 0;
    in_frame = 1'b0;
    candidates = '0;
    frames_checked = 0;
    frames_dropped = 0;
    frames_delivered = 0;
    extra_bytes = 0;
    sof_transfers = 0;
    total_frames_checked = 0;
    total_bytes_checked = 0;
    previous_stall = 1'b0;
    previous_byte = '0;
    stream_reason = "start";
    stream_event_edge = 0;
    explicit_reads = 0;
    bready_mode = HANDSHAKE_HIGH;
    rready_mode = HANDSHAKE_HIGH;
    axi_low_edge = 0;
    axi_high_edge = 0;
    axi_in_reset = 1'b0;
    axi_reset_seen = 1'b0;
    axi_judged = 1'b0;
    writes_owed = 0;
    reads_owed = 0;
    write_due = 0;
    read_due = 0;
    last_write_edge = 0;
    last_read_edge = 0;
    write_handshakes = 0;
    read_handshakes = 0;
    previous_b_stall = 1'b0;
    previous_r_stall = 1'b0;
    write_response_expected = OKAY;
    stream_stop = 1'b0;
    make_table();
    reset_shadow();
    carrier_gain = CARRIER_GAIN_RESET;
    timing_gain = TIMING_GAIN_RESET;
    pairs_cut = 0;
    errors_compared = 0;
    position_errors = 0;
    positions_checked = 0;
    flush_equalizer();
    foreach (recorded_symbols[pass]) begin
      recorded_symbols[pass] = 0;
      recorded_errors[pass] = 0;
      recorded_samples[pass] = 0;
    end
    deadline = 400000;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", random_state)) random_state = 32'h5eed_c0de;
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("frames=%d", frame_limit)) frame_limit = 0;
    $display("test %s, clk_core period %.3f ns, clk_axi %.3f ns", test_name, period_ns, 2.0 * period_ns);

    repeat (8) @(posedge clk_axi);
    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "offsets": test_offsets();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "commands": test_commands();
      "core_reset": test_core_reset();
      "axi_back_to_back": test_axi_back_to_back();
      "reset_edges": test_reset_edges();
      "gear_shift": test_gear_shift();
      "restart_drain": test_restart_drain();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    repeat (4) sync_axi();
    finish_bench();
  end

endmodule
