# ------------------------------------------------------------------
# test_unchanged_result.py  Sign-off of a result that kept no change
# ------------------------------------------------------------------

import json
import sys
import types
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))

import run_block  # noqa: E402

HEADER = "# Change list written by tregaron-eco 1.0, replayed by tregaron-eco replay"
LAYOUT = "-lef {tech.lef cells.lef} -route_layers {M2 M7} -threads 2 -route_margin 3 -route_iterations 12"
START  = ("5f0c41d2", "9a41e7b0")
OTHER  = ("1c3a88f5", "6e05d913")


def begin(netlist=START[0], wiring=START[1]):
    return f"eco::begin 2 -netlist {netlist} -wiring {wiring} {LAYOUT}"


def finish(netlist=START[0], wiring=START[1]):
    return f"eco::finish -netlist {netlist} -wiring {wiring}"


# A round that the fall-back discarded follows the finish line as comments
DISCARDED = ["# eco::round 1 wiring",
             "# eco::vt_swap 12 u_core/U1234 NAND2x1_ASAP7_75t_L",
             f"# eco::end_round 1 -netlist {OTHER[0]} -wiring {OTHER[1]}"]


def write(tmp_path, *lines):
    path = tmp_path / "changes.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path


# ------------------------------------------------------------------
# Change lists
# ------------------------------------------------------------------

UNCHANGED = {
    "equal digests": [HEADER, begin(), finish()],
    "equal digests after discarded rounds": [HEADER, begin(), finish(), *DISCARDED],
    "commented finish that differs after the real one": [HEADER, begin(), finish(), "# " + finish(*OTHER)],
    "commented begin that differs before the real one": [HEADER, "# " + begin(*OTHER), begin(), finish()],
}

CHANGED = {
    "different netlist": [HEADER, begin(), finish(netlist=OTHER[0])],
    "different wiring": [HEADER, begin(), finish(wiring=OTHER[1])],
    "both digests differ": [HEADER, begin(), finish(*OTHER)],
    "no finish line": [HEADER, begin(), *DISCARDED],
    "no begin line": [HEADER, finish()],
    "finish without its wiring option": [HEADER, begin(), f"eco::finish -netlist {START[0]}"],
    "begin without its netlist option": [HEADER, f"eco::begin 2 -wiring {START[1]} {LAYOUT}", finish()],
    "finish wiring without a value": [HEADER, begin(), f"eco::finish -netlist {START[0]} -wiring"],
    "begin netlist without a value": [HEADER, f"eco::begin 2 -wiring {START[1]} {LAYOUT} -netlist", finish()],
    # The option name that follows must not be read as the digest
    "both netlists without a value": [HEADER, f"eco::begin 2 -netlist -wiring {START[1]} {LAYOUT}",
                                      f"eco::finish -netlist -wiring {START[1]}"],
    "commented equal finish before a real one that differs": [HEADER, begin(), "# " + finish(), finish(*OTHER)],
    "commented equal finish after a real one that differs": [HEADER, begin(), finish(*OTHER), "# " + finish()],
    "unspaced comment after a real finish that differs": [HEADER, begin(), finish(*OTHER), "#" + finish()],
    "commented begin and finish only": [HEADER, "# " + begin(), "# " + finish()],
    "empty file": [],
}


@pytest.mark.parametrize("lines", list(UNCHANGED.values()), ids=list(UNCHANGED))
def test_equal_digests_mean_an_unchanged_result(tmp_path, lines):
    assert run_block.unchanged_result(write(tmp_path, *lines)) is True


@pytest.mark.parametrize("lines", list(CHANGED.values()), ids=list(CHANGED))
def test_other_change_lists_are_not_unchanged(tmp_path, lines):
    assert run_block.unchanged_result(write(tmp_path, *lines)) is False


def test_missing_change_list_is_not_unchanged(tmp_path):
    assert run_block.unchanged_result(tmp_path / "changes.tcl") is False


def test_folder_in_place_of_the_change_list_is_not_unchanged(tmp_path):
    (tmp_path / "changes.tcl").mkdir()
    assert run_block.unchanged_result(tmp_path / "changes.tcl") is False


def test_undecodable_change_list_is_not_unchanged(tmp_path):
    path = tmp_path / "changes.tcl"
    path.write_bytes(("\n".join([begin(), finish()]) + "\n\xff\xfe\n").encode("latin-1"))
    assert run_block.unchanged_result(path) is False


# ------------------------------------------------------------------
# Whole runs
# ------------------------------------------------------------------

CHECKS = "timing,frozen,placement,routing"
OUTPUT = "build/eco/block"

BLOCK = f"""\
tool   = "tests/cases/fft/eco-ci.toml"
start  = "start.odb"
output = "{OUTPUT}"

[signoff]
start  = "signoff/start.toml"
result = "signoff/result.toml"
checks = "{CHECKS}"

[judge]
config = "tests/cases/fft/judge-ci.toml"

[expected]

[limits]
check_s   = 60
run_s     = 60
replay_s  = 60
signoff_s = 60
judge_s   = 60
"""


@pytest.fixture
def block(tmp_path, monkeypatch, capsys):
    """Runs run_block's main with faked steps; the tool writes the given change list, or none."""
    def run(lines):
        commands = {}

        def step(name, command, log_folder, timeout, env=None):
            commands[name] = [str(word) for word in command]
            if name == "run":
                output = tmp_path / OUTPUT
                output.mkdir(parents=True, exist_ok=True)
                if lines is not None:
                    (output / "changes.tcl").write_text("\n".join(lines) + "\n")
                (output / "final.odb").write_bytes(b"")
                (output / "report.json").write_text(json.dumps(
                    {"status": {"status": 0, "message": "", "failed": []}, "changes": [],
                     "rounds": [{"number": 1, "stop": "converged"}], "output": {"moved": {"cells": 0}}}))
            # The judge is stopped, so no comparison follows
            return (2 if name.startswith("judge") else 0), 0.0

        path = tmp_path / "eco-check-block.toml"
        path.write_text(BLOCK)
        monkeypatch.setattr(run_block, "ROOT", tmp_path)
        monkeypatch.setattr(run_block, "run_step", step)
        run_block.main([str(path)])
        return types.SimpleNamespace(commands=commands, lines=capsys.readouterr().out.splitlines())
    return run


def only(command):
    return command[command.index("--only") + 1]


def notices(lines):
    return [line for line in lines if "no change" in line or "frozen" in line]


def test_unchanged_result_is_signed_off_without_frozen(block):
    run = block(UNCHANGED["equal digests after discarded rounds"])
    assert only(run.commands["signoff_result"]) == "timing,placement,routing"
    assert only(run.commands["signoff_start"]) == "timing"
    found = notices(run.lines)
    assert len(found) == 1, run.lines
    assert "kept no change" in found[0] and "frozen is not run" in found[0]


@pytest.mark.parametrize("lines", [CHANGED["different wiring"], CHANGED["no finish line"], None],
                         ids=["digests differ", "no finish line", "no change list"])
def test_changed_result_is_signed_off_with_every_check(block, lines):
    run = block(lines)
    assert only(run.commands["signoff_result"]) == CHECKS
    assert notices(run.lines) == [], run.lines
