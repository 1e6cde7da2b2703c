/* ----------------------------------------------------------------------------
 * tb_virtual_frames.c : NIC checks of the virtual board
 * ------------------------------------------------------------------------- */

#ifndef _GNU_SOURCE
#define _GNU_SOURCE
#endif

#include <errno.h>
#include <fcntl.h>
#include <poll.h>
#include <signal.h>
#include <stdarg.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>
#include <arpa/inet.h>
#include <netinet/in.h>
#include <sys/socket.h>

/* ============================================================================
 * Socket calls, as tb_virtual_board_pkg imports them
 * ========================================================================= */
int  vb_port_open(int number, const char *send_to, const char *listen_on, const char *local_end,
                  const char *host_end);
int  vb_port_receive(int number, unsigned char *frame);
int  vb_port_transmit(int number, const unsigned char *frame, int length);
void vb_close(const char *summary, int testbench_errors, long long sim_ns);

/* ============================================================================
 * Port under test
 * ========================================================================= */
#define PORT        1
#define FRAME_BYTES 2048
#define WAIT_MS     2000

static const char     local_end[]  = "06:56:42:4c:00:11,172.16.1.20,23001";
static const char     host_end[]   = "0a:56:42:48:00:21,172.16.1.10,24001";
static const uint8_t  local_mac[6] = {0x06, 0x56, 0x42, 0x4c, 0x00, 0x11};
static const uint8_t  host_mac[6]  = {0x0a, 0x56, 0x42, 0x48, 0x00, 0x21};
static const uint32_t local_ip     = 0xAC100114u;
static const uint32_t host_ip      = 0xAC10010Au;
static const uint16_t local_udp    = 23001;
static const uint16_t host_udp     = 24001;

/* ============================================================================
 * Frames
 * ========================================================================= */
enum variant {
  PLAIN, WITH_OPTIONS, UDP_UNDER_IPV4, SHORT_FRAME, LONG_FRAME, FCS_BIT, OTHER_MAC, IPV6_TYPE,
  VERSION_6, IHL_4, IPV4_LENGTH, MORE_FRAGMENTS, FRAGMENT_OFFSET, PROTOCOL_6, HEADER_CHECKSUM,
  OTHER_IP, OTHER_UDP_PORT, UDP_LENGTH_LONG, UDP_LENGTH_7
};

struct test_case {
  const char  *name;
  enum variant variant;
  size_t       payload_length;
  const char  *check;
};

/* A null check means the payload must be delivered. */
static struct test_case cases[] = {
  {"reply",                  PLAIN,           40,   NULL},
  {"reply_padded_to_64",     PLAIN,           16,   NULL},
  {"reply_of_1518",          PLAIN,           1472, NULL},
  {"ipv4_options",           WITH_OPTIONS,    40,   NULL},
  {"udp_short_of_ipv4",      UDP_UNDER_IPV4,  40,   NULL},
  {"frame_of_63",            SHORT_FRAME,     16,   "length"},
  {"frame_of_1519",          LONG_FRAME,      1472, "length"},
  {"fcs_bit_flipped",        FCS_BIT,         40,   "fcs"},
  {"mac_other",              OTHER_MAC,       40,   "destination_mac"},
  {"type_ipv6",              IPV6_TYPE,       40,   "type"},
  {"ipv4_version_6",         VERSION_6,       40,   "ipv4_header"},
  {"ipv4_ihl_4",             IHL_4,           40,   "ipv4_header"},
  {"ipv4_length_past_frame", IPV4_LENGTH,     40,   "ipv4_header"},
  {"ipv4_more_fragments",    MORE_FRAGMENTS,  40,   "ipv4_header"},
  {"ipv4_fragment_offset",   FRAGMENT_OFFSET, 40,   "ipv4_header"},
  {"ipv4_protocol_6",        PROTOCOL_6,      40,   "ipv4_header"},
  {"ipv4_checksum",          HEADER_CHECKSUM, 40,   "ipv4_header"},
  {"ip_other",               OTHER_IP,        40,   "destination_ip"},
  {"udp_port_other",         OTHER_UDP_PORT,  40,   "udp"},
  {"udp_length_past_ipv4",   UDP_LENGTH_LONG, 40,   "udp"},
  {"udp_length_7",           UDP_LENGTH_7,    40,   "udp"},
};

