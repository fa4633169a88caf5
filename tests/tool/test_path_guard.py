# ------------------------------------------------------------------
# test_path_guard.py  Guard band taken path by path
# ------------------------------------------------------------------

import json
import re

import pytest

from test_side_paths_spec import INV, NAND, NAND2, Block

# Round 1's configured guard band and coupling guard
GUARD = 5.0
COUPLING = 1.0


# ------------------------------------------------------------------
# Shared cone
# ------------------------------------------------------------------

def _shared_cone(setup, r6_ss=-10.0, r6_paths=20.0, r8_ss=60.0):
    """A pin swap of u1 whose set A holds two failing endpoints at SS.

    u1's late signal from r1 enters at A, and the swap moves it to B and
    gains 25 ps at r2/D (-20 ps). r7's net q_r7 moves to A, so the swap
    estimates q_r1 and q_r7, and set A takes r6/D, which q_r7 also reaches
    through u6. r6/D's worst path comes from r5 through u6/B and keeps its
    r6_ss. Its paths through q_r7 have r6_paths of slack at SS (a number,
    or [slack, guard bands lost]), and 60 ps at FF. q_r1's loads reach r2/D
    and r8/D alone, and with no table of its own q_r1 takes the whole band
    from both.
    """
    block = Block(setup)
    world = block.world
    world["masters"][NAND]["functions"] = {"Y": "(!A) + (!B)"}
    block.arcs(NAND, {"A": [20.0, 20.0], "B": [10.0, 20.0]})
    block.arcs(NAND2, {"A": [20.0, 20.0], "B": [10.0, 20.0]})
    world["delay"]["INVx2_ASAP7_75t_R"] = dict(world["delay"][INV])
    block.flop("r1", "n_in")
    block.flop("r7", "n_in")
    block.flop("r5", "n_in")
    block.cell("u1", NAND, {"A": "q_r1", "B": "q_r7", "Y": "n1"})
    block.cell("u2", INV, {"A": "n1", "Y": "n2"})
    block.cell("u9", INV, {"A": "n1", "Y": "n9"})
    block.cell("u6", NAND, {"A": "q_r7", "B": "q_r5", "Y": "n6"})
    block.flop("r2", "n2", setup_ss=-20.0, setup_ff=50.0, row=1)
    block.flop("r8", "n9", setup_ss=r8_ss, setup_ff=40.0, row=1)
    block.flop("r6", "n6", setup_ss=r6_ss, setup_ff=30.0, row=2)
    block.path("r2/D", ["r1", "u1", "u2"])
    for sides in world["endpoints"].values():
        sides["func/FF"]["min"] = 10.0
    world["fanout"] = {"u1/A": ["r2/D"], "u1/B": ["r8/D"]}
    world["cones"] = {"u1": ["r2/D", "r8/D"], "u2": ["r2/D"]}
    world["lever_effects"] = {"swap_pins u1": {"func/SS": {"r2/D": {"max": 25.0}, "r8/D": {"max": -10.0}},
                                               "func/FF": {"r8/D": {"max": -4.0}}}}
    world["net_cones"] = {"q_r7": ["r6/D"]}
    world["net_paths"] = {"q_r7": {"func/SS": {"r6/D": r6_paths}, "func/FF": {"r6/D": 60.0}}}
    return block


def _entries(setup, command):
    path = setup.folder / "trials.jsonl"
    entries = [json.loads(line) for line in path.read_text().splitlines()] if path.exists() else []
    return [entry for entry in entries if entry["cmd"] == command]


def _asked(setup):
    """Each guarded_slacks request as (scenario, pins, guard_ps)."""
    return [(entry["scenario"], entry["pins"], entry["guard_ps"]) for entry in _entries(setup, "guarded_slacks")]


def _round(report, number=1):
    return next(item for item in report["rounds"] if item["number"] == number)


def _kept_swaps(report):
    return [change["edits"] for change in report["changes"]
            if change["kind"] == "pin_swap" and change["status"] == "kept"]


def _violation(report, pin, kind="setup", scenario="func/SS"):
    return next(item for item in report["violations"]
                if item["pin"] == pin and item["kind"] == kind and item["scenario"] == scenario)


def _path_guard_line(setup, number=1):
    """Trials timed again path by path and those passed, from the setup line of a round in report.txt."""
    lines = (setup.folder / "out" / "report.txt").read_text().splitlines()
    joined = []
    for line in lines:
        if joined and line.startswith("        ") and not line.strip().startswith("round "):
            joined[-1] += " " + line.strip()
        else:
            joined.append(line)
    heads = [index for index, line in enumerate(joined) if line.strip().startswith("round ")]
    start = next(index for index in heads if joined[index].strip().startswith(f"round {number} "))
    end = next((index for index in heads if index > start), len(joined))
    found = [re.search(r"timed again path by path (\d+) \(passed (\d+)\)", line)
             for line in joined[start:end] if "setup candidates" in line]
    assert found and found[0], f"no path guard counts for round {number} in report.txt"
    return int(found[0][1]), int(found[0][2])


