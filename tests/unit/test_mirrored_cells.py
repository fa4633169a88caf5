# ------------------------------------------------------------------
# test_mirrored_cells.py  Resizes keep the lower-left corner
# ------------------------------------------------------------------

import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco import neighbours  # noqa: E402
from tregaron_eco.model import Edit  # noqa: E402
from tregaron_eco.neighbours import FrontEnd  # noqa: E402
from tregaron_eco.repair import Design  # noqa: E402
from tregaron_eco.sitemap import SiteMap  # noqa: E402

SITE_WIDTH  = 0.054
SITE_HEIGHT = 0.270
ROW_SITES   = 40

# Cell orientations, and the row orientation that each sits in
ORIENTS  = ["R0", "MX", "MY", "R180"]
ROW_OF   = {"R0": "R0", "MY": "R0", "MX": "MX", "R180": "MX"}
MIRRORED = ["MY", "R180"]


def site_x(site):
    return round(site * SITE_WIDTH, 6)


def sites_reply(cells, row_orient="R0", sites=ROW_SITES):
    """The layout worker's sites reply for one row: cells as (name, master, first site, width, orient, free)."""
    return {"site": {"width": SITE_WIDTH, "height": SITE_HEIGHT},
            "rows": [{"name": "ROW_0", "x": 0.0, "y": 0.0, "sites": sites, "orient": row_orient}],
            "cells": [{"name": name, "master": master, "class": "CORE SPACER" if free else "CORE",
                       "x": site_x(site), "y": 0.0, "width": site_x(width), "height": SITE_HEIGHT,
                       "orient": orient, "status": "PLACED"}
                      for name, master, site, width, orient, free in cells],
            "blockages": [], "halos": []}


def one_row(orient, *others, row_orient=None):
    """U1 (3 sites at site 10) in orient, with other cells as (name, first site, width, free)."""
    cells = [("U1", "INVx1_ASAP7_75t_R", 10, 3, orient, False)]
    cells += [(name, "FILLER_ASAP7_75t_R" if free else "NAND2x1_ASAP7_75t_R", site, width,
               ROW_OF[orient], free) for name, site, width, free in others]
    return SiteMap.from_json(sites_reply(cells, row_orient or ROW_OF[orient]))


def free_sites(site_map):
    return [site for site in range(ROW_SITES) if site_map.is_free(0, site, 1)]


# ------------------------------------------------------------------
# Resize in place
# ------------------------------------------------------------------

@pytest.mark.parametrize("orient", ORIENTS)
def test_cell_grows_on_its_right(orient):
    site_map = one_row(orient)
    assert site_map.resize_fits("U1", 5)
    site_map.resize("U1", 5)
    assert site_map.cell("U1") == (0, 10, 5)
    assert site_map.is_free(0, 8, 2)
    assert not site_map.is_free(0, 13, 1) and not site_map.is_free(0, 14, 1)
    assert free_sites(site_map) == list(range(10)) + list(range(15, ROW_SITES))


@pytest.mark.parametrize("orient", ORIENTS)
def test_cell_takes_the_fill_on_its_right(orient):
    site_map = one_row(orient, ("FILLER_L", 6, 4, True), ("FILLER_R", 13, 4, True))
    site_map.resize("U1", 5)
    assert site_map.free_cells(0, 0, ROW_SITES) == ["FILLER_L"]


@pytest.mark.parametrize("orient", MIRRORED)
def test_mirrored_cell_is_refused_when_only_its_left_is_free(orient):
    site_map = one_row(orient, ("U2", 13, 4, False))
    assert site_map.is_free(0, 6, 4)
    assert not site_map.resize_fits("U1", 4)
    assert not site_map.resize_fits("U1", 5)
    with pytest.raises(ValueError):
        site_map.resize("U1", 5)
    assert site_map.cell("U1") == (0, 10, 3)
    assert site_map.is_free(0, 0, 10)


@pytest.mark.parametrize("orient", MIRRORED)
def test_mirrored_cell_at_the_end_of_the_row(orient):
    cells = [("U1", "INVx1_ASAP7_75t_R", ROW_SITES - 4, 3, orient, False)]
    site_map = SiteMap.from_json(sites_reply(cells, ROW_OF[orient]))
    assert site_map.resize_fits("U1", 4)
    assert not site_map.resize_fits("U1", 5)


@pytest.mark.parametrize("orient", ORIENTS)
def test_cell_shrinks_at_its_right(orient):
    cells = [("U1", "INVx1_ASAP7_75t_R", 10, 5, orient, False),
             ("U0", "NAND2x1_ASAP7_75t_R", 8, 2, ROW_OF[orient], False)]
    site_map = SiteMap.from_json(sites_reply(cells, ROW_OF[orient]))
    assert site_map.resize_fits("U1", 3)
    site_map.resize("U1", 3)
    assert site_map.cell("U1") == (0, 10, 3)
    assert site_map.is_free(0, 13, 2)
    assert not site_map.is_free(0, 10, 1)

    # It grows back onto the sites it left
    site_map.resize("U1", 5)
    assert site_map.cell("U1") == (0, 10, 5)


