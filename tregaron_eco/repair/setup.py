# ------------------------------------------------------------------
# setup.py  Setup repair by Vt swap, resizing and buffering
# ------------------------------------------------------------------

from __future__ import annotations

import math
from typing import Any, Iterable

from tregaron_eco import neighbours
from tregaron_eco.model import MAX_KINDS, MIN_KINDS, Candidate, Cost, Edit, Site
from tregaron_eco.ranking import SetupQueue, independent, sites_overlap
from tregaron_eco.reasons import Reason, make_reason
from tregaron_eco.report import setup_trials_text
from tregaron_eco.repair import (allowed, block_class, flavour_of, plain, route_dropped, stronger_masters,
                                  swapped_geometry, with_flavour)
from tregaron_eco.repair import hold as hold_repair
from tregaron_eco.repair import cut, levers, shifts, side

PATHS_PER_ENDPOINT = 3
COMBINED_SIZES     = 4
WIRE_CUT_SHARE     = 0.3
SHARED_SHARE       = 0.5
BATCH_PRIOR        = 64
PATH_GAP_PS        = 0.5

# A path's first stage comes without its clock pin, so a launch register's
# arc is read at this clock slew, typical of the blocks' leaf nets
LAUNCH_CLOCK_SLEW_PS = 25.0


# ------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------

def failing_endpoints(run) -> dict[str, dict[str, float]]:
    """Failing max-side endpoints: pin -> {scenario: slack}."""
    found: dict[str, dict[str, float]] = {}
    for name in run.scenario_names:
        for pin, sides in run.state[name].items():
            value = sides.get("max")
            if value is not None and value < 0.0:
                found.setdefault(pin, {})[name] = value
    return found


def path_cells(run, path: dict[str, Any]) -> list[tuple[str, dict[str, Any]]]:
    """(instance, stage) of each cell output on a path, clock stages left out."""
    cells = []
    for stage in path.get("stages", []):
        if stage.get("clock") or not stage.get("instance") or stage.get("load") is None:
            continue
        cells.append((run.design.instance_name(stage["instance"]), stage))
    return cells


def vt_swap_master(run, instance: str) -> str | None:
    """The next flavour of the instance's master with equal pin shapes, or None."""
    item = run.design.instances.get(instance)
    if item is None:
        return None
    order = run.config.cells.vt_order
    index = flavour_of(item.master, order)
    if index is None or index + 1 >= len(order):
        return None
    target = with_flavour(item.master, order, index + 1)
    own, other = run.design.masters.get(item.master), run.design.masters.get(target)
    if other is None or own is None or not own.shapes or own.shapes != other.shapes:
        return None
    # A swap of HAxp5 between flavours crashed the timer in the fanout search
    # that follows it (Search::isEndpoint), so dont_use masters stay out of
    # reach even for a flavour step.
    if not allowed(target, run.config.cells):
        return None
    if not neighbours.in_place(run, "vt_swap", instance, target):
        return None
    return target


def resize_master(run, instance: str) -> tuple[str, Site] | None:
    """The weakest stronger master that fits at the cell's own origin, with the sites it adds."""
    item = run.design.instances.get(instance)
    if item is None or run.sitemap is None:
        return None
    placed = run.sitemap.cell(instance)
    own = run.design.masters.get(item.master)
    if placed is None or own is None:
        return None
    row, site, width = placed
    for name in stronger_masters(run.design, item.master, run.config.cells):
        master = run.design.masters[name]
        sites = master.sites or max(1, round(master.width / run.sitemap.site_width))
        if sites > width and not run.sitemap.resize_fits(instance, sites):
            continue
        if not neighbours.in_place(run, "resize", instance, name):
            continue
        return name, Site(row, site + width, sites - width) if sites > width else Site(row, site, 0)
    return None


def shift_fits(run, instance: str, reach=None) -> bool:
    """True where shifts are on and a stronger master fits once the cell or its neighbours shift."""
    if not getattr(run.config.setup, "shifts", False) or run.design.is_register(instance):
        return False
    reach = reach or shifts.reach_of(run, shifts.round_frozen(run))
    return shifts.shifted_resize(run, instance, reach) is not None


def editable(run, instance: str) -> bool:
    item = run.design.instances.get(instance)
    if item is None or block_class(item.cls):
        return False
    return run.protection.instance_free(instance)


def cell_states(run, path: dict[str, Any]) -> dict[str, list[str]]:
    """Cells of a path by why no candidate acts on them."""
    states = {"fastest": [], "no_room": [], "protected": []}
    tried = getattr(run, "setup_tried", None) or {}
    rejected = []
    for instance, _ in path_cells(run, path):
        for entry in tried.get(plain(instance), []):
            rejected.append({"cell": plain(instance), **entry})
        if not editable(run, instance):
            states["protected"].append(plain(instance))
        elif vt_swap_master(run, instance) is None and resize_master(run, instance) is None \
                and not shift_fits(run, instance):
            item = run.design.instances[instance]
            if stronger_masters(run.design, item.master, run.config.cells):
                states["no_room"].append(plain(instance))
            else:
                states["fastest"].append(plain(instance))
    found = {key: sorted(set(value)) for key, value in states.items()}
    if rejected:
        found["rejected"] = rejected
    refused = _refused(run, [instance for instance, _ in path_cells(run, path)])
    if refused:
        found["front_end"] = refused
    return found


