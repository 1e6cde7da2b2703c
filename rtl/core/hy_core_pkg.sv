// -----------------------------------------------------------------------------
// hy_core_pkg.sv : sequencer records and translation lane constants
// -----------------------------------------------------------------------------

package hy_core_pkg;

  import hythe_pkg::*;

  // ===========================================================================
  // Translation lane
  // ===========================================================================
  localparam int LOOKUP_LATENCY = 2;
  localparam int SIZE_BITS      = LOCAL_BITS + 1;            // 1 to 4096

  // ===========================================================================
  // Row-group records
  // ===========================================================================
  typedef struct packed {
    logic                  valid;
    logic [31:0]           row_group;
    logic [SIZE_BITS-1:0]  dict_size;
    logic [SIZE_BITS-1:0]  received;
    logic [15:0]           next_index;
    logic [SIZE_BITS-1:0]  next_local;
    logic                  last_seen;
    logic                  complete;
    page_status_e          status;
    logic [SIZE_BITS-1:0]  dispatched;
    logic [SIZE_BITS-1:0]  retired;
  } build_record_t;

  typedef struct packed {
    logic                  valid;
    logic [31:0]           row_group;
    logic [SIZE_BITS-1:0]  dict_size;
    page_status_e          status;
  } active_record_t;

  // ===========================================================================
  // Dispatch kinds and trace
  // ===========================================================================
  localparam logic [2:0] KIND_FRAGMENT     = 3'd0;
  localparam logic [2:0] KIND_COLUMN_RESET = 3'd1;

  localparam logic [3:0] ERROR_FRAME_DROPPED = 4'h3;
  localparam logic [2:0] DROP_SHORT_OR_MAGIC = 3'd3;

endpackage
