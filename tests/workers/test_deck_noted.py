# ------------------------------------------------------------------
# test_deck_noted.py  Deck check of released and removed nets' wiring
# ------------------------------------------------------------------

import json
import shutil
from pathlib import Path

import pytest

from conftest import start
from test_deck_check import DECK, TECHNOLOGY, deck_args
from test_route_window import openroad
from tregaron_eco.deck import HALO_UM, MARGIN_UM, TILE_UM, Grid, Shapes

ROUTED = "_063_"
RELEASED = "net216"
BUFFER = "place205"
BUFFER_INPUT = "net68"
BUFFER_OUTPUT = "net204"

# Tip-to-tip case of the deck's M4.S.3 on three tracks of 48 nm, moved into
# the empty strip of the die below the core, near (12.5, 0.3) um. B's line
# end lies 20 nm from C's on the track below, and A on the track above
# fills the gap once M4 grows by 48 nm, so the start has no marker there.
# A is added to the released net's own wiring, and B and C are special
# wiring of two untouched nets far from every route of the test.
SHIFT_X, SHIFT_Y = 10560, -2592
TIP_NET_B, TIP_NET_C = "_001_", "_002_"

# A route of ROUTER_ROUTED whose first scratch session ends with the router's
# stop on ROUTER_PIN, a load of ROUTED, in a worker that simulates the stop
STOP_WORKER = Path(__file__).resolve().with_name("access_stop_worker.py")
STOP_PIN_VARIABLE = "TREGARON_ACCESS_STOP_PIN"
ROUTER_ROUTED = "_032_"
ROUTER_PIN = "place216/A"


def track(index):
    return 12 + 48 * index + SHIFT_Y


def m4(index, x0, x1):
    return (x0 + SHIFT_X, track(index) - 12, x1 + SHIFT_X, track(index) + 12)


TIP_B = m4(60, 1000, 2000)
TIP_C = m4(59, 2020, 3000)
TIP_A = m4(61, 1500, 2500)
# B's uncovered line end, with the 0.1 um within which a marker is kept under A's net
TIP_END = (TIP_B[2] - 100, TIP_B[1] - 100, TIP_B[2] + 100, TIP_B[3] + 100)

pytestmark = pytest.mark.skipif(not (DECK.is_file() and TECHNOLOGY.is_file() and shutil.which("klayout")),
                                reason="the kit's KLayout deck or klayout is missing")


def start_wiring(work, name):
    """A net's shapes in the start, as the layout worker wrote them at load."""
    shapes = Shapes(Path(work) / "start.shapes")
    number = shapes.nets.index(name)
    return sorted((layer, x0, y0, x1, y1) for layer, x0, y0, x1, y1, net in shapes.wires if net == number), shapes


def tiles_of(shapes, boxes):
    """Tiles within the halo of each box, as the deck check takes them."""
    grid = Grid(shapes.die[:2], round(TILE_UM * shapes.units), round(MARGIN_UM * shapes.units))
    halo = round(HALO_UM * shapes.units)
    return {tile for box in boxes for tile in grid.tiles(box, halo)}


def request_of(work):
    """The request of the last deck check: nets, tiles and the noted wiring as [net, x0, y0, x1, y1]."""
    request = json.loads((Path(work) / "request.json").read_text())
    request["tiles"] = {tuple(tile) for tile in request["tiles"]}
    noted = {}
    for item in request.get("vacated", []):
        noted.setdefault(item[0], set()).add(tuple(item[1:5]))
    request["noted"] = noted
    return request


def routed(worker, work, attempt, nets):
    result = worker.call("route", {"attempt": attempt, "nets": nets})
    result["request"] = request_of(work)
    return result


# ------------------------------------------------------------------
# Released net
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def released(block, tmp_path_factory):
    """RELEASED released, then ROUTED routed alone, then both routed together."""
    folder = tmp_path_factory.mktemp("released")
    work = folder / "work"
    result = {"work": work}
    worker = start("layout-released", "layout", folder, memory_gb=8.0)
    try:
        worker.call("load", deck_args(block, work))
        worker.call("release", {"nets": [RELEASED]})
        result["alone"] = routed(worker, work, 1, [ROUTED])
        result["together"] = routed(worker, work, 2, sorted([ROUTED, RELEASED]))
    finally:
        worker.stop()
    return result


