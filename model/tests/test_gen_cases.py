# -----------------------------------------------------------------------------
# test_gen_cases.py : committed cases, size and status reach
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

from hythe.casefile import load_case
from hythe.emulate import emulate
from hythe.hashing import h3_hash
from hythe.pages import check_reply_frame, decode_reply, decode_request, receive_frame

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def case_folders():
    return sorted(p.parent for p in CASES.glob("*/meta.json"))


def test_generator_reproduces_committed_cases(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tools" / "gen_cases.py"), "cases", "--out",
                    str(tmp_path)], check=True, capture_output=True, timeout=60)
    made = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*") if p.is_file())
    names = {p.parts[0] for p in made}
    committed = sorted(p.relative_to(CASES) for p in CASES.rglob("*")
                       if p.is_file() and p.relative_to(CASES).parts[0] in names)
    assert made == committed
    for path in made:
        assert (tmp_path / path).read_bytes() == (CASES / path).read_bytes(), path


def test_committed_cases_stay_small():
    # The two TIMESTAMP period cases alone hold 405 kB of line-rate dictionaries
    total = sum(p.stat().st_size for p in CASES.rglob("*") if p.is_file())
    assert total < 3_000_000


def test_cases_reach_every_frame_status():
    statuses = set()
    for folder in case_folders():
        replies, _, _ = emulate(load_case(folder))
        for port in (0, 1):
            for frame in replies[port]:
                statuses.add(decode_reply(check_reply_frame(frame, port)[0]).status)
    # WALK_LIMIT and PORT_RESET need a long chain or a reset, not frames.
    # ECC_ERROR comes from the injection listed in top_ecc_inject.
    assert statuses == set(range(11)) - {0x03, 0x08}


def test_one_bucket_case_uses_one_bucket():
    case = load_case(CASES / "one_bucket")
    buckets = set()
    for port in (0, 1):
        for frame in case.frames(port):
            request = decode_request(receive_frame(frame, port).payload)
            if request.page_type == 0x01:
                buckets |= {h3_hash(v) for v in request.values}
    assert buckets == {0x0ABC}
