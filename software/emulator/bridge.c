/* ----------------------------------------------------------------------------
 * bridge.c : bridge commands, trace readout and reply sending
 * ------------------------------------------------------------------------- */

#define _GNU_SOURCE

#include <errno.h>
#include <poll.h>
#include <string.h>
#include <time.h>
#include <unistd.h>
#include <sys/socket.h>

#include "emulator.h"

#define OP_REG_READ    0x1
#define OP_REG_WRITE   0x2
#define OP_TRACE_READ  0x3
#define STATUS_OPCODE  0x3

#define RESPONSE_SLOTS 256
#define RESPONSE_WORDS (1 + GROUPS_MAX * (GROUP_WORDS + 1))
#define INPUT_BYTES    65536
#define SEND_BATCH     64

struct response {
  int64_t  due;
  uint32_t words;
  uint32_t trace_words;
  uint64_t overflow_sum;
  uint32_t data[RESPONSE_WORDS];
};

static struct response responses[RESPONSE_SLOTS];
static uint32_t        response_head;
static uint32_t        response_tail;
static size_t          response_sent;
static int64_t         bridge_free;

static int             client = -1;
static uint8_t         input[INPUT_BYTES];
static size_t          input_length;
static uint64_t        ring_tail;
static uint64_t        readout_loss;

_Atomic int bridge_sleeping;
int bridge_wake;
extern _Atomic int engine_sleeping;

/* ============================================================================
 * Register commands
 * ========================================================================= */
static int send_replies(int port, int64_t now);

/* The engine thread can be waiting for a free reply slot, so replies are
 * still sent while a register command waits for it. */
static uint32_t engine_call(int is_write, uint32_t address, uint32_t data, uint32_t *value)
{
  struct mailbox *mailbox = &emulator.mailbox;
  mailbox->write = is_write;
  mailbox->address = address;
  mailbox->data = data;
  atomic_store(&mailbox->state, MAILBOX_POSTED);
  if (atomic_load(&engine_sleeping)) {
    uint64_t one = 1;
    if (write(emulator.engine_wake, &one, sizeof one) < 0 && errno != EAGAIN)
      fail("engine wake: %s", strerror(errno));
  }
  while (atomic_load_explicit(&mailbox->state, memory_order_acquire) != MAILBOX_DONE) {
    if (atomic_load_explicit(&emulator.stop, memory_order_relaxed))
      return 1;
    int64_t now = now_ps();
    send_replies(0, now);
    send_replies(1, now);
  }
  *value = mailbox->value;
  uint32_t status = mailbox->status;
  atomic_store_explicit(&mailbox->state, MAILBOX_EMPTY, memory_order_release);
  return status;
}

/* ============================================================================
 * Trace readout
 * ========================================================================= */
static void trace_read(struct response *response, uint32_t wanted)
{
  uint64_t head = atomic_load_explicit(&emulator.ring_head, memory_order_acquire);
  uint64_t available = head - ring_tail + (readout_loss ? 1 : 0);
  uint64_t groups = (available + GROUP_WORDS - 1) / GROUP_WORDS;
  if (groups > wanted)
    groups = wanted;
  if (groups > GROUPS_MAX)
    groups = GROUPS_MAX;
  uint64_t take = available < GROUP_WORDS * groups ? available : GROUP_WORDS * groups;

  response->data[0] = (uint32_t)OP_TRACE_READ << 28 | (uint32_t)groups;
  response->words = 1 + (uint32_t)groups * (GROUP_WORDS + 1);
  uint32_t *out = response->data + 1;
  for (uint64_t group = 0; group < groups; group++, out += GROUP_WORDS + 1) {
    uint32_t types = 0;
    for (int k = 0; k < GROUP_WORDS; k++) {
      uint64_t word = (uint64_t)TRACE_PAD << 32;
      if (take) {
        if (readout_loss) {
          word = (uint64_t)TRACE_OVERFLOW << 32 | readout_loss;
          readout_loss = 0;
        } else {
          word = emulator.ring[ring_tail % RING_WORDS];
          ring_tail++;
        }
        take--;
        uint32_t kind = (uint32_t)(word >> 32);
        if (kind == TRACE_OVERFLOW)
          response->overflow_sum += (uint32_t)word;
        else
          response->trace_words++;
      }
      out[k] = (uint32_t)word;
      types |= (uint32_t)(word >> 32 & 0xF) << (4 * k);
    }
    out[GROUP_WORDS] = types;
  }
  atomic_store_explicit(&emulator.ring_tail, ring_tail, memory_order_release);
  emulator.trace_reads++;
  emulator.trace_words_read += response->trace_words;
}

