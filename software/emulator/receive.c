/* ----------------------------------------------------------------------------
 * receive.c : port ingress at the wire rate
 * ------------------------------------------------------------------------- */

#define _GNU_SOURCE

#include <errno.h>
#include <poll.h>
#include <string.h>
#include <time.h>
#include <unistd.h>
#include <linux/sock_diag.h>
#include <sys/socket.h>

#include "emulator.h"

#define STAGE_MAX 4

struct ingress {
  int                number;
  int                fd;
  int                ppm;
  struct frame_ring *ring;
  uint32_t           admitted;
  uint32_t           staged;
  uint32_t           released;
  uint32_t           buffered;
  int                blocked;
  int64_t            wire_free;
  int64_t            room_time;
  int64_t            checked;
  int64_t            settled;
  uint64_t           received;
};

static struct ingress ingresses[2];
static int64_t        realtime_offset;

extern _Atomic int engine_sleeping;

/* ============================================================================
 * Helpers
 * ========================================================================= */
static inline int64_t max64(int64_t a, int64_t b) { return a > b ? a : b; }

static uint32_t frame_bytes(uint32_t payload)
{
  uint32_t frame = payload + 46;
  return (frame < 64 ? 64 : frame) + 20;
}

static int64_t wire_ps(uint32_t bytes, int ppm)
{
  return (int64_t)bytes * PS_PER_BYTE * 1000000 / (1000000 + ppm);
}

static void sample_backlog(struct ingress *in)
{
  uint32_t memory[SK_MEMINFO_VARS];
  socklen_t length = sizeof memory;
  if (getsockopt(in->fd, SOL_SOCKET, SO_MEMINFO, memory, &length) == 0) {
    struct ingress_report *report = &emulator.ingress[in->number];
    if (memory[SK_MEMINFO_RMEM_ALLOC] > report->backlog_peak)
      report->backlog_peak = memory[SK_MEMINFO_RMEM_ALLOC];
  }
}

/* Kernel receive time */
static int64_t arrival_ps(struct msghdr *message, int64_t now)
{
  for (struct cmsghdr *item = CMSG_FIRSTHDR(message); item; item = CMSG_NXTHDR(message, item)) {
    if (item->cmsg_level == SOL_SOCKET && item->cmsg_type == SCM_TIMESTAMPNS) {
      struct timespec stamp;
      memcpy(&stamp, CMSG_DATA(item), sizeof stamp);
      int64_t ns = (int64_t)stamp.tv_sec * 1000000000 + stamp.tv_nsec - realtime_offset;
      int64_t ps = (ns - emulator.start_ns) * 1000;
      return ps < now ? ps : now;
    }
  }
  return now;
}

/* ============================================================================
 * Socket
 * ========================================================================= */
/* Dictionary values are hashed here, off the engine thread, which checks
 * the page itself and hashes again any page left unhashed. */
static void hash_values(struct frame *frame)
{
  const uint8_t *payload = frame->payload;
  uint32_t count = (uint32_t)payload[12] << 8 | payload[13];
  frame->hashed = 0;
  if (frame->length < REQUEST_HEADER_BYTES || frame->length > PAYLOAD_MAX
      || payload[3] != PAGE_DICT || count > MAX_DICT_VALUES
      || frame->length < REQUEST_HEADER_BYTES + 8 * count)
    return;
  for (uint32_t offset = 0; offset < count; offset++) {
    uint64_t word;
    memcpy(&word, payload + REQUEST_HEADER_BYTES + 8 * offset, 8);
    frame->buckets[offset] = (uint16_t)h3_hash(__builtin_bswap64(word));
  }
  frame->hashed = 1;
}

/* Takes at most STAGE_MAX datagrams ahead of ingress, so the rest of the
 * backlog waits in the socket as it would behind PAUSE. */
