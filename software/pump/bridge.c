/* ----------------------------------------------------------------------------
 * bridge.c : trace readout and bridge resynchronization
 * ------------------------------------------------------------------------- */

#include "pump.h"

#include <errno.h>
#include <fcntl.h>
#include <poll.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>


#define OP_REG_READ     0x1
#define OP_TRACE_READ   0x3
#define STATUS_DONE     0
#define STATUS_UNKNOWN  3
#define GROUPS_MAX      64
#define GROUP_WORDS     9
#define VERSION_ADDRESS 0x001

/* An empty readout holds its command back this long, so an idle trace does
 * not cost a full queue of commands every round trip. */
#define TRACE_IDLE      0.0002

#define IN_STEP   0
#define SILENCE   1
#define SEEKING   2

static int saved_flags = -1;
static uint64_t gap_offset, gap_discard_base;

static uint32_t le32(const uint8_t *data)
{
  return (uint32_t)data[0] | (uint32_t)data[1] << 8 | (uint32_t)data[2] << 16
         | (uint32_t)data[3] << 24;
}

/* ============================================================================
 * Open and close
 * ========================================================================= */
int bridge_open(struct bridge *bridge, const char *spec, int trace, int queue)
{
  memset(bridge, 0, sizeof(*bridge));
  bridge->fd = -1;
  bridge->trace = trace;
  bridge->queue = queue;
  if (spec == NULL)
    return 0;

  if (strncmp(spec, "fd:", 3) == 0) {
    char *end;
    long number = strtol(spec + 3, &end, 10);
    if (*end != 0 || number < 0 || fcntl((int)number, F_GETFL) < 0)
      fail("--bridge %s: not an open file descriptor", spec);
    bridge->fd = (int)number;
  } else if (strncmp(spec, "unix:", 5) == 0) {
    struct sockaddr_un address;
    memset(&address, 0, sizeof(address));
    address.sun_family = AF_UNIX;
    if (strlen(spec + 5) >= sizeof(address.sun_path))
      fail("--bridge %s: path too long", spec);
    strcpy(address.sun_path, spec + 5);
    bridge->fd = socket(AF_UNIX, SOCK_STREAM | SOCK_CLOEXEC, 0);
    if (bridge->fd < 0 || connect(bridge->fd, (struct sockaddr *)&address, sizeof(address)) != 0)
      fail("bridge %s: %s", spec, strerror(errno));
  } else {
    bridge->fd = open(spec, O_RDWR | O_NOCTTY | O_CLOEXEC);
    if (bridge->fd < 0)
      fail("bridge %s: %s", spec, strerror(errno));
  }

  /* The file description is shared with the parent on fd:N, so its flags
   * are put back before exit. */
  saved_flags = fcntl(bridge->fd, F_GETFL);
  fcntl(bridge->fd, F_SETFL, saved_flags | O_NONBLOCK);
  bridge->input = malloc(BRIDGE_IN_BYTES);
  bridge->gaps = tmpfile();
  if (bridge->input == NULL || bridge->gaps == NULL)
    fail("no memory or temporary file for the bridge");
  touch_pages(bridge->input, BRIDGE_IN_BYTES);
  return 0;
}

void bridge_restore(struct bridge *bridge)
{
  if (bridge->fd >= 0 && saved_flags >= 0)
    fcntl(bridge->fd, F_SETFL, saved_flags);
}

/* ============================================================================
 * Commands
 * ========================================================================= */
static void send_words(struct bridge *bridge, const uint32_t *words, int count)
{
  uint8_t bytes[4 * COMMAND_QUEUE];
  size_t length = 0, done = 0;
  for (int k = 0; k < count; k++)
    for (int b = 0; b < 4; b++)
      bytes[length++] = (uint8_t)(words[k] >> (8 * b));

  while (done < length) {
    ssize_t written = write(bridge->fd, bytes + done, length - done);
    if (written > 0) {
      done += (size_t)written;
      continue;
    }
    if (written < 0 && errno != EAGAIN && errno != EWOULDBLOCK && errno != EINTR)
      fail("bridge: cannot write: %s", strerror(errno));
    struct pollfd wait = {bridge->fd, POLLOUT, 0};
    if (poll(&wait, 1, 1000) == 0)
      fail("bridge: a command could not be written for 1 s");
  }
}

