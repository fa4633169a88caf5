# ------------------------------------------------------------------
# test_shift_markers.py  Shift plans under the front-end refusal
# ------------------------------------------------------------------

import pytest

from test_front_end import KIT, add_master, kit_name, refused
from test_shifts_run import (G1_SITE, INV_STRONG, SITE, U2_SITE, _entries, _final_places, _instance,
                             _r2_setup, _replace_g1, _shift_changes, _shift_world, _start_places, _tried_moves,
                             x_of)

FLAVOURS = ("R", "L", "SL")


def _moves_of(change):
    return {edit["instance"]: edit for edit in change["edits"] if edit["op"] == "move"}


def _kept_moves(report):
    return {name: edit for change in _shift_changes(report, "kept") for name, edit in _moves_of(change).items()}


def _front_end_entries(report):
    reason = _r2_setup(report).get("reason") or {}
    return reason.get("figures", {}).get("cells", {}).get("front_end", [])


# ------------------------------------------------------------------
# A pushed cell with markers of its own
# ------------------------------------------------------------------

def _tie_masters(world):
    # TIEHIx1 of the kit: three sites and one output
    for flavour in FLAVOURS:
        world["masters"][kit_name("TIEHIx1", flavour)] = {
            "class": "CORE", "width": round(3 * SITE, 6), "height": 0.27, "sites": 3,
            "pins": {"H": {"direction": "OUTPUT", "use": "SIGNAL"}}, "shapes": "TIEHIx1", "leakage": 20.0}


def _neighbour_world(setup, tie):
    """u2 can grow only by moving to site 59 and pushing the three-site cell g1 (sites 57 to 59) to site 56.

    g1 is a TIEHIx1, whose master has markers of its own, or a plain INVx1.
    """
    _shift_world(setup)
    world = setup.world
    if tie:
        _tie_masters(world)
        _replace_g1(world, {"name": "g1", "master": kit_name("TIEHIx1"), "x": x_of(G1_SITE + 1), "y": 0.0,
                            "pins": {"H": "tie_h"}},
                    [{"name": "th", "direction": "OUTPUT", "net": "tie_h"}])
    else:
        _replace_g1(world, {"name": "g1", "master": kit_name("INVx1"), "x": x_of(G1_SITE + 1), "y": 0.0,
                            "pins": {"A": "n_in", "Y": "g_y"}},
                    [{"name": "go", "direction": "OUTPUT", "net": "g_y"}])


def test_pushed_tiehi_is_never_moved(setup):
    _neighbour_world(setup, tie=True)
    assert setup.coordinator().run() in (0, 1)
    report = setup.report()

    tried = [edit for edit in _tried_moves(setup) if edit["instance"] == "g1"]
    assert not tried, f"the TIEHIx1 was moved in a trial: {tried}"
    assert "g1" not in _kept_moves(report)
    assert _final_places(setup)["g1"] == _start_places(setup)["g1"]

    # Every plan pushes the TIEHIx1, so none holds and the refusal is counted under shift
    assert not _shift_changes(report)
    assert refused(report).get("shift", 0) >= 1, refused(report)
    assert _r2_setup(report)["status"] == "left"
    kinds = {entry["kind"] for entry in _front_end_entries(report)}
    assert "shift" in kinds, _r2_setup(report).get("reason")


def test_pushed_plain_cell_of_the_same_width_moves(setup):
    _neighbour_world(setup, tie=False)
    assert setup.coordinator().run() == 0
    report = setup.report()

    changes = _shift_changes(report, "kept")
    assert len(changes) == 1, report["changes"]
    assert changes[0]["edits"][0] == {"op": "swap", "instance": "u2", "master": INV_STRONG}
    moves = _moves_of(changes[0])
    assert set(moves) == {"u2", "g1"}
    assert moves["u2"]["x"] == pytest.approx(x_of(U2_SITE - 1))
    assert moves["g1"]["x"] == pytest.approx(x_of(G1_SITE))
    assert "shift" not in refused(report)
    assert _r2_setup(report)["status"] == "fixed"


# ------------------------------------------------------------------
# A pushed cell beside an AO332x1
# ------------------------------------------------------------------

# Row 0 of this world, in sites: r1 0-19, u1 24-27, r2 40-59, u2 60-62, g1 from 63, then the AO332x1 a1.
# u2 has the register r2 on its left, and the bound of one site leaves it one plan: u2 keeps its place
# and g1 is pushed one site to the right.
PUSH_R2_SITE = 40
PUSH_G1_SITE = U2_SITE + 3

PUSHED = {
    "NAND2x1": {"A": "g_a", "B": "n_in", "Y": "g_y"},
    "AO22x1": {"A1": "g_a", "A2": "n_in", "B1": "n_in", "B2": "n_in", "Y": "g_y"},
    "BUFx8": {"A": "g_a", "Y": "g_y"},
}
PUSHED_SITES = {"NAND2x1": 4, "AO22x1": 9, "BUFx8": 12}


