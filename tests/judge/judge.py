#!/usr/bin/env python3
# ------------------------------------------------------------------
# judge.py  Times a routed block in OpenSTA and judges the bars
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import dataclasses
import fnmatch
import gzip
import glob
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

FORMAT = "tregaron-judge 1"
ROLES = ("slow", "typical", "fast")
SETUP_KINDS = ("setup", "max_delay", "recovery")
HOLD_KINDS = ("hold", "min_delay", "removal")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
FILL_PREFIXES = ("FILLER", "DECAP")
VT_SUFFIXES = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}

TNS_SHARE = 0.15
AREA_SHARE = 1.03
LEAKAGE_SHARE = 1.10
LISTED_ENDPOINTS = 50
SHIFT_SITES = 4

USAGE = """\
commands:
  measure CONFIG --out RESULT.json [--signoff-out DIR] [--jobs N]
      Times every mode at every corner, each in a fresh sta process, and
      writes the figures of the block to RESULT.json.
  compare BASELINE.json RESULT.json [--report FILE.md]
      Compares two measured results endpoint by endpoint and judges the bars.
      The last line printed is JUDGE PASS or JUDGE FAIL: <bars>.

configuration (TOML, paths relative to the file, $FLOW_HOME and $PDK_ROOT
expanded in Liberty globs):
  top = "block"                    netlist = "final.v"
  [[mode]]         name, sdc = [files]
  [[corner]]       name, role = slow|typical|fast, liberty = [globs], spef
  [[pointer_bus]]  name, launch = [register patterns],
                   capture = [register patterns], budget_ps
  [unfixable]      "instance/pin" = "reason"   (endpoints allowed to fail hold)
  def = "final.def"                placement of the cells (optional)
  shift_sites = 4                  bound on a start cell's shift, in sites
--signoff-out DIR takes the netlist from DIR/layout/final.v, the
placement from DIR/layout/final.def where it exists, and each corner's
SPEF from DIR/parasitics/<corner>.spef. SDC files are sourced
from the configuration's folder, after set ::clock_tree_built 1 and the
SIGNOFF_MODE, SIGNOFF_CORNER and SIGNOFF_ROLE variables. Every clock that
is not virtual is propagated after the SDC, and recovery and removal
checks are enabled.

figures (ps, fF, nW, um2), for each scenario MODE/CORNER:
  endpoints     worst setup-type slack (setup, max_delay, recovery) and
                worst hold-type slack (hold, min_delay, removal) with kind
  tns_ps        sum of the negative worst setup-type slacks
  wns_ps        worst setup-type slack, 0 where none is negative
  electrical    every pin over a max slew, capacitance or fanout limit
  unconstrained_endpoints   endpoints without a setup-type check
  pointer_buses late clock arrival spread over launch and over capture
                registers (active edge), failing above budget_ps
and once, from the netlist and the fast corner's Liberty: standard-cell
area (fill, decap, tap cells and macros excluded), leakage (Liberty
cell_leakage_power, else the leakage_power group without a when
condition; macros excluded), the Vt mix by cell name suffix, cell count,
and from the DEF the place and orientation of every cell but fill and
decap.

result keys: format, top, config, netlist, spef, sta_version, units,
  scenarios (by MODE/CORNER), block, pointer_buses, unfixable, run_seconds.

bars of compare, in each scenario:
  hold         no failing hold-type endpoint outside [unfixable]
  electrical   no pin over a limit
  tns          at most 15% of the baseline's TNS (0 stays 0)
  wns          no worse than the baseline's
  pointer_bus  every bus within its budget
and for the block: area at most 103%, leakage at most 110% of the baseline,
and, where both results hold a placement, shift: every start cell that
moved stays in its row and orientation and within shift_sites of its
place. Where either lacks one, the report says that placement was not
judged.

exit status: 0 pass, 1 a bar failed, 2 bad input or a check that could not
run (missing file or SPEF, sta crash or time-out, unexpected sta output,
unannotated nets, a scenario without endpoints).
"""


class JudgeError(Exception):
    """Bad input, or a check that could not run."""


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Corner:
    name: str
    role: str
    liberty: tuple
    spef: Path


@dataclasses.dataclass(frozen=True)
class Mode:
    name: str
    sdc: tuple


@dataclasses.dataclass(frozen=True)
class PointerBus:
    name: str
    launch: tuple
    capture: tuple
    budget_ps: float


@dataclasses.dataclass
class Config:
    path: Path
    top: str
    netlist: Path
    modes: list
    corners: list
    pointer_buses: list
    unfixable: dict
    placement: Path | None = None
    shift_sites: int = SHIFT_SITES

    @property
    def folder(self):
        return self.path.parent


def _keys(table, where, required, optional=()):
    if not isinstance(table, dict):
        raise JudgeError(f"{where}: expected a table")
    unknown = set(table) - set(required) - set(optional)
    if unknown:
        raise JudgeError(f"{where}: unknown key {sorted(unknown)[0]}")
    missing = [key for key in required if key not in table]
    if missing:
        raise JudgeError(f"{where}: missing key {missing[0]}")


def _text(value, where):
    if not isinstance(value, str) or not value:
        raise JudgeError(f"{where}: expected a non-empty string")
    return value


def _texts(value, where):
    if isinstance(value, str):
        value = [value]
    if not isinstance(value, list) or not value:
        raise JudgeError(f"{where}: expected a non-empty list of strings")
    return [_text(item, where) for item in value]


def _name(value, where):
    if not re.fullmatch(r"[\w.-]+", _text(value, where)):
        raise JudgeError(f"{where}: {value!r} is not a plain name")
    return value


def _existing(folder, name, what):
    path = (folder / name).resolve()
    if not path.is_file():
        raise JudgeError(f"{what}: no such file {path}")
    return path


def expand(text, where):
    def value(match):
        name = match.group(1) or match.group(2)
        if name not in ("FLOW_HOME", "PDK_ROOT"):
            raise JudgeError(f"{where}: only $FLOW_HOME and $PDK_ROOT are expanded, not ${name}")
        if not os.environ.get(name):
            raise JudgeError(f"{where}: ${name} is not set")
        return os.environ[name]

    return re.sub(r"\$(?:\{(\w+)\}|(\w+))", value, text)


def liberty_files(folder, patterns, where):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(str(folder / expand(pattern, where))))
        if not found:
            raise JudgeError(f"{where}: no Liberty file matches {pattern}")
        files += [Path(path).resolve() for path in found if Path(path).resolve() not in files]
    return tuple(files)


