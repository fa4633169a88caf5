# ------------------------------------------------------------------
# test_user_guide.py  Configuration tables of the user guide
# ------------------------------------------------------------------
#
# Run as a script, it writes the two configuration tables of
# doc/user_guide.rst from tregaron_eco/config.py (--check only compares).
# Under pytest it checks the tables, units and value ranges against the code.

import argparse
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco import config  # noqa: E402
from tregaron_eco.config import InputError  # noqa: E402

GUIDE = ROOT / "doc" / "user_guide.rst"

# ==================================================================
# Descriptions: unit, range of accepted values, meaning
# ==================================================================

KEYS = {
    "database":                       ("",   "",                      "routed start database (.odb)"),
    "netlist":                        ("",   "",                      "Verilog netlist of the start"),
    "top":                            ("",   "",                      "top module of the netlist"),
    "lef":                            ("",   "",                      "technology LEF first, then every cell and macro LEF"),
    "output":                         ("",   "",                      "output folder, created if missing"),
    "rcx_rules":                      ("",   "",                      "OpenRCX rules of the tool's own extraction"),
    "wire_rc":                        ("",   "",                      "Tcl file whose set_wire_rc -signal line gives the wire R and C of the estimate"),
    "drc_deck":                       ("",   "",                      "KLayout DRC deck whose routing rules check new wiring"),
    "klayout_tech":                   ("",   "",                      "KLayout technology file with the GDS layer numbers and unit of the deck"),
    "mode.name":                      ("",   "",                      "mode name, unique"),
    "mode.sdc":                       ("",   "",                      "SDC files of the mode, read in order"),
    "corner.name":                    ("",   "",                      "corner name, unique"),
    "corner.role":                    ("",   "slow, typical or fast", "role of the corner (the first fast corner is the leakage corner)"),
    "corner.liberty":                 ("",   "",                      "every cell and macro Liberty of the corner"),
    "corner.spef":                    ("",   "",                      "SPEF of the start at this corner"),
    "corner.rcx_corner":              ("",   "0 or more",             "corner index in rcx_rules"),
    "synchronizer.first":             ("",   "",                      "first-stage registers, by instance or output net"),
    "synchronizer.last":              ("",   "",                      "last-stage registers"),
    "synchronizer.kind":              ("",   "data or reset",         "kind of chain"),
    "synchronizer.stages":            ("",   "2 or more",             "registers in each chain"),
    "protect.instances":              ("",   "",                      "instances never edited"),
    "protect.nets":                   ("",   "",                      "nets never edited or rerouted"),
    "cells.buffers":                  ("",   "",                      "masters of buffers and load splits"),
    "cells.delays":                   ("",   "",                      "masters of hold delay cells"),
    "cells.vt_order":                 ("",   "",                      "master-name endings from the slowest flavour to the fastest"),
    "cells.dont_use":                 ("",   "",                      "masters never chosen, unless listed in buffers or delays"),
    "cells.fill":                     ("",   "",                      "plain fillers placed after routing"),
    "cells.free":                     ("",   "",                      "masters whose sites count as free"),
    "budget.area_pct":                ("%",  "0 or more",             "standard-cell area allowance over the start"),
    "budget.leakage_pct":             ("%",  "0 or more",             "standard-cell leakage allowance over the start, at the leakage corner"),
    "budget.hold_share_area":         ("",   "0 to 1",                "share of the area allowance kept for hold repair"),
    "budget.hold_share_leakage":      ("",   "0 to 1",                "share of the leakage allowance kept for hold repair"),
    "rounds.wiring":                  ("",   "0 or more",             "wiring rounds before the wire-free round"),
    "rounds.wire_free":               ("",   "",                      "run the last, wire-free round"),
    "rounds.route_attempts":          ("",   "1 or more",             "routes in a round before its settling route"),
    "rounds.batch":                   ("",   "1 or more",             "most setup candidates tried together"),
    "setup.buffer_removal":           ("",   "",                      "draw buffer_removal candidates, which fail sign-off's frozen placement"),
    "setup.near_paths":               ("",   "",                      "credit a candidate at an endpoint only where it lies on every path near its worst slack"),
    "setup.shifts":                   ("",   "",                      "let a resize shift the cell and push its neighbours along the row, which fails sign-off's frozen placement"),
    "setup.cuts":                     ("",   "",                      "draw cut candidates, one set of cells across every near path of a group of endpoints"),
    "setup.cut_window_ps":            ("ps", "0 or more",             "largest saving that a cut seeks at an endpoint"),
    "acceptance.tolerance_ps":        ("ps", "0 to 0.5",              "loss allowed at a failing endpoint over the whole run"),
    "acceptance.guard_band_ps":       ("ps", "0 or more",             "guard band of estimated slack in the first round"),
    "acceptance.coupling_guard_ps":   ("ps", "0 or more",             "coupling guard of untouched neighbours in the first round"),
    "acceptance.cap_guard_ff":        ("fF", "0 or more",             "capacitance guard of estimated nets in the first round"),
    "acceptance.guard_quantile":      ("",   "0 to 1",                "quantile of the measured estimate error taken as the next guard"),
    "acceptance.guard_samples":       ("",   "1 or more",             "fewest errors for a measured guard"),
    "layout.search_radius_um":        ("um", "0 or more",             "reach of a new cell from its pin or load cluster"),
    "layout.congestion_limit":        ("",   "0 or more",             "largest usage over capacity of a GCell and layer after a change"),
    "layout.route_layers":            ("",   "two layers",            "lowest and highest routing layer"),
    "layout.max_displacement_um":     ("um", "0 or more",             "how far legalization may move a new or resized cell"),
    "layout.route_margin":            ("",   "0 or more",             "GCells kept round the changed nets in an ECO route"),
    "layout.route_iterations":        ("",   "1 or more",             "detailed-router iterations of an ECO route"),
    "layout.deck_check":              ("",   "",                      "check each ECO route's new wiring with drc_deck and fail the nets that add a marker the start lacks"),
    "layout.shift_sites":             ("",   "1 or more",             "bound in sites on the distance a shift moves each start cell from its place in the start"),
    "run.threads":                    ("",   "1 or more",             "threads of each worker, also used by replay"),
    "run.timer_threads":              ("",   "1 or more",             "threads of each scenario worker's timer, where they differ from run.threads"),
    "run.scenario_memory_gb":         ("GB", "0 or more",             "memory limit of each scenario worker"),
    "run.layout_memory_gb":           ("GB", "0 or more",             "memory limit of the layout worker"),
    "run.turn_lock":                  ("",   "path or off",           "lock file by which the runs of one machine take turns for their large scratch sessions, unless off"),
    "repair.draws":                   ("",   "1 or more",             "most setup draws in one round"),
    "repair.trials":                  ("",   "1 or more",             "trials in one round after which no further setup batch is tried"),
    "repair.candidates":              ("",   "1 or more",             "candidates built in one round after which no further setup draw starts"),
    "limits.load_s":                  ("s",  "0 or more",             "time limit of a worker's load"),
    "limits.command_s":               ("s",  "0 or more",             "time limit of any other worker command"),
    "limits.route_s":                 ("s",  "0 or more",             "time limit of one route"),
    "limits.extract_s":               ("s",  "0 or more",             "time limit of one extraction"),
    "limits.repair_s":                ("s",  "0 or more",             "safety stop on the repair time of one round"),
}

