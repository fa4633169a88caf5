# ------------------------------------------------------------------
# test_deck_check.py  KLayout deck check of changed nets
# ------------------------------------------------------------------

import hashlib
import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

from conftest import start
from test_route_window import ECO_TCL, openroad
from tregaron_eco.deck import TILE_UM, Grid, Shapes

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
DECK = PLATFORM / "drc" / "asap7.lydrc"
TECHNOLOGY = PLATFORM / "KLayout" / "asap7.lyt"
PYTHON = os.environ.get("PYTHON_EXE", "python3")
ROOT = Path(__file__).resolve().parents[2]
NET = "_063_"
NEIGHBOUR = "net216"
FAR_NET = "_001_"
NETS = ["_032_", "_063_", "eco_r1_1_0_n", "net215"]
EDITS = [
    {"op": "insert", "instance": "eco_r1_1_0", "master": "BUFx2_ASAP7_75t_R", "net": "eco_r1_1_0_n",
     "from_net": "_032_", "loads": ["place259/A"], "x": 4.158, "y": 2.16, "orient": "R0"},
    {"op": "swap", "instance": "place216", "master": "BUFx4_ASAP7_75t_R"},
]

pytestmark = pytest.mark.skipif(not (DECK.is_file() and TECHNOLOGY.is_file() and shutil.which("klayout")),
                                reason="the kit's KLayout deck or klayout is missing")


def deck_args(block, folder):
    return dict(block.layout_load(), deck={"deck": str(DECK), "technology": str(TECHNOLOGY), "python": PYTHON,
                                           "folder": str(folder), "start": str(block.database), "cores": 2})


def planted(block, folder, owner=NET, offset=38):
    """A copy of the start with a second V1 via placed diagonally from the
    first of NET's own, offset in both axes (38 nm leaves 20 nm between the
    cuts), as special wiring of owner."""
    target = folder / f"planted_{owner}_{offset}.odb"
    openroad(f"""
read_db {block.database}
source {ECO_TCL}
set eco::replay 0
set net [eco::find_net {NET}]
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set via ""
while {{[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE}} {{
    if {{$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT}} {{
        set point [lrange [$decoder getPoint] 0 1]
    }} elseif {{$op == $::odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getName] eq "VIA12"}} {{
        set via [$decoder getTechVia]
        break
    }}
}}
if {{$via eq ""}} {{ error "net {NET} has no VIA12" }}
lassign $point x y
set swire [odb::dbSWire_create [eco::find_net {owner}] ROUTED]
odb::dbSBox_create $swire $via [expr {{$x + {offset}}}] [expr {{$y + {offset}}}] STRIPE
puts "PLANTED [expr {{$x + {offset}}}] [expr {{$y + {offset}}}]"
write_db {target}
""", folder)
    return target


@pytest.fixture(scope="module")
def checks(block, tmp_path_factory):
    """The deck check of NET on the start, on the planted copy, and of a routed round."""
    folder = tmp_path_factory.mktemp("deck")
    work = folder / "work"
    result = {"folder": str(work)}
    worker = start("layout", "layout", folder, memory_gb=8.0)
    try:
        worker.call("load", deck_args(block, work))
        result["start"] = worker.call("check_deck", {"nets": [NET]})
    finally:
        worker.stop()

    bad = planted(block, folder)
    worker = start("layout-planted", "layout", folder, memory_gb=8.0)
    try:
        worker.call("load", dict(deck_args(block, work), database=str(bad)))
        result["planted"] = worker.call("check_deck", {"nets": [NET]})
        result["planted_routes"] = worker.call("check_routes", {"nets": [NET]})["nets"]
    finally:
        worker.stop()

    worker = start("layout-round", "layout", folder, memory_gb=8.0)
    try:
        worker.call("load", deck_args(block, folder / "round"))
        worker.call("remove_fill", {"boxes": [[4.158, 2.16, 6.158, 2.43]]})
        worker.call("apply", {"edits": EDITS})
        worker.call("legalize", {"instances": ["eco_r1_1_0"], "max_displacement": 2.0})
        result["route"] = worker.call("route", {"attempt": 1, "nets": NETS})
    finally:
        worker.stop()
    return result


