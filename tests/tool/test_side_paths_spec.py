# ------------------------------------------------------------------
# test_side_paths_spec.py  Side-path losses and setup trial counts
# ------------------------------------------------------------------

import json
import re

import pytest

from conftest import HEIGHT, SITE

NAND = "NAND2x1_ASAP7_75t_R"
NAND2 = "NAND2x2_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
INV2 = "INVx2_ASAP7_75t_R"
BUF = "BUFx2_ASAP7_75t_R"
BUF4 = "BUFx4_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
OUTCOMES = ("accepted", "worse", "met", "wns", "no_gain", "error")
ROWS = 8
ROW_SITES = 400
GAP_SITES = 6


# ------------------------------------------------------------------
# Stand-in block
# ------------------------------------------------------------------

class Block:
    """A world built cell by cell, with one mode and the corners SS and FF.

    Only RVT is in vt_order and no buffer master is listed, so the setup
    candidates are resizes and the wiring-round levers alone. Every
    cell is placed with free sites to its right, so a stronger master
    fits at its own origin.
    """

    def __init__(self, setup):
        self.setup = setup
        world = setup.world
        big = next(item for item in world["instances"] if item["name"] == "big0")
        big["y"] = ROWS * HEIGHT
        world["instances"] = [big]
        world["ports"] = [{"name": "clk", "direction": "INPUT", "net": "clk"},
                          {"name": "in_a", "direction": "INPUT", "net": "n_in"},
                          {"name": "big", "direction": "OUTPUT", "net": "n_big"}]
        world["rows"] = [{"name": f"row{index}", "x": 0.0, "y": round(index * HEIGHT, 6), "sites": ROW_SITES,
                          "orient": "R0"} for index in range(ROWS)]
        world["endpoints"] = {}
        world["paths"] = {}
        world["cones"] = {}
        world["fanout"] = {}
        world["swap_effects"] = {}
        world["arcs"] = {}
        world["clock"] = {"pins": ["clk"], "nets": ["clk"], "instances": [], "clocks": {}, "generated": []}
        world["trial_log"] = str(setup.folder / "trials.jsonl")
        self.cursor = [0] * ROWS
        self.settings = {"cells": {"vt_order": ["_ASAP7_75t_R"], "buffers": []},
                         "rounds": {"wiring": 1, "wire_free": False}}

        # Resizes of INVx1 save 4 ps at SS, of NAND2x1 and BUFx2 nothing unless a test says so
        world["delay"][INV2] = {"SS": 16.0, "FF": 6.4}
        world["delay"][INV] = {"SS": 20.0, "FF": 8.0}
        world["delay"][BUF] = {"SS": 15.0, "FF": 6.0}
        world["delay"][BUF4] = {"SS": 15.0, "FF": 6.0}
        self.arcs(NAND, {"A": [10.0, 10.0], "B": [10.0, 10.0]})
        self.arcs(NAND2, {"A": [10.0, 10.0], "B": [10.0, 10.0]})
        self.caps(INV, {"A": (0.4, 0.5)})
        self.caps(INV2, {"A": (0.4, 1.5)})

    @property
    def world(self):
        return self.setup.world

    def arcs(self, master, arcs):
        """Arcs of a master by input pin: intrinsic ps at SS and ps per fF of load."""
        self.world["arcs"][master] = arcs

    def caps(self, master, caps):
        self.world["masters"][master]["pin_caps"] = {pin: list(pair) for pin, pair in caps.items()}

    def place(self, item, row):
        sites = self.world["masters"][item["master"]]["sites"]
        item["x"] = round(self.cursor[row] * SITE, 6)
        item["y"] = round(row * HEIGHT, 6)
        self.cursor[row] += sites + GAP_SITES
        assert self.cursor[row] <= ROW_SITES, f"row {row} is full"
        self.world["instances"].append(item)

    def cell(self, name, master, pins, row=0):
        self.place({"name": name, "master": master, "pins": dict(pins)}, row)

    def flop(self, name, data, setup_ss=60.0, setup_ff=90.0, row=0):
        """A register whose D pin is an endpoint with the given setup slacks, and hold met."""
        self.place({"name": name, "master": FLOP, "pins": {"D": data, "CLK": "clk", "QN": f"q_{name}"}}, row)
        clock = self.world["clock"]
        clock["pins"].append(f"{name}/CLK")
        clock["instances"].append(name)
        clock["clocks"][f"{name}/CLK"] = ["clk"]
        self.world["endpoints"][f"{name}/D"] = {"func/SS": {"max": setup_ss, "min": 20.0},
                                                "func/FF": {"max": setup_ff, "min": 5.0}}

    def path(self, endpoint, cells):
        self.world["paths"][endpoint] = {"max": list(cells), "min": list(cells)}

    def effect(self, instance, master, changes, scenario="func/SS"):
        """Setup slack that a swap of the instance to the master moves, by endpoint."""
        entry = self.world["swap_effects"].setdefault(instance, {}).setdefault(master, {})
        for pin, delta in changes.items():
            entry.setdefault(scenario, {}).setdefault(pin, {})["max"] = delta

    def set(self, table, key, value):
        self.settings.setdefault(table, {})[key] = value

    def run(self):
        self.setup.extra = "\n" + "\n".join(
            f"[{table}]\n" + "".join(f"{key} = {json.dumps(value)}\n" for key, value in entries.items())
            for table, entries in self.settings.items())
        coordinator = self.setup.coordinator()

        # The coordinator's log lines go into the trial log too, so that each
        # trial can be put in the draw whose line follows it
        path = self.setup.folder / "trials.jsonl"
        logged = coordinator.log

        def log(text):
            with open(path, "a") as stream:
                stream.write(json.dumps({"cmd": "log", "text": text}) + "\n")
            logged(text)

        coordinator.log = log
        status = coordinator.run()
        return status, self.setup.report()


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def _entries(setup):
    path = setup.folder / "trials.jsonl"
    return [json.loads(line) for line in path.read_text().splitlines()] if path.exists() else []


