# ------------------------------------------------------------------
# test_coordinator.py  Rounds, reverts, fall-back and outputs
# ------------------------------------------------------------------

import json
import re
from pathlib import Path

import pytest

from tregaron_eco import cli

FAKE = Path(__file__).resolve().with_name("fake_worker.py")


def _changes(report):
    return {change["id"]: change for change in report["changes"]}


def _kinds(report, status=None):
    found = {}
    for change in report["changes"]:
        if status is None or change["status"] == status:
            found[change["kind"]] = found.get(change["kind"], 0) + 1
    return found


# ------------------------------------------------------------------
# A clean run
# ------------------------------------------------------------------

def test_run_repairs_setup_and_hold(setup):
    coordinator = setup.coordinator()
    before = setup.hashes()
    assert coordinator.run() == 0
    report = setup.report()

    assert report["status"]["status"] == 0
    summary = {entry["scenario"]: entry for entry in report["summary"]}
    assert summary["func/SS"]["start"]["tns"] == -20.0
    assert summary["func/SS"]["end"]["tns"] == 0.0
    assert summary["func/FF"]["start"]["hold"] == 1
    assert summary["func/FF"]["end"]["hold"] == 0
    assert _kinds(report, "kept") == {"vt_swap": 2, "delay": 1}
    assert all(violation["status"] == "fixed" for violation in report["violations"])
    assert all(violation["fixed_by"] for violation in report["violations"])

    # Inputs untouched, outputs in place
    assert setup.hashes() == before
    out = setup.folder / "out"
    for name in ("final.odb", "final.v", "changes.tcl", "report.json", "report.txt"):
        assert (out / name).is_file()
    assert sorted(path.name for path in (out / "logs").iterdir()) == ["coordinator.log", "func_FF.log",
                                                                      "func_SS.log", "layout.log"]


@pytest.mark.parametrize("crash", [None, "func/SS"], ids=["clean", "failed_load"])
def test_run_end_removes_the_start_shapes_and_their_stamp(setup, crash):
    # The stand-in layout worker writes no shapes, so they are placed before the run
    setup.deck = True
    if crash:
        setup.world["crash_on_load"] = crash
    deck = setup.folder / "out" / "work" / "deck"
    deck.mkdir(parents=True)
    (deck / "start.shapes").write_text("shapes\n")
    (deck / "start.shapes.start").write_text("0" * 64 + "\n")

    assert setup.coordinator().run() == (1 if crash else 0)
    assert [path.name for path in deck.iterdir()] == []


@pytest.mark.parametrize("crash", [None, "func/SS"], ids=["clean", "failed_load"])
def test_run_end_removes_the_start_markers_and_their_stamp(setup, crash):
    # A later run into the same folder may bring another start, so no cached marker outlives the run
    setup.deck = True
    if crash:
        setup.world["crash_on_load"] = crash
    deck = setup.folder / "out" / "work" / "deck"
    deck.mkdir(parents=True)
    (deck / "start_markers.json").write_text('{"tiles": {}}\n')
    (deck / "start_markers.stamp").write_text("0" * 64 + "\n")

    assert setup.coordinator().run() == (1 if crash else 0)
    assert sorted(path.name for path in deck.iterdir()) == []


def test_change_list_records_every_step(setup):
    assert setup.coordinator().run() == 0
    report = setup.report()
    text = (setup.folder / "out" / "changes.tcl").read_text()
    lines = [line for line in text.splitlines() if not line.startswith("#")]
    assert lines[0].startswith("eco::begin 2 -netlist ")
    assert lines[1] == "eco::round 1 wiring"
    order = [line.split()[0] for line in lines]
    assert order.index("eco::insert") < order.index("eco::remove_fill") < order.index("eco::legalize") \
        < order.index("eco::route") < order.index("eco::check_routes") < order.index("eco::fill") \
        < order.index("eco::end_round")
    assert lines[-1] == (f"eco::finish -netlist {report['output']['digests']['netlist']} "
                         f"-wiring {report['output']['digests']['wiring']}")
    assert "eco::round 3 wire_free" in lines


