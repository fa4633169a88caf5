# ------------------------------------------------------------------
# test_layout.py  Layout worker and change-list replay on the test block
# ------------------------------------------------------------------

import os
import re
import subprocess
from pathlib import Path

import pytest

from tregaron_eco.workers import client
from tregaron_eco.workers.protocol import tcl_list
from conftest import start

ECO_TCL = Path(__file__).resolve().parents[2] / "tregaron_eco" / "tcl" / "eco.tcl"
FILL = ["FILLER_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R"]
SITE = (4.158, 2.16)
NETS = ["_032_", "eco_r1_1_0_n"]


@pytest.fixture(scope="module")
def layout(block, tmp_path_factory):
    folder = tmp_path_factory.mktemp("layout")
    worker = start("layout", "layout", folder, memory_gb=8.0)
    worker.loaded = worker.call("load", block.layout_load())
    worker.folder = folder
    worker.lef = block.lef
    yield worker
    worker.stop()


@pytest.fixture(scope="module")
def round_result(layout):
    """One wiring round: a buffer on a load of _032_ and a Vt swap, with its change list."""
    x, y = SITE
    result = {"start": layout.call("digest")}
    insert = {"op": "insert", "instance": "eco_r1_1_0", "master": "BUFx2_ASAP7_75t_R", "net": "eco_r1_1_0_n",
              "from_net": "_032_", "loads": ["place259/A"], "x": x, "y": y, "orient": "R0"}
    swap = {"op": "swap", "instance": "_663_", "master": "OR4x1_ASAP7_75t_L"}
    box = [x, y, x + 2.0, y + 0.27]
    result["removed"] = layout.call("remove_fill", {"boxes": [box]})["removed"]
    result["applied"] = layout.call("apply", {"edits": [insert, swap]})
    result["legalized"] = layout.call("legalize", {"instances": ["eco_r1_1_0"], "max_displacement": 2.0})
    result["route"] = layout.call("route", {"attempt": 1, "nets": NETS})
    result["checks"] = layout.call("check_routes", {"nets": NETS})["nets"]
    result["fill"] = layout.call("fill", {"masters": FILL})
    result["end"] = layout.call("digest")
    output = layout.folder / "round1"
    result["spef"] = layout.call("extract", {"corners": [{"name": "SS", "index": 0, "spef": str(output / "SS.spef")},
                                                         {"name": "FF", "index": 0, "spef": str(output / "FF.spef")}]})
    result["written"] = layout.call("write", {"database": str(output / "final.odb"),
                                              "verilog": str(output / "final.v")})

    markers = sum(len(check["markers"]) for check in result["checks"].values())
    opens = sum(check["open"] for check in result["checks"].values())
    result["changes"] = [
        f"eco::begin 2 -netlist {result['start']['netlist']} -wiring {result['start']['wiring']} "
        f"-lef {{{tcl_list(layout.lef)}}} -route_layers {{M2 M7}} -threads 3",
        "eco::round 1 wiring",
        f"eco::remove_fill {{{' '.join(str(value) for value in box)}}}",
        f"eco::insert 14 buffer BUFx2_ASAP7_75t_R eco_r1_1_0 eco_r1_1_0_n _032_ {{place259/A}} {x} {y} R0",
        "eco::vt_swap 15 _663_ OR4x1_ASAP7_75t_L",
        "eco::legalize {eco_r1_1_0} 2.0",
        f"eco::route 1 {{{tcl_list(NETS)}}}",
        f"eco::check_routes 1 {{{tcl_list(NETS)}}} {{markers {markers} opens {opens}}}",
        f"eco::fill {{{tcl_list(FILL)}}}",
        f"eco::end_round 1 -netlist {result['end']['netlist']} -wiring {result['end']['wiring']}",
        f"eco::finish -netlist {result['end']['netlist']} -wiring {result['end']['wiring']}",
    ]
    return result


def replay(block, folder, changes):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "changes.tcl").write_text("\n".join(changes) + "\n")
    (folder / "replay.tcl").write_text(
        f"read_db {block.database}\n"
        f"source {ECO_TCL}\n"
        f"if {{[catch {{source {folder / 'changes.tcl'}}} message]}} {{ puts \"REPLAY FAILED: $message\"; exit 1 }}\n"
        f"write_db {folder / 'replayed.odb'}\n"
        "puts \"REPLAY OK\"\n")
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(folder / "replay.tcl")],
                           capture_output=True, text=True, timeout=300, env=dict(os.environ, TMPDIR=str(folder)))


