// Coefficient selection and quantization

module csic_select (
  input  logic           clk,
  input  logic           rst,
  input  logic           stall,
  input  logic           test_en,
  input  csic_pkg::cfg_t cfg,
  input  logic           sel_start,
  output logic           sel_done,
  input  logic [1:0]     gsel_q1,
  input  logic [1:0]     gsel_q2,
  input  logic [23:0]    gsel_beam,
  input  logic [199:0]   basis,
  output logic           coef_rd_req,
  output logic [1:0]     coef_rd_layer,
  output logic [7:0]     coef_rd_addr,
  input  logic [63:0]    coef_rd_data,
  output logic           fld_valid,
  output logic [4:0]     fld_width,
  output logic [15:0]    fld_value,
  output logic [7:0]     knz,
  output logic [9:0]     part2_bits
);

  localparam int SLOTS = 40;
  localparam int FLAGS = 160;
  localparam int DEPTH = 8;

  typedef enum logic [2:0] {
    SURVEY,
    LOAD,
    COUNT,
    DRAIN,
    STAR,
    OTHER,
    EMIT
  } kind_t;

  typedef struct packed {
    logic       valid;
    logic       read;
    kind_t      kind;
    logic [1:0] layer;
    logic [6:0] index;
    logic [7:0] addr;
    logic       polarization;
    logic       polarization_start;
    logic       layer_end;
    logic       block;
    logic       block_start;
  } item_t;

  typedef enum logic [3:0] {
    ISSUE_IDLE,
    ISSUE_SURVEY,
    ISSUE_SETTLE_SURVEY,
    ISSUE_MARK,
    ISSUE_PLAN,
    ISSUE_NEXT,
    ISSUE_LOAD,
    ISSUE_COUNT,
    ISSUE_DRAIN,
    ISSUE_SETTLE_RANK,
    ISSUE_SETTLE_MERGE,
    ISSUE_STAR,
    ISSUE_OTHER,
    ISSUE_HOLD,
    ISSUE_EMIT
  } issue_t;

  typedef enum logic [3:0] {
    FIELD_IDLE,
    FIELD_Q1,
    FIELD_Q2,
    FIELD_BEAM,
    FIELD_BASIS,
    FIELD_STAR,
    FIELD_BITMAP,
    FIELD_KREF,
    FIELD_COEF
  } field_t;

  logic gclk;
  logic active;
  logic start;

  // Report sizes
  logic [2:0] rank;
  logic [2:0] beams;
  logic [3:0] mv;
  logic [4:0] n3;
  logic [6:0] k0;
  logic [3:0] rows;
  logic [6:0] count;
  logic       two_blocks;
  logic       wide;
  logic [6:0] limit;
  logic [7:0] cap;
  logic [3:0] resume_row;
  logic [3:0] resume_col;

  // Issue side
  issue_t     issue_state;
  logic [1:0] walk_layer;
  logic [3:0] walk_row;
  logic [3:0] walk_col;
  logic [6:0] walk_index;
  logic       col_last;
  logic       row_last;
  logic       layer_last;
  logic       block_last;
  logic       walk_polarization;
  logic [7:0] walk_addr;
  logic [7:0] walk_global;
  logic [2:0] pass_layer;
  logic       pass_block;
  logic       merging;
  logic       merge_needed;
  logic [1:0] mark_layer;
  logic [1:0] emit_layer;
  logic       gap;
  logic       scan_done;
  logic       emit_kept;
  item_t      issue;
  item_t      walk_item;

  // Pipeline
  item_t              pipe [1:DEPTH-1];
  item_t              bus;
  logic               pipe_busy;
  logic [31:0]        power;
  logic [3:0]         phase;
  logic [7:0]         lookup_global;
  logic               lookup_star;
  logic [31:0]        bus_power;
  logic               bus_flag;
  logic               bus_star;
  logic [7:0]         bus_global;

  // Survey results
  logic [31:0] best_power [2];
  logic [6:0]  best_index [2];
  logic [7:0]  best_addr [2];
  logic        best_beaten;
  logic [6:0]  nonzero;
  logic        finish;
  logic [1:0]  finish_layer;
  logic        upper_wins;
  logic [6:0]  star_index [4];
  logic [7:0]  star_addr [4];
  logic [3:0]  star_polarization;
  logic [6:0]  other_index [4];
  logic [7:0]  other_addr [4];
  logic [3:0]  need;
  logic [7:0]  kept_sum;
  logic        stars_ready;
  logic        selected;

  // Survivor and kept flags
  logic [FLAGS-1:0] flags;
  logic [7:0]       read_global;
  logic             flag_read;
  logic [1:0]       drain_chunk;
  logic [SLOTS-1:0] rank_kept;
  logic [5:0]       load_slot;

  // Quantization
  logic        amplitude_ready;
  logic [3:0]  kref;
  logic [2:0]  amplitude;
  logic        scan_go;
  logic [3:0]  star_phase;
  logic        phase_pending;
  logic [3:0]  phase_value;
  logic [3:0]  emit_pending;

  // Fields
  field_t      field_state;
  logic [1:0]  field_layer;
  logic [3:0]  field_item;
  logic        fixed_valid;
  logic [4:0]  fixed_width;
  logic [15:0] fixed_value;
  logic [7:0]  bitmap_start;
  logic [4:0]  bitmap_byte;
  logic [6:0]  bitmap_left;
  logic [4:0]  bitmap_width;
  logic [FLAGS+15:0] padded_flags;
  logic [15:0] bitmap_window;
  logic [15:0] bitmap_order;
  logic        layer_finished;
  logic [9:0]  bits;

  // Base of a layer's flags, 80 apart for ranks 1-2 and 40 apart above
  function automatic logic [7:0] layer_base(input logic [1:0] layer, input logic wide_layers);
    layer_base = wide_layers ? 8'(layer) * 8'd80 : 8'(layer) * 8'd40;
  endfunction

  function automatic logic [4:0] basis_of(input logic [199:0] list, input logic [1:0] layer, input logic [3:0] k);
    basis_of = list[5 * (10 * int'(layer) + int'(k)) +: 5];
  endfunction

  // Clock the unit only while a report is in selection
  assign active = sel_start | start | sel_done | (issue_state != ISSUE_IDLE) | (field_state != FIELD_IDLE) | pipe_busy;

  csic_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | (active & ~stall)),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Register the start, which comes from another region and fans out widely
  always_ff @(posedge gclk) begin
    if (rst)
      start <= 1'b0;
    else if (!stall)
      start <= sel_start;
  end

  // Capture the report sizes
  always_ff @(posedge gclk) begin
    if (!stall && start) begin
      rank <= cfg.rank;
      beams <= cfg.beams_l;
      mv <= cfg.mv;
      n3 <= cfg.n3;
      k0 <= cfg.k0;
      rows <= {cfg.beams_l, 1'b0};
      count <= 7'({cfg.beams_l, 1'b0} * cfg.mv);
      two_blocks <= (7'({cfg.beams_l, 1'b0} * cfg.mv) > 7'(SLOTS));
      wide <= (cfg.rank <= 3'd2);
      limit <= (cfg.budget > {5'd0, cfg.rank}) ? 7'(cfg.budget - {5'd0, cfg.rank}) : 7'd0;
      cap <= (cfg.budget > {5'd0, cfg.rank}) ? cfg.budget : {5'd0, cfg.rank};
    end
  end

  // Row and column of candidate 40, where the second block of a layer starts
  always_ff @(posedge gclk) begin
    if (!stall && start) begin
      case (cfg.mv)
        4'd4: {resume_row, resume_col} <= {4'd10, 4'd0};
        4'd5: {resume_row, resume_col} <= {4'd8, 4'd0};
        4'd6: {resume_row, resume_col} <= {4'd6, 4'd4};
        4'd7: {resume_row, resume_col} <= {4'd5, 4'd5};
        4'd8: {resume_row, resume_col} <= {4'd5, 4'd0};
        4'd9: {resume_row, resume_col} <= {4'd4, 4'd4};
        default: {resume_row, resume_col} <= {4'd4, 4'd0};
      endcase
    end
  end

  // Walk candidates c = r Mv + k in order, layer by layer
  assign col_last = (walk_col == mv - 4'd1);
  assign row_last = (walk_row == rows - 4'd1);
  assign layer_last = col_last && row_last;
  assign block_last = layer_last || (walk_index == (pass_block ? 7'd79 : 7'd39));
  assign walk_polarization = (walk_row >= {1'b0, beams});
  assign walk_addr = 8'(walk_row * n3) + {3'd0, basis_of(basis, walk_layer, walk_col)};
  assign walk_global = layer_base(walk_layer, wide) + {1'b0, walk_index};

  // Check the basis index of the walk while candidates are issued
  // Mv is at most 10, so a column stays below 10 and the entry inside the 40 stored.
  always @(posedge gclk)
    walk_basis_index: assert ($isunknown(rst) || rst || stall || issue_state == ISSUE_IDLE || walk_col < 4'd10);

  always_comb begin
    walk_item = '0;
    walk_item.valid = 1'b1;
    walk_item.read = 1'b1;
    walk_item.layer = walk_layer;
    walk_item.index = walk_index;
    walk_item.addr = walk_addr;
    walk_item.polarization = walk_polarization;
    walk_item.polarization_start = (walk_col == 4'd0) && (walk_row == 4'd0 || walk_row == {1'b0, beams});
    walk_item.layer_end = layer_last;
    walk_item.block = pass_block;
    walk_item.block_start = ({1'b0, walk_layer} == pass_layer) && (walk_index == (pass_block ? 7'd40 : 7'd0));
  end

  // Send a scanned candidate when it is kept and not the strongest
  assign emit_kept = flag_read && (walk_index != star_index[emit_layer]);

  // Issue the candidate streams
  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_state <= ISSUE_IDLE;
      issue <= '0;
      gap <= 1'b0;
      scan_done <= 1'b0;
      stars_ready <= 1'b0;
      selected <= 1'b0;
      merging <= 1'b0;
    end else if (!stall) begin
      issue <= '0;
      gap <= 1'b0;
      if (scan_go)
        scan_done <= 1'b0;
      case (issue_state)
        ISSUE_IDLE: begin
          if (start) begin
            walk_layer <= 2'd0;
            walk_row <= 4'd0;
            walk_col <= 4'd0;
            walk_index <= 7'd0;
            stars_ready <= 1'b0;
            selected <= 1'b0;
            merging <= 1'b0;
            issue_state <= ISSUE_SURVEY;
          end
        end

        // Survey every candidate for its power, the strongest of each polarization and nonzeros
        ISSUE_SURVEY: begin
          issue <= walk_item;
          issue.kind <= SURVEY;
          if (layer_last && {1'b0, walk_layer} == rank - 3'd1)
            issue_state <= ISSUE_SETTLE_SURVEY;
          walk_col <= col_last ? 4'd0 : walk_col + 4'd1;
          walk_row <= col_last ? (row_last ? 4'd0 : walk_row + 4'd1) : walk_row;
          walk_layer <= layer_last ? walk_layer + 2'd1 : walk_layer;
          walk_index <= layer_last ? 7'd0 : walk_index + 7'd1;
        end

        ISSUE_SETTLE_SURVEY: begin
          if (!pipe_busy) begin
            mark_layer <= 2'd0;
            issue_state <= ISSUE_MARK;
          end
        end

        // Flag each layer's strongest coefficient, which survives even at zero power
        ISSUE_MARK: begin
          mark_layer <= mark_layer + 2'd1;
          if ({1'b0, mark_layer} == rank - 3'd1)
            issue_state <= ISSUE_PLAN;
        end

        ISSUE_PLAN: begin
          stars_ready <= 1'b1;
          merge_needed <= (kept_sum > cap);
          knz <= (kept_sum > cap) ? cap : kept_sum;
          pass_layer <= 3'd0;
          issue_state <= ISSUE_NEXT;
        end

        // Rank the layers that have more nonzeros than K0, then merge if over budget
        ISSUE_NEXT: begin
          if (pass_layer == rank) begin
            if (!merging && merge_needed)
              issue_state <= ISSUE_SETTLE_RANK;
            else
              issue_state <= ISSUE_SETTLE_MERGE;
          end else if (merging || need[pass_layer[1:0]]) begin
            pass_block <= 1'b0;
            walk_layer <= pass_layer[1:0];
            walk_row <= 4'd0;
            walk_col <= 4'd0;
            walk_index <= 7'd0;
            issue_state <= ISSUE_LOAD;
          end else begin
            pass_layer <= pass_layer + 3'd1;
          end
        end

        ISSUE_LOAD: begin
          issue <= walk_item;
          issue.kind <= LOAD;
          walk_col <= col_last ? 4'd0 : walk_col + 4'd1;
          walk_row <= col_last ? (row_last ? 4'd0 : walk_row + 4'd1) : walk_row;
          walk_index <= walk_index + 7'd1;
          if (block_last) begin
            walk_layer <= merging ? 2'd0 : pass_layer[1:0];
            walk_row <= 4'd0;
            walk_col <= 4'd0;
            walk_index <= 7'd0;
            issue_state <= ISSUE_COUNT;
          end
        end

        ISSUE_COUNT: begin
          issue <= walk_item;
          issue.kind <= COUNT;
          walk_col <= col_last ? 4'd0 : walk_col + 4'd1;
          walk_row <= col_last ? (row_last ? 4'd0 : walk_row + 4'd1) : walk_row;
          walk_layer <= layer_last ? walk_layer + 2'd1 : walk_layer;
          walk_index <= layer_last ? 7'd0 : walk_index + 7'd1;
          if (layer_last && (!merging || {1'b0, walk_layer} == rank - 3'd1))
            issue_state <= ISSUE_DRAIN;
        end

        ISSUE_DRAIN: begin
          issue.valid <= 1'b1;
          issue.kind <= DRAIN;
          issue.layer <= pass_layer[1:0];
          issue.block <= pass_block;
          if (two_blocks && !pass_block) begin
            pass_block <= 1'b1;
            walk_layer <= pass_layer[1:0];
            walk_row <= resume_row;
            walk_col <= resume_col;
            walk_index <= 7'(SLOTS);
            issue_state <= ISSUE_LOAD;
          end else begin
            pass_layer <= pass_layer + 3'd1;
            issue_state <= ISSUE_NEXT;
          end
        end

        // Let the last drain land before the merge reads the same flags
        ISSUE_SETTLE_RANK: begin
          if (!pipe_busy) begin
            merging <= 1'b1;
            pass_layer <= 3'd0;
            issue_state <= ISSUE_NEXT;
          end
        end

        ISSUE_SETTLE_MERGE: begin
          if (!pipe_busy) begin
            selected <= 1'b1;
            emit_layer <= 2'd0;
            issue_state <= ISSUE_STAR;
          end
        end

        // Fetch the strongest coefficient and the other polarization's strongest
        ISSUE_STAR: begin
          if (!gap) begin
            issue.valid <= 1'b1;
            issue.read <= 1'b1;
            issue.kind <= STAR;
            issue.layer <= emit_layer;
            issue.index <= star_index[emit_layer];
            issue.addr <= star_addr[emit_layer];
            issue_state <= ISSUE_OTHER;
          end
        end

        ISSUE_OTHER: begin
          issue.valid <= 1'b1;
          issue.read <= 1'b1;
          issue.kind <= OTHER;
          issue.layer <= emit_layer;
          issue.index <= other_index[emit_layer];
          issue.addr <= other_addr[emit_layer];
          issue_state <= ISSUE_HOLD;
        end

        ISSUE_HOLD: begin
          if (scan_go) begin
            walk_layer <= emit_layer;
            walk_row <= 4'd0;
            walk_col <= 4'd0;
            walk_index <= 7'd0;
            issue_state <= ISSUE_EMIT;
          end
        end

        // Send kept coefficients at most every other cycle and skip the rest
        ISSUE_EMIT: begin
          if (!(emit_kept && gap)) begin
            if (emit_kept) begin
              issue <= walk_item;
              issue.kind <= EMIT;
              gap <= 1'b1;
            end
            walk_col <= col_last ? 4'd0 : walk_col + 4'd1;
            walk_row <= col_last ? (row_last ? 4'd0 : walk_row + 4'd1) : walk_row;
            walk_index <= walk_index + 7'd1;
            if (layer_last) begin
              scan_done <= 1'b1;
              emit_layer <= emit_layer + 2'd1;
              if ({1'b0, emit_layer} == rank - 3'd1)
                issue_state <= ISSUE_IDLE;
              else
                issue_state <= ISSUE_STAR;
            end
          end
        end

        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  assign coef_rd_req = issue.read;
  assign coef_rd_layer = issue.layer;
  assign coef_rd_addr = issue.addr;

  // Follow each request to its data, two cycles on, and through the power stages
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int s = 1; s < DEPTH; s++)
        pipe[s] <= '0;
    end else if (!stall) begin
      pipe[1] <= issue;
      for (int s = 2; s < DEPTH; s++)
        pipe[s] <= pipe[s-1];
    end
  end

  csic_select_power u_power (
    .clk     (gclk),
    .rst     (rst),
    .stall   (stall),
    .capture (pipe[2].read),
    .data    (coef_rd_data),
    .power   (power)
  );

  csic_select_phase u_phase (
    .clk     (gclk),
    .rst     (rst),
    .stall   (stall),
    .capture (pipe[2].read && (pipe[2].kind == STAR || pipe[2].kind == EMIT)),
    .data    (coef_rd_data),
    .phase   (phase)
  );

  assign pipe_busy = issue.valid | pipe[1].valid | pipe[2].valid | pipe[3].valid | pipe[4].valid
                   | pipe[5].valid | pipe[6].valid | pipe[7].valid | bus.valid | finish;

  // Look up the candidate's flag and whether it is its layer's strongest
  assign lookup_global = layer_base(pipe[7].layer, wide) + {1'b0, pipe[7].index};
  assign lookup_star = (pipe[7].index == star_index[pipe[7].layer]);
  assign read_global = (issue_state == ISSUE_EMIT) ? walk_global : lookup_global;
  assign flag_read = flags[read_global];

  // Check the flag index in every cycle that takes the flag
  // The emit scan takes it in ISSUE_EMIT, and bus_flag whenever pipe[7] is valid.
  // Reset cycles are left out because the state is unknown until the first reset edge.
  always @(posedge gclk)
    flag_index: assert ($isunknown(rst) || rst || stall || (issue_state != ISSUE_EMIT && !pipe[7].valid) || read_global < FLAGS);

  always_ff @(posedge gclk) begin
    if (rst)
      bus <= '0;
    else if (!stall)
      bus <= pipe[7];
  end

  always_ff @(posedge gclk) begin
    if (!stall && pipe[7].valid) begin
      bus_power <= power;
      bus_flag <= flag_read;
      bus_star <= lookup_star;
      bus_global <= lookup_global;
    end
  end

  // Track the strongest candidate of each polarization, ties to the lower c
  assign best_beaten = (bus_power > best_power[bus.polarization]);

  always_ff @(posedge gclk) begin
    if (!stall && bus.valid && bus.kind == SURVEY) begin
      if (bus.polarization_start || best_beaten) begin
        best_power[bus.polarization] <= bus_power;
        best_index[bus.polarization] <= bus.index;
        best_addr[bus.polarization] <= bus.addr;
      end
      nonzero <= ((bus.index == 7'd0) ? 7'd0 : nonzero) + 7'(bus_power != 32'd0);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      finish <= 1'b0;
    else if (!stall)
      finish <= bus.valid && bus.kind == SURVEY && bus.layer_end;
  end

  always_ff @(posedge gclk) begin
    if (!stall && bus.valid && bus.kind == SURVEY && bus.layer_end)
      finish_layer <= bus.layer;
  end

  // Close a layer with its strongest coefficient, the other polarization's best and its count
  assign upper_wins = (best_power[1] > best_power[0]);

  always_ff @(posedge gclk) begin
    if (!stall && finish) begin
      star_index[finish_layer] <= upper_wins ? best_index[1] : best_index[0];
      star_addr[finish_layer] <= upper_wins ? best_addr[1] : best_addr[0];
      star_polarization[finish_layer] <= upper_wins;
      other_index[finish_layer] <= upper_wins ? best_index[0] : best_index[1];
      other_addr[finish_layer] <= upper_wins ? best_addr[0] : best_addr[1];
      need[finish_layer] <= (nonzero > k0);
    end
  end

  always_ff @(posedge gclk) begin
    if (!stall && start)
      kept_sum <= 8'd0;
    else if (!stall && finish && nonzero == 7'd0)
      kept_sum <= kept_sum + 8'd1;
    else if (!stall && finish)
      kept_sum <= kept_sum + 8'((nonzero > k0) ? k0 : nonzero);
  end

  // Rank candidates against the loaded block
  assign load_slot = bus.block ? 6'(bus.index - 7'(SLOTS)) : bus.index[5:0];

  csic_select_rank #(
    .SLOTS (SLOTS)
  ) u_rank (
    .clk       (clk),
    .rst       (rst),
    .stall     (stall),
    .test_en   (test_en),
    .merging   (merging),
    .load      (bus.valid && bus.kind == LOAD),
    .load_slot (load_slot),
    .load_flag (bus_flag),
    .load_star (bus_star),
    .limit     (merging ? limit : k0),
    .step      (bus.valid && bus.kind == COUNT),
    .counted   (!merging || (bus_flag && !bus_star)),
    .first     (bus.block_start),
    .power     (bus_power),
    .kept      (rank_kept)
  );

  // Write survivors, marks and drained blocks into the flags
  assign drain_chunk = (wide ? {bus.layer[0], 1'b0} : bus.layer) + {1'b0, bus.block};

  always_ff @(posedge gclk) begin
    if (!stall && bus.valid && bus.kind == SURVEY)
      flags[bus_global] <= (bus_power != 32'd0);
    if (!stall && issue_state == ISSUE_MARK)
      flags[layer_base(mark_layer, wide) + {1'b0, star_index[mark_layer]}] <= 1'b1;
    for (int chunk = 0; chunk < FLAGS / SLOTS; chunk++) begin
      if (!stall && bus.valid && bus.kind == DRAIN && drain_chunk == 2'(chunk))
        flags[SLOTS * chunk +: SLOTS] <= rank_kept;
    end
  end

  // Quantize against the strongest coefficient
  assign scan_go = !stall && field_state == FIELD_KREF && amplitude_ready;

  csic_select_amplitude u_amplitude (
    .clk               (gclk),
    .rst               (rst),
    .stall             (stall),
    .star_valid        (bus.valid && bus.kind == STAR),
    .star_power        (bus_power),
    .other_valid       (bus.valid && bus.kind == OTHER),
    .other_power       (bus_power),
    .other_kept        (bus_flag),
    .consume           (scan_go),
    .ready             (amplitude_ready),
    .kref              (kref),
    .value_valid       (pipe[7].valid && pipe[7].kind == EMIT),
    .value             (power),
    .same_polarization (pipe[7].polarization == star_polarization[pipe[7].layer]),
    .amplitude         (amplitude)
  );

  always_ff @(posedge gclk) begin
    if (!stall && bus.valid && bus.kind == STAR)
      star_phase <= phase;
  end

  always_ff @(posedge gclk) begin
    if (rst)
      phase_pending <= 1'b0;
    else if (!stall)
      phase_pending <= bus.valid && bus.kind == EMIT;
  end

  always_ff @(posedge gclk) begin
    if (!stall && bus.valid && bus.kind == EMIT)
      phase_value <= phase - star_phase;
  end

  // Count coefficients between their read and their phase field
  always_ff @(posedge gclk) begin
    if (rst)
      emit_pending <= 4'd0;
    else if (!stall)
      emit_pending <= emit_pending + 4'(issue_state == ISSUE_EMIT && !(emit_kept && gap) && emit_kept) - 4'(phase_pending);
  end

  assign layer_finished = scan_done && emit_pending == 4'd0;

  // Form the fixed fields in report order
  // The bitmap window is read at a byte pointer that steps with the field index, so
  // the read starts at a register instead of behind the layer's base sum.
  assign bitmap_start = layer_base(field_layer, wide);
  assign bitmap_left = count - {field_item[2:0], 4'd0};
  assign bitmap_width = (bitmap_left > 7'd16) ? 5'd16 : bitmap_left[4:0];
  assign padded_flags = {16'd0, flags};
  assign bitmap_window = padded_flags[{bitmap_byte, 3'd0} +: 16];
  assign bitmap_order = {<<{bitmap_window}};

  // Check that the window ends inside the padded flags while a bitmap field is sent
  always @(posedge gclk)
    bitmap_window_index: assert ($isunknown(rst) || rst || stall || field_state != FIELD_BITMAP || !selected
                                 || {bitmap_byte, 3'd0} + 16 <= FLAGS + 16);

  always_comb begin
    fixed_valid = 1'b0;
    fixed_width = 5'd0;
    fixed_value = 16'd0;
    case (field_state)
      FIELD_Q1: begin
        fixed_valid = 1'b1;
        fixed_width = 5'd2;
        fixed_value = {14'd0, gsel_q1};
      end
      FIELD_Q2: begin
        fixed_valid = 1'b1;
        fixed_width = 5'd2;
        fixed_value = {14'd0, gsel_q2};
      end
      FIELD_BEAM: begin
        fixed_valid = 1'b1;
        fixed_width = 5'd4;
        fixed_value = {12'd0, gsel_beam[4 * field_item +: 4]};
      end
      FIELD_BASIS: begin
        fixed_valid = 1'b1;
        fixed_width = 5'd5;
        fixed_value = {11'd0, basis_of(basis, field_layer, field_item)};
      end
      FIELD_STAR: begin
        fixed_valid = stars_ready;
        fixed_width = 5'd7;
        fixed_value = {9'd0, star_index[field_layer]};
      end
      FIELD_BITMAP: begin
        fixed_valid = selected;
        fixed_width = bitmap_width;
        fixed_value = bitmap_order >> (5'd16 - bitmap_width);
      end
      FIELD_KREF: begin
        fixed_valid = amplitude_ready;
        fixed_width = 5'd4;
        fixed_value = {12'd0, kref};
      end
      default: begin
        fixed_valid = 1'b0;
      end
    endcase
  end

  // Check the basis index while a basis field is sent
  always @(posedge gclk)
    field_basis_index: assert ($isunknown(rst) || rst || stall || field_state != FIELD_BASIS || field_item < 4'd10);

  // Check the beam index while a beam field is sent
  always @(posedge gclk)
    beam_field_index: assert ($isunknown(rst) || rst || stall || field_state != FIELD_BEAM || 4 * field_item + 4 <= 24);

  // Step through the fields, each waiting for the step that makes it
  always_ff @(posedge gclk) begin
    if (rst) begin
      field_state <= FIELD_IDLE;
      sel_done <= 1'b0;
    end else if (!stall) begin
      sel_done <= 1'b0;
      case (field_state)
        FIELD_IDLE: begin
          if (start)
            field_state <= FIELD_Q1;
        end
        FIELD_Q1: begin
          field_state <= FIELD_Q2;
        end
        FIELD_Q2: begin
          field_item <= 4'd0;
          field_state <= FIELD_BEAM;
        end
        FIELD_BEAM: begin
          field_item <= field_item + 4'd1;
          if (field_item == {1'b0, beams} - 4'd1) begin
            field_layer <= 2'd0;
            field_item <= 4'd0;
            field_state <= FIELD_BASIS;
          end
        end
        FIELD_BASIS: begin
          field_item <= field_item + 4'd1;
          if (field_item == mv - 4'd1)
            field_state <= FIELD_STAR;
        end
        FIELD_STAR: begin
          field_item <= 4'd0;
          bitmap_byte <= bitmap_start[7:3];
          if (stars_ready)
            field_state <= FIELD_BITMAP;
        end
        FIELD_BITMAP: begin
          if (selected) begin
            field_item <= field_item + 4'd1;
            bitmap_byte <= bitmap_byte + 5'd2;
            if (bitmap_left <= 7'd16)
              field_state <= FIELD_KREF;
          end
        end
        FIELD_KREF: begin
          if (amplitude_ready)
            field_state <= FIELD_COEF;
        end
        FIELD_COEF: begin
          if (layer_finished) begin
            field_layer <= field_layer + 2'd1;
            field_item <= 4'd0;
            if ({1'b0, field_layer} == rank - 3'd1) begin
              sel_done <= 1'b1;
              field_state <= FIELD_IDLE;
            end else begin
              field_state <= FIELD_BASIS;
            end
          end
        end
        default: begin
          field_state <= FIELD_IDLE;
        end
      endcase
    end
  end

  // Hand over a coefficient's amplitude, then its phase, else the fixed field
  always_ff @(posedge gclk) begin
    if (rst)
      fld_valid <= 1'b0;
    else if (!stall)
      fld_valid <= (bus.valid && bus.kind == EMIT) || phase_pending || fixed_valid;
  end

  always_ff @(posedge gclk) begin
    if (!stall && bus.valid && bus.kind == EMIT) begin
      fld_width <= 5'd3;
      fld_value <= {13'd0, amplitude};
    end else if (!stall && phase_pending) begin
      fld_width <= 5'd4;
      fld_value <= {12'd0, phase_value};
    end else if (!stall && fixed_valid) begin
      fld_width <= fixed_width;
      fld_value <= fixed_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (!stall && start)
      bits <= 10'd0;
    else if (!stall && bus.valid && bus.kind == EMIT)
      bits <= bits + 10'd3;
    else if (!stall && phase_pending)
      bits <= bits + 10'd4;
    else if (!stall && fixed_valid)
      bits <= bits + 10'(fixed_width);
  end

  assign part2_bits = bits;

endmodule
