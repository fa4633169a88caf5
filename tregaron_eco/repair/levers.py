# ------------------------------------------------------------------
# levers.py  Setup levers beyond flavour and size
# ------------------------------------------------------------------

from __future__ import annotations

import functools
import gzip
import re
from pathlib import Path
from typing import Any, Iterable, Mapping, Sequence

from tregaron_eco import neighbours
from tregaron_eco.config import master_matches
from tregaron_eco.model import MAX_KINDS, Candidate, Edit, Site
from tregaron_eco.reasons import Reason, make_reason
from tregaron_eco.repair import (allowed, plain, spanning_tree, split_master, stronger_masters,
                                  swapped_geometry, wiring_gcells)
from tregaron_eco.repair import hold as hold_repair
from tregaron_eco.repair import setup as setup_repair
from tregaron_eco.workers.scenario import parse_function

# Kinds whose stage saving is estimated here rather than as a swap's
KINDS = ("pin_swap", "clone", "downsize", "buffer_removal")

MIN_SAVING_PS       = 0.1
MAX_INPUTS          = 12
MIN_OFF_PATH_LOADS  = 2
DOWNSIZE_MARGIN_PS  = 5.0


# ------------------------------------------------------------------
# Liberty pins and functions
# ------------------------------------------------------------------

_LIBERTY_ITEM = re.compile(rb"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)|\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
                           rb"|\b(direction|capacitance|function)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty_pins(paths: Iterable[str | Path]) -> dict[str, dict[str, dict[str, str]]]:
    """Direction, capacitance and function of every pin of every cell in Liberty files.

    An attribute belongs to the last pin group opened before it. Only pin
    groups hold these three attributes, so the nested timing and power
    groups in between need no parsing."""
    cells: dict[str, dict[str, dict[str, str]]] = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rb") as stream:
            data = stream.read()
        cell = pin = None
        for match in _LIBERTY_ITEM.finditer(data):
            if match.group(1):
                name = match.group(1).decode()
                cell = None if name in cells else cells.setdefault(name, {})
                pin = None
            elif match.group(2):
                pin = None if cell is None else cell.setdefault(match.group(2).decode(), {})
            elif pin is not None:
                pin.setdefault(match.group(3).decode(), match.group(4).decode().strip())
    return cells


def liberty_pins(run) -> dict[str, dict[str, dict[str, str]]]:
    """The Liberty pins of the leakage corner, read once a run."""
    if run.liberty_pins is None:
        run.liberty_pins = read_liberty_pins(run.config.leakage_corner.liberty)
    return run.liberty_pins


def _evaluate(tree: tuple, values: Mapping[str, bool]) -> bool:
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not _evaluate(tree[1], values)
    left, right = _evaluate(tree[1], values), _evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def _names(tree: tuple, found: set[str]) -> set[str]:
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            _names(child, found)
    return found


def _pin_key(pins: Mapping[str, Mapping[str, str]]) -> tuple:
    return tuple(sorted((name, item.get("direction", ""), item.get("function", "")) for name, item in pins.items()))


def equivalent_inputs(pins: Mapping[str, Mapping[str, str]]) -> dict[str, list[str]]:
    """For each input pin, the other inputs that can take its net with every output function unchanged."""
    return {pin: list(others) for pin, others in _equivalent(_pin_key(pins)).items()}


@functools.lru_cache(maxsize=None)
def _equivalent(key: tuple) -> dict[str, tuple[str, ...]]:
    inputs = sorted(name for name, direction, _ in key if direction == "input")
    functions = [function for _, direction, function in key if direction == "output"]
    if not inputs or not functions or any(not function for function in functions) or len(inputs) > MAX_INPUTS:
        return {}
    try:
        trees = [parse_function(function) for function in functions]
    except ValueError:
        return {}
    # A function that names anything but the inputs, such as a register's
    # internal state, is not combinational.
    if any(not _names(tree, set()) <= set(inputs) for tree in trees):
        return {}

    def table(order: Sequence[str]) -> tuple[bool, ...]:
        rows = []
        for state in range(1 << len(order)):
            values = {name: bool(state >> index & 1) for index, name in enumerate(order)}
            rows.extend(_evaluate(tree, values) for tree in trees)
        return tuple(rows)

    own = table(inputs)
    found: dict[str, list[str]] = {pin: [] for pin in inputs}
    for first_index, first in enumerate(inputs):
        for second in inputs[first_index + 1:]:
            order = [second if name == first else first if name == second else name for name in inputs]
            if table(order) == own:
                found[first].append(second)
                found[second].append(first)
    return {pin: tuple(others) for pin, others in found.items() if others}


def combinational(pins: Mapping[str, Mapping[str, str]]) -> bool:
    """True if every output has a function of the cell's inputs alone."""
    inputs = {name for name, item in pins.items() if item.get("direction") == "input"}
    outputs = [item.get("function", "") for item in pins.values() if item.get("direction") == "output"]
    if not inputs or not outputs:
        return False
    for function in outputs:
        try:
            if not function or not _names(parse_function(function), set()) <= inputs:
                return False
        except ValueError:
            return False
    return True


def _capacitance(run, master: str, pin: str) -> float | None:
    value = liberty_pins(run).get(master, {}).get(pin, {}).get("capacitance")
    try:
        return None if value is None else float(value)
    except ValueError:
        return None


# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

def _pin_of(name: str) -> str:
    return name.rsplit("/", 1)[-1]


def _input_stage(run, stages: Sequence[Mapping[str, Any]], index: int) -> Mapping[str, Any] | None:
    """The stage at the input of the cell whose output is stages[index], or None.

    A path that a register launches begins at the register's output, so
    its clock pin stands in for the stage before, as for a Vt swap."""
    stage = stages[index]
    if index == 0:
        return setup_repair._launch_stage(run, run.design.instance_name(stage["instance"]), stage)
    before = stages[index - 1]
    return before if before.get("instance") == stage.get("instance") else None


def _cells(run, path: Mapping[str, Any]) -> list[dict[str, Any]]:
    """Each cell of a path in order: instance, its input and output stages and the next load pin."""
    stages = path.get("stages", [])
    found = []
    for index, stage in enumerate(stages):
        if stage.get("clock") or not stage.get("instance") or stage.get("load") is None:
            continue
        following = stages[index + 1]["pin"] if index + 1 < len(stages) else None
        found.append({"instance": run.design.instance_name(stage["instance"]), "stage": stage,
                      "before": _input_stage(run, stages, index),
                      "load": run.design.pin_name(following) if following else None, "index": index})
    return found


def _targets(run) -> dict[str, list[int]]:
    return {pin: [violation.id for violation in violations]
            for pin, violations in run.table.by_pin(MAX_KINDS).items()}


def _corner_scenarios(run, targets: Iterable[int]) -> dict[str, str]:
    """A scenario of each corner where one of the targets fails now.

    The queue counts a saving only where its targets fail, so arcs at the
    other corners are not asked for."""
    found: dict[str, str] = {}
    for name in run.scenario_names:
        found.setdefault(run.corner_of(name), name)
    failing = set()
    for violation_id in targets:
        violation = run.table.by_id(violation_id)
        value = run.state.get(violation.scenario, {}).get(violation.pin, {}).get("max")
        if value is not None and value < 0.0:
            failing.add(run.corner_of(violation.scenario))
    return {corner: name for corner, name in found.items() if corner in failing}


def _arc(run, scenario: str, master: str, source: str, target: str, edge: str,
         slew: float, load: float) -> float | None:
    return setup_repair._arc_delay(run, scenario, master, source, target, edge, slew, max(0.0, load))


def _stage_arc(run, scenario: str, entry: Mapping[str, Any], load: float, master: str | None = None) -> float | None:
    """The delay of a path cell's own arc at another load, or with another master."""
    stage, before = entry["stage"], entry["before"]
    if before is None or not stage.get("master"):
        return None
    return _arc(run, scenario, master or stage["master"], _pin_of(before["pin"]), _pin_of(stage["pin"]),
                stage["edge"], float(before.get("slew") or 0.0), load)


def _load_saving(run, entry: Mapping[str, Any], load: float) -> dict[str, float]:
    """Saving of a path cell's arc in each corner where its targets fail, when its load drops to load."""
    savings = {}
    for corner, scenario in _corner_scenarios(run, entry["targets"]).items():
        now = _stage_arc(run, scenario, entry, float(entry["stage"]["load"]))
        then = _stage_arc(run, scenario, entry, load)
        savings[corner] = 0.0 if now is None or then is None else max(0.0, now - then)
    return savings


def _free_net(run, net: str | None) -> bool:
    return bool(net) and net in run.design.nets and run.protection.net_free(net)


def _start_cell(run, instance: str) -> bool:
    return instance not in run.design_inserted


# ------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------

def _candidate(run, kind: str, targets: Iterable[int]) -> Candidate:
    candidate = Candidate(id=run.ids.next(), kind=kind, targets=sorted(set(targets)))
    run.count_candidate()
    return candidate


def _finish(run, candidate: Candidate, edits: list[Edit],
            geometry: Mapping[str, tuple[dict[str, tuple[float, float]], str]],
            savings: Mapping[str, float], nets: Iterable[str] = ()) -> Candidate:
    candidate.edits = edits
    candidate.nets = sorted(set(geometry) | set(nets))
    geometry = swapped_geometry(run, geometry, edits)
    candidate.gcells = wiring_gcells(run, geometry)
    run.set_geometry(candidate, geometry)
    run.lever_savings[candidate.id] = dict(savings)
    return candidate


def _renamed(geometry, changes: Mapping[str, str]):
    """The geometry with pins renamed, for nets whose pins an edit exchanges."""
    return {net: ({changes.get(pin, pin): point for pin, point in points.items()}, changes.get(driver, driver))
            for net, (points, driver) in geometry.items()}


def stage_gain(run, candidate: Candidate, scenario: str) -> float:
    """Estimated saving (ps) of a lever candidate on its own stage at the scenario's corner."""
    return run.lever_savings.get(candidate.id, {}).get(run.corner_of(scenario), 0.0)


# ------------------------------------------------------------------
# Pin swap
# ------------------------------------------------------------------

def pin_swaps(run, paths: Mapping[tuple[str, str], Mapping[str, Any]]) -> list[Candidate]:
    """The late input of each path cell moved to the fastest logically equivalent pin."""
    targets = _targets(run)
    found: dict[tuple[str, str], dict[str, Any]] = {}
    for (endpoint, scenario), path in sorted(paths.items()):
        for entry in _cells(run, path):
            if entry["before"] is None:
                continue
            key = (entry["instance"], _pin_of(entry["before"]["pin"]))
            item = found.setdefault(key, dict(entry, scenario=scenario, targets=set()))
            item["targets"].update(targets.get(endpoint, []))

    # Equivalent pins on other nets, with the slack through every pin in one query
    options = []
    for (instance, pin), entry in sorted(found.items()):
        if not setup_repair.editable(run, instance) or run.design.is_register(instance):
            continue
        item = run.design.instances[instance]
        net = item.pins.get(pin)
        if not _free_net(run, net):
            continue
        others = [other for other in equivalent_inputs(liberty_pins(run).get(item.master, {})).get(pin, [])
                  if item.pins.get(other) and item.pins[other] != net and _free_net(run, item.pins[other])]
        if others:
            options.append((instance, pin, others, entry))
    if not options:
        return []
    slacks = run.pin_slacks(sorted({f"{instance}/{name}" for instance, pin, others, _ in options
                                    for name in [pin, *others]}))

    # The fastest of the pins with slack to spare, from the arcs at the drawing path's corner. A pin
    # with less than twice the least saving more slack than the late one can gain nothing.
    chosen = []
    for instance, pin, others, entry in options:
        own = slacks.get(entry["scenario"], {})
        late = (own.get(f"{instance}/{pin}") or {}).get("max")
        if late is None:
            continue
        spare = [other for other in others
                 if (own.get(f"{instance}/{other}") or {}).get("max") is None
                 or own[f"{instance}/{other}"]["max"] - late > 2 * MIN_SAVING_PS]
        now = _stage_arc(run, entry["scenario"], entry, float(entry["stage"]["load"])) if spare else None
        if now is None:
            continue
        best = None
        for other in spare:
            then = _stage_arc_from(run, entry["scenario"], entry, other)
            if then is not None and now - then >= MIN_SAVING_PS and (best is None or then < best[1]):
                best = (other, then)
        if best is not None:
            chosen.append((instance, pin, best[0], entry))

    candidates = []
    for instance, pin, other, entry in chosen:
        savings = {}
        for corner, scenario in _corner_scenarios(run, entry["targets"]).items():
            now = _stage_arc(run, scenario, entry, float(entry["stage"]["load"]))
            then = _stage_arc_from(run, scenario, entry, other)
            saving = 0.0 if now is None or then is None else now - then
            late = (slacks.get(scenario, {}).get(f"{instance}/{pin}") or {}).get("max")
            early = (slacks.get(scenario, {}).get(f"{instance}/{other}") or {}).get("max")
            if late is None or saving <= 0.0:
                savings[corner] = 0.0
            elif early is None:
                savings[corner] = saving
            else:
                savings[corner] = max(0.0, min(saving, early - late - saving))
        item = run.design.instances[instance]
        nets = [item.pins[pin], item.pins[other]]
        geometry = _renamed(run.net_geometry(nets), {f"{instance}/{pin}": f"{instance}/{other}",
                                                     f"{instance}/{other}": f"{instance}/{pin}"})
        candidate = _candidate(run, "pin_swap", entry["targets"])
        candidates.append(_finish(run, candidate, [Edit.swap_pins(instance, [pin, other])], geometry, savings,
                                  nets))
        run.swap_sides[candidate.id] = {
            "stage": entry["stage"], "before": entry["before"], "late_pin": pin, "other_pin": other,
            "other": f"{instance}/{other}", "slacks": slacks,
            "late": {name: (slacks.get(name, {}).get(f"{instance}/{pin}") or {}).get("max")
                     for name in run.scenario_names}}
    return candidates


def _stage_arc_from(run, scenario: str, entry: Mapping[str, Any], pin: str) -> float | None:
    stage = entry["stage"]
    if not stage.get("master"):
        return None
    return _arc(run, scenario, stage["master"], pin, _pin_of(stage["pin"]), stage["edge"],
                float(entry["before"].get("slew") or 0.0), float(stage["load"]))


# ------------------------------------------------------------------
# Driver clone
# ------------------------------------------------------------------

def _path_loads(run, paths) -> dict[str, dict[str, Any]]:
    """Each path cell with the loads that some path takes from its output net, and the targets."""
    targets = _targets(run)
    found: dict[str, dict[str, Any]] = {}
    for (endpoint, scenario), path in sorted(paths.items()):
        for entry in _cells(run, path):
            item = found.setdefault(entry["instance"], dict(entry, scenario=scenario, targets=set(),
                                                            on_path=set()))
            item["targets"].update(targets.get(endpoint, []))
            if entry["load"]:
                item["on_path"].add(entry["load"])
    return found


def clones(run, paths: Mapping[tuple[str, str], Mapping[str, Any]]) -> list[Candidate]:
    """A copy of each critical combinational driver, taking the loads off the path."""
    design = run.design
    candidates = []
    for instance, entry in sorted(_path_loads(run, paths).items()):
        item = design.instances[instance]
        pins = liberty_pins(run).get(item.master, {})
        # A register is never cloned, since its copy would need its clock net edited.
        # Nor is a cell with two outputs (a full adder), whose copy leaves one
        # output open and whose estimate after routing missed by up to 83 ps,
        # nor a cell of a dont_use master.
        outputs = [pin for pin, value in pins.items() if value.get("direction") == "output"]
        if not setup_repair.editable(run, instance) or design.is_register(instance) or not combinational(pins) \
                or len(outputs) != 1 or not allowed(item.master, run.config.cells):
            continue
        net = design.net_name(entry["stage"].get("net") or "")
        inputs = {pin: item.pins[pin] for pin, value in pins.items()
                  if value.get("direction") == "input" and item.pins.get(pin)}
        if not _free_net(run, net) or not inputs or not all(_free_net(run, name) for name in inputs.values()):
            continue
        loads = design.nets[net].loads
        off = sorted(load for load in loads if load not in entry["on_path"] and design.split_pin(load)[0]
                     and design.position(load) is not None)
        if len(off) < MIN_OFF_PATH_LOADS or entry["before"] is None:
            continue
        if not neighbours.new_cell_allowed(run, "clone", instance, item.master):
            continue

        points = {load: design.position(load) for load in off}
        centre = (sum(x for x, _ in points.values()) / len(off), sum(y for _, y in points.values()) / len(off))
        found = hold_repair.site_for(run, centre, item.master, kind="clone")
        if found is None or found[0] is None:
            continue
        place, width = found
        candidate = _candidate(run, "clone", entry["targets"])
        clone, new_net = run.new_names(candidate.id, 0)
        master = design.masters[item.master]
        cell = (place.x + master.width / 2.0, place.y + master.height / 2.0)
        output = _pin_of(entry["stage"]["pin"])

        geometry = run.net_geometry([net, *inputs.values()])
        if net not in geometry:
            continue
        kept, driver = geometry[net]
        geometry[net] = ({pin: point for pin, point in kept.items() if pin not in off}, driver)
        geometry[new_net] = ({f"{clone}/{output}": cell, **points}, f"{clone}/{output}")
        for pin, name in inputs.items():
            if name in geometry:
                geometry[name][0][f"{clone}/{pin}"] = cell
        new_gcells = []
        for name in [new_net, *inputs.values()]:
            if name in geometry:
                spots, root = geometry[name]
                new_gcells += run.candidate_gcells([(spots[first], spots[second])
                                                    for first, second, _ in spanning_tree(spots, root)])
        if run.congestion is not None and new_gcells and \
                not run.congestion.fits(sorted(set(new_gcells)), run.config.layout.congestion_limit):
            continue

        share = 1.0 - len(off) / max(1, len(loads))
        savings = _load_saving(run, entry, float(entry["stage"]["load"]) * share)
        edit = Edit.clone(clone, item.master, instance, new_net, net, off, place.x, place.y, place.orient)
        candidate.sites = [Site(place.row, place.site, width)]
        candidates.append(_finish(run, candidate, [edit], geometry, savings))
    return candidates


# ------------------------------------------------------------------
# Load relief
# ------------------------------------------------------------------

def weaker_master(run, master: str) -> str | None:
    """The next weaker master of the same function, flavour and pins that dont_use allows."""
    parts = split_master(master)
    own = run.design.masters.get(master)
    if parts is None or own is None:
        return None
    function, drive, ending = parts
    pins = set(own.signal_pins())
    found = []
    for name, other in run.design.masters.items():
        item = split_master(name)
        if item is None or item[0] != function or item[1] >= drive or item[2] != ending:
            continue
        if set(other.signal_pins()) != pins or not allowed(name, run.config.cells):
            continue
        found.append((item[1], name))
    return max(found)[1] if found else None


def load_relief(run, paths: Mapping[tuple[str, str], Mapping[str, Any]]) -> list[Candidate]:
    """Off-path loads of each critical net downsized, one candidate a load.

    The other form of load relief, a buffer for the off-path loads, is the
    buffer candidate of the setup repair."""
    design = run.design
    chosen = []
    for instance, entry in sorted(_path_loads(run, paths).items()):
        net = design.net_name(entry["stage"].get("net") or "")
        if not _free_net(run, net) or entry["before"] is None:
            continue
        on_path = {design.split_pin(load)[0] for load in entry["on_path"]}
        owned: dict[str, list[str]] = {}
        for load in sorted(design.nets[net].loads):
            owner, pin = design.split_pin(load)
            if owner is not None and owner != instance and owner not in on_path:
                owned.setdefault(owner, []).append(pin)
        for owner, pins in sorted(owned.items()):
            if not setup_repair.editable(run, owner) or design.is_register(owner):
                continue
            item = design.instances[owner]
            smaller = weaker_master(run, item.master)
            if smaller is None or not neighbours.in_place(run, "downsize", owner, smaller):
                continue
            # A gate with several inputs on the net takes the drop at each
            old = [_capacitance(run, item.master, pin) for pin in pins]
            new = [_capacitance(run, smaller, pin) for pin in pins]
            if None in old or None in new or sum(old) <= sum(new):
                continue
            outputs = [name for name in design.masters[item.master].signal_pins("OUTPUT") if item.pins.get(name)]
            if outputs and all(_free_net(run, name) for name in item.pins.values()):
                chosen.append((owner, smaller, sum(old) - sum(new), f"{owner}/{outputs[0]}", entry))
    if not chosen:
        return []

    # A downsize slows the load's own paths, which must have margin for it
    slacks = run.pin_slacks(sorted({output for _, _, _, output, _ in chosen}))
    candidates = []
    for owner, smaller, drop, output, entry in chosen:
        worst = [(slacks.get(name, {}).get(output) or {}).get("max") for name in run.scenario_names]
        if any(value is not None and value < DOWNSIZE_MARGIN_PS for value in worst):
            continue
        savings = _load_saving(run, entry, float(entry["stage"]["load"]) - drop)
        candidate = _candidate(run, "downsize", entry["targets"])
        nets = sorted(name for name in design.instances[owner].pins.values() if name)
        candidates.append(_finish(run, candidate, [Edit.swap(owner, smaller)], run.net_geometry(nets), savings,
                                  nets))
    return candidates


# ------------------------------------------------------------------
# Buffer removal
# ------------------------------------------------------------------

def _function(run, instance: str) -> str:
    parts = split_master(run.design.instances[instance].master)
    return parts[0] if parts else ""


def _removable(run, instance: str) -> bool:
    """A start buffer or inverter whose nets may change and whose output reaches no port."""
    design = run.design
    if not _start_cell(run, instance) or not setup_repair.editable(run, instance):
        return False
    if instance in _clone_sources(run):
        return False
    item = design.instances[instance]
    master = design.masters.get(item.master)
    if master is None or len(master.signal_pins("INPUT")) != 1 or len(master.signal_pins("OUTPUT")) != 1:
        return False
    source, output = item.pins.get(master.signal_pins("INPUT")[0]), item.pins.get(master.signal_pins("OUTPUT")[0])
    if not _free_net(run, source) or not _free_net(run, output) or design.nets[source].driver is None:
        return False
    return all(design.split_pin(load)[0] is not None for load in design.nets[output].loads)


def _clone_sources(run) -> set[str]:
    return {edit.source for edit in run.design_inserted.values() if edit.op == "clone"}


def removals(run, path: Mapping[str, Any]) -> list[list[dict[str, Any]]]:
    """Runs of path cells that buffer removal takes: a buffer, an inverter pair or a buffer chain."""
    cells = _cells(run, path)
    found = []
    index = 0
    while index < len(cells):
        entry = cells[index]
        function = _function(run, entry["instance"])
        if not (function.startswith("BUF") or function.startswith("INV")) or not _removable(run, entry["instance"]):
            index += 1
            continue
        run_cells = [entry]
        while index + len(run_cells) < len(cells):
            last, following = run_cells[-1], cells[index + len(run_cells)]
            output = run.design.nets.get(run.design.net_name(last["stage"].get("net") or ""))
            if output is None or len(output.loads) != 1 or following["index"] != last["index"] + 2:
                break
            if _function(run, following["instance"])[:3] != function[:3] or \
                    not _removable(run, following["instance"]):
                break
            run_cells.append(following)
        if function.startswith("INV"):
            for start in range(0, len(run_cells) - 1, 2):
                found.append(run_cells[start:start + 2])
        else:
            found.append(run_cells)
        index += len(run_cells)
    return found


def _strongest_buffer(run, instance: str) -> str | None:
    """The strongest buffer master of the cell's flavour that fits at its own origin, its own included."""
    item = run.design.instances[instance]
    placed = run.sitemap.cell(instance) if run.sitemap is not None else None
    if placed is None:
        return None
    _, _, width = placed
    best = item.master
    for name in stronger_masters(run.design, item.master, run.config.cells):
        if not master_matches(run.config.cells.buffers, name):
            continue
        master = run.design.masters[name]
        sites = master.sites or max(1, round(master.width / run.sitemap.site_width))
        if (sites <= width or run.sitemap.resize_fits(instance, sites)) and \
                neighbours.in_place(run, "buffer_removal", instance, name):
            best = name
    return best


def buffer_removals(run, paths: Mapping[tuple[str, str], Mapping[str, Any]]) -> list[Candidate]:
    """Start buffers, inverter pairs and buffer chains taken off failing paths, when the run allows it."""
    if not run.config.setup.buffer_removal:
        return []
    targets = _targets(run)
    found: dict[tuple[str, ...], dict[str, Any]] = {}
    for (endpoint, scenario), path in sorted(paths.items()):
        stages = path.get("stages", [])
        for group in removals(run, path):
            key = tuple(entry["instance"] for entry in group)
            item = found.setdefault(key, {"group": group, "stages": stages, "targets": set()})
            item["targets"].update(targets.get(endpoint, []))
    candidates = []
    for key, item in sorted(found.items()):
        built = _removal_candidate(run, item["group"], item["stages"], item["targets"])
        if built is not None:
            candidates.append(built)
    return candidates


def _removal_candidate(run, group: list[dict[str, Any]], stages: list[dict[str, Any]],
                       targets: Iterable[int]) -> Candidate | None:
    design = run.design
    first, last = group[0], group[-1]
    driver_index = first["index"] - 2
    if driver_index < 0 or stages[driver_index].get("load") is None or not stages[driver_index].get("instance"):
        return None
    driver = {"stage": stages[driver_index], "before": _input_stage(run, stages, driver_index)}
    chain = len(group) > 1 and _function(run, first["instance"]).startswith("BUF")
    kept = _strongest_buffer(run, first["instance"]) if chain else None
    if chain and kept is None:
        return None
    taken = group[1:] if chain else group
    if not all(neighbours.in_place(run, "buffer_removal", entry["instance"], None) for entry in taken):
        return None

    first_item = design.instances[first["instance"]]
    first_pin = design.masters[first_item.master].signal_pins("INPUT")[0]
    old_input = _capacitance(run, first_item.master, first_pin)
    last_load = float(last["stage"]["load"])
    if chain:
        new_input = _capacitance(run, kept, first_pin)
        load = float(driver["stage"]["load"]) + ((new_input or 0.0) - (old_input or 0.0))
        removed = group[1:]
    else:
        load = float(driver["stage"]["load"]) - (old_input or 0.0) + last_load
        removed = group
    start_arrival = float(driver["stage"]["arrival"])
    wires = float(last["stage"]["arrival"]) - start_arrival - sum(float(entry["stage"]["delay"]) for entry in group)

    savings = {}
    for corner, scenario in _corner_scenarios(run, targets).items():
        cells = [_stage_arc(run, scenario, entry, float(entry["stage"]["load"])) for entry in group]
        now = _stage_arc(run, scenario, driver, float(driver["stage"]["load"]))
        then = _stage_arc(run, scenario, driver, load)
        if None in cells or now is None or then is None:
            savings[corner] = 0.0
            continue
        kept_delay = _stage_arc(run, scenario, first, last_load, kept) if chain else 0.0
        if kept_delay is None:
            savings[corner] = 0.0
            continue
        savings[corner] = max(0.0, sum(cells) + max(0.0, wires) - (then - now) - kept_delay)

    edits = [Edit.swap(first["instance"], kept)] if chain and kept != first_item.master else []
    edits += [Edit.remove(entry["instance"]) for entry in removed]
    if not edits:
        return None
    source = first_item.pins[first_pin]
    nets = {source}
    if chain:
        nets |= {name for name in first_item.pins.values() if name}
    geometry = run.net_geometry(sorted(nets))
    if source in geometry:
        points, root = geometry[source]
        points = dict(points)
        moved = set()
        for entry in removed:
            item = design.instances[entry["instance"]]
            master = design.masters[item.master]
            points.pop(f"{item.name}/{master.signal_pins('INPUT')[0]}", None)
            moved |= set(design.nets[item.pins[master.signal_pins("OUTPUT")[0]]].loads)
        taken = {entry["instance"] for entry in removed}
        for load in sorted(moved):
            if design.split_pin(load)[0] not in taken and design.position(load) is not None:
                points[load] = design.position(load)
        geometry[source] = (points, root)
    if chain:
        output = design.net_name(first["stage"].get("net") or "")
        if output in geometry:
            points, root = geometry[output]
            points = {pin: point for pin, point in points.items() if design.split_pin(pin)[0] not in
                      {entry["instance"] for entry in removed}}
            for load in design.nets[design.net_name(last["stage"].get("net") or "")].loads:
                if design.position(load) is not None:
                    points[load] = design.position(load)
            geometry[output] = (points, root)
    candidate = _candidate(run, "buffer_removal", targets)
    return _finish(run, candidate, edits, geometry, savings, nets)


# ------------------------------------------------------------------
# Launch-flop sizing
# ------------------------------------------------------------------

def flop_master(run, instance: str) -> tuple[str, Site] | None:
    """The weakest stronger master that keeps the shapes of the pins on protected nets and fits in place."""
    design = run.design
    item = design.instances.get(instance)
    if item is None or run.sitemap is None:
        return None
    own = design.masters.get(item.master)
    placed = run.sitemap.cell(instance)
    if own is None or placed is None:
        return None
    held = [pin for pin, net in item.pins.items() if net and not run.protection.net_free(net)]
    row, site, width = placed
    for name in stronger_masters(design, item.master, run.config.cells):
        master = design.masters[name]
        if not all(own.same_pin_shapes(master, pin) for pin in held):
            continue
        sites = master.sites or max(1, round(master.width / run.sitemap.site_width))
        # A mirrored register keeps its lower-left corner, so a wider master
        # would carry its clock pin off the held clock wiring
        if sites != width and neighbours.mirrored(item.orient):
            continue
        if sites > width and not run.sitemap.resize_fits(instance, sites):
            continue
        if not neighbours.in_place(run, "flop_resize", instance, name):
            continue
        return name, Site(row, site + width, sites - width) if sites > width else Site(row, site, 0)
    return None


def flop_resizes(run, paths: Mapping[tuple[str, str], Mapping[str, Any]]) -> list[Candidate]:
    """Launch registers of failing paths sized in place, their clock nets left as they are."""
    targets = _targets(run)
    found: dict[str, set[int]] = {}
    for (endpoint, _), path in sorted(paths.items()):
        for entry in _cells(run, path):
            instance = entry["instance"]
            if run.design.is_register(instance) and setup_repair.editable(run, instance):
                found.setdefault(instance, set()).update(targets.get(endpoint, []))
    candidates = []
    for instance, ids in sorted(found.items()):
        sized = flop_master(run, instance)
        if sized is None:
            continue
        name, site = sized
        item = run.design.instances[instance]
        own, stronger = run.design.masters[item.master], run.design.masters[name]
        nets = sorted(net for net in item.pins.values() if _free_net(run, net))
        reshaped = sorted(net for pin, net in item.pins.items() if _free_net(run, net)
                          and not own.same_pin_shapes(stronger, pin))
        candidate = _candidate(run, "flop_resize", ids)
        candidate.edits = [Edit.swap(instance, name)]
        candidate.nets = nets
        candidate.sites = [site] if site.width else []
        geometry = swapped_geometry(run, run.net_geometry(reshaped), candidate.edits)
        candidate.gcells = wiring_gcells(run, geometry)
        run.set_geometry(candidate, geometry)
        candidates.append(candidate)
    return candidates


# ------------------------------------------------------------------
# Reasons
# ------------------------------------------------------------------

def explain(run, violation, reason: Reason) -> Reason:
    """buffer_removal_off in place of path_exhausted where only a removal of start cells is left."""
    if run.config.setup.buffer_removal or violation.kind not in MAX_KINDS:
        return reason
    paths = run.paths(violation.pin, "max", violation.scenario, 1)
    if not paths:
        return reason
    cells = sorted({plain(entry["instance"]) for group in removals(run, paths[0]) for entry in group})
    if not cells:
        return reason
    return make_reason("buffer_removal_off", cells=cells, startpoint=paths[0].get("startpoint") or "")
