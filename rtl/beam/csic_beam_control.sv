// Beam search sequencer

module csic_beam_control
  import csic_pkg::*;
  import csic_beam_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      stall,
  input  logic                      test_en,
  input  cfg_t                      cfg,
  input  logic                      search_start,
  input  logic                      pass2_start,
  input  logic [1:0]                pass2_layer,
  output logic                      pass2_done,
  output logic                      arm_busy,
  output logic                      ctl_busy,
  output logic                      select_start,
  input  logic                      select_done,
  input  logic [3:0]                select_group,
  input  logic [23:0]               select_beam,
  output logic                      ev_rd_req,
  output logic [10:0]               ev_rd_addr,
  output logic [2:0]                bank_land,
  output beam_ctl_t                 ctl_land,
  input  logic                      west_valid,
  input  logic [2*PROJ_BITS-1:0]    west_data,
  input  logic                      south_valid,
  input  logic [2*PROJ_BITS-1:0]    south_data,
  output logic                      power_wr,
  output logic [7:0]                power_addr,
  output logic [31:0]               power_data,
  output logic                      proj_wr_en,
  output logic [1:0]                proj_wr_bank,
  output logic [6:0]                proj_wr_addr,
  output logic [63:0]               proj_wr_data
);

  // Lags from the issue of a pass's last element to the first read of its
  // results. A holding register is written 9 cycles after that issue and a
  // read reaches the arm 4 cycles after its own, so projections wait 5. A
  // squarer fills the shadow of its local lane k 14 + k cycles after that
  // issue, and lane k of the block, whose local index is at most k, is read
  // at 14 + k.
  localparam int HOLD_LAG = 5;
  localparam int DRAIN_LAG = 10;

  // Cycles from the issue of a read to its word in the return register
  localparam int RETURN_LAG = 7;

  // Cycles that the arms stay clocked after a pass
  localparam int ARM_TAIL = 12;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    STREAM,
    FLUSH,
    SELECT
  } state_t;

  typedef struct packed {
    logic       power;
    logic       proj;
    logic       final_write;
    logic [1:0] bank;
    logic [6:0] addr;
  } write_t;

  state_t              state;
  logic                pass2;
  logic [1:0]          layer;

  logic [3:0]          slot;
  logic                polarization;
  logic [6:0]          unit;
  logic [4:0]          frequency;
  logic [8:0]          block_base;
  logic                slot_valid;
  logic                pass_end;
  logic                last_unit;
  logic                last_block;
  logic [3:0]          word;
  logic                passing;
  logic [4:0]          arm_tail;

  logic                load_busy;
  logic [5:0]          load_lane;
  logic [8:0]          load_base;
  logic [8:0]          load_beam;
  logic [31:0]         chosen_all;
  logic [3:0]          chosen_index;
  logic [7:0]          chosen_beam;
  logic                load_end;

  logic [DRAIN_LAG-3:0] lag;
  logic                tap;
  logic                read_busy;
  logic [5:0]          read_lane;
  logic                read_polarization;
  logic [4:0]          read_frequency;
  logic [8:0]          drain_base;
  logic [8:0]          drain_beam;
  logic                read_end;
  logic                read_final;
  logic [3:0]          row;
  logic [6:0]          row_addr;

  beam_ctl_t           ctl_next;
  beam_ctl_t           ctl_issue;
  beam_ctl_t           ctl_read;
  write_t              write_next;
  write_t              write_issue;
  write_t              write_pipe [RETURN_LAG];
  logic [2:0]          bank_read;
  logic [2*PROJ_BITS-1:0] result_data;
  logic                write_busy;
  logic                clk_ctl;
  logic                clk_write;
  logic                clk_result;

  // Phase steps of beam j along n1 and n2, l * 16 / (O1 * N1) and
  // m * 16 / (O2 * N2) mod 16, where l and m are bit fields of j
  function automatic beam_t beam_of(input logic [2:0] geometry, input logic [7:0] j, input logic active);
    beam_t beam;
    beam.active = active;
    case (geometry)
      3'd0: begin
        beam.step_row = {j[0], j[2:1], 1'b0};
        beam.step_col = '0;
      end
      3'd1: begin
        beam.step_row = {j[1], j[5:4], 1'b0};
        beam.step_col = {j[0], j[3:2], 1'b0};
      end
      3'd2: begin
        beam.step_row = {j[1:0], j[3:2]};
        beam.step_col = '0;
      end
      3'd3: begin
        beam.step_row = {j[2:1], j[6:5]};
        beam.step_col = {j[0], j[4:3], 1'b0};
      end
      default: begin
        beam.step_row = {j[3:2], j[7:6]};
        beam.step_col = {j[1:0], j[5:4]};
      end
    endcase
    return beam;
  endfunction

  // Element stream position
  assign slot_valid = pass2 || (5'(slot) < cfg.n1n2);
  assign pass_end = pass2 ? (5'(slot) == cfg.n1n2 - 5'd1) : (slot == 4'd15);
  assign last_unit = pass2 ? (frequency == cfg.n3 - 5'd1) : (unit == cfg.units - 7'd1);
  assign last_block = block_base + 9'(LANES) >= cfg.beams;
  assign word = (polarization ? cfg.n1n2[4:1] : 4'd0) | {1'b0, slot[3:1]};

  // Beam of the lane being loaded
  assign load_beam = load_base + 9'(load_lane);
  assign chosen_all = {8'd0, select_beam};
  assign chosen_index = chosen_all[4*load_lane[2:0] +: 4];
  assign load_end = load_lane == (pass2 ? 6'(cfg.beams_l) - 6'd1 : 6'(LANES - 1));

  always_comb begin
    case (cfg.geometry)
      3'd0: chosen_beam = {5'd0, select_group[1:0], chosen_index[0]};
      3'd1: chosen_beam = {2'd0, select_group[3:0], chosen_index[1:0]};
      3'd2: chosen_beam = {4'd0, select_group[1:0], chosen_index[1:0]};
      3'd3: chosen_beam = {1'b0, select_group[3:0], chosen_index[2:0]};
      default: chosen_beam = {select_group[3:0], chosen_index[3:0]};
    endcase
  end

  // Start a read batch. The lag line, the batch counter and the issue
  // register take 3 cycles of the lag.
  assign tap = pass2 ? lag[HOLD_LAG - 3] : lag[DRAIN_LAG - 3];
  assign drain_beam = drain_base + 9'(read_lane);
  assign read_end = pass2 ? (read_lane == 6'(cfg.beams_l) - 6'd1)
                          : (read_lane == 6'(LANES - 1) || drain_beam == cfg.beams - 9'd1);
  assign read_final = pass2 ? (read_end && read_polarization && read_frequency == cfg.n3 - 5'd1)
                            : (drain_beam == cfg.beams - 9'd1);
  assign row = read_polarization ? 4'(cfg.beams_l) + 4'(read_lane) : 4'(read_lane);
  assign row_addr = 7'(row[3:1]) * 7'(cfg.n3) + 7'(read_frequency);

  // Compose the next broadcast control
  always_comb begin
    ctl_next = '0;
    if (state == STREAM) begin
      ctl_next.valid = slot_valid;
      ctl_next.half = slot[0];
      ctl_next.first = slot == 4'd0;
      ctl_next.last = 5'(slot) == cfg.n1n2 - 5'd1;
      ctl_next.row = (slot[2:0] & (cfg.n2 - 3'd1)) == 3'd0;
      ctl_next.start = slot == 4'd0 && !polarization && (pass2 ? frequency == 5'd0 : unit == 7'd0);
      ctl_next.block_first = unit == 7'd0 && !polarization;
      ctl_next.block_last = unit == cfg.units - 7'd1 && polarization;
      ctl_next.pass2 = pass2;
    end
    if (load_busy) begin
      ctl_next.load = 1'b1;
      ctl_next.load_lane = load_lane;
      ctl_next.load_beam = pass2 ? beam_of(cfg.geometry, chosen_beam, 1'b1)
                                 : beam_of(cfg.geometry, load_beam[7:0], load_beam < cfg.beams);
    end
    if (read_busy) begin
      ctl_next.read = 1'b1;
      ctl_next.read_shadow = !pass2;
      ctl_next.read_lane = read_lane;
    end
  end

  always_comb begin
    write_next = '0;
    if (read_busy) begin
      write_next.power = !pass2;
      write_next.proj = pass2;
      write_next.final_write = read_final;
      write_next.bank = {layer[0], row[0]};
      write_next.addr = row_addr;
    end
  end

  // Pass sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pass2 <= 1'b0;
      layer <= '0;
      slot <= '0;
      polarization <= 1'b0;
      unit <= '0;
      frequency <= '0;
      block_base <= '0;
      select_start <= 1'b0;
      pass2_done <= 1'b0;
    end else if (!stall) begin
      select_start <= 1'b0;
      pass2_done <= 1'b0;
      case (state)
        IDLE: begin
          if (search_start) begin
            pass2 <= 1'b0;
            block_base <= '0;
            state <= LOAD;
          end else if (pass2_start) begin
            pass2 <= 1'b1;
            layer <= pass2_layer;
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_end) begin
            slot <= '0;
            polarization <= 1'b0;
            unit <= pass2 ? 7'(layer) : 7'd0;
            frequency <= '0;
            state <= STREAM;
          end
        end
        STREAM: begin
          slot <= pass_end ? 4'd0 : slot + 4'd1;
          if (pass_end) begin
            polarization <= !polarization;
          end
          if (pass_end && polarization) begin
            if (pass2) begin
              frequency <= frequency + 5'd1;
              unit <= unit + 7'(cfg.rank);
            end else if (last_unit) begin
              unit <= '0;
              block_base <= block_base + 9'(LANES);
            end else begin
              unit <= unit + 7'd1;
            end
            if (last_unit && (pass2 || last_block)) begin
              state <= FLUSH;
            end
          end
        end
        FLUSH: begin
          if (write_pipe[RETURN_LAG - 1].final_write) begin
            if (pass2) begin
              pass2_done <= 1'b1;
              state <= IDLE;
            end else begin
              select_start <= 1'b1;
              state <= SELECT;
            end
          end
        end
        default: begin
          if (select_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Open the arms' tree gates from a pass's load to ARM_TAIL cycles past its flush
  // A squarer steps through all of its lanes after a block's last element, also
  // those whose beams are past the last, so it can still write powers after the
  // last shadow has returned.
  assign passing = state == LOAD || state == STREAM || state == FLUSH;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_tail <= '0;
      arm_busy <= 1'b0;
    end else if (!stall) begin
      if (passing)
        arm_tail <= 5'(ARM_TAIL);
      else if (arm_tail != '0)
        arm_tail <= arm_tail - 5'd1;
      arm_busy <= passing || arm_tail != '0;
    end
  end

  // Load each lane's beam, for pass 1 one block ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy <= 1'b0;
      load_lane <= '0;
      load_base <= '0;
    end else if (!stall) begin
      if (state == IDLE && (search_start || pass2_start)) begin
        load_busy <= 1'b1;
        load_lane <= '0;
        load_base <= '0;
      end else if (state == STREAM && !pass2 && ctl_next.start && !last_block) begin
        load_busy <= 1'b1;
        load_lane <= '0;
        load_base <= block_base + 9'(LANES);
      end else if (load_busy) begin
        load_lane <= load_lane + 6'd1;
        if (load_end) begin
          load_busy <= 1'b0;
        end
      end
    end
  end

  // Read the shadows of each block, or the projections of each pass
  always_ff @(posedge clk) begin
    if (rst) begin
      lag <= '0;
      read_busy <= 1'b0;
      read_lane <= '0;
      read_polarization <= 1'b0;
      read_frequency <= '0;
      drain_base <= '0;
    end else if (!stall) begin
      lag <= {lag[DRAIN_LAG-4:0], ctl_issue.valid && ctl_issue.last && (ctl_issue.pass2 || ctl_issue.block_last)};
      if (state == IDLE) begin
        read_polarization <= 1'b0;
        read_frequency <= '0;
        drain_base <= '0;
      end else if (read_busy && read_end) begin
        read_polarization <= !read_polarization;
        read_frequency <= read_frequency + 5'(read_polarization);
        drain_base <= drain_base + 9'(LANES);
      end
      if (tap) begin
        read_busy <= 1'b1;
        read_lane <= '0;
      end else if (read_busy) begin
        read_lane <= read_lane + 6'd1;
        if (read_end) begin
          read_busy <= 1'b0;
        end
      end
    end
  end

  // Gate the broadcast control from a pass's load to ARM_TAIL cycles past its flush
  // The control words are zero outside that span, so the root's copy is gated alike.
  assign ctl_busy = passing || arm_tail != '0;

  csic_clock_gate u_gate_ctl (
    .clk     (clk),
    .en      (rst | (ctl_busy & !stall)),
    .test_en (test_en),
    .gclk    (clk_ctl)
  );

  always @(posedge clk)
    ctl_quiet: assert ($isunknown(rst) || rst || stall || ctl_busy || (ctl_issue == ctl_next && ctl_read == ctl_issue && ctl_land == ctl_read));

  // Issue registers and the bank read
  always_ff @(posedge clk_ctl) begin
    if (rst) begin
      ctl_issue <= '0;
      ctl_read <= '0;
      ctl_land <= '0;
    end else if (!stall && ctl_busy) begin
      ctl_issue <= ctl_next;
      ctl_read <= ctl_issue;
      ctl_land <= ctl_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_rd_req <= 1'b0;
      ev_rd_addr <= '0;
      bank_read <= '0;
      bank_land <= '0;
    end else if (!stall) begin
      ev_rd_req <= state == STREAM && slot_valid && !slot[0];
      ev_rd_addr <= {unit, word};
      bank_read <= ev_rd_addr[10:8];
      bank_land <= bank_read;
    end
  end

  // Gate the write line while a read batch or its writes are under way
  // Every write that a batch issues has power or proj set, so these bits mark every
  // stage that is not zero.
  always_comb begin
    write_busy = read_busy || write_issue.power || write_issue.proj;
    for (int i = 0; i < RETURN_LAG; i++) begin
      write_busy = write_busy || write_pipe[i].power || write_pipe[i].proj;
    end
  end

  csic_clock_gate u_gate_write (
    .clk     (clk),
    .en      (rst | (write_busy & !stall)),
    .test_en (test_en),
    .gclk    (clk_write)
  );

  always @(posedge clk)
    for (int i = 0; i < RETURN_LAG; i++)
      write_quiet: assert ($isunknown(rst) || rst || stall || write_busy || (write_next == '0 && write_issue == '0 && write_pipe[i] == '0));

  always_ff @(posedge clk_write) begin
    if (rst) begin
      write_issue <= '0;
      write_pipe <= '{default: '0};
    end else if (!stall && write_busy) begin
      write_issue <= write_next;
      write_pipe[0] <= write_issue;
      for (int i = 1; i < RETURN_LAG; i++) begin
        write_pipe[i] <= write_pipe[i - 1];
      end
    end
  end

  // Return from the arms
  csic_clock_gate u_gate_result (
    .clk     (clk),
    .en      (rst | ((west_valid | south_valid) & !stall)),
    .test_en (test_en),
    .gclk    (clk_result)
  );

  always_ff @(posedge clk_result) begin
    if (rst)
      result_data <= '0;
    else if (!stall && (west_valid || south_valid))
      result_data <= west_valid ? west_data : south_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_addr <= '0;
    end else if (!stall) begin
      if (state == IDLE && search_start) begin
        power_addr <= '0;
      end else if (power_wr) begin
        power_addr <= power_addr + 8'd1;
      end
    end
  end

  assign power_wr = write_pipe[RETURN_LAG - 1].power;
  assign power_data = result_data[31:0];
  assign proj_wr_en = write_pipe[RETURN_LAG - 1].proj;
  assign proj_wr_bank = write_pipe[RETURN_LAG - 1].bank;
  assign proj_wr_addr = write_pipe[RETURN_LAG - 1].addr;
  assign proj_wr_data = {{(32 - PROJ_BITS){result_data[2*PROJ_BITS-1]}}, result_data[2*PROJ_BITS-1:PROJ_BITS],
                         {(32 - PROJ_BITS){result_data[PROJ_BITS-1]}}, result_data[PROJ_BITS-1:0]};

endmodule
