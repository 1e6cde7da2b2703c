/* ----------------------------------------------------------------------------
 * main.c : hythe-pump options, event loop and run record
 * ------------------------------------------------------------------------- */

#include "pump.h"

#include <errno.h>
#include <fcntl.h>
#include <getopt.h>
#include <poll.h>
#include <pthread.h>
#include <stdarg.h>
#include <stdlib.h>
#include <string.h>
#include <sys/epoll.h>
#include <sys/eventfd.h>
#include <sys/resource.h>
#include <sys/stat.h>
#include <time.h>
#include <unistd.h>


#define EXIT_DONE   0
#define EXIT_ERROR  2
#define EXIT_LIMIT  3
#define WINDOW_MAX  4096
#define WAIT_MAX    0.1
#define OUTPUT_SIZE (1 << 20)
#define SPIN        20e-6

struct pump pump;
static int failing;

/* ============================================================================
 * Common
 * ========================================================================= */
static double thread_time(void)
{
  struct timespec clock;
  clock_gettime(CLOCK_THREAD_CPUTIME_ID, &clock);
  return (double)clock.tv_sec + 1e-9 * (double)clock.tv_nsec;
}

double now(void)
{
  struct timespec clock;
  clock_gettime(CLOCK_MONOTONIC, &clock);
  return (double)clock.tv_sec + 1e-9 * (double)clock.tv_nsec;
}

void fail(const char *format, ...)
{
  va_list arguments;
  fputs("hythe-pump: ", stderr);
  va_start(arguments, format);
  vfprintf(stderr, format, arguments);
  va_end(arguments);
  fputc('\n', stderr);
  if (!failing) {
    failing = 1;
    bridge_restore(&pump.bridge);
  }
  exit(EXIT_ERROR);
}

/* ============================================================================
 * Resident memory
 * ========================================================================= */
/* Writes one byte of every page, so that a buffer is resident from the start
 * and the peak memory of a run does not depend on how much of its buffers the
 * run reached. A memset of zeros would not do: the compiler may turn malloc
 * and memset into calloc, which leaves fresh pages of the kernel untouched. */
void touch_pages(void *memory, size_t bytes)
{
  volatile uint8_t *byte = memory;
  for (size_t offset = 0; offset < bytes; offset += 4096)
    byte[offset] = byte[offset];
  if (bytes)
    byte[bytes - 1] = byte[bytes - 1];
}

/* ============================================================================
 * Buffered output
 * ========================================================================= */
int output_open(struct output *out, const char *path, int append, size_t size)
{
  struct stat status;
  memset(out, 0, sizeof(*out));
  out->path = path;
  out->fd = open(path, O_WRONLY | O_CREAT | O_CLOEXEC | (append ? O_APPEND : O_TRUNC), 0644);
  if (out->fd < 0)
    fail("%s: %s", path, strerror(errno));
  if (fstat(out->fd, &status) == 0)
    out->written = (uint64_t)status.st_size;
  out->buffer = malloc(size);
  out->size = size;
  if (out->buffer == NULL)
    fail("no memory for the buffer of %s", path);
  touch_pages(out->buffer, size);
  return 0;
}

void output_flush(struct output *out)
{
  size_t done = 0;
  while (done < out->level) {
    ssize_t count = write(out->fd, out->buffer + done, out->level - done);
    if (count < 0 && errno == EINTR)
      continue;
    if (count <= 0)
      fail("%s: %s", out->path, count < 0 ? strerror(errno) : "nothing written");
    done += (size_t)count;
  }
  out->level = 0;
}

void output_put(struct output *out, const void *data, size_t length)
{
  if (out->fd < 0)
    return;
  if (out->level + length > out->size)
    output_flush(out);
  out->written += length;
  if (length <= out->size) {
    memcpy(out->buffer + out->level, data, length);
    out->level += length;
    return;
  }
  for (size_t done = 0; done < length;) {
    ssize_t count = write(out->fd, (const uint8_t *)data + done, length - done);
    if (count < 0 && errno == EINTR)
      continue;
    if (count <= 0)
      fail("%s: %s", out->path, count < 0 ? strerror(errno) : "nothing written");
    done += (size_t)count;
  }
}

