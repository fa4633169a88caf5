# ------------------------------------------------------------------
# test_run_block.py  Verdict of a block's tool run and judgement
# ------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))

import run_block  # noqa: E402

CLEAN = {step: 0 for step in run_block.STEPS}


def test_clean_run_passes():
    assert run_block.verdict(CLEAN, [], {"tool_status": 0}) == []


def test_unlisted_bar_fails():
    problems = run_block.verdict(dict(CLEAN, judge_compare=1), ["hold func/FF"], {"tool_status": 0})
    assert problems == ["judge: bar hold func/FF failed and is not listed"]


def test_listed_bar_that_passes_fails():
    problems = run_block.verdict(CLEAN, [], {"tool_status": 0, "judge_fails": ["tns func/SS"]})
    assert problems == ["judge: bar tns func/SS is listed as failing but passed; remove it from the list"]


def test_listed_bar_is_allowed():
    expected = {"tool_status": 1, "judge_fails": ["tns func/SS"]}
    assert run_block.verdict(dict(CLEAN, run=1, judge_compare=1), ["tns func/SS"], expected) == []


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
