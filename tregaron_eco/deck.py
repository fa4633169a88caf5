# ------------------------------------------------------------------
# deck.py  KLayout DRC deck on the windows of new wiring
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path
from xml.etree import ElementTree

# Layers written for the check: the routing metals and the vias between them
LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")
FINISHED = "DECK FINISHED"
TILE_UM = 0.5
HALO_UM = 0.2
# Reach of the tip-to-tip rules, which grow a wire 48 nm toward the adjacent tracks and ask 40 nm
VACATED_REACH_UM = 0.1
MARGIN_UM = 0.3
BLOCK_TILES = 20
RUN_TILES = 600


class DeckError(Exception):
    """A deck check that cannot run or gave no complete report."""


@dataclass(frozen=True)
class Marker:
    rule: str
    box:  tuple[int, int, int, int]


# ------------------------------------------------------------------
# Technology and deck text
# ------------------------------------------------------------------

def technology(text: str) -> tuple[float, dict[str, tuple[int, int]]]:
    """Database unit and LEF layer map of a KLayout technology file."""
    try:
        root = ElementTree.fromstring(text)
    except ElementTree.ParseError as error:
        raise DeckError(f"technology file is not XML: {error}") from None
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise DeckError("technology file has no LEF/DEF reader options")
    dbu = float(lefdef.findtext("dbu") or root.findtext("dbu") or 0)
    if dbu <= 0:
        raise DeckError("technology file gives no database unit")
    numbers = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", lefdef.findtext("layer-map") or ""):
        numbers[name] = (int(layer), int(datatype))
    missing = [name for name in LAYERS if name not in numbers]
    if missing:
        raise DeckError(f"technology file maps no GDS layer for {', '.join(missing)}")
    return dbu, numbers


def _statements(lines: list[str]) -> list[list[str]]:
    """Top-level statements of a Ruby script, a block from its opening line to its end."""
    statements, current, depth = [], [], 0
    opener = re.compile(r"^\s*(if|unless|def|class|module|while|until|case|begin)\b|\bdo(\s*\|[^|]*\|)?\s*$")
    for line in lines:
        code = _code(line)
        current.append(line)
        if opener.search(code):
            depth += 1
        elif re.match(r"^\s*end\b", code):
            depth -= 1
        if depth <= 0:
            statements.append(current)
            current, depth = [], 0
    if current:
        statements.append(current)
    return statements


def _code(line: str) -> str:
    """A line without its string literals and comment."""
    line = re.sub(r'"(\\.|[^"\\])*"', '""', line)
    line = re.sub(r"'(\\.|[^'\\])*'", "''", line)
    return line.split("#", 1)[0]


def routing_deck(text: str, numbers: dict[str, tuple[int, int]]) -> tuple[str, list[str], list[str]]:
    """The deck cut down to the statements that read only the written layers.

    Returns the script and the names of the rules kept and dropped. A layer
    variable whose GDS layer is not written, and every helper or rule that
    reads one, is left out, as are the deck's own run mode settings.
    """
    written = {numbers[name] for name in LAYERS}
    kept_names, dropped_names, switches_off = set(), set(), set()
    lines, kept, dropped = [], [], []
    settings = re.compile(r"^\s*(deep|flat|tiles|tile_borders|threads|verbose|no_borders)\b")
    for statement in _statements(text.splitlines()):
        code = " ".join(_code(line) for line in statement)
        rules = [rule_name(*names) for line in statement if ".output(" in _code(line)
                 for names in re.findall(r'\.output\(\s*"([^"]*)"\s*,?\s*"?([^"]*)', line)]
        if len(statement) == 1 and settings.match(code):
            continue
        switch = re.match(r"^\s*([A-Z]\w*)\s*=\s*false\b", code)
        if switch:
            switches_off.add(switch.group(1))
        guard = re.match(r"^\s*if\s+([A-Z]\w*)\s*$", _code(statement[0]))
        if guard and guard.group(1) in switches_off:
            continue
        source = re.match(r"^\s*(\w+)\s*=\s*(?:input|polygons)\(\s*(\d+)\s*,\s*(\d+)\s*\)\s*$", code)
        if source:
            name, layer, datatype = source.group(1), int(source.group(2)), int(source.group(3))
            (kept_names if (layer, datatype) in written else dropped_names).add(name)
            if (layer, datatype) in written:
                lines += statement
            continue
        used = set(re.findall(r"(?<![\w.:$@])([a-z_]\w*)", code))
        good = not (used & dropped_names)
        assignment = re.match(r"^\s*\(?\s*(\w+(?:\s*,\s*\w+)*)\s*\)?\s*=[^=]", code) \
            if len(statement) == 1 else None
        if assignment:
            (kept_names if good else dropped_names).update(re.findall(r"\w+", assignment.group(1)))
        (kept if good else dropped).extend(rules)
        if good:
            lines += statement
    if not kept:
        raise DeckError("the deck holds no rule on the routing layers")
    return "\n".join(lines) + "\n", kept, dropped


