# ------------------------------------------------------------------
# test_expected_misses.py  Listed misses of a block run
# ------------------------------------------------------------------

import contextlib
import json
import re
import sys
import types
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))

import run_block  # noqa: E402

judge = run_block.judge_script

REASON = "the failing paths' cells are SLVT already and their delay cells cost setup upstream"
OUTPUT = "build/eco/block"
TOLERANCE_PS = 0.005


# ------------------------------------------------------------------
# Calls into run_block
# ------------------------------------------------------------------

def fake_steps(tmp_path, baseline, result, tool_status, spoil):
    """A step runner that writes what the tools would: the judge's results, the real
    judge comparison of them, and the files that run_block reads after the tool and sign-off."""
    calls = []

    def step(name, command, log_folder, timeout, env=None):
        calls.append(name)
        words = [str(word) for word in command]
        out = Path(words[words.index("--out") + 1]) if "--out" in words else None
        if name == "run":
            output = tmp_path / OUTPUT
            output.mkdir(parents=True, exist_ok=True)
            (output / "changes.tcl").write_text("# no change\n")
            (output / "final.odb").write_bytes(b"")
            (output / "report.json").write_text(json.dumps(
                {"status": {"status": tool_status, "message": "", "failed": []}, "changes": [],
                 "rounds": [{"number": 1, "stop": "converged"}], "output": {"moved": {"cells": 0}}}))
            return tool_status, 0.0
        if name in ("signoff_start", "signoff_result"):
            out.mkdir(parents=True, exist_ok=True)
            (out / "report.json").write_text(json.dumps({"figures": {"cells_moved": 0}}))
        elif name == "judge_start":
            out.write_text(json.dumps(baseline))
        elif name == "judge_result":
            out.write_text(json.dumps(result))
        elif name == "judge_compare":
            with open(log_folder / "judge_compare.log", "w") as stream:
                with contextlib.redirect_stdout(stream), contextlib.redirect_stderr(stream):
                    status = judge.main(words[2:])
            if spoil:
                spoil(Path(words[4]))
            return status, 0.0
        return 0, 0.0

    return step, calls


def verdict_on_result(expected, failed_bars, result):
    # The judge's result goes last, as its path, as loaded, or None where main could not read it
    statuses = dict({step: 0 for step in run_block.STEPS}, judge_compare=1 if failed_bars else 0)
    return run_block.verdict(statuses, failed_bars, expected, [], result)


# ------------------------------------------------------------------
# Descriptions
# ------------------------------------------------------------------

BASE = f"""\
tool   = "tests/cases/fft/eco-ci.toml"
start  = "start.odb"
output = "{OUTPUT}"

[signoff]
start  = "signoff/start.toml"
result = "signoff/result.toml"
checks = "timing"

[judge]
config = "tests/cases/fft/judge-ci.toml"

[limits]
check_s   = 60
run_s     = 60
replay_s  = 60
signoff_s = 60
judge_s   = 60

"""


def expected(*misses, reason=REASON, **keys):
    lines = ["[expected]"] + [f"{key} = {json.dumps(value)}" for key, value in keys.items()]
    if reason is not None:
        lines.append(f"reason = {json.dumps(reason)}")
    return "\n".join(lines) + "\n" + "".join(misses)


def miss(**fields):
    return "\n[[expected.miss]]\n" + "".join(f"{key} = {json.dumps(value)}\n" for key, value in fields.items())


def hold_miss(scenario, endpoint, slack):
    return miss(bar="hold", scenario=scenario, endpoint=endpoint, slack_ps=slack)


def setup_miss(scenario, endpoint, slack):
    return miss(bar="setup", scenario=scenario, endpoint=endpoint, slack_ps=slack)


def tns_miss(scenario, figure):
    return miss(bar="tns", scenario=scenario, tns_ps=figure)


def wns_miss(scenario, figure):
    return miss(bar="wns", scenario=scenario, wns_ps=figure)


