# ------------------------------------------------------------------
# test_unextracted_round.py  Round whose routes still fail, never extracted
# ------------------------------------------------------------------

import json
import re

import pytest

NAND_SL = "NAND2x1_ASAP7_75t_SL"


# ------------------------------------------------------------------
# Worlds
# ------------------------------------------------------------------

def _first_round_fails(setup):
    """One wiring round whose hold delay on n3 leaves a marker after every route attempt.

    No wiring is kept for n3, so the attempt after the delay's drop routes
    it again and it still fails, and a third attempt would repeat the
    second. The run must fall back to the start."""
    setup.world["route_fail"] = {"n3": 100}
    setup.world["kept_wiring"] = []
    setup.extra += "\n[rounds]\nwiring = 1\n"
    return {"failed": 1, "good": None, "wiring_rounds": 1}


def _second_round_fails(setup):
    """Two wiring rounds, the first good and the second with routes that still fail.

    Round 1 clears r2/D with LVT swaps and puts a hold delay on n3. Its
    extraction leaves r3/D short of hold and r2/D 5 ps short of setup, so
    round 2 puts a second delay behind the first one's output net and steps
    u1 to SLVT. That net, which round 1's kept delay still drives, fails
    every route check of round 2. The run must fall back to round 1's
    database, where the wire-free round finds r2/D failing again."""
    setup.world["extraction"] = {"1": {"func/FF": {"r3/D": {"min": -10.0}},
                                       "func/SS": {"r2/D": {"max": -5.0}}}}
    setup.world["route_fail_round"] = {"2": {"eco_r1_9_0_n": 100}}
    setup.world["delay"][NAND_SL] = {"SS": 6.0, "FF": 3.0}
    setup.extra += "\n[budget]\nleakage_pct = 30.0\n"
    return {"failed": 2, "good": 1, "wiring_rounds": 2}


WORLDS = {"start": _first_round_fails, "newest_good": _second_round_fails}


def _run(setup, world):
    setup.world["event_log"] = str(setup.folder / "events.jsonl")
    shape = WORLDS[world](setup)
    status = setup.coordinator().run()
    return status, setup.report(), shape


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def _events(setup):
    path = setup.folder / "events.jsonl"
    return [json.loads(line) for line in path.read_text().splitlines()] if path.exists() else []


def _wiring_rounds(events):
    """The layout and scenario events of each wiring round, from its first route to the next round's.

    Wiring rounds come first and in order, and each begins with route
    attempt 1, so the events need no round number."""
    starts = [index for index, event in enumerate(events) if event["cmd"] == "route" and event["attempt"] == 1]
    bounds = starts + [len(events)]
    return {number + 1: events[bounds[number]:bounds[number + 1]] for number in range(len(starts))}


def _extracted(events):
    return [path for event in events if event["cmd"] == "extract" for path in event["spef"]]


def _reads(events):
    return [event for event in events if event["cmd"] == "read_spef"]


def _last_reads(events):
    last = {}
    for event in _reads(events):
        last[event["scenario"]] = event["spef"]
    return last


def _start_spef(setup):
    return {str(setup.folder / "inputs" / "ss.spef"), str(setup.folder / "inputs" / "ff.spef")}


def _round(report, number):
    return next(item for item in report["rounds"] if item["number"] == number)


def _changes(report, number):
    return [change for change in report["changes"] if change["round"] == number]


def _change_list(setup):
    """The lines of changes.tcl before eco::finish, and those after it."""
    lines = (setup.folder / "out" / "changes.tcl").read_text().splitlines()
    finish = [index for index, line in enumerate(lines) if line.startswith("eco::finish ")]
    assert len(finish) == 1, "changes.tcl has no single eco::finish"
    return lines[:finish[0]], [line for line in lines[finish[0] + 1:] if line.strip()]


def _wiring_digests(setup):
    """The start's wiring digest from eco::begin, and each round's from eco::end_round, commented or not."""
    text = (setup.folder / "out" / "changes.tcl").read_text()
    start = re.search(r"^eco::begin .*-wiring (\w+)", text, re.M).group(1)
    rounds = {int(number): digest for number, digest in
              re.findall(r"^(?:# )?eco::end_round (\d+) .*-wiring (\w+)", text, re.M)}
    return start, rounds


# ------------------------------------------------------------------
# Round whose routes still fail
# ------------------------------------------------------------------

@pytest.mark.parametrize("world", list(WORLDS))
def test_round_whose_routes_still_fail_is_written_but_not_extracted(setup, world):
    _, report, shape = _run(setup, world)
    failed = _round(report, shape["failed"])
    assert failed["result"] == "not good"
    assert failed["route_attempts"] == 2 and failed["markers"] > 0

    rounds = _wiring_rounds(_events(setup))
    assert len(rounds) == shape["wiring_rounds"]
    events = rounds[shape["failed"]]
    assert not any(event["cmd"] == "extract" for event in events)

    # The database is written after the round's last route check
    last_check = max(index for index, event in enumerate(events) if event["cmd"] == "check_routes")
    layout = [event["cmd"] for event in events[last_check + 1:] if event["role"] == "layout"]
    assert layout[:1] == ["write"]


@pytest.mark.parametrize("world", list(WORLDS))
def test_scenario_workers_read_no_spef_of_that_round(setup, world):
    # Every SPEF that a scenario worker reads is the start's or one extracted in a good round
    _, _, shape = _run(setup, world)
    rounds = _wiring_rounds(_events(setup))
    others = {path for number, events in rounds.items() if number != shape["failed"]
              for path in _extracted(events)}
    reads = {event["spef"] for event in _reads(_events(setup))}
    assert reads <= _start_spef(setup) | others
    assert not _reads(rounds[shape["failed"]][:next(index for index, event in enumerate(rounds[shape["failed"]])
                                                    if event["cmd"] == "write")])


