# ------------------------------------------------------------------
# config.py  Run configuration reader and input file checks
# ------------------------------------------------------------------

from __future__ import annotations

import glob
import os
import re
import tomllib
from dataclasses import MISSING, dataclass, field, fields
from pathlib import Path
from typing import Any, Mapping

from tregaron_eco.model import Scenario, scenario_name
from tregaron_eco.turn import OFF, VARIABLE, TurnError, lock_path, open_lock


class InputError(Exception):
    """Bad or unsupported input: exit status 2 with one message."""

    def __init__(self, subject: str, problem: str) -> None:
        super().__init__(f"{subject}: {problem}")
        self.subject = subject
        self.problem = problem

    def __str__(self) -> str:
        return f"{self.subject}: {self.problem}"

    @property
    def message(self) -> str:
        """The line 'tregaron-eco: error: SUBJECT: PROBLEM'."""
        return f"tregaron-eco: error: {self.subject}: {self.problem}"


# ------------------------------------------------------------------
# Configuration records
# ------------------------------------------------------------------

KIT_DEFAULTS: dict[str, Any] = {
    "output":         "tregaron_out",
    "rcx_rules":      "$FLOW_HOME/platforms/asap7/rcx_patterns.rules",
    "wire_rc":        "$FLOW_HOME/platforms/asap7/setRC.tcl",
    "drc_deck":       "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc",
    "klayout_tech":   "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt",
    "cells.buffers":  ["BUFx2_ASAP7_75t_*", "BUFx3_ASAP7_75t_*", "BUFx4_ASAP7_75t_*",
                       "BUFx6f_ASAP7_75t_*", "BUFx8_ASAP7_75t_*", "BUFx12_ASAP7_75t_*"],
    "cells.delays":   ["HB1xp67_ASAP7_75t_*", "HB2xp67_ASAP7_75t_*",
                       "HB3xp67_ASAP7_75t_*", "HB4xp67_ASAP7_75t_*"],
    "cells.vt_order": ["_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"],
    "cells.dont_use": ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"],
    "cells.fill":     ["FILLER_ASAP7_75t_*", "FILLERxp5_ASAP7_75t_*"],
    "cells.free":     None,
}


def _kit(key: str) -> Any:
    return field(default_factory=lambda: list(KIT_DEFAULTS[key]))


@dataclass
class ModeConfig:
    """One [[mode]] entry."""
    name: str
    sdc:  list[Path]


@dataclass
class CornerConfig:
    """One [[corner]] entry."""
    name:       str
    role:       str
    liberty:    list[Path]
    spef:       Path | None = None
    rcx_corner: int = 0


@dataclass
class SynchronizerConfig:
    """One [[synchronizer]] entry."""
    first:  str
    last:   str
    kind:   str
    stages: int = 2


@dataclass
class ProtectConfig:
    """The [protect] table."""
    instances: list[str] = field(default_factory=list)
    nets:      list[str] = field(default_factory=list)


@dataclass
class CellsConfig:
    """The [cells] table; free is None for every CORE SPACER master."""
    buffers:  list[str] = _kit("cells.buffers")
    delays:   list[str] = _kit("cells.delays")
    vt_order: list[str] = _kit("cells.vt_order")
    dont_use: list[str] = _kit("cells.dont_use")
    fill:     list[str] = _kit("cells.fill")
    free:     list[str] | None = KIT_DEFAULTS["cells.free"]


@dataclass
class BudgetConfig:
    """The [budget] table."""
    area_pct:           float = 3.0
    leakage_pct:        float = 10.0
    hold_share_area:    float = 0.4
    hold_share_leakage: float = 0.1


@dataclass
class RoundsConfig:
    """The [rounds] table."""
    wiring:         int = 2
    wire_free:      bool = True
    route_attempts: int = 3
    batch:          int = 32


@dataclass
class SetupConfig:
    """The [setup] table."""
    buffer_removal: bool = False
    near_paths:     bool = True
    shifts:         bool = False
    cuts:           bool = False
    cut_window_ps:  float = 2.0


