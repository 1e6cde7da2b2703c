/* ----------------------------------------------------------------------------
 * engine.c : ports, unifier, counters and trace producer
 * ------------------------------------------------------------------------- */

#define _GNU_SOURCE

#include <errno.h>
#include <poll.h>
#include <string.h>
#include <time.h>
#include <unistd.h>
#include <linux/sock_diag.h>
#include <sys/eventfd.h>
#include <sys/socket.h>

#include "emulator.h"
#include "hythe_tables.h"

/* ============================================================================
 * State
 * ========================================================================= */
struct record {
  uint32_t row_group;
  uint32_t dict_size;
  uint32_t status;
  uint32_t next_index;
  uint32_t next_first;
  uint32_t received;
  int      last_seen;
  uint16_t remap[MAX_DICT_SIZE];    /* big-endian, as sent */
};

enum phy_state { PHY_IDLE, PHY_HEADER, PHY_READ, PHY_WRITE };

struct phy {
  int      address;
  uint16_t registers[32];
  int      state;
  int      ones;
  int      count;
  uint32_t shift;
  int      answer;
  int      drive;
  int      value;
  int      mdc;
  int      selected;
  uint16_t data;
};

struct port {
  int                number;
  struct frame_ring *ring;
  uint32_t           processed;
  uint32_t           admitted;
  int64_t            settled_clock;
  int64_t            release_last;
  int64_t            tx_free;
  int64_t            retire_last;

  struct record records[2];
  int           build;
  int           active;

  uint32_t     registers[0x0B];
  uint64_t     committed;
  uint64_t     crc_errors;
  uint64_t     filtered;
  uint64_t     sent;
  uint64_t     pages_bad;
  uint64_t     row_groups_failed;
  struct phy   phy;
};

/* The bank and refusal of the first four reads of a walk are packed into
 * touches, four bits each; a longer walk keeps its banks in long_walks. */
struct walk_event {
  int64_t  end;
  uint32_t lock_wait;
  uint16_t reads;
  uint16_t conflicts;
  uint16_t touches;
  uint8_t  lane;
  uint8_t  bank;
  uint32_t applied;
};

struct long_walk {
  uint16_t reads[BANKS];
  uint16_t conflicts[BANKS];
};

#define TOUCHES      4
#define EVENT_SLOTS  16384
#define BOOK_SLOTS   16384

/* Requests are dispatched this many clocks after their ingress end, unless
 * a register command waits, so most walks end before any later counter read
 * or snapshot can be taken and are counted at once instead of queued. */
#define LAG_CLOCKS   500

/* Counter thread state, on cache lines of its own so the engine thread's
 * stores next to it do not take the lines away on every value. */
static struct {
  uint64_t  ring_head_local;
  uint64_t  ring_tail_seen;
  uint64_t  lost_pending;
  uint64_t  sequence;
  uint64_t  event_head;
  uint64_t  event_tail;
  int64_t   trace_clock;
  int64_t   snapshot_busy;
  uint32_t  snapshot_number;
  uint32_t  snapshot_skipped;
  int       cleared_since;
  uint32_t  counter_latch;
  uint64_t  fragment_tag;
  uint64_t  fragment_head;
  int64_t   fragment_counted_by;
  int64_t   fragment_clock;
  uint32_t  fragment_left;
  int       fragment_inserts;
  int       fragment_direct;
} _Alignas(64) counting = {.cleared_since = 1};

static struct port        ports[2];

struct entry {
  uint64_t value;
  int32_t  next;
};

static struct entry       entries[TABLE_SLOTS];
static int16_t            head[BUCKETS];
static uint32_t           codes_used;
static int64_t            lock_until[BUCKETS];
static _Alignas(64) uint64_t booked[BOOK_SLOTS];

static uint64_t           dispatch_count;
static uint8_t            spill[TABLE_SLOTS];
static uint64_t           walk_steps;
static uint64_t           dispatch_stalls;
static int64_t            dispatch_free;
static int64_t            drain_clock;
static int64_t            observed_clock;

static struct walk_event  events[EVENT_SLOTS];
static struct long_walk   long_walks[EVENT_SLOTS];
static _Alignas(64) uint64_t counters[UNITS][UNIT_CODES];

static uint32_t           control = 0x00000001;
static uint32_t           domain_reset;
static uint32_t           inject;
static uint32_t           trace_control = 0x003F1010;

static int64_t            advanced_clock;

static int64_t            latency_ps;
static uint64_t           drop_state;
static uint64_t           drop_threshold;

_Atomic int engine_sleeping;
_Atomic int counter_sleeping;
extern _Atomic int bridge_sleeping;
extern int bridge_wake;

static const uint32_t port_reset_values[0x0B] = {
  0x00000001, 0x00000248, 0x59544800, 0x0A000002, 0x00004854, 0x00000248,
  0x59544880, 0x0A000001, 0x00004854, 0x0000FFFF, 0x00000008
};

/* ============================================================================
 * Helpers
 * ========================================================================= */
static inline uint16_t get16(const uint8_t *p) { return (uint16_t)(p[0] << 8 | p[1]); }
static inline uint32_t get32(const uint8_t *p)
{
  return (uint32_t)p[0] << 24 | (uint32_t)p[1] << 16 | (uint32_t)p[2] << 8 | p[3];
}
static inline uint64_t get64(const uint8_t *p)
{
  uint64_t word;
  memcpy(&word, p, 8);
  return __builtin_bswap64(word);
}
static inline void put16(uint8_t *p, uint32_t v) { p[0] = (uint8_t)(v >> 8); p[1] = (uint8_t)v; }
static inline void put32(uint8_t *p, uint32_t v)
{
  p[0] = (uint8_t)(v >> 24); p[1] = (uint8_t)(v >> 16); p[2] = (uint8_t)(v >> 8); p[3] = (uint8_t)v;
}
static inline int64_t max64(int64_t a, int64_t b) { return a > b ? a : b; }

static inline int64_t clock_of(int64_t ps) { return ps / PS_PER_CLOCK; }

