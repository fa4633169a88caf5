# ------------------------------------------------------------------
# test_round_seconds.py  Step times of each round and repeated attempts
# ------------------------------------------------------------------

import re

import pytest

ROUND_KEYS = {"repair", "routes", "deck", "recheck", "settle", "extract", "timing", "turn", "turns"}
ROUTE_STEPS = {"def": 0.4, "scratch": 1.5, "load": 0.3, "check": 0.8, "deck": 2.5}
WIDTH = 100


def _rounds(report):
    return {item["number"]: item for item in report["rounds"]}


def _text(setup):
    return (setup.folder / "out" / "report.txt").read_text()


def _released_once(setup):
    """n3 fails its first check, blocked by q2, so round 1 takes two attempts, each with its steps."""
    setup.deck = True
    setup.world["deck_fail"] = {}
    setup.world["route_steps"] = dict(ROUTE_STEPS)
    setup.world["route_fail"] = {"n3": 1}
    setup.world["route_blocking"] = {"n3": ["q2"]}


def _entries(text):
    """The Rounds part of report.txt as its entries, each with its wrapped lines joined."""
    lines = text.splitlines()
    start = lines.index("Rounds")
    entries = []
    for line in lines[start + 1:]:
        if not line.startswith("  "):
            break
        if re.match(r"  round \d+ ", line) or line.startswith("    seconds: "):
            entries.append(line.strip())
        else:
            entries[-1] += " " + line.strip()
    return entries


def _figure(text, name):
    match = re.search(rf"(?:^|, ){re.escape(name)} (-?[0-9.]+)", text)
    assert match, f"no figure {name} in {text!r}"
    return float(match.group(1))


# ------------------------------------------------------------------
# report.json
# ------------------------------------------------------------------

