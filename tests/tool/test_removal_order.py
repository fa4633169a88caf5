# ------------------------------------------------------------------
# test_removal_order.py  Buffer removals after a draw's other candidates
# ------------------------------------------------------------------

import json

import pytest

from conftest import Setup

NAND = "NAND2x1_ASAP7_75t_R"
NAND_L = "NAND2x1_ASAP7_75t_L"
NAND_X2 = "NAND2x2_ASAP7_75t_R"
BUF = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"

# Edits of the candidate on u5 that each case makes the effective one
OTHER_EDITS = {"vt_swap": [{"op": "swap", "instance": "u5", "master": NAND_L}],
               "resize": [{"op": "swap", "instance": "u5", "master": NAND_X2}],
               "pin_swap": [{"op": "swap_pins", "instance": "u5", "pins": ["A", "B"]}]}


# ------------------------------------------------------------------
# World and log helpers
# ------------------------------------------------------------------

def _add_path(world, flop, gate, buffer, x, slack):
    """A failing path r1, gate, buffer into flop/D, with the gate's input B on n_in.

    The start buffer is a removal candidate, and the gate has a Vt swap, a resize and a
    pin swap of A for B drawn on it. Only the effects that a test sets change a slack.
    """
    world["instances"] += [
        {"name": gate, "master": NAND, "x": x, "y": 0.0, "pins": {"A": "q1", "B": "n_in", "Y": f"n_{gate}"}},
        {"name": buffer, "master": BUF, "x": x + 1.08, "y": 0.0,
         "pins": {"A": f"n_{gate}", "Y": f"n_{buffer}"}},
        {"name": flop, "master": FLOP, "x": x + 2.16, "y": 0.0,
         "pins": {"D": f"n_{buffer}", "CLK": "clk", "QN": f"q_{flop}"}}]
    world["ports"].append({"name": f"o_{flop}", "direction": "OUTPUT", "net": f"q_{flop}"})
    world["clock"]["pins"].append(f"{flop}/CLK")
    world["clock"]["instances"].append(flop)
    world["clock"]["clocks"][f"{flop}/CLK"] = ["clk"]
    endpoint = f"{flop}/D"
    world["endpoints"][endpoint] = {"func/SS": {"max": slack, "min": 20.0},
                                    "func/FF": {"max": 40.0, "min": 5.0}}
    world["paths"][endpoint] = {"max": ["r1", gate, buffer], "min": ["r1", gate, buffer]}
    world["cones"].update({gate: [endpoint], buffer: [endpoint]})
    world.setdefault("fanout", {}).update({f"{gate}/A": [endpoint], f"{gate}/B": ["r1/D"]})


def _world(setup, removal=True, batch=1):
    """r6/D fails setup at SS by 20 ps on r1, u5, u6, and nothing else fails.

    The removal of u6 is estimated at 13 ps at SS, the buffer's 15 ps arc less the 2 ps
    by which u5's arc slows when it drives u6's load. u5's Vt swap saves 4 ps, its resize
    4 ps and its pin swap 5 ps. Being free, the removal has the least cost of all and
    ranks first among them if it is ranked with them.
    """
    world = setup.world
    world["endpoints"]["r2/D"]["func/SS"]["max"] = 50.0
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    for name in (NAND, NAND_L, NAND_X2):
        world["masters"][name]["functions"] = {"Y": "(!A) + (!B)"}
    world["arcs"] = {NAND: {"A": [10.0, 2.0], "B": [5.0, 2.0]},
                     NAND_L: {"A": [6.0, 2.0], "B": [3.0, 2.0]},
                     NAND_X2: {"A": [7.0, 1.0], "B": [4.0, 1.0]},
                     BUF: {"A": [10.0, 5.0]}}
    world["trial_log"] = str(setup.folder / "trials.jsonl")
    world["swap_effects"] = {}
    world["lever_effects"] = {}
    # One row long enough for both added paths, so that a resize finds its sites
    world["rows"] = [{"name": "row0", "x": 0.0, "y": 0.0, "sites": 400, "orient": "R0"}]
    _add_path(world, "r6", "u5", "u6", 9.72, -20.0)

    setup.extra = f"\n[rounds]\nwiring = 1\nbatch = {batch}\n"
    if removal:
        setup.extra += "\n[setup]\nbuffer_removal = true\n"


def _effect(setup, other, ss_gain, **more):
    """The setup slack that u5's candidate of kind other gives r6/D at SS, and more endpoints."""
    gains = {"func/SS": {"r6/D": {"max": ss_gain}, **{pin: {"max": value} for pin, value in more.items()}}}
    world = setup.world
    world["cones"]["u5"] = world["cones"]["u5"] + sorted(more)
    if other == "pin_swap":
        world["lever_effects"]["swap_pins u5"] = gains
    else:
        master = NAND_L if other == "vt_swap" else NAND_X2
        world["swap_effects"]["u5"] = {master: gains}


