# ------------------------------------------------------------------
# test_neighbours.py  Removal and swaps beside an AO332x1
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
from tregaron_eco.sitemap import Row, SiteMap  # noqa: E402

SITE = 0.054
HEIGHT = 0.27
SITES = {"DFFHQNx1": 20, "AO332x1": 11, "OA332x1": 11, "AO22x1": 9}


def kit_name(base, flavour="R"):
    return f"{base}_ASAP7_75t_{flavour}"


def flop_beside(base):
    """A DFFHQNx1 on sites 0 to 19 of a row and a cell of master base abutting it on its right."""
    masters = {kit_name(name, flavour): {"class": "CORE", "width": sites * SITE, "height": HEIGHT, "sites": sites,
                                         "pins": {}, "shapes": name}
               for name, sites in SITES.items() for flavour in ("R", "L", "SL")}
    instances = [{"name": "r1", "master": kit_name("DFFHQNx1"), "x": 0.0, "y": 0.0, "pins": {}},
                 {"name": "a1", "master": kit_name(base), "x": 20 * SITE, "y": 0.0, "pins": {}}]
    design = Design.from_replies({"instances": instances, "nets": {}, "ports": []}, {"masters": masters})
    sitemap = SiteMap(SITE, HEIGHT, [Row("ROW_0", 0.0, 0.0, 100)])
    for item in design.instances.values():
        sitemap.add_cell(item.name, item.x, item.y, item.width, item.height, False)
    return SimpleNamespace(front_end=FrontEnd.load(), sitemap=sitemap, design=design, front_end_refused={})


@pytest.mark.parametrize("base", ["AO332x1", "OA332x1"])
def test_removal_of_the_flop_on_the_left_side_is_refused(base):
    # The flop takes the 11 GATE.S.1 markers of the cell on its right away, and its removal
    # would give them back
    run = flop_beside(base)
    assert not neighbours.in_place(run, "remove", "r1", None)
    refusal = run.front_end_refused[("remove", "r1")]
    assert refusal.cell == "a1" and refusal.master == kit_name(base)
    assert refusal.rules == {"GATE.S.1": 11}


def test_removal_of_the_flop_beside_an_ao22x1_is_allowed():
    run = flop_beside("AO22x1")
    assert neighbours.in_place(run, "remove", "r1", None)
    assert run.front_end_refused == {}


@pytest.mark.parametrize("instance, master", [("a1", kit_name("AO332x1", "L")), ("r1", kit_name("DFFHQNx1", "L")),
                                              ("r1", kit_name("DFFHQNx1", "SL"))])
def test_flavour_swaps_beside_the_left_side_are_allowed(instance, master):
    run = flop_beside("AO332x1")
    assert neighbours.in_place(run, "vt_swap", instance, master)
    assert run.front_end_refused == {}