#define CASES ((int)(sizeof(cases) / sizeof(cases[0])))

struct frame {
  uint8_t bytes[FRAME_BYTES];
  int     length;
  uint8_t payload[FRAME_BYTES];
  size_t  payload_length;
};

static int errors;

static void __attribute__((format(printf, 2, 3))) fail(const char *name, const char *format, ...)
{
  va_list arguments;
  printf("FAIL %s: ", name);
  va_start(arguments, format);
  vprintf(format, arguments);
  va_end(arguments);
  printf("\n");
  fflush(stdout);
  errors++;
}

/* ============================================================================
 * Checksums and fields
 * ========================================================================= */
static uint32_t crc32_update(uint32_t crc, const uint8_t *data, size_t length)
{
  for (size_t index = 0; index < length; index++) {
    crc ^= data[index];
    for (int bit = 0; bit < 8; bit++)
      crc = (crc >> 1) ^ (0xEDB88320u & -(crc & 1u));
  }
  return crc;
}

static uint32_t ethernet_fcs(const uint8_t *data, size_t length)
{
  return ~crc32_update(0xFFFFFFFFu, data, length);
}

static uint16_t internet_checksum(const uint8_t *data, size_t length)
{
  uint32_t sum = 0;
  for (size_t index = 0; index < length; index += 2)
    sum += (uint32_t)data[index] << 8 | (index + 1 < length ? data[index + 1] : 0);
  while (sum > 0xFFFFu)
    sum = (sum & 0xFFFFu) + (sum >> 16);
  return (uint16_t)~sum;
}

static void put16(uint8_t *data, uint32_t value)
{
  data[0] = (uint8_t)(value >> 8);
  data[1] = (uint8_t)value;
}

static void put32(uint8_t *data, uint32_t value)
{
  put16(data, value >> 16);
  put16(data + 2, value & 0xFFFFu);
}

static uint16_t get16(const uint8_t *data)
{
  return (uint16_t)(data[0] << 8 | data[1]);
}

static uint32_t get32(const uint8_t *data)
{
  return (uint32_t)get16(data) << 16 | get16(data + 2);
}

/* ============================================================================
 * Frame builder
 * ========================================================================= */
/* The variant changes one field of a data page reply, and the IPv4 header
 * checksum and the FCS are then made to fit, unless they are that field. */
