# ------------------------------------------------------------------
# test_port_nets.py  Nets that reach a top-level port
# ------------------------------------------------------------------

import json

import pytest

from test_shifts_run import _shift_world


def _trials(setup):
    path = setup.folder / "trials.jsonl"
    return [json.loads(line) for line in path.read_text().splitlines()]


def _loads(estimate):
    """Capacitance of the loads in each pi model: its total less the wire's own in that analysis."""
    return (sum(estimate["pi_min"][0::2]) - estimate["wire_min"], sum(estimate["pi"][0::2]) - estimate["wire"])


def _placed(world, **places):
    world["ports"] = [dict(port, x=places[port["name"]][0], y=places[port["name"]][1])
                      if port["name"] in places else port for port in world["ports"]]


# ------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------

def test_port_loads_come_from_each_scenarios_sdc(setup):
    # The pushed gate g1 drives the output port go and loads n_in from the
    # input port in_a; only func/SS sets a load on go.
    _shift_world(setup)
    setup.world["trial_log"] = str(setup.folder / "trials.jsonl")
    _placed(setup.world, in_a=(0.0, 0.27), go=(10.8, 0.0))
    setup.world["port_loads"] = {"func/SS": {"go": [1.5, 2.5]}}
    assert setup.coordinator().run() == 0

    trials = {item["scenario"]: item for item in _trials(setup)
              if item["cmd"] == "trial" and any(edit["op"] == "move" for edit in item["edits"])}
    assert set(trials) == {"func/SS", "func/FF"}
    assert _loads(trials["func/SS"]["parasitics"]["g_y"]) == pytest.approx((1.5, 2.5))
    assert _loads(trials["func/FF"]["parasitics"]["g_y"]) == pytest.approx((0.0, 0.0))

    # The output port is a load of its net and the input port the driver of its own
    for trial in trials.values():
        assert set(trial["parasitics"]["g_y"]["elmore"]) == {"go"}
        assert trial["parasitics"]["g_y"]["elmore"]["go"] > 0.0
        assert set(trial["parasitics"]["n_in"]["elmore"]) == {"r1/D", "big0/A", "g0/A", "g1/B"}


def test_nets_to_a_port_stay_out_of_the_fit(setup):
    # in_a drives n_in, and q2, q3 and n_big end at the ports out, out3 and big
    setup.world["event_log"] = str(setup.folder / "events.jsonl")
    _placed(setup.world, **{port["name"]: (10.8, 0.0) for port in setup.world["ports"]})
    assert setup.coordinator().run() == 0
    events = [json.loads(line) for line in (setup.folder / "events.jsonl").read_text().splitlines()]
    fitted = next(event["nets"] for event in events if event["cmd"] == "net_rc")
    assert "q1" in fitted
    assert not {"n_in", "q2", "q3", "n_big"} & set(fitted), fitted


# ------------------------------------------------------------------
# Repairs keep every port on its own net
# ------------------------------------------------------------------

def test_hold_at_a_port_behind_a_register_is_left_as_port_only(setup):
    # r3 drives the output port out3 alone, which fails hold at FF
    world = setup.world
    world["endpoints"]["out3"] = {"func/SS": {"max": 100.0, "min": 30.0}, "func/FF": {"max": 80.0, "min": -6.0}}
    world["paths"]["out3"] = {"max": ["r3"], "min": ["r3"]}
    _placed(world, out3=(10.8, 0.0))
    assert setup.coordinator().run() == 0
    report = setup.report()

    moved = [edit for change in report["changes"] for edit in change["edits"]
             if edit["op"] == "insert" and "out3" in edit["loads"]]
    assert not moved
    left = next(item for item in report["violations"] if item["pin"] == "out3" and item["kind"] == "hold")
    assert left["status"] == "left"
    assert left["reason"] == {"code": "port_only", "figures": {"port": "out3"}}


def test_load_split_leaves_the_port_on_its_net(setup):
    # q3 from the register r3 loads two far inverters and the output port out3
    world = setup.world
    world["instances"] += [
        {"name": "l1", "master": "INVx1_ASAP7_75t_R", "x": 9.72, "y": 0.0, "pins": {"A": "q3", "Y": "nl1"}},
        {"name": "l2", "master": "INVx1_ASAP7_75t_R", "x": 10.26, "y": 0.0, "pins": {"A": "q3", "Y": "nl2"}}]
    world["electrical"] = {"func/SS": {"r3/QN": {"slew": [60.0, 45.0]}}}
    _placed(world, out3=(10.8, 0.0))
    assert setup.coordinator().run() == 0
    report = setup.report()

    inserts = [edit for change in report["changes"] if change["kind"] in ("load_split", "buffer")
               for edit in change["edits"] if edit["op"] == "insert"]
    assert inserts and all(edit["from_net"] == "q3" for edit in inserts)
    assert all("out3" not in edit["loads"] for edit in inserts), inserts
