# ------------------------------------------------------------------
# test_side_loss.py  Setup candidates left out for losses on side paths
# ------------------------------------------------------------------

import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

sys.path.insert(0, str(Path(__file__).parent))

from test_levers import (CAPACITANCE, INPUTS, SCENARIOS, Pool, adder_world, base_of, fanout_world,  # noqa: E402
                         full, masters)

from tregaron_eco.acceptance import AcceptanceRule  # noqa: E402
from tregaron_eco.model import Candidate, Edit  # noqa: E402
from tregaron_eco.repair import levers, side  # noqa: E402
from tregaron_eco.repair import setup as setup_repair  # noqa: E402


class GatheringPool(Pool):
    """The stand-in's delays, also answered as one cell_delays request for each scenario."""

    def gather(self, workers, command, args, round_number, strict=True):
        return {name: {"delays": [self.delay(name, query) for query in args[name]["queries"]]}
                for name in workers}, {}


def _ready(run):
    """The parts of a run that the side test reads besides the levers' own."""
    run.pool = GatheringPool()
    run.rule = AcceptanceRule(0.5)
    for scenario in SCENARIOS:
        run.rule.set_start(scenario, {pin: dict(sides) for pin, sides in run.state[scenario].items()})
    run.config.acceptance = SimpleNamespace(tolerance_ps=0.5)
    run.setup_stages = {}
    run.setup_drivers = {}
    table = {}
    for master in masters():
        base = base_of(master)
        table[master] = {pin: (CAPACITANCE.get(base, 0.5),) * 2 for pin in INPUTS.get(base, ["A", "B"])}
    run.pin_capacitance = lambda corner: table
    run.lines = []
    run.log = run.lines.append
    return run


def _path_cell(run, paths, instance):
    """Records a path cell's stages as the setup draw does, from the path that drew it."""
    stages = next(iter(paths.values()))["stages"]
    position = next(index for index, stage in enumerate(stages)
                    if stage["instance"] == instance and stage["load"] is not None)
    run.setup_stages[instance] = (stages[position], stages[position - 1], "func/SS")
    found = setup_repair.driver_stages(run, stages, position)
    if found is not None:
        run.setup_drivers[instance] = found


def _candidate(run, kind, edits, targets=(1, 2)):
    return Candidate(id=run.ids.next(), kind=kind, edits=edits, targets=list(targets))


# ------------------------------------------------------------------
# The floor
# ------------------------------------------------------------------

@pytest.mark.parametrize("slack,loss,own,margin,refused", [
    (-5.0, 3.0, -5.0, 1.0, True),      # a failing side path of its own loses 3 ps
    (-5.0, 1.4, -5.0, 1.0, False),     # 1.4 ps is within the tolerance and the margin
    (-5.0, 3.0, -30.0, 1.0, False),    # it may end at a target 25 ps lower
    (2.0, 4.0, 1.0, 1.0, True),        # a met side path fails by 2 ps
    (2.0, 2.5, 1.0, 1.0, False),       # it fails by 0.5 ps, within the margin
    (2.0, 4.0, -10.0, 1.0, False),     # a failing target sets the floor
    (2.0, 4.0, 1.0, 3.0, False),       # a pin swap's margin
])
def test_floor_of_a_side_path(slack, loss, own, margin, refused):
    assert (side.shortfall(slack, loss, own, 0.5, margin) > 0.0) is refused


# ------------------------------------------------------------------
# Pin swap
# ------------------------------------------------------------------

def _swap(ff_slacks):
    """The adder's A to CI swap, which saves 10 ps at SS, where r2/D fails, and 5 ps at FF."""
    run, paths = adder_world()
    run.state["func/FF"].pop("r2/D")
    run.slacks["func/SS"].update({"u1/A": -10.0, "u1/CI": 30.0})
    run.slacks["func/FF"].update(ff_slacks)
    _ready(run)
    candidate = levers.pin_swaps(run, paths)[0]
    return run, candidate


def test_swap_that_takes_the_other_signal_below_zero_elsewhere_is_left_out():
    # At FF, where r2/D meets, CI's paths have 1 ps and lose 5 ps, 4 ps below zero
    run, candidate = _swap({"u1/A": 0.5, "u1/CI": 1.0})
    refused = side.left_out(run, [candidate])
    reason = refused[candidate.id]
    assert reason.code == "would_worsen"
    assert reason.figures == {"pin": "u1/CI", "scenario": "func/FF", "start": None, "predicted": -4.0}


def test_swap_within_its_margin_stays():
    # 2 ps below zero is within the 3 ps margin of a pin swap
    run, candidate = _swap({"u1/A": 0.5, "u1/CI": 3.0})
    assert side.left_out(run, [candidate]) == {}
    assert run.lines == ["round 1: setup side losses tested on pin_swap 1; none left out, the nearest 1.0 ps "
                         "inside its floor at u1/CI in func/FF"]


def test_swap_that_moves_slack_between_its_own_paths_stays():
    # At SS the other signal's paths fall 10 ps to 20 ps, above the late pin's -10 ps
    run, candidate = _swap({"u1/A": 20.0, "u1/CI": 25.0})
    assert side.left_out(run, [candidate]) == {}