def _trialled(setup, scenario="func/SS"):
    """Each trial of one scenario worker as a set of (op, instance)."""
    return [{(edit["op"], edit.get("source") or edit.get("instance")) for edit in entry["edits"]}
            for entry in _entries(setup) if entry["cmd"] == "trial" and entry["scenario"] == scenario]


def _ever_tried(setup, op, instance):
    return any((op, instance) in trial for trial in _trialled(setup))


def _draw_lines(setup):
    return [entry["text"] for entry in _entries(setup)
            if entry["cmd"] == "log" and ": setup draw " in entry["text"]]


def _draw_trials(setup, scenario="func/SS"):
    """The trials of one scenario worker grouped by the setup draw line that follows them."""
    found, waiting = [], []
    for entry in _entries(setup):
        if entry["cmd"] == "trial" and entry["scenario"] == scenario:
            waiting.append({(edit["op"], edit.get("source") or edit.get("instance")) for edit in entry["edits"]})
        elif entry["cmd"] == "log" and ": setup draw " in entry["text"]:
            found.append(waiting)
            waiting = []
    return found


def _left_out_lines(setup):
    return [entry["text"] for entry in _entries(setup)
            if entry["cmd"] == "log" and " left out, " in entry["text"]]


COUNT = re.compile(r"(?P<kind>[a-z_]+) (?P<number>\d+) \((?P<inner>[^)]*)\)")


def parse_counts(text):
    """Counts by kind from a draw line or report.txt's line, as report.json gives them.

    The text holds 'tried <kind> <n> (<outcome> <n>, ...)' and 'left out <kind>
    <n> (<code> <n>, ...)' groups; counts that are zero are left out of it."""
    found = {}
    tried, _, left = text.partition("left out ")
    for group, section in ((tried, "tried"), (left, "left")):
        for match in COUNT.finditer(group):
            entry = found.setdefault(match["kind"], {"trialled": 0, "left_out": {}})
            pairs = [item.strip().rsplit(" ", 1) for item in match["inner"].split(",") if item.strip()]
            if section == "tried":
                entry["trialled"] = int(match["number"])
                entry.update({name: int(value) for name, value in pairs})
            else:
                entry["left_out"] = {name: int(value) for name, value in pairs}
                assert sum(entry["left_out"].values()) == int(match["number"]), text
    return found


def normal(counts):
    """Counts by kind with zeros dropped, to compare texts that omit them with report.json."""
    found = {}
    for kind, entry in (counts or {}).items():
        item = {name: value for name, value in entry.items() if name != "left_out" and value}
        left = {code: value for code, value in (entry.get("left_out") or {}).items() if value}
        if left:
            item["left_out"] = left
        if item:
            found[kind] = item
    return found


def add_counts(total, counts):
    for kind, entry in counts.items():
        into = total.setdefault(kind, {})
        for name, value in entry.items():
            if name == "left_out":
                codes = into.setdefault("left_out", {})
                for code, number in value.items():
                    codes[code] = codes.get(code, 0) + number
            else:
                into[name] = into.get(name, 0) + value
    return total


def count_faults(counts):
    """What breaks the rules of a setup_trials entry: the sum of outcomes and the guarded share."""
    faults = []
    for kind, entry in counts.items():
        outcomes = sum(entry.get(name, 0) for name in OUTCOMES)
        if entry.get("trialled", 0) != outcomes:
            faults.append(f"{kind}: trialled {entry.get('trialled', 0)} against outcomes {outcomes}")
        if entry.get("guarded", 0) > entry.get("worse", 0) + entry.get("met", 0):
            faults.append(f"{kind}: guarded {entry['guarded']} over worse and met")
        if any(not isinstance(value, int) or value < 0 for value in (entry.get("left_out") or {}).values()):
            faults.append(f"{kind}: left_out {entry['left_out']}")
    return faults


def _round(report, number=1):
    return next(item for item in report["rounds"] if item["number"] == number)


def _trials_of(report, kind, number=1):
    entry = (_round(report, number).get("setup_trials") or {}).get(kind) or {}
    return {name: entry.get(name, 0) for name in ("trialled", *OUTCOMES, "guarded")} | \
        {"left_out": dict(entry.get("left_out") or {})}


def _report_text_counts(setup, number=1):
    """The setup counts line of a round in report.txt, its wrapped lines joined."""
    lines = (setup.folder / "out" / "report.txt").read_text().splitlines()
    joined = []
    for line in lines:
        if joined and line.startswith("        ") and not line.strip().startswith("round "):
            joined[-1] += " " + line.strip()
        else:
            joined.append(line)
    found = [line for line in joined if "setup candidates" in line]
    assert found, "report.txt has no line of setup candidate counts"
    return [parse_counts(line.split(":", 1)[1]) for line in found]


# ------------------------------------------------------------------
# Pin swap
# ------------------------------------------------------------------