void output_close(struct output *out)
{
  if (out->fd < 0)
    return;
  output_flush(out);
  if (close(out->fd) != 0)
    fail("%s: %s", out->path, strerror(errno));
  out->fd = -1;
  free(out->buffer);
}

static void open_log(struct output *out, const char *folder, const char *name)
{
  char *path = malloc(strlen(folder) + strlen(name) + 2);
  sprintf(path, "%s/%s", folder, name);
  output_open(out, path, 1, OUTPUT_SIZE);
  if (out->written == 0)
    output_put(out, REPLY_MAGIC, 8);
}

/* ============================================================================
 * Options
 * ========================================================================= */
static void usage(const char *problem)
{
  fprintf(stderr, "hythe-pump: %s\n"
          "usage: hythe-pump --stream FILE --out FOLDER --bridge fd:N|unix:PATH|PATH\n"
          "                  --port0 LISTEN:PORT,SEND:PORT --port1 LISTEN:PORT,SEND:PORT\n"
          "                  [--assign 0,1] [--window 32] [--rate-cap MBIT_PER_S]\n"
          "                  [--trace-queue 16] [--deadline 0.05] [--keep-data-replies]\n"
          "                  [--limit SECONDS] [--no-trace]\n", problem);
  exit(EXIT_ERROR);
}

static double number_option(const char *name, const char *text)
{
  char *end;
  errno = 0;
  double value = strtod(text, &end);
  if (errno != 0 || end == text || *end != 0)
  {
    char message[160];
    snprintf(message, sizeof(message), "--%s %s: not a number", name, text);
    usage(message);
  }
  return value;
}

static void parse_options(int count, char **arguments, struct settings *settings)
{
  static const struct option options[] = {
    {"stream", required_argument, 0, 's'},      {"out", required_argument, 0, 'o'},
    {"bridge", required_argument, 0, 'b'},      {"port0", required_argument, 0, '0'},
    {"port1", required_argument, 0, '1'},       {"assign", required_argument, 0, 'a'},
    {"window", required_argument, 0, 'w'},      {"rate-cap", required_argument, 0, 'r'},
    {"trace-queue", required_argument, 0, 'q'}, {"deadline", required_argument, 0, 'd'},
    {"keep-data-replies", no_argument, 0, 'k'}, {"limit", required_argument, 0, 'l'},
    {"no-trace", no_argument, 0, 'n'},          {0, 0, 0, 0}
  };

  memset(settings, 0, sizeof(*settings));
  settings->assign_text = "0,1";
  settings->window = 32;
  settings->trace_queue = 16;
  settings->deadline = 0.05;
  settings->limit = 3600;

  opterr = 0;
  int option;
  while ((option = getopt_long(count, arguments, "", options, NULL)) != -1) {
    switch (option) {
    case 's': settings->stream = optarg; break;
    case 'o': settings->out = optarg; break;
    case 'b': settings->bridge = optarg; break;
    case '0': settings->port_text[0] = optarg; break;
    case '1': settings->port_text[1] = optarg; break;
    case 'a': settings->assign_text = optarg; break;
    case 'w': settings->window = (int)number_option("window", optarg); break;
    case 'r': settings->rate_cap = number_option("rate-cap", optarg); break;
    case 'q': settings->trace_queue = (int)number_option("trace-queue", optarg); break;
    case 'd': settings->deadline = number_option("deadline", optarg); break;
    case 'k': settings->keep_data = 1; break;
    case 'l': settings->limit = number_option("limit", optarg); break;
    case 'n': settings->no_trace = 1; break;
    default:  usage("unknown option or missing value");
    }
  }
  if (optind != count)
    usage("unexpected argument");
  if (!settings->stream || !settings->out || !settings->port_text[0] || !settings->port_text[1])
    usage("--stream, --out, --port0 and --port1 are needed");
  if (!settings->bridge && !settings->no_trace)
    usage("--bridge is needed unless --no-trace is given");
  if (settings->window < 1 || settings->window > WINDOW_MAX)
    usage("--window must be from 1 to 4096");
  if (settings->trace_queue < 1 || settings->trace_queue > COMMAND_QUEUE / 2)
    usage("--trace-queue must be from 1 to 512");
  if (!(settings->deadline > 0) || !(settings->limit > 0) || settings->rate_cap < 0)
    usage("--deadline and --limit must be above 0, and --rate-cap at least 0");

  const char *text = settings->assign_text;
  while (*text) {
    if ((*text != '0' && *text != '1') || settings->assign_count == 64)
      usage("--assign must be a comma-separated list of ports 0 and 1");
    settings->assign[settings->assign_count++] = *text++ - '0';
    if (*text == ',' && text[1] != 0)
      text++;
    else if (*text != 0)
      usage("--assign must be a comma-separated list of ports 0 and 1");
  }
  if (settings->assign_count == 0)
    usage("--assign must be a comma-separated list of ports 0 and 1");
}

