/* ----------------------------------------------------------------------------
 * ports.c : port windows, loss rule and data reply check
 * ------------------------------------------------------------------------- */

#include "pump.h"

#include <arpa/inet.h>
#include <errno.h>
#include <stdarg.h>
#include <stdlib.h>
#include <string.h>
#include <netinet/udp.h>
#include <sys/socket.h>
#include <unistd.h>


#define SOCKET_BYTES_PER_PAGE 4096
#define STREAM_RING_BYTES     (1 << 20)
#define RATE_CREDIT           1e-3
#define SEGMENTS_MAX          44
#define SEGMENT_BYTES_MAX     65000

static const char *const status_names[] = {
  "OK", "TABLE_FULL", "ECC_ERROR", "WALK_LIMIT", "OUT_OF_RANGE", "FRAGMENT_GAP",
  "DICT_INCOMPLETE", "NO_REMAP", "PORT_RESET", "COLUMN_RESET", "BAD_PAGE"
};

static const char *status_name(int status, char *spare)
{
  if (status >= 0 && status < (int)(sizeof(status_names) / sizeof(status_names[0])))
    return status_names[status];
  snprintf(spare, 8, "0x%02x", status & 0xFF);
  return spare;
}

static uint16_t get16(const uint8_t *data)
{
  return (uint16_t)(data[0] << 8 | data[1]);
}

static uint32_t get32(const uint8_t *data)
{
  return (uint32_t)data[0] << 24 | (uint32_t)data[1] << 16 | (uint32_t)data[2] << 8 | data[3];
}

static void note(char (*list)[256], long *count, const char *format, ...)
  __attribute__((format(printf, 3, 4)));

static void note(char (*list)[256], long *count, const char *format, ...)
{
  if (*count < PROBLEMS_KEPT) {
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(list[*count], 256, format, arguments);
    va_end(arguments);
  }
  (*count)++;
}

#define problem(...)   note(pump.problems, &pump.problem_count, __VA_ARGS__)
#define unmatched(...) note(pump.unmatched, &pump.unmatched_count, __VA_ARGS__)

/* ============================================================================
 * Open
 * ========================================================================= */
static int parse_address(const char *text, size_t length, struct sockaddr_in *address)
{
  char host[64];
  const char *colon = memchr(text, ':', length);
  if (colon == NULL || (size_t)(colon - text) >= sizeof(host))
    return -1;
  memcpy(host, text, (size_t)(colon - text));
  host[colon - text] = 0;
  char *end;
  long number = strtol(colon + 1, &end, 10);
  if (end != text + length || number <= 0 || number > 65535)
    return -1;
  memset(address, 0, sizeof(*address));
  address->sin_family = AF_INET;
  address->sin_port = htons((uint16_t)number);
  return inet_pton(AF_INET, host, &address->sin_addr) == 1 ? 0 : -1;
}