# ------------------------------------------------------------------
# Resize, clone and buffer
# ------------------------------------------------------------------

def _fanout(side_slack, failing=("func/SS", "func/FF")):
    """u3 on q1, which r1 drives with w0 beside it; r3/D fails at the scenarios given."""
    run, paths = fanout_world(register_loads=1)
    for scenario in SCENARIOS:
        if scenario not in failing:
            run.state[scenario].pop("r3/D")
    for scenario, value in side_slack.items():
        run.slacks[scenario]["w0/A"] = value
    _ready(run)
    _path_cell(run, paths, "u3")
    return run, paths


def test_driver_of_a_resized_cell_is_read_on_its_path_arc():
    run, paths = _fanout({})
    driver, before = run.setup_drivers["u3"]
    assert (driver["pin"], before["pin"]) == ("r1/QN", "r1/CLK")


def test_resize_that_slows_a_side_path_as_low_as_its_target_is_left_out():
    # Both inputs of u3 sit on q1: 2 x 0.6 fF more at 4 ps a fF is 4.8 ps at SS. w0's paths
    # at -20 ps fall to -24.8 ps, beyond the target's -20.5 ps floor and the 1 ps margin.
    run, _ = _fanout({"func/SS": -20.0, "func/FF": 50.0})
    candidate = _candidate(run, "resize", [Edit.swap("u3", full("NAND2x2"))])
    reason = side.left_out(run, [candidate])[candidate.id]
    assert reason.figures == {"pin": "w0/A", "scenario": "func/SS", "start": None,
                              "predicted": pytest.approx(-24.8)}


def test_resize_beside_a_side_path_with_more_slack_than_its_target_stays():
    run, _ = _fanout({"func/SS": -5.0, "func/FF": 50.0})
    candidate = _candidate(run, "resize", [Edit.swap("u3", full("NAND2x2"))])
    assert side.left_out(run, [candidate]) == {}


@pytest.mark.parametrize("slack,refused", [(1.0, True), (3.0, False)])
def test_resize_that_breaks_a_met_side_path_where_its_target_meets(slack, refused):
    # At FF the driver slows by 2.4 ps; w0 with 1 ps ends 1.4 ps below zero, with 3 ps above it
    run, _ = _fanout({"func/SS": 40.0, "func/FF": slack}, failing=("func/SS",))
    candidate = _candidate(run, "resize", [Edit.swap("u3", full("NAND2x2"))])
    assert (candidate.id in side.left_out(run, [candidate])) is refused


def test_clone_adds_its_own_pins_to_the_driver():
    run, _ = _fanout({"func/SS": -20.0, "func/FF": 50.0})
    edit = Edit.clone("eco_r1_9_0", full("NAND2x1"), "u3", "eco_r1_9_0_n", "n3", ["u4/A", "u5/A", "u6/A"],
                      8.0, 0.54, "R0")
    candidate = _candidate(run, "clone", [edit])
    reason = side.left_out(run, [candidate])[candidate.id]
    assert reason.figures["pin"] == "w0/A" and reason.figures["predicted"] == pytest.approx(-24.8)


def _buffer(run, master, loads):
    edit = Edit.insert("eco_r1_9_0", master, "eco_r1_9_0_n", "n3", loads, 8.0, 0.54, "R0")
    return _candidate(run, "buffer", [edit])


def test_buffer_that_loads_its_driver_more_is_tested_on_the_loads_kept():
    # BUFx4's 0.9 fF for u6's 0.6 fF adds 0.3 fF to u3, 1.2 ps at SS, where r3/D meets. u4's
    # paths with 0.1 ps end 1.1 ps below zero, beyond the margin, and with 0.3 ps within it.
    run, _ = _fanout({}, failing=("func/FF",))
    run.slacks["func/SS"].update({"u4/A": 0.1, "u5/A": 30.0, "r3/D": 50.0})
    candidate = _buffer(run, full("BUFx4"), ["u6/A"])
    reason = side.left_out(run, [candidate])[candidate.id]
    assert reason.figures == {"pin": "u4/A", "scenario": "func/SS", "start": None,
                              "predicted": pytest.approx(-1.1)}
    run.slacks["func/SS"]["u4/A"] = 0.3
    assert side.left_out(run, [candidate]) == {}


def test_buffer_that_lightens_its_driver_is_not_tested():
    run, _ = _fanout({}, failing=("func/SS",))
    run.slacks["func/FF"].update({"u4/A": -30.0, "u5/A": -30.0, "u6/A": -30.0})
    candidate = _buffer(run, full("BUFx2"), ["u5/A", "u6/A"])
    assert side.sides(run, candidate) is None
    assert side.left_out(run, [candidate]) == {}


def test_kinds_without_a_side_test_are_never_left_out():
    run, _ = _fanout({"func/SS": -20.0, "func/FF": -20.0})
    candidate = _candidate(run, "vt_swap", [Edit.swap("u3", "NAND2x1_ASAP7_75t_L")])
    assert side.left_out(run, [candidate]) == {}