def load_config(path, signoff_out=None):
    path = Path(path).resolve()
    try:
        table = tomllib.loads(path.read_text())
    except OSError as error:
        raise JudgeError(f"cannot read the configuration: {error}")
    except tomllib.TOMLDecodeError as error:
        raise JudgeError(f"{path.name}: {error}")
    _keys(table, path.name, ("top", "netlist", "mode", "corner"), ("pointer_bus", "unfixable", "def", "shift_sites"))
    folder = path.parent
    placement = None
    if signoff_out:
        out = Path(signoff_out).resolve()
        if not out.is_dir():
            raise JudgeError(f"--signoff-out: no such folder {out}")
        netlist = _existing(out, "layout/final.v", "signoff netlist")
        if (out / "layout" / "final.def").is_file():
            placement = out / "layout" / "final.def"
    else:
        netlist = _existing(folder, _text(table["netlist"], "netlist"), "netlist")
        if "def" in table:
            placement = _existing(folder, _text(table["def"], "def"), "def")
    shift_sites = table.get("shift_sites", SHIFT_SITES)
    if isinstance(shift_sites, bool) or not isinstance(shift_sites, int) or shift_sites < 0:
        raise JudgeError("shift_sites is a whole number of sites, 0 or more")

    # modes
    modes = []
    for index, entry in enumerate(table["mode"] if isinstance(table["mode"], list) else [None]):
        where = f"mode {index + 1}"
        _keys(entry, where, ("name", "sdc"))
        name = _name(entry["name"], f"{where} name")
        sdc = tuple(_existing(folder, file, f"mode {name} sdc") for file in _texts(entry["sdc"], f"mode {name} sdc"))
        modes.append(Mode(name, sdc))

    # corners
    corners = []
    for index, entry in enumerate(table["corner"] if isinstance(table["corner"], list) else [None]):
        where = f"corner {index + 1}"
        _keys(entry, where, ("name", "role", "liberty", "spef"))
        name = _name(entry["name"], f"{where} name")
        if entry["role"] not in ROLES:
            raise JudgeError(f"corner {name}: role is one of {', '.join(ROLES)}")
        liberty = liberty_files(folder, _texts(entry["liberty"], f"corner {name} liberty"), f"corner {name}")
        if signoff_out:
            spef = Path(signoff_out).resolve() / "parasitics" / f"{name}.spef"
        else:
            spef = (folder / _text(entry["spef"], f"corner {name} spef")).resolve()
        if not spef.is_file():
            raise JudgeError(f"corner {name}: no SPEF at {spef}")
        corners.append(Corner(name, entry["role"], liberty, spef))

    for kind, names in (("mode", [mode.name for mode in modes]), ("corner", [corner.name for corner in corners])):
        if len(set(names)) != len(names):
            raise JudgeError(f"two entries of [[{kind}]] share a name")
    if not any(corner.role == "fast" for corner in corners):
        raise JudgeError("no corner has the role fast, which area and leakage are measured at")

    # pointer buses
    buses = []
    for index, entry in enumerate(table.get("pointer_bus", [])):
        where = f"pointer_bus {index + 1}"
        _keys(entry, where, ("name", "launch", "capture", "budget_ps"))
        budget = entry["budget_ps"]
        if isinstance(budget, bool) or not isinstance(budget, (int, float)) or budget < 0:
            raise JudgeError(f"{where}: budget_ps is a number of picoseconds")
        launch = tuple(_texts(entry["launch"], f"{where} launch"))
        capture = tuple(_texts(entry["capture"], f"{where} capture"))
        buses.append(PointerBus(_name(entry["name"], f"{where} name"), launch, capture, float(budget)))

    # unfixable endpoints
    unfixable = table.get("unfixable", {})
    if not isinstance(unfixable, dict):
        raise JudgeError("[unfixable] is a table of endpoint pin = reason")
    for pin, reason in unfixable.items():
        _text(reason, f"unfixable {pin}")

    return Config(path, _text(table["top"], "top"), netlist, modes, corners, buses, dict(unfixable),
                  placement, shift_sites)


# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

def spef_divider(path):
    with open(path, "rb") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith(b"*DIVIDER"):
                fields = line.split()
                if len(fields) != 2 or len(fields[1]) != 1:
                    raise JudgeError(f"{path}:{number}: cannot read the divider")
                return fields[1].decode()
            if line.startswith(b"*D_NET") or number > 1000:
                break
    raise JudgeError(f"{path}: no *DIVIDER in the SPEF header")


def timer_spef(path, copy):
    """The SPEF in the names that OpenSTA gives a flat netlist.

    sta stores a '/' inside an escaped Verilog name as '\\/'. A SPEF whose
    divider is another character (signoff writes '|' when flat names hold
    slashes) is copied with each plain '/' escaped and its divider made '/'.
    """
    divider = spef_divider(path)
    if divider == "/":
        return path
    # A doubled slash is left alone, so that comments stay comments.
    plain_slash = re.compile(rb"(?<![\\/])/(?!/)")
    plain_divider = re.compile(rb"(?<!\\)" + re.escape(divider.encode()))
    with open(path, "rb") as source, open(copy, "wb") as target:
        for line in source:
            if line.startswith(b"*DIVIDER"):
                target.write(b"*DIVIDER /\n")
                break
            target.write(line)
        while chunk := source.readlines(1 << 24):
            target.write(plain_divider.sub(b"/", plain_slash.sub(rb"\\/", b"".join(chunk))))
    return copy


# ------------------------------------------------------------------
# Timer session
# ------------------------------------------------------------------

