# -----------------------------------------------------------------------------
# test_columns.py : column reading, value mapping, refusals and pages
# -----------------------------------------------------------------------------

import json
import re
import struct
import subprocess
import sys

import pytest

import expect
import gen_columns
from conftest import GENERATOR, error_lines, generate, hythe
from hythe.hashing import h3_hash
from hythe.pages import decode_request
from hythe.unifier import Unifier

PARQUET_CASES = ["short", "plain", "mixed", "paging"] + [f"type-{kind}" for kind in
                                                          gen_columns.TYPE_VALUES]
COLUMN_FILE_CASES = ["short", "plain"] + [f"type-{kind}" for kind in gen_columns.TYPE_VALUES
                                          if kind in gen_columns.COLUMN_TYPES]


def pages(column, out):
    result = hythe("pages", column, "--out", out)
    return result, (out.exists() and expect.read_stream(out))


def cached(streams, name, form="parquet"):
    result, out = streams(name, form)
    return result, out, (out.exists() and expect.read_stream(out))


# =============================================================================
# Generator
# =============================================================================
def test_generator_is_seeded(columns, tmp_path):
    for name, seed in (("first", 1), ("again", 1), ("other", 2)):
        assert generate("short", tmp_path / f"{name}.parquet", seed=seed).returncode == 0
    assert (tmp_path / "first.parquet").read_bytes() == (tmp_path / "again.parquet").read_bytes()
    assert (tmp_path / "first.parquet").read_bytes() == columns("short").read_bytes()
    assert (tmp_path / "first.parquet").read_bytes() != (tmp_path / "other.parquet").read_bytes()
    assert generate("string", tmp_path / "string.json", form="column").returncode == 2


def test_short_case_shape(columns):
    import pyarrow.parquet as pq
    path = columns("short")
    metadata = pq.ParquetFile(path).metadata
    assert 3 <= metadata.num_row_groups <= 4
    column = expect.from_parquet(path)
    for group in column.row_groups:
        assert 100 <= group.rows <= 300
        assert group.nulls > 0
        assert group.encoding == "dictionary"
        assert len(gen_columns.chunk_pages(path.read_bytes(),
                                           metadata.row_group(group.number).column(0))) >= 3
    shared = [set(a.dictionary) & set(b.dictionary)
              for a, b in zip(column.row_groups, column.row_groups[1:])]
    assert all(shared)
    assert any(len(group.dictionary) > 181 for group in column.row_groups)

    # dictionary pages out of first-occurrence order
    for group in column.row_groups:
        rows = [value for value in expect.from_column_file(columns("short", "column"))
                .row_groups[group.number].dictionary]
        assert rows != group.dictionary and sorted(rows) == sorted(group.dictionary)


def test_virtual_run_case_shape(columns):
    column = expect.from_parquet(columns("virtual-run"))
    sizes = [len(group.dictionary) for group in column.row_groups]
    assert max(sizes) <= 4096
    assert len(set().union(*(group.dictionary for group in column.row_groups))) > 16384
    buckets = [{h3_hash(value) for value in group.dictionary} for group in column.row_groups]
    assert sum(len(found) == 1 for found in buckets) == 1

    unifier = Unifier()
    unifier.handle(0, decode_request(expect.column_reset()))
    statuses = {}
    for group in column.row_groups:
        for payload in expect.build_pages(group):
            reply = unifier.handle(group.number % 2, decode_request(payload))
            statuses[group.number] = max(statuses.get(group.number, 0), reply.status)
    assert [statuses[number] for number in sorted(statuses)] == [0, 0, 0, 0, 0, 1]


# =============================================================================
# Mapping
# =============================================================================
@pytest.mark.parametrize("name", PARQUET_CASES)
def test_parquet_mapping(columns, streams, name):
    result, out, _ = cached(streams, name)
    assert result.returncode == 0, result.stderr
    assert expect.check_stream(out, expect.from_parquet(columns(name))) == []


@pytest.mark.parametrize("name", COLUMN_FILE_CASES)
def test_column_file_mapping(columns, streams, name):
    result, out, _ = cached(streams, name, "column")
    assert result.returncode == 0, result.stderr
    assert expect.check_stream(out, expect.from_column_file(columns(name, "column"))) == []


