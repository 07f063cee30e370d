`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HalfPeriod = 20.0;
  localparam int Tail = 64;

  logic       clk_core = 1'b0;
  logic       clk_axi = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // resets are held asserted, so a flop that scan mode does not free loses the pattern
  sulawesi_ctr dut (
    .clk_core(clk_core),
    .rst_core_n(1'b0),
    .adc_i(12'd0),
    .adc_q(12'd0),
    .eq_smp_valid(),
    .eq_smp_i(),
    .eq_smp_q(),
    .eq_sym_valid(1'b0),
    .eq_sym_i(16'd0),
    .eq_sym_q(16'd0),
    .eq_err_valid(),
    .eq_err_i(),
    .eq_err_q(),
    .rs_data(),
    .rs_sof(),
    .rs_valid(),
    .rs_ready(1'b0),
    .clk_axi(clk_axi),
    .rst_axi_n(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAINS, FLOPS, FIRST, LENGTH, ON_AXI and flop[], from the chain listing
  `include "chains.svh"

  bit stream [CHAINS][$];
  int passed = 0;
  int failed = 0;
  bit [31:0] seed = 32'h2545f491;

  function automatic bit next_bit();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed[0];
  endfunction

  function automatic void judge(bit ok, string message);
    if (ok) passed++;
    else failed++;
    $display("%s %s", ok ? "pass" : "FAIL", message);
  endfunction

  // Only the named clock runs, so every chain on it must shift and every
  // chain on the other clock must hold.
  task automatic shift(bit axi);
    int cycles = 0;
    int out_of_order [CHAINS];
    int first_wrong [CHAINS];
    int output_errors [CHAINS];
    int moved = 0;
    logic [FLOPS-1:0] held;
    string running;
    string stopped;

    for (int chain = 0; chain < CHAINS; chain++) begin
      out_of_order[chain] = 0;
      first_wrong[chain] = -1;
      output_errors[chain] = 0;
      if (ON_AXI[chain] == axi && LENGTH[chain] + Tail > cycles) cycles = LENGTH[chain] + Tail;
    end
    held = flop;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (ON_AXI[chain] == axi) scan_in[chain] = stream[chain][cycle];
      #(HalfPeriod);
      if (axi) clk_axi = 1'b1;
      else clk_core = 1'b1;
      #(HalfPeriod);
      if (axi) clk_axi = 1'b0;
      else clk_core = 1'b0;

      // cycle + 1 rising edges so far
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_AXI[chain] != axi) continue;
        if (cycle + 1 == LENGTH[chain])
          for (int position = 0; position < LENGTH[chain]; position++)
            if (flop[FIRST[chain] + position] !== stream[chain][LENGTH[chain] - 1 - position]) begin
              if (first_wrong[chain] < 0) first_wrong[chain] = position;
              out_of_order[chain]++;
            end
        if (cycle + 1 >= LENGTH[chain] && cycle + 1 < LENGTH[chain] + Tail)
          if (scan_out[chain] !== stream[chain][cycle + 1 - LENGTH[chain]]) output_errors[chain]++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_AXI[chain] != axi) begin
        for (int position = 0; position < LENGTH[chain]; position++)
          if (flop[FIRST[chain] + position] !== held[FIRST[chain] + position]) moved++;
        continue;
      end
      judge(out_of_order[chain] == 0,
            $sformatf("chain %0d order: %0d of %0d flops hold another bit than the listing gives%s", chain,
                      out_of_order[chain], LENGTH[chain],
                      first_wrong[chain] < 0 ? "" : $sformatf(", the first at position %0d", first_wrong[chain])));
      judge(output_errors[chain] == 0,
            $sformatf("chain %0d length: %0d of %0d bits wrong on scan_out[%0d] from shift %0d on",
                      chain, output_errors[chain], Tail, chain, LENGTH[chain]));
    end
    running = axi ? "clk_axi" : "clk_core";
    stopped = axi ? "clk_core" : "clk_axi";
    judge(moved == 0, $sformatf("chains on %s held while %s ran: %0d flops changed", stopped, running, moved));
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < LENGTH[chain] + Tail; cycle++)
        stream[chain].push_back(next_bit());
    #(HalfPeriod);
    shift(1'b0);
    shift(1'b1);
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