def test_start_against_itself_has_no_new_marker(checks):
    assert checks["start"]["found"] == [] and checks["start"]["tiles"] > 0
    assert checks["start"]["rules"] > 50


def test_planted_via_is_reported_on_its_net(checks):
    found = checks["planted"]["found"]
    assert found, "the planted V1 via gave no marker"
    assert all(NET in marker["nets"] for marker in found)
    assert any(marker["rule"].startswith("V1.") for marker in found), found


def test_route_check_fails_the_planted_net(checks):
    markers = checks["planted_routes"][NET]["markers"]
    assert markers and {marker["source"] for marker in markers} == {"deck"}


def test_route_runs_the_deck_check(checks):
    route = checks["route"]
    assert "deck" in route["steps"] and route["deck"]["tiles"] > 0
    assert route["deck"]["markers"] == 0, route


@pytest.fixture(scope="module")
def restored(block, checks, tmp_path_factory):
    """FAR_NET routed beside an untouched NET, which has a V1 via of
    NEIGHBOUR placed after the start, then NET released, given its start
    wiring back, and FAR_NET routed again with NET named as restored."""
    folder = tmp_path_factory.mktemp("restored")

    # 36 nm leaves 18 nm in each axis between the cuts, 25 nm corner to
    # corner. The LEF's 18 nm passes it, so the deck alone sees it.
    bad = planted(block, folder, owner=NEIGHBOUR, offset=36)
    result = {}
    worker = start("layout-restored", "layout", folder, memory_gb=8.0)
    try:
        worker.call("load", dict(deck_args(block, checks["folder"]), database=str(bad)))

        # A release notes NET's wiring for the rest of the round, so the
        # route without it comes first
        def routed(**extra):
            route = worker.call("route", {"attempt": 1, "nets": [FAR_NET], **extra})
            route["checked"] = worker.call("check_routes", {"nets": [NET]})["nets"][NET]
            return route

        result["without"] = routed()
        worker.call("release", {"nets": [NET]})
        result["restore"] = worker.call("restore", {"nets": [NET]})
        result["alone"] = worker.call("check_deck", {"nets": [NET]})
        result["after_release"] = routed()
        result["with"] = routed(restored=[NET])
    finally:
        worker.stop()
    return result


def test_restored_net_joins_the_deck_check_of_a_route(restored):
    route = restored["with"]
    assert route["routed"] == [FAR_NET] and route["deck"]["markers"] > 0, route["deck"]
    markers = route["checked"]["markers"]
    assert {marker.get("source") for marker in markers} == {"deck"}, markers
    assert "V1.S.4" in {marker["rule"] for marker in markers}, markers
    assert NEIGHBOUR in route["checked"]["blocking"]


@pytest.mark.xfail(strict=True, reason=(
    "written when a released net's wiring reached the deck check only where the route named it as "
    "restored; section 12.1 now notes that wiring at the release for every deck check of the round"))
def test_route_after_the_release_without_restored_does_not_see_the_marker(restored):
    route = restored["after_release"]
    assert route["deck"]["tiles"] > 0 and route["deck"]["markers"] == 0, route["deck"]
    assert route["checked"]["markers"] == [] and not route["checked"]["open"], route["checked"]


def test_route_without_restored_does_not_see_the_marker(restored):
    # FAR_NET lies about 6 um from NET, well past the halo, so the tiles of
    # the two routes differ by NET's alone.
    route = restored["without"]
    assert route["deck"]["tiles"] > 0 and route["deck"]["markers"] == 0, route["deck"]
    assert route["checked"]["markers"] == [] and not route["checked"]["open"], route["checked"]
    assert restored["with"]["deck"]["tiles"] > route["deck"]["tiles"]


