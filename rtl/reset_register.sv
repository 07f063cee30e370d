module reset_register #(
  parameter int DELAY = 0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic active,
  output logic rst_n,
  output logic sync_rst_n
);

  // the reset port is synchronous to clk and is registered once, so recovery
  // and removal of the domain's clears are timed from that register. These
  // flops have no clear of their own, and the port must be held low for at
  // least DELAY + 1 cycles after power-up.
  logic [DELAY:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= reset_in_n;
  end

  for (genvar i = 1; i <= DELAY; i++) begin : delay_line
    always_ff @(posedge clk) begin
      stage[i] <= stage[i-1];
    end
  end

  assign rst_n = stage[DELAY] | scan_mode;

  if (DELAY == 0) begin : immediate
    // Registers reset through their D inputs by active are low after the
    // first edge that samples the port low, and stay low until one edge after
    // the first edge that samples it high.
    assign active = (reset_in_n & stage[0]) | scan_mode;
    assign sync_rst_n = reset_in_n | scan_mode;
  end else begin : held
    logic released;

    // low from the first edge that samples the port low until the delayed
    // clears have ended. Every stage is included so that a pulse shorter than
    // the delay still holds it low throughout.
    always_ff @(posedge clk) begin
      released <= reset_in_n & (&stage[DELAY-1:0]);
    end

    // a synchronous reset on this takes effect at the same edge as the clears
    assign active = released | scan_mode;
    assign sync_rst_n = stage[DELAY-1] | scan_mode;
  end

endmodule
