/* ----------------------------------------------------------------------------
 * emulator_rate.c : line-rate sender for the emulator's rate runs
 * ------------------------------------------------------------------------- */

#define _GNU_SOURCE

#include <errno.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>
#include <unistd.h>
#include <arpa/inet.h>
#include <sys/socket.h>
#include <sys/un.h>

#define VALUES_MAX    181
#define CODES_MAX     724
#define DICT_SIZE     4096
#define FRAGMENTS     23
#define POOL          12000
#define ROW_GROUPS    8
#define DATA_PAGES    100
#define BATCH         32
#define TRACE_QUEUE   16
#define GROUPS        64
#define PACE_PPM      100           /* open-loop pacing above nominal line rate */
#define SENT_SLOTS    65536
#define TRIP_BINS     50000         /* 1 us each */
#define STALL_SECONDS 0.0005

struct page {
  uint32_t length;
  uint8_t  payload[1472];
};

static struct page *pages;
static uint32_t     page_count;
static uint64_t     pool[POOL];
static uint64_t     random_state = 0x48595448;
static double       sent_at[2][SENT_SLOTS];
static uint32_t     trip_bins[2][TRIP_BINS];

/* ============================================================================
 * Helpers
 * ========================================================================= */
static double now(void)
{
  struct timespec time;
  clock_gettime(CLOCK_MONOTONIC, &time);
  return (double)time.tv_sec + time.tv_nsec * 1e-9;
}

