# ------------------------------------------------------------------
# test_result_config.py  Result sign-off configuration for removed cells
# ------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))

import run_block  # noqa: E402

ROOT = run_block.ROOT
RESULT = "signoff/eco-fft.toml"

# The written file must lie in the repository's build folder, because
# run_block names it relative to the root and sign-off reads every path from
# there. RUN_BLOCK_SCRATCH moves it where build/ is shared with other runs.
SCRATCH = Path(os.environ.get("RUN_BLOCK_SCRATCH", ROOT / "build" / "run-block-tests"))
if not SCRATCH.is_absolute():
    SCRATCH = ROOT / SCRATCH


@pytest.fixture
def folder():
    SCRATCH.mkdir(parents=True, exist_ok=True)
    path = Path(tempfile.mkdtemp(dir=SCRATCH, prefix="logs-"))
    yield path
    shutil.rmtree(path, ignore_errors=True)


def _change(number, kind, status, edits, cause=None, reverts=None):
    return {"id": number, "round": 1, "kind": kind, "edits": edits, "reverts": reverts, "cause": cause,
            "targets": [], "instances": [], "nets": [], "cost": {"area": 0.0, "leakage": 0.0}, "status": status}


def _remove(instance):
    return {"op": "remove", "instance": instance}


def _report(tmp_path, changes):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"status": {"status": 0, "message": "", "failed": []}, "changes": changes}))
    return path


