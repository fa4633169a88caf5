# ------------------------------------------------------------------
# test_deck_vacated.py  Deck markers where a route took wiring away
# ------------------------------------------------------------------

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco import deck  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
DECK = PLATFORM / "drc" / "asap7.lydrc"
TECHNOLOGY = PLATFORM / "KLayout" / "asap7.lyt"
PYTHON = os.environ.get("PYTHON_EXE", "python3")
UNITS = 1000

# M4 runs horizontally on a 48 nm pitch with 24 nm wires.
#
# M4.S.3 grows every M4 shape by 48 nm across its track and then asks for
# 40 nm between line ends. In the start, A's grown wire one track above B
# fills the gap at B's line end, so the end has no edge to measure. Once A
# is routed elsewhere, B's end lies 20 nm from C's on the track below, and
# the deck marks B's end.
TIP_GAP = 20
ROUTED = "A"


def track(index):
    return 12 + 48 * index


def m4(net, index, x0, x1):
    return (net, "M4", x0, track(index) - 12, x1, track(index) + 12)


NEIGHBOUR_B = m4("B", 60, 1000, 2000)
NEIGHBOUR_C = m4("C", 59, 2000 + TIP_GAP, 3000)
OLD_A = m4("A", 61, 1500, 2500)
NEW_A = m4("A", 80, 1500, 2500)
MARKER = {"rule": "M4.S.3", "nets": ["A", "B"], "box": [2.0, 2.88, 2.0, 2.904]}


def write_shapes(path, wires):
    nets = sorted({wire[0] for wire in wires})
    lines = [f"U {UNITS} 0 0 6000 6000"] + [f"N {index} {net}" for index, net in enumerate(nets)]
    lines += [f"W {layer} {x0} {y0} {x1} {y1} {nets.index(net)}" for net, layer, x0, y0, x1, y1 in wires]
    path.write_text("\n".join(lines) + "\n")


def run_check(folder, vacated):
    """The deck check of a round that routed A, in KLayout's Python as the layout worker runs it."""
    write_shapes(folder / "start.shapes", [OLD_A, NEIGHBOUR_B, NEIGHBOUR_C])
    write_shapes(folder / "round.shapes", [NEW_A, NEIGHBOUR_B, NEIGHBOUR_C])

    # Tiles of A's new and old wiring, as the worker takes them
    tile, margin, halo = (round(value * UNITS) for value in (deck.TILE_UM, deck.MARGIN_UM, deck.HALO_UM))
    grid = deck.Grid((0, 0), tile, margin)
    tiles = {item for wire in (NEW_A, OLD_A) for item in grid.tiles(wire[2:], halo)}
    request = {"nets": [ROUTED], "tiles": sorted(tiles), "origin": [0, 0], "tile": tile, "margin": margin,
               "vacated": [[net, *box] for net, _, *box in vacated]}
    (folder / "request.json").write_text(json.dumps(request))

    command = [PYTHON, "-m", "tregaron_eco.deck", "--deck", str(DECK), "--technology", str(TECHNOLOGY),
               "--folder", str(folder / "work"), "--start", str(folder / "start.shapes"),
               "--round", str(folder / "round.shapes"), "--request", str(folder / "request.json"),
               "--out", str(folder / "result.json"), "--cores", "1"]
    completed = subprocess.run(command, capture_output=True, text=True,
                               env=dict(os.environ, PYTHONPATH=str(ROOT)))
    assert completed.returncode == 0, f"the deck check did not run ({PYTHON}): {completed.stderr[-2000:]}"
    return json.loads((folder / "result.json").read_text())


def test_marker_at_an_uncovered_line_end_is_reported_under_the_routed_net(tmp_path):
    result = run_check(tmp_path, [OLD_A])
    assert result["markers"] == [MARKER], result
    assert result["start_tiles"] > 0


def test_marker_at_an_uncovered_line_end_is_dropped_without_vacated_wiring(tmp_path):
    # The round has the marker all the same, but it touches B and C alone
    result = run_check(tmp_path, [])
    assert result["round_markers"] > 0 and result["candidates"] == 0, result
    assert result["markers"] == []


@pytest.mark.parametrize("gap, reported", [(99, True), (101, False)], ids=["99nm", "101nm"])
def test_vacated_wire_counts_within_its_reach_only(tmp_path, gap, reported):
    # A vacated box moved up until its lower edge lies gap nm above the marker
    bottom = round(MARKER["box"][3] * UNITS) + gap
    moved = ("A", "M4", OLD_A[2], bottom, OLD_A[4], bottom + 24)
    result = run_check(tmp_path, [moved])
    assert result["round_markers"] > 0, result
    assert result["markers"] == ([MARKER] if reported else []), result