def test_every_round_carries_its_step_times(setup):
    _released_once(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()
    assert [item["kind"] for item in report["rounds"]] == ["wiring", "wiring", "wire_free"]
    for item in report["rounds"]:
        seconds = item["seconds"]
        assert set(seconds) == ROUND_KEYS, (item["number"], sorted(seconds))
        for key in ROUND_KEYS - {"routes", "turns"}:
            assert isinstance(seconds[key], (int, float)) and seconds[key] >= 0.0, (item["number"], key)
        assert len(seconds["routes"]) == item["route_attempts"]


def test_each_route_attempt_gives_its_number_total_and_steps(setup):
    _released_once(setup)
    assert setup.coordinator().run() == 0
    first = _rounds(setup.report())[1]
    assert first["route_attempts"] == 2
    routes = first["seconds"]["routes"]
    numbers = [route.get("attempt", route.get("number")) for route in routes]
    assert numbers == [1, 2]
    for route in routes:
        for step, value in ROUTE_STEPS.items():
            assert route[step] == pytest.approx(value, abs=0.05), (route, step)
        assert route["total"] == pytest.approx(sum(ROUTE_STEPS.values()), abs=0.05)
    # The round's deck time holds the deck checks of its attempts
    assert first["seconds"]["deck"] >= 2 * ROUTE_STEPS["deck"] - 0.1


def test_wire_free_round_has_no_route_attempts(setup):
    _released_once(setup)
    assert setup.coordinator().run() == 0
    last = setup.report()["rounds"][-1]
    assert last["kind"] == "wire_free"
    assert last["seconds"]["routes"] == []
    assert last["seconds"]["extract"] == 0.0 and last["seconds"]["deck"] == 0.0


# ------------------------------------------------------------------
# report.txt
# ------------------------------------------------------------------

def test_report_text_gives_a_seconds_line_after_each_round(setup):
    _released_once(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()
    text = _text(setup)
    assert all(len(line) <= WIDTH for line in text.splitlines())
    entries = _entries(text)
    rounds = [entry for entry in entries if entry.startswith("round ")]
    assert len(rounds) == len(report["rounds"])
    for index, entry in enumerate(entries):
        if entry.startswith("round "):
            assert index + 1 < len(entries) and entries[index + 1].startswith("seconds: "), entries


def test_report_text_seconds_line_matches_report_json(setup):
    _released_once(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()
    entries = _entries(_text(setup))
    lines = [entry for entry in entries if entry.startswith("seconds: ")]
    assert len(lines) == len(report["rounds"])
    for item, line in zip(report["rounds"], lines):
        body = line[len("seconds: "):]
        seconds = item["seconds"]
        for key in ROUND_KEYS - {"routes", "turns"}:
            assert _figure(body, key) == pytest.approx(seconds[key], abs=0.05), (item["number"], key, line)
        attempts = re.findall(r"route (\d+) ([0-9.]+) \(([^)]*)\)", body)
        assert [int(number) for number, _, _ in attempts] == [route.get("attempt") for route in seconds["routes"]]
        for (_, total, steps), route in zip(attempts, seconds["routes"]):
            assert float(total) == pytest.approx(route["total"], abs=0.05)
            shown = dict(re.findall(r"(\w+) ([0-9.]+)", steps))
            assert set(shown) == set(ROUTE_STEPS) | {"turn"}
            assert all(float(shown[step]) == pytest.approx(route[step], abs=0.05) for step in set(shown))


# ------------------------------------------------------------------
# Repeated route attempts
# ------------------------------------------------------------------

def _round_blocks(setup):
    lines = [line for line in (setup.folder / "out" / "changes.tcl").read_text().splitlines()
             if not line.startswith("#")]
    blocks, number = {}, None
    for line in lines:
        words = line.split()
        if words[0] == "eco::round":
            number = int(words[1])
        elif words[0] in ("eco::end_round", "eco::finish"):
            number = None
        elif number is not None:
            blocks.setdefault(number, []).append(line)
    return blocks


def _identical_repeats(block):
    """Route attempts of a round that follow another on the same nets with nothing between them
    but its route check: no edit, drop, release or restore."""
    repeats = []
    previous = None
    between = []
    for line in block:
        words = line.split(None, 2)
        if words[0] in ("eco::route", "eco::route_tried"):
            if previous is not None and words[2] == previous[2] \
                    and all(item.startswith("eco::check_routes ") for item in between):
                repeats.append((previous[1], words[1], words[2]))
            previous, between = words, []
        elif previous is not None:
            between.append(line)
    return repeats


def test_change_list_names_an_identical_repeat():
    # The search itself, on lines of a round with a release and one without
    block = ["eco::route_tried 1 {n3 q1}", "eco::check_routes 1 {n3 q1} {markers 1 opens 0}",
             "eco::route 2 {n3 q1}", "eco::check_routes 2 {n3 q1} {markers 0 opens 0}"]
    assert _identical_repeats(block) == [("1", "2", "{n3 q1}")]
    released = block[:2] + ["eco::release 2 {q2}"] + block[2:]
    assert _identical_repeats(released) == []


def test_no_route_attempt_repeats_the_one_before_it(setup):
    # n3 fails its first check with no blocking net. The second attempt has the inputs of the
    # first: the window comes from the round's opening wiring, and nothing changed between them.
    setup.world["route_fail"] = {"n3": 1}
    setup.world["route_blocking"] = {}
    setup.coordinator().run()
    repeats = {number: _identical_repeats(block) for number, block in _round_blocks(setup).items()}
    assert not any(repeats.values()), repeats


def test_failing_net_without_blocker_has_its_change_dropped_at_once(setup):
    # n3 fails its first check with no blocking net to release. Its delay is dropped at once and
    # n3 gets its kept wiring back, so round 1 has one route and no attempt that repeats another.
    setup.world["route_fail"] = {"n3": 1}
    setup.world["route_blocking"] = {}
    assert setup.coordinator().run() == 0
    first = _rounds(setup.report())[1]
    assert (first["route_attempts"], first["released"], first["dropped"]) == (1, 0, 1)
    assert _identical_repeats(_round_blocks(setup)[1]) == []