def test_run_falls_back_to_the_start_and_runs_the_wire_free_round_on_it(setup):
    _, report, _ = _run(setup, "start")
    assert [(item["number"], item["kind"], item["result"]) for item in report["rounds"]] == \
        [(1, "wiring", "not good"), (2, "wire_free", "good")]
    output = report["output"]
    assert (output["round"], output["fallback"], output["discarded"]) == (2, True, [1])

    # The wire-free round is timed on the start's parasitics and makes its own Vt swaps
    assert set(_last_reads(_events(setup)).values()) == _start_spef(setup)
    kept = [change for change in report["changes"] if change["status"] == "kept"]
    assert kept and all(change["round"] == 2 and change["kind"] == "vt_swap" for change in kept)

    # Vt swaps need no wiring, so the output keeps the start's
    start, _ = _wiring_digests(setup)
    assert output["digests"]["wiring"] == start
    body, tail = _change_list(setup)
    assert "eco::round 2 wire_free" in body and "eco::round 1 wiring" not in body
    assert "# eco::round 1 wiring" in tail and all(line.startswith("#") for line in tail)


def test_run_falls_back_to_the_newest_good_database_and_runs_the_wire_free_round_on_it(setup):
    _, report, _ = _run(setup, "newest_good")
    assert [(item["number"], item["kind"], item["result"]) for item in report["rounds"]] == \
        [(1, "wiring", "good"), (2, "wiring", "not good"), (3, "wire_free", "good")]
    output = report["output"]
    assert (output["round"], output["fallback"], output["discarded"]) == (3, True, [2])

    # Round 1's changes stand, and the wire-free round is timed on round 1's own SPEF
    assert _changes(report, 1) and all(change["status"] == "kept" for change in _changes(report, 1))
    rounds = _wiring_rounds(_events(setup))
    assert set(_last_reads(_events(setup)).values()) == set(_extracted(rounds[1]))

    # From round 1's database, where u1 is LVT and r2/D fails by 3 ps, the wire-free round steps u1 to SLVT
    forward = _changes(report, 3)
    assert [(change["kind"], change["status"], change["edits"][0]["instance"], change["edits"][0]["master"])
            for change in forward] == [("vt_swap", "kept", "u1", NAND_SL)]

    # The output keeps round 1's wiring, and round 2 is left out of the replayed part
    start, digests = _wiring_digests(setup)
    assert output["digests"]["wiring"] == digests[1] != start
    body, tail = _change_list(setup)
    assert "eco::round 1 wiring" in body and "eco::round 3 wire_free" in body
    assert "eco::round 2 wiring" not in body
    assert "# eco::round 2 wiring" in tail and all(line.startswith("#") for line in tail)


@pytest.mark.parametrize("world", list(WORLDS))
def test_changes_of_that_round_are_reported_discarded(setup, world):
    _, report, shape = _run(setup, world)
    changes = _changes(report, shape["failed"])
    assert {change["kind"] for change in changes} >= {"delay"}
    assert all(change["status"] == "discarded" for change in changes)
    assert shape["failed"] in report["output"]["discarded"]


@pytest.mark.parametrize("world", list(WORLDS))
def test_status_lists_the_failed_route_of_that_round(setup, world):
    _, report, shape = _run(setup, world)
    failed = report["status"]["failed"]
    assert any(step["step"] == "route" and step["round"] == shape["failed"] for step in failed)
    assert all(step["round"] == shape["failed"] for step in failed if step["step"] == "route")


@pytest.mark.parametrize("world", list(WORLDS))
def test_run_ends_with_status_1(setup, world):
    status, report, _ = _run(setup, world)
    assert status == 1
    assert report["status"]["status"] == 1


# ------------------------------------------------------------------
# Control: last route clean
# ------------------------------------------------------------------

@pytest.mark.parametrize("routes", ["clean_at_first", "clean_after_release", "clean_after_restore"])
def test_round_whose_last_route_is_clean_is_extracted(setup, routes):
    # The hold delay's net passes its first check, passes once q2 is released for the second
    # route, or passes on the wiring kept for it after its delay is dropped
    setup.world["event_log"] = str(setup.folder / "events.jsonl")
    setup.world["route_fail"] = {"clean_at_first": {}, "clean_after_release": {"n3": 1},
                                 "clean_after_restore": {"n3": 1}}[routes]
    setup.world["route_blocking"] = {"n3": ["q2"]} if routes == "clean_after_release" else {}
    setup.extra += "\n[rounds]\nwiring = 1\n"
    assert setup.coordinator().run() == 0
    report = setup.report()
    first = _round(report, 1)
    assert first["result"] == "good" and first["markers"] == 0
    if routes != "clean_after_restore":
        assert first["route_attempts"] == {"clean_at_first": 1, "clean_after_release": 2}[routes]
    else:
        assert first["dropped"] == 1

    # One extraction after the last route check, whose SPEF every scenario worker reads
    events = _wiring_rounds(_events(setup))[1]
    extracts = [index for index, event in enumerate(events) if event["cmd"] == "extract"]
    last_check = max(index for index, event in enumerate(events) if event["cmd"] == "check_routes")
    assert len(extracts) == 1 and extracts[0] > last_check
    spef = set(_extracted(events))
    assert len(spef) == 2
    read = {(event["scenario"], event["spef"]) for event in _reads(events[extracts[0]:])}
    assert {scenario for scenario, path in read if path in spef} == {"func/SS", "func/FF"}
    assert not report["status"]["failed"] and report["output"]["fallback"] is False
