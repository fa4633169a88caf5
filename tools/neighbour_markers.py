#!/usr/bin/env python3
# ------------------------------------------------------------------
# neighbour_markers.py  Front-end markers that depend on abutting cells
# ------------------------------------------------------------------
#
# $PYTHON_EXE tools/neighbour_markers.py --out tregaron_eco/data/neighbour_markers.json

import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from tregaron_eco import deck  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
FLAVOURS = ("R", "L", "SL")
FILLER   = "FILLER_ASAP7_75t_R"
PAD      = "FILLERxp5_ASAP7_75t_R"
GAP_UM   = 1.5
LINE_UM  = 120.0
RUN_SLOTS = 2000

# The latch-up rule reaches 30 um, past any neighbour and into the other
# configurations of a run. The flow's tap cells meet it at their own pitch.
LEFT_OUT = {"ACTIVE.LUP.1": "reaches 30 um, which the tap pitch decides and no abutting cell does"}

# Neighbours of the screen, {} standing for the master's own flavour. The
# one-site filler of every flavour is there to catch Vt layers that meet
# across a boundary.
SCREEN = ("FILLERxp5_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_L", "FILLERxp5_ASAP7_75t_SL",
          "FILLER_ASAP7_75t_{}", "TAPCELL_ASAP7_75t_{}", "DECAPx1_ASAP7_75t_{}")

# Junctions: h is A left of B in one R0 row; vdd is A in an R0 row under B
# in the mirrored row above, sharing VDD; vss is A in a mirrored row under
# B in an R0 row, sharing VSS. Cells above and below are aligned at their
# origins only, and both rows are padded with one-site fillers to the same
# ends, since a row end over a cell makes markers of its own.
JUNCTIONS = ("h", "vdd", "vss")


class GeneratorError(Exception):
    """Missing input, a deck run that stopped or a report that cannot be read."""


# ------------------------------------------------------------------
# Front-end deck
# ------------------------------------------------------------------

