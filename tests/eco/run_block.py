#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_block.py  Runs tregaron-eco on a block and judges the result
# ------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import signal
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
JUDGE = ROOT / "tests" / "judge" / "judge.py"
sys.path.insert(0, str(JUDGE.parent))

import judge as judge_script  # noqa: E402

STEPS = ("check", "run", "replay", "signoff_start", "signoff_result",
         "judge_start", "judge_result", "judge_compare")


class BlockError(Exception):
    """A block description that cannot be used."""


# ------------------------------------------------------------------
# Description
# ------------------------------------------------------------------

def load(path):
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    for key in ("tool", "start", "output", "signoff", "judge", "expected", "limits"):
        if key not in data:
            raise BlockError(f"{path}: no [{key}] or {key} key")
    for key in ("start", "result", "checks"):
        if key not in data["signoff"]:
            raise BlockError(f"{path}: [signoff] needs {key}")
    if "config" not in data["judge"]:
        raise BlockError(f"{path}: [judge] needs config")
    check_expected(path, data["expected"])
    repeat = data.get("repeat")
    if repeat is not None:
        missing = {"output", "hash_seeds", "timer_threads"} - set(repeat)
        if missing:
            raise BlockError(f"{path}: [repeat] needs {', '.join(sorted(missing))}")
        seeds = repeat["hash_seeds"]
        if len(seeds) != 2 or len(set(seeds)) != 2:
            raise BlockError(f"{path}: [repeat] hash_seeds must be two different seeds")
    return data


# Keys of a listed miss beside bar and scenario, by bar; the last is its figure
MISS_KEYS = {"hold": ("endpoint", "slack_ps"), "setup": ("endpoint", "slack_ps"),
             "tns": ("tns_ps",), "wns": ("wns_ps",)}


def check_expected(path, expected):
    if "judge_fails" in expected:
        raise BlockError(f"{path}: [expected] judge_fails is no longer read; give each miss as [[expected.miss]]")
    unknown = set(expected) - {"tool_status", "miss_fails", "reason", "miss"}
    if unknown:
        raise BlockError(f"{path}: unknown keys in [expected]: {', '.join(sorted(unknown))}")
    misses = expected.get("miss", [])
    if not isinstance(misses, list) or not all(isinstance(miss, dict) for miss in misses):
        raise BlockError(f"{path}: [expected] miss must be an array of tables ([[expected.miss]])")
    reason = expected.get("reason")
    if misses and not (isinstance(reason, str) and reason.strip()):
        raise BlockError(f"{path}: [expected] needs a reason where a miss is listed")

    listed = set()
    for number, miss in enumerate(misses, 1):
        where = f"{path}: miss {number}"
        bar = miss.get("bar")
        if not isinstance(bar, str) or bar not in MISS_KEYS:
            raise BlockError(f"{where}: bar {bar!r} is not one of {', '.join(MISS_KEYS)}")
        keys = {"bar", "scenario", *MISS_KEYS[bar]}
        unknown = set(miss) - keys
        if unknown:
            raise BlockError(f"{where}: unknown keys in a {bar} miss: {', '.join(sorted(unknown))}")
        missing = keys - set(miss)
        if missing:
            raise BlockError(f"{where}: a {bar} miss needs {', '.join(sorted(missing))}")
        for key in ("scenario", "endpoint"):
            if key in miss and not (isinstance(miss[key], str) and miss[key]):
                raise BlockError(f"{where}: {key} must be a name")
        figure_key = MISS_KEYS[bar][-1]
        figure = miss[figure_key]
        # TOML's booleans parse as int, and inf or nan would let any figure pass
        if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not math.isfinite(figure):
            raise BlockError(f"{where}: {figure_key} must be a number")
        if figure >= 0:
            raise BlockError(f"{where}: {figure_key} must be negative")
        key = (bar, miss["scenario"], miss.get("endpoint"))
        if key in listed:
            raise BlockError(f"{where}: {' '.join(part for part in key if part)} is listed twice")
        listed.add(key)


# ------------------------------------------------------------------
# Repeat
# ------------------------------------------------------------------

