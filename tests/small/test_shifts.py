# ------------------------------------------------------------------
# test_shifts.py  Resizing with shifts on the case resize_shift
# ------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

from test_cases import BUILD, CASE_OBJECTS, ROOT, database_records, matches, netlist_instances, plain
from test_levers import Variant, case_named, change_list, is_register, kept, logic_instances, tcl_list

sys.path.insert(0, str(ROOT / "tests" / "eco"))

import run_block  # noqa: E402
from run_block import judge_script  # noqa: E402

CASE = "resize_shift"
SHIFT_SITES = 4
REPLAY_TIMEOUT_S = 1800
SIGNOFF_TIMEOUT_S = 900
FIXED = ("FIRM", "LOCKED", "COVER")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP", "fakeram")
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lef"


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def shift_case():
    return case_named(CASE)


def settings():
    return shift_case().expected["shift"]


def run_settings(case):
    return tomllib.loads(case.config.read_text())


def bound_sites(case):
    return run_settings(case).get("layout", {}).get("shift_sites", SHIFT_SITES)


def moves(change):
    return [edit for edit in change["edits"] if edit["op"] == "move"]


def shift_changes(report):
    changes = [change for change in kept(report) if moves(change)]
    assert changes, f"no kept change holds a move edit: {[(c['id'], c['kind'], c['status']) for c in report['changes']]}"
    return changes


def placements(case):
    """Place and orientation of every cell in the start's DEF and in the result's, from the judge."""
    start = case.start().get("placement")
    result = case.result().get("placement")
    assert start and result, "the judge gives no placement of start or result"
    cells = [{plain(name): value for name, value in side["cells"].items()} for side in (start, result)]
    return cells[0], cells[1], float(start["site_um"])


def moved_in_layout(start, result):
    return {name: (place, result.get(name)) for name, place in start.items()
            if result.get(name) is not None and (abs(result[name][0] - place[0]) > 1e-6
                                                 or abs(result[name][1] - place[1]) > 1e-6
                                                 or result[name][2] != place[2])}


def round_commands(commands, number):
    """The eco:: commands of one round, from its eco::round line to its eco::end_round line."""
    start = next(index for index, words in enumerate(commands) if words[:2] == ["eco::round", str(number)])
    end = next(index for index, words in enumerate(commands) if words[:2] == ["eco::end_round", str(number)])
    return commands[start:end + 1]


def master_widths():
    """Width in um of every master in the kit's cell LEF."""
    widths = {}
    for path in sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef")):
        for name, width in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY", path.read_text(), re.M | re.S):
            widths[name] = float(width)
    assert widths, f"no cell LEF read from {KIT_LEF}"
    return widths


def cell_nets(instances, name):
    return {net for net in instances[name][1].values() if net}


def port_nets(path):
    text = Path(path).read_text()
    header = text[:text.index(";")]
    return {plain(word) for word in re.findall(r"[\w\\\[\]]+", header.split("(", 1)[1])}


def signoff(config, label, groups):
    out = BUILD / CASE / "signoff" / label
    finished = subprocess.run(["signoff", "run", str(config), "--only", groups, "--out", str(out)], cwd=ROOT,
                              capture_output=True, text=True, timeout=SIGNOFF_TIMEOUT_S)
    report = out / "report.json"
    assert report.is_file(), f"signoff wrote no report ({finished.returncode}):\n{finished.stdout[-3000:]}"
    return finished, json.loads(report.read_text()), report


@pytest.fixture(scope="module")
def signed_off():
    """Sign-off of the result with the configuration that run_block writes from the tool's report."""
    if shutil.which("signoff") is None:
        pytest.fail("signoff is not on PATH, so the result cannot be signed off")
    case = shift_case()
    case.run()
    report = case.output / "report.json"
    folder = BUILD / CASE / "eco-check"
    folder.mkdir(parents=True, exist_ok=True)
    config = run_block.result_config(settings()["signoff"], run_block.removed_start_cells(report), folder,
                                     run_block.shifted_cells(report))
    finished, data, path = signoff(config, "result", "placement,routing,frozen")
    return config, finished, data, path


@pytest.fixture(scope="module")
def key_off():
    key = (CASE, settings()["key_off"])
    if key not in CASE_OBJECTS:
        CASE_OBJECTS[key] = Variant(CASE, settings()["key_off"], "noshift")
    return CASE_OBJECTS[key]


# ------------------------------------------------------------------
# Change list and replay
# ------------------------------------------------------------------