def _refused(run, cells: list[str]) -> list[dict[str, Any]]:
    """Levers refused on the cells for front-end markers this round, with the cell whose markers would change."""
    wanted = set(cells)
    found = []
    refusals = dict(getattr(run, "front_end_earlier", None) or {})
    refusals.update(getattr(run, "front_end_refused", None) or {})
    for (kind, subject), refusal in sorted(refusals.items()):
        if subject in wanted:
            found.append(dict(refusal.to_json(), cell=plain(subject), kind=kind,
                              marked=plain(refusal.cell or subject)))
    return found


def _candidate(run, kind: str, edits: list[Edit], targets: Iterable[int], nets: Iterable[str]) -> Candidate:
    candidate = Candidate(id=run.ids.next(), kind=kind, edits=edits, targets=sorted(set(targets)),
                          nets=sorted(set(nets)))
    run.count_candidate()
    return candidate


def _instance_nets(run, instance: str) -> list[str]:
    item = run.design.instances[instance]
    return sorted(net for net in item.pins.values() if net)


def _off_path_buffer(run, stage: dict[str, Any], on_path: str | None, targets: list[int]) -> Candidate | None:
    """Moves the loads of a critical net that are off the path behind a new buffer."""
    from tregaron_eco.repair import electrical
    net = run.design.net_name(stage.get("net") or "")
    item = run.design.nets.get(net)
    if item is None or not run.protection.net_free(net) or len(item.loads) < 3:
        return None
    on = run.design.pin_name(on_path) if on_path else None
    off = [load for load in item.loads if load != on and not run.design.is_port(load)
           and run.design.position(load) is not None]
    if len(off) < 2 or on is None:
        return None
    return electrical.split_candidate(run, net, [off], "buffer", targets)


def _launch_stage(run, instance: str, stage: dict[str, Any]) -> dict[str, Any] | None:
    """The clock pin of a path's launch register as the stage before its output, at a nominal slew."""
    if not run.design.is_register(instance):
        return None
    master = run.design.master_of(instance)
    clock = next((pin for pin, (_, use) in sorted(master.pins.items())
                  if use.upper() == "CLOCK" or pin in ("CLK", "CK")), None) if master else None
    if clock is None:
        return None
    return {"instance": stage.get("instance"), "pin": f"{stage.get('instance')}/{clock}",
            "slew": LAUNCH_CLOCK_SLEW_PS, "clock": True}


def driver_stages(run, stages: list[dict[str, Any]],
                  position: int | None) -> tuple[dict[str, Any], dict[str, Any] | None] | None:
    """The output stage of the cell that drives a path cell's input, with that cell's own input stage."""
    if position is None or position < 2 or stages[position - 1].get("instance") != stages[position].get("instance"):
        return None
    driver = stages[position - 2]
    if not driver.get("instance") or driver.get("load") is None or driver.get("clock"):
        return None
    return driver, levers._input_stage(run, stages, position - 2)


def build(run, endpoints: dict[str, dict[str, float]]) -> list[Candidate]:
    """Candidates from the cells of every failing path in every scenario."""
    by_instance: dict[str, list[int]] = {}
    stages: dict[str, tuple[dict[str, Any], str | None]] = {}
    paths_seen: dict[tuple[str, str], dict[str, Any]] = {}
    by_pin = run.table.by_pin(MAX_KINDS)
    run.setup_stages = {}
    run.setup_drivers = {}
    run.swap_sides = {}
    run.setup_near = {}
    run.setup_extra = {}
    for pin, scenarios in sorted(endpoints.items()):
        targets = [violation.id for violation in by_pin.get(pin, [])]
        # An endpoint that met at the start fails only after a wiring round
        # that is being repaired forward; it has no violation to target.
        covered = {violation.scenario for violation in by_pin.get(pin, [])}
        extra = {(scenario, pin) for scenario in scenarios if scenario not in covered}
        # The corners of one mode time the same logic path, so each mode's
        # worst corner stands for the others.
        worst: dict[str, str] = {}
        for scenario in scenarios:
            mode = run.mode_of(scenario)
            if mode not in worst or scenarios[scenario] < scenarios[worst[mode]]:
                worst[mode] = scenario
        for scenario in sorted(worst.values()):
            if run.out_of_time():
                break
            for path in run.paths(pin, "max", scenario, PATHS_PER_ENDPOINT):
                if path.get("slack", 0.0) >= 0.0:
                    continue
                paths_seen.setdefault((pin, scenario), path)
                cells = path_cells(run, path)
                run.setup_near.setdefault((pin, scenario), []).append(
                    (float(path["slack"]), frozenset(instance for instance, _ in cells)))
                for index, (instance, stage) in enumerate(cells):
                    if not editable(run, instance):
                        continue
                    by_instance.setdefault(instance, []).extend(targets)
                    if extra:
                        run.setup_extra.setdefault(instance, set()).update(extra)
                    position = path["stages"].index(stage) if stage in path["stages"] else None
                    following = path["stages"][position + 1:] if position is not None else []
                    load = next((item["pin"] for item in following if item.get("load") is None), None)
                    before = path["stages"][position - 1] if position else None
                    if before is None:
                        before = _launch_stage(run, instance, stage)
                    stages.setdefault(instance, (stage, load))
                    driver = driver_stages(run, path["stages"], position)
                    if driver is not None and instance not in run.setup_stages:
                        run.setup_drivers[instance] = driver
                    run.setup_stages.setdefault(instance, (stage, before, scenario))
    run.setup_paths = paths_seen

    # Resizing with shifts, where a stronger master does not fit at the origin
    reach = None
    if getattr(run.config.setup, "shifts", False) and not run.wire_free:
        reach = shifts.reach_of(run, shifts.round_frozen(run))

    candidates = []
    for instance in sorted(by_instance):
        targets = by_instance[instance]
        master = vt_swap_master(run, instance)
        if master is not None:
            # The swap changes the input capacitance its drivers see, so its
            # nets are its own for batching, though none of them is routed.
            candidates.append(_candidate(run, "vt_swap", [Edit.swap(instance, master)], targets,
                                         _instance_nets(run, instance)))
        if run.wire_free:
            continue
        # A register is sized by flop_resize alone, which keeps its clock net's wiring.
        resized = None if run.design.is_register(instance) else resize_master(run, instance)
        if resized is not None:
            name, site = resized
            candidate = _candidate(run, "resize", [Edit.swap(instance, name)], targets,
                                   _instance_nets(run, instance))
            candidate.sites = [site] if site.width else []
            # The resized cell's nets are routed again, so they are estimated.
            run.set_geometry(candidate, swapped_geometry(run, run.net_geometry(candidate.nets), candidate.edits))
            candidates.append(candidate)
        elif reach is not None and not run.design.is_register(instance):
            shifted = shifts.candidate(run, instance, targets, reach, _candidate)
            if shifted is not None:
                candidates.append(shifted)
        stage, load = stages[instance]
        buffered = _off_path_buffer(run, stage, load, targets)
        if buffered is not None:
            candidates.append(buffered)
        net = run.design.net_name(stage.get("net") or "")
        if net in run.design.nets and run.protection.net_free(net):
            from tregaron_eco.repair import electrical
            candidates += electrical.wire_cut_candidates(run, net, "buffer", targets)
    if not run.wire_free:
        candidates += levers.pin_swaps(run, paths_seen)
        candidates += levers.clones(run, paths_seen)
        candidates += levers.load_relief(run, paths_seen)
        candidates += levers.buffer_removals(run, paths_seen)
        candidates += levers.flop_resizes(run, paths_seen)
    if run.config.setup.cuts:
        candidates += cut.candidates(run, candidates)
    return candidates


