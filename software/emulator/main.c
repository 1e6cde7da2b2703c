/* ----------------------------------------------------------------------------
 * main.c : options, sockets and report of the emulator
 * ------------------------------------------------------------------------- */

#define _GNU_SOURCE

#include <errno.h>
#include <getopt.h>
#include <sys/prctl.h>
#include <pthread.h>
#include <signal.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>
#include <unistd.h>
#include <arpa/inet.h>
#include <sys/eventfd.h>
#include <sys/resource.h>
#include <sys/socket.h>
#include <sys/stat.h>
#include <sys/un.h>

#include "emulator.h"

#define READY_LINE     "line-rate board: sockets open"
/* Asks for 4 MB a request socket, which the kernel caps at
 * net.core.rmem_max and doubles. A window of 256 pages needs 1 MB, and the
 * rest absorbs host stalls of a few milliseconds at line rate. */
#define SOCKET_BUFFER  4194304
#define PPM_LIMIT      200

struct emulator emulator;

extern int bridge_wake;

/* ============================================================================
 * Helpers
 * ========================================================================= */
int64_t now_ps(void)
{
  struct timespec now;
  clock_gettime(CLOCK_MONOTONIC, &now);
  return ((int64_t)now.tv_sec * 1000000000 + now.tv_nsec - emulator.start_ns) * 1000;
}

/* Writes every page once at start, so the first traffic takes no page
 * faults on the trace ring and tables. */
void prefault(void *memory, size_t bytes)
{
  volatile uint8_t *byte = memory;
  for (size_t offset = 0; offset < bytes; offset += 4096)
    byte[offset] = byte[offset];
}

/* Naps. While a host holds the bridge, a thread that finds nothing to do
 * sleeps for --nap-us instead of polling, so it takes a core only while it
 * has work. The receive and engine threads nap only while no frame is on
 * its way through them, unless --nap-pending is given. The emulator's times
 * are those of the wire, not of the thread, so a nap delays a step in wall
 * time only, and a reply leaves up to a nap late. A nap of 0, the default,
 * keeps the threads polling. The timer slack of the thread is cut to 1 us,
 * or a nap of tens of microseconds would last 50 us more. */
void nap_begin(void)
{
  if (emulator.settings.nap_us > 0 && prctl(PR_SET_TIMERSLACK, 1000UL, 0, 0, 0) != 0)
    fail("timer slack: %s", strerror(errno));
}

/* Whether a thread with nothing to do now naps; pending tells that frames
 * are on their way through a receive or engine thread. */
int napping(int pending)
{
  return emulator.settings.nap_us > 0 && (!pending || emulator.settings.nap_pending);
}

void nap(void)
{
  int64_t ns = (int64_t)(emulator.settings.nap_us * 1000);
  struct timespec wait = {.tv_sec = ns / 1000000000, .tv_nsec = ns % 1000000000};
  nanosleep(&wait, NULL);
}

/* Times the thread was taken off its core while it could still run */
long thread_switches(void)
{
  struct rusage usage;
  getrusage(RUSAGE_THREAD, &usage);
  return usage.ru_nivcsw;
}

void fail(const char *format, ...)
{
  if (!atomic_exchange(&emulator.failed, 1)) {
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(emulator.failure, sizeof emulator.failure, format, arguments);
    va_end(arguments);
  }
  atomic_store(&emulator.stop, 1);
}

static void usage(const char *message)
{
  fprintf(stderr, "hythe-emulator: %s\n", message);
  fprintf(stderr, "usage: hythe-emulator --bridge unix:PATH --port0 BIND:PORT,REPLY:PORT "
                  "--port1 BIND:PORT,REPLY:PORT --report FILE [--ppm0 N] [--ppm1 N] "
                  "[--latency-us US] [--drop FRACTION] [--drop-seed N] "
                  "[--bridge-reset-after S] [--limit S] [--phy0 N] [--phy1 N] [--nap-us US] [--nap-pending]\n");
  exit(2);
}

