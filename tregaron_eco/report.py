# ------------------------------------------------------------------
# report.py  report.json and report.txt
# ------------------------------------------------------------------

from __future__ import annotations

import hashlib
import json
import math
import shlex
import textwrap
from dataclasses import dataclass, field
from datetime import datetime, timezone
from pathlib import Path
from typing import Any

from tregaron_eco.reasons import Reason

WIDTH = 100

KEYS = ("tool", "status", "inputs", "scenarios", "protected", "summary",
        "violations", "changes", "ledger", "rounds", "output", "resources")

# Counts of a setup candidate kind in the order report.txt gives them
TRIAL_COUNTS = ("accepted", "worse", "met", "wns", "no_gain", "error", "guarded")


def sha256_file(path: str | Path) -> str:
    """SHA-256 in hex of a file's bytes."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc_now() -> str:
    """Current time in UTC, ISO 8601."""
    return datetime.now(timezone.utc).isoformat(timespec="seconds")


@dataclass
class Report:
    """The twelve sections of report.json, each plain JSON data."""
    tool:       dict[str, Any] = field(default_factory=dict)
    status:     dict[str, Any] = field(default_factory=dict)
    inputs:     dict[str, Any] = field(default_factory=dict)
    scenarios:  list[dict[str, Any]] = field(default_factory=list)
    protected:  dict[str, Any] = field(default_factory=dict)
    summary:    list[dict[str, Any]] = field(default_factory=list)
    violations: list[dict[str, Any]] = field(default_factory=list)
    changes:    list[dict[str, Any]] = field(default_factory=list)
    ledger:     dict[str, Any] = field(default_factory=dict)
    rounds:     list[dict[str, Any]] = field(default_factory=list)
    output:     dict[str, Any] = field(default_factory=dict)
    resources:  dict[str, Any] = field(default_factory=dict)

    def to_json(self) -> dict[str, Any]:
        """The report.json object, keys in the order of section 4.7."""
        return {key: _plain(getattr(self, key)) for key in KEYS}

    @classmethod
    def from_json(cls, data: dict[str, Any]) -> Report:
        """Build from a report.json object."""
        unknown = sorted(set(data) - set(KEYS))
        if unknown:
            raise ValueError(f"unknown report keys {', '.join(unknown)}")
        return cls(**{key: data[key] for key in KEYS if key in data})

    def text(self) -> str:
        """report.txt, at most 100 columns wide."""
        return render_text(self.to_json())

    def write(self, folder: str | Path) -> tuple[Path, Path]:
        """Write report.json and report.txt into folder; returns their paths."""
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        json_path = folder / "report.json"
        text_path = folder / "report.txt"
        json_path.write_text(json.dumps(self.to_json(), indent=1, allow_nan=False) + "\n",
                             encoding="utf-8")
        text_path.write_text(self.text(), encoding="utf-8")
        return json_path, text_path


def _plain(value: Any) -> Any:
    if hasattr(value, "to_json"):
        return _plain(value.to_json())
    if isinstance(value, dict):
        return {str(key): _plain(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [_plain(item) for item in value]
    if isinstance(value, Path):
        return str(value)
    if isinstance(value, float) and not math.isfinite(value):
        return None
    return value


def tool_section(version: str, command: list[str] | str, config: str,
                 start: str, run_time_s: float) -> dict[str, Any]:
    """The tool section."""
    if isinstance(command, str):
        command = shlex.split(command)
    return {"version": version, "command": list(command), "config": str(config),
            "start": start, "run_time_s": float(run_time_s)}


def status_section(status: int, message: str,
                   failed: list[dict[str, Any]] | None = None) -> dict[str, Any]:
    """The status section; failed holds {step, round, detail}."""
    if status not in (0, 1, 2):
        raise ValueError(f"exit status {status} is not 0, 1 or 2")
    steps = []
    for item in failed or []:
        missing = {"step", "round", "detail"} - set(item)
        if missing:
            raise ValueError(f"failed step without {', '.join(sorted(missing))}")
        steps.append({"step": item["step"], "round": item["round"], "detail": item["detail"]})
    return {"status": status, "message": message, "failed": steps}


def summary_entry(scenario: str, start: dict[str, Any], end: dict[str, Any]) -> dict[str, Any]:
    """One scenario's summary from start and end figures {wns, tns, hold, electrical}."""
    def figures(values: Any) -> dict[str, Any]:
        values = _plain(values)
        return {"wns": float(values.get("wns", 0.0)), "tns": float(values.get("tns", 0.0)),
                "hold": int(values.get("hold", 0)),
                "electrical": int(values.get("electrical", 0))}
    return {"scenario": scenario, "start": figures(start), "end": figures(end)}


# ------------------------------------------------------------------
# report.txt
# ------------------------------------------------------------------