int port_open(struct port *port, const struct settings *settings, int number)
{
  const char *text = settings->port_text[number];
  const char *comma = strchr(text, ',');

  memset(port, 0, sizeof(*port));
  port->number = number;
  if (comma == NULL || parse_address(text, (size_t)(comma - text), &port->listen_on) != 0
      || parse_address(comma + 1, strlen(comma + 1), &port->send_to) != 0)
    fail("--port%d %s: not LISTEN_ADDRESS:PORT,SEND_ADDRESS:PORT", number, text);

  /* Reply socket sized to hold the whole window */
  port->fd = socket(AF_INET, SOCK_DGRAM | SOCK_NONBLOCK | SOCK_CLOEXEC, 0);
  if (port->fd < 0)
    fail("port %d: socket: %s", number, strerror(errno));
  int size = settings->window * SOCKET_BYTES_PER_PAGE;
  setsockopt(port->fd, SOL_SOCKET, SO_RCVBUF, &size, sizeof(size));
  socklen_t length = sizeof(port->receive_buffer);
  getsockopt(port->fd, SOL_SOCKET, SO_RCVBUF, &port->receive_buffer, &length);
  if (bind(port->fd, (struct sockaddr *)&port->listen_on, sizeof(port->listen_on)) != 0)
    fail("port %d: cannot listen on %s: %s", number, text, strerror(errno));

  /* Requests leave by a socket of their own, so the freeing of sent
   * datagrams does not wake the receiving thread. */
  struct sockaddr_in source = port->listen_on;
  source.sin_port = 0;
  port->send_fd = socket(AF_INET, SOCK_DGRAM | SOCK_NONBLOCK | SOCK_CLOEXEC, 0);
  if (port->send_fd < 0 || bind(port->send_fd, (struct sockaddr *)&source, sizeof(source)) != 0)
    fail("port %d: cannot open its sending socket: %s", number, strerror(errno));

  /* Window, row groups and their remaps */
  port->window = settings->window;
  port->slots = calloc((size_t)port->window, sizeof(struct slot));
  port->group_capacity = port->window + 2;
  port->groups = calloc((size_t)port->group_capacity, sizeof(struct row_group));
  port->remaps = malloc((size_t)port->group_capacity * DICT_SIZE_MAX * sizeof(uint16_t));
  port->record.body = malloc(RECORD_BODY_MAX);
  if (port->slots == NULL || port->groups == NULL || port->remaps == NULL
      || port->record.body == NULL)
    fail("no memory for a window of %d pages", port->window);
  for (int k = 0; k < port->group_capacity; k++)
    port->groups[k].remap = port->remaps + (size_t)k * DICT_SIZE_MAX;

  /* The row groups take the remap slots in turn, so a long run would touch
   * more of them than a short one. Touching all of them now, with the slots
   * and the record body, keeps the resident memory of a run independent of
   * its length. */
  touch_pages(port->remaps, (size_t)port->group_capacity * DICT_SIZE_MAX * sizeof(uint16_t));
  touch_pages(port->slots, (size_t)port->window * sizeof(struct slot));
  touch_pages(port->groups, (size_t)port->group_capacity * sizeof(struct row_group));
  touch_pages(port->record.body, RECORD_BODY_MAX);

  cursor_open(&port->cursor, settings->stream, STREAM_RING_BYTES);
  port->rate_bits = settings->rate_cap > 0 ? settings->rate_cap * 1e6 : 0;
  port->stats.first_send = -1;
  port->stats.last_reply = -1;
  return 0;
}

/* ============================================================================
 * Row groups
 * ========================================================================= */
static struct row_group *current_group(struct port *port)
{
  if (port->group_tail == port->group_head)
    return NULL;
  return &port->groups[(port->group_tail - 1) % port->group_capacity];
}

static const char *group_status(const struct row_group *group, char *spare)
{
  if (group->refused)
    return "REFUSED";
  if (group->lost)
    return "LOST";
  if (group->pages == 0)
    return "OK";
  if (group->dict_replies == 0)
    return "NO_REMAP";
  if (group->last_status != STATUS_OK)
    return status_name(group->last_status, spare);
  if (!group->last_seen || group->received != group->dict_size)
    return "DICT_INCOMPLETE";
  return "OK";
}

static void close_groups(struct port *port)
{
  char spare[8];
  while (port->group_head < port->group_tail) {
    struct row_group *group = &port->groups[port->group_head % port->group_capacity];
    if (!group->all_sent || group->settled < group->pages)
      break;
    fprintf(pump.row_groups, "{\"row_group\": %ld, \"port\": %d, \"pages\": %ld, \"lost\": %ld, "
            "\"status\": \"%s\", \"data_failures\": %ld}\n", group->number, port->number,
            group->pages, group->lost, group_status(group, spare), group->data_failures);
    port->group_head++;
  }
}

static void open_group(struct port *port, long number, int refused)
{
  struct row_group *group = &port->groups[port->group_tail % port->group_capacity];
  uint16_t *remap = group->remap;
  memset(group, 0, sizeof(*group));
  group->remap = remap;
  group->number = number;
  group->port = port->number;
  group->refused = refused;
  port->group_tail++;
}

/* ============================================================================
 * Stream into the window
 * ========================================================================= */
static int own_group(const struct port *port)
{
  const struct row_group *group = current_group((struct port *)port);
  return group != NULL && !group->all_sent;
}

static void finish_current(struct port *port)
{
  struct row_group *group = current_group(port);
  if (group != NULL)
    group->all_sent = 1;
}

