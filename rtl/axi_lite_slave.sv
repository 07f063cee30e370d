module axi_lite_slave
  import ctr_address_map::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        scan_en,
  input  logic        core_active,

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

  output logic        write_strobe,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_byte_enable,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data
);

  logic write_accept;
  logic write_idle_next;
  logic read_accept;
  logic read_pending;
  logic read_idle_next;
  logic write_clk;
  logic response_clk;
  logic read_address_clk;
  logic read_data_clk;

  // No register here has an asynchronous clear, because the assertion of a
  // clear is not timed and these drive the port or are read by clk_core. The
  // outputs are reset through active, which includes the reset port itself,
  // so no handshake completes after the first edge that samples it low.

  // write channel
  assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_idle_next = ~write_strobe & (~s_axi_bvalid | s_axi_bready);

  // core_active falls at the clk_core edge that samples the core reset, so the
  // readies fall at the next clk_axi edge and no handshake completes after it
  always_ff @(posedge clk) begin
    s_axi_awready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & write_idle_next & core_active & active;
    s_axi_wready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & write_idle_next & core_active & active;
  end

  // strobe one cycle long, the core acts on its rising edge
  // The strobe is reset from the register, not the port, so a strobe that
  // began at the edge that samples the reset runs its whole cycle.
  always_ff @(posedge clk) begin
    write_strobe <= write_accept & rst_n;
    s_axi_bvalid <= (write_strobe | (s_axi_bvalid & ~s_axi_bready)) & active;
  end

  // held write request, qualified by the strobe
  clock_gate write_gate (
    .clk(clk),
    .enable(write_accept),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= s_axi_awaddr[11:2];
    write_data <= s_axi_wdata;
    write_byte_enable <= s_axi_wstrb;
  end

  clock_gate response_gate (
    .clk(clk),
    .enable(write_accept | ~active),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!active) begin
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      s_axi_bresp <= mapped(s_axi_awaddr[11:2]) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // read channel
  assign read_accept = s_axi_arready & s_axi_arvalid;
  assign read_idle_next = ~read_pending & (~s_axi_rvalid | s_axi_rready);

  always_ff @(posedge clk) begin
    s_axi_arready <= s_axi_arvalid & ~s_axi_arready & read_idle_next & core_active & active;
    read_pending <= read_accept & rst_n;
    s_axi_rvalid <= (read_pending | (s_axi_rvalid & ~s_axi_rready)) & active;
  end

  clock_gate read_address_gate (
    .clk(clk),
    .enable(read_accept),
    .test_enable(scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= s_axi_araddr[11:2];
  end

  // read data is taken from the clk_core register file at the clk_axi edge
  // after the address handshake, through a path of one clk_core period
  clock_gate read_data_gate (
    .clk(clk),
    .enable(read_pending | ~active),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!active) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= mapped(read_address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

endmodule
