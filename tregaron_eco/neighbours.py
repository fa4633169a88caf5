# ------------------------------------------------------------------
# neighbours.py  Front-end markers that a placement would change
# ------------------------------------------------------------------

from __future__ import annotations

import collections
import json
from dataclasses import dataclass, field
from pathlib import Path
from typing import Any, Mapping

DATA    = Path(__file__).resolve().parent / "data" / "neighbour_markers.json"
TAPS    = Path(__file__).resolve().parent / "data" / "mirrored_tap_junctions.json"
EPSILON = 1e-6


class FrontEndError(ValueError):
    """The generator's file is missing or does not read."""


@dataclass(frozen=True)
class Refusal:
    """A placement refused: the cell whose markers would change, its master, the new neighbour and the rules."""
    cell:      str
    master:    str
    neighbour: str
    side:      str
    rules:     dict[str, int] = field(default_factory=dict)
    orient:    str = ""

    def to_json(self) -> dict[str, Any]:
        found = {"cell": self.cell, "master": self.master, "neighbour": self.neighbour, "side": self.side,
                 "rules": dict(self.rules)}
        if self.orient:
            found["orient"] = self.orient
        return found


NEUTRAL = (frozenset(), frozenset())

# Orientations mirrored about the y axis, in OpenDB and DEF spelling
MIRRORED = ("MY", "R180", "FN", "S")
OPENDB   = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


def mirrored(orient: str | None) -> bool:
    """True for a cell whose master is drawn mirrored about the y axis."""
    return (orient or "R0").upper() in MIRRORED


def spelled(orient: str | None) -> str:
    """An orientation in OpenDB spelling."""
    orient = (orient or "R0").upper()
    return OPENDB.get(orient, orient)


