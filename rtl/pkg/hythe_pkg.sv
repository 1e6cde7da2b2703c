// -----------------------------------------------------------------------------
// hythe_pkg.sv : shared formats, limits and unit interfaces
// -----------------------------------------------------------------------------

package hythe_pkg;

  // ===========================================================================
  // Table and code limits
  // ===========================================================================
  localparam int TABLE_SLOTS      = 16384;
  localparam int CODE_BITS        = 14;
  localparam int BANKS            = 8;
  localparam int BANK_BITS        = 3;
  localparam int BANK_ROWS        = TABLE_SLOTS / BANKS;     // 2048 entries
  localparam int BUCKETS          = 8192;
  localparam int BUCKET_BITS      = 13;
  localparam int BANK_HEADS       = BUCKETS / BANKS;         // 1024 heads
  localparam int WALK_LIMIT       = 16384;
  localparam int LANES            = 4;
  localparam int CONTEXTS_PER_LANE = 5;
  localparam int RETIRE_DEPTH     = 32;
  localparam int PORTS            = 2;

  localparam int REMAP_ENTRIES    = 4096;
  localparam int LOCAL_BITS       = 12;
  localparam int TRANSLATE_LANES  = 4;                       // two per port

  localparam logic [15:0] CODE_NONE = 16'hFFFF;

  // ===========================================================================
  // Page format
  // ===========================================================================
  // All multi-byte fields are big-endian. Offsets are in the UDP payload.
  localparam logic [15:0] PAGE_MAGIC          = 16'h4854;
  localparam logic [7:0]  PAGE_VERSION        = 8'h01;
  localparam int          REQUEST_HEADER_BYTES = 24;
  localparam int          REPLY_HEADER_BYTES   = 16;
  localparam int          MAX_PAYLOAD_BYTES    = 1472;
  localparam int          MAX_DICT_VALUES      = 181;
  localparam int          MAX_DATA_CODES       = 724;

  typedef enum logic [7:0] {
    PAGE_DICT         = 8'h01,
    PAGE_DATA         = 8'h02,
    PAGE_COLUMN_RESET = 8'h03
  } page_type_e;

  localparam logic [7:0] PAGE_REPLY_FLAG = 8'h80;
  localparam logic [7:0] FLAG_LAST       = 8'h01;

  typedef enum logic [7:0] {
    STATUS_OK              = 8'h00,
    STATUS_TABLE_FULL      = 8'h01,
    STATUS_ECC_ERROR       = 8'h02,
    STATUS_WALK_LIMIT      = 8'h03,
    STATUS_OUT_OF_RANGE    = 8'h04,
    STATUS_FRAGMENT_GAP    = 8'h05,
    STATUS_DICT_INCOMPLETE = 8'h06,
    STATUS_NO_REMAP        = 8'h07,
    STATUS_PORT_RESET      = 8'h08,
    STATUS_COLUMN_RESET    = 8'h09,
    STATUS_BAD_PAGE        = 8'h0A
  } page_status_e;

  // request header, 24 bytes, as three 64-bit words of the receive stream
  typedef struct packed {
    logic [15:0] magic;             // bytes 0-1
    logic [7:0]  version;           // byte 2
    logic [7:0]  page_type;         // byte 3
    logic [31:0] row_group;         // bytes 4-7
    logic [15:0] index;             // bytes 8-9   fragment or page index
    logic [15:0] first_local;       // bytes 10-11 dictionary only
    logic [15:0] count;             // bytes 12-13 values or codes
    logic [15:0] dict_size;         // bytes 14-15 dictionary only
    logic [31:0] host_tag;          // bytes 16-19 echoed nowhere, for the host
    logic [7:0]  flags;             // byte 20
    logic [23:0] reserved;          // bytes 21-23
  } request_header_t;

  // reply header, 16 bytes, as four 32-bit words of the transmit stream
  typedef struct packed {
    logic [15:0] magic;             // bytes 0-1
    logic [7:0]  page_type;         // byte 2, request type with bit 7 set
    logic [7:0]  status;            // byte 3
    logic [31:0] row_group;         // bytes 4-7
    logic [15:0] index;             // bytes 8-9
    logic [15:0] count;             // bytes 10-11
    logic [31:0] info;              // bytes 12-15 dispatch number or range misses
  } reply_header_t;

  // ===========================================================================
  // Port to core streams
  // ===========================================================================
  // Receive: UDP payload of one committed frame, 8 bytes a word, byte 0 in
  // bits 63:56. The last word is padded with zeros.
  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic [10:0] length;            // UDP payload bytes, valid on every word
  } rx_word_t;

  typedef struct packed {
    logic        enable;
    logic [47:0] local_mac;
    logic [31:0] local_ip;
    logic [15:0] local_udp;
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [15:0] host_udp;
    logic [15:0] pause_quanta;
    logic        reset;             // CSR port reset, level
  } port_config_t;

  typedef struct packed {
    logic        rx_clock_alive;
    logic        rx_in_reset;
    logic [31:0] frames_committed;
    logic [31:0] frames_crc_error;
    logic [31:0] frames_filtered;
    logic [31:0] frames_overflow;
    logic [31:0] frames_sent;
    logic [31:0] pause_sent;
    logic [10:0] rx_fifo_peak;      // 64-bit words
    logic [10:0] tx_fifo_peak;      // 32-bit words
  } port_status_t;

  // ===========================================================================
  // Sequencer to insertion engine
  // ===========================================================================
  typedef struct packed {
    logic [63:0]           value;
    logic                  port;
    logic [LOCAL_BITS-1:0] local_index;
    logic                  last;    // last value of its fragment
  } dispatch_t;

  typedef enum logic [2:0] {
    OUTCOME_FOUND      = 3'd0,
    OUTCOME_INSERTED   = 3'd1,
    OUTCOME_TABLE_FULL = 3'd2,
    OUTCOME_ECC_ERROR  = 3'd3,
    OUTCOME_WALK_LIMIT = 3'd4
  } outcome_e;

  typedef struct packed {
    logic [63:0]           value;
    logic                  port;
    logic [LOCAL_BITS-1:0] local_index;
    logic                  last;
    logic [CODE_BITS-1:0]  code;    // valid for FOUND and INSERTED
    outcome_e              outcome;
  } retire_t;

  typedef struct packed {
    logic                  arm;     // flip bits on the next entry write
    logic [6:0]            bit_a;   // codeword bit positions, 0..86
    logic [6:0]            bit_b;
    logic                  double_bit;
  } inject_config_t;

  typedef struct packed {
    logic                  idle;
    logic                  clear_busy;
    logic [14:0]           codes_used;
    logic [31:0]           values_retired;
    logic [31:0]           ecc_corrected;
    logic [31:0]           ecc_uncorrectable;
    logic [31:0]           walk_steps;
    logic [31:0]           dispatch_stalls;
  } engine_status_t;

  typedef struct packed {
    logic [31:0]      dispatch_count;
    logic [1:0][31:0] pages_bad;
    logic [1:0][31:0] row_groups_failed;
  } sequencer_status_t;

  // ===========================================================================
  // Board control from the CSRs
  // ===========================================================================
  typedef struct packed {
    logic mdc;
    logic mdio_out;
    logic mdio_drive;
    logic phy_reset_n;
  } mdio_control_t;

  typedef struct packed {
    logic tx;
    logic sram;
  } domain_reset_t;

  // ===========================================================================
  // Trace
  // ===========================================================================
  typedef enum logic [3:0] {
    TRACE_PAD        = 4'h0,
    TRACE_DISPATCH   = 4'h1,
    TRACE_INSERT     = 4'h2,
    TRACE_ROW_GROUP  = 4'h3,
    TRACE_DATA_PAGE  = 4'h4,
    TRACE_ERROR      = 4'h5,
    TRACE_TIMESTAMP  = 4'h6,
    TRACE_OVERFLOW   = 4'h7,
    // stream position after a reset, turned into OVERFLOW at the readout
    TRACE_SYNC       = 4'h8,
    TRACE_SNAPSHOT   = 4'h9,
    TRACE_COUNT_LOW  = 4'hA,
    TRACE_COUNT_HIGH = 4'hB
  } trace_type_e;

  typedef struct packed {
    logic        valid;
    trace_type_e kind;
    logic [31:0] payload;
  } trace_event_t;

  // ===========================================================================
  // Register bus, core domain
  // ===========================================================================
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [15:0] address;           // word address
    logic [31:0] data;
  } reg_request_t;

  typedef struct packed {
    logic        valid;
    logic        error;
    logic [31:0] data;
  } reg_response_t;

  // ===========================================================================
  // Lane and bank counters
  // ===========================================================================
  localparam int COUNTER_UNITS     = LANES + BANKS;
  localparam int LANE_COUNTERS     = 11;
  localparam int BANK_COUNTERS     = 13;
  localparam int COUNTERS          = LANES * LANE_COUNTERS + BANKS * BANK_COUNTERS;
  localparam int COUNTER_BITS      = 48;
  localparam int CHAIN_LENGTH_BITS = 15;
  localparam int SNAPSHOT_WORDS    = 1 + 2 * COUNTERS;
  localparam int COUNTER_LATENCY   = 5;             // event clock to first clock that shows it

  localparam int COUNTER_CHAIN_READS   = 8;
  localparam int COUNTER_CHAIN_LONGEST = 9;
  localparam int COUNTER_CONFLICTS     = 10;
  localparam int COUNTER_READS_SERVED  = 11;
  localparam int COUNTER_LOCK_WAITS    = 12;

  typedef struct packed {
    logic [LANES-1:0]                         walk_done;
    logic [LANES-1:0][CHAIN_LENGTH_BITS-1:0]  walk_length;
    logic [LANES-1:0][BANK_BITS-1:0]          walk_bank;
    logic [LANES-1:0]                         request_valid;
    logic [LANES-1:0][BANK_BITS-1:0]          request_bank;
    logic [LANES-1:0]                         request_grant;
    logic                                     lock_wait;
    logic [BANK_BITS-1:0]                     lock_bank;
  } counter_events_t;

  typedef struct packed {
    logic write;
    logic clear;
  } counter_control_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] address;
  } counter_read_t;

  typedef struct packed {
    logic        valid;
    logic        unmapped;
    logic [31:0] data;
  } counter_response_t;

endpackage