def test_report_text_is_narrow(setup):
    setup.coordinator().run()
    text = (setup.folder / "out" / "report.txt").read_text()
    assert text.startswith("status 0: ")
    assert max(len(line) for line in text.splitlines()) <= 100


# ------------------------------------------------------------------
# Checks and bad input
# ------------------------------------------------------------------

def _cli(setup, monkeypatch, command="run"):
    config = setup.write()
    monkeypatch.setenv("TREGARON_OPENROAD", str(FAKE))
    for key, value in setup.environment.items():
        monkeypatch.setenv(key, value)
    return cli.main([command, str(config)])


def test_check_loads_and_writes_nothing(setup, monkeypatch):
    setup.write()
    before = setup.hashes()
    assert _cli(setup, monkeypatch, "check") == 0
    assert not (setup.folder / "out").exists()
    assert setup.hashes() == before


BAD_INPUTS = [
    ("netlist", "netlist: differs from the database (first: instance u1)"),
    ("liberty", "corner FF: no Liberty for master XOR2x1_ASAP7_75t_SL"),
    ("unrouted", "database: 1 nets without wiring (first: n1)"),
    ("unpinned", "database: 1 ports without a placed pin (first: out3)"),
    ("spef", "corner SS: spef names 3 nets the database lacks (first: n_9)"),
    ("sdc", "mode func: func.sdc line 41: get_pins matches nothing"),
    ("synchronizer", "synchronizer 1: first stage nothing_here matches nothing"),
    ("protect", "protect.nets: zz_* matches nothing"),
]


@pytest.mark.parametrize("case,message", BAD_INPUTS)
def test_bad_input_stops_with_status_2(setup, monkeypatch, capsys, case, message):
    if case == "netlist":
        setup.write()
        path = setup.folder / "inputs" / "start.v"
        path.write_text(path.read_text().replace("NAND2x1_ASAP7_75t_R u1", "NAND2x2_ASAP7_75t_R u1"))
    elif case == "liberty":
        setup.world["load_errors"] = {"func/FF": message}
    elif case == "unrouted":
        setup.world["unrouted"] = ["n1"]
    elif case == "unpinned":
        port = next(item for item in setup.world["ports"] if item["name"] == "out3")
        port["x"] = port["y"] = None
    elif case == "spef":
        setup.world["load_errors"] = {"func/SS": message}
    elif case == "sdc":
        setup.world["load_errors"] = {"func/SS": message}
    elif case == "synchronizer":
        setup.extra = '\n[[synchronizer]]\nfirst = "nothing_here"\nlast = "r2"\nkind = "data"\n'
    elif case == "protect":
        setup.extra = '\n[protect]\nnets = ["zz_*"]\n'
    setup.write()
    before = setup.hashes()
    for command in ("check", "run"):
        assert _cli(setup, monkeypatch, command) == 2
        error = capsys.readouterr().err
        assert error == f"tregaron-eco: error: {message}\n"
        assert not (setup.folder / "out").exists()
        assert setup.hashes() == before


def test_liberty_reported_before_sdc(setup, monkeypatch, capsys):
    setup.world["load_errors"] = {"func/SS": "mode func: func.sdc line 3: get_ports matches nothing",
                                  "func/FF": "corner FF: no Liberty for master XOR2x1_ASAP7_75t_SL"}
    assert _cli(setup, monkeypatch, "check") == 2
    assert "no Liberty" in capsys.readouterr().err


def test_config_error_is_status_2(setup, monkeypatch, capsys):
    setup.extra = "\n[budget]\narea = 3.0\n"
    assert _cli(setup, monkeypatch, "check") == 2
    assert capsys.readouterr().err == "tregaron-eco: error: config: unknown key budget.area\n"


def test_usage_error_is_status_2(capsys):
    assert cli.main(["frobnicate"]) == 2
    assert capsys.readouterr().err.startswith("tregaron-eco: error: command line: ")