def _number(value: Any, digits: int = 1) -> str:
    if value is None:
        return "-"
    if isinstance(value, bool):
        return "yes" if value else "no"
    if isinstance(value, int):
        return str(value)
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def _wrap(line: str, indent: str = "    ") -> list[str]:
    if len(line) <= WIDTH:
        return [line]
    lead = line[:len(line) - len(line.lstrip())]
    return textwrap.wrap(line, WIDTH, initial_indent="", subsequent_indent=lead + indent,
                         break_long_words=True, break_on_hyphens=False) or [line[:WIDTH]]


def _table(header: list[str], rows: list[list[str]]) -> list[str]:
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def _status_lines(report: dict[str, Any]) -> list[str]:
    status = report.get("status") or {}
    lines = [f"status {status.get('status', '-')}: {status.get('message', '')}".rstrip()]
    for item in status.get("failed") or []:
        lines.append(f"  failed step {item.get('step')} in round {item.get('round')}: "
                     f"{item.get('detail')}")
    tool = report.get("tool") or {}
    if tool:
        lines.append(f"tregaron-eco {tool.get('version', '')}, started {tool.get('start', '-')}, "
                     f"run time {_number(tool.get('run_time_s'), 0)} s")
    turn = (report.get("resources") or {}).get("turn")
    if turn:
        lines.append(f"turn {turn.get('lock', '-')}: {_number(turn.get('sessions'))} sessions waited "
                     f"{_number(turn.get('wait_s'))} s")
    return lines


def _summary_lines(report: dict[str, Any]) -> list[str]:
    rows = []
    for entry in report.get("summary") or []:
        start, end = entry.get("start") or {}, entry.get("end") or {}
        rows.append([entry.get("scenario", "-"),
                     _number(start.get("wns")), _number(end.get("wns")),
                     _number(start.get("tns")), _number(end.get("tns")),
                     _number(start.get("hold")), _number(end.get("hold")),
                     _number(start.get("electrical")), _number(end.get("electrical"))])
    header = ["scenario", "WNS start", "WNS end", "TNS start", "TNS end",
              "hold start", "hold end", "elec start", "elec end"]
    return ["Scenarios (ps, counts)"] + _table(header, rows)


def _ledger_lines(report: dict[str, Any]) -> list[str]:
    rows = []
    for name, unit in (("area", "um2"), ("leakage", "pW")):
        record = (report.get("ledger") or {}).get(name)
        if not record:
            continue
        spent = record.get("spent") or {}
        refused = sum((record.get("refused") or {}).values())
        rows.append([f"{name} ({unit})", _number(record.get("start"), 3),
                     _number(record.get("limit"), 3), _number(record.get("hold_reserve"), 3),
                     _number(spent.get("electrical"), 3), _number(spent.get("setup"), 3),
                     _number(spent.get("hold"), 3), _number(record.get("now"), 3),
                     str(refused)])
    header = ["budget", "start", "allowance", "hold reserve", "electrical", "setup",
              "hold", "now", "refused"]
    return ["Ledger"] + _table(header, rows)


ROUTE_STEPS = ("def", "scratch", "load", "check", "deck", "turn")
ROUND_STEPS = ("deck", "recheck", "settle", "extract", "timing", "turn")


def _round_lines(report: dict[str, Any]) -> list[str]:
    lines = ["Rounds"]
    for item in report.get("rounds") or []:
        result = item.get("result", item.get("good"))
        if isinstance(result, bool):
            result = "good" if result else "not good"
        text = (f"  round {item.get('number', '-')} {item.get('kind', '-')}: "
                + (f"draws {_number(item.get('draws'))}, trials {_number(item.get('trials'))}, "
                   if "draws" in item else "")
                + f"candidates {_number(item.get('candidates'))}, "
                f"accepted {_number(item.get('accepted'))}, "
                f"reverted {_number(item.get('reverted'))}, "
                f"dropped {_number(item.get('dropped'))}, "
                f"routes {_number(item.get('route_attempts'))}, "
                + (f"settle steps {_number(item.get('settled'))}, " if item.get("settled") else "")
                + f"released {_number(item.get('released'))}, "
                f"moved {_number(item.get('moved'))} "
                f"(clock {_number(item.get('moved_clock'))}), "
                f"markers {_number(item.get('markers'))}, "
                f"{result or '-'}, "
                + (f"stopped on {item['stop']}, " if item.get("stop") else "")
                + f"{_number(item.get('run_time_s'), 0)} s")
        checks = item.get("deck_checks") or []
        if checks:
            text += ", deck checks " + ", ".join(
                f"{_number(check.get('seconds'))} s ({_number(check.get('markers'))} markers)" for check in checks)
        lines += _wrap(text)
        seconds = item.get("seconds")
        if seconds:
            routes = ", ".join(
                f"route {route.get('attempt', '-')} {_number(route.get('total'))} ("
                + " ".join(f"{step} {_number(route[step])}" for step in ROUTE_STEPS if step in route) + ")"
                for route in seconds.get("routes") or [])
            text = (f"    seconds: repair {_number(seconds.get('repair'))}, "
                    + (routes + ", " if routes else "")
                    + ", ".join(f"{step} {_number(seconds.get(step))}" for step in ROUND_STEPS))
            lines += _wrap(text)
        trials = setup_trials_text(item.get("setup_trials") or {})
        again = item.get("path_guard") or {}
        if again.get("trials"):
            trials += ("; " if trials else "") + (f"timed again path by path {again['trials']} "
                                                  f"(passed {again.get('passed', 0)})")
        if trials:
            lines += _wrap(f"    setup candidates: {trials}")
    return lines


