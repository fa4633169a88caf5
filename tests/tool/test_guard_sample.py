# ------------------------------------------------------------------
# test_guard_sample.py  Guard band sample from kept trials, less clock-only endpoints
# ------------------------------------------------------------------

import math

import pytest

X1 = "DFFHQNx1_ASAP7_75t_R"
X2 = "DFFHQNx2_ASAP7_75t_R"
SCENARIOS = {"SS": "func/SS", "FF": "func/FF"}
QUANTILE = 0.95

# Extraction error (ps) of each guarded endpoint side, as [max, min]
GUARDED = {"SS": {"r2/D": [6.0, 3.0], "r3/D": [4.0, 8.0]},
           "FF": {"r2/D": [2.0, 5.0], "r3/D": [7.0, 1.0]}}
# Extraction error of every clock-only endpoint side
CLOCK_ONLY = {"SS": 0.2, "FF": 0.1}
# Placement pitch (um) of the added registers, 26 sites, which leaves room for a gate after each
PITCH = 1.404
# Hold delay master, and the extraction error of an endpoint that only a rejected trial held
DELAY = "HB1xp67_ASAP7_75t_R"
REJECTED_ERROR = 40.0


def _rank(errors, quantile=QUANTILE):
    ordered = sorted(errors)
    return ordered[math.ceil(quantile * len(ordered)) - 1]


def _leaf_world(setup):
    """r1 and nineteen other registers share one clock leaf, clk.

    r1 launches r2/D and r3/D, and DFFHQNx2 in its place gains 25 ps at
    SS on r2/D. The two masters differ in QN alone, so the sized register
    estimates q1. The other registers on clk take their D from in_a and
    drive nothing, so their D pins are in the swap's set A through the
    clock net alone."""
    world = setup.world
    x1 = world["masters"][X1]
    x1["pin_shapes"] = {"CLK": "dff-clk", "D": "dff-d", "QN": "x1-qn"}
    world["masters"][X2] = dict(x1, width=round(21 * 0.054, 6), sites=21, leakage=x1["leakage"] * 1.3,
                                pin_shapes={"CLK": "dff-clk", "D": "dff-d", "QN": "x2-qn"})
    world["rows"] = [{"name": "row0", "x": 0.0, "y": 0.0, "sites": 800, "orient": "R0"}]

    sinks = ["r1", "r2", "r3"]
    for index in range(4, 21):
        name = f"r{index}"
        world["instances"].append({"name": name, "master": X1, "x": round(10.8 + (index - 4) * PITCH, 3),
                                   "y": 0.0, "pins": {"D": "n_in", "CLK": "clk", "QN": f"q{index}"}})
        world["endpoints"][f"{name}/D"] = {"func/SS": {"max": 150.0, "min": 20.0},
                                           "func/FF": {"max": 120.0, "min": 10.0}}
        world["clock"]["pins"].append(f"{name}/CLK")
        world["clock"]["instances"].append(name)
        world["clock"]["clocks"][f"{name}/CLK"] = ["clk"]
        sinks.append(name)
    assert len(sinks) == 20
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    world["clock_load"] = {"r1": [f"{name}/D" for name in sinks]}

    # No Vt swap helps, so the sized register is the round's only candidate
    world["swap_effects"] = {"r1": {X2: {"func/SS": {"r2/D": {"max": 25.0}},
                                         "func/FF": {"r2/D": {"max": 10.0}}}}}
    setup.extra += ("\n[rounds]\nwiring = 2\nwire_free = false\n"
                    f"\n[acceptance]\nguard_samples = 4\nguard_quantile = {QUANTILE}\n")
    return sinks


def _extraction(world, guarded, clock_only):
    """Round 1's extraction moves every endpoint side up by its error, so that none fails."""
    shifts = {}
    for corner, scenario in SCENARIOS.items():
        for pin, (late, early) in guarded[corner].items():
            shifts.setdefault(scenario, {})[pin] = {"max": late, "min": early}
        for pin in clock_only:
            shifts.setdefault(scenario, {})[pin] = {"max": CLOCK_ONLY[corner], "min": CLOCK_ONLY[corner]}
    world["extraction"] = {"1": shifts}


def _rounds(setup):
    return {item["number"]: item for item in setup.report()["rounds"]}


def _kept(report):
    return [change["edits"] for change in report["changes"] if change["status"] == "kept"]


