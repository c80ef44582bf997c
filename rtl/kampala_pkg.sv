`ifndef KAMPALA_LANES
`define KAMPALA_LANES 4
`endif

package kampala_pkg;

  // the six-lane derivative sets the lane count from its own design file
  parameter int LANES = `KAMPALA_LANES;

  parameter int LAYERS = 24;
  parameter int WIRES = 32;
  parameter int TREES = 64;
  parameter int FEATURES = 16;
  parameter int CLASSES = 4;
  parameter int PHI_BINS = 128;

  parameter int NODES = 31;
  parameter int LEAVES = 32;
  parameter int TREE_BITS = 768;
  parameter int LEAF_BASE = 372;
  parameter int SCORE_BITS = 18;
  parameter int EVENTS_HELD_MAX = 18 + 3 * LANES;

  // hit word
  parameter int HIT_DRIFT = 0;
  parameter int HIT_CHARGE = 12;
  parameter int HIT_WIRE = 20;
  parameter int HIT_LAYER = 25;
  parameter int HIT_MARKER_ONLY = 30;
  parameter int HIT_EVENT_END = 31;

  // link word
  parameter int LINK_HIT = 63;
  parameter int LINK_HIT_PARITY = 62;
  parameter int LINK_END = 61;
  parameter int LINK_END_PARITY = 60;
  parameter int LINK_RELEASE = 59;
  parameter int LINK_RELEASE_PARITY = 58;

  // register map, word addresses
  parameter logic [15:0] REG_CONTROL = 16'h0000;
  parameter logic [15:0] REG_STATUS = 16'h0001;
  parameter logic [15:0] REG_HIT_THRESHOLD = 16'h0002;
  parameter logic [15:0] REG_BIN_THRESHOLD = 16'h0003;
  parameter logic [15:0] REG_HITS_ACCEPTED = 16'h0004;
  parameter logic [15:0] REG_HITS_DROPPED = 16'h0005;
  parameter logic [15:0] REG_HITS_SCORED = 16'h0006;
  parameter logic [15:0] REG_EVENTS_DONE = 16'h0007;
  parameter logic [15:0] REG_CONFIG = 16'h0008;
  parameter logic [15:0] TREE_WINDOW = 16'h1000;
  parameter logic [15:0] MAP_WINDOW = 16'h2000;

endpackage
