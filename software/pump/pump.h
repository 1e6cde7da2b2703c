/* ----------------------------------------------------------------------------
 * pump.h : shared state of the page and trace pump
 * ------------------------------------------------------------------------- */

#ifndef PUMP_H
#define PUMP_H

#ifndef _GNU_SOURCE
#define _GNU_SOURCE
#endif

#include <stdatomic.h>
#include <stdint.h>
#include <stdio.h>
#include <sys/types.h>
#include <netinet/in.h>

/* ============================================================================
 * Page format
 * ========================================================================= */
#define PAGE_MAGIC           0x4854
#define PAGE_VERSION         0x01
#define PAGE_DICT            0x01
#define PAGE_DATA            0x02
#define PAGE_COLUMN_RESET    0x03
#define PAGE_REPLY_FLAG      0x80
#define FLAG_LAST            0x01
#define REQUEST_HEADER_BYTES 24
#define REPLY_HEADER_BYTES   16
#define PAYLOAD_MAX          1472
#define DICT_VALUES_MAX      181
#define DATA_CODES_MAX       724
#define DICT_SIZE_MAX        4096
#define CODE_NONE            0xFFFF

#define STATUS_OK              0x00
#define STATUS_OUT_OF_RANGE    0x04
#define STATUS_DICT_INCOMPLETE 0x06
#define STATUS_NO_REMAP        0x07
#define STATUS_BAD_PAGE        0x0A

/* ============================================================================
 * Stream records
 * ========================================================================= */
#define RECORD_COLUMN    1
#define RECORD_ROW_GROUP 2
#define RECORD_PAGE      3
#define RECORD_END       4
#define RECORD_HEADER    8
#define RECORD_BODY_MAX  65536
#define STREAM_MAGIC     "HYPAGES1"
#define REPLY_MAGIC      "HYREPLY1"

#define PORTS         2
#define BATCH         64
#define PROBLEMS_KEPT 16

#define LOST_NONE     0
#define LOST_LATER    1
#define LOST_DEADLINE 2

/* ============================================================================
 * Buffered output file
 * ========================================================================= */
struct output {
  int         fd;
  const char *path;
  uint8_t    *buffer;
  size_t      size;
  size_t      level;
  uint64_t    written;
};

int  output_open(struct output *out, const char *path, int append, size_t size);
void output_put(struct output *out, const void *data, size_t length);
void output_flush(struct output *out);
void output_close(struct output *out);

/* ============================================================================
 * Stream cursor
 * ========================================================================= */
struct cursor {
  int         fd;
  const char *path;
  uint8_t    *ring;
  size_t      size;
  size_t      head;
  size_t      level;
  int         at_end;
  uint64_t    offset;
};

struct record {
  uint32_t length;
  uint8_t  type;
  uint8_t  port;
  uint8_t *body;          /* copied out of the ring, RECORD_BODY_MAX bytes */
};

int  cursor_open(struct cursor *cursor, const char *path, size_t size);
int  cursor_next(struct cursor *cursor, struct record *record);
int  cursor_header(struct cursor *cursor, struct record *record);
void cursor_body(struct cursor *cursor, const struct record *record, void *into);
void cursor_skip(struct cursor *cursor, const struct record *record);
void cursor_close(struct cursor *cursor);

struct stream_totals {
  long row_groups;
  long pages;
};

int  stream_scan(const char *path, struct stream_totals *totals);
int  json_integer(const uint8_t *body, size_t length, const char *key, long *value);
int  json_is_null(const uint8_t *body, size_t length, const char *key);

/* ============================================================================
 * Ports
 * ========================================================================= */
struct row_group {
  long     number;
  int      port;
  int      refused;
  _Atomic int all_sent;
  long     pages;
  long     settled;
  long     lost;
  long     data_failures;
  int      dict_replies;
  int      dict_lost;
  int      dict_size;
  int      last_status;
  int      received;
  int      last_seen;
  int      bad_dictionary;
  uint16_t *remap;        /* codes in wire byte order */
};