def test_deck_check_of_the_restored_net_alone_finds_the_via(restored):
    assert restored["restore"]["restored"] == [NET]
    found = restored["alone"]["found"]
    assert any(marker["rule"] == "V1.S.4" and set(marker["nets"]) == {NET, NEIGHBOUR} for marker in found), found


def test_load_fails_when_klayout_cannot_run(block, tmp_path):
    args = deck_args(block, tmp_path / "work")
    args["deck"]["klayout"] = str(tmp_path / "no-klayout")
    worker = start("layout-no-klayout", "layout", tmp_path, memory_gb=8.0)
    try:
        with pytest.raises(Exception) as caught:
            worker.call("load", args)
    finally:
        worker.stop()
    assert "deck check" in str(caught.value) and "does not run" in str(caught.value)


def load_start(block, folder, name):
    worker = start(name, "layout", folder, memory_gb=8.0)
    try:
        worker.call("load", deck_args(block, folder / "work"))
    finally:
        worker.stop()


# Text that no write of shapes gives, so that a rewrite shows
STALE = "shapes of another start\n"


@pytest.mark.parametrize("stamp", [None, hashlib.sha256(b"another start").hexdigest()],
                         ids=["no_stamp", "other_start"])
def test_shapes_left_without_this_start_stamp_are_written_again(block, checks, tmp_path, stamp):
    # A killed run leaves start.shapes in work/deck, and the next run into
    # that folder may load another start.
    work = tmp_path / "work"
    work.mkdir()
    (work / "start.shapes").write_text(STALE)
    if stamp is not None:
        (work / "start.shapes.start").write_text(stamp + "\n")

    load_start(block, tmp_path, "layout-stale")

    written = (work / "start.shapes").read_bytes()
    assert written != STALE.encode()
    assert written == (Path(checks["folder"]) / "start.shapes").read_bytes()
    digest = hashlib.sha256(block.database.read_bytes()).hexdigest()
    assert (work / "start.shapes.start").read_text().strip() == digest


def test_shapes_stamped_with_this_start_are_kept(block, tmp_path):
    work = tmp_path / "work"
    work.mkdir()
    shapes = work / "start.shapes"
    shapes.write_text(STALE)
    stamp = hashlib.sha256(block.database.read_bytes()).hexdigest() + "\n"
    (work / "start.shapes.start").write_text(stamp)
    before = shapes.stat()

    load_start(block, tmp_path, "layout-kept")

    after = shapes.stat()
    assert shapes.read_text() == STALE
    assert (after.st_ino, after.st_mtime_ns) == (before.st_ino, before.st_mtime_ns)
    assert (work / "start.shapes.start").read_text() == stamp


# Start markers kept between runs
OTHER = hashlib.sha256(b"another file").hexdigest()
PLANTED_MARKERS = json.dumps({"0 0": [["V1.S.4", 0.0, 0.0, 18.0, 18.0]]})


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def marker_stamp(start, deck=None, technology=None):
    return f"{digest(start)} {deck or digest(DECK)} {technology or digest(TECHNOLOGY)}\n"


def block_shapes(checks, work):
    """The block's shapes and their stamp, as the first load of the checks wrote them."""
    work.mkdir(exist_ok=True)
    for name in ("start.shapes", "start.shapes.start"):
        shutil.copy(Path(checks["folder"]) / name, work / name)


@pytest.mark.parametrize("stale", ["no_stamp", "start", "deck", "technology", "shapes"],
                         ids=["no_stamp", "other_start", "other_deck", "other_technology", "shapes_written_again"])