static void build_frame(struct frame *frame, enum variant variant, size_t payload_length,
                        unsigned tag)
{
  uint8_t *bytes = frame->bytes;
  size_t   header_bytes = variant == WITH_OPTIONS ? 24 : 20;
  size_t   minimum = variant == SHORT_FRAME ? 59 : 60;
  uint8_t *ip = bytes + 14;
  uint8_t *udp = ip + header_bytes;
  uint8_t *payload = udp + 8;
  size_t   length;
  uint32_t fcs;

  memset(frame, 0, sizeof(*frame));

  /* Reply header and codes */
  put16(payload, 0x4854);
  payload[2] = 0x82;
  payload[3] = 0x00;
  put32(payload + 4, tag);
  put16(payload + 8, 0);
  put16(payload + 10, (uint32_t)(payload_length - 16) / 2);
  put32(payload + 12, 0);
  for (size_t index = 16; index < payload_length; index++)
    payload[index] = (uint8_t)(tag * 31u + index);

  /* Ethernet II */
  memcpy(bytes, host_mac, 6);
  memcpy(bytes + 6, local_mac, 6);
  put16(bytes + 12, 0x0800);

  /* IPv4 */
  ip[0] = (uint8_t)(0x40 | header_bytes / 4);
  put16(ip + 2, (uint32_t)(header_bytes + 8 + payload_length));
  put16(ip + 6, 0x4000);
  ip[8] = 64;
  ip[9] = 17;
  put32(ip + 12, local_ip);
  put32(ip + 16, host_ip);
  if (variant == WITH_OPTIONS)
    memcpy(ip + 20, "\x01\x01\x01\x00", 4);

  /* UDP */
  put16(udp, local_udp);
  put16(udp + 2, host_udp);
  put16(udp + 4, (uint32_t)(8 + payload_length));

  length = 14 + header_bytes + 8 + payload_length;
  memcpy(frame->payload, payload, payload_length);
  frame->payload_length = payload_length;

  /* The field of the variant */
  switch (variant) {
  case UDP_UNDER_IPV4:
    put16(udp + 4, (uint32_t)(8 + payload_length - 4));
    frame->payload_length = payload_length - 4;
    break;
  case LONG_FRAME:
    length++;
    break;
  case OTHER_MAC:
    bytes[5] ^= 0x80;
    break;
  case IPV6_TYPE:
    put16(bytes + 12, 0x86DD);
    break;
  case VERSION_6:
    ip[0] = 0x65;
    break;
  case IHL_4:
    ip[0] = 0x44;
    break;
  case IPV4_LENGTH:
    put16(ip + 2, get16(ip + 2) + 1);
    break;
  case MORE_FRAGMENTS:
    put16(ip + 6, 0x6000);
    break;
  case FRAGMENT_OFFSET:
    put16(ip + 6, 0x4001);
    break;
  case PROTOCOL_6:
    ip[9] = 6;
    break;
  case OTHER_IP:
    put32(ip + 16, host_ip ^ 1u);
    break;
  case OTHER_UDP_PORT:
    put16(udp + 2, host_udp ^ 1u);
    break;
  case UDP_LENGTH_LONG:
    put16(udp + 4, get16(udp + 4) + 1);
    break;
  case UDP_LENGTH_7:
    put16(udp + 4, 7);
    break;
  default:
    break;
  }

  /* Header checksum over the IHL that the header states */
  put16(ip + 10, internet_checksum(ip, 4u * (ip[0] & 0x0Fu)));
  if (variant == HEADER_CHECKSUM)
    ip[11] ^= 0x01;

  while (length < minimum)
    bytes[length++] = 0;
  fcs = ethernet_fcs(bytes, length);
  for (int index = 0; index < 4; index++)
    bytes[length++] = (uint8_t)(fcs >> (8 * index));
  if (variant == FCS_BIT)
    bytes[length - 4] ^= 0x01;
  frame->length = (int)length;
}

/* ============================================================================
 * Output of the board
 * ========================================================================= */
/* The board reports a drop on stdout, so stdout is moved onto a pipe
 * around each call and the report read back from it. */
static int capture_pipe[2];
static int saved_stdout;

static void capture_start(void)
{
  fflush(stdout);
  dup2(capture_pipe[1], STDOUT_FILENO);
}

static void capture_end(char *text, size_t size)
{
  ssize_t count;
  fflush(stdout);
  dup2(saved_stdout, STDOUT_FILENO);
  count = read(capture_pipe[0], text, size - 1);
  text[count > 0 ? count : 0] = '\0';
}

/* Exactly one line, beginning "virtual board:" and holding the text */
static int one_report(const char *text, const char *holding)
{
  const char *end = strchr(text, '\n');
  const char *found = strstr(text, holding);
  return strncmp(text, "virtual board:", 14) == 0 && end != NULL && end[1] == '\0'
      && found != NULL && found < end;
}

static const char *first_line(char *text)
{
  char *end = strchr(text, '\n');
  if (end != NULL)
    *end = '\0';
  return text[0] != '\0' ? text : "nothing";
}

/* ============================================================================
 * Host socket
 * ========================================================================= */
static int                host_socket;
static struct sockaddr_in board_address;
static int                board_known;