def _swap_block(setup, side_ss=60.0, side_ff=40.0, late_extra=10.0):
    """u1's late signal enters at A and B carries the other signal.

    The arc from A is late_extra ps slower than from B at SS (0.4 of it at
    FF), so a swap gains at SS, where r2/D fails by 20 ps, and loses
    late_extra on the other signal. Its worst path ends at r8/D through
    u9, a second load of u1's output.
    """
    block = Block(setup)
    block.world["masters"][NAND]["functions"] = {"Y": "(!A) + (!B)"}
    block.arcs(NAND, {"A": [10.0 + late_extra, 20.0], "B": [10.0, 20.0]})
    block.arcs(NAND2, {"A": [10.0 + late_extra, 20.0], "B": [10.0, 20.0]})
    block.world["delay"][INV2] = dict(block.world["delay"][INV])
    block.flop("r1", "n_in")
    block.flop("r7", "n_in")
    block.cell("u1", NAND, {"A": "q_r1", "B": "q_r7", "Y": "n1"})
    block.cell("u2", INV, {"A": "n1", "Y": "n2"})
    block.cell("u9", INV, {"A": "n1", "Y": "n9"})
    block.flop("r2", "n2", setup_ss=-20.0, setup_ff=50.0, row=1)
    block.flop("r8", "n9", setup_ss=side_ss, setup_ff=side_ff, row=1)
    block.path("r2/D", ["r1", "u1", "u2"])
    block.world["fanout"] = {"u1/A": ["r2/D"], "u1/B": ["r8/D"]}
    block.world["cones"] = {"u1": ["r2/D", "r8/D"], "u2": ["r2/D"]}
    loss_ff = 0.4 * late_extra
    block.world["lever_effects"] = {"swap_pins u1": {"func/SS": {"r2/D": {"max": 25.0},
                                                                 "r8/D": {"max": -late_extra}},
                                                     "func/FF": {"r8/D": {"max": -loss_ff}}}}
    return block


@pytest.mark.parametrize("side_ff, left_out", [(-10.0, True), (40.0, False)],
                         ids=["other-input-fails-at-FF", "other-input-has-slack"])
def test_pin_swap_with_failing_other_input_is_left_out_untried(setup, side_ff, left_out):
    # At FF the swap costs r8/D 4 ps on a side path at -10 ps, 0.5 ps over t + M = 3.5 ps, and its
    # target r2/D meets there. With 40 ps at r8/D the floor is 0 and the swap goes to its trial.
    block = _swap_block(setup, side_ff=side_ff)
    _, report = block.run()

    counts = _trials_of(report, "pin_swap")
    assert _ever_tried(setup, "swap_pins", "u1") is not left_out
    if left_out:
        assert counts["trialled"] == 0
        assert counts["left_out"] == {"would_worsen": 1}
        assert not [change for change in report["changes"] if change["kind"] == "pin_swap"]
    else:
        assert counts["trialled"] == 1 and counts["accepted"] == 1
        assert counts["left_out"] == {}


@pytest.mark.parametrize("late_extra, tolerance, left_out", [(8.5, 0.5, False), (9.0, 0.5, True),
                                                             (8.5, 0.2, True)],
                         ids=["loss-3.4-inside", "loss-3.6-outside", "loss-3.4-tolerance-0.2"])
def test_pin_swap_margin_is_three_ps_over_the_tolerance(setup, late_extra, tolerance, left_out):
    # r8/D is the lower slack at FF (-10 ps against r2/D's +50), so F = -10 - t and the swap is
    # left out once its loss there (0.4 of late_extra) passes t + 3 ps.
    block = _swap_block(setup, side_ff=-10.0, late_extra=late_extra)
    block.set("acceptance", "tolerance_ps", tolerance)
    _, report = block.run()

    assert _ever_tried(setup, "swap_pins", "u1") is not left_out
    expected = {"would_worsen": 1} if left_out else {}
    assert _trials_of(report, "pin_swap")["left_out"] == expected


def test_pin_swap_passes_where_it_gains_though_its_side_path_fails(setup):
    # At SS r8/D fails by 5 ps and loses 10 ps, far past S - t - M = -8.5 ps. The swap gains there
    # (D = 15 ps over s = 10 ps), its own path at -20 ps sets the floor of -20.5 ps, and -15 ps
    # passes. At FF r8/D has 40 ps.
    block = _swap_block(setup, side_ss=-5.0, side_ff=40.0)
    block.world["lever_effects"]["swap_pins u1"]["func/SS"]["r8/D"] = {"max": 0.0}
    _, report = block.run()

    assert _ever_tried(setup, "swap_pins", "u1")
    assert _trials_of(report, "pin_swap")["left_out"] == {}


@pytest.mark.parametrize("late_ff, left_out", [(-30.0, False), (40.0, True)],
                         ids=["late-pin-lower", "late-pin-higher"])
def test_pin_swap_floor_takes_the_slack_through_its_late_pin(setup, late_ff, left_out):
    # At FF r2/D meets, r8/D (through B) is at -10 ps and loses 4 ps, and A also leads to r9/D.
    # With r9/D at -30 ps the slack through A sets the floor at -30.5 ps and -14 ps passes; with
    # r9/D at +40 ps the floor is r8/D's own -10.5 ps and -14 ps lies 0.5 ps past it.
    block = _swap_block(setup, side_ff=-10.0)
    block.flop("r9", "n_in", setup_ss=60.0, setup_ff=late_ff, row=2)
    block.world["fanout"]["u1/A"] = ["r2/D", "r9/D"]
    block.world["cones"]["u1"] = ["r2/D", "r8/D", "r9/D"]
    _, report = block.run()

    assert _ever_tried(setup, "swap_pins", "u1") is not left_out
    expected = {"would_worsen": 1} if left_out else {}
    assert _trials_of(report, "pin_swap")["left_out"] == expected


# ------------------------------------------------------------------
# Resize
# ------------------------------------------------------------------