def test_start_markers_without_this_stamp_are_thrown_away(block, checks, tmp_path, stale):
    work = tmp_path / "work"
    block_shapes(checks, work)
    stamps = {"no_stamp": None, "start": f"{OTHER} {digest(DECK)} {digest(TECHNOLOGY)}\n",
              "deck": marker_stamp(block.database, deck=OTHER),
              "technology": marker_stamp(block.database, technology=OTHER),
              "shapes": marker_stamp(block.database)}
    (work / "start_markers.json").write_text(PLANTED_MARKERS)
    if stamps[stale] is not None:
        (work / "start_markers.stamp").write_text(stamps[stale])
    if stale == "shapes":
        (work / "start.shapes.start").write_text(OTHER + "\n")

    load_start(block, tmp_path, "layout-stale-markers")

    assert not (work / "start_markers.json").exists()
    assert (work / "start_markers.stamp").read_text() == marker_stamp(block.database)
    assert (work / "start.shapes.start").read_text().strip() == digest(block.database)


def test_start_markers_stamped_with_this_start_deck_and_technology_are_kept(block, checks, tmp_path):
    work = tmp_path / "work"
    block_shapes(checks, work)
    markers = work / "start_markers.json"
    markers.write_text(PLANTED_MARKERS)
    stamp = marker_stamp(block.database)
    (work / "start_markers.stamp").write_text(stamp)
    before = markers.stat()

    load_start(block, tmp_path, "layout-kept-markers")

    after = markers.stat()
    assert markers.read_text() == PLANTED_MARKERS
    assert (after.st_ino, after.st_mtime_ns) == (before.st_ino, before.st_mtime_ns)
    assert (work / "start_markers.stamp").read_text() == stamp


@pytest.fixture(scope="module")
def other_start(block, checks, tmp_path_factory):
    """One work folder taken by the planted copy as its start and then by
    the block, with start markers left by the other start each time."""
    folder = tmp_path_factory.mktemp("other_start")
    work = folder / "work"
    bad = planted(block, folder)
    result = {}

    def checked(name, database, start_database):
        args = dict(deck_args(block, work), database=str(database))
        args["deck"]["start"] = str(start_database)
        worker = start(name, "layout", folder, memory_gb=8.0)
        try:
            worker.call("load", args)
            return worker.call("check_deck", {"nets": [NET]})
        finally:
            worker.stop()

    # The planted copy against itself, which leaves its own markers
    result["itself"] = checked("layout-planted-start", bad, bad)
    result["planted_markers"] = json.loads((work / "start_markers.json").read_text())
    result["stamp_after_check"] = (work / "start_markers.stamp").is_file()

    # Markers that claim none at any tile of the die, stamped for the block
    shapes = Shapes(work / "start.shapes")
    grid = Grid(shapes.die[:2], round(TILE_UM * shapes.units), 0)
    empty = {f"{column} {row}": [] for column, row in grid.tiles(shapes.die)}
    (work / "start_markers.json").write_text(json.dumps(empty))
    (work / "start_markers.stamp").write_text(marker_stamp(block.database))
    result["empty"] = checked("layout-planted-empty", bad, bad)

    # The block as the start, over the planted copy's own markers and stamp
    block_shapes(checks, work)
    (work / "start_markers.json").write_text(json.dumps(result["planted_markers"]))
    (work / "start_markers.stamp").write_text(marker_stamp(bad))
    result["block"] = checked("layout-block-start", bad, block.database)
    return result


def test_markers_claiming_none_do_not_make_the_start_marker_new(other_start):
    # Kept, the empty markers would make the planted via new against its own start
    assert other_start["itself"]["found"] == []
    empty = other_start["empty"]
    assert empty["start_tiles"] > 0 and empty["found"] == [], empty


def test_markers_of_another_start_do_not_hide_a_new_marker(checks, other_start):
    boxes = [item for items in other_start["planted_markers"].values() for item in items]
    assert any(item[0].startswith("V1.") for item in boxes), other_start["planted_markers"]
    found = other_start["block"]["found"]
    assert any(marker["rule"].startswith("V1.") and NET in marker["nets"] for marker in found), found
    assert found == checks["planted"]["found"]


