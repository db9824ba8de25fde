// Beam search broadcast types

package csic_beam_pkg;

  // Beam of a lane, as its phase steps along n1 and n2
  typedef struct packed {
    logic       active;
    logic [3:0] step_row;
    logic [3:0] step_col;
  } beam_t;

  // Broadcast control, one element a cycle
  typedef struct packed {
    logic       valid;
    logic       half;
    logic       first;
    logic       last;
    logic       row;
    logic       start;
    logic       block_first;
    logic       block_last;
    logic       pass2;
    logic       load;
    logic [5:0] load_lane;
    beam_t      load_beam;
    logic       read;
    logic       read_shadow;
    logic [5:0] read_lane;
  } beam_ctl_t;

  // Projection width, exact for the sum of 16 rotated elements
  localparam int PROJ_BITS = 21;

endpackage
