# ------------------------------------------------------------------
# test_levers.py  Setup levers checked on their own small cases
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

from test_cases import (BUILD, CASE_OBJECTS, CASES, JUDGE, JUDGE_TIMEOUT_S, ROOT, Case, database_records,
                        field, matches, mentions, netlist_instances, plain, slack)

REGISTER_PREFIXES = ("DFF", "DHL", "DLL", "SDF", "ICG")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
INPUT_PINS = {"A", "B", "C", "D", "CI", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"}


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def case_named(name):
    if name not in CASE_OBJECTS:
        CASE_OBJECTS[name] = Case(name)
    return CASE_OBJECTS[name]


def kept(report, kind=None):
    return [change for change in report["changes"]
            if change["status"] == "kept" and (kind is None or change["kind"] == kind)]


def edits_of(changes, op):
    return [(change, edit) for change in changes for edit in change["edits"] if edit["op"] == op]


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def logic_instances(path):
    """Instances of a netlist without fill, decap and tap cells."""
    return {name: value for name, value in netlist_instances(path).items()
            if not value[0].startswith(PHYSICAL_PREFIXES)}


def tcl_words(line):
    """Words of one Tcl command line, braces and backslashes undone."""
    words, index = [], 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(line[index], 0)
                index += 1
            words.append(line[start:index - 1])
            continue
        word = []
        while index < len(line) and not line[index].isspace():
            if line[index] == "\\" and index + 1 < len(line):
                index += 1
            word.append(line[index])
            index += 1
        words.append("".join(word))
    return words


def tcl_list(text):
    return [plain(item) for item in tcl_words(text)]


def change_list(case, output=None):
    """The eco:: commands of changes.tcl, each as a list of words."""
    path = (output or case.output) / "changes.tcl"
    assert path.is_file(), f"no {path}"
    commands = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("eco::"):
            commands.append(tcl_words(line))
    return commands


def routed_nets(commands):
    nets = set()
    for words in commands:
        if words[0] == "eco::route":
            nets.update(tcl_list(words[2]))
    return nets


def net_loads(instances, net):
    return {f"{name}/{pin}" for name, (_, pins) in instances.items() for pin, other in pins.items()
            if other == net and pin in INPUT_PINS}


def output_net(instances, name):
    master, pins = instances[name]
    outputs = [net for pin, net in pins.items() if pin not in INPUT_PINS and pin != "CLK"]
    assert len(outputs) == 1, f"{name} ({master}) has outputs {outputs}"
    return outputs[0]


def lever_entries(case, kind):
    entries = [entry for entry in case.expected.get("lever", []) if entry["kind"] == kind]
    assert entries, f"expected.toml of {case.name} names no {kind} lever"
    return entries


# ------------------------------------------------------------------
# Cases that name one lever
# ------------------------------------------------------------------

LEVER_CASES = sorted(folder.name for folder in CASES.iterdir()
                     if (folder / "expected.toml").is_file()
                     and "lever" in tomllib.loads((folder / "expected.toml").read_text()))


@pytest.fixture(scope="module", params=LEVER_CASES)
def lever_case(request):
    return case_named(request.param)


def test_lever_acts_on_its_cells(lever_case):
    report = lever_case.report()
    start = netlist_instances(lever_case.build() / "6_final.v")
    for entry in lever_case.expected["lever"]:
        changes = kept(report, entry["kind"])
        assert len(changes) >= entry.get("least", 1), (
            f"{len(changes)} kept {entry['kind']} changes, expected at least {entry.get('least', 1)}: "
            f"{[(change['id'], change['kind'], change['status']) for change in report['changes']]}")
        for change in changes:
            for edit in change["edits"]:
                name = plain(edit.get("source") or edit["instance"])
                if edit["op"] in ("swap", "swap_pins", "remove") or edit.get("source"):
                    assert matches(name, entry["instances"]), (
                        f"change {change['id']} ({entry['kind']}) acts on {name}, not on {entry['instances']}")
                if edit["op"] == "swap" and "master" in entry:
                    assert edit["master"] == entry["master"], (
                        f"change {change['id']}: {name} becomes {edit['master']}, expected {entry['master']}")
                if edit["op"] == "swap":
                    assert name in start, f"change {change['id']} swaps {name}, which the start lacks"


def test_only_the_named_levers_act(lever_case):
    allowed = lever_case.expected.get("only", {}).get("kinds")
    if not allowed:
        pytest.skip("the case allows other kinds beside its lever")
    others = [(change["id"], change["kind"]) for change in kept(lever_case.report())
              if change["kind"] not in allowed]
    assert not others, f"kept changes of other kinds than {allowed}: {others}"


def test_lever_changes_are_in_the_change_list(lever_case):
    report = lever_case.report()
    commands = change_list(lever_case)
    written = {}
    for words in commands:
        if len(words) > 1 and words[1].isdigit():
            written.setdefault(int(words[1]), []).append(words)
    procedures = {"pin_swap": {"swap_pins": "eco::swap_pins"}, "clone": {"clone": "eco::clone"},
                  "downsize": {"swap": "eco::resize"}, "flop_resize": {"swap": "eco::resize"},
                  "buffer_removal": {"remove": "eco::remove", "swap": "eco::resize"}}
    for entry in lever_case.expected["lever"]:
        for change in kept(report, entry["kind"]):
            lines = written.get(change["id"], [])
            for edit in change["edits"]:
                procedure = procedures[entry["kind"]].get(edit["op"], f"eco::{edit['op']}")
                name = plain(edit["instance"])
                found = [words for words in lines if words[0] == procedure and name in map(plain, words)]
                assert found, (f"change {change['id']}: no {procedure} line for {name} in changes.tcl "
                               f"(lines of the change: {lines})")


# ------------------------------------------------------------------
# Pin swap
# ------------------------------------------------------------------

def test_pin_swap_exchanges_equivalent_inputs():
    case = case_named("pin_swap")
    entry = lever_entries(case, "pin_swap")[0]
    start = netlist_instances(case.build() / "6_final.v")
    case.run()
    final = netlist_instances(case.output / "final.v")
    swaps = edits_of(kept(case.report(), "pin_swap"), "swap_pins")
    assert swaps, "no kept swap_pins edit"

    swapped = {}
    for change, edit in swaps:
        name = plain(edit["instance"])
        pins = list(edit["pins"])
        assert len(pins) == 2 and set(pins) == set(entry["pins"]), (
            f"change {change['id']}: {name} exchanges {pins}, expected {entry['pins']}")
        swapped[name] = swapped.get(name, 0) + 1

    # Each adder keeps its three input nets and its output, and a swapped
    # adder takes the carry at the faster pin
    late, fast = entry["late_pin"], entry["fast_pin"]
    for name, (master, pins) in start.items():
        if not matches(name, entry["instances"]):
            continue
        now_master, now = final[name]
        assert now_master == master, f"{name}: {master} became {now_master}"
        assert sorted(now[pin] for pin in ("A", "B", "CI")) == sorted(pins[pin] for pin in ("A", "B", "CI")), (
            f"{name}: inputs {pins} became {now}")
        assert now["CON"] == pins["CON"], f"{name}: output {pins['CON']} became {now['CON']}"
        if swapped.get(name, 0) % 2:
            assert now[fast] == pins[late] and now[late] == pins[fast], (
                f"{name}: the carry {pins[late]} is not on {fast}: {now}")
        else:
            assert now == pins, f"{name} is not swapped in the report but its pins changed: {now}"


def test_pin_swap_routes_the_two_nets():
    case = case_named("pin_swap")
    start = netlist_instances(case.build() / "6_final.v")
    commands = change_list(case)
    routed = routed_nets(commands)
    for change, edit in edits_of(kept(case.report(), "pin_swap"), "swap_pins"):
        pins = start[plain(edit["instance"])][1]
        for pin in edit["pins"]:
            assert plain(pins[pin]) in routed, (
                f"change {change['id']}: net {pins[pin]} of {edit['instance']}/{pin} is never routed")


# ------------------------------------------------------------------
# Driver clone
# ------------------------------------------------------------------

def test_clone_takes_the_off_path_loads():
    case = case_named("clone")
    start = netlist_instances(case.build() / "6_final.v")
    case.run()
    final = netlist_instances(case.output / "final.v")
    clones = edits_of(kept(case.report(), "clone"), "clone")
    for expected in case.expected["clone"]:
        source = expected["source"]
        found = [(change, edit) for change, edit in clones if plain(edit["source"]) == source]
        assert found, f"{source} is not cloned: {[(change['id'], edit) for change, edit in clones]}"
        change, edit = found[0]
        master, pins = start[source]
        driven = output_net(start, source)
        assert edit["master"] == master, f"clone of {source} is {edit['master']}, not {master}"
        assert plain(edit["from_net"]) == plain(driven), f"clone of {source} splits {edit['from_net']}"
        loads = {plain(load) for load in edit["loads"]}
        off_path = {load for load in net_loads(start, driven) if matches(load, expected["loads"])}
        assert loads == off_path, f"clone of {source} takes {sorted(loads)}, expected {sorted(off_path)}"

        # The copy in the result
        copy = plain(edit["instance"])
        assert copy in final and copy not in start, f"{copy} is missing from final.v"
        assert final[copy][0] == master, f"{copy} is {final[copy][0]}"
        for pin, net in pins.items():
            if pin in INPUT_PINS:
                assert final[copy][1].get(pin) == net, f"{copy}/{pin} is on {final[copy][1].get(pin)}, not {net}"
        new_net = output_net(final, copy)
        assert net_loads(final, new_net) == off_path, f"{copy} drives {net_loads(final, new_net)}"
        assert net_loads(final, driven) == {expected["keeps"]}, (
            f"{source} still drives {net_loads(final, driven)}, expected {expected['keeps']} alone")


def test_no_register_is_cloned():
    case = case_named("clone")
    start = netlist_instances(case.build() / "6_final.v")
    report = case.report()
    final = netlist_instances(case.output / "final.v")
    cloned = [(change["id"], change["status"], plain(edit["source"]))
              for change, edit in edits_of(report["changes"], "clone")
              if is_register(start.get(plain(edit["source"]), ("",))[0])]
    assert not cloned, f"registers cloned: {cloned}"
    added = [name for name, (master, _) in final.items() if name not in start and is_register(master)]
    assert not added, f"new registers in final.v: {added}"
    for name in case.expected["never_cloned"]["instances"]:
        assert not [edit for _, edit in edits_of(report["changes"], "clone") if plain(edit["source"]) == name], (
            f"{name} was cloned")


def test_clone_routes_its_nets():
    case = case_named("clone")
    start = netlist_instances(case.build() / "6_final.v")
    routed = routed_nets(change_list(case))
    for change, edit in edits_of(kept(case.report(), "clone"), "clone"):
        source = plain(edit["source"])
        inputs = {net for pin, net in start[source][1].items() if pin in INPUT_PINS}
        wanted = {plain(edit["from_net"]), plain(edit["net"])} | {plain(net) for net in inputs}
        assert wanted <= routed, f"change {change['id']}: nets never routed: {sorted(wanted - routed)}"


# ------------------------------------------------------------------
# Load relief
# ------------------------------------------------------------------

def test_downsize_leaves_registers_alone():
    case = case_named("downsize")
    start = netlist_instances(case.build() / "6_final.v")
    downsized = [(change["id"], plain(edit["instance"])) for change, edit
                 in edits_of(case.report()["changes"], "swap") if change["kind"] == "downsize"
                 and is_register(start[plain(edit["instance"])][0])]
    assert not downsized, f"registers downsized: {downsized}"


def test_downsize_is_weaker_and_in_place():
    case = case_named("downsize")
    start = netlist_instances(case.build() / "6_final.v")
    case.run()
    final = netlist_instances(case.output / "final.v")
    changed = [plain(edit["instance"]) for _, edit in edits_of(kept(case.report(), "downsize"), "swap")]
    assert changed, "no kept downsize"
    names = sorted(set(changed))
    records = case.work / "judge" / "downsize"
    before = database_records(case.build() / "6_final.odb", names, [], records)
    after = database_records(case.output / "final.odb", names, [], records)
    for name in names:
        old_master, old_pins = start[name]
        new_master, new_pins = final[name]
        assert new_pins == old_pins, f"{name}: connections {old_pins} became {new_pins}"
        assert new_master != old_master, f"{name} is still {old_master}"
        old_place = before[("INST", name)].split()[1:4]
        new_place = after[("INST", name)].split()[1:4]
        assert new_place == old_place, f"{name} moved from {old_place} to {new_place}"


# ------------------------------------------------------------------
# Buffer removal
# ------------------------------------------------------------------

def test_buffer_removal_is_off_by_default():
    case = case_named("buffer_removal")
    config = tomllib.loads(case.config.read_text())
    assert "buffer_removal" not in config.get("setup", {}), "run.toml of buffer_removal sets the key"
    report = case.report()
    removals = [(change["id"], change["kind"]) for change in report["changes"]
                if change["kind"] == "buffer_removal"
                or any(edit["op"] == "remove" and not plain(edit["instance"]).startswith("eco_")
                       for edit in change["edits"])]
    assert not removals, f"start cells removed with the key off: {removals}"
    start = logic_instances(case.build() / "6_final.v")
    final = logic_instances(case.output / "final.v")
    missing = sorted(name for name in start if name not in final)
    assert not missing, f"start instances missing from final.v: {missing}"

    # The figures of the reason name the cells that a removal would take
    chain = case.expected["removal"]["instances"]
    left = [violation for violation in report["violations"] if violation["status"] == "left"
            and (violation.get("reason") or {}).get("code") == "buffer_removal_off"]
    assert left, "no violation is left with the reason buffer_removal_off"
    for violation in left:
        figures = violation["reason"]["figures"]
        named = [name for name in start if matches(name, chain) and mentions(figures, name)]
        assert named, f"violation {violation['id']}: figures name none of {chain}: {figures}"


class Variant(Case):
    """A case run with another configuration into a folder of its own."""

    def __init__(self, name, config, label):
        super().__init__(name)
        self.config = self.folder / config
        self.work = BUILD / name / label
        self.output = (self.config.parent / tomllib.loads(self.config.read_text())["output"]).resolve()

    def build(self):
        def action():
            finished = subprocess.run([str(CASES / "build_case.sh"), self.name], cwd=ROOT, capture_output=True,
                                      text=True, timeout=1200)
            assert finished.returncode == 0, f"build of {self.name} failed:\n{finished.stderr[-3000:]}"
            return BUILD / self.name / "start"
        return self.step("build", action)


@pytest.fixture(scope="module")
def removal():
    case = case_named("buffer_removal")
    settings = case.expected["removal"]
    key = ("buffer_removal", settings["config"])
    if key not in CASE_OBJECTS:
        CASE_OBJECTS[key] = Variant("buffer_removal", settings["config"], "removal")
    return CASE_OBJECTS[key], settings


def test_buffer_removal_key_is_set(removal):
    variant, _ = removal
    config = tomllib.loads(variant.config.read_text())
    assert config.get("setup", {}).get("buffer_removal") is True


def test_buffer_removal_repairs_the_path(removal):
    variant, settings = removal
    run = variant.run()
    assert run["status"] == settings["exit_status"], f"exit status {run['status']}:\n{run['stderr'][-3000:]}"
    report = variant.report()
    result = variant.result()
    pin, scenario = settings["pin"], settings["scenario"]
    found = [violation for violation in report["violations"]
             if violation["scenario"] == scenario and plain(violation["pin"]) == pin and violation["kind"] == "setup"]
    assert found and all(violation["status"] == "fixed" for violation in found), f"{pin}: {found}"
    value = slack(result, scenario, pin, "setup")
    assert value is not None and value >= 0, f"{scenario} {pin}: judged {value} ps"


def test_buffer_removal_takes_only_chain_buffers(removal):
    variant, settings = removal
    start = logic_instances(variant.build() / "6_final.v")
    variant.run()
    final = logic_instances(variant.output / "final.v")
    changes = kept(variant.report(), "buffer_removal")
    assert changes, "no kept buffer_removal change"
    removed = [plain(edit["instance"]) for _, edit in edits_of(changes, "remove")]
    assert removed, "no remove edit"
    assert all(matches(name, settings["instances"]) for name in removed), f"removed {removed}"
    gone = sorted(name for name in start if name not in final)
    assert set(gone) == set(removed), f"missing from final.v: {gone}, removed in the report: {removed}"
    for change, edit in edits_of(changes, "swap"):
        assert matches(plain(edit["instance"]), settings["instances"]), f"change {change['id']} swaps {edit}"

    # The path runs from the head to the tail through the buffers left
    drivers = {net: name for name, (_, pins) in final.items() for pin, net in pins.items() if pin == "Y"}
    net = final[settings["tail"]][1]["A"]
    walked = []
    while drivers.get(net) != settings["head"]:
        name = drivers.get(net)
        assert name is not None and matches(name, settings["instances"]), (
            f"{settings['tail']}/A is reached through {walked + [name]}")
        walked.append(name)
        net = final[name][1]["A"]


def test_buffer_removal_leaves_no_new_violation(removal):
    variant, _ = removal
    start = variant.start()
    result = variant.result()
    problems = []
    for scenario, before in start["scenarios"].items():
        for pin, sides in before["endpoints"].items():
            for side, record in sides.items():
                now = slack(result, scenario, pin, side)
                if record is None:
                    continue
                if now is None or (record["slack_ps"] >= 0 > now) or now < min(record["slack_ps"], 0) - 0.5:
                    problems.append(f"{scenario} {pin} {side}: {record['slack_ps']} to {now}")
        if result["scenarios"][scenario]["wns_ps"] < before["wns_ps"]:
            problems.append(f"{scenario}: WNS {before['wns_ps']} to {result['scenarios'][scenario]['wns_ps']}")
    assert not problems, "\n".join(problems)
    layout = variant.layout()
    assert layout["placement"] == "OK", f"check_placement: {layout['placement']}"
    assert layout["unrouted"] == 0, f"{layout['unrouted']} signal nets without wiring"


# ------------------------------------------------------------------
# Launch-flop sizing and the clock-load endpoints
# ------------------------------------------------------------------

def clock_net(instances, name):
    return instances[name][1]["CLK"]


def lef_pin_shapes(paths, master):
    """Each pin of a LEF macro with its shapes, as a sorted tuple of (layer, geometry)."""
    for path in paths:
        lines = iter(Path(path).read_text().splitlines())
        for line in lines:
            if line.split()[:2] != ["MACRO", master]:
                continue
            pins, pin, layer = {}, None, None
            for line in lines:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[:2] == ["END", master]:
                    return {name: tuple(sorted(shapes)) for name, shapes in pins.items()}
                if words[0] == "PIN":
                    pin, layer = words[1], None
                    pins[pin] = []
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] in ("RECT", "POLYGON", "VIA"):
                    pins[pin].append((layer, " ".join(words)))
            raise AssertionError(f"MACRO {master} in {path} has no END line")
    raise AssertionError(f"no MACRO {master} in {[str(path) for path in paths]}")