# Keys of the tool's configuration that hold paths, relative to its folder
PATH_KEYS   = ("database", "netlist", "output", "rcx_rules", "wire_rc", "drc_deck", "klayout_tech")
ENTRY_PATHS = {"mode": ("sdc",), "corner": ("liberty", "spef")}


def repeat_config(tool, output, timer_threads, folder):
    """A copy of the tool's configuration that writes to output, with another timer thread count."""
    source = ROOT / tool
    data = tomllib.loads(source.read_text())

    def absolute(text):
        if text.startswith("$") or os.path.isabs(text):
            return text
        return os.path.normpath(source.parent / text)

    for key in PATH_KEYS:
        if key in data:
            data[key] = absolute(data[key])
    data["lef"] = [absolute(text) for text in data.get("lef", [])]
    for table, keys in ENTRY_PATHS.items():
        for entry in data.get(table, []):
            for key in keys:
                if isinstance(entry.get(key), list):
                    entry[key] = [absolute(text) for text in entry[key]]
                elif key in entry:
                    entry[key] = absolute(entry[key])
    data["output"] = str(ROOT / output)
    data.setdefault("run", {})["timer_threads"] = int(timer_threads)
    path = folder / "repeat.toml"
    path.write_text(f"# Written by tests/eco/run_block.py from {tool} for the repeat run\n" + toml_text(data))
    return path


# Report sections that two runs of one start must give equally, and the
# keys inside them that hold times
COMPARED_SECTIONS = ("summary", "violations", "changes", "ledger", "rounds")
TIME_KEYS         = ("seconds", "deck_checks", "started", "run_time")


def without_times(value):
    """A report section with every time removed (keys in TIME_KEYS or ending in _s)."""
    if isinstance(value, dict):
        return {key: without_times(item) for key, item in value.items()
                if key not in TIME_KEYS and not key.endswith("_s")}
    if isinstance(value, list):
        return [without_times(item) for item in value]
    return value


def compare_runs(first, second):
    """Problems of a repeat: change lists that are not byte-equal, reports that differ apart
    from times, and rounds of either run that stopped on their wall-clock limit or give no stop."""
    problems = []
    reports = []
    for folder in (first, second):
        report = Path(folder) / "report.json"
        try:
            data = json.loads(report.read_text())
            rounds = data.get("rounds")
        except (OSError, ValueError) as error:
            problems.append(f"repeat: {report} unreadable: {error}")
            continue
        reports.append(data)
        if not rounds:
            problems.append(f"repeat: {report} holds no round")
            continue
        for item in rounds:
            stop = item.get("stop")
            if stop is None:
                problems.append(f"repeat: round {item.get('number')} of {folder} gives no stop")
            elif stop == "wall_clock":
                problems.append(f"repeat: round {item.get('number')} of {folder} stopped on its wall-clock limit")
    if len(reports) == 2:
        for section in COMPARED_SECTIONS:
            missing = [folder for folder, data in zip((first, second), reports) if section not in data]
            if missing:
                problems.append(f"repeat: report of {missing[0]} lacks its {section} section")
            elif without_times(reports[0][section]) != without_times(reports[1][section]):
                problems.append(f"repeat: reports differ in their {section} section apart from times")
    try:
        lists = [(Path(folder) / "changes.tcl").read_bytes() for folder in (first, second)]
    except OSError as error:
        problems.append(f"repeat: change list missing: {error}")
        return problems
    if lists[0] != lists[1]:
        lines = [text.decode("utf-8", "replace").splitlines() for text in lists]
        index = next((number for number, (one, other) in enumerate(zip(*lines)) if one != other),
                     min(len(lines[0]), len(lines[1])))
        shown = [part[index][:120] if index < len(part) else "(end of file)" for part in lines]
        problems.append(f"repeat: change lists differ from line {index + 1}: {shown[0]!r} against {shown[1]!r}")
    return problems


def wall_clock_rounds(report):
    """Problems for the rounds of a run that stopped on their wall-clock limit."""
    try:
        rounds = json.loads(Path(report).read_text()).get("rounds") or []
    except (OSError, ValueError):
        return []
    return [f"run: round {item.get('number')} stopped on its wall-clock limit, so the result does not repeat"
            for item in rounds if item.get("stop") == "wall_clock"]