struct slot {
  double            sent_at;
  struct row_group *group;
  uint16_t          length;
  uint8_t           type;
  uint16_t          index;
  uint32_t          row_group;
  uint8_t           payload[PAYLOAD_MAX];
};

struct port_stats {
  long     pages;
  uint64_t bytes;
  long     dictionary_pages;
  long     data_pages;
  long     replies;
  long     data_checked;
  long     data_failed;
  long     lost;
  long     lost_later;
  long     lost_deadline;
  long     unmatched;
  double   first_send;
  double   last_reply;
};

struct port {
  int                number;
  int                fd;
  int                send_fd;
  struct sockaddr_in listen_on;
  struct sockaddr_in send_to;
  int                receive_buffer;

  struct cursor      cursor;
  struct record      record;
  _Atomic int        stream_done;
  int                have_page;
  long               groups_seen;

  struct slot       *slots;
  int                window;
  _Atomic long       head;
  _Atomic long       sent;
  _Atomic long       tail;

  struct row_group  *groups;
  uint16_t          *remaps;
  int                group_capacity;
  _Atomic long       group_head;
  _Atomic long       group_tail;

  double             rate_bits;
  double             next_send;
  struct port_stats  stats;
};

/* ============================================================================
 * Bridge
 * ========================================================================= */
#define BRIDGE_IN_BYTES  (1 << 20)
#define COMMAND_QUEUE    1024

struct bridge {
  int      fd;
  int      trace;
  int      queue;
  uint32_t version;
  int      version_known;

  uint8_t  *input;
  size_t    level;
  uint8_t   held[4 * 9 * 64];
  size_t    held_bytes;

  uint8_t   opcodes[COMMAND_QUEUE];
  long      first;
  long      count;
  double    oldest_since;
  double    idle_until;

  int       resync;            /* 0 in step, 1 waiting for silence, 2 seeking VERSION */
  double    last_byte;
  double    resync_sent;
  uint64_t  discarded;

  long      commands;
  long      responses;
  uint64_t  groups;
  long      deadlines;
  long      resyncs;
  FILE     *gaps;
};

/* ============================================================================
 * Run
 * ========================================================================= */
struct settings {
  const char *stream;
  const char *out;
  const char *bridge;
  const char *port_text[PORTS];
  const char *assign_text;
  int         assign[64];
  int         assign_count;
  int         window;
  double      rate_cap;
  int         trace_queue;
  double      deadline;
  int         keep_data;
  double      limit;
  int         no_trace;
};

struct pump {
  struct settings settings;
  struct port     ports[PORTS];
  struct bridge   bridge;
  struct output   dictionary;
  struct output   data;
  struct output   trace;
  FILE           *row_groups;
  FILE           *lost_pages;
  long            lost_count;
  char            problems[PROBLEMS_KEPT][256];
  long            problem_count;
  char            unmatched[PROBLEMS_KEPT][256];
  long            unmatched_count;
  double          started;
  int             wake_sender;
  _Atomic int     sender_waiting;
  _Atomic int     streams_over;
  int             bridge_clean;
  double          thread_seconds[2];
  struct stream_totals totals;
};

extern struct pump pump;

double now(void);
void   touch_pages(void *memory, size_t bytes);
void   fail(const char *format, ...) __attribute__((noreturn, format(printf, 1, 2)));

int    port_open(struct port *port, const struct settings *settings, int number);
int    port_send(struct port *port, double time);
int    port_batch(const struct port *port);
int    port_receive(struct port *port, double time);
void   port_deadlines(struct port *port, double time);
void   port_give_up(struct port *port);
int    port_finished(const struct port *port);
double port_deadline_wake(const struct port *port);
double port_send_wake(const struct port *port);

int    bridge_open(struct bridge *bridge, const char *spec, int trace, int queue);
void   bridge_start(struct bridge *bridge);
int    bridge_service(struct bridge *bridge, double time, double deadline, int keep_reading);
int    bridge_idle(struct bridge *bridge);
double bridge_wake(const struct bridge *bridge, double deadline, int keep_reading);
void   bridge_restore(struct bridge *bridge);

#endif
