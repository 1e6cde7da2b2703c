# -----------------------------------------------------------------------------
# conftest.py : host command runner, columns and fake board fixtures
# -----------------------------------------------------------------------------

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from fake_board import FakeBoard                                           # noqa: E402
from hythe import trace                                                    # noqa: E402

GENERATOR = ROOT / "tools" / "gen_columns.py"
COMMAND_TIMEOUT = 60


def hythe(*arguments, timeout=COMMAND_TIMEOUT, env=None):
    """Run the host command as a user would, through its module entry point."""
    command = [sys.executable, "-m", "hythe_host"] + [str(item) for item in arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)


def error_lines(result):
    return [line for line in result.stderr.splitlines() if line.strip()]


@pytest.fixture(scope="session")
def columns(tmp_path_factory):
    """Generated columns by case name and format, written once a session."""
    folder = tmp_path_factory.mktemp("columns")
    made = {}

    def column(name, form="parquet", seed=1):
        key = (name, form, seed)
        if key not in made:
            suffix = "parquet" if form == "parquet" else "json"
            path = folder / f"{name}-{seed}.{suffix}"
            subprocess.run([sys.executable, str(GENERATOR), name, "--out", str(path),
                            "--format", form, "--seed", str(seed)],
                           check=True, capture_output=True, timeout=60)
            made[key] = path
        return made[key]
    return column


@pytest.fixture
def board():
    fake = start_board()
    yield fake
    fake.stop()
    shutil.rmtree(fake.folder, ignore_errors=True)


def start_board():
    # A short folder keeps the socket path within the Unix-domain limit.
    folder = tempfile.mkdtemp(prefix="hyb")
    fake = FakeBoard(folder).start()
    fake.path = Path(folder) / "board.json"
    fake.board_file(fake.path)
    return fake


def run_column(fake, column, folder, *options, timeout=COMMAND_TIMEOUT):
    return hythe("run", column, "--out", folder, "--board", fake.path, "--timeout", 5,
                 *options, timeout=timeout)


@pytest.fixture(scope="session")
def short_run(columns, tmp_path_factory):
    """One run of the short column, shared by the tests that only read its folder."""
    fake = start_board()
    fake.trace_queue.extend(trace.timestamp_word(1000 * k) for k in range(40))
    folder = tmp_path_factory.mktemp("runs") / "short"
    result = run_column(fake, columns("short"), folder)
    fake.stop()
    yield fake, folder, result
    shutil.rmtree(Path(fake.folder), ignore_errors=True)