def _resize_block(setup, side_ss=-30.0, added=1.0, target_ss=-20.0):
    """u2 on r2/D's path can be resized to INVx2, whose input takes `added` fF more on n1.

    n1's driver u1 slows by 10 ps a fF from A, so the loss at SS is 10 * added ps.
    u7, n1's other load, leads to r4/D with side_ss of setup slack at SS.
    """
    block = Block(setup)
    block.caps(INV2, {"A": (0.4, 0.5 + added)})
    block.flop("r1", "n_in")
    block.cell("u1", NAND, {"A": "q_r1", "B": "n_in", "Y": "n1"})
    block.cell("u2", INV, {"A": "n1", "Y": "n2"})
    block.cell("u7", INV, {"A": "n1", "Y": "n7"})
    block.flop("r2", "n2", setup_ss=target_ss, setup_ff=50.0, row=1)
    block.flop("r4", "n7", setup_ss=side_ss, setup_ff=50.0, row=1)
    block.path("r2/D", ["r1", "u1", "u2"])
    block.world["fanout"] = {"u7/A": ["r4/D"], "u2/A": ["r2/D"]}
    block.world["cones"] = {"u1": ["r2/D", "r4/D"], "u2": ["r2/D", "r4/D"]}
    block.effect("u2", INV2, {"r2/D": 25.0, "r4/D": -10.0 * added})
    return block


@pytest.mark.parametrize("side_ss, left_out", [(-30.0, True), (60.0, False)],
                         ids=["other-load-fails", "other-load-has-slack"])
def test_resize_whose_driver_feeds_a_failing_path_is_left_out(setup, side_ss, left_out):
    # The resize adds 1 fF on n1, so u1 is 10 ps slower and u7's path to r4/D falls from -30 ps
    # to -40 ps against a floor of -30.5 - 1 ps.
    block = _resize_block(setup, side_ss=side_ss)
    _, report = block.run()

    counts = _trials_of(report, "resize")
    assert _ever_tried(setup, "swap", "u2") is not left_out
    if left_out:
        assert counts["trialled"] == 0 and counts["left_out"] == {"would_worsen": 1}
    else:
        assert counts["trialled"] == 1 and counts["accepted"] == 1 and counts["left_out"] == {}


@pytest.mark.parametrize("added, left_out", [(0.14, False), (0.16, True)],
                         ids=["loss-1.4-inside", "loss-1.6-outside"])
def test_resize_margin_is_one_ps_over_the_tolerance(setup, added, left_out):
    block = _resize_block(setup, side_ss=-30.0, added=added)
    _, report = block.run()

    assert _ever_tried(setup, "swap", "u2") is not left_out
    expected = {"would_worsen": 1} if left_out else {}
    assert _trials_of(report, "resize")["left_out"] == expected


@pytest.mark.parametrize("target_ss, left_out", [(-20.0, False), (-6.0, True)],
                         ids=["own-target-lower", "own-target-higher"])
def test_side_path_ending_at_own_target_takes_the_lower_floor(setup, target_ss, left_out):
    # u2 drives r2/D and r5/D, both its targets, and u7's path ends at r5/D (-8 ps). A loss of
    # 10 ps takes it to -18 ps. With r2/D at -20 ps the floor is -20.5 ps and the resize is only
    # moving slack between its own paths; with r2/D at -6 ps the floor is r5/D's -8.5 ps.
    block = _resize_block(setup, side_ss=60.0, target_ss=target_ss)
    block.flop("r5", "n2", setup_ss=-8.0, setup_ff=50.0, row=2)
    block.path("r5/D", ["r1", "u1", "u2"])
    block.world["fanout"]["u7/A"] = ["r5/D"]
    block.world["cones"]["u2"] = ["r2/D", "r4/D", "r5/D"]
    block.effect("u2", INV2, {"r2/D": 25.0, "r5/D": 4.0, "r4/D": 0.0})
    _, report = block.run()

    assert _ever_tried(setup, "swap", "u2") is not left_out
    expected = {"would_worsen": 1} if left_out else {}
    assert _trials_of(report, "resize")["left_out"] == expected


@pytest.mark.parametrize("start_ss, left_out", [(-20.0, False), (-12.0, True)],
                         ids=["start-below-now", "start-near-now"])
def test_target_that_gained_keeps_its_start_as_its_floor(setup, start_ss, left_out):
    # The first draw leaves out u2's resize, whose 0.5 fF on n1 slows u1 by 5 ps and takes r4/D
    # from -30 ps to -35 ps, and resizes u1, which raises r4/D to -15 ps and r2/D by 8 ps. In the
    # second draw, with r2/D from a start of -20 ps taken at the lower of now and its start, the
    # floor is -20.5 ps and -20 ps passes. From a start of -12 ps the floor is r4/D's -15.5 ps.
    block = _resize_block(setup, side_ss=-30.0, added=0.5, target_ss=start_ss)
    block.arcs(NAND2, {"A": [5.0, 10.0], "B": [5.0, 10.0]})
    block.world["swap_effects"]["u2"] = {}
    block.effect("u1", NAND2, {"r2/D": 8.0, "r4/D": 15.0})
    block.effect("u2", INV2, {"r2/D": 4.0, "r4/D": -5.0})
    _, report = block.run()

    masters = [edit["master"] for entry in _entries(setup)
               if entry["cmd"] == "trial" and entry["scenario"] == "func/SS" for edit in entry["edits"]]
    assert masters[:1] == [NAND2]
    assert (INV2 in masters) is not left_out
    draws = len(_draw_lines(setup))
    assert draws >= 2
    expected = {"would_worsen": draws if left_out else 1}
    assert _trials_of(report, "resize")["left_out"] == expected


@pytest.mark.parametrize("side_ss, left_out", [(-30.0, True), (60.0, False)],
                         ids=["other-load-fails", "other-load-has-slack"])
