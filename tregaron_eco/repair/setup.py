# ------------------------------------------------------------------
# setup.py  Setup repair by Vt swap, resizing and buffering
# ------------------------------------------------------------------

from __future__ import annotations

from typing import Any, Iterable

from tregaron_eco.model import MAX_KINDS, MIN_KINDS, Candidate, Cost, Edit, Site
from tregaron_eco.ranking import SetupQueue
from tregaron_eco.reasons import Reason, make_reason
from tregaron_eco.repair import (allowed, block_class, flavour_of, plain, stronger_masters, with_flavour)
from tregaron_eco.repair import hold as hold_repair

PATHS_PER_ENDPOINT = 1
COMBINED_SIZES     = 4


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
    if not allowed(target, run.config.cells):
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
        if sites <= width:
            return name, Site(row, site, 0)
        if run.sitemap.resize_fits(instance, sites):
            return name, Site(row, site + width, sites - width)
    return None


def editable(run, instance: str) -> bool:
    item = run.design.instances.get(instance)
    if item is None or block_class(item.cls):
        return False
    return run.protection.instance_free(instance)


def cell_states(run, path: dict[str, Any]) -> dict[str, list[str]]:
    """Cells of a path by why no candidate acts on them."""
    states = {"fastest": [], "no_room": [], "protected": []}
    for instance, _ in path_cells(run, path):
        if not editable(run, instance):
            states["protected"].append(plain(instance))
        elif vt_swap_master(run, instance) is None and resize_master(run, instance) is None:
            item = run.design.instances[instance]
            if stronger_masters(run.design, item.master, run.config.cells):
                states["no_room"].append(plain(instance))
            else:
                states["fastest"].append(plain(instance))
    return {key: sorted(set(value)) for key, value in states.items()}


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
    off = [load for load in item.loads if load != on and run.design.position(load) is not None]
    if len(off) < 2 or on is None:
        return None
    return electrical.split_candidate(run, net, [off], "buffer", targets)


def build(run, endpoints: dict[str, dict[str, float]]) -> list[Candidate]:
    """Candidates from the cells of every failing path in every scenario."""
    by_instance: dict[str, list[int]] = {}
    stages: dict[str, tuple[dict[str, Any], str | None]] = {}
    paths_seen: dict[tuple[str, str], dict[str, Any]] = {}
    by_pin = run.table.by_pin(MAX_KINDS)
    for pin, scenarios in sorted(endpoints.items()):
        targets = [violation.id for violation in by_pin.get(pin, [])]
        # The corners of one mode time the same logic path, so each mode's
        # worst corner stands for the others.
        worst: dict[str, str] = {}
        for scenario in scenarios:
            mode = run.mode_of(scenario)
            if mode not in worst or scenarios[scenario] < scenarios[worst[mode]]:
                worst[mode] = scenario
        for scenario in sorted(worst.values()):
            if run.time_left() <= 0:
                break
            for path in run.paths(pin, "max", scenario, PATHS_PER_ENDPOINT):
                paths_seen[(pin, scenario)] = path
                cells = path_cells(run, path)
                for index, (instance, stage) in enumerate(cells):
                    if not editable(run, instance):
                        continue
                    by_instance.setdefault(instance, []).extend(targets)
                    following = path["stages"][path["stages"].index(stage) + 1:] if stage in path["stages"] else []
                    load = next((item["pin"] for item in following if item.get("load") is None), None)
                    stages.setdefault(instance, (stage, load))
    run.setup_paths = paths_seen

    candidates = []
    for instance in sorted(by_instance):
        targets = by_instance[instance]
        master = vt_swap_master(run, instance)
        if master is not None:
            candidates.append(_candidate(run, "vt_swap", [Edit.swap(instance, master)], targets, []))
        if run.wire_free:
            continue
        resized = resize_master(run, instance)
        if resized is not None:
            name, site = resized
            candidate = _candidate(run, "resize", [Edit.swap(instance, name)], targets,
                                   _instance_nets(run, instance))
            candidate.sites = [site] if site.width else []
            # The resized cell's nets are routed again, so they are estimated.
            run.set_geometry(candidate, run.net_geometry(candidate.nets))
            candidates.append(candidate)
        stage, load = stages[instance]
        buffered = _off_path_buffer(run, stage, load, targets)
        if buffered is not None:
            candidates.append(buffered)
        net = run.design.net_name(stage.get("net") or "")
        if net in run.design.nets and run.protection.net_free(net):
            from tregaron_eco.repair import electrical
            candidates += electrical.wire_cut_candidates(run, net, "buffer", targets)
    return candidates


# ------------------------------------------------------------------
# Combined candidate
# ------------------------------------------------------------------

