# ------------------------------------------------------------------
# test_route_checks.py  Route checks, releases, drops and their record
# ------------------------------------------------------------------

import json
import re

import pytest


def _layout_steps(setup):
    path = setup.folder / "layout.jsonl"
    return [json.loads(line) for line in path.read_text().splitlines()] if path.exists() else []


def _logged(setup):
    setup.world["layout_log"] = str(setup.folder / "layout.jsonl")


def _rounds(report):
    return {item["number"]: item for item in report["rounds"]}


def _lines(setup):
    return [line for line in (setup.folder / "out" / "changes.tcl").read_text().splitlines()
            if not line.startswith("#")]


def _words(line):
    """A change-list line as its words, with a braced list kept as one sorted list."""
    words = []
    for item in re.findall(r"\{[^}]*\}|\S+", line):
        words.append(sorted(item[1:-1].split()) if item.startswith("{") else item)
    return words


# ------------------------------------------------------------------
# Retry with blocking neighbours released
# ------------------------------------------------------------------

def test_blocking_neighbours_are_released_but_never_a_clock_net(setup):
    # n3 fails its first route check, blocked by q2 and by the clock net. The second route takes
    # q2 along, released, and leaves clk as it is.
    _logged(setup)
    setup.world["route_fail"] = {"n3": 1}
    setup.world["route_blocking"] = {"n3": ["q2", "clk"]}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert first["route_attempts"] == 2 and first["released"] == 1 and first["dropped"] == 0
    assert first["result"] == "good"
    assert any(change["kind"] == "delay" and change["status"] == "kept" and change["round"] == 1
               for change in report["changes"])

    steps = _layout_steps(setup)
    releases = [step["args"]["nets"] for step in steps if step["cmd"] == "release"]
    assert releases == [["q2"]]
    routes = [step["args"]["nets"] for step in steps if step["cmd"] == "route"]
    assert "q2" not in routes[0] and "q2" in routes[1]
    assert not any("clk" in nets for nets in routes + releases)

    lines = _lines(setup)
    assert "eco::release 2 {q2}" in lines
    assert lines.index("eco::release 2 {q2}") < next(index for index, line in enumerate(lines)
                                                      if line.startswith("eco::route 2 "))


@pytest.mark.parametrize("supply, sig_type, special", [("VSS", "GROUND", False), ("VDD", "POWER", False),
                                                       ("shield", "SIGNAL", True)])
def test_blocking_supply_net_is_never_released(setup, supply, sig_type, special):
    # n3 fails its first route check, blocked by a supply net and by q2. The second route takes
    # q2 along, released, and never names the supply net, which the layout worker would refuse.
    _logged(setup)
    setup.world["supply_nets"] = [{"name": supply, "type": sig_type, "special": special}]
    setup.world["route_fail"] = {"n3": 1}
    setup.world["route_blocking"] = {"n3": [supply, "q2"]}
    assert setup.coordinator().run() == 0
    first = _rounds(setup.report())[1]
    assert (first["route_attempts"], first["released"], first["dropped"], first["result"]) == (2, 1, 0, "good")

    steps = _layout_steps(setup)
    releases = [step["args"]["nets"] for step in steps if step["cmd"] == "release"]
    routes = [step["args"]["nets"] for step in steps if step["cmd"] == "route"]
    assert releases == [["q2"]] and "q2" in routes[1]
    assert not any(supply in nets for nets in routes + releases)

    lines = _lines(setup)
    assert "eco::release 2 {q2}" in lines
    named = [_words(line)[2] for line in lines if line.startswith(("eco::release ", "eco::route ", "eco::route_tried "))]
    assert len(named) == 3 and not any(supply in nets for nets in named)


def test_deck_marker_fails_its_net_like_a_router_marker(setup):
    # n3's new wiring adds a deck marker beside q2 in the first attempt. The net is routed again
    # with q2 released, and the change list gives the deck's marker apart from the router's,
    # which replay compares.
    _logged(setup)
    setup.world["deck_fail"] = {"n3": 1}
    setup.world["deck_blocking"] = {"n3": ["q2"]}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert first["route_attempts"] == 2 and first["released"] == 1 and first["result"] == "good"
    assert [check["attempt"] for check in first["deck_checks"]] == [1, 2]
    assert all(check["seconds"] == 2.5 for check in first["deck_checks"])
    assert [step["args"]["nets"] for step in _layout_steps(setup) if step["cmd"] == "release"] == [["q2"]]

    checks = [line for line in _lines(setup) if line.startswith("eco::check_routes")]
    assert [line[line.rindex("{"):] for line in checks] == ["{markers 0 opens 0 deck 1}", "{markers 0 opens 0}"]
    text = (setup.folder / "out" / "report.txt").read_text()
    assert "deck checks 2.5 s (0 markers), 2.5 s (0 markers)" in " ".join(text.split())