def test_resize_driven_by_a_register_is_read_on_its_clock_arc(setup, side_ss, left_out):
    # u1 is driven by r1. Its resize adds 1 fF on q_r1, which slows r1's clock-to-output arc by
    # 20 ps, and u3, q_r1's other load, leads to r3/D.
    block = Block(setup)
    block.arcs(NAND2, {"A": [5.0, 10.0], "B": [5.0, 10.0]})
    block.caps(NAND, {"A": (0.4, 0.5), "B": (0.4, 0.5)})
    block.caps(NAND2, {"A": (0.4, 1.5), "B": (0.4, 1.5)})
    block.arcs(FLOP, {"CLK": [40.0, 20.0]})
    block.world["delay"][INV2] = dict(block.world["delay"][INV])
    block.flop("r1", "n_in")
    block.cell("u1", NAND, {"A": "q_r1", "B": "n_in", "Y": "n1"})
    block.cell("u2", INV, {"A": "n1", "Y": "n2"})
    block.cell("u3", BUF, {"A": "q_r1", "Y": "n3"})
    block.flop("r2", "n2", setup_ss=-20.0, setup_ff=50.0, row=1)
    block.flop("r3", "n3", setup_ss=side_ss, setup_ff=50.0, row=1)
    block.path("r2/D", ["r1", "u1", "u2"])
    block.world["fanout"] = {"u3/A": ["r3/D"], "u1/A": ["r2/D"]}
    block.world["cones"] = {"u1": ["r2/D", "r3/D"], "u2": ["r2/D"]}
    block.effect("u1", NAND2, {"r2/D": 25.0})
    _, report = block.run()

    assert _ever_tried(setup, "swap", "u1") is not left_out
    expected = {"would_worsen": 1} if left_out else {}
    assert _trials_of(report, "resize")["left_out"] == expected


def test_vt_swap_is_left_to_its_trial_where_a_resize_is_left_out(setup):
    # INVx1_L's input takes as much more capacitance on n1 as INVx2_R's, 1 fF or 10 ps at u1, and
    # u7's path to r4/D is at -30 ps. The resize of u2 is left out, and its Vt swap goes to trial.
    block = _resize_block(setup, side_ss=-30.0)
    inv_l = "INVx1_ASAP7_75t_L"
    block.set("cells", "vt_order", ["_ASAP7_75t_R", "_ASAP7_75t_L"])
    block.caps(inv_l, {"A": (0.4, 1.5)})
    block.world["delay"][inv_l] = {"SS": 16.0, "FF": 6.4}
    block.arcs("NAND2x1_ASAP7_75t_L", {"A": [10.0, 10.0], "B": [10.0, 10.0]})
    block.effect("u2", inv_l, {"r2/D": 25.0, "r4/D": -10.0})
    _, report = block.run()

    masters = [edit["master"] for entry in _entries(setup)
               if entry["cmd"] == "trial" and entry["scenario"] == "func/SS"
               for edit in entry["edits"] if edit.get("instance") == "u2"]
    assert inv_l in masters and INV2 not in masters
    assert _trials_of(report, "vt_swap")["trialled"] >= 1
    assert _trials_of(report, "vt_swap")["left_out"] == {}
    assert _trials_of(report, "resize")["left_out"] == {"would_worsen": 1}


@pytest.mark.parametrize("pins_on_net, left_out", [(("A", "B"), True), (("A",), False)],
                         ids=["two-pins-2-ps", "one-pin-1-ps"])
def test_resize_adds_the_capacitance_of_every_pin_on_the_net(setup, pins_on_net, left_out):
    # Each input of NAND2x2 takes 0.1 fF more than NAND2x1's, and r1 slows by 10 ps a fF. With
    # both of u1's inputs on q_r1 the loss is 2 ps against t + M = 1.5 ps; with one it is 1 ps.
    block = Block(setup)
    block.arcs(NAND2, {"A": [5.0, 10.0], "B": [5.0, 10.0]})
    block.caps(NAND, {"A": (0.4, 0.5), "B": (0.4, 0.5)})
    block.caps(NAND2, {"A": (0.4, 0.6), "B": (0.4, 0.6)})
    block.arcs(FLOP, {"CLK": [40.0, 10.0]})
    block.world["delay"][INV2] = dict(block.world["delay"][INV])
    block.flop("r1", "n_in")
    block.cell("u1", NAND, {pin: ("q_r1" if pin in pins_on_net else "n_in") for pin in ("A", "B")} | {"Y": "n1"})
    block.cell("u2", INV, {"A": "n1", "Y": "n2"})
    block.cell("u3", BUF, {"A": "q_r1", "Y": "n3"})
    block.flop("r2", "n2", setup_ss=-20.0, setup_ff=50.0, row=1)
    block.flop("r3", "n3", setup_ss=-30.0, setup_ff=50.0, row=1)
    block.path("r2/D", ["r1", "u1", "u2"])
    block.world["fanout"] = {"u3/A": ["r3/D"], "u1/A": ["r2/D"]}
    block.world["cones"] = {"u1": ["r2/D", "r3/D"], "u2": ["r2/D"]}
    block.effect("u1", NAND2, {"r2/D": 25.0})
    _, report = block.run()

    assert _ever_tried(setup, "swap", "u1") is not left_out
    expected = {"would_worsen": 1} if left_out else {}
    assert _trials_of(report, "resize")["left_out"] == expected