def test_clock_only_endpoints_leave_the_guard_sample(setup):
    # Round 1 sizes r1 alone. Its set A holds r2/D and r3/D, which get the
    # guard band behind q1, and the D pins of the eighteen other registers
    # on clk, reached through the clock net alone. The guarded sides miss
    # their prediction by 1 to 8 ps, the clock-only ones by 0.1 to 0.2 ps.
    # Four samples at each corner give round 2 the largest guarded error
    # (8 ps at SS). With the 36 clock-only samples the rank would fall to
    # the third largest of all (4 ps).
    sinks = _leaf_world(setup)
    clock_only = [f"{name}/D" for name in sinks if name not in ("r2", "r3")]
    _extraction(setup.world, GUARDED, clock_only)
    assert setup.coordinator().run() == 0
    report = setup.report()
    assert _kept(report) == [[{"op": "swap", "instance": "r1", "master": X2}]]

    rounds = _rounds(setup)
    assert [rounds[number]["kind"] for number in (1, 2)] == ["wiring", "wiring"]
    for corner in SCENARIOS:
        guarded = [error for sides in GUARDED[corner].values() for error in sides]
        mixed = guarded + [CLOCK_ONLY[corner]] * (2 * len(clock_only))
        assert _rank(mixed) < _rank(guarded)

        assert rounds[2]["guard_bands"][corner]["guard_band_ps"] == pytest.approx(_rank(guarded)), corner
        error = rounds[1]["estimate_error"][corner]
        assert error["count"] == len(guarded), corner
        assert error["quantile"] == pytest.approx(_rank(guarded)), corner
        assert {item["pin"] for item in error["worst"]} == {"r2/D", "r3/D"}, corner


def test_endpoint_guarded_in_another_trial_stays_in_the_sample(setup):
    # r6 launches r5/D through u6, and r5/D fails setup at SS until r6 is
    # sized too. The two sizings share in_a and go in separate trials.
    # In r1's trial r5/D is clock-only, in r6's it lies behind the estimated
    # q6 and gets the guard band, so its errors (9 and 10 ps at SS) stay in
    # the sample. r2/D and r3/D are clock-only in r6's trial and guarded in
    # r1's. Every other register on clk is clock-only in both.
    sinks = _leaf_world(setup)
    world = setup.world
    r5 = next(item for item in world["instances"] if item["name"] == "r5")
    r6 = next(item for item in world["instances"] if item["name"] == "r6")
    world["instances"].append({"name": "u6", "master": "NAND2x1_ASAP7_75t_R", "x": round(r6["x"] + 1.188, 3),
                               "y": 0.0, "pins": {"A": "q6", "B": "q6", "Y": "n6"}})
    r5["pins"]["D"] = "n6"
    world["endpoints"]["r5/D"] = {"func/SS": {"max": -10.0, "min": 20.0}, "func/FF": {"max": 60.0, "min": 10.0}}
    world["paths"]["r5/D"] = {"max": ["r6", "u6"], "min": ["r6", "u6"]}
    world["cones"]["r6"] = ["r5/D"]
    world["clock_load"]["r6"] = [f"{name}/D" for name in sinks]
    world["swap_effects"]["r6"] = {X2: {"func/SS": {"r5/D": {"max": 25.0}},
                                        "func/FF": {"r5/D": {"max": 10.0}}}}
    setup.extra = setup.extra.replace("[rounds]\n", "[rounds]\nbatch = 1\n", 1)

    guarded = {"SS": dict(GUARDED["SS"], **{"r5/D": [9.0, 10.0]}),
               "FF": dict(GUARDED["FF"], **{"r5/D": [3.0, 4.0]})}
    clock_only = [f"{name}/D" for name in sinks if name not in ("r2", "r3", "r5")]
    _extraction(world, guarded, clock_only)

    # Trials of round 1 that pass, by the register sized
    coordinator = setup.coordinator()
    try_candidates = coordinator.try_candidates
    passed = {}

    def recorded(candidates, keep=False):
        outcome = try_candidates(candidates, keep)
        if coordinator.round_number == 1 and outcome.passed:
            for edit in (edit for candidate in candidates for edit in candidate.edits):
                passed[edit.instance] = outcome.values["func/SS"]
        return outcome

    coordinator.try_candidates = recorded
    assert coordinator.run() == 0
    report = setup.report()
    kept = sorted(edit["instance"] for edits in _kept(report) for edit in edits)
    assert kept == ["r1", "r6"]
    assert len(_kept(report)) == 2
    assert "r5/D" in passed["r1"].clock_only and {"r2/D", "r3/D"} <= passed["r1"].estimated
    assert "r5/D" in passed["r6"].estimated and {"r2/D", "r3/D"} <= passed["r6"].clock_only

    rounds = _rounds(setup)
    for corner in SCENARIOS:
        expected = [error for sides in guarded[corner].values() for error in sides]
        assert rounds[2]["guard_bands"][corner]["guard_band_ps"] == pytest.approx(_rank(expected)), corner
        error = rounds[1]["estimate_error"][corner]
        assert error["count"] == len(expected), corner
        assert {item["pin"] for item in error["worst"]} == {"r2/D", "r3/D", "r5/D"}, corner