def _removes(setup, buffer, endpoint, ss_gain):
    setup.world["lever_effects"][f"remove {buffer}"] = {"func/SS": {endpoint: {"max": ss_gain}}}


def _run(setup):
    """Runs the coordinator with each line of its log written into the trial log as well.

    Both scenario workers append a trial to the log before they answer it, so a draw's
    trials all stand before the log line that closes the draw.
    """
    coordinator = setup.coordinator()
    path = setup.folder / "trials.jsonl"
    logged = coordinator.log

    def log(text):
        with open(path, "a") as stream:
            stream.write(json.dumps({"cmd": "log", "text": text}) + "\n")
        logged(text)

    coordinator.log = log
    status = coordinator.run()
    return status, setup.report()


def _entries(setup):
    path = setup.folder / "trials.jsonl"
    return [json.loads(line) for line in path.read_text().splitlines()] if path.exists() else []


def _trials(setup, scenario="func/SS"):
    """The edits of every trial that a scenario worker opened, in order."""
    return [entry["edits"] for entry in _entries(setup)
            if entry["cmd"] == "trial" and entry["scenario"] == scenario]


def _draws(setup):
    """The trials of func/SS grouped by setup draw, as {(round, draw): [edits, ...]}."""
    found = {}
    waiting = []
    for entry in _entries(setup):
        if entry["cmd"] == "trial" and entry["scenario"] == "func/SS":
            waiting.append(entry["edits"])
        elif entry["cmd"] == "log" and ": setup draw " in entry["text"]:
            words = entry["text"].split()
            found[(int(words[1].rstrip(":")), int(words[4]))] = waiting
            waiting = []
        elif entry["cmd"] == "log" and entry["text"].endswith(" opens"):
            waiting = []
    return found


def _accepted(setup):
    """The count that each setup draw's log line gives as accepted, by (round, draw)."""
    found = {}
    for entry in _entries(setup):
        if entry["cmd"] == "log" and ": setup draw " in entry["text"]:
            words = entry["text"].split()
            found[(int(words[1].rstrip(":")), int(words[4]))] = int(words[-1])
    return found


def _removal_trials(trials):
    return [index for index, edits in enumerate(trials) if any(edit["op"] == "remove" for edit in edits)]


def _kept(report, kind=None):
    return [change for change in report["changes"]
            if change["status"] == "kept" and kind in (None, change["kind"])]


def _violation(report, pin):
    return next(item for item in report["violations"]
                if item["pin"] == pin and item["kind"] == "setup" and item["scenario"] == "func/SS")


# ------------------------------------------------------------------
# A removal waits for the draw's other candidates
# ------------------------------------------------------------------

@pytest.mark.parametrize("other", ["vt_swap", "resize", "pin_swap"])
def test_removal_is_not_tried_once_another_candidate_repairs_its_endpoint(setup, other):
    # The other candidate on u5 repairs r6/D alone. The removal, which would have recovered
    # 5 ps, is estimated again on r6/D's slack after it, finds nothing to gain, and is never
    # trialled in either scenario.
    _world(setup)
    _effect(setup, other, 25.0)
    _removes(setup, "u6", "r6/D", 5.0)
    status, report = _run(setup)
    assert status == 0

    kept = _kept(report)
    assert [(change["kind"], change["edits"]) for change in kept] == [(other, OTHER_EDITS[other])]
    violation = _violation(report, "r6/D")
    assert violation["status"] == "fixed" and violation["fixed_by"] == [kept[0]["id"]]
    for scenario in ("func/SS", "func/FF"):
        assert _removal_trials(_trials(setup, scenario)) == []
    assert report["status"]["failed"] == []


@pytest.mark.parametrize("failure", ["worsens_r2", "too_little"])
def test_removal_is_tried_later_in_the_draw_when_the_other_candidate_fails(setup, failure):
    # u5's Vt swap is rejected, for breaking r2/D's setup or for recovering 0.05 ps, less than
    # the 0.1 ps that a member must. The removal is then tried in the same draw, after it,
    # and repairs r6/D. A removal held back to the next draw would never be tried, because
    # a draw that accepts nothing is the round's last.
    _world(setup)
    if failure == "worsens_r2":
        _effect(setup, "vt_swap", 25.0, **{"r2/D": -60.0})
    else:
        _effect(setup, "vt_swap", 0.05)
    _removes(setup, "u6", "r6/D", 25.0)
    status, report = _run(setup)
    assert status == 0

    removals = _kept(report, "buffer_removal")
    assert [change["edits"] for change in removals] == [[{"op": "remove", "instance": "u6"}]]
    assert removals[0]["round"] == 1
    assert _kept(report, "vt_swap") == []
    assert _violation(report, "r6/D")["fixed_by"] == [removals[0]["id"]]

    first = _draws(setup)[(1, 1)]
    assert OTHER_EDITS["vt_swap"] in first
    assert _removal_trials(first) == [len(first) - 1]
    assert _accepted(setup)[(1, 1)] == 1


