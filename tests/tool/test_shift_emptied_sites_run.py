# ------------------------------------------------------------------
# test_shift_emptied_sites.py  Shift plans that leave sites beside an AO332x1
# ------------------------------------------------------------------

import pytest

from test_front_end import KIT, add_master, kit_name, refused
from test_shifts_run import (_entries, _final_places, _instance, _r2_setup, _shift_changes, _start_places,
                             _tried_moves, x_of)

# Row 1 of this world, in sites: fill 0-9, the BUFx8 u2 10-21 and the AO332x1 a1 from 22 to the row end
ROW_Y   = 1.08
U2_SITE = 10
A1_SITE = 22
BUFFERS = {"BUFx8": 12, "BUFx10": 14, "BUFx12": 16}
GAIN    = {"func/SS": {"r2/D": {"max": 30.0}}, "func/FF": {"r2/D": {"max": 10.0}}}


def _row_end_world(setup, base):
    """r2/D fails setup at SS behind u2, a BUFx8 whose stronger masters fit only by a shift to the left.

    a1, of master base, abuts u2 on its right at the end of its row and never moves."""
    world = setup.world
    for name, sites in BUFFERS.items():
        add_master(world, name, sites, ["A"], "A")
    add_master(world, "AO332x1", *KIT["AO332x1"])
    world["trial_log"] = str(setup.folder / "trials.jsonl")
    world["layout_log"] = str(setup.folder / "layout.jsonl")
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0

    # u1 at its fastest flavour, and stronger buffers that gain at SS
    _instance(world, "u1")["master"] = "NAND2x1_ASAP7_75t_SL"
    for flavour, speed in (("R", 1.0), ("L", 0.8), ("SL", 0.65)):
        for name in ("NAND2x1", "NAND2x2"):
            world["delay"][kit_name(name, flavour)] = {"SS": 20.0 * speed, "FF": 8.0 * speed}
    for name, (slow, fast) in (("BUFx8", (20.0, 8.0)), ("BUFx10", (15.0, 6.0)), ("BUFx12", (12.0, 5.0))):
        world["delay"][kit_name(name, "SL")] = {"SS": slow, "FF": fast}
    world["swap_effects"] = {"u2": {kit_name("BUFx10", "SL"): GAIN, kit_name("BUFx12", "SL"): GAIN}}

    row_sites = A1_SITE + (KIT[base][0] if base in KIT else 3)
    world["rows"] = [{"name": "row0", "x": 0.0, "y": 0.0, "sites": 200, "orient": "R0"},
                     {"name": "row1", "x": 0.0, "y": ROW_Y, "sites": row_sites, "orient": "R0"}]
    u2 = _instance(world, "u2")
    u2["master"], u2["x"], u2["y"] = kit_name("BUFx8", "SL"), x_of(U2_SITE), ROW_Y
    world["instances"] += [{"name": f"fill{site}", "master": "FILLER_ASAP7_75t_R", "x": x_of(site), "y": ROW_Y,
                            "pins": {}} for site in range(U2_SITE)]
    if base == "AO332x1":
        pins = {pin: "n_in" for pin in KIT["AO332x1"][1]} | {"Y": "n_a1"}
    else:
        pins = {"A": "n_in", "Y": "n_a1"}
    world["instances"].append({"name": "a1", "master": kit_name(base), "x": x_of(A1_SITE), "y": ROW_Y,
                               "pins": pins})
    world["ports"].append({"name": "o_a1", "direction": "OUTPUT", "net": "n_a1"})
    setup.extra += "\n[rounds]\nwiring = 1\n\n[setup]\nshifts = true\n"


def _resizes(report):
    return [change for change in report["changes"] if change["kind"] == "resize"]


def test_shift_beside_the_ao332x1_is_refused(setup):
    # BUFx10 on 8 to 21 meets the AO332x1 without taking its 11 GATE.S.1 markers away, and on
    # 7 to 20 or 6 to 19 the fill of the sites it leaves gives them back. BUFx12 fits only on
    # 6 to 21, which abuts the AO332x1 too.
    _row_end_world(setup, "AO332x1")
    assert setup.coordinator().run() in (0, 1)
    report = setup.report()

    assert not [edit for edit in _tried_moves(setup) if edit["instance"] == "u2"], _tried_moves(setup)
    assert not _shift_changes(report)
    assert not _resizes(report), _resizes(report)
    assert _final_places(setup)["u2"] == _start_places(setup)["u2"]
    assert refused(report).get("shift", 0) >= 1, refused(report)
    assert _r2_setup(report)["status"] == "left"

    # With buffer removal off, the reason names the BUFx8 that a removal would take
    reason = _r2_setup(report).get("reason") or {}
    assert reason.get("code") in ("path_exhausted", "buffer_removal_off"), reason
    if reason["code"] == "path_exhausted":
        kinds = {entry["kind"] for entry in reason["figures"]["cells"].get("front_end", [])}
        assert "shift" in kinds, reason


def test_shift_beside_a_plain_cell_holds(setup):
    # The same row with an INVx1 at its end: the plan of least displacement puts BUFx10 on 8 to 21
    _row_end_world(setup, "INVx1")
    assert setup.coordinator().run() == 0
    report = setup.report()

    changes = _shift_changes(report, "kept")
    assert len(changes) == 1, report["changes"]
    assert changes[0]["edits"][0] == {"op": "swap", "instance": "u2", "master": kit_name("BUFx10", "SL")}
    moves = {edit["instance"]: edit for edit in changes[0]["edits"] if edit["op"] == "move"}
    assert set(moves) == {"u2"}
    assert moves["u2"]["x"] == pytest.approx(x_of(U2_SITE - 2))
    assert "shift" not in refused(report)
    assert _r2_setup(report)["status"] == "fixed"

    # Fill goes from sites 8 and 9 only
    boxes = [box for step in _entries(setup, "layout.jsonl") if step["cmd"] == "remove_fill"
             for box in step["args"]["boxes"]]
    assert boxes and all(box[0] >= x_of(U2_SITE - 2) - 1e-6 for box in boxes), boxes