def test_shared_cone_endpoint_behind_no_estimated_net_keeps_its_slack(setup):
    # Under the uniform band r6/D falls from -10 to -15 ps, worse than its start by more than t,
    # and r2/D (+5 ps) passes at 0. Timed again, r6/D keeps -10 ps, since its paths through q_r7
    # have 20 - 5 ps, and the swap is kept.
    block = _shared_cone(setup)
    status, report = block.run()
    assert report["status"]["failed"] == [], report["status"]
    assert status == 1 and report["status"]["message"].startswith("bars missed")

    assert _asked(setup) == [("func/SS", ["r6/D"], pytest.approx(GUARD))]
    assert _kept_swaps(report) == [[{"op": "swap_pins", "instance": "u1", "pins": ["A", "B"]}]]
    assert _violation(report, "r2/D")["status"] == "fixed"
    assert _violation(report, "r6/D")["status"] == "left"

    assert _round(report)["path_guard"] == {"trials": 1, "passed": 1}
    assert _round(report)["setup_trials"]["pin_swap"]["accepted"] == 1
    assert _path_guard_line(setup) == (1, 1)


def _refusal(report):
    """The figures of the rejection of u1's pin swap that r2/D, its target, is left with."""
    violation = _violation(report, "r2/D")
    assert violation["status"] == "left"
    rejected = [entry for entry in violation["reason"]["figures"]["cells"]["rejected"]
                if (entry["cell"], entry["kind"]) == ("u1", "pin_swap")]
    assert len(rejected) == 1, violation["reason"]
    assert rejected[0]["reason"]["code"] == "would_worsen", rejected[0]
    return rejected[0]["reason"]["figures"]


def test_path_through_the_estimated_net_that_loses_the_band_is_still_refused(setup):
    # r6/D's paths through q_r7 have -8 ps at SS, so slowed by the band they fall to -13 ps, past
    # its start of -10 ps by more than t. The swap is timed again and refused.
    block = _shared_cone(setup, r6_paths=-8.0)
    status, report = block.run()
    assert report["status"]["failed"] == [], report["status"]

    assert _asked(setup) == [("func/SS", ["r6/D"], pytest.approx(GUARD))]
    assert _kept_swaps(report) == []
    figures = _refusal(report)
    assert (figures["pin"], figures["scenario"]) == ("r6/D", "func/SS")
    assert figures["predicted"] == pytest.approx(-8.0 - GUARD)

    assert _round(report)["path_guard"] == {"trials": 1, "passed": 0}
    counts = _round(report)["setup_trials"]["pin_swap"]
    assert (counts["trialled"], counts["worse"], counts["guarded"]) == (1, 1, 1)
    assert _path_guard_line(setup) == (1, 0)


def test_guarded_slack_below_the_uniform_band_is_taken_as_the_uniform_band(setup):
    # r6/D's worst path runs through q_r7 and the slower slew at its load costs it three guard
    # bands, -10 - 15 ps. The value is bounded below by S - g, so r6/D is refused at -15 ps.
    block = _shared_cone(setup, r6_paths=[-10.0, 3.0])
    _, report = block.run()
    assert report["status"]["failed"] == [], report["status"]

    assert _asked(setup) == [("func/SS", ["r6/D"], pytest.approx(GUARD))]
    assert _kept_swaps(report) == []
    figures = _refusal(report)
    assert (figures["pin"], figures["scenario"]) == ("r6/D", "func/SS")
    assert figures["predicted"] == pytest.approx(-10.0 - GUARD)
    assert _round(report)["path_guard"] == {"trials": 1, "passed": 0}


@pytest.mark.parametrize("scenario", ["func/SS", "func/FF"])
def test_min_side_keeps_the_whole_guard_band(setup, scenario):
    # r6/D holds by 3 ps, which the swap leaves as it is, and the band takes it to -2 ps. Its max
    # side at SS is rescued as in the shared cone, but its min side is not, at SS beside the max
    # side that was timed again or at FF alone, so the swap is refused for r6/D's hold. r6/D's
    # input net is protected, so no hold delay can be tried with the swap.
    block = _shared_cone(setup)
    block.world["endpoints"]["r6/D"][scenario]["min"] = 3.0
    block.set("protect", "nets", ["n6"])
    _, report = block.run()
    assert report["status"]["failed"] == [], report["status"]

    assert ("func/SS", ["r6/D"], pytest.approx(GUARD)) in _asked(setup)
    assert _kept_swaps(report) == []
    figures = _refusal(report)
    assert (figures["pin"], figures["scenario"]) == ("r6/D", scenario)
    assert figures["predicted"] == pytest.approx(3.0 - GUARD)
    assert _round(report)["path_guard"]["passed"] == 0


