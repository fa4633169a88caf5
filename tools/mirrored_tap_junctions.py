#!/usr/bin/env python3
# ------------------------------------------------------------------
# mirrored_tap_junctions.py  Front-end markers beside mirrored tap cells
# ------------------------------------------------------------------
#
# $PYTHON_EXE tools/mirrored_tap_junctions.py --def START.def --out tregaron_eco/data/mirrored_tap_junctions.json

import argparse
import collections
import json
import re
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

sys.path.insert(0, str(Path(__file__).resolve().parent))

import neighbour_markers as generator  # noqa: E402
from neighbour_markers import FILLER, PAD, Batch, GeneratorError, Kit  # noqa: E402

# DEF orientations of a cell mirrored about the y axis, by the name the tool reads from OpenDB
MIRRORED = {"FN": "MY", "S": "R180"}

# Orientation of the row above and below, and of its tap, for a tap in each orientation
FLIPPED = {"MY": ("MX", "R180"), "R180": ("R0", "MY")}

CONTEXTS = ("row", "column")

# Function, drive and suffix of a master's name (BUFx6f: BUF, 6, f)
SIZE = r"(.*)x(p?\d+(?:p\d+)?)([a-z]*)_ASAP7_75t_\w+$"


# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------

def welltaps(lef_paths: list[str]) -> set[str]:
    found, macro = set(), None
    for path in lef_paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro and "WELLTAP" in words:
                found.add(macro)
    if not found:
        raise GeneratorError("the LEF files hold no CORE WELLTAP master")
    return found


def start_taps(def_path: str, taps: set[str], kit: Kit) -> dict:
    """Mirrored taps of the start by master and orientation, with the masters that abut them."""
    scale = kit.dbu * 1000.0
    text = Path(def_path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units or "COMPONENTS" not in text:
        raise GeneratorError(f"{def_path} holds no units or no COMPONENTS section")
    per_unit = 1000.0 / int(units.group(1))
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                           re.M)
    rows = collections.defaultdict(list)
    unknown = collections.Counter()
    for name, master, x, y, orient in component.findall(text):
        if master not in kit.size:
            unknown[master] += 1
            continue
        left = round(int(x) * per_unit)
        rows[round(int(y) * per_unit)].append((left, left + round(kit.width(master) * scale), master, orient))
    found = {}
    for y, cells in rows.items():
        ends = {right: master for _, right, master, _ in cells}
        starts = {left: master for left, _, master, _ in cells}
        for left, right, master, orient in cells:
            if master not in taps or orient not in MIRRORED:
                continue
            entry = found.setdefault(master, {}).setdefault(
                MIRRORED[orient], {"count": 0, "left": collections.Counter(), "right": collections.Counter()})
            entry["count"] += 1
            entry["left"][ends.get(left, "free")] += 1
            entry["right"][starts.get(right, "free")] += 1
    if not found:
        raise GeneratorError(f"{def_path} holds no mirrored tap cell")
    for orients in found.values():
        for entry in orients.values():
            entry["left"] = dict(sorted(entry["left"].items()))
            entry["right"] = dict(sorted(entry["right"].items()))
    return {"taps": found, "macros": dict(sorted(unknown.items()))}


# ------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------
#
# The tap is at the origin in its orientation with nothing on its right,
# as at the end of a row of the start. The master on trial abuts its left
# with the reference filler beyond, and one-site fillers fill the row back
# to a common start. In the column context the rows above and below hold
# one-site fillers and the tap in their own orientation, as the start has
# at every row end.

def row_orients(orient: str) -> tuple[str, str]:
    """Orientations of a cell in the row of a tap in orient: unmirrored and mirrored about the y axis."""
    return ("R0", "MY") if orient in ("R0", "MY") else ("MX", "R180")


def reference(kit: Kit, master: str, orient: str):
    """The master in orient between reference fillers, at the origin."""
    plain = row_orients(orient)[0]
    return [(FILLER, -kit.width(FILLER), 0, plain), (master, 0, 0, orient), (FILLER, kit.width(master), 0, plain)]


