# ------------------------------------------------------------------
# test_swap_estimate.py  Estimates of a swapped load's nets
# ------------------------------------------------------------------

import json

import pytest

# Min and max ends of the INVx1 input's capacitance range, fF
INPUT_RVT = (0.50, 0.60)
INPUT_LVT = (0.56, 0.69)

RESIZE = {"op": "swap", "instance": "u1", "master": "NAND2x2_ASAP7_75t_R"}
SWAP   = {"op": "swap", "instance": "u2", "master": "INVx1_ASAP7_75t_L"}


def _world(setup):
    """u1 resized for a slew limit on its output n1, then a Vt swap of u2, the one load of n1.

    The slew repair runs ahead of setup, so n1 is estimated when the swap is
    tried in the same wiring round. The swap takes r2/D from -8 to +2 ps
    at SS and from 7 to 4 ps of hold at FF, which passes on its own but
    not within the default guard band of 5 ps."""
    world = setup.world
    setup.extra = "\n[rounds]\nwiring = 1\n"
    world["masters"]["INVx1_ASAP7_75t_R"]["pin_caps"] = {"A": list(INPUT_RVT)}
    world["masters"]["INVx1_ASAP7_75t_L"]["pin_caps"] = {"A": list(INPUT_LVT)}
    world["electrical"] = {"func/SS": {"u1/Y": {"slew": [80.0, 60.0]}}}
    world["swap_effects"]["u1"]["NAND2x2_ASAP7_75t_R"] = {"func/SS": {"r2/D": {"max": 12.0, "min": -2.0}},
                                                          "func/FF": {"r2/D": {"max": 6.0, "min": -1.0}}}
    world["swap_effects"]["u2"]["INVx1_ASAP7_75t_L"]["func/FF"]["r2/D"]["min"] = -3.0
    world["endpoints"]["r2/D"]["func/FF"]["min"] = 8.0


def _recorded(setup, monkeypatch):
    """The coordinator and the list that each of its candidate trials is added to.

    Each entry holds the round, the edits, the outcome and the trial
    request that each scenario worker logged."""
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
                       "edits": [edit.to_json() for candidate in candidates for edit in candidate.edits],
                       "outcome": outcome,
                       "requests": {entry["scenario"]: entry for entry in entries if entry["cmd"] == "trial"}})
        return outcome

    monkeypatch.setattr(coordinator, "try_candidates", recording)
    return coordinator, trials


def _loads(estimate):
    """Capacitance of the pins in a pi model: its total less the wire's own."""
    return (sum(estimate["pi_min"][0::2]) - estimate["wire"], sum(estimate["pi"][0::2]) - estimate["wire"])


def _swaps(trials):
    return [trial for trial in trials if trial["edits"] == [SWAP]]


def _kept(setup):
    return [(change["round"], change["kind"], change["edits"]) for change in setup.report()["changes"]
            if change["status"] == "kept"]


# ------------------------------------------------------------------
# Wiring round
# ------------------------------------------------------------------

def test_swap_of_a_load_sends_the_net_estimate_with_the_new_pin(setup, monkeypatch):
    _world(setup)
    coordinator, trials = _recorded(setup, monkeypatch)
    assert coordinator.run() == 0
    assert _kept(setup)[0] == (1, "resize", [RESIZE])

    # The resize estimates n1 with the RVT input of u2
    resize = next(trial for trial in trials if trial["edits"] == [RESIZE])
    for request in resize["requests"].values():
        assert _loads(request["parasitics"]["n1"]) == pytest.approx(INPUT_RVT)

    # The swap sends n1 again, with the LVT input, and nothing for n2
    swap = _swaps(trials)[0]
    assert swap["round"] == 1 and not swap["wire_free"]
    assert sorted(swap["requests"]) == ["func/FF", "func/SS"]
    for request in swap["requests"].values():
        assert sorted(request["parasitics"]) == ["n1"]
        estimate = request["parasitics"]["n1"]
        assert _loads(estimate) == pytest.approx(INPUT_LVT)
        assert set(estimate["elmore"]) == set(estimate["elmore_min"]) == {"u2/A"}


def test_swap_of_a_load_is_judged_with_the_guard_band(setup, monkeypatch):
    _world(setup)
    coordinator, trials = _recorded(setup, monkeypatch)
    assert coordinator.run() == 0
    guard = coordinator.config.acceptance.guard_band_ps

    swaps = _swaps(trials)
    assert [trial["round"] for trial in swaps] == [1, 2]

    # In the wiring round r2/D keeps 4 ps of hold, less than the guard band
    outcome = swaps[0]["outcome"]
    assert outcome.values["func/FF"].endpoints["r2/D"]["min"] == pytest.approx(4.0)
    assert all(values.estimated == set(values.endpoints) == {"r2/D"} for values in outcome.values.values())
    assert [(failure.scenario, failure.pin, failure.check, failure.rule) for failure in outcome.failures] \
        == [("func/FF", "r2/D", "min", "met")]
    assert outcome.failures[0].value == pytest.approx(4.0 - guard)

    # The same 4 ps pass in the wire-free round, which keeps the swap
    outcome = swaps[1]["outcome"]
    assert outcome.values["func/FF"].endpoints["r2/D"]["min"] == pytest.approx(4.0)
    assert outcome.passed
    assert [(round_number, edits) for round_number, kind, edits in _kept(setup) if kind == "vt_swap"] \
        == [(2, [SWAP])]


# ------------------------------------------------------------------
# Wire-free round
# ------------------------------------------------------------------

def test_swap_in_the_wire_free_round_sends_no_estimate(setup, monkeypatch):
    # The wiring round before estimated n1, and u2 is still its load
    _world(setup)
    coordinator, trials = _recorded(setup, monkeypatch)
    assert coordinator.run() == 0
    resize = next(trial for trial in trials if trial["edits"] == [RESIZE])
    assert resize["round"] == 1 and "n1" in resize["requests"]["func/SS"]["parasitics"]

    swap = _swaps(trials)[-1]
    assert swap["round"] == 2 and swap["wire_free"]
    assert {scenario: request["parasitics"] for scenario, request in swap["requests"].items()} \
        == {"func/SS": {}, "func/FF": {}}
    assert all(not values.estimated for values in swap["outcome"].values.values())