static int take(struct ingress *in, int64_t now)
{
  uint32_t room = STAGE_MAX - in->staged;
  uint32_t free_slots = FRAME_SLOTS - 1 - (in->admitted + in->staged - in->released);
  if (room > free_slots)
    room = free_slots;
  if (!room)
    return 0;

  struct mmsghdr messages[STAGE_MAX];
  struct iovec vectors[STAGE_MAX];
  char control[STAGE_MAX][CMSG_SPACE(sizeof(struct timespec))];
  for (uint32_t i = 0; i < room; i++) {
    struct frame *frame = &in->ring->frames[(in->admitted + in->staged + i) % FRAME_SLOTS];
    vectors[i] = (struct iovec){.iov_base = frame->payload, .iov_len = DATAGRAM_MAX};
    messages[i].msg_hdr = (struct msghdr){.msg_iov = &vectors[i], .msg_iovlen = 1,
                                          .msg_control = control[i],
                                          .msg_controllen = sizeof control[i]};
    messages[i].msg_len = 0;
  }
  int count = recvmmsg(in->fd, messages, room, MSG_DONTWAIT | MSG_TRUNC, NULL);
  if (count < 0) {
    if (errno != EAGAIN && errno != EWOULDBLOCK && errno != EINTR)
      fail("port %d receive: %s", in->number, strerror(errno));
    count = 0;
  }
  if ((uint32_t)count < room)
    in->checked = now;
  if (!count)
    return 0;

  struct ingress_report *report = &emulator.ingress[in->number];
  int enabled = atomic_load_explicit(&in->ring->enabled, memory_order_relaxed);
  uint32_t kept = 0;
  for (int i = 0; i < count; i++) {
    int64_t arrival = arrival_ps(&messages[i].msg_hdr, now);
    if (emulator.first_request < 0) {
      int64_t expected = -1;
      atomic_compare_exchange_strong(&emulator.first_request, &expected, arrival);
    }
    if (!enabled) {
      report->ignored++;
      continue;
    }
    struct frame *frame = &in->ring->frames[(in->admitted + in->staged + kept) % FRAME_SLOTS];
    if (kept != (uint32_t)i)
      memcpy(frame->payload, vectors[i].iov_base,
             messages[i].msg_len < DATAGRAM_MAX ? messages[i].msg_len : DATAGRAM_MAX);
    frame->length = messages[i].msg_len;
    hash_values(frame);

    /* A datagram stamped before the bound already given to the engine is
     * taken to arrive at that bound, to keep the merge of the ports in order. */
    frame->start = max64(arrival, in->settled);
    kept++;
    if ((++in->received & 31) == 0)
      sample_backlog(in);
  }
  in->staged += kept;
  return 1;
}

/* ============================================================================
 * Ingress
 * ========================================================================= */
static void release_frames(struct ingress *in, int64_t now)
{
  uint32_t processed = atomic_load_explicit(&in->ring->processed, memory_order_acquire);
  while (in->released != processed) {
    struct frame *frame = &in->ring->frames[in->released % FRAME_SLOTS];
    if (frame->release > now)
      break;
    in->buffered -= frame->wire_bytes;
    in->room_time = frame->release;
    in->released++;
  }
}

/* Starts staged frames while the wire is free and the receive buffer has
 * room for them. */
static int admit(struct ingress *in, int64_t now)
{
  struct ingress_report *report = &emulator.ingress[in->number];
  int moved = 0;

  while (in->staged) {
    struct frame *frame = &in->ring->frames[in->admitted % FRAME_SLOTS];
    uint32_t bytes = frame_bytes(frame->length);
    if (in->wire_free > now)
      break;
    if (in->buffered && in->buffered + bytes > BUFFER_BYTES) {
      if (!in->blocked) {
        in->blocked = 1;
        atomic_fetch_add_explicit(&report->pauses, 1, memory_order_relaxed);
        sample_backlog(in);
      }
      break;
    }
    in->blocked = 0;

    int64_t start = max64(max64(in->wire_free, frame->start), in->room_time);
    frame->start = start;
    frame->end = start + wire_ps(bytes, in->ppm);
    frame->wire_bytes = bytes;
    in->wire_free = frame->end;
    in->buffered += bytes;
    if (in->buffered > atomic_load_explicit(&report->buffer_peak, memory_order_relaxed))
      atomic_store_explicit(&report->buffer_peak, in->buffered, memory_order_relaxed);
    /* The busy span starts at the first page other than a column reset,
     * because a run's start sequence sends its column reset alone and
     * waits for the reply before the streams begin. */
    int lone_reset = !report->stream_frames && frame->length > 3
                     && frame->payload[3] == PAGE_COLUMN_RESET;
    if (!lone_reset) {
      if (!report->stream_frames)
        report->first_start = start;
      report->last_end = frame->end;
      report->wire_sum += frame->end - start;
      report->stream_frames++;
    }
    report->frames++;
    report->bytes += frame->length;
    in->admitted++;
    in->staged--;
    moved = 1;
  }
  return moved;
}