def configuration(kit: Kit, tap: str, orient: str, master: str | None, master_orient: str, context: str, span: int):
    """The tap in orient at the origin with master in master_orient abutting its left."""
    plain = row_orients(orient)[0]
    width = kit.width(master) if master else 0
    cells = [(tap, 0, 0, orient), (FILLER, -width - kit.width(FILLER), 0, plain)]
    if master:
        cells.append((master, -width, 0, master_orient))
    cells += [(PAD, x, 0, plain) for x in range(-width - kit.width(FILLER) - kit.width(PAD), -span - 1,
                                                -kit.width(PAD))]
    if context == "column":
        row_orient, tap_orient = FLIPPED[orient]
        for y in (-kit.height, kit.height):
            cells.append((tap, 0, y, tap_orient))
            cells += [(PAD, x, y, row_orient) for x in range(-kit.width(PAD), -span - 1, -kit.width(PAD))]
    return cells


def generate(arguments) -> dict:
    import klayout.db as db

    started = time.monotonic()
    for label, path in (("deck", arguments.deck), ("technology file", arguments.technology), ("DEF", arguments.start),
                        *(("cell GDS", path) for path in arguments.gds), *(("LEF", path) for path in arguments.lef)):
        if not Path(path).is_file():
            raise GeneratorError(f"no {label} at {path}")
    folder = Path(arguments.work)
    if folder.resolve().is_relative_to(generator.ROOT):
        raise GeneratorError("the work folder must lie outside the repository")
    folder.mkdir(parents=True, exist_ok=True)

    numbers = generator.layer_map(Path(arguments.technology).read_text())
    if "BOUNDARY" not in numbers:
        raise GeneratorError("the technology file maps no BOUNDARY layer")
    text = ElementTree.parse(arguments.deck).findtext("text")
    if not text:
        raise GeneratorError(f"{arguments.deck} holds no deck text")
    script_text, kept, _ = generator.front_end_deck(text, numbers)
    script = folder / "front_end.drc"
    script.write_text(script_text)
    kit = Kit(db, [Path(path) for path in arguments.gds], numbers["BOUNDARY"])
    for name in (FILLER, PAD):
        if name not in kit.size:
            raise GeneratorError(f"the cell GDS holds no {name}")
    masters = sorted(kit.size)
    start = start_taps(arguments.start, welltaps(arguments.lef), kit)

    # Every master beside every mirrored tap of the start, and the same row
    # without it, in both contexts. Each row runs back two one-site fillers
    # past the reference filler, to a start that the row without the master
    # shares.
    batch = Batch(kit)
    cases = [(tap, orient, context, master_orient) for tap, orients in sorted(start["taps"].items())
             for orient in sorted(orients) for context in CONTEXTS for master_orient in row_orients(orient)]
    for tap, orient, context, master_orient in cases:
        for master in masters:
            span = kit.width(master) + kit.width(FILLER) + 2 * kit.width(PAD)
            batch.add(("ref", master, master_orient), reference(kit, master, master_orient))
            batch.add((tap, orient, context, master, master_orient),
                      configuration(kit, tap, orient, master, master_orient, context, span))
            batch.add((tap, orient, context, None, span), configuration(kit, tap, orient, None, "", context, span))
    found = generator.run_batch(kit, arguments, script, batch, "mirrored_taps")

    # A junction is what the pair adds to and takes from the row without the
    # master and the master beside reference fillers, relative to the tap
    junctions, signatures, neutral = [], {}, collections.Counter()
    swaps = {"pairs": 0, "adding": []}
    for tap, orient, context, master_orient in cases:
        for master in masters:
            base = found[(tap, orient, context, None, kit.width(master) + kit.width(FILLER) + 2 * kit.width(PAD))]
            alone = base + generator.shifted(found[("ref", master, master_orient)], -kit.width(master))
            pair = found[(tap, orient, context, master, master_orient)]
            added, taken = pair - alone, alone - pair
            if not added and not taken:
                neutral["/".join((tap, orient, context, master_orient))] += 1
                continue
            key = generator.digest(added, taken)
            junctions.append([tap, orient, context, master, master_orient, generator.rules(added, taken), key])
            signatures[key] = {"added": generator.boxes(kit, added), "taken": generator.boxes(kit, taken)}

        # Flavour swaps, straight from the two rows
        for master in masters:
            function, tag = master.rsplit("_", 1)
            for other in (f"{function}_{flavour}" for flavour in generator.FLAVOURS if flavour != tag):
                if other not in kit.size:
                    continue
                swaps["pairs"] += 1
                fresh = found[(tap, orient, context, other, master_orient)] - \
                    found[(tap, orient, context, master, master_orient)]
                if fresh:
                    swaps["adding"].append([tap, orient, context, master, master_orient, other,
                                            generator.rules(fresh)])

    result = {
        "generated": "by tools/mirrored_tap_junctions.py from the kit's cell GDS, the flow's KLayout deck and "
                     "the start's DEF; do not edit",
        "deck": generator._shown(arguments.deck), "gds": [generator._shown(path) for path in arguments.gds],
        "start": generator._shown(arguments.start), "contexts": list(CONTEXTS),
        "masters": masters, "configurations": len(batch.slots),
        "seconds": round(time.monotonic() - started, 1),
        "taps": start["taps"], "unknown_masters": start["macros"],
        "neighbour_orients": {orient: list(row_orients(orient)) for orient in FLIPPED},
        "neutral": dict(sorted(neutral.items())),
        "flavour_swaps": swaps, "junctions": junctions, "signatures": dict(sorted(signatures.items()))}
    result["start_changes"] = start_changes(result)
    return result