SESSION = r"""
proc judge_stop {stage message} {
    puts "JUDGE_ERROR $stage: [string map {"\n" " | "} $message]"
    exit 1
}

proc judge_do {stage script} {
    if {[catch {uplevel #0 $script} message]} {
        if {[regexp {\(file "([^"]+)" line (\d+)\)} $::errorInfo -> file line]} {
            set message "$file:$line: $message"
        }
        judge_stop $stage $message
    }
}

# The kit's Liberty gives timing groups on output pins, which sta skips with a warning each.
suppress_msg 1212

# design
judge_do liberty { foreach library $judge(liberty) { read_liberty $library } }
judge_do netlist { read_verilog $judge(netlist) }
judge_do link { link_design $judge(top) }
judge_do parasitics { read_spef $judge(spef) }
set sta_recovery_removal_checks_enabled 1

# constraints
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} key {mode corner role} {
    set ::$name $judge($key)
    set ::env($name) $judge($key)
}
set ::clock_tree_built 1
cd $judge(root)
foreach file $judge(sdc) { judge_do sdc [list source $file] }
cd $judge(folder)
judge_do clocks {
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
}

# An SDC that asked for arrivals leaves later port loads unseen until the parasitics are read again.
judge_do parasitics { read_spef $judge(spef) }
judge_do annotation {
    report_parasitic_annotation -report_unannotated > annotation.txt
    # A driver whose net has no load carries no parasitics, as sign-off
    # also allows, so only loaded drivers are listed for the check.
    set listed [open annotation.txt]
    set loaded [open annotation_loaded.txt w]
    foreach line [split [read $listed] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { puts $loaded "unknown $name"; continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs] > 0} { puts $loaded "loaded $name" }
    }
    close $listed
    close $loaded
}
set_cmd_units -time ps -capacitance fF

# endpoints
set records [open records.txt w]
judge_do endpoints {
    foreach pin [sta::endpoints] { puts $records "endpoint [get_full_name $pin]" }
    foreach {check min_max flags} {
        setup    max {1 0 0 0}
        recovery max {0 0 1 0}
        hold     min {0 1 0 0}
        removal  min {0 0 0 1}
    } {
        set ends [sta::find_path_ends NULL {} NULL 0 [sta::scenes] $min_max $sta::group_path_count_max 1 1 0 \
                      -1e30 1e30 0 {} {*}$flags 0 0]
        foreach end $ends {
            puts $records "path_end $check [$end is_path_delay] [$end slack] [get_full_name [$end pin]]\
                [$end check_role]"
        }
    }
}
judge_do violators {
    report_check_types -max_delay -violators -format json > setup.json
    report_check_types -recovery -violators -format json > recovery.json
    report_check_types -min_delay -violators -format json > hold.json
    report_check_types -removal -violators -format json > removal.json
}
# Every checked pin is listed, because -violators misses capacitance violations on some pins.
judge_do electrical {
    report_check_types -max_slew -max_capacitance -max_fanout -max_count $sta::group_path_count_max -digits 4 \
        -no_line_splits > electrical.txt
}

# Pin arrivals are read only here, after the path search, because sta crashes on them before it.
if {$judge(clock_pins)} {
    judge_do clock_pins {
        foreach pin [all_registers -clock_pins] {
            set edges {}
            foreach arcs [[[$pin instance] liberty_cell] timing_arc_sets] {
                if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"} && [[$arcs from] name] eq [$pin port_name]} {
                    foreach arc [$arcs timing_arcs] { lappend edges [$arc from_edge_name] }
                }
            }
            set edges [join [lsort -unique $edges] ,]
            puts $records "clock_pin [expr {$edges eq "" ? "-" : $edges}] [get_property $pin arrival_max_rise]\
                [get_property $pin arrival_max_fall] [get_full_name $pin]"
        }
    }
}

# cells
if {$judge(cells)} {
    judge_do cells {
        foreach instance [get_cells -hierarchical *] {
            if {![$instance is_leaf]} continue
            set cell [$instance liberty_cell]
            puts $records "cell [expr {$cell eq "NULL" ? "-" : [$cell name]}] [get_full_name $instance]"
        }
    }
}
puts $records done
close $records
"""


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[\w./+,:=@%~-]+", text):
        return text
    return "".join("\\" + char if char in '\\{}[]$" ;' else char for char in text).replace("\n", "\\n") or "{}"


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items) or "{}"


@dataclasses.dataclass(frozen=True)
class Scenario:
    mode: Mode
    corner: Corner

    @property
    def name(self):
        return f"{self.mode.name}/{self.corner.name}"


def write_session(scenario, config, spef, folder, clock_pins, cells):
    values = {
        "liberty": tcl_list(scenario.corner.liberty), "netlist": tcl_word(config.netlist), "top": tcl_word(config.top),
        "spef": tcl_word(spef), "sdc": tcl_list(scenario.mode.sdc), "root": tcl_word(config.folder),
        "folder": tcl_word(folder), "mode": tcl_word(scenario.mode.name), "corner": tcl_word(scenario.corner.name),
        "role": tcl_word(scenario.corner.role), "clock_pins": int(clock_pins), "cells": int(cells),
    }
    head = "".join(f"set judge({key}) [list {value}]\n" if key in ("liberty", "sdc") else f"set judge({key}) {value}\n"
                   for key, value in values.items())
    script = folder / "session.tcl"
    script.write_text(head + SESSION)
    return script


def run_session(scenario, script, sta, timeout):
    folder = script.parent
    started = time.monotonic()
    try:
        finished = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], cwd=folder, timeout=timeout,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        raise JudgeError(f"{scenario.name}: sta ran past its time limit of {timeout:g} s")
    except OSError as error:
        raise JudgeError(f"{scenario.name}: cannot start {sta}: {error}")
    log = finished.stdout.decode(errors="replace")
    (folder / "sta.log").write_text(log)
    check_log(scenario.name, log, finished.returncode)
    return time.monotonic() - started


def check_log(name, log, returncode):
    """sta must print nothing but its own error line, and end with status 0."""
    lines = [line for line in log.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("JUDGE_ERROR "):
            raise JudgeError(f"{name}: {line[len('JUDGE_ERROR '):]}")
    if lines:
        raise JudgeError(f"{name}: unexpected line from sta: {lines[0]}")
    if returncode:
        raise JudgeError(f"{name}: sta ended with status {returncode}"
                         + (" (crashed)" if returncode < 0 or returncode > 128 else ""))


# ------------------------------------------------------------------
# Parsers
# ------------------------------------------------------------------

def _seconds(text, where):
    try:
        value = float(text)
    except ValueError:
        raise JudgeError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value) or abs(value) > 1e-6:
        raise JudgeError(f"{where}: implausible time {text}")
    return value


def _ps(seconds):
    # Rounded down, so that a slack a hair below zero still counts as failing.
    return math.floor(seconds * 1e16) / 1e4 + 0.0


def endpoint_kind(check, path_delay, role, where):
    if path_delay not in ("0", "1"):
        raise JudgeError(f"{where}: unexpected path delay flag {path_delay!r}")
    late = check in ("setup", "recovery")
    if check in ("setup", "hold"):
        fits = role == check or role.endswith(" " + check)
    else:
        fits = role == check
    # A max- or min-delay limit on an asynchronous pin comes back from the
    # setup or hold search with the recovery or removal role.
    if path_delay == "1" and not fits:
        fits = role in (("setup", "recovery") if late else ("hold", "removal"))
    if not fits:
        raise JudgeError(f"{where}: unexpected check role {role!r} among {check} checks")
    if path_delay == "1":
        return "max_delay" if late else "min_delay"
    return check


