module deinterleaver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       active,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic       flush,
  input  logic       slip_frame,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       rs_ready,
  output logic [7:0] rs_data,
  output logic       rs_sof,
  output logic       rs_valid,
  output logic       frame_delivered,
  output logic       frame_locked,
  output logic       frame_overflow
);

  logic       fill_clk;
  logic       fill_bank;
  logic [7:0] fill_row;
  logic [2:0] fill_lane;
  logic       frame_start;
  logic       frame_end;
  logic       discard;
  logic       accept;
  logic       slip_pending;
  logic       drain_full;
  logic       drain_previous;
  logic       frame_done;

  logic       write_clk;
  logic       write_valid;
  logic       write_bank;
  logic [7:0] write_row;
  logic [2:0] write_lane;
  logic [7:0] write_byte;

  logic       drain_clk;
  logic       drain_active;
  logic [7:0] drain_row;
  logic [2:0] drain_lane;
  logic [3:0] allocated;
  logic       issue;
  logic       issue_valid;
  logic [7:0] issue_row;
  logic [2:0] issue_lane;
  logic       issue_first;
  logic       issue_last;
  logic       fetch_valid;
  logic [2:0] fetch_lane;
  logic       fetch_first;
  logic       fetch_last;
  logic       select_valid;
  logic [2:0] select_lane;
  logic       select_first;
  logic       select_last;
  logic       tag_clk;

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [63:0]      lane_mask;
  logic [63:0]      bank_read_data [2];
  logic [1:0][63:0] row_data;
  logic [63:0]      select_row;
  logic [9:0]       select_entry;

  logic             output_free;
  logic             transfer;
  logic             push;
  logic             pop;
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0]       fifo_count;
  logic [3:0]       fifo_clk;
  logic [3:0][9:0]  fifo_entry;
  logic [9:0]       output_entry;
  logic             output_clk;
  logic             rs_last;

  // filling side
  // A flush discards the frame being filled and nothing else. The filling
  // bank keeps its role, and a frame that is already complete drains under
  // valid/ready, so a byte that has been offered is never withdrawn.
  assign frame_start = (fill_row == 8'd0) & (fill_lane == 3'd0);
  assign frame_end = (fill_row == 8'd254) & (fill_lane == 3'd7);
  assign discard = slip_pending & frame_start;
  assign accept = byte_valid & ~discard & ~flush;
  assign frame_done = accept & frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending <= 1'b0;
    end else if (flush) begin
      slip_pending <= 1'b0;
    end else if (slip_frame) begin
      slip_pending <= 1'b1;
    end else if (byte_valid & discard) begin
      slip_pending <= 1'b0;
    end
  end

  clock_gate fill_gate (
    .clk(clk),
    .enable(accept | flush),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_row <= '0;
      fill_lane <= '0;
    end else if (flush) begin
      fill_row <= '0;
      fill_lane <= '0;
    end else begin
      if (fill_lane == 3'd7) begin
        fill_row <= frame_end ? 8'd0 : fill_row + 8'd1;
      end
      fill_lane <= fill_lane + 3'd1;
      if (frame_end & ~drain_full) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_full <= 1'b0;
      frame_overflow <= 1'b0;
      frame_delivered <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (frame_done & ~drain_full) begin
        drain_full <= 1'b1;
      end else if (transfer & rs_last) begin
        drain_full <= 1'b0;
      end
      frame_overflow <= frame_done & drain_full;
      frame_delivered <= transfer & rs_sof;
      write_valid <= accept;
    end
  end

  // a frame that drains across a flush belongs to the previous stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_previous <= 1'b0;
      frame_locked <= 1'b0;
    end else begin
      if (flush) begin
        drain_previous <= drain_full & ~(transfer & rs_last);
      end else if (transfer & rs_last) begin
        drain_previous <= 1'b0;
      end
      frame_locked <= transfer & rs_sof & ~drain_previous & ~flush;
    end
  end

  clock_gate write_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_row <= '0;
      write_lane <= '0;
      write_byte <= '0;
    end else begin
      write_bank <= fill_bank;
      write_row <= fill_row;
      write_lane <= fill_lane;
      write_byte <= byte_data;
    end
  end

  // draining side
  // reads are issued only while the five places from the bank to rs_data have room,
  // so rs_ready never reaches the bank
  assign allocated = 4'(issue_valid) + 4'(fetch_valid) + 4'(select_valid) + 4'(fifo_count) + 4'(rs_valid);
  assign issue = drain_active & (allocated < 4'd5);

  clock_gate drain_gate (
    .clk(clk),
    .enable(issue | (frame_done & ~drain_full)),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_row <= '0;
      drain_lane <= '0;
    end else if (issue) begin
      drain_row <= (drain_row == 8'd254) ? 8'd0 : drain_row + 8'd1;
      if (drain_row == 8'd254) begin
        drain_lane <= drain_lane + 3'd1;
        if (drain_lane == 3'd7) begin
          drain_active <= 1'b0;
        end
      end
    end else if (frame_done & ~drain_full) begin
      drain_active <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      fetch_valid <= issue_valid;
      select_valid <= fetch_valid;
    end
  end

  clock_gate tag_gate (
    .clk(clk),
    .enable(issue | issue_valid | fetch_valid),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_row <= '0;
      issue_lane <= '0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      fetch_lane <= '0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      select_lane <= '0;
      select_first <= 1'b0;
      select_last <= 1'b0;
    end else begin
      issue_row <= drain_row;
      issue_lane <= drain_lane;
      issue_first <= (drain_row == 8'd0) & (drain_lane == 3'd0);
      issue_last <= (drain_row == 8'd254) & (drain_lane == 3'd7);
      fetch_lane <= issue_lane;
      fetch_first <= issue_first;
      fetch_last <= issue_last;
      select_lane <= fetch_lane;
      select_first <= fetch_first;
      select_last <= fetch_last;
    end
  end

  // banks
  // the completed bank takes its last write one cycle after the swap and its first read one cycle later
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_mask[8 * l +: 8] = {8{write_lane == 3'(l)}};
    end
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = write_valid & (write_bank == 1'(b));
      bank_enable[b] = bank_write[b] | (issue_valid & (fill_bank != 1'(b)));
      bank_address[b] = bank_write[b] ? write_row : issue_row;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    logic       row_clk;
    logic [63:0] read_row;

    sram_256x64 memory (
      .clk(clk),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data({8{write_byte}}),
      .write_mask(lane_mask),
      .read_data(bank_read_data[b])
    );

    clock_gate row_gate (
      .clk(clk),
      .enable(fetch_valid & (fill_bank != 1'(b))),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_row <= '0;
      end else begin
        read_row <= bank_read_data[b];
      end
    end

    assign row_data[b] = read_row;
  end

  assign select_row = fill_bank ? row_data[0] : row_data[1];
  assign select_entry = {select_last, select_first, select_row[8 * select_lane +: 8]};

  // output buffer and port register
  assign output_free = ~rs_valid | rs_ready;
  assign transfer = rs_valid & rs_ready;
  assign pop = output_free & (fifo_count != 3'd0);
  assign push = select_valid & ~(output_free & (fifo_count == 3'd0));
  assign output_entry = (fifo_count != 3'd0) ? fifo_entry[fifo_read] : select_entry;

  for (genvar e = 0; e < 4; e++) begin : fifo
    logic [9:0] entry;

    clock_gate entry_gate (
      .clk(clk),
      .enable(push & (fifo_write == 2'(e))),
      .test_enable(scan_en),
      .gated_clk(fifo_clk[e])
    );

    always_ff @(posedge fifo_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= select_entry;
      end
    end

    assign fifo_entry[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_write + 2'(push);
      fifo_read <= fifo_read + 2'(pop);
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // port registers
  // None has an asynchronous clear, because the assertion of a clear is not
  // timed. rs_valid and rs_sof are reset through their D inputs, rs_data has
  // no reset.
  always_ff @(posedge clk) begin
    if (!active) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= ~output_free | (fifo_count != 3'd0) | select_valid;
    end
  end

  clock_gate output_gate (
    .clk(clk),
    .enable(output_free | ~active),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!active) begin
      rs_sof <= 1'b0;
    end else begin
      rs_sof <= output_entry[8];
    end
    rs_data <= output_entry[7:0];
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_last <= 1'b0;
    end else begin
      rs_last <= output_entry[9];
    end
  end

endmodule
