# ------------------------------------------------------------------
# side.py  Setup candidates' losses on side paths
# ------------------------------------------------------------------

from __future__ import annotations

import math
from dataclasses import dataclass, field

from tregaron_eco.model import Candidate
from tregaron_eco.reasons import Reason, make_reason
from tregaron_eco.repair import plain
from tregaron_eco.repair import setup as setup_repair

# The other signal of a pin swap is timed at the late signal's slew, and
# the difference between two pins' arcs moves by up to 2.7 ps (95th
# percentile, kit RVT cells at SS) when the slew changes by a factor of two.
SWAP_MARGIN_PS   = 3.0
DRIVER_MARGIN_PS = 1.0


@dataclass
class Side:
    """Side pins of a candidate, with the arc that their signal takes now and after the candidate.

    base and changed map a corner's scenario to an arc key of setup.py, and
    the loss at that corner is the changed arc's delay less the base arc's."""
    pins:    list[str]
    base:    dict[str, tuple] = field(default_factory=dict)
    changed: dict[str, tuple] = field(default_factory=dict)
    margin:  float = DRIVER_MARGIN_PS
    slacks:  dict[str, dict[str, float | None]] | None = None
    late:    dict[str, float | None] = field(default_factory=dict)


# ------------------------------------------------------------------
# Side pins
# ------------------------------------------------------------------

def _corners(run) -> dict[str, str]:
    return {run.corner_of(scenario): scenario for scenario in setup_repair._corner_scenarios(run)}


def _capacitance(run, corner: str, master: str, pin: str) -> float | None:
    value = run.pin_capacitance(corner).get(master, {}).get(plain(pin))
    return None if value is None else float(value[1])


def _swap_side(run, candidate: Candidate) -> Side | None:
    found = run.swap_sides.get(candidate.id)
    if found is None:
        return None
    stage, before = found["stage"], found["before"]
    side = Side([found["other"]], margin=SWAP_MARGIN_PS, slacks=found["slacks"], late=found["late"])
    output = setup_repair._pin_of(stage["pin"])
    slew, load = float(before.get("slew") or 0.0), float(stage["load"])
    for corner, scenario in _corners(run).items():
        side.base[scenario] = setup_repair._arc_key(scenario, stage["master"], found["other_pin"], output,
                                                    stage["edge"], slew, load)
        side.changed[scenario] = setup_repair._arc_key(scenario, stage["master"], found["late_pin"], output,
                                                       stage["edge"], slew, load)
    return side


def _added_capacitance(run, candidate: Candidate, corner: str) -> tuple[str, str, float] | None:
    """(net, instance, ΔC) of the net whose driver the candidate loads more, at the corner."""
    design = run.design
    edit = candidate.edits[0]
    if candidate.kind in ("resize", "clone"):
        instance = design.instance_name(edit.source if edit.op == "clone" else edit.instance)
        item = design.instances.get(instance)
        found = run.setup_stages.get(instance)
        if item is None or found is None or found[1] is None or edit.op not in ("swap", "clone"):
            return None
        net = design.net_name(found[1].get("net") or "")
        pins = sorted(pin for pin, name in item.pins.items() if name == net)
        total = 0.0
        for pin in pins:
            new = _capacitance(run, corner, edit.master, pin)
            old = 0.0 if edit.op == "clone" else _capacitance(run, corner, item.master, pin)
            if new is None or old is None:
                return None
            total += new - old
        return (net, instance, total) if pins else None
    if candidate.kind == "buffer" and all(item.op == "insert" for item in candidate.edits):
        nets = {design.net_name(item.from_net or "") for item in candidate.edits}
        if len(nets) != 1:
            return None
        total = 0.0
        for item in candidate.edits:
            master = design.masters.get(item.master)
            inputs = master.signal_pins("INPUT") if master else []
            own = _capacitance(run, corner, item.master, inputs[0]) if inputs else None
            if own is None:
                return None
            total += own
            for load in item.loads:
                owner, pin = design.split_pin(load)
                taken = _capacitance(run, corner, design.instances[owner].master, pin) if owner else None
                if taken is None:
                    return None
                total -= taken
        return nets.pop(), "", total
    return None