def test_endpoint_of_a_rejected_half_leaves_the_guard_sample(setup, monkeypatch):
    # Round 1 opens with a batch of two hold delays. The one on r3/D fixes
    # its hold at FF. The one on r1/D takes 30 ps from its setup at SS,
    # where it meets by 20 ps, so the batch fails and is split. The half on
    # r3/D is kept and the half on r1/D is rejected. r1/D is guarded in both
    # failed trials, behind the new delay's estimated nets, and lies in no
    # kept trial. Its extraction error of 40 ps would be the largest sample
    # at each corner and would set round 2's guard band.
    from tregaron_eco.repair import hold
    from tregaron_eco.repair import setup as setup_repair

    world = setup.world
    world["endpoints"]["r1/D"]["func/SS"]["max"] = 20.0
    setup.extra += ("\n[rounds]\nwiring = 2\nwire_free = false\n"
                    f"\n[acceptance]\nguard_samples = 4\nguard_quantile = {QUANTILE}\n")
    _extraction(world, GUARDED, [])
    for scenario in SCENARIOS.values():
        world["extraction"]["1"][scenario]["r1/D"] = {"max": REJECTED_ERROR, "min": REJECTED_ERROR}

    # Batch ahead of round 1's setup repair
    found = {"trials": []}
    repair = setup_repair.repair

    def with_batch(coordinator):
        if coordinator.round_number == 1 and "batch" not in found:
            kept = hold.delay_candidate(coordinator, "r3/D", [DELAY], [])
            dropped = hold.delay_candidate(coordinator, "r1/D", [DELAY], [])
            assert kept is not None and dropped is not None
            assert kept.estimated and dropped.estimated
            found["batch"] = (kept.id, dropped.id)
            found["accepted"], found["rejected"] = coordinator.accept_batch([kept, dropped], "hold")
        repair(coordinator)

    monkeypatch.setattr(setup_repair, "repair", with_batch)

    # Every trial of the run
    coordinator = setup.coordinator()
    trial = coordinator.try_candidates

    def recorded(group, keep=False):
        outcome = trial(group, keep)
        found["trials"].append((coordinator.round_number, [candidate.id for candidate in group], outcome))
        return outcome

    coordinator.try_candidates = recorded
    assert coordinator.run() == 0

    # Bisection of the batch
    kept, dropped = found["batch"]
    assert [ids for _, ids, _ in found["trials"][:3]] == [[kept, dropped], [kept], [dropped]]
    assert [candidate.id for candidate in found["accepted"]] == [kept]
    assert [candidate.id for candidate, _ in found["rejected"]] == [dropped]
    for index in (0, 2):
        outcome = found["trials"][index][2]
        assert [(failure.scenario, failure.pin, failure.check, failure.rule) for failure in outcome.failures] == [
            ("func/SS", "r1/D", "max", "met")]
        for scenario in SCENARIOS.values():
            assert "r1/D" in outcome.values[scenario].estimated, (index, scenario)
    assert found["trials"][1][2].passed
    for number, ids, outcome in found["trials"]:
        if outcome.passed:
            assert all("r1/D" not in values.endpoints for values in outcome.values.values()), (number, ids)

    # Round 2's guard band from the kept trials' set A alone
    rounds = _rounds(setup)
    assert [rounds[number]["kind"] for number in (1, 2)] == ["wiring", "wiring"]
    for corner in SCENARIOS:
        expected = [error for sides in GUARDED[corner].values() for error in sides]
        assert _rank(expected + [REJECTED_ERROR] * 2) == REJECTED_ERROR > _rank(expected)

        assert rounds[2]["guard_bands"][corner]["guard_band_ps"] == pytest.approx(_rank(expected)), corner
        error = rounds[1]["estimate_error"][corner]
        assert error["count"] == len(expected), corner
        assert {item["pin"] for item in error["worst"]} == {"r2/D", "r3/D"}, corner