# Values written out by hand from the PLAIN bytes of each type.
KNOWN_VALUES = {
    "type-int8":      [0xFFFF_FFFF, 0xFFFF_FF80, 0x7F],
    "type-int16":     [0xFFFF_FFFE, 0xFFFF_8000],
    "type-uint8":     [0xC8, 0xFF],
    "type-int32":     [0xFFFF_FFFD, 0x8000_0000],
    "type-int64":     [0xFFFF_FFFF_FFFF_FFFC, 0x8000_0000_0000_0000],
    "type-uint64":    [0xFFFF_FFFF_FFFF_FFFF],
    "type-float32":   [0xBFC0_0000, 0x8000_0000, 0x4050_0000],
    "type-float64":   [0xBFF8_0000_0000_0000, 0x8000_0000_0000_0000],
    "type-date32":    [0xFFFF_FFFF, 0x4A38],
    "type-timestamp": [0xFFFF_FFFF_FFFF_FFFF, 0x0006_0A24_1820_2240],
    "type-bool":      [0x01, 0x00],
    "type-fixed3":    [0x636261, 0x020100, 0xFFFFFF],
}


@pytest.mark.parametrize("name", sorted(KNOWN_VALUES))
def test_known_values(streams, name):
    forms = ["parquet"] + (["column"] if name[5:] in gen_columns.COLUMN_TYPES else [])
    for form in forms:
        result, _, (header, stream) = cached(streams, name, form)
        assert result.returncode == 0, result.stderr
        values = set()
        for page in stream:
            fields = expect.header_fields(page.payload)
            if page.row_group == 0 and page.kind == "dictionary":
                body = fields["body"]
                values |= {int.from_bytes(body[8 * k:8 * k + 8], "big")
                           for k in range(fields["count"])}
        missing = [f"{value:#x}" for value in KNOWN_VALUES[name] if value not in values]
        assert missing == [], f"{form}: {missing} not in row group 0"


