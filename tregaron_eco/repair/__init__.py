# ------------------------------------------------------------------
# __init__.py  Design model and common code of the repairs
# ------------------------------------------------------------------

from __future__ import annotations

import math
import re
from dataclasses import dataclass, field
from typing import Any, Iterable, Mapping, Sequence

from tregaron_eco.config import master_matches
from tregaron_eco.estimate import Factors, tree_parasitics
from tregaron_eco.model import Edit
from tregaron_eco.reasons import make_reason

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SUPPLY_USES      = ("POWER", "GROUND")


def plain(name: str) -> str:
    """A name with its escapes removed, the form the timer reports."""
    return name.replace("\\", "")


def edits_key(edits: Iterable[Edit]) -> tuple:
    """The edits without the names of new cells and nets, to know a change again in a later round.

    A swap is known by its instance and master, a pin swap by its instance
    and pins, an insert or clone by its master, source, net and loads, and
    a move by its instance and place. The change's own new cells and nets
    are named by their place among its new cells, because a chain's later
    cells hang on the earlier cells' pins and nets."""
    edits = list(edits)
    own: dict[str, str] = {}
    new = [edit for edit in edits if edit.op in ("insert", "clone")]
    for index, edit in enumerate(new):
        own[plain(edit.instance)] = f"new{index}"
        if edit.net:
            own[plain(edit.net)] = f"new{index}_n"

    def named(name: str | None) -> str:
        name = plain(name or "")
        if name in own:
            return own[name]
        head, slash, pin = name.rpartition("/")
        return f"{own[head]}/{pin}" if slash and head in own else name

    key = []
    for edit in edits:
        if edit.op == "insert":
            key.append(("insert", edit.master, named(edit.from_net), tuple(sorted(map(named, edit.loads)))))
        elif edit.op == "clone":
            key.append(("clone", edit.master, named(edit.source), named(edit.from_net),
                        tuple(sorted(map(named, edit.loads)))))
        elif edit.op == "swap_pins":
            key.append(("swap_pins", named(edit.instance), tuple(sorted(edit.pins))))
        elif edit.op == "move":
            key.append(("move", named(edit.instance), round(edit.x or 0.0, 3), round(edit.y or 0.0, 3),
                        edit.orient or ""))
        else:
            key.append((edit.op, named(edit.instance), edit.master or ""))
    return tuple(key)


def route_dropped(run, edits: Iterable[Edit]):
    """The route_failed reason of a change with the same edits that a failed route dropped, else None.

    Such a change is never drawn again, because its route would meet the
    same held wiring in the same window."""
    return getattr(run, "route_dropped", {}).get(edits_key(edits))


def budget_refusal(run, repair: str, candidate, cost):
    """The ledger's reason where cost does not fit the repair's allowance, counted as a refusal.
    The reason gives the part of cost that the refusing budget counts."""
    code = run.ledger.check(repair, cost)
    if code is None:
        return None
    run.ledger.refuse(repair, code)
    if code == "area_budget":
        budget, figure = run.ledger.area, cost.area
    else:
        budget, figure = run.ledger.leakage, cost.leakage
    return make_reason(code, candidate=candidate.id, cost=figure, left=budget.left(repair))


def physical_class(cls: str) -> bool:
    """True for fill, decap, tap and end cells."""
    cls = (cls or "").replace("_", " ").upper()
    return cls in PHYSICAL_CLASSES or cls.startswith("ENDCAP")


def block_class(cls: str) -> bool:
    return (cls or "").replace("_", " ").upper().startswith("BLOCK")


# ------------------------------------------------------------------
# Design model
# ------------------------------------------------------------------

@dataclass
class Master:
    name:   str
    cls:    str = "CORE"
    width:  float = 0.0
    height: float = 0.0
    sites:  int = 0
    pins:   dict[str, tuple[str, str]] = field(default_factory=dict)
    shapes: str = ""
    pin_shapes: dict[str, str] = field(default_factory=dict)

    def signal_pins(self, direction: str | None = None) -> list[str]:
        return sorted(pin for pin, (way, use) in self.pins.items()
                      if use not in SUPPLY_USES and (direction is None or way == direction))

    def same_pin_shapes(self, other: "Master", pin: str) -> bool:
        """True when the pin has shapes here and the other master gives it exactly these."""
        shapes = self.pin_shapes.get(pin)
        return bool(shapes) and other.pin_shapes.get(pin) == shapes


