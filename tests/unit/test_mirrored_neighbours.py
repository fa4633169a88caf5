# ------------------------------------------------------------------
# test_mirrored_neighbours.py  Junctions with mirrored marker masters
# ------------------------------------------------------------------

import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco import neighbours  # noqa: E402
from tregaron_eco.neighbours import FrontEnd  # noqa: E402
from tregaron_eco.repair import Design  # noqa: E402
from tregaron_eco.sitemap import SiteMap  # noqa: E402

SITE   = 0.054
HEIGHT = 0.27
SITES  = {"AO332x1": 11, "BUFx8": 12, "BUFx10": 14, "BUFx2": 5, "INVx1": 3, "NAND2x1": 4, "NAND2x2": 6,
          "DFFHQNx1": 20}
ROW_OF = {"R0": "R0", "MY": "R0", "MX": "MX", "R180": "MX"}

# a1 takes sites 30 to 40 of a row of 100
A1_SITE = 30
A1_END  = A1_SITE + 11


def kit_name(base, flavour="R"):
    return f"{base}_ASAP7_75t_{flavour}"


def kit_masters():
    return {kit_name(name, flavour): {"class": "CORE", "width": round(sites * SITE, 6), "height": HEIGHT,
                                      "sites": sites, "pins": {}, "shapes": name}
            for name, sites in SITES.items() for flavour in ("R", "L", "SL")}


def row_with(orient, cells):
    """A run over one row whose cells are (name, base, first site, orient)."""
    sites = {"site": {"width": SITE, "height": HEIGHT},
             "rows": [{"name": "ROW_0", "x": 0.0, "y": 0.0, "sites": 100, "orient": ROW_OF[orient]}],
             "cells": [{"name": name, "master": kit_name(base), "class": "CORE", "x": round(site * SITE, 6),
                        "y": 0.0, "width": round(SITES[base] * SITE, 6), "height": HEIGHT, "orient": cell_orient,
                        "status": "PLACED"} for name, base, site, cell_orient in cells],
             "blockages": [], "halos": []}
    instances = [{"name": name, "master": kit_name(base), "pins": {}} for name, base, _, _ in cells]
    design = Design.from_replies({"instances": instances, "nets": {}, "ports": []}, {"masters": kit_masters()},
                                 sites)
    return SimpleNamespace(front_end=FrontEnd.load(), sitemap=SiteMap.from_json(sites), design=design,
                           front_end_refused={})


def ao332_with(orient, *others):
    """a1, an AO332x1 in orient, with other cells of its row as (name, base, first site)."""
    return row_with(orient, [("a1", "AO332x1", A1_SITE, orient)] +
                    [(name, base, site, ROW_OF[orient]) for name, base, site in others])


def beside(side, base):
    """First site of a cell of base abutting a1 on its left or right."""
    return A1_SITE - SITES[base] if side == "left" else A1_END


def test_premises_of_the_committed_file():
    # AO332x1 has markers of its own, BUFx8 to its left takes them away and nothing on its
    # right is listed
    front = FrontEnd.load()
    ao332, bufx8 = kit_name("AO332x1"), kit_name("BUFx8")
    assert front.own_rules(ao332) == {"GATE.S.1": 11}
    added, taken = front.junction(bufx8, ao332)
    assert not added and sum(count for _, count in taken) == 11
    assert not [pair for pair in front.junctions if pair[0] == ao332]
    assert not front.own_digest(bufx8) and not front.own_digest(kit_name("NAND2x1"))
    assert not [pair for pair in front.junctions if kit_name("NAND2x1") in pair]
    assert not [pair for pair in front.junctions if kit_name("BUFx2") in pair]


# ------------------------------------------------------------------
# Removal
# ------------------------------------------------------------------

@pytest.mark.parametrize("orient, side, allowed", [
    ("R0", "left", False), ("R0", "right", True), ("MX", "left", False), ("MX", "right", True),
    ("MY", "left", False), ("MY", "right", False), ("R180", "left", False), ("R180", "right", False)])
def test_removal_of_a_bufx8_beside_an_ao332x1(orient, side, allowed):
    # On the left of an unmirrored AO332x1 the BUFx8 takes its 11 markers away, and on its
    # right the file knows no junction. A mirrored AO332x1 has its marker edge on the right.
    run = ao332_with(orient, ("b1", "BUFx8", beside(side, "BUFx8")))
    assert neighbours.in_place(run, "buffer_removal", "b1", None) is allowed
    assert (("buffer_removal", "b1") in run.front_end_refused) is not allowed


# ------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------

def place_beside(orient, side, gap):
    """allowed for a new BUFx2 placed gap sites from a1 on one side, and the run."""
    run = ao332_with(orient)
    width = SITES["BUFx2"]
    first = A1_END + gap if side == "right" else A1_SITE - gap - width
    return neighbours.allowed(run, "buffer", "n1", kit_name("BUFx2"), 0, first, first + width), run