def test_export_without_an_orientation_grows_on_the_right():
    data = sites_reply([("U1", "INVx1_ASAP7_75t_R", 10, 3, "R0", False)])
    del data["cells"][0]["orient"]
    site_map = SiteMap.from_json(data)
    site_map.resize("U1", 5)
    assert site_map.cell("U1") == (0, 10, 5)


# ------------------------------------------------------------------
# Shift plans
# ------------------------------------------------------------------

def neighbours_row(orient):
    """L1 (16 to 19), U1 (20 to 22) in orient and R1 (23 to 26), free sites beyond both."""
    cells = [("L1", "NAND2x1_ASAP7_75t_R", 16, 4, ROW_OF[orient], False),
             ("U1", "INVx1_ASAP7_75t_R", 20, 3, orient, False),
             ("R1", "NAND2x1_ASAP7_75t_R", 23, 4, ROW_OF[orient], False)]
    return SiteMap.from_json(sites_reply(cells, ROW_OF[orient]))


def pinned(starts, bound=4):
    """reach for a resized cell that may not move, its neighbours within bound sites of their start."""
    def reach(cell):
        return (starts[cell] - bound, starts[cell] + bound) if cell in starts else None
    return reach


def plan_of(plan):
    return {item.name: (item.site, item.to, item.width) for item in plan}


@pytest.mark.parametrize("orient", ORIENTS)
def test_pinned_cell_keeps_its_corner_and_pushes_right(orient):
    site_map = neighbours_row(orient)
    plan = site_map.shift_plan("U1", 4, pinned({"L1": 16, "R1": 23}))
    assert plan is not None
    assert plan_of(plan) == {"U1": (20, 20, 4), "R1": (23, 24, 4)}


@pytest.mark.parametrize("orient", ORIENTS)
def test_pinned_cell_has_no_plan_when_its_right_never_moves(orient):
    # L1 could be pushed, but a cell that keeps its corner grows only to its right
    site_map = neighbours_row(orient)
    assert site_map.shift_plan("U1", 4, pinned({"L1": 16})) is None


@pytest.mark.parametrize("orient", MIRRORED)
def test_mirrored_cell_has_the_plans_of_an_upright_one(orient):
    def reach(cell):
        return {"L1": (12, 20), "U1": (16, 24), "R1": (19, 27)}[cell]
    mirrored = [plan_of(plan) for plan in neighbours_row(orient).shift_plans("U1", 5, reach)]
    upright = [plan_of(plan) for plan in neighbours_row(ROW_OF[orient]).shift_plans("U1", 5, reach)]
    assert mirrored and mirrored == upright


# ------------------------------------------------------------------
# Front-end check and the model's pin positions
# ------------------------------------------------------------------

SITES = {"NAND2x1": 4, "NAND2x2": 6, "AO332x1": 11}


def kit_name(base):
    return f"{base}_ASAP7_75t_R"


def beside_ao332(orient, ao332_site=28):
    """u1, a NAND2x1 on sites 20 to 23 in orient, free sites either side and an R0 AO332x1 further right."""
    masters = {kit_name(name): {"class": "CORE", "width": sites * SITE_WIDTH, "height": SITE_HEIGHT,
                                "sites": sites, "pins": {}, "shapes": name} for name, sites in SITES.items()}
    sites = sites_reply([("u1", kit_name("NAND2x1"), 20, 4, orient, False),
                         ("a1", kit_name("AO332x1"), ao332_site, 11, ROW_OF[orient], False)], ROW_OF[orient])
    instances = [{"name": "u1", "master": kit_name("NAND2x1"), "pins": {}},
                 {"name": "a1", "master": kit_name("AO332x1"), "pins": {}}]
    design = Design.from_replies({"instances": instances, "nets": {}, "ports": []}, {"masters": masters}, sites)
    return SimpleNamespace(front_end=FrontEnd.load(), sitemap=SiteMap.from_json(sites), design=design,
                           front_end_refused={})


@pytest.mark.parametrize("ao332_site, allowed", [(28, False), (30, True)])
@pytest.mark.parametrize("orient", ORIENTS)
def test_front_end_check_takes_the_sites_on_the_right(orient, ao332_site, allowed):
    # A NAND2x2 grown to the right ends at site 26. That is two sites short of an AO332x1 at
    # site 28, within reach of its markers (0.183 um), and four short of one at 30 (0.216 um).
    run = beside_ao332(orient, ao332_site)
    assert neighbours.in_place(run, "resize", "u1", kit_name("NAND2x2")) is allowed
    assert bool(run.front_end_refused) is not allowed


@pytest.mark.parametrize("orient", ORIENTS)
def test_swap_in_the_model_keeps_the_corner(orient):
    run = beside_ao332(orient, 30)
    run.design.apply(Edit.swap("u1", kit_name("NAND2x2")))
    item = run.design.instances["u1"]
    assert item.x == pytest.approx(site_x(20))
    assert item.orient == orient
    assert item.width == pytest.approx(6 * SITE_WIDTH)
    assert item.centre[0] == pytest.approx(site_x(23))
