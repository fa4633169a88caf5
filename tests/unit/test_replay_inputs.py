# ------------------------------------------------------------------
# test_replay_inputs.py  Replay's checks of its output folder
# ------------------------------------------------------------------

import stat
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco import cli, coordinator  # noqa: E402
from tregaron_eco.config import InputError  # noqa: E402

DIGEST = "0" * 64
CHANGES = f"""\
eco::begin 2 -netlist {DIGEST} -wiring {DIGEST} -lef {{}} -route_layers {{M2 M7}} -threads 1
eco::round 1 wire_free
eco::end_round 1 -netlist {DIGEST} -wiring {DIGEST}
eco::finish -netlist {DIGEST} -wiring {DIGEST}
"""


@pytest.fixture
def inputs(tmp_path, monkeypatch):
    """A readable change list and start, and an OpenROAD stand-in that leaves a mark when started."""
    changes = tmp_path / "changes.tcl"
    changes.write_text(CHANGES)
    start = tmp_path / "start.odb"
    start.write_text("start\n")
    mark = tmp_path / "openroad_started"
    openroad = tmp_path / "openroad"
    openroad.write_text(f"#!/bin/sh\ntouch '{mark}'\nexit 0\n")
    openroad.chmod(openroad.stat().st_mode | stat.S_IXUSR)
    monkeypatch.setenv(cli.OPENROAD_VARIABLE, str(openroad))
    monkeypatch.setenv("TMPDIR", str(tmp_path))
    return changes, start, openroad, mark


@pytest.mark.parametrize("folder", ["missing", "missing/deeper", "a_file"])
def test_replay_into_a_missing_folder_stops_before_openroad(inputs, tmp_path, capsys, folder):
    changes, start, openroad, mark = inputs
    (tmp_path / "a_file").write_text("not a folder\n")
    out = tmp_path / folder / "final.odb"

    with pytest.raises(InputError) as caught:
        coordinator.replay(changes, start, out, openroad=str(openroad))
    assert caught.value.subject == str(tmp_path / folder)
    assert not mark.exists()

    assert cli.main(["replay", str(changes), str(start), str(out)]) == 2
    error = capsys.readouterr().err
    assert error.startswith(f"tregaron-eco: error: {tmp_path / folder}: ") and error.count("\n") == 1
    assert not mark.exists()
    assert not out.exists() and (folder == "a_file" or not (tmp_path / folder).exists())


def test_replay_into_a_missing_relative_folder_names_it(inputs, tmp_path, capsys, monkeypatch):
    changes, start, _, mark = inputs
    monkeypatch.chdir(tmp_path)
    assert cli.main(["replay", str(changes), str(start), "missing/final.odb"]) == 2
    assert capsys.readouterr().err.startswith("tregaron-eco: error: missing: ")
    assert not mark.exists() and not (tmp_path / "missing").exists()


def test_replay_into_an_existing_folder_starts_openroad(inputs, tmp_path, capsys):
    # The stand-in writes no database, so replay fails its own step, but only after starting it
    changes, start, _, mark = inputs
    (tmp_path / "out").mkdir()
    assert cli.main(["replay", str(changes), str(start), str(tmp_path / "out" / "final.odb")]) == 1
    assert mark.exists()
    assert capsys.readouterr().err.startswith("tregaron-eco: replay failed: ")