static void fill_window(struct port *port)
{
  struct record *record = &port->record;

  while (port->tail - port->head < port->window && !port->stream_done) {
    if (!port->have_page) {
      if (!cursor_header(&port->cursor, record)) {
        finish_current(port);
        port->stream_done = 1;
        break;
      }
      if (record->type != RECORD_PAGE)
        cursor_body(&port->cursor, record, record->body);
      port->have_page = 1;
    }

    if (record->type == RECORD_ROW_GROUP) {
      finish_current(port);
      int ours = pump.settings.assign[port->groups_seen % pump.settings.assign_count]
                 == port->number;
      if (ours) {
        if (port->group_tail - port->group_head >= port->group_capacity)
          break;
        long number = 0;
        json_integer(record->body, record->length, "row_group", &number);
        open_group(port, number, !json_is_null(record->body, record->length, "refused"));
      }
      port->groups_seen++;
    } else if (record->type == RECORD_PAGE && own_group(port)) {
      struct slot *slot = &port->slots[port->tail % port->window];
      struct row_group *group = current_group(port);
      cursor_body(&port->cursor, record, slot->payload);
      slot->length = (uint16_t)record->length;
      slot->type = slot->payload[3];
      slot->row_group = get32(slot->payload + 4);
      slot->index = get16(slot->payload + 8);
      slot->group = group;
      group->pages++;
      port->tail++;
    } else if (record->type == RECORD_PAGE) {
      cursor_skip(&port->cursor, record);
    } else if (record->type == RECORD_END) {
      finish_current(port);
      port->stream_done = 1;
    }
    port->have_page = 0;
  }
}

/* ============================================================================
 * Sending
 * ========================================================================= */
/* While pages are in flight, sending waits for a quarter of the window (at
 * most 8 pages) to be free, because every send and every wake costs about as
 * much as a page on the loopback interface. */
int port_batch(const struct port *port)
{
  int batch = port->window / 4;
  return batch < 1 ? 1 : batch > 8 ? 8 : batch;
}

/* Runs of pages of one length leave as one UDP_SEGMENT message, which the
 * kernel cuts into the same datagrams at a fraction of the cost of one call
 * a datagram on the loopback interface. */
static int segments_allowed = 1;