/* Takes one datagram within the wait, or returns -1 */
static ssize_t host_receive(const char *name, uint8_t *data, size_t size)
{
  struct pollfd wait_for = {host_socket, POLLIN, 0};
  struct sockaddr_in source;
  socklen_t source_length = sizeof(source);
  ssize_t count;
  int ready = poll(&wait_for, 1, WAIT_MS);

  if (ready < 0) {
    fail(name, "poll on the host socket: %s", strerror(errno));
    return -1;
  }
  if (ready == 0) {
    fail(name, "nothing delivered within %d ms", WAIT_MS);
    return -1;
  }
  count = recvfrom(host_socket, data, size, 0, (struct sockaddr *)&source, &source_length);
  if (count < 0) {
    fail(name, "receive on the host socket: %s", strerror(errno));
    return -1;
  }

  /* Every payload comes from the send_to socket of the port */
  if (!board_known) {
    board_address = source;
    board_known = 1;
  } else if (source.sin_addr.s_addr != board_address.sin_addr.s_addr
             || source.sin_port != board_address.sin_port) {
    fail(name, "payload from %s:%u, not from the send_to socket", inet_ntoa(source.sin_addr),
         ntohs(source.sin_port));
  }
  if (source.sin_addr.s_addr != htonl(INADDR_LOOPBACK))
    fail(name, "payload from %s, not from the loopback address", inet_ntoa(source.sin_addr));
  return count;
}

static int same_payload(const char *name, const uint8_t *data, ssize_t count,
                        const struct frame *frame)
{
  if ((size_t)count != frame->payload_length) {
    fail(name, "delivered %zd bytes, expected %zu", count, frame->payload_length);
    return 0;
  }
  for (ssize_t index = 0; index < count; index++) {
    if (data[index] != frame->payload[index]) {
      fail(name, "delivered byte %zd is 0x%02x, expected 0x%02x", index, data[index],
           frame->payload[index]);
      return 0;
    }
  }
  return 1;
}

/* ============================================================================
 * Transmitted frames
 * ========================================================================= */
static int delivered_count, marker_count;
#define CHECKS 8

static int drops_expected[CHECKS];

static const char *const check_names[CHECKS] = {
  "length", "fcs", "destination_mac", "type", "ipv4_header", "destination_ip", "udp",
  "datagram_size"
};

static void count_drop(const char *check)
{
  for (int index = 0; index < CHECKS; index++)
    if (strcmp(check, check_names[index]) == 0)
      drops_expected[index]++;
}

static void run_case(int number, const struct test_case *test)
{
  static struct frame frame, marker;
  static uint8_t data[65536];
  char report[4096], marker_report[4096], holding[64];
  ssize_t count;
  int sent;

  build_frame(&frame, test->variant, test->payload_length, (unsigned)number);
  capture_start();
  sent = vb_port_transmit(PORT, frame.bytes, frame.length);
  capture_end(report, sizeof(report));

  if (test->check == NULL) {
    delivered_count++;
    if (!sent) {
      fail(test->name, "not sent, board printed %s, expected delivered", first_line(report));
      return;
    }
    if (report[0] != '\0')
      fail(test->name, "sent, but the board printed %s", first_line(report));
    count = host_receive(test->name, data, sizeof(data));
    if (count >= 0 && same_payload(test->name, data, count, &frame))
      printf("%-24s %4d bytes, %zd delivered\n", test->name, frame.length, count);
    return;
  }

  count_drop(test->check);
  snprintf(holding, sizeof(holding), " %s check", test->check);
  if (sent)
    fail(test->name, "sent, expected dropped by the %s check", test->check);
  else if (!one_report(report, holding))
    fail(test->name, "board printed %s, expected a drop by the %s check", first_line(report),
         test->check);

  /* A marker reply follows each bad frame and must be the next datagram to
   * arrive, which shows without a wait that the bad frame delivered nothing. */
  build_frame(&marker, PLAIN, 24, 0x1000u + (unsigned)number);
  capture_start();
  sent = vb_port_transmit(PORT, marker.bytes, marker.length);
  capture_end(marker_report, sizeof(marker_report));
  marker_count++;
  if (!sent) {
    fail(test->name, "marker reply not sent, board printed %s", first_line(marker_report));
    return;
  }
  count = host_receive(test->name, data, sizeof(data));
  if (count < 0)
    return;
  if ((size_t)count != marker.payload_length
      || memcmp(data, marker.payload, marker.payload_length) != 0) {
    fail(test->name, "%zd bytes delivered ahead of the marker reply", count);
    host_receive(test->name, data, sizeof(data));
    return;
  }
  printf("%-24s %4d bytes, dropped, %s\n", test->name, frame.length, first_line(report));
}

