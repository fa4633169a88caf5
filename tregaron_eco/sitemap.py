# ------------------------------------------------------------------
# sitemap.py  Rows, sites and their occupancy
# ------------------------------------------------------------------

from __future__ import annotations

import bisect
import math
from dataclasses import dataclass
from typing import Any, Callable, Iterable, Mapping

from tregaron_eco.config import master_matches


@dataclass
class Row:
    """A placement row: name, origin (um), number of sites and orientation."""
    name:   str
    x:      float
    y:      float
    sites:  int
    orient: str = "R0"


@dataclass
class SiteRun:
    """A run of free sites: row index, first site, width, origin (um), orientation, distance (um)."""
    row:      int
    site:     int
    width:    int
    x:        float
    y:        float
    orient:   str
    distance: float


@dataclass
class Shift:
    """A placed cell's move along its row: row index, first site now and after, width after, in sites."""
    name:  str
    row:   int
    site:  int
    to:    int
    width: int


EPSILON  = 1e-6
KINDS    = ("hard", "soft", "halo")
FREE_CLASS = "CORE SPACER"


class SiteMap:
    """Occupancy of every site of every row."""

    def __init__(self, site_width: float, site_height: float,
                 rows: Iterable[Row]) -> None:
        if site_width <= 0.0 or site_height <= 0.0:
            raise ValueError("site size must be positive")
        self.site_width = float(site_width)
        self.site_height = float(site_height)
        self._rows = list(rows)
        self._occupied = [bytearray(row.sites) for row in self._rows]
        self._by_y = sorted((row.y, index) for index, row in enumerate(self._rows))
        self._free: list[dict[str, tuple[int, int]]] = [{} for _ in self._rows]
        self._owners: dict[str, list[tuple[int, int, int]]] = {}
        self._cells: dict[str, list[tuple[int, int, int]]] = {}
        self._placed: list[list[tuple[int, int, str]]] = [[] for _ in self._rows]
        self._owner_cells: dict[str, str] = {}
        self._row_cells: list[dict[str, tuple[int, int]]] = [{} for _ in self._rows]

    @classmethod
    def from_json(cls, data: Mapping[str, Any],
                  free_masters: Iterable[str] | None = None) -> SiteMap:
        """Build from the layout worker's sites reply."""
        patterns = None if free_masters is None else list(free_masters)
        site = data["site"]
        rows = [Row(item["name"], float(item["x"]), float(item["y"]), int(item["sites"]),
                    item.get("orient", "R0")) for item in data.get("rows", [])]
        sitemap = cls(float(site["width"]), float(site["height"]), rows)
        for item in data.get("cells", []):
            if item.get("free") is not None:
                free = bool(item["free"])
            elif patterns is not None:
                free = master_matches(patterns, item.get("master", ""))
            else:
                free = item.get("class") == FREE_CLASS
            sitemap.add_cell(item["name"], float(item["x"]), float(item["y"]),
                             float(item["width"]), float(item["height"]), free)
        for item in data.get("blockages", []):
            sitemap.add_blockage(*[float(value) for value in item["box"]],
                                 kind=item.get("kind", "hard"))
        for item in data.get("halos", []):
            sitemap.add_blockage(*[float(value) for value in item["box"]], kind="halo")
        return sitemap

    @property
    def rows(self) -> list[Row]:
        """Rows in order of index."""
        return list(self._rows)

    def site_of(self, row: int, x: float) -> int:
        """Site index of a coordinate in a row."""
        return math.floor((x - self._rows[row].x) / self.site_width + EPSILON)

    def row_at(self, y: float) -> int | None:
        """Index of the row whose span of heights holds y, None if none."""
        position = bisect.bisect_right(self._by_y, (y + EPSILON, len(self._rows)))
        if position == 0:
            return None
        row_y = self._by_y[position - 1][0]
        if y >= row_y + self.site_height - EPSILON:
            return None
        first = bisect.bisect_left(self._by_y, (row_y, -1))
        return self._by_y[first][1]

    def rows_in(self, ylo: float, yhi: float) -> list[int]:
        """Indices of the rows whose span of heights overlaps ylo to yhi."""
        start = bisect.bisect_left(self._by_y, (ylo - self.site_height + EPSILON, -1))
        return [index for row_y, index in self._by_y[start:]
                if row_y < yhi - EPSILON and row_y + self.site_height > ylo + EPSILON]

    def box(self, row: int, site: int, width: int) -> tuple[float, float, float, float]:
        """Box (xlo, ylo, xhi, yhi) in um of a run of sites."""
        origin = self._rows[row]
        xlo = origin.x + site * self.site_width
        return (xlo, origin.y, xlo + width * self.site_width, origin.y + self.site_height)

    # ------------------------------------------------------------------
    # Occupancy
    # ------------------------------------------------------------------

    def _spans(self, xlo: float, ylo: float, xhi: float,
               yhi: float) -> list[tuple[int, int, int]]:
        """(row, first site, end site) of every row part that the box overlaps."""
        spans = []
        start = bisect.bisect_left(self._by_y, (ylo - self.site_height + EPSILON, -1))
        for row_y, index in self._by_y[start:]:
            if row_y >= yhi - EPSILON:
                break
            if row_y + self.site_height <= ylo + EPSILON:
                continue
            row = self._rows[index]
            first = max(0, math.floor((xlo - row.x) / self.site_width + EPSILON))
            end = min(row.sites, math.ceil((xhi - row.x) / self.site_width - EPSILON))
            if first < end:
                spans.append((index, first, end))
        return spans

    def _take(self, spans: Iterable[tuple[int, int, int]], step: int) -> None:
        for row, first, end in spans:
            sites = self._occupied[row]
            for site in range(first, end):
                sites[site] = min(255, max(0, sites[site] + step))

    def add_cell(self, name: str, x: float, y: float, width: float, height: float,
                 free: bool = False) -> None:
        """Place a cell; a free cell (filler, decap) leaves its sites free."""
        spans = self._spans(x, y, x + width, y + height)
        if free:
            for row, first, end in spans:
                self._free[row][name] = (first, end)
            return
        self._take(spans, 1)
        self._cells[name] = spans
        self._mark(spans, name)
        if len(spans) == 1:
            row, first, end = spans[0]
            self._row_cells[row][name] = (first, end)

    def _mark(self, spans: Iterable[tuple[int, int, int]], name: str) -> None:
        for row, first, end in spans:
            bisect.insort(self._placed[row], (first, end, name))

    def _unmark(self, spans: Iterable[tuple[int, int, int]], name: str) -> None:
        for row, first, end in spans:
            placed = self._placed[row]
            index = bisect.bisect_left(placed, (first, end, name))
            if index < len(placed) and placed[index] == (first, end, name):
                del placed[index]

    def add_blockage(self, xlo: float, ylo: float, xhi: float, yhi: float,
                     kind: str = "hard") -> None:
        """Block every site touching the box (hard, soft or halo)."""
        if kind not in KINDS:
            raise ValueError(f"unknown blockage kind {kind!r}")
        self._take(self._spans(xlo, ylo, xhi, yhi), 1)

    def is_free(self, row: int, site: int, width: int) -> bool:
        """True if every site of the run is free."""
        if not 0 <= row < len(self._rows) or site < 0 or width <= 0:
            return False
        if site + width > self._rows[row].sites:
            return False
        return self._occupied[row][site:site + width].count(0) == width

    def occupant(self, row: int, site: int, free: bool = True) -> str | None:
        """Name of the cell on a site: a placed or new cell first, else a free cell where free is set, else None."""
        placed = self._placed[row]
        index = bisect.bisect_right(placed, (site, math.inf, ""))
        for first, end, name in reversed(placed[max(0, index - 4):index]):
            if first <= site < end:
                return name
        if not free:
            return None
        for name, (first, end) in self._free[row].items():
            if first <= site < end:
                return name
        return None

    def free_cells(self, row: int, site: int, width: int) -> list[str]:
        """Free cells (fillers, decaps) that overlap the run."""
        return sorted(name for name, (first, end) in self._free[row].items()
                      if first < site + width and site < end)

    # ------------------------------------------------------------------
    # Search
    # ------------------------------------------------------------------

    def _nearest_in_row(self, row: int, x: float, y: float, width: int,
                        reach: float) -> tuple[float, int, int] | None:
        """(distance, row, site) of the free run nearest (x, y) in one row."""
        origin = self._rows[row]
        sites = self._occupied[row]
        if width <= 0 or width > origin.sites:
            return None
        dy = abs(origin.y + self.site_height / 2.0 - y)
        if dy > reach + EPSILON:
            return None
        ideal = (x - origin.x) / self.site_width - width / 2.0
        pattern = bytes(width)
        best = None
        low = min(max(0, math.floor(ideal)), origin.sites - width)
        high = max(0, min(origin.sites - width, math.ceil(ideal)))
        found = [sites.rfind(pattern, 0, low + width), sites.find(pattern, high)]
        for site in found:
            if site < 0:
                continue
            centre = origin.x + (site + width / 2.0) * self.site_width
            distance = abs(centre - x) + dy
            if distance > reach + EPSILON:
                continue
            entry = (round(distance, 9), row, site)
            if best is None or entry < best:
                best = entry
        return best

    def _nearest(self, x: float, y: float, width: int,
                 reach: float) -> tuple[float, int, int] | None:
        best = None
        rows = self._by_y
        if math.isfinite(reach):
            low = bisect.bisect_left(rows, (y - reach - self.site_height, -1))
            high = bisect.bisect_right(rows, (y + reach, len(self._rows)))
            rows = rows[low:high]
        for _, row in rows:
            entry = self._nearest_in_row(row, x, y, width, reach)
            if entry is not None and (best is None or entry < best):
                best = entry
        return best

    def find_free_run(self, x: float, y: float, width: int,
                      radius: float) -> SiteRun | None:
        """Nearest run of width free sites whose centre lies within radius of (x, y)."""
        best = self._nearest(x, y, width, radius)
        if best is None:
            return None
        distance, row, site = best
        xlo, ylo, _, _ = self.box(row, site, width)
        return SiteRun(row, site, width, xlo, ylo, self._rows[row].orient, distance)

    def nearest_free_distance(self, x: float, y: float, width: int) -> float | None:
        """Distance (um) to the nearest run of width free sites, None if none."""
        best = self._nearest(x, y, width, math.inf)
        return None if best is None else best[0]

    # ------------------------------------------------------------------
    # Updates
    # ------------------------------------------------------------------

    def occupy(self, owner: str, row: int, site: int, width: int, cell: str | None = None) -> None:
        """Take a run of free sites for a new or resized cell, named cell where given."""
        if not self.is_free(row, site, width):
            raise ValueError(f"{owner}: sites {site} to {site + width - 1} of row {row} "
                             "are not free")
        span = (row, site, site + width)
        self._take([span], 1)
        self._owners.setdefault(owner, []).append(span)
        self._owner_cells[owner] = cell or owner
        self._mark([span], cell or owner)

        # Fill there is removed before the cell goes in
        for name in self.free_cells(row, site, width):
            del self._free[row][name]

    def release(self, owner: str) -> None:
        """Free every site that occupy gave to owner."""
        spans = self._owners.pop(owner, [])
        self._take(spans, -1)
        self._unmark(spans, self._owner_cells.pop(owner, owner))
        spans = self._cells.pop(owner, [])
        self._take(spans, -1)
        self._unmark(spans, owner)
        for row, _, _ in spans:
            self._row_cells[row].pop(owner, None)

    def cell(self, name: str) -> tuple[int, int, int] | None:
        """(row, site, width) of a placed cell, None if unknown."""
        spans = self._cells.get(name) or self._owners.get(name)
        if not spans or len(spans) != 1:
            return None
        row, first, end = spans[0]
        return (row, first, end - first)

    def resize_fits(self, name: str, width: int) -> bool:
        """True if the cell can grow to width sites at its own origin."""
        placed = self.cell(name)
        if placed is None:
            return False
        row, site, old = placed
        if width <= old:
            return True
        return self.is_free(row, site + old, width - old)

    def resize(self, name: str, width: int) -> None:
        """Change a placed cell's width at its own origin."""
        if not self.resize_fits(name, width):
            raise ValueError(f"{name}: no free sites to grow to {width}")
        row, site, old = self.cell(name)
        if width > old:
            self._take([(row, site + old, site + width)], 1)
            for name_free in self.free_cells(row, site + old, width - old):
                del self._free[row][name_free]
        else:
            self._take([(row, site + width, site + old)], -1)
        table = self._cells if name in self._cells else self._owners
        label = name if table is self._cells else self._owner_cells.get(name, name)
        self._unmark(table[name], label)
        table[name] = [(row, site, site + width)]
        self._mark(table[name], label)
        if table is self._cells:
            self._row_cells[row][name] = (site, site + width)

    # ------------------------------------------------------------------
    # Shifts
    # ------------------------------------------------------------------

    def _static(self, row: int) -> bytearray:
        """Sites of a row taken by anything but the row's own cells: blockages, halos,
        reservations and cells of more than one row."""
        static = bytearray(self._occupied[row])
        for first, end in self._row_cells[row].values():
            for site in range(first, end):
                static[site] = max(0, static[site] - 1)
        return static

    def shift_plan(self, name: str, width: int,
                   reach: Callable[[str], tuple[int, int] | None]) -> list[Shift] | None:
        """The first of shift_plans, or None."""
        plans = self.shift_plans(name, width, reach)
        return plans[0] if plans else None

    def shift_plans(self, name: str, width: int,
                    reach: Callable[[str], tuple[int, int] | None]) -> list[list[Shift]]:
        """Every way to give a placed cell width sites in its own row, best first.

        The cell may move, and the cells beside it may be pushed along the
        row, each to a first site within the range that reach gives it.
        reach returns None for a cell that never moves, and a cell on a
        blockage or halo never moves either. Every site that a moved cell
        lands on must hold no blockage, halo or reservation. A plan with
        less total displacement comes first, then one that moves fewer
        cells, then one that moves the cell itself less, then the leftmost.
        Each plan gives the cell first, followed by the cells it pushes."""
        placed = self.cell(name)
        if placed is None or name not in self._row_cells[placed[0]]:
            return []
        row, site, old = placed
        sites = self._rows[row].sites
        static = self._static(row)

        def clear(first: int, size: int) -> bool:
            return 0 <= first and first + size <= sites and not any(static[first:first + size])

        def limits(cell: str, first: int, size: int) -> tuple[int, int] | None:
            if any(static[first:first + size]):
                return None
            return reach(cell)

        own = limits(name, site, old) or (site, site)
        others = sorted((first, end, cell) for cell, (first, end) in self._row_cells[row].items()
                        if cell != name)
        left = [item for item in others if item[1] <= site]
        right = [item for item in others if item[0] >= site + old]
        found = []
        for to in range(max(0, own[0]), min(sites - width, own[1]) + 1):
            if not clear(to, width):
                continue
            plan = [Shift(name, row, site, to, width)]
            cost = abs(to - site)
            edge = to
            for first, end, cell in reversed(left):
                if end <= edge:
                    break
                size = end - first
                target = edge - size
                allowed = limits(cell, first, size)
                if allowed is None or not allowed[0] <= target <= allowed[1] or not clear(target, size):
                    plan = None
                    break
                plan.append(Shift(cell, row, first, target, size))
                cost += first - target
                edge = target
            if plan is None:
                continue
            edge = to + width
            for first, end, cell in right:
                if first >= edge:
                    break
                size = end - first
                allowed = limits(cell, first, size)
                if allowed is None or not allowed[0] <= edge <= allowed[1] or not clear(edge, size):
                    plan = None
                    break
                plan.append(Shift(cell, row, first, edge, size))
                cost += edge - first
                edge += size
            if plan is None:
                continue
            moved = sum(1 for item in plan if item.to != item.site)
            found.append(((cost, moved, abs(to - site), to), plan))
        found.sort(key=lambda item: item[0])
        return [plan for _, plan in found]

    def place_cells(self, places: Iterable[tuple[str, int, int, int]]) -> None:
        """Put placed cells of one row each on new sites: (name, row, first site, width).

        Every cell leaves its sites first, so that cells pushed along a row
        may land where another of them stood. Fill under the new sites is
        taken out."""
        places = list(places)
        for name, _, _, _ in places:
            spans = self._cells.pop(name, [])
            for row, _, _ in spans:
                self._row_cells[row].pop(name, None)
            self._take(spans, -1)
            self._unmark(spans, name)
        for name, row, site, width in places:
            if not self.is_free(row, site, width):
                raise ValueError(f"{name}: sites {site} to {site + width - 1} of row {row} are not free")
            self._take([(row, site, site + width)], 1)
            self._cells[name] = [(row, site, site + width)]
            self._row_cells[row][name] = (site, site + width)
            self._mark(self._cells[name], name)
            for fill in self.free_cells(row, site, width):
                del self._free[row][fill]