# ------------------------------------------------------------------
# Combined candidate
# ------------------------------------------------------------------

def combined(run, candidate: Candidate, failures: list) -> tuple[Candidate, Any] | None:
    """The candidate with a hold delay at the short path's endpoint, tried as one."""
    if run.wire_free or candidate.kind == "cut":
        return None
    pins = sorted({failure.pin for failure in failures if failure.check == "min"})
    if len(pins) != 1:
        return None
    endpoint = pins[0]
    if not hold_repair._pin_free(run, endpoint):
        return None
    # The delay's cell is named after the candidate it joins, after that candidate's own new cells
    added = sum(1 for edit in candidate.edits if edit.op in ("insert", "clone"))
    for master in hold_repair.delay_masters(run)[:COMBINED_SIZES]:
        delay = hold_repair.delay_candidate(run, endpoint, [master], candidate.targets,
                                            names=(candidate.id, added))
        if delay is None:
            return None
        joined = Candidate(id=candidate.id, kind=candidate.kind, edits=candidate.edits + delay.edits,
                           targets=candidate.targets, nets=sorted(set(candidate.nets) | set(delay.nets)),
                           sites=delay.sites, gcells=delay.gcells, parts=[candidate.kind, "delay"])
        run.geometry[joined.id] = {**run.geometry.get(candidate.id, {}), **run.geometry.pop(delay.id, {})}
        joined.estimated = sorted(run.geometry[joined.id])
        outcome = run.try_candidates([joined])
        if outcome.error:
            return None
        if outcome.passed:
            return joined, outcome
        if any(failure.check != "min" for failure in outcome.failures):
            return None
    return None


# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

def _worsen(failure) -> Reason:
    return make_reason("would_worsen", pin=failure.pin or "WNS", scenario=failure.scenario,
                       start=failure.start, predicted=failure.value)


def _note(run, candidate: Candidate, reason: Reason) -> None:
    candidate.status = "rejected"
    candidate.reason = reason
    # A candidate that worsens something is one of the path's rejected
    # candidates, which the reason of the violation left names in the end.
    if reason.code == "would_worsen":
        return
    for violation_id in candidate.targets:
        violation = run.table.by_id(violation_id)
        if violation.reason is None:
            run.table.set_reason(violation_id, reason)


def _area_change(run, candidate: Candidate) -> float:
    total = 0.0
    for edit in candidate.edits:
        if edit.op == "remove":
            old = run.design.master_of(edit.instance)
            total -= old.width * old.height if old else 0.0
            continue
        master = run.design.masters.get(edit.master) if edit.master else None
        if master is None:
            continue
        if edit.op == "swap":
            old = run.design.master_of(edit.instance)
            total += master.width * master.height - (old.width * old.height if old else 0.0)
        elif edit.op in ("insert", "clone"):
            total += master.width * master.height
    return total


def _budget_reason(run, candidate: Candidate, code: str, cost: Cost) -> Reason:
    budget = run.ledger.area if code == "area_budget" else run.ledger.leakage
    amount = cost.area if code == "area_budget" else cost.leakage
    return make_reason(code, candidate=candidate.id, cost=amount, left=budget.left("setup"))


def _pin_of(name: str) -> str:
    return name.rsplit("/", 1)[-1]


