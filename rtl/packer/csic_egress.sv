// Report egress, fabric side

module csic_egress
  import csic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  output logic        rpt_last,
  output logic        rpt_part,
  output logic [5:0]  rpt_bits,
  output logic [5:0]  rpt_tag,
  output logic        fifo_ren,
  output logic [4:0]  fifo_raddr,
  input  fifo_word_t  fifo_rdata,
  output logic [5:0]  rd_gray,
  input  logic [5:0]  wr_gray,
  output logic        fab_req,
  output logic        fab_ack,
  output logic        confirm,
  input  logic        core_req,
  input  logic        core_ack,
  input  logic        confirm_ack
);

  fifo_word_t out_word;
  fifo_word_t hold_word;
  fifo_word_t abort_word;
  logic       out_valid;
  logic       hold_valid;
  logic       in_flight;
  logic       arriving;
  logic       accept;
  logic       out_free;
  logic [1:0] pending;
  logic       open;
  logic       empty;
  logic       open_report;
  logic       stale;
  logic [5:0] rd_bin;
  logic [5:0] rd_bin_next;
  logic [5:0] wr_sync;
  logic [5:0] wr_copy;
  logic       core_req_sync;
  logic       core_ack_sync;
  logic       confirm_ack_sync;

  // Synchronize the core side's pointer and levels
  csic_sync #(
    .WIDTH(6)
  ) u_wr_sync (
    .clk (clk),
    .d   (wr_gray),
    .q   (wr_sync)
  );

  csic_sync #(
    .WIDTH(3)
  ) u_level_sync (
    .clk (clk),
    .d   ({core_req, core_ack, confirm_ack}),
    .q   ({core_req_sync, core_ack_sync, confirm_ack_sync})
  );

  // Delay the write pointer once more. A core reset level then always arrives
  // no later than the cleared pointer.
  always_ff @(posedge clk) begin
    wr_copy <= wr_sync;
  end

  // Drive the port
  assign rpt_valid = out_valid & ~rst;
  assign rpt_data = out_word.data;
  assign rpt_last = out_word.last;
  assign rpt_part = out_word.part;
  assign rpt_bits = out_word.bits;
  assign rpt_tag = out_word.tag;

  assign accept = rpt_valid & rpt_ready;
  assign out_free = ~out_valid | accept;

  // Read while two words fit in the egress and hold registers
  assign open = ~fab_req & ~fab_ack & ~core_req_sync & ~core_ack_sync;
  assign empty = (wr_copy == rd_gray);
  assign pending = {1'b0, out_valid & ~accept} + {1'b0, hold_valid} + {1'b0, in_flight};
  assign fifo_ren = open & ~empty & (pending <= 2'd1);
  assign fifo_raddr = rd_bin[4:0];
  assign rd_bin_next = rd_bin + 6'd1;

  always_ff @(posedge clk) begin
    if (rst || core_req_sync) begin
      rd_bin <= 6'd0;
      rd_gray <= 6'd0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= fifo_ren;
      if (fifo_ren) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  assign arriving = in_flight;

  // Check that no FIFO word is taken without a read in the cycle before
  // The gated read clock holds the last word where the model would give X.
  always @(posedge clk)
    fifo_data_taken: assert ($isunknown(rst) || rst || !arriving || $past(fifo_ren));

  always_comb begin
    abort_word = '0;
    abort_word.tag = out_word.tag;
    abort_word.part = 1'b1;
    abort_word.last = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      open_report <= 1'b0;
    end else if (out_free) begin
      if (core_req_sync) begin
        out_valid <= open_report;
        open_report <= 1'b0;
        if (open_report)
          out_word <= abort_word;
      end else if (hold_valid) begin
        out_valid <= 1'b1;
        open_report <= ~hold_word.last;
        out_word <= hold_word;
      end else if (arriving) begin
        out_valid <= 1'b1;
        open_report <= ~fifo_rdata.last;
        out_word <= fifo_rdata;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  // Drop words not yet shown after a core reset
  always_ff @(posedge clk) begin
    if (rst || core_req_sync)
      hold_valid <= 1'b0;
    else if (out_free)
      hold_valid <= hold_valid & arriving;
    else if (arriving)
      hold_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (arriving && (hold_valid || !out_free))
      hold_word <= fifo_rdata;
  end

  // Answer the flush handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_req <= 1'b1;
      fab_ack <= 1'b0;
    end else begin
      if (core_ack_sync && wr_copy == 6'd0)
        fab_req <= 1'b0;
      fab_ack <= core_req_sync & (fab_ack | (wr_copy == 6'd0 && !open_report && !confirm));
    end
  end

  // Mark a word held on the port across a core reset
  // Such a word belongs to the abandoned report, so its acceptance must not confirm the
  // report that the core packs after the flush.
  always_ff @(posedge clk) begin
    if (rst)
      stale <= 1'b0;
    else if (out_free)
      stale <= core_req_sync;
    else if (core_req_sync)
      stale <= 1'b1;
  end

  // Confirm the last word of a report until the core answers
  always_ff @(posedge clk) begin
    if (rst || core_req_sync)
      confirm <= 1'b0;
    else if (accept && out_word.last && out_word.bits != 6'd0 && !stale)
      confirm <= 1'b1;
    else if (confirm_ack_sync)
      confirm <= 1'b0;
  end

endmodule