# ------------------------------------------------------------------
# Fill after routing
# ------------------------------------------------------------------

def test_fill_after_routing_uses_plain_fillers_only(setup):
    # A decap is a free cell of class CORE SPACER like a filler, but must never be placed after routing
    _logged(setup)
    masters = setup.world["masters"]
    masters["DECAPx2_ASAP7_75t_R"] = dict(masters["FILLER_ASAP7_75t_R"], sites=2, width=0.108, shapes="decap")
    masters["FILLERxp5_ASAP7_75t_R"] = dict(masters["FILLER_ASAP7_75t_R"], shapes="fill_half")
    assert setup.coordinator().run() == 0

    fills = [step["args"]["masters"] for step in _layout_steps(setup) if step["cmd"] == "fill"]
    assert fills and all(sorted(masters) == ["FILLER_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R"] for masters in fills)
    assert all("DECAP" not in line for line in _lines(setup) if line.startswith("eco::fill"))


# ------------------------------------------------------------------
# Routes that still fail
# ------------------------------------------------------------------

def _failing_routes(setup):
    """n3, the net of the hold delay, fails every route check of every round, and no wiring is kept for it."""
    setup.world["route_fail"] = {"n3": 100}
    setup.world["kept_wiring"] = []


def test_route_that_still_fails_is_the_tools_own_failure_not_bad_input(setup):
    # Both attempts of round 1 fail, the second after the delay's drop, and a third would repeat
    # the second, so the round is not good. That is a failure of the tool's
    # own step, reported with the outputs written, and never status 2.
    _failing_routes(setup)
    coordinator = setup.coordinator()
    before = setup.hashes()
    status = coordinator.run()
    report = setup.report()
    assert status != 2 and report["status"]["status"] == status
    assert setup.hashes() == before
    for name in ("final.odb", "final.v", "changes.tcl", "report.json", "report.txt"):
        assert (setup.folder / "out" / name).is_file()

    first = _rounds(report)[1]
    assert first["result"] == "not good"
    assert first["route_attempts"] == 2 and first["markers"] > 0
    assert report["output"]["fallback"] is True and 1 in report["output"]["discarded"]
    lines = [line for line in (setup.folder / "out" / "changes.tcl").read_text().splitlines()]
    assert "# eco::check_routes 2 {n3} {markers 1 opens 0}" in lines


def test_route_that_still_fails_ends_with_status_1(setup):
    _failing_routes(setup)
    assert setup.coordinator().run() == 1


def test_attempt_that_would_repeat_the_last_is_not_made(setup):
    # Five attempts are allowed. The delay on n3 is dropped after the first, the second routes n3
    # without it and fails too, and nothing is left to drop or give back, so the next attempt
    # would repeat the second. The round settles after two routes.
    _logged(setup)
    _failing_routes(setup)
    setup.extra += "\n[rounds]\nroute_attempts = 5\n"
    assert setup.coordinator().run() == 1
    first = _rounds(setup.report())[1]
    assert (first["route_attempts"], first["dropped"], first["result"]) == (2, 1, "not good")
    routes = [(step["args"]["attempt"], step["args"]["nets"])
              for step in _layout_steps(setup) if step["cmd"] == "route"]
    assert routes == [(1, ["eco_r1_9_0_n", "n3"]), (2, ["n3"])]


def test_violation_of_a_dropped_change_is_left_as_route_failed(setup):
    # One wiring round: the hold delay on n3 is dropped after its first failed check, and no
    # later wiring round can place it again.
    setup.extra = "\n[rounds]\nwiring = 1\n"
    setup.world["route_fail"] = {"n3": 1}
    setup.coordinator().run()
    report = setup.report()

    assert _rounds(report)[1]["dropped"] == 1
    hold = next(violation for violation in report["violations"] if violation["kind"] == "hold")
    assert hold["status"] == "left"
    assert hold["reason"]["code"] == "route_failed"
    figures = hold["reason"]["figures"]
    assert figures["net"] == "n3" and figures["markers"] >= 1 and figures["attempts"] >= 1