class FrontEnd:
    """Masters with front-end markers of their own, and the junctions between masters that change markers.

    A junction is given as the markers it adds to and takes from its two
    cells beside the reference filler, relative to the right cell's origin.
    Every pair that the file does not list adds and takes none."""

    def __init__(self, data: Mapping[str, Any], taps: Mapping[str, Any] | None = None) -> None:
        try:
            if "generated" not in data:
                raise KeyError("generated")
            self.own = {name: dict(item) for name, item in data["own"].items()}
            signatures = {digest: tuple(frozenset(collections.Counter(tuple(item) for item in value[part]).items())
                                        for part in ("added", "taken"))
                          for digest, value in data["signatures"].items()}
            self.junctions = {(left, right): signatures[digest] for left, right, _, digest in data["junctions"]}
            self.listed = set(self.own) | {name for pair in self.junctions for name in pair}
            self.fill = list(data["fill"])
            self.reach = {rule: float(value) / 1000.0 for rule, value in data["reach_nm"].items()}
            self.overhang = float(data["overhang_um"])
            for item in self.own.values():
                for rule, *box in item["boxes"]:
                    if rule not in self.reach or len(box) != 4:
                        raise KeyError(rule)
        except (KeyError, TypeError, ValueError) as error:
            raise FrontEndError(f"the neighbour markers file does not read: {error}") from None
        self.taps: dict[tuple[str, str], dict] = {}
        if taps is not None:
            self._read_taps(taps)
        self._windows: tuple[int, dict[int, list[tuple]]] | None = None

    def _read_taps(self, data: Mapping[str, Any]) -> None:
        try:
            if "generated" not in data:
                raise KeyError("generated")
            contexts = tuple(data["contexts"])
            masters = frozenset(data["masters"])
            signatures = {digest: tuple(frozenset(collections.Counter(tuple(item) for item in value[part]).items())
                                        for part in ("added", "taken"))
                          for digest, value in data["signatures"].items()}
            for tap, orients in data["taps"].items():
                for orient in orients:
                    self.taps[(tap, orient)] = {"contexts": contexts, "masters": masters, "junctions": {},
                                                "orients": frozenset(data["neighbour_orients"][orient])}
            for tap, orient, context, master, master_orient, _, digest in data["junctions"]:
                self.taps[(tap, orient)]["junctions"][(master, master_orient, context)] = signatures[digest]
        except (KeyError, TypeError, ValueError) as error:
            raise FrontEndError(f"the mirrored tap junctions file does not read: {error}") from None

    @classmethod
    def load(cls, path: str | Path = DATA, taps: str | Path | None = TAPS) -> FrontEnd:
        found = []
        for item in (path, taps):
            if item is None:
                found.append(None)
                continue
            try:
                found.append(json.loads(Path(item).read_text()))
            except (OSError, ValueError) as error:
                raise FrontEndError(f"cannot read {item}: {error}") from None
        return cls(*found)

    # Masters
    def own_digest(self, master: str | None) -> str:
        return self.own.get(master or "", {}).get("digest", "")

    def own_rules(self, master: str) -> dict[str, int]:
        return dict(self.own.get(master, {}).get("markers", {}))

    def marked(self, master: str | None) -> bool:
        """True for a master listed with markers of its own or in a junction that changes markers."""
        return (master or "") in self.listed

    def junction(self, left: str | None, right: str | None) -> tuple | None:
        """Markers (added, taken) of the junction of two masters, a gap (None) standing for any fill master.

        None is returned where the fill masters differ at that junction."""
        if left is None and right is None:
            return NEUTRAL
        if left is None or right is None:
            found = {self.junction(name, right) if left is None else self.junction(left, name) for name in self.fill}
            return found.pop() if len(found) == 1 else None
        return self.junctions.get((left, right), NEUTRAL)

    def tap_junction(self, tap: str, orient: str, before: tuple | None, after: tuple | None,
                     row_orient: str) -> dict[str, int] | None:
        """Rules of the markers that a mirrored tap's junction on its left gains when its neighbour
        goes from before to after, each (master, orientation) or None for fill.

        None is returned where the file has no results for the tap, its orientation or a neighbour.
        A neighbour without an orientation is taken in the row's own."""
        entry = self.taps.get((tap, spelled(orient)))
        if entry is None:
            return None
        sides = []
        for cell in (before, after):
            if cell is None:
                sides.append([(name, spelled(row_orient)) for name in self.fill])
            else:
                sides.append([(cell[0], spelled(cell[1] or row_orient))])
        rules: dict[str, int] = {}
        for context in entry["contexts"]:
            for old_master, old_orient in sides[0]:
                for new_master, new_orient in sides[1]:
                    if not {old_master, new_master} <= entry["masters"] or \
                            not {old_orient, new_orient} <= entry["orients"]:
                        return None
                    old = entry["junctions"].get((old_master, old_orient, context), NEUTRAL)
                    new = entry["junctions"].get((new_master, new_orient, context), NEUTRAL)
                    found = collections.Counter()
                    for (rule, *_), count in (new[0] - old[0]) | (old[1] - new[1]):
                        found[rule] += count
                    for rule, count in found.items():
                        rules[rule] = max(rules.get(rule, 0), count)
        return rules

    # Windows
    def forget(self) -> None:
        """Drops the windows, which a new site map must build again."""
        self._windows = None

    def windows(self, run) -> dict[int, list[tuple]]:
        """Reach of every start cell's own markers, by row: (x0, y0, x1, y1, cell, master, rule).

        Each marker's box grows by its rule's reach and by the furthest that
        a master's drawn shapes lie past its boundary."""
        if self._windows is not None and self._windows[0] == id(run.sitemap):
            return self._windows[1]
        found: dict[int, list[tuple]] = {}
        for item in run.design.instances.values():
            own = self.own.get(item.master)
            if own is None:
                continue
            for rule, x0, y0, x1, y1 in own["boxes"]:
                box = _placed_box((x0, y0, x1, y1), item)
                reach = self.reach[rule] + self.overhang
                window = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
                for row in run.sitemap.rows_in(window[1], window[3]):
                    found.setdefault(row, []).append((*window, item.name, item.master, rule))
        self._windows = (id(run.sitemap), found)
        return found


def _placed_box(box, item) -> tuple[float, float, float, float]:
    """A box in a master's own frame, in um, where the instance puts it."""
    x0, y0, x1, y1 = box
    orient = (item.orient or "R0").upper()
    if orient in ("MX", "FS", "R180", "S"):
        y0, y1 = item.height - y1, item.height - y0
    if mirrored(orient):
        x0, x1 = item.width - x1, item.width - x0
    return (item.x + x0, item.y + y0, item.x + x1, item.y + y1)


# ------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------