def _arc_key(scenario: str, master: str, source: str, target: str, edge: str, slew: float, load: float) -> tuple:
    return (scenario, master, source, target, edge, round(slew, 1), round(load, 2))


def _arc_delay(run, scenario: str, master: str, source: str, target: str, edge: str,
               slew: float, load: float) -> float | None:
    """A cell arc's delay (ps) from the scenario's Liberty, None if it has none."""
    key = _arc_key(scenario, master, source, target, edge, slew, load)
    cache = run.arc_cache
    if key not in cache:
        try:
            reply = run.pool.scenario[scenario].call("cell_delay", {
                "master": master, "from": source, "to": target, "slew": key[5], "load": key[6]})
            value = reply.get(edge, {}).get("delay")
            cache[key] = None if value is None else float(value)
        except Exception:
            cache[key] = None
    return cache[key]


def _fetch_arcs(run, wanted: dict[str, list[tuple]]) -> None:
    """Reads arc delays into the cache with one request to each scenario's worker."""
    cache = run.arc_cache
    requests = {}
    for scenario, keys in wanted.items():
        keys = sorted({key for key in keys if key not in cache})
        if keys:
            requests[scenario] = keys
    if not requests:
        return
    workers = {scenario: run.pool.scenario[scenario] for scenario in requests}
    args = {scenario: {"queries": [{"master": key[1], "from": key[2], "to": key[3], "slew": key[5],
                                    "load": key[6]} for key in keys]}
            for scenario, keys in requests.items()}
    results, _ = run.pool.gather(workers, "cell_delays", args, run.round_number, strict=False)
    for scenario, keys in requests.items():
        replies = (results.get(scenario) or {}).get("delays") or [None] * len(keys)
        for key, reply in zip(keys, replies):
            value = (reply or {}).get(key[4], {}).get("delay")
            cache[key] = None if value is None else float(value)


def _source_net(candidate: Candidate) -> str | None:
    return next((edit.from_net for edit in candidate.edits if edit.op == "insert" and edit.from_net), None)


def _load_share(run, candidate: Candidate) -> float:
    """The share of its driver's load that a buffer candidate leaves on the driver."""
    net = run.design.nets.get(_source_net(candidate) or "")
    loads = len(net.loads) if net else 0
    taken = sum(len(edit.loads) for edit in candidate.edits if edit.op == "insert")
    if not loads:
        return 1.0
    if taken >= loads:
        # A long wire cut: the driver keeps the wire up to the buffer.
        return WIRE_CUT_SHARE
    return max(0.0, 1.0 - taken / loads)


def _stage_arcs(run, candidate: Candidate, scenario: str) -> tuple[tuple, tuple] | None:
    """Cache keys of the stage's arc as it is and as the candidate would make it."""
    instance = candidate.edits[0].instance if candidate.edits[0].op == "swap" else None
    if instance is None:
        instance = _driver_instance(run, candidate)
    found = run.setup_stages.get(run.design.instance_name(instance)) if instance else None
    if found is None:
        return None
    stage, before, _ = found
    if before is None or before.get("instance") != stage.get("instance") or stage.get("load") is None:
        return None
    old = stage.get("master")
    if not old:
        return None
    slew = float(before.get("slew") or 0.0)
    load = float(stage["load"])
    source, target, edge = _pin_of(before["pin"]), _pin_of(stage["pin"]), stage["edge"]
    now = _arc_key(scenario, old, source, target, edge, slew, load)
    if candidate.edits[0].op == "swap":
        then = _arc_key(scenario, candidate.edits[0].master, source, target, edge, slew, load)
    else:
        then = _arc_key(scenario, old, source, target, edge, slew, load * _load_share(run, candidate))
    return now, then


def stage_gain(run, candidate: Candidate, scenario: str) -> float:
    """Estimated delay saved (ps) on the candidate's own path stage at the scenario's corner.

    A swap is timed with the new master at the stage's input slew and
    output load; a buffer with the driver's own master at the load it keeps.
    The effect on the stages before it is left to the trial."""
    if candidate.kind in levers.KINDS or candidate.kind == "cut":
        return levers.stage_gain(run, candidate, scenario)
    arcs = _stage_arcs(run, candidate, scenario)
    if arcs is None:
        return 0.0
    now, then = (_arc_delay(run, *key) for key in arcs)
    if now is None or then is None:
        return 0.0
    return max(0.0, now - then)


def _prefetch(run, candidates: list[Candidate]) -> None:
    """Every arc that the candidates' estimates read, one request for each scenario."""
    wanted: dict[str, list[tuple]] = {}
    for scenario in _corner_scenarios(run):
        for candidate in candidates:
            arcs = _stage_arcs(run, candidate, scenario)
            if arcs is not None:
                wanted.setdefault(scenario, []).extend(arcs)
    _fetch_arcs(run, wanted)


def _corner_scenarios(run) -> list[str]:
    found = {}
    for scenario in run.scenario_names:
        found.setdefault(run.corner_of(scenario), scenario)
    return list(found.values())


def _driver_instance(run, candidate: Candidate) -> str | None:
    net = run.design.nets.get(_source_net(candidate) or "")
    if net is None or not net.driver:
        return None
    return run.design.split_pin(net.driver)[0]