def load(tmp_path, text):
    path = tmp_path / "eco-check-block.toml"
    path.write_text(BASE + text)
    return run_block.load(path)


# ------------------------------------------------------------------
# Judge results
# ------------------------------------------------------------------

CORE = [f"u_core/acc_q[{index}]/D" for index in range(10)]
OUT = [f"u_out/data_q[{index}]/D" for index in range(9)]
PLACEMENT = {"def": "final.def", "site_um": 0.054, "cells": {"u_core/acc_q_0": [1.08, 2.16, "N"]}}


def scenario(name, endpoints, electrical=()):
    table = {pin: {side: {"slack_ps": slack, "kind": side} for side, slack in sides.items()}
             for pin, sides in endpoints.items()}
    setup = [sides["setup"] for sides in endpoints.values() if "setup" in sides]
    hold = [sides["hold"] for sides in endpoints.values() if "hold" in sides]
    mode, corner = name.split("/")
    return {"mode": mode, "corner": corner, "role": "slow" if corner == "SS" else "fast", "run_seconds": 0.0,
            "endpoints": dict(sorted(table.items())), "endpoint_count": len(table), "unconstrained_endpoints": 0,
            "tns_ps": round(sum(slack for slack in setup if slack < 0), 4) + 0.0,
            "wns_ps": min([0.0] + setup),
            "setup_failures": sum(1 for slack in setup if slack < 0),
            "hold_failures": sum(1 for slack in hold if slack < 0),
            "hold_tns_ps": round(sum(slack for slack in hold if slack < 0), 4) + 0.0,
            "hold_wns_ps": min([0.0] + hold),
            "electrical": list(electrical), "pointer_buses": {}}


def measured(scenarios, unfixable=None, area=1000.0, leakage=500.0):
    return {"format": judge.FORMAT, "top": "fft_ci", "config": "judge-ci.toml", "netlist": "final.v",
            "spef": {}, "sta_version": "test", "units": {"time": "ps"},
            "scenarios": scenarios,
            "block": {"area_um2": area, "leakage_nw": leakage, "corner": "FF", "cells": 100,
                      "standard_cells": 100, "vt_mix": {}},
            "pointer_buses": [], "unfixable": dict(unfixable or {}), "placement": PLACEMENT, "shift_sites": 4,
            "run_seconds": 0.0}


def timing(ss=None, ff=None, unfixable=None, electrical=(), area=1000.0):
    """A result of func/SS and func/FF: every core endpoint passes unless ss or ff says otherwise.
    The baseline's TNS at func/SS is -200 ps and its WNS -20 ps, so the TNS bar lies at -30 ps."""
    slow = {pin: {"setup": 3.0, "hold": 5.0} for pin in CORE}
    fast = {pin: {"setup": 40.0, "hold": 2.0} for pin in CORE}
    for table, changes in ((slow, ss), (fast, ff)):
        for pin, sides in (changes or {}).items():
            table[pin] = dict(table.get(pin, {}), **sides)
    return measured({"func/SS": scenario("func/SS", slow), "func/FF": scenario("func/FF", fast, electrical)},
                    unfixable, area)


def baseline():
    return measured({"func/SS": scenario("func/SS", {pin: {"setup": -20.0, "hold": 5.0} for pin in CORE}),
                     "func/FF": scenario("func/FF", {pin: {"setup": 40.0, "hold": 2.0} for pin in CORE})})


# ------------------------------------------------------------------
# Whole runs
# ------------------------------------------------------------------

@pytest.fixture
def block(tmp_path, monkeypatch, capsys):
    """Runs run_block's main on a description whose steps are faked, with the real judge comparison."""
    def run(text, result, start=None, tool_status=0, spoil=None):
        path = tmp_path / "eco-check-block.toml"
        path.write_text(BASE + text)
        step, calls = fake_steps(tmp_path, start or baseline(), result, tool_status, spoil)
        monkeypatch.setattr(run_block, "ROOT", tmp_path)
        monkeypatch.setattr(run_block, "run_step", step)
        status = run_block.main([str(path)])
        lines = capsys.readouterr().out.splitlines()
        return types.SimpleNamespace(status=status, lines=lines, closing=lines[-1] if lines else "", steps=calls)
    return run