def _master_at(run, row: int, site: int) -> str | None:
    """Master on a site as the round stands; None for a site that fill takes after routing."""
    sitemap = run.sitemap
    if not 0 <= site < sitemap.rows[row].sites:
        return None
    name = sitemap.occupant(row, site)
    item = run.design.instances.get(run.design.instance_name(name)) if name else None
    if item is None:
        return None
    x = sitemap.rows[row].x + (site + 0.5) * sitemap.site_width
    if not item.x - EPSILON <= x <= item.x + item.width + EPSILON:
        return None
    return item.master


def _name_at(run, row: int, site: int) -> str:
    name = run.sitemap.occupant(row, site) if 0 <= site < run.sitemap.rows[row].sites else None
    return run.design.instance_name(name) if name else ""


def _junction(run, front: FrontEnd, row: int, site: int, pair: tuple, before: tuple | None) -> Refusal | None:
    """A refusal where the junction left of site adds a marker or gives back one that it took away.

    before None had no junction there."""
    if pair == before:
        return None
    new = front.junction(*pair)
    old = NEUTRAL if before is None else front.junction(*before)
    if new is None or old is None:
        fresh = None
    else:
        fresh = (new[0] - old[0]) | (old[1] - new[1])
        if not fresh:
            return None
    rules: dict[str, int] = {}
    for (rule, *_), count in fresh or ():
        rules[rule] = rules.get(rule, 0) + count

    # The cell on the left is named where it keeps its place or is the one
    # that shrinks, else the cell on the right
    left, right = pair
    if before is None or left == before[0]:
        return Refusal(_name_at(run, row, site - 1), left or "", right or "", "right", rules)
    return Refusal(_name_at(run, row, site), right or "", left or "", "left", rules)


def _near(run, front: FrontEnd, row: int, first: int, end: int, master: str, changed: str | None) -> Refusal | None:
    """A refusal where the span lies within reach of a start cell's own markers, other than at an abutment."""
    sitemap = run.sitemap
    x0, y0, x1, y1 = sitemap.box(row, first, end - first)
    for wx0, wy0, wx1, wy1, name, owner, rule in front.windows(run).get(row, []):
        if name == changed or wx1 <= x0 + EPSILON or x1 <= wx0 + EPSILON or wy1 <= y0 + EPSILON \
                or y1 <= wy0 + EPSILON:
            continue
        placed = sitemap.cell(name)
        if placed is not None and placed[0] == row and (placed[1] == end or placed[1] + placed[2] == first):
            continue
        item = run.design.instances.get(name)
        side = "near" if item is None or abs(item.y - y0) < EPSILON else "above" if y0 > item.y else "below"
        return Refusal(name, owner, master, side, {rule: front.own_rules(owner).get(rule, 0)})
    return None


def placement_refusal(run, master: str | None, row: int, first: int, end: int,
                      instance: str | None = None, old_end: int | None = None) -> Refusal | None:
    """Why a cell of master may not take sites first to end of a row, or None.

    instance names a cell swapped or resized in place, whose sites ran from
    first to old_end; master None removes it. A new cell takes free sites."""
    front = getattr(run, "front_end", None)
    if front is None or run.sitemap is None:
        return None
    old_master = run.design.instances[instance].master if instance else None
    old_end = end if old_end is None else old_end

    # Markers of its own
    if master is not None and front.own_digest(master) and front.own_digest(master) != front.own_digest(old_master):
        return Refusal(instance or "", master, "", "own", front.own_rules(master))

    # Left junction
    left = _master_at(run, row, first - 1)
    old_right = old_master if instance else _master_at(run, row, first)
    refusal = _junction(run, front, row, first, (left, master), (left, old_right))
    if refusal is not None:
        return refusal

    # Right junction, and the junction that the gap after a smaller cell makes
    last = max(end, old_end)
    right = _master_at(run, row, last)
    if instance and old_end > end:
        refusal = _junction(run, front, row, end, (master, None), None) or \
            _junction(run, front, row, last, (None, right), (old_master, right))
    else:
        old_left = old_master if instance and old_end == end else _master_at(run, row, last - 1)
        refusal = _junction(run, front, row, last, (master, right), (old_left, right))
    if refusal is not None:
        return refusal

    # Mirrored cells at either end, whose edges the file knows unmirrored only.
    # A swap that keeps the width leaves every edge where it was. A mirrored
    # tap on the right is judged by the deck's results for its left junction.
    kept_width = instance is not None and master is not None and end == old_end
    orient = run.design.instances[instance].orient if instance else None
    before = _placed_at(run, row, last - 1)
    after = (master, orient) if master is not None and end == last else None
    refusal = (None if kept_width else _mirrored(run, front, instance, (old_master, master), "", "mirrored")) \
        or _mirrored(run, front, _placed_at(run, row, first - 1)[0], (), master or "", "right") \
        or _mirrored(run, front, _placed_at(run, row, last)[0], (), master or "", "left",
                     (_oriented(run, *before), after), run.sitemap.rows[row].orient)
    if refusal is not None:
        return refusal

    return _near(run, front, row, first, last, master or "", instance)


