# ------------------------------------------------------------------
# test_mirrored_taps.py  Levers beside the tap at a row end
# ------------------------------------------------------------------

import copy
import json
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco import neighbours  # noqa: E402
from tregaron_eco.neighbours import DATA, TAPS, FrontEnd, FrontEndError  # noqa: E402
from tregaron_eco.repair import Design  # noqa: E402
from tregaron_eco.sitemap import SiteMap  # noqa: E402

SITE   = 0.054
HEIGHT = 0.27
SITES  = {"TAPCELL": 2, "TAPCELL_WITH_FILLER": 2, "DFFHQx4": 25, "FAx1": 20, "AO332x1": 11, "BUFx2": 5,
          "BUFx4": 7, "NAND2x1": 4}
ROW    = 100
ROW_OF = {"MY": "R0", "R180": "MX"}

# The tap takes the last two sites of the row
TAP_SITE = ROW - 2


def kit_name(base, flavour="R"):
    return f"{base}_ASAP7_75t_{flavour}"


def kit_masters():
    return {kit_name(name, flavour): {"class": "CORE WELLTAP" if name.startswith("TAPCELL") else "CORE",
                                      "width": round(sites * SITE, 6), "height": HEIGHT, "sites": sites,
                                      "pins": {}, "shapes": name}
            for name, sites in SITES.items() for flavour in ("R", "L", "SL")}


def tap_row(tap_orient, cells, front=None, tap_site=TAP_SITE):
    """A run over one row that ends in a tap in tap_orient, with cells as (name, base, first site, orient)."""
    row_orient = ROW_OF[tap_orient]
    cells = cells + [("tap1", "TAPCELL", tap_site, tap_orient)]
    sites = {"site": {"width": SITE, "height": HEIGHT},
             "rows": [{"name": "ROW_0", "x": 0.0, "y": 0.0, "sites": ROW, "orient": row_orient}],
             "cells": [{"name": name, "master": kit_name(base), "class": kit_masters()[kit_name(base)]["class"],
                        "x": round(site * SITE, 6), "y": 0.0, "width": round(SITES[base] * SITE, 6),
                        "height": HEIGHT, "orient": orient or row_orient, "status": "PLACED"}
                       for name, base, site, orient in cells],
             "blockages": [], "halos": []}
    instances = [{"name": name, "master": kit_name(base), "pins": {}} for name, base, _, _ in cells]
    design = Design.from_replies({"instances": instances, "nets": {}, "ports": []}, {"masters": kit_masters()},
                                 sites)
    return SimpleNamespace(front_end=front or FrontEnd.load(), sitemap=SiteMap.from_json(sites), design=design,
                           front_end_refused={})


def abutting(tap_orient, base, orient=None, **options):
    """u1 of base abutting the left of the tap."""
    return tap_row(tap_orient, [("u1", base, TAP_SITE - SITES[base], orient)], **options)


def tap_data():
    return json.loads(TAPS.read_text())


def test_premises_of_the_committed_file():
    # The file covers the start's tap master in both mirrored orientations. No flavour swap
    # beside one adds a marker, a TAPCELL_WITH_FILLER beside one adds two, and the markers of a
    # DFFHQx4's own are the same in every flavour
    data = tap_data()
    assert sorted(data["taps"][kit_name("TAPCELL")]) == ["MY", "R180"]
    assert data["flavour_swaps"]["pairs"] > 0 and data["flavour_swaps"]["adding"] == []
    front = FrontEnd.load()
    for orient, row_orient in ROW_OF.items():
        assert front.tap_junction(kit_name("TAPCELL"), orient, None, (kit_name("TAPCELL_WITH_FILLER"), None),
                                  row_orient) == {"NSELECT.W.1": 1, "PSELECT.W.1": 1}
    assert front.marked(kit_name("TAPCELL"))
    assert len({front.own_digest(kit_name("DFFHQx4", flavour)) for flavour in ("R", "L", "SL")}) == 1


# ------------------------------------------------------------------
# Allowed
# ------------------------------------------------------------------

@pytest.mark.parametrize("tap_orient", ["MY", "R180"])
@pytest.mark.parametrize("mirrored_cell", [False, True])
@pytest.mark.parametrize("base, flavour", [("DFFHQx4", "L"), ("DFFHQx4", "SL"), ("FAx1", "L"), ("AO332x1", "SL")])
def test_flavour_swap_beside_a_mirrored_tap(tap_orient, mirrored_cell, base, flavour):
    # The launch registers of the failing multiplier paths are DFFHQx4 cells of this kind
    orient = tap_orient if mirrored_cell else None
    run = abutting(tap_orient, base, orient)
    assert neighbours.in_place(run, "vt_swap", "u1", kit_name(base, flavour)) is True
    assert run.front_end_refused == {}


@pytest.mark.parametrize("tap_orient", ["MY", "R180"])
def test_buffer_removal_and_downsize_beside_a_mirrored_tap(tap_orient):
    run = abutting(tap_orient, "BUFx4")
    assert neighbours.in_place(run, "buffer_removal", "u1", None) is True
    assert neighbours.in_place(run, "downsize", "u1", kit_name("BUFx2")) is True
    assert run.front_end_refused == {}


@pytest.mark.parametrize("tap_orient", ["MY", "R180"])
def test_new_cell_on_the_sites_beside_a_mirrored_tap(tap_orient):
    run = tap_row(tap_orient, [])
    first = TAP_SITE - SITES["BUFx2"]
    assert neighbours.allowed(run, "buffer", "n1", kit_name("BUFx2"), 0, first, TAP_SITE) is True


