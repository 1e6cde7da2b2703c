# -----------------------------------------------------------------------------
# constants.py : limits, page types, status and trace codes
# -----------------------------------------------------------------------------

# =============================================================================
# Table and code limits
# =============================================================================
TABLE_SLOTS      = 16384
CODE_BITS        = 14
BANKS            = 8
BUCKETS          = 8192
WALK_LIMIT       = 16384
REMAP_ENTRIES    = 4096
LOCAL_BITS       = 12
CODE_NONE        = 0xFFFF

# =============================================================================
# Page format
# =============================================================================
PAGE_MAGIC           = 0x4854
PAGE_VERSION         = 0x01
REQUEST_HEADER_BYTES = 24
REPLY_HEADER_BYTES   = 16
MAX_PAYLOAD_BYTES    = 1472
MAX_DICT_VALUES      = 181
MAX_DATA_CODES       = 724
MAX_DICT_SIZE        = 4096
MAX_FRAME_BYTES      = 1518
MIN_FRAME_BYTES      = 64

PAGE_DICT         = 0x01
PAGE_DATA         = 0x02
PAGE_COLUMN_RESET = 0x03
PAGE_REPLY_FLAG   = 0x80
FLAG_LAST         = 0x01

# =============================================================================
# Status codes
# =============================================================================
STATUS_OK              = 0x00
STATUS_TABLE_FULL      = 0x01
STATUS_ECC_ERROR       = 0x02
STATUS_WALK_LIMIT      = 0x03
STATUS_OUT_OF_RANGE    = 0x04
STATUS_FRAGMENT_GAP    = 0x05
STATUS_DICT_INCOMPLETE = 0x06
STATUS_NO_REMAP        = 0x07
STATUS_PORT_RESET      = 0x08
STATUS_COLUMN_RESET    = 0x09
STATUS_BAD_PAGE        = 0x0A

STATUS_NAMES = {
    STATUS_OK:              "OK",
    STATUS_TABLE_FULL:      "TABLE_FULL",
    STATUS_ECC_ERROR:       "ECC_ERROR",
    STATUS_WALK_LIMIT:      "WALK_LIMIT",
    STATUS_OUT_OF_RANGE:    "OUT_OF_RANGE",
    STATUS_FRAGMENT_GAP:    "FRAGMENT_GAP",
    STATUS_DICT_INCOMPLETE: "DICT_INCOMPLETE",
    STATUS_NO_REMAP:        "NO_REMAP",
    STATUS_PORT_RESET:      "PORT_RESET",
    STATUS_COLUMN_RESET:    "COLUMN_RESET",
    STATUS_BAD_PAGE:        "BAD_PAGE",
}

# =============================================================================
# Insertion outcomes
# =============================================================================
OUTCOME_FOUND      = 0
OUTCOME_INSERTED   = 1
OUTCOME_TABLE_FULL = 2
OUTCOME_ECC_ERROR  = 3
OUTCOME_WALK_LIMIT = 4

OUTCOME_STATUS = {
    OUTCOME_FOUND:      STATUS_OK,
    OUTCOME_INSERTED:   STATUS_OK,
    OUTCOME_TABLE_FULL: STATUS_TABLE_FULL,
    OUTCOME_ECC_ERROR:  STATUS_ECC_ERROR,
    OUTCOME_WALK_LIMIT: STATUS_WALK_LIMIT,
}

# =============================================================================
# Trace
# =============================================================================
TRACE_PAD        = 0x0
TRACE_DISPATCH   = 0x1
TRACE_INSERT     = 0x2
TRACE_ROW_GROUP  = 0x3
TRACE_DATA_PAGE  = 0x4
TRACE_ERROR      = 0x5
TRACE_TIMESTAMP  = 0x6
TRACE_OVERFLOW   = 0x7
TRACE_SNAPSHOT   = 0x9
TRACE_COUNT_LOW  = 0xA
TRACE_COUNT_HIGH = 0xB

ERROR_ECC_CORRECTED     = 0x1
ERROR_ECC_UNCORRECTABLE = 0x2
ERROR_FRAME_DROPPED     = 0x3
ERROR_PORT_RESET        = 0x4

DROP_CRC      = 0
DROP_FILTER   = 1
DROP_OVERFLOW = 2
DROP_SHORT    = 3

DISPATCH_FRAGMENT     = 0
DISPATCH_COLUMN_RESET = 1

# =============================================================================
# Lane and bank counters
# =============================================================================
LANES              = 4
LANE_COUNTERS      = 11
BANK_COUNTERS      = 13
UNIT_CODES         = 16          # code = 16 x unit + counter number
COUNTER_BITS       = 48
COUNTER_MAX        = (1 << COUNTER_BITS) - 1
CHAIN_LENGTH_BITS  = 15
COUNTER_LATENCY    = 5
CHAIN_BINS         = 8
SNAPSHOT_NUMBERS   = 4096

COUNTER_CHAIN_READS   = 8
COUNTER_CHAIN_LONGEST = 9
COUNTER_CONFLICTS     = 10
COUNTER_READS_SERVED  = 11
COUNTER_LOCK_WAITS    = 12

# =============================================================================
# Port register reset values
# =============================================================================
def default_port_config(port):
    return {
        "local_mac": 0x0248_5954_4800 | port,
        "local_ip":  0x0A00_0002 | (port << 8),
        "local_udp": 0x4854,
        "host_mac":  0x0248_5954_4880 | port,
        "host_ip":   0x0A00_0001 | (port << 8),
        "host_udp":  0x4854,
    }