@pytest.mark.xfail(strict=True, reason=(
    "written when section 11.4.5 routed every data net of a sized register; since the rule routes only the nets "
    "at pins whose shapes change, launch_d keeps its wiring, and its later checks (clock wiring, place) are not reached"))
def test_flop_resize_keeps_clock_wiring_and_place():
    case = case_named("flop_resize")
    settings = case.expected["clock_load"]
    register = settings["register"]
    start = netlist_instances(case.build() / "6_final.v")
    case.run()
    final = netlist_instances(case.output / "final.v")
    assert kept(case.report(), "flop_resize"), "no kept flop_resize"
    assert final[register][1] == start[register][1], f"{register}: {start[register][1]} became {final[register][1]}"

    clock = clock_net(start, register)
    routed = routed_nets(change_list(case))
    assert plain(clock) not in routed, f"clock net {clock} is among the routed nets"
    for pin, net in start[register][1].items():
        if pin != "CLK":
            assert plain(net) in routed, f"{register}/{pin} net {net} is never routed"

    folder = case.work / "judge" / "flop_resize"
    before = database_records(case.build() / "6_final.odb", [register], [plain(clock)], folder)
    after = database_records(case.output / "final.odb", [register], [plain(clock)], folder)
    assert before[("NET", plain(clock))] == after[("NET", plain(clock))], f"clock net {clock} was rewired"
    assert before[("INST", register)].split()[1:4] == after[("INST", register)].split()[1:4], (
        f"{register} moved: {before[('INST', register)]} to {after[('INST', register)]}")