def parse_records(text):
    """Records of one session: endpoints, worst path ends, clock pins and cells."""
    found = {"endpoints": [], "path_ends": [], "clock_pins": [], "cells": []}
    done = False
    for number, line in enumerate(text.splitlines(), 1):
        where = f"records line {number}"
        if done:
            raise JudgeError(f"{where}: unexpected line after the end: {line}")
        fields = line.split(" ")
        tag = fields[0]
        if tag == "endpoint" and len(fields) == 2 and fields[1]:
            found["endpoints"].append(fields[1])
        elif tag == "path_end" and len(fields) >= 6 and fields[1] in ("setup", "recovery", "hold", "removal"):
            check, path_delay, slack, pin = fields[1:5]
            role = " ".join(fields[5:])
            kind = endpoint_kind(check, path_delay, role, where)
            found["path_ends"].append((check, kind, _seconds(slack, where), pin))
        elif tag == "clock_pin" and len(fields) == 5:
            edges, rise, fall, pin = fields[1:]
            if edges not in ("-", "rise", "fall", "fall,rise"):
                raise JudgeError(f"{where}: unexpected active edges {edges!r}")
            arrivals = []
            for value in (rise, fall):
                if value in ("INF", "-INF"):
                    arrivals.append(None)
                    continue
                try:
                    arrivals.append(float(value))
                except ValueError:
                    raise JudgeError(f"{where}: {value!r} is not an arrival")
            found["clock_pins"].append((pin, edges, *arrivals))
        elif tag == "cell" and len(fields) == 3:
            found["cells"].append((fields[2], fields[1]))
        elif line == "done":
            done = True
        else:
            raise JudgeError(f"{where}: unexpected record: {line}")
    if not done:
        raise JudgeError("records end early: the session did not finish")
    return found


def parse_annotation(text):
    """Counts of unannotated and partially annotated drivers, with their names."""
    counts, names, section = {}, {"unannotated": [], "partially": []}, None
    for number, line in enumerate(text.splitlines(), 1):
        if match := re.fullmatch(r"Found (\d+) (partially )?unannotated drivers?\.", line):
            section = "partially" if match.group(2) else "unannotated"
            if section in counts:
                raise JudgeError(f"annotation line {number}: repeated count: {line}")
            counts[section] = int(match.group(1))
        elif line.startswith(" ") and line.strip() and section:
            names[section].append(line.strip())
        elif line.strip():
            raise JudgeError(f"annotation line {number}: unexpected line: {line}")
    if set(counts) != {"unannotated", "partially"}:
        raise JudgeError("the parasitic annotation report lacks its counts")
    return counts, names


def parse_violators(text, check):
    """Worst negative slack and kind of each endpoint in a JSON report of violators."""
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise JudgeError(f"{check} violators: bad JSON: {error}")
    if not isinstance(report, dict) or set(report) != {"checks"} or not isinstance(report["checks"], list):
        raise JudgeError(f"{check} violators: expected one key, checks, holding a list")
    late = check in ("setup", "recovery")
    worst = {}
    for index, path in enumerate(report["checks"]):
        where = f"{check} violators entry {index + 1}"
        if not isinstance(path, dict) or not {"type", "endpoint", "slack", "path_type"} <= set(path):
            raise JudgeError(f"{where}: missing type, endpoint, slack or path_type")
        if path["path_type"] != ("max" if late else "min"):
            raise JudgeError(f"{where}: unexpected path type {path['path_type']!r}")
        if path["type"] == "path_delay":
            kind = "max_delay" if late else "min_delay"
        elif path["type"] in ("check", "output_delay", "latch_check", "data_check", "gated_clk"):
            kind = check
        else:
            raise JudgeError(f"{where}: unexpected path end type {path['type']!r}")
        if isinstance(path["slack"], bool) or not isinstance(path["slack"], (int, float)):
            raise JudgeError(f"{where}: slack is not a number")
        slack = _seconds(str(path["slack"]), where)
        if slack < 0 and (path["endpoint"] not in worst or slack < worst[path["endpoint"]][0]):
            worst[path["endpoint"]] = (slack, kind)
    return worst


ELECTRICAL = {"max slew": "max_slew", "max capacitance": "max_capacitance", "max fanout": "max_fanout"}


def parse_electrical(text):
    """Pins over a limit, from report_check_types listing every checked pin."""
    found, section, state = [], None, "title"
    row = re.compile(r"(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)(?:\s+(-?\d+(?:\.\d+)?))?\s+\((VIOLATED|MET)\)")
    for number, line in enumerate(text.splitlines(), 1):
        where = f"electrical line {number}"
        if line in ELECTRICAL and state in ("title", "rows"):
            section, state = ELECTRICAL[line], "blank"
        elif not line.strip() and state in ("title", "rows", "blank"):
            state = "header" if state == "blank" else state
        elif state == "header" and line.split()[:2] == ["Pin", "Limit"]:
            state = "rule"
        elif state == "rule" and re.fullmatch(r"-+", line):
            state = "rows"
        elif state == "rows" and (match := row.fullmatch(line)):
            pin, limit, value, slack, verdict = match.groups()
            limit, value = float(limit), float(value)
            tie = abs(value - limit) < 2e-3
            if (not tie and (value > limit) != (verdict == "VIOLATED")) or \
                    (slack is not None and abs(limit - value - float(slack)) > 2e-3):
                raise JudgeError(f"{where}: limit, value and verdict disagree: {line}")
            if verdict == "VIOLATED":
                found.append({"pin": pin, "check": section, "value": value, "limit": limit})
        else:
            raise JudgeError(f"{where}: unexpected line: {line}")
    if state not in ("title", "rows"):
        raise JudgeError("the electrical report ends inside a table header")
    return found


# ------------------------------------------------------------------
# Scenario figures
# ------------------------------------------------------------------

def _read(folder, name):
    path = folder / name
    if not path.is_file():
        raise JudgeError(f"sta wrote no {name}")
    return path.read_text(errors="replace")


def bus_spread(bus, clock_pins, scenario):
    def spread(patterns, side):
        arrivals = {}
        for pattern in patterns:
            matched = [pin for pin in clock_pins if fnmatch.fnmatchcase(pin.rpartition("/")[0], pattern)]
            if not matched:
                raise JudgeError(f"{scenario}: pointer bus {bus.name}: {side} pattern {pattern} matches no register")
            for pin in matched:
                edges, rise, fall = clock_pins[pin]
                arrival = {"rise": rise, "fall": fall}.get(edges)
                if arrival is None:
                    raise JudgeError(f"{scenario}: pointer bus {bus.name}: {pin} has no clock arrival "
                                     "on exactly one active edge")
                arrivals[pin] = arrival
        return max(arrivals.values()) - min(arrivals.values()), len(arrivals)

    launch, launch_count = spread(bus.launch, "launch")
    capture, capture_count = spread(bus.capture, "capture")
    return {"launch_registers": launch_count, "capture_registers": capture_count,
            "launch_spread_ps": round(launch, 4), "capture_spread_ps": round(capture, 4),
            "budget_ps": bus.budget_ps, "pass": launch + capture <= bus.budget_ps}


