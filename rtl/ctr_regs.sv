module ctr_regs
  import ctr_address_map::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_en,

  input  logic        write_strobe,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_byte_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  output logic [2:0]  cfg_qam_k,
  output logic [3:0]  cfg_carrier_kp,
  output logic [3:0]  cfg_carrier_ki,
  output logic [3:0]  cfg_timing_kp,
  output logic [3:0]  cfg_timing_ki,
  output logic [23:0] cfg_carrier_freq_init,

  output logic        flush,
  output logic        decoder_flush,
  output logic        slip_pair,
  output logic        slip_byte,
  output logic        slip_frame,

  input  logic        history_low,
  input  logic        history_high,
  input  logic [23:0] carrier_freq,
  input  logic [15:0] timing_freq,
  input  logic        frame_delivered,
  input  logic        frame_locked,
  input  logic        frame_overflow
);

  localparam int GainDelay = 9;
  localparam int GainCapture = 4;

  logic        write_strobe_delayed;
  logic        write_act;
  logic        config_write;
  logic        command_write;
  logic        status_write;
  logic        restart;
  logic        resync;
  logic        clear_counters;
  logic        gain_write;
  logic        command_counted;

  logic [2:0]  qam_k;
  logic [3:0]  carrier_kp;
  logic [3:0]  carrier_ki;
  logic [3:0]  timing_kp;
  logic [3:0]  timing_ki;
  logic [23:0] carrier_freq_init;
  logic [3:0]  pending_carrier_kp;
  logic [3:0]  pending_carrier_ki;
  logic [3:0]  pending_timing_kp;
  logic [3:0]  pending_timing_ki;
  logic [GainDelay-1:0] gain_delay;

  logic        status_history_low;
  logic        status_history_high;
  logic        locked_frames;
  logic [31:0] frame_count;
  logic        frame_count_carry;
  logic [15:0] overflow_count;
  logic        overflow_count_enable;
  logic [7:0]  restart_count;
  logic [7:0]  pair_slip_count;
  logic [7:0]  byte_slip_count;
  logic [7:0]  frame_slip_count;

  logic        config_clk;
  logic        size_clk;
  logic        frequency_clk;
  logic        pending_clk;
  logic        gain_clk;
  logic        frame_count_clk;
  logic        overflow_count_clk;
  logic        command_count_clk;

  // write strobe from clk_axi, acted on at its rising edge only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe_delayed <= 1'b0;
    end else begin
      write_strobe_delayed <= write_strobe;
    end
  end

  assign write_act = write_strobe & ~write_strobe_delayed;

  // address decode
  assign config_write = write_act & (write_address >= CONFIG) & (write_address <= CARRIER_FREQ_INIT);
  assign command_write = write_act & (write_address == COMMAND) & write_byte_enable[0];
  assign status_write = write_act & (write_address == STATUS) & write_byte_enable[0];
  assign restart = command_write & write_data[RESTART_BIT];
  assign resync = command_write & write_data[RESYNC_BIT];
  assign gain_write = config_write & ((write_address == CARRIER_GAIN) | (write_address == TIMING_GAIN));
  assign clear_counters = command_write & write_data[CLEAR_COUNTERS_BIT];
  assign command_counted = command_write & (|write_data[CLEAR_COUNTERS_BIT:RESTART_BIT]);

  // configuration registers
  // Everything that the clk_axi read data register samples is reset through
  // its D input, at the edge at which the core's clears act, because the
  // assertion of a clear is not timed.
  clock_gate config_gate (
    .clk(clk),
    .enable(config_write | ~sync_rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!sync_rst_n) begin
      qam_k <= QAM_K_RESET;
      carrier_kp <= CARRIER_KP_RESET;
      carrier_ki <= CARRIER_KI_RESET;
      timing_kp <= TIMING_KP_RESET;
      timing_ki <= TIMING_KI_RESET;
      carrier_freq_init <= CARRIER_FREQ_INIT_RESET;
    end else begin
      if (write_address == CONFIG && write_byte_enable[0] && write_data[2:0] != 3'd0 && write_data[2:0] != 3'd7) begin
        qam_k <= write_data[2:0];
      end
      if (write_address == CARRIER_GAIN && write_byte_enable[0]) begin
        carrier_kp <= write_data[3:0];
      end
      if (write_address == CARRIER_GAIN && write_byte_enable[1]) begin
        carrier_ki <= write_data[11:8];
      end
      if (write_address == TIMING_GAIN && write_byte_enable[0]) begin
        timing_kp <= write_data[3:0];
      end
      if (write_address == TIMING_GAIN && write_byte_enable[1]) begin
        timing_ki <= write_data[11:8];
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (write_address == CARRIER_FREQ_INIT && write_byte_enable[lane]) begin
          carrier_freq_init[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  // active size and NCO setting, loaded one edge ahead of the flush
  clock_gate size_gate (
    .clk(clk),
    .enable(restart | resync),
    .test_enable(scan_en),
    .gated_clk(size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_qam_k <= QAM_K_RESET;
    end else begin
      cfg_qam_k <= qam_k;
    end
  end

  clock_gate frequency_gate (
    .clk(clk),
    .enable(restart),
    .test_enable(scan_en),
    .gated_clk(frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_carrier_freq_init <= CARRIER_FREQ_INIT_RESET;
    end else begin
      cfg_carrier_freq_init <= carrier_freq_init;
    end
  end

  // active gains
  // A gain write reaches the loop filters nine edges after it lands, so that
  // every pair whose first symbol was sampled up to the handshake edge is
  // filtered with the old shifts. The value is taken on the way, while no
  // later write can have landed, because writes are at least six edges apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_delay <= '0;
    end else begin
      gain_delay <= {gain_delay[GainDelay-2:0], gain_write};
    end
  end

  clock_gate pending_gate (
    .clk(clk),
    .enable(gain_delay[GainCapture]),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_carrier_kp <= CARRIER_KP_RESET;
      pending_carrier_ki <= CARRIER_KI_RESET;
      pending_timing_kp <= TIMING_KP_RESET;
      pending_timing_ki <= TIMING_KI_RESET;
    end else begin
      pending_carrier_kp <= carrier_kp;
      pending_carrier_ki <= carrier_ki;
      pending_timing_kp <= timing_kp;
      pending_timing_ki <= timing_ki;
    end
  end

  clock_gate gain_gate (
    .clk(clk),
    .enable(gain_delay[GainDelay-1]),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_carrier_kp <= CARRIER_KP_RESET;
      cfg_carrier_ki <= CARRIER_KI_RESET;
      cfg_timing_kp <= TIMING_KP_RESET;
      cfg_timing_ki <= TIMING_KI_RESET;
    end else begin
      cfg_carrier_kp <= pending_carrier_kp;
      cfg_carrier_ki <= pending_carrier_ki;
      cfg_timing_kp <= pending_timing_kp;
      cfg_timing_ki <= pending_timing_ki;
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      decoder_flush <= 1'b0;
      slip_pair <= 1'b0;
      slip_byte <= 1'b0;
      slip_frame <= 1'b0;
    end else begin
      flush <= restart;
      decoder_flush <= restart | resync;
      slip_pair <= command_write & write_data[SLIP_PAIR_BIT];
      slip_byte <= command_write & write_data[SLIP_BYTE_BIT];
      slip_frame <= command_write & write_data[SLIP_FRAME_BIT];
    end
  end

  // status
  // a history event in the same cycle as a write-1-to-clear sets the bit, so
  // no event is lost. LOCKED_FRAMES counts only frames of the current stream,
  // which the deinterleaver marks.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      status_history_low <= 1'b0;
      status_history_high <= 1'b0;
      locked_frames <= 1'b0;
    end else begin
      status_history_low <= history_low | (status_history_low & ~(status_write & write_data[0]));
      status_history_high <= history_high | (status_history_high & ~(status_write & write_data[1]));
      locked_frames <= ~restart & ~resync & ~decoder_flush & (frame_locked | locked_frames);
    end
  end

  // frame counters, an event in the same cycle as the clear is not counted
  clock_gate frame_count_gate (
    .clk(clk),
    .enable(frame_delivered | clear_counters | ~sync_rst_n),
    .test_enable(scan_en),
    .gated_clk(frame_count_clk)
  );

  // The carry into the upper half is kept in a register of its own, so that
  // neither half's increment is longer than 16 bits.
  always_ff @(posedge frame_count_clk) begin
    if (!sync_rst_n) begin
      frame_count <= '0;
      frame_count_carry <= 1'b0;
    end else if (clear_counters) begin
      frame_count <= '0;
      frame_count_carry <= 1'b0;
    end else begin
      frame_count[15:0] <= frame_count[15:0] + 16'd1;
      frame_count[31:16] <= frame_count[31:16] + {15'd0, frame_count_carry};
      frame_count_carry <= frame_count[15:0] == 16'hfffe;
    end
  end

  assign overflow_count_enable = (frame_overflow & ~(&overflow_count)) | clear_counters;

  clock_gate overflow_count_gate (
    .clk(clk),
    .enable(overflow_count_enable | ~sync_rst_n),
    .test_enable(scan_en),
    .gated_clk(overflow_count_clk)
  );

  always_ff @(posedge overflow_count_clk) begin
    if (!sync_rst_n) begin
      overflow_count <= '0;
    end else if (clear_counters) begin
      overflow_count <= '0;
    end else begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  // command counts, the restart count is cleared by core reset only
  clock_gate command_count_gate (
    .clk(clk),
    .enable(command_counted | ~sync_rst_n),
    .test_enable(scan_en),
    .gated_clk(command_count_clk)
  );

  always_ff @(posedge command_count_clk) begin
    if (!sync_rst_n) begin
      restart_count <= '0;
      pair_slip_count <= '0;
      byte_slip_count <= '0;
      frame_slip_count <= '0;
    end else begin
      restart_count <= restart_count + {7'd0, write_data[RESTART_BIT]};
      if (clear_counters) begin
        pair_slip_count <= '0;
        byte_slip_count <= '0;
        frame_slip_count <= '0;
      end else begin
        pair_slip_count <= pair_slip_count + {7'd0, write_data[SLIP_PAIR_BIT]};
        byte_slip_count <= byte_slip_count + {7'd0, write_data[SLIP_BYTE_BIT]};
        frame_slip_count <= frame_slip_count + {7'd0, write_data[SLIP_FRAME_BIT]};
      end
    end
  end

  // read multiplexer, sampled by the clk_axi read data register
  always_comb begin
    case (read_address)
      ID: read_data = ID_VALUE;
      CONFIG: read_data = {29'd0, qam_k};
      CARRIER_GAIN: read_data = {20'd0, carrier_ki, 4'd0, carrier_kp};
      TIMING_GAIN: read_data = {20'd0, timing_ki, 4'd0, timing_kp};
      CARRIER_FREQ_INIT: read_data = {8'd0, carrier_freq_init};
      STATUS: read_data = {29'd0, locked_frames, status_history_high, status_history_low};
      FRAME_COUNT: read_data = frame_count;
      OVERFLOW_COUNT: read_data = {16'd0, overflow_count};
      CARRIER_FREQ: read_data = {{8{carrier_freq[23]}}, carrier_freq};
      TIMING_FREQ: read_data = {{16{timing_freq[15]}}, timing_freq};
      COMMAND_COUNT: read_data = {frame_slip_count, byte_slip_count, pair_slip_count, restart_count};
      default: read_data = 32'd0;
    endcase
  end

endmodule