@dataclass
class AcceptanceConfig:
    """The [acceptance] table."""
    tolerance_ps:      float = 0.5
    guard_band_ps:     float = 5.0
    coupling_guard_ps: float = 1.0
    cap_guard_ff:      float = 1.0
    guard_quantile:    float = 0.95
    guard_samples:     int = 30


@dataclass
class LayoutConfig:
    """The [layout] table."""
    search_radius_um:    float = 10.0
    congestion_limit:    float = 0.90
    route_layers:        list[str] = field(default_factory=lambda: ["M2", "M5"])
    max_displacement_um: float = 2.0
    route_margin:        int = 3
    route_iterations:    int = 12
    deck_check:          bool | None = None
    shift_sites:         int = 4


@dataclass
class RunConfig:
    """The [run] table; timer_threads None takes threads."""
    threads:            int = 2
    timer_threads:      int | None = None
    scenario_memory_gb: float = 4.0
    layout_memory_gb:   float = 16.0
    turn_lock:          str | None = None


@dataclass
class RepairConfig:
    """The [repair] table: counted work of one round's repair."""
    draws:      int = 16
    trials:     int = 4000
    candidates: int = 20000


@dataclass
class LimitsConfig:
    """The [limits] table, in seconds."""
    load_s:    int = 1800
    command_s: int = 600
    route_s:   int = 5400
    extract_s: int = 2700
    repair_s:  int = 1800


@dataclass
class Config:
    """A checked run configuration with every path resolved."""
    path:          Path | None
    database:      Path
    netlist:       Path
    top:           str
    lef:           list[Path]
    output:        Path
    rcx_rules:     Path
    wire_rc:       Path
    drc_deck:      Path
    klayout_tech:  Path
    modes:         list[ModeConfig]
    corners:       list[CornerConfig]
    synchronizers: list[SynchronizerConfig] = field(default_factory=list)
    protect:       ProtectConfig = field(default_factory=ProtectConfig)
    cells:         CellsConfig = field(default_factory=CellsConfig)
    budget:        BudgetConfig = field(default_factory=BudgetConfig)
    rounds:        RoundsConfig = field(default_factory=RoundsConfig)
    setup:         SetupConfig = field(default_factory=SetupConfig)
    acceptance:    AcceptanceConfig = field(default_factory=AcceptanceConfig)
    layout:        LayoutConfig = field(default_factory=LayoutConfig)
    run:           RunConfig = field(default_factory=RunConfig)
    repair:        RepairConfig = field(default_factory=RepairConfig)
    limits:        LimitsConfig = field(default_factory=LimitsConfig)
    shown:         dict[Path, str] = field(default_factory=dict, repr=False, compare=False)

    @property
    def leakage_corner(self) -> CornerConfig:
        """The first corner of role fast."""
        for corner in self.corners:
            if corner.role == "fast":
                return corner
        raise InputError("config", "no corner of role fast")

    def corner(self, name: str) -> CornerConfig:
        """The corner of that name (KeyError if none)."""
        for corner in self.corners:
            if corner.name == name:
                return corner
        raise KeyError(name)

    def scenarios(self) -> list[Scenario]:
        """One Scenario for each mode and corner, modes outermost."""
        return [Scenario(name=scenario_name(mode.name, corner.name), mode=mode.name,
                         corner=corner.name, role=corner.role,
                         sdc=[str(path) for path in mode.sdc],
                         liberty=[str(path) for path in corner.liberty],
                         spef="" if corner.spef is None else str(corner.spef))
                for mode in self.modes for corner in self.corners]

    def input_files(self) -> list[tuple[str, Path]]:
        """Every input file with a label, config file included."""
        files = [] if self.path is None else [("config", self.path)]
        files += [("database", self.database), ("netlist", self.netlist)]
        files += [("lef", path) for path in self.lef]
        files += [("rcx_rules", self.rcx_rules), ("wire_rc", self.wire_rc)]
        if self.layout.deck_check:
            files += [("drc_deck", self.drc_deck), ("klayout_tech", self.klayout_tech)]
        for mode in self.modes:
            files += [(f"sdc of mode {mode.name}", path) for path in mode.sdc]
        for corner in self.corners:
            files += [(f"liberty of corner {corner.name}", path) for path in corner.liberty]
            if corner.spef is not None:
                files.append((f"spef of corner {corner.name}", corner.spef))
        return files

    def to_json(self) -> dict[str, Any]:
        """The configuration as JSON, paths as strings."""
        def plain(value: Any) -> Any:
            if isinstance(value, Path):
                return str(value)
            if isinstance(value, list):
                return [plain(item) for item in value]
            if hasattr(value, "__dataclass_fields__"):
                return {name: plain(getattr(value, name))
                        for name in value.__dataclass_fields__ if name != "shown"}
            return value
        return plain(self)


