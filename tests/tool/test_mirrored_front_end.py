# ------------------------------------------------------------------
# test_mirrored_front_end.py  New cells beside a mirrored AO332x1
# ------------------------------------------------------------------

import pytest

from test_front_end import add_cell, delay_site, hold_world, instance, refused, single_round, violation

ROW_OF = {"R0": "R0", "MY": "R0", "R180": "MX"}


@pytest.mark.parametrize("orient, gap, expected", [
    ("R0", 0, 170), ("MY", 0, 145), ("R180", 0, 145), ("R0", 1, 145), ("MY", 1, 170), ("R180", 1, 170)])
def test_hold_buffer_beside_the_left_edge_of_an_ao332x1(setup, orient, gap, expected):
    # The hold buffer's nearest run is at site 170, gap sites short of the AO332x1 a1. Unmirrored,
    # a1 meets an abutting HB1xp67 like fill, and its markers reach a buffer one site off. In MY
    # or R180 its markers lie on its right edge, so one site off is out of reach, and the abutting
    # run is refused because the file knows no junction of a mirrored AO332x1.
    world = hold_world(setup)
    world["rows"] = [{"name": "row0", "x": 0.0, "y": 0.0, "sites": 200, "orient": ROW_OF[orient]}]
    add_cell(world, "a1", "AO332x1", 174 + gap)
    instance(world, "a1")["orient"] = orient
    single_round(setup)
    assert setup.coordinator().run() == 0
    report = setup.report()

    assert delay_site(report) == (expected, 0.0)
    assert violation(report, "r3/D", "hold")["status"] == "fixed"
    assert sum(refused(report).values()) == (1 if expected == 145 else 0), refused(report)
