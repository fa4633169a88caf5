# ------------------------------------------------------------------
# test_front_end.py  Front-end marker refusals with stand-in workers
# ------------------------------------------------------------------

import hashlib
import json

import pytest

SITE = 0.054
HEIGHT = 0.27
FLAVOURS = ("R", "L", "SL")

# Kit widths in sites, pins and Liberty functions of the masters beside which
# the committed neighbour file records markers
KIT = {
    "AO332x1": (11, ["A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"], "(A1 * A2 * A3) + (B1 * B2 * B3) + (C1 * C2)"),
    "AO332x2": (12, ["A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"], "(A1 * A2 * A3) + (B1 * B2 * B3) + (C1 * C2)"),
    "OA332x1": (11, ["A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"], "(A1 + A2 + A3) * (B1 + B2 + B3) * (C1 + C2)"),
    "AO22x1": (9, ["A1", "A2", "B1", "B2"], "(A1 * A2) + (B1 * B2)"),
    "BUFx8": (12, ["A"], "A"),
}


def kit_name(base, flavour="R"):
    return f"{base}_ASAP7_75t_{flavour}"


def add_master(world, base, sites, inputs, function, leakage=80.0):
    shapes = hashlib.sha256(base.encode()).hexdigest()
    for flavour, factor in zip(FLAVOURS, (1.0, 8.0, 90.0)):
        pins = {pin: {"direction": "INPUT", "use": "SIGNAL"} for pin in inputs}
        pins["Y"] = {"direction": "OUTPUT", "use": "SIGNAL"}
        world["masters"][kit_name(base, flavour)] = {
            "class": "CORE", "width": round(sites * SITE, 6), "height": HEIGHT, "sites": sites, "pins": pins,
            "shapes": shapes, "leakage": leakage * factor, "functions": {"Y": function}}


def kit_world(setup):
    """The base world with the kit's marker masters, its hold and setup failures cleared."""
    world = setup.world
    for base, (sites, inputs, function) in KIT.items():
        add_master(world, base, sites, inputs, function)
    world["endpoints"]["r2/D"]["func/SS"]["max"] = 50.0
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    del world["swap_effects"]
    instance(world, "big0")["y"] = 5.4
    return world


def instance(world, name):
    return next(item for item in world["instances"] if item["name"] == name)


def place(world, name, site, y=0.0):
    item = instance(world, name)
    item["x"], item["y"] = round(site * SITE, 6), y


def add_cell(world, name, base, site, y=0.0, flavour="R", output=None):
    """A start cell of a marker master with every input on n_in and its output on a port."""
    master = world["masters"][kit_name(base, flavour)]
    pins = {pin: "n_in" for pin, item in master["pins"].items() if item["direction"] == "INPUT"}
    pins["Y"] = output or f"n_{name}"
    world["instances"].append({"name": name, "master": kit_name(base, flavour), "x": round(site * SITE, 6),
                               "y": y, "pins": pins})
    if output is None:
        world["ports"].append({"name": f"o_{name}", "direction": "OUTPUT", "net": pins["Y"]})


def rows(world, *spans):
    """Rows as (y, first site, sites)."""
    world["rows"] = [{"name": f"row{index}", "x": round(first * SITE, 6), "y": y, "sites": count, "orient": "R0"}
                     for index, (y, first, count) in enumerate(spans)]


def refused(report, number=1):
    return next(item for item in report["rounds"] if item["number"] == number)["front_end_refused"]


def changes(report, kind, status=None):
    return [change for change in report["changes"]
            if change["kind"] == kind and (status is None or change["status"] == status)]


def violation(report, pin, kind):
    return next(item for item in report["violations"] if item["pin"] == pin and item["kind"] == kind)


def single_round(setup):
    setup.extra += "\n[rounds]\nwiring = 1\nwire_free = false\n"


# ------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------

def hold_world(setup):
    """r3/D fails hold at FF by 8 ps, mended by one HB1xp67 (4 sites) at the nearest run to r3.

    r3 takes sites 150 to 169 of row 0, and a tap at site 149 keeps the run on r3's left at
    site 145, 13 sites from r3's centre. The first run on r3's right, at site 170, is 12
    sites from it and is the nearest.
    """
    world = kit_world(setup)
    world["endpoints"]["r3/D"]["func/FF"]["min"] = -8.0
    place(world, "tap0", 149)
    place(world, "r3", 150)
    return world