def test_load_and_queries(layout):
    assert layout.loaded["instances"] > 1000 and layout.loaded["unrouted"] == []
    assert layout.loaded["dbu_per_um"] == 1000
    netlist = layout.call("netlist")
    nets = {net["name"]: net for net in netlist["nets"]}
    assert nets["_032_"]["driver"] == "a_q\\[0\\]$_DFF_PN0_/QN" and "place259/A" in nets["_032_"]["loads"]
    masters = layout.call("masters")["masters"]
    assert masters["NAND2x1_ASAP7_75t_R"]["shapes"] == masters["NAND2x1_ASAP7_75t_L"]["shapes"]
    assert masters["NAND2x1_ASAP7_75t_R"]["shapes"] != masters["NOR2x1_ASAP7_75t_R"]["shapes"]
    pins = masters["NAND2x1_ASAP7_75t_R"]["pins"]
    assert {pin: (item["direction"], item["use"]) for pin, item in pins.items()} == {
        "A": ("INPUT", "SIGNAL"), "B": ("INPUT", "SIGNAL"), "Y": ("OUTPUT", "SIGNAL"), "VDD": ("INOUT", "POWER"),
        "VSS": ("INOUT", "GROUND")}
    flop = masters["DFFHQNx1_ASAP7_75t_R"]["pins"]
    assert (flop["CLK"]["direction"], flop["CLK"]["use"]) == ("INPUT", "CLOCK")

    # Each pin's own shapes: equal across flavours, and across the flop's drive
    # strengths for the clock and data pins but not for the output
    assert pins["A"]["shapes"] == masters["NAND2x1_ASAP7_75t_L"]["pins"]["A"]["shapes"] != pins["B"]["shapes"]
    stronger = masters["DFFHQNx2_ASAP7_75t_R"]["pins"]
    assert flop["CLK"]["shapes"] == stronger["CLK"]["shapes"] and flop["D"]["shapes"] == stronger["D"]["shapes"]
    assert flop["QN"]["shapes"] != stronger["QN"]["shapes"]
    assert masters["FILLER_ASAP7_75t_R"]["class"] == "CORE_SPACER"
    sites = layout.call("sites")
    assert sites["site"]["width"] == pytest.approx(0.054) and len(sites["rows"]) == 39
    assert any(cell["class"] == "CORE_WELLTAP" for cell in sites["cells"])


