# ------------------------------------------------------------------
# acceptance.py  Acceptance rule against the start and batch split
# ------------------------------------------------------------------

from __future__ import annotations

import heapq
import math
from dataclasses import dataclass, field
from typing import Any, Callable, Generic, Iterable, Mapping, Sequence, TypeVar

from tregaron_eco.estimate import Guards

T = TypeVar("T")


@dataclass(frozen=True)
class Failure:
    """One broken rule: scenario, pin, check (max, min, wns, slew, capacitance, fanout)."""
    scenario: str
    pin:      str
    check:    str
    start:    float | None
    value:    float
    rule:     str

    def to_json(self) -> dict[str, Any]:
        """JSON object of the failure."""
        return {"scenario": self.scenario, "pin": self.pin, "check": self.check,
                "start": self.start, "value": self.value, "rule": self.rule}


@dataclass
class TrialValues:
    """Values one scenario reports for a trial or after extraction."""
    scenario:       str
    endpoints:      dict[str, dict[str, float]] = field(default_factory=dict)
    neighbours:     dict[str, dict[str, float]] = field(default_factory=dict)
    electrical:     dict[str, dict[str, float]] = field(default_factory=dict)
    estimated:      set[str] = field(default_factory=set)
    estimated_pins: set[str] = field(default_factory=set)
    clock_only:     set[str] = field(default_factory=set)
    # Max slack of a set A endpoint with the trial's estimated wiring slowed
    # by the guard band, where the coordinator asked for it, and the set A
    # endpoints in the cone that defines set B
    guarded:        dict[str, float] = field(default_factory=dict)
    near:           set[str] = field(default_factory=set)


SIDES  = ("max", "min")
CHECKS = ("slew", "capacitance", "fanout")


def endpoint_floor(start: float | None, tolerance: float) -> float:
    """Least slack that an endpoint side may end at: zero where it met at the start."""
    if start is None or start >= 0.0:
        return 0.0
    return start - tolerance


def electrical_ceiling(check: str, start: float | None, tolerance: float) -> float:
    """Largest excess that an electrical pin may end at: zero where it met at the start."""
    if start is None or start <= 0.0:
        return 0.0
    return start + (tolerance if check == "slew" else 0.0)


def endpoint_ok(start: float | None, value: float, tolerance: float) -> str | None:
    """Rule for one endpoint side; None if it holds, else 'met' or 'worse'."""
    if value >= endpoint_floor(start, tolerance):
        return None
    return "met" if start is None or start >= 0.0 else "worse"


def electrical_ok(check: str, start: float | None, value: float,
                  tolerance: float) -> str | None:
    """Rule for one electrical excess; None if it holds, else 'met' or 'worse'."""
    if value <= electrical_ceiling(check, start, tolerance):
        return None
    return "met" if start is None or start <= 0.0 else "worse"


def shortfall(failure: Failure, tolerance: float) -> float:
    """How far a failure is from the limit of its own rule, in ps or the check's unit."""
    if failure.check in SIDES:
        return endpoint_floor(failure.start, tolerance) - failure.value
    if failure.check == "wns":
        return (failure.start or 0.0) - failure.value
    return failure.value - electrical_ceiling(failure.check, failure.start, tolerance)


def setup_wns(values: Iterable[float]) -> float:
    """Worst negative slack of max-side values, 0 where none fails."""
    return min(0.0, min(values, default=0.0))


class _Committed:
    """Max-side values of one scenario with a lazy heap for the worst."""

    def __init__(self) -> None:
        self.values: dict[str, float] = {}
        self.heap: list[tuple[float, str]] = []

    def set(self, pin: str, value: float) -> None:
        self.values[pin] = value
        heapq.heappush(self.heap, (value, pin))
        if len(self.heap) > 4 * len(self.values) + 64:
            self.heap = [(item, name) for name, item in self.values.items()]
            heapq.heapify(self.heap)

    def worst_outside(self, replaced: set[str]) -> float:
        """Worst value over pins not in replaced."""
        skipped: list[tuple[float, str]] = []
        worst = math.inf
        while self.heap:
            value, pin = self.heap[0]
            if self.values.get(pin) != value:
                heapq.heappop(self.heap)
                continue
            if pin in replaced:
                skipped.append(heapq.heappop(self.heap))
                continue
            worst = value
            break
        for item in skipped:
            heapq.heappush(self.heap, item)
        return worst


