# ------------------------------------------------------------------
# test_mirrored_flop_resize.py  Launch-flop sizing of mirrored registers
# ------------------------------------------------------------------

import json

import pytest

from test_flop_resize_run import X1, X2, _flop_world, _kept, _trials

X3     = "DFFHQNx3_ASAP7_75t_R"
ROW_OF = {"R0": "R0", "MX": "MX", "MY": "R0", "R180": "MX"}
GAIN   = {"func/SS": {"r2/D": {"max": 25.0}}, "func/FF": {"r2/D": {"max": 10.0}}}


def _oriented(setup, orient, x2_sites=21):
    """The launch-flop world with r1 in orient, and X2 given x2_sites sites (X1 has 20)."""
    _flop_world(setup)
    world = setup.world
    world["rows"] = [{"name": "row0", "x": 0.0, "y": 0.0, "sites": 200, "orient": ROW_OF[orient]}]
    next(item for item in world["instances"] if item["name"] == "r1")["orient"] = orient
    world["masters"][X2] = dict(world["masters"][X2], width=round(x2_sites * 0.054, 6), sites=x2_sites)


def _add_x3(setup):
    """DFFHQNx3 of X1's own width, stronger than X2, with the same clock and data pin shapes."""
    world = setup.world
    x1 = world["masters"][X1]
    world["masters"][X3] = dict(x1, leakage=x1["leakage"] * 1.6,
                                pin_shapes={"CLK": "dff-clk", "D": "dff-d", "QN": "x3-qn"})
    world["swap_effects"]["r1"][X3] = GAIN


def _sized(setup):
    """Masters that a trial gave r1."""
    return [edit["master"] for line in (setup.folder / "trials.jsonl").read_text().splitlines()
            for entry in [json.loads(line)] if entry["cmd"] == "trial"
            for edit in entry["edits"] if edit["op"] == "swap" and edit["instance"] == "r1"]


def _r2_setup(report):
    return next(item for item in report["violations"] if item["pin"] == "r2/D" and item["kind"] == "setup")


@pytest.mark.parametrize("orient", ["MY", "R180"])
def test_mirrored_register_is_not_sized_to_a_wider_master(setup, orient):
    # DFFHQNx2 is one site wider, and at r1's corner it would move the clock pin off its wiring
    _oriented(setup, orient)
    _trials(setup)
    assert setup.coordinator().run() in (0, 1)
    report = setup.report()
    assert not [change for change in report["changes"] if change["kind"] == "flop_resize"], report["changes"]
    assert X2 not in _sized(setup)
    assert _r2_setup(report)["status"] != "fixed"


@pytest.mark.parametrize("orient", ["R0", "MX"])
def test_upright_register_is_sized_to_a_wider_master(setup, orient):
    _oriented(setup, orient)
    assert setup.coordinator().run() == 0
    report = setup.report()
    assert [change["edits"] for change in _kept(report)] == [[{"op": "swap", "instance": "r1", "master": X2}]]
    assert _r2_setup(report)["status"] == "fixed"


@pytest.mark.parametrize("orient", ["MY", "R180"])
def test_mirrored_register_is_sized_to_a_master_of_its_own_width(setup, orient):
    _oriented(setup, orient, x2_sites=20)
    assert setup.coordinator().run() == 0
    report = setup.report()
    assert [change["edits"] for change in _kept(report)] == [[{"op": "swap", "instance": "r1", "master": X2}]]
    assert _r2_setup(report)["status"] == "fixed"


@pytest.mark.parametrize("orient, master", [("R0", X2), ("MY", X3), ("R180", X3)])
def test_mirrored_register_passes_over_a_wider_master(setup, orient, master):
    # The weakest stronger master is DFFHQNx2, one site wider, and DFFHQNx3 has r1's own width
    _oriented(setup, orient)
    _add_x3(setup)
    _trials(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()
    assert [change["edits"] for change in _kept(report)] == [[{"op": "swap", "instance": "r1", "master": master}]]
    if master == X3:
        assert X2 not in _sized(setup)