def _mirrored(run, front: FrontEnd, name: str | None, masters: tuple, neighbour: str, side: str,
              change: tuple | None = None, row_orient: str = "R0") -> Refusal | None:
    """A refusal where the named cell is in MY or R180 and its master, or one of masters, is listed.

    change gives the cell on its left before and after, as (master, orientation) or None for
    fill, where the cell is on the right of the change; a tap that the deck's results cover is
    then refused only where they show a new marker."""
    item = run.design.instances.get(run.design.instance_name(name)) if name else None
    if item is None or not mirrored(item.orient):
        return None
    listed = [master for master in (item.master, *masters) if front.marked(master)]
    if not listed:
        return None
    if change is not None and not masters:
        rules = front.tap_junction(item.master, item.orient, *change, row_orient)
        if rules == {}:
            return None
        if rules:
            return Refusal(item.name, item.master, neighbour, side, rules, item.orient)
    return Refusal(item.name, listed[0], neighbour, side, front.own_rules(listed[0]), item.orient)


def _oriented(run, name: str | None, master: str | None) -> tuple | None:
    """(master, orientation) of a placed cell, None for fill or a free site."""
    if name is None:
        return None
    return (master, run.design.instances[run.design.instance_name(name)].orient)


def allowed(run, kind: str, subject: str, master: str | None, row: int, first: int, end: int,
            instance: str | None = None, old_end: int | None = None) -> bool:
    """placement_refusal as a test, keeping each refusal under its lever and subject for the report."""
    refusal = placement_refusal(run, master, row, first, end, instance, old_end)
    if refusal is None:
        return True
    keep(run, kind, subject, refusal)
    return False


def keep(run, kind: str, subject: str, refusal: Refusal) -> None:
    found = getattr(run, "front_end_refused", None)
    if found is not None:
        found.setdefault((kind, subject), refusal)


def in_place(run, kind: str, instance: str, master: str | None) -> bool:
    """allowed for a cell that takes another master at its own origin, or is removed (master None)."""
    placed = run.sitemap.cell(instance) if run.sitemap is not None else None
    if placed is None or getattr(run, "front_end", None) is None:
        return True
    row, site, width = placed
    sites = width
    if master is not None:
        item = run.design.masters.get(master)
        if item is not None:
            sites = item.sites or max(1, round(item.width / run.sitemap.site_width))
    return allowed(run, kind, instance, master, row, site, site + sites, instance, site + width)


def _placed_at(run, row: int, site: int) -> tuple[str | None, str | None]:
    """(name, master) of the placed cell on a site as the round stands, (None, None) for fill or a free site."""
    sitemap = run.sitemap
    if not 0 <= site < sitemap.rows[row].sites:
        return (None, None)
    name = sitemap.occupant(row, site, free=False)
    item = run.design.instances.get(run.design.instance_name(name)) if name else None
    if item is None:
        return (None, None)
    x = sitemap.rows[row].x + (site + 0.5) * sitemap.site_width
    if not item.x - EPSILON <= x <= item.x + item.width + EPSILON:
        return (None, None)
    return (item.name, item.master)


def _pair(cells: Mapping[int, tuple[str | None, str | None]], site: int) -> tuple | None:
    """Masters of the junction left of site, None inside a cell or between free sites."""
    left, right = cells[site - 1], cells[site]
    if left[0] == right[0]:
        return None
    return (left[1], right[1])