def delay_site(report):
    delays = changes(report, "delay", "kept")
    assert len(delays) == 1
    edit = delays[0]["edits"][0]
    assert edit["loads"] == ["r3/D"]
    return round(edit["x"] / SITE), edit["y"]


@pytest.mark.parametrize("gap, expected", [(0, 170), (1, 145), (2, 145), (3, 145), (4, 170)])
def test_new_buffer_keeps_out_of_reach_of_the_left_edge(setup, gap, expected):
    # The markers of an AO332x1 reach 0.183 um left of its edge (box 17 nm over the edge, grown
    # by 144 nm and 22 nm), so a cell that ends 1 to 3 sites short of it is refused. The run
    # that abuts it is allowed, since HB1xp67 is no master the file lists against it, and so
    # is the run 4 sites short (0.216 um).
    world = hold_world(setup)
    add_cell(world, "a1", "AO332x1", 174 + gap)
    single_round(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    assert delay_site(report) == (expected, 0.0)
    assert violation(report, "r3/D", "hold")["status"] == "fixed"
    assert sum(refused(report).values()) == (1 if expected == 145 else 0)


@pytest.mark.parametrize("side", ["above", "below"])
@pytest.mark.parametrize("origin, expected", [(165, 170), (166, 145), (172, 145), (177, 145), (178, 170)])
def test_new_buffer_keeps_out_of_reach_in_the_rows_above_and_below(setup, side, origin, expected):
    # The AO332x1 sits alone in a short row above or below r3's row. Its markers reach from
    # 0.183 um left of its origin to 0.237 um right of it and 0.181 um past its row edges, so
    # the run at site 170 is refused with the AO332x1's origin from site 166 to site 177.
    world = hold_world(setup)
    full, short = (0.0, HEIGHT) if side == "below" else (HEIGHT, 0.0)
    for item in world["instances"]:
        if item["name"] != "big0":
            item["y"] = full
    add_cell(world, "a1", "AO332x1", origin, short)
    if side == "below":
        rows(world, (0.0, 0, 200), (HEIGHT, origin, 11))
    else:
        rows(world, (0.0, origin, 11), (HEIGHT, 0, 200))
    single_round(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    assert delay_site(report) == (expected, full)
    assert violation(report, "r3/D", "hold")["status"] == "fixed"
    assert sum(refused(report).values()) == (1 if expected == 145 else 0)


def test_refused_run_is_held_back_whole(setup):
    # The run at site 170 ends one site short of the AO332x1 and is refused whole, so the run
    # at site 171 that abuts it, 13 sites from r3's centre, is not taken. With the tap moved to
    # site 147, the next run is the one at site 143, 15 sites from it.
    world = hold_world(setup)
    place(world, "tap0", 147)
    add_cell(world, "a1", "AO332x1", 175)
    single_round(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    assert delay_site(report) == (143, 0.0)
    assert sum(refused(report).values()) == 1


def clone_world(setup, base, origin):
    """u1 of master base drives r2/D's path and the two inverters u7 and u8 off it.

    r2/D fails setup by 20 ps at SS, and only a clone of u1 mends it. The AO332x1 a1 ends
    row 0 at site origin + 11, and a tap stands the clone's width and five sites more to its
    left. u7 and u8 sit alone in short rows above, 10 sites either side of the centre of the
    run that abuts a1, so that run is the clone's nearest.
    """
    world = kit_world(setup)
    world["endpoints"]["r2/D"]["func/SS"]["max"] = -20.0
    sites = world["masters"][kit_name(base)]["sites"]
    item = instance(world, "u1")
    item["master"] = kit_name(base)
    item["pins"] = {pin: "q1" for pin in KIT[base][1]} | {"Y": "n1"}
    place(world, "r3", 100)
    place(world, "u3", 125)
    place(world, "tap0", 130)
    world["instances"].append({"name": "tap1", "master": "TAPCELL_ASAP7_75t_R",
                               "x": round((origin - sites - 5) * SITE, 6), "y": 0.0, "pins": {}})
    add_cell(world, "a1", "AO332x1", origin)
    centre = origin - sites / 2.0
    world["instances"] += [
        {"name": "u7", "master": "INVx1_ASAP7_75t_R", "x": round((centre - 11.5) * SITE, 6), "y": HEIGHT,
         "pins": {"A": "n1", "Y": "n7"}},
        {"name": "u8", "master": "INVx1_ASAP7_75t_R", "x": round((centre + 8.5) * SITE, 6), "y": 2 * HEIGHT,
         "pins": {"A": "n1", "Y": "n8"}}]
    world["ports"] += [{"name": "o7", "direction": "OUTPUT", "net": "n7"},
                       {"name": "o8", "direction": "OUTPUT", "net": "n8"}]
    rows(world, (0.0, 0, origin + 11), (HEIGHT, centre - 11.5, 3), (2 * HEIGHT, centre + 8.5, 3))
    world["lever_effects"] = {"clone u1": {"func/SS": {"r2/D": {"max": 25.0}}, "func/FF": {"r2/D": {"max": 5.0}}}}
    # Arcs of 10 ps and 20 ps a fF at SS, so that the estimate finds a saving in the clone
    world["arcs"] = {kit_name(base): {pin: [10.0, 20.0] for pin in KIT[base][1]}}
    return world


def clone_site(report):
    clones = changes(report, "clone", "kept")
    assert len(clones) == 1
    edit = clones[0]["edits"][0]
    assert edit["source"] == "u1" and edit["loads"] == ["u7/A", "u8/A"]
    return round(edit["x"] / SITE), edit["y"]


def test_clone_of_an_ao22x1_does_not_abut_the_left_side(setup):
    # AO22x1 against the AO332x1's left side moves the box of one of its markers. Its last
    # site is held back, the run one site further off is within reach, and the next run is
    # left of the tap.
    clone_world(setup, "AO22x1", 189)
    single_round(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    assert clone_site(report) == (189 - 9 - 5 - 9, 0.0)
    assert violation(report, "r2/D", "setup")["status"] == "fixed"


def test_new_bufx8_may_abut_the_left_side(setup):
    # BUFx8 there takes the AO332x1's 11 markers away and adds none
    clone_world(setup, "BUFx8", 189)
    single_round(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    assert clone_site(report) == (189 - 12, 0.0)
    assert violation(report, "r2/D", "setup")["status"] == "fixed"
    assert refused(report) == {}


# ------------------------------------------------------------------
# Masters with markers of their own
# ------------------------------------------------------------------

def trial_edits(setup):
    path = setup.folder / "trials.jsonl"
    entries = [json.loads(line) for line in path.read_text().splitlines()] if path.exists() else []
    return [edit for entry in entries if entry["cmd"] == "trial" for edit in entry["edits"]]


@pytest.mark.parametrize("base", ["AO332x1", "OA332x1"])
def test_no_clone_of_an_ao332_is_drawn(setup, base):
    world = clone_world(setup, base, 189)
    world["trial_log"] = str(setup.folder / "trials.jsonl")
    single_round(setup)
    setup.coordinator().run()
    report = setup.report()

    assert changes(report, "clone") == []
    assert not any(edit["op"] == "clone" for edit in trial_edits(setup))
    assert refused(report).get("clone") == 1
    left = violation(report, "r2/D", "setup")
    assert left["status"] == "left"


def downsize_world(setup, base):
    """d1, an AO332x2 of twice the input capacitance of an AO332x1, loads n1 off r2/D's path."""
    world = kit_world(setup)
    world["endpoints"]["r2/D"]["func/SS"]["max"] = -20.0
    world["trial_log"] = str(setup.folder / "trials.jsonl")
    world["masters"]["NAND2x1_ASAP7_75t_R"]["functions"] = {"Y": "(!A) + (!B)"}
    world["arcs"] = {"NAND2x1_ASAP7_75t_R": {"A": [10.0, 20.0], "B": [5.0, 20.0]}}
    for name, capacitance in ((kit_name(base), 0.6), (kit_name("AO332x2"), 1.2)):
        del world["masters"][name]["functions"]
        world["masters"][name]["pin_caps"] = {"A1": (capacitance, capacitance)}
    add_cell(world, "d1", "AO332x2", 130)
    instance(world, "d1")["pins"]["A1"] = "n1"
    world["lever_effects"] = {}
    return world


def test_no_downsize_to_an_ao332x1(setup):
    downsize_world(setup, "AO332x1")
    single_round(setup)
    setup.coordinator().run()
    report = setup.report()

    assert changes(report, "downsize") == []
    assert not any(edit.get("instance") == "d1" for edit in trial_edits(setup))
    assert refused(report).get("downsize") == 1


def test_resize_passes_over_an_ao332x1(setup):
    # The kit has no AO332 weaker than x1, so a stand-in AO332xp5 of 10 sites drives u3's
    # slew violation. Its next stronger master, AO332x1, has markers of its own, so the
    # resize takes the one after it.
    world = kit_world(setup)
    add_master(world, "AO332xp5", 10, KIT["AO332x1"][1], KIT["AO332x1"][2])
    item = instance(world, "u3")
    item["master"] = kit_name("AO332xp5")
    item["pins"] = {pin: "q1" for pin in KIT["AO332x1"][1]} | {"Y": "n3"}
    world["electrical"] = {"func/SS": {"u3/Y": {"slew": [60.0, 45.0]}}}
    single_round(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    resizes = changes(report, "resize", "kept")
    assert [change["edits"] for change in resizes] == [[{"op": "swap", "instance": "u3",
                                                         "master": kit_name("AO332x2")}]]
    assert violation(report, "u3/Y", "slew")["status"] == "fixed"
    assert refused(report) == {"resize": 1}


# ------------------------------------------------------------------
# Swaps and removals beside an AO332x1
# ------------------------------------------------------------------

def test_vt_swaps_of_an_ao332x1_and_the_flop_on_its_left_are_kept(setup):
    # The launch flop r1 abuts u1, an AO332x1, on its left side. Each LVT swap recovers part of
    # r2/D's 20 ps, and neither changes a marker, since every flavour has the same markers and
    # junctions.
    world = kit_world(setup)
    world["endpoints"]["r2/D"]["func/SS"]["max"] = -20.0
    item = instance(world, "u1")
    item["master"] = kit_name("AO332x1")
    item["pins"] = {pin: "q1" for pin in KIT["AO332x1"][1]} | {"Y": "n1"}
    place(world, "u1", 20)
    world["delay"][kit_name("DFFHQNx1", "L")] = {"SS": 50.0, "FF": 25.0}
    world["delay"][kit_name("DFFHQNx1", "SL")] = {"SS": 45.0, "FF": 22.0}
    world["swap_effects"] = {
        "u1": {kit_name("AO332x1", "L"): {"func/SS": {"r2/D": {"max": 12.0, "min": -2.0}},
                                          "func/FF": {"r2/D": {"max": 6.0, "min": -1.0}}}},
        "r1": {kit_name("DFFHQNx1", "L"): {"func/SS": {"r2/D": {"max": 10.0, "min": -2.0}},
                                           "func/FF": {"r2/D": {"max": 5.0, "min": -1.0}}}}}
    world["cones"]["r1"] = ["r2/D"]
    single_round(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    kept = {(change["edits"][0]["instance"], change["edits"][0]["master"])
            for change in changes(report, "vt_swap", "kept")}
    assert kept == {("u1", kit_name("AO332x1", "L")), ("r1", kit_name("DFFHQNx1", "L"))}
    assert violation(report, "r2/D", "setup")["status"] == "fixed"
    assert "vt_swap" not in refused(report)


def removal_world(setup):
    """u2 of r2/D's path is a BUFx8 that abuts the AO332x1 a1 on its left.

    Only the removal of u2 mends r2/D, and the removal would give back the 11 markers that
    u2 takes away from a1.
    """
    world = kit_world(setup)
    world["endpoints"]["r2/D"]["func/SS"]["max"] = -20.0
    world["trial_log"] = str(setup.folder / "trials.jsonl")
    item = instance(world, "u2")
    item["master"] = kit_name("BUFx8")
    place(world, "u2", 50)
    add_cell(world, "a1", "AO332x1", 62)
    world["masters"]["NAND2x1_ASAP7_75t_R"]["functions"] = {"Y": "(!A) + (!B)"}
    world["arcs"] = {"NAND2x1_ASAP7_75t_R": {"A": [10.0, 20.0], "B": [5.0, 20.0]},
                     kit_name("BUFx8"): {"A": [10.0, 5.0]}}
    world["lever_effects"] = {"remove u2": {"func/SS": {"r2/D": {"max": 25.0}}}}
    setup.extra += "\n[setup]\nbuffer_removal = true\n"
    return world


def test_removal_of_a_bufx8_on_the_left_side_is_refused(setup):
    removal_world(setup)
    single_round(setup)
    setup.coordinator().run()
    report = setup.report()

    assert changes(report, "buffer_removal") == []
    assert not any(edit["op"] == "remove" for edit in trial_edits(setup))
    assert refused(report).get("buffer_removal") == 1
    assert violation(report, "r2/D", "setup")["status"] == "left"


# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

def exhausted_world(setup):
    """r2/D's path runs r1, u1 (AO332x1) and u2 (BUFx8), with u2 abutting u1 on its left.

    A clone of u1 for the two inverters off the path and the removal of u2 would each mend
    r2/D, and both are refused.
    """
    world = removal_world(setup)
    item = instance(world, "u1")
    item["master"] = kit_name("AO332x1")
    item["pins"] = {pin: "q1" for pin in KIT["AO332x1"][1]} | {"Y": "n1"}
    world["instances"] = [item for item in world["instances"] if item["name"] != "a1"]
    world["ports"] = [port for port in world["ports"] if port["name"] != "o_a1"]
    place(world, "u2", 28)
    place(world, "u1", 40)
    world["instances"] += [
        {"name": "u7", "master": "INVx1_ASAP7_75t_R", "x": round(130 * SITE, 6), "y": 0.0,
         "pins": {"A": "n1", "Y": "n7"}},
        {"name": "u8", "master": "INVx1_ASAP7_75t_R", "x": round(140 * SITE, 6), "y": 0.0,
         "pins": {"A": "n1", "Y": "n8"}}]
    world["ports"] += [{"name": "o7", "direction": "OUTPUT", "net": "n7"},
                       {"name": "o8", "direction": "OUTPUT", "net": "n8"}]
    world["arcs"][kit_name("AO332x1")] = {pin: [10.0, 20.0] for pin in KIT["AO332x1"][1]}
    world["lever_effects"]["clone u1"] = {"func/SS": {"r2/D": {"max": 25.0}}}
    return world


@pytest.mark.parametrize("rounds", ["single", "default"])
def test_each_refusal_is_counted_and_given_under_path_exhausted(setup, rounds):
    exhausted_world(setup)
    if rounds == "single":
        single_round(setup)
    setup.coordinator().run()
    report = setup.report()

    assert not [change for change in report["changes"] if change["kind"] in ("clone", "buffer_removal")]
    counts = refused(report)
    assert counts.get("clone") == 1 and counts.get("buffer_removal") == 1

    left = violation(report, "r2/D", "setup")
    assert left["status"] == "left"
    assert left["reason"]["code"] == "path_exhausted"
    entries = left["reason"]["figures"]["cells"]["front_end"]
    by_kind = {}
    for entry in entries:
        by_kind[entry["kind"]] = by_kind.get(entry["kind"], 0) + 1
    assert by_kind == counts

    clone = next(entry for entry in entries if entry["kind"] == "clone")
    assert clone["cell"] == "u1" and clone["master"] == kit_name("AO332x1")
    assert clone["rules"] == {"GATE.S.1": 11}
    removal = next(entry for entry in entries if entry["kind"] == "buffer_removal")
    assert removal["cell"] == "u2" and removal["marked"] == "u1" and removal["master"] == kit_name("AO332x1")
    assert removal["rules"] == {"GATE.S.1": 11}


def test_refused_site_is_counted_under_its_lever(setup):
    world = hold_world(setup)
    add_cell(world, "a1", "AO332x1", 175)
    single_round(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    assert delay_site(report) == (145, 0.0)
    assert refused(report) == {"delay": 1}
