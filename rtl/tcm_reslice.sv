module tcm_reslice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        flush,
  input  logic [2:0]  cfg_qam_k,
  input  logic        slip_byte,
  input  logic        step_valid,
  input  logic [11:0] step_sym0_i,
  input  logic [11:0] step_sym0_q,
  input  logic [11:0] step_sym1_i,
  input  logic [11:0] step_sym1_q,
  input  logic        decoded_valid,
  input  logic [2:0]  decoded_subset,
  output logic        byte_valid,
  output logic [7:0]  byte_data
);

  logic [3:0] down_shift;
  logic [3:0] mid_shift;
  logic [5:0] index_mask;
  logic [4:0] half_max;
  logic [5:0] half;
  logic [3:0] orbit_shift;

  logic        write_clk;
  logic [7:0]  write_address;
  logic        read_clk;
  logic [7:0]  read_address;
  logic [2:0]  read_subset;
  logic [47:0] store_read_data;
  logic [6:0]  valid;

  logic [5:0]        stage_clk;
  logic              quadrant_clk;
  logic [47:0]       symbol_word;
  logic signed [11:0] coordinate [4];
  logic signed [9:0] lattice [4];

  logic [1:0]        pair_rotation [2];
  logic [3:0]        pair_parity;
  logic signed [7:0] round_even [4];
  logic signed [7:0] round_odd [4];
  logic [4:0]        near_even [4];
  logic [4:0]        near_odd [4];
  logic [5:0]        index_even [4];
  logic [5:0]        index_odd [4];
  logic [5:0]        index_low [4];
  logic [5:0]        index0 [4];
  logic [5:0]        index1 [4];
  logic signed [6:0] midpoint [4];
  logic [3:0]        negate;
  logic [2:0]        stage_subset;

  logic signed [13:0] midpoint_value [4];
  logic signed [13:0] offset [4];
  logic signed [13:0] term [4];
  logic signed [15:0] term_sum;
  logic               pair;

  logic [5:0]  column [2];
  logic [5:0]  row [2];
  logic [1:0]  rotation [2];
  logic [5:0]  column_a [2];
  logic [5:0]  row_a [2];
  logic [9:0]  orbit [2];
  logic [19:0] orbits;
  logic [1:0]  quadrant;
  logic [1:0]  quadrant_prev;
  logic [1:0]  quadrant_change;
  logic [22:0] info_bits;
  logic [4:0]  info_count;

  logic        slip_pending;
  logic        emit;
  logic [22:0] append_bits;
  logic [4:0]  append_count;
  logic [29:0] pack_bits;
  logic [4:0]  pack_count;
  logic        pack_clk;

  // constellation size, held steady between restarts
  // each stage takes its own registered copy of the size-dependent constants to keep their fanout local
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_shift <= '0;
      half <= '0;
      half_max <= '0;
      mid_shift <= '0;
      index_mask <= '0;
      orbit_shift <= '0;
      info_count <= '0;
    end else begin
      down_shift <= 4'd10 - {1'b0, cfg_qam_k};
      half <= 6'((7'd1 << cfg_qam_k) >> 1);
      half_max <= 5'(((7'd1 << cfg_qam_k) >> 1) - 7'd1);
      mid_shift <= 4'd11 - {1'b0, cfg_qam_k};
      index_mask <= 6'((7'd1 << cfg_qam_k) - 7'd1);
      orbit_shift <= {1'b0, cfg_qam_k} - 4'd1;
      info_count <= {cfg_qam_k, 2'b00} - 5'd1;
    end
  end

  // symbol store
  clock_gate write_gate (
    .clk(clk),
    .enable(step_valid | flush),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (flush) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 8'd1;
    end
  end

  clock_gate read_gate (
    .clk(clk),
    .enable(decoded_valid | flush),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_subset <= '0;
    end else if (flush) begin
      read_address <= '0;
      read_subset <= '0;
    end else begin
      read_address <= read_address + 8'd1;
      read_subset <= decoded_subset;
    end
  end

  sram_256x48 symbol_store (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .enable(step_valid | decoded_valid),
    .write(step_valid),
    .address(step_valid ? write_address : read_address),
    .write_data({step_sym1_q, step_sym1_i, step_sym0_q, step_sym0_i}),
    .write_mask({48{1'b1}}),
    .read_data(store_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], decoded_valid};
    end
  end

  for (genvar s = 0; s < 6; s++) begin : stage
    clock_gate stage_gate (
      .clk(clk),
      .enable(valid[s]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // decoded steps are at least four cycles apart, so every stage register holds for four cycles
  // and later stages read the symbols and indices in place
  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      symbol_word <= '0;
    end else begin
      symbol_word <= store_read_data;
    end
  end

  assign coordinate[0] = symbol_word[11:0];
  assign coordinate[1] = symbol_word[23:12];
  assign coordinate[2] = symbol_word[35:24];
  assign coordinate[3] = symbol_word[47:36];

  // position on the index scale
  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        lattice[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        lattice[d] <= 10'(coordinate[d] >>> down_shift) + 10'(index_mask);
      end
    end
  end

  // nearest point of each parity and the midpoint between them
  always_comb begin
    case (read_subset)
      3'd0: pair_rotation[0] = 2'd0;
      3'd1: pair_rotation[0] = 2'd0;
      3'd2: pair_rotation[0] = 2'd0;
      3'd3: pair_rotation[0] = 2'd3;
      3'd4: pair_rotation[0] = 2'd1;
      3'd5: pair_rotation[0] = 2'd0;
      3'd6: pair_rotation[0] = 2'd1;
      default: pair_rotation[0] = 2'd1;
    endcase
    case (read_subset)
      3'd0: pair_rotation[1] = 2'd0;
      3'd1: pair_rotation[1] = 2'd3;
      3'd2: pair_rotation[1] = 2'd2;
      3'd3: pair_rotation[1] = 2'd0;
      3'd4: pair_rotation[1] = 2'd3;
      3'd5: pair_rotation[1] = 2'd1;
      3'd6: pair_rotation[1] = 2'd1;
      default: pair_rotation[1] = 2'd0;
    endcase
    for (int s = 0; s < 2; s++) begin
      pair_parity[2 * s] = pair_rotation[s][1] ^ pair_rotation[s][0];
      pair_parity[2 * s + 1] = pair_rotation[s][1];
    end
    for (int d = 0; d < 4; d++) begin
      round_even[d] = 8'((lattice[d] + 10'sd2) >>> 2);
      round_odd[d] = 8'(lattice[d] >>> 2);
      if (round_even[d] < 0) begin
        near_even[d] = '0;
      end else if (round_even[d] > signed'({3'd0, half_max})) begin
        near_even[d] = half_max;
      end else begin
        near_even[d] = 5'(round_even[d]);
      end
      if (round_odd[d] < 0) begin
        near_odd[d] = '0;
      end else if (round_odd[d] > signed'({3'd0, half_max})) begin
        near_odd[d] = half_max;
      end else begin
        near_odd[d] = 5'(round_odd[d]);
      end
      index_even[d] = {near_even[d], 1'b0};
      index_odd[d] = {near_odd[d], 1'b1};
      index_low[d] = (near_even[d] != near_odd[d]) ? index_odd[d] : index_even[d];
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        index0[d] <= '0;
        index1[d] <= '0;
        midpoint[d] <= '0;
      end
      negate <= '0;
      stage_subset <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        index0[d] <= pair_parity[d] ? index_odd[d] : index_even[d];
        index1[d] <= pair_parity[d] ? index_even[d] : index_odd[d];
        midpoint[d] <= 7'(index_low[d]) + 7'sd1 - 7'(half);
        negate[d] <= pair_parity[d] ^ (near_even[d] != near_odd[d]);
      end
      stage_subset <= read_subset;
    end
  end

  // signed distance to the midpoint, positive toward the pair 1 point
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      midpoint_value[d] = 14'(midpoint[d]) <<< mid_shift;
      offset[d] = 14'(coordinate[d]) - midpoint_value[d];
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        term[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        term[d] <= negate[d] ? -offset[d] : offset[d];
      end
    end
  end

  // pair choice, pair 0 on a tie
  assign term_sum = (16'(term[0]) + 16'(term[1])) + (16'(term[2]) + 16'(term[3]));

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 1'b0;
    end else begin
      pair <= term_sum > 0;
    end
  end

  // demapping and differential decoding
  always_comb begin
    column[0] = pair ? index1[0] : index0[0];
    row[0] = pair ? index1[1] : index0[1];
    column[1] = pair ? index1[2] : index0[2];
    row[1] = pair ? index1[3] : index0[3];
    case (stage_subset)
      3'd0: rotation[0] = 2'd0;
      3'd1: rotation[0] = 2'd0;
      3'd2: rotation[0] = 2'd0;
      3'd3: rotation[0] = 2'd3;
      3'd4: rotation[0] = 2'd1;
      3'd5: rotation[0] = 2'd0;
      3'd6: rotation[0] = 2'd1;
      default: rotation[0] = 2'd1;
    endcase
    case (stage_subset)
      3'd0: rotation[1] = 2'd0;
      3'd1: rotation[1] = 2'd3;
      3'd2: rotation[1] = 2'd2;
      3'd3: rotation[1] = 2'd0;
      3'd4: rotation[1] = 2'd3;
      3'd5: rotation[1] = 2'd1;
      3'd6: rotation[1] = 2'd1;
      default: rotation[1] = 2'd0;
    endcase
    for (int s = 0; s < 2; s++) begin
      case (rotation[s] ^ {pair, 1'b0})
        2'd0: begin
          column_a[s] = column[s];
          row_a[s] = row[s];
        end
        2'd1: begin
          column_a[s] = row[s];
          row_a[s] = ~column[s] & index_mask;
        end
        2'd2: begin
          column_a[s] = ~column[s] & index_mask;
          row_a[s] = ~row[s] & index_mask;
        end
        default: begin
          column_a[s] = ~row[s] & index_mask;
          row_a[s] = column[s];
        end
      endcase
      orbit[s] = (10'(row_a[s][5:1]) << orbit_shift) | 10'(column_a[s][5:1]);
    end
    orbits = 20'(orbit[0]) | (20'(orbit[1]) << {orbit_shift, 1'b0});
    quadrant = {pair, stage_subset[2]};
    quadrant_change = quadrant - quadrant_prev;
    info_bits = {orbits, stage_subset[2] ^ stage_subset[1], quadrant_change};
  end

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      append_bits <= '0;
      append_count <= '0;
    end else begin
      append_bits <= info_bits;
      append_count <= info_count;
    end
  end

  clock_gate quadrant_gate (
    .clk(clk),
    .enable(valid[5] | flush),
    .test_enable(scan_en),
    .gated_clk(quadrant_clk)
  );

  always_ff @(posedge quadrant_clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_prev <= '0;
    end else if (flush) begin
      quadrant_prev <= '0;
    end else begin
      quadrant_prev <= quadrant;
    end
  end

  // byte packing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending <= 1'b0;
    end else if (flush) begin
      slip_pending <= 1'b0;
    end else if (slip_byte) begin
      slip_pending <= 1'b1;
    end else if (valid[6]) begin
      slip_pending <= 1'b0;
    end
  end

  assign emit = ~valid[6] & (pack_count >= 5'd8);

  clock_gate pack_gate (
    .clk(clk),
    .enable(valid[6] | emit | flush),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_bits <= '0;
      pack_count <= '0;
      byte_data <= '0;
    end else if (flush) begin
      pack_bits <= '0;
      pack_count <= '0;
      byte_data <= '0;
    end else if (valid[6]) begin
      if (slip_pending) begin
        pack_bits <= pack_bits | (30'(append_bits >> 1) << pack_count);
        pack_count <= pack_count + append_count - 5'd1;
      end else begin
        pack_bits <= pack_bits | (30'(append_bits) << pack_count);
        pack_count <= pack_count + append_count;
      end
    end else begin
      byte_data <= pack_bits[7:0];
      pack_bits <= pack_bits >> 8;
      pack_count <= pack_count - 5'd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= emit & ~flush;
    end
  end

endmodule
