# ------------------------------------------------------------------
# test_reset_domains.py  Reset-domain check on its small cases
# ------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "tests" / "constraints" / "reset_domains.py"
CASES = ROOT / "tests" / "cases" / "resets" / "cases.toml"


def run(block, tmp_path, *options):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--blocks", str(CASES), "--block", block,
         "--work", str(tmp_path), *options],
        capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout.splitlines(), result.stderr


def findings(lines):
    return [line.strip() for line in lines if line.startswith("  ") and not line[2:7].strip().isdigit()]


def test_enable_from_other_reset_fails(tmp_path):
    status, lines, _ = run("enable-crossing", tmp_path)
    assert status == 1
    assert findings(lines) == ["setting_q  rst_core_n  EN <- busy_q"]
    assert lines[-1] == "RESETS FAIL"


def test_synchronized_enable_passes(tmp_path):
    status, lines, _ = run("enable-synchronized", tmp_path)
    assert status == 0
    assert findings(lines) == []
    assert "1 exempt first stages" in lines[0]
    assert lines[-1] == "RESETS PASS"


def test_first_stage_behind_logic_fails(tmp_path):
    status, lines, _ = run("first-stage-gated", tmp_path)
    assert status == 1
    assert findings(lines) == ["busy_stage0_q  first stage  D bit 0 comes through logic from busy_q, hold_q"]
    assert lines[-1] == "RESETS FAIL"


def test_missing_first_stage_fails(tmp_path):
    status, lines, _ = run("first-stage-missing", tmp_path)
    assert status == 1
    assert findings(lines) == ["request_stage0_q  first stage  matches no register"]
    assert lines[-1] == "RESETS FAIL"


def test_missing_source_cannot_run(tmp_path):
    empty = tmp_path / "rtl"
    empty.mkdir()
    status, lines, error = run("enable-synchronized", tmp_path, "--rtl", str(empty))
    assert status == 2
    assert "missing source" in error
    assert lines[-1] == "RESETS FAIL"
