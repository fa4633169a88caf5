# ------------------------------------------------------------------
# test_side_floor.py  Floor and margin of the side-path test
# ------------------------------------------------------------------

import pytest

from tregaron_eco.repair.side import DRIVER_MARGIN_PS, SWAP_MARGIN_PS, shortfall

TOLERANCE = 0.5


def _left_out(slack, loss, own, margin, tolerance=TOLERANCE):
    return shortfall(slack, loss, own, tolerance, margin) > 0.0


def _rule(slack, loss, own, margin, tolerance=TOLERANCE):
    """The test as written: F = min(S, R) - t where min(S, R) < 0, else 0, and S - L < F - M leaves out."""
    lowest = min(slack, own)
    floor = lowest - tolerance if lowest < 0.0 else 0.0
    return slack - loss < floor - margin


def test_margins_are_three_for_a_swap_and_one_otherwise():
    assert SWAP_MARGIN_PS == 3.0
    assert DRIVER_MARGIN_PS == 1.0


# Side slack S, loss L, own slack R, margin M, and whether the candidate is left out
CASES = [
    # The side path is the lower: left out once L passes t + M
    pytest.param(-10.0, 3.4, -5.0, 3.0, False, id="swap-side-lower-inside"),
    pytest.param(-10.0, 3.6, -5.0, 3.0, True, id="swap-side-lower-outside"),
    pytest.param(-30.0, 1.4, -20.0, 1.0, False, id="resize-side-lower-inside"),
    pytest.param(-30.0, 1.6, -20.0, 1.0, True, id="resize-side-lower-outside"),

    # The candidate's own path is the lower, as where the side path ends at its own target
    pytest.param(-8.0, 10.0, -20.0, 1.0, False, id="own-path-lower-kept"),
    pytest.param(-8.0, 10.0, -6.0, 1.0, True, id="own-path-higher-left-out"),
    pytest.param(-8.0, 13.4, -20.0, 1.0, False, id="own-path-lower-inside"),
    pytest.param(-8.0, 13.6, -20.0, 1.0, True, id="own-path-lower-outside"),

    # Both met: the floor is zero, so the side path may fall to -M
    pytest.param(2.0, 4.9, 10.0, 3.0, False, id="met-swap-inside"),
    pytest.param(2.0, 5.1, 10.0, 3.0, True, id="met-swap-outside"),
    pytest.param(2.0, 2.9, 10.0, 1.0, False, id="met-resize-inside"),
    pytest.param(2.0, 3.1, 10.0, 1.0, True, id="met-resize-outside"),

    # A met side path behind a failing own path takes the own path's floor
    pytest.param(2.0, 20.0, -20.0, 1.0, False, id="met-side-failing-own"),
    pytest.param(2.0, 24.0, -20.0, 1.0, True, id="met-side-failing-own-outside"),

    # No loss never leaves out
    pytest.param(-30.0, 0.0, -30.0, 1.0, False, id="no-loss"),
]


@pytest.mark.parametrize("slack, loss, own, margin, expected", CASES)
def test_left_out_follows_the_floor_and_margin(slack, loss, own, margin, expected):
    assert _rule(slack, loss, own, margin) is expected
    assert _left_out(slack, loss, own, margin) is expected


def test_slack_exactly_at_the_floor_less_the_margin_is_kept():
    # S - L = F - M is not below it
    assert not _left_out(-10.0, 3.5, -5.0, 3.0)
    assert not _left_out(2.0, 3.0, 5.0, 1.0)


@pytest.mark.parametrize("tolerance, expected", [(0.5, False), (0.2, True)])
def test_run_tolerance_moves_the_floor(tolerance, expected):
    assert _left_out(-10.0, 3.4, -5.0, 3.0, tolerance) is expected


def test_floor_is_the_same_whichever_of_side_and_own_is_lower():
    # min(S, R) is symmetric, so a side path at -8 over an own path at -20 has the floor of -20.5
    assert shortfall(-8.0, 10.0, -20.0, TOLERANCE, 1.0) == pytest.approx(-20.5 - 1.0 - (-18.0))
    assert shortfall(-20.0, 10.0, -8.0, TOLERANCE, 1.0) == pytest.approx(-20.5 - 1.0 - (-30.0))
