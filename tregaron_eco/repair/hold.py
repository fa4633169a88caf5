# ------------------------------------------------------------------
# hold.py  Hold repair by delay insertion on the failing path
# ------------------------------------------------------------------

from __future__ import annotations

import re
from typing import Any, Sequence

from tregaron_eco import neighbours
from tregaron_eco.acceptance import Failure, shortfall
from tregaron_eco.config import master_matches
from tregaron_eco.model import MIN_KINDS, Candidate, Cost, Edit, Site
from tregaron_eco.reasons import Reason, make_reason
from tregaron_eco.repair import budget_refusal, flavour_of, plain, route_dropped, split_master, spanning_tree

PINS_PER_PATH     = 8
MAX_CHAIN         = 3
MARGIN_PS         = 1.0
TYPICAL_SLEW_PS   = 20.0
TYPICAL_LOAD_FF   = 1.0
SITE_TRIES        = 16
COUPLED_SITES     = 4


# ------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------

def _first_flavour(run, names: list[str]) -> list[str]:
    order = run.config.cells.vt_order
    chosen = [name for name in names if flavour_of(name, order) == 0]
    return chosen or names


def _stages(name: str) -> int:
    """Delay stages a kit delay cell names in its function (HB3xp67: 3)."""
    parts = split_master(name)
    digits = re.findall(r"\d+", parts[0]) if parts else []
    return int(digits[-1]) if digits else 0


def delay_masters(run) -> list[str]:
    """Delay cells of the first flavour, from the shortest delay."""
    names = [name for name in run.design.masters if master_matches(run.config.cells.delays, name)]
    names = _first_flavour(run, names)
    return sorted(names, key=lambda name: (_stages(name), run.design.masters[name].width, name))


def buffer_masters(run) -> list[str]:
    names = [name for name in run.design.masters if master_matches(run.config.cells.buffers, name)]
    names = _first_flavour(run, names)
    return sorted(names, key=lambda name: ((split_master(name) or ("", 0.0, ""))[1], name))


def step_delays(run, steps: list[list[str]], scenarios: Sequence[str]) -> list[dict[str, float]]:
    """Each step's delay in each scenario from its corner's Liberty, at a typical slew and load."""
    cache = run.delay_cache
    delays = []
    for masters in steps:
        values = {}
        for name in scenarios:
            corner = run.corner_of(name)
            total = 0.0
            for master in masters:
                key = (master, corner)
                if key not in cache:
                    item = run.design.masters[master]
                    source, target = item.signal_pins("INPUT")[0], item.signal_pins("OUTPUT")[0]
                    try:
                        reply = run.pool.scenario[name].call("cell_delay", {
                            "master": master, "from": source, "to": target,
                            "slew": TYPICAL_SLEW_PS, "load": TYPICAL_LOAD_FF})
                        cache[key] = min(float(reply[edge]["delay"]) for edge in ("rise", "fall")
                                         if reply.get(edge, {}).get("delay") is not None)
                    except Exception:
                        cache[key] = 0.0
                total += cache[key]
            values[name] = total
        delays.append(values)
    return delays


def first_step(delays: list[dict[str, float]], needed: dict[str, float]) -> int:
    """The first step whose delay covers the need in every failing scenario."""
    for index, values in enumerate(delays):
        if all(values.get(name, 0.0) >= need for name, need in needed.items()):
            return index
    return 0


def ladder(run) -> list[list[str]]:
    """Delay fixes from the weakest: single cells, then chains of the largest."""
    masters = delay_masters(run)
    if not masters:
        return []
    steps = [[name] for name in masters]
    for count in range(2, MAX_CHAIN + 1):
        steps.append([masters[-1]] * count)
    return steps


# ------------------------------------------------------------------
# Placement of a new cell
# ------------------------------------------------------------------