/* ============================================================================
 * Datagram size on the receive side
 * ========================================================================= */
/* A 1,473-byte datagram does not fit a 1,518-byte frame and is dropped, and
 * the 1,472-byte one sent after it becomes a frame of exactly 1,518 bytes. */
static void run_datagrams(void)
{
  static uint8_t payload[1473], frame[FRAME_BYTES];
  char text[4096];
  int length;
  uint32_t fcs;

  if (!board_known) {
    fail("datagrams", "send_to socket unknown, no payload was delivered");
    return;
  }
  for (size_t index = 0; index < sizeof(payload); index++)
    payload[index] = (uint8_t)(index * 7u + 3u);
  if (sendto(host_socket, payload, 1473, 0, (struct sockaddr *)&board_address,
             sizeof(board_address)) != 1473
      || sendto(host_socket, payload, 1472, 0, (struct sockaddr *)&board_address,
                sizeof(board_address)) != 1472) {
    fail("datagrams", "send to the send_to socket: %s", strerror(errno));
    return;
  }
  count_drop("datagram_size");

  capture_start();
  length = vb_port_receive(PORT, frame);
  capture_end(text, sizeof(text));
  if (!one_report(text, " 1473 bytes"))
    fail("datagram_1473", "board printed %s, expected a drop of 1473 bytes", first_line(text));
  else
    printf("%-24s dropped, %s\n", "datagram_1473", first_line(text));

  if (length != 1518) {
    fail("datagram_1472", "framed as %d bytes, expected 1518", length);
  } else {
    fcs = ethernet_fcs(frame, 1514);
    if (memcmp(frame, local_mac, 6) != 0 || memcmp(frame + 6, host_mac, 6) != 0
        || get16(frame + 12) != 0x0800 || get32(frame + 30) != local_ip
        || get16(frame + 36) != local_udp
        || memcmp(frame + 42, payload, 1472) != 0)
      fail("datagram_1472", "frame not addressed to the local endpoint or payload unequal");
    else if (frame[1514] != (uint8_t)fcs || frame[1515] != (uint8_t)(fcs >> 8)
             || frame[1516] != (uint8_t)(fcs >> 16) || frame[1517] != (uint8_t)(fcs >> 24))
      fail("datagram_1472", "FCS wrong");
    else
      printf("%-24s framed as %d bytes\n", "datagram_1472", length);
  }

  length = vb_port_receive(PORT, frame);
  if (length != 0)
    fail("datagrams", "a third frame of %d bytes from two datagrams", length);
}

/* ============================================================================
 * Summary of the board
 * ========================================================================= */
static long summary_number(const char *text, const char *key)
{
  char pattern[64];
  const char *found;
  snprintf(pattern, sizeof(pattern), "\"%s\": ", key);
  found = text != NULL ? strstr(text, pattern) : NULL;
  return found != NULL ? strtol(found + strlen(pattern), NULL, 10) : -1;
}