# ------------------------------------------------------------------
# Reading and checks
# ------------------------------------------------------------------

VARIABLES = ("PDK_ROOT", "FLOW_HOME")

# Key schema: type, default (REQUIRED when required)
REQUIRED = object()

STRING  = "string"
INTEGER = "integer"
FLOAT   = "float"
BOOLEAN = "boolean"
STRINGS = "list of strings"
TABLE   = "table"
TABLES  = "array of tables"

TOP_KEYS: dict[str, tuple[str, Any]] = {
    "database":     (STRING, REQUIRED),
    "netlist":      (STRING, REQUIRED),
    "top":          (STRING, REQUIRED),
    "lef":          (STRINGS, REQUIRED),
    "output":       (STRING, KIT_DEFAULTS["output"]),
    "rcx_rules":    (STRING, KIT_DEFAULTS["rcx_rules"]),
    "wire_rc":      (STRING, KIT_DEFAULTS["wire_rc"]),
    "drc_deck":     (STRING, KIT_DEFAULTS["drc_deck"]),
    "klayout_tech": (STRING, KIT_DEFAULTS["klayout_tech"]),
    "mode":         (TABLES, REQUIRED),
    "corner":       (TABLES, REQUIRED),
    "synchronizer": (TABLES, []),
    "protect":      (TABLE, {}),
    "cells":        (TABLE, {}),
    "budget":       (TABLE, {}),
    "rounds":       (TABLE, {}),
    "setup":        (TABLE, {}),
    "acceptance":   (TABLE, {}),
    "layout":       (TABLE, {}),
    "run":          (TABLE, {}),
    "repair":       (TABLE, {}),
    "limits":       (TABLE, {}),
}

# Key type in the file for each field annotation
KINDS = {"str": STRING, "Path": STRING, "int": INTEGER, "float": FLOAT, "bool": BOOLEAN,
         "list[str]": STRINGS, "list[Path]": STRINGS}


def _keys(record: type) -> dict[str, tuple[str, Any]]:
    """Type and default of every field of a record, in its order."""
    keys = {}
    for item in fields(record):
        if item.default is not MISSING:
            default = item.default
        elif item.default_factory is not MISSING:
            default = item.default_factory()
        else:
            default = REQUIRED
        keys[item.name] = (KINDS[item.type.removesuffix(" | None")], default)
    return keys


# Keys, types and defaults of the records
ENTRY_RECORDS = {"mode": ModeConfig, "corner": CornerConfig, "synchronizer": SynchronizerConfig}

TABLE_RECORDS = {"protect": ProtectConfig, "cells": CellsConfig, "budget": BudgetConfig,
                 "rounds": RoundsConfig, "setup": SetupConfig, "acceptance": AcceptanceConfig,
                 "layout": LayoutConfig, "run": RunConfig, "repair": RepairConfig,
                 "limits": LimitsConfig}

ENTRY_KEYS = {table: _keys(record) for table, record in ENTRY_RECORDS.items()}
TABLE_KEYS = {table: _keys(record) for table, record in TABLE_RECORDS.items()}

FRACTIONS = ("budget.hold_share_area", "budget.hold_share_leakage",
             "acceptance.guard_quantile")
AT_LEAST_ONE = ("rounds.route_attempts", "rounds.batch", "run.threads", "run.timer_threads",
                "repair.draws", "repair.trials", "repair.candidates",
                "acceptance.guard_samples", "layout.route_iterations", "layout.shift_sites")
TOLERANCE_LIMIT = 0.5


# ------------------------------------------------------------------
# Structure checks
# ------------------------------------------------------------------