# Listed figures are copied from the judgement, which prints hundredths of a ps
TOLERANCE_PS = 0.005


def miss_line(bar, scenario, endpoint, what, listed=None, found=None):
    """One problem of the judgement, naming the bar, scenario, endpoint and both figures where known."""
    figures = [f"{label} {value:.2f} ps" for label, value in (("listed", listed), ("result", found))
               if value is not None]
    place = f"{bar} {scenario}" + (f" at {endpoint}" if endpoint else "")
    return f"judge: bar {place} {what}" + (f" ({', '.join(figures)})" if figures else "")


def read_result(result):
    """The judge's result, given loaded or as its path, and a problem where it cannot be read."""
    if result is None or isinstance(result, dict):
        return result, []
    try:
        return judge_script.load_result(result), []
    except judge_script.JudgeError as error:
        return None, [f"judge: {error}"]


def endpoint_slack(result, scenario, endpoint, side):
    entry = result["scenarios"][scenario]["endpoints"].get(endpoint, {}).get(side)
    return None if entry is None else entry["slack_ps"]


def miss_problems(failed_bars, misses, result):
    """Failed bars and failing endpoints that the list does not cover, and listed misses
    that did not happen or are worse than their figure."""
    problems = []
    listed = {}
    for miss in misses:
        listed.setdefault((miss["bar"], miss["scenario"]), {})[miss.get("endpoint")] = miss
    failed = []
    for label in failed_bars:
        bar, _, scenario = label.partition(" ")
        if bar in ("hold", "tns", "wns") and scenario:
            failed.append((bar, scenario))
        else:
            problems.append(f"judge: bar {label} failed, and only hold, setup, tns and wns misses can be listed")

    if result is None:
        problems += [miss_line(bar, scenario, None, "failed and is not listed")
                     for bar, scenario in failed if (bar, scenario) not in listed]
        if misses:
            problems.append("judge: the judge's result was not read, so the listed misses cannot be checked")
        return problems
    scenarios, unfixable = result["scenarios"], result["unfixable"]

    # Failures outside the list
    setup_judged = set()
    for bar, scenario in failed:
        if scenario not in scenarios:
            problems.append(f"judge: bar {bar} {scenario} failed, and the judge's result holds no {scenario}")
            continue
        figures = scenarios[scenario]
        if bar == "hold":
            pins = [pin for pin, entry in figures["endpoints"].items()
                    if "hold" in entry and entry["hold"]["slack_ps"] < 0 and pin not in unfixable]
            if not pins:
                problems.append(f"judge: bar hold {scenario} failed, and the judge's result holds no failing "
                                "hold endpoint there")
            for pin in pins:
                if pin not in listed.get(("hold", scenario), {}):
                    problems.append(miss_line("hold", scenario, pin, "failed and is not listed",
                                              found=figures["endpoints"][pin]["hold"]["slack_ps"]))
            continue
        if (bar, scenario) not in listed:
            problems.append(miss_line(bar, scenario, None, "failed and is not listed", found=figures[f"{bar}_ps"]))

        # Failing setup endpoints need listing only where the scenario's TNS or WNS bar fails
        if scenario in setup_judged:
            continue
        setup_judged.add(scenario)
        for pin, entry in figures["endpoints"].items():
            if "setup" in entry and entry["setup"]["slack_ps"] < 0 and pin not in listed.get(("setup", scenario), {}):
                problems.append(miss_line("setup", scenario, pin, "failed and is not listed",
                                          found=entry["setup"]["slack_ps"]))

    # Listed misses
    for miss in misses:
        bar, scenario, endpoint = miss["bar"], miss["scenario"], miss.get("endpoint")
        figure = miss[MISS_KEYS[bar][-1]]
        if scenario not in scenarios:
            problems.append(miss_line(bar, scenario, endpoint, "is listed, and the judge's result holds no "
                                      f"{scenario}", figure))
            continue
        if endpoint is None:
            found = scenarios[scenario][f"{bar}_ps"]
            happened = (bar, scenario) in failed
        else:
            found = endpoint_slack(result, scenario, endpoint, bar)
            if found is None:
                problems.append(miss_line(bar, scenario, endpoint, f"is listed, and the judge's result holds no "
                                          f"{bar} check at that endpoint", figure))
                continue
            if bar == "hold" and endpoint in unfixable:
                problems.append(miss_line(bar, scenario, endpoint, "is listed, and the judge excuses it as "
                                          "unfixable; remove it from the list", figure, found))
                continue
            happened = found < 0
        if not happened:
            problems.append(miss_line(bar, scenario, endpoint, "is listed as failing but passed; "
                                      "remove it from the list", figure, found))
        elif found < figure - TOLERANCE_PS:
            problems.append(miss_line(bar, scenario, endpoint, "is worse than listed", figure, found))
    return problems


