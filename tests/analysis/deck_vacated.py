# ------------------------------------------------------------------
# deck_vacated.py  Deck check of a result near a net's old wiring
# ------------------------------------------------------------------
#
# openroad -python -no_splash -exit tests/analysis/deck_vacated.py START RESULT NET FOLDER [CORES]
#
# The result's windows are those that the layout worker takes when NET is
# routed: the tiles of NET's wiring in the result and of its wiring in the
# start. The check runs twice on them, with NET's start shapes as the
# request's vacated wiring and with none.

import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

import odb  # noqa: E402

from tregaron_eco.workers import deck_shapes  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def block_of(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def check(folder, label, cores):
    started = time.monotonic()
    command = [os.environ.get("PYTHON_EXE", "python3"), "-m", "tregaron_eco.deck",
               "--deck", str(PLATFORM / "drc" / "asap7.lydrc"), "--technology", str(PLATFORM / "KLayout" / "asap7.lyt"),
               "--folder", str(folder / f"work_{label}"), "--start", str(folder / "start.shapes"),
               "--round", str(folder / "round.shapes"), "--request", str(folder / f"request_{label}.json"),
               "--out", str(folder / f"result_{label}.json"), "--cores", str(cores)]
    completed = subprocess.run(command, env=dict(os.environ, PYTHONPATH=str(ROOT)), capture_output=True, text=True)
    if completed.returncode != 0:
        sys.exit(f"deck_vacated: the check with {label} vacated wiring failed: {completed.stderr.strip()}")
    result = json.loads((folder / f"result_{label}.json").read_text())
    print(f"{label}: {time.monotonic() - started:.1f} s, tiles {result['tiles']}, start tiles "
          f"{result['start_tiles']}, round markers {result['round_markers']}, candidates "
          f"{result['candidates']}, new markers {len(result['markers'])}", flush=True)
    for marker in result["markers"]:
        print(f"  {marker['rule']} {' '.join(f'{value:g}' for value in marker['box'])} {' '.join(marker['nets'])}")
    return result


def main():
    start_path, result_path, name, folder = sys.argv[1:5]
    cores = int(sys.argv[5]) if len(sys.argv) > 5 else 2
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # Old wiring of the net, as the layout worker takes it before a route
    _, start = block_of(start_path)
    net = start.findNet(name)
    if net is None:
        sys.exit(f"deck_vacated: the start has no net {name}")
    vacated = [[name, *shape[1:]] for shape in deck_shapes.net_shapes(odb, net)]
    units = start.getDbUnitsPerMicron()
    for layer, x0, y0, x1, y1 in deck_shapes.net_shapes(odb, net):
        print(f"start {name} {layer} {x0 / units:g} {y0 / units:g} {x1 / units:g} {y1 / units:g}")

    # Windows of the result
    _, result = block_of(result_path)
    grid = deck_shapes.grid_of(result)
    if grid.origin != deck_shapes.grid_of(start).origin or result.getDbUnitsPerMicron() != units:
        sys.exit("deck_vacated: the start and the result differ in die or units")
    tiles = deck_shapes.request_tiles(odb, result, [name], grid)
    halo = round(deck_shapes.HALO_UM * units)
    for _, x0, y0, x1, y1 in vacated:
        tiles.update(grid.tiles((x0, y0, x1, y1), halo))
    if not tiles:
        sys.exit(f"deck_vacated: {name} has no wiring in either database")
    started = time.monotonic()
    count = deck_shapes.write_shapes(odb, result, folder / "round.shapes", tiles, grid)
    print(f"round shapes: {count} in {len(tiles)} tiles, {time.monotonic() - started:.1f} s", flush=True)
    started = time.monotonic()
    count = deck_shapes.write_shapes(odb, start, folder / "start.shapes", None, grid)
    print(f"start shapes: {count}, {time.monotonic() - started:.1f} s", flush=True)

    # Checks with and without the old wiring
    for label, boxes in (("with", vacated), ("without", [])):
        (folder / f"request_{label}.json").write_text(json.dumps(
            {"nets": [name], "tiles": sorted(tiles), "origin": list(grid.origin), "tile": grid.tile,
             "margin": grid.margin, "vacated": boxes}))
        check(folder, label, cores)


main()
