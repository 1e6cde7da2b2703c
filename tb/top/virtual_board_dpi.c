/* ----------------------------------------------------------------------------
 * virtual_board_dpi.c : loopback sockets of the virtual board
 * ------------------------------------------------------------------------- */

#ifndef _GNU_SOURCE
#define _GNU_SOURCE
#endif

#include <errno.h>
#include <fcntl.h>
#include <signal.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>
#include <arpa/inet.h>
#include <netinet/in.h>
#include <sys/socket.h>
#include <sys/stat.h>
#include <sys/un.h>

#ifdef __cplusplus
extern "C" {
#endif

/* ============================================================================
 * Frame sizes
 * ========================================================================= */
#define PORTS          2
#define ETHERNET_BYTES 14
#define IPV4_BYTES     20
#define UDP_BYTES      8
#define HEADER_BYTES   (ETHERNET_BYTES + IPV4_BYTES + UDP_BYTES)
#define FCS_BYTES      4
#define FRAME_MIN      64
#define FRAME_MAX      1518
#define PAYLOAD_MAX    (FRAME_MAX - HEADER_BYTES - FCS_BYTES)
#define FCS_RESIDUE    0xDEBB20E3u

enum drop_reason {
  DROP_LENGTH, DROP_FCS, DROP_MAC, DROP_TYPE, DROP_IPV4, DROP_IP, DROP_UDP, DROP_SIZE, DROP_REASONS
};

static const char *const drop_names[DROP_REASONS] = {
  "length", "fcs", "destination_mac", "type", "ipv4_header", "destination_ip", "udp", "datagram_size"
};

struct endpoint {
  uint8_t  mac[6];
  uint32_t ip;
  uint16_t udp;
};

struct port {
  int                open;
  int                fd;
  struct sockaddr_in reply_to;
  struct endpoint    local;
  struct endpoint    host;
  uint16_t           identification;
  long               datagrams_in;
  long               frames_out;
  long               dropped[DROP_REASONS];
};

static struct port ports[PORTS];

/* ============================================================================
 * Bridge socket state
 * ========================================================================= */
#define INPUT_BYTES  65536
#define OUTPUT_WORDS 16384

static int      listen_fd = -1;
static int      client_fd = -1;
static char     socket_path[sizeof(((struct sockaddr_un *)0)->sun_path)];
static uint8_t  input[INPUT_BYTES];
static size_t   input_head, input_tail;
static uint8_t  output[4 * OUTPUT_WORDS];
static size_t   output_level;
static long     connections, words_in, words_out, words_discarded;

static volatile sig_atomic_t stop_requested;

static void on_stop_signal(int number)
{
  (void)number;
  stop_requested = 1;
}

/* ============================================================================
 * Checksums
 * ========================================================================= */
static uint32_t crc32_bytes(const uint8_t *data, size_t length)
{
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t index = 0; index < length; index++) {
    crc ^= data[index];
    for (int bit = 0; bit < 8; bit++)
      crc = (crc & 1u) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return crc;
}

static uint32_t sum16(const uint8_t *data, size_t length, uint32_t sum)
{
  for (size_t index = 0; index + 1 < length; index += 2)
    sum += (uint32_t)data[index] << 8 | data[index + 1];
  if (length & 1u)
    sum += (uint32_t)data[length - 1] << 8;
  return sum;
}

static uint16_t fold16(uint32_t sum)
{
  while (sum >> 16)
    sum = (sum & 0xFFFFu) + (sum >> 16);
  return (uint16_t)~sum;
}

static void put16(uint8_t *data, uint16_t value)
{
  data[0] = (uint8_t)(value >> 8);
  data[1] = (uint8_t)value;
}

static void put32(uint8_t *data, uint32_t value)
{
  put16(data, (uint16_t)(value >> 16));
  put16(data + 2, (uint16_t)value);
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
 * Address parsing
 * ========================================================================= */
static int parse_address(const char *text, struct sockaddr_in *address)
{
  char host[64];
  const char *colon = strrchr(text, ':');
  if (colon == NULL || (size_t)(colon - text) >= sizeof(host))
    return -1;
  memcpy(host, text, (size_t)(colon - text));
  host[colon - text] = '\0';
  memset(address, 0, sizeof(*address));
  address->sin_family = AF_INET;
  address->sin_port = htons((uint16_t)atoi(colon + 1));
  return inet_pton(AF_INET, host, &address->sin_addr) == 1 ? 0 : -1;
}

/* MAC,IP,UDP as in "02:48:59:54:48:00,10.0.0.2,18516" */
static int parse_endpoint(const char *text, struct endpoint *endpoint)
{
  unsigned int mac[6], udp;
  char ip[32];
  struct in_addr address;
  if (sscanf(text, "%x:%x:%x:%x:%x:%x,%31[0-9.],%u", &mac[0], &mac[1], &mac[2], &mac[3],
             &mac[4], &mac[5], ip, &udp) != 8 || udp > 0xFFFF)
    return -1;
  if (inet_pton(AF_INET, ip, &address) != 1)
    return -1;
  for (int index = 0; index < 6; index++)
    endpoint->mac[index] = (uint8_t)mac[index];
  endpoint->ip = ntohl(address.s_addr);
  endpoint->udp = (uint16_t)udp;
  return 0;
}

/* ============================================================================
 * Ports
 * ========================================================================= */
int vb_port_open(int number, const char *send_to, const char *listen_on, const char *local_end,
                 const char *host_end)
{
  struct port *port = &ports[number];
  struct sockaddr_in bind_address;
  if (number < 0 || number >= PORTS)
    return -1;
  if (parse_address(send_to, &bind_address) != 0 || parse_address(listen_on, &port->reply_to) != 0) {
    fprintf(stderr, "virtual board: port %d: bad address %s or %s\n", number, send_to, listen_on);
    return -1;
  }
  if (parse_endpoint(local_end, &port->local) != 0 || parse_endpoint(host_end, &port->host) != 0) {
    fprintf(stderr, "virtual board: port %d: bad endpoint %s or %s\n", number, local_end, host_end);
    return -1;
  }
  port->fd = socket(AF_INET, SOCK_DGRAM | SOCK_NONBLOCK, 0);
  if (port->fd < 0 || bind(port->fd, (struct sockaddr *)&bind_address, sizeof(bind_address)) != 0) {
    fprintf(stderr, "virtual board: port %d: cannot bind %s: %s\n", number, send_to, strerror(errno));
    return -1;
  }
  port->open = 1;
  return 0;
}

/* Wraps one datagram from the host into the frame that the port expects,
 * FCS included, and returns its length, or 0 when none is waiting. */
int vb_port_receive(int number, unsigned char *frame)
{
  struct port *port = &ports[number];
  uint8_t payload[65536];
  ssize_t length;
  size_t frame_length;
  uint32_t crc;

  if (number < 0 || number >= PORTS || !port->open)
    return 0;

  for (;;) {
    length = recv(port->fd, payload, sizeof(payload), 0);
    if (length < 0)
      return 0;
    port->datagrams_in++;
    if (length <= PAYLOAD_MAX)
      break;
    port->dropped[DROP_SIZE]++;
    printf("virtual board: port %d dropped a datagram of %ld bytes, more than %d\n", number,
           (long)length, PAYLOAD_MAX);
    fflush(stdout);
  }

  /* Ethernet II */
  memcpy(frame, port->local.mac, 6);
  memcpy(frame + 6, port->host.mac, 6);
  put16(frame + 12, 0x0800);

  /* IPv4, DF set, no options */
  uint8_t *ip = frame + ETHERNET_BYTES;
  ip[0] = 0x45;
  ip[1] = 0x00;
  put16(ip + 2, (uint16_t)(IPV4_BYTES + UDP_BYTES + length));
  put16(ip + 4, port->identification++);
  put16(ip + 6, 0x4000);
  ip[8] = 64;
  ip[9] = 17;
  put16(ip + 10, 0);
  put32(ip + 12, port->host.ip);
  put32(ip + 16, port->local.ip);
  put16(ip + 10, fold16(sum16(ip, IPV4_BYTES, 0)));

  /* UDP, with its checksum as a host stack sends it */
  uint8_t *udp = ip + IPV4_BYTES;
  put16(udp, port->host.udp);
  put16(udp + 2, port->local.udp);
  put16(udp + 4, (uint16_t)(UDP_BYTES + length));
  put16(udp + 6, 0);
  memcpy(udp + UDP_BYTES, payload, (size_t)length);
  uint32_t pseudo = sum16(ip + 12, 8, 17u + UDP_BYTES + (uint32_t)length);
  uint16_t check = fold16(sum16(udp, UDP_BYTES + (size_t)length, pseudo));
  put16(udp + 6, check == 0 ? 0xFFFF : check);

  frame_length = HEADER_BYTES + (size_t)length;
  while (frame_length < FRAME_MIN - FCS_BYTES)
    frame[frame_length++] = 0;
  crc = ~crc32_bytes(frame, frame_length);
  for (int index = 0; index < FCS_BYTES; index++)
    frame[frame_length++] = (uint8_t)(crc >> (8 * index));
  return (int)frame_length;
}

static int drop_frame(struct port *port, int number, enum drop_reason reason, int length)
{
  port->dropped[reason]++;
  printf("virtual board: port %d dropped a transmitted frame of %d bytes, %s check\n", number,
         length, drop_names[reason]);
  fflush(stdout);
  return 0;
}

/* Checks one transmitted frame, FCS included, as the host NIC and stack
 * would, and sends its UDP payload to listen_on. Returns 1 if sent. */
int vb_port_transmit(int number, const unsigned char *frame, int length)
{
  struct port *port = &ports[number];
  const uint8_t *ip = frame + ETHERNET_BYTES;
  const uint8_t *udp;
  size_t ip_header, ip_length, udp_length;

  if (number < 0 || number >= PORTS || !port->open)
    return 0;

  if (length < FRAME_MIN || length > FRAME_MAX)
    return drop_frame(port, number, DROP_LENGTH, length);
  if (crc32_bytes(frame, (size_t)length) != FCS_RESIDUE)
    return drop_frame(port, number, DROP_FCS, length);
  if (memcmp(frame, port->host.mac, 6) != 0)
    return drop_frame(port, number, DROP_MAC, length);
  if (get16(frame + 12) != 0x0800)
    return drop_frame(port, number, DROP_TYPE, length);

  ip_header = 4u * (ip[0] & 0x0Fu);
  ip_length = get16(ip + 2);
  if ((ip[0] >> 4) != 4 || ip_header < IPV4_BYTES || ip_length < ip_header + UDP_BYTES
      || ETHERNET_BYTES + ip_length + FCS_BYTES > (size_t)length
      || (get16(ip + 6) & 0x3FFFu) != 0 || ip[9] != 17 || fold16(sum16(ip, ip_header, 0)) != 0)
    return drop_frame(port, number, DROP_IPV4, length);
  if (get32(ip + 16) != port->host.ip)
    return drop_frame(port, number, DROP_IP, length);

  udp = ip + ip_header;
  udp_length = get16(udp + 4);
  if (get16(udp + 2) != port->host.udp || udp_length < UDP_BYTES
      || udp_length > ip_length - ip_header)
    return drop_frame(port, number, DROP_UDP, length);

  if (sendto(port->fd, udp + UDP_BYTES, udp_length - UDP_BYTES, 0,
             (struct sockaddr *)&port->reply_to, sizeof(port->reply_to)) < 0) {
    printf("virtual board: port %d cannot send a reply: %s\n", number, strerror(errno));
    fflush(stdout);
    return 0;
  }
  port->frames_out++;
  return 1;
}

/* ============================================================================
 * Bridge
 * ========================================================================= */
int vb_bridge_open(const char *path)
{
  struct sockaddr_un address;
  struct stat status;
  struct sigaction action;

  if (strlen(path) >= sizeof(address.sun_path)) {
    fprintf(stderr, "virtual board: socket path %s is too long\n", path);
    return -1;
  }
  if (stat(path, &status) == 0) {
    if (!S_ISSOCK(status.st_mode)) {
      fprintf(stderr, "virtual board: %s exists and is no socket\n", path);
      return -1;
    }
    unlink(path);
  }
  memset(&address, 0, sizeof(address));
  address.sun_family = AF_UNIX;
  strcpy(address.sun_path, path);
  listen_fd = socket(AF_UNIX, SOCK_STREAM | SOCK_NONBLOCK, 0);
  if (listen_fd < 0 || bind(listen_fd, (struct sockaddr *)&address, sizeof(address)) != 0
      || listen(listen_fd, 4) != 0) {
    fprintf(stderr, "virtual board: cannot listen on %s: %s\n", path, strerror(errno));
    return -1;
  }
  strcpy(socket_path, path);

  memset(&action, 0, sizeof(action));
  action.sa_handler = on_stop_signal;
  sigemptyset(&action.sa_mask);
  sigaction(SIGTERM, &action, NULL);
  sigaction(SIGINT, &action, NULL);
  return 0;
}

static void close_client(void)
{
  close(client_fd);
  client_fd = -1;
  input_head = 0;
  input_tail = 0;
  output_level = 0;
}

/* Sends what the socket takes now and keeps the rest. With wait set it
 * waits until everything is sent, which only a full buffer needs. */
static void flush_output(int wait)
{
  size_t sent = 0;
  while (client_fd >= 0 && sent < output_level) {
    ssize_t count = send(client_fd, output + sent, output_level - sent, MSG_NOSIGNAL);
    if (count > 0) {
      sent += (size_t)count;
    } else if (count < 0 && (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR)) {
      if (!wait)
        break;
      usleep(100);
    } else {
      close_client();
      return;
    }
  }
  memmove(output, output + sent, output_level - sent);
  output_level -= sent;
}

void vb_bridge_flush(void)
{
  flush_output(0);
}

/* Takes a new client only while idle, so that the answers to commands of a
 * client that closed early never reach the next one. */
int vb_bridge_poll(int idle)
{
  ssize_t count;

  if (client_fd < 0 && idle && listen_fd >= 0) {
    client_fd = accept4(listen_fd, NULL, NULL, SOCK_NONBLOCK);
    if (client_fd >= 0)
      connections++;
  }
  if (client_fd < 0)
    return 0;

  vb_bridge_flush();
  if (client_fd < 0)
    return 0;

  if (input_head > 0) {
    memmove(input, input + input_head, input_tail - input_head);
    input_tail -= input_head;
    input_head = 0;
  }
  count = recv(client_fd, input + input_tail, sizeof(input) - input_tail, 0);
  if (count > 0)
    input_tail += (size_t)count;
  else if (count == 0 || (errno != EAGAIN && errno != EWOULDBLOCK && errno != EINTR))
    close_client();
  return (int)((input_tail - input_head) / 4);
}

/* host words are 32-bit little-endian on the socket */
int vb_bridge_take(int *word)
{
  uint32_t value;
  if (input_tail - input_head < 4)
    return 0;
  value = (uint32_t)input[input_head] | (uint32_t)input[input_head + 1] << 8
        | (uint32_t)input[input_head + 2] << 16 | (uint32_t)input[input_head + 3] << 24;
  input_head += 4;
  words_in++;
  *word = (int)value;
  return 1;
}

void vb_bridge_give(int word)
{
  uint32_t value = (uint32_t)word;
  if (client_fd < 0) {
    words_discarded++;
    return;
  }
  if (output_level + 4 > sizeof(output))
    flush_output(1);
  for (int index = 0; index < 4; index++)
    output[output_level++] = (uint8_t)(value >> (8 * index));
  words_out++;
}

int vb_stop_requested(void)
{
  return stop_requested;
}

/* ============================================================================
 * Close and summary
 * ========================================================================= */
void vb_close(const char *summary, int testbench_errors, long long sim_ns)
{
  FILE *file;
  long dropped_total = 0;

  flush_output(0);
  if (client_fd >= 0)
    close_client();
  if (listen_fd >= 0) {
    close(listen_fd);
    unlink(socket_path);
    listen_fd = -1;
  }

  file = fopen(summary, "w");
  if (file == NULL) {
    fprintf(stderr, "virtual board: cannot write %s\n", summary);
    return;
  }
  fprintf(file, "{\n  \"sim_time_ns\": %lld,\n  \"testbench_errors\": %d,\n", sim_ns, testbench_errors);
  fprintf(file, "  \"bridge\": {\"connections\": %ld, \"words_in\": %ld, \"words_out\": %ld, "
                "\"words_discarded\": %ld},\n", connections, words_in, words_out, words_discarded);
  fprintf(file, "  \"ports\": [\n");
  for (int number = 0; number < PORTS; number++) {
    struct port *port = &ports[number];
    fprintf(file, "    {\"datagrams_in\": %ld, \"frames_out\": %ld, \"dropped\": {",
            port->datagrams_in, port->frames_out);
    for (int reason = 0; reason < DROP_REASONS; reason++) {
      fprintf(file, "%s\"%s\": %ld", reason ? ", " : "", drop_names[reason], port->dropped[reason]);
      dropped_total += port->dropped[reason];
    }
    fprintf(file, "}}%s\n", number + 1 < PORTS ? "," : "");
    if (port->open) {
      close(port->fd);
      port->open = 0;
    }
  }
  fprintf(file, "  ],\n  \"dropped\": %ld\n}\n", dropped_total);
  fclose(file);
}

#ifdef __cplusplus
}
#endif