def test_flop_resize_routes_only_changed_pin_nets():
    case = case_named("flop_resize")
    register = case.expected["clock_load"]["register"]
    start = netlist_instances(case.build() / "6_final.v")
    case.run()
    final = netlist_instances(case.output / "final.v")
    swaps = [edit for _, edit in edits_of(kept(case.report(), "flop_resize"), "swap")
             if plain(edit["instance"]) == register]
    assert swaps, f"no kept flop_resize swaps {register}"
    old_master, pins = start[register]
    new_master = swaps[-1]["master"]
    assert final[register] == (new_master, pins), f"{register}: {start[register]} became {final[register]}"

    # Pins whose shapes differ between the two masters, from the kit's LEF
    config = tomllib.loads(case.config.read_text())
    lefs = [Path(os.path.expandvars(name)) for name in config["lef"]]
    old_shapes = lef_pin_shapes(lefs, old_master)
    new_shapes = lef_pin_shapes(lefs, new_master)
    missing = sorted(pin for pin in pins if pin not in old_shapes or pin not in new_shapes)
    assert not missing, f"pins {missing} of {register} lack shapes in {old_master} or {new_master}"
    changed = {pin for pin in pins if old_shapes[pin] != new_shapes[pin]}
    assert changed, f"{old_master} and {new_master} have equal shapes at every pin of {register}"
    clock = plain(clock_net(start, register))
    assert "CLK" not in changed, f"the clock pin of {old_master} and {new_master} differs in shape"

    # Routed nets
    routed = routed_nets(change_list(case))
    assert clock not in routed, f"clock net {clock} is among the routed nets {sorted(routed)}"
    for pin in sorted(pins):
        net = plain(pins[pin])
        if pin in changed:
            assert net in routed, f"{register}/{pin} changes shape but its net {net} is never routed"
        else:
            assert net not in routed, f"{register}/{pin} keeps its shapes but its net {net} is routed"

    # Wiring of the unchanged pins' nets, and the register's place
    kept_nets = sorted({plain(pins[pin]) for pin in pins if pin not in changed} | {clock})
    folder = case.work / "judge" / "flop_resize_pins"
    before = database_records(case.build() / "6_final.odb", [register], kept_nets, folder)
    after = database_records(case.output / "final.odb", [register], kept_nets, folder)
    rewired = [net for net in kept_nets if before[("NET", net)] != after[("NET", net)]]
    assert not rewired, f"nets at pins of {register} with unchanged shapes were rewired: {rewired}"
    assert before[("INST", register)].split()[1:4] == after[("INST", register)].split()[1:4], (
        f"{register} moved or turned: {before[('INST', register)]} to {after[('INST', register)]}")