/* Responses that will never be sent lose their trace words, which are
 * counted into an OVERFLOW word ahead of the next readout. A response already
 * partly sent counts as read. */
static void discard_responses(void)
{
  for (uint32_t index = response_head; index != response_tail; index++) {
    struct response *response = &responses[index % RESPONSE_SLOTS];
    if (index == response_head && response_sent) {
      atomic_fetch_add(&emulator.trace_dropped, response->overflow_sum);
      continue;
    }
    uint64_t lost = readout_loss + response->trace_words + response->overflow_sum;
    readout_loss = lost > LOSS_MAX ? LOSS_MAX : lost;
    emulator.readout_lost += response->trace_words;
    emulator.responses_discarded++;
  }
  response_head = response_tail;
  response_sent = 0;
  input_length = 0;
}

/* ============================================================================
 * Commands
 * ========================================================================= */
static int parse_commands(int64_t now)
{
  size_t offset = 0;
  int taken = 0;

  while (input_length - offset >= 4 && response_tail - response_head < RESPONSE_SLOTS) {
    uint32_t command;
    memcpy(&command, input + offset, 4);
    uint32_t opcode = command >> 28;
    uint32_t field = command & 0xFFFF;
    struct response *response = &responses[response_tail % RESPONSE_SLOTS];
    response->trace_words = 0;
    response->overflow_sum = 0;

    if (opcode == OP_REG_WRITE) {
      if (input_length - offset < 8)
        break;
      uint32_t data;
      uint32_t unused;
      memcpy(&data, input + offset + 4, 4);
      uint32_t status = engine_call(1, field, data, &unused);
      response->data[0] = opcode << 28 | status << 24 | field;
      response->words = 1;
      offset += 8;
    } else if (opcode == OP_REG_READ) {
      uint32_t value = 0;
      uint32_t status = engine_call(0, field, 0, &value);
      response->data[0] = opcode << 28 | status << 24 | field;
      response->data[1] = value;
      response->words = 2;
      offset += 4;
    } else if (opcode == OP_TRACE_READ) {
      trace_read(response, field);
      offset += 4;
    } else {
      response->data[0] = opcode << 28 | STATUS_OPCODE << 24 | field;
      response->words = 1;
      offset += 4;
    }

    /* Response time */
    int64_t wire_end = bridge_free + (int64_t)response->words * BRIDGE_PS_PER_WORD;
    response->due = now + BRIDGE_TRIP_PS > wire_end ? now + BRIDGE_TRIP_PS : wire_end;
    bridge_free = response->due;
    response_tail++;
    emulator.bridge_commands++;
    taken = 1;
  }
  memmove(input, input + offset, input_length - offset);
  input_length -= offset;
  return taken;
}

static void drop_client(void)
{
  atomic_store(&emulator.host_present, 0);
  discard_responses();
  close(client);
  client = -1;
}

static int serve_client(int64_t now)
{
  int active = 0;

  if (client < 0) {
    client = accept4(emulator.bridge_fd, NULL, NULL, SOCK_NONBLOCK | SOCK_CLOEXEC);
    if (client < 0) {
      if (errno != EAGAIN && errno != EWOULDBLOCK && errno != EINTR)
        fail("bridge accept: %s", strerror(errno));
      return 0;
    }
    emulator.bridge_connections++;
    atomic_store(&emulator.host_present, 1);
    if (atomic_load(&engine_sleeping)) {
      uint64_t one = 1;
      if (write(emulator.engine_wake, &one, sizeof one) < 0 && errno != EAGAIN)
        fail("engine wake: %s", strerror(errno));
    }
    input_length = 0;
    response_sent = 0;
  }

  if (input_length < INPUT_BYTES && response_tail - response_head < RESPONSE_SLOTS) {
    ssize_t length = recv(client, input + input_length, INPUT_BYTES - input_length, MSG_DONTWAIT);
    if (length == 0) {
      drop_client();
      return 1;
    }
    if (length < 0 && errno != EAGAIN && errno != EWOULDBLOCK && errno != EINTR) {
      drop_client();
      return 1;
    }
    if (length > 0) {
      input_length += (size_t)length;
      active = 1;
    }
  }
  active |= parse_commands(now);

  /* Due responses */
  while (response_head != response_tail) {
    struct response *response = &responses[response_head % RESPONSE_SLOTS];
    if (response->due > now)
      break;
    size_t bytes = 4 * (size_t)response->words;
    ssize_t sent = send(client, (uint8_t *)response->data + response_sent, bytes - response_sent,
                        MSG_DONTWAIT | MSG_NOSIGNAL);
    if (sent < 0) {
      if (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR)
        break;
      drop_client();
      return 1;
    }
    active = 1;
    response_sent += (size_t)sent;
    if (response_sent < bytes)
      break;
    atomic_fetch_add(&emulator.trace_dropped, response->overflow_sum);
    response_sent = 0;
    response_head++;
  }
  return active;
}