def _speeds_up(run, candidate: Candidate) -> list[str]:
    """The cells on the path that the candidate makes faster, in database spelling."""
    cells = []
    for edit in candidate.edits:
        # Cells that a shift pushes aside are not on the path
        if edit.op == "move":
            continue
        cell = edit.source or edit.instance
        if edit.op == "insert":
            cell = _driver_instance(run, candidate) or edit.instance
        cells.append(run.design.instance_name(cell))
    return cells


def _target_endpoints(run, candidate: Candidate) -> list[tuple[str, str]]:
    """(scenario, pin) of each target violation, then of each failing endpoint on the candidate's
    paths that holds no violation of the start."""
    found = [(violation.scenario, violation.pin)
             for violation in (run.table.by_id(violation_id) for violation_id in candidate.targets)]
    table = getattr(run, "setup_extra", None) or {}
    return found + sorted(set().union(*(table.get(cell, set()) for cell in _speeds_up(run, candidate))))


def _reaches(run, candidate: Candidate, pin: str, scenario: str) -> bool | None:
    """Whether the candidate's cells lie on every path read to the endpoint near its worst slack.

    A path counts as near when its slack, read at the draw, is within
    PATH_GAP_PS of the endpoint's worst slack as it now stands. A change
    that misses one of them cannot raise the endpoint alone. None where the
    endpoint's paths were not read in the scenario, or where no cell of the
    candidate lies on them (an off-path load)."""
    paths = (getattr(run, "setup_near", None) or {}).get((pin, scenario))
    now = run.state.get(scenario, {}).get(pin, {}).get("max")
    if not paths or now is None:
        return None
    mine = set(_speeds_up(run, candidate))
    if not any(cells & mine for _, cells in paths):
        return None
    return all(cells & mine for slack, cells in paths if slack <= now + PATH_GAP_PS)


def estimate(run, candidate: Candidate, corner_gain: dict[str, float]) -> dict[str, float]:
    """Predicted TNS recovered in each scenario: the stage's saving, capped at each failing target's slack.

    A candidate that misses a path near the endpoint's worst slack cannot
    raise that slack alone, so it gains nothing there until the paths it
    misses have been repaired. With setup.near_paths off that test is not
    made, so such a candidate can still be drawn into a batch with those on
    the other near paths."""
    near = run.config.setup.near_paths
    gains: dict[str, float] = {}
    for scenario, pin in _target_endpoints(run, candidate):
        value = run.state.get(scenario, {}).get(pin, {}).get("max")
        if value is None or value >= 0.0 or (near and _reaches(run, candidate, pin, scenario) is False):
            continue
        saved = corner_gain.get(run.corner_of(scenario), 0.0)
        gains[scenario] = gains.get(scenario, 0.0) + min(-value, saved)
    return gains


def _corner_gains(run, candidate: Candidate) -> dict[str, float]:
    return {run.corner_of(scenario): stage_gain(run, candidate, scenario) for scenario in _corner_scenarios(run)}


def _failing_targets(run, candidate: Candidate) -> set[str]:
    pins = set()
    for violation_id in candidate.targets:
        violation = run.table.by_id(violation_id)
        value = run.state.get(violation.scenario, {}).get(violation.pin, {}).get("max")
        if value is not None and value < 0.0:
            pins.add(violation.pin)
    return pins


def _needs(run, candidate: Candidate) -> dict[tuple[str, str], float]:
    """The negative slack (ps) of each failing target of the candidate, by (scenario, pin)."""
    found = {}
    for scenario, pin in _target_endpoints(run, candidate):
        value = run.state.get(scenario, {}).get(pin, {}).get("max")
        if value is not None and value < 0.0:
            found[(scenario, pin)] = -value
    return found


def edit_lists(run, candidate: Candidate) -> dict[str, list[str]]:
    """Every instance and net that the candidate edits, adds or re-pins, off-path loads included.

    A swapped cell's nets are listed because the drivers of its inputs see
    its new input capacitance."""
    design = run.design
    instances: set[str] = set()
    nets: set[str] = set(candidate.nets)

    def owners(loads: Iterable[str]) -> set[str]:
        return {owner for owner in (design.split_pin(load)[0] for load in loads) if owner is not None}

    for edit in candidate.edits:
        name = design.instance_name(edit.instance)
        instances.add(name)
        item = design.instances.get(name)
        if edit.op in ("swap", "move", "remove", "swap_pins") and item is not None:
            nets |= {net for net in item.pins.values() if net}
        if edit.op == "remove" and item is not None:
            for net in item.pins.values():
                driven = design.nets.get(net or "")
                if driven is not None and design.split_pin(driven.driver or "")[0] == name:
                    instances |= owners(driven.loads)
        if edit.op in ("insert", "clone"):
            nets |= {edit.net, design.net_name(edit.from_net or "")}
            instances |= owners(edit.loads)
        if edit.op == "clone" and edit.source:
            source = design.instance_name(edit.source)
            instances.add(source)
            master = design.master_of(source)
            inputs = master.signal_pins("INPUT") if master else []
            nets |= {design.instances[source].pins.get(pin) for pin in inputs if source in design.instances}
    return {"instances": sorted(instances), "nets": sorted(net for net in nets if net)}


def batch_limit(run) -> int:
    """Members of the next setup batch, from the share of members the round has rejected.

    A batch with one member that fails costs about two trials for each
    halving, so where many members fail, smaller batches take fewer
    trials. The size is that of two-stage group testing at the round's
    failure share, about one over its square root. The share starts as
    one member in BATCH_PRIOR, so a round's first batch holds eight."""
    members = getattr(run, "setup_members", None) or {}
    accepted = members.get("accepted", 0)
    rejected = members.get("rejected", 0)
    share = (rejected + 1) / (accepted + rejected + BATCH_PRIOR)
    return max(1, min(run.config.rounds.batch, int(round(1.0 / math.sqrt(share)))))