def _fanout_block(setup, side_ss):
    """u1 on r2/D's path drives u2 on the path and u5, u6 off it, whose endpoints have slack.

    u1's input A is on n0, driven by d0 at 10 ps a fF, and n0's other load u7
    leads to r4/D with side_ss of setup slack at SS.
    """
    block = Block(setup)
    block.caps(NAND, {"A": (0.4, 0.5), "B": (0.4, 0.5)})
    block.caps(INV, {"A": (0.4, 0.5)})
    block.world["delay"][INV2] = dict(block.world["delay"][INV])
    block.flop("r1", "n_in")
    block.cell("d0", NAND, {"A": "q_r1", "B": "n_in", "Y": "n0"})
    block.cell("u1", NAND, {"A": "n0", "B": "n_in", "Y": "n1"})
    block.cell("u2", INV, {"A": "n1", "Y": "n2"})
    block.cell("u5", INV, {"A": "n1", "Y": "n5"}, row=2)
    block.cell("u6", INV, {"A": "n1", "Y": "n6"}, row=2)
    block.cell("u7", INV, {"A": "n0", "Y": "n7"}, row=2)
    block.flop("r2", "n2", setup_ss=-20.0, setup_ff=50.0, row=1)
    block.flop("r4", "n7", setup_ss=side_ss, setup_ff=50.0, row=1)
    block.flop("r5", "n5", setup_ss=60.0, setup_ff=50.0, row=3)
    block.flop("r6", "n6", setup_ss=60.0, setup_ff=50.0, row=3)
    block.path("r2/D", ["r1", "d0", "u1", "u2"])
    block.world["fanout"] = {"u7/A": ["r4/D"], "u5/A": ["r5/D"], "u6/A": ["r6/D"], "u2/A": ["r2/D"]}
    block.world["cones"] = {"u1": ["r2/D", "r5/D", "r6/D"], "u2": ["r2/D"], "d0": ["r2/D", "r4/D"]}
    return block


@pytest.mark.parametrize("side_ss, left_out", [(-30.0, True), (60.0, False)],
                         ids=["other-load-fails", "other-load-has-slack"])
def test_clone_loads_its_input_net_like_a_resize(setup, side_ss, left_out):
    # The copy of u1 adds its A pin (1 fF, as the stand-in Liberty gives every input of a cell
    # with functions) to n0, so d0 is 10 ps slower and u7's path to r4/D falls from -30 ps to
    # -40 ps against a floor of -30.5 - 1 ps.
    block = _fanout_block(setup, side_ss)
    block.world["masters"][NAND]["functions"] = {"Y": "(!A) + (!B)"}
    del block.world["masters"][NAND]["pin_caps"]
    block.world["lever_effects"] = {"clone u1": {"func/SS": {"r2/D": {"max": 25.0}}}}
    _, report = block.run()

    assert _ever_tried(setup, "clone", "u1") is not left_out
    counts = _trials_of(report, "clone")
    assert counts["left_out"] == ({"would_worsen": 1} if left_out else {})
    assert counts["trialled"] == (0 if left_out else 1)


@pytest.mark.parametrize("buffer_cap, left_out", [(1.5, True), (0.6, False)],
                         ids=["buffer-loads-more", "buffer-loads-less"])
def test_buffer_is_tested_only_where_it_adds_load(setup, buffer_cap, left_out):
    # A buffer that takes u5 and u6 (0.5 fF each) off n1 and puts its own input there. At 1.5 fF
    # the net gains 0.5 fF, so u1 is 5 ps slower from A, and the path load u2/A that u1 keeps
    # stands at -20 ps against its own floor of -20.5 - 1 ps. At 0.6 fF the net loses load and
    # the buffer is not tested.
    block = _fanout_block(setup, 60.0)
    block.arcs(NAND, {"A": [10.0, 10.0], "B": [10.0, 10.0]})
    block.caps(BUF, {"A": (0.4, buffer_cap)})
    block.set("cells", "buffers", [BUF])
    block.world["delay"][BUF] = {"SS": 2.0, "FF": 1.0}
    _, report = block.run()

    tried = any(op == "insert" for trial in _trialled(setup) for op, _ in trial)
    counts = _trials_of(report, "buffer")
    assert counts["left_out"] == ({"would_worsen": 1} if left_out else {})
    assert tried is not left_out


# ------------------------------------------------------------------
# Counted trials
# ------------------------------------------------------------------

def _crowd_block(setup, added):
    """Three resizes that rank first, each on a net whose other load leads to r_z/D at -30 ps.

    d_k drives c_k (on e_k/D's path, -20 ps) and s_k (to z_k/D). A resize of c_k adds `added`
    fF on m_k and slows d_k by 10 ps a fF. u3's resize on r3/D (-10 ps) saves 3 ps for two
    sites and ranks last. BUFx4's input has BUFx2's capacitance, so it loses nothing on
    side paths.
    """
    block = Block(setup)
    block.caps(INV2, {"A": (0.4, 0.5 + added)})
    block.world["delay"][BUF4] = {"SS": 12.0, "FF": 5.0}
    block.caps(BUF, {"A": (0.4, 0.5)})
    block.caps(BUF4, {"A": (0.4, 0.5)})
    for index in range(3):
        row = 2 * index
        launch = f"a{index}"
        block.flop(launch, "n_in", row=row)
        block.cell(f"d{index}", NAND, {"A": f"q_{launch}", "B": "n_in", "Y": f"m{index}"}, row=row)
        block.cell(f"c{index}", INV, {"A": f"m{index}", "Y": f"n_c{index}"}, row=row)
        block.cell(f"s{index}", INV, {"A": f"m{index}", "Y": f"n_s{index}"}, row=row)
        block.flop(f"e{index}", f"n_c{index}", setup_ss=-20.0, setup_ff=50.0, row=row + 1)
        block.flop(f"z{index}", f"n_s{index}", setup_ss=-30.0, setup_ff=50.0, row=row + 1)
        block.path(f"e{index}/D", [launch, f"d{index}", f"c{index}"])
        block.world["fanout"][f"s{index}/A"] = [f"z{index}/D"]
        block.world["cones"][f"c{index}"] = [f"e{index}/D", f"z{index}/D"]
        block.effect(f"c{index}", INV2, {f"e{index}/D": 25.0})
    block.flop("r1", "n_in", row=6)
    block.cell("u1", NAND, {"A": "q_r1", "B": "n_in", "Y": "n1"}, row=6)
    block.cell("u3", BUF, {"A": "n1", "Y": "n3"}, row=6)
    block.flop("r3", "n3", setup_ss=-10.0, setup_ff=50.0, row=7)
    block.path("r3/D", ["r1", "u1", "u3"])
    block.world["cones"]["u3"] = ["r3/D"]
    block.effect("u3", BUF4, {"r3/D": 12.0})
    block.set("rounds", "batch", 1)
    block.set("repair", "trials", 1)
    return block