/* ============================================================================
 * Run record
 * ========================================================================= */
static void json_string(FILE *file, const char *text)
{
  fputc('"', file);
  for (; *text; text++) {
    if (*text == '"' || *text == '\\')
      fprintf(file, "\\%c", *text);
    else if ((unsigned char)*text < 0x20)
      fprintf(file, "\\u%04x", *text);
    else
      fputc(*text, file);
  }
  fputc('"', file);
}

static void copy_spool(FILE *file, FILE *spool)
{
  char block[4096];
  size_t count;
  rewind(spool);
  while ((count = fread(block, 1, sizeof(block), spool)) > 0)
    fwrite(block, 1, count, file);
}

static void string_list(FILE *file, char (*list)[256], long count)
{
  fputc('[', file);
  for (long k = 0; k < count && k < PROBLEMS_KEPT; k++) {
    fputs(k ? ",\n    " : "\n    ", file);
    json_string(file, list[k]);
  }
  fputs(count ? "\n  ]" : "]", file);
}

/* Peak resident memory of this image. ru_maxrss is not used because it
 * keeps the peak of the parent's image from before the exec. */
static long peak_resident_kb(void)
{
  char line[256];
  long peak = -1;
  FILE *status = fopen("/proc/self/status", "r");
  if (status == NULL)
    return -1;
  while (fgets(line, sizeof(line), status))
    if (sscanf(line, "VmHWM: %ld kB", &peak) == 1)
      break;
  fclose(status);
  return peak;
}

