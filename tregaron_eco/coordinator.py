# ------------------------------------------------------------------
# coordinator.py  Rounds, acceptance, layout steps and outputs
# ------------------------------------------------------------------

from __future__ import annotations

import contextlib
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import traceback
from dataclasses import dataclass, field
from pathlib import Path
from typing import Any, Iterable, Mapping, Sequence

from tregaron_eco import __version__
from tregaron_eco import turn as turns
from tregaron_eco.acceptance import AcceptanceRule, Failure, TrialValues, split_batch
from tregaron_eco.changelist import ChangeList, recorded_digests
from tregaron_eco.config import Config, InputError
from tregaron_eco.congestion import CongestionMap
from tregaron_eco.estimate import (Factors, Guards, NetSample, error_summary, fit_factors, fit_port_factors,
                                   parse_wire_rc, port_net_factors, read_pin_capacitance, refit_factors,
                                   update_guards)
from tregaron_eco.ledger import Ledger
from tregaron_eco.model import (MIN_KINDS, Candidate, Change, Cost, Edit, IdSource, Scenario, instance_name,
                                net_name)
from tregaron_eco.neighbours import FrontEnd, FrontEndError
from tregaron_eco.protect import Protection, build as build_protection
from tregaron_eco.reasons import Reason, make_reason
from tregaron_eco.report import Report, sha256_file, status_section, summary_entry, tool_section, utc_now
from tregaron_eco.repair import (Design, edits_key, flavour_of, net_estimate, physical_class, plain,
                                read_lef_pins, spanning_tree, wire_capacitance)
from tregaron_eco.sitemap import SiteMap
from tregaron_eco.violations import Figures, ViolationTable, summarize
from tregaron_eco.workers import client

ECO_LIBRARY = Path(__file__).resolve().parent / "tcl" / "eco.tcl"

# Least TNS (ps) a setup candidate must recover at its own failing endpoints,
# and most it may cost the other failing endpoints
MIN_GAIN_PS   = 0.1
COLLATERAL_PS = 0.5
WORST_ERRORS  = 10

# Why a round's repair ended, as report.json gives it
STOP_REASONS = ("converged", "draws", "trials", "candidates", "wall_clock")

# Cell corners, layout worker against the model (um)
PLACE_TOLERANCE_UM = 0.001


class StepFailure(Exception):
    """A failed step of the tool's own: exit status 1, outputs from the last good database."""

    def __init__(self, step: str, round_number: int | None, detail: str) -> None:
        super().__init__(f"{step}: {detail}")
        self.step = step
        self.round = round_number
        self.detail = detail


# ------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


@dataclass
class VerilogNetlist:
    instances: dict[str, str] = field(default_factory=dict)
    pins:      dict[str, str] = field(default_factory=dict)
    ports:     dict[str, str] = field(default_factory=dict)
    aliases:   dict[str, str] = field(default_factory=dict)


def _strip_comments(text: str) -> str:
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path: Path, top: str) -> VerilogNetlist:
    """Instances, pin connections and ports of the top module, names without escapes."""
    text = _strip_comments(Path(path).read_text(errors="replace"))
    tokens = [token[1:] if token.startswith("\\") else token for token in _TOKEN.findall(text)]
    netlist = VerilogNetlist()
    found = False
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            name = tokens[index + 1]
            end = tokens.index("endmodule", index) if "endmodule" in tokens[index:] else len(tokens)
            if name == top:
                _read_module(tokens[index + 2:end], netlist)
                found = True
            index = end + 1
            continue
        index += 1
    if not found:
        raise InputError("netlist", f"no module {top}")
    return netlist


def _statements(tokens: list[str]) -> list[list[str]]:
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    return statements


def _net(tokens: list[str]) -> str | None:
    if not tokens:
        return None
    if "'" in tokens[0]:
        return None
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return tokens[0]


def _bits(words: list[str]) -> tuple[list[int] | None, list[str]]:
    """Bit indices of a leading range, most significant first, and the words after it."""
    if words and words[0] == "[":
        high, low = int(words[1]), int(words[3])
        step = -1 if high >= low else 1
        return list(range(high, low + step, step)), words[5:]
    return None, words


def _expression(tokens: list[str], buses: Mapping[str, list[int]]) -> list[str | None]:
    """Nets of a connection, most significant bit first; None for a constant bit."""
    if not tokens:
        return []
    if tokens[0] == "{" and tokens[-1] == "}":
        parts, depth, current = [], 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += token in ("{", "[")
            depth -= token in ("}", "]")
            current.append(token)
        parts.append(current)
        return [net for part in parts for net in _expression(part, buses)]
    if "'" in tokens[0]:
        width = int(tokens[0].split("'")[0] or 1)
        return [None] * width
    if len(tokens) == 1 and tokens[0] in buses:
        return [f"{tokens[0]}[{bit}]" for bit in buses[tokens[0]]]
    return [_net(tokens)]


def _read_module(tokens: list[str], netlist: VerilogNetlist) -> None:
    statements = _statements(tokens)
    buses: dict[str, list[int]] = {}
    for statement in statements[1:]:
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            bits, words = _bits(statement[1:])
            for name in [word for word in words if word != ","]:
                if bits is None:
                    netlist.ports[name] = head.upper()
                else:
                    buses[name] = bits
                    for bit in bits:
                        netlist.ports[f"{name}[{bit}]"] = head.upper()
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            bits, words = _bits(statement[1:])
            if bits is not None:
                for name in [word for word in words if word != ","]:
                    buses[name] = bits
        elif head == "assign":
            equal = statement.index("=")
            left, right = _net(statement[1:equal]), _net(statement[equal + 1:])
            if left and right:
                netlist.aliases[left] = right
        elif len(statement) >= 3 and statement[2] == "(":
            master, name = statement[0], statement[1]
            netlist.instances[name] = master
            index = 3
            while index < len(statement):
                if statement[index] == "." and index + 2 < len(statement):
                    pin = statement[index + 1]
                    depth, start = 0, index + 2
                    end = start
                    while end < len(statement):
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    nets = _expression(statement[start + 1:end], buses)
                    if len(nets) == 1:
                        if nets[0] is not None:
                            netlist.pins[f"{name}/{pin}"] = nets[0]
                    else:
                        for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                            if net is not None:
                                netlist.pins[f"{name}/{pin}[{bit}]"] = net
                    index = end + 1
                else:
                    index += 1


def _groups(pins: Mapping[str, str], ports: Mapping[str, str | None],
            aliases: Mapping[str, str]) -> dict[str, frozenset[str]]:
    parent: dict[str, str] = {}

    def find(name: str) -> str:
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for left, right in aliases.items():
        parent[find(left)] = find(right)
    members: dict[str, set[str]] = {}
    for pin, net in pins.items():
        members.setdefault(find(net), set()).add(pin)
    for port, net in ports.items():
        if net is not None:
            members.setdefault(find(net), set()).add(port)
    result: dict[str, frozenset[str]] = {}
    for group in members.values():
        frozen = frozenset(group)
        for item in group:
            result[item] = frozen
    return result


def compare_netlist(verilog: VerilogNetlist, design: Design) -> str | None:
    """The first object in which the Verilog netlist and the database differ, or None."""
    database = {plain(name): item.master for name, item in design.instances.items()
                if not physical_class(item.cls)}
    for name in sorted(set(database) | set(verilog.instances)):
        if database.get(name) != verilog.instances.get(name):
            return f"instance {name}"
    supply = {name for name, net in design.nets.items() if net.sig_type.upper() in ("POWER", "GROUND")}
    ports = {plain(name) for name, port in design.ports.items() if port.net not in supply}
    for name in sorted(set(verilog.ports) | ports):
        port = design.ports.get(name) or design.ports.get(design.net_name(name))
        if port is None or verilog.ports.get(name) != port.direction:
            return f"port {name}"

    database_pins = {f"{plain(name)}/{pin}": plain(net) for name, item in design.instances.items()
                     if not physical_class(item.cls) for pin, net in item.pins.items() if net}
    verilog_ports = {name: name for name in verilog.ports}
    database_ports = {plain(name): plain(port.net) if port.net else None for name, port in design.ports.items()
                      if port.net not in supply}
    first = _groups(verilog.pins, verilog_ports, verilog.aliases)
    second = _groups(database_pins, database_ports, {})
    for pin in sorted(set(first) | set(second), key=lambda name: ("/" not in name, name)):
        if first.get(pin, frozenset({pin})) != second.get(pin, frozenset({pin})):
            return f"instance {pin.rsplit('/', 1)[0]}" if "/" in pin else f"port {pin}"
    return None


# ------------------------------------------------------------------
# Workers
# ------------------------------------------------------------------

class CallError(Exception):
    """Error replies of one or more workers to a command sent to several."""

    def __init__(self, command: str, errors: Mapping[str, client.WorkerError]) -> None:
        first = next(iter(errors.values()))
        super().__init__(str(first))
        self.command = command
        self.errors = dict(errors)
        self.first = first


class Pool:
    """The scenario workers and the layout worker of a run."""

    def __init__(self, config: Config, scenarios: Sequence[Scenario], log_folder: Path,
                 openroad: str = "openroad", script: Path | None = None,
                 environment: Mapping[str, str] | None = None) -> None:
        self.config = config
        self.log_folder = log_folder
        self.openroad = openroad
        self.script = script or client.WORKER_SCRIPT
        self.environment = dict(environment or {})
        self.limits = client.Limits(load_s=config.limits.load_s, command_s=config.limits.command_s,
                                    route_s=config.limits.route_s, extract_s=config.limits.extract_s)
        self.scenario: dict[str, client.Worker] = {}
        for scenario in scenarios:
            self.scenario[scenario.name] = self._worker(scenario.name.replace("/", "_"), "scenario",
                                                        config.run.scenario_memory_gb)
        self.layout = self._worker("layout", "layout", config.run.layout_memory_gb)
        self.peaks: dict[str, float] = {}

    def _worker(self, name: str, role: str, memory: float) -> client.Worker:
        return client.Worker(name, role, self.log_folder / f"{name}.log", memory_gb=memory,
                             limits=self.limits, openroad=self.openroad, script=self.script,
                             environment=self.environment)

    def workers(self) -> list[client.Worker]:
        return list(self.scenario.values()) + ([self.layout] if self.layout else [])

    def start(self) -> None:
        for worker in self.workers():
            try:
                worker.start()
            except (client.WorkerFailure, OSError) as failure:
                raise StepFailure("start", None, str(failure)) from None

    def restart_layout(self) -> None:
        if self.layout is not None:
            self.peaks[self.layout.name] = max(self.peaks.get(self.layout.name, 0.0), self.layout.peak_rss_gb)
            self.layout.close()
        self.layout = self._worker("layout", "layout", self.config.run.layout_memory_gb)
        try:
            self.layout.start()
        except (client.WorkerFailure, OSError) as failure:
            raise StepFailure("start", None, str(failure)) from None

    def gather(self, workers: Mapping[str, client.Worker], command: str,
               args: Mapping[str, Any] | Any = None, round_number: int | None = None,
               strict: bool = True) -> tuple[dict[str, Any], dict[str, client.WorkerError]]:
        """Sends one command to several workers and collects every reply."""
        names = list(workers)
        per_worker = isinstance(args, Mapping) and set(args) == set(names) and names
        ids = {}
        try:
            for name in names:
                ids[name] = workers[name].send(command, args[name] if per_worker else (args or {}))
        except client.WorkerFailure as failure:
            raise StepFailure(command, round_number, str(failure)) from None
        results: dict[str, Any] = {}
        errors: dict[str, client.WorkerError] = {}
        for name in names:
            try:
                results[name] = workers[name].receive(ids[name]).result
            except client.WorkerError as error:
                errors[name] = error
            except client.WorkerFailure as failure:
                raise StepFailure(command, round_number, str(failure)) from None
        if errors and strict:
            raise CallError(command, errors)
        return results, errors

    def scenarios(self, command: str, args: Any = None, round_number: int | None = None) -> dict[str, Any]:
        try:
            return self.gather(self.scenario, command, args, round_number)[0]
        except CallError as error:
            raise StepFailure(command, round_number, str(error.first)) from None

    def call_layout(self, command: str, args: Any = None, round_number: int | None = None) -> Any:
        try:
            return self.layout.call(command, args or {})
        except client.WorkerFailure as failure:
            raise StepFailure(command, round_number, str(failure)) from None
        except client.WorkerError as error:
            raise StepFailure(command, round_number, str(error)) from None

    def peak_memory(self) -> dict[str, float]:
        peaks = dict(self.peaks)
        for worker in self.workers():
            peaks[worker.name] = max(peaks.get(worker.name, 0.0), worker.peak_rss_gb)
        return peaks

    def close(self) -> None:
        for worker in self.workers():
            try:
                worker.close()
            except Exception:
                worker.stop()


