package llr_pkg;

  // stream classes per port: the sizing parameter, 3 to 9
  parameter int NUM_CLASSES = 9;

  parameter int NUM_PORTS = 4;
  parameter int SEQ_BITS = 6;
  parameter int CLASS_BITS = 4;
  parameter logic [CLASS_BITS-1:0] CLASS_NONE = 4'd15;
  parameter int WINDOW = 32;
  parameter int REPLAY_CELLS = 128;
  parameter int SLOT_BITS = 7;
  parameter int MAP_SLOTS = 64;
  parameter int CELL_WORDS = 10;
  parameter int TICK_CYCLES = 16;
  parameter int SHARE_CELLS = 32;
  parameter int UP_CELLS_PER_LANE = 16;

endpackage