static void write_record(const char *result, int bridge_clean)
{
  const struct settings *settings = &pump.settings;
  const struct bridge *bridge = &pump.bridge;
  struct rusage usage;
  char *path = malloc(strlen(settings->out) + 16);
  sprintf(path, "%s/pump.json", settings->out);
  FILE *file = fopen(path, "w");
  if (file == NULL)
    fail("%s: %s", path, strerror(errno));
  getrusage(RUSAGE_SELF, &usage);

  fprintf(file, "{\n  \"format\": \"hythe-pump\",\n  \"result\": \"%s\",\n", result);

  /* Settings */
  fputs("  \"settings\": {\"stream\": ", file);
  json_string(file, settings->stream);
  fputs(", \"out\": ", file);
  json_string(file, settings->out);
  fputs(", \"bridge\": ", file);
  if (settings->bridge)
    json_string(file, settings->bridge);
  else
    fputs("null", file);
  fputs(", \"port0\": ", file);
  json_string(file, settings->port_text[0]);
  fputs(", \"port1\": ", file);
  json_string(file, settings->port_text[1]);
  fputs(",\n               \"assign\": ", file);
  json_string(file, settings->assign_text);
  fprintf(file, ", \"window\": %d, \"rate_cap\": ", settings->window);
  if (settings->rate_cap > 0)
    fprintf(file, "%g", settings->rate_cap);
  else
    fputs("null", file);
  fprintf(file, ", \"trace_queue\": %d, \"deadline\": %g,\n               \"keep_data_replies\": %s, "
          "\"limit\": %g, \"no_trace\": %s, \"threads\": 2},\n", settings->trace_queue,
          settings->deadline, settings->keep_data ? "true" : "false", settings->limit,
          settings->no_trace ? "true" : "false");

  /* Stream and ports */
  fprintf(file, "  \"stream\": {\"row_groups\": %ld, \"pages\": %ld},\n", pump.totals.row_groups,
          pump.totals.pages);
  fputs("  \"ports\": [", file);
  for (int number = 0; number < PORTS; number++) {
    const struct port *port = &pump.ports[number];
    const struct port_stats *stats = &port->stats;
    double span = stats->last_reply - stats->first_send;
    double rate = stats->first_send >= 0 && span > 0 ? 8e-6 * (double)stats->bytes / span : 0;
    fprintf(file, "%s\n    {\"port\": %d, \"pages\": %ld, \"bytes\": %llu, \"dictionary_pages\": %ld, "
            "\"data_pages\": %ld, \"replies\": %ld,\n     \"data_checked\": %ld, \"data_failed\": %ld, "
            "\"lost\": %ld, \"lost_later_reply\": %ld, \"lost_deadline\": %ld, \"unmatched\": %ld,\n"
            "     \"first_send\": %.6f, \"last_reply\": %.6f, \"payload_mbit_per_s\": %.3f, "
            "\"receive_buffer\": %d}", number ? "," : "", number, stats->pages,
            (unsigned long long)stats->bytes, stats->dictionary_pages, stats->data_pages,
            stats->replies, stats->data_checked, stats->data_failed, stats->lost,
            stats->lost_later, stats->lost_deadline, stats->unmatched,
            stats->first_send >= 0 ? stats->first_send - pump.started : 0.0,
            stats->last_reply >= 0 ? stats->last_reply - pump.started : 0.0, rate,
            port->receive_buffer);
  }
  fputs("\n  ],\n", file);

  /* Lost pages and problems */
  fputs("  \"lost_pages\": [", file);
  if (pump.lost_count) {
    fputs("\n    ", file);
    copy_spool(file, pump.lost_pages);
    fputs("\n  ", file);
  }
  fputs("],\n  \"data_problems\": ", file);
  string_list(file, pump.problems, pump.problem_count);
  fputs(",\n  \"unmatched_replies\": ", file);
  string_list(file, pump.unmatched, pump.unmatched_count);

  /* Trace */
  fprintf(file, ",\n  \"trace\": {\"commands\": %ld, \"responses\": %ld, \"groups\": %llu, "
          "\"words\": %llu, \"deadlines\": %ld, \"resyncs\": %ld,\n            "
          "\"discarded_bytes\": %llu, \"version\": %u, \"handed_back_clean\": %s,\n"
          "            \"gaps\": [", bridge->commands, bridge->responses,
          (unsigned long long)bridge->groups, (unsigned long long)bridge->groups * 8,
          bridge->deadlines, bridge->resyncs, (unsigned long long)bridge->discarded,
          bridge->version, bridge_clean ? "true" : "false");
  if (bridge->gaps)
    copy_spool(file, bridge->gaps);
  fputs("]},\n", file);

  /* Resources */
  fprintf(file, "  \"resources\": {\"wall_seconds\": %.3f, \"user_seconds\": %.3f, "
          "\"system_seconds\": %.3f, \"max_rss_kb\": %ld,\n                \"sending_thread_seconds\": %.3f, "
          "\"receiving_thread_seconds\": %.3f}\n}\n", now() - pump.started,
          (double)usage.ru_utime.tv_sec + 1e-6 * (double)usage.ru_utime.tv_usec,
          (double)usage.ru_stime.tv_sec + 1e-6 * (double)usage.ru_stime.tv_usec,
          peak_resident_kb(), pump.thread_seconds[0], pump.thread_seconds[1]);
  if (fclose(file) != 0)
    fail("%s: %s", path, strerror(errno));
  free(path);
}

