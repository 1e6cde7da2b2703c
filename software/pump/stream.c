/* ----------------------------------------------------------------------------
 * stream.c : page stream reader and its validation
 * ------------------------------------------------------------------------- */

#include "pump.h"

#include <errno.h>
#include <fcntl.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>


/* ============================================================================
 * Ring of file bytes
 * ========================================================================= */
int cursor_open(struct cursor *cursor, const char *path, size_t size)
{
  uint8_t magic[8];

  memset(cursor, 0, sizeof(*cursor));
  cursor->path = path;
  cursor->size = size;
  cursor->fd = open(path, O_RDONLY | O_CLOEXEC);
  if (cursor->fd < 0)
    fail("%s: %s", path, strerror(errno));
  cursor->ring = malloc(size);
  if (cursor->ring == NULL)
    fail("no memory for the stream ring");
  touch_pages(cursor->ring, size);
  posix_fadvise(cursor->fd, 0, 0, POSIX_FADV_SEQUENTIAL);

  size_t got = 0;
  while (got < sizeof(magic)) {
    ssize_t count = read(cursor->fd, magic + got, sizeof(magic) - got);
    if (count < 0 && errno == EINTR)
      continue;
    if (count < 0)
      fail("%s: %s", path, strerror(errno));
    if (count == 0)
      break;
    got += (size_t)count;
  }
  if (got < sizeof(magic) || memcmp(magic, STREAM_MAGIC, sizeof(magic)) != 0)
    fail("%s: not a page stream (no %s magic)", path, STREAM_MAGIC);
  cursor->offset = sizeof(magic);
  return 0;
}

static void cursor_fill(struct cursor *cursor, size_t wanted)
{
  while (cursor->level < wanted && !cursor->at_end) {
    size_t tail = (cursor->head + cursor->level) % cursor->size;
    size_t room = tail >= cursor->head ? cursor->size - tail : cursor->head - tail;
    if (cursor->level == cursor->size)
      break;
    if (room > cursor->size - cursor->level)
      room = cursor->size - cursor->level;
    ssize_t count = read(cursor->fd, cursor->ring + tail, room);
    if (count < 0 && errno == EINTR)
      continue;
    if (count < 0)
      fail("%s: %s", cursor->path, strerror(errno));
    if (count == 0)
      cursor->at_end = 1;
    cursor->level += (size_t)count;
  }
}

static void cursor_take(struct cursor *cursor, void *into, size_t length)
{
  size_t first = cursor->size - cursor->head;
  if (first > length)
    first = length;
  memcpy(into, cursor->ring + cursor->head, first);
  memcpy((uint8_t *)into + first, cursor->ring, length - first);
  cursor->head = (cursor->head + length) % cursor->size;
  cursor->level -= length;
  cursor->offset += length;
}

/* 1 with a record header, 0 at a clean end of file. The body is taken next
 * with cursor_body or cursor_skip. */
int cursor_header(struct cursor *cursor, struct record *record)
{
  uint8_t header[RECORD_HEADER];

  cursor_fill(cursor, RECORD_HEADER);
  if (cursor->level == 0)
    return 0;
  if (cursor->level < RECORD_HEADER)
    fail("%s: record header at byte %llu runs past the end of the file", cursor->path,
         (unsigned long long)cursor->offset);
  cursor_take(cursor, header, RECORD_HEADER);
  record->length = (uint32_t)header[0] | (uint32_t)header[1] << 8 | (uint32_t)header[2] << 16
                   | (uint32_t)header[3] << 24;
  record->type = header[4];
  record->port = header[5];
  if (record->length > RECORD_BODY_MAX)
    fail("%s: record at byte %llu has a body of %u bytes, more than %d", cursor->path,
         (unsigned long long)(cursor->offset - RECORD_HEADER), record->length, RECORD_BODY_MAX);
  return 1;
}

void cursor_body(struct cursor *cursor, const struct record *record, void *into)
{
  cursor_fill(cursor, record->length);
  if (cursor->level < record->length)
    fail("%s: record at byte %llu runs past the end of the file", cursor->path,
         (unsigned long long)(cursor->offset - RECORD_HEADER));
  cursor_take(cursor, into, record->length);
}

/* A body not in the ring is passed over with lseek, so a port does not read
 * the pages of the other port. */
void cursor_skip(struct cursor *cursor, const struct record *record)
{
  size_t length = record->length;
  if (cursor->level >= length) {
    cursor->head = (cursor->head + length) % cursor->size;
    cursor->level -= length;
  } else {
    off_t beyond = (off_t)(length - cursor->level);
    cursor->head = 0;
    cursor->level = 0;
    if (lseek(cursor->fd, beyond, SEEK_CUR) < 0)
      fail("%s: %s", cursor->path, strerror(errno));
  }
  cursor->offset += length;
}

int cursor_next(struct cursor *cursor, struct record *record)
{
  if (!cursor_header(cursor, record))
    return 0;
  cursor_body(cursor, record, record->body);
  return 1;
}

void cursor_close(struct cursor *cursor)
{
  if (cursor->fd >= 0)
    close(cursor->fd);
  free(cursor->ring);
  cursor->fd = -1;
  cursor->ring = NULL;
}

/* ============================================================================
 * Flat JSON fields
 * ========================================================================= */
/* The bodies are flat objects written by json.dumps, so a key is found by
 * its quoted name followed by a colon. */
