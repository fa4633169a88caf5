# ------------------------------------------------------------------
# electrical.py  Slew, capacitance and fanout repair at the driver
# ------------------------------------------------------------------

from __future__ import annotations

import math
from typing import Sequence

from tregaron_eco import neighbours
from tregaron_eco.model import ELECTRICAL_KINDS, Candidate, Cost, Edit, Site
from tregaron_eco.reasons import Reason, make_reason
from tregaron_eco.repair import budget_refusal, plain, route_dropped, spanning_tree, stronger_masters, swapped_geometry
from tregaron_eco.repair import hold as hold_repair
from tregaron_eco.repair import setup as setup_repair

RESIZE_TRIES     = 3
LOADS_PER_BUFFER = 4
WIRE_CUT_UM      = 20.0
WIRE_CUT_SHARES  = (0.15, 0.5)


# ------------------------------------------------------------------
# Clusters and load splits
# ------------------------------------------------------------------

def clusters(points: dict[str, tuple[float, float]], count: int) -> list[list[str]]:
    """Loads split into groups by repeated halving of the widest group at its median."""
    groups = [sorted(points)]
    while len(groups) < count:
        groups.sort(key=lambda group: -len(group))
        group = groups.pop(0)
        if len(group) < 2:
            groups.append(group)
            break
        xs = [points[pin][0] for pin in group]
        ys = [points[pin][1] for pin in group]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(group, key=lambda pin: (points[pin][axis], pin))
        middle = len(ordered) // 2
        groups += [ordered[:middle], ordered[middle:]]
    return [group for group in groups if group]


def _centroid(points: dict[str, tuple[float, float]], group: Sequence[str]) -> tuple[float, float]:
    return (sum(points[pin][0] for pin in group) / len(group), sum(points[pin][1] for pin in group) / len(group))


