# ------------------------------------------------------------------
# test_route_window.py  Windowed ECO route on the worker test block
# ------------------------------------------------------------------

import hashlib
import os
import subprocess
from pathlib import Path

import pytest

from tregaron_eco.workers.protocol import tcl_list
from conftest import start

ECO_TCL = Path(__file__).resolve().parents[2] / "tregaron_eco" / "tcl" / "eco.tcl"
SITE = (4.158, 2.16)
NETS = ["_032_", "_063_", "eco_r1_1_0_n", "net215"]
EDITS = [
    {"op": "insert", "instance": "eco_r1_1_0", "master": "BUFx2_ASAP7_75t_R", "net": "eco_r1_1_0_n",
     "from_net": "_032_", "loads": ["place259/A"], "x": SITE[0], "y": SITE[1], "orient": "R0"},
    {"op": "swap", "instance": "place216", "master": "BUFx4_ASAP7_75t_R"},
]
FILL_BOXES = [[SITE[0], SITE[1], SITE[0] + 2.0, SITE[1] + 0.27], [3.942, 10.26, 4.05, 10.53]]
FAR_BUFFER = "place187"


def openroad(script, folder, timeout=900):
    path = Path(folder) / "script.tcl"
    path.write_text(script)
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(path)], capture_output=True,
                               text=True, timeout=timeout, cwd=folder, env=dict(os.environ, TMPDIR=str(folder)))
    assert completed.returncode == 0, completed.stdout[-3000:] + completed.stderr[-3000:]
    return completed.stdout


def wiring(database, folder):
    """Wire lines of every routed net, and the shapes of each, read in a fresh session."""
    out = openroad(f"""
read_db {database}
source {ECO_TCL}
set eco::replay 0
foreach net [[ord::get_db_block] getNets] {{
    if {{![eco::routed_net $net]}} continue
    foreach line [eco::net_wire_lines $net] {{ puts "L\\t$line" }}
    foreach shape [eco::net_shapes $net] {{
        if {{[lindex $shape 0] eq "layer"}} {{
            puts "S\\t[$net getName]\\t[join [lrange $shape 2 5] {{ }}]"
        }} else {{
            puts "S\\t[$net getName]\\t[join [lrange $shape 2 3] {{ }}] [join [lrange $shape 2 3] {{ }}]"
        }}
    }}
}}
""", folder)
    lines, shapes = {}, {}
    for line in out.splitlines():
        fields = line.split("\t")
        if fields[0] == "L":
            lines.setdefault(fields[1].split(" ")[1], []).append(fields[1])
        elif fields[0] == "S":
            shapes.setdefault(fields[1], []).append([int(value) for value in fields[2].split()])
    return lines, shapes


def digests(lines):
    return {net: hashlib.sha256("\n".join(sorted(found)).encode()).hexdigest() for net, found in lines.items()}


def changed_nets(before, after, routed):
    """Nets outside routed whose wiring digest differs between the two databases."""
    return sorted(net for net in set(before) | set(after) if net not in routed and before.get(net) != after.get(net))


