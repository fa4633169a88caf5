# ------------------------------------------------------------------
# test_check_digests.py  Frozen start digests against a built start
# ------------------------------------------------------------------

import hashlib
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FLOW = ROOT / "tests" / "cases" / "fft" / "flow"
SCRIPT = ROOT / "tests" / "cases" / "common" / "check_digests.sh"


def check(results, digests):
    return subprocess.run([SCRIPT, results, digests], capture_output=True, text=True, timeout=60)


@pytest.fixture
def results(tmp_path):
    folder = tmp_path / "base"
    folder.mkdir()
    (folder / "6_final.v").write_text("module top; endmodule\n")
    (folder / "6_final.def").write_text("DESIGN top ;\n")
    return folder


def digest_lines(folder, names):
    return "".join(f"{hashlib.sha256((folder / name).read_bytes()).hexdigest()}  {name}\n" for name in names)


def test_matching_start_passes(results, tmp_path):
    digests = tmp_path / "start.sha256"
    digests.write_text("# frozen start\n\n" + digest_lines(results, ["6_final.v", "6_final.def"]))
    outcome = check(results, digests)
    assert outcome.returncode == 0, outcome.stderr
    assert "2 files" in outcome.stdout


def test_changed_file_stops(results, tmp_path):
    digests = tmp_path / "start.sha256"
    digests.write_text(digest_lines(results, ["6_final.v", "6_final.def"]))
    (results / "6_final.def").write_text("DESIGN other ;\n")
    outcome = check(results, digests)
    assert outcome.returncode == 1
    assert "6_final.def has digest" in outcome.stderr
    assert "6_final.v has digest" not in outcome.stderr


@pytest.mark.parametrize("text", ["", "# nothing\n", "0123  6_final.v\n", "6_final.v\n"])
def test_unusable_digest_file_fails(results, tmp_path, text):
    digests = tmp_path / "start.sha256"
    digests.write_text(text)
    assert check(results, digests).returncode == 1


def test_missing_files_fail(results, tmp_path):
    digests = tmp_path / "start.sha256"
    digests.write_text(digest_lines(results, ["6_final.v"]))
    assert check(results, tmp_path / "absent.sha256").returncode == 1
    (results / "6_final.v").unlink()
    assert check(results, digests).returncode == 1


def recorded(name):
    lines = [line for line in (FLOW / name).read_text().splitlines() if line and not line.startswith("#")]
    return dict(reversed(re.fullmatch(r"([0-9a-f]{64})  (\S+)", line).groups()) for line in lines)


@pytest.mark.parametrize("target, rounding, digests", [
    ("fft-start", "half_up", "start-full.sha256"),
    ("fft-drop-start", "even", "start-drop.sha256"),
])
def test_frozen_starts_record_netlist_and_def(target, rounding, digests):
    assert list(recorded(digests)) == ["6_final.v", "6_final.def"]
    makefile = (ROOT / "Makefile").read_text()
    command = re.search(rf"^{target}:\n\t(.*)$", makefile, re.M).group(1)
    assert f"FFT_ROUNDING={rounding}" in command
    assert f"FFT_DIGESTS=$(FFT)/flow/{digests}" in command


def test_drop_start_is_not_the_first_start():
    first, drop = recorded("start-full.sha256"), recorded("start-drop.sha256")
    assert all(first[name] != drop[name] for name in first)