# ------------------------------------------------------------------
# Change list of a round with a release and a drop
# ------------------------------------------------------------------

LAYOUT_PROCEDURES = {"eco::remove_fill": "remove_fill", "eco::legalize": "legalize", "eco::route": "route",
                     "eco::route_tried": "route",
                     "eco::check_routes": "check_routes", "eco::release": "release", "eco::fill": "fill",
                     "eco::restore": "restore", "eco::recheck": "recheck"}
# Word of each edit procedure that names its instance
EDIT_INSTANCE = {"eco::vt_swap": 2, "eco::resize": 2, "eco::insert": 4, "eco::remove": 2, "eco::move": 2,
                 "eco::swap_pins": 2, "eco::clone": 3}


def _recorded_steps(lines):
    """The layout steps that the change list's wiring rounds replay, in order, with their objects.

    The edits between two layout steps are one apply, as the run sends them."""
    steps = []
    wiring = False
    pending = []
    for line in lines:
        words = _words(line)
        if words[0] == "eco::round":
            wiring = words[2] == "wiring"
            continue
        if not wiring:
            continue
        if words[0] in EDIT_INSTANCE:
            pending.append(words[EDIT_INSTANCE[words[0]]])
            continue
        if words[0] in LAYOUT_PROCEDURES:
            if pending:
                steps.append(("apply", pending))
                pending = []
            command = LAYOUT_PROCEDURES[words[0]]
            argument = {"route": 2, "check_routes": 2, "release": 2, "restore": 2, "recheck": 2, "legalize": 1,
                        "fill": 1}.get(command)
            steps.append((command, words[argument] if argument else None))
    return steps


def _sent_steps(setup):
    steps = []
    for step in _layout_steps(setup):
        command, args = step["cmd"], step["args"]
        if command == "check_deck":
            # Replay has no deck check, so the change list does not hold one
            continue
        if command == "apply":
            instances = [edit["instance"] for edit in args["edits"]]
            # Replay applies the edits between two layout steps at once
            if steps and steps[-1][0] == "apply":
                steps[-1] = ("apply", steps[-1][1] + instances)
            else:
                steps.append(("apply", instances))
        elif command in ("route", "check_routes", "release", "restore", "recheck"):
            steps.append((command, sorted(args["nets"])))
        elif command == "legalize":
            steps.append((command, sorted(args["instances"])))
        elif command == "fill":
            steps.append((command, sorted(args["masters"])))
        else:
            steps.append((command, None))
    return steps


def test_change_list_holds_every_layout_step_of_a_round_with_a_drop(setup):
    # Round 1's hold delay fails its first two checks: q2 is released for the second route, the
    # delay is dropped after it, and the third route runs without the delay's net. The change list
    # must give the layout worker's steps in the order it took them, with the same objects, so
    # that replay meets the same obstacles.
    _logged(setup)
    setup.world["route_fail"] = {"n3": 2}
    setup.world["route_blocking"] = {"n3": ["q2"]}
    setup.world["kept_wiring"] = []
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["released"], first["dropped"]) == (3, 1, 1)
    dropped = [change for change in report["changes"] if change["status"] == "dropped"]
    assert [change["kind"] for change in dropped] == ["delay"]
    drop = next(change for change in report["changes"] if change["kind"] == "revert" and change["cause"] == "route")
    delay = dropped[0]["edits"][0]

    sent = _sent_steps(setup)
    assert _recorded_steps(_lines(setup)) == sent
    assert ("apply", [delay["instance"]]) in sent
    assert sent.index(("release", ["q2"])) < sent.index(("apply", [delay["instance"]])) \
        < sent.index(("route", ["n3", "q2"]))

    lines = _lines(setup)
    assert lines.index(f"eco::drop {drop['id']} {dropped[0]['id']} route") + 1 \
        == lines.index(f"eco::remove {drop['id']} {delay['instance']}")


# ------------------------------------------------------------------
# Kept wiring given back before the last attempt
# ------------------------------------------------------------------