static const uint8_t *json_value(const uint8_t *body, size_t length, const char *key)
{
  size_t key_length = strlen(key);
  for (size_t at = 0; at + key_length + 2 <= length; at++) {
    if (body[at] != '"' || memcmp(body + at + 1, key, key_length) != 0
        || body[at + 1 + key_length] != '"')
      continue;
    size_t next = at + key_length + 2;
    while (next < length && (body[next] == ' ' || body[next] == '\t'))
      next++;
    if (next >= length || body[next] != ':')
      continue;
    next++;
    while (next < length && (body[next] == ' ' || body[next] == '\t'))
      next++;
    return next < length ? body + next : NULL;
  }
  return NULL;
}

int json_integer(const uint8_t *body, size_t length, const char *key, long *value)
{
  const uint8_t *start = json_value(body, length, key);
  if (start == NULL)
    return -1;
  const uint8_t *end = body + length;
  int negative = 0;
  long number = 0;
  if (start < end && *start == '-') {
    negative = 1;
    start++;
  }
  if (start >= end || *start < '0' || *start > '9')
    return -1;
  while (start < end && *start >= '0' && *start <= '9') {
    if (number > (1L << 40))
      return -1;
    number = number * 10 + (*start++ - '0');
  }
  *value = negative ? -number : number;
  return 0;
}

int json_is_null(const uint8_t *body, size_t length, const char *key)
{
  const uint8_t *start = json_value(body, length, key);
  if (start == NULL)
    return 1;
  return (size_t)(body + length - start) >= 4 && memcmp(start, "null", 4) == 0;
}

/* ============================================================================
 * Validation pass
 * ========================================================================= */
static uint16_t get16(const uint8_t *data)
{
  return (uint16_t)(data[0] << 8 | data[1]);
}

static uint32_t get32(const uint8_t *data)
{
  return (uint32_t)data[0] << 24 | (uint32_t)data[1] << 16 | (uint32_t)data[2] << 8 | data[3];
}

/* The whole file is read once before any page is sent, so a damaged stream
 * is refused with the board untouched. */
int stream_scan(const char *path, struct stream_totals *totals)
{
  struct cursor cursor;
  struct record record;
  long number = -1, end_groups = -1, end_pages = -1;
  int refused = 0, in_data = 0, seen_column = 0, seen_end = 0;

  memset(totals, 0, sizeof(*totals));
  record.body = malloc(RECORD_BODY_MAX);
  if (record.body == NULL)
    fail("no memory for a stream record");
  cursor_open(&cursor, path, 1 << 20);

  while (cursor_next(&cursor, &record)) {
    uint64_t at = cursor.offset - RECORD_HEADER - record.length;
    if (seen_end)
      fail("%s: record at byte %llu follows the END record", path, (unsigned long long)at);
    if (!seen_column && record.type != RECORD_COLUMN)
      fail("%s: the first record is of type %d, not COLUMN", path, record.type);

    switch (record.type) {
    case RECORD_COLUMN:
      if (seen_column)
        fail("%s: a second COLUMN record at byte %llu", path, (unsigned long long)at);
      seen_column = 1;
      break;

    case RECORD_ROW_GROUP:
      if (json_integer(record.body, record.length, "row_group", &number) != 0 || number < 0
          || number > 0xFFFFFFFFL)
        fail("%s: ROW_GROUP record at byte %llu has no row_group number", path,
             (unsigned long long)at);
      refused = !json_is_null(record.body, record.length, "refused");
      totals->row_groups++;
      in_data = 0;
      break;

    case RECORD_PAGE: {
      const uint8_t *page = record.body;
      if (record.length < REQUEST_HEADER_BYTES || record.length > PAYLOAD_MAX)
        fail("%s: page at byte %llu is %u bytes, not %d to %d", path, (unsigned long long)at,
             record.length, REQUEST_HEADER_BYTES, PAYLOAD_MAX);
      if (get16(page) != PAGE_MAGIC)
        fail("%s: page at byte %llu has magic 0x%04x", path, (unsigned long long)at,
             get16(page));
      if (page[3] != PAGE_DICT && page[3] != PAGE_DATA)
        fail("%s: page at byte %llu has page type %d, and the pump sends only dictionary "
             "and data pages", path, (unsigned long long)at, page[3]);
      if (number < 0 || get32(page + 4) != (uint32_t)number)
        fail("%s: page at byte %llu names row group %u, not that of the ROW_GROUP record "
             "before it", path, (unsigned long long)at, get32(page + 4));
      if (refused)
        fail("%s: page at byte %llu belongs to refused row group %ld", path,
             (unsigned long long)at, number);
      if (page[3] == PAGE_DATA)
        in_data = 1;
      else if (in_data)
        fail("%s: dictionary page at byte %llu follows a data page of row group %ld", path,
             (unsigned long long)at, number);
      totals->pages++;
      break;
    }

    case RECORD_END:
      if (json_integer(record.body, record.length, "row_groups", &end_groups) != 0
          || json_integer(record.body, record.length, "pages", &end_pages) != 0)
        fail("%s: END record lacks row_groups or pages", path);
      seen_end = 1;
      break;

    default:
      fail("%s: record at byte %llu has unknown type %d", path, (unsigned long long)at,
           record.type);
    }
  }

  if (!seen_column)
    fail("%s: the stream holds no record", path);
  if (!seen_end)
    fail("%s: the stream has no END record", path);
  if (end_groups != totals->row_groups || end_pages != totals->pages)
    fail("%s: END counts %ld row groups and %ld pages, the stream holds %ld and %ld", path,
         end_groups, end_pages, totals->row_groups, totals->pages);
  cursor_close(&cursor);
  free(record.body);
  return 0;
}
