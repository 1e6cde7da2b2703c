/* ----------------------------------------------------------------------------
 * emulator.h : line-rate board emulator state
 * ------------------------------------------------------------------------- */

#ifndef EMULATOR_H
#define EMULATOR_H

#include <stdatomic.h>
#include <stdint.h>
#include <netinet/in.h>

/* ============================================================================
 * Page format
 * ========================================================================= */
#define PAGE_MAGIC            0x4854
#define PAGE_VERSION          0x01
#define REQUEST_HEADER_BYTES  24
#define REPLY_HEADER_BYTES    16
#define MAX_DICT_VALUES       181
#define MAX_DATA_CODES        724
#define MAX_DICT_SIZE         4096
#define PAYLOAD_MAX           1472
#define DATAGRAM_MAX          2048
#define REPLY_MAX             (REPLY_HEADER_BYTES + 2 * MAX_DATA_CODES)

#define PAGE_DICT             0x01
#define PAGE_DATA             0x02
#define PAGE_COLUMN_RESET     0x03
#define PAGE_REPLY_FLAG       0x80
#define FLAG_LAST             0x01

#define STATUS_OK              0x00
#define STATUS_TABLE_FULL      0x01
#define STATUS_OUT_OF_RANGE    0x04
#define STATUS_FRAGMENT_GAP    0x05
#define STATUS_DICT_INCOMPLETE 0x06
#define STATUS_NO_REMAP        0x07
#define STATUS_PORT_RESET      0x08
#define STATUS_COLUMN_RESET    0x09
#define STATUS_BAD_PAGE        0x0A

/* ============================================================================
 * Table and engine
 * ========================================================================= */
#define TABLE_SLOTS        16384
#define BUCKETS            8192
#define BANKS              8
#define LANES              4
#define CODE_NONE          0xFFFF

#define OUTCOME_FOUND      0
#define OUTCOME_INSERTED   1
#define OUTCOME_TABLE_FULL 2

#define CLEAR_CLOCKS       1024

/* ============================================================================
 * Trace
 * ========================================================================= */
#define TRACE_PAD          0x0
#define TRACE_DISPATCH     0x1
#define TRACE_INSERT       0x2
#define TRACE_ROW_GROUP    0x3
#define TRACE_DATA_PAGE    0x4
#define TRACE_ERROR        0x5
#define TRACE_TIMESTAMP    0x6
#define TRACE_OVERFLOW     0x7
#define TRACE_SNAPSHOT     0x9
#define TRACE_COUNT_LOW    0xA
#define TRACE_COUNT_HIGH   0xB

#define ERROR_FRAME_DROPPED 0x3
#define ERROR_PORT_RESET    0x4
#define DROP_CRC            0
#define DROP_FILTER         1
#define DROP_SHORT          3

#define RING_WORDS         (1u << 19)
#define GROUP_WORDS        8
#define GROUPS_MAX         64
#define LOSS_MAX           0xFFFFFFFFull

/* ============================================================================
 * Counters
 * ========================================================================= */
#define UNITS              (LANES + BANKS)
#define UNIT_CODES         16
#define LANE_COUNTERS      11
#define BANK_COUNTERS      13
#define COUNTER_CODES      148
#define COUNTER_MAX        ((1ull << 48) - 1)
#define COUNTER_LATENCY    5
#define CHAIN_BINS         8
#define CHAIN_READS        8
#define CHAIN_LONGEST      9
#define CONFLICTS          10
#define READS_SERVED       11
#define LOCK_WAITS         12

/* ============================================================================
 * Time and rates
 * ========================================================================= */
#define PS_PER_CLOCK       20000
#define PS_PER_BYTE        8000
#define PS_PER_US          1000000ll
#define BUFFER_BYTES       8459          /* 5.5 frames of 1,538 byte times */
#define BRIDGE_PS_PER_WORD 12500         /* 80 million words a second */
#define BRIDGE_TRIP_PS     (125 * PS_PER_US)
#define NAP_US_DEFAULT     0

/* ============================================================================
 * Queues between the threads
 * ========================================================================= */
#define FRAME_SLOTS        128
#define REPLY_SLOTS        64

struct frame {
  int64_t  start;
  int64_t  end;
  int64_t  release;
  uint32_t wire_bytes;
  uint32_t length;
  uint32_t hashed;
  uint16_t buckets[MAX_DICT_VALUES];
  uint8_t  payload[DATAGRAM_MAX];
};

/* Frames pass from the receive thread to the engine thread in ingress
 * order. The engine may dispatch a frame of one port only when the other
 * port can no longer produce a frame that ends its ingress sooner, and
 * settled is the receive thread's bound on the start of that frame. */