def def_pin_centres(path):
    """Centre (um) of every signal pin in a DEF's PINS section, placed without rotation."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    centres = {}
    for entry in section.split("\n    - ")[1:]:
        if "USE SIGNAL" not in entry and "USE CLOCK" not in entry:
            continue
        name = entry.split()[0]
        box = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        assert box and place and place.group(3) == "N", entry
        x0, y0, x1, y1 = (int(value) for value in box.groups())
        x, y = int(place.group(1)), int(place.group(2))
        centres[name] = ((x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
    return centres


def test_netlist_gives_each_ports_pin_centre(layout, block):
    expected = def_pin_centres(block.database.with_name("6_final.def"))
    ports = {port["name"]: port for port in layout.call("netlist")["ports"]}
    assert len(expected) == 49 and set(expected) < set(ports)
    for name, (x, y) in expected.items():
        assert (ports[name]["x"], ports[name]["y"]) == (pytest.approx(x), pytest.approx(y)), name

    # The clock input sits on the left edge and an output on the top edge
    assert (ports["clk"]["x"], ports["clk"]["y"]) == (pytest.approx(0.042), pytest.approx(12.012))
    assert (ports["acc_out[12]"]["x"], ports["acc_out[12]"]["y"]) == (pytest.approx(9.132), pytest.approx(14.682))


def test_congestion(layout):
    congestion = layout.call("congestion")
    assert set(congestion["layers"]) == {"M2", "M3", "M4", "M5", "M6", "M7"}
    used = [gcell for gcell in congestion["gcells"] if gcell[3] > 0]
    assert used and all(gcell[4] > 0 for gcell in congestion["gcells"] if gcell[2] == "M2")
    # _032_ has an M2 wire at (4.185, 3.159).
    column = max(index for index, x in enumerate(congestion["grid"]["x"][:-1]) if x <= 4.185)
    row = max(index for index, y in enumerate(congestion["grid"]["y"][:-1]) if y <= 3.159)
    nets = layout.call("gcell_nets", {"gcells": [[column, row, "M2"]]})["nets"]
    assert "_032_" in nets


def test_steiner(layout):
    loads = {"a/A": [10.0, 0.0], "b/A": [10.0, 10.0], "c/A": [0.0, 15.0]}
    tree = layout.call("steiner", {"nets": [{"name": "n", "driver": [0.0, 0.0], "loads": loads}]})["nets"]["n"]
    assert 25.0 <= tree["length"] <= 35.0
    assert sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in tree["edges"]) == pytest.approx(tree["length"])
    for pin, (x, y) in loads.items():
        assert tree["paths"][pin] >= x + y - 1e-9
    assert tree["paths"]["a/A"] == pytest.approx(10.0)


def test_round(round_result):
    assert round_result["removed"]
    assert round_result["applied"]["netlist"] != round_result["start"]["netlist"]
    legalized = round_result["legalized"]
    assert legalized["failed"] == [] and "eco_r1_1_0" in legalized["placed"]
    route = round_result["route"]
    assert route["markers"] == 0 and route["opens"] == 0
    assert route["moved"] == {"nets": [], "clock_nets": []}
    assert all(not check["open"] and not check["markers"] for check in round_result["checks"].values())
    assert round_result["fill"]["placed"] > 0
    written = round_result["written"]
    assert written["netlist"] == round_result["end"]["netlist"]
    assert written["wiring"] == round_result["end"]["wiring"]
    spef = Path(round_result["spef"]["spef"]["SS"]).read_text()
    assert "eco_r1_1_0_n" in spef and Path(round_result["spef"]["spef"]["FF"]).read_text() == spef
    verilog = Path(written["verilog"]).read_text()
    assert "eco_r1_1_0" in verilog and "FILLER" not in verilog


def test_extraction_reads_in_scenario_worker(block, round_result, tmp_path):
    folder = Path(round_result["written"]["database"]).parent
    worker = start("func/SS", "scenario", tmp_path)
    try:
        load = block.scenario_load("SS", spef=folder / "SS.spef")
        load["database"] = str(folder / "final.odb")
        loaded = worker.call("load", load)
        assert loaded["annotated"] > 700
        assert worker.call("digest")["netlist"] == round_result["end"]["netlist"]
    finally:
        worker.stop()


def test_scenario_digest_follows_the_layout(block, round_result, tmp_path):
    # The scenario worker reads again only the digest lines that an edit
    # touched, and must still agree with the layout worker's full digest.
    insert = {"op": "insert", "instance": "eco_r1_1_0", "master": "BUFx2_ASAP7_75t_R", "net": "eco_r1_1_0_n",
              "from_net": "_032_", "loads": ["place259/A"], "x": SITE[0], "y": SITE[1], "orient": "R0"}
    swap = {"op": "swap", "instance": "_663_", "master": "OR4x1_ASAP7_75t_L"}
    worker = start("func/SS", "scenario", tmp_path)
    try:
        worker.call("load", block.scenario_load("SS"))
        start_digest = round_result["start"]["netlist"]
        assert worker.call("digest")["netlist"] == start_digest
        worker.call("trial", {"edits": [insert, swap]})
        assert worker.call("undo")["digest"] == start_digest
        assert worker.call("apply", {"edits": [swap]})["digest"] != start_digest
        worker.call("trial", {"edits": [insert]})
        assert worker.call("commit")["digest"] == round_result["applied"]["netlist"]
        back = [{"op": "remove", "instance": "eco_r1_1_0"},
                {"op": "swap", "instance": "_663_", "master": "OR4x1_ASAP7_75t_R"}]
        worker.call("trial", {"edits": back})
        assert worker.call("undo")["digest"] == round_result["end"]["netlist"]
        assert worker.call("apply", {"edits": back})["digest"] == start_digest
    finally:
        worker.stop()


def test_replay_reaches_the_same_digests(block, round_result, tmp_path):
    completed = replay(block, tmp_path / "replay", round_result["changes"])
    assert completed.returncode == 0 and "REPLAY OK" in completed.stdout, completed.stdout[-2000:]


def test_replay_stops_on_a_wrong_digest(block, round_result, tmp_path):
    changes = list(round_result["changes"])
    changes[-2] = changes[-2].replace(round_result["end"]["wiring"], "0" * 64)
    completed = replay(block, tmp_path / "bad", changes)
    assert completed.returncode != 0
    assert "REPLAY FAILED: eco: round 1: wiring digest" in completed.stdout


def test_resize_and_its_revert_route_without_opens(block, tmp_path):
    # The reverted buffer's output is routed with a patch that touches only
    # the enclosure of a via, which the open check must count as joined.
    worker = start("layout", "layout", tmp_path, memory_gb=8.0)
    try:
        worker.call("load", block.layout_load())
        nets = ["_063_", "net215"]
        worker.call("apply", {"edits": [{"op": "swap", "instance": "place216", "master": "BUFx4_ASAP7_75t_R"}]})
        assert worker.call("remove_fill", {"boxes": [[3.942, 10.26, 4.05, 10.53]]})["removed"]
        for attempt, master in ((1, "BUFx4_ASAP7_75t_R"), (2, "BUFx2_ASAP7_75t_R")):
            worker.call("apply", {"edits": [{"op": "swap", "instance": "place216", "master": master}]})
            route = worker.call("route", {"attempt": attempt, "nets": nets})
            assert (route["markers"], route["opens"]) == (0, 0), master
            checks = worker.call("check_routes", {"nets": nets})["nets"]
            assert not any(check["open"] or check["markers"] for check in checks.values()), checks
    finally:
        worker.stop()


def test_open_check_follows_the_metal(block, tmp_path):
    # Every routed net of the start is closed. A patch beside a via joins
    # the net when it abuts the via's enclosure and leaves it open when it
    # stands one database unit away.
    script = tmp_path / "open.tcl"
    script.write_text(f"""