static void queue_commands(struct bridge *bridge, int opcode, uint32_t argument, int count,
                           double time)
{
  uint32_t words[COMMAND_QUEUE];
  for (int k = 0; k < count; k++) {
    words[k] = (uint32_t)opcode << 28 | (argument & 0xFFFF);
    if (bridge->count == 0)
      bridge->oldest_since = time;
    bridge->opcodes[(bridge->first + bridge->count) % COMMAND_QUEUE] = (uint8_t)opcode;
    bridge->count++;
    bridge->commands++;
  }
  send_words(bridge, words, count);
}

void bridge_start(struct bridge *bridge)
{
  if (bridge->fd >= 0 && bridge->trace)
    queue_commands(bridge, OP_REG_READ, VERSION_ADDRESS, 1, now());
}

/* ============================================================================
 * Readout held back by one response
 * ========================================================================= */
/* A response cut by a bridge reset makes the next one be read as its tail,
 * and that shows only at the header after it. Each readout is therefore
 * written once the next header is found in step, and dropped otherwise. */
static void release_held(struct bridge *bridge)
{
  if (bridge->held_bytes) {
    output_put(&pump.trace, bridge->held, bridge->held_bytes);
    bridge->held_bytes = 0;
  }
}

/* ============================================================================
 * Resynchronization
 * ========================================================================= */
static void start_resync(struct bridge *bridge, double time)
{
  bridge->resyncs++;
  gap_offset = pump.trace.written / (4 * GROUP_WORDS) * 8;
  gap_discard_base = bridge->discarded;
  bridge->discarded += bridge->level + bridge->held_bytes;
  bridge->groups -= bridge->held_bytes / (4 * GROUP_WORDS);
  bridge->held_bytes = 0;
  bridge->level = 0;
  bridge->first += bridge->count;
  bridge->count = 0;
  bridge->resync = SILENCE;
  bridge->last_byte = time;
}

static void seek_version(struct bridge *bridge, double time)
{
  uint8_t pattern[8];
  uint32_t header = (uint32_t)OP_REG_READ << 28 | VERSION_ADDRESS;
  size_t width = bridge->version_known ? 8 : 4;
  for (int b = 0; b < 4; b++) {
    pattern[b] = (uint8_t)(header >> (8 * b));
    pattern[4 + b] = (uint8_t)(bridge->version >> (8 * b));
  }

  for (size_t at = 0; at + 8 <= bridge->level; at++) {
    if (memcmp(bridge->input + at, pattern, width) != 0)
      continue;
    if (!bridge->version_known) {
      bridge->version = le32(bridge->input + at + 4);
      bridge->version_known = 1;
    }
    bridge->discarded += bridge->level - 8;
    bridge->level = 0;
    bridge->resync = IN_STEP;
    bridge->oldest_since = time;
    fprintf(bridge->gaps, "%s{\"word_offset\": %llu, \"discarded_bytes\": %llu}",
            bridge->resyncs > 1 ? ", " : "", (unsigned long long)gap_offset,
            (unsigned long long)(bridge->discarded - gap_discard_base));
    return;
  }

  /* keep a tail that may start the pattern */
  if (bridge->level > 7) {
    size_t drop = bridge->level - 7;
    bridge->discarded += drop;
    memmove(bridge->input, bridge->input + drop, 7);
    bridge->level = 7;
  }
}

/* ============================================================================
 * Responses
 * ========================================================================= */