def test_removal_is_tried_in_the_same_draw_after_a_partial_repair(setup):
    # u5's Vt swap recovers 12 ps of r6/D's 20, and is trialled and kept first. The removal
    # is then tried in the same draw on the 8 ps left, recovers 10 ps and is kept too.
    _world(setup)
    _effect(setup, "vt_swap", 12.0)
    _removes(setup, "u6", "r6/D", 10.0)
    status, report = _run(setup)
    assert status == 0

    swaps, removals = _kept(report, "vt_swap"), _kept(report, "buffer_removal")
    assert [change["edits"] for change in swaps] == [OTHER_EDITS["vt_swap"]]
    assert [change["edits"] for change in removals] == [[{"op": "remove", "instance": "u6"}]]
    assert sorted(_violation(report, "r6/D")["fixed_by"]) == sorted([swaps[0]["id"], removals[0]["id"]])

    first = _draws(setup)[(1, 1)]
    assert OTHER_EDITS["vt_swap"] in first
    assert first.index(OTHER_EDITS["vt_swap"]) < _removal_trials(first)[0]
    assert _accepted(setup)[(1, 1)] == 2


def _two_removal_world(setup, batch=1):
    """r6/D at -20 ps behind u6 and r7/D at -10 ps behind u10, both buffers estimated at 13 ps.

    Ranked on the start's slacks, u6's removal (13 ps) comes before u10's (10 ps). u5's Vt
    swap then takes r6/D to -5 ps, which leaves u6's removal 5 ps against u10's 10 ps.
    """
    _world(setup, batch=batch)
    _add_path(setup.world, "r7", "u9", "u10", 12.96, -10.0)
    _effect(setup, "vt_swap", 15.0)
    _removes(setup, "u6", "r6/D", 10.0)
    _removes(setup, "u10", "r7/D", 12.0)


def test_removals_are_ranked_again_after_the_other_candidates(setup):
    _two_removal_world(setup)
    status, report = _run(setup)
    assert status == 0

    removals = _kept(report, "buffer_removal")
    assert sorted(edit["instance"] for change in removals for edit in change["edits"]) == ["u10", "u6"]
    first = _draws(setup)[(1, 1)]
    order = [edit["instance"] for index in _removal_trials(first) for edit in first[index]]
    assert order == ["u10", "u6"]
    assert OTHER_EDITS["vt_swap"] in first
    assert first.index(OTHER_EDITS["vt_swap"]) < _removal_trials(first)[0]


def test_removal_shares_no_batch_with_other_kinds(setup):
    # With batches of up to 32 the removals and the swap could share a batch, since they
    # share no instance, net or site. Every trial of the draw holds removals alone or none.
    _two_removal_world(setup, batch=32)
    status, report = _run(setup)
    assert status == 0

    first = _draws(setup)[(1, 1)]
    removal_trials = _removal_trials(first)
    assert removal_trials
    for index in removal_trials:
        assert {edit["op"] for edit in first[index]} == {"remove"}
    assert max(index for index in range(len(first)) if index not in removal_trials) < removal_trials[0]
    assert len(_kept(report, "buffer_removal")) == 2


# ------------------------------------------------------------------
# With the lever off
# ------------------------------------------------------------------

def test_no_removal_is_drawn_with_the_lever_off(setup):
    # u5's Vt swap recovers too little and the removal would repair r6/D, but the lever is off
    _world(setup, removal=False)
    _effect(setup, "vt_swap", 0.05)
    _removes(setup, "u6", "r6/D", 25.0)
    status, report = _run(setup)
    assert status == 1

    assert _kept(report, "buffer_removal") == []
    for scenario in ("func/SS", "func/FF"):
        assert _removal_trials(_trials(setup, scenario)) == []
    assert _violation(report, "r6/D")["status"] == "left"


def test_lever_that_finds_nothing_left_changes_no_trial(tmp_path):
    # Where u5's Vt swap repairs r6/D, the removal drawn with the lever on is never trialled,
    # so both runs make the same trials and keep the same changes.
    runs = {}
    for removal in (False, True):
        case = Setup(tmp_path / f"removal_{removal}")
        _world(case, removal=removal)
        _effect(case, "vt_swap", 25.0)
        _removes(case, "u6", "r6/D", 5.0)
        status, report = _run(case)
        runs[removal] = (status, _trials(case, "func/SS"), _trials(case, "func/FF"),
                         [(change["kind"], change["edits"]) for change in _kept(report)])
    assert runs[True] == runs[False]
    assert runs[True][0] == 0
