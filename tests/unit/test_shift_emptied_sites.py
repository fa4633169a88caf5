# ------------------------------------------------------------------
# test_shift_emptied_sites.py  Sites that a shift leaves beside an AO332x1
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
SITES  = {"BUFx8": 12, "BUFx10": 14, "BUFx12": 16, "AO332x1": 11, "INVx1": 3, "FILLER": 1}
FILL   = [name for name in FrontEnd.load().fill if name.endswith("_R")]

# One row: fill on sites 0 to 9, the BUFx8 b1 on 10 to 21 and a1 on 22 to the row end
B1_SITE = 10
A1_SITE = 22
BOUND   = 4


def kit_name(base, flavour="R"):
    return f"{base}_ASAP7_75t_{flavour}"


def row_end(base):
    """The run, with a1 of master base at the end of the row."""
    masters = {kit_name(name): {"class": "CORE SPACER" if name == "FILLER" else "CORE",
                                "width": round(sites * SITE, 6), "height": HEIGHT, "sites": sites, "pins": {},
                                "shapes": name} for name, sites in SITES.items()}
    cells = [(f"fill{site}", "FILLER", site) for site in range(B1_SITE)]
    cells += [("b1", "BUFx8", B1_SITE), ("a1", base, A1_SITE)]
    sites = {"site": {"width": SITE, "height": HEIGHT},
             "rows": [{"name": "ROW_0", "x": 0.0, "y": 0.0, "sites": A1_SITE + SITES[base], "orient": "R0"}],
             "cells": [{"name": name, "master": kit_name(master), "class": masters[kit_name(master)]["class"],
                        "x": round(site * SITE, 6), "y": 0.0, "width": masters[kit_name(master)]["width"],
                        "height": HEIGHT, "orient": "R0", "status": "PLACED"} for name, master, site in cells],
             "blockages": [], "halos": []}
    instances = [{"name": name, "master": kit_name(master), "pins": {}} for name, master, _ in cells]
    design = Design.from_replies({"instances": instances, "nets": {}, "ports": []}, {"masters": masters}, sites)
    return SimpleNamespace(front_end=FrontEnd.load(), sitemap=SiteMap.from_json(sites), design=design,
                           front_end_refused={})


def plans(run, base, bound=BOUND):
    def reach(cell):
        # b1 may move within its bound, and a1 at the row end has nowhere to go
        return (B1_SITE - bound, B1_SITE + bound) if cell == "b1" else None
    return {plan[0].to: plan for plan in run.sitemap.shift_plans("b1", SITES[base], reach)}


def test_premises_of_the_committed_file():
    # BUFx8 takes the AO332x1's 11 GATE.S.1 markers away, BUFx10, BUFx12 and fill do not
    front = FrontEnd.load()
    ao332 = kit_name("AO332x1")
    assert front.own_rules(ao332) == {"GATE.S.1": 11}
    added, taken = front.junction(kit_name("BUFx8"), ao332)
    assert not added and sum(count for _, count in taken) == 11
    for left in [kit_name("BUFx10"), kit_name("BUFx12")] + list(front.fill):
        assert (left, ao332) not in front.junctions
    assert FILL


def test_the_plans_are_those_of_the_case():
    found = plans(row_end("AO332x1"), "BUFx10")
    assert {to: [(shift.name, shift.to, shift.width) for shift in plan] for to, plan in found.items()} == {
        8: [("b1", 8, 14)], 7: [("b1", 7, 14)], 6: [("b1", 6, 14)]}
    assert list(found) == [8, 7, 6]
    assert list(plans(row_end("AO332x1"), "BUFx12")) == [6]


@pytest.mark.parametrize("to", [8, 7, 6])
def test_bufx10_plan_beside_the_ao332x1_is_refused(to):
    # On 8 to 21 the BUFx10 abuts the AO332x1 and takes no marker away. On 7 to 20 and
    # 6 to 19 the sites it leaves next to the AO332x1 get fill, which takes none away either.
    run = row_end("AO332x1")
    refusal = neighbours.shift_refusal(run, kit_name("BUFx10"), plans(run, "BUFx10")[to])
    assert refusal is not None
    assert refusal.cell == "a1"
    assert refusal.rules == {"GATE.S.1": 11}


@pytest.mark.parametrize("to", [4, 3])
def test_emptied_sites_out_of_reach_of_the_markers_are_refused(to):
    # With a bound of 7 sites the BUFx10 can leave four or five sites empty beside the
    # AO332x1, past the reach of its markers (0.183 um), and the fill there still gives the
    # 11 markers back
    run = row_end("AO332x1")
    found = plans(run, "BUFx10", bound=7)
    assert set(found) == {3, 4, 5, 6, 7, 8}
    refusal = neighbours.shift_refusal(run, kit_name("BUFx10"), found[to])
    assert refusal is not None
    assert refusal.cell == "a1"
    assert refusal.rules == {"GATE.S.1": 11}


def test_bufx12_plan_beside_the_ao332x1_is_refused():
    run = row_end("AO332x1")
    assert neighbours.shift_refusal(run, kit_name("BUFx12"), plans(run, "BUFx12")[6]) is not None


@pytest.mark.parametrize("to", [8, 7, 6])
def test_bufx10_plan_beside_a_plain_cell_holds(to):
    run = row_end("INVx1")
    assert neighbours.shift_refusal(run, kit_name("BUFx10"), plans(run, "BUFx10")[to]) is None
