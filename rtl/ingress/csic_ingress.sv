// Eigenvector stream ingress

module csic_ingress
  import csic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        test_en,
  input  logic        slot_hold,
  input  logic        almost_full,
  input  logic        ev_valid,
  input  logic [63:0] ev_data,
  input  logic        ev_last,
  output logic        ev_ready,
  output cfg_t        cfg,
  output logic        report_start,
  output logic        error_start,
  output logic [1:0]  error_status,
  input  logic        report_done,
  output logic        ev_wr_en,
  output logic [10:0] ev_wr_addr,
  output logic [63:0] ev_wr_data,
  output logic        tw_wr_en,
  output logic [5:0]  tw_wr_addr,
  output logic [27:0] tw_wr_data
);

  typedef enum logic [1:0] {
    HEADER,
    DISCARD,
    TWIDDLE,
    EIGEN
  } parse_t;

  typedef struct packed {
    logic [2:0] n1;
    logic [2:0] n2;
    logic [2:0] o2;
    logic [4:0] n1n2;
    logic [5:0] ports;
    logic [8:0] beams;
    logic [4:0] groups;
  } geometry_t;

  parse_t      state;
  parse_t      state_next;
  logic        ready_q;
  logic        push;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [64:0] head;
  logic [64:0] tail;
  logic [63:0] beat;
  logic        beat_last;
  logic [3:0]  beat_type;
  logic        busy;
  logic        in_packet;
  logic        eigen_packet;
  logic        eigen_last;
  logic        hold;
  logic        hold_next;
  logic        busy_next;
  logic [2:0]  check;
  geometry_t   geometry;
  logic        legal;
  logic        legal_q;
  logic [3:0]  m1;
  logic [3:0]  m1_q;
  logic [3:0]  beta_beams;
  logic [3:0]  beta_beams_q;
  logic [2:0]  beams_l;
  logic [3:0]  mv;
  logic [4:0]  n3_half;
  logic [4:0]  n3_quarter;
  logic [4:0]  n3_eighth;
  logic [6:0]  k0;
  logic [6:0]  last_unit;
  logic [3:0]  last_word;
  logic [6:0]  unit;
  logic [3:0]  word;
  logic        at_end;
  logic        overrun;
  logic [6:0]  twiddle;
  logic        eigen_done;
  logic        eigen_error;
  logic        reject;
  logic        cfg_valid;
  logic [4:0]  n_tw;
  logic        table_match;
  logic        table_error;
  logic        take_header;
  logic        clk_cfg;

  // Buffer two beats at the pins
  assign ev_ready = ready_q & ~rst;
  assign push = ev_valid & ev_ready;
  assign pop = (count != 2'd0) & ~busy & (check == 3'd0) & ~stall;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else
      count <= count_next;
  end

  always_ff @(posedge clk) begin
    if (pop && count == 2'd2)
      head <= tail;
    else if (push && (count == 2'd0 || (pop && count == 2'd1)))
      head <= {ev_last, ev_data};
  end

  always_ff @(posedge clk) begin
    if (push && count_next == 2'd2)
      tail <= {ev_last, ev_data};
  end

  // Track packets at the pins. Ready must fall in the cycle after an eigenvector
  // packet's last beat, before the parser behind the buffer reaches that beat.
  assign eigen_last = push & ev_last & (in_packet ? eigen_packet : ev_data[63:60] == 4'd3);
  assign hold_next = eigen_last | (hold & ~(pop & count == 2'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      eigen_packet <= 1'b0;
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
      if (push)
        in_packet <= ~ev_last;
      if (push && !in_packet)
        eigen_packet <= (ev_data[63:60] == 4'd3);
    end
  end

  // Sample the stall causes as the stall registers do, so ready is low in every stalled cycle
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= ~(slot_hold | almost_full);
    else
      ready_q <= ~(slot_hold | almost_full) & ~count_next[1] & ~busy_next & ~hold_next;
  end

  assign beat = head[63:0];
  assign beat_last = head[64];
  assign beat_type = head[63:60];

  // Parse packets
  assign at_end = (unit == last_unit) && (word == last_word);
  assign eigen_done = pop && beat_last && state == EIGEN && at_end && !overrun;
  assign eigen_error = pop && beat_last && ((state == EIGEN && !(at_end && !overrun))
                                            || (state == HEADER && beat_type == 4'd3 && cfg_valid));
  assign reject = !stall && check[2] && !legal_q;

  // Refuse a report whose twiddle table has another length than N3
  assign table_match = (n_tw == cfg.n3);
  assign table_error = eigen_done & ~table_match;

  always_comb begin
    state_next = state;
    if (pop) begin
      case (state)
        HEADER: begin
          if (beat_last)
            state_next = HEADER;
          else if (beat_type == 4'd2)
            state_next = TWIDDLE;
          else if (beat_type == 4'd3 && cfg_valid)
            state_next = EIGEN;
          else
            state_next = DISCARD;
        end
        default: begin
          if (beat_last)
            state_next = HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= HEADER;
    else
      state <= state_next;
  end

  // Hold ready low from a report's first event until its last word is confirmed
  assign busy_next = (busy & ~(report_done & ~stall)) | eigen_done | eigen_error | reject;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= busy_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_start <= 1'b0;
      error_start <= 1'b0;
      error_status <= 2'd0;
    end else if (!stall) begin
      report_start <= eigen_done & table_match;
      error_start <= eigen_error | table_error | reject;
      if (eigen_error)
        error_status <= 2'd2;
      else if (table_error)
        error_status <= 2'd3;
      else if (reject)
        error_status <= 2'd1;
    end
  end

  // Write eigenvector words
  always_ff @(posedge clk) begin
    if (rst) begin
      unit <= 7'd0;
      word <= 4'd0;
      overrun <= 1'b0;
    end else if (pop && state == HEADER) begin
      unit <= 7'd0;
      word <= 4'd0;
      overrun <= 1'b0;
    end else if (pop && state == EIGEN && !overrun) begin
      overrun <= at_end;
      if (word == last_word) begin
        word <= 4'd0;
        unit <= unit + 7'd1;
      end else begin
        word <= word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ev_wr_en <= 1'b0;
    else if (!stall)
      ev_wr_en <= pop && state == EIGEN && !overrun;
  end

  always_ff @(posedge clk) begin
    if (pop && state == EIGEN) begin
      ev_wr_addr <= {unit, word};
      ev_wr_data <= beat;
    end
  end

  // Write the first 64 twiddles
  always_ff @(posedge clk) begin
    if (rst)
      twiddle <= 7'd0;
    else if (pop && state == HEADER)
      twiddle <= 7'd0;
    else if (pop && state == TWIDDLE && !twiddle[6])
      twiddle <= twiddle + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      tw_wr_en <= 1'b0;
    else if (!stall)
      tw_wr_en <= pop && state == TWIDDLE && !twiddle[6];
  end

  always_ff @(posedge clk) begin
    if (pop && state == TWIDDLE) begin
      tw_wr_addr <= twiddle[5:0];
      tw_wr_data <= beat[27:0];
    end
  end

  // Count the beats of the last twiddle packet, up to 20
  always_ff @(posedge clk) begin
    if (rst)
      n_tw <= 5'd0;
    else if (pop && state == HEADER && beat_type == 4'd2)
      n_tw <= 5'd0;
    else if (pop && state == TWIDDLE && n_tw != 5'd20)
      n_tw <= n_tw + 5'd1;
  end

  // Check the configuration in three stages
  always_ff @(posedge clk) begin
    if (rst)
      check <= 3'd0;
    else if (!stall)
      check <= {check[1:0], take_header};
  end

  assign take_header = pop && state == HEADER && beat_type == 4'd1;

  always_comb begin
    case (cfg.geometry)
      3'd0: geometry = '{n1: 3'd2, n2: 3'd1, o2: 3'd1, n1n2: 5'd2, ports: 6'd4, beams: 9'd8, groups: 5'd4};
      3'd1: geometry = '{n1: 3'd2, n2: 3'd2, o2: 3'd4, n1n2: 5'd4, ports: 6'd8, beams: 9'd64, groups: 5'd16};
      3'd2: geometry = '{n1: 3'd4, n2: 3'd1, o2: 3'd1, n1n2: 5'd4, ports: 6'd8, beams: 9'd16, groups: 5'd4};
      3'd3: geometry = '{n1: 3'd4, n2: 3'd2, o2: 3'd4, n1n2: 5'd8, ports: 6'd16, beams: 9'd128, groups: 5'd16};
      default: geometry = '{n1: 3'd4, n2: 3'd4, o2: 3'd4, n1n2: 5'd16, ports: 6'd32, beams: 9'd256, groups: 5'd16};
    endcase
  end

  always_comb begin
    case (cfg.pc)
      4'd1: beta_beams = 4'd1;
      4'd2: beta_beams = 4'd2;
      4'd3: beta_beams = 4'd2;
      4'd4: beta_beams = 4'd4;
      4'd5: beta_beams = 4'd6;
      4'd6: beta_beams = 4'd4;
      4'd7: beta_beams = 4'd6;
      default: beta_beams = 4'd9;
    endcase
  end

  always_comb begin
    case (cfg.pc)
      4'd1, 4'd2: beams_l = 3'd2;
      4'd7, 4'd8: beams_l = 3'd6;
      default: beams_l = 3'd4;
    endcase
  end

  // Round the base counts up
  assign n3_half = (cfg.n3 + 5'd1) >> 1;
  assign n3_quarter = (cfg.n3 + 5'd3) >> 2;
  assign n3_eighth = (cfg.n3 + 5'd7) >> 3;

  always_comb begin
    m1 = (cfg.pc == 4'd6) ? n3_half[3:0] : n3_quarter[3:0];
    if (cfg.rank <= 3'd2)
      mv = m1;
    else if (cfg.pc == 4'd5 || cfg.pc == 4'd6)
      mv = n3_quarter[3:0];
    else
      mv = n3_eighth[3:0];
  end

  always_comb begin
    legal = 1'b1;
    if (cfg.geometry > 3'd4)
      legal = 1'b0;
    if (cfg.n3 < 5'd2 || cfg.n3 > 5'd19)
      legal = 1'b0;
    if (cfg.pc < 4'd1 || cfg.pc > 4'd8)
      legal = 1'b0;
    if ({2'd0, beams_l} > geometry.n1n2)
      legal = 1'b0;
    if (cfg.pc >= 4'd3 && cfg.geometry == 3'd0)
      legal = 1'b0;
    if (cfg.pc >= 4'd7 && (cfg.geometry != 3'd4 || cfg.rank > 3'd2))
      legal = 1'b0;
  end

  assign k0 = beta_beams_q * m1_q;

  // Gate the configuration from its header to its last check
  csic_clock_gate u_gate_cfg (
    .clk     (clk),
    .en      (rst | ((take_header | (|check)) & !stall)),
    .test_en (test_en),
    .gclk    (clk_cfg)
  );

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      cfg <= '0;
      cfg_valid <= 1'b0;
      legal_q <= 1'b0;
      m1_q <= 4'd0;
      beta_beams_q <= 4'd0;
      last_word <= 4'd0;
      last_unit <= 7'd0;
    end else if (!stall) begin

      // Take the header fields
      if (take_header) begin
        cfg.tag <= beat[29:24];
        cfg.pc <= beat[19:16];
        cfg.n3 <= beat[12:8];
        cfg.rank <= {1'b0, beat[5:4]} + 3'd1;
        cfg.geometry <= beat[2:0];
        cfg_valid <= 1'b0;
      end

      // Decode the geometry and parameter combination
      if (check[0]) begin
        cfg.n1 <= geometry.n1;
        cfg.n2 <= geometry.n2;
        cfg.o2 <= geometry.o2;
        cfg.n1n2 <= geometry.n1n2;
        cfg.ports <= geometry.ports;
        cfg.beams <= geometry.beams;
        cfg.groups <= geometry.groups;
        cfg.beams_l <= beams_l;
        cfg.mv <= mv;
        cfg.units <= cfg.n3 * cfg.rank;
        m1_q <= m1;
        beta_beams_q <= beta_beams;
        legal_q <= legal;
      end

      // Derive the coefficient budget
      if (check[1]) begin
        cfg.k0 <= k0;
        cfg.budget <= (cfg.rank == 3'd1) ? {1'b0, k0} : {k0, 1'b0};
        last_word <= cfg.n1n2[3:0] - 4'd1;
        last_unit <= cfg.units - 7'd1;
      end

      // Take or reject the configuration
      if (check[2])
        cfg_valid <= legal_q;
    end
  end

endmodule
