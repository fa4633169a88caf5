#!/usr/bin/env python3
# ------------------------------------------------------------------
# fake_worker.py  Protocol worker with a linear timing model
# ------------------------------------------------------------------

import hashlib
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from tregaron_eco.workers import protocol  # noqa: E402
from tregaron_eco.workers.protocol import WorkerError  # noqa: E402

WORLD_VARIABLE = "TREGARON_FAKE_WORLD"


def digest(lines):
    return hashlib.sha256("".join(line + "\n" for line in sorted(lines)).encode()).hexdigest()


class Design:
    """Instances and connections shared by both roles."""

    def __init__(self, world):
        self.world = world
        self.masters = world["masters"]
        self.instances = {item["name"]: {"master": item["master"], "x": item["x"], "y": item["y"],
                                         "orient": item.get("orient", "R0"), "pins": dict(item["pins"])}
                          for item in world["instances"]}
        self.ports = {item["name"]: dict(item) for item in world["ports"]}
        self.inserted = []

    def state(self):
        return {"instances": self.instances, "ports": self.ports, "inserted": self.inserted}

    def restore(self, state):
        self.instances = state["instances"]
        self.ports = state["ports"]
        self.inserted = state["inserted"]

    def physical(self, master):
        return self.masters[master]["class"] in ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

    def direction(self, master, pin):
        return self.masters[master]["pins"][pin]["direction"]

    def netlist_lines(self):
        lines = []
        for name, item in self.instances.items():
            if self.physical(item["master"]):
                continue
            lines.append(f"I {name} {item['master']}")
            lines += [f"C {name} {pin} {net}" for pin, net in item["pins"].items() if net]
        lines += [f"P {name} {port['direction']} {port['net']}" for name, port in self.ports.items()]
        return lines

    def nets(self):
        nets = {}
        for name, item in self.instances.items():
            for pin, net in item["pins"].items():
                if not net:
                    continue
                entry = nets.setdefault(net, {"driver": None, "loads": [], "sig_type": "SIGNAL", "special": False})
                if self.direction(item["master"], pin) == "OUTPUT":
                    entry["driver"] = f"{name}/{pin}"
                else:
                    entry["loads"].append(f"{name}/{pin}")
        for name, port in self.ports.items():
            entry = nets.setdefault(port["net"], {"driver": None, "loads": [], "sig_type": "SIGNAL",
                                                 "special": False})
            if port["direction"] == "INPUT":
                entry["driver"] = name
            else:
                entry["loads"].append(name)
        for net in self.world.get("clock", {}).get("nets", []):
            if net in nets:
                nets[net]["sig_type"] = "CLOCK"
        return nets

    def pin_split(self, pin):
        if "/" in pin:
            head, tail = pin.rsplit("/", 1)
            if head in self.instances:
                return head, tail
        return None, pin

    def apply(self, edit):
        op = edit["op"]
        if op == "swap":
            if edit["instance"] not in self.instances:
                raise WorkerError("not_found", f"eco: no instance {edit['instance']}")
            if edit["master"] not in self.masters:
                raise WorkerError("not_found", f"eco: no master {edit['master']}")
            # The swap keeps the lower-left corner in every orientation, as the layout worker does
            old = self.instances[edit["instance"]]["master"]
            self.instances[edit["instance"]]["master"] = edit["master"]
            return ("swap", edit["instance"], old)
        if op == "insert":
            master = self.masters[edit["master"]]
            inputs = [pin for pin, item in master["pins"].items() if item["direction"] == "INPUT"]
            outputs = [pin for pin, item in master["pins"].items() if item["direction"] == "OUTPUT"]
            for load in edit["loads"]:
                instance, pin = self.pin_split(load)
                current = self.instances[instance]["pins"].get(pin) if instance else self.ports[pin]["net"]
                if current != edit["from_net"]:
                    raise WorkerError("bad_request", f"eco: {load} is not a load of {edit['from_net']}")
            for load in edit["loads"]:
                instance, pin = self.pin_split(load)
                if instance:
                    self.instances[instance]["pins"][pin] = edit["net"]
                else:
                    self.ports[pin]["net"] = edit["net"]
            self.instances[edit["instance"]] = {"master": edit["master"], "x": edit["x"], "y": edit["y"],
                                                "orient": edit.get("orient", "R0"),
                                                "pins": {inputs[0]: edit["from_net"], outputs[0]: edit["net"]}}
            self.inserted.append({"instance": edit["instance"], "master": edit["master"],
                                  "from_net": edit["from_net"], "net": edit["net"], "loads": list(edit["loads"])})
            return ("insert", edit["instance"])
        if op == "swap_pins":
            item = self.instances[edit["instance"]]
            first, second = edit["pins"]
            item["pins"][first], item["pins"][second] = item["pins"].get(second), item["pins"].get(first)
            return ("swap_pins", edit["instance"], edit["pins"])
        if op == "clone":
            source = self.instances[edit["source"]]
            pins = self.masters[source["master"]]["pins"]
            outputs = [pin for pin, item in pins.items()
                       if item["direction"] == "OUTPUT" and source["pins"].get(pin) == edit["from_net"]]
            if not outputs:
                raise WorkerError("bad_request", f"eco: {edit['from_net']} is not an output net of {edit['source']}")
            for load in edit["loads"]:
                instance, pin = self.pin_split(load)
                if instance is None or self.instances[instance]["pins"].get(pin) != edit["from_net"]:
                    raise WorkerError("bad_request", f"eco: {load} is not a load of {edit['from_net']}")
                self.instances[instance]["pins"][pin] = edit["net"]
            copied = {pin: net for pin, net in source["pins"].items() if pins[pin]["direction"] == "INPUT"}
            self.instances[edit["instance"]] = {"master": edit["master"], "x": edit["x"], "y": edit["y"],
                                                "orient": edit.get("orient", "R0"),
                                                "pins": {**copied, outputs[0]: edit["net"]}}
            self.inserted.append({"instance": edit["instance"], "master": edit["master"], "source": edit["source"],
                                  "from_net": edit["from_net"], "net": edit["net"], "loads": list(edit["loads"])})
            return ("insert", edit["instance"])
        if op == "remove":
            name = edit["instance"]
            record = next((item for item in self.inserted if item["instance"] == name), None)
            if record is None:
                record = self.start_cell(name)
            cell = self.instances.pop(name)
            for load in record["loads"]:
                instance, pin = self.pin_split(load)
                if instance and instance in self.instances:
                    self.instances[instance]["pins"][pin] = record["from_net"]
                elif not instance:
                    self.ports[pin]["net"] = record["from_net"]
            self.inserted = [item for item in self.inserted if item["instance"] != name]
            return ("remove", dict(record, x=cell["x"], y=cell["y"]))
        if op == "move":
            item = self.instances[edit["instance"]]
            old = (item["x"], item["y"], item["orient"])
            item["x"], item["y"], item["orient"] = edit["x"], edit["y"], edit.get("orient", "R0")
            return ("move", edit["instance"], old)
        raise WorkerError("bad_request", f"unknown edit op {op}")

    def start_cell(self, name):
        """What a removal of a start cell of one input and one output needs to build it again."""
        item = self.instances[name]
        pins = self.masters[item["master"]]["pins"]
        source = next(item["pins"][pin] for pin, entry in pins.items() if entry["direction"] == "INPUT")
        output = next(item["pins"][pin] for pin, entry in pins.items() if entry["direction"] == "OUTPUT")
        return {"instance": name, "master": item["master"], "from_net": source, "net": output,
                "loads": sorted(self.nets()[output]["loads"]), "start": True}

    def lever_active(self, op, instance):
        """True while a pin swap, a clone or a removal of the instance stands."""
        if op == "clone":
            return any(item.get("source") == instance for item in self.inserted)
        if op == "remove":
            return instance not in self.instances and any(item["name"] == instance
                                                          for item in self.world["instances"])
        original = next((item["pins"] for item in self.world["instances"] if item["name"] == instance), {})
        return instance in self.instances and self.instances[instance]["pins"] != original

    def undo(self, entry):
        if entry[0] == "swap_pins":
            self.apply({"op": "swap_pins", "instance": entry[1], "pins": entry[2]})
        elif entry[0] == "remove" and "source" in entry[1]:
            record = entry[1]
            self.apply({"op": "clone", "instance": record["instance"], "master": record["master"],
                        "source": record["source"], "net": record["net"], "from_net": record["from_net"],
                        "loads": record["loads"], "x": record["x"], "y": record["y"]})
        elif entry[0] == "swap":
            self.instances[entry[1]]["master"] = entry[2]
        elif entry[0] == "insert":
            self.apply({"op": "remove", "instance": entry[1]})
        elif entry[0] == "remove":
            record = entry[1]
            self.apply({"op": "insert", "instance": record["instance"], "master": record["master"],
                        "net": record["net"], "from_net": record["from_net"], "loads": record["loads"],
                        "x": record["x"], "y": record["y"]})
            # A start cell put back is a start cell again, not a new buffer
            if record.get("start"):
                self.inserted = [item for item in self.inserted if item["instance"] != record["instance"]]
        elif entry[0] == "move":
            item = self.instances[entry[1]]
            item["x"], item["y"], item["orient"] = entry[2]