def site_for(run, point: tuple[float, float], master: str, taken: Sequence[tuple[int, int, int]] = (),
             kind: str = "delay"):
    """Nearest free run for a master within the search radius, skipping runs already taken
    and runs where the cell would change front-end markers."""
    item = run.design.masters.get(master)
    if item is None or run.sitemap is None:
        return None
    width = item.sites or max(1, round(item.width / run.sitemap.site_width))
    radius = run.config.layout.search_radius_um
    owners = []
    for index, (row, site, size) in enumerate(taken):
        owner = f"pending_{index}"
        run.sitemap.occupy(owner, row, site, size)
        owners.append(owner)
    try:
        for attempt in range(SITE_TRIES):
            found = run.sitemap.find_free_run(point[0], point[1], width, radius)
            if found is None:
                return None, width
            refusal = neighbours.placement_refusal(run, master, found.row, found.site, found.site + width)
            if refusal is None:
                return found, width
            neighbours.keep(run, kind, f"{master} {found.row} {found.site}", refusal)
            if refusal.side == "own":
                return None, width

            # A refused junction blocks the end site that makes it, so that
            # the search can still take a run one site further off
            owner = f"refused_{attempt}"
            if refusal.side == "right":
                run.sitemap.occupy(owner, found.row, found.site, 1)
            elif refusal.side == "left":
                run.sitemap.occupy(owner, found.row, found.site + width - 1, 1)
            else:
                run.sitemap.occupy(owner, found.row, found.site, width)
            owners.append(owner)
        return None, width
    finally:
        for owner in owners:
            run.sitemap.release(owner)


def _centre(run, master: str, found) -> tuple[float, float]:
    item = run.design.masters[master]
    return (found.x + item.width / 2.0, found.y + item.height / 2.0)


def _edges(points: dict[str, tuple[float, float]], driver: str):
    return [(points[first], points[second]) for first, second, _ in spanning_tree(points, driver)]


def delay_candidate(run, pin: str, masters: list[str], targets: Sequence[int],
                    kind: str = "delay", names: tuple[int, int] | None = None,
                    avoid: Sequence[tuple[int, int, int]] = ()) -> Candidate | None:
    """A chain of cells between a load pin and its net; None without a free site or routing room.

    names gives the candidate number and first index of the new cells where
    the chain joins another candidate's cells. avoid holds runs (row, site,
    width) that the chain must leave free."""
    design = run.design
    load = design.pin_name(pin)
    # A port takes no delay, for the reason given in repair() below. The setup
    # repair's combined candidates reach here with endpoints that may be ports.
    if design.is_port(load):
        run.last_block = ("port", pin, None)
        return None
    net = design.net_of(load)
    position = design.position(load)
    if net is None or net not in design.nets or position is None:
        run.last_block = ("no_site", pin, None)
        return None
    source = design.nets[net]
    driver_position = design.position(source.driver) if source.driver else None

    candidate = Candidate(id=run.ids.next(), kind=kind, targets=sorted(set(targets)))
    run.count_candidate()
    edits: list[Edit] = []
    sites: list[Site] = []
    taken: list[tuple[int, int, int]] = list(avoid)
    cells: list[tuple[str, str, tuple[float, float]]] = []
    current_load = load
    point = position
    for index, master in enumerate(masters):
        found = site_for(run, point, master, taken, kind)
        if found is None or found[0] is None:
            distance = run.sitemap.nearest_free_distance(point[0], point[1], found[1] if found else 1) \
                if run.sitemap is not None else None
            run.last_block = ("no_site", pin, distance)
            return None
        run_site, width = found
        taken.append((run_site.row, run_site.site, width))
        sites.append(Site(run_site.row, run_site.site, width))
        owner, first = names or (candidate.id, 0)
        instance, new_net = run.new_names(owner, first + index)
        edits.append(Edit.insert(instance, master, new_net, net, [current_load], run_site.x, run_site.y,
                                 run_site.orient))
        centre = _centre(run, master, run_site)
        cells.append((instance, master, centre))
        item = design.masters[master]
        current_load = f"{instance}/{item.signal_pins('INPUT')[0]}"
        point = centre

    # Estimated nets: the new nets and the source net
    geometry = {}
    previous_pin, previous_point = load, position
    for instance, master, centre in cells:
        item = design.masters[master]
        output = f"{instance}/{item.signal_pins('OUTPUT')[0]}"
        geometry[f"{instance}_n"] = ({output: centre, previous_pin: previous_point}, output)
        previous_pin, previous_point = f"{instance}/{item.signal_pins('INPUT')[0]}", centre
    if source.driver and driver_position is not None:
        points = {source.driver: driver_position}
        for other in source.loads:
            if other != load:
                other_point = design.position(other)
                if other_point is not None:
                    points[other] = other_point
        points[previous_pin] = previous_point
        geometry[net] = (points, source.driver)

    gcells = []
    for points, driver in geometry.values():
        gcells += run.candidate_gcells(_edges(points, driver))
    gcells = sorted(set(gcells))
    if run.congestion is not None and gcells:
        limit = run.config.layout.congestion_limit
        new_gcells = sorted(set(sum((run.candidate_gcells(_edges(points, driver))
                                     for name, (points, driver) in geometry.items() if name != net), [])))
        if new_gcells and not run.congestion.fits(new_gcells, limit):
            hotspot = run.congestion.worst(new_gcells)
            run.last_block = ("no_room", pin, hotspot)
            return None

    candidate.edits = edits
    candidate.sites = sites
    candidate.gcells = gcells
    candidate.nets = sorted({net} | {name for name in geometry})
    run.set_geometry(candidate, geometry)
    return candidate


# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

def _walk(run, path: dict[str, Any]) -> list[str]:
    """Load pins of a path from its endpoint back toward its startpoint."""
    pins = []
    for stage in reversed(path.get("stages", [])[1:]):
        if stage.get("clock") or stage.get("load") is not None:
            continue
        pins.append(stage["pin"])
    return pins[:PINS_PER_PATH]


def _pin_free(run, pin: str) -> bool:
    net = run.design.net_of(run.design.pin_name(pin))
    return net is not None and run.protection.net_free(net)


def _met(run, outcome, pin: str, scenarios: Sequence[str]) -> bool:
    for name in scenarios:
        value = outcome.values[name].endpoints.get(pin, {}).get("min")
        if value is None or value < 0.0:
            return False
    return True


def _blocked_reason(run, blocks: list[tuple[str, str, Any]], setup: dict[str, Any]) -> Reason | None:
    kinds = {kind for kind, _, _ in blocks}
    for kind, pin, detail in blocks:
        if kind == "route_failed":
            return detail
    if "setup" in kinds and setup:
        return make_reason("no_setup_margin", pin=setup["pin"], setup_slack=setup["slack"],
                           delay_needed=setup["needed"])
    for kind, pin, detail in blocks:
        if kind == "no_room" and detail is not None:
            return make_reason("no_routing_room", pin=plain(pin), gcell=[detail.i, detail.j], layer=detail.layer,
                               usage=detail.usage, capacity=detail.capacity)
    for kind, pin, detail in blocks:
        if kind == "budget":
            return detail
    for kind, pin, detail in blocks:
        if kind == "no_site":
            return make_reason("no_free_site", pin=plain(pin), radius_um=run.config.layout.search_radius_um,
                               distance_um=detail)
    return None


# Outcomes of one fix at one pin
FIXED, NEXT_STEP, NEXT_PIN = "fixed", "next_step", "next_pin"


def nearest_miss(trials: Sequence[Sequence[Failure]], tolerance: float) -> Failure | None:
    """The binding failure of the trial that came nearest to passing."""
    best: tuple[float, Failure] | None = None
    for failures in trials:
        if not failures:
            continue
        binding = max(failures, key=lambda failure: shortfall(failure, tolerance))
        amount = shortfall(binding, tolerance)
        if best is None or amount < best[0]:
            best = (amount, binding)
    return best[1] if best else None


