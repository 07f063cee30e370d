module sulawesi_ctr #(
  parameter int INTERP_TAPS = 6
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

  // placeholder until the units are integrated
  assign eq_smp_valid = 1'b0;
  assign eq_smp_i = '0;
  assign eq_smp_q = '0;
  assign eq_err_valid = 1'b0;
  assign eq_err_i = '0;
  assign eq_err_q = '0;
  assign rs_data = '0;
  assign rs_sof = 1'b0;
  assign rs_valid = 1'b0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = '0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = '0;
  assign scan_out = '0;

endmodule