def _buffer_for(run, loads: int) -> str | None:
    masters = hold_repair.buffer_masters(run)
    if not masters:
        return None
    return masters[min(len(masters) - 1, max(0, (loads - 1) // LOADS_PER_BUFFER))]


def split_candidate(run, net: str, groups: Sequence[Sequence[str]], kind: str,
                    targets: Sequence[int], places: Sequence[tuple[float, float]] | None = None,
                    masters: Sequence[str] | None = None) -> Candidate | None:
    """Each group of loads of a net moved behind a new buffer, placed near its centre unless given."""
    design = run.design
    source = design.nets.get(net)
    if source is None or source.driver is None:
        return None
    driver_point = design.position(source.driver)
    points = {pin: design.position(pin) for pin in source.loads}
    if driver_point is None or any(point is None for pin, point in points.items()
                                   if any(pin in group for group in groups)):
        return None
    candidate = Candidate(id=run.ids.next(), kind=kind, targets=sorted(set(targets)))
    run.count_candidate()

    edits, sites, taken, geometry = [], [], [], {}
    moved = set()
    inputs = {}
    for index, group in enumerate(groups):
        master = masters[index] if masters else _buffer_for(run, len(group))
        if master is None:
            return None
        centre = places[index] if places else _centroid(points, group)
        found = hold_repair.site_for(run, centre, master, taken, kind)
        if found is None or found[0] is None:
            run.last_block = ("no_site", group[0], None)
            return None
        place, width = found
        taken.append((place.row, place.site, width))
        sites.append(Site(place.row, place.site, width))
        instance, new_net = run.new_names(candidate.id, index)
        edits.append(Edit.insert(instance, master, new_net, net, list(group), place.x, place.y, place.orient))
        item = design.masters[master]
        cell_centre = (place.x + item.width / 2.0, place.y + item.height / 2.0)
        output = f"{instance}/{item.signal_pins('OUTPUT')[0]}"
        geometry[new_net] = ({output: cell_centre, **{pin: points[pin] for pin in group}}, output)
        inputs[f"{instance}/{item.signal_pins('INPUT')[0]}"] = cell_centre
        moved.update(group)
    remaining = {pin: point for pin, point in points.items() if pin not in moved and point is not None}
    geometry[net] = ({source.driver: driver_point, **remaining, **inputs}, source.driver)

    gcells = []
    for pins, driver in geometry.values():
        gcells += run.candidate_gcells([(pins[first], pins[second]) for first, second, _ in spanning_tree(pins, driver)])
    gcells = sorted(set(gcells))
    new_gcells = sorted(set(sum((run.candidate_gcells([(pins[first], pins[second])
                                                      for first, second, _ in spanning_tree(pins, driver)])
                                 for name, (pins, driver) in geometry.items() if name != net), [])))
    if run.congestion is not None and new_gcells and \
            not run.congestion.fits(new_gcells, run.config.layout.congestion_limit):
        run.last_block = ("no_room", groups[0][0], run.congestion.worst(new_gcells))
        return None
    candidate.edits = edits
    candidate.sites = sites
    candidate.gcells = gcells
    candidate.nets = sorted(geometry)
    run.set_geometry(candidate, geometry)
    return candidate


def wire_cut_candidates(run, net: str, kind: str, targets: Sequence[int]) -> list[Candidate]:
    """Every load of a long net moved behind one buffer, placed along the wire from the driver."""
    design = run.design
    source = design.nets.get(net)
    if source is None or source.driver is None or not source.loads:
        return []
    # A port load stays on its own net, so a net that ends at a port is not cut
    if any(design.is_port(pin) for pin in source.loads):
        return []
    driver_point = design.position(source.driver)
    points = {pin: design.position(pin) for pin in source.loads}
    if driver_point is None or any(point is None for point in points.values()):
        return []
    loads = sorted(points)
    centre = _centroid(points, loads)
    length = abs(centre[0] - driver_point[0]) + abs(centre[1] - driver_point[1])
    if length < WIRE_CUT_UM:
        return []

    # A buffer near the driver takes the long wire off a weak driver, and
    # one halfway along splits the wire's own delay in two.
    master = _buffer_for(run, max(len(loads), 2 * LOADS_PER_BUFFER))
    found = []
    for share in WIRE_CUT_SHARES:
        place = (driver_point[0] + share * (centre[0] - driver_point[0]),
                 driver_point[1] + share * (centre[1] - driver_point[1]))
        candidate = split_candidate(run, net, [loads], kind, targets, [place], [master])
        if candidate is not None:
            found.append(candidate)
    return found


# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

def _net_of_violation(run, pin: str) -> str | None:
    return run.design.net_of(run.design.pin_name(pin))


def _protected(run, net: str) -> Reason | None:
    reason = run.protection.net_reason(net)
    if reason == "clock":
        return make_reason("clock_net", net=plain(net), clocks=sorted(run.protection.net_clocks.get(net, set())),
                           modes=sorted(run.protection.clock_nets[net]))
    if reason == "synchronizer":
        chain = run.protection.chain_of[net]
        return make_reason("protected_synchronizer", first=plain(chain.first), last=plain(chain.last),
                           kind=chain.kind, origin=chain.origin)
    if reason == "configured":
        return make_reason("path_exhausted", cells={"fastest": [], "no_room": [], "protected": [plain(net)]},
                           startpoint="")
    return None


def _excess(outcome, violations) -> float:
    """Summed excess of the violations in the trial, pins that left the reply counting as met."""
    total = 0.0
    for violation in violations:
        values = outcome.values.get(violation.scenario)
        pin = violation.pin
        value = values.electrical.get(pin, {}).get(violation.kind) if values else None
        if value is not None and value > 0.0:
            total += value
    return total


def _options(run, net: str, violations) -> list:
    """Candidates in order: driver resizes, then load splits into two to four groups."""
    design = run.design
    source = design.nets[net]
    targets = [violation.id for violation in violations]
    found = []
    driver = design.instance_of(source.driver) if source.driver else None
    if driver is not None and setup_repair.editable(run, driver.name):
        from tregaron_eco.repair import stronger_masters
        placed = run.sitemap.cell(driver.name) if run.sitemap else None
        tries = 0
        for name in stronger_masters(design, driver.master, run.config.cells):
            if tries >= RESIZE_TRIES or placed is None:
                break
            master = design.masters[name]
            row, site, width = placed
            sites = master.sites or max(1, round(master.width / run.sitemap.site_width))
            if sites > width and not run.sitemap.resize_fits(driver.name, sites):
                continue
            if not neighbours.in_place(run, "resize", driver.name, name):
                continue
            tries += 1
            candidate = Candidate(id=run.ids.next(), kind="resize", edits=[Edit.swap(driver.name, name)],
                                  targets=targets, nets=sorted(net for net in driver.pins.values() if net))
            candidate.sites = [Site(row, site + width, sites - width)] if sites > width else []
            run.set_geometry(candidate, swapped_geometry(run, run.net_geometry(candidate.nets), candidate.edits))
            run.count_candidate()
            found.append(candidate)
    loads = [pin for pin in source.loads if not design.is_port(pin) and design.position(pin) is not None]
    if source.driver is not None and len(loads) >= 2:
        points = {pin: design.position(pin) for pin in loads}
        driver_point = design.position(source.driver)
        fanout = next((violation.limit for violation in violations
                       if violation.kind == "fanout" and violation.limit), None)
        first = 2 if fanout is None else max(2, -(-len(loads) // max(1, int(fanout))))
        for count in range(first, min(4, len(loads)) + 1):
            groups = clusters(points, count)
            groups.sort(key=lambda group: abs(_centroid(points, group)[0] - driver_point[0])
                        + abs(_centroid(points, group)[1] - driver_point[1]))
            away = groups[1:] if fanout is None else groups
            candidate = split_candidate(run, net, away, "load_split", targets)
            if candidate is not None:
                found.append(candidate)
    found += wire_cut_candidates(run, net, "buffer", targets)
    return found


def repair(run) -> None:
    for violation in run.table.violations(ELECTRICAL_KINDS):
        # A drop after routing keeps its reason unless this round gives another
        if violation.reason is None or violation.reason.code != "route_failed":
            run.table.set_reason(violation.id, None)
    by_net: dict[str, list] = {}
    for violation in run.table.violations(ELECTRICAL_KINDS):
        if violation.now is None or violation.now <= 0.0:
            continue
        net = _net_of_violation(run, violation.pin)
        if net is None or net not in run.design.nets:
            continue
        reason = _protected(run, net)
        if reason is not None:
            run.table.set_reason(violation.id, reason)
            continue
        by_net.setdefault(net, []).append(violation)

    for net in sorted(by_net):
        violations = by_net[net]
        if run.out_of_time():
            for violation in violations:
                if violation.reason is None:
                    run.table.set_reason(violation.id, make_reason("time_limit", round=run.round_number,
                                                                   candidates=len(by_net)))
            continue
        if net not in run.design.nets:
            continue
        start = math.fsum(max(0.0, violation.now or 0.0) for violation in violations)
        best = None
        reason = None
        for candidate in _options(run, net, violations):
            dropped = route_dropped(run, candidate.edits)
            if dropped is not None:
                reason = dropped
                continue
            estimate = Cost(sum(run.design.masters[edit.master].width * run.design.masters[edit.master].height
                                for edit in candidate.edits if edit.op == "insert"), 0.0)
            refusal = budget_refusal(run, "electrical", candidate, estimate)
            if refusal is not None:
                reason = refusal
                continue
            outcome = run.try_candidates([candidate], keep=True)
            if outcome.error:
                continue
            if outcome.failures:
                failure = outcome.failures[0]
                reason = make_reason("would_worsen", pin=failure.pin or "WNS", scenario=failure.scenario,
                                     start=failure.start, predicted=failure.value)
                continue
            code = run.ledger.check("electrical", outcome.cost)
            if code is not None:
                run.undo_open()
                run.ledger.refuse("electrical", code)
                budget = run.ledger.area if code == "area_budget" else run.ledger.leakage
                reason = make_reason(code, candidate=candidate.id,
                                     cost=outcome.cost.area if code == "area_budget" else outcome.cost.leakage,
                                     left=budget.left("electrical"))
                continue
            candidate.cost = outcome.cost
            left = _excess(outcome, violations)
            if left <= 0.0:
                run.commit_open([candidate], outcome, "electrical")
                best = None
                reason = None
                break
            run.undo_open()
            if left < start and (best is None or left < best[0]):
                best = (left, candidate)
        if best is not None:
            candidate = best[1]
            outcome = run.try_candidates([candidate], keep=True)
            if outcome.passed:
                run.commit_open([candidate], outcome, "electrical")
        if reason is None and best is None and not any(violation.fixed_by for violation in violations):
            block = getattr(run, "last_block", None)
            if block and block[0] == "no_site":
                reason = make_reason("no_free_site", pin=plain(block[1]),
                                     radius_um=run.config.layout.search_radius_um, distance_um=block[2])
            elif block and block[0] == "no_room" and block[2] is not None:
                spot = block[2]
                reason = make_reason("no_routing_room", pin=plain(block[1]), gcell=[spot.i, spot.j],
                                     layer=spot.layer, usage=spot.usage, capacity=spot.capacity)
        if reason is not None:
            for violation in violations:
                if violation.reason is None:
                    run.table.set_reason(violation.id, reason)


def explain(run, violation) -> Reason:
    net = _net_of_violation(run, violation.pin)
    if net is not None:
        reason = _protected(run, net)
        if reason is not None:
            return reason
    driver = run.design.nets.get(net).driver if net in run.design.nets else None
    instance = run.design.instance_of(driver) if driver else None
    cells = {"fastest": [], "no_room": [], "protected": []}
    if instance is not None:
        # A driver with no stronger size is at its fastest, whatever the room beside it.
        state = "no_room" if stronger_masters(run.design, instance.master, run.config.cells) else "fastest"
        cells[state].append(plain(instance.name))
    return make_reason("path_exhausted", cells=cells, startpoint=plain(driver or violation.pin))