@dataclass
class Instance:
    name:   str
    master: str
    cls:    str = "CORE"
    x:      float = 0.0
    y:      float = 0.0
    width:  float = 0.0
    height: float = 0.0
    orient: str = "R0"
    status: str = "PLACED"
    pins:   dict[str, str] = field(default_factory=dict)

    @property
    def centre(self) -> tuple[float, float]:
        return (self.x + self.width / 2.0, self.y + self.height / 2.0)


@dataclass
class Net:
    name:     str
    driver:   str | None = None
    loads:    list[str] = field(default_factory=list)
    sig_type: str = "SIGNAL"
    special:  bool = False


@dataclass
class Port:
    name:      str
    direction: str
    net:       str | None
    x:         float | None = None
    y:         float | None = None


class Design:
    """Instances, nets, ports and masters in database spelling."""

    def __init__(self) -> None:
        self.instances: dict[str, Instance] = {}
        self.nets:      dict[str, Net] = {}
        self.ports:     dict[str, Port] = {}
        self.masters:   dict[str, Master] = {}
        self.clones:    dict[str, str] = {}
        self._plain_instances: dict[str, str] = {}
        self._plain_nets:      dict[str, str] = {}

    # Reading
    @classmethod
    def from_replies(cls, netlist: Mapping[str, Any], masters: Mapping[str, Any],
                     sites: Mapping[str, Any] | None = None,
                     lef_pins: Mapping[str, Mapping[str, tuple[str, str]]] | None = None) -> Design:
        """The model from the layout worker's netlist, masters and sites replies."""
        design = cls()
        masters = masters.get("masters", masters) if isinstance(masters.get("masters"), dict) else masters
        for name, data in sorted(masters.items()):
            pins = data.get("pins")
            shapes = str(data.get("shapes", ""))
            if isinstance(pins, str):
                shapes, pins = pins, {}
            pin_shapes = {pin: str(item["shapes"]) for pin, item in (pins or {}).items() if item.get("shapes")}
            pins = {pin: (str(item.get("direction", "")).upper(), str(item.get("use", "SIGNAL")).upper())
                    for pin, item in (pins or {}).items()}
            if not pins and lef_pins and name in lef_pins:
                pins = dict(lef_pins[name])
            design.masters[name] = Master(name, str(data.get("class", "CORE")).replace("_", " "),
                                          float(data.get("width", 0.0)), float(data.get("height", 0.0)),
                                          int(data.get("sites") or 0), pins, shapes, pin_shapes)
        # Instances, nets and ports are kept in name order, so that no
        # iteration over them follows the database's own order
        placed = {item["name"]: item for item in (sites or {}).get("cells", [])}
        for item in sorted(netlist.get("instances", []), key=lambda entry: entry["name"]):
            master = design.masters.get(item["master"])
            where = placed.get(item["name"], item)
            instance = Instance(item["name"], item["master"],
                                str(item.get("class") or (master.cls if master else "CORE")).replace("_", " "),
                                float(where.get("x", 0.0)), float(where.get("y", 0.0)),
                                float(where.get("width", master.width if master else 0.0)),
                                float(where.get("height", master.height if master else 0.0)),
                                where.get("orient", "R0"), where.get("status", "PLACED"),
                                {pin: net for pin, net in sorted((item.get("pins") or {}).items()) if net})
            design.add_instance(instance)
        nets = netlist.get("nets") or {}
        if isinstance(nets, list):
            nets = {item["name"]: item for item in nets}
        for name, item in sorted(nets.items()):
            design.add_net(Net(name, item.get("driver"), sorted(item.get("loads") or []),
                               str(item.get("sig_type", item.get("type", "SIGNAL"))),
                               bool(item.get("special", False))))
        for item in sorted(netlist.get("ports", []), key=lambda entry: entry["name"]):
            design.ports[item["name"]] = Port(item["name"], str(item.get("direction", "")).upper(),
                                              item.get("net"), item.get("x"), item.get("y"))

        # Pin directions of placed masters that no LEF gave
        for net in design.nets.values():
            for pin, direction in ([(net.driver, "OUTPUT")] if net.driver else []) + \
                    [(load, "INPUT") for load in net.loads]:
                instance, name = design.split_pin(pin)
                if instance is None:
                    continue
                master = design.masters.get(design.instances[instance].master)
                if master is not None and name not in master.pins:
                    master.pins[name] = (direction, "SIGNAL")
        return design

    def add_instance(self, instance: Instance) -> None:
        self.instances[instance.name] = instance
        self._plain_instances[plain(instance.name)] = instance.name

    def add_net(self, net: Net) -> None:
        self.nets[net.name] = net
        self._plain_nets[plain(net.name)] = net.name

    # Names
    def instance_name(self, name: str) -> str:
        """Database spelling of an instance given in either spelling."""
        if name in self.instances:
            return name
        return self._plain_instances.get(plain(name), name)

    def net_name(self, name: str) -> str:
        if name in self.nets:
            return name
        return self._plain_nets.get(plain(name), name)

    def split_pin(self, pin: str) -> tuple[str | None, str]:
        """(instance in database spelling, pin name), or (None, port) for a port."""
        if "/" in pin:
            head, tail = pin.rsplit("/", 1)
            instance = self.instance_name(head)
            if instance in self.instances:
                return instance, tail
        return None, pin

    def pin_name(self, pin: str) -> str:
        instance, name = self.split_pin(pin)
        return name if instance is None else f"{instance}/{name}"

    def instance_of(self, pin: str) -> Instance | None:
        instance, _ = self.split_pin(pin)
        return self.instances.get(instance) if instance else None

    def net_of(self, pin: str) -> str | None:
        instance, name = self.split_pin(pin)
        if instance is None:
            port = self.ports.get(name) or self.ports.get(plain(name))
            return port.net if port else None
        return self.instances[instance].pins.get(name)

    def port(self, name: str) -> Port | None:
        return self.ports.get(name) or self.ports.get(plain(name))

    def is_port(self, pin: str) -> bool:
        """True for a top-level port, which the netlist names without an instance."""
        return self.split_pin(pin)[0] is None and self.port(pin) is not None

    def unpinned_ports(self) -> list[str]:
        """Ports without a placed pin on any net but a power or ground net, by name."""
        found = []
        for name, port in sorted(self.ports.items()):
            net = self.nets.get(port.net or "")
            if net is None or net.sig_type in SUPPLY_USES:
                continue
            if port.x is None or port.y is None:
                found.append(name)
        return found

    def position(self, pin: str) -> tuple[float, float] | None:
        """A cell's centre, a macro pin's edge point, or the centre of a port's placed pin."""
        instance = self.instance_of(pin)
        if instance is not None and block_class(instance.cls):
            return self._macro_pin(instance, pin)
        if instance is not None:
            return instance.centre
        port = self.port(pin)
        if port is not None and port.x is not None and port.y is not None:
            return (float(port.x), float(port.y))
        return None

    def _macro_pin(self, instance: Instance, pin: str) -> tuple[float, float]:
        """A macro pin at the point of the macro's edge nearest the other pins of its net.

        The netlist gives no pin shapes, and a macro's centre can lie tens of
        um from its pins, so the edge facing the net stands in for the pin."""
        net = self.nets.get(self.net_of(pin) or "")
        others = []
        if net is not None:
            for other in ([net.driver] if net.driver else []) + list(net.loads):
                item = self.instance_of(other)
                if item is not None and item is not instance and not block_class(item.cls):
                    others.append(item.centre)
        if not others:
            return instance.centre
        x = sum(point[0] for point in others) / len(others)
        y = sum(point[1] for point in others) / len(others)
        xlo, ylo = instance.x, instance.y
        xhi, yhi = instance.x + instance.width, instance.y + instance.height
        x, y = min(max(x, xlo), xhi), min(max(y, ylo), yhi)
        if xlo < x < xhi and ylo < y < yhi:
            distances = {(xlo, y): x - xlo, (xhi, y): xhi - x, (x, ylo): y - ylo, (x, yhi): yhi - y}
            x, y = min(distances, key=distances.get)
        return (x, y)

    def master_of(self, instance: str) -> Master | None:
        item = self.instances.get(self.instance_name(instance))
        return self.masters.get(item.master) if item else None

    def pin_direction(self, pin: str) -> str:
        instance, name = self.split_pin(pin)
        if instance is None:
            port = self.ports.get(name)
            return port.direction if port else ""
        master = self.masters.get(self.instances[instance].master)
        return master.pins.get(name, ("", ""))[0] if master else ""

    def is_register(self, instance: str) -> bool:
        master = self.master_of(instance)
        return bool(master) and bool(re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", master.name))

    # Edits
    def apply(self, edit: Edit) -> None:
        """Keep the model equal to the workers' databases after an edit."""
        if edit.op == "swap":
            item = self.instances[self.instance_name(edit.instance)]
            item.master = edit.master
            master = self.masters.get(edit.master)
            if master is not None:
                item.width, item.height = master.width, master.height
        elif edit.op == "insert":
            master = self.masters.get(edit.master)
            inputs = master.signal_pins("INPUT") if master else ["A"]
            outputs = master.signal_pins("OUTPUT") if master else ["Y"]
            source = self.net_name(edit.from_net)
            instance = Instance(edit.instance, edit.master, master.cls if master else "CORE",
                                float(edit.x), float(edit.y), master.width if master else 0.0,
                                master.height if master else 0.0, edit.orient or "R0", "PLACED",
                                {inputs[0]: source, outputs[0]: edit.net})
            self.add_instance(instance)
            net = Net(edit.net, f"{edit.instance}/{outputs[0]}", [])
            self.add_net(net)
            for load in edit.loads:
                self._move_load(self.pin_name(load), source, edit.net)
            self.nets[source].loads.append(f"{edit.instance}/{inputs[0]}")
        elif edit.op == "remove":
            item = self.instances.pop(self.instance_name(edit.instance))
            self._plain_instances.pop(plain(item.name), None)
            master = self.masters.get(item.master)
            inputs = master.signal_pins("INPUT") if master else ["A"]
            outputs = master.signal_pins("OUTPUT") if master else ["Y"]
            output = next((item.pins[pin] for pin in outputs if item.pins.get(pin)), None)
            # A clone's loads go back to its source's output net
            source = self.clones.pop(item.name, None) or item.pins.get(inputs[0])
            for pin in inputs:
                net = item.pins.get(pin)
                if net in self.nets:
                    name = f"{item.name}/{pin}"
                    self.nets[net].loads = [load for load in self.nets[net].loads if load != name]
            if output in self.nets:
                for load in list(self.nets[output].loads):
                    self._move_load(load, output, source)
                self.nets.pop(output)
                self._plain_nets.pop(plain(output), None)
        elif edit.op == "move":
            item = self.instances[self.instance_name(edit.instance)]
            item.x, item.y, item.orient = float(edit.x), float(edit.y), edit.orient or item.orient
        elif edit.op == "swap_pins":
            item = self.instances[self.instance_name(edit.instance)]
            first, second = edit.pins
            nets = {first: item.pins.get(first), second: item.pins.get(second)}
            for pin, other in ((first, second), (second, first)):
                net = nets[pin]
                if net in self.nets:
                    self.nets[net].loads = [f"{item.name}/{other}" if load == f"{item.name}/{pin}" else load
                                            for load in self.nets[net].loads]
            item.pins[first], item.pins[second] = nets[second], nets[first]
        elif edit.op == "clone":
            source = self.instances[self.instance_name(edit.source)]
            master = self.masters.get(edit.master)
            from_net = self.net_name(edit.from_net)
            own = self.masters.get(source.master)
            inputs = own.signal_pins("INPUT") if own else []
            output = next(pin for pin in (own.signal_pins("OUTPUT") if own else [])
                          if source.pins.get(pin) == from_net)
            pins = {pin: source.pins[pin] for pin in inputs if source.pins.get(pin)}
            pins[output] = edit.net
            instance = Instance(edit.instance, edit.master, master.cls if master else "CORE",
                                float(edit.x), float(edit.y), master.width if master else 0.0,
                                master.height if master else 0.0, edit.orient or "R0", "PLACED", pins)
            self.add_instance(instance)
            self.add_net(Net(edit.net, f"{edit.instance}/{output}", []))
            for pin in inputs:
                if source.pins.get(pin) in self.nets:
                    self.nets[source.pins[pin]].loads.append(f"{edit.instance}/{pin}")
            for load in edit.loads:
                self._move_load(self.pin_name(load), from_net, edit.net)
            self.clones[edit.instance] = from_net

    def reinsertion(self, instance: str) -> Edit:
        """The insert edit that builds a cell of one input and one output again as it stands now."""
        item = self.instances[self.instance_name(instance)]
        master = self.masters.get(item.master)
        inputs = master.signal_pins("INPUT") if master else ["A"]
        outputs = master.signal_pins("OUTPUT") if master else ["Y"]
        net = item.pins[outputs[0]]
        loads = sorted(self.nets[net].loads) if net in self.nets else []
        return Edit.insert(item.name, item.master, net, item.pins[inputs[0]], loads, item.x, item.y, item.orient)

    def _move_load(self, load: str, old: str, new: str) -> None:
        if old in self.nets:
            self.nets[old].loads = [item for item in self.nets[old].loads if item != load]
        if new in self.nets and load not in self.nets[new].loads:
            self.nets[new].loads.append(load)
        instance, name = self.split_pin(load)
        if instance is not None:
            self.instances[instance].pins[name] = new
        elif name in self.ports:
            self.ports[name].net = new


# ------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------

_LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.M | re.S)
_LEF_PIN   = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.M | re.S)


