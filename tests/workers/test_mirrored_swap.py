# ------------------------------------------------------------------
# test_mirrored_swap.py  Master swaps of mirrored cells in the database
# ------------------------------------------------------------------

import shutil
import subprocess
import sys

import pytest

from tregaron_eco.model import Edit
from tregaron_eco.repair import Design
from tregaron_eco.sitemap import SiteMap
from tregaron_eco.workers.protocol import tcl_list
from conftest import start

# Each master and the wider one it is swapped for, with equal pins
WIDER = [("INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R"), ("BUFx2_ASAP7_75t_R", "BUFx3_ASAP7_75t_R"),
         ("INVxp67_ASAP7_75t_R", "INVx1_ASAP7_75t_R"), ("INVxp33_ASAP7_75t_R", "INVx1_ASAP7_75t_R"),
         ("NAND2xp5_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"), ("NOR2xp33_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R")]

# Row orientation, and the orientation that mirrors a cell of that row about the y axis
MIRROR  = {"R0": "MY", "MX": "R180"}
EPSILON = 1e-6


def _free_masters(masters):
    return [name for name, item in masters.items() if item["class"].replace("_", " ") == "CORE SPACER"]


def _cell(sites, name):
    return next(item for item in sites["cells"] if item["name"] == name)


def _box(item):
    return (item["x"], item["y"], item["x"] + item["width"], item["y"] + item["height"])


def _sites_of(master, sites):
    return round(master["width"] / sites["site"]["width"])


def _pick(sites, masters):
    """One cell in a row of each orientation, of a master with a wider one, with room on both sides.

    Returns {name: (master, wider master, row orientation)}."""
    site_map = SiteMap.from_json(sites, free_masters=_free_masters(masters))
    pairs = {weak: strong for weak, strong in WIDER if weak in masters and strong in masters
             and masters[strong]["width"] > masters[weak]["width"] + EPSILON}
    found, orients = {}, set()
    for item in sorted(sites["cells"], key=lambda entry: entry["name"]):
        if item["master"] not in pairs or item["orient"] not in MIRROR or item["status"] != "PLACED":
            continue
        row = site_map.row_at(item["y"] + EPSILON)
        if row is None or site_map.rows[row].orient != item["orient"] or item["orient"] in orients:
            continue
        placed = site_map.cell(item["name"])
        if placed is None:
            continue
        extra = _sites_of(masters[pairs[item["master"]]], sites) - _sites_of(masters[item["master"]], sites)
        _, first, width = placed
        if site_map.is_free(row, first - extra, extra) and site_map.is_free(row, first + width, extra):
            found[item["name"]] = (item["master"], pairs[item["master"]], item["orient"])
            orients.add(item["orient"])
        if len(found) == len(MIRROR):
            break
    return found


def _openroad(folder, name, lines):
    script = folder / f"{name}.tcl"
    script.write_text("\n".join(lines) + "\n")
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                               capture_output=True, text=True, timeout=300)
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    return completed.stdout


def _placements(folder, database, names):
    """{name: (x, y, orient, master)} of each instance in a database, getLocation in database units."""
    lines = [f"read_db {database}", "set block [ord::get_db_block]"]
    for name in names:
        lines += [f"set inst [$block findInst {{{name}}}]",
                  "lassign [$inst getLocation] x y",
                  f"puts \"PLACED {name} $x $y [$inst getOrient] [[$inst getMaster] getName]\""]
    found = {}
    for line in _openroad(folder, f"placements_{database.stem}", lines).splitlines():
        if line.startswith("PLACED "):
            _, name, x, y, orient, master = line.split()
            found[name] = (int(x), int(y), orient, master)
    assert set(found) == set(names), found
    return found


# ------------------------------------------------------------------
# Block
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def mirrored(block, tmp_path_factory):
    """A scratch copy of the block in which one cell of an R0 row is MY and one of an MX row R180."""
    folder = tmp_path_factory.mktemp("mirrored")
    worker = start("layout", "layout", folder / "pick", memory_gb=8.0)
    try:
        worker.call("load", block.layout_load())
        sites = worker.call("sites")
        picked = _pick(sites, worker.call("masters")["masters"])
        boxes = {name: _box(_cell(sites, name)) for name in picked}
    finally:
        worker.stop()
    assert len(picked) == len(MIRROR), f"no cell with room on both sides in each kind of row: {picked}"

    # Each cell is mirrored about the y axis over its own box. The corner is read as numbers
    # first, because setOrient keeps the origin and so moves the box.
    database = folder / "mirrored.odb"
    shutil.copyfile(block.database, folder / "start.odb")
    lines = [f"read_db {folder / 'start.odb'}", "set block [ord::get_db_block]"]
    for name, (_, _, row_orient) in picked.items():
        lines += [f"set inst [$block findInst {{{name}}}]",
                  "lassign [$inst getLocation] x y",
                  f"$inst setOrient {MIRROR[row_orient]}",
                  "$inst setLocation $x $y"]
    lines += [f"write_db {database}", "puts MIRRORED"]
    assert "MIRRORED" in _openroad(folder, "mirror", lines)

    layout = start("layout", "layout", folder / "layout", memory_gb=8.0)
    layout.call("load", dict(block.layout_load(), database=str(database)))
    layout.folder = folder
    layout.database = database
    layout.lef = block.lef
    layout.picked = picked
    layout.start_boxes = boxes
    layout.start_places = _placements(folder, database, list(picked))
    yield layout
    layout.stop()