def _attempt_lines(lines, attempt, round_number=1):
    """The layout lines of one attempt of a round, from its release or restore to its check."""
    body = lines[lines.index(f"eco::round {round_number} wiring"):]
    body = body[:next(index for index, line in enumerate(body) if line.startswith("eco::end_round "))]
    return [line for line in body
            if re.match(rf"eco::(release|restore|recheck|route|route_tried|check_routes) {attempt} ", line)]


def test_net_whose_change_was_dropped_gets_its_kept_wiring_back(setup):
    # n3 fails the check of the first route with no net to release. Its hold delay is dropped at
    # once, so no kept change touches n3 any more: the layout worker gives it back the wiring
    # that it had before this run routed it, it is not routed again, and it is checked.
    _logged(setup)
    setup.world["route_fail"] = {"n3": 1}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert first["result"] == "good" and first["dropped"] == 1
    assert [change["kind"] for change in report["changes"] if change["status"] == "dropped"] == ["delay"]

    steps = _sent_steps(setup)
    first_round = steps[:next(index for index, (command, _) in enumerate(steps) if command == "fill")]
    assert first_round.count(("restore", ["n3"])) == 1
    after = first_round[first_round.index(("restore", ["n3"])) + 1:]
    assert not any(command == "route" and "n3" in nets for command, nets in after)
    assert [nets for command, nets in after if command == "check_routes"] == [["n3"]]
    assert sum(1 for command, _ in first_round if command == "route") == 1

    lines = _lines(setup)
    assert _attempt_lines(lines, 2) == ["eco::restore 2 {n3}", "eco::recheck 2 {n3}",
                                        "eco::check_routes 2 {n3} {markers 0 opens 0}"]
    drop = next(change for change in report["changes"] if change["kind"] == "revert" and change["cause"] == "route")
    assert lines.index(f"eco::remove {drop['id']} {drop['edits'][0]['instance']}") < lines.index("eco::restore 2 {n3}")
    assert _recorded_steps(lines) == steps


def test_restored_net_is_checked_with_the_nets_of_the_last_attempt(setup):
    # q2 blocks n3 and is released for the second route. n3 still fails, its delay is dropped, and
    # it gets its kept wiring back. The last attempt routes q2 alone and checks n3 with it.
    _logged(setup)
    setup.world["route_fail"] = {"n3": 2}
    setup.world["route_blocking"] = {"n3": ["q2"]}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["released"], first["dropped"], first["result"]) == (3, 1, 1, "good")

    steps = _sent_steps(setup)
    restore = steps.index(("restore", ["n3"]))
    assert steps[restore + 1:restore + 3] == [("route", ["q2"]), ("check_routes", ["n3", "q2"])]
    assert _attempt_lines(_lines(setup), 3) == ["eco::restore 3 {n3}", "eco::route 3 {q2}",
                                               "eco::check_routes 3 {n3 q2} {markers 0 opens 0}"]
    assert _recorded_steps(_lines(setup)) == steps


def test_released_neighbour_that_fails_gets_its_kept_wiring_back(setup):
    # q2 is released for n3 and then fails its own check. No change touches q2, so before the
    # last attempt it gets back its wiring from before the release, while the hold delay on n3
    # stays and is routed once more.
    _logged(setup)
    setup.world["route_fail"] = {"n3": 1, "q2": 1}
    setup.world["route_blocking"] = {"n3": ["q2"]}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["dropped"], first["result"]) == (3, 0, "good")
    assert any(change["kind"] == "delay" and change["status"] == "kept" and change["round"] == 1
               for change in report["changes"])

    lines = _lines(setup)
    third = _attempt_lines(lines, 3)
    assert third[0] == "eco::restore 3 {q2}"
    assert _words(third[1])[:2] == ["eco::route", "3"] and "q2" not in _words(third[1])[2]
    assert "n3" in _words(third[1])[2]
    assert _words(third[2])[2] == sorted(_words(third[1])[2] + ["q2"])
    assert _recorded_steps(lines) == _sent_steps(setup)


def test_restored_wiring_that_fails_its_check_leaves_the_round_not_good(setup):
    # n3 gets its kept wiring back after its first failed check and still fails the check of
    # that wiring, so the round's routes still fail.
    setup.world["route_fail"] = {"n3": 2}
    setup.coordinator().run()
    report = setup.report()

    assert _rounds(report)[1]["result"] == "not good"
    assert 1 in report["output"]["discarded"]
    tail = (setup.folder / "out" / "changes.tcl").read_text().partition("eco::finish")[2]
    assert "# eco::restore 2 {n3}" in tail.splitlines()
    assert "# eco::check_routes 2 {n3} {markers 1 opens 0}" in tail.splitlines()