_LIBERTY_CELL    = re.compile(rb"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
_LIBERTY_VALUE   = re.compile(rb"\bvalue\s*:\s*\"?([-0-9.eE+]+)")
_LIBERTY_WHEN    = re.compile(rb"\bwhen\s*:\s*\"([^\"]*)\"")
_LIBERTY_UNIT    = re.compile(rb'leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([munpf]?W)\s*"?\s*;')
_LIBERTY_TOTAL   = re.compile(rb"^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)", re.M)
_LIBERTY_GROUP   = re.compile(rb"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
_TO_PW           = {"W": 1e12, "mW": 1e9, "uW": 1e6, "nW": 1e3, "pW": 1.0, "fW": 1e-3}


def cell_leakage_power(paths: Iterable[Path]) -> dict[str, float]:
    """Each cell's leakage (pW) as the bar counts it: cell_leakage_power, else the
    sum of its leakage_power groups without a when condition; the first file
    that defines a cell wins."""
    import gzip
    found: dict[str, float] = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rb") as stream:
            data = stream.read()
        unit = _LIBERTY_UNIT.search(data)
        scale = float(unit.group(1)) * _TO_PW[unit.group(2).decode()] if unit else None
        headers = list(_LIBERTY_CELL.finditer(data))
        for index, header in enumerate(headers):
            name = header.group(1).decode()
            if name in found:
                continue
            body = data[header.end():headers[index + 1].start() if index + 1 < len(headers) else len(data)]
            total = _LIBERTY_TOTAL.search(body)
            if total:
                value = float(total.group(1))
            else:
                groups = [group for group in _LIBERTY_GROUP.findall(body) if not _LIBERTY_WHEN.search(group)]
                values = [_LIBERTY_VALUE.search(group) for group in groups]
                if not values or not all(values):
                    continue
                value = sum(float(match.group(1)) for match in values)
            if scale is None:
                raise ValueError(f"{path}: no leakage_power_unit")
            found[name] = value * scale
    return found


def congestion_map(reply: Mapping[str, Any]) -> dict[str, Any]:
    """The layout worker's congestion reply in the form CongestionMap reads."""
    if "x_edges" in reply:
        return dict(reply)
    layers = reply.get("layers") or {}
    if isinstance(layers, dict):
        layers = [{"name": name, "direction": "H" if str(item.get("direction", "")).upper().startswith("H") else "V"}
                  for name, item in layers.items()]
    return {"x_edges": reply["grid"]["x"], "y_edges": reply["grid"]["y"], "layers": layers,
            "gcells": reply.get("gcells", [])}


# ------------------------------------------------------------------
# Run records
# ------------------------------------------------------------------

@dataclass
class Database:
    """A database state that the run may output."""
    round:     int
    odb:       Path
    verilog:   Path
    spef:      dict[str, Path]
    netlist:   str
    wiring:    str
    good:      bool = True
    offenders: list[int] = field(default_factory=list)
    unmatched: bool = False
    routed:    bool = True
    failures:  list[Failure] = field(default_factory=list)


@dataclass
class Outcome:
    """Result of a trial: failures, each scenario's values and the cost."""
    failures: list[Failure]
    values:   dict[str, TrialValues]
    cost:     Cost
    error:    str | None = None
    replies:  dict[str, Any] = field(default_factory=dict)
    undone:   dict[str, Any] = field(default_factory=dict)

    @property
    def passed(self) -> bool:
        return not self.failures and self.error is None


def _side_value(pair: Any) -> float | None:
    if pair is None:
        return None
    if isinstance(pair, (list, tuple)):
        return None if pair[0] is None else float(pair[0])
    return float(pair)


def _sides(entry: Mapping[str, Any] | None) -> dict[str, float]:
    values = {}
    for side in ("max", "min"):
        value = _side_value((entry or {}).get(side))
        if value is not None:
            values[side] = value
    return values


def _excess(checks: Mapping[str, Any]) -> dict[str, float]:
    values = {}
    for check, pair in checks.items():
        if isinstance(pair, (list, tuple)) and len(pair) == 2 and None not in pair:
            values[check] = float(pair[0]) - float(pair[1])
    return values


def _pin_position(design: Design, pin: str,
                  centres: Mapping[str, tuple[float, float]] | None) -> tuple[float, float] | None:
    if centres:
        instance, _ = design.split_pin(pin)
        if instance in centres:
            return centres[instance]
    return design.position(pin)


def inverse_edits(edits: Sequence[Edit], old_masters: Mapping[str, str],
                  placed: Mapping[str, tuple[float, float, str]],
                  removed: Mapping[str, Edit] | None = None) -> list[Edit]:
    """Edits that undo the given edits, in reverse order.

    A removal of a start cell is undone by the insert in removed, which
    builds it again as it stood before the removal."""
    undo = []
    for edit in reversed(edits):
        if edit.op == "swap":
            undo.append(Edit.swap(edit.instance, old_masters[edit.instance]))
        elif edit.op in ("insert", "clone"):
            undo.append(Edit.remove(edit.instance))
        elif edit.op == "remove":
            if removed is None or edit.instance not in removed:
                raise ValueError(f"{edit.instance}: a removal is undone by its own record")
            undo.append(removed[edit.instance])
        elif edit.op == "move":
            x, y, orient = placed[edit.instance]
            undo.append(Edit.move(edit.instance, x, y, orient))
        elif edit.op == "swap_pins":
            undo.append(Edit.swap_pins(edit.instance, edit.pins))
    return undo


# ------------------------------------------------------------------
# Coordinator
# ------------------------------------------------------------------

class Coordinator:
    """One run of the tool: every decision between the workers."""

    def __init__(self, config: Config, command_line: Sequence[str] | str = "tregaron-eco",
                 openroad: str = "openroad", script: Path | None = None,
                 environment: Mapping[str, str] | None = None) -> None:
        self.config = config
        self.command_line = command_line
        self.openroad = openroad
        self.script = script
        self.environment = dict(environment or {})
        self.scenario_list = config.scenarios()
        self.scenario_names = [scenario.name for scenario in self.scenario_list]
        self._scenario = {scenario.name: scenario for scenario in self.scenario_list}
        self.pool: Pool | None = None
        self.ids = IdSource()
        self.table = ViolationTable(self.ids)
        self.rule = AcceptanceRule(config.acceptance.tolerance_ps)
        self.design = Design()
        self.protection = Protection()
        self.state: dict[str, dict[str, dict[str, float]]] = {}
        self.start_state: dict[str, dict[str, dict[str, float]]] = {}
        self.start_records: dict[str, list[dict[str, Any]]] = {}
        self.start_electrical: dict[str, dict[str, dict[str, float]]] = {}
        self.clocks: dict[str, list[dict[str, Any]]] = {}
        self.port_loads: dict[str, dict[str, tuple[float, float]]] = {}
        self.ledger: Ledger | None = None
        self.sitemap: SiteMap | None = None
        self.front_end: FrontEnd | None = None
        self.front_end_refused: dict[tuple[str, str], Any] = {}
        # Refusals of earlier rounds, which the reasons of violations left still name
        self.front_end_earlier: dict[tuple[str, str], Any] = {}
        self.congestion: CongestionMap | None = None
        self.changelist: ChangeList | None = None
        self.changes: dict[int, Change] = {}
        self.change_repair: dict[int, str] = {}
        self.undo_edits: dict[int, list[Edit]] = {}
        self.cones: dict[int, dict[str, set[str]]] = {}
        self.geometry: dict[int, dict[str, tuple[dict[str, tuple[float, float]], str]]] = {}
        self.occupied: dict[int, list[tuple[int, int, int]]] = {}
        self.round_number = 0
        self.round_kind = "wiring"
        self.wire_free = False
        self.round_changes: dict[int, list[int]] = {}
        self.round_records: list[dict[str, Any]] = []
        self.round_candidates: dict[int, dict[str, int]] = {}
        self.predicted: dict[tuple[str, str], float] = {}
        self.estimated_nets: dict[str, dict[str, float]] = {}
        self.round_set_a: set[tuple[str, str]] = set()
        self.round_data_endpoints: set[tuple[str, str]] = set()
        self.round_set_b: set[tuple[str, str]] = set()
        self.round_start_state: dict[str, dict[str, dict[str, float]]] = {}
        self.factors: dict[str, Factors] = {}
        self.port_factors: dict[str, Factors] = {}
        self.fit_counts: dict[str, int] = {}
        self.guards: dict[str, Guards] = {}
        self.r_per_um = 0.0
        self.c_per_um = 0.0
        self.databases: list[Database] = []
        self.failed: list[dict[str, Any]] = []
        self.step_times: dict[str, float] = {}
        self.routes = 0
        self.turn_waits: list[float] = []
        self.check_folder: Path | None = None
        self.deadline = math.inf
        self.round_stop: str | None = None
        self.input_hashes: dict[str, str] = {}
        self.start_figures: dict[str, Figures] = {}
        self.end_figures: dict[str, Figures] = {}
        self.start_area = 0.0
        self.start_leakage = 0.0
        self.output_record: dict[str, Any] = {}
        self.message = ""
        self.log_folder: Path | None = None
        self.started = time.monotonic()
        self.start_time = utc_now()
        self.queue_left: dict[str, Any] = {}
        self.design_inserted: dict[str, Edit] = {}
        self.free_masters: list[str] = []
        self.snapshots: dict[int, dict[str, Any]] = {}
        self.fit_lengths: dict[str, tuple[int, float]] = {}
        self.discarded_rounds: list[int] = []
        self.fallback_target: int | None = None
        self.route_failures: dict[str, tuple[int, int]] = {}
        self.route_dropped: dict[tuple, Reason] = {}
        self.current_records: dict[str, list[dict[str, Any]]] = {}
        self.last_records: dict[str, list[dict[str, Any]]] = {}
        self.lef_pins: dict[str, dict[str, tuple[str, str]]] = {}
        self.round_wired = True
        self.round_seconds: dict[str, Any] = {}
        self.sites_reply: dict[str, Any] = {}
        self.instance_leakage: dict[str, float] = {}
        self.cell_leakage: dict[str, float] = {}
        self.delay_cache: dict[tuple[str, str], float] = {}
        self.arc_cache: dict[tuple, float | None] = {}
        self.setup_refused: dict[int | None, set[tuple]] = {}
        self.setup_tried: dict[str, list[dict[str, Any]]] = {}
        self.setup_stages: dict[str, tuple[dict[str, Any], dict[str, Any] | None, str]] = {}
        self.setup_drivers: dict[str, tuple[dict[str, Any], dict[str, Any] | None]] = {}
        self.swap_sides: dict[int, dict[str, Any]] = {}
        self.setup_trials: dict[int, dict[str, dict[str, Any]]] = {}
        self.trial_guarded: set[int] = set()
        # For each round, the failed trials timed again with the guard band
        # path by path, and those of them that then passed
        self.path_guard: dict[int, dict[str, int]] = {}
        self.liberty_pins: dict[str, dict[str, dict[str, str]]] | None = None
        self.pin_caps: dict[str, dict[str, dict[str, tuple[float, float]]]] = {}
        self.lever_savings: dict[int, dict[str, float]] = {}
        self.removed_cells: dict[str, Edit] = {}
        self.start_places: dict[str, tuple[float, float, str]] = {}
        self.shift_holds: dict[int, list[tuple[int, int, int]]] = {}

    # ------------------------------------------------------------------
    # Small accessors for the repair engines
    # ------------------------------------------------------------------

    def corner_of(self, scenario: str) -> str:
        return self._scenario[scenario].corner

    def role_of(self, scenario: str) -> str:
        return self._scenario[scenario].role

    def mode_of(self, scenario: str) -> str:
        return self._scenario[scenario].mode

    def leakage_scenario(self) -> str:
        corner = self.config.leakage_corner.name
        return next(name for name in self.scenario_names if self.corner_of(name) == corner)

    def guards_for(self, scenario: str) -> Guards:
        if self.wire_free:
            return Guards.zero()
        return self.guards.get(self.corner_of(scenario), Guards.zero())

    def out_of_time(self) -> bool:
        """True once the round's repair has passed its wall-clock limit, which then becomes the round's stop."""
        if time.monotonic() < self.deadline:
            return False
        self.stop_round("wall_clock")
        return True

    def count_limit(self, *kinds: str) -> str | None:
        """The first of the named counts (draws, trials, candidates) that has reached its limit this round."""
        counts = self.round_candidates.get(self.round_number, {})
        for kind in kinds:
            if counts.get(kind, 0) >= getattr(self.config.repair, kind):
                return kind
        return None

    def stop_round(self, reason: str) -> None:
        """Notes why the round's repair stopped; a wall-clock stop outranks every other."""
        if reason not in STOP_REASONS:
            raise ValueError(f"unknown stop reason {reason}")
        if reason == self.round_stop or (self.round_stop is not None and reason != "wall_clock"):
            return
        self.round_stop = reason
        if reason == "wall_clock":
            self._log(f"round {self.round_number}: repair stopped on its wall-clock limit of "
                      f"{self.config.limits.repair_s} s, so this round depends on the machine's speed")
        elif reason != "converged":
            self._log(f"round {self.round_number}: repair stopped at its limit of "
                      f"{getattr(self.config.repair, reason)} {reason}")

    def count_work(self, kind: str, number: int = 1) -> None:
        counts = self.round_candidates.get(self.round_number)
        if counts is not None:
            counts[kind] = counts.get(kind, 0) + number

    def new_names(self, change_id: int, index: int) -> tuple[str, str]:
        return instance_name(self.round_number, change_id, index), net_name(self.round_number, change_id, index)

    @contextlib.contextmanager
    def step(self, name: str):
        started = time.monotonic()
        try:
            yield
        finally:
            self.step_times[name] = self.step_times.get(name, 0.0) + time.monotonic() - started

    # ------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------

    def check(self) -> int:
        """Input checks with every worker loaded; nothing is written."""
        hashes = self._hash_inputs()
        logs = Path(tempfile.mkdtemp(prefix="tregaron_check_"))
        # The deck check's start shapes go to the scratch folder, since check writes no output
        self.check_folder = logs / "deck"
        try:
            self._load(logs)
        except StepFailure as failure:
            sys.stderr.write(f"tregaron-eco: failed: {failure}\n")
            return 1
        finally:
            if self.pool is not None:
                self.pool.close()
            shutil.rmtree(logs, ignore_errors=True)
        self._inputs_untouched(hashes)
        return 0

    def run(self) -> int:
        """A whole run; returns the exit status."""
        self.started = time.monotonic()
        self.start_time = utc_now()
        self.input_hashes = self._hash_inputs()
        logs = Path(tempfile.mkdtemp(prefix="tregaron_logs_"))
        self.log_folder = logs
        status = 1
        # Load writes the start's shapes for the deck check before the input
        # checks end, so bad input removes the folders that load made.
        made = next((folder for folder in (self.config.output, self.config.output / "work", self.deck_folder)
                     if not folder.exists()), None)
        try:
            try:
                with self.step("load"):
                    self._load(logs)
            except InputError:
                if made is not None:
                    shutil.rmtree(made, ignore_errors=True)
                raise
            except StepFailure as failure:
                self._record_failure(failure)
                self._prepare_output()
                self._write_fallback_outputs(None)
                return self._end(1, f"failed step {failure.step}: {failure.detail}")

            self._prepare_output()
            try:
                self._measure_start()
                self._rounds()
                status, message = self._finish()
            except StepFailure as failure:
                self._record_failure(failure)
                status, message = 1, f"failed step {failure.step}: {failure.detail}"
                self._write_fallback_outputs(failure.round)
            except Exception as error:
                failure = StepFailure("internal", self.round_number,
                                      f"{type(error).__name__}: {error}")
                self._record_failure(failure)
                self._log("internal error:\n" + traceback.format_exc())
                status, message = 1, f"failed step internal: {failure.detail}"
                self._write_fallback_outputs(self.round_number)
            if status == 0 and self.failed:
                step = self.failed[0]
                status, message = 1, f"failed step {step['step']}: {step['detail']}"
            return self._end(status, message)
        finally:
            if self.pool is not None:
                self.pool.close()
            self._clear_deck_folder()
            self._keep_logs(logs)

    # ------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------

    def _hash_inputs(self) -> dict[str, str]:
        hashes = {}
        for label, path in self.config.input_files():
            key = f"{label}: {path}"
            try:
                hashes[key] = sha256_file(path)
            except OSError:
                raise InputError(self.config.shown.get(path, str(path)), "cannot read") from None
        return hashes

    def _inputs_untouched(self, hashes: Mapping[str, str]) -> bool:
        for label, path in self.config.input_files():
            key = f"{label}: {path}"
            if key in hashes and sha256_file(path) != hashes[key]:
                raise StepFailure("inputs", None, f"{path} changed during the run")
        return True

    def _scenario_load_args(self, scenario: Scenario) -> dict[str, Any]:
        return {"database": str(self.config.database), "liberty": scenario.liberty, "sdc": scenario.sdc,
                "spef": scenario.spef, "mode": scenario.mode, "corner": scenario.corner,
                "role": scenario.role, "threads": self.config.run.timer_threads or self.config.run.threads,
                "lef": [str(path) for path in self.config.lef]}

    def _layout_load_args(self, database: Path) -> dict[str, Any]:
        args = {"database": str(database), "lef": [str(path) for path in self.config.lef],
                "rcx_rules": str(self.config.rcx_rules),
                "route_layers": list(self.config.layout.route_layers),
                "route_margin": self.config.layout.route_margin,
                "route_iterations": self.config.layout.route_iterations,
                "threads": self.config.run.threads}
        if self.config.run.turn_lock != turns.OFF:
            args["turn"] = {"lock": self.config.run.turn_lock, "python": sys.executable}
        if self.config.layout.deck_check:
            # The deck runs in KLayout's own Python, which the flow names in PYTHON_EXE
            args["deck"] = {"deck": str(self.config.drc_deck), "technology": str(self.config.klayout_tech),
                            "folder": str(self.deck_folder), "start": str(self.config.database),
                            "python": os.environ.get("PYTHON_EXE") or shutil.which("python3") or "python3",
                            "cores": self.config.run.threads}
        return args

    @property
    def deck_folder(self) -> Path:
        return self.check_folder or self.config.output / "work" / "deck"

    def _clear_deck_folder(self) -> None:
        """The start's shapes and the windows' layouts are large and of no use after the run."""
        if self.config.layout.deck_check and self.deck_folder.is_dir():
            for pattern in ("*.shapes", "*.shapes.start", "start_markers.*", "*.gds", "*.lyrdb"):
                for path in self.deck_folder.glob(pattern):
                    path.unlink(missing_ok=True)

    def _load(self, logs: Path) -> None:
        """Starts and loads every worker and runs the input checks that need them."""
        try:
            self.front_end = FrontEnd.load()
        except FrontEndError as error:
            raise StepFailure("load", None, str(error)) from None
        self.pool = Pool(self.config, self.scenario_list, logs, self.openroad, self.script, self.environment)
        self.pool.start()

        layout_args = self._layout_load_args(self.config.database)
        workers = dict(self.pool.scenario)
        workers["layout"] = self.pool.layout
        args = {scenario.name: self._scenario_load_args(scenario) for scenario in self.scenario_list}
        args["layout"] = layout_args
        results, errors = self.pool.gather(workers, "load", args, strict=False)

        # Failures that are not about the inputs
        for name, error in errors.items():
            if error.code != "bad_input":
                raise StepFailure("load", None, str(error))
        layout_error = errors.get("layout")
        if layout_error is not None:
            raise self._input_error(layout_error.message)

        self._read_layout()
        self.start_places = {name: (item.x, item.y, item.orient) for name, item in self.design.instances.items()}

        # Input checks in their fixed order
        verilog = read_verilog(self.config.netlist, self.config.top)
        difference = compare_netlist(verilog, self.design)
        if difference is not None:
            raise InputError("netlist", f"differs from the database (first: {difference})")
        scenario_errors = [errors[name].message for name in self.scenario_names if name in errors]
        for marker in ("no Liberty for master",):
            for message in scenario_errors:
                if marker in message:
                    raise self._input_error(message)
        unrouted = list(results["layout"].get("unrouted") or [])
        if unrouted:
            raise InputError("database", f"{len(unrouted)} nets without wiring (first: {plain(unrouted[0])})")
        unpinned = self.design.unpinned_ports()
        if unpinned:
            raise InputError("database", f"{len(unpinned)} ports without a placed pin (first: {plain(unpinned[0])})")
        for message in scenario_errors:
            if "spef" in message.lower():
                raise self._input_error(message)
        for message in scenario_errors:
            raise self._input_error(message)

        for name in self.scenario_names:
            self.clocks[self.mode_of(name)] = results[name].get("clocks") or []
            self.port_loads[name] = {plain(port): (float(low), float(high))
                                     for port, (low, high) in (results[name].get("port_loads") or {}).items()}
        networks = {}
        for mode in self.config.modes:
            first = next(name for name in self.scenario_names if self.mode_of(name) == mode.name)
            networks[mode.name] = self.call(first, "clock_network")
        self.protection = build_protection(self.design, self.config, networks, self.clocks)

        text = Path(self.config.wire_rc).read_text(errors="replace")
        try:
            self.r_per_um, self.c_per_um = parse_wire_rc(text)
        except ValueError:
            raise InputError(self.config.shown.get(self.config.wire_rc, str(self.config.wire_rc)),
                             "no set_wire_rc -signal line") from None

    def _read_layout(self) -> None:
        """The design model, site map and congestion map from the layout worker."""
        netlist = self.pool.call_layout("netlist")
        masters = self.pool.call_layout("masters")
        sites = self.pool.call_layout("sites")
        if not self.lef_pins:
            self.lef_pins = read_lef_pins(self.config.lef)
        self.design = Design.from_replies(netlist, masters, sites, self.lef_pins)
        self.design.clones = {name: self.design.net_name(edit.from_net) for name, edit in self.design_inserted.items()
                              if edit.op == "clone" and name in self.design.instances}
        self.sites_reply = sites

    def _read_maps(self) -> None:
        free = self.config.cells.free
        if free is None:
            free = [name for name, master in self.design.masters.items() if master.cls.upper() == "CORE SPACER"]
        self.free_masters = list(free)
        self.sitemap = SiteMap.from_json(self.sites_reply, free_masters=self.free_masters)
        if self.front_end is not None:
            self.front_end.forget()
        self.congestion = CongestionMap.from_json(congestion_map(self.pool.call_layout("congestion")))
        self._hold_vacated()

    def _hold_vacated(self) -> None:
        """Sites that kept shifts left empty stay reserved, so that a revert can put the cells back."""
        for cid, runs in self.shift_holds.items():
            if self.changes[cid].status != "kept":
                continue
            for row, site, width in runs:
                owner = f"shift{cid}_{row}_{site}"
                self.sitemap.release(owner)
                if self.sitemap.is_free(row, site, width):
                    self.sitemap.occupy(owner, row, site, width)

    @staticmethod
    def _input_error(message: str) -> InputError:
        subject, _, problem = message.partition(": ")
        return InputError(subject, problem or "bad input")

    # ------------------------------------------------------------------
    # Output folder and logs
    # ------------------------------------------------------------------

    def _prepare_output(self) -> None:
        self.config.output.mkdir(parents=True, exist_ok=True)
        (self.config.output / "work").mkdir(exist_ok=True)
        (self.config.output / "logs").mkdir(exist_ok=True)

    def log(self, text: str) -> None:
        """A line in the coordinator's log."""
        self._log(text)

    def _log(self, text: str) -> None:
        if self.log_folder is None:
            return
        with open(self.log_folder / "coordinator.log", "a", encoding="utf-8") as stream:
            stream.write(f"[{time.monotonic() - self.started:9.1f}] {text}\n")

    def _keep_logs(self, logs: Path) -> None:
        target = self.config.output / "logs"
        if target.is_dir():
            for path in logs.glob("*.log"):
                shutil.copyfile(path, target / path.name)
        shutil.rmtree(logs, ignore_errors=True)

    def _record_failure(self, failure: StepFailure) -> None:
        self.failed.append({"step": failure.step, "round": failure.round, "detail": failure.detail})
        self._log(f"failed step {failure.step} in round {failure.round}: {failure.detail}")

    # ------------------------------------------------------------------
    # Worker calls
    # ------------------------------------------------------------------

    def call(self, scenario: str, command: str, args: Any = None) -> Any:
        """One command to one scenario worker."""
        try:
            return self.pool.scenario[scenario].call(command, args or {})
        except client.WorkerFailure as failure:
            raise StepFailure(command, self.round_number, str(failure)) from None
        except client.WorkerError as error:
            raise StepFailure(command, self.round_number, str(error)) from None

    def paths(self, endpoint: str, side: str, scenario: str, count: int = 1) -> list[dict[str, Any]]:
        try:
            return self.pool.scenario[scenario].call(
                "paths", {"endpoint": endpoint, "side": side, "count": count}).get("paths", [])
        except client.WorkerError as error:
            if error.code == "not_found":
                return []
            raise StepFailure("paths", self.round_number, str(error)) from None
        except client.WorkerFailure as failure:
            raise StepFailure("paths", self.round_number, str(failure)) from None

    def pin_slacks(self, pins: Sequence[str]) -> dict[str, dict[str, dict[str, float | None]]]:
        """Worst max and min slack through each pin, in every scenario."""
        if not pins:
            return {name: {} for name in self.scenario_names}
        results = self.pool.scenarios("pin_slacks", {"pins": sorted(set(pins))}, self.round_number)
        return {name: result.get("pins", {}) for name, result in results.items()}

    def electrical(self, pins: Sequence[str]) -> dict[str, dict[str, dict[str, Any]]]:
        results = self.pool.scenarios("electrical", {"pins": sorted(set(pins))}, self.round_number)
        return {name: result.get("pins", {}) for name, result in results.items()}

    # ------------------------------------------------------------------
    # Start
    # ------------------------------------------------------------------

    def _collect(self) -> dict[str, list[dict[str, Any]]]:
        results = self.pool.scenarios("violations", None, self.round_number)
        return {name: results[name].get("violations", []) for name in self.scenario_names}

    def _all_slacks(self) -> dict[str, dict[str, dict[str, float]]]:
        results = self.pool.scenarios("slacks", {"pins": "all"}, self.round_number)
        return {name: {pin: _sides(entry) for pin, entry in results[name].get("slacks", {}).items()}
                for name in self.scenario_names}

    @staticmethod
    def _failing_electrical(records: Sequence[Mapping[str, Any]]) -> dict[str, dict[str, float]]:
        values: dict[str, dict[str, float]] = {}
        for record in records:
            if record["kind"] in ("slew", "capacitance", "fanout"):
                excess = record.get("excess")
                if excess is None:
                    excess = float(record["value"]) - float(record["limit"])
                checks = values.setdefault(record["pin"], {})
                checks[record["kind"]] = max(float(excess), checks.get(record["kind"], -math.inf))
        return values

    def _measure_start(self) -> None:
        with self.step("collect"):
            records = self._collect()
            slacks = self._all_slacks()
        for name in self.scenario_names:
            self.table.add_start(name, records[name])
            self.start_records[name] = records[name]
            self.start_electrical[name] = self._failing_electrical(records[name])
            self.rule.set_start(name, slacks[name], self.start_electrical[name])
            self.start_figures[name] = summarize(records[name])
        self.state = {name: {pin: dict(sides) for pin, sides in slacks[name].items()} for name in slacks}
        self.start_state = {name: {pin: dict(sides) for pin, sides in slacks[name].items()} for name in slacks}

        # Budgets
        # Leakage is counted from the leakage corner's Liberty, cell by cell,
        # exactly as the bar is judged, and not from the timer's power.
        self.start_area = self._area()
        with self.step("liberty"):
            self.cell_leakage = cell_leakage_power(self.config.leakage_corner.liberty)
        self.instance_leakage = {name: self.cell_leakage.get(item.master, 0.0)
                                 for name, item in self.design.instances.items() if self._counted(item)}
        self.start_leakage = self._leakage()
        budget = self.config.budget
        self.ledger = Ledger(self.start_area, self.start_leakage, budget.area_pct, budget.leakage_pct,
                             budget.hold_share_area, budget.hold_share_leakage)

        # Digests, site map and congestion
        digests = self.pool.call_layout("digest")
        scenario_digests = {result.get("netlist") for result in self.pool.scenarios("digest").values()}
        if scenario_digests != {digests["netlist"]}:
            raise StepFailure("digest", 0, "the workers' netlist digests differ at the start")
        self.changelist = ChangeList(digests["netlist"], digests["wiring"], [str(path) for path in self.config.lef],
                                     self.config.layout.route_layers, self.config.run.threads,
                                     route_margin=self.config.layout.route_margin,
                                     route_iterations=self.config.layout.route_iterations)
        with self.step("maps"):
            self._read_maps()
        self.databases.append(Database(0, self.config.database, self.config.netlist,
                                       {corner.name: corner.spef for corner in self.config.corners},
                                       digests["netlist"], digests["wiring"]))
        self.snapshots = {0: self._snapshot(records, slacks)}

        # Estimate
        with self.step("fit"):
            self._fit_estimate()
        self._log(f"start: {len(self.table)} violations, area {self.start_area:.3f}, "
                  f"leakage {self.start_leakage:.1f}")

    @staticmethod
    def _counted(item) -> bool:
        """A standard cell that the area and leakage bars count."""
        cls = item.cls.replace("_", " ").upper()
        return cls.startswith("CORE") and cls not in ("CORE SPACER", "CORE WELLTAP")

    def _area(self) -> float:
        areas = []
        for item in self.design.instances.values():
            if self._counted(item):
                master = self.design.masters.get(item.master)
                if master is not None:
                    areas.append(master.width * master.height)
        return math.fsum(areas)

    def _leakage(self) -> float:
        return math.fsum(self.cell_leakage.get(item.master, 0.0) for item in self.design.instances.values()
                   if self._counted(item))

    def _snapshot(self, records: Mapping[str, Any], slacks: Mapping[str, Any]) -> dict[str, Any]:
        return {"records": {name: list(records[name]) for name in records},
                "slacks": {name: dict(slacks[name]) for name in slacks}}

    def _fit_estimate(self) -> None:
        lengths, port_lengths = {}, {}
        for name, net in self.design.nets.items():
            if self.protection.net_reason(name) == "clock" or net.special or net.sig_type not in ("SIGNAL",):
                continue
            pins = ([net.driver] if net.driver else []) + list(net.loads)
            if not 2 <= len(pins) <= 16:
                continue
            points = {pin: self.design.position(pin) for pin in pins}
            if any(point is None for point in points.values()):
                continue
            edges = spanning_tree(points, pins[0])
            length = sum(edge[2] for edge in edges)
            if length < 2.0:
                continue
            # A net to a port runs straight to the die edge and fits far lower
            # factors, so it is fitted apart to keep the other nets' estimate.
            if any(self.design.is_port(pin) for pin in pins):
                port_lengths[name] = (len(pins), length)
            else:
                lengths[name] = (len(pins), length)

        acceptance = self.config.acceptance
        for corner in self.config.corners:
            scenario = next(name for name in self.scenario_names if self.corner_of(name) == corner.name)
            samples = self._fit_samples(scenario, lengths, False)
            try:
                self.factors[corner.name] = fit_factors(samples, self.r_per_um, self.c_per_um)
            except ValueError:
                self.factors[corner.name] = Factors()
            port_samples = self._fit_samples(scenario, port_lengths, True)
            self.port_factors[corner.name] = fit_port_factors(port_samples, self.r_per_um, self.c_per_um,
                                                              self.factors[corner.name])
            self._log(f"start fit {corner.name}: {self.factors[corner.name].to_json()}, "
                      f"nets to a port {self.port_factors[corner.name].to_json()}")
            self.guards[corner.name] = Guards(acceptance.guard_band_ps, acceptance.coupling_guard_ps,
                                              acceptance.cap_guard_ff)
        self.fit_lengths = lengths

    def _fit_samples(self, scenario: str, lengths: Mapping[str, tuple[int, float]],
                     port: bool) -> list[NetSample]:
        nets = sorted(lengths)
        if not nets:
            return []
        values = self.call(scenario, "net_rc", {"nets": [plain(net) for net in nets]}).get("nets", {})
        samples = []
        for net in nets:
            item = values.get(plain(net))
            if item is None:
                continue
            pins, length = lengths[net]
            samples.append(NetSample(net, pins, length, float(item["capacitance"]),
                                     float(item["resistance"]), port=port))
        return samples

    def net_factors(self, points: Iterable[str], corner: str) -> tuple[Factors, Factors]:
        """Factors of a net's min and max analyses at a corner, from the pins it connects.

        A net to a port takes the bounds of its own fit and the main fit."""
        main = self.factors.get(corner, Factors())
        if not any(self.design.is_port(pin) for pin in points):
            return main, main
        return port_net_factors(main, self.port_factors.get(corner, Factors(main.k_r, main.k_c, 0)))

    # ------------------------------------------------------------------
    # Trials
    # ------------------------------------------------------------------

    def set_geometry(self, candidate: Candidate,
                     nets: Mapping[str, tuple[Mapping[str, tuple[float, float]], str]]) -> None:
        """Pin positions of the nets a candidate estimates: {net: (points, driver)}."""
        self.geometry[candidate.id] = {net: (dict(points), driver) for net, (points, driver) in nets.items()}
        candidate.estimated = sorted(nets)

    def pin_capacitance(self, corner: str) -> dict[str, dict[str, tuple[float, float]]]:
        """Min and max capacitance (fF) of every Liberty pin of the corner by master, read once a run."""
        if corner not in self.pin_caps:
            item = next(entry for entry in self.config.corners if entry.name == corner)
            with self.step("liberty"):
                self.pin_caps[corner] = read_pin_capacitance(item.liberty)
        return self.pin_caps[corner]

    def load_caps(self, points: Mapping[str, tuple[float, float]], driver: str, corner: str,
                  masters: Mapping[str, str], scenario: str | None = None) -> dict[str, tuple[float, float]]:
        """Min and max capacitance of each load of an estimated net, with the masters that edits give.

        A port load takes the set_load of the scenario's SDC, and none without it."""
        table = self.pin_capacitance(corner)
        ports = self.port_loads.get(scenario or "", {})
        caps = {}
        for pin in points:
            if pin == driver:
                continue
            if self.design.is_port(pin):
                caps[pin] = ports.get(plain(pin), (0.0, 0.0))
                continue
            if "/" not in pin:
                continue
            head, name = pin.rsplit("/", 1)
            instance = self.design.instance_name(head)
            master = masters.get(instance)
            if master is None and instance in self.design.instances:
                master = self.design.instances[instance].master
            pins = table.get(master or "", {})
            name = plain(name)
            value = pins.get(name) or pins.get(re.sub(r"\[\d+\]$", "", name))
            if value is not None:
                caps[pin] = value
        return caps

    def _parasitics(self, candidates: Sequence[Candidate]) -> dict[str, dict[str, Any]]:
        """Estimates of the candidates' nets for each scenario, one pi model each for max and min analysis.

        The timer takes a pi model as the driver's whole load, pins and
        port loads included, and its min analysis reads the lower end of a
        pin's capacitance range, so each analysis gets its own tree. A net
        is estimated once for each corner and port load that it meets."""
        by_scenario: dict[str, dict[str, Any]] = {name: {} for name in self.scenario_names}
        masters = {self.design.instance_name(edit.instance): edit.master for candidate in candidates
                   for edit in candidate.edits if edit.op in ("swap", "insert", "clone") and edit.master}
        for candidate in candidates:
            for net, (points, driver) in self.geometry.get(candidate.id, {}).items():
                made: dict[tuple, dict[str, Any]] = {}
                for name in self.scenario_names:
                    corner = self.corner_of(name)
                    caps = self.load_caps(points, driver, corner, masters, name)
                    key = (corner, tuple(sorted(caps.items())))
                    if key not in made:
                        early_factors, late_factors = self.net_factors(points, corner)
                        late = net_estimate(points, driver, self.r_per_um, self.c_per_um, late_factors,
                                            {pin: value[1] for pin, value in caps.items()})
                        early = net_estimate(points, driver, self.r_per_um, self.c_per_um, early_factors,
                                             {pin: value[0] for pin, value in caps.items()})
                        made[key] = {
                            "pi": late["pi"],
                            "elmore": {plain(pin): delay for pin, delay in late["elmore"].items()},
                            "pi_min": early["pi"],
                            "elmore_min": {plain(pin): delay for pin, delay in early["elmore"].items()},
                            "wire": late["wire"],
                            "wire_min": early["wire"]}
                    by_scenario[name][net] = made[key]
        return by_scenario

    def candidate_gcells(self, edges: Iterable[tuple[tuple[float, float], tuple[float, float]]]) -> list:
        if self.congestion is None:
            return []
        lowest, highest = self.config.layout.route_layers
        try:
            return self.congestion.path_gcells(list(edges), lowest, highest)
        except ValueError:
            return []

    def _neighbours(self, candidates: Sequence[Candidate]) -> list[str]:
        gcells = sorted({tuple(gcell) for candidate in candidates for gcell in candidate.gcells})
        if not gcells or self.wire_free:
            return []
        reply = self.pool.call_layout("gcell_nets", {"gcells": [list(gcell) for gcell in gcells]},
                                      self.round_number)
        touched = {net for candidate in candidates for net in candidate.nets}
        touched |= {net for candidate in candidates for net in candidate.estimated}
        return sorted(plain(net) for net in reply.get("nets", [])
                      if net not in touched and self.protection.net_reason(self.design.net_name(net)) != "clock")

    def net_geometry(self, nets: Iterable[str], centres: Mapping[str, tuple[float, float]] | None = None
                     ) -> dict[str, tuple[dict[str, tuple[float, float]], str]]:
        """Pin positions of existing nets as the model has them, for an estimate.

        centres holds the new centre of each cell that a candidate moves."""
        geometry = {}
        for net in sorted(set(nets)):
            item = self.design.nets.get(net)
            if item is None or item.driver is None or self.protection.net_reason(net) == "clock":
                continue
            points = {pin: _pin_position(self.design, pin, centres) for pin in [item.driver] + list(item.loads)}
            if len(points) >= 2 and all(point is not None for point in points.values()):
                geometry[net] = (points, item.driver)
        return geometry

    def _estimate_swapped_loads(self, candidates: Sequence[Candidate]) -> None:
        """Gives a swap on a net estimated earlier in the round that net's estimate.

        The worker sets the estimate again after replacing the cell, and it
        must carry the new master's pin capacitance. The trial then gets
        the guard band too, since the net is timed on an estimate."""
        if not self.estimated_nets:
            return
        for candidate in candidates:
            if self.geometry.get(candidate.id):
                continue
            nets = set()
            for edit in candidate.edits:
                if edit.op != "swap":
                    continue
                item = self.design.instances.get(self.design.instance_name(edit.instance))
                if item is not None:
                    nets |= {net for net in item.pins.values() if net in self.estimated_nets}
            geometry = self.net_geometry(sorted(nets))
            if geometry:
                self.set_geometry(candidate, geometry)

    def _estimated_pins(self, candidates: Sequence[Candidate]) -> set[str]:
        pins: set[str] = set()
        for candidate in candidates:
            for points, driver in self.geometry.get(candidate.id, {}).values():
                pins.update(plain(pin) for pin in points)
        return pins

    def try_candidates(self, candidates: Sequence[Candidate], keep: bool = False) -> Outcome:
        """Tries candidates together in every scenario; the trial stays open only if kept and passed."""
        edits = [edit.to_json() for candidate in candidates for edit in candidate.edits]
        self._estimate_swapped_loads(candidates)
        parasitics = self._parasitics(candidates)
        neighbours = self._neighbours(candidates)
        args = {name: {"edits": edits, "parasitics": parasitics[name],
                       "neighbours": neighbours} for name in self.scenario_names}
        self.count_work("trials")
        results, errors = self.pool.gather(self.pool.scenario, "trial", args, self.round_number, strict=False)
        if errors:
            if results:
                self.pool.gather({name: self.pool.scenario[name] for name in results}, "undo",
                                 None, self.round_number)
            first = next(iter(errors.values()))
            # An edit that no longer fits the netlist (a load moved by a
            # change accepted after the candidate was built) is the
            # candidate's fault, and the worker has undone it.
            stale = first.code == "bad_request" and first.message.startswith("eco:")
            if first.code in ("not_found", "tool") or stale:
                return Outcome([], {}, Cost(), error=f"{first.code}: {first.message}")
            raise StepFailure("trial", self.round_number, str(first))

        estimated = any(candidate.estimated for candidate in candidates)
        estimated_pins = self._estimated_pins(candidates)
        values = {}
        for name in self.scenario_names:
            reply = results[name]
            endpoints = {pin: _sides(entry) for pin, entry in (reply.get("set_a") or {}).items()}
            nearby = {pin: _sides(entry) for pin, entry in (reply.get("set_b") or {}).items()}
            electrical = {pin: _excess(checks) for pin, checks in (reply.get("electrical") or {}).items()}
            # The clock pin's load comes from Liberty and the clock net keeps
            # its wiring, so an endpoint reached through it alone gets no guard band.
            clock_only = set(reply.get("clock_only") or []) & set(endpoints)
            values[name] = TrialValues(name, endpoints, nearby, electrical,
                                       set(endpoints) - clock_only if estimated else set(),
                                       estimated_pins & set(electrical), clock_only,
                                       near=set(reply.get("near") or []) & set(endpoints))
        guards = {name: self.guards_for(name) for name in self.scenario_names}
        failures = self.rule.check_all(list(values.values()), guards)
        if failures and estimated:
            failures = self._path_guards(values, failures, guards)
        leakage_reply = results[self.leakage_scenario()]
        cost = Cost(float(leakage_reply.get("area", 0.0)), self.leakage_change(candidates))
        outcome = Outcome(failures, values, cost, replies=results)
        if not (keep and outcome.passed):
            outcome.undone = self.pool.scenarios("undo", None, self.round_number)
        return outcome

    def _path_guards(self, values: dict[str, TrialValues], failures: list[Failure],
                     guards: Mapping[str, Guards]) -> list[Failure]:
        """Checks a trial again with the guard band on the paths that cross its estimated wiring alone.

        Every set A endpoint of a trial that estimates a net first takes the
        whole guard band. That value is never above the one taken path by
        path, so only a trial that fails is timed again: each scenario
        worker gives the max slack of the endpoints that failed, or of every
        endpoint of set A where the scenario's WNS failed, with the trial's
        estimated wiring slowed by the guard band (section 8)."""
        asked: dict[str, dict[str, Any]] = {}
        for name, trial in values.items():
            band = guards[name].guard_band_ps
            own = [failure for failure in failures if failure.scenario == name]
            if band <= 0.0 or not own:
                continue
            pins = {failure.pin for failure in own if failure.check == "max" and failure.pin in trial.estimated}
            if any(failure.rule == "wns" for failure in own):
                pins |= {pin for pin in trial.estimated if (trial.endpoints.get(pin) or {}).get("max") is not None}
            if pins:
                asked[name] = {"pins": sorted(pins), "guard_ps": band}
        if not asked:
            return failures
        counts = self.path_guard.setdefault(self.round_number, {"trials": 0, "passed": 0})
        counts["trials"] += 1
        results, errors = self.pool.gather({name: self.pool.scenario[name] for name in asked}, "guarded_slacks",
                                           asked, self.round_number, strict=False)
        if errors:
            raise StepFailure("guarded_slacks", self.round_number, str(next(iter(errors.values()))))
        for name, reply in results.items():
            # A worker that slowed no net found no estimated wiring, and the
            # endpoints keep the whole guard band
            if not reply.get("nets"):
                continue
            values[name].guarded = {pin: float(value) for pin, value in (reply.get("slacks") or {}).items()
                                    if value is not None and pin in values[name].estimated}
        again = self.rule.check_all(list(values.values()), guards)
        if not again:
            counts["passed"] += 1
        return again

    def cell_leakage_of(self, master: str) -> float:
        return self.cell_leakage.get(master, 0.0)

    def leakage_change(self, candidates: Sequence[Candidate]) -> float:
        """Leakage (pW) the candidates would add, from the leakage corner's Liberty."""
        total = 0.0
        masters: dict[str, str] = {}
        for candidate in candidates:
            for edit in candidate.edits:
                if edit.op == "swap":
                    name = self.design.instance_name(edit.instance)
                    old = masters.get(name) or self.design.instances[name].master
                    total += self.cell_leakage_of(edit.master) - self.cell_leakage_of(old)
                    masters[name] = edit.master
                elif edit.op in ("insert", "clone"):
                    total += self.cell_leakage_of(edit.master)
                elif edit.op == "remove":
                    name = self.design.instance_name(edit.instance)
                    item = self.design.instances.get(name)
                    total -= self.cell_leakage_of(masters.get(name) or (item.master if item else ""))
        return total

    def _track_leakage(self, edits: Sequence[Edit]) -> None:
        for edit in edits:
            if edit.op == "swap":
                self.instance_leakage[self.design.instance_name(edit.instance)] = self.cell_leakage_of(edit.master)
            elif edit.op in ("insert", "clone"):
                self.instance_leakage[edit.instance] = self.cell_leakage_of(edit.master)
            elif edit.op == "remove":
                self.instance_leakage.pop(self.design.instance_name(edit.instance), None)

    def gain(self, outcome: Outcome, targets: Iterable[str] | None = None) -> tuple[dict[str, float], float]:
        """TNS recovered in each scenario over failing max sides, and the summed WNS gain."""
        from tregaron_eco.ranking import tns_recovered, wns_gain
        gains, wns = {}, 0.0
        for name, values in outcome.values.items():
            before = {pin: sides["max"] for pin, sides in self.state[name].items()
                      if "max" in sides and sides["max"] < 0.0}
            after = {pin: sides["max"] for pin, sides in values.endpoints.items()
                     if "max" in sides and (pin in before or sides["max"] < 0.0)}
            gains[name] = tns_recovered({pin: before.get(pin, 0.0) for pin in after}, after)
            wns += wns_gain(before, after)
        return gains, wns

    def own_gain(self, candidate: Candidate, outcome: Outcome) -> float:
        """TNS recovered (ps) at the candidate's own failing targets in an open trial."""
        total = 0.0
        for violation_id in candidate.targets:
            violation = self.table.by_id(violation_id)
            before = self.state.get(violation.scenario, {}).get(violation.pin, {}).get("max")
            values = outcome.values.get(violation.scenario)
            after = values.endpoints.get(violation.pin, {}).get("max") if values else None
            if before is None or after is None or before >= 0.0:
                continue
            total += min(0.0, after) - before
        return total

    def commit_open(self, candidates: Sequence[Candidate], outcome: Outcome, repair: str) -> list[Change]:
        """Commits the open trial of the candidates and records their changes."""
        old_masters = {}
        for candidate in candidates:
            for edit in candidate.edits:
                if edit.op == "swap":
                    old_masters.setdefault(edit.instance, self.design.instances[
                        self.design.instance_name(edit.instance)].master)
        results = self.pool.scenarios("commit", None, self.round_number)
        digests = {result.get("digest") for result in results.values()}
        if len(digests) != 1:
            raise StepFailure("commit", self.round_number, "the scenario workers' netlist digests differ")
        for name, values in outcome.values.items():
            self.rule.commit(values)
            for pin, sides in list(values.endpoints.items()) + list(values.neighbours.items()):
                self.state[name].setdefault(pin, {}).update(sides)
            for pin, sides in values.endpoints.items():
                for side, value in sides.items():
                    if side == "max" or side == "min":
                        self.predicted[(name, f"{pin}\t{side}")] = value
                self.round_set_a.add((name, pin))
                if pin not in values.clock_only:
                    self.round_data_endpoints.add((name, pin))
            for pin in values.neighbours:
                self.round_set_b.add((name, pin))
        changes = []
        for candidate in candidates:
            change = self._record(candidate, repair, old_masters, outcome)
            changes.append(change)
        return changes

    def _record(self, candidate: Candidate, repair: str, old_masters: Mapping[str, str],
                outcome: Outcome) -> Change:
        candidate.status = "accepted"
        change = Change.from_candidate(candidate, self.round_number)
        removed = {}
        placed = {}
        for edit in candidate.edits:
            if edit.op == "move":
                item = self.design.instances[self.design.instance_name(edit.instance)]
                placed.setdefault(edit.instance, (item.x, item.y, item.orient))
        for edit in candidate.edits:
            if edit.op == "remove" and edit.instance not in self.design_inserted:
                removed[edit.instance] = self.design.reinsertion(edit.instance)
                self.removed_cells[edit.instance] = removed[edit.instance]
            self._track_leakage([edit])
            self.design.apply(edit)
            if edit.op in ("insert", "clone"):
                self.design_inserted[edit.instance] = edit
        self.undo_edits[change.id] = inverse_edits(candidate.edits, old_masters, placed, removed)
        self.changes[change.id] = change
        self.change_repair[change.id] = repair
        self.round_changes.setdefault(self.round_number, []).append(change.id)
        self.ledger.charge(change.id, repair, change.kind, candidate.cost)
        for violation_id in candidate.targets:
            self.table.add_fixed_by(violation_id, change.id)
        cones: dict[str, set[str]] = {}
        for name, values in outcome.values.items():
            cones[name] = set(values.endpoints) | set(values.neighbours) | set(values.electrical)
        self.cones[change.id] = cones
        # The shifted cells take their own new sites, and a hold delay that
        # a setup change carries takes its site as any new cell does
        if placed:
            self._shift_sites(change.id, candidate.edits)
        for site in candidate.sites:
            if placed and not self.sitemap.is_free(site.row, site.site, site.width):
                continue
            owner = f"change{change.id}_{site.row}_{site.site}"
            self.sitemap.occupy(owner, site.row, site.site, site.width, self._site_cell(candidate, site))
            self.occupied.setdefault(change.id, []).append((site.row, site.site, site.width))
        if candidate.gcells and self.congestion is not None:
            self.congestion.add(candidate.gcells)
        for net, (points, driver) in self.geometry.get(candidate.id, {}).items():
            self.estimated_nets[net] = {
                corner: wire_capacitance(net_estimate(points, driver, self.r_per_um, self.c_per_um,
                                                      self.net_factors(points, corner)[1]))
                for corner in self._corners()}
        self.changelist.change(change)
        self._log(f"round {self.round_number}: accepted {change.kind} {change.id} "
                  f"{[edit.to_json() for edit in change.edits]}")
        return change

    def tns_change(self, outcome: Outcome) -> tuple[float, float]:
        """Setup TNS recovered and lost (ps, lost negative) over every endpoint the trial timed."""
        recovered = lost = 0.0
        for name, values in outcome.values.items():
            state = self.state[name]
            for pin, sides in values.endpoints.items():
                after = sides.get("max")
                before = state.get(pin, {}).get("max")
                if after is None or before is None:
                    continue
                change = min(0.0, after) - min(0.0, before)
                if change > 0.0:
                    recovered += change
                else:
                    lost += change
        return recovered, lost

    def accept_batch(self, candidates: Sequence[Candidate], repair: str,
                     require_gain: bool = False) -> tuple[list[Candidate], list[tuple[Candidate, list]]]:
        """Tries candidates together, splitting failed groups, and commits the passing ones.

        With require_gain, a group fails as well unless it recovers at least
        MIN_GAIN_PS of setup TNS a member, over every endpoint it changes,
        and loses at most COLLATERAL_PS a member at the endpoints it slows.
        A part that passes is committed before the next part is tried, so
        each trial holds every member kept before it."""
        outcomes: dict[int, Outcome] = {}

        def trial(group: Sequence[Candidate]) -> list[Failure]:
            began = time.monotonic()
            outcome = self.try_candidates(group, keep=True)
            outcomes[id(group)] = outcome
            wall = time.monotonic() - began
            if outcome.error:
                self._log(f"round {self.round_number}: {repair} batch of {len(group)} rejected, "
                          f"{outcome.error} (trial {wall:.2f} s)")
                return [Failure("", "", "max", None, 0.0, outcome.error)]
            if outcome.failures:
                self._log(f"round {self.round_number}: {repair} batch of {len(group)} rejected, "
                          f"{outcome.failures[0].rule} (trial {wall:.2f} s, {self._trial_profile(outcome)})")
                if repair == "setup" and len(group) == 1:
                    self._note_guarded(group[0], outcome)
            if outcome.failures or not require_gain:
                return outcome.failures
            recovered, lost = self.tns_change(outcome)
            if recovered < MIN_GAIN_PS * len(group) or lost < -COLLATERAL_PS * len(group):
                began_undo = time.monotonic()
                self.pool.scenarios("undo", None, self.round_number)
                worst = lost if lost < -COLLATERAL_PS * len(group) else recovered
                self._log(f"round {self.round_number}: {repair} batch of {len(group)} rejected, "
                          f"recovers {recovered:.1f} ps and loses {-lost:.1f} ps (trial {wall:.2f} s, "
                          f"undo {time.monotonic() - began_undo:.2f} s, {self._trial_profile(outcome)})")
                return [Failure("", "", "max", None, worst, "no_gain")]
            self._log(f"round {self.round_number}: {repair} batch of {len(group)} recovers "
                      f"{recovered:.1f} ps of TNS and loses {-lost:.1f} ps (trial {wall:.2f} s, "
                      f"{self._trial_profile(outcome)})")
            return []

        def commit(group: Sequence[Candidate]) -> None:
            self.commit_open(group, outcomes[id(group)], repair)

        result = split_batch(list(candidates), trial, commit)
        return result.accepted, result.rejected

    def _note_guarded(self, candidate: Candidate, outcome: Outcome) -> None:
        """Marks a candidate whose failed trial would pass with every guard taken as zero."""
        bare = {name: Guards.zero() for name in outcome.values}
        if self.rule.check_all(list(outcome.values.values()), bare):
            self.trial_guarded.discard(candidate.id)
        else:
            self.trial_guarded.add(candidate.id)

    @staticmethod
    def _trial_profile(outcome: Outcome) -> str:
        """The slowest worker's seconds in each step of the trial."""
        steps: dict[str, float] = {}
        for reply in (outcome.replies or {}).values():
            for label, value in (reply.get("timing") or {}).items():
                if isinstance(value, float):
                    steps[label] = max(steps.get(label, 0.0), value)
        return " ".join(f"{label} {value:.2f}" for label, value in steps.items()) + " s"

    # ------------------------------------------------------------------
    # Reverts
    # ------------------------------------------------------------------

    def revert(self, target: Change, cause: str, apply_now: bool = True) -> Change:
        """Undoes a change with a change of kind revert, applied to every scenario worker."""
        edits = list(self.undo_edits[target.id])
        change = Change(id=self.ids.next(), round=self.round_number, kind="revert", edits=edits,
                        reverts=target.id, cause=cause, targets=list(target.targets),
                        parts=list(reversed(target.parts)))
        sources = self._revert_nets(edits)
        for edit in edits:
            self._track_leakage([edit])
            self.design.apply(edit)
        if apply_now:
            self.apply_edits(edits, sources)
        redo = []
        for edit in target.edits:
            if edit.op in ("insert", "clone"):
                item = self.design_inserted.get(edit.instance, edit)
                redo.append(item)
            else:
                redo.append(edit)
        self.undo_edits[change.id] = redo
        target.status = "dropped" if cause == "route" else "reverted"
        self.changes[change.id] = change
        self.change_repair[change.id] = self.change_repair.get(target.id, "setup")
        self.round_changes.setdefault(self.round_number, []).append(change.id)
        self.ledger.give_back(target.id)
        self.table.remove_fixed_by(target.id)
        for row, site, width in self.occupied.pop(target.id, []):
            self.sitemap.release(f"change{target.id}_{row}_{site}")
        for row, site, width in self.shift_holds.pop(target.id, []):
            self.sitemap.release(f"shift{target.id}_{row}_{site}")
        if any(edit.op == "move" for edit in edits):
            self._shift_sites(None, edits)
        for edit in edits:
            if edit.op == "remove":
                self.sitemap.release(edit.instance)
            elif edit.op == "insert" and edit.instance in self.removed_cells:
                self._occupy_again(change.id, edit)
        self.changelist.change(change, kind=target.kind)
        self._log(f"round {self.round_number}: {cause} revert {change.id} of {target.id}")
        return change

    def _site_cell(self, candidate: Candidate, site) -> str | None:
        """The cell of a candidate that takes a run of sites: a new cell placed there, or the one resized."""
        x, y, _, _ = self.sitemap.box(site.row, site.site, site.width)
        for edit in candidate.edits:
            if edit.op in ("insert", "clone") and abs(float(edit.x) - x) < 1e-6 and abs(float(edit.y) - y) < 1e-6:
                return edit.instance
        swaps = [edit.instance for edit in candidate.edits if edit.op == "swap"]
        if len(swaps) == 1:
            return swaps[0]
        # A cut resizes several cells, each onto the sites just right of its own
        for name in swaps:
            placed = self.sitemap.cell(self.design.instance_name(name))
            if placed is not None and placed[0] == site.row and placed[1] + placed[2] == site.site:
                return name
        return None

    def _shift_sites(self, change_id: int | None, edits: Sequence[Edit]) -> None:
        """Puts the cells that move edits shift on their new sites in the site map.

        The design model already holds the edits. The sites that a shift of
        change_id leaves empty are reserved for as long as it is kept. A
        revert (change_id None) also gives a resized cell that kept its
        origin its old sites back, since the site map of a later round holds
        it at its new width and the cells pushed beside it return there."""
        places = []
        before: set[tuple[int, int]] = set()
        names = [self.design.instance_name(edit.instance) for edit in edits if edit.op == "move"]
        if change_id is None:
            names += [self.design.instance_name(edit.instance) for edit in edits
                      if edit.op == "swap" and self.sitemap.cell(self.design.instance_name(edit.instance))]
        for name in dict.fromkeys(names):
            old = self.sitemap.cell(name)
            if old is not None:
                before.update((old[0], site) for site in range(old[1], old[1] + old[2]))
            item = self.design.instances[name]
            row = self.sitemap.row_at(item.y)
            if row is None:
                raise StepFailure("shift", self.round_number, f"{name}: no row at y {item.y}")
            width = max(1, round(item.width / self.sitemap.site_width))
            places.append((name, row, self.sitemap.site_of(row, item.x), width))
        self.sitemap.place_cells(places)
        if places and self.front_end is not None:
            self.front_end.forget()
        if change_id is None:
            return

        # A resized cell that keeps its origin covers the sites that the
        # cells it pushed have left, so its front-end mark goes on them
        moved = {name for name, _, _, _ in places}
        grown: dict[tuple[int, int], str] = {}
        for edit in edits:
            name = self.design.instance_name(edit.instance)
            placed = self.sitemap.cell(name) if edit.op == "swap" and name not in moved else None
            if placed is None:
                continue
            width = max(1, round(self.design.instances[name].width / self.sitemap.site_width))
            grown.update(((placed[0], site), name) for site in range(placed[1], placed[1] + width))

        after = {(row, site) for _, row, first, width in places for site in range(first, first + width)}
        runs: list[tuple[int, int, int]] = []
        labels: list[str | None] = []
        for row, site in sorted(before - after):
            label = grown.get((row, site))
            if runs and runs[-1][0] == row and runs[-1][1] + runs[-1][2] == site and labels[-1] == label:
                runs[-1] = (row, runs[-1][1], runs[-1][2] + 1)
            else:
                runs.append((row, site, 1))
                labels.append(label)
        self.shift_holds[change_id] = runs
        for (row, site, width), label in zip(runs, labels):
            self.sitemap.occupy(f"shift{change_id}_{row}_{site}", row, site, width, label)

    def _landing_boxes(self, change: Change) -> list[list[float]]:
        """Boxes of the sites on which the change's move edits put cells, whose fill must go first."""
        masters = {self.design.instance_name(edit.instance): edit.master for edit in change.edits
                   if edit.op == "swap"}
        boxes = []
        for edit in change.edits:
            if edit.op != "move":
                continue
            name = self.design.instance_name(edit.instance)
            item = self.design.instances.get(name)
            master = self.design.masters.get(masters.get(name) or (item.master if item else ""))
            if master is None:
                continue
            boxes.append([float(edit.x), float(edit.y), float(edit.x) + master.width, float(edit.y) + master.height])
        return boxes

    def _revert_nets(self, edits: Sequence[Edit]) -> set[str]:
        """Nets that a revert connects anew, whose extracted parasitics no longer hold."""
        nets: set[str] = set()
        for edit in edits:
            if edit.op == "remove" and edit.instance in self.design_inserted:
                original = self.design_inserted[edit.instance]
                nets.add(self.design.net_name(original.from_net))
                if original.op == "clone":
                    nets |= self._input_nets(original.source)
            elif edit.op in ("insert", "clone"):
                nets |= {self.design.net_name(edit.from_net), edit.net}
                if edit.op == "clone":
                    nets |= self._input_nets(edit.source)
            elif edit.op == "swap_pins":
                item = self.design.instances.get(self.design.instance_name(edit.instance))
                if item is not None:
                    nets |= {item.pins[pin] for pin in edit.pins if item.pins.get(pin)}
        return nets

    def _input_nets(self, instance: str) -> set[str]:
        item = self.design.instances.get(self.design.instance_name(instance))
        master = self.design.masters.get(item.master) if item else None
        if master is None:
            return set()
        return {item.pins[pin] for pin in master.signal_pins("INPUT") if item.pins.get(pin)}

    def _occupy_again(self, change_id: int, edit: Edit) -> None:
        """Takes back the sites of a removed start cell that a revert builds again."""
        row = self.sitemap.row_at(float(edit.y))
        master = self.design.masters.get(edit.master)
        if row is None or master is None:
            return
        site = self.sitemap.site_of(row, float(edit.x))
        width = master.sites or max(1, round(master.width / self.sitemap.site_width))
        if self.sitemap.is_free(row, site, width):
            self.sitemap.occupy(f"change{change_id}_{row}_{site}", row, site, width, edit.instance)
            self.occupied.setdefault(change_id, []).append((row, site, width))

    def undo_open(self) -> None:
        """Closes an open trial, undoing it."""
        self.pool.scenarios("undo", None, self.round_number)

    def apply_edits(self, edits: Sequence[Edit], estimated: Iterable[str] = ()) -> None:
        """Applies edits in every scenario worker with no acceptance rule.

        The nets named in estimated, which the design model already shows as
        they will be, get estimated parasitics, because their extracted ones
        describe wiring that the edits take away."""
        if not edits:
            return
        geometry = self.net_geometry(estimated)
        if geometry:
            holder = Candidate(id=-1, kind="delay", edits=list(edits))
            self.geometry[-1] = geometry
            parasitics = self._parasitics([holder])
            self.geometry.pop(-1, None)
            args = {name: {"edits": [edit.to_json() for edit in edits],
                           "parasitics": parasitics[name]} for name in self.scenario_names}
            self.pool.scenarios("trial", args, self.round_number)
            results = self.pool.scenarios("commit", None, self.round_number)
        else:
            results = self.pool.scenarios("apply", {"edits": [edit.to_json() for edit in edits]},
                                          self.round_number)
        if len({result.get("digest") for result in results.values()}) != 1:
            raise StepFailure("apply", self.round_number, "the scenario workers' netlist digests differ")

    def refresh_state(self) -> None:
        """Takes every endpoint's slack now as the committed state."""
        slacks = self._all_slacks()
        for name in self.scenario_names:
            self.state[name] = slacks[name]
            self.rule.commit(TrialValues(name, endpoints=slacks[name]))

    # ------------------------------------------------------------------
    # Rounds
    # ------------------------------------------------------------------

    def _rounds(self) -> None:
        offenders: list[int] = []
        for _ in range(self.config.rounds.wiring):
            database = self._wiring_round(self.round_number + 1, offenders)
            offenders = [] if database.good else list(database.offenders)
            if not database.good and database.unmatched:
                break
        newest = self.databases[-1]
        if not self.config.rounds.wire_free:
            if not newest.good:
                self._fall_back(self._newest_good())
            return
        if newest.good:
            self._wire_free_round([])
            return
        if self._mendable(newest):
            if self._wire_free_round(newest.offenders):
                return
        elif self._repair_forward(newest):
            return
        self._fall_back(self._newest_good())
        self._wire_free_round([])

    def _repair_forward(self, newest: Database) -> bool:
        """The wire-free round on a database that is not good, judged at the end against the start.

        Reverting a rewiring change needs a route, so where the offending
        changes are not all Vt swaps, the wire-free round instead repairs
        forward: endpoints that the wiring round left worse than at the
        start are judged against their present values while it repairs,
        and its output is kept only if the final comparison with the start
        passes. A database whose routes failed is never repaired forward,
        since no timing repair removes its markers."""
        failures = newest.failures
        if not newest.routed or not failures \
                or any(failure.check not in ("max", "min", "wns") for failure in failures):
            return False
        self._log(f"round {newest.round}: repairing forward over {len(failures)} failures of its comparison")
        self.rule.relax(failures)
        self._wire_free_round([])
        self.rule.clear_relaxed()
        return self.databases[-1].good

    def _newest_good(self) -> Database:
        return next(database for database in reversed(self.databases) if database.good)

    def _mendable(self, database: Database) -> bool:
        # Vt reverts leave failing wiring as it is.
        if database.unmatched or not database.offenders or not database.routed:
            return False
        return all(self.changes[cid].kind == "vt_swap"
                   or (self.changes[cid].kind == "cut" and set(self.changes[cid].parts) == {"vt_swap"})
                   for cid in self._closure(database.offenders))

    def _applied(self) -> list[int]:
        """Every change in the order in which the workers applied it."""
        return [cid for number in sorted(self.round_changes) for cid in self.round_changes[number]]

    def _closure(self, offenders: Iterable[int]) -> list[int]:
        """Offending changes and every kept change applied after one of them on the same instances,
        newest first.

        They are undone in exactly that order, because two pin swaps on one
        cell that share a pin do not commute."""
        applied = self._applied()
        chosen = {cid for cid in offenders if self.changes[cid].status == "kept"}
        touched: set[str] = set()
        for cid in applied:
            change = self.changes[cid]
            instances = {edit.instance for edit in change.edits}
            if cid in chosen:
                touched |= instances
            elif change.status == "kept" and change.kind != "revert" and instances & touched:
                chosen.add(cid)
                touched |= instances
        position = {cid: index for index, cid in enumerate(applied)}
        return sorted(chosen, key=position.__getitem__, reverse=True)

    def _open_round(self, number: int, kind: str) -> dict[str, Any]:
        self.round_number = number
        self.round_kind = kind
        self.wire_free = kind == "wire_free"
        self.deadline = time.monotonic() + self.config.limits.repair_s
        self.round_stop = None
        self.changelist.begin_round(number, kind)
        self.round_changes.setdefault(number, [])
        self.round_candidates[number] = {"candidates": 0, "accepted": 0, "draws": 0, "trials": 0}
        self.setup_trials[number] = {}
        for key, refusal in self.front_end_refused.items():
            self.front_end_earlier.setdefault(key, refusal)
        self.front_end_refused = {}
        self.predicted = {}
        self.round_set_a = set()
        self.round_data_endpoints = set()
        self.round_set_b = set()
        self.estimated_nets = {}
        self.round_start_state = {name: {pin: dict(sides) for pin, sides in pins.items()}
                                  for name, pins in self.state.items()}
        record = {"number": number, "kind": kind, "draws": 0, "trials": 0, "candidates": 0, "stop": None,
                  "accepted": 0, "reverted": 0,
                  "dropped": 0, "front_end_refused": {}, "route_attempts": 0, "released": 0, "moved": 0,
                  "moved_clock": 0,
                  "markers": 0, "guard_bands": {corner: self.guards_for_corner(corner).to_json()
                                                for corner in self._corners()},
                  "estimate_error": {}, "coupling_error": {}, "factors": {}, "port_factors": {},
                  "setup_trials": {}, "path_guard": {"trials": 0, "passed": 0}, "result": None,
                  "run_time_s": 0.0, "seconds": {"repair": 0.0, "routes": [], "deck": 0.0, "recheck": 0.0,
                                                 "settle": 0.0, "extract": 0.0, "timing": 0.0, "turn": 0.0,
                                                 "turns": []}}
        self.round_seconds = record["seconds"]
        self._log(f"round {number} {kind} opens")
        return record

    def _corners(self) -> list[str]:
        return [corner.name for corner in self.config.corners]

    def guards_for_corner(self, corner: str) -> Guards:
        return Guards.zero() if self.wire_free else self.guards.get(corner, Guards.zero())

    def count_candidate(self, number: int = 1) -> None:
        self.count_work("candidates", number)

    def _repairs(self) -> None:
        from tregaron_eco.repair import electrical, hold, setup
        records = self._collect()
        for name in self.scenario_names:
            self.table.update_now(name, records[name])
        self.current_records = records
        if not self.wire_free:
            with self.step("electrical"):
                electrical.repair(self)
        with self.step("setup"):
            setup.repair(self)
        if not self.wire_free:
            with self.step("hold"):
                hold.repair(self)

    def _wiring_round(self, number: int, offenders: Sequence[int]) -> Database:
        started = time.monotonic()
        record = self._open_round(number, "wiring")
        for cid in self._closure(offenders):
            self.revert(self.changes[cid], "worsened")
            record["reverted"] += 1
        if offenders:
            self.refresh_state()
            # The coupling guard's P is taken after the reverts, or an
            # endpoint behind a reverted delay would count the whole delay
            self.round_start_state = {name: {pin: dict(sides) for pin, sides in pins.items()}
                                      for name, pins in self.state.items()}
        repair_started = time.monotonic()
        self._repairs()
        record["seconds"]["repair"] = round(time.monotonic() - repair_started, 1)

        changed = [cid for cid in self.round_changes[number] if self.changes[cid].edits]
        if changed:
            with self.step("route"):
                routed = self._place_and_route(number, record)
            with self.step("extract"):
                database = self._extract_and_compare(number, record, routed)
        else:
            previous = self.databases[-1]
            digests = self.pool.call_layout("digest", None, number)
            self.changelist.end_round(number, digests["netlist"], digests["wiring"])
            database = Database(number, previous.odb, previous.verilog, dict(previous.spef), digests["netlist"],
                                digests["wiring"], previous.good, [], previous.unmatched, previous.routed,
                                list(previous.failures))
            self.snapshots[number] = self.snapshots[previous.round]
        self.databases.append(database)
        self._close_round(record, database, started)
        return database

    def _close_round(self, record: dict[str, Any], database: Database, started: float) -> None:
        number = record["number"]
        counts = self.round_candidates[number]
        record["candidates"] = counts["candidates"]
        record["draws"] = counts["draws"]
        record["trials"] = counts["trials"]
        record["stop"] = self.round_stop or "converged"
        record["accepted"] = sum(1 for cid in self.round_changes[number] if self.changes[cid].kind != "revert")
        record["dropped"] = sum(1 for cid in self.round_changes[number]
                                if self.changes[cid].kind == "revert" and self.changes[cid].cause == "route")
        refused: dict[str, int] = {}
        for kind, subject in sorted(self.front_end_refused):
            refused[kind] = refused.get(kind, 0) + 1
            self._log(f"round {number}: front-end refusal of {kind} {subject}: "
                      f"{self.front_end_refused[(kind, subject)].to_json()}")
        record["front_end_refused"] = refused
        record["setup_trials"] = {kind: dict(counts, left_out=dict(sorted(counts["left_out"].items())))
                                  for kind, counts in sorted(self.setup_trials.get(number, {}).items())}
        record["path_guard"] = dict(self.path_guard.get(number, {"trials": 0, "passed": 0}))
        record["result"] = "good" if database.good else "not good"
        record["run_time_s"] = round(time.monotonic() - started, 1)
        for key, value in record["seconds"].items():
            if isinstance(value, float):
                record["seconds"][key] = round(value, 1)
        self.round_records.append(record)
        self._log(f"round {number} closes: {record}")

    # ------------------------------------------------------------------
    # Place and route
    # ------------------------------------------------------------------

    def change_nets(self, change: Change) -> set[str]:
        """Nets whose pins a change adds, removes or moves."""
        nets: set[str] = set()
        kind = change.kind
        if change.kind == "revert" and change.reverts is not None:
            kind = self.changes[change.reverts].kind
        for index, edit in enumerate(change.edits):
            # Flavors share pin shapes, so a Vt swap changes no wiring. A
            # setup swap may still carry a hold delay, whose nets do change.
            if edit.op == "swap" and change.edit_kind(index, kind) == "vt_swap":
                continue
            if edit.op == "insert":
                nets |= {edit.net, self.design.net_name(edit.from_net)}
            elif edit.op == "clone":
                nets |= {edit.net, self.design.net_name(edit.from_net)} | self._input_nets(edit.source)
            elif edit.op == "remove":
                original = self.design_inserted.get(edit.instance) or self.removed_cells.get(edit.instance)
                if original is not None:
                    nets.add(self.design.net_name(original.from_net))
                    if original.op == "clone":
                        nets |= self._input_nets(original.source)
            elif edit.op == "swap_pins":
                item = self.design.instances.get(self.design.instance_name(edit.instance))
                if item is not None:
                    nets |= {item.pins[pin] for pin in edit.pins if item.pins.get(pin)}
            elif edit.op in ("swap", "move"):
                item = self.design.instances.get(self.design.instance_name(edit.instance))
                if item is not None:
                    found = {net for net in item.pins.values() if net}
                    # A sized register keeps the wiring of every net at a pin
                    # whose shapes stay, its clock net among them.
                    if kind == "flop_resize":
                        found = self._reshaped_nets(change, edit, item)
                    nets |= found
        return {net for net in nets if net in self.design.nets}

    def _reshaped_nets(self, change: Change, edit: Edit, item) -> set[str]:
        """Free nets at the pins whose shapes differ between a swap's two masters."""
        other = next((undo.master for undo in self.undo_edits.get(change.id, [])
                      if undo.op == "swap" and undo.instance == edit.instance), None)
        new = self.design.masters.get(edit.master or "")
        old = self.design.masters.get(other or "")
        nets = set()
        for pin, net in item.pins.items():
            if not net or not self.protection.net_free(net):
                continue
            if new is None or old is None or not new.same_pin_shapes(old, pin):
                nets.add(net)
        return nets

    def _fill_masters(self) -> list[str]:
        # Fill takes every flavour, because the placer fills a gap only with
        # fillers of the implant of the cells beside it.
        from tregaron_eco.config import master_matches
        return sorted(name for name in self.design.masters if master_matches(self.config.cells.fill, name))

    def _check_routes(self, number: int, attempt: int,
                      nets: list[str]) -> tuple[dict[str, Any], int, list[str]]:
        """The layout worker's check of the nets, recorded in the change list; its markers and failing nets."""
        check = self.pool.call_layout("check_routes", {"nets": nets}, number).get("nets", {})
        markers = sum(len(item.get("markers") or []) for item in check.values())
        deck = sum(1 for item in check.values() for marker in item.get("markers") or []
                   if marker.get("source") == "deck")
        opens = sum(1 for item in check.values() if item.get("open"))
        # Replay has no deck check, so the change list gives the deck's markers apart
        self.changelist.check_routes(attempt, nets, markers - deck, opens, deck)
        failing = sorted(net for net, item in check.items() if item.get("markers") or item.get("open"))
        return check, markers, failing

    def _place_and_route(self, number: int, record: dict[str, Any]) -> bool:
        # Failures of an earlier round must not name the nets of this round's drops
        self.route_failures = {}
        change_ids = [cid for cid in self.round_changes[number]]
        edits = [edit for cid in change_ids for edit in self.changes[cid].edits]
        reply = self.pool.call_layout("apply", {"edits": [edit.to_json() for edit in edits], "round": number},
                                      number)
        self._check_layout_digest(reply.get("netlist", reply.get("digest")), number)
        self._check_layout_places(reply, number)

        # Fill removal and legalization of new cells
        kept = [self.changes[cid] for cid in change_ids if self.changes[cid].status == "kept"]
        boxes = []
        new_cells = []
        for change in kept:
            for row, site, width in self.occupied.get(change.id, []):
                boxes.append(list(self.sitemap.box(row, site, width)))
            new_cells += [edit.instance for edit in change.edits if edit.op in ("insert", "clone")]
        # Cells that a shift or its revert moves land on fill
        for cid in change_ids:
            if self.changes[cid].status == "kept":
                boxes += self._landing_boxes(self.changes[cid])
        if boxes:
            self.changelist.remove_fill(boxes)
            self.pool.call_layout("remove_fill", {"boxes": boxes}, number)
        if new_cells:
            displacement = self.config.layout.max_displacement_um
            self.changelist.legalize(new_cells, displacement)
            placed = self.pool.call_layout("legalize", {"instances": new_cells,
                                                        "max_displacement": displacement}, number)
            cells = placed.get("placed", [])
            if isinstance(cells, dict):
                cells = [dict(value, name=name) for name, value in cells.items()]
            for item in cells:
                instance = self.design.instances.get(item["name"])
                if instance is not None:
                    instance.x, instance.y = float(item["x"]), float(item["y"])
                    instance.orient = item.get("orient", instance.orient)
                original = self.design_inserted.get(item["name"])
                if original is not None:
                    self.design_inserted[item["name"]] = Edit.from_json(dict(
                        original.to_json(), x=float(item["x"]), y=float(item["y"]),
                        orient=item.get("orient", original.orient)))
            failed = set(placed.get("failed", []))
            if failed:
                # A cell that finds no legal place is dropped like a failed route.
                owners = [change for change in kept if {edit.instance for edit in change.edits} & failed]
                self._drop(owners, number, record)

        # Routes
        nets = set()
        for cid in self.round_changes[number]:
            nets |= self.change_nets(self.changes[cid])
        nets = {net for net in nets if net in self.design.nets}
        self.round_wired = bool(nets or boxes or new_cells)
        attempts = self.config.rounds.route_attempts
        attempt = 0
        clean = True
        released: set[str] = set()
        restored: set[str] = set()
        markers = 0
        routes_done = 0
        while nets:
            attempt += 1
            routes_done += 1
            self.routes += 1
            ordered = sorted(nets)
            self.changelist.route(attempt, ordered)
            # The deck check takes the tiles of the restored nets too, since
            # the new wiring may now run beside their kept wiring
            routed = self.pool.call_layout("route", {"attempt": attempt, "nets": ordered,
                                                     "restored": sorted(restored)}, number)
            steps = routed.get("steps") or {}
            waited = self._record_turns(number, "route", attempt, routed)
            record["seconds"]["routes"].append(dict({key: round(float(value), 1) for key, value in steps.items()},
                                                    attempt=attempt, turn=waited,
                                                    total=round(float(routed.get("seconds") or 0.0), 1)))
            record["seconds"]["deck"] += float(steps.get("deck") or 0.0)
            if routed.get("deck"):
                deck = routed["deck"]
                record.setdefault("deck_checks", []).append(
                    {"attempt": attempt, "seconds": deck.get("seconds"), "markers": deck.get("markers"),
                     "tiles": deck.get("tiles"), "start_tiles": deck.get("start_tiles")})
            # The layout worker routes again, with the nets it names, when an
            # untouched net's pin has no access point (DRT-1231).
            extra = sorted(set(routed.get("released") or []) - set(ordered))
            if extra:
                released |= set(extra)
                nets |= set(extra)
                ordered = sorted(nets)
            # Restored nets are checked with the routed ones, for conflicts
            # with the new wiring around them
            check, markers, failing = self._check_routes(number, attempt, sorted(set(ordered) | restored))
            if not failing:
                break
            self._log(f"round {number} route {attempt}: failing nets " + ", ".join(
                f"{net} ({len(check[net].get('markers') or [])} markers{', open' if check[net].get('open') else ''})"
                for net in failing[:20]))
            if attempt >= attempts:
                # Kept wiring given back after the last route would come
                # back across the nets that route laid around the failing
                # nets' new wiring, so the drops and restores of the last
                # attempt are made once more and the nets left are routed
                # in one settling attempt.
                if attempt == attempts:
                    undone, failing = self._drop_failing(number, record, attempt, check, failing, nets,
                                                         restored)
                    if undone and nets:
                        self._log(f"round {number}: route {attempt} failed, settling route {attempt + 1} "
                                  f"of {len(nets)} nets follows")
                        continue
                    if undone:
                        break
                clean = False
                self.route_failures = {net: (len(check[net].get("markers") or []), attempt) for net in failing}
                break

            # A failing net with no blocker to release would be routed again
            # from the same window and inputs, which gives the same wiring,
            # so its changes are dropped at once as before the last attempt.
            blockers = self._blockers(check, failing, nets, restored)
            undone = False
            if attempt == attempts - 1 or not blockers:
                undone, failing = self._drop_failing(number, record, attempt, check, failing, nets, restored)
                blockers = self._blockers(check, failing, nets, restored)
            if blockers:
                self.changelist.release(attempt + 1, sorted(blockers))
                self.pool.call_layout("release", {"nets": sorted(blockers)}, number)
                released |= blockers
                nets |= blockers
            elif not undone and nets == set(ordered):
                self._log(f"round {number}: route {attempt + 1} would repeat route {attempt}, "
                          "settled without it")
                clean = False
                break
        if restored and not nets and clean:
            # Every change on the failing nets was undone, so nothing is
            # routed again, and the restored wiring is checked alone, with
            # the deck too.
            attempt += 1
            self._deck_only(number, sorted(restored))
            self._recheck(number, attempt, sorted(restored))
            check, markers, failing = self._check_routes(number, attempt, sorted(restored))
            if failing:
                clean = False
                self.route_failures = {net: (len(check[net].get("markers") or []), attempt)
                                       for net in failing}
        record["route_attempts"] = routes_done
        if not clean:
            started = time.monotonic()
            clean, attempt, markers = self._settle_routes(number, record, attempt, nets, restored,
                                                          released, check, failing)
            self.round_seconds["settle"] += time.monotonic() - started
        record["released"] = len(released)
        record["markers"] = markers if not clean else 0
        if not clean:
            self._record_failure(StepFailure("route", number, f"{markers} markers or opens left on the changed "
                                                              f"nets after {attempt} route attempts"))

        self._predict_after_drops(number)

        fill = self._fill_masters()
        if fill:
            self.changelist.fill(fill)
            self.pool.call_layout("fill", {"masters": fill}, number)
        # The layout as routed becomes the model of the next steps
        self._read_layout()
        self._read_maps()
        self.occupied = {}
        moved = self.pool.call_layout("moved_nets", None, number)
        clocks = moved.get("clock_nets", moved.get("clock")) or []
        record["moved"] = len(moved.get("nets") or [])
        record["moved_clock"] = len(clocks)
        return clean and not clocks

    def _blockers(self, check: Mapping[str, Any], failing: Sequence[str], nets: set[str],
                  restored: set[str]) -> set[str]:
        """Nets that block a failing net and may be released: never protected, supply, routed or restored."""
        blockers = set()
        for net in failing:
            for other in check[net].get("blocking") or []:
                name = self.design.net_name(other)
                if (self.protection.net_reason(name) is None and not self._supply(name)
                        and name not in nets and name not in restored):
                    blockers.add(name)
        return blockers

    def _drop_failing(self, number: int, record: dict[str, Any], attempt: int, check: Mapping[str, Any],
                      failing: list[str], nets: set[str], restored: set[str]) -> tuple[bool, list[str]]:
        """Drops the round's kept changes on failing nets before the next attempt.

        A failing net that no kept change touches any more then gets the
        wiring it had when the round opened, instead of a new route. nets
        and restored are updated in place. Returns whether a change was
        dropped or wiring given back, and the nets that still fail."""
        owners = [self.changes[cid] for cid in self.round_changes[number]
                  if self.changes[cid].status == "kept" and self.changes[cid].kind != "revert"
                  and self.change_nets(self.changes[cid]) & set(failing)]
        self.route_failures = {net: (len(check[net].get("markers") or []), attempt) for net in failing}
        self._drop(owners, number, record)
        nets.intersection_update(self.design.nets)
        for cid in self.round_changes[number]:
            nets |= self.change_nets(self.changes[cid])
        nets -= restored

        kept_nets = self._kept_nets()
        untouched = sorted(net for net in failing
                           if net not in kept_nets and net not in restored and net in self.design.nets)
        if not untouched:
            return bool(owners), failing
        back = self.pool.call_layout("restore", {"nets": untouched}, number).get("restored") or []
        # A net whose pins differ from those that its kept wiring meets
        # gets no wiring back, and is routed again.
        routed_again = [net for net in untouched if net not in back]
        if routed_again:
            self._log(f"round {number}: no kept wiring given back to {len(routed_again)} nets before "
                      f"route {attempt + 1}, routed again: " + ", ".join(routed_again[:20]))
        if back:
            self.changelist.restore(attempt + 1, back)
            self._log(f"round {number}: wiring given back to {len(back)} nets before route "
                      f"{attempt + 1}: " + ", ".join(back[:20]))
            restored |= set(back)
            nets -= set(back)
        return bool(owners or back), [net for net in failing if net not in back]

    def _kept_nets(self) -> set[str]:
        """Nets that a kept change of any round touches."""
        nets: set[str] = set()
        for change in self.changes.values():
            if change.status == "kept" and change.kind != "revert":
                nets |= self.change_nets(change)
        return nets

    def _supply(self, name: str) -> bool:
        """A supply net, whose special wiring the router must never take up."""
        net = self.design.nets.get(name)
        return net is not None and (net.special or net.sig_type.upper() in ("POWER", "GROUND"))

    def _predict_after_drops(self, number: int) -> None:
        """Predicted slacks read again where changes were dropped after routing.

        The predictions were read at the end of repair, before the drops, so
        a dropped hold delay would otherwise count its whole delay as
        estimate error at every endpoint it served, and inflate the next
        round's guard band. The scenario workers already time the round
        with the drops undone."""
        drops = [cid for cid in self.round_changes.get(number, [])
                 if self.changes[cid].kind == "revert" and self.changes[cid].cause == "route"]
        if not drops or not self.predicted:
            return
        pins = sorted({key.split("\t")[0] for _, key in self.predicted})
        values = self.pin_slacks(pins)
        moved = 0
        for (name, key), old in list(self.predicted.items()):
            pin, side = key.split("\t")
            value = values.get(name, {}).get(pin, {}).get(side)
            if value is None:
                continue
            if abs(value - old) > 1e-6:
                moved += 1
            self.predicted[(name, key)] = value
            self.state.setdefault(name, {}).setdefault(pin, {})[side] = value
        self._log(f"round {number}: predicted slacks read again after {len(drops)} drops, {moved} moved")

    def _record_turns(self, number: int, step: str, attempt: int | None, reply: Mapping[str, Any]) -> float:
        """Books the seconds that each scratch session of a layout step waited for the machine's turn."""
        waits = [(str(item["session"]), round(float(item["wait"]), 1)) for item in reply.get("turns") or []]
        for session, wait in waits:
            self.round_seconds.setdefault("turns", []).append(
                {"step": step, "attempt": attempt, "session": session, "wait": wait})
            self.turn_waits.append(wait)
        total = round(math.fsum(wait for _, wait in waits), 1)
        self.round_seconds["turn"] = round(self.round_seconds.get("turn", 0.0) + total, 1)
        if waits:
            where = f"{step} {attempt}" if attempt is not None else step
            self._log(f"round {number} {where}: turn waited " + ", ".join(f"{session} {wait:.1f} s"
                                                                        for session, wait in waits))
        return total

    def _recheck(self, number: int, attempt: int, nets: Sequence[str]) -> None:
        """The route check run again on wiring that changed without a route.

        The layout worker's check otherwise reads the markers of the last
        route, which the wiring given back since then has replaced."""
        self.changelist.recheck(attempt, nets)
        started = time.monotonic()
        reply = self.pool.call_layout("recheck", {"nets": list(nets)}, number)
        self.round_seconds["recheck"] += time.monotonic() - started
        self._record_turns(number, "recheck", attempt, reply)
        self._log(f"round {number}: route check of {len(nets)} nets without a route in {reply.get('seconds')} s")

    def _deck_only(self, number: int, nets: Sequence[str]) -> None:
        """A deck check of nets whose wiring changed without a route, where the deck check is on."""
        if self.config.layout.deck_check and nets:
            started = time.monotonic()
            deck = self.pool.call_layout("check_deck", {"nets": list(nets)}, number)
            self.round_seconds["deck"] += time.monotonic() - started
            self._log(f"round {number}: deck check of {len(nets)} nets without a route: "
                      f"{deck.get('markers')} markers in {deck.get('seconds')} s")

    def _settle_routes(self, number: int, record: dict[str, Any], attempt: int, nets: set[str],
                       restored: set[str], released: set[str], check: dict[str, Any],
                       failing: list[str]) -> tuple[bool, int, int]:
        """After the last route attempt, nets that still fail are settled without routing.

        Each step drops every kept change of the round on a failing net or
        on a net that blocks one, and every kept change of the round that
        shares a net with one dropped, so that each net they leave has the
        pins of its kept wiring again. Those nets, which no kept change
        touches any more, get their kept wiring back, and the nets are
        checked again, with the deck too. A step that drops nothing and
        gives nothing back ends the settling, and the round stays not good.
        Returns whether the routes are clean, the last attempt number and
        the markers left."""
        markers = sum(len(check[net].get("markers") or []) for net in failing)
        steps = 0
        while failing and steps < self.config.rounds.route_attempts:
            steps += 1
            involved = set(failing)
            causes = {net: net for net in failing}
            for net in failing:
                blocking = {self.design.net_name(other) for other in check[net].get("blocking") or []}
                involved |= blocking
                for other in sorted(blocking):
                    causes.setdefault(other, net)
            for net in failing:
                self.route_failures[net] = (len(check[net].get("markers") or []), attempt)
            touched = set(involved)
            dropped: list[int] = []
            while True:
                owners = [self.changes[cid] for cid in self.round_changes[number]
                          if self.changes[cid].status == "kept" and self.changes[cid].kind != "revert"
                          and self.change_nets(self.changes[cid]) & touched]
                if not owners:
                    break
                # A drop also undoes the later changes on the same cells, of
                # any round, whose nets count too
                before = {cid for cid, change in self.changes.items() if change.status == "kept"}
                self._drop(owners, number, record, causes)
                now = sorted(cid for cid in before if self.changes[cid].status != "kept")
                for cid in now:
                    touched |= self.change_nets(self.changes[cid])
                dropped += now
            kept_nets = self._kept_nets()
            candidates = sorted(net for net in touched
                                if net in self.design.nets and net not in kept_nets and net not in restored
                                and (net in nets or net in released))
            back = []
            if candidates:
                back = self.pool.call_layout("restore", {"nets": candidates}, number).get("restored") or []
            if not dropped and not back:
                break
            attempt += 1
            if back:
                self.changelist.restore(attempt, back)
                restored |= set(back)
            nets -= set(back)
            nets &= set(self.design.nets)
            self._log(f"round {number}: settling after the last route, {len(dropped)} changes dropped and "
                      f"wiring given back to {len(back)} nets before check {attempt}: " + ", ".join(back[:20]))
            self._deck_only(number, sorted((involved | set(back)) & set(self.design.nets)))
            self._recheck(number, attempt, sorted(nets | restored))
            check, markers, failing = self._check_routes(number, attempt, sorted(nets | restored))
            if failing:
                self._log(f"round {number} check {attempt}: failing nets " + ", ".join(
                    f"{net} ({len(check[net].get('markers') or [])} markers"
                    f"{', open' if check[net].get('open') else ''})" for net in failing[:20]))
        record["settled"] = steps
        return not failing, attempt, markers

    def _drop(self, owners: Sequence[Change], number: int, record: dict[str, Any],
              causes: dict[str, str] | None = None) -> None:
        """Drops changes with the later changes on their cells.

        causes maps a net to the failing net that brought its changes into
        the drop. A change dropped for a failing net of its own, or for one
        of causes, is remembered with route_failed, and its nets join causes
        for the owners found next."""
        causes = {} if causes is None else causes
        owner_nets = set().union(*(self.change_nets(change) for change in owners)) if owners else set()
        group = sorted({causes[net] for net in owner_nets if net in causes}
                       | (owner_nets & set(self.route_failures)))
        edits = []
        for cid in self._closure([change.id for change in owners]):
            # The nets are taken before the drop, which deletes the nets of new cells
            nets = self.change_nets(self.changes[cid])
            drop = self.revert(self.changes[cid], "route")
            edits += drop.edits
            failed = sorted(nets & set(self.route_failures)) \
                or sorted({causes[net] for net in nets if net in causes}) or group
            failed = [net for net in failed if net in self.route_failures]
            if not failed:
                continue
            markers, attempts = self.route_failures[failed[0]]
            reason = make_reason("route_failed", net=failed[0], markers=markers, attempts=attempts)
            for violation_id in self.changes[cid].targets:
                self.table.set_reason(violation_id, reason)
            self.route_dropped[edits_key(self.changes[cid].edits)] = reason
            for net in nets:
                causes.setdefault(net, failed[0])
        if edits:
            reply = self.pool.call_layout("apply", {"edits": [edit.to_json() for edit in edits], "round": number},
                                      number)
            self._check_layout_digest(reply.get("netlist", reply.get("digest")), number)
            self._check_layout_places(reply, number)

    def _check_layout_places(self, reply: Any, number: int) -> None:
        """The lower-left corner of every cell that the layout worker swapped or moved, against the model."""
        placed = reply.get("placed") if isinstance(reply, dict) else None
        for name, where in sorted((placed or {}).items()):
            item = self.design.instances.get(self.design.instance_name(name))
            if item is None:
                continue
            if abs(float(where["x"]) - item.x) > PLACE_TOLERANCE_UM \
                    or abs(float(where["y"]) - item.y) > PLACE_TOLERANCE_UM:
                raise StepFailure("apply", number, f"{plain(name)} lies at ({where['x']}, {where['y']}) in the "
                                                   f"layout worker's database, not at ({item.x}, {item.y})")

    def _check_layout_digest(self, digest: Any, number: int) -> None:
        if isinstance(digest, dict):
            digest = digest.get("netlist")
        scenario = {result.get("netlist") for result in self.pool.scenarios("digest", None, number).values()}
        if digest is not None and scenario != {digest}:
            raise StepFailure("apply", number, "the layout worker's netlist digest differs from the scenario workers'")

    # ------------------------------------------------------------------
    # Extraction and comparison
    # ------------------------------------------------------------------

    def _compare(self, records: Mapping[str, Sequence[Mapping[str, Any]]],
                 slacks: Mapping[str, Mapping[str, dict[str, float]]]) -> list[Failure]:
        failures = []
        for name in self.scenario_names:
            values = TrialValues(name, endpoints=dict(slacks[name]),
                                 electrical=self._failing_electrical(records[name]))
            failures += self.rule.check(values)
        return failures

    def _offenders(self, failures: Sequence[Failure], number: int) -> tuple[list[int], bool]:
        offenders: set[int] = set()
        unmatched = False
        kept = [cid for cid in self.round_changes.get(number, [])
                if self.changes[cid].status == "kept" and self.changes[cid].kind != "revert"]
        boxes = {cid: self._wiring_box(self.changes[cid]) for cid in kept}
        margin = self.config.layout.search_radius_um
        for failure in failures:
            owners = [cid for cid in kept
                      if failure.pin in self.cones.get(cid, {}).get(failure.scenario, set())]
            if failure.check == "wns":
                owners = [cid for cid in kept if any(self.cones.get(cid, {}).values())]
            if not owners:
                # Coupling to new wiring: changes whose rerouted nets pass near the pin
                point = self.design.position(self.design.pin_name(failure.pin))
                if point is not None:
                    owners = [cid for cid, box in boxes.items() if box is not None
                              and box[0] - margin <= point[0] <= box[2] + margin
                              and box[1] - margin <= point[1] <= box[3] + margin]
            if not owners:
                unmatched = True
            offenders.update(owners)
        return sorted(offenders), unmatched

    def _wiring_box(self, change: Change) -> tuple[float, float, float, float] | None:
        """Bounding box of the pins of the nets a change rerouted."""
        points = []
        for net in self.change_nets(change):
            item = self.design.nets.get(net)
            if item is None:
                continue
            for pin in ([item.driver] if item.driver else []) + list(item.loads):
                point = self.design.position(pin)
                if point is not None:
                    points.append(point)
        if not points:
            return None
        return (min(x for x, _ in points), min(y for _, y in points),
                max(x for x, _ in points), max(y for _, y in points))

    def _extract_and_compare(self, number: int, record: dict[str, Any], routed: bool) -> Database:
        folder = self.config.output / "work" / f"round_{number}"
        folder.mkdir(parents=True, exist_ok=True)
        if not routed:
            return self._unrouted_database(number, folder)
        spef = {corner.name: folder / f"{corner.name}.spef" for corner in self.config.corners}
        if self.round_wired or not self.databases:
            corners = [{"name": corner.name, "index": corner.rcx_corner, "spef": str(spef[corner.name])}
                       for corner in self.config.corners]
            started = time.monotonic()
            extracted = self.pool.call_layout("extract", {"corners": corners}, number)
            self.round_seconds["extract"] += time.monotonic() - started
            self._record_turns(number, "extract", None, extracted)
            started = time.monotonic()
            self.pool.scenarios("read_spef", {name: {"spef": str(spef[self.corner_of(name)])}
                                              for name in self.scenario_names}, number)
        else:
            # Swaps between masters of equal pin shapes leave every wire as
            # it was, so the last extraction still holds.
            spef = dict(self.databases[-1].spef)
            started = time.monotonic()
        records = self._collect()
        slacks = self._all_slacks()
        self.round_seconds["timing"] += time.monotonic() - started
        failures = self._compare(records, slacks)
        offenders, unmatched = self._offenders(failures, number)
        for failure in failures[:20]:
            self._log(f"round {number} after extraction: {failure.to_json()}")
        for name in self.scenario_names:
            estimated = _setup_tns(self.state.get(name, {}))
            extracted = _setup_tns(slacks[name])
            if estimated or extracted:
                self._log(f"round {number} {name}: setup TNS of the endpoints read, {estimated:.1f} ps estimated, "
                          f"{extracted:.1f} ps extracted")

        self._measure_guards(number, record, slacks)
        self.state = {name: dict(slacks[name]) for name in slacks}
        for name in self.scenario_names:
            self.rule.commit(TrialValues(name, endpoints=slacks[name]))

        written = self.pool.call_layout("write", {"database": str(folder / "round.odb"),
                                                  "verilog": str(folder / "round.v")}, number)
        self.changelist.end_round(number, written["netlist"], written["wiring"])
        self.snapshots[number] = self._snapshot(records, slacks)
        good = routed and not failures
        return Database(number, folder / "round.odb", folder / "round.v", spef, written["netlist"],
                        written["wiring"], good, offenders, unmatched or (not routed and not offenders),
                        routed, failures)

    def _unrouted_database(self, number: int, folder: Path) -> Database:
        """A round whose routes still fail, written for the record and neither extracted nor compared.

        Its wiring is not good whatever its timing, and a net left open
        would stop the timer's reading of the new SPEF, so the run falls
        back from it."""
        self._log(f"round {number}: routes still fail, so the round is not extracted")
        written = self.pool.call_layout("write", {"database": str(folder / "round.odb"),
                                                  "verilog": str(folder / "round.v")}, number)
        self.changelist.end_round(number, written["netlist"], written["wiring"])
        spef = dict(self.databases[-1].spef) if self.databases else {}
        return Database(number, folder / "round.odb", folder / "round.v", spef, written["netlist"],
                        written["wiring"], False, [], True, False, [])

    def _measure_guards(self, number: int, record: dict[str, Any], slacks: Mapping[str, Any]) -> None:
        band: dict[str, list[float]] = {}
        coupling: dict[str, list[float]] = {}
        worst: dict[str, list[dict[str, Any]]] = {}
        clock_only: dict[str, int] = {}
        for (name, key), predicted in self.predicted.items():
            pin, side = key.split("\t")
            measured = slacks[name].get(pin, {}).get(side)
            if measured is None:
                continue

            # An endpoint that every kept trial reached through a clock net
            # alone never took the guard band, and its error of about zero
            # would pull the quantile down for those that did.
            corner = self.corner_of(name)
            if (name, pin) not in self.round_data_endpoints:
                clock_only[corner] = clock_only.get(corner, 0) + 1
                continue
            band.setdefault(corner, []).append(abs(measured - predicted))
            worst.setdefault(corner, []).append(
                {"scenario": name, "pin": pin, "side": side, "predicted": float(predicted),
                 "measured": float(measured), "error": float(measured - predicted)})
        # An endpoint of set B in one trial and of set A in another moves
        # by the round's own edits, which are no coupling.
        for name, pin in sorted(self.round_set_b - self.round_set_a):
            before = self.round_start_state.get(name, {}).get(pin, {})
            for side, value in before.items():
                measured = slacks[name].get(pin, {}).get(side)
                if measured is not None:
                    coupling.setdefault(self.corner_of(name), []).append(abs(measured - value))

        capacitance: dict[str, list[float]] = {}
        nets_worst: dict[str, list[dict[str, Any]]] = {}
        changed = sorted(net for net in self.estimated_nets if net in self.design.nets)
        extracted: dict[str, dict[str, Any]] = {}
        for corner in self._corners():
            scenario = next(name for name in self.scenario_names if self.corner_of(name) == corner)
            if changed:
                try:
                    extracted[corner] = self.pool.scenario[scenario].call(
                        "net_rc", {"nets": [plain(net) for net in changed]}).get("nets", {})
                except client.WorkerError:
                    extracted[corner] = {}
            for net in changed:
                estimate = self.estimated_nets[net].get(corner)
                item = extracted.get(corner, {}).get(plain(net))
                if estimate is not None and item is not None:
                    capacitance.setdefault(corner, []).append(abs(float(item["capacitance"]) - estimate))
                    nets_worst.setdefault(corner, []).append(
                        {"net": plain(net), "estimate": float(estimate),
                         "extracted": float(item["capacitance"]),
                         "error": float(item["capacitance"]) - float(estimate)})

        acceptance = self.config.acceptance
        for corner in self._corners():
            previous = self.guards.get(corner, Guards())
            self.guards[corner] = update_guards(previous, band.get(corner, []), coupling.get(corner, []),
                                                capacitance.get(corner, []), acceptance.guard_quantile,
                                                acceptance.guard_samples)
            record["estimate_error"][corner] = error_summary(band.get(corner, []), acceptance.guard_quantile)
            record["estimate_error"][corner]["clock_only"] = clock_only.get(corner, 0)
            record["estimate_error"][corner]["worst"] = sorted(
                worst.get(corner, []), key=lambda item: (-abs(item["error"]), item["scenario"], item["pin"],
                                                         item["side"]))[:WORST_ERRORS]
            record["estimate_error"][corner]["worst_nets"] = sorted(
                nets_worst.get(corner, []), key=lambda item: -abs(item["error"]))[:WORST_ERRORS]
            record["coupling_error"][corner] = error_summary(coupling.get(corner, []), acceptance.guard_quantile)

            # Refit on the changed nets
            samples = []
            for net in changed:
                item = extracted.get(corner, {}).get(plain(net))
                geometry = self._net_geometry(net)
                if item is None or geometry is None:
                    continue
                pins, length = geometry
                samples.append(NetSample(net, pins, length, float(item["capacitance"]), float(item["resistance"])))
            self.factors[corner] = refit_factors(self.factors.get(corner, Factors()), samples,
                                                 self.r_per_um, self.c_per_um)
            record["factors"][corner] = self.factors[corner].to_json()
            record["port_factors"][corner] = self.port_factors.get(corner, Factors(count=0)).to_json()

    def _net_geometry(self, net: str) -> tuple[int, float] | None:
        """Pin count and Steiner length of a net of the fit set, None for any other."""
        item = self.design.nets.get(net)
        if item is None:
            return None
        pins = ([item.driver] if item.driver else []) + list(item.loads)
        if any(self.design.is_port(pin) for pin in pins):
            return None
        points = {pin: self.design.position(pin) for pin in pins}
        if len(pins) < 2 or any(point is None for point in points.values()):
            return None
        return len(pins), sum(edge[2] for edge in spanning_tree(points, pins[0]))

    # ------------------------------------------------------------------
    # Wire-free round and fall-back
    # ------------------------------------------------------------------

    def _wire_free_round(self, mend: Sequence[int]) -> bool:
        """The last round; False if mending the newest database failed."""
        started = time.monotonic()
        number = self.round_number + 1
        record = self._open_round(number, "wire_free")
        newest = self.databases[-1]
        for cid in self._closure(mend):
            self.revert(self.changes[cid], "worsened")
            record["reverted"] += 1
        if mend:
            records = self._collect()
            slacks = self._all_slacks()
            if self._compare(records, slacks):
                self._log(f"round {number}: mending round {newest.round} failed")
                digests = self.pool.call_layout("digest", None, number)
                self.changelist.end_round(number, digests["netlist"], digests["wiring"])
                self._close_round(record, Database(number, newest.odb, newest.verilog, newest.spef, "", "", False),
                                  started)
                self.databases.append(Database(number, newest.odb, newest.verilog, dict(newest.spef),
                                               digests["netlist"], digests["wiring"], False))
                return False
            self.state = {name: dict(slacks[name]) for name in slacks}
            for name in self.scenario_names:
                self.rule.commit(TrialValues(name, endpoints=slacks[name]))

        repair_started = time.monotonic()
        self._repairs()
        record["seconds"]["repair"] = round(time.monotonic() - repair_started, 1)
        edits = [edit for cid in self.round_changes[number] for edit in self.changes[cid].edits]
        if edits:
            reply = self.pool.call_layout("apply", {"edits": [edit.to_json() for edit in edits], "round": number},
                                      number)
            self._check_layout_digest(reply.get("netlist", reply.get("digest")), number)
            self._check_layout_places(reply, number)
        digests = self.pool.call_layout("digest", None, number)
        self.changelist.end_round(number, digests["netlist"], digests["wiring"])

        self.rule.clear_relaxed()
        records = self._collect()
        slacks = self._all_slacks()
        failures = self._compare(records, slacks)
        for failure in failures[:20]:
            self._log(f"round {number} final comparison: {failure.to_json()}")
        self.snapshots[number] = self._snapshot(records, slacks)
        database = Database(number, newest.odb, newest.verilog, dict(newest.spef), digests["netlist"],
                            digests["wiring"], not failures)
        self.databases.append(database)
        self._close_round(record, database, started)
        return True

    def _fall_back(self, target: Database) -> None:
        """Returns every worker to a good database, discarding the rounds after it."""
        self._log(f"fall-back to the database of round {target.round}")
        discarded = sorted(number for number in self.round_changes if number > target.round)
        for number in reversed(discarded):
            for cid in reversed(self.round_changes[number]):
                change = self.changes[cid]
                if change.status in ("kept", "reverted", "dropped") or change.kind == "revert":
                    self.apply_edits(self.undo_edits.get(cid, []))
                    for edit in self.undo_edits.get(cid, []):
                        self._track_leakage([edit])
                        self.design.apply(edit)
                if change.kind != "revert" and self.ledger.charged(cid) is not None:
                    self.ledger.give_back(cid)
                self.table.remove_fixed_by(cid)
                if change.kind != "revert":
                    for violation_id in change.targets:
                        self.table.set_reason(violation_id, make_reason("fallback", round=number))
                change.status = "discarded"
            self.changelist.discard_round(number)
            self.discarded_rounds.append(number)
        for database in self.databases:
            if database.round in discarded:
                database.good = False

        self.pool.scenarios("read_spef", {name: {"spef": str(target.spef[self.corner_of(name)])}
                                          for name in self.scenario_names}, self.round_number)
        self.pool.restart_layout()
        self.pool.call_layout("load", self._layout_load_args(target.odb), self.round_number)
        self._read_layout()
        self._read_maps()
        self.occupied = {}
        self._check_layout_digest(target.netlist, self.round_number)
        self.refresh_state()
        self.fallback_target = target.round

    # ------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------

    def _finish(self) -> tuple[int, str]:
        output = self.config.output
        final = self.databases[-1]
        with self.step("write"):
            written = self.pool.call_layout("write", {"database": str(output / "final.odb"),
                                                      "verilog": str(output / "final.v")}, self.round_number)
        self.changelist.finish(written["netlist"], written["wiring"])
        self.changelist.write(output / "changes.tcl")

        records = self._collect()
        slacks = self._all_slacks()
        self._set_now(records, slacks)
        self.last_records = records
        area = self._area()
        leakage = self._leakage()
        self.ledger.set_now(area, leakage)
        self._explain()
        self.output_record = {
            "round": final.round, "fallback": self.fallback_target is not None,
            "discarded": sorted(self.discarded_rounds), "good": final.good,
            "paths": {"final.odb": str(output / "final.odb"), "final.v": str(output / "final.v"),
                      "changes.tcl": str(output / "changes.tcl"), "report.json": str(output / "report.json"),
                      "report.txt": str(output / "report.txt")},
            "digests": {"netlist": written["netlist"], "wiring": written["wiring"]},
            "moved": self._moved_figures()}
        return self._bars(area, leakage, final.good)

    def _set_now(self, records: Mapping[str, Sequence[Mapping[str, Any]]],
                 slacks: Mapping[str, Mapping[str, Any]]) -> None:
        for name in self.scenario_names:
            self.table.update_now(name, records[name])
            self.table.apply_slacks(name, slacks[name])
            self.end_figures[name] = summarize(records[name])
        self.table.update_status()

    def _bars(self, area: float, leakage: float, good: bool) -> tuple[int, str]:
        missed = []
        allowed = {(violation.pin, violation.scenario) for violation in self.table.left()
                   if violation.kind in MIN_KINDS and violation.reason is not None}
        for name in self.scenario_names:
            start, end = self.start_figures[name], self.end_figures[name]
            hold = [record for record in self.snapshot_records(name)
                    if record["kind"] in MIN_KINDS and (record["pin"], name) not in allowed]
            if hold:
                missed.append(f"{name} hold {len(hold)}")
            if end.electrical:
                missed.append(f"{name} electrical {end.electrical}")
            if abs(end.tns) > 0.15 * abs(start.tns) + 1e-9:
                missed.append(f"{name} TNS {end.tns:.1f} of {start.tns:.1f}")
            if end.wns < start.wns - 1e-9:
                missed.append(f"{name} WNS {end.wns:.1f} below {start.wns:.1f}")
        if area > self.start_area * (1 + self.config.budget.area_pct / 100.0) + 1e-9:
            missed.append("area")
        if leakage > self.start_leakage * (1 + self.config.budget.leakage_pct / 100.0) + 1e-9:
            missed.append("leakage")
        if not good:
            missed.append("output database not good")
        if missed:
            return 1, "bars missed: " + ", ".join(missed[:8]) + (" and more" if len(missed) > 8 else "")
        return 0, "every bar met"

    def snapshot_records(self, scenario: str) -> list[dict[str, Any]]:
        return list(self.last_records.get(scenario, []))

    def _explain(self) -> None:
        """Every violation left gets a reason."""
        from tregaron_eco.repair import levers, setup
        for violation in self.table.left():
            if violation.reason is not None and violation.reason.code == "fallback":
                continue
            for cid in list(violation.fixed_by):
                change = self.changes.get(cid)
                if change is not None and change.status == "discarded":
                    self.table.set_reason(violation.id, make_reason("fallback", round=change.round))
                    break
            if violation.reason is None:
                reason = setup.explain(self, violation)
                if reason.code == "path_exhausted":
                    reason = levers.explain(self, violation, reason)
                self.table.set_reason(violation.id, reason)

    def _write_fallback_outputs(self, round_number: int | None) -> None:
        """Outputs from the last good database after a failed step."""
        output = self.config.output
        good = [database for database in self.databases if database.good and Path(database.odb).is_file()]
        target = good[-1] if good else Database(0, self.config.database, self.config.netlist,
                                                {corner.name: corner.spef for corner in self.config.corners},
                                                "", "")
        try:
            shutil.copyfile(target.odb, output / "final.odb")
            shutil.copyfile(target.verilog, output / "final.v")
        except OSError as error:
            self.failed.append({"step": "write", "round": round_number, "detail": str(error)})
        if self.changelist is not None:
            for number in sorted(self.round_changes):
                if number > target.round:
                    try:
                        self.changelist.end_round(number, "", "")
                    except ValueError:
                        pass
                    self.changelist.discard_round(number)
                    for cid in self.round_changes[number]:
                        self.changes[cid].status = "discarded"
                        self.table.remove_fixed_by(cid)
                        if self.ledger is not None and self.ledger.charged(cid) is not None:
                            self.ledger.give_back(cid)
                    if number not in self.discarded_rounds:
                        self.discarded_rounds.append(number)
            self.changelist.finish(target.netlist, target.wiring)
            self.changelist.write(output / "changes.tcl")
        snapshot = self.snapshots.get(target.round)
        if snapshot is not None:
            self._set_now(snapshot["records"], snapshot["slacks"])
            self.last_records = snapshot["records"]
            # The repair of the failed round was cut short, so what it left is
            # reported as left by a discarded round.
            for violation in self.table.left():
                if violation.reason is None:
                    self.table.set_reason(violation.id, make_reason("fallback", round=int(round_number or 0)))
        self.output_record = {"round": target.round, "fallback": True, "discarded": sorted(self.discarded_rounds),
                              "good": target.good,
                              "paths": {"final.odb": str(output / "final.odb"), "final.v": str(output / "final.v"),
                                        "changes.tcl": str(output / "changes.tcl")},
                              "digests": {"netlist": target.netlist, "wiring": target.wiring},
                              "moved": self._moved_figures()}

    def _moved_figures(self) -> dict[str, Any]:
        """Start cells that the output holds elsewhere, the largest displacement and the bound."""
        from tregaron_eco.repair.shifts import moved_cells
        changes = [self.changes[cid] for cid in self._applied() if self.changes[cid].status != "discarded"]
        moved = moved_cells(self.start_places, changes)
        site = self.sitemap.site_width if self.sitemap is not None else 0.0
        largest = max((entry["um"] for entry in moved.values()), default=0.0)
        bound = self.config.layout.shift_sites
        return {"cells": len(moved), "largest_um": round(largest, 4),
                "largest_sites": round(largest / site, 2) if site else None,
                "bound_sites": bound, "bound_um": round(bound * site, 4),
                "instances": {plain(name): entry for name, entry in sorted(moved.items())}}

    def _end(self, status: int, message: str) -> int:
        try:
            self._inputs_untouched(self.input_hashes)
        except StepFailure as failure:
            self._record_failure(failure)
            status, message = 1, f"failed step {failure.step}: {failure.detail}"
        self.message = message
        report = self._report(status, message)
        report.write(self.config.output)
        return status

    def _report(self, status: int, message: str) -> Report:
        run_time = time.monotonic() - self.started
        scenarios = []
        for scenario in self.scenario_list:
            item = scenario.to_json()
            worker = self.pool.scenario.get(scenario.name) if self.pool else None
            item["pid"] = worker.pid if worker else None
            spef = self.databases[-1].spef.get(scenario.corner) if self.databases else scenario.spef
            item["spef"] = str(spef) if spef else scenario.spef
            scenarios.append(item)
        summary = [summary_entry(name, self.start_figures.get(name, Figures()).to_json(),
                                 self.end_figures.get(name, self.start_figures.get(name, Figures())).to_json())
                   for name in self.scenario_names]
        inputs = {"sha256": dict(self.input_hashes),
                  "digests": {"netlist": self.databases[0].netlist, "wiring": self.databases[0].wiring}
                  if self.databases else {},
                  "cells": sum(1 for item in self.design.instances.values() if not physical_class(item.cls)),
                  "area": self.start_area, "leakage": self.start_leakage}
        resources = {"peak_memory_gb": self.pool.peak_memory() if self.pool else {},
                     "routes": self.routes,
                     "turn": {"lock": self.config.run.turn_lock, "sessions": len(self.turn_waits),
                              "wait_s": round(math.fsum(self.turn_waits), 1)},
                     "run_time_s": {name: round(value, 1) for name, value in self.step_times.items()}}
        return Report(
            tool=tool_section(__version__, self.command_line, str(self.config.path or ""), self.start_time,
                              round(run_time, 1)),
            status=status_section(status, message, self.failed),
            inputs=inputs, scenarios=scenarios, protected=self.protection.to_json(), summary=summary,
            violations=self.table.to_json(),
            changes=[self.changes[cid].to_json() for cid in sorted(self.changes)],
            ledger=self.ledger.to_json() if self.ledger else {}, rounds=self.round_records,
            output=self.output_record, resources=resources)


# ------------------------------------------------------------------
# Replay
# ------------------------------------------------------------------

REPLAY_SCRIPT = """\
set tregaron_code [catch {{
    read_db {start}
}} tregaron_message]
if {{$tregaron_code}} {{ puts stderr "tregaron-replay: start: $tregaron_message"; exit 2 }}
source {library}
set eco::replay 1
set eco::turn {turn}
set eco::start_database {start}
set tregaron_code [catch {{ source {changes} }} tregaron_message]
if {{$tregaron_code}} {{
    puts stderr "tregaron-replay: changes: $tregaron_message"
    if {{[string match "*eco: start:*" $tregaron_message] || [string match "*change list version*" $tregaron_message]}} {{
        exit 2
    }}
    exit 1
}}
write_db {out}
exit 0
"""


def _tcl_path(path: Path) -> str:
    return "{" + str(path) + "}"


def replay(changes: str | Path, start: str | Path, out: str | Path, openroad: str = "openroad",
           timeout: float | None = None) -> int:
    """Applies a change list to a start database in a fresh OpenROAD session."""
    changes, start, out = Path(changes), Path(start), Path(out)
    for label, path in (("CHANGES", changes), ("START", start)):
        if not path.is_file() or not os.access(path, os.R_OK):
            raise InputError(str(path), "cannot read")
    if not out.resolve().parent.is_dir():
        raise InputError(str(out.parent), "no such folder for the replayed database")
    try:
        digests = recorded_digests(changes.read_text(encoding="utf-8"))
    except (UnicodeDecodeError, ValueError) as error:
        raise InputError(str(changes), f"not a change list ({error})") from None
    if digests.start is None:
        raise InputError(str(changes), "not a change list (no eco::begin)")

    # Replay has no configuration, so its routes take the turn of the
    # variable or the default lock
    lock = turns.lock_path(None)
    if lock is not None:
        lock = os.path.abspath(lock)
        try:
            os.close(turns.open_lock(lock))
        except turns.TurnError as error:
            raise InputError(turns.VARIABLE if os.environ.get(turns.VARIABLE) else "turn", str(error)) from None
    turn = "{}" if lock is None else "{" + " ".join(_tcl_path(Path(item)) for item in
                                                  (sys.executable, turns.__file__, lock)) + "}"

    with tempfile.TemporaryDirectory(prefix="tregaron_replay_") as folder:
        script = Path(folder) / "replay.tcl"
        script.write_text(REPLAY_SCRIPT.format(start=_tcl_path(start.resolve()), library=_tcl_path(ECO_LIBRARY),
                                               changes=_tcl_path(changes.resolve()),
                                               out=_tcl_path(out.resolve()), turn=turn), encoding="utf-8")
        log = Path(folder) / "replay.log"
        with open(log, "wb") as stream:
            try:
                process = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)],
                                         stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
            except (OSError, subprocess.TimeoutExpired) as error:
                sys.stderr.write(f"tregaron-eco: replay failed: {error}\n")
                return 1
        text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.startswith("tregaron-replay:")]
    last = lines[-1] if lines else ""
    for line in text.splitlines():
        if line.startswith("tregaron-route: "):
            sys.stdout.write(f"tregaron-eco: replay {line.split(': ', 1)[1]}\n")
    if process.returncode == 2:
        if "change list version" in last:
            raise InputError(str(changes), last[last.index("change list version"):])
        if "eco: start:" in last:
            raise InputError(str(start), "is not the database that the change list starts from")
        raise InputError(str(start), "cannot read")
    if process.returncode != 0 or not out.is_file():
        tail = text.strip().splitlines()[-1:] or ["no output"]
        sys.stderr.write(f"tregaron-eco: replay failed: {last.split(': ', 1)[-1] if last else tail[0]}\n")
        return 1
    return 0


def _setup_tns(slacks: Mapping[str, Mapping[str, float]]) -> float:
    return math.fsum(min(0.0, sides["max"]) for sides in slacks.values() if sides.get("max") is not None)
