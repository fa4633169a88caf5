# ------------------------------------------------------------------
# test_guarded_slacks.py  Trial slacks with estimated wiring slowed
# ------------------------------------------------------------------

import pytest

from tregaron_eco.workers import client

GUARD_PS = 5.0

# A slowed load adds its delay to the path exactly, and a slower slew at
# the load can only add to it, so a path through the net may lose a
# little more than the band but never less.
SLACK_TOLERANCE_PS = 0.01

# place215 (BUFx2) drives net214, on which the worst setup path to
# acc_q[0] at SS enters _819_/A. Its estimate times every load.
# The timer takes a pi model below the pins' capacitance (16.05 fF at SS)
# as pins alone with no wire delay, so the model holds the pins and about
# 3 fF of wire, above the 17.8 fF that extraction gives the net.
NET = "net214"
DRIVER = "place215/Y"
LOADS = ["_794_/A", "_796_/A", "_798_/A", "_799_/A2", "_800_/B", "_801_/A2", "_802_/A", "_803_/A2",
         "_804_/B", "_805_/A2", "_806_/A", "_807_/A2", "_808_/B", "_809_/A2", "_810_/B", "_811_/A2",
         "_812_/A", "_813_/A2", "_814_/A", "_815_/A2", "_816_/B", "_817_/A1", "_819_/A"]
BEHIND = "acc_q\\[0\\]$_DFF_PN0_/D"
ESTIMATE = {NET: {"pi": [8.0, 0.05, 11.0], "elmore": {load: 0.3 for load in LOADS}}}

# The LVT swap of _596_ adds endpoints to set A that net214 does not reach
SWAP = {"op": "swap", "instance": "_596_", "master": "INVx1_ASAP7_75t_L"}


def max_slacks(entries):
    return {pin: sides["max"][0] for pin, sides in entries.items() if sides["max"] is not None}


@pytest.fixture(scope="module")
def cone(scenario):
    """The endpoints behind net214, as an estimate of it alone gives them as set A."""
    extracted = scenario.call("electrical", {"pins": [DRIVER]})["pins"][DRIVER]["capacitance"][0]
    c2, _, c1 = ESTIMATE[NET]["pi"]
    assert c2 + c1 >= extracted, f"the pi model of {NET} is below its extracted load of {extracted:.2f} fF"
    reply = scenario.call("trial", {"edits": [], "parasitics": ESTIMATE})
    scenario.call("undo")
    assert reply["nets"] == [NET]
    return set(reply["set_a"])


@pytest.fixture
def trial(scenario, cone):
    """The swap with net214 estimated, open, with its reply and what set A holds behind no estimated net."""
    start = scenario.call("slacks", {"pins": "all"})["slacks"]
    digest = scenario.call("digest")["netlist"]
    reply = scenario.call("trial", {"edits": [SWAP], "parasitics": ESTIMATE})
    set_a = max_slacks(reply["set_a"])
    free = sorted(set(set_a) - cone)
    assert BEHIND in set_a and free, "the trial's set A needs endpoints on both sides of net214"
    yield {"set_a": set_a, "free": free}
    undone = scenario.call("undo")["digest"]
    assert undone == digest
    assert scenario.call("slacks", {"pins": "all"})["slacks"] == start


def test_endpoint_behind_no_estimated_net_keeps_its_slack_exactly(scenario, trial):
    reply = scenario.call("guarded_slacks", {"pins": trial["free"], "guard_ps": GUARD_PS})
    assert reply["nets"] == 1
    assert {pin: reply["slacks"][pin] for pin in trial["free"]} == {pin: trial["set_a"][pin] for pin in trial["free"]}


def test_guarded_slacks_set_the_estimates_back(scenario, trial):
    # The slacks command reads at the timer's own precision, which the trial reply does not keep,
    # so the trial is read by it before and after
    pins = sorted(trial["set_a"])
    before = scenario.call("slacks", {"pins": pins})["slacks"]
    scenario.call("guarded_slacks", {"pins": pins, "guard_ps": GUARD_PS})
    after = scenario.call("slacks", {"pins": pins})["slacks"]
    moved = [(pin, before[pin], after[pin]) for pin in pins if after[pin] != before[pin]]
    assert not moved, f"{len(moved)} of {len(pins)} set A slacks moved, first {moved[:3]}"


def test_endpoint_behind_the_estimated_net_loses_the_guard_band(scenario, trial):
    path = scenario.call("paths", {"endpoint": BEHIND, "side": "max", "count": 1})["paths"][0]
    assert NET in {stage["net"] for stage in path["stages"]}, "the worst path to acc_q[0] no longer crosses net214"
    reply = scenario.call("guarded_slacks", {"pins": [BEHIND], "guard_ps": GUARD_PS})
    assert reply["slacks"][BEHIND] <= trial["set_a"][BEHIND] - GUARD_PS + SLACK_TOLERANCE_PS


def test_guarded_slacks_outside_a_trial_is_refused(scenario):
    with pytest.raises(client.WorkerError) as caught:
        scenario.call("guarded_slacks", {"pins": [BEHIND], "guard_ps": GUARD_PS})
    assert caught.value.code == "state"


def test_negative_guard_is_refused(scenario, trial):
    with pytest.raises(client.WorkerError) as caught:
        scenario.call("guarded_slacks", {"pins": [BEHIND], "guard_ps": -1.0})
    assert caught.value.code == "bad_request"