def test_dictionary_order_from_file(columns, streams):
    """Local codes follow the dictionary page, not the first occurrence."""
    path = columns("short")
    result, _, (header, stream) = cached(streams, "short")
    assert result.returncode == 0, result.stderr
    column = expect.from_parquet(path)
    page_order = [int.from_bytes(item, "little") for item in gen_columns.dictionary_page(path, 0)]
    fragments = [page for page in stream if page.row_group == 0 and page.kind == "dictionary"]
    sent = []
    for page in fragments:
        body = expect.header_fields(page.payload)["body"]
        sent += [int.from_bytes(body[8 * k:8 * k + 8], "big") for k in range(len(body) // 8)]
    assert sent == page_order == column.row_groups[0].dictionary


def test_values_outside_dictionary_page(columns, streams):
    """A chunk that fell back to PLAIN keeps its page order, then first occurrence."""
    path = columns("mixed")
    column = expect.from_parquet(path)
    page = gen_columns.dictionary_page(path, 1)
    assert 0 < len(page) < len(column.row_groups[1].dictionary)
    result, out, _ = cached(streams, "mixed")
    assert result.returncode == 0, result.stderr
    assert expect.check_stream(out, column) == []


def test_nulls_carry_no_code(columns, streams):
    path = columns("short")
    result, _, (header, stream) = cached(streams, "short")
    assert result.returncode == 0, result.stderr
    column = expect.from_parquet(path)
    for group, item in zip(column.row_groups, header["row_groups"]):
        codes = sum(expect.header_fields(page.payload)["count"] for page in stream
                    if page.row_group == group.number and page.kind == "data")
        assert item["nulls"] == group.nulls
        assert codes == group.rows - group.nulls


def test_page_limits(streams):
    result, _, (header, stream) = cached(streams, "paging")
    assert result.returncode == 0, result.stderr
    for page in stream:
        count = expect.header_fields(page.payload)["count"]
        assert count <= (181 if page.kind == "dictionary" else 724)
    fragments = [page for page in stream if page.row_group == 0 and page.kind == "dictionary"]
    data = [page for page in stream if page.row_group == 0 and page.kind == "data"]
    assert len(fragments) >= 3 and len(data) >= 3
    flags = [expect.header_fields(page.payload)["flags"] for page in fragments]
    assert flags == [0] * (len(fragments) - 1) + [1]


# =============================================================================
# Refusals
# =============================================================================
def test_dictionary_over_limit(columns, streams):
    path = columns("dictionary-limit")
    result, out, (header, stream) = cached(streams, "dictionary-limit")
    assert result.returncode == 3, result.stderr
    reason = "dictionary of 4097 values exceeds 4096"
    assert f"hythe: row group 1: {reason}" in error_lines(result)
    assert header["row_groups"][1]["refused"] == reason
    assert not any("row group 0" in line or "row group 2" in line for line in error_lines(result))
    assert expect.check_stream(out, expect.from_parquet(path), refused={1}) == []


@pytest.mark.parametrize("name", ["fixed16", "decimal"])
def test_value_too_wide(streams, name):
    result, _, (header, stream) = cached(streams, name)
    assert result.returncode == 3, result.stderr
    reason = "value of 16 bytes is wider than 8"
    for number in (0, 1):
        assert f"hythe: row group {number}: {reason}" in error_lines(result)
        assert header["row_groups"][number]["refused"] == reason
    assert [page for page in stream if page.kind != "column_reset"] == []


def test_variable_length_type(streams):
    result, _, (header, stream) = cached(streams, "string")
    assert result.returncode == 3, result.stderr
    pattern = re.compile(r"hythe: row group (\d+): variable-length type \S+")
    assert sorted(int(pattern.fullmatch(line).group(1)) for line in error_lines(result)
                  if pattern.fullmatch(line)) == [0, 1]
    for item in header["row_groups"]:
        assert re.fullmatch(r"variable-length type \S+", item["refused"] or "")
    assert [page for page in stream if page.kind != "column_reset"] == []


# =============================================================================
# Usage and inputs
# =============================================================================
def test_missing_input(tmp_path):
    result = hythe("pages", tmp_path / "absent.parquet", "--out", tmp_path / "pages.jsonl")
    assert result.returncode == 2
    assert error_lines(result) and all(line.startswith("hythe:") for line in error_lines(result))


@pytest.mark.parametrize("content", [b"PAR1 not really parquet", b'{"format": "other"}',
                                     b'{"format": "hythe-column", "name": "x", "type": "int128",'
                                     b' "row_groups": [[1]]}'])
def test_unreadable_input(tmp_path, content):
    path = tmp_path / ("column.json" if content.startswith(b"{") else "column.parquet")
    path.write_bytes(content)
    result = hythe("pages", path, "--out", tmp_path / "pages.jsonl")
    assert result.returncode == 2
    assert error_lines(result) and all(line.startswith("hythe:") for line in error_lines(result))


def test_bad_usage():
    result = hythe("no-such-command")
    assert result.returncode == 2
    assert error_lines(result)[-1].startswith("hythe:")


def test_column_file_example(tmp_path):
    """The example of the user guide, with its null and its repeated values."""
    path = tmp_path / "price.json"
    path.write_text(json.dumps({"format": "hythe-column", "name": "price", "type": "int64",
                                "row_groups": [[5, 7, None, 5], [9, 7]]}))
    result, (header, stream) = pages(path, tmp_path / "pages.jsonl")
    assert result.returncode == 0, result.stderr
    assert [(item["rows"], item["nulls"], item["values"]) for item in header["row_groups"]] == \
        [(4, 1, 2), (2, 0, 2)]
    codes = [expect.header_fields(page.payload)["body"] for page in stream if page.kind == "data"]
    assert codes == [bytes.fromhex("000000010000"), bytes.fromhex("00000001")]


def test_all_null_row_group(tmp_path):
    path = tmp_path / "sparse.json"
    path.write_text(json.dumps({"format": "hythe-column", "name": "sparse", "type": "int32",
                                "row_groups": [[1, 2], [None, None], [3]]}))
    result, (header, stream) = pages(path, tmp_path / "pages.jsonl")
    assert result.returncode == 0, result.stderr
    item = header["row_groups"][1]
    assert (item["rows"], item["nulls"], item["values"], item["refused"]) == (2, 2, 0, None)
    assert [page for page in stream if page.row_group == 1] == []


def test_column_by_name(tmp_path):
    import pyarrow as pa
    import pyarrow.parquet as pq
    path = tmp_path / "two.parquet"
    pq.write_table(pa.table({"first": pa.array([1, 2, 3], pa.int64()),
                             "second": pa.array([7, None, 7], pa.int64())}), path)
    result = hythe("pages", path, "--out", tmp_path / "pages.jsonl", "--column", "second")
    assert result.returncode == 0, result.stderr
    header, stream = expect.read_stream(tmp_path / "pages.jsonl")
    assert header["column"] == "second"
    assert [(item["rows"], item["nulls"], item["values"]) for item in header["row_groups"]] == \
        [(3, 1, 1)]


# =============================================================================
# Binary page stream
# =============================================================================
def test_binary_equals_jsonl(columns, streams, tmp_path):
    result, binary, (header, stream) = cached(streams, "short")
    assert result.returncode == 0, result.stderr
    lines = tmp_path / "short.jsonl"
    assert hythe("pages", columns("short"), "--out", lines, "--format", "jsonl").returncode == 0
    assert lines.read_bytes()[:1] == b"{"
    jsonl_header, jsonl_stream = expect.read_stream(lines)
    assert jsonl_header == header
    assert [(page.row_group, page.kind, page.index, page.payload) for page in jsonl_stream] == \
        [(page.row_group, page.kind, page.index, page.payload) for page in stream]


@pytest.mark.parametrize("form", ["binary", "jsonl"])
def test_stream_as_input(streams, tmp_path, form):
    """A page stream given to hythe pages comes back as the same binary stream."""
    result, binary, _ = cached(streams, "virtual-run")
    assert result.returncode == 0, result.stderr
    source = binary
    if form == "jsonl":
        source = tmp_path / "lines.jsonl"
        assert hythe("pages", binary, "--out", source, "--format", "jsonl").returncode == 0
    again = tmp_path / "again.hps"
    result = hythe("pages", source, "--out", again)
    assert result.returncode == 0, result.stderr
    assert again.read_bytes() == binary.read_bytes()


def test_refused_row_groups_in_order(streams):
    result, binary, _ = cached(streams, "dictionary-limit")
    kinds = []
    data = binary.read_bytes()
    offset = 8
    while offset < len(data):
        length, kind, _, _ = struct.unpack_from("<IBBH", data, offset)
        body = data[offset + 8:offset + 8 + length]
        kinds.append(json.loads(body)["row_group"] if kind == 2 else
                     expect.header_fields(body)["row_group"] if kind == 3 else kind)
        offset += 8 + length
    assert kinds[0] == 1 and kinds[-1] == 4
    assert kinds[1:-1] == sorted(kinds[1:-1]) and kinds.count(1) == 2


def stream_with(streams, tmp_path, change):
    result, binary, _ = cached(streams, "short")
    path = tmp_path / "bad.hps"
    path.write_bytes(change(bytearray(binary.read_bytes())))
    return hythe("pages", path, "--out", tmp_path / "out.hps")


def end_record(data):
    return data.rindex(struct.pack("<IBBH", len(data) - data.rindex(b'{"row_groups"'), 4, 0xFF, 0))


@pytest.mark.parametrize("fault, message", [
    (lambda data: data[:-20], "runs past the end"),
    (lambda data: data[:end_record(data)], "no END record"),
    (lambda data: data[:8] + struct.pack("<IBBH", 0, 9, 0xFF, 0) + data[8:], "unknown record type 9"),
    (lambda data: data[:end_record(data)] + (lambda body: struct.pack("<IBBH", len(body), 4, 0xFF, 0)
                                              + body)(b'{"row_groups": 4, "pages": 99}'),
     "END gives"),
])
def test_bad_stream_refused(streams, tmp_path, fault, message):
    result = stream_with(streams, tmp_path, fault)
    assert result.returncode == 2
    assert any(message in line for line in error_lines(result)), result.stderr


def test_good_stream_copy_passes(streams, tmp_path):
    """The same path with the file unchanged, so the refusals above come from their faults."""
    assert stream_with(streams, tmp_path, lambda data: data).returncode == 0


# =============================================================================
# Host-rate inputs
# =============================================================================
def test_host_rate_shape(tmp_path):
    import pyarrow.parquet as pq
    path = tmp_path / "host-rate.parquet"
    run = subprocess.run([sys.executable, str(GENERATOR), "host-rate", "--out", str(path),
                          "--scale", "0.01"], capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stderr
    source = pq.ParquetFile(path)
    assert source.metadata.num_row_groups == 2
    seen = set()
    for number in range(2):
        chunk = source.metadata.row_group(number)
        assert chunk.num_rows == gen_columns.HOST_RATE_ROWS
        assert chunk.column(0).has_dictionary_page
        values = set(source.read_row_group(number).column(0).drop_null().to_pylist())
        assert 3000 <= len(values) <= 4096
        if seen:
            assert values & seen
        seen |= values
    assert len(seen) <= 16384
    assert gen_columns.HOST_RATE_GROUPS * gen_columns.HOST_RATE_ROWS * \
        (1 - 2 * gen_columns.HOST_RATE_NULLS) >= 2 * 117.7e6


def test_host_rate_dictionary_shape(tmp_path):
    path = tmp_path / "dictionary.hps"
    run = subprocess.run([sys.executable, str(GENERATOR), "host-rate-dictionary", "--out",
                          str(path), "--scale", "0.001"], capture_output=True, text=True,
                         timeout=120)
    assert run.returncode == 0, run.stderr
    header, stream = expect.read_stream(path)
    assert len(header["row_groups"]) == 14
    assert {page.kind for page in stream} == {"dictionary"}
    values = set()
    for page in stream:
        body = expect.header_fields(page.payload)["body"]
        values |= {body[k:k + 8] for k in range(0, len(body), 8)}
    assert len(values) <= 16384
    assert sum(item["values"] for item in header["row_groups"]) == 14 * 4096
    assert gen_columns.HOST_RATE_DICTIONARY_GROUPS * 4096 >= 2 * 29.4e6
