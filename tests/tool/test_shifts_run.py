# ------------------------------------------------------------------
# test_shifts_run.py  Resizing with shifts through stand-in workers
# ------------------------------------------------------------------

import json

import pytest

from tregaron_eco.repair import hold

SITE = 0.054
INV = "INVx1_ASAP7_75t_SL"
INV_STRONG = "INVx2_ASAP7_75t_SL"
NAND = "NAND2x1_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"

# Row 0 of the shift world, in sites: r1 0-19, u1 40-43, free 44-55, g1 56-59, u2 60-62, r2 63-82.
# INVx2 is one site wider than INVx1, so u2 fits only by moving to 59 and pushing g1 to 55.
U2_SITE = 60
G1_SITE = 56
R2_SITE = 63
U2_NETS = {"n1", "n2"}
G1_NETS = {"g_a", "n_in", "g_y"}
PORT_NETS = {"n_in", "g_y"}


def x_of(site):
    return round(site * SITE, 6)


# ------------------------------------------------------------------
# World
# ------------------------------------------------------------------

def _instance(world, name):
    return next(item for item in world["instances"] if item["name"] == name)


def _shift_world(setup, shifts=True, rounds=1):
    """r2/D fails setup at SS behind u2, whose one lever is INVx2, boxed in by g1 and the register r2."""
    world = setup.world
    world["swap_effects"] = {"u2": {INV_STRONG: {"func/SS": {"r2/D": {"max": 30.0}},
                                                 "func/FF": {"r2/D": {"max": 10.0}}}}}
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    world["trial_log"] = str(setup.folder / "trials.jsonl")
    world["layout_log"] = str(setup.folder / "layout.jsonl")

    # u1 and u2 at their fastest flavour, and a larger NAND that saves nothing
    _instance(world, "u1")["master"] = "NAND2x1_ASAP7_75t_SL"
    _instance(world, "u2")["master"] = INV
    for flavour, speed in (("R", 1.0), ("L", 0.8), ("SL", 0.65)):
        for base in ("NAND2x1", "NAND2x2"):
            world["delay"][f"{base}_ASAP7_75t_{flavour}"] = {"SS": 20.0 * speed, "FF": 8.0 * speed}

    _instance(world, "u2")["x"] = x_of(U2_SITE)
    _instance(world, "r2")["x"] = x_of(R2_SITE)
    world["instances"] += [
        {"name": "g1", "master": NAND, "x": x_of(G1_SITE), "y": 0.0,
         "pins": {"A": "g_a", "B": "n_in", "Y": "g_y"}},
        {"name": "g0", "master": "INVx1_ASAP7_75t_R", "x": x_of(130), "y": 0.0, "pins": {"A": "n_in", "Y": "g_a"}}]
    world["ports"].append({"name": "go", "direction": "OUTPUT", "net": "g_y"})

    setup.extra += f"\n[rounds]\nwiring = {rounds}\n"
    if shifts is not None:
        setup.extra += f"\n[setup]\nshifts = {'true' if shifts else 'false'}\n"


def _replace_g1(world, instance, ports=()):
    """g1 and its driver g0 give way to another neighbour of u2."""
    world["instances"] = [item for item in world["instances"] if item["name"] not in ("g0", "g1")]
    world["ports"] = [port for port in world["ports"] if port["name"] != "go"] + list(ports)
    world["instances"].append(instance)


def _clocked(world, *names):
    for name in names:
        world["clock"]["pins"].append(f"{name}/CLK")
        world["clock"]["instances"].append(name)
        world["clock"]["clocks"][f"{name}/CLK"] = ["clk"]


def _register(setup):
    world = setup.world
    _instance(world, "u1")["x"] = x_of(24)
    _replace_g1(world, {"name": "g1", "master": FLOP, "x": x_of(40), "y": 0.0,
                        "pins": {"D": "n_in", "CLK": "clk", "QN": "g_y"}},
                [{"name": "go", "direction": "OUTPUT", "net": "g_y"}])
    _clocked(world, "g1")