def numbers(line):
    return [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?", line)]


def named(lines, *words, figures=()):
    """Whether one printed line holds every word and every figure."""
    return any(all(word in line for word in words)
               and all(any(abs(value - figure) < TOLERANCE_PS for value in numbers(line)) for figure in figures)
               for line in lines)


def missed(closing):
    assert closing.startswith("RUN_BLOCK MISS: "), closing
    return {bar.strip() for bar in closing[len("RUN_BLOCK MISS: "):].split(",")}


REMOVE = "listed as failing but passed; remove it from the list"


# ------------------------------------------------------------------
# Descriptions
# ------------------------------------------------------------------

def test_description_with_every_kind_of_miss_loads(tmp_path):
    data = load(tmp_path, expected(hold_miss("func/SS", "out_valid", -12.40),
                                   setup_miss("func/SS", "u_core.x_q/D", -3.10),
                                   tns_miss("func/SS", -45.00), wns_miss("func/SS", -20),
                                   tool_status=1, miss_fails=False))
    misses = data["expected"]["miss"]
    assert [item["bar"] for item in misses] == ["hold", "setup", "tns", "wns"]
    assert misses[0]["endpoint"] == "out_valid" and misses[0]["slack_ps"] == -12.40


def test_description_without_misses_needs_no_reason(tmp_path):
    load(tmp_path, expected(reason=None))
    load(tmp_path, expected(reason=None, tool_status=0, miss_fails=True))


BAD_DESCRIPTIONS = {
    "judge_fails listed": expected(judge_fails=["hold func/FF"]),
    "judge_fails empty": expected(judge_fails=[]),
    "judge_fails beside misses": expected(hold_miss("func/FF", "out_valid", -1.0), judge_fails=[]),
    "unknown key in expected": expected(misses_fail=False),
    "unknown key in a miss": expected(miss(bar="hold", scenario="func/FF", endpoint="out_valid", slack_ps=-1.0,
                                           corner="FF")),
    "hold without scenario": expected(miss(bar="hold", endpoint="out_valid", slack_ps=-1.0)),
    "hold without endpoint": expected(miss(bar="hold", scenario="func/FF", slack_ps=-1.0)),
    "hold without figure": expected(miss(bar="hold", scenario="func/FF", endpoint="out_valid")),
    "setup without endpoint": expected(miss(bar="setup", scenario="func/SS", slack_ps=-1.0)),
    "setup without figure": expected(miss(bar="setup", scenario="func/SS", endpoint="u_core.x_q/D")),
    "tns without scenario": expected(miss(bar="tns", tns_ps=-45.0)),
    "tns without figure": expected(miss(bar="tns", scenario="func/SS")),
    "tns with a slack for figure": expected(miss(bar="tns", scenario="func/SS", slack_ps=-45.0)),
    "wns without figure": expected(miss(bar="wns", scenario="func/SS")),
    "miss without bar": expected(miss(scenario="func/FF", endpoint="out_valid", slack_ps=-1.0)),
    "electrical bar": expected(miss(bar="electrical", scenario="func/FF", endpoint="out_valid", slack_ps=-1.0)),
    "area bar": expected(miss(bar="area", scenario="func/FF", endpoint="out_valid", slack_ps=-1.0)),
    "leakage bar": expected(miss(bar="leakage", scenario="func/FF", endpoint="out_valid", slack_ps=-1.0)),
    "bar with its scenario": expected(miss(bar="hold func/FF", scenario="func/FF", endpoint="out_valid",
                                           slack_ps=-1.0)),
    "positive slack": expected(hold_miss("func/FF", "out_valid", 1.5)),
    "zero slack": expected(hold_miss("func/FF", "out_valid", 0.0)),
    "positive setup slack": expected(setup_miss("func/SS", "u_core.x_q/D", 3)),
    "positive tns": expected(tns_miss("func/SS", 45.0)),
    "positive wns": expected(wns_miss("func/SS", 20)),
    "figure as text": expected(hold_miss("func/FF", "out_valid", "-12.40")),
    "figure as boolean": expected(miss(bar="hold", scenario="func/FF", endpoint="out_valid", slack_ps=False)),
    "hold listed twice": expected(hold_miss("func/FF", "out_valid", -1.0), hold_miss("func/FF", "out_valid", -2.0)),
    "setup listed twice": expected(setup_miss("func/SS", "u_core.x_q/D", -1.0),
                                   setup_miss("func/SS", "u_core.x_q/D", -1.0)),
    "tns listed twice": expected(tns_miss("func/SS", -45.0), tns_miss("func/SS", -50.0)),
    "wns listed twice": expected(wns_miss("func/SS", -20.0), wns_miss("func/SS", -20.0)),
    "no reason": expected(hold_miss("func/FF", "out_valid", -1.0), reason=None),
}


@pytest.mark.parametrize("text", list(BAD_DESCRIPTIONS.values()), ids=list(BAD_DESCRIPTIONS))
def test_bad_description_is_refused(tmp_path, text):
    with pytest.raises(run_block.BlockError):
        load(tmp_path, text)


def test_one_endpoint_may_be_listed_for_hold_setup_and_in_two_scenarios(tmp_path):
    load(tmp_path, expected(hold_miss("func/FF", "out_valid", -1.0), hold_miss("func/SS", "out_valid", -1.0),
                            setup_miss("func/FF", "out_valid", -1.0), tns_miss("func/SS", -45.0),
                            tns_miss("func/FF", -45.0)))


@pytest.mark.parametrize("name", ["judge_fails listed", "positive slack", "hold listed twice", "no reason"])
def test_bad_description_stops_before_anything_runs(block, name):
    run = block(BAD_DESCRIPTIONS[name], timing())
    assert run.status != 0
    assert run.steps == []


# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------

@pytest.mark.parametrize("miss_fails,status", [(False, 0), (True, 1), (None, 1)])
def test_listed_hold_endpoint_within_its_figure_is_a_miss(block, miss_fails, status):
    keys = {} if miss_fails is None else {"miss_fails": miss_fails}
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), **keys),
                timing(ff={"out_valid": {"hold": -12.40}}))
    assert run.closing.startswith("RUN_BLOCK MISS")
    assert "hold func/FF" in missed(run.closing)
    assert run.status == status