# ------------------------------------------------------------------
# Extraction, reverts and fall-back
# ------------------------------------------------------------------

def test_offending_change_reverted_in_next_round(setup):
    # The hold buffer's real wiring costs r3/D 95 ps of setup at FF in round 1 alone.
    setup.world["inserted_extraction"] = {"n3": {"rounds": [1], "func/FF": {"r3/D": {"max": -95.0}}}}
    assert setup.coordinator().run() == 0
    report = setup.report()
    rounds = {item["number"]: item for item in report["rounds"]}
    assert rounds[1]["result"] == "not good"
    assert rounds[2]["result"] == "good"
    assert rounds[2]["reverted"] == 1
    changes = _changes(report)
    reverted = [change for change in changes.values() if change["status"] == "reverted"]
    assert [change["kind"] for change in reverted] == ["delay"]
    revert = next(change for change in changes.values() if change["kind"] == "revert")
    assert revert["reverts"] == reverted[0]["id"] and revert["cause"] == "worsened" and revert["round"] == 2
    kept = [change for change in changes.values() if change["kind"] == "delay" and change["status"] == "kept"]
    assert len(kept) == 1 and kept[0]["round"] == 2
    assert report["output"]["fallback"] is False
    text = (setup.folder / "out" / "changes.tcl").read_text()
    assert f"eco::revert {revert['id']} {reverted[0]['id']}" in text
    assert re.search(rf"eco::remove {revert['id']} eco_r1_\d+_0", text)


def test_round_reports_its_largest_estimate_errors(setup):
    # The hold buffer's real wiring costs r3/D 95 ps of setup at FF, which its trial did not see.
    setup.world["inserted_extraction"] = {"n3": {"rounds": [1], "func/FF": {"r3/D": {"max": -95.0}}}}
    assert setup.coordinator().run() == 0
    first = setup.report()["rounds"][0]
    error = first["estimate_error"]["FF"]
    worst = error["worst"][0]
    assert (worst["scenario"], worst["pin"], worst["side"]) == ("func/FF", "r3/D", "max")
    assert worst["error"] == pytest.approx(-95.0)
    assert worst["measured"] - worst["predicted"] == pytest.approx(-95.0)
    assert error["largest"] == pytest.approx(95.0)
    assert len(error["worst"]) <= 10
    assert [item["net"] for item in error["worst_nets"]]
    assert all(item["error"] == pytest.approx(item["extracted"] - item["estimate"]) for item in error["worst_nets"])
    assert set(first["coupling_error"]) == {"SS", "FF"}
    assert set(first["coupling_error"]["FF"]) == {"count", "quantile", "largest"}


def test_coupling_error_leaves_out_the_rounds_own_endpoints(setup):
    # r3/D lies near the swaps' wiring, but its slack moves by the delay cell that the round puts on it.
    setup.world["neighbour_endpoints"] = ["r1/D", "r3/D"]
    assert setup.coordinator().run() == 0
    report = setup.report()
    assert _kinds(report, "kept") == {"vt_swap": 2, "delay": 1}
    first = report["rounds"][0]
    assert all(error["count"] > 0 and error["largest"] == pytest.approx(0.0)
               for error in first["coupling_error"].values())


def test_wire_free_round_mends_a_swap(setup):
    # The swap of u1 looks good in its trial but breaks hold at FF once extracted.
    setup.extra = "\n[rounds]\nwiring = 1\n"
    setup.world["swap_extraction"] = {"u1": {"NAND2x1_ASAP7_75t_L": {"func/FF": {"r2/D": {"min": -40.0}}}}}
    setup.coordinator().run()
    report = setup.report()
    rounds = {item["number"]: item for item in report["rounds"]}
    assert rounds[1]["result"] == "not good"
    assert rounds[2]["kind"] == "wire_free" and rounds[2]["result"] == "good"
    assert report["output"]["fallback"] is False and report["output"]["round"] == 2
    changes = _changes(report)
    u1 = [change for change in changes.values()
          if change["kind"] == "vt_swap" and change["edits"][0]["instance"] == "u1"]
    assert u1[0]["status"] == "reverted"
    assert all(change["status"] != "kept" for change in u1)


