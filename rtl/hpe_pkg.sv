// =============================================================================
// hpe_pkg.sv  Shared constants of the huge-page engine
// =============================================================================

package hpe_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int CONTEXTS     = 8;
  localparam int ENTRIES      = 8;
  localparam int MOVERS       = 4;

  // ---------------------------------------------------------------------------
  // Copy protocol
  // ---------------------------------------------------------------------------

  localparam int T_VIS        = 32;
  localparam int RECOPY_LIMIT = 4;
  localparam int RECOPY_WAIT  = 128;

  // ---------------------------------------------------------------------------
  // Tracker codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] CODE_OLD   = 2'd0;
  localparam logic [1:0] CODE_NEW   = 2'd1;
  localparam logic [1:0] CODE_ERROR = 2'd2;

  // ---------------------------------------------------------------------------
  // Context states, as read in CTX_STATUS
  // ---------------------------------------------------------------------------

  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_ACTIVE   = 3'd1;
  localparam logic [2:0] STATE_STOPPING = 3'd2;
  localparam logic [2:0] STATE_STOPPED  = 3'd3;
  localparam logic [2:0] STATE_DONE     = 3'd4;

  // ---------------------------------------------------------------------------
  // Context commands
  // ---------------------------------------------------------------------------

  localparam logic [1:0] CMD_START   = 2'd1;
  localparam logic [1:0] CMD_STOP    = 2'd2;
  localparam logic [1:0] CMD_RELEASE = 2'd3;

  // ---------------------------------------------------------------------------
  // Table accesses from the register block
  // ---------------------------------------------------------------------------

  localparam logic [1:0] MEM_GATHER_READ  = 2'd0;
  localparam logic [1:0] MEM_GATHER_WRITE = 2'd1;
  localparam logic [1:0] MEM_TRACKER_READ = 2'd2;

endpackage
