module tcm_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        flush,
  input  logic        step_valid,
  input  logic [15:0] step_decisions,
  input  logic [2:0]  step_best_state,
  output logic        decoded_valid,
  output logic [2:0]  decoded_subset
);

  logic       step_clk;
  logic [4:0] step_index;
  logic [1:0] write_bank;
  logic [1:0] blocks_done;
  logic       block_parity;
  logic [2:0] start_state;
  logic [1:0] trace_bank;
  logic [1:0] decode_bank;

  logic       job_first;
  logic       job_decode;
  logic [3:0] job_index;
  logic [1:0] job_bank;
  logic       job_parity;
  logic [3:0] phase;

  logic [2:0]  bank_enable;
  logic [7:0]  bank_address;
  logic [31:0] bank_read_data [3];
  logic [2:0]  word_clk;
  logic [2:0][15:0] word;
  logic [15:0] trace_word;

  logic       state_clk;
  logic [2:0] trace_state;
  logic [2:0] state_in;
  logic [1:0] decision;
  logic [2:0] predecessor;
  logic [2:0] subset;
  logic [2:0] first_subset;

  logic        pair_write;
  logic [3:0]  pair_address;
  logic [5:0]  pair_data;
  logic [15:0] pair_clk;
  logic [15:0][5:0] reversal;
  logic [4:0]  read_entry;
  logic [5:0]  read_pair;
  logic        output_phase;
  logic        output_clk;

  // block position and bank roles
  always_comb begin
    case (write_bank)
      2'd0: trace_bank = 2'd2;
      2'd1: trace_bank = 2'd0;
      default: trace_bank = 2'd1;
    endcase
    case (write_bank)
      2'd0: decode_bank = 2'd1;
      2'd1: decode_bank = 2'd2;
      default: decode_bank = 2'd0;
    endcase
  end

  clock_gate step_gate (
    .clk(clk),
    .enable(step_valid | flush),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_index <= '0;
      write_bank <= '0;
      blocks_done <= '0;
      block_parity <= 1'b0;
      start_state <= '0;
      job_first <= 1'b0;
      job_decode <= 1'b0;
      job_index <= '0;
      job_bank <= '0;
      job_parity <= 1'b0;
    end else if (flush) begin
      step_index <= '0;
      write_bank <= '0;
      blocks_done <= '0;
      block_parity <= 1'b0;
      start_state <= '0;
      job_first <= 1'b0;
      job_decode <= 1'b0;
      job_index <= '0;
      job_bank <= '0;
      job_parity <= 1'b0;
    end else begin
      step_index <= step_index + 5'd1;
      if (step_index == 5'd31) begin
        write_bank <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
        blocks_done <= (blocks_done == 2'd3) ? 2'd3 : blocks_done + 2'd1;
        block_parity <= ~block_parity;
        start_state <= step_best_state;
      end
      job_first <= (step_index == 5'd0);
      job_decode <= step_index[4];
      job_index <= step_index[3:0];
      job_bank <= step_index[4] ? decode_bank : trace_bank;
      job_parity <= block_parity;
    end
  end

  // read, read, trace, trace in the four cycles after a step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (flush) begin
      phase <= '0;
    end else begin
      phase <= {phase[2:0], step_valid & blocks_done[1]};
    end
  end

  // survivor banks
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_enable[b] = (step_valid & (write_bank == 2'(b))) | ((phase[0] | phase[1]) & (job_bank == 2'(b)));
    end
  end

  assign bank_address = step_valid ? {3'd0, step_index} : {3'd0, ~job_index, phase[0]};

  for (genvar b = 0; b < 3; b++) begin : survivor
    sram_256x32 bank (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .enable(bank_enable[b]),
      .write(step_valid),
      .address(bank_address),
      .write_data({16'd0, step_decisions}),
      .write_mask(32'h0000ffff),
      .read_data(bank_read_data[b])
    );

    clock_gate word_gate (
      .clk(clk),
      .enable((phase[1] | phase[2]) & (job_bank == 2'(b))),
      .test_enable(scan_en),
      .gated_clk(word_clk[b])
    );

    logic [15:0] read_word;

    always_ff @(posedge word_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        read_word <= '0;
      end else begin
        read_word <= bank_read_data[b][15:0];
      end
    end

    assign word[b] = read_word;
  end

  // trace step
  always_comb begin
    case (job_bank)
      2'd0: trace_word = word[0];
      2'd1: trace_word = word[1];
      default: trace_word = word[2];
    endcase
    state_in = (phase[2] & job_first) ? start_state : trace_state;
    decision = trace_word[2 * state_in +: 2];
    predecessor = {state_in[1] ^ decision[1], state_in[0] ^ decision[0], state_in[2]};
    subset = {decision, state_in[2]};
  end

  clock_gate state_gate (
    .clk(clk),
    .enable(phase[2] | phase[3] | flush),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
      first_subset <= '0;
    end else if (flush) begin
      trace_state <= '0;
      first_subset <= '0;
    end else begin
      trace_state <= predecessor;
      if (phase[2]) begin
        first_subset <= subset;
      end
    end
  end

  // reversal buffer
  // successive blocks use opposite address orders, so each pair written here was read out
  // in an earlier step; the last pair of a block is written four cycles after its last read
  assign pair_write = phase[3] & job_decode;
  assign pair_address = job_parity ? job_index : ~job_index;
  assign pair_data = job_parity ? {subset, first_subset} : {first_subset, subset};

  for (genvar p = 0; p < 16; p++) begin : reversal_pair
    clock_gate pair_gate (
      .clk(clk),
      .enable(pair_write & (pair_address == 4'(p))),
      .test_enable(scan_en),
      .gated_clk(pair_clk[p])
    );

    logic [5:0] entry;

    always_ff @(posedge pair_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= pair_data;
      end
    end

    assign reversal[p] = entry;
  end

  // read one cycle after the step, because the step after a block end reads the entry that
  // the block's last trace cycle writes
  assign read_entry = job_parity ? {job_decode, job_index} : ~{job_decode, job_index};
  assign read_pair = reversal[read_entry[4:1]];

  clock_gate output_gate (
    .clk(clk),
    .enable(output_phase | flush),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_subset <= '0;
    end else if (flush) begin
      decoded_subset <= '0;
    end else begin
      decoded_subset <= read_entry[0] ? read_pair[5:3] : read_pair[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_phase <= 1'b0;
      decoded_valid <= 1'b0;
    end else if (flush) begin
      output_phase <= 1'b0;
      decoded_valid <= 1'b0;
    end else begin
      output_phase <= step_valid & (blocks_done == 2'd3);
      decoded_valid <= output_phase;
    end
  end

endmodule
