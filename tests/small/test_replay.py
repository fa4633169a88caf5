# ------------------------------------------------------------------
# test_replay.py  Replay of a round with changes dropped after routing
# ------------------------------------------------------------------

import re
import subprocess
import sys

import pytest

from test_cases import CASE_OBJECTS, ROOT
from test_levers import Variant, case_named, tcl_words

REPLAY_TIMEOUT_S = 1800


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def dropped():
    case = case_named("held_wiring")
    settings = case.expected["drop"]
    key = ("held_wiring", settings["config"])
    if key not in CASE_OBJECTS:
        CASE_OBJECTS[key] = Variant("held_wiring", settings["config"], "drop")
    return CASE_OBJECTS[key], settings


def replay(variant, changes, label):
    out = variant.work / "replay" / f"{label}.odb"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    finished = subprocess.run([sys.executable, "-m", "tregaron_eco.cli", "replay", str(changes),
                               str(variant.build() / "6_final.odb"), str(out)],
                              cwd=ROOT, capture_output=True, text=True, timeout=REPLAY_TIMEOUT_S)
    return finished, out


def round_blocks(lines):
    """Lines of the change list by round number, up to eco::finish."""
    rounds, number = {}, None
    for line in lines:
        if line.startswith("eco::finish"):
            break
        words = line.split()
        if words and words[0] == "eco::round":
            number = int(words[1])
        if number is not None:
            rounds.setdefault(number, []).append(line)
    return rounds


def survivors_alone(lines):
    """The change list as if the dropped changes had never been made.

    The dropped changes' edits, their drops and every route attempt of
    their round before the last are left out, their cells leave the
    legalization and their new nets the last route, so the round routes
    its surviving changes once."""
    drops = {}
    for line in lines:
        match = re.match(r"eco::drop (\d+) (\d+) route$", line)
        if match:
            drops[match.group(1)] = match.group(2)
    targets = set(drops.values())
    cells = {tcl_words(line)[4] for line in lines if line.startswith("eco::insert ") and line.split()[1] in targets}
    nets = {tcl_words(line)[5] for line in lines if line.startswith("eco::insert ") and line.split()[1] in targets}
    number, last, kept = None, {}, []
    for line in lines:
        words = line.split()
        if words and words[0] == "eco::round":
            number = words[1]
        if words and words[0] == "eco::route":
            last[number] = words[1]
    dropped_rounds = {number for number, block in round_blocks(lines).items()
                      if any(line.startswith("eco::drop ") for line in block)}
    number = None
    for line in lines:
        words = line.split()
        if words and words[0] == "eco::round":
            number = words[1]
        if words and words[0] == "eco::insert" and words[1] in targets:
            continue
        if words and words[0] == "eco::drop":
            continue
        if words and words[0] == "eco::remove" and words[1] in drops:
            continue
        if words and words[0] in ("eco::route", "eco::route_tried", "eco::check_routes", "eco::release") \
                and int(number) in dropped_rounds and words[1] != last[number]:
            continue
        # A change dropped after the last attempt leaves its new net in that route
        if words and words[0] in ("eco::route", "eco::check_routes", "eco::recheck", "eco::restore"):
            for net in nets:
                line = re.sub(rf"(?<=[{{ ]){re.escape(net)}(?=[}} ])", "", line)
            line = re.sub(r" +", " ", re.sub(r"\{ +", "{", re.sub(r" +\}", "}", line)))
        if words and words[0] == "eco::legalize":
            instances, displacement = tcl_words(line)[1:3]
            names = [name for name in instances.split() if name not in cells]
            line = f"eco::legalize {{{' '.join(names)}}} {displacement}"
        kept.append(line)
    return kept


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

def test_changes_are_dropped_after_routing_in_a_good_round(dropped):
    variant, settings = dropped
    run = variant.run()
    assert run["status"] == settings["exit_status"], f"exit status {run['status']}:\n{run['stderr'][-3000:]}"
    report = variant.report()
    assert report["output"]["fallback"] is False, report["output"]
    rounds = [item for item in report["rounds"] if item["dropped"]]
    assert rounds, "no change was dropped after routing: the case no longer makes a route fail"
    assert all(item["result"] == "good" for item in rounds), rounds
    assert all(item["route_attempts"] >= 2 for item in rounds), rounds
    drops = [change for change in report["changes"] if change["kind"] == "revert" and change["cause"] == "route"]
    assert len(drops) == sum(item["dropped"] for item in rounds)

    blocks = round_blocks((variant.output / "changes.tcl").read_text().splitlines())
    for item in rounds:
        block = blocks[item["number"]]
        assert sum(line.startswith("eco::drop ") for line in block) == item["dropped"]
        assert sum(line.startswith(("eco::route ", "eco::route_tried ")) for line in block) == item["route_attempts"]
        assert sum(line.startswith("eco::route ") for line in block) == 1


def test_change_list_with_drops_replays_to_the_result(dropped):
    variant, _ = dropped
    variant.run()
    finished, out = replay(variant, variant.output / "changes.tcl", "full")
    assert finished.returncode == 0, f"replay failed:\n{finished.stderr[-3000:]}"
    assert out.is_file()


def test_replay_routes_each_round_once_to_the_recorded_digests(dropped):
    # Each round with drops took several attempts in the run. Replay routes its last attempt
    # alone, with no route check, and every round's digests must still be those recorded.
    variant, _ = dropped
    variant.run()
    report = variant.report()
    finished, out = replay(variant, variant.output / "changes.tcl", "once")
    assert finished.returncode == 0, f"replay failed:\n{finished.stderr[-3000:]}"
    routed = [int(match.group(1)) for match in re.finditer(r"replay round (\d+) route \d+: [0-9.]+ s",
                                                            finished.stdout)]
    wired = [item["number"] for item in report["rounds"] if item["route_attempts"]]
    assert any(item["route_attempts"] >= 2 for item in report["rounds"]), report["rounds"]
    assert routed == wired, finished.stdout
    assert "replay routes of every round: " in finished.stdout
    for item in report["rounds"]:
        times = item["seconds"]
        assert len(times["routes"]) == item["route_attempts"]
        assert all({"def", "scratch", "load", "check"} <= set(route) for route in times["routes"])
        assert {"repair", "deck", "recheck", "settle", "extract", "timing"} <= set(times)


def test_surviving_changes_alone_do_not_replay(dropped):
    # A list of the surviving changes alone routes without the dropped cells and the failed
    # attempts, so replay must stop on the digests of a round with drops. A round whose
    # changes were dropped after its last route may still match, where those cells lay apart
    # from every net that the route kept.
    variant, _ = dropped
    variant.run()
    lines = (variant.output / "changes.tcl").read_text().splitlines()
    dropped_rounds = {number for number, block in round_blocks(lines).items()
                      if any(line.startswith("eco::drop ") for line in block)}
    changes = variant.work / "replay" / "survivors.tcl"
    changes.parent.mkdir(parents=True, exist_ok=True)
    shortened = survivors_alone(lines)
    assert not any(line.startswith("eco::drop ") for line in shortened)
    changes.write_text("\n".join(shortened) + "\n")
    finished, _ = replay(variant, changes, "survivors")
    assert finished.returncode == 1, f"replay of the survivors alone gave status {finished.returncode}"
    stopped = re.search(r"round (\d+): (netlist|wiring) digest", finished.stderr)
    assert stopped and int(stopped.group(1)) in dropped_rounds, finished.stderr[-3000:]