int port_send(struct port *port, double time)
{
  struct mmsghdr messages[BATCH];
  struct iovec vectors[BATCH];
  int segments[BATCH];
  union {
    char           space[CMSG_SPACE(sizeof(uint16_t))];
    struct cmsghdr align;
  } controls[BATCH];
  int total = 0;

  fill_window(port);
  if (port->sent - port->head > 0 && port->tail - port->sent < port_batch(port)
      && !port->stream_done)
    return 0;
  while (port->sent < port->tail) {
    int count = 0, pages = 0, message = -1;
    size_t message_bytes = 0;
    while (pages < BATCH && port->sent + pages < port->tail) {
      struct slot *slot = &port->slots[(port->sent + pages) % port->window];
      if (port->rate_bits > 0) {
        if (time < port->next_send)
          break;
        /* A late wake keeps up to 1 ms of credit, so timer slack does not
         * lower the rate below the cap. */
        double base = port->next_send > time - RATE_CREDIT ? port->next_send : time - RATE_CREDIT;
        port->next_send = base + 8.0 * slot->length / port->rate_bits;
      }
      vectors[pages].iov_base = slot->payload;
      vectors[pages].iov_len = slot->length;

      /* Join the open message while every earlier segment has this length */
      struct msghdr *open = message >= 0 ? &messages[message].msg_hdr : NULL;
      int join = open != NULL && segments_allowed && segments[message] < SEGMENTS_MAX
                 && vectors[pages - 1].iov_len == slot->length
                 && message_bytes + slot->length <= SEGMENT_BYTES_MAX;
      if (join) {
        open->msg_iovlen++;
        segments[message]++;
        message_bytes += slot->length;
      } else {
        message = count++;
        memset(&messages[message], 0, sizeof(messages[message]));
        messages[message].msg_hdr.msg_name = &port->send_to;
        messages[message].msg_hdr.msg_namelen = sizeof(port->send_to);
        messages[message].msg_hdr.msg_iov = &vectors[pages];
        messages[message].msg_hdr.msg_iovlen = 1;
        segments[message] = 1;
        message_bytes = slot->length;
      }
      pages++;
    }
    if (count == 0)
      break;
    for (int k = 0; k < count; k++) {
      if (segments[k] < 2)
        continue;
      struct msghdr *header = &messages[k].msg_hdr;
      header->msg_control = controls[k].space;
      header->msg_controllen = sizeof(controls[k].space);
      struct cmsghdr *control = CMSG_FIRSTHDR(header);
      control->cmsg_level = SOL_UDP;
      control->cmsg_type = UDP_SEGMENT;
      control->cmsg_len = CMSG_LEN(sizeof(uint16_t));
      uint16_t size = (uint16_t)header->msg_iov[0].iov_len;
      memcpy(CMSG_DATA(control), &size, sizeof(size));
    }

    /* The pages are published before the call, because the first replies
     * of a batch can reach the receiving thread before sendmmsg returns. */
    long first = port->sent;
    for (int k = 0; k < pages; k++)
      port->slots[(first + k) % port->window].sent_at = time;
    atomic_store(&port->sent, first + pages);
    int done = sendmmsg(port->send_fd, messages, (unsigned)count, 0);
    if (done < 0) {
      if (done < 0 && segments_allowed && (errno == EINVAL || errno == EIO || errno == ENOPROTOOPT)) {
        segments_allowed = 0;
        atomic_store(&port->sent, first);
        continue;
      }
      if (errno != EAGAIN && errno != EWOULDBLOCK && errno != EINTR && errno != ENOBUFS)
        fail("port %d: cannot send: %s", port->number, strerror(errno));
      done = 0;
    }
    int done_pages = 0;
    for (int k = 0; k < done; k++)
      done_pages += segments[k];
    if (done_pages < pages)
      atomic_store(&port->sent, first + done_pages);

    for (int k = 0; k < done_pages; k++) {
      struct slot *slot = &port->slots[(first + k) % port->window];
      port->stats.pages++;
      port->stats.bytes += slot->length;
      if (slot->type == PAGE_DICT)
        port->stats.dictionary_pages++;
      else
        port->stats.data_pages++;
    }
    if (port->stats.first_send < 0 && done_pages > 0)
      port->stats.first_send = time;
    total += done_pages;
    if (done_pages < pages)
      break;
  }
  return total;
}

/* ============================================================================
 * Settling a page
 * ========================================================================= */
static void log_reply(struct output *out, int port, int state, const struct slot *slot,
                      const uint8_t *reply, uint32_t reply_length)
{
  uint8_t header[16];
  uint32_t total = 16u + slot->length + reply_length;
  uint32_t fields[4] = {total, 0, slot->length, reply_length};
  for (int k = 0; k < 4; k++)
    for (int b = 0; b < 4; b++)
      header[4 * k + b] = (uint8_t)(fields[k] >> (8 * b));
  header[4] = (uint8_t)port;
  header[5] = (uint8_t)state;
  header[6] = header[7] = 0;
  output_put(out, header, sizeof(header));
  output_put(out, slot->payload, slot->length);
  if (reply_length)
    output_put(out, reply, reply_length);
}

static void dictionary_reply(struct row_group *group, const struct slot *slot,
                             const uint8_t *reply, uint32_t reply_length)
{
  int status = reply[3];

  /* A malformed fragment never reaches the row group's record. */
  if (status == STATUS_BAD_PAGE)
    return;
  int first_local = get16(slot->payload + 10);
  int count = get16(slot->payload + 12);
  int size = get16(slot->payload + 14);
  if (group->dict_replies == 0) {
    group->dict_size = size;
    memset(group->remap, 0xFF, DICT_SIZE_MAX * sizeof(uint16_t));
  }
  group->dict_replies++;
  group->last_status = status;
  if (status != STATUS_OK)
    return;
  int codes = (int)(reply_length - REPLY_HEADER_BYTES) / 2;
  for (int k = 0; k < count && k < codes && first_local + k < DICT_SIZE_MAX; k++)
    memcpy(&group->remap[first_local + k], reply + REPLY_HEADER_BYTES + 2 * k, 2);
  group->received += count;
  if (slot->payload[20] & FLAG_LAST)
    group->last_seen = 1;
}