static int parse_endpoint(const char *text, struct sockaddr_in *address)
{
  char host[64];
  const char *colon = strrchr(text, ':');
  if (!colon || (size_t)(colon - text) >= sizeof host)
    return -1;
  memcpy(host, text, (size_t)(colon - text));
  host[colon - text] = 0;
  char *end;
  long number = strtol(colon + 1, &end, 10);
  if (*end || number <= 0 || number > 65535)
    return -1;
  memset(address, 0, sizeof *address);
  address->sin_family = AF_INET;
  address->sin_port = htons((uint16_t)number);
  if (inet_pton(AF_INET, host, &address->sin_addr) != 1)
    return -1;
  return (ntohl(address->sin_addr.s_addr) >> 24) == 127 ? 0 : -1;
}

static void parse_port(const char *text, int port)
{
  char bind_text[128];
  const char *comma = strchr(text, ',');
  if (!comma || (size_t)(comma - text) >= sizeof bind_text)
    usage("a port needs BIND_ADDR:PORT,REPLY_ADDR:PORT");
  memcpy(bind_text, text, (size_t)(comma - text));
  bind_text[comma - text] = 0;
  if (parse_endpoint(bind_text, &emulator.settings.bind[port]) < 0
      || parse_endpoint(comma + 1, &emulator.settings.reply[port]) < 0)
    usage("port addresses must be loopback ADDRESS:PORT pairs");
}

static double parse_number(const char *text, const char *what, double low, double high)
{
  char *end;
  double value = strtod(text, &end);
  if (*end || end == text || value < low || value > high) {
    char message[160];
    snprintf(message, sizeof message, "%s %s is not a number from %g to %g", what, text, low, high);
    usage(message);
  }
  return value;
}

/* ============================================================================
 * Options
 * ========================================================================= */
static void parse_options(int argc, char **argv)
{
  static const struct option options[] = {
    {"bridge", required_argument, 0, 'b'},
    {"port0", required_argument, 0, '0'},
    {"port1", required_argument, 0, '1'},
    {"report", required_argument, 0, 'r'},
    {"ppm0", required_argument, 0, 'p'},
    {"ppm1", required_argument, 0, 'q'},
    {"latency-us", required_argument, 0, 'l'},
    {"drop", required_argument, 0, 'd'},
    {"drop-seed", required_argument, 0, 's'},
    {"bridge-reset-after", required_argument, 0, 'x'},
    {"limit", required_argument, 0, 't'},
    {"phy0", required_argument, 0, 'a'},
    {"phy1", required_argument, 0, 'c'},
    {"nap-us", required_argument, 0, 'n'},
    {"nap-pending", no_argument, 0, 'N'},
    {0, 0, 0, 0},
  };
  struct settings *settings = &emulator.settings;
  int have[2] = {0, 0};
  settings->latency_us = 10;
  settings->limit = 600;
  settings->nap_us = NAP_US_DEFAULT;
  settings->bridge_reset_after = -1;
  settings->phy_address[0] = 1;
  settings->phy_address[1] = 2;

  int option;
  while ((option = getopt_long(argc, argv, "", options, NULL)) != -1) {
    switch (option) {
    case 'b':
      if (strncmp(optarg, "unix:", 5) || strlen(optarg + 5) == 0
          || strlen(optarg + 5) >= sizeof settings->bridge_path)
        usage("--bridge must be unix:PATH, with a path under 108 bytes");
      strcpy(settings->bridge_path, optarg + 5);
      break;
    case '0': parse_port(optarg, 0); have[0] = 1; break;
    case '1': parse_port(optarg, 1); have[1] = 1; break;
    case 'r':
      if (strlen(optarg) >= sizeof settings->report)
        usage("--report path is too long");
      strcpy(settings->report, optarg);
      break;
    case 'p': settings->ppm[0] = (int)parse_number(optarg, "--ppm0", -PPM_LIMIT, PPM_LIMIT); break;
    case 'q': settings->ppm[1] = (int)parse_number(optarg, "--ppm1", -PPM_LIMIT, PPM_LIMIT); break;
    case 'l': settings->latency_us = parse_number(optarg, "--latency-us", 0, 1e6); break;
    case 'd': settings->drop = parse_number(optarg, "--drop", 0, 1); break;
    case 's': settings->drop_seed = (uint64_t)parse_number(optarg, "--drop-seed", 0, 1e18); break;
    case 'x': settings->bridge_reset_after = parse_number(optarg, "--bridge-reset-after", 0, 1e6); break;
    case 't': settings->limit = parse_number(optarg, "--limit", 0.001, 1e6); break;
    case 'a': settings->phy_address[0] = (int)parse_number(optarg, "--phy0", 0, 31); break;
    case 'c': settings->phy_address[1] = (int)parse_number(optarg, "--phy1", 0, 31); break;
    case 'n': settings->nap_us = parse_number(optarg, "--nap-us", 0, 1000); break;
    case 'N': settings->nap_pending = 1; break;
    default:  usage("unknown option");
    }
  }
  if (optind != argc)
    usage("unexpected argument");
  if (!settings->bridge_path[0] || !have[0] || !have[1] || !settings->report[0])
    usage("--bridge, --port0, --port1 and --report are required");
}