def read_lef_pins(paths: Iterable[Any]) -> dict[str, dict[str, tuple[str, str]]]:
    """Pin directions and uses of every macro in LEF files."""
    found: dict[str, dict[str, tuple[str, str]]] = {}
    for path in paths:
        try:
            with open(path, errors="replace") as stream:
                text = stream.read()
        except OSError:
            continue
        for macro in _LEF_MACRO.finditer(text):
            pins = {}
            for pin in _LEF_PIN.finditer(macro.group(2)):
                body = pin.group(2)
                direction = re.search(r"\bDIRECTION\s+(\w+)", body)
                use = re.search(r"\bUSE\s+(\w+)", body)
                pins[pin.group(1)] = ((direction.group(1) if direction else "").upper(),
                                      (use.group(1) if use else "SIGNAL").upper())
            found[macro.group(1)] = pins
    return found

_MASTER = re.compile(r"^(?P<function>.+?)x(?P<drive>\d*p?\d+)(?P<suffix>[a-z]*)(?P<flavour>_ASAP7.*)$")


def split_master(name: str) -> tuple[str, float, str] | None:
    """(function, drive, flavour ending) of a kit master name, None if it has no drive."""
    match = _MASTER.match(name)
    if not match:
        return None
    drive = match.group("drive")
    value = float(drive.replace("p", ".")) if not drive.startswith("p") else float("0." + drive[1:])
    return match.group("function"), value, match.group("suffix") + match.group("flavour")