def test_net_that_a_kept_change_of_an_earlier_round_touches_is_routed_again(setup):
    # Round 1's hold delay on n3 is kept, and its extraction leaves r3/D short of hold again, so
    # round 2 puts a second delay on the first delay's output net. That net fails round 2's first
    # check and round 2's delay is dropped, but round 1's kept delay still touches the net, so it
    # must be routed again, never given the wiring it had before this run.
    _logged(setup)
    setup.world["extraction"] = {"1": {"func/FF": {"r3/D": {"min": -10.0}}}}
    setup.world["route_fail_round"] = {"2": {"eco_r1_9_0_n": 1}}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first_delay = next(change for change in report["changes"] if change["kind"] == "delay" and change["round"] == 1)
    assert first_delay["status"] == "kept" and first_delay["edits"][0]["net"] == "eco_r1_9_0_n"
    second = _rounds(report)[2]
    assert (second["route_attempts"], second["dropped"], second["result"]) == (2, 1, "good")
    dropped = [change for change in report["changes"] if change["status"] == "dropped"]
    assert [(change["kind"], change["round"]) for change in dropped] == [("delay", 2)]
    assert dropped[0]["edits"][0]["from_net"] == "eco_r1_9_0_n"

    assert not any(command == "restore" for command, _ in _sent_steps(setup))
    lines = _lines(setup)
    assert not any(line.startswith("eco::restore") for line in lines)
    second = _attempt_lines(lines, 2, round_number=2)
    assert [_words(line)[:3] for line in second] == [["eco::route", "2", ["eco_r1_9_0_n"]],
                                                     ["eco::check_routes", "2", ["eco_r1_9_0_n"]]]


# ------------------------------------------------------------------
# Drops of changes that share an instance
# ------------------------------------------------------------------

FULL_ADDER = "FAx1_ASAP7_75t_R"


def _full_adder(setup, monkeypatch):
    """u9, a full adder on three input ports, whose pins two accepted swaps of round 1 rotate.

    The swaps (B with CI, then A with CI) share pin CI, so undone in the order they were made they
    leave a third arrangement of the pins, which neither the start nor any accepted change had."""
    from tregaron_eco.model import Candidate, Edit
    from tregaron_eco.repair import setup as setup_repair

    world = setup.world
    pins = {"A": "INPUT", "B": "INPUT", "CI": "INPUT", "CON": "OUTPUT"}
    world["masters"][FULL_ADDER] = {"class": "CORE", "width": 0.54, "height": 0.27, "sites": 10,
                                    "pins": {pin: {"direction": direction, "use": "SIGNAL"}
                                             for pin, direction in pins.items()},
                                    "shapes": "full_adder", "leakage": 150.0}
    world["instances"].append({"name": "u9", "master": FULL_ADDER, "x": 10.8, "y": 0.0,
                               "pins": {"A": "na", "B": "nb", "CI": "nc", "CON": "n9"}})
    world["ports"] += [{"name": "ia", "direction": "INPUT", "net": "na"},
                       {"name": "ib", "direction": "INPUT", "net": "nb"},
                       {"name": "ic", "direction": "INPUT", "net": "nc"},
                       {"name": "o9", "direction": "OUTPUT", "net": "n9"}]

    repair = setup_repair.repair

    def with_swaps(coordinator):
        if coordinator.round_number == 1:
            for swap in (["B", "CI"], ["A", "CI"]):
                candidate = Candidate(id=coordinator.ids.next(), kind="pin_swap", edits=[Edit.swap_pins("u9", swap)])
                accepted, _ = coordinator.accept_batch([candidate], "setup")
                assert accepted == [candidate]
        repair(coordinator)

    monkeypatch.setattr(setup_repair, "repair", with_swaps)


def _final_pins(setup, instance):
    state = json.loads((setup.folder / "out" / "final.odb").read_text())["state"]
    return state["instances"][instance]["pins"]