def scenario_figures(name, folder, buses):
    """The result of one scenario from the files that its session wrote."""
    try:
        records = parse_records(_read(folder, "records.txt"))
        counts, unannotated = parse_annotation(_read(folder, "annotation.txt"))
        violators = {check: parse_violators(_read(folder, f"{check}.json"), check)
                     for check in ("setup", "recovery", "hold", "removal")}
        electrical = parse_electrical(_read(folder, "electrical.txt"))
    except JudgeError as error:
        raise JudgeError(f"{name}: {error}")

    loaded = _read(folder, "annotation_loaded.txt").split()
    if "unknown" in loaded[0::2]:
        raise JudgeError(f"{name}: sta listed an unannotated driver it cannot find again")
    counts["unannotated"] = len(loaded) // 2
    unannotated["unannotated"] = loaded[1::2]
    if counts["unannotated"] or counts["partially"]:
        example = (unannotated["unannotated"] + unannotated["partially"] + ["?"])[0]
        raise JudgeError(f"{name}: the SPEF leaves nets unannotated (drivers without parasitics "
                         f"{counts['unannotated']}, partially annotated {counts['partially']}, first {example})")
    endpoints = set(records["endpoints"])
    if not endpoints or not records["path_ends"]:
        raise JudgeError(f"{name}: the scenario has no constrained endpoint")

    # worst of each check, then of each side
    worst = {check: {} for check in ("setup", "recovery", "hold", "removal")}
    for check, kind, slack, pin in records["path_ends"]:
        if pin not in endpoints:
            raise JudgeError(f"{name}: path end at {pin}, which sta does not list as an endpoint")
        if pin not in worst[check] or slack < worst[check][pin][0]:
            worst[check][pin] = (slack, kind)
    for check, listed in worst.items():
        negative = {pin: value for pin, value in listed.items() if value[0] < 0}
        reported = violators[check]
        # The violator report leaves out failing min-delay limits, so a path
        # end of a max- or min-delay limit may be missing from it.
        missing = {pin for pin in set(negative) - set(reported)
                   if negative[pin][1] not in ("max_delay", "min_delay")}
        extra = set(reported) - set(negative)
        if missing or extra:
            differ = sorted(missing | extra)[0]
            raise JudgeError(f"{name}: {check} violators in the JSON report and the path ends differ at {differ}")
        for pin, (slack, kind) in negative.items():
            if pin not in reported:
                continue
            other, other_kind = reported[pin]
            if kind != other_kind or abs(slack - other) > max(1e-14, 1e-3 * abs(slack)):
                raise JudgeError(f"{name}: {pin}: {check} slack {_ps(slack)} ps ({kind}) disagrees with the JSON "
                                 f"report's {_ps(other)} ps ({other_kind})")

    table = {}
    for side, checks in (("setup", ("setup", "recovery")), ("hold", ("hold", "removal"))):
        for check in checks:
            for pin, (slack, kind) in worst[check].items():
                entry = table.setdefault(pin, {})
                if side not in entry or _ps(slack) < entry[side]["slack_ps"]:
                    entry[side] = {"slack_ps": _ps(slack), "kind": kind}

    setup = [entry["setup"]["slack_ps"] for entry in table.values() if "setup" in entry]
    hold = [entry["hold"]["slack_ps"] for entry in table.values() if "hold" in entry]
    clock_pins = {pin: (edges, rise, fall) for pin, edges, rise, fall in records["clock_pins"]}
    return {
        "endpoints": dict(sorted(table.items())),
        "endpoint_count": len(endpoints),
        "unconstrained_endpoints": sum(1 for pin in endpoints if "setup" not in table.get(pin, {})),
        "tns_ps": round(sum(slack for slack in setup if slack < 0), 4) + 0.0,
        "wns_ps": min([0.0] + setup),
        "setup_failures": sum(1 for slack in setup if slack < 0),
        "hold_failures": sum(1 for slack in hold if slack < 0),
        "hold_tns_ps": round(sum(slack for slack in hold if slack < 0), 4) + 0.0,
        "hold_wns_ps": min([0.0] + hold),
        "electrical": electrical,
        "pointer_buses": {bus.name: bus_spread(bus, clock_pins, name) for bus in buses},
    }, records["cells"]


# ------------------------------------------------------------------
# Liberty and cells
# ------------------------------------------------------------------

CELL_HEADER = re.compile(rb'^[ \t]*cell[ \t]*\([ \t]*"?([^"\s)]+)"?[ \t]*\)[ \t]*\{', re.M)
LEAKAGE_UNIT = re.compile(rb'leakage_power_unit\s*:\s*"?\s*(\d+(?:\.\d+)?)\s*([munpf]?W)\s*"?\s*;')
LEAKAGE_SCALE = {"mW": 1e6, "uW": 1e3, "nW": 1.0, "pW": 1e-3, "fW": 1e-6, "W": 1e9}
NUMBER = rb"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
# Some of the kit's files end a simple attribute with the line instead of a semicolon.
END = rb"[ \t]*;?[ \t]*\r?$"


