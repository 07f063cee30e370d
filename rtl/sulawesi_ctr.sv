module sulawesi_ctr #(
  parameter int INTERP_TAPS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  output logic        eq_smp_valid,
  output logic [13:0] eq_smp_i,
  output logic [13:0] eq_smp_q,
  input  logic        eq_sym_valid,
  input  logic [15:0] eq_sym_i,
  input  logic [15:0] eq_sym_q,
  output logic        eq_err_valid,
  output logic [13:0] eq_err_i,
  output logic [13:0] eq_err_q,

  output logic [7:0]  rs_data,
  output logic        rs_sof,
  output logic        rs_valid,
  input  logic        rs_ready,

  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets and register port
  logic        core_rst_n;
  logic        core_sync_rst_n;
  logic        core_active;
  logic        axi_rst_n;
  logic        axi_active;

  logic        write_strobe;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_byte_enable;
  logic [9:0]  read_address;
  logic [31:0] read_data;

  logic [2:0]  cfg_qam_k;
  logic [3:0]  cfg_carrier_kp;
  logic [3:0]  cfg_carrier_ki;
  logic [3:0]  cfg_timing_kp;
  logic [3:0]  cfg_timing_ki;
  logic [23:0] cfg_carrier_freq_init;
  logic        flush;
  logic        decoder_flush;
  logic        slip_pair;
  logic        slip_byte;
  logic        slip_frame;

  // driven by the loop and decoder groups
  logic        history_low;
  logic        history_high;
  logic [23:0] carrier_freq;
  logic [15:0] timing_freq;
  logic        frame_delivered;
  logic        frame_locked;
  logic        frame_overflow;

  // The core's clears wait five cycles, until a read accepted at the last
  // clk_axi edge before the readies fell has taken the register file's data.
  reset_register #(
    .DELAY(5)
  ) core_reset (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .active(core_active),
    .rst_n(core_rst_n),
    .sync_rst_n(core_sync_rst_n)
  );

  reset_register #(
    .DELAY(0)
  ) axi_reset (
    .clk(clk_axi),
    .reset_in_n(rst_axi_n),
    .scan_mode(scan_mode),
    .active(axi_active),
    .rst_n(axi_rst_n),
    .sync_rst_n()
  );

  axi_lite_slave axi (
    .clk(clk_axi),
    .rst_n(axi_rst_n),
    .active(axi_active),
    .scan_en(scan_en),
    .core_active(core_active),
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
    .write_strobe(write_strobe),
    .write_address(write_address),
    .write_data(write_data),
    .write_byte_enable(write_byte_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  ctr_regs regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .sync_rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .write_strobe(write_strobe),
    .write_address(write_address),
    .write_data(write_data),
    .write_byte_enable(write_byte_enable),
    .read_address(read_address),
    .read_data(read_data),
    .cfg_qam_k(cfg_qam_k),
    .cfg_carrier_kp(cfg_carrier_kp),
    .cfg_carrier_ki(cfg_carrier_ki),
    .cfg_timing_kp(cfg_timing_kp),
    .cfg_timing_ki(cfg_timing_ki),
    .cfg_carrier_freq_init(cfg_carrier_freq_init),
    .flush(flush),
    .decoder_flush(decoder_flush),
    .slip_pair(slip_pair),
    .slip_byte(slip_byte),
    .slip_frame(slip_frame),
    .history_low(history_low),
    .history_high(history_high),
    .carrier_freq(carrier_freq),
    .timing_freq(timing_freq),
    .frame_delivered(frame_delivered),
    .frame_locked(frame_locked),
    .frame_overflow(frame_overflow)
  );

  // loop core wiring
  logic [15:0]        interp_mu;
  logic [2:0]         interp_window;
  logic signed [11:0] rotator_cos;
  logic signed [11:0] rotator_sin;
  logic signed [11:0] error_cos;
  logic signed [11:0] error_sin;
  logic               symbol_sampled;
  logic               symbol_held;
  logic               symbol_held_second;
  logic               rotated_valid;
  logic               rotated_second;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic signed [6:0]  previous_index_i;
  logic signed [6:0]  previous_index_q;
  logic               metric_valid;
  logic [11:0]        branch_metric [8];
  logic [7:0]         pair_select;
  logic signed [19:0] phase_term0 [4];
  logic signed [19:0] phase_term1 [4];
  logic signed [19:0] timing_term0 [4];
  logic signed [19:0] timing_term_previous;
  logic signed [15:0] error0_i [2];
  logic signed [15:0] error0_q [2];
  logic signed [15:0] error1_i [2];
  logic signed [15:0] error1_q [2];
  logic signed [6:0]  index1_i [2];
  logic signed [6:0]  index1_q [2];
  logic signed [11:0] symbol0_i;
  logic signed [11:0] symbol0_q;
  logic signed [11:0] symbol1_i;
  logic signed [11:0] symbol1_q;
  logic               best_valid;
  logic               decision_valid;
  logic signed [20:0] phase_error;
  logic signed [20:0] timing_error;
  logic signed [15:0] lms_error0_i;
  logic signed [15:0] lms_error0_q;
  logic signed [15:0] lms_error1_i;
  logic signed [15:0] lms_error1_q;
  logic               carrier_loop_valid;
  logic signed [23:0] carrier_step;
  logic               carrier_round;

  // loop core to decoder back end
  logic               step_valid;
  logic [15:0]        step_decisions;
  logic [2:0]         step_best_state;
  logic [11:0]        step_sym0_i;
  logic [11:0]        step_sym0_q;
  logic [11:0]        step_sym1_i;
  logic [11:0]        step_sym1_q;

  farrow_interp #(
    .INTERP_TAPS(INTERP_TAPS)
  ) u_farrow_interp (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .active(core_active),
    .scan_en(scan_en),
    .flush(flush),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .mu(interp_mu),
    .window(interp_window),
    .eq_smp_valid(eq_smp_valid),
    .eq_smp_i(eq_smp_i),
    .eq_smp_q(eq_smp_q)
  );

  timing_loop u_timing_loop (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .sync_rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .cfg_qam_k(cfg_qam_k),
    .cfg_timing_kp(cfg_timing_kp),
    .cfg_timing_ki(cfg_timing_ki),
    .sampled(symbol_sampled),
    .decision_valid(decision_valid),
    .timing_error(timing_error),
    .mu(interp_mu),
    .window(interp_window),
    .history_low(history_low),
    .history_high(history_high),
    .timing_freq(timing_freq)
  );

  derotator u_derotator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(decoder_flush),
    .slip_pair(slip_pair),
    .eq_sym_valid(eq_sym_valid),
    .eq_sym_i(eq_sym_i),
    .eq_sym_q(eq_sym_q),
    .phasor_cos(rotator_cos),
    .phasor_sin(rotator_sin),
    .sampled(symbol_sampled),
    .input_valid(symbol_held),
    .input_second(symbol_held_second),
    .rotated_valid(rotated_valid),
    .rotated_second(rotated_second),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q)
  );

  tcm_slicer u_tcm_slicer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(decoder_flush),
    .cfg_qam_k(cfg_qam_k),
    .rotated_valid(rotated_valid),
    .rotated_second(rotated_second),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q),
    .previous_index_i(previous_index_i),
    .previous_index_q(previous_index_q),
    .metric_valid(metric_valid),
    .branch_metric(branch_metric),
    .pair_select(pair_select),
    .phase_term0(phase_term0),
    .phase_term1(phase_term1),
    .timing_term0(timing_term0),
    .timing_term_previous(timing_term_previous),
    .error0_i(error0_i),
    .error0_q(error0_q),
    .error1_i(error1_i),
    .error1_q(error1_q),
    .index1_i(index1_i),
    .index1_q(index1_q),
    .symbol0_i(symbol0_i),
    .symbol0_q(symbol0_q),
    .symbol1_i(symbol1_i),
    .symbol1_q(symbol1_q)
  );

  tcm_acs u_tcm_acs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(decoder_flush),
    .metric_valid(metric_valid),
    .branch_metric(branch_metric),
    .pair_select(pair_select),
    .phase_term0(phase_term0),
    .phase_term1(phase_term1),
    .timing_term0(timing_term0),
    .timing_term_previous(timing_term_previous),
    .error0_i(error0_i),
    .error0_q(error0_q),
    .error1_i(error1_i),
    .error1_q(error1_q),
    .index1_i(index1_i),
    .index1_q(index1_q),
    .symbol0_i(symbol0_i),
    .symbol0_q(symbol0_q),
    .symbol1_i(symbol1_i),
    .symbol1_q(symbol1_q),
    .step_valid(step_valid),
    .step_decisions(step_decisions),
    .step_best_state(step_best_state),
    .step_sym0_i(step_sym0_i),
    .step_sym0_q(step_sym0_q),
    .step_sym1_i(step_sym1_i),
    .step_sym1_q(step_sym1_q),
    .best_valid(best_valid),
    .decision_valid(decision_valid),
    .phase_error(phase_error),
    .timing_error(timing_error),
    .lms_error0_i(lms_error0_i),
    .lms_error0_q(lms_error0_q),
    .lms_error1_i(lms_error1_i),
    .lms_error1_q(lms_error1_q),
    .previous_index_i(previous_index_i),
    .previous_index_q(previous_index_q)
  );

  carrier_loop u_carrier_loop (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .sync_rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .cfg_qam_k(cfg_qam_k),
    .cfg_carrier_kp(cfg_carrier_kp),
    .cfg_carrier_ki(cfg_carrier_ki),
    .cfg_carrier_freq_init(cfg_carrier_freq_init),
    .decision_valid(decision_valid),
    .phase_error(phase_error),
    .loop_valid(carrier_loop_valid),
    .carrier_freq(carrier_freq),
    .carrier_step(carrier_step),
    .carrier_round(carrier_round)
  );

  carrier_nco u_carrier_nco (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .decoder_flush(decoder_flush),
    .sampled(symbol_sampled),
    .input_valid(symbol_held),
    .input_second(symbol_held_second),
    .best_valid(best_valid),
    .loop_valid(carrier_loop_valid),
    .carrier_freq(carrier_freq),
    .carrier_step(carrier_step),
    .carrier_round(carrier_round),
    .rotator_cos(rotator_cos),
    .rotator_sin(rotator_sin),
    .error_cos(error_cos),
    .error_sin(error_sin)
  );

  lms_error u_lms_error (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .active(core_active),
    .scan_en(scan_en),
    .flush(flush),
    .decision_valid(decision_valid),
    .lms_error0_i(lms_error0_i),
    .lms_error0_q(lms_error0_q),
    .lms_error1_i(lms_error1_i),
    .lms_error1_q(lms_error1_q),
    .error_cos(error_cos),
    .error_sin(error_sin),
    .eq_err_valid(eq_err_valid),
    .eq_err_i(eq_err_i),
    .eq_err_q(eq_err_q)
  );

  // decoder back end
  logic       decoded_valid;
  logic [2:0] decoded_subset;
  logic       byte_valid;
  logic [7:0] byte_data;

  tcm_traceback traceback (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .flush(decoder_flush),
    .step_valid(step_valid),
    .step_decisions(step_decisions),
    .step_best_state(step_best_state),
    .decoded_valid(decoded_valid),
    .decoded_subset(decoded_subset)
  );

  tcm_reslice reslice (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .flush(decoder_flush),
    .cfg_qam_k(cfg_qam_k),
    .slip_byte(slip_byte),
    .step_valid(step_valid),
    .step_sym0_i(step_sym0_i),
    .step_sym0_q(step_sym0_q),
    .step_sym1_i(step_sym1_i),
    .step_sym1_q(step_sym1_q),
    .decoded_valid(decoded_valid),
    .decoded_subset(decoded_subset),
    .byte_valid(byte_valid),
    .byte_data(byte_data)
  );

  deinterleaver deinterleave (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .active(core_active),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .flush(decoder_flush),
    .slip_frame(slip_frame),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .rs_ready(rs_ready),
    .rs_data(rs_data),
    .rs_sof(rs_sof),
    .rs_valid(rs_valid),
    .frame_delivered(frame_delivered),
    .frame_locked(frame_locked),
    .frame_overflow(frame_overflow)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