struct frame_ring {
  _Alignas(64) _Atomic uint32_t admitted;
  _Atomic int64_t     settled;
  _Atomic uint32_t    staged;
  _Alignas(64) _Atomic uint32_t processed;
  _Atomic int         enabled;
  _Alignas(64) struct frame frames[FRAME_SLOTS];
};

struct reply_slot {
  int64_t  due;
  uint64_t steps;
  uint32_t length;
  uint8_t  payload[REPLY_MAX];
};

struct reply_queue {
  _Atomic uint32_t  head;
  _Atomic uint32_t  tail;
  struct reply_slot slots[REPLY_SLOTS];
};

/* Register commands pass from the bridge thread to the engine thread here,
 * one at a time, so every register sees one owner. */
enum mailbox_state { MAILBOX_EMPTY, MAILBOX_POSTED, MAILBOX_DONE };

struct mailbox {
  _Atomic int state;
  int         write;
  uint32_t    address;
  uint32_t    data;
  uint32_t    status;
  uint32_t    value;
};

/* ============================================================================
 * Settings and shared state
 * ========================================================================= */
struct settings {
  char               bridge_path[108];
  struct sockaddr_in bind[2];
  struct sockaddr_in reply[2];
  int                ppm[2];
  int                phy_address[2];
  double             latency_us;
  double             drop;
  uint64_t           drop_seed;
  double             bridge_reset_after;
  double             limit;
  double             nap_us;
  int                nap_pending;
  char               report[4096];
};

struct port_report {
  uint64_t replies;
  uint64_t dropped;
  uint64_t filtered;
  uint64_t pages_bad;
};

struct ingress_report {
  uint64_t          frames;
  uint64_t          bytes;
  uint64_t          ignored;
  _Atomic uint64_t  pauses;
  _Atomic uint64_t  buffer_peak;
  uint64_t          backlog_peak;
  uint64_t          stream_frames;
  int64_t           first_start;
  int64_t           last_end;
  int64_t           wire_sum;
};

/* Each thread writes its own cache lines, so the fields are grouped by the
 * thread that writes them. */
#define LINE _Alignas(64)

struct emulator {
  struct settings     settings;
  int                 port_fd[2];
  int                 socket_bytes[2];
  int                 bridge_fd;
  int                 engine_wake;
  int                 counter_wake;
  int64_t             start_ns;

  LINE _Atomic int    stop;
  _Atomic int         failed;
  _Atomic int64_t     first_request;
  _Atomic int         host_present;
  uint64_t           *ring;
  struct reply_queue *replies[2];
  struct frame_ring  *rings[2];
  char                failure[256];

  LINE struct mailbox mailbox;
  LINE _Atomic uint64_t ring_head;
  LINE _Atomic uint64_t ring_tail;
  _Atomic uint64_t    trace_dropped;

  /* Engine thread */
  LINE struct port_report port[2];
  uint64_t            values_dispatched;
  uint64_t            dispatches;
  uint64_t            codes_used;
  uint64_t            engine_stalls;
  uint64_t            pipeline_stalls;
  double              engine_cpu;
  long                engine_switches;

  /* Counter thread */
  LINE uint64_t       ring_peak;
  uint64_t            overflow_words;
  uint64_t            lost_words;
  uint64_t            words_written;
  double              counter_cpu;
  long                counter_switches;

  /* Receive thread */
  LINE struct ingress_report ingress[2];
  double              receive_cpu;
  long                receive_switches;

  /* Bridge thread */
  LINE uint64_t       replies_failed[2];
  uint64_t            trace_reads;
  uint64_t            trace_words_read;
  uint64_t            bridge_commands;
  uint64_t            bridge_resets;
  uint64_t            bridge_connections;
  uint64_t            responses_discarded;
  uint64_t            readout_lost;
  double              bridge_cpu;
  long                bridge_switches;
};

extern struct emulator emulator;

extern uint16_t h3_bytes[8][256];

static inline uint32_t h3_hash(uint64_t value)
{
  return (h3_bytes[0][value & 0xFF] ^ h3_bytes[1][value >> 8 & 0xFF]
          ^ h3_bytes[2][value >> 16 & 0xFF] ^ h3_bytes[3][value >> 24 & 0xFF])
         ^ (h3_bytes[4][value >> 32 & 0xFF] ^ h3_bytes[5][value >> 40 & 0xFF]
            ^ h3_bytes[6][value >> 48 & 0xFF] ^ h3_bytes[7][value >> 56]);
}

void     build_hash(void);
uint64_t steps_done(void);
int64_t now_ps(void);
long    thread_switches(void);
void    prefault(void *memory, size_t bytes);
void    nap_begin(void);
int     napping(int pending);
void    nap(void);
void    fail(const char *format, ...) __attribute__((format(printf, 1, 2)));

void   *engine_thread(void *argument);
void   *counter_thread(void *argument);
void   *receive_thread(void *argument);
void   *bridge_thread(void *argument);

#endif