def missed_bars(failed_bars, misses, result):
    """Listed misses that happened, as bar and scenario: a failed hold, tns or wns bar, or a failing setup endpoint."""
    missed = set()
    for miss in misses:
        label = f"{miss['bar']} {miss['scenario']}"
        if miss["bar"] != "setup":
            if label in failed_bars:
                missed.add(label)
        elif result is not None and miss["scenario"] in result["scenarios"]:
            slack = endpoint_slack(result, miss["scenario"], miss["endpoint"], "setup")
            if slack is not None and slack < 0:
                missed.add(label)
    return sorted(missed)


def verdict(statuses, failed_bars, expected, failed_steps=(), result=None):
    """Unexpected outcomes of a run, given the expected tool status, the listed misses and the judge's result."""
    problems = []
    # Status 1 stands for missed bars and for failed steps alike, and
    # only missed bars may be listed
    for failed in failed_steps:
        problems.append(f"run: step {failed.get('step')} failed in round {failed.get('round')}: {failed.get('detail')}")
    for step in STEPS:
        if step not in statuses:
            problems.append(f"{step}: did not run")
    tool_status = statuses.get("run")
    if tool_status is not None and tool_status != expected.get("tool_status", 0):
        problems.append(f"run: exit status {tool_status}, expected {expected.get('tool_status', 0)}")
    for step in STEPS:
        if step in ("run", "judge_compare") or step not in statuses:
            continue
        if statuses[step] != 0:
            problems.append(f"{step}: exit status {statuses[step]}")
    if statuses.get("judge_compare") not in (None, 0, 1):
        problems.append(f"judge_compare: exit status {statuses['judge_compare']}")
    # Bars are known only from a comparison that ran
    if statuses.get("judge_compare") not in (0, 1):
        return problems
    result, unread = read_result(result)
    return problems + unread + miss_problems(failed_bars, expected.get("miss", []), result)


def outcome(problems, failed_bars, expected, result=None):
    """Exit status and closing lines: a listed miss is expected, and fails the target unless the block says not.

    A block whose description sets miss_fails = false ends with status 0
    on listed misses alone, as a test marked as an expected failure does,
    and still prints RUN_BLOCK MISS with every missed bar."""
    lines = []
    missed = missed_bars(failed_bars, expected.get("miss", []), read_result(result)[0])
    for bar in missed:
        lines.append(f"run_block: bar {bar} missed, as listed ({expected.get('reason', 'no reason given')})")
    if problems:
        lines.append("RUN_BLOCK FAIL")
    elif missed:
        lines.append("RUN_BLOCK MISS: " + ", ".join(missed))
    else:
        lines.append("RUN_BLOCK PASS")
    fails = bool(problems) or (bool(missed) and expected.get("miss_fails", True))
    return (1 if fails else 0), lines


def unchanged_result(changes):
    """True where a change list's finish line gives the netlist and wiring digests of its begin line."""
    try:
        text = Path(changes).read_text()
    except (OSError, ValueError):
        return False

    def digest(words, option):
        value = words[words.index(option) + 1:][:1] if option in words else []
        return value[0] if value and not value[0].startswith("-") else None

    digests = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in ("eco::begin", "eco::finish"):
            pair = (digest(words, "-netlist"), digest(words, "-wiring"))
            digests[words[0]] = pair if all(pair) else None
    begin, finish = digests.get("eco::begin"), digests.get("eco::finish")
    return begin is not None and begin == finish


# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

def run_step(name, command, log_folder, timeout, env=None):
    started = time.monotonic()
    log = log_folder / f"{name}.log"
    with open(log, "w") as stream:
        stream.write("$ " + " ".join(str(word) for word in command) + "\n")
        stream.flush()
        # A step runs in a session of its own, so that a time-out stops the
        # openroad sessions it started too and not the step's process alone
        process = subprocess.Popen([str(word) for word in command], cwd=ROOT, stdout=stream,
                                   stderr=subprocess.STDOUT, env=env, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            stream.write(f"\nrun_block: time-out after {timeout} s\n")
            status = -1
    seconds = time.monotonic() - started
    print(f"run_block: {name:<15} exit {status:3d}  {seconds:8.1f} s  ({log})", flush=True)
    return status, seconds


def failed_bars(log):
    lines = [line for line in log.read_text().splitlines() if line.startswith("JUDGE ")]
    if not lines:
        return None
    last = lines[-1]
    if last == "JUDGE PASS":
        return []
    if not last.startswith("JUDGE FAIL: "):
        return None
    return [bar.strip() for bar in last[len("JUDGE FAIL: "):].split(",")]


def removed_start_cells(report):
    """Start cells that kept buffer removals take out of the layout."""
    data = json.loads(report.read_text())
    names = set()
    for change in data.get("changes", []):
        if change.get("status") != "kept" or change.get("kind") != "buffer_removal":
            continue
        names.update(edit["instance"] for edit in change.get("edits", []) if edit.get("op") == "remove")
    return sorted(names)


def shifted_cells(report):
    """Start cells that the tool's report gives as moved by kept shifts; none where it gives no figure."""
    data = json.loads(report.read_text())
    moved = (data.get("output") or {}).get("moved") or {}
    return int(moved.get("cells", 0))


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    raise BlockError(f"cannot write {value!r} in TOML")


def toml_text(data, prefix=""):
    """TOML of a parsed sign-off configuration: keys, then tables, then arrays of tables."""
    lines, tables, arrays = [], [], []
    for key, value in data.items():
        name = f"{prefix}{key}"
        if isinstance(value, dict):
            tables.append((name, value))
        elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
            arrays.append((name, value))
        else:
            bare = re.fullmatch(r"[A-Za-z0-9_-]+", key)
            lines.append(f"{key if bare else json.dumps(key)} = {toml_value(value)}")
    for name, value in tables:
        lines += ["", f"[{name}]"] + toml_text(value, f"{name}.").splitlines()
    for name, items in arrays:
        for item in items:
            lines += ["", f"[[{name}]]"] + toml_text(item, f"{name}.").splitlines()
    return "\n".join(lines) + ("\n" if lines else "")


def result_config(config, removed, folder, shifted=0):
    """The result's sign-off configuration, with removed start buffers excepted from frozen placement,
    and without frozen placement where the result holds a shift.

    Sign-off's frozen placement fails every start cell that is gone, and
    its [frozen] except list is the way to name the ones removed on
    purpose. Every other start cell is still held in place. A shift
    moves start cells by design, so the result is then judged with every
    other frozen item kept, and sign-off's placement check still judges
    legality. Included files cannot override one another, so that
    configuration is a whole copy of the block's."""
    path = folder / f"{Path(config).stem}.toml"
    if shifted:
        data = tomllib.loads((ROOT / config).read_text())
        frozen = data.setdefault("frozen", {})
        frozen["keep"] = [item for item in frozen.get("keep", []) if item != "placement"]
        if removed:
            frozen["except"] = list(removed)
        frozen["reason"] = (f"{shifted} start cells shifted by the tool's resizing with shifts"
                            + (", and start buffers taken off failing paths by its buffer removal" if removed else ""))
        data["name"] = Path(config).stem
        path.write_text(f"# Written by tests/eco/run_block.py from {config} and the tool's report\n"
                        + toml_text(data))
        return path.relative_to(ROOT)
    if not removed:
        path.unlink(missing_ok=True)
        return config
    names = ",\n".join(f"    {json.dumps(name)}" for name in removed)
    path.write_text(f"# Written by tests/eco/run_block.py from {config} and the tool's report\n"
                    f"include = [{json.dumps(str(config))}]\n"
                    f"name    = {json.dumps(Path(config).stem)}\n\n"
                    f"[frozen]\n"
                    f"reason = \"start buffers taken off failing paths by the tool's buffer removal\"\n"
                    f"except = [\n{names}\n]\n")
    return path.relative_to(ROOT)


def moved_agreement(report, judge_start, judge_result, signoff_report, frozen_run=True):
    """The start cells moved as the tool, the judge and sign-off give them, and a problem where they differ.

    Where frozen was not run because the result is the start itself, sign-off gives no count and the
    tool's and the judge's are compared alone."""
    figures, problems = {}, []
    try:
        figures["tool"] = shifted_cells(report)
        shifts = judge_script.shift_figures(judge_script.load_result(judge_start),
                                            judge_script.load_result(judge_result))
        if shifts is None:
            problems.append("moved cells: the judge's results hold no placement")
        else:
            figures["judge"] = shifts["moved"]
        if frozen_run:
            signoff = json.loads(Path(signoff_report).read_text()).get("figures", {})
            if "cells_moved" not in signoff:
                problems.append("moved cells: sign-off of the result gives no cells_moved (frozen not run)")
            else:
                figures["signoff"] = int(signoff["cells_moved"])
    except (OSError, ValueError, KeyError, judge_script.JudgeError) as error:
        problems.append(f"moved cells: {error}")
    if len(set(figures.values())) > 1:
        problems.append("moved cells differ: " + ", ".join(f"{name} {value}" for name, value in figures.items()))
    return figures, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Runs tregaron-eco on a routed block, replays its change "
                                                 "list, signs off and judges the start and the result.")
    parser.add_argument("block", nargs="?", help="block description (TOML)")
    parser.add_argument("--tool", default="tregaron-eco", help="tool command (default: tregaron-eco)")
    parser.add_argument("--compare", nargs=2, metavar="OUTPUT", type=Path,
                        help="compare two finished runs' output folders as the repeat does, and stop")
    options = parser.parse_args(argv)
    if options.compare:
        problems = compare_runs(*options.compare)
        for problem in problems:
            print(f"run_block: {problem}")
        print("REPEAT FAIL" if problems else "REPEAT PASS")
        return 1 if problems else 0
    if options.block is None:
        parser.error("a block description or --compare is needed")
    try:
        block = load(options.block)
    except (OSError, tomllib.TOMLDecodeError, BlockError) as error:
        print(f"run_block: error: {error}", file=sys.stderr)
        return 2

    limits = block["limits"]
    output = ROOT / block["output"]
    logs = output.parent / (output.name + "-check")
    logs.mkdir(parents=True, exist_ok=True)
    signoff = block["signoff"]
    signoff_start = ROOT / "build" / "signoff" / f"{output.name}-start"
    signoff_result = ROOT / "build" / "signoff" / f"{output.name}-result"
    judge_start = logs / "judge-start.json"
    judge_result = logs / "judge-result.json"
    statuses, seconds = {}, {}

    def step(name, command, timeout, env=None):
        statuses[name], seconds[name] = run_step(name, command, logs, timeout, env)
        return statuses[name]

    judge = [sys.executable, JUDGE, "measure", block["judge"]["config"]]

    # Sign-off and the judge on the start, beside the tool, since they
    # read nothing that the tool writes
    def measure_start():
        if step("signoff_start", ["signoff", "run", signoff["start"], "--only", "timing",
                                  "--out", signoff_start], limits["signoff_s"]) == 0:
            step("judge_start", judge + ["--signoff-out", signoff_start, "--out", judge_start],
                 limits["judge_s"])

    start_branch = threading.Thread(target=measure_start)
    start_branch.start()

    # Tool, and its repeat beside it with another hash seed and timer thread count
    # A change list or report left by an earlier run must not stand in for this one's
    repeat = block.get("repeat")
    run_env = repeat_env = None
    if repeat is not None:
        for folder in (output, ROOT / repeat["output"]):
            for name in ("changes.tcl", "report.json"):
                (folder / name).unlink(missing_ok=True)
        run_env = dict(os.environ, PYTHONHASHSEED=str(repeat["hash_seeds"][0]))
        repeat_env = dict(os.environ, PYTHONHASHSEED=str(repeat["hash_seeds"][1]))
    repeat_branch = None
    if step("check", [options.tool, "check", block["tool"]], limits["check_s"]) == 0:
        if repeat is not None:
            copy = repeat_config(block["tool"], repeat["output"], repeat["timer_threads"], logs)
            repeat_branch = threading.Thread(target=step, args=("repeat", [options.tool, "run", copy],
                                                                limits["run_s"], repeat_env))
            repeat_branch.start()
        step("run", [options.tool, "run", block["tool"]], limits["run_s"], run_env)
    if repeat_branch is not None:
        repeat_branch.join()
    if (output / "changes.tcl").is_file():
        step("replay", [options.tool, "replay", output / "changes.tcl", block["start"], logs / "replay.odb"],
             limits["replay_s"])

    # Sign-off and the judge on the result
    frozen_skipped = False
    if (output / "final.odb").is_file():
        config = signoff["result"]
        if (output / "report.json").is_file():
            config = result_config(signoff["result"], removed_start_cells(output / "report.json"), logs,
                                   shifted_cells(output / "report.json"))
        checks = signoff["checks"]
        if unchanged_result(output / "changes.tcl") and "frozen" in checks.split(","):
            frozen_skipped = True
            checks = ",".join(group for group in checks.split(",") if group != "frozen")
            print("run_block: the tool kept no change, so its result is the start itself, which sign-off's "
                  "frozen group refuses to compare with itself; frozen is not run on the result", flush=True)
        step("signoff_result", ["signoff", "run", config, "--only", checks,
                                "--out", signoff_result], limits["signoff_s"])
    if statuses.get("signoff_result") == 0:
        step("judge_result", judge + ["--signoff-out", signoff_result, "--out", judge_result], limits["judge_s"])
    start_branch.join()
    bars = []
    if statuses.get("judge_start") == 0 and statuses.get("judge_result") == 0:
        step("judge_compare", [sys.executable, JUDGE, "compare", judge_start, judge_result,
                               "--report", logs / "judgement.md"], limits["judge_s"])
        bars = failed_bars(logs / "judge_compare.log")
        if bars is None:
            statuses["judge_compare"] = 2
            bars = []

    # Start cells moved, as the tool, the judge and sign-off count them
    moved_problems = []
    if statuses.get("judge_compare") in (0, 1) and statuses.get("signoff_result") in (0, 1):
        figures, moved_problems = moved_agreement(output / "report.json", judge_start, judge_result,
                                                  signoff_result / "report.json", not frozen_skipped)
        print("run_block: start cells moved: " + ", ".join(f"{name} {value}" for name, value in figures.items()),
              flush=True)

    # Verdict
    failed_steps = []
    if (output / "report.json").is_file():
        try:
            failed_steps = json.loads((output / "report.json").read_text())["status"].get("failed", [])
        except (OSError, ValueError, KeyError, AttributeError) as error:
            failed_steps = [{"step": "report", "round": None, "detail": f"report.json unreadable: {error}"}]
    problems = verdict(statuses, bars, block["expected"], failed_steps, judge_result) + moved_problems
    problems += wall_clock_rounds(output / "report.json")
    if repeat is not None:
        if "repeat" not in statuses:
            problems.append("repeat: did not run")
        else:
            if statuses["repeat"] != block["expected"].get("tool_status", 0):
                problems.append(f"repeat: exit status {statuses['repeat']}, "
                                f"expected {block['expected'].get('tool_status', 0)}")
            problems += compare_runs(output, ROOT / repeat["output"])
    summary = {"block": options.block, "statuses": statuses, "seconds": {k: round(v, 1) for k, v in seconds.items()},
               "failed_bars": bars, "expected": block["expected"], "problems": problems}
    (logs / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    for problem in problems:
        print(f"run_block: {problem}")

    status, lines = outcome(problems, bars, block["expected"], judge_result)
    for line in lines:
        print(line)
    return status

if __name__ == "__main__":
    sys.exit(main())
