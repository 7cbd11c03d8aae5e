# Shared test fixtures

import signal
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

CASES = ROOT / "tests" / "cases"

TIME_LIMIT = 300
FULL_TIME_LIMIT = 3600


@pytest.fixture
def report(request):
    terminal = request.config.pluginmanager.get_plugin("terminalreporter")
    capture = request.config.pluginmanager.get_plugin("capturemanager")

    def write(message):
        if terminal is None or capture is None:
            print(message)
            return
        with capture.global_and_fixture_disabled():
            terminal.write_line(f"    {message}")

    return write


# Fail a test that overruns rather than let the run hang
@pytest.fixture(autouse=True)
def time_limit(request):
    limit = FULL_TIME_LIMIT if request.node.get_closest_marker("full") else TIME_LIMIT

    def expire(signum, frame):
        raise TimeoutError(f"test ran longer than {limit} s")

    previous = signal.signal(signal.SIGALRM, expire)
    signal.alarm(limit)
    yield
    signal.alarm(0)
    signal.signal(signal.SIGALRM, previous)


@pytest.fixture(scope="session")
def tables():
    from model import tables as table_module
    return table_module.load()


@pytest.fixture(scope="session")
def case_path():
    def find(name):
        path = CASES / name
        if not path.is_file():
            pytest.fail(f"missing scenario file {path}")
        return path

    return find
