// Shared constants

package sandpiper_pkg;

  // Match cells per superlayer, set from the first synthesis
  localparam int CELLS_PER_SL = 12;

  // Adjacent tiles that share one copy of each registered bank-wide field
  localparam int GROUP_TILES = 3;

  // Stored hits take part while their age is 0 to KEEP_CROSSINGS - 1
  localparam int KEEP_CROSSINGS = 19;

endpackage
