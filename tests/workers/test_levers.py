# ------------------------------------------------------------------
# test_levers.py  Pin swaps, clones and removals in the workers
# ------------------------------------------------------------------

import os
import subprocess
from pathlib import Path

import pytest

from tregaron_eco.repair import Design
from tregaron_eco.workers import client
from conftest import start

ECO_TCL = Path(__file__).resolve().parents[2] / "tregaron_eco" / "tcl" / "eco.tcl"

# A full adder of the test block, a start inverter with four loads, a start
# buffer between two cells, and a register on a clock leaf
ADDER = "_858_"
DRIVER = "_774_"
DRIVER_NET = "_482_"
BUFFER = "place185"
REGISTER = "acc_q\\[19\\]$_DFF_PN0_"

SWAP_PINS = {"op": "swap_pins", "instance": ADDER, "pins": ["A", "CI"]}


@pytest.fixture(scope="module")
def layout(block, tmp_path_factory):
    folder = tmp_path_factory.mktemp("levers_layout")
    worker = start("layout", "layout", folder, memory_gb=8.0)
    worker.call("load", block.layout_load())
    worker.netlist = worker.call("netlist")
    yield worker
    worker.stop()


@pytest.fixture(scope="module")
def scenario(block, tmp_path_factory):
    folder = tmp_path_factory.mktemp("levers_scenario")
    worker = start("func/SS", "scenario", folder, memory_gb=4.0)
    worker.call("load", block.scenario_load("SS"))
    yield worker
    worker.stop()


def nets_of(layout):
    return {net["name"]: net for net in layout.netlist["nets"]}


def instance(layout, name):
    return next(item for item in layout.netlist["instances"] if item["name"] == name)


def clone_edit(layout, name="eco_r1_7_0"):
    """A copy of the inverter that takes two of its four loads."""
    loads = sorted(nets_of(layout)[DRIVER_NET]["loads"])
    assert len(loads) == 4
    return {"op": "clone", "instance": name, "master": "INVx2_ASAP7_75t_R", "source": DRIVER, "net": f"{name}_n",
            "from_net": DRIVER_NET, "loads": loads[:2], "x": 9.72, "y": 8.64, "orient": "R0"}


def reinsertion(layout):
    """The insert that builds the start buffer again, as the coordinator makes it from its model."""
    design = Design.from_replies(layout.netlist, layout.call("masters"), layout.call("sites"))
    return design.reinsertion(BUFFER).to_json()


def test_swap_pins_trial_is_undone(scenario, layout):
    adder = instance(layout, ADDER)
    before = scenario.call("slacks", {"pins": "all"})["slacks"]
    digest = scenario.call("digest")["netlist"]
    result = scenario.call("trial", {"edits": [SWAP_PINS]})
    assert result["nets"] == sorted([adder["pins"]["A"], adder["pins"]["CI"]])
    assert result["area"] == 0.0
    assert result["set_a"]
    assert scenario.call("undo")["digest"] == digest
    assert scenario.call("slacks", {"pins": "all"})["slacks"] == before


def test_clone_trial_is_undone(scenario, layout):
    edit = clone_edit(layout)
    before = scenario.call("slacks", {"pins": "all"})["slacks"]
    digest = scenario.call("digest")["netlist"]
    result = scenario.call("trial", {"edits": [edit]})
    inputs = instance(layout, DRIVER)["pins"]["A"]
    assert result["nets"] == sorted([DRIVER_NET, inputs, edit["net"]])
    master = layout.call("masters")["masters"]["INVx2_ASAP7_75t_R"]
    assert result["area"] == pytest.approx(master["width"] * master["height"], rel=1e-6) and result["leakage"] > 0
    assert scenario.call("undo")["digest"] == digest
    assert scenario.call("slacks", {"pins": "all"})["slacks"] == before


def test_start_buffer_removal_is_undone_and_rebuilt(scenario, layout):
    before = scenario.call("slacks", {"pins": "all"})["slacks"]
    digest = scenario.call("digest")["netlist"]
    result = scenario.call("trial", {"edits": [{"op": "remove", "instance": BUFFER}]})
    assert result["area"] < 0 and result["leakage"] < 0
    assert scenario.call("undo")["digest"] == digest
    assert scenario.call("slacks", {"pins": "all"})["slacks"] == before

    # The coordinator's inverse builds the cell again with its own names
    assert scenario.call("apply", {"edits": [{"op": "remove", "instance": BUFFER}]})["digest"] != digest
    assert scenario.call("apply", {"edits": [reinsertion(layout)]})["digest"] == digest


def test_workers_agree_after_the_new_edits(scenario, layout):
    start_digest = layout.call("digest")["netlist"]
    assert scenario.call("digest")["netlist"] == start_digest
    edits = [SWAP_PINS, clone_edit(layout)]
    applied = layout.call("apply", {"edits": edits})["netlist"]
    assert applied != start_digest
    assert scenario.call("apply", {"edits": edits})["digest"] == applied

    # Each is undone by its inverse: the swap by itself, the clone by a removal
    back = [{"op": "remove", "instance": "eco_r1_7_0"}, SWAP_PINS]
    scenario.call("trial", {"edits": back})
    assert scenario.call("undo")["digest"] == applied
    assert scenario.call("apply", {"edits": back})["digest"] == start_digest
    assert layout.call("apply", {"edits": back})["netlist"] == start_digest
    netlist = layout.call("netlist")
    loads = next(net for net in netlist["nets"] if net["name"] == DRIVER_NET)["loads"]
    assert sorted(loads) == sorted(nets_of(layout)[DRIVER_NET]["loads"])


