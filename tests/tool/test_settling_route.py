# ------------------------------------------------------------------
# test_settling_route.py  Settling route after the last attempt
# ------------------------------------------------------------------

import re
import stat
import sys
from pathlib import Path

from test_route_checks import (_attempt_lines, _commands, _lines, _logged, _recorded_steps,
                               _resized_driver, _round_steps, _rounds, _sent_steps)

UNIT_TESTS = Path(__file__).resolve().parents[1] / "unit"
if str(UNIT_TESTS) not in sys.path:
    sys.path.append(str(UNIT_TESTS))

from test_replay_records import PRELUDE, STUBS, tclsh  # noqa: E402

from tregaron_eco import cli  # noqa: E402


def _routes(setup):
    return [step["args"] for step in _round_steps(setup) if step["cmd"] == "route"]


def _after_last_route(setup):
    """The round's layout steps after the check of its last route."""
    steps = _commands(_round_steps(setup))
    last = max(index for index, (command, _) in enumerate(steps) if command == "route")
    return steps[last + 2:]


def _hold(report):
    return next(violation for violation in report["violations"] if violation["kind"] == "hold")


def _round_kinds(report, number):
    return sorted((change["kind"], change["status"]) for change in report["changes"]
                  if change["round"] == number and change["kind"] in ("resize", "delay"))


# ------------------------------------------------------------------
# Nets that fail the last route
# ------------------------------------------------------------------

def _n3_fails_the_last_route(setup, monkeypatch):
    """The resize of u3 (q1, n3) and the hold delay on n3, with n3 failing routes 1 and 3.

    q2 blocks n3 in route 1, is released, fails its own check in route 2 and gets its kept
    wiring back before route 3."""
    _logged(setup)
    setup.deck = True
    setup.extra = "\n[rounds]\nwiring = 1\n"
    _resized_driver(setup, monkeypatch)
    setup.world["route_fail_checks"] = {"n3": [1, 3], "q2": [1]}
    setup.world["route_blocking"] = {"n3": ["q2"]}


def test_net_that_fails_the_last_route_passes_in_the_settling_route(setup, monkeypatch):
    # Both changes on n3 are dropped and n3 gets its kept wiring back before route 4, which
    # routes q1, the other net of the resize, and passes. The round is good without a settle step.
    _n3_fails_the_last_route(setup, monkeypatch)
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["dropped"], first["markers"], first["result"]) == (4, 2, 0, "good")
    assert first.get("settled", 0) == 0
    assert report["output"]["fallback"] is False
    assert _round_kinds(report, 1) == [("delay", "dropped"), ("resize", "dropped")]
    reason = _hold(report)["reason"]
    assert reason["code"] == "route_failed" and reason["figures"]["net"] == "n3"
    assert reason["figures"]["markers"] >= 1

    lines = _lines(setup)
    assert _attempt_lines(lines, 4) == ["eco::restore 4 {n3}", "eco::route 4 {q1}",
                                        "eco::check_routes 4 {n3 q1 q2} {markers 0 opens 0}"]
    assert not _attempt_lines(lines, 5)
    routed = [line.split()[:2] for line in lines if line.startswith(("eco::route ", "eco::route_tried "))]
    assert routed == [["eco::route_tried", "1"], ["eco::route_tried", "2"], ["eco::route_tried", "3"],
                      ["eco::route", "4"]]
    drops = [index for index, line in enumerate(lines) if line.startswith("eco::drop ")]
    assert len(drops) == 2
    assert lines.index("eco::check_routes 3 {eco_r1_10_0_n n3 q1 q2} {markers 1 opens 0}") < min(drops)
    assert max(drops) < lines.index("eco::restore 4 {n3}")
    assert _recorded_steps(lines) == _sent_steps(setup)