def test_route_after_a_release_takes_the_tiles_of_the_released_wiring(released):
    boxes, shapes = start_wiring(released["work"], RELEASED)
    assert boxes, f"{RELEASED} has no wiring in the start"
    route = released["alone"]
    request = route["request"]
    assert route["deck"]["tiles"] == len(request["tiles"])
    missing = tiles_of(shapes, [box[1:] for box in boxes]) - request["tiles"]
    assert not missing, f"{len(missing)} tiles of {RELEASED}'s old wiring are not checked: {sorted(missing)[:10]}"
    assert {box[1:] for box in boxes} <= request["noted"].get(RELEASED, set()), sorted(request["noted"])


def test_released_net_routed_later_is_checked_where_its_old_wiring_was(released):
    # By the time of the route that takes RELEASED, its wiring is long gone
    boxes, shapes = start_wiring(released["work"], RELEASED)
    request = released["together"]["request"]
    assert {box[1:] for box in boxes} <= request["noted"].get(RELEASED, set()), sorted(request["noted"])
    assert tiles_of(shapes, [box[1:] for box in boxes]) <= request["tiles"]


def test_routed_net_keeps_its_own_old_wiring(released):
    boxes, _ = start_wiring(released["work"], ROUTED)
    for key in ("alone", "together"):
        assert {box[1:] for box in boxes} <= released[key]["request"]["noted"].get(ROUTED, set()), key


# ------------------------------------------------------------------
# Net released by the router
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def router_released(block, tmp_path_factory):
    """ROUTER_ROUTED routed alone, with ROUTED released by the stop on ROUTER_PIN."""
    folder = tmp_path_factory.mktemp("router_released")
    work = folder / "work"
    worker = start("layout-router-released", "layout", folder, memory_gb=8.0, script=STOP_WORKER,
                   environment={STOP_PIN_VARIABLE: ROUTER_PIN})
    try:
        worker.call("load", deck_args(block, work))
        result = routed(worker, work, 1, [ROUTER_ROUTED])
    finally:
        worker.stop()
    result["work"] = work
    return result


def test_net_released_by_the_router_is_checked_where_its_old_wiring_was(router_released):
    # The route's new wiring of ROUTED replaces the old before the deck check
    assert router_released["routed"] == [ROUTER_ROUTED] and router_released["released"] == [ROUTED], router_released
    boxes, shapes = start_wiring(router_released["work"], ROUTED)
    assert boxes, f"{ROUTED} has no wiring in the start"
    request = router_released["request"]
    assert ROUTED in request["nets"]
    assert {box[1:] for box in boxes} <= request["noted"].get(ROUTED, set()), sorted(request["noted"])
    assert router_released["deck"]["noted"].get(ROUTED) == len(boxes), router_released["deck"]["noted"]
    assert tiles_of(shapes, [box[1:] for box in boxes]) <= request["tiles"]


def test_route_with_a_router_release_keeps_the_routed_net_wiring(router_released):
    boxes, _ = start_wiring(router_released["work"], ROUTER_ROUTED)
    assert boxes and {box[1:] for box in boxes} <= router_released["request"]["noted"].get(ROUTER_ROUTED, set())


# ------------------------------------------------------------------
# Removed buffer
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def removed(block, tmp_path_factory):
    """BUFFER removed, so that BUFFER_INPUT takes its loads, and BUFFER_INPUT routed."""
    folder = tmp_path_factory.mktemp("removed")
    work = folder / "work"
    result = {"work": work}
    worker = start("layout-removed", "layout", folder, memory_gb=8.0)
    try:
        worker.call("load", deck_args(block, work))
        loads = {net["name"]: net for net in worker.call("netlist")["nets"]}[BUFFER_OUTPUT]["loads"]
        result["loads"] = sorted(load for load in loads if not load.startswith(f"{BUFFER}/"))
        worker.call("apply", {"edits": [{"op": "remove", "instance": BUFFER}]})
        nets = {net["name"]: net for net in worker.call("netlist")["nets"]}
        result["input_loads"] = nets[BUFFER_INPUT]["loads"]
        result["output_left"] = BUFFER_OUTPUT in nets
        result["route"] = routed(worker, work, 1, [BUFFER_INPUT])
    finally:
        worker.stop()
    return result