class AcceptanceRule:
    """The rule of section 8 for every scenario, against start values."""

    def __init__(self, tolerance_ps: float = 0.5) -> None:
        self.tolerance = float(tolerance_ps)
        self._endpoints: dict[str, dict[str, dict[str, float]]] = {}
        self._electrical: dict[str, dict[str, dict[str, float]]] = {}
        self._wns: dict[str, float] = {}
        self._committed: dict[str, _Committed] = {}
        self._relaxed: dict[str, dict[str, dict[str, float]]] = {}
        self._relaxed_wns: dict[str, float] = {}

    def set_start(self, scenario: str,
                  endpoints: Mapping[str, Mapping[str, float]],
                  electrical: Mapping[str, Mapping[str, float]] | None = None) -> None:
        """Record the start values of a scenario (pin -> side or check -> value)."""
        self._endpoints[scenario] = {pin: {side: float(value) for side, value in sides.items()
                                           if value is not None}
                                     for pin, sides in endpoints.items()}
        self._electrical[scenario] = {pin: {check: float(value)
                                            for check, value in checks.items()
                                            if value is not None}
                                      for pin, checks in (electrical or {}).items()}
        committed = _Committed()
        for pin, sides in self._endpoints[scenario].items():
            if "max" in sides:
                committed.set(pin, sides["max"])
        self._committed[scenario] = committed
        self._wns[scenario] = setup_wns(committed.values.values())

    def start_value(self, scenario: str, pin: str, check: str) -> float | None:
        """Start value of an endpoint side or electrical check, None if unknown."""
        table = self._endpoints if check in SIDES else self._electrical
        return table.get(scenario, {}).get(pin, {}).get(check)

    def relax(self, failures: Iterable[Failure]) -> None:
        """Judge the failing endpoint sides against their present values instead of the start.

        A wire-free round that repairs forward from a database that is not
        good may then improve an endpoint that its wiring round worsened,
        though not yet up to its start. The output is still compared with
        the start."""
        for failure in failures:
            if failure.check in SIDES and failure.pin:
                sides = self._relaxed.setdefault(failure.scenario, {}).setdefault(failure.pin, {})
                sides[failure.check] = min(float(failure.value), sides.get(failure.check, float(failure.value)))
        for scenario, committed in self._committed.items():
            self._relaxed_wns[scenario] = min(0.0, committed.worst_outside(set()))

    def clear_relaxed(self) -> None:
        self._relaxed = {}
        self._relaxed_wns = {}

    def reference(self, scenario: str, pin: str, side: str) -> float | None:
        """The value a trial is judged against: the start, or the relaxed value where lower."""
        start = self.start_value(scenario, pin, side)
        relaxed = self._relaxed.get(scenario, {}).get(pin, {}).get(side)
        if relaxed is None:
            return start
        return relaxed if start is None else min(start, relaxed)

    def start_wns(self, scenario: str) -> float:
        """Setup WNS of a scenario at the start."""
        return self._wns.get(scenario, 0.0)

    def current_wns(self, scenario: str) -> float:
        """Setup WNS of a scenario in the committed state."""
        committed = self._committed.get(scenario)
        if committed is None:
            return 0.0
        return min(0.0, committed.worst_outside(set()))

    def check(self, trial: TrialValues, guards: Guards | None = None) -> list[Failure]:
        """Failures of one scenario's trial values, guards applied as in section 8."""
        guards = guards or Guards()
        scenario = trial.scenario
        failures: list[Failure] = []
        checked_max: dict[str, float] = {}

        # Set A. An endpoint there through its clock net alone is exact but
        # for coupling, so it takes the coupling guard where set B holds it.
        # A max side with a guarded value takes the guard band on the paths
        # that cross estimated wiring alone, and the coupling guard where
        # the cone of set B holds it.
        for pin, sides in trial.endpoints.items():
            reduction = guards.guard_band_ps if pin in trial.estimated else 0.0
            coupled = pin in trial.clock_only and pin in trial.neighbours and pin not in trial.estimated
            for side in SIDES:
                if sides.get(side) is None:
                    continue
                met = (self.start_value(scenario, pin, side) or 0.0) >= 0.0
                guarded = (trial.guarded.get(pin) if side == "max" and reduction > 0.0 else None)
                if guarded is not None:
                    # Never below the whole band, or timing again only
                    # the trials that fail would change the outcome
                    value = min(float(sides[side]), float(guarded))
                    if pin in trial.near and met:
                        value = min(value, float(sides[side]) - guards.coupling_guard_ps)
                    value = max(value, float(sides[side]) - reduction)
                else:
                    value = float(sides[side]) - reduction
                if coupled and met:
                    value -= guards.coupling_guard_ps
                start = self.reference(scenario, pin, side)
                rule = endpoint_ok(start, value, self.tolerance)
                if rule:
                    failures.append(Failure(scenario, pin, side, start, value, rule))
                if side == "max":
                    checked_max[pin] = value

        # Set B, met at the start only
        for pin, sides in trial.neighbours.items():
            if pin in trial.endpoints:
                continue
            for side in SIDES:
                if sides.get(side) is None:
                    continue
                if (self.start_value(scenario, pin, side) or 0.0) < 0.0:
                    continue
                start = self.reference(scenario, pin, side)
                value = float(sides[side]) - guards.coupling_guard_ps
                rule = endpoint_ok(start, value, self.tolerance)
                if rule:
                    failures.append(Failure(scenario, pin, side, start, value, rule))
                if side == "max":
                    checked_max[pin] = value

        # Electrical pins
        for pin, checks in trial.electrical.items():
            estimated = pin in trial.estimated_pins
            for check in CHECKS:
                if checks.get(check) is None:
                    continue
                value = float(checks[check])
                if estimated and check == "slew":
                    value += guards.guard_band_ps
                elif estimated and check == "capacitance":
                    value += guards.cap_guard_ff
                start = self.start_value(scenario, pin, check)
                rule = electrical_ok(check, start, value, self.tolerance)
                if rule:
                    failures.append(Failure(scenario, pin, check, start, value, rule))

        failures.sort(key=lambda failure: (failure.pin, failure.check))

        # Setup WNS, no tolerance. A scenario that met setup at the start needs no
        # WNS check, because every endpoint that met must still meet.
        start_wns = min(self.start_wns(scenario), self._relaxed_wns.get(scenario, 0.0))
        if start_wns < 0.0:
            committed = self._committed.setdefault(scenario, _Committed())
            rest = committed.worst_outside(set(checked_max))
            wns = setup_wns(list(checked_max.values()) + [rest])
            if wns < start_wns:
                failures.append(Failure(scenario, "", "wns", start_wns, wns, "wns"))
        return failures

    def check_all(self, trials: Sequence[TrialValues],
                  guards: Mapping[str, Guards] | None = None) -> list[Failure]:
        """Failures over several scenarios, guards keyed by scenario."""
        failures: list[Failure] = []
        for trial in trials:
            failures += self.check(trial, (guards or {}).get(trial.scenario))
        return failures

    def commit(self, trial: TrialValues) -> None:
        """Take a passed trial's endpoint values into the committed state."""
        committed = self._committed.setdefault(trial.scenario, _Committed())
        for values in (trial.neighbours, trial.endpoints):
            for pin, sides in values.items():
                if sides.get("max") is not None:
                    committed.set(pin, float(sides["max"]))


@dataclass
class BatchResult(Generic[T]):
    """Outcome of a batch: accepted items, rejected items with failures, trials run."""
    accepted: list[T] = field(default_factory=list)
    rejected: list[tuple[T, list[Failure]]] = field(default_factory=list)
    trials:   int = 0


def split_batch(items: Sequence[T],
                trial: Callable[[Sequence[T]], Sequence[Failure]],
                commit: Callable[[Sequence[T]], None] | None = None) -> BatchResult[T]:
    """Try items together, halving failed groups until the offenders are found."""
    result: BatchResult[T] = BatchResult()
    pending: list[list[T]] = [list(items)] if items else []
    while pending:
        group = pending.pop(0)
        failures = list(trial(group))
        result.trials += 1
        if not failures:
            if commit is not None:
                commit(group)
            result.accepted += group
        elif len(group) == 1:
            result.rejected.append((group[0], failures))
        else:
            middle = (len(group) + 1) // 2
            pending[0:0] = [group[:middle], group[middle:]]
    return result