def rule_name(category: str, description: str = "") -> str:
    """The rule of a report category. The kit's deck leaves one category
    blank and joins the name to its text in others ("V4.AUX.1V4.AUX.1 : ...")."""
    name = category.strip().strip("'\"").split(" :")[0].strip()
    if not name:
        name = description.strip().split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def rule_layers(rule: str) -> set[str]:
    """Layers named in a rule's name (V5.M6.AUX.2 names V5 and M6)."""
    return {part for part in rule.split(".") if part in LAYERS}


# ------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------

def read_report(path: Path, dbu: float) -> list[Marker]:
    """Markers of a KLayout report database, with boxes in the layout's units."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DeckError(f"no readable report in {path}: {error}") from None
    if root.find("items") is None:
        raise DeckError(f"{path} holds no items")
    descriptions = {(item.findtext("name") or "").strip("'"): item.findtext("description", "")
                    for item in root.iter("category")}
    found = []
    for item in root.iterfind("items/item"):
        category = item.findtext("category", "")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)
        if not points:
            raise DeckError(f"a marker of {category} in {path} has no place")
        xs = [round(float(x) / dbu) for x, _ in points]
        ys = [round(float(y) / dbu) for _, y in points]
        found.append(Marker(rule_name(category.strip("'"), descriptions.get(category.strip("'"), "")),
                            (min(xs), min(ys), max(xs), max(ys))))
    return found


def new_markers(round_markers, start_markers) -> list[Marker]:
    """Markers of the round that the start lacks, matched by rule and box."""
    start = set(start_markers)
    return sorted({marker for marker in round_markers if marker not in start},
                  key=lambda marker: (marker.rule, marker.box))


# ------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------

class Grid:
    """Square tiles from the die's lower left corner, in database units."""

    def __init__(self, origin: tuple[int, int], tile: int, margin: int):
        self.origin, self.tile, self.margin = origin, tile, margin

    def span(self, box, grow=0):
        x0, y0 = self.origin
        return (range(int((box[0] - grow - x0) // self.tile), int((box[2] + grow - x0) // self.tile) + 1),
                range(int((box[1] - grow - y0) // self.tile), int((box[3] + grow - y0) // self.tile) + 1))

    def tiles(self, box, grow=0):
        columns, rows = self.span(box, grow)
        return [(column, row) for column in columns for row in rows]

    def near(self, box, tiles) -> bool:
        """True when the box lies within the margin of one of the tiles."""
        columns, rows = self.span(box, self.margin)
        if len(columns) * len(rows) <= len(tiles):
            return any((column, row) in tiles for column in columns for row in rows)
        return any(column in columns and row in rows for column, row in tiles)


# ------------------------------------------------------------------
# Shape files
# ------------------------------------------------------------------

class Shapes:
    """One shape file: nets, master shapes, placements and wiring, in database units."""

    def __init__(self, path: Path):
        self.units = 0
        self.die = (0, 0, 0, 0)
        self.nets: list[str] = []
        self.masters: dict[str, list[tuple]] = {}
        self.instances: list[tuple] = []
        self.wires: list[tuple] = []
        self.bounds: dict[str, tuple[int, int, int, int]] = {}
        try:
            stream = open(path)
        except OSError as error:
            raise DeckError(f"cannot read {path}: {error}") from None
        with stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                try:
                    if kind == "W":
                        self.wires.append((fields[1], *map(int, fields[2:6]), int(fields[6])))
                    elif kind == "I":
                        self.instances.append((fields[1], *map(int, fields[2:])))
                    elif kind == "M":
                        self.masters.setdefault(fields[1], []).append((fields[2], *map(int, fields[3:7])))
                    elif kind == "N":
                        self.nets.append(fields[2])
                    elif kind == "U":
                        self.units = int(fields[1])
                        self.die = tuple(map(int, fields[2:6]))
                    else:
                        raise ValueError(kind)
                except (ValueError, IndexError):
                    raise DeckError(f"{path}, line {number}: cannot read {line.strip()!r}") from None
        if self.units <= 0:
            raise DeckError(f"{path} gives no database units")

    def extent(self, instance) -> tuple[int, int, int, int]:
        master, xx, xy, yx, yy, dx, dy = instance
        if master not in self.bounds:
            boxes = self.masters.get(master) or [("", 0, 0, 0, 0)]
            self.bounds[master] = (min(box[1] for box in boxes), min(box[2] for box in boxes),
                                   max(box[3] for box in boxes), max(box[4] for box in boxes))
        x0, y0, x1, y1 = self.bounds[master]
        corners = [(xx * x + xy * y + dx, yx * x + yy * y + dy) for x in (x0, x1) for y in (y0, y1)]
        xs, ys = zip(*corners)
        return (min(xs), min(ys), max(xs), max(ys))


# ------------------------------------------------------------------
# KLayout side
# ------------------------------------------------------------------

TRANSFORMS = {(1, 0, 0, 1): (0, False), (0, -1, 1, 0): (1, False), (-1, 0, 0, -1): (2, False),
              (0, 1, -1, 0): (3, False), (1, 0, 0, -1): (0, True), (0, 1, 1, 0): (1, True),
              (-1, 0, 0, 1): (2, True), (0, -1, -1, 0): (3, True)}


def blocks(tiles) -> dict[tuple[int, int], set]:
    """Tiles grouped into squares of BLOCK_TILES, one deck run each."""
    found: dict[tuple[int, int], set] = {}
    for column, row in tiles:
        found.setdefault((column // BLOCK_TILES, row // BLOCK_TILES), set()).add((column, row))
    return found


def bucket(shapes: Shapes, grid: Grid, groups: dict) -> dict:
    """Instances and wires of each block, those within the margin of its tiles."""
    found = {key: ([], []) for key in groups}
    for kind, items, extent in ((0, shapes.instances, shapes.extent), (1, shapes.wires, lambda item: item[1:5])):
        for item in items:
            box = extent(item)
            columns, rows = grid.span(box, grid.margin)
            keys = {(column // BLOCK_TILES, row // BLOCK_TILES)
                    for column in (columns[0], columns[-1]) for row in (rows[0], rows[-1])}
            if len(keys) > 1 and (len(columns) > BLOCK_TILES or len(rows) > BLOCK_TILES):
                keys = {(column // BLOCK_TILES, row // BLOCK_TILES) for column in columns for row in rows}
            for key in keys:
                if key in found and grid.near(box, groups[key]):
                    found[key][kind].append(item)
    return found


def build_layout(db, shapes: Shapes, instances, wires, dbu: float, numbers):
    """A flat KLayout layout of the given placements and wiring.

    Shapes are taken whole, so that a shape cut at the window's edge makes no
    width or area marker. Each wire keeps its net as the shape's property.
    """
    layout = db.Layout()
    layout.dbu = dbu
    scale = round(1.0 / (dbu * shapes.units))
    if abs(scale * dbu * shapes.units - 1.0) > 1e-9:
        raise DeckError(f"database unit {1 / shapes.units} um is no multiple of the deck's {dbu} um")
    top = layout.create_cell("WINDOW")
    indexes = {name: layout.layer(*numbers[name]) for name in LAYERS}

    cells = {}
    for master, xx, xy, yx, yy, dx, dy in instances:
        if master not in cells:
            cell = layout.create_cell(master)
            for layer, x0, y0, x1, y1 in shapes.masters.get(master, []):
                cell.shapes(indexes[layer]).insert(db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
            cells[master] = cell.cell_index()
        rotation, mirror = TRANSFORMS[(xx, xy, yx, yy)]
        top.insert(db.CellInstArray(cells[master], db.Trans(rotation, mirror, dx * scale, dy * scale)))

    properties = {}
    for layer, x0, y0, x1, y1, net in wires:
        if net not in properties:
            properties[net] = layout.properties_id([[1, net]])
        top.shapes(indexes[layer]).insert(db.BoxWithProperties(db.Box(x0 * scale, y0 * scale, x1 * scale,
                                                                      y1 * scale), properties[net]))
    top.flatten(True)
    return layout, scale


def deck_script(deck: Path, technology_path: Path, folder: Path) -> tuple[Path, list[str], list[str]]:
    try:
        text = ElementTree.parse(deck).findtext("text")
        technology_text = technology_path.read_text()
    except (OSError, ElementTree.ParseError) as error:
        raise DeckError(f"cannot read the deck or technology file: {error}") from None
    if not text:
        raise DeckError(f"{deck} holds no deck text")
    _, numbers = technology(technology_text)
    script, kept, dropped = routing_deck(text, numbers)
    target = folder / "routing.drc"
    target.write_text(script + f'\nputs "{FINISHED}"\n')
    return target, kept, dropped


def run_deck(klayout: str, script: Path, gds: Path) -> Path:
    report, log = gds.with_suffix(".lyrdb"), gds.with_suffix(".log")
    command = [klayout, "-b", "-r", str(script), "-rd", f"in_gds={gds.resolve()}",
               "-rd", f"report_file={report.resolve()}"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise DeckError(f"cannot start {klayout}: {error}") from None
    if status != 0 or FINISHED not in log.read_text(errors="replace"):
        raise DeckError(f"the deck stopped early on {gds.name} (exit status {status}); see {log}")
    return report


def runs(groups: dict, cores: int) -> list[list]:
    """Blocks shared out among deck runs of about RUN_TILES tiles each, at
    least one run a core, because every run costs some seconds to start."""
    total = sum(len(members) for members in groups.values())
    count = min(len(groups), max(cores, -(-total // RUN_TILES)))
    shares = [[0, []] for _ in range(count)]
    for key in sorted(groups, key=lambda key: (-len(groups[key]), key)):
        share = min(shares, key=lambda entry: entry[0])
        share[0] += len(groups[key])
        share[1].append(key)
    return [sorted(keys) for _, keys in shares if keys]


def markers_of(db, arguments, script, shapes, grid, tiles, dbu, numbers, stem):
    """Markers touching the tiles, with the layout of the run that found
    them, which is kept for finding the nets of its markers."""
    groups = blocks(tiles)
    members = bucket(shapes, grid, groups)
    folder = Path(arguments.folder)

    def one(number_keys):
        number, keys = number_keys
        instances = list(dict.fromkeys(item for key in keys for item in members[key][0]))
        wires = list(dict.fromkeys(item for key in keys for item in members[key][1]))
        layout, scale = build_layout(db, shapes, instances, wires, dbu, numbers)
        gds = folder / f"{stem}_{number}.gds"
        options = db.SaveLayoutOptions()
        options.format, options.write_context_info = "GDS2", False
        layout.write(str(gds), options)
        found = [Marker(marker.rule, tuple(value / scale for value in marker.box))
                 for marker in read_report(run_deck(arguments.klayout, script, gds), dbu)]
        inside = set().union(*(groups[key] for key in keys))
        return layout, scale, [marker for marker in found if any(tile in inside for tile in grid.tiles(marker.box))]

    with concurrent.futures.ThreadPoolExecutor(max(1, arguments.cores)) as pool:
        return list(pool.map(one, enumerate(runs(groups, arguments.cores))))


def check(arguments) -> dict:
    import klayout.db as db

    started = time.monotonic()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("round_*"):
        old.unlink()
    script, kept, dropped = deck_script(Path(arguments.deck), Path(arguments.technology), folder)
    dbu, numbers = technology(Path(arguments.technology).read_text())
    request = json.loads(Path(arguments.request).read_text())
    changed = set(request["nets"])
    tiles = {tuple(tile) for tile in request["tiles"]}
    grid = Grid(tuple(request["origin"]), request["tile"], request["margin"])
    seconds = {}

    # Round
    mark = time.monotonic()
    shapes = Shapes(Path(arguments.round))
    results = markers_of(db, arguments, script, shapes, grid, tiles, dbu, numbers, "round")
    seconds["round"] = time.monotonic() - mark

    # Markers of the round on changed nets, or within reach of the wiring
    # noted for a net of the round, since a line end can need a neighbour
    # it has lost. Such a marker is kept under the noted net.
    mark = time.monotonic()
    reach = round(VACATED_REACH_UM * shapes.units)
    vacated: dict[tuple[int, int], list] = {}
    for item in request.get("vacated", []):
        box = tuple(item[1:5])
        for tile in grid.tiles(box, reach):
            vacated.setdefault(tile, []).append((item[0], box))
    candidates = []
    round_count = 0
    for layout, scale, found in results:
        round_count += len(found)
        for marker in found:
            nets = {shapes.nets[index] for index in _nets_at(db, layout, numbers, marker, scale)}
            if not nets & changed:
                noted = {net for tile in grid.tiles(marker.box) for net, box in vacated.get(tile, ())
                         if _within(marker.box, box, reach)}
                if not noted:
                    continue
                nets |= noted
            candidates.append((marker, sorted(nets)))
    seconds["nets"] = time.monotonic() - mark

    # The start is checked only at the tiles of those markers, and each tile
    # once a run, since the start's markers do not change.
    mark = time.monotonic()
    cache_path = folder / "start_markers.json"
    cache = json.loads(cache_path.read_text()) if cache_path.is_file() else {}
    wanted = {tile for marker, _ in candidates for tile in grid.tiles(marker.box) if tile in tiles}
    missing = {tile for tile in wanted if f"{tile[0]} {tile[1]}" not in cache}
    if missing:
        start = Shapes(Path(arguments.start))
        if (start.units, start.die) != (shapes.units, shapes.die):
            raise DeckError("the start's shape file has other units or another die than the round's")
        for _, _, found in markers_of(db, arguments, script, start, grid, missing, dbu, numbers, "start"):
            for marker in found:
                for tile in grid.tiles(marker.box):
                    if tile in missing:
                        cache.setdefault(f"{tile[0]} {tile[1]}", []).append([marker.rule, *marker.box])
        for tile in missing:
            cache.setdefault(f"{tile[0]} {tile[1]}", [])
        for old in folder.glob("start_[0-9]*.*"):
            old.unlink()
        cache_path.write_text(json.dumps(cache))
    seconds["start"] = time.monotonic() - mark

    # Markers that the start lacks
    start_markers = [Marker(item[0], tuple(item[1:]))
                     for tile in wanted for item in cache.get(f"{tile[0]} {tile[1]}", [])]
    fresh = set(new_markers([marker for marker, _ in candidates], start_markers))
    reported = {(marker.rule, marker.box): {"rule": marker.rule, "nets": nets,
                                            "box": [round(value / shapes.units, 5) for value in marker.box]}
                for marker, nets in candidates if marker in fresh}
    seconds["total"] = time.monotonic() - started
    return {"markers": [reported[key] for key in sorted(reported)], "round_markers": round_count,
            "candidates": len(candidates), "tiles": len(tiles), "start_tiles": len(missing),
            "blocks": len(results), "rules": len(kept), "dropped_rules": len(dropped), "seconds": seconds}


def _within(box, other, reach) -> bool:
    return (box[0] <= other[2] + reach and other[0] <= box[2] + reach
            and box[1] <= other[3] + reach and other[1] <= box[3] + reach)


def _nets_at(db, layout, numbers, marker, scale):
    """Net numbers of the wiring that the marker touches on the layers its rule names."""
    top = layout.top_cell()
    box = db.Box(*(round(value * scale) for value in marker.box)).enlarged(1, 1)
    nets = set()
    for name in rule_layers(marker.rule) or set(LAYERS):
        index = layout.find_layer(*numbers[name])
        if index is None:
            continue
        for shape in top.shapes(index).each_touching(box):
            net = shape.property(1)
            if net is not None and net >= 0:
                nets.add(net)
    return nets


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Runs the routing rules of a KLayout DRC deck on the windows "
                                                 "of new wiring and lists the markers that the start lacks.")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--folder", required=True, help="work folder, which keeps the start's markers")
    parser.add_argument("--start", required=True, help="shape file of the start")
    parser.add_argument("--round", required=True, help="shape file of the round's windows")
    parser.add_argument("--request", required=True, help="JSON file with nets, tiles, origin, tile and margin")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", type=int, default=1)
    arguments = parser.parse_args(argv)
    try:
        result = check(arguments)
    except (DeckError, OSError, ValueError, KeyError, ImportError) as error:
        print(f"deck: {error}", file=sys.stderr)
        return 2
    Path(arguments.out).write_text(json.dumps(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