/* ============================================================================
 * Replies
 * ========================================================================= */
static int send_replies(int port, int64_t now)
{
  struct reply_queue *queue = emulator.replies[port];
  uint32_t head = atomic_load_explicit(&queue->head, memory_order_relaxed);
  uint32_t tail = atomic_load_explicit(&queue->tail, memory_order_acquire);
  struct mmsghdr messages[SEND_BATCH];
  struct iovec vectors[SEND_BATCH];
  unsigned count = 0;

  while (head + count != tail && count < SEND_BATCH) {
    struct reply_slot *slot = &queue->slots[(head + count) % REPLY_SLOTS];
    if (slot->due > now || slot->steps > steps_done())
      break;
    vectors[count].iov_base = slot->payload;
    vectors[count].iov_len = slot->length;
    memset(&messages[count], 0, sizeof messages[count]);
    messages[count].msg_hdr.msg_name = &emulator.settings.reply[port];
    messages[count].msg_hdr.msg_namelen = sizeof emulator.settings.reply[port];
    messages[count].msg_hdr.msg_iov = &vectors[count];
    messages[count].msg_hdr.msg_iovlen = 1;
    count++;
  }
  if (!count)
    return 0;

  int sent = sendmmsg(emulator.port_fd[port], messages, count, MSG_DONTWAIT);
  if (sent < 0) {
    if (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR)
      return 0;
    emulator.replies_failed[port]++;
    sent = 1;
  }
  atomic_store_explicit(&queue->head, head + (uint32_t)sent, memory_order_release);
  return 1;
}

static int replies_waiting(void)
{
  for (int port = 0; port < 2; port++) {
    struct reply_queue *queue = emulator.replies[port];
    if (atomic_load(&queue->head) != atomic_load(&queue->tail))
      return 1;
  }
  return 0;
}

/* ============================================================================
 * Thread
 * ========================================================================= */
static void bridge_sleep(void)
{
  struct pollfd fds[2] = {
    {.fd = client >= 0 ? client : emulator.bridge_fd, .events = POLLIN},
    {.fd = bridge_wake, .events = POLLIN},
  };
  struct timespec wait = {.tv_sec = 0, .tv_nsec = 1000000};
  atomic_store(&bridge_sleeping, 1);
  if (!replies_waiting())
    ppoll(fds, 2, &wait, NULL);
  atomic_store(&bridge_sleeping, 0);
  uint64_t count;
  if (fds[1].revents & POLLIN && read(bridge_wake, &count, sizeof count) < 0 && errno != EAGAIN)
    fail("bridge wake: %s", strerror(errno));
}

void *bridge_thread(void *argument)
{
  (void)argument;
  int64_t last_activity = 0;
  int reset_done = emulator.settings.bridge_reset_after < 0;
  prefault(responses, sizeof responses);
  nap_begin();
  int64_t reset_delay = (int64_t)(emulator.settings.bridge_reset_after * 1e12);

  while (!atomic_load_explicit(&emulator.stop, memory_order_relaxed)) {
    int64_t now = now_ps();
    int active = 0;

    for (int port = 0; port < 2; port++)
      active |= send_replies(port, now);
    active |= serve_client(now);

    /* Bridge reset */
    int64_t first = atomic_load(&emulator.first_request);
    if (!reset_done && first >= 0 && now >= first + reset_delay) {
      discard_responses();
      emulator.bridge_resets++;
      reset_done = 1;
    }

    if (active || response_head != response_tail || replies_waiting()
        || atomic_load_explicit(&emulator.host_present, memory_order_relaxed)) {
      last_activity = now;
      if (!active && napping(0))
        nap();
    } else if (now - last_activity > 2000 * PS_PER_US) {
      bridge_sleep();
    }
  }

  if (client >= 0)
    close(client);
  struct timespec used;
  clock_gettime(CLOCK_THREAD_CPUTIME_ID, &used);
  emulator.bridge_cpu = (double)used.tv_sec + used.tv_nsec * 1e-9;
  emulator.bridge_switches = thread_switches();
  return NULL;
}