/* ============================================================================
 * Sockets
 * ========================================================================= */
static int open_port(int port)
{
  int fd = socket(AF_INET, SOCK_DGRAM | SOCK_NONBLOCK | SOCK_CLOEXEC, 0);
  int size = SOCKET_BUFFER;
  if (fd < 0 || setsockopt(fd, SOL_SOCKET, SO_RCVBUF, &size, sizeof size) < 0
      || bind(fd, (struct sockaddr *)&emulator.settings.bind[port], sizeof emulator.settings.bind[port]) < 0) {
    fprintf(stderr, "hythe-emulator: port %d socket: %s\n", port, strerror(errno));
    exit(2);
  }
  socklen_t length = sizeof emulator.socket_bytes[port];
  getsockopt(fd, SOL_SOCKET, SO_RCVBUF, &emulator.socket_bytes[port], &length);
  return fd;
}

static int open_bridge(const char *path)
{
  struct stat status;
  if (lstat(path, &status) == 0) {
    if (!S_ISSOCK(status.st_mode)) {
      fprintf(stderr, "hythe-emulator: %s exists and is not a socket\n", path);
      exit(2);
    }
    unlink(path);
  }
  struct sockaddr_un address = {.sun_family = AF_UNIX};
  strcpy(address.sun_path, path);
  int fd = socket(AF_UNIX, SOCK_STREAM | SOCK_NONBLOCK | SOCK_CLOEXEC, 0);
  if (fd < 0 || bind(fd, (struct sockaddr *)&address, sizeof address) < 0 || listen(fd, 4) < 0) {
    fprintf(stderr, "hythe-emulator: bridge %s: %s\n", path, strerror(errno));
    exit(2);
  }
  return fd;
}

/* ============================================================================
 * Report
 * ========================================================================= */
static double seconds(int64_t ps)
{
  return (double)ps * 1e-12;
}