@pytest.fixture(scope="module")
def swapped(mirrored):
    """Each mirrored cell swapped to its wider master and back by the layout worker's swap edit."""
    result = {"digest": mirrored.call("digest"), "sites": mirrored.call("sites"),
              "masters": mirrored.call("masters")}
    wider = [Edit.swap(name, strong) for name, (_, strong, _) in mirrored.picked.items()]
    mirrored.call("apply", {"edits": [edit.to_json() for edit in wider]})
    result["wider_digest"] = mirrored.call("digest")
    result["wider_sites"] = mirrored.call("sites")
    database = mirrored.folder / "wider.odb"
    mirrored.call("write", {"database": str(database)})
    result["wider_places"] = _placements(mirrored.folder, database, list(mirrored.picked))

    back = [Edit.swap(name, weak) for name, (weak, _, _) in mirrored.picked.items()]
    mirrored.call("apply", {"edits": [edit.to_json() for edit in back]})
    result["back_digest"] = mirrored.call("digest")
    result["back_sites"] = mirrored.call("sites")
    database = mirrored.folder / "back.odb"
    mirrored.call("write", {"database": str(database)})
    result["back_places"] = _placements(mirrored.folder, database, list(mirrored.picked))
    result["wider"], result["back"] = wider, back
    return result


# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

def test_mirrored_cells_are_exported_with_their_orientation(mirrored, swapped):
    for name, (weak, _, row_orient) in mirrored.picked.items():
        item = _cell(swapped["sites"], name)
        assert (item["orient"], item["master"]) == (MIRROR[row_orient], weak)
        assert _box(item) == pytest.approx(mirrored.start_boxes[name], abs=1e-4)
        assert mirrored.start_places[name][2] == MIRROR[row_orient]


def _moved(mirrored, places):
    """Cells whose corner, orientation or master differ from the start's with the wider master."""
    expected = {name: mirrored.start_places[name][:3] + (strong,) for name, (_, strong, _) in mirrored.picked.items()}
    return {name: {"start": mirrored.start_places[name], "now": places[name]}
            for name in expected if places[name] != expected[name]}


def test_wider_swap_keeps_the_lower_left_corner(mirrored, swapped):
    assert _moved(mirrored, swapped["wider_places"]) == {}


def test_swap_back_keeps_the_lower_left_corner(mirrored, swapped):
    assert swapped["back_places"] == mirrored.start_places


def test_placement_digest_sees_no_move(swapped):
    # The wiring digest holds every instance's getLocation and orientation with the wires
    assert swapped["wider_digest"]["wiring"] == swapped["digest"]["wiring"]
    assert swapped["back_digest"]["wiring"] == swapped["digest"]["wiring"]
    assert swapped["wider_digest"]["netlist"] != swapped["digest"]["netlist"]
    assert swapped["back_digest"]["netlist"] == swapped["digest"]["netlist"]


def test_swapped_box_is_the_site_map_resize(mirrored, swapped):
    sites, masters = swapped["sites"], swapped["masters"]["masters"]
    site_map = SiteMap.from_json(sites, free_masters=_free_masters(masters))
    for edits, after in ((swapped["wider"], swapped["wider_sites"]), (swapped["back"], swapped["back_sites"])):
        for edit in edits:
            width = _sites_of(masters[edit.master], sites)
            assert site_map.resize_fits(edit.instance, width)
            site_map.resize(edit.instance, width)
            box = _box(_cell(after, edit.instance))
            expected = site_map.box(*site_map.cell(edit.instance))
            assert box == pytest.approx(expected, abs=1e-4), f"{edit.instance}: database {box}, site map {expected}"
            assert box[0] == pytest.approx(mirrored.start_boxes[edit.instance][0], abs=1e-4)


def test_model_centre_is_the_database_centre(mirrored, swapped):
    design = Design.from_replies(mirrored.call("netlist"), swapped["masters"], swapped["sites"])
    for edit in swapped["wider"]:
        design.apply(edit)
        box = _box(_cell(swapped["wider_sites"], edit.instance))
        assert design.instances[edit.instance].centre == pytest.approx(
            ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0), abs=1e-4)


# ------------------------------------------------------------------
# Replay
# ------------------------------------------------------------------

def test_replay_of_the_swap_keeps_the_corner(mirrored, swapped, tmp_path):
    # The run's digests after the swap are recorded, so replay also fails where it puts
    # the cell elsewhere than the layout worker did
    start_digest, end_digest = swapped["digest"], swapped["wider_digest"]
    lines = [f"eco::begin 2 -netlist {start_digest['netlist']} -wiring {start_digest['wiring']} "
             f"-lef {{{tcl_list(mirrored.lef)}}} -route_layers {{M2 M7}} -threads 1",
             "eco::round 1 wiring"]
    lines += [f"eco::resize {number} {{{edit.instance}}} {edit.master}"
              for number, edit in enumerate(swapped["wider"], 1)]
    lines += [f"eco::end_round 1 -netlist {end_digest['netlist']} -wiring {end_digest['wiring']}",
              f"eco::finish -netlist {end_digest['netlist']} -wiring {end_digest['wiring']}"]
    changes = tmp_path / "changes.tcl"
    changes.write_text("\n".join(lines) + "\n")
    out = tmp_path / "replayed.odb"
    completed = subprocess.run([sys.executable, "-m", "tregaron_eco.cli", "replay", str(changes),
                                str(mirrored.database), str(out)], capture_output=True, text=True, timeout=600)
    assert completed.returncode == 0, completed.stderr[-2000:]

    assert _moved(mirrored, _placements(tmp_path, out, list(mirrored.picked))) == {}