read_db {block.database}
source {ECO_TCL}
set eco::replay 0
set opens 0
foreach net [[ord::get_db_block] getNets] {{
    if {{[eco::routed_net $net] && [eco::net_open [$net getName]]}} {{ incr opens }}
}}
puts "START $opens"
foreach line [eco::net_wire_lines [eco::find_net net215]] {{
    if {{[lindex $line 0] eq "V" && [lindex $line 2] eq "VIA23"}} {{ lassign [lrange $line 3 4] x y; break }}
}}
foreach box [[[[ord::get_db] getTech] findVia VIA23] getBoxes] {{
    if {{[[$box getTechLayer] getName] eq "M3"}} {{ set top [$box xMax] }}
}}
eco::dump_wires net215 {tmp_path / "wires.txt"}
set stream [open {tmp_path / "wires.txt"}]
set wires [read $stream]
close $stream
proc patched {{gap}} {{
    global wires x y top
    set stream [open {tmp_path / "patched.txt"} w]
    puts -nonewline $stream "$wires[list path M3 ROUTED]\n[list point 9001 $x $y]\n"
    puts $stream [list rect [expr {{$top + $gap}}] -5 [expr {{$top + $gap + 3}}] 5]
    close $stream
    eco::load_wires {tmp_path / "patched.txt"}
    eco::net_open net215
}}
puts "OPEN [eco::net_open net215] [patched 0] [patched 1]"
""")
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                               text=True, timeout=300)
    assert "START 0\n" in completed.stdout and "OPEN 0 0 1" in completed.stdout, \
        completed.stdout[-2000:] + completed.stderr[-2000:]


def test_released_net_is_open(layout, round_result):
    layout.call("release", {"nets": ["eco_r1_1_0_n"]})
    checks = layout.call("check_routes", {"nets": ["eco_r1_1_0_n", "_032_"]})["nets"]
    assert checks["eco_r1_1_0_n"]["open"] and not checks["_032_"]["open"]
    with pytest.raises(client.WorkerError) as caught:
        layout.call("release", {"nets": ["no_such_net"]})
    assert caught.value.code == "not_found"


# ------------------------------------------------------------------
# Kept wiring
# ------------------------------------------------------------------

def test_released_net_gets_its_first_kept_wiring_back(block, tmp_path):
    # _032_ is released twice, with a keep between the two, and must get back the wiring of the
    # start, net by net and for the whole block. net215 was never kept and stays as it is.
    script = tmp_path / "kept.tcl"
    script.write_text(f"""
read_db {block.database}
source {ECO_TCL}
set eco::replay 0
set start [eco::net_digest _032_]
set other [eco::net_digest net215]
set whole [eco::wiring_digest]
eco::release_nets {{_032_}}
puts "RELEASED [expr {{[eco::net_digest _032_] ne $start}}] [eco::net_open _032_]"
eco::keep_wires {{_032_}}
eco::release_nets {{_032_}}
puts "RESTORED [eco::restore_wires {{_032_ net215}}]"
puts "SAME [expr {{[eco::net_digest _032_] eq $start}}] [expr {{[eco::net_digest net215] eq $other}}]\
 [expr {{[eco::wiring_digest] eq $whole}}] [eco::net_open _032_]"