@pytest.mark.parametrize("r6_ss, kept", [(-10.0, True), (0.6, False), (1.2, True)],
                         ids=["failed-at-start", "met-within-coupling", "met-over-coupling"])
def test_timed_again_endpoint_near_new_wiring_keeps_the_coupling_guard(setup, r6_ss, kept):
    # r6/D also lies in the cone that defines set B. Timed again it keeps its own slack, less the
    # coupling guard of 1 ps where it met at the start: 0.6 ps then fails and 1.2 ps passes. One
    # that failed at the start takes no coupling guard.
    block = _shared_cone(setup, r6_ss=r6_ss)
    block.world["neighbour_endpoints"] = ["r6/D"]
    _, report = block.run()
    assert report["status"]["failed"] == [], report["status"]

    assert _asked(setup) == [("func/SS", ["r6/D"], pytest.approx(GUARD))]
    assert bool(_kept_swaps(report)) is kept
    assert _round(report)["path_guard"] == {"trials": 1, "passed": int(kept)}
    if not kept:
        figures = _refusal(report)
        assert (figures["pin"], figures["scenario"]) == ("r6/D", "func/SS")
        assert figures["predicted"] == pytest.approx(r6_ss - COUPLING)


# ------------------------------------------------------------------
# Setup WNS
# ------------------------------------------------------------------

def test_failed_wns_times_every_set_a_endpoint_again(setup):
    # With a band of 0.4 ps, under t, r6/D (the worst endpoint at -30 ps) passes its own rule at
    # -30.4 ps but takes the scenario's setup WNS below the start. Every set A endpoint is then
    # timed again. r6/D keeps -30 ps. r8/D, left at 0.5 ps by the swap, has its worst path
    # through q_r1 and two bands lost on it, -0.3 ps, which is taken as 0.5 - 0.4 ps.
    block = _shared_cone(setup, r6_ss=-30.0, r8_ss=10.5)
    block.world["net_paths"]["q_r1"] = {"func/SS": {"r2/D": 5.0, "r8/D": [0.5, 2.0]}}
    block.set("acceptance", "guard_band_ps", 0.4)
    _, report = block.run()
    assert report["status"]["failed"] == [], report["status"]

    [set_a] = [entry["pins"] for entry in _entries(setup, "set_a") if entry["scenario"] == "func/SS"]
    assert set_a == ["r2/D", "r6/D", "r8/D"]
    assert _asked(setup) == [("func/SS", set_a, pytest.approx(0.4))]
    assert _kept_swaps(report) == [[{"op": "swap_pins", "instance": "u1", "pins": ["A", "B"]}]]
    assert _round(report)["path_guard"] == {"trials": 1, "passed": 1}
    assert _violation(report, "r2/D")["status"] == "fixed"


def test_failed_wns_stays_failed_where_the_worst_path_crosses_the_estimated_net(setup):
    # The same WNS check with r6/D's worst path through q_r7: it loses the band and the swap is
    # refused on the scenario's WNS.
    block = _shared_cone(setup, r6_ss=-30.0, r6_paths=-30.0)
    block.set("acceptance", "guard_band_ps", 0.4)
    _, report = block.run()
    assert report["status"]["failed"] == [], report["status"]

    assert [pins for _, pins, _ in _asked(setup)] == [["r2/D", "r6/D", "r8/D"]]
    assert _kept_swaps(report) == []
    assert _round(report)["path_guard"] == {"trials": 1, "passed": 0}
    assert _round(report)["setup_trials"]["pin_swap"]["wns"] == 1


@pytest.mark.parametrize("r6_ss, timed_again", [(-30.0, True), (-10.0, False)], ids=["wns-failed", "wns-met"])
def test_coupling_guard_over_the_band_gives_one_outcome_timed_again_or_not(setup, r6_ss, timed_again):
    # A band of 0.4 ps and a coupling guard of 1.2 ps. r8/D meets by 11 ps at the start, the swap
    # leaves it at 1.0 ps, it lies in the cone that defines set B, and none of its paths crosses an
    # estimated net. Under the uniform band it keeps 0.6 ps and passes. Where r6/D (-30 ps) takes
    # the scenario's setup WNS below the start, every set A endpoint is timed again, and r8/D is
    # then bounded below by S - g at 0.6 ps rather than taken to 1.0 - 1.2 ps. Where r6/D starts
    # at -10 ps the WNS holds and nothing is timed again. The swap is kept either way.
    block = _shared_cone(setup, r6_ss=r6_ss, r8_ss=11.0)
    block.world["net_paths"]["q_r1"] = {"func/SS": {"r2/D": 5.0}}
    block.world["neighbour_endpoints"] = ["r8/D"]
    block.set("acceptance", "guard_band_ps", 0.4)
    block.set("acceptance", "coupling_guard_ps", 1.2)
    _, report = block.run()
    assert report["status"]["failed"] == [], report["status"]

    if timed_again:
        assert _asked(setup) == [("func/SS", ["r2/D", "r6/D", "r8/D"], pytest.approx(0.4))]
        assert _round(report)["path_guard"] == {"trials": 1, "passed": 1}
    else:
        assert _asked(setup) == []
        assert _round(report)["path_guard"] == {"trials": 0, "passed": 0}
    assert _kept_swaps(report) == [[{"op": "swap_pins", "instance": "u1", "pins": ["A", "B"]}]]
    assert _violation(report, "r2/D")["status"] == "fixed"