static uint64_t splitmix(uint64_t *state)
{
  uint64_t z = (*state += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

static uint32_t frame_bytes(uint32_t payload)
{
  uint32_t frame = payload + 46;
  return (frame < 64 ? 64 : frame) + 20;
}

static int64_t wire_ps(uint32_t bytes, int ppm)
{
  return (int64_t)bytes * PS_PER_BYTE * 1000000 / (1000000 + ppm);
}

/* ============================================================================
 * Trace ring
 * ========================================================================= */
static void ring_publish(void)
{
  atomic_store_explicit(&emulator.ring_head, counting.ring_head_local, memory_order_release);
  counting.ring_tail_seen = atomic_load_explicit(&emulator.ring_tail, memory_order_acquire);
  if (counting.ring_head_local - counting.ring_tail_seen > emulator.ring_peak)
    emulator.ring_peak = counting.ring_head_local - counting.ring_tail_seen;
}

static void ring_put(uint32_t kind, uint32_t payload)
{
  uint64_t used = counting.ring_head_local - counting.ring_tail_seen;
  if (used >= RING_WORDS - 1) {
    ring_publish();
    used = counting.ring_head_local - counting.ring_tail_seen;
  }

  if (counting.lost_pending) {
    if (used >= RING_WORDS) {
      if (counting.lost_pending < LOSS_MAX)
        counting.lost_pending++;
      emulator.lost_words++;
      return;
    }
    emulator.ring[counting.ring_head_local % RING_WORDS] = (uint64_t)TRACE_OVERFLOW << 32
                                                           | counting.lost_pending;
    counting.ring_head_local++;
    used++;
    emulator.overflow_words++;
    emulator.words_written++;
    counting.lost_pending = 0;
  }
  if (used >= RING_WORDS) {
    counting.lost_pending = 1;
    emulator.lost_words++;
    return;
  }
  emulator.ring[counting.ring_head_local % RING_WORDS] = (uint64_t)kind << 32 | payload;
  counting.ring_head_local++;
  emulator.words_written++;
  if ((counting.ring_head_local & 255) == 0)
    ring_publish();
}

static int source_bit(uint32_t kind)
{
  switch (kind) {
  case TRACE_DISPATCH:  return 0;
  case TRACE_INSERT:    return 1;
  case TRACE_ROW_GROUP: return 2;
  case TRACE_DATA_PAGE: return 3;
  case TRACE_ERROR:     return 4;
  default:              return 5;
  }
}

static inline int source_on(uint32_t kind)
{
  return (control & 1) && ((trace_control >> (16 + source_bit(kind))) & 1);
}

/* ============================================================================
 * Pipeline to the counter thread
 * ========================================================================= */
/* The engine thread owns the table, the records and the replies. The counter
 * thread owns the bank booking, the walk counters, the snapshots and the
 * trace ring, and takes its work from the engine in dispatch order through
 * this ring of steps. A register command first drains the ring, and the
 * engine thread then works on the counter thread's state itself while that
 * thread waits for the next step. */
enum step_type {
  STEP_WORD, STEP_ADVANCE, STEP_APPLY, STEP_FRAGMENT, STEP_BOUND, STEP_VALUE, STEP_BANKS
};

/* Four steps share a cache line. A value carries no clock, because its
 * clock is the fragment's first clock plus one a value and its lock waits.
 * A lock wait stays below 3 x 16,384 + 6 clocks, so 16 bits hold it. */
struct step {
  union {
    int64_t  clock;
    uint64_t banks_more;
    struct {
      uint32_t word;
      uint32_t banks;
    };
  };
  uint16_t lock_wait;
  uint16_t reads;
  uint8_t  type;
  uint8_t  head_bank;
  uint16_t kind;
};

/* A larger ring pushes the table out of the engine core's 1 MB L2 */
#define STEP_SLOTS           8192
#define STEP_BATCH           1024
#define OFFER_PS             (100 * PS_PER_US)
#define COUNTER_SPIN_PS      (20 * PS_PER_US)
#define COUNTER_BUSY_SPIN_PS (2000 * PS_PER_US)
#define BANKS_FIRST          10
#define BANKS_MORE           21

static _Alignas(64) struct step steps[STEP_SLOTS];

static struct {
  _Alignas(64) _Atomic uint64_t made;
  _Alignas(64) _Atomic uint64_t done;
} progress;

static struct {
  uint64_t made;
  uint64_t published;
  int64_t  published_at;
  uint64_t done_seen;
  int      direct_trace;
} _Alignas(64) producer;

static void step_publish(void)
{
  if (producer.made == producer.published)
    return;
  producer.published = producer.made;
  atomic_store_explicit(&progress.made, producer.made, memory_order_release);

  /* Same fence as at a reply commit, for the same reason */
  atomic_thread_fence(memory_order_seq_cst);
  if (atomic_load_explicit(&counter_sleeping, memory_order_relaxed)
      && atomic_exchange(&counter_sleeping, 0)) {
    uint64_t one = 1;
    if (write(emulator.counter_wake, &one, sizeof one) < 0 && errno != EAGAIN)
      fail("counter wake: %s", strerror(errno));
  }
}

/* Steps are handed over in batches, or after a short while, so the counter
 * thread can sleep between the few steps of a stream of data pages. */
static void step_offer(int64_t now)
{
  if (producer.made - producer.published < STEP_BATCH && now - producer.published_at < OFFER_PS)
    return;
  producer.published_at = now;
  step_publish();
}

static struct step *step_begin(void)
{
  if (producer.made - producer.done_seen >= STEP_SLOTS) {
    step_publish();
    for (;;) {
      producer.done_seen = atomic_load_explicit(&progress.done, memory_order_acquire);
      if (producer.made - producer.done_seen < STEP_SLOTS || atomic_load(&emulator.stop))
        break;
      emulator.pipeline_stalls++;
    }
  }
  return &steps[producer.made % STEP_SLOTS];
}

uint64_t steps_done(void)
{
  return atomic_load_explicit(&progress.done, memory_order_acquire);
}

static void pipeline_drain(void)
{
  step_publish();
  while (atomic_load_explicit(&progress.done, memory_order_acquire) != producer.made)
    if (atomic_load(&emulator.stop))
      break;
  producer.done_seen = producer.made;
}

static void trace_event(uint32_t kind, uint32_t payload)
{
  if (!source_on(kind))
    return;
  if (producer.direct_trace) {
    ring_put(kind, payload);
    return;
  }
  struct step *step = step_begin();
  step->type = STEP_WORD;
  step->kind = (uint16_t)kind;
  step->word = payload;
  producer.made++;
}

/* ============================================================================
 * Counters
 * ========================================================================= */
/* Counters are kept in 64 bits and saturate at 48 where they are read, which
 * gives the same value as saturating at every addition. */
static inline void add_count(uint64_t *counter, uint64_t amount)
{
  *counter += amount;
}

static inline uint64_t counter_read(int unit, int number)
{
  uint64_t value = counters[unit][number];
  return value > COUNTER_MAX ? COUNTER_MAX : value;
}

static int chain_bin(uint32_t length)
{
  if (length < 5)
    return (int)length;
  if (length < 8)
    return 5;
  return length < 16 ? 6 : 7;
}

static inline void count_walk(uint32_t lane_number, uint32_t bank_number, uint32_t reads,
                              uint32_t conflicts, uint32_t lock_wait, uint32_t touches,
                              const struct long_walk *walk)
{
  uint64_t *lane = counters[lane_number];
  uint64_t *bank = counters[LANES + bank_number];
  int bin = chain_bin(reads);

  add_count(&lane[bin], 1);
  add_count(&lane[CHAIN_READS], reads);
  if (reads > lane[CHAIN_LONGEST])
    lane[CHAIN_LONGEST] = reads;
  add_count(&lane[CONFLICTS], conflicts);

  add_count(&bank[bin], 1);
  add_count(&bank[CHAIN_READS], reads);
  if (reads > bank[CHAIN_LONGEST])
    bank[CHAIN_LONGEST] = reads;
  add_count(&bank[LOCK_WAITS], lock_wait);

  if (reads < TOUCHES) {
    counters[LANES + (touches & 7)][READS_SERVED]++;
    counters[LANES + (touches & 7)][CONFLICTS] += touches >> 3 & 1;
    for (uint32_t read = 1; read <= reads; read++) {
      touches >>= 4;
      counters[LANES + (touches & 7)][READS_SERVED]++;
      counters[LANES + (touches & 7)][CONFLICTS] += touches >> 3 & 1;
    }
    return;
  }
  for (int b = 0; b < BANKS; b++) {
    add_count(&counters[LANES + b][READS_SERVED], walk->reads[b]);
    add_count(&counters[LANES + b][CONFLICTS], walk->conflicts[b]);
  }
}

/* Walks leave the queue in dispatch order, so a long walk holds the shorter
 * ones behind it in the queue, already applied, until it ends. */
static void apply_walks(int64_t clock)
{
  for (uint64_t index = counting.event_head; index < counting.event_tail; index++) {
    struct walk_event *event = &events[index % EVENT_SLOTS];
    if (event->end - 2 - 3 * (int64_t)event->reads > clock)
      break;
    if (!event->applied && event->end <= clock) {
      count_walk(event->lane, event->bank, event->reads, event->conflicts, event->lock_wait,
                 event->touches, &long_walks[index % EVENT_SLOTS]);
      event->applied = 1;
    }
    if (event->applied && index == counting.event_head)
      counting.event_head++;
  }
}

static void clear_counters(void)
{
  memset(counters, 0, sizeof counters);
}

static int counter_exists(int unit, int number)
{
  return unit < UNITS && number < (unit < LANES ? LANE_COUNTERS : BANK_COUNTERS);
}

/* ============================================================================
 * Snapshots and timestamps
 * ========================================================================= */
static void send_snapshot(int64_t clock, int requested)
{
  if (!(control & 1) || (!requested && clock < counting.snapshot_busy)) {
    counting.snapshot_skipped++;
    return;
  }
  uint32_t skipped = counting.snapshot_skipped > 0xFFFF ? 0xFFFF : counting.snapshot_skipped;
  ring_put(TRACE_SNAPSHOT, (counting.snapshot_number % 4096) << 20 | skipped << 4
                           | (uint32_t)requested << 1 | (uint32_t)counting.cleared_since);
  for (int unit = 0; unit < UNITS; unit++) {
    int count = unit < LANES ? LANE_COUNTERS : BANK_COUNTERS;
    for (int number = 0; number < count; number++) {
      uint32_t code = (uint32_t)(UNIT_CODES * unit + number);
      uint64_t value = counter_read(unit, number);
      ring_put(TRACE_COUNT_LOW, code << 24 | (uint32_t)(value & 0xFFFFFF));
      ring_put(TRACE_COUNT_HIGH, code << 24 | (uint32_t)(value >> 24 & 0xFFFFFF));
    }
  }
  counting.snapshot_number++;
  counting.snapshot_skipped = 0;
  counting.cleared_since = 0;
  counting.snapshot_busy = clock + 300;
}

/* Brings TIMESTAMP words and periodic snapshots up to the clock, in clock
 * order, ahead of the event words of later clocks. */
static void advance_trace(int64_t clock)
{
  if (clock <= counting.trace_clock)
    return;
  uint32_t stamp_log = trace_control & 0x1F;
  uint32_t snapshot_log = trace_control >> 8 & 0x1F;
  int64_t last = counting.trace_clock;
  int64_t next_stamp = source_on(TRACE_TIMESTAMP) ? ((last >> stamp_log) + 1) << stamp_log
                                                  : INT64_MAX;
  int64_t next_snapshot = snapshot_log ? ((last >> snapshot_log) + 1) << snapshot_log : INT64_MAX;
  while (next_stamp <= clock || next_snapshot <= clock) {
    if (next_stamp <= next_snapshot) {
      ring_put(TRACE_TIMESTAMP, (uint32_t)next_stamp);
      next_stamp += (int64_t)1 << stamp_log;
    } else {
      apply_walks(next_snapshot - COUNTER_LATENCY);
      send_snapshot(next_snapshot, 0);
      next_snapshot += (int64_t)1 << snapshot_log;
    }
  }
  counting.trace_clock = clock;
}

/* Asks for the trace to be brought up to the clock only when a TIMESTAMP or
 * periodic snapshot falls due, since the next one is the same from any clock
 * short of it. */
static void request_advance(int64_t clock)
{
  if (clock <= advanced_clock)
    return;
  uint32_t stamp_log = trace_control & 0x1F;
  uint32_t snapshot_log = trace_control >> 8 & 0x1F;
  int due = snapshot_log && clock >= (((advanced_clock >> snapshot_log) + 1) << snapshot_log);
  due |= source_on(TRACE_TIMESTAMP) && clock >= (((advanced_clock >> stamp_log) + 1) << stamp_log);
  advanced_clock = clock;
  if (!due)
    return;
  struct step *step = step_begin();
  step->type = STEP_ADVANCE;
  step->clock = clock;
  producer.made++;
}

/* ============================================================================
 * Hash table
 * ========================================================================= */
uint16_t h3_bytes[8][256];

void build_hash(void)
{
  for (int byte = 0; byte < 8; byte++)
    for (int value = 0; value < 256; value++) {
      uint16_t acc = 0;
      for (int bit = 0; bit < 8; bit++)
        if (value >> bit & 1)
          acc ^= H3_ROW[8 * byte + bit];
      h3_bytes[byte][value] = acc;
    }
}

static void clear_table(void)
{
  memset(head, 0xFF, sizeof head);
  codes_used = 0;
}

/* Books one bank read in its clock; a second read of the bank in the same
 * clock is a conflict. The tag holds the clock above the bank mask. */
static inline int book_read(int64_t clock, int bank)
{
  uint64_t *slot = &booked[clock & (BOOK_SLOTS - 1)];
  uint64_t tag = (uint64_t)clock << 8;
  uint64_t word = *slot;
  word = (word & ~0xFFull) == tag ? word : tag;
  int taken = (int)(word >> bank & 1);
  *slot = word | 1u << bank;
  return taken;
}

/* ============================================================================
 * Counter thread
 * ========================================================================= */
static const struct step *step_wait(uint64_t index)
{
  while (atomic_load_explicit(&progress.made, memory_order_acquire) <= index)
    if (atomic_load(&emulator.stop))
      break;
  return &steps[index % STEP_SLOTS];
}

static void begin_fragment(const struct step *step)
{
  uint32_t count = step->lock_wait;
  counting.fragment_left = count;
  counting.fragment_inserts = step->head_bank & 1;
  counting.fragment_tag = (uint64_t)TRACE_INSERT << 32 | (uint32_t)(step->head_bank >> 1) << 28;
  counting.fragment_clock = step->clock;
  counting.fragment_direct = counting.fragment_inserts && !counting.lost_pending
                    && counting.ring_head_local - counting.ring_tail_seen + count < RING_WORDS - 1;
  counting.fragment_head = counting.ring_head_local;
}

static void end_fragment(void)
{
  if (!counting.fragment_direct)
    return;
  int crossed = counting.ring_head_local >> 8 != counting.fragment_head >> 8;
  emulator.words_written += counting.fragment_head - counting.ring_head_local;
  counting.ring_head_local = counting.fragment_head;
  if (crossed)
    ring_publish();
}

/* Books the walk's bank reads, counts the walk and writes its INSERT word.
 * Returns the steps taken, one more for each 21 reads past the first 21. */
static uint64_t count_value(uint64_t index)
{
  const struct step *step = &steps[index % STEP_SLOTS];
  uint32_t reads = step->reads;
  uint32_t head_bank = step->head_bank;
  uint32_t lock_wait = step->lock_wait;
  uint32_t word = step->word;
  uint64_t banks = step->banks;
  uint32_t banks_left = BANKS_FIRST;
  uint64_t taken = 1;
  int64_t clock = counting.fragment_clock + lock_wait;
  counting.fragment_clock = clock + 1;

  /* Bank booking */
  uint32_t refused = (uint32_t)book_read(clock + 1, (int)head_bank);
  uint32_t conflicts = refused;
  uint32_t touches = head_bank | refused << 3;
  struct long_walk long_local;
  struct long_walk *walk = NULL;
  for (uint32_t read = 1; read <= reads; read++) {
    if (!banks_left) {
      banks = step_wait(index + taken++)->banks_more;
      banks_left = BANKS_MORE;
    }
    banks_left--;
    uint32_t bank = (uint32_t)(banks & 7);
    banks >>= 3;
    refused = (uint32_t)book_read(clock + 1 + 3 * (int64_t)read, (int)bank);
    conflicts += refused;
    if (read < TOUCHES) {
      touches |= (bank | refused << 3) << (4 * read);
      continue;
    }
    if (!walk) {
      walk = &long_local;
      memset(walk, 0, sizeof *walk);
      for (uint32_t first = 0; first < TOUCHES; first++) {
        uint32_t touch = touches >> (4 * first);
        walk->reads[touch & 7]++;
        walk->conflicts[touch & 7] += touch >> 3 & 1;
      }
    }
    walk->reads[bank]++;
    walk->conflicts[bank] += (uint16_t)refused;
  }

  /* INSERT word */
  if (counting.fragment_inserts) {
    if (counting.fragment_direct) {
      if (counting.fragment_head % 8 == 0)
        __builtin_prefetch(&emulator.ring[(counting.fragment_head + 512) % RING_WORDS], 1);
      emulator.ring[counting.fragment_head++ % RING_WORDS] = counting.fragment_tag | word;
    } else {
      ring_put(TRACE_INSERT, (uint32_t)counting.fragment_tag | word);
    }
  }

  /* Counters */
  int64_t end = clock + 2 + 3 * (int64_t)reads;
  uint32_t lane = (uint32_t)(counting.sequence % LANES);
  if (end <= counting.fragment_counted_by) {
    count_walk(lane, head_bank, reads, conflicts, lock_wait, touches, walk);
  } else if (counting.event_tail - counting.event_head >= EVENT_SLOTS) {
    fail("walk queue full at clock %lld", (long long)clock);
  } else {
    struct walk_event *event = &events[counting.event_tail % EVENT_SLOTS];
    event->end = end;
    event->lock_wait = lock_wait;
    event->applied = 0;
    event->reads = (uint16_t)reads;
    event->conflicts = (uint16_t)conflicts;
    event->touches = (uint16_t)touches;
    event->lane = (uint8_t)lane;
    event->bank = (uint8_t)head_bank;
    if (walk)
      long_walks[counting.event_tail % EVENT_SLOTS] = *walk;
    counting.event_tail++;
  }
  counting.sequence++;

  if (--counting.fragment_left == 0)
    end_fragment();
  return taken;
}

static uint64_t run_step(uint64_t index)
{
  const struct step *step = &steps[index % STEP_SLOTS];
  switch (step->type) {
  case STEP_WORD:     ring_put(step->kind, step->word); return 1;
  case STEP_ADVANCE:  advance_trace(step->clock); return 1;
  case STEP_APPLY:    apply_walks(step->clock); return 1;
  case STEP_FRAGMENT: begin_fragment(step); return 1;
  case STEP_BOUND:    counting.fragment_counted_by = step->clock; return 1;
  case STEP_VALUE:    return count_value(index);
  default:            fail("step %u out of place", step->type); return 1;
  }
}

static void counter_sleep(void)
{
  struct pollfd fds[1] = {{.fd = emulator.counter_wake, .events = POLLIN}};
  struct timespec wait = {.tv_sec = 0, .tv_nsec = 1000000};
  atomic_store(&counter_sleeping, 1);
  if (atomic_load(&progress.made) == atomic_load_explicit(&progress.done, memory_order_relaxed))
    ppoll(fds, 1, &wait, NULL);
  atomic_store(&counter_sleeping, 0);
  uint64_t count;
  if (fds[0].revents & POLLIN && read(emulator.counter_wake, &count, sizeof count) < 0
      && errno != EAGAIN)
    fail("counter wake: %s", strerror(errno));
}

void *counter_thread(void *argument)
{
  (void)argument;
  prefault(booked, sizeof booked);
  prefault(events, sizeof events);
  prefault(long_walks, sizeof long_walks);
  nap_begin();
  uint64_t done = 0;
  int64_t last_activity = 0;
  int64_t spin = COUNTER_SPIN_PS;

  while (!atomic_load_explicit(&emulator.stop, memory_order_relaxed)) {
    uint64_t made = atomic_load_explicit(&progress.made, memory_order_acquire);
    if (made != done) {
      spin = made - done >= STEP_BATCH && !napping(0) ? COUNTER_BUSY_SPIN_PS : COUNTER_SPIN_PS;
      while (done < made)
        done += run_step(done);
      uint64_t published = atomic_load_explicit(&emulator.ring_head, memory_order_relaxed);
      if (counting.ring_head_local != published)
        ring_publish();
      atomic_store_explicit(&progress.done, done, memory_order_release);
      last_activity = 0;
      continue;
    }

    /* The counter thread sleeps after a short spin even while a host holds
     * the bridge, because only the step ring waits on it. After a full batch
     * it spins longer, since a wake can take milliseconds on these machines
     * and the ring holds 0.3 ms of values at line rate. */
    int64_t now = now_ps();
    if (!last_activity)
      last_activity = now;
    else if (now - last_activity > spin)
      counter_sleep();
  }

  struct timespec used;
  clock_gettime(CLOCK_THREAD_CPUTIME_ID, &used);
  emulator.counter_cpu = (double)used.tv_sec + used.tv_nsec * 1e-9;
  emulator.counter_switches = thread_switches();
  return NULL;
}

/* ============================================================================
 * Records
 * ========================================================================= */
static void record_fail(struct port *port, struct record *record, uint32_t status)
{
  if (record->status == STATUS_OK) {
    record->status = status;
    port->row_groups_failed++;
  }
}

static int record_complete(const struct record *record)
{
  return record->last_seen && record->received == record->dict_size;
}

static struct record *open_record(struct port *port, uint32_t row_group, uint32_t dict_size,
                                  uint32_t status)
{
  int slot = port->active == 0 ? 1 : 0;
  struct record *record = &port->records[slot];
  record->row_group = row_group;
  record->dict_size = dict_size;
  record->status = STATUS_OK;
  record->next_index = 0;
  record->next_first = 0;
  record->received = 0;
  record->last_seen = 0;
  for (uint32_t i = 0; i < dict_size && i < MAX_DICT_SIZE; i++)
    record->remap[i] = CODE_NONE;
  if (status != STATUS_OK)
    record_fail(port, record, status);
  port->build = slot;
  return record;
}

/* ============================================================================
 * Replies
 * ========================================================================= */
static struct reply_slot *reply_begin(struct port *port)
{
  struct reply_queue *queue = emulator.replies[port->number];
  uint32_t tail = atomic_load_explicit(&queue->tail, memory_order_relaxed);
  while (tail - atomic_load_explicit(&queue->head, memory_order_acquire) >= REPLY_SLOTS) {
    emulator.engine_stalls++;
    if (atomic_load(&emulator.stop))
      break;
  }
  return &queue->slots[tail % REPLY_SLOTS];
}

static void reply_header(uint8_t *out, uint32_t type, uint32_t status, uint32_t row_group,
                         uint32_t index, uint32_t count, uint32_t info)
{
  put16(out, PAGE_MAGIC);
  out[2] = (uint8_t)type;
  out[3] = (uint8_t)status;
  put32(out + 4, row_group);
  put16(out + 8, index);
  put16(out + 10, count);
  put32(out + 12, info);
}

static void reply_commit(struct port *port, struct reply_slot *slot, uint32_t length,
                         int64_t ingress_end)
{
  struct reply_queue *queue = emulator.replies[port->number];
  int64_t start = max64(ingress_end + latency_ps, port->tx_free);

  /* A reply waits for the trace words of its request, as on the device,
   * where they reach the readout long before the reply reaches the host. */
  step_publish();
  slot->steps = producer.made;
  slot->length = length;
  slot->due = start + wire_ps(frame_bytes(length), 0);
  port->tx_free = slot->due;
  port->sent++;
  atomic_store_explicit(&queue->tail, atomic_load_explicit(&queue->tail, memory_order_relaxed) + 1,
                        memory_order_release);

  /* The fence keeps the tail store ahead of the flag load, or both threads
   * could miss each other and the reply wait out a whole sleep. */
  atomic_thread_fence(memory_order_seq_cst);
  if (atomic_load_explicit(&bridge_sleeping, memory_order_relaxed)) {
    uint64_t one = 1;
    if (write(bridge_wake, &one, sizeof one) < 0 && errno != EAGAIN)
      fail("bridge wake: %s", strerror(errno));
  }
}

/* ============================================================================
 * Requests
 * ========================================================================= */
static const char *request_fault(const uint8_t *payload, uint32_t length)
{
  uint32_t type = payload[3];
  uint32_t count = get16(payload + 12);
  uint32_t first = get16(payload + 10);
  uint32_t dict_size = get16(payload + 14);
  uint32_t body = length - REQUEST_HEADER_BYTES;

  if (payload[2] != PAGE_VERSION)
    return "version";
  if (type == PAGE_DICT) {
    if (count == 0 || count > MAX_DICT_VALUES)
      return "count";
    if (body < 8 * count)
      return "payload short";
    if (dict_size == 0 || dict_size > MAX_DICT_SIZE)
      return "dictionary size";
    if (first + count > dict_size)
      return "first local";
    return NULL;
  }
  if (type == PAGE_DATA) {
    if (count == 0 || count > MAX_DATA_CODES)
      return "count";
    return body < 2 * count ? "payload short" : NULL;
  }
  if (type == PAGE_COLUMN_RESET)
    return count ? "count" : NULL;
  return "page type";
}

static int64_t dictionary(struct port *port, const struct frame *frame, int64_t ready,
                          uint8_t *reply)
{
  const uint8_t *payload = frame->payload;
  uint32_t row_group = get32(payload + 4);
  uint32_t index = get16(payload + 8);
  uint32_t first = get16(payload + 10);
  uint32_t count = get16(payload + 12);
  uint32_t dict_size = get16(payload + 14);
  int last = payload[20] & FLAG_LAST;
  uint32_t number = (uint32_t)dispatch_count++;
  int64_t clock = max64(ready, dispatch_free);

  trace_event(TRACE_DISPATCH, (uint32_t)port->number << 31 | (index & 0xFFF) << 16
                              | (number & 0xFFFF));

  /* Record */
  struct record *record = port->build >= 0 ? &port->records[port->build] : NULL;
  int follows = record && record->row_group == row_group && index == record->next_index
                && first == record->next_first && dict_size == record->dict_size
                && !record->last_seen;
  if (index == 0)
    record = open_record(port, row_group, dict_size, first ? STATUS_FRAGMENT_GAP : STATUS_OK);
  else if (!follows) {
    if (record && record->row_group == row_group)
      record_fail(port, record, STATUS_FRAGMENT_GAP);
    else
      record = open_record(port, row_group, dict_size, STATUS_FRAGMENT_GAP);
  }
  record->next_index = index + 1;
  record->next_first = first + count;
  record->received += count;
  if (last)
    record->last_seen = 1;

  /* Hashes */
  const uint8_t *values = payload + REQUEST_HEADER_BYTES;
  uint64_t keys[MAX_DICT_VALUES];
  uint16_t buckets[MAX_DICT_VALUES];
  for (uint32_t offset = 0; offset < count; offset++) {
    keys[offset] = get64(values + 8 * offset);
    buckets[offset] = frame->hashed ? frame->buckets[offset] : (uint16_t)h3_hash(keys[offset]);
    __builtin_prefetch(&head[buckets[offset]]);
    __builtin_prefetch(&lock_until[buckets[offset]]);
  }

  uint8_t *codes = reply + REPLY_HEADER_BYTES;
  int64_t drain = drain_clock;
  int64_t retire = port->retire_last;
  uint64_t walked = 0;

  /* A walk that ends by this clock is seen by every later read and snapshot */
  int64_t counted_by = observed_clock;
  uint32_t snapshot_log = trace_control >> 8 & 0x1F;
  if (snapshot_log) {
    int64_t next_snapshot = ((advanced_clock >> snapshot_log) + 1) << snapshot_log;
    if (next_snapshot < counted_by)
      counted_by = next_snapshot;
  }
  counted_by -= COUNTER_LATENCY;

  struct step *step = step_begin();
  step->type = STEP_FRAGMENT;
  step->clock = clock;
  step->lock_wait = (uint16_t)count;
  step->head_bank = (uint8_t)(port->number << 1 | source_on(TRACE_INSERT));
  producer.made++;
  step = step_begin();
  step->type = STEP_BOUND;
  step->clock = counted_by;
  producer.made++;

  for (uint32_t offset = 0; offset < count; offset++) {
    uint64_t value = keys[offset];
    uint32_t bucket = buckets[offset];
    if (offset + 4 < count) {
      int ahead = head[buckets[offset + 4]];
      if (ahead >= 0)
        __builtin_prefetch(&entries[ahead]);
    }
    uint32_t lock_wait = 0;
    if (lock_until[bucket] + 1 >= clock) {
      int64_t free_at = lock_until[bucket] + 2;
      lock_wait = (uint32_t)(free_at - clock);
      dispatch_stalls += lock_wait;
      clock = free_at;
    }

    /* Walk */
    int outcome = -1;
    uint32_t code = 0;
    uint32_t reads = 0;
    uint32_t banks = 0;
    int pointer = head[bucket];
    while (pointer >= 0) {
      const struct entry *entry = &entries[pointer];
      if (reads < BANKS_FIRST)
        banks |= ((uint32_t)pointer % BANKS) << (3 * reads);
      else
        spill[reads - BANKS_FIRST] = (uint8_t)((uint32_t)pointer % BANKS);
      reads++;
      if (entry->value == value) {
        outcome = OUTCOME_FOUND;
        code = (uint32_t)pointer;
        break;
      }
      pointer = entry->next;
    }
    walked += reads;
    if (outcome < 0) {
      if (codes_used >= TABLE_SLOTS) {
        outcome = OUTCOME_TABLE_FULL;
      } else {
        code = codes_used++;
        entries[code].value = value;
        entries[code].next = head[bucket];
        head[bucket] = (int16_t)code;
        outcome = OUTCOME_INSERTED;
      }
    }

    /* Retirement */
    int good = outcome != OUTCOME_TABLE_FULL;
    uint32_t local = first + offset;
    uint32_t given = good ? code : CODE_NONE;
    uint16_t big = __builtin_bswap16((uint16_t)given);
    record->remap[local] = big;
    if (!good)
      record_fail(port, record, STATUS_TABLE_FULL);
    memcpy(codes + 2 * offset, &big, 2);

    /* Counting, to the counter thread */
    step = step_begin();
    step->type = STEP_VALUE;
    step->banks = banks;
    step->word = (uint32_t)outcome << 29 | (local & 0xFFF) << 14 | (good ? code & 0x3FFF : 0);
    step->lock_wait = lock_wait;
    step->reads = (uint16_t)reads;
    step->head_bank = (uint8_t)(bucket % BANKS);
    producer.made++;
    for (uint32_t more = BANKS_FIRST; more < reads; more += BANKS_MORE) {
      uint64_t packed = 0;
      for (uint32_t read = more; read < reads && read < more + BANKS_MORE; read++)
        packed |= (uint64_t)spill[read - BANKS_FIRST] << (3 * (read - more));
      step = step_begin();
      step->type = STEP_BANKS;
      step->banks_more = packed;
      producer.made++;
    }

    int64_t release = clock + 2 + 3 * (int64_t)reads + (outcome == OUTCOME_INSERTED ? 3 : 1);
    lock_until[bucket] = release;
    drain = max64(drain, release);
    retire = max64(retire, release);
    clock++;
  }
  walk_steps += walked;
  drain_clock = drain;
  port->retire_last = retire;
  emulator.values_dispatched += count;
  dispatch_free = clock;

  reply_header(reply, PAGE_DICT | PAGE_REPLY_FLAG, record->status, row_group, index, count, number);
  return clock;
}

static int64_t column_reset(struct port *port, const uint8_t *payload, int64_t ready,
                            uint8_t *reply)
{
  uint32_t number = (uint32_t)dispatch_count++;
  int64_t clock = max64(max64(ready, dispatch_free), drain_clock);

  trace_event(TRACE_DISPATCH, (uint32_t)port->number << 31 | 1u << 28
                              | (get16(payload + 8) & 0xFFF) << 16 | (number & 0xFFFF));
  clear_table();
  for (int p = 0; p < 2; p++) {
    struct port *other = &ports[p];
    if (other->build >= 0 && !record_complete(&other->records[other->build]))
      record_fail(other, &other->records[other->build], STATUS_COLUMN_RESET);
  }
  dispatch_free = clock + CLEAR_CLOCKS;
  reply_header(reply, PAGE_COLUMN_RESET | PAGE_REPLY_FLAG, STATUS_OK, get32(payload + 4),
               get16(payload + 8), 0, number);
  return dispatch_free;
}

static int64_t data_page(struct port *port, const uint8_t *payload, int64_t ready,
                         uint8_t *reply)
{
  uint32_t row_group = get32(payload + 4);
  uint32_t index = get16(payload + 8);
  uint32_t count = get16(payload + 12);
  struct record *record = NULL;
  int64_t clock = ready;

  if (port->build >= 0 && port->records[port->build].row_group == row_group) {
    record = &port->records[port->build];
    port->active = port->build;
    port->build = -1;
    if (!record_complete(record))
      record_fail(port, record, STATUS_DICT_INCOMPLETE);
    trace_event(TRACE_ROW_GROUP, (uint32_t)port->number << 31 | (record->status & 0x7F) << 24
                                 | (row_group & 0xFFFFFF));
    clock = max64(clock, port->retire_last);
  } else if (port->active >= 0 && port->records[port->active].row_group == row_group) {
    record = &port->records[port->active];
  }

  const uint8_t *locals = payload + REQUEST_HEADER_BYTES;
  uint8_t *codes = reply + REPLY_HEADER_BYTES;
  uint32_t status;
  uint32_t info = 0;
  if (!record || record->status != STATUS_OK) {
    status = record ? record->status : STATUS_NO_REMAP;
    memcpy(codes, locals, 2 * count);
  } else {
    /* The remap holds big-endian codes, so only the local code is swapped */
    uint32_t size = record->dict_size;
    const uint16_t *remap = record->remap;
    for (uint32_t i = 0; i < count; i++) {
      uint16_t word;
      memcpy(&word, locals + 2 * i, 2);
      uint32_t local = __builtin_bswap16(word);
      uint16_t code = 0xFFFF;
      if (local < size)
        code = remap[local];
      else
        info++;
      memcpy(codes + 2 * i, &code, 2);
    }
    status = info ? STATUS_OUT_OF_RANGE : STATUS_OK;
  }
  trace_event(TRACE_DATA_PAGE, (uint32_t)port->number << 31 | (status & 0x7F) << 24
                               | (index & 0xFFFF));
  reply_header(reply, PAGE_DATA | PAGE_REPLY_FLAG, status, row_group, index, count, info);
  return clock + (count + 1) / 2;
}

static void drop_word(struct port *port, uint32_t reason)
{
  trace_event(TRACE_ERROR, ERROR_FRAME_DROPPED << 28 | (uint32_t)port->number << 27 | reason << 24);
}

/* Request at ingress end */
static void process(struct port *port, struct frame *frame)
{
  struct port_report *report = &emulator.port[port->number];
  int64_t ready = (frame->end + PS_PER_CLOCK - 1) / PS_PER_CLOCK;
  int64_t done = ready;
  uint8_t *payload = frame->payload;

  request_advance(ready);

  /* Drops and filters */
  if (drop_threshold && splitmix(&drop_state) < drop_threshold) {
    port->crc_errors++;
    report->dropped++;
    drop_word(port, DROP_CRC);
  } else if (frame->length > PAYLOAD_MAX) {
    port->filtered++;
    report->filtered++;
    drop_word(port, DROP_FILTER);
  } else if (frame->length < REQUEST_HEADER_BYTES || get16(payload) != PAGE_MAGIC) {
    port->committed++;
    port->pages_bad++;
    report->pages_bad++;
    drop_word(port, DROP_SHORT);
  } else {
    /* Page */
    port->committed++;
    struct reply_slot *slot = reply_begin(port);
    uint32_t type = payload[3];
    uint32_t length = REPLY_HEADER_BYTES;
    if (request_fault(payload, frame->length)) {
      port->pages_bad++;
      report->pages_bad++;
      if (type == PAGE_DATA)
        trace_event(TRACE_DATA_PAGE, (uint32_t)port->number << 31 | STATUS_BAD_PAGE << 24
                                     | get16(payload + 8));
      reply_header(slot->payload, type | PAGE_REPLY_FLAG, STATUS_BAD_PAGE, get32(payload + 4),
                   get16(payload + 8), 0, 0);
    } else if (type == PAGE_DICT) {
      done = dictionary(port, frame, ready, slot->payload);
      length += 2 * get16(payload + 12);
    } else if (type == PAGE_DATA) {
      done = data_page(port, payload, ready, slot->payload);
      length += 2 * get16(payload + 12);
    } else {
      done = column_reset(port, payload, ready, slot->payload);
    }
    reply_commit(port, slot, length, frame->end);
    report->replies++;
  }
  frame->release = max64(done * PS_PER_CLOCK, port->release_last);
  port->release_last = frame->release;
  port->processed++;
  atomic_store_explicit(&port->ring->processed, port->processed, memory_order_release);
}

/* ============================================================================
 * Merge of the ports
 * ========================================================================= */
static void take_frames(struct port *port)
{
  int64_t settled = atomic_load_explicit(&port->ring->settled, memory_order_acquire);
  port->admitted = atomic_load_explicit(&port->ring->admitted, memory_order_acquire);
  port->settled_clock = (settled + PS_PER_CLOCK) / PS_PER_CLOCK;
}

static inline int64_t end_clock(const struct port *port)
{
  const struct frame *frame = &port->ring->frames[port->processed % FRAME_SLOTS];
  return (frame->end + PS_PER_CLOCK - 1) / PS_PER_CLOCK;
}

/* The port whose next request ends its ingress first, by core clock, with
 * port 0 first when both end in one clock. A port with no frame in hand
 * holds the other back until its settled clock passes. */
static struct port *next_due(int64_t now)
{
  int64_t clock[2];
  for (int p = 0; p < 2; p++) {
    struct port *port = &ports[p];
    if (port->processed != port->admitted)
      clock[p] = end_clock(port);
    else
      clock[p] = port->settled_clock;
  }
  int p = clock[1] < clock[0] ? 1 : 0;
  struct port *port = &ports[p];
  if (port->processed == port->admitted || clock[p] * PS_PER_CLOCK > now)
    return NULL;
  return port;
}

static int engine_idle(int64_t clock)
{
  int64_t now = clock * PS_PER_CLOCK;
  for (int p = 0; p < 2; p++) {
    struct frame_ring *ring = ports[p].ring;
    if (atomic_load_explicit(&ring->staged, memory_order_relaxed)
        || atomic_load_explicit(&ring->admitted, memory_order_acquire) != ports[p].processed
        || ports[p].release_last > now)
      return 0;
  }
  apply_walks(clock - COUNTER_LATENCY);
  return counting.event_head == counting.event_tail && clock >= drain_clock + COUNTER_LATENCY
         && clock >= dispatch_free;
}

/* ============================================================================
 * Registers
 * ========================================================================= */
static int phy_line(const struct phy *phy, uint32_t mdio)
{
  if (mdio & 4)
    return mdio >> 1 & 1;
  return phy->drive ? phy->value : 1;
}

static void phy_idle(struct phy *phy)
{
  phy->state = PHY_IDLE;
  phy->ones = phy->count = 0;
  phy->shift = 0;
  phy->answer = phy->drive = 0;
  phy->value = 1;
}

/* Clause 22 frames, one MDC edge a write. A driven bit changes just after
 * the rising edge that calls for it. */
static void phy_control(struct phy *phy, uint32_t mdio)
{
  int rising = (mdio & 1) && !phy->mdc;
  phy->mdc = mdio & 1;
  if (!(mdio & 8)) {
    phy_idle(phy);
    return;
  }
  if (!rising)
    return;
  int sample = phy_line(phy, mdio);

  if (phy->state == PHY_IDLE) {
    if (sample) {
      phy->ones++;
    } else {
      if (phy->ones >= 32) {
        phy->state = PHY_HEADER;
        phy->count = 1;
        phy->shift = 0;
      }
      phy->ones = 0;
    }
    return;
  }
  phy->shift = phy->shift << 1 | (uint32_t)sample;
  phy->count++;

  if (phy->state == PHY_HEADER && phy->count == 14) {
    uint32_t start = phy->shift >> 12 & 3;
    uint32_t operation = phy->shift >> 10 & 3;
    phy->answer = (int)(phy->shift >> 5 & 0x1F) == phy->address;
    phy->selected = (int)(phy->shift & 0x1F);
    if (start != 1 || (operation != 1 && operation != 2)) {
      phy_idle(phy);
    } else {
      phy->state = operation == 2 ? PHY_READ : PHY_WRITE;
      phy->data = phy->registers[phy->selected];
    }
  } else if (phy->state == PHY_READ) {
    if (phy->answer) {
      if (phy->count == 15) {
        phy->drive = 1;
        phy->value = 0;
      } else if (phy->count < 32) {
        phy->drive = 1;
        phy->value = phy->data >> (31 - phy->count) & 1;
      } else {
        phy->drive = 0;
        phy->value = 1;
      }
    }
    if (phy->count == 32) {
      phy->state = PHY_IDLE;
      phy->ones = 0;
    }
  } else if (phy->state == PHY_WRITE && phy->count == 32) {
    if ((phy->shift >> 16 & 3) == 2 && phy->answer)
      phy->registers[phy->selected] = (uint16_t)phy->shift;
    phy->state = PHY_IDLE;
    phy->ones = 0;
  }
}

static void port_control(struct port *port, uint32_t value)
{
  uint32_t before = port->registers[0];
  if ((value & 2) && !(before & 2)) {
    trace_event(TRACE_ERROR, ERROR_PORT_RESET << 28 | (uint32_t)port->number << 27 | 1u << 26);
    if (port->build >= 0 && !record_complete(&port->records[port->build]))
      record_fail(port, &port->records[port->build], STATUS_PORT_RESET);
  } else if (!(value & 2) && (before & 2)) {
    trace_event(TRACE_ERROR, ERROR_PORT_RESET << 28 | (uint32_t)port->number << 27);
  }
  port->registers[0] = value;
  atomic_store(&port->ring->enabled, (value & 3) == 1);
}

static uint32_t port_read(struct port *port, uint32_t offset, uint32_t *value)
{
  if (offset < 0x0B) {
    *value = port->registers[offset];
    if (offset == 0x0A)
      *value = (*value & 0xF) | (uint32_t)phy_line(&port->phy, *value) << 4;
    return 0;
  }
  switch (offset) {
  case 0x10: *value = (uint32_t)port->committed; return 0;
  case 0x11: *value = (uint32_t)port->crc_errors; return 0;
  case 0x12: *value = (uint32_t)port->filtered; return 0;
  case 0x13: *value = 0; return 0;
  case 0x14: *value = (uint32_t)port->sent; return 0;
  case 0x15: *value = (uint32_t)atomic_load(&emulator.ingress[port->number].pauses); return 0;
  case 0x16: {
    uint32_t words = (uint32_t)(atomic_load(&emulator.ingress[port->number].buffer_peak) + 7) / 8;
    *value = words > 0x7FF ? 0x7FF : words;
    return 0;
  }
  case 0x17: *value = (uint32_t)port->pages_bad; return 0;
  case 0x18: *value = (uint32_t)port->row_groups_failed; return 0;
  default:   return 2;
  }
}

static uint32_t port_write(struct port *port, uint32_t offset, uint32_t data)
{
  if (offset == 0x00) {
    port_control(port, data);
    return 0;
  }
  if (offset == 0x0A) {
    port->registers[offset] = data & 0xF;
    phy_control(&port->phy, data & 0xF);
    return 0;
  }
  if (offset < 0x0A) {
    if (!(port->registers[0] & 1))
      port->registers[offset] = data;
    return 0;
  }
  return offset >= 0x10 && offset <= 0x18 ? 0 : 2;
}

static uint32_t register_read(uint32_t address, int64_t clock, uint32_t *value)
{
  *value = 0;
  if (address >= 0x040 && address < 0x080)
    return port_read(&ports[(address - 0x040) / 0x20], (address - 0x040) % 0x20, value);
  if (address >= 0x200 && address < 0x380) {
    int unit = (int)(address - 0x200) / 0x20;
    int number = (int)((address - 0x200) % 0x20) / 2;
    if (!counter_exists(unit, number))
      return 2;
    if (address & 1) {
      *value = counting.counter_latch;
      return 0;
    }
    apply_walks(clock - COUNTER_LATENCY);
    uint64_t count = counter_read(unit, number);
    counting.counter_latch = (uint32_t)(count >> 32 & 0xFFFF);
    *value = (uint32_t)count;
    return 0;
  }

  uint64_t head_now = counting.ring_head_local;
  uint64_t tail_now = atomic_load_explicit(&emulator.ring_tail, memory_order_acquire);
  switch (address) {
  case 0x000: *value = 0x48595448; return 0;
  case 0x001: *value = 0x00010300; return 0;
  case 0x002: *value = control; return 0;
  case 0x003: *value = domain_reset; return 0;
  case 0x004: {
    uint32_t status = 0x0F | (engine_idle(clock) ? 1u << 6 : 0);
    status |= (ports[0].registers[0] & 2) ? 1u << 4 : 0;
    status |= (ports[1].registers[0] & 2) ? 1u << 5 : 0;
    *value = status;
    return 0;
  }
  case 0x005: *value = codes_used; return 0;
  case 0x006: *value = (uint32_t)dispatch_count; return 0;
  case 0x007: *value = (uint32_t)counting.sequence; return 0;
  case 0x008: case 0x009: return 0;
  case 0x00A: *value = (uint32_t)walk_steps; return 0;
  case 0x00B: *value = (uint32_t)dispatch_stalls; return 0;
  case 0x00C: *value = inject; return 0;
  case 0x00D: *value = (uint32_t)clock; return 0;
  case 0x080: *value = trace_control; return 0;
  case 0x081: *value = (uint32_t)emulator.words_written; return 0;
  case 0x082: {
    uint64_t dropped = atomic_load(&emulator.trace_dropped);
    *value = dropped > LOSS_MAX ? (uint32_t)LOSS_MAX : (uint32_t)dropped;
    return 0;
  }
  case 0x083: *value = (uint32_t)(head_now - tail_now); return 0;
  case 0x084: return 0;
  default:    return 2;
  }
}

static uint32_t register_write(uint32_t address, uint32_t data, int64_t clock)
{
  if (address >= 0x040 && address < 0x080)
    return port_write(&ports[(address - 0x040) / 0x20], (address - 0x040) % 0x20, data);
  switch (address) {
  case 0x002: control = data; return 0;
  case 0x003: domain_reset = data; return 0;
  case 0x00C: inject = data; return 0;
  case 0x080: trace_control = data; return 0;
  case 0x084:
    if (data & 3) {
      apply_walks(clock - COUNTER_LATENCY);
      send_snapshot(clock, 1);
      if (data & 1) {
        clear_counters();
        counting.cleared_since = 1;
      }
    }
    return 0;
  case 0x000: case 0x001: case 0x004: case 0x005: case 0x006: case 0x007: case 0x008:
  case 0x009: case 0x00A: case 0x00B: case 0x00D: case 0x081: case 0x082: case 0x083:
    return 0;
  default:
    return 2;
  }
}

static int serve_mailbox(int64_t now)
{
  struct mailbox *mailbox = &emulator.mailbox;
  if (atomic_load_explicit(&mailbox->state, memory_order_acquire) != MAILBOX_POSTED)
    return 0;
  /* Catch up with every request whose ingress has ended */
  observed_clock = clock_of(now);
  struct port *port;
  for (int p = 0; p < 2; p++)
    take_frames(&ports[p]);
  while ((port = next_due(now)) != NULL)
    process(port, &port->ring->frames[port->processed % FRAME_SLOTS]);

  /* Counter thread drained and waiting */
  int64_t clock = clock_of(now);
  pipeline_drain();
  producer.direct_trace = 1;
  advance_trace(clock);
  if (counting.trace_clock > advanced_clock)
    advanced_clock = counting.trace_clock;
  if (mailbox->write)
    mailbox->status = register_write(mailbox->address, mailbox->data, clock);
  else
    mailbox->status = register_read(mailbox->address, clock, &mailbox->value);
  ring_publish();
  producer.direct_trace = 0;
  atomic_store_explicit(&mailbox->state, MAILBOX_DONE, memory_order_release);
  return 1;
}

/* ============================================================================
 * Thread
 * ========================================================================= */
static void engine_setup(void)
{
  struct settings *settings = &emulator.settings;
  clear_table();
  prefault(entries, sizeof entries);
  prefault(steps, sizeof steps);
  for (int b = 0; b < BUCKETS; b++)
    lock_until[b] = INT64_MIN / 4;
  latency_ps = (int64_t)(settings->latency_us * PS_PER_US);
  drop_state = settings->drop_seed;
  if (settings->drop > 0)
    drop_threshold = settings->drop >= 1 ? UINT64_MAX : (uint64_t)(settings->drop * 18446744073709551616.0);

  for (int p = 0; p < 2; p++) {
    struct port *port = &ports[p];
    port->number = p;
    port->ring = emulator.rings[p];
    port->build = port->active = -1;
    memcpy(port->registers, port_reset_values, sizeof port->registers);
    port->registers[0x02] |= (uint32_t)p;
    port->registers[0x03] |= (uint32_t)p << 8;
    port->registers[0x06] |= (uint32_t)p;
    port->registers[0x07] |= (uint32_t)p << 8;
    port->phy.address = settings->phy_address[p];
    atomic_store(&port->ring->enabled, (port->registers[0] & 3) == 1);
    phy_idle(&port->phy);
  }
}

static void engine_sleep(void)
{
  struct pollfd fds[1] = {{.fd = emulator.engine_wake, .events = POLLIN}};
  struct timespec wait = {.tv_sec = 0, .tv_nsec = 1000000};
  atomic_store(&engine_sleeping, 1);
  int waiting = atomic_load(&emulator.mailbox.state) == MAILBOX_POSTED;
  for (int p = 0; p < 2; p++)
    waiting |= atomic_load(&ports[p].ring->admitted) != ports[p].processed;
  if (!waiting)
    ppoll(fds, 1, &wait, NULL);
  atomic_store(&engine_sleeping, 0);
  uint64_t count;
  if (fds[0].revents & POLLIN && read(emulator.engine_wake, &count, sizeof count) < 0 && errno != EAGAIN)
    fail("engine wake: %s", strerror(errno));
}

void *engine_thread(void *argument)
{
  (void)argument;
  engine_setup();
  nap_begin();
  int64_t last_activity = 0;
  int64_t last_apply = 0;

  while (!atomic_load_explicit(&emulator.stop, memory_order_relaxed)) {
    int64_t now = now_ps();
    int64_t horizon = now - LAG_CLOCKS * PS_PER_CLOCK;
    int active = 0;
    observed_clock = clock_of(now);

    for (int p = 0; p < 2; p++)
      take_frames(&ports[p]);

    /* Due requests */
    struct port *port;
    while ((port = next_due(horizon)) != NULL) {
      process(port, &port->ring->frames[port->processed % FRAME_SLOTS]);
      active = 1;
    }

    int64_t clock = clock_of(horizon);
    request_advance(clock);
    if (clock - last_apply >= 1024) {
      struct step *step = step_begin();
      step->type = STEP_APPLY;
      step->clock = clock - COUNTER_LATENCY;
      producer.made++;
      last_apply = clock;
    }
    step_offer(now);
    active |= serve_mailbox(now);

    /* Idle */
    int pending = 0;
    for (int p = 0; p < 2; p++)
      pending |= ports[p].processed != ports[p].admitted || ports[p].release_last > now;
    if (active || pending || atomic_load_explicit(&emulator.host_present, memory_order_relaxed)) {
      last_activity = now;
      if (!active && napping(pending))
        nap();
    } else if (now - last_activity > 2000 * PS_PER_US) {
      engine_sleep();
    }
  }

  struct timespec used;
  clock_gettime(CLOCK_THREAD_CPUTIME_ID, &used);
  emulator.engine_cpu = (double)used.tv_sec + used.tv_nsec * 1e-9;
  emulator.engine_switches = thread_switches();
  emulator.codes_used = codes_used;
  emulator.dispatches = dispatch_count;
  return NULL;
}