""")
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                               text=True, timeout=300, env=dict(os.environ, TMPDIR=str(tmp_path)))
    output = completed.stdout[-2000:] + completed.stderr[-2000:]
    assert "RELEASED 1 1\n" in completed.stdout, output
    assert "RESTORED _032_\n" in completed.stdout, output
    assert "SAME 1 1 1 0\n" in completed.stdout, output


def test_routed_net_gets_its_start_wiring_back(block, tmp_path):
    # The first route keeps the wiring that the net had before it, and the release and route after
    # it keep nothing new, so restore gives the start's wiring back after two routes.
    worker = start("layout", "layout", tmp_path, memory_gb=8.0)
    try:
        worker.call("load", block.layout_load(threads=2))
        before = worker.call("digest")
        assert worker.call("restore", {"nets": ["_032_"]})["restored"] == []
        worker.call("route", {"attempt": 1, "nets": ["_032_"]})
        # The window route lays the net out afresh, so its wiring differs from the start's
        assert worker.call("digest")["wiring"] != before["wiring"]
        worker.call("release", {"nets": ["_032_"]})
        worker.call("route", {"attempt": 2, "nets": ["_032_"]})
        assert worker.call("restore", {"nets": ["_032_", "net215"]})["restored"] == ["_032_"]
        assert worker.call("digest") == before
        check = worker.call("check_routes", {"nets": ["_032_"]})["nets"]["_032_"]
        assert not check["open"] and not check["markers"], check
    finally:
        worker.stop()


def test_replayed_restore_stops_without_kept_wiring(block, tmp_path):
    # eco::restore in a change list gives back the wiring that the net had when the round
    # opened. Replay keeps it where the run did, at a release, and at the restore itself for a
    # net whose wiring nothing took since, and stops for a net that it cannot give wiring back.
    script = tmp_path / "restore.tcl"
    script.write_text(f"""
read_db {block.database}
source {ECO_TCL}
set start [eco::net_digest _032_]
eco::release 2 {{_032_}}
eco::restore 3 {{_032_}}
puts "SAME [expr {{[eco::net_digest _032_] eq $start}}]"
set other [eco::net_digest net215]
eco::restore 3 {{net215}}
puts "OTHER [expr {{[eco::net_digest net215] eq $other}}]"
puts "STOPPED [catch {{eco::restore 3 {{no_such_net}}}} message] $message"
""")
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                               text=True, timeout=300, env=dict(os.environ, TMPDIR=str(tmp_path)))
    output = completed.stdout[-2000:] + completed.stderr[-2000:]
    assert "SAME 1\n" in completed.stdout, output
    assert "OTHER 1\n" in completed.stdout, output
    assert "STOPPED 1 eco: restore before attempt 3: no kept wiring" in completed.stdout, output


def test_restore_leaves_a_net_whose_pins_were_swapped(block, tmp_path):
    # The first two-input cell with its inputs on two routed signal nets has them swapped, and the
    # net of its first input is released. Its kept wiring ends at the pin that the other net now
    # has, so restore must leave it alone; once the swap is undone, restore gives the start's
    # wiring back without an open.
    script = tmp_path / "swapped.tcl"
    script.write_text(f"""
read_db {block.database}
source {ECO_TCL}
set eco::replay 0
set found {{}}
foreach inst [[eco::block] getInsts] {{
    set a [$inst findITerm A]
    set b [$inst findITerm B]
    if {{$a eq "NULL" || $b eq "NULL" || [$inst findITerm C] ne "NULL"}} continue
    set first [$a getNet]
    set second [$b getNet]
    if {{$first eq "NULL" || $second eq "NULL" || $first eq $second}} continue
    if {{[$first getSigType] ne "SIGNAL" || [$second getSigType] ne "SIGNAL"}} continue
    if {{![eco::routed_net $first] || ![eco::routed_net $second]}} continue
    set found [list [$inst getName] [$first getName]]
    break
}}
lassign $found instance name
set start [eco::net_digest $name]
eco::edit_swap_pins $instance A B
eco::release_nets [list $name]
puts "SWAPPED {{[eco::restore_wires [list $name]]}} [expr {{[eco::net_digest $name] ne $start}}]"
eco::edit_swap_pins $instance A B
puts "UNDONE {{[eco::restore_wires [list $name]]}} [expr {{[eco::net_digest $name] eq $start}}] [eco::net_open $name]"
puts "NAME $name"
""")
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                               text=True, timeout=300, env=dict(os.environ, TMPDIR=str(tmp_path)))
    output = completed.stdout[-2000:] + completed.stderr[-2000:]
    name = re.search(r"^NAME (\S+)$", completed.stdout, re.M)
    assert name, output
    assert "SWAPPED {} 1\n" in completed.stdout, output
    assert f"UNDONE {{{name.group(1)}}} 1 0\n" in completed.stdout, output