@pytest.mark.xfail(strict=True, reason=(
    "written for the guard sample that held every endpoint of set A; section 9 now leaves out the "
    "endpoints reached through a clock net alone, so the sample no longer counts the leaf's registers"))
def test_flop_resize_checks_the_clock_leaf():
    case = case_named("flop_resize")
    settings = case.expected["clock_load"]
    register = settings["register"]
    start = netlist_instances(case.build() / "6_final.v")
    clock = clock_net(start, register)
    leaf = [name for name, (master, pins) in start.items() if is_register(master) and pins.get("CLK") == clock]
    assert len(leaf) >= settings["least_sinks"], f"{register}'s clock net {clock} has {len(leaf)} registers"
    assert matches(settings["sibling"].split("/")[0], leaf), f"{settings['sibling']} is not on {clock}"

    # Endpoints in the data cones of the register's own nets
    cone = {f"{register}/D"}
    frontier = [output_net(start, register)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in net_loads(start, net):
            name = load.split("/")[0]
            if is_register(start[name][0]):
                cone.add(load)
            else:
                frontier.append(output_net(start, name))
    assert settings["sibling"] not in cone, f"{settings['sibling']} lies in the data cone of {register}"

    # The estimate error of a wiring round is sampled over the round's
    # set A, so a set A without the leaf's endpoints holds at most two
    # samples for each endpoint of the cone in one scenario
    report = case.report()
    rounds = [entry for entry in report["rounds"]
              if any(change["round"] == entry.get("number", entry.get("round"))
                     for change in kept(report, "flop_resize"))]
    assert rounds, f"no round record holds the flop_resize change: {report['rounds']}"
    errors = field(rounds[0], "estimate", "error")
    count = errors[settings["corner"]]["count"]
    assert count > 2 * len(cone), (
        f"round {rounds[0]}: {count} estimate samples at {settings['corner']}, no more than the "
        f"{2 * len(cone)} of the register's own cone ({sorted(cone)}); the leaf's {len(leaf)} registers "
        f"were not checked")


def test_flop_resize_sibling_keeps_hold():
    case = case_named("flop_resize")
    settings = case.expected["clock_load"]
    scenario, pin = settings["scenario"], settings["sibling"]
    before = slack(case.start(), scenario, pin, "hold")
    after = slack(case.result(), scenario, pin, "hold")
    assert before is not None and 0 <= before <= settings["start_hold_ps"][1], f"{pin}: {before} ps at the start"
    assert after is not None and after >= 0, f"{scenario} {pin}: hold {before} ps at the start, now {after} ps"


def test_flop_resize_checks_the_clock_leaf_outside_the_sample():
    case = case_named("flop_resize")
    settings = case.expected["clock_load"]
    register = settings["register"]
    start = netlist_instances(case.build() / "6_final.v")
    clock = clock_net(start, register)
    leaf = [name for name, (master, pins) in start.items() if is_register(master) and pins.get("CLK") == clock]
    assert len(leaf) >= settings["least_sinks"], f"{register}'s clock net {clock} has {len(leaf)} registers"

    # The leaf's endpoints are checked, so they appear in the round's set A,
    # and since they lie behind no changed net they leave the sample as
    # reached through the clock net alone
    report = case.report()
    rounds = [entry for entry in report["rounds"]
              if any(change["round"] == entry.get("number", entry.get("round"))
                     for change in kept(report, "flop_resize"))]
    assert rounds, f"no round record holds the flop_resize change: {report['rounds']}"
    errors = field(rounds[0], "estimate", "error")[settings["corner"]]
    assert "clock_only" in errors, f"round {rounds[0]['number']}: no clock_only count in {sorted(errors)}"
    siblings = len(leaf) - 1
    assert errors["clock_only"] >= siblings, (
        f"{errors['clock_only']} endpoint sides at {settings['corner']} left out as reached through the "
        f"clock net alone, fewer than the {siblings} other registers of the leaf")
