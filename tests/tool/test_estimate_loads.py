# ------------------------------------------------------------------
# test_estimate_loads.py  Pin capacitance in a trial's estimates
# ------------------------------------------------------------------

import json

import pytest

# Min and max ends of the pins' capacitance ranges, fF
DELAY_INPUT = (0.39, 0.68)
REGISTER_INPUT = (0.44, 0.52)


def _trials(setup):
    path = setup.folder / "trials.jsonl"
    return [json.loads(line) for line in path.read_text().splitlines()]


def _loads(estimate):
    """Capacitance of the pins in each pi model: its total less the wire's own in that analysis."""
    return (sum(estimate["pi_min"][0::2]) - estimate["wire_min"], sum(estimate["pi"][0::2]) - estimate["wire"])


def test_hold_buffer_estimates_hold_their_loads_pins(setup):
    world = setup.world
    world["trial_log"] = str(setup.folder / "trials.jsonl")
    for name in ("HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R"):
        world["masters"][name]["pin_caps"] = {"A": list(DELAY_INPUT)}
    world["masters"]["DFFHQNx1_ASAP7_75t_R"]["pin_caps"] = {"D": list(REGISTER_INPUT)}
    assert setup.coordinator().run() == 0

    trial = next(item for item in _trials(setup)
                 if item["cmd"] == "trial" and item["scenario"] == "func/FF"
                 and any(edit["op"] == "insert" for edit in item["edits"]))
    insert = next(edit for edit in trial["edits"] if edit["op"] == "insert")
    assert insert["loads"] == ["r3/D"]
    estimates = trial["parasitics"]

    # The new cell drives the register's D pin, and the source net now
    # loads the new cell's input instead of it.
    assert _loads(estimates[insert["net"]]) == pytest.approx(REGISTER_INPUT)
    assert _loads(estimates[insert["from_net"]]) == pytest.approx(DELAY_INPUT)
    for estimate in estimates.values():
        assert estimate["wire"] >= 0.0
        assert set(estimate["elmore_min"]) == set(estimate["elmore"])