def _driver_side(run, candidate: Candidate) -> Side | None:
    """The other loads of the net whose driver a resize, clone or buffer loads more."""
    design = run.design
    if candidate.kind not in ("resize", "clone", "buffer") or not candidate.edits:
        return None
    corners = _corners(run)
    added = {corner: _added_capacitance(run, candidate, corner) for corner in corners}
    if any(value is None for value in added.values()):
        return None
    net, instance, _ = next(iter(added.values()))
    item = design.nets.get(net)
    if item is None or not item.driver:
        return None

    # The driver's arc on the drawing path: the stage before the cell's for
    # a resize or clone, the path cell's own for a buffer
    if candidate.kind == "buffer":
        driver = design.split_pin(item.driver)[0]
        found = run.setup_stages.get(driver) if driver else None
        stage, before = (found[0], found[1]) if found else (None, None)
    else:
        stage, before = run.setup_drivers.get(instance, (None, None))
    if stage is None or before is None or before.get("instance") != stage.get("instance") \
            or not stage.get("master") or stage.get("load") is None:
        return None

    moved = {design.pin_name(load) for edit in candidate.edits for load in edit.loads}
    pins = sorted(load for load in item.loads
                  if design.pin_name(load) not in moved and (not instance or design.split_pin(load)[0] != instance))
    side = Side(pins)
    source, target = setup_repair._pin_of(before["pin"]), setup_repair._pin_of(stage["pin"])
    slew, load = float(before.get("slew") or 0.0), float(stage["load"])
    for corner, scenario in corners.items():
        extra = added[corner][2]
        if extra <= 0.0:
            continue
        side.base[scenario] = setup_repair._arc_key(scenario, stage["master"], source, target, stage["edge"],
                                                    slew, load)
        side.changed[scenario] = setup_repair._arc_key(scenario, stage["master"], source, target, stage["edge"],
                                                       slew, load + extra)
    return side if pins and side.base else None


def sides(run, candidate: Candidate) -> Side | None:
    """The side pins of a candidate of a kind whose side loss is tested, else None."""
    if candidate.kind == "pin_swap":
        return _swap_side(run, candidate)
    return _driver_side(run, candidate)


# ------------------------------------------------------------------
# Test
# ------------------------------------------------------------------

def _own_slack(run, candidate: Candidate, scenario: str, side: Side) -> float:
    """The lowest slack of the candidate's own paths in the scenario, targets at the lower of now and start."""
    values = []
    for pin in sorted({pin for _, pin in setup_repair._target_endpoints(run, candidate)}):
        now = run.state.get(scenario, {}).get(pin, {}).get("max")
        reference = run.rule.reference(scenario, pin, "max")
        known = [value for value in (now, reference) if value is not None]
        if known:
            values.append(min(known))
    late = side.late.get(scenario)
    if late is not None:
        values.append(late)
    return min(values, default=math.inf)


def shortfall(slack: float, loss: float, own: float, tolerance: float, margin: float) -> float:
    """How far a side pin's slack after the loss lies below its floor less the margin; positive refuses."""
    lowest = min(slack, own)
    floor = lowest - tolerance if lowest < 0.0 else 0.0
    return floor - margin - (slack - loss)


def left_out(run, candidates: list[Candidate]) -> dict[int, Reason]:
    """The candidates whose estimated loss on side paths alone breaks the acceptance rule, with reasons."""
    found = {candidate.id: sides(run, candidate) for candidate in candidates}
    found = {key: value for key, value in found.items() if value is not None}
    if not found:
        return {}

    # Arcs and slacks, one request for each scenario
    wanted: dict[str, list[tuple]] = {}
    for side in found.values():
        for scenario in side.base:
            wanted.setdefault(scenario, []).extend([side.base[scenario], side.changed[scenario]])
    setup_repair._fetch_arcs(run, wanted)
    pins = sorted({pin for side in found.values() if side.slacks is None for pin in side.pins})
    read = run.pin_slacks(pins) if pins else {}

    corners = _corners(run)
    tolerance = run.config.acceptance.tolerance_ps
    refused = {}
    nearest = None
    for candidate in candidates:
        side = found.get(candidate.id)
        if side is None:
            continue
        worst = None
        for scenario in run.scenario_names:
            key = corners.get(run.corner_of(scenario))
            if key not in side.base:
                continue
            base, changed = (setup_repair._arc_delay(run, *side.base[key]),
                             setup_repair._arc_delay(run, *side.changed[key]))
            if base is None or changed is None or changed <= base:
                continue
            loss = changed - base
            own = _own_slack(run, candidate, scenario, side)
            slacks = side.slacks if side.slacks is not None else read
            for pin in side.pins:
                value = (slacks.get(scenario, {}).get(pin) or {}).get("max")
                if value is None:
                    continue
                short = shortfall(value, loss, own, tolerance, side.margin)
                if worst is None or short > worst[0]:
                    worst = (short, scenario, pin, value - loss)
        if worst is not None and (nearest is None or worst[0] > nearest[0]):
            nearest = worst
        if worst is not None and worst[0] > 0.0:
            _, scenario, pin, predicted = worst
            refused[candidate.id] = make_reason("would_worsen", pin=plain(pin), scenario=scenario, start=None,
                                                predicted=round(predicted, 3))

    # How near the test came to a refusal, which a draw that leaves nothing out shows too
    tested: dict[str, int] = {}
    for candidate in candidates:
        if candidate.id in found:
            tested[candidate.kind] = tested.get(candidate.kind, 0) + 1
    text = ", ".join(f"{kind} {number}" for kind, number in sorted(tested.items()))
    if refused:
        text += f"; {len(refused)} left out"
    elif nearest is not None:
        text += f"; none left out, the nearest {-nearest[0]:.1f} ps inside its floor at {plain(nearest[2])} " \
                f"in {nearest[1]}"
    run.log(f"round {run.round_number}: setup side losses tested on {text}")
    return refused

