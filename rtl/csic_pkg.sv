// Nikawiy-CSIC shared types

package csic_pkg;

  // Eigenvector storage
  localparam int EV_BANKS = 5;
  localparam int EV_WORDS = 1280;

  // Report stream word in the egress FIFO, tag in the top bits
  localparam int FIFO_WORD = 46;

  typedef struct packed {
    logic [5:0]  tag;
    logic [5:0]  bits;
    logic        part;
    logic        last;
    logic [31:0] data;
  } fifo_word_t;

  // Active configuration and its derived sizes
  typedef struct packed {
    logic [2:0] geometry;
    logic [2:0] n1;
    logic [2:0] n2;
    logic [2:0] o2;
    logic [4:0] n1n2;
    logic [5:0] ports;
    logic [8:0] beams;
    logic [4:0] groups;
    logic [2:0] rank;
    logic [4:0] n3;
    logic [3:0] pc;
    logic [5:0] tag;
    logic [2:0] beams_l;
    logic [3:0] mv;
    logic [6:0] k0;
    logic [7:0] budget;
    logic [6:0] units;
  } cfg_t;

endpackage