# ------------------------------------------------------------------
# Trials that are never timed again
# ------------------------------------------------------------------

def _recorded(setup, monkeypatch):
    """The coordinator, and for each of its trials the round kind, the estimates and the requests it made."""
    log = setup.folder / "trials.jsonl"
    setup.world["trial_log"] = str(log)
    coordinator = setup.coordinator()
    trials = []
    try_candidates = coordinator.try_candidates

    def recording(candidates, keep=False):
        before = len(log.read_text().splitlines()) if log.exists() else 0
        outcome = try_candidates(candidates, keep)
        entries = [json.loads(line) for line in log.read_text().splitlines()[before:]]
        trials.append({"round": coordinator.round_number, "wire_free": coordinator.wire_free,
                       "estimated": any(entry.get("parasitics") for entry in entries if entry["cmd"] == "trial"),
                       "passed": outcome.passed, "error": outcome.error,
                       "asked": [entry for entry in entries if entry["cmd"] == "guarded_slacks"]})
        return outcome

    monkeypatch.setattr(coordinator, "try_candidates", recording)
    return coordinator, trials


def test_unestimated_and_wire_free_trials_are_never_timed_again(setup, monkeypatch):
    # r2/D fails by 40 ps at SS and u1's swaps recover 20 of it. u2's LVT swap gains 10 ps more
    # but takes r3/D from +5 to -5 ps, so it fails in the wiring round and again in the wire-free
    # round, with no estimated net in either.
    world = setup.world
    world["endpoints"]["r2/D"]["func/SS"]["max"] = -40.0
    world["endpoints"]["r3/D"]["func/SS"]["max"] = 5.0
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    world["cones"]["u2"] = ["r2/D", "r3/D"]
    world["swap_effects"]["u2"]["INVx1_ASAP7_75t_L"]["func/SS"]["r3/D"] = {"max": -10.0}
    setup.extra += '\n[rounds]\nwiring = 1\n\n[cells]\nbuffers = []\n'
    coordinator, trials = _recorded(setup, monkeypatch)
    coordinator.run()
    report = setup.report()
    assert report["status"]["failed"] == [], report["status"]

    failed = [trial for trial in trials if not trial["passed"] and trial["error"] is None]
    assert [trial for trial in failed if not trial["wire_free"] and not trial["estimated"]], \
        "no failing wiring-round trial without an estimate"
    assert [trial for trial in failed if trial["wire_free"]], "no failing wire-free trial"
    for trial in trials:
        if trial["wire_free"] or not trial["estimated"]:
            assert trial["asked"] == [], trial
    assert [item["path_guard"] for item in report["rounds"] if item["kind"] == "wire_free"] \
        == [{"trials": 0, "passed": 0}]
    assert sum(item["path_guard"]["trials"] for item in report["rounds"]) \
        == sum(1 for trial in trials if trial["asked"])


# ------------------------------------------------------------------
# Worker error
# ------------------------------------------------------------------

@pytest.mark.parametrize("failure", [{"code": "tool", "message": "STA-1234 guarded timing failed"}, "crash"],
                         ids=["tool_error", "crash"])
def test_worker_error_on_guarded_slacks_is_a_failed_step(setup, failure):
    block = _shared_cone(setup)
    block.world["guarded_errors"] = {"func/SS": failure}
    status, report = block.run()

    assert status == 1
    failed = report["status"]["failed"]
    assert [(item["step"], item["round"]) for item in failed] == [("guarded_slacks", 1)], failed
    if failure != "crash":
        assert failure["message"] in failed[0]["detail"]
    assert report["status"]["message"].startswith("failed step guarded_slacks")
    assert _asked(setup) == [("func/SS", ["r6/D"], pytest.approx(GUARD))]

    # Nothing of the failed trial is kept, and the outputs come from the start
    assert _kept_swaps(report) == []
    assert report["output"]["round"] == 0
    assert _violation(report, "r2/D")["status"] != "fixed"