def note(world, **fields):
    """Append a worker step to the world's event log, when it names one.

    Both roles append to one file, so that the order of extractions, SPEF
    reads and writes across the workers can be followed."""
    path = world.get("event_log")
    if path:
        with open(path, "a") as stream:
            stream.write(json.dumps(fields) + "\n")


def spef_round(path):
    try:
        text = open(path).read()
    except OSError:
        return None
    match = re.search(r"round (\d+)", text)
    return int(match.group(1)) if match else 0


# ------------------------------------------------------------------
# Scenario worker
# ------------------------------------------------------------------

class Scenario:
    def __init__(self, world):
        self.world = world
        self.design = None
        self.scenario = None
        self.corner = None
        self.shift = {}
        self.spef_round = 0
        self.extracted = set()
        self.open_trial = None
        self.estimates = {}

    def handlers(self):
        return {name: getattr(self, name) for name in
                ("load", "read_spef", "violations", "slacks", "pin_slacks", "paths", "electrical",
                 "clock_network", "leakage", "net_rc", "cell_delay", "cell_delays", "trial", "guarded_slacks", "undo",
                 "commit", "apply", "digest", "target_slacks")}

    def load(self, args):
        self.design = Design(self.world)
        self.scenario = f"{args['mode']}/{args['corner']}"
        self.corner = args["corner"]
        failures = self.world.get("load_errors", {}).get(self.scenario)
        if failures:
            raise WorkerError("bad_input", failures)
        if self.world.get("crash_on_load") == self.scenario:
            os._exit(5)
        self.read_spef({"spef": args["spef"]})
        clocks = self.world.get("clocks", [{"name": "clk", "period": 500.0, "generated": False,
                                            "virtual": False, "master": None, "sources": ["clk"]}])
        return {"instances": len(self.design.instances), "nets": len(self.design.nets()),
                "endpoints": len(self.world["endpoints"]), "clocks": clocks, "annotated": 0,
                "port_loads": self.world.get("port_loads", {}).get(self.scenario, {})}

    def read_spef(self, args):
        note(self.world, role="scenario", scenario=self.scenario, cmd="read_spef", spef=args["spef"])
        number = spef_round(args["spef"])
        self.spef_round = number or 0
        self.extracted = {item["instance"] for item in self.design.inserted}
        self.shift = {}
        for number_text, shifts in self.world.get("extraction", {}).items():
            if number is not None and int(number_text) == number:
                for pin, sides in shifts.get(self.scenario, {}).items():
                    for side, delta in sides.items():
                        self.shift[(pin, side)] = self.shift.get((pin, side), 0.0) + delta
        return {"annotated": 0, "unknown": [], "unannotated": []}

    # Timing model
    def endpoints_of_load(self, load, depth=0):
        instance, _ = self.design.pin_split(load)
        for item in self.design.inserted:
            if instance == item["instance"] and depth < 8:
                found = set()
                for other in item["loads"]:
                    found |= self.endpoints_of_load(other, depth + 1)
                return found
        if load in self.world.get("fanout", {}):
            return set(self.world["fanout"][load])
        if load in self.world["endpoints"]:
            return {load}
        return set()

    def listed_paths(self, pin, side):
        """Each path of the world's path_list to the endpoint as (cells, slack), its cells' swaps applied.

        The slack leaves out what the endpoint's other shifts (extraction,
        levers, new cells) add to every one of its paths alike."""
        found = []
        for path in self.world.get("path_list", {}).get(pin, {}).get(side, []):
            value = path["slack"].get(self.scenario)
            if value is None:
                continue
            for instance in path["cells"]:
                item = self.design.instances.get(instance)
                if item is None:
                    continue
                effects = self.world.get("swap_effects", {}).get(instance, {}).get(item["master"], {})
                value += effects.get(self.scenario, {}).get(pin, {}).get(side, 0.0)
            found.append((path["cells"], value))
        return found

    def slack(self, pin, side):
        base = self.world["endpoints"].get(pin, {}).get(self.scenario, {}).get(side)
        if base is None:
            return None
        # An endpoint with listed paths takes its worst path's slack, and a
        # swap moves only the paths through its cell
        listed = self.listed_paths(pin, side)
        value = min(slack for _, slack in listed) if listed else base
        for item in self.design.inserted:
            # Extracted wiring of a new cell that its estimate did not predict
            shift = self.world.get("inserted_extraction", {}).get(item["from_net"], {})
            if self.spef_round in [int(number) for number in shift.get("rounds", [])] \
                    and item["instance"] in self.extracted:
                value += shift.get(self.scenario, {}).get(pin, {}).get(side, 0.0)
        value += self.shift.get((pin, side), 0.0)
        for instance, item in self.design.instances.items():
            effects = self.world.get("swap_effects", {}).get(instance, {}).get(item["master"], {})
            if not listed:
                value += effects.get(self.scenario, {}).get(pin, {}).get(side, 0.0)
            if self.spef_round:
                # Extracted timing that the trial before it did not predict
                effects = self.world.get("swap_extraction", {}).get(instance, {}).get(item["master"], {})
                value += effects.get(self.scenario, {}).get(pin, {}).get(side, 0.0)
        for key, effects in self.world.get("lever_effects", {}).items():
            op, instance = key.split(" ")
            if self.design.lever_active(op, instance):
                value += effects.get(self.scenario, {}).get(pin, {}).get(side, 0.0)
        for item in self.design.inserted:
            if "source" in item:
                continue
            reached = set()
            for load in item["loads"]:
                reached |= self.endpoints_of_load(load)
            if pin in reached:
                delay = self.world["delay"].get(item["master"], {}).get(self.corner, 0.0)
                value += delay if side == "min" else -delay
        return value

    def kind(self, pin, side):
        return self.world.get("kinds", {}).get(pin, {}).get(side, "setup" if side == "max" else "hold")

    def electrical_values(self):
        values = {}
        nets = self.design.nets()
        for pin, checks in self.world.get("electrical", {}).get(self.scenario, {}).items():
            net = next((name for name, entry in nets.items() if entry["driver"] == pin or pin in entry["loads"]),
                       None)
            fixed = any(item["from_net"] == net for item in self.design.inserted)
            instance, _ = self.design.pin_split(pin)
            if instance and self.design.instances[instance]["master"] != self.world_master(instance):
                fixed = True
            values[pin] = {check: [limit * 0.5 if fixed else value, limit]
                           for check, (value, limit) in checks.items()}
        # Limits that an extraction round breaks, whatever the edits
        for number, scenarios in self.world.get("electrical_extraction", {}).items():
            if int(number) == self.spef_round:
                for pin, checks in scenarios.get(self.scenario, {}).items():
                    values[pin] = {check: list(pair) for check, pair in checks.items()}
        return values

    def world_master(self, instance):
        return next((item["master"] for item in self.world["instances"] if item["name"] == instance), None)

    def violations(self, args):
        found = []
        for pin in sorted(self.world["endpoints"]):
            for side in ("max", "min"):
                value = self.slack(pin, side)
                if value is not None and value < 0:
                    found.append({"kind": self.kind(pin, side), "pin": pin, "value": 0.0, "limit": 0.0,
                                  "slack": value, "startpoint": "start"})
        for pin, checks in sorted(self.electrical_values().items()):
            for check, (value, limit) in checks.items():
                if value > limit:
                    found.append({"kind": check, "pin": pin, "value": value, "limit": limit,
                                  "excess": value - limit, "startpoint": None})
        return {"violations": found}

    def slacks_of(self, pins):
        result = {}
        for pin in pins:
            entry = {}
            for side in ("max", "min"):
                value = self.slack(pin, side)
                entry[side] = None if value is None else [value, self.kind(pin, side)]
            result[pin] = entry
        return result

    def slacks(self, args):
        pins = sorted(self.world["endpoints"]) if args["pins"] == "all" else args["pins"]
        return {"slacks": self.slacks_of(pins)}

    def pin_slacks(self, args):
        result = {}
        for pin in args["pins"]:
            reached = self.endpoints_of_load(pin) or {pin}
            maxes = [self.slack(end, "max") for end in reached if self.slack(end, "max") is not None]
            mins = [self.slack(end, "min") for end in reached if self.slack(end, "min") is not None]
            result[pin] = {"max": min(maxes) if maxes else None, "min": min(mins) if mins else None}
        return {"pins": result}

    def stages(self, chain, endpoint):
        stages = []
        previous_net = None
        for index, instance in enumerate(chain):
            item = self.design.instances[instance]
            master = self.design.masters[item["master"]]
            if index > 0:
                pin = next((pin for pin, net in item["pins"].items() if net == previous_net), "A")
                stages.append({"pin": f"{instance}/{pin}", "instance": instance, "master": item["master"],
                               "net": previous_net, "edge": "rise", "arrival": 0.0, "delay": 0.0, "slew": 1.0,
                               "load": None, "fanout": None, "clock": False})
            output = next(pin for pin, entry in master["pins"].items() if entry["direction"] == "OUTPUT")
            previous_net = item["pins"].get(output)
            stages.append({"pin": f"{instance}/{output}", "instance": instance, "master": item["master"],
                           "net": previous_net, "edge": "rise", "arrival": 0.0, "delay": 0.0, "slew": 1.0,
                           "load": 1.0, "fanout": 1, "clock": False})
        stages.append({"pin": endpoint, "instance": endpoint.rsplit("/", 1)[0], "master": None,
                       "net": previous_net, "edge": "rise", "arrival": 0.0, "delay": 0.0, "slew": 1.0,
                       "load": None, "fanout": None, "clock": False})
        return stages

    def path(self, chain, endpoint, side, slack):
        return {"startpoint": f"{chain[0]}/CLK", "endpoint": endpoint, "kind": self.kind(endpoint, side),
                "slack": slack, "clocks": {"launch": "clk", "capture": "clk"}, "exception": None,
                "arrival": 0.0, "required": 0.0, "stages": self.stages(chain, endpoint)}

    def paths(self, args):
        endpoint, side = args["endpoint"], args["side"]
        listed = self.listed_paths(endpoint, side)
        if listed:
            # Worst first, up to the count asked, each shifted with its endpoint
            shift = self.slack(endpoint, side) - min(slack for _, slack in listed)
            listed = sorted(listed, key=lambda entry: entry[1])[:max(1, args.get("count", 1))]
            return {"paths": [self.path([instance for instance in cells if instance in self.design.instances],
                                        endpoint, side, slack + shift) for cells, slack in listed]}
        chain = self.world.get("paths", {}).get(endpoint, {}).get(side)
        if chain is None:
            return {"paths": []}
        # A removed cell leaves its path
        chain = [instance for instance in chain if instance in self.design.instances]
        return {"paths": [self.path(chain, endpoint, side, self.slack(endpoint, side))]}

    def electrical(self, args):
        values = self.electrical_values()
        return {"pins": {pin: values.get(pin, {}) for pin in args["pins"]}}

    def clock_network(self, args):
        clock = self.world.get("clock", {})
        return {"pins": clock.get("pins", []), "nets": clock.get("nets", []),
                "instances": clock.get("instances", []), "clocks": clock.get("clocks", {}),
                "generated": clock.get("generated", [])}

    def leakage_of(self, master):
        return self.design.masters[master].get("leakage", 0.0)

    def leakage(self, args):
        values = {name: self.leakage_of(item["master"]) for name, item in self.design.instances.items()
                  if not self.design.physical(item["master"])}
        listed = values if args.get("instances") == "all" else {name: values[name]
                                                                for name in args.get("instances", [])}
        return {"total": sum(values.values()), "instances": listed}

    def net_rc(self, args):
        note(self.world, role="scenario", scenario=self.scenario, cmd="net_rc", nets=args["nets"])
        # Wire C (fF) and R (kohm) that the world gives a net, for every corner or by corner
        found = {}
        for net in args["nets"]:
            value = self.world.get("net_rc", {}).get(net, [1.0, 0.05])
            if isinstance(value, dict):
                value = value[self.corner]
            found[net] = {"capacitance": value[0], "resistance": value[1], "source": "spef"}
        return {"nets": found}

    def logic_delay(self, master):
        """A logic cell's delay: faster in a faster flavour and at a larger drive."""
        if master not in self.design.masters or self.design.physical(master):
            return None
        flavour = master.rsplit("_", 1)[-1]
        speed = {"R": 1.0, "L": 0.8, "SL": 0.65}.get(flavour, 1.0)
        drive = 0.8 if "x2_" in master or "x4_" in master else 1.0
        return {"SS": 20.0, "TT": 14.0, "FF": 8.0}.get(self.corner, 20.0) * speed * drive

    def cell_delay(self, args):
        # An arc of its own: intrinsic delay at SS and ps per fF, scaled at the other corners
        arc = self.world.get("arcs", {}).get(args["master"], {}).get(args["from"])
        if arc is not None:
            delay = (arc[0] + arc[1] * args["load"]) * {"SS": 1.0, "TT": 0.7, "FF": 0.4}.get(self.corner, 1.0)
            return {edge: {"delay": delay, "slew": 10.0} for edge in ("rise", "fall")}
        delay = self.world["delay"].get(args["master"], {}).get(self.corner)
        if delay is None:
            delay = self.logic_delay(args["master"])
        if delay is None:
            raise WorkerError("not_found", f"no Liberty cell {args['master']} at this corner")
        return {edge: {"delay": delay, "slew": 10.0} for edge in ("rise", "fall")}

    def cell_delays(self, args):
        found = []
        for query in args["queries"]:
            try:
                found.append(self.cell_delay(query))
            except WorkerError:
                found.append(None)
        return {"delays": found}

    # Fan-in cone of a set of endpoints
    def arc_delay(self, instance, scenario):
        """A cell arc of the world's timing graph, moved by the Liberty saving of the swaps made since the start."""
        base = self.world["timing"][scenario]["delay"].get(instance, 0.0)
        start = self.world_master(instance)
        now = self.design.instances[instance]["master"]
        if start == now:
            return base
        query = {"master": now, "from": "A", "to": "Y", "slew": 10.0, "load": 1.0}
        return base + self.cell_delay(query)["rise"]["delay"] - self.cell_delay(dict(query, master=start))["rise"]["delay"]

    def target_slacks(self, args):
        """The pins of the targets' cone whose slack toward one target alone lies within its window.

        The world's timing graph gives each cell one arc delay for every
        input, a launch arrival at each register output and a required
        time at each endpoint, in one transition. Registers and input ports
        start the cone."""
        timing = self.world["timing"][self.scenario]
        targets = list(args["endpoints"])
        window = args["window"]
        if isinstance(window, list):
            window = dict(zip(targets, window))
        nets = self.design.nets()
        arcs = []
        arrival = {}

        def driver_of(pin):
            instance, name = self.design.pin_split(pin)
            net = self.design.instances[instance]["pins"][name] if instance else self.design.ports[name]["net"]
            return nets[net]["driver"]

        def arrive(pin):
            if pin in arrival:
                return arrival[pin]
            instance, name = self.design.pin_split(pin)
            if instance is None:
                arrival[pin] = timing.get("launch", {}).get(pin, 0.0)
                return arrival[pin]
            master = self.design.instances[instance]["master"]
            if self.design.direction(master, name) == "INPUT":
                source = driver_of(pin)
                arcs.append((source, pin, 0.0))
                arrival[pin] = arrive(source)
                return arrival[pin]
            if master.startswith("DFF"):
                arrival[pin] = timing.get("launch", {}).get(instance, 0.0)
                return arrival[pin]
            # An input may have a delay of its own (pin_delay), moved by the same swap saving
            delay = self.arc_delay(instance, self.scenario)
            base = timing["delay"].get(instance, 0.0)
            inputs = [f"{instance}/{other}" for other, net in self.design.instances[instance]["pins"].items()
                      if net and self.design.direction(master, other) == "INPUT"]
            delays = {item: delay + timing.get("pin_delay", {}).get(item, base) - base for item in inputs}
            arrival[pin] = max(arrive(item) + delays[item] for item in inputs)
            arcs.extend((item, pin, delays[item]) for item in inputs)
            return arrival[pin]

        worst = {}
        for target in targets:
            source = driver_of(target)
            arcs.append((source, target, 0.0))
            arrival[target] = arrive(source)
            worst[target] = timing["required"][target] - arrival[target]
        arcs = sorted(set(arcs))

        # Required time toward each target alone, carried back through the cone
        slack_toward = {}
        for target in targets:
            required = {target: timing["required"][target]}
            changed = True
            while changed:
                changed = False
                for source, sink, delay in arcs:
                    if sink in required and required[sink] - delay < required.get(source, float("inf")):
                        required[source] = required[sink] - delay
                        changed = True
            slack_toward[target] = {pin: value - arrival[pin] for pin, value in required.items()}

        # Pins within a target's window, with the margin and slack of the worker's reply
        pins = {}
        for pin in sorted(arrival):
            toward = {target: slack_toward[target][pin] for target in targets if pin in slack_toward[target]}
            margins = [value - worst[target] - window[target] for target, value in toward.items()
                       if value <= worst[target] + window[target] + 1e-6]
            if not margins:
                continue
            entry = {"margin": min(margins), "slack": min(toward.values()), "slew": [10.0, 10.0], "load": None}
            instance, name = self.design.pin_split(pin)
            if instance and self.design.direction(self.design.instances[instance]["master"], name) == "OUTPUT":
                entry["load"] = 1.0
            pins[pin] = entry
        self.record("target_slacks", endpoints=targets, window=window, pins=sorted(pins))
        return {"pins": pins, "arcs": [[source, sink] for source, sink, _ in arcs if source in pins and sink in pins],
                "worst": worst, "read": len(arrival)}

    def cone(self, edits):
        pins = set()
        for edit in edits:
            if edit["op"] in ("swap", "swap_pins"):
                pins |= set(self.world.get("cones", {}).get(edit["instance"], []))
            elif edit["op"] == "clone":
                pins |= set(self.world.get("cones", {}).get(edit["source"], []))
                for load in edit["loads"]:
                    pins |= self.endpoints_of_load(load)
            elif edit["op"] == "insert":
                for load in edit["loads"]:
                    pins |= self.endpoints_of_load(load)
            elif edit["op"] == "remove":
                pins |= set(self.world.get("cones", {}).get(edit["instance"], []))
        return pins

    def area_of(self, master):
        item = self.design.masters[master]
        return item["width"] * item["height"]

    def trial(self, args):
        if self.open_trial is not None:
            raise WorkerError("state", "a trial is open already")
        if self.world.get("trial_seconds"):
            time.sleep(self.world["trial_seconds"])
        undo = []
        area = leakage = 0.0
        try:
            for edit in args["edits"]:
                if edit["op"] == "swap":
                    old = self.design.instances.get(edit["instance"], {}).get("master")
                    if old:
                        area += self.area_of(edit["master"]) - self.area_of(old)
                        leakage += self.leakage_of(edit["master"]) - self.leakage_of(old)
                elif edit["op"] in ("insert", "clone"):
                    area += self.area_of(edit["master"])
                    leakage += self.leakage_of(edit["master"])
                elif edit["op"] == "remove" and edit["instance"] in self.design.instances:
                    old = self.design.instances[edit["instance"]]["master"]
                    area -= self.area_of(old)
                    leakage -= self.leakage_of(old)
                self.refuse(edit)
                undo.append(self.design.apply(edit))
        except WorkerError:
            for entry in reversed(undo):
                self.design.undo(entry)
            raise
        self.open_trial = undo
        self.estimates = dict(args.get("parasitics", {}))
        self.record("trial", edits=args["edits"], parasitics=args.get("parasitics", {}))
        # An estimated net's own cone is in set A, and the world may give the
        # estimate's effect on it
        estimated = set(args.get("parasitics", {}))
        cone = self.cone(args["edits"])
        for net in estimated:
            cone |= set(self.world.get("net_cones", {}).get(net, []))
        cone = sorted(cone)
        electrical = {pin: checks for pin, checks in self.electrical_values().items()}
        # Endpoints that the world puts near every trial's new wiring, and the fanout of the
        # untouched nets that the coordinator names as the new wiring's neighbours
        nearby = set(self.world.get("neighbour_endpoints", []))
        nets = self.design.nets()
        for net in args.get("neighbours", []):
            for load in nets.get(net, {}).get("loads", []):
                nearby |= self.endpoints_of_load(load)
        # Endpoints of the cells on a swapped register's clock net, outside its data cone
        clock_only = set()
        for edit in args["edits"]:
            if edit["op"] == "swap":
                clock_only |= set(self.world.get("clock_load", {}).get(edit["instance"], []))
        clock_only = sorted(clock_only - set(cone))
        set_a = self.predicted(sorted(set(cone) | set(clock_only)))
        # As in the scenario worker, an endpoint reached through a clock net alone may stand in set B too
        near = sorted(pin for pin in nearby if pin in set_a)
        nearby = sorted(pin for pin in nearby if pin not in cone)
        if "net_cones" in self.world:
            self.record("set_a", pins=sorted(set_a))
        return {"set_a": set_a, "set_b": self.slacks_of(nearby), "clock_only": clock_only, "near": near,
                "electrical": electrical, "area": area, "leakage": leakage, "nets": []}

    def predicted(self, pins):
        """Slacks of the pins in the open trial, with the world's effects of its estimated nets."""
        found = self.slacks_of(pins)
        for net in sorted(self.estimates):
            for pin, sides in self.world.get("estimate_effects", {}).get(net, {}).get(self.scenario, {}).items():
                for side, delta in sides.items():
                    if found.get(pin, {}).get(side):
                        found[pin][side][0] += delta
        return found

    def estimated_cone(self, net):
        """Endpoints behind an estimated net: its listed cone and what each of its loads reaches."""
        found = set(self.world.get("net_cones", {}).get(net, []))
        for load in self.design.nets().get(net, {}).get("loads", []):
            reached = self.endpoints_of_load(load)
            instance, _ = self.design.pin_split(load)
            if not reached and instance:
                reached = set(self.world.get("cones", {}).get(instance, []))
            found |= reached
        return found

    def guarded(self, pin, slack, guard):
        """Max slack of the pin with every estimated net slowed by the guard.

        The world's net_paths gives, by estimated net and scenario, the worst
        max slack in the trial of the endpoint's paths through that net, or
        that slack with the number of guard bands such a path loses (two
        through two estimated nets, more where the slower slew adds to it).
        An endpoint that a table leaves out has no path through its net. A
        net without a table takes the whole guard from every endpoint behind
        it, as if its worst path ran through the net."""
        losses = []
        through = False
        for net in sorted(self.estimates):
            table = self.world.get("net_paths", {}).get(net)
            if table is None:
                if pin in self.estimated_cone(net):
                    losses.append(slack - guard)
                    through = True
                continue
            entry = table.get(self.scenario, {}).get(pin)
            if entry is None:
                continue
            value, factor = entry if isinstance(entry, list) else (entry, 1.0)
            losses.append(value - factor * guard)
            through = through or value <= slack + 1e-9
        return min(losses + ([] if through else [slack]))

    def guarded_slacks(self, args):
        if self.open_trial is None:
            raise WorkerError("state", "no trial is open")
        guard = args.get("guard_ps")
        pins = args.get("pins")
        if not isinstance(guard, (int, float)) or isinstance(guard, bool) or guard < 0:
            raise WorkerError("bad_request", f"guard_ps must be a number of at least 0, not {guard!r}")
        if not isinstance(pins, list):
            raise WorkerError("bad_request", "pins must be a list")
        self.record("guarded_slacks", pins=pins, guard_ps=guard)
        failure = self.world.get("guarded_errors", {}).get(self.scenario)
        if failure == "crash":
            os._exit(7)
        if failure:
            raise WorkerError(failure["code"], failure["message"])
        slacks = {}
        for pin, sides in self.predicted(pins).items():
            slacks[pin] = None if sides["max"] is None else self.guarded(pin, sides["max"][0], guard)
        return {"slacks": slacks, "nets": len(self.estimates)}

    def refuse(self, edit):
        """Raises the error that the world gives an edit, in the scenarios it names."""
        key = f"{edit['op']} {edit.get('source') or edit['instance']}"
        error = self.world.get("trial_errors", {}).get(key)
        if error and self.scenario in error.get("scenarios", [self.scenario]):
            raise WorkerError(error["code"], error["message"])

    def undo(self, args):
        if self.open_trial is None:
            raise WorkerError("state", "no trial is open")
        for entry in reversed(self.open_trial):
            self.design.undo(entry)
        self.open_trial = None
        self.estimates = {}
        self.record("undo")
        return {"digest": digest(self.design.netlist_lines())}

    def commit(self, args):
        if self.open_trial is None:
            raise WorkerError("state", "no trial is open")
        self.open_trial = None
        self.estimates = {}
        self.record("commit")
        return {"digest": digest(self.design.netlist_lines())}

    def record(self, command, **fields):
        """Append a trial, undo or commit to the world's trial log, when it names one."""
        path = self.world.get("trial_log")
        if path:
            with open(path, "a") as stream:
                stream.write(json.dumps({"scenario": self.scenario, "cmd": command, **fields}) + "\n")

    def apply(self, args):
        for edit in args["edits"]:
            self.design.apply(edit)
        return {"digest": digest(self.design.netlist_lines()), "area": 0.0, "leakage": 0.0}

    def digest(self, args):
        return {"netlist": digest(self.design.netlist_lines())}