def test_dropped_swaps_on_one_cell_are_undone_newest_first(setup, monkeypatch):
    # na fails the first check with no net to release, and both swaps now touch it, so both are
    # dropped at once. Undone newest first they give u9 its start pins back, so na's kept wiring
    # still ends at its own pin, and the second attempt finds no open.
    _logged(setup)
    _full_adder(setup, monkeypatch)
    setup.world["route_fail"] = {"na": 1}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["dropped"], first["result"]) == (2, 2, "good")
    swaps = [change for change in report["changes"] if change["kind"] == "pin_swap"]
    assert [(change["edits"][0]["pins"], change["status"]) for change in swaps] == [
        (["B", "CI"], "dropped"), (["A", "CI"], "dropped")]
    drops = [line for line in _lines(setup) if line.startswith("eco::drop ")]
    assert [int(_words(line)[2]) for line in drops] == [swaps[1]["id"], swaps[0]["id"]]

    assert _attempt_lines(_lines(setup), 2)[0] == "eco::restore 2 {na}"
    assert _attempt_lines(_lines(setup), 2)[-1].endswith("{markers 0 opens 0}")
    assert _final_pins(setup, "u9") == {"A": "na", "B": "nb", "CI": "nc", "CON": "n9"}


def test_drop_takes_the_later_changes_on_its_cell_along(setup, monkeypatch):
    # nc fails the first check, and only the first swap touches it by then. Undoing that swap
    # alone would rotate u9's pins once more under the second swap, which stays recorded as kept,
    # so the second swap is dropped with it, and u9 has its start pins again.
    _logged(setup)
    _full_adder(setup, monkeypatch)
    setup.world["route_fail"] = {"nc": 1}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["dropped"], first["result"]) == (2, "good")
    swaps = [change for change in report["changes"] if change["kind"] == "pin_swap"]
    assert [change["status"] for change in swaps] == ["dropped", "dropped"]
    assert _final_pins(setup, "u9") == {"A": "na", "B": "nb", "CI": "nc", "CON": "n9"}


# ------------------------------------------------------------------
# Settling after the last attempt
# ------------------------------------------------------------------

def _resized_driver(setup, monkeypatch):
    """u3, the driver of n3, resized in round 1 before the hold delay on n3, so both change n3."""
    from tregaron_eco.model import Candidate, Edit
    from tregaron_eco.repair import setup as setup_repair

    repair = setup_repair.repair

    def with_resize(coordinator):
        if coordinator.round_number == 1:
            candidate = Candidate(id=coordinator.ids.next(), kind="resize",
                                  edits=[Edit.swap("u3", "BUFx4_ASAP7_75t_R")])
            accepted, _ = coordinator.accept_batch([candidate], "setup")
            assert accepted == [candidate]
        repair(coordinator)

    monkeypatch.setattr(setup_repair, "repair", with_resize)


def _round_steps(setup, round_number=1):
    """The layout log's steps of one wiring round, up to its fill."""
    steps = _layout_steps(setup)
    fills = [index for index, step in enumerate(steps) if step["cmd"] == "fill"]
    start = fills[round_number - 2] + 1 if round_number > 1 else 0
    return steps[start:fills[round_number - 1]]


def _commands(steps):
    return [(step["cmd"], sorted(step["args"]["nets"]) if "nets" in step["args"] else None) for step in steps]


def test_net_that_fails_after_the_last_attempt_is_settled_without_routing(setup):
    # The hold delay's net n3 fails its first check, blocked by q2, which is released and fails
    # its own first check in the second attempt. q2 gets its kept wiring back before the last
    # attempt, and fails again there, now blocked by n3. q2 holds no change and has its kept
    # wiring already, so the drops of a settling route would drop and give back nothing, and no
    # fourth route is made. The settle step drops the delay on the blocking net, gives n3 its
    # kept wiring back and checks again, so the round is good.
    _logged(setup)
    setup.deck = True
    setup.world["route_fail_checks"] = {"n3": [1], "q2": {"1": [], "2": ["n3"]}}
    setup.world["route_blocking"] = {"n3": ["q2"]}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["settled"], first["released"], first["dropped"], first["result"]) \
        == (3, 1, 1, 1, "good")
    delays = [change for change in report["changes"] if change["kind"] == "delay" and change["round"] == 1]
    assert [change["status"] for change in delays] == ["dropped"]

    steps = _commands(_round_steps(setup))
    last = max(index for index, (command, _) in enumerate(steps) if command == "route")
    assert steps[last:last + 2] == [("route", ["eco_r1_9_0_n", "n3"]), ("check_routes", ["eco_r1_9_0_n", "n3", "q2"])]
    assert [command for command, _ in steps[last + 2:]] == ["apply", "restore", "check_deck", "recheck", "check_routes"]
    assert steps[last + 3:] == [("restore", ["n3"]), ("check_deck", ["n3", "q2"]), ("recheck", ["n3", "q2"]),
                                ("check_routes", ["n3", "q2"])]
    assert sum(1 for command, _ in steps if command == "route") == 3

    lines = _lines(setup)
    assert _attempt_lines(lines, 4) == ["eco::restore 4 {n3}", "eco::recheck 4 {n3 q2}",
                                        "eco::check_routes 4 {n3 q2} {markers 0 opens 0}"]
    drop = next(change for change in report["changes"] if change["kind"] == "revert" and change["cause"] == "route")
    assert drop["reverts"] == delays[0]["id"]
    assert lines.index(f"eco::remove {drop['id']} {drop['edits'][0]['instance']}") < lines.index("eco::restore 4 {n3}")
    assert _recorded_steps(lines) == _sent_steps(setup)