def test_settling_route_takes_the_nets_left_with_the_restored_nets_checked(setup, monkeypatch):
    # q1 fails routes 1 and 3. Only the resize is on q1, so it alone is dropped before route 4
    # and q1 gets its kept wiring back. Route 4 routes the delay's nets, n3 and its output, and
    # its check, like that of every attempt, takes q1 and q2 with their kept wiring.
    _logged(setup)
    setup.deck = True
    _resized_driver(setup, monkeypatch)
    setup.world["route_fail_checks"] = {"q1": [1, 3], "q2": [1]}
    setup.world["route_blocking"] = {"q1": ["q2"]}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["dropped"], first["result"]) == (4, 1, "good")
    assert first.get("settled", 0) == 0
    assert _round_kinds(report, 1) == [("delay", "kept"), ("resize", "dropped")]

    routes = _routes(setup)
    assert [(args["attempt"], args["nets"], args["restored"]) for args in routes[2:]] == [
        (3, ["eco_r1_10_0_n", "n3", "q1"], ["q2"]), (4, ["eco_r1_10_0_n", "n3"], ["q1", "q2"])]
    steps = _commands(_round_steps(setup))
    assert steps[-3:] == [("restore", ["q1"]), ("route", ["eco_r1_10_0_n", "n3"]),
                          ("check_routes", ["eco_r1_10_0_n", "n3", "q1", "q2"])]
    assert _attempt_lines(_lines(setup), 4) == [
        "eco::restore 4 {q1}", "eco::route 4 {eco_r1_10_0_n n3}",
        "eco::check_routes 4 {eco_r1_10_0_n n3 q1 q2} {markers 0 opens 0}"]


# ------------------------------------------------------------------
# No settling route
# ------------------------------------------------------------------

def test_no_settling_route_where_its_drops_drop_and_give_back_nothing(setup):
    # n3 fails route 1, blocked by q2, which is released and fails route 2 blocked by n2. q2
    # has no kept wiring, so it cannot be given back, and n2 is released for route 3. There q2
    # fails again, blocked by n3. q2 holds no change and gets no wiring back, so no fourth route
    # is made. The settle step drops the delay on n3 and gives n3 its kept wiring back.
    _logged(setup)
    setup.deck = True
    setup.world["route_fail_checks"] = {"n3": [1], "q2": {"1": ["n2"], "2": ["n3"]}}
    setup.world["route_blocking"] = {"n3": ["q2"]}
    setup.world["kept_wiring"] = ["n2", "n3"]
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["settled"], first["released"], first["dropped"], first["result"]) \
        == (3, 1, 2, 1, "good")
    assert [(args["attempt"], args["nets"]) for args in _routes(setup)] == [
        (1, ["eco_r1_9_0_n", "n3"]), (2, ["eco_r1_9_0_n", "n3", "q2"]), (3, ["eco_r1_9_0_n", "n2", "n3", "q2"])]
    assert _after_last_route(setup) == [("apply", None), ("restore", ["n3"]), ("check_deck", ["n3", "q2"]),
                                        ("recheck", ["n2", "n3", "q2"]), ("check_routes", ["n2", "n3", "q2"])]

    lines = _lines(setup)
    assert _attempt_lines(lines, 4) == ["eco::restore 4 {n3}", "eco::recheck 4 {n2 n3 q2}",
                                        "eco::check_routes 4 {n2 n3 q2} {markers 0 opens 0}"]
    assert not any(line.startswith(("eco::route 4 ", "eco::route_tried 4 ")) for line in lines)
    assert _recorded_steps(lines) == _sent_steps(setup)


def test_drops_that_leave_no_net_to_route_check_the_restored_nets_alone(setup):
    # n3 fails routes 1 and 3, and q2, released for it, gets its kept wiring back before route
    # 3. The drop of the delay before the settling route leaves no net to route, so n3 gets its
    # kept wiring back and the restored nets are checked alone, with the deck.
    _logged(setup)
    setup.deck = True
    setup.world["route_fail_checks"] = {"n3": [1, 3], "q2": [1]}
    setup.world["route_blocking"] = {"n3": ["q2"]}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["released"], first["dropped"], first["result"]) == (3, 1, 1, "good")
    assert first.get("settled", 0) == 0
    assert [args["attempt"] for args in _routes(setup)] == [1, 2, 3]
    assert _after_last_route(setup) == [("apply", None), ("restore", ["n3"]), ("check_deck", ["n3", "q2"]),
                                        ("recheck", ["n3", "q2"]), ("check_routes", ["n3", "q2"])]

    lines = _lines(setup)
    assert _attempt_lines(lines, 4) == ["eco::restore 4 {n3}", "eco::recheck 4 {n3 q2}",
                                        "eco::check_routes 4 {n3 q2} {markers 0 opens 0}"]
    assert _recorded_steps(lines) == _sent_steps(setup)


# ------------------------------------------------------------------
# Settling route that fails
# ------------------------------------------------------------------