# ------------------------------------------------------------------
# Still refused
# ------------------------------------------------------------------

@pytest.mark.parametrize("tap_orient", ["MY", "R180"])
def test_tap_with_filler_beside_a_mirrored_tap_is_refused(tap_orient):
    run = tap_row(tap_orient, [])
    first = TAP_SITE - SITES["TAPCELL_WITH_FILLER"]
    assert neighbours.allowed(run, "buffer", "n1", kit_name("TAPCELL_WITH_FILLER"), 0, first, TAP_SITE) is False
    refusal = run.front_end_refused[("buffer", "n1")]
    assert refusal.cell == "tap1" and refusal.rules == {"NSELECT.W.1": 1, "PSELECT.W.1": 1}


@pytest.mark.parametrize("tap_orient", ["MY", "R180"])
def test_removal_of_an_ao332x1_beside_a_mirrored_tap_is_refused(tap_orient):
    # With the rows above and below filled, the junction takes the 11 GATE.S.1 markers that an
    # AO332x1 has beside fillers, so a removal gives them back
    run = abutting(tap_orient, "AO332x1")
    assert neighbours.in_place(run, "removal", "u1", None) is False
    assert run.front_end_refused[("removal", "u1")].rules == {"GATE.S.1": 11}


@pytest.mark.parametrize("tap_orient", ["MY", "R180"])
def test_cell_on_the_right_of_a_mirrored_tap_is_refused(tap_orient):
    # The deck's results cover the tap's left junction only, as at a row end
    run = tap_row(tap_orient, [("u1", "NAND2x1", 48, None)], tap_site=46)
    assert neighbours.in_place(run, "vt_swap", "u1", kit_name("NAND2x1", "L")) is False
    assert run.front_end_refused[("vt_swap", "u1")].cell == "tap1"


@pytest.mark.parametrize("tap_orient", ["MY", "R180"])
def test_flavour_swap_beside_a_tap_the_file_does_not_cover_is_refused(tap_orient):
    # Only the start's tap master was drawn mirrored; another listed tap keeps the old rule
    data = tap_data()
    del data["taps"][kit_name("TAPCELL")][tap_orient]
    data["junctions"] = [item for item in data["junctions"] if item[1] != tap_orient]
    front = FrontEnd(json.loads(DATA.read_text()), data)
    run = abutting(tap_orient, "DFFHQx4", front=front)
    assert neighbours.in_place(run, "vt_swap", "u1", kit_name("DFFHQx4", "L")) is False
    assert run.front_end_refused[("vt_swap", "u1")].cell == "tap1"


def test_flavour_swap_that_the_deck_marks_is_refused():
    # A junction result with a marker for the new flavour only refuses the swap and names its rule
    data = tap_data()
    digest = "0" * 16
    data["signatures"][digest] = {"added": [["VT.AUX.2", -0.1, 0.0, 0.0, 0.27]], "taken": []}
    data["junctions"].append([kit_name("TAPCELL"), "MY", "row", kit_name("DFFHQx4", "L"), "R0",
                              {"VT.AUX.2": 1}, digest])
    run = abutting("MY", "DFFHQx4", front=FrontEnd(json.loads(DATA.read_text()), data))
    assert neighbours.in_place(run, "vt_swap", "u1", kit_name("DFFHQx4", "SL")) is True
    assert neighbours.in_place(run, "vt_swap", "u1", kit_name("DFFHQx4", "L")) is False
    assert run.front_end_refused[("vt_swap", "u1")].rules == {"VT.AUX.2": 1}


def test_neighbour_in_an_orientation_not_drawn_is_refused():
    run = abutting("MY", "DFFHQx4", "MX")
    assert neighbours.in_place(run, "vt_swap", "u1", kit_name("DFFHQx4", "L")) is False


def test_master_not_drawn_is_refused():
    data = tap_data()
    data["masters"] = [name for name in data["masters"] if name != kit_name("DFFHQx4", "L")]
    run = abutting("R180", "DFFHQx4", front=FrontEnd(json.loads(DATA.read_text()), data))
    assert neighbours.in_place(run, "vt_swap", "u1", kit_name("DFFHQx4", "L")) is False


@pytest.mark.parametrize("damage", ["generated", "junctions", "neighbour_orients"])
def test_a_tap_file_that_does_not_read_fails_the_load(damage):
    data = copy.deepcopy(tap_data())
    if damage == "junctions":
        data["junctions"].append([kit_name("TAPCELL"), "MY", "row", kit_name("BUFx2"), "R0", {}, "no such digest"])
    else:
        del data[damage]
    with pytest.raises(FrontEndError):
        FrontEnd(json.loads(DATA.read_text()), data)


def test_a_missing_tap_file_fails_the_load(tmp_path):
    with pytest.raises(FrontEndError):
        FrontEnd.load(taps=tmp_path / "missing.json")


# ------------------------------------------------------------------
# Rule as it stood
# ------------------------------------------------------------------

@pytest.mark.xfail(strict=True, reason="rule 4 now takes the deck's results for a mirrored tap's left junction")
@pytest.mark.parametrize("tap_orient", ["MY", "R180"])
def test_every_lever_beside_a_mirrored_tap_is_refused(tap_orient):
    run = abutting(tap_orient, "DFFHQx4")
    assert neighbours.in_place(run, "vt_swap", "u1", kit_name("DFFHQx4", "L")) is False