def test_last_round_makes_wire_free_changes_only(setup):
    # With no wiring round left, the hold miss at r3/D needs a delay cell that only a wiring round
    # may place, so it is left with its reason, and the setup miss is taken by Vt swaps alone. No
    # new wiring goes out unextracted.
    setup.extra = "\n[rounds]\nwiring = 0\n"
    setup.world["layout_log"] = str(setup.folder / "layout.jsonl")
    assert setup.coordinator().run() == 0
    report = setup.report()

    assert [(item["number"], item["kind"]) for item in report["rounds"]] == [(1, "wire_free")]
    assert _kinds(report, "kept") == {"vt_swap": 2}
    assert all(change["kind"] == "vt_swap" for change in report["changes"])
    hold = next(violation for violation in report["violations"] if violation["kind"] == "hold")
    assert hold["status"] == "left" and hold["reason"]["code"] == "round_limit"
    setup_violation = next(violation for violation in report["violations"] if violation["kind"] == "setup")
    assert setup_violation["status"] == "fixed"

    layout = [json.loads(line) for line in (setup.folder / "layout.jsonl").read_text().splitlines()]
    assert [step["cmd"] for step in layout] == ["apply"]
    assert {edit["op"] for edit in layout[0]["args"]["edits"]} == {"swap"}
    text = (setup.folder / "out" / "changes.tcl").read_text()
    for procedure in ("eco::insert", "eco::legalize", "eco::route", "eco::fill"):
        assert procedure not in text
    assert not list((setup.folder / "out" / "work").glob("round_*/*.spef"))


def test_fall_back_discards_rounds_that_cannot_be_mended(setup):
    # Every route of the hold buffer breaks setup, so no wiring round is good,
    # and the wire-free round that repairs forward (round 3) cannot mend it.
    setup.world["inserted_extraction"] = {"n3": {"rounds": [1, 2], "func/FF": {"r3/D": {"max": -95.0}}}}
    status = setup.coordinator().run()
    report = setup.report()
    assert report["output"]["fallback"] is True
    assert report["output"]["discarded"] == [1, 2, 3]
    assert report["output"]["round"] == 4
    changes = report["changes"]
    assert all(change["status"] == "discarded" for change in changes if change["round"] in (1, 2, 3))
    kept = [change for change in changes if change["status"] == "kept"]
    assert {change["kind"] for change in kept} == {"vt_swap"}
    assert all(change["round"] == 4 for change in kept)

    hold = next(violation for violation in report["violations"] if violation["kind"] == "hold")
    assert hold["status"] == "left"
    assert hold["reason"]["code"] == "fallback"
    assert status == 0

    text = (setup.folder / "out" / "changes.tcl").read_text()
    body, _, tail = text.partition("eco::finish")
    assert "eco::round 4 wire_free" in body
    assert "eco::round 1 wiring" not in body and "# eco::round 1 wiring" in tail
    assert "# eco::round 2 wiring" in tail and "# eco::round 3 wire_free" in tail


def test_worker_failure_writes_outputs_from_last_good_database(setup):
    setup.world["crash_on_extract"] = 1
    assert setup.coordinator().run() == 1
    report = setup.report()
    assert report["status"]["status"] == 1
    assert report["status"]["failed"][0]["step"] == "extract"
    assert report["output"]["round"] == 0
    out = setup.folder / "out"
    assert (out / "final.odb").read_text() == "fake start.odb\n"
    text = (out / "changes.tcl").read_text()
    assert "# eco::round 1 wiring" in text
    assert all(change["status"] == "discarded" for change in report["changes"])
    assert all(violation["reason"] for violation in report["violations"] if violation["status"] == "left")


