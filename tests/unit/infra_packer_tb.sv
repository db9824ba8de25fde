// Packer, egress FIFO and reset bench

`timescale 1ns/1ps

module infra_packer_tb;
  import csic_pkg::*;

  logic        clk_core;
  logic        clk_fab;
  logic        rst_core_n;
  logic        rst_fab_n;
  logic        rst_core_sync_n;
  logic        rst_fab_sync_n;
  logic        slot_hold;
  logic        stall_hub;
  logic        stall_west;
  logic        stall_south;
  logic        stall_corner;
  logic        almost_full;
  cfg_t        cfg;
  logic        fld_valid;
  logic [4:0]  fld_width;
  logic [15:0] fld_value;
  logic [7:0]  knz;
  logic [9:0]  part2_bits;
  logic        pack_start;
  logic        pack_error;
  logic [1:0]  pack_status;
  logic        report_done;
  logic        fifo_wen;
  logic [4:0]  fifo_waddr;
  fifo_word_t  fifo_wdata;
  logic        fifo_ren;
  logic [4:0]  fifo_raddr;
  fifo_word_t  fifo_rdata;
  logic [5:0]  wr_gray;
  logic [5:0]  rd_gray;
  logic        core_req;
  logic        core_ack;
  logic        confirm_ack;
  logic        fab_req;
  logic        fab_ack;
  logic        confirm;
  logic        rpt_ready;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_last;
  logic        rpt_part;
  logic [5:0]  rpt_bits;
  logic [5:0]  rpt_tag;

  csic_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_sync_n)
  );

  csic_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (1'b0),
    .rst_out_n (rst_fab_sync_n)
  );

  csic_stall u_stall (
    .clk          (clk_core),
    .slot_hold    (slot_hold),
    .almost_full  (almost_full),
    .stall_hub    (stall_hub),
    .stall_west   (stall_west),
    .stall_south  (stall_south),
    .stall_corner (stall_corner)
  );

  csic_packer u_packer (
    .clk         (clk_core),
    .rst         (~rst_core_sync_n),
    .stall       (stall_south),
    .cfg         (cfg),
    .fld_valid   (fld_valid),
    .fld_width   (fld_width),
    .fld_value   (fld_value),
    .knz         (knz),
    .part2_bits  (part2_bits),
    .pack_start  (pack_start),
    .pack_error  (pack_error),
    .pack_status (pack_status),
    .report_done (report_done),
    .almost_full (almost_full),
    .fifo_wen    (fifo_wen),
    .fifo_waddr  (fifo_waddr),
    .fifo_wdata  (fifo_wdata),
    .wr_gray     (wr_gray),
    .rd_gray     (rd_gray),
    .core_req    (core_req),
    .core_ack    (core_ack),
    .confirm_ack (confirm_ack),
    .fab_req     (fab_req),
    .fab_ack     (fab_ack),
    .confirm     (confirm)
  );

  csic_regfile_32x46 u_fifo (
    .wclk  (clk_core),
    .wen   (fifo_wen),
    .waddr (fifo_waddr),
    .wdata (fifo_wdata),
    .rclk  (clk_fab),
    .ren   (fifo_ren),
    .raddr (fifo_raddr),
    .rdata (fifo_rdata)
  );

  csic_egress u_egress (
    .clk         (clk_fab),
    .rst         (~rst_fab_sync_n),
    .rpt_ready   (rpt_ready),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .rpt_part    (rpt_part),
    .rpt_bits    (rpt_bits),
    .rpt_tag     (rpt_tag),
    .fifo_ren    (fifo_ren),
    .fifo_raddr  (fifo_raddr),
    .fifo_rdata  (fifo_rdata),
    .rd_gray     (rd_gray),
    .wr_gray     (wr_gray),
    .fab_req     (fab_req),
    .fab_ack     (fab_ack),
    .confirm     (confirm),
    .core_req    (core_req),
    .core_ack    (core_ack),
    .confirm_ack (confirm_ack)
  );

  // Clocks, asynchronous to each other
  initial begin
    clk_core = 1'b0;
    forever #0.355 clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #0.2;
    forever #0.714 clk_fab = ~clk_fab;
  end

  // Scoreboard of expected reports, oldest first
  typedef struct {
    logic [5:0] tag;
    int         first;
    int         count;
    int         sent;
    bit         abandoned;
    int         allowed;
  } report_t;

  fifo_word_t expected_words [$];
  report_t    reports [$];
  int         errors;
  int         accepted;
  int         completed;
  int         aborts;
  int         resends;
  int         done_count;
  int         words_written;
  int         ready_percent;
  int         hold_percent;
  bit         sender_abort;
  int         seed;
  logic [5:0] next_tag;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("FAIL at %0t ns: %s", $realtime, message);
  endtask

  // Check each word accepted at the port
  task automatic take_word(input fifo_word_t word);
    fifo_word_t wanted;
    accepted++;
    while (reports.size() > 0 && reports[0].abandoned && reports[0].sent == 0 && word.tag != reports[0].tag)
      void'(reports.pop_front());
    if (reports.size() == 0) begin
      fail($sformatf("unexpected word %h", word));
      return;
    end
    if (word.last && word.bits == 6'd0 && word.part && word.data == 32'd0) begin
      aborts++;
      if (!reports[0].abandoned || reports[0].sent == 0)
        fail($sformatf("abort word for tag %0d that was not abandoned mid-report", word.tag));
      void'(reports.pop_front());
      return;
    end
    if (reports[0].allowed == 0) begin
      fail($sformatf("word %h sent after the fabric side saw the core reset", word));
      void'(reports.pop_front());
      return;
    end
    if (reports[0].allowed > 0)
      reports[0].allowed--;
    wanted = expected_words[reports[0].first + reports[0].sent];
    if (word !== wanted) begin
      fail($sformatf("word %0d of tag %0d is %h, expected %h", reports[0].sent, reports[0].tag, word, wanted));
      return;
    end
    reports[0].sent++;
    if (reports[0].sent == reports[0].count) begin
      completed++;
      void'(reports.pop_front());
    end
  endtask

  // Fabric side: random ready, handshakes taken at the rising edge
  fifo_word_t shown;
  bit         shown_valid;

  always @(posedge clk_fab) begin

    // Once the core reset is seen, only the word already shown may precede the abort word
    if (u_egress.core_req_sync) begin
      foreach (reports[index])
        if (reports[index].abandoned && reports[index].allowed < 0)
          reports[index].allowed = (index == 0 && rpt_valid) ? 1 : 0;
    end

    if (rst_fab_sync_n && ($isunknown(rpt_valid) || (rpt_valid && $isunknown({rpt_tag, rpt_bits, rpt_part, rpt_last, rpt_data}))))
      fail("unknown value on the report port");

    if (rst_fab_n && rpt_valid && rpt_ready)
      take_word({rpt_tag, rpt_bits, rpt_part, rpt_last, rpt_data});
    if (shown_valid && rst_fab_n && rst_fab_sync_n && !(rpt_valid && rpt_ready) && !rpt_valid)
      fail("rpt_valid withdrawn before the word was taken");
    shown_valid = rpt_valid && !rpt_ready && rst_fab_n;
    shown = {rpt_tag, rpt_bits, rpt_part, rpt_last, rpt_data};
    #0.05;
    rpt_ready = ($urandom_range(99) < ready_percent);
    if (shown_valid && rpt_valid && {rpt_tag, rpt_bits, rpt_part, rpt_last, rpt_data} !== shown)
      fail("report word changed while it waited for ready");
  end

  // No handshake while the fabric side is in reset
  always @(negedge clk_fab) begin
    if (!rst_fab_n && rpt_valid)
      fail("rpt_valid high during fabric reset");
  end

  // Restart the current report at the port after a fabric reset, unless it was complete
  always @(negedge rst_fab_n) begin
    if (reports.size() > 0 && reports[0].sent > 0) begin
      reports[0].sent = 0;
      resends++;
    end
  end

  // Core side: slot_hold and report_done seen in unstalled cycles
  always @(posedge clk_core) begin
    #0.05;
    slot_hold = ($urandom_range(99) < hold_percent);
  end

  always @(negedge clk_core) begin
    if (report_done && !stall_south && rst_core_sync_n)
      done_count++;
    if (fifo_wen)
      words_written++;
  end

  // Almost-full stays low from the cycle after a flush begins
  logic open_before;

  always @(negedge clk_core) begin
    if (rst_core_sync_n && !open_before && almost_full)
      fail("almost-full high during a flush");
    open_before = u_packer.open;
  end

  // Wait until a full-size report lies in the FIFO and the egress registers
  task automatic wait_filled();
    int start;
    start = words_written;
    wait (words_written >= start + 28);
    repeat (8) @(posedge clk_fab);
  endtask

  // Wait for the edge at which the values driven now are taken
  task automatic take_edge();
    bit frozen;
    do begin
      frozen = stall_south;
      @(posedge clk_core);
      #0.02;
    end while (frozen && rst_core_sync_n);
  endtask

  task automatic push_word(input fifo_word_t word);
    expected_words.push_back(word);
  endtask

  // Send one report the way selection and the sequencer do
  task automatic send_report(input bit error_report, input bit full_size = 1'b0);
    logic [1023:0] stream;
    int            total;
    int            fields;
    int            width;
    int            first;
    int            count;
    logic [15:0]   value;
    logic [7:0]    kept;
    logic [1:0]    status;
    int            done_before;

    cfg.tag = next_tag;
    cfg.rank = 3'($urandom_range(1, 4));
    next_tag = next_tag + 6'd1;
    kept = 8'($urandom_range(255));
    status = 2'($urandom_range(1, 2));
    first = expected_words.size();

    // Build the fields and the words they give
    stream = '0;
    total = 0;
    fields = 0;
    if (full_size)
      fields = 54;
    else if (!error_report)
      fields = $urandom_range(1, 90);
    push_word('{tag: cfg.tag, bits: 6'd32, part: 1'b0, last: error_report,
                data: error_report ? {cfg.rank[1:0] - 2'd1, 8'd0, status, 20'd0} : 32'd0});

    // Drive the fields, frozen while stalled
    for (int field = 0; field < fields; field++) begin
      width = full_size ? 16 : $urandom_range(1, 16);
      if (total + width > 856)
        width = 856 - total;
      if (width == 0)
        break;
      value = 16'($urandom_range(65535)) & 16'((1 << width) - 1);
      for (int bit_index = 0; bit_index < width; bit_index++)
        stream[1023 - total - bit_index] = value[width - 1 - bit_index];
      total += width;
      while (field > 0 && $urandom_range(3) == 0) begin
        fld_valid = 1'b0;
        take_edge();
        if (sender_abort)
          return;
      end
      fld_valid = 1'b1;
      fld_width = 5'(width);
      fld_value = value;
      take_edge();
      if (sender_abort)
        return;
    end
    fld_valid = 1'b0;

    if (!error_report) begin
      expected_words[first].data = {cfg.rank[1:0] - 2'd1, kept, 2'd0, 10'(total), 10'd0};
      count = (total + 31) / 32;
      for (int word = 0; word < count; word++)
        push_word('{tag: cfg.tag, bits: (word == count - 1) ? 6'(total - 32 * word) : 6'd32, part: 1'b1,
                    last: (word == count - 1), data: stream[1023 - 32 * word -: 32]});
    end
    reports.push_back('{tag: cfg.tag, first: first, count: expected_words.size() - first, sent: 0, abandoned: 1'b0, allowed: -1});

    // Hand over, then wait for the confirmation
    take_edge();
    knz = kept;
    part2_bits = 10'(total);
    pack_status = error_report ? status : 2'd0;
    pack_start = !error_report;
    pack_error = error_report;
    take_edge();
    pack_start = 1'b0;
    pack_error = 1'b0;
    done_before = done_count;
    while (done_count == done_before && !sender_abort)
      @(posedge clk_core);
    #0.02;
  endtask

  task automatic idle_sender();
    fld_valid = 1'b0;
    pack_start = 1'b0;
    pack_error = 1'b0;
  endtask

  // Abandon the report in progress on a core reset
  task automatic core_reset(input int cycles);
    sender_abort = 1'b1;
    #0.13;
    rst_core_n = 1'b0;
    foreach (reports[index])
      reports[index].abandoned = 1'b1;
    idle_sender();
    repeat (cycles) @(posedge clk_core);
    #0.11;
    rst_core_n = 1'b1;
  endtask

  task automatic fab_reset(input int cycles);
    #0.07;
    rst_fab_n = 1'b0;
    repeat (cycles) @(posedge clk_fab);
    #0.09;
    rst_fab_n = 1'b1;
  endtask

  // Start sending in the first cycle after the core reset ends
  task automatic after_core_reset();
    wait (rst_core_sync_n);
    #0.02;
    sender_abort = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((reports.size() > 0 && !(reports.size() == 1 && reports[0].abandoned && reports[0].sent == 0)) && waited < limit) begin
      @(posedge clk_fab);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d reports still owed after %0d fabric cycles", reports.size(), limit));
  endtask

  task automatic report_progress(input string phase);
    $display("%s: reports %0d, words %0d, aborts %0d, resends %0d, errors %0d", phase, completed, accepted, aborts, resends, errors);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    accepted = 0;
    completed = 0;
    aborts = 0;
    resends = 0;
    done_count = 0;
    words_written = 0;
    next_tag = 6'd1;
    sender_abort = 1'b0;
    ready_percent = 100;
    hold_percent = 0;
    slot_hold = 1'b0;
    rpt_ready = 1'b0;
    cfg = '0;
    knz = '0;
    part2_bits = '0;
    pack_status = '0;
    fld_width = '0;
    fld_value = '0;
    idle_sender();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #20;
    rst_core_n = 1'b1;
    #3.1;
    rst_fab_n = 1'b1;
    wait (rst_core_sync_n);
    #0.02;

    // Plain traffic
    repeat (6)
      send_report($urandom_range(4) == 0);
    drain(2000);
    report_progress("plain traffic");

    // Random ready and slot_hold
    ready_percent = 40;
    hold_percent = 20;
    repeat (12)
      send_report($urandom_range(4) == 0);
    drain(4000);
    report_progress("random ready and slot_hold");

    // Long backpressure holds a full-size report in the FIFO
    hold_percent = 0;
    ready_percent = 0;
    fork
      send_report(1'b0, 1'b1);
      begin
        wait_filled();
        repeat (300) @(posedge clk_fab);
        ready_percent = 100;
      end
    join
    drain(2000);
    report_progress("long backpressure");

    // Fabric reset under backpressure with a nearly full FIFO
    ready_percent = 0;
    fork
      send_report(1'b0, 1'b1);
      begin
        wait_filled();
        fab_reset(4);
        ready_percent = 100;
      end
    join
    drain(2000);
    report_progress("fabric reset under backpressure");

    // Fabric reset while slot_hold stalls the core, so the flush must ignore the stall
    ready_percent = 0;
    fork
      send_report(1'b0, 1'b1);
      begin
        wait_filled();
        hold_percent = 100;
        repeat (4) @(posedge clk_core);
        fab_reset(4);
        repeat (40) @(posedge clk_fab);
        if (fab_req || core_ack || !stall_south)
          fail("flush did not finish while the core was stalled");
        hold_percent = 0;
        ready_percent = 100;
      end
    join
    drain(2000);
    report_progress("fabric reset during slot_hold");

    // Fabric reset mid-report with slot_hold, port offered at once
    ready_percent = 50;
    hold_percent = 30;
    fork
      send_report(1'b0);
      begin
        wait (accepted > 0 && reports.size() > 0 && reports[0].sent == 3);
        fab_reset(3);
      end
    join
    drain(3000);
    report_progress("fabric reset mid-report");

    // Fabric reset just after a report's last word
    ready_percent = 100;
    hold_percent = 0;
    fork
      send_report(1'b0);
      begin
        int done_before;
        done_before = completed;
        wait (completed > done_before);
        @(posedge clk_fab);
        fab_reset(2);
      end
    join
    repeat (100) @(posedge clk_fab);
    drain(2000);
    report_progress("fabric reset after the last word");

    // Core reset mid-report gives an abort word
    ready_percent = 30;
    begin
      int aborts_before;
      aborts_before = aborts;
      fork
        send_report(1'b0);
        begin
          wait (reports.size() > 0 && reports[0].sent == 2);
          core_reset(4);
        end
      join
      after_core_reset();
      send_report($urandom_range(1) == 0);
      drain(3000);
      if (aborts == aborts_before)
        fail("no abort word after a core reset mid-report");
    end
    report_progress("core reset mid-report");

    // Core reset just after a report's last word, while its confirmation crosses
    ready_percent = 100;
    fork
      send_report(1'b0);
      begin
        int done_before;
        done_before = completed;
        wait (completed > done_before);
        repeat ($urandom_range(0, 3)) @(posedge clk_fab);
        core_reset(3);
      end
    join
    after_core_reset();
    send_report(1'b0);
    drain(3000);
    report_progress("core reset after the last word");

    // Core reset while the fabric is held off, then both together
    ready_percent = 0;
    fork
      send_report(1'b0, 1'b1);
      begin
        wait_filled();
        core_reset(6);
      end
    join
    after_core_reset();
    ready_percent = 100;
    send_report(1'b0);
    drain(3000);
    fork
      send_report(1'b0);
      begin
        wait (reports.size() > 0 && reports[0].sent == 1);
        fork
          core_reset(5);
          fab_reset(3);
        join
      end
    join
    after_core_reset();
    send_report(1'b1);
    send_report(1'b0);
    drain(3000);
    report_progress("core reset, then both resets");

    // Random resets in random traffic
    ready_percent = 60;
    hold_percent = 15;
    for (int round = 0; round < 40; round++) begin
      fork
        send_report($urandom_range(5) == 0);
        begin
          repeat ($urandom_range(5, 250)) @(posedge clk_core);
          if ($urandom_range(1) == 0)
            fab_reset($urandom_range(1, 6));
          else
            core_reset($urandom_range(1, 6));
        end
      join
      if (!rst_core_sync_n || sender_abort)
        after_core_reset();
    end
    ready_percent = 100;
    hold_percent = 0;
    send_report(1'b0);
    drain(4000);
    report_progress("random resets");

    if (errors == 0)
      $display("PASS infra_packer_tb: %0d reports, %0d words, %0d aborts, %0d resends", completed, accepted, aborts, resends);
    else
      $error("FAIL infra_packer_tb: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $error("FAIL infra_packer_tb: watchdog expired");
    $finish;
  end

endmodule