def test_unlisted_hold_endpoint_in_the_same_scenario_fails(block):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), miss_fails=False),
                timing(ff={"out_valid": {"hold": -12.40}, "u_out/take_q/D": {"hold": -1.25}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "hold", "func/FF", "u_out/take_q/D", figures=[-1.25])


def test_unlisted_hold_failure_in_another_scenario_fails(block):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), miss_fails=False),
                timing(ff={"out_valid": {"hold": -12.40}}, ss={"u_out/take_q/D": {"hold": -0.5}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "hold", "func/SS", "u_out/take_q/D")


@pytest.mark.parametrize("slack", [-12.41, -12.50, -30.0])
def test_listed_hold_endpoint_worse_than_its_figure_fails(block, slack):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), miss_fails=False),
                timing(ff={"out_valid": {"hold": slack}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "hold", "func/FF", "out_valid", figures=[-12.40, slack])


@pytest.mark.parametrize("slack", [-12.404, -12.40, -12.396, -3.0])
def test_listed_hold_endpoint_within_the_tolerance_is_a_miss(block, slack):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), miss_fails=False),
                timing(ff={"out_valid": {"hold": slack}}))
    assert run.closing.startswith("RUN_BLOCK MISS") and run.status == 0


def test_listed_hold_endpoint_that_passes_fails(block):
    # The hold bar still fails on the other listed endpoint
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), hold_miss("func/FF", "u_out/take_q/D", -2.0),
                         miss_fails=False),
                timing(ff={"out_valid": {"hold": -12.40}, "u_out/take_q/D": {"hold": 0.8}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "u_out/take_q/D", REMOVE)


def test_listed_hold_endpoint_fails_where_the_bar_passes(block):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), miss_fails=False),
                timing(ff={"out_valid": {"hold": 0.8}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "hold", "func/FF", "out_valid", REMOVE)


def test_listed_hold_endpoint_missing_from_the_result_fails(block):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), hold_miss("func/FF", "u_gone/q_reg/D", -1.0),
                         miss_fails=False),
                timing(ff={"out_valid": {"hold": -12.40}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "u_gone/q_reg/D")


def test_unfixable_hold_endpoints_need_no_listing(block):
    unfixable = {"u_sync/meta_q/D": "synchronizer flop, dont-touch"}
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), miss_fails=False),
                timing(ff={"out_valid": {"hold": -12.40}, "u_sync/meta_q/D": {"hold": -4.0}}, unfixable=unfixable))
    assert run.closing.startswith("RUN_BLOCK MISS") and run.status == 0
    run = block(expected(reason=None), timing(ff={"u_sync/meta_q/D": {"hold": -4.0}}, unfixable=unfixable))
    assert run.closing == "RUN_BLOCK PASS" and run.status == 0