# corner.spef has no default, but the tool stops without it ("no spef given")
REQUIRED_LATER = {"corner.spef"}

# Defaults that follow from the installation
DEFAULT_WHERE = {"layout.deck_check": "deck found", "run.timer_threads": "run.threads",
                 "run.turn_lock": "machine lock"}

# Key endings and the unit each implies
SUFFIX_UNITS = {"_ps": "ps", "_ff": "fF", "_um": "um", "_pct": "%", "_gb": "GB", "_s": "s"}

TYPE_NAMES = {config.STRING: "string", config.INTEGER: "integer", config.FLOAT: "float",
              config.BOOLEAN: "boolean", config.STRINGS: "list"}

MEANING_WIDTH = 46


# ==================================================================
# Tables
# ==================================================================

def schema():
    """(key, type, default) of every key, in the order of config.py."""
    rows = []
    for key, (kind, default) in config.TOP_KEYS.items():
        if kind in (config.TABLE, config.TABLES):
            for name, (inner, value) in config._schema_of(key).items():
                rows.append((f"{key}.{name}", inner, value))
        else:
            rows.append((key, kind, default))
    return rows


def _literal(value):
    if isinstance(value, bool):
        return "``true``" if value else "``false``"
    if isinstance(value, float):
        return repr(value)
    if isinstance(value, int):
        return str(value)
    if isinstance(value, list):
        return "``[" + ", ".join(f'"{item}"' for item in value) + "]``"
    return f"``{value}``"


def default_text(key, default):
    if default is config.REQUIRED or key in REQUIRED_LATER:
        return "required"
    if default is None and key in DEFAULT_WHERE:
        return DEFAULT_WHERE[key]
    if key in config.KIT_DEFAULTS and key != "output":
        return "kit file" if isinstance(config.KIT_DEFAULTS[key], str) else "kit list"
    return _literal(default)