@pytest.mark.parametrize("added, left_out", [(1.0, True), (0.05, False)],
                         ids=["three-left-out", "none-left-out"])
def test_left_out_candidates_use_no_counted_trial(setup, added, left_out):
    # With one trial a round, the round's only trial is u3's resize when the three better ranked
    # resizes are left out. When they are not, one of them takes the trial and u3 is never tried.
    block = _crowd_block(setup, added)
    _, report = block.run()

    trials = _trialled(setup)
    assert len(trials) == 1
    assert (trials[0] == {("swap", "u3")}) is left_out
    record = _round(report)
    assert record["trials"] == 1 and record["stop"] == "trials"
    counts = _trials_of(report, "resize")
    assert counts["trialled"] == 1
    assert counts["left_out"] == ({"would_worsen": 3} if left_out else {})


# ------------------------------------------------------------------
# Trial counts by outcome
# ------------------------------------------------------------------

def _stripe(block, index, gain=25.0, others=None, setup_ss=-20.0):
    """a<k> drives d<k> (NAND2x1) into c<k> (INVx1) into e<k>/D.

    c<k> is the only load of d<k>, so its resize has no side pin, and its
    trial moves e<k>/D by gain and the endpoints of others as given. The
    NAND keeps the two registers from looking like a synchronizer chain."""
    row = index % ROWS
    block.flop(f"a{index}", "n_in", row=row)
    block.cell(f"d{index}", NAND, {"A": f"q_a{index}", "B": "n_in", "Y": f"m{index}"}, row=row)
    block.cell(f"c{index}", INV, {"A": f"m{index}", "Y": f"n_c{index}"}, row=row)
    block.flop(f"e{index}", f"n_c{index}", setup_ss=setup_ss, setup_ff=50.0, row=row)
    block.path(f"e{index}/D", [f"a{index}", f"d{index}", f"c{index}"])
    block.world["cones"][f"c{index}"] = [f"e{index}/D", *(others or {})]
    block.effect(f"c{index}", INV2, {f"e{index}/D": gain, **(others or {})})


def _lone_flop(block, name, setup_ss, row):
    """An endpoint with no drawn path, which a stripe's resize can move."""
    block.flop(name, "n_in", setup_ss=setup_ss, setup_ff=50.0, row=row)


def _outcome_block(setup):
    """One resize for each outcome, tried one at a time, and one left out.

    c1 is kept, c2 takes w2/D (-5 ps) 5 ps worse, c3 takes m3/D (+3 ps) to -4 ps, c5 moves
    nothing, c6 takes the scenario's worst endpoint W/D 0.3 ps worse (within t), and the
    workers refuse c7's edit. c8's resize is left out for its side load s8. The guard band
    is zero, so no rejection is a guarded one.
    """
    block = Block(setup)
    _lone_flop(block, "W", -30.0, 7)
    _lone_flop(block, "w2", -5.0, 7)
    _lone_flop(block, "m3", 3.0, 7)
    _stripe(block, 1)
    _stripe(block, 2, others={"w2/D": -5.0})
    _stripe(block, 3, others={"m3/D": -7.0})
    _stripe(block, 5, gain=0.0)
    _stripe(block, 6, others={"W/D": -0.3})
    _stripe(block, 7)
    block.world["trial_errors"] = {"swap c7": {"scenarios": ["func/FF"], "code": "bad_request",
                                               "message": "eco: c7/A is not a load of m7"}}

    # c8 behind its own driver, whose other load leads to z8/D at -25 ps
    block.flop("a8", "n_in", row=0)
    block.cell("d8", NAND, {"A": "q_a8", "B": "n_in", "Y": "m8"}, row=0)
    block.cell("c8", INV, {"A": "m8", "Y": "n_c8"}, row=0)
    block.cell("s8", INV, {"A": "m8", "Y": "n_s8"}, row=0)
    block.flop("e8", "n_c8", setup_ss=-20.0, setup_ff=50.0, row=4)
    block.flop("z8", "n_s8", setup_ss=-25.0, setup_ff=50.0, row=4)
    block.path("e8/D", ["a8", "d8", "c8"])
    block.world["fanout"]["s8/A"] = ["z8/D"]
    block.world["cones"]["c8"] = ["e8/D", "z8/D"]
    block.effect("c8", INV2, {"e8/D": 25.0, "z8/D": -10.0})

    block.set("rounds", "batch", 1)
    block.set("acceptance", "guard_band_ps", 0.0)
    return block