def test_change_list_holds_the_resize_and_its_moves():
    case = shift_case()
    start = netlist_instances(case.build() / "6_final.v")
    report = case.report()
    commands = change_list(case)
    widths = master_widths()
    final = netlist_instances(case.output / "final.v")

    for change in shift_changes(report):
        swap = change["edits"][0]
        assert swap["op"] == "swap" and plain(swap["instance"]) == settings()["resized"], change["edits"]
        assert start[settings()["resized"]][0] != swap["master"], f"change {change['id']} keeps the master"
        assert widths[swap["master"]] > widths[start[settings()["resized"]][0]], f"{swap['master']} is no wider"

        # eco::resize, then one eco::move for each move edit, in order
        lines = round_commands(commands, change["round"])
        mine = [words for words in lines if len(words) > 1 and words[1] == str(change["id"])]
        assert mine[0] == ["eco::resize", str(change["id"]), swap["instance"], swap["master"]], mine
        assert len(mine) == 1 + len(moves(change)), mine
        for words, edit in zip(mine[1:], moves(change)):
            assert words[0] == "eco::move" and plain(words[2]) == plain(edit["instance"]), words
            assert float(words[3]) == pytest.approx(edit["x"]) and float(words[4]) == pytest.approx(edit["y"])
            assert words[5] == edit["orient"]

        # The fill on every landing span goes before the round's first route
        first_route = next(index for index, words in enumerate(lines) if words[0] == "eco::route")
        boxes = [[float(value) for value in words[1].split()] for words in lines[:first_route]
                 if words[0] == "eco::remove_fill"]
        for edit in moves(change):
            name = plain(edit["instance"])
            low, high = edit["x"], edit["x"] + widths[final[name][0]]
            assert any(box[0] <= low + 1e-6 and box[2] >= high - 1e-6
                       and box[1] <= edit["y"] + 1e-6 < box[3] for box in boxes), (
                f"no eco::remove_fill ahead of the route covers {name} from {low} to {high}: {boxes}")


def test_replay_gives_equal_digests():
    case = shift_case()
    report = case.report()
    changes = case.output / "changes.tcl"
    out = BUILD / CASE / "replay" / "replay.odb"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    finished = subprocess.run([sys.executable, "-m", "tregaron_eco.cli", "replay", str(changes),
                               str(case.build() / "6_final.odb"), str(out)],
                              cwd=ROOT, capture_output=True, text=True, timeout=REPLAY_TIMEOUT_S)
    assert finished.returncode == 0, f"replay ended with {finished.returncode}:\n{finished.stderr[-3000:]}"

    # eco::finish holds the digests of final.odb, which replay has just matched
    finish = [words for words in change_list(case) if words[0] == "eco::finish"]
    assert len(finish) == 1
    recorded = dict(zip(finish[0][1::2], finish[0][2::2]))
    assert recorded == {"-netlist": report["output"]["digests"]["netlist"],
                        "-wiring": report["output"]["digests"]["wiring"]}

    names = sorted({plain(edit["instance"]) for change in shift_changes(report) for edit in moves(change)})
    folder = BUILD / CASE / "replay"
    replayed = database_records(out, names, [], folder)
    final = database_records(case.output / "final.odb", names, [], folder)
    assert replayed == final


def test_replay_of_a_move_off_by_one_site_fails():
    # The wiring digest covers every cell's place, so a move edit one site off cannot replay
    case = shift_case()
    case.report()
    text = (case.output / "changes.tcl").read_text()
    match = re.search(r"^(eco::move \d+ \S+ )([\d.]+)( .*)$", text, re.M)
    assert match, "no eco::move line in changes.tcl"
    wrong = f"{match.group(1)}{float(match.group(2)) - 0.054:.3f}{match.group(3)}"
    folder = BUILD / CASE / "replay"
    folder.mkdir(parents=True, exist_ok=True)
    changes = folder / "changes_wrong_move.tcl"
    changes.write_text(text[:match.start()] + wrong + text[match.end():])
    out = folder / "wrong_move.odb"
    out.unlink(missing_ok=True)
    finished = subprocess.run([sys.executable, "-m", "tregaron_eco.cli", "replay", str(changes),
                               str(case.build() / "6_final.odb"), str(out)],
                              cwd=ROOT, capture_output=True, text=True, timeout=REPLAY_TIMEOUT_S)
    assert finished.returncode != 0, "replay of a wrong move passed"
    assert "digest" in (finished.stdout + finished.stderr).lower(), finished.stderr[-3000:]


# ------------------------------------------------------------------
# Moved cells
# ------------------------------------------------------------------