def _written(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def _includes(data):
    include = data.get("include", [])
    return [include] if isinstance(include, str) else include


# ------------------------------------------------------------------
# Removed start cells from the report
# ------------------------------------------------------------------

def test_kept_buffer_removals_give_their_removed_cells(tmp_path):
    # A single buffer, and an inverter pair removed together
    report = _report(tmp_path, [
        _change(3, "vt_swap", "kept", [{"op": "swap", "instance": "u1", "master": "INVx1_ASAP7_75t_L"}]),
        _change(5, "buffer_removal", "kept", [_remove("rebuffer3545")]),
        _change(8, "buffer_removal", "kept", [_remove("u_core/inv_a"), _remove("u_core/inv_b")])])
    assert sorted(run_block.removed_start_cells(report)) == ["rebuffer3545", "u_core/inv_a", "u_core/inv_b"]


@pytest.mark.parametrize("status", ["reverted", "dropped", "discarded"])
def test_removal_that_was_not_kept_gives_no_cell(tmp_path, status):
    changes = [_change(5, "buffer_removal", status, [_remove("rebuffer3545")])]
    if status in ("reverted", "dropped"):
        # Its revert or drop puts the buffer back and is itself kept
        changes.append(_change(9, "revert", "kept",
                               [{"op": "insert", "instance": "rebuffer3545", "master": "BUFx2_ASAP7_75t_R",
                                 "net": "n_12", "from_net": "n_11", "loads": ["u7/A"], "x": 1.0, "y": 0.27,
                                 "orient": "R0"}],
                               cause="route" if status == "dropped" else "worsened", reverts=5))
    changes.append(_change(11, "buffer_removal", "kept", [_remove("rebuffer77")]))
    assert list(run_block.removed_start_cells(_report(tmp_path, changes))) == ["rebuffer77"]


def test_only_remove_edits_of_a_removal_count(tmp_path):
    # A chain of three buffers is replaced by its first, swapped for a stronger master
    report = _report(tmp_path, [
        _change(6, "buffer_removal", "kept",
                [{"op": "swap", "instance": "chain_0", "master": "BUFx4_ASAP7_75t_R"},
                 _remove("chain_1"), _remove("chain_2")])])
    assert sorted(run_block.removed_start_cells(report)) == ["chain_1", "chain_2"]


def test_remove_edits_of_other_kinds_give_no_cell(tmp_path):
    # A revert of a delay, a drop of a buffer after routing, and a delay whose
    # setup part removes nothing of the start; none takes a start cell out
    report = _report(tmp_path, [
        _change(9, "delay", "reverted", [{"op": "insert", "instance": "eco_r1_9_0", "master": "HB2xp67_ASAP7_75t_R",
                                          "net": "eco_r1_9_0_n", "from_net": "n3", "loads": ["r3/D"],
                                          "x": 2.0, "y": 0.0, "orient": "R0"}]),
        _change(12, "revert", "kept", [_remove("eco_r1_9_0")], cause="worsened", reverts=9),
        _change(14, "buffer", "dropped", [{"op": "insert", "instance": "eco_r1_14_0", "master": "BUFx2_ASAP7_75t_R",
                                           "net": "eco_r1_14_0_n", "from_net": "n1", "loads": ["u2/A"],
                                           "x": 3.0, "y": 0.0, "orient": "R0"}]),
        _change(15, "revert", "kept", [_remove("eco_r1_14_0")], cause="route", reverts=14),
        _change(17, "clone", "kept", [_remove("eco_r1_2_0")])])
    assert not run_block.removed_start_cells(report)


def test_report_without_changes_gives_no_cell(tmp_path):
    assert not run_block.removed_start_cells(_report(tmp_path, []))


# ------------------------------------------------------------------
# Written configuration
# ------------------------------------------------------------------

def test_removed_cells_are_excepted_in_a_file_named_after_the_result_configuration(folder):
    removed = ["rebuffer3545", "u_core/U1234"]
    returned = run_block.result_config(RESULT, removed, folder)
    path = folder / "eco-fft.toml"
    assert _written(returned).resolve() == path.resolve()

    data = tomllib.loads(path.read_text())
    assert set(data) == {"include", "name", "frozen"}
    assert _includes(data) == [RESULT]
    assert data["name"] == "eco-fft"
    assert set(data["frozen"]) == {"except", "reason"}
    assert sorted(data["frozen"]["except"]) == removed
    assert isinstance(data["frozen"]["reason"], str) and data["frozen"]["reason"].strip()


def test_names_with_brackets_and_backslashes_survive(folder):
    removed = [r"u_core/data_q\[3\]", "u_core/mem[2][17]", "a\\", r"u_fifo/ptr\\x", 'odd"name']
    run_block.result_config(RESULT, removed, folder)
    data = tomllib.loads((folder / "eco-fft.toml").read_text())
    assert sorted(data["frozen"]["except"]) == sorted(removed)


def test_later_run_replaces_the_earlier_list(folder):
    run_block.result_config(RESULT, ["rebuffer1", "rebuffer2"], folder)
    run_block.result_config(RESULT, ["rebuffer3"], folder)
    data = tomllib.loads((folder / "eco-fft.toml").read_text())
    assert data["frozen"]["except"] == ["rebuffer3"]


def test_nothing_removed_gives_the_block_configuration_and_deletes_a_left_file(folder):
    left = folder / "eco-fft.toml"
    left.write_text('include = ["signoff/eco-fft.toml"]\n')
    other = folder / "run.log"
    other.write_text("log\n")
    assert Path(run_block.result_config(RESULT, [], folder)) == Path(RESULT)
    assert not left.exists()
    assert other.read_text() == "log\n"


def test_nothing_removed_and_no_left_file(folder):
    assert Path(run_block.result_config(RESULT, [], folder)) == Path(RESULT)
    assert list(folder.iterdir()) == []


def test_signoff_validate_accepts_the_written_file(folder):
    # A check that cannot run fails, so a missing sign-off is a failure here, never a skip
    if shutil.which("signoff") is None:
        pytest.fail("signoff is not on PATH, so the written configuration cannot be validated")
    returned = run_block.result_config(RESULT, ["rebuffer3545", r"u_core/data_q\[3\]", "u_core/mem[2]"], folder)
    done = subprocess.run(["signoff", "validate", str(returned)], cwd=ROOT, capture_output=True, text=True,
                          timeout=120)
    assert done.returncode == 0, done.stdout + done.stderr


# ------------------------------------------------------------------
# Configuration that sign-off of the result is given
# ------------------------------------------------------------------

def _block(folder):
    output = folder / "eco-out"
    output.mkdir()
    (output / "final.odb").write_text("result\n")
    description = folder / "block.toml"
    description.write_text(f"""\
tool   = "tests/cases/fft/eco-full.toml"
start  = "build/fft-full/results/asap7/fft_full/base/6_final.odb"
output = {json.dumps(str(output))}

[signoff]
start  = "signoff/fft.toml"
result = {json.dumps(RESULT)}
checks = "timing,frozen"

[judge]
config = "tests/cases/fft/judge-full.toml"

[limits]
check_s   = 1
run_s     = 1
replay_s  = 1
signoff_s = 1
judge_s   = 1

[expected]
tool_status = 0
""")
    return description, output


def _main(monkeypatch, description):
    """run_block's main with every step stood in for, giving the command of each step."""
    commands = {}

    def run_step(name, command, log_folder, timeout, env=None):
        commands[name] = [str(word) for word in command]
        if name == "judge_compare":
            (log_folder / "judge_compare.log").write_text("JUDGE PASS\n")
        return 0, 0.0

    monkeypatch.setattr(run_block, "run_step", run_step)
    run_block.main([str(description)])
    return commands


def _signoff_config(commands):
    command = commands["signoff_result"]
    assert command[:2] == ["signoff", "run"]
    return command[2]


def test_signoff_of_the_result_reads_the_written_file(folder, monkeypatch):
    description, output = _block(folder)
    (output / "report.json").write_text(json.dumps({"changes": [
        _change(5, "buffer_removal", "kept", [_remove("rebuffer3545")])]}))
    config = _signoff_config(_main(monkeypatch, description))
    written = folder / "eco-out-check" / "eco-fft.toml"
    assert _written(config).resolve() == written.resolve()
    assert tomllib.loads(written.read_text())["frozen"]["except"] == ["rebuffer3545"]


def test_signoff_of_the_result_reads_the_block_configuration_where_nothing_was_removed(folder, monkeypatch):
    description, output = _block(folder)
    (output / "report.json").write_text(json.dumps({"changes": [
        _change(5, "buffer_removal", "reverted", [_remove("rebuffer3545")])]}))
    left = folder / "eco-out-check" / "eco-fft.toml"
    left.parent.mkdir()
    left.write_text('include = ["signoff/eco-fft.toml"]\n')
    assert _signoff_config(_main(monkeypatch, description)) == RESULT
    assert not left.exists()


# ------------------------------------------------------------------
# Start cells moved by resizing with shifts
# ------------------------------------------------------------------

def _moved_report(tmp_path, cells, changes=()):
    path = tmp_path / "report.json"
    moved = {"cells": cells, "largest_um": 0.054 if cells else 0.0, "largest_sites": 1.0 if cells else 0.0,
             "bound_sites": 4, "bound_um": 0.216, "instances": {}}
    path.write_text(json.dumps({"status": {"status": 0, "message": "", "failed": []}, "changes": list(changes),
                                "output": {"round": 3, "moved": moved}}))
    return path


def _shift(number, status):
    return _change(number, "resize", status, [{"op": "swap", "instance": "u_core/U12", "master": "INVx2_ASAP7_75t_SL"},
                                              {"op": "move", "instance": "u_core/U12", "x": 5.454, "y": 4.32,
                                               "orient": "R0"},
                                              {"op": "move", "instance": "u_core/U11", "x": 5.13, "y": 4.32,
                                               "orient": "R0"}])


def test_shifted_cells_come_from_the_reports_moved_count(tmp_path):
    assert run_block.shifted_cells(_moved_report(tmp_path, 2, [_shift(4, "kept")])) == 2
    assert run_block.shifted_cells(_moved_report(tmp_path, 0, [_shift(4, "reverted")])) == 0
    assert run_block.shifted_cells(_report(tmp_path, [])) == 0


def test_shift_leaves_placement_out_and_keeps_every_other_item(folder):
    block = tomllib.loads((ROOT / RESULT).read_text())
    returned = run_block.result_config(RESULT, [], folder, 2)
    path = folder / "eco-fft.toml"
    assert _written(returned).resolve() == path.resolve()

    data = tomllib.loads(path.read_text())
    assert "placement" in block["frozen"]["keep"]
    assert data["frozen"]["keep"] == [item for item in block["frozen"]["keep"] if item != "placement"]
    assert data["frozen"]["start"] == block["frozen"]["start"]
    assert "except" not in data["frozen"]
    assert isinstance(data["frozen"]["reason"], str) and data["frozen"]["reason"].strip()
    assert {key: value for key, value in data.items() if key not in ("frozen", "name")} == (
        {key: value for key, value in block.items() if key not in ("frozen", "name")})
    assert data["name"] == "eco-fft"


def test_shift_beside_removals_keeps_their_except_list(folder):
    run_block.result_config(RESULT, ["rebuffer3545"], folder, 3)
    data = tomllib.loads((folder / "eco-fft.toml").read_text())
    assert "placement" not in data["frozen"]["keep"] and data["frozen"]["except"] == ["rebuffer3545"]


@pytest.mark.parametrize("cells, status", [(2, "kept"), (0, "reverted"), (0, "dropped")])
def test_signoff_leaves_frozen_placement_out_only_where_the_report_gives_a_shift(folder, monkeypatch, cells, status):
    # A shift that was reverted or dropped leaves no start cell moved, and frozen placement stays
    description, output = _block(folder)
    _moved_report(output, cells, [_shift(4, status)])
    config = _signoff_config(_main(monkeypatch, description))
    if cells:
        written = folder / "eco-out-check" / "eco-fft.toml"
        assert _written(config).resolve() == written.resolve()
        assert "placement" not in tomllib.loads(written.read_text())["frozen"]["keep"]
    else:
        assert config == RESULT


def test_signoff_validate_accepts_the_shift_file(folder):
    if shutil.which("signoff") is None:
        pytest.fail("signoff is not on PATH, so the written configuration cannot be validated")
    returned = run_block.result_config(RESULT, [], folder, 2)
    done = subprocess.run(["signoff", "validate", str(returned)], cwd=ROOT, capture_output=True, text=True,
                          timeout=120)
    assert done.returncode == 0, done.stdout + done.stderr


def _judged(path, cells):
    scenario = {"tns_ps": 0.0, "wns_ps": 0.0, "setup_failures": 0, "hold_failures": 0, "hold_wns_ps": 0.0,
                "unconstrained_endpoints": 0, "endpoints": {}, "electrical": [], "pointer_buses": {}}
    path.write_text(json.dumps({"format": run_block.judge_script.FORMAT, "scenarios": {"func/SS": scenario},
                                "block": {"area_um2": 1.0, "leakage_nw": 1.0}, "unfixable": {}, "shift_sites": 4,
                                "placement": {"def": "x.def", "site_um": 0.054, "cells": cells}}))
    return path


@pytest.mark.parametrize("signoff_moved, problem", [(2, None), (3, "moved cells differ"), (None, "cells_moved")])
def test_moved_cells_must_agree(tmp_path, signoff_moved, problem):
    start = {"u1": [5.508, 4.32, "N"], "u2": [5.184, 4.32, "N"], "u3": [1.0, 4.32, "N"]}
    result = dict(start, u1=[5.454, 4.32, "N"], u2=[5.13, 4.32, "N"])
    signoff_report = tmp_path / "signoff.json"
    figures = {} if signoff_moved is None else {"cells_moved": signoff_moved}
    signoff_report.write_text(json.dumps({"figures": figures}))
    found, problems = run_block.moved_agreement(_moved_report(tmp_path, 2), _judged(tmp_path / "start.json", start),
                                                _judged(tmp_path / "result.json", result), signoff_report)
    assert found["tool"] == 2 and found["judge"] == 2
    if problem is None:
        assert not problems
    else:
        assert len(problems) == 1 and problem in problems[0], problems