def simple_table(header, rows):
    """An RST simple table; rows may hold several lines in their last cell."""
    lines_of = [[cell.split("\n") if column == len(header) - 1 else [cell]
                 for column, cell in enumerate(row)] for row in rows]
    widths = [max([len(header[column])] + [len(line) for row in lines_of for line in row[column]])
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = [rule, line(header), rule]
    for row in lines_of:
        last = row[-1]
        out.append(line([cells[0] for cells in row[:-1]] + [last[0]]))
        for more in last[1:]:
            out.append(line([""] * (len(header) - 1) + [more]))
    out.append(rule)
    return "\n".join(out)


def key_table():
    rows = []
    for key, kind, default in schema():
        unit, accepted, meaning = KEYS[key]
        rows.append([f"``{key}``", TYPE_NAMES[kind], default_text(key, default), unit, accepted,
                     "\n".join(textwrap.wrap(meaning, MEANING_WIDTH))])
    return simple_table(["Key", "Type", "Default", "Unit", "Accepted", "Meaning"], rows)


def kit_table():
    rows = []
    for key, value in config.KIT_DEFAULTS.items():
        if key == "output":
            continue
        if value is None:
            text = "every master of LEF class CORE SPACER"
        elif isinstance(value, str):
            text = f"``{value}``"
        else:
            text = ",\n".join(f"``{item}``" for item in value)
        rows.append([f"``{key}``", text])
    return simple_table(["Key", "Default"], rows)


BLOCKS = {"config-keys": key_table, "kit-defaults": kit_table}


def replace_blocks(text):
    """The guide's text with every generated block written afresh."""
    for name, make in BLOCKS.items():
        begin, end = f".. BEGIN {name}\n", f".. END {name}\n"
        if text.count(begin) != 1 or text.count(end) != 1:
            raise ValueError(f"the guide needs exactly one {begin.strip()} and one {end.strip()}")
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = head + begin + "\n" + make() + "\n\n" + end + tail
    return text


# ==================================================================
# Checks
# ==================================================================

def test_every_key_is_described():
    assert [key for key, _, _ in schema()] == list(KEYS)


def test_units_follow_key_names():
    for key, (unit, _, _) in KEYS.items():
        implied = [found for ending, found in SUFFIX_UNITS.items() if key.endswith(ending)]
        assert [unit] == implied if implied else unit == "", key


def test_every_number_has_a_range():
    for key, kind, _ in schema():
        if kind in (config.INTEGER, config.FLOAT):
            assert KEYS[key][1], key


def test_guide_tables_match_the_code():
    text = GUIDE.read_text(encoding="utf-8")
    assert replace_blocks(text) == text, "run python3 tests/unit/test_user_guide.py"


def _minimal():
    return {"database": "start.odb", "netlist": "start.v", "top": "top", "lef": ["tech.lef"],
            "mode": [{"name": "func", "sdc": ["func.sdc"]}],
            "corner": [{"name": "SS", "role": "slow", "liberty": ["ss.lib"], "spef": "ss.spef"},
                       {"name": "FF", "role": "fast", "liberty": ["ff.lib"], "spef": "ff.spef"}],
            "synchronizer": [{"first": "sync_q0", "last": "sync_q1", "kind": "data"}]}


def _with(key, value):
    data = _minimal()
    table, name = key.split(".")
    if table in config.ENTRY_KEYS:
        data[table][0][name] = value
    else:
        data[table] = {name: value}
    return data


def _rejected(data, folder):
    try:
        config.parse_config(data, folder, environ={"FLOW_HOME": "/flow"}, check_files=False)
    except InputError as error:
        return str(error)
    return None


# A value just outside and one at the edge of each stated range
EDGES = {
    "0 or more":             {config.INTEGER: (-1, 0), config.FLOAT: (-0.5, 0.0)},
    "1 or more":             {config.INTEGER: (0, 1)},
    "2 or more":             {config.INTEGER: (1, 2)},
    "0 to 1":                {config.FLOAT: (1.5, 1.0)},
    "0 to 0.5":              {config.FLOAT: (0.6, 0.5)},
    "slow, typical or fast": {config.STRING: ("hot", "slow")},
    "data or reset":         {config.STRING: ("clock", "reset")},
    "two layers":            {config.STRINGS: (["M2"], ["M2", "M7"])},
    "path or off":           {config.STRING: ("", "off")},
}


def test_stated_ranges_hold(tmp_path):
    kinds = {key: kind for key, kind, _ in schema()}
    for key, (_, accepted, _) in KEYS.items():
        if not accepted:
            continue
        outside, edge = EDGES[accepted][kinds[key]]
        assert _rejected(_with(key, edge), tmp_path) is None, f"{key} = {edge!r} is refused"
        assert _rejected(_with(key, outside), tmp_path), f"{key} = {outside!r} is accepted"


def test_spef_is_required(tmp_path):
    data = _minimal()
    del data["corner"][1]["spef"]
    assert _rejected(data, tmp_path) == "corner FF: no spef given"


# ==================================================================
# Writer
# ==================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the configuration tables of the user guide.")
    parser.add_argument("guide", nargs="?", default=str(GUIDE))
    parser.add_argument("--check", action="store_true", help="compare only; status 1 if they differ")
    options = parser.parse_args(argv)
    path = Path(options.guide)
    text = path.read_text(encoding="utf-8")
    fresh = replace_blocks(text)
    if options.check:
        if fresh != text:
            print(f"{path}: configuration tables differ from tregaron_eco/config.py")
            return 1
        return 0
    path.write_text(fresh, encoding="utf-8")
    return 0


if __name__ == "__main__":
    sys.exit(main())