def shift_refusal(run, master: str, plan) -> Refusal | None:
    """Why a shift plan may not stand, or None.

    plan gives the resized cell first, which takes master, and then the
    cells that it pushes (sitemap.Shift). Every moved cell is checked at its
    new sites next to its neighbours as the plan leaves them. Sites that a
    moved cell leaves count as the fill that takes them after routing."""
    front = getattr(run, "front_end", None)
    if front is None or run.sitemap is None or not plan:
        return None
    sitemap, design = run.sitemap, run.design
    resized = plan[0].name
    row = plan[0].row
    masters = {shift.name: design.instances[design.instance_name(shift.name)].master for shift in plan}
    old_master = masters[resized]
    masters[resized] = master
    moved = {shift.name for shift in plan if shift.to != shift.site}

    # Markers of its own, each of which lies at a new box once the origin moves
    for shift in plan:
        digest = front.own_digest(masters[shift.name])
        if not digest:
            continue
        before = old_master if shift.name == resized else masters[shift.name]
        if shift.name in moved or digest != front.own_digest(before):
            return Refusal(shift.name, masters[shift.name], "", "own", front.own_rules(masters[shift.name]))

    # Junctions that the plan changes, between the sites as they stand and as it leaves them
    spans = {shift.name: sitemap.cell(shift.name) for shift in plan}
    low = min(min(shift.site, shift.to) for shift in plan)
    high = max(max(spans[shift.name][1] + spans[shift.name][2], shift.to + shift.width) for shift in plan)
    before = {site: _placed_at(run, row, site) for site in range(low - 1, high + 1)}
    after = dict(before)
    for shift in plan:
        _, first, width = spans[shift.name]
        for site in range(first, first + width):
            after[site] = (None, None)
    for shift in plan:
        for site in range(shift.to, shift.to + shift.width):
            after[site] = (shift.name, masters[shift.name])
    changed = [site for site in range(low, high + 1) if _pair(before, site) != _pair(after, site)]
    for site in changed:
        old_pair, new_pair = _pair(before, site), _pair(after, site)
        new = NEUTRAL if new_pair is None else front.junction(*new_pair)
        old = NEUTRAL if old_pair is None else front.junction(*old_pair)
        rules: dict[str, int] = {}
        if new is not None and old is not None:
            fresh = (new[0] - old[0]) | (old[1] - new[1])
            if not fresh:
                continue
            for (rule, *_), count in fresh:
                rules[rule] = rules.get(rule, 0) + count

        # The cell named is one that keeps its place where there is one
        (left, left_master), (right, right_master) = after[site - 1], after[site]
        if right is not None and right not in moved and (left is None or left in moved):
            return Refusal(right, right_master or "", left_master or "", "left", rules)
        if left is not None:
            return Refusal(left, left_master or "", right_master or "", "right", rules)
        (left, left_master), (right, right_master) = before[site - 1], before[site]
        return Refusal(left or right or "", left_master or right_master or "", "", "right", rules)

    # Mirrored cells that move or are resized, and those at a junction that the plan changes
    for shift in plan:
        if shift.name in moved or shift.name == resized:
            refusal = _mirrored(run, front, shift.name, (masters[shift.name],), "", "mirrored")
            if refusal is not None:
                return refusal
    for site in changed:
        for cells in (before, after):
            (left, left_master), (right, right_master) = cells[site - 1], cells[site]
            change = None
            if right is not None and right == before[site][0] == after[site][0] and right not in moved:
                change = (_oriented(run, *before[site - 1]), _oriented(run, *after[site - 1]))
            refusal = _mirrored(run, front, left, (), right_master or "", "right") \
                or _mirrored(run, front, right, (), left_master or "", "left", change, sitemap.rows[row].orient)
            if refusal is not None:
                return refusal

    # Reach of the start cells' own markers
    for shift in plan:
        refusal = _near(run, front, row, shift.to, shift.to + shift.width, masters[shift.name], shift.name)
        if refusal is not None:
            return refusal
    return None


def new_cell_allowed(run, kind: str, subject: str, master: str) -> bool:
    """False, keeping the refusal, for a new cell of a master with markers of its own."""
    front = getattr(run, "front_end", None)
    if front is None or not front.own_digest(master):
        return True
    keep(run, kind, subject, Refusal("", master, "", "own", front.own_rules(master)))
    return False
