package ctr_address_map;

  // word addresses, byte address bits [11:2]
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONFIG = 10'h001;
  localparam logic [9:0] CARRIER_GAIN = 10'h002;
  localparam logic [9:0] TIMING_GAIN = 10'h003;
  localparam logic [9:0] CARRIER_FREQ_INIT = 10'h004;
  localparam logic [9:0] COMMAND = 10'h005;
  localparam logic [9:0] STATUS = 10'h006;
  localparam logic [9:0] FRAME_COUNT = 10'h007;
  localparam logic [9:0] OVERFLOW_COUNT = 10'h008;
  localparam logic [9:0] CARRIER_FREQ = 10'h009;
  localparam logic [9:0] TIMING_FREQ = 10'h00A;
  localparam logic [9:0] COMMAND_COUNT = 10'h00B;

  localparam logic [31:0] ID_VALUE = 32'h5343_5452;

  // reset values
  localparam logic [2:0] QAM_K_RESET = 3'd6;
  localparam logic [3:0] CARRIER_KP_RESET = 4'd4;
  localparam logic [3:0] CARRIER_KI_RESET = 4'd10;
  localparam logic [3:0] TIMING_KP_RESET = 4'd6;
  localparam logic [3:0] TIMING_KI_RESET = 4'd12;
  localparam logic [23:0] CARRIER_FREQ_INIT_RESET = 24'd0;

  // command bits
  localparam int RESTART_BIT = 0;
  localparam int SLIP_PAIR_BIT = 1;
  localparam int SLIP_BYTE_BIT = 2;
  localparam int SLIP_FRAME_BIT = 3;
  localparam int CLEAR_COUNTERS_BIT = 4;
  localparam int RESYNC_BIT = 5;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  function automatic logic mapped(input logic [9:0] address);
    return address <= COMMAND_COUNT;
  endfunction

endpackage