def test_settling_route_that_fails_is_settled_without_routing_and_the_round_falls_back(setup, monkeypatch):
    # As in the settling route that passes, but q1 fails route 4 and the check after it. The
    # first settle step gives q1 its kept wiring back and checks again, the second finds nothing
    # to drop or give back, and no fifth route is made. The round is not good and the run
    # falls back from it.
    _n3_fails_the_last_route(setup, monkeypatch)
    setup.world["route_fail_checks"]["q1"] = [4, 5]
    assert setup.coordinator().run() == 1
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["settled"], first["dropped"], first["result"]) == (4, 2, 2, "not good")
    assert first["markers"] > 0
    assert report["output"]["fallback"] is True and 1 in report["output"]["discarded"]
    assert [args["attempt"] for args in _routes(setup)] == [1, 2, 3, 4]
    assert _after_last_route(setup) == [("restore", ["q1"]), ("check_deck", ["q1"]),
                                        ("recheck", ["n3", "q1", "q2"]), ("check_routes", ["n3", "q1", "q2"])]

    tail = (setup.folder / "out" / "changes.tcl").read_text().partition("eco::finish")[2].splitlines()
    assert "# eco::route 4 {q1}" in tail
    assert "# eco::restore 5 {q1}" in tail
    assert "# eco::check_routes 5 {n3 q1 q2} {markers 1 opens 0}" in tail
    assert not any(re.match(r"# eco::(route|route_tried|restore|check_routes) 6 ", line) for line in tail)


# ------------------------------------------------------------------
# Replay
# ------------------------------------------------------------------

# Digests that the stand-in's stubs give, in place of the fake workers' own
DIGESTS = r"-netlist [0-9a-f]{64} -wiring [0-9a-f]{64}"
STUB_DIGESTS = f"-netlist {'a' * 64} -wiring {'b' * 64}"


def _replayed(setup, monkeypatch):
    """Replay of the run's change list by the library in tclsh, on a model with one wiring word a net.

    The fake layout worker's wiring digest covers the placement alone, so the
    recorded digests are replaced by those of the stand-in, and the wiring is
    compared instead. Returns the status, the routes and the final wiring."""
    folder = setup.folder / "openroad"
    folder.mkdir()
    (folder / "stubs.tcl").write_text(STUBS)
    (folder / "prelude.tcl").write_text(PRELUDE)
    nets = sorted({net for item in setup.world["instances"] for net in item["pins"].values()})
    (folder / "wiring.txt").write_text(" ".join(f"{net} start_{net}" for net in nets) + "\n")
    program = folder / "openroad"
    program.write_text(f"#!/bin/sh\nexec '{tclsh()}' '{folder / 'prelude.tcl'}' \"$@\"\n")
    program.chmod(program.stat().st_mode | stat.S_IXUSR)
    monkeypatch.setenv(cli.OPENROAD_VARIABLE, str(program))

    text = (setup.folder / "out" / "changes.tcl").read_text()
    changes = setup.folder / "replay_changes.tcl"
    changes.write_text(re.sub(DIGESTS, STUB_DIGESTS, text))
    start = setup.folder / "replay_start.odb"
    start.write_text("start\n")
    out = setup.folder / "replay" / "final.odb"
    out.parent.mkdir()
    status = cli.main(["replay", str(changes), str(start), str(out)])
    routes, wiring = [], {}
    for line in out.read_text().splitlines() if out.is_file() else []:
        words = line.split("\t")
        if words[0] == "wiring":
            wiring[words[1]] = words[2]
        elif words[0] == "route":
            routes.append((int(words[1]), words[2:]))
    return status, routes, wiring


def test_replay_of_a_round_with_a_settling_route_gives_its_wiring(setup, monkeypatch, capsys):
    # Replay routes round 1's settling route alone. n3 and q2 have the start's wiring, q1 the
    # wiring of that route, and the delay's net is gone with the delay.
    _n3_fails_the_last_route(setup, monkeypatch)
    assert setup.coordinator().run() == 0

    status, routes, wiring = _replayed(setup, monkeypatch)
    assert status == 0, capsys.readouterr().err
    assert routes == [(1, ["q1"])]
    assert wiring["q1"] == "routed_r1_a1"
    assert (wiring["n3"], wiring["q2"]) == ("start_n3", "start_q2")
    assert "eco_r1_10_0_n" not in wiring
    assert all(word == f"start_{net}" for net, word in wiring.items() if net != "q1")