static uint64_t next_random(void)
{
  uint64_t z = (random_state += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

static void put16(uint8_t *p, uint32_t v) { p[0] = (uint8_t)(v >> 8); p[1] = (uint8_t)v; }
static void put32(uint8_t *p, uint32_t v) { put16(p, v >> 16); put16(p + 2, v); }

static int parse_endpoint(const char *text, struct sockaddr_in *address)
{
  char host[64];
  const char *colon = strrchr(text, ':');
  if (!colon || (size_t)(colon - text) >= sizeof host)
    return -1;
  memcpy(host, text, (size_t)(colon - text));
  host[colon - text] = 0;
  memset(address, 0, sizeof *address);
  address->sin_family = AF_INET;
  address->sin_port = htons((uint16_t)atoi(colon + 1));
  return inet_pton(AF_INET, host, &address->sin_addr) == 1 ? 0 : -1;
}

/* ============================================================================
 * Pages
 * ========================================================================= */
static void header(struct page *page, int type, uint32_t row_group, uint32_t index,
                   uint32_t first, uint32_t count, uint32_t flags)
{
  uint8_t *p = page->payload;
  memset(p, 0, 24);
  put16(p, 0x4854);
  p[2] = 1;
  p[3] = (uint8_t)type;
  put32(p + 4, row_group);
  put16(p + 8, index);
  put16(p + 10, first);
  put16(p + 12, count);
  put16(p + 14, type == 1 ? DICT_SIZE : 0);
  p[20] = (uint8_t)flags;
}

static void build_pages(int dictionary_only)
{
  uint32_t per_group = FRAGMENTS + (dictionary_only ? 0 : DATA_PAGES);
  pages = calloc((size_t)ROW_GROUPS * per_group, sizeof *pages);
  for (int i = 0; i < POOL; i++)
    pool[i] = next_random();

  for (uint32_t group = 0; group < ROW_GROUPS; group++) {
    uint32_t first = 0;
    for (uint32_t index = 0; index < FRAGMENTS; index++) {
      struct page *page = &pages[page_count++];
      uint32_t count = DICT_SIZE - first < VALUES_MAX ? DICT_SIZE - first : VALUES_MAX;
      header(page, 1, group, index, first, count, first + count == DICT_SIZE);
      for (uint32_t v = 0; v < count; v++) {
        uint64_t value = pool[(group * 1531 + first + v) % POOL];
        for (int b = 0; b < 8; b++)
          page->payload[24 + 8 * v + b] = (uint8_t)(value >> (56 - 8 * b));
      }
      page->length = 24 + 8 * count;
      first += count;
    }
    for (uint32_t index = 0; !dictionary_only && index < DATA_PAGES; index++) {
      struct page *page = &pages[page_count++];
      header(page, 2, group, index, 0, CODES_MAX, 0);
      for (uint32_t c = 0; c < CODES_MAX; c++)
        put16(page->payload + 24 + 2 * c, (uint32_t)(next_random() % DICT_SIZE));
      page->length = 24 + 2 * CODES_MAX;
    }
  }
}

/* ============================================================================
 * Round trip
 * ========================================================================= */
static void print_trips(int port)
{
  uint64_t total = 0;
  double sum = 0;
  int longest = 0;
  for (int bin = 0; bin < TRIP_BINS; bin++) {
    total += trip_bins[port][bin];
    sum += (double)trip_bins[port][bin] * (bin + 0.5);
    if (trip_bins[port][bin])
      longest = bin;
  }
  if (!total)
    return;
  const double shares[] = {0.5, 0.9, 0.99, 0.999};
  int marks[4] = {0, 0, 0, 0};
  for (int k = 0; k < 4; k++) {
    uint64_t seen = 0;
    for (int bin = 0; bin < TRIP_BINS; bin++) {
      seen += trip_bins[port][bin];
      if ((double)seen >= shares[k] * (double)total) {
        marks[k] = bin + 1;
        break;
      }
    }
  }
  printf("emulator_rate: port %d round trip mean %.0f us, median %d, 90 %% %d, 99 %% %d, "
         "99.9 %% %d, longest %d us\n", port, sum / (double)total, marks[0], marks[1], marks[2],
         marks[3], longest + 1);
}

/* ============================================================================
 * Main
 * ========================================================================= */
int main(int argc, char **argv)
{
  if (argc != 8) {
    fprintf(stderr, "usage: emulator_rate dictionary|mixed SECONDS WINDOW(0 paced) BRIDGE_PATH "
                    "SEND0,LISTEN0 SEND1,LISTEN1 (ADDR:PORT each) TRACE(0|1)\n");
    return 2;
  }
  int dictionary_only = strcmp(argv[1], "dictionary") == 0;
  double seconds = atof(argv[2]);
  uint32_t window = (uint32_t)atoi(argv[3]);
  int read_trace = atoi(argv[7]);
  build_pages(dictionary_only);

  /* Sockets */
  int fds[2];
  struct sockaddr_in send_to[2];
  for (int p = 0; p < 2; p++) {
    char text[128];
    snprintf(text, sizeof text, "%s", argv[5 + p]);
    char *comma = strchr(text, ',');
    struct sockaddr_in listen_on;
    if (!comma)
      return 2;
    *comma = 0;
    if (parse_endpoint(text, &send_to[p]) || parse_endpoint(comma + 1, &listen_on))
      return 2;
    fds[p] = socket(AF_INET, SOCK_DGRAM | SOCK_NONBLOCK, 0);
    int size = (int)window * 4096;
    setsockopt(fds[p], SOL_SOCKET, SO_RCVBUF, &size, sizeof size);
    if (bind(fds[p], (struct sockaddr *)&listen_on, sizeof listen_on) < 0) {
      perror("bind");
      return 2;
    }
  }
  int bridge = socket(AF_UNIX, SOCK_STREAM, 0);
  struct sockaddr_un address = {.sun_family = AF_UNIX};
  snprintf(address.sun_path, sizeof address.sun_path, "%s", argv[4]);
  if (connect(bridge, (struct sockaddr *)&address, sizeof address) < 0) {
    perror("bridge");
    return 2;
  }

  /* Streams */
  uint64_t sent[2] = {0, 0}, replies[2] = {0, 0}, next[2] = {0, 0};
  uint64_t trace_words = 0, responses = 0, in_flight = 0;
  uint8_t buffer[1 << 16];
  size_t held = 0;
  uint32_t first_words = 0;
  struct mmsghdr messages[BATCH];
  struct iovec vectors[BATCH];
  static uint8_t receive[BATCH][2048];
  double start = now();
  double end = start + seconds;
  double next_time[2] = {start, start};
  double last_pass = start, stall_sum = 0, stall_longest = 0;
  uint64_t stalls = 0;

  while (now() < end || replies[0] < sent[0] || replies[1] < sent[1]) {
    double pass = now();
    if (pass > end + (window ? 1.0 : 0.1))
      break;

    /* Loop stalls */
    if (pass - last_pass > STALL_SECONDS && pass < end) {
      stalls++;
      stall_sum += pass - last_pass;
      if (pass - last_pass > stall_longest)
        stall_longest = pass - last_pass;
    }
    last_pass = pass;
    for (int p = 0; p < 2; p++) {
      unsigned count = 0;
      double moment = now();
      while (moment < end && count < BATCH
             && (window ? sent[p] + count - replies[p] < window : moment >= next_time[p])) {
        struct page *page = &pages[next[p] % page_count];
        uint32_t row_group = (uint32_t)(2 * (next[p] / (page_count / ROW_GROUPS)) + (uint64_t)p);
        put32(page->payload + 4, row_group);
        vectors[count] = (struct iovec){.iov_base = page->payload, .iov_len = page->length};
        memset(&messages[count], 0, sizeof messages[count]);
        messages[count].msg_hdr.msg_name = &send_to[p];
        messages[count].msg_hdr.msg_namelen = sizeof send_to[p];
        messages[count].msg_hdr.msg_iov = &vectors[count];
        messages[count].msg_hdr.msg_iovlen = 1;
        next[p]++;
        count++;
        next_time[p] += (page->length + 46 + 20) * 8e-9 / (1 + PACE_PPM * 1e-6);
      }
      if (count) {
        double moment_sent = now();
        int done = sendmmsg(fds[p], messages, count, 0);
        for (int i = 0; i < done; i++)
          sent_at[p][(sent[p] + (uint64_t)i) % SENT_SLOTS] = moment_sent;
        sent[p] += done > 0 ? (uint64_t)done : 0;
      }
      for (int i = 0; i < BATCH; i++) {
        vectors[i] = (struct iovec){.iov_base = receive[i], .iov_len = sizeof receive[i]};
        memset(&messages[i], 0, sizeof messages[i]);
        messages[i].msg_hdr.msg_iov = &vectors[i];
        messages[i].msg_hdr.msg_iovlen = 1;
      }
      int taken = recvmmsg(fds[p], messages, BATCH, MSG_DONTWAIT, NULL);
      double moment_received = now();
      for (int i = 0; i < taken; i++) {
        double trip = moment_received - sent_at[p][(replies[p] + (uint64_t)i) % SENT_SLOTS];
        int bin = (int)(trip * 1e6);
        trip_bins[p][bin < 0 ? 0 : bin >= TRIP_BINS ? TRIP_BINS - 1 : bin]++;
      }
      if (taken > 0)
        replies[p] += (uint64_t)taken;
    }

    /* Trace readout */
    while (read_trace && in_flight < TRACE_QUEUE && now() < end) {
      uint32_t command = 3u << 28 | GROUPS;
      if (write(bridge, &command, 4) != 4)
        return 1;
      in_flight++;
    }
    ssize_t length = recv(bridge, buffer + held, sizeof buffer - held, MSG_DONTWAIT);
    if (length > 0)
      held += (size_t)length;
    size_t offset = 0;
    while (held - offset >= 4) {
      uint32_t word;
      memcpy(&word, buffer + offset, 4);
      size_t words = 1 + 9 * (word & 0xFFFF);
      if (held - offset < 4 * words)
        break;
      for (uint32_t g = 0; g < (word & 0xFFFF); g++) {
        uint32_t types;
        memcpy(&types, buffer + offset + 4 + 36 * g + 32, 4);
        for (int k = 0; k < 8; k++)
          trace_words += ((types >> (4 * k)) & 0xF) != 0;
      }
      if (!responses)
        first_words = (uint32_t)words;
      offset += 4 * words;
      responses++;
      in_flight--;
    }
    memmove(buffer, buffer + offset, held - offset);
    held -= offset;
  }
  double elapsed = now() - start;
  printf("emulator_rate: %s, %.2f s, window %u\n", argv[1], elapsed, window);
  for (int p = 0; p < 2; p++)
    printf("emulator_rate: port %d sent %llu, replies %llu, %.0f requests a second\n", p,
           (unsigned long long)sent[p], (unsigned long long)replies[p], sent[p] / seconds);
  printf("emulator_rate: %llu TRACE_READ responses, %llu trace words, %.2f million words a second "
         "(first response %u words)\n", (unsigned long long)responses,
         (unsigned long long)trace_words, trace_words / seconds / 1e6, first_words);
  for (int p = 0; p < 2; p++)
    print_trips(p);
  printf("emulator_rate: sender stalls over 0.5 ms %llu, %.1f ms in all, longest %.2f ms\n",
         (unsigned long long)stalls, stall_sum * 1e3, stall_longest * 1e3);
  return 0;
}
