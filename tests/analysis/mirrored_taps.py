#!/usr/bin/env python3
# ------------------------------------------------------------------
# mirrored_taps.py  Failing-path cells beside mirrored tap cells
# ------------------------------------------------------------------
#
# TAPS_DB=START.odb TAPS_SDC=MODE.sdc TAPS_SPEF=START.spef TAPS_OUT=paths.tsv TAPS_PATHS=10 \
#     openroad -no_init -exit tests/analysis/mirrored_taps.tcl
# python3 tests/analysis/mirrored_taps.py --def START.def --paths paths.tsv --lef LEF...
#
# The Tcl step times the start at the SS corner and writes the worst paths
# of every failing endpoint.

import argparse
import collections
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from tregaron_eco.neighbours import TAPS, FrontEnd, spelled  # noqa: E402

MIRRORED  = {"FN": "MY", "S": "R180"}
FLAVOURS  = ("R", "L", "SL")
REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
NAME      = re.compile(r"^(?P<base>.+)x(?P<drive>p?\d+(?:p\d+)?)(?P<tag>[a-z]*)_ASAP7_75t_(?P<flavour>R|L|SL)$")


def drive(text: str) -> float:
    return float(("0" + text if text.startswith("p") else text).replace("p", "."))


def read_lef(paths):
    """Width in um and class of every macro."""
    found, macro = {}, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                found[macro] = {"width": 0.0, "class": ""}
            elif macro and words[:1] == ["CLASS"]:
                found[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                found[macro]["width"] = float(words[1])
    return found


def read_def(path, lef):
    """Placed components, and the pins of every net, from the start's DEF."""
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M)
    for name, master, x, y, orient in pattern.findall(text):
        left = int(x) * 1000 // units
        width = round(lef.get(master, {}).get("width", 0.0) * 1000)
        components[name.replace("\\", "")] = (master, left, left + width, int(y) * 1000 // units, orient)
    nets = {}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if head:
            nets[head.group(1).replace("\\", "")] = [(cell.replace("\\", ""), pin) for cell, pin in
                                                      re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])]
    return components, nets


def read_paths(path):
    """Cells of every path, with their pins' nets: [(endpoint, slack, [(cell, master, direction, net)])]."""
    paths = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "path":
            paths.append((fields[1], float(fields[2]), []))
        elif fields[0] == "point":
            paths[-1][2].append((fields[1].replace("\\", ""), fields[2], fields[3], fields[4].replace("\\", "")))
    if not paths:
        raise SystemExit(f"{path} holds no failing path")
    return paths


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Counts the levers on failing setup paths that touch a cell "
                                                 "abutting a mirrored tap.")
    parser.add_argument("--def", dest="start", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--taps", default=str(TAPS), help="the mirrored tap junctions file")
    arguments = parser.parse_args(argv)

    lef = read_lef(arguments.lef)
    components, nets = read_def(arguments.start, lef)
    paths = read_paths(arguments.paths)
    front = FrontEnd.load(taps=arguments.taps)
    masters = {name for name in lef if NAME.match(name)}

    # Cells abutting a mirrored tap of the file on its left
    ends = {(y, right): name for name, (_, _, right, y, _) in components.items()}
    beside, taps = {}, collections.Counter()
    for name, (master, left, _, y, orient) in components.items():
        if orient in MIRRORED and front.marked(master) and "WELLTAP" in lef.get(master, {}).get("class", ""):
            taps[(master, MIRRORED[orient])] += 1
            neighbour = ends.get((y, left))
            if neighbour is not None:
                beside[neighbour] = (name, master, MIRRORED[orient])

    # Cells of the failing paths, and the off-path loads of their nets
    endpoints = {endpoint for endpoint, _, _ in paths}
    on_path, loads, drivers = set(), set(), set()
    for _, _, points in paths:
        cells = {cell for cell, _, _, _ in points}
        on_path |= cells
        for cell, _, direction, net in points:
            if direction == "output":
                drivers.add(cell)
                loads |= {other for other, _ in nets.get(net, []) if other not in cells and other in components}

    def faster(master):
        match = NAME.match(master)
        if not match or match["flavour"] == "SL":
            return []
        return [master[:-len(match["flavour"])] + flavour
                for flavour in FLAVOURS[FLAVOURS.index(match["flavour"]) + 1:]]

    def sizes(master, larger):
        match = NAME.match(master)
        if not match:
            return []
        found = []
        for other in masters:
            item = NAME.match(other)
            if item["base"] == match["base"] and item["flavour"] == match["flavour"] and item["tag"] == match["tag"] \
                    and (drive(item["drive"]) > drive(match["drive"])) is larger and other != master:
                found.append(other)
        return found

    def narrowed(cell, master):
        _, tap_master, orient = beside[cell]
        old_master, _, _, _, cell_orient = components[cell]
        return front.tap_junction(tap_master, orient, (old_master, spelled(cell_orient)),
                                  None if master is None else (master, spelled(cell_orient)),
                                  "R0" if orient == "MY" else "MX")

    rows = collections.defaultdict(lambda: [0, 0])
    named = collections.defaultdict(list)
    for cell in sorted(on_path & set(beside)):
        master = components[cell][0]
        for other in faster(master):
            rows["vt_swap"][0] += 1
            rows["vt_swap"][1] += narrowed(cell, other) != {}
            named["vt_swap"].append(f"{cell} {master} to {other}")
        for other in sizes(master, True)[:1]:
            rows["resize"][0] += 1
            rows["resize"][1] += narrowed(cell, other) != {}
            named["resize"].append(f"{cell} {master} to {other}")
        if master.startswith("BUF") and cell not in endpoints:
            rows["buffer_removal"][0] += 1
            rows["buffer_removal"][1] += narrowed(cell, None) != {}
            named["buffer_removal"].append(f"{cell} {master}")
        if cell in drivers and not master.startswith(REGISTERS):
            named["clone source, whose clone rule 4 judges where it is placed"].append(f"{cell} {master}")
    for cell in sorted(loads & set(beside) - on_path):
        master = components[cell][0]
        named["off-path load"].append(f"{cell} {master}")
        for other in sorted(sizes(master, False), key=lambda name: -drive(NAME.match(name)["drive"]))[:1]:
            rows["downsize"][0] += 1
            rows["downsize"][1] += narrowed(cell, other) != {}
            named["downsize"].append(f"{cell} {master} to {other}")

    print(f"failing endpoints           {len(endpoints)}")
    print(f"paths                       {len(paths)}")
    print(f"cells on the paths          {len(on_path)}")
    print(f"mirrored listed taps        {dict(taps)}")
    print(f"cells beside one            {len(beside)}")
    print(f"fill beside one             {sum(lef[components[cell][0]]['class'] == 'CORE SPACER' for cell in beside)}")
    print(f"path cells beside one       {len(on_path & set(beside))}")
    print(f"off-path loads beside one   {len(loads & set(beside) - on_path)}")
    print()
    print(f"{'lever':<16} {'rule 4 before':>14} {'narrowed':>9}")
    for lever in ("vt_swap", "resize", "buffer_removal", "downsize"):
        print(f"{lever:<16} {rows[lever][0]:>14} {rows[lever][1]:>9}")
    for lever, items in named.items():
        print()
        print(lever)
        for item in items:
            print(f"  {item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