def combined(run, candidate: Candidate, failures: list) -> tuple[Candidate, Any] | None:
    """The candidate with a hold delay at the short path's endpoint, tried as one."""
    if run.wire_free:
        return None
    pins = sorted({failure.pin for failure in failures if failure.check == "min"})
    if len(pins) != 1:
        return None
    endpoint = pins[0]
    for master in hold_repair.delay_masters(run)[:COMBINED_SIZES]:
        delay = hold_repair.delay_candidate(run, endpoint, [master], candidate.targets)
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
    for violation_id in candidate.targets:
        violation = run.table.by_id(violation_id)
        if violation.reason is None:
            run.table.set_reason(violation_id, reason)


def _area_change(run, candidate: Candidate) -> float:
    total = 0.0
    for edit in candidate.edits:
        master = run.design.masters.get(edit.master) if edit.master else None
        if master is None:
            continue
        if edit.op == "swap":
            old = run.design.master_of(edit.instance)
            total += master.width * master.height - (old.width * old.height if old else 0.0)
        elif edit.op == "insert":
            total += master.width * master.height
    return total


def _budget_reason(run, candidate: Candidate, code: str, cost: Cost) -> Reason:
    budget = run.ledger.area if code == "area_budget" else run.ledger.leakage
    amount = cost.area if code == "area_budget" else cost.leakage
    return make_reason(code, candidate=candidate.id, cost=amount, left=budget.left("setup"))


def _still_useful(run, candidate: Candidate) -> bool:
    for violation_id in candidate.targets:
        violation = run.table.by_id(violation_id)
        value = run.state.get(violation.scenario, {}).get(violation.pin, {}).get("max")
        if value is not None and value < 0.0:
            return True
    return False


def repair(run) -> None:
    # Reasons are given again by the round that leaves a violation last
    for violation in run.table.violations(MAX_KINDS):
        run.table.set_reason(violation.id, None)
    endpoints = failing_endpoints(run)
    if not endpoints:
        return
    candidates = build(run, endpoints)
    ledger = run.ledger
    area_allowance = max(ledger.area.limit, 1e-9)
    leakage_allowance = max(ledger.leakage.limit, 1e-9)
    queue = SetupQueue(area_allowance, leakage_allowance)

    # Gains from a trial of each candidate alone, cells shared by many
    # failing endpoints first so that a time limit cuts the least useful
    candidates.sort(key=lambda candidate: (-len(candidate.targets), candidate.id))
    for candidate in candidates:
        if run.time_left() <= 0:
            run.queue_left["setup"] = len(candidates)
            break
        estimate = Cost(_area_change(run, candidate), run.leakage_change([candidate]))
        code = ledger.check("setup", estimate)
        if code is not None:
            ledger.refuse("setup", code)
            _note(run, candidate, _budget_reason(run, candidate, code, estimate))
            continue
        outcome = run.try_candidates([candidate])
        if outcome.error:
            candidate.status = "rejected"
            continue
        if outcome.failures:
            if all(failure.check == "min" for failure in outcome.failures):
                joined = combined(run, candidate, outcome.failures)
                if joined is not None:
                    candidate, outcome = joined
                else:
                    _note(run, candidate, _worsen(outcome.failures[0]))
                    continue
            else:
                _note(run, candidate, _worsen(outcome.failures[0]))
                continue
        gains, wns = run.gain(outcome)
        candidate.gain = gains
        candidate.cost = Cost(max(outcome.cost.area, 0.0), max(outcome.cost.leakage, 0.0))
        if sum(gains.values()) <= 1e-6:
            candidate.status = "rejected"
            continue
        queue.add(candidate, wns)

    # Batches in rank order
    while len(queue) and run.time_left() > 0:
        batch = []
        pending = Cost()
        for candidate in queue.take_batch(run.config.rounds.batch):
            if not _still_useful(run, candidate):
                candidate.status = "rejected"
                continue
            code = ledger.check("setup", pending + candidate.cost)
            if code is not None:
                ledger.refuse("setup", code)
                _note(run, candidate, _budget_reason(run, candidate, code, candidate.cost))
                continue
            pending = pending + candidate.cost
            batch.append(candidate)
        if not batch:
            continue
        accepted, rejected = run.accept_batch(batch, "setup")
        for candidate, failures in rejected:
            real = [failure for failure in failures if failure.scenario]
            if real:
                _note(run, candidate, _worsen(real[0]))
            else:
                candidate.status = "rejected"
    if len(queue):
        best = queue.peek()
        reason = make_reason("time_limit", round=run.round_number, candidates=len(queue))
        for candidate in queue.ordered():
            for violation_id in candidate.targets:
                if run.table.by_id(violation_id).reason is None:
                    run.table.set_reason(violation_id, reason)
        run.queue_left["setup"] = {"candidates": len(queue), "best_score": best.score if best else 0.0}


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
    return make_reason("path_exhausted", cells=states, startpoint=path.get("startpoint") or "")