# ------------------------------------------------------------------
# TNS and WNS
# ------------------------------------------------------------------

# Three failing endpoints at func/SS: TNS -45 ps fails its bar of -30 ps,
# and WNS -15 ps meets the baseline's -20 ps
TNS_FAILING = {CORE[0]: {"setup": -15.0}, CORE[1]: {"setup": -15.0}, CORE[2]: {"setup": -15.0}}
TNS_ENDPOINTS = [setup_miss("func/SS", pin, -15.0) for pin in CORE[:3]]

# One failing endpoint at func/SS: WNS -25 ps fails, TNS -25 ps meets -30 ps
WNS_FAILING = {CORE[0]: {"setup": -25.0}}
WNS_ENDPOINTS = [setup_miss("func/SS", CORE[0], -25.0)]


@pytest.mark.parametrize("figure", [-45.0, -45.004, -40.0])
def test_tns_within_its_figure_is_a_miss(block, figure):
    run = block(expected(tns_miss("func/SS", -45.0), *TNS_ENDPOINTS, miss_fails=False),
                timing(ss={pin: {"setup": -15.0} for pin in CORE[:2]} | {CORE[2]: {"setup": figure + 30.0}}))
    assert run.closing.startswith("RUN_BLOCK MISS") and run.status == 0
    assert "tns func/SS" in missed(run.closing)


def test_tns_worse_than_its_figure_fails(block):
    run = block(expected(tns_miss("func/SS", -44.99), *TNS_ENDPOINTS, miss_fails=False), timing(ss=TNS_FAILING))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "tns", "func/SS", figures=[-44.99, -45.0])