def _batch(run, ordered: list[Candidate],
           savings: dict[int, dict[str, float]] | None = None) -> tuple[list[Candidate], list[Candidate]]:
    """The next batch in rank order, and the candidates the ledger refused.

    Candidates in a batch have edit lists that do not meet and share no
    site or GCell. They may
    share failing endpoints, but a candidate joins only while the
    endpoints it targets still need at least half of its estimated saving
    after the members before it, so that a batch holds no member that the
    estimate already finds redundant."""
    ledger = run.ledger
    batch: list[Candidate] = []
    refused: list[Candidate] = []
    pending = Cost()
    planned: dict[tuple[str, str], float] = {}
    limit = batch_limit(run)
    for candidate in ordered:
        if len(batch) >= limit:
            break
        if not candidate.touches:
            candidate.touches = edit_lists(run, candidate)
        if not all(independent(candidate, taken) for taken in batch):
            continue
        needs = _needs(run, candidate)
        gains = (savings or {}).get(candidate.id, {})
        full = left = 0.0
        for key, need in needs.items():
            saving = gains.get(run.corner_of(key[0]), 0.0)
            full += min(saving, need)
            left += min(saving, max(0.0, need - planned.get(key, 0.0)))
        if savings is not None and full > 0.0 and left < SHARED_SHARE * full:
            continue
        code = ledger.check("setup", pending + candidate.cost)
        if code is not None:
            ledger.refuse("setup", code)
            _note(run, candidate, _budget_reason(run, candidate, code, candidate.cost))
            refused.append(candidate)
            continue
        pending = pending + candidate.cost
        for key in needs:
            planned[key] = planned.get(key, 0.0) + gains.get(run.corner_of(key[0]), 0.0)
        batch.append(candidate)
    return batch, refused


def repair(run) -> None:
    # Reasons are given again by the round that leaves a violation last,
    # and a drop after routing keeps its reason unless this round gives another
    for violation in run.table.violations(MAX_KINDS):
        if violation.reason is None or violation.reason.code != "route_failed":
            run.table.set_reason(violation.id, None)
    run.setup_members = {"accepted": 0, "rejected": 0}
    # A cell swapped in one draw can go a flavour further in the next, and
    # paths change as cells speed up, so candidates are drawn again until
    # a draw accepts nothing or the round's counted work is spent.
    number = 0
    while True:
        endpoints = failing_endpoints(run)
        if not endpoints:
            run.stop_round("converged")
            return
        limit = "wall_clock" if run.out_of_time() else run.count_limit("draws", "trials", "candidates")
        if limit is not None:
            run.stop_round(limit)
            reason = _stop_reason(run, limit, 0)
            for violation in run.table.violations(MAX_KINDS):
                if violation.pin in endpoints and violation.reason is None:
                    run.table.set_reason(violation.id, reason)
            return
        run.queue_left.pop("setup", None)
        number += 1
        run.count_work("draws")
        before = {kind: dict(counts, left_out=dict(counts["left_out"]))
                  for kind, counts in run.setup_trials.get(run.round_number, {}).items()}
        accepted = _draw(run, endpoints)
        counts = _draw_counts(before, run.setup_trials.get(run.round_number, {}))
        trials = setup_trials_text(counts)
        # The accepted count stays the line's last word, which the log's readers take
        run.log(f"round {run.round_number}: setup draw {number} over {len(endpoints)} failing endpoints"
                + (f", {trials};" if trials else "") + f" accepted {accepted}")
        if not accepted:
            run.stop_round("converged")
            return


def _stop_reason(run, limit: str, candidates: int) -> Reason:
    """The reason of a violation that the round's repair left when it stopped on a limit."""
    if limit == "wall_clock":
        return make_reason("time_limit", round=run.round_number, candidates=candidates)
    return make_reason("work_limit", round=run.round_number, limit=limit,
                       count=int(getattr(run.config.repair, limit)), candidates=candidates)


def _trials_spent(run) -> bool:
    """True once the round may try no further setup batch, on its trial count or its wall clock."""
    if run.out_of_time():
        return True
    if run.count_limit("trials") is not None:
        run.stop_round("trials")
        return True
    return False


def _tried(run, candidate: Candidate, reason: dict[str, Any]) -> None:
    """Keeps a rejected candidate under each cell it edits, for the reason of a path left."""
    tried = getattr(run, "setup_tried", None)
    if tried is None:
        return
    for edit in candidate.edits:
        if edit.op == "move":
            continue
        cell = edit.source if getattr(edit, "source", None) else edit.instance
        if edit.op == "insert":
            cell = _driver_instance(run, candidate) or edit.instance
        entry = {"kind": candidate.kind, "master": edit.master or "", "reason": reason}
        found = tried.setdefault(plain(run.design.instance_name(cell)), [])
        if entry not in found:
            found.append(entry)


def _rewired_nets(run, candidate: Candidate) -> set[str]:
    """Nets whose connections the candidate's edits change; a swap of master changes none."""
    nets: set[str] = set()
    for edit in candidate.edits:
        if edit.op in ("swap", "move"):
            continue
        nets.update(net for net in (edit.net, edit.from_net) if net)
        item = run.design.instances.get(edit.instance)
        if item is not None and edit.op in ("swap_pins", "remove"):
            nets.update(net for pin, net in item.pins.items()
                        if net and (edit.op == "remove" or pin in edit.pins))
    return nets