def test_removed_buffer_output_wiring_is_noted_under_the_net_of_its_loads(removed):
    assert not removed["output_left"] and set(removed["loads"]) <= set(removed["input_loads"]), removed
    boxes, shapes = start_wiring(removed["work"], BUFFER_OUTPUT)
    assert boxes, f"{BUFFER_OUTPUT} has no wiring in the start"
    request = removed["route"]["request"]
    assert {box[1:] for box in boxes} <= request["noted"].get(BUFFER_INPUT, set()), sorted(request["noted"])
    assert BUFFER_OUTPUT not in request["noted"]
    assert tiles_of(shapes, [box[1:] for box in boxes]) <= request["tiles"]


def test_removed_buffer_input_wiring_is_noted(removed):
    boxes, _ = start_wiring(removed["work"], BUFFER_INPUT)
    assert {box[1:] for box in boxes} <= removed["route"]["request"]["noted"].get(BUFFER_INPUT, set())


# ------------------------------------------------------------------
# Line end uncovered by a released net
# ------------------------------------------------------------------

def tip_copy(block, folder):
    """A copy of the start with A appended to RELEASED's wiring and B and C as special wiring."""
    target = folder / "tip.odb"
    a_y = (TIP_A[1] + TIP_A[3]) // 2
    openroad(f"""
read_db {block.database}
set block [ord::get_db_block]
set layer [[$block getTech] findLayer M4]
set net [$block findNet {RELEASED}]
if {{[$net getWire] eq "NULL"}} {{ error "{RELEASED} has no wiring" }}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint {TIP_A[0] + 12} {a_y}
$encoder addPoint {TIP_A[2] - 12} {a_y}
$encoder end
foreach {{name box}} {{{TIP_NET_B} {{{' '.join(map(str, TIP_B))}}} {TIP_NET_C} {{{' '.join(map(str, TIP_C))}}}}} {{
    set other [$block findNet $name]
    if {{$other eq "NULL"}} {{ error "no net $name" }}
    set swire [odb::dbSWire_create $other ROUTED]
    odb::dbSBox_create $swire $layer {{*}}$box STRIPE
}}
write_db {target}
""", folder)
    return target


@pytest.fixture(scope="module")
def uncovered(block, tmp_path_factory):
    """On the copy, RELEASED routed with ROUTED, once after a release and once without."""
    folder = tmp_path_factory.mktemp("uncovered")
    copy = tip_copy(block, folder)
    result = {"work": folder / "work"}
    for key, release in (("released", True), ("routed", False)):
        args = dict(deck_args(block, folder / "work"), database=str(copy))
        args["deck"]["start"] = str(copy)
        worker = start(f"layout-uncovered-{key}", "layout", folder, memory_gb=8.0)
        try:
            worker.call("load", args)
            if release:
                worker.call("release", {"nets": [RELEASED]})
            route = routed(worker, folder / "work", 1, sorted([ROUTED, RELEASED]))
            route["checked"] = worker.call("check_routes", {"nets": [RELEASED]})["nets"][RELEASED]
            result[key] = route
        finally:
            worker.stop()
    return result


def tip_markers(markers):
    return [marker for marker in markers if marker.get("source") == "deck" and marker["rule"] == "M4.S.3"
            and TIP_END[0] <= marker["box"][0] * 1000 <= TIP_END[2]
            and TIP_END[1] <= marker["box"][1] * 1000 <= TIP_END[3]]


def test_copy_holds_the_tip_shapes(uncovered):
    boxes, _ = start_wiring(uncovered["work"], RELEASED)
    assert ("M4", *TIP_A) in boxes
    for name, box in ((TIP_NET_B, TIP_B), (TIP_NET_C, TIP_C)):
        assert ("M4", *box) in start_wiring(uncovered["work"], name)[0], name


def test_line_end_uncovered_by_a_routed_net_is_reported_under_it(uncovered):
    # Without a release the route itself takes A away, which the deck check sees
    checked = uncovered["routed"]["checked"]
    assert tip_markers(checked["markers"]), checked
    assert TIP_NET_B in checked["blocking"]


def test_line_end_uncovered_by_a_released_net_is_reported_under_it(uncovered):
    # The release takes A away before the route, so only the wiring noted at the release shows the gap
    route = uncovered["released"]
    assert route["deck"]["markers"] > 0, route["deck"]
    checked = route["checked"]
    assert tip_markers(checked["markers"]), checked
    assert TIP_NET_B in checked["blocking"]