def layer_map(technology_text: str) -> dict[str, tuple[int, int]]:
    return {name: (int(layer), int(datatype)) for name, layer, datatype in
            re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", technology_text)}


def front_end_deck(text: str, numbers: dict[str, tuple[int, int]]) -> tuple[str, dict[str, float], list[str]]:
    """The deck cut down to the rules on the layers below M1, V0 included.

    A statement is kept when it reads a front-end layer and no layer of M1
    or above, where M1 may be read alongside (the V0 rules need it).
    Statements that read no layer (helpers, the report) are kept, as are
    the layer definitions. Run mode settings and blocks behind a switch set
    false are left out, so the run is flat and on one core. Each kept rule
    comes with its reach in nm."""
    if "M1" not in numbers:
        raise GeneratorError("the technology file maps no GDS layer for M1")
    upper = {number for name, number in numbers.items() if re.fullmatch(r"[MV][1-9]", name)}
    classes: dict[str, str] = {}
    reach: dict[str, float] = {}
    switches_off, lines, kept, dropped = set(), [], {}, []
    settings = re.compile(r"^\s*(deep|flat|tiles|tile_borders|threads|verbose|no_borders)\b")
    for statement in deck._statements(text.splitlines()):
        code = " ".join(deck._code(line) for line in statement)
        if len(statement) == 1 and settings.match(code):
            continue
        switch = re.match(r"^\s*([A-Z]\w*)\s*=\s*false\b", code)
        if switch:
            switches_off.add(switch.group(1))
        guard = re.match(r"^\s*if\s+([A-Z]\w*)\s*$", deck._code(statement[0]))
        if guard and guard.group(1) in switches_off:
            continue
        source = re.match(r"^\s*(\w+)\s*=\s*(?:input|polygons)\(\s*(\d+)\s*,\s*(\d+)\s*\)\s*$", code)
        if source:
            number = (int(source.group(2)), int(source.group(3)))
            classes[source.group(1)] = "m1" if number == numbers["M1"] else "upper" if number in upper else "front"
            lines += statement
            continue
        names = set(re.findall(r"(?<![\w.:$@])([a-z_]\w*)", code))
        used = {classes[name] for name in names if name in classes}
        kind = "upper" if "upper" in used else "front" if "front" in used else "m1" if "m1" in used else ""
        # A rule reaches as far as the sum of its own distances and those of
        # the layers it derives from; sizes of a millimetre are left out,
        # since they only test a polygon against itself
        distance = sum(float(value) for value in re.findall(r"\b(\d+(?:\.\d+)?)\.nm\b", code) if float(value) < 1000) \
            + sum(reach.get(name, 0.0) for name in names)
        rules = [deck.rule_name(*names) for line in statement if ".output(" in deck._code(line)
                 for names in re.findall(r'\.output\(\s*"([^"]*)"\s*,?\s*"?([^"]*)', line)]
        assignment = re.match(r"^\s*\(?\s*(\w+(?:\s*,\s*\w+)*)\s*\)?\s*=[^=]", code) if len(statement) == 1 else None
        if assignment and kind:
            classes.update({name: kind for name in re.findall(r"\w+", assignment.group(1))})
            reach.update({name: distance for name in re.findall(r"\w+", assignment.group(1))})
        if kind in ("upper", "m1") or any(rule in LEFT_OUT for rule in rules):
            dropped += rules
            continue
        for rule in rules:
            kept[rule] = max(kept.get(rule, 0.0), distance)
        lines += statement
    if not kept:
        raise GeneratorError("the deck holds no front-end rule")
    return "\n".join(lines) + f'\nputs "{deck.FINISHED}"\n', dict(sorted(kept.items())), sorted(set(dropped))


# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

class Kit:
    """Every master of the kit's cell GDS with its boundary, in one layout."""

    def __init__(self, db, paths: list[Path], boundary: tuple[int, int]):
        self.db = db
        self.layout = db.Layout()
        for path in paths:
            self.layout.read(str(path))
        self.dbu = self.layout.dbu
        index = self.layout.find_layer(*boundary)
        if index is None:
            raise GeneratorError("the cell GDS holds no boundary shapes")
        self.size: dict[str, tuple[int, int]] = {}
        for cell in self.layout.each_cell():
            box = cell.bbox_per_layer(index)
            if not box.empty() and box.left == 0 and box.bottom == 0:
                self.size[cell.name] = (box.width(), box.height())
        if not self.size:
            raise GeneratorError("no master of the cell GDS has a boundary at its origin")
        heights = {height for _, height in self.size.values()}
        if len(heights) != 1:
            raise GeneratorError(f"the masters have {len(heights)} row heights")
        self.height = heights.pop()

        # Drawn shapes of a master may lie past its boundary, into its
        # neighbour; labels and pin shapes (datatype 251) are left out
        drawn = [layer for layer in self.layout.layer_indexes()
                 if self.layout.get_info(layer).datatype == 0 and layer != index]
        self.overhang = 0
        for name, (width, height) in self.size.items():
            for layer in drawn:
                box = self.layout.cell(name).bbox_per_layer(layer)
                if not box.empty():
                    self.overhang = max(self.overhang, -box.left, -box.bottom, box.right - width, box.top - height)

    def width(self, name: str) -> int:
        return self.size[name][0]


# ------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------
#
# A configuration is a list of (master, x, y, mirrored) in database units,
# with its key cell at the origin. A mirrored cell is flipped about the x
# axis before it is moved, so a mirrored cell at y = 2h fills the row above.

def row(kit: Kit, master: str, y: int = 0, mirrored: bool = False, left: str | None = None):
    """The master at x = 0 between reference fillers, or with a cell on its left."""
    first = left or FILLER
    cells = [(first, -kit.width(first), y, mirrored), (master, 0, y, mirrored), (FILLER, kit.width(master), y, mirrored)]
    if left:
        cells.insert(0, (FILLER, -kit.width(left) - kit.width(FILLER), y, mirrored))
    return cells


PLACES = {"r0": (0, False), "upper": (2, True), "lower": (0, True)}


def padded(kit: Kit, master: str, place: str, span: int):
    """The master at x = 0 between reference fillers, with one-site fillers up to span before the right one."""
    rows, mirrored = PLACES[place]
    y = rows * kit.height
    cells = row(kit, master, y, mirrored)[:2]
    cells += [(PAD, x, y, mirrored) for x in range(kit.width(master), span, kit.width(PAD))]
    return cells + [(FILLER, span, y, mirrored)]


def stacked(kit: Kit, kind: str, first: str, second: str) -> list[tuple]:
    """Row references of a junction with the row above or below: (key, place, span) of each row."""
    span = max(kit.width(first), kit.width(second))
    places = ("r0", "upper") if kind == "vdd" else ("lower", "r0")
    return [(("row", first, places[0], span), places[0], span), (("row", second, places[1], span), places[1], span)]


def junction(kit: Kit, kind: str, first: str, second: str):
    """Cells of a junction, the second cell at the origin."""
    if kind == "h":
        return row(kit, second, left=first)
    (_, low, span), (_, high, _) = stacked(kit, kind, first, second)
    return padded(kit, first, low, span) + padded(kit, second, high, span)


# DEF orientations as KLayout rotations and x-axis mirrors, about the lower-left corner
ORIENTS = {"R0": (0, False), "MX": (0, True), "MY": (2, True), "R180": (2, False)}


def placing(db, kit: Kit, name: str, x: int, y: int, mirrored):
    """Transformation of a cell: mirrored True flips it about the x axis at (x, y), and an
    orientation name (R0, MX, MY, R180) puts its lower-left corner at (x, y) as DEF does."""
    if not isinstance(mirrored, str):
        return db.Trans(0, bool(mirrored), x, y)
    rotation, flip = ORIENTS[mirrored]
    width, height = kit.size[name]
    return db.Trans(rotation, flip, x + (width if mirrored in ("MY", "R180") else 0),
                    y + (height if mirrored in ("MX", "R180") else 0))


class Batch:
    """Configurations laid out in slots along lines, one GDS and deck run per share."""

    def __init__(self, kit: Kit):
        self.kit = kit
        self.slots: dict[tuple, list] = {}

    def add(self, key, cells) -> None:
        self.slots.setdefault(key, cells)

    def shares(self):
        """(number, layout, slots) of each share, each slot with its origin and extent."""
        db, kit = self.kit.db, self.kit
        gap, line, pitch = round(GAP_UM / kit.dbu), round(LINE_UM / kit.dbu), 5 * kit.height
        keys = list(self.slots)
        for number, first in enumerate(range(0, len(keys), RUN_SLOTS)):
            layout = db.Layout()
            layout.dbu = kit.dbu
            top = layout.create_cell("CONFIGURATIONS")
            copies, placed = {}, []
            x = y = 0
            for key in keys[first:first + RUN_SLOTS]:
                cells = self.slots[key]
                left = min(cx for _, cx, _, _ in cells)
                right = max(cx + kit.width(name) for name, cx, _, _ in cells)
                if x and x + right - left > line:
                    x, y = 0, y + pitch
                origin = (x - left, y + 2 * kit.height)
                for name, cx, cy, mirrored in cells:
                    if name not in copies:
                        target = layout.create_cell(name)
                        target.copy_tree(kit.layout.cell(name))
                        copies[name] = target.cell_index()
                    top.insert(db.CellInstArray(copies[name], placing(db, kit, name, origin[0] + cx, origin[1] + cy,
                                                                      mirrored)))
                placed.append((key, origin, (x - gap // 2, y, x + right - left + gap // 2, y + pitch)))
                x += right - left + gap
            yield number, layout, placed


def run_batch(kit: Kit, arguments, script: Path, batch: Batch, stem: str) -> dict:
    """Markers of every slot, as a Counter of (rule, box) relative to the slot's origin."""
    folder = Path(arguments.work)
    pitch = 5 * kit.height

    def one(item):
        number, layout, placed = item
        gds = folder / f"{stem}_{number}.gds"
        options = kit.db.SaveLayoutOptions()
        options.format, options.write_context_info = "GDS2", False
        options.select_cell(layout.cell("CONFIGURATIONS").cell_index())
        layout.write(str(gds), options)
        try:
            markers = deck.read_report(deck.run_deck(arguments.klayout, script, gds), kit.dbu)
        except deck.DeckError as error:
            raise GeneratorError(str(error)) from None
        lines = collections.defaultdict(list)
        for slot in placed:
            lines[slot[2][1]].append(slot)
        found = {key: collections.Counter() for key, _, _ in placed}
        for marker in markers:
            x = (marker.box[0] + marker.box[2]) / 2
            y = (marker.box[1] + marker.box[3]) / 2
            owner = next((slot for slot in lines.get(int(y // pitch) * pitch, [])
                          if slot[2][0] <= x < slot[2][2]), None)
            if owner is None:
                raise GeneratorError(f"a {marker.rule} marker at {marker.box} in {gds.name} lies in no slot")
            ox, oy = owner[1]
            found[owner[0]][(marker.rule, (marker.box[0] - ox, marker.box[1] - oy,
                                           marker.box[2] - ox, marker.box[3] - oy))] += 1
        return found

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max(1, arguments.cores)) as pool:
        for found in pool.map(one, batch.shares()):
            results.update(found)
    return results


# ------------------------------------------------------------------
# Differences
# ------------------------------------------------------------------

def shifted(markers, dx: int):
    return collections.Counter({(rule, (box[0] + dx, box[1], box[2] + dx, box[3])): count
                                for (rule, box), count in markers.items()})


def difference(kit: Kit, found: dict, kind: str, first: str, second: str):
    """Markers that a junction adds to and takes from its two cells beside the reference fillers."""
    if kind == "h":
        alone = shifted(found[("ref", first)], -kit.width(first)) + found[("ref", second)]
    else:
        alone = sum((found[key] for key, _, _ in stacked(kit, kind, first, second)), collections.Counter())
    pair = found[(kind, first, second)]
    return pair - alone, alone - pair


def reaches_out(kit: Kit, master: str, markers, reach: dict[str, float]) -> bool:
    width, height = kit.size[master]
    for rule, (x0, y0, x1, y1) in markers:
        grow = reach[rule] / 1000.0 / kit.dbu + kit.overhang
        if x0 - grow < 0 or y0 - grow < 0 or x1 + grow > width or y1 + grow > height:
            return True
    return False


def boxes(kit: Kit, markers) -> list[list]:
    """Markers as [rule, x0, y0, x1, y1] in um, one entry for each."""
    return sorted([rule, *(round(value * kit.dbu, 5) for value in box)]
                  for (rule, box), count in markers.items() for _ in range(count))


def digest(added, taken=collections.Counter()) -> str:
    text = json.dumps([sorted([[rule, list(box)], count] for (rule, box), count in added.items()),
                       sorted([[rule, list(box)], count] for (rule, box), count in taken.items())])
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def rules(added, taken=collections.Counter()) -> dict[str, int]:
    counts = collections.Counter()
    for (rule, _), count in added.items():
        counts[rule] += count
    for (rule, _), count in taken.items():
        counts[rule] -= count
    return dict(sorted(counts.items()))


def flavour(name: str) -> str:
    return name.rsplit("_", 1)[-1]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def generate(arguments) -> dict:
    import klayout.db as db

    started = time.monotonic()
    for label, path in (("deck", arguments.deck), ("technology file", arguments.technology),
                        *(("cell GDS", path) for path in arguments.gds)):
        if not Path(path).is_file():
            raise GeneratorError(f"no {label} at {path}")
    folder = Path(arguments.work)
    if folder.resolve().is_relative_to(ROOT):
        raise GeneratorError("the work folder must lie outside the repository")
    folder.mkdir(parents=True, exist_ok=True)

    numbers = layer_map(Path(arguments.technology).read_text())
    if "BOUNDARY" not in numbers:
        raise GeneratorError("the technology file maps no BOUNDARY layer")
    text = ElementTree.parse(arguments.deck).findtext("text")
    if not text:
        raise GeneratorError(f"{arguments.deck} holds no deck text")
    script_text, kept, _ = front_end_deck(text, numbers)
    script = folder / "front_end.drc"
    script.write_text(script_text)
    kit = Kit(db, [Path(path) for path in arguments.gds], numbers["BOUNDARY"])
    if FILLER not in kit.size:
        raise GeneratorError(f"the cell GDS holds no {FILLER}")
    masters = sorted(kit.size)

    # Screen
    batch = Batch(kit)
    tested: dict[tuple, set[str]] = collections.defaultdict(set)
    for master in masters:
        batch.add(("alone", master), [(master, 0, 0, False)])
        batch.add(("ref", master), row(kit, master))
    for master in masters:
        neighbours = dict.fromkeys([pattern.format(flavour(master)) for pattern in SCREEN] + [master])
        for neighbour in (name for name in neighbours if name in kit.size):
            for kind in JUNCTIONS:
                for key in ((kind, neighbour, master), (kind, master, neighbour)):
                    batch.add(key, junction(kit, *key))
                    tested[key].add(master)
                    if kind != "h":
                        for reference, place, span in stacked(kit, *key):
                            batch.add(reference, padded(kit, reference[1], place, span))
    found = run_batch(kit, arguments, script, batch, "screen")
    screened = time.monotonic() - started
    if found[("ref", FILLER)] or any(any(difference(kit, found, kind, FILLER, FILLER)) for kind in JUNCTIONS):
        raise GeneratorError(f"the reference filler {FILLER} has markers of its own")

    # A master is flagged where a marker of its own reaches past its
    # boundary by more than its neighbours' shapes overhang, or where a
    # junction of the screen differs from the two cells beside the
    # reference fillers. Junctions with the rows above and below are
    # reported only, since cells there meet at every offset.
    flagged = {master for master in masters if reaches_out(kit, master, found[("ref", master)], kept)}
    stacks = []
    for key, owners in sorted(tested.items()):
        if any(difference(kit, found, *key)):
            if key[0] == "h":
                flagged |= owners
            else:
                stacks.append([*key, rules(*difference(kit, found, *key))])

    # Every pair of the flavours asked for, as a check of the screen: a
    # junction with markers between two masters that the screen passed
    # flags them both
    pairs = Batch(kit)
    chosen = [name for name in masters if flavour(name) in arguments.pairwise]
    for first in chosen:
        for second in chosen:
            if ("h", first, second) not in found:
                pairs.add(("h", first, second), junction(kit, "h", first, second))
    found.update(run_batch(kit, arguments, script, pairs, "pairs"))
    missed = []
    for key in pairs.slots:
        if any(difference(kit, found, *key)) and not {key[1], key[2]} & flagged:
            missed.append([key[1], key[2], rules(*difference(kit, found, *key))])
    flagged |= {name for item in missed for name in item[:2]}
    paired = time.monotonic() - started

    # Every master on both sides of each flagged one
    scan = Batch(kit)
    for master in sorted(flagged):
        for other in masters:
            for key in (("h", other, master), ("h", master, other)):
                if key not in found:
                    scan.add(key, junction(kit, *key))
    found.update(run_batch(kit, arguments, script, scan, "scan"))

    own = {}
    for master in masters:
        markers = found[("ref", master)]
        if markers:
            own[master] = {"markers": rules(markers), "alone": rules(found[("alone", master)]),
                           "digest": digest(markers), "boxes": boxes(kit, markers)}

    # Junctions name their markers by digest; the markers that each digest
    # adds and takes away are given once, relative to the right cell
    junctions, signatures = [], {}
    for key in sorted(key for key in found if key[0] == "h"):
        added, taken = difference(kit, found, *key)
        if added or taken:
            junctions.append([key[1], key[2], rules(added, taken), digest(added, taken)])
            signatures[digest(added, taken)] = {"added": boxes(kit, added), "taken": boxes(kit, taken)}

    # A flavour swap keeps the markers where the flavours have the same
    # markers of their own and, for a scanned master, the same junction
    # with every master
    swaps = {}
    for master in sorted(flagged | set(own)):
        function = master.rsplit("_", 1)[0]
        views = set()
        for name in (f"{function}_{tag}" for tag in FLAVOURS):
            if name not in kit.size:
                continue
            view = (digest(found[("ref", name)]),)
            if master in flagged:
                view += tuple(digest(*difference(kit, found, *key)) if key in found else None
                              for other in masters for key in (("h", other, name), ("h", name, other)))
            views.add(view)
        swaps[function] = len(views) == 1 and None not in next(iter(views))

    return {
        "generated": "by tools/neighbour_markers.py from the kit's cell GDS and the flow's KLayout deck; "
                     "do not edit",
        "deck": _shown(arguments.deck), "technology": _shown(arguments.technology),
        "gds": [_shown(path) for path in arguments.gds], "reach_nm": kept, "left_out": LEFT_OUT,
        "reference_filler": FILLER, "overhang_um": round(kit.overhang * kit.dbu, 5), "screen": [pattern.format("*") for pattern in SCREEN] + ["the master itself"],
        "masters": len(masters), "configurations": len(batch.slots) + len(pairs.slots) + len(scan.slots),
        "pairwise": {"flavours": arguments.pairwise, "pairs": len(chosen) ** 2, "missed_by_screen": missed},
        "seconds": {"screen": round(screened, 1), "pairs": round(paired - screened, 1),
                    "total": round(time.monotonic() - started, 1)},
        "scanned": sorted(flagged), "fill": sorted(name for name in masters if name.startswith("FILLER")),
        "flavour_swap_keeps_markers": swaps, "own": own, "junctions": junctions,
        "signatures": dict(sorted(signatures.items())), "stacks": stacks}


def _shown(path) -> str:
    text = str(Path(path).resolve())
    home = os.environ.get("FLOW_HOME")
    if home and text.startswith(str(Path(home).resolve()) + os.sep):
        return "$FLOW_HOME" + text[len(str(Path(home).resolve())):]
    return text


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Finds the kit's masters whose front-end DRC markers depend on "
                                                 "the cells that abut them.")
    parser.add_argument("--deck", default=str(PLATFORM / "drc" / "asap7.lydrc"))
    parser.add_argument("--technology", default=str(PLATFORM / "KLayout" / "asap7.lyt"))
    parser.add_argument("--gds", nargs="+",
                        default=[str(PLATFORM / "gds" / f"asap7sc7p5t_28_{name}_220121a.gds") for name in FLAVOURS])
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--work", default=str(Path(os.environ.get("TMPDIR", "/tmp")) / "neighbour_markers"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--pairwise", nargs="*", default=["R"], choices=FLAVOURS,
                        help="flavours whose masters are all run in pairs as a check of the screen")
    arguments = parser.parse_args(argv)
    try:
        result = generate(arguments)
    except (GeneratorError, OSError, ElementTree.ParseError) as error:
        print(f"neighbour_markers: {error}", file=sys.stderr)
        return 2
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"neighbour_markers: {len(result['scanned'])} of {result['masters']} masters scanned against every "
          f"master, {len(result['own'])} with markers of their own, {len(result['junctions'])} junctions "
          f"and {len(result['stacks'])} stacks with markers, "
          f"{result['configurations']} configurations, {result['seconds']['total']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