def coupled_only(outcome) -> bool:
    """True where every failure of a trial is an endpoint that it reached only as a neighbour."""
    if not outcome.failures:
        return False
    for failure in outcome.failures:
        values = outcome.values.get(failure.scenario)
        if failure.check not in ("max", "min") or values is None:
            return False
        if failure.pin not in values.neighbours or failure.pin in values.endpoints:
            return False
    return True


def _fix_at(run, pin: str, load: str, masters: list[str], failing: dict[str, float], violations,
            blocks: list[tuple[str, str, Any]], rejected: list[list[Failure]]) -> str:
    """One delay fix on a load pin, tried on the nearest free run and, while only
    neighbours of its new wiring fail, on the next COUPLED_SITES runs."""
    targets = [violation.id for violation in violations]
    avoid: list[tuple[int, int, int]] = []
    failures: list[Failure] = []
    for _ in range(COUPLED_SITES + 1):
        candidate = delay_candidate(run, load, masters, targets, avoid=avoid)
        if candidate is None:
            if not avoid:
                blocks.append((run.last_block[0], load, run.last_block[2]))
            break
        dropped = route_dropped(run, candidate.edits)
        if dropped is not None:
            blocks.append(("route_failed", load, dropped))
            return NEXT_STEP
        estimate = Cost(sum(run.design.masters[name].width * run.design.masters[name].height
                            for name in masters), 0.0)
        refusal = budget_refusal(run, "hold", candidate, estimate)
        if refusal is not None:
            blocks.append(("budget", load, refusal))
            return NEXT_PIN
        outcome = run.try_candidates([candidate], keep=True)
        if outcome.error:
            return NEXT_PIN
        sites = " ".join(f"{site.row}/{site.site}" for site in candidate.sites)
        if outcome.failures:
            failures = outcome.failures
            rejected.append(failures)
            binding = nearest_miss([failures], run.rule.tolerance)
            run.log(f"round {run.round_number}: hold {plain(pin)} at {plain(load)}: {'+'.join(masters)} "
                    f"on sites {sites} rejected on {len(failures)} checks, binding {binding.to_json()}")

            # A neighbour is in the trial only because the new wiring
            # crosses its GCells, so another site may leave it out
            if coupled_only(outcome):
                avoid += [(site.row, site.site, site.width) for site in candidate.sites]
                continue
            break
        candidate.cost = outcome.cost
        refusal = budget_refusal(run, "hold", candidate, outcome.cost)
        if refusal is not None:
            run.undo_open()
            for violation in violations:
                run.table.set_reason(violation.id, refusal)
            return FIXED
        if _met(run, outcome, pin, list(failing)):
            run.log(f"round {run.round_number}: hold {plain(pin)} at {plain(load)}: {'+'.join(masters)} "
                    f"on sites {sites} accepted")
            run.commit_open([candidate], outcome, "hold")
            return FIXED
        run.undo_open()
        return NEXT_STEP
    if any(failure.check == "max" for failure in failures):
        return NEXT_PIN
    return NEXT_STEP if failures else NEXT_PIN