static int write_report(const char *result, double wall)
{
  FILE *out = fopen(emulator.settings.report, "w");
  if (!out) {
    fprintf(stderr, "hythe-emulator: report %s: %s\n", emulator.settings.report, strerror(errno));
    return -1;
  }
  struct settings *settings = &emulator.settings;
  struct rusage usage;
  getrusage(RUSAGE_SELF, &usage);

  fprintf(out, "{\n  \"format\": \"hythe-emulator\",\n  \"result\": \"%s\",\n", result);
  if (emulator.failed)
    fprintf(out, "  \"failure\": \"%s\",\n", emulator.failure);
  fprintf(out, "  \"settings\": {\"bridge\": \"unix:%s\", \"ppm\": [%d, %d], \"latency_us\": %g, "
               "\"drop\": %g, \"drop_seed\": %llu, \"bridge_reset_after\": %g, \"limit\": %g, "
               "\"phy_address\": [%d, %d], \"nap_us\": %g, \"nap_pending\": %s},\n",
          settings->bridge_path, settings->ppm[0], settings->ppm[1], settings->latency_us,
          settings->drop, (unsigned long long)settings->drop_seed, settings->bridge_reset_after,
          settings->limit, settings->phy_address[0], settings->phy_address[1], settings->nap_us,
          settings->nap_pending ? "true" : "false");

  fprintf(out, "  \"ports\": [\n");
  for (int p = 0; p < 2; p++) {
    struct port_report *port = &emulator.port[p];
    struct ingress_report *ingress = &emulator.ingress[p];
    int64_t span = ingress->last_end - ingress->first_start;
    fprintf(out, "    {\"port\": %d, \"wire_busy_fraction\": %.6f, \"first_start\": %.6f, "
                 "\"last_end\": %.6f, \"frames\": %llu, \"bytes\": %llu, \"replies\": %llu, "
                 "\"replies_failed\": %llu, \"dropped\": %llu, \"filtered\": %llu, "
                 "\"pages_bad\": %llu, \"ignored\": %llu, \"pauses\": %llu, "
                 "\"receive_buffer_peak_bytes\": %llu, \"socket_backlog_peak_bytes\": %llu, "
                 "\"socket_bytes\": %d}%s\n",
            p, span > 0 ? (double)ingress->wire_sum / (double)span : 0.0,
            seconds(ingress->first_start), seconds(ingress->last_end),
            (unsigned long long)ingress->frames, (unsigned long long)ingress->bytes,
            (unsigned long long)port->replies, (unsigned long long)emulator.replies_failed[p],
            (unsigned long long)port->dropped, (unsigned long long)port->filtered,
            (unsigned long long)port->pages_bad, (unsigned long long)ingress->ignored,
            (unsigned long long)ingress->pauses, (unsigned long long)ingress->buffer_peak,
            (unsigned long long)ingress->backlog_peak, emulator.socket_bytes[p], p ? "" : ",");
  }
  fprintf(out, "  ],\n");

  fprintf(out, "  \"trace\": {\"ring_peak_fill\": %llu, \"overflow_words\": %llu, "
               "\"lost_words\": %llu, \"words_written\": %llu, \"trace_read_responses\": %llu, "
               "\"words_read\": %llu, \"readout_lost\": %llu, \"trace_dropped\": %llu},\n",
          (unsigned long long)emulator.ring_peak, (unsigned long long)emulator.overflow_words,
          (unsigned long long)emulator.lost_words, (unsigned long long)emulator.words_written,
          (unsigned long long)emulator.trace_reads, (unsigned long long)emulator.trace_words_read,
          (unsigned long long)emulator.readout_lost,
          (unsigned long long)atomic_load(&emulator.trace_dropped));
  fprintf(out, "  \"bridge\": {\"commands\": %llu, \"resets\": %llu, \"connections\": %llu, "
               "\"responses_discarded\": %llu},\n",
          (unsigned long long)emulator.bridge_commands, (unsigned long long)emulator.bridge_resets,
          (unsigned long long)emulator.bridge_connections,
          (unsigned long long)emulator.responses_discarded);
  fprintf(out, "  \"engine\": {\"codes_used\": %llu, \"values_dispatched\": %llu, "
               "\"dispatches\": %llu, \"reply_queue_stalls\": %llu, \"pipeline_stalls\": %llu},\n",
          (unsigned long long)emulator.codes_used, (unsigned long long)emulator.values_dispatched,
          (unsigned long long)emulator.dispatches, (unsigned long long)emulator.engine_stalls,
          (unsigned long long)emulator.pipeline_stalls);
  fprintf(out, "  \"resources\": {\"wall_seconds\": %.3f, \"user_seconds\": %.3f, "
               "\"system_seconds\": %.3f, \"receive_thread_seconds\": %.3f, "
               "\"engine_thread_seconds\": %.3f, \"counter_thread_seconds\": %.3f, "
               "\"bridge_thread_seconds\": %.3f, \"preemptions\": [%ld, %ld, %ld, %ld], "
               "\"max_rss_kb\": %ld}\n}\n",
          wall, (double)usage.ru_utime.tv_sec + usage.ru_utime.tv_usec * 1e-6,
          (double)usage.ru_stime.tv_sec + usage.ru_stime.tv_usec * 1e-6,
          emulator.receive_cpu, emulator.engine_cpu, emulator.counter_cpu, emulator.bridge_cpu,
          emulator.receive_switches, emulator.engine_switches, emulator.counter_switches,
          emulator.bridge_switches,
          usage.ru_maxrss);
  return fclose(out);
}

/* ============================================================================
 * Main
 * ========================================================================= */