static void parse(struct bridge *bridge, double time)
{
  size_t at = 0;
  while (bridge->level - at >= 4) {
    const uint8_t *word = bridge->input + at;
    uint32_t header = le32(word);
    int opcode = (int)(header >> 28), status = (int)(header >> 24) & 0xF;
    uint32_t low = header & 0xFFFF;
    if (bridge->count == 0
        || (opcode != bridge->opcodes[bridge->first % COMMAND_QUEUE] && status != STATUS_UNKNOWN)) {
      start_resync(bridge, time);
      return;
    }
    size_t words = 1;
    if (opcode == OP_REG_READ)
      words = 2;
    else if (opcode == OP_TRACE_READ && status == STATUS_DONE)
      words = 1 + GROUP_WORDS * (size_t)low;
    if (opcode == OP_TRACE_READ && status == STATUS_DONE && low > GROUPS_MAX) {
      start_resync(bridge, time);
      return;
    }
    release_held(bridge);
    if (bridge->level - at < 4 * words)
      break;

    if (opcode == OP_TRACE_READ) {
      if (status == STATUS_DONE && low) {
        memcpy(bridge->held, word + 4, 4 * GROUP_WORDS * (size_t)low);
        bridge->held_bytes = 4 * GROUP_WORDS * (size_t)low;
        bridge->groups += low;
      }
      if (status != STATUS_DONE || low == 0)
        bridge->idle_until = time + TRACE_IDLE;
    } else if (opcode == OP_REG_READ && low == VERSION_ADDRESS && status == STATUS_DONE
               && !bridge->version_known) {
      bridge->version = le32(word + 4);
      bridge->version_known = 1;
    }
    bridge->first++;
    bridge->count--;
    bridge->responses++;
    bridge->oldest_since = time;
    at += 4 * words;
  }
  memmove(bridge->input, bridge->input + at, bridge->level - at);
  bridge->level -= at;
}

int bridge_service(struct bridge *bridge, double time, double deadline, int keep_reading)
{
  int moved = 0;
  if (bridge->fd < 0)
    return 0;

  for (;;) {
    ssize_t count = read(bridge->fd, bridge->input + bridge->level,
                         BRIDGE_IN_BYTES - bridge->level);
    if (count < 0 && errno == EINTR)
      continue;
    if (count < 0 && (errno == EAGAIN || errno == EWOULDBLOCK))
      break;
    if (count < 0)
      fail("bridge: cannot read: %s", strerror(errno));
    if (count == 0)
      fail("bridge: closed by the board");
    bridge->level += (size_t)count;
    bridge->last_byte = time;
    moved = 1;
    if (bridge->resync == SILENCE) {
      bridge->discarded += bridge->level;
      bridge->level = 0;
    } else if (bridge->resync == SEEKING) {
      seek_version(bridge, time);
    } else {
      parse(bridge, time);
    }
  }

  if (bridge->resync == IN_STEP && bridge->count > 0 && time - bridge->oldest_since > deadline) {
    bridge->deadlines++;
    start_resync(bridge, time);
  }
  if (bridge->resync == SILENCE && time - bridge->last_byte >= deadline) {
    uint32_t command = (uint32_t)OP_REG_READ << 28 | VERSION_ADDRESS;
    send_words(bridge, &command, 1);
    bridge->commands++;
    bridge->resync = SEEKING;
    bridge->resync_sent = time;
  }
  if (bridge->resync == SEEKING && time - bridge->resync_sent > deadline) {
    bridge->resync = SILENCE;
    bridge->last_byte = time;
  }

  if (bridge->resync == IN_STEP && bridge->trace && keep_reading && bridge->version_known
      && bridge->count < bridge->queue && time >= bridge->idle_until)
    queue_commands(bridge, OP_TRACE_READ, GROUPS_MAX, bridge->queue - (int)bridge->count, time);
  return moved;
}

int bridge_idle(struct bridge *bridge)
{
  if (bridge->fd >= 0 && (bridge->count || bridge->resync != IN_STEP))
    return 0;
  release_held(bridge);
  return 1;
}

double bridge_wake(const struct bridge *bridge, double deadline, int keep_reading)
{
  double wake = 1e30;
  if (bridge->fd < 0)
    return wake;
  if (bridge->resync == IN_STEP && bridge->count > 0)
    wake = bridge->oldest_since + deadline;
  if (bridge->resync == SILENCE)
    wake = bridge->last_byte + deadline;
  if (bridge->resync == SEEKING)
    wake = bridge->resync_sent + deadline;
  if (bridge->resync == IN_STEP && bridge->trace && keep_reading && bridge->version_known
      && bridge->count < bridge->queue && bridge->idle_until < wake)
    wake = bridge->idle_until;
  return wake;
}