def test_route_failure_drops_the_change(setup):
    setup.world["route_fail"] = {"n3": 1}
    setup.world["kept_wiring"] = []
    assert setup.coordinator().run() == 0
    report = setup.report()
    rounds = {item["number"]: item for item in report["rounds"]}
    assert rounds[1]["route_attempts"] == 2
    assert rounds[1]["dropped"] == 1
    changes = report["changes"]
    assert any(change["status"] == "dropped" and change["kind"] == "delay" for change in changes)
    assert any(change["kind"] == "revert" and change["cause"] == "route" for change in changes)
    assert any(change["status"] == "kept" and change["kind"] == "delay" and change["round"] == 2
               for change in changes)
    text = (setup.folder / "out" / "changes.tcl").read_text()
    assert "eco::drop " in text
    assert "eco::check_routes 1 " in text and "eco::check_routes 2 " in text


def test_dropped_delay_adds_no_estimate_error(setup):
    # Round 1's hold delay on n3 (12 ps at FF, 30 ps at SS) is dropped after its route fails, while
    # the Vt swaps on the r2/D path are kept and miss their prediction by 2 ps at FF and 3 ps at SS.
    # Every error is taken as a sample, so round 2's guard band is round 1's largest error.
    setup.world["route_fail"] = {"n3": 1}
    setup.world["kept_wiring"] = []
    setup.world["extraction"] = {"1": {"func/FF": {"r2/D": {"max": -2.0}},
                                       "func/SS": {"r2/D": {"max": -3.0}}}}
    setup.extra = "\n[acceptance]\nguard_samples = 1\n"
    assert setup.coordinator().run() == 0
    report = setup.report()
    rounds = {item["number"]: item for item in report["rounds"]}
    assert [rounds[number]["kind"] for number in (1, 2)] == ["wiring", "wiring"]
    assert rounds[1]["dropped"] == 1
    assert _kinds(report, "kept") == {"vt_swap": 2, "delay": 1, "revert": 1}
    dropped = next(change for change in report["changes"] if change["status"] == "dropped")
    assert dropped["kind"] == "delay" and dropped["round"] == 1

    # The dropped delay's endpoint is predicted without it
    for corner, kept_error in (("FF", 2.0), ("SS", 3.0)):
        error = rounds[1]["estimate_error"][corner]
        samples = {(item["pin"], item["side"]): item for item in error["worst"]}
        assert {pin for pin, _ in samples} == {"r2/D", "r3/D"}
        for side in ("max", "min"):
            assert samples[("r3/D", side)]["error"] == pytest.approx(0.0, abs=0.5), (corner, side)
        assert samples[("r2/D", "max")]["error"] == pytest.approx(-kept_error)
        assert error["largest"] == pytest.approx(kept_error)
        assert error["quantile"] == pytest.approx(kept_error)
        assert rounds[2]["guard_bands"][corner]["guard_band_ps"] == pytest.approx(kept_error)


