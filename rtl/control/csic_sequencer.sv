// Report sequencer

module csic_sequencer
  import csic_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       stall,
  input  cfg_t       cfg,
  input  logic       report_start,
  input  logic       error_start,
  input  logic [1:0] error_status,
  output logic       search_start,
  input  logic       search_done,
  output logic       pass2_start,
  output logic [1:0] pass2_layer,
  input  logic       pass2_done,
  output logic       xform_start,
  output logic [1:0] xform_layer,
  input  logic       xform_done,
  output logic       sel_start,
  input  logic       sel_done,
  output logic       pack_start,
  output logic       pack_error,
  output logic [1:0] pack_status,
  input  logic       report_done
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    FIRST_PASS2,
    LAYERS,
    SELECT,
    PACK
  } sequence_t;

  sequence_t  state;
  logic [1:0] layer;
  logic       last_layer;
  logic       pass2_busy;
  logic       xform_busy;

  assign last_layer = ({1'b0, layer} == cfg.rank - 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      layer <= 2'd0;
      pass2_busy <= 1'b0;
      xform_busy <= 1'b0;
      search_start <= 1'b0;
      pass2_start <= 1'b0;
      pass2_layer <= 2'd0;
      xform_start <= 1'b0;
      xform_layer <= 2'd0;
      sel_start <= 1'b0;
      pack_start <= 1'b0;
      pack_error <= 1'b0;
      pack_status <= 2'd0;
    end else if (!stall) begin
      search_start <= 1'b0;
      pass2_start <= 1'b0;
      xform_start <= 1'b0;
      sel_start <= 1'b0;
      pack_start <= 1'b0;
      pack_error <= 1'b0;

      // Track the two passes that may run side by side
      if (pass2_done)
        pass2_busy <= 1'b0;
      if (xform_done)
        xform_busy <= 1'b0;

      case (state)
        IDLE: begin
          if (report_start) begin
            search_start <= 1'b1;
            state <= SEARCH;
          end else if (error_start) begin
            pack_error <= 1'b1;
            pack_status <= error_status;
            state <= PACK;
          end
        end

        // Run pass 1 and group selection
        SEARCH: begin
          if (search_done) begin
            layer <= 2'd0;
            pass2_start <= 1'b1;
            pass2_layer <= 2'd0;
            pass2_busy <= 1'b1;
            state <= FIRST_PASS2;
          end
        end

        FIRST_PASS2: begin
          if (!pass2_busy) begin
            xform_start <= 1'b1;
            xform_layer <= layer;
            xform_busy <= 1'b1;
            if (!last_layer) begin
              pass2_start <= 1'b1;
              pass2_layer <= layer + 2'd1;
              pass2_busy <= 1'b1;
            end
            state <= LAYERS;
          end
        end

        // Transform layer l while pass 2 fills the other bank pair with layer l + 1
        LAYERS: begin
          if (!pass2_busy && !xform_busy) begin
            if (last_layer) begin
              sel_start <= 1'b1;
              state <= SELECT;
            end else begin
              layer <= layer + 2'd1;
              xform_start <= 1'b1;
              xform_layer <= layer + 2'd1;
              xform_busy <= 1'b1;
              if ({1'b0, layer} + 3'd2 < cfg.rank) begin
                pass2_start <= 1'b1;
                pass2_layer <= layer + 2'd2;
                pass2_busy <= 1'b1;
              end
            end
          end
        end

        SELECT: begin
          if (sel_done) begin
            pack_start <= 1'b1;
            pack_status <= 2'd0;
            state <= PACK;
          end
        end

        // Wait until the report's last word is confirmed at the port
        PACK: begin
          if (report_done)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