def test_clock_load_change_checks_the_sibling_registers(scenario, layout):
    register = instance(layout, REGISTER)
    clock_net = register["pins"]["CLK"]
    sinks = {load.rsplit("/", 1)[0] for load in nets_of(layout)[clock_net]["loads"]} - {REGISTER}
    siblings = sorted(name for name in sinks if instance(layout, name)["master"].startswith("DFF"))
    assert len(siblings) >= 5
    own_cone = scenario.call("trial", {"edits": [], "parasitics": {
        register["pins"]["QN"]: {"pi": [1.0, 0.1, 1.0]}}})["set_a"]
    scenario.call("undo")
    reply = scenario.call("trial", {"edits": [{"op": "swap", "instance": REGISTER,
                                               "master": "DFFASRHQNx1_ASAP7_75t_L"}]})
    scenario.call("undo")
    swapped = reply["set_a"]

    captured = {f"{name}/D" for name in siblings}
    assert captured <= set(swapped)
    assert captured - set(own_cone), "every sibling lies in the register's own cone, so the test shows nothing"
    assert f"{REGISTER}/D" in swapped

    # The endpoints reached through the clock net alone are named, those of the register's own nets are not
    assert set(reply["clock_only"]) <= set(swapped)
    assert captured - set(own_cone) <= set(reply["clock_only"])
    assert not set(reply["clock_only"]) & set(own_cone)


def replay(database, folder, lines):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "changes.tcl").write_text("\n".join(lines) + "\n")
    (folder / "replay.tcl").write_text(
        f"read_db {database}\n"
        f"source {ECO_TCL}\n"
        f"if {{[catch {{source {folder / 'changes.tcl'}}} message]}} {{ puts \"REPLAY FAILED: $message\"; exit 1 }}\n"
        f"write_db {folder / 'replayed.odb'}\n"
        "puts \"REPLAY OK\"\n")
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(folder / "replay.tcl")],
                          capture_output=True, text=True, timeout=300, env=dict(os.environ, TMPDIR=str(folder)))


def test_replay_of_the_new_edits_and_of_a_clone_removal_in_a_new_session(block, tmp_path):
    # A layout worker of its own gives the digests, so that the shared one stays at the start.
    worker = start("layout", "layout", tmp_path / "worker", memory_gb=8.0)
    try:
        worker.call("load", block.layout_load())
        worker.netlist = worker.call("netlist")
        start_digest = worker.call("digest")["netlist"]
        edit = clone_edit(worker)
        end_digest = worker.call("apply", {"edits": [SWAP_PINS, edit]})["netlist"]
    finally:
        worker.stop()

    loads = " ".join(edit["loads"])
    first = replay(block.database, tmp_path / "first", [
        f"eco::begin 2 -netlist {start_digest}",
        "eco::round 1 wiring",
        f"eco::swap_pins 4 {ADDER} A CI",
        f"eco::clone 7 INVx2_ASAP7_75t_R eco_r1_7_0 {DRIVER} eco_r1_7_0_n {DRIVER_NET} {{{loads}}} 9.720 8.640 R0",
        f"eco::end_round 1 -netlist {end_digest}",
        f"eco::finish -netlist {end_digest}"])
    assert first.returncode == 0 and "REPLAY OK" in first.stdout, first.stdout[-2000:]

    # The database keeps what the clone was made from, so a later session
    # can remove it and return its loads to the source's net.
    second = replay(tmp_path / "first" / "replayed.odb", tmp_path / "second", [
        f"eco::begin 2 -netlist {end_digest}",
        "eco::round 2 wiring",
        "eco::revert 9 7",
        "eco::remove 9 eco_r1_7_0",
        "eco::revert 10 4",
        f"eco::swap_pins 10 {ADDER} A CI",
        f"eco::end_round 2 -netlist {start_digest}",
        f"eco::finish -netlist {start_digest}"])
    assert second.returncode == 0 and "REPLAY OK" in second.stdout, second.stdout[-2000:]


def test_bad_new_edits_leave_the_design_unchanged(scenario, layout):
    digest = scenario.call("digest")["netlist"]
    other = clone_edit(layout, "eco_r1_8_0")
    bad = [{"op": "swap_pins", "instance": ADDER, "pins": ["A", "CON"]},
           {"op": "swap_pins", "instance": ADDER, "pins": ["A"]},
           dict(other, from_net=instance(layout, DRIVER)["pins"]["A"]),
           dict(other, master="NAND2x1_ASAP7_75t_R")]
    for edit in bad:
        with pytest.raises(client.WorkerError):
            scenario.call("trial", {"edits": [edit]})
        assert scenario.call("digest")["netlist"] == digest