/* ============================================================================
 * Event loop
 * ========================================================================= */
static void wait_events(struct pollfd *fds, int count, double wake, double time)
{
  double wait = wake - time;
  if (wait < 0)
    wait = 0;
  if (wait > WAIT_MAX)
    wait = WAIT_MAX;
  struct timespec timeout = {(time_t)wait, (long)((wait - (double)(time_t)wait) * 1e9)};
  if (ppoll(fds, (nfds_t)count, &timeout, NULL) < 0 && errno != EINTR)
    fail("poll: %s", strerror(errno));
}

static double earliest(double a, double b)
{
  return a < b ? a : b;
}

static void wake(int fd)
{
  uint64_t one = 1;
  if (write(fd, &one, sizeof(one)) < 0 && errno != EAGAIN)
    fail("eventfd: %s", strerror(errno));
}

/* ============================================================================
 * Sending thread: pages out, trace in
 * ========================================================================= */
static void *sender(void *unused)
{
  const struct settings *settings = &pump.settings;
  struct pollfd fds[2] = {{pump.wake_sender, POLLIN, 0}, {pump.bridge.fd, POLLIN, 0}};
  int watched = pump.bridge.fd >= 0 ? 2 : 1;
  (void)unused;

  bridge_start(&pump.bridge);
  double busy = now();
  while (!atomic_load(&pump.streams_over)) {
    double time = now();
    int sent = 0;
    for (int number = 0; number < PORTS; number++)
      sent += port_send(&pump.ports[number], time);
    if (bridge_service(&pump.bridge, time, settings->deadline, 1) || sent)
      busy = time;
    if (time - busy < SPIN)
      continue;

    /* The flag is raised before the second look at the windows, so a slot
     * freed in between either is seen here or wakes this thread. */
    atomic_store(&pump.sender_waiting, 1);
    for (int number = 0; number < PORTS; number++)
      sent += port_send(&pump.ports[number], time);
    if (sent) {
      atomic_store(&pump.sender_waiting, 0);
      busy = time;
      continue;
    }
    double next = earliest(port_send_wake(&pump.ports[0]), port_send_wake(&pump.ports[1]));
    next = earliest(next, bridge_wake(&pump.bridge, settings->deadline, 1));
    wait_events(fds, watched, next, time);
    if (fds[0].revents) {
      uint64_t count;
      if (read(pump.wake_sender, &count, sizeof(count)) < 0 && errno != EAGAIN)
        fail("eventfd: %s", strerror(errno));
    }
  }

  /* Bridge handed back with nothing in flight */
  double grace = settings->limit + 2.0 + 4 * settings->deadline;
  pump.bridge_clean = 1;
  while (!bridge_idle(&pump.bridge)) {
    double time = now();
    if (time - pump.started > grace) {
      pump.bridge_clean = 0;
      break;
    }
    wait_events(fds + 1, watched - 1, bridge_wake(&pump.bridge, settings->deadline, 0), time);
    bridge_service(&pump.bridge, now(), settings->deadline, 0);
  }
  bridge_restore(&pump.bridge);
  pump.thread_seconds[0] = thread_time();
  return NULL;
}

/* ============================================================================
 * Receiving thread: replies, loss rule and logs
 * ========================================================================= */
