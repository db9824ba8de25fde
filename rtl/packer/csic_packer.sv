// Report packer, core side

module csic_packer
  import csic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        test_en,
  input  cfg_t        cfg,
  input  logic        fld_valid,
  input  logic [4:0]  fld_width,
  input  logic [15:0] fld_value,
  input  logic [7:0]  knz,
  input  logic [9:0]  part2_bits,
  input  logic        pack_start,
  input  logic        pack_error,
  input  logic [1:0]  pack_status,
  output logic        report_done,
  output logic        almost_full,
  output logic        fifo_wen,
  output logic [4:0]  fifo_waddr,
  output fifo_word_t  fifo_wdata,
  output logic [5:0]  wr_gray,
  input  logic [5:0]  rd_gray,
  output logic        core_req,
  output logic        core_ack,
  output logic        confirm_ack,
  input  logic        fab_req,
  input  logic        fab_ack,
  input  logic        confirm
);

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    PART1,
    FETCH,
    ARRIVE,
    HIGH,
    LOW,
    WAIT
  } stream_t;

  stream_t     state;
  logic [15:0] aligned;
  logic [4:0]  aligned_width;
  logic        aligned_valid;
  logic [63:0] fill_word;
  logic        fill_step;
  logic        clk_fill;
  logic [5:0]  fill;
  logic [6:0]  fill_sum;
  logic [79:0] window;
  logic [6:0]  fill_addr;
  logic        mem_write;
  logic [6:0]  mem_write_addr;
  logic [63:0] mem_write_data;
  logic        mem_read;
  logic        mem_req;
  logic [6:0]  mem_addr;
  logic [63:0] mem_rdata;
  logic [31:0] part1;
  logic [5:0]  tag;
  logic        error;
  logic [4:0]  word_count;
  logic [5:0]  last_bits;
  logic [4:0]  word;
  logic        word_last;
  logic [31:0] low_half;
  logic        write_word;
  logic        streaming;
  logic [5:0]  wr_bin;
  logic [5:0]  wr_bin_next;
  logic [5:0]  rd_sync;
  logic [5:0]  rd_bin;
  logic [5:0]  occupancy;
  logic        fab_req_sync;
  logic        fab_ack_sync;
  logic        confirm_sync;
  logic        quiet;
  logic        open;
  logic        confirmed;

  // Left-align each field
  always_ff @(posedge clk) begin
    if (rst)
      aligned_valid <= 1'b0;
    else if (!stall)
      aligned_valid <= fld_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && fld_valid) begin
      aligned <= fld_value << (5'd16 - fld_width);
      aligned_width <= fld_width;
    end
  end

  // Append the field below the bits already held, MSB first
  assign window = {fill_word, 16'd0} | ({aligned, 64'd0} >> fill);
  assign fill_sum = {1'b0, fill} + {2'd0, aligned_width};

  // Gate the fill word while no field arrives
  assign fill_step = aligned_valid || state == CLOSE;

  csic_clock_gate u_gate_fill (
    .clk     (clk),
    .en      (rst | (fill_step & !stall)),
    .test_en (test_en),
    .gclk    (clk_fill)
  );

  always_ff @(posedge clk_fill) begin
    if (rst) begin
      fill_word <= 64'd0;
      fill <= 6'd0;
      fill_addr <= 7'd0;
    end else if (!stall) begin
      if (state == CLOSE && !aligned_valid) begin
        fill_word <= 64'd0;
        fill <= 6'd0;
        fill_addr <= 7'd0;
      end else if (aligned_valid && fill_sum[6]) begin
        fill_word <= {window[15:0], 48'd0};
        fill <= fill_sum[5:0];
        fill_addr <= fill_addr + 7'd1;
      end else if (aligned_valid) begin
        fill_word <= window[79:16];
        fill <= fill_sum[5:0];
      end
    end
  end

  // Write full words, and the partial last word on closing
  always_ff @(posedge clk) begin
    if (rst)
      mem_write <= 1'b0;
    else if (!stall)
      mem_write <= (aligned_valid && fill_sum[6]) || (state == CLOSE && !aligned_valid && fill != 6'd0);
  end

  always_ff @(posedge clk) begin
    if (!stall && aligned_valid) begin
      mem_write_addr <= fill_addr;
      mem_write_data <= window[79:16];
    end else if (!stall && state == CLOSE) begin
      mem_write_addr <= fill_addr;
      mem_write_data <= fill_word;
    end
  end

  // Read or write the report memory
  assign mem_read = (state == FETCH) || (state == HIGH && !word_last);
  assign mem_req = mem_write | mem_read;
  assign mem_addr = mem_write ? mem_write_addr : {3'd0, word[4:1] + {3'd0, state == HIGH}};

  csic_sram_128x64 u_report (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (mem_req),
    .we      (mem_write),
    .addr    (mem_addr),
    .wdata   (mem_write_data),
    .rdata   (mem_rdata)
  );

  // Latch the report header
  always_ff @(posedge clk) begin
    if (!stall && (pack_start || pack_error)) begin
      part1 <= {cfg.rank[1:0] - 2'd1, pack_error ? 8'd0 : knz, pack_status, pack_error ? 10'd0 : part2_bits, 10'd0};
      tag <= cfg.tag;
      error <= pack_error;
      word_count <= 5'((part2_bits + 10'd31) >> 5);
      last_bits <= (part2_bits[4:0] == 5'd0) ? 6'd32 : {1'b0, part2_bits[4:0]};
    end
  end

  // Stream Part 1, then two FIFO words from each report memory word
  assign word_last = (word == word_count - 5'd1);
  assign write_word = !stall && ((state == PART1 && open) || state == HIGH || state == LOW);

  always_comb begin
    fifo_wdata.tag = tag;
    fifo_wdata.part = (state != PART1);
    if (state == PART1) begin
      fifo_wdata.bits = 6'd32;
      fifo_wdata.last = error;
      fifo_wdata.data = part1;
    end else begin
      fifo_wdata.bits = word_last ? last_bits : 6'd32;
      fifo_wdata.last = word_last;
      fifo_wdata.data = (state == HIGH) ? mem_rdata[63:32] : low_half;
    end
  end

  assign fifo_wen = write_word;
  assign fifo_waddr = wr_bin[4:0];

  always_ff @(posedge clk) begin
    if (!stall && state == HIGH)
      low_half <= mem_rdata[31:0];
  end

  // Restart the report from Part 1 on a fabric flush, whatever the stall
  assign streaming = state inside {FETCH, ARRIVE, HIGH, LOW, WAIT};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      word <= 5'd0;
      report_done <= 1'b0;
    end else if (fab_req_sync && streaming && !confirmed) begin
      state <= PART1;
      word <= 5'd0;
    end else if (!stall) begin
      report_done <= 1'b0;
      case (state)
        IDLE: begin
          if (pack_start)
            state <= CLOSE;
          else if (pack_error)
            state <= PART1;
        end

        CLOSE: begin
          if (!aligned_valid)
            state <= PART1;
        end

        PART1: begin
          word <= 5'd0;
          if (open && error)
            state <= WAIT;
          else if (open)
            state <= FETCH;
        end

        FETCH: begin
          state <= ARRIVE;
        end

        ARRIVE: begin
          state <= HIGH;
        end

        HIGH: begin
          word <= word + 5'd1;
          state <= word_last ? WAIT : LOW;
        end

        LOW: begin
          word <= word + 5'd1;
          state <= word_last ? WAIT : HIGH;
        end

        default: begin
          if (confirmed && !confirm_sync && !confirm_ack) begin
            report_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Clear the write pointer during every flush
  assign wr_bin_next = wr_bin + 6'd1;

  always_ff @(posedge clk) begin
    if (rst || !quiet || !open) begin
      wr_bin <= 6'd0;
      wr_gray <= 6'd0;
    end else if (write_word) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Synchronize the fabric side's pointer and levels
  csic_sync #(
    .WIDTH(6)
  ) u_rd_sync (
    .clk (clk),
    .d   (rd_gray),
    .q   (rd_sync)
  );

  csic_sync #(
    .WIDTH(3)
  ) u_level_sync (
    .clk (clk),
    .d   ({fab_req, fab_ack, confirm}),
    .q   ({fab_req_sync, fab_ack_sync, confirm_sync})
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++)
      rd_bin[bit_index] = ^(rd_sync >> bit_index);
  end

  assign occupancy = wr_bin - rd_bin;

  // Raise almost-full at 24 words, never during a flush
  // A report is at most 28 words, so a higher threshold could never be reached.
  always_ff @(posedge clk) begin
    if (rst)
      almost_full <= 1'b0;
    else
      almost_full <= open && occupancy >= 6'd24;
  end

  // Run the flush handshake regardless of the stall
  assign quiet = !core_req && !core_ack && !fab_req_sync && !fab_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_req <= 1'b1;
      core_ack <= 1'b0;
      open <= 1'b0;
    end else begin
      if (fab_ack_sync)
        core_req <= 1'b0;
      core_ack <= fab_req_sync;
      open <= quiet && (open || rd_sync == 6'd0);
    end
  end

  // Take the confirmation of the last word
  always_ff @(posedge clk) begin
    if (rst) begin
      confirm_ack <= 1'b0;
      confirmed <= 1'b0;
    end else begin
      confirm_ack <= confirm_sync;
      if (state == IDLE)
        confirmed <= 1'b0;
      else if (state == WAIT && confirm_sync)
        confirmed <= 1'b1;
    end
  end

endmodule
