# ------------------------------------------------------------------
# test_setup_trials.py  Setup trial outcomes counted by candidate kind
# ------------------------------------------------------------------

from types import SimpleNamespace

import pytest

from test_setup_queue import _breaking_world, _chain_world, _swaps

from tregaron_eco.acceptance import AcceptanceRule, Failure, TrialValues
from tregaron_eco.coordinator import Coordinator, Outcome
from tregaron_eco.estimate import Guards
from tregaron_eco.model import Cost
from tregaron_eco.repair import setup as setup_repair
from tregaron_eco.report import render_text, setup_trials_text


def _counts(trialled=0, left_out=None, **outcomes):
    found = {"trialled": trialled, "accepted": 0, "worse": 0, "met": 0, "wns": 0, "no_gain": 0, "error": 0,
             "guarded": 0, "left_out": left_out or {}}
    found.update(outcomes)
    return found


def _log(setup):
    return (setup.folder / "out" / "logs" / "coordinator.log").read_text()


# ------------------------------------------------------------------
# Counts of a run
# ------------------------------------------------------------------

def test_a_swap_that_breaks_a_met_endpoint_counts_as_met(setup):
    # u3 recovers r3/D but takes r1/D, which met at the start, to -10 ps. u1 and u2 are kept.
    _breaking_world(setup, -70.0)
    setup.coordinator().run()
    report = setup.report()

    kept = _swaps(report)
    record = report["rounds"][0]
    counts = record["setup_trials"]["vt_swap"]
    assert counts["met"] == 1
    assert counts["accepted"] == len(kept)
    assert counts["trialled"] == sum(counts[name] for name in setup_repair.OUTCOMES)
    assert counts["worse"] == counts["guarded"] == 0
    assert counts["left_out"] == {}
    assert set(record["setup_trials"]) == {"vt_swap"}

    line = setup_trials_text(record["setup_trials"])
    assert line == f"tried vt_swap {counts['trialled']} (accepted {len(kept)}, met 1)"
    assert f"setup candidates: {line}" in (setup.folder / "out" / "report.txt").read_text()


def test_a_swap_that_worsens_a_failing_endpoint_counts_as_worse(setup):
    # u3 takes r1/D, which fails by 10 ps at the start, 2 ps lower, beyond the 0.5 ps tolerance.
    _breaking_world(setup, -2.0)
    setup.world["endpoints"]["r1/D"]["func/SS"]["max"] = -10.0
    setup.coordinator().run()
    record = setup.report()["rounds"][0]

    counts = record["setup_trials"]["vt_swap"]
    assert counts["worse"] == 1
    assert counts["met"] == 0
    assert counts["trialled"] == sum(counts[name] for name in setup_repair.OUTCOMES)


def test_the_draw_line_gives_the_draws_own_counts(setup):
    # u2 takes one flavour step a draw, and X2 recovers nothing over X1, so the fourth draw
    # rejects it and accepts nothing
    _chain_world(setup, [3.0, 6.0, 9.0, 9.0, 15.0, 18.0])
    setup.coordinator().run()
    report = setup.report()

    lines = [line for line in _log(setup).splitlines() if ": setup draw " in line]
    assert len(lines) == report["rounds"][0]["draws"] == 4
    assert lines[0].endswith("failing endpoints, tried vt_swap 1 (accepted 1); accepted 1")
    assert lines[3].endswith("failing endpoints, tried vt_swap 1 (no_gain 1); accepted 0")
    tried = []
    for line in lines:
        text = line.split(", tried vt_swap ", 1)[1] if ", tried vt_swap " in line else "0"
        tried.append(int(text.split(" ", 1)[0]))
    assert sum(tried) == report["rounds"][0]["setup_trials"]["vt_swap"]["trialled"]


# ------------------------------------------------------------------
# Rules of the counts
# ------------------------------------------------------------------

def _failure(rule, scenario="func/SS", check="max"):
    return Failure(scenario, "r1/D" if scenario else "", check, -1.0, -3.0, rule)


@pytest.mark.parametrize("rules,expected", [
    (["met", "worse"], "worse"),
    (["met", "wns"], "met"),
    (["wns"], "wns"),
])
def test_a_rejection_counts_under_its_gravest_rule(rules, expected):
    assert setup_repair.rejection([_failure(rule) for rule in rules]) == expected


def test_a_rejection_without_a_scenario_is_no_gain_or_an_error():
    assert setup_repair.rejection([_failure("no_gain", scenario="")]) == "no_gain"
    assert setup_repair.rejection([_failure("bad_request: eco: no pin u1/A", scenario="")]) == "error"