def flavour_of(master: str, vt_order: Sequence[str]) -> int | None:
    """Index in vt_order of the master's flavour ending, the longest ending winning."""
    found = None
    for index, ending in enumerate(vt_order):
        if master.endswith(ending) and (found is None or len(ending) > len(vt_order[found])):
            found = index
    return found


def with_flavour(master: str, vt_order: Sequence[str], index: int) -> str | None:
    current = flavour_of(master, vt_order)
    if current is None:
        return None
    return master[:len(master) - len(vt_order[current])] + vt_order[index]


def allowed(master: str, cells: Any, extra: Iterable[str] = ()) -> bool:
    """False for dont_use masters unless listed among buffers, delays or extra."""
    if master_matches(list(cells.buffers) + list(cells.delays) + list(extra), master):
        return True
    return not master_matches(list(cells.dont_use), master)


def stronger_masters(design: Design, master: str, cells: Any) -> list[str]:
    """Masters of the same function, flavour and pins with a larger drive, weakest first."""
    parts = split_master(master)
    own = design.masters.get(master)
    if parts is None or own is None:
        return []
    function, drive, ending = parts
    pins = set(own.signal_pins())
    found = []
    for name, other in design.masters.items():
        item = split_master(name)
        if item is None or item[0] != function or item[1] <= drive:
            continue
        if not name.endswith(_flavour_tail(ending)):
            continue
        if set(other.signal_pins()) != pins or not allowed(name, cells):
            continue
        found.append((item[1], other.width, name))
    return [name for _, _, name in sorted(found)]