def _signature(candidate: Candidate) -> tuple:
    """The candidate's edits, without the names of new cells, to know it again in a later draw."""
    return tuple((edit.op, edit.instance if edit.op != "insert" else "", edit.master or "",
                  edit.from_net or "", tuple(edit.loads)) for edit in candidate.edits)


def _draw(run, endpoints: dict[str, dict[str, float]]) -> int:
    """One draw of candidates from the failing paths, tried until none is left; the number accepted."""
    candidates = build(run, endpoints)
    ledger = run.ledger
    area_allowance = max(ledger.area.limit, 1e-9)
    leakage_allowance = max(ledger.leakage.limit, 1e-9)

    # Each candidate's saving on its own stage, from Liberty, once; its
    # cost from the masters. Neither needs a trial.
    savings: dict[int, dict[str, float]] = {}
    pool: list[Candidate] = []
    refused_before = run.setup_refused.setdefault(run.round_number, set())
    for candidate in candidates:
        dropped = route_dropped(run, candidate.edits)
        if dropped is not None:
            refused_before.add(_signature(candidate))
            _note(run, candidate, dropped)
            _tried(run, candidate, dropped.to_json())
    _prefetch(run, [candidate for candidate in candidates if _signature(candidate) not in refused_before])
    for candidate in candidates:
        if run.out_of_time():
            break
        if _signature(candidate) in refused_before:
            candidate.status = "rejected"
            continue
        candidate.cost = Cost(_area_change(run, candidate), run.leakage_change([candidate]))
        savings[candidate.id] = _corner_gains(run, candidate)
        if max(savings[candidate.id].values(), default=0.0) <= 0.0:
            candidate.status = "rejected"
            continue
        pool.append(candidate)

    # Candidates whose estimated loss on side paths alone breaks the rule
    # take no trial, and the next draw builds them again
    refusals = side.left_out(run, pool)
    for candidate in pool:
        reason = refusals.get(candidate.id)
        if reason is not None:
            _note(run, candidate, reason)
            count_left_out(run, candidate, reason.code)
            run.log(f"round {run.round_number}: setup {candidate.kind} {candidate.id} left out, {reason.text()}")
    pool = [candidate for candidate in pool if candidate.id not in refusals]

    # A removal's trial searches the cones again, so removals wait until the
    # draw's other candidates are spent and go to the endpoints still failing
    removals = [candidate for candidate in pool if candidate.kind == "buffer_removal"]
    pool = [candidate for candidate in pool if candidate.kind != "buffer_removal"]

    # Batches in the order of the estimate, scored again from the slacks
    # that the committed batches leave
    count = 0
    while (pool or removals) and not _trials_spent(run):
        if not pool:
            pool, removals = removals, []
        queue = SetupQueue(area_allowance, leakage_allowance)
        for candidate in pool:
            candidate.gain = estimate(run, candidate, savings[candidate.id])
            if math.fsum(candidate.gain.values()) > 1e-6:
                queue.add(candidate)
            else:
                candidate.status = "rejected"
        pool = queue.ordered()
        if not pool:
            continue
        batch, refused = _batch(run, pool, savings)
        taken = {candidate.id for candidate in batch + refused}
        pool = [candidate for candidate in pool if candidate.id not in taken]
        if not batch:
            if not refused:
                pool = []
            continue
        # A removal's nets are read before it is applied, while its cell exists
        rewired_of = {candidate.id: _rewired_nets(run, candidate) for candidate in batch}
        accepted, rejected = run.accept_batch(batch, "setup", require_gain=True)
        count += len(accepted)
        for candidate in accepted:
            count_trial(run, candidate, "accepted")
        members = getattr(run, "setup_members", None) or {"accepted": 0, "rejected": 0}
        run.setup_members = members
        members["accepted"] += len(accepted)
        members["rejected"] += len(rejected)
        # A candidate built on a cell that has since changed is stale, and
        # the next draw builds it again from the cell as it now stands.
        # A candidate that rewires a net is stale too once an accepted
        # change has rewired that net or moved one of its loads.
        # So is one whose sites an accepted change has taken.
        changed = {edit.instance for candidate in accepted for edit in candidate.edits}
        changed |= {run.design.instance_name(name) for name in changed}
        rewired = set().union(*(rewired_of[candidate.id] for candidate in accepted)) if accepted else set()
        taken_sites = [site for candidate in accepted for site in candidate.sites]
        pool, removals = ([candidate for candidate in group
                           if not any(edit.instance in changed for edit in candidate.edits)
                           and not set((candidate.touches or edit_lists(run, candidate))["instances"]) & changed
                           and not (_rewired_nets(run, candidate) & rewired)
                           and not sites_overlap(candidate.sites, taken_sites)]
                          for group in (pool, removals))
        guarded = run.trial_guarded
        for candidate, failures in rejected:
            real = [failure for failure in failures if failure.scenario]
            alone = candidate.id in guarded
            if real and all(failure.check == "min" for failure in real):
                joined = combined(run, candidate, real)
                if joined is not None:
                    kept = run.accept_batch([joined[0]], "setup", require_gain=True)[0]
                    count += len(kept)
                    count_trial(run, candidate, "accepted" if kept else rejection(failures), alone)
                    continue
            count_trial(run, candidate, rejection(failures), alone)
            refused_before.add(_signature(candidate))
            if real:
                _note(run, candidate, _worsen(real[0]))
                _tried(run, candidate, _worsen(real[0]).to_json())
            else:
                candidate.status = "rejected"
                value = failures[0].value if failures else 0.0
                _tried(run, candidate, {"code": failures[0].rule if failures else "no_gain",
                                        "figures": {"recovered_ps": round(value, 3)}})
        for candidate in refused:
            if candidate.reason is not None:
                _tried(run, candidate, candidate.reason.to_json())
    pool += removals
    if pool:
        queue = SetupQueue(area_allowance, leakage_allowance)
        for candidate in pool:
            queue.add(candidate)
        best = queue.peek()
        reason = _stop_reason(run, run.round_stop or "wall_clock", len(queue))
        for candidate in queue.ordered():
            for violation_id in candidate.targets:
                if run.table.by_id(violation_id).reason is None:
                    run.table.set_reason(violation_id, reason)
        run.queue_left["setup"] = {"candidates": len(queue), "best_score": best.score if best else 0.0}
    return count