def _protected(setup):
    setup.extra += '\n[protect]\ninstances = ["g1"]\n'


def _protected_net(setup):
    setup.extra += '\n[protect]\nnets = ["g_a"]\n'


def _clock_cell(setup):
    setup.world["clock"]["instances"].append("g1")


def _synchronizer(setup):
    # g1 is the inverter between the stages of a listed data chain from the port sync_in
    world = setup.world
    world["rows"] = [{"name": "row0", "x": 0.0, "y": 0.0, "sites": 400, "orient": "R0"}]
    _replace_g1(world, {"name": "g1", "master": "INVx1_ASAP7_75t_R", "x": x_of(57), "y": 0.0,
                        "pins": {"A": "s0n", "Y": "s0"}},
                [{"name": "sync_in", "direction": "INPUT", "net": "sync_in"},
                 {"name": "sync_out", "direction": "OUTPUT", "net": "s1n"}])
    world["instances"] += [
        {"name": "s0", "master": FLOP, "x": x_of(200), "y": 0.0, "pins": {"D": "sync_in", "CLK": "clk", "QN": "s0n"}},
        {"name": "s1", "master": FLOP, "x": x_of(230), "y": 0.0, "pins": {"D": "s0", "CLK": "clk", "QN": "s1n"}}]
    _clocked(world, "s0", "s1")
    setup.extra += '\n[[synchronizer]]\nfirst = "s0"\nlast  = "s1"\nkind  = "data"\n'


def _status(value):
    def change(setup):
        setup.world["status"] = {"g1": value}
    return change


def _blockage(kind):
    def change(setup):
        box = [x_of(G1_SITE), 0.0, x_of(G1_SITE + 4), 0.27]
        if kind == "halo":
            setup.world["halos"] = [{"box": box}]
        else:
            setup.world["blockages"] = [{"box": box, "kind": kind}]
    return change


def _tap(setup):
    _replace_g1(setup.world, {"name": "g1", "master": "TAPCELL_ASAP7_75t_R", "x": x_of(59), "y": 0.0, "pins": {}})


NEVER_MOVED = {
    "register": _register,
    "protected instance": _protected,
    "pin on a protected net": _protected_net,
    "clock-network cell": _clock_cell,
    "synchronizer chain cell": _synchronizer,
    "FIRM": _status("FIRM"),
    "LOCKED": _status("LOCKED"),
    "COVER": _status("COVER"),
    "under a hard blockage": _blockage("hard"),
    "under a soft blockage": _blockage("soft"),
    "under a macro halo": _blockage("halo"),
    "tap cell": _tap,
}


# ------------------------------------------------------------------
# Logs and outputs
# ------------------------------------------------------------------

def _entries(setup, name):
    path = setup.folder / name
    return [json.loads(line) for line in path.read_text().splitlines()] if path.exists() else []


def _moves(edits):
    return [edit for edit in edits if edit["op"] == "move"]


def _tried_moves(setup):
    return [edit for entry in _entries(setup, "trials.jsonl") if entry["cmd"] == "trial"
            for edit in _moves(entry["edits"])]


def _shift_changes(report, status=None):
    return [change for change in report["changes"] if _moves(change["edits"])
            and (status is None or change["status"] == status)]


def _lines(setup):
    return [line for line in (setup.folder / "out" / "changes.tcl").read_text().splitlines()
            if line.startswith("eco::")]


def _final_places(setup):
    """Master and place of every instance in the stand-in's final database."""
    state = json.loads((setup.folder / "out" / "final.odb").read_text())["state"]["instances"]
    return {name: (item["master"], item["x"], item["y"], item["orient"]) for name, item in state.items()}


def _start_places(setup):
    return {item["name"]: (item["master"], item["x"], item["y"], item.get("orient", "R0"))
            for item in setup.world["instances"]}


def _r2_setup(report):
    return next(violation for violation in report["violations"]
                if violation["pin"] == "r2/D" and violation["kind"] == "setup")


# ------------------------------------------------------------------
# A shift and its record
# ------------------------------------------------------------------