static int request_bad(const struct slot *slot)
{
  int count = get16(slot->payload + 12);
  return slot->payload[2] != PAGE_VERSION || count == 0 || count > DATA_CODES_MAX
         || slot->length < REQUEST_HEADER_BYTES + 2 * count;
}

static void data_reply(struct port *port, struct row_group *group, const struct slot *slot,
                       const uint8_t *reply, uint32_t reply_length)
{
  char got_name[8], want_name[8];
  int count = get16(slot->payload + 12);
  const uint8_t *locals = slot->payload + REQUEST_HEADER_BYTES;
  int status = reply[3];
  int reply_count = get16(reply + 10);
  uint32_t info = get32(reply + 12);
  int expected_status, echo = 1;

  port->stats.data_checked++;
  if (request_bad(slot)) {
    expected_status = STATUS_BAD_PAGE;
    count = 0;
  } else if (group->dict_replies == 0) {
    expected_status = STATUS_NO_REMAP;
  } else if (group->last_status != STATUS_OK) {
    expected_status = group->last_status;
  } else if (!group->last_seen || group->received != group->dict_size || group->dict_lost) {
    expected_status = STATUS_DICT_INCOMPLETE;
  } else {
    expected_status = STATUS_OK;
    echo = 0;
  }

  uint32_t expected_info = 0;
  const char *fault = NULL;
  char detail[160];
  const uint8_t *codes = reply + REPLY_HEADER_BYTES;
  if (reply_count != count || reply_length != (uint32_t)(REPLY_HEADER_BYTES + 2 * reply_count)) {
    snprintf(detail, sizeof(detail), "count %d in %u bytes, expected %d codes", reply_count,
             reply_length, count);
    fault = detail;
  } else {
    uint16_t want[DATA_CODES_MAX];
    const uint8_t *expected = locals;
    if (!echo) {
      for (int k = 0; k < count; k++) {
        unsigned local = (unsigned)locals[2 * k] << 8 | locals[2 * k + 1];
        int inside = local < (unsigned)group->dict_size;
        want[k] = inside ? group->remap[local] : CODE_NONE;
        expected_info += !inside;
      }
      expected = (const uint8_t *)want;
      if (expected_info)
        expected_status = STATUS_OUT_OF_RANGE;
    }
    if (memcmp(codes, expected, 2 * (size_t)count) != 0) {
      int k = 0;
      while (codes[2 * k] == expected[2 * k] && codes[2 * k + 1] == expected[2 * k + 1])
        k++;
      snprintf(detail, sizeof(detail), "code %d is 0x%04x, expected 0x%04x", k, get16(codes + 2 * k),
               get16(expected + 2 * k));
      fault = detail;
    }
  }
  if (status != expected_status) {
    snprintf(detail, sizeof(detail), "status %s, expected %s", status_name(status, got_name),
             status_name(expected_status, want_name));
    fault = detail;
  } else if (fault == NULL && info != expected_info) {
    snprintf(detail, sizeof(detail), "info %u, expected %u", info, expected_info);
    fault = detail;
  }
  if (fault != NULL) {
    port->stats.data_failed++;
    group->data_failures++;
    problem("port %d row group %u data page %u: %s", port->number, slot->row_group, slot->index,
            fault);
  }
}

static void settle(struct port *port, int state, const uint8_t *reply, uint32_t reply_length,
                   double time)
{
  static const char *const reasons[] = {"", "later reply", "deadline"};
  struct slot *slot = &port->slots[port->head % port->window];
  struct row_group *group = slot->group;

  group->settled++;
  if (state != LOST_NONE) {
    group->lost++;
    port->stats.lost++;
    if (state == LOST_LATER)
      port->stats.lost_later++;
    else
      port->stats.lost_deadline++;
    if (slot->type == PAGE_DICT)
      group->dict_lost = 1;
    fprintf(pump.lost_pages, "%s{\"port\": %d, \"row_group\": %u, \"kind\": \"%s\", "
            "\"index\": %u, \"reason\": \"%s\"}", pump.lost_count ? ",\n    " : "",
            port->number, slot->row_group, slot->type == PAGE_DICT ? "dictionary" : "data",
            slot->index, reasons[state]);
    pump.lost_count++;
  } else if (slot->type == PAGE_DICT) {
    dictionary_reply(group, slot, reply, reply_length);
  } else {
    data_reply(port, group, slot, reply, reply_length);
  }

  if (slot->type == PAGE_DICT)
    log_reply(&pump.dictionary, port->number, state, slot, reply, reply_length);
  else if (pump.settings.keep_data)
    log_reply(&pump.data, port->number, state, slot, reply, reply_length);
  port->head++;
  (void)time;
}