def _typed(value: Any, kind: str) -> bool:
    if kind == STRING:
        return isinstance(value, str)
    if kind == INTEGER:
        return isinstance(value, int) and not isinstance(value, bool)
    if kind == FLOAT:
        return isinstance(value, (int, float)) and not isinstance(value, bool)
    if kind == BOOLEAN:
        return isinstance(value, bool)
    if kind == STRINGS:
        return isinstance(value, list) and all(isinstance(item, str) for item in value)
    if kind == TABLE:
        return isinstance(value, dict)
    if kind == TABLES:
        return isinstance(value, list) and all(isinstance(item, dict) for item in value)
    return False


def _schema_of(table: str) -> dict[str, tuple[str, Any]]:
    return ENTRY_KEYS.get(table) or TABLE_KEYS[table]


def _entries(data: Mapping[str, Any], table: str) -> list[Mapping[str, Any]]:
    value = data.get(table)
    if table in ENTRY_KEYS:
        return list(value) if _typed(value, TABLES) else []
    return [value] if _typed(value, TABLE) else []


def _check_unknown(data: Mapping[str, Any]) -> None:
    for key in data:
        if key not in TOP_KEYS:
            raise InputError("config", f"unknown key {key}")
    for table in list(ENTRY_KEYS) + list(TABLE_KEYS):
        schema = _schema_of(table)
        for entry in _entries(data, table):
            for key in entry:
                if key not in schema:
                    raise InputError("config", f"unknown key {table}.{key}")


def _check_missing(data: Mapping[str, Any]) -> None:
    for key, (_, default) in TOP_KEYS.items():
        if default is REQUIRED and key not in data:
            raise InputError("config", f"missing key {key}")
    for table, schema in ENTRY_KEYS.items():
        for entry in _entries(data, table):
            for key, (_, default) in schema.items():
                if default is REQUIRED and key not in entry:
                    raise InputError("config", f"missing key {table}.{key}")


def _check_types(data: Mapping[str, Any]) -> None:
    for key, (kind, _) in TOP_KEYS.items():
        if key in data and not _typed(data[key], kind):
            raise InputError(key, f"expected {kind}")
    for table in list(ENTRY_KEYS) + list(TABLE_KEYS):
        schema = _schema_of(table)
        for entry in _entries(data, table):
            for key, value in entry.items():
                kind = schema[key][0]
                if not _typed(value, kind):
                    raise InputError(f"{table}.{key}", f"expected {kind}")


def _number(value: float) -> str:
    return f"{value:g}"


def _check_values(data: Mapping[str, Any]) -> None:
    for table in ("mode", "corner"):
        if not _entries(data, table):
            raise InputError("config", f"no {table}")
        seen: set[str] = set()
        for entry in _entries(data, table):
            if entry["name"] in seen:
                raise InputError(f"{table} {entry['name']}", "duplicate name")
            seen.add(entry["name"])

    for entry in _entries(data, "corner"):
        if entry["role"] not in ("slow", "typical", "fast"):
            raise InputError(f"corner {entry['name']}",
                             f"role {entry['role']} is not slow, typical or fast")
        if "rcx_corner" in entry and entry["rcx_corner"] < 0:
            raise InputError("corner.rcx_corner", f"{entry['rcx_corner']} is negative")

    for index, entry in enumerate(_entries(data, "synchronizer"), start=1):
        if entry["kind"] not in ("data", "reset"):
            raise InputError(f"synchronizer {index}",
                             f"kind {entry['kind']} is not data or reset")
        if "stages" in entry and entry["stages"] < 2:
            raise InputError(f"synchronizer {index}", f"stages {entry['stages']} is below 2")

    for table, schema in TABLE_KEYS.items():
        for entry in _entries(data, table):
            for key, value in entry.items():
                name = f"{table}.{key}"
                kind = schema[key][0]
                if kind not in (INTEGER, FLOAT):
                    continue
                if name in AT_LEAST_ONE and value < 1:
                    raise InputError(name, f"{_number(value)} is below 1")
                if value < 0:
                    raise InputError(name, f"{_number(value)} is negative")
                if name in FRACTIONS and value > 1:
                    raise InputError(name, f"{_number(value)} is not between 0 and 1")

    layers = _entries(data, "layout")[0].get("route_layers") if _entries(data, "layout") else None
    if layers is not None and len(layers) != 2:
        raise InputError("layout.route_layers", "expected lowest and highest layer")


# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

_VARIABLE = re.compile(r"\$(?:\{(PDK_ROOT|FLOW_HOME)\}|(PDK_ROOT|FLOW_HOME)(?![A-Za-z0-9_]))")


def expand_variables(text: str, environ: Mapping[str, str], subject: str) -> str:
    """Replace $PDK_ROOT and $FLOW_HOME (also ${...}) by their values."""
    def value(match: re.Match[str]) -> str:
        name = match.group(1) or match.group(2)
        if not environ.get(name):
            raise InputError(subject, f"${name} is not set")
        return environ[name]
    return _VARIABLE.sub(value, text)


def _absolute(text: str, base: Path) -> Path:
    path = Path(text)
    if not path.is_absolute():
        path = base / path
    return Path(os.path.normpath(path))


class _Resolver:
    def __init__(self, base: Path, environ: Mapping[str, str]) -> None:
        self.base = base
        self.environ = environ
        self.shown: dict[Path, str] = {}

    def path(self, text: str, subject: str) -> Path:
        expanded = expand_variables(text, self.environ, subject)
        path = _absolute(expanded, self.base)
        self.shown.setdefault(path, expanded)
        return path

    def patterns(self, texts: list[str], subject: str, problem: str) -> list[Path]:
        paths: list[Path] = []
        for text in texts:
            expanded = expand_variables(text, self.environ, subject)
            if not glob.has_magic(expanded):
                path = _absolute(expanded, self.base)
                self.shown.setdefault(path, expanded)
                paths.append(path)
                continue
            matches = sorted(glob.glob(str(_absolute(expanded, self.base))))
            if not matches:
                raise InputError(subject, problem)
            for match in matches:
                path = Path(match)
                self.shown.setdefault(path, match)
                paths.append(path)
        return paths


def _readable(path: Path) -> bool:
    return path.is_file() and os.access(path, os.R_OK)


def check_files(config: Config) -> None:
    """Raise InputError for the first input file that is missing or unreadable."""
    _check_files(config)


def _check_files(config: Config) -> None:
    for label, path in config.input_files():
        if label == "config":
            continue
        if not _readable(path):
            raise InputError(config.shown.get(path, str(path)), "cannot read")


def _inside(path: Path, folder: Path) -> bool:
    for first, second in ((path, folder),
                          (Path(os.path.realpath(path)), Path(os.path.realpath(folder)))):
        try:
            first.relative_to(second)
            return True
        except ValueError:
            continue
    return False


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------

def load_config(path: str | Path, environ: Mapping[str, str] | None = None,
                check_files: bool = True) -> Config:
    """Read, check and resolve a run configuration file."""
    path = Path(path)
    try:
        text = path.read_bytes().decode("utf-8")
    except (OSError, UnicodeDecodeError):
        raise InputError(str(path), "cannot read") from None
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise InputError("config", f"TOML syntax: {error}") from None
    absolute = Path(os.path.abspath(path))
    return parse_config(data, absolute.parent, environ, check_files, absolute)


def _table(data: Mapping[str, Any], table: str) -> Any:
    """The table's record, a key not given taking the record's default."""
    schema = TABLE_KEYS[table]
    given = data.get(table) or {}
    return TABLE_RECORDS[table](**{key: float(value) if schema[key][0] == FLOAT else value
                                   for key, value in given.items()})