def read_liberty(paths, wanted):
    """Area, leakage in nW and macro flag of each wanted cell; the first file that defines a cell wins."""
    found = {}
    for path in paths:
        try:
            with (gzip.open if path.suffix == ".gz" else open)(path, "rb") as stream:
                text = stream.read()
        except OSError as error:
            raise JudgeError(f"cannot read {path}: {error}")
        unit = LEAKAGE_UNIT.search(text)
        headers = list(CELL_HEADER.finditer(text))
        for index, header in enumerate(headers):
            name = header.group(1).decode()
            if name not in wanted or name in found:
                continue
            body = text[header.end():headers[index + 1].start() if index + 1 < len(headers) else len(text)]
            area = re.search(rb"^\s*area\s*:\s*" + NUMBER + END, body, re.M)
            if not area:
                raise JudgeError(f"{path.name}: cell {name} has no area")
            macro = bool(re.search(rb"^\s*memory\s*\(|is_macro_cell\s*:\s*true|pad_cell\s*:\s*true", body, re.M))
            total = re.search(rb"^\s*cell_leakage_power\s*:\s*" + NUMBER + END, body, re.M)
            if total:
                leakage = float(total.group(1))
            else:
                groups = [group for group in re.findall(rb"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
                          if not re.search(rb"\bwhen\s*:", group)]
                values = [re.search(rb"\bvalue\s*:\s*" + NUMBER, group) for group in groups]
                leakage = sum(float(value.group(1)) for value in values if value) if values and all(values) else None
            if leakage is not None:
                if not unit:
                    raise JudgeError(f"{path.name}: no leakage_power_unit")
                leakage *= float(unit.group(1)) * LEAKAGE_SCALE[unit.group(2).decode()]
            found[name] = {"area": float(area.group(1)), "leakage_nw": leakage, "macro": macro, "file": path.name}
    return found


def block_figures(cells, liberty, corner):
    if not cells:
        raise JudgeError(f"the netlist lists no cell at corner {corner}")
    library = read_liberty(liberty, {cell for _, cell in cells})
    figures = {"corner": corner, "cells": len(cells), "standard_cells": 0, "macros": 0, "physical_cells": 0,
               "area_um2": 0.0, "leakage_nw": 0.0,
               "vt_mix": {vt: {"count": 0, "leakage_nw": 0.0} for vt in ("RVT", "LVT", "SLVT", "other")}}
    for instance, cell in cells:
        if cell.startswith(PHYSICAL_PREFIXES):
            figures["physical_cells"] += 1
            continue
        if cell == "-" or cell not in library:
            raise JudgeError(f"{instance}: cell {cell} is in no Liberty file of corner {corner}")
        entry = library[cell]
        if entry["macro"]:
            figures["macros"] += 1
            continue
        if entry["leakage_nw"] is None:
            raise JudgeError(f"{entry['file']}: cell {cell} has neither cell_leakage_power nor "
                             "a leakage_power group without a when condition")
        suffix = re.search(r"_(R|L|SL)$", cell)
        vt = VT_SUFFIXES[suffix.group(0)] if suffix else "other"
        figures["standard_cells"] += 1
        figures["area_um2"] += entry["area"]
        figures["leakage_nw"] += entry["leakage_nw"]
        figures["vt_mix"][vt]["count"] += 1
        figures["vt_mix"][vt]["leakage_nw"] += entry["leakage_nw"]
    figures["area_um2"] = round(figures["area_um2"], 5)
    figures["leakage_nw"] = round(figures["leakage_nw"], 4)
    for share in figures["vt_mix"].values():
        share["leakage_nw"] = round(share["leakage_nw"], 4)
    return figures


# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

DEF_UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
DEF_ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\w+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+", re.M)
DEF_COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", re.M | re.S)
DEF_COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
DEF_PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_placement(path):
    """Place (um) and orientation of every placed cell of a DEF but fill and decap, and the site width."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise JudgeError(f"cannot read {path}: {error}")
    units, row, section = DEF_UNITS.search(text), DEF_ROW.search(text), DEF_COMPONENTS.search(text)
    if not units or not row or not section:
        raise JudgeError(f"{path}: no UNITS, ROW or COMPONENTS section")
    scale = int(units.group(1))
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise JudgeError(f"{path}: {len(statements)} components read of {section.group(1)}")
    cells = {}
    for statement in statements:
        component = DEF_COMPONENT.match(statement)
        if not component:
            raise JudgeError(f"{path}: unreadable component {statement[:80]!r}")
        name, master, rest = component.groups()
        if master.startswith(FILL_PREFIXES):
            continue
        place = DEF_PLACE.search(rest)
        if place:
            cells[name.replace("\\", "")] = [int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)]
    return {"def": str(path), "site_um": int(row.group(1)) / scale, "cells": cells}


def shift_figures(baseline, result):
    """Start cells that moved or went, the largest displacement and the cells beyond the bound;
    None where either result holds no placement."""
    start, end = baseline.get("placement"), result.get("placement")
    if not start or not end:
        return None
    site = float(start["site_um"])
    bound = int(result.get("shift_sites", SHIFT_SITES))
    moved, removed, beyond = {}, [], []
    for name, (x0, y0, orient0) in start["cells"].items():
        now = end["cells"].get(name)
        if now is None:
            removed.append(name)
            continue
        x, y, orient = now
        distance = abs(x - x0) + abs(y - y0)
        if distance < 1e-6 and orient == orient0:
            continue
        moved[name] = {"from": [x0, y0, orient0], "to": [x, y, orient], "um": round(distance, 4),
                       "sites": round(distance / site, 2)}
        if abs(y - y0) > 1e-6 or orient != orient0 or distance > bound * site + 1e-6:
            beyond.append(name)
    largest = max((entry["um"] for entry in moved.values()), default=0.0)
    return {"moved": len(moved), "removed": len(removed), "largest_um": largest,
            "largest_sites": round(largest / site, 2), "bound_sites": bound, "bound_um": round(bound * site, 4),
            "beyond": sorted(beyond), "cells": moved}


# ------------------------------------------------------------------
# measure
# ------------------------------------------------------------------

def measure(config, out, sta="sta", jobs=None, timeout=3600.0, work=None):
    started = time.monotonic()
    if not shutil.which(sta):
        raise JudgeError(f"cannot find {sta} on PATH")
    try:
        version = subprocess.run([sta, "-version"], capture_output=True, text=True, timeout=60).stdout.strip()
    except (OSError, subprocess.TimeoutExpired) as error:
        raise JudgeError(f"cannot run {sta}: {error}")
    scenarios = [Scenario(mode, corner) for mode in config.modes for corner in config.corners]
    fast = next(scenario for scenario in scenarios if scenario.corner.role == "fast")
    folder = Path(work).resolve() if work else Path(tempfile.mkdtemp(prefix="judge-"))
    try:
        folder.mkdir(parents=True, exist_ok=True)
        spefs = {corner.name: timer_spef(corner.spef, folder / f"{corner.name}.spef") for corner in config.corners}
        scripts = {}
        for scenario in scenarios:
            session = folder / scenario.mode.name / scenario.corner.name
            shutil.rmtree(session, ignore_errors=True)
            session.mkdir(parents=True)
            scripts[scenario] = write_session(scenario, config, spefs[scenario.corner.name], session,
                                              bool(config.pointer_buses), scenario == fast)

        pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs or min(len(scenarios), os.cpu_count() or 1))
        try:
            runs = {scenario: pool.submit(run_session, scenario, scripts[scenario], sta, timeout)
                    for scenario in scenarios}
            seconds = {scenario: run.result() for scenario, run in runs.items()}
        finally:
            pool.shutdown(cancel_futures=True)

        results, cells = {}, []
        for scenario in scenarios:
            figures, listed = scenario_figures(scenario.name, scripts[scenario].parent, config.pointer_buses)
            results[scenario.name] = {"mode": scenario.mode.name, "corner": scenario.corner.name,
                                      "role": scenario.corner.role, "run_seconds": round(seconds[scenario], 1),
                                      **figures}
            if scenario == fast:
                cells = listed
        block = block_figures(cells, fast.corner.liberty, fast.corner.name)
    finally:
        if not work:
            shutil.rmtree(folder, ignore_errors=True)

    endpoints = {pin for result in results.values() for pin in result["endpoints"]}
    for pin in config.unfixable:
        if pin not in endpoints:
            raise JudgeError(f"[unfixable] names {pin}, which is an endpoint in no scenario")
    result = {
        "format": FORMAT,
        "top": config.top,
        "config": str(config.path),
        "netlist": str(config.netlist),
        "spef": {corner.name: str(corner.spef) for corner in config.corners},
        "sta_version": version,
        "units": {"time": "ps", "capacitance": "fF", "power": "nW", "area": "um2"},
        "scenarios": results,
        "block": block,
        "pointer_buses": [dataclasses.asdict(bus) for bus in config.pointer_buses],
        "unfixable": config.unfixable,
        "placement": read_placement(config.placement) if config.placement else None,
        "shift_sites": config.shift_sites,
        "run_seconds": round(time.monotonic() - started, 1),
    }
    Path(out).write_text(json.dumps(result, indent=1) + "\n")
    return result


# ------------------------------------------------------------------
# compare
# ------------------------------------------------------------------

SCENARIO_FIGURES = ("tns_ps", "wns_ps", "setup_failures", "hold_failures", "hold_wns_ps", "unconstrained_endpoints")


def load_result(path):
    try:
        result = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise JudgeError(f"cannot read {path}: {error}")
    if not isinstance(result, dict) or result.get("format") != FORMAT:
        raise JudgeError(f"{path}: not a result of judge.py measure ({FORMAT})")
    try:
        for name, scenario in result["scenarios"].items():
            for key in SCENARIO_FIGURES:
                float(scenario[key])
            for pin, entry in scenario["endpoints"].items():
                for side, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
                    if side in entry and (entry[side]["kind"] not in kinds
                                          or not isinstance(entry[side]["slack_ps"], (int, float))):
                        raise ValueError(f"{name} {pin} {side}")
            for violation in scenario["electrical"]:
                float(violation["value"]), float(violation["limit"]), str(violation["pin"]), str(violation["check"])
            for bus in scenario["pointer_buses"].values():
                for key in ("launch_spread_ps", "capture_spread_ps", "budget_ps"):
                    float(bus[key])
                bool(bus["pass"])
        float(result["block"]["area_um2"]), float(result["block"]["leakage_nw"])
        if not isinstance(result["unfixable"], dict) or not result["scenarios"]:
            raise ValueError("unfixable or scenarios")
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        raise JudgeError(f"{path}: malformed result ({error!r})")
    return result


def worse_endpoints(before, after):
    """Violations that are new or worse in after: (pin, check, before, after)."""
    found = []
    for pin, entry in after["endpoints"].items():
        for side in ("setup", "hold"):
            if side not in entry or entry[side]["slack_ps"] >= 0:
                continue
            old = before["endpoints"].get(pin, {}).get(side)
            if old is None or old["slack_ps"] >= 0 or entry[side]["slack_ps"] < old["slack_ps"]:
                found.append((pin, entry[side]["kind"], old["slack_ps"] if old else None, entry[side]["slack_ps"]))
    old = {(item["pin"], item["check"]): item["value"] - item["limit"] for item in before["electrical"]}
    for item in after["electrical"]:
        excess = item["value"] - item["limit"]
        key = (item["pin"], item["check"])
        if key not in old or excess > old[key]:
            found.append((item["pin"], item["check"], -old[key] if key in old else None, -excess))
    return sorted(found, key=lambda item: item[3])


def _number(value, digits=2):
    return "-" if value is None else f"{value:,.{digits}f}"


def compare(baseline, result, listed=None):
    """The report lines and the failed bars; listed caps each scenario's list of worse endpoints."""
    failed, lines = [], []
    if baseline.get("top") != result.get("top"):
        raise JudgeError(f"the results are of different blocks: {baseline.get('top')} and {result.get('top')}")
    if set(baseline["scenarios"]) != set(result["scenarios"]):
        raise JudgeError("the two results cover different scenarios: "
                         + ", ".join(sorted(set(baseline["scenarios"]) ^ set(result["scenarios"]))))
    unfixable = result["unfixable"]

    for name in result["scenarios"]:
        before, after = baseline["scenarios"][name], result["scenarios"][name]
        hold_pins = sorted(pin for pin, entry in after["endpoints"].items()
                           if "hold" in entry and entry["hold"]["slack_ps"] < 0)
        excused = [pin for pin in hold_pins if pin in unfixable]
        rows = []

        def bar(label, figure, old, new, limit, passed, digits=2):
            rows.append(f"| {figure} | {_number(old, digits)} | {_number(new, digits)} | {limit} | "
                        f"{'pass' if passed else 'FAIL'} |")
            if not passed:
                failed.append(f"{label} {name}")

        old_tns, new_tns = before["tns_ps"], after["tns_ps"]
        tns_pass = new_tns == 0 if old_tns == 0 else abs(new_tns) <= TNS_SHARE * abs(old_tns) + 1e-9
        bar("wns", "WNS (ps)", before["wns_ps"], after["wns_ps"], f"at least {_number(before['wns_ps'])}",
            after["wns_ps"] >= before["wns_ps"])
        bar("tns", "TNS (ps)", old_tns, new_tns, f"at least {_number(TNS_SHARE * old_tns)} ({TNS_SHARE:.0%})", tns_pass)
        bar("hold", "Hold failures", before["hold_failures"], after["hold_failures"],
            f"0 ({len(excused)} unfixable)", len(hold_pins) == len(excused), 0)
        bar("electrical", "Electrical violations", len(before["electrical"]), len(after["electrical"]), "0",
            not after["electrical"], 0)
        rows.append(f"| Setup failures | {before['setup_failures']} | {after['setup_failures']} | | |")
        rows.append(f"| Hold WNS (ps) | {_number(before['hold_wns_ps'])} | {_number(after['hold_wns_ps'])} | | |")
        rows.append(f"| Unconstrained endpoints | {before['unconstrained_endpoints']} | "
                    f"{after['unconstrained_endpoints']} | | |")
        for bus, figures in after["pointer_buses"].items():
            old = before["pointer_buses"].get(bus)
            bar(f"pointer_bus {bus}", f"Bus {bus} spread (ps)",
                old and old["launch_spread_ps"] + old["capture_spread_ps"],
                figures["launch_spread_ps"] + figures["capture_spread_ps"], f"at most {figures['budget_ps']:g}",
                figures["pass"])

        lines += [f"## {name}", "", f"Figures of {name}, before and after.", "",
                  "| Figure | Before | After | Limit | Result |", "|---|---:|---:|---|---|", *rows, ""]
        worse = worse_endpoints(before, after)
        if worse:
            lines += [f"Endpoints and pins with new or worse violations ({len(worse)}):", "",
                      "| Pin | Check | Before | After |", "|---|---|---:|---:|"]
            lines += [f"| {pin} | {check} | {_number(old)} | {_number(new)} |"
                      for pin, check, old, new in worse[:listed]]
            lines.append("")
            if listed and len(worse) > listed:
                lines += [f"{len(worse) - listed} more, listed in full by --report.", ""]
        for pin in excused:
            lines.append(f"Hold failure at {pin} is listed as unfixable: {unfixable[pin]}")
        if excused:
            lines.append("")

    old_block, new_block = baseline["block"], result["block"]
    rows = []
    for label, figure, key, share in (("area", "Standard-cell area (um2)", "area_um2", AREA_SHARE),
                                      ("leakage", f"Leakage at {new_block.get('corner', 'FF')} (nW)", "leakage_nw",
                                       LEAKAGE_SHARE)):
        passed = new_block[key] <= share * old_block[key] + 1e-9
        rows.append(f"| {figure} | {_number(old_block[key], 3)} | {_number(new_block[key], 3)} | "
                    f"at most {_number(share * old_block[key], 3)} ({share:.0%}) | "
                    f"{'pass' if passed else 'FAIL'} |")
        if not passed:
            failed.append(label)
    for key, figure in (("standard_cells", "Standard cells"), ("cells", "Cells")):
        rows.append(f"| {figure} | {old_block.get(key, '-')} | {new_block.get(key, '-')} | | |")
    for vt in ("RVT", "LVT", "SLVT"):
        old, new = old_block.get("vt_mix", {}).get(vt, {}), new_block.get("vt_mix", {}).get(vt, {})
        rows.append(f"| {vt} cells, leakage (nW) | {old.get('count', '-')}, {_number(old.get('leakage_nw'))} | "
                    f"{new.get('count', '-')}, {_number(new.get('leakage_nw'))} | | |")
    shifts = shift_figures(baseline, result)
    if shifts is not None:
        passed = not shifts["beyond"]
        rows.append(f"| Start cells moved, removed | | {shifts['moved']}, {shifts['removed']} | | |")
        rows.append(f"| Largest displacement (um) | | {_number(shifts['largest_um'], 3)} "
                    f"({_number(shifts['largest_sites'], 2)} sites) | at most {shifts['bound_sites']} sites "
                    f"({_number(shifts['bound_um'], 3)}) in its row | {'pass' if passed else 'FAIL'} |")
        if not passed:
            failed.append("shift")
    lines += ["## Block", "", "Figures of the whole block, before and after.", "",
              "| Figure | Before | After | Limit | Result |", "|---|---:|---:|---|---|", *rows, ""]
    if shifts is None:
        missing = "the baseline" if not baseline.get("placement") else "the result"
        lines += [f"Placement was not judged: {missing} holds no DEF.", ""]
    elif shifts["moved"]:
        lines += [f"Start cells moved ({shifts['moved']}):", "", "| Cell | From | To | um | Sites |",
                  "|---|---|---|---:|---:|"]
        for name, entry in sorted(shifts["cells"].items())[:listed]:
            lines.append(f"| {name} | {entry['from'][0]:.3f} {entry['from'][1]:.3f} {entry['from'][2]} | "
                         f"{entry['to'][0]:.3f} {entry['to'][1]:.3f} {entry['to'][2]} | {entry['um']:.3f} | "
                         f"{entry['sites']:g} |")
        lines.append("")
    return lines, failed


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def arguments(argv):
    parser = argparse.ArgumentParser(prog="judge.py", formatter_class=argparse.RawDescriptionHelpFormatter,
                                     description="Times a routed block's final netlist with extracted SPEF in "
                                                 "OpenSTA, one fresh process for each mode and corner, and "
                                                 "judges the bars of an ECO run against a baseline.",
                                     epilog=USAGE)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("measure", help="time every scenario and write a result")
    timing.add_argument("config", help="judge configuration (TOML)")
    timing.add_argument("--out", required=True, help="result file to write (JSON)")
    timing.add_argument("--signoff-out", help="signoff output folder holding layout/final.v and parasitics/")
    timing.add_argument("--jobs", type=int, help="sta processes at once (default: one for each scenario)")
    timing.add_argument("--timeout", type=float, default=3600.0, help="seconds allowed to each sta process")
    timing.add_argument("--sta", default="sta", help="OpenSTA binary (default: sta)")
    timing.add_argument("--work", help="keep the sessions, logs and reports in this folder")
    judging = commands.add_parser("compare", help="judge a result against a baseline")
    judging.add_argument("baseline", help="result of the start")
    judging.add_argument("result", help="result of the run to judge")
    judging.add_argument("--report", help="also write the report to this Markdown file")
    return parser.parse_args(argv)


def main(argv=None):
    options = arguments(argv)
    try:
        if options.command == "measure":
            if options.jobs is not None and options.jobs < 1:
                raise JudgeError("--jobs must be at least 1")
            config = load_config(options.config, options.signoff_out)
            result = measure(config, options.out, options.sta, options.jobs, options.timeout, options.work)
            for name, scenario in result["scenarios"].items():
                print(f"{name:<24} WNS {scenario['wns_ps']:10.2f} ps  TNS {scenario['tns_ps']:12.2f} ps  "
                      f"hold failures {scenario['hold_failures']:5d}  electrical {len(scenario['electrical']):5d}")
            print(f"wrote {options.out} in {result['run_seconds']:.1f} s")
            return 0
        baseline, result = load_result(options.baseline), load_result(options.result)
        lines, failed = compare(baseline, result, LISTED_ENDPOINTS)
        verdict = "JUDGE PASS" if not failed else "JUDGE FAIL: " + ", ".join(failed)
        title = [f"# Judgement of {Path(options.result).name} against {Path(options.baseline).name}", ""]
        if options.report:
            Path(options.report).write_text("\n".join(title + compare(baseline, result)[0] + [verdict]) + "\n")
    except (JudgeError, OSError) as error:
        print(f"judge.py: error: {error}", file=sys.stderr)
        return 2
    print("\n".join(title + lines + [verdict]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