def test_reverted_delay_adds_no_coupling_error(setup):
    # Round 1 places an HB1xp67 hold delay on r3/D (12 ps at FF, 30 ps at SS), whose extracted
    # wiring takes r3/D's setup at SS below zero, so round 2 opens by reverting it. The
    # extraction also leaves r3/D 20 ps of hold at FF without the delay, and gives r2/D the
    # setup room at SS for the hold delay that round 1 could not place. Round 2's delay on
    # r2/D has new wiring in every GCell that n3 and n_in cross, so r3/D and r1/D are in its
    # set B and in no set A of the round. Three samples set a guard, which round 1's set A
    # (r3/D's two sides at each corner) does not reach and round 2's set B (four) does.
    world = setup.world
    world["endpoints"]["r2/D"] = {"func/SS": {"max": 10.0, "min": 30.0}, "func/FF": {"max": 50.0, "min": -3.0}}
    world["endpoints"]["r3/D"] = {"func/SS": {"max": 35.0, "min": 40.0}, "func/FF": {"max": 80.0, "min": -8.0}}
    world["inserted_extraction"] = {"n3": {"rounds": [1], "func/SS": {"r3/D": {"max": -10.0}}}}
    world["extraction"] = {number: {"func/FF": {"r3/D": {"min": 20.0}}, "func/SS": {"r2/D": {"max": 30.0}}}
                           for number in ("1", "2", "3")}
    world["gcell_nets"] = [[column, 0, layer, net] for column in range(3) for layer in ("M2", "M3")
                           for net in ("n3", "n_in")]
    setup.extra = ("\n[rounds]\nwiring = 3\n\n[acceptance]\nguard_samples = 3\n"
                   '\n[layout]\nroute_layers = ["M2", "M3"]\n')

    # Sets of each round at its extraction
    coordinator = setup.coordinator()
    measure = coordinator._measure_guards
    sets = {}

    def recorded(number, record, slacks):
        sets[number] = (set(coordinator.round_set_a), set(coordinator.round_set_b))
        measure(number, record, slacks)

    coordinator._measure_guards = recorded
    assert coordinator.run() == 0
    report = setup.report()
    rounds = {item["number"]: item for item in report["rounds"]}
    assert [rounds[number]["kind"] for number in (1, 2, 3)] == ["wiring"] * 3

    # Round 1's delay reverted at the opening of round 2
    assert rounds[1]["result"] == "not good" and rounds[2]["reverted"] == 1
    changes = _changes(report)
    revert = next(change for change in changes.values() if change["kind"] == "revert")
    reverted = changes[revert["reverts"]]
    assert (revert["round"], revert["cause"]) == (2, "worsened")
    assert (reverted["kind"], reverted["round"]) == ("delay", 1)
    assert reverted["edits"][0]["master"] == "HB1xp67_ASAP7_75t_R" and reverted["edits"][0]["loads"] == ["r3/D"]
    placed = [change for change in changes.values() if change["round"] == 2 and change["kind"] == "delay"]
    assert [(change["status"], change["edits"][0]["loads"]) for change in placed] == [("kept", ["r2/D"])]
    assert rounds[2]["result"] == "good"

    # r3/D in set B of round 2 alone
    set_a, set_b = sets[2]
    for name in ("func/SS", "func/FF"):
        assert (name, "r3/D") in set_b and (name, "r3/D") not in set_a
        assert (name, "r1/D") in set_b and (name, "r1/D") not in set_a

    # No error of the delay's size in round 2's coupling error or round 3's coupling guard
    for corner in ("SS", "FF"):
        error = rounds[2]["coupling_error"][corner]
        assert error["count"] == 4, corner
        assert error["largest"] == pytest.approx(0.0, abs=0.5), corner
        assert rounds[3]["guard_bands"][corner]["coupling_guard_ps"] == pytest.approx(0.0, abs=0.5), corner


def test_moved_clock_net_makes_round_not_good(setup):
    setup.world["moved_clock"] = {"1": ["clk"]}
    setup.coordinator().run()
    report = setup.report()
    first = report["rounds"][0]
    assert first["moved_clock"] == 1 and first["result"] == "not good"


# ------------------------------------------------------------------
# Budgets and reasons
# ------------------------------------------------------------------

def test_leakage_budget_refuses_setup(setup):
    setup.extra = "\n[budget]\nleakage_pct = 0.5\n"
    assert setup.coordinator().run() == 1
    report = setup.report()
    setup_violation = next(violation for violation in report["violations"] if violation["kind"] == "setup")
    assert setup_violation["status"] == "left"
    assert setup_violation["reason"]["code"] == "leakage_budget"
    assert report["ledger"]["leakage"]["refused"]["setup"] >= 1
    hold = next(violation for violation in report["violations"] if violation["kind"] == "hold")
    assert hold["status"] == "fixed"


def test_no_setup_margin_for_hold(setup):
    setup.world["endpoints"]["r3/D"]["func/SS"]["max"] = 3.0
    setup.coordinator().run()
    report = setup.report()
    hold = next(violation for violation in report["violations"] if violation["kind"] == "hold")
    assert hold["status"] == "left"
    assert hold["reason"]["code"] == "no_setup_margin"
    assert hold["reason"]["figures"]["pin"] == "r3/D"
    assert hold["reason"]["figures"]["setup_slack"]["func/SS"] == 3.0