def test_setup_trials_count_each_outcome_once(setup):
    block = _outcome_block(setup)
    _, report = block.run()

    counts = _trials_of(report, "resize")
    assert {name: counts[name] for name in OUTCOMES} == {name: 1 for name in OUTCOMES}
    assert counts["trialled"] == 6 and counts["guarded"] == 0
    assert not count_faults(_round(report)["setup_trials"])
    assert sorted(_round(report)["setup_trials"]) == ["resize"]

    # Every resize that went into a trial is counted once, and c8 never went into one
    tried = {instance for trial in _trialled(setup) for op, instance in trial if op == "swap"}
    assert tried == {"c1", "c2", "c3", "c5", "c6", "c7"}

    # c8 is left out in every draw, which builds it again from the slacks as they then stand
    draws = len(_draw_lines(setup))
    assert draws == _round(report)["draws"] >= 2
    assert counts["left_out"] == {"would_worsen": draws}


def test_setup_trials_match_the_draw_lines_and_report_text(setup):
    block = _outcome_block(setup)
    _, report = block.run()
    counts = _round(report)["setup_trials"]

    lines = _draw_lines(setup)
    assert lines
    by_draw = [parse_counts(line) for line in lines]
    total = {}
    for draw in by_draw:
        add_counts(total, draw)
    assert normal(total) == normal(counts)

    # Each draw line gives the trials of its own draw
    for draw, trials in zip(by_draw, _draw_trials(setup)):
        resized = {instance for trial in trials for op, instance in trial if op == "swap"}
        assert draw.get("resize", {}).get("trialled", 0) == len(resized)
        assert not count_faults(draw)

    texts = _report_text_counts(setup)
    assert [normal(item) for item in texts] == [normal(counts)]


def test_guarded_counts_the_rejections_of_the_guard_band_alone(setup):
    # With the first round's guard band of 5 ps: c2 takes w2/D (-5 ps) to -10 ps and c3 takes
    # m3/D (+3 ps) to -4 ps, both rejected with or without the band. c4's m4/D (+3 ps) and c9's
    # v9/D (-5 ps) do not move and fail only once the band is taken off their predicted values.
    block = Block(setup)
    _lone_flop(block, "w2", -5.0, 7)
    _lone_flop(block, "m3", 3.0, 7)
    _lone_flop(block, "m4", 3.0, 7)
    _lone_flop(block, "v9", -5.0, 7)
    _stripe(block, 1)
    _stripe(block, 2, others={"w2/D": -5.0})
    _stripe(block, 3, others={"m3/D": -7.0})
    _stripe(block, 4, others={"m4/D": 0.0})
    _stripe(block, 9, others={"v9/D": 0.0})
    block.set("rounds", "batch", 1)
    _, report = block.run()

    counts = _trials_of(report, "resize")
    assert (counts["accepted"], counts["worse"], counts["met"]) == (1, 2, 2)
    assert counts["guarded"] == 2
    assert not count_faults(_round(report)["setup_trials"])


def test_halved_batches_count_each_candidate_once(setup):
    # Batches as large as the queue allows: the failing members are found by halving, so some
    # resizes take several trials, and each is still counted once.
    block = _outcome_block(setup)
    del block.settings["rounds"]["batch"]
    _, report = block.run()
    counts = _round(report)["setup_trials"]

    assert not count_faults(counts)
    trials = _trialled(setup)
    tried = [instance for trial in trials for op, instance in trial if op == "swap"]
    assert len(tried) > len(set(tried)), "no resize took more than one trial"
    assert counts["resize"]["trialled"] == len(set(tried))
    total = {}
    for line in _draw_lines(setup):
        add_counts(total, parse_counts(line))
    assert normal(total) == normal(counts)


# ------------------------------------------------------------------
# Reason of a candidate left out
# ------------------------------------------------------------------

def test_left_out_candidate_gives_its_side_pin_and_is_no_rejected_candidate(setup):
    block = _outcome_block(setup)
    _, report = block.run()

    # would_worsen at s8/A in func/SS, no start value, S - L = -25 - 10 ps
    lines = [line for line in _left_out_lines(setup) if "would_worsen" in line]
    assert lines
    for line in lines:
        assert "s8/A" in line and "func/SS" in line
        assert re.search(r"predicted -35(\.0+)?\b", line), line

    # e8/D stays failing, and c8, which had no trial, is not among the rejected candidates of its path
    violation = next(item for item in report["violations"]
                     if item["pin"] == "e8/D" and item["kind"] == "setup" and item["scenario"] == "func/SS")
    assert violation["status"] == "left"
    rejected = ((violation["reason"].get("figures") or {}).get("cells") or {}).get("rejected", [])
    assert not [entry for entry in rejected if '"c8"' in json.dumps(entry)], violation["reason"]


# ------------------------------------------------------------------
# The count readers on bad input
# ------------------------------------------------------------------

@pytest.mark.parametrize("entry", [
    {"trialled": 3, "accepted": 1, "worse": 1},
    {"trialled": 1, "accepted": 1, "guarded": 1},
    {"trialled": 2, "worse": 1, "met": 1, "guarded": 3},
    {"trialled": 0, "left_out": {"would_worsen": -1}},
], ids=["outcomes-short", "guarded-accepted", "guarded-over", "negative-left-out"])
def test_count_faults_finds_a_broken_entry(entry):
    assert count_faults({"resize": entry})


def test_draw_line_reader_gives_counts_and_codes():
    line = ("round 1: setup draw 2 over 9 failing endpoints, tried pin_swap 2 (worse 1, guarded 1, "
            "met 1), resize 3 (accepted 2, no_gain 1); left out resize 4 (would_worsen 4); accepted 2")
    assert parse_counts(line) == {
        "pin_swap": {"trialled": 2, "worse": 1, "guarded": 1, "met": 1, "left_out": {}},
        "resize": {"trialled": 3, "accepted": 2, "no_gain": 1, "left_out": {"would_worsen": 4}}}
    with pytest.raises(AssertionError):
        parse_counts("left out resize 4 (would_worsen 3)")