def test_moved_cells_keep_row_orientation_and_bound():
    case = shift_case()
    start, result, site = placements(case)
    moved = moved_in_layout(start, result)
    edited = {plain(edit["instance"]) for change in shift_changes(case.report()) for edit in moves(change)}
    assert set(moved) == edited, f"moved in the layout {sorted(moved)}, by move edits {sorted(edited)}"

    row = start[settings()["resized"]][1]
    bound = bound_sites(case)
    for name, (before, after) in moved.items():
        assert after[1] == pytest.approx(before[1]), f"{name} left its row: {before} to {after}"
        assert after[1] == pytest.approx(row), f"{name} is not in the row of {settings()['resized']}"
        assert after[2] == before[2], f"{name} changed orientation: {before} to {after}"
        sites = abs(after[0] - before[0]) / site
        assert sites == pytest.approx(round(sites)) and round(sites) <= bound, (
            f"{name} moved {sites:.2f} sites, bound {bound}")


def test_moved_cells_are_cells_that_may_move():
    case = shift_case()
    start = netlist_instances(case.build() / "6_final.v")
    config = run_settings(case)
    protected_instances = config.get("protect", {}).get("instances", [])
    protected_nets = config.get("protect", {}).get("nets", [])
    clock_nets = {net for name, (master, pins) in start.items() if name.startswith("clkbuf")
                  for net in pins.values()} | {"clock"}
    start_places, result_places, _ = placements(case)
    moved = sorted(moved_in_layout(start_places, result_places))
    assert moved

    records = database_records(case.build() / "6_final.odb", moved, [], BUILD / CASE / "judge" / "shift")
    for name in moved:
        master, pins = start[name]
        assert not is_register(master), f"register {name} moved"
        assert not master.startswith(PHYSICAL_PREFIXES), f"{name} ({master}) moved"
        assert not matches(name, protected_instances), f"protected {name} moved"
        assert not [net for net in pins.values() if matches(plain(net), protected_nets)], (
            f"{name} has a pin on a protected net: {pins}")
        assert not clock_nets & set(pins.values()), f"{name} is on the clock network: {pins}"
        status = records[("INST", name)].split()[-1]
        assert status not in FIXED, f"{name} is {status} in the start"


# ------------------------------------------------------------------
# Nets of moved cells
# ------------------------------------------------------------------

def test_nets_of_moved_cells_are_routed_and_checked():
    case = shift_case()
    start = netlist_instances(case.build() / "6_final.v")
    report = case.report()
    commands = change_list(case)
    for change in shift_changes(report):
        lines = round_commands(commands, change["round"])
        routed = {net for words in lines if words[0] == "eco::route" for net in tcl_list(words[2])}
        checked = {net for words in lines if words[0] == "eco::check_routes" for net in tcl_list(words[2])}
        wanted = {plain(net) for edit in moves(change) for net in cell_nets(start, plain(edit["instance"]))}
        assert wanted <= routed, f"change {change['id']}: never routed {sorted(wanted - routed)}"
        assert wanted <= checked, f"change {change['id']}: never checked {sorted(wanted - checked)}"

        # The round's route ran the deck check on its routed nets
        record = next(item for item in report["rounds"] if item["number"] == change["round"])
        assert record.get("deck_checks"), f"round {change['round']} gives no deck check"
        assert all(check["tiles"] > 0 for check in record["deck_checks"]), record["deck_checks"]
        assert record["moved"] == 0 and record["moved_clock"] == 0


def _estimated(case, ports):
    """Nets of the moved cells, with or without port nets, and the nets estimated in their round."""
    start = netlist_instances(case.build() / "6_final.v")
    outside = port_nets(case.build() / "6_final.v")
    report = case.report()
    found = []
    for change in shift_changes(report):
        wanted = {plain(net) for edit in moves(change) for net in cell_nets(start, plain(edit["instance"]))}
        wanted = {net for net in wanted if (net in outside) == ports}
        record = next(item for item in report["rounds"] if item["number"] == change["round"])
        for corner, errors in record["estimate_error"].items():
            found.append((corner, wanted, {plain(item["net"]) for item in errors["worst_nets"]}))
    assert found
    return found


def test_nets_of_moved_cells_are_estimated():
    # The round's estimate samples hold every changed net that was estimated, five nets at most here
    for corner, wanted, estimated in _estimated(shift_case(), ports=False):
        assert wanted and wanted <= estimated, f"{corner}: not estimated {sorted(wanted - estimated)}"


def test_port_nets_of_moved_cells_are_estimated():
    for corner, wanted, estimated in _estimated(shift_case(), ports=True):
        assert wanted and wanted <= estimated, f"{corner}: not estimated {sorted(wanted - estimated)}"


# ------------------------------------------------------------------
# Moved-cell figures and sign-off
# ------------------------------------------------------------------

