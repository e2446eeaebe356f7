// ============================================================================
// bdm_pkg.sv : shared codes and field widths
// ============================================================================

package bdm_pkg;

  // Tile command kinds
  localparam logic [2:0] CMD_NEW     = 3'd0;
  localparam logic [2:0] CMD_REVISIT = 3'd1;
  localparam logic [2:0] CMD_REPLAY  = 3'd2;
  localparam logic [2:0] CMD_ABORT   = 3'd3;

  // Record kinds
  localparam logic [1:0] KIND_NEW      = 2'd0;
  localparam logic [1:0] KIND_MERGED   = 2'd1;
  localparam logic [1:0] KIND_REPLAY   = 2'd2;
  localparam logic [1:0] KIND_POSITION = 2'd3;

  // Position register kinds
  localparam logic [1:0] DEFL_RASTER  = 2'd0;
  localparam logic [1:0] DEFL_REVISIT = 2'd1;
  localparam logic [1:0] DEFL_REPLAY  = 2'd2;

  // Tile register bus addresses
  localparam logic [4:0] CFG_THRESHOLD = 5'd16;
  localparam logic [4:0] CFG_DWELL     = 5'd17;

  // Accumulator and record widths
  localparam int SUM_BITS    = 18;
  localparam int SQUARE_BITS = 30;
  localparam int MERGED_BITS = 19;
  localparam int COUNT_BITS  = 7;
  localparam int MEAN_BITS   = 16;

endpackage