def test_settle_step_that_drops_and_gives_back_nothing_leaves_the_round_not_good(setup):
    # n3 fails its first check, its delay is dropped and its kept wiring given back, and it
    # still fails the check of that wiring. Nothing on n3 is left to drop or give back, so the
    # settling ends with no further check, and the run falls back from round 1.
    _logged(setup)
    setup.deck = True
    setup.world["route_fail"] = {"n3": 2}
    assert setup.coordinator().run() == 1
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["dropped"], first["result"]) == (1, 1, "not good")
    assert report["output"]["fallback"] is True and 1 in report["output"]["discarded"]

    steps = _commands(_round_steps(setup))
    assert steps[-4:] == [("restore", ["n3"]), ("check_deck", ["n3"]), ("recheck", ["n3"]), ("check_routes", ["n3"])]
    assert sum(1 for command, _ in steps if command == "check_routes") == 2
    tail = (setup.folder / "out" / "changes.tcl").read_text().partition("eco::finish")[2].splitlines()
    assert "# eco::check_routes 2 {n3} {markers 1 opens 0}" in tail
    assert not any(re.match(r"# eco::(restore|check_routes|route) 3 ", line) for line in tail)


def test_settle_step_drops_the_changes_that_share_a_net_with_a_dropped_one(setup, monkeypatch):
    # Round 1 resizes u3, the driver of n3 (nets q1 and n3), and puts a hold delay on n3. q1
    # fails its first check, blocked by q2, which is released, fails its own first check and gets
    # its kept wiring back. In the last attempt q2 fails again, blocked by q1. A failing q1 would
    # have its resize dropped before a settling route, which leaves no shared net to the settle
    # step, so here the failing net holds no change and no settling route is made. The settle
    # step drops the resize, which alone is on q1, and with it the delay, which shares n3 with
    # it, so both nets get their kept wiring back.
    _logged(setup)
    setup.deck = False
    _resized_driver(setup, monkeypatch)
    setup.world["route_fail_checks"] = {"q1": [1], "q2": {"1": [], "2": ["q1"]}}
    setup.world["route_blocking"] = {"q1": ["q2"]}
    assert setup.coordinator().run() == 0
    report = setup.report()

    first = _rounds(report)[1]
    assert (first["route_attempts"], first["settled"], first["dropped"], first["result"]) == (3, 1, 2, "good")
    changes = [change for change in report["changes"] if change["round"] == 1 and change["kind"] in ("resize", "delay")]
    assert sorted((change["kind"], change["status"]) for change in changes) == [("delay", "dropped"),
                                                                              ("resize", "dropped")]

    steps = _commands(_round_steps(setup))
    last = max(index for index, (command, _) in enumerate(steps) if command == "route")
    assert [command for command, _ in steps[last + 2:]] == ["apply", "apply", "restore", "recheck", "check_routes"]
    assert steps[last + 4:] == [("restore", ["n3", "q1"]), ("recheck", ["n3", "q1", "q2"]),
                                ("check_routes", ["n3", "q1", "q2"])]
    assert _attempt_lines(_lines(setup), 4)[0] == "eco::restore 4 {n3 q1}"
    assert _recorded_steps(_lines(setup)) == _sent_steps(setup)
    state = json.loads((setup.folder / "out" / "final.odb").read_text())["state"]["instances"]
    assert not any(name.startswith("eco_r1_") for name in state)