def test_moved_figures_agree(signed_off):
    case = shift_case()
    _, _, data, signoff_report = signed_off
    moved = case.report()["output"]["moved"]
    start, result, site = placements(case)
    layout = moved_in_layout(start, result)
    judge = judge_script.shift_figures(case.start(), case.result())
    assert judge is not None and not judge["beyond"], judge

    figures = {"report": moved["cells"], "layout": len(layout), "judge": judge["moved"],
               "signoff": data["figures"].get("cells_moved")}
    assert len(set(figures.values())) == 1 and figures["report"] > 0, figures

    largest = max(abs(after[0] - before[0]) for before, after in layout.values())
    assert moved["largest_um"] == pytest.approx(largest) and judge["largest_um"] == pytest.approx(largest)
    assert moved["largest_sites"] == pytest.approx(largest / site)
    assert moved["bound_sites"] == bound_sites(case) and moved["bound_um"] == pytest.approx(bound_sites(case) * site)
    assert set(moved["instances"]) == set(layout)
    for name, (before, after) in layout.items():
        assert moved["instances"][name]["from"] == pytest.approx(before[:2])
        assert moved["instances"][name]["to"] == pytest.approx(after[:2])

    # run_block's own comparison of the three figures
    work = BUILD / CASE / "judge"
    figures, problems = run_block.moved_agreement(case.output / "report.json", work / "start.json",
                                                  work / "result.json", signoff_report)
    assert not problems and figures == {"tool": moved["cells"], "judge": moved["cells"], "signoff": moved["cells"]}


def test_result_is_signed_off_without_frozen_placement(signed_off):
    config, finished, data, _ = signed_off
    block = tomllib.loads((ROOT / settings()["signoff"]).read_text())
    written = tomllib.loads((ROOT / config).read_text())
    assert Path(config) != Path(settings()["signoff"])
    assert "placement" not in written["frozen"]["keep"]
    assert written["frozen"]["keep"] == [item for item in block["frozen"]["keep"] if item != "placement"]
    assert {key: value for key, value in written.items() if key not in ("frozen", "name")} == (
        {key: value for key, value in block.items() if key not in ("frozen", "name")})

    assert finished.returncode == 0, finished.stdout[-3000:]
    for group in ("placement", "routing", "frozen"):
        assert data["checks"][group]["status"] == "pass", (group, data["checks"][group])


def test_frozen_placement_fails_the_shifted_result():
    # With the case's own configuration, which keeps placement frozen, the moved cells are named
    if shutil.which("signoff") is None:
        pytest.fail("signoff is not on PATH")
    case = shift_case()
    case.run()
    finished, data, _ = signoff(settings()["signoff"], "frozen-kept", "frozen")
    assert finished.returncode != 0
    item = next(item for item in data["checks"]["frozen"]["items"] if item["name"] == "placement")
    assert item["status"] == "fail"
    for name in moved_in_layout(*placements(case)[:2]):
        assert name in item["text"], item["text"]


# ------------------------------------------------------------------
# Key off
# ------------------------------------------------------------------

def test_key_off_moves_no_cell(key_off):
    config = tomllib.loads(key_off.config.read_text())
    assert "shifts" not in config.get("setup", {}), "the key-off configuration sets setup.shifts"
    run = key_off.run()
    assert run["status"] in (0, 1), f"exit status {run['status']}:\n{run['stderr'][-3000:]}"
    report = key_off.report()

    moved = [(change["id"], change["status"]) for change in report["changes"] if moves(change)]
    assert not moved, f"changes with move edits: {moved}"
    assert not [words for words in change_list(key_off) if words[0] == "eco::move"]
    assert report["output"]["moved"]["cells"] == 0

    names = sorted(logic_instances(key_off.build() / "6_final.v"))
    folder = BUILD / CASE / "noshift-records"
    before = database_records(key_off.build() / "6_final.odb", names, [], folder)
    after = database_records(key_off.output / "final.odb", names, [], folder)
    changed = {name: (before[("INST", name)], after[("INST", name)]) for name in names
               if before[("INST", name)].split()[1:4] != after[("INST", name)].split()[1:4]}
    assert not changed, f"start cells moved with the key off: {changed}"

    left = [violation for violation in report["violations"] if plain(violation["pin"]) == settings()["pin"]
            and violation["scenario"] == settings()["scenario"] and violation["kind"] == "setup"]
    assert left and all(violation["status"] == "left" and violation["reason"]["code"] for violation in left), left

    # run_block keeps frozen placement for such a result
    folder = BUILD / CASE / "noshift-check"
    folder.mkdir(parents=True, exist_ok=True)
    path = key_off.output / "report.json"
    config = run_block.result_config(settings()["signoff"], run_block.removed_start_cells(path), folder,
                                     run_block.shifted_cells(path))
    assert Path(config) == Path(settings()["signoff"])