int main(int argc, char **argv)
{
  parse_options(argc, argv);
  atomic_store(&emulator.first_request, -1);

  emulator.ring = calloc(RING_WORDS, sizeof *emulator.ring);
  emulator.replies[0] = calloc(1, sizeof *emulator.replies[0]);
  emulator.replies[1] = calloc(1, sizeof *emulator.replies[1]);
  emulator.rings[0] = aligned_alloc(64, sizeof *emulator.rings[0]);
  emulator.rings[1] = aligned_alloc(64, sizeof *emulator.rings[1]);
  emulator.engine_wake = eventfd(0, EFD_NONBLOCK | EFD_CLOEXEC);
  emulator.counter_wake = eventfd(0, EFD_NONBLOCK | EFD_CLOEXEC);
  bridge_wake = eventfd(0, EFD_NONBLOCK | EFD_CLOEXEC);
  if (!emulator.ring || !emulator.replies[0] || !emulator.replies[1]
      || !emulator.rings[0] || !emulator.rings[1]
      || emulator.engine_wake < 0 || emulator.counter_wake < 0 || bridge_wake < 0) {
    fprintf(stderr, "hythe-emulator: out of memory or descriptors\n");
    return 1;
  }
  memset(emulator.rings[0], 0, sizeof *emulator.rings[0]);
  memset(emulator.rings[1], 0, sizeof *emulator.rings[1]);

  /* Ports leave reset enabled. The flags are set here, not by the engine
   * thread, so a request that arrives before that thread is ready is kept. */
  atomic_store(&emulator.rings[0]->enabled, 1);
  atomic_store(&emulator.rings[1]->enabled, 1);
  prefault(emulator.ring, RING_WORDS * sizeof *emulator.ring);
  prefault(emulator.replies[0], sizeof *emulator.replies[0]);
  prefault(emulator.replies[1], sizeof *emulator.replies[1]);

  build_hash();

  /* Sockets */
  emulator.port_fd[0] = open_port(0);
  emulator.port_fd[1] = open_port(1);
  emulator.bridge_fd = open_bridge(emulator.settings.bridge_path);

  /* Threads */
  sigset_t signals;
  sigemptyset(&signals);
  sigaddset(&signals, SIGINT);
  sigaddset(&signals, SIGTERM);
  pthread_sigmask(SIG_BLOCK, &signals, NULL);

  struct timespec start;
  clock_gettime(CLOCK_MONOTONIC, &start);
  emulator.start_ns = (int64_t)start.tv_sec * 1000000000 + start.tv_nsec;

  pthread_t receive, engine, counter, bridge;
  if (pthread_create(&receive, NULL, receive_thread, NULL)
      || pthread_create(&engine, NULL, engine_thread, NULL)
      || pthread_create(&counter, NULL, counter_thread, NULL)
      || pthread_create(&bridge, NULL, bridge_thread, NULL)) {
    fprintf(stderr, "hythe-emulator: cannot start its threads\n");
    return 1;
  }
  printf("%s\n", READY_LINE);
  fflush(stdout);

  /* Stop on a signal, the limit or an internal error */
  const char *result = "stopped";
  int status = 0;
  for (;;) {
    struct timespec wait = {.tv_sec = 0, .tv_nsec = 50000000};
    if (sigtimedwait(&signals, NULL, &wait) > 0)
      break;
    if (atomic_load(&emulator.failed)) {
      result = "internal error";
      status = 1;
      break;
    }
    if (seconds(now_ps()) >= emulator.settings.limit) {
      result = "time limit";
      status = 3;
      break;
    }
  }
  atomic_store(&emulator.stop, 1);
  pthread_join(receive, NULL);
  pthread_join(engine, NULL);
  pthread_join(counter, NULL);
  pthread_join(bridge, NULL);
  double wall = seconds(now_ps());

  close(emulator.bridge_fd);
  unlink(emulator.settings.bridge_path);
  close(emulator.port_fd[0]);
  close(emulator.port_fd[1]);
  if (emulator.failed) {
    result = "internal error";
    status = 1;
    fprintf(stderr, "hythe-emulator: %s\n", emulator.failure);
  }
  if (write_report(result, wall) != 0)
    status = 1;
  printf("line-rate board: %s after %.1f s, report %s\n", result, wall, emulator.settings.report);
  return status;
}