static void check_summary(const char *path)
{
  static char text[8192];
  const char *port;
  FILE *file;
  size_t size;
  long expected_total = 0;

  unlink(path);
  vb_close(path, 0, 0);
  file = fopen(path, "r");
  if (file == NULL) {
    fail("summary", "%s not written: %s", path, strerror(errno));
    return;
  }
  size = fread(text, 1, sizeof(text) - 1, file);
  text[size] = '\0';
  fclose(file);

  port = strstr(text, "\"ports\": [");
  for (int number = 0; port != NULL && number <= PORT; number++)
    port = strstr(port + 1, "{\"datagrams_in\"");
  if (port == NULL) {
    fail("summary", "no entry for port %d", PORT);
    return;
  }
  if (summary_number(port, "datagrams_in") != 2)
    fail("summary", "datagrams_in %ld, expected 2", summary_number(port, "datagrams_in"));
  if (summary_number(port, "frames_out") != delivered_count + marker_count)
    fail("summary", "frames_out %ld, expected %d", summary_number(port, "frames_out"),
         delivered_count + marker_count);
  for (int index = 0; index < CHECKS; index++) {
    if (summary_number(port, check_names[index]) != drops_expected[index])
      fail("summary", "%s drops %ld, expected %d", check_names[index],
           summary_number(port, check_names[index]), drops_expected[index]);
    expected_total += drops_expected[index];
  }
  if (summary_number(strstr(text, "  ],"), "dropped") != expected_total)
    fail("summary", "dropped %ld, expected %ld", summary_number(strstr(text, "  ],"), "dropped"),
         expected_total);
}

/* ============================================================================
 * Main
 * ========================================================================= */
static void on_alarm(int number)
{
  static const char line[] = "FAIL tb_virtual_frames time-out\n";
  (void)number;
  if (write(STDERR_FILENO, line, sizeof(line) - 1) < 0)
    _exit(2);
  _exit(1);
}

int main(int argc, char **argv)
{
  struct sockaddr_in host_address;
  socklen_t address_length = sizeof(host_address);
  char listen_on[64];
  uint8_t stray[2048];

  if (argc < 2 || argc > 3 || (argc == 3 && strcmp(argv[2], "--wrong-expected") != 0)) {
    fprintf(stderr, "usage: %s SUMMARY.json [--wrong-expected]\n", argv[0]);
    return 2;
  }
  signal(SIGALRM, on_alarm);
  alarm(20);

  /* Expect the frame with a flipped FCS bit to be delivered */
  if (argc == 3)
    for (int index = 0; index < CASES; index++)
      if (cases[index].variant == FCS_BIT)
        cases[index].check = NULL;

  /* Host socket and the port */
  memset(&host_address, 0, sizeof(host_address));
  host_address.sin_family = AF_INET;
  host_address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  host_socket = socket(AF_INET, SOCK_DGRAM, 0);
  if (host_socket < 0
      || bind(host_socket, (struct sockaddr *)&host_address, sizeof(host_address)) != 0
      || getsockname(host_socket, (struct sockaddr *)&host_address, &address_length) != 0) {
    fail("tb_virtual_frames", "host socket: %s", strerror(errno));
    return 1;
  }
  snprintf(listen_on, sizeof(listen_on), "127.0.0.1:%u", ntohs(host_address.sin_port));
  if (pipe2(capture_pipe, O_NONBLOCK) != 0 || (saved_stdout = dup(STDOUT_FILENO)) < 0) {
    fail("tb_virtual_frames", "output pipe: %s", strerror(errno));
    return 1;
  }
  /* The send_to socket takes a free port, which the first payload shows */
  if (vb_port_open(PORT, "127.0.0.1:0", listen_on, local_end, host_end) != 0) {
    fail("tb_virtual_frames", "vb_port_open failed");
    return 1;
  }

  for (int index = 0; index < CASES; index++)
    run_case(index, &cases[index]);
  run_datagrams();

  if (recv(host_socket, stray, sizeof(stray), MSG_DONTWAIT) >= 0)
    fail("tb_virtual_frames", "a payload was left over on the host socket");
  check_summary(argv[1]);

  if (errors == 0)
    printf("PASS tb_virtual_frames, %d frames and 2 datagrams\n", CASES);
  else
    printf("FAIL tb_virtual_frames with %d errors\n", errors);
  return errors == 0 ? 0 : 1;
}