def test_a_draw_adds_its_own_counts():
    before = {"vt_swap": _counts(2, accepted=2)}
    after = {"vt_swap": _counts(5, accepted=3, worse=2, guarded=1),
             "pin_swap": _counts(0, left_out={"would_worsen": 4})}
    found = setup_repair._draw_counts(before, after)
    assert found["vt_swap"] == _counts(3, accepted=1, worse=2, guarded=1)
    assert found["pin_swap"] == _counts(0, left_out={"would_worsen": 4})
    assert setup_trials_text(found) == ("tried vt_swap 3 (accepted 1, worse 2, guarded 1); "
                                        "left out pin_swap 4 (would_worsen 4)")


def test_no_candidate_gives_no_text():
    assert setup_trials_text({}) == ""
    assert setup_trials_text({"vt_swap": _counts()}) == ""


def test_report_text_gives_the_counts_under_the_round():
    report = {"rounds": [{"number": 1, "kind": "wiring", "setup_trials": {"resize": _counts(4, met=3, worse=1)}}]}
    assert "    setup candidates: tried resize 4 (worse 1, met 3)" in render_text(report).splitlines()


# ------------------------------------------------------------------
# Trials that fail on the guards alone
# ------------------------------------------------------------------

def _guarded(start, trial, estimated):
    rule = AcceptanceRule(0.5)
    # r9/D sets the scenario's WNS, so that the rule gives one failure
    rule.set_start("func/SS", {"r2/D": {"max": start}, "r9/D": {"max": -30.0}})
    values = TrialValues("func/SS", endpoints={"r2/D": {"max": trial}},
                         estimated={"r2/D"} if estimated else set())
    failures = rule.check(values, Guards(5.0, 1.0, 1.0))
    stand_in = SimpleNamespace(rule=rule, trial_guarded=set())
    candidate = SimpleNamespace(id=7)
    Coordinator._note_guarded(stand_in, candidate, Outcome(failures, {"func/SS": values}, Cost()))
    return failures, 7 in stand_in.trial_guarded


def test_a_trial_that_fails_on_the_guard_band_alone_is_marked():
    # A failing endpoint that gains 2 ps is 3 ps short once the 5 ps guard band is taken off
    failures, guarded = _guarded(-10.0, -8.0, True)
    assert [failure.rule for failure in failures] == ["worse"]
    assert guarded


def test_a_trial_that_fails_without_guards_is_not_marked():
    failures, guarded = _guarded(-10.0, -11.0, False)
    assert [failure.rule for failure in failures] == ["worse"]
    assert not guarded


# ------------------------------------------------------------------
# Candidates left out before any trial
# ------------------------------------------------------------------

NAND = "NAND2x1_ASAP7_75t_R"


def _swap_world(setup, other_ff_slack):
    """u1's late A and early B, whose signal reaches r1/D; A's arc is 25 ps slower at SS, 10 ps at FF."""
    world = setup.world
    world["masters"][NAND]["functions"] = {"Y": "(!A) + (!B)"}
    del world["swap_effects"]
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    world["endpoints"]["r1/D"]["func/FF"]["max"] = other_ff_slack
    world["arcs"] = {NAND: {"A": [30.0, 20.0], "B": [5.0, 20.0]}}
    next(item for item in world["instances"] if item["name"] == "u1")["pins"]["B"] = "n_in"
    world["fanout"] = {"u1/A": ["r2/D"], "u1/B": ["r1/D"]}
    world["lever_effects"] = {"swap_pins u1": {"func/SS": {"r2/D": {"max": 25.0}},
                                               "func/FF": {"r2/D": {"max": 5.0}}}}
    world["trial_log"] = str(setup.folder / "trials.jsonl")


def _pin_swap_trials(setup):
    path = setup.folder / "trials.jsonl"
    lines = path.read_text().splitlines() if path.exists() else []
    return [line for line in lines if '"cmd": "trial"' in line and "swap_pins" in line]


def test_swap_whose_side_loss_breaks_a_met_endpoint_takes_no_trial(setup):
    # At FF the signal on B moves to A's arc, 10 ps slower, and r1/D has 0.5 ps
    _swap_world(setup, 0.5)
    setup.coordinator().run()
    report = setup.report()

    assert not [change for change in report["changes"] if change["kind"] == "pin_swap"]
    assert _pin_swap_trials(setup) == []
    counts = report["rounds"][0]["setup_trials"]["pin_swap"]
    assert counts["trialled"] == 0
    assert counts["left_out"] == {"would_worsen": 1}
    log = _log(setup)
    assert "pin_swap" in log and "left out, would_worsen: pin u1/B, scenario func/FF" in log
    assert "left out pin_swap 1 (would_worsen 1)" in log


def test_swap_whose_side_loss_the_side_path_can_take_is_tried(setup):
    _swap_world(setup, 20.0)
    setup.coordinator().run()
    report = setup.report()

    assert [change["kind"] for change in report["changes"] if change["status"] == "kept"] == ["pin_swap"]
    counts = report["rounds"][0]["setup_trials"]["pin_swap"]
    assert (counts["trialled"], counts["accepted"], counts["left_out"]) == (1, 1, {})
    assert _pin_swap_trials(setup)