def parse_config(data: Mapping[str, Any], base: Path,
                 environ: Mapping[str, str] | None = None,
                 check_files: bool = True,
                 path: Path | None = None) -> Config:
    """Check and resolve an already parsed TOML document against folder base."""
    environ = os.environ if environ is None else environ
    base = Path(os.path.abspath(base))

    # Structure
    _check_unknown(data)
    _check_missing(data)
    _check_types(data)
    _check_values(data)

    # Variables and globs
    resolve = _Resolver(base, environ)
    database = resolve.path(data["database"], "database")
    netlist = resolve.path(data["netlist"], "netlist")
    lef = resolve.patterns(data["lef"], "lef", "pattern matches no file")
    output = resolve.path(data.get("output", KIT_DEFAULTS["output"]), "output")
    rcx_rules = resolve.path(data.get("rcx_rules", KIT_DEFAULTS["rcx_rules"]), "rcx_rules")
    wire_rc = resolve.path(data.get("wire_rc", KIT_DEFAULTS["wire_rc"]), "wire_rc")
    drc_deck = resolve.path(data.get("drc_deck", KIT_DEFAULTS["drc_deck"]), "drc_deck")
    klayout_tech = resolve.path(data.get("klayout_tech", KIT_DEFAULTS["klayout_tech"]), "klayout_tech")

    modes = []
    for entry in data["mode"]:
        subject = f"mode {entry['name']}"
        modes.append(ModeConfig(entry["name"],
                                [resolve.path(item, subject) for item in entry["sdc"]]))

    corners = []
    for entry in data["corner"]:
        subject = f"corner {entry['name']}"
        liberty = resolve.patterns(entry["liberty"], subject, "liberty pattern matches no file")
        spef = entry.get("spef")
        corners.append(CornerConfig(**{**entry, "liberty": liberty,
                                       "spef": resolve.path(spef, subject) if spef else None}))

    synchronizers = [SynchronizerConfig(**entry) for entry in data.get("synchronizer", [])]

    config = Config(
        path=path,
        database=database, netlist=netlist, top=data["top"], lef=lef,
        output=output, rcx_rules=rcx_rules, wire_rc=wire_rc, drc_deck=drc_deck, klayout_tech=klayout_tech,
        modes=modes, corners=corners, synchronizers=synchronizers,
        **{table: _table(data, table) for table in TABLE_RECORDS},
        shown=resolve.shown)

    # The deck check is on by default where the deck exists
    if config.layout.deck_check is None:
        config.layout.deck_check = _readable(config.drc_deck)

    # Turn of the large scratch sessions, shared by every run of the machine
    configured = config.run.turn_lock
    if configured is not None and not configured.strip():
        raise InputError("run.turn_lock", "empty path")
    variable = bool(environ.get(VARIABLE))
    locked = lock_path(configured, environ)
    if locked is not None:
        locked = str(_absolute(locked, Path.cwd() if variable else base))
    config.run.turn_lock = OFF if locked is None else locked
    subject = VARIABLE if variable else "run.turn_lock"

    # Files
    if check_files:
        _check_files(config)
        if locked is not None:
            try:
                os.close(open_lock(config.run.turn_lock))
            except TurnError as error:
                raise InputError(subject, str(error)) from None

    # Roles
    for role in ("slow", "fast"):
        if not any(corner.role == role for corner in corners):
            raise InputError("config", f"no corner of role {role}")

    # Tolerance
    if config.acceptance.tolerance_ps > TOLERANCE_LIMIT:
        raise InputError("acceptance.tolerance_ps",
                         f"{_number(config.acceptance.tolerance_ps)} is over "
                         f"{_number(TOLERANCE_LIMIT)}")

    # Output folder
    for label, input_path in config.input_files():
        if _inside(input_path, output):
            raise InputError("output", f"holds the input {label}")

    # SPEF of every corner
    for corner in corners:
        if corner.spef is None:
            raise InputError(f"corner {corner.name}", "no spef given")

    return config


# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------

_BUS_BITS = r"(?:\\?\[\d+\\?\])+"


def _pattern(pattern: str) -> str:
    return ".*".join(re.escape(part) for part in pattern.split("*"))


def name_matches(pattern: str, name: str) -> bool:
    """Match a database name against a pattern with * and bus names."""
    body = _pattern(pattern)
    if re.fullmatch(body, name):
        return True
    if pattern.endswith("]"):
        return False
    return re.fullmatch(body + _BUS_BITS, name) is not None


def master_matches(patterns: list[str], master: str) -> bool:
    """True if the master name matches any of the * patterns."""
    return any(re.fullmatch(_pattern(pattern), master) for pattern in patterns)