def test_tns_listed_but_passed_fails(block):
    run = block(expected(tns_miss("func/SS", -45.0), setup_miss("func/SS", CORE[0], -10.0), miss_fails=False),
                timing(ss={CORE[0]: {"setup": -10.0}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "tns", "func/SS", REMOVE)


def test_tns_failed_and_not_listed_fails(block):
    run = block(expected(*TNS_ENDPOINTS, miss_fails=False), timing(ss=TNS_FAILING))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "tns", "func/SS")


@pytest.mark.parametrize("slack", [-25.0, -25.004, -22.0])
def test_wns_within_its_figure_is_a_miss(block, slack):
    run = block(expected(wns_miss("func/SS", -25.0), setup_miss("func/SS", CORE[0], -25.0), miss_fails=False),
                timing(ss={CORE[0]: {"setup": slack}}))
    assert run.closing.startswith("RUN_BLOCK MISS") and run.status == 0
    assert "wns func/SS" in missed(run.closing)


def test_wns_worse_than_its_figure_fails(block):
    run = block(expected(wns_miss("func/SS", -24.0), setup_miss("func/SS", CORE[0], -26.0), miss_fails=False),
                timing(ss={CORE[0]: {"setup": -25.0}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "wns", "func/SS", figures=[-24.0, -25.0])


def test_wns_listed_but_passed_fails(block):
    run = block(expected(wns_miss("func/SS", -25.0), setup_miss("func/SS", CORE[0], -12.0), miss_fails=False),
                timing(ss={CORE[0]: {"setup": -12.0}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "wns", "func/SS", REMOVE)


def test_wns_failed_and_not_listed_fails(block):
    run = block(expected(*WNS_ENDPOINTS, miss_fails=False), timing(ss=WNS_FAILING))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "wns", "func/SS")


# ------------------------------------------------------------------
# Setup endpoints
# ------------------------------------------------------------------

def test_listed_setup_endpoint_within_its_figure_is_a_miss(block):
    # Neither bar of func/SS fails, and the listed endpoint still fails
    run = block(expected(setup_miss("func/SS", CORE[0], -3.10), miss_fails=False),
                timing(ss={CORE[0]: {"setup": -3.104}}))
    assert run.closing.startswith("RUN_BLOCK MISS") and run.status == 0
    run = block(expected(setup_miss("func/SS", CORE[0], -3.10)), timing(ss={CORE[0]: {"setup": -3.10}}))
    assert run.closing.startswith("RUN_BLOCK MISS") and run.status == 1


def test_listed_setup_endpoint_worse_than_its_figure_fails(block):
    run = block(expected(setup_miss("func/SS", CORE[0], -3.10), miss_fails=False),
                timing(ss={CORE[0]: {"setup": -3.12}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "setup", "func/SS", CORE[0], figures=[-3.10, -3.12])


def test_listed_setup_endpoint_that_passes_fails(block):
    run = block(expected(setup_miss("func/SS", CORE[0], -3.10), miss_fails=False),
                timing(ss={CORE[0]: {"setup": 0.5}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "setup", "func/SS", CORE[0], REMOVE)


def test_unlisted_setup_endpoint_passes_where_the_bars_pass(block):
    run = block(expected(reason=None), timing(ss={CORE[0]: {"setup": -5.0}}))
    assert run.closing == "RUN_BLOCK PASS" and run.status == 0


def test_unlisted_setup_endpoint_fails_where_tns_fails(block):
    run = block(expected(tns_miss("func/SS", -45.0), *TNS_ENDPOINTS[:2], miss_fails=False), timing(ss=TNS_FAILING))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "setup", "func/SS", CORE[2], figures=[-15.0])


def test_unlisted_setup_endpoint_fails_where_wns_fails(block):
    run = block(expected(wns_miss("func/SS", -25.0), *WNS_ENDPOINTS, miss_fails=False),
                timing(ss=dict(WNS_FAILING, **{CORE[5]: {"setup": -2.0}})))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "setup", "func/SS", CORE[5], figures=[-2.0])


# ------------------------------------------------------------------
# Other bars
# ------------------------------------------------------------------

ELECTRICAL = [{"pin": "u_core/fanout_buf/Y", "check": "max_slew", "value": 412.0, "limit": 320.0}]


@pytest.mark.parametrize("broken", ["electrical", "area"])
def test_other_failed_bars_always_fail(block, broken):
    result = timing(ff={"out_valid": {"hold": -12.40}}, electrical=ELECTRICAL if broken == "electrical" else (),
                    area=1100.0 if broken == "area" else 1000.0)
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), miss_fails=False), result)
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, broken)


# ------------------------------------------------------------------
# Closing line and exit status
# ------------------------------------------------------------------

@pytest.mark.parametrize("keys", [{}, {"miss_fails": True}, {"miss_fails": False}])
def test_clean_run_passes(block, keys):
    run = block(expected(reason=None, **keys), timing())
    assert run.closing == "RUN_BLOCK PASS" and run.status == 0


@pytest.mark.parametrize("keys,status", [({}, 1), ({"miss_fails": True}, 1), ({"miss_fails": False}, 0)])
def test_listed_misses_close_with_miss(block, keys, status):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), tns_miss("func/SS", -45.0), *TNS_ENDPOINTS,
                         **keys),
                timing(ss=TNS_FAILING, ff={"out_valid": {"hold": -12.40}}))
    assert {"hold func/FF", "tns func/SS"} <= missed(run.closing)
    assert run.status == status