def repair(run) -> None:
    for violation in run.table.violations(MIN_KINDS):
        # A drop after routing keeps its reason unless this round gives another
        if violation.reason is None or violation.reason.code not in ("fallback", "route_failed"):
            run.table.set_reason(violation.id, None)
    steps = ladder(run)
    if not steps:
        return
    guard = {name: run.guards_for(name).guard_band_ps for name in run.scenario_names}
    for pin, violations in run.table.by_pin(MIN_KINDS).items():
        failing = {name: run.state[name].get(pin, {}).get("min") for name in run.scenario_names}
        failing = {name: value for name, value in failing.items() if value is not None and value < 0.0}
        if not failing:
            continue
        if run.out_of_time():
            for violation in violations:
                if violation.reason is None:
                    run.table.set_reason(violation.id, make_reason("time_limit", round=run.round_number,
                                                                   candidates=0))
            continue

        worst = min(failing, key=failing.get)
        paths = run.paths(pin, "min", worst, 1)
        walk = [pin] + ([load for load in _walk(run, paths[0]) if load != pin] if paths else [])
        walk = [load for load in walk if _pin_free(run, load)]
        if not walk:
            reason = _protected_reason(run, pin, paths)
            for violation in violations:
                run.table.set_reason(violation.id, reason)
            continue

        needed = {name: -value + MARGIN_PS for name, value in failing.items()}
        start_step = first_step(step_delays(run, steps, list(needed)), needed)
        run.log(f"round {run.round_number}: hold {plain(pin)}: needed {_rounded(needed)}, "
                f"first step {'+'.join(steps[start_step])}, pins {[plain(load) for load in walk]}")
        slacks = run.pin_slacks(walk)
        blocks: list[tuple[str, str, Any]] = []
        best_setup: dict[str, Any] = {}
        fixed = False
        rejected: list[list[Failure]] = []
        # A delay in front of a port would move the port onto the new net, and
        # write_verilog then drives the port from both nets, so only cell pins take one.
        cells = [load for load in walk if not run.design.is_port(load)]
        if not cells:
            for violation in violations:
                run.table.set_reason(violation.id, make_reason("port_only", port=plain(walk[0])))
            continue
        for load in cells:
            setup = {name: (slacks[name].get(load) or {}).get("max") for name in run.scenario_names}
            largest = max(needed.values())
            margin_ok = all(setup[name] is None or setup[name] > needed.get(name, largest) + guard[name]
                            for name in run.scenario_names)
            if not margin_ok:
                run.log(f"round {run.round_number}: hold {plain(pin)} at {plain(load)}: no setup margin, "
                        f"setup slack {_rounded(setup)}")
                values = {name: value for name, value in setup.items() if value is not None}
                if not best_setup or min(values.values(), default=0.0) > min(best_setup["slack"].values(),
                                                                              default=0.0):
                    best_setup = {"pin": plain(load), "slack": values, "needed": needed}
                blocks.append(("setup", load, None))
                continue
            for masters in steps[start_step:]:
                action = _fix_at(run, pin, load, masters, failing, violations, blocks, rejected)
                if action == FIXED:
                    fixed = True
                if action != NEXT_STEP:
                    break
            if fixed:
                break
        if fixed:
            continue
        reason = _blocked_reason(run, blocks, best_setup)
        worsened = nearest_miss(rejected, run.rule.tolerance)
        if reason is None and worsened is not None:
            reason = make_reason("would_worsen", pin=worsened.pin or "WNS", scenario=worsened.scenario,
                                 start=worsened.start, predicted=worsened.value)
        if reason is None:
            reason = make_reason("no_setup_margin", pin=plain(walk[0]),
                                 setup_slack={name: (slacks[name].get(walk[0]) or {}).get("max") or 0.0
                                              for name in run.scenario_names},
                                 delay_needed=needed)
        for violation in violations:
            run.table.set_reason(violation.id, reason)


def _rounded(values: dict[str, Any]) -> dict[str, Any]:
    return {name: None if value is None else round(value, 2) for name, value in values.items()}


def _protected_reason(run, pin: str, paths: list[dict[str, Any]]) -> Reason:
    net = run.design.net_of(run.design.pin_name(pin)) or ""
    chain = run.protection.chain_of.get(net)
    if chain is None:
        instance = run.design.instance_of(pin)
        chain = run.protection.chain_of.get(instance.name) if instance else None
    if chain is not None:
        return make_reason("protected_synchronizer", first=plain(chain.first), last=plain(chain.last),
                           kind=chain.kind, origin=chain.origin)
    modes = sorted(run.protection.clock_nets.get(net, set()))
    return make_reason("clock_net", net=plain(net), clocks=sorted(run.protection.net_clocks.get(net, set())),
                       modes=modes)