def test_every_violation_left_has_a_reason(setup):
    setup.extra = "\n[budget]\narea_pct = 0.01\nleakage_pct = 0.01\n"
    setup.coordinator().run()
    report = setup.report()
    left = [violation for violation in report["violations"] if violation["status"] == "left"]
    assert left and all(violation["reason"] for violation in left)


# ------------------------------------------------------------------
# Replay and worker failures
# ------------------------------------------------------------------

def test_replay_rejects_unreadable_inputs(tmp_path, capsys):
    start = tmp_path / "start.odb"
    start.write_text("odb")
    assert cli.main(["replay", str(tmp_path / "missing.tcl"), str(start), str(tmp_path / "out.odb")]) == 2
    assert capsys.readouterr().err == f"tregaron-eco: error: {tmp_path / 'missing.tcl'}: cannot read\n"
    changes = tmp_path / "changes.tcl"
    changes.write_text("puts hello\n")
    assert cli.main(["replay", str(changes), str(start), str(tmp_path / "out.odb")]) == 2
    assert "not a change list" in capsys.readouterr().err
    assert not (tmp_path / "out.odb").exists()


def test_check_with_a_crashing_worker_is_status_1(setup, monkeypatch, capsys):
    setup.world["crash_on_load"] = "func/FF"
    assert _cli(setup, monkeypatch, "check") == 1
    assert "failed" in capsys.readouterr().err
    assert not (setup.folder / "out").exists()


def test_run_with_a_crashing_worker_writes_the_start(setup):
    setup.world["crash_on_load"] = "func/SS"
    assert setup.coordinator().run() == 1
    report = setup.report()
    assert report["status"]["failed"][0]["step"] == "load"
    assert (setup.folder / "out" / "final.odb").read_text() == "fake start.odb\n"


def _requests(setup, log):
    lines = (setup.folder / "out" / "logs" / f"{log}.log").read_text().splitlines()
    return [line.split()[3] for line in lines if line.startswith("[tregaron] request ") and len(line.split()) == 4]


def test_workers_load_once_and_read_only_each_new_spef(setup):
    # Both wiring rounds route and extract: round 1's hold buffer is offending after its
    # extraction and reverted in round 2, which places it again.
    setup.world["inserted_extraction"] = {"n3": {"rounds": [1], "func/FF": {"r3/D": {"max": -95.0}}}}
    assert setup.coordinator().run() == 0
    report = setup.report()
    assert [item["kind"] for item in report["rounds"]] == ["wiring", "wiring", "wire_free"]

    layout = _requests(setup, "layout")
    assert layout.count("load") == 1 and layout.count("extract") == 2 and layout.count("quit") == 1
    for log in ("func_SS", "func_FF"):
        requests = _requests(setup, log)
        assert requests.count("load") == 1, log
        assert requests.count("read_spef") == 2, log
        assert requests.count("quit") == 1, log
    spefs = sorted(path.relative_to(setup.folder / "out" / "work").as_posix()
                   for path in (setup.folder / "out" / "work").glob("round_*/*.spef"))
    assert [path.split("/")[0] for path in spefs] == ["round_1", "round_1", "round_2", "round_2"]

    # Peak memory of every worker and run time by step
    resources = report["resources"]
    assert set(resources["peak_memory_gb"]) == {"func_SS", "func_FF", "layout"}
    assert all(value > 0.0 for value in resources["peak_memory_gb"].values())
    assert resources["routes"] == 2
    assert {"load", "route", "extract"} <= set(resources["run_time_s"])


def test_worker_over_its_memory_limit_ends_the_run_with_the_start(setup):
    setup.extra = "\n[run]\nscenario_memory_gb = 0.001\n"
    assert setup.coordinator().run() == 1
    report = setup.report()
    failed = report["status"]["failed"]
    assert failed and "memory" in failed[0]["detail"]
    assert (setup.folder / "out" / "final.odb").read_text() == "fake start.odb\n"
    assert report["output"]["round"] == 0