/* ============================================================================
 * Receiving
 * ========================================================================= */
static void take_reply(struct port *port, const uint8_t *reply, uint32_t length, double time)
{
  port->stats.replies++;
  port->stats.last_reply = time;
  if (length < REPLY_HEADER_BYTES || get16(reply) != PAGE_MAGIC) {
    port->stats.unmatched++;
    unmatched("port %d: reply of %u bytes without a reply header", port->number, length);
    return;
  }

  uint32_t row_group = get32(reply + 4);
  uint16_t index = get16(reply + 8);
  long found = -1;
  for (long k = port->head; k < port->sent; k++) {
    const struct slot *slot = &port->slots[k % port->window];
    if ((slot->type | PAGE_REPLY_FLAG) == reply[2] && slot->row_group == row_group
        && slot->index == index) {
      found = k;
      break;
    }
  }
  if (found < 0) {
    port->stats.unmatched++;
    unmatched("port %d: reply of type 0x%02x row group %u index %u names no page in the window",
              port->number, reply[2], row_group, index);
    return;
  }

  /* Replies of a port leave in request order, so every page sent before
   * this one is lost. */
  while (port->head < found)
    settle(port, LOST_LATER, NULL, 0, time);

  /* The request was written by the other thread, so its lines are fetched
   * from that core; the next page's are asked for while this one is checked. */
  if (found + 1 < port->sent) {
    const uint8_t *next = port->slots[(found + 1) % port->window].payload;
    for (int line = 0; line < PAYLOAD_MAX; line += 64)
      __builtin_prefetch(next + line);
  }
  settle(port, LOST_NONE, reply, length, time);
}

int port_receive(struct port *port, double time)
{
  static uint8_t buffers[BATCH][2048];
  struct mmsghdr messages[BATCH];
  struct iovec vectors[BATCH];
  int total = 0;

  for (;;) {
    for (int k = 0; k < BATCH; k++) {
      vectors[k].iov_base = buffers[k];
      vectors[k].iov_len = sizeof(buffers[k]);
      memset(&messages[k], 0, sizeof(messages[k]));
      messages[k].msg_hdr.msg_iov = &vectors[k];
      messages[k].msg_hdr.msg_iovlen = 1;
    }
    int count = recvmmsg(port->fd, messages, BATCH, MSG_DONTWAIT, NULL);
    if (count < 0) {
      if (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR)
        break;
      if (errno == ECONNREFUSED)
        continue;
      fail("port %d: cannot receive: %s", port->number, strerror(errno));
    }
    for (int k = 0; k < count; k++) {
      uint32_t length = messages[k].msg_len;
      if (messages[k].msg_hdr.msg_flags & MSG_TRUNC)
        length = sizeof(buffers[k]);
      take_reply(port, buffers[k], length, time);
    }
    total += count;
    if (count < BATCH)
      break;
  }
  close_groups(port);
  return total;
}

/* ============================================================================
 * Deadlines and the end
 * ========================================================================= */
void port_deadlines(struct port *port, double time)
{
  while (port->head < port->sent
         && time - port->slots[port->head % port->window].sent_at > pump.settings.deadline)
    settle(port, LOST_DEADLINE, NULL, 0, time);
  close_groups(port);
}

void port_give_up(struct port *port)
{
  while (port->head < port->sent)
    settle(port, LOST_DEADLINE, NULL, 0, now());
  port->tail = port->sent;
  close_groups(port);
}

int port_finished(const struct port *port)
{
  return port->stream_done && port->head == port->tail && port->group_head == port->group_tail;
}

double port_deadline_wake(const struct port *port)
{
  if (port->head < port->sent)
    return port->slots[port->head % port->window].sent_at + pump.settings.deadline;
  return 1e30;
}

double port_send_wake(const struct port *port)
{
  if (port->rate_bits > 0 && port->sent < port->tail)
    return port->next_send;
  return 1e30;
}
