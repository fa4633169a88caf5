# ------------------------------------------------------------------
# test_mirrored_resize.py  Resizes of mirrored cells with stand-in workers
# ------------------------------------------------------------------

import pytest

from test_shifts_run import (INV_STRONG, R2_SITE, U2_SITE, _entries, _final_places, _instance, _moves, _r2_setup,
                             _shift_world, _tried_moves, x_of)

MIRRORED = ["MY", "R180"]
ROW_OF   = {"MY": "R0", "R180": "MX"}


def _mirror(setup, orient):
    world = setup.world
    world["rows"] = [{"name": "row0", "x": 0.0, "y": 0.0, "sites": 200, "orient": ROW_OF[orient]}]
    _instance(world, "u2")["orient"] = orient


def _right_room_world(setup, orient):
    """u2 (sites 60 to 62) has g1 abutting it on its left and free sites 63 to 69 on its right."""
    _shift_world(setup, shifts=False)
    _instance(setup.world, "r2")["x"] = x_of(R2_SITE + 7)
    _mirror(setup, orient)


def _left_room_world(setup, orient, shifts):
    """u2 has the register r2 abutting it on its right and free sites 44 to 59 on its left.

    g1, which abuts it in the shift world, stands at site 100 instead.
    """
    _shift_world(setup, shifts=shifts)
    _instance(setup.world, "g1")["x"] = x_of(100)
    _mirror(setup, orient)


def _fill_boxes(setup):
    return [box for step in _entries(setup, "layout.jsonl") if step["cmd"] == "remove_fill"
            for box in step["args"]["boxes"]]


def _kept_resizes(report):
    return [change for change in report["changes"] if change["kind"] == "resize" and change["status"] == "kept"]


@pytest.mark.parametrize("orient", MIRRORED)
def test_mirrored_cell_is_resized_onto_the_sites_on_its_right(setup, orient):
    _right_room_world(setup, orient)
    assert setup.coordinator().run() == 0
    report = setup.report()

    assert [change["edits"] for change in _kept_resizes(report)] == [[{"op": "swap", "instance": "u2",
                                                                        "master": INV_STRONG}]]
    assert not _tried_moves(setup), _tried_moves(setup)
    assert _r2_setup(report)["status"] == "fixed"

    # Fill comes out of site 63, and none left of u2's corner
    boxes = _fill_boxes(setup)
    assert any(box[0] <= x_of(U2_SITE + 3) + 1e-6 and box[2] >= x_of(U2_SITE + 4) - 1e-6 for box in boxes), boxes
    assert not any(box[0] < x_of(U2_SITE) - 1e-6 and box[2] > x_of(U2_SITE - 1) + 1e-6 for box in boxes), boxes

    # The database keeps u2's corner and orientation
    master, x, _, final_orient = _final_places(setup)["u2"]
    assert (master, final_orient) == (INV_STRONG, orient)
    assert x == pytest.approx(x_of(U2_SITE))


@pytest.mark.parametrize("orient", MIRRORED)
def test_mirrored_cell_with_room_on_its_left_alone_is_not_resized_in_place(setup, orient):
    _left_room_world(setup, orient, shifts=False)
    assert setup.coordinator().run() in (0, 1)
    report = setup.report()

    assert not [change for change in report["changes"] if change["kind"] == "resize"], report["changes"]
    assert _r2_setup(report)["status"] == "left"
    master, x, _, final_orient = _final_places(setup)["u2"]
    assert (master, final_orient) == (_instance(setup.world, "u2")["master"], orient)
    assert x == pytest.approx(x_of(U2_SITE))


@pytest.mark.parametrize("orient", MIRRORED)
def test_mirrored_cell_shifts_onto_the_sites_on_its_left(setup, orient):
    # With shifts on, the room on the left is reached as for an R0 cell, by a move of one site
    _left_room_world(setup, orient, shifts=True)
    assert setup.coordinator().run() == 0
    report = setup.report()

    kept = _kept_resizes(report)
    assert len(kept) == 1, report["changes"]
    assert kept[0]["edits"][0] == {"op": "swap", "instance": "u2", "master": INV_STRONG}
    moves = _moves(kept[0]["edits"])
    assert [(edit["instance"], edit["orient"]) for edit in moves] == [("u2", orient)]
    assert moves[0]["x"] == pytest.approx(x_of(U2_SITE - 1))
    master, x, _, final_orient = _final_places(setup)["u2"]
    assert (master, final_orient) == (INV_STRONG, orient)
    assert x == pytest.approx(x_of(U2_SITE - 1))
