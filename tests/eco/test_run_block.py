# ------------------------------------------------------------------
# test_run_block.py  Verdict of a block's tool run and judgement
# ------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))

import run_block  # noqa: E402

CLEAN = {step: 0 for step in run_block.STEPS}
HOLD_MISS = {"bar": "hold", "scenario": "func/FF", "endpoint": "out_valid", "slack_ps": -12.40}
TNS_MISS = {"bar": "tns", "scenario": "func/SS", "tns_ps": -45.00}
RESULT = {"unfixable": {}, "scenarios": {
    "func/FF": {"tns_ps": 0.0, "wns_ps": 0.0,
                "endpoints": {"out_valid": {"hold": {"slack_ps": -12.40, "kind": "hold"}}}},
    "func/SS": {"tns_ps": -45.00, "wns_ps": 0.0, "endpoints": {}}}}


def test_clean_run_passes():
    assert run_block.verdict(CLEAN, [], {"tool_status": 0}) == []


def test_unlisted_bar_fails():
    problems = run_block.verdict(dict(CLEAN, judge_compare=1), ["hold func/FF"], {"tool_status": 0})
    assert problems == ["judge: bar hold func/FF failed and is not listed"]


def test_listed_bar_that_passes_fails():
    problems = run_block.verdict(CLEAN, [], {"tool_status": 0, "miss": [TNS_MISS]}, result=RESULT)
    assert problems == ["judge: bar tns func/SS is listed as failing but passed; remove it from the list "
                        "(listed -45.00 ps, result -45.00 ps)"]


def test_listed_bar_is_allowed():
    expected = {"tool_status": 1, "miss": [TNS_MISS]}
    assert run_block.verdict(dict(CLEAN, run=1, judge_compare=1), ["tns func/SS"], expected, result=RESULT) == []


@pytest.mark.parametrize("step", ["replay", "signoff_result", "judge_start"])
def test_failed_step_fails(step):
    problems = run_block.verdict(dict(CLEAN, **{step: 1}), [], {"tool_status": 0})
    assert problems == [f"{step}: exit status 1"]


def test_missing_step_fails():
    statuses = {step: 0 for step in run_block.STEPS if step != "judge_compare"}
    assert run_block.verdict(statuses, [], {"tool_status": 0}) == ["judge_compare: did not run"]


def test_unexpected_tool_status_fails():
    problems = run_block.verdict(dict(CLEAN, run=1), [], {"tool_status": 0})
    assert problems == ["run: exit status 1, expected 0"]


def test_verdict_line_of_the_judge(tmp_path):
    log = tmp_path / "judge_compare.log"
    log.write_text("| table |\nJUDGE FAIL: hold func/FF, area\n")
    assert run_block.failed_bars(log) == ["hold func/FF", "area"]
    log.write_text("no verdict here\n")
    assert run_block.failed_bars(log) is None


# ------------------------------------------------------------------
# Exit status of listed misses
# ------------------------------------------------------------------

LISTED = ["hold func/FF", "tns func/SS"]


def _outcome(failed_bars, statuses=CLEAN, **expected):
    expected = dict({"tool_status": 0, "miss": [HOLD_MISS, TNS_MISS], "reason": "the run falls back"}, **expected)
    return run_block.outcome(run_block.verdict(statuses, failed_bars, expected, result=RESULT), failed_bars,
                             expected, RESULT)


def _miss_lines(lines):
    return [line for line in lines if line.startswith("run_block: bar ")]


def test_listed_misses_pass_where_the_block_says_they_do_not_fail():
    status, lines = _outcome(LISTED, miss_fails=False)
    assert status == 0
    assert lines[-1] == "RUN_BLOCK MISS: hold func/FF, tns func/SS"
    assert _miss_lines(lines) == [f"run_block: bar {bar} missed, as listed (the run falls back)" for bar in LISTED]


def test_listed_misses_fail_without_the_key():
    status, lines = _outcome(LISTED)
    assert status == 1 and lines[-1] == "RUN_BLOCK MISS: hold func/FF, tns func/SS"
    assert len(_miss_lines(lines)) == 2
    assert _outcome(LISTED, miss_fails=True)[0] == 1


@pytest.mark.parametrize("miss_fails", [True, False, None])
def test_unlisted_failure_fails_whatever_the_key(miss_fails):
    extra = {} if miss_fails is None else {"miss_fails": miss_fails}
    status, lines = _outcome(LISTED + ["area"], **extra)
    assert status == 1 and lines[-1] == "RUN_BLOCK FAIL"
    assert len(_miss_lines(lines)) == 2


@pytest.mark.parametrize("miss_fails", [True, False, None])
@pytest.mark.parametrize("statuses,bars", [(dict(CLEAN, replay=1), LISTED),
                                           ({step: 0 for step in run_block.STEPS if step != "judge_result"}, LISTED),
                                           (dict(CLEAN, run=1), LISTED),
                                           (CLEAN, LISTED[:1])])
def test_problem_fails_whatever_the_key(miss_fails, statuses, bars):
    # A failed step, a step that did not run, an unexpected tool status, and a listed bar that passed
    extra = {} if miss_fails is None else {"miss_fails": miss_fails}
    status, lines = _outcome(bars, statuses, **extra)
    assert status == 1 and lines[-1] == "RUN_BLOCK FAIL"


def test_clean_block_passes_whatever_the_key():
    for extra in ({}, {"miss_fails": True}, {"miss_fails": False}):
        assert run_block.outcome([], [], dict({"tool_status": 0}, **extra)) == (0, ["RUN_BLOCK PASS"])


def test_description_takes_miss_fails(tmp_path):
    text = (run_block.ROOT / "tests" / "cases" / "fft" / "eco-check-ci.toml").read_text()
    assert run_block.load(run_block.ROOT / "tests" / "cases" / "fft" / "eco-check-ci.toml")["expected"][
        "miss_fails"] is False
    path = tmp_path / "block.toml"
    path.write_text(text.replace("miss_fails ", "misses_fail "))
    with pytest.raises(run_block.BlockError, match="unknown keys in \\[expected\\]: misses_fail"):
        run_block.load(path)


def test_failed_step_is_a_problem_even_where_status_1_is_expected():
    expected = {"tool_status": 1, "miss": [TNS_MISS]}
    failed = [{"step": "route", "round": 2, "detail": "worker layout: route: tool: check killed"}]
    problems = run_block.verdict(dict(CLEAN, run=1, judge_compare=1), ["tns func/SS"], expected, failed, RESULT)
    assert problems == ["run: step route failed in round 2: worker layout: route: tool: check killed"]