# ------------------------------------------------------------------
# Trial counts
# ------------------------------------------------------------------

OUTCOMES = ("accepted", "worse", "met", "wns", "no_gain", "error")


def _kind_counts(run, kind: str) -> dict[str, Any]:
    table = run.setup_trials.setdefault(run.round_number, {})
    return table.setdefault(kind, {"trialled": 0, **{name: 0 for name in OUTCOMES}, "guarded": 0,
                                   "left_out": {}})


def rejection(failures: list) -> str:
    """The count a rejected candidate goes under, from the failures of its own trial."""
    rules = {failure.rule for failure in failures if failure.scenario}
    for rule in ("worse", "met", "wns"):
        if rule in rules:
            return rule
    return "no_gain" if failures and failures[0].rule == "no_gain" else "error"


def count_trial(run, candidate: Candidate, outcome: str, guarded: bool = False) -> None:
    counts = _kind_counts(run, candidate.kind)
    counts["trialled"] += 1
    counts[outcome] += 1
    if guarded and outcome in ("worse", "met"):
        counts["guarded"] += 1


def count_left_out(run, candidate: Candidate, code: str) -> None:
    refused = _kind_counts(run, candidate.kind)["left_out"]
    refused[code] = refused.get(code, 0) + 1


def _draw_counts(before: dict[str, dict[str, Any]], after: dict[str, dict[str, Any]]) -> dict[str, dict[str, Any]]:
    """The counts that one draw added to the round's."""
    found = {}
    for kind, counts in after.items():
        old = before.get(kind, {})
        entry = {name: value - old.get(name, 0) for name, value in counts.items() if name != "left_out"}
        entry["left_out"] = {code: number - old.get("left_out", {}).get(code, 0)
                             for code, number in counts["left_out"].items()}
        found[kind] = entry
    return found


# ------------------------------------------------------------------
# Reasons
# ------------------------------------------------------------------

def explain(run, violation) -> Reason:
    """A reason for a violation left that no repair explained."""
    side = "min" if violation.kind in MIN_KINDS else "max"
    if violation.kind in ("slew", "capacitance", "fanout"):
        from tregaron_eco.repair import electrical
        return electrical.explain(run, violation)
    paths = run.paths(violation.pin, side, violation.scenario, 1)
    if not paths:
        return make_reason("path_exhausted", cells={"fastest": [], "no_room": [], "protected": []},
                           startpoint=violation.startpoint or "")
    path = paths[0]
    states = cell_states(run, path)
    cells = [instance for instance, _ in path_cells(run, path)]
    if cells and len(states["protected"]) == len(set(plain(cell) for cell in cells)):
        chain = next((run.protection.chain_of.get(cell) for cell in cells
                      if run.protection.chain_of.get(cell)), None)
        if chain is not None:
            return make_reason("protected_synchronizer", first=plain(chain.first), last=plain(chain.last),
                               kind=chain.kind, origin=chain.origin)
        clock = next((cell for cell in cells if cell in run.protection.clock_instances), None)
        if clock is not None:
            item = run.design.instances[clock]
            net = next(iter(sorted(net for net in item.pins.values() if net)), "")
            return make_reason("clock_net", net=plain(net), clocks=sorted(run.protection.net_clocks.get(net, set())),
                               modes=sorted(run.protection.clock_instances[clock]))
    if side == "min":
        # No hold repair has acted on it: no wiring round was left to insert a delay.
        waiting = sum(1 for item in run.table.left() if item.kind in MIN_KINDS)
        return make_reason("round_limit", candidates=max(1, waiting), best_score=0.0)
    left = run.queue_left.get("setup")
    if side == "max" and isinstance(left, dict) and left.get("candidates"):
        return make_reason("round_limit", candidates=int(left["candidates"]),
                           best_score=float(left.get("best_score", 0.0)))
    rejected = states.get("rejected", [])
    if rejected and all(entry["reason"]["code"] == "would_worsen"
                        and entry["reason"]["figures"].get("pin") != violation.pin for entry in rejected) \
            and not states["fastest"] and not states["no_room"]:
        return make_reason("would_worsen", **rejected[0]["reason"]["figures"])
    return make_reason("path_exhausted", cells=states, startpoint=path.get("startpoint") or "")