def test_restored_nets_go_to_the_next_route_for_its_deck_check(setup):
    # q2 is released for n3, fails its own check and gets its kept wiring back before the last
    # attempt, whose route request names it among the restored nets.
    _logged(setup)
    setup.deck = True
    setup.world["route_fail"] = {"n3": 1, "q2": 1}
    setup.world["route_blocking"] = {"n3": ["q2"]}
    assert setup.coordinator().run() == 0

    routes = [step["args"] for step in _round_steps(setup) if step["cmd"] == "route"]
    assert [(args["attempt"], args.get("restored")) for args in routes] == [(1, []), (2, []), (3, ["q2"])]
    assert "q2" not in routes[2]["nets"]


@pytest.mark.parametrize("deck", [True, False])
def test_restored_nets_that_no_route_follows_get_a_deck_check(setup, deck):
    # n3 fails its first check, its delay is dropped and it gets its kept wiring back, and no
    # net is routed again. With the deck check on, that wiring is checked with the deck before its
    # route check, and with it off, by the route check alone.
    _logged(setup)
    setup.deck = deck
    setup.world["route_fail"] = {"n3": 1}
    assert setup.coordinator().run() == 0
    assert _rounds(setup.report())[1]["result"] == "good"

    steps = _commands(_round_steps(setup))
    expected = [("restore", ["n3"])] + ([("check_deck", ["n3"])] if deck else []) + [("recheck", ["n3"]),
                                                                                     ("check_routes", ["n3"])]
    assert steps[-len(expected):] == expected
    assert sum(1 for command, _ in _commands(_layout_steps(setup)) if command == "check_deck") == (1 if deck else 0)


def test_settle_step_checks_the_failing_blocking_and_restored_nets_with_the_deck(setup, monkeypatch):
    # After the last attempt q2, given its kept wiring back before it, fails alone, and n3 fails
    # too. The resize and the delay on n3 are dropped and n3 gets its kept wiring back before the
    # settling route, which routes q1 alone. q2 fails that route as well, blocked by n2, which no
    # change touches, and by q1, since a failure that the settling route mends would leave the
    # settle step nothing to check. The settle step gives q1 its kept wiring back. Its deck
    # check takes q2 as failing, n2 as blocking and q1 as blocking and restored, but not n3,
    # whose kept wiring was in the settling route's deck check.
    _logged(setup)
    setup.deck = True
    _resized_driver(setup, monkeypatch)
    setup.world["route_fail_checks"] = {"n3": {"1": ["q2"], "3": []}, "q2": {"1": [], "2": [], "3": ["n2", "q1"]}}
    assert setup.coordinator().run() == 0
    first = _rounds(setup.report())[1]
    assert (first["route_attempts"], first["settled"], first["dropped"], first["result"]) == (4, 1, 2, "good")

    steps = _commands(_round_steps(setup))
    routes = [step["args"] for step in _round_steps(setup) if step["cmd"] == "route"]
    assert (routes[-1]["attempt"], routes[-1]["nets"], routes[-1]["restored"]) == (4, ["q1"], ["n3", "q2"])
    assert [nets for command, nets in steps if command == "restore"] == [["q2"], ["n3"], ["q1"]]
    assert [nets for command, nets in steps if command == "check_deck"] == [["n2", "q1", "q2"]]
    assert steps[-3:] == [("check_deck", ["n2", "q1", "q2"]), ("recheck", ["n3", "q1", "q2"]),
                          ("check_routes", ["n3", "q1", "q2"])]


def test_change_that_a_failed_route_dropped_is_not_drawn_again(setup):
    # Round 1's hold delay on n3 fails its first route and is dropped. Round 2 would draw the
    # same delay cell on the same net and load again, and must take another one instead.
    from tregaron_eco.model import Edit
    from tregaron_eco.repair import edits_key

    setup.world["route_fail"] = {"n3": 1}
    setup.world["kept_wiring"] = []
    assert setup.coordinator().run() == 0
    changes = setup.report()["changes"]
    dropped = [edits_key(Edit.from_json(edit) for edit in change["edits"])
               for change in changes if change["status"] == "dropped"]
    later = [edits_key(Edit.from_json(edit) for edit in change["edits"])
             for change in changes if change["round"] >= 2 and change["kind"] != "revert"]
    assert dropped and later
    assert not set(dropped) & set(later)