def test_hold_fix_is_sized_to_every_failing_scenario(setup):
    # HB1 gives 5 ps at FF, too little for the 8 ps needed there, so HB2 is chosen.
    setup.world["delay"]["HB1xp67_ASAP7_75t_R"]["FF"] = 5.0
    assert setup.coordinator().run() == 0
    report = setup.report()
    delay = next(change for change in report["changes"] if change["kind"] == "delay")
    assert delay["edits"][0]["master"] == "HB2xp67_ASAP7_75t_R"
    assert delay["edits"][0]["loads"] == ["r3/D"]
    assert delay["edits"][0]["instance"] == f"eco_r1_{delay['id']}_0"


def test_failed_mend_falls_back_to_the_start(setup):
    # Round 1's extraction breaks hold at r2/D whatever its swaps do, so reverting them cannot mend it.
    setup.extra = "\n[rounds]\nwiring = 1\n"
    setup.world["extraction"] = {"1": {"func/FF": {"r2/D": {"min": -40.0}}}}
    setup.coordinator().run()
    report = setup.report()
    rounds = {item["number"]: item for item in report["rounds"]}
    assert rounds[1]["result"] == "not good"
    assert rounds[2]["kind"] == "wire_free" and rounds[2]["result"] == "not good"
    assert rounds[3]["kind"] == "wire_free" and rounds[3]["result"] == "good"
    assert report["output"] == {**report["output"], "round": 3, "fallback": True, "discarded": [1, 2]}
    kept = [change for change in report["changes"] if change["status"] == "kept"]
    assert kept and all(change["round"] == 3 and change["kind"] == "vt_swap" for change in kept)
    hold = next(violation for violation in report["violations"] if violation["kind"] == "hold")
    assert hold["reason"]["code"] == "fallback"


def test_swap_only_round_keeps_its_extraction(setup):
    setup.world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    assert setup.coordinator().run() == 0
    report = setup.report()
    assert _kinds(report, "kept") == {"vt_swap": 2}
    assert not list((setup.folder / "out" / "work").glob("round_*/*.spef"))
    assert (setup.folder / "out" / "work" / "round_1" / "round.odb").is_file()


def test_wire_rc_without_signal_line_is_bad_input(setup, monkeypatch, capsys):
    setup.wire_rc = "set_wire_rc -clock -resistance 1 -capacitance 1\n"
    setup.write()
    before = setup.hashes()
    assert _cli(setup, monkeypatch, "run") == 2
    assert capsys.readouterr().err.endswith("setRC.tcl: no set_wire_rc -signal line\n")
    assert not (setup.folder / "out").exists()
    assert setup.hashes() == before


def test_slew_repaired_by_resizing_the_driver(setup):
    setup.world["electrical"] = {"func/SS": {"u3/Y": {"slew": [60.0, 45.0]}}}
    assert setup.coordinator().run() == 0
    report = setup.report()
    slew = next(violation for violation in report["violations"] if violation["kind"] == "slew")
    assert slew["status"] == "fixed" and slew["start"] == 15.0
    resize = next(change for change in report["changes"] if change["kind"] == "resize")
    assert resize["edits"] == [{"op": "swap", "instance": "u3", "master": "BUFx4_ASAP7_75t_R"}]
    assert resize["id"] in slew["fixed_by"]
    assert report["ledger"]["area"]["spent"]["electrical"] > 0.0


def test_slew_on_a_clock_net_is_left_with_its_reason(setup):
    setup.world["electrical"] = {"func/SS": {"r2/CLK": {"slew": [60.0, 45.0]}}}
    setup.coordinator().run()
    report = setup.report()
    slew = next(violation for violation in report["violations"] if violation["kind"] == "slew")
    assert slew["status"] == "left"
    assert slew["reason"] == {"code": "clock_net", "figures": {"net": "clk", "clocks": ["clk"], "modes": ["func"]}}