@pytest.mark.parametrize("orient", ["MY", "R180"])
@pytest.mark.parametrize("gap, allowed", [(0, False), (1, False), (3, False), (4, True)])
def test_buffer_on_the_right_of_a_mirrored_ao332x1(orient, gap, allowed):
    # Abutting, the junction has a mirrored master of the file. One to three sites off, the
    # mirrored markers reach it (0.183 um past the right edge), and four sites are out of reach.
    found, run = place_beside(orient, "right", gap)
    assert found is allowed
    assert (("buffer", "n1") in run.front_end_refused) is not allowed


@pytest.mark.parametrize("orient", ["MY", "R180"])
@pytest.mark.parametrize("gap, allowed", [(0, False), (1, True)])
def test_buffer_on_the_left_of_a_mirrored_ao332x1(orient, gap, allowed):
    found, _ = place_beside(orient, "left", gap)
    assert found is allowed


@pytest.mark.parametrize("orient", ["R0", "MX"])
@pytest.mark.parametrize("gap", [0, 1, 3])
def test_buffer_on_the_right_of_an_unmirrored_ao332x1(orient, gap):
    found, run = place_beside(orient, "right", gap)
    assert found is True
    assert run.front_end_refused == {}


@pytest.mark.parametrize("orient", ["R0", "MX"])
def test_buffer_abutting_the_left_of_an_unmirrored_ao332x1(orient):
    # BUFx2 is no master of the file, so it meets the AO332x1 like the fill it replaces
    found, run = place_beside(orient, "left", 0)
    assert found is True
    assert run.front_end_refused == {}


@pytest.mark.parametrize("base, orient, allowed", [
    ("BUFx8", "MY", False), ("DFFHQNx1", "MY", False), ("NAND2x1", "MY", True),
    ("BUFx8", "R0", True), ("BUFx8", "R180", False), ("NAND2x1", "R180", True)])
def test_buffer_abutting_a_mirrored_master_of_the_file(base, orient, allowed):
    # BUFx8 is listed in a junction that changes markers and DFFHQNx1 with markers of its own,
    # NAND2x1 in neither
    run = row_with(orient, [("c1", base, 40, orient)])
    first = 40 + SITES[base]
    assert neighbours.allowed(run, "buffer", "n1", kit_name("BUFx2"), 0, first, first + 5) is allowed


# ------------------------------------------------------------------
# Resizes and flavour swaps
# ------------------------------------------------------------------

@pytest.mark.parametrize("orient, allowed", [("R0", True), ("MX", True), ("MY", False), ("R180", False)])
def test_resize_abutting_the_right_of_an_ao332x1(orient, allowed):
    run = ao332_with(orient, ("u1", "NAND2x1", A1_END))
    assert neighbours.in_place(run, "resize", "u1", kit_name("NAND2x2")) is allowed
    assert (("resize", "u1") in run.front_end_refused) is not allowed


@pytest.mark.parametrize("orient, allowed", [("R0", True), ("MX", True), ("MY", False), ("R180", False)])
def test_flavour_swap_abutting_the_right_of_an_ao332x1(orient, allowed):
    run = ao332_with(orient, ("u1", "NAND2x1", A1_END))
    assert neighbours.in_place(run, "vt_swap", "u1", kit_name("NAND2x1", "L")) is allowed


# ------------------------------------------------------------------
# Shift plans
# ------------------------------------------------------------------

def shift_row(orient):
    """a1 in orient on sites 0 to 10, the BUFx8 b1 on 11 to 22 and the INVx1 c1 on 23 to 25, free beyond."""
    run = row_with(orient, [("a1", "AO332x1", 0, orient), ("b1", "BUFx8", 11, ROW_OF[orient]),
                            ("c1", "INVx1", 23, ROW_OF[orient])])

    def reach(cell):
        return {"b1": (7, 15), "c1": (19, 27)}.get(cell)
    return run, run.sitemap.shift_plans("b1", SITES["BUFx10"], reach)


def test_shift_plans_beside_the_right_of_an_unmirrored_ao332x1_hold():
    run, plans = shift_row("R0")
    assert [(shift.name, shift.to) for shift in plans[0]] == [("b1", 11), ("c1", 25)]
    assert neighbours.shift_refusal(run, kit_name("BUFx10"), plans[0]) is None


@pytest.mark.parametrize("orient", ["MY", "R180"])
def test_shift_plans_beside_a_mirrored_ao332x1_are_refused(orient):
    # b1 either keeps its corner against a1 with another master, or moves right and leaves
    # sites beside a1 that fill takes, which is judged like a removal
    run, plans = shift_row(orient)
    assert [shift.to for shift in plans[0]][:1] == [11] and len(plans) > 1
    refused = [plan[0].to for plan in plans if neighbours.shift_refusal(run, kit_name("BUFx10"), plan) is not None]
    assert refused == [plan[0].to for plan in plans]