def start_changes(result: dict) -> dict:
    """Changes of the cells that abut the start's mirrored taps, as the rule judges them from this file:
    counts of those that add no marker and of those that do, by kind."""
    from tregaron_eco.neighbours import FrontEnd

    front = FrontEnd.load(taps=None)
    front._read_taps(result)
    masters = set(result["masters"])
    found = {}
    for tap, orients in sorted(result["taps"].items()):
        for orient, entry in sorted(orients.items()):
            plain = row_orients(orient)[0]
            counts = collections.defaultdict(lambda: [0, 0])

            def judge(kind, before, after):
                counts[kind][0 if front.tap_junction(tap, orient, before, after, plain) == {} else 1] += 1

            for master in sorted(name for name in entry["left"] if name in masters and name not in front.fill):
                function, tag = master.rsplit("_", 1)
                size = re.match(SIZE, master)
                for cell_orient in row_orients(orient):
                    for other in sorted(masters):
                        other_function, other_tag = other.rsplit("_", 1)
                        other_size = re.match(SIZE, other)
                        if other_function == function and other_tag != tag:
                            judge("flavour swap", (master, cell_orient), (other, cell_orient))
                        elif size and other_size and other_tag == tag and other_size[1] == size[1] \
                                and other_size[3] == size[3] and _drive(other_size[2]) > _drive(size[2]):
                            judge("resize to a wider master", (master, cell_orient), (other, cell_orient))
                    judge("removal", (master, cell_orient), None)
            for other in sorted(masters):
                judge("new cell on a free site", None, (other, None))
            found.setdefault(tap, {})[orient] = {kind: {"no_marker": value[0], "marker": value[1]}
                                                 for kind, value in sorted(counts.items())}
    return found


def _drive(text: str) -> float:
    return float(("0" + text if text.startswith("p") else text).replace("p", "."))


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Finds the front-end DRC markers that each master of the kit "
                                                 "makes against the mirrored tap cells of a start.")
    parser.add_argument("--def", dest="start", required=True, help="the start's DEF, for its tap cells")
    parser.add_argument("--deck", default=str(generator.PLATFORM / "drc" / "asap7.lydrc"))
    parser.add_argument("--technology", default=str(generator.PLATFORM / "KLayout" / "asap7.lyt"))
    parser.add_argument("--gds", nargs="+", default=[str(generator.PLATFORM / "gds" / f"asap7sc7p5t_28_{name}_220121a.gds")
                                                     for name in generator.FLAVOURS])
    parser.add_argument("--lef", nargs="+", default=[str(generator.PLATFORM / "lef" / f"asap7sc7p5t_28_{name}_1x_220121a.lef")
                                                     for name in generator.FLAVOURS])
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--work", default=str(Path("/tmp") / "mirrored_tap_junctions"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", type=int, default=2)
    arguments = parser.parse_args(argv)
    try:
        result = generate(arguments)
    except (GeneratorError, OSError, ElementTree.ParseError) as error:
        print(f"mirrored_tap_junctions: {error}", file=sys.stderr)
        return 2
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"mirrored_tap_junctions: {len(result['masters'])} masters beside "
          f"{sum(len(orients) for orients in result['taps'].values())} mirrored tap orientations, "
          f"{len(result['junctions'])} junctions with markers, {len(result['flavour_swaps']['adding'])} of "
          f"{result['flavour_swaps']['pairs']} flavour swaps adding markers, {result['configurations']} "
          f"configurations, {result['seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