/* Publishes the frames and a bound on the start of any later frame: the
 * free wire, and the arrival of the next datagram or, with none, the last
 * time the socket was seen empty. */
static void publish(struct ingress *in)
{
  int64_t bound = in->wire_free;
  if (in->staged)
    bound = max64(bound, in->ring->frames[in->admitted % FRAME_SLOTS].start);
  else
    bound = max64(bound, in->checked);
  if (bound > in->settled)
    in->settled = bound;
  atomic_store_explicit(&in->ring->staged, in->staged, memory_order_relaxed);
  atomic_store_explicit(&in->ring->admitted, in->admitted, memory_order_release);
  atomic_store_explicit(&in->ring->settled, in->settled, memory_order_release);
}

/* ============================================================================
 * Thread
 * ========================================================================= */
static void receive_sleep(void)
{
  struct pollfd fds[2] = {
    {.fd = ingresses[0].fd, .events = POLLIN},
    {.fd = ingresses[1].fd, .events = POLLIN},
  };
  struct timespec wait = {.tv_sec = 0, .tv_nsec = 1000000};
  ppoll(fds, 2, &wait, NULL);
}

void *receive_thread(void *argument)
{
  (void)argument;
  struct timespec real, monotonic;
  clock_gettime(CLOCK_REALTIME, &real);
  clock_gettime(CLOCK_MONOTONIC, &monotonic);
  realtime_offset = ((int64_t)real.tv_sec - monotonic.tv_sec) * 1000000000
                    + real.tv_nsec - monotonic.tv_nsec;
  for (int p = 0; p < 2; p++) {
    struct ingress *in = &ingresses[p];
    in->number = p;
    in->fd = emulator.port_fd[p];
    in->ppm = emulator.settings.ppm[p];
    in->ring = emulator.rings[p];
    int on = 1;
    if (setsockopt(in->fd, SOL_SOCKET, SO_TIMESTAMPNS, &on, sizeof on) < 0)
      fail("port %d receive stamps: %s", p, strerror(errno));
  }
  int64_t last_activity = 0;
  nap_begin();

  while (!atomic_load_explicit(&emulator.stop, memory_order_relaxed)) {
    int active = 0;
    int pending = 0;

    for (int p = 0; p < 2; p++) {
      struct ingress *in = &ingresses[p];
      int64_t now = now_ps();
      release_frames(in, now);
      active |= take(in, now);
      active |= admit(in, now);
      publish(in);
      pending |= in->staged || in->released != in->admitted;
    }
    atomic_thread_fence(memory_order_seq_cst);
    if (active && atomic_load_explicit(&engine_sleeping, memory_order_relaxed)) {
      uint64_t one = 1;
      if (write(emulator.engine_wake, &one, sizeof one) < 0 && errno != EAGAIN)
        fail("engine wake: %s", strerror(errno));
    }

    /* Idle */
    int64_t now = now_ps();
    int present = atomic_load_explicit(&emulator.host_present, memory_order_relaxed);
    if (active || pending || present) {
      last_activity = now;
      if (!active && napping(pending))
        nap();
    } else if (now - last_activity > 2000 * PS_PER_US) {
      receive_sleep();
    }
  }

  struct timespec used;
  clock_gettime(CLOCK_THREAD_CPUTIME_ID, &used);
  emulator.receive_cpu = (double)used.tv_sec + used.tv_nsec * 1e-9;
  emulator.receive_switches = thread_switches();
  return NULL;
}
