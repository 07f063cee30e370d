`timescale 1ns / 100fs

module reset_xcheck_tb;

  localparam real CorePeriod = 7.353;
  localparam int ResetAxiCycles = 8;
  localparam int FirstResetCheck = 5;
  localparam int RunCycles = 50;
  localparam int Outputs = 10;

  // clocks, clk_axi rising with the odd clk_core edges
  logic clk_core;
  logic clk_axi;
  int   core_edge;

  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    core_edge = 0;
    forever begin
      #(CorePeriod / 2.0);
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #(CorePeriod / 2.0);
      clk_core = 1'b0;
    end
  end

  logic        rst_core_n;
  logic        rst_axi_n;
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

  // control outputs, each widened to the width of scan_out
  string      names [Outputs];
  logic [7:0] values [Outputs];

  initial begin
    names[0] = "eq_smp_valid";
    names[1] = "eq_err_valid";
    names[2] = "rs_valid";
    names[3] = "rs_sof";
    names[4] = "s_axi_awready";
    names[5] = "s_axi_wready";
    names[6] = "s_axi_bvalid";
    names[7] = "s_axi_arready";
    names[8] = "s_axi_rvalid";
    names[9] = "scan_out";
  end

  always_comb begin
    values[0] = {7'd0, eq_smp_valid};
    values[1] = {7'd0, eq_err_valid};
    values[2] = {7'd0, rs_valid};
    values[3] = {7'd0, rs_sof};
    values[4] = {7'd0, s_axi_awready};
    values[5] = {7'd0, s_axi_wready};
    values[6] = {7'd0, s_axi_bvalid};
    values[7] = {7'd0, s_axi_arready};
    values[8] = {7'd0, s_axi_rvalid};
    values[9] = scan_out;
  end

  // unknown counts per output, in reset and after release
  int   reset_samples;
  int   run_samples;
  int   reset_unknown [Outputs];
  int   run_unknown [Outputs];
  int   first_edge [Outputs];
  logic [7:0] first_value [Outputs];

  task automatic sample(input bit in_reset);
    if (in_reset)
      reset_samples++;
    else
      run_samples++;
    for (int k = 0; k < Outputs; k++)
      if ($isunknown(values[k])) begin
        if (in_reset)
          reset_unknown[k]++;
        else
          run_unknown[k]++;
        if (first_edge[k] < 0) begin
          first_edge[k] = core_edge;
          first_value[k] = values[k];
        end
      end
  endtask

  // stimulus and checks, sampled between the rising edges
  bit keep_reset;
  int passed;
  int failed;
  string seen;

  initial begin
    keep_reset = $test$plusargs("keep_reset");
    for (int k = 0; k < Outputs; k++) begin
      reset_unknown[k] = 0;
      run_unknown[k] = 0;
      first_edge[k] = -1;
    end
    reset_samples = 0;
    run_samples = 0;

    rst_core_n = 1'b0;
    rst_axi_n = keep_reset;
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
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    if (keep_reset)
      $display("xcheck: +keep_reset, rst_axi_n held high");

    while (core_edge < 2 * ResetAxiCycles) begin
      @(negedge clk_core);
      if (core_edge >= FirstResetCheck)
        sample(1'b1);
    end

    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (RunCycles) begin
      @(negedge clk_core);
      sample(1'b0);
    end

    passed = 0;
    failed = 0;
    for (int k = 0; k < Outputs; k++)
      if (reset_unknown[k] == 0 && run_unknown[k] == 0) begin
        passed++;
        $display("xcheck: %-13s pass, known in %0d cycles of reset and %0d after release", names[k], reset_samples,
                 run_samples);
      end else begin
        failed++;
        if (k == Outputs - 1)
          seen = $sformatf("%b", first_value[k]);
        else
          seen = $sformatf("%b", first_value[k][0]);
        $display("xcheck: %-13s FAIL, unknown in %0d of %0d cycles of reset and %0d of %0d after release, first after clk_core edge %0d as %s",
                 names[k], reset_unknown[k], reset_samples, run_unknown[k], run_samples, first_edge[k],
                 seen);
      end
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
