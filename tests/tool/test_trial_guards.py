# ------------------------------------------------------------------
# test_trial_guards.py  Guard band on set A endpoints of a trial
# ------------------------------------------------------------------

import json

import pytest

SWAP = "NAND2x1_ASAP7_75t_L"
DELAY = "HB1xp67_ASAP7_75t_R"
CROSSED = (1, 0, "M2")


def _batch_world(setup):
    """r2/D meets setup at SS by 0.8 ps, and nothing needs repair.

    The swap of u1 leaves r2/D where it is. n2, the net into r2/D, has wiring in
    the GCell that a hold delay on r3/D routes through."""
    world = setup.world
    world["endpoints"]["r2/D"]["func/SS"]["max"] = 0.8
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    world["swap_effects"]["u1"] = {SWAP: {"func/SS": {"r2/D": {"max": 0.0, "min": 0.0}},
                                          "func/FF": {"r2/D": {"max": 0.0, "min": 0.0}}}}
    world["gcell_nets"] = [[*CROSSED, "n2"]]
    setup.extra += "\n[rounds]\nwiring = 1\nwire_free = false\n"

    # The stand-in congestion map has M2 and M3 alone, so candidates get GCells only with those
    setup.extra += '\n[layout]\nroute_layers = ["M2", "M3"]\n'


def _with_batch(setup, monkeypatch, found):
    """Round 1 tries the swap of u1 and a hold delay on r3/D as one batch before its repair."""
    from tregaron_eco.model import Candidate, Edit
    from tregaron_eco.repair import hold
    from tregaron_eco.repair import setup as setup_repair

    repair = setup_repair.repair

    def with_batch(coordinator):
        if coordinator.round_number == 1:
            swap = Candidate(id=coordinator.ids.next(), kind="vt_swap", edits=[Edit.swap("u1", SWAP)],
                             nets=["q1", "n1"])
            delay = hold.delay_candidate(coordinator, "r3/D", [DELAY], [])
            assert delay is not None and delay.estimated and CROSSED in delay.gcells

            trial = coordinator.try_candidates

            def recorded(group, keep=False):
                outcome = trial(group, keep)
                found["trials"].append(([candidate.kind for candidate in group], outcome))
                return outcome

            coordinator.try_candidates = recorded
            found["accepted"], found["rejected"] = coordinator.accept_batch([swap, delay], "setup")
            del coordinator.try_candidates
        repair(coordinator)

    monkeypatch.setattr(setup_repair, "repair", with_batch)


def test_swap_endpoint_gets_the_coupling_guard_beside_an_estimated_net(setup, monkeypatch):
    # r2/D lies in the swap's cone and behind no estimated net. The delay in the same trial
    # estimates its nets, so r2/D first falls by round 1's guard band of 5 ps to -4.2 ps and the
    # batch fails. Timed again path by path, r2/D keeps its 0.8 ps, but it met at the start and
    # lies in the cone of n2, which defines set B, so it keeps 0.8 - 1.0 ps and the batch still
    # fails. Alone, the swap passes, and the delay then fails on r2/D as a neighbour of its
    # wiring, with the same coupling guard.
    _batch_world(setup)
    log = setup.folder / "trials.jsonl"
    setup.world["trial_log"] = str(log)
    found = {"trials": []}
    _with_batch(setup, monkeypatch, found)
    assert setup.coordinator().run() == 0

    # Both members together
    kinds, together = found["trials"][0]
    assert kinds == ["vt_swap", "delay"]
    values = together.values["func/SS"]
    assert {"r2/D", "r3/D"} <= set(values.endpoints)
    assert "r2/D" not in values.neighbours
    assert values.endpoints["r2/D"]["max"] == pytest.approx(0.8)
    assert [(failure.scenario, failure.pin, failure.check, failure.rule) for failure in together.failures] == [
        ("func/SS", "r2/D", "max", "met")]
    assert together.failures[0].value == pytest.approx(0.8 - 1.0)
    assert {"r2/D", "r3/D"} <= values.estimated
    assert "r2/D" in values.near

    # Only the batch was timed again, at SS, for r2/D alone
    entries = [json.loads(line) for line in log.read_text().splitlines()]
    asked = [(entry["scenario"], entry["pins"], entry["guard_ps"]) for entry in entries
             if entry["cmd"] == "guarded_slacks"]
    assert asked == [("func/SS", ["r2/D"], pytest.approx(5.0))]
    assert setup.report()["rounds"][0]["path_guard"] == {"trials": 1, "passed": 0}

    # Split in halves
    assert [kinds for kinds, _ in found["trials"]] == [["vt_swap", "delay"], ["vt_swap"], ["delay"]]

    # The swap alone, with no estimate and no guard
    alone = found["trials"][1][1]
    assert alone.failures == [] and alone.values["func/SS"].estimated == set()

    # The delay after the swap is committed, with r2/D as its neighbour
    delay = found["trials"][2][1]
    assert "r2/D" in delay.values["func/SS"].neighbours
    assert [(failure.pin, failure.check, failure.rule) for failure in delay.failures] == [("r2/D", "max", "met")]
    assert delay.failures[0].value == pytest.approx(0.8 - 1.0)

    assert [candidate.kind for candidate in found["accepted"]] == ["vt_swap"]
    assert [candidate.kind for candidate, _ in found["rejected"]] == ["delay"]