def test_shift_moves_the_cell_and_its_neighbour_by_one_site(setup):
    _shift_world(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    changes = _shift_changes(report, "kept")
    assert len(changes) == 1, report["changes"]
    change = changes[0]
    assert change["kind"] == "resize"
    assert change["edits"][0] == {"op": "swap", "instance": "u2", "master": INV_STRONG}
    moves = {edit["instance"]: edit for edit in _moves(change["edits"])}
    assert set(moves) == {"u2", "g1"}
    assert moves["u2"]["x"] == pytest.approx(x_of(U2_SITE - 1))
    assert moves["g1"]["x"] == pytest.approx(x_of(G1_SITE - 1))
    for edit in moves.values():
        assert edit["y"] == pytest.approx(0.0) and edit["orient"] == "R0"
    assert change["id"] in _r2_setup(report)["fixed_by"]

    # The move edits follow the resize in the change list, and the landing sites lose their fill
    # ahead of the round's route
    lines = _lines(setup)
    resize = lines.index(f"eco::resize {change['id']} u2 {INV_STRONG}")
    moved = [index for index, line in enumerate(lines) if line.startswith(f"eco::move {change['id']} ")]
    assert len(moved) == 2 and min(moved) == resize + 1 and max(moved) == resize + 2
    fills = [index for index, line in enumerate(lines) if line.startswith("eco::remove_fill ")]
    route = next(index for index, line in enumerate(lines) if line.startswith("eco::route "))
    assert fills and max(fills) < route

    boxes = [step["args"]["boxes"] for step in _entries(setup, "layout.jsonl") if step["cmd"] == "remove_fill"]
    covered = [box for group in boxes for box in group]
    for name, edit in moves.items():
        width = 4
        low, high = edit["x"], edit["x"] + width * SITE
        assert any(box[0] <= low + 1e-6 and box[2] >= high - 1e-6 for box in covered), (
            f"no fill removal covers {name}'s landing span {low} to {high}: {covered}")

    places = _final_places(setup)
    assert places["u2"][:2] == (INV_STRONG, pytest.approx(x_of(U2_SITE - 1)))
    assert places["g1"][1] == pytest.approx(x_of(G1_SITE - 1))


def test_moved_cells_report_their_figures(setup):
    _shift_world(setup)
    assert setup.coordinator().run() == 0
    moved = setup.report()["output"]["moved"]
    assert moved["cells"] == 2
    assert moved["largest_sites"] == pytest.approx(1.0) and moved["largest_um"] == pytest.approx(SITE)
    assert moved["bound_sites"] == 4 and moved["bound_um"] == pytest.approx(4 * SITE)
    assert moved["instances"]["g1"]["from"] == pytest.approx([x_of(G1_SITE), 0.0])
    assert moved["instances"]["g1"]["to"] == pytest.approx([x_of(G1_SITE - 1), 0.0])


def test_nets_of_moved_cells_are_estimated_routed_and_checked(setup):
    _shift_world(setup)
    assert setup.coordinator().run() == 0
    change = _shift_changes(setup.report(), "kept")[0]

    trials = [entry for entry in _entries(setup, "trials.jsonl")
              if entry["cmd"] == "trial" and entry["edits"] == change["edits"]]
    assert trials, "no trial of the shift"
    for trial in trials:
        missing = (U2_NETS | G1_NETS) - PORT_NETS - set(trial["parasitics"])
        assert not missing, f"{trial['scenario']}: nets not estimated in the trial: {sorted(missing)}"

    steps = _entries(setup, "layout.jsonl")
    for command in ("route", "check_routes"):
        named = [set(step["args"]["nets"]) for step in steps if step["cmd"] == command]
        assert named, f"no {command} request"
        assert (U2_NETS | G1_NETS) <= named[0], f"{command} leaves out {sorted((U2_NETS | G1_NETS) - named[0])}"


def test_port_nets_of_moved_cells_are_estimated(setup):
    _shift_world(setup)
    assert setup.coordinator().run() == 0
    change = _shift_changes(setup.report(), "kept")[0]
    trials = [entry for entry in _entries(setup, "trials.jsonl")
              if entry["cmd"] == "trial" and entry["edits"] == change["edits"]]
    assert trials
    for trial in trials:
        assert PORT_NETS <= set(trial["parasitics"]), sorted(trial["parasitics"])


def test_deck_marker_on_a_pushed_cells_net_fails_its_route(setup):
    # g1's output net gains a deck marker beside q2 in the first attempt, and is routed again
    # with q2 released
    _shift_world(setup)
    setup.deck = True
    setup.world["deck_fail"] = {"g_y": 1}
    setup.world["deck_blocking"] = {"g_y": ["q2"]}
    assert setup.coordinator().run() == 0
    report = setup.report()
    first = next(item for item in report["rounds"] if item["number"] == 1)
    assert [check["attempt"] for check in first["deck_checks"]] == [1, 2]
    routes = [set(step["args"]["nets"]) for step in _entries(setup, "layout.jsonl") if step["cmd"] == "route"]
    assert len(routes) == 2 and "g_y" in routes[1]
    assert _shift_changes(report, "kept")


# ------------------------------------------------------------------
# Cells that never move
# ------------------------------------------------------------------

@pytest.mark.parametrize("kind", sorted(NEVER_MOVED))
def test_neighbour_that_never_moves_blocks_the_shift(setup, kind):
    _shift_world(setup)
    NEVER_MOVED[kind](setup)
    assert setup.coordinator().run() in (0, 1)
    report = setup.report()

    assert not _tried_moves(setup), f"moves tried: {_tried_moves(setup)}"
    assert not _shift_changes(report)
    assert not any(line.startswith("eco::move ") for line in _lines(setup))
    assert report["output"]["moved"]["cells"] == 0
    start, final = _start_places(setup), _final_places(setup)
    assert final["g1"] == start["g1"] and final["u2"] == start["u2"]
    assert _r2_setup(report)["status"] == "left"


@pytest.mark.parametrize("bound", [1, 2])
def test_shift_stays_within_the_bound(setup, bound):
    # INVx2 made two sites wider than INVx1, so u2 and g1 must each move two sites
    _shift_world(setup)
    for flavour in ("R", "L", "SL"):
        master = setup.world["masters"][f"INVx2_ASAP7_75t_{flavour}"]
        master["sites"], master["width"] = 5, round(5 * SITE, 6)
    setup.extra += f"\n[layout]\nshift_sites = {bound}\n"
    assert setup.coordinator().run() in (0, 1)
    report = setup.report()
    if bound == 1:
        assert not _tried_moves(setup)
        assert not _shift_changes(report)
        assert report["output"]["moved"]["cells"] == 0
        return
    moves = {edit["instance"]: edit["x"] for change in _shift_changes(report, "kept") for edit in _moves(change["edits"])}
    assert moves == {"u2": pytest.approx(x_of(U2_SITE - 2)), "g1": pytest.approx(x_of(G1_SITE - 2))}
    assert report["output"]["moved"]["largest_sites"] == pytest.approx(2.0)
    assert report["output"]["moved"]["bound_sites"] == 2


# ------------------------------------------------------------------
# The key
# ------------------------------------------------------------------

@pytest.mark.parametrize("shifts", [None, False], ids=["unset", "false"])
def test_no_shift_without_the_key(setup, shifts):
    _shift_world(setup, shifts=shifts)
    assert setup.coordinator().run() in (0, 1)
    report = setup.report()
    assert not _tried_moves(setup)
    assert not _shift_changes(report)
    assert not any(line.startswith("eco::move ") for line in _lines(setup))
    assert report["output"]["moved"]["cells"] == 0
    assert _final_places(setup) == {name: place for name, place in _start_places(setup).items()
                                    if name in _final_places(setup)}
    assert _r2_setup(report)["status"] == "left"


# ------------------------------------------------------------------
# Revert and drop
# ------------------------------------------------------------------

def _restored(setup, change, undo):
    """The undoing change gives u2 its master and both cells their start places back."""
    start = _start_places(setup)
    edits = undo["edits"]
    assert {"op": "swap", "instance": "u2", "master": INV} in edits, edits
    moves = {edit["instance"]: edit for edit in _moves(edits)}
    assert set(moves) == {"u2", "g1"}, edits
    for name, edit in moves.items():
        assert (edit["x"], edit["y"], edit["orient"]) == (pytest.approx(start[name][1]), pytest.approx(start[name][2]),
                                                          start[name][3])
    final = _final_places(setup)
    assert final["u2"] == start["u2"] and final["g1"] == start["g1"]
    assert setup.report()["output"]["moved"]["cells"] == 0

    lines = _lines(setup)
    header = (f"eco::drop {undo['id']} {change['id']} route" if undo["cause"] == "route"
              else f"eco::revert {undo['id']} {change['id']}")
    first = lines.index(header)
    following = lines[first + 1:first + 1 + len(edits)]
    assert sum(line.startswith(f"eco::move {undo['id']} ") for line in following) == 2, following


def test_revert_puts_the_cells_back(setup):
    # Round 1's extraction fails r2/D's hold at FF, and the shift is the only change in its cone
    _shift_world(setup, rounds=2)
    setup.world["extraction"] = {"1": {"func/FF": {"r2/D": {"min": -40.0}}}}
    setup.coordinator().run()
    report = setup.report()

    reverted = [change for change in report["changes"] if change["status"] == "reverted"]
    assert [change["kind"] for change in reverted] == ["resize"]
    revert = next(change for change in report["changes"] if change["kind"] == "revert")
    assert revert["reverts"] == reverted[0]["id"] and revert["cause"] == "worsened"
    _restored(setup, reverted[0], revert)

    # The sites that the cells land on again lose their fill in the round of the revert
    steps = _entries(setup, "layout.jsonl")
    applies = [index for index, step in enumerate(steps) if step["cmd"] == "apply"]
    assert len(applies) >= 2
    later = [box for step in steps[applies[1]:] if step["cmd"] == "remove_fill" for box in step["args"]["boxes"]]
    for low, width in ((x_of(U2_SITE), 3), (x_of(G1_SITE), 4)):
        assert any(box[0] <= low + 1e-6 and box[2] >= low + width * SITE - 1e-6 for box in later), (
            f"no fill removal covers {low} to {low + width * SITE}: {later}")


def test_drop_puts_the_cells_back(setup):
    # g1's input net fails its first route check, so the shift is dropped after routing
    _shift_world(setup)
    setup.world["route_fail"] = {"g_a": 1}
    setup.coordinator().run()
    report = setup.report()

    dropped = [change for change in report["changes"] if change["status"] == "dropped"]
    assert [change["kind"] for change in dropped] == ["resize"]
    drop = next(change for change in report["changes"] if change["reverts"] == dropped[0]["id"])
    assert drop["cause"] == "route"
    _restored(setup, dropped[0], drop)


# ------------------------------------------------------------------
# The cone of a pushed cell's nets
# ------------------------------------------------------------------

def _pushed_cone_world(setup, worsening):
    """r5/D lies behind g1's output net alone, and g_y's estimate takes the given setup slack from it at SS."""
    _shift_world(setup)
    world = setup.world
    world["instances"].append({"name": "r5", "master": FLOP, "x": x_of(160), "y": 0.0,
                               "pins": {"D": "g_y", "CLK": "clk", "QN": "q5"}})
    _clocked(world, "r5")
    world["endpoints"]["r5/D"] = {"func/SS": {"max": 10.0, "min": 30.0}, "func/FF": {"max": 30.0, "min": 10.0}}
    world["net_cones"] = {"g_y": ["r5/D"]}
    world["estimate_effects"] = {"g_y": {"func/SS": {"r5/D": {"max": -worsening}}}}


def _shift_trials(setup):
    """Each trial that moves g1, with the set A that the stand-in gave it."""
    entries = _entries(setup, "trials.jsonl")
    found = []
    for index, entry in enumerate(entries):
        if entry["cmd"] == "trial" and any(edit["instance"] == "g1" for edit in _moves(entry["edits"])):
            set_a = next(item for item in entries[index + 1:] if item["cmd"] == "set_a")
            found.append((entry, set(set_a["pins"])))
    return found


def test_pushed_cells_output_cone_is_in_set_a(setup):
    _pushed_cone_world(setup, 0.0)
    assert setup.coordinator().run() == 0
    trials = _shift_trials(setup)
    assert trials, "no trial moves g1"
    for trial, set_a in trials:
        assert "g_y" in trial["parasitics"], sorted(trial["parasitics"])
        assert "r5/D" in set_a, f"{trial['scenario']}: set A {sorted(set_a)}"
    assert _shift_changes(setup.report(), "kept")


def test_pushed_cells_output_cone_rejects_the_shift(setup):
    # g_y's estimate takes r5/D from 10 to -15 ps at func/SS, so the shift that pushes g1 fails there
    _pushed_cone_world(setup, 25.0)
    assert setup.coordinator().run() in (0, 1)
    report = setup.report()
    assert _shift_trials(setup), "no trial moves g1"
    assert not _shift_changes(report)
    assert not any(line.startswith("eco::move ") for line in _lines(setup))
    assert report["output"]["moved"]["cells"] == 0

    left = _r2_setup(report)
    assert left["status"] == "left"
    assert left["reason"]["code"] == "would_worsen", left["reason"]
    assert left["reason"]["figures"]["pin"] == "r5/D" and left["reason"]["figures"]["scenario"] == "func/SS"
    assert left["reason"]["figures"]["predicted"] < 0.0


# ------------------------------------------------------------------
# Sites that a shift leaves
# ------------------------------------------------------------------

def _jump_world(setup, rounds=1):
    """u2 jumps over a blocked site 59 to 55-58 and pushes an INVx1 g1 from 56-58 to 52-54, leaving 60-62 empty."""
    _shift_world(setup, rounds=rounds)
    world = setup.world
    _replace_g1(world, {"name": "g1", "master": "INVx1_ASAP7_75t_R", "x": x_of(56), "y": 0.0,
                        "pins": {"A": "g_a", "Y": "g_y"}})
    world["instances"].append({"name": "g0", "master": "INVx1_ASAP7_75t_R", "x": x_of(130), "y": 0.0,
                               "pins": {"A": "n_in", "Y": "g_a"}})
    world["blockages"] = [{"box": [x_of(59) + 0.005, 0.0, x_of(60) - 0.005, 0.27], "kind": "hard"}]
    setup.extra += "\n[layout]\nshift_sites = 5\n"


def test_sites_a_kept_shift_leaves_stay_reserved(setup):
    _jump_world(setup)
    coordinator = setup.coordinator()
    assert coordinator.run() == 0
    report = setup.report()
    moves = {edit["instance"]: edit["x"] for change in _shift_changes(report, "kept") for edit in _moves(change["edits"])}
    assert moves == {"u2": pytest.approx(x_of(55)), "g1": pytest.approx(x_of(52))}, report["changes"]

    # The moved cells hold their new sites, and the sites u2 left stay taken
    sitemap = coordinator.sitemap
    assert sitemap.cell("u2")[:2] == (0, 55) and sitemap.cell("g1")[:2] == (0, 52)
    for site in range(52, 63):
        assert not sitemap.is_free(0, site, 1), f"site {site} is free after the shift"

    # A new cell of three sites, sought as a hold insertion seeks its site, lands clear of the
    # three sites that u2 left
    found, width = hold.site_for(coordinator, (x_of(61.5), 0.135), INV)
    assert found is not None and found.row == 0 and width == 3
    assert found.site + width <= 52 or found.site >= 63, f"new cell on sites {found.site} to {found.site + width - 1}"

    # No new cell of the run stands on a site that the shift took or left
    start = _start_places(setup)
    for name, (master, x, _, _) in _final_places(setup).items():
        if name in start:
            continue
        first = round(x / SITE)
        sites = setup.world["masters"][master]["sites"]
        assert first + sites <= 52 or first >= 63, f"{name} ({master}) stands on sites {first} to {first + sites - 1}"