int main(int count, char **arguments)
{
  struct settings *settings = &pump.settings;
  pthread_t sending;
  int timed_out = 0;

  pump.bridge.fd = -1;
  parse_options(count, arguments, settings);
  pump.started = now();
  stream_scan(settings->stream, &pump.totals);

  /* Run folder files */
  char *path = malloc(strlen(settings->out) + 32);
  open_log(&pump.dictionary, settings->out, "dictionary.rpl");
  pump.data.fd = -1;
  if (settings->keep_data)
    open_log(&pump.data, settings->out, "data.rpl");
  sprintf(path, "%s/trace.raw", settings->out);
  output_open(&pump.trace, path, 1, OUTPUT_SIZE);
  if (pump.trace.written % 36)
    fail("%s: %llu bytes is not a whole number of nine-word groups", path,
         (unsigned long long)pump.trace.written);
  sprintf(path, "%s/row_groups.jsonl", settings->out);
  pump.row_groups = fopen(path, "w");
  pump.lost_pages = tmpfile();
  if (pump.row_groups == NULL || pump.lost_pages == NULL)
    fail("%s: %s", path, strerror(errno));

  /* Transports */
  bridge_open(&pump.bridge, settings->bridge, !settings->no_trace, settings->trace_queue);
  for (int number = 0; number < PORTS; number++) {
    port_open(&pump.ports[number], settings, number);
  }
  pump.wake_sender = eventfd(0, EFD_NONBLOCK | EFD_CLOEXEC);
  if (pump.wake_sender < 0 || pthread_create(&sending, NULL, sender, NULL) != 0)
    fail("cannot start the sending thread: %s", strerror(errno));

  /* Port streams */
  int events = epoll_create1(EPOLL_CLOEXEC);
  for (int number = 0; number < PORTS; number++) {
    struct epoll_event event = {.events = EPOLLIN, .data.u32 = (uint32_t)number};
    if (events < 0 || epoll_ctl(events, EPOLL_CTL_ADD, pump.ports[number].fd, &event) != 0)
      fail("epoll: %s", strerror(errno));
  }
  double longest = settings->deadline / 4 < WAIT_MAX ? settings->deadline / 4 : WAIT_MAX;
  double busy = now();
  while (!port_finished(&pump.ports[0]) || !port_finished(&pump.ports[1])) {
    double time = now();
    if (time - pump.started > settings->limit) {
      timed_out = 1;
      break;
    }

    /* Both threads poll for a while after their last work, because at line
     * rate a sleep and a wake for every datagram would cost more than a
     * core on either side of the loopback interface. */
    if (time - busy >= SPIN) {
      double next = earliest(port_deadline_wake(&pump.ports[0]),
                             port_deadline_wake(&pump.ports[1]));
      next = earliest(next, time + longest) - time;
      struct epoll_event ready[PORTS];
      int timeout = next <= 0 ? 0 : (int)(next * 1e3) + 1;
      if (epoll_wait(events, ready, PORTS, timeout) < 0 && errno != EINTR)
        fail("epoll: %s", strerror(errno));
      time = now();
    }

    long settled = pump.ports[0].head + pump.ports[1].head;
    int received = 0;
    for (int number = 0; number < PORTS; number++) {
      received += port_receive(&pump.ports[number], time);
      port_deadlines(&pump.ports[number], time);
    }
    if (received)
      busy = time;
    int room = 0;
    for (int number = 0; number < PORTS; number++) {
      const struct port *port = &pump.ports[number];
      if (port->window - (port->sent - port->head) >= port_batch(port))
        room = 1;
    }
    if (pump.ports[0].head + pump.ports[1].head != settled && room
        && atomic_exchange(&pump.sender_waiting, 0))
      wake(pump.wake_sender);
  }
  pump.thread_seconds[1] = thread_time();
  atomic_store(&pump.streams_over, 1);
  wake(pump.wake_sender);
  pthread_join(sending, NULL);
  if (timed_out || now() - pump.started > settings->limit) {
    timed_out = 1;
    for (int number = 0; number < PORTS; number++)
      port_give_up(&pump.ports[number]);
  }

  /* Files */
  output_close(&pump.dictionary);
  output_close(&pump.data);
  output_close(&pump.trace);
  if (fclose(pump.row_groups) != 0)
    fail("row_groups.jsonl: %s", strerror(errno));
  write_record(timed_out ? "time limit" : "complete", pump.bridge_clean);
  if (!pump.bridge_clean)
    fprintf(stderr, "hythe-pump: the bridge did not come back into step before the time limit\n");
  return timed_out ? EXIT_LIMIT : EXIT_DONE;
}
