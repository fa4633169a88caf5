# ------------------------------------------------------------------
# test_run_step.py  Exit status and time-out of a block step
# ------------------------------------------------------------------

import os
import signal
import sys
import time
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))

import run_block  # noqa: E402

TIMEOUT = 2

# Time-out plus room for a loaded machine, still far below the
# grandchild's own 60 s
DEADLINE = 15


def _running(pid):
    """True while pid is a live sleep; a zombie or a reused pid is not."""
    try:
        stat = Path(f"/proc/{pid}/stat").read_text()
        command = Path(f"/proc/{pid}/cmdline").read_bytes().split(b"\0")[0]
    except (FileNotFoundError, ProcessLookupError):
        return False
    state = stat[stat.rindex(")") + 2]
    return state not in "ZX" and os.path.basename(command) == b"sleep"


@pytest.mark.parametrize("code", [0, 3])
def test_step_in_time_returns_its_status(tmp_path, code):
    status, _ = run_block.run_step("quick", ["sh", "-c", f"echo step output; exit {code}"], tmp_path, 30)
    log = (tmp_path / "quick.log").read_text()
    assert status == code
    assert log.startswith(f"$ sh -c echo step output; exit {code}\n")
    assert "step output" in log
    assert "time-out" not in log


def test_time_out_kills_the_grandchild(tmp_path):
    pidfile = tmp_path / "grandchild.pid"
    command = ["sh", "-c", f"sleep 60 & echo $! > {pidfile}; wait"]
    grandchild = None
    try:
        started = time.monotonic()
        status, _ = run_block.run_step("stuck", command, tmp_path, TIMEOUT)
        elapsed = time.monotonic() - started
        grandchild = int(pidfile.read_text())

        # The kill reaches the grandchild asynchronously, so allow it a moment
        for _ in range(20):
            if not _running(grandchild):
                break
            time.sleep(0.1)

        assert status == -1
        assert TIMEOUT <= elapsed < DEADLINE
        assert (tmp_path / "stuck.log").read_text().endswith(f"\nrun_block: time-out after {TIMEOUT} s\n")
        assert not _running(grandchild), f"grandchild {grandchild} still runs after the time-out"
    finally:
        # Stop a grandchild left by a failing run_step
        if grandchild is not None and _running(grandchild):
            os.kill(grandchild, signal.SIGKILL)
