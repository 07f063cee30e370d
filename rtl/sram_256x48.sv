module sram_256x48 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,
  output logic [47:0] read_data
);

  logic memory_clk;
  logic memory_enable;
  logic write_enable;
  logic read_enable;

  clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(memory_clk)
  );

  // accesses are blocked in scan mode because the gate is held open by scan_en
  assign memory_enable = enable & ~scan_mode;
  assign write_enable = memory_enable & write;
  assign read_enable = memory_enable & ~write;

  RM_IHPSG13_1P_256x48_c2_bm_bist memory (
    .A_CLK(memory_clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