def _push_world(setup, base, gap):
    """g1, of master base, lands gap sites short of the AO332x1 a1 once it is pushed."""
    _shift_world(setup)
    world = setup.world
    for name in ("AO332x1", "AO22x1", "BUFx8"):
        add_master(world, name, *KIT[name])
    _instance(world, "u1")["x"] = x_of(24)
    _instance(world, "r2")["x"] = x_of(PUSH_R2_SITE)
    g1 = _instance(world, "g1")
    g1["master"], g1["x"], g1["pins"] = kit_name(base), x_of(PUSH_G1_SITE), dict(PUSHED[base])

    pushed_end = PUSH_G1_SITE + 1 + PUSHED_SITES[base]
    pins = {pin: "n_in" for pin in KIT["AO332x1"][1]} | {"Y": "n_a1"}
    world["instances"].append({"name": "a1", "master": kit_name("AO332x1"), "x": x_of(pushed_end + gap), "y": 0.0,
                               "pins": pins})
    world["ports"].append({"name": "o_a1", "direction": "OUTPUT", "net": "n_a1"})
    setup.extra += "\n[layout]\nshift_sites = 1\n"


def _refused_push(setup, report):
    assert "g1" not in {edit["instance"] for edit in _tried_moves(setup)}, _tried_moves(setup)
    assert not _shift_changes(report)
    assert _final_places(setup)["g1"] == _start_places(setup)["g1"]
    assert refused(report).get("shift", 0) >= 1, refused(report)
    assert _r2_setup(report)["status"] == "left"


def _held_push(report):
    moves = _kept_moves(report)
    assert set(moves) == {"g1"}, moves
    assert moves["g1"]["x"] == pytest.approx(x_of(PUSH_G1_SITE + 1))
    assert "shift" not in refused(report)
    assert _r2_setup(report)["status"] == "fixed"


@pytest.mark.parametrize("gap, holds", [(0, True), (1, False), (2, False), (3, False), (4, True)])
def test_push_keeps_out_of_reach_of_the_left_edge(setup, gap, holds):
    # The AO332x1's markers reach 0.183 um left of its edge, so a pushed cell that ends one to
    # three sites short of it is refused. A NAND2x1 abutting it meets it like two masters beside
    # FILLER cells, and four sites (0.216 um) are out of reach.
    _push_world(setup, "NAND2x1", gap)
    assert setup.coordinator().run() in (0, 1)
    report = setup.report()
    if holds:
        _held_push(report)
    else:
        _refused_push(setup, report)


def test_push_of_an_ao22x1_against_the_left_side_is_refused(setup):
    # AO22x1 abutting the AO332x1 on its left moves the box of one of its markers
    _push_world(setup, "AO22x1", 0)
    assert setup.coordinator().run() in (0, 1)
    _refused_push(setup, setup.report())


def test_push_of_a_bufx8_against_the_left_side_holds(setup):
    # BUFx8 there takes the 11 markers away and adds none
    _push_world(setup, "BUFx8", 0)
    assert setup.coordinator().run() == 0
    _held_push(setup.report())


# ------------------------------------------------------------------
# A resized cell whose stronger master has markers of its own
# ------------------------------------------------------------------

def test_moving_resize_passes_over_an_ao332x1(setup):
    # u2 is a stand-in AO332xp5 of 10 sites on sites 60 to 69, boxed in by g1 and the register r2
    # at site 70. AO332x1 (11 sites) fits with u2 at 59 and g1 pushed to 55, but its master has
    # markers of its own, so the plan is refused and the next stronger master, AO332x2 (12 sites),
    # is taken with u2 at 58 and g1 at 54.
    _shift_world(setup)
    world = setup.world
    add_master(world, "AO332xp5", 10, KIT["AO332x1"][1], KIT["AO332x1"][2])
    for name in ("AO332x1", "AO332x2"):
        add_master(world, name, *KIT[name])
    u2 = _instance(world, "u2")
    u2["master"] = kit_name("AO332xp5", "SL")
    u2["pins"] = {pin: "n1" for pin in KIT["AO332x1"][1]} | {"Y": "n2"}
    _instance(world, "r2")["x"] = x_of(U2_SITE + 10)
    effect = {"func/SS": {"r2/D": {"max": 30.0}}, "func/FF": {"r2/D": {"max": 10.0}}}
    world["swap_effects"] = {"u2": {kit_name("AO332x1", "SL"): effect, kit_name("AO332x2", "SL"): effect}}
    for base, (slow, fast) in (("AO332xp5", (20.0, 8.0)), ("AO332x1", (15.0, 6.0)), ("AO332x2", (12.0, 5.0))):
        world["delay"][kit_name(base, "SL")] = {"SS": slow, "FF": fast}
    assert setup.coordinator().run() == 0
    report = setup.report()

    swaps = [edit["master"] for entry in _entries(setup, "trials.jsonl") if entry["cmd"] == "trial"
             for edit in entry["edits"] if edit["op"] == "swap" and edit["instance"] == "u2"]
    assert kit_name("AO332x1", "SL") not in swaps, swaps

    changes = _shift_changes(report, "kept")
    assert len(changes) == 1, report["changes"]
    assert changes[0]["edits"][0] == {"op": "swap", "instance": "u2", "master": kit_name("AO332x2", "SL")}
    moves = _moves_of(changes[0])
    assert moves["u2"]["x"] == pytest.approx(x_of(U2_SITE - 2))
    assert moves["g1"]["x"] == pytest.approx(x_of(G1_SITE - 2))
    assert refused(report).get("shift", 0) >= 1, refused(report)
    assert _r2_setup(report)["status"] == "fixed"
