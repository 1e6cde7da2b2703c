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

import gen_columns                                                         # noqa: E402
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


def generate(name, path, form="parquet", seed=1):
    return subprocess.run([sys.executable, str(GENERATOR), name, "--out", str(path),
                           "--format", form, "--seed", str(seed)],
                          capture_output=True, text=True, timeout=60)


@pytest.fixture(scope="session")
def columns(tmp_path_factory):
    """Generated columns by case name and format, written once a session. They
    are made in this process to save a start-up for each."""
    folder = tmp_path_factory.mktemp("columns")
    made = {}

    def column(name, form="parquet", seed=1):
        key = (name, form, seed)
        if key not in made:
            path = folder / f"{name}-{seed}.{'parquet' if form == 'parquet' else 'json'}"
            described = gen_columns.CASES[name](seed)
            data = gen_columns.parquet_bytes(described)
            if form == "parquet":
                path.write_bytes(data)
            else:
                path.write_text(gen_columns.column_json(described, data))
            made[key] = path
        return made[key]
    return column


@pytest.fixture(scope="session")
def streams(columns, tmp_path_factory):
    """Page streams of hythe pages by case name and format, made once a session."""
    folder = tmp_path_factory.mktemp("streams")
    made = {}

    def stream(name, form="parquet"):
        if (name, form) not in made:
            out = folder / f"{name}-{form}.hps"
            result = hythe("pages", columns(name, form), "--out", out)
            made[(name, form)] = (result, out)
        return made[(name, form)]
    return stream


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
    # The fake board answers from the model in Python, a page in a few
    # milliseconds, so a window of pages waits far longer than the default
    # deadline.
    return hythe("run", column, "--out", folder, "--board", fake.path, "--timeout", 5,
                 "--deadline", 5, *options, timeout=timeout)


@pytest.fixture(scope="session")
def model_run(streams, tmp_path_factory):
    """Run folders that the model writes from a page stream, by case name, with
    no board and no pump."""
    import modelrun
    folder = tmp_path_factory.mktemp("model-runs")
    made = {}

    def run(name="short"):
        if name not in made:
            result, stream = streams(name)
            assert result.returncode in (0, 3), result.stderr
            made[name] = modelrun.write_run(folder / name, stream)
        return made[name]
    return run


@pytest.fixture(scope="session")
def model_run(streams, tmp_path_factory):
    """Run folders that the model writes from a page stream, by case name, with
    no board and no pump."""
    import modelrun
    folder = tmp_path_factory.mktemp("model-runs")
    made = {}

    def run(name="short"):
        if name not in made:
            result, stream = streams(name)
            assert result.returncode in (0, 3), result.stderr
            made[name] = modelrun.write_run(folder / name, stream)
        return made[name]
    return run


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