def setup_trials_text(counts: dict[str, Any]) -> str:
    """The setup candidates tried and left out by kind, as one line of text."""
    tried, left = [], []
    for kind, entry in sorted(counts.items()):
        if entry.get("trialled"):
            outcomes = ", ".join(f"{name} {entry[name]}" for name in TRIAL_COUNTS if entry.get(name))
            tried.append(f"{kind} {entry['trialled']} ({outcomes})")
        refused = sum((entry.get("left_out") or {}).values())
        if refused:
            codes = ", ".join(f"{code} {number}" for code, number in sorted(entry["left_out"].items()))
            left.append(f"{kind} {refused} ({codes})")
    parts = (["tried " + ", ".join(tried)] if tried else []) + (["left out " + ", ".join(left)] if left else [])
    return "; ".join(parts)


def _violation_lines(report: dict[str, Any]) -> list[str]:
    groups: dict[str, list[dict[str, Any]]] = {}
    for item in report.get("violations") or []:
        if item.get("status") != "left":
            continue
        reason = item.get("reason") or {}
        groups.setdefault(reason.get("code", "no reason"), []).append(item)
    lines = ["Violations left"]
    if not groups:
        lines.append("  none")
    for code in sorted(groups):
        lines.append(f"  {code} ({len(groups[code])})")
        for item in groups[code]:
            reason = item.get("reason")
            figures = Reason.from_json(reason).text().split(": ", 1)[1] if reason else ""
            text = (f"    {item.get('kind')} {item.get('pin')} {item.get('scenario')} "
                    f"{_number(item.get('start'))} to {_number(item.get('now'))}"
                    + (f": {figures}" if figures else ""))
            lines += _wrap(text)
    return lines


def _change_lines(report: dict[str, Any]) -> list[str]:
    counts: dict[str, dict[int, int]] = {}
    rounds: set[int] = set()
    for item in report.get("changes") or []:
        kind, number = item.get("kind", "-"), int(item.get("round", 0))
        rounds.add(number)
        counts.setdefault(kind, {})
        counts[kind][number] = counts[kind].get(number, 0) + 1
    ordered = sorted(rounds)
    rows = [[kind] + [str(counts[kind].get(number, 0)) for number in ordered]
            + [str(sum(counts[kind].values()))] for kind in sorted(counts)]
    header = ["kind"] + [f"round {number}" for number in ordered] + ["total"]
    return ["Changes by kind and round"] + (_table(header, rows) if rows else ["  none"])


def _output_lines(report: dict[str, Any]) -> list[str]:
    output = report.get("output") or {}
    lines = ["Output"]
    if "round" in output:
        lines.append(f"  round {output.get('round')}, fall-back "
                     f"{_number(bool(output.get('fallback')))}, discarded rounds "
                     f"{' '.join(str(item) for item in output.get('discarded') or []) or 'none'}")
    moved = output.get("moved")
    if moved:
        lines.append(f"  start cells moved {moved.get('cells', 0)}, largest displacement "
                     f"{_number(moved.get('largest_um'), 3)} um or {_number(moved.get('largest_sites'), 2)} sites, "
                     f"against a bound of {moved.get('bound_sites')} sites "
                     f"({_number(moved.get('bound_um'), 3)} um)")
        for name, entry in (moved.get("instances") or {}).items():
            lines += _wrap(f"    {name} from {entry['from'][0]:.3f} {entry['from'][1]:.3f} "
                           f"to {entry['to'][0]:.3f} {entry['to'][1]:.3f}, {entry['um']:.3f} um")
    for name, path in (output.get("paths") or {}).items():
        lines += _wrap(f"  {name} {path}")
    for name, digest in (output.get("digests") or {}).items():
        lines += _wrap(f"  {name} digest {digest}")
    return lines


def render_text(report: dict[str, Any]) -> str:
    """report.txt from a report.json object."""
    sections = [_status_lines(report), _summary_lines(report), _ledger_lines(report),
                _round_lines(report), _violation_lines(report), _change_lines(report),
                _output_lines(report)]
    lines: list[str] = []
    for section in sections:
        if lines:
            lines.append("")
        for line in section:
            lines += _wrap(line)
    return "\n".join(lines) + "\n"