@pytest.mark.parametrize("keys", [{}, {"miss_fails": True}, {"miss_fails": False}])
def test_problem_closes_with_fail(block, keys):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), **keys),
                timing(ff={"out_valid": {"hold": -12.40}, "u_out/take_q/D": {"hold": -1.0}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1


# ------------------------------------------------------------------
# The judge's result
# ------------------------------------------------------------------

@pytest.mark.parametrize("listed", [hold_miss("bringup/FF", "out_valid", -12.40), tns_miss("bringup/SS", -45.0)],
                         ids=["hold", "tns"])
def test_listed_scenario_missing_from_the_result_fails(block, listed):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), listed, miss_fails=False),
                timing(ff={"out_valid": {"hold": -12.40}}))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1
    assert named(run.lines, "bringup/")


def test_unreadable_result_fails_the_run(block):
    run = block(expected(hold_miss("func/FF", "out_valid", -12.40), miss_fails=False),
                timing(ff={"out_valid": {"hold": -12.40}}), spoil=lambda path: path.write_text("{"))
    assert run.closing == "RUN_BLOCK FAIL" and run.status == 1


@pytest.mark.parametrize("text", ["{", json.dumps({"format": "tregaron-judge 1"})])
def test_unreadable_result_is_a_problem_of_the_verdict(tmp_path, text):
    path = tmp_path / "judge-result.json"
    path.write_text(text)
    data = load(tmp_path, expected(hold_miss("func/FF", "out_valid", -12.40), miss_fails=False))
    assert verdict_on_result(data["expected"], ["hold func/FF"], path) != []
    assert verdict_on_result(data["expected"], ["hold func/FF"], tmp_path / "missing.json") != []
    assert verdict_on_result(data["expected"], ["hold func/FF"], None) != []


# ------------------------------------------------------------------
# Hold repair switched off
# ------------------------------------------------------------------

def test_two_listed_endpoints_do_not_cover_nine_hold_failures(block):
    # Every endpoint of func/FF fails hold as at the start, as when the
    # tool's hold repair does not run, and the list names two of them
    failing = {pin: {"setup": 30.0, "hold": -3.0 - index} for index, pin in enumerate(OUT)}
    start = measured({"func/SS": scenario("func/SS", {pin: {"setup": -20.0, "hold": 5.0} for pin in OUT}),
                      "func/FF": scenario("func/FF", failing)})
    result = measured({"func/SS": scenario("func/SS", {pin: {"setup": 2.0, "hold": 5.0} for pin in OUT}),
                       "func/FF": scenario("func/FF", failing)})
    run = block(expected(hold_miss("func/FF", OUT[0], -3.0), hold_miss("func/FF", OUT[1], -4.0),
                         tool_status=1, miss_fails=False),
                result, start=start, tool_status=1)
    assert run.closing == "RUN_BLOCK FAIL"
    assert run.status == 1
    for index, pin in enumerate(OUT[2:], start=2):
        assert named(run.lines, "hold", "func/FF", pin, figures=[-3.0 - index])