def _flavour_tail(ending: str) -> str:
    index = ending.find("_ASAP7")
    return ending[index:] if index >= 0 else ending


# ------------------------------------------------------------------
# Wiring estimate
# ------------------------------------------------------------------

def swapped_geometry(run, geometry, edits: Iterable[Edit]):
    """The geometry with the pins of each cell that a swap gives another width at the new master's centre.

    A swap keeps the cell's lower-left corner in every orientation, so its
    centre moves right by half the change in width. A cell that a move edit
    places has its centre from that edit already."""
    design = run.design
    edits = list(edits)
    moved = {design.instance_name(edit.instance) for edit in edits if edit.op == "move"}
    offsets = {}
    for edit in edits:
        name = design.instance_name(edit.instance)
        item = design.instances.get(name)
        master = design.masters.get(edit.master or "")
        if edit.op != "swap" or item is None or master is None or name in moved:
            continue
        if abs(master.width - item.width) > 1e-9:
            offsets[name] = (master.width - item.width) / 2.0
    if not offsets:
        return geometry
    shifted = {}
    for net, (points, driver) in geometry.items():
        moved_points = {}
        for pin, point in points.items():
            instance = design.split_pin(pin)[0]
            moved_points[pin] = (point[0] + offsets[instance], point[1]) if instance in offsets else point
        shifted[net] = (moved_points, driver)
    return shifted