# ------------------------------------------------------------------
# Layout worker
# ------------------------------------------------------------------

class Layout:
    def __init__(self, world):
        self.world = world
        self.design = None
        self.attempts = {}
        self.deck_attempts = {}
        self.round_attempts = {}
        self.round_routes = 0
        self.extractions = 0
        self.loaded = {}
        self.restored = {}

    def handlers(self):
        return {name: getattr(self, name) for name in
                ("load", "netlist", "masters", "sites", "congestion", "gcell_nets", "apply", "remove_fill",
                 "legalize", "release", "route", "restore", "check_routes", "check_deck", "recheck", "fill", "moved_nets", "extract",
                 "digest",
                 "write")}

    def load(self, args):
        if self.world.get("turn_log"):
            with open(self.world["turn_log"], "a") as stream:
                stream.write(json.dumps(args.get("turn")) + "\n")
        self.design = Design(self.world)
        try:
            with open(args["database"]) as stream:
                data = json.load(stream)
            self.design.restore(data["state"])
            self.extractions = data.get("extractions", 0)
        except (OSError, ValueError, KeyError):
            pass
        self.loaded = self.terminals()
        self.restored = {}
        return {"instances": len(self.design.instances), "nets": len(self.design.nets()), "rows": 1,
                "dbu_per_um": 1000, "unrouted": self.world.get("unrouted", [])}

    def netlist(self, args):
        instances = [{"name": name, "master": item["master"],
                      "class": self.design.masters[item["master"]]["class"].replace(" ", "_"),
                      "pins": item["pins"]} for name, item in self.design.instances.items()]
        nets = [{"name": name, "type": entry["sig_type"], "special": False, "driver": entry["driver"],
                 "loads": sorted(entry["loads"])} for name, entry in self.design.nets().items()]
        # Supply nets of the world, without pins, since no stand-in master has supply pins
        nets += [{"name": item["name"], "type": item["type"], "special": item["special"], "driver": None,
                  "loads": []} for item in self.world.get("supply_nets", [])]
        # A port's pin sits at the core's origin unless the world places it, or
        # gives None for a port without a placed pin
        ports = [{"name": name, "direction": port["direction"], "net": port["net"],
                  "x": port.get("x", 0.0), "y": port.get("y", 0.0)} for name, port in self.design.ports.items()]
        return {"instances": instances, "nets": nets, "ports": ports}

    def masters(self, args):
        found = {}
        for name, item in self.design.masters.items():
            found[name] = {"class": item["class"].replace(" ", "_"), "width": item["width"],
                           "height": item["height"], "sites": item["sites"], "pins": item["shapes"]}
            # Pin shapes of each pin, for masters that a test gives them
            if item.get("pin_shapes"):
                found[name]["shapes"] = item["shapes"]
                found[name]["pins"] = {pin: dict(entry, shapes=item["pin_shapes"][pin])
                                       for pin, entry in item["pins"].items() if pin in item["pin_shapes"]}
        return {"masters": found}

    def sites(self, args):
        rows = self.world.get("rows", [{"name": "row0", "x": 0.0, "y": 0.0, "sites": 200, "orient": "R0"}])
        cells = []
        statuses = self.world.get("status", {})
        for name, item in self.design.instances.items():
            master = self.design.masters[item["master"]]
            cells.append({"name": name, "master": item["master"], "x": item["x"], "y": item["y"],
                          "width": master["width"], "height": master["height"], "orient": item["orient"],
                          "status": statuses.get(name, "PLACED")})
        return {"site": {"width": 0.054, "height": 0.27}, "rows": rows, "cells": cells,
                "blockages": self.world.get("blockages", []), "halos": self.world.get("halos", [])}

    def congestion(self, args):
        usage = self.world.get("usage", 1.0)
        return {"grid": {"x": [0.0, 5.0, 10.0, 15.0], "y": [0.0, 5.0]},
                "layers": {"M2": {"direction": "HORIZONTAL", "pitch": 0.036},
                           "M3": {"direction": "VERTICAL", "pitch": 0.036}},
                "gcells": [[i, 0, layer, usage, 10.0] for i in range(3) for layer in ("M2", "M3")]}

    def gcell_nets(self, args):
        # Nets with wiring in a GCell, as the world lists them by [i, j, layer, net]
        asked = {tuple(gcell) for gcell in args["gcells"]}
        listed = self.world.get("gcell_nets", [])
        return {"nets": sorted({entry[3] for entry in listed if tuple(entry[:3]) in asked})}

    def record(self, command, args):
        """Append a layout step and its arguments to the world's layout log, when it names one."""
        path = self.world.get("layout_log")
        if path:
            with open(path, "a") as stream:
                stream.write(json.dumps({"cmd": command, "args": args}) + "\n")

    def apply(self, args):
        self.record("apply", args)
        for edit in args["edits"]:
            self.design.apply(edit)
        return {"netlist": digest(self.design.netlist_lines())}

    def remove_fill(self, args):
        self.record("remove_fill", args)
        return {"removed": []}

    def legalize(self, args):
        self.record("legalize", args)
        failed = [name for name in args["instances"] if name in self.world.get("legalize_fail", [])]
        placed = {name: {"x": self.design.instances[name]["x"], "y": self.design.instances[name]["y"],
                         "orient": "R0"} for name in args["instances"]}
        return {"placed": placed, "failed": failed, "error": None}

    def release(self, args):
        self.record("release", args)
        self.refuse_supply("release", args["nets"])
        return {"released": args["nets"]}

    def refuse_supply(self, step, nets):
        """The real worker's error for a supply net in a release or route request."""
        for item in self.world.get("supply_nets", []):
            if item["name"] in nets:
                raise WorkerError("bad_request", f"eco: {step}: {item['name']} is a supply net")

    def terminals(self):
        """Each net's pins, for which its wiring at load was made."""
        return {net: sorted(filter(None, [entry["driver"]] + entry["loads"]))
                for net, entry in self.design.nets().items()}

    def route(self, args):
        self.record("route", args)
        self.refuse_supply("route", args["nets"])
        note(self.world, role="layout", cmd="route", attempt=args.get("attempt"), nets=sorted(args["nets"]))
        self.round_routes += 1
        for net in args["nets"]:
            self.restored.pop(net, None)
        result = {"routed": len(args["nets"]), "markers": 0, "opens": 0, "seconds": 0.0,
                  "turns": self.turns("route")}
        if "deck_fail" in self.world:
            result["deck"] = {"seconds": 2.5, "markers": 0, "tiles": 12, "start_tiles": 4}
        # Step times of the attempt, for a world that gives them, as the layout worker reports them
        if "route_steps" in self.world:
            result["steps"] = dict(self.world["route_steps"])
            result["seconds"] = sum(self.world["route_steps"].values())
        return result

    def turns(self, command):
        """The seconds that the world has each scratch session of the command wait for its turn."""
        waits = self.world.get("turn_waits", {}).get(command, [])
        return [{"session": session, "wait": wait} for session, wait in waits]

    def restore(self, args):
        # Every net of the start has wiring to give back unless the world says otherwise
        kept = self.world.get("kept_wiring")
        restored = [net for net in args["nets"] if kept is None or net in kept]
        if restored:
            self.record("restore", {"nets": restored})
        # Kept wiring ends at the pins that the net had at load
        for net in restored:
            self.restored[net] = self.loaded.get(net, [])
        return {"restored": restored}

    def check_routes(self, args):
        self.record("check_routes", args)
        note(self.world, role="layout", cmd="check_routes", nets=sorted(args["nets"]))
        result = {}
        number = str(self.extractions + 1)
        for net in args["nets"]:
            failing = self.world.get("route_fail", {}).get(net, 0)
            self.attempts[net] = self.attempts.get(net, 0) + 1
            bad = self.attempts[net] <= failing
            # Failures of one round alone, counted from that round's first check
            failing = self.world.get("route_fail_round", {}).get(number, {}).get(net, 0)
            if failing:
                self.round_attempts[(number, net)] = self.round_attempts.get((number, net), 0) + 1
                bad = bad or self.round_attempts[(number, net)] <= failing
            # Failures at chosen checks of the net, counted over the run, as a list of check numbers
            # or as each failing check's number with the nets that block it
            chosen = self.world.get("route_fail_checks", {}).get(net, [])
            extra = []
            if isinstance(chosen, dict):
                extra = chosen.get(str(self.attempts[net]), [])
                bad = bad or str(self.attempts[net]) in chosen
            else:
                bad = bad or self.attempts[net] in chosen
            blocking = self.world.get("route_blocking", {}).get(net, []) if bad else []
            blocking = blocking + [other for other in extra if other not in blocking]
            # Wiring given back on pins that the net no longer has is open, and shorts the net that
            # now holds those pins
            moved = net in self.restored and self.restored[net] != self.terminals().get(net, [])
            short = {"rule": "short", "layer": "M2", "box": [0, 0, 1, 1]}
            result[net] = {"markers": [short] if bad or moved else [], "open": moved, "blocking": list(blocking)}
            # Deck markers, which the layout worker adds to the router's
            if self.world.get("deck_fail", {}).get(net, 0):
                self.deck_attempts[net] = self.deck_attempts.get(net, 0) + 1
                if self.deck_attempts[net] <= self.world["deck_fail"][net]:
                    result[net]["markers"].append({"rule": "M4.S.5", "layer": "M4", "box": [0, 0, 1, 1],
                                                   "source": "deck"})
                    result[net]["blocking"] += self.world.get("deck_blocking", {}).get(net, [])
        return {"nets": result}

    def recheck(self, args):
        self.record("recheck", args)
        note(self.world, role="layout", cmd="recheck", nets=sorted(args["nets"]))
        return {"nets": list(args["nets"]), "seconds": 0.0, "turns": self.turns("recheck")}

    def check_deck(self, args):
        self.record("check_deck", args)
        note(self.world, role="layout", cmd="check_deck", nets=sorted(args["nets"]))
        return {"markers": 0, "tiles": len(args["nets"]), "start_tiles": 0, "seconds": 0.0, "found": []}

    def fill(self, args):
        self.record("fill", args)
        return {"placed": 0}

    def moved_nets(self, args):
        clock = self.world.get("moved_clock", {}).get(str(self.extractions + 1), [])
        return {"nets": list(clock), "clock_nets": list(clock)}

    def extract(self, args):
        note(self.world, role="layout", cmd="extract", spef=[corner["spef"] for corner in args["corners"]])
        self.extractions += 1
        result = {}
        for corner in args["corners"]:
            number = re.search(r"round_(\d+)", corner["spef"]).group(1)
            with open(corner["spef"], "w") as stream:
                stream.write(f"fake spef round {number}\n")
            result[corner["name"]] = corner["spef"]
        if self.world.get("crash_on_extract") == self.extractions:
            os._exit(6)
        return {"spef": result, "turns": self.turns("extract")}

    def wiring_lines(self):
        return [f"X {name} {item['x']} {item['y']} {item['orient']}" for name, item in self.design.instances.items()]

    def digest(self, args):
        return {"netlist": digest(self.design.netlist_lines()), "wiring": digest(self.wiring_lines())}

    def write(self, args):
        note(self.world, role="layout", cmd="write", database=args["database"])
        with open(args["database"], "w") as stream:
            json.dump({"state": self.design.state(), "extractions": self.extractions}, stream)
        with open(args["verilog"], "w") as stream:
            stream.write("// fake netlist\n")
        result = self.digest({})
        result.update(database=args["database"], verilog=args["verilog"])
        return result


# Lists of a reply whose order carries no meaning, which a world with
# reply_order "reversed" sends back to front
UNORDERED_LISTS = ("violations", "instances", "nets", "loads", "ports", "pins", "clock_only", "near")


def reversed_reply(value, key=None):
    """The reply with every mapping's keys, and every list of UNORDERED_LISTS, in reverse order."""
    if isinstance(value, dict):
        return {name: reversed_reply(value[name], name) for name in reversed(list(value))}
    if isinstance(value, list):
        items = [reversed_reply(item) for item in value]
        return items[::-1] if key in UNORDERED_LISTS else items
    return value


def main():
    with open(os.environ[WORLD_VARIABLE]) as stream:
        world = json.load(stream)
    role = os.environ[protocol.ROLE_VARIABLE]
    worker = Scenario(world) if role == "scenario" else Layout(world)
    handlers = worker.handlers()
    if world.get("reply_order") == "reversed":
        handlers = {name: (lambda args, handler=handler: reversed_reply(handler(args)))
                    for name, handler in handlers.items()}
    server = protocol.Server(role, handlers, version=lambda: "fake",
                             log_path=os.environ.get(protocol.LOG_VARIABLE))
    protocol.finish(server.serve())


main()