def outside_window(shapes, boxes):
    """Shapes of which a corner or a point along an edge lies in no window box, in DBU."""
    rects = [[round(value * 1000) for value in box] for box in boxes]

    def inside(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)

    found = []
    for net, items in shapes.items():
        for x0, y0, x1, y1 in items:
            steps = max(1, (x1 - x0 + y1 - y0) // 100)
            points = [(x0 + (x1 - x0) * k // steps, y) for k in range(steps + 1) for y in (y0, y1)]
            points += [(x, y0 + (y1 - y0) * k // steps) for k in range(steps + 1) for x in (x0, x1)]
            if not all(inside(x, y) for x, y in points):
                found.append((net, [x0, y0, x1, y1]))
    return found


@pytest.fixture(scope="module")
def routed(block, tmp_path_factory):
    """One round on the test block, routed and written."""
    folder = tmp_path_factory.mktemp("window")
    worker = start("layout", "layout", folder, memory_gb=8.0)
    try:
        worker.call("load", block.layout_load())
        worker.call("remove_fill", {"boxes": FILL_BOXES})
        worker.call("apply", {"edits": EDITS})
        worker.call("legalize", {"instances": ["eco_r1_1_0"], "max_displacement": 2.0})
        result = {"route": worker.call("route", {"attempt": 1, "nets": NETS})}
        result["checks"] = worker.call("check_routes", {"nets": NETS})["nets"]
        result["database"] = worker.call("write", {"database": str(folder / "routed.odb")})["database"]
    finally:
        worker.stop()
    result["folder"] = folder
    result["before"] = wiring(block.database, folder)
    result["after"] = wiring(result["database"], folder)
    return result


def test_changed_nets_route_clean(routed):
    route = routed["route"]
    assert (route["markers"], route["opens"]) == (0, 0), routed["checks"]
    assert not any(check["open"] or check["markers"] for check in routed["checks"].values())
    assert route["released"] == [] and route["moved"] == {"nets": [], "clock_nets": []}
    window = route["window"]
    assert 0.0 < window["share"] < 1.0 and window["held"] > 0 and window["boxes"]
    assert set(route["steps"]) == {"def", "scratch", "load", "check"}


def test_held_nets_keep_their_wiring(routed):
    before, after = digests(routed["before"][0]), digests(routed["after"][0])
    assert len(before) > 700
    assert changed_nets(before, after, set(NETS)) == []


def test_moved_held_net_is_caught(routed, tmp_path):
    # The wiring of one held net is shifted by one track in a copy, which
    # the digest comparison must report.
    held = sorted(set(routed["after"][0]) - set(NETS))[0]
    moved = tmp_path / "moved.odb"
    openroad(f"""
read_db {routed['database']}
source {ECO_TCL}
set eco::replay 0
eco::dump_wires {{{held}}} {tmp_path / 'wires.txt'}
set stream [open {tmp_path / 'wires.txt'}]
set steps [split [string trim [read $stream]] "\\n"]
close $stream
set stream [open {tmp_path / 'shifted.txt'} w]
foreach step $steps {{
    if {{[lindex $step 0] in {{point point_ext}}}} {{ lset step 2 [expr {{[lindex $step 2] + 36}}] }}
    puts $stream $step
}}
close $stream
eco::load_wires {tmp_path / 'shifted.txt'}
write_db {moved}
""", tmp_path)
    shifted = digests(wiring(moved, tmp_path)[0])
    assert changed_nets(digests(routed["after"][0]), shifted, set(NETS)) == [held]


def test_new_wiring_stays_in_the_window(routed):
    boxes = routed["route"]["window"]["boxes"]
    shapes = {net: routed["after"][1][net] for net in NETS}
    assert all(shapes.values())
    assert outside_window(shapes, boxes) == []

    # the check reports a wire outside a smaller window
    largest = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    assert outside_window(shapes, [box for box in boxes if box is not largest])


def test_too_tight_window_fails(block, tmp_path):
    # With no margin the window holds only the GCells of the net's old
    # wiring and pins. An obstruction across the middle of that wiring on
    # every routing layer, reaching two GCells past the pins, leaves the
    # router no way round, and the route must be reported as failed. With
    # a margin of four GCells the same net routes round it. The router's
    # iterations are capped, because it would otherwise spend all of them
    # on the blocked net.
    out = openroad(f"""
read_db {block.database}
source {ECO_TCL}
set eco::replay 0
dict set eco::settings lef {{{tcl_list(block.lef)}}}
dict set eco::settings threads 2
dict set eco::settings route_iterations 4
set block [ord::get_db_block]
set best ""
set length 0
foreach net [$block getNets] {{
    if {{![eco::routed_net $net] || [llength [$net getITerms]] != 2 || [$net getSigType] ne "SIGNAL"}} continue
    set box [$net getTermBBox]
    if {{[$box dx] > $length}} {{ set length [$box dx]; set best $net }}
}}
set box [$best getTermBBox]
set middle [expr {{([$box xMin] + [$box xMax]) / 2}}]
foreach layer [eco::routing_layers] {{
    odb::dbObstruction_create $block $layer [expr {{$middle - 300}}] [expr {{[$box yMin] - 1140}}] \
        [expr {{$middle + 300}}] [expr {{[$box yMax] + 1140}}]
}}
set name [$best getName]
foreach margin {{0 4}} {{
    dict set eco::settings route_margin $margin
    eco::route_nets [list $name]
    puts "RESULT $margin $name [eco::route_counts [list $name]]"
}}
""", tmp_path)
    results = {}
    for line in out.splitlines():
        if line.startswith("RESULT"):
            fields = line.split()
            results[int(fields[1])] = dict(zip(fields[3::2], (int(value) for value in fields[4::2])))
    assert results[0]["markers"] + results[0]["opens"] > 0, results
    assert results[4] == {"markers": 0, "opens": 0}, results


def test_live_check_sees_a_net_absent_from_the_scratch_session(block, tmp_path):
    # A net created after the route, on top of the routed net's wiring,
    # was never in the scratch session; the check of the live database
    # must still report the conflict.
    out = openroad(f"""
read_db {block.database}
source {ECO_TCL}
set eco::replay 0
dict set eco::settings lef {{{tcl_list(block.lef)}}}
dict set eco::settings threads 2
set result [eco::route_nets {{_032_}}]
puts "CLEAN [eco::route_counts {{_032_}}]"
set segment ""
foreach line [eco::net_wire_lines [eco::find_net _032_]] {{
    if {{[lindex $line 0] eq "W" && [lindex $line 2] eq "M2"}} {{ set segment $line; break }}
}}
lassign [lrange $segment 3 6] x0 y0 x1 y1
set intruder [odb::dbNet_create [ord::get_db_block] intruder]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $intruder]
$encoder newPath [[[ord::get_db] getTech] findLayer M2] ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint [expr {{$x1 + 200}}] $y0
$encoder end
set eco::last_markers [eco::check_window [eco::scratch_folder] {{_032_}}]
puts "CAUGHT [eco::route_counts {{_032_}}] [lsort -unique [concat {{*}}[lmap line [eco::check_route_lines {{_032_}}] {{lmap m [lindex $line 2] {{lindex $m 3}}}}]]]]"
""", tmp_path)
    clean = next(line for line in out.splitlines() if line.startswith("CLEAN"))
    caught = next(line for line in out.splitlines() if line.startswith("CAUGHT"))
    assert clean.split()[1:] == ["markers", "0", "opens", "0"], clean
    assert int(caught.split()[2]) > 0 and "intruder" in caught, caught


def test_missing_access_point_releases_the_net_once(block, tmp_path):
    # The first scratch session is made to stop as the router does on a
    # pin without an access point; the route must run again with that
    # pin's net released and report it.
    out = openroad(f"""
read_db {block.database}
source {ECO_TCL}
set eco::replay 0
dict set eco::settings lef {{{tcl_list(block.lef)}}}
dict set eco::settings threads 2
rename eco::run_script eco::run_script_real
set failed 0
proc eco::run_script {{folder name lines}} {{
    global failed
    if {{$name eq "route" && !$failed}} {{
        set failed 1
        return [list 1 "\\[ERROR DRT-1231\\] Pin place216/A does not have access point"]
    }}
    eco::run_script_real $folder $name $lines
}}
set result [eco::route_nets {{_032_}}]
set net [[[eco::find_inst place216] findITerm A] getNet]
puts "RELEASED [dict get $result released] [$net getName] [eco::route_counts [list _032_ [$net getName]]]"
rename eco::run_script {{}}
proc eco::run_script {{folder name lines}} {{
    if {{$name eq "route"}} {{ return [list 1 "\\[ERROR DRT-1231\\] Pin place216/A does not have access point"] }}
    eco::run_script_real $folder $name $lines
}}
puts "AGAIN [catch {{eco::route_nets {{_032_}}}} message] $message"
""", tmp_path)
    released = next(line for line in out.splitlines() if line.startswith("RELEASED")).split()
    assert released[1] == released[2] and released[3:] == ["markers", "0", "opens", "0"], released
    again = next(line for line in out.splitlines() if line.startswith("AGAIN"))
    assert again.startswith("AGAIN 1 eco: tool: route: scratch session failed"), again


def test_dont_touch_cell_outside_the_window(block, tmp_path):
    # A flow marks cells such as RTL clock buffers dont-touch, and odb
    # refuses to destroy the nets of such a cell. The check of the routed
    # nets cuts its copy of the database down, so it must clear the marks
    # there, while the live database keeps them. The buffer here sits in
    # the corner of the block opposite the edits.
    marked = tmp_path / "marked.odb"
    openroad(f"""
read_db {block.database}
set inst [[ord::get_db_block] findInst {FAR_BUFFER}]
$inst setDoNotTouch 1
[[$inst findITerm Y] getNet] setDoNotTouch 1
write_db {marked}
""", tmp_path)

    worker = start("layout", "layout", tmp_path, memory_gb=8.0)
    try:
        worker.call("load", dict(block.layout_load(), database=str(marked)))
        worker.call("remove_fill", {"boxes": FILL_BOXES})
        worker.call("apply", {"edits": EDITS})
        worker.call("legalize", {"instances": ["eco_r1_1_0"], "max_displacement": 2.0})
        route = worker.call("route", {"attempt": 1, "nets": NETS})
        checks = worker.call("check_routes", {"nets": NETS})["nets"]
        routed = worker.call("write", {"database": str(tmp_path / "routed.odb")})["database"]
    finally:
        worker.stop()
    assert (route["markers"], route["opens"]) == (0, 0), checks
    assert not any(check["open"] or check["markers"] for check in checks.values())
    assert set(route["steps"]) == {"def", "scratch", "load", "check"}

    # marks kept in the live database
    out = openroad(f"""
read_db {routed}
set inst [[ord::get_db_block] findInst {FAR_BUFFER}]
puts "MARKS [$inst isDoNotTouch] [[[$inst findITerm Y] getNet] isDoNotTouch]"
""", tmp_path)
    marks = next(line for line in out.splitlines() if line.startswith("MARKS"))
    assert marks == "MARKS 1 1", marks