def wiring_gcells(run, geometry) -> list:
    """GCells that the spanning trees of the nets' estimated wiring cross."""
    gcells = []
    for points, driver in geometry.values():
        gcells += run.candidate_gcells([(points[first], points[second])
                                        for first, second, _ in spanning_tree(points, driver)])
    return sorted(set(gcells))


def spanning_tree(points: Mapping[str, tuple[float, float]], root: str) -> list[tuple[str, str, float]]:
    """Rectilinear minimum spanning tree from the root, as edges (a, b, length)."""
    names = [root] + sorted(name for name in points if name != root)
    if len(names) == 1:
        return []
    inside = {root}
    best = {name: (abs(points[name][0] - points[root][0]) + abs(points[name][1] - points[root][1]), root)
            for name in names[1:]}
    edges = []
    while best:
        name = min(best, key=lambda item: (best[item][0], item))
        length, parent = best.pop(name)
        edges.append((parent, name, length))
        inside.add(name)
        x, y = points[name]
        for other in best:
            distance = abs(points[other][0] - x) + abs(points[other][1] - y)
            if distance < best[other][0]:
                best[other] = (distance, name)
    return edges


def tree_length(edges: Iterable[tuple[str, str, float]]) -> float:
    return sum(length for _, _, length in edges)


def net_estimate(points: Mapping[str, tuple[float, float]], driver: str,
                 r_per_um: float, c_per_um: float, factors: Factors,
                 pin_caps: Mapping[str, float] | None = None) -> dict[str, Any]:
    """Pi model and Elmore delay to each load of a net placed at the given points.

    The timer takes a pi model as the driver's whole load, so the loads'
    pin capacitances (fF) are part of the tree; wire holds the wire's own."""
    edges = spanning_tree(points, driver)
    loads = {name: float(value) for name, value in (pin_caps or {}).items() if name in points and name != driver}
    if not edges:
        return {"pi": [math.fsum(loads.values()), 0.0, 0.0], "elmore": {}, "length": 0.0, "edges": [], "wire": 0.0}
    model, elmore = tree_parasitics(edges, driver, loads, r_per_um, c_per_um, factors)
    delays = {name: elmore.get(name, 0.0) for name in points if name != driver}
    length = tree_length(edges)
    return {"pi": model.to_json(), "elmore": delays, "length": length, "edges": edges,
            "wire": factors.k_c * c_per_um * length}


def wire_capacitance(estimate: Mapping[str, Any]) -> float:
    if "wire" in estimate:
        return float(estimate["wire"])
    pi = estimate.get("pi") or [0.0, 0.0, 0.0]
    return float(pi[0]) + float(pi[2])