def test_stamp_stays_beside_markers_that_a_check_writes(other_start):
    assert other_start["stamp_after_check"]


# Runs in KLayout's Python: the deck on the whole die, once on the routing
# layers of the streamed GDS (pins merged into drawn, as sign-off's windows
# take them) and once on the shapes that the check writes from the database.
COMPARE = """
import subprocess, sys
from pathlib import Path
import klayout.db as db
from tregaron_eco import deck
folder, technology, script = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
dbu, numbers = deck.technology(technology.read_text())
layers = {numbers[name][0] for name in deck.LAYERS}
streamed = db.Layout()
streamed.read(str(folder / "start.gds"))
top = streamed.top_cell()
cut = db.Layout()
cut.dbu = streamed.dbu
cell = cut.create_cell("WINDOW")
for index in streamed.layer_indexes():
    info = streamed.get_info(index)
    if info.layer in layers and info.datatype in (0, 251):
        cell.shapes(cut.layer(info.layer, 0)).insert(db.Region(top.begin_shapes_rec(index)))
cut.write(str(folder / "streamed.gds"))
shapes = deck.Shapes(folder / "start.shapes")
grid = deck.Grid(shapes.die[:2], 500, 300)
tiles = {(column, row) for column in range(shapes.die[2] // 500 + 1) for row in range(shapes.die[3] // 500 + 1)}
members = deck.bucket(shapes, grid, deck.blocks(tiles))
instances = list(dict.fromkeys(item for key in members for item in members[key][0]))
wires = list(dict.fromkeys(item for key in members for item in members[key][1]))
layout, _ = deck.build_layout(db, shapes, instances, wires, dbu, numbers)
layout.write(str(folder / "written.gds"))
found = {}
for name in ("streamed", "written"):
    report = deck.run_deck("klayout", script, folder / f"{name}.gds")
    found[name] = set(deck.read_report(report, dbu))
print(len(found["streamed"]), len(found["written"] - found["streamed"]), len(found["streamed"] - found["written"]))
"""


def test_written_shapes_give_the_markers_of_the_streamed_gds(block, checks, tmp_path):
    # The start is streamed as sign-off streams it, and both layouts must
    # give the same markers of the rules kept, by rule and box.
    work = Path(checks["folder"])
    environment = dict(os.environ, PYTHONPATH=str(ROOT))
    streamed = subprocess.run([PYTHON, str(ROOT / "tests" / "signoff" / "stream_gds.py"), str(block.database),
                               str(tmp_path / "start.gds"), "--top", "eco_block"],
                              capture_output=True, text=True, env=environment)
    assert streamed.returncode == 0, streamed.stderr
    shutil.copy(work / "start.shapes", tmp_path / "start.shapes")
    compared = subprocess.run([PYTHON, "-c", COMPARE, str(tmp_path), str(TECHNOLOGY), str(work / "routing.drc")],
                              capture_output=True, text=True, env=environment)
    assert compared.returncode == 0, compared.stderr[-2000:]
    total, extra, missing = (int(value) for value in compared.stdout.split())
    assert total > 100 and (extra, missing) == (0, 0)


def test_replay_takes_the_deck_count_as_a_record(block, tmp_path):
    # Replay runs no deck check, so a recorded deck count is not compared,
    # while the router's count still is.
    out = openroad(f"""
read_db {block.database}
source {ECO_TCL}
set eco::last_markers {{}}
eco::check_routes 1 {{{NET}}} {{markers 0 opens 0 deck 3}}
puts "DECK COUNT PASSED"
if {{[catch {{eco::check_routes 1 {{{NET}}} {{markers 1 opens 0 deck 3}}}} message]}} {{ puts "ROUTER COUNT FAILED: $message" }}
""", tmp_path)
    assert "DECK COUNT PASSED" in out and "ROUTER COUNT FAILED: eco: route attempt 1" in out
