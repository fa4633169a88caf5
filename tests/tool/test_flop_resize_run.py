# ------------------------------------------------------------------
# test_flop_resize_run.py  Launch-flop sizing through a wiring round
# ------------------------------------------------------------------

import json

X1 = "DFFHQNx1_ASAP7_75t_R"
X2 = "DFFHQNx2_ASAP7_75t_R"


def _flop_world(setup, sibling_hold=0.4):
    """r1 launches r2/D, and DFFHQNx2 in its place gains 25 ps at SS.

    The two masters share the shapes of CLK and D and differ in QN, as the
    kit's flops do. r4 shares r1's clock net and holds by sibling_hold at
    FF on a path from a port, outside every data cone of r1's nets."""
    world = setup.world
    x1 = world["masters"][X1]
    x1["pin_shapes"] = {"CLK": "dff-clk", "D": "dff-d", "QN": "x1-qn"}
    x2 = dict(x1, width=round(21 * 0.054, 6), sites=21, leakage=x1["leakage"] * 1.3,
              pin_shapes={"CLK": "dff-clk", "D": "dff-d", "QN": "x2-qn"})
    world["masters"][X2] = x2

    world["instances"].append({"name": "r4", "master": X1, "x": 10.8, "y": 0.0,
                               "pins": {"D": "n_sib", "CLK": "clk", "QN": "q4"}})
    world["ports"] += [{"name": "in_s", "direction": "INPUT", "net": "n_sib"},
                       {"name": "out4", "direction": "OUTPUT", "net": "q4"}]
    world["clock"]["pins"].append("r4/CLK")
    world["clock"]["instances"].append("r4")
    world["clock"]["clocks"]["r4/CLK"] = ["clk"]
    world["endpoints"]["r4/D"] = {"func/SS": {"max": 100.0, "min": 2.0},
                                  "func/FF": {"max": 80.0, "min": sibling_hold}}
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    world["clock_load"] = {"r1": ["r1/D", "r2/D", "r3/D", "r4/D"]}

    # No Vt swap helps, so the sized register is the only candidate that gains
    del world["swap_effects"]
    world["swap_effects"] = {"r1": {X2: {"func/SS": {"r2/D": {"max": 25.0}},
                                         "func/FF": {"r2/D": {"max": 10.0}}}}}
    setup.extra += "\n[rounds]\nwiring = 1\n"


def _trials(setup):
    log = setup.folder / "trials.jsonl"
    setup.world["trial_log"] = str(log)
    return log


def _kept(report):
    return [change for change in report["changes"] if change["kind"] == "flop_resize" and change["status"] == "kept"]


def test_sibling_on_the_clock_net_takes_no_guard_band(setup):
    # r4/D holds by 0.4 ps and lies behind no estimated net, so round 1's
    # guard band of 5 ps is not taken from it, and the swap is kept alone
    _flop_world(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()
    assert [change["edits"] for change in _kept(report)] == [[{"op": "swap", "instance": "r1", "master": X2}]]
    violation = next(item for item in report["violations"] if item["pin"] == "r2/D" and item["kind"] == "setup")
    assert violation["status"] == "fixed"


def test_sibling_near_the_new_wiring_takes_the_coupling_guard(setup):
    # The same sibling with its fanin beside the new wiring of q1 is judged
    # as set B judges it, 0.4 - 1.0 ps, so the swap fails on its hold alone
    # and is kept only with a hold delay in front of r4/D
    _flop_world(setup)
    setup.world["neighbour_endpoints"] = ["r4/D"]
    assert setup.coordinator().run() == 0
    [change] = _kept(setup.report())
    assert [edit["op"] for edit in change["edits"]] == ["swap", "insert"]
    assert change["edits"][1]["loads"] == ["r4/D"]


def test_no_hold_delay_goes_on_a_protected_net(setup):
    # With r4's input net protected, the swap cannot take a delay with it and is refused
    _flop_world(setup)
    setup.world["neighbour_endpoints"] = ["r4/D"]
    setup.extra += '\n[protect]\nnets = ["n_sib"]\n'
    assert setup.coordinator().run() == 1
    report = setup.report()
    assert not _kept(report)
    inserted = [edit for change in report["changes"] for edit in change["edits"] if edit["op"] == "insert"]
    assert not [edit for edit in inserted if edit["from_net"] == "n_sib"], inserted


def test_sibling_with_margin_for_the_coupling_guard_needs_no_delay(setup):
    _flop_world(setup, sibling_hold=1.2)
    setup.world["neighbour_endpoints"] = ["r4/D"]
    assert setup.coordinator().run() == 0
    [change] = _kept(setup.report())
    assert change["edits"] == [{"op": "swap", "instance": "r1", "master": X2}]


def test_only_the_net_of_the_reshaped_pin_is_estimated_and_routed(setup):
    # r1's D net (n_in) and clock net keep their wiring; QN's net q1 is routed again
    _flop_world(setup)
    log = _trials(setup)
    assert setup.coordinator().run() == 0
    lines = (setup.folder / "out" / "changes.tcl").read_text().splitlines()
    assert [line for line in lines if line.startswith("eco::route ")] == ["eco::route 1 {q1}"]

    trials = [json.loads(line) for line in log.read_text().splitlines()]
    sized = [entry for entry in trials if entry["cmd"] == "trial"
             and any(edit.get("master") == X2 for edit in entry["edits"])]
    assert sized and all(set(entry["parasitics"]) == {"q1"} for entry in sized)
